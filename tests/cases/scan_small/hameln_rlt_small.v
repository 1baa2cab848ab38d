// ============================================================================
// hameln_rlt_small.v : small stitched netlist for the scan testbench
// ============================================================================

// 21 scan flops in eight chains of 3, 3, 3, 3, 3, 2, 2 and 2. Chain 0 starts
// with two ring_clk flops behind a lockup latch, chain 1 runs on a gated
// clock and has a hold buffer, and chain 2 mixes drive strengths. No D pin
// shares a net with the SI pin of its flop, so a flop that ignores SE fails.
module hameln_rlt (clk, rst_n, s_axis_tvalid, s_axis_tready, s_axis_tdata,
    s_axis_tuser, s_axis_tlast, lookup_req_valid, lookup_req_ready,
    lookup_req_group, lookup_rsp_valid, lookup_rsp_ready, lookup_rsp_offsets,
    ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
    ring_out_data, irq, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input s_axis_tvalid;
 output s_axis_tready;
 input [255:0] s_axis_tdata;
 input [31:0] s_axis_tuser;
 input s_axis_tlast;
 input lookup_req_valid;
 output lookup_req_ready;
 input [9:0] lookup_req_group;
 output lookup_rsp_valid;
 input lookup_rsp_ready;
 output [63:0] lookup_rsp_offsets;
 input ring_clk;
 input ring_rst_n;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 output irq;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire clk_root;
 wire gclk;
 wire ring_inverted;
 wire ring_root;
 wire lockup_q;
 wire hold_q;
 wire d_mix;
 wire d_gate;
 wire [20:0] q;

 // Clock trees
 BUFx4_ASAP7_75t_L clkbuf_root (.A(clk), .Y(clk_root));
 ICGx1_ASAP7_75t_L gate_core (.CLK(clk_root), .ENA(d_gate), .SE(scan_en), .GCLK(gclk));
 INVx1_ASAP7_75t_L ring_inv_0 (.A(ring_clk), .Y(ring_inverted));
 INVx1_ASAP7_75t_L ring_inv_1 (.A(ring_inverted), .Y(ring_root));

 // Functional logic
 XOR2x2_ASAP7_75t_L mix (.A(q[3]), .B(ring_in_valid), .Y(d_mix));
 NOR2x1_ASAP7_75t_SL gate_enable (.A(q[9]), .B(rst_n), .Y(d_gate));
 TIELOx1_ASAP7_75t_L tie (.L(low));

 // Chain 0, ring_clk head and lockup latch
 SDFHx1_ASAP7_75t_L ring_flop_0 (.CLK(ring_root), .D(ring_in_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
 SDFHx1_ASAP7_75t_L ring_flop_1 (.CLK(ring_root), .D(ring_in_data[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(ring_root), .D(q[1]), .Q(lockup_q));
 SDFHx1_ASAP7_75t_L core_flop_2 (.CLK(clk_root), .D(d_mix), .SE(scan_en), .SI(lockup_q), .QN(q[2]));

 // Chain 1, gated clock
 SDFHx1_ASAP7_75t_L gated_flop_3 (.CLK(gclk), .D(q[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
 SDFHx1_ASAP7_75t_L gated_flop_4 (.CLK(gclk), .D(q[8]), .SE(scan_en), .SI(q[3]), .QN(q[4]));
 BUFx2_ASAP7_75t_L hold_buffer (.A(q[4]), .Y(hold_q));
 SDFHx1_ASAP7_75t_L gated_flop_5 (.CLK(gclk), .D(q[10]), .SE(scan_en), .SI(hold_q), .QN(q[5]));

 // Chain 2, mixed drives
 SDFHx2_ASAP7_75t_L core_flop_6 (.CLK(clk_root), .D(q[5]), .SE(scan_en), .SI(scan_in[2]), .QN(q[6]));
 SDFHx3_ASAP7_75t_SL core_flop_7 (.CLK(clk_root), .D(q[12]), .SE(scan_en), .SI(q[6]), .QN(q[7]));
 SDFHx4_ASAP7_75t_L core_flop_8 (.CLK(clk_root), .D(q[0]), .SE(scan_en), .SI(q[7]), .QN(q[8]));

 // Chains 3 and 4
 SDFHx1_ASAP7_75t_L core_flop_9 (.CLK(clk_root), .D(s_axis_tvalid), .SE(scan_en), .SI(scan_in[3]), .QN(q[9]));
 SDFHx1_ASAP7_75t_L core_flop_10 (.CLK(clk_root), .D(q[20]), .SE(scan_en), .SI(q[9]), .QN(q[10]));
 SDFHx1_ASAP7_75t_L core_flop_11 (.CLK(clk_root), .D(q[1]), .SE(scan_en), .SI(q[10]), .QN(q[11]));
 SDFHx1_ASAP7_75t_L core_flop_12 (.CLK(clk_root), .D(q[11]), .SE(scan_en), .SI(scan_in[4]), .QN(q[12]));
 SDFHx1_ASAP7_75t_L core_flop_13 (.CLK(clk_root), .D(d_mix), .SE(scan_en), .SI(q[12]), .QN(q[13]));
 SDFHx1_ASAP7_75t_L core_flop_14 (.CLK(clk_root), .D(q[17]), .SE(scan_en), .SI(q[13]), .QN(q[14]));

 // Chains 5 to 7
 SDFHx1_ASAP7_75t_SL core_flop_15 (.CLK(clk_root), .D(q[14]), .SE(scan_en), .SI(scan_in[5]), .QN(q[15]));
 SDFHx1_ASAP7_75t_SL core_flop_16 (.CLK(clk_root), .D(q[4]), .SE(scan_en), .SI(q[15]), .QN(q[16]));
 SDFHx2_ASAP7_75t_SL core_flop_17 (.CLK(clk_root), .D(q[16]), .SE(scan_en), .SI(scan_in[6]), .QN(q[17]));
 SDFHx2_ASAP7_75t_SL core_flop_18 (.CLK(clk_root), .D(q[6]), .SE(scan_en), .SI(q[17]), .QN(q[18]));
 SDFHx1_ASAP7_75t_L core_flop_19 (.CLK(clk_root), .D(q[18]), .SE(scan_en), .SI(scan_in[7]), .QN(q[19]));
 SDFHx1_ASAP7_75t_L core_flop_20 (.CLK(clk_root), .D(q[2]), .SE(scan_en), .SI(q[19]), .QN(q[20]));

 assign scan_out = {q[20], q[18], q[16], q[14], q[11], q[8], q[5], q[2]};
 assign s_axis_tready = low;
 assign lookup_req_ready = low;
 assign lookup_rsp_valid = low;
 assign lookup_rsp_offsets = {64{low}};
 assign ring_out_valid = q[1];
 assign ring_out_data = {8{low}};
 assign irq = low;
endmodule
