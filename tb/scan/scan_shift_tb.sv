// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_level_pkg::*;
  import scan_check_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN    = 16;

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [CONTROLS-1:0] control;

  // Resets are released, so only test_mode and scan_en hold the gates on.
  scan_shell u_shell (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_aresetn (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .credit      (1'b0),
    .fill        (1'b0),
    .control     (control)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chains as traced from the netlist
  // --------------------------------------------------------------------------

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  bit  table_fault = 1'b0;

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN error no +chains= file given");
      table_fault = 1'b1;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN error cannot read %s", path);
      table_fault = 1'b1;
      return;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index] || chain_length < 1) begin
        $display("SCAN error bad table line: %0d %0d %0d", index, chain_length, chain_inverted);
        table_fault = 1'b1;
      end else begin
        listed[index] = 1'b1;
        length[index] = chain_length;
        inverted[index] = chain_inverted[0];
      end
    end
    $fclose(file);
    foreach (listed[k]) begin
      if (!listed[k]) begin
        $display("SCAN error chain %0d missing from %s", k, path);
        table_fault = 1'b1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Pattern source
  // --------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, so a chain that is longer,
  // shorter, inverted or crossed with another one mismatches about half its bits.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] state [CHAINS];
  bit          pattern [CHAINS][];

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int  mismatches [CHAINS];
  int  first_cycle [CHAINS];
  logic first_seen [CHAINS];
  bit  first_expected [CHAINS];

  initial begin
    int  longest;
    int  cycles;
    bit  expected;
    bit  failed;

    read_chains();
    longest = 0;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
    end
    cycles = 2 * longest + MARGIN;
    foreach (state[k]) begin
      state[k] = 32'h9E37_79B9 * (k + 1) | 32'h1;
      pattern[k] = new[cycles];
      first_cycle[k] = -1;
    end

    // Test mode settles before the enables are judged
    #1;
    armed = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = pattern[k][cycle - length[k]] ^ inverted[k];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_cycle[k] = cycle;
              first_seen[k] = scan_out[k];
              first_expected[k] = expected;
            end
            mismatches[k]++;
          end
        end
        state[k] = next_state(state[k]);
        pattern[k][cycle] = state[k][31];
        scan_in[k] = state[k][31];
      end
      @(negedge clk);
    end
    armed = 1'b0;

    // Results
    failed = table_fault;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && !table_fault) begin
        $display("SCAN chain %0d length %0d inverted %0d ok", k, length[k], inverted[k]);
      end else begin
        $display("SCAN chain %0d length %0d inverted %0d FAIL %0d of %0d bits wrong, first at cycle %0d (%b, expected %b)",
                 k, length[k], inverted[k], mismatches[k], cycles - length[k], first_cycle[k],
                 first_seen[k], first_expected[k]);
        failed = 1'b1;
      end
    end
    $display("SCAN memories %0d enable faults %0d", memories, faults);
    failed = failed || faults != 0;
    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
