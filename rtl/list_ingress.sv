// List ingress: input skid, beat classification and steering to lanes and frontier banks.
module list_ingress #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // Inbound stream
  input  logic                 list_valid,
  output logic                 list_ready,
  input  logic [255:0]         list_data,
  input  logic                 list_kind,
  input  logic [13:0]          list_tag,
  input  logic                 list_last,

  // Pass state
  input  logic                 pass_open,
  input  logic                 load_phase,
  input  logic [3:0]           pass_number,
  input  logic                 pass_start,
  output logic                 load_done,

  // Vertex slots
  input  logic [4*LANES-1:0]   slot_request,
  input  logic [4*LANES-1:0]   slot_drop,
  output logic                 error_tag,

  // Lane writes
  output logic [LANES-1:0]     lane_write,
  input  logic [LANES-1:0]     lane_accept,
  output logic [255:0]         beat_data,
  output logic                 beat_last,
  output logic [1:0]           beat_slot,

  // Frontier writes
  output logic                 frontier_write,
  output logic [7:0]           frontier_row,
  output logic [1:0]           frontier_group
);

  localparam int SLOTS = 4 * LANES;

  // SKID
  logic [255:0] skid_data [2];
  logic         skid_kind [2];
  logic [13:0]  skid_tag [2];
  logic         skid_last [2];
  logic [1:0]   skid_count;
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic         ready;
  logic         push;
  logic         pop;

  assign list_ready = ready && !rst;
  assign push = list_valid && list_ready;

  // The free entry at the write pointer loads the port's payload in every ready cycle, valid or
  // not, to keep list_valid off the enables of about 540 flops. The skid uses plain enabled flops,
  // never a gated clock.
  logic [1:0] skid_load;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (skid_load[e]) begin
        skid_data[e] <= list_data;
        skid_kind[e] <= list_kind;
        skid_tag[e]  <= list_tag;
        skid_last[e] <= list_last;
      end
    end
  end

  logic [1:0] skid_count_next;
  logic       write_pointer_next;
  logic       ready_next;

  assign skid_count_next = skid_count + 2'(push) - 2'(pop);
  assign write_pointer_next = skid_write_pointer ^ push;
  assign ready_next = skid_count_next < 2'd2;

  // The ready flop looks only at the skid, never at the offered beat
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count         <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      ready              <= 1'b1;
      skid_load          <= 2'b01;
    end else begin
      skid_count         <= skid_count_next;
      skid_write_pointer <= write_pointer_next;
      skid_read_pointer  <= skid_read_pointer ^ pop;
      ready              <= ready_next;
      skid_load          <= ready_next ? 2'(1) << write_pointer_next : 2'b00;
    end
  end

  // CLASSIFICATION
  logic [255:0] head_data;
  logic         head_kind;
  logic [13:0]  head_tag;
  logic         head_last;
  logic         head_valid;
  logic [2:0]   head_lane;
  logic [1:0]   head_slot;
  logic [4:0]   head_global;
  logic         head_current;
  logic         to_frontier;
  logic         to_lane;
  logic         bad_tag;
  logic         out_valid;
  logic         out_free;
  logic [SLOTS-1:0] receiving;
  logic [SLOTS-1:0] dropping;
  logic [31:0]      receiving_any;
  logic [31:0]      dropping_any;

  assign receiving_any = 32'(receiving);
  assign dropping_any = 32'(dropping);

  assign head_data  = skid_data[skid_read_pointer];
  assign head_kind  = skid_kind[skid_read_pointer];
  assign head_tag   = skid_tag[skid_read_pointer];
  assign head_last  = skid_last[skid_read_pointer];
  assign head_valid = skid_count != 2'd0;
  assign head_lane  = head_tag[4:2];
  assign head_slot  = head_tag[1:0];
  assign head_global = {head_lane, head_slot};

  // A list beat of the current pass needs an open request.
  // A dropped list still writes its last beat, so the decoder can find the end of the list.
  always_comb begin
    head_current = pass_open && head_tag[13:10] == pass_number;
    to_frontier = head_kind && head_current && load_phase;
    bad_tag = 1'b0;
    to_lane = 1'b0;
    if (!head_kind && head_current) begin
      if (head_tag[9:5] != 5'd0 || head_lane >= 3'(LANES) || !receiving_any[head_global]) begin
        bad_tag = 1'b1;
      end else begin
        to_lane = !dropping_any[head_global] || head_last;
      end
    end
  end

  assign pop = head_valid && (out_free || !(to_frontier || to_lane));

  // SLOT STATE
  logic             list_end;
  logic [SLOTS-1:0] end_mask;

  assign list_end = pop && !head_kind && head_current && !bad_tag && head_last;
  assign end_mask = list_end ? (SLOTS'(1) << head_global) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= '0;
      dropping  <= '0;
      error_tag <= 1'b0;
    end else begin
      receiving <= (receiving | slot_request) & ~end_mask;
      dropping  <= (dropping | (slot_drop & receiving)) & ~end_mask & ~slot_request;
      error_tag <= pop && bad_tag;
    end
  end

  // FRONTIER COUNT
  logic [10:0] frontier_beats;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      frontier_beats <= '0;
    end else if (pop && to_frontier) begin
      frontier_beats <= frontier_beats + 11'd1;
    end
  end

  assign load_done = frontier_beats[10];

  // OUTPUT STAGE
  logic             out_frontier;
  logic [LANES-1:0] out_lane;
  logic             out_done;
  logic             out_clk;

  assign out_done = out_valid && (out_frontier || (|(out_lane & lane_accept)));
  assign out_free = !out_valid || out_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_frontier <= 1'b0;
      out_lane     <= '0;
    end else if (out_free) begin
      out_valid    <= pop && (to_frontier || to_lane);
      out_frontier <= pop && to_frontier;
      for (int l = 0; l < LANES; l++) begin
        out_lane[l] <= pop && to_lane && head_lane == 3'(l);
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((out_free && pop) || rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_data      <= head_data;
    beat_last      <= head_last;
    beat_slot      <= head_slot;
    frontier_row   <= head_tag[9:2];
    frontier_group <= head_tag[1:0];
  end

  assign lane_write = out_valid ? out_lane : '0;
  assign frontier_write = out_valid && out_frontier;

endmodule
