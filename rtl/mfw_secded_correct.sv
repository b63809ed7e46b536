// ============================================================================
// mfw_secded_correct.sv : extended Hamming single-error correction
// ============================================================================

module mfw_secded_correct
  import mfw_pkg::*;
#(
  parameter  int DATA_WIDTH  = SEG_DATA_W,
  localparam int CHECK_WIDTH = secded_checks(DATA_WIDTH)
) (
  input  logic [DATA_WIDTH-1:0]  stored_data,
  input  logic [CHECK_WIDTH-1:0] syndrome,
  input  logic                   parity_error,
  output logic [DATA_WIDTH-1:0]  data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  // A parity error with a syndrome naming a check bit or the overall bit
  // leaves the data as stored.
  for (genvar d = 0; d < DATA_WIDTH; d++) begin : g_correct
    localparam int POSITION = secded_position(d);
    assign data[d] = stored_data[d] ^ (parity_error & (syndrome == CHECK_WIDTH'(POSITION)));
  end

  assign corrected     = parity_error;
  assign uncorrectable = !parity_error & (syndrome != '0);

endmodule
