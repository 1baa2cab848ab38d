// ============================================================================
// shift_gate.v : scan flops behind one clock gate
// ============================================================================

// head runs on clk and feeds f1, and f1 feeds f2. f1 and f2 sit behind
// lane_gate, so with SE of the gate held at 1 the timer stops clk there.
module shift_gate (clk, scan_en, enable, scan_in, d, scan_out, q);
  input  clk;
  input  scan_en;
  input  enable;
  input  scan_in;
  input  d;
  output scan_out;
  output q;

  wire gated_clk;
  wire head_q;
  wire f1_q;
  wire f2_q;

  ICGx1_ASAP7_75t_L lane_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L head (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(head_q));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk), .D(head_q), .SE(scan_en), .SI(head_q), .QN(f1_q));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gated_clk), .D(f1_q), .SE(scan_en), .SI(f1_q), .QN(f2_q));

  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(f2_q), .B(scan_en), .Y(scan_out));
  BUFx2_ASAP7_75t_L q_buffer (.A(f2_q), .Y(q));
endmodule
