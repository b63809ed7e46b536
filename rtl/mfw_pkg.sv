// ============================================================================
// mfw_pkg.sv : firewall sizes, formats and codes
// ============================================================================

package mfw_pkg;

  // Sizing
  localparam int W             = 8;
  localparam int NUM_SLICES    = 8;
  localparam int NUM_PORTS     = 4;
  localparam int NUM_ENTRIES   = 1024;
  localparam int NUM_BANKS     = 8;
  localparam int BANK_ROWS     = 128;
  localparam int NUM_SEGMENTS  = 256;
  localparam int MAX_BUCKETS   = 3;

  // Widths
  localparam int HDR_W         = 96;
  localparam int RSP_W         = 64;
  localparam int PSN_W         = 72;
  localparam int SEG_DATA_W    = 26;
  localparam int SEG_CODE_W    = 32;
  localparam int RNG_DATA_W    = 57;
  localparam int RNG_CODE_W    = 64;
  localparam int HA_CREDIT_W   = 6;
  localparam int RSP_CREDIT_W  = 6;

  // Buffer depths
  localparam int QUEUE_DEPTH   = 8;
  localparam int PSN_DEPTH     = 8;
  localparam int INGRESS_DEPTH = 8;
  localparam int LANDING_DEPTH = 4;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS   = 12;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + NUM_SLICES * SLICE_SCAN_CHAINS;

  // Header fields
  localparam int HDR_ADDR_HI   = 95;
  localparam int HDR_ADDR_LO   = 58;
  localparam int HDR_PART_HI   = 57;
  localparam int HDR_PART_LO   = 52;
  localparam int HDR_OPC_HI    = 51;
  localparam int HDR_OPC_LO    = 47;
  localparam int HDR_TAG_HI    = 46;
  localparam int HDR_TAG_LO    = 35;
  localparam int HDR_SRC_HI    = 34;
  localparam int HDR_SRC_LO    = 25;

  // Denial reasons
  localparam logic [2:0] REASON_PERMIT    = 3'd0;
  localparam logic [2:0] REASON_NO_HIT    = 3'd1;
  localparam logic [2:0] REASON_MULTI_HIT = 3'd2;
  localparam logic [2:0] REASON_OWNER     = 3'd3;
  localparam logic [2:0] REASON_ACCESS    = 3'd4;
  localparam logic [2:0] REASON_SEGMENT   = 3'd5;
  localparam logic [2:0] REASON_SEG_UE    = 3'd6;
  localparam logic [2:0] REASON_RANGE_UE  = 3'd7;

  // Table operations
  localparam logic [2:0] TBL_WRITE_SEG     = 3'd0;
  localparam logic [2:0] TBL_WRITE_RANGE   = 3'd1;
  localparam logic [2:0] TBL_READ_SEG      = 3'd2;
  localparam logic [2:0] TBL_READ_SEG_RAW  = 3'd3;
  localparam logic [2:0] TBL_READ_RANGE    = 3'd4;
  localparam logic [2:0] TBL_READ_RANGE_RAW = 3'd5;
  localparam logic [2:0] TBL_READ_COUNTERS = 3'd6;

endpackage
