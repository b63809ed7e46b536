// ============================================================================
// mfw_tb_pkg.sv : testbench reference of tables, checks and maps
// ============================================================================

package mfw_tb_pkg;

  import mfw_pkg::W;
  import mfw_pkg::NUM_SEGMENTS;
  import mfw_pkg::NUM_ENTRIES;
  import mfw_pkg::SEG_DATA_W;
  import mfw_pkg::RNG_DATA_W;
  import mfw_pkg::REASON_PERMIT;
  import mfw_pkg::REASON_NO_HIT;
  import mfw_pkg::REASON_MULTI_HIT;
  import mfw_pkg::REASON_OWNER;
  import mfw_pkg::REASON_ACCESS;
  import mfw_pkg::REASON_SEGMENT;
  import mfw_pkg::REASON_SEG_UE;
  import mfw_pkg::REASON_RANGE_UE;

  // ==========================================================================
  // Register offsets
  // ==========================================================================

  localparam logic [15:0] REG_ID         = 16'h000;
  localparam logic [15:0] REG_CTRL       = 16'h004;
  localparam logic [15:0] REG_STATUS     = 16'h008;
  localparam logic [15:0] REG_IRQ_EN     = 16'h00C;
  localparam logic [15:0] REG_TBL_SEL    = 16'h010;
  localparam logic [15:0] REG_TBL_WDATA0 = 16'h014;
  localparam logic [15:0] REG_TBL_WDATA1 = 16'h018;
  localparam logic [15:0] REG_TBL_INJ0   = 16'h01C;
  localparam logic [15:0] REG_TBL_INJ1   = 16'h020;
  localparam logic [15:0] REG_TBL_CMD    = 16'h024;
  localparam logic [15:0] REG_TBL_RDATA0 = 16'h028;
  localparam logic [15:0] REG_TBL_RDATA1 = 16'h02C;
  localparam logic [15:0] REG_TBL_RSTAT  = 16'h030;
  localparam logic [15:0] REG_LOG_STATUS = 16'h040;
  localparam logic [15:0] REG_LOG_CTRL   = 16'h044;
  localparam logic [15:0] REG_LOG_DATA0  = 16'h048;
  localparam logic [15:0] REG_LOG_DATA1  = 16'h04C;
  localparam logic [15:0] REG_LOG_DATA2  = 16'h050;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int LOG_DEPTH = 16;

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence
  class mfw_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
      if (state == 0) begin
        state = 32'h1;
      end
      repeat (16) begin
        void'(next());
      end
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // SEC-DED
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        uncorrectable;
    logic        corrected;
  } decoded_t;

  // Check bit j covers the data bits whose Hamming position has bit j set;
  // the positions are the integers from 3 up that are not powers of two.
  function automatic logic [6:0][63:0] coverage_masks(int data_bits);
    logic [6:0][63:0] masks = '0;
    int               position = 3;
    for (int d = 0; d < data_bits; d++) begin
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int j = 0; j < 7; j++) begin
        if (position[j]) begin
          masks[j][d] = 1'b1;
        end
      end
      position++;
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] SEGMENT_MASKS = coverage_masks(SEG_DATA_W);
  localparam logic [6:0][63:0] RANGE_MASKS   = coverage_masks(RNG_DATA_W);

  function automatic logic [6:0] check_bits(logic [63:0] data, int data_bits, int check_count);
    /*verilator no_inline_task*/
    logic [6:0] check = '0;
    for (int j = 0; j < check_count; j++) begin
      check[j] = ^(data & (data_bits == SEG_DATA_W ? SEGMENT_MASKS[j] : RANGE_MASKS[j]));
    end
    return check;
  endfunction

  // Data bit named by a syndrome that is not a power of two
  function automatic int data_index(int syndrome);
    /*verilator no_inline_task*/
    int log2 = 0;
    while ((syndrome >> (log2 + 1)) != 0) begin
      log2++;
    end
    return syndrome - 2 - log2;
  endfunction

  function automatic logic [63:0] secded_encode(logic [63:0] data, int data_bits, int check_count);
    /*verilator no_inline_task*/
    logic [63:0] word = '0;
    logic [6:0]  check;
    for (int d = 0; d < data_bits; d++) begin
      word[d] = data[d];
    end
    check = check_bits(word, data_bits, check_count);
    for (int j = 0; j < check_count; j++) begin
      word[data_bits + j] = check[j];
    end
    word[data_bits + check_count] = ^word;
    return word;
  endfunction

  function automatic decoded_t secded_decode(logic [63:0] word, int data_bits, int check_count);
    /*verilator no_inline_task*/
    decoded_t    result;
    logic [63:0] data = '0;
    logic [6:0]  syndrome = '0;
    logic [6:0]  stored = '0;
    logic        parity = 1'b0;
    for (int d = 0; d < data_bits; d++) begin
      data[d] = word[d];
    end
    for (int j = 0; j < check_count; j++) begin
      stored[j] = word[data_bits + j];
    end
    for (int b = 0; b <= data_bits + check_count; b++) begin
      parity ^= word[b];
    end
    syndrome = check_bits(data, data_bits, check_count) ^ stored;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity) begin
      result.corrected = 1'b1;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
        data[data_index(int'(syndrome))] = ~data[data_index(int'(syndrome))];
      end
    end else if (syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end
    result.data = data;
    return result;
  endfunction

  function automatic logic [31:0] segment_encode(logic [25:0] payload);
    /*verilator no_inline_task*/
    return 32'(secded_encode(64'(payload), SEG_DATA_W, 5));
  endfunction

  function automatic logic [63:0] range_encode(logic [56:0] payload);
    /*verilator no_inline_task*/
    return secded_encode(64'(payload), RNG_DATA_W, 6);
  endfunction

  function automatic decoded_t segment_decode(logic [31:0] word);
    /*verilator no_inline_task*/
    return secded_decode(64'(word), SEG_DATA_W, 5);
  endfunction

  function automatic decoded_t range_decode(logic [63:0] word);
    /*verilator no_inline_task*/
    return secded_decode(word, RNG_DATA_W, 6);
  endfunction

  // ==========================================================================
  // Entry and header fields
  // ==========================================================================

  function automatic logic [25:0] segment_payload(bit valid, int count, int first_bucket,
                                                  logic [13:0] reserved);
    /*verilator no_inline_task*/
    return {valid, 2'(count), 9'(first_bucket), reserved};
  endfunction

  function automatic logic [56:0] range_payload(bit valid, bit read, bit write, int owner,
                                                logic [23:0] base, logic [23:0] limit);
    /*verilator no_inline_task*/
    return {valid, read, write, 6'(owner), limit, base};
  endfunction

  function automatic logic [95:0] make_header(logic [43:0] address, int partition, int opcode,
                                              int tag, int source, logic [24:0] attributes);
    /*verilator no_inline_task*/
    return {address[43:6], 6'(partition), 5'(opcode), 12'(tag), 10'(source), attributes};
  endfunction

  function automatic logic [43:0] header_address(logic [95:0] header);
    /*verilator no_inline_task*/
    return {header[95:58], 6'b0};
  endfunction

  function automatic int header_segment(logic [95:0] header);
    /*verilator no_inline_task*/
    return int'(header[95:88]);
  endfunction

  function automatic logic [63:0] response_of(logic [95:0] header, bit writeback, int reason);
    /*verilator no_inline_task*/
    return {header[95:58], header[46:35], header[34:25], writeback, 3'(reason)};
  endfunction

  // Matching key shared by home-agent and response headers
  function automatic logic [63:0] key_of_header(logic [95:0] header, bit writeback);
    /*verilator no_inline_task*/
    return {3'b0, header[95:58], header[46:35], header[34:25], writeback};
  endfunction

  function automatic logic [63:0] key_of_response(logic [63:0] response);
    /*verilator no_inline_task*/
    return {3'b0, response[63:3]};
  endfunction

  function automatic bit needs_write(logic [95:0] header, bit writeback);
    /*verilator no_inline_task*/
    return writeback || header[51];
  endfunction

  // ==========================================================================
  // Address map
  // ==========================================================================

  function automatic int map_slice(logic [43:0] address, logic [1:0] granularity, bit fold);
    /*verilator no_inline_task*/
    int          low = 6 + 2 * int'(granularity);
    logic [63:0] wide = 64'(address);
    logic [2:0]  slice = wide[low +: 3];
    if (fold) begin
      for (int k = 1; low + 3 * k <= 43; k++) begin
        slice ^= 3'(wide >> (low + 3 * k));
      end
    end
    return int'(slice);
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  typedef struct {
    int reason;
    int passes;
    int corrected_passes;
    int uncorrectable_passes;
  } verdict_t;

  class mfw_table_model;
    logic [31:0] segment [NUM_SEGMENTS];
    logic [63:0] range_entry [NUM_ENTRIES];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (segment[i]) begin
        segment[i] = '0;
      end
      foreach (range_entry[i]) begin
        range_entry[i] = '0;
      end
    endfunction

    function void copy_from(mfw_table_model other);
      segment = other.segment;
      range_entry = other.range_entry;
    endfunction

    function void write(bit is_range, int index, logic [63:0] codeword);
      if (is_range) begin
        range_entry[index % NUM_ENTRIES] = codeword;
      end else begin
        segment[index % NUM_SEGMENTS] = codeword[31:0];
      end
    endfunction

    function verdict_t check(logic [95:0] header, bit writeback, bit enable);
      verdict_t    result;
      decoded_t    seg;
      logic [23:0] page = header[87:64];
      int          hits = 0;
      int          count;
      int          first_bucket;
      bit          range_error = 0;
      bit          owner_ok = 0;
      bit          access_ok = 0;

      result.reason = REASON_PERMIT;
      result.passes = 1;
      result.corrected_passes = 0;
      result.uncorrectable_passes = 0;
      seg = segment_decode(segment[header_segment(header)]);
      count = int'(seg.data[24:23]);
      first_bucket = int'(seg.data[22:14]);

      // Segment entry
      if (seg.uncorrectable) begin
        result.reason = REASON_SEG_UE;
      end else if (!seg.data[25] || count == 0) begin
        result.reason = REASON_SEGMENT;
      end

      if (seg.corrected) begin
        result.corrected_passes = 1;
      end
      if (seg.uncorrectable) begin
        result.uncorrectable_passes = 1;
      end

      // Range buckets, one pass each
      if (result.reason == REASON_PERMIT) begin
        result.passes = count;
        for (int k = 0; k < count; k++) begin
          bit pass_corrected = 0;
          bit pass_uncorrectable = 0;
          int bucket = (first_bucket + k) % NUM_ENTRIES;
          for (int lane = 0; lane < W; lane++) begin
            int       entry = (bucket * W + lane) % NUM_ENTRIES;
            decoded_t decoded = range_decode(range_entry[entry]);
            pass_corrected |= decoded.corrected;
            pass_uncorrectable |= decoded.uncorrectable;
            if (decoded.uncorrectable) begin
              range_error = 1;
            end else if (decoded.data[56] && decoded.data[23:0] <= page && page <= decoded.data[47:24]) begin
              hits++;
              owner_ok = decoded.data[53:48] == header[57:52];
              access_ok = needs_write(header, writeback) ? decoded.data[54] : decoded.data[55];
            end
          end
          if (k == 0) begin
            result.corrected_passes = (result.corrected_passes != 0 || pass_corrected) ? 1 : 0;
            result.uncorrectable_passes = pass_uncorrectable ? 1 : 0;
          end else begin
            result.corrected_passes += pass_corrected ? 1 : 0;
            result.uncorrectable_passes += pass_uncorrectable ? 1 : 0;
          end
        end
        if (range_error) begin
          result.reason = REASON_RANGE_UE;
        end else if (hits > 1) begin
          result.reason = REASON_MULTI_HIT;
        end else if (hits == 0) begin
          result.reason = REASON_NO_HIT;
        end else if (!owner_ok) begin
          result.reason = REASON_OWNER;
        end else if (!access_ok) begin
          result.reason = REASON_ACCESS;
        end
      end

      if (!enable) begin
        result.reason = REASON_PERMIT;
      end
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  typedef struct {
    logic [95:0] header;
    int          port;
    bit          writeback;
    int          slice;
    bit [7:0]    accept;
    bit          forced;
    int          order;
    longint      sent_cycle;
  } expect_t;

  function automatic string reason_name(int reason);
    /*verilator no_inline_task*/
    case (reason)
      0:       return "PERMIT";
      1:       return "NO_HIT";
      2:       return "MULTI_HIT";
      3:       return "OWNER";
      4:       return "ACCESS";
      5:       return "SEGMENT";
      6:       return "SEG_UE";
      7:       return "RANGE_UE";
      default: return "?";
    endcase
  endfunction

endpackage
