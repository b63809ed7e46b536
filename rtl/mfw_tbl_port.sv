// ============================================================================
// mfw_tbl_port.sv : table writes, read-back, clearing walk, error counts
// ============================================================================

module mfw_tbl_port
  import mfw_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  reset_n,
  input  logic                  early_reset_n,

  // Table bus
  input  logic                  tbl_valid,
  input  logic [2:0]            tbl_op,
  input  logic [9:0]            tbl_index,
  input  logic [63:0]           tbl_wdata,
  output logic                  tbl_done,
  output logic [63:0]           tbl_rdata,
  output logic [1:0]            tbl_rstat,

  // Arbiter
  output logic                  table_pending,
  input  logic                  table_grant,
  output logic                  clear_checked,
  output logic                  ready,

  // Error counts
  input  logic                  pass_corrected,
  input  logic                  pass_uncorrectable,

  // Segment table
  output logic                  segment_owned,
  output logic                  segment_enable,
  output logic                  segment_write,
  output logic [7:0]            segment_address,
  output logic [SEG_CODE_W-1:0] segment_data,
  input  logic [SEG_CODE_W-1:0] segment_codeword,

  // Range banks
  output logic [NUM_BANKS-1:0]  bank_enable,
  output logic                  bank_write,
  output logic [BANK_ROW_W-1:0] bank_address,
  output logic [RNG_CODE_W-1:0] bank_data,
  output logic [NUM_BANKS-1:0]  bank_capture,
  output logic [NUM_BANKS-1:0]  readback_select,
  input  logic [RNG_CODE_W-1:0] bank_readback,

  output logic                  busy
);

  logic                  pending;
  logic [2:0]            pending_op;
  logic [9:0]            pending_index;
  logic [63:0]           pending_data;

  logic                  walking;
  logic [7:0]            walk_row;

  localparam int SEG_CHECK_W = SEG_CODE_W - SEG_DATA_W - 1;
  localparam int RNG_CHECK_W = RNG_CODE_W - RNG_DATA_W - 1;

  logic                   access_valid;
  logic [2:0]             access_op;
  logic [2:0]             access_bank;
  logic                   access_range;
  logic                   capture_valid;
  logic [2:0]             capture_op;
  logic                   capture_segment_op;
  logic [SEG_CODE_W-1:0]  capture_segment;
  logic [RNG_CODE_W-1:0]  capture_codeword;
  logic                   check_valid;
  logic [2:0]             check_op;
  logic [RNG_CODE_W-1:0]  check_codeword;
  logic [SEG_CHECK_W-1:0] check_segment_syndrome;
  logic                   check_segment_parity_error;
  logic [RNG_CHECK_W-1:0] check_range_syndrome;
  logic                   check_range_parity_error;

  logic                   segment_op;
  logic                   range_op;
  logic                   write_op;
  logic [SEG_CHECK_W-1:0] segment_syndrome;
  logic                   segment_parity_error;
  logic [RNG_CHECK_W-1:0] range_syndrome;
  logic                   range_parity_error;
  logic [SEG_DATA_W-1:0]  segment_payload;
  logic                   segment_corrected;
  logic                   segment_uncorrectable;
  logic [RNG_DATA_W-1:0]  range_payload;
  logic                   range_corrected;
  logic                   range_uncorrectable;

  logic [COUNTER_W-1:0]  corrected_count;
  logic [COUNTER_W-1:0]  uncorrectable_count;

  // ------------------------------------------------------------------------
  // Operation register (ungated)
  // ------------------------------------------------------------------------

  // The pulse can arrive while the slice clock is stopped, so the operation
  // is held on the free-running branch until its grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (tbl_valid) begin
      pending <= 1'b1;
    end else if (table_grant) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      pending_op    <= tbl_op;
      pending_index <= tbl_index;
      pending_data  <= tbl_wdata;
    end
  end

  assign table_pending = pending;

  assign segment_op = (pending_op == TBL_WRITE_SEG) | (pending_op == TBL_READ_SEG)
                    | (pending_op == TBL_READ_SEG_RAW);
  assign range_op   = (pending_op == TBL_WRITE_RANGE) | (pending_op == TBL_READ_RANGE)
                    | (pending_op == TBL_READ_RANGE_RAW);
  assign write_op   = (pending_op == TBL_WRITE_SEG) | (pending_op == TBL_WRITE_RANGE);

  assign clear_checked = table_grant & write_op;

  // ------------------------------------------------------------------------
  // Clearing walk
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      walking  <= 1'b1;
      walk_row <= '0;
    end else if (walking) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'hFF) begin
        walking <= 1'b0;
      end
    end
  end

  // Ready sits on the free-running clock, so that a reset clears it even
  // while the slice clock is stopped.
  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      ready <= 1'b0;
    end else if (walking && walk_row == 8'hFF) begin
      ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Table access
  // ------------------------------------------------------------------------

  // The walk writes all-zero codewords, which decode as clean, invalid entries.
  assign segment_owned   = walking | pending;
  assign segment_enable  = walking | (table_grant & segment_op);
  assign segment_write   = walking | (table_grant & (pending_op == TBL_WRITE_SEG));
  assign segment_address = walking ? walk_row : pending_index[7:0];
  assign segment_data    = walking ? '0 : pending_data[SEG_CODE_W-1:0];

  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_bank
    assign bank_enable[j] = (walking & !walk_row[7])
                          | (table_grant & range_op & (pending_index[2:0] == 3'(j)));
  end

  assign bank_write   = walking | (pending_op == TBL_WRITE_RANGE);
  assign bank_address = walking ? walk_row[BANK_ROW_W-1:0] : pending_index[9:3];
  assign bank_data    = walking ? '0 : pending_data;

  // ------------------------------------------------------------------------
  // Read-back
  // ------------------------------------------------------------------------

  // Capture, syndrome and correction take one stage each, so every operation
  // completes three cycles after its grant.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      access_valid  <= 1'b0;
      capture_valid <= 1'b0;
      check_valid   <= 1'b0;
    end else begin
      access_valid  <= table_grant;
      capture_valid <= access_valid;
      check_valid   <= capture_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!early_reset_n) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= check_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_grant) begin
      access_op   <= pending_op;
      access_bank <= pending_index[2:0];
    end
  end

  // A range read is captured in its lane's raw register, beside the bank,
  // and read back along the lanes' chain.
  assign access_range = (access_op == TBL_READ_RANGE) | (access_op == TBL_READ_RANGE_RAW);

  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_capture
    assign bank_capture[j] = access_valid & access_range & (access_bank == 3'(j));
  end

  always_ff @(posedge gated_clk) begin
    if (access_valid) begin
      capture_op         <= access_op;
      capture_segment_op <= (access_op == TBL_READ_SEG) | (access_op == TBL_READ_SEG_RAW);
      readback_select    <= bank_capture;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_valid) begin
      capture_segment <= segment_codeword;
    end
  end

  assign capture_codeword = capture_segment_op ? RNG_CODE_W'(capture_segment) : bank_readback;

  mfw_secded_syndrome #(
    .DATA_WIDTH (SEG_DATA_W)
  ) u_segment_syndrome (
    .codeword     (capture_codeword[SEG_CODE_W-1:0]),
    .syndrome     (segment_syndrome),
    .parity_error (segment_parity_error)
  );

  mfw_secded_syndrome #(
    .DATA_WIDTH (RNG_DATA_W)
  ) u_range_syndrome (
    .codeword     (capture_codeword),
    .syndrome     (range_syndrome),
    .parity_error (range_parity_error)
  );

  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      check_op                   <= capture_op;
      check_codeword             <= capture_codeword;
      check_segment_syndrome     <= segment_syndrome;
      check_segment_parity_error <= segment_parity_error;
      check_range_syndrome       <= range_syndrome;
      check_range_parity_error   <= range_parity_error;
    end
  end

  mfw_secded_correct #(
    .DATA_WIDTH (SEG_DATA_W)
  ) u_segment_correct (
    .stored_data   (check_codeword[SEG_DATA_W-1:0]),
    .syndrome      (check_segment_syndrome),
    .parity_error  (check_segment_parity_error),
    .data          (segment_payload),
    .corrected     (segment_corrected),
    .uncorrectable (segment_uncorrectable)
  );

  mfw_secded_correct #(
    .DATA_WIDTH (RNG_DATA_W)
  ) u_range_correct (
    .stored_data   (check_codeword[RNG_DATA_W-1:0]),
    .syndrome      (check_range_syndrome),
    .parity_error  (check_range_parity_error),
    .data          (range_payload),
    .corrected     (range_corrected),
    .uncorrectable (range_uncorrectable)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      tbl_rstat <= '0;
    end else if (check_valid) begin
      case (check_op)
        TBL_READ_SEG, TBL_READ_SEG_RAW: begin
          tbl_rstat <= {segment_uncorrectable, segment_corrected};
        end
        TBL_READ_RANGE, TBL_READ_RANGE_RAW: begin
          tbl_rstat <= {range_uncorrectable, range_corrected};
        end
        default: begin
          tbl_rstat <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (check_valid) begin
      case (check_op)
        TBL_READ_SEG: begin
          tbl_rdata <= 64'(segment_payload);
        end
        TBL_READ_SEG_RAW: begin
          tbl_rdata <= 64'(check_codeword[SEG_CODE_W-1:0]);
        end
        TBL_READ_RANGE: begin
          tbl_rdata <= 64'(range_payload);
        end
        TBL_READ_RANGE_RAW: begin
          tbl_rdata <= check_codeword;
        end
        TBL_READ_COUNTERS: begin
          tbl_rdata <= {32'b0, uncorrectable_count, corrected_count};
        end
        default: begin
          tbl_rdata <= '0;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Error counters
  // ------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (pass_corrected && corrected_count != '1) begin
        corrected_count <= corrected_count + 1'b1;
      end
      if (pass_uncorrectable && uncorrectable_count != '1) begin
        uncorrectable_count <= uncorrectable_count + 1'b1;
      end
    end
  end

  assign busy = walking | access_valid | capture_valid | check_valid | tbl_done;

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
      assert (!(tbl_valid && pending));
    end
  end

endmodule
