// ============================================================================
// inner.v : block netlist for the hierarchical chain trace test
// ============================================================================

module inner (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_qn;
 wire second_qn;
 wire \lane[0].held ;

 SDFHx1_ASAP7_75t_R \lane[0].first$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \lane[0].second$_DFF_P_  (.CLK(clk),
    .D(first_qn),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(first_qn));
 SDFHx1_ASAP7_75t_SL \lane[1].only$_DFF_P_  (.CLK(clk),
    .D(1'b1),
    .QN(\lane[0].held ),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx2_ASAP7_75t_R out_inverter (.A(\lane[0].held ),
    .Y(scan_out[1]));
endmodule
