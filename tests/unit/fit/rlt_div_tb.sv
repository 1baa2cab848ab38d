// ============================================================================
// rlt_div_tb.sv : unit testbench of the pipelined reciprocal
// ============================================================================

`timescale 1ns/1ps

module rlt_div_tb;

    logic        clk = 1'b0;
    logic        rst;
    logic        in_valid;
    logic [49:0] in_x;
    logic        out_valid;
    logic [16:0] out_recip;
    logic [5:0]  out_exp;
    logic [21:0] out_log;

    always #0.5 clk = ~clk;

    rlt_div u_dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_x      (in_x),
        .out_valid (out_valid),
        .out_recip (out_recip),
        .out_exp   (out_exp),
        .out_log   (out_log)
    );

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    logic [63:0] vectors [0:262143];
    longint      cycle;
    longint      issue_cycle [$];
    logic [63:0] expected    [$];
    int          checked;
    int          errors;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && out_valid) begin
            if (expected.size() == 0) begin
                $display("ERROR unexpected result at cycle %0d", cycle);
                errors++;
            end else begin
                automatic logic [63:0] want = expected.pop_front();
                automatic longint issued = issue_cycle.pop_front();
                if (cycle - issued != 6) begin
                    $display("ERROR latency %0d", cycle - issued);
                    errors++;
                end
                if (out_recip != want[16:0] || out_exp != want[22:17] || out_log != want[44:23]) begin
                    if (errors < 10) begin
                        $display("ERROR recip %0d exp %0d log %0d, expected %0d %0d %0d",
                                 out_recip, out_exp, out_log, want[16:0], want[22:17], want[44:23]);
                    end
                    errors++;
                end
                checked++;
            end
        end
        if (!rst && in_valid) begin
            issue_cycle.push_back(cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        string dir;
        int    index;

        if (!$value$plusargs("vectors=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/div_cases.hex"}, vectors);

        cycle    = 0;
        checked  = 0;
        errors   = 0;
        rst      = 1'b1;
        in_valid = 1'b0;
        in_x     = 50'd0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        index = 0;
        while (vectors[index] != 64'hffffffffffffffff) begin
            @(posedge clk);
            in_valid <= 1'b1;
            in_x     <= vectors[index][49:0];
            expected.push_back(vectors[index+1]);
            index += 2;
        end
        @(posedge clk);
        in_valid <= 1'b0;
        repeat (10) @(posedge clk);

        $display("DIVIDER_VECTORS %0d", checked);
        if (errors == 0 && checked == index / 2 && expected.size() == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
