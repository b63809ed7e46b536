// ============================================================================
// mfw_arbiter.sv : slice grant, credits and further passes
// ============================================================================

module mfw_arbiter
  import mfw_pkg::*;
(
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     reset_n,

  // Home-agent credits
  input  logic                     ha_req_credit,
  input  logic                     ha_wb_credit,
  input  logic                     req_credit_return,
  input  logic                     wb_credit_return,

  // Queues
  output logic                     req_probe_mode,
  input  logic                     req_candidate_valid,
  input  logic [QUEUE_INDEX_W-1:0] req_candidate_slot,
  input  logic [HDR_W-1:0]         req_candidate_header,
  input  logic [1:0]               req_candidate_port,
  output logic                     req_grant,
  output logic                     wb_probe_mode,
  input  logic                     wb_candidate_valid,
  input  logic [QUEUE_INDEX_W-1:0] wb_candidate_slot,
  input  logic [HDR_W-1:0]         wb_candidate_header,
  input  logic [1:0]               wb_candidate_port,
  output logic                     wb_grant,

  // Poison reservations
  input  logic                     req_reservation_free,
  input  logic                     wb_reservation_free,

  // Table operations
  input  logic                     ready,
  input  logic                     table_pending,
  output logic                     table_grant,

  // Segment read
  output logic                     segment_read,
  output logic [7:0]               segment_address,

  // Grant stage
  output logic                     grant_valid,
  output slice_grant_t             grant_stage,

  // Segment stage
  input  logic                     issue_valid,
  input  slice_pass_t              issue,
  input  logic [1:0]               issue_count,
  input  logic                     issue_multi,
  input  logic                     pipeline_busy,

  // Further passes
  output logic                     pass_grant,
  output slice_pass_t              pass,

  output logic                     busy
);

  localparam int ENTRIES = 2;

  logic [1:0]             req_credit_stage;
  logic [1:0]             wb_credit_stage;
  logic [HA_CREDIT_W-1:0] req_credits;
  logic [HA_CREDIT_W-1:0] wb_credits;
  logic [HA_CREDIT_W-1:0] req_credit_sum;
  logic [HA_CREDIT_W-1:0] wb_credit_sum;
  logic                   req_take;
  logic                   wb_take;

  logic                   new_allowed;
  logic                   req_eligible;
  logic                   wb_eligible;
  logic                   new_grant;
  logic                   tag;

  logic                   entry_valid     [ENTRIES];
  slice_grant_t           entry_grant     [ENTRIES];
  logic [BUCKET_W-1:0]    entry_bucket    [ENTRIES];
  logic [1:0]             entry_remaining [ENTRIES];
  logic                   older_entry;
  logic                   other_entry;
  logic                   other_stays;

  logic [ENTRIES:0]       candidate;
  logic [ENTRIES:0]       candidate_wb;
  logic [ENTRIES-1:0]     in_class;
  logic                   class_wb;
  logic                   pass_pending;
  logic                   last_pass;
  logic                   pick_issue;
  logic                   pick_entry;
  logic                   pick_index;
  logic [ENTRIES-1:0]     take_entry;

  // ------------------------------------------------------------------------
  // Home-agent credits (ungated)
  // ------------------------------------------------------------------------

  // Two pulse stages without reset, so that a pulse sent in the first cycle
  // after reset is released reaches the counters once they count.
  always_ff @(posedge clk) begin
    req_credit_stage <= {req_credit_stage[0], ha_req_credit};
    wb_credit_stage  <= {wb_credit_stage[0], ha_wb_credit};
  end

  assign req_take = req_grant & !req_probe_mode;
  assign wb_take  = wb_grant & !wb_probe_mode;

  // The grant arrives late, so it only selects between two sums.
  assign req_credit_sum = req_credits + HA_CREDIT_W'(req_credit_stage[1]) + HA_CREDIT_W'(req_credit_return);
  assign wb_credit_sum  = wb_credits + HA_CREDIT_W'(wb_credit_stage[1]) + HA_CREDIT_W'(wb_credit_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credits <= '0;
      wb_credits  <= '0;
    end else begin
      req_credits <= req_take ? req_credit_sum - HA_CREDIT_W'(1) : req_credit_sum;
      wb_credits  <= wb_take ? wb_credit_sum - HA_CREDIT_W'(1) : wb_credit_sum;
    end
  end

  assign req_probe_mode = req_credits == '0;
  assign wb_probe_mode  = wb_credits == '0;

  // ------------------------------------------------------------------------
  // Further passes
  // ------------------------------------------------------------------------

  // Candidates: the two buffer entries and the header now in the segment
  // stage, which is always the youngest.
  assign candidate[0]    = entry_valid[0];
  assign candidate[1]    = entry_valid[1];
  assign candidate[2]    = issue_multi;
  assign candidate_wb[0] = entry_grant[0].writeback;
  assign candidate_wb[1] = entry_grant[1].writeback;
  assign candidate_wb[2] = issue.grant.writeback;

  assign pass_pending = |candidate;
  assign class_wb     = |(candidate & candidate_wb);
  assign in_class     = candidate[ENTRIES-1:0] & ~(candidate_wb[ENTRIES-1:0] ^ {ENTRIES{class_wb}});

  // Writebacks first, then the oldest header of the class
  always_comb begin
    pick_entry = 1'b1;
    if (in_class[0] && in_class[1]) begin
      pick_index = older_entry;
    end else if (in_class[0]) begin
      pick_index = 1'b0;
    end else if (in_class[1]) begin
      pick_index = 1'b1;
    end else begin
      pick_index = 1'b0;
      pick_entry = 1'b0;
    end
  end

  assign pick_issue = !pick_entry;

  // A pass goes to the bank slot after its grant, which a new header granted
  // one cycle earlier has booked.
  assign pass_grant = pass_pending & !grant_valid;

  // Only pass left, granted now
  assign last_pass = !grant_valid
                   & (  (candidate == 3'b100 & issue_count == 2'd2)
                      | (candidate == 3'b001 & entry_remaining[0] == 2'd1)
                      | (candidate == 3'b010 & entry_remaining[1] == 2'd1));

  always_comb begin
    pass            = '0;
    pass.range_read = 1'b1;
    if (pick_entry) begin
      pass.grant  = entry_grant[pick_index];
      pass.bucket = entry_bucket[pick_index];
      pass.last   = entry_remaining[pick_index] == 2'd1;
    end else begin
      pass.grant  = issue.grant;
      pass.bucket = issue.bucket + BUCKET_W'(1);
      pass.last   = issue_count == 2'd2;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_take
    assign take_entry[k] = pass_grant & pick_entry & (pick_index == 1'(k));
  end

  // Pass buffer
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic       allocate;
    logic [1:0] remaining_after;

    assign allocate        = issue_multi & (issue.grant.tag == 1'(k));
    assign remaining_after = issue_count - 2'd1 - 2'(pass_grant & pick_issue);

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        entry_valid[k] <= 1'b0;
      end else if (allocate) begin
        entry_valid[k] <= remaining_after != '0;
      end else if (take_entry[k]) begin
        entry_valid[k] <= entry_remaining[k] != 2'd1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (allocate) begin
        entry_grant[k]     <= issue.grant;
        entry_bucket[k]    <= issue.bucket + BUCKET_W'(1) + BUCKET_W'(pass_grant & pick_issue);
        entry_remaining[k] <= remaining_after;
      end else if (take_entry[k]) begin
        entry_bucket[k]    <= entry_bucket[k] + BUCKET_W'(1);
        entry_remaining[k] <= entry_remaining[k] - 2'd1;
      end
    end
  end

  // Age between the two entries
  // A new entry is the older one only if the other entry empties now.
  assign other_entry = !issue.grant.tag;
  assign other_stays = entry_valid[other_entry] & (!take_entry[other_entry] | entry_remaining[other_entry] != 2'd1);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      older_entry <= 1'b0;
    end else if (issue_multi) begin
      older_entry <= other_stays ? other_entry : issue.grant.tag;
    end
  end

  // ------------------------------------------------------------------------
  // New headers and table operations
  // ------------------------------------------------------------------------

  // A new header can follow the last pass into the next bank slot. Otherwise
  // none is granted while a pass waits or a table operation is pending, so at
  // most two headers are ever between passes and each sees one table version.
  assign new_allowed  = ready & !table_pending & (!pass_pending | last_pass);
  assign wb_eligible  = wb_candidate_valid & wb_reservation_free;
  assign req_eligible = req_candidate_valid & req_reservation_free;
  assign wb_grant     = new_allowed & wb_eligible;
  assign req_grant    = new_allowed & !wb_eligible & req_eligible;
  assign new_grant    = wb_grant | req_grant;

  assign table_grant = ready & table_pending & !grant_valid & !issue_valid & !pipeline_busy
                     & !entry_valid[0] & !entry_valid[1];

  assign segment_read    = new_grant;
  assign segment_address = wb_eligible ? wb_candidate_header[HDR_SEGMENT_HI:HDR_SEGMENT_LO]
                                       : req_candidate_header[HDR_SEGMENT_HI:HDR_SEGMENT_LO];

  // Grant stage
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      tag         <= 1'b0;
    end else begin
      grant_valid <= new_grant;
      tag         <= tag ^ new_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (new_grant) begin
      grant_stage.tag <= tag;
      if (wb_eligible) begin
        grant_stage.header    <= wb_candidate_header;
        grant_stage.port      <= wb_candidate_port;
        grant_stage.writeback <= 1'b1;
        grant_stage.probe     <= wb_probe_mode;
        grant_stage.slot      <= wb_candidate_slot;
      end else begin
        grant_stage.header    <= req_candidate_header;
        grant_stage.port      <= req_candidate_port;
        grant_stage.writeback <= 1'b0;
        grant_stage.probe     <= req_probe_mode;
        grant_stage.slot      <= req_candidate_slot;
      end
    end
  end

  assign busy = grant_valid | entry_valid[0] | entry_valid[1];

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

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(req_credit_sum < req_credits && !req_take));
      assert (!(wb_credit_sum < wb_credits && !wb_take));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_n && reset_seen) begin
      assert (!(issue_multi && entry_valid[issue.grant.tag]));
      assert (!(new_grant && table_grant));
    end
  end

endmodule
