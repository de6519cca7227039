// ============================================================================
// ppf_formal_first_queue.sv  First-use queue depth of a slice
// ============================================================================

module ppf_formal_first_queue (
  input logic       clk,
  input logic       reset,
  input logic [7:0] first_queue_valid
);

  logic started = 1'b0;

  // Reset is held up to the first clock edge
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (reset);
  end

  // At most three entries, held from entry 0 up
  always @(*) begin
    if (started) begin
      assert (first_queue_valid[3] == 1'b0);
      for (int e = 0; e < 7; e++) begin
        assert (!first_queue_valid[e + 1] || first_queue_valid[e]);
      end
    end
  end

endmodule

bind ppf_dir_slice ppf_formal_first_queue u_first_queue_proof (
  .clk               (clk),
  .reset             (reset),
  .first_queue_valid (first_queue_valid)
);

// Macros and the clock gate cell drive free values, so that the proof holds
// for any read data and any gated clock
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  (* anyseq *) logic [255:0] free_data;
  assign rd_out = free_data;
endmodule

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  (* anyseq *) logic free_clock;
  assign GCLK = free_clock;
endmodule
