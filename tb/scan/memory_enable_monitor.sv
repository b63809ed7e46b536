// ============================================================================
// memory_enable_monitor.sv : SRAM enables held low in test mode
// ============================================================================

module memory_enable_monitor (
  input logic ce_in,
  input logic we_in
);

  import scan_check_pkg::*;

  initial begin
    memories++;
  end

  // An X counts as a fault, because the SRAM model may then write.
  always @(ce_in, we_in, armed) begin
    if (armed && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      faults++;
      if (faults <= 10) begin
        $display("SCAN error %m: ce_in %b we_in %b at %0t", ce_in, we_in, $time);
      end
    end
  end

endmodule

bind fakeram7_256x32 memory_enable_monitor u_enable_monitor (.ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 memory_enable_monitor u_enable_monitor (.ce_in(ce_in), .we_in(we_in));
