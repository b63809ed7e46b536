// ============================================================================
// outer.v : top netlist for the hierarchical chain trace test
// ============================================================================

module outer (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire own_qn;
 wire a_out;
 wire b_out;
 wire [1:0] a_scan;

 SDFHx1_ASAP7_75t_R own0_reg (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L own1_reg (.CLK(clk),
    .D(1'b0),
    .QN(own_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_R own2_reg (.CLK(clk),
    .D(own_qn),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(own_qn));
 inner u_a (.clk(clk),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out(a_scan));
 INVx1_ASAP7_75t_R a_inverter (.A(a_scan[0]),
    .Y(scan_out[2]));
 inner u_b (.clk(clk),
    .scan_en(scan_en),
    .scan_in({scan_in[5],
    scan_in[4]}),
    .scan_out({b_out,
    scan_out[4]}));
 BUFx2_ASAP7_75t_R b_buffer (.A(b_out),
    .Y(scan_out[5]));
 assign scan_out[3] = a_scan[1];
endmodule
