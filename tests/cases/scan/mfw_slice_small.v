// ============================================================================
// mfw_slice_small.v : small slice netlist for the scan check tests
// ============================================================================

module mfw_slice (cfg_enable,
    clk,
    ha_req_credit,
    ha_valid,
    ha_wb,
    ha_wb_credit,
    in_req_credit,
    in_req_valid,
    in_wb_credit,
    in_wb_valid,
    psn_req_credit,
    psn_req_valid,
    psn_wb_credit,
    psn_wb_valid,
    rst_n,
    scan_en,
    slice_idle,
    slice_ready,
    tbl_done,
    tbl_valid,
    test_mode,
    ha_hdr,
    in_req_hdr,
    in_req_port,
    in_wb_hdr,
    in_wb_port,
    psn_req_rec,
    psn_wb_rec,
    scan_in,
    scan_out,
    tbl_index,
    tbl_op,
    tbl_rdata,
    tbl_rstat,
    tbl_wdata);
 input cfg_enable;
 input clk;
 input ha_req_credit;
 output ha_valid;
 output ha_wb;
 input ha_wb_credit;
 output in_req_credit;
 input in_req_valid;
 output in_wb_credit;
 input in_wb_valid;
 input psn_req_credit;
 output psn_req_valid;
 input psn_wb_credit;
 output psn_wb_valid;
 input rst_n;
 input scan_en;
 output slice_idle;
 output slice_ready;
 output tbl_done;
 input tbl_valid;
 input test_mode;
 output [95:0] ha_hdr;
 input [95:0] in_req_hdr;
 input [1:0] in_req_port;
 input [95:0] in_wb_hdr;
 input [1:0] in_wb_port;
 output [71:0] psn_req_rec;
 output [71:0] psn_wb_rec;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [9:0] tbl_index;
 input [2:0] tbl_op;
 output [63:0] tbl_rdata;
 output [1:0] tbl_rstat;
 input [63:0] tbl_wdata;

 wire reset_active;
 wire reset_released;
 wire ready_qn;
 wire count_qn;
 wire count_next;
 wire enable_qn;
 wire ce_qn;
 wire ce_qn_n;
 wire we_qn;
 wire test_off;
 wire ce;
 wire we;
 wire gate_enable;
 wire gated_clk;
 wire data0_qn;
 wire data1_qn;
 wire chain3_in;

 SDFHx1_ASAP7_75t_R reset_reg (.CLK(clk),
    .D(rst_n),
    .QN(reset_active),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R reset_inverter (.A(reset_active),
    .Y(reset_released));
 SDFHx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .D(reset_released),
    .QN(ready_qn),
    .SE(scan_en),
    .SI(reset_active));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_qn),
    .Y(slice_ready));
 AND2x2_ASAP7_75t_R count_and (.A(reset_released),
    .B(count_qn),
    .Y(count_next));
 SDFHx1_ASAP7_75t_R count_reg (.CLK(clk),
    .D(count_next),
    .QN(count_qn),
    .SE(scan_en),
    .SI(ready_qn));
 INVx1_ASAP7_75t_R count_inverter (.A(count_qn),
    .Y(slice_idle));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(count_qn),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R enable_reg (.CLK(clk),
    .D(in_req_valid),
    .QN(enable_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R ce_reg (.CLK(clk),
    .D(tbl_valid),
    .QN(ce_qn),
    .SE(scan_en),
    .SI(enable_qn));
 INVx1_ASAP7_75t_L chain_inverter (.A(ce_qn),
    .Y(ce_qn_n));
 SDFHx1_ASAP7_75t_R we_reg (.CLK(clk),
    .D(tbl_op[0]),
    .QN(we_qn),
    .SE(scan_en),
    .SI(ce_qn_n));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(we_qn),
    .Y(scan_out[1]));

 INVx1_ASAP7_75t_R test_inverter (.A(test_mode),
    .Y(test_off));
 AND2x2_ASAP7_75t_R ce_and (.A(ce_qn),
    .B(test_off),
    .Y(ce));
 AND2x2_ASAP7_75t_R we_and (.A(we_qn),
    .B(test_off),
    .Y(we));
 fakeram7_256x32 u_ram (.rd_out(tbl_rdata[31:0]),
    .addr_in(tbl_index[7:0]),
    .wd_in(tbl_wdata[31:0]),
    .we_in(we),
    .ce_in(ce),
    .clk(clk));

 OR2x2_ASAP7_75t_R gate_or (.A(enable_qn),
    .B(reset_active),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(gate_enable),
    .SE(test_mode),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R data0_reg (.CLK(gated_clk),
    .D(in_req_hdr[0]),
    .QN(data0_qn),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R data1_reg (.CLK(gated_clk),
    .D(data0_qn),
    .QN(data1_qn),
    .SE(scan_en),
    .SI(data0_qn));
 HB1xp67_ASAP7_75t_SL scan_out_buffer_2 (.A(data1_qn),
    .Y(scan_out[2]));

 BUFx2_ASAP7_75t_SL chain3_buffer (.A(scan_in[3]),
    .Y(chain3_in));
 SDFHx1_ASAP7_75t_L stat_reg (.CLK(clk),
    .D(tbl_valid),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(chain3_in));

 TIELOx1_ASAP7_75t_R tie_ha_valid (.L(ha_valid));
 TIELOx1_ASAP7_75t_R tie_ha_wb (.L(ha_wb));
 TIELOx1_ASAP7_75t_R tie_in_req_credit (.L(in_req_credit));
 TIELOx1_ASAP7_75t_R tie_in_wb_credit (.L(in_wb_credit));
 TIELOx1_ASAP7_75t_R tie_psn_req_valid (.L(psn_req_valid));
 TIELOx1_ASAP7_75t_R tie_psn_wb_valid (.L(psn_wb_valid));
 TIELOx1_ASAP7_75t_R tie_tbl_done (.L(tbl_done));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
