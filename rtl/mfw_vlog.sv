// ============================================================================
// mfw_vlog.sv : violation log, overflow count and interrupt
// ============================================================================

module mfw_vlog
  import mfw_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [NUM_PORTS-1:0]                    rsp_valid,
  input  logic [NUM_PORTS-1:0][RSP_W-1:0]         rsp_hdr,
  input  logic [NUM_PORTS-1:0][PART_W-1:0]        rsp_partition,
  input  logic [NUM_PORTS-1:0][SLICE_INDEX_W-1:0] rsp_slice,

  input  logic                                    log_pop,
  input  logic                                    log_clear,
  output logic [LOG_COUNT_W-1:0]                  log_count,
  output logic [LOG_OVERFLOW_W-1:0]               log_overflow,
  output logic [RSP_W-1:0]                        log_hdr,
  output logic [PART_W-1:0]                       log_partition,
  output logic [SLICE_INDEX_W-1:0]                log_slice,
  output logic [PORT_INDEX_W-1:0]                 log_port,

  input  logic                                    axi_clk,
  input  logic                                    axi_rst_n,
  input  logic                                    axi_step,
  input  logic                                    axi_outputs_on,
  input  logic                                    irq_enable,
  output logic                                    irq_violation
);

  localparam int ENTRY_W = PORT_INDEX_W + SLICE_INDEX_W + PART_W + RSP_W;

  logic [ENTRY_W-1:0]        entry_q [LOG_DEPTH];
  logic [ENTRY_W-1:0]        new_entry [NUM_PORTS];
  logic [ENTRY_W-1:0]        head_entry;
  logic [LOG_PTR_W-1:0]      head_q;
  logic [LOG_PTR_W-1:0]      tail_q;
  logic [LOG_COUNT_W-1:0]    count_q;
  logic [LOG_OVERFLOW_W-1:0] overflow_q;
  logic [LOG_OVERFLOW_W-1:0] overflow_base;
  logic [LOG_OVERFLOW_W:0]   overflow_sum;

  logic                      pop_now;
  logic [NUM_PORTS-1:0]      room;
  logic [2:0]                position [NUM_PORTS];
  logic [2:0]                arrivals;
  logic [NUM_PORTS-1:0]      accept;
  logic [2:0]                accepted;
  logic [2:0]                dropped;
  logic [LOG_PTR_W-1:0]      slot [NUM_PORTS];
  logic [NUM_PORTS-1:0]      lane_valid;
  logic [LOG_PTR_W-1:0]      lane_slot [NUM_PORTS];
  logic [ENTRY_W-1:0]        lane_entry [NUM_PORTS];

  logic                      nonempty_step_q;
  logic                      irq_q;

  // ---------------------------------------------------------------------------
  // Arrivals in port order
  // ---------------------------------------------------------------------------

  // A pop in the same cycle frees its slot for the arrivals
  assign pop_now = log_pop & (count_q != '0);

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      room[k] = (count_q < LOG_COUNT_W'(LOG_DEPTH - k)) | (pop_now & (count_q == LOG_COUNT_W'(LOG_DEPTH - k)));
    end
  end

  always_comb begin
    arrivals = '0;
    accepted = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      position[p] = arrivals;
      accept[p]   = rsp_valid[p] & room[position[p][1:0]];
      arrivals    = arrivals + 3'(rsp_valid[p]);
      accepted    = accepted + 3'(accept[p]);
      new_entry[p] = {PORT_INDEX_W'(p), rsp_slice[p], rsp_partition[p], rsp_hdr[p]};
    end
    dropped = arrivals - accepted;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Arrivals of one cycle fill consecutive slots, so each lands in its own
  // lane (slot mod 4) and an entry needs no data select of its own
  always_comb begin
    lane_valid = '0;
    for (int j = 0; j < NUM_PORTS; j++) begin
      lane_slot[j]  = '0;
      lane_entry[j] = '0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot[p] = tail_q + LOG_PTR_W'(position[p]);
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (accept[p] && slot[p][1:0] == 2'(j)) begin
          lane_valid[j] = 1'b1;
          lane_slot[j]  = lane_slot[j] | slot[p];
          lane_entry[j] = lane_entry[j] | new_entry[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOG_DEPTH; i++) begin
      if (lane_valid[i % NUM_PORTS] && lane_slot[i % NUM_PORTS] == LOG_PTR_W'(i)) begin
        entry_q[i] <= lane_entry[i % NUM_PORTS];
      end
    end
  end

  // Pointers, count, overflow
  assign overflow_base = log_clear ? '0 : overflow_q;
  assign overflow_sum  = {1'b0, overflow_base} + (LOG_OVERFLOW_W + 1)'(dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q     <= '0;
      tail_q     <= '0;
      count_q    <= '0;
      overflow_q <= '0;
    end else begin
      head_q     <= head_q + LOG_PTR_W'(pop_now);
      tail_q     <= tail_q + LOG_PTR_W'(accepted);
      count_q    <= count_q - LOG_COUNT_W'(pop_now) + LOG_COUNT_W'(accepted);
      overflow_q <= overflow_sum[LOG_OVERFLOW_W] ? '1 : overflow_sum[LOG_OVERFLOW_W-1:0];
    end
  end

  // Oldest entry, zero when the log is empty
  assign head_entry    = entry_q[head_q] & {ENTRY_W{count_q != '0}};
  assign log_count     = count_q;
  assign log_overflow  = overflow_q;
  assign log_hdr       = head_entry[RSP_W-1:0];
  assign log_partition = head_entry[RSP_W +: PART_W];
  assign log_slice     = head_entry[RSP_W + PART_W +: SLICE_INDEX_W];
  assign log_port      = head_entry[RSP_W + PART_W + SLICE_INDEX_W +: PORT_INDEX_W];

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // Loaded at falling edges of axi_clk only, for the AXI-side register
  always_ff @(posedge clk) begin
    if (axi_step) begin
      nonempty_step_q <= (count_q != '0);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_enable & nonempty_step_q;
    end
  end

  assign irq_violation = irq_q & axi_outputs_on;

endmodule
