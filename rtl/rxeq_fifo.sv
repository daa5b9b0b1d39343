// Asynchronous FIFO of eight ADC sample pairs in flops, with Gray pointers.
module rxeq_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic [17:0] wr_data,
    input  logic        wr_hold_sync,
    output logic        wr_hold_ack,
    output logic        wr_overflow,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    input  logic        rd_enable,
    output logic [17:0] rd_data,
    output logic [3:0]  rd_level
);

    logic [17:0] entries [8];

    logic       wr_running;
    logic [3:0] wr_binary;
    logic [3:0] wr_gray;
    logic [3:0] rd_gray_in_wr;
    logic       wr_full;
    logic       wr_enable;
    logic [3:0] wr_binary_next;

    logic [3:0] rd_binary;
    logic [3:0] rd_gray;
    logic [3:0] wr_gray_in_rd;
    logic [3:0] wr_binary_in_rd;
    logic [3:0] rd_binary_next;

    // WRITE SIDE
    // The write side starts one edge after the synchronized hold falls, so the first pair
    // written has its rising-edge sample at the third edge after the release reaches the
    // synchronizer.
    rxeq_sync2 #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_in_wr)
    );

    assign wr_full = (wr_gray == {~rd_gray_in_wr[3:2], rd_gray_in_wr[1:0]});
    assign wr_enable = wr_running & ~wr_full & ~wr_hold_sync;
    assign wr_binary_next = wr_binary + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_running <= 1'b0;
            wr_binary <= 4'd0;
            wr_gray <= 4'd0;
            wr_overflow <= 1'b0;
            wr_hold_ack <= 1'b0;
        end else if (wr_hold_sync) begin
            wr_running <= 1'b0;
            wr_binary <= 4'd0;
            wr_gray <= 4'd0;
            wr_overflow <= 1'b0;
            wr_hold_ack <= (wr_binary == 4'd0) & ~wr_overflow;
        end else begin
            wr_running <= 1'b1;
            wr_hold_ack <= 1'b0;
            if (wr_running & wr_full) begin
                wr_overflow <= 1'b1;
            end
            if (wr_enable) begin
                wr_binary <= wr_binary_next;
                wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
            end
        end
    end

    // STORAGE
    // No reset. The read register loads entries in clk_core, so a clear at the asynchronous
    // assertion of rst_adc_n could change a word while it is being read. Only written entries
    // are read, behind the synchronized write pointer.
    always_ff @(posedge wr_clk) begin
        if (wr_enable) begin
            entries[wr_binary[2:0]] <= wr_data;
        end
    end

    // READ SIDE
    rxeq_sync2 #(.WIDTH(4)) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_in_rd)
    );

    assign wr_binary_in_rd = {wr_gray_in_rd[3],
                              ^wr_gray_in_rd[3:2],
                              ^wr_gray_in_rd[3:1],
                              ^wr_gray_in_rd[3:0]};
    assign rd_level = wr_binary_in_rd - rd_binary;
    assign rd_binary_next = rd_binary + 4'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 4'd0;
            rd_gray <= 4'd0;
        end else if (rd_clear) begin
            rd_binary <= 4'd0;
            rd_gray <= 4'd0;
        end else if (rd_enable) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_data <= '0;
        end else if (rd_enable) begin
            rd_data <= entries[rd_binary[2:0]];
        end
    end

    // CHECKS
    read_behind_write: assert property (@(posedge rd_clk) !rd_enable || (rd_level != 4'd0))
        else $error("FIFO read while the read side sees it empty");

endmodule
