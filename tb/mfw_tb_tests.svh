// ============================================================================
// mfw_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic stop_traffic();
    foreach (chan_mode[c]) begin
      chan_mode[c] = 0;
    end
  endtask

  task automatic start_random_traffic(input int rate);
    foreach (chan_mode[c]) begin
      chan_rate[c] = rate;
      chan_mode[c] = 2;
    end
  endtask

  task automatic release_holds();
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < 2; k++) begin
        ha_hold[s][k] = 1'b0;
        ha_budget[s][k] = 0;
      end
    end
    foreach (rsp_hold[p]) begin
      rsp_hold[p] = 1'b0;
      rsp_budget[p] = 0;
    end
    foreach (chan_pause[c]) begin
      chan_pause[c] = 1'b0;
    end
  endtask

  task automatic expect_all(input int ids [$], input int reason);
    foreach (ids[i]) begin
      expect_outcome(ids[i], reason);
    end
  endtask

  task automatic expect_done(input string what, input int ids [$], input int count);
    int done = done_count(ids);
    if (done != count) begin
      fail($sformatf("%s: %0d of %0d headers done, expected %0d", what, done, ids.size(), count));
    end
  endtask

  // The log as the response pins filled it
  task automatic check_log_status(input string what);
    reg_expect(REG_LOG_STATUS, {16'(log_overflow), 11'b0, 5'(log_response.size())});
  endtask

  task automatic pop_log_entry();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    reg_read(REG_LOG_DATA0, word0);
    reg_read(REG_LOG_DATA1, word1);
    reg_read(REG_LOG_DATA2, word2);
    if (log_response.size() == 0) begin
      fail("log pop with the bench's log empty");
      return;
    end
    if ({word1, word0} != log_response[0] || word2[13:0] != log_detail[0][13:0]) begin
      fail($sformatf("log entry %h %h, expected %h %h", {word1, word0}, word2, log_response[0], log_detail[0]));
    end
    reg_write(REG_LOG_CTRL, 32'h1);
    void'(log_response.pop_front());
    void'(log_detail.pop_front());
  endtask

  // ==========================================================================
  // workload: sustained load and the throughput figure
  // ==========================================================================

  task automatic program_workload();
    for (int i = 0; i < 4; i++) begin
      write_segment(8'h20 + i, 1'b1, 1, 8 * i);
      write_range(8 * i, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'h7FFFFF);
      write_range(8 * i, 1, 1'b1, 1'b1, 1'b0, 5, 24'h800000, 24'hFFFFFF);
    end
  endtask

  task automatic test_workload();
    real    start_ns;
    real    end_ns;
    real    rate;
    longint stalls = 0;
    start_up();
    program_workload();

    foreach (chan_mode[c]) begin
      chan_mode[c] = 1;
    end
    wait_cycles(400);
    foreach (chan_stalls[c]) begin
      chan_stalls[c] = 0;
    end
    checked_in_window = 0;
    window_active = 1'b1;
    start_ns = $realtime;
    wait_cycles(WORKLOAD_WINDOW);
    window_active = 1'b0;
    end_ns = $realtime;
    stop_traffic();
    wait_drain();

    rate = real'(checked_in_window) / real'(WORKLOAD_WINDOW);
    foreach (chan_stalls[c]) begin
      stalls += chan_stalls[c];
    end
    $display("workload: %0d headers checked in %0d cycles, %0d channel cycles stalled on credits",
             checked_in_window, WORKLOAD_WINDOW, stalls);
    $display("FIGURE checks_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
    if (checked_in_window < longint'(NUM_SLICES) * WORKLOAD_WINDOW) begin
      fail($sformatf("throughput %0.3f headers per cycle, below one per slice per cycle", rate));
    end
  endtask

  // ==========================================================================
  // idle: loaded tables, no traffic
  // ==========================================================================

  task automatic test_idle();
    int     given_home [NUM_SLICES][2];
    int     given_response [NUM_PORTS];
    int     ids [$];
    logic [31:0] status;
    start_up();
    program_workload();

    foreach (chan_mode[c]) begin
      chan_mode[c] = 1;
    end
    wait_cycles(100);
    stop_traffic();
    wait_drain();
    wait_cycles(16);
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b011) begin
      fail($sformatf("STATUS %h before the idle window, expected ready and idle", status));
    end

    given_home = ha_given;
    given_response = rsp_given;
    idle_watch = 1'b1;
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_cycles(IDLE_WINDOW);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    idle_watch = 1'b0;
    foreach (fab_credits[c]) begin
      if (fab_credits[c] != INGRESS_DEPTH) begin
        fail($sformatf("fabric channel %0d holds %0d credits after the idle window", c, fab_credits[c]));
      end
    end
    if (given_home != ha_given || given_response != rsp_given) begin
      fail("credits changed in the idle window");
    end

    // One header each way afterwards
    ids.push_back(push_header(0, 1'b0, {8'h20, 24'h001000, 6'd0, 6'd0}, 5, 5'h02));
    ids.push_back(push_header(1, 1'b1, {8'h21, 24'h002000, 3'd0, 3'd3, 6'd0}, 5, 5'h00));
    ids.push_back(push_header(2, 1'b0, {8'h22, 24'h901000, 3'd0, 3'd6, 6'd0}, 5, 5'h12));
    expect_outcome(ids[0], REASON_PERMIT);
    expect_outcome(ids[1], REASON_PERMIT);
    expect_outcome(ids[2], REASON_ACCESS);
    wait_drain();
  endtask

  // ==========================================================================
  // tables: registers, programming and read-back
  // ==========================================================================

  task automatic check_entry(input int slice, input bit is_range, input int index, input logic [63:0] codeword,
                             input bit raw);
    logic [63:0] data;
    logic [1:0]  status;
    decoded_t    decoded = is_range ? range_decode(codeword) : segment_decode(codeword[31:0]);
    table_read(slice, is_range, index, raw, data, status);
    if (status != {decoded.uncorrectable, decoded.corrected}) begin
      fail($sformatf("%s %0d from slice %0d (%s): TBL_RSTAT %b, expected %b", is_range ? "range" : "segment",
                     index, slice, raw ? "raw" : "corrected", status, {decoded.uncorrectable, decoded.corrected}));
    end
    if (raw && data != codeword) begin
      fail($sformatf("%s %0d from slice %0d raw: %h, expected %h", is_range ? "range" : "segment", index, slice,
                     data, codeword));
    end
    if (!raw && !decoded.uncorrectable && data != decoded.data) begin
      fail($sformatf("%s %0d from slice %0d corrected: %h, expected %h", is_range ? "range" : "segment", index,
                     slice, data, decoded.data));
    end
  endtask

  task automatic test_tables();
    logic [1:0]  response;
    logic [31:0] data;
    int          ids [$];
    logic [15:0] unmapped [7] = '{16'h034, 16'h038, 16'h03C, 16'h054, 16'h0FC, 16'h100, 16'hFFFC};
    int          slices [3] = '{0, 3, 7};
    int          turn = 0;
    start_up();

    // Identification and reset values, read-only and write-only registers
    reg_expect(REG_ID, {16'h4D46, 8'h01, 4'h0, 4'(W)}, 32'hFFFF_FF0F);
    reg_expect(REG_STATUS, 32'h3, 32'h7);
    reg_expect(REG_CTRL, 32'h1, 32'hF);
    reg_expect(REG_IRQ_EN, 32'h0, 32'h1);
    reg_expect(REG_TBL_SEL, 32'h0);
    reg_expect(REG_TBL_INJ0, 32'h0);
    reg_expect(REG_TBL_INJ1, 32'h0);
    reg_expect(REG_TBL_CMD, 32'h0);
    reg_expect(REG_LOG_STATUS, 32'h0);
    reg_expect(REG_LOG_CTRL, 32'h0);
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, {16'h4D46, 8'h01, 4'h0, 4'(W)});
    reg_write(REG_TBL_CMD, 32'h0);

    // Storage and byte strobes
    reg_write(REG_TBL_WDATA0, 32'hFFFF_FFFF);
    reg_write(REG_TBL_WDATA0, 32'h1234_5678, 4'b0101);
    reg_expect(REG_TBL_WDATA0, 32'hFF34_FF78);
    reg_write(REG_TBL_SEL, 32'hFFFF_FFFF);
    reg_expect(REG_TBL_SEL, 32'h0017_13FF);
    reg_write(REG_TBL_WDATA1, 32'hFFFF_FFFF);
    reg_expect(REG_TBL_WDATA1, 32'h01FF_FFFF);
    reg_write(REG_TBL_INJ1, 32'hA5A5_5A5A);
    reg_expect(REG_TBL_INJ1, 32'hA5A5_5A5A);
    reg_write(REG_TBL_INJ1, 32'h0);
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_EN, 32'h1);
    reg_write(REG_IRQ_EN, 32'h0);
    reg_write(REG_TBL_SEL, 32'h0);
    reg_write(REG_TBL_WDATA0, 32'h0);
    reg_write(REG_TBL_WDATA1, 32'h0);

    // Each byte strobe alone
    reg_write(REG_IRQ_EN, 32'h1, 4'b1110);
    reg_expect(REG_IRQ_EN, 32'h0);
    reg_write(REG_TBL_SEL, 32'hFFFF_FFFF, 4'b1000);
    reg_expect(REG_TBL_SEL, 32'h0);
    reg_write(REG_TBL_SEL, 32'hFFFF_FFFF, 4'b0001);
    reg_expect(REG_TBL_SEL, 32'h0000_00FF);
    reg_write(REG_TBL_SEL, 32'hFFFF_FFFF, 4'b0010);
    reg_expect(REG_TBL_SEL, 32'h0000_13FF);
    reg_write(REG_TBL_SEL, 32'hFFFF_FFFF, 4'b0100);
    reg_expect(REG_TBL_SEL, 32'h0017_13FF);
    reg_write(REG_TBL_WDATA1, 32'hFFFF_FFFF, 4'b1000);
    reg_expect(REG_TBL_WDATA1, 32'h0100_0000);
    reg_write(REG_TBL_WDATA1, 32'hFFFF_FFFF, 4'b0101);
    reg_expect(REG_TBL_WDATA1, 32'h01FF_00FF);
    reg_write(REG_TBL_WDATA1, 32'h1234_5678, 4'b0111);
    reg_expect(REG_TBL_WDATA1, 32'h0134_5678);
    reg_write(REG_TBL_INJ0, 32'hFFFF_FFFF, 4'b1010);
    reg_expect(REG_TBL_INJ0, 32'hFF00_FF00);
    reg_write(REG_TBL_INJ1, 32'hFFFF_FFFF, 4'b0101);
    reg_expect(REG_TBL_INJ1, 32'h00FF_00FF);
    reg_write(REG_TBL_INJ0, 32'h0);
    reg_write(REG_TBL_INJ1, 32'h0);
    reg_write(REG_TBL_SEL, 32'h0);
    reg_write(REG_TBL_WDATA1, 32'h0);

    // Responses held by the master with its ready low
    axi_write(REG_TBL_WDATA0, 32'hC0DE_0001, 4'hF, response, ON_ACCEPT_NONE, 1'b0, 3);
    if (response != RESP_OKAY) begin
      fail($sformatf("held write to TBL_WDATA0 answered %b", response));
    end
    axi_read(REG_TBL_WDATA0, data, response, ON_ACCEPT_NONE, 1'b0, 3);
    if (response != RESP_OKAY || data != 32'hC0DE_0001) begin
      fail($sformatf("held read of TBL_WDATA0: %h answered %b", data, response));
    end
    axi_read(REG_CTRL, data, response, ON_ACCEPT_NONE, 1'b0, 2);
    if (response != RESP_OKAY || data[3:0] != 4'h1) begin
      fail($sformatf("held read of CTRL: %h answered %b", data, response));
    end
    axi_write(16'h060, 32'h1, 4'hF, response, ON_ACCEPT_NONE, 1'b0, 2);
    if (response != RESP_DECERR) begin
      fail($sformatf("held write to unmapped 0060 answered %b", response));
    end
    axi_read(16'h060, data, response, ON_ACCEPT_NONE, 1'b0, 2);
    if (response != RESP_DECERR) begin
      fail($sformatf("held read of unmapped 0060 answered %b", response));
    end
    reg_write(REG_TBL_WDATA0, 32'h0);
    forget_staging();

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response != RESP_DECERR) begin
        fail($sformatf("read of unmapped %h answered %b", unmapped[i], response));
      end
    end
    axi_write(16'h110, 32'h0000_0ABC, 4'hF, response);
    if (response != RESP_DECERR) begin
      fail($sformatf("write to unmapped 0110 answered %b", response));
    end
    axi_write(16'h058, 32'h0000_0ABC, 4'hF, response);
    if (response != RESP_DECERR) begin
      fail($sformatf("write to unmapped 0058 answered %b", response));
    end
    reg_expect(REG_TBL_SEL, 32'h0);

    // Error counters per slice, before any erroneous entry is read back
    check_counters("after reset");
    write_segment(8'h30, 1'b1, 1, 100);
    write_range(100, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF, 64'h8);
    ids.push_back(push_to(0, 1'b0, 2, 8'h30, 24'h000100));
    ids.push_back(push_to(1, 1'b1, 2, 8'h30, 24'h000200));
    ids.push_back(push_to(2, 1'b0, 5, 8'h30, 24'h000300));
    expect_all(ids, REASON_PERMIT);
    wait_drain();
    check_counters("counters per slice");

    // Segment and range entries, raw and corrected, from several slices
    begin
      logic        is_range [10] = '{0, 0, 0, 1, 1, 1, 0, 1, 1, 0};
      int          index [10] = '{8'h31, 8'hFF, 8'h00, 1023, 0, 517, 8'h32, 600, 601, 8'h33};
      logic [63:0] payload [10] = '{64'h1AD_2B3C, 64'h1FF_FFFF, 64'h3FF_FFFF, 64'h1_2345_6789_ABCD_EF,
                                    64'h1FF_FFFF_FFFF_FFFF, 64'h0AA_5555_AAAA_5555, 64'h255_1234,
                                    64'h1_0F0F_0F0F_0F0F_0F, 64'h0_1234_5678_9ABC_DE, 64'h3A5_A5A5};
      logic [63:0] inject [10] = '{0, 0, 0, 0, 0, 0, 64'h0800_0000, 64'h400, 64'h100_0000_0020,
                                   64'h8000_0001};
      for (int i = 0; i < 10; i++) begin
        logic [63:0] codeword;
        table_write(is_range[i], index[i], payload[i], inject[i]);
        codeword = (is_range[i] ? range_encode(payload[i][56:0]) : 64'(segment_encode(payload[i][25:0])))
                   ^ inject[i];
        if (inject[i] != 0) begin
          reg_expect(REG_TBL_INJ0, 32'h0);
          reg_expect(REG_TBL_INJ1, 32'h0);
        end
        check_entry(slices[turn % 3], is_range[i], index[i], codeword, 1'b0);
        check_entry(slices[(turn + 1) % 3], is_range[i], index[i], codeword, 1'b1);
        turn++;
      end

      // Injection applies to one write only
      table_write(1'b1, 600, payload[7]);
      check_entry(5, 1'b1, 600, range_encode(payload[7][56:0]), 1'b1);
      table_write(1'b0, 8'h32, payload[6]);
      check_entry(6, 1'b0, 8'h32, 64'(segment_encode(payload[6][25:0])), 1'b1);
    end

    // Read-back leaves the counters as they were
    check_counters("after read-back");
    reg_expect(REG_STATUS, 32'h3, 32'h7);
  endtask

  // ==========================================================================
  // ecc: corrected and uncorrectable entries
  // ==========================================================================

  // Single-error sweeps
  // Bucket r of the range sweep holds the same eight entries with one error
  // at codeword bit r in every lane. The lanes tile the page space with
  // read-write ranges, so a wrong corrected bit in any field moves a range
  // edge, the valid bit, a permission or the owner, and one of the probes
  // at the edges of every range changes its verdict.
  localparam int SWEEP_SEGMENT      = 8'h80;
  localparam int SWEEP_OWNER        = 8'h20;
  localparam int SWEEP_ERROR_SEG    = 8'hC0;
  localparam int SWEEP_TARGET       = 9'h05B;
  localparam int SWEEP_TARGET_OWNER = 8'h3C;

  function automatic logic [23:0] sweep_base(int lane);
    return 24'((longint'(lane) << 24) / W);
  endfunction

  function automatic logic [23:0] sweep_limit(int lane);
    return 24'(((longint'(lane + 1) << 24) / W) - 1);
  endfunction

  task automatic sweep_range_errors();
    int ids [$];

    for (int r = 0; r < RNG_CODE_W; r++) begin
      write_segment(SWEEP_SEGMENT + r, 1'b1, 1, r);
    end
    for (int lane = 0; lane < W; lane++) begin
      for (int r = 0; r < RNG_CODE_W; r++) begin
        write_range(r, lane, 1'b1, 1'b1, 1'b1, SWEEP_OWNER + lane, sweep_base(lane), sweep_limit(lane),
                    64'(1) << r);
      end
    end

    // Read at the base and write at the limit of every range, in every slice
    for (int r = 0; r < RNG_CODE_W; r++) begin
      for (int lane = 0; lane < W; lane++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          ids.push_back(push_to((r + lane + s) % NUM_PORTS, 1'b0, s, SWEEP_SEGMENT + r, sweep_base(lane),
                                SWEEP_OWNER + lane));
          ids.push_back(push_to((r + lane + s + 1) % NUM_PORTS, 1'b1, s, SWEEP_SEGMENT + r, sweep_limit(lane),
                                SWEEP_OWNER + lane));
        end
      end
    end
    expect_all(ids, REASON_PERMIT);
    wait_drain();

    // Read-back of one entry per error position, raw and corrected from every slice
    for (int r = 0; r < RNG_CODE_W; r++) begin
      int lane = r % W;
      check_entry(r % NUM_SLICES, 1'b1, (r * W + lane) % NUM_ENTRIES,
                  range_encode(range_payload(1'b1, 1'b1, 1'b1, SWEEP_OWNER + lane, sweep_base(lane),
                                             sweep_limit(lane))) ^ (64'(1) << r), (r / NUM_SLICES) % 2);
    end
  endtask

  // Segment entries with one error each, all pointing at one bucket whose
  // single-bit neighbours hold other owners or nothing; one more bucket
  // after it turns a wrong bucket count of 3 into a multiple hit.
  task automatic sweep_segment_errors();
    int          ids [$];
    logic [13:0] reserved = 14'h2A5C;

    write_range(SWEEP_TARGET, 0, 1'b1, 1'b1, 1'b1, SWEEP_TARGET_OWNER, 24'h000000, 24'hFFFFFF);
    write_range(SWEEP_TARGET + 1, 0, 1'b1, 1'b1, 1'b1, SWEEP_TARGET_OWNER, 24'h000000, 24'hFFFFFF);
    for (int j = 0; j < SEG_CODE_W; j++) begin
      write_segment(SWEEP_ERROR_SEG + j, 1'b1, 1, SWEEP_TARGET, 64'(1) << j, reserved);
    end
    for (int j = 0; j < SEG_CODE_W; j++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        ids.push_back(push_to((j + s) % NUM_PORTS, s % 2, s, SWEEP_ERROR_SEG + j, 24'h5A5A5A, SWEEP_TARGET_OWNER,
                              1'b1));
      end
    end
    expect_all(ids, REASON_PERMIT);
    wait_drain();

    for (int j = 0; j < SEG_CODE_W; j++) begin
      check_entry((j + 2) % NUM_SLICES, 1'b0, SWEEP_ERROR_SEG + j,
                  64'(segment_encode(segment_payload(1'b1, 1, SWEEP_TARGET, reserved))) ^ (64'(1) << j),
                  (j / NUM_SLICES) % 2);
    end
  endtask

  task automatic test_ecc();
    int permit [$];
    int seg_ue [$];
    int range_ue [$];
    start_up();
    run_case("ecc");
    clear_case();

    // Segment entries with one error in a data, a check and the parity bit
    write_segment(8'h40, 1'b1, 1, 200);
    write_range(200, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF);
    write_segment(8'h41, 1'b1, 1, 201, 64'(1) << 15);
    write_range(201, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF);
    write_segment(8'h42, 1'b1, 1, 202, 64'(1) << 28);
    write_range(202, 1, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF);
    write_segment(8'h43, 1'b1, 1, 203, 64'(1) << 31);
    write_range(203, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF);

    // Two errors in the reserved bits of a segment entry
    write_segment(8'h44, 1'b1, 1, 204, 64'h21);

    // Range entries: one error in the valid bit, two errors in the hit, two in a miss
    write_segment(8'h45, 1'b1, 1, 205);
    write_range(205, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF, 64'(1) << 56);
    write_segment(8'h46, 1'b1, 1, 206);
    write_range(206, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF, 64'h3);
    write_segment(8'h47, 1'b1, 1, 207);
    write_range(207, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF);
    write_range(207, 1, 1'b1, 1'b1, 1'b1, 5, 24'h900000, 24'h9FFFFF, 64'h0000_0100_0000_0001);

    // Three buckets: corrected, uncorrectable, corrected hit
    write_segment(8'h48, 1'b1, 3, 208);
    write_range(208, 0, 1'b0, 1'b0, 1'b0, 0, 24'h0, 24'h0, 64'h10);
    write_range(209, 1, 1'b0, 1'b0, 1'b0, 0, 24'h0, 24'h0, 64'h0400_0000_0000_0002);
    write_range(210, 0, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF, 64'(1) << 62);

    // Two buckets: corrected segment entry and corrected hit in the second
    write_segment(8'h49, 1'b1, 2, 211, 64'(1) << 2);
    write_range(212, 1, 1'b1, 1'b1, 1'b1, 5, 24'h000000, 24'hFFFFFF, 64'(1) << 30);

    for (int i = 0; i < 10; i++) begin
      int slice = i % NUM_SLICES;
      int id = push_to(i % NUM_PORTS, i % 2, slice, 8'h40 + i, 24'h012000);
      if (i == 4) begin
        seg_ue.push_back(id);
      end else if (i == 6 || i == 7 || i == 8) begin
        range_ue.push_back(id);
      end else begin
        permit.push_back(id);
      end
    end
    expect_all(permit, REASON_PERMIT);
    expect_all(seg_ue, REASON_SEG_UE);
    expect_all(range_ue, REASON_RANGE_UE);
    wait_drain();
    check_counters("error counts");

    sweep_range_errors();
    sweep_segment_errors();
    check_counters("after the single-error sweeps");
  endtask

  // ==========================================================================
  // multibucket: passes, latency and bucket count 0
  // ==========================================================================

  task automatic test_multibucket();
    int ids [$];
    int id;
    start_up();
    run_case("multibucket");
    clear_case();
    program_standard();
    write_segment(8'h16, 1'b1, 2, 90);
    write_range(90, 0, 1'b1, 1'b1, 1'b1, OWNER, 24'h000000, 24'h00FFFF);
    write_range(91, 1, 1'b1, 1'b1, 1'b1, OWNER, 24'h008000, 24'h01FFFF);

    // Lone headers, one, two and three buckets, both classes
    for (int k = 0; k < 2; k++) begin
      for (int buckets = 1; buckets <= MAX_BUCKETS; buckets++) begin
        int       segment = SEG_ONE + buckets - 1;
        int       slice = (3 * buckets + 5 * k) % NUM_SLICES;
        verdict_t verdict;
        id = push_to(buckets % NUM_PORTS, k, slice, segment, PAGE_RW);
        verdict = tables_now.check(book[id].header, k, 1'b1);
        if (W > 2 && verdict.passes != buckets) begin
          fail($sformatf("bench tables give %0d passes for %0d buckets", verdict.passes, buckets));
        end
        wait_done(id);
        if (outcome_of.exists(id)) begin
          if (outcome_of[id] != REASON_PERMIT) begin
            fail($sformatf("lone header to %0d buckets denied %s", buckets, reason_name(outcome_of[id])));
          end else if (latency_of[id] != LATENCY_ONE_BUCKET + verdict.passes - 1) begin
            fail($sformatf("lone %s header to %0d buckets took %0d cycles, expected %0d", k ? "writeback" : "request",
                           verdict.passes, latency_of[id], LATENCY_ONE_BUCKET + verdict.passes - 1));
          end else begin
            $display("lone %s header, %0d buckets: %0d cycles", k ? "writeback" : "request", verdict.passes,
                     latency_of[id]);
          end
        end
        wait_cycles(20);
      end
    end

    // Lone denied headers, one and three buckets
    for (int k = 0; k < 2; k++) begin
      int segment = k ? SEG_THREE : SEG_EMPTY;
      int passes = k ? MAX_BUCKETS : 1;
      id = push_to(2, k, 5, segment, PAGE_RW, 7);
      wait_done(id);
      if (outcome_of.exists(id) && latency_of[id] != DENIED_ONE_BUCKET + passes - 1) begin
        fail($sformatf("lone denied header to %0d buckets took %0d cycles, expected %0d", passes, latency_of[id],
                       DENIED_ONE_BUCKET + passes - 1));
      end
      wait_cycles(20);
    end

    // Bucket count 0 and an invalid segment
    ids.push_back(push_to(0, 1'b0, 4, SEG_EMPTY, PAGE_RW));
    ids.push_back(push_to(3, 1'b1, 1, SEG_EMPTY, PAGE_RW));
    ids.push_back(push_to(2, 1'b0, 7, SEG_INVALID, PAGE_RW));
    expect_all(ids, REASON_SEGMENT);

    // Hits counted over all buckets
    ids.delete();
    ids.push_back(push_to(1, 1'b0, 2, 8'h16, 24'h009000));
    expect_all(ids, REASON_MULTI_HIT);
    ids.delete();
    ids.push_back(push_to(1, 1'b0, 2, 8'h16, 24'h001000));
    ids.push_back(push_to(1, 1'b1, 2, 8'h16, 24'h018000));
    expect_all(ids, REASON_PERMIT);

    // Streams of two- and three-bucket headers, in order per class and segment
    ids.delete();
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        ids.push_back(push_to(p, i % 2, 6, (i % 3 == 0) ? SEG_TWO : SEG_THREE, 24'(24'h001000 + i * 64)));
      end
    end
    expect_all(ids, REASON_PERMIT);
    wait_drain();

    // Segment shrunk and its last bucket given to another owner while its
    // three-bucket headers flow; a header that mixed the two versions would
    // see two hits
    write_segment(8'h17, 1'b1, 3, 120);
    write_range(120, 0, 1'b1, 1'b1, 1'b1, OWNER, 24'h000000, 24'hFFFFFF);
    ids.delete();
    for (int i = 0; i < 160; i++) begin
      ids.push_back(push_to(i % NUM_PORTS, i % 2, (3 * i) % NUM_SLICES, 8'h17, 24'(24'h001000 + i * 64)));
    end
    wait_cycles(10);
    write_segment(8'h17, 1'b1, 1, 120);
    write_range(122, 0, 1'b1, 1'b1, 1'b1, 9, 24'h000000, 24'hFFFFFF);
    expect_all(ids, REASON_PERMIT);
    wait_drain();
    foreach (fab_credits[c]) begin
      if (fab_credits[c] != INGRESS_DEPTH) begin
        fail($sformatf("fabric channel %0d holds %0d credits after multi-bucket traffic", c, fab_credits[c]));
      end
    end
  endtask

  // ==========================================================================
  // credits: stalls on every channel and the credit rules
  // ==========================================================================

  localparam int CHURN_CREDITS = 24;
  localparam int CHURN_HEADERS = 300;
  localparam int CHURN_BURST   = 128;
  localparam int CHURN_SLACK   = 24;

  // Denied probes churning while the home agent returns one credit at a
  // time, so that a normal grant and a denied verdict often free two queue
  // slots in one cycle. A queue credit lost there would first throttle and
  // then stop the class, so a full-rate burst follows.
  task automatic probe_churn(input int slice, input bit writeback);
    int     ids [$];
    longint start;
    int     elapsed;
    string  name = writeback ? "writeback" : "request";

    // Use up the credits, then mostly denied headers
    ha_hold[slice][writeback] = 1'b1;
    repeat (CHURN_CREDITS) ids.push_back(push_to(ids.size() % NUM_PORTS, writeback, slice, SEG_ONE, PAGE_RW));
    wait_drain();
    ids.delete();
    for (int i = 0; i < CHURN_HEADERS; i++) begin
      ids.push_back(push_to(i % NUM_PORTS, writeback, slice, (i % 7 == 3) ? SEG_INVALID : SEG_ONE, PAGE_RW,
                            traffic_random.chance(20) ? OWNER : 6));
    end
    for (int step = 0; step < 2 * CHURN_HEADERS && done_count(ids) < ids.size(); step++) begin
      wait_cycles(traffic_random.between(4, 14));
      ha_budget[slice][writeback]++;
    end
    ha_hold[slice][writeback] = 1'b0;
    ha_budget[slice][writeback] = 0;
    wait_drain();

    // Full rate afterwards
    ids.delete();
    for (int i = 0; i < CHURN_BURST; i++) begin
      ids.push_back(push_to(i % NUM_PORTS, writeback, slice, SEG_ONE, 24'(24'h002000 + i * 64)));
    end
    start = cycle;
    wait_drain();
    elapsed = int'(cycle - start) - 4;
    if (elapsed > CHURN_BURST + CHURN_SLACK) begin
      fail($sformatf("%s burst of %0d to slice %0d took %0d cycles after the probe churn, bound %0d", name,
                     CHURN_BURST, slice, elapsed, CHURN_BURST + CHURN_SLACK));
    end
    expect_all(ids, REASON_PERMIT);
  endtask

  task automatic test_credits();
    int ids [$];
    int more [$];
    int latencies [$];
    int worst = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      ha_init[s][0] = 6;
      ha_init[s][1] = 6;
    end
    foreach (rsp_init[p]) begin
      rsp_init[p] = 4;
    end
    start_up();
    program_standard();

    // Fabric channels out of credits while a home agent holds its credits
    ha_hold[3][0] = 1'b1;
    ha_hold[3][1] = 1'b1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      repeat (20) ids.push_back(push_to(c / 2, c % 2, 3, SEG_ONE, PAGE_RW));
    end
    wait_cycles(150);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (fab_credits[c] != 0 || chan_queue[c].size() == 0) begin
        fail($sformatf("fabric channel %0d did not run out of credits (%0d left)", c, fab_credits[c]));
      end
    end
    expect_done("home agent 3 holding its credits", ids, 12);
    ha_hold[3][0] = 1'b0;
    ha_hold[3][1] = 1'b0;
    wait_drain();
    expect_all(ids, REASON_PERMIT);

    // Home-agent credits withheld per class
    for (int k = 0; k < 2; k++) begin
      ids.delete();
      more.delete();
      ha_hold[1][k] = 1'b1;
      repeat (10) ids.push_back(push_to(0, k, 1, SEG_ONE, PAGE_RW));
      repeat (10) more.push_back(push_to(1, !k, 1, SEG_ONE, PAGE_RW));
      wait_cycles(150);
      expect_done("other class beside a held class", more, 10);
      expect_done("held class", ids, 6);
      ha_hold[1][k] = 1'b0;
      wait_drain();
    end

    // Response credits withheld per port
    for (int p = 0; p < NUM_PORTS; p++) begin
      ids.delete();
      more.delete();
      rsp_hold[p] = 1'b1;
      repeat (7) ids.push_back(push_to(p, 1'b0, (p + 2) % NUM_SLICES, SEG_ONE, PAGE_RW, 6));
      repeat (4) more.push_back(push_to((p + 1) % NUM_PORTS, 1'b0, (p + 5) % NUM_SLICES, SEG_ONE, PAGE_RW, 6));
      repeat (4) more.push_back(push_to(p, 1'b1, (p + 3) % NUM_SLICES, SEG_ONE, PAGE_RW));
      wait_cycles(150);
      expect_done($sformatf("response port %0d held", p), ids, 4);
      expect_done("other port and permitted headers beside a held port", more, 8);
      rsp_hold[p] = 1'b0;
      wait_drain();
      expect_all(ids, REASON_OWNER);
    end

    // Credits returned to an idle slice long after its last header
    ids.delete();
    ha_hold[4][0] = 1'b1;
    ha_hold[4][1] = 1'b1;
    repeat (6) ids.push_back(push_to(2, 1'b0, 4, SEG_ONE, PAGE_RW));
    repeat (6) ids.push_back(push_to(3, 1'b1, 4, SEG_ONE, PAGE_RW));
    wait_drain();
    wait_cycles(400);
    ha_hold[4][0] = 1'b0;
    ha_hold[4][1] = 1'b0;
    wait_cycles(400);
    ha_hold[4][0] = 1'b1;
    ha_hold[4][1] = 1'b1;
    ids.delete();
    repeat (8) ids.push_back(push_to(2, 1'b0, 4, SEG_ONE, PAGE_RW));
    repeat (8) ids.push_back(push_to(3, 1'b1, 4, SEG_ONE, PAGE_RW));
    wait_cycles(150);
    expect_done("idle slice after its credits came back", ids, 12);
    ha_hold[4][0] = 1'b0;
    ha_hold[4][1] = 1'b0;
    wait_drain();

    // Completions waiting for response credits while the slice is idle
    ids.delete();
    rsp_hold[1] = 1'b1;
    repeat (7) ids.push_back(push_to(1, 1'b0, 4, SEG_ONE, PAGE_RW, 6));
    wait_cycles(100);
    expect_done("response port 1 held, slice 4 idle", ids, 4);
    wait_cycles(400);
    rsp_hold[1] = 1'b0;
    wait_drain();

    // Writeback latency while three-bucket requests recirculate
    ids.delete();
    more.delete();
    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        ids.push_back(push_to(p, 1'b0, 6, SEG_THREE, PAGE_RW));
      end
    end
    wait_cycles(30);
    for (int i = 0; i < 12; i++) begin
      if (outstanding < 8) begin
        fail("requests drained before the writebacks were sent");
      end
      more.push_back(push_to(i % NUM_PORTS, 1'b1, 6, SEG_ONE, PAGE_RW));
      wait_cycles(10);
    end
    wait_drain();
    foreach (more[i]) begin
      if (outcome_of.exists(more[i]) && latency_of[more[i]] > worst) begin
        worst = latency_of[more[i]];
      end
    end
    $display("writeback latency beside three-bucket requests: at most %0d cycles", worst);
    if (worst > WRITEBACK_BOUND) begin
      fail($sformatf("writeback took %0d cycles beside three-bucket requests, bound %0d", worst, WRITEBACK_BOUND));
    end

    // Writebacks while one response port is stalled and its request poison entries are full
    ids.delete();
    more.delete();
    worst = 0;
    rsp_hold[3] = 1'b1;
    repeat (rsp_given[3] + PSN_DEPTH + LANDING_DEPTH + 6) ids.push_back(push_to(3, 1'b0, 6, SEG_ONE, PAGE_RW, 6));
    repeat (12) ids.push_back(push_to(0, 1'b0, 6, SEG_THREE, PAGE_RW));
    wait_cycles(80);
    for (int i = 0; i < 10; i++) begin
      more.push_back(push_to(1, 1'b1, 6, SEG_ONE, PAGE_RW));
      if (i % 3 == 0) begin
        more.push_back(push_to(2, 1'b1, 6, SEG_ONE, PAGE_RW, 6));
      end
      wait_cycles(8);
    end
    wait_cycles(40);
    expect_done("writebacks beside a stalled response port", more, more.size());
    foreach (more[i]) begin
      if (outcome_of.exists(more[i]) && outcome_of[more[i]] == REASON_PERMIT && latency_of[more[i]] > worst) begin
        worst = latency_of[more[i]];
      end
    end
    $display("writeback latency beside a stalled response port: at most %0d cycles", worst);
    if (worst > WRITEBACK_BOUND) begin
      fail($sformatf("writeback took %0d cycles beside a stalled response port, bound %0d", worst, WRITEBACK_BOUND));
    end
    rsp_hold[3] = 1'b0;
    wait_drain();

    // Probe: a denied header passes home-agent credits held by permitted ones
    for (int k = 0; k < 2; k++) begin
      int first;
      int denied;
      int second;
      ids.delete();
      ha_hold[2][k] = 1'b1;
      repeat (6) ids.push_back(push_to(0, k, 2, SEG_ONE, PAGE_RW));
      wait_drain();
      first = push_to(0, k, 2, SEG_ONE, PAGE_RW);
      denied = push_to(0, k, 2, SEG_INVALID, PAGE_RW);
      second = push_to(0, k, 2, SEG_ONE, PAGE_RW);
      wait_cycles(80);
      if (!outcome_of.exists(denied)) begin
        fail($sformatf("%s to an invalid segment not poisoned while the credits are held", k ? "writeback" : "request"));
      end else if (outcome_of[denied] != REASON_SEGMENT) begin
        fail($sformatf("invalid segment ended %s", reason_name(outcome_of[denied])));
      end
      if (outcome_of.exists(first) || outcome_of.exists(second)) begin
        fail("permitted header went without a home-agent credit");
      end
      ha_budget[2][k] = 1;
      wait_cycles(60);
      if (!outcome_of.exists(first) || outcome_of.exists(second)) begin
        fail("one returned credit did not release exactly the oldest permitted header");
      end
      ha_budget[2][k] = 1;
      wait_cycles(60);
      if (!outcome_of.exists(second)) begin
        fail("second returned credit did not release the waiting header");
      end
      ha_hold[2][k] = 1'b0;
      wait_drain();
    end

    // Credits returned in the first cycle after the core reset
    ha_init[0][0] = 3;
    ha_init[0][1] = 2;
    rsp_init[0] = 2;
    core_reset(12);
    wait_core_ready();
    write_ctrl(1'b0, 2'd0, 1'b0);
    ha_hold[0][0] = 1'b1;
    ha_hold[0][1] = 1'b1;
    ids.delete();
    more.delete();
    repeat (5) ids.push_back(push_header(1, 1'b0, 44'h0AB_0000_1000, 3, 5'h02));
    repeat (4) more.push_back(push_header(2, 1'b1, 44'h0AB_0000_2000, 3, 5'h00));
    wait_cycles(120);
    expect_done("request credits given from the first cycle after reset", ids, 3);
    expect_done("writeback credits given from the first cycle after reset", more, 2);
    ha_hold[0][0] = 1'b0;
    ha_hold[0][1] = 1'b0;
    wait_drain();
    write_ctrl(1'b1, 2'd0, 1'b0);
    rsp_hold[0] = 1'b1;
    ids.delete();
    repeat (4) ids.push_back(push_header(0, 1'b0, 44'h0AB_0000_3000, 3, 5'h02));
    wait_cycles(120);
    expect_done("response credits given from the first cycle after reset", ids, 2);
    rsp_hold[0] = 1'b0;
    wait_drain();
    expect_all(ids, REASON_SEGMENT);

    // Probe churn in every slice, with enough home-agent credits for full rate
    for (int s = 0; s < NUM_SLICES; s++) begin
      ha_init[s][0] = CHURN_CREDITS;
      ha_init[s][1] = CHURN_CREDITS;
    end
    rsp_init[0] = 4;
    core_reset(12);
    wait_core_ready();
    program_standard();
    for (int s = 0; s < NUM_SLICES; s++) begin
      probe_churn(s, 1'b0);
      probe_churn(s, 1'b1);
    end
  endtask

  // ==========================================================================
  // resets: each reset alone, both, and bus transfers across them
  // ==========================================================================

  task automatic push_first_headers(inout int ids [$]);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ids.push_back(push_to(c / 2, c % 2, c, SEG_ONE, PAGE_RW));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    logic [63:0] entry;
    logic [1:0]  status;
    int          ids [$];
    longint      released;
    logic [25:0] seg_payload = segment_payload(1'b1, 1, 16, 14'h0);
    start_up();
    program_standard();
    reg_write(REG_IRQ_EN, 32'h1);

    // Core reset alone in mid-traffic
    start_random_traffic(40);
    random_segments = '{SEG_ONE, SEG_TWO, SEG_THREE, SEG_INVALID, SEG_OVERLAP};
    random_partitions = 6;
    wait_cycles(300);
    core_reset_hold = 1'b1;
    wait_cycles(2);
    stop_traffic();
    wait_cycles(RESET_GRACE + 2);
    push_first_headers(ids);

    // Staging lives in the AXI domain and stays usable
    reg_write(REG_TBL_SEL, 32'(SEG_ONE));
    reg_write(REG_TBL_WDATA0, 32'(seg_payload));
    staged[STAGE_SELECT] = 32'(SEG_ONE);
    staged[STAGE_DATA0] = 32'(seg_payload);
    wait_cycles(10);

    // First cycle after the release: a core-domain read and a table write, both held until cleared
    axi_sync();
    core_reset_hold = 1'b0;
    @(negedge clk);
    released = cycle;
    fork
      begin
        axi_read(REG_CTRL, data, response, ON_ACCEPT_NONE, 1'b1);
        if (response != RESP_OKAY || data[3:0] != 4'h1) begin
          fail($sformatf("CTRL read after core reset: %h answered %b", data, response));
        end
        if (cycle - released < CLEAR_CYCLES) begin
          fail($sformatf("core-domain read completed %0d cycles after reset, before clearing", cycle - released));
        end
      end
      table_command(1'b0, SEG_ONE, 64'(segment_encode(seg_payload)));
    join
    wait_drain();
    foreach (ids[i]) begin
      if (outcome_of.exists(ids[i]) && outcome_of[ids[i]] != REASON_SEGMENT
          && outcome_of[ids[i]] != REASON_NO_HIT) begin
        fail($sformatf("header after core reset ended %s", reason_name(outcome_of[ids[i]])));
      end
    end
    table_read(3, 1'b0, SEG_ONE, 1'b1, entry, status);
    if (entry[31:0] != segment_encode(seg_payload)) begin
      fail($sformatf("table write in the first cycle after reset lost: %h", entry));
    end
    check_log_status("after core reset");
    reg_expect(REG_IRQ_EN, 32'h1);
    reg_expect(REG_CTRL, 32'h1, 32'hF);
    check_counters("after core reset");
    program_standard();
    ids.delete();
    ids.push_back(push_to(0, 1'b0, 1, SEG_ONE, PAGE_RW));
    ids.push_back(push_to(3, 1'b1, 6, SEG_THREE, PAGE_RW));
    expect_all(ids, REASON_PERMIT);

    // AXI reset alone in mid-traffic, with a table read outstanding
    start_random_traffic(40);
    stage(STAGE_SELECT, 32'(SEG_TWO) | (32'd1 << 16));
    axi_write(REG_TBL_CMD, 32'h2, 4'hF, response, ON_ACCEPT_AXI_RESET);
    forget_staging();
    wait_cycles(12);
    axi_sync();
    axi_aresetn = 1'b1;
    axi_read(REG_ID, data, response, ON_ACCEPT_NONE, 1'b1);
    if (response != RESP_OKAY || data[31:8] != 24'h4D4601) begin
      fail($sformatf("ID read in the first cycle after AXI reset: %h answered %b", data, response));
    end
    reg_expect(REG_TBL_RDATA0, 32'h0);
    reg_expect(REG_TBL_RDATA1, 32'h0);
    reg_expect(REG_TBL_RSTAT, 32'h0);
    reg_expect(REG_IRQ_EN, 32'h0);
    table_read(1, 1'b0, SEG_THREE, 1'b0, entry, status);
    if (entry != 64'(segment_payload(1'b1, 3, 60, 14'h0)) || status != 2'b00) begin
      fail($sformatf("first table read after AXI reset returned %h status %b", entry, status));
    end
    stop_traffic();
    wait_drain();
    check_log_status("after AXI reset");

    // Both resets
    reg_write(REG_IRQ_EN, 32'h1);
    wait_cycles(8);
    if (log_response.size() != 0 && !irq_violation) begin
      fail("irq_violation low with entries in the log");
    end
    start_random_traffic(40);
    wait_cycles(100);
    axi_sync();
    axi_aresetn = 1'b0;
    core_reset_hold = 1'b1;
    wait_cycles(2);
    stop_traffic();
    wait_cycles(RESET_GRACE + 2);
    ids.delete();
    push_first_headers(ids);
    wait_cycles(30);
    axi_aresetn = 1'b1;
    core_reset_hold = 1'b0;
    forget_staging();
    @(negedge clk);
    axi_read(REG_ID, data, response, ON_ACCEPT_NONE, 1'b1);
    if (response != RESP_OKAY || data[31:8] != 24'h4D4601) begin
      fail($sformatf("ID read in the first cycle after both resets: %h answered %b", data, response));
    end
    wait_core_ready();
    wait_drain();
    expect_all(ids, REASON_SEGMENT);
    reg_expect(REG_IRQ_EN, 32'h0);
    check_log_status("after both resets");

    // Register read offered as a core reset starts. If the bus accepts it
    // before the reset takes hold, it must end with SLVERR before the tables
    // are cleared. Otherwise it is held and reads the reset value.
    write_ctrl(1'b1, 2'd2, 1'b1);
    fork
      begin
        longint asserted = cycle;
        axi_read(REG_CTRL, data, response, ON_OFFER_CORE_RESET);
        if (response == RESP_SLVERR) begin
          $display("CTRL read offered at a core reset: SLVERR after %0d cycles", read_answer_cycle - asserted);
          if (read_answer_cycle - asserted > CLEAR_CYCLES) begin
            fail("CTRL read answered SLVERR after the tables were cleared");
          end
        end else if (response != RESP_OKAY || data[3:0] != 4'h1) begin
          fail($sformatf("CTRL read offered at a core reset: %h answered %b", data, response));
        end
      end
      begin
        wait (core_reset_hold);
        wait_cycles(12);
        core_reset_hold = 1'b0;
      end
    join
    wait_cycles(2);
    wait_core_ready();

    // Core reset with a table read outstanding on the bus
    program_standard();
    stage(STAGE_SELECT, 32'(SEG_ONE) | (32'd2 << 16));
    fork
      begin
        axi_write(REG_TBL_CMD, 32'h2, 4'hF, response, ON_ACCEPT_CORE_RESET);
        if (response != RESP_SLVERR) begin
          fail($sformatf("table read cut by core reset answered %b, expected SLVERR", response));
        end
      end
      begin
        wait (core_reset_hold);
        wait_cycles(12);
        core_reset_hold = 1'b0;
      end
    join
    wait_cycles(2);
    wait_core_ready();
    ids.delete();
    ids.push_back(push_to(1, 1'b0, 5, SEG_ONE, PAGE_RW));
    ids.push_back(push_to(2, 1'b1, 0, SEG_THREE, PAGE_RW));
    expect_all(ids, REASON_SEGMENT);
    wait_drain();

    // Range entries written before the reset must not survive it
    write_segment(SEG_ONE, 1'b1, 1, 16);
    write_segment(SEG_TWO, 1'b1, 2, 40);
    write_segment(SEG_THREE, 1'b1, 3, 60);
    write_segment(SEG_OVERLAP, 1'b1, 1, 82);
    ids.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      ids.push_back(push_to(s % NUM_PORTS, s % 2, s, SEG_ONE, (s % 3 == 0) ? PAGE_RO : PAGE_RW));
      ids.push_back(push_to((s + 1) % NUM_PORTS, 1'b0, s, (s % 2) ? SEG_TWO : SEG_THREE, PAGE_RW));
      ids.push_back(push_to((s + 2) % NUM_PORTS, 1'b1, s, SEG_OVERLAP, 24'h000100));
    end
    expect_all(ids, REASON_NO_HIT);
    wait_drain();
  endtask

  // ==========================================================================
  // addrmap: granularity and fold, and map writes with traffic in flight
  // ==========================================================================

  task automatic test_addrmap();
    logic [1:0] response;
    int         ids [$];
    start_up();
    for (int k = 0; k < 4; k++) begin
      run_case($sformatf("addrmap%0d", k));
      clear_case();
    end

    // A map write with headers queued is refused
    program_standard();
    write_ctrl(1'b1, 2'd1, 1'b0);
    ha_hold[5][0] = 1'b1;
    repeat (ha_given[5][0] + 6) ids.push_back(push_to(ids.size() % NUM_PORTS, 1'b0, 5, SEG_ONE, PAGE_RW));
    wait_cycles(80);
    axi_write(REG_CTRL, 32'hD, 4'hF, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("CTRL write with traffic in flight answered %b, expected SLVERR", response));
    end
    reg_expect(REG_CTRL, 32'h3, 32'hF);
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s != 5) begin
        ids.push_back(push_to(s % NUM_PORTS, s % 2, s, SEG_ONE, 24'(24'h002000 + s * 64)));
      end
    end
    wait_cycles(60);
    ha_hold[5][0] = 1'b0;
    wait_drain();
    expect_all(ids, REASON_PERMIT);

    // Accepted once idle
    write_ctrl(1'b1, 2'd2, 1'b1);
    reg_expect(REG_CTRL, 32'hD, 32'hF);
    ids.delete();
    for (int i = 0; i < 24; i++) begin
      ids.push_back(push_to(i % NUM_PORTS, i % 2, i % NUM_SLICES, SEG_ONE, 24'(24'h003000 + i * 24'h1040)));
    end
    expect_all(ids, REASON_PERMIT);
    wait_drain();

    // CTRL writes around a lone header. Until the slices' idle flags show
    // the header, only the top's ingress and crossbar registers hold it,
    // so a write that takes effect within eight cycles of the header must be
    // refused. The effect lies between acceptance and answer, so a write is
    // judged only when the header was sampled before its acceptance and the
    // answer came within eight cycles of the header.
    begin
      int judged = 0;
      for (int early = -6; early < 4; early++) begin
        int     id;
        longint sampled;
        wait_cycles(24);
        axi_sync();
        fork
          begin
            wait_cycles(early > 0 ? early : 0);
            axi_write(REG_CTRL, 32'hD, 4'hF, response, ON_ACCEPT_NONE, 1'b1);
          end
          begin
            wait_cycles(early < 0 ? -early : 0);
            id = push_to((early + 6) % NUM_PORTS, early < 0, (early + 6) % NUM_SLICES, SEG_ONE, PAGE_RW);
            wait_done(id);
          end
        join
        expect_outcome(id, REASON_PERMIT);
        sampled = sent_of[id] + 1;
        if (sampled + 2 <= write_accept_cycle && write_answer_cycle <= sampled + 8) begin
          judged++;
          if (response != RESP_SLVERR) begin
            fail($sformatf("CTRL write answered %b with a header sampled %0d cycles before its acceptance",
                           response, write_accept_cycle - sampled));
          end
        end
      end
      if (judged == 0) begin
        fail("no CTRL write met a header in the top's registers");
      end
    end
    wait_drain();
  endtask

  // ==========================================================================
  // log: fill, overflow, pop order and the interrupt
  // ==========================================================================

  task automatic test_log();
    int ids [$];
    start_up();
    program_standard();

    // Fill past the depth with the interrupt off
    irq_high_cycles = 0;
    for (int i = 0; i < LOG_DEPTH + 4; i++) begin
      ids.push_back(push_to(i % NUM_PORTS, (i / 4) % 2, i % NUM_SLICES,
                            (i % 5 == 0) ? SEG_INVALID : SEG_ONE, (i % 3 == 0) ? PAGE_NONE : PAGE_RW, 6));
    end
    wait_drain();
    wait_cycles(10);
    if (irq_high_cycles != 0) begin
      fail("irq_violation rose with IRQ_EN off");
    end
    if (log_response.size() != LOG_DEPTH || log_overflow != 4) begin
      fail($sformatf("bench log model holds %0d, overflow %0d", log_response.size(), log_overflow));
    end
    check_log_status("full");

    // Interrupt on
    reg_write(REG_IRQ_EN, 32'h1);
    wait_cycles(8);
    if (!irq_violation) begin
      fail("irq_violation low with IRQ_EN on and the log full");
    end

    // Pop in order
    for (int i = 0; i < LOG_DEPTH; i++) begin
      pop_log_entry();
      if (i % 5 == 0) begin
        check_log_status("popping");
      end
    end
    check_log_status("emptied");
    wait_cycles(8);
    if (irq_violation) begin
      fail("irq_violation high with the log empty");
    end

    // Overflow clear
    reg_write(REG_LOG_CTRL, 32'h2);
    log_overflow = 0;
    check_log_status("overflow cleared");

    // Strobes and the enable
    ids.delete();
    repeat (3) ids.push_back(push_to(1, 1'b0, 3, SEG_ONE, PAGE_RW, 7));
    wait_drain();
    wait_cycles(8);
    if (!irq_violation) begin
      fail("irq_violation low with three entries logged");
    end
    reg_write(REG_LOG_CTRL, 32'h1, 4'b1110);
    check_log_status("pop without byte 0");
    reg_write(REG_IRQ_EN, 32'h0);
    wait_cycles(8);
    if (irq_violation) begin
      fail("irq_violation high with IRQ_EN off");
    end
    while (log_response.size() != 0) begin
      pop_log_entry();
    end
    check_log_status("end");
  endtask

  // ==========================================================================
  // basic: the basic case
  // ==========================================================================

  task automatic test_basic();
    start_up();
    run_case("basic");
  endtask

  // ==========================================================================
  // random: mixed traffic, stalls and table rewrites
  // ==========================================================================

  task automatic random_range(input int bucket, input int lane, input int segment);
    int          base = traffic_random.below(60);
    int          span = traffic_random.below(4);
    int          owner = traffic_random.between(1, 3);
    logic [63:0] inject = '0;
    if (traffic_random.chance(5)) begin
      inject = 64'(1) << traffic_random.below(64);
    end else if (traffic_random.chance(2)) begin
      inject = (64'(1) << traffic_random.below(32)) | (64'(1) << (32 + traffic_random.below(32)));
    end
    if (segment >= 0) begin
      random_edges.push_back(24'(base * 24'h40000));
      random_edges.push_back(24'(base * 24'h40000 + span * 24'h40000 + 24'h3FFFF));
      random_owners.push_back(owner);
      random_owners.push_back(owner);
      random_edge_segments.push_back(segment);
      random_edge_segments.push_back(segment);
    end
    write_range(bucket, lane, 1'b1, traffic_random.chance(80), traffic_random.chance(70), owner,
                24'(base * 24'h40000), 24'(base * 24'h40000 + span * 24'h40000 + 24'h3FFFF), inject);
  endtask

  task automatic test_random(input int seed);
    int segments [$];
    int histogram [8];
    int segment_x;
    int steps = 150;
    longint total;
    for (int s = 0; s < NUM_SLICES; s++) begin
      ha_init[s][0] = traffic_random.between(4, 24);
      ha_init[s][1] = traffic_random.between(4, 24);
    end
    foreach (rsp_init[p]) begin
      rsp_init[p] = traffic_random.between(4, 16);
    end
    start_up();
    write_ctrl(1'b1, 2'(traffic_random.below(4)), traffic_random.chance(50));

    // Tables
    while (segments.size() < 10) begin
      int candidate = traffic_random.below(NUM_SEGMENTS);
      bit known = 1'b0;
      foreach (segments[i]) begin
        known |= segments[i] == candidate;
      end
      if (!known) begin
        segments.push_back(candidate);
      end
    end
    segment_x = segments.pop_back();
    foreach (segments[i]) begin
      int          count = traffic_random.chance(6) ? 0 : traffic_random.between(1, MAX_BUCKETS);
      int          first = traffic_random.below(48);
      logic [63:0] inject = '0;
      if (traffic_random.chance(6)) begin
        inject = 64'(1) << traffic_random.below(32);
      end else if (traffic_random.chance(3)) begin
        inject = 64'h3 << traffic_random.below(30);
      end
      write_segment(segments[i], traffic_random.chance(92), count, first, inject,
                    14'(traffic_random.next()));
      for (int b = 0; b < count; b++) begin
        for (int lane = 0; lane < W; lane++) begin
          if (traffic_random.chance(25)) begin
            random_range(first + b, lane, segments[i]);
          end
        end
      end
    end

    // Segment that will shrink and give its last bucket away
    write_segment(segment_x, 1'b1, 3, 100);
    write_range(100, 0, 1'b1, 1'b1, 1'b1, 1, 24'h000000, 24'hFFFFFF);
    random_segments = segments;
    random_segments.push_back(segment_x);
    random_segments.push_back(segment_x);
    random_partitions = 3;

    // Traffic with stalls and rewrites
    foreach (chan_mode[c]) begin
      chan_rate[c] = traffic_random.between(20, 90);
      chan_mode[c] = 2;
    end
    for (int step = 0; step < steps; step++) begin
      case (traffic_random.below(4))
        0: begin
          int s = traffic_random.below(NUM_SLICES);
          int k = traffic_random.below(2);
          ha_hold[s][k] = !ha_hold[s][k];
        end
        1: begin
          int p = traffic_random.below(NUM_PORTS);
          rsp_hold[p] = !rsp_hold[p];
        end
        2: begin
          int c = traffic_random.below(NUM_CHANNELS);
          chan_pause[c] = !chan_pause[c];
        end
        default: begin
          int c = traffic_random.below(NUM_CHANNELS);
          chan_rate[c] = traffic_random.between(10, 100);
        end
      endcase
      if (step % 12 == 11) begin
        release_holds();
      end
      case (step)
        30: write_segment(segment_x, 1'b1, 1, 100);
        50: write_range(102, 0, 1'b1, 1'b1, 1'b1, 2, 24'h000000, 24'hFFFFFF);
        70, 110: begin
          int i = traffic_random.below(segments.size());
          write_segment(segments[i], 1'b1, traffic_random.between(1, MAX_BUCKETS), traffic_random.below(48));
        end
        90, 120: random_range(traffic_random.below(50), traffic_random.below(W), -1);
        100: write_segment(segment_x, 1'b1, 3, 100);
        default: wait_cycles(traffic_random.between(20, 80));
      endcase
    end
    stop_traffic();
    release_holds();
    wait_drain(6000);

    // Outcome mix and the log
    foreach (outcome_of[id]) begin
      if (outcome_of[id] >= 0) begin
        histogram[outcome_of[id]]++;
      end
    end
    total = 0;
    foreach (histogram[r]) begin
      total += histogram[r];
    end
    $display("random seed %0d: %0d headers, CTRL gran %0d fold %0d", seed, total, ctrl_gran, ctrl_fold);
    foreach (histogram[r]) begin
      $display("  %s %0d", reason_name(r), histogram[r]);
    end
    if (histogram[REASON_PERMIT] == 0 || total - histogram[REASON_PERMIT] == 0) begin
      fail("random traffic lacks permitted or denied headers");
    end
    check_log_status("after random traffic");
  endtask

  // ==========================================================================
  // short_reset: core resets of exactly two cycles
  // ==========================================================================

  // Edge L falls on a rising edge of axi_clk in phase 0 and one clk edge
  // after it in phase 1. With a negative poll delay, a table write of the
  // staged entry is offered while rst_n is low. Otherwise STATUS is polled
  // from that many cycles after the reset.
  task automatic idle_short_reset(input int phase, input int poll_delay, input int index);
    logic [25:0] payload = segment_payload(1'b1, 1 + index % 3, index, 14'(index));
    logic [31:0] codeword = segment_encode(payload);
    logic [31:0] status;
    logic [63:0] entry;
    logic [1:0]  entry_status;
    logic [1:0]  response = 2'bxx;
    int          polls = 0;
    bit          with_write = poll_delay < 0;

    stage(STAGE_SELECT, 32'(index));
    stage(STAGE_DATA0, 32'(payload));

    // Idle long enough for every root clock gate to close
    wait_cycles(64);

    axi_sync();
    @(posedge clk);
    if (phase == 1) begin
      @(posedge clk);
    end
    short_reset_cycles = 2;
    fork
      begin
        if (with_write) begin
          if (phase == 0) begin
            @(posedge clk);
          end
          axi_write(REG_TBL_CMD, 32'h1, 4'hF, response, ON_ACCEPT_NONE, 1'b1);
        end
      end
      begin
        wait (!rst_n);
        if (!with_write) begin
          wait_cycles(poll_delay);
          do begin
            reg_read(REG_STATUS, status);
            polls++;
          end while (!status[0] && polls < 200);
        end
      end
    join

    // A write taken by edge L+3 ends with SLVERR, and the walk then clears
    // its row. A later one is held through the walk and carried out.
    if (with_write) begin
      $display("phase %0d: table write offered in a two-cycle reset taken at edge L+%0d, answered %b", phase,
               write_accept_cycle - reset_low_cycle, response);
      if (write_accept_cycle <= reset_low_cycle + 3) begin
        if (response != RESP_SLVERR) begin
          fail($sformatf("phase %0d: table write taken at edge L+%0d of a two-cycle reset answered %b, expected SLVERR",
                         phase, write_accept_cycle - reset_low_cycle, response));
        end
        codeword = '0;
      end else begin
        if (response != RESP_OKAY) begin
          fail($sformatf("phase %0d: table write offered in a two-cycle reset answered %b at edge R+%0d",
                         phase, response, write_answer_cycle - release_cycle - 1));
        end else begin
          tables_now.write(1'b0, index, 64'(codeword));
        end
        if (write_accept_cycle - release_cycle - 1 < CLEAR_CYCLES) begin
          fail($sformatf("phase %0d: table write offered in a two-cycle reset taken at edge R+%0d",
                         phase, write_accept_cycle - release_cycle - 1));
        end
      end
      for (int s = 0; s < NUM_SLICES; s += NUM_SLICES - 1) begin
        table_read(s, 1'b0, index, 1'b1, entry, entry_status);
        if (entry[31:0] != codeword) begin
          fail($sformatf("phase %0d: slice %0d holds %h at segment %0d after the write, expected %h",
                         phase, s, entry[31:0], index, codeword));
        end
      end
    end
    wait_core_ready();
  endtask

  task automatic test_short_reset();
    int index = 8'h30;
    int in_flight = 0;
    int ids [$];
    core_reset(12);
    wait_core_ready();
    program_standard();

    // Idle block, table write offered during the reset, STATUS polled
    for (int phase = 0; phase < 2; phase++) begin
      idle_short_reset(phase, -1, index++);
      for (int delay = 0; delay < 8; delay += 2) begin
        idle_short_reset(phase, delay, index++);
      end
    end

    // Permitted traffic to every slice, home agents of 63 buffers that
    // return a credit two cycles after each header
    for (int s = 0; s < NUM_SLICES; s++) begin
      ha_init[s][0] = 63;
      ha_init[s][1] = 63;
    end
    ha_return_delay = 2;
    core_reset(12);
    wait_core_ready();
    for (int offset = 0; offset < 4; offset++) begin
      longint passed [NUM_SLICES][2];
      program_workload();
      passed = ha_count;
      foreach (chan_mode[c]) begin
        chan_mode[c] = 1;
      end
      wait_cycles(120 + offset);

      // Each slice and class must keep passing headers after the walk
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int k = 0; k < 2; k++) begin
          if (ha_count[s][k] - passed[s][k] < 20) begin
            fail($sformatf("home agent %0d got %0d %s headers in %0d cycles of full-rate traffic", s,
                           ha_count[s][k] - passed[s][k], k ? "writeback" : "request", 120 + offset));
          end
        end
      end

      @(posedge clk);
      short_reset_cycles = 2;
      wait (!rst_n);
      stop_traffic();

      // Headers launched just before edge L show that the pipelines were full
      foreach (ha_valid[s]) begin
        in_flight += ha_valid[s];
      end
      wait_core_ready();
    end
    if (in_flight == 0) begin
      fail("no two-cycle reset met a permitted header in flight");
    end
    program_workload();
    foreach (chan_mode[c]) begin
      chan_mode[c] = 1;
    end

    // Long enough at full rate for a wrapped credit counter to stall a slice
    wait_cycles(300);
    stop_traffic();
    wait_drain();
    for (int s = 0; s < NUM_SLICES; s++) begin
      ids.push_back(push_to(s % NUM_PORTS, s % 2, s, 8'h20, 24'h001000));
    end
    expect_all(ids, REASON_PERMIT);
    wait_drain();
  endtask

  // ==========================================================================
  // bus_abort: bus transfers abandoned by an AXI reset
  // ==========================================================================

  // Offer an access and, right after the edge at which the block raises
  // ready, put the master into reset for two axi_clk cycles, so that no
  // edge sees valid and ready high together.
  task automatic abandon_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    axi_sync();
    if (write) begin
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_bready = 1'b1;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = address;
      axi_rready = 1'b1;
      axi_arvalid = 1'b1;
    end
    forever begin
      axi_sync();
      waited++;
      if (write ? (seen_awready || seen_wready) : seen_arready) begin
        fail($sformatf("access to %h was taken before it could be abandoned", address));
        break;
      end
      if (write ? (axi_awready && axi_wready) : axi_arready) begin
        break;
      end
      if (waited > 64) begin
        fail($sformatf("access to %h never saw ready", address));
        break;
      end
    end

    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_sync();
    axi_sync();
    axi_aresetn = 1'b1;
    forget_staging();

    // No answer to the abandoned access
    for (int i = 0; i < 48; i++) begin
      @(negedge clk);
      if (axi_bvalid || axi_rvalid) begin
        fail($sformatf("abandoned access to %h answered %0d cycles after the AXI reset", address, i));
        break;
      end
    end
  endtask

  task automatic check_oldest_entry(input string what);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    reg_read(REG_LOG_DATA0, word0);
    reg_read(REG_LOG_DATA1, word1);
    reg_read(REG_LOG_DATA2, word2);
    if ({word1, word0} != log_response[0] || word2[13:0] != log_detail[0][13:0]) begin
      fail($sformatf("%s: oldest log entry %h %h, expected %h %h", what, {word1, word0}, word2,
                     log_response[0], log_detail[0]));
    end
  endtask

  task automatic test_bus_abort();
    logic [25:0] seg_payload = segment_payload(1'b1, 1, 16, 14'h0);
    logic [63:0] entry;
    logic [1:0]  status;
    int          ids [$];
    core_reset(12);
    wait_core_ready();
    program_standard();

    // Six entries in the log
    for (int i = 0; i < 6; i++) begin
      ids.push_back(push_to(i % NUM_PORTS, 1'b0, i, SEG_ONE, PAGE_NONE));
    end
    expect_all(ids, REASON_NO_HIT);
    wait_drain();
    check_log_status("six entries");

    // Core-domain reads, the next access answered at once
    abandon_access(1'b0, REG_LOG_STATUS, 32'h0);
    check_log_status("after an abandoned LOG_STATUS read");
    abandon_access(1'b0, REG_LOG_DATA0, 32'h0);
    check_oldest_entry("after an abandoned LOG_DATA0 read");
    check_log_status("after an abandoned LOG_DATA0 read");

    // Pop
    abandon_access(1'b1, REG_LOG_CTRL, 32'h1);
    check_log_status("after an abandoned pop");
    check_oldest_entry("after an abandoned pop");

    // Table write
    stage(STAGE_SELECT, 32'(SEG_ONE));
    stage(STAGE_DATA0, 32'(segment_payload(1'b1, 3, 200, 14'h155)));
    abandon_access(1'b1, REG_TBL_CMD, 32'h1);
    for (int s = 0; s < NUM_SLICES; s += 3) begin
      table_read(s, 1'b0, SEG_ONE, 1'b1, entry, status);
      if (entry[31:0] != segment_encode(seg_payload) || status != 2'b00) begin
        fail($sformatf("slice %0d holds %h at segment %0d after an abandoned table write, expected %h", s,
                       entry[31:0], SEG_ONE, segment_encode(seg_payload)));
      end
    end
    ids.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      ids.push_back(push_to(s % NUM_PORTS, s % 2, s, SEG_ONE, PAGE_RW));
    end
    expect_all(ids, REASON_PERMIT);
    wait_drain();

    // The log still pops in order
    while (log_response.size() != 0) begin
      pop_log_entry();
    end
    check_log_status("emptied");
  endtask

  // ==========================================================================
  // denied_flood: one port's denied traffic beside another's permitted requests
  // ==========================================================================

  localparam int FLOOD_WINDOW      = 500;
  localparam int FLOOD_PERMITTED   = 30;

  // Port 1 offers 150 requests a window to eight slices that check one header
  // per cycle each, and port 0 can take no more of their cycles than its
  // response port lets out. Fair service therefore passes every request of
  // port 1, and half of the offered count allows for the headers in flight at
  // the window edges and for bunching.
  localparam int FLOOD_PASS_MIN    = FLOOD_WINDOW * FLOOD_PERMITTED / 100 / 2;

  // A request of port 1 has at most nine of its own channel ahead of it, each
  // behind one round of four ports at the crossbar and a slice queue of eight,
  // about 120 cycles. The bound leaves room for writebacks that go first.
  localparam int FLOOD_WAIT_MAX    = 500;

  // Port 0 can hold at most about 360 headers in the block (per class, its
  // ingress FIFO and registers, and per slice a crossbar register, a queue of
  // eight, eight poison reservations and a landing buffer of four). A fair
  // service sends each of them within 360 cycles divided by the completions
  // per cycle that its response port takes, which is 0.5 with two buffers
  // returned after two cycles and 1 with 63. The bounds are twice that.
  localparam int FLOOD_ANSWER_SLOW = 1440;
  localparam int FLOOD_ANSWER_FAST = 720;

  function automatic void keep_sent(ref int ids [$]);
    int sent [$];
    foreach (ids[i]) begin
      if (sent_of.exists(ids[i])) begin
        sent.push_back(ids[i]);
      end
    end
    ids = sent;
  endfunction

  function automatic int oldest_wait(int ids [$]);
    int worst = 0;
    foreach (ids[i]) begin
      int waited = -1;
      if (outcome_of.exists(ids[i])) begin
        waited = latency_of[ids[i]];
      end else if (sent_of.exists(ids[i])) begin
        waited = int'(cycle - sent_of[ids[i]]);
      end
      if (waited > worst) begin
        worst = waited;
      end
    end
    return worst;
  endfunction

  // Port 0 sends denied headers on its writeback channel whenever it holds a
  // credit, and on its request channel in 20% of cycles or, with both set,
  // whenever it holds a credit. Port 1 sends permitted requests in 30% of
  // cycles to random slices.
  task automatic denied_flood(input string name, input bit both, input int windows, input int answer_max);
    int permitted [$];
    int denied [$];
    int passed_before = 0;
    int low = FLOOD_WINDOW;

    for (int window = 0; window < windows; window++) begin
      int     passed;
      int     waited;
      int     answered;
      longint completions = rsp_count[0];
      for (int step = 0; step < FLOOD_WINDOW; step++) begin
        @(negedge clk);
        while (chan_queue[1].size() < 2) begin
          denied.push_back(push_to(0, 1'b1, traffic_random.below(NUM_SLICES), SEG_INVALID, PAGE_RW));
        end
        if (both) begin
          while (chan_queue[0].size() < 2) begin
            denied.push_back(push_to(0, 1'b0, traffic_random.below(NUM_SLICES), SEG_INVALID, PAGE_RW));
          end
        end else if (chan_queue[0].size() == 0 && traffic_random.chance(20)) begin
          denied.push_back(push_to(0, 1'b0, traffic_random.below(NUM_SLICES), SEG_INVALID, PAGE_RW));
        end
        if (traffic_random.chance(FLOOD_PERMITTED)) begin
          permitted.push_back(push_to(1, 1'b0, traffic_random.below(NUM_SLICES), SEG_ONE, PAGE_RW));
        end
      end

      passed = done_count(permitted) - passed_before;
      passed_before += passed;
      waited = oldest_wait(permitted);
      answered = oldest_wait(denied);
      low = passed < low ? passed : low;
      completions = rsp_count[0] - completions;
      $display("%s window %0d: port 1 requests at the home agents %0d (at least %0d), longest wait %0d (at most %0d)",
               name, window, passed, FLOOD_PASS_MIN, waited, FLOOD_WAIT_MAX);
      $display("%s window %0d: port 0 completions %0.3f per cycle, longest wait %0d (at most %0d)", name, window,
               real'(completions) / FLOOD_WINDOW, answered, answer_max);
      if (passed < FLOOD_PASS_MIN) begin
        fail($sformatf("%s window %0d: %0d requests of port 1 reached the home agents, at least %0d expected", name,
                       window, passed, FLOOD_PASS_MIN));
      end
      if (waited > FLOOD_WAIT_MAX) begin
        fail($sformatf("%s window %0d: a request of port 1 waited %0d cycles for its home agent, at most %0d", name,
                       window, waited, FLOOD_WAIT_MAX));
      end
      if (answered > answer_max) begin
        fail($sformatf("%s window %0d: a completion of port 0 waited %0d cycles, at most %0d", name, window,
                       answered, answer_max));
      end
    end

    // Unsent headers are dropped, and everything sent must drain
    chan_queue[0].delete();
    chan_queue[1].delete();
    chan_queue[2].delete();
    keep_sent(denied);
    keep_sent(permitted);
    wait_drain(6000);
    $display("%s: port 0 sent %0d denied headers, port 1 sent %0d requests, fewest passed in a window %0d",
             name, done_count(denied), done_count(permitted), low);
    expect_all(denied, REASON_SEGMENT);
  endtask

  task automatic test_denied_flood();
    for (int s = 0; s < NUM_SLICES; s++) begin
      ha_init[s][0] = 63;
      ha_init[s][1] = 63;
    end
    rsp_init[0] = 2;
    rsp_delay[0] = 2;
    core_reset(12);
    wait_core_ready();
    program_standard();
    denied_flood("slow response port", 1'b0, 6, FLOOD_ANSWER_SLOW);

    // A response port that takes one completion per cycle against two
    rsp_init[0] = 63;
    rsp_delay[0] = 1;
    core_reset(12);
    wait_core_ready();
    program_standard();
    denied_flood("both channels denied", 1'b1, 4, FLOOD_ANSWER_FAST);
  endtask

  // ==========================================================================
  // bucket_rate: streams of multi-bucket headers into one slice
  // ==========================================================================

  localparam int RATE_WARMUP   = 200;
  localparam int RATE_WINDOW   = 1500;

  // A k-bucket header takes k cycles of its slice, so the window holds exactly
  // RATE_WINDOW / k of them, give or take a header cut at either edge.
  localparam int RATE_SLACK    = 2;

  // Header latency limit without contention, met by three buckets
  localparam int LATENCY_LIMIT = 14;

  task automatic bucket_stream(input int segment, input int buckets);
    longint start_count;
    int     passed;
    int     expected = RATE_WINDOW / buckets;
    int     ids [$];

    for (int step = 0; step < RATE_WARMUP + RATE_WINDOW; step++) begin
      @(negedge clk);
      if (step == RATE_WARMUP) begin
        start_count = ha_count[3][0];
      end
      for (int p = 0; p < 2; p++) begin
        while (chan_queue[2 * p].size() < 2) begin
          ids.push_back(push_to(p, 1'b0, 3, segment, 24'(24'h001000 + ids.size() * 64)));
        end
      end
    end
    passed = int'(ha_count[3][0] - start_count);
    $display("bucket_rate: %0d buckets, %0d headers at home agent 3 in %0d cycles, %0.3f per cycle, expected %0d (%0.3f)",
             buckets, passed, RATE_WINDOW, real'(passed) / RATE_WINDOW, expected, 1.0 / buckets);
    if (passed < expected - RATE_SLACK || passed > expected + RATE_SLACK) begin
      fail($sformatf("%0d-bucket headers reached home agent 3 at %0d in %0d cycles, expected %0d to %0d", buckets,
                     passed, RATE_WINDOW, expected - RATE_SLACK, expected + RATE_SLACK));
    end
    chan_queue[0].delete();
    chan_queue[2].delete();
    keep_sent(ids);
    wait_drain();
    expect_all(ids, REASON_PERMIT);
  endtask

  task automatic test_bucket_rate();
    int id;
    core_reset(12);
    wait_core_ready();
    program_standard();
    bucket_stream(SEG_TWO, 2);
    bucket_stream(SEG_THREE, 3);

    // Lone headers after the streams
    for (int buckets = 2; buckets <= MAX_BUCKETS; buckets++) begin
      id = push_to(buckets - 2, 1'b0, 3, SEG_ONE + buckets - 1, PAGE_RW);
      expect_outcome(id, REASON_PERMIT);
      if (outcome_of.exists(id)) begin
        $display("bucket_rate: lone %0d-bucket header after %0d cycles (at most %0d)", buckets, latency_of[id],
                 LATENCY_LIMIT);
        if (latency_of[id] > LATENCY_LIMIT) begin
          fail($sformatf("lone %0d-bucket header took %0d cycles, more than %0d", buckets, latency_of[id],
                         LATENCY_LIMIT));
        end
      end
      wait_cycles(20);
    end
  endtask
