// ============================================================================
// ppf_read_master.sv  AXI4 read master, ID tracking and beat routing
// ============================================================================

module ppf_read_master #(
  parameter bit LIST_DATA_GATE = 1'b1
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         block_reset,

  input  logic         list_ar_valid,
  output logic         list_ar_ready,
  input  logic [39:0]  list_ar_addr,
  input  logic [7:0]   list_ar_len,
  input  logic [1:0]   list_ar_id,

  input  logic         fetch_ar_valid,
  output logic         fetch_ar_ready,
  input  logic [39:0]  fetch_ar_addr,
  input  logic [4:0]   fetch_ar_id,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         list_r_valid,
  input  logic         list_r_ready,
  output logic [1:0]   list_r_id,
  output logic [255:0] list_r_data,
  output logic         list_r_error,
  output logic         list_r_last,

  output logic         fetch_r_valid,
  input  logic         fetch_r_ready,
  output logic [4:0]   fetch_r_id,
  output logic [255:0] fetch_r_data,
  output logic         fetch_r_error,

  output logic [35:0]  id_busy,
  output logic         fetch_issued,
  output logic         read_master_busy
);

  localparam int IDS = 36;

  // ==========================================================================
  // AR arbitration
  // ==========================================================================

  // The offer register drives the AR channel. The skid register takes a
  // second request while the offer waits, so that the requesters see a
  // registered ready and the channel still runs one request per cycle.
  logic        offer_valid;
  logic [39:0] offer_addr;
  logic [7:0]  offer_len;
  logic [5:0]  offer_id;
  logic        skid_valid;
  logic [39:0] skid_addr;
  logic [7:0]  skid_len;
  logic [5:0]  skid_id;
  logic        prefer_fetch;

  logic        request_ready;
  logic        grant_list;
  logic        grant_fetch;
  logic        accept;
  logic [39:0] accept_addr;
  logic [7:0]  accept_len;
  logic [5:0]  accept_id;
  logic        offer_free;

  assign request_ready = ~skid_valid & ~core_reset;
  assign grant_list = list_ar_valid & (~fetch_ar_valid | ~prefer_fetch);
  assign grant_fetch = fetch_ar_valid & (~list_ar_valid | prefer_fetch);
  assign list_ar_ready = request_ready & grant_list;
  assign fetch_ar_ready = request_ready & grant_fetch;
  assign accept = request_ready & (list_ar_valid | fetch_ar_valid);

  assign accept_addr = grant_list ? list_ar_addr : fetch_ar_addr;
  assign accept_len = grant_list ? list_ar_len : 8'd0;
  assign accept_id = grant_list ? {4'b1000, list_ar_id} : {1'b0, fetch_ar_id};

  assign offer_free = ~offer_valid | axi_arready;

  // Offer register, held across a core reset alone
  always_ff @(posedge clk) begin
    if (block_reset) begin
      offer_valid <= 1'b0;
    end else if (core_reset) begin
      if (axi_arready) begin
        offer_valid <= 1'b0;
      end
    end else if (offer_free) begin
      offer_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (~core_reset & offer_free) begin
      if (skid_valid) begin
        offer_addr <= skid_addr;
        offer_len <= skid_len;
        offer_id <= skid_id;
      end else if (accept) begin
        offer_addr <= accept_addr;
        offer_len <= accept_len;
        offer_id <= accept_id;
      end
    end
  end

  // Skid register, dropped by a core reset because it was never offered
  always_ff @(posedge clk) begin
    if (block_reset | core_reset) begin
      skid_valid <= 1'b0;
    end else if (offer_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~offer_free) begin
      skid_addr <= accept_addr;
      skid_len <= accept_len;
      skid_id <= accept_id;
    end
  end

  // Round robin between list and fetch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefer_fetch <= 1'b0;
    end else if (accept) begin
      prefer_fetch <= grant_list;
    end
  end

  assign axi_arvalid = offer_valid;
  assign axi_araddr = offer_addr;
  assign axi_arid = offer_id;
  assign axi_arlen = offer_len;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign fetch_issued = offer_valid & axi_arready & ~offer_id[5];

  // ==========================================================================
  // R input buffer
  // ==========================================================================

  // Two entries behind a registered rready, so the channel runs at full rate
  // while a consumer is ready and no input reaches the ready output.
  logic         rready_reg;
  logic         beat_push;
  logic         beat_pop;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         write_slot;
  logic         read_slot;
  logic [255:0] slot_data [2];
  logic [5:0]   slot_id [2];
  logic         slot_error [2];
  logic         slot_last [2];

  assign axi_rready = rready_reg & ~core_reset;
  assign beat_push = axi_rvalid & axi_rready;
  assign beat_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};

  always_ff @(posedge clk) begin
    if (block_reset) begin
      beat_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      rready_reg <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      write_slot <= write_slot ^ beat_push;
      read_slot <= read_slot ^ beat_pop;
      rready_reg <= ~core_reset & (beat_count_next <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      slot_data[write_slot] <= axi_rdata;
      slot_id[write_slot] <= axi_rid;
      slot_error[write_slot] <= axi_rresp[1];
      slot_last[write_slot] <= axi_rlast;
    end
  end

  // ==========================================================================
  // Beat routing
  // ==========================================================================

  logic       beat_valid;
  logic [5:0] beat_id;
  logic       beat_drop;
  logic       beat_is_list;

  logic [IDS-1:0] outstanding;
  logic [IDS-1:0] stale;
  logic [63:0]    outstanding_by_id;

  assign beat_valid = beat_count != 2'd0;
  assign beat_id = slot_id[read_slot];
  assign beat_is_list = beat_id[5];

  // Beats of stale or unknown IDs, and every beat during a core reset, are
  // accepted and dropped. Their last beat still frees the ID. The flags are
  // padded with zeros up to ID 63, so that a beat of an ID that is never
  // issued reads a known 0.
  assign outstanding_by_id = {{(64 - IDS){1'b0}}, outstanding};
  assign beat_drop = core_reset | ~outstanding_by_id[beat_id];

  assign list_r_valid = beat_valid & ~beat_drop & beat_is_list;
  assign fetch_r_valid = beat_valid & ~beat_drop & ~beat_is_list;
  assign beat_pop = beat_valid & (beat_drop | (beat_is_list ? list_r_ready : fetch_r_ready));

  // The list reader sees the data of list beats only and zeros otherwise,
  // so that parameter beats leave the inputs of its 32 ring slots still. The
  // net is kept because the ring loads only with list_r_valid, so synthesis
  // would drop the gating. The derivative leaves it out (POWER_GATES in the
  // top module).
  if (LIST_DATA_GATE) begin : gen_list_gate
    (* keep *) logic [255:0] list_data;

    assign list_data = beat_is_list ? slot_data[read_slot] : '0;
    assign list_r_data = list_data;
  end else begin : gen_list_shared
    assign list_r_data = slot_data[read_slot];
  end

  assign list_r_id = beat_id[1:0];
  assign list_r_error = slot_error[read_slot];
  assign list_r_last = slot_last[read_slot];
  assign fetch_r_id = beat_id[4:0];
  assign fetch_r_data = slot_data[read_slot];
  assign fetch_r_error = slot_error[read_slot];

  // ==========================================================================
  // Outstanding and stale flags
  // ==========================================================================

  logic [IDS-1:0] id_set;
  logic [IDS-1:0] id_clear;
  logic [IDS-1:0] id_cancel;

  always_comb begin
    id_set = '0;
    id_clear = '0;
    id_cancel = '0;
    if (accept) begin
      id_set[accept_id] = 1'b1;
    end
    if (beat_pop & slot_last[read_slot]) begin
      id_clear[beat_id] = 1'b1;
    end
    if (core_reset & skid_valid) begin
      id_cancel[skid_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_reset) begin
      outstanding <= '0;
      stale <= '0;
    end else if (core_reset) begin
      outstanding <= '0;
      stale <= (stale | (outstanding & ~id_cancel)) & ~id_clear;
    end else begin
      outstanding <= (outstanding & ~id_clear) | id_set;
      stale <= stale & ~id_clear;
    end
  end

  assign id_busy = outstanding | stale;

  assign read_master_busy = offer_valid | skid_valid | beat_valid | (|outstanding) | (|stale);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A requester must never hand over an ID that is outstanding or stale.
  always_ff @(posedge clk) begin
    if (~block_reset & ~core_reset & accept) begin
      assert (!id_busy[accept_id])
        else $error("read master: ID %0d issued while busy", accept_id);
    end
  end

endmodule
