// ============================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the kit clock gate
// ============================================================================

// Behaviour from the cell's Liberty state table: a latch open while CLK is
// low, GCLK = CLK & latched (ENA | SE). Used only by the project's own runs.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
