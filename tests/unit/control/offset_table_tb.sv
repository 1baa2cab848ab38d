// ============================================================================
// offset_table_tb.sv : unit testbench of the offset table
// ============================================================================

`timescale 1ns/1ps

module offset_table_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_ready;
    logic        rst;
    logic        init;
    logic [7:0]  init_row;
    logic        core_ready;

    logic        lookup_req_valid = 1'b0;
    logic        lookup_req_ready;
    logic [9:0]  lookup_req_group = 10'd0;
    logic        lookup_rsp_valid;
    logic        lookup_rsp_ready = 1'b1;
    logic [63:0] lookup_rsp_offsets;

    logic        tbl_wr_valid = 1'b0;
    logic [9:0]  tbl_wr_group = 10'd0;
    logic [63:0] tbl_wr_entry = 64'd0;
    logic        tbl_wr_pending;

    always #0.5 clk = ~clk;

    rlt_core_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_ready  (rst_ready),
        .rst        (rst),
        .init       (init),
        .init_row   (init_row),
        .core_ready (core_ready)
    );

    rlt_offset_table u_dut (
        .clk                (clk),
        .rst                (rst),
        .rst_ready          (rst_ready),
        .core_ready         (core_ready),
        .init               (init),
        .init_row           (init_row),
        .lookup_req_valid   (lookup_req_valid),
        .lookup_req_ready   (lookup_req_ready),
        .lookup_req_group   (lookup_req_group),
        .lookup_rsp_valid   (lookup_rsp_valid),
        .lookup_rsp_ready   (lookup_rsp_ready),
        .lookup_rsp_offsets (lookup_rsp_offsets),
        .tbl_wr_valid       (tbl_wr_valid),
        .tbl_wr_group       (tbl_wr_group),
        .tbl_wr_entry       (tbl_wr_entry),
        .tbl_wr_pending     (tbl_wr_pending)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    typedef struct {
        longint      accepted;
        longint      due;
        logic [63:0] entry;
    } lookup_t;

    logic [63:0] table_model [1024];
    lookup_t     expected [$];
    longint      cycle;
    longint      last_taken;
    int          errors;
    int          checked;
    bit          checking;

    bit          write_open;
    longint      write_issued;
    longint      write_cycle;
    logic [9:0]  write_group;
    logic [63:0] write_entry;
    int          write_count;
    int          forced_writes;
    int          latency_low;
    int          latency_high;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // All checks sample at the rising edge the values of the cycle that ends
    // there. A response is due max(accept + 4, previous taken + 1).
    always @(posedge clk) begin
        cycle++;

        if (checking) begin
            if (write_open && write_cycle < 0) begin
                if (!lookup_req_valid) begin
                    write_cycle = cycle + 1;
                end else if (cycle == write_issued + 16) begin
                    write_cycle = cycle + 1;
                    forced_writes++;
                end
            end

            if (write_open && cycle == write_cycle) begin
                if (lookup_req_ready) begin
                    fail("lookup_req_ready high in the write cycle");
                end
                table_model[write_group] = write_entry;
                write_open = 1'b0;
                write_count++;
            end else if (!lookup_req_ready && expected.size() < 4) begin
                fail($sformatf("lookup_req_ready low with %0d outstanding", expected.size()));
            end else if (lookup_req_ready && expected.size() >= 4) begin
                fail("lookup_req_ready high with four outstanding");
            end

            if (expected.size() != 0 && expected[0].due < last_taken + 1) begin
                expected[0].due = last_taken + 1;
            end

            if (expected.size() != 0 && cycle >= expected[0].due) begin
                if (!lookup_rsp_valid) begin
                    fail($sformatf("response of cycle %0d missing", expected[0].accepted));
                end else if (lookup_rsp_ready) begin
                    if (lookup_rsp_offsets !== expected[0].entry) begin
                        fail($sformatf("response %h, expected %h", lookup_rsp_offsets, expected[0].entry));
                    end
                    latency_low  = (int'(cycle - expected[0].accepted) < latency_low)
                                 ? int'(cycle - expected[0].accepted) : latency_low;
                    latency_high = (int'(cycle - expected[0].accepted) > latency_high)
                                 ? int'(cycle - expected[0].accepted) : latency_high;
                    checked++;
                    last_taken = cycle;
                    void'(expected.pop_front());
                end
            end else if (lookup_rsp_valid) begin
                fail("response valid too early or unexpected");
            end

            if (lookup_req_valid && lookup_req_ready) begin
                expected.push_back('{cycle, cycle + 4, table_model[lookup_req_group]});
            end
        end
    end

    // reset pipeline and initialization
    logic rst_ready_seen;
    int   init_cycles;
    int   inits;

    // Power-up state is ignored until the reset pipeline has filled.
    always @(posedge clk) begin
        if (cycle >= 8) begin
            if (rst_ready_seen && lookup_req_ready) begin
                fail("lookup_req_ready high in the cycle after rst_ready");
            end
            if (rst && init) begin
                fail("init during rst");
            end
            if (init) begin
                if (init_row != 8'(init_cycles)) begin
                    fail("init_row out of sequence");
                end
                init_cycles++;
            end else if (init_cycles != 0) begin
                if (init_cycles != 256 || !core_ready) begin
                    fail($sformatf("init lasted %0d cycles, core_ready %0b", init_cycles, core_ready));
                end
                init_cycles = 0;
                inits++;
            end else if (core_ready && (rst || rst_ready_seen)) begin
                fail("core_ready high during reset");
            end
        end
        rst_ready_seen = rst_ready;
    end

    always @(posedge clk) begin
        if (cycle > 200000 || errors > 50) begin
            $display("FAIL offset_table_tb: stopped at cycle %0d with %0d errors", cycle, errors);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic write_table(input logic [9:0] group, input logic [63:0] entry);
        tbl_wr_valid = 1'b1;
        tbl_wr_group = group;
        tbl_wr_entry = entry;
        write_open   = 1'b1;
        write_issued = cycle + 1;
        write_cycle  = -1;
        write_group  = group;
        write_entry  = entry;
        @(negedge clk);
        tbl_wr_valid = 1'b0;
    endtask

    task automatic lookup(input logic [9:0] group);
        lookup_req_valid = 1'b1;
        lookup_req_group = group;
        do begin
            @(posedge clk);
        end while (!lookup_req_ready);
        @(negedge clk);
        lookup_req_valid = 1'b0;
    endtask

    task automatic drain();
        lookup_req_valid = 1'b0;
        lookup_rsp_ready = 1'b1;
        while (expected.size() != 0 || write_open) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
    endtask

    task automatic reset_core(input int cycles);
        longint released;
        checking = 1'b0;
        rst_n    = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n    = 1'b1;
        released = cycle;
        while (!lookup_req_ready) @(negedge clk);
        $display("reset release to lookup_req_ready: %0d cycles", cycle - released);
        expected.delete();
        write_open = 1'b0;
        last_taken = 0;
        for (int group = 0; group < 1024; group++) begin
            table_model[group] = 64'd0;
        end
        checking = 1'b1;
    endtask

    task automatic random_traffic(input int cycles, input int valid_percent, input int ready_percent);
        for (int step = 0; step < cycles; step++) begin
            lookup_req_valid = ($urandom_range(99) < valid_percent);
            lookup_req_group = ($urandom_range(3) == 0) ? 10'($urandom) : {8'd5, 2'($urandom)};
            lookup_rsp_ready = ($urandom_range(99) < ready_percent);
            if (!write_open && $urandom_range(19) == 0) begin
                tbl_wr_valid = 1'b1;
                tbl_wr_group = ($urandom_range(1) == 0) ? 10'($urandom) : {8'd5, 2'($urandom)};
                tbl_wr_entry = {$urandom, $urandom};
                write_open   = 1'b1;
                write_issued = cycle + 1;
                write_cycle  = -1;
                write_group  = tbl_wr_group;
                write_entry  = tbl_wr_entry;
            end
            @(negedge clk);
            tbl_wr_valid = 1'b0;
        end
        drain();
    endtask

    initial begin
        longint start;
        int     count;

        latency_low  = 1000;
        latency_high = 0;
        repeat (3) @(negedge clk);
        reset_core(16);

        // every entry zero after initialization
        for (int group = 0; group < 1024; group++) begin
            lookup(10'(group));
        end
        drain();
        $display("initialization: %0d entries read", checked);

        // latency on an idle port
        latency_low  = 1000;
        latency_high = 0;
        write_table(10'h123, 64'h0123_4567_89AB_CDEF);
        drain();
        lookup(10'h123);
        drain();
        if (latency_low != 4 || latency_high != 4) begin
            fail($sformatf("idle latency %0d to %0d cycles", latency_low, latency_high));
        end

        // back-to-back lookups with the response side ready
        lookup_req_valid = 1'b1;
        for (int step = 0; step < 64; step++) begin
            lookup_req_group = 10'(step * 37);
            @(negedge clk);
        end
        drain();
        $display("streaming latency: %0d to %0d cycles", latency_low, latency_high);
        if (latency_low != 4 || latency_high != 4) begin
            fail("streaming latency differs from 4");
        end

        // four outstanding against a stalled response side
        lookup_rsp_ready = 1'b0;
        lookup_req_valid = 1'b1;
        count = 0;
        for (int step = 0; step < 20; step++) begin
            lookup_req_group = 10'(step);
            @(posedge clk);
            if (lookup_req_ready) begin
                count++;
            end
            @(negedge clk);
        end
        if (count != 4) begin
            fail($sformatf("%0d lookups accepted against a stalled response side", count));
        end
        lookup_rsp_ready = 1'b1;
        drain();

        // write slot after an idle request cycle
        write_table(10'h2A7, 64'hFEED_0000_0000_0001);
        drain();
        if (forced_writes != 0) begin
            fail("idle write was forced");
        end

        // write slot forced at 16 cycles, same group read before and after
        lookup_req_valid = 1'b1;
        lookup_req_group = 10'h2A7;
        @(negedge clk);
        start = cycle;
        tbl_wr_valid = 1'b1;
        tbl_wr_group = 10'h2A7;
        tbl_wr_entry = 64'hFEED_0000_0000_0002;
        write_open   = 1'b1;
        write_issued = cycle + 1;
        write_cycle  = -1;
        write_group  = 10'h2A7;
        write_entry  = 64'hFEED_0000_0000_0002;
        @(negedge clk);
        tbl_wr_valid = 1'b0;
        repeat (30) @(negedge clk);
        if (forced_writes != 1 || write_cycle != write_issued + 17) begin
            fail($sformatf("forced write took cycle %0d after issue", write_cycle - write_issued));
        end
        drain();

        // same bank, other group, under a forced write
        lookup_req_valid = 1'b1;
        lookup_req_group = 10'h2A3;
        write_table(10'h2A7, 64'hFEED_0000_0000_0003);
        repeat (30) @(negedge clk);
        drain();
        lookup(10'h2A7);
        drain();

        // random traffic with writes
        for (int round = 0; round < 6; round++) begin
            random_traffic(4000, 30 + 12 * round, 100 - 15 * round);
        end

        // core reset in mid-traffic and a write lost to it
        lookup_req_valid = 1'b1;
        lookup_rsp_ready = 1'b0;
        write_table(10'h055, 64'hDEAD_BEEF_0000_0000);
        repeat (3) @(negedge clk);
        reset_core(16);
        lookup_req_valid = 1'b0;
        lookup_rsp_ready = 1'b1;
        lookup(10'h055);
        lookup(10'h2A7);
        drain();

        $display("writes %0d (forced %0d), responses checked %0d, latency %0d to %0d",
                 write_count, forced_writes, checked, latency_low, latency_high);
        if (inits != 2) begin
            fail($sformatf("%0d initializations seen", inits));
        end
        if (errors == 0) begin
            $display("PASS offset_table_tb");
        end else begin
            $display("FAIL offset_table_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
