// Probe window of one lane: decoded neighbors, candidates, probe ports and hit merge.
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

  // Probe ports
  output logic [3:0]      port_valid,
  output logic [4*16-1:0] port_request,
  output logic [4*4-1:0]  port_bank,
  output logic [4*8-1:0]  port_row,
  output logic [4*6-1:0]  port_bit,
  input  logic [3:0]      port_grant,
  input  logic [3:0]      port_hit,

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

  // CANDIDATES AND PORTS
  logic [3:0]  candidate_valid;
  logic [17:0] candidate_id [4];
  logic [1:0]  candidate_slot [4];
  logic [17:0] probe_id [4];
  logic [1:0]  probe_slot [4];
  logic [15:0] probe_request [4];  // one-hot bank, zero when the port is empty

  // PROBES IN FLIGHT
  logic [3:0]  read_valid;
  logic [17:0] read_id [4];
  logic [1:0]  read_slot [4];
  logic [3:0]  select_valid;
  logic [17:0] select_id [4];
  logic [1:0]  select_slot [4];
  logic [3:0]  return_valid;
  logic [17:0] return_id [4];
  logic [1:0]  return_slot [4];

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
  // A pick is the oldest entry of its bank among banks not held, and the four oldest such leaders are taken.
  // A bank is held when a port was refused in the last cycle, for that port's probe and its candidate.
  // Excluding every occupied port instead would leave no pick once a lane holds four banks.
  logic [15:0]        stall_bank [4];
  logic [3:0]         port_stalled;
  logic [3:0]         entry_in_stall [ENTRIES];  // per port: the entry's bank is one that the port holds when refused
  logic [3:0]         group_in_stall [4];
  logic [3:0]         insert_in_stall [ENTRIES];
  logic [ENTRIES-1:0] held_entry;           // the entry's bank is held in this cycle
  logic [ENTRIES-1:0] held_entry_next;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] leader;
  logic [3:0]         rank [ENTRIES];

  // The held state is looked up per entry ahead of the register, for the bank that the entry will
  // hold in the next cycle. The pick then starts from one flop per entry, not from a 16:1 select.
  // The bank lookups use registered state only, so the late grant meets them in one AND-OR.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stall_bank[k] = probe_request[k];
      if (candidate_valid[k]) begin
        stall_bank[k] = stall_bank[k] | (16'd1 << candidate_id[k][9:6]);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        entry_in_stall[i][k] = stall_bank[k][window_id[i][9:6]];
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        group_in_stall[p][k] = stall_bank[k][group_id[18*p + 6 +: 4]];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      insert_in_stall[i] = insert[i] ? group_in_stall[insert_order[i]] : entry_in_stall[i];
    end

    for (int k = 0; k < 4; k++) begin
      port_stalled[k] = port_valid[k] && !port_grant[k];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      held_entry_next[i] = |(port_stalled & insert_in_stall[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_entry <= '0;
    end else begin
      held_entry <= held_entry_next;
    end
  end

  // An older entry of the same bank shares the held state, so blocking needs only its valid bit.
  // The rank is an add of single bits, which maps to a shallow adder tree.
  logic [ENTRIES-1:0] blocked;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = window_valid[i] && !held_entry[i];
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked[i] = blocked[i] || (window_valid[j] && shadow[j][i]);
      end
      leader[i] = eligible[i] && !blocked[i];
    end

    for (int i = 0; i < ENTRIES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        rank[i] = rank[i] + 4'(leader[j] && older[j][i]);
      end
    end
  end

  // PORT AND CANDIDATE LOAD
  // Candidates that will be replaced in any case (empty, or behind an empty port) take the oldest picks.
  // The order then depends on registered state only and stays off the grant loop.
  logic [3:0]         port_free;
  logic [3:0]         replace;
  logic [3:0]         certain;
  logic [1:0]         order [4];
  logic [2:0]         certain_count;
  logic [2:0]         uncertain_count;
  logic [2:0]         certain_seen;
  logic [ENTRIES-1:0] offer [4];
  logic [17:0]        offer_id [4];
  logic [1:0]         offer_slot [4];
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] live;
  logic [3:0]         offer_live;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = !kill[window_slot[i]];
    end
    for (int k = 0; k < 4; k++) begin
      certain[k] = !candidate_valid[k] || !port_valid[k];
    end
    certain_count = '0;
    for (int k = 0; k < 4; k++) begin
      certain_count = certain_count + 3'(certain[k]);
    end
    uncertain_count = certain_count;
    certain_seen = '0;
    for (int k = 0; k < 4; k++) begin
      if (certain[k]) begin
        order[k] = certain_seen[1:0];
        certain_seen = certain_seen + 3'd1;
      end else begin
        order[k] = uncertain_count[1:0];
        uncertain_count = uncertain_count + 3'd1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      offer_id[k] = '0;
      offer_slot[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        offer[k][i] = leader[i] && rank[i] == 4'(order[k]);
        if (offer[k][i]) begin
          offer_id[k] = offer_id[k] | window_id[i];
          offer_slot[k] = offer_slot[k] | window_slot[i];
        end
      end
      offer_live[k] = |(offer[k] & live);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_free[k] = !port_valid[k] || port_grant[k];
      replace[k] = port_free[k] || !candidate_valid[k];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        taken[i] = taken[i] || (offer[k][i] && replace[k]);
      end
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

  // CANDIDATES AND PORTS UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= '0;
      port_valid      <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (replace[k]) begin
          candidate_valid[k] <= offer_live[k];
        end else begin
          candidate_valid[k] <= !kill[candidate_slot[k]];
        end
        if (port_free[k]) begin
          port_valid[k] <= candidate_valid[k] && !kill[candidate_slot[k]];
        end else begin
          port_valid[k] <= !kill[probe_slot[k]];
        end
      end
    end
  end

  // The bank request is decoded and qualified as the port is loaded, so the arbiters start from
  // flops of their own, apart from the heavily loaded valid bits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        probe_request[k] <= '0;
      end else if (port_free[k]) begin
        probe_request[k] <= (candidate_valid[k] && !kill[candidate_slot[k]]) ? 16'd1 << candidate_id[k][9:6] : '0;
      end else if (kill[probe_slot[k]]) begin
        probe_request[k] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (replace[k]) begin
        candidate_id[k]   <= offer_id[k];
        candidate_slot[k] <= offer_slot[k];
      end
      if (port_free[k]) begin
        probe_id[k]   <= candidate_id[k];
        probe_slot[k] <= candidate_slot[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_request[16*k +: 16] = probe_request[k];
      port_bank[4*k +: 4] = probe_id[k][9:6];
      port_row[8*k +: 8]  = probe_id[k][17:10];
      port_bit[6*k +: 6]  = probe_id[k][5:0];
    end
  end

  // IN-FLIGHT TRACKING
  // A killed vertex's probes lose their valid bit here, so their hits are never merged
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= '0;
      select_valid <= '0;
      return_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        read_valid[k]   <= port_valid[k] && port_grant[k] && !kill[probe_slot[k]];
        select_valid[k] <= read_valid[k] && !kill[read_slot[k]];
        return_valid[k] <= select_valid[k] && !kill[select_slot[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_id[k]     <= probe_id[k];
      read_slot[k]   <= probe_slot[k];
      select_id[k]   <= read_id[k];
      select_slot[k] <= read_slot[k];
      return_id[k]   <= select_id[k];
      return_slot[k] <= select_slot[k];
    end
  end

  // HIT MERGE
  // The lowest-numbered hitting port of a slot gives the parent
  logic [3:0]  slot_hit;
  logic [17:0] slot_parent [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_hit[s] = 1'b0;
      slot_parent[s] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (return_valid[k] && port_hit[k] && return_slot[k] == 2'(s)) begin
          slot_hit[s] = 1'b1;
          slot_parent[s] = return_id[k];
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
  // A slot ends once its list is consumed and nothing of it is left in the window, the ports or the pipeline
  logic [3:0] in_flight;
  logic [3:0] slot_end;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = decoder_busy[s] || error_kill[s];
      for (int i = 0; i < ENTRIES; i++) begin
        in_flight[s] = in_flight[s] || (window_valid[i] && window_slot[i] == 2'(s));
      end
      for (int k = 0; k < 4; k++) begin
        in_flight[s] = in_flight[s]
                    || (candidate_valid[k] && candidate_slot[k] == 2'(s))
                    || (port_valid[k] && probe_slot[k] == 2'(s))
                    || (read_valid[k] && read_slot[k] == 2'(s))
                    || (select_valid[k] && select_slot[k] == 2'(s))
                    || (return_valid[k] && return_slot[k] == 2'(s));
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
