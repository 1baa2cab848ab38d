// ============================================================================
// rlt_valley_tb.sv : unit testbench of the valley solver
// ============================================================================

`timescale 1ns/1ps

module rlt_valley_tb;

    localparam int CASE_WORDS = 34;

    logic            clk = 1'b0;
    logic            rst;
    logic            valley_go;
    logic [8*16-1:0] par_mean;
    logic [8*34-1:0] par_a;
    logic [8*34-1:0] par_b;
    logic [8*18-1:0] par_q;
    logic [7*8-1:0]  nominal;
    logic            valley_done;
    logic            valley_fail;
    logic [55:0]     valley_offsets;

    always #0.5 clk = ~clk;

    rlt_valley u_dut (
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

    logic [63:0] vectors [0:32767];

    initial begin
        string dir;
        int    base;
        int    cases;
        int    errors;
        int    longest;

        if (!$value$plusargs("vectors=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/valley_cases.hex"}, vectors);

        cases     = 0;
        errors    = 0;
        longest   = 0;
        rst       = 1'b1;
        valley_go = 1'b0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        base = 0;
        while (vectors[base] != 64'hffffffffffffffff) begin
            automatic int waited = 0;
            for (int k = 0; k < 8; k++) begin
                par_mean[16*k +: 16] = vectors[base+k][15:0];
                par_a[34*k +: 34]    = vectors[base+8+k][33:0];
                par_b[34*k +: 34]    = vectors[base+16+k][33:0];
                par_q[18*k +: 18]    = vectors[base+24+k][17:0];
            end
            nominal = vectors[base+32][55:0];

            @(posedge clk);
            valley_go <= 1'b1;
            @(posedge clk);
            valley_go <= 1'b0;
            while (!valley_done && waited < 2000) begin
                @(posedge clk);
                waited++;
            end
            longest = (waited > longest) ? waited : longest;
            if (!valley_done || valley_fail != vectors[base+33][56]
                || valley_offsets != vectors[base+33][55:0]) begin
                if (errors < 10) begin
                    $display("ERROR case %0d: fail %0d offsets %h, expected %0d %h", cases,
                             valley_fail, valley_offsets, vectors[base+33][56], vectors[base+33][55:0]);
                end
                errors++;
            end
            cases++;
            base += CASE_WORDS;
        end

        $display("VALLEY_CASES %0d, longest search %0d cycles", cases, longest);
        if (errors == 0 && cases > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
