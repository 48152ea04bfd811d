// Sizes shared by every level of the capture unit.
package xfb_pkg;

  localparam int CAPTURE_DWORDS = 6;                    // captured dwords per vertex
  localparam int RES_DWORDS = 3 * CAPTURE_DWORDS + 2;   // three vertices and two primitive dwords
  localparam int RES_BITS = 32 * RES_DWORDS;
  localparam int NUM_COMPONENTS = CAPTURE_DWORDS + 2;
  localparam int NUM_BUFFERS = 4;
  localparam int NUM_SLICES = 4;
  localparam int TAIL_LEAD = 2;

endpackage
