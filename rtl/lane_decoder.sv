// List decoder of one lane: group-varint groups to four neighbor IDs per cycle.
module lane_decoder (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // Segment buffer rows
  input  logic            rows_available,
  output logic            read_enable,
  input  logic            row_valid,
  input  logic [255:0]    row_data,
  input  logic            row_last,
  input  logic [1:0]      row_slot,

  // Decoded groups
  output logic            group_valid,
  output logic [3:0]      group_mask,
  output logic [4*18-1:0] group_id,
  output logic [1:0]      group_slot,
  input  logic [3:0]      group_taken,

  // Vertex slot status
  input  logic [3:0]      kill,
  output logic [3:0]      list_done,
  output logic [3:0]      error_kill,
  output logic [3:0]      decoder_busy,
  output logic            error_count,
  output logic            error_id
);

  localparam logic [1:0] HEAD  = 2'd0;
  localparam logic [1:0] GROUP = 2'd1;
  localparam logic [1:0] SKIP  = 2'd2;

  // BYTE WINDOW
  // Consuming a row moves the head pointer, not the data
  logic [1:0]   held_valid;
  logic [255:0] held_data [2];
  logic         held_last [2];
  logic [1:0]   held_slot [2];
  logic         head;
  logic         row0_valid;
  logic [255:0] row0_data;
  logic         row0_last;
  logic [1:0]   row0_slot;
  logic         row1_valid;
  logic [127:0] row1_data;
  logic         row1_last;
  logic         read_request;

  assign row0_valid = held_valid[head];
  assign row0_data  = held_data[head];
  assign row0_last  = held_last[head];
  assign row0_slot  = held_slot[head];
  assign row1_valid = held_valid[!head];
  assign row1_data  = held_data[!head][127:0];
  assign row1_last  = held_last[!head];

  // GROUP START STATE
  logic [1:0]   state;
  logic [4:0]   offset;
  logic [15:0]  remaining;
  logic [2:0]   group_count;                // neighbors in the group at the offset
  logic         last_group;
  logic [1:0]   list_slot;
  logic         first_group;

  // PIPELINE REGISTERS
  logic         extract_valid;
  logic [135:0] extract_bytes;
  logic [3:0]   extract_mask;
  logic [1:0]   extract_slot;
  logic         extract_first;
  logic         value_valid;
  logic [17:0]  value_delta [4];
  logic [3:0]   value_over;
  logic [3:0]   value_mask;
  logic [1:0]   value_slot;
  logic         value_first;
  logic         delta_valid;
  logic [19:0]  delta_prefix [4];
  logic [3:0]   delta_over;
  logic [3:0]   delta_mask;
  logic [1:0]   delta_slot;
  logic         delta_first;
  logic [17:0]  base_id;

  // The pipeline advances on a registered ready from the group queue.
  // This keeps the window's free count out of the decoder loops.
  logic advance;

  // STAGE A: GROUP START
  // Every byte of both held rows is treated as a possible tag byte, and the end of a group that
  // starts there is worked out from the flops in parallel with the offset select. Only the last
  // group can hold fewer than four deltas, so its row-end test is formed for every count, and the
  // count picks one after the select. The offset after the last group is never used.
  logic [5:0] span_bytes;
  logic [4:0] start_next [2][32];           // offset after a four-delta group
  logic [3:0] start_over [2][32];           // bit g: a group of g+1 deltas ends in row 1
  logic       start_full [2][32];           // a four-delta group ends at the last byte of row 0
  logic [4:0] offset_next;
  logic [3:0] over_by_count;
  logic       ends_at_row_end;
  logic       needs_next_row;
  logic       end_in_row1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 32; b++) begin
        span_bytes = 6'(b) + 6'd1;
        for (int g = 0; g < 4; g++) begin
          span_bytes = span_bytes + 6'(held_data[r][8*b + 2*g +: 2]) + 6'd1;
          start_over[r][b][g] = span_bytes > 6'd32;
        end
        start_full[r][b] = span_bytes == 6'd32;
        start_next[r][b] = span_bytes[4:0];
      end
    end
    offset_next = start_next[head][offset];
    over_by_count = start_over[head][offset];
    ends_at_row_end = start_full[head][offset];
    end_in_row1 = over_by_count[2'(group_count - 3'd1)];
    needs_next_row = end_in_row1 || (ends_at_row_end && !last_group);
  end

  logic       emit;
  logic       shift;
  logic       count_fault;
  logic       list_end;
  logic [1:0] state_next;

  always_comb begin
    emit = 1'b0;
    shift = 1'b0;
    count_fault = 1'b0;
    list_end = 1'b0;
    state_next = state;
    case (state)
      HEAD: begin
        if (row0_valid) begin
          if (row0_data[15:0] == 16'd0) begin
            count_fault = !row0_last;
            state_next = SKIP;
          end else begin
            state_next = GROUP;
          end
        end
      end
      GROUP: begin
        if (kill[list_slot]) begin
          state_next = SKIP;
        end else if (row0_valid) begin
          if (needs_next_row && row0_last) begin
            count_fault = 1'b1;
            state_next = SKIP;
          end else if (advance && (row1_valid || !end_in_row1)) begin
            shift = end_in_row1 || ends_at_row_end || last_group;
            if (last_group) begin
              count_fault = end_in_row1 ? !row1_last : !row0_last;
              emit = !count_fault;
              list_end = !count_fault && !end_in_row1;
              state_next = list_end ? HEAD : SKIP;
            end else begin
              emit = 1'b1;
            end
          end
        end
      end
      default: begin
        if (row0_valid) begin
          shift = 1'b1;
          if (row0_last) begin
            list_end = 1'b1;
            state_next = HEAD;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEAD;
    end else begin
      state <= state_next;
    end
  end

  // The group count and the last-group flag are registered beside the remaining count, to keep
  // the 16-bit compares out of the loop.
  always_ff @(posedge clk) begin
    if (state == HEAD && row0_valid) begin
      remaining   <= row0_data[15:0];
      group_count <= (row0_data[15:0] >= 16'd4) ? 3'd4 : 3'(row0_data[15:0]);
      last_group  <= row0_data[15:0] <= 16'd4;
      offset      <= 5'd4;
      list_slot   <= row0_slot;
      first_group <= 1'b1;
    end else if (emit) begin
      remaining   <= last_group ? 16'd0 : remaining - 16'd4;
      group_count <= last_group ? 3'd0 : (remaining >= 16'd8) ? 3'd4 : 3'(remaining - 16'd4);
      last_group  <= last_group || remaining <= 16'd8;
      offset      <= offset_next;
      first_group <= 1'b0;
    end
  end

  // ROW WINDOW UPDATE
  // A row lands in the register that is empty at the start of the cycle, whatever the loop decides
  logic       arrive_at;
  logic [1:0] held_valid_next;
  logic [1:0] row_clk;

  assign arrive_at = row0_valid ? !head : head;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      held_valid_next[r] = (held_valid[r] && !(shift && head == 1'(r))) || (row_valid && arrive_at == 1'(r));
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [255:0] data;
    logic         last;
    logic [1:0]   slot;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((row_valid && arrive_at == 1'(r)) || rst),
      .test_enable (test_enable),
      .gated_clk   (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      data <= row_data;
      last <= row_last;
      slot <= row_slot;
    end

    assign held_data[r] = data;
    assign held_last[r] = last;
    assign held_slot[r] = slot;
  end

  // The read is requested a cycle ahead and assumes that no row is consumed meanwhile
  assign read_enable = read_request && rows_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid   <= '0;
      head         <= 1'b0;
      read_request <= 1'b0;
    end else begin
      held_valid   <= held_valid_next;
      head         <= head ^ shift;
      read_request <= (2'(held_valid_next[0]) + 2'(held_valid_next[1]) + 2'(read_enable)) < 2'd2;
    end
  end

  // STAGE B: BYTE EXTRACTION
  logic [383:0] pair;
  logic [135:0] span;
  logic         extract_clk;

  assign pair = {row1_data[127:0], row0_data};

  always_comb begin
    for (int k = 0; k < 17; k++) begin
      span[8*k +: 8] = pair[8*(32'(offset) + k) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      extract_valid <= 1'b0;
    end else if (advance) begin
      extract_valid <= emit;
    end else begin
      extract_valid <= extract_valid && !kill[extract_slot];
    end
  end

  clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (emit | rst),
    .test_enable (test_enable),
    .gated_clk   (extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    extract_bytes <= span;
    extract_slot  <= list_slot;
    extract_first <= first_group;
    for (int j = 0; j < 4; j++) begin
      extract_mask[j] <= 3'(j) < group_count;
    end
  end

  // STAGE C: DELTAS
  logic [1:0]  size [4];
  logic [3:0]  position [4];
  logic [31:0] delta [4];
  logic [3:0]  over;
  logic        oversize;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      size[j] = extract_bytes[2*j +: 2];
    end
    position[0] = 4'd1;
    for (int j = 1; j < 4; j++) begin
      position[j] = position[j-1] + 4'(size[j-1]) + 4'd1;
    end
    for (int j = 0; j < 4; j++) begin
      delta[j] = extract_bytes[8*position[j] +: 32];
      case (size[j])
        2'd0:    delta[j] = delta[j] & 32'h0000_00ff;
        2'd1:    delta[j] = delta[j] & 32'h0000_ffff;
        2'd2:    delta[j] = delta[j] & 32'h00ff_ffff;
        default: delta[j] = delta[j];
      endcase
    end
    oversize = 1'b0;
    for (int j = 0; j < 4; j++) begin
      oversize = oversize || (|delta[j][31:18]);
      over[j] = oversize;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end else if (advance) begin
      value_valid <= extract_valid && !kill[extract_slot];
    end else begin
      value_valid <= value_valid && !kill[value_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        value_delta[j] <= delta[j][17:0];
      end
      value_over  <= over;
      value_mask  <= extract_mask;
      value_slot  <= extract_slot;
      value_first <= extract_first;
    end
  end

  // STAGE D: PREFIX SUMS
  logic [19:0] prefix [4];
  logic [19:0] sum;                         // deltas 2 and 3

  always_comb begin
    prefix[0] = 20'(value_delta[0]);
    prefix[1] = 20'(value_delta[0]) + 20'(value_delta[1]);
    sum = 20'(value_delta[2]) + 20'(value_delta[3]);
    prefix[2] = prefix[1] + 20'(value_delta[2]);
    prefix[3] = prefix[1] + sum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
    end else if (advance) begin
      delta_valid <= value_valid && !kill[value_slot];
    end else begin
      delta_valid <= delta_valid && !kill[delta_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        delta_prefix[j] <= prefix[j];
      end
      delta_over   <= value_over;
      delta_mask   <= value_mask;
      delta_slot   <= value_slot;
      delta_first  <= value_first;
    end
  end

  // STAGE E: RUNNING ID
  // The next base is one add of the group's total, the four IDs are added beside it
  logic [17:0] base;
  logic [20:0] neighbor [4];
  logic [3:0]  bad;
  logic        id_fault;

  always_comb begin
    base = delta_first ? 18'd0 : base_id;
    for (int j = 0; j < 4; j++) begin
      neighbor[j] = 21'(base) + 21'(delta_prefix[j]);
      bad[j] = delta_mask[j] && (delta_over[j] || (|neighbor[j][20:18]));
    end
    id_fault = delta_valid && !kill[delta_slot] && (|bad);
  end

  always_ff @(posedge clk) begin
    if (advance && delta_valid) begin
      base_id <= neighbor[3][17:0];
    end
  end

  // GROUP QUEUE
  // Entry 0 is offered to the window, which may take part of it
  logic            queue_valid [2];
  logic [3:0]      queue_mask [2];
  logic [1:0]      queue_slot [2];
  logic [4*18-1:0] queue_id [2];
  logic            push;
  logic            head_done;
  logic            keep [2];
  logic [3:0]      head_mask;
  logic            ready;

  assign push = advance && delta_valid && !kill[delta_slot] && !(|bad);
  assign head_mask = queue_mask[0] & ~group_taken;
  assign head_done = !queue_valid[0] || head_mask == 4'd0 || kill[queue_slot[0]];
  assign keep[0] = !head_done;
  assign keep[1] = queue_valid[1] && !kill[queue_slot[1]];
  assign advance = ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      ready          <= 1'b1;
    end else begin
      if (keep[0]) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= keep[1] || push;
      end else if (keep[1]) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= push;
      end else begin
        queue_valid[0] <= push;
        queue_valid[1] <= 1'b0;
      end
      ready <= !((keep[0] || keep[1] || push) && (keep[0] ? (keep[1] || push) : (keep[1] && push)));
    end
  end

  always_ff @(posedge clk) begin
    if (keep[0]) begin
      queue_mask[0] <= head_mask;
      if (keep[1]) begin
        queue_mask[1] <= queue_mask[1];
      end else begin
        queue_mask[1] <= delta_mask;
        queue_slot[1] <= delta_slot;
        for (int j = 0; j < 4; j++) begin
          queue_id[1][18*j +: 18] <= neighbor[j][17:0];
        end
      end
    end else if (keep[1]) begin
      queue_mask[0] <= queue_mask[1];
      queue_slot[0] <= queue_slot[1];
      queue_id[0]   <= queue_id[1];
      queue_mask[1] <= delta_mask;
      queue_slot[1] <= delta_slot;
      for (int j = 0; j < 4; j++) begin
        queue_id[1][18*j +: 18] <= neighbor[j][17:0];
      end
    end else begin
      queue_mask[0] <= delta_mask;
      queue_slot[0] <= delta_slot;
      for (int j = 0; j < 4; j++) begin
        queue_id[0][18*j +: 18] <= neighbor[j][17:0];
      end
    end
  end

  assign group_valid = queue_valid[0];
  assign group_mask  = queue_mask[0];
  assign group_slot  = queue_slot[0];
  assign group_id    = queue_id[0];

  // FAULTS AND SLOT STATUS
  // Faults and list ends are registered once before they are decoded to their slot, which keeps
  // the slot decode out of the group start loop and the running-ID add. All of them reach the
  // window one cycle later, in their original order. A registered ID fault counts as busy, so that
  // its slot cannot end before the kill.
  logic       count_fault_seen;
  logic       count_fault_kill;
  logic       list_end_seen;
  logic [1:0] status_slot;
  logic       id_fault_seen;
  logic [1:0] id_fault_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_fault_seen <= 1'b0;
      count_fault_kill <= 1'b0;
      list_end_seen    <= 1'b0;
      id_fault_seen    <= 1'b0;
    end else begin
      count_fault_seen <= count_fault;
      count_fault_kill <= count_fault && state == GROUP;
      list_end_seen    <= list_end;
      id_fault_seen    <= advance && id_fault;
    end
  end

  always_ff @(posedge clk) begin
    status_slot   <= list_slot;
    id_fault_slot <= delta_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_kill  <= '0;
      error_count <= 1'b0;
      error_id    <= 1'b0;
      list_done   <= '0;
    end else begin
      error_kill  <= '0;
      if (count_fault_kill) begin
        error_kill[status_slot] <= 1'b1;
      end
      if (id_fault_seen) begin
        error_kill[id_fault_slot] <= 1'b1;
      end
      error_count <= count_fault_seen;
      error_id    <= id_fault_seen;
      list_done   <= '0;
      if (list_end_seen) begin
        list_done[status_slot] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      decoder_busy[s] = (extract_valid && extract_slot == 2'(s))
                     || (value_valid && value_slot == 2'(s))
                     || (delta_valid && delta_slot == 2'(s))
                     || (queue_valid[0] && queue_slot[0] == 2'(s))
                     || (queue_valid[1] && queue_slot[1] == 2'(s))
                     || (state == GROUP && list_slot == 2'(s))
                     || (id_fault_seen && id_fault_slot == 2'(s));
    end
  end

endmodule
