// Probe ports with their queues, per-bank round-robin arbiters, forward and return select.
module probe_crossbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // From the windows, registered there
  input  logic [4*LANES-1:0]    push_valid,
  input  logic [4*LANES*18-1:0] push_id,
  input  logic [4*LANES*2-1:0]  push_slot,
  input  logic [4*LANES-1:0]    slot_drop,     // per lane and vertex slot, the window's hit or error one cycle late

  // To the windows, registered here
  output logic [4*LANES*2-1:0]  port_count,    // places taken after this cycle's moves
  output logic [4*LANES*16-1:0] port_banks,    // banks of the port and its queue, one cycle late
  output logic [4*LANES-1:0]    return_valid,
  output logic [4*LANES-1:0]    return_hit,
  output logic [4*LANES*18-1:0] return_id,
  output logic [4*LANES*2-1:0]  return_slot,
  output logic [4*LANES-1:0]    slot_busy,     // per lane and vertex slot, one cycle late

  output logic [15:0]           bank_probe,
  output logic [16*8-1:0]       bank_row,
  output logic [16*6-1:0]       bank_bit,
  input  logic [15:0]           bank_hit,

  output logic [4:0]            grant_count
);

  localparam int PORTS = 4 * LANES;

  // PORT STATE
  logic [PORTS-1:0] port_valid;
  logic [15:0]      port_request [PORTS];   // one-hot bank, zero when the port is empty
  logic [17:0]      port_id [PORTS];
  logic [1:0]       port_slot [PORTS];
  logic [1:0]       queue_valid [PORTS];
  logic [17:0]      queue_id [PORTS][2];
  logic [1:0]       queue_slot [PORTS][2];
  logic [PORTS-1:0] port_grant;

  // PROBES IN FLIGHT
  logic [PORTS-1:0] read_valid;
  logic [17:0]      read_id [PORTS];
  logic [1:0]       read_slot [PORTS];
  logic [PORTS-1:0] select_valid;
  logic [17:0]      select_id [PORTS];
  logic [1:0]       select_slot [PORTS];
  logic [3:0]       grant_bank [PORTS];
  logic [3:0]       read_bank [PORTS];

  // ARBITERS
  // Each bank grants the first requesting port above its last grant, else the first from port 0.
  // The find-first is a parallel prefix OR, so the grant is a few gates deep from the request flops.
  logic [PORTS-1:0] request [16];
  logic [PORTS-1:0] masked [16];
  logic [PORTS-1:0] grant [16];
  logic [PORTS-1:0] priority_mask [16];

  function automatic logic [PORTS-1:0] below(input logic [PORTS-1:0] bits);
    logic [PORTS-1:0] span;
    span = bits << 1;
    for (int d = 1; d < PORTS; d = 2 * d) begin
      span = span | (span << d);
    end
    return span;
  endfunction

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = port_request[p][b];
      end
      masked[b] = request[b] & priority_mask[b];
      if (|masked[b]) begin
        grant[b] = masked[b] & ~below(masked[b]);
      end else begin
        grant[b] = request[b] & ~below(request[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (rst) begin
        priority_mask[b] <= '0;
      end else if (|request[b]) begin
        priority_mask[b] <= below(grant[b]);
      end
    end
  end

  // FORWARD SELECT
  always_comb begin
    port_grant = '0;
    for (int b = 0; b < 16; b++) begin
      port_grant = port_grant | grant[b];
      bank_probe[b] = |request[b];
      bank_row[8*b +: 8] = '0;
      bank_bit[6*b +: 6] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[b][p]) begin
          bank_row[8*b +: 8] = bank_row[8*b +: 8] | port_id[p][17:10];
          bank_bit[6*b +: 6] = bank_bit[6*b +: 6] | port_id[p][5:0];
        end
      end
    end
  end

  // QUEUE AND PORT MOVES
  // Waiting probes are the two queue entries and the window's push, oldest first. A port that is
  // empty, granted or dropped loads the oldest live one, and the rest close up in the queue.
  // The window pushes only into free places, so three places always hold them.
  logic [2:0]  wait_live [PORTS];
  logic [17:0] wait_id [PORTS][3];
  logic [1:0]  wait_slot [PORTS][3];
  logic [17:0] first_id [PORTS];
  logic [1:0]  first_slot [PORTS];
  logic        first_valid [PORTS];
  logic [17:0] rest_id [PORTS][2];
  logic [1:0]  rest_slot [PORTS][2];
  logic [1:0]  rest_valid [PORTS];
  logic [17:0] all_id [PORTS][2];
  logic [1:0]  all_slot [PORTS][2];
  logic [1:0]  all_valid [PORTS];
  logic [1:0]  live_count [PORTS];
  logic [PORTS-1:0] port_drop;
  logic [PORTS-1:0] port_stays;

  function automatic logic dropped(input logic [4*LANES-1:0] drops, input int port, input logic [1:0] slot);
    return drops[4 * (port / 4) + int'(slot)];
  endfunction

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      wait_id[p][0]   = queue_id[p][0];
      wait_slot[p][0] = queue_slot[p][0];
      wait_id[p][1]   = queue_id[p][1];
      wait_slot[p][1] = queue_slot[p][1];
      wait_id[p][2]   = push_id[18*p +: 18];
      wait_slot[p][2] = push_slot[2*p +: 2];
      wait_live[p][0] = queue_valid[p][0] && !dropped(slot_drop, p, queue_slot[p][0]);
      wait_live[p][1] = queue_valid[p][1] && !dropped(slot_drop, p, queue_slot[p][1]);
      wait_live[p][2] = push_valid[p] && !dropped(slot_drop, p, push_slot[2*p +: 2]);
      live_count[p] = 2'(wait_live[p][0]) + 2'(wait_live[p][1]) + 2'(wait_live[p][2]);

      // Live entries packed to the front, in age order
      all_valid[p] = '0;
      all_id[p][0] = wait_id[p][2];
      all_slot[p][0] = wait_slot[p][2];
      all_id[p][1] = wait_id[p][2];
      all_slot[p][1] = wait_slot[p][2];
      first_valid[p] = |wait_live[p];
      first_id[p] = wait_id[p][2];
      first_slot[p] = wait_slot[p][2];
      rest_valid[p] = '0;
      rest_id[p][0] = wait_id[p][2];
      rest_slot[p][0] = wait_slot[p][2];
      rest_id[p][1] = wait_id[p][2];
      rest_slot[p][1] = wait_slot[p][2];
      if (wait_live[p][0]) begin
        first_id[p] = wait_id[p][0];
        first_slot[p] = wait_slot[p][0];
        all_valid[p][0] = 1'b1;
        all_id[p][0] = wait_id[p][0];
        all_slot[p][0] = wait_slot[p][0];
        if (wait_live[p][1]) begin
          rest_valid[p][0] = 1'b1;
          rest_id[p][0] = wait_id[p][1];
          rest_slot[p][0] = wait_slot[p][1];
          rest_valid[p][1] = wait_live[p][2];
          all_valid[p][1] = 1'b1;
          all_id[p][1] = wait_id[p][1];
          all_slot[p][1] = wait_slot[p][1];
        end else begin
          rest_valid[p][0] = wait_live[p][2];
          all_valid[p][1] = wait_live[p][2];
        end
      end else if (wait_live[p][1]) begin
        first_id[p] = wait_id[p][1];
        first_slot[p] = wait_slot[p][1];
        rest_valid[p][0] = wait_live[p][2];
        all_valid[p][0] = 1'b1;
        all_id[p][0] = wait_id[p][1];
        all_slot[p][0] = wait_slot[p][1];
        all_valid[p][1] = wait_live[p][2];
      end else begin
        all_valid[p][0] = wait_live[p][2];
      end

      port_drop[p] = dropped(slot_drop, p, port_slot[p]);
      port_stays[p] = port_valid[p] && !port_grant[p] && !port_drop[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        port_valid[p]   <= 1'b0;
        port_request[p] <= '0;
        queue_valid[p]  <= '0;
      end else if (port_stays[p]) begin
        queue_valid[p]  <= all_valid[p];
      end else begin
        port_valid[p]   <= first_valid[p];
        port_request[p] <= first_valid[p] ? 16'd1 << first_id[p][9:6] : '0;
        queue_valid[p]  <= rest_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int place = 0; place < 2; place++) begin
        if (port_stays[p]) begin
          queue_id[p][place]   <= all_id[p][place];
          queue_slot[p][place] <= all_slot[p][place];
        end else begin
          queue_id[p][place]   <= rest_id[p][place];
          queue_slot[p][place] <= rest_slot[p][place];
        end
      end
      if (!port_stays[p]) begin
        port_id[p]   <= first_id[p];
        port_slot[p] <= first_slot[p];
      end
    end
  end

  // WINDOW VIEW
  // The count is exact after this cycle's moves. The banks are those held at the start of the
  // cycle and so may name a bank that has just left, which only keeps its entries on this port.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        port_count[2*p +: 2] <= '0;
        port_banks[16*p +: 16] <= '0;
      end else begin
        port_count[2*p +: 2] <= live_count[p] + 2'(port_stays[p]);
        port_banks[16*p +: 16] <= port_request[p]
                                | (queue_valid[p][0] ? 16'd1 << queue_id[p][0][9:6] : '0)
                                | (queue_valid[p][1] ? 16'd1 << queue_id[p][1][9:6] : '0)
                                | (push_valid[p] ? 16'd1 << push_id[18*p + 6 +: 4] : '0);
      end
    end
  end

  // IN-FLIGHT TRACKING
  // A dropped vertex's probes lose their valid bit here, so their hits never reach the window
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        read_valid[p]   <= 1'b0;
        select_valid[p] <= 1'b0;
        return_valid[p] <= 1'b0;
      end else begin
        read_valid[p]   <= port_valid[p] && port_grant[p] && !port_drop[p];
        select_valid[p] <= read_valid[p] && !dropped(slot_drop, p, read_slot[p]);
        return_valid[p] <= select_valid[p] && !dropped(slot_drop, p, select_slot[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      read_id[p]               <= port_id[p];
      read_slot[p]             <= port_slot[p];
      select_id[p]             <= read_id[p];
      select_slot[p]           <= read_slot[p];
      return_id[18*p +: 18]    <= select_id[p];
      return_slot[2*p +: 2]    <= select_slot[p];
    end
  end

  // RETURN SELECT
  // The granted bank follows the probe for two cycles, then picks that bank's hit bit
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      grant_bank[p] <= port_id[p][9:6];
      read_bank[p]  <= grant_bank[p];
      return_hit[p] <= bank_hit[read_bank[p]];
    end
  end

  // SLOT STATUS
  // Everything of a vertex slot held here at the start of the cycle, so the window ends a
  // vertex only after its last probe has come back
  logic [4*LANES-1:0] busy;

  always_comb begin
    busy = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        busy[4 * (p / 4) + s] = busy[4 * (p / 4) + s]
                              || (push_valid[p] && push_slot[2*p +: 2] == 2'(s))
                              || (queue_valid[p][0] && queue_slot[p][0] == 2'(s))
                              || (queue_valid[p][1] && queue_slot[p][1] == 2'(s))
                              || (port_valid[p] && port_slot[p] == 2'(s))
                              || (read_valid[p] && read_slot[p] == 2'(s))
                              || (select_valid[p] && select_slot[p] == 2'(s))
                              || (return_valid[p] && return_slot[2*p +: 2] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= busy;
    end
  end

  // GRANT COUNT
  logic [15:0] granted_banks;
  logic [4:0]  granted_sum;

  always_comb begin
    granted_sum = '0;
    for (int b = 0; b < 16; b++) begin
      granted_sum = granted_sum + 5'(granted_banks[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_banks <= '0;
      grant_count   <= '0;
    end else begin
      granted_banks <= bank_probe;
      grant_count   <= granted_sum;
    end
  end

endmodule
