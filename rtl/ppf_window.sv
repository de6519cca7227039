// ============================================================================
// ppf_window.sv  Window SRAMs, link RFs and has-next flags
// ============================================================================

module ppf_window (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_mode,
  input  logic               clear,
  input  logic               clear_early,

  input  logic               write_valid,
  input  logic [12:0]        write_pos,
  input  logic [127:0]       write_data,

  input  logic               read_valid,
  output logic               read_grant,
  input  logic [12:0]        read_pos,
  output logic [127:0]       read_data,

  input  logic [2:0]         link_valid,
  input  logic [2:0][12:0]   link_pos,
  input  logic [2:0][1:0]    link_corner,
  input  logic [2:0][9:0]    link_distance,
  input  logic [12:0]        link_head,

  input  logic               link_read,
  input  logic [12:0]        link_read_pos,
  output logic [29:0]        link_read_data,
  output logic [2:0]         link_read_flags,

  input  logic               bist_active,
  input  logic               bist_select,
  input  logic               bist_read,
  input  logic               bist_write,
  input  logic [7:0]         bist_addr,
  input  logic               bist_invert,
  input  logic               bist_clear,
  output logic [3:0]         bist_fail,

  output logic               busy,
  output logic               clock_enable
);

  // ==========================================================================
  // Slot SRAMs and write buffer
  // ==========================================================================

  // A tail write that meets a head read of the same SRAM waits one cycle in
  // the buffer. The buffered write always drains in the next cycle, because
  // a head read of the buffered SRAM is refused until it has.
  logic         buffer_valid;
  logic [12:0]  buffer_pos;
  logic [127:0] buffer_data;

  logic [1:0]         sram_read;
  logic [1:0]         sram_write;
  logic [1:0][7:0]    sram_addr;
  logic [1:0][127:0]  sram_write_data;
  logic [1:0][127:0]  sram_read_data;
  logic               new_buffered;
  logic               read_parity;

  assign read_grant = read_valid & ~(buffer_valid & (buffer_pos[0] == read_pos[0]));

  always_comb begin
    sram_read = '0;
    sram_write = '0;
    sram_addr = '0;
    sram_write_data = '0;
    new_buffered = 1'b0;

    if (read_grant) begin
      sram_read[read_pos[0]] = 1'b1;
      sram_addr[read_pos[0]] = read_pos[8:1];
    end

    if (buffer_valid) begin
      sram_write[buffer_pos[0]] = 1'b1;
      sram_addr[buffer_pos[0]] = buffer_pos[8:1];
      sram_write_data[buffer_pos[0]] = buffer_data;
    end

    if (write_valid) begin
      if (sram_read[write_pos[0]] | sram_write[write_pos[0]]) begin
        new_buffered = 1'b1;
      end else begin
        sram_write[write_pos[0]] = 1'b1;
        sram_addr[write_pos[0]] = write_pos[8:1];
        sram_write_data[write_pos[0]] = write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= new_buffered;
    end
  end

  always_ff @(posedge clk) begin
    if (new_buffered) begin
      buffer_pos <= write_pos;
      buffer_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_parity <= read_pos[0];
    end
  end

  assign read_data = sram_read_data[read_parity];

  ppf_sram_256x128 u_slot_even (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (sram_read[0]),
    .write       (sram_write[0]),
    .addr        (sram_addr[0]),
    .write_data  (sram_write_data[0]),
    .read_data   (sram_read_data[0]),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  ppf_sram_256x128 u_slot_odd (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (sram_read[1]),
    .write       (sram_write[1]),
    .addr        (sram_addr[1]),
    .write_data  (sram_write_data[1]),
    .read_data   (sram_read_data[1]),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [1:0]        link_write;
  logic [1:0][6:0]   link_write_addr;
  logic [1:0][63:0]  link_write_mask;
  logic [1:0][63:0]  link_write_data;
  logic [1:0][63:0]  link_word;
  logic              queue_busy;
  logic [1:0]        link_rf_read;
  logic [1:0]        link_half;

  ppf_link_queue u_link_queue (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .in_valid    (link_valid),
    .in_pos      (link_pos),
    .in_corner   (link_corner),
    .in_distance (link_distance),
    .link_head   (link_head),
    .write_valid (link_write),
    .write_addr  (link_write_addr),
    .write_mask  (link_write_mask),
    .write_data  (link_write_data),
    .busy        (queue_busy)
  );

  // Has-next flags, set when a link is written and cleared when the head
  // reads the slot's links. Each group of 64 slots is clocked only when one
  // of its flags can change, because each flag has an enable of its own and
  // synthesis gates no single bit.
  localparam int FLAG_GROUPS = 8;

  logic [FLAG_GROUPS-1:0][63:0][2:0] has_next;
  logic [FLAG_GROUPS-1:0]             flag_write;
  logic [FLAG_GROUPS-1:0]             flag_clk;

  always_comb begin
    for (int g = 0; g < FLAG_GROUPS; g++) begin
      flag_write[g] = reset | clear | (link_read & (link_read_pos[8:6] == 3'(g)));
      for (int r = 0; r < 2; r++) begin
        flag_write[g] = flag_write[g] | (link_write[r] & (link_write_addr[r][6:4] == 3'(g)));
      end
    end
  end

  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : gen_flags
    ppf_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_write[g]),
      .test_enable (scan_mode),
      .gated_clk   (flag_clk[g])
    );

    always_ff @(posedge flag_clk[g]) begin
      if (reset | clear) begin
        has_next[g] <= '0;
      end else begin
        for (int r = 0; r < 2; r++) begin
          if (link_write[r] && (link_write_addr[r][6:4] == 3'(g))) begin
            for (int h = 0; h < 2; h++) begin
              for (int c = 0; c < 3; c++) begin
                if (link_write_mask[r][32*h + 10*c]) begin
                  has_next[g][{link_write_addr[r][3:0], 1'(r), 1'(h)}][c] <= 1'b1;
                end
              end
            end
          end
        end
        if (link_read && (link_read_pos[8:6] == 3'(g))) begin
          has_next[g][link_read_pos[5:0]] <= 3'b000;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_read) begin
      link_read_flags <= has_next[link_read_pos[8:6]][link_read_pos[5:0]];
      link_half <= {link_read_pos[1], link_read_pos[0]};
    end
  end

  assign link_rf_read[0] = link_read & ~link_read_pos[1];
  assign link_rf_read[1] = link_read & link_read_pos[1];
  assign link_read_data = link_word[link_half[1]][32*link_half[0] +: 30];

  ppf_rf_128x64 u_link_even (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (link_rf_read[0]),
    .read_addr   (link_read_pos[8:2]),
    .read_data   (link_word[0]),
    .write       (link_write[0]),
    .write_addr  (link_write_addr[0]),
    .write_mask  (link_write_mask[0]),
    .write_data  (link_write_data[0]),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  ppf_rf_128x64 u_link_odd (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (link_rf_read[1]),
    .read_addr   (link_read_pos[8:2]),
    .read_data   (link_word[1]),
    .write       (link_write[1]),
    .write_addr  (link_write_addr[1]),
    .write_mask  (link_write_mask[1]),
    .write_data  (link_write_data[1]),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  assign busy = buffer_valid | queue_busy;

  // Root gate enable, high when a register, flag or macro can change at the
  // next edge
  assign clock_enable = reset | clear_early | write_valid | read_valid | buffer_valid | link_read | (|link_valid)
                      | queue_busy | bist_active;

endmodule
