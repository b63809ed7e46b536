// ============================================================================
// scan_check_pkg.sv : state shared by the scan testbench and monitors
// ============================================================================

package scan_check_pkg;

  bit armed    = 1'b0;
  int memories = 0;
  int faults   = 0;

endpackage
