// ============================================================================
// ring_tb.sv : unit testbench of the ring node and core registers
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

    localparam logic [7:0] NODE = 8'h21;

    localparam logic [2:0] OK          = 3'd0;
    localparam logic [2:0] BUSY        = 3'd1;
    localparam logic [2:0] CORE_DOWN   = 3'd2;
    localparam logic [2:0] BAD_ADDRESS = 3'd3;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;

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

    logic         sched_idle = 1'b1;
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

    always #0.5 clk = ~clk;

    initial begin
        #2.3;
        forever #5 ring_clk = ~ring_clk;
    end

    rlt_core_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_ready  (rst_ready),
        .rst        (rst),
        .init       (init),
        .init_row   (init_row),
        .core_ready (core_ready)
    );

    rlt_ring #(
        .LANES        (4),
        .RING_NODE_ID (NODE)
    ) u_ring (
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

    rlt_core_regs u_regs (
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
        .sched_idle                (sched_idle),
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
    // Core stand-ins and core checks
    // ------------------------------------------------------------------------

    bit           refuse_discard;
    bit           core_reset_seen;
    int           snapshots;
    int           injects;
    int           discards;
    logic [550:0] commit_config;
    logic         commit_seen;

    always @(posedge clk) begin
        discard_done    <= discard_valid;
        discard_refused <= discard_valid && refuse_discard;
        core_reset_seen <= core_reset_seen || rst;
        if (core_reset_seen) begin
            snapshots <= snapshots + int'(snapshot_take);
            injects   <= injects + int'(inject_valid);
            discards  <= discards + int'(discard_valid);
        end
    end

    // The configuration must hold still for as long as the core sees a
    // commit waiting, ring resets included.
    always @(posedge clk) begin
        logic [550:0] current;
        current = {cfg_min_sweeps, cfg_max_iter, cfg_conv_threshold, cfg_init_variance,
                   cfg_init_mean, cfg_nominal, cfg_slot_group};
        if (core_reset_seen && commit_waiting && commit_seen && current !== commit_config) begin
            fail("configuration changed while a commit was waiting");
        end
        commit_seen   <= commit_waiting;
        commit_config <= commit_waiting && commit_seen ? commit_config : current;
    end

    task automatic count_pulse(input int index, input int times);
        for (int step = 0; step < times; step++) begin
            @(negedge clk);
            pulse[index] = 1'b1;
            @(negedge clk);
            pulse[index] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring monitor: ten-cycle latency and frame capture
    // ------------------------------------------------------------------------

    typedef struct {
        int         length;
        logic [7:0] data [32];
    } run_t;

    longint      ring_cycle;
    int          errors;
    bit          latency_check;
    logic [8:0]  history [longint];
    run_t        in_run;
    run_t        out_run;
    run_t        returned [$];
    bit          patched [longint];
    longint      mirror_last;
    int          mirror_gap;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR ring cycle %0d: %s", ring_cycle, message);
        end
    endtask

    always @(posedge ring_clk) begin
        ring_cycle++;
        history[ring_cycle] = {ring_in_valid, ring_in_data};

        // positions that an executing node may change
        if (ring_in_valid) begin
            if (in_run.length < 32) begin
                in_run.data[in_run.length] = ring_in_data;
            end
            in_run.length++;
        end else begin
            if (in_run.length == 8 && in_run.data[0] == NODE && !in_run.data[1][7]
                && (in_run.data[1][1:0] == 2'd1 || in_run.data[1][1:0] == 2'd2)) begin
                for (int index = 1; index <= 6; index++) begin
                    patched[ring_cycle - 8 + longint'(index)] = (index != 2);
                end
            end
            in_run.length = 0;
        end

        if (latency_check && history.exists(ring_cycle - 10)) begin
            logic [8:0] sent;
            sent = history[ring_cycle - 10];
            if (ring_out_valid !== sent[8]) begin
                fail("valid differs from the input ten cycles earlier");
            end else if (ring_out_valid && ring_out_data !== sent[7:0]) begin
                if (!(patched.exists(ring_cycle - 10) && patched[ring_cycle - 10])) begin
                    fail($sformatf("byte %h changed to %h", sent[7:0], ring_out_data));
                end
            end
        end

        if (ring_out_valid) begin
            if (out_run.length < 32) begin
                out_run.data[out_run.length] = ring_out_data;
            end
            out_run.length++;
        end else if (out_run.length != 0) begin
            returned.push_back(out_run);
            out_run.length = 0;
        end

        // mirror refresh interval
        if (!ring_rst_n || u_ring.rst_stage1 || !u_ring.core_ready_sync) begin
            mirror_last = 0;
        end else if (u_ring.mirror_req_sync && !u_ring.mirror_ack) begin
            if (mirror_last != 0 && int'(ring_cycle - mirror_last) > mirror_gap) begin
                mirror_gap = int'(ring_cycle - mirror_last);
            end
            mirror_last = ring_cycle;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_cycle > 200000 || errors > 60) begin
            $display("FAIL ring_tb: stopped at ring cycle %0d with %0d errors", ring_cycle, errors);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    task automatic send_run(input logic [7:0] bytes [32], input int length);
        for (int index = 0; index < length; index++) begin
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[index];
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom);
        @(negedge ring_clk);
    endtask

    task automatic access(input logic [7:0] node, input logic [7:0] control,
                          input logic [7:0] address, input logic [31:0] data,
                          input int length, output run_t back);
        logic [7:0] bytes [32];
        int         wait_cycles;
        bytes[0] = node;
        bytes[1] = control;
        bytes[2] = address;
        bytes[3] = data[7:0];
        bytes[4] = data[15:8];
        bytes[5] = data[23:16];
        bytes[6] = data[31:24];
        for (int index = 7; index < 32; index++) begin
            bytes[index] = 8'($urandom);
        end
        returned.delete();
        send_run(bytes, length);
        wait_cycles = 0;
        while (returned.size() == 0 && wait_cycles < 40) begin
            @(negedge ring_clk);
            wait_cycles++;
        end
        if (returned.size() == 0) begin
            fail("run did not come back");
            back.length = 0;
            return;
        end
        back = returned.pop_front();
        if (back.length != length || back.data[0] != node || back.data[2] != address
            || (length > 7 && back.data[7] != bytes[7])) begin
            fail("returned run differs outside the status and data bytes");
        end
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [2:0] expected);
        run_t back;
        access(NODE, 8'h02, address, data, 8, back);
        if (back.data[1] !== {1'b1, expected, 4'h2}) begin
            fail($sformatf("write %h: control %h, expected status %0d", address, back.data[1], expected));
        end
        if ({back.data[6], back.data[5], back.data[4], back.data[3]} !== data) begin
            fail($sformatf("write %h: data bytes changed", address));
        end
    endtask

    task automatic ring_read(input logic [7:0] address, input logic [2:0] expected,
                             output logic [31:0] value);
        run_t back;
        access(NODE, 8'h01, address, 32'hA5A5_5A5A, 8, back);
        value = {back.data[6], back.data[5], back.data[4], back.data[3]};
        if (back.data[1] !== {1'b1, expected, 4'h1}) begin
            fail($sformatf("read %h: control %h, expected status %0d", address, back.data[1], expected));
        end
        if (expected != OK && value !== 32'hA5A5_5A5A) begin
            fail($sformatf("read %h: data bytes replaced on status %0d", address, expected));
        end
    endtask

    task automatic check_read(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] value;
        ring_read(address, OK, value);
        if (value !== expected) begin
            fail($sformatf("register %h reads %h, expected %h", address, value, expected));
        end
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected);
        logic [31:0] value;
        int          tries;
        tries = 0;
        do begin
            ring_read(8'h02, OK, value);
            tries++;
        end while ((value & mask) != expected && tries < 50);
        if ((value & mask) != expected) begin
            fail($sformatf("STATUS %h never matched %h under mask %h", value, expected, mask));
        end
    endtask

    task automatic settle();
        repeat (40) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic ring_reset(input int cycles);
        latency_check = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(negedge ring_clk);
        history.delete();
        patched.delete();
        latency_check = 1'b1;
    endtask

    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        run_t        back;
        int          first_out;
        int          count;
        int          previous;
        logic [7:0]  unlisted [10];

        unlisted = '{8'h08, 8'h0F, 8'h14, 8'h17, 8'h27, 8'h3F, 8'h60, 8'h7F, 8'h8B, 8'hFF};

        // both resets at their minimum length
        repeat (2) @(negedge ring_clk);
        fork
            core_reset(16);
            begin
                repeat (8) @(negedge ring_clk);
            end
        join
        ring_in_valid = 1'b1;
        ring_in_data  = 8'd0;

        // first byte taken after a ring reset, counted in edges from the
        // first one that samples ring_rst_n high (edge 1)
        ring_rst_n = 1'b1;
        first_out  = 0;
        for (int edge_count = 1; edge_count <= 30; edge_count++) begin
            ring_in_data = 8'(edge_count);
            @(posedge ring_clk);
            if (ring_out_valid && first_out == 0) begin
                first_out = edge_count;
                if (ring_out_data != 8'd5 || edge_count != 15) begin
                    fail($sformatf("first byte %0d out at edge %0d, expected 5 at edge 15",
                                   ring_out_data, edge_count));
                end
            end else if (!ring_out_valid && first_out != 0) begin
                fail("gap in a continuous run after reset");
            end
            @(negedge ring_clk);
        end
        if (first_out == 0) begin
            fail("no byte forwarded after ring reset");
        end
        ring_in_valid = 1'b0;
        settle();
        history.delete();
        patched.delete();
        latency_check = 1'b1;
        while (!core_ready) @(negedge clk);
        settle();

        // identification and defaults
        check_read(8'h00, 32'h524C_5401);
        check_read(8'h01, 32'h0020_4084);
        check_read(8'h02, 32'h0000_0001);
        check_read(8'h04, 32'h0);
        check_read(8'h05, 32'h0);
        check_read(8'h10, 32'd1);
        check_read(8'h11, 32'd16);
        check_read(8'h12, 32'h40);
        check_read(8'h13, 32'h1000);
        for (int k = 0; k < 8; k++) begin
            check_read(8'(8'h18 + k), 32'((4 + 8 * k) * 1024));
        end
        for (int k = 0; k < 7; k++) begin
            check_read(8'(8'h20 + k), 32'((8 + 8 * k) * 4));
        end
        for (int s = 0; s < 32; s++) begin
            check_read(8'(8'h40 + s), 32'(s));
        end
        for (int i = 0; i < 11; i++) begin
            check_read(8'(8'h80 + i), 32'd0);
        end
        check_read(8'h03, 32'd0);
        check_read(8'h06, 32'd0);

        // bad addresses and read-only registers
        foreach (unlisted[index]) begin
            ring_read(unlisted[index], BAD_ADDRESS, value);
            ring_write(unlisted[index], 32'h1, BAD_ADDRESS);
        end
        ring_write(8'h00, 32'h0, BAD_ADDRESS);
        ring_write(8'h01, 32'h0, BAD_ADDRESS);
        ring_write(8'h02, 32'h0, BAD_ADDRESS);
        ring_write(8'h04, 32'hF, BAD_ADDRESS);
        ring_write(8'h85, 32'h0, BAD_ADDRESS);
        check_read(8'h00, 32'h524C_5401);

        // write and read back, unused bits ignored
        check_read(8'h07, 32'd0);
        ring_write(8'h07, 32'hFFFF_FFFF, OK);
        check_read(8'h07, 32'h0000_0002);
        ring_write(8'h07, 32'h0, OK);
        ring_write(8'h10, 32'hFFFF_FFF3, OK);
        ring_write(8'h11, 32'hFFFF_FFE5, OK);
        ring_write(8'h12, 32'hFFFF_1234, OK);
        ring_write(8'h13, 32'hFFEA_BCDE, OK);
        ring_write(8'h1A, 32'h0001_7777, OK);
        ring_write(8'h26, 32'h0000_01F0, OK);
        ring_write(8'h5F, 32'hFFFF_FFFF, OK);
        check_read(8'h10, 32'h3);
        check_read(8'h11, 32'h5);
        check_read(8'h12, 32'h1234);
        check_read(8'h13, 32'h2ABCDE);
        check_read(8'h1A, 32'h7777);
        check_read(8'h26, 32'hF0);
        check_read(8'h5F, 32'h3FF);
        check_read(8'h40, 32'h0);

        // frames that no node executes
        access(NODE, 8'h02, 8'h10, 32'h9, 7, back);
        access(NODE, 8'h02, 8'h10, 32'h9, 9, back);
        access(NODE, 8'h02, 8'h10, 32'h9, 1, back);
        access(NODE, 8'h02, 8'h10, 32'h9, 12, back);
        access(8'h22, 8'h02, 8'h10, 32'h9, 8, back);
        access(NODE, 8'h82, 8'h10, 32'h9, 8, back);
        access(NODE, 8'h00, 8'h10, 32'h9, 8, back);
        access(NODE, 8'h03, 8'h10, 32'h9, 8, back);
        check_read(8'h10, 32'h3);

        // a long run whose every eighth byte would start a frame
        begin
            logic [7:0] bytes [32];
            for (int index = 0; index < 32; index++) begin
                bytes[index] = (index % 8 == 0) ? NODE : (index % 8 == 1) ? 8'h02
                             : (index % 8 == 2) ? 8'h10 : 8'h09;
            end
            for (int length = 16; length <= 32; length += 8) begin
                send_run(bytes, length);
                settle();
            end
        end
        check_read(8'h10, 32'h3);

        // back-to-back frames with one idle cycle between them
        for (int step = 0; step < 4; step++) begin
            logic [7:0] bytes [32];
            bytes    = '{default: 8'h0};
            bytes[0] = NODE;
            bytes[1] = 8'h02;
            bytes[2] = 8'h12;
            bytes[3] = 8'(step);
            send_run(bytes, 8);
        end
        settle();
        check_read(8'h12, 32'd3);

        // random traffic through the node
        for (int step = 0; step < 3000; step++) begin
            ring_in_valid = 1'($urandom);
            ring_in_data  = ($urandom_range(3) == 0) ? NODE : 8'($urandom) & 8'hF1;
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        settle();
        ring_reset(8);

        // commit while the engine is busy
        ring_write(8'h10, 32'd2, OK);
        ring_write(8'h11, 32'd0, OK);
        ring_write(8'h12, 32'h55, OK);
        ring_write(8'h44, 32'h2AA, OK);
        sched_idle = 1'b0;
        ring_write(8'h03, 32'd1, OK);
        wait_status(32'h3F, 32'h0D);
        ring_write(8'h12, 32'h66, BUSY);
        ring_write(8'h03, 32'd1, BUSY);
        ring_write(8'h05, 32'h0, OK);
        check_read(8'h12, 32'h55);
        settle();
        if (snapshots != 0 || config_valid) begin
            fail("snapshot taken while the engine was busy");
        end
        sched_idle = 1'b1;
        wait_status(32'h3F, 32'h13);
        if (snapshots != 1 || min_sweeps != 4'd2 || max_iter != 5'd1
            || conv_threshold != 16'h55 || slot_group[40 +: 10] != 10'h2AA
            || init_mean != cfg_init_mean || nominal != cfg_nominal) begin
            fail("snapshot content");
        end
        ring_write(8'h12, 32'h66, OK);

        // inject and other commands
        previous = injects;
        ring_write(8'h03, {8'd0, 1'b1, 7'd77, 7'd38, 5'd0, 4'd3}, OK);
        wait_status(32'h0C, 32'h0);
        if (injects != previous + 1 || inject_bit_a != 7'd38 || inject_bit_b != 7'd77 || !inject_two) begin
            fail("inject command");
        end
        ring_write(8'h03, 32'd9, OK);
        check_read(8'h02, 32'h13);

        // discard done and refused, interrupt bit 3
        ring_write(8'h05, 32'hF, OK);
        ring_write(8'h03, {23'd0, 5'd17, 4'd2}, OK);
        wait_status(32'h3C, 32'h10);
        if (discards != 1 || discard_slot != 5'd17 || irq) begin
            fail($sformatf("discard command: %0d discards, slot %0d, irq %0b", discards, discard_slot, irq));
        end
        refuse_discard = 1'b1;
        ring_write(8'h03, {23'd0, 5'd4, 4'd2}, OK);
        wait_status(32'h3C, 32'h20);
        settle();
        check_read(8'h04, 32'h8);
        if (!irq) begin
            fail("irq low after a refused command");
        end
        ring_write(8'h06, 32'h8, OK);
        settle();
        if (irq) begin
            fail("irq high after acknowledge of bit 3");
        end
        refuse_discard = 1'b0;

        // counters and interrupt bits 0 to 2
        count_pulse(5, 3);
        count_pulse(0, 2);
        fork
            count_pulse(6, 2);
            count_pulse(11, 2);
        join
        fork
            count_pulse(7, 1);
            count_pulse(12, 1);
        join
        count_pulse(9, 1);
        settle();
        check_read(8'h80, 32'd2);
        check_read(8'h85, 32'd3);
        check_read(8'h86, 32'd4);
        check_read(8'h87, 32'd2);
        check_read(8'h89, 32'd1);
        check_read(8'h04, 32'h7);
        if (!irq) begin
            fail("irq low with counters pending");
        end
        ring_write(8'h06, 32'h3, OK);
        settle();
        check_read(8'h04, 32'h4);
        ring_write(8'h05, 32'h3, OK);
        settle();
        if (irq) begin
            fail("irq high with only a disabled cause pending");
        end
        count_pulse(5, 1);
        settle();
        check_read(8'h04, 32'h5);
        if (!irq) begin
            fail("irq low after a new busy discard");
        end
        ring_write(8'h06, 32'h1, OK);
        settle();
        if (irq) begin
            fail("irq high after acknowledge");
        end

        // counter saturation
        fork
            count_pulse(6, 40000);
            count_pulse(11, 40000);
        join
        settle();
        check_read(8'h86, 32'hFFFF);

        // core reset: core registers and commands down, ring registers up
        sched_idle = 1'b0;
        ring_write(8'h03, 32'd1, OK);
        fork
            core_reset(1200);
        join_none
        repeat (4) @(negedge ring_clk);
        ring_read(8'h80, CORE_DOWN, value);
        check_read(8'h02, 32'h2C);
        check_read(8'h12, 32'h66);
        ring_write(8'h13, 32'h2000, BUSY);
        ring_write(8'h03, 32'd1, CORE_DOWN);
        ring_write(8'h05, 32'hF, OK);
        while (!core_ready) @(negedge clk);
        settle();
        check_read(8'h04, 32'h0);
        check_read(8'h86, 32'h0);
        wait_status(32'h0F, 32'h0D);
        previous = snapshots;
        sched_idle = 1'b1;
        wait_status(32'h3F, 32'h13);
        if (snapshots != previous + 1) begin
            fail("command pending over a core reset not executed once");
        end

        // core reset with no command: snapshot lost
        core_reset(16);
        while (!core_ready) @(negedge clk);
        settle();
        wait_status(32'h3F, 32'h11);

        // ring reset cancels a pending commit, core keeps its snapshot
        ring_write(8'h03, 32'd1, OK);
        wait_status(32'h3F, 32'h13);
        sched_idle = 1'b0;
        ring_write(8'h11, 32'd7, OK);
        ring_write(8'h03, 32'd1, OK);
        previous = snapshots;
        fork
            ring_reset(8);
            begin
                repeat (2) @(negedge ring_clk);
                repeat (60) @(negedge clk);
                sched_idle = 1'b1;
            end
        join
        settle();
        if (snapshots != previous || max_iter != 5'd1 || !config_valid) begin
            fail("commit not cancelled by the ring reset, or snapshot lost");
        end
        check_read(8'h11, 32'd16);
        check_read(8'h05, 32'd0);
        wait_status(32'h3F, 32'h03);

        // ring reset in mid-frame
        fork
            begin
                logic [7:0] bytes [32];
                bytes    = '{default: 8'h0};
                bytes[0] = NODE;
                bytes[1] = 8'h02;
                bytes[2] = 8'h10;
                bytes[3] = 8'h0A;
                send_run(bytes, 8);
            end
            begin
                repeat (4) @(negedge ring_clk);
                ring_reset(8);
            end
        join
        if (ring_out_valid || irq) begin
            fail("output or irq active after ring reset");
        end
        check_read(8'h10, 32'd1);
        settle();

        // core reset after the ring has seen the acknowledge but before the
        // result has come back through the mirror
        ring_write(8'h03, {23'd0, 5'd9, 4'd2}, OK);
        while (u_ring.cmd_state != u_ring.CMD_RESULT) @(negedge ring_clk);
        core_reset(16);
        while (!core_ready) @(negedge clk);
        settle();
        wait_status(32'h3C, 32'h10);

        // resets at random phases of the command handshake: a core reset
        // lets the command finish done, a ring reset cancels it
        for (int trial = 0; trial < 80; trial++) begin
            logic [31:0] command;
            command = (trial % 4 < 2) ? 32'd1 : {23'd0, 5'(trial), 4'd2};
            ring_write(8'h03, command, OK);
            repeat ($urandom_range(30)) @(negedge ring_clk);
            if (trial % 2 == 0) begin
                ring_reset(8);
                wait_status(32'h3C, 32'h00);
            end else begin
                core_reset(16);
                while (!core_ready) @(negedge clk);
                settle();
                wait_status(32'h3C, 32'h10);
            end
        end
        ring_write(8'h03, 32'd1, OK);
        wait_status(32'h3F, 32'h13);

        $display("snapshots %0d, largest mirror refresh interval %0d ring cycles", snapshots, mirror_gap);
        if (mirror_gap > 16) begin
            fail("status mirror refreshed less often than every 16 ring cycles");
        end
        if (errors == 0) begin
            $display("PASS ring_tb");
        end else begin
            $display("FAIL ring_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
