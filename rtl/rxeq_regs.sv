// Control and status registers in the core, and the acknowledge side of the register crossing.
module rxeq_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        ahb_reset,
    input  logic        request,
    input  logic [5:0]  request_address,
    input  logic        request_write,
    input  logic [15:0] request_data,
    output logic        acknowledge,
    output logic [31:0] acknowledge_data,
    output logic        ffe_freeze,
    output logic        echo_freeze,
    output logic        pred_freeze,
    output logic        tracker_enable,
    output logic        restart,
    output logic [3:0]  mu_ffe,
    output logic [3:0]  mu_echo,
    output logic [3:0]  mu_pred,
    output logic [15:0] threshold,
    input  logic [1:0]  state,
    input  logic [7:0]  restart_count,
    input  logic [2:0]  restart_cause,
    input  logic [7:0]  reseed_count,
    input  logic [2:0]  held_count,
    input  logic [8:0]  held_bin [4],
    input  logic        pair_read,
    input  logic        ovr_even,
    input  logic        ovr_odd,
    output logic        coef_write,
    output logic [3:0]  coef_index,
    output logic [11:0] coef_data,
    input  logic [11:0] coef_read,
    output logic        tap_write,
    output logic [2:0]  tap_index,
    output logic [12:0] tap_data,
    input  logic [12:0] tap_read
);

    localparam logic [15:0] THRESHOLD_RESET = 16'h0500;

    localparam logic [5:0] CTRL = 6'h04;
    localparam logic [5:0] STEP = 6'h05;
    localparam logic [5:0] TRACK = 6'h06;
    localparam logic [5:0] STATUS = 6'h08;
    localparam logic [5:0] OVR_COUNT = 6'h09;

    logic        request_seen;
    logic        armed;
    logic        command_valid;
    logic [5:0]  command_address;
    logic        command_write;
    logic [15:0] command_data;
    logic        select_coefficient;
    logic        select_tap;
    logic        select_tone;
    logic        select_ctrl;
    logic        select_step;
    logic        select_track;
    logic        select_status;
    logic        select_ovr_count;
    logic        command_load;
    logic        command_enable;
    logic        command_clk;
    logic        acknowledge_enable;
    logic        acknowledge_clk;
    logic        act_write;
    logic        settings_write;
    logic        ovr_step;
    logic        settings_enable;
    logic        settings_clk;
    logic [31:0] read_value;
    logic [31:0] local_value;
    logic [1:0]  tone_index;
    logic        tone_held;
    logic        pair_in_register;
    logic [15:0] ovr_count;
    logic [16:0] ovr_sum;

    // REQUEST
    // After its reset the core waits to see the request low, so it never acts on a request
    // raised before that reset. The synchronizer resets to high for that reason. The
    // crossing registers are sampled once the request is seen, and the access is made from
    // the local copy one cycle later.
    rxeq_sync2 #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            command_valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            armed <= armed | ~request_seen;
            command_valid <= command_load;
            if (command_valid) begin
                acknowledge <= 1'b1;
            end else if (~request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // COMMAND
    // Every gate in this unit but the acknowledge data's is open in reset, so that its
    // registers take their reset even with no falling edge on rst_n. The address is decoded
    // as it is taken, and each target's select is registered with the command, so that no
    // decode lies on the read path.
    assign command_load = request_seen & armed & ~acknowledge & ~command_valid & ~ahb_reset;
    assign command_enable = command_load | ~rst_n;

    rxeq_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_enable),
        .test_enable (test_mode),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_address <= 6'd0;
            command_write <= 1'b0;
            command_data <= 16'd0;
            select_coefficient <= 1'b0;
            select_tap <= 1'b0;
            select_tone <= 1'b0;
            select_ctrl <= 1'b0;
            select_step <= 1'b0;
            select_track <= 1'b0;
            select_status <= 1'b0;
            select_ovr_count <= 1'b0;
        end else begin
            command_address <= request_address;
            command_write <= request_write;
            command_data <= request_data;
            select_coefficient <= (request_address[5:4] == 2'b01);
            select_tap <= (request_address[5:3] == 3'b100);
            select_tone <= (request_address[5:2] == 4'b1100);
            select_ctrl <= (request_address == CTRL);
            select_step <= (request_address == STEP);
            select_track <= (request_address == TRACK);
            select_status <= (request_address == STATUS);
            select_ovr_count <= (request_address == OVR_COUNT);
        end
    end

    // ACKNOWLEDGE DATA
    // No reset, and the gate stays closed in reset. The AHB slave can still load this word in
    // the hclk cycles after a core reset asserts, until its flag rises, so the reset must
    // leave it unchanged.
    assign acknowledge_enable = command_valid;

    rxeq_clock_gate u_acknowledge_gate (
        .clk         (clk),
        .enable      (acknowledge_enable),
        .test_enable (test_mode),
        .gated_clk   (acknowledge_clk)
    );

    always_ff @(posedge acknowledge_clk) begin
        acknowledge_data <= read_value;
    end

    // DECODE
    assign act_write = command_valid & command_write;

    // RESTART
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 1'b0;
        end else begin
            restart <= act_write & select_ctrl & command_data[8];
        end
    end

    // SETTINGS AND OVERRANGE COUNT
    // The control registers and the count share one gate, which opens on a write to any of
    // them or on a counted flag. Each register keeps its own hold path for the edges that
    // the others take. The FIFO read register holds the pair read at the previous edge.
    assign settings_write = act_write & (select_ctrl | select_step | select_track | select_ovr_count);
    assign ovr_step = pair_in_register & (ovr_even | ovr_odd);
    assign settings_enable = settings_write | ovr_step | ~rst_n;
    assign ovr_sum = {1'b0, ovr_count} + {15'd0, ovr_even & pair_in_register} + {15'd0, ovr_odd & pair_in_register};

    rxeq_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_enable),
        .test_enable (test_mode),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_freeze <= 1'b0;
            echo_freeze <= 1'b0;
            pred_freeze <= 1'b0;
            tracker_enable <= 1'b0;
            mu_ffe <= 4'h3;
            mu_echo <= 4'h4;
            mu_pred <= 4'h2;
            threshold <= THRESHOLD_RESET;
            ovr_count <= 16'd0;
        end else begin
            if (act_write & select_ctrl) begin
                {tracker_enable, pred_freeze, echo_freeze, ffe_freeze} <= command_data[3:0];
            end
            if (act_write & select_step) begin
                {mu_pred, mu_echo, mu_ffe} <= command_data[11:0];
            end
            if (act_write & select_track) begin
                threshold <= command_data[15:0];
            end
            if (act_write & select_ovr_count) begin
                ovr_count <= 16'd0;
            end else if (ovr_sum[16]) begin
                ovr_count <= 16'hffff;
            end else begin
                ovr_count <= ovr_sum[15:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_in_register <= 1'b0;
        end else begin
            pair_in_register <= pair_read;
        end
    end

    // COEFFICIENT AND TAP PORTS
    assign coef_write = act_write & select_coefficient;
    assign coef_index = command_address[3:0];
    assign coef_data = command_data[11:0];
    assign tap_write = act_write & select_tap;
    assign tap_index = command_address[2:0];
    assign tap_data = command_data[12:0];

    // READ
    // The selects are one-hot, or all low for an unmapped address, so the fields are masked
    // and ORed. The coefficient and tap words come last, from the FFE and the predictor, and
    // meet the local fields in the final AND-OR.
    assign tone_index = command_address[1:0];
    assign tone_held = ({1'b0, tone_index} < held_count);

    assign local_value = ({32{select_tone}} & {tone_held, 22'd0, held_bin[tone_index]})
                       | ({32{select_ctrl}} & {28'd0, tracker_enable, pred_freeze, echo_freeze, ffe_freeze})
                       | ({32{select_step}} & {20'd0, mu_pred, mu_echo, mu_ffe})
                       | ({32{select_track}} & {16'd0, threshold})
                       | ({32{select_status}} & {1'b0, restart_cause, 1'b0, held_count, reseed_count, restart_count, 6'd0, state})
                       | ({32{select_ovr_count}} & {16'd0, ovr_count});

    assign read_value = ({32{select_coefficient}} & {{20{coef_read[11]}}, coef_read})
                      | ({32{select_tap}} & {{19{tap_read[12]}}, tap_read})
                      | local_value;

endmodule
