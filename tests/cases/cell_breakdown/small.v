// Twenty cells for scripts/tests/test_cell_breakdown.py
module small (clk, scan_en, a, y, z);
  input clk;
  input scan_en;
  input [1:0] a;
  output y;
  output z;
  wire _1_;
  wire _1b_;
  wire _2_;
  wire _3_;
  wire \net.one ;
  wire q2;
  wire q3;
  wire q4;
  wire m;
  wire t;
  wire clk_root;
  wire gated;
  wire gated_leaf;
  wire y_alias;
  wire spare_apb_0_low0;

  assign y_alias = q2;

  // input stage
  NAND2x1_ASAP7_75t_R _10_ (.A(a[0]), .B(a[1]), .Y(_1_));
  BUFx2_ASAP7_75t_R hold1 (.A(_1_), .Y(_1b_));
  DFFHQNx1_ASAP7_75t_R \u_input_stage.first$_DFF_P_  (.CLK(clk_root), .D(_1b_), .QN(\net.one ));
  DFFHQNx1_ASAP7_75t_R \u_input_stage.second$_DFF_P_  (.CLK(clk_root), .D(_3_), .QN(q3));
  DFFHQNx1_ASAP7_75t_R \u_input_stage.third$_DFF_P_  (.CLK(clk_root), .D(m), .QN(q4));
  XOR2x1_ASAP7_75t_R _12_ (.A(\net.one ), .B(q3), .Y(_3_));

  // output stage, behind its clock gate
  BUFx4f_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R \u_output_stage.u_output_gate.u_icg  (.CLK(clk_root), .ENA(\net.one ), .SE(scan_en), .GCLK(gated));
  BUFx4f_ASAP7_75t_L clkbuf_1_gated (.A(gated), .Y(gated_leaf));
  DFFHQNx1_ASAP7_75t_R \u_output_stage.result$_DFF_P_  (.CLK(gated_leaf), .D(_2_), .QN(q2));
  INVx1_ASAP7_75t_R _11_ (.A(\net.one ), .Y(_2_));
  DFFHQNx1_ASAP7_75t_R \u_output_stage.count[0]$_DFF_P_  (.CLK(clk_root), .D(m), .QN());
  DFFHQNx1_ASAP7_75t_R \u_output_stage.count[1]$_DFF_P_  (.CLK(clk_root), .D(m), .QN());
  AND2x2_ASAP7_75t_R _15_ (.A(a[0]), .B(q4), .Y(m));
  BUFx2_ASAP7_75t_R port_buffer_y (.A(y_alias), .Y(y));

  // a constant to a port
  TIELOx1_ASAP7_75t_L _13_ (.L(t));
  BUFx2_ASAP7_75t_R _14_ (.A(t), .Y(z));

  // spare cluster
  TIELOx1_ASAP7_75t_L spare_apb_0_tie0 (.L(spare_apb_0_low0));
  INVx1_ASAP7_75t_L spare_apb_0_inv0 (.A(spare_apb_0_low0));
  SDFHx1_ASAP7_75t_L spare_apb_0_flop0 (.CLK(clk_root), .D(spare_apb_0_low0), .SE(scan_en), .SI(q2), .QN());
endmodule
