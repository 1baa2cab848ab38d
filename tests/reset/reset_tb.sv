// ============================================================================
// reset_tb.sv : four-state reset testbench of hameln_rlt
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

    // ========================================================================
    // Clocks, reset lengths and check window
    // ========================================================================

    localparam real CLK_PERIOD        = 1.0;
    localparam real RING_PERIOD       = 10.0;
    localparam int  CORE_RESET_CYCLES = 16;
    localparam int  RING_RESET_CYCLES = 8;
    localparam real EDGE_LAG          = 0.1;
    localparam real RESET_GAP         = 20.0;
    localparam int  WINDOW_CYCLES     = 3000;
    localparam int  RING_WINDOW       = 300;

    localparam int  OUTPUTS           = 8;
    localparam int  S_AXIS_TREADY     = 0;
    localparam int  LOOKUP_REQ_READY  = 1;
    localparam int  LOOKUP_RSP_VALID  = 2;
    localparam int  SCAN_OUT          = 3;
    localparam int  LOOKUP_RSP_DATA   = 4;
    localparam int  RING_OUT_VALID    = 5;
    localparam int  IRQ               = 6;
    localparam int  RING_OUT_DATA     = 7;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         clk              = 1'b0;
    logic         rst_n            = 1'bx;
    logic         s_axis_tvalid    = 1'b0;
    logic         s_axis_tready;
    logic [255:0] s_axis_tdata     = 'x;
    logic [31:0]  s_axis_tuser     = 'x;
    logic         s_axis_tlast     = 1'bx;
    logic         lookup_req_valid = 1'b0;
    logic         lookup_req_ready;
    logic [9:0]   lookup_req_group = 'x;
    logic         lookup_rsp_valid;
    logic         lookup_rsp_ready = 1'b1;
    logic [63:0]  lookup_rsp_offsets;
    logic         ring_clk         = 1'b0;
    logic         ring_rst_n       = 1'bx;
    logic         ring_in_valid    = 1'b0;
    logic [7:0]   ring_in_data     = 'x;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         irq;
    logic         scan_en          = 1'b0;
    logic [7:0]   scan_in          = 8'd0;
    logic [7:0]   scan_out;

    hameln_rlt u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tlast       (s_axis_tlast),
        .lookup_req_valid   (lookup_req_valid),
        .lookup_req_ready   (lookup_req_ready),
        .lookup_req_group   (lookup_req_group),
        .lookup_rsp_valid   (lookup_rsp_valid),
        .lookup_rsp_ready   (lookup_rsp_ready),
        .lookup_rsp_offsets (lookup_rsp_offsets),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .irq                (irq),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    int ring_phase_ps;

    always #(CLK_PERIOD / 2) clk = ~clk;

    // The ring clock is offset from the core clock by a phase that is not a
    // multiple of the core half period, so no two edges share a time step.
    initial begin
        if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
            ring_phase_ps = 3370;
        end
        #(ring_phase_ps / 1000.0);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Output sampling
    // ========================================================================

    bit  core_checking = 1'b0;
    bit  ring_checking = 1'b0;
    int  cycles        [OUTPUTS];
    int  unknown       [OUTPUTS];
    real first_unknown [OUTPUTS];
    int  first_high    [OUTPUTS];

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            cycles[index]     = 0;
            unknown[index]    = 0;
            first_high[index] = -1;
        end
    end

    task automatic sample(input int index, input logic [63:0] value);
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown[index]++;
        end else if (value != 64'd0 && first_high[index] < 0) begin
            first_high[index] = cycles[index];
        end
        cycles[index]++;
    endtask

    // Outputs change just after the rising edge, so they are read at the
    // falling edge of their own clock.
    always @(negedge clk) begin
        if (core_checking) begin
            sample(S_AXIS_TREADY,    s_axis_tready);
            sample(LOOKUP_REQ_READY, lookup_req_ready);
            sample(LOOKUP_RSP_VALID, lookup_rsp_valid);
            sample(SCAN_OUT,         scan_out);
            sample(LOOKUP_RSP_DATA,  lookup_rsp_offsets);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checking) begin
            sample(RING_OUT_VALID, ring_out_valid);
            sample(IRQ,            irq);
            sample(RING_OUT_DATA,  ring_out_data);
        end
    end

    // ========================================================================
    // Reset pulses
    // ========================================================================

    real core_fall;
    real ring_fall;

    task automatic core_reset;
        rst_n     = 1'b0;
        core_fall = $realtime;
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n         = 1'b1;
        core_checking = 1'b1;
    endtask

    task automatic ring_reset;
        ring_rst_n = 1'b0;
        ring_fall  = $realtime;
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n    = 1'b1;
        ring_checking = 1'b1;
    endtask

    // ========================================================================
    // Report
    // ========================================================================

    string order;
    int    failures = 0;

    task automatic report(input int index, input string label, input bit control,
                          input string clock, input int least_cycles);
        string detail;
        string verdict;

        if (unknown[index] != 0) begin
            detail = $sformatf("first unknown at %0.3f ns", first_unknown[index]);
        end else if (!control) begin
            detail = "known throughout";
        end else if (first_high[index] >= 0) begin
            detail = $sformatf("high from cycle %0d", first_high[index]);
        end else begin
            detail = "low throughout";
        end

        if (!control) begin
            verdict = "info";
        end else if (unknown[index] != 0 || cycles[index] < least_cycles) begin
            verdict = "FAIL";
            failures++;
        end else begin
            verdict = "pass";
        end

        $display("%-10s  %-18s  %-7s  %-8s  %5d cycles  %5d unknown  %-30s  %s",
                 order, label, control ? "control" : "data", clock,
                 cycles[index], unknown[index], detail, verdict);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    // A reset input is unknown until its own reset begins, so a domain that
    // has not yet been reset is as unknown as four states allow. Each reset
    // falls just after a sampling edge of its own clock, so a pulse of the
    // minimum length is seen by exactly that many edges.
    initial begin
        if (!$value$plusargs("order=%s", order)) begin
            order = "together";
        end

        #(3 * RING_PERIOD);
        if (order == "together") begin
            @(posedge ring_clk);
            #(EDGE_LAG);
            fork
                core_reset();
                ring_reset();
            join
        end else if (order == "core_first") begin
            @(posedge clk);
            #(EDGE_LAG);
            core_reset();
            #(RESET_GAP);
            @(posedge ring_clk);
            #(EDGE_LAG);
            ring_reset();
        end else if (order == "ring_first") begin
            @(posedge ring_clk);
            #(EDGE_LAG);
            ring_reset();
            #(RESET_GAP);
            @(posedge clk);
            #(EDGE_LAG);
            core_reset();
        end else begin
            $display("%-10s  unknown reset order", order);
            $display("%-10s  SIM FAIL", order);
            $finish(0);
        end

        $display("%-10s  ring phase %0.3f ns, rst_n low %0.3f to %0.3f ns, ring_rst_n low %0.3f to %0.3f ns",
                 order, ring_phase_ps / 1000.0,
                 core_fall, core_fall + CORE_RESET_CYCLES * CLK_PERIOD,
                 ring_fall, ring_fall + RING_RESET_CYCLES * RING_PERIOD);

        #(WINDOW_CYCLES * CLK_PERIOD);

        report(S_AXIS_TREADY,    "s_axis_tready",      1'b1, "clk",      WINDOW_CYCLES);
        report(LOOKUP_REQ_READY, "lookup_req_ready",   1'b1, "clk",      WINDOW_CYCLES);
        report(LOOKUP_RSP_VALID, "lookup_rsp_valid",   1'b1, "clk",      WINDOW_CYCLES);
        report(RING_OUT_VALID,   "ring_out_valid",     1'b1, "ring_clk", RING_WINDOW);
        report(IRQ,              "irq",                1'b1, "ring_clk", RING_WINDOW);
        report(SCAN_OUT,         "scan_out",           1'b1, "clk",      WINDOW_CYCLES);
        report(LOOKUP_RSP_DATA,  "lookup_rsp_offsets", 1'b0, "clk",      WINDOW_CYCLES);
        report(RING_OUT_DATA,    "ring_out_data",      1'b0, "ring_clk", RING_WINDOW);
        $display("%-10s  SIM %s", order, failures == 0 ? "PASS" : "FAIL");
        $finish(0);
    end

endmodule
