// ============================================================================
// hameln_rlt_tb.sv : self-checking testbench of hameln_rlt
// ============================================================================

module hameln_rlt_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] NODE_ID        = 8'h21;
  localparam int         RING_LATENCY   = 10;
  localparam int         LOOKUP_LATENCY = 4;
  localparam int         INIT_CYCLES    = 256;
  localparam int         GROUPS         = 1024;

  // register map
  localparam int REG_ID             = 'h00;
  localparam int REG_CAPABILITY     = 'h01;
  localparam int REG_STATUS         = 'h02;
  localparam int REG_COMMAND        = 'h03;
  localparam int REG_IRQ_STATUS     = 'h04;
  localparam int REG_IRQ_ENABLE     = 'h05;
  localparam int REG_IRQ_ACK        = 'h06;
  localparam int REG_IRQ_CORRECTED  = 'h07;
  localparam int REG_MIN_SWEEPS     = 'h10;
  localparam int REG_MAX_ITER       = 'h11;
  localparam int REG_CONV_THRESHOLD = 'h12;
  localparam int REG_INIT_VARIANCE  = 'h13;
  localparam int REG_INIT_MEAN      = 'h18;
  localparam int REG_NOMINAL        = 'h20;
  localparam int REG_SLOT_GROUP     = 'h40;
  localparam int REG_COUNTER        = 'h80;

  // ring status codes
  localparam int ST_OK          = 0;
  localparam int ST_BUSY        = 1;
  localparam int ST_CORE_DOWN   = 2;
  localparam int ST_BAD_ADDRESS = 3;

  // STATUS fields
  localparam int STATUS_CORE_READY      = 0;
  localparam int STATUS_CONFIG_VALID    = 1;
  localparam int STATUS_COMMIT_PENDING  = 2;
  localparam int STATUS_COMMAND_PENDING = 3;

  // IRQ_CORRECTED fields
  localparam logic [31:0] CORRECTED_PENDING = 32'h1;
  localparam logic [31:0] CORRECTED_ENABLE  = 32'h2;
  localparam logic [31:0] CORRECTED_ACK     = 32'h4;

  // core counters
  localparam int SAMPLES_ACCEPTED  = 0;
  localparam int DISCARD_CONFIG    = 1;
  localparam int DISCARD_RESET     = 2;
  localparam int DISCARD_IDLE      = 3;
  localparam int DISCARD_ORDER     = 4;
  localparam int DISCARD_BUSY      = 5;
  localparam int ERR_CORRECTED     = 6;
  localparam int ERR_UNCORRECTABLE = 7;
  localparam int FITS_DONE         = 8;
  localparam int FITS_FAILED       = 9;
  localparam int SLOTS_DISCARDED   = 10;
  localparam int COUNTERS          = 11;
  localparam int COUNTER_MAX       = 'hFFFF;

  // Ring cycles within which a core copy follows the core.
  localparam int COPY_REFRESH      = 16;

  // commands
  localparam int CMD_COMMIT  = 1;
  localparam int CMD_DISCARD = 2;
  localparam int CMD_INJECT  = 3;

  // A fit whose histogram holds fewer than 8 x 256 counts has an empty
  // component in its first iteration, so its entry is known exactly.
  localparam logic [63:0] ENTRY_FAILED_FIRST = 64'h0800_0000_0000_0000;
  localparam int          DAMAGED_BIT        = 58;

  // shapes of directed sweeps
  localparam int SHAPE_ZERO  = 0;
  localparam int SHAPE_A     = 1;
  localparam int SHAPE_B     = 2;
  localparam int SHAPE_SMALL = 3;
  localparam int SHAPES      = 4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk                = 1'b0;
  logic         ring_clk           = 1'b0;
  logic         rst_n              = 1'b0;
  logic         ring_rst_n         = 1'b0;
  logic         s_axis_tvalid      = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata       = '0;
  logic [31:0]  s_axis_tuser       = '0;
  logic         s_axis_tlast       = 1'b0;
  logic         lookup_req_valid   = 1'b0;
  wire          lookup_req_ready;
  logic [9:0]   lookup_req_group   = '0;
  wire          lookup_rsp_valid;
  logic         lookup_rsp_ready   = 1'b1;
  wire  [63:0]  lookup_rsp_offsets;
  logic         ring_in_valid      = 1'b0;
  logic [7:0]   ring_in_data       = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire          irq;
  logic         scan_en            = 1'b0;
  logic [7:0]   scan_in            = '0;
  wire  [7:0]   scan_out;

  hameln_rlt dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .lookup_req_valid   (lookup_req_valid),
    .lookup_req_ready   (lookup_req_ready),
    .lookup_req_group   (lookup_req_group),
    .lookup_rsp_valid   (lookup_rsp_valid),
    .lookup_rsp_ready   (lookup_rsp_ready),
    .lookup_rsp_offsets (lookup_rsp_offsets),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .irq                (irq),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    clk_period_ns = 1.0;
  longint cycle         = 0;
  longint ring_cycle    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock keeps 10 ns whatever the core period, and its edges are
  // placed 3.3 ns off the core edges so that the two never coincide.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Both counters move on rising edges, so every process that runs on a
  // falling edge reads a settled value.
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  string       test_name       = "";
  string       case_dir        = "tests/cases/";
  string       case_list       = "";
  int          seed            = 1;
  int          errors          = 0;
  longint      watchdog_cycles = 100000;
  logic [63:0] rng_state       = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog, no verdict after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(1, 100) <= percent;
  endfunction

  task automatic wait_cycles(input longint number);
    repeat (number) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input longint number);
    repeat (number) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  typedef struct packed {
    logic [4:0]  slot;
    logic [5:0]  step;
    logic [3:0]  channel;
    logic [8:0]  beats;
    logic [23:0] count;
    logic        timed;
  } sample_t;

  sample_t      stream_queue [16][$];
  sample_t      lane_sample  [16];
  bit           lane_open    [16];
  int           lane_beat    [16];
  int           lane_ones    [16];
  int           lane_limit   [16];
  longint       lane_release [16];
  longint       closed_count [16];
  longint       closed_at_reset [16];

  bit           stream_pause       = 1'b0;
  bit           stream_in_order    = 1'b0;
  int           order_channels [$];
  int           stream_gap_percent = 0;
  longint       samples_queued     = 0;
  longint       samples_closed     = 0;
  bit           stall_window       = 1'b0;
  longint       stall_cycles       = 0;
  int           min_beats_queued   = 256;
  longint       timed_close_cycle  = -1;
  longint       last_close_cycle   = -1;
  longint       stream_rise_accept [$];

  int           beat_channel       = 0;
  int           beat_ones          = 0;
  bit           stream_taken       = 1'b0;
  bit           stream_held        = 1'b0;
  bit           stream_ready_last  = 1'b0;
  logic [255:0] held_data          = '0;
  logic [31:0]  held_user          = '0;
  logic         held_last          = 1'b0;

  initial begin
    for (int channel = 0; channel < 16; channel++) begin
      lane_open[channel]    = 1'b0;
      lane_beat[channel]    = 0;
      lane_ones[channel]    = 0;
      lane_limit[channel]   = 1024;
      lane_release[channel] = 0;
      closed_count[channel] = 0;
      closed_at_reset[channel] = 0;
      lane_sample[channel]  = '0;
    end
  end

  function automatic void queue_sample(int slot, int step, int channel, int beats, int count,
                                       bit timed = 1'b0);
    sample_t sample;
    if (beats < 1 || beats > 256 || count < 0 || count > 256 * beats)
      fail($sformatf("sample of %0d beats cannot carry a count of %0d", beats, count));
    sample.slot    = 5'(slot);
    sample.step    = 6'(step);
    sample.channel = 4'(channel);
    sample.beats   = 9'(beats);
    sample.count   = 24'(count);
    sample.timed   = timed;
    stream_queue[channel].push_back(sample);
    samples_queued++;
    if (beats < min_beats_queued)
      min_beats_queued = beats;
  endfunction

  // Random bits with an exact number of ones, so that the data toggles.
  function automatic logic [255:0] beat_pattern(int ones);
    logic [255:0] word;
    int           have;
    int           index;
    if (ones < 64)
      word = '0;
    else if (ones > 192)
      word = '1;
    else
      for (int i = 0; i < 8; i++)
        word[32*i +: 32] = random32();
    have = $countones(word);
    while (have < ones) begin
      index = int'(random32() & 32'd255);
      if (!word[index]) begin
        word[index] = 1'b1;
        have++;
      end
    end
    while (have > ones) begin
      index = int'(random32() & 32'd255);
      if (word[index]) begin
        word[index] = 1'b0;
        have--;
      end
    end
    return word;
  endfunction

  function automatic int split_ones(int ones_left, int beats_left);
    int low;
    int high;
    int pick;
    low  = ones_left - 256 * (beats_left - 1);
    high = ones_left < 256 ? ones_left : 256;
    pick = ones_left / beats_left + random_range(-24, 24);
    if (low < 0)
      low = 0;
    if (pick < low)
      pick = low;
    if (pick > high)
      pick = high;
    return pick;
  endfunction

  function automatic bit channel_can_send(int channel);
    if (lane_open[channel])
      return lane_beat[channel] < lane_limit[channel];
    return stream_queue[channel].size() > 0 && cycle >= lane_release[channel];
  endfunction

  function automatic bit stream_has_beat();
    for (int channel = 0; channel < 16; channel++)
      if (channel_can_send(channel))
        return 1'b1;
    return 1'b0;
  endfunction

  // In order, samples are sent whole, on the channels that order_channels
  // lists in turn.
  function automatic int next_in_order(int candidates [16], int number);
    for (int i = 0; i < number; i++)
      if (lane_open[candidates[i]])
        return candidates[i];
    if (order_channels.size() == 0)
      return candidates[0];
    return order_channels.pop_front();
  endfunction

  always @(negedge clk) begin : stream_driver
    int          candidates [16];
    int          number;
    int          channel;
    int          beats_left;
    logic [31:0] user;

    // next beat
    if (!s_axis_tvalid || stream_taken) begin
      number = 0;
      if (!stream_pause && !(stream_gap_percent > 0 && chance(stream_gap_percent)))
        for (int c = 0; c < 16; c++)
          if (channel_can_send(c)) begin
            candidates[number] = c;
            number++;
          end
      if (number == 0) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
      end else begin
        channel = stream_in_order ? next_in_order(candidates, number)
                                  : candidates[random_range(0, number - 1)];
        if (!lane_open[channel]) begin
          lane_sample[channel] = stream_queue[channel].pop_front();
          lane_open[channel]   = 1'b1;
          lane_beat[channel]   = 0;
          lane_ones[channel]   = int'(lane_sample[channel].count);
        end
        beats_left   = int'(lane_sample[channel].beats) - lane_beat[channel];
        beat_ones    = split_ones(lane_ones[channel], beats_left);
        beat_channel = channel;

        // Slot and step are random on every beat but the last, which alone
        // carries them.
        user        = random32();
        user[14:11] = 4'(channel);
        if (beats_left == 1) begin
          user[10:5] = lane_sample[channel].step;
          user[4:0]  = lane_sample[channel].slot;
        end
        s_axis_tdata  = beat_pattern(beat_ones);
        s_axis_tuser  = user;
        s_axis_tlast  = beats_left == 1;
        s_axis_tvalid = 1'b1;
      end
    end

    // held beat unchanged
    if (stream_held && !(s_axis_tvalid && s_axis_tdata == held_data && s_axis_tuser == held_user
                         && s_axis_tlast == held_last))
      fail("stream beat changed while not accepted");

    // handshake at the coming edge
    stream_taken = s_axis_tvalid && s_axis_tready;
    stream_held  = s_axis_tvalid && !s_axis_tready;
    held_data    = s_axis_tdata;
    held_user    = s_axis_tuser;
    held_last    = s_axis_tlast;
    if (stall_window && !s_axis_tready && (s_axis_tvalid || stream_has_beat()))
      stall_cycles++;
    if (stream_taken && !stream_ready_last)
      stream_rise_accept.push_back(cycle);
    stream_ready_last = s_axis_tready;

    if (stream_taken) begin
      lane_beat[beat_channel]++;
      lane_ones[beat_channel] -= beat_ones;
      if (s_axis_tlast) begin
        lane_open[beat_channel] = 1'b0;
        samples_closed++;
        closed_count[beat_channel]++;
        last_close_cycle = cycle;
        if (lane_sample[beat_channel].timed)
          timed_close_cycle = cycle;
      end
    end
  end

  function automatic bit stream_idle();
    return samples_closed == samples_queued && !s_axis_tvalid;
  endfunction

  task automatic stream_drain(input longint limit = 400000);
    longint start;
    start = cycle;
    while (!stream_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stream did not drain, %0d of %0d samples closed", samples_closed, samples_queued));
        return;
      end
    end
    @(negedge clk);
  endtask

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  longint core_assert_cycle  = 0;
  longint core_assert_ring   = 0;
  longint core_release_cycle = -1;
  bit     core_window        = 1'b1;
  bit     core_up            = 1'b0;
  longint stream_up_cycle    = -1;
  longint lookup_up_cycle    = -1;

  // Ready outputs must be low from the fifth cycle after the edge that first
  // samples rst_n low (two synchronizer stages, the first pipeline stage and
  // the ready register), and a response may still leave up to two cycles
  // after that.
  always @(negedge clk) begin : core_reset_monitor
    if (core_window && cycle >= core_assert_cycle + 5) begin
      if (core_release_cycle < 0 || cycle <= core_release_cycle + INIT_CYCLES) begin
        if (s_axis_tready)
          fail("s_axis_tready high during core reset or initialization");
        if (lookup_req_ready)
          fail("lookup_req_ready high during core reset or initialization");
        if (cycle >= core_assert_cycle + 7 && lookup_rsp_valid)
          fail("lookup_rsp_valid high during core reset or initialization");
      end else begin
        if (s_axis_tready && stream_up_cycle < 0)
          stream_up_cycle = cycle;
        if (lookup_req_ready && lookup_up_cycle < 0)
          lookup_up_cycle = cycle;
        if (stream_up_cycle >= 0 && lookup_up_cycle >= 0) begin
          core_window = 1'b0;
          core_up     = 1'b1;
        end else if (cycle > core_release_cycle + INIT_CYCLES + 40) begin
          fail("ready outputs did not rise after the initialization");
          core_window = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Lookup driver and table shadow
  // ==========================================================================

  typedef struct packed {
    logic [9:0]  group;
    logic [63:0] accept_cycle;
    logic [31:0] seq;
    logic [1:0]  mode;
    logic        directed;
    logic        clean;
    logic [63:0] old_value;
    logic [63:0] new_value;
  } lookup_t;

  localparam logic [1:0] MODE_EXACT  = 2'd0;
  localparam logic [1:0] MODE_CHANGE = 2'd1;
  localparam logic [1:0] MODE_ANY    = 2'd2;

  lookup_t     lookup_pending  [$];
  int          lookup_directed [$];
  logic [63:0] lookup_results  [$];

  logic [63:0] table_value    [GROUPS];
  logic [63:0] table_next     [GROUPS];
  logic [1:0]  table_mode     [GROUPS];
  bit          table_new_seen [GROUPS];
  logic [31:0] table_new_seq  [GROUPS];

  int          lookup_rate        = 0;
  int          lookup_low_every   = 0;
  int          lookup_focus       = -1;
  int          lookup_hot [$];
  int          rsp_ready_percent  = 100;
  logic [31:0] lookup_seq         = 0;
  int          lookup_latency_max = 0;
  longint      lookup_latency_checked = 0;
  longint      rsp_stall_cycle    = -1;
  bit          request_directed   = 1'b0;
  bit          lookup_taken       = 1'b0;
  bit          request_held       = 1'b0;
  logic [9:0]  held_group         = '0;
  bit          response_seen      = 1'b0;
  bit          response_held      = 1'b0;
  logic [63:0] response_value     = '0;
  bit          lookup_ready_last  = 1'b0;
  bit          lookup_valid_last  = 1'b0;
  longint      lookup_rise_accept [$];

  // Cycles in which a request was refused with fewer than four outstanding,
  // the only ones that a table write can add, and whether the request side
  // was idle in the cycle before.
  longint      free_low_cycle     [$];
  bit          free_low_after_idle [$];
  longint      low_cycle          [$];

  // one watched group
  int          watch_group        = -1;
  logic [63:0] watch_value        = '0;
  longint      watch_first        = -1;
  longint      watch_last_other   = -1;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      table_value[group]    = '0;
      table_next[group]     = '0;
      table_mode[group]     = MODE_EXACT;
      table_new_seen[group] = 1'b0;
      table_new_seq[group]  = '0;
    end
  end

  function automatic void table_expect(int group, logic [63:0] value);
    table_value[group] = value;
    table_mode[group]  = MODE_EXACT;
  endfunction

  function automatic void table_change(int group, logic [63:0] value);
    table_next[group]     = value;
    table_mode[group]     = value == table_value[group] ? MODE_EXACT : MODE_CHANGE;
    table_new_seen[group] = 1'b0;
  endfunction

  function automatic void table_unknown(int group);
    table_mode[group] = MODE_ANY;
  endfunction

  function automatic void table_clear();
    for (int group = 0; group < GROUPS; group++)
      table_expect(group, '0);
  endfunction

  function automatic int pick_group();
    if (lookup_focus >= 0)
      return lookup_focus;
    if (lookup_hot.size() > 0 && chance(50))
      return lookup_hot[random_range(0, lookup_hot.size() - 1)];
    return random_range(0, GROUPS - 1);
  endfunction

  function automatic void check_response(lookup_t request, logic [63:0] value);
    int group;
    group = int'(request.group);
    case (request.mode)
      MODE_EXACT:
        if (value !== request.old_value)
          fail($sformatf("lookup of group %0d accepted in cycle %0d returned %016h, expected %016h",
                         group, request.accept_cycle, value, request.old_value));
      MODE_CHANGE:
        if (value === request.new_value) begin
          if (!table_new_seen[group] || request.seq < table_new_seq[group]) begin
            table_new_seen[group] = 1'b1;
            table_new_seq[group]  = request.seq;
          end
        end else if (value === request.old_value) begin
          if (table_new_seen[group] && table_new_seq[group] < request.seq)
            fail($sformatf("lookup of group %0d returned the old entry %016h after the new one",
                           group, value));
        end else begin
          fail($sformatf("lookup of group %0d returned %016h, expected old %016h or new %016h",
                         group, value, request.old_value, request.new_value));
        end
      default: ;
    endcase
    if (request.directed)
      lookup_results.push_back(value);
    if (group == watch_group) begin
      if (value === watch_value) begin
        if (watch_first < 0)
          watch_first = longint'(request.accept_cycle);
      end else if (watch_first < 0) begin
        watch_last_other = longint'(request.accept_cycle);
      end
    end
  endfunction

  always @(negedge clk) begin : lookup_driver
    lookup_t request;
    lookup_t head;
    longint  latency;
    int      group;
    int      outstanding;

    // A core reset drops every request in flight and clears the table.
    if (core_window && cycle == core_assert_cycle + 7) begin
      lookup_pending.delete();
      response_seen = 1'b0;
      response_held = 1'b0;
      table_clear();
    end

    // four outstanding
    outstanding = lookup_pending.size();
    if (!core_window && outstanding >= 4 && lookup_req_ready)
      fail("lookup_req_ready high with four requests outstanding");

    // held response unchanged
    if (response_held && !core_window && !(lookup_rsp_valid && lookup_rsp_offsets === response_value))
      fail("lookup response changed or dropped while not accepted");

    // latency of a new response
    if (lookup_rsp_valid && cycle > 8) begin
      if (lookup_pending.size() == 0) begin
        fail("lookup_rsp_valid with no request outstanding");
      end else if (!response_seen) begin
        head    = lookup_pending[0];
        latency = cycle - longint'(head.accept_cycle);
        if (head.clean && rsp_stall_cycle < longint'(head.accept_cycle) && !core_window) begin
          lookup_latency_checked++;
          if (latency != LOOKUP_LATENCY)
            fail($sformatf("lookup of group %0d accepted in cycle %0d answered after %0d cycles",
                           head.group, head.accept_cycle, latency));
          if (latency > lookup_latency_max)
            lookup_latency_max = int'(latency);
        end
        response_seen = 1'b1;
      end
    end

    // response handshake
    lookup_rsp_ready = chance(rsp_ready_percent);
    if (!lookup_rsp_ready)
      rsp_stall_cycle = cycle;
    response_held = 1'b0;
    if (lookup_rsp_valid && lookup_pending.size() > 0 && cycle > 8) begin
      if (lookup_rsp_ready) begin
        head = lookup_pending.pop_front();
        check_response(head, lookup_rsp_offsets);
        response_seen = 1'b0;
      end else begin
        response_held  = 1'b1;
        response_value = lookup_rsp_offsets;
      end
    end

    // next request
    if (!lookup_req_valid || lookup_taken) begin
      if (lookup_directed.size() > 0) begin
        lookup_req_group = 10'(lookup_directed.pop_front());
        lookup_req_valid = 1'b1;
        request_directed = 1'b1;
      end else if (lookup_rate > 0 && chance(lookup_rate)
                   && !(lookup_low_every > 0 && cycle % lookup_low_every == 0)) begin
        lookup_req_group = 10'(pick_group());
        lookup_req_valid = 1'b1;
        request_directed = 1'b0;
      end else begin
        lookup_req_valid = 1'b0;
        request_directed = 1'b0;
      end
    end
    if (request_held && !(lookup_req_valid && lookup_req_group == held_group))
      fail("lookup request changed while not accepted");

    // request handshake at the coming edge
    lookup_taken = lookup_req_valid && lookup_req_ready;
    request_held = lookup_req_valid && !lookup_req_ready;
    held_group   = lookup_req_group;
    if (lookup_req_valid && !lookup_req_ready && !core_window) begin
      low_cycle.push_back(cycle);
      if (outstanding < 4) begin
        free_low_cycle.push_back(cycle);
        free_low_after_idle.push_back(!lookup_valid_last);
      end
    end
    if (lookup_taken && !lookup_ready_last)
      lookup_rise_accept.push_back(cycle);
    lookup_ready_last = lookup_req_ready;
    lookup_valid_last = lookup_req_valid;

    if (lookup_taken) begin
      group                = int'(lookup_req_group);
      request.group        = lookup_req_group;
      request.accept_cycle = 64'(cycle);
      request.seq          = lookup_seq;
      request.mode         = table_mode[group];
      request.directed     = request_directed;
      request.old_value    = table_value[group];
      request.new_value    = table_next[group];
      request.clean        = lookup_pending.size() == 0 || longint'(lookup_pending[0].accept_cycle) > rsp_stall_cycle;
      lookup_pending.push_back(request);
      lookup_seq++;
    end
  end

  task automatic lookup_batch(input int groups [$], output logic [63:0] values [$]);
    longint start;
    values.delete();
    lookup_results.delete();
    foreach (groups[i])
      lookup_directed.push_back(groups[i]);
    start = cycle;
    while (lookup_results.size() < groups.size()) begin
      @(negedge clk);
      if (cycle - start > 20 * groups.size() + 2000) begin
        fail($sformatf("%0d directed lookups unanswered", groups.size() - lookup_results.size()));
        lookup_directed.delete();
        return;
      end
    end
    values = lookup_results;
    lookup_results.delete();
  endtask

  task automatic lookup(input int group, output logic [63:0] value);
    int          groups [$];
    logic [63:0] values [$];
    groups.push_back(group);
    lookup_batch(groups, values);
    value = values.size() > 0 ? values[0] : '0;
  endtask

  task automatic expect_entry(input int group, input logic [63:0] value);
    logic [63:0] seen;
    table_expect(group, value);
    lookup(group, seen);
  endtask

  task automatic learn_entry(input int group, output logic [63:0] value);
    table_unknown(group);
    lookup(group, value);
    table_expect(group, value);
  endtask

  task automatic scan_table();
    int          groups [$];
    logic [63:0] values [$];
    for (int group = 0; group < GROUPS; group++)
      groups.push_back(group);
    lookup_batch(groups, values);
  endtask

  // ==========================================================================
  // Ring driver and pass-through checker
  // ==========================================================================

  typedef struct packed {
    logic       start;
    logic       valid;
    logic [7:0] data;
  } ring_byte_t;

  localparam logic [1:0] BYTE_DROPPED = 2'd0;
  localparam logic [1:0] BYTE_TAKEN   = 2'd1;
  localparam logic [1:0] BYTE_UNKNOWN = 2'd2;

  ring_byte_t  ring_tx [$];
  bit          ring_lock          = 1'b0;
  longint      ring_frame_start   = -1;
  longint      ring_start_at      = 0;
  longint      ring_reset_assert  = 0;
  longint      ring_reset_release = -1;
  int          irq_enable_shadow  = 0;
  bit          corrected_shadow   = 1'b0;
  longint      irq_unsure_until   = 16;
  string       irq_low_reason     = "";
  longint      irq_rise_cycle     = 0;

  // input history, by ring cycle modulo 64
  logic        in_valid     [64];
  logic [7:0]  in_data      [64];
  logic [1:0]  in_state     [64];
  longint      in_run_start [64];
  int          in_run_pos   [64];
  logic        out_valid    [64];
  logic [7:0]  out_data     [64];

  // runs, by start cycle modulo 64
  bit          run_final    [64];
  bit          run_exec     [64];
  bit          run_write    [64];
  bit          run_unknown  [64];
  bit          run_active   = 1'b0;
  longint      run_start    = 0;
  int          run_length   = 0;
  logic [7:0]  run_bytes    [8];

  initial begin
    for (int i = 0; i < 64; i++) begin
      in_valid[i]     = 1'b0;
      in_data[i]      = '0;
      in_state[i]     = BYTE_DROPPED;
      in_run_start[i] = 0;
      in_run_pos[i]   = 0;
      out_valid[i]    = 1'b0;
      out_data[i]     = '0;
      run_final[i]    = 1'b0;
      run_exec[i]     = 1'b0;
      run_write[i]    = 1'b0;
      run_unknown[i]  = 1'b0;
    end
    for (int i = 0; i < 8; i++)
      run_bytes[i] = '0;
  end

  // The node takes a byte presented in the cycle that ends at the fourth
  // rising edge after the first one that samples ring_rst_n high. Around the
  // asserting edge the outcome depends on the synchronizer, so it is left open.
  function automatic logic [1:0] byte_state(longint index);
    if (ring_reset_assert >= 0 && index > ring_reset_assert) begin
      if (index <= ring_reset_assert + 3)
        return BYTE_UNKNOWN;
      if (ring_reset_release < 0 || index <= ring_reset_release + 3)
        return BYTE_DROPPED;
    end
    return BYTE_TAKEN;
  endfunction

  function automatic void track_run(longint index, logic [1:0] state, logic valid, logic [7:0] data);
    int slot;
    int first;
    slot = int'(index % 64);
    if (state == BYTE_TAKEN && valid) begin
      if (!run_active) begin
        run_active        = 1'b1;
        run_start         = index;
        run_length        = 0;
        run_final[slot]   = 1'b0;
        run_exec[slot]    = 1'b0;
        run_unknown[slot] = 1'b0;
      end
      if (run_length < 8)
        run_bytes[run_length] = data;
      in_run_start[slot] = run_start;
      in_run_pos[slot]   = run_length;
      run_length++;
    end else begin
      if (run_active) begin
        first              = int'(run_start % 64);
        run_final[first]   = 1'b1;
        run_exec[first]    = run_length == 8 && run_bytes[0] == NODE_ID && !run_bytes[1][7]
                             && (run_bytes[1][1:0] == 2'd1 || run_bytes[1][1:0] == 2'd2);
        run_write[first]   = run_bytes[1][1:0] == 2'd2;
        if (state != BYTE_TAKEN)
          run_unknown[first] = 1'b1;
      end
      run_active = 1'b0;
    end
  endfunction

  function automatic void check_ring_output(longint index);
    longint source;
    int     slot;
    int     first;
    int     position;
    bit     expected_valid;
    bit     executed;
    if (ring_reset_assert >= 0 && index >= ring_reset_assert && index <= ring_reset_assert + 4)
      return;
    if (ring_reset_assert >= 0 && index > ring_reset_assert + 4
        && (ring_reset_release < 0 || index <= ring_reset_release + 3 + RING_LATENCY)) begin
      if (ring_out_valid)
        fail("ring_out_valid high during ring reset");
      return;
    end
    source = index - RING_LATENCY;
    if (source < 0)
      return;
    slot = int'(source % 64);
    if (in_state[slot] == BYTE_UNKNOWN)
      return;
    expected_valid = in_state[slot] == BYTE_TAKEN && in_valid[slot];
    if (ring_out_valid !== expected_valid) begin
      fail($sformatf("ring_out_valid %0d in ring cycle %0d, expected %0d from ring cycle %0d",
                     ring_out_valid, index, expected_valid, source));
      return;
    end
    if (!expected_valid)
      return;
    first    = int'(in_run_start[slot] % 64);
    position = in_run_pos[slot];
    if (run_unknown[first])
      return;
    executed = run_final[first] && run_exec[first];
    if (!executed || position == 0 || position == 2 || position == 7 || (run_write[first] && position >= 3)) begin
      if (ring_out_data !== in_data[slot])
        fail($sformatf("ring byte %0d of a run changed from %02h to %02h on its way through",
                       position, in_data[slot], ring_out_data));
    end else if (position == 1) begin
      if (!ring_out_data[7] || ring_out_data[3:0] !== in_data[slot][3:0])
        fail($sformatf("executed frame returned control byte %02h for %02h", ring_out_data, in_data[slot]));
    end
  endfunction

  always @(negedge ring_clk) begin : ring_driver
    longint     index;
    ring_byte_t item;
    logic [1:0] state;

    index = ring_cycle;

    // output side
    out_valid[index % 64] = ring_out_valid;
    out_data[index % 64]  = ring_out_data;
    check_ring_output(index);

    // interrupt
    if (ring_reset_assert >= 0 && index >= ring_reset_assert + 5
        && (ring_reset_release < 0 || index <= ring_reset_release) && irq)
      fail("irq high during ring reset");
    if (index > irq_unsure_until && irq_enable_shadow == 0 && !corrected_shadow && irq)
      fail("irq high with IRQ_ENABLE and IRQ_CORRECTED bit 1 clear");
    if (irq_low_reason != "" && irq)
      fail({"irq high ", irq_low_reason});
    if (irq && irq_rise_cycle < 0)
      irq_rise_cycle = cycle;

    // input side
    item = '0;
    item.data = 8'(random32());
    if (ring_tx.size() > 0 && index >= ring_start_at)
      item = ring_tx.pop_front();
    if (item.start)
      ring_frame_start = index;
    ring_in_valid = item.valid;
    ring_in_data  = item.data;
    state = byte_state(index);
    in_valid[index % 64] = item.valid;
    in_data[index % 64]  = item.data;
    in_state[index % 64] = state;
    track_run(index, state, item.valid, item.data);
  end

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  function automatic void push_frame(logic [7:0] node, logic [7:0] control, logic [7:0] address,
                                     logic [31:0] data);
    ring_byte_t item;
    logic [7:0] bytes [8];
    bytes[0] = node;
    bytes[1] = control;
    bytes[2] = address;
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    bytes[7] = 8'(random32());
    for (int i = 0; i < 8; i++) begin
      item.start = i == 0;
      item.valid = 1'b1;
      item.data  = bytes[i];
      ring_tx.push_back(item);
    end
  endfunction

  function automatic void push_idle(int number = 1);
    ring_byte_t item;
    for (int i = 0; i < number; i++) begin
      item       = '0;
      item.data  = 8'(random32());
      ring_tx.push_back(item);
    end
  endfunction

  function automatic void push_run(int length, logic [7:0] first_bytes [8]);
    ring_byte_t item;
    for (int i = 0; i < length; i++) begin
      item.start = i == 0;
      item.valid = 1'b1;
      item.data  = i < 8 ? first_bytes[i] : 8'(random32());
      ring_tx.push_back(item);
    end
  endfunction

  task automatic ring_acquire();
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  // Sends the bytes already queued and returns the eight bytes that leave
  // the node ten cycles after the first one.
  task automatic ring_collect(output logic [63:0] reply, output bit returned);
    longint start;
    while (ring_frame_start < 0)
      @(negedge ring_clk);
    start = ring_frame_start;
    while (ring_cycle < start + RING_LATENCY + 8)
      @(negedge ring_clk);
    returned = 1'b1;
    for (int i = 0; i < 8; i++) begin
      reply[8*i +: 8] = out_data[(start + RING_LATENCY + i) % 64];
      if (!out_valid[(start + RING_LATENCY + i) % 64])
        returned = 1'b0;
    end
  endtask

  task automatic ring_frame(input logic [7:0] node, input logic [7:0] control, input logic [7:0] address,
                            input logic [31:0] data, output logic [63:0] reply, output bit returned);
    ring_acquire();
    ring_frame_start = -1;
    push_frame(node, control, address, data);
    push_idle();
    ring_collect(reply, returned);
    ring_lock = 1'b0;
  endtask

  // One process runs every register access, and a caller only queues its
  // request and waits for the answer. Verilator inlines a task at each
  // call, so the frame sequence and its checks are kept out of the callers.
  localparam int OP_READ          = 0;
  localparam int OP_WRITE         = 1;
  localparam int OP_WAIT_STATUS   = 2;
  localparam int OP_CHECK_COUNTER = 3;
  localparam int OP_WAIT_FITS     = 4;
  localparam int ANY_STATUS       = -1;

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] expected_status;
    logic [31:0] expected_value;
    logic        check_value;
    logic [31:0] mask;
    logic [63:0] limit;
  } ring_request_t;

  ring_request_t ring_requests [$];
  string         ring_texts    [$];
  longint        ring_requested = 0;
  longint        ring_served    = 0;
  logic [31:0]   ring_result_value;
  int            ring_result_status;

  task automatic frame_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output int status, output logic [31:0] value);
    logic [63:0] reply;
    bit          returned;
    if (write && (address == 8'(REG_IRQ_ENABLE) || address == 8'(REG_IRQ_CORRECTED)))
      irq_unsure_until = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_frame(NODE_ID, write ? 8'h02 : 8'h01, address, data, reply, returned);
    status = -1;
    value  = '0;
    if (!returned)
      fail($sformatf("frame to register %02h did not come back", address));
    else if (!reply[15])
      fail($sformatf("frame to register %02h came back without acknowledge", address));
    else begin
      status = int'(reply[14:12]);
      value  = reply[55:24];
    end
    if (write && address == 8'(REG_IRQ_ENABLE)) begin
      if (status == ST_OK)
        irq_enable_shadow = int'(data[3:0]);
      irq_unsure_until = ring_cycle + 4;
    end
    if (write && address == 8'(REG_IRQ_CORRECTED)) begin
      if (status == ST_OK)
        corrected_shadow = data[1];
      irq_unsure_until = ring_cycle + 4;
    end
  endtask

  initial begin : ring_server
    ring_request_t request;
    string         text;
    int            status;
    logic [31:0]   value;
    longint        start;
    forever begin
      while (ring_requests.size() == 0)
        @(negedge ring_clk);
      request = ring_requests.pop_front();
      text    = ring_texts.pop_front();
      start   = cycle;
      case (int'(request.kind))
        OP_READ, OP_WRITE: begin
          frame_access(request.kind == 3'(OP_WRITE), request.address, request.data, status, value);
          if (status >= 0 && int'(request.expected_status) != ANY_STATUS && status != int'(request.expected_status))
            fail($sformatf("%s of register %02h answered status %0d, expected %0d",
                           request.kind == 3'(OP_WRITE) ? "write" : "read", request.address, status,
                           int'(request.expected_status)));
          else if (request.check_value && status == ST_OK && value !== request.expected_value)
            fail($sformatf("register %02h reads %08h, expected %08h", request.address, value, request.expected_value));
        end
        OP_WAIT_STATUS: begin
          frame_access(1'b0, 8'(REG_STATUS), '0, status, value);
          while (status == ST_OK && (value & request.mask) !== request.expected_value
                 && cycle - start <= longint'(request.limit))
            frame_access(1'b0, 8'(REG_STATUS), '0, status, value);
          if (status != ST_OK || (value & request.mask) !== request.expected_value)
            fail($sformatf("STATUS %08h after %0d cycles, waiting for %s", value, cycle - start, text));
        end
        OP_CHECK_COUNTER: begin
          frame_access(1'b0, request.address, '0, status, value);
          for (int attempt = 0; attempt < 4 && status == ST_OK && value != request.expected_value; attempt++) begin
            wait_ring_cycles(8);
            frame_access(1'b0, request.address, '0, status, value);
          end
          if (status != ST_OK || value != request.expected_value)
            fail($sformatf("counter %0d is %0d (status %0d), expected %0d", request.address - REG_COUNTER,
                           value, status, request.expected_value));
        end
        OP_WAIT_FITS: begin
          frame_access(1'b0, 8'(REG_COUNTER + FITS_DONE), '0, status, value);
          while (status == ST_OK && value[15:0] < request.expected_value[15:0] && cycle - start <= longint'(request.limit))
            frame_access(1'b0, 8'(REG_COUNTER + FITS_DONE), '0, status, value);
          if (status != ST_OK || value[15:0] != request.expected_value[15:0])
            fail($sformatf("FITS_DONE is %0d after %0d cycles, expected %0d", value[15:0], cycle - start,
                           request.expected_value[15:0]));
        end
        default: ;
      endcase
      ring_result_value  = value;
      ring_result_status = status;
      ring_served++;
    end
  end

  task automatic ring_op(input int kind, input int address, input logic [31:0] data, input int expected_status,
                         input logic [31:0] expected_value, input bit check_value, input logic [31:0] mask,
                         input longint limit, input string text, output logic [31:0] value, output int status);
    ring_request_t request;
    longint        ticket;
    request.kind            = 3'(kind);
    request.address         = 8'(address);
    request.data            = data;
    request.expected_status = 32'(expected_status);
    request.expected_value  = expected_value;
    request.check_value     = check_value;
    request.mask            = mask;
    request.limit           = 64'(limit);
    ring_requested++;
    ticket = ring_requested;
    ring_requests.push_back(request);
    ring_texts.push_back(text);
    while (ring_served < ticket)
      @(negedge ring_clk);
    value  = ring_result_value;
    status = ring_result_status;
  endtask

  task automatic reg_read(input int address, output logic [31:0] value, output int status);
    ring_op(OP_READ, address, '0, ANY_STATUS, '0, 1'b0, '0, 0, "", value, status);
  endtask

  task automatic reg_write(input int address, input logic [31:0] data, output int status);
    logic [31:0] value;
    ring_op(OP_WRITE, address, data, ANY_STATUS, '0, 1'b0, '0, 0, "", value, status);
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected, input int expected_status = ST_OK);
    logic [31:0] value;
    int          status;
    ring_op(OP_READ, address, '0, expected_status, expected, 1'b1, '0, 0, "", value, status);
  endtask

  task automatic expect_write(input int address, input logic [31:0] data, input int expected_status = ST_OK);
    logic [31:0] value;
    int          status;
    ring_op(OP_WRITE, address, data, expected_status, '0, 1'b0, '0, 0, "", value, status);
  endtask

  task automatic read_ok(input int address, output logic [31:0] value);
    int status;
    ring_op(OP_READ, address, '0, ST_OK, '0, 1'b0, '0, 0, "", value, status);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_ok(REG_STATUS, value);
  endtask

  task automatic expect_status_bit(input int bit_index, input bit expected, input string what);
    logic [31:0] value;
    read_status(value);
    if (value[bit_index] !== expected)
      fail($sformatf("STATUS %08h, %s", value, what));
  endtask

  // Polls STATUS until the masked bits match, for at most a bounded time.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what,
                             input longint limit = 200000);
    logic [31:0] value;
    int          status;
    ring_op(OP_WAIT_STATUS, REG_STATUS, '0, ST_OK, expected, 1'b0, mask, limit, what, value, status);
  endtask

  task automatic command(input logic [31:0] word, input int expected_status = ST_OK);
    expect_write(REG_COMMAND, word, expected_status);
  endtask

  task automatic wait_command_done(input longint limit = 200000);
    wait_status(32'h0000_000C, 32'h0, "no command pending", limit);
  endtask

  task automatic commit();
    command(CMD_COMMIT);
    wait_command_done();
  endtask

  task automatic discard_slot(input int slot);
    command(CMD_DISCARD | (slot << 4));
    wait_command_done();
  endtask

  task automatic inject(input int bit_a, input int bit_b = -1);
    logic [31:0] word;
    word = CMD_INJECT | (bit_a << 9);
    if (bit_b >= 0)
      word = word | (bit_b << 16) | (1 << 23);
    command(word);
    wait_command_done();
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  int counter_expect [COUNTERS];

  initial
    for (int i = 0; i < COUNTERS; i++)
      counter_expect[i] = 0;

  function automatic void counters_cleared();
    for (int i = 0; i < COUNTERS; i++)
      counter_expect[i] = 0;
  endfunction

  function automatic void count(int index, int number = 1);
    counter_expect[index] += number;
    if (counter_expect[index] > COUNTER_MAX)
      counter_expect[index] = COUNTER_MAX;
  endfunction

  task automatic read_counter(input int index, output int value);
    logic [31:0] word;
    read_ok(REG_COUNTER + index, word);
    value = int'(word[15:0]);
  endtask

  // The ring holds copies refreshed every 16 ring cycles, so a value that
  // differs is read again a few times before it counts as wrong.
  task automatic check_counter(input int index);
    logic [31:0] value;
    int          status;
    ring_op(OP_CHECK_COUNTER, REG_COUNTER + index, '0, ST_OK, 32'(counter_expect[index]), 1'b0, '0, 0, "",
            value, status);
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i);
  endtask

  task automatic wait_fits(input int target, input longint limit = 200000);
    logic [31:0] value;
    int          status;
    ring_op(OP_WAIT_FITS, REG_COUNTER + FITS_DONE, '0, ST_OK, 32'(target), 1'b0, '0, limit, "", value, status);
    counter_expect[FITS_DONE] = target;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts rst_n at a random point of a cycle, holds it for exactly length
  // sampling edges and releases it on a falling edge.
  task automatic core_reset(input int length = 16, input real delay_ns = -1.0);
    if (delay_ns < 0.0) begin
      @(negedge clk);
      delay_ns = clk_period_ns * (chance(50) ? 0.05 + 0.4 * random_range(0, 99) / 100.0
                                             : 0.55 + 0.4 * random_range(0, 99) / 100.0);
    end
    #(delay_ns);
    rst_n              = 1'b0;
    core_assert_cycle  = cycle;
    core_assert_ring   = ring_cycle;
    core_release_cycle = -1;
    core_window        = 1'b1;
    core_up            = 1'b0;
    stream_up_cycle    = -1;
    lookup_up_cycle    = -1;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    counters_cleared();
    for (int channel = 0; channel < 16; channel++)
      closed_at_reset[channel] = closed_count[channel];
  endtask

  // Runs that started shortly before a ring reset may or may not have been
  // executed when the reset arrived, so their output is not judged.
  task automatic ring_reset(input int length = 8, input real delay_ns = -1.0);
    if (delay_ns < 0.0) begin
      @(negedge ring_clk);
      delay_ns = chance(50) ? 0.2 + 4.5 * random_range(0, 99) / 100.0 : 5.3 + 4.5 * random_range(0, 99) / 100.0;
    end
    #(delay_ns);
    ring_rst_n         = 1'b0;
    ring_reset_assert  = ring_cycle;
    ring_reset_release = -1;
    // irq is held low only from the fifth cycle, so until then it may
    // still follow the enables that the reset is clearing.
    irq_unsure_until   = ring_cycle + 5;
    for (longint index = ring_cycle - 24; index <= ring_cycle; index++)
      if (index >= 0)
        run_unknown[index % 64] = 1'b1;
    irq_enable_shadow = 0;
    corrected_shadow  = 1'b0;
    repeat (length) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n         = 1'b1;
    ring_reset_release = ring_cycle;
    ring_start_at      = ring_cycle + 4;
  endtask

  // First ring cycle in which the node takes input after the last release.
  function automatic longint ring_first_take();
    return ring_reset_release + 4;
  endfunction

  task automatic wait_core_up(input bit check_status = 1'b1);
    longint start;
    start = cycle;
    while (!core_up) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail("core did not come out of reset");
        return;
      end
    end
    if (check_status) begin
      wait_status(32'h1, 32'h1, "core_ready", 20000);
      wait_ring_cycles(20);
    end
  endtask

  task automatic power_on_reset();
    core_assert_cycle = 0;
    ring_reset_assert = 0;
    repeat (12) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n         = 1'b1;
    ring_reset_release = ring_cycle;
    @(negedge clk);
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    wait_core_up();
  endtask

  // Both resets at their minimum lengths, overlapping by a random amount.
  task automatic both_resets();
    int ring_delay;
    ring_delay = random_range(0, 3);
    fork
      core_reset(16);
      begin
        wait_ring_cycles(ring_delay);
        ring_reset(8);
      end
    join
    wait_core_up();
  endtask

  // ==========================================================================
  // Directed sweeps
  // ==========================================================================

  int shape_count [SHAPES][64];
  int shape_beats [SHAPES][64];

  // Eight states of threshold voltages, cumulated over the reference steps
  // as a real sample read counts them.
  function automatic void make_shape(int shape, real shift, real widen, real mass, bit short_reads);
    real level [64];
    real mean;
    real sigma;
    real scale;
    int  total;
    for (int b = 0; b < 64; b++)
      level[b] = 0.0;
    for (int k = 0; k < 8; k++) begin
      mean  = 4.0 + 8.0 * k - shift * (0.3 + 0.1 * k);
      sigma = (k == 0 ? 2.2 : 1.3 + 0.06 * k) * widen;
      scale = mass / 8.0 / (sigma * 2.5066283);
      for (int b = 0; b < 64; b++)
        level[b] += scale * $exp(-(b - mean) * (b - mean) / (2.0 * sigma * sigma));
    end
    total = 0;
    for (int s = 0; s < 64; s++) begin
      total += int'(level[s] + 0.5);
      shape_count[shape][s] = total;
      shape_beats[shape][s] = (total + 255) / 256;
      if (!short_reads && shape_beats[shape][s] < 4)
        shape_beats[shape][s] = 4;
      if (short_reads && shape_beats[shape][s] < 3)
        shape_beats[shape][s] = random_range(shape_beats[shape][s] > 0 ? shape_beats[shape][s] : 1, 3);
    end
  endfunction

  function automatic void make_shapes();
    for (int s = 0; s < 64; s++) begin
      shape_count[SHAPE_ZERO][s] = 0;
      shape_beats[SHAPE_ZERO][s] = 4;
    end
    make_shape(SHAPE_A, 0.5, 1.0, 3600.0, 1'b0);
    make_shape(SHAPE_B, 1.5, 1.1, 3000.0, 1'b0);
    make_shape(SHAPE_SMALL, 1.0, 1.0, 700.0, 1'b1);
  endfunction

  function automatic void queue_sweep(int slot, int channel, int shape, int first = 0, int last = 63,
                                     int timed_step = 63);
    for (int step = first; step <= last; step++)
      queue_sample(slot, step, channel, shape_beats[shape][step], shape_count[shape][step], step == timed_step);
  endfunction

  function automatic bit channel_fresh(int channel);
    return closed_count[channel] == closed_at_reset[channel];
  endfunction

  // One sample on each channel that has sent none since the last core
  // reset, which the core discards.
  task automatic prime_channels(input int first = 0, input int last = 15);
    int number;
    number = 0;
    for (int channel = first; channel <= last; channel++)
      if (channel_fresh(channel)) begin
        queue_sample(31, 1, channel, 4, random_range(0, 1024));
        number++;
      end
    stream_drain();
    count(DISCARD_RESET, number);
  endtask

  // Samples closed since the last core reset, before any commit.
  function automatic void count_without_snapshot();
    longint number;
    for (int channel = 0; channel < 16; channel++) begin
      number = closed_count[channel] - closed_at_reset[channel];
      if (number > 0) begin
        count(DISCARD_RESET);
        count(DISCARD_CONFIG, int'(number - 1));
      end
    end
  endfunction

  task automatic sweep(input int slot, input int channel, input int shape);
    queue_sweep(slot, channel, shape);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
  endtask

  // A sweep whose fit writes group, with its entry learnt afterwards.
  task automatic fit_sweep(input int slot, input int channel, input int shape, input int group,
                           output logic [63:0] entry);
    table_unknown(group);
    sweep(slot, channel, shape);
    wait_fits(counter_expect[FITS_DONE] + 1);
    learn_entry(group, entry);
  endtask

  // A sweep whose fit must write a known entry to group.
  task automatic fit_expect(input int slot, input int channel, input int shape, input int group,
                            input logic [63:0] entry);
    table_change(group, entry);
    sweep(slot, channel, shape);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(group, entry);
    if (entry === ENTRY_FAILED_FIRST)
      count(FITS_FAILED);
  endtask

  function automatic void check_plausible(logic [63:0] entry, int max_iter, bit fixed, string what);
    int offset;
    if (!entry[56] || entry[DAMAGED_BIT])
      fail($sformatf("%s: entry %016h, expected a valid undamaged fit", what, entry));
    if (entry[63:59] == 0 || int'(entry[63:59]) > max_iter)
      fail($sformatf("%s: entry %016h ran %0d iterations, limit %0d", what, entry, entry[63:59], max_iter));
    if (fixed && (int'(entry[63:59]) != max_iter || entry[57]))
      fail($sformatf("%s: entry %016h, expected exactly %0d iterations without convergence", what, entry, max_iter));
    if (!fixed && int'(entry[63:59]) < max_iter && !entry[57])
      fail($sformatf("%s: entry %016h stopped early without convergence", what, entry));
    for (int k = 0; k < 7; k++) begin
      offset = int'($signed(entry[8*k +: 8]));
      if (offset < -40 || offset > 40)
        fail($sformatf("%s: entry %016h has offset %0d of %0d quarter level", what, entry, k, offset));
    end
  endfunction

  // ==========================================================================
  // Case replay
  // ==========================================================================

  localparam int CASE_OPS     = 16384;
  localparam int CASE_ENTRIES = 4096;

  logic [63:0] case_ops     [CASE_OPS];
  logic [79:0] case_entries [CASE_ENTRIES];
  int          case_op_count    = 0;
  int          case_entry_count = 0;

  task automatic load_case(input string name);
    for (int i = 0; i < CASE_OPS; i++)
      case_ops[i] = '1;
    for (int i = 0; i < CASE_ENTRIES; i++)
      case_entries[i] = '1;
    $readmemh({case_dir, name, ".ops.hex"}, case_ops);
    $readmemh({case_dir, name, ".entries.hex"}, case_entries);
    case_op_count = 0;
    while (case_op_count < CASE_OPS && case_ops[case_op_count] !== '1)
      case_op_count++;
    case_entry_count = 0;
    while (case_entry_count < CASE_ENTRIES && case_entries[case_entry_count] !== '1)
      case_entry_count++;
    if (case_op_count == 0 || case_op_count == CASE_OPS || case_entry_count == CASE_ENTRIES)
      fail($sformatf("case %s is missing or has no end word", name));
  endtask

  // Groups that the fits before the next barrier write may return either
  // their old or their new entry, and nothing else.
  function automatic void arm_barrier(int barrier);
    for (int i = 0; i < case_entry_count; i++)
      if (int'(case_entries[i][79:74]) == barrier) begin
        table_change(int'(case_entries[i][73:64]), case_entries[i][63:0]);
        lookup_hot.push_back(int'(case_entries[i][73:64]));
      end
  endfunction

  task automatic replay_barrier(input int barrier, input int target, input bit timed,
                                output longint span, output int iterations);
    int          groups [$];
    logic [63:0] values [$];
    int          group;
    longint      start;
    int          focus_rate;

    // Time from the closing sample to the first lookup that returns the
    // new entry, polling the group with back-to-back requests.
    span       = -1;
    iterations = 0;
    if (timed) begin
      group = -1;
      for (int i = 0; i < case_entry_count; i++)
        if (int'(case_entries[i][79:74]) == barrier && case_entries[i][63:0] !== table_value[int'(case_entries[i][73:64])]) begin
          group       = int'(case_entries[i][73:64]);
          watch_value = case_entries[i][63:0];
          iterations  = int'(case_entries[i][63:59]);
        end
      if (group < 0) begin
        fail($sformatf("barrier %0d has no new entry to time", barrier));
      end else begin
        watch_group  = group;
        watch_first  = -1;
        focus_rate   = lookup_rate;
        lookup_focus = group;
        lookup_rate  = 100;
        start        = cycle;
        while (watch_first < 0 && cycle - start < 200000)
          @(negedge clk);
        lookup_rate  = focus_rate;
        lookup_focus = -1;
        watch_group  = -1;
        if (watch_first < 0)
          fail($sformatf("group %0d never returned its new entry", group));
        else
          span = watch_first - timed_close_cycle;
      end
    end

    // every entry of this barrier
    wait_fits(target, 400000);
    for (int i = 0; i < case_entry_count; i++)
      if (int'(case_entries[i][79:74]) == barrier) begin
        table_expect(int'(case_entries[i][73:64]), case_entries[i][63:0]);
        groups.push_back(int'(case_entries[i][73:64]));
      end
    lookup_batch(groups, values);
  endtask

  task automatic replay_case(input string name, input bit timed, output longint span, output int iterations);
    logic [63:0] op;
    int          barrier;
    int          status;
    int          value;
    longint      barrier_span;
    int          barrier_iterations;

    note($sformatf("case %s", name));
    load_case(name);
    lookup_hot.delete();
    barrier = 0;
    span = -1;
    iterations = 0;
    arm_barrier(0);
    for (int i = 0; i < case_op_count && errors == 0; i++) begin
      op = case_ops[i];
      case (int'(op[63:60]))
        0: queue_sample(int'(op[4:0]), int'(op[10:5]), int'(op[14:11]), int'(op[22:15]) + 1,
                        int'(op[46:23]), op[10:5] == 6'd63);
        8: begin
          stream_drain();
          replay_barrier(barrier, int'(op[15:0]), timed, barrier_span, barrier_iterations);
          if (barrier_span >= 0) begin
            span       = barrier_span;
            iterations = barrier_iterations;
          end
          barrier++;
          arm_barrier(barrier);
        end
        9: begin
          stream_drain();
          reg_write(int'(op[39:32]), op[31:0], status);
          if (status != ST_OK)
            fail($sformatf("case %s op %0d: write of %08h to register %02h answered status %0d",
                           name, i, op[31:0], op[39:32], status));
        end
        10: wait_status(32'h4, 32'h0, "commit taken");
        11: begin
          stream_drain();
          wait_cycles(longint'(op[15:0]));
        end
        12: begin
          stream_drain();
          counter_expect[int'(op[19:16])] = int'(op[15:0]);
          check_counter(int'(op[19:16]));
        end
        default: fail($sformatf("case %s op %0d: unknown operation %016h", name, i, op));
      endcase
    end
    stream_drain();
    lookup_hot.delete();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  localparam int DISCARD_SLOTS = 30;

  // The samples of the order discards are planned first and queued from one
  // place, in loops whose bounds are arguments. Verilator unrolls a loop of
  // constant bounds and inlines a task at each call, which would copy
  // queue_sample hundreds of times into the bench.
  sample_t break_plan [$];

  function automatic void plan_sample(int slot, int step, int beats, int count, bit timed = 1'b0);
    sample_t sample;
    sample.slot    = 5'(slot);
    sample.step    = 6'(step);
    sample.channel = 4'(slot % 16);
    sample.beats   = 9'(beats);
    sample.count   = 24'(count);
    sample.timed   = timed;
    break_plan.push_back(sample);
  endfunction

  function automatic void queue_plan();
    foreach (break_plan[i]) begin
      queue_sample(int'(break_plan[i].slot), int'(break_plan[i].step), int'(break_plan[i].channel),
                   int'(break_plan[i].beats), int'(break_plan[i].count), break_plan[i].timed);
      order_channels.push_back(int'(break_plan[i].channel));
    end
    break_plan.delete();
  endfunction

  function automatic void plan_steps(int slot, int first, int last);
    for (int step = first; step <= last; step++)
      plan_sample(slot, step, 4, random_range(0, 1024));
    count(SAMPLES_ACCEPTED, last - first + 1);
  endfunction

  // Slots 0 to 29 in turn, slot s on channel s mod 16, each take step 0 and
  // then a step out of order, so that 4-beat samples sent back to back clear
  // a slot every 8 cycles.
  function automatic void plan_order_breaks(int number);
    for (int index = 0; index < number; index++) begin
      plan_sample(index % DISCARD_SLOTS, 0, 4, random_range(0, 1024));
      plan_sample(index % DISCARD_SLOTS, random_range(2, 63), 4, random_range(0, 1024));
    end
    count(SAMPLES_ACCEPTED, number);
    count(DISCARD_ORDER, number);
  endfunction

  // Steps 0, 1 and 7 on each slot in turn, a clear every 12 cycles, with
  // slot 31 after slot 29 when it is included. The last sample may be timed.
  function automatic void plan_late_breaks(int number, bit with_last_slot, bit timed);
    int slots;
    int slot;
    slots = with_last_slot ? DISCARD_SLOTS + 1 : DISCARD_SLOTS;
    for (int index = 0; index < number; index++) begin
      slot = index % slots < DISCARD_SLOTS ? index % slots : 31;
      plan_sample(slot, 0, 4, random_range(0, 512));
      plan_sample(slot, 1, 4, random_range(512, 1024));
      plan_sample(slot, 7, 4, random_range(0, 1024), timed && index == number - 1);
    end
    count(SAMPLES_ACCEPTED, 2 * number);
    count(DISCARD_ORDER, number);
  endfunction

  // Slots 30, 31 and 16 to 29 filled in step order, each to a last step of
  // 56 to 62, then each given a step it has taken, back to back, so that
  // 4-beat samples clear a slot filled to row 7 every 4 cycles. Slots 30 and
  // 31 break first, since they fill again right after the burst.
  function automatic void plan_filled_breaks(int number);
    int slots [16];
    int last  [16];
    int steps;
    int accepted;
    steps    = 0;
    accepted = 0;
    for (int index = 0; index < number; index++) begin
      slots[index] = index < 2 ? 30 + index : 14 + index;
      last[index]  = random_range(56, 62);
      accepted    += last[index] + 1;
      if (last[index] >= steps)
        steps = last[index] + 1;
    end
    for (int step = 0; step < steps; step++)
      for (int index = 0; index < number; index++)
        if (step <= last[index])
          plan_sample(slots[index], step, 4, random_range(0, 1024));
    for (int index = 0; index < number; index++)
      plan_sample(slots[index], random_range(0, last[index]), 4, random_range(0, 1024));
    count(SAMPLES_ACCEPTED, accepted);
    count(DISCARD_ORDER, number);
  endfunction

  // Order discards while a fit runs. Slot 30 takes the sweep of case
  // iteration_b under that case's snapshot, so the entry of its fit is the
  // model's. Before the sweep it is filled to row 7 and broken in the burst,
  // then filled to row 5 and broken, so that a count left behind by either
  // clear would change the entry. Slot 31 is left filling and discarded by
  // the command while the breaks run.
  task automatic run_order_discards();
    int          sweep [$];
    logic [63:0] op;
    logic [63:0] entry;
    int          status;
    int          case_slot;
    longint      stalls;
    longint      burst_stalls;
    longint      burst_first;
    longint      first_break;
    longint      start;

    both_resets();
    load_case("iteration_b");
    for (int i = 0; i < case_op_count; i++) begin
      op = case_ops[i];
      if (op[63:60] == 4'd0)
        sweep.push_back(i);
      else if (sweep.size() == 0 && op[63:60] == 4'd9) begin
        reg_write(int'(op[39:32]), op[31:0], status);
        if (status != ST_OK)
          fail($sformatf("case iteration_b op %0d: write of %08h to register %02h answered status %0d",
                         i, op[31:0], op[39:32], status));
      end else if (sweep.size() == 0 && op[63:60] == 4'd10)
        wait_status(32'h4, 32'h0, "commit taken");
    end
    while (sweep.size() > 64)
      void'(sweep.pop_front());
    case_slot = -1;
    if (sweep.size() == 64) begin
      case_slot = int'(case_ops[sweep[0]][4:0]);
      foreach (sweep[step])
        if (int'(case_ops[sweep[step]][10:5]) != step || int'(case_ops[sweep[step]][4:0]) != case_slot)
          case_slot = -1;
    end
    if (case_slot < 0) begin
      fail("case iteration_b does not end in one sweep of one slot");
      return;
    end
    entry = '0;
    for (int i = 0; i < case_entry_count; i++)
      if (int'(case_entries[i][73:64]) == case_slot)
        entry = case_entries[i][63:0];
    if (entry == '0)
      fail("case iteration_b has no entry for its slot");

    // Half of the random lookups poll group 30, so the first one that
    // returns the entry shows when the fit has ended.
    lookup_rate  = 25;
    lookup_hot.delete();
    lookup_hot.push_back(30);
    table_change(30, entry);
    watch_group  = 30;
    watch_value  = entry;
    watch_first  = -1;
    stalls       = stall_cycles;
    stall_window = 1'b1;
    prime_channels();
    stream_in_order = 1'b1;

    // burst of breaks on filled slots
    plan_filled_breaks(16);
    queue_plan();
    burst_first = samples_queued - 16;

    // partial fills of slots 30 and 31, slot 30 broken at step 47
    plan_steps(30, 0, 45);
    plan_sample(30, 47, 4, random_range(0, 1024));
    count(DISCARD_ORDER);
    plan_steps(31, 0, 20);

    foreach (sweep[step]) begin
      op = case_ops[sweep[step]];
      plan_sample(30, step, int'(op[22:15]) + 1, int'(op[46:23]));
    end
    count(SAMPLES_ACCEPTED, 64);
    queue_plan();

    // breaks while the fit runs
    first_break = samples_queued;
    plan_order_breaks(3 * DISCARD_SLOTS);
    plan_late_breaks(2 * DISCARD_SLOTS, 1'b0, 1'b1);
    queue_plan();

    // Stalls from the first break of the burst to the breaks beside the fit
    while (samples_closed < burst_first)
      @(negedge clk);
    burst_stalls = stall_cycles;
    while (samples_closed < first_break)
      @(negedge clk);
    burst_stalls = stall_cycles - burst_stalls;
    command(CMD_DISCARD | (31 << 4));
    wait_command_done();
    count(SLOTS_DISCARDED);

    // More breaks until the entry is written, then one round more, so that
    // the clear after the fit meets them too.
    start = cycle;
    while (cycle - start < 40000) begin
      if (samples_queued - samples_closed < 45) begin
        plan_late_breaks(DISCARD_SLOTS + 1, 1'b1, 1'b0);
        queue_plan();
        if (watch_first >= 0)
          break;
      end
      @(negedge clk);
    end
    stream_drain();
    stream_in_order = 1'b0;
    stall_window    = 1'b0;
    watch_group     = -1;
    lookup_rate     = 0;
    lookup_hot.delete();

    stalls = stall_cycles - stalls;
    note($sformatf("order discards: %0d stall cycles (%0d from the burst), fit entry at cycle %0d, breaks with the fit up to %0d",
                   stalls, burst_stalls, watch_first, timed_close_cycle));
    if (burst_stalls != 0)
      fail($sformatf("%0d stall cycles from a burst of order discards every 4 cycles on slots filled to row 7",
                     burst_stalls));
    if (stalls != burst_stalls)
      fail($sformatf("%0d stall cycles with order discards every 8 cycles", stalls - burst_stalls));
    if (watch_first < 0)
      fail("fit of slot 30 never wrote its entry");
    else if (watch_first <= timed_close_cycle)
      fail($sformatf("fit of slot 30 ended in cycle %0d, before the breaks meant to run beside it (%0d)",
                     watch_first, timed_close_cycle));
    else if (last_close_cycle <= watch_first)
      fail("no order break after the fit of slot 30");

    wait_fits(1);
    expect_entry(30, entry);
    check_counters();
  endtask

  task automatic run_workload();
    logic [31:0] capability;
    longint      span_a;
    longint      span_b;
    int          iterations_a;
    int          iterations_b;
    int          lanes;
    longint      difference;
    int          budget;

    watchdog_cycles = 800000;
    power_on_reset();
    expect_read(REG_ID, 32'h524C_5401);
    read_ok(REG_CAPABILITY, capability);
    if (capability !== 32'h0020_4084)
      fail($sformatf("CAPABILITY reads %08h, expected 00204084 at the default parameters", capability));
    lanes = int'(capability[3:0]);

    // sustained traffic with lookups alongside
    lookup_rate       = 25;
    rsp_ready_percent = 100;
    stall_window      = 1'b1;
    min_beats_queued  = 256;
    replay_case("workload", 1'b0, span_a, iterations_a);
    stall_window      = 1'b0;
    lookup_rate       = 0;
    if (min_beats_queued >= 4 && stall_cycles != 0)
      fail($sformatf("%0d stall cycles with samples of at least four beats", stall_cycles));

    // iteration period from two fixed iteration counts
    both_resets();
    replay_case("iteration_a", 1'b1, span_a, iterations_a);
    both_resets();
    replay_case("iteration_b", 1'b1, span_b, iterations_b);
    difference = span_b - span_a;
    if (span_a < 0 || span_b < 0 || iterations_b <= iterations_a) begin
      fail($sformatf("iteration period not measured (%0d cycles at %0d, %0d cycles at %0d iterations)",
                     span_a, iterations_a, span_b, iterations_b));
      difference = 0;
      iterations_b = iterations_a + 1;
    end
    note($sformatf("closing sample to new entry: %0d cycles at %0d iterations, %0d at %0d",
                   span_a, iterations_a, span_b, iterations_b));
    budget = lanes > 0 ? 512 / lanes + 48 : 0;
    if (difference > longint'(budget * (iterations_b - iterations_a)))
      fail($sformatf("iteration takes %0.2f cycles, budget %0d", real'(difference) / (iterations_b - iterations_a), budget));

    run_order_discards();

    $display("FIGURE stream_stall_cycles %0d", stall_cycles);
    if (difference % (iterations_b - iterations_a) == 0)
      $display("FIGURE iteration_cycles %0d", difference / (iterations_b - iterations_a));
    else
      $display("FIGURE iteration_cycles %0.2f", real'(difference) / (iterations_b - iterations_a));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE lookup_latency_cycles %0d", lookup_latency_max);
    if (lookup_latency_checked == 0)
      fail("no uncontended lookup latency measured");
  endtask

  // ==========================================================================
  // Run: replay of model cases
  // ==========================================================================

  task automatic run_replay();
    string  names [$];
    string  name;
    longint span;
    int     iterations;

    watchdog_cycles = 1500000;
    name = "";
    for (int i = 0; i <= case_list.len(); i++)
      if (i == case_list.len() || case_list[i] == ",") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(case_list[i])};
      end
    if (names.size() == 0)
      fail("no cases named, use +cases=NAME,NAME");

    power_on_reset();
    foreach (names[i]) begin
      if (i > 0)
        both_resets();
      lookup_rate        = 20;
      rsp_ready_percent  = 80;
      stream_gap_percent = 10;
      replay_case(names[i], 1'b0, span, iterations);
      lookup_rate        = 0;
      rsp_ready_percent  = 100;
      stream_gap_percent = 0;
      wait_cycles(20);
      if (errors != 0)
        break;
    end
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  function automatic bit in_queue(longint value, longint list [$]);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // A request in the first cycle of ready high after the core reset.
  task automatic check_first_accepts();
    if (!in_queue(stream_up_cycle, stream_rise_accept))
      fail($sformatf("no stream beat accepted in cycle %0d, the first with s_axis_tready high", stream_up_cycle));
    if (!in_queue(lookup_up_cycle, lookup_rise_accept))
      fail($sformatf("no lookup accepted in cycle %0d, the first with lookup_req_ready high", lookup_up_cycle));
  endtask

  task automatic background_traffic(input int first_channel, input int last_channel);
    for (int channel = first_channel; channel <= last_channel; channel++)
      queue_sweep(8 + channel, channel, chance(50) ? SHAPE_A : SHAPE_B, 0, random_range(40, 63));
  endtask

  task automatic run_core_reset();
    logic [63:0] reference;
    logic [31:0] value;
    longint      base;
    int          stop_step;
    int          core_delay;
    int          ring_delay;
    int          status;
    int          due_slot;
    int          last_step;

    watchdog_cycles = 700000;
    power_on_reset();
    commit();
    prime_channels();
    fit_sweep(1, 1, SHAPE_A, 1, reference);
    check_plausible(reference, 16, 1'b0, "reference fit");
    expect_write(REG_SLOT_GROUP + 7, 32'h155);
    expect_write(REG_IRQ_ENABLE, 32'h5);

    // --- mid-sweep, with lookups and other channels running
    note("core reset in mid-traffic and mid-sweep");
    lookup_rate = 90;
    lookup_hot  = '{1, 2, 12};
    stop_step   = random_range(30, 50);
    base        = closed_count[2];
    queue_sweep(2, 2, SHAPE_A, 0, stop_step);
    background_traffic(4, 7);
    while (closed_count[2] - base < stop_step)
      @(negedge clk);
    wait_cycles(random_range(0, 6));
    core_reset(16);
    wait_core_up();
    check_first_accepts();
    stream_drain();
    lookup_rate = 0;
    wait_cycles(16);
    count_without_snapshot();
    check_counters();
    expect_status_bit(STATUS_CONFIG_VALID, 1'b0, "a core reset alone clears the snapshot");
    expect_read(REG_SLOT_GROUP + 7, 32'h155);
    expect_read(REG_IRQ_ENABLE, 32'h5);
    scan_table();

    // the rest of the sweep finds the slot idle
    commit();
    if (channel_fresh(2)) begin
      count(DISCARD_RESET);
      count(DISCARD_IDLE, 62 - stop_step);
    end else begin
      count(DISCARD_IDLE, 63 - stop_step);
    end
    queue_sweep(2, 2, SHAPE_A, stop_step + 1, 63);
    stream_drain();
    fit_expect(2, 2, SHAPE_A, 2, reference);
    check_counters();

    // --- stream paused mid-page
    note("core reset during a stream pause mid-page");
    lane_limit[9] = 3;
    queue_sample(9, 0, 9, 8, 1800);
    while (!(lane_open[9] && lane_beat[9] == 3))
      @(negedge clk);
    wait_cycles(random_range(2, 40));
    core_reset(16);
    wait_core_up();
    lane_limit[9] = 1024;
    stream_drain();
    count_without_snapshot();
    check_counters();
    commit();
    fit_expect(9, 9, SHAPE_A, 9, reference);
    check_counters();

    // --- long reset with a commit pending
    note("long core reset with a commit pending");
    expect_write(REG_MAX_ITER, 31);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    prime_channels(3, 3);
    sweep(3, 3, SHAPE_A);
    expect_write(REG_MAX_ITER, 16);
    expect_write(REG_CONV_THRESHOLD, 32'h40);
    command(CMD_COMMIT);
    expect_status_bit(STATUS_COMMIT_PENDING, 1'b1, "a commit waits for the fit in progress");
    fork
      core_reset(800);
      begin
        wait_cycles(40);
        expect_read(REG_COUNTER + SAMPLES_ACCEPTED, 0, ST_CORE_DOWN);
        read_status(value);
        if (value[STATUS_CORE_READY] || !value[STATUS_COMMIT_PENDING])
          fail($sformatf("STATUS %08h during a core reset with a commit pending", value));
        expect_read(REG_SLOT_GROUP + 7, 32'h155);
        expect_write(REG_IRQ_ENABLE, 32'h4);
      end
    join
    wait_core_up();
    wait_status(32'h6, 32'h2, "the pending commit taken after the initialization", 20000);
    check_counters();
    scan_table();
    prime_channels(3, 3);
    fit_expect(3, 3, SHAPE_A, 3, reference);
    check_counters();

    // --- both resets, one of them cutting a ring frame
    note("both resets during a ring frame and traffic");
    lookup_rate = 60;
    lookup_hot  = '{2, 12, 13};
    background_traffic(4, 7);
    wait_cycles(random_range(100, 400));
    core_delay = random_range(30, 120);
    ring_delay = random_range(1, 5);
    fork
      begin
        ring_acquire();
        ring_frame_start = -1;
        push_frame(NODE_ID, 8'h02, 8'(REG_SLOT_GROUP + 7), 32'h2AA);
        push_idle();
        while (ring_frame_start < 0)
          @(negedge ring_clk);
        wait_ring_cycles(ring_delay);
        ring_reset(8);
        ring_tx.delete();
        ring_start_at = ring_first_take();
        ring_lock = 1'b0;
        command(CMD_COMMIT, ST_CORE_DOWN);
      end
      begin
        wait_cycles(core_delay);
        core_reset(16);
      end
    join
    wait_core_up();
    check_first_accepts();
    stream_drain();
    lookup_rate = 0;
    wait_cycles(16);
    count_without_snapshot();
    check_counters();
    read_status(value);
    if (value[5:0] !== 6'h01)
      fail($sformatf("STATUS %08h after both resets, expected 00000001", value));
    expect_read(REG_SLOT_GROUP + 7, 32'h7);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_MAX_ITER, 32'd16);
    scan_table();
    commit();
    prime_channels(2, 2);
    fit_expect(2, 2, SHAPE_A, 2, reference);
    check_counters();

    // --- corrected errors across a core reset alone
    note("corrected-error interrupt across a core reset");
    corrected_sweep(2, 2, 2, reference);
    corrected_sweep(2, 2, 2, reference);
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after two corrected errors were acknowledged");
    expect_corrected(1'b0, 1'b1, "after two corrected errors were acknowledged");
    fork
      core_reset(400);
      begin
        wait_cycles(40);
        reg_read(REG_IRQ_CORRECTED, value, status);
        if (status != ST_OK || !value[1])
          fail($sformatf("IRQ_CORRECTED read during a core reset answered status %0d, %08h, expected status 0 and bit 1 set",
                         status, value));
      end
    join
    wait_core_up();
    check_counters();
    expect_corrected(1'b0, 1'b1, "after a core reset, which clears ERR_CORRECTED and the acknowledged value");
    check_irq(1'b0, "after a core reset cleared ERR_CORRECTED");
    commit();
    prime_channels(2, 2);
    corrected_sweep(2, 2, 2, reference);
    expect_corrected(1'b1, 1'b1, "after the first corrected error since the core reset");
    check_irq(1'b1, "with a corrected error pending and enabled");
    write_corrected(CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged and bit 1 cleared");
    expect_corrected(1'b0, 1'b0, "after the acknowledgement with bit 1 cleared");

    // --- every slot filling and one due
    note("core reset with every slot filling and one due");
    due_slot = random_range(0, 31);
    expect_write(REG_MAX_ITER, 31);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    prime_channels();
    for (int slot = 0; slot < 32; slot++)
      if (slot != due_slot) begin
        last_step = random_range(0, 62);
        zero_samples(slot, slot % 16, 0, last_step);
        count(SAMPLES_ACCEPTED, last_step + 1);
      end
    queue_sweep(due_slot, due_slot % 16, SHAPE_A, 0, 62);
    stream_drain();

    // A fit of 31 iterations lasts more than 5,000 cycles, so the due slot
    // is still busy for the sample after its sweep and at the reset.
    queue_sweep(due_slot, due_slot % 16, SHAPE_A, 63, 63);
    queue_sample(due_slot, 0, due_slot % 16, 4, 0);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(DISCARD_BUSY);
    check_counter(SAMPLES_ACCEPTED);
    check_counter(DISCARD_BUSY);
    core_reset(16);
    wait_core_up();

    // step 0 of every slot accepted
    commit();
    prime_channels();
    for (int slot = 0; slot < 32; slot++)
      queue_sample(slot, 0, slot % 16, 1, 0);
    stream_drain();
    count(SAMPLES_ACCEPTED, 32);
    wait_cycles(16);
    check_counters();
  endtask

  // ==========================================================================
  // Run: ring reset
  // ==========================================================================

  // Every register that the host can write, with its reset value and mask.
  function automatic int writable_count();
    return 4 + 8 + 7 + 32 + 1;
  endfunction

  function automatic void writable(int index, output int address, output logic [31:0] reset_value,
                                   output logic [31:0] mask);
    if (index == 0) begin address = REG_MIN_SWEEPS;     reset_value = 1;      mask = 32'hF;      end
    else if (index == 1) begin address = REG_MAX_ITER;  reset_value = 16;     mask = 32'h1F;     end
    else if (index == 2) begin address = REG_CONV_THRESHOLD; reset_value = 32'h40; mask = 32'hFFFF; end
    else if (index == 3) begin address = REG_INIT_VARIANCE;  reset_value = 32'h1000; mask = 32'h3F_FFFF; end
    else if (index < 12) begin
      address     = REG_INIT_MEAN + index - 4;
      reset_value = (4 + 8 * (index - 4)) * 1024;
      mask        = 32'hFFFF;
    end else if (index < 19) begin
      address     = REG_NOMINAL + index - 12;
      reset_value = (8 + 8 * (index - 12)) * 4;
      mask        = 32'hFF;
    end else if (index < 51) begin
      address     = REG_SLOT_GROUP + index - 19;
      reset_value = index - 19;
      mask        = 32'h3FF;
    end else begin
      address     = REG_IRQ_ENABLE;
      reset_value = 0;
      mask        = 32'hF;
    end
  endfunction

  task automatic check_register_defaults();
    int          address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    expect_read(REG_ID, 32'h524C_5401);
    expect_read(REG_CAPABILITY, 32'h0020_4084);
    for (int i = 0; i < writable_count(); i++) begin
      writable(i, address, reset_value, mask);
      expect_read(address, reset_value);
    end
  endtask

  // Writes every register but IRQ_ENABLE with random data, so the read back
  // also checks its mask.
  task automatic write_register_pattern();
    int          address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] data;
    for (int i = 0; i < writable_count() - 1; i++) begin
      writable(i, address, reset_value, mask);
      data = random32();
      if ((data & mask) == reset_value)
        data = data ^ 32'h1;
      expect_write(address, data);
      expect_read(address, data & mask);
    end
  endtask

  task automatic run_ring_reset();
    logic [63:0] reference;
    logic [63:0] entry;
    logic [63:0] reply;
    logic [31:0] value;
    bit          returned;
    longint      start;
    int          cut;

    watchdog_cycles = 4000000;
    power_on_reset();
    check_register_defaults();
    expect_write(REG_MAX_ITER, 5);
    expect_write(REG_CONV_THRESHOLD, 0);
    expect_write(REG_SLOT_GROUP + 3, 32'h123);
    commit();
    prime_channels();
    fit_sweep(1, 1, SHAPE_A, 1, reference);
    check_plausible(reference, 5, 1'b1, "reference fit at five iterations");

    // --- ring reset alone during a fit
    note("ring reset during a fit");
    write_register_pattern();
    table_change(32'h123, reference);
    sweep(3, 3, SHAPE_A);
    wait_cycles(random_range(50, 500));
    ring_reset(8);
    check_register_defaults();
    wait_status(32'h7, 32'h3, "snapshot kept across a ring reset", 2000);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(32'h123, reference);
    expect_entry(3, '0);
    sweep(3, 3, SHAPE_A);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(3, '0);

    // --- ring reset with a commit pending
    note("ring reset with a commit pending");
    expect_write(REG_MAX_ITER, 12);
    expect_write(REG_SLOT_GROUP + 3, 32'h124);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    table_unknown(4);
    sweep(4, 4, SHAPE_A);
    expect_write(REG_SLOT_GROUP + 3, 32'h125);
    command(CMD_COMMIT);
    read_status(value);
    if (!value[STATUS_COMMIT_PENDING])
      fail($sformatf("STATUS %08h, a commit during a 12-iteration fit is still pending", value));
    ring_reset(8);
    read_status(value);
    if (value[5:0] !== 6'h03)
      fail($sformatf("STATUS %08h after a ring reset cancelled a commit, expected 00000003", value));
    wait_fits(counter_expect[FITS_DONE] + 1);
    learn_entry(4, entry);
    check_plausible(entry, 12, 1'b1, "fit at twelve iterations");
    fit_expect(3, 3, SHAPE_A, 32'h124, entry);
    expect_entry(32'h125, '0);
    expect_entry(3, '0);

    // --- frame cut by a ring reset, then frames from the first cycle
    note("ring reset cutting a frame");
    for (int round = 0; round < 3; round++) begin
      ring_acquire();
      ring_frame_start = -1;
      push_frame(NODE_ID, 8'h02, 8'(REG_IRQ_ENABLE), 32'hF);
      push_idle();
      while (ring_frame_start < 0)
        @(negedge ring_clk);
      cut = random_range(0, 6);
      wait_ring_cycles(cut);
      ring_reset(8);
      ring_start_at = ring_first_take() + round;
      ring_lock = 1'b0;
      expect_read(REG_ID, 32'h524C_5401);
      expect_read(REG_IRQ_ENABLE, 32'h0);
      expect_write(REG_NOMINAL + 2, 32'h5A);
      expect_read(REG_NOMINAL + 2, 32'h5A);
    end

    // a byte one cycle before the first taken one is dropped
    ring_reset(8);
    ring_acquire();
    ring_start_at    = ring_first_take() - 1;
    ring_frame_start = -1;
    push_frame(NODE_ID, 8'h01, 8'(REG_ID), 32'h0);
    push_idle();
    ring_collect(reply, returned);
    if (returned)
      fail("a frame presented one cycle before the node takes input was returned whole");
    ring_lock = 1'b0;
    expect_read(REG_ID, 32'h524C_5401);

    // --- interrupt across a ring reset
    note("interrupt across a ring reset");
    expect_write(REG_MAX_ITER, 20);
    commit();
    queue_sweep(5, 5, SHAPE_A);
    queue_sample(5, 0, 5, 4, 100);
    queue_sample(5, 1, 5, 4, 200);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(DISCARD_BUSY, 2);
    check_counter(DISCARD_BUSY);
    expect_read(REG_IRQ_STATUS, 32'h1);
    expect_write(REG_IRQ_ENABLE, 32'h1);
    wait_ring_cycles(4);
    if (!irq)
      fail("irq low with IRQ_STATUS and IRQ_ENABLE bit 0 set");
    expect_write(REG_IRQ_ACK, 32'h1);
    expect_read(REG_IRQ_STATUS, 32'h0);
    wait_ring_cycles(4);
    if (irq)
      fail("irq high after IRQ_ACK");
    expect_write(REG_IRQ_ENABLE, 32'h1);
    ring_reset(8);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h1);
    expect_write(REG_IRQ_ENABLE, 32'h1);
    wait_ring_cycles(4);
    if (!irq)
      fail("irq low after a ring reset left DISCARD_BUSY unacknowledged");
    expect_write(REG_IRQ_ACK, 32'h1);
    wait_ring_cycles(4);
    if (irq)
      fail("irq high after IRQ_ACK");
    wait_fits(counter_expect[FITS_DONE] + 1);
    check_counters();

    // --- corrected errors across a ring reset alone
    note("corrected-error interrupt across a ring reset");
    expect_corrected(1'b0, 1'b0, "before any corrected error");
    fit_sweep(6, 6, SHAPE_A, 6, entry);
    corrected_sweep(6, 6, 6, entry);
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "with the corrected error acknowledged");
    expect_corrected(1'b0, 1'b1, "after the acknowledgement");
    ring_reset(8);
    expect_corrected(1'b1, 1'b0, "after a ring reset alone with ERR_CORRECTED at 1");
    check_irq(1'b0, "after a ring reset, which clears IRQ_CORRECTED bit 1");
    write_corrected(CORRECTED_ENABLE, 1'b1, "with the corrected error pending again and enabled");
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged");
    write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
    check_counters();

    // --- core and ring resets overlapping across the status mirror
    // The two seeds share the sweeps to keep each run short.
    mirror_sweep(1'b1, seed % 2 == 1, seed % 2 == 0, 1'b0);
  endtask

  // ==========================================================================
  // Run: resets against the command handshake
  // ==========================================================================

  localparam int SWEEP_SPAN_NS = 150;

  function automatic void zero_samples(int slot, int channel, int first, int last);
    for (int step = first; step <= last; step++)
      queue_sample(slot, step, channel, 1, 0, step == 63);
  endfunction

  // Sends a command frame and asserts one reset offset_ns after the falling
  // ring edge that drives its last byte. The random wait before it moves the
  // frame against the status mirror, which crosses the clocks continuously.
  task automatic command_then_reset(input logic [31:0] word, input bit core_side, input real offset_ns);
    wait_ring_cycles(random_range(0, 15));
    ring_acquire();
    ring_frame_start = -1;
    push_frame(NODE_ID, 8'h02, 8'(REG_COMMAND), word);
    push_idle();
    while (ring_frame_start < 0)
      @(negedge ring_clk);
    while (ring_cycle < ring_frame_start + 7)
      @(negedge ring_clk);
    if (core_side)
      core_reset(16, offset_ns);
    else
      ring_reset(8, offset_ns);
    ring_lock = 1'b0;
  endtask

  // Both slots' fits write the entry of a failed first iteration, so the
  // groups that hold it show which snapshot was used.
  task automatic sweep_commit(input bit core_side, input real offset_ns, input int index);
    int          old_a;
    int          old_b;
    int          new_a;
    int          new_b;
    logic [31:0] value;
    int          groups [$];
    logic [63:0] values [$];
    bit          old_used;
    bit          new_used;

    prime_channels(2, 4);
    old_a = 32'h100 + 4 * index;
    old_b = old_a + 1;
    new_a = old_a + 2;
    new_b = old_a + 3;
    expect_write(REG_SLOT_GROUP + 20, old_a);
    expect_write(REG_SLOT_GROUP + 21, old_b);
    commit();
    expect_write(REG_SLOT_GROUP + 20, new_a);
    expect_write(REG_SLOT_GROUP + 21, new_b);
    command_then_reset(CMD_COMMIT, core_side, offset_ns);

    if (core_side) begin
      wait_core_up();
      wait_command_done(20000);
      expect_read(REG_SLOT_GROUP + 20, new_a);
      commit();
      expect_status_bit(STATUS_CONFIG_VALID, 1'b1, "snapshot after the next commit");
      prime_channels(2, 4);
      table_change(new_a, ENTRY_FAILED_FIRST);
      table_change(new_b, ENTRY_FAILED_FIRST);
    end else begin
      wait_command_done(20000);
      read_status(value);
      if (!value[STATUS_CONFIG_VALID])
        fail($sformatf("STATUS %08h, snapshot lost by a ring reset", value));
      expect_read(REG_SLOT_GROUP + 20, 20);
      table_unknown(old_a);
      table_unknown(old_b);
      table_unknown(new_a);
      table_unknown(new_b);
    end

    zero_samples(20, 2, 0, 63);
    zero_samples(21, 3, 0, 63);
    stream_drain();
    count(SAMPLES_ACCEPTED, 128);
    count(FITS_FAILED, 2);
    wait_fits(counter_expect[FITS_DONE] + 2);
    groups = '{old_a, old_b, new_a, new_b, 20, 21};
    lookup_batch(groups, values);
    if (values.size() == 6) begin
      old_used = values[0] === ENTRY_FAILED_FIRST && values[1] === ENTRY_FAILED_FIRST
                 && values[2] === '0 && values[3] === '0;
      new_used = values[2] === ENTRY_FAILED_FIRST && values[3] === ENTRY_FAILED_FIRST
                 && values[0] === '0 && values[1] === '0;
      if (!(core_side ? new_used : old_used || new_used) || values[4] !== '0 || values[5] !== '0)
        fail($sformatf("%s reset %0.1f ns after a commit: groups %03h %03h %03h %03h 014 015 hold %016h %016h %016h %016h %016h %016h",
                       core_side ? "core" : "ring", offset_ns, old_a, old_b, new_a, new_b,
                       values[0], values[1], values[2], values[3], values[4], values[5]));
      for (int i = 0; i < 6; i++)
        table_expect(groups[i], values[i]);
    end

    // the next command
    commit();
    read_status(value);
    if (value[5:0] !== 6'h13)
      fail($sformatf("STATUS %08h after the commit that follows a %s reset %0.1f ns after a commit, expected 00000013",
                     value, core_side ? "core" : "ring", offset_ns));
  endtask

  task automatic sweep_discard(input bit core_side, input real offset_ns);
    int          cleared;
    logic [31:0] value;

    prime_channels(2, 4);
    zero_samples(22, 4, 0, 9);
    stream_drain();
    count(SAMPLES_ACCEPTED, 10);
    command_then_reset(CMD_DISCARD | (22 << 4), core_side, offset_ns);

    if (core_side) begin
      wait_core_up();
      wait_command_done(20000);
      read_status(value);
      if (value[5:4] !== 2'd1)
        fail($sformatf("STATUS %08h, a discard %0.1f ns before a core reset did not end done", value, offset_ns));
      check_counter(SLOTS_DISCARDED);
      commit();
      prime_channels(4, 4);
      zero_samples(22, 4, 10, 63);
      stream_drain();
      count(DISCARD_IDLE, 54);
    end else begin
      wait_command_done(20000);
      read_counter(SLOTS_DISCARDED, cleared);
      cleared -= counter_expect[SLOTS_DISCARDED];
      if (cleared != 0 && cleared != 1)
        fail($sformatf("SLOTS_DISCARDED rose by %0d after one discard", cleared));
      count(SLOTS_DISCARDED, cleared);
      zero_samples(22, 4, 10, 63);
      stream_drain();
      if (cleared == 1) begin
        count(DISCARD_IDLE, 54);
      end else begin
        count(SAMPLES_ACCEPTED, 54);
        count(FITS_FAILED);
        wait_fits(counter_expect[FITS_DONE] + 1);
      end
      commit();
    end
    check_counters();
  endtask

  // ==========================================================================
  // Status mirror across resets
  // ==========================================================================

  // The core copies are refreshed at least every 16 ring cycles, so 160 clk
  // cycles of offset pass every phase of any mirror transfer.
  localparam int MIRROR_SPAN     = COPY_REFRESH * 10;
  localparam int MIRROR_SLOT     = 23;
  localparam int MIRROR_CHANNEL  = 2;
  localparam int PENDING_SLOT    = 22;
  localparam int PENDING_CHANNEL = 4;
  localparam int RESULT_DONE     = 1;
  localparam int RESULT_REFUSED  = 2;

  // The node has seen core_ready fall by the fourth ring cycle after rst_n
  // falls (three clk cycles of the core pipeline, then two ring stages). A
  // read issued from then on is executed later still.
  localparam int CORE_SEEN_RING  = 4;

  int counter_armed    [COUNTERS];
  int mirror_cases     = 0;
  int mirror_reads     = 0;
  int mirror_rotation  = 0;
  bit mirror_reset_due = 1'b0;

  // +irq_unchecked leaves irq unjudged across the resets, so that a design
  // whose copies are wrong can be shown to fail the reads alone. No listed
  // run sets it.
  bit irq_unchecked    = 1'b0;

  // Raises every interrupt cause, then enables and acknowledges all of them,
  // so that each acknowledged value is non-zero and nothing is pending. The
  // discard sent while slot 23 is being fitted is refused, which leaves
  // REFUSED as the last result. Slot 22 is left filling. The acknowledgement
  // follows the FITS_DONE read that shows the fit, so it takes the copy that
  // holds every count, and check_all reads all counters first.
  task automatic arm_every_cause(input bit check_all);
    logic [31:0] value;

    irq_low_reason = "";
    commit();
    prime_channels(MIRROR_CHANNEL, PENDING_CHANNEL);

    // corrected error read by the update of step 4, double error by step 12
    inject(WORD_POSITIONS + 9);
    zero_samples(MIRROR_SLOT, MIRROR_CHANNEL, 0, 7);
    stream_drain();
    wait_cycles(UPDATE_CYCLES);
    inject(WORD_POSITIONS + 2, WORD_POSITIONS + 20);
    zero_samples(MIRROR_SLOT, MIRROR_CHANNEL, 8, 63);
    queue_sample(MIRROR_SLOT, 5, MIRROR_CHANNEL, 1, 0);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(DISCARD_BUSY);
    count(ERR_CORRECTED);
    count(ERR_UNCORRECTABLE);
    count(FITS_FAILED);

    // refused discard
    command(CMD_DISCARD | (MIRROR_SLOT << 4));
    wait_command_done();
    read_status(value);
    if (value[5:4] !== 2'(RESULT_REFUSED))
      fail($sformatf("STATUS %08h, the discard of slot %0d during its fit was not refused", value, MIRROR_SLOT));
    wait_fits(counter_expect[FITS_DONE] + 1);

    zero_samples(PENDING_SLOT, PENDING_CHANNEL, 0, 9);
    stream_drain();
    count(SAMPLES_ACCEPTED, 10);
    if (check_all)
      check_counters();

    // every cause enabled and acknowledged
    expect_write(REG_IRQ_ENABLE, 32'hF);
    expect_write(REG_IRQ_ACK, 32'hF);
    expect_write(REG_IRQ_CORRECTED, CORRECTED_ENABLE | CORRECTED_ACK);
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
    check_irq(1'b0, "with every cause acknowledged");
    for (int i = 0; i < COUNTERS; i++)
      counter_armed[i] = counter_expect[i];
  endtask

  // Sends a discard of the filling slot and asserts a core reset core_ns
  // after the falling ring edge that drives the frame's last byte, and with
  // ring_side a ring reset ring_ns after that edge. The frame's status is -1
  // when the ring reset cut its reply.
  task automatic discard_then_resets(input real core_ns, input int core_length, input bit ring_side,
                                     input real ring_ns, output int frame_status);
    logic [63:0] reply;
    bit          returned;

    wait_ring_cycles(random_range(0, 15));
    ring_acquire();
    ring_frame_start = -1;
    push_frame(NODE_ID, 8'h02, 8'(REG_COMMAND), CMD_DISCARD | (PENDING_SLOT << 4));
    push_idle();
    while (ring_frame_start < 0)
      @(negedge ring_clk);
    while (ring_cycle < ring_frame_start + 7)
      @(negedge ring_clk);
    fork
      core_reset(core_length, core_ns);
      if (ring_side)
        ring_reset(8, ring_ns);
    join
    ring_collect(reply, returned);
    frame_status = returned && reply[15] ? int'(reply[14:12]) : -1;
    if (ring_side) begin
      ring_tx.delete();
      ring_start_at = ring_first_take();
    end
    ring_lock = 1'b0;
  endtask

  // Reads STATUS, the interrupt registers and the counter copies back to
  // back from the end of the resets until the core is up, the command is
  // done and five more reads have been made. From CORE_SEEN_RING cycles
  // after rst_n fell, or once a read has shown the core down, every copy
  // must be that of the cleared core. Before that a copy may still hold its
  // armed value. live is set for a discard that the node accepted and no
  // ring reset cancelled, which must end with its own result.
  task automatic poll_mirror(input longint first_ring, input bit live, input int result_after, input string what);
    int          addresses [10];
    int          address;
    int          index;
    int          after;
    int          status;
    logic [31:0] value;
    longint      start;
    bit          late;
    bit          seen;
    bit          ready_before;
    bit          pending;
    bit          up;

    addresses = '{REG_STATUS, REG_IRQ_STATUS, REG_COUNTER + DISCARD_BUSY, REG_STATUS,
                  REG_COUNTER + ERR_UNCORRECTABLE, REG_IRQ_CORRECTED, REG_COUNTER + FITS_FAILED,
                  REG_STATUS, REG_COUNTER + ERR_CORRECTED, REG_COUNTER + mirror_rotation};
    start   = cycle;
    index   = 0;
    after   = 0;
    seen    = 1'b0;
    up      = 1'b0;
    pending = live;
    while (after < 5) begin
      address      = addresses[index % 10];
      index++;
      late         = ring_cycle >= first_ring + CORE_SEEN_RING;
      ready_before = core_up && !mirror_reset_due;
      if (up)
        after++;
      reg_read(address, value, status);
      mirror_reads++;
      if (address == REG_STATUS) begin
        if (status != ST_OK) begin
          fail($sformatf("STATUS read answered status %0d, %s", status, what));
        end else begin
          if (!value[STATUS_CORE_READY])
            seen = 1'b1;
          if ((late || seen) && value[STATUS_CONFIG_VALID])
            fail($sformatf("STATUS %08h, config_valid set after a core reset and before a commit, %s", value, what));
          if (value[STATUS_COMMIT_PENDING])
            fail($sformatf("STATUS %08h, commit_pending with no commit sent, %s", value, what));
          if (value[STATUS_COMMAND_PENDING]) begin
            if (!pending)
              fail($sformatf("STATUS %08h, a command pending where none can be, %s", value, what));
            else if (value[5:4] !== 2'(RESULT_REFUSED))
              fail($sformatf("STATUS %08h, last_result changed while the discard was pending, %s", value, what));
          end else begin
            pending = 1'b0;
            if (value[5:4] !== 2'(result_after))
              fail($sformatf("STATUS %08h, expected last_result %0d, %s", value, result_after, what));
            if (value[STATUS_CORE_READY] && ready_before)
              up = 1'b1;
          end
        end
      end else if (address >= REG_COUNTER) begin
        if (status == ST_CORE_DOWN)
          seen = 1'b1;
        else if (status != ST_OK)
          fail($sformatf("read of counter %0d answered status %0d, %s", address - REG_COUNTER, status, what));
        else if ((late || seen) ? value != 0 : value != 0 && value != 32'(counter_armed[address - REG_COUNTER]))
          fail($sformatf("counter %0d copy reads %0d, expected %s, %s", address - REG_COUNTER, value,
                         late || seen ? "0 after the core reset" : $sformatf("%0d or 0", counter_armed[address - REG_COUNTER]),
                         what));
      end else if (address == REG_IRQ_STATUS) begin
        if (status != ST_OK || value !== 32'h0)
          fail($sformatf("IRQ_STATUS reads %08h (status %0d) with no cause since the acknowledgement, %s",
                         value, status, what));
      end else begin
        if (status != ST_OK || value[0] || value[1] !== corrected_shadow)
          fail($sformatf("IRQ_CORRECTED reads %08h (status %0d), expected %08h, %s", value, status,
                         corrected_shadow ? CORRECTED_ENABLE : 32'h0, what));
      end
      if (cycle - start > 40000) begin
        fail($sformatf("core not up or discard not done 40000 cycles after the reset, %s", what));
        break;
      end
    end
  endtask

  // One reset of the sweeps: every cause armed, a discard pending, then the
  // resets, and with second_at a second core reset that many clk cycles
  // after the release of the first.
  task automatic mirror_case(input int core_offset, input int core_length, input bit ring_side,
                             input int second_at, input bit check_all);
    real         core_ns;
    real         ring_ns;
    int          frame_status;
    bit          live;
    int          result_after;
    longint      first_ring;
    string       what;
    logic [31:0] value;

    arm_every_cause(check_all);
    core_ns = core_offset * clk_period_ns;
    ring_ns = core_ns + random_range(-80, int'(core_length * clk_period_ns));
    if (ring_ns < 0.0)
      ring_ns = 0.0;
    what = $sformatf("core reset of %0d cycles at %0.0f ns", core_length, core_ns);
    if (ring_side)
      what = {what, $sformatf(" and ring reset at %0.0f ns", ring_ns)};
    if (second_at >= 0)
      what = {what, $sformatf(", again %0d cycles after its release", second_at)};
    if (!irq_unchecked)
      irq_low_reason = {"with every cause acknowledged, ", what};
    mirror_reset_due = second_at >= 0;
    discard_then_resets(core_ns, core_length, ring_side, ring_ns, frame_status);
    first_ring   = core_assert_ring;
    live         = !ring_side && frame_status == ST_OK;
    result_after = ring_side ? 0 : live ? RESULT_DONE : RESULT_REFUSED;

    // Every cause enabled again once the node has seen the core reset, so
    // the copies it takes from then on must be zero.
    if (ring_side) begin
      expect_read(REG_IRQ_ENABLE, 32'h0);
      read_status(value);
      if (value[5:1] !== 5'd0)
        fail($sformatf("STATUS %08h after a ring reset and a core reset, expected 00000000 or 00000001, %s", value, what));
      expect_write(REG_IRQ_ENABLE, 32'hF);
      expect_write(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
    end

    if (second_at >= 0) begin
      fork
        begin
          while (cycle < core_release_cycle + second_at)
            @(negedge clk);
          core_reset(16, 0.25 * clk_period_ns);
          mirror_reset_due = 1'b0;
        end
        poll_mirror(first_ring, live, result_after, what);
      join
    end else begin
      poll_mirror(first_ring, live, result_after, what);
    end
    wait_core_up(1'b0);
    mirror_cases++;
    mirror_rotation = (mirror_rotation + 1) % COUNTERS;
  endtask

  // Core resets asserted at every clk cycle over MIRROR_SPAN at the minimum
  // length, then of lengths 17 to 176 cycles, so that the release and the
  // end of the initialization pass every phase of a transfer, then a second
  // reset at every cycle from 16 before to 143 after the end of the first
  // one's initialization. Each sweep stops at its first failure, and runs
  // even when an earlier part of the run has failed.
  task automatic mirror_sweep(input bit ring_side, input bit offsets, input bit lengths, input bit seconds);
    int    first_case;
    int    first_errors;
    string resets;
    first_case    = mirror_cases;
    first_errors  = errors;
    resets        = ring_side ? "core and ring resets" : "core resets";
    irq_unchecked = $test$plusargs("irq_unchecked");
    if (offsets) begin
      note({resets, " at every cycle across the status mirror"});
      for (int offset = 0; offset < MIRROR_SPAN && errors == first_errors; offset++)
        mirror_case(offset, 16, ring_side, -1, offset == 0);
    end
    if (lengths) begin
      note({resets, " of every length across the status mirror"});
      for (int length = 17; length < 17 + MIRROR_SPAN && errors == first_errors; length++)
        mirror_case(random_range(0, MIRROR_SPAN - 1), length, ring_side, -1, length == 17);
    end
    if (seconds) begin
      note("second core reset across the end of the initialization");
      for (int at = INIT_CYCLES - 16; at < INIT_CYCLES - 16 + MIRROR_SPAN && errors == first_errors; at++)
        mirror_case(random_range(0, MIRROR_SPAN - 1), 16, 1'b0, at, at == INIT_CYCLES - 16);
    end
    note($sformatf("%0d resets against the status mirror, %0d reads", mirror_cases - first_case, mirror_reads));
  endtask

  task automatic run_reset_sweep();
    int index;

    watchdog_cycles = 8000000;
    power_on_reset();
    commit();
    prime_channels(2, 4);
    // The core side moves in steps of one clk cycle. A ring reset acts on
    // the next ring edge, so one offset per ring cycle covers that side.
    index = 0;
    for (int side = 1; side >= 0; side--) begin
      note($sformatf("%s reset against the command handshake", side ? "core" : "ring"));
      for (int offset = side ? 0 : 2; offset <= SWEEP_SPAN_NS && errors == 0; offset += side ? 1 : 10) begin
        sweep_commit(side[0], real'(offset), index);
        sweep_discard(side[0], real'(offset));
        index++;
      end
    end

    mirror_sweep(1'b0, 1'b1, 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Run: histogram errors
  // ==========================================================================

  // Sends a sweep with an error injected into the row write of one step.
  task automatic sweep_with_injection(input int slot, input int channel, input int step,
                                      input int bit_a, input int bit_b = -1);
    if (step > 0) begin
      queue_sweep(slot, channel, SHAPE_A, 0, step - 1);
      stream_drain();
      wait_cycles(200);
    end
    inject(bit_a, bit_b);
    queue_sweep(slot, channel, SHAPE_A, step, 63);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
  endtask

  // Single errors at every bit of both words of a row, each read by exactly
  // one later update. The write of an even bin (bin[2] = 0) flips a bit of
  // the odd word, which the update four steps on reads as its own, or of the
  // even word, which that update rewrites as the other word of the row. The
  // write of an odd bin does the same for the update of the second sweep.
  localparam int WORD_POSITIONS = 39;

  function automatic int error_position(bit odd_bin, int index);
    int position;
    if (index >= 2 * WORD_POSITIONS)
      return -1;
    position = index % WORD_POSITIONS;
    if ((index < WORD_POSITIONS) != odd_bin)
      position += WORD_POSITIONS;
    return position;
  endfunction

  // Only the errors read in the update's own word are counted.
  task automatic sweeps_with_errors(input int slot, input int channel, input int round,
                                    output int counted);
    int index;
    int position;
    counted = 0;
    for (int step = 0; step < 64; step++) begin
      index    = 32 * round + 4 * (step / 8) + step % 4;
      position = error_position(step[2], index);
      if (position >= 0) begin
        stream_drain();
        wait_cycles(40);
        inject(position);
        if (index < WORD_POSITIONS)
          counted++;
      end
      queue_sample(slot, step, channel, shape_beats[SHAPE_A][step], shape_count[SHAPE_A][step], step == 63);
    end
    stream_drain();
    queue_sweep(slot, channel, SHAPE_A);
    stream_drain();
    count(SAMPLES_ACCEPTED, 128);
  endtask

  // ==========================================================================
  // Corrected-error interrupt
  // ==========================================================================

  // Cycles that an update may take from its closing beat to the read that
  // corrects an error, as the row bit test allows before each injection.
  localparam int UPDATE_CYCLES = 40;

  // Sweeps of 64 corrected errors each for the deep count, which keep the
  // errors run within the time of the reset sweep run.
  localparam int DEPTH_SWEEPS  = 64;

  task automatic expect_corrected(input bit pending, input bit enable, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    int          status;
    expected = (pending ? CORRECTED_PENDING : '0) | (enable ? CORRECTED_ENABLE : '0);
    reg_read(REG_IRQ_CORRECTED, value, status);
    if (status != ST_OK)
      fail($sformatf("read of IRQ_CORRECTED answered status %0d %s", status, what));
    else if (value !== expected)
      fail($sformatf("IRQ_CORRECTED reads %08h, expected %08h %s", value, expected, what));
  endtask

  task automatic write_corrected(input logic [31:0] data, input bit irq_expected, input string what);
    expect_write(REG_IRQ_CORRECTED, data);
    check_irq(irq_expected, what);
  endtask

  // A sweep of shape A whose step 0 row write flips a bit of bin 4, so the
  // update of step 4 corrects and counts it. Step 4 is the timed sample,
  // and irq_rise_cycle records the first cycle of irq high after it is
  // cleared here. The read of IRQ_CORRECTED is executed about ten ring
  // cycles after the refresh bound and must find bit 0 equal to pending.
  task automatic corrected_sweep(input int slot, input int channel, input int group,
                                 input logic [63:0] entry, input bit pending = 1'b1);
    longint      start;
    logic [31:0] value;
    table_change(group, entry);
    inject(WORD_POSITIONS + 9);
    irq_rise_cycle = -1;
    start = timed_close_cycle;
    // A loop of constant bounds is unrolled at every inlined call, so the
    // samples go through queue_sweep, whose bounds are arguments.
    queue_sweep(slot, channel, SHAPE_A, 0, 63, 4);
    while (timed_close_cycle == start)
      @(negedge clk);
    wait_cycles(UPDATE_CYCLES);
    wait_ring_cycles(COPY_REFRESH + 1);
    read_ok(REG_IRQ_CORRECTED, value);
    if (value[0] !== pending)
      fail($sformatf("IRQ_CORRECTED reads %08h after the refresh bound that follows a corrected error, expected bit 0 %0d",
                     value, pending));
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(ERR_CORRECTED);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(group, entry);
    check_counter(ERR_CORRECTED);
  endtask

  // The row write of every odd bin flips one bit in each word of its row.
  // It is the last write of that row in the sweep, so the first fit
  // iteration reads two single errors in every row and counts 64. Slot,
  // channel and group share one number.
  task automatic sweep_with_pair_errors(input int slot, input logic [63:0] entry);
    table_change(slot, entry);
    for (int step = 0; step < 64; step++) begin
      if (step % 8 >= 4) begin
        stream_drain();
        wait_cycles(UPDATE_CYCLES);
        inject(random_range(0, WORD_POSITIONS - 1), WORD_POSITIONS + random_range(0, WORD_POSITIONS - 1));
      end
      queue_sample(slot, step, slot, shape_beats[SHAPE_A][step], shape_count[SHAPE_A][step], step == 63);
    end
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(ERR_CORRECTED, 64);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(slot, entry);
    wait_ring_cycles(COPY_REFRESH);
    check_counter(ERR_CORRECTED);
  endtask

  // Each sweep's errors must show on irq and are acknowledged before the
  // next sweep.
  task automatic acknowledged_pair_sweeps(input int slot, input logic [63:0] entry, input int sweeps);
    for (int round = 0; round < sweeps; round++) begin
      sweep_with_pair_errors(slot, entry);
      check_irq(1'b1, $sformatf("with %0d corrected errors, the last 64 unacknowledged", counter_expect[ERR_CORRECTED]));
      write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0,
                      $sformatf("after IRQ_CORRECTED was acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
    end
  endtask

  // irq must rise after the timed sample has closed, within the update,
  // the refresh of the core copies and the irq register.
  function automatic void check_corrected_rise();
    longint bound;
    bound = UPDATE_CYCLES + longint'((COPY_REFRESH + 2) * 10.0 / clk_period_ns);
    if (irq_rise_cycle < 0)
      fail("irq did not rise after a corrected error with IRQ_CORRECTED bit 1 set");
    else if (irq_rise_cycle < timed_close_cycle || irq_rise_cycle > timed_close_cycle + bound)
      fail($sformatf("irq rose %0d cycles after the sample whose update counts the error, expected 0 to %0d",
                     irq_rise_cycle - timed_close_cycle, bound));
    else
      note($sformatf("irq rose %0d cycles after the sample whose update counts the error", irq_rise_cycle - timed_close_cycle));
  endfunction

  // The ring keeps bit 1 across a core reset.
  task automatic corrected_core_reset();
    core_reset(16);
    wait_core_up();
    check_counters();
    expect_corrected(1'b0, 1'b1, "after a core reset, which clears ERR_CORRECTED and the acknowledged value");
    check_irq(1'b0, "after a core reset cleared ERR_CORRECTED");
  endtask

  // Interrupt service of a driver written for release 1.0, which knows
  // IRQ_STATUS, IRQ_ENABLE and IRQ_ACK alone.
  task automatic legacy_irq_service();
    logic [31:0] value;
    int          rounds;
    read_ok(REG_IRQ_STATUS, value);
    rounds = 0;
    while (value != 0 && rounds < 8) begin
      if (value[31:4] != 0)
        fail($sformatf("IRQ_STATUS reads %08h, which has bits above bit 3", value));
      expect_write(REG_IRQ_ACK, 32'hF);
      read_ok(REG_IRQ_STATUS, value);
      rounds++;
    end
    if (value != 0)
      fail($sformatf("IRQ_STATUS still reads %08h after %0d acknowledgements of bits 0 to 3", value, rounds));
  endtask

  task automatic run_errors();
    logic [63:0] reference;
    logic [63:0] damaged;
    logic [63:0] doubled;
    logic [63:0] single;
    longint      span;
    int          iterations;
    int          counted;

    watchdog_cycles = 2000000;
    power_on_reset();
    lookup_rate = 20;
    replay_case("errors", 1'b0, span, iterations);
    lookup_rate = 0;

    both_resets();
    expect_write(REG_MAX_ITER, 8);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    prime_channels(1, 5);
    fit_sweep(1, 1, SHAPE_A, 1, reference);
    check_plausible(reference, 8, 1'b1, "reference fit at eight iterations");
    damaged = reference | (64'h1 << DAMAGED_BIT);
    expect_write(REG_IRQ_ENABLE, 32'h2);

    // Bits 33 and 37 are check bits of bin 59, written with bin 63, so the
    // data stays whole and only the fit reads meet the error.
    note("double error met by fit reads");
    table_change(2, damaged);
    sweep_with_injection(2, 2, 63, 33, 37);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(2, damaged);
    count(ERR_UNCORRECTABLE);
    check_counter(ERR_UNCORRECTABLE);
    check_counter(ERR_CORRECTED);
    expect_read(REG_IRQ_STATUS, 32'h2);
    if (!irq)
      fail("irq low with an uncorrectable error pending and enabled");
    expect_write(REG_IRQ_ACK, 32'h2);
    expect_read(REG_IRQ_STATUS, 32'h0);
    wait_ring_cycles(4);
    if (irq)
      fail("irq high after IRQ_ACK of bit 1");

    note("single error met by fit reads");
    table_change(3, reference);
    sweep_with_injection(3, 3, 63, 35);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(3, reference);
    count(ERR_CORRECTED);
    check_counter(ERR_CORRECTED);
    check_counter(ERR_UNCORRECTABLE);

    // Bits above 38 land in bin 4, still zero when bin 0 writes the row, and
    // bin 4's own update is the next to read it.
    note("single error met by an update");
    table_change(4, reference);
    sweep_with_injection(4, 4, 0, 39 + 9);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(4, reference);
    count(ERR_CORRECTED);
    check_counter(ERR_CORRECTED);

    note("double error met by an update");
    table_change(5, damaged);
    sweep_with_injection(5, 5, 0, 39 + 2, 39 + 20);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(5, damaged);
    count(ERR_UNCORRECTABLE);
    check_counters();
    expect_read(REG_IRQ_STATUS, 32'h2);

    // A commit ignores every bit above its code, so one sent between an
    // injection and its row write must leave the armed bits as they were.
    note("commit between an injection and its row write");
    table_change(10, damaged);
    inject(39 + 2, 39 + 20);
    command(32'hFFFF_FFF0 | CMD_COMMIT);
    wait_command_done();
    sweep(10, 5, SHAPE_A);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(10, damaged);
    count(ERR_UNCORRECTABLE);
    check_counters();

    note("single errors at every row bit met by updates");
    expect_write(REG_MIN_SWEEPS, 2);
    commit();
    prime_channels(6, 9);
    table_unknown(6);
    sweep(6, 6, SHAPE_A);
    sweep(6, 6, SHAPE_A);
    wait_fits(counter_expect[FITS_DONE] + 1);
    learn_entry(6, doubled);
    check_plausible(doubled, 8, 1'b1, "fit of two sweeps at eight iterations");
    for (int round = 0; round < 3; round++) begin
      table_change(7 + round, doubled);
      sweeps_with_errors(7 + round, 7 + round, round, counted);
      wait_fits(counter_expect[FITS_DONE] + 1);
      expect_entry(7 + round, doubled);
      count(ERR_CORRECTED, counted);
      check_counters();
    end
    expect_read(REG_IRQ_STATUS, 32'h2);

    // IRQ_CORRECTED has not been written, so bit 1 is 0 from the reset.
    note("1.0 interrupt service with corrected errors present");
    expect_write(REG_MIN_SWEEPS, 1);
    commit();
    prime_channels(10, 10);
    expect_corrected(1'b1, 1'b0, "with corrected errors counted since the reset");
    expect_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'hF);
    check_irq(1'b1, "with an uncorrectable error pending and every cause of 1.0 enabled");
    legacy_irq_service();
    check_irq(1'b0, "after the interrupt service of a 1.0 driver");
    irq_low_reason = "for a 1.0 driver after its service, with only corrected errors pending";
    expect_read(REG_ID, 32'h524C_5401);
    expect_corrected(1'b1, 1'b0, "after the interrupt service of a 1.0 driver, whose IRQ_ACK writes leave it pending");
    corrected_sweep(10, 10, 10, reference);
    wait_ring_cycles(COPY_REFRESH);
    expect_read(REG_IRQ_STATUS, 32'h0);
    irq_low_reason = "";
    expect_corrected(1'b1, 1'b0, "after a further corrected error under a 1.0 driver");

    note("corrected error masked, enabled and acknowledged");
    both_resets();
    expect_corrected(1'b0, 1'b0, "after both resets");
    expect_write(REG_MAX_ITER, 1);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    prime_channels(10, 11);
    fit_sweep(10, 10, SHAPE_A, 10, single);
    corrected_sweep(10, 10, 10, single);
    expect_corrected(1'b1, 1'b0, "after one corrected error");
    check_irq(1'b0, "with a corrected error pending and IRQ_CORRECTED bit 1 clear");
    write_corrected(CORRECTED_ENABLE, 1'b1, "with a corrected error pending and IRQ_CORRECTED bit 1 set");
    expect_corrected(1'b1, 1'b1, "with bit 1 set");
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
    expect_corrected(1'b1, 1'b0, "after bit 1 was cleared");
    write_corrected(CORRECTED_ACK, 1'b0, "after the acknowledgement with bit 1 clear");
    expect_corrected(1'b0, 1'b0, "after the acknowledgement");
    write_corrected(CORRECTED_ENABLE, 1'b0, "with bit 1 set and the corrected error acknowledged");

    note("further corrected error against the refresh of the core copies");
    corrected_sweep(10, 10, 10, single);
    check_corrected_rise();
    expect_corrected(1'b1, 1'b1, "after a further corrected error");
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged with bit 1 kept");
    expect_corrected(1'b0, 1'b1, "after the second acknowledgement");

    // The count stops at DEPTH_SWEEPS x 64 errors. An injection gives at
    // most two counted errors and costs a command and a STATUS poll on the
    // ring, about 0.24 us of simulated time per counted error, so the 65,535
    // errors of saturation take some 15.5 ms, more than the 40 s that the
    // listed runs together may take. +test=saturation reaches it, run by
    // make bench-saturation apart from the list.
    note($sformatf("%0d corrected errors met by fit reads", DEPTH_SWEEPS * 64));
    acknowledged_pair_sweeps(11, single, DEPTH_SWEEPS);
    expect_corrected(1'b0, 1'b1, $sformatf("acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
    corrected_sweep(10, 10, 10, single);
    check_corrected_rise();
    expect_corrected(1'b1, 1'b1, $sformatf("at %0d corrected errors, one after the acknowledged value", counter_expect[ERR_CORRECTED]));
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after the last acknowledgement before the core reset");

    note("core reset after the deep count");
    corrected_core_reset();
    write_corrected(32'h0, 1'b0, "after IRQ_CORRECTED bit 1 was cleared");
  endtask

  // ==========================================================================
  // Run: corrected-error count at saturation
  // ==========================================================================

  // 1,023 sweeps of 64 errors leave ERR_CORRECTED at 0xFFC0, 63 short of
  // 0xFFFF, so one more error and one more sweep pass the limit by two.
  localparam int SATURATION_SWEEPS = 1023;

  task automatic run_saturation();
    logic [63:0] single;

    watchdog_cycles = 20000000;
    power_on_reset();
    expect_write(REG_MAX_ITER, 1);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    prime_channels(1, 2);
    fit_sweep(1, 1, SHAPE_A, 1, single);
    write_corrected(CORRECTED_ENABLE, 1'b0, "with IRQ_CORRECTED bit 1 set and no corrected error");

    note($sformatf("%0d corrected errors met by fit reads", SATURATION_SWEEPS * 64));
    acknowledged_pair_sweeps(1, single, SATURATION_SWEEPS);
    expect_corrected(1'b0, 1'b1, $sformatf("acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));
    corrected_sweep(2, 2, 2, single);
    check_corrected_rise();
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0,
                    $sformatf("after IRQ_CORRECTED was acknowledged at %0d corrected errors", counter_expect[ERR_CORRECTED]));

    note("corrected errors past 0xFFFF, acknowledged below it");
    for (int round = 0; round < 2; round++) begin
      sweep_with_pair_errors(1, single);
      expect_corrected(1'b1, 1'b1, "at 0xFFFF with 0xFFC1 acknowledged");
      check_irq(1'b1, "at 0xFFFF with 0xFFC1 acknowledged");
    end
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after 0xFFFF was acknowledged");

    // Fit reads and an update both count errors here, and neither may
    // set bit 0 again.
    note("corrected errors with 0xFFFF acknowledged");
    irq_low_reason = "with 0xFFFF acknowledged and only corrected errors since";
    sweep_with_pair_errors(1, single);
    corrected_sweep(2, 2, 2, single, 1'b0);
    expect_corrected(1'b0, 1'b1, "after further corrected errors with 0xFFFF acknowledged");
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    irq_low_reason = "";

    note("ring reset with 0xFFFF acknowledged");
    ring_reset(8);
    expect_corrected(1'b1, 1'b0, "after a ring reset alone with ERR_CORRECTED at 0xFFFF");
    check_irq(1'b0, "after a ring reset, which clears IRQ_CORRECTED bit 1");
    write_corrected(CORRECTED_ENABLE, 1'b1, "with 0xFFFF pending again and IRQ_CORRECTED bit 1 set");
    write_corrected(CORRECTED_ENABLE | CORRECTED_ACK, 1'b0, "after 0xFFFF was acknowledged again");
    irq_low_reason = "with 0xFFFF acknowledged again after the ring reset";
    corrected_sweep(2, 2, 2, single, 1'b0);
    expect_corrected(1'b0, 1'b1, "after a further corrected error with 0xFFFF acknowledged again");
    irq_low_reason = "";
    check_counters();

    note("core reset at saturation");
    corrected_core_reset();
    expect_write(REG_MAX_ITER, 1);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    prime_channels(2, 2);
    corrected_sweep(2, 2, 2, single);
    check_corrected_rise();
    expect_corrected(1'b1, 1'b1, "after the first corrected error since the core reset");
    write_corrected(CORRECTED_ACK, 1'b0, "after IRQ_CORRECTED was acknowledged and bit 1 cleared");
    expect_corrected(1'b0, 1'b0, "after the acknowledgement with bit 1 cleared");
    check_counters();
  endtask

  // ==========================================================================
  // Run: lookup port
  // ==========================================================================

  // A zero sweep on one slot, timed from its closing sample to the first
  // lookup of group that returns the new entry, with every request on group.
  task automatic timed_zero_fit(input int slot, input int group, input int low_every,
                                output longint span, output longint write_cycle);
    expect_write(REG_SLOT_GROUP + slot, group);
    commit();
    table_change(group, ENTRY_FAILED_FIRST);
    watch_group      = group;
    watch_value      = ENTRY_FAILED_FIRST;
    watch_first      = -1;
    lookup_focus     = group;
    lookup_low_every = low_every;
    lookup_rate      = 100;
    low_cycle.delete();
    zero_samples(slot, slot, 0, 63);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(FITS_FAILED);
    while (watch_first < 0 && cycle - timed_close_cycle < 50000)
      @(negedge clk);
    lookup_rate      = 0;
    lookup_low_every = 0;
    lookup_focus     = -1;
    watch_group      = -1;
    span             = watch_first - timed_close_cycle;
    write_cycle      = -1;
    foreach (low_cycle[i])
      if (low_cycle[i] < watch_first)
        write_cycle = low_cycle[i];
    if (watch_first < 0)
      fail($sformatf("group %0d never returned its new entry", group));
    wait_fits(counter_expect[FITS_DONE] + 1);
    table_expect(group, ENTRY_FAILED_FIRST);
  endtask

  // A sweep of shape A on one slot, timed from its closing sample to the
  // first lookup of group that returns entry, with every request on group.
  task automatic timed_shape_fit(input int slot, input int group, input logic [63:0] entry,
                                 output longint span);
    expect_write(REG_SLOT_GROUP + slot, group);
    commit();
    table_change(group, entry);
    watch_group  = group;
    watch_value  = entry;
    watch_first  = -1;
    lookup_focus = group;
    lookup_rate  = 100;
    sweep(slot, slot, SHAPE_A);
    while (watch_first < 0 && cycle - timed_close_cycle < 50000)
      @(negedge clk);
    lookup_rate  = 0;
    lookup_focus = -1;
    watch_group  = -1;
    span         = watch_first - timed_close_cycle;
    if (watch_first < 0)
      fail($sformatf("group %0d never returned its new entry", group));
    wait_fits(counter_expect[FITS_DONE] + 1);
    table_expect(group, entry);
  endtask

  task automatic run_lookup();
    logic [63:0] entry;
    logic [31:0] sequence_base;
    longint      span_continuous;
    longint      span_sparse;
    longint      span_first;
    longint      span_second;
    longint      write_first;
    longint      write_second;
    longint      close_second;
    longint      step0_cycle;
    longint      start;

    watchdog_cycles = 600000;
    power_on_reset();
    commit();
    prime_channels(0, 15);

    note("lookup latency");
    lookup_rate = 40;
    wait_cycles(1500);
    lookup_rate = 0;
    wait_cycles(10);
    if (lookup_latency_max != LOOKUP_LATENCY)
      fail($sformatf("largest uncontended lookup latency %0d", lookup_latency_max));

    note("response backpressure");
    rsp_ready_percent = 0;
    sequence_base     = lookup_seq;
    lookup_rate       = 100;
    wait_cycles(40);
    if (lookup_seq - sequence_base != 4)
      fail($sformatf("%0d requests accepted with the response side stalled, expected 4", lookup_seq - sequence_base));
    rsp_ready_percent = 100;
    wait_cycles(20);
    rsp_ready_percent = 50;
    wait_cycles(2000);
    lookup_rate       = 0;
    rsp_ready_percent = 100;
    wait_cycles(20);

    note("table writes against continuous lookups");
    lookup_hot.delete();
    for (int slot = 0; slot < 8; slot++) begin
      table_change(slot, ENTRY_FAILED_FIRST);
      lookup_hot.push_back(slot);
      zero_samples(slot, slot, 0, 63);
    end
    free_low_cycle.delete();
    lookup_rate = 100;
    stream_drain();
    count(SAMPLES_ACCEPTED, 512);
    count(FITS_FAILED, 8);
    wait_fits(counter_expect[FITS_DONE] + 8);
    wait_cycles(40);
    lookup_rate = 0;
    wait_cycles(10);
    if (free_low_cycle.size() > 8)
      fail($sformatf("%0d extra refused lookup cycles for 8 table writes", free_low_cycle.size()));
    for (int slot = 0; slot < 8; slot++)
      expect_entry(slot, ENTRY_FAILED_FIRST);

    note("table writes against sparse lookups");
    for (int slot = 8; slot < 12; slot++) begin
      table_change(slot, ENTRY_FAILED_FIRST);
      lookup_hot.push_back(slot);
      zero_samples(slot, slot, 0, 63);
    end
    free_low_cycle.delete();
    free_low_after_idle.delete();
    lookup_low_every = 3;
    lookup_rate      = 100;
    stream_drain();
    count(SAMPLES_ACCEPTED, 256);
    count(FITS_FAILED, 4);
    wait_fits(counter_expect[FITS_DONE] + 4);
    wait_cycles(40);
    lookup_rate      = 0;
    lookup_low_every = 0;
    wait_cycles(10);
    if (free_low_cycle.size() > 4)
      fail($sformatf("%0d extra refused lookup cycles for 4 table writes", free_low_cycle.size()));
    foreach (free_low_after_idle[i])
      if (!free_low_after_idle[i])
        fail($sformatf("table write in cycle %0d did not follow a cycle without a request", free_low_cycle[i]));
    for (int slot = 8; slot < 12; slot++)
      expect_entry(slot, ENTRY_FAILED_FIRST);

    // The same fit under continuous and under sparse requests. A write
    // waits at most 16 cycles, so the spans differ by no more than that and
    // the two cycles that the requests add.
    note("starvation limit of a table write");
    timed_zero_fit(12, 32'h200, 0, span_continuous, write_first);
    timed_zero_fit(12, 32'h201, 2, span_sparse, write_first);
    note($sformatf("closing sample to new entry: %0d cycles with continuous lookups, %0d with sparse",
                   span_continuous, span_sparse));
    if (span_continuous - span_sparse > 18)
      fail($sformatf("table write waited %0d cycles longer under continuous lookups", span_continuous - span_sparse));

    // A step-0 sample accepted in the first cycle in which a lookup returns
    // the new entry. The write cycle is taken from an identical first fit.
    note("step 0 in the first cycle after the new entry");
    timed_zero_fit(13, 32'h202, 0, span_first, write_first);
    write_first = write_first - timed_close_cycle;
    expect_write(REG_SLOT_GROUP + 13, 32'h203);
    commit();
    table_change(32'h203, ENTRY_FAILED_FIRST);
    watch_group  = 32'h203;
    watch_value  = ENTRY_FAILED_FIRST;
    watch_first  = -1;
    lookup_focus = 32'h203;
    lookup_rate  = 100;
    low_cycle.delete();
    start = timed_close_cycle;
    zero_samples(13, 13, 0, 63);
    while (timed_close_cycle == start)
      @(negedge clk);
    close_second = timed_close_cycle;
    lane_release[13] = close_second + write_first + 1;
    queue_sample(13, 0, 13, 1, 0);
    stream_drain();
    step0_cycle = last_close_cycle;
    while (watch_first < 0 && cycle - close_second < 50000)
      @(negedge clk);
    lookup_rate  = 0;
    lookup_focus = -1;
    watch_group  = -1;
    lane_release[13] = 0;
    write_second = -1;
    foreach (low_cycle[i])
      if (low_cycle[i] < watch_first)
        write_second = low_cycle[i];
    if (write_second - close_second != write_first || watch_first - close_second != span_first)
      fail($sformatf("second fit wrote in cycle %0d after its closing sample, first in %0d, so step 0 was not placed",
                     write_second - close_second, write_first));
    if (step0_cycle != write_second + 1)
      fail($sformatf("step 0 accepted in cycle %0d, the write took cycle %0d", step0_cycle, write_second));
    count(SAMPLES_ACCEPTED, 65);
    count(FITS_FAILED, 2);
    wait_fits(counter_expect[FITS_DONE] + 1);
    table_expect(32'h203, ENTRY_FAILED_FIRST);
    zero_samples(13, 13, 1, 63);
    stream_drain();
    count(SAMPLES_ACCEPTED, 63);
    wait_fits(counter_expect[FITS_DONE] + 1);
    check_counters();

    // The slot is cleared only after the valley search, so a step 0 sent
    // 80 cycles before the table write finds it busy. The search alone takes
    // more than 150 cycles. The write cycle is taken from an identical fit.
    note("step 0 during the valley search");
    expect_write(REG_SLOT_GROUP + 14, 32'h204);
    commit();
    fit_sweep(14, 14, SHAPE_A, 32'h204, entry);
    check_plausible(entry, 16, 1'b0, "reference fit");
    timed_shape_fit(14, 32'h205, entry, span_first);
    expect_write(REG_SLOT_GROUP + 14, 32'h206);
    commit();
    table_change(32'h206, entry);
    start = timed_close_cycle;
    queue_sweep(14, 14, SHAPE_A);
    while (timed_close_cycle == start)
      @(negedge clk);
    lane_release[14] = timed_close_cycle + span_first - 80;
    queue_sample(14, 0, 14, 1, 0);
    stream_drain();
    lane_release[14] = 0;
    count(SAMPLES_ACCEPTED, 64);
    count(DISCARD_BUSY);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(32'h206, entry);
    check_counters();
    scan_table();
  endtask

  // ==========================================================================
  // Run: sample rules, commands and register access
  // ==========================================================================

  task automatic send_runs(input logic [7:0] bytes [8], input int length);
    ring_acquire();
    push_run(length, bytes);
    push_idle(2);
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    wait_ring_cycles(RING_LATENCY + 2);
    ring_lock = 1'b0;
  endtask

  task automatic check_irq(input bit expected, input string what);
    wait_ring_cycles(4);
    if (irq !== expected)
      fail($sformatf("irq %0d, expected %0d %s", irq, expected, what));
  endtask

  // Slots s and s + 16 share channel s, with one-beat samples so that the
  // events come at the full rate.
  task automatic zero_samples_every_slot();
    for (int slot = 0; slot < 32; slot++)
      zero_samples(slot, slot % 16, 0, 63);
    stream_drain();
    count(SAMPLES_ACCEPTED, 32 * 64);
  endtask

  // Two rounds of two zero sweeps on every slot under MIN_SWEEPS of 2, each
  // round to its own groups. Nothing may be fitted after the first sweep of
  // a round, which checks the sweep count that the reset and every clear
  // leave behind, and the second round needs every slot idle again.
  task automatic refill_every_slot();
    int          groups [$];
    logic [63:0] values [$];
    int          group;

    expect_write(REG_MIN_SWEEPS, 2);
    prime_channels();
    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < 32; slot++)
        expect_write(REG_SLOT_GROUP + slot, 32'h380 + 32 * round + slot);
      commit();

      zero_samples_every_slot();
      wait_cycles(2000);
      check_counter(SAMPLES_ACCEPTED);
      check_counter(DISCARD_IDLE);
      check_counter(FITS_DONE);

      groups.delete();
      for (int slot = 0; slot < 32; slot++) begin
        group = 32'h380 + 32 * round + slot;
        table_change(group, ENTRY_FAILED_FIRST);
        groups.push_back(group);
      end
      lookup_hot  = groups;
      lookup_rate = 20;
      zero_samples_every_slot();
      count(FITS_FAILED, 32);
      wait_fits(counter_expect[FITS_DONE] + 32);
      lookup_rate = 0;
      foreach (groups[i])
        table_expect(groups[i], ENTRY_FAILED_FIRST);
      lookup_batch(groups, values);
      lookup_hot.delete();
      check_counters();
    end

    expect_read(REG_IRQ_STATUS, 32'h4);
    expect_write(REG_IRQ_ACK, 32'h4);
    for (int slot = 0; slot < 32; slot++)
      expect_write(REG_SLOT_GROUP + slot, slot);
    expect_write(REG_MIN_SWEEPS, 1);
    commit();
  endtask

  // A skipped step on every slot, followed in each of the next two beats by
  // the step that would have been expected. The slot is still being cleared
  // then, so both samples are busy. The first is judged on the entry that the
  // break forwards, and only the second sees the BUSY state that the break
  // wrote into the slot table.
  task automatic break_every_slot();
    for (int slot = 0; slot < 32; slot++) begin
      zero_samples(slot, slot % 16, 0, 2);
      queue_sample(slot, 5, slot % 16, 1, 0);
      queue_sample(slot, 3, slot % 16, 1, 0);
      queue_sample(slot, 3, slot % 16, 1, 0);
      stream_drain();
    end
    count(SAMPLES_ACCEPTED, 32 * 3);
    count(DISCARD_ORDER, 32);
    count(DISCARD_BUSY, 2 * 32);
    wait_cycles(600);
    check_counters();
    expect_read(REG_IRQ_STATUS, 32'h1);
    expect_write(REG_IRQ_ACK, 32'h1);
  endtask

  // A discard of every slot in mid-sweep. The clear takes more cycles than
  // one sample, so at least the sample after the discard must be busy.
  task automatic discard_every_slot();
    int     first [4];
    int     last  [4];
    int     counter_index [4];
    longint base;

    counter_index = '{SAMPLES_ACCEPTED, DISCARD_IDLE, DISCARD_BUSY, SLOTS_DISCARDED};
    for (int slot = 0; slot < 32; slot++) begin
      for (int i = 0; i < 4; i++)
        read_counter(counter_index[i], first[i]);
      base = closed_count[slot % 16];
      for (int step = 0; step < 64; step++)
        queue_sample(slot, step, slot % 16, 6, 0, step == 63);
      while (closed_count[slot % 16] - base < 8)
        @(negedge clk);
      discard_slot(slot);
      stream_drain();
      wait_ring_cycles(20);
      for (int i = 0; i < 4; i++)
        read_counter(counter_index[i], last[i]);
      if (last[3] - first[3] != 1 || last[0] - first[0] < 8 || last[2] - first[2] < 1
          || (last[0] - first[0]) + (last[1] - first[1]) + (last[2] - first[2]) != 64)
        fail($sformatf("discard of slot %0d in mid-sweep: %0d accepted, %0d idle, %0d busy of 64, %0d cleared",
                       slot, last[0] - first[0], last[1] - first[1], last[2] - first[2], last[3] - first[3]));
      for (int i = 0; i < 4; i++)
        counter_expect[counter_index[i]] += last[i] - first[i];
    end
    check_counters();
    expect_write(REG_IRQ_ACK, 32'h1);
  endtask

  task automatic run_rules();
    logic [63:0] reference;
    logic [63:0] entry;
    logic [63:0] reply;
    logic [31:0] value;
    logic [7:0]  bytes [8];
    bit          returned;
    int          address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    int          counts_before [COUNTERS];
    int          counts_after  [COUNTERS];
    int          unlisted [$];
    longint      base;

    watchdog_cycles = 1200000;
    power_on_reset();

    // --- register map
    note("register map");
    for (int i = 0; i < writable_count(); i++) begin
      writable(i, address, reset_value, mask);
      if (i < 5 || i == 11 || i == 12 || i == 18 || i == 19 || i == 50 || i == 51) begin
        expect_write(address, 32'hFFFF_FFFF);
        expect_read(address, mask);
        expect_write(address, reset_value);
      end
    end
    expect_write(REG_ID, 32'h0, ST_BAD_ADDRESS);
    expect_write(REG_CAPABILITY, 32'h0, ST_BAD_ADDRESS);
    expect_write(REG_STATUS, 32'h0, ST_BAD_ADDRESS);
    expect_write(REG_IRQ_STATUS, 32'hF, ST_BAD_ADDRESS);
    expect_write(REG_COUNTER, 32'h0, ST_BAD_ADDRESS);
    expect_write(REG_COUNTER + 10, 32'h0, ST_BAD_ADDRESS);
    unlisted = '{'h08, 'h0F, 'h14, 'h17, 'h27, 'h3F, 'h60, 'h7F, 'h8B, 'hC0, 'hFF};
    foreach (unlisted[i]) begin
      expect_read(unlisted[i], '0, ST_BAD_ADDRESS);
      expect_write(unlisted[i], 32'h1, ST_BAD_ADDRESS);
    end
    for (int i = 0; i < COUNTERS; i++)
      expect_read(REG_COUNTER + i, 32'h0);

    // IRQ_CORRECTED has no error to show yet
    expect_read(REG_IRQ_CORRECTED, 32'h0);
    expect_write(REG_IRQ_CORRECTED, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
    check_irq(1'b0, "with IRQ_CORRECTED bit 1 set and no corrected error");
    expect_read(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_write(REG_IRQ_CORRECTED, 32'hFFFF_FFFD);
    expect_read(REG_IRQ_CORRECTED, 32'h0);
    expect_write(REG_IRQ_CORRECTED, 32'h0000_0003);
    expect_read(REG_IRQ_CORRECTED, CORRECTED_ENABLE);
    expect_write(REG_IRQ_ENABLE, 32'hF);
    expect_write(REG_IRQ_CORRECTED, 32'h0000_0001);
    expect_read(REG_IRQ_CORRECTED, 32'h0);
    expect_read(REG_IRQ_ENABLE, 32'hF);
    expect_write(REG_IRQ_ENABLE, 32'h0);

    // --- runs that no node executes
    note("runs of the wrong length and frames for others");
    bytes = '{NODE_ID, 8'h02, 8'(REG_IRQ_ENABLE), 8'h0F, 8'h00, 8'h00, 8'h00, 8'h77};
    send_runs(bytes, 1);
    send_runs(bytes, 7);
    send_runs(bytes, 9);
    send_runs(bytes, 12);
    bytes[0] = 8'h22;
    send_runs(bytes, 8);
    bytes[0] = NODE_ID;
    bytes[1] = 8'h82;
    send_runs(bytes, 8);
    bytes[1] = 8'h00;
    send_runs(bytes, 8);
    bytes[1] = 8'h03;
    send_runs(bytes, 8);
    expect_read(REG_IRQ_ENABLE, 32'h0);

    // two frames one idle cycle apart
    ring_acquire();
    push_frame(NODE_ID, 8'h02, 8'(REG_IRQ_ENABLE), 32'h3);
    push_idle();
    push_frame(NODE_ID, 8'h01, 8'(REG_IRQ_ENABLE), 32'h0);
    push_idle();
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    ring_collect(reply, returned);
    ring_lock = 1'b0;
    if (!returned || !reply[15] || reply[14:12] != 3'd0 || reply[55:24] !== 32'h3)
      fail($sformatf("read one idle cycle behind a write returned %016h", reply));
    expect_write(REG_IRQ_ENABLE, 32'h0);

    // --- commands
    note("commands");
    expect_read(REG_STATUS, 32'h1);
    for (int code = 0; code < 16; code += 4) begin
      command(code == 0 ? 0 : code + 3);
      wait_command_done();
      read_status(value);
      if (value[5:4] !== 2'd1)
        fail($sformatf("STATUS %08h after command code %0d", value, code == 0 ? 0 : code + 3));
    end
    commit();
    expect_read(REG_STATUS, 32'h13);

    note("every slot filled and fitted twice");
    refill_every_slot();
    note("order break on every slot");
    break_every_slot();
    note("discard of every slot in mid-sweep");
    discard_every_slot();
    fit_sweep(1, 1, SHAPE_A, 1, reference);
    check_plausible(reference, 16, 1'b0, "reference fit");

    // --- sample rules
    note("samples for an idle slot");
    queue_sweep(2, 2, SHAPE_A, 5, 9);
    stream_drain();
    count(DISCARD_IDLE, 5);
    check_counter(DISCARD_IDLE);

    // Every broken run is followed by a pause, since samples for a slot
    // that is being cleared count as busy.
    note("steps out of order");
    queue_sweep(3, 3, SHAPE_A, 0, 20);
    queue_sweep(3, 3, SHAPE_A, 22, 22);
    stream_drain();
    wait_cycles(600);
    queue_sweep(3, 3, SHAPE_A, 23, 25);
    queue_sweep(3, 3, SHAPE_A, 0, 10);
    queue_sweep(3, 3, SHAPE_A, 10, 10);
    stream_drain();
    wait_cycles(600);
    queue_sweep(3, 3, SHAPE_A, 0, 22);
    queue_sweep(3, 3, SHAPE_A, 21, 21);
    stream_drain();
    wait_cycles(600);
    queue_sweep(3, 3, SHAPE_A, 0, 40);
    queue_sweep(3, 3, SHAPE_A, 0, 0);
    stream_drain();
    wait_cycles(600);
    queue_sweep(3, 3, SHAPE_A, 1, 3);
    stream_drain();
    count(SAMPLES_ACCEPTED, 21 + 11 + 23 + 41);
    count(DISCARD_ORDER, 4);
    count(DISCARD_IDLE, 6);
    check_counters();
    fit_expect(3, 3, SHAPE_A, 3, reference);

    note("samples for a due slot");
    expect_write(REG_IRQ_ENABLE, 32'h1);
    table_change(4, reference);
    queue_sweep(4, 4, SHAPE_A);
    queue_sweep(4, 4, SHAPE_A, 0, 5);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    count(DISCARD_BUSY, 6);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(4, reference);
    check_counter(DISCARD_BUSY);
    expect_read(REG_IRQ_STATUS, 32'h1);
    check_irq(1'b1, "with a busy discard pending and enabled");
    expect_write(REG_IRQ_ACK, 32'h1);
    expect_read(REG_IRQ_STATUS, 32'h0);
    check_irq(1'b0, "after IRQ_ACK");

    note("discard of an abandoned sweep");
    queue_sweep(5, 5, SHAPE_B, 0, 40);
    stream_drain();
    discard_slot(5);
    count(SAMPLES_ACCEPTED, 41);
    count(SLOTS_DISCARDED);
    wait_cycles(300);
    queue_sweep(5, 5, SHAPE_B, 41, 63);
    stream_drain();
    count(DISCARD_IDLE, 23);
    check_counters();
    fit_expect(5, 5, SHAPE_A, 5, reference);

    note("discard of an idle slot");
    discard_slot(6);
    read_status(value);
    if (value[5:4] !== 2'd1)
      fail($sformatf("STATUS %08h after the discard of an idle slot", value));
    check_counter(SLOTS_DISCARDED);

    note("discard of a busy slot");
    expect_write(REG_IRQ_ENABLE, 32'h8);
    table_change(7, reference);
    queue_sweep(7, 7, SHAPE_A);
    stream_drain();
    count(SAMPLES_ACCEPTED, 64);
    command(CMD_DISCARD | (7 << 4));
    wait_command_done();
    read_status(value);
    if (value[5:4] !== 2'd2)
      fail($sformatf("STATUS %08h after the discard of a busy slot", value));
    expect_read(REG_IRQ_STATUS, 32'h8);
    check_irq(1'b1, "with a refused command pending and enabled");
    expect_write(REG_IRQ_ACK, 32'h8);
    expect_read(REG_IRQ_STATUS, 32'h0);
    check_irq(1'b0, "after IRQ_ACK of bit 3");
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(7, reference);
    check_counters();

    // Only the sum is fixed: each sample is accepted, busy while the clear
    // is queued, or idle after it.
    note("discard against updates in flight");
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i, counts_before[i]);
    base = closed_count[8];
    queue_sweep(8, 8, SHAPE_B);
    while (closed_count[8] - base < 16)
      @(negedge clk);
    discard_slot(8);
    stream_drain();
    wait_cycles(300);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i, counts_after[i]);
    if (counts_after[SLOTS_DISCARDED] - counts_before[SLOTS_DISCARDED] != 1)
      fail("discard during a sweep did not clear the slot");
    if ((counts_after[SAMPLES_ACCEPTED] - counts_before[SAMPLES_ACCEPTED]) + (counts_after[DISCARD_IDLE] - counts_before[DISCARD_IDLE])
        + (counts_after[DISCARD_BUSY] - counts_before[DISCARD_BUSY]) != 64 || counts_after[SAMPLES_ACCEPTED] - counts_before[SAMPLES_ACCEPTED] < 16)
      fail($sformatf("discard during a sweep: %0d accepted, %0d idle, %0d busy of 64",
                     counts_after[SAMPLES_ACCEPTED] - counts_before[SAMPLES_ACCEPTED], counts_after[DISCARD_IDLE] - counts_before[DISCARD_IDLE],
                     counts_after[DISCARD_BUSY] - counts_before[DISCARD_BUSY]));
    for (int i = 0; i < COUNTERS; i++)
      counter_expect[i] += counts_after[i] - counts_before[i];
    fit_expect(8, 8, SHAPE_A, 8, reference);
    expect_write(REG_IRQ_ACK, 32'hF);

    // Steps out of order on four channels in four cycles queue four clears
    // two cycles apart. The store clears one slot at a time, so the third
    // clear waits behind the second in its second command register.
    note("clears back to back");
    for (int round = 0; round < 2; round++) begin
      for (int slot = 24; slot < 28; slot++)
        zero_samples(slot, slot - 16, 0, 9 + round);
      stream_drain();
      count(SAMPLES_ACCEPTED, 4 * (10 + round));
      for (int slot = 24; slot < 28; slot++)
        queue_sample(slot, 20, slot - 16, 1, 0);
      stream_drain();
      count(DISCARD_ORDER, 4);
      wait_cycles(600);
      check_counters();
    end
    for (int slot = 24; slot < 28; slot++) begin
      table_change(slot, ENTRY_FAILED_FIRST);
      zero_samples(slot, slot - 16, 0, 63);
    end
    stream_drain();
    count(SAMPLES_ACCEPTED, 4 * 64);
    count(FITS_FAILED, 4);
    wait_fits(counter_expect[FITS_DONE] + 4);
    for (int slot = 24; slot < 28; slot++)
      expect_entry(slot, ENTRY_FAILED_FIRST);
    check_counters();

    note("failed fit");
    expect_write(REG_IRQ_ENABLE, 32'h4);
    fit_expect(9, 9, SHAPE_ZERO, 9, ENTRY_FAILED_FIRST);
    expect_read(REG_IRQ_STATUS, 32'h4);
    check_irq(1'b1, "with a failed fit pending and enabled");
    expect_write(REG_IRQ_ACK, 32'h4);
    check_irq(1'b0, "after IRQ_ACK of bit 2");

    note("short samples");
    fit_expect(10, 10, SHAPE_SMALL, 10, ENTRY_FAILED_FIRST);

    note("limits of zero act as one");
    expect_write(REG_MAX_ITER, 0);
    expect_write(REG_MIN_SWEEPS, 0);
    expect_write(REG_CONV_THRESHOLD, 0);
    commit();
    fit_sweep(11, 11, SHAPE_A, 11, entry);
    if (entry[63:59] != 5'd1 || entry[57])
      fail($sformatf("MAX_ITER of 0 gave entry %016h, expected one iteration", entry));

    note("two sweeps before a fit");
    expect_write(REG_MAX_ITER, 3);
    expect_write(REG_MIN_SWEEPS, 2);
    commit();
    sweep(12, 12, SHAPE_A);
    wait_cycles(3000);
    check_counter(FITS_DONE);
    expect_entry(12, '0);
    fit_sweep(12, 12, SHAPE_A, 12, entry);
    check_plausible(entry, 3, 1'b1, "fit of two sweeps at three iterations");
    check_counters();
    scan_table();
  endtask

  // ==========================================================================
  // Run: configuration and snapshot
  // ==========================================================================

  task automatic run_config();
    logic [63:0] entry_six;
    logic [63:0] entry_three;
    logic [63:0] entry_twelve;
    logic [31:0] value;
    int          groups [$];
    logic [63:0] first [$];
    logic [63:0] last [$];

    watchdog_cycles = 900000;
    power_on_reset();
    expect_write(REG_MAX_ITER, 6);
    expect_write(REG_CONV_THRESHOLD, 0);
    expect_write(REG_SLOT_GROUP + 1, 32'h101);
    expect_write(REG_SLOT_GROUP + 2, 32'h102);
    commit();
    prime_channels();
    fit_sweep(1, 1, SHAPE_A, 32'h101, entry_six);
    check_plausible(entry_six, 6, 1'b1, "fit at six iterations");

    // The writes take longer than the fit, so they span its end.
    note("configuration writes spanning the end of a fit");
    table_change(32'h102, entry_six);
    sweep(2, 2, SHAPE_A);
    expect_write(REG_MAX_ITER, 3);
    expect_write(REG_SLOT_GROUP + 2, 32'h202);
    for (int k = 0; k < 8; k++)
      expect_write(REG_INIT_MEAN + k, (4 + 8 * k) * 1024);
    expect_write(REG_NOMINAL, 32);
    wait_fits(counter_expect[FITS_DONE] + 1);
    expect_entry(32'h102, entry_six);
    expect_entry(32'h202, '0);
    commit();
    fit_sweep(2, 2, SHAPE_A, 32'h202, entry_three);
    check_plausible(entry_three, 3, 1'b1, "fit at three iterations");

    // Two slots are due when the commit arrives, so the snapshot must be
    // taken between their fits, and each fit uses one whole snapshot.
    note("commit between two due fits");
    expect_write(REG_MAX_ITER, 12);
    expect_write(REG_SLOT_GROUP + 2, 32'h210);
    expect_write(REG_SLOT_GROUP + 3, 32'h211);
    commit();
    for (int group = 32'h210; group <= 32'h211; group++)
      table_unknown(group);
    table_unknown(32'h222);
    table_unknown(32'h333);
    queue_sweep(2, 2, SHAPE_A);
    queue_sweep(3, 3, SHAPE_A);
    stream_drain();
    count(SAMPLES_ACCEPTED, 128);
    expect_write(REG_SLOT_GROUP + 2, 32'h222);
    expect_write(REG_SLOT_GROUP + 3, 32'h333);
    command(CMD_COMMIT);
    read_status(value);
    if (value[3:0] !== 4'hF)
      fail($sformatf("STATUS %08h with a commit waiting for a fit", value));
    expect_write(REG_MAX_ITER, 4, ST_BUSY);
    expect_write(REG_SLOT_GROUP + 4, 32'h344, ST_BUSY);
    expect_write(REG_CONV_THRESHOLD, 32'h40, ST_BUSY);
    command(CMD_DISCARD | (9 << 4), ST_BUSY);
    expect_write(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_MAX_ITER, 12);
    expect_read(REG_SLOT_GROUP + 4, 4);
    wait_status(32'h4, 32'h0, "commit taken after the fit");
    groups = '{32'h210, 32'h211, 32'h222, 32'h333};
    lookup_batch(groups, first);
    wait_fits(counter_expect[FITS_DONE] + 2);
    lookup_batch(groups, last);
    if (first.size() == 4 && last.size() == 4) begin
      entry_twelve = last[0] !== '0 ? last[0] : last[1];
      check_plausible(entry_twelve, 12, 1'b1, "fit that a commit waited for");
      if (!((last[0] === entry_twelve && last[3] === entry_twelve && last[1] === '0 && last[2] === '0
             && first[0] === entry_twelve)
            || (last[1] === entry_twelve && last[2] === entry_twelve && last[0] === '0 && last[3] === '0
                && first[1] === entry_twelve)))
        fail($sformatf("groups 210 211 222 333 held %016h %016h %016h %016h when the commit was taken, %016h %016h %016h %016h after both fits",
                       first[0], first[1], first[2], first[3], last[0], last[1], last[2], last[3]));
      foreach (groups[i])
        table_expect(groups[i], last[i]);
    end
    expect_entry(32'h202, entry_three);
    fit_expect(2, 2, SHAPE_A, 32'h222, entry_twelve);
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("cases=%s", case_list));
    rng_state = rng_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == '0)
      rng_state = 64'h1;
    make_shapes();
    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period_ns));

    case (test_name)
      "workload":    run_workload();
      "replay":      run_replay();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "reset_sweep": run_reset_sweep();
      "errors":      run_errors();
      "saturation":  run_saturation();
      "lookup":      run_lookup();
      "rules":       run_rules();
      "config":      run_config();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(20);
    note($sformatf("%0d cycles, %0d samples, %0d lookups", cycle, samples_closed, lookup_seq));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
