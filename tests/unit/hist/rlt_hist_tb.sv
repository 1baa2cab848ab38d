// ============================================================================
// rlt_hist_tb.sv : unit testbench of ingest, sample rules and store
// ============================================================================

module rlt_hist_tb;

    localparam int LANES    = 4;
    localparam int CHANNELS = 16;
    localparam int SLOTS    = 32;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic                clk = 1'b0;
    logic                rst;
    logic                rst_ready;
    logic                core_ready;
    logic                init;
    logic [7:0]          init_row;
    logic                scan_en;

    logic                s_axis_tvalid;
    logic                s_axis_tready;
    logic [255:0]        s_axis_tdata;
    logic [31:0]         s_axis_tuser;
    logic                s_axis_tlast;

    logic                evt_valid;
    logic [4:0]          evt_slot;
    logic [4:0]          evt_next_slot;
    logic [5:0]          evt_step;
    logic [23:0]         evt_count;
    logic                evt_room;
    logic                cnt_discard_reset;

    logic                config_valid;
    logic [3:0]          min_sweeps;
    logic [31:0]         slot_due;
    logic [31:0]         slot_damaged;
    logic                fit_start;
    logic [4:0]          fit_slot;
    logic                clear_start;
    logic                clear_done;
    logic                discard_valid;
    logic [4:0]          discard_slot;
    logic                discard_done;
    logic                discard_refused;
    logic                cnt_accepted;
    logic                cnt_discard_config;
    logic                cnt_discard_idle;
    logic                cnt_discard_order;
    logic                cnt_discard_busy;
    logic                cnt_slot_discarded;

    logic                cmd_valid;
    logic                cmd_ready;
    logic                cmd_clear;
    logic [4:0]          cmd_slot;
    logic [5:0]          cmd_bin;
    logic [23:0]         cmd_increment;
    logic                cmd_last;
    logic                done_valid;
    logic                done_clear;
    logic [4:0]          done_slot;
    logic                damage_valid;
    logic [4:0]          damage_slot;
    logic                cnt_err_corrected_upd;
    logic                cnt_err_uncorrectable_upd;

    logic                fit_rd_valid;
    logic [4:0]          fit_rd_slot;
    logic [5:0]          fit_rd_bin;
    logic                fit_rd_data_valid;
    logic [32*LANES-1:0] fit_rd_count;
    logic                fit_rd_single;
    logic                fit_rd_double;

    always #0.5 clk = !clk;

    rlt_ingest u_ingest (.*);

    rlt_hist u_hist (.*);

    rlt_hist_store #(.LANES(LANES)) u_store (
        .inject_valid (1'b0),
        .inject_bit_a (7'd0),
        .inject_bit_b (7'd0),
        .inject_two   (1'b0),
        .*
    );

    // ------------------------------------------------------------------------
    // Core reset sequence
    // ------------------------------------------------------------------------

    // Same cycle relation as the core reset unit: rst_ready first, rst two
    // cycles later, then 256 cycles of initialization.
    logic reset_request;
    logic reset_stage2;

    always @(posedge clk) begin
        rst_ready    <= reset_request;
        reset_stage2 <= rst_ready;
        rst          <= reset_stage2;
        if (rst) begin
            init     <= !reset_stage2;
            init_row <= 8'd0;
        end else if (init) begin
            init     <= init_row != 8'd255;
            init_row <= init_row + 8'd1;
        end
        if (rst_ready || rst) begin
            core_ready <= 1'b0;
        end else if (init && init_row == 8'd255) begin
            core_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int cycle;
    int errors;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stream source
    // ------------------------------------------------------------------------

    typedef struct {
        int slot;
        int step;
        int beats;
        int count;
    } sample_t;

    // Modes: 0 random channel per beat, 1 all channels in lockstep,
    // 2 one-beat samples.
    int      stream_mode;
    bit      stream_on;
    int      error_rate;
    int      lockstep_step;
    sample_t current [CHANNELS];
    int      beats_left [CHANNELS];
    int      ones_left [CHANNELS];
    int      sweep_slot [CHANNELS];
    int      sweep_step [CHANNELS];
    int      sweep_count [CHANNELS];
    int      next_channel;
    bit      beat_pending;
    logic [255:0] beat_data;
    logic [31:0]  beat_user;
    logic         beat_last;

    function automatic void new_sample(input int channel);
        sample_t sample;
        int      beats;
        int      step;
        step = (sweep_step[channel] + 1) % 64;
        if (stream_mode == 1) begin
            step = lockstep_step;
        end
        if (step == 0) begin
            sweep_slot[channel]  = (sweep_slot[channel] == channel) ? channel + 16 : channel;
            sweep_count[channel] = $urandom_range(2000);
        end
        if (error_rate != 0 && $urandom_range(error_rate - 1) == 0) begin
            step = $urandom_range(63);
        end
        sweep_step[channel] = step;
        beats = (stream_mode == 2) ? 1 : (stream_mode == 1) ? 4 : 4 + $urandom_range(8);
        if ($urandom_range(9) == 0) begin
            sweep_count[channel] = sweep_count[channel] - int'($urandom_range(400));
        end else begin
            sweep_count[channel] = sweep_count[channel] + int'($urandom_range(500));
        end
        if (sweep_count[channel] < 0) begin
            sweep_count[channel] = 0;
        end
        sample.slot  = sweep_slot[channel];
        sample.step  = step;
        sample.beats = beats;
        sample.count = (sweep_count[channel] > 256 * beats) ? 256 * beats : sweep_count[channel];
        current[channel]    = sample;
        beats_left[channel] = beats;
        ones_left[channel]  = sample.count;
    endfunction

    function automatic logic [255:0] beat_bits(input int ones);
        logic [255:0] bits;
        int           placed;
        bits   = '0;
        placed = 0;
        while (placed < ones) begin
            int position;
            position = $urandom_range(255);
            if (!bits[position]) begin
                bits[position] = 1'b1;
                placed++;
            end
        end
        return bits;
    endfunction

    // Picks the channel of the next beat and presents it.
    function automatic void next_beat();
        int channel;
        int ones;
        if (!stream_on) begin
            beat_pending = 1'b0;
            return;
        end
        if (stream_mode == 1) begin
            channel      = next_channel;
            next_channel = (next_channel + 1) % CHANNELS;
            if (channel == CHANNELS - 1 && beats_left[channel] == 1) begin
                lockstep_step = (lockstep_step + 1) % 64;
            end
        end else begin
            channel = $urandom_range(CHANNELS - 1);
        end
        if (beats_left[channel] == 0) begin
            new_sample(channel);
        end
        if (beats_left[channel] == 1) begin
            ones = ones_left[channel];
        end else begin
            ones = $urandom_range((ones_left[channel] > 256) ? 256 : ones_left[channel]);
            if (ones_left[channel] - ones > 256 * (beats_left[channel] - 1)) begin
                ones = ones_left[channel] - 256 * (beats_left[channel] - 1);
            end
        end
        ones_left[channel]  -= ones;
        beats_left[channel] -= 1;
        beat_pending         = 1'b1;
        beat_data            = beat_bits(ones);
        beat_last            = beats_left[channel] == 0;
        beat_user            = {17'h1ABCD, 4'(channel), 6'(current[channel].step),
                                5'(current[channel].slot)};
    endfunction

    // ------------------------------------------------------------------------
    // Ingest model
    // ------------------------------------------------------------------------

    typedef struct {
        bit dropped;
        int slot;
        int step;
        int count;
    } expected_event_t;

    expected_event_t event_queue [$];
    int              channel_sum [CHANNELS];
    bit              channel_seen [CHANNELS];

    // ------------------------------------------------------------------------
    // Histogram model
    // ------------------------------------------------------------------------

    typedef enum int {
        IDLE,
        FILLING,
        BUSY
    } state_t;

    state_t   model_state [SLOTS];
    int       model_prev_step [SLOTS];
    int       model_prev_count [SLOTS];
    int       model_sweeps [SLOTS];
    bit       model_due [SLOTS];
    int       model_clears [SLOTS];
    longint   model_bins [SLOTS][64];

    bit       expect_accepted;
    bit       expect_config;
    bit       expect_idle;
    bit       expect_order;
    bit       expect_busy;
    bit       expect_discarded;
    bit       expect_discard_done;
    bit       expect_refused;

    int       count_accepted;
    int       count_config;
    int       count_idle;
    int       count_order;
    int       count_busy;
    int       count_reset;
    int       count_discarded;
    int       count_refused;
    int       count_fits;

    int       stall_cycles;
    int       stall_window;
    int       queue_peak;

    function automatic void model_reset();
        for (int slot = 0; slot < SLOTS; slot++) begin
            model_state[slot]  = IDLE;
            model_sweeps[slot] = 0;
            model_due[slot]    = 1'b0;
            model_clears[slot] = 0;
            for (int bin = 0; bin < 64; bin++) begin
                model_bins[slot][bin] = 0;
            end
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            channel_sum[channel]  = 0;
            channel_seen[channel] = 1'b0;
        end
        event_queue.delete();
    endfunction

    function automatic void model_event(input int slot, input int step, input int count);
        int needed;
        int increment;
        if (!config_valid) begin
            expect_config = 1'b1;
            return;
        end
        case (model_state[slot])
            IDLE: begin
                if (step != 0) begin
                    expect_idle = 1'b1;
                    return;
                end
            end
            FILLING: begin
                if (step != (model_prev_step[slot] + 1) % 64) begin
                    expect_order      = 1'b1;
                    model_state[slot] = BUSY;
                    model_clears[slot]++;
                    return;
                end
            end
            default: begin
                expect_busy = 1'b1;
                return;
            end
        endcase
        expect_accepted = 1'b1;
        if (step == 0) begin
            increment = count;
        end else begin
            increment = (count > model_prev_count[slot]) ? count - model_prev_count[slot] : 0;
        end
        model_bins[slot][step] += longint'(increment);
        if (model_bins[slot][step] > 64'hFFFF_FFFF) begin
            model_bins[slot][step] = 64'hFFFF_FFFF;
        end
        model_prev_step[slot]  = step;
        model_prev_count[slot] = count;
        model_state[slot]      = FILLING;
        if (step == 63) begin
            model_sweeps[slot]++;
            needed = (min_sweeps == 0) ? 1 : int'(min_sweeps);
            if (model_sweeps[slot] >= needed) begin
                model_state[slot] = BUSY;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scheduler and fit reads
    // ------------------------------------------------------------------------

    typedef struct {
        int          slot;
        int          bin;
        logic [31:0] count;
    } fit_expect_t;

    fit_expect_t fit_queue [$];
    int          fit_state;
    int          fit_position;
    int          fit_iteration;
    int          fit_iterations;
    int          fit_spacing;
    int          fit_repeat;
    int          fit_copy;
    int          fit_wait;
    int          last_fit;

    // Reads the histogram of the fitted slot from bin 63 down, right after
    // it became due, so a due raised before the last write is caught.
    always @(posedge clk) begin
        fit_start    <= 1'b0;
        clear_start  <= 1'b0;
        fit_rd_valid <= 1'b0;
        if (rst) begin
            fit_state <= 0;
        end else begin
            case (fit_state)
                0: begin
                    if (slot_due != 32'd0) begin
                        int pick;
                        pick = -1;
                        for (int offset = 1; offset <= SLOTS; offset++) begin
                            if (pick < 0 && slot_due[(last_fit + offset) % SLOTS]) begin
                                pick = (last_fit + offset) % SLOTS;
                            end
                        end
                        last_fit      <= pick;
                        fit_slot      <= 5'(pick);
                        fit_start     <= 1'b1;
                        fit_position  <= 63;
                        fit_iteration <= 0;
                        fit_wait      <= 0;
                        fit_copy      <= 0;
                        fit_state     <= 1;
                    end
                end
                1: begin
                    if (fit_wait != 0) begin
                        fit_wait <= fit_wait - 1;
                    end else begin
                        fit_rd_valid <= 1'b1;
                        fit_rd_slot  <= fit_slot;
                        fit_rd_bin   <= 6'(fit_position);
                        fit_wait     <= fit_spacing - 1;
                        fit_copy     <= (fit_copy >= fit_repeat - 1) ? 0 : fit_copy + 1;
                        if (fit_copy < fit_repeat - 1) begin
                            fit_position <= fit_position;
                        end else if (fit_position == 0) begin
                            fit_position <= 63;
                            if (fit_iteration == fit_iterations - 1) begin
                                fit_state <= 2;
                                fit_wait  <= 12;
                            end else begin
                                fit_iteration <= fit_iteration + 1;
                                fit_wait      <= 48;
                            end
                        end else begin
                            fit_position <= fit_position - 1;
                        end
                    end
                end
                2: begin
                    if (fit_wait != 0) begin
                        fit_wait <= fit_wait - 1;
                    end else begin
                        clear_start <= 1'b1;
                        fit_state   <= 3;
                    end
                end
                default: begin
                    if (clear_done) begin
                        fit_state <= 0;
                        count_fits++;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Monitor and model step
    // ------------------------------------------------------------------------

    bit discard_request;
    int discard_target;
    bit discard_on_event;
    bit ready_allowed;

    always @(posedge clk) begin
        cycle++;

        // Stream handshake
        if (s_axis_tvalid && s_axis_tready) begin
            int channel;
            if (rst || !core_ready) begin
                fail("beat accepted during reset or initialization");
            end
            channel = int'(s_axis_tuser[14:11]);
            channel_sum[channel] += $countones(s_axis_tdata);
            if (s_axis_tlast) begin
                expected_event_t expected;
                expected.dropped = !channel_seen[channel];
                expected.slot    = int'(s_axis_tuser[4:0]);
                expected.step    = int'(s_axis_tuser[10:5]);
                expected.count   = (channel_sum[channel] > 32'hFF_FFFF) ? 32'hFF_FFFF : channel_sum[channel];
                event_queue.push_back(expected);
                channel_seen[channel] = 1'b1;
                channel_sum[channel]  = 0;
            end
        end
        // The ready register follows core_ready one cycle later.
        if (s_axis_tvalid && !s_axis_tready && ready_allowed) begin
            stall_cycles++;
            stall_window++;
        end
        ready_allowed = core_ready && !rst_ready;

        if (rst) begin
            model_reset();
            fit_queue.delete();
            expect_accepted     = 1'b0;
            expect_config       = 1'b0;
            expect_idle         = 1'b0;
            expect_order        = 1'b0;
            expect_busy         = 1'b0;
            expect_discarded    = 1'b0;
            expect_discard_done = 1'b0;
            expect_refused      = 1'b0;
        end else begin

            // Pulses caused in the previous cycle
            if (cnt_accepted != expect_accepted || cnt_discard_config != expect_config
                    || cnt_discard_idle != expect_idle || cnt_discard_order != expect_order
                    || cnt_discard_busy != expect_busy || cnt_slot_discarded != expect_discarded) begin
                fail($sformatf("counter pulses %b%b%b%b%b%b, expected %b%b%b%b%b%b",
                               cnt_accepted, cnt_discard_config, cnt_discard_idle, cnt_discard_order,
                               cnt_discard_busy, cnt_slot_discarded,
                               expect_accepted, expect_config, expect_idle, expect_order,
                               expect_busy, expect_discarded));
            end
            if (discard_done != expect_discard_done || discard_refused != expect_refused) begin
                fail("discard done or refused differs");
            end
            count_accepted  += int'(cnt_accepted);
            count_config    += int'(cnt_discard_config);
            count_idle      += int'(cnt_discard_idle);
            count_order     += int'(cnt_discard_order);
            count_busy      += int'(cnt_discard_busy);
            count_discarded += int'(cnt_slot_discarded);
            count_reset     += int'(cnt_discard_reset);
            count_refused   += int'(discard_refused);
            expect_accepted     = 1'b0;
            expect_config       = 1'b0;
            expect_idle         = 1'b0;
            expect_order        = 1'b0;
            expect_busy         = 1'b0;
            expect_discarded    = 1'b0;
            expect_discard_done = 1'b0;
            expect_refused      = 1'b0;

            // State of the previous cycle
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (slot_due[slot] != model_due[slot]) begin
                    fail($sformatf("slot %0d due %0d, expected %0d", slot, slot_due[slot], model_due[slot]));
                end
                if (int'(u_hist.slot_state[slot]) != int'(model_state[slot])) begin
                    fail($sformatf("slot %0d state %0d, expected %0d", slot,
                                   u_hist.slot_state[slot], model_state[slot]));
                end
            end
            if (slot_damaged != 32'd0) begin
                fail("damage flag without an error");
            end

            // Discard command, executed before an event of the same cycle
            if (discard_valid) begin
                int slot;
                slot = int'(discard_slot);
                expect_discard_done = 1'b1;
                if (model_state[slot] == FILLING) begin
                    model_state[slot] = BUSY;
                    expect_discarded  = 1'b1;
                    model_clears[slot]++;
                end else if (model_state[slot] == BUSY) begin
                    expect_refused = 1'b1;
                end
            end

            // Sample event
            if (evt_valid || cnt_discard_reset) begin
                if (event_queue.size() == 0) begin
                    fail("sample event without a closed sample");
                end else begin
                    expected_event_t expected;
                    expected = event_queue.pop_front();
                    if (cnt_discard_reset != expected.dropped) begin
                        fail("first sample of a channel not dropped");
                    end
                    if (evt_valid) begin
                        if (expected.dropped || int'(evt_slot) != expected.slot
                                || int'(evt_step) != expected.step || int'(evt_count) != expected.count) begin
                            fail($sformatf("event slot %0d step %0d count %0d, expected %0d %0d %0d",
                                           evt_slot, evt_step, evt_count, expected.slot,
                                           expected.step, expected.count));
                        end
                        model_event(int'(evt_slot), int'(evt_step), int'(evt_count));
                    end
                end
            end

            // Store completions
            if (done_valid) begin
                int slot;
                slot = int'(done_slot);
                if (done_clear) begin
                    model_state[slot]  = IDLE;
                    model_sweeps[slot] = 0;
                    for (int bin = 0; bin < 64; bin++) begin
                        model_bins[slot][bin] = 0;
                    end
                end else begin
                    model_due[slot] = 1'b1;
                end
            end
            if (fit_start) begin
                model_due[fit_slot] = 1'b0;
            end
            if (clear_start) begin
                model_clears[fit_slot]++;
            end

            // Every clear in the store stands for exactly one clear request
            if (cmd_valid && cmd_ready && cmd_clear) begin
                if (model_clears[cmd_slot] == 0) begin
                    fail($sformatf("clear of slot %0d without a request", cmd_slot));
                end else begin
                    model_clears[cmd_slot]--;
                end
            end

            // Fit reads against the model histogram
            if (fit_rd_valid) begin
                fit_queue.push_back('{int'(fit_rd_slot), int'(fit_rd_bin),
                                      32'(model_bins[fit_rd_slot][fit_rd_bin])});
            end
            if (fit_rd_data_valid) begin
                fit_expect_t expected;
                expected = fit_queue.pop_front();
                if (fit_rd_count[31:0] != expected.count || fit_rd_single || fit_rd_double) begin
                    fail($sformatf("fit read slot %0d bin %0d: %0d, expected %0d", expected.slot,
                                   expected.bin, fit_rd_count[31:0], expected.count));
                end
            end

            if (int'(u_hist.queue_count) > queue_peak) begin
                queue_peak = int'(u_hist.queue_count);
            end
        end

        // Stream drive
        if (rst_ready || rst) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                channel_sum[channel]  = 0;
                channel_seen[channel] = 1'b0;
            end
        end
        if (!beat_pending || (s_axis_tvalid && s_axis_tready)) begin
            next_beat();
        end
        s_axis_tvalid <= beat_pending;
        s_axis_tdata  <= beat_data;
        s_axis_tuser  <= beat_user;
        s_axis_tlast  <= beat_last;

        // Discard command, at random or aimed at the event of the next cycle
        if (discard_on_event && u_ingest.pop4_valid && u_ingest.pop4_last
                && $urandom_range(7) == 0) begin
            discard_request = 1'b1;
            discard_target  = int'(u_ingest.pop4_slot);
        end
        discard_valid <= discard_request;
        discard_slot  <= 5'(discard_target);
        discard_request = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic tick(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
        end
    endtask

    task automatic core_reset();
        reset_request = 1'b1;
        tick(16);
        reset_request = 1'b0;
        while (!core_ready) begin
            tick();
        end
    endtask

    task automatic run_phase(input string name, input int cycles, input int discards);
        int stalls_before;
        stall_window = 0;
        queue_peak   = 0;
        for (int i = 0; i < cycles; i++) begin
            if (discards != 0 && $urandom_range(discards - 1) == 0) begin
                discard_request = 1'b1;
                discard_target  = $urandom_range(SLOTS - 1);
            end
            tick();
        end
        $display("INFO %-28s %7d cycles, %5d stall cycles, queue peak %0d, fits %0d",
                 name, cycles, stall_window, queue_peak, count_fits);
    endtask

    initial begin
        reset_request   = 1'b1;
        reset_stage2    = 1'b1;
        rst             = 1'b1;
        rst_ready       = 1'b1;
        init            = 1'b0;
        init_row        = 8'd0;
        core_ready      = 1'b0;
        scan_en         = 1'b0;
        s_axis_tvalid   = 1'b0;
        s_axis_tdata    = '0;
        s_axis_tuser    = '0;
        s_axis_tlast    = 1'b0;
        config_valid    = 1'b0;
        min_sweeps      = 4'd1;
        discard_valid   = 1'b0;
        discard_slot    = 5'd0;
        discard_request = 1'b0;
        fit_start       = 1'b0;
        fit_slot        = 5'd0;
        clear_start     = 1'b0;
        fit_rd_valid    = 1'b0;
        fit_rd_slot     = 5'd0;
        fit_rd_bin      = 6'd0;
        fit_iterations  = 3;
        fit_spacing     = 1;
        fit_repeat      = 2;
        last_fit        = SLOTS - 1;
        stream_mode     = 0;
        stream_on       = 1'b1;
        discard_on_event = 1'b0;
        error_rate      = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            sweep_slot[channel] = channel + 16;
            sweep_step[channel] = 63;
            beats_left[channel] = 0;
        end
        model_reset();

        tick(4);
        reset_request = 1'b0;
        while (!core_ready) begin
            tick();
        end
        stall_cycles = 0;

        // No snapshot yet
        run_phase("no snapshot", 2000, 0);

        // Random interleaving, four lanes
        config_valid = 1'b1;
        run_phase("random, four lanes", 60000, 0);

        // Step errors and discard commands
        error_rate = 40;
        run_phase("step errors and discards", 40000, 100);
        error_rate       = 0;
        discard_on_event = 1'b1;
        run_phase("discards on events", 5000, 0);
        discard_on_event = 1'b0;

        // Two sweeps per fit
        min_sweeps = 4'd2;
        run_phase("two sweeps", 40000, 0);
        min_sweeps = 4'd0;

        // Lockstep channels on one bank, eight-lane fit reads
        stream_mode    = 1;
        fit_repeat     = 1;
        fit_iterations = 2;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            beats_left[channel] = 0;
        end
        run_phase("lockstep, eight lanes", 60000, 0);

        // Lockstep again with each bin read four times in a row, as at two
        // lanes
        fit_repeat     = 4;
        fit_iterations = 1;
        min_sweeps     = 4'd2;
        run_phase("lockstep, two lanes", 60000, 0);
        min_sweeps = 4'd0;
        if (stall_cycles != 0) begin
            fail($sformatf("%0d stall cycles with samples of four beats or more", stall_cycles));
        end

        // Core reset in mid-traffic, then random traffic
        stream_mode    = 0;
        fit_repeat     = 2;
        fit_iterations = 3;
        core_reset();
        run_phase("after core reset", 20000, 1000);

        // Core reset during a stream pause, with samples left open
        stream_on = 1'b0;
        tick(40);
        core_reset();
        stream_on = 1'b1;
        run_phase("after reset in a pause", 20000, 0);

        // One-beat samples, stalls allowed
        stream_mode = 2;
        run_phase("one-beat samples", 20000, 0);

        // Drain
        stream_on = 1'b0;
        tick(3000);

        $display("INFO counters: accepted %0d, config %0d, reset %0d, idle %0d, order %0d, busy %0d, discarded %0d, refused %0d",
                 count_accepted, count_config, count_reset, count_idle, count_order, count_busy,
                 count_discarded, count_refused);
        if (count_accepted == 0 || count_config == 0 || count_reset == 0 || count_idle == 0
                || count_order == 0 || count_busy == 0 || count_discarded == 0 || count_refused == 0
                || count_fits == 0) begin
            fail("a sample rule was never reached");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
