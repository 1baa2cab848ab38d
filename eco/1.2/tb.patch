--- a/tb/hameln_rlt_tb.sv
+++ b/tb/hameln_rlt_tb.sv
@@ -443,6 +443,7 @@
   // ==========================================================================
 
   longint core_assert_cycle  = 0;
+  longint core_assert_ring   = 0;
   longint core_release_cycle = -1;
   bit     core_window        = 1'b1;
   bit     core_up            = 1'b0;
@@ -1308,6 +1309,7 @@
     #(delay_ns);
     rst_n              = 1'b0;
     core_assert_cycle  = cycle;
+    core_assert_ring   = ring_cycle;
     core_release_cycle = -1;
     core_window        = 1'b1;
     core_up            = 1'b0;
@@ -2042,7 +2044,7 @@
     longint      start;
     int          cut;
 
-    watchdog_cycles = 600000;
+    watchdog_cycles = 4000000;
     power_on_reset();
     check_register_defaults();
     expect_write(REG_MAX_ITER, 5);
@@ -2176,6 +2178,10 @@
     write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged");
     write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
     check_counters();
+
+    // --- core and ring resets overlapping across the status mirror
+    // The two seeds share the sweeps to keep each run short.
+    mirror_sweep(1'b1, seed % 2 == 1, seed % 2 == 0, 1'b0);
   endtask
 
   // ==========================================================================
