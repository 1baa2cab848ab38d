// ============================================================================
// rlt_core_reset.sv : core reset pipeline and store initialization
// ============================================================================

module rlt_core_reset (
    input  logic       clk,
    input  logic       rst_n,
    output logic       rst_ready,
    output logic       rst,
    output logic       init,
    output logic [7:0] init_row,
    output logic       core_ready
);

    logic rst_n_sync;
    logic rst_stage2;

    // ------------------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------------------

    rlt_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    always_ff @(posedge clk) begin
        rst_ready  <= ~rst_n_sync;
        rst_stage2 <= rst_ready;
        rst        <= rst_stage2;
    end

    // ------------------------------------------------------------------------
    // Store initialization
    // ------------------------------------------------------------------------

    // init rises in the first cycle after rst falls, so it is loaded while rst
    // is still high from the stage that will release it.
    always_ff @(posedge clk) begin
        if (rst) begin
            init     <= ~rst_stage2;
            init_row <= 8'd0;
        end else if (init) begin
            init     <= init_row != 8'd255;
            init_row <= init_row + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_ready || rst) begin
            core_ready <= 1'b0;
        end else if (init && init_row == 8'd255) begin
            core_ready <= 1'b1;
        end
    end

endmodule
