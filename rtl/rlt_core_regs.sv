// ============================================================================
// rlt_core_regs.sv : snapshot, counters and core side of crossings
// ============================================================================

module rlt_core_regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         core_ready,

    input  logic         cmd_req,
    input  logic [23:0]  cmd_word,
    output logic         cmd_ack,
    input  logic [3:0]   cfg_min_sweeps,
    input  logic [4:0]   cfg_max_iter,
    input  logic [15:0]  cfg_conv_threshold,
    input  logic [21:0]  cfg_init_variance,
    input  logic [127:0] cfg_init_mean,
    input  logic [55:0]  cfg_nominal,
    input  logic [319:0] cfg_slot_group,

    output logic         mirror_req,
    input  logic         mirror_ack,
    output logic [175:0] mirror_counters,
    output logic         mirror_config_valid,
    output logic [1:0]   mirror_result,

    input  logic         sched_idle,
    output logic         commit_waiting,
    output logic         snapshot_take,
    output logic         config_valid,
    output logic [3:0]   min_sweeps,
    output logic [4:0]   max_iter,
    output logic [15:0]  conv_threshold,
    output logic [21:0]  init_variance,
    output logic [127:0] init_mean,
    output logic [55:0]  nominal,
    output logic [319:0] slot_group,

    output logic         discard_valid,
    output logic [4:0]   discard_slot,
    input  logic         discard_done,
    input  logic         discard_refused,
    output logic         inject_valid,
    output logic [6:0]   inject_bit_a,
    output logic [6:0]   inject_bit_b,
    output logic         inject_two,

    input  logic         cnt_accepted,
    input  logic         cnt_discard_config,
    input  logic         cnt_discard_reset,
    input  logic         cnt_discard_idle,
    input  logic         cnt_discard_order,
    input  logic         cnt_discard_busy,
    input  logic         cnt_err_corrected_upd,
    input  logic         cnt_err_corrected_fit,
    input  logic         cnt_err_uncorrectable_upd,
    input  logic         cnt_err_uncorrectable_fit,
    input  logic         cnt_fit_done,
    input  logic         cnt_fit_failed,
    input  logic         cnt_slot_discarded
);

    localparam int COUNTERS = 11;

    localparam logic [1:0] RESULT_DONE    = 2'd1;
    localparam logic [1:0] RESULT_REFUSED = 2'd2;

    typedef enum logic [1:0] {
        CMD_IDLE,
        CMD_COMMIT,
        CMD_DISCARD
    } cmd_state_t;

    cmd_state_t  cmd_state;
    logic        cmd_req_sync;
    logic        cmd_start;
    logic [3:0]  cmd_code;
    logic [1:0]  cmd_result;
    logic        mirror_ack_sync;
    logic [4:0]  mirror_wait;
    logic        mirror_wait_done;
    logic        mirror_load;

    logic [15:0] counter [COUNTERS];
    logic [1:0]  increment [COUNTERS];

    // ------------------------------------------------------------------------
    // Command channel
    // ------------------------------------------------------------------------

    rlt_sync u_cmd_req_sync (
        .clk (clk),
        .d   (cmd_req),
        .q   (cmd_req_sync)
    );

    // The command word and the configuration are read only while the
    // synchronized request is high, when the ring holds them stable.
    assign cmd_code       = cmd_word[3:0];
    assign cmd_start      = cmd_state == CMD_IDLE && cmd_req_sync && !cmd_ack && core_ready;
    assign commit_waiting = cmd_state == CMD_COMMIT && cmd_req_sync;
    assign snapshot_take  = commit_waiting && sched_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_state     <= CMD_IDLE;
            cmd_ack       <= 1'b0;
            discard_valid <= 1'b0;
            inject_valid  <= 1'b0;
        end else begin
            discard_valid <= 1'b0;
            inject_valid  <= 1'b0;

            if (!cmd_req_sync) begin
                cmd_ack <= 1'b0;
            end

            case (cmd_state)
                CMD_IDLE: begin
                    if (cmd_start) begin
                        case (cmd_code)
                            4'd1: begin
                                cmd_state <= CMD_COMMIT;
                            end
                            4'd2: begin
                                cmd_state     <= CMD_DISCARD;
                                discard_valid <= 1'b1;
                            end
                            4'd3: begin
                                inject_valid <= 1'b1;
                                cmd_ack      <= 1'b1;
                            end
                            default: begin
                                cmd_ack <= 1'b1;
                            end
                        endcase
                    end
                end

                // A request withdrawn by a ring reset cancels the commit.
                CMD_COMMIT: begin
                    if (!cmd_req_sync) begin
                        cmd_state <= CMD_IDLE;
                    end else if (snapshot_take) begin
                        cmd_state <= CMD_IDLE;
                        cmd_ack   <= 1'b1;
                    end
                end

                CMD_DISCARD: begin
                    if (discard_done) begin
                        cmd_state <= CMD_IDLE;
                        cmd_ack   <= 1'b1;
                    end
                end

                default: begin
                    cmd_state <= CMD_IDLE;
                end
            endcase
        end
    end

    // The result has no reset. A core reset between the acknowledge and the
    // next mirror transfer must not turn a finished command into none.
    always_ff @(posedge clk) begin
        if (cmd_start && cmd_code != 4'd1 && cmd_code != 4'd2) begin
            cmd_result <= RESULT_DONE;
        end else if (snapshot_take) begin
            cmd_result <= RESULT_DONE;
        end else if (cmd_state == CMD_DISCARD && discard_done) begin
            cmd_result <= discard_refused ? RESULT_REFUSED : RESULT_DONE;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_start) begin
            discard_slot <= cmd_word[8:4];
            inject_bit_a <= cmd_word[15:9];
            inject_bit_b <= cmd_word[22:16];
            inject_two   <= cmd_word[23];
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------------

    // MIN_SWEEPS and MAX_ITER of 0 act as 1, so the snapshot holds 1.
    always_ff @(posedge clk) begin
        if (rst) begin
            config_valid   <= 1'b0;
            min_sweeps     <= 4'd0;
            max_iter       <= 5'd0;
            conv_threshold <= 16'd0;
            init_variance  <= 22'd0;
            init_mean      <= 128'd0;
            nominal        <= 56'd0;
            slot_group     <= 320'd0;
        end else if (snapshot_take) begin
            config_valid   <= 1'b1;
            min_sweeps     <= (cfg_min_sweeps == 4'd0) ? 4'd1 : cfg_min_sweeps;
            max_iter       <= (cfg_max_iter == 5'd0) ? 5'd1 : cfg_max_iter;
            conv_threshold <= cfg_conv_threshold;
            init_variance  <= cfg_init_variance;
            init_mean      <= cfg_init_mean;
            nominal        <= cfg_nominal;
            slot_group     <= cfg_slot_group;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_comb begin
        increment[0]  = {1'b0, cnt_accepted};
        increment[1]  = {1'b0, cnt_discard_config};
        increment[2]  = {1'b0, cnt_discard_reset};
        increment[3]  = {1'b0, cnt_discard_idle};
        increment[4]  = {1'b0, cnt_discard_order};
        increment[5]  = {1'b0, cnt_discard_busy};
        increment[6]  = 2'(cnt_err_corrected_upd) + 2'(cnt_err_corrected_fit);
        increment[7]  = 2'(cnt_err_uncorrectable_upd) + 2'(cnt_err_uncorrectable_fit);
        increment[8]  = {1'b0, cnt_fit_done};
        increment[9]  = {1'b0, cnt_fit_failed};
        increment[10] = {1'b0, cnt_slot_discarded};
    end

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic [16:0] sum;

        assign sum = {1'b0, counter[index]} + {15'd0, increment[index]};

        always_ff @(posedge clk) begin
            if (rst) begin
                counter[index] <= 16'd0;
            end else begin
                counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status mirror
    // ------------------------------------------------------------------------

    rlt_sync u_mirror_ack_sync (
        .clk (clk),
        .d   (mirror_ack),
        .q   (mirror_ack_sync)
    );

    // A reset drops the request without a handshake, and the ring's
    // synchronizer may show it for three more ring_clk cycles. The request
    // and the holding register therefore load together, only with core_ready
    // high and 33 cycles after the request fell. The end of the wait is
    // registered to keep the load enable one gate from flops.
    always_ff @(posedge clk) begin
        if (rst || mirror_req) begin
            mirror_wait      <= 5'd31;
            mirror_wait_done <= 1'b0;
        end else begin
            if (mirror_wait != 5'd0) begin
                mirror_wait <= mirror_wait - 5'd1;
            end
            mirror_wait_done <= mirror_wait == 5'd0;
        end
    end

    assign mirror_load = !mirror_req && !mirror_ack_sync && mirror_wait_done && core_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            mirror_req <= 1'b0;
        end else if (mirror_load) begin
            mirror_req <= 1'b1;
        end else if (mirror_req && mirror_ack_sync) begin
            mirror_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (mirror_load) begin
            for (int index = 0; index < COUNTERS; index++) begin
                mirror_counters[16 * index +: 16] <= counter[index];
            end
            mirror_config_valid <= config_valid;
            mirror_result       <= cmd_result;
        end
    end

endmodule
