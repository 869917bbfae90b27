// ---------------------------------------------------------------------------
// grignan_pkg.sv  Shared widths and field positions
// ---------------------------------------------------------------------------
package grignan_pkg;

  // ------------------------------------------------------------------------
  // Widths
  // ------------------------------------------------------------------------
  localparam int CONN_W  = 10;
  localparam int WORD_W  = 8;
  localparam int SEQ_W   = 16;
  localparam int BYTES_W = 24;
  localparam int GAP_W   = 20;
  localparam int CWND_W  = 11;
  localparam int STATE_W = 128;
  localparam int RING_W  = 256;
  localparam int SLOT_W  = 64;
  localparam int DESC_W  = 128;
  localparam int REC_W   = 41;

  // ------------------------------------------------------------------------
  // State word fields (ACK owned)
  // ------------------------------------------------------------------------
  localparam int ST_ACK_SEQ   = 0;
  localparam int ST_MIN_RTT   = 16;
  localparam int ST_MRTT_STMP = 32;
  localparam int ST_BW0       = 40;
  localparam int ST_BW1       = 56;
  localparam int ST_BW2       = 72;
  localparam int ST_BW_EXP    = 88;
  localparam int ST_ROUND     = 93;
  localparam int ST_GAP       = 95;
  localparam int ST_CWND      = 115;
  localparam int ST_PHASE     = 126;

  // ------------------------------------------------------------------------
  // Ring word fields
  // ------------------------------------------------------------------------
  localparam int RG_NEXT_SEQ   = 0;
  localparam int RG_BYTES_SENT = 16;
  localparam int RG_REC_SLOT   = 40;
  localparam int RG_LAST_SEND  = 42;
  localparam int RG_BYTES_POST = 66;
  localparam int RG_REC0       = 90;

  // record fields, relative to the record's base
  localparam int RC_SEQ_LO    = 0;
  localparam int RC_SEND_TICK = 12;
  localparam int RC_INFLIGHT  = 28;
  localparam int RC_ROUND     = 39;

  // ------------------------------------------------------------------------
  // Descriptor fields
  // ------------------------------------------------------------------------
  localparam int DS_CONN     = 0;
  localparam int DS_SEQ      = 10;
  localparam int DS_OFFSET   = 26;
  localparam int DS_LEN      = 50;
  localparam int DS_TICK     = 64;
  localparam int DS_INFLIGHT = 81;
  localparam int DS_GAP      = 92;
  localparam int DS_CWND     = 112;
  localparam int DS_REC      = 123;
  localparam int DS_REC_SLOT = 124;
  localparam int DS_ROUND    = 126;

  // ------------------------------------------------------------------------
  // Calendar
  // ------------------------------------------------------------------------
  localparam int SLOTS        = 1024;
  localparam int SLOT_ENTRIES = 6;
  localparam int HORIZON      = 960;

  // ------------------------------------------------------------------------
  // Latency bounds
  // ------------------------------------------------------------------------
  localparam int ACK_BOUND     = 13;
  localparam int RELEASE_BOUND = 6;

endpackage
