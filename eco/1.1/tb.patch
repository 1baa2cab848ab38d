--- a/tb/hameln_rlt_tb.sv
+++ b/tb/hameln_rlt_tb.sv
@@ -22,6 +22,7 @@
   localparam int REG_IRQ_STATUS     = 'h04;
   localparam int REG_IRQ_ENABLE     = 'h05;
   localparam int REG_IRQ_ACK        = 'h06;
+  localparam int REG_IRQ_CORRECTED  = 'h07;
   localparam int REG_MIN_SWEEPS     = 'h10;
   localparam int REG_MAX_ITER       = 'h11;
   localparam int REG_CONV_THRESHOLD = 'h12;
@@ -43,6 +44,11 @@
   localparam int STATUS_COMMIT_PENDING  = 2;
   localparam int STATUS_COMMAND_PENDING = 3;
 
+  // IRQ_CORRECTED fields
+  localparam logic [31:0] CORRECTED_PENDING = 32'h1;
+  localparam logic [31:0] CORRECTED_ENABLE  = 32'h2;
+  localparam logic [31:0] CORRECTED_ACK     = 32'h4;
+
   // core counters
   localparam int SAMPLES_ACCEPTED  = 0;
   localparam int DISCARD_CONFIG    = 1;
@@ -56,6 +62,10 @@
   localparam int FITS_FAILED       = 9;
   localparam int SLOTS_DISCARDED   = 10;
   localparam int COUNTERS          = 11;
+  localparam int COUNTER_MAX       = 'hFFFF;
+
+  // Ring cycles within which a core copy follows the core.
+  localparam int COPY_REFRESH      = 16;
 
   // commands
   localparam int CMD_COMMIT  = 1;
@@ -781,7 +791,10 @@
   longint      ring_reset_assert  = 0;
   longint      ring_reset_release = -1;
   int          irq_enable_shadow  = 0;
+  bit          corrected_shadow   = 1'b0;
   longint      irq_unsure_until   = 16;
+  string       irq_low_reason     = "";
+  longint      irq_rise_cycle     = 0;
 
   // input history, by ring cycle modulo 64
   logic        in_valid     [64];
@@ -925,8 +938,12 @@
     if (ring_reset_assert >= 0 && index >= ring_reset_assert + 5
         && (ring_reset_release < 0 || index <= ring_reset_release) && irq)
       fail("irq high during ring reset");
-    if (index > irq_unsure_until && irq_enable_shadow == 0 && irq)
-      fail("irq high with IRQ_ENABLE clear");
+    if (index > irq_unsure_until && irq_enable_shadow == 0 && !corrected_shadow && irq)
+      fail("irq high with IRQ_ENABLE and IRQ_CORRECTED bit 1 clear");
+    if (irq_low_reason != "" && irq)
+      fail({"irq high ", irq_low_reason});
+    if (irq && irq_rise_cycle < 0)
+      irq_rise_cycle = cycle;
 
     // input side
     item = '0;
@@ -1052,7 +1069,7 @@
                               output int status, output logic [31:0] value);
     logic [63:0] reply;
     bit          returned;
