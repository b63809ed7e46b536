// ============================================================================
// mfw_top.sv : memory firewall top level
// ============================================================================

module mfw_top
  import mfw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Fabric port 0
  input  logic                   fab0_req_valid,
  input  logic [HDR_W-1:0]       fab0_req_hdr,
  output logic                   fab0_req_credit,
  input  logic                   fab0_wb_valid,
  input  logic [HDR_W-1:0]       fab0_wb_hdr,
  output logic                   fab0_wb_credit,
  output logic                   fab0_rsp_valid,
  output logic [RSP_W-1:0]       fab0_rsp_hdr,
  input  logic                   fab0_rsp_credit,

  // Fabric port 1
  input  logic                   fab1_req_valid,
  input  logic [HDR_W-1:0]       fab1_req_hdr,
  output logic                   fab1_req_credit,
  input  logic                   fab1_wb_valid,
  input  logic [HDR_W-1:0]       fab1_wb_hdr,
  output logic                   fab1_wb_credit,
  output logic                   fab1_rsp_valid,
  output logic [RSP_W-1:0]       fab1_rsp_hdr,
  input  logic                   fab1_rsp_credit,

  // Fabric port 2
  input  logic                   fab2_req_valid,
  input  logic [HDR_W-1:0]       fab2_req_hdr,
  output logic                   fab2_req_credit,
  input  logic                   fab2_wb_valid,
  input  logic [HDR_W-1:0]       fab2_wb_hdr,
  output logic                   fab2_wb_credit,
  output logic                   fab2_rsp_valid,
  output logic [RSP_W-1:0]       fab2_rsp_hdr,
  input  logic                   fab2_rsp_credit,

  // Fabric port 3
  input  logic                   fab3_req_valid,
  input  logic [HDR_W-1:0]       fab3_req_hdr,
  output logic                   fab3_req_credit,
  input  logic                   fab3_wb_valid,
  input  logic [HDR_W-1:0]       fab3_wb_hdr,
  output logic                   fab3_wb_credit,
  output logic                   fab3_rsp_valid,
  output logic [RSP_W-1:0]       fab3_rsp_hdr,
  input  logic                   fab3_rsp_credit,

  // Home agent 0
  output logic                   ha0_valid,
  output logic                   ha0_wb,
  output logic [HDR_W-1:0]       ha0_hdr,
  input  logic                   ha0_req_credit,
  input  logic                   ha0_wb_credit,

  // Home agent 1
  output logic                   ha1_valid,
  output logic                   ha1_wb,
  output logic [HDR_W-1:0]       ha1_hdr,
  input  logic                   ha1_req_credit,
  input  logic                   ha1_wb_credit,

  // Home agent 2
  output logic                   ha2_valid,
  output logic                   ha2_wb,
  output logic [HDR_W-1:0]       ha2_hdr,
  input  logic                   ha2_req_credit,
  input  logic                   ha2_wb_credit,

  // Home agent 3
  output logic                   ha3_valid,
  output logic                   ha3_wb,
  output logic [HDR_W-1:0]       ha3_hdr,
  input  logic                   ha3_req_credit,
  input  logic                   ha3_wb_credit,

  // Home agent 4
  output logic                   ha4_valid,
  output logic                   ha4_wb,
  output logic [HDR_W-1:0]       ha4_hdr,
  input  logic                   ha4_req_credit,
  input  logic                   ha4_wb_credit,

  // Home agent 5
  output logic                   ha5_valid,
  output logic                   ha5_wb,
  output logic [HDR_W-1:0]       ha5_hdr,
  input  logic                   ha5_req_credit,
  input  logic                   ha5_wb_credit,

  // Home agent 6
  output logic                   ha6_valid,
  output logic                   ha6_wb,
  output logic [HDR_W-1:0]       ha6_hdr,
  input  logic                   ha6_req_credit,
  input  logic                   ha6_wb_credit,

  // Home agent 7
  output logic                   ha7_valid,
  output logic                   ha7_wb,
  output logic [HDR_W-1:0]       ha7_hdr,
  input  logic                   ha7_req_credit,
  input  logic                   ha7_wb_credit,

  // AXI4-Lite
  input  logic                   axi_aresetn,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [AXI_ADDR_W-1:0]  axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [AXI_DATA_W-1:0]  axi_wdata,
  input  logic [AXI_DATA_W/8-1:0] axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [AXI_DATA_W-1:0]  axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   irq_violation,
  output logic                   clk_div_phase,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Class 0 is the request channel, class 1 the writeback channel
  logic [1:0][NUM_PORTS-1:0]                        fab_valid;
  logic [1:0][NUM_PORTS-1:0][HDR_W-1:0]             fab_hdr;
  logic [1:0][NUM_PORTS-1:0]                        fab_credit;
  logic [1:0][NUM_PORTS-1:0]                        steer_valid;
  logic [1:0][NUM_PORTS-1:0][NUM_SLICES-1:0]        steer_target;
  logic [1:0][NUM_PORTS-1:0][HDR_W-1:0]             steer_hdr;
  logic [1:0][NUM_PORTS-1:0]                        steer_pop;
  logic [1:0][NUM_PORTS-1:0]                        ingress_empty;
  logic                                             xbar_empty;
  logic                                             datapath_empty;

  logic [1:0][NUM_SLICES-1:0]                       slice_in_valid;
  logic [1:0][NUM_SLICES-1:0][HDR_W-1:0]            slice_in_hdr;
  logic [1:0][NUM_SLICES-1:0][PORT_INDEX_W-1:0]     slice_in_port;
  logic [1:0][NUM_SLICES-1:0]                       slice_in_credit;
  logic [1:0][NUM_SLICES-1:0]                       psn_valid;
  logic [1:0][NUM_SLICES-1:0][PSN_W-1:0]            psn_rec;
  logic [1:0][NUM_SLICES-1:0]                       psn_credit;

  logic [NUM_PORTS-1:0]                             rsp_credit;
  logic [NUM_PORTS-1:0]                             rsp_valid;
  logic [NUM_PORTS-1:0][RSP_W-1:0]                  rsp_hdr;
  logic [NUM_PORTS-1:0][PART_W-1:0]                 rsp_partition;
  logic [NUM_PORTS-1:0][SLICE_INDEX_W-1:0]          rsp_slice;

  logic [NUM_SLICES-1:0]                            tbl_valid;
  logic [2:0]                                       tbl_op;
  logic [BUCKET_W-1:0]                              tbl_index;
  logic [RNG_CODE_W-1:0]                            tbl_wdata;
  logic [NUM_SLICES-1:0]                            tbl_done;
  logic [NUM_SLICES-1:0][RNG_CODE_W-1:0]            tbl_rdata;
  logic [NUM_SLICES-1:0][1:0]                       tbl_rstat;
  logic [NUM_SLICES-1:0]                            cfg_enable;
  logic [1:0]                                       cfg_gran;
  logic                                             cfg_fold;
  logic [NUM_SLICES-1:0]                            slice_ready;
  logic [NUM_SLICES-1:0]                            slice_idle;
  logic                                             slices_ready;

  logic                                             axi_clk;
  logic                                             axi_step;
  logic                                             axi_rst_n;
  logic                                             axi_outputs_on;
  logic [NUM_SLICES-1:0]                            slice_rst_n;
  logic [2*NUM_PORTS-1:0]                           ingress_rst_n;
  logic                                             xbar_rst_n;
  logic                                             merge_rst_n;
  logic                                             log_rst_n;
  logic                                             control_rst_n;

  logic                                             irq_enable;
  logic                                             request;
  logic                                             request_write;
  logic [4:0]                                       request_word;
  logic [3:0]                                       request_data;
  logic                                             request_strobe;
  logic                                             request_table;
  logic [2:0]                                       request_op;
  logic [BUCKET_W-1:0]                              request_index;
  logic [NUM_SLICES-1:0]                            request_slices;
  logic [RNG_CODE_W-1:0]                            request_codeword;
  logic                                             core_ready;
  logic                                             core_busy;
  logic                                             core_done;
  logic                                             table_busy;
  logic                                             block_idle;
  logic [RNG_CODE_W-1:0]                            result_data;
  logic [1:0]                                       result_status;
  logic [1:0]                                       result_resp;

  logic                                             log_pop;
  logic                                             log_clear;
  logic [LOG_COUNT_W-1:0]                           log_count;
  logic [LOG_OVERFLOW_W-1:0]                        log_overflow;
  logic [RSP_W-1:0]                                 log_hdr;
  logic [PART_W-1:0]                                log_partition;
  logic [SLICE_INDEX_W-1:0]                         log_slice;
  logic [PORT_INDEX_W-1:0]                          log_port;

  // ---------------------------------------------------------------------------
  // Fabric ports
  // ---------------------------------------------------------------------------

  assign fab_valid[0][0] = fab0_req_valid;
  assign fab_hdr[0][0]   = fab0_req_hdr;
  assign fab_valid[1][0] = fab0_wb_valid;
  assign fab_hdr[1][0]   = fab0_wb_hdr;
  assign fab0_req_credit = fab_credit[0][0];
  assign fab0_wb_credit  = fab_credit[1][0];
  assign fab0_rsp_valid  = rsp_valid[0];
  assign fab0_rsp_hdr    = rsp_hdr[0];
  assign rsp_credit[0]   = fab0_rsp_credit;

  assign fab_valid[0][1] = fab1_req_valid;
  assign fab_hdr[0][1]   = fab1_req_hdr;
  assign fab_valid[1][1] = fab1_wb_valid;
  assign fab_hdr[1][1]   = fab1_wb_hdr;
  assign fab1_req_credit = fab_credit[0][1];
  assign fab1_wb_credit  = fab_credit[1][1];
  assign fab1_rsp_valid  = rsp_valid[1];
  assign fab1_rsp_hdr    = rsp_hdr[1];
  assign rsp_credit[1]   = fab1_rsp_credit;

  assign fab_valid[0][2] = fab2_req_valid;
  assign fab_hdr[0][2]   = fab2_req_hdr;
  assign fab_valid[1][2] = fab2_wb_valid;
  assign fab_hdr[1][2]   = fab2_wb_hdr;
  assign fab2_req_credit = fab_credit[0][2];
  assign fab2_wb_credit  = fab_credit[1][2];
  assign fab2_rsp_valid  = rsp_valid[2];
  assign fab2_rsp_hdr    = rsp_hdr[2];
  assign rsp_credit[2]   = fab2_rsp_credit;

  assign fab_valid[0][3] = fab3_req_valid;
  assign fab_hdr[0][3]   = fab3_req_hdr;
  assign fab_valid[1][3] = fab3_wb_valid;
  assign fab_hdr[1][3]   = fab3_wb_hdr;
  assign fab3_req_credit = fab_credit[0][3];
  assign fab3_wb_credit  = fab_credit[1][3];
  assign fab3_rsp_valid  = rsp_valid[3];
  assign fab3_rsp_hdr    = rsp_hdr[3];
  assign rsp_credit[3]   = fab3_rsp_credit;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  mfw_clk_rst u_clk_rst (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .clk_div_phase  (clk_div_phase),
    .axi_step       (axi_step),
    .axi_rst_n      (axi_rst_n),
    .axi_outputs_on (axi_outputs_on),
    .slice_rst_n    (slice_rst_n),
    .ingress_rst_n  (ingress_rst_n),
    .xbar_rst_n     (xbar_rst_n),
    .merge_rst_n    (merge_rst_n),
    .log_rst_n      (log_rst_n),
    .control_rst_n  (control_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Ingress and steering
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_class
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      mfw_fab_ingress u_ingress (
        .clk          (clk),
        .rst_n        (ingress_rst_n[c * NUM_PORTS + p]),
        .slices_ready (slices_ready),
        .cfg_gran     (cfg_gran),
        .cfg_fold     (cfg_fold),
        .fab_valid    (fab_valid[c][p]),
        .fab_hdr      (fab_hdr[c][p]),
        .fab_credit   (fab_credit[c][p]),
        .steer_pop    (steer_pop[c][p]),
        .steer_valid  (steer_valid[c][p]),
        .steer_target (steer_target[c][p]),
        .steer_hdr    (steer_hdr[c][p]),
        .empty        (ingress_empty[c][p])
      );
    end
  end

  mfw_xbar u_xbar (
    .clk          (clk),
    .rst_n        (xbar_rst_n),
    .steer_valid  (steer_valid),
    .steer_target (steer_target),
    .steer_hdr    (steer_hdr),
    .steer_pop    (steer_pop),
    .slice_credit (slice_in_credit),
    .slice_valid  (slice_in_valid),
    .slice_hdr    (slice_in_hdr),
    .slice_port   (slice_in_port),
    .empty        (xbar_empty)
  );

  assign datapath_empty = &ingress_empty & xbar_empty;

  // ---------------------------------------------------------------------------
  // Poisoned completions and log
  // ---------------------------------------------------------------------------

  mfw_rsp_merge u_rsp_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n),
    .psn_valid     (psn_valid),
    .psn_rec       (psn_rec),
    .psn_credit    (psn_credit),
    .rsp_credit    (rsp_credit),
    .rsp_valid     (rsp_valid),
    .rsp_hdr       (rsp_hdr),
    .rsp_partition (rsp_partition),
    .rsp_slice     (rsp_slice)
  );

  mfw_vlog u_vlog (
    .clk            (clk),
    .rst_n          (log_rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_hdr        (rsp_hdr),
    .rsp_partition  (rsp_partition),
    .rsp_slice      (rsp_slice),
    .log_pop        (log_pop),
    .log_clear      (log_clear),
    .log_count      (log_count),
    .log_overflow   (log_overflow),
    .log_hdr        (log_hdr),
    .log_partition  (log_partition),
    .log_slice      (log_slice),
    .log_port       (log_port),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .axi_step       (axi_step),
    .axi_outputs_on (axi_outputs_on),
    .irq_enable     (irq_enable),
    .irq_violation  (irq_violation)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  mfw_regfile u_regfile (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .axi_outputs_on   (axi_outputs_on),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .irq_enable       (irq_enable),
    .request          (request),
    .request_write    (request_write),
    .request_word     (request_word),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .request_table    (request_table),
    .request_op       (request_op),
    .request_index    (request_index),
    .request_slices   (request_slices),
    .request_codeword (request_codeword),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .table_busy       (table_busy),
    .block_idle       (block_idle),
    .result_data      (result_data),
    .result_status    (result_status),
    .result_resp      (result_resp)
  );

  mfw_tbl_ctl u_tbl_ctl (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .axi_step         (axi_step),
    .request          (request),
    .request_write    (request_write),
    .request_word     (request_word),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .request_table    (request_table),
    .request_op       (request_op),
    .request_index    (request_index),
    .request_slices   (request_slices),
    .request_codeword (request_codeword),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .table_busy       (table_busy),
    .block_idle       (block_idle),
    .result_data      (result_data),
    .result_status    (result_status),
    .result_resp      (result_resp),
    .datapath_empty   (datapath_empty),
    .slice_ready      (slice_ready),
    .slice_idle       (slice_idle),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata),
    .tbl_rstat        (tbl_rstat),
    .tbl_valid        (tbl_valid),
    .tbl_op           (tbl_op),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .cfg_enable       (cfg_enable),
    .cfg_gran         (cfg_gran),
    .cfg_fold         (cfg_fold),
    .slices_ready     (slices_ready),
    .log_count        (log_count),
    .log_overflow     (log_overflow),
    .log_hdr          (log_hdr),
    .log_partition    (log_partition),
    .log_slice        (log_slice),
    .log_port         (log_port),
    .log_pop          (log_pop),
    .log_clear        (log_clear)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  mfw_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][0]),
    .in_req_hdr     (slice_in_hdr[0][0]),
    .in_req_port    (slice_in_port[0][0]),
    .in_wb_valid    (slice_in_valid[1][0]),
    .in_wb_hdr      (slice_in_hdr[1][0]),
    .in_wb_port     (slice_in_port[1][0]),
    .in_req_credit  (slice_in_credit[0][0]),
    .in_wb_credit   (slice_in_credit[1][0]),
    .psn_req_valid  (psn_valid[0][0]),
    .psn_req_rec    (psn_rec[0][0]),
    .psn_wb_valid   (psn_valid[1][0]),
    .psn_wb_rec     (psn_rec[1][0]),
    .psn_req_credit (psn_credit[0][0]),
    .psn_wb_credit  (psn_credit[1][0]),
    .tbl_valid      (tbl_valid[0]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[0]),
    .tbl_rdata      (tbl_rdata[0]),
    .tbl_rstat      (tbl_rstat[0]),
    .cfg_enable     (cfg_enable[0]),
    .slice_ready    (slice_ready[0]),
    .slice_idle     (slice_idle[0]),
    .ha_valid       (ha0_valid),
    .ha_wb          (ha0_wb),
    .ha_hdr         (ha0_hdr),
    .ha_req_credit  (ha0_req_credit),
    .ha_wb_credit   (ha0_wb_credit)
  );

  mfw_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][1]),
    .in_req_hdr     (slice_in_hdr[0][1]),
    .in_req_port    (slice_in_port[0][1]),
    .in_wb_valid    (slice_in_valid[1][1]),
    .in_wb_hdr      (slice_in_hdr[1][1]),
    .in_wb_port     (slice_in_port[1][1]),
    .in_req_credit  (slice_in_credit[0][1]),
    .in_wb_credit   (slice_in_credit[1][1]),
    .psn_req_valid  (psn_valid[0][1]),
    .psn_req_rec    (psn_rec[0][1]),
    .psn_wb_valid   (psn_valid[1][1]),
    .psn_wb_rec     (psn_rec[1][1]),
    .psn_req_credit (psn_credit[0][1]),
    .psn_wb_credit  (psn_credit[1][1]),
    .tbl_valid      (tbl_valid[1]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[1]),
    .tbl_rdata      (tbl_rdata[1]),
    .tbl_rstat      (tbl_rstat[1]),
    .cfg_enable     (cfg_enable[1]),
    .slice_ready    (slice_ready[1]),
    .slice_idle     (slice_idle[1]),
    .ha_valid       (ha1_valid),
    .ha_wb          (ha1_wb),
    .ha_hdr         (ha1_hdr),
    .ha_req_credit  (ha1_req_credit),
    .ha_wb_credit   (ha1_wb_credit)
  );

  mfw_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][2]),
    .in_req_hdr     (slice_in_hdr[0][2]),
    .in_req_port    (slice_in_port[0][2]),
    .in_wb_valid    (slice_in_valid[1][2]),
    .in_wb_hdr      (slice_in_hdr[1][2]),
    .in_wb_port     (slice_in_port[1][2]),
    .in_req_credit  (slice_in_credit[0][2]),
    .in_wb_credit   (slice_in_credit[1][2]),
    .psn_req_valid  (psn_valid[0][2]),
    .psn_req_rec    (psn_rec[0][2]),
    .psn_wb_valid   (psn_valid[1][2]),
    .psn_wb_rec     (psn_rec[1][2]),
    .psn_req_credit (psn_credit[0][2]),
    .psn_wb_credit  (psn_credit[1][2]),
    .tbl_valid      (tbl_valid[2]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[2]),
    .tbl_rdata      (tbl_rdata[2]),
    .tbl_rstat      (tbl_rstat[2]),
    .cfg_enable     (cfg_enable[2]),
    .slice_ready    (slice_ready[2]),
    .slice_idle     (slice_idle[2]),
    .ha_valid       (ha2_valid),
    .ha_wb          (ha2_wb),
    .ha_hdr         (ha2_hdr),
    .ha_req_credit  (ha2_req_credit),
    .ha_wb_credit   (ha2_wb_credit)
  );

  mfw_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][3]),
    .in_req_hdr     (slice_in_hdr[0][3]),
    .in_req_port    (slice_in_port[0][3]),
    .in_wb_valid    (slice_in_valid[1][3]),
    .in_wb_hdr      (slice_in_hdr[1][3]),
    .in_wb_port     (slice_in_port[1][3]),
    .in_req_credit  (slice_in_credit[0][3]),
    .in_wb_credit   (slice_in_credit[1][3]),
    .psn_req_valid  (psn_valid[0][3]),
    .psn_req_rec    (psn_rec[0][3]),
    .psn_wb_valid   (psn_valid[1][3]),
    .psn_wb_rec     (psn_rec[1][3]),
    .psn_req_credit (psn_credit[0][3]),
    .psn_wb_credit  (psn_credit[1][3]),
    .tbl_valid      (tbl_valid[3]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[3]),
    .tbl_rdata      (tbl_rdata[3]),
    .tbl_rstat      (tbl_rstat[3]),
    .cfg_enable     (cfg_enable[3]),
    .slice_ready    (slice_ready[3]),
    .slice_idle     (slice_idle[3]),
    .ha_valid       (ha3_valid),
    .ha_wb          (ha3_wb),
    .ha_hdr         (ha3_hdr),
    .ha_req_credit  (ha3_req_credit),
    .ha_wb_credit   (ha3_wb_credit)
  );

  mfw_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][4]),
    .in_req_hdr     (slice_in_hdr[0][4]),
    .in_req_port    (slice_in_port[0][4]),
    .in_wb_valid    (slice_in_valid[1][4]),
    .in_wb_hdr      (slice_in_hdr[1][4]),
    .in_wb_port     (slice_in_port[1][4]),
    .in_req_credit  (slice_in_credit[0][4]),
    .in_wb_credit   (slice_in_credit[1][4]),
    .psn_req_valid  (psn_valid[0][4]),
    .psn_req_rec    (psn_rec[0][4]),
    .psn_wb_valid   (psn_valid[1][4]),
    .psn_wb_rec     (psn_rec[1][4]),
    .psn_req_credit (psn_credit[0][4]),
    .psn_wb_credit  (psn_credit[1][4]),
    .tbl_valid      (tbl_valid[4]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[4]),
    .tbl_rdata      (tbl_rdata[4]),
    .tbl_rstat      (tbl_rstat[4]),
    .cfg_enable     (cfg_enable[4]),
    .slice_ready    (slice_ready[4]),
    .slice_idle     (slice_idle[4]),
    .ha_valid       (ha4_valid),
    .ha_wb          (ha4_wb),
    .ha_hdr         (ha4_hdr),
    .ha_req_credit  (ha4_req_credit),
    .ha_wb_credit   (ha4_wb_credit)
  );

  mfw_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][5]),
    .in_req_hdr     (slice_in_hdr[0][5]),
    .in_req_port    (slice_in_port[0][5]),
    .in_wb_valid    (slice_in_valid[1][5]),
    .in_wb_hdr      (slice_in_hdr[1][5]),
    .in_wb_port     (slice_in_port[1][5]),
    .in_req_credit  (slice_in_credit[0][5]),
    .in_wb_credit   (slice_in_credit[1][5]),
    .psn_req_valid  (psn_valid[0][5]),
    .psn_req_rec    (psn_rec[0][5]),
    .psn_wb_valid   (psn_valid[1][5]),
    .psn_wb_rec     (psn_rec[1][5]),
    .psn_req_credit (psn_credit[0][5]),
    .psn_wb_credit  (psn_credit[1][5]),
    .tbl_valid      (tbl_valid[5]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[5]),
    .tbl_rdata      (tbl_rdata[5]),
    .tbl_rstat      (tbl_rstat[5]),
    .cfg_enable     (cfg_enable[5]),
    .slice_ready    (slice_ready[5]),
    .slice_idle     (slice_idle[5]),
    .ha_valid       (ha5_valid),
    .ha_wb          (ha5_wb),
    .ha_hdr         (ha5_hdr),
    .ha_req_credit  (ha5_req_credit),
    .ha_wb_credit   (ha5_wb_credit)
  );

  mfw_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][6]),
    .in_req_hdr     (slice_in_hdr[0][6]),
    .in_req_port    (slice_in_port[0][6]),
    .in_wb_valid    (slice_in_valid[1][6]),
    .in_wb_hdr      (slice_in_hdr[1][6]),
    .in_wb_port     (slice_in_port[1][6]),
    .in_req_credit  (slice_in_credit[0][6]),
    .in_wb_credit   (slice_in_credit[1][6]),
    .psn_req_valid  (psn_valid[0][6]),
    .psn_req_rec    (psn_rec[0][6]),
    .psn_wb_valid   (psn_valid[1][6]),
    .psn_wb_rec     (psn_rec[1][6]),
    .psn_req_credit (psn_credit[0][6]),
    .psn_wb_credit  (psn_credit[1][6]),
    .tbl_valid      (tbl_valid[6]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[6]),
    .tbl_rdata      (tbl_rdata[6]),
    .tbl_rstat      (tbl_rstat[6]),
    .cfg_enable     (cfg_enable[6]),
    .slice_ready    (slice_ready[6]),
    .slice_idle     (slice_idle[6]),
    .ha_valid       (ha6_valid),
    .ha_wb          (ha6_wb),
    .ha_hdr         (ha6_hdr),
    .ha_req_credit  (ha6_req_credit),
    .ha_wb_credit   (ha6_wb_credit)
  );

  mfw_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_req_valid   (slice_in_valid[0][7]),
    .in_req_hdr     (slice_in_hdr[0][7]),
    .in_req_port    (slice_in_port[0][7]),
    .in_wb_valid    (slice_in_valid[1][7]),
    .in_wb_hdr      (slice_in_hdr[1][7]),
    .in_wb_port     (slice_in_port[1][7]),
    .in_req_credit  (slice_in_credit[0][7]),
    .in_wb_credit   (slice_in_credit[1][7]),
    .psn_req_valid  (psn_valid[0][7]),
    .psn_req_rec    (psn_rec[0][7]),
    .psn_wb_valid   (psn_valid[1][7]),
    .psn_wb_rec     (psn_rec[1][7]),
    .psn_req_credit (psn_credit[0][7]),
    .psn_wb_credit  (psn_credit[1][7]),
    .tbl_valid      (tbl_valid[7]),
    .tbl_op         (tbl_op),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done[7]),
    .tbl_rdata      (tbl_rdata[7]),
    .tbl_rstat      (tbl_rstat[7]),
    .cfg_enable     (cfg_enable[7]),
    .slice_ready    (slice_ready[7]),
    .slice_idle     (slice_idle[7]),
    .ha_valid       (ha7_valid),
    .ha_wb          (ha7_wb),
    .ha_hdr         (ha7_hdr),
    .ha_req_credit  (ha7_req_credit),
    .ha_wb_credit   (ha7_wb_credit)
  );

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
