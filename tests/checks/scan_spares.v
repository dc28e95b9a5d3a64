// Two chained scan flops, with a spare scan flop and a spare reset flop tied off on the same clock leaf.
module scan_spares (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  wire clk_leaf;
  wire first_q;
  wire second_q;
  wire spare_g00_hi;
  wire spare_g00_lo;

  BUFx4_ASAP7_75t_R clkbuf_leaf (.A(clk), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk_leaf), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk_leaf), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
  assign scan_out[0] = second_q;

  TIEHIx1_ASAP7_75t_R spare_g00_tiehi (.H(spare_g00_hi));
  TIELOx1_ASAP7_75t_R spare_g00_tielo (.L(spare_g00_lo));
  SDFHx1_ASAP7_75t_R spare_g00_0 (.CLK(clk_leaf), .D(spare_g00_lo), .SE(spare_g00_lo), .SI(spare_g00_lo));
  DFFASRHQNx1_ASAP7_75t_R spare_g00_1 (.CLK(clk_leaf), .D(spare_g00_lo), .RESETN(spare_g00_hi),
    .SETN(spare_g00_hi));
endmodule
