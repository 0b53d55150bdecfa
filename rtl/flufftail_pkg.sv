// ============================================================================
// flufftail_pkg.sv    Block-wide sizing constants
// ============================================================================

package flufftail_pkg;

    localparam int REUSE_ENTRIES = 4;

endpackage
