// ============================================================================
// rlt_fit.sv : EM fit engine, sequencing and M-step
// ============================================================================

module rlt_fit #(
    parameter  int LANES     = 4,
    localparam int SLOTS     = 8 / LANES,
    localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1,
    localparam int LANE_BITS = (LANES > 4) ? 3 : ((LANES > 2) ? 2 : 1)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  fit_go,
    input  logic [4:0]            fit_slot,
    input  logic [8*16-1:0]       init_mean,
    input  logic [21:0]           init_variance,
    input  logic [4:0]            max_iter,
    input  logic [15:0]           conv_threshold,

    output logic                  fit_rd_valid,
    output logic [4:0]            fit_rd_slot,
    output logic [5:0]            fit_rd_bin,
    input  logic                  fit_rd_data_valid,
    input  logic [32*LANES-1:0]   fit_rd_count,
    input  logic                  fit_rd_single,
    input  logic                  fit_rd_double,

    output logic                  fit_done,
    output logic                  fit_failed,
    output logic                  fit_converged,
    output logic [4:0]            fit_iterations,
    output logic                  fit_damaged,

    output logic [8*16-1:0]       par_mean,
    output logic [8*34-1:0]       par_a,
    output logic [8*34-1:0]       par_b,
    output logic [8*18-1:0]       par_q,

    output logic                  cnt_err_corrected_fit,
    output logic                  cnt_err_uncorrectable_fit
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // E-step cycles count from the issue of bin 0, slot 0. A bin takes SLOTS
    // issue cycles, its density sum enters the divider three cycles after its
    // last issue, and its count is read so that it is held in the lanes while
    // they form the shares of that bin.
    localparam int ISSUE_END  = 64 * SLOTS;
    localparam int SUM_FIRST  = 3;
    localparam int READ_FIRST = SLOTS + 6;
    localparam int ACC_FIRST  = SLOTS + 14;
    localparam int ESTEP_LAST = ACC_FIRST + 64 * SLOTS - 1;
    localparam int MSTEP_GO   = 64 * SLOTS + 14;

    // M-step cycles: component k is selected at k, its reconstruction reads
    // the sums at k + 3, the mean is formed at k + 9, the variance enters the
    // divider at k + 12 and the parameters are written at k + 23. The start
    // step joins at the mean stage. The next E-step starts once the last
    // component it issues is written.
    localparam int START_CYCLE   = 9;
    localparam int DECIDE_CYCLE  = 19;
    localparam int RESTART_CYCLE = 31 - SLOTS;
    localparam int MSTEP_LAST    = 30;

    localparam logic [21:0] VAR_MIN = 22'd256;
    localparam logic [21:0] VAR_MAX = 22'd4194303;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic        busy;
    logic        estep_run;
    logic [8:0]  ecyc;
    logic        mstep_run;
    logic [5:0]  mcount;
    logic        start_step;
    logic [4:0]  iter;
    logic        go_on;
    logic        conv_all;
    logic        empty_any;
    logic [4:0]  iter_limit;
    logic        stop_converged;

    assign iter_limit     = (max_iter == 5'd0) ? 5'd1 : max_iter;
    assign stop_converged = (conv_threshold != 16'd0) && conv_all;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy           <= 1'b0;
            estep_run      <= 1'b0;
            ecyc           <= 9'd0;
            mstep_run      <= 1'b0;
            mcount         <= 6'd0;
            start_step     <= 1'b0;
            iter           <= 5'd0;
            go_on          <= 1'b0;
            fit_done       <= 1'b0;
            fit_failed     <= 1'b0;
            fit_converged  <= 1'b0;
            fit_rd_slot    <= 5'd0;
        end else begin
            fit_done <= 1'b0;

            if (fit_go && !busy) begin
                busy        <= 1'b1;
                mstep_run   <= 1'b1;
                mcount      <= 6'(START_CYCLE);
                start_step  <= 1'b1;
                iter        <= 5'd0;
                fit_rd_slot <= fit_slot;
            end

            if (estep_run) begin
                ecyc <= ecyc + 9'd1;
                if (ecyc == 9'(ESTEP_LAST)) begin
                    estep_run <= 1'b0;
                end
                if (ecyc == 9'(MSTEP_GO)) begin
                    mstep_run <= 1'b1;
                    mcount    <= 6'd0;
                end
            end

            if (mstep_run) begin
                mcount <= mcount + 6'd1;

                if (mcount == 6'(DECIDE_CYCLE)) begin
                    go_on         <= start_step || (!empty_any && !stop_converged && iter != iter_limit);
                    fit_failed    <= !start_step && empty_any;
                    fit_converged <= !start_step && !empty_any && stop_converged;
                end

                if (mcount == 6'(RESTART_CYCLE) && go_on) begin
                    estep_run  <= 1'b1;
                    ecyc       <= 9'd0;
                    iter       <= iter + 5'd1;
                    start_step <= 1'b0;
                end

                if (mcount == 6'(MSTEP_LAST)) begin
                    mstep_run <= 1'b0;
                    if (!go_on) begin
                        fit_done <= 1'b1;
                        busy     <= 1'b0;
                    end
                end
            end
        end
    end

    assign fit_iterations = iter;

    // ------------------------------------------------------------------------
    // Lane clock
    // ------------------------------------------------------------------------

    logic lane_clk;

    rlt_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (busy | rst),
        .test_enable (scan_en),
        .gclk        (lane_clk)
    );

    // ------------------------------------------------------------------------
    // E-step controls
    // ------------------------------------------------------------------------

    logic                 issue_valid;
    logic [SLOT_BITS-1:0] issue_slot;
    logic [8:0]           sum_phase;
    logic                 sum_active;
    logic [SLOT_BITS-1:0] sum_slot;
    logic [8:0]           read_phase;
    logic                 read_active;
    logic [8:0]           acc_phase;
    logic                 acc_valid;
    logic [SLOT_BITS-1:0] acc_slot;
    logic                 acc_first;

    assign issue_valid = estep_run && (ecyc < 9'(ISSUE_END));
    assign issue_slot  = SLOT_BITS'(ecyc & 9'(SLOTS - 1));

    assign sum_phase  = ecyc - 9'(SUM_FIRST);
    assign sum_active = estep_run && (ecyc >= 9'(SUM_FIRST)) && (sum_phase < 9'(ISSUE_END));
    assign sum_slot   = SLOT_BITS'(sum_phase & 9'(SLOTS - 1));

    assign read_phase  = ecyc - 9'(READ_FIRST);
    assign read_active = estep_run && (ecyc >= 9'(READ_FIRST)) && (read_phase < 9'(ISSUE_END))
                         && ((read_phase & 9'(SLOTS - 1)) == 9'd0);

    assign acc_phase = ecyc - 9'(ACC_FIRST);
    assign acc_valid = estep_run && (ecyc >= 9'(ACC_FIRST)) && (acc_phase < 9'(ISSUE_END));
    assign acc_slot  = SLOT_BITS'(acc_phase & 9'(SLOTS - 1));
    assign acc_first = (acc_phase < 9'(SLOTS));

    // ------------------------------------------------------------------------
    // Fit read
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            fit_rd_valid <= 1'b0;
            fit_rd_bin   <= 6'd0;
        end else begin
            fit_rd_valid <= read_active;
            fit_rd_bin   <= 6'(read_phase / 9'(SLOTS));
        end
    end

    // Errors count in the first iteration only, since every iteration reads
    // the same words. A double error in any iteration marks the fit damaged.
    always_ff @(posedge clk) begin
        if (rst) begin
            cnt_err_corrected_fit     <= 1'b0;
            cnt_err_uncorrectable_fit <= 1'b0;
            fit_damaged               <= 1'b0;
        end else begin
            cnt_err_corrected_fit     <= busy && fit_rd_data_valid && fit_rd_single && (iter == 5'd1);
            cnt_err_uncorrectable_fit <= busy && fit_rd_data_valid && fit_rd_double && (iter == 5'd1);
            if (fit_go && !busy) begin
                fit_damaged <= 1'b0;
            end else if (busy && fit_rd_data_valid && fit_rd_double) begin
                fit_damaged <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [16:0]           lane_density [LANES];
    logic [SLOTS*38-1:0]   lane_s0      [LANES];
    logic [SLOTS*44-1:0]   lane_u       [LANES];
    logic [SLOTS*50-1:0]   lane_v       [LANES];
    logic [LANES-1:0]      lane_load;
    logic [SLOT_BITS-1:0]  load_slot;
    logic [33:0]           load_g;
    logic [33:0]           load_dg;
    logic [18:0]           load_q2;
    logic [16:0]           div_recip;
    logic [5:0]            div_exp;
    logic [21:0]           div_log;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        rlt_fit_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk         (lane_clk),
            .load_valid  (lane_load[j]),
            .load_slot   (load_slot),
            .load_g      (load_g),
            .load_dg     (load_dg),
            .load_q2     (load_q2),
            .issue_valid (issue_valid),
            .issue_slot  (issue_slot),
            .density     (lane_density[j]),
            .recip       (div_recip),
            .recip_exp   (div_exp[4:0]),
            .count_valid (fit_rd_data_valid),
            .count       (fit_rd_count[32*j +: 32]),
            .acc_valid   (acc_valid),
            .acc_slot    (acc_slot),
            .acc_first   (acc_first),
            .acc_s0      (lane_s0[j]),
            .acc_u       (lane_u[j]),
            .acc_v       (lane_v[j])
        );
    end

    // Component k runs in lane k % LANES, slot k / LANES
    logic [37:0] comp_s0 [8];
    logic [43:0] comp_u  [8];
    logic [49:0] comp_v  [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            comp_s0[k] = lane_s0[k % LANES][(k / LANES)*38 +: 38];
            comp_u[k]  = lane_u[k % LANES][(k / LANES)*44 +: 44];
            comp_v[k]  = lane_v[k % LANES][(k / LANES)*50 +: 50];
        end
    end

    // ------------------------------------------------------------------------
    // Mixture density sum
    // ------------------------------------------------------------------------

    logic [19:0] density_sum;
    logic [19:0] density_acc;
    logic [19:0] density_total;

    always_comb begin
        density_sum = 20'd0;
        for (int j = 0; j < LANES; j++) begin
            density_sum = density_sum + {3'd0, lane_density[j]};
        end
    end

    assign density_total = (sum_slot == SLOT_BITS'(0)) ? density_sum : density_acc + density_sum;

    always_ff @(posedge clk) begin
        if (sum_active) begin
            density_acc <= density_total;
        end
    end

    // ------------------------------------------------------------------------
    // M-step component index per stage
    // ------------------------------------------------------------------------

    logic [2:0] k_select;
    logic [2:0] k_read;
    logic [2:0] k_mean;
    logic [2:0] k_square;
    logic [2:0] k_var;
    logic [2:0] k_log;
    logic [2:0] k_weight;
    logic [2:0] k_prod;
    logic [2:0] k_write;
    logic       in_select;
    logic       in_square;
    logic       in_check;
    logic       in_var;
    logic       in_log;
    logic       in_write;

    assign k_select = 3'(mcount);
    assign k_read   = 3'(mcount - 6'd3);
    assign k_mean   = 3'(mcount - 6'd9);
    assign k_square = 3'(mcount - 6'd10);
    assign k_var    = 3'(mcount - 6'd12);
    assign k_log    = 3'(mcount - 6'd7);
    assign k_weight = 3'(mcount - 6'd19);
    assign k_prod   = 3'(mcount - 6'd21);
    assign k_write  = 3'(mcount - 6'd23);

    assign in_select = mstep_run && !start_step && (mcount < 6'd8);
    assign in_square = mstep_run && (mcount >= 6'd10) && (mcount < 6'd18);
    assign in_check  = mstep_run && !start_step && (mcount >= 6'd11) && (mcount < 6'd19);
    assign in_var    = mstep_run && (mcount >= 6'd12) && (mcount < 6'd20);
    assign in_log    = mstep_run && !start_step && (mcount >= 6'd7) && (mcount < 6'd15);
    assign in_write  = mstep_run && (mcount >= 6'd23) && (mcount < 6'd31);

    // ------------------------------------------------------------------------
    // Weight sum and empty check
    // ------------------------------------------------------------------------

    logic [40:0] total_low;
    logic [40:0] total_high;
    logic [40:0] total;

    always_ff @(posedge clk) begin
        total_low  <= 41'(comp_s0[0]) + 41'(comp_s0[1]) + 41'(comp_s0[2]) + 41'(comp_s0[3]);
        total_high <= 41'(comp_s0[4]) + 41'(comp_s0[5]) + 41'(comp_s0[6]) + 41'(comp_s0[7]);
        total      <= total_low + total_high;
    end

    always_ff @(posedge clk) begin
        if (in_select) begin
            if (mcount == 6'd0) begin
                empty_any <= (comp_s0[k_select] < 38'd256);
            end else if (comp_s0[k_select] < 38'd256) begin
                empty_any <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------

    logic        div_valid;
    logic [49:0] div_x;
    logic [21:0] var_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            div_valid <= 1'b0;
        end else begin
            div_valid <= (sum_active && sum_slot == SLOT_BITS'(SLOTS - 1))
                         || in_select
                         || (mstep_run && !start_step && mcount == 6'd8)
                         || in_var;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_active && sum_slot == SLOT_BITS'(SLOTS - 1)) begin
            div_x <= {30'd0, density_total};
        end else if (in_select) begin
            div_x <= (comp_s0[k_select] == 38'd0) ? 50'd1 : {12'd0, comp_s0[k_select]};
        end else if (mcount == 6'd8) begin
            div_x <= (total == 41'd0) ? 50'd1 : {9'd0, total};
        end else begin
            div_x <= {28'd0, var_next};
        end
    end

    rlt_div u_div (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (div_valid),
        .in_x      (div_x),
        .out_valid (),
        .out_recip (div_recip),
        .out_exp   (div_exp),
        .out_log   (div_log)
    );

    // ------------------------------------------------------------------------
    // Moment reconstruction
    // ------------------------------------------------------------------------

    // S1 = 63 S0 - U and S2 = 2 V - 125 U + 3969 S0. Both are then shifted so
    // that the mean and E2 come from fixed bits of the product with R0, which
    // keeps the variable shift off the path from the divider.
    logic [37:0] rc_s0;
    logic [43:0] rc_u;
    logic [49:0] rc_v;
    logic [49:0] u_wide;
    logic [49:0] s0_wide;
    logic [5:0]  s0_lead;
    logic [43:0] rc_s1;
    logic [49:0] rc_x;
    logic [49:0] rc_y;
    logic [5:0]  rc_lead;
    logic [49:0] rc_s1_shift;
    logic [49:0] rc_s2;
    logic [5:0]  rc_lead_d;
    logic [49:0] mul_s1;
    logic [49:0] mul_s2;

    always_ff @(posedge clk) begin
        rc_s0 <= comp_s0[k_read];
        rc_u  <= comp_u[k_read];
        rc_v  <= comp_v[k_read];
    end

    assign u_wide  = {6'd0, rc_u};
    assign s0_wide = {12'd0, rc_s0};

    // Leading one by a tree of pair merges, six levels of OR and select
    function automatic logic [5:0] leading_one(input logic [63:0] value);
        logic       found [64];
        logic [5:0] where [64];
        for (int i = 0; i < 64; i++) begin
            found[i] = value[i];
            where[i] = 6'd0;
        end
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                where[i] = found[2*i+1] ? (where[2*i+1] | 6'(1 << level)) : where[2*i];
                found[i] = found[2*i+1] | found[2*i];
            end
        end
        return where[0];
    endfunction

    assign s0_lead = leading_one({26'd0, rc_s0});

    always_ff @(posedge clk) begin
        rc_s1   <= {rc_s0, 6'd0} - {6'd0, rc_s0} - rc_u;
        rc_x    <= (rc_v << 1) - (u_wide << 7) + (u_wide << 1) + u_wide;
        rc_y    <= (s0_wide << 12) - (s0_wide << 7) + s0_wide;
        rc_lead <= s0_lead;
    end

    always_ff @(posedge clk) begin
        rc_s1_shift <= {6'd0, rc_s1} << (6'd43 - rc_lead);
        rc_s2       <= rc_x + rc_y;
        rc_lead_d   <= rc_lead;
    end

    always_ff @(posedge clk) begin
        mul_s1 <= rc_s1_shift;
        mul_s2 <= rc_s2 << (6'd37 - rc_lead_d);
    end

    // ------------------------------------------------------------------------
    // Mean and E2
    // ------------------------------------------------------------------------

    logic [33:0] p1_ll;
    logic [32:0] p1_lh;
    logic [33:0] p1_hl;
    logic [32:0] p1_hh;
    logic [33:0] p2_ll;
    logic [32:0] p2_lh;
    logic [33:0] p2_hl;
    logic [32:0] p2_hh;
    logic [41:0] p1_low;
    logic [41:0] p1_high;
    logic [41:0] p2_low;
    logic [41:0] p2_high;
    logic [42:0] p1_top;
    logic [42:0] p2_top;
    logic [15:0] mean_new;
    logic [22:0] e2_new;

    always_ff @(posedge clk) begin
        p1_ll <= mul_s1[24:0] * div_recip[8:0];
        p1_lh <= mul_s1[24:0] * div_recip[16:9];
        p1_hl <= mul_s1[49:25] * div_recip[8:0];
        p1_hh <= mul_s1[49:25] * div_recip[16:9];
        p2_ll <= mul_s2[24:0] * div_recip[8:0];
        p2_lh <= mul_s2[24:0] * div_recip[16:9];
        p2_hl <= mul_s2[49:25] * div_recip[8:0];
        p2_hh <= mul_s2[49:25] * div_recip[16:9];
    end

    always_ff @(posedge clk) begin
        p1_low  <= {8'd0, p1_ll} + {p1_lh, 9'd0};
        p1_high <= {8'd0, p1_hl} + {p1_hh, 9'd0};
        p2_low  <= {8'd0, p2_ll} + {p2_lh, 9'd0};
        p2_high <= {8'd0, p2_hl} + {p2_hh, 9'd0};
    end

    // Product bits 67:25, so the mean is bits 41:24 and E2 bits 40:18
    assign p1_top = {1'b0, p1_high} + {26'd0, p1_low[41:25]};
    assign p2_top = {1'b0, p2_high} + {26'd0, p2_low[41:25]};

    always_ff @(posedge clk) begin
        if (start_step) begin
            mean_new <= init_mean[16*k_mean +: 16];
        end else if (p1_top[42:40] != 3'd0) begin
            mean_new <= 16'hffff;
        end else begin
            mean_new <= p1_top[39:24];
        end
        e2_new <= p2_top[40:18];
    end

    // ------------------------------------------------------------------------
    // Variance and convergence
    // ------------------------------------------------------------------------

    logic [15:0] mean_reg    [8];
    logic [31:0] mean_sq_reg [8];
    logic [23:0] sq_low;
    logic [23:0] sq_high;
    logic [16:0] delta_up;
    logic [16:0] delta_down;
    logic [22:0] e2_d1;
    logic [22:0] e2_d2;
    logic [31:0] mean_sq;
    logic        mean_ok;
    logic [23:0] var_diff;
    logic [21:0] var_start;

    always_ff @(posedge clk) begin
        sq_low     <= mean_new * mean_new[7:0];
        sq_high    <= mean_new * mean_new[15:8];
        delta_up   <= {1'b0, mean_new} - {1'b0, mean_reg[k_square]};
        delta_down <= {1'b0, mean_reg[k_square]} - {1'b0, mean_new};
        e2_d1      <= e2_new;
        if (in_square) begin
            mean_reg[k_square] <= mean_new;
        end
    end

    assign mean_ok = (delta_up[16] || delta_up[15:0] <= conv_threshold)
                     && (delta_down[16] || delta_down[15:0] <= conv_threshold);

    always_ff @(posedge clk) begin
        mean_sq <= {8'd0, sq_low} + {sq_high, 8'd0};
        e2_d2   <= e2_d1;
        if (mstep_run && mcount == 6'd0) begin
            conv_all <= 1'b1;
        end else if (in_check && !mean_ok) begin
            conv_all <= 1'b0;
        end
    end

    assign var_diff  = {1'b0, e2_d2} - {2'd0, mean_sq[31:10]};
    assign var_start = (init_variance < VAR_MIN) ? VAR_MIN : init_variance;

    always_comb begin
        if (start_step) begin
            var_next = var_start;
        end else if (var_diff[23] || var_diff < 24'(VAR_MIN)) begin
            var_next = VAR_MIN;
        end else if (var_diff > 24'(VAR_MAX)) begin
            var_next = VAR_MAX;
        end else begin
            var_next = var_diff[21:0];
        end
    end

    always_ff @(posedge clk) begin
        if (in_var) begin
            mean_sq_reg[k_var] <= mean_sq;
        end
    end

    // ------------------------------------------------------------------------
    // Logarithms of the weights
    // ------------------------------------------------------------------------

    logic [21:0] log_weight [8];
    logic [21:0] log_total;

    always_ff @(posedge clk) begin
        if (in_log) begin
            log_weight[k_log] <= div_log;
        end
        if (mstep_run && !start_step && mcount == 6'd15) begin
            log_total <= div_log;
        end
    end

    // ------------------------------------------------------------------------
    // Q and C
    // ------------------------------------------------------------------------

    // C = LOG2(S0) - LOG2(N) - 65536 - ((LOG2(v) - 655360) >> 1). Since
    // 655360 is even, the last term equals (LOG2(v) >> 1) - 327680, which
    // leaves a single sum. The start step has S0 = 2^16 and N = 2^19, so its
    // LOG2(S0) - LOG2(N) is exactly -196608.
    logic signed [25:0] log_base;
    logic [32:0]        q_prod;
    logic [5:0]         q_exp;
    logic signed [25:0] c_d1;
    logic [17:0]        q_val;
    logic signed [25:0] c_d2;

    assign log_base = start_step ? 26'sd65536
                                 : $signed({4'd0, log_weight[k_weight]}) - $signed({4'd0, log_total}) + 26'sd262144;

    always_ff @(posedge clk) begin
        q_prod <= div_recip * 16'd47274;
        q_exp  <= div_exp;
        c_d1   <= log_base - $signed({5'd0, div_log[21:1]});
    end

    always_ff @(posedge clk) begin
        q_val <= 18'(q_prod >> (q_exp + 6'd6));
        c_d2  <= c_d1;
    end

    // ------------------------------------------------------------------------
    // A and B
    // ------------------------------------------------------------------------

    logic [24:0]        qm_low;
    logic [24:0]        qm_high;
    logic [40:0]        qmm_low;
    logic [40:0]        qmm_high;
    logic [17:0]        q_d1;
    logic signed [25:0] c_d3;
    logic [33:0]        qm;
    logic [49:0]        qmm;
    logic [17:0]        q_d2;
    logic signed [25:0] c_d4;

    always_ff @(posedge clk) begin
        qm_low   <= q_val[8:0] * mean_reg[k_prod];
        qm_high  <= q_val[17:9] * mean_reg[k_prod];
        qmm_low  <= q_val[8:0] * mean_sq_reg[k_prod];
        qmm_high <= q_val[17:9] * mean_sq_reg[k_prod];
        q_d1     <= q_val;
        c_d3     <= c_d2;
    end

    always_ff @(posedge clk) begin
        qm   <= {9'd0, qm_low} + {qm_high, 9'd0};
        qmm  <= {9'd0, qmm_low} + {qmm_high, 9'd0};
        q_d2 <= q_d1;
        c_d4 <= c_d3;
    end

    logic signed [33:0] quad_term;
    logic signed [33:0] c_wide;
    logic signed [33:0] a_next;
    logic signed [33:0] b_next;

    assign quad_term = $signed({4'd0, qmm[49:20]});
    assign c_wide    = 34'(c_d4);
    assign a_next    = c_wide - quad_term;
    assign b_next    = $signed({9'd0, qm[33:9]});

    // ------------------------------------------------------------------------
    // Parameters and lane load
    // ------------------------------------------------------------------------

    logic [33:0] a_reg [8];
    logic [33:0] b_reg [8];
    logic [17:0] q_reg [8];

    always_ff @(posedge clk) begin
        if (in_write) begin
            a_reg[k_write] <= a_next;
            b_reg[k_write] <= b_next;
            q_reg[k_write] <= q_d2;
        end
    end

    // The lanes hold -f, so they start from -A with a first difference of
    // Q - B and a second difference of 2Q.
    assign load_slot = SLOT_BITS'(k_write >> LANE_BITS);
    assign load_g    = quad_term - c_wide;
    assign load_dg   = {16'd0, q_d2} - b_next;
    assign load_q2   = {q_d2, 1'b0};

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            lane_load[j] = in_write && ((k_write & 3'(LANES - 1)) == 3'(j));
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            par_mean[16*k +: 16] = mean_reg[k];
            par_a[34*k +: 34]    = a_reg[k];
            par_b[34*k +: 34]    = b_reg[k];
            par_q[18*k +: 18]    = q_reg[k];
        end
    end

endmodule
