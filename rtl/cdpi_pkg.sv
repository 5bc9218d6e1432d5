// ============================================================================
// cdpi_pkg.sv -- shared widths and field positions
// ============================================================================

package cdpi_pkg;

  // payload and flows
  localparam int FLOW_W     = 11;
  localparam int BEAT_W     = 256;
  localparam int WORD_W     = 64;
  localparam int POS_W      = 16;      // signed segment position
  localparam int CTX_W      = 78;

  // automaton
  localparam int STATE_W    = 9;
  localparam int RULE_W     = 12;
  localparam int DEPTH_W    = 6;
  localparam int AHEAD_W    = 6;
  localparam int WALK_BACK  = 16;
  localparam int TAIL_WALK  = 23;

  // fingerprint split
  localparam int FP_W       = 27;
  localparam int TAG_W      = 16;
  localparam int BANKS      = 8;

  // context fields
  localparam int CTX_STATE_LSB = 64;
  localparam int CTX_WALK_BIT  = 73;
  localparam int CTX_OFF_LSB   = 74;

  // record fields
  localparam int REC_RULE_LSB  = 11;
  localparam int REC_END_LSB   = 23;
  localparam int REC_SLICE_LSB = 39;
  localparam int REC_UNINSP    = 63;

  // slice address map (bits 11:10)
  localparam logic [1:0] TBL_SIG   = 2'd0;
  localparam logic [1:0] TBL_TRANS = 2'd1;
  localparam logic [1:0] TBL_RULE  = 2'd2;
  localparam logic [1:0] TBL_REGS  = 2'd3;

endpackage
