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

  // Register map, word index (byte offset / 4)
  localparam int AXI_ADDR_W           = 16;
  localparam int AXI_DATA_W           = 32;
  localparam logic [4:0] WORD_ID         = 5'd0;
  localparam logic [4:0] WORD_CTRL       = 5'd1;
  localparam logic [4:0] WORD_STATUS     = 5'd2;
  localparam logic [4:0] WORD_IRQ_EN     = 5'd3;
  localparam logic [4:0] WORD_TBL_SEL    = 5'd4;
  localparam logic [4:0] WORD_TBL_WDATA0 = 5'd5;
  localparam logic [4:0] WORD_TBL_WDATA1 = 5'd6;
  localparam logic [4:0] WORD_TBL_INJ0   = 5'd7;
  localparam logic [4:0] WORD_TBL_INJ1   = 5'd8;
  localparam logic [4:0] WORD_TBL_CMD    = 5'd9;
  localparam logic [4:0] WORD_TBL_RDATA0 = 5'd10;
  localparam logic [4:0] WORD_TBL_RDATA1 = 5'd11;
  localparam logic [4:0] WORD_TBL_RSTAT  = 5'd12;
  localparam logic [4:0] WORD_LOG_STATUS = 5'd16;
  localparam logic [4:0] WORD_LOG_CTRL   = 5'd17;
  localparam logic [4:0] WORD_LOG_DATA0  = 5'd18;
  localparam logic [4:0] WORD_LOG_DATA1  = 5'd19;
  localparam logic [4:0] WORD_LOG_DATA2  = 5'd20;

  // Identification register
  localparam logic [15:0] ID_MAGIC   = 16'h4D46;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Violation log
  localparam int LOG_DEPTH      = 16;
  localparam int LOG_OVERFLOW_W = 16;

  // Poison record fields
  localparam int PSN_PORT_HI    = 71;
  localparam int PSN_PORT_LO    = 70;
  localparam int PSN_PART_HI    = 69;
  localparam int PSN_PART_LO    = 64;
  localparam int SLICE_INDEX_W  = 3;
  localparam int PORT_INDEX_W   = 2;

  // Table entry fields
  localparam int SEG_VALID_BIT   = 25;
  localparam int SEG_COUNT_HI    = 24;
  localparam int SEG_COUNT_LO    = 23;
  localparam int SEG_BUCKET_HI   = 22;
  localparam int SEG_BUCKET_LO   = 14;
  localparam int RNG_VALID_BIT   = 56;
  localparam int RNG_READ_BIT    = 55;
  localparam int RNG_WRITE_BIT   = 54;
  localparam int RNG_OWNER_HI    = 53;
  localparam int RNG_OWNER_LO    = 48;
  localparam int RNG_LIMIT_HI    = 47;
  localparam int RNG_LIMIT_LO    = 24;
  localparam int RNG_BASE_HI     = 23;
  localparam int RNG_BASE_LO     = 0;

  // Header subfields
  localparam int HDR_SEGMENT_HI  = 95;
  localparam int HDR_SEGMENT_LO  = 88;
  localparam int HDR_PAGE_HI     = 87;
  localparam int HDR_PAGE_LO     = 64;
  localparam int HDR_WRITE_BIT   = 51;

  // Slice index widths
  localparam int PAGE_W          = 24;
  localparam int PART_W          = 6;
  localparam int BUCKET_W        = 10;
  localparam int BANK_ROW_W      = 7;
  localparam int QUEUE_INDEX_W   = 3;
  localparam int PSN_INDEX_W     = 3;
  localparam int COUNTER_W       = 16;

  // SEC-DED positions
  // Data bit d sits at the (d+1)-th Hamming position that is not a power of two.
  function automatic int secded_position(int data_bit);
    int position;
    int found;
    position = 2;
    found = -1;
    while (found < data_bit) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        found = found + 1;
      end
    end
    return position;
  endfunction

  function automatic int secded_checks(int data_width);
    int checks;
    checks = 1;
    while ((1 << checks) - checks - 1 < data_width) begin
      checks = checks + 1;
    end
    return checks;
  endfunction

  // Slice pipeline records
  typedef struct packed {
    logic [HDR_W-1:0]         header;
    logic [1:0]               port;
    logic                     writeback;
    logic                     probe;
    logic [QUEUE_INDEX_W-1:0] slot;
    logic                     tag;
  } slice_grant_t;

  typedef struct packed {
    slice_grant_t             grant;
    logic [BUCKET_W-1:0]      bucket;
    logic                     first;
    logic                     last;
    logic                     range_read;
    logic                     segment_uncorrectable;
    logic                     segment_invalid;
    logic                     segment_corrected;
  } slice_pass_t;

  typedef struct packed {
    logic                     hit;
    logic                     owner_mismatch;
    logic                     access_denied;
    logic                     uncorrectable;
    logic                     corrected;
  } lane_result_t;

  // Pointer and counter widths of the top's buffers
  localparam int INGRESS_PTR_W   = 3;
  localparam int INGRESS_COUNT_W = 4;
  localparam int LANDING_PTR_W   = 2;
  localparam int LANDING_COUNT_W = 3;
  localparam int LOG_PTR_W       = 4;
  localparam int LOG_COUNT_W     = 5;
  localparam int XBAR_CREDIT_W   = 4;

endpackage
