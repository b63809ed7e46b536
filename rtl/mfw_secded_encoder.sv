// ============================================================================
// mfw_secded_encoder.sv : extended Hamming check-bit generator
// ============================================================================

module mfw_secded_encoder
  import mfw_pkg::*;
#(
  parameter  int DATA_WIDTH  = SEG_DATA_W,
  localparam int CHECK_WIDTH = secded_checks(DATA_WIDTH),
  localparam int CODE_WIDTH  = DATA_WIDTH + CHECK_WIDTH + 1
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] codeword
);

  logic [CHECK_WIDTH-1:0] check;
  logic                   overall;

  // Hamming checks
  for (genvar j = 0; j < CHECK_WIDTH; j++) begin : g_check
    logic [DATA_WIDTH-1:0] mask;

    for (genvar d = 0; d < DATA_WIDTH; d++) begin : g_mask
      localparam int POSITION = secded_position(d);
      assign mask[d] = 1'((POSITION >> j) & 1);
    end

    assign check[j] = ^(data & mask);
  end

  // Overall parity
  assign overall = ^{check, data};

  assign codeword = {overall, check, data};

endmodule