-    if (write && address == 8'(REG_IRQ_ENABLE))
+    if (write && (address == 8'(REG_IRQ_ENABLE) || address == 8'(REG_IRQ_CORRECTED)))
       irq_unsure_until = 64'h7FFF_FFFF_FFFF_FFFF;
     ring_frame(NODE_ID, write ? 8'h02 : 8'h01, address, data, reply, returned);
     status = -1;
@@ -1070,6 +1087,11 @@
         irq_enable_shadow = int'(data[3:0]);
       irq_unsure_until = ring_cycle + 4;
     end
+    if (write && address == 8'(REG_IRQ_CORRECTED)) begin
+      if (status == ST_OK)
+        corrected_shadow = data[1];
+      irq_unsure_until = ring_cycle + 4;
+    end
   endtask
 
   initial begin : ring_server
@@ -1104,13 +1126,13 @@
         end
         OP_CHECK_COUNTER: begin
           frame_access(1'b0, request.address, '0, status, value);
-          for (int attempt = 0; attempt < 4 && status == ST_OK && value[15:0] != request.expected_value[15:0]; attempt++) begin
+          for (int attempt = 0; attempt < 4 && status == ST_OK && value != request.expected_value; attempt++) begin
             wait_ring_cycles(8);
             frame_access(1'b0, request.address, '0, status, value);
           end
-          if (status != ST_OK || value[15:0] != request.expected_value[15:0])
+          if (status != ST_OK || value != request.expected_value)
             fail($sformatf("counter %0d is %0d (status %0d), expected %0d", request.address - REG_COUNTER,
-                           value[15:0], status, request.expected_value[15:0]));
+                           value, status, request.expected_value));
         end
         OP_WAIT_FITS: begin
           frame_access(1'b0, 8'(REG_COUNTER + FITS_DONE), '0, status, value);
@@ -1240,6 +1262,8 @@
 
   function automatic void count(int index, int number = 1);
     counter_expect[index] += number;
+    if (counter_expect[index] > COUNTER_MAX)
+      counter_expect[index] = COUNTER_MAX;
   endfunction
 
   task automatic read_counter(input int index, output int value);
@@ -1309,10 +1333,14 @@
     ring_rst_n         = 1'b0;
     ring_reset_assert  = ring_cycle;
     ring_reset_release = -1;
+    // irq is held low only from the fifth cycle, so until then it may
+    // still follow the enables that the reset is clearing.
+    irq_unsure_until   = ring_cycle + 5;
     for (longint index = ring_cycle - 24; index <= ring_cycle; index++)
       if (index >= 0)
         run_unknown[index % 64] = 1'b1;
     irq_enable_shadow = 0;
+    corrected_shadow  = 1'b0;
     repeat (length) @(posedge ring_clk);
     @(negedge ring_clk);
     ring_rst_n         = 1'b1;
@@ -1414,9 +1442,10 @@
     make_shape(SHAPE_SMALL, 1.0, 1.0, 700.0, 1'b1);
   endfunction
 
-  function automatic void queue_sweep(int slot, int channel, int shape, int first = 0, int last = 63);
+  function automatic void queue_sweep(int slot, int channel, int shape, int first = 0, int last = 63,
+                                     int timed_step = 63);
     for (int step = first; step <= last; step++)
-      queue_sample(slot, step, channel, shape_beats[shape][step], shape_count[shape][step], step == 63);
+      queue_sample(slot, step, channel, shape_beats[shape][step], shape_count[shape][step], step == timed_step);
   endfunction
 
   function automatic bit channel_fresh(int channel);
@@ -1769,6 +1798,7 @@
     int          stop_step;
     int          core_delay;
     int          ring_delay;
+    int          status;
 
     watchdog_cycles = 700000;
     power_on_reset();
@@ -1910,6 +1940,34 @@
     prime_channels(2, 2);
     fit_expect(2, 2, SHAPE_A, 2, reference);
     check_counters();
+
+    // --- corrected errors across a core reset alone
+    note("corrected-error interrupt across a core reset");
+    corrected_sweep(2, 2, 2, reference);
+    corrected_sweep(2, 2, 2, reference);
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after two corrected errors were acknowledged");
+    expect_corrected(1'b0, 1'b1, "after two corrected errors were acknowledged");
+    fork
+      core_reset(400);
+      begin
+        wait_cycles(40);
+        reg_read(REG_IRQ_CORRECTED, value, status);
+        if (status != ST_OK || !value[1])
+          fail($sformatf("IRQ_CORRECTED read during a core reset answered status %0d, %08h, expected status 0 and bit 1 set",
+                         status, value));
+      end
+    join
+    wait_core_up();
+    check_counters();
+    expect_corrected(1'b0, 1'b1, "after a core reset, which clears ERR_CORRECTED and the acknowledged value");
+    check_irq(1'b0, "after a core reset cleared ERR_CORRECTED");
+    commit();
+    prime_channels(2, 2);
+    corrected_sweep(2, 2, 2, reference);
+    expect_corrected(1'b1, 1'b1, "after the first corrected error since the core reset");
+    check_irq(1'b1, "with a corrected error pending and enabled");
+    write_corrected(CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged and bit 1 cleared");
+    expect_corrected(1'b0, 1'b0, "after the acknowledgement with bit 1 cleared");
   endtask
 
   // ==========================================================================
@@ -2103,6 +2161,21 @@
       fail("irq high after IRQ_ACK");
     wait_fits(counter_expect[FITS_DONE] + 1);
     check_counters();
+
+    // --- corrected errors across a ring reset alone
+    note("corrected-error interrupt across a ring reset");
+    expect_corrected(1'b0, 1'b0, "before any corrected error");
+    fit_sweep(6, 6, SHAPE_A, 6, entry);
+    corrected_sweep(6, 6, 6, entry);
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "with the corrected error acknowledged");
+    expect_corrected(1'b0, 1'b1, "after the acknowledgement");
+    ring_reset(8);
+    expect_corrected(1'b1, 1'b0, "after a ring reset alone with ERR_CORRECTED at 1");
+    check_irq(1'b0, "after a ring reset, which clears IRQ_CORRECTED bit 1");
+    write_corrected(CORRECTED_ENABLE, 1'b1, "with the corrected error pending again and enabled");
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged");
+    write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
+    check_counters();
   endtask
 
   // ==========================================================================
@@ -2333,15 +2406,152 @@
     count(SAMPLES_ACCEPTED, 128);
   endtask
 
+  // ==========================================================================
+  // Corrected-error interrupt
+  // ==========================================================================
+
+  // Cycles that an update may take from its closing beat to the read that
+  // corrects an error, as the row bit test allows before each injection.
+  localparam int UPDATE_CYCLES = 40;
+
+  // Sweeps of 64 corrected errors each for the deep count, which keep the
+  // errors run within the time of the reset sweep run.
+  localparam int DEPTH_SWEEPS  = 64;
+
+  task automatic expect_corrected(input bit pending, input bit enable, input string what);
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          status;
+    expected = (pending ? CORRECTED_PENDING : '0) | (enable ? CORRECTED_ENABLE : '0);
+    reg_read(REG_IRQ_CORRECTED, value, status);
+    if (status != ST_OK)
+      fail($sformatf("read of IRQ_CORRECTED answered status %0d %s", status, what));
+    else if (value !== expected)
+      fail($sformatf("IRQ_CORRECTED reads %08h, expected %08h %s", value, expected, what));
+  endtask
+
+  task automatic write_corrected(input logic [31:0] data, input bit irq_expected, input string what);
+    expect_write(REG_IRQ_CORRECTED, data);
+    check_irq(irq_expected, what);
+  endtask
+
+  // A sweep of shape A whose step 0 row write flips a bit of bin 4, so the
+  // update of step 4 corrects and counts it. Step 4 is the timed sample,
+  // and irq_rise_cycle records the first cycle of irq high after it is
+  // cleared here. The read of IRQ_CORRECTED is executed about ten ring
+  // cycles after the refresh bound and must find bit 0 equal to pending.
+  task automatic corrected_sweep(input int slot, input int channel, input int group,
+                                 input logic [63:0] entry, input bit pending = 1'b1);
+    longint      start;
+    logic [31:0] value;
+    table_change(group, entry);
+    inject(WORD_POSITIONS + 9);
+    irq_rise_cycle = -1;
+    start = timed_close_cycle;
+    // A loop of constant bounds is unrolled at every inlined call, so the
+    // samples go through queue_sweep, whose bounds are arguments.
+    queue_sweep(slot, channel, SHAPE_A, 0, 63, 4);
+    while (timed_close_cycle == start)
+      @(negedge clk);
+    wait_cycles(UPDATE_CYCLES);
+    wait_ring_cycles(COPY_REFRESH + 1);
+    read_ok(REG_IRQ_CORRECTED, value);
+    if (value[0] !== pending)
+      fail($sformatf("IRQ_CORRECTED reads %08h after the refresh bound that follows a corrected error, expected bit 0 %0d",
+                     value, pending));
+    stream_drain();
+    count(SAMPLES_ACCEPTED, 64);
+    count(ERR_CORRECTED);
+    wait_fits(counter_expect[FITS_DONE] + 1);
+    expect_entry(group, entry);
+    check_counter(ERR_CORRECTED);
+  endtask
+
+  // The row write of every odd bin flips one bit in each word of its row.
+  // It is the last write of that row in the sweep, so the first fit
+  // iteration reads two single errors in every row and counts 64. Slot,
+  // channel and group share one number.
+  task automatic sweep_with_pair_errors(input int slot, input logic [63:0] entry);
+    table_change(slot, entry);
+    for (int step = 0; step < 64; step++) begin
+      if (step % 8 >= 4) begin
+        stream_drain();
+        wait_cycles(UPDATE_CYCLES);
+        inject(random_range(0, WORD_POSITIONS - 1), WORD_POSITIONS + random_range(0, WORD_POSITIONS - 1));
+      end
+      queue_sample(slot, step, slot, shape_beats[SHAPE_A][step], shape_count[SHAPE_A][step], step == 63);
+    end
+    stream_drain();
+    count(SAMPLES_ACCEPTED, 64);
+    count(ERR_CORRECTED, 64);
+    wait_fits(counter_expect[FITS_DONE] + 1);
+    expect_entry(slot, entry);
+    wait_ring_cycles(COPY_REFRESH);
+    check_counter(ERR_CORRECTED);
+  endtask
+
+  // Each sweep's errors must show on irq and are acknowledged before the
+  // next sweep.
+  task automatic acknowledged_pair_sweeps(input int slot, input logic [63:0] entry, input int sweeps);
+    for (int round = 0; round < sweeps; round++) begin
+      sweep_with_pair_errors(slot, entry);
+      check_irq(1'b1, $sformatf("with %0d corrected errors, the last 64 unacknowledged", counter_expect[ERR_CORRECTED]));
+      write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0,
+                      $sformatf("after IRQ_CORRECTED was acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
+    end
+  endtask
+
+  // irq must rise after the timed sample has closed, within the update,
+  // the refresh of the core copies and the irq register.
+  function automatic void check_corrected_rise();
+    longint bound;
+    bound = UPDATE_CYCLES + longint'((COPY_REFRESH + 2) * 10.0 / clk_period_ns);
+    if (irq_rise_cycle < 0)
+      fail("irq did not rise after a corrected error with IRQ_CORRECTED bit 1 set");
+    else if (irq_rise_cycle < timed_close_cycle || irq_rise_cycle > timed_close_cycle + bound)
+      fail($sformatf("irq rose %0d cycles after the sample whose update counts the error, expected 0 to %0d",
+                     irq_rise_cycle - timed_close_cycle, bound));
+    else
+      note($sformatf("irq rose %0d cycles after the sample whose update counts the error", irq_rise_cycle - timed_close_cycle));
+  endfunction
+
+  // The ring keeps bit 1 across a core reset.
+  task automatic corrected_core_reset();
+    core_reset(16);
+    wait_core_up();
+    check_counters();
+    expect_corrected(1'b0, 1'b1, "after a core reset, which clears ERR_CORRECTED and the acknowledged value");
+    check_irq(1'b0, "after a core reset cleared ERR_CORRECTED");
+  endtask
+
+  // Interrupt service of a driver written for release 1.0, which knows
+  // IRQ_STATUS, IRQ_ENABLE and IRQ_ACK alone.
+  task automatic legacy_irq_service();
+    logic [31:0] value;
+    int          rounds;
+    read_ok(REG_IRQ_STATUS, value);
+    rounds = 0;
+    while (value != 0 && rounds < 8) begin
+      if (value[31:4] != 0)
+        fail($sformatf("IRQ_STATUS reads %08h, which has bits above bit 3", value));
+      expect_write(REG_IRQ_ACK, 32'hF);
+      read_ok(REG_IRQ_STATUS, value);
+      rounds++;
+    end
+    if (value != 0)
+      fail($sformatf("IRQ_STATUS still reads %08h after %0d acknowledgements of bits 0 to 3", value, rounds));
+  endtask
+
   task automatic run_errors();
     logic [63:0] reference;
     logic [63:0] damaged;
     logic [63:0] doubled;
+    logic [63:0] single;
     longint      span;
     int          iterations;
     int          counted;
 
-    watchdog_cycles = 900000;
+    watchdog_cycles = 2000000;
     power_on_reset();
     lookup_rate = 20;
     replay_case("errors", 1'b0, span, iterations);
@@ -2436,6 +2646,145 @@
       check_counters();
     end
     expect_read(REG_IRQ_STATUS, 32'h2);
+
+    // IRQ_CORRECTED has not been written, so bit 1 is 0 from the reset.
+    note("1.0 interrupt service with corrected errors present");
+    expect_write(REG_MIN_SWEEPS, 1);
+    commit();
+    prime_channels(10, 10);
+    expect_corrected(1'b1, 1'b0, "with corrected errors counted since the reset");
+    expect_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_read(REG_IRQ_ENABLE, 32'hF);
+    check_irq(1'b1, "with an uncorrectable error pending and every cause of 1.0 enabled");
+    legacy_irq_service();
+    check_irq(1'b0, "after the interrupt service of a 1.0 driver");
+    irq_low_reason = "for a 1.0 driver after its service, with only corrected errors pending";
+    expect_read(REG_ID, 32'h524C_5401);
+    expect_corrected(1'b1, 1'b0, "after the interrupt service of a 1.0 driver, whose IRQ_ACK writes leave it pending");
+    corrected_sweep(10, 10, 10, reference);
+    wait_ring_cycles(COPY_REFRESH);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    irq_low_reason = "";
+    expect_corrected(1'b1, 1'b0, "after a further corrected error under a 1.0 driver");
+
+    note("corrected error masked, enabled and acknowledged");
+    both_resets();
+    expect_corrected(1'b0, 1'b0, "after both resets");
+    expect_write(REG_MAX_ITER, 1);
+    expect_write(REG_CONV_THRESHOLD, 0);
+    commit();
+    prime_channels(10, 11);
+    fit_sweep(10, 10, SHAPE_A, 10, single);
+    corrected_sweep(10, 10, 10, single);
+    expect_corrected(1'b1, 1'b0, "after one corrected error");
+    check_irq(1'b0, "with a corrected error pending and IRQ_CORRECTED bit 1 clear");
+    write_corrected(CORRECTED_ENABLE, 1'b1, "with a corrected error pending and IRQ_CORRECTED bit 1 set");
+    expect_corrected(1'b1, 1'b1, "with bit 1 set");
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    expect_read(REG_IRQ_ENABLE, 32'h0);
+    write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
+    expect_corrected(1'b1, 1'b0, "after bit 1 was cleared");
+    write_corrected(CORRECTED_ACK, 1'b0, "after the acknowledgement with bit 1 clear");
+    expect_corrected(1'b0, 1'b0, "after the acknowledgement");
+    write_corrected(CORRECTED_ENABLE, 1'b0, "with bit 1 set and the corrected error acknowledged");
+
+    note("further corrected error against the refresh of the core copies");
+    corrected_sweep(10, 10, 10, single);
+    check_corrected_rise();
+    expect_corrected(1'b1, 1'b1, "after a further corrected error");
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged with bit 1 kept");
+    expect_corrected(1'b0, 1'b1, "after the second acknowledgement");
+
+    // The count stops at DEPTH_SWEEPS x 64 errors. An injection gives at
+    // most two counted errors and costs a command and a STATUS poll on the
+    // ring, about 0.24 us of simulated time per counted error, so the 65,535
+    // errors of saturation take some 15.5 ms, more than the 40 s that the
+    // listed runs together may take. +test=saturation reaches it, run by
+    // make eco-bench-saturation apart from the list.
+    note($sformatf("%0d corrected errors met by fit reads", DEPTH_SWEEPS * 64));
+    acknowledged_pair_sweeps(11, single, DEPTH_SWEEPS);
+    expect_corrected(1'b0, 1'b1, $sformatf("acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
+    corrected_sweep(10, 10, 10, single);
+    check_corrected_rise();
+    expect_corrected(1'b1, 1'b1, $sformatf("at %0d corrected errors, one after the acknowledged value", counter_expect[ERR_CORRECTED]));
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after the last acknowledgement before the core reset");
+
+    note("core reset after the deep count");
+    corrected_core_reset();
+    write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
+  endtask
+
+  // ==========================================================================
+  // Run: corrected-error count at saturation
+  // ==========================================================================
+
+  // 1,023 sweeps of 64 errors leave ERR_CORRECTED at 0xFFC0, 63 short of
+  // 0xFFFF, so one more error and one more sweep pass the limit by two.
+  localparam int SATURATION_SWEEPS = 1023;
+
+  task automatic run_saturation();
+    logic [63:0] single;
+
+    watchdog_cycles = 20000000;
+    power_on_reset();
+    expect_write(REG_MAX_ITER, 1);
+    expect_write(REG_CONV_THRESHOLD, 0);
+    commit();
+    prime_channels(1, 2);
+    fit_sweep(1, 1, SHAPE_A, 1, single);
+    write_corrected(CORRECTED_ENABLE, 1'b0, "with IRQ_CORRECTED bit 1 set and no corrected error");
+
+    note($sformatf("%0d corrected errors met by fit reads", SATURATION_SWEEPS * 64));
+    acknowledged_pair_sweeps(1, single, SATURATION_SWEEPS);
+    expect_corrected(1'b0, 1'b1, $sformatf("acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
+    corrected_sweep(2, 2, 2, single);
+    check_corrected_rise();
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0,
+                    $sformatf("after IRQ_CORRECTED was acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
+
+    note("corrected errors past 0xFFFF, acknowledged below it");
+    for (int round = 0; round < 2; round++) begin
+      sweep_with_pair_errors(1, single);
+      expect_corrected(1'b1, 1'b1, "at 0xFFFF with 0xFFC1 acknowledged");
+      check_irq(1'b1, "at 0xFFFF with 0xFFC1 acknowledged");
+    end
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after 0xFFFF was acknowledged");
+
+    // Fit reads and an update both count errors here, and neither may
+    // set bit 0 again.
+    note("corrected errors with 0xFFFF acknowledged");
+    irq_low_reason = "with 0xFFFF acknowledged and only corrected errors since";
+    sweep_with_pair_errors(1, single);
+    corrected_sweep(2, 2, 2, single, 1'b0);
+    expect_corrected(1'b0, 1'b1, "after further corrected errors with 0xFFFF acknowledged");
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    expect_read(REG_IRQ_ENABLE, 32'h0);
+    irq_low_reason = "";
+
+    note("ring reset with 0xFFFF acknowledged");
+    ring_reset(8);
+    expect_corrected(1'b1, 1'b0, "after a ring reset alone with ERR_CORRECTED at 0xFFFF");
+    check_irq(1'b0, "after a ring reset, which clears IRQ_CORRECTED bit 1");
+    write_corrected(CORRECTED_ENABLE, 1'b1, "with 0xFFFF pending again and IRQ_CORRECTED bit 1 set");
+    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after 0xFFFF was acknowledged again");
+    irq_low_reason = "with 0xFFFF acknowledged again after the ring reset";
+    corrected_sweep(2, 2, 2, single, 1'b0);
+    expect_corrected(1'b0, 1'b1, "after a further corrected error with 0xFFFF acknowledged again");
+    irq_low_reason = "";
+    check_counters();
+
+    note("core reset at saturation");
+    corrected_core_reset();
+    expect_write(REG_MAX_ITER, 1);
+    expect_write(REG_CONV_THRESHOLD, 0);
+    commit();
+    prime_channels(2, 2);
+    corrected_sweep(2, 2, 2, single);
+    check_corrected_rise();
+    expect_corrected(1'b1, 1'b1, "after the first corrected error since the core reset");
+    write_corrected(CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged and bit 1 cleared");
+    expect_corrected(1'b0, 1'b0, "after the acknowledgement with bit 1 cleared");
+    check_counters();
   endtask
 
   // ==========================================================================
@@ -2844,7 +3193,7 @@
     expect_write(REG_IRQ_STATUS, 32'hF, ST_BAD_ADDRESS);
     expect_write(REG_COUNTER, 32'h0, ST_BAD_ADDRESS);
     expect_write(REG_COUNTER + 10, 32'h0, ST_BAD_ADDRESS);
-    unlisted = '{'h07, 'h0F, 'h14, 'h17, 'h27, 'h3F, 'h60, 'h7F, 'h8B, 'hC0, 'hFF};
+    unlisted = '{'h08, 'h0F, 'h14, 'h17, 'h27, 'h3F, 'h60, 'h7F, 'h8B, 'hC0, 'hFF};
     foreach (unlisted[i]) begin
       expect_read(unlisted[i], '0, ST_BAD_ADDRESS);
       expect_write(unlisted[i], 32'h1, ST_BAD_ADDRESS);
@@ -2852,6 +3201,23 @@
     for (int i = 0; i < COUNTERS; i++)
       expect_read(REG_COUNTER + i, 32'h0);
 
+    // IRQ_CORRECTED has no error to show yet
+    expect_read(REG_IRQ_CORRECTED, 32'h0);
+    expect_write(REG_IRQ_CORRECTED, 32'hFFFF_FFFF);
+    expect_read(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
+    check_irq(1'b0, "with IRQ_CORRECTED bit 1 set and no corrected error");
+    expect_read(REG_IRQ_ENABLE, 32'h0);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    expect_write(REG_IRQ_CORRECTED, 32'hFFFF_FFFD);
+    expect_read(REG_IRQ_CORRECTED, 32'h0);
+    expect_write(REG_IRQ_CORRECTED, 32'h0000_0003);
+    expect_read(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
+    expect_write(REG_IRQ_ENABLE, 32'hF);
+    expect_write(REG_IRQ_CORRECTED, 32'h0000_0001);
+    expect_read(REG_IRQ_CORRECTED, 32'h0);
+    expect_read(REG_IRQ_ENABLE, 32'hF);
+    expect_write(REG_IRQ_ENABLE, 32'h0);
+
     // --- runs that no node executes
     note("runs of the wrong length and frames for others");
     bytes = '{NODE_ID, 8'h02, 8'(REG_IRQ_ENABLE), 8'h0F, 8'h00, 8'h00, 8'h00, 8'h77};
@@ -3198,6 +3564,7 @@
       "ring_reset":  run_ring_reset();
       "reset_sweep": run_reset_sweep();
       "errors":      run_errors();
+      "saturation":  run_saturation();
       "lookup":      run_lookup();
       "rules":       run_rules();
       "config":      run_config();
