// ============================================================================
// amrum_ppf_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module amrum_ppf_tb;

  import ppf_tb_pkg::*;

  // ==========================================================================
  // Clocks and sampling points
  // ==========================================================================

  // Inputs change at the falling edge of core_clk. Every model samples at
  // strobe, 1 ps ahead of the rising edge, so that it sees what the design's
  // flip-flops see, in RTL and in a netlist alike. prestrobe, 1 ps earlier,
  // updates the reset windows that the models read at strobe.
  logic core_clk      = 1'b0;
  logic reg_clk       = 1'b0;
  logic prestrobe     = 1'b0;
  logic strobe        = 1'b0;
  logic reg_edge_next = 1'b0;
  real  period_ns     = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever begin
      #(period_ns / 2.0 - 0.002);
      cycle++;
      reg_edge_next = !reg_clk;
      prestrobe     = 1'b1;
      #(0.001);
      strobe        = 1'b1;
      #(0.001);
      core_clk      = 1'b1;
      reg_clk       = !reg_clk;
      #(period_ns / 2.0);
      core_clk      = 1'b0;
      prestrobe     = 1'b0;
      strobe        = 1'b0;
    end
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;

  logic         tile_valid;
  logic         tile_ready;
  logic [63:0]  tile_desc;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         tri_valid;
  logic [831:0] tri_data;
  logic         tri_credit;
  logic         tri_credit_ready;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  amrum_ppf dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_desc        (tile_desc),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .tri_valid        (tri_valid),
    .tri_data         (tri_data),
    .tri_credit       (tri_credit),
    .tri_credit_ready (tri_credit_ready),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  ppf_tb_resets u_resets (
    .prestrobe        (prestrobe),
    .strobe           (strobe),
    .reg_edge_next    (reg_edge_next),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .tile_ready       (tile_ready),
    .axi_arvalid      (axi_arvalid),
    .axi_rready       (axi_rready),
    .tri_valid        (tri_valid),
    .tri_credit_ready (tri_credit_ready),
    .csr_awready      (csr_awready),
    .csr_wready       (csr_wready),
    .csr_bvalid       (csr_bvalid),
    .csr_arready      (csr_arready),
    .csr_rvalid       (csr_rvalid)
  );

  ppf_tb_tiles u_tiles (
    .core_clk   (core_clk),
    .strobe     (strobe),
    .tile_valid (tile_valid),
    .tile_desc  (tile_desc),
    .tile_ready (tile_ready)
  );

  ppf_tb_l2 u_l2 (
    .core_clk    (core_clk),
    .strobe      (strobe),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  ppf_tb_raster u_raster (
    .core_clk         (core_clk),
    .strobe           (strobe),
    .core_rst_n       (core_rst_n),
    .tri_valid        (tri_valid),
    .tri_credit_ready (tri_credit_ready),
    .tri_credit       (tri_credit)
  );

  ppf_tb_scoreboard u_scoreboard (
    .strobe    (strobe),
    .tri_valid (tri_valid),
    .tri_data  (tri_data)
  );

  ppf_tb_csr u_csr (
    .core_clk      (core_clk),
    .strobe        (strobe),
    .reg_edge_next (reg_edge_next),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int unsigned PEAK_SPAN = 1600;

  longint unsigned watchdog_cycles = 100000;
  bit              check_fetch_count = 1'b1;

  initial begin : watchdog
    forever begin
      @(negedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles: %0d tiles offered, %0d tiles with triangles expected, %0d reads outstanding",
                       cycle, offer_queue.size(), expect_queue.size(), u_l2.outstanding()));
        if (expect_queue.size() != 0) begin
          $display("       waiting for triangle %0d of tile %0d (list %h), last triangle at cycle %0d, %0d credits held",
                   expect_number, expect_queue[0].serial, {desc_list(expect_queue[0].desc), 5'b0},
                   last_triangle_cycle, u_raster.held);
        end
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        $finish;
      end
    end
  end

  task automatic cycles(input int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int unsigned now_ns();
    return $rtoi($realtime);
  endfunction

  task automatic wait_drained(input int unsigned limit, input string what);
    int unsigned waited;
    waited = 0;
    while (!drained()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d tiles offered, %0d tiles expected, triangle %0d of the first)",
                       what, limit, offer_queue.size(), expect_queue.size(), expect_number));
        return;
      end
    end
  endtask

  task automatic wait_reads_done(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (u_l2.outstanding() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_l2.outstanding() != 0) fail($sformatf("%0d reads still outstanding after %0d cycles", u_l2.outstanding(), limit));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_csr.write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_csr.read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic set_enable(input bit enable);
    if (enable) begin
      enable_expected = 1'b1;
      write_register(REG_CTRL, 32'h1);
    end else begin
      write_register(REG_CTRL, 32'h0);
      enable_low_from = cycle + 4;
      enable_expected = 1'b0;
    end
  endtask

  // The base is captured at acceptance, so it changes only while no tile
  // can be accepted.
  task automatic set_base(input logic [39:0] base);
    while (offer_queue.size() != 0 && enable_expected) @(negedge core_clk);
    write_register(REG_PB_BASE_LO, {base[31:5], 5'b0});
    write_register(REG_PB_BASE_HI, {24'b0, base[39:32]});
    pb_base_model = base[39:5];
  endtask

  task automatic set_lookahead(input int unsigned distance);
    while (offer_queue.size() != 0 && enable_expected) @(negedge core_clk);
    write_register(REG_LOOKAHEAD, distance);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic wait_status(input int unsigned bit_number, input bit value, input int unsigned limit,
                             input string what);
    logic [31:0]     status;
    longint unsigned start;
    start = cycle;
    read_status(status);
    while (status[bit_number] !== value && cycle - start < limit) begin
      cycles(20);
      read_status(status);
    end
    if (status[bit_number] !== value) fail($sformatf("%s: STATUS %h after %0d cycles", what, status, limit));
  endtask

  task automatic check_error_register();
    logic [31:0] data;
    read_register(REG_ERROR, data);
    if (!error_unknown && data[1:0] !== {fetch_error_seen, list_error_seen}) begin
      fail($sformatf("ERROR reads %h, expected LIST %0d FETCH %0d", data, list_error_seen, fetch_error_seen));
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    read_register(REG_TRIANGLE_COUNT, data);
    if (data !== triangles_since[31:0]) fail($sformatf("TRIANGLE_COUNT %0d, %0d triangles seen", data, triangles_since));
    read_register(REG_TILE_COUNT, data);
    if (data !== tiles_since[31:0]) fail($sformatf("TILE_COUNT %0d, %0d tiles accepted", data, tiles_since));
    if (check_fetch_count) begin
      read_register(REG_FETCH_COUNT, data);
      if (data !== fetches_since[31:0]) fail($sformatf("FETCH_COUNT %0d, %0d fetches issued", data, fetches_since));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic block_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    cycles(10);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    cycles(8);
  endtask

  task automatic core_reset(input int unsigned length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
  endtask

  // reg_clk rises at the core edge after a strobe that has reg_edge_next
  task automatic reg_reset(input int unsigned reg_cycles);
    do @(posedge strobe); while (!reg_edge_next);
    @(negedge core_clk);
    reg_rst_n = 1'b0;
    cycles(2 * reg_cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_run(input logic [39:0] base, input int unsigned lookahead = 512);
    block_reset();
    set_base(base);
    if (lookahead != 512) write_register(REG_LOOKAHEAD, lookahead);
    set_enable(1'b1);
  endtask

  // ==========================================================================
  // Lists
  // ==========================================================================

  logic [63:0]     entries [$];
  longint unsigned list_next = 64'(LIST_BASE) + 64'h0100_0000;

  function automatic logic [39:0] place_list(input int unsigned count);
    logic [39:0] address;
    address   = list_next[39:0];
    list_next = list_next + 64'(32 * ((count + 3) / 4)) + 64'd64;
    return address;
  endfunction

  // Next list placed this many bytes below a 4 KB boundary
  function automatic void place_below_page(input int unsigned bytes);
    list_next = ((list_next + 64'h1FFF) & ~64'hFFF) - 64'(bytes);
  endfunction

  task automatic add_tile(input int unsigned tile_x, input int unsigned tile_y, input bit last = 1'b0);
    logic [39:0]     address;
    longint unsigned word;
    address = place_list(entries.size());
    word    = 64'(address >> 3);
    foreach (entries[number]) list_memory[word + 64'(number)] = entries[number];
    offer_queue.push_back(make_desc(address, entries.size(), tile_x, tile_y, last));
    entries.delete();
  endtask

  function automatic void push_triangle(input logic [19:0] index0, input logic [19:0] index1,
                                        input logic [19:0] index2);
    entries.push_back(make_entry(index0, index1, index2, 4'(random_below(16))));
  endfunction

  // Triangle k uses blocks first+k, first+k+1 and first+k+2, one new block each
  function automatic void push_strip(input logic [19:0] first, input int unsigned count);
    for (int unsigned number = 0; number < count; number++) begin
      push_triangle(first + 20'(number), first + 20'(number) + 20'd1, first + 20'(number) + 20'd2);
    end
  endfunction

  // Block index in a given bank and set (bank hash of the architecture)
  function automatic logic [19:0] index_in(input int unsigned bank, input int unsigned set, input int unsigned which);
    int unsigned tag;
    tag = ((bank + CASE_BANKS * 64 - set) % CASE_BANKS) + CASE_BANKS * which;
    return 20'((tag << 6) | set);
  endfunction

  // Block index whose bank is the same at 3 to 6 banks, because its tag
  // steps by 60, a multiple of every bank count
  function automatic logic [19:0] index_fixed(input int unsigned bank, input int unsigned set, input int unsigned which);
    int unsigned tag;
    tag = ((bank + 60 * 64 - set) % 60) + 60 * which;
    return 20'((tag << 6) | set);
  endfunction

  // ==========================================================================
  // Case files of the workload generator
  // ==========================================================================

  logic [63:0]  case_tiles  [0:1023];
  logic [63:0]  case_list   [0:32767];
  logic [183:0] case_expect [0:32767];

  task automatic load_case(input string name, input int unsigned tile_limit, output int unsigned triangles);
    int unsigned     tiles;
    int unsigned     mismatches;
    int unsigned     offset;
    logic [63:0]     desc;
    logic [63:0]     entry;
    logic [183:0]    expected;
    longint unsigned word;
    for (int number = 0; number < 1024; number++) case_tiles[number] = '1;
    $readmemh({"tests/cases/", name, "_tiles.mem"}, case_tiles);
    $readmemh({"tests/cases/", name, "_list.mem"}, case_list);
    $readmemh({"tests/cases/", name, "_expect.mem"}, case_expect);

    tiles = 0;
    while (tiles < 1024 && case_tiles[tiles] !== 64'hFFFF_FFFF_FFFF_FFFF) tiles++;
    if (tiles == 0 || tiles == 1024) begin
      fail($sformatf("case %s: tile file not read or without its end line", name));
      triangles = 0;
      return;
    end
    if (tile_limit != 0 && tile_limit < tiles) tiles = tile_limit;

    // The generator's expected stream must agree with the bench's reading
    triangles  = 0;
    mismatches = 0;
    for (int unsigned tile = 0; tile < tiles; tile++) begin
      desc   = case_tiles[tile];
      offset = int'(({desc_list(desc), 5'b0} - LIST_BASE) >> 3);
      word   = 64'(desc_list(desc)) << 2;
      for (int unsigned number = 0; number < desc_count(desc); number++) begin
        entry = case_list[offset + number];
        if ($isunknown(entry)) begin
          fail($sformatf("case %s: list word %0d not read", name, offset + number));
          triangles = 0;
          return;
        end
        list_memory[word + 64'(number)] = entry;
        expected = {expected_header(desc, number, entry, 3'b0), block_address(PB_CASE[39:5], entry[19:0]),
                    block_address(PB_CASE[39:5], entry[39:20]), block_address(PB_CASE[39:5], entry[59:40])};
        if (expected !== case_expect[triangles]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("case %s: triangle %0d, bench %h, generator %h", name, triangles, expected,
                           case_expect[triangles]));
          end
        end
        triangles++;
      end
      offer_queue.push_back(desc);
    end
    note($sformatf("case %s: %0d tiles, %0d triangles offered", name, tiles, triangles));
  endtask

  // ==========================================================================
  // Sustained workload and quarter load
  // ==========================================================================

  // Steady state is taken after 512 fetches per bank, twice what staging
  // holds, so that replacement has run, and once the window has been filled
  // (512 triangles).
  localparam int unsigned WARM_FETCHES = 512 * NUM_BANKS;

  task automatic run_stream(input string prefix, input int unsigned interval, input int unsigned tile_limit);
    int unsigned     triangles;
    longint unsigned warm_cycle;
    longint unsigned warm_triangles;
    int unsigned     warm_ns;
    longint unsigned rate;

    // The power runs answer at L2 hit latency. At 20 to 200 cycles the 29
    // bank fetch IDs would cap full load near quarter load.
    start_run(PB_CASE);
    raster_depth    = 16;
    raster_interval = interval;
    l2_latency_min  = 20;
    l2_latency_max  = 60;
    void'($value$plusargs("l2_latency_min=%d", l2_latency_min));
    void'($value$plusargs("l2_latency_max=%d", l2_latency_max));
    load_case("sustained", tile_limit, triangles);
    watchdog_cycles = cycle + 64'(triangles) * 64'(interval + 3) + 20000;

    while (!(fetches_since >= WARM_FETCHES && triangles_since >= 512) && !drained()) @(negedge core_clk);
    warm_cycle     = cycle;
    warm_triangles = triangles_total;
    warm_ns        = now_ns();
    note($sformatf("%s: warm-up discarded at %0d banks, %0d fetches, %0d triangles, %0d cycles, %0d ns", test_name,
                   NUM_BANKS, fetches_since, warm_triangles, warm_cycle, warm_ns));

    wait_drained(triangles * (interval + 3) + 20000, prefix);
    if (last_triangle_cycle <= warm_cycle) begin
      fail($sformatf("%s: the stream ended before steady state", prefix));
      rate = 0;
    end else begin
      rate = (triangles_total - warm_triangles) * 1000 / (last_triangle_cycle - warm_cycle);
    end
    $display("FIGURE %swarm_end_ns %0d", prefix, warm_ns);
    $display("FIGURE %ssteady_end_ns %0d", prefix, $rtoi(period_ns * real'(last_triangle_cycle)));
    if (prefix == "") begin
      $display("FIGURE sustained_triangles_per_kcycle %0d", rate);
      $display("FIGURE sustained_fetches %0d", fetches_since);
    end else begin
      $display("FIGURE %striangles_per_kcycle %0d", prefix, rate);
      $display("FIGURE %sfetches %0d", prefix, fetches_since);
    end
    wait_reads_done(2000);
  endtask

  // ==========================================================================
  // Peak rate and head-to-valid latency
  // ==========================================================================

  task automatic run_peak();
    int unsigned     triangles;
    longint unsigned first;
    longint unsigned count;
    longint unsigned start;
    int unsigned     latency;
    int unsigned     worst;
    int unsigned     lowest;
    int unsigned     probes;
    bit              sent [$];

    // Four list bursts of 32 entries cover a round trip of 128 cycles at one
    // triangle per cycle. List reads are answered within 40 cycles here, so
    // that the list reader never limits the rate.
    raster_depth    = 16;
    raster_interval = 1;
    l2_latency_min  = 20;
    l2_latency_max  = 40;
    start_run(PB_CASE);
    load_case("peak", 0, triangles);
    watchdog_cycles = cycle + 64'(triangles) * 4 + 20000;

    // Every 1,000-cycle window of a 1,600-cycle span that starts at the
    // 100th triangle after the staging tile
    first = 64'(desc_count(case_tiles[0])) + 100;
    while (triangles_since < first && !drained()) @(negedge core_clk);
    start = cycle;
    for (int step = 0; step < PEAK_SPAN; step++) begin
      count = triangles_total;
      @(negedge core_clk);
      sent.push_back(triangles_total != count);
    end
    count  = 0;
    lowest = 1000;
    for (int step = 0; step < PEAK_SPAN; step++) begin
      count += sent[step];
      if (step >= 1000) count -= sent[step - 1000];
      if (step >= 999 && count < lowest) lowest = int'(count);
    end
    $display("FIGURE peak_triangles_per_kcycle %0d", lowest);
    if (lowest < 1000) begin
      fail($sformatf("peak: %0d triangles in the slowest 1,000 cycles from cycle %0d, corners in three banks",
                     lowest, start));
    end

    // Single credits with staged triangles waiting at the head
    worst  = 0;
    probes = 0;
    for (int probe = 0; probe < 10; probe++) begin
      raster_hold = 1'b1;
      while (u_raster.held != 0) @(negedge core_clk);
      cycles(40);
      if (expect_queue.size() == 0 || (expect_queue.size() == 1 && expect_queue[0].cut - expect_number < 4)) break;
      count = triangles_total;
      raster_single = 1;
      while (triangles_total == count && expect_queue.size() != 0) @(negedge core_clk);
      latency = int'(last_triangle_cycle - u_raster.credit_cycle);
      if (latency > worst) worst = latency;
      probes++;
    end
    raster_hold = 1'b0;
    $display("FIGURE head_to_valid_cycles %0d", worst);
    if (probes < 8) fail($sformatf("peak: only %0d credit probes fitted", probes));
    if (worst > HEAD_TO_VALID) fail($sformatf("peak: tri_valid %0d cycles after the only credit, limit %0d", worst, HEAD_TO_VALID));
    wait_drained(20000, "peak");
    $display("FIGURE peak_fetches %0d", fetches_since);
  endtask

  // ==========================================================================
  // Idle gaps and credits returned while idle
  // ==========================================================================

  task automatic run_idle();
    logic [31:0] status;
    logic [19:0] next_index;
    raster_depth    = 8;
    raster_stall    = 1'b1;
    l2_latency_min  = 20;
    l2_latency_max  = 60;
    start_run(40'h00_2000_0000);
    watchdog_cycles = 60000;
    next_index      = 20'h00100;

    // The tile uses every credit, the block goes idle, the raster frees its
    // buffer while the block is idle, and the next tile uses those credits.
    for (int round = 0; round < 3; round++) begin
      push_strip(next_index, 8);
      next_index += 20'd16;
      add_tile(round, 1);
      wait_drained(5000, "idle tile");
      if (u_raster.held != 0) fail($sformatf("idle: %0d credits left after the tile", u_raster.held));
      wait_status(STATUS_IDLE, 1'b1, 2000, "idle after the tile");
      if (round == 0) begin
        $display("FIGURE idle_start_ns %0d", now_ns());
        macro_idle_window = 1'b1;
      end
      raster_stall = 1'b0;
      cycles(round == 0 ? 2000 : 300);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b1) fail($sformatf("idle: STATUS %h after credits were returned", status));
      if (u_raster.held != 8) fail($sformatf("idle: %0d credits counted while idle, 8 returned", u_raster.held));
      if (round == 0) begin
        macro_idle_window = 1'b0;
        $display("FIGURE idle_end_ns %0d", now_ns());
      end
      raster_stall = 1'b1;
    end
    raster_stall = 1'b0;

    // Streams of tiles with gaps, and STATUS.IDLE low while busy
    for (int stream = 0; stream < 4; stream++) begin
      for (int tile = 0; tile < 1 + stream; tile++) begin
        push_strip(next_index, 20 + 30 * tile);
        next_index += 20'd64;
        add_tile(tile, stream + 2);
      end
      if (stream == 1) begin
        raster_hold = 1'b1;
        cycles(100);
        read_status(status);
        if (status[STATUS_IDLE] !== 1'b0) fail($sformatf("idle: STATUS %h with triangles waiting for credits", status));
        raster_hold = 1'b0;
      end
      wait_drained(10000, "idle stream");
      cycles(100 + 150 * stream);
    end
    wait_status(STATUS_IDLE, 1'b1, 2000, "idle at the end");
  endtask

  // ==========================================================================
  // Bank conflicts, eviction in use and replacement
  // ==========================================================================

  // Credits withheld for 40 to 120 cycles at a time, longer than an L2
  // round trip, until the stream drains
  task automatic credit_bursts(input int unsigned limit, input string what);
    longint unsigned start;
    start = cycle;
    while (!drained() && cycle - start < limit) begin
      raster_hold = 1'b1;
      cycles(random_range(40, 120));
      raster_hold = 1'b0;
      cycles(random_range(5, 40));
    end
    raster_hold = 1'b0;
    wait_drained(1000, what);
  endtask

  // One credit at a time with LOOKAHEAD 16: the triangle at position p of a
  // tile is looked up once exactly p - 15 triangles of it have been sent, and
  // every lookup and fill has landed before the next credit.
  localparam int unsigned STEP_CYCLES = 200;

  logic [19:0] neutral [3];

  function automatic void push_neutral(input int unsigned count);
    for (int unsigned number = 0; number < count; number++) push_triangle(neutral[0], neutral[1], neutral[2]);
  endfunction

  // The case block takes the given corner, and the neutral blocks of the
  // two other banks the remaining corners
  function automatic void push_case(input int unsigned bank, input int unsigned position, input logic [19:0] block);
    logic [19:0] corner [3];
    int unsigned other;
    other = 1;
    for (int c = 0; c < 3; c++) begin
      if (c == position) begin
        corner[c] = block;
      end else begin
        corner[c] = neutral[(bank + other) % 3];
        other++;
      end
    end
    push_triangle(corner[0], corner[1], corner[2]);
  endfunction

  task automatic step_credits(input int unsigned count, input int unsigned settle);
    longint unsigned seen;
    for (int unsigned step = 0; step < count; step++) begin
      seen          = triangles_total;
      raster_single = 1;
      while (triangles_total == seen) @(negedge core_clk);
      cycles(settle);
    end
  endtask

  // Neutral triangles up to the next window position that is a multiple of
  // 64, the first slot of a group of has-next flags
  task automatic pad_to_group();
    int unsigned count;
    count = (64 - int'(triangles_since % 64)) % 64;
    if (count == 0) return;
    push_neutral(count);
    add_tile(7, 6);
    step_credits(count, 20);
    wait_drained(1000, "padding");
  endtask

  task automatic step_tile(input string what, input int unsigned tile_x, input int unsigned fetches_expected,
                           input int unsigned demands_expected);
    int unsigned     count;
    longint unsigned fetches_before;
    logic [31:0]     demand_before;
    logic [31:0]     demand_after;
    count          = entries.size();
    fetches_before = fetches_since;
    read_register(REG_DEMAND_COUNT, demand_before);
    add_tile(tile_x, 6);
    cycles(STEP_CYCLES);
    step_credits(count, STEP_CYCLES);
    wait_drained(1000, what);
    read_register(REG_DEMAND_COUNT, demand_after);
    $display("FIGURE evict_%s_fetches %0d", what, fetches_since - fetches_before);
    if (fetches_since - fetches_before != 64'(fetches_expected) || demand_after - demand_before != demands_expected) begin
      fail($sformatf("evict %s: %0d fetches and DEMAND_COUNT up by %0d, expected %0d and %0d", what,
                     fetches_since - fetches_before, demand_after - demand_before, fetches_expected, demands_expected));
    end
  endtask

  // One set of one bank. A to D are linked 10 slots ahead and A once more,
  // so after the head has taken their first uses the next uses are 12 to 15.
  // F, looked up with 7 triangles sent, must evict D, the farthest, which
  // costs its one reference left (a read-through). Way 0 (A) would cost two.
  task automatic case_next_use(input string what, input int unsigned bank, input int unsigned set,
                               input int unsigned position, input int unsigned tile_x,
                               input int unsigned fetches_expected);
    logic [19:0] block [5];
    for (int which = 0; which < 5; which++) block[which] = index_fixed(bank, set, which);
    push_neutral(2);
    for (int which = 0; which < 4; which++) push_case(bank, position, block[which]);
    push_neutral(6);
    for (int which = 0; which < 4; which++) push_case(bank, position, block[which]);
    push_case(bank, position, block[0]);
    push_neutral(5);
    push_case(bank, position, block[4]);
    step_tile(what, tile_x, fetches_expected, 1);
  endtask

  // Set 2 of bank 2. With 2 triangles sent, the head holds (A, B, C) and
  // then D as corner 1, all four ways of the set. F, looked up then, must
  // wait until the head moves on and then takes a way that is no longer in
  // use, so no block is read through.
  task automatic case_protect();
    logic [19:0] block [5];
    for (int which = 0; which < 5; which++) block[which] = index_fixed(2, 2, which);
    push_neutral(2);
    push_triangle(block[0], block[1], block[2]);
    push_triangle(neutral[0], block[3], neutral[1]);
    push_neutral(13);
    push_case(2, 2, block[4]);
    step_tile("protect", 1, 5, 0);
  endtask

  // Set 3 of bank 2, as corner 1. Y is referenced again after its last use,
  // while V, W and Z are in use, which must queue a first use at position 19.
  // F, looked up with 7 triangles sent, finds next uses of 19 (Y), 12 (V),
  // 13 (W) and 14 (Z) and must evict Y, at one read-through. Z, with two
  // references left, would cost two.
  task automatic case_rereference();
    logic [19:0] block [5];
    for (int which = 0; which < 5; which++) block[which] = index_fixed(2, 3, which);
    push_neutral(2);
    for (int which = 0; which < 4; which++) push_case(2, 1, block[which]);
    push_neutral(6);
    push_case(2, 1, block[1]);
    push_case(2, 1, block[2]);
    push_case(2, 1, block[3]);
    push_case(2, 1, block[3]);
    push_neutral(3);
    push_case(2, 1, block[0]);
    push_neutral(2);
    push_case(2, 1, block[4]);
    step_tile("rereference", 2, 6, 1);
  endtask

  // Link queue nearly full. The first tile stages 36 triangles in three
  // banks. Set 20 of bank 1 holds A to D as corner 1 at slots 4, 8, 12 and
  // 16, used again at 22 (A), 26 (B), 30 and 34 (C). Set 21 of bank 0 holds
  // A' to D' as corner 0 at slots 5, 9, 1 and 12, used again at 23 (A'),
  // 27 (B'), 31 and 33 (C') and 35 (D'). The second tile starts with three
  // triangles whose nine links go to nine words of the even link file, all
  // placed in three cycles while no credit is held. The queue then takes its
  // last entry for the word of slots 16 and 17, after D's link has been
  // written, and a fresh entry for the word of slots 12 and 13 from corner 1,
  // after the link of D'. F and F', looked up with 20 triangles sent, must
  // evict D and D', the farthest, at one read-through each. A stale field
  // written into either word leaves D or D' ranked as used at the head, and
  // C or C', with two references left, goes instead.
  localparam int unsigned LINK_CASE_TRIANGLES = 36;
  localparam int unsigned LINK_CASE_FETCHES   = 99;

  function automatic logic [19:0] link_case_block(input int unsigned bank, input int unsigned slot);
    return index_fixed(bank, 8 + slot / 4, slot % 4);
  endfunction

  task automatic case_link_queue();
    logic [19:0]     block [5];
    logic [19:0]     block_x [5];
    logic [19:0]     corner [3];
    longint unsigned fetches_before;
    longint unsigned start;
    logic [31:0]     demand_before;
    logic [31:0]     demand_after;

    for (int which = 0; which < 5; which++) begin
      block[which]   = index_fixed(1, 20, which);
      block_x[which] = index_fixed(0, 21, which);
    end
    pad_to_group();
    set_lookahead(64);
    fetches_before = fetches_since;
    read_register(REG_DEMAND_COUNT, demand_before);

    // Staged triangles, linked only through the case blocks
    for (int slot = 0; slot < LINK_CASE_TRIANGLES; slot++) begin
      for (int c = 0; c < 3; c++) corner[c] = link_case_block(c, slot);
      case (slot)
        5, 23:   corner[0] = block_x[0];
        9, 27:   corner[0] = block_x[1];
        1, 31,
        33:      corner[0] = block_x[2];
        12, 35:  corner[0] = block_x[3];
        default: ;
      endcase
      case (slot)
        4, 22:   corner[1] = block[0];
        8, 26:   corner[1] = block[1];
        12, 30,
        34:      corner[1] = block[2];
        16:      corner[1] = block[3];
        default: ;
      endcase
      push_triangle(corner[0], corner[1], corner[2]);
    end
    add_tile(0, 7);
    start = cycle;
    while (fetches_since - fetches_before < LINK_CASE_FETCHES && cycle - start < 5000) @(negedge core_clk);
    wait_reads_done(2000);
    cycles(STEP_CYCLES);

    // Links to words 2, 8, 10, 12, 16, 14, 4, 6 and 8 again of the even
    // file, then F' and F at slot 83
    push_triangle(link_case_block(0, 4), block[3], link_case_block(2, 20));
    push_triangle(link_case_block(0, 24), link_case_block(1, 32), link_case_block(2, 28));
    push_triangle(link_case_block(0, 8), link_case_block(1, 13), link_case_block(2, 16));
    push_neutral(44);
    push_triangle(block_x[4], block[4], neutral[2]);
    add_tile(1, 7);
    cycles(STEP_CYCLES);
    step_credits(24, STEP_CYCLES);
    step_credits(LINK_CASE_TRIANGLES + 48 - 24, 20);
    wait_drained(1000, "link_queue");

    read_register(REG_DEMAND_COUNT, demand_after);
    $display("FIGURE evict_link_queue_fetches %0d", fetches_since - fetches_before);
    if (fetches_since - fetches_before != 64'(LINK_CASE_FETCHES + 4) || demand_after - demand_before != 2) begin
      fail($sformatf("evict link_queue: %0d fetches and DEMAND_COUNT up by %0d, expected %0d and 2",
                     fetches_since - fetches_before, demand_after - demand_before, LINK_CASE_FETCHES + 4));
    end
  endtask

  // Has-next flags of a slot's previous use. A first pass puts a block Y
  // at slot 8 of every group of 64 slots, linked 12 slots ahead. A second
  // pass, 512 slots later, puts A, B, C and X of one set at slots 5 to 8 of
  // the same group. A, C and B are linked to 13, 15 and 17, C used once more
  // at 16, and X is used again at 23 and 24, linked only once the head holds
  // X, which drops the link. F, looked up with the head at 11, must evict B
  // at one read-through, since X has no trusted next use. A flag that the
  // head did not clear in the first pass gives X the next use 20, and X,
  // with two references left, goes instead.
  //
  // Where the case blocks are corner 1, a block W sits beside C at slot 7
  // and returns as corner 1 at slot 20, with a new block as corner 0. Its
  // link takes the first free queue entry alone, right after the entry that
  // held slot 18, and writes the word of slots 6 and 7 after B's link. A mask
  // kept from slot 18 there leaves B with a stale link, and C goes instead.
  localparam int unsigned FLAG_CASE_SLOT = 8;

  task automatic case_stale_flags();
    logic [19:0]     block [5];
    logic [19:0]     partner;
    int unsigned     offset;
    int unsigned     bank;
    int unsigned     count;
    longint unsigned fetches_before;
    logic [31:0]     demand_before;
    logic [31:0]     demand_after;

    set_lookahead(16);
    pad_to_group();
    fetches_before = fetches_since;
    read_register(REG_DEMAND_COUNT, demand_before);

    // First pass, credits at once
    for (int group = 0; group < 8; group++) begin
      bank = group % 3;
      push_neutral(FLAG_CASE_SLOT);
      push_case(bank, bank, index_fixed(bank, 50 + group, 0));
      push_neutral(11);
      push_case(bank, bank, index_fixed(bank, 50 + group, 0));
      push_neutral(64 - FLAG_CASE_SLOT - 13);
    end
    count = entries.size();
    add_tile(2, 7);
    step_credits(count, 2);
    wait_drained(1000, "stale_flags first pass");

    // Second pass, one credit at a time
    for (int group = 0; group < 8; group++) begin
      bank = group % 3;
      for (int which = 0; which < 5; which++) block[which] = index_fixed(bank, 40 + group, which);
      partner = index_fixed(2, 24 + group, 1);
      for (int slot = 0; slot < 64; slot++) begin
        case (int'(slot) - int'(FLAG_CASE_SLOT))
          -3, 5:   push_case(bank, bank, block[0]);
          -2, 9:   push_case(bank, bank, block[1]);
          -1: begin
            if (bank == 1) begin
              push_triangle(partner, block[2], neutral[0]);
            end else begin
              push_case(bank, bank, block[2]);
            end
          end
          7, 8:    push_case(bank, bank, block[2]);
          0, 15,
          16:      push_case(bank, bank, block[3]);
          12: begin
            if (bank == 1) begin
              push_triangle(index_fixed(0, 24 + group, 0), partner, neutral[1]);
            end else begin
              push_neutral(1);
            end
          end
          18:      push_case(bank, bank, block[4]);
          default: push_neutral(1);
        endcase
      end
    end
    count = entries.size();
    add_tile(3, 7);
    cycles(STEP_CYCLES);
    for (int sent = 0; sent < count; sent++) begin
      offset = sent % 64;
      step_credits(1, (offset >= FLAG_CASE_SLOT - 4 && offset <= FLAG_CASE_SLOT + 20) ? STEP_CYCLES : 20);
    end
    wait_drained(1000, "stale_flags");

    read_register(REG_DEMAND_COUNT, demand_after);
    $display("FIGURE evict_stale_flags_fetches %0d", fetches_since - fetches_before);
    if (fetches_since - fetches_before != 62 || demand_after - demand_before != 8) begin
      fail($sformatf("evict stale_flags: %0d fetches and DEMAND_COUNT up by %0d, expected 62 and 8",
                     fetches_since - fetches_before, demand_after - demand_before));
    end
  endtask

  task automatic run_evict();
    logic [31:0] demand;
    logic [31:0] fetched;
    logic [19:0] hot [3][12];
    logic [19:0] block_x;
    logic [19:0] block_y;
    logic [19:0] live [4];
    int unsigned filler;

    // Directed victim choices first, from an empty directory
    raster_hold     = 1'b1;
    raster_depth    = 16;
    l2_latency_min  = 20;
    l2_latency_max  = 60;
    watchdog_cycles = 350000 * NUM_BANKS / 3;
    start_run(40'h00_3000_0000, 16);
    neutral[0] = index_fixed(0, 4, 0);
    neutral[1] = index_fixed(1, 4, 0);
    neutral[2] = index_fixed(2, 4, 0);
    case_next_use("next_use", 2, 1, 2, 0, 9);
    case_protect();
    case_rereference();

    // Each group of 64 has-next flags has a clock gate and clear of its own,
    // so the next-use case is repeated with its links in groups 1 to 7, each
    // time in a set of its own. The case corner moves as well, so that every
    // corner carries a case block in every bank.
    for (int group = 1; group < 8; group++) begin
      int unsigned bank     [8] = '{2, 0, 0, 0, 1, 1, 1, 2};
      int unsigned set      [8] = '{1, 1, 2, 3, 1, 2, 3, 0};
      int unsigned position [8] = '{2, 0, 1, 2, 0, 1, 2, 0};
      pad_to_group();
      case_next_use($sformatf("next_use_%0d", group), bank[group], set[group], position[group], group, 6);
    end
    raster_hold    = 1'b0;
    l2_latency_max = 200;
    set_lookahead(512);

    // Bank conflicts and repeated corners
    for (int number = 0; number < 300; number++) begin
      int unsigned bank;
      bank = random_below(CASE_BANKS);
      case (number % 6)
        0: push_triangle(index_in(bank, 5, 0), index_in(bank, 6, 0), index_in((bank + 1) % 6, 7, 0));
        1: push_triangle(index_in(bank, 5, 1), index_in((bank + 2) % 6, 9, 0), index_in(bank, 5, 2));
        2: push_triangle(index_in(bank, 8, 0), index_in(bank, 8, 0), index_in((bank + 3) % 6, 9, 1));
        3: push_triangle(index_in(bank, 10, 0), index_in(bank, 10, 0), index_in(bank, 10, 0));
        4: push_triangle(index_in((bank + 4) % 6, 14, 0), index_in(bank, 15, 0), index_in(bank, 15, 0));
        default: push_triangle(index_in(bank, 11, 0), index_in(bank, 12, 1), index_in(bank, 13, 2));
      endcase
    end
    add_tile(0, 0);
    wait_drained(20000, "bank conflicts");

    // Hot sets in three banks at once: in-use evictions in several banks per
    // cycle, a full evicted-in-use table and demand reads. The hot sets take
    // the corners in a random order, so every corner reads through from every
    // bank, and credits come in bursts, so the head waits on found ways while
    // fills land.
    // Nearly every corner here is read through, one L2 round trip per
    // triangle, so the tiles stay short and the L2 fast. Every bank takes
    // hot sets in half of the tiles, so the tile count grows with the banks.
    l2_latency_min = 20;
    l2_latency_max = 40;
    raster_hold    = 1'b1;
    for (int tile = 0; tile < 4 * NUM_BANKS / 3; tile++) begin
      for (int bank = 0; bank < 3; bank++) begin
        for (int which = 0; which < 12; which++) hot[bank][which] = index_in(tile % 2 + bank * 2, 20 + bank, which);
      end
      for (int number = 0; number < 100; number++) begin
        int unsigned order;
        order = random_below(6);
        push_triangle(hot[order % 3][random_below(12)], hot[(order + 1 + order / 3) % 3][random_below(12)],
                      hot[(order + 2 - order / 3) % 3][random_below(12)]);
      end
      add_tile(tile, 1);
    end
    cycles(600);
    credit_bursts(40000 * NUM_BANKS / 3, "hot sets");
    l2_latency_max = 200;

    // A, B, A in one bank with live ways in the set of A
    filler = 0;
    for (int round = 0; round < 40; round++) begin
      int unsigned bank;
      int unsigned set;
      bank = round % CASE_BANKS;
      set  = 30 + round % 8;
      for (int way = 0; way < 4; way++) live[way] = index_in(bank, set, 4 * round + way);
      block_x = index_in(bank, set, 4 * round + 200);
      block_y = index_in(bank, set + 8, 4 * round + 200);
      push_triangle(live[0], index_in((bank + 1) % 6, 50, filler), index_in((bank + 2) % 6, 51, filler));
      push_triangle(live[1], index_in((bank + 3) % 6, 52, filler), index_in((bank + 4) % 6, 53, filler));
      push_triangle(live[2], index_in((bank + 1) % 6, 54, filler), index_in((bank + 2) % 6, 55, filler));
      push_triangle(block_x, index_in((bank + 1) % 6, 56, filler), index_in((bank + 2) % 6, 57, filler));
      push_triangle(block_y, index_in((bank + 3) % 6, 58, filler), index_in((bank + 4) % 6, 59, filler));
      push_triangle(block_x, index_in((bank + 1) % 6, 60, filler), index_in((bank + 2) % 6, 61, filler));
      push_triangle(index_in((bank + 1) % 6, 50, filler), block_x, block_y);
      push_triangle(live[0], live[1], index_in((bank + 5) % 6, 62, filler));
      push_triangle(live[2], block_x, index_in((bank + 5) % 6, 63, filler));
      filler++;
    end
    add_tile(0, 2);
    wait_drained(30000, "A B A");

    // Eight or ten blocks of one set per bank, re-referenced soon after
    // eviction, so that demand lookups hit re-staged ways while the tail
    // allocates in their sets and the other ways wait for slow fills. Every
    // bank takes hot sets in two tiles (two tiles in all at three banks,
    // four at six), the corners are shuffled, and the two variants move the
    // timing of fills against demand hits.
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned blocks;
      blocks         = variant ? 10 : 8;
      l2_latency_max = variant ? 150 : 100;
      for (int tile = 0; tile < 2 * NUM_BANKS / 3; tile++) begin
        for (int number = 0; number < 200; number++) begin
          int unsigned order;
          logic [19:0] corner [3];
          order     = random_below(6);
          corner[0] = index_in(tile % CASE_BANKS, 40 + 3 * variant, random_below(blocks));
          corner[1] = index_in((tile + 2) % CASE_BANKS, 41 + 3 * variant, random_below(blocks));
          corner[2] = index_in((tile + 4) % CASE_BANKS, 42 + 3 * variant, random_below(blocks));
          push_triangle(corner[order % 3], corner[(order + 1 + order / 3) % 3], corner[(order + 2 - order / 3) % 3]);
        end
        add_tile(tile, 3 + variant);
      end
      credit_bursts(40000 * NUM_BANKS / 3, "demand hits");
    end
    l2_latency_max = 200;

    // First-use replacement: three hot blocks stay in use while new blocks
    // of the same set are prefetched for uses far ahead
    read_register(REG_FETCH_COUNT, fetched);
    l2_latency_max = 40;
    for (int number = 0; number < 600; number++) begin
      push_triangle(index_in(2, 45, number % 3),
                    (number % 150 < 20) ? index_in(2, 45, 10 + number / 150) : index_in(4, 47, number % 2),
                    index_in(3, 46, number % 2));
    end
    add_tile(0, 4);
    wait_drained(20000, "first use");
    l2_latency_max = 200;
    read_register(REG_FETCH_COUNT, demand);
    $display("FIGURE evict_first_use_fetches %0d", demand - fetched);

    // Random mix over a small pool in two sets per bank
    l2_ar_ready_pct = 70;
    l2_latency_max  = 60;
    raster_jitter   = 3;
    for (int tile = 0; tile < 2; tile++) begin
      for (int number = 0; number < 200; number++) begin
        push_triangle(index_in(random_below(6), 16 + random_below(2), random_below(8)),
                      index_in(random_below(6), 16 + random_below(2), random_below(8)),
                      index_in(random_below(6), 18, random_below(9)));
      end
      add_tile(tile, 5);
    end
    wait_drained(40000, "random mix");
    raster_jitter   = 0;
    l2_ar_ready_pct = 100;
    l2_latency_max  = 200;

    read_register(REG_DEMAND_COUNT, demand);
    $display("FIGURE evict_demand_reads %0d", demand);
    $display("FIGURE evict_fetches %0d", fetches_since);
    if (demand == 0) fail("evict: no block was read through to the head, so eviction in use was not reached");

    // The link cases come last, so that the sections above keep their random
    // draws and directory. A core reset takes back the credits that the
    // design holds, and a group of neutral triangles stages G0, G1 and N.
    l2_latency_max = 60;
    raster_hold    = 1'b1;
    wait_reads_done(2000);
    core_reset(10);
    push_neutral(64);
    add_tile(7, 6);
    step_credits(64, 20);
    wait_drained(1000, "staging after the core reset");
    case_link_queue();
    case_stale_flags();
  endtask

  // ==========================================================================
  // AXI ordering, back-pressure, errors and list layout
  // ==========================================================================

  task automatic run_axi();
    int unsigned     accepted;
    int unsigned     longest;
    logic [19:0]     pool;
    logic [39:0]     address;

    start_run(40'h00_4000_0000);
    watchdog_cycles = 400000;
    raster_depth    = 16;

    // Reordering, interleaving, gaps and AR back-pressure
    l2_ar_ready_pct = 50;
    l2_r_gap_pct    = 30;
    l2_interleave   = 1'b1;
    tile_gap_pct    = 20;
    for (int tile = 0; tile < 8; tile++) begin
      push_strip(20'h01000 + 20'(tile * 400), 1 + random_below(300));
      add_tile(tile, 0);
    end
    push_triangle(20'h00010, 20'h00011, 20'h00012);
    add_tile(9, 0);
    add_tile(10, 0);
    push_triangle(20'h00020, 20'h00022, 20'h00021);
    add_tile(11, 0);

    // Lists across a 4 KB boundary
    place_below_page(64);
    push_strip(20'h05000, 70);
    add_tile(12, 0);
    place_below_page(32);
    push_strip(20'h05100, 33);
    add_tile(13, 0);
    place_below_page(224);
    push_strip(20'h05200, 40);
    add_tile(14, 0);
    wait_drained(40000, "reordering");

    // Fetch errors: the data is staged and flagged
    for (int block = 0; block < 6; block++) begin
      error_beats[64'(block_address(pb_base_model, 20'h06000 + 20'(7 * block)) >> 5)] = 1'b1;
    end
    push_strip(20'h06000, 60);
    add_tile(0, 1);

    // List errors: the tile ends before the failing beat
    address = list_next[39:0];
    error_beats[64'(address >> 5) + 3] = 1'b1;
    push_strip(20'h07000, 40);
    add_tile(1, 1);
    address = list_next[39:0];
    error_beats[64'(address >> 5)] = 1'b1;
    push_strip(20'h07100, 10);
    add_tile(2, 1);
    address = list_next[39:0];
    error_beats[64'(address >> 5) + 9] = 1'b1;
    push_strip(20'h07200, 70);
    add_tile(3, 1);
    push_strip(20'h07300, 30);
    add_tile(4, 1);
    wait_drained(40000, "errors");
    l2_ar_ready_pct = 100;
    l2_r_gap_pct    = 0;
    tile_gap_pct    = 0;

    // Fetch errors taken again from the port register. Corner 1 of each
    // first triangle errs and shares its bank with corner 2, so the port
    // register captures the two in separate cycles and must hold the flag of
    // corner 1 over the second. The next triangle takes that block from the
    // port as corner 0, 1 or 2. A raster buffer of one entry leaves cycles
    // between triangles, over which the flag must be held as well. The strip
    // in front uses up the credits held from before.
    raster_depth = 1;
    push_strip(20'h06800, 20);
    for (int group = 0; group < 12; group++) begin
      logic [19:0] first;
      first = 20'h06900 + 20'(8 * group);
      error_beats[64'(block_address(pb_base_model, first + 20'd1)) >> 5] = 1'b1;
      push_triangle(first, first + 20'd1, first + 20'd1 + 20'(60 << 6));
      case (group % 3)
        0: push_triangle(first + 20'd1, first + 20'd2, first + 20'd3);
        1: push_triangle(first + 20'd2, first + 20'd1, first + 20'd3);
        default: push_triangle(first + 20'd2, first + 20'd3, first + 20'd1);
      endcase
    end
    add_tile(5, 1);
    wait_drained(20000, "errors from the port register");
    raster_depth = 16;

    // AR held: the tile queue fills and tile_ready falls
    wait_reads_done(2000);
    l2_ar_hold = 1'b1;
    accepted   = int'(tiles_since);
    for (int tile = 0; tile < 12; tile++) begin
      push_strip(20'h08000 + 20'(tile * 64), 48);
      add_tile(tile, 2);
    end
    cycles(400);
    accepted = int'(tiles_since) - accepted;
    longest  = int'(u_tiles.ready_low);
    note($sformatf("axi: %0d tiles accepted with AR held, tile_ready low for the last %0d cycles", accepted, longest));
    if (accepted < 4 || accepted > 8) fail($sformatf("axi: %0d tiles accepted with the AR channel held", accepted));
    if (longest < 200) fail("axi: tile_ready did not stay low with the tile queue full");
    l2_ar_hold = 1'b0;
    wait_drained(40000, "AR held");

    // The longest tile, over a pool of blocks staged by its own start
    begin
      int unsigned length;
      if (!$value$plusargs("max_tile=%d", length)) length = 65535;
      l2_latency_min = 20;
      l2_latency_max = 60;
      pool = 20'h09000;
      for (int unsigned number = 0; number < length; number++) begin
        push_triangle(pool + 20'(number % 240), pool + 20'(number % 240) + 20'd1, pool + 20'(number % 240) + 20'd2);
      end
      add_tile(63, 63, 1'b1);
      watchdog_cycles = cycle + 64'(length) * 3 + 20000;
      wait_drained(length * 3 + 10000, "longest tile");
    end
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic run_core_reset();
    longint unsigned start;
    logic [31:0]     data;

    start_run(40'h00_5000_0000);
    watchdog_cycles   = 120000;
    check_fetch_count = 1'b0;
    raster_depth      = 16;
    l2_latency_min    = 100;
    l2_latency_max    = 400;

    // Reads outstanding and an offered read not accepted
    for (int tile = 0; tile < 5; tile++) begin
      push_strip(20'h10000 + 20'(tile * 512), 300);
      add_tile(tile, 0);
    end
    while (triangles_since < 200) @(negedge core_clk);
    l2_ar_hold = 1'b1;
    start = cycle;
    while (!(axi_arvalid === 1'b1 && u_l2.outstanding() >= 8) && cycle - start < 5000) @(negedge core_clk);
    if (axi_arvalid !== 1'b1) fail("core_reset: no read offered before the reset");
    note($sformatf("core_reset: reset with %0d reads outstanding and a read offered", u_l2.outstanding()));
    core_reset(6);
    cycles(30);
    l2_ar_hold = 1'b0;
    l2_latency_min = 20;
    l2_latency_max = 200;
    wait_drained(40000, "after the first core reset");
    check_counters();

    // Two core resets before a slow L2 drains
    l2_latency_min = 1500;
    l2_latency_max = 2500;
    push_strip(20'h20000, 200);
    add_tile(0, 1);
    start = cycle;
    while (u_l2.outstanding() < 20 && cycle - start < 5000) @(negedge core_clk);
    core_reset(6);
    cycles(150);
    core_reset(5);
    cycles(20);
    l2_latency_min = 20;
    l2_latency_max = 200;
    for (int tile = 0; tile < 3; tile++) begin
      push_strip(20'h30000 + 20'(tile * 512), 200);
      add_tile(tile, 2);
    end
    wait_drained(40000, "after two core resets");
    wait_reads_done(4000);
    check_counters();

    // Credits pulsed on both sides of the rise of tri_credit_ready
    push_strip(20'h40000, 120);
    add_tile(0, 3);
    while (triangles_since < 30) @(negedge core_clk);
    raster_depth     = 4;
    raster_pulse_any = 1'b1;
    core_reset(6);
    while (u_raster.held < 4) @(negedge core_clk);
    raster_pulse_any = 1'b0;
    $display("FIGURE core_reset_ignored_credits %0d", u_raster.ignored_pulses);
    if (u_raster.ignored_pulses == 0) fail("core_reset: no credit was pulsed before tri_credit_ready rose");
    // Slow returns, so that a credit counted by mistake shows at once
    raster_interval = 20;
    push_strip(20'h41000, 80);
    add_tile(1, 3);
    wait_drained(40000, "after credits around the reset");
    raster_depth    = 16;
    raster_interval = 1;

    // Counters restart
    read_register(REG_TRIANGLE_COUNT, data);
    if (data !== triangles_since[31:0]) fail($sformatf("TRIANGLE_COUNT %0d after a core reset, %0d seen", data, triangles_since));
  endtask

  // ==========================================================================
  // Register reset alone
  // ==========================================================================

  task automatic run_reg_reset();
    logic [31:0] data_read;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [39:0] address;

    start_run(40'h00_6000_0000);
    watchdog_cycles = 100000;
    raster_depth    = 16;
    raster_interval = 2;

    // A list error, so that ERROR is set before the reset
    address = list_next[39:0];
    error_beats[64'(address >> 5) + 1] = 1'b1;
    push_strip(20'h11000, 20);
    add_tile(0, 0);
    wait_drained(10000, "list error");
    check_error_register();

    for (int tile = 0; tile < 8; tile++) begin
      push_strip(20'h12000 + 20'(tile * 256), 200);
      add_tile(tile, 1);
    end
    while (tiles_since < 5) @(negedge core_clk);

    // Reset, then a read and a write held from the first cycle after it
    reg_reset(5);
    fork
      u_csr.read(REG_LOOKAHEAD, data_read, read_response, 1'b1);
      u_csr.write(REG_PB_BASE_LO, 32'h7000_0000, 4'hF, write_response, 1'b1);
    join
    if (read_response !== RESP_OKAY || data_read !== 32'h200) begin
      fail($sformatf("reg_reset: first read after the reset gave %h (%b), expected 00000200", data_read, read_response));
    end
    if (write_response !== RESP_OKAY) fail($sformatf("reg_reset: first write after the reset answered %b", write_response));
    expect_register(REG_PB_BASE_LO, 32'h7000_0000);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PB_BASE_HI, 32'h0);
    expect_register(REG_ERROR, 32'h0);
    expect_register(REG_BIST_CTRL, 32'h0);

    // Tiles accepted before the reset complete with their own base
    while (expect_queue.size() != 0) @(negedge core_clk);
    cycles(200);
    if (offer_queue.size() == 0) fail("reg_reset: every tile was accepted, none waited for ENABLE");
    set_base(40'h00_7000_0000);
    set_enable(1'b1);
    wait_drained(40000, "after the register reset");
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // Every macro of the banks built and of the window fails with a fault
  localparam logic [31:0] BIST_RESULT_ALL = {8'h0F, 24'((64'd1 << (4 * NUM_BANKS)) - 64'd1)};

  // BIST and 64 cycles of directory initialization, plus the request's
  // crossing and the hand-offs that the specification leaves open
  localparam longint unsigned BIST_READY_LOW_MIN = BIST_CYCLES + DIR_INIT_CYCLES;
  localparam longint unsigned BIST_READY_LOW_MAX = BIST_READY_LOW_MIN + 8;

  // Macro clocks of a BIST from an idle block are judged up to 102 cycles
  // before it can end, so that the directory initialization that follows,
  // which writes every bank at once, stays outside the window.
  localparam longint unsigned BIST_CLOCKS_JUDGED = BIST_CYCLES - 102;

  // A sweep that restarts late in BIST is still scrubbing when BIST ends, and
  // the directory initialization waits until the slices have drained. A
  // register-file read more than BIST_CYCLES into the span can only be such
  // a scrub. The span may then end up to SCRUB_TAIL cycles after that read
  // (the slice pipeline, the hand-off and the initialization), and the scrubs
  // take at most one pass of 64 sets, one every second cycle.
  localparam longint unsigned SCRUB_TAIL        = DIR_INIT_CYCLES + 16;
  localparam longint unsigned SCRUB_PASS_CYCLES = 2 * 64 + 8;

  longint unsigned ready_low_from  = 0;
  longint unsigned ready_low_last  = 0;
  longint unsigned ready_read_last = 0;
  logic            ready_seen      = 1'b0;

  always @(posedge strobe) begin
    if (ready_seen === 1'b1 && tile_ready === 1'b0) ready_low_from = cycle;
    if (ready_seen === 1'b0 && tile_ready === 1'b1) begin
      ready_low_last  = cycle - ready_low_from;
      ready_read_last = macro_read_last;
    end
    ready_seen = tile_ready;
  end

  task automatic run_bist_once(input string what, input bit check_done_falls, input logic [31:0] result_expected,
                               input bit check_length);
    logic [31:0]     status;
    bit              done_fell;
    longint unsigned start;
    longint unsigned low_cycles;
    longint unsigned low_limit;
    longint unsigned scrub_cycles;
    write_register(REG_BIST_CTRL, 32'h1);
    if (check_length) macro_bist_window(cycle, BIST_CLOCKS_JUDGED);
    cycles(4);
    bist_hold = 1'b1;
    done_fell = 1'b0;
    start     = cycle;
    read_status(status);
    while (!(status[STATUS_BIST_DONE] === 1'b1 && status[STATUS_BIST_BUSY] === 1'b0 && done_fell) &&
           cycle - start < 150000) begin
      if (status[STATUS_BIST_DONE] === 1'b0 || !check_done_falls) done_fell = 1'b1;
      cycles(50);
      read_status(status);
    end
    bist_hold = 1'b0;
    $display("FIGURE bist_%s_cycles %0d", what, cycle - start);
    if (status[STATUS_BIST_DONE] !== 1'b1) fail($sformatf("bist %s: not done, STATUS %h", what, status));
    if (check_done_falls && !done_fell) fail($sformatf("bist %s: BIST_DONE never fell during the run", what));
    if (status[STATUS_BIST_PASS] !== (result_expected == 32'h0)) begin
      fail($sformatf("bist %s: BIST_PASS is %b, expected %b, STATUS %h", what, status[STATUS_BIST_PASS],
                     result_expected == 32'h0, status));
    end
    expect_register(REG_BIST_RESULT, result_expected);
    wait_status(STATUS_DIR_INIT, 1'b0, 2000, "directory initialized after BIST");
    while (tile_ready !== 1'b1 && cycle - start < 150000) @(negedge core_clk);
    write_register(REG_BIST_CTRL, 32'h0);

    // Length of the tile_ready low span, for a request from an idle block
    low_cycles = ready_low_last;
    low_limit  = BIST_READY_LOW_MAX;
    $display("FIGURE bist_%s_ready_low_cycles %0d", what, low_cycles);

    // Scrubs after the BIST of this span
    scrub_cycles = 0;
    if (check_length && ready_read_last > ready_low_from + BIST_CYCLES) begin
      scrub_cycles = ready_read_last - ready_low_from - BIST_CYCLES;
      low_limit    = BIST_CYCLES + scrub_cycles + SCRUB_TAIL;
      note($sformatf("bist %s: directory read %0d cycles after BIST, tile_ready low allowed up to %0d cycles", what,
                     scrub_cycles, low_limit));
    end

    if (check_length && (low_cycles < BIST_READY_LOW_MIN || low_cycles > low_limit)) begin
      fail($sformatf("bist %s: tile_ready low for %0d cycles, expected %0d to %0d", what, low_cycles,
                     BIST_READY_LOW_MIN, low_limit));
    end
    if (scrub_cycles > SCRUB_PASS_CYCLES) begin
      fail($sformatf("bist %s: a register file was read %0d cycles after BIST, beyond one scrub pass of %0d", what,
                     scrub_cycles, SCRUB_PASS_CYCLES));
    end
  endtask

  task automatic run_bist();
    int fault_ns;
    start_run(40'h00_8800_0000);
    watchdog_cycles = 400000;
    raster_depth    = 16;

    push_strip(20'h22000, 300);
    add_tile(0, 0);
    wait_drained(20000, "before BIST");
    wait_reads_done(2000);
    run_bist_once("idle", 1'b0, 32'h0, 1'b1);

    // The same blocks again: staging must have been invalidated
    push_strip(20'h22000, 300);
    add_tile(1, 0);
    wait_drained(20000, "after BIST");

    // A request with traffic in flight waits for idle
    raster_interval = 3;
    for (int tile = 0; tile < 3; tile++) begin
      push_strip(20'h23000 + 20'(tile * 512), 300);
      add_tile(tile, 1);
    end
    while (tiles_since < 3 || expect_queue.size() == 0) @(negedge core_clk);
    run_bist_once("busy", 1'b1, 32'h0, 1'b0);
    raster_interval = 1;
    push_strip(20'h22000, 200);
    add_tile(2, 0);
    wait_drained(40000, "after the second BIST");

    // Faulty macros: every macro fails, and the bits of absent banks stay 0
    if ($value$plusargs("macro_fault_ns=%d", fault_ns)) begin
      fault_ns = $rtoi(macro_fault_time(fault_ns));
      note($sformatf("bist: fault-free part ended at %0d ns, macro fault from %0d ns", now_ns(), fault_ns));
      if (now_ns() + 100 > fault_ns) fail($sformatf("bist: macro fault armed at %0d ns, before the fault-free part ended", fault_ns));
      while (now_ns() < fault_ns + 10) @(negedge core_clk);
      run_bist_once("fault", 1'b1, BIST_RESULT_ALL, 1'b1);
    end
  endtask

  // ==========================================================================
  // Lookahead distance seen from the pins
  // ==========================================================================

  task automatic run_lookahead();
    longint unsigned fetched;
    longint unsigned delivered;
    longint unsigned stable;
    raster_hold     = 1'b1;
    start_run(40'h00_9000_0000, 16);
    watchdog_cycles = 60000;
    l2_latency_min  = 20;
    l2_latency_max  = 100;

    // Distances 16 and 512, each tile with one new block per triangle
    for (int step = 0; step < 2; step++) begin
      int unsigned distance;
      distance = (step == 0) ? 16 : 512;
      if (step == 1) set_lookahead(512);
      fetched   = fetches_since;
      delivered = triangles_total;
      push_strip(20'h30000 + 20'(step * 2048), distance + 200);
      add_tile(step, 0);

      // A change after acceptance does not apply to the accepted tile
      if (step == 1) begin
        while (offer_queue.size() != 0) @(negedge core_clk);
        write_register(REG_LOOKAHEAD, 16);
      end

      stable = 0;
      while (stable < 600) begin
        longint unsigned previous;
        previous = fetches_since;
        @(negedge core_clk);
        stable = (fetches_since == previous && u_l2.outstanding() == 0) ? stable + 1 : 0;
      end
      // Credits left from the previous step are spent at the start of this one
      delivered = triangles_total - delivered;
      $display("FIGURE lookahead_%0d_fetches_ahead %0d", distance, fetches_since - fetched - delivered);
      if (fetches_since - fetched != delivered + 64'(distance + 2)) begin
        fail($sformatf("lookahead %0d: %0d blocks fetched with %0d triangles sent, expected %0d",
                       distance, fetches_since - fetched, delivered, delivered + 64'(distance + 2)));
      end
      raster_hold = 1'b0;
      wait_drained(20000, "lookahead");
      raster_hold = 1'b1;
    end
    raster_hold = 1'b0;
  endtask

  // ==========================================================================
  // Frames, parameter-buffer changes and the position range
  // ==========================================================================

  task automatic run_frames();
    logic [31:0]     status;
    longint unsigned start;
    start_run(40'h00_A000_0000);
    watchdog_cycles = 150000;
    raster_depth    = 16;

    // Same indices in three buffers: a new base, then the same base rewritten
    for (int frame = 0; frame < 3; frame++) begin
      if (frame == 1) set_base(40'h00_A400_0000);
      if (frame == 2) begin
        wait_drained(20000, "frame");
        wait_reads_done(2000);
        memory_generation++;
      end
      for (int tile = 0; tile < 3; tile++) begin
        push_strip(20'h00400 + 20'(tile * 100), 150);
        add_tile(tile, frame, tile == 2);
      end
    end
    wait_drained(40000, "frames");

    // The directory is rewritten while nothing else happens
    start = cycle;
    wait_status(STATUS_IDLE, 1'b1, 2000, "idle after the last tile of a frame");
    read_status(status);
    if (status[STATUS_DIR_INIT] !== 1'b0) fail($sformatf("frames: STATUS %h when idle", status));
    while (tile_ready !== 1'b1 && cycle - start < 2000) @(negedge core_clk);
    if (tile_ready !== 1'b1) fail("frames: tile_ready stayed low after the frame ended");

    // A base change inside a frame, without a last tile ahead of it
    push_strip(20'h00400, 100);
    add_tile(0, 5);
    set_base(40'h00_A800_0000);
    push_strip(20'h00400, 100);
    add_tile(1, 5);
    wait_drained(20000, "base change");

    // More than 8,192 triangles with reuse across the position range. Four
    // blocks of one set die early, and blocks of that set come back after
    // the positions have wrapped.
    l2_latency_min = 20;
    l2_latency_max = 60;
    u_scoreboard.gap_watch   = 1'b1;
    u_scoreboard.longest_gap = 0;
    for (int number = 0; number < 200; number++) begin
      push_triangle(index_in(2, 9, number % 4), 20'h40000 + 20'(number), 20'h40001 + 20'(number));
    end
    for (int number = 200; number < 10200; number++) begin
      if (number % 1000 == 500) begin
        push_triangle(index_in(2, 9, 4 + number / 1000), index_in(3, 9, 0), 20'h50000 + 20'(number % 2000));
      end else if (number >= 8300 && number < 8400) begin
        push_triangle(index_in(2, 9, number % 4), 20'h40000 + 20'(number - 8200), 20'h40001 + 20'(number - 8200));
      end else begin
        push_triangle(20'h50000 + 20'(number % 2000), 20'h50001 + 20'(number % 2000), 20'h50002 + 20'(number % 2000));
      end
    end
    add_tile(0, 6);
    wait_drained(60000, "position range");
    u_scoreboard.gap_watch = 1'b0;
    $display("FIGURE frames_longest_gap_cycles %0d", u_scoreboard.longest_gap);
    if (u_scoreboard.longest_gap > 300) begin
      fail($sformatf("frames: %0d cycles between triangles across the position range", u_scoreboard.longest_gap));
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic expect_response(input logic [11:0] address, input bit is_write, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    if (is_write) begin
      u_csr.write(address, 32'hFFFF_FFFF, 4'hF, response);
    end else begin
      u_csr.read(address, data, response);
      if (expected == RESP_SLVERR && data !== 32'h0) fail($sformatf("read of %h gave data %h with SLVERR", address, data));
    end
    if (response !== expected) begin
      fail($sformatf("%s of %h answered %b, expected %b", is_write ? "write" : "read", address, response, expected));
    end
  endtask

  task automatic run_csr();
    logic [31:0]     data;
    logic [31:0]     old;
    logic [1:0]      read_response;
    logic [1:0]      write_response;
    longint unsigned start;

    block_reset();
    watchdog_cycles = 80000;
    cycles(200);

    // Reset values
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PB_BASE_LO, 32'h0);
    expect_register(REG_PB_BASE_HI, 32'h0);
    expect_register(REG_LOOKAHEAD, 32'h200);
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFEF);
    expect_register(REG_ERROR, 32'h0);
    expect_register(REG_BIST_CTRL, 32'h0);
    expect_register(REG_BIST_RESULT, 32'h0);
    expect_register(REG_TRIANGLE_COUNT, 32'h0);
    expect_register(REG_TILE_COUNT, 32'h0);
    expect_register(REG_FETCH_COUNT, 32'h0);
    expect_register(REG_DEMAND_COUNT, 32'h0);

    // Reserved bits
    write_register(REG_PB_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_PB_BASE_LO, 32'hFFFF_FFE0);
    write_register(REG_PB_BASE_HI, 32'hFFFF_FFFF);
    expect_register(REG_PB_BASE_HI, 32'h0000_00FF);
    write_register(REG_BIST_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_BIST_CTRL, 32'h0);
    write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0);

    // LOOKAHEAD clamping
    write_register(REG_LOOKAHEAD, 0);
    expect_register(REG_LOOKAHEAD, 16);
    write_register(REG_LOOKAHEAD, 15);
    expect_register(REG_LOOKAHEAD, 16);
    write_register(REG_LOOKAHEAD, 16);
    expect_register(REG_LOOKAHEAD, 16);
    write_register(REG_LOOKAHEAD, 300);
    expect_register(REG_LOOKAHEAD, 300);
    write_register(REG_LOOKAHEAD, 513);
    expect_register(REG_LOOKAHEAD, 512);
    write_register(REG_LOOKAHEAD, 1023);
    expect_register(REG_LOOKAHEAD, 512);

    // Byte strobes
    write_register(REG_PB_BASE_LO, 32'h1234_5678);
    u_csr.write(REG_PB_BASE_LO, 32'hAABB_CCDD, 4'b0101, write_response);
    expect_register(REG_PB_BASE_LO, 32'h12BB_56C0);
    u_csr.write(REG_PB_BASE_LO, 32'h0000_0000, 4'b0000, write_response);
    expect_register(REG_PB_BASE_LO, 32'h12BB_56C0);
    write_register(REG_LOOKAHEAD, 100);
    u_csr.write(REG_LOOKAHEAD, 32'h0000_0100, 4'b0010, write_response);
    expect_register(REG_LOOKAHEAD, 32'h164);
    u_csr.write(REG_CTRL, 32'hFFFF_FFFF, 4'b1110, write_response);
    expect_register(REG_CTRL, 32'h0);
    u_csr.write(REG_PB_BASE_HI, 32'h0000_0012, 4'b1110, write_response);
    expect_register(REG_PB_BASE_HI, 32'h0000_00FF);
    u_csr.write(REG_BIST_CTRL, 32'hFFFF_FFFF, 4'b1110, write_response);
    expect_register(REG_BIST_CTRL, 32'h0);

    // Unmapped and unaligned addresses
    expect_response(12'h030, 1'b0, RESP_SLVERR);
    expect_response(12'h0FC, 1'b0, RESP_SLVERR);
    expect_response(12'hFFC, 1'b0, RESP_SLVERR);
    expect_response(12'h001, 1'b0, RESP_SLVERR);
    expect_response(12'h00E, 1'b0, RESP_SLVERR);
    expect_response(12'h030, 1'b1, RESP_SLVERR);
    expect_response(12'h005, 1'b1, RESP_SLVERR);
    expect_response(12'h00D, 1'b1, RESP_SLVERR);
    expect_register(REG_PB_BASE_LO, 32'h12BB_56C0);
    expect_register(REG_LOOKAHEAD, 32'h164);

    // A read and a write of one register in one cycle
    write_register(REG_LOOKAHEAD, 200);
    begin
      bit same;
      same = 1'b0;
      for (int attempt = 0; attempt < 6 && !same; attempt++) begin
        old = (attempt % 2) ? 400 : 200;
        fork
          u_csr.write(REG_LOOKAHEAD, (attempt % 2) ? 200 : 400, 4'hF, write_response, 1'b1);
          u_csr.read(REG_LOOKAHEAD, data, read_response, 1'b1);
        join
        if (u_csr.write_edge == u_csr.read_edge) begin
          same = 1'b1;
          if (data !== old) fail($sformatf("read in the cycle of a write returned %0d, expected the old %0d", data, old));
        end
      end
      if (!same) fail("csr: the slave never accepted a read and a write in one cycle, so that case is unchecked");
    end

    // Traffic for the counters, with ENABLE low for a while
    set_base(40'h00_B000_0000);
    write_register(REG_LOOKAHEAD, 512);
    raster_depth = 16;
    tile_gap_pct = 30;
    push_strip(20'h00100, 50);
    add_tile(0, 0);
    cycles(300);
    if (tiles_since != 0) fail("csr: a tile was accepted with ENABLE at 0");
    set_enable(1'b1);
    for (int tile = 1; tile < 6; tile++) begin
      push_strip(20'h00100 + 20'(tile * 40), 60 + random_below(100));
      add_tile(tile, 0);
    end
    wait_drained(30000, "csr traffic");
    set_enable(1'b0);
    push_strip(20'h00800, 20);
    add_tile(7, 0);
    cycles(200);
    set_enable(1'b1);
    error_beats[64'(block_address(pb_base_model, 20'h00900) >> 5)] = 1'b1;
    push_strip(20'h00900, 20);
    add_tile(8, 0);
    wait_drained(30000, "csr traffic");
    wait_reads_done(2000);
    cycles(20);
    check_counters();

    // Read-only registers ignore writes
    read_register(REG_TRIANGLE_COUNT, old);
    write_register(REG_TRIANGLE_COUNT, 32'h0);
    write_register(REG_TILE_COUNT, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_BIST_RESULT, 32'hFFFF_FFFF);
    expect_register(REG_TRIANGLE_COUNT, old);
    expect_register(REG_BIST_RESULT, 32'h0);

    // ERROR is write-one-to-clear
    expect_register(REG_ERROR, 32'h2);
    write_register(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'h2);
    write_register(REG_ERROR, 32'h2);
    expect_register(REG_ERROR, 32'h0);
    fetch_error_seen = 1'b0;

    // STATUS during and after a core reset; ERROR and registers are kept
    error_beats[64'(block_address(pb_base_model, 20'h00A00) >> 5)] = 1'b1;
    push_strip(20'h00A00, 8);
    add_tile(9, 0);
    wait_drained(10000, "csr error");
    expect_register(REG_ERROR, 32'h2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(6);
    read_status(data);
    if (data[STATUS_CORE_RESET] !== 1'b1 || data[STATUS_IDLE] !== 1'b0) fail($sformatf("csr: STATUS %h during a core reset", data));
    cycles(20);
    core_rst_n = 1'b1;
    start = cycle;
    read_status(data);
    if (data[STATUS_CORE_RESET] !== 1'b1 && data[STATUS_DIR_INIT] !== 1'b1) begin
      fail($sformatf("csr: STATUS %h right after a core reset, %0d cycles after the pin rose", data, cycle - start));
    end
    wait_status(STATUS_DIR_INIT, 1'b0, 2000, "directory after a core reset");
    expect_register(REG_ERROR, 32'h2);
    expect_register(REG_CTRL, 32'h1);
    expect_register(REG_LOOKAHEAD, 32'h200);
    expect_register(REG_TRIANGLE_COUNT, 32'h0);
    expect_register(REG_TILE_COUNT, 32'h0);
    expect_register(REG_FETCH_COUNT, 32'h0);
    expect_register(REG_DEMAND_COUNT, 32'h0);
    wait_status(STATUS_IDLE, 1'b1, 2000, "idle after a core reset");
    tile_gap_pct = 0;
  endtask

  // ==========================================================================
  // Idle around a lone triangle
  // ==========================================================================

  localparam logic [39:0] LONE_BASE  = 40'h00_C000_0000;
  localparam int unsigned LONE_SET   = 24;
  localparam logic [19:0] LONE_POOL  = 20'h00200;
  localparam int unsigned LONE_TILES = 32;

  // BIST takes 2 + 1,024 x (banks + 1) + 4 cycles from the idle block to
  // BIST_DONE, and the directory initialization 64 more before tile_ready
  // rises (interface specification, section 2.3). The block cannot be idle
  // while the triangle is still at the port, so tile_ready may rise no
  // earlier than this after the triangle's tri_valid.
  localparam longint unsigned LONE_READY_MIN = BIST_CYCLES + DIR_INIT_CYCLES;

  // A one-triangle tile whose list read is answered late, with BIST
  // requested while the read is out, so that the request waits for the
  // triangle
  task automatic lone_bist(input string what, input logic [19:0] index0, input logic [19:0] index1,
                           input logic [19:0] index2);
    logic [31:0]     status;
    bit              done_fell;
    longint unsigned tiles_before;
    longint unsigned triangles_before;
    longint unsigned start;
    longint unsigned ready_rise;
    longint          span;

    l2_latency_min   = 150;
    l2_latency_max   = 250;
    tiles_before     = tiles_since;
    triangles_before = triangles_total;
    push_triangle(index0, index1, index2);
    add_tile(LONE_SET, 0);
    while (tiles_since == tiles_before) @(negedge core_clk);

    // Request with the list read out
    write_register(REG_BIST_CTRL, 32'h0);
    write_register(REG_BIST_CTRL, 32'h1);
    if (u_l2.outstanding() == 0 || triangles_total != triangles_before) begin
      fail($sformatf("lone %s: the list read was answered before the BIST request", what));
    end
    cycles(4);
    bist_hold = 1'b1;
    done_fell = 1'b0;
    start     = cycle;
    read_status(status);
    while (!(status[STATUS_BIST_DONE] === 1'b1 && status[STATUS_BIST_BUSY] === 1'b0 && done_fell) &&
           cycle - start < 4 * BIST_CYCLES) begin
      if (status[STATUS_BIST_DONE] === 1'b0) done_fell = 1'b1;
      cycles(20);
      read_status(status);
    end
    bist_hold = 1'b0;
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1 || !done_fell) begin
      fail($sformatf("lone %s: BIST did not run and pass, STATUS %h", what, status));
    end
    wait_status(STATUS_DIR_INIT, 1'b0, 2000, "directory initialized after BIST");
    while (tile_ready !== 1'b1 && cycle - start < 4 * BIST_CYCLES) @(negedge core_clk);
    write_register(REG_BIST_CTRL, 32'h0);
    l2_latency_min = 20;
    l2_latency_max = 20;

    // tile_ready rise against the triangle's departure
    if (triangles_total != triangles_before + 1) begin
      fail($sformatf("lone %s: %0d triangles sent, expected 1", what, triangles_total - triangles_before));
      return;
    end
    ready_rise = ready_low_from + ready_low_last;
    span       = longint'(ready_rise) - longint'(last_triangle_cycle);
    $display("FIGURE lone_%s_ready_after_triangle_cycles %0d", what, span);
    if (span < longint'(LONE_READY_MIN)) begin
      fail($sformatf("lone %s: tile_ready rose %0d cycles after the triangle left, BIST and the initialization take %0d from an idle block",
                     what, span, LONE_READY_MIN));
    end
  endtask

  // One-triangle tiles, each offered once the previous triangle has left,
  // with STATUS read back to back while the triangle is inside. Offers and
  // reads start at offsets that shift from tile to tile, so that the reads
  // sample every cycle of a stay at both reg_clk phases. A read is judged
  // when the triangle was still inside at its response.
  task automatic lone_status(output int unsigned judged);
    logic [31:0]     status;
    logic [1:0]      response;
    logic [19:0]     first;
    longint unsigned tiles_before;
    longint unsigned seen;
    longint unsigned start;

    judged = 0;
    first  = LONE_POOL;
    for (int tile = 0; tile < LONE_TILES; tile++) begin
      cycles(tile % 4);
      if (tile % 3 != 2) first = LONE_POOL + 20'((3 * tile) % 8);
      tiles_before = tiles_since;
      seen         = triangles_total;
      push_triangle(first, first + 20'd1, first + 20'd2);
      add_tile(tile, 1);
      start = cycle;
      while (tiles_since == tiles_before && cycle - start < 2000) @(negedge core_clk);
      cycles(4 + (tile / 4) % 8);
      while (triangles_total == seen && cycle - start < 2000) begin
        u_csr.read(REG_STATUS, status, response, 1'b1);
        if (triangles_total == seen) begin
          judged++;
          if (status[STATUS_IDLE] !== 1'b0) begin
            fail($sformatf("lone: STATUS %h read at cycle %0d with the triangle of tile %0d inside", status,
                           u_csr.read_edge, tile_serial));
          end
        end
      end
      if (triangles_total == seen) fail($sformatf("lone: the triangle of tile %0d was not sent", tile_serial));
    end
  endtask

  task automatic run_lone();
    logic [19:0] block [6];
    int unsigned judged;

    raster_depth    = 16;
    raster_interval = 1;
    l2_latency_min  = 20;
    l2_latency_max  = 20;
    start_run(LONE_BASE);
    watchdog_cycles = cycle + 4 * BIST_CYCLES + 30000;
    for (int which = 0; which < 6; which++) block[which] = index_in(0, LONE_SET + which, 0);

    // Staged corners, read from the data SRAMs of bank 0
    push_triangle(block[0], block[1], block[2]);
    push_triangle(block[3], block[4], block[5]);
    add_tile(0, 0);
    wait_drained(2000, "lone staging");
    cycles(100);
    lone_bist("staged", block[0], block[1], block[2]);

    // STATUS.IDLE while a triangle is inside
    l2_latency_min = 60;
    l2_latency_max = 60;
    push_strip(LONE_POOL, 8);
    add_tile(0, 1);
    wait_drained(2000, "lone pool");
    lone_status(judged);
    $display("FIGURE lone_status_reads %0d", judged);
    if (judged < 8 * LONE_TILES) fail($sformatf("lone: only %0d STATUS reads fell inside a triangle's stay", judged));

    // Corners from the port register. The block reset restarts the scrub
    // sweeps, so that none is still scrubbing when BIST ends, which would
    // hold tile_ready low longer and hide an early start.
    l2_latency_min = 20;
    l2_latency_max = 20;
    start_run(LONE_BASE);
    push_triangle(block[0], block[1], block[2]);
    add_tile(0, 2);
    wait_drained(2000, "lone port register");
    cycles(100);
    lone_bist("port", block[0], block[1], block[2]);
  endtask

  // ==========================================================================
  // Directory initialization pending
  // ==========================================================================

  localparam logic [39:0] FLUSH_BASE   = 40'h00_D000_0000;
  localparam logic [39:0] FLUSH_BASE_2 = 40'h00_D400_0000;

  // The caller offers a tile that calls for a flush and one behind it, with
  // credits withheld, so that the triangles ahead of the flush stay inside.
  // STATUS.DIR_INIT must read 1 from the first tile's acceptance while the
  // second waits. Once credits return, it may read 0 only after the flush
  // barrier has passed and the initialization could have ended, and the
  // second tile must then be accepted.
  task automatic flush_status(input string what);
    logic [31:0]     status;
    longint unsigned accepted;
    longint unsigned start;
    longint unsigned fell;
    longint unsigned tiles_held;
    longint unsigned tiles_before;
    int unsigned     reads;
    int unsigned     wrong;

    start = cycle;
    while (offer_queue.size() > 1 && cycle - start < 2000) @(negedge core_clk);
    if (offer_queue.size() != 1) begin
      fail($sformatf("dir_init %s: the tile that calls for a flush was not accepted", what));
      return;
    end
    accepted   = accepted_tiles[$].accepted;
    tiles_held = tiles_since;
    cycles(4);

    // Credits withheld
    reads = 0;
    wrong = 0;
    start = cycle;
    while (cycle - start < 300) begin
      read_status(status);
      reads++;
      if (status[STATUS_DIR_INIT] !== 1'b1 || status[STATUS_IDLE] !== 1'b0) begin
        wrong++;
        if (wrong == 1) begin
          fail($sformatf("dir_init %s: STATUS %h %0d cycles after the acceptance of a tile that calls for a flush",
                         what, status, cycle - accepted));
        end
      end
      cycles(10);
    end
    if (wrong > 1) fail($sformatf("dir_init %s: %0d of %0d STATUS reads without DIR_INIT", what, wrong, reads));
    if (tiles_since != tiles_held) fail($sformatf("dir_init %s: a tile was accepted behind a pending flush", what));

    // Credits returned. A read that returns DIR_INIT 1 sampled it after the
    // read was issued, so the tile behind must not have been accepted by then.
    raster_hold = 1'b0;
    fell        = 0;
    start       = cycle;
    while (fell == 0 && cycle - start < 5000) begin
      tiles_before = tiles_since;
      read_status(status);
      if (status[STATUS_DIR_INIT] === 1'b0) begin
        fell = cycle;
        if (barrier_active || cycle < barrier_release) begin
          fail($sformatf("dir_init %s: STATUS %h before the initialization could have ended", what, status));
        end
      end else if (tiles_before != tiles_held) begin
        fail($sformatf("dir_init %s: a tile was accepted before a read that returned STATUS %h", what, status));
      end
    end
    if (fell == 0) begin
      fail($sformatf("dir_init %s: DIR_INIT still 1 after 5000 cycles", what));
      return;
    end
    $display("FIGURE dir_init_%s_cycles %0d", what, fell - accepted);

    // The tile behind the flush
    start = cycle;
    while (tiles_since == tiles_held && cycle - start < 1000) @(negedge core_clk);
    if (tiles_since == tiles_held) fail($sformatf("dir_init %s: the waiting tile was not accepted after DIR_INIT fell", what));
  endtask

  task automatic run_dir_init();
    raster_depth    = 16;
    raster_interval = 1;
    raster_hold     = 1'b1;
    l2_latency_min  = 20;
    l2_latency_max  = 60;
    start_run(FLUSH_BASE);
    watchdog_cycles = cycle + 30000;

    // Last-tile flag, no credit granted yet
    push_strip(20'h00300, 100);
    add_tile(0, 0, 1'b1);
    push_strip(20'h00400, 20);
    add_tile(1, 0);
    flush_status("last_tile");
    wait_drained(5000, "dir_init last tile");

    // Base change, with the credits that the block still holds
    raster_hold = 1'b1;
    push_strip(20'h00500, 100);
    add_tile(2, 0);
    set_base(FLUSH_BASE_2);
    push_strip(20'h00500, 100);
    add_tile(3, 0);
    push_strip(20'h00600, 20);
    add_tile(4, 0);
    flush_status("base_change");
  endtask

  // ==========================================================================
  // Tile offered across a BIST request
  // ==========================================================================

  // The START write takes place at the reg_clk edge at which csr_bvalid
  // rises, and the core holds START from that edge on. The request cycle is
  // therefore the first cycle whose sampling point sees csr_bvalid high.
  // tile_ready is a register, so a tile can still be taken at the end of the
  // request cycle, and is then inside the block before the request. From the
  // next cycle on, tile_ready must stay low until BIST and the directory
  // initialization after it have ended, which takes at least
  // BIST_READY_LOW_MIN cycles.
  localparam int OFFER_FIRST = -2;
  localparam int OFFER_LAST  = 3;
  localparam int OFFER_EARLY = -6;

  int unsigned     bist_offer_ahead      = 0;
  int unsigned     bist_offer_first_wait = 0;
  int unsigned     bist_offer_later      = 0;

  bit              offer_watch   = 1'b0;
  longint unsigned request_cycle = 0;
  longint unsigned offer_cycle   = 0;
  longint unsigned accept_cycle  = 0;
  longint unsigned ready_early   = 0;
  longint unsigned ready_back    = 0;
  logic            ready_before  = 1'b0;

  always @(posedge strobe) begin
    if (offer_watch) begin
      if (request_cycle == 0 && csr_bvalid === 1'b1) request_cycle = cycle;
      if (offer_cycle == 0 && tile_valid) offer_cycle = cycle;
      if (accept_cycle == 0 && tile_valid && tile_ready === 1'b1) accept_cycle = cycle;
      if (request_cycle != 0 && cycle > request_cycle) begin
        if (tile_ready !== 1'b0 && ready_early == 0 && cycle - request_cycle <= BIST_READY_LOW_MIN) begin
          ready_early = cycle;
          fail($sformatf("bist_offer: tile_ready high %0d cycles after the BIST request cycle, BIST and the directory initialization take %0d",
                         cycle - request_cycle, BIST_READY_LOW_MIN));
        end
        if (tile_ready === 1'b1 && ready_before !== 1'b1) ready_back = cycle;
      end
      ready_before = tile_ready;
    end
  end

  // One trial: a one-triangle tile offered OFFSET cycles after the request
  // cycle, or ahead of the write for OFFER_EARLY
  task automatic bist_offer_trial(input int offset, input string what);
    logic [31:0]     status;
    logic [19:0]     corner [3];
    longint unsigned start;
    bit              running;
    int              placed;

    wait_drained(20000, {what, " before the request"});
    wait_reads_done(2000);
    wait_status(STATUS_IDLE, 1'b1, 4000, {what, ": idle before the request"});
    cycles(random_below(2));

    for (int c = 0; c < 3; c++) corner[c] = 20'h22000 + 20'(random_below(48));
    push_triangle(corner[0], corner[1], corner[2]);

    request_cycle    = 0;
    offer_cycle      = 0;
    accept_cycle     = 0;
    ready_early      = 0;
    ready_back       = 0;
    ready_before     = tile_ready;
    offer_watch      = 1'b1;
    u_csr.write_edge = 0;

    if (offset == OFFER_EARLY) begin
      add_tile(random_below(64), 1);
    end else begin
      // Both write channels are taken at a reg_clk edge, the write takes
      // place at the next one, and csr_bvalid is first seen one core cycle
      // later. An offer made right after the handshake edge is therefore
      // first seen two cycles before the request cycle.
      fork
        begin
          @(posedge core_clk iff u_csr.write_edge != 0);
          repeat (offset - OFFER_FIRST) @(posedge core_clk);
          add_tile(random_below(64), 1);
        end
      join_none
    end
    write_register(REG_BIST_CTRL, 32'h1);

    // BIST seen running, then done with the directory initialized
    start   = cycle;
    running = 1'b0;
    read_status(status);
    while (cycle - start < 4 * BIST_CYCLES + 20000) begin
      if (status[STATUS_BIST_BUSY] === 1'b1) running = 1'b1;
      if (running && status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_DIR_INIT] === 1'b0) break;
      cycles(50);
      read_status(status);
    end
    while (tile_ready !== 1'b1 && cycle - start < 4 * BIST_CYCLES + 21000) @(negedge core_clk);
    @(negedge core_clk);
    offer_watch = 1'b0;
    if (request_cycle == 0 || ready_back == 0 || !running) begin
      fail($sformatf("bist_offer %s: request cycle %0d, BIST seen %b, tile_ready back at cycle %0d", what,
                     request_cycle, running, ready_back));
      return;
    end
    placed = int'(offer_cycle) - int'(request_cycle);
    note($sformatf("bist_offer %s: request cycle %0d, tile offered at %0d, accepted at %0d, tile_ready back at %0d",
                   what, request_cycle, offer_cycle, accept_cycle, ready_back));
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_PASS] !== 1'b1) begin
      fail($sformatf("bist_offer %s: STATUS %h after BIST", what, status));
    end
    expect_register(REG_BIST_RESULT, 32'h0);

    // Placement that the sweep asked for
    if (offset != OFFER_EARLY && placed != offset) begin
      fail($sformatf("bist_offer %s: tile offered %0d cycles after the request cycle, %0d intended", what, placed,
                     offset));
    end
    if (offset == OFFER_EARLY && placed >= 0) begin
      fail($sformatf("bist_offer %s: tile offered %0d cycles after the request cycle, not ahead of it", what, placed));
    end

    // Taken ahead of the request, or only once tile_ready is back
    if (accept_cycle == 0) begin
      fail($sformatf("bist_offer %s: tile not accepted", what));
    end else if (accept_cycle > request_cycle && accept_cycle < ready_back) begin
      fail($sformatf("bist_offer %s: tile accepted %0d cycles after the request cycle, tile_ready back after %0d", what,
                     accept_cycle - request_cycle, ready_back - request_cycle));
    end
    if (accept_cycle <= request_cycle) bist_offer_ahead++;
    if (placed == 1) bist_offer_first_wait++;
    if (placed > 1) bist_offer_later++;

    write_register(REG_BIST_CTRL, 32'h0);
    wait_drained(20000, {what, " after BIST"});
  endtask

  // Each pass offers one tile ahead of the write and one in every cycle from
  // two before the request cycle to three after it. The register handshakes
  // keep their random delays, so each pass meets the request in another
  // order of address, data and response.
  task automatic run_bist_offer();
    int unsigned passes;
    if (!$value$plusargs("offer_passes=%d", passes)) passes = 3;
    start_run(40'h00_8800_0000);
    raster_depth    = 16;
    raster_interval = 1;
    raster_hold     = 1'b0;
    raster_stall    = 1'b0;
    l2_latency_min  = 20;
    l2_latency_max  = 60;
    tile_gap_pct    = 0;
    watchdog_cycles = cycle + 64'(passes) * 64'(OFFER_LAST - OFFER_FIRST + 2) * 64'(BIST_CYCLES + 3000) + 20000;

    // Blocks staged before the first request
    push_strip(20'h22000, 48);
    add_tile(0, 0);
    wait_drained(20000, "bist_offer warm-up");

    for (int unsigned pass = 0; pass < passes; pass++) begin
      bist_offer_trial(OFFER_EARLY, $sformatf("pass %0d, ahead of the write", pass));
      for (int offset = OFFER_FIRST; offset <= OFFER_LAST; offset++) begin
        bist_offer_trial(offset, $sformatf("pass %0d, offset %0d", pass, offset));
      end
    end

    $display("FIGURE bist_offer_trials %0d", passes * (OFFER_LAST - OFFER_FIRST + 2));
    $display("FIGURE bist_offer_first_wait_offers %0d", bist_offer_first_wait);
    if (bist_offer_first_wait != passes || bist_offer_later < passes || bist_offer_ahead < passes) begin
      fail($sformatf("bist_offer: %0d tiles taken ahead of the request, %0d offered in the first wait cycle, %0d later",
                     bist_offer_ahead, bist_offer_first_wait, bist_offer_later));
    end
  endtask

  // ==========================================================================
  // Test selection and verdict
  // ==========================================================================

  // +test takes one name or several separated by commas. Several run in
  // turn in one simulation, each from a block reset, because sign-off takes
  // twelve runs at most. A test that sets its watchdog from cycle 0 must
  // come first.
  function automatic void split_tests(input string list, output string names [$]);
    int first;
    names.delete();
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.getc(position) == ",") begin
        if (position > first) names.push_back(list.substr(first, position - 1));
        first = position + 1;
      end
    end
    if (names.size() == 0) names.push_back(list);
  endfunction

  initial begin : main
    longint unsigned seed;
    string           tests;
    string           names [$];
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    split_tests(tests, names);
    $display("NOTE test %s, seed %0d, core_clk period %0.3f ns", tests, seed, period_ns);

    foreach (names[number]) begin
      test_name = names[number];
      case (test_name)
        "workload":   run_stream("", 1, 0);
        "quarter":    run_stream("quarter_", 4, 0);
        "peak":       run_peak();
        "idle":       run_idle();
        "evict":      run_evict();
        "axi":        run_axi();
        "core_reset": run_core_reset();
        "reg_reset":  run_reg_reset();
        "bist":       run_bist();
        "lookahead":  run_lookahead();
        "frames":     run_frames();
        "csr":        run_csr();
        "lone":       run_lone();
        "dir_init":   run_dir_init();
        "bist_offer": run_bist_offer();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase

      // Common end checks
      wait_drained(20000, "end of run");
      if (macro_edges == 0) fail($sformatf("no macro clock edge reported by the %0d macro models", macro_names.size()));
      if (test_name != "csr") begin
        wait_reads_done(4000);
        cycles(20);
        check_error_register();
        check_counters();
      end
    end
    test_name = tests;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
