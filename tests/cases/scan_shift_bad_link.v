// Small scan netlist, bad: chain 0 broken between flops 1 and 2

module scan_demo (core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, scan_mode, scan_in, scan_out, d_in, q_out);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d_in;
  output q_out;

  wire se_0, se_1, rst_core, rst_ring, gclk, tie_lo;
  wire si_0, q0, q1, q1_b, q1_c, q2, q3, q3_n, q4, q5, q6, q6_n, q7, q8, q9, q10, q10_d;
  wire d1, d2, d3, d4, d5, d6, d7, d8, d9, d10;

  // Test enable tree and resets
  sky130_fd_sc_hd__buf_2 se_buf_0 (.A(scan_en), .X(se_0));
  sky130_fd_sc_hd__buf_2 se_buf_1 (.A(scan_en), .X(se_1));
  sky130_fd_sc_hd__buf_1 rst_buf_0 (.A(core_rst_n), .X(rst_core));
  sky130_fd_sc_hd__buf_1 rst_buf_1 (.A(ring_rst_n), .X(rst_ring));

  // Clock gate of flops 1 and 2, enabled by flop 3
  sky130_fd_sc_hd__sdlclkp_1 \u_gate.u_cell  (.CLK(core_clk), .GATE(q3), .SCE(se_0), .GCLK(gclk));

  // The link from flop 1 ends on a tie cell
  sky130_fd_sc_hd__conb_1 tie_0 (.HI(), .LO(tie_lo));

  // Functional logic
  sky130_fd_sc_hd__nand2_1 g1 (.A(q0), .B(d_in), .Y(d1));
  sky130_fd_sc_hd__nor2_1 g2 (.A(q1), .B(q3), .Y(d2));
  sky130_fd_sc_hd__xor2_1 g3 (.A(q2), .B(q4), .X(d3));
  sky130_fd_sc_hd__mux2_1 g4 (.A0(q3), .A1(q5), .S(q7), .X(d4));
  sky130_fd_sc_hd__a21oi_1 g5 (.A1(q4), .A2(q6), .B1(q8), .Y(d5));
  sky130_fd_sc_hd__inv_1 g6 (.A(q5), .Y(d6));
  sky130_fd_sc_hd__and2_1 g7 (.A(q6), .B(q9), .X(d7));
  sky130_fd_sc_hd__or2_1 g8 (.A(q7), .B(q10), .X(d8));
  sky130_fd_sc_hd__xnor2_1 g9 (.A(q8), .B(q0), .Y(d9));
  sky130_fd_sc_hd__o21ai_0 g10 (.A1(q9), .A2(q1), .B1(q2), .Y(d10));
  sky130_fd_sc_hd__buf_1 out_buf (.A(q10), .X(q_out));

  // Chain 0 on core_clk: 0, 1, 2 (behind the gate), 3 (Q_N onward), 4
  sky130_fd_sc_hd__buf_1 si_buf_0 (.A(scan_in[0]), .X(si_0));
  sky130_fd_sc_hd__sdfrtp_1 \u_core.state_reg[0]  (.CLK(core_clk), .D(d_in), .SCD(si_0), .SCE(se_0), .RESET_B(rst_core), .Q(q0));
  sky130_fd_sc_hd__sdfxtp_1 \u_core.state_reg[1]  (.CLK(gclk), .D(d1), .SCD(q0), .SCE(se_0), .Q(q1));
  sky130_fd_sc_hd__inv_1 link_inv_0 (.A(q1), .Y(q1_b));
  sky130_fd_sc_hd__inv_2 link_inv_1 (.A(q1_b), .Y(q1_c));
  sky130_fd_sc_hd__sdfstp_1 \u_core.state_reg[2]  (.CLK(gclk), .D(d2), .SCD(tie_lo), .SCE(se_0), .SET_B(rst_core), .Q(q2));
  sky130_fd_sc_hd__sdfxbp_1 \u_core.state_reg[3]  (.CLK(core_clk), .D(d3), .SCD(q2), .SCE(se_0), .Q(q3), .Q_N(q3_n));
  sky130_fd_sc_hd__sdfxtp_1 \u_core.state_reg[4]  (.CLK(core_clk), .D(d4), .SCD(q3_n), .SCE(se_0), .Q(q4));
  sky130_fd_sc_hd__buf_1 so_buf_0 (.A(q4), .X(scan_out[0]));

  // Chain 1 on core_clk: 5, 6 (Q_N onward, so the chain inverts), 7 (data enable flop)
  sky130_fd_sc_hd__sdfrtp_1 \u_core.count_reg[0]  (.CLK(core_clk), .D(d5), .SCD(scan_in[1]), .SCE(se_1), .RESET_B(rst_core), .Q(q5));
  sky130_fd_sc_hd__sdfxbp_1 \u_core.count_reg[1]  (.CLK(core_clk), .D(d6), .SCD(q5), .SCE(se_1), .Q(q6), .Q_N(q6_n));
  sky130_fd_sc_hd__sedfxtp_1 \u_core.count_reg[2]  (.CLK(core_clk), .D(d7), .DE(q4), .SCD(q6_n), .SCE(se_1), .Q(q7));
  assign scan_out[1] = q7;

  // Chain 2 on ring_clk: 8, 9, 10, then a hold buffer
  sky130_fd_sc_hd__sdfrtp_1 \u_ring.node_reg[0]  (.CLK(ring_clk), .D(d8), .SCD(scan_in[2]), .SCE(se_1), .RESET_B(rst_ring), .Q(q8));
  sky130_fd_sc_hd__sdfrtp_1 \u_ring.node_reg[1]  (.CLK(ring_clk), .D(d9), .SCD(q8), .SCE(se_1), .RESET_B(rst_ring), .Q(q9));
  sky130_fd_sc_hd__sdfrtp_1 \u_ring.node_reg[2]  (.CLK(ring_clk), .D(d10), .SCD(q9), .SCE(se_1), .RESET_B(rst_ring), .Q(q10));
  sky130_fd_sc_hd__dlygate4sd3_1 hold_0 (.A(q10), .X(q10_d));
  sky130_fd_sc_hd__clkbuf_1 so_buf_2 (.A(q10_d), .X(scan_out[2]));
endmodule
