// ============================================================================
// ppf_tb_pkg.sv  Shared state and functions of the testbench
// ============================================================================

`timescale 1ns/1ps

package ppf_tb_pkg;

  // ==========================================================================
  // Constants of the interface specification
  // ==========================================================================

  localparam int unsigned FETCH_IDS       = 32;
  localparam int unsigned LIST_IDS        = 4;
  localparam int unsigned ALL_IDS         = FETCH_IDS + LIST_IDS;
  localparam int unsigned LIST_BURST_MAX  = 8;
  // A reset acts after the third edge of its clock once the pin is seen low,
  // and may end after the second edge once the pin is seen high.
  localparam int unsigned RESET_TAKES     = 3;
  localparam int unsigned RESET_ENDS      = 2;
  localparam int unsigned HEAD_TO_VALID   = 8;
  localparam int unsigned DIR_INIT_CYCLES = 64;

  // The directory can start its initialization once the head has taken the
  // last triangle, which reaches the port up to HEAD_TO_VALID cycles later,
  // so only the difference is a safe lower bound seen from the pins.
  localparam int unsigned DIR_INIT_SEEN   = DIR_INIT_CYCLES - HEAD_TO_VALID;

  // Register map
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_PB_BASE_LO     = 12'h004;
  localparam logic [11:0] REG_PB_BASE_HI     = 12'h008;
  localparam logic [11:0] REG_LOOKAHEAD      = 12'h00C;
  localparam logic [11:0] REG_STATUS         = 12'h010;
  localparam logic [11:0] REG_ERROR          = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL      = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT    = 12'h01C;
  localparam logic [11:0] REG_TRIANGLE_COUNT = 12'h020;
  localparam logic [11:0] REG_TILE_COUNT     = 12'h024;
  localparam logic [11:0] REG_FETCH_COUNT    = 12'h028;
  localparam logic [11:0] REG_DEMAND_COUNT   = 12'h02C;

  localparam int unsigned STATUS_IDLE       = 0;
  localparam int unsigned STATUS_DIR_INIT   = 1;
  localparam int unsigned STATUS_BIST_BUSY  = 2;
  localparam int unsigned STATUS_BIST_DONE  = 3;
  localparam int unsigned STATUS_BIST_PASS  = 4;
  localparam int unsigned STATUS_CORE_RESET = 5;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Bank count of the build under test. A derivative passes it as a bench
  // define, since the bench never overrides a parameter of the design.
`ifdef PPF_TB_NUM_BANKS
  localparam int unsigned NUM_BANKS = `PPF_TB_NUM_BANKS;
`else
  localparam int unsigned NUM_BANKS = 3;
