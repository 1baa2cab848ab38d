// ============================================================================
// rlt_fit_tb.sv : unit testbench of the fit engine and valley solver
// ============================================================================

`timescale 1ns/1ps

module rlt_fit_tb #(
    parameter int LANES = 4
);

    localparam int CASE_WORDS = 114;
    localparam int PERIOD_MAX = 512 / LANES + 48;

    logic                clk = 1'b0;
    logic                rst;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    logic                fit_go;
    logic [4:0]          fit_slot;
    logic [8*16-1:0]     init_mean;
    logic [21:0]         init_variance;
    logic [4:0]          max_iter;
    logic [15:0]         conv_threshold;
    logic                fit_rd_valid;
    logic [4:0]          fit_rd_slot;
    logic [5:0]          fit_rd_bin;
    logic                fit_rd_data_valid;
    logic [32*LANES-1:0] fit_rd_count;
    logic                fit_rd_single;
    logic                fit_rd_double;
    logic                fit_done;
    logic                fit_failed;
    logic                fit_converged;
    logic [4:0]          fit_iterations;
    logic                fit_damaged;
    logic [8*16-1:0]     par_mean;
    logic [8*34-1:0]     par_a;
    logic [8*34-1:0]     par_b;
    logic [8*18-1:0]     par_q;
    logic                cnt_err_corrected_fit;
    logic                cnt_err_uncorrectable_fit;
    logic                valley_go;
    logic [7*8-1:0]      nominal;
    logic                valley_done;
    logic                valley_fail;
    logic [55:0]         valley_offsets;

    rlt_fit #(
        .LANES (LANES)
    ) u_fit (
        .clk                       (clk),
        .rst                       (rst),
        .scan_en                   (1'b0),
        .fit_go                    (fit_go),
        .fit_slot                  (fit_slot),
        .init_mean                 (init_mean),
        .init_variance             (init_variance),
        .max_iter                  (max_iter),
        .conv_threshold            (conv_threshold),
        .fit_rd_valid              (fit_rd_valid),
        .fit_rd_slot               (fit_rd_slot),
        .fit_rd_bin                (fit_rd_bin),
        .fit_rd_data_valid         (fit_rd_data_valid),
        .fit_rd_count              (fit_rd_count),
        .fit_rd_single             (fit_rd_single),
        .fit_rd_double             (fit_rd_double),
        .fit_done                  (fit_done),
        .fit_failed                (fit_failed),
        .fit_converged             (fit_converged),
        .fit_iterations            (fit_iterations),
        .fit_damaged               (fit_damaged),
        .par_mean                  (par_mean),
        .par_a                     (par_a),
        .par_b                     (par_b),
        .par_q                     (par_q),
        .cnt_err_corrected_fit     (cnt_err_corrected_fit),
        .cnt_err_uncorrectable_fit (cnt_err_uncorrectable_fit)
    );

    rlt_valley u_valley (
        .clk            (clk),
        .rst            (rst),
        .valley_go      (valley_go),
        .par_mean       (par_mean),
        .par_a          (par_a),
        .par_b          (par_b),
        .par_q          (par_q),
        .nominal        (nominal),
        .valley_done    (valley_done),
        .valley_fail    (valley_fail),
        .valley_offsets (valley_offsets)
    );

    // ------------------------------------------------------------------------
    // Histogram responder
    // ------------------------------------------------------------------------

    // Answers a request of cycle n in cycle n + 4, like the store
    logic [33:0] hist [64];
    logic        rd_valid_d [3];
    logic [5:0]  rd_bin_d   [3];
    longint      cycle;
    int          errors;
    int          reads;
    int          singles;
    int          doubles;
    int          next_bin;
    longint      bin0_cycle [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rd_valid_d[0] <= fit_rd_valid;
        rd_bin_d[0]   <= fit_rd_bin;
        for (int i = 1; i < 3; i++) begin
            rd_valid_d[i] <= rd_valid_d[i-1];
            rd_bin_d[i]   <= rd_bin_d[i-1];
        end
        fit_rd_data_valid <= rd_valid_d[2];
        fit_rd_count      <= {LANES{hist[rd_bin_d[2]][31:0]}};
        fit_rd_single     <= rd_valid_d[2] && hist[rd_bin_d[2]][32];
        fit_rd_double     <= rd_valid_d[2] && hist[rd_bin_d[2]][33];

        if (!rst && fit_rd_valid) begin
            reads++;
            if (fit_rd_slot != fit_slot) begin
                $display("ERROR read of slot %0d, fit of slot %0d", fit_rd_slot, fit_slot);
                errors++;
            end
            if (int'(fit_rd_bin) != next_bin) begin
                $display("ERROR read of bin %0d, expected bin %0d", fit_rd_bin, next_bin);
                errors++;
            end
            next_bin = (int'(fit_rd_bin) + 1) % 64;
            if (fit_rd_bin == 6'd0) begin
                bin0_cycle.push_back(cycle);
            end
        end
        if (!rst && cnt_err_corrected_fit) begin
            singles++;
        end
        if (!rst && cnt_err_uncorrectable_fit) begin
            doubles++;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic check(input string what, input longint got, input longint want, inout int bad);
        if (got != want) begin
            $display("  mismatch %s: got %0d expected %0d", what, got, want);
            bad++;
        end
    endtask

    function automatic longint signed34(input logic [33:0] value);
        return longint'(signed'(value));
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [63:0] vectors [0:16383];
    int          period_min;
    int          period_max;
    int          passed;
    int          failed_cases;

    initial begin
        string dir;
        int    base;
        int    index;

        if (!$value$plusargs("vectors=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/fit_cases.hex"}, vectors);

        cycle          = 0;
        errors         = 0;
        passed         = 0;
        failed_cases   = 0;
        period_min     = 1 << 30;
        period_max     = 0;
        rst            = 1'b1;
        fit_go         = 1'b0;
        valley_go      = 1'b0;
        fit_slot       = 5'd0;
        init_mean      = '0;
        init_variance  = 22'd0;
        max_iter       = 5'd0;
        conv_threshold = 16'd0;
        nominal        = '0;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        index = 0;
        base  = 0;
        while (vectors[base] != 64'hffffffffffffffff) begin
            automatic logic [63:0] status;
            automatic int          bad = 0;
            automatic int          waited = 0;
            automatic longint      go_cycle;

            // Case setup
            init_variance  = vectors[base][21:0];
            conv_threshold = vectors[base][37:22];
            max_iter       = vectors[base][42:38];
            fit_slot       = vectors[base][47:43];
            for (int k = 0; k < 8; k++) begin
                init_mean[16*k +: 16] = vectors[base+1+k][15:0];
            end
            for (int k = 0; k < 7; k++) begin
                nominal[8*k +: 8] = vectors[base+9+k][7:0];
            end
            for (int b = 0; b < 64; b++) begin
                hist[b] = vectors[base+16+b][33:0];
            end
            status   = vectors[base+80];
            reads    = 0;
            singles  = 0;
            doubles  = 0;
            next_bin = 0;
            bin0_cycle.delete();

            // Fit
            @(posedge clk);
            fit_go <= 1'b1;
            go_cycle = cycle;
            @(posedge clk);
            fit_go <= 1'b0;
            while (!fit_done && waited < 20000) begin
                @(posedge clk);
                waited++;
            end
            if (!fit_done) begin
                $display("ERROR case %0d: no fit_done", index);
                bad++;
            end

            check("failed", fit_failed, status[0], bad);
            check("converged", fit_converged, status[1], bad);
            check("iterations", fit_iterations, status[6:2], bad);
            check("damaged", fit_damaged, status[7], bad);
            check("reads", reads, 64 * status[6:2], bad);
            check("corrected", singles, status[23:16], bad);
            check("uncorrectable", doubles, status[31:24], bad);
            for (int k = 0; k < 8; k++) begin
                check($sformatf("mean %0d", k), par_mean[16*k +: 16], vectors[base+81+k][15:0], bad);
                check($sformatf("A %0d", k), signed34(par_a[34*k +: 34]), signed34(vectors[base+89+k][33:0]), bad);
                check($sformatf("B %0d", k), signed34(par_b[34*k +: 34]), signed34(vectors[base+97+k][33:0]), bad);
                check($sformatf("Q %0d", k), par_q[18*k +: 18], vectors[base+105+k][17:0], bad);
            end

            // Iteration period, first count read to first count read
            for (int i = 1; i < bin0_cycle.size(); i++) begin
                automatic int period = int'(bin0_cycle[i] - bin0_cycle[i-1]);
                period_min = (period < period_min) ? period : period_min;
                period_max = (period > period_max) ? period : period_max;
            end

            // Valley solver
            if (!status[0]) begin
                waited = 0;
                @(posedge clk);
                valley_go <= 1'b1;
                @(posedge clk);
                valley_go <= 1'b0;
                while (!valley_done && waited < 2000) begin
                    @(posedge clk);
                    waited++;
                end
                if (!valley_done) begin
                    $display("ERROR case %0d: no valley_done", index);
                    bad++;
                end
                check("valley_fail", valley_fail, status[8], bad);
                for (int k = 0; k < 7; k++) begin
                    check($sformatf("offset %0d", k), valley_offsets[8*k +: 8],
                          vectors[base+113][8*k +: 8], bad);
                end
            end

            if (bad == 0) begin
                passed++;
                $display("case %2d pass  iterations %2d  fit cycles %0d", index, fit_iterations,
                         cycle - go_cycle);
            end else begin
                failed_cases++;
                $display("case %2d FAIL  (%0d mismatches)", index, bad);
            end

            index++;
            base += CASE_WORDS;
            repeat (3) @(posedge clk);
        end

        $display("LANES %0d", LANES);
        $display("ITERATION_PERIOD %0d (min %0d, budget %0d)", period_max, period_min, PERIOD_MAX);
        $display("CASES %0d passed, %0d failed", passed, failed_cases);
        if (errors == 0 && failed_cases == 0 && passed > 0 && period_max <= PERIOD_MAX
            && period_min == period_max) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
