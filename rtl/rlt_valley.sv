// ============================================================================
// rlt_valley.sv : valley search and read offsets
// ============================================================================

module rlt_valley (
    input  logic            clk,
    input  logic            rst,

    input  logic            valley_go,
    input  logic [8*16-1:0] par_mean,
    input  logic [8*34-1:0] par_a,
    input  logic [8*34-1:0] par_b,
    input  logic [8*18-1:0] par_q,
    input  logic [7*8-1:0]  nominal,

    output logic            valley_done,
    output logic            valley_fail,
    output logic [55:0]     valley_offsets
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // One x is issued per cycle from lo upward. The first x whose h(x) is not
    // negative ends the valley, and the points still in the pipeline are
    // dropped before the next valley is set up.
    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        SEARCH
    } state_t;

    state_t             state;
    logic [2:0]         valley;
    logic [7:0]         x_next;
    logic               issuing;
    logic [7:0]         x_high;
    logic signed [34:0] delta_a;
    logic signed [34:0] delta_b;
    logic signed [18:0] delta_q;

    logic [2:0]         upper;
    logic [15:0]        mean_low;
    logic [15:0]        mean_high;
    logic [8:0]         lo;
    logic [7:0]         hi;

    assign upper     = valley + 3'd1;
    assign mean_low  = par_mean[16*valley +: 16];
    assign mean_high = par_mean[16*upper +: 16];
    assign lo        = 9'((17'(mean_low) + 17'd255) >> 8);
    assign hi        = mean_high[15:8];

    logic        s5_valid;
    logic        s5_hit;
    logic        s5_last;
    logic [7:0]  s5_x;
    logic        found;
    logic        missed;
    logic        flush;
    logic [8:0]  offset_diff;
    logic [7:0]  offset;

    assign found  = (state == SEARCH) && s5_valid && s5_hit;
    assign missed = (state == SEARCH) && s5_valid && !s5_hit && s5_last;
    assign flush  = found || missed;

    assign offset_diff = {1'b0, s5_x} - {1'b0, nominal[8*valley +: 8]};

    always_comb begin
        if (offset_diff[8] && offset_diff[7:0] < 8'h80) begin
            offset = 8'h80;
        end else if (!offset_diff[8] && offset_diff[7]) begin
            offset = 8'h7f;
        end else begin
            offset = offset_diff[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            valley         <= 3'd0;
            issuing        <= 1'b0;
            valley_done    <= 1'b0;
            valley_fail    <= 1'b0;
            valley_offsets <= 56'd0;
        end else begin
            valley_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (valley_go) begin
                        state          <= SETUP;
                        valley         <= 3'd0;
                        valley_fail    <= 1'b0;
                        valley_offsets <= 56'd0;
                    end
                end

                SETUP: begin
                    delta_a <= 35'(signed'(par_a[34*upper +: 34])) - 35'(signed'(par_a[34*valley +: 34]));
                    delta_b <= 35'(signed'(par_b[34*upper +: 34])) - 35'(signed'(par_b[34*valley +: 34]));
                    delta_q <= {1'b0, par_q[18*upper +: 18]} - {1'b0, par_q[18*valley +: 18]};
                    x_next  <= lo[7:0];
                    x_high  <= hi;
                    if (lo > {1'b0, hi}) begin
                        state          <= IDLE;
                        valley_done    <= 1'b1;
                        valley_fail    <= 1'b1;
                        valley_offsets <= 56'd0;
                    end else begin
                        state   <= SEARCH;
                        issuing <= 1'b1;
                    end
                end

                SEARCH: begin
                    if (issuing) begin
                        x_next <= x_next + 8'd1;
                        if (x_next == x_high) begin
                            issuing <= 1'b0;
                        end
                    end
                    if (found) begin
                        issuing <= 1'b0;
                        for (int index = 0; index < 7; index++) begin
                            if (valley == 3'(index)) begin
                                valley_offsets[8*index +: 8] <= offset;
                            end
                        end
                        if (valley == 3'd6) begin
                            state       <= IDLE;
                            valley_done <= 1'b1;
                        end else begin
                            state  <= SETUP;
                            valley <= valley + 3'd1;
                        end
                    end else if (missed) begin
                        issuing        <= 1'b0;
                        state          <= IDLE;
                        valley_done    <= 1'b1;
                        valley_fail    <= 1'b1;
                        valley_offsets <= 56'd0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Evaluation pipeline
    // ------------------------------------------------------------------------

    // h(x) = 16 dA + 4 dB x - dQ x^2, exact at 46 bits
    logic               s1_valid;
    logic               s1_last;
    logic [7:0]         s1_x;
    logic               s2_valid;
    logic               s2_last;
    logic [7:0]         s2_x;
    logic signed [39:0] s2_bx_low;
    logic signed [39:0] s2_bx_high;
    logic [15:0]        s2_xx;
    logic               s3_valid;
    logic               s3_last;
    logic [7:0]         s3_x;
    logic signed [42:0] s3_bx;
    logic signed [27:0] s3_qx_low;
    logic signed [27:0] s3_qx_high;
    logic               s4_valid;
    logic               s4_last;
    logic [7:0]         s4_x;
    logic signed [42:0] s4_bx;
    logic signed [35:0] s4_qx;
    logic signed [45:0] h_value;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s1_valid <= (state == SEARCH) && issuing && !flush;
            s2_valid <= s1_valid && !flush;
            s3_valid <= s2_valid && !flush;
            s4_valid <= s3_valid && !flush;
            s5_valid <= s4_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        s1_x    <= x_next;
        s1_last <= (x_next == x_high);

        s2_x       <= s1_x;
        s2_last    <= s1_last;
        s2_bx_low  <= delta_b * $signed({1'b0, s1_x[3:0]});
        s2_bx_high <= delta_b * $signed({1'b0, s1_x[7:4]});
        s2_xx      <= s1_x * s1_x;

        s3_x       <= s2_x;
        s3_last    <= s2_last;
        s3_bx      <= 43'(s2_bx_low) + (43'(s2_bx_high) <<< 4);
        s3_qx_low  <= delta_q * $signed({1'b0, s2_xx[7:0]});
        s3_qx_high <= delta_q * $signed({1'b0, s2_xx[15:8]});

        s4_x    <= s3_x;
        s4_last <= s3_last;
        s4_bx   <= s3_bx;
        s4_qx   <= 36'(s3_qx_low) + (36'(s3_qx_high) <<< 8);

        s5_x    <= s4_x;
        s5_last <= s4_last;
        s5_hit  <= !h_value[45];
    end

    assign h_value = (46'(delta_a) <<< 4) + (46'(s4_bx) <<< 2) - 46'(s4_qx);

endmodule
