// ============================================================================
// scan_tb.sv : scan shift testbench of the hameln_rlt netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    localparam int  CHAINS       = 8;
    localparam real HALF_PERIOD  = 5.0;
    localparam int  MARGIN       = 64;
    localparam int  SEARCH_EXTRA = 64;
    localparam real SKEW         = 2.0;

    // ------------------------------------------------------------------------
    // Netlist
    // ------------------------------------------------------------------------

    logic              scan_clock;
    logic              delayed_clock;
    bit                clk_late;
    bit                ring_late;
    logic              scan_enable;
    logic              reset_n;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // In a zero-delay run every clock edge is simultaneous, so a missing or
    // open lockup latch still shifts correctly. Each domain can therefore be
    // made late by SKEW (+late=clk or +late=ring_clk), and the latches must
    // then keep the chain lengths.
    always @(scan_clock)
        delayed_clock <= #(SKEW) scan_clock;

    // The static inputs are variables rather than constants, so the compiler
    // cannot fold the functional logic away.
    hameln_rlt dut (
        .clk                (clk_late ? delayed_clock : scan_clock),
        .rst_n              (reset_n),
        .s_axis_tvalid      (1'b0),
        .s_axis_tready      (),
        .s_axis_tdata       (256'd0),
        .s_axis_tuser       (32'd0),
        .s_axis_tlast       (1'b0),
        .lookup_req_valid   (1'b0),
        .lookup_req_ready   (),
        .lookup_req_group   (10'd0),
        .lookup_rsp_valid   (),
        .lookup_rsp_ready   (1'b0),
        .lookup_rsp_offsets (),
        .ring_clk           (ring_late ? delayed_clock : scan_clock),
        .ring_rst_n         (reset_n),
        .ring_in_valid      (1'b0),
        .ring_in_data       (8'd0),
        .ring_out_valid     (),
        .ring_out_data      (),
        .irq                (),
        .scan_en            (scan_enable),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int unsigned       flops;
    int unsigned       seed;
    int                longest;
    int                cycles;
    logic [CHAINS-1:0] pattern  [];
    logic [CHAINS-1:0] captured [];

    function automatic logic [31:0] xorshift(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // scan_in changes on the falling edge and scan_out is sampled 1 ns
    // before the rising edge, so a chain of L flops gives
    // captured[t] = pattern[t - L], inverted when L is odd.
    task automatic shift();
        logic [31:0] state = seed | 32'd1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            state = xorshift(state);
            pattern[cycle] = state[CHAINS-1:0];
            scan_in = pattern[cycle];
            #(HALF_PERIOD - 1.0);
            captured[cycle] = scan_out;
            #1.0 scan_clock = 1'b1;
            #(HALF_PERIOD) scan_clock = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Chain length and contents
    // ------------------------------------------------------------------------

    // The delay is searched on a window of fixed length at the end of the
    // run, so every candidate is scored on the same number of bits.
    task automatic measure(input int chain, output int delay, output bit inverted);
        int last_delay = longest + SEARCH_EXTRA;
        int best       = cycles + 1;
        delay    = -1;
        inverted = 1'b0;
        for (int candidate = 0; candidate <= last_delay; candidate++) begin
            int differ = 0;
            int window = cycles - last_delay;
            for (int cycle = last_delay; cycle < cycles; cycle++)
                differ += int'(captured[cycle][chain] != pattern[cycle - candidate][chain]);
            if (differ < best) begin
                best     = differ;
                delay    = candidate;
                inverted = 1'b0;
            end
            if (window - differ < best) begin
                best     = window - differ;
                delay    = candidate;
                inverted = 1'b1;
            end
        end
    endtask

    function automatic int count_errors(int chain, int delay);
        int errors = 0;
        for (int cycle = delay; cycle < cycles; cycle++)
            errors += int'(captured[cycle][chain] != (pattern[cycle - delay][chain] ^ delay[0]));
        return errors;
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int    failures = 0;
        int    total    = 0;
        int    delay;
        bit    inverted;
        string late;

        scan_clock    = 1'b0;
        delayed_clock = 1'b0;
        scan_enable   = 1'b1;
        reset_n       = 1'b1;
        scan_in       = '0;

        if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
            $display("SCAN FAIL: +flops=N with at least %0d scan flops is required", CHAINS);
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("late=%s", late))
            late = "none";
        clk_late  = late == "clk";
        ring_late = late == "ring_clk";
        if (!clk_late && !ring_late && late != "none") begin
            $display("SCAN FAIL: +late=%s names no clock port", late);
            $finish;
        end

        // Fill and flush the longest chain, then a margin.
        longest  = (flops + CHAINS - 1) / CHAINS;
        cycles   = 2 * longest + 2 * MARGIN + SEARCH_EXTRA;
        pattern  = new[cycles];
        captured = new[cycles];
        if (late == "none")
            $display("scan flops %0d, %0d shift cycles, pattern seed %0d, clocks in phase",
                     flops, cycles, seed);
        else
            $display("scan flops %0d, %0d shift cycles, pattern seed %0d, %s %0.1f ns late",
                     flops, cycles, seed, late, SKEW);

        shift();

        for (int chain = 0; chain < CHAINS; chain++) begin
            int expected;
            int errors;
            bit pass;

            expected = flops / CHAINS + (chain < flops % CHAINS ? 1 : 0);
            measure(chain, delay, inverted);
            errors = count_errors(chain, delay);
            pass   = delay == expected && inverted == delay[0] && errors == 0;
            total += delay;
            if (!pass)
                failures++;
            $display("chain %0d  length %5d  expected %5d  inverted %s  errors %5d  %s",
                     chain, delay, expected, inverted ? "yes" : "no ", errors,
                     pass ? "pass" : "FAIL");
        end

        $display("chains hold %0d of %0d scan flops", total, flops);
        if (failures == 0 && total == int'(flops))
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
