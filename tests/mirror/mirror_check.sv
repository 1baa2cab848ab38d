// ============================================================================
// mirror_check.sv : status mirror across core and ring resets
// ============================================================================

`timescale 1ns/1ps

module mirror_check;

    localparam logic [7:0] NODE = 8'h21;

    localparam logic [2:0] OK = 3'd0;

    localparam logic [7:0] ADDR_STATUS        = 8'h02;
    localparam logic [7:0] ADDR_COMMAND       = 8'h03;
    localparam logic [7:0] ADDR_IRQ_STATUS    = 8'h04;
    localparam logic [7:0] ADDR_IRQ_ENABLE    = 8'h05;
    localparam logic [7:0] ADDR_IRQ_ACK       = 8'h06;
    localparam logic [7:0] ADDR_IRQ_CORRECTED = 8'h07;
    localparam logic [7:0] ADDR_COUNTER       = 8'h80;

    // state CMD_RESULT of the ring's command channel
    localparam logic [1:0] RING_CMD_RESULT = 2'd3;

    localparam int COUNTERS = 11;

    // A whole mirror transfer must fit in the sweep.
    localparam int SWEEP = 80;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    real  ring_period = 10.0;
    real  ring_phase = 0.1;
    string run_name = "default";

    initial begin
        forever #0.5 clk = ~clk;
    end

    // ring_phase is the delay of a ring_clk rising edge after a clk rising
    // edge, ring_period may differ from 10 ns to sweep every phase.
    initial begin
        int phase_ps;
        int period_ps;
        if ($value$plusargs("ring_phase_ps=%d", phase_ps)) begin
            ring_phase = phase_ps / 1000.0;
        end
        if ($value$plusargs("ring_period_ps=%d", period_ps)) begin
            ring_period = period_ps / 1000.0;
        end
        void'($value$plusargs("run=%s", run_name));
        #(0.5 + ring_phase);
        forever begin
            ring_clk = 1'b1;
            #(ring_period / 2.0);
            ring_clk = 1'b0;
            #(ring_period / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Design units
    // ------------------------------------------------------------------------

    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'd0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         irq;

    logic         rst_ready;
    logic         rst;
    logic         init;
    logic [7:0]   init_row;
    logic         core_ready;

    logic         cmd_req;
    logic [23:0]  cmd_word;
    logic         cmd_ack;
    logic [3:0]   cfg_min_sweeps;
    logic [4:0]   cfg_max_iter;
    logic [15:0]  cfg_conv_threshold;
    logic [21:0]  cfg_init_variance;
    logic [127:0] cfg_init_mean;
    logic [55:0]  cfg_nominal;
    logic [319:0] cfg_slot_group;

    logic         mirror_req;
    logic         mirror_ack;
    logic [175:0] mirror_counters;
    logic         mirror_config_valid;
    logic [1:0]   mirror_result;

    logic         commit_waiting;
    logic         snapshot_take;
    logic         config_valid;
    logic [3:0]   min_sweeps;
    logic [4:0]   max_iter;
    logic [15:0]  conv_threshold;
    logic [21:0]  init_variance;
    logic [127:0] init_mean;
    logic [55:0]  nominal;
    logic [319:0] slot_group;
    logic         discard_valid;
    logic [4:0]   discard_slot;
    logic         discard_done = 1'b0;
    logic         discard_refused = 1'b0;
    logic         inject_valid;
    logic [6:0]   inject_bit_a;
    logic [6:0]   inject_bit_b;
    logic         inject_two;
    logic [12:0]  pulse = 13'd0;

    rlt_core_reset u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_ready  (rst_ready),
        .rst        (rst),
        .init       (init),
        .init_row   (init_row),
        .core_ready (core_ready)
    );

    rlt_ring u_ring (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .irq                 (irq),
        .core_ready          (core_ready),
        .cmd_req             (cmd_req),
        .cmd_word            (cmd_word),
        .cmd_ack             (cmd_ack),
        .cfg_min_sweeps      (cfg_min_sweeps),
        .cfg_max_iter        (cfg_max_iter),
        .cfg_conv_threshold  (cfg_conv_threshold),
        .cfg_init_variance   (cfg_init_variance),
        .cfg_init_mean       (cfg_init_mean),
        .cfg_nominal         (cfg_nominal),
        .cfg_slot_group      (cfg_slot_group),
        .mirror_req          (mirror_req),
        .mirror_ack          (mirror_ack),
        .mirror_counters     (mirror_counters),
        .mirror_config_valid (mirror_config_valid),
        .mirror_result       (mirror_result)
    );

    rlt_core_regs u_core_regs (
        .clk                       (clk),
        .rst                       (rst),
        .core_ready                (core_ready),
        .cmd_req                   (cmd_req),
        .cmd_word                  (cmd_word),
        .cmd_ack                   (cmd_ack),
        .cfg_min_sweeps            (cfg_min_sweeps),
        .cfg_max_iter              (cfg_max_iter),
        .cfg_conv_threshold        (cfg_conv_threshold),
        .cfg_init_variance         (cfg_init_variance),
        .cfg_init_mean             (cfg_init_mean),
        .cfg_nominal               (cfg_nominal),
        .cfg_slot_group            (cfg_slot_group),
        .mirror_req                (mirror_req),
        .mirror_ack                (mirror_ack),
        .mirror_counters           (mirror_counters),
        .mirror_config_valid       (mirror_config_valid),
        .mirror_result             (mirror_result),
        .sched_idle                (1'b1),
        .commit_waiting            (commit_waiting),
        .snapshot_take             (snapshot_take),
        .config_valid              (config_valid),
        .min_sweeps                (min_sweeps),
        .max_iter                  (max_iter),
        .conv_threshold            (conv_threshold),
        .init_variance             (init_variance),
        .init_mean                 (init_mean),
        .nominal                   (nominal),
        .slot_group                (slot_group),
        .discard_valid             (discard_valid),
        .discard_slot              (discard_slot),
        .discard_done              (discard_done),
        .discard_refused           (discard_refused),
        .inject_valid              (inject_valid),
        .inject_bit_a              (inject_bit_a),
        .inject_bit_b              (inject_bit_b),
        .inject_two                (inject_two),
        .cnt_accepted              (pulse[0]),
        .cnt_discard_config        (pulse[1]),
        .cnt_discard_reset         (pulse[2]),
        .cnt_discard_idle          (pulse[3]),
        .cnt_discard_order         (pulse[4]),
        .cnt_discard_busy          (pulse[5]),
        .cnt_err_corrected_upd     (pulse[6]),
        .cnt_err_uncorrectable_upd (pulse[7]),
        .cnt_fit_done              (pulse[8]),
        .cnt_fit_failed            (pulse[9]),
        .cnt_slot_discarded        (pulse[10]),
        .cnt_err_corrected_fit     (pulse[11]),
        .cnt_err_uncorrectable_fit (pulse[12])
    );

    // ------------------------------------------------------------------------
    // Discard stand-in
    // ------------------------------------------------------------------------

    bit refuse_discard;

    always @(posedge clk) begin
        discard_done    <= discard_valid;
        discard_refused <= discard_valid && refuse_discard;
    end

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int    errors;
    int    kind_errors [string];
    string first_error = "";
    string step = "start";
    string sweep = "start";

    task automatic fail(input string kind, input string message);
        string key;
        errors++;
        key = {sweep, " ", kind};
        if (kind_errors.exists(key)) begin
            kind_errors[key]++;
        end else begin
            kind_errors[key] = 1;
        end
        if (errors == 1) begin
            first_error = {step, ": ", message};
        end
        if (errors <= 20 || kind_errors[key] == 1) begin
            $display("mirror_check: %0t ps: %s: %s", $time, step, message);
        end
    endtask

    function automatic string error_kinds();
        string text;
        text = "";
        foreach (kind_errors[kind]) begin
            if (text != "") begin
                text = {text, ", "};
            end
            text = {text, $sformatf("%s %0d", kind, kind_errors[kind])};
        end
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // Counter history
    // ------------------------------------------------------------------------

    // Every value that the counters and config_valid take is kept with its
    // order and the core reset it belongs to. epoch counts core resets.
    int    epoch;
    int    sequence_number;
    int    history_sequence [string];
    int    history_epoch [string];
    string last_key = "";
    logic  rst_previous = 1'b0;
    bit    checking;

    function automatic string core_key();
        string key;
        key = $sformatf("%b", u_core_regs.config_valid);
        for (int index = 0; index < COUNTERS; index++) begin
            key = {key, $sformatf(":%h", u_core_regs.counter[index])};
        end
        return key;
    endfunction

    function automatic string copy_key();
        string key;
        key = $sformatf("%b", u_ring.config_valid_copy);
        for (int index = 0; index < COUNTERS; index++) begin
            key = {key, $sformatf(":%h", u_ring.counter_copy[index])};
        end
        return key;
    endfunction

    always @(posedge clk) begin
        string key;
        key = core_key();
        if (key != last_key) begin
            sequence_number++;
            history_sequence[key] = sequence_number;
            history_epoch[key]    = epoch;
            last_key              = key;
        end
        if (rst && !rst_previous) begin
            epoch++;
            last_key = "";
        end
        rst_previous = rst;
    end

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    logic [178:0] hold_previous;
    realtime      hold_changed;
    int           hold_changes;

    always @(mirror_counters or mirror_config_valid or mirror_result) begin
        if (checking && {mirror_counters, mirror_config_valid, mirror_result} !== hold_previous) begin
            hold_changes++;
            hold_changed = $realtime;
            if (u_ring.mirror_req_sync === 1'b1 && u_ring.rst_stage1 !== 1'b1) begin
                fail("hold", "holding register changed while the ring, out of reset, saw the request");
            end else if (u_ring.mirror_req_sync === 1'b1) begin
                fail("hold in ring reset", "holding register changed in a ring reset while the ring saw the request");
            end
        end
        hold_previous = {mirror_counters, mirror_config_valid, mirror_result};
    end

    // ------------------------------------------------------------------------
    // Copies taken by the ring
    // ------------------------------------------------------------------------

    // A copy must hold one set of values that the core held, no older than
    // the copy before it. Once the ring has seen the core down, values from
    // before that core reset are wrong.
    int  copies;
    int  copy_sequence;
    bit  ring_saw_down;
    int  epoch_seen;

    always @(posedge ring_clk) begin
        bit    take;
        bit    saw_down;
        int    take_epoch;
        string key;
        if (epoch != epoch_seen) begin
            ring_saw_down = 1'b0;
            epoch_seen    = epoch;
        end
        if (!u_ring.core_ready_sync) begin
            ring_saw_down = 1'b1;
        end
        take = !u_ring.rst_stage1 && u_ring.core_ready_sync && u_ring.mirror_req_sync
            && !u_ring.mirror_ack;
        saw_down   = ring_saw_down;
        take_epoch = epoch;
        if (u_ring.rst_stage1 || !u_ring.core_ready_sync) begin
            copy_sequence = 0;
        end
        if (checking && take) begin
            if ($realtime - hold_changed < 1.0) begin
                fail("copy", "copy taken within 1 ns of a change of the holding register");
            end
            #1;
            copies++;
            key = copy_key();
            if (!history_sequence.exists(key)) begin
                fail("copy", $sformatf("copy %s holds values that the core never held", key));
            end else if (history_epoch[key] < take_epoch - 1
                         || (history_epoch[key] < take_epoch && saw_down)) begin
                fail("copy", $sformatf("copy %s holds values from before the core reset", key));
            end else if (history_sequence[key] < copy_sequence) begin
                fail("copy", $sformatf("copy %s is older than the copy before it", key));
            end else begin
                copy_sequence = history_sequence[key];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command results
    // ------------------------------------------------------------------------

    // The ring must report the result of the core's last execution of the
    // command, never that of the command before it.
    logic [1:0] core_result = 2'd0;
    logic       ack_previous = 1'b0;
    int         results;

    always @(posedge clk) begin
        if (cmd_ack === 1'b1 && ack_previous !== 1'b1) begin
            core_result = u_core_regs.cmd_result;
        end
        ack_previous = cmd_ack;
    end

    always @(posedge ring_clk) begin
        if (checking && !u_ring.rst_stage1 && 2'(u_ring.cmd_state) == RING_CMD_RESULT
            && u_ring.mirror_req_sync && !u_ring.mirror_ack && u_ring.mirror_fresh) begin
            results++;
            if (mirror_result !== core_result) begin
                fail("result", $sformatf("command result %0d reported, the core gave %0d", mirror_result,
                               core_result));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    bit irq_watch;

    always @(posedge irq) begin
        if (irq_watch) begin
            fail("irq", "irq rose with no new cause");
        end
    end

    // ------------------------------------------------------------------------
    // Mirror transfer length
    // ------------------------------------------------------------------------

    realtime request_rose;
    int      transfer_longest;
    int      transfer_shortest = 1000000;

    // Time from the last ring_clk edge that saw the synchronized request
    // high, in reset or not, to the next load of the holding register.
    realtime seen_high;
    realtime margin_least = 1000.0;

    always @(posedge ring_clk) begin
        if (u_ring.mirror_req_sync) begin
            seen_high = $realtime;
        end
    end

    always @(posedge mirror_req) begin
        if (checking && seen_high > 0 && $realtime - seen_high < margin_least) begin
            margin_least = $realtime - seen_high;
        end
    end

    always @(posedge rst or posedge u_ring.rst_stage1) begin
        request_rose = 0;
    end

    always @(posedge mirror_req) begin
        if (checking && rst_n && ring_rst_n && core_ready && u_ring.core_ready_sync
            && !u_ring.rst_stage1) begin
            if (request_rose > 0) begin
                int length;
                length = int'($realtime - request_rose + 0.5);
                if (length > transfer_longest) begin
                    transfer_longest = length;
                end
                if (length < transfer_shortest) begin
                    transfer_shortest = length;
                end
            end
            request_rose = $realtime;
        end else begin
            request_rose = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // A frame cut by a ring reset does not come back, and returned is then 0.
    task automatic access(input logic [1:0] op, input logic [7:0] address,
                          input logic [31:0] data, output logic [2:0] status,
                          output logic [31:0] value, output bit returned);
        logic [7:0] bytes [8];
        int         count;
        int         waited;
        bytes = '{NODE, {6'd0, op}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h5A};
        for (int index = 0; index < 8; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;

        count  = 0;
        waited = 0;
        while (waited < 40 && count < 8) begin
            @(negedge ring_clk);
            waited++;
            if (ring_out_valid) begin
                bytes[count] = ring_out_data;
                count++;
            end else if (count != 0) begin
                break;
            end
        end
        @(negedge ring_clk);
        returned = count == 8 && !ring_out_valid && bytes[0] == NODE && bytes[2] == address
                && bytes[1][7];
        status   = bytes[1][6:4];
        value    = {bytes[6], bytes[5], bytes[4], bytes[3]};
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
        logic [2:0]  status;
        logic [31:0] value;
        bit          returned;
        access(2'd2, address, data, status, value, returned);
        if (!returned || status != OK) begin
            fail("ring", $sformatf("write %h: returned %0d, status %0d", address, returned, status));
        end
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
        logic [2:0] status;
        bit         returned;
        access(2'd1, address, 32'd0, status, value, returned);
        if (!returned || status != OK) begin
            fail("ring", $sformatf("read %h: returned %0d, status %0d", address, returned, status));
        end
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input string what);
        logic [31:0] value;
        ring_read(address, value);
        if ((value & mask) !== expected) begin
            fail("register", $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address,
                           value, expected, mask));
        end
    endtask

    // STATUS.command_pending is bit 3.
    task automatic wait_command(input string what);
        logic [31:0] value;
        int          tries;
        tries = 0;
        do begin
            ring_read(ADDR_STATUS, value);
            tries++;
        end while (value[3] && tries < 60);
        if (value[3]) begin
            fail("ring", $sformatf("%s: command still pending", what));
        end
    endtask

    task automatic command(input logic [31:0] word, input string what);
        ring_write(ADDR_COMMAND, word);
        wait_command(what);
    endtask

    task automatic wait_core_ready(input string what);
        int waited;
        waited = 0;
        while (!(core_ready && u_ring.core_ready_sync && !u_ring.rst_stage1) && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= 2000) begin
            fail("ring", $sformatf("%s: core never ready", what));
        end
        repeat (200) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Causes
    // ------------------------------------------------------------------------

    // Every counter becomes non-zero and acknowledged, and the last command
    // result is refused, so a copy of cleared counters or an old result is
    // seen. Before the acknowledgement irq must be high, which shows that
    // the interrupt follows the copies at all.
    task automatic arm(input string what);
        wait_core_ready(what);
        ring_write(ADDR_IRQ_ENABLE, 32'hF);
        ring_write(ADDR_IRQ_CORRECTED, 32'h2);
        refuse_discard = 1'b0;
        command(32'd1, {what, ", commit"});
        refuse_discard = 1'b1;
        command(32'h32, {what, ", refused discard"});

        for (int round = 0; round < 3; round++) begin
            @(negedge clk);
            pulse = round == 0 ? 13'h1FFF : 13'($urandom);
        end
        @(negedge clk);
        pulse = 13'd0;
        repeat (300) @(negedge clk);
        if (irq !== 1'b1) begin
            fail("setup", $sformatf("%s: irq low with every cause pending", what));
        end

        ring_write(ADDR_IRQ_ACK, 32'hF);
        ring_write(ADDR_IRQ_CORRECTED, 32'h6);
        repeat (100) @(negedge clk);
        expect_read(ADDR_IRQ_STATUS, 32'hF, 32'h0, {what, ", acknowledged"});
        expect_read(ADDR_IRQ_CORRECTED, 32'h1, 32'h0, {what, ", acknowledged"});
        expect_read(ADDR_STATUS, 32'h33, 32'h23, {what, ", before the reset"});
        if (irq !== 1'b0) begin
            fail("setup", $sformatf("%s: irq high after every cause was acknowledged", what));
        end
        refuse_discard = 1'b0;
        irq_watch      = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------------

    task automatic align(input int offset);
        @(posedge mirror_req);
        repeat (offset) @(posedge clk);
        #0.3;
    endtask

    bit discard_sending;

    task automatic pending_discard();
        logic [2:0]  status;
        logic [31:0] value;
        bit          returned;
        access(2'd2, ADDR_COMMAND, 32'h52, status, value, returned);
        discard_sending = 1'b0;
    endtask

    int core_resets;
    int ring_resets;
    int both_resets;

    // A core reset at every clk cycle of a transfer, with a discard pending
    // and at lengths of 16 to 48 cycles.
    task automatic core_sweep();
        sweep = "core";
        for (int offset = 0; offset < SWEEP; offset++) begin
            string what;
            what = $sformatf("core reset at %0d", offset);
            step = what;
            arm(what);
            discard_sending = 1'b1;
            fork
                pending_discard();
            join_none
            align(offset);
            rst_n = 1'b0;
            repeat (16 + 16 * (offset % 3)) @(posedge clk);
            #0.3;
            rst_n = 1'b1;
            core_resets++;
            wait (!discard_sending);

            wait_core_ready(what);
            wait_command(what);
            repeat (200) @(negedge clk);
            expect_read(ADDR_STATUS, 32'h3, 32'h1, {what, ", STATUS"});
            expect_read(ADDR_STATUS, 32'h30, {26'd0, core_result, 4'd0}, {what, ", result"});
            expect_read(ADDR_IRQ_STATUS, 32'h7, 32'h0, {what, ", IRQ_STATUS"});
            for (int index = 0; index < COUNTERS; index++) begin
                expect_read(ADDR_COUNTER + 8'(index), 32'hFFFF, 32'h0, {what, ", counter"});
            end
            irq_watch = 1'b0;
        end
    endtask

    // A ring reset of 8 or 9 ring_clk cycles at every clk cycle of a
    // transfer. The core keeps its counters and snapshot.
    task automatic ring_sweep();
        sweep = "ring";
        for (int offset = 0; offset < SWEEP; offset++) begin
            string what;
            what = $sformatf("ring reset at %0d", offset);
            step = what;
            arm(what);
            discard_sending = 1'b1;
            fork
                pending_discard();
            join_none
            align(offset);
            ring_rst_n = 1'b0;
            repeat (8 + offset % 2) @(posedge ring_clk);
            #0.3;
            ring_rst_n = 1'b1;
            ring_resets++;
            wait (!discard_sending);

            wait_core_ready(what);
            wait_command(what);
            repeat (200) @(negedge clk);
            expect_read(ADDR_STATUS, 32'h3, 32'h3, {what, ", STATUS"});
            expect_read(ADDR_IRQ_ENABLE, 32'hF, 32'h0, {what, ", IRQ_ENABLE"});
            for (int index = 0; index < COUNTERS; index++) begin
                expect_read(ADDR_COUNTER + 8'(index), 32'hFFFF,
                            {16'd0, u_core_regs.counter[index]}, {what, ", counter"});
            end
            irq_watch = 1'b0;
        end
    endtask

    // Both resets, the ring reset starting 0 to 300 ns after the core reset.
    task automatic both_sweep();
        sweep = "both";
        for (int offset = 0; offset < SWEEP; offset += 2) begin
            string what;
            what = $sformatf("both resets at %0d", offset);
            step = what;
            arm(what);
            discard_sending = 1'b1;
            fork
                pending_discard();
            join_none
            align(offset);
            rst_n = 1'b0;
            fork
                begin
                    repeat (16 + (offset * 7) % 40) @(posedge clk);
                    #0.3;
                    rst_n = 1'b1;
                end
                begin
                    #((offset * 37) % 300);
                    ring_rst_n = 1'b0;
                    repeat (8) @(posedge ring_clk);
                    #0.3;
                    ring_rst_n = 1'b1;
                end
            join
            both_resets++;
            wait (!discard_sending);

            wait_core_ready(what);
            wait_command(what);
            repeat (200) @(negedge clk);
            expect_read(ADDR_STATUS, 32'h3, 32'h1, {what, ", STATUS"});
            expect_read(ADDR_IRQ_STATUS, 32'h7, 32'h0, {what, ", IRQ_STATUS"});
            for (int index = 0; index < COUNTERS; index++) begin
                expect_read(ADDR_COUNTER + 8'(index), 32'hFFFF, 32'h0, {what, ", counter"});
            end
            irq_watch = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        repeat (20) @(negedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        wait_core_ready("start");
        checking = 1'b1;

        core_sweep();
        ring_sweep();
        both_sweep();
        sweep = "end";

        if (transfer_longest == 0 || transfer_longest >= SWEEP) begin
            fail("setup", $sformatf("mirror transfer of %0d ns does not fit the sweep of %0d cycles",
                           transfer_longest, SWEEP));
        end
        if (copies == 0 || results == 0) begin
            fail("setup", "no copy or no command result was checked");
        end

        if (errors == 0) begin
            $display("MIRROR PASS %s: %0d core, %0d ring and %0d joint resets, %0d loads, %0d copies, %0d results, transfer %0d to %0d ns, loads %.1f ns or more after the ring saw the request",
                     run_name, core_resets, ring_resets, both_resets, hold_changes, copies, results,
                     transfer_shortest, transfer_longest, margin_least);
            $finish;
        end else begin
            $display("MIRROR FAIL %s: %0d errors (%s), transfer %0d to %0d ns, first at %s", run_name,
                     errors, error_kinds(), transfer_shortest, transfer_longest, first_error);
            $fatal(1, "mirror check failed");
        end
    end

    initial begin
        #20ms;
        $display("MIRROR FAIL %s: time-out at 20 ms in %s with %0d errors", run_name, step, errors);
        $fatal(1, "mirror check time-out");
    end

endmodule

`ifdef MIRROR_METASTABLE
// ============================================================================
// Synchronizer with a random extra cycle
// ============================================================================

// Stands in for rlt_sync. An input that changed within 1 ns before the edge
// may resolve to its old level in the first stage, so it reaches q one cycle
// later, as a metastable first stage can.
module rlt_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic    meta;
    realtime changed;

    always @(posedge d or negedge d) begin
        changed = $realtime;
    end

    always @(posedge clk) begin
        if ($realtime - changed < 1.0 && $urandom_range(1) == 1) begin
            meta <= meta;
        end else begin
            meta <= d;
        end
        q <= meta;
    end

endmodule
`endif
