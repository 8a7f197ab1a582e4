// Probe window of one lane: decoded neighbors, pushes to the crossbar unit and hit merge.
module probe_window #(
  parameter int ENTRIES = 12
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // Decoded groups
  input  logic            group_valid,
  input  logic [3:0]      group_mask,
  input  logic [4*18-1:0] group_id,
  input  logic [1:0]      group_slot,
  output logic [3:0]      group_taken,

  // Decoder status per vertex slot
  input  logic [3:0]      list_done,
  input  logic [3:0]      error_kill,
  input  logic [3:0]      decoder_busy,
  output logic [3:0]      kill,

  // Pushes to the crossbar unit, and its view of this lane's ports
  output logic [3:0]      push_valid,
  output logic [4*18-1:0] push_id,
  output logic [4*2-1:0]  push_slot,
  input  logic [4*2-1:0]  port_count,
  input  logic [4*16-1:0] port_banks,
  input  logic [3:0]      return_valid,
  input  logic [3:0]      return_hit,
  input  logic [4*18-1:0] return_id,
  input  logic [4*2-1:0]  return_slot,
  input  logic [3:0]      slot_busy,

  // Vertex events
  output logic [3:0]      hit_event,
  output logic [4*18-1:0] hit_parent,
  output logic [3:0]      end_event,
  output logic [3:0]      drop_notice
);

  // WINDOW STATE
  logic [ENTRIES-1:0] window_valid;
  logic [17:0]        window_id [ENTRIES];
  logic [1:0]         window_slot [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];      // older[i][j]: entry i entered before entry j
  logic [ENTRIES-1:0] shadow [ENTRIES];     // shadow[i][j]: entry i is older than j and in its bank

  // SLOT STATE
  logic [3:0]  list_finished;

  // INSERTION
  // The n-th neighbor still offered by the decoder goes to the n-th free entry, so the lower index is the older.
  // The registered free count ignores entries that leave in the same cycle. It may be one cycle low,
  // but it keeps the popcount off both the decoder's queue and the pick.
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] insert;
  logic [1:0]         insert_order [ENTRIES];
  logic [4:0]         free_before [ENTRIES];
  logic [4:0]         free_count;
  logic [2:0]         offered_before [4];
  logic               accept_group;
  logic [4:0]         free_total;

  always_comb begin
    free_entry = ~window_valid;
    for (int i = 0; i < ENTRIES; i++) begin
      free_before[i] = '0;
      for (int j = 0; j < i; j++) begin
        free_before[i] = free_before[i] + 5'(free_entry[j]);
      end
    end
    free_total = free_before[ENTRIES-1] + 5'(free_entry[ENTRIES-1]);
    offered_before[0] = '0;
    for (int p = 1; p < 4; p++) begin
      offered_before[p] = offered_before[p-1] + 3'(group_mask[p-1]);
    end
    accept_group = group_valid && !kill[group_slot];
    for (int p = 0; p < 4; p++) begin
      group_taken[p] = accept_group && group_mask[p] && 5'(offered_before[p]) < free_count;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      insert[i] = 1'b0;
      insert_order[i] = '0;
      for (int p = 0; p < 4; p++) begin
        if (group_taken[p] && free_entry[i] && 5'(offered_before[p]) == free_before[i]) begin
          insert[i] = 1'b1;
          insert_order[i] = 2'(p);
        end
      end
    end
  end

  // PICK
  // Each port of the lane has three places in the crossbar unit: the port and a two-entry queue.
  // A bank that a port holds, or that the window has just pushed to it, goes to that port only, so
  // the lane's ports never meet on one bank. The oldest entry of each other bank is free, and the
  // free entries go oldest first to the ports that have a place and no entry of their own.
  // The crossbar's view is registered there, so no grant reaches this logic.
  logic [3:0]         has_place;
  logic [3:0]         owned [ENTRIES];           // per port: the entry's bank is held by that port
  logic [3:0]         banks_match [ENTRIES];     // per port: the unit's banks named the entry's bank a cycle ago
  logic [3:0]         push_match [ENTRIES];      // per port: the push register holds the entry's bank
  logic [3:0]         push_match_last [ENTRIES]; // per port: the push register held it a cycle ago
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] leader;
  logic [ENTRIES-1:0] own_leader [4];
  logic [ENTRIES-1:0] free_leader;
  logic [3:0]         has_own;
  logic [3:0]         needs_free;
  logic [1:0]         free_order [4];
  logic [2:0]         free_rank [ENTRIES];       // older free leaders, counted up to four
  logic [ENTRIES-1:0] own_first [4];             // per port: its oldest own leader
  logic [ENTRIES-1:0] free_at [4];               // per rank: the free leader with that many older ones
  logic [3:0]         uses_own;
  logic [3:0]         order_is [4];              // per port: one-hot free rank, zero when it takes none
  logic [ENTRIES-1:0] pick [4];
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] live;

  // Only four free ranks can meet a port, so the count stops there and stays shallow
  function automatic logic [2:0] add_to_four(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = 4'(a) + 4'(b);
    return sum > 4'd4 ? 3'd4 : 3'(sum);
  endfunction

  function automatic logic [2:0] count_to_four(input logic [ENTRIES-1:0] bits);
    logic [2:0] term [ENTRIES];
    for (int n = 0; n < ENTRIES; n++) begin
      term[n] = 3'(bits[n]);
    end
    for (int width = 1; width < ENTRIES; width = 2 * width) begin
      for (int n = 0; n + width < ENTRIES; n = n + 2 * width) begin
        term[n] = add_to_four(term[n], term[n + width]);
      end
    end
    return term[0];
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_place[k] = 3'(port_count[2*k +: 2]) + 3'(push_valid[k]) < 3'd3;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        owned[i][k] = banks_match[i][k] || push_match[i][k] || push_match_last[i][k];
      end
      live[i] = !kill[window_slot[i]];
    end
  end

  // An older entry of the same bank is in the same state, so blocking needs only its valid bit.
  logic [ENTRIES-1:0] older_than [ENTRIES];     // older_than[i][j]: entry j entered before entry i

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        older_than[i][j] = older[j][i];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked[i] = blocked[i] || (window_valid[j] && shadow[j][i]);
      end
      leader[i] = window_valid[i] && !blocked[i];
      free_leader[i] = leader[i] && !(|owned[i]);
      for (int k = 0; k < 4; k++) begin
        own_leader[k][i] = leader[i] && owned[i][k];
      end
    end

    for (int i = 0; i < ENTRIES; i++) begin
      free_rank[i] = count_to_four(free_leader & older_than[i]);
    end

    for (int k = 0; k < 4; k++) begin
      has_own[k] = |own_leader[k];
      needs_free[k] = has_place[k] && !has_own[k];
    end
    free_order[0] = '0;
    for (int k = 1; k < 4; k++) begin
      free_order[k] = free_order[k-1] + 2'(needs_free[k-1]);
    end

    for (int k = 0; k < 4; k++) begin
      uses_own[k] = has_place[k] && has_own[k];
      for (int r = 0; r < 4; r++) begin
        order_is[k][r] = needs_free[k] && free_order[k] == 2'(r);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        own_first[k][i] = own_leader[k][i] && !(|(own_leader[k] & older_than[i]));
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        free_at[r][i] = free_leader[i] && free_rank[i] == 3'(r);
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        pick[k][i] = uses_own[k] && own_first[k][i];
        for (int r = 0; r < 4; r++) begin
          pick[k][i] = pick[k][i] || (order_is[k][r] && free_at[r][i]);
        end
      end
    end

    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = pick[0][i] || pick[1][i] || pick[2][i] || pick[3][i];
    end
  end

  // PUSH REGISTERS
  // A pick whose vertex has just ended leaves the window but is not pushed. Each port's own pick
  // and each free rank is read out of the window before the port's choice between them, so that
  // the choice is the last gate.
  logic [3:0]  push_next;
  logic [17:0] pick_id [4];
  logic [1:0]  pick_slot [4];
  logic [7:0]  source_live;
  logic [17:0] source_id [8];
  logic [1:0]  source_slot [8];
  logic [ENTRIES-1:0] source [8];                // own picks of ports 0 to 3, then free ranks 0 to 3
  logic [7:0]  port_source [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      source[n] = own_first[n];
      source[4 + n] = free_at[n];
    end
    for (int n = 0; n < 8; n++) begin
      source_live[n] = |(source[n] & live);
      source_id[n] = '0;
      source_slot[n] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (source[n][i]) begin
          source_id[n] = source_id[n] | window_id[i];
          source_slot[n] = source_slot[n] | window_slot[i];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      port_source[k][4 +: 4] = order_is[k];
      port_source[k][3:0] = 4'(uses_own[k]) << k;
      push_next[k] = |(port_source[k] & source_live);
      pick_id[k] = '0;
      pick_slot[k] = '0;
      for (int n = 0; n < 8; n++) begin
        if (port_source[k][n]) begin
          pick_id[k] = pick_id[k] | source_id[n];
          pick_slot[k] = pick_slot[k] | source_slot[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= '0;
    end else begin
      push_valid <= push_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      push_id[18*k +: 18] <= pick_id[k];
      push_slot[2*k +: 2] <= pick_slot[k];
    end
  end

  // WINDOW UPDATE
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] window_valid_next;
  logic [4:0]         free_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      window_valid_next[i] = insert[i] || (window_valid[i] && !taken[i] && !kill[window_slot[i]]);
    end
    free_next = free_total;
    for (int p = 0; p < 4; p++) begin
      free_next = free_next - 5'(group_taken[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 5'(ENTRIES);
    end else begin
      free_count <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else begin
      window_valid <= window_valid_next;
    end
  end

  // Banks are compared once, as neighbors enter, against the window and each other
  logic [3:0]         group_bank [4];
  logic [ENTRIES-1:0] window_match [4];
  logic [3:0]         group_match [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      group_bank[p] = group_id[18*p + 6 +: 4];
    end
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        window_match[p][j] = group_bank[p] == window_id[j][9:6];
      end
      for (int q = 0; q < 4; q++) begin
        group_match[p][q] = group_bank[p] == group_bank[q];
      end
    end
  end

  // HELD BANKS
  // Each entry keeps, per port, whether the unit's banks named its bank and whether the push register
  // holds it or held it a cycle ago, so that the pick reads these flops alone. The unit's banks are a
  // cycle later here, and the two pushes cover the banks that entered a port meanwhile. An entry that
  // stays compares by its shadow bits, which name every valid pair in one bank; a new entry compares
  // its neighbor's bank.
  logic [ENTRIES-1:0] same_bank [ENTRIES];
  logic [ENTRIES-1:0] source_match [8];          // per source: entries in the bank that it pushes
  logic [3:0]         source_group_match [8];    // per source: offered neighbors in that bank
  logic [3:0]         group_push_match [4];      // per neighbor and port
  logic [3:0]         group_banks_match [4];     // per neighbor and port
  logic [3:0]         push_match_next [ENTRIES];
  logic [3:0]         banks_match_next [ENTRIES];
  logic [3:0]         push_match_last_next [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        same_bank[i][j] = shadow[i][j] || shadow[j][i];
      end
    end
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        source_match[n][i] = |(source[n] & live & same_bank[i]);
      end
      for (int p = 0; p < 4; p++) begin
        source_group_match[n][p] = |(source[n] & live & window_match[p]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        group_push_match[p][k] = push_valid[k] && push_id[18*k + 6 +: 4] == group_bank[p];
        group_banks_match[p][k] = port_banks[16*k + group_bank[p]];
      end
    end

    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        push_match_next[i][k] = 1'b0;
        for (int n = 0; n < 8; n++) begin
          if (insert[i]) begin
            push_match_next[i][k] = push_match_next[i][k] || (port_source[k][n] && source_group_match[n][insert_order[i]]);
          end else begin
            push_match_next[i][k] = push_match_next[i][k] || (port_source[k][n] && source_match[n][i]);
          end
        end
        if (insert[i]) begin
          push_match_last_next[i][k] = group_push_match[insert_order[i]][k];
          banks_match_next[i][k] = group_banks_match[insert_order[i]][k];
        end else begin
          push_match_last_next[i][k] = push_match[i][k];
          banks_match_next[i][k] = port_banks[16*k + window_id[i][9:6]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        banks_match[i]     <= '0;
        push_match[i]      <= '0;
        push_match_last[i] <= '0;
      end else begin
        banks_match[i]     <= banks_match_next[i];
        push_match[i]      <= push_match_next[i];
        push_match_last[i] <= push_match_last_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (insert[i] && insert[j]) begin
          older[i][j]  <= i < j;
          shadow[i][j] <= i < j && group_match[insert_order[i]][insert_order[j]];
        end else if (insert[i]) begin
          older[i][j]  <= 1'b0;
          shadow[i][j] <= 1'b0;
        end else if (insert[j]) begin
          older[i][j]  <= 1'b1;
          shadow[i][j] <= window_match[insert_order[j]][i];
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert[i] | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [17:0] id;
    logic [1:0]  slot;

    always_ff @(posedge entry_clk[i]) begin
      id   <= group_id[18*insert_order[i] +: 18];
      slot <= group_slot;
    end

    assign window_id[i]   = id;
    assign window_slot[i] = slot;
  end

  // HIT MERGE
  // The lowest-numbered hitting port of a slot gives the parent. The crossbar unit drops a slot's
  // probes one cycle after the window, so a hit that returns in that cycle is ignored here.
  logic [3:0]  slot_hit;
  logic [17:0] slot_parent [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_hit[s] = 1'b0;
      slot_parent[s] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (return_valid[k] && return_hit[k] && return_slot[2*k +: 2] == 2'(s) && !drop_notice[s]) begin
          slot_hit[s] = 1'b1;
          slot_parent[s] = return_id[18*k +: 18];
        end
      end
    end
  end

  assign kill = slot_hit | error_kill;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_event   <= '0;
      drop_notice <= '0;
    end else begin
      hit_event   <= slot_hit;
      drop_notice <= kill;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      hit_parent[18*s +: 18] <= slot_parent[s];
    end
  end

  // SLOT END
  // A slot ends once its list is consumed and nothing of it is left in the window, the push
  // registers or the crossbar unit, whose status is one cycle late but covers this cycle's pushes
  logic [3:0] in_flight;
  logic [3:0] slot_end;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = decoder_busy[s] || error_kill[s] || slot_busy[s];
      for (int i = 0; i < ENTRIES; i++) begin
        in_flight[s] = in_flight[s] || (window_valid[i] && window_slot[i] == 2'(s));
      end
      for (int k = 0; k < 4; k++) begin
        in_flight[s] = in_flight[s] || (push_valid[k] && push_slot[2*k +: 2] == 2'(s));
      end
      slot_end[s] = list_finished[s] && !in_flight[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_finished <= '0;
      end_event     <= '0;
    end else begin
      list_finished <= (list_finished | list_done) & ~slot_end;
      end_event     <= slot_end;
    end
  end

endmodule
