// ============================================================================
// rlt_sched.sv : round-robin fit scheduling and table write
// ============================================================================

module rlt_sched (
    input  logic         clk,
    input  logic         rst,

    input  logic         config_valid,
    input  logic         commit_waiting,
    input  logic [319:0] slot_group,
    output logic         sched_idle,

    input  logic [31:0]  slot_due,
    input  logic [31:0]  slot_damaged,
    output logic         fit_start,
    output logic [4:0]   fit_slot,
    output logic         clear_start,
    input  logic         clear_done,

    output logic         fit_go,
    input  logic         fit_done,
    input  logic         fit_failed,
    input  logic         fit_converged,
    input  logic [4:0]   fit_iterations,
    input  logic         fit_damaged,

    output logic         valley_go,
    input  logic         valley_done,
    input  logic         valley_fail,
    input  logic [55:0]  valley_offsets,

    output logic         tbl_wr_valid,
    output logic [9:0]   tbl_wr_group,
    output logic [63:0]  tbl_wr_entry,
    input  logic         tbl_wr_pending,

    output logic         cnt_fit_done,
    output logic         cnt_fit_failed
);

    typedef enum logic [2:0] {
        IDLE,
        FIT,
        VALLEY,
        CLEAR,
        WRITE
    } state_t;

    state_t      state;

    logic [4:0]  last_slot;
    logic [31:0] later_due;
    logic [31:0] candidates;
    logic [4:0]  pick_next;
    logic [4:0]  pick_slot;
    logic        pick_valid;
    logic        start;

    logic        start_damaged;
    logic        result_valid;
    logic        result_converged;
    logic        result_damaged;
    logic [4:0]  result_iterations;
    logic [55:0] result_offsets;
    logic [9:0]  group;

    // ------------------------------------------------------------------------
    // Round-robin pick
    // ------------------------------------------------------------------------

    // The pick is registered to keep the 32-way search out of the start path.
    // A registered pick is only used while its slot is still due.
    always_comb begin
        for (int slot = 0; slot < 32; slot++) begin
            later_due[slot] = slot_due[slot] && 5'(slot) > last_slot;
        end
        candidates = (later_due != 32'd0) ? later_due : slot_due;
        pick_next  = 5'd0;
        for (int slot = 31; slot >= 0; slot--) begin
            if (candidates[slot]) begin
                pick_next = 5'(slot);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_slot  <= 5'd0;
        end else begin
            pick_valid <= slot_due != 32'd0;
            pick_slot  <= pick_next;
        end
    end

    assign start      = state == IDLE && pick_valid && slot_due[pick_slot]
                     && config_valid && !commit_waiting;
    assign sched_idle = state == IDLE && !start;

    // ------------------------------------------------------------------------
    // Fit sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            last_slot      <= 5'd31;
            fit_slot       <= 5'd0;
            fit_start      <= 1'b0;
            fit_go         <= 1'b0;
            valley_go      <= 1'b0;
            clear_start    <= 1'b0;
            tbl_wr_valid   <= 1'b0;
            cnt_fit_done   <= 1'b0;
            cnt_fit_failed <= 1'b0;
        end else begin
            fit_start      <= 1'b0;
            fit_go         <= fit_start;
            valley_go      <= 1'b0;
            clear_start    <= 1'b0;
            tbl_wr_valid   <= 1'b0;
            cnt_fit_done   <= 1'b0;
            cnt_fit_failed <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state     <= FIT;
                        last_slot <= pick_slot;
                        fit_slot  <= pick_slot;
                        fit_start <= 1'b1;
                    end
                end

                FIT: begin
                    if (fit_done) begin
                        if (fit_failed) begin
                            state       <= CLEAR;
                            clear_start <= 1'b1;
                        end else begin
                            state     <= VALLEY;
                            valley_go <= 1'b1;
                        end
                    end
                end

                VALLEY: begin
                    if (valley_done) begin
                        state       <= CLEAR;
                        clear_start <= 1'b1;
                    end
                end

                CLEAR: begin
                    if (clear_done) begin
                        state        <= WRITE;
                        tbl_wr_valid <= 1'b1;
                    end
                end

                WRITE: begin
                    if (!tbl_wr_valid && !tbl_wr_pending) begin
                        state          <= IDLE;
                        cnt_fit_done   <= 1'b1;
                        cnt_fit_failed <= !result_valid;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Fit results and table entry
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (start) begin
            start_damaged <= slot_damaged[pick_slot];
        end

        if (state == FIT && fit_done) begin
            result_valid      <= !fit_failed;
            result_converged  <= fit_converged;
            result_damaged    <= start_damaged || fit_damaged;
            result_iterations <= fit_iterations;
            result_offsets    <= 56'd0;
        end

        if (state == VALLEY && valley_done) begin
            result_valid   <= !valley_fail;
            result_offsets <= valley_fail ? 56'd0 : valley_offsets;
        end

        group <= slot_group[10 * fit_slot +: 10];

        if (state == CLEAR && clear_done) begin
            tbl_wr_group <= group;
            tbl_wr_entry <= {result_iterations, result_damaged, result_converged,
                             result_valid, result_offsets};
        end
    end

endmodule
