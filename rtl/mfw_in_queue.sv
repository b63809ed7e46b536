// ============================================================================
// mfw_in_queue.sv : eight-slot header queue with age order
// ============================================================================

module mfw_in_queue
  import mfw_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     early_reset_n,

  // Crossbar side
  input  logic                     in_valid,
  input  logic [HDR_W-1:0]         in_header,
  input  logic [1:0]               in_port,
  output logic                     in_credit,

  // Arbiter side
  input  logic                     probe_mode,
  output logic                     candidate_valid,
  output logic [QUEUE_INDEX_W-1:0] candidate_slot,
  output logic [HDR_W-1:0]         candidate_header,
  output logic [1:0]               candidate_port,
  input  logic                     grant,
  input  logic                     clear_checked,

  // Probe verdicts
  input  logic                     verdict_valid,
  input  logic [QUEUE_INDEX_W-1:0] verdict_slot,
  input  logic                     verdict_permit,

  output logic                     occupied
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] checked;
  logic [DEPTH-1:0] in_flight;
  logic [HDR_W-1:0] header [DEPTH];
  logic [1:0]       port   [DEPTH];

  logic [DEPTH-1:0] older  [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] free_next;
  logic [DEPTH-1:0] free_if_idle;
  logic [DEPTH-1:0] free_if_write;
  logic [DEPTH-1:0] taken;
  logic [DEPTH-1:0] normal_set;
  logic [DEPTH-1:0] probe_set;
  logic [DEPTH-1:0] normal_pick;
  logic [DEPTH-1:0] probe_pick;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] verdict_select;
  logic             normal_ready;
  logic             probe_ready;
  logic             grant_normal;
  logic             grant_probe;
  logic             verdict_free;
  logic [1:0]       freed;
  logic [3:0]       owed;
  logic [3:0]       owed_next;

  // Age order
  // Bit (i, j) with i < j is kept in a register and means slot i arrived
  // ahead of slot j; the lower triangle is its complement.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_kept
        logic earlier;

        always_ff @(posedge clk) begin
          if (write_select[i]) begin
            earlier <= 1'b0;
          end else if (write_select[j]) begin
            earlier <= 1'b1;
          end
        end

        assign older[i][j] = earlier;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !g_row[j].g_column[i].g_kept.earlier;
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Oldest member of each set
  assign normal_set = valid;
  assign probe_set  = valid & ~checked & ~in_flight;

  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    logic [DEPTH-1:0] elder;

    for (genvar j = 0; j < DEPTH; j++) begin : g_elder
      assign elder[j] = older[j][i];
    end

    assign normal_pick[i] = normal_set[i] & ~|(normal_set & elder);
    assign probe_pick[i]  = probe_set[i] & ~|(probe_set & elder);
  end

  assign normal_ready = |(normal_pick & ~in_flight);
  assign probe_ready  = |probe_set;

  // Candidate for the arbiter
  // A normal grant waits while the oldest header is out as a probe.
  assign pick            = probe_mode ? probe_pick : normal_pick;
  assign candidate_valid = probe_mode ? probe_ready : normal_ready;

  always_comb begin
    candidate_header = '0;
    candidate_port   = '0;
    candidate_slot   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      candidate_header = candidate_header | ({HDR_W{pick[i]}} & header[i]);
      candidate_port   = candidate_port | ({2{pick[i]}} & port[i]);
      candidate_slot   = candidate_slot | ({QUEUE_INDEX_W{pick[i]}} & QUEUE_INDEX_W'(i));
    end
  end

  // Free slot for the next header
  // Chosen a cycle ahead so that the pin valid only gates the slot enables.
  // A slot freed now is not offered until the next cycle, which is early
  // enough because its queue credit leaves the slice in this cycle.
  // Both choices are formed ahead, so that the pin valid only selects.
  assign taken = valid | free_select;

  always_comb begin
    free_if_idle  = '0;
    free_if_write = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_if_idle = DEPTH'(1) << i;
      end
      if (!taken[i]) begin
        free_if_write = DEPTH'(1) << i;
      end
    end
  end

  assign free_next = in_valid ? free_if_write : free_if_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_select <= DEPTH'(1);
    end else begin
      free_select <= free_next;
    end
  end

  assign write_select = {DEPTH{in_valid}} & free_select;

  // Slot storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (write_select[i]) begin
        header[i] <= in_header;
        port[i]   <= in_port;
      end
    end
  end

  // Slot state
  assign grant_normal = grant & !probe_mode;
  assign grant_probe  = grant & probe_mode;
  assign verdict_free = verdict_valid & !verdict_permit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_verdict
    assign verdict_select[i] = verdict_valid & (verdict_slot == QUEUE_INDEX_W'(i));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid     <= '0;
      checked   <= '0;
      in_flight <= '0;
    end else begin
      valid     <= write_select
                 | (valid & ~({DEPTH{grant_normal}} & pick) & ~({DEPTH{verdict_free}} & verdict_select));
      in_flight <= ({DEPTH{grant_probe}} & pick) | (in_flight & ~verdict_select);
      if (clear_checked) begin
        checked <= '0;
      end else begin
        checked <= ({DEPTH{verdict_permit}} & verdict_select) | (checked & ~write_select);
      end
    end
  end

  // Queue credits
  // A normal grant and a denied probe can free two slots in one cycle, so
  // credits that find the pulse taken wait in a count.
  assign freed = {grant_normal & verdict_free, grant_normal ^ verdict_free};

  always_comb begin
    case (freed)
      2'd0:    owed_next = owed - 4'(owed != '0);
      2'd1:    owed_next = owed;
      default: owed_next = owed + 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= (owed != '0) | grant_normal | verdict_free;
    end
  end

  assign occupied = |valid;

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
      assert (!(grant && !candidate_valid));
      assert ((verdict_select & ~in_flight) == '0);
      assert (owed <= 4'(DEPTH));
      assert (!(in_valid && free_select == '0));
    end
  end

endmodule
