`timescale 1ns / 1ps

module tb_fifo;

    // CLOCKS
    real  adc_half = 3.3335;
    real  core_half = 3.3335;
    logic adc_run = 1'b1;
    logic adc_fclk = 1'b0;
    logic clk_core = 1'b0;

    initial begin
        forever begin
            #(adc_half);
            if (adc_run) begin
                adc_fclk = ~adc_fclk;
            end
        end
    end

    initial begin
        #(1.3);
        forever #(core_half) clk_core = ~clk_core;
    end

    // ADC
    // Sample i is driven from half a clock phase before its edge to half a phase after.
    int         sample_index = 0;
    logic [7:0] adc_data = 8'd0;
    logic       adc_ovr = 1'b0;
    int         rising_samples [$];

    function automatic logic [8:0] sample_value(input int index);
        return 9'(index * 37 + (index >> 9));
    endfunction

    always @(adc_fclk) begin
        if (adc_fclk) begin
            rising_samples.push_back(sample_index);
        end
        #(adc_half / 2.0);
        sample_index++;
        {adc_ovr, adc_data} = sample_value(sample_index);
    end

    // DEVICE
    logic        rst_adc_n = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        wr_hold = 1'b1;
    logic        wr_hold_sync;
    logic        wr_hold_ack;
    logic        wr_overflow;
    logic        hold_ack_sync;
    logic        overflow_sync;
    logic [17:0] pair_data;
    logic        pair_strobe;
    logic        rd_clear = 1'b0;
    logic        rd_enable = 1'b0;
    logic [17:0] rd_data;
    logic [3:0]  rd_level;

    rxeq_capture u_capture (
        .adc_fclk    (adc_fclk),
        .rst_n       (rst_adc_n),
        .adc_data    (adc_data),
        .adc_ovr     (adc_ovr),
        .pair_data   (pair_data),
        .pair_strobe (pair_strobe)
    );

    rxeq_sync2 #(.RESET_VALUE(1'b1)) u_hold_sync (
        .clk   (adc_fclk),
        .rst_n (rst_adc_n),
        .d     (wr_hold),
        .q     (wr_hold_sync)
    );

    rxeq_sync2 u_hold_ack_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (wr_hold_ack),
        .q     (hold_ack_sync)
    );

    rxeq_sync2 u_overflow_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (wr_overflow),
        .q     (overflow_sync)
    );

    rxeq_fifo u_fifo (
        .wr_clk       (adc_fclk),
        .wr_rst_n     (rst_adc_n),
        .wr_data      (pair_data),
        .wr_hold_sync (wr_hold_sync),
        .wr_hold_ack  (wr_hold_ack),
        .wr_overflow  (wr_overflow),
        .rd_clk       (clk_core),
        .rd_rst_n     (rst_core_n),
        .rd_clear     (rd_clear),
        .rd_enable    (rd_enable),
        .rd_data      (rd_data),
        .rd_level     (rd_level)
    );

    // CHECKERS
    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        $display("FAIL %0t ns: %s", $time, text);
    endtask

    // Each entry changes only at the write edge that addresses it, and holds between, through
    // rst_adc_n too. Entries never written are not compared, since they have no reset value.
    logic [17:0] entry_model [8];
    logic [7:0]  entry_written = 8'd0;

    always @(posedge adc_fclk) begin
        if (rst_adc_n && u_fifo.wr_enable) begin
            entry_model[u_fifo.wr_binary[2:0]] <= pair_data;
            entry_written[u_fifo.wr_binary[2:0]] <= 1'b1;
        end
    end

    always @(negedge adc_fclk) begin
        for (int i = 0; i < 8; i++) begin
            if (entry_written[i] && u_fifo.entries[i] !== entry_model[i]) begin
                fail($sformatf("entry %0d holds %05h, expected %05h", i, u_fifo.entries[i], entry_model[i]));
            end
        end
    end

    always @(negedge clk_core) begin
        if (rst_core_n && !rd_clear && rd_level > 4'd8) begin
            fail($sformatf("read side level %0d", rd_level));
        end
    end

    // CORE-SIDE READER
    // Reads one pair a cycle once the level has reached start_level, and only when the read
    // side sees an entry.
    logic reading = 1'b0;
    int   start_level = 2;
    logic started = 1'b0;
    int   pairs_read = 0;
    int   read_limit = 1 << 30;
    int   expected_sample = 0;
    logic read_pending = 1'b0;
    logic checking = 1'b1;

    always @(negedge clk_core) begin
        if (read_pending && checking) begin
            checks++;
            if (rd_data !== {sample_value(expected_sample + 1), sample_value(expected_sample)}) begin
                fail($sformatf("pair %0d: got %05h, expected samples %0d and %0d (%05h)", pairs_read, rd_data,
                               expected_sample, expected_sample + 1,
                               {sample_value(expected_sample + 1), sample_value(expected_sample)}));
            end
            pairs_read++;
            expected_sample += 2;
        end
        if (!reading) begin
            started = 1'b0;
        end else if (rd_level >= 4'(start_level)) begin
            started = 1'b1;
        end
        rd_enable = reading && started && (rd_level != 4'd0) && (pairs_read < read_limit);
        read_pending = rd_enable;
    end

    // UTILITIES
    task automatic hold_and_clear();
        wr_hold = 1'b1;
        reading = 1'b0;
        @(negedge clk_core);
        rd_clear = 1'b1;
        wait (hold_ack_sync);
        repeat (4) @(negedge clk_core);
        rd_clear = 1'b0;
        checks++;
        if (overflow_sync) begin
            fail("overflow still set after the hold");
        end
    endtask

    // The release reaches the synchronizer when wr_hold falls; the first pair has its
    // rising-edge sample at the third rising edge after that.
    task automatic release_at(input real offset, output int first_sample);
        int edges;
        @(posedge adc_fclk);
        #(offset);
        rising_samples.delete();
        wr_hold = 1'b0;
        while (rising_samples.size() < 3) begin
            @(posedge adc_fclk);
            #0.01;
        end
        first_sample = rising_samples[2];
    endtask

    // FIRST PAIR WITH THE CLOCK RUNNING
    task automatic test_first_pair(input real offset, input int pairs);
        int first_sample;
        hold_and_clear();
        pairs_read = 0;
        release_at(offset, first_sample);
        expected_sample = first_sample;
        reading = 1'b1;
        wait (pairs_read >= pairs);
        reading = 1'b0;
        checks++;
        if (overflow_sync) begin
            fail("overflow while reading");
        end
    endtask

    // FIRST PAIR WITH THE CLOCK STOPPED DURING THE RELEASE
    task automatic test_stopped_release();
        int first_sample;
        hold_and_clear();
        @(negedge adc_fclk);
        adc_run = 1'b0;
        #(30.0);
        wr_hold = 1'b0;
        #(40.0);
        rising_samples.delete();
        adc_run = 1'b1;
        while (rising_samples.size() < 3) begin
            @(posedge adc_fclk);
            #0.01;
        end
        first_sample = rising_samples[2];
        pairs_read = 0;
        expected_sample = first_sample;
        reading = 1'b1;
        wait (pairs_read >= 30);
        reading = 1'b0;
    endtask

    // OVERFLOW
    // With no reads, pairs 0 to 7 fill the FIFO and pair 8 is the first write that finds it
    // full: it is dropped and the flag is set at that edge.
    task automatic test_overflow();
        int first_sample;
        int edges;
        hold_and_clear();
        release_at(1.0, first_sample);
        edges = 3;
        while (!wr_overflow) begin
            @(posedge adc_fclk);
            #0.01;
            edges++;
            if (edges > 40) begin
                break;
            end
        end
        checks++;
        if (edges != 12) begin
            fail($sformatf("overflow set at rising edge %0d after the release, expected 12", edges));
        end
        repeat (20) @(posedge adc_fclk);
        checks++;
        if (!overflow_sync || rd_level != 4'd8) begin
            fail($sformatf("full FIFO: overflow seen %0b, level %0d", overflow_sync, rd_level));
        end
        pairs_read = 0;
        expected_sample = first_sample;
        start_level = 8;
        read_limit = 8;
        reading = 1'b1;
        wait (pairs_read >= 8);
        start_level = 2;
        read_limit = 1 << 30;
        // Later writes carry on into a FIFO that is no longer full, and the flag stays set
        // until the next hold.
        checking = 1'b0;
        repeat (30) @(posedge adc_fclk);
        checks++;
        if (rd_level >= 4'd7) begin
            fail($sformatf("reads did not keep the FIFO from full after the overflow, level %0d", rd_level));
        end
        reading = 1'b0;
        repeat (2) @(negedge clk_core);
        checking = 1'b1;
        checks++;
        if (!wr_overflow || !overflow_sync) begin
            fail("overflow flag did not stay set until the hold");
        end
    endtask

    // EMPTY
    // A stopped ADC clock leaves the read side empty once every written pair is read.
    task automatic test_empty();
        int first_sample;
        hold_and_clear();
        pairs_read = 0;
        release_at(2.2, first_sample);
        expected_sample = first_sample;
        reading = 1'b1;
        wait (pairs_read >= 20);
        @(negedge adc_fclk);
        adc_run = 1'b0;
        repeat (20) @(negedge clk_core);
        checks++;
        if (rd_level != 4'd0) begin
            fail($sformatf("level %0d with the ADC clock stopped", rd_level));
        end
        checks++;
        // Every pair completed before the stop has been read: the next pair is the one whose
        // rising-edge sample was taken at the last edge.
        if (expected_sample != rising_samples[rising_samples.size() - 1]) begin
            fail($sformatf("after the stop, next pair starts at %0d, last rising sample %0d", expected_sample,
                           rising_samples[rising_samples.size() - 1]));
        end
        reading = 1'b0;
        adc_run = 1'b1;
    endtask

    // DRIFT
    // Reads keep up with a slightly slower or faster ADC clock without losing a pair while
    // the FIFO neither fills nor runs dry.
    task automatic test_drift(input real adc_half_new, input int pairs);
        int first_sample;
        adc_half = adc_half_new;
        test_first_pair(0.7, pairs);
        adc_half = 3.3335;
    endtask

    // MAIN
    initial begin
        #(20.0);
        rst_adc_n = 1'b1;
        #(7.0);
        rst_core_n = 1'b1;
        for (int i = 0; i < 12; i++) begin
            test_first_pair(0.05 + 0.55 * i, 40);
        end
        test_stopped_release();
        test_overflow();
        test_empty();
        test_drift(3.3335 * 1.0005, 1500);
        test_drift(3.3335 * 0.9995, 1500);
        core_half = 3.3335 * 1.0007;
        test_first_pair(1.9, 600);
        core_half = 3.3335;
        $display("tb_fifo: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS tb_fifo");
        end else begin
            $display("FAIL tb_fifo");
        end
        $finish;
    end

    initial begin
        #(5_000_000);
        $display("FAIL tb_fifo: time-out");
        $finish;
    end

endmodule
