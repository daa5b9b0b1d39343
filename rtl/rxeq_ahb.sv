// AHB-Lite slave with local ID and HSTATUS and the request side of the register crossing.
module rxeq_ahb #(
    parameter int FFE_TAPS = 8
) (
    input  logic        hclk,
    input  logic        rst_n,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        request,
    output logic [5:0]  request_address,
    output logic        request_write,
    output logic [15:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] acknowledge_data
);

    localparam logic [31:0] BLOCK_ID = 32'h5258_4551;
    localparam logic [4:0] TAP_LIMIT = 5'(FFE_TAPS);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ERROR_FIRST = 3'd1;
    localparam logic [2:0] ERROR_SECOND = 3'd2;
    localparam logic [2:0] WRITE_DATA = 3'd3;
    localparam logic [2:0] LOAD = 3'd4;
    localparam logic [2:0] WAIT_ACKNOWLEDGE = 3'd5;

    logic        core_running;
    logic [1:0]  core_reset_stages;
    logic        core_reset;
    logic        acknowledge_seen;
    logic        crossing_idle;
    logic        crossing_rst_n;

    logic        transfer;
    logic [9:0]  word;
    logic        is_id;
    logic        is_hstatus;
    logic        is_read_write;
    logic        is_read_only;
    logic        is_coefficient;
    logic        is_tap;
    logic        is_tone;
    logic        shape_ok;
    logic        local_read;
    logic        core_access;
    logic        access_error;

    logic [2:0]  state;
    logic        accepting;
    logic        waiting;
    logic [5:0]  access_address;
    logic        access_write;
    logic [15:0] write_buffer;  // no register field is wider than 16 bits

    logic        access_load;
    logic        write_load;
    logic        access_enable;
    logic        access_clk;
    logic        read_load;
    logic        read_enable;
    logic        read_clk;
    logic        request_load;
    logic        request_enable;
    logic        request_clk;

    // CORE-RESET FLAG
    // rst_core_n is synchronized into hclk and passes two more flops before any use, which
    // hresetn sets to "in reset".
    rxeq_reset_sync u_core_flag_sync (
        .clk         (hclk),
        .rst_n_async (rst_core_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_running)
    );

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_stages <= 2'b11;
        end else begin
            core_reset_stages <= {core_reset_stages[0], ~core_running};
        end
    end

    assign core_reset = core_reset_stages[1];

    // ACKNOWLEDGE
    // Reset only while both sides are in reset, as the crossing registers are. A core reset
    // alone clears the acknowledge at its source and reaches the slave through both flops,
    // because a reset taken here at once would reach the state, the request and the read gate
    // by different paths within one cycle. After hresetn alone it still shows the core's
    // acknowledge.
    assign crossing_rst_n = rst_n | core_running;

    rxeq_sync2 u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (crossing_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    assign crossing_idle = ~request & ~acknowledge_seen;

    // ADDRESS DECODE
    assign transfer = hsel & hready & htrans[1];
    assign word = haddr[11:2];
    assign is_id = (word == 10'h000);
    assign is_hstatus = (word == 10'h001);
    assign is_read_write = (word == 10'h004) | (word == 10'h005) | (word == 10'h006) | (word == 10'h009);
    assign is_read_only = (word == 10'h008);
    assign is_coefficient = (word[9:4] == 6'h01) & ({1'b0, word[3:0]} < TAP_LIMIT);
    assign is_tap = (word[9:3] == 7'h04);
    assign is_tone = (word[9:2] == 8'h0c);
    assign shape_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    assign local_read = (is_id | is_hstatus) & ~hwrite;
    assign core_access = is_read_write | is_coefficient | is_tap | ((is_read_only | is_tone) & ~hwrite);
    assign access_error = ~shape_ok | ~(local_read | core_access) | (core_access & core_reset);

    // TRANSFERS
    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE, ERROR_SECOND: begin
                    state <= IDLE;
                    if (transfer) begin
                        if (access_error) begin
                            state <= ERROR_FIRST;
                        end else if (~local_read) begin
                            state <= hwrite ? WRITE_DATA : LOAD;
                        end
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                end
                WRITE_DATA: begin
                    state <= core_reset ? ERROR_FIRST : LOAD;
                end
                LOAD: begin
                    if (core_reset) begin
                        state <= ERROR_FIRST;
                    end else if (crossing_idle) begin
                        request <= 1'b1;
                        state <= WAIT_ACKNOWLEDGE;
                    end
                end
                WAIT_ACKNOWLEDGE: begin
                    if (core_reset) begin
                        request <= 1'b0;
                        state <= ERROR_FIRST;
                    end else if (acknowledge_seen) begin
                        request <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign accepting = (state == IDLE) | (state == ERROR_SECOND);
    assign waiting = (state == WAIT_ACKNOWLEDGE);
    assign hreadyout = accepting;
    assign hresp = (state == ERROR_FIRST) | (state == ERROR_SECOND);

    // ACCESS REGISTERS
    // Each gate in this unit is open in reset, so that its registers take their reset even
    // with no falling edge on their reset. The address and the write data load in different
    // cycles and share one gate, so each keeps its own hold path.
    assign access_load = accepting & transfer & ~access_error & ~local_read;
    assign write_load = (state == WRITE_DATA);
    assign access_enable = access_load | write_load | ~rst_n;

    rxeq_clock_gate u_access_gate (
        .clk         (hclk),
        .enable      (access_enable),
        .test_enable (test_mode),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_address <= 6'd0;
            access_write <= 1'b0;
            write_buffer <= 16'd0;
        end else begin
            if (access_load) begin
                access_address <= word[5:0];
                access_write <= hwrite;
            end
            if (write_load) begin
                write_buffer <= hwdata[15:0];
            end
        end
    end

    // READ DATA
    // The acknowledge data crosses through this gate, whose enable follows the synchronized
    // acknowledge, so the gate qualifies the crossing in place of the load multiplexer.
    assign read_load = (accepting & transfer & ~access_error & local_read) | (waiting & ~core_reset & acknowledge_seen);
    assign read_enable = read_load | ~rst_n;

    rxeq_clock_gate u_read_gate (
        .clk         (hclk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            hrdata <= 32'd0;
        end else if (waiting) begin
            hrdata <= acknowledge_data;
        end else if (is_id) begin
            hrdata <= BLOCK_ID;
        end else begin
            hrdata <= {31'd0, core_reset};
        end
    end

    // CROSSING REGISTERS
    // Reset only while both sides are in reset, and loaded only while the handshake is idle
    // on both sides, so that a write in flight across either reset lands whole or not at all.
    assign request_load = (state == LOAD) & ~core_reset & crossing_idle;
    assign request_enable = request_load | ~crossing_rst_n;

    rxeq_clock_gate u_request_gate (
        .clk         (hclk),
        .enable      (request_enable),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            request_address <= 6'd0;
            request_write <= 1'b0;
            request_data <= 16'd0;
        end else begin
            request_address <= access_address;
            request_write <= access_write;
            request_data <= write_buffer;
        end
    end

    // CHECKS
    crossing_stable: assert property (@(posedge hclk)
        !(request && $past(request)) || $stable({request_address, request_write, request_data}))
        else $error("crossing registers changed while the request was high");

endmodule