@@ -2327,10 +2333,305 @@
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Status mirror across resets
+  // ==========================================================================
+
+  // The core copies are refreshed at least every 16 ring cycles, so 160 clk
+  // cycles of offset pass every phase of any mirror transfer.
+  localparam int MIRROR_SPAN     = COPY_REFRESH * 10;
+  localparam int MIRROR_SLOT     = 23;
+  localparam int MIRROR_CHANNEL  = 2;
+  localparam int PENDING_SLOT    = 22;
+  localparam int PENDING_CHANNEL = 4;
+  localparam int RESULT_DONE     = 1;
+  localparam int RESULT_REFUSED  = 2;
+
+  // The node has seen core_ready fall by the fourth ring cycle after rst_n
+  // falls (three clk cycles of the core pipeline, then two ring stages). A
+  // read issued from then on is executed later still.
+  localparam int CORE_SEEN_RING  = 4;
+
+  int counter_armed    [COUNTERS];
+  int mirror_cases     = 0;
+  int mirror_reads     = 0;
+  int mirror_rotation  = 0;
+  bit mirror_reset_due = 1'b0;
+
+  // +irq_unchecked leaves irq unjudged across the resets, so that a design
+  // whose copies are wrong can be shown to fail the reads alone. No listed
+  // run sets it.
+  bit irq_unchecked    = 1'b0;
+
+  // Raises every interrupt cause, then enables and acknowledges all of them,
+  // so that each acknowledged value is non-zero and nothing is pending. The
+  // discard sent while slot 23 is being fitted is refused, which leaves
+  // REFUSED as the last result. Slot 22 is left filling. The acknowledgement
+  // follows the FITS_DONE read that shows the fit, so it takes the copy that
+  // holds every count, and check_all reads all counters first.
+  task automatic arm_every_cause(input bit check_all);
+    logic [31:0] value;
+
+    irq_low_reason = "";
+    commit();
+    prime_channels(MIRROR_CHANNEL, PENDING_CHANNEL);
+
+    // corrected error read by the update of step 4, double error by step 12
+    inject(WORD_POSITIONS + 9);
+    zero_samples(MIRROR_SLOT, MIRROR_CHANNEL, 0, 7);
+    stream_drain();
+    wait_cycles(UPDATE_CYCLES);
+    inject(WORD_POSITIONS + 2, WORD_POSITIONS + 20);
+    zero_samples(MIRROR_SLOT, MIRROR_CHANNEL, 8, 63);
+    queue_sample(MIRROR_SLOT, 5, MIRROR_CHANNEL, 1, 0);
+    stream_drain();
+    count(SAMPLES_ACCEPTED, 64);
+    count(DISCARD_BUSY);
+    count(ERR_CORRECTED);
+    count(ERR_UNCORRECTABLE);
+    count(FITS_FAILED);
+
+    // refused discard
+    command(CMD_DISCARD | (MIRROR_SLOT << 4));
+    wait_command_done();
+    read_status(value);
+    if (value[5:4] !== 2'(RESULT_REFUSED))
+      fail($sformatf("STATUS %08h, the discard of slot %0d during its fit was not refused", value, MIRROR_SLOT));
+    wait_fits(counter_expect[FITS_DONE] + 1);
+
+    zero_samples(PENDING_SLOT, PENDING_CHANNEL, 0, 9);
+    stream_drain();
+    count(SAMPLES_ACCEPTED, 10);
+    if (check_all)
+      check_counters();
+
+    // every cause enabled and acknowledged
+    expect_write(REG_IRQ_ENABLE, 32'hF);
+    expect_write(REG_IRQ_ACK, 32'hF);
+    expect_write(REG_IRQ_CORRECTED, CORRECTED_ENABLE | CORRECTED_ACK);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    expect_read(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
+    check_irq(1'b0, "with every cause acknowledged");
+    for (int i = 0; i < COUNTERS; i++)
+      counter_armed[i] = counter_expect[i];
+  endtask
+
+  // Sends a discard of the filling slot and asserts a core reset core_ns
+  // after the falling ring edge that drives the frame's last byte, and with
+  // ring_side a ring reset ring_ns after that edge. The frame's status is -1
+  // when the ring reset cut its reply.
+  task automatic discard_then_resets(input real core_ns, input int core_length, input bit ring_side,
+                                     input real ring_ns, output int frame_status);
+    logic [63:0] reply;
+    bit          returned;
+
+    wait_ring_cycles(random_range(0, 15));
+    ring_acquire();
+    ring_frame_start = -1;
+    push_frame(NODE_ID, 8'h02, 8'(REG_COMMAND), CMD_DISCARD | (PENDING_SLOT << 4));
+    push_idle();
+    while (ring_frame_start < 0)
+      @(negedge ring_clk);
+    while (ring_cycle < ring_frame_start + 7)
+      @(negedge ring_clk);
+    fork
+      core_reset(core_length, core_ns);
+      if (ring_side)
+        ring_reset(8, ring_ns);
+    join
+    ring_collect(reply, returned);
+    frame_status = returned && reply[15] ? int'(reply[14:12]) : -1;
+    if (ring_side) begin
+      ring_tx.delete();
+      ring_start_at = ring_first_take();
+    end
+    ring_lock = 1'b0;
+  endtask
+
+  // Reads STATUS, the interrupt registers and the counter copies back to
+  // back from the end of the resets until the core is up, the command is
+  // done and five more reads have been made. From CORE_SEEN_RING cycles
+  // after rst_n fell, or once a read has shown the core down, every copy
+  // must be that of the cleared core. Before that a copy may still hold its
+  // armed value. live is set for a discard that the node accepted and no
+  // ring reset cancelled, which must end with its own result.
+  task automatic poll_mirror(input longint first_ring, input bit live, input int result_after, input string what);
+    int          addresses [10];
+    int          address;
+    int          index;
+    int          after;
+    int          status;
+    logic [31:0] value;
+    longint      start;
+    bit          late;
+    bit          seen;
+    bit          ready_before;
+    bit          pending;
+    bit          up;
+
+    addresses = '{REG_STATUS, REG_IRQ_STATUS, REG_COUNTER + DISCARD_BUSY, REG_STATUS,
+                  REG_COUNTER + ERR_UNCORRECTABLE, REG_IRQ_CORRECTED, REG_COUNTER + FITS_FAILED,
+                  REG_STATUS, REG_COUNTER + ERR_CORRECTED, REG_COUNTER + mirror_rotation};
+    start   = cycle;
+    index   = 0;
+    after   = 0;
+    seen    = 1'b0;
+    up      = 1'b0;
+    pending = live;
+    while (after < 5) begin
+      address      = addresses[index % 10];
+      index++;
+      late         = ring_cycle >= first_ring + CORE_SEEN_RING;
+      ready_before = core_up && !mirror_reset_due;
+      if (up)
+        after++;
+      reg_read(address, value, status);
+      mirror_reads++;
+      if (address == REG_STATUS) begin
+        if (status != ST_OK) begin
+          fail($sformatf("STATUS read answered status %0d, %s", status, what));
+        end else begin
+          if (!value[STATUS_CORE_READY])
+            seen = 1'b1;
+          if ((late || seen) && value[STATUS_CONFIG_VALID])
+            fail($sformatf("STATUS %08h, config_valid set after a core reset and before a commit, %s", value, what));
+          if (value[STATUS_COMMIT_PENDING])
+            fail($sformatf("STATUS %08h, commit_pending with no commit sent, %s", value, what));
+          if (value[STATUS_COMMAND_PENDING]) begin
+            if (!pending)
+              fail($sformatf("STATUS %08h, a command pending where none can be, %s", value, what));
+            else if (value[5:4] !== 2'(RESULT_REFUSED))
+              fail($sformatf("STATUS %08h, last_result changed while the discard was pending, %s", value, what));
+          end else begin
+            pending = 1'b0;
+            if (value[5:4] !== 2'(result_after))
+              fail($sformatf("STATUS %08h, expected last_result %0d, %s", value, result_after, what));
+            if (value[STATUS_CORE_READY] && ready_before)
+              up = 1'b1;
+          end
+        end
+      end else if (address >= REG_COUNTER) begin
+        if (status == ST_CORE_DOWN)
+          seen = 1'b1;
+        else if (status != ST_OK)
+          fail($sformatf("read of counter %0d answered status %0d, %s", address - REG_COUNTER, status, what));
+        else if ((late || seen) ? value != 0 : value != 0 && value != 32'(counter_armed[address - REG_COUNTER]))
+          fail($sformatf("counter %0d copy reads %0d, expected %s, %s", address - REG_COUNTER, value,
+                         late || seen ? "0 after the core reset" : $sformatf("%0d or 0", counter_armed[address - REG_COUNTER]),
+                         what));
+      end else if (address == REG_IRQ_STATUS) begin
+        if (status != ST_OK || value !== 32'h0)
+          fail($sformatf("IRQ_STATUS reads %08h (status %0d) with no cause since the acknowledgement, %s",
+                         value, status, what));
+      end else begin
+        if (status != ST_OK || value[0] || value[1] !== corrected_shadow)
+          fail($sformatf("IRQ_CORRECTED reads %08h (status %0d), expected %08h, %s", value, status,
+                         corrected_shadow ? CORRECTED_ENABLE : 32'h0, what));
+      end
+      if (cycle - start > 40000) begin
+        fail($sformatf("core not up or discard not done 40000 cycles after the reset, %s", what));
+        break;
+      end
+    end
+  endtask
+
+  // One reset of the sweeps: every cause armed, a discard pending, then the
+  // resets, and with second_at a second core reset that many clk cycles
+  // after the release of the first.
+  task automatic mirror_case(input int core_offset, input int core_length, input bit ring_side,
+                             input int second_at, input bit check_all);
+    real         core_ns;
+    real         ring_ns;
+    int          frame_status;
+    bit          live;
+    int          result_after;
+    longint      first_ring;
+    string       what;
+    logic [31:0] value;
+
+    arm_every_cause(check_all);
+    core_ns = core_offset * clk_period_ns;
+    ring_ns = core_ns + random_range(-80, int'(core_length * clk_period_ns));
+    if (ring_ns < 0.0)
+      ring_ns = 0.0;
+    what = $sformatf("core reset of %0d cycles at %0.0f ns", core_length, core_ns);
+    if (ring_side)
+      what = {what, $sformatf(" and ring reset at %0.0f ns", ring_ns)};
+    if (second_at >= 0)
+      what = {what, $sformatf(", again %0d cycles after its release", second_at)};
+    if (!irq_unchecked)
+      irq_low_reason = {"with every cause acknowledged, ", what};
+    mirror_reset_due = second_at >= 0;
+    discard_then_resets(core_ns, core_length, ring_side, ring_ns, frame_status);
+    first_ring   = core_assert_ring;
+    live         = !ring_side && frame_status == ST_OK;
+    result_after = ring_side ? 0 : live ? RESULT_DONE : RESULT_REFUSED;
+
+    // Every cause enabled again once the node has seen the core reset, so
+    // the copies it takes from then on must be zero.
+    if (ring_side) begin
+      expect_read(REG_IRQ_ENABLE, 32'h0);
+      read_status(value);
+      if (value[5:1] !== 5'd0)
+        fail($sformatf("STATUS %08h after a ring reset and a core reset, expected 00000000 or 00000001, %s", value, what));
+      expect_write(REG_IRQ_ENABLE, 32'hF);
+      expect_write(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
+    end
+
+    if (second_at >= 0) begin
+      fork
+        begin
+          while (cycle < core_release_cycle + second_at)
+            @(negedge clk);
+          core_reset(16, 0.25 * clk_period_ns);
+          mirror_reset_due = 1'b0;
+        end
+        poll_mirror(first_ring, live, result_after, what);
+      join
+    end else begin
+      poll_mirror(first_ring, live, result_after, what);
+    end
+    wait_core_up(1'b0);
+    mirror_cases++;
+    mirror_rotation = (mirror_rotation + 1) % COUNTERS;
+  endtask
+
+  // Core resets asserted at every clk cycle over MIRROR_SPAN at the minimum
+  // length, then of lengths 17 to 176 cycles, so that the release and the
+  // end of the initialization pass every phase of a transfer, then a second
+  // reset at every cycle from 16 before to 143 after the end of the first
+  // one's initialization. Each sweep stops at its first failure, and runs
+  // even when an earlier part of the run has failed.
+  task automatic mirror_sweep(input bit ring_side, input bit offsets, input bit lengths, input bit seconds);
+    int    first_case;
+    int    first_errors;
+    string resets;
+    first_case    = mirror_cases;
+    first_errors  = errors;
+    resets        = ring_side ? "core and ring resets" : "core resets";
+    irq_unchecked = $test$plusargs("irq_unchecked");
+    if (offsets) begin
+      note({resets, " at every cycle across the status mirror"});
+      for (int offset = 0; offset < MIRROR_SPAN && errors == first_errors; offset++)
+        mirror_case(offset, 16, ring_side, -1, offset == 0);
+    end
+    if (lengths) begin
+      note({resets, " of every length across the status mirror"});
+      for (int length = 17; length < 17 + MIRROR_SPAN && errors == first_errors; length++)
+        mirror_case(random_range(0, MIRROR_SPAN - 1), length, ring_side, -1, length == 17);
+    end
+    if (seconds) begin
+      note("second core reset across the end of the initialization");
+      for (int at = INIT_CYCLES - 16; at < INIT_CYCLES - 16 + MIRROR_SPAN && errors == first_errors; at++)
+        mirror_case(random_range(0, MIRROR_SPAN - 1), 16, 1'b0, at, at == INIT_CYCLES - 16);
+    end
+    note($sformatf("%0d resets against the status mirror, %0d reads", mirror_cases - first_case, mirror_reads));
+  endtask
+
   task automatic run_reset_sweep();
     int index;
 
-    watchdog_cycles = 3000000;
+    watchdog_cycles = 8000000;
     power_on_reset();
     commit();
     prime_channels(2, 4);
@@ -2345,6 +2646,8 @@
         index++;
       end
     end
+
+    mirror_sweep(1'b0, 1'b1, 1'b1, 1'b1);
   endtask
 
   // ==========================================================================
