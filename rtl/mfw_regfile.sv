// ============================================================================
// mfw_regfile.sv : AXI4-Lite slave, table staging and check bits
// ============================================================================

module mfw_regfile
  import mfw_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     axi_outputs_on,

  // AXI4-Lite, byte address bits 1:0 ignored
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ADDR_W-1:0]    axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [AXI_DATA_W-1:0]    axi_wdata,
  input  logic [AXI_DATA_W/8-1:0]  axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ADDR_W-1:0]    axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [AXI_DATA_W-1:0]    axi_rdata,
  output logic [1:0]               axi_rresp,

  output logic                     irq_enable,

  // Core side
  output logic                     request,
  output logic                     request_write,
  output logic [4:0]               request_word,
  output logic [3:0]               request_data,
  output logic                     request_strobe,
  output logic                     request_table,
  output logic [2:0]               request_op,
  output logic [BUCKET_W-1:0]      request_index,
  output logic [NUM_SLICES-1:0]    request_slices,
  output logic [RNG_CODE_W-1:0]    request_codeword,
  input  logic                     core_ready,
  input  logic                     core_busy,
  input  logic                     core_done,
  input  logic                     table_busy,
  input  logic                     block_idle,
  input  logic [RNG_CODE_W-1:0]    result_data,
  input  logic [1:0]               result_status,
  input  logic [1:0]               result_resp
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_CORE_WAIT,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t                  state_q;
  logic                    prefer_read_q;
  logic                    core_write_q;
  logic [AXI_ADDR_W-1:2]   address_q;
  logic [AXI_DATA_W-1:0]   wdata_q;
  logic [AXI_DATA_W/8-1:0] wstrb_q;
  logic [4:0]              word;
  logic                    mapped;

  logic                    awready_q;
  logic                    wready_q;
  logic                    arready_q;
  logic                    bvalid_q;
  logic [1:0]              bresp_q;
  logic                    rvalid_q;
  logic [1:0]              rresp_q;
  logic [AXI_DATA_W-1:0]   rdata_q;

  logic                    core_free;
  logic                    write_ok;
  logic                    read_ok;
  logic                    write_taken;
  logic                    read_taken;
  logic [AXI_DATA_W-1:0]   read_value;

  // Registers of the AXI domain
  logic                    irq_enable_q;
  logic [BUCKET_W-1:0]     sel_index_q;
  logic                    sel_table_q;
  logic [2:0]              sel_slice_q;
  logic                    sel_raw_q;
  logic [AXI_DATA_W-1:0]   wdata0_q;
  logic [RNG_DATA_W-AXI_DATA_W-1:0] wdata1_q;
  logic [AXI_DATA_W-1:0]   inject0_q;
  logic [AXI_DATA_W-1:0]   inject1_q;
  logic [RNG_CODE_W-1:0]   rdata_result_q;
  logic [1:0]              rstat_result_q;

  // Table command
  logic [2:0]              command;
  logic [SEG_CODE_W-1:0]   segment_code;
  logic [RNG_CODE_W-1:0]   range_code;
  logic [RNG_CODE_W-1:0]   write_code;
  logic                    table_read_q;

  logic                    request_q;
  logic                    request_write_q;
  logic [4:0]              request_word_q;
  logic [3:0]              request_data_q;
  logic                    request_strobe_q;
  logic                    request_table_q;
  logic [2:0]              request_op_q;
  logic [BUCKET_W-1:0]     request_index_q;
  logic [NUM_SLICES-1:0]   request_slices_q;
  logic [RNG_CODE_W-1:0]   request_codeword_q;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  function automatic logic is_mapped(input logic [AXI_ADDR_W-1:2] address);
    logic [4:0] index;
    index = address[6:2];
    return (address[AXI_ADDR_W-1:7] == '0) & ((index <= WORD_TBL_RSTAT) | ((index >= WORD_LOG_STATUS) & (index <= WORD_LOG_DATA2)));
  endfunction

  function automatic logic is_core_write(input logic [AXI_ADDR_W-1:2] address);
    logic [4:0] index;
    index = address[6:2];
    return is_mapped(address) & ((index == WORD_CTRL) | (index == WORD_TBL_CMD) | (index == WORD_LOG_CTRL));
  endfunction

  function automatic logic is_core_read(input logic [AXI_ADDR_W-1:2] address);
    logic [4:0] index;
    index = address[6:2];
    return is_mapped(address) & ((index == WORD_CTRL) | (index == WORD_LOG_STATUS) | (index == WORD_LOG_DATA0) | (index == WORD_LOG_DATA1) | (index == WORD_LOG_DATA2));
  endfunction

  assign word   = address_q[6:2];
  assign mapped = is_mapped(address_q);

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // Core-domain accesses wait with ready low until the core is out of reset,
  // cleared and free of an earlier operation
  assign core_free = core_ready & ~core_busy;
  assign write_ok  = axi_awvalid & axi_wvalid & (~is_core_write(axi_awaddr[AXI_ADDR_W-1:2]) | core_free);
  assign read_ok   = axi_arvalid & (~is_core_read(axi_araddr[AXI_ADDR_W-1:2]) | core_free);

  // Handshake edges
  // A master that goes into reset after ready is raised drops its valids, and
  // the access is then dropped with no effect. The output force needs no term
  // here, because it is low in an accept state only at the edge that applies
  // the AXI reset.
  assign write_taken = (state_q == STATE_WRITE_ACCEPT) & axi_awvalid & axi_wvalid;
  assign read_taken  = (state_q == STATE_READ_ACCEPT) & axi_arvalid;

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------

  mfw_secded_encoder #(
    .DATA_WIDTH (SEG_DATA_W)
  ) u_segment_encoder (
    .data     (wdata0_q[SEG_DATA_W-1:0]),
    .codeword (segment_code)
  );

  mfw_secded_encoder #(
    .DATA_WIDTH (RNG_DATA_W)
  ) u_range_encoder (
    .data     ({wdata1_q, wdata0_q}),
    .codeword (range_code)
  );

  // Error injection applies to the whole codeword
  assign write_code = sel_table_q ? (range_code ^ {inject1_q, inject0_q})
                                  : {{(RNG_CODE_W - SEG_CODE_W){1'b0}}, segment_code ^ inject0_q};

  assign command = wdata_q[2:0] & {3{wstrb_q[0]}};

  // ---------------------------------------------------------------------------
  // AXI-domain register reads
  // ---------------------------------------------------------------------------

  always_comb begin
    case (word)
      WORD_ID:         read_value = {ID_MAGIC, ID_VERSION, 4'b0, 4'(W)};
      WORD_STATUS:     read_value = {29'b0, table_busy, block_idle, core_ready};
      WORD_IRQ_EN:     read_value = {31'b0, irq_enable_q};
      WORD_TBL_SEL:    read_value = {11'b0, sel_raw_q, 1'b0, sel_slice_q, 3'b0, sel_table_q, 2'b0, sel_index_q};
      WORD_TBL_WDATA0: read_value = wdata0_q;
      WORD_TBL_WDATA1: read_value = {{(2 * AXI_DATA_W - RNG_DATA_W){1'b0}}, wdata1_q};
      WORD_TBL_INJ0:   read_value = inject0_q;
      WORD_TBL_INJ1:   read_value = inject1_q;
      WORD_TBL_RDATA0: read_value = rdata_result_q[31:0];
      WORD_TBL_RDATA1: read_value = rdata_result_q[63:32];
      WORD_TBL_RSTAT:  read_value = {30'b0, rstat_result_q};
      default:         read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transfer sequencing
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state_q       <= STATE_IDLE;
      prefer_read_q <= 1'b0;
      core_write_q  <= 1'b0;
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      rvalid_q      <= 1'b0;
      rresp_q       <= RESP_OKAY;
      rdata_q       <= '0;
      request_q     <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (write_ok && (!read_ok || !prefer_read_q)) begin
            awready_q     <= 1'b1;
            wready_q      <= 1'b1;
            prefer_read_q <= 1'b1;
            state_q       <= STATE_WRITE_ACCEPT;
          end else if (read_ok) begin
            arready_q     <= 1'b1;
            prefer_read_q <= 1'b0;
            state_q       <= STATE_READ_ACCEPT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          if (!write_taken) begin
            state_q <= STATE_IDLE;
          end else if (is_core_write(address_q)) begin
            request_q    <= 1'b1;
            core_write_q <= 1'b1;
            state_q      <= STATE_CORE_WAIT;
          end else begin
            bvalid_q <= 1'b1;
            bresp_q  <= mapped ? RESP_OKAY : RESP_DECERR;
            state_q  <= STATE_WRITE_RESPONSE;
          end
        end

        STATE_READ_ACCEPT: begin
          arready_q <= 1'b0;
          if (!read_taken) begin
            state_q <= STATE_IDLE;
          end else if (is_core_read(address_q)) begin
            request_q    <= 1'b1;
            core_write_q <= 1'b0;
            state_q      <= STATE_CORE_WAIT;
          end else begin
            rvalid_q <= 1'b1;
            rresp_q  <= mapped ? RESP_OKAY : RESP_DECERR;
            rdata_q  <= mapped ? read_value : '0;
            state_q  <= STATE_READ_RESPONSE;
          end
        end

        // A core reset while waiting ends the transfer with SLVERR
        STATE_CORE_WAIT: begin
          if (core_done || !core_ready) begin
            request_q <= 1'b0;
            if (core_write_q) begin
              bvalid_q <= 1'b1;
              bresp_q  <= core_done ? result_resp : RESP_SLVERR;
              state_q  <= STATE_WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q  <= core_done ? result_resp : RESP_SLVERR;
              rdata_q  <= core_done ? result_data[AXI_DATA_W-1:0] : '0;
              state_q  <= STATE_READ_RESPONSE;
            end
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            state_q  <= STATE_IDLE;
          end
        end

        default: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            state_q  <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Address and data of the transfer being accepted
  always_ff @(posedge axi_clk) begin
    if (state_q == STATE_IDLE) begin
      if (write_ok && (!read_ok || !prefer_read_q)) begin
        address_q <= axi_awaddr[AXI_ADDR_W-1:2];
        wdata_q   <= axi_wdata;
        wstrb_q   <= axi_wstrb;
      end else if (read_ok) begin
        address_q <= axi_araddr[AXI_ADDR_W-1:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core requests
  // ---------------------------------------------------------------------------

  // Fields are held while the request is raised
  always_ff @(posedge axi_clk) begin
    if ((write_taken && is_core_write(address_q))
        || (read_taken && is_core_read(address_q))) begin
      request_write_q  <= (state_q == STATE_WRITE_ACCEPT);
      request_word_q   <= word;
      request_data_q   <= wdata_q[3:0];
      request_strobe_q <= wstrb_q[0];
      request_table_q  <= (state_q == STATE_WRITE_ACCEPT) & (word == WORD_TBL_CMD) & (command != 3'b000);
      request_index_q  <= sel_index_q;
      request_codeword_q <= write_code;
      if (command[0]) begin
        request_op_q     <= sel_table_q ? TBL_WRITE_RANGE : TBL_WRITE_SEG;
        request_slices_q <= '1;
      end else if (command[1]) begin
        request_op_q     <= sel_table_q ? (sel_raw_q ? TBL_READ_RANGE_RAW : TBL_READ_RANGE)
                                        : (sel_raw_q ? TBL_READ_SEG_RAW : TBL_READ_SEG);
        request_slices_q <= NUM_SLICES'(1) << sel_slice_q;
      end else begin
        request_op_q     <= TBL_READ_COUNTERS;
        request_slices_q <= NUM_SLICES'(1) << sel_slice_q;
      end
    end
  end

  assign request          = request_q;
  assign request_write    = request_write_q;
  assign request_word     = request_word_q;
  assign request_data     = request_data_q;
  assign request_strobe   = request_strobe_q;
  assign request_table    = request_table_q;
  assign request_op       = request_op_q;
  assign request_index    = request_index_q;
  assign request_slices   = request_slices_q;
  assign request_codeword = request_codeword_q;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_enable_q <= 1'b0;
      sel_index_q  <= '0;
      sel_table_q  <= 1'b0;
      sel_slice_q  <= '0;
      sel_raw_q    <= 1'b0;
      wdata0_q     <= '0;
      wdata1_q     <= '0;
      inject0_q    <= '0;
      inject1_q    <= '0;
    end else if (write_taken && mapped) begin
      case (word)
        WORD_IRQ_EN: begin
          if (wstrb_q[0]) begin
            irq_enable_q <= wdata_q[0];
          end
        end
        WORD_TBL_SEL: begin
          if (wstrb_q[0]) begin
            sel_index_q[7:0] <= wdata_q[7:0];
          end
          if (wstrb_q[1]) begin
            sel_index_q[9:8] <= wdata_q[9:8];
            sel_table_q      <= wdata_q[12];
          end
          if (wstrb_q[2]) begin
            sel_slice_q <= wdata_q[18:16];
            sel_raw_q   <= wdata_q[20];
          end
        end
        WORD_TBL_WDATA0: begin
          for (int b = 0; b < 4; b++) begin
            if (wstrb_q[b]) begin
              wdata0_q[8 * b +: 8] <= wdata_q[8 * b +: 8];
            end
          end
        end
        WORD_TBL_WDATA1: begin
          for (int b = 0; b < 3; b++) begin
            if (wstrb_q[b]) begin
              wdata1_q[8 * b +: 8] <= wdata_q[8 * b +: 8];
            end
          end
          if (wstrb_q[3]) begin
            wdata1_q[24] <= wdata_q[24];
          end
        end
        WORD_TBL_INJ0: begin
          for (int b = 0; b < 4; b++) begin
            if (wstrb_q[b]) begin
              inject0_q[8 * b +: 8] <= wdata_q[8 * b +: 8];
            end
          end
        end
        WORD_TBL_INJ1: begin
          for (int b = 0; b < 4; b++) begin
            if (wstrb_q[b]) begin
              inject1_q[8 * b +: 8] <= wdata_q[8 * b +: 8];
            end
          end
        end
        // The injection mask is spent on the next table write
        WORD_TBL_CMD: begin
          if (command[0]) begin
            inject0_q <= '0;
            inject1_q <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign irq_enable = irq_enable_q;

  // Read-back results, kept from the last completed table read
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      table_read_q   <= 1'b0;
      rdata_result_q <= '0;
      rstat_result_q <= '0;
    end else begin
      if (write_taken) begin
        table_read_q <= (word == WORD_TBL_CMD) & ~command[0] & (command[1] | command[2]);
      end
      if (state_q == STATE_CORE_WAIT && core_done && table_read_q && core_write_q) begin
        rdata_result_q <= result_data;
        rstat_result_q <= result_status;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign axi_awready = awready_q & axi_outputs_on;
  assign axi_wready  = wready_q & axi_outputs_on;
  assign axi_arready = arready_q & axi_outputs_on;
  assign axi_bvalid  = bvalid_q & axi_outputs_on;
  assign axi_rvalid  = rvalid_q & axi_outputs_on;
  assign axi_bresp   = bresp_q;
  assign axi_rresp   = rresp_q;
  assign axi_rdata   = rdata_q;

endmodule
