// ============================================================================
// mfw_seg_lookup.sv : segment entry check and bucket row address
// ============================================================================

module mfw_seg_lookup
  import mfw_pkg::*;
(
  input  logic                  gated_clk,
  input  logic                  reset_n,

  // Segment table read data
  input  logic [SEG_CODE_W-1:0] segment_codeword,

  // First passes from the grant stage, further passes from the arbiter
  input  logic                  grant_valid,
  input  slice_grant_t          grant_stage,
  input  logic                  pass_grant,
  input  slice_pass_t           pass,

  // Segment stage
  output logic                  issue_valid,
  output slice_pass_t           issue,
  output logic [1:0]            issue_count,
  output logic                  issue_multi,

  // Bank reads
  output logic [NUM_BANKS-1:0]  bank_read,
  output logic [BANK_ROW_W-1:0] bank_row [NUM_BANKS]
);

  logic [SEG_DATA_W-1:0] entry;
  logic                  entry_corrected;
  logic                  entry_uncorrectable;

  slice_grant_t          stage_grant;
  logic [BUCKET_W-1:0]   stage_bucket;
  logic                  stage_first;
  logic                  stage_last;
  logic                  stage_valid_entry;
  logic [1:0]            stage_count;
  logic                  stage_corrected;
  logic                  stage_uncorrectable;
  logic                  segment_usable;

  localparam logic [NUM_BANKS-1:0] LANES = NUM_BANKS'((1 << W) - 1);

  logic [BUCKET_W-1:0]   base;
  logic [2:0]            base_bank;
  logic [BANK_ROW_W-1:0] base_row;

  // Check and correction
  mfw_secded_decoder #(
    .DATA_WIDTH (SEG_DATA_W)
  ) u_decoder (
    .codeword      (segment_codeword),
    .data          (entry),
    .corrected     (entry_corrected),
    .uncorrectable (entry_uncorrectable)
  );

  // Segment stage register
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_valid | pass_grant;
    end
  end

  // Only the corrected entry is registered because the SRAM read takes a
  // third of the cycle; its flags are formed in the next stage.
  always_ff @(posedge gated_clk) begin
    if (grant_valid) begin
      stage_grant         <= grant_stage;
      stage_bucket        <= BUCKET_W'(entry[SEG_BUCKET_HI:SEG_BUCKET_LO]);
      stage_first         <= 1'b1;
      stage_last          <= 1'b1;
      stage_valid_entry   <= entry[SEG_VALID_BIT];
      stage_count         <= entry[SEG_COUNT_HI:SEG_COUNT_LO];
      stage_corrected     <= entry_corrected;
      stage_uncorrectable <= entry_uncorrectable;
    end else if (pass_grant) begin
      stage_grant         <= pass.grant;
      stage_bucket        <= pass.bucket;
      stage_first         <= 1'b0;
      stage_last          <= pass.last;
      stage_valid_entry   <= 1'b1;
      stage_count         <= 2'd1;
      stage_corrected     <= 1'b0;
      stage_uncorrectable <= 1'b0;
    end
  end

  // Pass record
  // A segment that denies makes a single pass that reads no bank.
  assign segment_usable = !stage_uncorrectable & stage_valid_entry & (stage_count != '0);
  assign issue_multi    = issue_valid & stage_first & segment_usable & stage_count[1];
  assign issue_count    = stage_count;

  always_comb begin
    issue                       = '0;
    issue.grant                 = stage_grant;
    issue.bucket                = stage_bucket;
    issue.first                 = stage_first;
    issue.last                  = stage_first ? !(segment_usable & stage_count[1]) : stage_last;
    issue.range_read            = segment_usable;
    issue.segment_uncorrectable = stage_uncorrectable;
    issue.segment_invalid       = !stage_uncorrectable & !segment_usable;
    issue.segment_corrected     = stage_corrected;
  end

  // Bank rows
  // Lane i of bucket b reads entry b*W+i, so bank j holds lane (j - b*W) mod 8
  // at row (b*W) div 8, one row further for banks below the first lane's.
  assign base      = BUCKET_W'(stage_bucket * BUCKET_W'(W));
  assign base_bank = base[2:0];
  assign base_row  = base[BUCKET_W-1:3];

  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_bank
    logic       wrap;
    logic [2:0] lane;

    assign {wrap, lane} = 4'(j) - {1'b0, base_bank};
    assign bank_read[j] = issue_valid & segment_usable & LANES[lane];
    assign bank_row[j]  = base_row + BANK_ROW_W'(wrap);
  end

endmodule
