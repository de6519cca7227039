// ============================================================================
// ppf_csr.sv  AXI4-Lite register slave and event counters
// ============================================================================

module ppf_csr (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  output logic        ctrl_enable,
  output logic [34:0] pb_base,
  output logic [9:0]  lookahead,
  output logic        bist_start,

  input  logic        status_idle,
  input  logic        status_dir_init,
  input  logic        status_bist_busy,
  input  logic        status_bist_done,
  input  logic        status_bist_pass,
  input  logic [27:0] bist_result,
  input  logic        list_error_toggle,
  input  logic        fetch_error_toggle,

  input  logic        tile_accepted,
  input  logic        fetch_issued,
  input  logic        triangle_sent,
  input  logic        demand_read
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] ADDR_CTRL           = 10'h00;
  localparam logic [9:0] ADDR_PB_BASE_LO     = 10'h01;
  localparam logic [9:0] ADDR_PB_BASE_HI     = 10'h02;
  localparam logic [9:0] ADDR_LOOKAHEAD      = 10'h03;
  localparam logic [9:0] ADDR_STATUS         = 10'h04;
  localparam logic [9:0] ADDR_ERROR          = 10'h05;
  localparam logic [9:0] ADDR_BIST_CTRL      = 10'h06;
  localparam logic [9:0] ADDR_BIST_RESULT    = 10'h07;
  localparam logic [9:0] ADDR_TRIANGLE_COUNT = 10'h08;
  localparam logic [9:0] ADDR_TILE_COUNT     = 10'h09;
  localparam logic [9:0] ADDR_FETCH_COUNT    = 10'h0A;
  localparam logic [9:0] ADDR_DEMAND_COUNT   = 10'h0B;

  localparam logic [9:0] LOOKAHEAD_MIN   = 10'd16;
  localparam logic [9:0] LOOKAHEAD_MAX   = 10'd512;
  localparam logic [9:0] LOOKAHEAD_RESET = 10'd512;

  // ==========================================================================
  // Core-side counters and error events
  // ==========================================================================

  logic [31:0] triangle_count;
  logic [31:0] tile_count;
  logic [31:0] fetch_count;
  logic [31:0] demand_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      triangle_count <= 32'd0;
      tile_count <= 32'd0;
      fetch_count <= 32'd0;
      demand_count <= 32'd0;
    end else begin
      triangle_count <= triangle_count + {31'd0, triangle_sent};
      tile_count <= tile_count + {31'd0, tile_accepted};
      fetch_count <= fetch_count + {31'd0, fetch_issued};
      demand_count <= demand_count + {31'd0, demand_read};
    end
  end

  // Each toggle edge is stretched over two core cycles, so that the next
  // reg_clk edge sees it. Edges during a core reset come from the units'
  // own reset and are not errors.
  logic list_toggle_seen;
  logic fetch_toggle_seen;
  logic list_event;
  logic fetch_event;
  logic list_event_held;
  logic fetch_event_held;
  logic list_error_recent;
  logic fetch_error_recent;

  always_ff @(posedge core_clk) begin
    list_toggle_seen <= list_error_toggle;
    fetch_toggle_seen <= fetch_error_toggle;
    list_event <= (list_error_toggle ^ list_toggle_seen) & ~core_reset;
    fetch_event <= (fetch_error_toggle ^ fetch_toggle_seen) & ~core_reset;
    list_event_held <= list_event;
    fetch_event_held <= fetch_event;
  end

  assign list_error_recent = list_event | list_event_held;
  assign fetch_error_recent = fetch_event | fetch_event_held;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        bvalid_reg;
  logic        write_now;

  assign csr_awready = ~aw_full & ~reg_reset;
  assign csr_wready = ~w_full & ~reg_reset;
  assign csr_bvalid = bvalid_reg & ~reg_reset;
  assign write_now = aw_full & w_full & ~bvalid_reg;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bvalid_reg <= 1'b0;
    end else begin
      if (csr_awvalid & csr_awready) begin
        aw_full <= 1'b1;
      end else if (write_now) begin
        aw_full <= 1'b0;
      end
      if (csr_wvalid & csr_wready) begin
        w_full <= 1'b1;
      end else if (write_now) begin
        w_full <= 1'b0;
      end
      if (write_now) begin
        bvalid_reg <= 1'b1;
      end else if (csr_bready) begin
        bvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (csr_awvalid & csr_awready) begin
      aw_addr <= csr_awaddr;
    end
    if (csr_wvalid & csr_wready) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [31:0] ctrl_value;
  logic [31:0] pb_base_lo_value;
  logic [31:0] pb_base_hi_value;
  logic [31:0] lookahead_value;
  logic [31:0] error_value;
  logic [31:0] bist_ctrl_value;
  logic [31:0] write_mask;
  logic [9:0]  write_index;
  logic        write_legal;
  logic [31:0] lookahead_merged;
  logic [9:0]  lookahead_clamped;
  logic [1:0]  error_clear;
  logic        list_error;
  logic        fetch_error;
  logic [26:0] pb_base_low;
  logic [7:0]  pb_base_high;

  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_index = aw_addr[11:2];
  assign write_legal = (aw_addr[1:0] == 2'b00) & (write_index <= ADDR_DEMAND_COUNT);

  assign ctrl_value = {31'd0, ctrl_enable};
  assign pb_base_lo_value = {pb_base_low, 5'd0};
  assign pb_base_hi_value = {24'd0, pb_base_high};
  assign lookahead_value = {22'd0, lookahead};
  assign error_value = {30'd0, fetch_error, list_error};
  assign bist_ctrl_value = {31'd0, bist_start};

  // The clamp applies to the whole merged word, so a value above 512 in any
  // byte stores 512.
  assign lookahead_merged = (lookahead_value & ~write_mask) | (w_data & write_mask);

  always_comb begin
    lookahead_clamped = lookahead_merged[9:0];
    if (lookahead_merged < 32'(LOOKAHEAD_MIN)) begin
      lookahead_clamped = LOOKAHEAD_MIN;
    end else if (lookahead_merged > 32'(LOOKAHEAD_MAX)) begin
      lookahead_clamped = LOOKAHEAD_MAX;
    end
  end

  assign error_clear = (write_now & write_legal & (write_index == ADDR_ERROR)) ? (w_data[1:0] & write_mask[1:0]) : 2'd0;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ctrl_enable <= 1'b0;
      pb_base_low <= 27'd0;
      pb_base_high <= 8'd0;
      lookahead <= LOOKAHEAD_RESET;
      bist_start <= 1'b0;
    end else if (write_now & write_legal) begin
      case (write_index)
        ADDR_CTRL: begin
          ctrl_enable <= w_strb[0] ? w_data[0] : ctrl_enable;
        end
        ADDR_PB_BASE_LO: begin
          pb_base_low <= (pb_base_low & ~write_mask[31:5]) | (w_data[31:5] & write_mask[31:5]);
        end
        ADDR_PB_BASE_HI: begin
          pb_base_high <= w_strb[0] ? w_data[7:0] : pb_base_high;
        end
        ADDR_LOOKAHEAD: begin
          lookahead <= lookahead_clamped;
        end
        ADDR_BIST_CTRL: begin
          bist_start <= w_strb[0] ? w_data[0] : bist_start;
        end
        default: begin
        end
      endcase
    end
  end

  // An error event in the same cycle as its clear leaves the flag set.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      list_error <= 1'b0;
      fetch_error <= 1'b0;
    end else begin
      list_error <= (list_error & ~error_clear[0]) | list_error_recent;
      fetch_error <= (fetch_error & ~error_clear[1]) | fetch_error_recent;
    end
  end

  assign pb_base = {pb_base_high, pb_base_low};

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      csr_bresp <= RESP_OKAY;
    end else if (write_now) begin
      csr_bresp <= write_legal ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        rvalid_reg;
  logic [9:0]  read_index;
  logic        read_legal;
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign csr_arready = ~rvalid_reg & ~reg_reset;
  assign csr_rvalid = rvalid_reg & ~reg_reset;
  assign read_index = csr_araddr[11:2];
  assign read_legal = (csr_araddr[1:0] == 2'b00) & (read_index <= ADDR_DEMAND_COUNT);

  assign status_value = {26'd0, core_reset, status_bist_pass, status_bist_done, status_bist_busy,
                         status_dir_init, status_idle};

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      ADDR_CTRL:           read_value = ctrl_value;
      ADDR_PB_BASE_LO:     read_value = pb_base_lo_value;
      ADDR_PB_BASE_HI:     read_value = pb_base_hi_value;
      ADDR_LOOKAHEAD:      read_value = lookahead_value;
      ADDR_STATUS:         read_value = status_value;
      ADDR_ERROR:          read_value = error_value;
      ADDR_BIST_CTRL:      read_value = bist_ctrl_value;
      ADDR_BIST_RESULT:    read_value = {4'd0, bist_result};
      ADDR_TRIANGLE_COUNT: read_value = triangle_count;
      ADDR_TILE_COUNT:     read_value = tile_count;
      ADDR_FETCH_COUNT:    read_value = fetch_count;
      ADDR_DEMAND_COUNT:   read_value = demand_count;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      rvalid_reg <= 1'b0;
      csr_rdata <= 32'd0;
      csr_rresp <= RESP_OKAY;
    end else if (csr_arvalid & csr_arready) begin
      rvalid_reg <= 1'b1;
      csr_rdata <= read_legal ? read_value : 32'd0;
      csr_rresp <= read_legal ? RESP_OKAY : RESP_SLVERR;
    end else if (csr_rready) begin
      rvalid_reg <= 1'b0;
    end
  end

endmodule
