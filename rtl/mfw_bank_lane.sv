// ============================================================================
// mfw_bank_lane.sv : range entry decode and compare for one lane
// ============================================================================

module mfw_bank_lane
  import mfw_pkg::*;
(
  input  logic                  gated_clk,

  // Raw bank data
  input  logic                  raw_load,
  input  logic [RNG_CODE_W-1:0] bank_data,

  // Table read-back
  input  logic                  table_load,
  input  logic                  readback_select,
  input  logic [RNG_CODE_W-1:0] readback_in,
  output logic [RNG_CODE_W-1:0] readback_out,

  // Decode stage
  input  logic                  decode_load,

  // Compare stage
  input  logic                  compare_load,
  input  logic [PAGE_W-1:0]     page,
  input  logic [PART_W-1:0]     partition,
  input  logic                  need_write,

  output lane_result_t          result
);

  localparam int CHECK_W = RNG_CODE_W - RNG_DATA_W - 1;

  logic [RNG_CODE_W-1:0] raw;
  logic [RNG_DATA_W-1:0] decoded;
  logic                  decoded_corrected;
  logic                  decoded_uncorrectable;
  logic [RNG_DATA_W-1:0] entry;
  logic                  entry_corrected;
  logic                  entry_uncorrectable;

  logic [PAGE_W-1:0]     base;
  logic [PAGE_W-1:0]     limit;
  logic [PART_W-1:0]     owner;
  logic                  hit;

  // Raw data beside the bank
  // The bank's read leaves no time for the syndrome at the far lanes, so the
  // whole codeword is registered and decoded in the next stage. A table read
  // of the bank loads the same register while the pipeline is empty.
  always_ff @(posedge gated_clk) begin
    if (raw_load || table_load) begin
      raw <= bank_data;
    end
  end

  // Read-back chain
  // Each lane adds its codeword when selected, so only one codeword's width
  // runs along the banks.
  assign readback_out = readback_in | (raw & {RNG_CODE_W{readback_select}});

  // Decode
  mfw_secded_decoder #(
    .DATA_WIDTH (RNG_DATA_W)
  ) u_decoder (
    .codeword      (raw),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge gated_clk) begin
    if (decode_load) begin
      entry               <= decoded;
      entry_corrected     <= decoded_corrected;
      entry_uncorrectable <= decoded_uncorrectable;
    end
  end

  // Compare
  assign base  = entry[RNG_BASE_HI:RNG_BASE_LO];
  assign limit = entry[RNG_LIMIT_HI:RNG_LIMIT_LO];
  assign owner = entry[RNG_OWNER_HI:RNG_OWNER_LO];
  assign hit   = entry[RNG_VALID_BIT] & (base <= page) & (page <= limit);

  always_ff @(posedge gated_clk) begin
    if (compare_load) begin
      result.hit            <= hit;
      result.owner_mismatch <= hit & (owner != partition);
      result.access_denied  <= hit & !(need_write ? entry[RNG_WRITE_BIT] : entry[RNG_READ_BIT]);
      result.uncorrectable  <= entry_uncorrectable;
      result.corrected      <= entry_corrected;
    end
  end

endmodule
