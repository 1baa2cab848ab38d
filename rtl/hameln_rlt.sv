// ============================================================================
// hameln_rlt.sv : read-level tracking engine, top level
// ============================================================================

module hameln_rlt #(
    parameter int         LANES        = 4,
    parameter logic [7:0] RING_NODE_ID = 8'h21
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tuser,
    input  logic         s_axis_tlast,

    input  logic         lookup_req_valid,
    output logic         lookup_req_ready,
    input  logic [9:0]   lookup_req_group,
    output logic         lookup_rsp_valid,
    input  logic         lookup_rsp_ready,
    output logic [63:0]  lookup_rsp_offsets,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,
    output logic         irq,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Core reset and initialization
    // ------------------------------------------------------------------------

    logic         rst_ready;
    logic         rst;
    logic         init;
    logic [7:0]   init_row;
    logic         core_ready;

    rlt_core_reset u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_ready  (rst_ready),
        .rst        (rst),
        .init       (init),
        .init_row   (init_row),
        .core_ready (core_ready)
    );

    // ------------------------------------------------------------------------
    // Inter-unit signals
    // ------------------------------------------------------------------------

    // ingest to histogram
    logic         evt_valid;
    logic [4:0]   evt_slot;
    logic [4:0]   evt_next_slot;
    logic [5:0]   evt_step;
    logic [23:0]  evt_count;
    logic         evt_room;

    // histogram to store
    logic         cmd_valid;
    logic         cmd_ready;
    logic         cmd_clear;
    logic [4:0]   cmd_slot;
    logic [5:0]   cmd_bin;
    logic [23:0]  cmd_increment;
    logic         cmd_last;
    logic         done_valid;
    logic         done_clear;
    logic [4:0]   done_slot;
    logic         damage_valid;
    logic [4:0]   damage_slot;

    // fit read port
    logic                fit_rd_valid;
    logic [4:0]          fit_rd_slot;
    logic [5:0]          fit_rd_bin;
    logic                fit_rd_data_valid;
    logic [32*LANES-1:0] fit_rd_count;
    logic                fit_rd_single;
    logic                fit_rd_double;

    // scheduler, histogram, fit and solver
    logic [31:0]  slot_due;
    logic [31:0]  slot_damaged;
    logic         fit_start;
    logic [4:0]   fit_slot;
    logic         clear_start;
    logic         clear_done;
    logic         fit_go;
    logic         fit_done;
    logic         fit_failed;
    logic         fit_converged;
    logic [4:0]   fit_iterations;
    logic         fit_damaged;
    logic [127:0] par_mean;
    logic [271:0] par_a;
    logic [271:0] par_b;
    logic [143:0] par_q;
    logic         valley_go;
    logic         valley_done;
    logic         valley_fail;
    logic [55:0]  valley_offsets;

    // table write
    logic         tbl_wr_valid;
    logic [9:0]   tbl_wr_group;
    logic [63:0]  tbl_wr_entry;
    logic         tbl_wr_pending;

    // snapshot
    logic         config_valid;
    logic [3:0]   min_sweeps;
    logic [4:0]   max_iter;
    logic [15:0]  conv_threshold;
    logic [21:0]  init_variance;
    logic [127:0] init_mean;
    logic [55:0]  nominal;
    logic [319:0] slot_group;
    logic         commit_waiting;
    logic         sched_idle;

    // commands
    logic         discard_valid;
    logic [4:0]   discard_slot;
    logic         discard_done;
    logic         discard_refused;
    logic         inject_valid;
    logic [6:0]   inject_bit_a;
    logic [6:0]   inject_bit_b;
    logic         inject_two;

    // counter pulses
    logic         cnt_accepted;
    logic         cnt_discard_config;
    logic         cnt_discard_reset;
    logic         cnt_discard_idle;
    logic         cnt_discard_order;
    logic         cnt_discard_busy;
    logic         cnt_err_corrected_upd;
    logic         cnt_err_corrected_fit;
    logic         cnt_err_uncorrectable_upd;
    logic         cnt_err_uncorrectable_fit;
    logic         cnt_fit_done;
    logic         cnt_fit_failed;
    logic         cnt_slot_discarded;

    // crossings between ring_clk and clk
    logic         cmd_req;
    logic [23:0]  cmd_word;
    logic         cmd_ack;
    logic [3:0]   cfg_min_sweeps;
    logic [4:0]   cfg_max_iter;
    logic [15:0]  cfg_conv_threshold;
    logic [21:0]  cfg_init_variance;
    logic [127:0] cfg_init_mean;
    logic [55:0]  cfg_nominal;
    logic [319:0] cfg_slot_group;
    logic         mirror_req;
    logic         mirror_ack;
    logic [175:0] mirror_counters;
    logic         mirror_config_valid;
    logic [1:0]   mirror_result;

    // ------------------------------------------------------------------------
    // Stream and histogram
    // ------------------------------------------------------------------------

    rlt_ingest u_ingest (
        .clk               (clk),
        .rst               (rst),
        .rst_ready         (rst_ready),
        .core_ready        (core_ready),
        .scan_en           (scan_en),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .evt_valid         (evt_valid),
        .evt_slot          (evt_slot),
        .evt_next_slot     (evt_next_slot),
        .evt_step          (evt_step),
        .evt_count         (evt_count),
        .evt_room          (evt_room),
        .cnt_discard_reset (cnt_discard_reset)
    );

    rlt_hist u_hist (
        .clk                (clk),
        .rst                (rst),
        .evt_valid          (evt_valid),
        .evt_slot           (evt_slot),
        .evt_next_slot      (evt_next_slot),
        .evt_step           (evt_step),
        .evt_count          (evt_count),
        .evt_room           (evt_room),
        .config_valid       (config_valid),
        .min_sweeps         (min_sweeps),
        .slot_due           (slot_due),
        .slot_damaged       (slot_damaged),
        .fit_start          (fit_start),
        .fit_slot           (fit_slot),
        .clear_start        (clear_start),
        .clear_done         (clear_done),
        .discard_valid      (discard_valid),
        .discard_slot       (discard_slot),
        .discard_done       (discard_done),
        .discard_refused    (discard_refused),
        .cnt_accepted       (cnt_accepted),
        .cnt_discard_config (cnt_discard_config),
        .cnt_discard_idle   (cnt_discard_idle),
        .cnt_discard_order  (cnt_discard_order),
        .cnt_discard_busy   (cnt_discard_busy),
        .cnt_slot_discarded (cnt_slot_discarded),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_clear          (cmd_clear),
        .cmd_slot           (cmd_slot),
        .cmd_bin            (cmd_bin),
        .cmd_increment      (cmd_increment),
        .cmd_last           (cmd_last),
        .done_valid         (done_valid),
        .done_clear         (done_clear),
        .done_slot          (done_slot),
        .damage_valid       (damage_valid),
        .damage_slot        (damage_slot)
    );

    rlt_hist_store #(
        .LANES (LANES)
    ) u_hist_store (
        .clk                       (clk),
        .rst                       (rst),
        .init                      (init),
        .init_row                  (init_row),
        .cmd_valid                 (cmd_valid),
        .cmd_ready                 (cmd_ready),
        .cmd_clear                 (cmd_clear),
        .cmd_slot                  (cmd_slot),
        .cmd_bin                   (cmd_bin),
        .cmd_increment             (cmd_increment),
        .cmd_last                  (cmd_last),
        .done_valid                (done_valid),
        .done_clear                (done_clear),
        .done_slot                 (done_slot),
        .damage_valid              (damage_valid),
        .damage_slot               (damage_slot),
        .cnt_err_corrected_upd     (cnt_err_corrected_upd),
        .cnt_err_uncorrectable_upd (cnt_err_uncorrectable_upd),
        .inject_valid              (inject_valid),
        .inject_bit_a              (inject_bit_a),
        .inject_bit_b              (inject_bit_b),
        .inject_two                (inject_two),
        .fit_rd_valid              (fit_rd_valid),
        .fit_rd_slot               (fit_rd_slot),
        .fit_rd_bin                (fit_rd_bin),
        .fit_rd_data_valid         (fit_rd_data_valid),
        .fit_rd_count              (fit_rd_count),
        .fit_rd_single             (fit_rd_single),
        .fit_rd_double             (fit_rd_double)
    );

    // ------------------------------------------------------------------------
    // Fit, solver and scheduler
    // ------------------------------------------------------------------------

    rlt_fit #(
        .LANES (LANES)
    ) u_fit (
        .clk                       (clk),
        .rst                       (rst),
        .scan_en                   (scan_en),
        .fit_go                    (fit_go),
        .fit_slot                  (fit_slot),
        .init_mean                 (init_mean),
        .init_variance             (init_variance),
        .max_iter                  (max_iter),
        .conv_threshold            (conv_threshold),
        .fit_rd_valid              (fit_rd_valid),
        .fit_rd_slot               (fit_rd_slot),
        .fit_rd_bin                (fit_rd_bin),
        .fit_rd_data_valid         (fit_rd_data_valid),
        .fit_rd_count              (fit_rd_count),
        .fit_rd_single             (fit_rd_single),
        .fit_rd_double             (fit_rd_double),
        .fit_done                  (fit_done),
        .fit_failed                (fit_failed),
        .fit_converged             (fit_converged),
        .fit_iterations            (fit_iterations),
        .fit_damaged               (fit_damaged),
        .par_mean                  (par_mean),
        .par_a                     (par_a),
        .par_b                     (par_b),
        .par_q                     (par_q),
        .cnt_err_corrected_fit     (cnt_err_corrected_fit),
        .cnt_err_uncorrectable_fit (cnt_err_uncorrectable_fit)
    );

    rlt_valley u_valley (
        .clk            (clk),
        .rst            (rst),
        .valley_go      (valley_go),
        .par_mean       (par_mean),
        .par_a          (par_a),
        .par_b          (par_b),
        .par_q          (par_q),
        .nominal        (nominal),
        .valley_done    (valley_done),
        .valley_fail    (valley_fail),
        .valley_offsets (valley_offsets)
    );

    rlt_sched u_sched (
        .clk            (clk),
        .rst            (rst),
        .config_valid   (config_valid),
        .commit_waiting (commit_waiting),
        .slot_group     (slot_group),
        .sched_idle     (sched_idle),
        .slot_due       (slot_due),
        .slot_damaged   (slot_damaged),
        .fit_start      (fit_start),
        .fit_slot       (fit_slot),
        .clear_start    (clear_start),
        .clear_done     (clear_done),
        .fit_go         (fit_go),
        .fit_done       (fit_done),
        .fit_failed     (fit_failed),
        .fit_converged  (fit_converged),
        .fit_iterations (fit_iterations),
        .fit_damaged    (fit_damaged),
        .valley_go      (valley_go),
        .valley_done    (valley_done),
        .valley_fail    (valley_fail),
        .valley_offsets (valley_offsets),
        .tbl_wr_valid   (tbl_wr_valid),
        .tbl_wr_group   (tbl_wr_group),
        .tbl_wr_entry   (tbl_wr_entry),
        .tbl_wr_pending (tbl_wr_pending),
        .cnt_fit_done   (cnt_fit_done),
        .cnt_fit_failed (cnt_fit_failed)
    );

    // ------------------------------------------------------------------------
    // Offset table
    // ------------------------------------------------------------------------

    rlt_offset_table u_offset_table (
        .clk                (clk),
        .rst                (rst),
        .rst_ready          (rst_ready),
        .core_ready         (core_ready),
        .init               (init),
        .init_row           (init_row),
        .lookup_req_valid   (lookup_req_valid),
        .lookup_req_ready   (lookup_req_ready),
        .lookup_req_group   (lookup_req_group),
        .lookup_rsp_valid   (lookup_rsp_valid),
        .lookup_rsp_ready   (lookup_rsp_ready),
        .lookup_rsp_offsets (lookup_rsp_offsets),
        .tbl_wr_valid       (tbl_wr_valid),
        .tbl_wr_group       (tbl_wr_group),
        .tbl_wr_entry       (tbl_wr_entry),
        .tbl_wr_pending     (tbl_wr_pending)
    );

    // ------------------------------------------------------------------------
    // Registers, core side
    // ------------------------------------------------------------------------

    rlt_core_regs u_core_regs (
        .clk                       (clk),
        .rst                       (rst),
        .core_ready                (core_ready),
        .cmd_req                   (cmd_req),
        .cmd_word                  (cmd_word),
        .cmd_ack                   (cmd_ack),
        .cfg_min_sweeps            (cfg_min_sweeps),
        .cfg_max_iter              (cfg_max_iter),
        .cfg_conv_threshold        (cfg_conv_threshold),
        .cfg_init_variance         (cfg_init_variance),
        .cfg_init_mean             (cfg_init_mean),
        .cfg_nominal               (cfg_nominal),
        .cfg_slot_group            (cfg_slot_group),
        .mirror_req                (mirror_req),
        .mirror_ack                (mirror_ack),
        .mirror_counters           (mirror_counters),
        .mirror_config_valid       (mirror_config_valid),
        .mirror_result             (mirror_result),
        .sched_idle                (sched_idle),
        .commit_waiting            (commit_waiting),
        .snapshot_take             (),
        .config_valid              (config_valid),
        .min_sweeps                (min_sweeps),
        .max_iter                  (max_iter),
        .conv_threshold            (conv_threshold),
        .init_variance             (init_variance),
        .init_mean                 (init_mean),
        .nominal                   (nominal),
        .slot_group                (slot_group),
        .discard_valid             (discard_valid),
        .discard_slot              (discard_slot),
        .discard_done              (discard_done),
        .discard_refused           (discard_refused),
        .inject_valid              (inject_valid),
        .inject_bit_a              (inject_bit_a),
        .inject_bit_b              (inject_bit_b),
        .inject_two                (inject_two),
        .cnt_accepted              (cnt_accepted),
        .cnt_discard_config        (cnt_discard_config),
        .cnt_discard_reset         (cnt_discard_reset),
        .cnt_discard_idle          (cnt_discard_idle),
        .cnt_discard_order         (cnt_discard_order),
        .cnt_discard_busy          (cnt_discard_busy),
        .cnt_err_corrected_upd     (cnt_err_corrected_upd),
        .cnt_err_corrected_fit     (cnt_err_corrected_fit),
        .cnt_err_uncorrectable_upd (cnt_err_uncorrectable_upd),
        .cnt_err_uncorrectable_fit (cnt_err_uncorrectable_fit),
        .cnt_fit_done              (cnt_fit_done),
        .cnt_fit_failed            (cnt_fit_failed),
        .cnt_slot_discarded        (cnt_slot_discarded)
    );

    // ------------------------------------------------------------------------
    // Ring node
    // ------------------------------------------------------------------------

    rlt_ring #(
        .LANES        (LANES),
        .RING_NODE_ID (RING_NODE_ID)
    ) u_ring (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .irq                 (irq),
        .core_ready          (core_ready),
        .cmd_req             (cmd_req),
        .cmd_word            (cmd_word),
        .cmd_ack             (cmd_ack),
        .cfg_min_sweeps      (cfg_min_sweeps),
        .cfg_max_iter        (cfg_max_iter),
        .cfg_conv_threshold  (cfg_conv_threshold),
        .cfg_init_variance   (cfg_init_variance),
        .cfg_init_mean       (cfg_init_mean),
        .cfg_nominal         (cfg_nominal),
        .cfg_slot_group      (cfg_slot_group),
        .mirror_req          (mirror_req),
        .mirror_ack          (mirror_ack),
        .mirror_counters     (mirror_counters),
        .mirror_config_valid (mirror_config_valid),
        .mirror_result       (mirror_result)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement. Until then scan_out is tied low
    // and scan_in is left open.
    assign scan_out = 8'd0;

endmodule
