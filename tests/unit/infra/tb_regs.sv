`timescale 1ns / 1ps

module tb_regs;

    localparam int FFE_TAPS = 8;
    localparam real HCLK_HALF = 5.0;
    localparam real CORE_HALF = 3.3335;

    localparam logic [31:0] ID_VALUE = 32'h5258_4551;
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] HSTATUS = 12'h004;
    localparam logic [11:0] CTRL = 12'h010;
    localparam logic [11:0] STEP = 12'h014;
    localparam logic [11:0] TRACK = 12'h018;
    localparam logic [11:0] STATUS = 12'h020;
    localparam logic [11:0] OVR_COUNT = 12'h024;
    localparam logic [11:0] FFE_COEF = 12'h040;
    localparam logic [11:0] PRED_TAP = 12'h080;
    localparam logic [11:0] TONE = 12'h0c0;

    // CLOCKS AND RESETS
    logic hclk = 1'b0;
    logic clk_core = 1'b0;
    logic hresetn = 1'b0;
    logic rst_core_n = 1'b0;
    logic test_mode = 1'b0;

    always #(HCLK_HALF) hclk = ~hclk;

    initial begin
        #1.7;
        forever #(CORE_HALF) clk_core = ~clk_core;
    end

    // AHB
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // DEVICE
    logic        core_rst_n;
    logic        ahb_rst_n;
    logic        ahb_running_seen;
    logic        request;
    logic [5:0]  request_address;
    logic        request_write;
    logic [15:0] request_data;
    logic        acknowledge;
    logic [31:0] acknowledge_data;
    logic        ffe_freeze;
    logic        echo_freeze;
    logic        pred_freeze;
    logic        tracker_enable;
    logic        restart;
    logic [3:0]  mu_ffe;
    logic [3:0]  mu_echo;
    logic [3:0]  mu_pred;
    logic [15:0] threshold;
    logic [1:0]  state = 2'd2;
    logic [7:0]  restart_count = 8'h5a;
    logic [2:0]  restart_cause = 3'd0;
    logic [7:0]  reseed_count = 8'hc3;
    logic [2:0]  held_count = 3'd2;
    logic [8:0]  held_bin [4];
    logic        pair_read = 1'b0;
    logic        ovr_even = 1'b0;
    logic        ovr_odd = 1'b0;
    logic        coef_write;
    logic [3:0]  coef_index;
    logic [11:0] coef_data;
    logic [11:0] coef_read;
    logic        tap_write;
    logic [2:0]  tap_index;
    logic [12:0] tap_data;
    logic [12:0] tap_read;

    rxeq_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_rst_n)
    );

    rxeq_reset_sync u_hclk_reset_sync (
        .clk         (hclk),
        .rst_n_async (hresetn),
        .test_mode   (test_mode),
        .rst_n_sync  (ahb_rst_n)
    );

    rxeq_sync2 u_ahb_reset_view (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (ahb_rst_n),
        .q     (ahb_running_seen)
    );

    rxeq_ahb #(.FFE_TAPS(FFE_TAPS)) u_ahb (
        .hclk             (hclk),
        .rst_n            (ahb_rst_n),
        .rst_core_n       (rst_core_n),
        .test_mode        (test_mode),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hreadyout),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .request          (request),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .acknowledge_data (acknowledge_data)
    );

    // LATE COPY OF THE SLAVE
    // A second slave with the same inputs sees rst_core_n fall 0.2 ns later. When the core
    // reset falls just before an hclk edge, this copy holds what each register of the slave
    // takes if the reset reaches its input paths only after that edge, so any split of the
    // edge between registers can be set up by copying some of them into u_ahb.
    logic        rst_core_late;
    logic [31:0] late_hrdata;
    logic        late_hreadyout;
    logic        late_hresp;
    logic        late_request;
    logic [5:0]  late_request_address;
    logic        late_request_write;
    logic [15:0] late_request_data;

    assign #(0.2) rst_core_late = rst_core_n;

    rxeq_ahb #(.FFE_TAPS(FFE_TAPS)) u_ahb_late (
        .hclk             (hclk),
        .rst_n            (ahb_rst_n),
        .rst_core_n       (rst_core_late),
        .test_mode        (test_mode),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hreadyout),
        .hrdata           (late_hrdata),
        .hreadyout        (late_hreadyout),
        .hresp            (late_hresp),
        .request          (late_request),
        .request_address  (late_request_address),
        .request_write    (late_request_write),
        .request_data     (late_request_data),
        .acknowledge      (acknowledge),
        .acknowledge_data (acknowledge_data)
    );

    rxeq_regs u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .ahb_reset        (~ahb_running_seen),
        .request          (request),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .acknowledge_data (acknowledge_data),
        .ffe_freeze       (ffe_freeze),
        .echo_freeze      (echo_freeze),
        .pred_freeze      (pred_freeze),
        .tracker_enable   (tracker_enable),
        .restart          (restart),
        .mu_ffe           (mu_ffe),
        .mu_echo          (mu_echo),
        .mu_pred          (mu_pred),
        .threshold        (threshold),
        .state            (state),
        .restart_count    (restart_count),
        .restart_cause    (restart_cause),
        .reseed_count     (reseed_count),
        .held_count       (held_count),
        .held_bin         (held_bin),
        .pair_read        (pair_read),
        .ovr_even         (ovr_even),
        .ovr_odd          (ovr_odd),
        .coef_write       (coef_write),
        .coef_index       (coef_index),
        .coef_data        (coef_data),
        .coef_read        (coef_read),
        .tap_write        (tap_write),
        .tap_index        (tap_index),
        .tap_data         (tap_data),
        .tap_read         (tap_read)
    );

    // COEFFICIENT AND TAP STAND-INS
    // Plain registers behind the access ports, reset like the accumulators (tap 2 is 256).
    logic [11:0] coefficient [16];
    logic [12:0] tap [8];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                coefficient[k] <= (k == 2) ? 12'd256 : 12'd0;
            end
            for (int k = 0; k < 8; k++) begin
                tap[k] <= 13'd0;
            end
        end else begin
            if (coef_write) begin
                coefficient[coef_index] <= coef_data;
            end
            if (tap_write) begin
                tap[tap_index] <= tap_data;
            end
        end
    end

    assign coef_read = coefficient[coef_index];
    assign tap_read = tap[tap_index];

    initial begin
        held_bin[0] = 9'h1ab;
        held_bin[1] = 9'h055;
        held_bin[2] = 9'h100;
        held_bin[3] = 9'h0ff;
    end

    // RESTART PULSES
    int restart_pulses = 0;
    logic restart_previous = 1'b0;

    always @(posedge clk_core) begin
        if (restart) begin
            restart_pulses++;
        end
        restart_previous <= restart;
    end

    // CHECKERS
    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        $display("FAIL %0t ns: %s", $time, text);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) begin
            fail($sformatf("%s: got %08h, expected %08h", what, got, want));
        end
    endtask

    // Reset behaviour of the AHB outputs
    always @(negedge hclk) begin
        if (!hresetn) begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                fail("hreadyout low or hresp high during hresetn");
            end
        end
    end

    // Two-cycle ERROR
    logic resp_previous = 1'b0;
    logic ready_previous = 1'b1;

    always @(negedge hclk) begin
        if (hresetn) begin
            if (hresp && hreadyout && !(resp_previous && !ready_previous)) begin
                fail("ERROR response without its first cycle");
            end
            if (resp_previous && !ready_previous && !(hresp && hreadyout)) begin
                fail("ERROR response first cycle not followed by the second");
            end
        end
        resp_previous = hresp;
        ready_previous = hreadyout;
    end

    // Crossing registers hold while the core side of the handshake is not idle. Before the
    // core has seen the request low after its reset, it ignores the crossing.
    logic [22:0] crossing_previous = '0;
    logic        core_busy_previous = 1'b0;

    always @(posedge clk_core) begin
        if (core_busy_previous && {request_address, request_write, request_data} !== crossing_previous) begin
            fail("crossing registers changed while the core saw the request or acknowledged it");
        end
        crossing_previous = {request_address, request_write, request_data};
        core_busy_previous = (u_regs.armed & u_regs.request_seen) | acknowledge;
    end

    // HELD WORDS
    // Each held word changes only at the edge that loads it: the request words as the request
    // rises, the acknowledge data as the acknowledge rises, and hrdata at the edge that ends a
    // transfer with OKAY (a core write returns the register's old value there too). A reset is
    // the only other change in functional mode, except for the acknowledge data, which no
    // reset changes. test_mode opens every gate.
    logic [22:0] request_words_previous = '0;
    logic        request_rose = 1'b0;
    logic        crossing_reset_seen = 1'b1;
    logic [31:0] acknowledge_data_previous = '0;
    logic        acknowledge_rose = 1'b0;
    logic        acknowledge_data_free = 1'b1;  // unknown until the first acknowledge
    logic [31:0] hrdata_previous = '0;
    logic        data_phase = 1'b0;
    logic        ahb_reset_seen = 1'b1;

    // hresetn can clear the request in the cycle that raised it.
    always @(posedge request) begin
        request_rose = 1'b1;
    end

    always @(negedge u_ahb.crossing_rst_n or posedge test_mode) begin
        crossing_reset_seen = 1'b1;
    end

    // A core reset can clear the acknowledge in the cycle that raised it.
    always @(posedge acknowledge) begin
        acknowledge_rose = 1'b1;
    end

    always @(posedge test_mode) begin
        acknowledge_data_free = 1'b1;
    end

    always @(negedge ahb_rst_n or posedge test_mode) begin
        ahb_reset_seen = 1'b1;
    end

    always @(negedge hclk) begin
        if (!crossing_reset_seen && {request_address, request_write, request_data} !== request_words_previous
                && !request_rose) begin
            fail("request words changed without the request rising");
        end
        request_words_previous = {request_address, request_write, request_data};
        request_rose = 1'b0;
        crossing_reset_seen = !u_ahb.crossing_rst_n || test_mode;
        if (!ahb_reset_seen && hrdata !== hrdata_previous && !(data_phase && hreadyout && !hresp)) begin
            fail($sformatf("hrdata changed to %08h outside the end of a transfer", hrdata));
        end
        hrdata_previous = hrdata;
        ahb_reset_seen = !ahb_rst_n || test_mode;
    end

    always @(posedge hclk) begin
        if (!ahb_rst_n) begin
            data_phase <= 1'b0;
        end else if (hreadyout) begin
            data_phase <= hsel && htrans[1];
        end
    end

    always @(negedge clk_core) begin
        if (!acknowledge_data_free && acknowledge_data !== acknowledge_data_previous && !acknowledge_rose) begin
            fail("acknowledge data changed without the acknowledge rising");
        end
        acknowledge_data_previous = acknowledge_data;
        acknowledge_rose = 1'b0;
        acknowledge_data_free = test_mode;
    end

    // AHB MASTER
    logic [31:0] last_data;
    logic        last_error;
    int          last_waits;

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
        @(negedge hclk);
        while (!hreadyout) begin
            @(negedge hclk);
        end
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : 32'hdead_beef;
        last_waits = 0;
        while (!hreadyout) begin
            last_waits++;
            @(negedge hclk);
        end
        last_error = hresp;
        last_data = hrdata;
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] data);
        access(1'b1, address, data, 3'b010);
    endtask

    task automatic read_word(input logic [11:0] address);
        access(1'b0, address, 32'd0, 3'b010);
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
        read_word(address);
        checks++;
        if (last_error) begin
            fail($sformatf("read of %03h got ERROR", address));
        end
        expect_equal($sformatf("read of %03h", address), last_data, want);
    endtask

    task automatic expect_write_ok(input logic [11:0] address, input logic [31:0] data);
        write_word(address, data);
        checks++;
        if (last_error) begin
            fail($sformatf("write of %03h got ERROR", address));
        end
    endtask

    task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
        access(write, address, 32'hffff_ffff, size);
        checks++;
        if (!last_error) begin
            fail($sformatf("%s of %03h size %0d did not get ERROR", write ? "write" : "read", address, size));
        end
        if (last_waits != 1) begin
            fail($sformatf("ERROR response of %03h took %0d cycles before its second", address, last_waits));
        end
    endtask

    task automatic wait_flag_clear();
        int guard;
        guard = 0;
        // An access in the first two edges after a reset release is not seen at all.
        repeat (3) @(posedge hclk);
        do begin
            read_word(HSTATUS);
            guard++;
        end while ((last_error || last_data[0] !== 1'b0) && guard < 50);
        if (guard >= 50) begin
            fail("core-reset flag never cleared");
        end
    endtask

    function automatic logic [31:0] sign_extend12(input logic [11:0] value);
        return {{20{value[11]}}, value};
    endfunction

    function automatic logic [31:0] sign_extend13(input logic [12:0] value);
        return {{19{value[12]}}, value};
    endfunction

    function automatic logic [31:0] status_value();
        return {1'b0, restart_cause, 1'b0, held_count, reseed_count, restart_count, 6'd0, state};
    endfunction

    // RESET VALUES AND ACCESS
    task automatic test_reset_values();
        expect_read(ID, ID_VALUE);
        checks++;
        if (last_waits != 0) begin
            fail("ID read took wait states");
        end
        expect_read(HSTATUS, 32'h0);
        checks++;
        if (last_waits != 0) begin
            fail("HSTATUS read took wait states");
        end
        expect_read(CTRL, 32'h0);
        expect_read(STEP, 32'h243);
        expect_read(TRACK, 32'h500);
        expect_read(STATUS, status_value());
        expect_read(OVR_COUNT, 32'h0);
        for (int k = 0; k < FFE_TAPS; k++) begin
            expect_read(FFE_COEF + 12'(4 * k), (k == 2) ? 32'd256 : 32'd0);
        end
        for (int k = 0; k < 8; k++) begin
            expect_read(PRED_TAP + 12'(4 * k), 32'd0);
        end
        expect_read(TONE + 12'h0, 32'h8000_01ab);
        expect_read(TONE + 12'h4, 32'h8000_0055);
        expect_read(TONE + 12'h8, 32'h0000_0100);
        expect_read(TONE + 12'hc, 32'h0000_00ff);
        $display("reset values: core read took %0d wait states", last_waits);
    endtask

    task automatic test_read_write();
        int pulses;
        expect_write_ok(CTRL, 32'hffff_fe07);
        expect_read(CTRL, 32'h7);
        expect_equal("freeze and enable ports", {28'd0, tracker_enable, pred_freeze, echo_freeze, ffe_freeze}, 32'h7);
        pulses = restart_pulses;
        expect_write_ok(CTRL, 32'h0000_0108);
        repeat (3) @(posedge clk_core);
        expect_equal("restart pulses after CTRL.restart", restart_pulses - pulses, 1);
        expect_read(CTRL, 32'h8);
        expect_write_ok(CTRL, 32'h0000_0008);
        repeat (3) @(posedge clk_core);
        expect_equal("restart pulses after a write without restart", restart_pulses - pulses, 1);
        expect_write_ok(STEP, 32'hffff_f9a5);
        expect_read(STEP, 32'h9a5);
        expect_equal("step ports", {20'd0, mu_pred, mu_echo, mu_ffe}, 32'h9a5);
        expect_write_ok(TRACK, 32'h1234_8765);
        expect_read(TRACK, 32'h8765);
        expect_equal("threshold port", {16'd0, threshold}, 32'h8765);
        for (int k = 0; k < FFE_TAPS; k++) begin
            logic [11:0] value;
            value = 12'(32'h9e3 * (k + 1));
            expect_write_ok(FFE_COEF + 12'(4 * k), {20'habcde, value});
        end
        for (int k = 0; k < FFE_TAPS; k++) begin
            logic [11:0] value;
            value = 12'(32'h9e3 * (k + 1));
            expect_read(FFE_COEF + 12'(4 * k), sign_extend12(value));
        end
        for (int k = 0; k < 8; k++) begin
            logic [12:0] value;
            value = 13'(32'h1c35 * (k + 3));
            expect_write_ok(PRED_TAP + 12'(4 * k), {19'h7ffff, value});
        end
        for (int k = 0; k < 8; k++) begin
            logic [12:0] value;
            value = 13'(32'h1c35 * (k + 3));
            expect_read(PRED_TAP + 12'(4 * k), sign_extend13(value));
        end
    endtask

    // STATUS
    // Every restart cause code is read back in bits 30:28, with the other fields set so that
    // a bit taken from the wrong place shows.
    task automatic test_status();
        logic [1:0] state_before;
        logic [7:0] restart_count_before;
        logic [7:0] reseed_count_before;
        logic [2:0] held_count_before;
        state_before = state;
        restart_count_before = restart_count;
        reseed_count_before = reseed_count;
        held_count_before = held_count;
        for (int code = 0; code < 8; code++) begin
            @(negedge clk_core);
            restart_cause = 3'(code);
            expect_read(STATUS, status_value());
            checks++;
            if (last_data[30:28] !== 3'(code)) begin
                fail($sformatf("STATUS bits 30:28 read %0d with restart_cause %0d", last_data[30:28], code));
            end
        end
        @(negedge clk_core);
        restart_cause = 3'd7;
        state = 2'd0;
        restart_count = 8'h00;
        reseed_count = 8'h00;
        held_count = 3'd0;
        expect_read(STATUS, 32'h7000_0000);
        @(negedge clk_core);
        restart_cause = 3'd0;
        state = 2'd3;
        restart_count = 8'hff;
        reseed_count = 8'hff;
        held_count = 3'd7;
        expect_read(STATUS, 32'h07ff_ff03);
        @(negedge clk_core);
        restart_cause = 3'd5;
        state = state_before;
        restart_count = restart_count_before;
        reseed_count = reseed_count_before;
        held_count = held_count_before;
        expect_read(STATUS, status_value());
        // A field read after a coefficient, a tap and a tone read keeps none of their bits.
        expect_read(FFE_COEF + 12'h4, sign_extend12(12'(32'h9e3 * 2)));
        expect_read(STATUS, status_value());
        expect_read(PRED_TAP + 12'h4, sign_extend13(13'(32'h1c35 * 4)));
        expect_read(STATUS, status_value());
        expect_read(TONE + 12'h0, 32'h8000_01ab);
        expect_read(STATUS, status_value());
        @(negedge clk_core);
        restart_cause = 3'd0;
    endtask

    task automatic test_errors();
        logic [11:0] unmapped [13];
        unmapped = '{12'h008, 12'h00c, 12'h01c, 12'h028, 12'h03c, 12'h040 + 12'(4 * FFE_TAPS), 12'h07c,
                     12'h0a0, 12'h0bc, 12'h0d0, 12'h100, 12'h410, 12'hffc};
        expect_write_ok(STEP, 32'h111);
        foreach (unmapped[i]) begin
            expect_error(1'b0, unmapped[i], 3'b010);
            expect_error(1'b1, unmapped[i], 3'b010);
        end
        expect_error(1'b1, ID, 3'b010);
        expect_error(1'b1, HSTATUS, 3'b010);
        expect_error(1'b1, STATUS, 3'b010);
        expect_error(1'b1, TONE, 3'b010);
        expect_error(1'b1, TONE + 12'hc, 3'b010);
        expect_error(1'b1, STEP, 3'b000);
        expect_error(1'b1, STEP, 3'b001);
        expect_error(1'b1, STEP, 3'b011);
        expect_error(1'b0, STEP, 3'b001);
        expect_error(1'b0, ID, 3'b000);
        expect_error(1'b1, STEP + 12'h1, 3'b010);
        expect_error(1'b1, STEP + 12'h2, 3'b010);
        expect_error(1'b0, STEP + 12'h3, 3'b010);
        expect_read(STEP, 32'h111);
        expect_read(CTRL, 32'h8);
        expect_read(FFE_COEF + 12'(4 * (FFE_TAPS - 1)), sign_extend12(12'(32'h9e3 * FFE_TAPS)));
    endtask

    task automatic test_overrange_count();
        expect_write_ok(OVR_COUNT, 32'h0);
        @(negedge clk_core);
        for (int i = 0; i < 100; i++) begin
            pair_read = (i % 3) != 0;
            ovr_even = (i % 2) == 0;
            ovr_odd = (i % 5) == 0;
            @(negedge clk_core);
        end
        pair_read = 1'b0;
        ovr_even = 1'b0;
        ovr_odd = 1'b0;
        begin
            int expected;
            expected = 0;
            // The count takes the flags of the pair read at the previous edge.
            for (int i = 1; i < 100; i++) begin
                if (((i - 1) % 3) != 0) begin
                    expected += ((i % 2) == 0) + ((i % 5) == 0);
                end
            end
            expect_read(OVR_COUNT, 32'(expected));
        end
        expect_write_ok(OVR_COUNT, 32'h1234);
        expect_read(OVR_COUNT, 32'h0);
    endtask

    task automatic test_overrange_saturation();
        @(negedge clk_core);
        pair_read = 1'b1;
        ovr_even = 1'b1;
        ovr_odd = 1'b1;
        repeat (32800) @(negedge clk_core);
        pair_read = 1'b0;
        ovr_even = 1'b0;
        ovr_odd = 1'b0;
        expect_read(OVR_COUNT, 32'hffff);
        expect_write_ok(OVR_COUNT, 32'h0);
        expect_read(OVR_COUNT, 32'h0);
    endtask

    // HRESETN ALONE
    // A write of STEP in flight when hresetn asserts lands whole or not at all, and the core
    // registers keep their values.
    int hreset_landed = 0;
    int hreset_dropped = 0;

    task automatic test_hreset_in_flight(input real delay);
        logic [31:0] old_value;
        logic [31:0] read_value;
        logic [31:0] value;
        old_value = 32'h5a5;
        value = 32'ha5a;
        expect_write_ok(STEP, old_value);
        expect_write_ok(TRACK, 32'h0f0f);
        fork
            begin
                write_word(STEP, value);
            end
            begin
                @(posedge hclk);
                #(delay);
                hresetn = 1'b0;
            end
        join_any
        if (hresetn) begin
            wait (!hresetn);
        end
        disable fork;
        hsel = 1'b0;
        htrans = 2'b00;
        #(13.3);
        hresetn = 1'b1;
        wait_flag_clear();
        read_word(STEP);
        read_value = last_data;
        checks++;
        if (read_value == value) begin
            hreset_landed++;
        end else if (read_value == old_value) begin
            hreset_dropped++;
        end else begin
            fail($sformatf("hresetn %0.1f ns into a write: STEP reads %08h", delay, read_value));
        end
        expect_read(TRACK, 32'h0f0f);
    endtask

    // Access in the hclk cycles after hresetn rises
    task automatic test_after_hreset(input int edges);
        logic [31:0] old_value;
        logic        response_error;
        old_value = 32'h3c3;
        expect_write_ok(STEP, old_value);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (2) @(negedge hclk);
        #(2.0);
        hresetn = 1'b1;
        // Address phase sampled at edge number "edges" after the release.
        repeat (edges - 1) @(posedge hclk);
        #(1.0);
        hsel = 1'b1;
        haddr = STEP;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'b010;
        @(posedge hclk);
        #(1.0);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = 32'h777;
        @(negedge hclk);
        while (!hreadyout) begin
            @(negedge hclk);
        end
        response_error = hresp;
        $display("access sampled at edge %0d after hresetn rises: %s", edges, response_error ? "ERROR" : "OKAY");
        wait_flag_clear();
        read_word(STEP);
        checks++;
        checks++;
        if (edges <= 2) begin
            // The slave is still held by its reset synchronizer and answers OKAY without effect.
            if (response_error) begin
                fail($sformatf("access at edge %0d after hresetn got ERROR", edges));
            end
            expect_equal($sformatf("STEP after an access at edge %0d after hresetn", edges), last_data, old_value);
        end else if (edges <= 4) begin
            if (!response_error) begin
                fail($sformatf("access at edge %0d after hresetn did not get ERROR", edges));
            end
            expect_equal($sformatf("STEP after an access at edge %0d after hresetn", edges), last_data, old_value);
        end else begin
            if (response_error) begin
                fail($sformatf("access at edge %0d after hresetn got ERROR", edges));
            end
            expect_equal($sformatf("STEP after an access at edge %0d after hresetn", edges), last_data, 32'h777);
        end
    endtask

    // RST_CORE_N ALONE
    // An access outstanding when the flag rises ends with ERROR, the core registers are
    // reset, and a request from before the core reset is never acted on after it.
    int core_error = 0;
    int core_okay = 0;

    task automatic test_core_reset_in_flight(input real delay, input logic write);
        logic error_seen;
        expect_write_ok(STEP, 32'h5a5);
        wait_flag_clear();
        fork
            begin
                access(write, STEP, 32'ha5a, 3'b010);
            end
            begin
                @(posedge hclk);
                #(delay);
                rst_core_n = 1'b0;
            end
        join
        error_seen = last_error;
        if (error_seen) begin
            core_error++;
        end else begin
            core_okay++;
        end
        if (rst_core_n) begin
            wait (!rst_core_n);
        end
        // Core registers are answered with ERROR while the flag is set.
        repeat (2) @(posedge hclk);
        expect_error(1'b0, STEP, 3'b010);
        read_word(HSTATUS);
        expect_equal("HSTATUS during core reset", last_data, 32'h1);
        #(17.1);
        rst_core_n = 1'b1;
        wait_flag_clear();
        // The core comes out of reset with the reset value and must not take the old write.
        repeat (20) @(posedge clk_core);
        expect_read(STEP, 32'h243);
        expect_read(CTRL, 32'h0);
        expect_read(FFE_COEF + 12'h8, 32'd256);
    endtask

    // A request raised before a core reset that stays high across it is not acted on.
    task automatic test_stale_request();
        // Hold the request high by keeping the core in reset long after it was raised.
        expect_write_ok(TRACK, 32'h0123);
        fork
            begin
                access(1'b1, TRACK, 32'hbeef, 3'b010);
            end
            begin
                @(posedge hclk);
                @(posedge hclk);
                @(posedge hclk);
                #(2.0);
                rst_core_n = 1'b0;
                #(4.0);
                rst_core_n = 1'b1;
            end
        join
        checks++;
        if (!last_error) begin
            fail("write with a short core reset in flight did not end with ERROR");
        end
        wait_flag_clear();
        repeat (20) @(posedge clk_core);
        expect_read(TRACK, 32'h0500);
    endtask

    // CORE RESET AT THE END OF AN ACCESS
    // rst_core_n falls 0.1 ns before the hclk edge at which the slave, having seen the
    // acknowledge, ends a core access. Bits of split choose which of the state register,
    // the request and hrdata take that edge as if the reset came after it (from u_ahb_late).
    // Whatever the split, the access ends with OKAY and its data or with ERROR, the request
    // is low afterwards, and the first core access after the flag clears completes.
    localparam logic [2:0] WAIT_ACKNOWLEDGE = 3'd5;
    localparam int FIRST_ACCESS_WAITS = 20;

    int end_race_okay = 0;
    int end_race_error = 0;

    task automatic recover_bus();
        hsel = 1'b0;
        htrans = 2'b00;
        @(negedge hclk);
        #(1.0);
        hresetn = 1'b0;
        repeat (2) @(negedge hclk);
        hresetn = 1'b1;
        wait_flag_clear();
    endtask

    task automatic test_core_reset_at_end(input logic write, input logic [2:0] split);
        logic [31:0] value;
        logic        ended;
        string       name;
        name = $sformatf("core reset at the end of a read, split %03b", split);
        if (write) begin
            name = $sformatf("core reset at the end of a write, split %03b", split);
        end
        value = 32'h9a5 ^ {29'd0, split};

        // Both slaves start in step
        recover_bus();
        expect_write_ok(STEP, value);
        checks++;
        if ({u_ahb.state, request, hrdata} !== {u_ahb_late.state, late_request, late_hrdata}) begin
            fail($sformatf("%s: late copy out of step before the access", name));
        end

        ended = 1'b0;
        fork
            begin
                access(write, STEP, 32'h3c3, 3'b010);
                ended = 1'b1;
            end
            begin
                do begin
                    @(negedge hclk);
                end while (!(u_ahb.state == WAIT_ACKNOWLEDGE && u_ahb.acknowledge_seen === 1'b1));
                #(HCLK_HALF - 0.1);
                rst_core_n = 1'b0;
                @(posedge hclk);
                #(0.05);
                checks++;
                if ({u_ahb.state, request, hrdata} !== {u_ahb_late.state, late_request, late_hrdata}) begin
                    fail($sformatf("%s: the edge gives state %0d, request %b, hrdata %08h, or with the reset after it %0d, %b, %08h",
                                   name, u_ahb.state, request, hrdata, u_ahb_late.state, late_request, late_hrdata));
                end
                if (split[0]) force u_ahb.state = u_ahb_late.state;
                if (split[1]) force u_ahb.request = u_ahb_late.request;
                if (split[2]) force u_ahb.hrdata = u_ahb_late.hrdata;
                #(0.05);
                if (split[0]) release u_ahb.state;
                if (split[1]) release u_ahb.request;
                if (split[2]) release u_ahb.hrdata;
            end
        join_none
        repeat (100) @(posedge hclk);
        disable fork;

        // The raced access
        checks++;
        if (!ended) begin
            fail($sformatf("%s: the access did not end", name));
            hsel = 1'b0;
            htrans = 2'b00;
        end else if (last_error) begin
            end_race_error++;
        end else begin
            end_race_okay++;
            if (!write) begin
                expect_equal($sformatf("%s: OKAY read data", name), last_data, value);
            end
        end
        checks++;
        if (rst_core_n) begin
            fail($sformatf("%s: the access ended before the reset", name));
        end
        checks++;
        if (request !== 1'b0) begin
            fail($sformatf("%s: request still high after the access", name));
        end

        // First core access after the flag clears
        #(200.0);
        rst_core_n = 1'b1;
        wait_flag_clear();
        ended = 1'b0;
        fork
            begin
                read_word(STEP);
                ended = 1'b1;
            end
        join_none
        repeat (FIRST_ACCESS_WAITS + 3) @(posedge hclk);
        disable fork;
        checks++;
        if (!ended) begin
            fail($sformatf("%s: the next core read did not end within %0d wait states", name, FIRST_ACCESS_WAITS));
        end else if (last_error) begin
            fail($sformatf("%s: the next core read got ERROR", name));
        end else begin
            expect_equal($sformatf("%s: next read of STEP", name), last_data, 32'h243);
        end
    endtask

    // CLOCK GATES
    // Every gate but the acknowledge data's is open while its registers are in reset, one
    // access opens each AHB gate at its loads only, an idle bus leaves every gate closed, and
    // test_mode opens them all.
    int access_edges = 0;
    int read_edges = 0;
    int request_edges = 0;
    int command_edges = 0;
    int acknowledge_edges = 0;
    int settings_edges = 0;

    int core_reset_edges [3];

    always @(posedge u_regs.command_clk) begin
        command_edges++;
        if (u_regs.command_clk === 1'b1 && core_rst_n === 1'b0) core_reset_edges[0]++;
    end

    always @(posedge u_regs.acknowledge_clk) begin
        acknowledge_edges++;
        if (u_regs.acknowledge_clk === 1'b1 && core_rst_n === 1'b0) core_reset_edges[1]++;
    end

    always @(posedge u_regs.settings_clk) begin
        settings_edges++;
        if (u_regs.settings_clk === 1'b1 && core_rst_n === 1'b0) core_reset_edges[2]++;
    end

    task automatic expect_core_gate_edges(input string what, input int command, input int acknowledge, input int settings);
        expect_equal($sformatf("%s: command gate edges", what), command_edges, command);
        expect_equal($sformatf("%s: acknowledge gate edges", what), acknowledge_edges, acknowledge);
        expect_equal($sformatf("%s: settings gate edges", what), settings_edges, settings);
    endtask
    int access_reset_edges = 0;
    int read_reset_edges = 0;
    int request_reset_edges = 0;

    always @(posedge u_ahb.access_clk) begin
        access_edges++;
        if (u_ahb.access_clk === 1'b1 && ahb_rst_n === 1'b0) access_reset_edges++;
    end

    always @(posedge u_ahb.read_clk) begin
        read_edges++;
        if (u_ahb.read_clk === 1'b1 && ahb_rst_n === 1'b0) read_reset_edges++;
    end

    always @(posedge u_ahb.request_clk) begin
        request_edges++;
        if (u_ahb.request_clk === 1'b1 && u_ahb.crossing_rst_n === 1'b0) request_reset_edges++;
    end

    task automatic test_gates_in_reset();
        checks++;
        if (access_reset_edges == 0 || read_reset_edges == 0 || request_reset_edges == 0) begin
            fail($sformatf("gate edges in reset: access %0d, read %0d, request %0d", access_reset_edges,
                           read_reset_edges, request_reset_edges));
        end
        checks++;
        if (core_reset_edges[0] == 0 || core_reset_edges[1] != 0 || core_reset_edges[2] == 0) begin
            fail($sformatf("gate edges in reset: command %0d, acknowledge %0d, settings %0d", core_reset_edges[0],
                           core_reset_edges[1], core_reset_edges[2]));
        end
    endtask

    task automatic expect_gate_edges(input string what, input int access, input int read, input int request);
        expect_equal($sformatf("%s: access gate edges", what), access_edges, access);
        expect_equal($sformatf("%s: read gate edges", what), read_edges, read);
        expect_equal($sformatf("%s: request gate edges", what), request_edges, request);
    endtask

    task automatic test_clock_gates();
        repeat (10) @(posedge hclk);
        access_edges = 0;
        read_edges = 0;
        request_edges = 0;
        command_edges = 0;
        acknowledge_edges = 0;
        settings_edges = 0;
        repeat (50) @(posedge hclk);
        #1;
        expect_gate_edges("idle bus", 0, 0, 0);
        expect_core_gate_edges("idle bus", 0, 0, 0);
        read_word(STEP);
        repeat (10) @(posedge hclk);
        #1;
        expect_gate_edges("one core read", 1, 1, 1);
        expect_write_ok(TRACK, 32'h0500);
        repeat (10) @(posedge hclk);
        #1;
        expect_gate_edges("one core read and one write", 3, 2, 2);
        read_word(ID);
        repeat (10) @(posedge hclk);
        #1;
        expect_gate_edges("and one local read", 3, 3, 2);
        expect_error(1'b1, STATUS, 3'b010);
        repeat (10) @(posedge hclk);
        #1;
        expect_gate_edges("and one refused write", 3, 3, 2);
        expect_core_gate_edges("one core read and one write", 2, 2, 1);
        @(negedge clk_core);
        pair_read = 1'b1;
        ovr_odd = 1'b1;
        @(negedge clk_core);
        pair_read = 1'b0;
        @(negedge clk_core);
        ovr_odd = 1'b0;
        repeat (3) @(negedge clk_core);
        expect_core_gate_edges("and one counted flag", 2, 2, 2);
        expect_write_ok(OVR_COUNT, 32'h0);
        repeat (10) @(posedge hclk);
        #1;
        expect_core_gate_edges("and a write of OVR_COUNT", 3, 3, 3);
        @(negedge hclk);
        test_mode = 1'b1;
        access_edges = 0;
        read_edges = 0;
        request_edges = 0;
        command_edges = 0;
        acknowledge_edges = 0;
        settings_edges = 0;
        repeat (20) @(posedge hclk);
        #1;
        expect_gate_edges("test_mode", 20, 20, 20);
        checks++;
        if (command_edges < 28 || acknowledge_edges < 28 || settings_edges < 28) begin
            fail($sformatf("test_mode: core gates gave %0d, %0d and %0d edges in 200 ns", command_edges,
                           acknowledge_edges, settings_edges));
        end
        @(negedge hclk);
        test_mode = 1'b0;
    endtask

    // MAIN
    initial begin
        #(23.0);
        hresetn = 1'b1;
        #(11.0);
        rst_core_n = 1'b1;
        repeat (2) @(negedge hclk);
        expect_equal("hrdata after reset", hrdata, 32'd0);
        expect_equal("request words after reset", {9'd0, request_address, request_write, request_data}, 32'd0);
        test_gates_in_reset();
        wait_flag_clear();
        test_reset_values();
        test_read_write();
        test_status();
        test_errors();
        test_overrange_count();
        test_overrange_saturation();
        for (int d = 0; d < 24; d++) begin
            test_hreset_in_flight(1.0 + 4.3 * d);
        end
        $display("hresetn in flight: %0d writes landed, %0d dropped", hreset_landed, hreset_dropped);
        checks++;
        if (hreset_landed == 0 || hreset_dropped == 0) begin
            fail("hresetn sweep did not reach both outcomes");
        end
        for (int edges = 1; edges <= 6; edges++) begin
            test_after_hreset(edges);
        end
        for (int d = 0; d < 16; d++) begin
            test_core_reset_in_flight(1.0 + 4.7 * d, d[0]);
        end
        $display("rst_core_n in flight: %0d ERROR, %0d OKAY", core_error, core_okay);
        checks++;
        if (core_error == 0) begin
            fail("core reset sweep never ended an access with ERROR");
        end
        test_stale_request();
        for (int split = 0; split < 8; split++) begin
            test_core_reset_at_end(1'b0, 3'(split));
            test_core_reset_at_end(1'b1, 3'(split));
        end
        $display("core reset at the end of an access: %0d OKAY, %0d ERROR", end_race_okay, end_race_error);
        recover_bus();
        test_reset_values();
        test_clock_gates();
        $display("tb_regs: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS tb_regs");
        end else begin
            $display("FAIL tb_regs");
        end
        $finish;
    end

    initial begin
        #(20_000_000);
        $display("FAIL tb_regs: time-out");
        $finish;
    end

endmodule
