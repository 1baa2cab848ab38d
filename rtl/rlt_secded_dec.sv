// ============================================================================
// rlt_secded_dec.sv : Hsiao (39,32) decoder and corrector
// ============================================================================

module rlt_secded_dec (
    input  logic [38:0] word,
    output logic [38:0] corrected,
    output logic        single,
    output logic        double
);

    localparam logic [32*7-1:0] COLUMN = {
        7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
        7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
        7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
        7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
    };

    logic [6:0]  check;
    logic [6:0]  syndrome;
    logic [38:0] flip;
    logic        error;

    rlt_secded_enc u_enc (
        .data  (word[31:0]),
        .check (check)
    );

    assign syndrome = word[38:32] ^ check;

    // Error position
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            flip[i] = syndrome == COLUMN[7*i +: 7];
        end
        for (int j = 0; j < 7; j++) begin
            flip[32 + j] = syndrome == 7'(1 << j);
        end
    end

    // A syndrome that names no bit is a double error, and the word is passed
    // on with its stored bits.
    assign error     = syndrome != 7'd0;
    assign single    = flip != 39'd0;
    assign double    = error && !single;
    assign corrected = word ^ flip;

endmodule
