// ============================================================================
// mfw_tbl_ctl.sv : core side of the register file
// ============================================================================

module mfw_tbl_ctl
  import mfw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 axi_step,

  // Bus requests
  input  logic                                 request,
  input  logic                                 request_write,
  input  logic [4:0]                           request_word,
  input  logic [3:0]                           request_data,
  input  logic                                 request_strobe,
  input  logic                                 request_table,
  input  logic [2:0]                           request_op,
  input  logic [BUCKET_W-1:0]                  request_index,
  input  logic [NUM_SLICES-1:0]                request_slices,
  input  logic [RNG_CODE_W-1:0]                request_codeword,

  output logic                                 core_ready,
  output logic                                 core_busy,
  output logic                                 core_done,
  output logic                                 table_busy,
  output logic                                 block_idle,
  output logic [RNG_CODE_W-1:0]                result_data,
  output logic [1:0]                           result_status,
  output logic [1:0]                           result_resp,

  // Slices
  input  logic                                 datapath_empty,
  input  logic [NUM_SLICES-1:0]                slice_ready,
  input  logic [NUM_SLICES-1:0]                slice_idle,
  input  logic [NUM_SLICES-1:0]                tbl_done,
  input  logic [NUM_SLICES-1:0][RNG_CODE_W-1:0] tbl_rdata,
  input  logic [NUM_SLICES-1:0][1:0]           tbl_rstat,
  output logic [NUM_SLICES-1:0]                tbl_valid,
  output logic [2:0]                           tbl_op,
  output logic [BUCKET_W-1:0]                  tbl_index,
  output logic [RNG_CODE_W-1:0]                tbl_wdata,
  output logic [NUM_SLICES-1:0]                cfg_enable,
  output logic [1:0]                           cfg_gran,
  output logic                                 cfg_fold,
  output logic                                 slices_ready,

  // Violation log
  input  logic [LOG_COUNT_W-1:0]               log_count,
  input  logic [LOG_OVERFLOW_W-1:0]            log_overflow,
  input  logic [RSP_W-1:0]                     log_hdr,
  input  logic [PART_W-1:0]                    log_partition,
  input  logic [SLICE_INDEX_W-1:0]             log_slice,
  input  logic [PORT_INDEX_W-1:0]              log_port,
  output logic                                 log_pop,
  output logic                                 log_clear
);

  localparam int ACTIVITY_DEPTH = 8;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DONE
  } state_t;

  // Slice-side registers
  logic [NUM_SLICES-1:0]                  slice_ready_q;
  logic [NUM_SLICES-1:0]                  slice_idle_q;
  logic [NUM_SLICES-1:0]                  tbl_done_q;
  logic [NUM_SLICES-1:0][RNG_CODE_W-1:0]  tbl_rdata_q;
  logic [NUM_SLICES-1:0][1:0]             tbl_rstat_q;
  logic [NUM_SLICES-1:0]                  tbl_valid_q;
  logic [2:0]                             tbl_op_q;
  logic [BUCKET_W-1:0]                    tbl_index_q;
  logic [RNG_CODE_W-1:0]                  tbl_wdata_q;
  logic                                   slices_ready_q;

  // Configuration
  logic [NUM_SLICES-1:0]                  cfg_enable_q;
  logic [1:0]                             cfg_gran_q;
  logic                                   cfg_fold_q;

  // Idle detection
  logic [ACTIVITY_DEPTH-1:0]              activity_q;
  logic                                   idle_now;

  // Sequencer
  state_t                                 state_q;
  logic                                   reset_pending_q;
  logic                                   step_reset;
  logic                                   core_ready_q;
  logic                                   block_idle_q;
  logic                                   start;
  logic                                   start_table;
  logic                                   ctrl_write;
  logic                                   log_write;
  logic [NUM_SLICES-1:0]                  pending_q;
  logic                                   read_op_q;
  logic [AXI_DATA_W-1:0]                  read_value;
  logic [RNG_CODE_W-1:0]                  slice_result;
  logic [1:0]                             slice_status;
  logic [RNG_CODE_W-1:0]                  result_data_q;
  logic [1:0]                             result_status_q;
  logic [1:0]                             result_resp_q;
  logic                                   log_pop_q;
  logic                                   log_clear_q;

  // ---------------------------------------------------------------------------
  // Slice inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready_q  <= '0;
      slice_idle_q   <= '0;
      tbl_done_q     <= '0;
      slices_ready_q <= 1'b0;
    end else begin
      slice_ready_q  <= slice_ready;
      slice_idle_q   <= slice_idle;
      tbl_done_q     <= tbl_done;
      slices_ready_q <= &slice_ready_q;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_read_back
    always_ff @(posedge clk) begin
      if (tbl_done[s]) begin
        tbl_rdata_q[s] <= tbl_rdata[s];
        tbl_rstat_q[s] <= tbl_rstat[s];
      end
    end
  end

  assign slices_ready = slices_ready_q;

  // ---------------------------------------------------------------------------
  // Idle detection
  // ---------------------------------------------------------------------------

  // Headers leaving the crossbar take a few cycles to show in slice_idle,
  // so the top's ingress and crossbar registers must have been empty for
  // the last eight cycles as well. The check is made at the edge where a
  // CTRL write takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity_q <= '1;
    end else begin
      activity_q <= {activity_q[ACTIVITY_DEPTH-2:0], ~datapath_empty};
    end
  end

  assign idle_now = datapath_empty & ~|activity_q & &slice_idle_q;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // Registers read by the AXI domain change only at the end of a step. A
  // core reset shorter than a step is remembered until the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending_q <= 1'b1;
    end else if (axi_step) begin
      reset_pending_q <= 1'b0;
    end
  end

  assign step_reset  = ~rst_n | reset_pending_q;
  assign start       = axi_step & ~step_reset & (state_q == STATE_IDLE) & request & core_ready_q;
  assign start_table = start & request_write & (request_word == WORD_TBL_CMD) & request_table;
  assign ctrl_write  = start & request_write & (request_word == WORD_CTRL);
  assign log_write   = start & request_write & (request_word == WORD_LOG_CTRL) & request_strobe;

  always_ff @(posedge clk) begin
    if (axi_step) begin
      if (step_reset) begin
        state_q      <= STATE_IDLE;
        core_ready_q <= 1'b0;
        block_idle_q <= 1'b0;
      end else begin
        core_ready_q <= slices_ready_q;
        block_idle_q <= idle_now & slices_ready_q;
        case (state_q)
          STATE_IDLE: begin
            if (start) begin
              state_q <= start_table ? STATE_RUN : STATE_DONE;
            end
          end
          STATE_RUN: begin
            if (pending_q == '0) begin
              state_q <= request ? STATE_DONE : STATE_IDLE;
            end
          end
          default: begin
            if (!request) begin
              state_q <= STATE_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign core_ready = core_ready_q;
  assign core_busy  = (state_q != STATE_IDLE);
  assign core_done  = (state_q == STATE_DONE);
  assign table_busy = (state_q == STATE_RUN);
  assign block_idle = block_idle_q;

  // Slices still to answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      read_op_q <= 1'b0;
    end else if (start_table) begin
      pending_q <= request_slices;
      read_op_q <= (request_op != TBL_WRITE_SEG) & (request_op != TBL_WRITE_RANGE);
    end else begin
      pending_q <= pending_q & ~tbl_done_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Table bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid_q <= '0;
    end else begin
      tbl_valid_q <= request_slices & {NUM_SLICES{start_table}};
    end
  end

  // Held for the whole operation
  always_ff @(posedge clk) begin
    if (start_table) begin
      tbl_op_q    <= request_op;
      tbl_index_q <= request_index;
      tbl_wdata_q <= request_codeword;
    end
  end

  assign tbl_valid = tbl_valid_q;
  assign tbl_op    = tbl_op_q;
  assign tbl_index = tbl_index_q;
  assign tbl_wdata = tbl_wdata_q;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  always_comb begin
    case (request_word)
      WORD_CTRL:       read_value = {28'b0, cfg_fold_q, cfg_gran_q, cfg_enable_q[0]};
      WORD_LOG_STATUS: read_value = {log_overflow, 11'b0, log_count};
      WORD_LOG_DATA0:  read_value = log_hdr[31:0];
      WORD_LOG_DATA1:  read_value = log_hdr[63:32];
      WORD_LOG_DATA2:  read_value = {18'b0, log_port, 1'b0, log_slice, 2'b0, log_partition};
      default:         read_value = '0;
    endcase
  end

  always_comb begin
    slice_result = '0;
    slice_status = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_result = slice_result | (tbl_rdata_q[s] & {RNG_CODE_W{tbl_done_q[s] & pending_q[s]}});
      slice_status = slice_status | (tbl_rstat_q[s] & {2{tbl_done_q[s] & pending_q[s]}});
    end
  end

  // Register reads complete at the start step, table reads while running
  always_ff @(posedge clk) begin
    if (start) begin
      result_data_q   <= {{(RNG_CODE_W - AXI_DATA_W){1'b0}}, read_value};
      result_status_q <= 2'b00;
      result_resp_q   <= (ctrl_write & ~idle_now) ? RESP_SLVERR : RESP_OKAY;
    end else if (read_op_q && (tbl_done_q & pending_q) != '0) begin
      result_data_q   <= slice_result;
      result_status_q <= slice_status;
    end
  end

  assign result_data   = result_data_q;
  assign result_status = result_status_q;
  assign result_resp   = result_resp_q;

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  // Written only while the whole block is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable_q <= '1;
      cfg_gran_q   <= 2'd0;
      cfg_fold_q   <= 1'b0;
    end else if (ctrl_write && idle_now && request_strobe) begin
      cfg_enable_q <= {NUM_SLICES{request_data[0]}};
      cfg_gran_q   <= request_data[2:1];
      cfg_fold_q   <= request_data[3];
    end
  end

  assign cfg_enable = cfg_enable_q;
  assign cfg_gran   = cfg_gran_q;
  assign cfg_fold   = cfg_fold_q;

  // ---------------------------------------------------------------------------
  // Log control pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_pop_q   <= 1'b0;
      log_clear_q <= 1'b0;
    end else begin
      log_pop_q   <= log_write & request_data[0];
      log_clear_q <= log_write & request_data[1];
    end
  end

  assign log_pop   = log_pop_q;
  assign log_clear = log_clear_q;

endmodule
