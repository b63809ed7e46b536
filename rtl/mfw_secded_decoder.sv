// ============================================================================
// mfw_secded_decoder.sv : extended Hamming check and correction
// ============================================================================

module mfw_secded_decoder
  import mfw_pkg::*;
#(
  parameter  int DATA_WIDTH  = SEG_DATA_W,
  localparam int CHECK_WIDTH = secded_checks(DATA_WIDTH),
  localparam int CODE_WIDTH  = DATA_WIDTH + CHECK_WIDTH + 1
) (
  input  logic [CODE_WIDTH-1:0] codeword,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   parity_error;

  mfw_secded_syndrome #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_syndrome (
    .codeword     (codeword),
    .syndrome     (syndrome),
    .parity_error (parity_error)
  );

  mfw_secded_correct #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_correct (
    .stored_data   (codeword[DATA_WIDTH-1:0]),
    .syndrome      (syndrome),
    .parity_error  (parity_error),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule
