// ============================================================================
// rlt_secded_enc.sv : Hsiao (39,32) check bit encoder
// ============================================================================

module rlt_secded_enc (
    input  logic [31:0] data,
    output logic [6:0]  check
);

    // Column of data bit i in bits 7i+6:7i, the i-th smallest 7-bit value of
    // weight three
    localparam logic [32*7-1:0] COLUMN = {
        7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
        7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
        7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
        7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
    };

    // Data bits that feed check bit j, in bits 32j+31:32j
    function automatic logic [7*32-1:0] check_rows(input logic [32*7-1:0] columns);
        logic [7*32-1:0] rows;
        for (int j = 0; j < 7; j++) begin
            for (int i = 0; i < 32; i++) begin
                rows[32*j + i] = columns[7*i + j];
            end
        end
        return rows;
    endfunction

    localparam logic [7*32-1:0] ROW = check_rows(COLUMN);

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            check[j] = ^(data & ROW[32*j +: 32]);
        end
    end

endmodule
