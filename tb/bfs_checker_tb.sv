`timescale 1ns/1ps

module bfs_checker_tb;
  import bfs_checker_tb_pkg::*;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         list_valid;
  logic         list_ready;
  logic [255:0] list_data;
  logic         list_kind;
  logic [13:0]  list_tag;
  logic         list_last;

  logic         req_valid;
  logic         req_ready = 1'b1;
  logic [63:0]  req_data;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;

  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = 8'h00;
  logic [31:0]  csr_wdata = 32'h0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = 12'h0;
  logic [11:0]  scan_out;

  bfs_checker dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .list_valid (list_valid),
    .list_ready (list_ready),
    .list_data  (list_data),
    .list_kind  (list_kind),
    .list_tag   (list_tag),
    .list_last  (list_last),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  real         cfg_phase_ns = 1.37;
  int          max_errors = 1;
  bit          trace_pass = 1'b0;

  int          list_latency_min = 20;
  int          list_latency_max = 20;
  int          list_gap_pct = 0;
  int          req_ready_pct = 100;
  int          res_ready_pct = 100;
  bit          res_hold_low = 1'b0;
  int          glitch_pct = 0;
  bit          frontier_shuffle = 1'b0;
  bit          scramble_lists = 1'b0;
  bit          peak_lists = 1'b0;
  bit          bank_lists = 1'b0;
  bit          router_pause = 1'b0;
  int          other_pass_pct = 0;
  int          other_pass_number = -1;
  bit          tag_fault_in_load = 1'b0;
  int          tag_fault_in_check = 0;
  bit          stale_hold = 1'b0;
  bit          cfg_reset_expected = 1'b0;

  // RANDOM STREAMS
  localparam int RNG_GRAPH = 0;
  localparam int RNG_ROUTER = 1;
  localparam int RNG_SINKS = 2;
  localparam int RNG_CSR = 3;
  localparam int RNG_TEST = 4;
  localparam int RNG_GLITCH = 5;
  localparam int RNG_ENCODE = 6;
  localparam int RNG_SPLIT = 7;

  longint unsigned rng_state [8];

  function automatic int unsigned random_word(int stream);
    return 32'(prng_next(rng_state[stream]) >> 16);
  endfunction

  function automatic longint unsigned random_long(int stream);
    return prng_next(rng_state[stream]);
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int stream, int percent);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  // ERRORS
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count > max_errors)
      return;
    $display("[%0t] ERROR %s", $realtime, message);
    if (error_count == max_errors) begin
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, longint unsigned actual, longint unsigned expected);
    if (actual != expected)
      report_error($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // CLOCK EDGES AND RESET VIEWS
  // The bench keeps its own copy of each two-flop reset synchronizer, so that the
  // port checks know in which cycles the block is allowed to be in reset.
  longint unsigned core_cycle = 0;
  longint unsigned cfg_cycle = 0;
  logic core_seen_1 = 1'b0;
  logic core_seen_2 = 1'b0;
  logic cfg_seen_1 = 1'b0;
  logic cfg_seen_2 = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_seen_1 <= core_rst_n;
    core_seen_2 <= core_seen_1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_seen_1 <= cfg_rst_n;
    cfg_seen_2 <= cfg_seen_1;
  end

  // Outputs are judged once the power-on reset has gone through the synchronizers
  wire core_judged = core_cycle >= 3;
  wire cfg_judged = cfg_cycle >= 3;

  // SCOREBOARD STATE
  int unsigned     range_base = 0;
  logic [63:0]     frontier [RANGE_SIZE];
  logic [63:0]     visited_model [64];
  logic [63:0]     next_model [64];
  logic [63:0]     visited_start [64];
  logic [63:0]     visited_target [64];
  bit              bitmap_known = 1'b0;

  id_queue_t       neighbors [RANGE_SIZE];
  bit              list_made [RANGE_SIZE];
  int              fault [RANGE_SIZE];
  int              fault_position [RANGE_SIZE];
  longint unsigned fault_id [RANGE_SIZE];
  bit              frontier_neighbor [RANGE_SIZE];
  bit              requested [RANGE_SIZE];
  bit              reported [RANGE_SIZE];
  bit              reported_before [RANGE_SIZE];
  longint unsigned result_cycle [RANGE_SIZE];
  int              vertex_stage [RANGE_SIZE];
  int              lane_stage [8];

  bit              pass_active = 1'b0;
  int              current_pass = 0;
  bit              frontier_requested = 1'b0;
  int              frontier_beats_accepted = 0;
  int              list_request_count = 0;
  int              result_count = 0;
  bit              open_slot [8][4];
  longint unsigned start_cycle = 0;
  longint unsigned frontier_request_cycle = 0;
  longint unsigned load_end_cycle = 0;
  longint unsigned last_result_cycle = 0;
  bit              lists_malformed = 1'b0;
  int              slot_vertex [8][4];
  int              lane_requests [8];
  longint unsigned delivered_unparented = 0;  // neighbors of whole lists with no frontier source
  int              expected_parent [RANGE_SIZE];  // -1 where any frontier neighbor will do
  int              probes_min [RANGE_SIZE];
  int              probes_max [RANGE_SIZE];
  int              split_gap [RANGE_SIZE];        // -1, or cycles that the list's last beat is held back
  longint unsigned list_start_cycle [RANGE_SIZE]; // first beat of the vertex's list accepted
  bit              spaced_lists = 1'b0;
  int              list_spacing = 80;
  longint unsigned spacing_origin = 0;

  function automatic bit frontier_bit(longint unsigned id);
    if (id >= 64'(SOURCE_COUNT))
      return 1'b0;
    return frontier[int'(id >> 6)][int'(id & 63)];
  endfunction

  function automatic bit visited_bit(ref logic [63:0] bitmap [64], int offset);
    return bitmap[offset >> 6][offset & 63];
  endfunction

  // ROUTER MODEL
  // Beats wait in per-source queues: one for each lane tag, one for stray beats and
  // one for the frontier. A lane's lists sit in its queue in order, so lists of one
  // lane never interleave, while the round-robin pick interleaves lanes beat by beat.
  typedef struct packed {
    longint unsigned ready;
    logic [255:0]    data;
    logic [13:0]     tag;
    logic            kind;
    logic            last;
    logic            closes;
  } beat_t;

  localparam int QUEUE_EXTRA = 8;
  localparam int QUEUE_FRONTIER = 9;
  localparam int QUEUE_COUNT = 10;

  // Fixed rings rather than an array of queues, because Verilator 5.046 loses
  // push and pop on a queue picked out of an array by a variable index
  localparam int RING_SIZE = 4096;

  beat_t beat_ring [QUEUE_COUNT][RING_SIZE];
  int    ring_head [QUEUE_COUNT];
  int    ring_count [QUEUE_COUNT];
  beat_t stale_beats [$];
  beat_t router_beat;
  logic  router_valid = 1'b0;
  int    router_turn = 0;

  // Glitch probe: list_ready must not depend on list_valid or on the payload
  logic         glitch_on = 1'b0;
  logic [255:0] glitch_data = '0;
  logic [13:0]  glitch_tag = '0;
  logic         glitch_kind = 1'b0;
  logic         glitch_last = 1'b0;

  assign list_valid = glitch_on ? !router_valid : router_valid;
  assign list_data = glitch_on ? glitch_data : router_beat.data;
  assign list_tag = glitch_on ? glitch_tag : router_beat.tag;
  assign list_kind = glitch_on ? glitch_kind : router_beat.kind;
  assign list_last = glitch_on ? glitch_last : router_beat.last;

  function automatic void queue_push(int index, beat_t beat);
    if (ring_count[index] == RING_SIZE) begin
      report_error($sformatf("router queue %0d overflowed", index));
      return;
    end
    beat_ring[index][(ring_head[index] + ring_count[index]) % RING_SIZE] = beat;
    ring_count[index]++;
  endfunction

  function automatic beat_t queue_pop(int index);
    beat_t beat;
    beat = beat_ring[index][ring_head[index]];
    ring_head[index] = (ring_head[index] + 1) % RING_SIZE;
    ring_count[index]--;
    return beat;
  endfunction

  function automatic beat_t queue_pop_back(int index);
    ring_count[index]--;
    return beat_ring[index][(ring_head[index] + ring_count[index]) % RING_SIZE];
  endfunction

  function automatic void beat_accepted(beat_t beat);
    if (beat.kind) begin
      if (pass_active && frontier_requested && beat.tag[13:10] == 4'(current_pass)) begin
        frontier_beats_accepted++;
        if (frontier_beats_accepted == FRONTIER_BEATS) begin
          load_end_cycle = core_cycle;
          if (trace_pass)
            $display("%t frontier load of pass %0d accepted", $realtime, current_pass);
        end
      end
    end else begin
      if (pass_active && beat.tag[13:10] == 4'(current_pass) && beat.tag[9:5] == 5'b0
          && open_slot[beat.tag[4:2]][beat.tag[1:0]]) begin
        int offset;
        offset = slot_vertex[beat.tag[4:2]][beat.tag[1:0]];
        if (list_start_cycle[offset] == 0)
          list_start_cycle[offset] = core_cycle;
      end
      if (beat.closes && pass_active && beat.tag[13:10] == 4'(current_pass)) begin
        int offset;
        offset = slot_vertex[beat.tag[4:2]][beat.tag[1:0]];
        open_slot[beat.tag[4:2]][beat.tag[1:0]] = 1'b0;
        if (!frontier_neighbor[offset])
          delivered_unparented += 64'(neighbors[offset].size());
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit presenting;
    beat_t next_beat;
    next_beat = router_beat;
    presenting = router_valid;
    if (router_valid && list_ready && core_judged) begin
      beat_accepted(router_beat);
      presenting = 1'b0;
    end

    if (!presenting && !router_pause && !(list_gap_pct > 0 && random_chance(RNG_ROUTER, list_gap_pct))) begin
      for (int k = 1; k <= QUEUE_COUNT; k++) begin
        int source;
        source = (router_turn + k) % QUEUE_COUNT;
        if (ring_count[source] > 0 && beat_ring[source][ring_head[source]].ready <= core_cycle) begin
          next_beat = queue_pop(source);
          router_turn = source;
          presenting = 1'b1;
          break;
        end
      end
    end
    router_valid <= presenting;
    router_beat <= next_beat;
  end

  always @(negedge core_clk) begin
    if (glitch_pct > 0 && core_judged && random_chance(RNG_GLITCH, glitch_pct)) begin
      logic ready_before;
      ready_before = list_ready;
      glitch_data = {random_long(RNG_GLITCH), random_long(RNG_GLITCH), random_long(RNG_GLITCH), random_long(RNG_GLITCH)};
      glitch_tag = 14'(random_word(RNG_GLITCH));
      glitch_kind = 1'(random_word(RNG_GLITCH));
      glitch_last = 1'(random_word(RNG_GLITCH));
      glitch_on = 1'b1;
      #(period_ns / 8.0);
      if (list_ready !== ready_before)
        report_error("list_ready changed with list_valid or the beat payload");
      glitch_on = 1'b0;
    end
  end

  // RELEASE WATCH
  longint unsigned reset_edges = 0;            // core edges that sample core_rst_n low
  longint unsigned release_cycle = 0;          // first cycle out of reset
  longint unsigned first_ready_cycle = 0;
  bit              first_ready_waiting = 1'b0; // a beat was on the port in that cycle
  logic            seen_before = 1'b0;
  logic            ready_since_release = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_edges <= reset_edges + 1;

    seen_before <= core_seen_2;
    if (core_seen_2 && !seen_before)
      release_cycle <= core_cycle;
    if (!core_seen_2)
      ready_since_release <= 1'b0;
    else if (core_judged && !ready_since_release && list_ready) begin
      ready_since_release <= 1'b1;
      first_ready_cycle <= core_cycle;
      first_ready_waiting <= list_valid;
    end
  end

  function automatic void push_stream(byte_queue_t stream, int queue_index, logic [13:0] tag,
                                      longint unsigned ready, bit closes);
    int beats;
    beats = stream.size() / 32;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      for (int i = 0; i < 32; i++)
        beat.data[8 * i +: 8] = stream[32 * b + i];
      beat.ready = ready;
      beat.tag = tag;
      beat.kind = 1'b0;
      beat.last = (b == beats - 1);
      beat.closes = closes && (b == beats - 1);
      queue_push(queue_index, beat);
    end
  endfunction

  // A short well-formed list of frontier sources, used as the payload of stray beats
  // so that a beat taken by mistake produces a result that the scoreboard rejects.
  function automatic void decoy_stream(output byte_queue_t stream);
    id_queue_t ids;
    ids = {};
    for (int w = int'(random_word(RNG_ROUTER) % RANGE_SIZE), tries = 0; tries < RANGE_SIZE && ids.size() < 4; tries++) begin
      if (frontier[w] != 0)
        for (int b = 0; b < 64 && ids.size() < 4; b++)
          if (frontier[w][b])
            ids.push_back(32'(64 * w + b));
      w = (w + 1) % RANGE_SIZE;
    end
    ids.sort();
    encode_list(ids, 1'b0, rng_state[RNG_ENCODE], stream);
  endfunction

  function automatic void router_frontier(int pass);
    int order [FRONTIER_BEATS];
    longint unsigned ready;
    ready = core_cycle + 4;
    foreach (order[b])
      order[b] = b;
    if (frontier_shuffle)
      for (int b = FRONTIER_BEATS - 1; b > 0; b--) begin
        int other;
        int swap;
        other = int'(random_word(RNG_ROUTER) % 32'(b + 1));
        swap = order[b];
        order[b] = order[other];
        order[other] = swap;
      end

    for (int position = 0; position < FRONTIER_BEATS; position++) begin
      beat_t beat;
      int index;
      index = order[position];
      beat.ready = ready;
      beat.data = {frontier[4 * index + 3], frontier[4 * index + 2], frontier[4 * index + 1], frontier[4 * index]};
      beat.tag = {4'(pass), 10'(index)};
      beat.kind = 1'b1;
      beat.last = 1'(random_word(RNG_ROUTER));
      beat.closes = 1'b0;
      queue_push(QUEUE_FRONTIER, beat);

      // List beat with no open request in the middle of the load
      if (tag_fault_in_load && position == FRONTIER_BEATS / 2) begin
        byte_queue_t stream;
        decoy_stream(stream);
        push_stream(stream, QUEUE_FRONTIER, {4'(pass), 5'b0, 3'd1, 2'd2}, ready, 1'b0);
      end
    end

    // Stale beats of an aborted pass come back during the new load
    foreach (stale_beats[i]) begin
      beat_t beat;
      beat = stale_beats[i];
      beat.ready = ready;
      queue_push(QUEUE_EXTRA, beat);
    end
    stale_beats = {};
  endfunction

  function automatic void make_random_list(int offset, int count);
    id_queue_t ids;
    ids = {};
    while (ids.size() < count) begin
      int unsigned candidate;
      bit repeated;
      candidate = random_word(RNG_GRAPH) % SOURCE_COUNT;
      repeated = 1'b0;
      foreach (ids[i])
        if (ids[i] == candidate)
          repeated = 1'b1;
      if (!repeated)
        ids.push_back(candidate);
    end
    ids.sort();
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
  endfunction

  // Peak lists: each row of the lane's four banks gives one neighbor per bank, so a
  // window of consecutive neighbors always spans the four banks.
  function automatic void make_peak_list(int offset, int lane);
    id_queue_t ids;
    int row;
    ids = {};
    row = random_range(RNG_GRAPH, 0, 60);
    while (ids.size() < 96 && row < 256) begin
      for (int b = 0; b < 4; b++)
        ids.push_back(32'((row << 10) | ((4 * lane + b) << 6) | random_range(RNG_GRAPH, 0, 63)));
      row = row + random_range(RNG_GRAPH, 1, 4);
    end
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
    frontier_neighbor[offset] = 1'b0;
    foreach (ids[i])
      if (frontier_bit(ids[i]))
        frontier_neighbor[offset] = 1'b1;
  endfunction

  // Arbitration lists: the first vertex of every lane gets 95 sources in one bank
  // and then a frontier source, so that the lanes share the bank for the whole list
  // and finish together only if its grants rotate. Later vertices get empty lists.
  int arbitration_bank = 0;

  function automatic int bank_frontier_id(int lane);
    return ((200 + lane) << 10) | (arbitration_bank << 6) | 5;
  endfunction

  function automatic void make_bank_list(int offset, int lane);
    id_queue_t ids;
    ids = {};
    if (lane_stage[lane] == 0) begin
      for (int row = 100; row < 195; row++)
        ids.push_back(32'((row << 10) | (arbitration_bank << 6) | random_range(RNG_GRAPH, 0, 63)));
      ids.push_back(32'(bank_frontier_id(lane)));
      vertex_stage[offset] = 0;
    end
    lane_stage[lane]++;
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
    frontier_neighbor[offset] = has_frontier_id(ids);
  endfunction

  // About 2,000 neighbors in rows 0 to 239 of one bank, none in the frontier. With
  // a parent asked for, one frontier source in a later row of the bank ends the list.
  function automatic void make_one_bank_list(int offset, int bank, bit with_parent);
    id_queue_t ids;
    ids = {};
    for (int row = 0; row < 240; row++)
      for (int b = 0; b < 64; b++) begin
        int unsigned id;
        id = 32'((row << 10) | (bank << 6) | b);
        if (!frontier_bit(id) && random_chance(RNG_GRAPH, 13))
          ids.push_back(id);
      end
    if (with_parent) begin
      int unsigned parent;
      parent = 32'((random_range(RNG_GRAPH, 240, 255) << 10) | (bank << 6) | random_range(RNG_GRAPH, 0, 63));
      frontier[parent >> 6][parent & 63] = 1'b1;
      ids.push_back(parent);
    end
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
  endfunction

  // CONTENTION LISTS
  // Every list of the pass lies in one bank. The lane under test takes a sequence of short
  // lists, and each other lane takes one long list that ends in a frontier source, so four
  // ports contend on the bank while the sequence runs and each is granted once in four
  // cycles. A probe granted at cycle g hits at g + 3, and only the grant at g + 4 follows,
  // so a list whose first frontier source comes after k others is probed k + 1 or k + 2
  // times. The other lists of the sequence are probed in full.
  localparam int POOL_SIZE = 12;
  localparam int POOL_HIT = 0;
  localparam int POOL_NONE = 1;
  localparam int POOL_ONE = 2;
  localparam int POOL_LAST = 3;
  localparam int POOL_EMPTY = 4;
  localparam int LONG_COUNT = 500;

  bit        contention_lists = 1'b0;
  int        contention_lane = 0;
  int        contention_bank = 0;
  int        pool_kind [POOL_SIZE];
  id_queue_t pool_lists [POOL_SIZE];
  int        pool_parent [POOL_SIZE];
  int        pool_min [POOL_SIZE];
  int        pool_max [POOL_SIZE];
  int        pool_vertex [POOL_SIZE];
  id_queue_t long_lists [3];
  int        long_vertex [3];

  // Short lists follow long ones, so that their probes queue behind the last probes of another vertex
  function automatic void make_pool(int bank);
    int order [POOL_SIZE];
    order = '{POOL_NONE, POOL_ONE, POOL_HIT, POOL_LAST, POOL_NONE, POOL_LAST,
              POOL_HIT, POOL_ONE, POOL_EMPTY, POOL_HIT, POOL_NONE, POOL_ONE};
    for (int t = 0; t < POOL_SIZE; t++) begin
      id_queue_t ids;
      bit taken [int unsigned];
      int count;
      pool_kind[t] = order[t];
      case (order[t])
        POOL_HIT:  count = random_range(RNG_GRAPH, 8, 40) + 8;
        POOL_NONE: count = random_range(RNG_GRAPH, 16, 48);
        POOL_ONE:  count = 1;
        POOL_LAST: count = random_range(RNG_GRAPH, 2, 5);
        default:   count = 0;
      endcase

      // Rows 16t to 16t + 15, bits 32 to 63
      ids = {};
      while (ids.size() < count) begin
        int unsigned id;
        id = source_id(16 * t + random_range(RNG_GRAPH, 0, 15), bank, random_range(RNG_GRAPH, 32, 63));
        if (!taken.exists(id)) begin
          taken[id] = 1'b1;
          ids.push_back(id);
        end
      end
      ids.sort();

      pool_parent[t] = -1;
      pool_min[t] = count;
      pool_max[t] = count;
      if (order[t] == POOL_HIT) begin
        for (int i = count - 8; i < count; i++)
          set_frontier_bit(ids[i]);
        pool_parent[t] = int'(ids[count - 8]);
        pool_min[t] = count - 7;
        pool_max[t] = count - 6;
      end else if (order[t] == POOL_ONE || order[t] == POOL_LAST) begin
        set_frontier_bit(ids[count - 1]);
        pool_parent[t] = int'(ids[count - 1]);
      end
      pool_lists[t] = ids;
      pool_vertex[t] = -1;
    end

    // Long lists: bits 10b to 10b + 9, the last source in the frontier
    for (int b = 0; b < 3; b++) begin
      id_queue_t ids;
      bit taken [int unsigned];
      ids = {};
      while (ids.size() < LONG_COUNT) begin
        int unsigned id;
        id = source_id(random_range(RNG_GRAPH, 0, 255), bank, 10 * b + random_range(RNG_GRAPH, 0, 9));
        if (!taken.exists(id)) begin
          taken[id] = 1'b1;
          ids.push_back(id);
        end
      end
      ids.sort();
      set_frontier_bit(ids[LONG_COUNT - 1]);
      long_lists[b] = ids;
      long_vertex[b] = -1;
    end
  endfunction

  function automatic void make_contention_list(int offset, int lane);
    id_queue_t ids;
    int stage;
    stage = lane_stage[lane];
    lane_stage[lane]++;
    ids = {};
    probes_min[offset] = 0;
    probes_max[offset] = 0;
    expected_parent[offset] = -1;
    if (lane == contention_lane) begin
      if (stage < POOL_SIZE) begin
        ids = pool_lists[stage];
        probes_min[offset] = pool_min[stage];
        probes_max[offset] = pool_max[stage];
        expected_parent[offset] = pool_parent[stage];
        pool_vertex[stage] = offset;
      end
    end else if (stage == 0) begin
      int b;
      b = lane < contention_lane ? lane : lane - 1;
      ids = long_lists[b];
      probes_min[offset] = LONG_COUNT;
      probes_max[offset] = LONG_COUNT;
      expected_parent[offset] = int'(ids[LONG_COUNT - 1]);
      long_vertex[b] = offset;
    end
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
    frontier_neighbor[offset] = has_frontier_id(ids);
  endfunction

  // ORDER LISTS
  // Taken one at a time, so the lane's ports have the banks to themselves. In one bank the
  // k-th source is probed in the k-th grant, one grant a cycle, and the grant in the cycle
  // after the hit is the last. So a list is probed up to its first frontier source and four
  // times more, and that source is the parent. With two banks the first frontier source in
  // the order of its own bank is the parent.
  function automatic void make_order_list(int offset, int t);
    id_queue_t ids;
    bit taken [int unsigned];
    int count;
    int kind;
    int bank;
    int other;
    int first;
    kind = t % 3;
    count = random_range(RNG_GRAPH, 12, 40);
    bank = random_range(RNG_GRAPH, 0, 15);
    other = (bank + random_range(RNG_GRAPH, 1, 15)) % 16;
    ids = {};
    while (ids.size() < count) begin
      int unsigned id;
      id = source_id(8 * t + random_range(RNG_GRAPH, 0, 7), kind == 2 && random_chance(RNG_GRAPH, 50) ? other : bank,
                     random_range(RNG_GRAPH, 0, 63));
      if (!taken.exists(id)) begin
        taken[id] = 1'b1;
        ids.push_back(id);
      end
    end
    ids.sort();

    case (kind)
      // Every source from position first on is in the frontier
      0: begin
        first = random_range(RNG_GRAPH, 0, count - 2);
        for (int i = first; i < count; i++)
          set_frontier_bit(ids[i]);
        probes_max[offset] = first + 5 < count ? first + 5 : count;
        probes_min[offset] = probes_max[offset];
      end

      // Only the source at position first is in the frontier
      1: begin
        first = random_range(RNG_GRAPH, 0, count - 2);
        set_frontier_bit(ids[first]);
        probes_max[offset] = first + 5 < count ? first + 5 : count;
        probes_min[offset] = probes_max[offset];
      end

      // Two banks, with the sources of the first bank in the frontier from a random one on
      default: begin
        int skip;
        int seen;
        skip = 0;
        for (int i = 0; i < count; i++)
          if (int'(ids[i] >> 6) % 16 == bank)
            skip++;
        skip = skip > 0 ? random_range(RNG_GRAPH, 0, skip - 1) : 0;
        first = -1;
        seen = 0;
        for (int i = 0; i < count; i++)
          if (int'(ids[i] >> 6) % 16 == bank) begin
            if (seen == skip && first < 0)
              first = i;
            if (first >= 0)
              set_frontier_bit(ids[i]);
            seen++;
          end
        probes_min[offset] = first >= 0 ? skip + 1 : count;
        probes_max[offset] = count;
      end
    endcase

    if (first >= 0)
      expected_parent[offset] = int'(ids[first]);
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
  endfunction

  // PROBE_COUNT between spaced lists, read after a list has ended and before the next begins
  localparam int SPACED_MAX = 64;

  bit              list_counts = 1'b0;
  int              spaced_vertex [SPACED_MAX];
  bit              count_read [SPACED_MAX];
  logic [31:0]     count_value [SPACED_MAX];
  longint unsigned count_asked [SPACED_MAX];
  longint unsigned count_done [SPACED_MAX];

  // RATE LISTS
  // One long list at a time in two, three or four banks, none in the frontier, so that each
  // bank is held by one port of the lane and no port waits on another lane.
  localparam int RATE_LISTS = 3;

  int rate_vertex [RATE_LISTS];
  int rate_banks [RATE_LISTS];
  int rate_stage [RATE_LISTS];
  logic [31:0] list_rate_probes [RATE_LISTS][2];
  logic [31:0] list_rate_snapshot [RATE_LISTS][2];
  longint unsigned rate_mark [RATE_LISTS];
  bit list_rates = 1'b0;

  function automatic void make_rate_list(int offset, int banks, int count);
    id_queue_t ids;
    int chosen [4];
    for (int i = 0; i < 4; i++) begin
      bit repeated;
      do begin
        chosen[i] = random_range(RNG_GRAPH, 0, 15);
        repeated = 1'b0;
        for (int j = 0; j < i; j++)
          if (chosen[j] == chosen[i])
            repeated = 1'b1;
      end while (repeated);
    end

    ids = {};
    if (banks == 4) begin
      // Two sources in each bank per row, so any eight sources in a row span the four banks
      int sorted [$];
      sorted = {chosen[0], chosen[1], chosen[2], chosen[3]};
      sorted.sort();
      for (int row = 0; ids.size() < count; row++)
        foreach (sorted[i]) begin
          int low;
          low = random_range(RNG_GRAPH, 0, 31);
          ids.push_back(source_id(row, sorted[i], low));
          ids.push_back(source_id(row, sorted[i], low + random_range(RNG_GRAPH, 1, 32)));
        end
    end else begin
      bit taken [int unsigned];
      while (ids.size() < count) begin
        int unsigned id;
        id = source_id(random_range(RNG_GRAPH, 0, 255), chosen[random_range(RNG_GRAPH, 0, banks - 1)],
                       random_range(RNG_GRAPH, 0, 63));
        if (!taken.exists(id)) begin
          taken[id] = 1'b1;
          ids.push_back(id);
        end
      end
      ids.sort();
    end
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
    probes_min[offset] = count;
    probes_max[offset] = count;
  endfunction

  function automatic void router_list(int offset, int lane, int slot, int pass);
    byte_queue_t stream;
    longint unsigned deltas[$];
    longint unsigned ready;
    logic [13:0] tag;
    tag = {4'(pass), 5'b0, 3'(lane), 2'(slot)};
    ready = core_cycle + 64'(random_range(RNG_ROUTER, list_latency_min, list_latency_max));
    if (spaced_lists) begin
      if (list_request_count == 1)
        spacing_origin = core_cycle;
      if (ready < spacing_origin + 64'(list_spacing * list_request_count))
        ready = spacing_origin + 64'(list_spacing * list_request_count);
      if (list_request_count <= SPACED_MAX)
        spaced_vertex[list_request_count - 1] = offset;
    end
    if (bank_lists)
      make_bank_list(offset, lane);
    else if (peak_lists && !list_made[offset])
      make_peak_list(offset, lane);

    // The long lists start first, so that every port of the bank is busy before the sequence
    if (contention_lists) begin
      make_contention_list(offset, lane);
      if (lane == contention_lane)
        ready += 60;
    end

    // Stray list of another pass with this lane and slot, ahead of the real one
    if (other_pass_pct > 0 && random_chance(RNG_ROUTER, other_pass_pct)) begin
      byte_queue_t decoy;
      int other;
      other = other_pass_number >= 0 ? other_pass_number : (pass + random_range(RNG_ROUTER, 1, 15)) % 16;
      decoy_stream(decoy);
      push_stream(decoy, lane, {4'(other), 5'b0, 3'(lane), 2'(slot)}, ready, 1'b0);
    end

    case (fault[offset])
      FAULT_COUNT_HIGH: begin
        ids_to_deltas(neighbors[offset], deltas);
        encode_deltas(deltas, neighbors[offset].size() + 64 + random_range(RNG_ROUTER, 0, 100), 1'b0,
                      rng_state[RNG_ENCODE], stream);
        push_stream(stream, lane, tag, ready, 1'b1);
      end
      FAULT_COUNT_LOW: begin
        byte_queue_t decoy;
        encode_list(neighbors[offset], scramble_lists, rng_state[RNG_ENCODE], stream);
        decoy_stream(decoy);
        stream = {stream, decoy};
        push_stream(stream, lane, tag, ready, 1'b1);
      end
      FAULT_ID_HIGH: begin
        ids_to_deltas(neighbors[offset], deltas);
        deltas[fault_position[offset]] = fault_id[offset] - 64'(neighbors[offset][fault_position[offset] - 1]);
        for (int k = fault_position[offset] + 1; k < deltas.size(); k++)
          deltas[k] = 64'(random_range(RNG_ROUTER, 1, 200));
        encode_deltas(deltas, deltas.size(), scramble_lists, rng_state[RNG_ENCODE], stream);
        push_stream(stream, lane, tag, ready, 1'b1);
      end
      default: begin
        if (split_gap[offset] >= 0) begin
          // The last group alone in the last beat, which comes split_gap cycles late
          if (!encode_split_list(neighbors[offset], (neighbors[offset].size() - 1) / 4, stream))
            report_error($sformatf("list of vertex offset %0d cannot be split", offset));
          push_stream(stream, lane, tag, ready, 1'b1);
          beat_ring[lane][(ring_head[lane] + ring_count[lane] - 1) % RING_SIZE].ready = ready + 64'(split_gap[offset]);
        end else begin
          encode_list(neighbors[offset], scramble_lists, rng_state[RNG_ENCODE], stream);
          push_stream(stream, lane, tag, ready, 1'b1);
        end
      end
    endcase

    // List beats whose lane does not exist
    if (tag_fault_in_check > 0 && list_request_count % 16 == 5) begin
      byte_queue_t decoy;
      tag_fault_in_check--;
      decoy_stream(decoy);
      push_stream(decoy, QUEUE_EXTRA, {4'(pass), 5'b0, 3'(random_range(RNG_ROUTER, LANES, 7)), 2'(slot)}, ready, 1'b0);
    end
  endfunction

  // REQUEST SINK
  logic        request_waiting = 1'b0;
  logic [63:0] request_waiting_data = '0;

  function automatic void take_request(logic [63:0] word);
    logic [1:0]  kind;
    logic [3:0]  pass;
    logic [2:0]  lane;
    logic [1:0]  slot;
    logic [31:0] vertex;
    int          offset;
    kind = word[63:62];
    pass = word[61:58];
    lane = word[57:55];
    slot = word[54:53];
    vertex = word[31:0];

    if (!pass_active) begin
      report_error($sformatf("request 0x%016h outside a pass", word));
      return;
    end
    if (pass != 4'(current_pass))
      report_error($sformatf("request 0x%016h carries pass %0d, expected %0d", word, pass, current_pass));

    if (kind == 2'b10) begin
      if (frontier_requested)
        report_error("second frontier request in one pass");
      if (word[57:0] != 0)
        report_error($sformatf("frontier request 0x%016h has nonzero lane, slot or vertex fields", word));
      frontier_requested = 1'b1;
      frontier_request_cycle = core_cycle;
      if (trace_pass)
        $display("%t frontier request of pass %0d", $realtime, current_pass);
      router_frontier(current_pass);
      return;
    end

    if (kind != 2'b01) begin
      report_error($sformatf("request 0x%016h has kind %0b", word, kind));
      return;
    end
    if (!frontier_requested || frontier_beats_accepted < FRONTIER_BEATS)
      report_error($sformatf("list request 0x%016h before the frontier load ended (%0d beats)", word, frontier_beats_accepted));
    if (word[52:32] != 0)
      report_error($sformatf("list request 0x%016h has reserved bits set", word));
    if (int'(lane) >= LANES || int'(slot) >= SLOTS) begin
      report_error($sformatf("list request 0x%016h has lane %0d slot %0d", word, lane, slot));
      return;
    end
    if (vertex - range_base >= RANGE_SIZE) begin
      report_error($sformatf("list request for vertex 0x%08h outside the range at 0x%08h", vertex, range_base));
      return;
    end
    offset = int'(vertex - range_base);
    if (visited_bit(visited_start, offset))
      report_error($sformatf("list request for vertex 0x%08h, visited at the start", vertex));
    if (requested[offset]) begin
      report_error($sformatf("second list request for vertex 0x%08h", vertex));
      return;
    end
    if (open_slot[lane][slot])
      report_error($sformatf("list request 0x%016h reuses lane %0d slot %0d before its list ended", word, lane, slot));

    requested[offset] = 1'b1;
    open_slot[lane][slot] = 1'b1;
    slot_vertex[lane][slot] = offset;
    lane_requests[lane]++;
    list_request_count++;
    router_list(offset, int'(lane), int'(slot), int'(pass));
  endfunction

  always @(posedge core_clk) begin
    if (core_judged) begin
      if (!core_seen_2 && req_valid)
        report_error("req_valid is 1 while the core is in reset");
      if (core_seen_2 && request_waiting && !(req_valid && req_data == request_waiting_data))
        report_error($sformatf("request 0x%016h withdrawn or changed before it was accepted", request_waiting_data));
      if (req_valid && req_ready)
        take_request(req_data);
    end
    request_waiting <= core_judged && core_seen_2 && req_valid && !req_ready;
    request_waiting_data <= req_data;
    req_ready <= req_ready_pct >= 100 || random_chance(RNG_SINKS, req_ready_pct);
  end

  // RESULT SINK
  logic        result_waiting = 1'b0;
  logic [63:0] result_waiting_data = '0;

  function automatic void take_result(logic [63:0] word);
    logic [31:0] vertex;
    logic [31:0] parent;
    int offset;
    bit listed;
    vertex = word[31:0];
    parent = word[63:32];
    if (!pass_active) begin
      report_error($sformatf("result 0x%016h outside a pass", word));
      return;
    end
    if (vertex - range_base >= RANGE_SIZE) begin
      report_error($sformatf("result for vertex 0x%08h outside the range", vertex));
      return;
    end
    offset = int'(vertex - range_base);
    if (visited_bit(visited_start, offset))
      report_error($sformatf("result for vertex 0x%08h, visited at the start", vertex));
    if (!requested[offset])
      report_error($sformatf("result for vertex 0x%08h, never requested", vertex));
    if (reported[offset])
      report_error($sformatf("second result for vertex 0x%08h", vertex));
    if (fault[offset] != FAULT_NONE)
      report_error($sformatf("result for vertex 0x%08h, whose list is malformed", vertex));
    if (parent >= SOURCE_COUNT)
      report_error($sformatf("result 0x%016h has parent outside the sources", word));
    listed = 1'b0;
    foreach (neighbors[offset][i])
      if (neighbors[offset][i] == parent)
        listed = 1'b1;
    if (!listed)
      report_error($sformatf("result 0x%016h: parent is not a neighbor of the vertex", word));
    if (!frontier_bit(64'(parent)))
      report_error($sformatf("result 0x%016h: parent is not in the frontier", word));
    if (expected_parent[offset] >= 0 && parent != 32'(expected_parent[offset]))
      report_error($sformatf("result 0x%016h: parent 0x%05h, expected the first hit 0x%05h", word, parent,
                             expected_parent[offset]));

    reported[offset] = 1'b1;
    reported_before[offset] = 1'b1;
    visited_model[offset >> 6][offset & 63] = 1'b1;
    next_model[offset >> 6][offset & 63] = 1'b1;
    result_count++;
    last_result_cycle = core_cycle;
    result_cycle[offset] = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    if (core_judged) begin
      if (!core_seen_2 && res_valid)
        report_error("res_valid is 1 while the core is in reset");
      if (!core_seen_2 && list_ready)
        report_error("list_ready is 1 while the core is in reset");
      if (core_seen_2 && result_waiting && !(res_valid && res_data == result_waiting_data))
        report_error($sformatf("result 0x%016h withdrawn or changed before it was accepted", result_waiting_data));
      if (res_valid && res_ready)
        take_result(res_data);
      if (cfg_judged && scan_out != 0)
        report_error($sformatf("scan_out is 0x%03h in functional use", scan_out));
    end
    result_waiting <= core_judged && core_seen_2 && res_valid && !res_ready;
    result_waiting_data <= res_data;
    res_ready <= !res_hold_low && (res_ready_pct >= 100 || random_chance(RNG_SINKS, res_ready_pct));
  end

  // CONTROL PORT MONITOR
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic        master_write = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_judged) begin
      if (!csr_ack && csr_rdata != 0)
        report_error($sformatf("csr_rdata is 0x%08h while csr_ack is 0", csr_rdata));
      if (!cfg_seen_2 && csr_ack)
        report_error("csr_ack is 1 while the control port is in reset");
      if (cfg_seen_2 && csr_ack && !ack_before && !req_before)
        report_error("csr_ack rose with no request");
      if (cfg_seen_2 && !csr_ack && ack_before && req_before)
        report_error("csr_ack fell while csr_req was still 1");
      if (cfg_seen_2 && csr_ack && ack_before && csr_rdata != rdata_before)
        report_error("csr_rdata changed while csr_ack was 1");
      if (csr_ack && master_write && csr_rdata != 0)
        report_error($sformatf("csr_rdata is 0x%08h after a write", csr_rdata));
    end
    ack_before <= csr_ack;
    req_before <= csr_req;
    rdata_before <= csr_rdata;
  end

  // CONTROL MASTER
  // Software on the control clock: 4-phase, random address and data lines while idle.
  // A control reset resets the master too, so an access in flight is abandoned.
  longint unsigned csr_req_cycle = 0;
  longint unsigned csr_done_cycle = 0;
  int              csr_access_cycles = 0;
  int              csr_linger = 0;

  // Control lines are driven and sampled a little after the edge, because a process
  // started from an initial block writes them at once rather than after the edge.
  task automatic cfg_tick();
    @(posedge cfg_clk);
    #0.2;
  endtask

  task automatic csr_idle_lines();
    csr_write = 1'(random_word(RNG_CSR));
    csr_addr = 8'(random_word(RNG_CSR));
    csr_wdata = random_word(RNG_CSR);
  endtask

  // Every access runs in this one process. Verilator copies a task with timing
  // controls into each call site, and a few hundred copies of the full access made
  // the C++ build take half an hour.
  bit              call_pending = 1'b0;
  bit              call_write = 1'b0;
  logic [7:0]      call_address = '0;
  logic [31:0]     call_data = '0;
  logic [31:0]     reply_data = '0;
  bit              reply_abandoned = 1'b0;
  event            call_finished;

  initial begin : control_master
    forever begin
      int waited;
      longint unsigned first_cycle;
      cfg_tick();
      if (call_pending) begin
        reply_abandoned = 1'b0;
        reply_data = '0;
        while (!cfg_rst_n)
          cfg_tick();
        csr_req = 1'b1;
        csr_write = call_write;
        csr_addr = call_address;
        csr_wdata = call_write ? call_data : random_word(RNG_CSR);
        master_write = call_write;
        first_cycle = cfg_cycle;
        csr_req_cycle = core_cycle;

        waited = 0;
        forever begin
          cfg_tick();
          if (!cfg_rst_n) begin
            reply_abandoned = 1'b1;
            break;
          end
          if (csr_ack) begin
            reply_data = csr_rdata;
            break;
          end
          waited++;
          if (waited > 400) begin
            report_error($sformatf("no csr_ack for access to 0x%02h", call_address));
            $display("BENCH FAIL: control port hung");
            $finish;
          end
        end

        if (!reply_abandoned) begin
          repeat (csr_linger)
            cfg_tick();
          csr_req = 1'b0;
          csr_idle_lines();
          waited = 0;
          forever begin
            cfg_tick();
            if (!cfg_rst_n) begin
              reply_abandoned = 1'b1;
              break;
            end
            if (!csr_ack)
              break;
            waited++;
            if (waited > 400) begin
              report_error($sformatf("csr_ack stuck at 1 after access to 0x%02h", call_address));
              $display("BENCH FAIL: control port hung");
              $finish;
            end
          end
        end

        // The next access waits for the release at its start, so that it can start in the
        // first control cycle after the reset
        if (reply_abandoned) begin
          csr_req = 1'b0;
          csr_idle_lines();
          if (!cfg_reset_expected)
            report_error($sformatf("access to 0x%02h abandoned by an unexpected control reset", call_address));
        end
        master_write = 1'b0;
        csr_access_cycles = int'(cfg_cycle - first_cycle);
        csr_done_cycle = core_cycle;
        call_pending = 1'b0;
        ->call_finished;
      end
    end
  end

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit abandoned);
    call_write = write;
    call_address = address;
    call_data = data;
    call_pending = 1'b1;
    @(call_finished);
    rdata = reply_data;
    abandoned = reply_abandoned;
  endtask

  task automatic csr_write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit abandoned;
    csr_access(1'b1, address, data, rdata, abandoned);
  endtask

  task automatic csr_read_reg(input logic [7:0] address, output logic [31:0] data);
    bit abandoned;
    csr_access(1'b0, address, 32'h0, data, abandoned);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read_reg(address, data);
    check_equal(what, data, expected);
  endtask

  // BITMAP WINDOW
  task automatic bitmap_write_body(input bit select, input int index, input logic [63:0] word);
    csr_write_reg(ADDR_BITMAP_INDEX, {23'b0, select, 2'b0, 6'(index)});
    csr_write_reg(ADDR_BITMAP_LO, word[31:0]);
    csr_write_reg(ADDR_BITMAP_HI, word[63:32]);
  endtask

  task automatic bitmap_read_body(input bit select, input int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    csr_write_reg(ADDR_BITMAP_INDEX, {23'b0, select, 2'b0, 6'(index)});
    csr_read_reg(ADDR_BITMAP_LO, low);
    csr_read_reg(ADDR_BITMAP_HI, high);
    word = {high, low};
  endtask

  // Writes every word of the visited target that the block may not hold yet
  task automatic load_bitmap_body();
    for (int w = 0; w < 64; w++)
      if (!bitmap_known || visited_model[w] != visited_target[w]) begin
        bitmap_write_body(1'b0, w, visited_target[w]);
        visited_model[w] = visited_target[w];
      end
    bitmap_known = 1'b1;
    csr_write_reg(ADDR_CONTROL, 32'h100);
  endtask

  task automatic check_bitmaps(input bit every_word);
    bit chosen [64];
    foreach (chosen[w])
      chosen[w] = every_word || visited_start[w] != '1 || visited_model[w] != visited_start[w];
    repeat (4)
      chosen[random_range(RNG_TEST, 0, 63)] = 1'b1;
    for (int w = 0; w < 64; w++)
      if (chosen[w]) begin
        logic [63:0] word;
        bitmap_read_body(1'b0, w, word);
        check_equal($sformatf("visited word %0d", w), word, visited_model[w]);
        bitmap_read_body(1'b1, w, word);
        check_equal($sformatf("next-frontier word %0d", w), word, next_model[w]);
      end
  endtask

  // GRAPH SET-UP
  function automatic void clear_graph();
    for (int v = 0; v < RANGE_SIZE; v++) begin
      neighbors[v] = {};
      list_made[v] = 1'b0;
      fault[v] = FAULT_NONE;
      fault_position[v] = 0;
      fault_id[v] = 0;
      frontier_neighbor[v] = 1'b0;
      reported_before[v] = 1'b0;
      result_cycle[v] = 0;
      vertex_stage[v] = -1;
      expected_parent[v] = -1;
      probes_min[v] = -1;
      probes_max[v] = -1;
      split_gap[v] = -1;
    end
  endfunction

  // Density 1 in 2^shift, from an AND of random words
  function automatic void make_frontier(int shift, bit avoid_old);
    for (int w = 0; w < RANGE_SIZE; w++) begin
      logic [63:0] word;
      word = '1;
      for (int k = 0; k < shift; k++)
        word = word & random_long(RNG_GRAPH);
      frontier[w] = avoid_old ? (word & ~frontier[w]) : word;
    end
  endfunction

  // Marks unvisited vertices in the target bitmap, within a few words when asked
  function automatic void choose_unvisited(int count, int words);
    int word_list [$];
    int placed;
    word_list = {};
    if (words >= 64)
      for (int w = 0; w < 64; w++)
        word_list.push_back(w);
    else
      while (word_list.size() < words) begin
        int w;
        bit seen;
        w = random_range(RNG_GRAPH, 0, 63);
        seen = 1'b0;
        foreach (word_list[i])
          if (word_list[i] == w)
            seen = 1'b1;
        if (!seen)
          word_list.push_back(w);
      end
    placed = 0;
    while (placed < count) begin
      int offset;
      offset = 64 * word_list[random_range(RNG_GRAPH, 0, word_list.size() - 1)] + random_range(RNG_GRAPH, 0, 63);
      if (visited_target[offset >> 6][offset & 63]) begin
        visited_target[offset >> 6][offset & 63] = 1'b0;
        placed++;
      end
    end
  endfunction

  function automatic void make_lists(int low, int high);
    for (int v = 0; v < RANGE_SIZE; v++)
      if (!visited_target[v >> 6][v & 63] && !list_made[v])
        make_random_list(v, random_range(RNG_GRAPH, low, high));
  endfunction

  function automatic void update_frontier_neighbors();
    for (int v = 0; v < RANGE_SIZE; v++) begin
      frontier_neighbor[v] = 1'b0;
      foreach (neighbors[v][i])
        if (frontier_bit(neighbors[v][i]))
          frontier_neighbor[v] = 1'b1;
    end
  endfunction

  // Plants a malformed list on an unvisited vertex, with no frontier neighbor
  function automatic void plant_fault(int kind);
    int offset;
    do
      offset = random_range(RNG_GRAPH, 0, RANGE_SIZE - 1);
    while (visited_target[offset >> 6][offset & 63] || fault[offset] != FAULT_NONE);
    do
      make_random_list(offset, random_range(RNG_GRAPH, 24, 72));
    while (neighbors[offset].size() == 0 || has_frontier_id(neighbors[offset]));
    fault[offset] = kind;
    if (kind == FAULT_ID_HIGH) begin
      fault_position[offset] = random_range(RNG_GRAPH, 1, neighbors[offset].size() / 2);
      // Exactly 2^18, or 2^18 plus a frontier source, so a block that drops bit 18 reports it
      if (random_chance(RNG_GRAPH, 50))
        fault_id[offset] = 64'(SOURCE_COUNT);
      else
        fault_id[offset] = 64'(SOURCE_COUNT) + 64'(first_frontier_id());
    end
  endfunction

  function automatic void remove_frontier_ids(int offset);
    id_queue_t ids;
    ids = {};
    foreach (neighbors[offset][i])
      if (!frontier_bit(neighbors[offset][i]))
        ids.push_back(neighbors[offset][i]);
    neighbors[offset] = ids;
  endfunction

  function automatic bit has_frontier_id(id_queue_t ids);
    foreach (ids[i])
      if (frontier_bit(ids[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_frontier_id();
    for (int w = 0; w < RANGE_SIZE; w++)
      for (int b = 0; b < 64; b++)
        if (frontier[w][b])
          return 64 * w + b;
    return 0;
  endfunction

  // QUEUE-FULL LISTS
  // Every list falls in the same four banks. A lane keeps one port per bank that it holds,
  // so each lane fills four ports, and every bank is wanted by all four lanes at once.
  int queue_banks [16];
  int queue_bank_count = 4;
  int id_uses [int unsigned];

  function automatic void choose_queue_banks();
    for (int i = 0; i < queue_bank_count; i++) begin
      bit taken;
      do begin
        queue_banks[i] = random_range(RNG_GRAPH, 0, 15);
        taken = 1'b0;
        for (int j = 0; j < i; j++)
          if (queue_banks[j] == queue_banks[i])
            taken = 1'b1;
      end while (taken);
    end
  endfunction

  function automatic void set_frontier_bit(int unsigned id);
    frontier[id >> 6][id & 63] = 1'b1;
  endfunction

  // Sources in the chosen banks, none of them in the frontier
  function automatic void make_queue_list(int offset, int count);
    id_queue_t ids;
    bit taken [int unsigned];
    ids = {};
    while (ids.size() < count) begin
      int unsigned candidate;
      candidate = 32'((random_range(RNG_GRAPH, 0, 255) << 10)
                      | (queue_banks[random_range(RNG_GRAPH, 0, queue_bank_count - 1)] << 6)
                      | random_range(RNG_GRAPH, 0, 63));
      if (!frontier_bit(candidate) && !taken.exists(candidate)) begin
        taken[candidate] = 1'b1;
        ids.push_back(candidate);
      end
    end
    ids.sort();
    foreach (ids[i])
      id_uses[ids[i]] = id_uses.exists(ids[i]) ? id_uses[ids[i]] + 1 : 1;
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
    probes_min[offset] = count;
    probes_max[offset] = count;
  endfunction

  // The source at position becomes the only frontier neighbor of the vertex. When another
  // list holds that source too, the nearest one in the given direction that no other list
  // holds is taken instead.
  function automatic void plant_parent(int offset, int position, int direction);
    int size;
    size = neighbors[offset].size();
    for (int k = 0; k < size; k++) begin
      int unsigned id;
      id = neighbors[offset][(position + direction * k + size) % size];
      if (id_uses[id] == 1) begin
        set_frontier_bit(id);
        expected_parent[offset] = int'(id);
        probes_min[offset] = 1;
        return;
      end
    end
  endfunction

  // Without hits a vertex has one neighbor, in the frontier, or none in the frontier, so
  // no probe is dropped and PROBE_COUNT is exact. With hits most lists are long and hit
  // early, late, in the middle or at their last neighbor while the rest waits in the ports.
  function automatic void make_queue_lists(bit hits);
    int kind [RANGE_SIZE];
    id_uses.delete();
    for (int v = 0; v < RANGE_SIZE; v++) begin
      kind[v] = -1;
      if (!visited_target[v >> 6][v & 63] && !list_made[v]) begin
        int count;
        kind[v] = random_range(RNG_GRAPH, 0, 19);
        if (!hits)
          count = kind[v] < 5 ? 1 : kind[v] < 7 ? 0 : random_range(RNG_GRAPH, 64, 160);
        else
          count = kind[v] < 18 ? random_range(RNG_GRAPH, 64, 160) : random_range(RNG_GRAPH, 1, 6);
        make_queue_list(v, count);
      end
    end

    for (int v = 0; v < RANGE_SIZE; v++) begin
      int size;
      size = neighbors[v].size();
      if (kind[v] < 0)
        continue;
      if (!hits && kind[v] < 5)
        plant_parent(v, 0, 1);
      else if (hits && kind[v] >= 8 && kind[v] < 14)
        plant_parent(v, random_range(RNG_GRAPH, 0, 11), 1);
      else if (hits && (kind[v] == 14 || kind[v] == 15 || kind[v] == 18))
        plant_parent(v, size - 1, -1);
      else if (hits && (kind[v] == 16 || kind[v] == 17))
        plant_parent(v, size / 2, 1);
    end
  endfunction

  // The neighbors of whole lists without a parent, less the probes granted so far, give a
  // floor on the neighbors that the block holds and has not granted. Two cycles of lag in
  // the count at sixteen probes a cycle are taken off.
  longint unsigned point_delivered = 0;
  logic [31:0]     point_probes = '0;

  function automatic int waiting_probes();
    longint signed waiting;
    waiting = longint'(point_delivered) - longint'(point_probes) - 32;
    return waiting > 0 ? int'(waiting) : 0;
  endfunction

  // CORNER LISTS
  // Lists that the block takes one at a time, each spaced from the last. List k uses rows
  // 16k to 16k + 15, so no source is shared between lists.
  function automatic int unsigned source_id(int row, int bank, int bit_index);
    return 32'((row << 10) | (bank << 6) | bit_index);
  endfunction

  function automatic void make_corner_list(int offset, int k);
    id_queue_t ids;
    int banks [16];
    int row;
    int first_hit;
    int gaps [6];
    gaps = '{0, 1, 2, 4, 8, 24};
    foreach (banks[i])
      banks[i] = i;
    for (int i = 15; i > 0; i--) begin
      int other;
      int swap;
      other = random_range(RNG_GRAPH, 0, i);
      swap = banks[i];
      banks[i] = banks[other];
      banks[other] = swap;
    end
    row = 16 * k;
    ids = {};
    first_hit = -1;

    case (k)
      // Only frontier neighbor last, pushed with the list end into an empty port
      0, 1, 2: begin
        for (int i = 0; i < (k == 0 ? 0 : k == 1 ? 1 : 3); i++)
          ids.push_back(source_id(row + i, banks[i], random_range(RNG_GRAPH, 0, 63)));
        ids.push_back(source_id(row + 8, banks[8], random_range(RNG_GRAPH, 0, 63)));
        first_hit = ids.size() - 1;
        probes_min[offset] = ids.size();
        probes_max[offset] = ids.size();
      end

      // The same alone in a last beat that comes late, after the other probes have left the
      // ports. Its bank is that of the neighbor before it in every other list.
      3, 4, 5, 6, 7, 8: begin
        for (int i = 0; i < 8; i++)
          ids.push_back(source_id(row + i, banks[i], random_range(RNG_GRAPH, 0, 63)));
        ids.push_back(source_id(row + 8, k % 2 == 1 ? banks[7] : banks[8], random_range(RNG_GRAPH, 0, 63)));
        first_hit = 8;
        split_gap[offset] = gaps[k - 3];
        probes_min[offset] = 9;
        probes_max[offset] = 9;
      end

      // Two frontier neighbors in one bank, granted one after the other
      9, 10: begin
        ids.push_back(source_id(row + 8, banks[0], random_range(RNG_GRAPH, 0, 63)));
        ids.push_back(source_id(row + 9, banks[0], random_range(RNG_GRAPH, 0, 63)));
        set_frontier_bit(ids[1]);
        first_hit = 0;
        probes_min[offset] = 2;
        probes_max[offset] = 2;
      end

      // Two frontier neighbors ending one group and starting the next
      11, 12: begin
        for (int i = 0; i < 3; i++)
          ids.push_back(source_id(row + i, banks[i], random_range(RNG_GRAPH, 0, 63)));
        ids.push_back(source_id(row + 8, banks[3], random_range(RNG_GRAPH, 0, 63)));
        ids.push_back(source_id(row + 9, banks[4], random_range(RNG_GRAPH, 0, 63)));
        set_frontier_bit(ids[4]);
        first_hit = 3;
        probes_min[offset] = 5;
        probes_max[offset] = 5;
      end

      // Eight frontier neighbors in one bank. Grants come one a cycle from the first, whose
      // hit is merged three cycles later, and none comes after the cycle after the hit.
      13, 14: begin
        for (int i = 0; i < 8; i++) begin
          ids.push_back(source_id(row + 8 + i, banks[0], random_range(RNG_GRAPH, 0, 63)));
          set_frontier_bit(ids[i]);
        end
        first_hit = 0;
        probes_min[offset] = 2;
        probes_max[offset] = 5;
      end

      default: begin
        for (int i = 0; i < 7; i++)
          ids.push_back(source_id(row + i, banks[i], random_range(RNG_GRAPH, 0, 63)));
        probes_min[offset] = 7;
        probes_max[offset] = 7;
      end
    endcase

    if (first_hit >= 0) begin
      set_frontier_bit(ids[first_hit]);
      expected_parent[offset] = int'(ids[first_hit]);
    end
    neighbors[offset] = ids;
    list_made[offset] = 1'b1;
  endfunction

  // PROBE FIGURES
  function automatic void check_probe_figures(string phase, int peak);
    longint unsigned low;
    longint unsigned high;
    low = 0;
    high = 0;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (requested[v]) begin
        if (probes_min[v] < 0)
          report_error($sformatf("%s: vertex offset %0d has no probe bounds", phase, v));
        low += 64'(probes_min[v]);
        high += 64'(probes_max[v]);
      end
    $display("bench: %s: PROBE_COUNT %0d, expected %0d to %0d, PEAK_PROBES %0d", phase, figure_probes, low, high,
             figure_peak);
    if (64'(figure_probes) < low || 64'(figure_probes) > high)
      report_error($sformatf("%s: PROBE_COUNT %0d, expected %0d to %0d", phase, figure_probes, low, high));
    check_equal($sformatf("%s: PEAK_PROBES", phase), figure_peak, peak);
  endfunction

  // Four banks can take four probes a cycle. Held neighbors beyond what the windows, push
  // registers and ports can hold show that the ports were kept full. A hit empties the
  // vertex's ports until the window refills them, so passes with hits get a lower floor.
  localparam int QUEUE_RATE_MIN = 3800;
  localparam int QUEUE_RATE_HITS_MIN = 3600;
  localparam int HELD_MIN = LANES * 12 + 4 * LANES + 4 * LANES * 3;

  function automatic int queue_rate(longint unsigned probes, longint unsigned cycles);
    return cycles > 0 ? int'((1000 * probes) / cycles) : 0;
  endfunction

  function automatic void check_queue_pass(string phase, bit exact);
    int rate;
    string banks;
    rate = queue_rate(64'(rate_probes), 64'(rate_cycles));
    banks = "";
    for (int i = 0; i < queue_bank_count; i++)
      banks = {banks, $sformatf(" %0d", queue_banks[i])};
    $display("bench: %s: banks%s, lists per lane %0d %0d %0d %0d", phase, banks,
             lane_requests[0], lane_requests[1], lane_requests[2], lane_requests[3]);
    $display("bench: %s: %0d probes in %0d cycles, %0d per 1,000 cycles", phase, rate_probes, rate_cycles, rate);
    if (rate < (exact ? QUEUE_RATE_MIN : QUEUE_RATE_HITS_MIN))
      report_error($sformatf("%s: %0d probes per 1,000 cycles, so the %0d banks were not kept busy", phase, rate,
                             queue_bank_count));

    // Neighbors dropped after a hit would count as held, so the floor needs passes without hits
    if (exact) begin
      $display("bench: %s: at least %0d neighbors held at the end of the window", phase, waiting_probes());
      if (waiting_probes() < HELD_MIN)
        report_error($sformatf("%s: only %0d neighbors held, so the ports were not kept full", phase, waiting_probes()));
    end
    check_probe_figures(phase, queue_bank_count);
  endfunction

  // PASS CONTROL
  function automatic void open_pass(int pass);
    pass_active = 1'b1;
    current_pass = pass;
    frontier_requested = 1'b0;
    frontier_beats_accepted = 0;
    list_request_count = 0;
    result_count = 0;
    foreach (requested[v]) begin
      requested[v] = 1'b0;
      reported[v] = 1'b0;
    end
    foreach (open_slot[l, s]) begin
      open_slot[l][s] = 1'b0;
      slot_vertex[l][s] = 0;
    end
    foreach (lane_requests[l])
      lane_requests[l] = 0;
    foreach (list_start_cycle[v])
      list_start_cycle[v] = 0;
    delivered_unparented = 0;
    visited_start = visited_model;
    foreach (next_model[w])
      next_model[w] = '0;
    start_cycle = core_cycle;
    load_end_cycle = 0;
    last_result_cycle = 0;
  endfunction

  // Core reset seen: the pass is gone and the bitmaps can no longer be predicted
  function automatic void abort_pass();
    pass_active = 1'b0;
    bitmap_known = 1'b0;
    foreach (open_slot[l, s])
      open_slot[l][s] = 1'b0;
    if (stale_hold) begin
      int keep;
      keep = ring_count[QUEUE_FRONTIER] / 2;
      while (ring_count[QUEUE_FRONTIER] > keep)
        stale_beats.push_front(queue_pop_back(QUEUE_FRONTIER));
    end
  endfunction

  task automatic start_pass_body(input int pass);
    logic [31:0] status;
    open_pass(pass);
    csr_write_reg(ADDR_CONTROL, {24'b0, 4'(pass), 4'b0001});
    csr_read_reg(ADDR_STATUS, status);
    check_equal("STATUS after a start", status, {20'b0, 4'(pass), 2'b0, 2'd1, 1'b0, 1'b1, 1'b0, 1'b1});
  endtask

  longint unsigned done_cycle = 0;
  bit              measure_rate = 1'b0;
  int              rate_probes = 0;
  int              rate_cycles = 0;
  int              rate_first_requests = 0;  // start of the window, an eighth of the requests when 0

  task automatic read_rate_point(output logic [31:0] probes, output logic [31:0] snapshot, output longint unsigned seen);
    point_delivered = delivered_unparented;
    csr_read_reg(ADDR_PROBE_COUNT, probes);
    point_probes = probes;
    seen = csr_done_cycle;
    csr_read_reg(ADDR_CYCLE_SNAPSHOT, snapshot);
  endtask

  task automatic wait_pass_done_body(input longint unsigned limit);
    logic [31:0] status;
    int phase_before;
    int stage;
    logic [31:0] probes [2];
    logic [31:0] snapshot [2];
    longint unsigned seen [2];
    phase_before = 1;
    stage = 0;
    forever begin
      int phase;
      csr_read_reg(ADDR_STATUS, status);
      phase = int'(status[5:4]);
      if (trace_pass && phase != phase_before)
        $display("%t STATUS 0x%08h, %0d list requests, %0d results", $realtime, status, list_request_count, result_count);
      if (status[1]) begin
        done_cycle = core_cycle;
        check_equal("STATUS at the end of the pass", status, {20'b0, 4'(current_pass), 8'b0000_0110});
        break;
      end
      check_equal("STATUS during the pass", status & ~32'h30, {20'b0, 4'(current_pass), 8'b0000_0101});
      if (phase == 0 || phase < phase_before)
        report_error($sformatf("STATUS phase went from %0d to %0d", phase_before, phase));
      if (phase >= 2 && frontier_beats_accepted < FRONTIER_BEATS)
        report_error($sformatf("STATUS shows the check phase after %0d frontier beats", frontier_beats_accepted));
      phase_before = phase;

      // Steady-state window between an eighth and three quarters of the requests
      if (measure_rate && stage < 2 && list_request_count >= (stage == 1 ? 3 * expected_requests() / 4 :
                                                               rate_first_requests > 0 ? rate_first_requests :
                                                               expected_requests() / 8)) begin
        read_rate_point(probes[stage], snapshot[stage], seen[stage]);
        stage++;
        if (stage == 2) begin
          longint unsigned window;
          window = 64'(snapshot[1] - snapshot[0]);
          rate_probes = int'(probes[1] - probes[0]);
          rate_cycles = int'(window);
          if (window == 0 || probes[1] < probes[0])
            report_error("PROBE_COUNT or CYCLE_SNAPSHOT did not advance over the window");
          else if (64'(rate_probes) > 16 * window)
            report_error($sformatf("%0d probes in %0d cycles", rate_probes, window));
          if (window + 16 < seen[1] - seen[0] || window > seen[1] - seen[0] + 16)
            report_error($sformatf("CYCLE_SNAPSHOT window %0d against %0d bench cycles", window, seen[1] - seen[0]));
        end
      end

      // PROBE_COUNT in the gap after each spaced list
      if (list_counts)
        for (int k = 0; k < SPACED_MAX && k < list_request_count; k++)
          if (!count_read[k] && list_start_cycle[spaced_vertex[k]] != 0
              && core_cycle >= list_start_cycle[spaced_vertex[k]] + 80) begin
            count_asked[k] = core_cycle;
            csr_read_reg(ADDR_PROBE_COUNT, count_value[k]);
            count_done[k] = csr_done_cycle;
            count_read[k] = 1'b1;
          end

      // Two points inside each long list of the rate pass
      if (list_rates)
        for (int r = 0; r < RATE_LISTS; r++) begin
          longint unsigned seen_point;
          if (rate_stage[r] == 0 && list_start_cycle[rate_vertex[r]] != 0
              && core_cycle >= list_start_cycle[rate_vertex[r]] + 100) begin
            read_rate_point(list_rate_probes[r][0], list_rate_snapshot[r][0], seen_point);
            rate_mark[r] = core_cycle;
            rate_stage[r] = 1;
          end else if (rate_stage[r] == 1 && core_cycle >= rate_mark[r] + 200) begin
            read_rate_point(list_rate_probes[r][1], list_rate_snapshot[r][1], seen_point);
            rate_stage[r] = 2;
          end
        end

      if (core_cycle - start_cycle > limit) begin
        report_error($sformatf("pass %0d not done after %0d cycles", current_pass, limit));
        $display("BENCH FAIL: pass hung");
        $finish;
      end
      repeat (random_range(RNG_TEST, 0, 6))
        @(posedge cfg_clk);
    end
  endtask

  function automatic int expected_requests();
    int count;
    count = 0;
    foreach (visited_start[w])
      count += $countones(~visited_start[w]);
    return count;
  endfunction

  int figure_peak = 0;
  logic [31:0] figure_probes = '0;

  task automatic finish_pass_body(input logic [31:0] expected_error, input bit every_word);
    logic [31:0] value;
    logic [31:0] probes;
    logic [31:0] cycles;
    longint unsigned probe_low;
    longint unsigned probe_high;
    pass_active = 1'b0;
    $display("bench: pass %0d done, %0d of %0d vertices requested, %0d reported, %0d cycles from start to done",
             current_pass, list_request_count, expected_requests(), result_count, done_cycle - start_cycle);

    probe_low = 0;
    probe_high = 0;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (!visited_bit(visited_start, v)) begin
        if (!requested[v])
          report_error($sformatf("vertex 0x%08h unvisited but never requested", range_base + 32'(v)));
        else if (fault[v] == FAULT_NONE && frontier_neighbor[v] && !reported[v])
          report_error($sformatf("vertex 0x%08h has a frontier neighbor but was not reported", range_base + 32'(v)));
        probe_high += 64'(neighbors[v].size());
        probe_low += reported[v] ? 1 : 64'(neighbors[v].size());
      end

    csr_expect(ADDR_FOUND_COUNT, 32'(result_count), "FOUND_COUNT");
    csr_expect(ADDR_REQUEST_COUNT, 32'(list_request_count), "REQUEST_COUNT");
    csr_expect(ADDR_ERROR, expected_error, "ERROR");

    csr_read_reg(ADDR_CYCLE_COUNT, cycles);
    csr_expect(ADDR_CYCLE_COUNT, cycles, "CYCLE_COUNT after the pass (stopped)");
    if (64'(cycles) + 4 < (result_count > 0 ? last_result_cycle : load_end_cycle) - frontier_request_cycle)
      report_error($sformatf("CYCLE_COUNT %0d is shorter than the pass", cycles));
    if (64'(cycles) > done_cycle - start_cycle)
      report_error($sformatf("CYCLE_COUNT %0d is longer than the pass (%0d)", cycles, done_cycle - start_cycle));

    csr_read_reg(ADDR_PROBE_COUNT, probes);
    figure_probes = probes;
    csr_expect(ADDR_CYCLE_SNAPSHOT, cycles, "CYCLE_SNAPSHOT after the pass");
    if (!lists_malformed && (64'(probes) < probe_low || 64'(probes) > probe_high))
      report_error($sformatf("PROBE_COUNT %0d outside %0d to %0d", probes, probe_low, probe_high));
    csr_read_reg(ADDR_PEAK_PROBES, value);
    figure_peak = int'(value);
    if (value > 16 || (probes > 0 && (value == 0 || 64'(value) * 64'(cycles) < 64'(probes))))
      report_error($sformatf("PEAK_PROBES %0d with %0d probes in %0d cycles", value, probes, cycles));

    check_bitmaps(every_word);
    csr_expect(ADDR_STATUS, {20'b0, 4'(current_pass), 8'b0000_0110}, "STATUS after the read-back");
  endtask

  task automatic run_pass(input int pass, input logic [31:0] expected_error, input bit every_word,
                          input longint unsigned limit);
    update_frontier_neighbors();
    start_pass(pass);
    wait_pass_done(limit);
    finish_pass(expected_error, every_word);
  endtask

  // RESETS
  real core_reset_min_ns;
  real cfg_reset_min_ns;

  task automatic wait_core_offset(input real fraction);
    @(posedge core_clk);
    #(period_ns * fraction);
  endtask

  // Asserts the core reset a little after a core edge, aborts the pass once the
  // bench's synchronizer copy has seen it, and releases it after hold_ns
  task automatic core_reset_pulse(input real hold_ns);
    wait_core_offset(0.3);
    core_rst_n = 1'b0;
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  always @(negedge core_seen_2)
    if (core_judged)
      abort_pass();

  task automatic cfg_reset_pulse(input real hold_ns);
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    #(hold_ns);
    cfg_rst_n = 1'b1;
  endtask

  // Both resets at their minimum lengths. A positive lead asserts the core reset first.
  task automatic both_resets_pulse(input real lead_ns);
    fork
      begin
        if (lead_ns < 0.0)
          #(-lead_ns);
        core_rst_n = 1'b0;
        #(core_reset_min_ns);
        core_rst_n = 1'b1;
      end
      begin
        if (lead_ns > 0.0)
          #(lead_ns);
        cfg_rst_n = 1'b0;
        #(cfg_reset_min_ns);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // First read after a core reset: it may start before the control side has seen
  // the release, in which case it must come back aborted with zero data
  task automatic read_after_core_reset_body(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] bridge;
    for (int attempt = 0; attempt < 4; attempt++) begin
      csr_read_reg(address, value);
      csr_read_reg(ADDR_BRIDGE, bridge);
      if (bridge[1])
        report_error("BRIDGE.core_reset is 1 after the core reset ended");
      if (!bridge[0])
        return;
      if (value != 0)
        report_error($sformatf("aborted read of 0x%02h returned 0x%08h", address, value));
      csr_write_reg(ADDR_BRIDGE, 32'h1);
    end
    report_error("control accesses still aborted after the core reset ended");
  endtask

  task automatic power_on();
    beat_t beat;
    logic [31:0] value;
    // Stale traffic waiting at the list port from the start
    for (int i = 0; i < 3; i++) begin
      beat.ready = 0;
      beat.data = {random_long(RNG_ROUTER), random_long(RNG_ROUTER), random_long(RNG_ROUTER), random_long(RNG_ROUTER)};
      beat.tag = {4'd9, 10'(random_word(RNG_ROUTER))};
      beat.kind = (i != 1);
      beat.last = 1'b1;
      beat.closes = 1'b0;
      queue_push(QUEUE_EXTRA, beat);
    end

    // Both resets start low and end at their minimum lengths, away from the clock edges. The
    // first access starts in the first control cycle after the core reset ends.
    fork
      begin
        #(core_reset_min_ns - 0.2 * period_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(cfg_reset_min_ns);
        cfg_rst_n = 1'b1;
      end
    join
    read_after_core_reset(ADDR_ID, value);
    check_equal("ID in the first access after power-on", value, ID_VALUE);
  endtask

  task automatic check_reset_values_body();
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
    csr_expect(ADDR_RANGE_BASE, 32'h0, "RANGE_BASE after reset");
    csr_expect(ADDR_BITMAP_INDEX, 32'h0, "BITMAP_INDEX after reset");
    csr_expect(ADDR_PROBE_COUNT, 32'h0, "PROBE_COUNT after reset");
    csr_expect(ADDR_CYCLE_SNAPSHOT, 32'h0, "CYCLE_SNAPSHOT after reset");
    csr_expect(ADDR_CYCLE_COUNT, 32'h0, "CYCLE_COUNT after reset");
    csr_expect(ADDR_PEAK_PROBES, 32'h0, "PEAK_PROBES after reset");
    csr_expect(ADDR_FOUND_COUNT, 32'h0, "FOUND_COUNT after reset");
    csr_expect(ADDR_REQUEST_COUNT, 32'h0, "REQUEST_COUNT after reset");
  endtask

  // PROCEDURE SERVER
  // Longer procedures run in a process of their own too, to keep the build short
  localparam int DO_BITMAP_WRITE = 0;
  localparam int DO_BITMAP_READ = 1;
  localparam int DO_LOAD_BITMAP = 2;
  localparam int DO_START_PASS = 3;
  localparam int DO_WAIT_DONE = 4;
  localparam int DO_FINISH_PASS = 5;
  localparam int DO_READ_AFTER_RESET = 6;
  localparam int DO_RESET_VALUES = 7;

  bit              procedure_pending = 1'b0;
  int              procedure_code = 0;
  int              argument_pass = 0;
  longint unsigned argument_limit = 0;
  logic [31:0]     argument_error = '0;
  bit              argument_flag = 1'b0;
  bit              argument_select = 1'b0;
  int              argument_index = 0;
  logic [63:0]     argument_word = '0;
  logic [7:0]      argument_address = '0;
  logic [63:0]     result_word = '0;
  logic [31:0]     result_value = '0;
  event            procedure_finished;

  initial begin : procedure_server
    forever begin
      wait (procedure_pending);
      case (procedure_code)
        DO_BITMAP_WRITE:     bitmap_write_body(argument_select, argument_index, argument_word);
        DO_BITMAP_READ:      bitmap_read_body(argument_select, argument_index, result_word);
        DO_LOAD_BITMAP:      load_bitmap_body();
        DO_START_PASS:       start_pass_body(argument_pass);
        DO_WAIT_DONE:        wait_pass_done_body(argument_limit);
        DO_FINISH_PASS:      finish_pass_body(argument_error, argument_flag);
        DO_READ_AFTER_RESET: read_after_core_reset_body(argument_address, result_value);
        default:             check_reset_values_body();
      endcase
      procedure_pending = 1'b0;
      ->procedure_finished;
    end
  end

  task automatic call_procedure(input int code);
    procedure_code = code;
    procedure_pending = 1'b1;
    @(procedure_finished);
  endtask

  task automatic bitmap_write(input bit select, input int index, input logic [63:0] word);
    argument_select = select;
    argument_index = index;
    argument_word = word;
    call_procedure(DO_BITMAP_WRITE);
  endtask

  task automatic bitmap_read(input bit select, input int index, output logic [63:0] word);
    argument_select = select;
    argument_index = index;
    call_procedure(DO_BITMAP_READ);
    word = result_word;
  endtask

  task automatic load_bitmap();
    call_procedure(DO_LOAD_BITMAP);
  endtask

  task automatic start_pass(input int pass);
    argument_pass = pass;
    call_procedure(DO_START_PASS);
  endtask

  task automatic wait_pass_done(input longint unsigned limit);
    argument_limit = limit;
    call_procedure(DO_WAIT_DONE);
  endtask

  task automatic finish_pass(input logic [31:0] expected_error, input bit every_word);
    argument_error = expected_error;
    argument_flag = every_word;
    call_procedure(DO_FINISH_PASS);
  endtask

  task automatic read_after_core_reset(input logic [7:0] address, output logic [31:0] value);
    argument_address = address;
    call_procedure(DO_READ_AFTER_RESET);
    value = result_value;
  endtask

  task automatic check_reset_values();
    call_procedure(DO_RESET_VALUES);
  endtask

  task automatic set_range_base();
    range_base = random_word(RNG_TEST) & 32'hFFFF_F000;
    if (range_base > 32'hFFFF_E000)
      range_base = 32'h0001_0000;
    csr_write_reg(ADDR_RANGE_BASE, range_base | (random_word(RNG_TEST) & 32'hFFF));
    csr_expect(ADDR_RANGE_BASE, range_base, "RANGE_BASE");
  endtask

  function automatic int next_pass_number(int pass);
    return pass % 15 + 1;
  endfunction

  // LIST ENCODER SELF-TEST
  function automatic bit same_bytes(byte_queue_t first, byte_queue_t second);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] != second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Hand-encoded streams; the zero bytes of padding are left out
  task automatic encoder_self_test();
    id_queue_t ids [4];
    string expected [4];
    ids[0] = '{5, 300, 70000, 70001, 262143};
    expected[0] = "05000000_2405270144100101_028eee02";
    ids[1] = {};
    expected[1] = "00000000";
    ids[2] = '{0, 255, 256, 65791, 65792, 131328, 200000, 262143};
    expected[2] = "08000000_4000ff01ffff_6801000001400c01bff2";
    ids[3] = {};
    for (int k = 1; k <= 14; k++)
      ids[3].push_back(32'(18000 * k));
    expected[3] = "0e000000_555046504650465046_555046504650465046_555046504650465046_0550465046";

    for (int c = 0; c < 4; c++) begin
      byte_queue_t stream;
      byte_queue_t reference;
      longint unsigned decoded[$];
      string text;
      text = "";
      for (int i = 0; i < expected[c].len(); i++)
        if (expected[c][i] != "_")
          text = {text, expected[c].substr(i, i)};
      reference = {};
      for (int i = 0; i < text.len(); i += 2)
        reference.push_back(8'(text.substr(i, i + 1).atohex()));
      while (reference.size() % 32 != 0)
        reference.push_back(8'h00);

      encode_list(ids[c], 1'b0, rng_state[RNG_ENCODE], stream);
      if (!same_bytes(stream, reference))
        report_error($sformatf("list encoder self-test case %0d: %0d bytes, expected %0d", c, stream.size(), reference.size()));
      if (!decode_list(reference, decoded) || decoded.size() != ids[c].size())
        report_error($sformatf("list decoder self-test case %0d", c));
      foreach (decoded[i])
        if (decoded[i] != 64'(ids[c][i]))
          report_error($sformatf("list decoder self-test case %0d neighbor %0d", c, i));
    end

    // Round trip of scrambled encodings
    for (int c = 0; c < 100; c++) begin
      id_queue_t list;
      byte_queue_t stream;
      longint unsigned decoded[$];
      list = {};
      repeat (random_range(RNG_ENCODE, 0, 120))
        list.push_back(random_word(RNG_ENCODE) % SOURCE_COUNT);
      list.sort();
      encode_list(list, 1'b1, rng_state[RNG_ENCODE], stream);
      if (!decode_list(stream, decoded) || decoded.size() != list.size())
        report_error($sformatf("scrambled list round trip %0d", c));
      foreach (decoded[i])
        if (decoded[i] != 64'(list[i]))
          report_error($sformatf("scrambled list round trip %0d neighbor %0d", c, i));
    end

    // Split lists: the second beat, behind a header of its own, holds the rest of the list
    for (int c = 0; c < 20; c++) begin
      id_queue_t list;
      byte_queue_t stream;
      byte_queue_t tail;
      longint unsigned decoded[$];
      list = {};
      repeat (9 + c % 4)
        list.push_back(random_word(RNG_SPLIT) % SOURCE_COUNT);
      list.sort();
      if (!encode_split_list(list, 2, stream) || stream.size() != 64)
        report_error($sformatf("split list %0d not encoded in two beats", c));
      if (!decode_list(stream, decoded) || decoded.size() != list.size())
        report_error($sformatf("split list round trip %0d", c));
      foreach (decoded[i])
        if (decoded[i] != 64'(list[i]))
          report_error($sformatf("split list round trip %0d neighbor %0d", c, i));
      tail = {8'(list.size() - 8), 8'h00, 8'h00, 8'h00, stream[32:63]};
      if (!decode_list(tail, decoded) || decoded.size() != list.size() - 8)
        report_error($sformatf("split list %0d: the second beat does not start a group", c));
      foreach (decoded[i])
        if (decoded[i] + 64'(list[7]) != 64'(list[8 + i]))
          report_error($sformatf("split list %0d: the second beat does not start at neighbor 8", c));
    end
  endtask

  // TESTS
  task automatic test_workload();
    int rate;
    choose_unvisited(RANGE_SIZE / 4, 64);
    make_frontier(8, 1'b0);
    make_lists(32, 96);
    set_range_base();
    load_bitmap();
    measure_rate = 1'b1;
    run_pass(random_range(RNG_TEST, 1, 15), 32'h0, 1'b1, 200000);
    rate = rate_cycles > 0 ? int'((1000 * longint'(rate_probes)) / rate_cycles) : 0;
    $display("FIGURE probes_per_kcycle %0d", rate);
    if (rate < 2250 * LANES)
      report_error($sformatf("%0d probes per 1,000 cycles, below the specification's %0d", rate, 2250 * LANES));
  endtask

  task automatic test_peak();
    int pass;
    int lanes;
    longint unsigned first;
    longint unsigned last;
    choose_unvisited(256, 64);
    make_frontier(8, 1'b0);
    peak_lists = 1'b1;
    set_range_base();
    load_bitmap();
    pass = random_range(RNG_TEST, 1, 15);
    run_pass(pass, 32'h0, 1'b0, 100000);
    $display("FIGURE peak_probes %0d", figure_peak);
    if (figure_peak < 16)
      report_error($sformatf("PEAK_PROBES is %0d, below the specification's 16", figure_peak));

    // Every lane probes the same bank at once
    peak_lists = 1'b0;
    bank_lists = 1'b1;
    arbitration_bank = random_range(RNG_TEST, 0, 15);
    foreach (visited_target[w])
      visited_target[w] = '1;
    choose_unvisited(16, 1);
    foreach (frontier[w])
      frontier[w] = '0;
    for (int lane = 0; lane < LANES; lane++)
      frontier[bank_frontier_id(lane) >> 6][bank_frontier_id(lane) & 63] = 1'b1;
    load_bitmap();
    run_pass(next_pass_number(pass), 32'h0, 1'b0, 100000);

    lanes = 0;
    first = '1;
    last = 0;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (vertex_stage[v] == 0) begin
        lanes++;
        first = result_cycle[v] < first ? result_cycle[v] : first;
        last = result_cycle[v] > last ? result_cycle[v] : last;
      end
    $display("bench: %0d lanes shared bank %0d, their results came %0d cycles apart", lanes, arbitration_bank,
             lanes > 0 ? last - first : 0);
    if (lanes > 1 && last - first > 80)
      report_error($sformatf("lanes sharing one bank finished %0d cycles apart, so its grants do not rotate", last - first));
  endtask

  task automatic backpressure_pass();
    int pass;
    choose_unvisited(160, 12);
    make_frontier(5, 1'b0);
    make_lists(0, 60);

    // Long lists overrun a lane's segment buffer; half of them have no frontier source
    for (int k = 0; k < 6; k++) begin
      int offset;
      do
        offset = random_range(RNG_GRAPH, 0, RANGE_SIZE - 1);
      while (visited_target[offset >> 6][offset & 63]);
      make_random_list(offset, random_range(RNG_GRAPH, 1500, 3000));
      if (k < 3)
        remove_frontier_ids(offset);
    end

    // Lists held to one frontier bank are probed at most one neighbor per cycle, so
    // the stream fills the lane's buffer however fast the lane decodes
    for (int k = 0; k < 2; k++) begin
      int offset;
      do
        offset = random_range(RNG_GRAPH, 0, RANGE_SIZE - 1);
      while (visited_target[offset >> 6][offset & 63] || neighbors[offset].size() > 1000);
      make_one_bank_list(offset, random_range(RNG_GRAPH, 0, 15), k == 1);
    end
    set_range_base();
    load_bitmap();

    // The result port stops long enough to fill the result queue, then drains it
    fork
      begin
        wait (list_request_count >= 40);
        res_hold_low = 1'b1;
        repeat (400)
          @(posedge core_clk);
        res_hold_low = 1'b0;
      end
    join_none
    pass = random_range(RNG_TEST, 1, 15);
    if (pass == current_pass)
      pass = next_pass_number(pass);
    run_pass(pass, 32'h0, 1'b0, 100000);
  endtask

  task automatic test_backpressure();
    int unsigned second_seed;
    logic [31:0] value;
    list_latency_min = 1;
    list_latency_max = 60;
    list_gap_pct = 30;
    req_ready_pct = 60;
    res_ready_pct = 50;
    glitch_pct = 25;
    frontier_shuffle = 1'b1;
    scramble_lists = 1'b1;
    backpressure_pass();

    // Core reset, then the same scenario from the second seed
    if ($value$plusargs("seed2=%d", second_seed)) begin
      core_reset_pulse(core_reset_min_ns);
      read_after_core_reset(ADDR_STATUS, value);
      check_equal("STATUS after the core reset between the two seeds", value, 32'h0);
      check_reset_values();
      foreach (rng_state[stream])
        rng_state[stream] = prng_seed(second_seed, stream);
      clear_graph();
      foreach (visited_target[w])
        visited_target[w] = '1;
      $display("bench: backpressure again with seed %0d", second_seed);
      backpressure_pass();
    end
  endtask

  task automatic test_two_passes();
    int pass;
    int reopened;
    int filled;
    logic [63:0] word;
    scramble_lists = 1'b1;
    choose_unvisited(512, 64);
    make_frontier(7, 1'b0);
    make_lists(16, 48);
    set_range_base();

    // The next-frontier bitmap holds its power-on contents until the first start clears it, and
    // the read-back of every word after the pass checks the clear. With zero contents that check
    // would pass without a clear.
    filled = 0;
    for (int w = 0; w < 64; w++) begin
      bitmap_read(1'b1, w, word);
      if (word != 0)
        filled++;
    end
    $display("bench: %0d of 64 next-frontier words nonzero before the first start", filled);
    if (filled == 0)
      report_error("the next-frontier bitmap starts at zero, so its clear is not tested");

    load_bitmap();
    pass = random_range(RNG_TEST, 1, 15);
    run_pass(pass, 32'h0, 1'b1, 100000);

    // Second frontier shares no source with the first. A few vertices reported in the
    // first pass are reopened, so a stale frontier bit would report them again.
    make_frontier(7, 1'b1);
    visited_target = visited_model;
    reopened = 0;
    for (int v = 0; v < RANGE_SIZE && reopened < 24; v++)
      if (reported_before[v] && (v >> 6) % 8 == 3) begin
        visited_target[v >> 6][v & 63] = 1'b0;
        reopened++;
      end
    load_bitmap();
    run_pass(next_pass_number(pass), 32'h0, 1'b1, 100000);
  endtask

  // Faulty vertices of the last pass are marked visited so their lists are not asked for again
  function automatic void next_malformed_pass();
    visited_target = visited_model;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (fault[v] != FAULT_NONE) begin
        visited_target[v >> 6][v & 63] = 1'b1;
        fault[v] = FAULT_NONE;
      end
  endfunction

  task automatic test_malformed();
    int pass;
    logic [31:0] value;
    lists_malformed = 1'b1;
    scramble_lists = 1'b1;
    list_latency_min = 5;
    list_latency_max = 30;
    make_frontier(6, 1'b0);
    frontier[0][0] = 1'b1;
    set_range_base();
    pass = random_range(RNG_TEST, 1, 15);

    // Count against list_last, both ways
    choose_unvisited(60, 6);
    make_lists(8, 40);
    repeat (3)
      plant_fault(FAULT_COUNT_HIGH);
    repeat (3)
      plant_fault(FAULT_COUNT_LOW);
    load_bitmap();
    run_pass(pass, 32'h1 << ERR_LIST_COUNT, 1'b0, 100000);
    csr_write_reg(ADDR_ERROR, 32'h0);
    csr_expect(ADDR_ERROR, 32'h1 << ERR_LIST_COUNT, "ERROR after writing 0");
    csr_write_reg(ADDR_ERROR, 32'h1F);
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after writing 1s");

    // Beats of another pass on open lanes and slots
    next_malformed_pass();
    choose_unvisited(60, 6);
    make_lists(8, 40);
    other_pass_pct = 40;
    load_bitmap();
    pass = next_pass_number(pass);
    run_pass(pass, 32'h0, 1'b0, 100000);
    other_pass_pct = 0;

    // Tags with no open request, in the load and in the check phase
    next_malformed_pass();
    choose_unvisited(60, 6);
    make_lists(8, 40);
    tag_fault_in_load = 1'b1;
    tag_fault_in_check = 3;
    load_bitmap();
    pass = next_pass_number(pass);
    run_pass(pass, 32'h1 << ERR_LIST_TAG, 1'b0, 100000);
    tag_fault_in_load = 1'b0;
    csr_write_reg(ADDR_ERROR, 32'h1 << ERR_LIST_TAG);

    // Neighbor IDs at or above 2^18
    next_malformed_pass();
    choose_unvisited(60, 6);
    make_lists(8, 40);
    repeat (4)
      plant_fault(FAULT_ID_HIGH);
    load_bitmap();
    pass = next_pass_number(pass);
    run_pass(pass, 32'h1 << ERR_LIST_ID, 1'b0, 100000);
    csr_read_reg(ADDR_ERROR, value);
  endtask

  task automatic test_reset_in_load();
    int pass;
    logic [31:0] value;
    choose_unvisited(200, 64);
    make_frontier(6, 1'b0);
    make_lists(8, 40);
    set_range_base();
    load_bitmap();
    pass = random_range(RNG_TEST, 1, 15);
    update_frontier_neighbors();
    start_pass(pass);

    // Reset in mid-load; half of the remaining beats come back in the next load
    while (frontier_beats_accepted < 500)
      @(posedge core_clk);
    stale_hold = 1'b1;
    core_reset_pulse(core_reset_min_ns);
    stale_hold = 1'b0;
    read_after_core_reset(ADDR_STATUS, value);
    check_equal("STATUS after the core reset", value, 32'h0);
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after the core reset");
    csr_expect(ADDR_RANGE_BASE, 32'h0, "RANGE_BASE after the core reset");

    // Software reloads and starts a new pass; old lists come back with the old pass number
    csr_write_reg(ADDR_RANGE_BASE, range_base);
    load_bitmap();
    other_pass_pct = 30;
    other_pass_number = pass;
    run_pass(next_pass_number(pass), 32'h0, 1'b0, 100000);
  endtask

  task automatic test_reset_in_lists();
    int pass;
    int wanted;
    logic [31:0] value;
    logic [63:0] word;
    choose_unvisited(300, 64);
    make_frontier(4, 1'b0);
    make_lists(16, 64);
    set_range_base();
    load_bitmap();
    pass = random_range(RNG_TEST, 1, 15);
    update_frontier_neighbors();
    start_pass(pass);

    // Results pile up behind res_ready, then the core reset lands
    while (list_request_count < 60)
      @(posedge core_clk);
    res_hold_low = 1'b1;
    wanted = list_request_count + 40;
    for (int k = 0; k < 3000 && list_request_count < wanted; k++)
      @(posedge core_clk);
    repeat (random_range(RNG_TEST, 0, 7))
      @(posedge core_clk);
    core_reset_pulse(core_reset_min_ns);
    repeat (30)
      @(posedge core_clk);
    res_hold_low = 1'b0;

    read_after_core_reset(ADDR_STATUS, value);
    check_equal("STATUS after the core reset", value, 32'h0);

    // A start before the reload is refused
    csr_write_reg(ADDR_RANGE_BASE, range_base);
    csr_write_reg(ADDR_CONTROL, {24'b0, 4'(next_pass_number(pass)), 4'b0001});
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after a refused start");
    csr_expect(ADDR_ERROR, 32'h1 << ERR_START_REFUSED, "ERROR after a start with no valid bitmap");
    csr_write_reg(ADDR_ERROR, 32'h1 << ERR_START_REFUSED);
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after clearing start_refused");

    // Memory contents survive the reset
    for (int w = 0; w < 64; w++)
      if (visited_start[w] == '1) begin
        bitmap_read(1'b0, w, word);
        check_equal($sformatf("visited word %0d after the core reset", w), word, '1);
        bitmap_read(1'b1, w, word);
        check_equal($sformatf("next-frontier word %0d after the core reset", w), word, '0);
        break;
      end

    // Software marks what it received and reloads everything
    visited_target = visited_start;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (reported_before[v])
        visited_target[v >> 6][v & 63] = 1'b1;
    load_bitmap();
    pass = next_pass_number(next_pass_number(pass));
    run_pass(pass, 32'h0, 1'b1, 100000);
  endtask

  task automatic test_cfg_reset();
    int pass;
    logic [31:0] value;
    bit abandoned;
    list_latency_min = 10;
    list_latency_max = 30;
    req_ready_pct = 80;
    res_ready_pct = 80;
    choose_unvisited(300, 64);
    make_frontier(6, 1'b0);
    make_lists(16, 64);
    set_range_base();
    load_bitmap();
    pass = random_range(RNG_TEST, 1, 15);
    update_frontier_neighbors();
    start_pass(pass);
    cfg_reset_expected = 1'b1;

    // In the load, with a read in flight
    while (frontier_beats_accepted < 300)
      @(posedge core_clk);
    fork
      csr_access(1'b0, ADDR_STATUS, 32'h0, value, abandoned);
      begin
        repeat (random_range(RNG_TEST, 1, 4)) @(posedge cfg_clk);
        cfg_reset_pulse(cfg_reset_min_ns);
      end
    join
    csr_expect(ADDR_ID, ID_VALUE, "ID in the first access after a control reset");
    csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a control reset");

    // In the check phase, with a write in flight. A start refused just before sets an error
    // bit, which the core side keeps through the control reset, as it keeps RANGE_BASE.
    while (list_request_count < 100)
      @(posedge core_clk);
    csr_write_reg(ADDR_CONTROL, {24'b0, 4'(next_pass_number(pass)), 4'b0001});
    fork
      csr_access(1'b1, ADDR_ERROR, 32'h0, value, abandoned);
      begin
        repeat (random_range(RNG_TEST, 1, 4)) @(posedge cfg_clk);
        cfg_reset_pulse(cfg_reset_min_ns);
      end
    join
    csr_read_reg(ADDR_STATUS, value);
    if (value[1] == 1'b0)
      check_equal("STATUS in the first access after a control reset", value & ~32'h30, {20'b0, 4'(pass), 8'b0000_0101});
    csr_expect(ADDR_ERROR, 32'h1 << ERR_START_REFUSED, "ERROR after a control reset");
    csr_expect(ADDR_RANGE_BASE, range_base, "RANGE_BASE after a control reset");
    cfg_reset_expected = 1'b0;

    wait_pass_done(100000);
    finish_pass(32'h1 << ERR_START_REFUSED, 1'b0);
  endtask

  task automatic test_reset_in_start();
    logic [31:0] value;
    logic [31:0] bridge;
    bit abandoned;
    int pass;
    pass = random_range(RNG_TEST, 1, 15);
    csr_write_reg(ADDR_CONTROL, 32'h100);
    csr_expect(ADDR_STATUS, 32'h4, "STATUS with a valid bitmap");

    // The master holds csr_req until well after the release, so a block that carried
    // out the start after the reset would set start_refused
    open_pass(pass);
    csr_linger = 30;
    fork
      csr_access(1'b1, ADDR_CONTROL, {24'b0, 4'(pass), 4'b0001}, value, abandoned);
      begin
        @(posedge csr_req);
        #(period_ns * 0.3);
        core_rst_n = 1'b0;
        #(core_reset_min_ns);
        core_rst_n = 1'b1;
      end
    join
    csr_linger = 0;
    check_equal("read data of the aborted start", value, 32'h0);
    csr_expect(ADDR_BRIDGE, 32'h1, "BRIDGE after a start aborted by a core reset");
    csr_write_reg(ADDR_BRIDGE, 32'h1);
    csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after clearing aborted");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after a start aborted by a core reset");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after a start aborted by a core reset");

    // A long core reset: BRIDGE answers, and an access started in it is aborted
    csr_write_reg(ADDR_CONTROL, 32'h100);
    pass = next_pass_number(pass);
    open_pass(pass);
    fork
      csr_access(1'b1, ADDR_CONTROL, {24'b0, 4'(pass), 4'b0001}, value, abandoned);
      begin
        @(posedge csr_req);
        repeat (3) @(posedge core_clk);
        #(period_ns * 0.3);
        core_rst_n = 1'b0;
      end
    join
    repeat (3)
      @(posedge cfg_clk);
    csr_read_reg(ADDR_BRIDGE, bridge);
    check_equal("BRIDGE.core_reset in a core reset", bridge[1], 1'b1);
    csr_write_reg(ADDR_BRIDGE, 32'h1);
    csr_expect(ADDR_BRIDGE, 32'h2, "BRIDGE in a core reset after clearing aborted");
    csr_read_reg(ADDR_ID, value);
    check_equal("read data of an access in a core reset", value, 32'h0);
    csr_expect(ADDR_BRIDGE, 32'h3, "BRIDGE after an access in a core reset");
    #(core_reset_min_ns);
    core_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    csr_expect(ADDR_BRIDGE, 32'h1, "BRIDGE after the core reset ended");

    // A control reset alone clears BRIDGE.aborted
    cfg_reset_expected = 1'b1;
    cfg_reset_pulse(cfg_reset_min_ns);
    cfg_reset_expected = 1'b0;
    csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a control reset");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after the long core reset");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after the long core reset");
    repeat (200)
      @(posedge core_clk);
  endtask

  task automatic test_reset_sweep();
    int pass;
    int length;
    int wanted;
    real leads [3];
    logic [31:0] value;
    logic [31:0] bridge;
    logic [31:0] base;
    logic [31:0] expected;
    bit abandoned;

    // Random traffic, then both resets in random order
    list_latency_min = 1;
    list_latency_max = 40;
    list_gap_pct = 20;
    req_ready_pct = 70;
    res_ready_pct = 70;
    choose_unvisited(400, 64);
    make_frontier(5, 1'b0);
    make_lists(8, 48);
    set_range_base();
    load_bitmap();
    pass = random_range(RNG_TEST, 1, 15);
    update_frontier_neighbors();
    start_pass(pass);
    wanted = random_range(RNG_TEST, 20, 200);
    while (list_request_count < wanted)
      @(posedge core_clk);
    cfg_reset_expected = 1'b1;
    fork
      begin
        #(random_range(RNG_TEST, 0, 20) * 1.0 + 0.31);
        core_rst_n = 1'b0;
        #(core_reset_min_ns + random_range(RNG_TEST, 0, 20) * 1.0);
        core_rst_n = 1'b1;
      end
      begin
        #(random_range(RNG_TEST, 0, 20) * 1.0 + 0.13);
        cfg_rst_n = 1'b0;
        #(cfg_reset_min_ns + random_range(RNG_TEST, 0, 20) * 1.0);
        cfg_rst_n = 1'b1;
      end
    join
    cfg_reset_expected = 1'b0;
    read_after_core_reset(ADDR_ID, value);
    check_equal("ID after both resets", value, ID_VALUE);
    check_reset_values();
    csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after both resets");

    // Both resets at their minimum lengths in mid-traffic: the core reset first and released
    // last, the core reset first and released first, and the control reset first. A refused
    // start and a random BITMAP_INDEX leave more state for the resets to clear.
    leads[0] = real'(random_range(RNG_TEST, 1, 20));
    leads[1] = real'(random_range(RNG_TEST, 33, 50));
    leads[2] = -real'(random_range(RNG_TEST, 1, 30));
    csr_write_reg(ADDR_RANGE_BASE, range_base);
    foreach (leads[i]) begin
      load_bitmap();
      pass = next_pass_number(pass);
      start_pass(pass);
      wanted = random_range(RNG_TEST, 0, 150);
      while (list_request_count < wanted || frontier_beats_accepted < 200)
        @(posedge core_clk);
      csr_write_reg(ADDR_CONTROL, {24'b0, 4'(pass), 4'b0001});
      csr_write_reg(ADDR_BITMAP_INDEX, random_word(RNG_TEST) | 32'h1);
      cfg_reset_expected = 1'b1;
      wait_core_offset(0.3);
      both_resets_pulse(leads[i]);
      cfg_reset_expected = 1'b0;
      read_after_core_reset(ADDR_ID, value);
      check_equal($sformatf("ID after both resets, core lead %.0f ns", leads[i]), value, ID_VALUE);
      check_reset_values();
      csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after both resets at their minimum lengths");
      csr_write_reg(ADDR_RANGE_BASE, range_base);
    end

    // Nothing of the aborted passes leaks into a whole pass after them
    load_bitmap();
    pass = next_pass_number(pass);
    run_pass(pass, 32'h0, 1'b1, 100000);

    // Core reset in each core cycle of a read. BRIDGE is read while the core is
    // still in reset, and the first read after the release may itself be aborted.
    csr_read_reg(ADDR_ID, value);
    length = 4 * csr_access_cycles + 4;
    for (int delay = 0; delay < length; delay++) begin
      realtime fall;
      fork
        csr_access(1'b0, ADDR_ID, 32'h0, value, abandoned);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge core_clk);
          #(period_ns * 0.3);
          core_rst_n = 1'b0;
          fall = $realtime;
        end
      join
      csr_read_reg(ADDR_BRIDGE, bridge);
      if (bridge[0]) begin
        check_equal($sformatf("read aborted by a core reset %0d cycles in", delay), value, 32'h0);
        csr_write_reg(ADDR_BRIDGE, 32'h1);
      end else begin
        check_equal($sformatf("read finished before a core reset %0d cycles in", delay), value, ID_VALUE);
      end
      // Released away from both clocks' edges
      if ($realtime < fall + core_reset_min_ns)
        #(fall + core_reset_min_ns - $realtime);
      else
        #1.0;
      core_rst_n = 1'b1;
      read_after_core_reset(ADDR_ID, value);
      check_equal($sformatf("ID after a core reset %0d cycles into a read", delay), value, ID_VALUE);
    end

    // Core reset in each core cycle of a write. The reset clears a write that the core carried
    // out, and one that it had not must never be carried out after the release, so RANGE_BASE
    // reads 0. In every third run the master holds csr_req past the release. Otherwise
    // BRIDGE.aborted is cleared during the reset, and the next access is a write in the first
    // control cycle after the release, which is either aborted or carried out once.
    for (int delay = 0; delay < length; delay++) begin
      realtime fall;
      bit lingering;
      lingering = delay % 3 == 0;
      csr_linger = lingering ? 30 : 0;
      fork
        csr_access(1'b1, ADDR_RANGE_BASE, random_word(RNG_TEST) | 32'h0000_1000, value, abandoned);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge core_clk);
          #(period_ns * 0.3);
          core_rst_n = 1'b0;
          fall = $realtime;
          if (lingering) begin
            #(core_reset_min_ns);
            core_rst_n = 1'b1;
          end
        end
      join
      csr_linger = 0;
      csr_write_reg(ADDR_BRIDGE, 32'h1);
      expected = 32'h0;
      if (!lingering) begin
        if ($realtime < fall + core_reset_min_ns)
          #(fall + core_reset_min_ns - $realtime);
        else
          #1.0;
        core_rst_n = 1'b1;
        base = random_word(RNG_TEST) | 32'h0000_1000;
        csr_write_reg(ADDR_RANGE_BASE, base);
        csr_read_reg(ADDR_BRIDGE, bridge);
        if (!bridge[0])
          expected = base & 32'hFFFF_F000;
        csr_write_reg(ADDR_BRIDGE, 32'h1);
      end
      read_after_core_reset(ADDR_RANGE_BASE, value);
      check_equal($sformatf("RANGE_BASE after a core reset %0d cycles into a write", delay), value, expected);
    end

    // Control reset in each control cycle of a read
    cfg_reset_expected = 1'b1;
    for (int delay = 0; delay < csr_access_cycles + 2; delay++) begin
      fork
        csr_access(1'b0, ADDR_ID, 32'h0, value, abandoned);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b0;
          #(cfg_reset_min_ns);
          cfg_rst_n = 1'b1;
        end
      join
      if (!abandoned)
        check_equal($sformatf("read finished before a control reset %0d cycles in", delay), value, ID_VALUE);
      wait (cfg_rst_n);
      csr_expect(ADDR_ID, ID_VALUE, $sformatf("ID after a control reset %0d cycles into a read", delay));
      csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a control reset");
    end

    // Control reset in each control cycle of a write. A write in flight may or may not be carried
    // out, and one that was acknowledged must have been. A read of RANGE_BASE starts in the first
    // control cycle after the release and sees one value or the other.
    csr_read_reg(ADDR_RANGE_BASE, expected);
    for (int delay = 0; delay < csr_access_cycles + 2; delay++) begin
      bit read_abandoned;
      base = (random_word(RNG_TEST) | 32'h0000_1000) & 32'hFFFF_F000;
      fork
        begin
          csr_access(1'b1, ADDR_RANGE_BASE, base, value, abandoned);
          csr_access(1'b0, ADDR_RANGE_BASE, 32'h0, value, read_abandoned);
        end
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b0;
          #(cfg_reset_min_ns);
          cfg_rst_n = 1'b1;
        end
      join
      if (read_abandoned)
        csr_read_reg(ADDR_RANGE_BASE, value);
      if (!abandoned)
        check_equal($sformatf("RANGE_BASE after a write acknowledged before a control reset %0d cycles in", delay), value, base);
      else if (value != expected && value != base)
        report_error($sformatf("RANGE_BASE is 0x%08h after a control reset %0d cycles into a write of 0x%08h over 0x%08h",
                               value, delay, base, expected));
      expected = value;
      csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a control reset in a write");
    end

    // Both resets together in each control cycle of a write
    for (int delay = 0; delay < csr_access_cycles + 2; delay++) begin
      fork
        csr_access(1'b1, ADDR_RANGE_BASE, random_word(RNG_TEST) | 32'h0000_1000, value, abandoned);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge cfg_clk);
          #1.0;
          both_resets_pulse(real'(random_range(RNG_TEST, -2, 2)));
        end
      join
      read_after_core_reset(ADDR_RANGE_BASE, value);
      check_equal($sformatf("RANGE_BASE after both resets %0d cycles into a write", delay), value, 32'h0);
      csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after both resets in a write");
      csr_expect(ADDR_STATUS, 32'h0, "STATUS after both resets in a write");
      csr_expect(ADDR_ERROR, 32'h0, "ERROR after both resets in a write");
    end
    cfg_reset_expected = 1'b0;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] written [2][64];
    int pass;
    int index;
    beat_t beat;

    csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after reset");
    check_reset_values();
    foreach (written[s, w])
      written[s][w] = '0;

    // Unmapped addresses and read-only registers
    for (int a = 8'h38; a < 8'hFC; a += 4 * random_range(RNG_TEST, 1, 9))
      csr_expect(8'(a), 32'h0, $sformatf("unmapped address 0x%02h", a));
    csr_write_reg(8'h38, 32'hFFFF_FFFF);
    csr_write_reg(8'hF8, 32'hFFFF_FFFF);
    csr_expect(8'h38, 32'h0, "unmapped address 0x38 after a write");
    csr_write_reg(ADDR_ID, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_PROBE_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_CYCLE_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_FOUND_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_REQUEST_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_PEAK_PROBES, 32'hFFFF_FFFF);
    csr_write_reg(ADDR_ERROR, 32'hFFFF_FFFF);
    check_reset_values();
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // Read-write registers keep their own bits only
    csr_write_reg(ADDR_RANGE_BASE, 32'hFFFF_FFFF);
    csr_expect(ADDR_RANGE_BASE, 32'hFFFF_F000, "RANGE_BASE after writing all ones");
    csr_write_reg(ADDR_BITMAP_INDEX, 32'hFFFF_FFFF);
    csr_expect(ADDR_BITMAP_INDEX, 32'h13F, "BITMAP_INDEX after writing all ones");
    value = random_word(RNG_TEST);
    csr_write_reg(ADDR_BITMAP_INDEX, value);
    csr_expect(ADDR_BITMAP_INDEX, value & 32'h13F, "BITMAP_INDEX");
    csr_write_reg(ADDR_CONTROL, 32'h100);
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write");
    csr_expect(ADDR_STATUS, 32'h4, "STATUS with a valid bitmap");

    // Bitmap window: the visited bitmap of the next pass, and random words of the
    // next-frontier bitmap where the pass will be checked
    foreach (visited_target[w])
      visited_target[w] = '1;
    choose_unvisited(100, 8);
    make_frontier(5, 1'b0);
    make_lists(0, 40);
    load_bitmap();
    for (int w = 0; w < 64; w++)
      if (visited_target[w] != '1) begin
        written[1][w] = {random_word(RNG_TEST), random_word(RNG_TEST)};
        bitmap_write(1'b1, w, written[1][w]);
      end
    for (int w = 0; w < 64; w++)
      if (visited_target[w] != '1 || random_chance(RNG_TEST, 10)) begin
        bitmap_read(1'b0, w, word);
        check_equal($sformatf("visited word %0d", w), word, visited_target[w]);
        if (visited_target[w] != '1) begin
          bitmap_read(1'b1, w, word);
          check_equal($sformatf("next-frontier word %0d", w), word, written[1][w]);
        end
      end

    // The read of BITMAP_LO fixes the half that BITMAP_HI returns
    index = random_range(RNG_TEST, 0, 63);
    csr_write_reg(ADDR_BITMAP_INDEX, 32'(index));
    csr_expect(ADDR_BITMAP_LO, visited_target[index][31:0], "BITMAP_LO");
    csr_write_reg(ADDR_BITMAP_INDEX, 32'((index + 1) % 64));
    csr_expect(ADDR_BITMAP_HI, visited_target[index][63:32], "BITMAP_HI after moving the index");

    // Start, but hold the frontier back to keep the block busy
    set_range_base();
    pass = random_range(RNG_TEST, 1, 15);
    update_frontier_neighbors();
    router_pause = 1'b1;
    csr_write_reg(ADDR_BITMAP_INDEX, 32'd3);
    start_pass(pass);
    while (!frontier_requested)
      @(posedge core_clk);
    repeat (20)
      @(posedge core_clk);

    csr_expect(ADDR_REQUEST_COUNT, 32'h0, "REQUEST_COUNT in the load");
    csr_expect(ADDR_BITMAP_LO, 32'h0, "BITMAP_LO while busy");
    csr_expect(ADDR_ERROR, 32'h1 << ERR_BITMAP_BUSY, "ERROR after a bitmap read while busy");
    csr_write_reg(ADDR_ERROR, 32'h1 << ERR_BITMAP_BUSY);
    csr_write_reg(ADDR_BITMAP_LO, ~visited_model[3][31:0]);
    csr_write_reg(ADDR_BITMAP_HI, ~visited_model[3][63:32]);
    csr_expect(ADDR_ERROR, 32'h1 << ERR_BITMAP_BUSY, "ERROR after a bitmap write while busy");
    csr_write_reg(ADDR_ERROR, 32'h1 << ERR_BITMAP_BUSY);
    csr_write_reg(ADDR_RANGE_BASE, range_base ^ 32'h0040_0000);
    csr_expect(ADDR_ERROR, 32'h1 << ERR_BITMAP_BUSY, "ERROR after a RANGE_BASE write while busy");
    csr_expect(ADDR_RANGE_BASE, range_base, "RANGE_BASE after a write while busy");
    csr_write_reg(ADDR_CONTROL, {24'b0, 4'(next_pass_number(pass)), 4'b0001});
    csr_expect(ADDR_ERROR, (32'h1 << ERR_BITMAP_BUSY) | (32'h1 << ERR_START_REFUSED), "ERROR after a start while busy");
    csr_expect(ADDR_STATUS, {20'b0, 4'(pass), 8'b0001_0101}, "STATUS in the load after a refused start");
    csr_write_reg(ADDR_ERROR, 32'h1 << ERR_BITMAP_BUSY);
    csr_expect(ADDR_ERROR, 32'h1 << ERR_START_REFUSED, "ERROR after clearing bitmap_busy");
    router_pause = 1'b0;
    wait_pass_done(100000);
    finish_pass(32'h1 << ERR_START_REFUSED, 1'b0);
    csr_write_reg(ADDR_ERROR, 32'h1 << ERR_START_REFUSED);
    bitmap_read(1'b0, 3, word);
    check_equal("visited word 3 after a write while busy", word, visited_model[3]);

    // Core reset alone, then an access in its first cycle. A stale frontier beat
    // waits at the list port through the reset and goes in at the first ready cycle.
    beat = '0;
    beat.kind = 1'b1;
    beat.tag = {4'(pass), 10'd5};
    beat.data = {random_long(RNG_TEST), random_long(RNG_TEST), random_long(RNG_TEST), random_long(RNG_TEST)};
    router_pause = 1'b1;
    queue_push(QUEUE_EXTRA, beat);
    fork
      core_reset_pulse(core_reset_min_ns);
      begin
        wait (!core_rst_n);
        router_pause = 1'b0;
      end
    join
    read_after_core_reset(ADDR_STATUS, value);
    check_equal("STATUS after a core reset", value, 32'h0);
    check_reset_values();

    // Control reset alone, then an access in its first cycle
    cfg_reset_expected = 1'b1;
    cfg_reset_pulse(cfg_reset_min_ns);
    cfg_reset_expected = 1'b0;
    csr_expect(ADDR_ID, ID_VALUE, "ID in the first access after a control reset");
    csr_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a control reset");
  endtask

  // QUEUE-FULL AND CORNER PASSES
  task automatic prepare_queue_pass(input bit hits);
    clear_graph();
    foreach (visited_target[w])
      visited_target[w] = '1;
    choose_unvisited(96, 3);
    make_frontier(8, 1'b1);
    choose_queue_banks();
    make_queue_lists(hits);
    load_bitmap();
  endtask

  task automatic run_queue_pass(input int pass, input string phase, input bit exact);
    measure_rate = 1'b1;
    rate_first_requests = 24;
    run_pass(pass, 32'h0, 1'b0, 100000);
    measure_rate = 1'b0;
    rate_first_requests = 0;
    check_queue_pass(phase, exact);
  endtask

  task automatic test_queue_full();
    int pass;
    int corner;
    set_range_base();
    pass = random_range(RNG_TEST, 1, 15);

    // Hits while the ports are full, so that waiting probes are dropped
    prepare_queue_pass(1'b1);
    run_queue_pass(pass, "hits in full ports", 1'b0);

    // No probe dropped, so PROBE_COUNT is exact
    prepare_queue_pass(1'b0);
    pass = next_pass_number(pass);
    run_queue_pass(pass, "full ports", 1'b1);

    // Corner lists, one at a time
    clear_graph();
    foreach (visited_target[w])
      visited_target[w] = '1;
    choose_unvisited(16, 1);
    foreach (frontier[w])
      frontier[w] = '0;
    corner = 0;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (!visited_target[v >> 6][v & 63]) begin
        make_corner_list(v, corner);
        corner++;
      end
    load_bitmap();
    spaced_lists = 1'b1;
    pass = next_pass_number(pass);
    run_pass(pass, 32'h0, 1'b0, 100000);
    spaced_lists = 1'b0;
    check_probe_figures("corner lists", 4);
  endtask

  task automatic test_reset_queues();
    int pass;
    int requests;
    int held;
    int rate;
    longint unsigned edges;
    logic [31:0] value;
    logic [31:0] probes [2];
    logic [31:0] snapshot [2];
    longint unsigned seen [2];
    set_range_base();
    pass = random_range(RNG_TEST, 1, 15);

    // Full ports, measured over a stretch of the check phase
    prepare_queue_pass(1'b0);
    update_frontier_neighbors();
    start_pass(pass);
    while (list_request_count < 24)
      @(posedge core_clk);
    read_rate_point(probes[0], snapshot[0], seen[0]);
    repeat (400)
      @(posedge core_clk);
    read_rate_point(probes[1], snapshot[1], seen[1]);
    requests = list_request_count;
    held = waiting_probes();
    rate = queue_rate(64'(probes[1] - probes[0]), 64'(snapshot[1] - snapshot[0]));
    repeat (random_range(RNG_TEST, 0, 7))
      @(posedge core_clk);

    // Core reset alone at its minimum length. A stale list beat goes to the router once the
    // block is in reset, so that a beat waits for the first ready cycle.
    edges = reset_edges;
    fork
      core_reset_pulse(core_reset_min_ns);
      begin
        byte_queue_t stream;
        wait (!core_seen_2);
        decoy_stream(stream);
        push_stream(stream, QUEUE_EXTRA, {4'(pass), 5'b0, 3'd2, 2'd1}, 0, 1'b0);
      end
    join
    edges = reset_edges - edges;
    read_after_core_reset(ADDR_STATUS, value);
    check_equal("STATUS in the first access after a core reset with full ports", value, 32'h0);

    $display("bench: reset with full ports: %0d probes per 1,000 cycles over %0d cycles before it, at least %0d neighbors held",
             rate, snapshot[1] - snapshot[0], held);
    $display("bench: reset with full ports: %0d of %0d lists requested, core_rst_n low for %0d core edges",
             requests, expected_requests(), edges);
    $display("bench: reset with full ports: list_ready first high %0d cycles after the release, beat waiting %0d",
             first_ready_cycle - release_cycle, first_ready_waiting);
    if (edges != 64)
      report_error($sformatf("core reset held for %0d core edges, not its minimum of 64", edges));
    if (rate < QUEUE_RATE_MIN || held < HELD_MIN || requests >= expected_requests())
      report_error($sformatf("core reset came at %0d probes per 1,000 cycles with %0d neighbors held and %0d of %0d lists requested",
                             rate, held, requests, expected_requests()));
    if (!ready_since_release || !first_ready_waiting)
      report_error("no list beat waited for the first ready cycle after the core reset");

    // No stale probe is granted after the release, and nothing is counted
    check_reset_values();

    // A whole pass in the same banks with a new pass number. A stale probe or credit shows
    // in the exact PROBE_COUNT, a stale result as a vertex or parent that the new lists do
    // not hold.
    visited_target = visited_start;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (reported_before[v])
        visited_target[v >> 6][v & 63] = 1'b1;
    clear_graph();
    make_frontier(8, 1'b1);
    make_queue_lists(1'b0);
    csr_write_reg(ADDR_RANGE_BASE, range_base);
    load_bitmap();
    pass = next_pass_number(pass);
    run_queue_pass(pass, "pass after the reset", 1'b1);
  endtask

  // CONTENTION, ORDER AND RATE PASSES
  function automatic void clear_pass_graph(int unvisited);
    clear_graph();
    foreach (visited_target[w])
      visited_target[w] = '1;
    choose_unvisited(unvisited, 1);
    foreach (frontier[w])
      frontier[w] = '0;
  endfunction

  task automatic run_contention_pass(input int lane);
    longint unsigned long_end;
    int used;
    clear_pass_graph(3 * SLOTS + POOL_SIZE);
    contention_lane = lane;
    contention_bank = random_range(RNG_GRAPH, 0, 15);
    make_pool(contention_bank);
    foreach (lane_stage[l])
      lane_stage[l] = 0;
    contention_lists = 1'b1;
    load_bitmap();
    run_pass(next_pass_number(current_pass), 32'h0, 1'b0, 100000);
    contention_lists = 1'b0;

    // The bounds hold only while the three long lists keep their ports busy
    long_end = '1;
    for (int b = 0; b < 3; b++)
      if (long_vertex[b] < 0)
        report_error($sformatf("lane %0d under test: a long list was never asked for", lane));
      else if (result_cycle[long_vertex[b]] < long_end)
        long_end = result_cycle[long_vertex[b]];
    used = 0;
    for (int t = 0; t < POOL_SIZE; t++)
      if (pool_vertex[t] >= 0) begin
        used++;
        if (pool_kind[t] == POOL_HIT && result_cycle[pool_vertex[t]] + 4 > long_end)
          report_error($sformatf("lane %0d under test: list %0d hit at cycle %0d, after the contention ended at %0d",
                                 lane, t, result_cycle[pool_vertex[t]], long_end));
      end
    $display("bench: lane %0d under test in bank %0d: %0d of %0d short lists, contention until cycle %0d, lists per lane %0d %0d %0d %0d",
             lane, contention_bank, used, POOL_SIZE, long_end, lane_requests[0], lane_requests[1], lane_requests[2],
             lane_requests[3]);
    if (used < POOL_SIZE)
      report_error($sformatf("lane %0d under test took only %0d short lists", lane, used));
    check_probe_figures($sformatf("lane %0d under test", lane), 1);
  endtask

  task automatic run_order_pass();
    int t;
    int checked;
    clear_pass_graph(32);
    t = 0;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (!visited_target[v >> 6][v & 63]) begin
        make_order_list(v, t);
        t++;
      end
    load_bitmap();
    foreach (count_read[k])
      count_read[k] = 1'b0;
    spaced_lists = 1'b1;
    list_spacing = 200;
    list_counts = 1'b1;
    run_pass(next_pass_number(current_pass), 32'h0, 1'b0, 100000);
    spaced_lists = 1'b0;
    list_spacing = 80;
    list_counts = 1'b0;
    check_probe_figures("lists one at a time", 2);

    // Each list on its own, where the read came after its result and before the next list
    checked = 0;
    for (int k = 0; k < t; k++) begin
      int v;
      logic [31:0] previous;
      v = spaced_vertex[k];
      previous = k == 0 ? 32'h0 : count_value[k - 1];
      if (!count_read[k] || (k > 0 && !count_read[k - 1]) || !reported[v] || result_cycle[v] >= count_asked[k]
          || (k + 1 < t && count_done[k] >= list_start_cycle[spaced_vertex[k + 1]])
          || (k > 0 && count_done[k - 1] >= list_start_cycle[v]))
        continue;
      checked++;
      if (count_value[k] - previous < 32'(probes_min[v]) || count_value[k] - previous > 32'(probes_max[v]))
        report_error($sformatf("list %0d of %0d sources probed %0d times, expected %0d to %0d", k,
                               neighbors[v].size(), count_value[k] - previous, probes_min[v], probes_max[v]));
    end
    $display("bench: lists one at a time: PROBE_COUNT checked for %0d of %0d lists on their own", checked, t);
    if (checked < t - 2)
      report_error($sformatf("PROBE_COUNT read between lists for only %0d of %0d lists", checked, t));
  endtask

  // Probes per 1,000 cycles that one lane keeps up in two, three and four banks. These are
  // about 5% under the figures of the design, which the decoder limits in four banks and the
  // mix of banks in the window limits in two and three.
  localparam int LANE_RATE_MIN [5] = '{0, 0, 1850, 2400, 3000};

  task automatic run_rate_pass();
    int r;
    clear_pass_graph(RATE_LISTS);
    r = 0;
    for (int v = 0; v < RANGE_SIZE; v++)
      if (!visited_target[v >> 6][v & 63]) begin
        rate_banks[r] = 4 - r;
        make_rate_list(v, rate_banks[r], r == 0 ? 2000 : r == 1 ? 1800 : 1400);
        rate_vertex[r] = v;
        rate_stage[r] = 0;
        r++;
      end
    load_bitmap();
    spaced_lists = 1'b1;
    list_spacing = 800;
    list_rates = 1'b1;
    run_pass(next_pass_number(current_pass), 32'h0, 1'b0, 100000);
    spaced_lists = 1'b0;
    list_spacing = 80;
    list_rates = 1'b0;

    // Both points must fall inside the list, which the lists before it bound
    for (r = 0; r < RATE_LISTS; r++) begin
      longint unsigned earlier;
      int rate;
      earlier = 0;
      for (int other = 0; other < RATE_LISTS; other++)
        if (list_start_cycle[rate_vertex[other]] < list_start_cycle[rate_vertex[r]])
          earlier += 64'(neighbors[rate_vertex[other]].size());
      if (rate_stage[r] != 2) begin
        report_error($sformatf("list in %0d banks: no rate window", rate_banks[r]));
        continue;
      end
      rate = queue_rate(64'(list_rate_probes[r][1] - list_rate_probes[r][0]), 64'(list_rate_snapshot[r][1] - list_rate_snapshot[r][0]));
      $display("bench: one lane in %0d banks: %0d probes in %0d cycles, %0d per 1,000 cycles", rate_banks[r],
               list_rate_probes[r][1] - list_rate_probes[r][0], list_rate_snapshot[r][1] - list_rate_snapshot[r][0], rate);
      if (64'(list_rate_probes[r][0]) <= earlier || 64'(list_rate_probes[r][1]) >= earlier + 64'(neighbors[rate_vertex[r]].size()))
        report_error($sformatf("list in %0d banks: rate window at PROBE_COUNT %0d to %0d, outside the list", rate_banks[r],
                               list_rate_probes[r][0], list_rate_probes[r][1]));
      else if (rate < LANE_RATE_MIN[rate_banks[r]])
        report_error($sformatf("one lane in %0d banks: %0d probes per 1,000 cycles, so its ports waited on each other",
                               rate_banks[r], rate));
    end
    check_probe_figures("long lists one at a time", 4);
  endtask

  // Eight banks for the four ports of a lane, so that a port queues probes of two or three
  // banks while the window holds the oldest entries of several of them. The port must then
  // take only the oldest, and a second push in that cycle shows in the exact PROBE_COUNT.
  task automatic run_eight_bank_pass();
    queue_bank_count = 8;
    prepare_queue_pass(1'b0);
    run_queue_pass(next_pass_number(current_pass), "eight banks", 1'b1);
    queue_bank_count = 4;
  endtask

  task automatic test_queues();
    test_queue_full();
    test_reset_queues();
    for (int lane = 0; lane < LANES; lane++)
      run_contention_pass(lane);
    run_order_pass();
    run_rate_pass();
    run_eight_bank_pass();
  endtask

  // MAIN
  initial begin
    longint unsigned watchdog_ns;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    // The seed also sets the macros' power-on contents, so a run without it would start them at zero
    if (!$value$plusargs("seed=%d", seed))
      report_error("no +seed given");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_pass = $test$plusargs("trace_pass");
    foreach (rng_state[s])
      rng_state[s] = prng_seed(seed, s);
    cfg_phase_ns = 1.37 + 0.1 * (seed % 4);
    core_reset_min_ns = (64.0 * period_ns > 40.0 ? 64.0 * period_ns : 40.0) + 0.5 * period_ns;
    cfg_reset_min_ns = 8.0 * 4.0 + 0.5;
    visited_target = '{default: '1};
    visited_model = '{default: '1};
    visited_start = '{default: '1};
    next_model = '{default: '0};
    frontier = '{default: '0};
    clear_graph();
    foreach (open_slot[l, s])
      open_slot[l][s] = 1'b0;
    foreach (lane_stage[l])
      lane_stage[l] = 0;
    router_beat = '0;
    foreach (ring_head[q]) begin
      ring_head[q] = 0;
      ring_count[q] = 0;
    end
    $display("bench: test %s seed %0d core period %.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = !core_clk;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          cfg_clk = !cfg_clk;
          #2.0;
        end
      end
    join_none

    watchdog_ns = test_name == "workload" ? 400000 : 250000;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
        $finish;
      end
    join_none

    encoder_self_test();
    power_on();
    case (test_name)
      "workload":     test_workload();
      "peak":         test_peak();
      "backpressure": test_backpressure();
      "two_passes":   test_two_passes();
      "malformed":    test_malformed();
      "reset_load":   test_reset_in_load();
      "reset_lists":  test_reset_in_lists();
      "cfg_reset":    test_cfg_reset();
      "reset_start":  test_reset_in_start();
      "reset_sweep":  test_reset_sweep();
      "registers":    test_registers();
      "queues":       test_queues();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    repeat (50)
      @(posedge core_clk);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("bench: %0d core cycles", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
