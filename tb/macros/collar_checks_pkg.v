// Flags for the SRAM models' enable checks

package collar_checks_pkg;

  // Set by a testbench: scan_mode is high, or its engine is idle with no work offered
  bit scan_held = 1'b0;
  bit engine_quiet = 1'b0;

endpackage
