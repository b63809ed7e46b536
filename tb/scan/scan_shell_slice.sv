// ============================================================================
// scan_shell_slice.sv : mfw_slice netlist wired for the scan testbenches
// ============================================================================

package scan_level_pkg;

  localparam int    CHAINS   = 4;
  localparam int    CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "ha_valid", "ha_wb", "in_req_credit", "in_wb_credit", "psn_req_valid",
    "psn_wb_valid", "tbl_done", "slice_ready", "slice_idle"
  };

endpackage

module scan_shell
  import scan_level_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axi_aresetn,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out,
  input  logic                credit,
  input  logic                fill,
  output logic [CONTROLS-1:0] control
);

  // The slice has no AXI domain, so axi_aresetn is left unused.
  mfw_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_req_valid   (1'b0),
    .in_req_hdr     ({96{fill}}),
    .in_req_port    ({2{fill}}),
    .in_wb_valid    (1'b0),
    .in_wb_hdr      ({96{fill}}),
    .in_wb_port     ({2{fill}}),
    .in_req_credit  (control[2]),
    .in_wb_credit   (control[3]),
    .psn_req_valid  (control[4]),
    .psn_req_rec    (),
    .psn_wb_valid   (control[5]),
    .psn_wb_rec     (),
    .psn_req_credit (1'b0),
    .psn_wb_credit  (1'b0),
    .tbl_valid      (1'b0),
    .tbl_op         ({3{fill}}),
    .tbl_index      ({10{fill}}),
    .tbl_wdata      ({64{fill}}),
    .tbl_done       (control[6]),
    .tbl_rdata      (),
    .tbl_rstat      (),
    .cfg_enable     (1'b1),
    .slice_ready    (control[7]),
    .slice_idle     (control[8]),
    .ha_valid       (control[0]),
    .ha_wb          (control[1]),
    .ha_hdr         (),
    .ha_req_credit  (credit),
    .ha_wb_credit   (credit)
  );

endmodule
