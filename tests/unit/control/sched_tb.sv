// ============================================================================
// sched_tb.sv : unit testbench of the fit scheduler
// ============================================================================

`timescale 1ns/1ps

module sched_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;

    logic         config_valid = 1'b0;
    logic         commit_waiting = 1'b0;
    logic [319:0] slot_group;
    logic         sched_idle;

    logic [31:0]  slot_due = 32'd0;
    logic [31:0]  slot_damaged = 32'd0;
    logic         fit_start;
    logic [4:0]   fit_slot;
    logic         clear_start;
    logic         clear_done = 1'b0;

    logic         fit_go;
    logic         fit_done = 1'b0;
    logic         fit_failed = 1'b0;
    logic         fit_converged = 1'b0;
    logic [4:0]   fit_iterations = 5'd0;
    logic         fit_damaged = 1'b0;

    logic         valley_go;
    logic         valley_done = 1'b0;
    logic         valley_fail = 1'b0;
    logic [55:0]  valley_offsets = 56'd0;

    logic         tbl_wr_valid;
    logic [9:0]   tbl_wr_group;
    logic [63:0]  tbl_wr_entry;
    logic         tbl_wr_pending = 1'b0;

    logic         cnt_fit_done;
    logic         cnt_fit_failed;

    always #0.5 clk = ~clk;

    rlt_sched u_dut (
        .clk            (clk),
        .rst            (rst),
        .config_valid   (config_valid),
        .commit_waiting (commit_waiting),
        .slot_group     (slot_group),
        .sched_idle     (sched_idle),
        .slot_due       (slot_due),
        .slot_damaged   (slot_damaged),
        .fit_start      (fit_start),
        .fit_slot       (fit_slot),
        .clear_start    (clear_start),
        .clear_done     (clear_done),
        .fit_go         (fit_go),
        .fit_done       (fit_done),
        .fit_failed     (fit_failed),
        .fit_converged  (fit_converged),
        .fit_iterations (fit_iterations),
        .fit_damaged    (fit_damaged),
        .valley_go      (valley_go),
        .valley_done    (valley_done),
        .valley_fail    (valley_fail),
        .valley_offsets (valley_offsets),
        .tbl_wr_valid   (tbl_wr_valid),
        .tbl_wr_group   (tbl_wr_group),
        .tbl_wr_entry   (tbl_wr_entry),
        .tbl_wr_pending (tbl_wr_pending),
        .cnt_fit_done   (cnt_fit_done),
        .cnt_fit_failed (cnt_fit_failed)
    );

    // ------------------------------------------------------------------------
    // Model of one fit sequence
    // ------------------------------------------------------------------------

    typedef enum {
        M_IDLE,
        M_GO,
        M_FIT,
        M_VALLEY,
        M_CLEAR,
        M_WRITE,
        M_COUNT
    } model_state_t;

    model_state_t model;
    longint       cycle;
    int           errors;
    int           fits;
    int           failed_fits;
    int           commits;
    int           counted_done;
    int           counted_failed;

    logic [4:0]   last_slot;
    logic [4:0]   slot;
    logic         damaged_start;
    logic         expect_valid;
    logic [63:0]  expect_entry;
    longint       count_cycle;
    bit           start_allowed;
    bit           due_frozen;
    bit           due_random;

    // stand-in responses
    int           fit_delay;
    int           valley_delay;
    int           clear_delay;
    int           pending_cycles;
    logic         failed_pick;
    logic         converged_pick;
    logic [4:0]   iterations_pick;
    logic         fit_damaged_pick;
    logic         valley_fail_pick;
    logic [55:0]  offsets_pick;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic logic [4:0] round_robin(input logic [31:0] due, input logic [4:0] last);
        for (int step = 1; step <= 32; step++) begin
            if (due[5'(int'(last) + step)]) begin
                return 5'(int'(last) + step);
            end
        end
        return 5'd0;
    endfunction

    always @(posedge clk) begin
        if (cycle > 500000 || errors > 50) begin
            $display("FAIL sched_tb: stopped at cycle %0d with %0d errors, %0d fits",
                     cycle, errors, fits);
            $finish;
        end
    end

    always @(posedge clk) begin
        cycle++;
        if (!rst) begin
            if (fit_start) begin
                if (model != M_IDLE) begin
                    fail("fit_start outside idle");
                end
                if (!start_allowed) begin
                    fail("fit started without a committed configuration or during a commit");
                end
                if (fit_slot != round_robin(slot_due, last_slot)) begin
                    fail($sformatf("slot %0d picked, expected %0d",
                                   fit_slot, round_robin(slot_due, last_slot)));
                end
                if (!slot_due[fit_slot]) begin
                    fail("picked slot is not due");
                end
                slot          = fit_slot;
                last_slot     = fit_slot;
                damaged_start = slot_damaged[fit_slot];
                model         = M_GO;
            end else if (model == M_GO) begin
                if (!fit_go || fit_slot != slot) begin
                    fail("fit_go missing one cycle after fit_start");
                end
                model = M_FIT;
            end else if (fit_go) begin
                fail("unexpected fit_go");
            end

            if (model != M_IDLE && model != M_COUNT && sched_idle) begin
                fail("sched_idle high during a fit sequence");
            end
            if (model == M_IDLE && commit_waiting && !sched_idle) begin
                fail("sched_idle low with nothing in progress and a commit waiting");
            end

            case (model)
                M_FIT: begin
                    if (valley_go || clear_start || tbl_wr_valid) begin
                        fail("step before fit_done");
                    end
                    if (fit_done) begin
                        expect_valid = !failed_pick;
                        expect_entry = {iterations_pick, damaged_start || fit_damaged_pick,
                                        converged_pick, 57'd0};
                        model = failed_pick ? M_CLEAR : M_VALLEY;
                    end
                end
                M_VALLEY: begin
                    if (clear_start || tbl_wr_valid) begin
                        fail("step before valley_done");
                    end
                    if (valley_done) begin
                        expect_valid = !valley_fail_pick;
                        if (expect_valid) begin
                            expect_entry[55:0] = offsets_pick;
                        end
                        model = M_CLEAR;
                    end
                end
                M_CLEAR: begin
                    if (tbl_wr_valid || valley_go) begin
                        fail("table write or solver start before clear_done");
                    end
                    if (clear_done) begin
                        expect_entry[56] = expect_valid;
                        model = M_WRITE;
                    end
                end
                M_WRITE: begin
                    if (tbl_wr_valid) begin
                        if (tbl_wr_entry !== expect_entry) begin
                            fail($sformatf("entry %h, expected %h", tbl_wr_entry, expect_entry));
                        end
                        if (tbl_wr_group !== slot_group[10 * slot +: 10]) begin
                            fail($sformatf("group %0d, expected %0d",
                                           tbl_wr_group, slot_group[10 * slot +: 10]));
                        end
                        fits++;
                        failed_fits += expect_valid ? 0 : 1;
                        count_cycle = -1;
                        model = M_COUNT;
                    end
                end
                M_COUNT: begin
                    if (count_cycle < 0 && !tbl_wr_pending) begin
                        count_cycle = cycle + 1;
                    end else if (cycle == count_cycle) begin
                        if (!cnt_fit_done || cnt_fit_failed != !expect_valid) begin
                            fail("counter pulses missing after the table write");
                        end
                        model = M_IDLE;
                    end else if (cnt_fit_done || !(sched_idle == 1'b0)) begin
                        fail("counter pulse or idle before the table write ended");
                    end
                end
                default: ;
            endcase

            if (cnt_fit_done && model != M_IDLE) begin
                fail("stray cnt_fit_done");
            end
            counted_done   += int'(cnt_fit_done);
            counted_failed += int'(cnt_fit_failed);
            if ((valley_go && model != M_VALLEY) || (clear_start && model != M_CLEAR)) begin
                fail("stray valley_go or clear_start");
            end

            start_allowed = config_valid && !commit_waiting;
        end
    end

    // ------------------------------------------------------------------------
    // Stand-ins for the histogram, fit, solver, table and snapshot
    // ------------------------------------------------------------------------

    always begin
        @(posedge clk);
        if (fit_start) begin
            @(negedge clk);
            slot_due[fit_slot] = 1'b0;
        end
    end

    always begin
        @(posedge clk);
        if (fit_go) begin
            failed_pick      = ($urandom_range(3) == 0);
            converged_pick   = 1'($urandom);
            iterations_pick  = 5'($urandom_range(31, 1));
            fit_damaged_pick = ($urandom_range(7) == 0);
            valley_fail_pick = ($urandom_range(4) == 0);
            offsets_pick     = 56'({$urandom, $urandom});
            fit_delay        = $urandom_range(20, 1);
            due_frozen       = 1'b0;
            repeat (fit_delay) @(negedge clk);
            fit_done       = 1'b1;
            fit_failed     = failed_pick;
            fit_converged  = converged_pick;
            fit_iterations = iterations_pick;
            fit_damaged    = fit_damaged_pick;
            @(negedge clk);
            fit_done       = 1'b0;
            fit_failed     = 1'bx;
            fit_converged  = 1'bx;
            fit_iterations = 5'bx;
            fit_damaged    = 1'bx;
        end
    end

    always begin
        @(posedge clk);
        if (valley_go) begin
            valley_delay = $urandom_range(10, 1);
            repeat (valley_delay) @(negedge clk);
            valley_done    = 1'b1;
            valley_fail    = valley_fail_pick;
            valley_offsets = offsets_pick;
            @(negedge clk);
            valley_done = 1'b0;
            valley_fail = 1'bx;
        end
    end

    always begin
        @(posedge clk);
        if (clear_start) begin
            due_frozen  = 1'b1;
            clear_delay = $urandom_range(10, 1);
            repeat (clear_delay) @(negedge clk);
            clear_done = 1'b1;
            @(negedge clk);
            clear_done = 1'b0;
        end
    end

    always begin
        @(posedge clk);
        if (tbl_wr_valid) begin
            pending_cycles = $urandom_range(3) == 0 ? 0 : $urandom_range(17, 1);
            @(negedge clk);
            if (pending_cycles != 0) begin
                tbl_wr_pending = 1'b1;
                repeat (pending_cycles) @(negedge clk);
                tbl_wr_pending = 1'b0;
            end
        end
    end

    // A commit is taken in the cycle in which sched_idle is seen high.
    always begin
        @(negedge clk);
        if (!rst && !commit_waiting && $urandom_range(199) == 0) begin
            commit_waiting = 1'b1;
        end else if (commit_waiting && sched_idle) begin
            @(negedge clk);
            for (int group = 0; group < 32; group++) begin
                slot_group[10 * group +: 10] = 10'($urandom);
            end
            commits++;
            commit_waiting = 1'b0;
        end
    end

    // New slots become due only inside a fit, so that the registered pick
    // sees the same due set as the model.
    always begin
        @(negedge clk);
        if (!rst && due_random && model == M_FIT && !due_frozen && $urandom_range(3) == 0) begin
            for (int step = 0; step < 2; step++) begin
                int candidate;
                candidate = $urandom_range(31);
                if (!slot_due[candidate] && !(fit_slot == 5'(candidate) && model != M_IDLE)) begin
                    slot_due[candidate]     = 1'b1;
                    slot_damaged[candidate] = ($urandom_range(5) == 0);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        for (int group = 0; group < 32; group++) begin
            slot_group[10 * group +: 10] = 10'(group);
        end
        last_slot = 5'd31;
        model     = M_IDLE;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // due slots wait for a configuration
        slot_due     = 32'h8000_0111;
        slot_damaged = 32'h0000_0100;
        repeat (100) @(negedge clk);
        if (fits != 0 || model != M_IDLE) begin
            fail("fit started without config_valid");
        end
        config_valid = 1'b1;

        // round robin over a fixed due set, from slot 0 after reset
        while (slot_due != 32'd0 || model != M_IDLE) begin
            @(negedge clk);
        end
        $display("initial due set fitted: %0d fits", fits);

        // random due slots and commits
        slot_due   = 32'h0F0F_0F0F;
        due_random = 1'b1;
        repeat (60000) @(negedge clk);
        due_random = 1'b0;
        while (model != M_IDLE || commit_waiting || slot_due != 32'd0) begin
            @(negedge clk);
        end

        // core reset in mid-sequence
        slot_due = 32'hFFFF_FFFF;
        repeat (30) @(negedge clk);
        rst          = 1'b1;
        config_valid = 1'b0;
        if (model == M_COUNT) begin
            fits--;
            failed_fits -= expect_valid ? 0 : 1;
        end
        model        = M_IDLE;
        last_slot    = 5'd31;
        repeat (80) @(negedge clk);
        slot_due     = 32'h0000_0006;
        rst          = 1'b0;
        config_valid = 1'b1;
        @(posedge clk);
        while (model != M_IDLE || slot_due != 32'd0) begin
            @(negedge clk);
        end

        repeat (40) @(negedge clk);
        if (counted_done != fits || counted_failed != failed_fits) begin
            fail($sformatf("counters %0d/%0d against %0d/%0d table writes",
                           counted_done, counted_failed, fits, failed_fits));
        end
        $display("fits %0d (failed %0d), commits %0d", fits, failed_fits, commits);
        if (errors == 0 && fits > 100 && commits > 10) begin
            $display("PASS sched_tb");
        end else begin
            $display("FAIL sched_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
