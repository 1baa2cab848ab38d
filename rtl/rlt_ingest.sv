// ============================================================================
// rlt_ingest.sv : stream beats, popcount and sample events
// ============================================================================

module rlt_ingest (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_ready,
    input  logic         core_ready,
    input  logic         scan_en,

    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tuser,
    input  logic         s_axis_tlast,

    output logic         evt_valid,
    output logic [4:0]   evt_slot,
    output logic [4:0]   evt_next_slot,
    output logic [5:0]   evt_step,
    output logic [23:0]  evt_count,
    input  logic         evt_room,
    output logic         cnt_discard_reset
);

    localparam int CHANNELS = 16;

    logic          gclk;
    logic          gate_enable;
    logic          accept;

    logic          beat_valid;
    logic [255:0]  beat_data;
    logic          beat_last;
    logic [3:0]    beat_channel;
    logic [4:0]    beat_slot;
    logic [5:0]    beat_step;

    logic          pop1_valid;
    logic [3:0]    pop1_count [32];
    logic          pop1_last;
    logic [3:0]    pop1_channel;
    logic [4:0]    pop1_slot;
    logic [5:0]    pop1_step;

    logic          pop2_valid;
    logic [5:0]    pop2_count [8];
    logic          pop2_last;
    logic [3:0]    pop2_channel;
    logic [4:0]    pop2_slot;
    logic [5:0]    pop2_step;

    logic          pop3_valid;
    logic [7:0]    pop3_count [2];
    logic          pop3_last;
    logic [3:0]    pop3_channel;
    logic [4:0]    pop3_slot;
    logic [5:0]    pop3_step;

    logic          pop4_valid;
    logic [8:0]    pop4_count;
    logic          pop4_last;
    logic [3:0]    pop4_channel;
    logic [4:0]    pop4_slot;
    logic [5:0]    pop4_step;

    logic [23:0]   accumulator [CHANNELS];
    logic [CHANNELS-1:0] seen;
    logic [24:0]   sum;
    logic [23:0]   total;
    logic          close;

    // ------------------------------------------------------------------------
    // West-edge beat registers
    // ------------------------------------------------------------------------

    assign accept = s_axis_tvalid && s_axis_tready;

    always_ff @(posedge clk) begin
        if (rst) begin
            s_axis_tready <= 1'b0;
            beat_valid    <= 1'b0;
        end else begin
            s_axis_tready <= !rst_ready && core_ready && evt_room;
            beat_valid    <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_data    <= s_axis_tdata;
            beat_last    <= s_axis_tlast;
            beat_channel <= s_axis_tuser[14:11];
            beat_slot    <= s_axis_tuser[4:0];
            beat_step    <= s_axis_tuser[10:5];
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The gate is held open during reset so that the gated stages see it.
    assign gate_enable = beat_valid || pop1_valid || pop2_valid || pop3_valid
                      || pop4_valid || rst;

    rlt_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Popcount
    // ------------------------------------------------------------------------

    function automatic logic [3:0] ones8(input logic [7:0] bits);
        logic [1:0] pair [4];
        logic [2:0] quad [2];
        for (int i = 0; i < 4; i++) begin
            pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        end
        return {1'b0, quad[0]} + {1'b0, quad[1]};
    endfunction

    // Groups of eight bits
    always_ff @(posedge gclk) begin
        if (rst) begin
            pop1_valid <= 1'b0;
        end else begin
            pop1_valid <= beat_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (beat_valid) begin
            for (int group = 0; group < 32; group++) begin
                pop1_count[group] <= ones8(beat_data[8*group +: 8]);
            end
            pop1_last    <= beat_last;
            pop1_channel <= beat_channel;
            pop1_slot    <= beat_slot;
            pop1_step    <= beat_step;
        end
    end

    // Groups of 32 bits
    always_ff @(posedge gclk) begin
        if (rst) begin
            pop2_valid <= 1'b0;
        end else begin
            pop2_valid <= pop1_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (pop1_valid) begin
            for (int group = 0; group < 8; group++) begin
                pop2_count[group] <= ({2'd0, pop1_count[4*group]}   + {2'd0, pop1_count[4*group+1]})
                                   + ({2'd0, pop1_count[4*group+2]} + {2'd0, pop1_count[4*group+3]});
            end
            pop2_last    <= pop1_last;
            pop2_channel <= pop1_channel;
            pop2_slot    <= pop1_slot;
            pop2_step    <= pop1_step;
        end
    end

    // Groups of 128 bits
    always_ff @(posedge gclk) begin
        if (rst) begin
            pop3_valid <= 1'b0;
        end else begin
            pop3_valid <= pop2_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (pop2_valid) begin
            for (int group = 0; group < 2; group++) begin
                pop3_count[group] <= ({2'd0, pop2_count[4*group]}   + {2'd0, pop2_count[4*group+1]})
                                   + ({2'd0, pop2_count[4*group+2]} + {2'd0, pop2_count[4*group+3]});
            end
            pop3_last    <= pop2_last;
            pop3_channel <= pop2_channel;
            pop3_slot    <= pop2_slot;
            pop3_step    <= pop2_step;
        end
    end

    // Whole beat
    always_ff @(posedge gclk) begin
        if (rst) begin
            pop4_valid <= 1'b0;
        end else begin
            pop4_valid <= pop3_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (pop3_valid) begin
            pop4_count   <= {1'b0, pop3_count[0]} + {1'b0, pop3_count[1]};
            pop4_last    <= pop3_last;
            pop4_channel <= pop3_channel;
            pop4_slot    <= pop3_slot;
            pop4_step    <= pop3_step;
        end
    end

    // ------------------------------------------------------------------------
    // Channel accumulators
    // ------------------------------------------------------------------------

    assign sum   = {1'b0, accumulator[pop4_channel]} + {16'd0, pop4_count};
    assign total = sum[24] ? 24'hFF_FFFF : sum[23:0];
    assign close = pop4_valid && pop4_last;

    // A closed sample leaves its accumulator at zero. The first sample of a
    // channel after reset only marks the channel as seen, because its first
    // beats may have been lost in the reset.
    always_ff @(posedge gclk) begin
        if (rst) begin
            seen <= '0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                accumulator[channel] <= 24'd0;
            end
        end else if (pop4_valid) begin
            accumulator[pop4_channel] <= pop4_last ? 24'd0 : total;
            if (pop4_last) begin
                seen[pop4_channel] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            evt_valid         <= 1'b0;
            cnt_discard_reset <= 1'b0;
        end else begin
            evt_valid         <= close && seen[pop4_channel];
            cnt_discard_reset <= close && !seen[pop4_channel];
        end
    end

    always_ff @(posedge clk) begin
        if (close) begin
            evt_slot  <= pop4_slot;
            evt_step  <= pop4_step;
            evt_count <= total;
        end
    end

    // Slot of the next event
    assign evt_next_slot = close ? pop4_slot : evt_slot;

endmodule
