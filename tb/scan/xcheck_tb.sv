// ============================================================================
// xcheck_tb.sv : control outputs known after reset from an X start
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import scan_level_pkg::*;

  localparam real PERIOD_NS     = 0.714;
  localparam int  CREDIT_CYCLES = 13;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                axi_aresetn = 1'b0;
  logic                credit = 1'b0;
  logic                fill = 1'bx;
  logic [CHAINS-1:0]   scan_out;
  logic [CONTROLS-1:0] control;

  // Every register starts at X, and every data input stays X throughout.
  scan_shell u_shell (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({CHAINS{fill}}),
    .scan_out    (scan_out),
    .credit      (credit),
    .fill        (fill),
    .control     (control)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Reset, credits and judgement
  // --------------------------------------------------------------------------

  int unknown [CONTROLS];
  int first_cycle [CONTROLS];
  int high [CONTROLS];

  initial begin
    int reset_cycles;
    int judge_cycle;
    int run_cycles;
    int release_cycle;
    bit failed;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("judge_cycle=%d", judge_cycle)) judge_cycle = 8;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;
    if ($test$plusargs("fill_zero")) fill = 1'b0;
    release_cycle = reset_cycles;
    foreach (first_cycle[i]) first_cycle[i] = -1;

    // Both resets are released together, which the divider allows while it is stopped.
    // Partners return credits from the cycle of the release.
    for (int cycle = 0; cycle < release_cycle + run_cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= judge_cycle) begin
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(control[i])) begin
            if (unknown[i] == 0) first_cycle[i] = cycle;
            unknown[i]++;
          end
          high[i] += control[i] === 1'b1;
        end
      end
      rst_n = cycle + 1 >= release_cycle;
      axi_aresetn = rst_n;
      credit = cycle + 1 >= release_cycle && cycle + 1 < release_cycle + CREDIT_CYCLES;
    end

    // Results
    $display("XCHECK reset released after cycle %0d, judged from cycle %0d to %0d",
             release_cycle, judge_cycle, release_cycle + run_cycles - 1);
    failed = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("XCHECK judged %s unknown %0d first %0d high %0d",
               CONTROL_NAMES[i], unknown[i], first_cycle[i], high[i]);
      failed = failed || unknown[i] != 0;
    end
    $display("XCHECK %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
