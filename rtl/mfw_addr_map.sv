// ============================================================================
// mfw_addr_map.sv : line address to slice index
// ============================================================================

module mfw_addr_map
  import mfw_pkg::*;
(
  input  logic [HDR_ADDR_HI-HDR_ADDR_LO:0] line_address,
  input  logic [1:0]                       gran,
  input  logic                             fold,
  output logic [SLICE_INDEX_W-1:0]         slice
);

  localparam int LINE_W   = HDR_ADDR_HI - HDR_ADDR_LO + 1;
  localparam int FOLD_MAX = 12;

  // Physical address, zero below bit 6 and above bit 43
  logic [63:0]              address;
  logic [SLICE_INDEX_W-1:0] candidate [4];

  assign address = {{(64 - LINE_W - 6){1'b0}}, line_address, 6'b0};

  // One candidate per granularity, g = 6 + 2 * gran
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      candidate[m] = address[6 + 2 * m +: 3];
      for (int k = 1; k <= FOLD_MAX; k++) begin
        candidate[m] = candidate[m] ^ (address[6 + 2 * m + 3 * k +: 3] & {3{fold}});
      end
    end
  end

  assign slice = candidate[gran];

endmodule
