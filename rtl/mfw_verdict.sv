// ============================================================================
// mfw_verdict.sv : pass pipeline, hit reduction and decision
// ============================================================================

module mfw_verdict
  import mfw_pkg::*;
(
  input  logic                gated_clk,
  input  logic                reset_n,
  input  logic                early_reset_n,
  input  logic                cfg_enable,

  // Segment stage
  input  logic                issue_valid,
  input  slice_pass_t         issue,

  // Lane control
  output logic [BUCKET_W-1:0] bank_bucket,
  output logic                raw_load,
  output logic                decode_load,
  output logic                compare_load,
  output logic [PAGE_W-1:0]   page,
  output logic [PART_W-1:0]   partition,
  output logic                need_write,
  input  lane_result_t        lane_result [W],

  // Decision
  output logic                decision_valid,
  output logic                decision_permit,
  output slice_grant_t        decision_grant,
  output logic [PSN_W-1:0]    decision_record,
  output logic                pass_corrected,
  output logic                pass_uncorrectable,

  // Home agent
  output logic                ha_valid,
  output logic                ha_wb,
  output logic [HDR_W-1:0]    ha_hdr,

  output logic                busy
);

  localparam int TAGS = 2;

  logic        bank_valid;
  logic        raw_valid;
  logic        decode_valid;
  logic        compare_valid;
  slice_pass_t bank_pass;
  slice_pass_t raw_pass;
  slice_pass_t decode_pass;
  slice_pass_t compare_pass;

  logic        lane_any;
  logic        lane_multi;
  logic        lane_owner;
  logic        lane_access;
  logic        lane_uncorrectable;
  logic        lane_corrected;

  logic        held_any          [TAGS];
  logic        held_multi        [TAGS];
  logic        held_owner        [TAGS];
  logic        held_access       [TAGS];
  logic        held_uncorrectable[TAGS];

  logic        prior_any;
  logic        prior_multi;
  logic        prior_owner;
  logic        prior_access;
  logic        prior_uncorrectable;
  logic        total_any;
  logic        total_multi;
  logic        total_owner;
  logic        total_access;
  logic        total_uncorrectable;
  logic [2:0]  reason;
  logic [2:0]  decision_reason;
  logic        finish;
  logic        accumulate;

  // ------------------------------------------------------------------------
  // Pass pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      bank_valid    <= 1'b0;
      raw_valid     <= 1'b0;
      decode_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      bank_valid    <= issue_valid;
      raw_valid     <= bank_valid;
      decode_valid  <= raw_valid;
      compare_valid <= decode_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      bank_pass <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bank_valid) begin
      raw_pass <= bank_pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (raw_valid) begin
      decode_pass <= raw_pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decode_valid) begin
      compare_pass <= decode_pass;
    end
  end

  // Lane control
  assign bank_bucket  = bank_pass.bucket;
  assign raw_load     = bank_valid & bank_pass.range_read;
  assign decode_load  = raw_valid & raw_pass.range_read;
  assign compare_load = decode_valid & decode_pass.range_read;
  assign page         = decode_pass.grant.header[HDR_PAGE_HI:HDR_PAGE_LO];
  assign partition    = decode_pass.grant.header[HDR_PART_HI:HDR_PART_LO];
  assign need_write   = decode_pass.grant.writeback | decode_pass.grant.header[HDR_WRITE_BIT];

  // ------------------------------------------------------------------------
  // Hit reduction
  // ------------------------------------------------------------------------

  always_comb begin
    lane_any           = 1'b0;
    lane_multi         = 1'b0;
    lane_owner         = 1'b0;
    lane_access        = 1'b0;
    lane_uncorrectable = 1'b0;
    lane_corrected     = 1'b0;
    for (int i = 0; i < W; i++) begin
      lane_multi         = lane_multi | (lane_any & lane_result[i].hit);
      lane_any           = lane_any | lane_result[i].hit;
      lane_owner         = lane_owner | lane_result[i].owner_mismatch;
      lane_access        = lane_access | lane_result[i].access_denied;
      lane_uncorrectable = lane_uncorrectable | lane_result[i].uncorrectable;
      lane_corrected     = lane_corrected | lane_result[i].corrected;
    end
    if (!compare_pass.range_read) begin
      lane_any           = 1'b0;
      lane_multi         = 1'b0;
      lane_owner         = 1'b0;
      lane_access        = 1'b0;
      lane_uncorrectable = 1'b0;
      lane_corrected     = 1'b0;
    end
  end

  // Earlier passes of the same header
  always_comb begin
    prior_any           = 1'b0;
    prior_multi         = 1'b0;
    prior_owner         = 1'b0;
    prior_access        = 1'b0;
    prior_uncorrectable = 1'b0;
    if (!compare_pass.first) begin
      prior_any           = held_any[compare_pass.grant.tag];
      prior_multi         = held_multi[compare_pass.grant.tag];
      prior_owner         = held_owner[compare_pass.grant.tag];
      prior_access        = held_access[compare_pass.grant.tag];
      prior_uncorrectable = held_uncorrectable[compare_pass.grant.tag];
    end
  end

  assign total_any           = prior_any | lane_any;
  assign total_multi         = prior_multi | lane_multi | (prior_any & lane_any);
  assign total_owner         = prior_owner | lane_owner;
  assign total_access        = prior_access | lane_access;
  assign total_uncorrectable = prior_uncorrectable | lane_uncorrectable;

  assign finish     = compare_valid & compare_pass.last;
  assign accumulate = compare_valid & !compare_pass.last;

  for (genvar t = 0; t < TAGS; t++) begin : g_held
    always_ff @(posedge gated_clk) begin
      if (accumulate && compare_pass.grant.tag == 1'(t)) begin
        held_any[t]           <= total_any;
        held_multi[t]         <= total_multi;
        held_owner[t]         <= total_owner;
        held_access[t]        <= total_access;
        held_uncorrectable[t] <= total_uncorrectable;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------

  always_comb begin
    if (compare_pass.segment_uncorrectable) begin
      reason = REASON_SEG_UE;
    end else if (compare_pass.segment_invalid) begin
      reason = REASON_SEGMENT;
    end else if (total_uncorrectable) begin
      reason = REASON_RANGE_UE;
    end else if (total_multi) begin
      reason = REASON_MULTI_HIT;
    end else if (!total_any) begin
      reason = REASON_NO_HIT;
    end else if (total_owner) begin
      reason = REASON_OWNER;
    end else if (total_access) begin
      reason = REASON_ACCESS;
    end else begin
      reason = REASON_PERMIT;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      decision_valid     <= 1'b0;
      pass_corrected     <= 1'b0;
      pass_uncorrectable <= 1'b0;
    end else begin
      decision_valid     <= finish;
      pass_corrected     <= compare_valid & (compare_pass.segment_corrected | lane_corrected);
      pass_uncorrectable <= compare_valid & (compare_pass.segment_uncorrectable | lane_uncorrectable);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      decision_permit <= !cfg_enable | (reason == REASON_PERMIT);
      decision_reason <= reason;
      decision_grant  <= compare_pass.grant;
    end
  end

  // Poison record
  assign decision_record = {
    decision_grant.port,
    decision_grant.header[HDR_PART_HI:HDR_PART_LO],
    decision_grant.header[HDR_ADDR_HI:HDR_ADDR_LO],
    decision_grant.header[HDR_TAG_HI:HDR_TAG_LO],
    decision_grant.header[HDR_SRC_HI:HDR_SRC_LO],
    decision_grant.writeback,
    decision_reason
  };

  // ------------------------------------------------------------------------
  // Home-agent register
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!early_reset_n) begin
      ha_valid <= 1'b0;
      ha_wb    <= 1'b0;
    end else begin
      ha_valid <= decision_valid & decision_permit & !decision_grant.probe;
      if (decision_valid && decision_permit && !decision_grant.probe) begin
        ha_wb <= decision_grant.writeback;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decision_valid && decision_permit && !decision_grant.probe) begin
      ha_hdr <= decision_grant.header;
    end
  end

  assign busy = bank_valid | raw_valid | decode_valid | compare_valid | decision_valid;

endmodule
