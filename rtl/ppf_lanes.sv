// ============================================================================
// ppf_lanes.sv  Bank crossbar, head buffers and triangle port register
// ============================================================================

module ppf_lanes #(
  parameter int NUM_BANKS = 6
) (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 reset,

  input  logic [255:0]         bank_data [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] bank_error,

  input  logic [2:0]           buffer_write,
  input  logic [255:0]         buffer_data,
  input  logic                 buffer_error,

  input  logic                 lane_valid,
  input  logic [2:0]           lane_capture,
  input  logic [2:0][3:0]      lane_source,
  input  logic                 lane_last,
  input  logic [34:0]          lane_header,

  output logic                 tri_valid,
  output logic [831:0]         tri_data,

  output logic                 busy,
  output logic                 clock_enable
);

  // ==========================================================================
  // Head buffers
  // ==========================================================================

  logic [2:0][255:0] head_buffer;
  logic [2:0]        head_buffer_error;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (buffer_write[c]) begin
        head_buffer[c] <= buffer_data;
        head_buffer_error[c] <= buffer_error;
      end
    end
  end

  // ==========================================================================
  // Descriptor delay
  // ==========================================================================

  // A group issued in cycle n is read from its SRAM at edge n+2, so the lanes
  // capture its data at edge n+3.
  logic            delay_1_valid;
  logic [2:0]      delay_1_capture;
  logic [2:0][3:0] delay_1_source;
  logic            delay_1_last;
  logic [34:0]     delay_1_header;
  logic            delay_2_valid;
  logic [2:0]      delay_2_capture;
  logic [2:0][3:0] delay_2_source;
  logic            delay_2_last;
  logic [34:0]     delay_2_header;

  // The first stage runs on the free-running clock, so that the root gate
  // enable starts from its registers rather than from the head's issue.
  always_ff @(posedge free_clk) begin
    if (reset) begin
      delay_1_valid <= 1'b0;
    end else begin
      delay_1_valid <= lane_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    if (lane_valid) begin
      delay_1_capture <= lane_capture;
      delay_1_source <= lane_source;
      delay_1_last <= lane_last;
      delay_1_header <= lane_header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_2_valid <= 1'b0;
    end else begin
      delay_2_valid <= delay_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_1_valid) begin
      delay_2_capture <= delay_1_capture;
      delay_2_source <= delay_1_source;
      delay_2_last <= delay_1_last;
      delay_2_header <= delay_1_header;
    end
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [2:0][255:0] lane_data;
  logic [2:0]        lane_error;
  logic [2:0]        corner_error;

  // Lane c takes a bank, the head buffer of corner c or of the earlier
  // corner it repeats, or a block that the port register still holds
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      lane_data[c] = '0;
      lane_error[c] = 1'b0;
      if (delay_2_source[c][3:2] == 2'b11) begin
        for (int d = 0; d < 3; d++) begin
          if (delay_2_source[c][1:0] == 2'(d)) begin
            lane_data[c] = tri_data[64 + 256*d +: 256];
            lane_error[c] = corner_error[d];
          end
        end
      end else if (delay_2_source[c][3]) begin
        for (int d = 0; d <= c; d++) begin
          if (delay_2_source[c][1:0] == 2'(d)) begin
            lane_data[c] = head_buffer[d];
            lane_error[c] = head_buffer_error[d];
          end
        end
      end else begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (delay_2_source[c][2:0] == 3'(b)) begin
            lane_data[c] = bank_data[b];
            lane_error[c] = bank_error[b];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic       capture_any;
  logic [2:0] error_next;

  assign capture_any = delay_2_valid;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      error_next[c] = delay_2_capture[c] ? lane_error[c] : corner_error[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tri_valid <= 1'b0;
    end else begin
      tri_valid <= capture_any & delay_2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_any) begin
      for (int c = 0; c < 3; c++) begin
        if (delay_2_capture[c]) begin
          tri_data[64 + 256*c +: 256] <= lane_data[c];
          corner_error[c] <= lane_error[c];
        end
      end
    end
    if (capture_any & delay_2_last) begin
      tri_data[63:0] <= {25'd0, error_next, |error_next, delay_2_header};
    end
  end

  assign busy = delay_1_valid | delay_2_valid | tri_valid;

  // Root gate enable, high when a register can change at the next edge
  assign clock_enable = reset | (|buffer_write) | delay_1_valid | delay_2_valid | tri_valid;

endmodule
