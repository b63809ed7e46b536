// ============================================================================
// mfw_secded_syndrome.sv : extended Hamming syndrome and parity
// ============================================================================

module mfw_secded_syndrome
  import mfw_pkg::*;
#(
  parameter  int DATA_WIDTH  = SEG_DATA_W,
  localparam int CHECK_WIDTH = secded_checks(DATA_WIDTH),
  localparam int CODE_WIDTH  = DATA_WIDTH + CHECK_WIDTH + 1
) (
  input  logic [CODE_WIDTH-1:0]  codeword,
  output logic [CHECK_WIDTH-1:0] syndrome,
  output logic                   parity_error
);

  logic [DATA_WIDTH-1:0]  stored_data;
  logic [CHECK_WIDTH-1:0] stored_check;

  assign stored_data  = codeword[DATA_WIDTH-1:0];
  assign stored_check = codeword[CODE_WIDTH-2:DATA_WIDTH];

  // Recomputed checks against the stored ones
  for (genvar j = 0; j < CHECK_WIDTH; j++) begin : g_syndrome
    logic [DATA_WIDTH-1:0] mask;

    for (genvar d = 0; d < DATA_WIDTH; d++) begin : g_mask
      localparam int POSITION = secded_position(d);
      assign mask[d] = 1'((POSITION >> j) & 1);
    end

    assign syndrome[j] = stored_check[j] ^ (^(stored_data & mask));
  end

  // Overall parity
  assign parity_error = ^codeword;

endmodule
