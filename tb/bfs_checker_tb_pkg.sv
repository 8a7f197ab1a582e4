package bfs_checker_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_ERROR          = 8'h0C;
  localparam logic [7:0] ADDR_RANGE_BASE     = 8'h10;
  localparam logic [7:0] ADDR_BITMAP_INDEX   = 8'h14;
  localparam logic [7:0] ADDR_BITMAP_LO      = 8'h18;
  localparam logic [7:0] ADDR_BITMAP_HI      = 8'h1C;
  localparam logic [7:0] ADDR_PROBE_COUNT    = 8'h20;
  localparam logic [7:0] ADDR_CYCLE_SNAPSHOT = 8'h24;
  localparam logic [7:0] ADDR_CYCLE_COUNT    = 8'h28;
  localparam logic [7:0] ADDR_PEAK_PROBES    = 8'h2C;
  localparam logic [7:0] ADDR_FOUND_COUNT    = 8'h30;
  localparam logic [7:0] ADDR_REQUEST_COUNT  = 8'h34;
  localparam logic [7:0] ADDR_BRIDGE         = 8'hFC;

  // ERROR bits
  localparam int ERR_LIST_COUNT    = 0;
  localparam int ERR_LIST_TAG      = 1;
  localparam int ERR_LIST_ID       = 2;
  localparam int ERR_START_REFUSED = 3;
  localparam int ERR_BITMAP_BUSY   = 4;

  // STATUS fields
  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_DONE         = 1;
  localparam int STATUS_BITMAP_VALID = 2;

  localparam int RANGE_SIZE    = 4096;
  localparam int SOURCE_COUNT  = 1 << 18;
  localparam int FRONTIER_BEATS = 1024;
  // A 4-lane build unless the bench is compiled with BENCH_LANES
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam logic [31:0] ID_VALUE = 32'hBF5C_0000 | 32'(LANES);
  localparam int SLOTS = 4;

  // Malformed list kinds planted by the router
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_COUNT_HIGH = 1;
  localparam int FAULT_COUNT_LOW  = 2;
  localparam int FAULT_ID_HIGH    = 3;

  typedef byte unsigned byte_queue_t[$];
  typedef int unsigned id_queue_t[$];

  // RANDOM NUMBERS
  // xorshift64*, one state per stream so that the graph does not depend on traffic timing
  function automatic longint unsigned prng_next(inout longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint unsigned prng_seed(int unsigned seed, int unsigned stream);
    longint unsigned state;
    state = {32'(seed), 32'(stream)} ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
    repeat (4)
      void'(prng_next(state));
    return state;
  endfunction

  // LIST ENCODING
  function automatic int delta_bytes(longint unsigned delta);
    if (delta < 64'h100)
      return 1;
    if (delta < 64'h1_0000)
      return 2;
    if (delta < 64'h100_0000)
      return 3;
    return 4;
  endfunction

  // Encodes the given deltas as group-varint groups behind a count field. The count
  // may differ from the number of deltas to build malformed lists. With scramble set,
  // deltas get random lengths at or above the minimum and the reserved bytes, unused
  // tag bits and padding are random. Returns the stream padded to whole beats.
  function automatic void encode_deltas(input longint unsigned deltas[$], input int unsigned count,
                                        input bit scramble, inout longint unsigned state,
                                        output byte_queue_t stream);
    int groups;
    stream = {};
    stream.push_back(count[7:0]);
    stream.push_back(count[15:8]);
    stream.push_back(scramble ? 8'(prng_next(state)) : 8'h00);
    stream.push_back(scramble ? 8'(prng_next(state)) : 8'h00);

    groups = (deltas.size() + 3) / 4;
    for (int g = 0; g < groups; g++) begin
      byte unsigned tag;
      int lengths[4];
      tag = 0;
      for (int j = 0; j < 4; j++) begin
        int index;
        index = 4 * g + j;
        if (index < deltas.size()) begin
          lengths[j] = delta_bytes(deltas[index]);
          if (scramble && (prng_next(state) % 4 == 0))
            lengths[j] = lengths[j] + int'(prng_next(state) % 64'(5 - lengths[j]));
        end else begin
          lengths[j] = scramble ? 1 + int'(prng_next(state) % 4) : 1;
        end
        tag = tag | byte'((lengths[j] - 1) << (2 * j));
      end
      stream.push_back(tag);
      for (int j = 0; j < 4; j++) begin
        int index;
        index = 4 * g + j;
        if (index < deltas.size())
          for (int b = 0; b < lengths[j]; b++)
            stream.push_back(8'(deltas[index] >> (8 * b)));
      end
    end

    while (stream.size() % 32 != 0)
      stream.push_back(scramble ? 8'(prng_next(state)) : 8'h00);
  endfunction

  function automatic void ids_to_deltas(input id_queue_t ids, output longint unsigned deltas[$]);
    longint unsigned previous;
    deltas = {};
    previous = 0;
    foreach (ids[i]) begin
      deltas.push_back(64'(ids[i]) - previous);
      previous = 64'(ids[i]);
    end
  endfunction

  function automatic void encode_list(input id_queue_t ids, input bit scramble,
                                      inout longint unsigned state, output byte_queue_t stream);
    longint unsigned deltas[$];
    ids_to_deltas(ids, deltas);
    encode_deltas(deltas, ids.size(), scramble, state, stream);
  endfunction

  // Plain encoding in which group split_group starts a new beat. The deltas of the groups
  // ahead of it are widened to fill the beat before it. Returns 0 when they cannot fill it.
  function automatic bit encode_split_list(input id_queue_t ids, input int split_group,
                                           output byte_queue_t stream);
    longint unsigned deltas[$];
    int lengths[$];
    int size;
    int missing;
    ids_to_deltas(ids, deltas);
    stream = {};
    if (4 * split_group >= deltas.size())
      return 0;

    lengths = {};
    size = 4 + split_group;
    foreach (deltas[k]) begin
      lengths.push_back(delta_bytes(deltas[k]));
      if (k < 4 * split_group)
        size += lengths[k];
    end
    missing = (32 - size % 32) % 32;
    for (int k = 0; k < 4 * split_group && missing > 0; k++) begin
      int added;
      added = 4 - lengths[k] < missing ? 4 - lengths[k] : missing;
      lengths[k] += added;
      missing -= added;
    end
    if (missing > 0)
      return 0;

    stream.push_back(8'(ids.size()));
    stream.push_back(8'(ids.size() >> 8));
    stream.push_back(8'h00);
    stream.push_back(8'h00);
    for (int g = 0; g < (deltas.size() + 3) / 4; g++) begin
      byte unsigned tag;
      tag = 0;
      for (int j = 0; j < 4; j++)
        if (4 * g + j < deltas.size())
          tag = tag | byte'((lengths[4 * g + j] - 1) << (2 * j));
      stream.push_back(tag);
      for (int j = 0; j < 4 && 4 * g + j < deltas.size(); j++)
        for (int b = 0; b < lengths[4 * g + j]; b++)
          stream.push_back(8'(deltas[4 * g + j] >> (8 * b)));
    end
    while (stream.size() % 32 != 0)
      stream.push_back(8'h00);
    return 1;
  endfunction

  // Reference decoder. Returns 1 when the stream is well formed: the last counted
  // byte lies in the last beat and every neighbor is below 2^18.
  function automatic bit decode_list(input byte_queue_t stream, output longint unsigned ids[$]);
    int count;
    int position;
    int last_byte;
    byte unsigned tag;
    longint unsigned sum;
    bit good;
    ids = {};
    good = 1;
    count = int'(stream[0]) | (int'(stream[1]) << 8);
    position = 4;
    last_byte = 3;
    sum = 0;
    tag = 0;
    for (int k = 0; k < count; k++) begin
      int length;
      longint unsigned delta;
      if (k % 4 == 0) begin
        if (position >= stream.size())
          return 0;
        tag = stream[position];
        position++;
      end
      length = int'((tag >> (2 * (k % 4))) & 8'h3) + 1;
      delta = 0;
      for (int b = 0; b < length; b++) begin
        if (position >= stream.size())
          return 0;
        delta = delta | (64'(stream[position]) << (8 * b));
        position++;
      end
      sum = sum + delta;
      ids.push_back(sum);
      if (sum >= 64'(SOURCE_COUNT))
        good = 0;
      last_byte = position - 1;
    end
    if (last_byte / 32 != int'(stream.size()) / 32 - 1)
      good = 0;
    return good;
  endfunction

endpackage
