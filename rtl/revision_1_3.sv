// ============================================================================
// revision_1_3.sv  Revision constants, revision 1.3
// ============================================================================

// Both revision files hold the same package, so the file name cannot match
/* verilator lint_off DECLFILENAME */
package nenagh_revision;
/* verilator lint_on DECLFILENAME */

  localparam logic [7:0]  VERSION            = 8'h02;
  localparam logic        FIRST_SLIP_CAPTURE = 1'b1;

endpackage
