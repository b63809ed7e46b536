// ============================================================================
// mfw_tb.sv : self-checking top-level testbench of the firewall
// ============================================================================

`timescale 1ns / 1ps

module mfw_tb;

  import mfw_pkg::W;
  import mfw_pkg::NUM_SLICES;
  import mfw_pkg::NUM_PORTS;
  import mfw_pkg::NUM_SEGMENTS;
  import mfw_pkg::NUM_ENTRIES;
  import mfw_pkg::SEG_CODE_W;
  import mfw_pkg::RNG_CODE_W;
  import mfw_pkg::MAX_BUCKETS;
  import mfw_pkg::HDR_W;
  import mfw_pkg::RSP_W;
  import mfw_pkg::INGRESS_DEPTH;
  import mfw_pkg::PSN_DEPTH;
  import mfw_pkg::LANDING_DEPTH;
  import mfw_pkg::SCAN_CHAINS;
  import mfw_pkg::REASON_PERMIT;
  import mfw_pkg::REASON_NO_HIT;
  import mfw_pkg::REASON_MULTI_HIT;
  import mfw_pkg::REASON_OWNER;
  import mfw_pkg::REASON_ACCESS;
  import mfw_pkg::REASON_SEGMENT;
  import mfw_pkg::REASON_SEG_UE;
  import mfw_pkg::REASON_RANGE_UE;
  import mfw_tb_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int NUM_CHANNELS    = 2 * NUM_PORTS;
  localparam int RESET_GRACE     = 4;
  localparam int CLEAR_CYCLES    = NUM_SEGMENTS;
  localparam int AXI_TIMEOUT     = 4000;
  localparam int MAX_ERRORS      = 25;
  localparam int WORKLOAD_WINDOW = 2048;
  localparam int IDLE_WINDOW     = 2000;

  // Header latency, edge 1 at the fabric pin to the home-agent pin
  localparam int LATENCY_ONE_BUCKET = 12;

  // A writeback waits at most five cycles for a request's further passes
  localparam int WRITEBACK_BOUND = LATENCY_ONE_BUCKET + 5;

  // Lone denied header, edge 1 to the response pin, one bucket
  localparam int DENIED_ONE_BUCKET = 15;

  // STATUS.ready at most this many cycles after the release
  localparam int READY_CYCLES = 300;

  // Answer deadlines in axi_clk cycles after acceptance
  localparam int TABLE_ANSWER = 32;
  localparam int OTHER_ANSWER = 8;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_aresetn = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   fab_req_valid  [NUM_PORTS] = '{default: 1'b0};
  logic [HDR_W-1:0]       fab_req_hdr    [NUM_PORTS] = '{default: '0};
  logic                   fab_req_credit [NUM_PORTS];
  logic                   fab_wb_valid   [NUM_PORTS] = '{default: 1'b0};
  logic [HDR_W-1:0]       fab_wb_hdr     [NUM_PORTS] = '{default: '0};
  logic                   fab_wb_credit  [NUM_PORTS];
  logic                   fab_rsp_valid  [NUM_PORTS];
  logic [RSP_W-1:0]       fab_rsp_hdr    [NUM_PORTS];
  logic                   fab_rsp_credit [NUM_PORTS] = '{default: 1'b0};

  logic                   ha_valid      [NUM_SLICES];
  logic                   ha_wb         [NUM_SLICES];
  logic [HDR_W-1:0]       ha_hdr        [NUM_SLICES];
  logic                   ha_req_credit [NUM_SLICES] = '{default: 1'b0};
  logic                   ha_wb_credit  [NUM_SLICES] = '{default: 1'b0};

  logic                   axi_awvalid = 1'b0;
  logic                   axi_awready;
  logic [15:0]            axi_awaddr = '0;
  logic                   axi_wvalid = 1'b0;
  logic                   axi_wready;
  logic [31:0]            axi_wdata = '0;
  logic [3:0]             axi_wstrb = '0;
  logic                   axi_bvalid;
  logic                   axi_bready = 1'b0;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid = 1'b0;
  logic                   axi_arready;
  logic [15:0]            axi_araddr = '0;
  logic                   axi_rvalid;
  logic                   axi_rready = 1'b0;
  logic [31:0]            axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   irq_violation;
  logic                   clk_div_phase;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  mfw_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fab0_req_valid   (fab_req_valid[0]),
    .fab0_req_hdr     (fab_req_hdr[0]),
    .fab0_req_credit  (fab_req_credit[0]),
    .fab0_wb_valid    (fab_wb_valid[0]),
    .fab0_wb_hdr      (fab_wb_hdr[0]),
    .fab0_wb_credit   (fab_wb_credit[0]),
    .fab0_rsp_valid   (fab_rsp_valid[0]),
    .fab0_rsp_hdr     (fab_rsp_hdr[0]),
    .fab0_rsp_credit  (fab_rsp_credit[0]),
    .fab1_req_valid   (fab_req_valid[1]),
    .fab1_req_hdr     (fab_req_hdr[1]),
    .fab1_req_credit  (fab_req_credit[1]),
    .fab1_wb_valid    (fab_wb_valid[1]),
    .fab1_wb_hdr      (fab_wb_hdr[1]),
    .fab1_wb_credit   (fab_wb_credit[1]),
    .fab1_rsp_valid   (fab_rsp_valid[1]),
    .fab1_rsp_hdr     (fab_rsp_hdr[1]),
    .fab1_rsp_credit  (fab_rsp_credit[1]),
    .fab2_req_valid   (fab_req_valid[2]),
    .fab2_req_hdr     (fab_req_hdr[2]),
    .fab2_req_credit  (fab_req_credit[2]),
    .fab2_wb_valid    (fab_wb_valid[2]),
    .fab2_wb_hdr      (fab_wb_hdr[2]),
    .fab2_wb_credit   (fab_wb_credit[2]),
    .fab2_rsp_valid   (fab_rsp_valid[2]),
    .fab2_rsp_hdr     (fab_rsp_hdr[2]),
    .fab2_rsp_credit  (fab_rsp_credit[2]),
    .fab3_req_valid   (fab_req_valid[3]),
    .fab3_req_hdr     (fab_req_hdr[3]),
    .fab3_req_credit  (fab_req_credit[3]),
    .fab3_wb_valid    (fab_wb_valid[3]),
    .fab3_wb_hdr      (fab_wb_hdr[3]),
    .fab3_wb_credit   (fab_wb_credit[3]),
    .fab3_rsp_valid   (fab_rsp_valid[3]),
    .fab3_rsp_hdr     (fab_rsp_hdr[3]),
    .fab3_rsp_credit  (fab_rsp_credit[3]),
    .ha0_valid        (ha_valid[0]),
    .ha0_wb           (ha_wb[0]),
    .ha0_hdr          (ha_hdr[0]),
    .ha0_req_credit   (ha_req_credit[0]),
    .ha0_wb_credit    (ha_wb_credit[0]),
    .ha1_valid        (ha_valid[1]),
    .ha1_wb           (ha_wb[1]),
    .ha1_hdr          (ha_hdr[1]),
    .ha1_req_credit   (ha_req_credit[1]),
    .ha1_wb_credit    (ha_wb_credit[1]),
    .ha2_valid        (ha_valid[2]),
    .ha2_wb           (ha_wb[2]),
    .ha2_hdr          (ha_hdr[2]),
    .ha2_req_credit   (ha_req_credit[2]),
    .ha2_wb_credit    (ha_wb_credit[2]),
    .ha3_valid        (ha_valid[3]),
    .ha3_wb           (ha_wb[3]),
    .ha3_hdr          (ha_hdr[3]),
    .ha3_req_credit   (ha_req_credit[3]),
    .ha3_wb_credit    (ha_wb_credit[3]),
    .ha4_valid        (ha_valid[4]),
    .ha4_wb           (ha_wb[4]),
    .ha4_hdr          (ha_hdr[4]),
    .ha4_req_credit   (ha_req_credit[4]),
    .ha4_wb_credit    (ha_wb_credit[4]),
    .ha5_valid        (ha_valid[5]),
    .ha5_wb           (ha_wb[5]),
    .ha5_hdr          (ha_hdr[5]),
    .ha5_req_credit   (ha_req_credit[5]),
    .ha5_wb_credit    (ha_wb_credit[5]),
    .ha6_valid        (ha_valid[6]),
    .ha6_wb           (ha_wb[6]),
    .ha6_hdr          (ha_hdr[6]),
    .ha6_req_credit   (ha_req_credit[6]),
    .ha6_wb_credit    (ha_wb_credit[6]),
    .ha7_valid        (ha_valid[7]),
    .ha7_wb           (ha_wb[7]),
    .ha7_hdr          (ha_hdr[7]),
    .ha7_req_credit   (ha_req_credit[7]),
    .ha7_wb_credit    (ha_wb_credit[7]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_aresetn      (axi_aresetn),
    .irq_violation    (irq_violation),
    .clk_div_phase    (clk_div_phase),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real    period_ns = 0.714;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    errors = 0;
  string test_name = "basic";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Knobs set by the tests
  bit     core_reset_hold = 1'b1;
  int     short_reset_cycles = 0;
  int     chan_mode        [NUM_CHANNELS];
  bit     chan_pause       [NUM_CHANNELS];
  int     chan_rate        [NUM_CHANNELS];
  int     ha_init          [NUM_SLICES][2];
  bit     ha_hold          [NUM_SLICES][2];
  int     ha_budget        [NUM_SLICES][2];
  int     ha_return_delay = 0;
  int     rsp_init         [NUM_PORTS];
  bit     rsp_hold         [NUM_PORTS];
  int     rsp_budget       [NUM_PORTS];
  int     rsp_delay        [NUM_PORTS];
  bit     idle_watch = 1'b0;
  bit     window_active = 1'b0;
  longint irq_high_cycles = 0;

  // Fabric side
  int     fab_credits      [NUM_CHANNELS];
  int     chan_queue       [NUM_CHANNELS][$];
  int     chan_sequence    [NUM_CHANNELS];
  int     chan_stalls      [NUM_CHANNELS];
  longint chan_sent        [NUM_CHANNELS];

  // Home agents and response ports
  int     ha_given         [NUM_SLICES][2];
  int     ha_to_return     [NUM_SLICES][2];
  longint ha_return_due    [NUM_SLICES][2][$];
  longint ha_count         [NUM_SLICES][2];
  int     rsp_given        [NUM_PORTS];
  int     rsp_to_return    [NUM_PORTS];
  longint rsp_due          [NUM_PORTS][$];
  longint rsp_count        [NUM_PORTS];

  // Reset tracking
  // Edge L is the first edge that samples rst_n low. The power-up reset
  // starts from unknown state, so its outputs are judged from edge 5.
  int     reset_age = 0;
  longint reset_low_cycle = RESET_GRACE;
  bit     sent_after_release = 1'b0;
  longint release_cycle = 0;
  longint first_credit_cycle = -1;
  int     axi_reset_age = 0;
  int     both_reset_age = 0;

  // Shadow of the core-domain configuration
  bit       ctrl_enable = 1'b1;
  logic [1:0] ctrl_gran = 2'd0;
  bit       ctrl_fold = 1'b0;

  // Table versions: committed, and one in flight on the bus
  mfw_table_model tables_now = new();
  mfw_table_model tables_next = new();
  bit             table_write_open = 1'b0;
  bit             counts_uncertain = 1'b0;
  longint         model_corrected     [NUM_SLICES];
  longint         model_uncorrectable [NUM_SLICES];

  // Scoreboard
  expect_t book [int];
  int      waiting [logic [63:0]][$];
  int      outcome_of [int];
  int      latency_of [int];
  longint  sent_of [int];
  int      order_last [int];
  longint  table_write_accept [$];
  longint  table_write_answer [$];
  int      next_id = 1;
  int      outstanding = 0;
  longint  checked_in_window = 0;

  // Violation log as seen at the response pins
  logic [63:0] log_response [$];
  logic [31:0] log_detail [$];
  int          log_overflow = 0;

  // Generator state
  mfw_random   traffic_random;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic bit [7:0] verdict_mask(logic [95:0] header, bit writeback, int slice);
    verdict_t now = tables_now.check(header, writeback, ctrl_enable);
    bit [7:0] mask = 8'(1) << now.reason;
    if (table_write_open) begin
      verdict_t next = tables_next.check(header, writeback, ctrl_enable);
      mask |= 8'(1) << next.reason;
      counts_uncertain = 1'b1;
    end
    model_corrected[slice] += now.corrected_passes;
    model_uncorrectable[slice] += now.uncorrectable_passes;
    return mask;
  endfunction

  function automatic int new_entry(int port, bit writeback, logic [95:0] header);
    expect_t entry;
    int      id = next_id++;
    entry.header = header;
    entry.port = port;
    entry.writeback = writeback;
    entry.slice = -1;
    entry.accept = '0;
    entry.forced = 1'b0;
    entry.order = 0;
    entry.sent_cycle = 0;
    book[id] = entry;
    return id;
  endfunction

  // Header with a tag and source unique within the run
  function automatic logic [95:0] unique_header(logic [43:0] address, int partition, int opcode);
    int stamp = next_id;
    return make_header(address, partition, opcode, stamp % 4096, (stamp / 4096) % 1024,
                       25'(stamp * 32'h0001_9E37));
  endfunction

  function automatic int push_header(int port, bit writeback, logic [43:0] address,
                                     int partition, int opcode);
    int id = new_entry(port, writeback, unique_header(address, partition, opcode));
    chan_queue[2 * port + writeback].push_back(id);
    return id;
  endfunction

  function automatic void record_send(int channel, int id);
    expect_t     entry = book[id];
    logic [63:0] key;
    entry.order = chan_sequence[channel]++;
    entry.sent_cycle = cycle;
    sent_of[id] = cycle;
    if (!entry.forced) begin
      entry.slice = map_slice(header_address(entry.header), ctrl_gran, ctrl_fold);
      entry.accept = verdict_mask(entry.header, entry.writeback, entry.slice);
    end
    book[id] = entry;
    key = key_of_header(entry.header, entry.writeback);
    waiting[key].push_back(id);
    outstanding++;
  endfunction

  // Completions of one channel, slice and segment may leave out of order
  // when a table write was accepted before the later one left and answered
  // after the older header was sampled
  function automatic bit table_write_between(longint older_sent);
    foreach (table_write_accept[i]) begin
      if (table_write_accept[i] < cycle && (table_write_answer[i] < 0 || table_write_answer[i] > older_sent)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void complete(int id, int position, int outcome);
    expect_t     entry = book[id];
    logic [63:0] key = key_of_header(entry.header, entry.writeback);
    int          order_key = {outcome != 0, entry.writeback, 2'(entry.port), 3'(entry.slice),
                              8'(header_segment(entry.header))};
    waiting[key].delete(position);
    if (waiting[key].size() == 0) begin
      waiting.delete(key);
    end
    if (order_last.exists(order_key) && order_last[order_key] > entry.order
        && !(outcome != 0 && table_write_between(entry.sent_cycle))) begin
      fail($sformatf("order: header %h (port %0d class %0d slice %0d) passed an older one of its segment",
                     entry.header, entry.port, entry.writeback, entry.slice));
    end
    order_last[order_key] = entry.order;
    outcome_of[id] = outcome;
    latency_of[id] = int'(cycle - entry.sent_cycle);
    book.delete(id);
    outstanding--;
  endfunction

  function automatic string describe(logic [63:0] key);
    string text = "";
    if (waiting.exists(key)) begin
      for (int i = 0; i < waiting[key].size(); i++) begin
        expect_t entry = book[waiting[key][i]];
        text = {text, $sformatf(" [port %0d slice %0d accept %b]", entry.port, entry.slice, entry.accept)};
      end
    end else begin
      text = " (no such header outstanding)";
    end
    return text;
  endfunction

  function automatic void match_home(int slice, bit writeback, logic [95:0] header);
    logic [63:0] key = key_of_header(header, writeback);
    if (waiting.exists(key)) begin
      for (int i = 0; i < waiting[key].size(); i++) begin
        int      id = waiting[key][i];
        expect_t entry = book[id];
        if (entry.header == header && entry.slice == slice && entry.accept[0]) begin
          complete(id, i, 0);
          return;
        end
      end
    end
    fail($sformatf("home agent %0d got an unexpected %s header %h;%s", slice,
                   writeback ? "writeback" : "request", header, describe(key)));
  endfunction

  function automatic void match_response(int port, logic [63:0] response);
    logic [63:0] key = key_of_response(response);
    int          reason = int'(response[2:0]);
    if (reason == 0) begin
      fail($sformatf("response port %0d: completion %h with reason PERMIT", port, response));
    end
    if (waiting.exists(key)) begin
      for (int i = 0; i < waiting[key].size(); i++) begin
        int      id = waiting[key][i];
        expect_t entry = book[id];
        if (entry.port == port && entry.accept[reason] && reason != 0) begin
          log_push(response, {18'b0, 2'(port), 1'b0, 3'(entry.slice), 2'b0, entry.header[57:52]});
          complete(id, i, reason);
          return;
        end
      end
    end
    log_push(response, 32'hFFFF_FFFF);
    fail($sformatf("response port %0d: unexpected completion %h (reason %s);%s", port, response,
                   reason_name(reason), describe(key)));
  endfunction

  function automatic void log_push(logic [63:0] response, logic [31:0] detail);
    if (log_response.size() < LOG_DEPTH) begin
      log_response.push_back(response);
      log_detail.push_back(detail);
    end else if (log_overflow < 16'hFFFF) begin
      log_overflow++;
    end
  endfunction

  function automatic void drop_outstanding();
    int dropped [$];
    foreach (book[id]) begin
      if (book[id].sent_cycle != 0) begin
        dropped.push_back(id);
      end
    end
    foreach (dropped[i]) begin
      outcome_of[dropped[i]] = -1;
      book.delete(dropped[i]);
    end
    waiting.delete();
    outstanding = 0;
  endfunction

  // ==========================================================================
  // Generated traffic
  // ==========================================================================

  // Workload: channel c sends to slice (c + n) mod 8 in cycle n, so the eight
  // channels never meet at a slice. Every sixteenth header of a channel is a
  // write to a read-only range, and the pattern repeats every 16 cycles.
  function automatic int workload_header(int channel, longint now);
    int          slice = int'((channel + now) % NUM_SLICES);
    int          phase = int'(now % 16);
    bit          deny = ((phase + 5 * channel) % 16) == 0;
    int          segment = 8'h20 + int'(((now / 16) + channel) % 4);
    logic [23:0] page = deny ? 24'h900000 + 24'(phase * 16) : 24'(phase * 4096 + channel * 64);
    logic [43:0] address = {8'(segment), page, 3'(phase), 3'(slice), 6'b0};
    int          opcode = (deny || phase % 2 == 1) ? 5'h12 : 5'h02;
    return new_entry(channel / 2, channel % 2, unique_header(address, 5, opcode));
  endfunction

  // Random mix over the segments the random test programs. Half the headers
  // aim at a range edge that was programmed, with its owner more often than not.
  int          random_segments [$];
  int          random_partitions = 3;
  logic [23:0] random_edges [$];
  int          random_owners [$];
  int          random_edge_segments [$];

  function automatic int random_header(int channel);
    logic [43:0] address;
    int          segment;
    logic [23:0] page;
    int          partition = traffic_random.between(1, random_partitions);
    if (traffic_random.chance(90) && random_segments.size() != 0) begin
      segment = random_segments[traffic_random.below(random_segments.size())];
    end else begin
      segment = traffic_random.below(NUM_SEGMENTS);
    end
    page = 24'(traffic_random.below(64) * 24'h40000 + traffic_random.below(4) * 24'h3FFFF / 3);
    if (traffic_random.chance(60) && random_edges.size() != 0) begin
      int pick = traffic_random.below(random_edges.size());
      segment = random_edge_segments[pick];
      page = random_edges[pick] + 24'(traffic_random.below(3)) - 24'd1;
      if (traffic_random.chance(75)) begin
        partition = random_owners[pick];
      end
    end
    address = {8'(segment), page, 12'(traffic_random.next())};
    address[5:0] = '0;
    return new_entry(channel / 2, channel % 2, unique_header(address, partition, traffic_random.below(32)));
  endfunction

  function automatic int next_header(int channel);
    case (chan_mode[channel])
      1: return workload_header(channel, cycle);
      2: begin
        if (traffic_random.below(100) < chan_rate[channel]) begin
          return random_header(channel);
        end
        return 0;
      end
      default: begin
        if (chan_queue[channel].size() != 0) begin
          return chan_queue[channel].pop_front();
        end
        return 0;
      end
    endcase
  endfunction

  function automatic bit channel_has_work(int channel);
    return chan_mode[channel] != 0 || chan_queue[channel].size() != 0;
  endfunction

  // ==========================================================================
  // Cycle process of the fabric, home agents and response ports
  // ==========================================================================

  // Every bench agent samples and drives at the falling edge, so no race with
  // the design's rising edge is possible.
  always @(negedge clk) begin : bench_cycle
    logic  [NUM_CHANNELS-1:0] credit_pins;
    logic  [NUM_CHANNELS-1:0] send_valid;
    logic  [HDR_W-1:0]        send_header [NUM_CHANNELS];
    bit                       barred;
    bit                       walking;
    bit                       grace;

    // Core reset
    if (rst_n && (core_reset_hold || short_reset_cycles > 0)) begin
      rst_n = 1'b0;
      reset_age = 0;
      reset_low_cycle = cycle + 1;
      sent_after_release = 1'b0;
      foreach (fab_credits[c]) begin
        fab_credits[c] = 0;
      end
    end else if (!rst_n && !core_reset_hold && reset_age >= short_reset_cycles) begin
      rst_n = 1'b1;
      short_reset_cycles = 0;
      release_cycle = cycle;
      first_credit_cycle = -1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int k = 0; k < 2; k++) begin
          ha_to_return[s][k] = ha_init[s][k];
        end
      end
      foreach (rsp_to_return[p]) begin
        rsp_to_return[p] = rsp_init[p];
      end
    end
    if (!rst_n) begin
      reset_age++;
    end

    // Outputs launched from edge L+1 on must be low until traffic sent after
    // the release, and the fabric credits until the table walk has ended.
    // Outputs launched at edge L reach partners that are in reset themselves.
    barred = cycle > reset_low_cycle && !sent_after_release;
    walking = cycle > reset_low_cycle && (!rst_n || cycle < release_cycle + 1 + CLEAR_CYCLES);
    grace = !rst_n && !barred;
    if (!rst_n && reset_age == 2) begin
      drop_outstanding();
      foreach (fab_credits[c]) begin
        fab_credits[c] = 0;
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int k = 0; k < 2; k++) begin
          ha_given[s][k] = 0;
          ha_to_return[s][k] = 0;
          ha_return_due[s][k].delete();
        end
        model_corrected[s] = 0;
        model_uncorrectable[s] = 0;
      end
      foreach (rsp_given[p]) begin
        rsp_given[p] = 0;
        rsp_to_return[p] = 0;
        rsp_due[p].delete();
      end
      log_response.delete();
      log_detail.delete();
      log_overflow = 0;
      tables_now.clear();
      tables_next.clear();
      counts_uncertain = 1'b0;
      ctrl_enable = 1'b1;
      ctrl_gran = 2'd0;
      ctrl_fold = 1'b0;
    end

    // Fabric credits
    for (int p = 0; p < NUM_PORTS; p++) begin
      credit_pins[2 * p] = fab_req_credit[p];
      credit_pins[2 * p + 1] = fab_wb_credit[p];
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (credit_pins[c]) begin
        if (walking) begin
          fail($sformatf("fabric channel %0d got a credit at edge L+%0d of a core reset, before the table walk ended",
                         c, cycle + 1 - reset_low_cycle));
        end
        if (rst_n) begin
          if (first_credit_cycle < 0) begin
            first_credit_cycle = cycle;
          end
          fab_credits[c]++;
          if (fab_credits[c] > INGRESS_DEPTH) begin
            fail($sformatf("fabric channel %0d holds %0d credits, more than the ingress FIFO",
                           c, fab_credits[c]));
          end
        end
      end
    end

    // Fabric headers
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      send_valid[c] = 1'b0;
      send_header[c] = '0;
      if (rst_n && !chan_pause[c] && channel_has_work(c)) begin
        if (fab_credits[c] == 0) begin
          chan_stalls[c]++;
        end else begin
          automatic int id = next_header(c);
          if (id != 0) begin
            record_send(c, id);
            send_valid[c] = 1'b1;
            send_header[c] = book[id].header;
            fab_credits[c]--;
            chan_sent[c]++;
            sent_after_release = 1'b1;
          end
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      fab_req_valid[p] = send_valid[2 * p];
      fab_req_hdr[p] = send_header[2 * p];
      fab_wb_valid[p] = send_valid[2 * p + 1];
      fab_wb_hdr[p] = send_header[2 * p + 1];
    end

    // Home agents
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (ha_valid[s] && !grace) begin
        automatic int k = ha_wb[s] ? 1 : 0;
        if (barred) begin
          fail($sformatf("home agent %0d sampled a header at edge L+%0d of a core reset, before any new traffic",
                         s, cycle + 1 - reset_low_cycle));
        end

        // A home agent out of reset takes whatever it samples
        if (rst_n) begin
          if (ha_given[s][k] <= 0) begin
            fail($sformatf("home agent %0d got a %s header with no credit", s, k ? "writeback" : "request"));
          end
          ha_given[s][k]--;
          ha_count[s][k]++;
          if (ha_return_delay == 0) begin
            ha_to_return[s][k]++;
          end else begin
            ha_return_due[s][k].push_back(cycle + ha_return_delay);
          end
          if (!barred) begin
            match_home(s, ha_wb[s], ha_hdr[s]);
          end
          if (window_active) begin
            checked_in_window++;
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        automatic bit pulse = 1'b0;
        while (ha_return_due[s][k].size() != 0 && ha_return_due[s][k][0] <= cycle) begin
          void'(ha_return_due[s][k].pop_front());
          ha_to_return[s][k]++;
        end
        if (rst_n && ha_to_return[s][k] > 0 && (!ha_hold[s][k] || ha_budget[s][k] > 0)) begin
          pulse = 1'b1;
          ha_to_return[s][k]--;
          ha_given[s][k]++;
          if (ha_hold[s][k]) begin
            ha_budget[s][k]--;
          end
        end
        if (k == 0) begin
          ha_req_credit[s] = pulse;
        end else begin
          ha_wb_credit[s] = pulse;
        end
      end
    end

    // Response ports, in port order as the log takes them
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic bit pulse = 1'b0;
      if (fab_rsp_valid[p] && !grace) begin
        if (barred) begin
          fail($sformatf("response port %0d sampled a completion at edge L+%0d of a core reset, before any new traffic",
                         p, cycle + 1 - reset_low_cycle));
        end
        if (rst_n) begin
          if (rsp_given[p] <= 0) begin
            fail($sformatf("response port %0d sent a completion with no credit", p));
          end
          rsp_given[p]--;
          rsp_count[p]++;

          // Buffer freed rsp_delay cycles after its completion
          if (rsp_delay[p] > 1) begin
            rsp_due[p].push_back(cycle + rsp_delay[p] - 1);
          end else begin
            rsp_to_return[p]++;
          end
          if (!barred) begin
            match_response(p, fab_rsp_hdr[p]);
          end
          if (window_active) begin
            checked_in_window++;
          end
        end
      end
      while (rsp_due[p].size() != 0 && rsp_due[p][0] <= cycle) begin
        void'(rsp_due[p].pop_front());
        rsp_to_return[p]++;
      end
      if (rst_n && rsp_to_return[p] > 0 && (!rsp_hold[p] || rsp_budget[p] > 0)) begin
        pulse = 1'b1;
        rsp_to_return[p]--;
        rsp_given[p]++;
        if (rsp_hold[p]) begin
          rsp_budget[p]--;
        end
      end
      fab_rsp_credit[p] = pulse;
    end

    // Idle window
    if (idle_watch) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (ha_valid[s]) begin
          fail($sformatf("home agent %0d got a header in the idle window", s));
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (fab_rsp_valid[p]) begin
          fail($sformatf("response port %0d sent a completion in the idle window", p));
        end
      end
      if (credit_pins != 0) begin
        fail("a fabric credit was returned in the idle window");
      end
    end

    if (irq_violation) begin
      irq_high_cycles++;
    end

    // Bus outputs held low in reset
    // axi_aresetn passes a two-register synchronizer, and the force then
    // acts at the next rising edge of axi_clk, so the outputs are low from
    // the fourth clk edge of the reset.
    axi_reset_age = axi_aresetn ? 0 : axi_reset_age + 1;
    both_reset_age = (!axi_aresetn && !rst_n) ? both_reset_age + 1 : 0;
    if (axi_reset_age > 4) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || irq_violation) begin
        fail($sformatf("bus outputs not low in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq_violation));
      end
    end
    if (both_reset_age > 3 && clk_div_phase) begin
      fail("clk_div_phase toggles while both resets are asserted");
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Outputs as the design presents them at the coming edge, sampled at the
  // falling edge before it. The master acts at the falling edge after an
  // axi_clk edge, using what the design showed at that edge.
  logic        seen_phase = 1'b0;
  logic        seen_awready = 1'b0;
  logic        seen_wready = 1'b0;
  logic        seen_bvalid = 1'b0;
  logic [1:0]  seen_bresp = '0;
  logic        seen_arready = 1'b0;
  logic        seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0]  seen_rresp = '0;

  always @(negedge clk) begin
    seen_phase <= clk_div_phase;
    seen_awready <= axi_awready;
    seen_wready <= axi_wready;
    seen_bvalid <= axi_bvalid;
    seen_bresp <= axi_bresp;
    seen_arready <= axi_arready;
    seen_rvalid <= axi_rvalid;
    seen_rdata <= axi_rdata;
    seen_rresp <= axi_rresp;
  end

  localparam int ON_ACCEPT_NONE       = 0;
  localparam int ON_ACCEPT_CORE_RESET = 1;
  localparam int ON_ACCEPT_AXI_RESET  = 2;
  localparam int ON_OFFER_CORE_RESET  = 3;

  task automatic axi_sync();
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
      if (guard > 64) begin
        fail("axi_clk does not run");
        finish_run();
      end
    end while (!seen_phase);
  endtask

  // Bus transfers run in one process per direction, so that the handshake
  // code exists once however many tests call it.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          on_accept;
    bit          immediate;
    int          ready_delay;
  } axi_job_t;

  axi_job_t    write_jobs [$];
  axi_job_t    read_jobs [$];
  int          write_issued = 0;
  int          write_done = 0;
  int          read_issued = 0;
  int          read_done = 0;
  logic [1:0]  write_response;
  longint      write_accept_cycle;
  longint      write_answer_cycle;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  longint      read_answer_cycle;

  // Core-domain accesses wait for the table walk after a core reset. The bus
  // side learns of the reset through registers on axi_clk, so one taken up to
  // edge L+3, or up to edge R for a longer reset, ends with SLVERR.
  function automatic bit in_walk(longint edge_number);
    return release_cycle >= reset_low_cycle && edge_number > release_cycle + 1
           && edge_number > reset_low_cycle + 3 && edge_number < release_cycle + 1 + CLEAR_CYCLES;
  endfunction

  function automatic void check_core_hold(bit write, logic [15:0] address, longint edge_number);
    logic [15:0] word = {address[15:2], 2'b00};
    bit core = write ? word inside {REG_CTRL, REG_TBL_CMD, REG_LOG_CTRL}
                     : word inside {REG_CTRL, REG_LOG_STATUS, REG_LOG_DATA0, REG_LOG_DATA1, REG_LOG_DATA2};
    if (core && in_walk(edge_number)) begin
      fail($sformatf("AXI %s of %h taken at edge R+%0d of a core reset, before the table walk ended",
                     write ? "write" : "read", address, edge_number - release_cycle - 1));
    end
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int on_accept = ON_ACCEPT_NONE,
                           input bit immediate = 1'b0, input int ready_delay = 0);
    int ticket = ++write_issued;
    write_jobs.push_back('{address, data, strobe, on_accept, immediate, ready_delay});
    wait (write_done >= ticket);
    response = write_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int on_accept = ON_ACCEPT_NONE, input bit immediate = 1'b0,
                          input int ready_delay = 0);
    int ticket = ++read_issued;
    read_jobs.push_back('{address, 32'b0, 4'b0, on_accept, immediate, ready_delay});
    wait (read_done >= ticket);
    data = read_data;
    response = read_response;
  endtask

  initial begin : write_channel
    forever begin
      axi_job_t     job;
      automatic int waited = 0;
      while (write_jobs.size() == 0) begin
        @(negedge clk);
      end
      job = write_jobs.pop_front();
      if (!job.immediate) begin
        axi_sync();
      end
      axi_awvalid = 1'b1;
      axi_awaddr = job.address;
      axi_wvalid = 1'b1;
      axi_wdata = job.data;
      axi_wstrb = job.strobe;
      axi_bready = (job.ready_delay == 0);
      write_response = 2'bxx;
      while (axi_awvalid || axi_wvalid) begin
        axi_sync();
        waited++;
        if (seen_bvalid) begin
          fail($sformatf("AXI write %h: B response before the address and data were taken", job.address));
        end
        if (axi_awvalid && seen_awready) begin
          axi_awvalid = 1'b0;
        end
        if (axi_wvalid && seen_wready) begin
          axi_wvalid = 1'b0;
        end
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write %h not accepted", job.address));
          finish_run();
        end
      end
      write_accept_cycle = cycle;
      check_core_hold(1'b1, job.address, write_accept_cycle);
      if (job.address == REG_TBL_CMD && job.data[0]) begin
        table_write_accept.push_back(cycle);
        table_write_answer.push_back(-1);
      end
      if (job.on_accept == ON_ACCEPT_CORE_RESET) begin
        core_reset_hold = 1'b1;
      end
      if (job.on_accept == ON_ACCEPT_AXI_RESET) begin
        axi_aresetn = 1'b0;
        axi_bready = 1'b0;

        // No answer comes, and the operation ends within 32 axi_clk cycles
        if (job.address == REG_TBL_CMD && job.data[0]) begin
          table_write_answer[$] = cycle + 64;
        end
      end else begin
        waited = 0;
        do begin
          axi_sync();
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI write %h: no B response", job.address));
            finish_run();
          end
        end while (!seen_bvalid);
        write_response = seen_bresp;
        write_answer_cycle = cycle;
        if (job.address == REG_TBL_CMD && job.data[0]) begin
          table_write_answer[$] = cycle;
        end

        // Response held by the master
        if (job.ready_delay > 0) begin
          for (int i = 0; i <= job.ready_delay; i++) begin
            if (i == job.ready_delay) begin
              axi_bready = 1'b1;
            end
            axi_sync();
            if (!seen_bvalid || seen_bresp != write_response) begin
              fail($sformatf("AXI write %h: B response changed while axi_bready was low", job.address));
            end
          end
        end
        axi_bready = 1'b0;
        if (rst_n && waited > (job.address == REG_TBL_CMD ? TABLE_ANSWER : OTHER_ANSWER)) begin
          fail($sformatf("AXI write %h answered %0d axi_clk cycles after acceptance", job.address, waited));
        end
      end
      write_done++;
    end
  end

  initial begin : read_channel
    forever begin
      axi_job_t     job;
      automatic int waited = 0;
      longint       accepted;
      while (read_jobs.size() == 0) begin
        @(negedge clk);
      end
      job = read_jobs.pop_front();
      if (!job.immediate) begin
        axi_sync();
      end
      axi_arvalid = 1'b1;
      axi_araddr = job.address;
      axi_rready = (job.ready_delay == 0);
      if (job.on_accept == ON_OFFER_CORE_RESET) begin
        core_reset_hold = 1'b1;
      end
      read_data = 'x;
      read_response = 2'bxx;
      while (axi_arvalid) begin
        axi_sync();
        waited++;
        if (seen_rvalid) begin
          fail($sformatf("AXI read %h: R response before the address was taken", job.address));
        end
        if (seen_arready) begin
          axi_arvalid = 1'b0;
          accepted = cycle;
          check_core_hold(1'b0, job.address, accepted);
        end
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read %h not accepted", job.address));
          finish_run();
        end
      end
      waited = 0;
      do begin
        axi_sync();
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read %h: no R response", job.address));
          finish_run();
        end
      end while (!seen_rvalid);
      read_data = seen_rdata;
      read_response = seen_rresp;
      read_answer_cycle = cycle;
      if (job.address == REG_STATUS && read_data[0] && accepted >= reset_low_cycle + 3
          && (release_cycle < reset_low_cycle || read_answer_cycle < release_cycle + 1 + CLEAR_CYCLES)) begin
        fail($sformatf("STATUS read answered at edge L+%0d of a core reset shows ready, before the table walk ended",
                       read_answer_cycle - reset_low_cycle));
      end

      // Response held by the master
      if (job.ready_delay > 0) begin
        for (int i = 0; i <= job.ready_delay; i++) begin
          if (i == job.ready_delay) begin
            axi_rready = 1'b1;
          end
          axi_sync();
          if (!seen_rvalid || seen_rresp != read_response || seen_rdata != read_data) begin
            fail($sformatf("AXI read %h: R response changed while axi_rready was low", job.address));
          end
        end
      end
      axi_rready = 1'b0;
      if (waited > OTHER_ANSWER) begin
        fail($sformatf("AXI read %h answered %0d axi_clk cycles after acceptance", job.address, waited));
      end
      if (read_response != RESP_OKAY && read_data != 0) begin
        fail($sformatf("AXI read %h answered %b with data %h", job.address, read_response, read_data));
      end
      read_done++;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_done();
    if (outstanding != 0) begin
      return 1'b0;
    end
    foreach (chan_queue[c]) begin
      if (chan_queue[c].size() != 0 || chan_mode[c] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_drain(input int limit = 3000);
    int waited = 0;
    while (!traffic_done()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        int shown = 0;
        fail($sformatf("traffic did not drain: %0d headers outstanding", outstanding));
        foreach (book[id]) begin
          if (book[id].sent_cycle != 0 && shown < 6) begin
            $display("  outstanding %h port %0d class %0d slice %0d accept %b sent %0d", book[id].header,
                     book[id].port, book[id].writeback, book[id].slice, book[id].accept, book[id].sent_cycle);
            shown++;
          end
        end
        foreach (chan_queue[c]) begin
          if (chan_queue[c].size() != 0 || chan_mode[c] != 0) begin
            $display("  channel %0d: %0d queued, mode %0d, %0d credits", c, chan_queue[c].size(), chan_mode[c],
                     fab_credits[c]);
          end
          chan_queue[c].delete();
        end
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_done(input int id, input int limit = 400);
    int waited = 0;
    while (!outcome_of.exists(id)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("header %0d did not complete", id));
        return;
      end
    end
  endtask

  function automatic int done_count(int ids [$]);
    int count = 0;
    foreach (ids[i]) begin
      count += outcome_of.exists(ids[i]) ? 1 : 0;
    end
    return count;
  endfunction

  task automatic expect_outcome(input int id, input int reason);
    wait_done(id);
    if (outcome_of.exists(id) && outcome_of[id] != reason) begin
      fail($sformatf("header %0d ended %s, expected %s", id, reason_name(outcome_of[id]), reason_name(reason)));
    end
  endtask

  // ==========================================================================
  // Reset and start-up
  // ==========================================================================

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      longint started = cycle;
      reg_read(REG_STATUS, status);
      polls++;

      // A read issued after the first credit must show the core ready
      if (!status[0] && first_credit_cycle >= 0 && first_credit_cycle < started) begin
        fail("a fabric credit came before STATUS showed the core ready");
      end
      if (polls > 200) begin
        fail("core never ready");
        finish_run();
      end
    end while (!status[0]);
    for (int waited = 0; waited < 64; waited++) begin
      bit full = 1'b1;
      foreach (fab_credits[c]) begin
        full &= fab_credits[c] == INGRESS_DEPTH;
      end
      if (full) begin
        break;
      end
      @(negedge clk);
    end
    foreach (fab_credits[c]) begin
      if (fab_credits[c] != INGRESS_DEPTH) begin
        fail($sformatf("fabric channel %0d got %0d credits after reset", c, fab_credits[c]));
      end
    end
    if (first_credit_cycle >= 0 && first_credit_cycle - release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("first fabric credit %0d cycles after reset, before the tables can be cleared",
                     first_credit_cycle - release_cycle));
    end
    if (first_credit_cycle - release_cycle > READY_CYCLES + 4) begin
      fail($sformatf("first fabric credit %0d cycles after reset", first_credit_cycle - release_cycle));
    end
  endtask

  task automatic start_up();
    core_reset_hold = 1'b1;
    axi_aresetn = 1'b0;
    wait_cycles(12);
    axi_aresetn = 1'b1;
    core_reset_hold = 1'b0;
    wait_cycles(2);
    wait_core_ready();
  endtask

  task automatic core_reset(input int length);
    core_reset_hold = 1'b1;
    wait_cycles(length);
    core_reset_hold = 1'b0;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Configuration and tables
  // ==========================================================================

  // Staging registers as last written, so that unchanged ones are skipped
  localparam int STAGE_SELECT = 0;
  localparam int STAGE_DATA0  = 1;
  localparam int STAGE_DATA1  = 2;

  logic [31:0] staged [3] = '{default: '0};
  bit          staged_known [3] = '{default: 1'b1};

  task automatic forget_staging();
    staged_known = '{default: 1'b0};
  endtask

  task automatic write_ctrl(input bit enable, input logic [1:0] gran, input bit fold);
    reg_write(REG_CTRL, {28'b0, fold, gran, enable});
    ctrl_enable = enable;
    ctrl_gran = gran;
    ctrl_fold = fold;
  endtask

  task automatic stage(input int which, input logic [31:0] value);
    logic [15:0] address [3] = '{REG_TBL_SEL, REG_TBL_WDATA0, REG_TBL_WDATA1};
    if (!staged_known[which] || value != staged[which]) begin
      reg_write(address[which], value);
      staged[which] = value;
      staged_known[which] = 1'b1;
    end
  endtask

  // Write command with the model opened for the bus window
  task automatic table_command(input bit is_range, input int index, input logic [63:0] codeword);
    logic [1:0] response;
    tables_next.copy_from(tables_now);
    tables_next.write(is_range, index, codeword);
    table_write_open = 1'b1;
    foreach (book[id]) begin
      if (book[id].sent_cycle != 0 && !book[id].forced) begin
        verdict_t next = tables_next.check(book[id].header, book[id].writeback, ctrl_enable);
        book[id].accept[next.reason] = 1'b1;
        counts_uncertain = 1'b1;
      end
    end
    axi_write(REG_TBL_CMD, 32'h1, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("table write of %s %0d answered %b", is_range ? "range" : "segment", index, response));
    end else begin
      tables_now.copy_from(tables_next);
    end
    table_write_open = 1'b0;
  endtask

  // Table writes are carried out by one process, for the same reason as the
  // bus transfers
  typedef struct {
    bit          is_range;
    int          index;
    logic [63:0] payload;
    logic [63:0] inject;
  } table_job_t;

  table_job_t table_jobs [$];
  int         table_issued = 0;
  int         table_done = 0;

  task automatic table_write(input bit is_range, input int index, input logic [63:0] payload,
                             input logic [63:0] inject = '0);
    int ticket = ++table_issued;
    table_jobs.push_back('{is_range, index, payload, inject});
    wait (table_done >= ticket);
  endtask

  initial begin : table_channel
    forever begin
      table_job_t  job;
      logic [63:0] codeword;
      while (table_jobs.size() == 0) begin
        @(negedge clk);
      end
      job = table_jobs.pop_front();
      stage(STAGE_SELECT, {19'b0, job.is_range, 2'b0, 10'(job.index)});
      stage(STAGE_DATA0, job.payload[31:0]);
      if (job.is_range) begin
        stage(STAGE_DATA1, {7'b0, job.payload[56:32]});
      end
      if (job.inject != 0) begin
        reg_write(REG_TBL_INJ0, job.inject[31:0]);
        reg_write(REG_TBL_INJ1, job.inject[63:32]);
      end
      codeword = job.is_range ? range_encode(job.payload[56:0]) : 64'(segment_encode(job.payload[25:0]));
      table_command(job.is_range, job.index, codeword ^ job.inject);
      table_done++;
    end
  end

  task automatic write_segment(input int index, input bit valid, input int count, input int first_bucket,
                               input logic [63:0] inject = '0, input logic [13:0] reserved = '0);
    table_write(1'b0, index, 64'(segment_payload(valid, count, first_bucket, reserved)), inject);
  endtask

  task automatic write_range(input int bucket, input int lane, input bit valid, input bit read, input bit write,
                             input int owner, input logic [23:0] base, input logic [23:0] limit,
                             input logic [63:0] inject = '0);
    int entry = (bucket * W + lane) % NUM_ENTRIES;
    table_write(1'b1, entry, 64'(range_payload(valid, read, write, owner, base, limit)), inject);
  endtask

  task automatic table_read(input int slice, input bit is_range, input int index, input bit raw,
                            output logic [63:0] data, output logic [1:0] status);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word;
    stage(STAGE_SELECT, {11'b0, raw, 1'b0, 3'(slice), 3'b0, is_range, 2'b0, 10'(index)});
    reg_write(REG_TBL_CMD, 32'h2);
    reg_read(REG_TBL_RDATA0, low);
    reg_read(REG_TBL_RDATA1, high);
    reg_read(REG_TBL_RSTAT, word);
    data = {high, low};
    status = word[1:0];
  endtask

  task automatic read_counters(input int slice, output int corrected, output int uncorrectable);
    logic [31:0] low;
    logic [31:0] high;
    stage(STAGE_SELECT, {13'b0, 3'(slice), 16'b0});
    reg_write(REG_TBL_CMD, 32'h4);
    reg_read(REG_TBL_RDATA0, low);
    reg_read(REG_TBL_RDATA1, high);
    if (high != 0) begin
      fail($sformatf("counter read of slice %0d: TBL_RDATA1 is %h", slice, high));
    end
    corrected = int'(low[15:0]);
    uncorrectable = int'(low[31:16]);
  endtask

  task automatic check_counters(input string context_name);
    if (counts_uncertain) begin
      return;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      int corrected;
      int uncorrectable;
      longint ce = model_corrected[s] > 16'hFFFF ? 16'hFFFF : model_corrected[s];
      longint ue = model_uncorrectable[s] > 16'hFFFF ? 16'hFFFF : model_uncorrectable[s];
      read_counters(s, corrected, uncorrectable);
      if (corrected != ce || uncorrectable != ue) begin
        fail($sformatf("%s: slice %0d counts CE %0d UE %0d, expected CE %0d UE %0d", context_name, s,
                       corrected, uncorrectable, ce, ue));
      end
    end
  endtask

  // Address of a segment and page that the current map sends to a slice
  function automatic logic [43:0] address_for(int segment, logic [23:0] page, int slice);
    for (int flip = 0; flip < 8; flip++) begin
      for (int low = 0; low < 64; low++) begin
        logic [43:0] address = {8'(segment), page ^ 24'(flip), 6'(low), 6'b0};
        if (map_slice(address, ctrl_gran, ctrl_fold) == slice) begin
          return address;
        end
      end
    end
    return {8'(segment), page, 12'b0};
  endfunction

  // ==========================================================================
  // Standard tables
  // ==========================================================================

  // Segment 10: one bucket; lane 0 owner 5 read-write over the low quarter,
  //   lane 1 owner 5 read-only, lane 2 owner 9 read-write.
  // Segment 11: two buckets, the hit in the second.
  // Segment 12: three buckets, the hit in the third.
  // Segment 13: invalid. Segment 14: valid with no buckets.
  // Segment 15: one bucket with two overlapping ranges.
  localparam int SEG_ONE     = 8'h10;
  localparam int SEG_TWO     = 8'h11;
  localparam int SEG_THREE   = 8'h12;
  localparam int SEG_INVALID = 8'h13;
  localparam int SEG_EMPTY   = 8'h14;
  localparam int SEG_OVERLAP = 8'h15;
  localparam int OWNER       = 5;

  localparam logic [23:0] PAGE_RW     = 24'h001000;
  localparam logic [23:0] PAGE_RO     = 24'h401000;
  localparam logic [23:0] PAGE_OTHER  = 24'h801000;
  localparam logic [23:0] PAGE_NONE   = 24'hF01000;

  task automatic program_standard();
    write_segment(SEG_ONE, 1'b1, 1, 16);
    write_range(16, 0, 1'b1, 1'b1, 1'b1, OWNER, 24'h000000, 24'h3FFFFF);
    write_range(16, 1, 1'b1, 1'b1, 1'b0, OWNER, 24'h400000, 24'h7FFFFF);
    if (W > 2) begin
      write_range(16, 2, 1'b1, 1'b1, 1'b1, 9, 24'h800000, 24'hBFFFFF);
    end else begin
      write_range(17, 0, 1'b1, 1'b1, 1'b1, 9, 24'h800000, 24'hBFFFFF);
      write_segment(SEG_ONE, 1'b1, 2, 16);
    end
    write_segment(SEG_TWO, 1'b1, 2, 40);
    write_range(41, W - 1, 1'b1, 1'b1, 1'b1, OWNER, 24'h000000, 24'hFFFFFF);
    write_segment(SEG_THREE, 1'b1, 3, 60);
    write_range(62, W - 1, 1'b1, 1'b1, 1'b1, OWNER, 24'h000000, 24'hFFFFFF);
    write_segment(SEG_INVALID, 1'b0, 1, 80);
    write_segment(SEG_EMPTY, 1'b1, 0, 80);
    write_segment(SEG_OVERLAP, 1'b1, 1, 82);
    write_range(82, 0, 1'b1, 1'b1, 1'b1, OWNER, 24'h000000, 24'h00FFFF);
    write_range(82, 1, 1'b1, 1'b1, 1'b1, OWNER, 24'h008000, 24'h01FFFF);
  endtask

  function automatic int push_to(int port, bit writeback, int slice, int segment, logic [23:0] page,
                                 int partition = OWNER, bit write = 1'b0);
    return push_header(port, writeback, address_for(segment, page, slice), partition, write ? 5'h12 : 5'h02);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int CASE_LINES = 4096;

  logic [31:0]  case_ctrl      [1];
  logic [63:0]  case_segments  [CASE_LINES];
  logic [11:0]  case_seg_index [CASE_LINES];
  logic [127:0] case_ranges    [CASE_LINES];
  logic [15:0]  case_rng_index [CASE_LINES];
  logic [127:0] case_headers   [CASE_LINES];
  logic [31:0]  case_counts    [NUM_SLICES];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  int case_touched_segments [$];
  int case_touched_ranges [$];

  // Zero codewords back into every entry a case wrote
  task automatic clear_case();
    foreach (case_touched_segments[i]) begin
      table_write(1'b0, case_touched_segments[i], '0);
    end
    foreach (case_touched_ranges[i]) begin
      table_write(1'b1, case_touched_ranges[i], '0);
    end
    case_touched_segments.delete();
    case_touched_ranges.delete();
  endtask

  task automatic run_case(input string name);
    string  folder = {"tests/cases/", name, "/"};
    int     segment_count = 0;
    int     range_count = 0;
    int     header_count = 0;
    bit     with_counts;
    longint corrected_before [NUM_SLICES];
    longint uncorrectable_before [NUM_SLICES];
    int     disagreements = 0;

    foreach (case_segments[i]) begin
      case_segments[i] = 64'h0000_0000_4000_0000;
      case_seg_index[i] = 12'hFFF;
      case_ranges[i] = {64'b0, 64'hF000_0000_0000_0000};
      case_rng_index[i] = 16'hFFFF;
      case_headers[i] = {32'hFFFF_FFFF, 96'b0};
    end
    case_ctrl[0] = 32'hFFFF_FFFF;
    if (!file_exists({folder, "headers.memh"}) || !file_exists({folder, "ctrl.memh"})) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    $readmemh({folder, "ctrl.memh"}, case_ctrl);
    if (file_exists({folder, "segments.memh"})) begin
      $readmemh({folder, "segments.memh"}, case_segments);
      $readmemh({folder, "segments_index.memh"}, case_seg_index);
    end
    if (file_exists({folder, "ranges.memh"})) begin
      $readmemh({folder, "ranges.memh"}, case_ranges);
      $readmemh({folder, "ranges_index.memh"}, case_rng_index);
    end
    $readmemh({folder, "headers.memh"}, case_headers);
    with_counts = file_exists({folder, "expected_counts.memh"});
    if (with_counts) begin
      $readmemh({folder, "expected_counts.memh"}, case_counts);
    end
    while (segment_count < CASE_LINES && case_seg_index[segment_count] != 12'hFFF) begin
      segment_count++;
    end
    while (range_count < CASE_LINES && case_rng_index[range_count] != 16'hFFFF) begin
      range_count++;
    end
    while (header_count < CASE_LINES && case_headers[header_count][127:96] != 32'hFFFF_FFFF) begin
      header_count++;
    end
    $display("case %s: CTRL %h, %0d segment writes, %0d range writes, %0d headers", name, case_ctrl[0],
             segment_count, range_count, header_count);

    // Configuration and tables
    write_ctrl(case_ctrl[0][0], case_ctrl[0][2:1], case_ctrl[0][3]);
    for (int i = 0; i < segment_count; i++) begin
      table_write(1'b0, int'(case_seg_index[i]), {38'b0, case_segments[i][25:0]},
                  {32'b0, case_segments[i][63:32]});
      case_touched_segments.push_back(int'(case_seg_index[i]));
    end
    for (int i = 0; i < range_count; i++) begin
      table_write(1'b1, int'(case_rng_index[i]), {7'b0, case_ranges[i][56:0]}, 64'(case_ranges[i][127:64]));
      case_touched_ranges.push_back(int'(case_rng_index[i]));
    end
    foreach (corrected_before[s]) begin
      corrected_before[s] = model_corrected[s];
      uncorrectable_before[s] = model_uncorrectable[s];
    end

    // Headers, with the case's expectation checked against the bench's own model
    for (int i = 0; i < header_count; i++) begin
      logic [127:0] line = case_headers[i];
      bit           writeback = line[127];
      int           slice = int'(line[126:124]);
      int           reason = int'(line[123:121]);
      int           port = int'(line[120:119]);
      logic [95:0]  header = line[95:0];
      verdict_t     verdict = tables_now.check(header, writeback, ctrl_enable);
      int           mapped = map_slice(header_address(header), ctrl_gran, ctrl_fold);
      int           id;
      if ((verdict.reason != reason || mapped != slice) && disagreements < 5) begin
        fail($sformatf("case %s line %0d: file expects slice %0d %s, bench model gives slice %0d %s", name, i,
                       slice, reason_name(reason), mapped, reason_name(verdict.reason)));
        disagreements++;
      end
      id = new_entry(port, writeback, header);
      book[id].forced = 1'b1;
      book[id].slice = slice;
      book[id].accept = 8'(1) << reason;
      model_corrected[mapped] += verdict.corrected_passes;
      model_uncorrectable[mapped] += verdict.uncorrectable_passes;
      chan_queue[2 * port + writeback].push_back(id);
    end
    wait_drain(2000 + 4 * header_count);

    // Error counts
    if (with_counts) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        int corrected;
        int uncorrectable;
        longint model_ce = model_corrected[s] - corrected_before[s];
        longint model_ue = model_uncorrectable[s] - uncorrectable_before[s];
        if (model_ce != case_counts[s][15:0] || model_ue != case_counts[s][31:16]) begin
          fail($sformatf("case %s slice %0d: file expects CE %0d UE %0d, bench model gives CE %0d UE %0d", name, s,
                         case_counts[s][15:0], case_counts[s][31:16], model_ce, model_ue));
        end
        read_counters(s, corrected, uncorrectable);
        if (longint'(corrected) != corrected_before[s] + case_counts[s][15:0]
            || longint'(uncorrectable) != uncorrectable_before[s] + case_counts[s][31:16]) begin
          fail($sformatf("case %s slice %0d counts CE %0d UE %0d, expected CE %0d UE %0d", name, s, corrected,
                         uncorrectable, corrected_before[s] + case_counts[s][15:0],
                         uncorrectable_before[s] + case_counts[s][31:16]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "mfw_tb_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam longint WATCHDOG_CYCLES = 120000;

  int  seed = 1;
  bit  known_test;

  // Agent settings of a run's start, also restored between two sequences
  task automatic default_knobs();
    for (int s = 0; s < NUM_SLICES; s++) begin
      ha_init[s][0] = 24;
      ha_init[s][1] = 24;
      ha_hold[s] = '{default: 1'b0};
    end
    foreach (rsp_init[p]) begin
      rsp_init[p] = 16;
      rsp_delay[p] = 1;
      rsp_hold[p] = 1'b0;
    end
    foreach (chan_rate[c]) begin
      chan_rate[c] = 50;
      chan_pause[c] = 1'b0;
      chan_mode[c] = 0;
    end
  endtask

  // A second sequence in one run starts from drained traffic and the
  // defaults, and applies its own settings with a core reset
  task automatic next_sequence();
    stop_traffic();
    release_holds();
    wait_drain();
    default_knobs();
  endtask

  initial begin
    default_knobs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    traffic_random = new(seed);
    $display("test %s seed %0d period %0.3f ns W %0d", test_name, seed, period_ns, W);
    known_test = test_name inside {"workload", "idle", "tables", "ecc", "multibucket", "credits", "resets",
                                   "addrmap", "log", "basic", "random"};
    if (!known_test) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // One process per test keeps each one's code apart
  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "tables") begin
      test_tables();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "ecc") begin
      test_ecc();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "multibucket") begin
      test_multibucket();
      next_sequence();
      test_bucket_rate();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "credits") begin
      test_credits();
      next_sequence();
      test_denied_flood();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "resets") begin
      test_resets();
      next_sequence();
      test_short_reset();
      next_sequence();
      test_bus_abort();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "addrmap") begin
      test_addrmap();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "log") begin
      test_log();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "basic") begin
      test_basic();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "random") begin
      test_random(seed);
      finish_run();
    end
  end

  // Watchdog
  initial begin
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    fail("watchdog: the run took too long");
    finish_run();
  end

endmodule
