// ============================================================================
// rlt_hist.sv : sample rules, slot table and update queue
// ============================================================================

module rlt_hist (
    input  logic         clk,
    input  logic         rst,

    input  logic         evt_valid,
    input  logic [4:0]   evt_slot,
    input  logic [4:0]   evt_next_slot,
    input  logic [5:0]   evt_step,
    input  logic [23:0]  evt_count,
    output logic         evt_room,

    input  logic         config_valid,
    input  logic [3:0]   min_sweeps,

    output logic [31:0]  slot_due,
    output logic [31:0]  slot_damaged,
    input  logic         fit_start,
    input  logic [4:0]   fit_slot,
    input  logic         clear_start,
    output logic         clear_done,

    input  logic         discard_valid,
    input  logic [4:0]   discard_slot,
    output logic         discard_done,
    output logic         discard_refused,

    output logic         cnt_accepted,
    output logic         cnt_discard_config,
    output logic         cnt_discard_idle,
    output logic         cnt_discard_order,
    output logic         cnt_discard_busy,
    output logic         cnt_slot_discarded,

    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic         cmd_clear,
    output logic [4:0]   cmd_slot,
    output logic [5:0]   cmd_bin,
    output logic [23:0]  cmd_increment,
    output logic         cmd_last,

    input  logic         done_valid,
    input  logic         done_clear,
    input  logic [4:0]   done_slot,
    input  logic         damage_valid,
    input  logic [4:0]   damage_slot
);

    localparam int SLOTS = 32;
    localparam int DEPTH = 24;

    // Events that the ingest can still deliver once evt_room falls: beats
    // accepted in the seven cycles from the tready register to the queue,
    // and one more for an update pushed in the cycle of the fall.
    localparam int RESERVE = 8;

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] BUSY    = 2'd2;

    logic [1:0]  slot_state [SLOTS];
    logic [5:0]  prev_step  [SLOTS];
    logic [23:0] prev_count [SLOTS];
    logic [3:0]  sweeps     [SLOTS];
    logic [SLOTS-1:0] clear_wanted;

    logic [1:0]  evt_state;
    logic [5:0]  evt_prev_step;
    logic [23:0] evt_prev_count;
    logic [3:0]  evt_sweeps;

    logic        discard_hit;
    logic [1:0]  event_state;
    logic        step_expected;
    logic        accept;
    logic        reject_config;
    logic        reject_idle;
    logic        reject_order;
    logic        reject_busy;
    logic [24:0] difference;
    logic [23:0] increment;
    logic        sweep_end;
    logic [4:0]  sweeps_after;
    logic [3:0]  sweeps_needed;
    logic        due_now;

    logic        fit_clearing;
    logic [4:0]  fit_clear_slot;

    logic        queue_clear     [DEPTH];
    logic [4:0]  queue_slot      [DEPTH];
    logic [5:0]  queue_bin       [DEPTH];
    logic [23:0] queue_increment [DEPTH];
    logic        queue_last      [DEPTH];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [4:0]  queue_count;
    logic [4:0]  queue_count_next;
    logic        room_if_push;
    logic        room_if_hold;
    logic        room_if_pop;
    logic        push_update;
    logic        push_clear;
    logic        pop;
    logic [4:0]  clear_pick;
    logic [SLOTS-1:0] clear_lowest;

    // ------------------------------------------------------------------------
    // Sample rules
    // ------------------------------------------------------------------------

    // A discard executes before an event of the same cycle, so the event
    // already sees its slot busy.
    assign discard_hit = discard_valid && slot_state[discard_slot] == FILLING;
    assign event_state = (discard_valid && discard_slot == evt_slot
                          && evt_state == FILLING) ? BUSY : evt_state;

    assign step_expected = evt_prev_step == evt_step - 6'd1;

    always_comb begin
        accept        = 1'b0;
        reject_config = 1'b0;
        reject_idle   = 1'b0;
        reject_order  = 1'b0;
        reject_busy   = 1'b0;
        if (evt_valid) begin
            if (!config_valid) begin
                reject_config = 1'b1;
            end else begin
                case (event_state)
                    IDLE: begin
                        accept      = evt_step == 6'd0;
                        reject_idle = evt_step != 6'd0;
                    end
                    FILLING: begin
                        accept       = step_expected;
                        reject_order = !step_expected;
                    end
                    default: begin
                        reject_busy = 1'b1;
                    end
                endcase
            end
        end
    end

    // Bin increment, floored at zero
    assign difference = {1'b0, evt_count} - {1'b0, evt_prev_count};

    always_comb begin
        if (evt_step == 6'd0) begin
            increment = evt_count;
        end else if (difference[24]) begin
            increment = 24'd0;
        end else begin
            increment = difference[23:0];
        end
    end

    // Sweep count
    assign sweep_end     = evt_step == 6'd63;
    assign sweeps_after  = {1'b0, evt_sweeps} + 5'd1;
    assign sweeps_needed = (min_sweeps == 4'd0) ? 4'd1 : min_sweeps;
    assign due_now       = sweep_end && sweeps_after >= {1'b0, sweeps_needed};

    always_ff @(posedge clk) begin
        if (rst) begin
            cnt_accepted       <= 1'b0;
            cnt_discard_config <= 1'b0;
            cnt_discard_idle   <= 1'b0;
            cnt_discard_order  <= 1'b0;
            cnt_discard_busy   <= 1'b0;
            cnt_slot_discarded <= 1'b0;
            discard_done       <= 1'b0;
            discard_refused    <= 1'b0;
        end else begin
            cnt_accepted       <= accept;
            cnt_discard_config <= reject_config;
            cnt_discard_idle   <= reject_idle;
            cnt_discard_order  <= reject_order;
            cnt_discard_busy   <= reject_busy;
            cnt_slot_discarded <= discard_hit;
            discard_done       <= discard_valid;
            discard_refused    <= discard_valid && slot_state[discard_slot] == BUSY;
        end
    end

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (rst) begin
                slot_state[slot] <= IDLE;
                sweeps[slot]     <= 4'd0;
            end else if (done_valid && done_clear && done_slot == 5'(slot)) begin
                slot_state[slot] <= IDLE;
                sweeps[slot]     <= 4'd0;
            end else if (discard_hit && discard_slot == 5'(slot)) begin
                slot_state[slot] <= BUSY;
            end else if (evt_slot == 5'(slot)) begin
                if (accept) begin
                    slot_state[slot] <= due_now ? BUSY : FILLING;
                    if (sweep_end) begin
                        sweeps[slot] <= sweeps_after[3:0];
                    end
                end else if (reject_order) begin
                    slot_state[slot] <= BUSY;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            prev_step[evt_slot]  <= evt_step;
            prev_count[evt_slot] <= evt_count;
        end
    end

    // Entry of the event's slot
    //
    // The entry is read with evt_next_slot in the cycle before the event and
    // registered beside it, to keep the 32-way read off the paths into the
    // queue and the table. Every table write of that edge is repeated here
    // with the same priority, so the registers always equal the entry of
    // evt_slot.
    always_ff @(posedge clk) begin
        if (rst) begin
            evt_state  <= IDLE;
            evt_sweeps <= 4'd0;
        end else if (done_valid && done_clear && done_slot == evt_next_slot) begin
            evt_state  <= IDLE;
            evt_sweeps <= 4'd0;
        end else begin
            evt_state  <= slot_state[evt_next_slot];
            evt_sweeps <= sweeps[evt_next_slot];
            if (discard_hit && discard_slot == evt_next_slot) begin
                evt_state <= BUSY;
            end else if (evt_slot == evt_next_slot) begin
                if (accept) begin
                    evt_state <= due_now ? BUSY : FILLING;
                    if (sweep_end) begin
                        evt_sweeps <= sweeps_after[3:0];
                    end
                end else if (reject_order) begin
                    evt_state <= BUSY;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept && evt_slot == evt_next_slot) begin
            evt_prev_step  <= evt_step;
            evt_prev_count <= evt_count;
        end else begin
            evt_prev_step  <= prev_step[evt_next_slot];
            evt_prev_count <= prev_count[evt_next_slot];
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (rst) begin
                slot_due[slot]     <= 1'b0;
                slot_damaged[slot] <= 1'b0;
                clear_wanted[slot] <= 1'b0;
            end else begin
                if (done_valid && !done_clear && done_slot == 5'(slot)) begin
                    slot_due[slot] <= 1'b1;
                end else if (fit_start && fit_slot == 5'(slot)) begin
                    slot_due[slot] <= 1'b0;
                end

                if (done_valid && done_clear && done_slot == 5'(slot)) begin
                    slot_damaged[slot] <= 1'b0;
                end else if (damage_valid && damage_slot == 5'(slot)) begin
                    slot_damaged[slot] <= 1'b1;
                end

                if ((discard_hit && discard_slot == 5'(slot))
                        || (reject_order && evt_slot == 5'(slot))
                        || (clear_start && fit_slot == 5'(slot))) begin
                    clear_wanted[slot] <= 1'b1;
                end else if (push_clear && clear_pick == 5'(slot)) begin
                    clear_wanted[slot] <= 1'b0;
                end
            end
        end
    end

    // Clear after a fit
    always_ff @(posedge clk) begin
        if (rst) begin
            fit_clearing <= 1'b0;
            clear_done   <= 1'b0;
        end else begin
            clear_done <= fit_clearing && done_valid && done_clear
                       && done_slot == fit_clear_slot;
            if (clear_start) begin
                fit_clearing <= 1'b1;
            end else if (done_valid && done_clear && done_slot == fit_clear_slot) begin
                fit_clearing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear_start) begin
            fit_clear_slot <= fit_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Update queue
    // ------------------------------------------------------------------------

    // Clears share the queue with updates and so stay behind every update of
    // their slot that was accepted earlier. A clear is pushed only in a cycle
    // without an update and only into room beyond the reserve of the ingest.
    //
    // The pick is registered and therefore one cycle old. It is used only
    // while its slot still wants the clear, which skips one cycle after each
    // push.
    assign clear_lowest = clear_wanted & (~clear_wanted + 32'd1);

    always_ff @(posedge clk) begin
        clear_pick <= {|(clear_lowest & 32'hFFFF_0000),
                       |(clear_lowest & 32'hFF00_FF00),
                       |(clear_lowest & 32'hF0F0_F0F0),
                       |(clear_lowest & 32'hCCCC_CCCC),
                       |(clear_lowest & 32'hAAAA_AAAA)};
    end

    assign push_update = accept;
    assign push_clear  = !accept && clear_wanted[clear_pick]
                      && queue_count < 5'(DEPTH - RESERVE);
    assign pop         = cmd_valid && cmd_ready;

    assign queue_count_next = queue_count + 5'(push_update || push_clear) - 5'(pop);

    // The room is set up from the count alone, so the push decides it late.
    assign room_if_push = queue_count <  5'(DEPTH - RESERVE);
    assign room_if_hold = queue_count <= 5'(DEPTH - RESERVE);
    assign room_if_pop  = queue_count <= 5'(DEPTH - RESERVE + 1);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            queue_count   <= 5'd0;
            evt_room      <= 1'b0;
        end else begin
            if (push_update || push_clear) begin
                write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
            end
            queue_count <= queue_count_next;
            if ((push_update || push_clear) && !pop) begin
                evt_room <= room_if_push;
            end else if (pop && !(push_update || push_clear)) begin
                evt_room <= room_if_pop;
            end else begin
                evt_room <= room_if_hold;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push_update || push_clear) begin
            queue_clear[write_pointer]     <= push_clear;
            queue_slot[write_pointer]      <= push_clear ? clear_pick : evt_slot;
            queue_bin[write_pointer]       <= evt_step;
            queue_increment[write_pointer] <= increment;
            queue_last[write_pointer]      <= push_update && due_now;
        end
    end

    assign cmd_valid     = queue_count != 5'd0;
    assign cmd_clear     = queue_clear[read_pointer];
    assign cmd_slot      = queue_slot[read_pointer];
    assign cmd_bin       = queue_bin[read_pointer];
    assign cmd_increment = queue_increment[read_pointer];
    assign cmd_last      = queue_last[read_pointer];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(push_update && queue_count == 5'(DEPTH)))
                else $error("update queue overflow");
        end
    end

endmodule