`endif

  // Address plan of the bench (lists stay clear of every parameter buffer)
  localparam logic [39:0] LIST_BASE = 40'h01_0000_0000;
  localparam logic [39:0] PB_CASE   = 40'h00_8000_0000;
  localparam int unsigned CASE_BANKS = 6;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint unsigned cycle        = 0;
  int unsigned     error_count  = 0;
  bit              bench_live   = 1'b0;
  string           test_name    = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (error_count == 30) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers (own generator, so that both simulators draw the same)
  // ==========================================================================

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(input longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state = x;
    return x[63:32];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit percent(input int unsigned chance);
    return random_below(100) < chance;
  endfunction

  // ==========================================================================
  // Memory behind the L2 port
  // ==========================================================================

  // List words by byte address / 8, error beats by byte address / 32
  logic [63:0]  list_memory [longint unsigned];
  bit           error_beats [longint unsigned];
  int unsigned  memory_generation = 0;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Every bit of a block depends on its whole address and the generation
  function automatic logic [255:0] block_data(input logic [39:0] address, input int unsigned generation);
    logic [255:0] data;
    logic [63:0]  seed;
    seed = {generation[23:0], address};
    for (int part = 0; part < 4; part++) begin
      data[64*part +: 64] = mix64(seed ^ (64'(part) << 62) ^ (64'(part) * 64'hD6E8_FEB8_6659_FD93));
    end
    return data;
  endfunction

  function automatic logic [255:0] beat_data(input logic [39:0] address, input int unsigned generation);
    logic [255:0]    data;
    longint unsigned word;
    data = block_data(address, generation);
    word = 64'(address[39:3]);
    for (int entry = 0; entry < 4; entry++) begin
      if (list_memory.exists(word + 64'(entry))) begin
        data[64*entry +: 64] = list_memory[word + 64'(entry)];
      end
    end
    return data;
  endfunction

  function automatic logic [39:0] block_address(input logic [34:0] base, input logic [19:0] index);
    return {base, 5'b0} + {15'b0, index, 5'b0};
  endfunction

  function automatic int unsigned bank_of(input logic [19:0] index, input int unsigned banks);
    return (int'(index[5:0]) + int'(index[19:6])) % banks;
  endfunction

  // ==========================================================================
  // Tiles
  // ==========================================================================

  typedef struct {
    logic [63:0]     desc;
    logic [34:0]     base;
    int unsigned     generation;
    int unsigned     cut;
    int unsigned     serial;
    longint unsigned accepted;
  } tile_t;

  function automatic logic [34:0] desc_list(input logic [63:0] desc);
    return desc[34:0];
  endfunction

  function automatic int unsigned desc_count(input logic [63:0] desc);
    return int'(desc[50:35]);
  endfunction

  function automatic logic [63:0] make_desc(input logic [39:0] list_address, input int unsigned count,
                                            input int unsigned tile_x, input int unsigned tile_y,
                                            input bit last);
    logic [63:0] desc;
    desc[34:0]  = list_address[39:5];
    desc[50:35] = count[15:0];
    desc[56:51] = tile_x[5:0];
    desc[62:57] = tile_y[5:0];
    desc[63]    = last;
    return desc;
  endfunction

  function automatic logic [63:0] make_entry(input logic [19:0] index0, input logic [19:0] index1,
                                             input logic [19:0] index2, input logic [3:0] flags);
    return {flags, index2, index1, index0};
  endfunction

  // Offered, not yet accepted
  logic [63:0]  offer_queue [$];

  // Accepted, with triangles still to come
  tile_t        expect_queue [$];
  int unsigned  expect_number = 0;

  // Every tile accepted in this run (for the list burst check)
  tile_t        accepted_tiles [$];
  int unsigned  tile_serial = 0;

  // Blocks referenced by accepted tiles, by address / 32
  bit           referenced [longint unsigned];

  // Register mirror used at acceptance
  logic [34:0]  pb_base_model = '0;

  // Parameter-buffer tracking for the flush rule
  bit           have_previous_base = 1'b0;
  logic [34:0]  previous_base      = '0;

  // ==========================================================================
  // Counts seen at the pins
  // ==========================================================================

  longint unsigned triangles_total     = 0;
  longint unsigned triangles_since     = 0;
  longint unsigned tiles_since         = 0;
  longint unsigned fetches_total       = 0;
  longint unsigned fetches_since       = 0;
  longint unsigned list_bursts_total   = 0;
  longint unsigned last_triangle_cycle = 0;
  bit              list_error_seen     = 1'b0;
  bit              fetch_error_seen    = 1'b0;
  bit              error_unknown       = 1'b0;

  // ==========================================================================
  // Knobs of the models
  // ==========================================================================

  // L2
  int unsigned l2_latency_min  = 20;
  int unsigned l2_latency_max  = 200;
  int unsigned l2_ar_ready_pct = 100;
  int unsigned l2_r_gap_pct    = 0;
  bit          l2_interleave   = 1'b1;
  bit          l2_ar_hold      = 1'b0;

  // Raster
  int unsigned raster_depth    = 16;
  int unsigned raster_interval = 1;
  int unsigned raster_jitter   = 0;
  bit          raster_hold     = 1'b0;
  bit          raster_stall    = 1'b0;
  bit          raster_pulse_any = 1'b0;
  int unsigned raster_single   = 0;

  // Tile driver
  int unsigned tile_gap_pct    = 0;

  // ==========================================================================
  // Expected state for the tile_ready check
  // ==========================================================================

  bit              enable_expected   = 1'b0;
  longint unsigned enable_low_from   = 0;
  bit              bist_hold         = 1'b0;
  bit              barrier_active    = 1'b0;
  int unsigned     barrier_serial    = 0;
  longint unsigned barrier_release   = 0;

  // ==========================================================================
  // Reset windows, updated before the sampling point of each cycle
  // ==========================================================================

  bit              core_quiet        = 1'b0;
  bit              core_in_reset     = 1'b0;
  bit              reg_quiet         = 1'b0;
  bit              block_resetting   = 1'b0;
  longint unsigned init_until        = 0;
  longint unsigned core_rise_cycle   = 0;
  longint unsigned core_fall_cycle   = 0;
  int unsigned     core_resets       = 0;
  int unsigned     reg_resets        = 0;

  function automatic bit drained();
    return offer_queue.size() == 0 && expect_queue.size() == 0;
  endfunction

  // ==========================================================================
  // Macro clock edges
  // ==========================================================================

  // Every macro model reports each rising edge of its clock pins here. An
  // edge must come with its port's request, none may come while the bench
  // holds an idle window, and during BIST from an idle block only the four
  // macros of the group under test may be clocked, each within 1,024 cycles.
  localparam int unsigned MACROS_MAX        = 64;
  localparam int unsigned BIST_GROUP_MACROS = 4;
  localparam int unsigned BIST_GROUP_CYCLES = 1024;

  // One group per bank, then the window SRAMs and link files
  localparam int unsigned BIST_GROUPS       = NUM_BANKS + 1;
  localparam int unsigned BIST_CYCLES       = 2 + BIST_GROUP_CYCLES * BIST_GROUPS + 4;

  string           macro_names [$];
  bit              macro_idle_window = 1'b0;
  longint unsigned macro_bist_from   = 0;
  longint unsigned macro_bist_until  = 0;
  longint unsigned macro_bist_first [MACROS_MAX];
  bit              macro_bist_seen  [MACROS_MAX];
  bit              macro_bist_late  [MACROS_MAX];
  longint unsigned macro_cycle       = 0;
  bit [MACROS_MAX-1:0] macro_clocked_now = '0;
  bit              macro_group_failed = 1'b0;
  longint unsigned macro_edges       = 0;
  longint unsigned macro_read_last   = 0;

  function automatic int unsigned macro_register(input string name);
    macro_names.push_back(name);
    return macro_names.size() - 1;
  endfunction

  function automatic void macro_bist_window(input longint unsigned first, input longint unsigned length);
    macro_bist_from    = first;
    macro_bist_until   = first + length;
    macro_group_failed = 1'b0;
    for (int macro = 0; macro < MACROS_MAX; macro++) begin
      macro_bist_seen[macro] = 1'b0;
      macro_bist_late[macro] = 1'b0;
    end
  endfunction

  function automatic void macro_clocked(input int unsigned macro, input string pin, input logic request);
    if (!bench_live) return;
    macro_edges++;
    if (pin == "rclk") macro_read_last = cycle;
    if (request !== 1'b1) begin
      fail($sformatf("%s %s rose without a request (%b)", macro_names[macro], pin, request));
    end
    if (macro_idle_window) begin
      fail($sformatf("%s %s rose while the block is idle", macro_names[macro], pin));
    end
    if (cycle < macro_bist_from || cycle >= macro_bist_until) return;

    // Macros of one BIST group only
    if (cycle != macro_cycle) begin
      macro_cycle       = cycle;
      macro_clocked_now = '0;
    end
    macro_clocked_now[macro] = 1'b1;
    if ($countones(macro_clocked_now) > BIST_GROUP_MACROS && !macro_group_failed) begin
      string clocked;
      clocked = "";
      for (int other = 0; other < macro_names.size(); other++) begin
        if (macro_clocked_now[other]) clocked = {clocked, " ", macro_names[other]};
      end
      macro_group_failed = 1'b1;
      fail($sformatf("%0d macros clocked in one BIST cycle, a group has %0d:%s", $countones(macro_clocked_now),
                     BIST_GROUP_MACROS, clocked));
    end
    if (!macro_bist_seen[macro]) begin
      macro_bist_seen[macro]  = 1'b1;
      macro_bist_first[macro] = cycle;
    end else if (cycle - macro_bist_first[macro] >= BIST_GROUP_CYCLES && !macro_bist_late[macro]) begin
      macro_bist_late[macro] = 1'b1;
      fail($sformatf("%s %s clocked in BIST cycles %0d and %0d, beyond one group's %0d cycles",
                     macro_names[macro], pin, macro_bist_first[macro], cycle, BIST_GROUP_CYCLES));
    end
  endfunction

  // ==========================================================================
  // Macro fault time
  // ==========================================================================

  // +macro_fault_ns gives the time for three banks. Each of the two
  // fault-free BISTs of the bist run takes 1,024 cycles more per extra bank,
  // so the models arm the fault that much later.
  localparam int unsigned FAULT_DELAY_CYCLES = 2 * BIST_GROUP_CYCLES * (NUM_BANKS - 3);

  function automatic realtime macro_fault_time(input longint fault_ns);
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.952;
    return (real'(fault_ns) + real'(FAULT_DELAY_CYCLES) * period) * 1ns;
  endfunction

  // ==========================================================================
  // Acceptance of a tile
  // ==========================================================================

  function automatic int unsigned tile_cut(input logic [63:0] desc);
    int unsigned   count;
    int unsigned   beats;
    longint unsigned beat;
    count = desc_count(desc);
    beats = (count + 3) / 4;
    for (int unsigned number = 0; number < beats; number++) begin
      beat = 64'(desc_list(desc)) + 64'(number);
      if (error_beats.exists(beat)) return 4 * number;
    end
    return count;
  endfunction

  function automatic void accept_tile(input logic [63:0] desc);
    tile_t           tile;
    longint unsigned word;
    logic [63:0]     entry;
    tile.desc       = desc;
    tile.base       = pb_base_model;
    tile.generation = memory_generation;
    tile.cut        = tile_cut(desc);
    tile.serial     = ++tile_serial;
    tile.accepted   = cycle;

    // A new parameter buffer is flushed in before the tile
    if (have_previous_base && previous_base != tile.base) begin
      barrier_active = 1'b1;
      barrier_serial = tile.serial - 1;
    end
    have_previous_base = 1'b1;
    previous_base      = tile.base;

    // Blocks the tile may fetch
    word = 64'({desc_list(desc), 2'b00});
    for (int unsigned number = 0; number < desc_count(desc); number++) begin
      if (list_memory.exists(word + 64'(number))) begin
        entry = list_memory[word + 64'(number)];
        for (int corner = 0; corner < 3; corner++) begin
          referenced[64'(block_address(tile.base, entry[20*corner +: 20]) >> 5)] = 1'b1;
        end
      end
    end

    accepted_tiles.push_back(tile);
    if (tile.cut > 0) expect_queue.push_back(tile);
    tiles_since++;

    // A last tile is flushed out behind its triangles
    if (desc[63]) begin
      barrier_active = 1'b1;
      barrier_serial = tile.serial;
      have_previous_base = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Expected triangle
  // ==========================================================================

  function automatic logic [63:0] expected_header(input logic [63:0] desc, input int unsigned number,
                                                 input logic [63:0] entry, input logic [2:0] corner_error);
    logic [63:0] header;
    header        = '0;
    header[15:0]  = number[15:0];
    header[21:16] = desc[56:51];
    header[27:22] = desc[62:57];
    header[31:28] = entry[63:60];
    header[32]    = (number == 0);
    header[33]    = (number == desc_count(desc) - 1);
    header[34]    = desc[63];
    header[35]    = |corner_error;
    header[38:36] = corner_error;
    return header;
  endfunction

  function automatic logic [63:0] list_entry(input logic [63:0] desc, input int unsigned number);
    longint unsigned word;
    word = 64'({desc_list(desc), 2'b00}) + 64'(number);
    return list_memory.exists(word) ? list_memory[word] : '0;
  endfunction

  function automatic logic [831:0] expected_triangle(input tile_t tile, input int unsigned number);
    logic [831:0] triangle;
    logic [63:0]  entry;
    logic [39:0]  address;
    logic [2:0]   corner_error;
    entry = list_entry(tile.desc, number);
    corner_error = '0;
    for (int corner = 0; corner < 3; corner++) begin
      address = block_address(tile.base, entry[20*corner +: 20]);
      triangle[64 + 256*corner +: 256] = block_data(address, tile.generation);
      corner_error[corner] = error_beats.exists(64'(address >> 5));
    end
    triangle[63:0] = expected_header(tile.desc, number, entry, corner_error);
    return triangle;
  endfunction

endpackage
