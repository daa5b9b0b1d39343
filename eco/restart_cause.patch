diff --git a/model/rxeq_model.py b/model/rxeq_model.py
index caa2def..fb9832c 100644
--- a/model/rxeq_model.py
+++ b/model/rxeq_model.py
@@ -15,6 +15,13 @@ PRED_LAG = 10
 PRED_WIDTH = 13
 CODE_LEVEL = (1, 3, -3, -1)     # code to level, in half level spacings
 
+# STATUS.restart_cause codes
+CAUSE_ADC_RESET = 1
+CAUSE_OVERFLOW = 2
+CAUSE_EMPTY = 3
+CAUSE_POINTER_LOST = 4
+CAUSE_REQUEST = 5
+
 
 # ARITHMETIC
 
@@ -128,6 +135,7 @@ class RxeqModel:
         self.back_channel = BackChannel(phase, hist)
         self.ovr_count = 0
         self.restart_count = 0
+        self.restart_cause = 0
 
         # delay lines, indexed by symbol from the first pair ever read
         self.samples = []
@@ -145,7 +153,7 @@ class RxeqModel:
         self.coef_writes = {}
         self.reseed_next = False
 
-    def restart(self, phase=None, gap_cycles=1):
+    def restart(self, phase=None, gap_cycles=1, causes=(CAUSE_REQUEST,)):
         """Start sequence: clear the echo tables and drop the pairs in flight.
 
         The coefficients, the delay lines and the back-channel history are
@@ -153,9 +161,14 @@ class RxeqModel:
         caller gives as the new phase (the state of the pair before pair 0).
         The tracker sees gap_cycles cycles without a pair. A reseed due with
         the next pair, or made in those cycles, loads the predictor at once
-        because no pair update is left for it to replace.
+        because no pair update is left for it to replace. causes are the codes
+        of the causes present in the cycle that takes the restart, of which
+        STATUS.restart_cause keeps the lowest.
         """
+        if not causes or not all(CAUSE_ADC_RESET <= cause <= CAUSE_REQUEST for cause in causes):
+            raise ValueError("a restart needs one or more causes, coded 1 to 5")
         self.restart_count = min(255, self.restart_count + 1)
+        self.restart_cause = min(causes)
         if phase is not None:
             self.back_channel.phase = phase
         reseed = self.reseed_next
