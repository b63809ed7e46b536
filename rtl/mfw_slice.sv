// ============================================================================
// mfw_slice.sv : firewall slice for one home agent
// ============================================================================

module mfw_slice
  import mfw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Crossbar
  input  logic                         in_req_valid,
  input  logic [HDR_W-1:0]             in_req_hdr,
  input  logic [1:0]                   in_req_port,
  input  logic                         in_wb_valid,
  input  logic [HDR_W-1:0]             in_wb_hdr,
  input  logic [1:0]                   in_wb_port,
  output logic                         in_req_credit,
  output logic                         in_wb_credit,

  // Response merge
  output logic                         psn_req_valid,
  output logic [PSN_W-1:0]             psn_req_rec,
  output logic                         psn_wb_valid,
  output logic [PSN_W-1:0]             psn_wb_rec,
  input  logic                         psn_req_credit,
  input  logic                         psn_wb_credit,

  // Table bus
  input  logic                         tbl_valid,
  input  logic [2:0]                   tbl_op,
  input  logic [9:0]                   tbl_index,
  input  logic [63:0]                  tbl_wdata,
  output logic                         tbl_done,
  output logic [63:0]                  tbl_rdata,
  output logic [1:0]                   tbl_rstat,

  // Control and status
  input  logic                         cfg_enable,
  output logic                         slice_ready,
  output logic                         slice_idle,

  // Home agent
  output logic                         ha_valid,
  output logic                         ha_wb,
  output logic [HDR_W-1:0]             ha_hdr,
  input  logic                         ha_req_credit,
  input  logic                         ha_wb_credit
);

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  logic                     reset_n;
  logic                     enable;
  logic                     gate_enable;
  logic                     activity;
  logic                     gated_clk;

  // Queues
  logic                     req_probe_mode;
  logic                     req_candidate_valid;
  logic [QUEUE_INDEX_W-1:0] req_candidate_slot;
  logic [HDR_W-1:0]         req_candidate_header;
  logic [1:0]               req_candidate_port;
  logic                     req_grant;
  logic                     req_occupied;
  logic                     wb_probe_mode;
  logic                     wb_candidate_valid;
  logic [QUEUE_INDEX_W-1:0] wb_candidate_slot;
  logic [HDR_W-1:0]         wb_candidate_header;
  logic [1:0]               wb_candidate_port;
  logic                     wb_grant;
  logic                     wb_occupied;
  logic                     clear_checked;

  // Arbiter
  logic                     table_pending;
  logic                     table_grant;
  logic                     ready;
  logic                     segment_read;
  logic [7:0]               segment_address;
  logic                     grant_valid;
  slice_grant_t             grant_stage;
  logic                     pass_grant;
  slice_pass_t              pass;
  logic                     arbiter_busy;

  // Segment stage
  logic                     issue_valid;
  slice_pass_t              issue;
  logic [1:0]               issue_count;
  logic                     issue_multi;
  logic [NUM_BANKS-1:0]     lookup_read;
  logic [BANK_ROW_W-1:0]    lookup_row [NUM_BANKS];

  // Lanes and decision
  logic [BUCKET_W-1:0]      bank_bucket;
  logic [2:0]               rotation;
  logic                     raw_load;
  logic                     decode_load;
  logic                     compare_load;
  logic [PAGE_W-1:0]        page;
  logic [PART_W-1:0]        partition;
  logic                     need_write;
  lane_result_t             lane_result [W];
  logic                     decision_valid;
  logic                     decision_permit;
  slice_grant_t             decision_grant;
  logic [PSN_W-1:0]         decision_record;
  logic                     pass_corrected;
  logic                     pass_uncorrectable;
  logic                     verdict_busy;
  logic                     decision_req;
  logic                     decision_wb;

  // Poison queues
  logic                     req_reservation_free;
  logic                     wb_reservation_free;

  // Tables
  logic                     table_busy;
  logic                     table_segment_owned;
  logic                     table_segment_enable;
  logic                     table_segment_write;
  logic [7:0]               table_segment_address;
  logic [SEG_CODE_W-1:0]    table_segment_data;
  logic [NUM_BANKS-1:0]     table_bank_enable;
  logic                     table_bank_write;
  logic [BANK_ROW_W-1:0]    table_bank_address;
  logic [RNG_CODE_W-1:0]    table_bank_data;
  logic [SEG_CODE_W-1:0]    segment_codeword;
  logic [RNG_CODE_W-1:0]    bank_codeword [NUM_BANKS];
  logic [NUM_BANKS-1:0]     table_capture;
  logic [NUM_BANKS-1:0]     readback_select;
  logic [RNG_CODE_W-1:0]    readback_chain [W+1];
  logic [RNG_CODE_W-1:0]    bank_readback;

  // ------------------------------------------------------------------------
  // Reset, control input and root clock gate (ungated)
  // ------------------------------------------------------------------------

  // The output registers and the gate enable take rst_n straight from the
  // port, one edge ahead of reset_n. Outputs are then low from the edge
  // after the top's pin register samples the reset. The enable is held by
  // either reset, so the gate is open for both edges that sample reset_n low
  // and for the first edge after them, where the walk starts.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    enable <= cfg_enable;
  end

  // Gate enable
  // Loaded one cycle ahead of any work: a header or table operation at the
  // pins, a queued header, a pending operation, or a valid pipeline stage.
  assign activity = in_req_valid | in_wb_valid | tbl_valid | req_occupied | wb_occupied
                  | table_pending | table_busy | arbiter_busy | issue_valid | verdict_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= activity;
    end
  end

  mfw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Header queues (ungated, edge 4)
  // ------------------------------------------------------------------------

  assign decision_req = decision_valid & !decision_grant.writeback;
  assign decision_wb  = decision_valid & decision_grant.writeback;

  mfw_in_queue u_req_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .early_reset_n    (rst_n),
    .in_valid         (in_req_valid),
    .in_header        (in_req_hdr),
    .in_port          (in_req_port),
    .in_credit        (in_req_credit),
    .probe_mode       (req_probe_mode),
    .candidate_valid  (req_candidate_valid),
    .candidate_slot   (req_candidate_slot),
    .candidate_header (req_candidate_header),
    .candidate_port   (req_candidate_port),
    .grant            (req_grant),
    .clear_checked    (clear_checked),
    .verdict_valid    (decision_req & decision_grant.probe),
    .verdict_slot     (decision_grant.slot),
    .verdict_permit   (decision_permit),
    .occupied         (req_occupied)
  );

  mfw_in_queue u_wb_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .early_reset_n    (rst_n),
    .in_valid         (in_wb_valid),
    .in_header        (in_wb_hdr),
    .in_port          (in_wb_port),
    .in_credit        (in_wb_credit),
    .probe_mode       (wb_probe_mode),
    .candidate_valid  (wb_candidate_valid),
    .candidate_slot   (wb_candidate_slot),
    .candidate_header (wb_candidate_header),
    .candidate_port   (wb_candidate_port),
    .grant            (wb_grant),
    .clear_checked    (clear_checked),
    .verdict_valid    (decision_wb & decision_grant.probe),
    .verdict_slot     (decision_grant.slot),
    .verdict_permit   (decision_permit),
    .occupied         (wb_occupied)
  );

  // ------------------------------------------------------------------------
  // Arbiter (edge 5)
  // ------------------------------------------------------------------------

  mfw_arbiter u_arbiter (
    .clk                  (clk),
    .gated_clk            (gated_clk),
    .reset_n              (reset_n),
    .ha_req_credit        (ha_req_credit),
    .ha_wb_credit         (ha_wb_credit),
    .req_credit_return    (decision_req & !decision_permit & !decision_grant.probe),
    .wb_credit_return     (decision_wb & !decision_permit & !decision_grant.probe),
    .req_probe_mode       (req_probe_mode),
    .req_candidate_valid  (req_candidate_valid),
    .req_candidate_slot   (req_candidate_slot),
    .req_candidate_header (req_candidate_header),
    .req_candidate_port   (req_candidate_port),
    .req_grant            (req_grant),
    .wb_probe_mode        (wb_probe_mode),
    .wb_candidate_valid   (wb_candidate_valid),
    .wb_candidate_slot    (wb_candidate_slot),
    .wb_candidate_header  (wb_candidate_header),
    .wb_candidate_port    (wb_candidate_port),
    .wb_grant             (wb_grant),
    .req_reservation_free (req_reservation_free),
    .wb_reservation_free  (wb_reservation_free),
    .ready                (ready),
    .table_pending        (table_pending),
    .table_grant          (table_grant),
    .segment_read         (segment_read),
    .segment_address      (segment_address),
    .grant_valid          (grant_valid),
    .grant_stage          (grant_stage),
    .issue_valid          (issue_valid),
    .issue                (issue),
    .issue_count          (issue_count),
    .issue_multi          (issue_multi),
    .pipeline_busy        (verdict_busy),
    .pass_grant           (pass_grant),
    .pass                 (pass),
    .busy                 (arbiter_busy)
  );

  // ------------------------------------------------------------------------
  // Segment table (edges 5 and 6)
  // ------------------------------------------------------------------------

  // Test mode holds every memory enable low.
  mfw_sram_256x32 u_segment_ram (
    .clk        (gated_clk),
    .enable     (!test_mode & (segment_read | table_segment_enable)),
    .write      (!test_mode & table_segment_write),
    .address    (table_segment_owned ? table_segment_address : segment_address),
    .write_data (table_segment_data),
    .read_data  (segment_codeword)
  );

  mfw_seg_lookup u_seg_lookup (
    .gated_clk        (gated_clk),
    .reset_n          (reset_n),
    .segment_codeword (segment_codeword),
    .grant_valid      (grant_valid),
    .grant_stage      (grant_stage),
    .pass_grant       (pass_grant),
    .pass             (pass),
    .issue_valid      (issue_valid),
    .issue            (issue),
    .issue_count      (issue_count),
    .issue_multi      (issue_multi),
    .bank_read        (lookup_read),
    .bank_row         (lookup_row)
  );

  // ------------------------------------------------------------------------
  // Range banks (edges 7 and 8)
  // ------------------------------------------------------------------------

  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_bank
    mfw_sram_128x64 u_bank_ram (
      .clk        (gated_clk),
      .enable     (!test_mode & (lookup_read[j] | table_bank_enable[j])),
      .write      (!test_mode & table_bank_enable[j] & table_bank_write),
      .address    (table_bank_enable[j] ? table_bank_address : lookup_row[j]),
      .write_data (table_bank_data),
      .read_data  (bank_codeword[j])
    );
  end

  // Lane i takes bank (b*W + i) mod 8, which is bank i when W is 8.
  assign rotation = 3'(bank_bucket * BUCKET_W'(W));

  // ------------------------------------------------------------------------
  // Lanes (edges 8 to 10)
  // ------------------------------------------------------------------------

  // The table read-back runs from the last lane down to lane 0, next to the
  // table port. It takes bank i from lane i, which holds while W equals the
  // bank count. With fewer lanes the read-back takes the banks directly.
  assign readback_chain[W] = '0;

  if (W == NUM_BANKS) begin : g_lane_readback
    assign bank_readback = readback_chain[0];
  end else begin : g_bank_readback
    logic [RNG_CODE_W-1:0] captured;

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < NUM_BANKS; j++) begin
        if (table_capture[j]) begin
          captured <= bank_codeword[j];
        end
      end
    end

    assign bank_readback = captured;
  end

  for (genvar i = 0; i < W; i++) begin : g_lane
    mfw_bank_lane u_lane (
      .gated_clk       (gated_clk),
      .raw_load        (raw_load),
      .bank_data       (bank_codeword[3'(rotation + 3'(i))]),
      .table_load      (W == NUM_BANKS && table_capture[i]),
      .readback_select (W == NUM_BANKS && readback_select[i]),
      .readback_in     (readback_chain[i+1]),
      .readback_out    (readback_chain[i]),
      .decode_load     (decode_load),
      .compare_load    (compare_load),
      .page            (page),
      .partition       (partition),
      .need_write      (need_write),
      .result          (lane_result[i])
    );
  end

  // Invariants, checked once a reset has been held
  // The count starts at zero in simulation and needs three reset edges in a
  // row, so that a random start state, whose reset register may itself
  // start low for one edge, is never judged before the reset has reached
  // the gated registers. It feeds only the assertions.
  logic [1:0] reset_edges = '0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= reset_n ? 2'd0 : reset_edges + 2'd1;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (reset_n && reset_seen) begin
      assert (!(raw_load && table_capture != '0));
    end
  end

  // ------------------------------------------------------------------------
  // Decision and home-agent register (edges 11 and 12)
  // ------------------------------------------------------------------------

  mfw_verdict u_verdict (
    .gated_clk          (gated_clk),
    .reset_n            (reset_n),
    .early_reset_n      (rst_n),
    .cfg_enable         (enable),
    .issue_valid        (issue_valid),
    .issue              (issue),
    .bank_bucket        (bank_bucket),
    .raw_load           (raw_load),
    .decode_load        (decode_load),
    .compare_load       (compare_load),
    .page               (page),
    .partition          (partition),
    .need_write         (need_write),
    .lane_result        (lane_result),
    .decision_valid     (decision_valid),
    .decision_permit    (decision_permit),
    .decision_grant     (decision_grant),
    .decision_record    (decision_record),
    .pass_corrected     (pass_corrected),
    .pass_uncorrectable (pass_uncorrectable),
    .ha_valid           (ha_valid),
    .ha_wb              (ha_wb),
    .ha_hdr             (ha_hdr),
    .busy               (verdict_busy)
  );

  // ------------------------------------------------------------------------
  // Poison queues (write gated, read ungated)
  // ------------------------------------------------------------------------

  mfw_psn_queue u_req_poison (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset_n          (reset_n),
    .early_reset_n    (rst_n),
    .reserve          (req_grant),
    .release_entry    (decision_req & decision_permit),
    .reservation_free (req_reservation_free),
    .write            (decision_req & !decision_permit),
    .write_record     (decision_record),
    .landing_credit   (psn_req_credit),
    .psn_valid        (psn_req_valid),
    .psn_rec          (psn_req_rec)
  );

  mfw_psn_queue u_wb_poison (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset_n          (reset_n),
    .early_reset_n    (rst_n),
    .reserve          (wb_grant),
    .release_entry    (decision_wb & decision_permit),
    .reservation_free (wb_reservation_free),
    .write            (decision_wb & !decision_permit),
    .write_record     (decision_record),
    .landing_credit   (psn_wb_credit),
    .psn_valid        (psn_wb_valid),
    .psn_rec          (psn_wb_rec)
  );

  // ------------------------------------------------------------------------
  // Table port
  // ------------------------------------------------------------------------

  mfw_tbl_port u_tbl_port (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .reset_n            (reset_n),
    .early_reset_n      (rst_n),
    .tbl_valid          (tbl_valid),
    .tbl_op             (tbl_op),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata),
    .tbl_rstat          (tbl_rstat),
    .table_pending      (table_pending),
    .table_grant        (table_grant),
    .clear_checked      (clear_checked),
    .ready              (ready),
    .pass_corrected     (pass_corrected),
    .pass_uncorrectable (pass_uncorrectable),
    .segment_owned      (table_segment_owned),
    .segment_enable     (table_segment_enable),
    .segment_write      (table_segment_write),
    .segment_address    (table_segment_address),
    .segment_data       (table_segment_data),
    .segment_codeword   (segment_codeword),
    .bank_enable        (table_bank_enable),
    .bank_write         (table_bank_write),
    .bank_address       (table_bank_address),
    .bank_data          (table_bank_data),
    .bank_capture       (table_capture),
    .readback_select    (readback_select),
    .bank_readback      (bank_readback),
    .busy               (table_busy)
  );

  assign slice_ready = ready;

  // ------------------------------------------------------------------------
  // Status and scan
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle <= 1'b0;
    end else begin
      slice_idle <= !(req_occupied | wb_occupied | arbiter_busy | issue_valid | verdict_busy);
    end
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
