// Small netlist for the reduction of scan flip-flops before the equivalence
// proof of a level.
// Written for the test; each flip-flop's name says what is expected of it.
module top (clk, scan_en, other_en, d, q);
  input clk;
  input scan_en;
  input other_en;
  input [4:0] d;
  output [4:0] q;

  wire en_buf;
  wire en_hold;
  wire en_inv;
  wire \en_esc[0] ;
  wire chain0;
  wire chain1;

  BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(en_buf));
  HB1xp67_ASAP7_75t_R hold1 (.A(en_buf),
    .Y(en_hold));
  BUFx4f_ASAP7_75t_L rebuffer2 (.A(en_hold),
    .Y(\en_esc[0] ));
  INVx1_ASAP7_75t_R inv1 (.A(scan_en),
    .Y(en_inv));
  SDFHx1_ASAP7_75t_R \reduced_through_buffers$_DFF_P_  (.CLK(clk),
    .D(d[0]),
    .QN(chain0),
    .SE(en_hold),
    .SI(d[4]));
  SDFHx4_ASAP7_75t_SL \reduced_escaped_enable[1]$_DFF_P_  (.CLK(clk),
    .D(d[1]),
    .QN(chain1),
    .SE(\en_esc[0] ),
    .SI(chain0));
  SDFHx2_ASAP7_75t_L kept_inverted (.CLK(clk),
    .D(d[2]),
    .QN(q[2]),
    .SE(en_inv),
    .SI(chain1));
  SDFHx1_ASAP7_75t_R kept_constant (.CLK(clk),
    .D(d[3]),
    .QN(q[3]),
    .SE(1'b1),
    .SI(chain1));
  SDFHx1_ASAP7_75t_R kept_other_port (.CLK(clk),
    .D(d[4]),
    .QN(q[4]),
    .SE(other_en),
    .SI(chain1));
  DFFHQNx1_ASAP7_75t_R plain (.CLK(clk),
    .D(chain1),
    .QN(q[0]));
  assign q[1] = chain0;
endmodule