diff --git a/rtl/rxeq_regs.sv b/rtl/rxeq_regs.sv
index 283fc03..684e578 100644
--- a/rtl/rxeq_regs.sv
+++ b/rtl/rxeq_regs.sv
@@ -20,6 +20,7 @@ module rxeq_regs (
     output logic [15:0] threshold,
     input  logic [1:0]  state,
     input  logic [7:0]  restart_count,
+    input  logic [2:0]  restart_cause,
     input  logic [7:0]  reseed_count,
     input  logic [2:0]  held_count,
     input  logic [8:0]  held_bin [4],
@@ -175,7 +176,7 @@ module rxeq_regs (
                 CTRL: read_value = {28'd0, tracker_enable, pred_freeze, echo_freeze, ffe_freeze};
                 STEP: read_value = {20'd0, mu_pred, mu_echo, mu_ffe};
                 TRACK: read_value = {16'd0, threshold};
-                STATUS: read_value = {5'd0, held_count, reseed_count, restart_count, 6'd0, state};
+                STATUS: read_value = {1'b0, restart_cause, 1'b0, held_count, reseed_count, restart_count, 6'd0, state};
                 OVR_COUNT: read_value = {16'd0, ovr_count};
                 default: read_value = 32'd0;
             endcase
diff --git a/rtl/rxeq_seq.sv b/rtl/rxeq_seq.sv
index fbae81d..217b9b0 100644
--- a/rtl/rxeq_seq.sv
+++ b/rtl/rxeq_seq.sv
@@ -14,6 +14,7 @@ module rxeq_seq (
     output logic       echo_clear,
     output logic [1:0] state,
     output logic [7:0] restart_count,
+    output logic [2:0] restart_cause,
     output logic       present_t,
     output logic       valid_t,
     output logic       valid_e,
@@ -26,6 +27,12 @@ module rxeq_seq (
     localparam logic [1:0] WARM_UP = 2'd2;
     localparam logic [1:0] VALID = 2'd3;
 
+    localparam logic [2:0] CAUSE_ADC_RESET = 3'd1;
+    localparam logic [2:0] CAUSE_OVERFLOW = 3'd2;
+    localparam logic [2:0] CAUSE_EMPTY = 3'd3;
+    localparam logic [2:0] CAUSE_POINTER_LOST = 3'd4;
+    localparam logic [2:0] CAUSE_REQUEST = 3'd5;
+
     localparam logic [3:0] START_LEVEL = 4'd2;
     localparam logic [3:0] LAST_WARM_UP_PAIR = 4'd15;
 
@@ -37,6 +44,7 @@ module rxeq_seq (
     logic              pointer_lost;
     logic              cause;
     logic              restart;
+    logic [2:0]        cause_code;
     logic              cleared;
     logic [1:0]        state_next;
     logic [3:0]        warm_up_count;
@@ -120,6 +128,29 @@ module rxeq_seq (
         end
     end
 
+    // RESTART CAUSE
+    always_comb begin
+        if (adc_reset_sync) begin
+            cause_code = CAUSE_ADC_RESET;
+        end else if (overflow_sync) begin
+            cause_code = CAUSE_OVERFLOW;
+        end else if (reading & empty) begin
+            cause_code = CAUSE_EMPTY;
+        end else if (pointer_lost) begin
+            cause_code = CAUSE_POINTER_LOST;
+        end else begin
+            cause_code = CAUSE_REQUEST;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            restart_cause <= 3'd0;
+        end else if (cause & ~restart) begin
+            restart_cause <= cause_code;
+        end
+    end
+
     // TAGS
     // The valid tag that would reach the error stage in the restart cycle is dropped on entry.
     always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/wharfe_rxeq.sv b/rtl/wharfe_rxeq.sv
index 766b321..f422a32 100644
--- a/rtl/wharfe_rxeq.sv
+++ b/rtl/wharfe_rxeq.sv
@@ -58,6 +58,7 @@ module wharfe_rxeq #(
     logic        clear_done;
     logic [1:0]  state;
     logic [7:0]  restart_count;
+    logic [2:0]  restart_cause;
     logic        present_t;
     logic        valid_t;
     logic        valid_e;
@@ -214,6 +215,7 @@ module wharfe_rxeq #(
         .echo_clear      (echo_clear),
         .state           (state),
         .restart_count   (restart_count),
+        .restart_cause   (restart_cause),
         .present_t       (present_t),
         .valid_t         (valid_t),
         .valid_e         (valid_e),
@@ -374,6 +376,7 @@ module wharfe_rxeq #(
         .threshold        (threshold),
         .state            (state),
         .restart_count    (restart_count),
+        .restart_cause    (restart_cause),
         .reseed_count     (reseed_count),
         .held_count       (held_count),
         .held_bin         (held_bin),
diff --git a/tb/wharfe_rxeq_tb.sv b/tb/wharfe_rxeq_tb.sv
index 9883387..991c563 100644
--- a/tb/wharfe_rxeq_tb.sv
+++ b/tb/wharfe_rxeq_tb.sv
@@ -5,11 +5,15 @@
 //   test=tone         O1, O2, second review cases 1 and 2
 //   test=tones        O3, reseed held off by pred_freeze
 //   test=tone_change  O4, second review cases 3 and 4, four tones at the ingress limit
-//   test=core_reset   L1, L2, L5, second review case 6, test mode
-//   test=adc_reset    L1, L4, write-side reset release, STATUS read racing a restart
-//   test=ahb_reset    L2, L5, second review case 5
-//   test=adc_stop     L3
-//   test=restart      off-grid strobe, FIFO overflow, CTRL.restart
+//   test=core_reset   L1, L2, L5, second review case 6, test mode,
+//                     restart cause of a lost write pointer
+//   test=adc_reset    L1, L4, write-side reset release, STATUS read racing a restart,
+//                     restart cause of rst_adc_n with a lost or empty FIFO
+//   test=ahb_reset    L2, L5, second review case 5, restart cause kept
+//   test=adc_stop     L3, restart cause of an empty FIFO and of rst_adc_n as it
+//                     runs empty
+//   test=restart      off-grid strobe, FIFO overflow, CTRL.restart and their
+//                     restart causes
 //   test=regs         register map, ERROR responses, requests that meet,
 //                     FFE update clock gate (edges counted with +gate_probe)
 // L1 is checked by the echo canceller's own assertion in every run.
@@ -108,6 +112,15 @@ module wharfe_rxeq_tb;
   localparam int STATE_FILL   = 1;
   localparam int STATE_VALID  = 3;
 
+  localparam int CAUSE_NONE         = 0;
+  localparam int CAUSE_ADC_RESET    = 1;
+  localparam int CAUSE_OVERFLOW     = 2;
+  localparam int CAUSE_EMPTY        = 3;
+  localparam int CAUSE_POINTER_LOST = 4;
+  localparam int CAUSE_REQUEST      = 5;
+
+  localparam logic [31:0] STATUS_UNUSED = 32'h8800_00FC;
+
   localparam int MAX_TAPS = 10;
 
   // CLOCKS
@@ -747,6 +760,20 @@ module wharfe_rxeq_tb;
     held = int'(data[26:24]);
   endtask
 
+  task automatic expect_cause(input int cause, input string what);
+    logic [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    if (int'(data[30:28]) != cause || (data & STATUS_UNUSED) != 32'h0)
+      fail($sformatf("%s: expected STATUS.restart_cause %0d and the unused bits 0, seen STATUS %h", what, cause, data));
+  endtask
+
+  // Pair m leaves on dec_data six edges after it is read, so the read pointer
+  // is 23 (7 modulo 16) in the cycle in which dec_valid rises, and counts on
+  // by one a cycle while the block runs.
+  function automatic int read_pointer(input longint in_cycle);
+    return int'((in_cycle - last_rise_cycle + 7) & 15);
+  endfunction
+
   task automatic wait_core_ready(input string what);
     logic [31:0] data;
     int          polls;
diff --git a/tb/wharfe_rxeq_tb_runs.svh b/tb/wharfe_rxeq_tb_runs.svh
index 452860a..9b128a8 100644
--- a/tb/wharfe_rxeq_tb_runs.svh
+++ b/tb/wharfe_rxeq_tb_runs.svh
@@ -206,6 +206,7 @@
 
     load_coef_file();
     start_traffic();
+    expect_cause(CAUSE_NONE, "after rst_core_n at bring-up");
     wait_cycles(6000);
     reg_write(ADDR_STEP, 32'h253);
     reg_write(ADDR_TRACK, 32'h1357);
@@ -264,7 +265,7 @@
     expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after rst_core_n");
     expect_read(ADDR_STEP, STEP_RESET, 32'hFFFF_FFFF, "STEP after rst_core_n (the withdrawn write must not land)");
     expect_read(ADDR_TRACK, TRACK_RESET, 32'hFFFF_FFFF, "TRACK after rst_core_n");
-    expect_read(ADDR_STATUS, 32'h0, 32'h07FF_FF00, "STATUS counters after rst_core_n");
+    expect_read(ADDR_STATUS, 32'h0, 32'h77FF_FF00, "STATUS counters and restart_cause after rst_core_n");
     for (int i = 0; i < 4; i++)
       expect_read(ADDR_TONE + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "TONE after rst_core_n");
 
@@ -293,6 +294,20 @@
     window_close("test mode after convergence", 0, 1900);
     hold_valid = 1'b0;
 
+    // In test mode rst_adc_n resets the write side at once, and the core sees
+    // the reset only at a clk_core edge. A pulse between two edges therefore
+    // sends the write pointer back unseen. The pointer reaches the core two
+    // edges later, and the pulse is timed for read pointer 4 then (level 12).
+    do begin
+      @(posedge clk_core);
+      #1.5;
+    end while (read_pointer(cycle + 2) != 4);
+    rst_adc_n = 1'b0;
+    #1.0;
+    rst_adc_n = 1'b1;
+    wait_valid("after the write pointer went back", 1000);
+    expect_cause(CAUSE_POINTER_LOST, "rst_adc_n pulse between clk_core edges in test mode");
+
     // the core reset still reaches HSTATUS
     rst_core_n = 1'b0;
     wait_cycles(4);
@@ -300,6 +315,7 @@
     #2.9;
     rst_core_n = 1'b1;
     wait_core_ready("after rst_core_n in test mode");
+    expect_cause(CAUSE_NONE, "after rst_core_n in test mode");
     expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after rst_core_n in test mode");
   endtask
 
@@ -325,6 +341,9 @@
     int          falls;
     int          late;
     int          early;
+    int          pointer;
+    int          with_lost;
+    int          with_empty;
     real         address_ns;
     real         end_ns;
 
@@ -352,6 +371,7 @@
     wait_cycles(400);
     read_status(state, restarts, reseeds, held);
     check(state == STATE_CLEAR, $sformatf("rst_adc_n held for 400 cycles: expected state clear, seen %0d", state));
+    expect_cause(CAUSE_ADC_RESET, "rst_adc_n held for 400 cycles");
     check(!dec_valid && valid_falls == 1, "during rst_adc_n: expected dec_valid low throughout");
 
     // access in the first hclk cycle after the release
@@ -400,6 +420,8 @@
     // of the transfer is therefore too late for the read, and one before the address phase is not.
     late = 0;
     early = 0;
+    with_lost = 0;
+    with_empty = 0;
     for (int trial = 0; trial < STATUS_RACE_TRIALS; trial++) begin
       wait_cycles(100);
       falls = valid_falls;
@@ -416,6 +438,7 @@
         begin
           #(real'(trial) * 4.3 + 2.0);
           rst_adc_n = 1'b0;
+          pointer = read_pointer(cycle + 2);
         end
       join
       wait_cycles(12);
@@ -437,6 +460,14 @@
         check(state == STATE_VALID || state == STATE_CLEAR,
               $sformatf("STATUS read racing rst_adc_n: expected state valid or clear, seen %0d", state));
       end
+
+      // The reset reaches the core together with the write pointer's reset,
+      // which can leave the level above eight or empty in that cycle.
+      if (pointer >= 1 && pointer <= 7)
+        with_lost++;
+      if (pointer == 0)
+        with_empty++;
+      expect_cause(CAUSE_ADC_RESET, $sformatf("rst_adc_n with read pointer %0d", pointer));
       #2.3;
       rst_adc_n = 1'b1;
       wait_valid("after a STATUS read racing rst_adc_n", 1000);
@@ -446,6 +477,12 @@
                     late, early));
     $display("  STATUS read racing rst_adc_n: %0d trials, %0d falls too late for the read, %0d before it",
              STATUS_RACE_TRIALS, late, early);
+    check(with_lost >= 1 && with_empty >= 1,
+          $sformatf("rst_adc_n: expected trials with the FIFO level above eight and empty, seen %0d and %0d",
+                    with_lost, with_empty));
+    $display("  restart_cause after rst_adc_n: %0d trials, %0d with the level above eight and %0d with the FIFO empty",
+             STATUS_RACE_TRIALS, with_lost, with_empty);
+    $display("  restart_cause 4 not provoked here: with test_mode low the write pointer's reset and rst_adc_n reach the core at one edge (test=core_reset provokes it in test mode)");
 
     // The write side leaves reset two adc_fclk edges after rst_adc_n is released, so it cannot
     // report itself held, and the core cannot leave clear, before a third edge.
@@ -461,6 +498,7 @@
     read_status(state, restarts, reseeds, held);
     check(state == STATE_CLEAR,
           $sformatf("two adc_fclk edges after rst_adc_n: expected state clear, seen %0d", state));
+    expect_cause(CAUSE_EMPTY, "rst_adc_n in the clear state after adc_fclk stopped");
     adc_edges(1);
     wait_cycles(400);
     read_status(state, restarts, reseeds, held);
@@ -501,6 +539,12 @@
     load_coef_file();
     start_traffic();
     wait_cycles(6000);
+
+    // a restart cause for hresetn to keep
+    reg_write(ADDR_CTRL, CTRL_RESTART);
+    wait_valid("after CTRL.restart", 1000);
+    expect_cause(CAUSE_REQUEST, "CTRL.restart before hresetn");
+
     ctrl = CTRL_FFE_FREEZE | CTRL_PRED_FREEZE;
     reg_write(ADDR_CTRL, ctrl);
     reg_write(ADDR_TRACK, 32'h0F00);
@@ -580,19 +624,27 @@
     read_status(state, restarts, reseeds, held);
     check(restarts == restarts_before,
           $sformatf("hresetn: expected restart_count %0d, seen %0d", restarts_before, restarts));
+    expect_cause(CAUSE_REQUEST, "kept across hresetn");
     wait_cycles(500);
     window_close("across hresetn", 0, 1000);
     hold_valid = 1'b0;
   endtask
 
   // ADC CLOCK STOP
+  localparam int STOP_RESET_TRIALS = 6;
+
   task automatic run_adc_stop();
     int     state;
     int     restarts;
     int     restarts_before;
     int     reseeds;
     int     held;
+    int     falls;
+    int     in_cause_cycle;
+    int     in_restart_cycle;
     longint stop_cycle;
+    longint reset_seen;
+    longint cause_cycle;
 
     start_traffic();
     wait_cycles(8000);
@@ -616,6 +668,7 @@
           $sformatf("adc_fclk stopped: expected state clear or fill, seen %0d", state));
     check(restarts == restarts_before + 1,
           $sformatf("adc_fclk stopped: expected one restart (count %0d), seen %0d", restarts_before + 1, restarts));
+    expect_cause(CAUSE_EMPTY, "adc_fclk stopped");
     check(valid_falls == 1 && !dec_valid, "adc_fclk stopped: expected dec_valid low throughout");
 
     // restart at another phase
@@ -630,6 +683,43 @@
     read_status(state, restarts, reseeds, held);
     check(restarts == restarts_before + 1,
           $sformatf("after adc_fclk restarts: expected restart_count %0d, seen %0d", restarts_before + 1, restarts));
+
+    // rst_adc_n around the cycle in which the stopped FIFO runs empty. The
+    // core sees the reset two edges after it is asserted, and dec_valid is
+    // low two edges after the cycle that holds the restart's cause. A reset
+    // seen in that cycle gives code 1. One seen in the restart cycle that
+    // follows comes too late, and code 3 stays.
+    in_cause_cycle = 0;
+    in_restart_cycle = 0;
+    for (int delay = 0; delay < STOP_RESET_TRIALS; delay++) begin
+      wait_cycles(100);
+      falls = valid_falls;
+      adc_stop();
+      repeat (delay + 1) @(posedge clk_core);
+      #1.5;
+      rst_adc_n = 1'b0;
+      reset_seen = cycle + 2;
+      wait_cycles(12);
+      cause_cycle = last_fall_cycle - 2;
+      check(valid_falls == falls + 1 && reset_seen >= cause_cycle,
+            $sformatf("rst_adc_n after adc_fclk stopped: expected one fall of dec_valid, no earlier than the reset, seen %0d falls, %0d cycles before it",
+                      valid_falls - falls, cause_cycle - reset_seen));
+      if (reset_seen == cause_cycle)
+        in_cause_cycle++;
+      if (reset_seen == cause_cycle + 1)
+        in_restart_cycle++;
+      expect_cause((reset_seen == cause_cycle) ? CAUSE_ADC_RESET : CAUSE_EMPTY,
+                   $sformatf("rst_adc_n seen %0d cycles after the cause of the restart", reset_seen - cause_cycle));
+      #2.3;
+      rst_adc_n = 1'b1;
+      adc_start();
+      wait_valid("after rst_adc_n with adc_fclk stopped", 1000);
+    end
+    check(in_cause_cycle >= 1 && in_restart_cycle >= 1,
+          $sformatf("rst_adc_n after adc_fclk stopped: expected trials seen in the cause and in the restart cycle, seen %0d and %0d",
+                    in_cause_cycle, in_restart_cycle));
+    $display("  rst_adc_n after adc_fclk stopped: %0d trials, %0d seen in the cycle of the restart's cause, %0d in the restart cycle",
+             STOP_RESET_TRIALS, in_cause_cycle, in_restart_cycle);
   endtask
 
   // RESTART CAUSES
@@ -657,6 +747,7 @@
     read_status(state, restarts, reseeds, held);
     check(restarts == restarts_before,
           $sformatf("off-grid strobe: expected restart_count %0d, seen %0d", restarts_before, restarts));
+    expect_cause(CAUSE_NONE, "off-grid strobe");
 
     // adc_fclk 1% fast overflows the FIFO
     falls_before = valid_falls;
@@ -670,6 +761,12 @@
           $sformatf("overflow: expected one restart per fall of dec_valid (%0d), seen %0d",
                     valid_falls - falls_before, restarts - restarts_before));
     $display("  overflow: %0d restarts while adc_fclk ran fast", valid_falls - falls_before);
+    expect_cause(CAUSE_OVERFLOW, "overflow");
+
+    // a write to STATUS leaves restart_cause as it was
+    expect_error(1'b1, ADDR_STATUS, 32'h0, 3'b010, "read-only STATUS");
+    expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 3'b010, "read-only STATUS");
+    expect_cause(CAUSE_OVERFLOW, "overflow, after writes to STATUS");
 
     // traffic resumes at the nominal rate
     window_open();
@@ -695,6 +792,7 @@
     read_status(state, restarts, reseeds, held);
     check(restarts == restarts_before + 1,
           $sformatf("CTRL.restart: expected restart_count %0d, seen %0d", restarts_before + 1, restarts));
+    expect_cause(CAUSE_REQUEST, "CTRL.restart");
   endtask
 
   // REGISTER MAP
@@ -755,7 +853,7 @@
                     CTRL_RESET, data, error, waits));
     expect_read(ADDR_STEP, STEP_RESET, 32'hFFFF_FFFF, "STEP reset value");
     expect_read(ADDR_TRACK, TRACK_RESET, 32'hFFFF_FFFF, "TRACK reset value");
-    expect_read(ADDR_STATUS, 32'h1, 32'h07FF_FF03, "STATUS in fill after reset");
+    expect_read(ADDR_STATUS, 32'h1, 32'h77FF_FF03, "STATUS in fill after reset");
     expect_read(ADDR_OVR, 32'h0, 32'hFFFF_FFFF, "OVR_COUNT reset value");
     for (int k = 0; k < ffe_taps; k++)
       expect_read(ADDR_FFE + 12'(4 * k), (k == 2) ? 32'd256 : 32'd0, 32'hFFFF_FFFF, $sformatf("FFE_COEF[%0d] reset value", k));
@@ -827,7 +925,7 @@
     expect_read(ADDR_STEP, 32'h9A5, 32'hFFFF_FFFF, "STEP after ERROR writes");
     expect_read(ADDR_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL after ERROR writes");
     expect_read(ADDR_FFE, sign_extend(~(32'h0001_2345), 9), 32'hFFFF_FFFF, "FFE_COEF[0] after ERROR writes");
-    expect_read(ADDR_STATUS, 32'h1, 32'h07FF_FF03, "STATUS after ERROR writes");
+    expect_read(ADDR_STATUS, 32'h1, 32'h77FF_FF03, "STATUS after ERROR writes");
     expect_read(ADDR_OVR, 32'h0, 32'hFFFF_FFFF, "OVR_COUNT after ERROR writes");
 
     // no transfer without hsel or with htrans IDLE
