// ============================================================================
// revision.sv  Revision constants, releases 1.0 to 1.2
// ============================================================================

// Both revision files hold the same package, so the file name cannot match
/* verilator lint_off DECLFILENAME */
package nenagh_revision;
/* verilator lint_on DECLFILENAME */

  localparam logic [7:0]  VERSION            = 8'h01;
  localparam logic        FIRST_SLIP_CAPTURE = 1'b0;

endpackage
