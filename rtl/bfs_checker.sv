// Bottom-up BFS frontier checker for one 4,096-vertex destination range.
module bfs_checker #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         list_valid,
  output logic         list_ready,
  input  logic [255:0] list_data,
  input  logic         list_kind,
  input  logic [13:0]  list_tag,
  input  logic         list_last,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int PORTS = 4 * LANES;
  localparam int SLOTS = 4 * LANES;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // RESETS
  logic core_reset;
  logic cfg_reset;
  logic core_reset_seen;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .reset     (cfg_reset)
  );

  reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_seen)
  );

  // CONTROL PORT
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  csr_bridge u_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .core_reset_seen (core_reset_seen),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // REGISTERS AND PASS CONTROL
  logic        pass_start;
  logic        pass_open;
  logic [3:0]  pass_number;
  logic        load_phase;
  logic        check_phase;
  logic        pass_busy;
  logic [19:0] range_base;
  logic        load_done;
  logic        clear_done;
  logic        scan_done;
  logic        slots_busy;
  logic        requests_empty;
  logic        results_empty;
  logic [4:0]  grant_count;
  logic        result_sent;
  logic        request_sent;
  logic        error_tag;
  logic [LANES-1:0] lane_error_count;
  logic [LANES-1:0] lane_error_id;

  logic        csr_bitmap_read;
  logic        csr_bitmap_select;
  logic [5:0]  csr_bitmap_read_addr;
  logic        csr_write_visited;
  logic        csr_write_next;
  logic [5:0]  csr_bitmap_write_addr;
  logic [63:0] csr_bitmap_write_data;
  logic [63:0] visited_read_data;
  logic [63:0] next_read_data;

  csr_regs #(.LANES(LANES)) u_regs (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .test_enable          (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .pass_start           (pass_start),
    .pass_open            (pass_open),
    .pass_number          (pass_number),
    .load_phase           (load_phase),
    .check_phase          (check_phase),
    .pass_busy            (pass_busy),
    .range_base           (range_base),
    .load_done            (load_done),
    .clear_done           (clear_done),
    .scan_done            (scan_done),
    .slots_busy           (slots_busy),
    .requests_empty       (requests_empty),
    .results_empty        (results_empty),
    .grant_count          (grant_count),
    .result_sent          (result_sent),
    .request_sent         (request_sent),
    .error_count          (|lane_error_count),
    .error_tag            (error_tag),
    .error_id             (|lane_error_id),
    .bitmap_read          (csr_bitmap_read),
    .bitmap_read_select   (csr_bitmap_select),
    .bitmap_read_addr     (csr_bitmap_read_addr),
    .visited_read_data    (visited_read_data),
    .next_read_data       (next_read_data),
    .bitmap_write_visited (csr_write_visited),
    .bitmap_write_next    (csr_write_next),
    .bitmap_write_addr    (csr_bitmap_write_addr),
    .bitmap_write_data    (csr_bitmap_write_data)
  );

  // INGRESS
  logic [SLOTS-1:0] slot_request;
  logic [SLOTS-1:0] slot_drop;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_accept;
  logic [255:0]     beat_data;
  logic             beat_last;
  logic [1:0]       beat_slot;
  logic             frontier_write;
  logic [7:0]       frontier_row;
  logic [1:0]       frontier_group;

  list_ingress #(.LANES(LANES)) u_ingress (
    .clk            (core_clk),
    .rst            (core_reset),
    .test_enable    (scan_en),
    .list_valid     (list_valid),
    .list_ready     (list_ready),
    .list_data      (list_data),
    .list_kind      (list_kind),
    .list_tag       (list_tag),
    .list_last      (list_last),
    .pass_open      (pass_open),
    .load_phase     (load_phase),
    .pass_number    (pass_number),
    .pass_start     (pass_start),
    .load_done      (load_done),
    .slot_request   (slot_request),
    .slot_drop      (slot_drop),
    .error_tag      (error_tag),
    .lane_write     (lane_write),
    .lane_accept    (lane_accept),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_slot      (beat_slot),
    .frontier_write (frontier_write),
    .frontier_row   (frontier_row),
    .frontier_group (frontier_group)
  );

  // LANES
  logic [PORTS-1:0]      push_valid;
  logic [PORTS*18-1:0]   push_id;
  logic [PORTS*2-1:0]    push_slot;
  logic [PORTS*2-1:0]    port_count;
  logic [PORTS*16-1:0]   port_banks;
  logic [PORTS-1:0]      return_valid;
  logic [PORTS-1:0]      return_hit;
  logic [PORTS*18-1:0]   return_id;
  logic [PORTS*2-1:0]    return_slot;
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      hit_event;
  logic [SLOTS*18-1:0]   hit_parent;
  logic [SLOTS-1:0]      end_event;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk          (core_clk),
      .rst          (core_reset),
      .test_enable  (scan_en),
      .write_valid  (lane_write[l]),
      .write_data   (beat_data),
      .write_last   (beat_last),
      .write_slot   (beat_slot),
      .write_accept (lane_accept[l]),
      .push_valid   (push_valid[4*l +: 4]),
      .push_id      (push_id[72*l +: 72]),
      .push_slot    (push_slot[8*l +: 8]),
      .port_count   (port_count[8*l +: 8]),
      .port_banks   (port_banks[64*l +: 64]),
      .return_valid (return_valid[4*l +: 4]),
      .return_hit   (return_hit[4*l +: 4]),
      .return_id    (return_id[72*l +: 72]),
      .return_slot  (return_slot[8*l +: 8]),
      .slot_busy    (slot_busy[4*l +: 4]),
      .hit_event    (hit_event[4*l +: 4]),
      .hit_parent   (hit_parent[72*l +: 72]),
      .end_event    (end_event[4*l +: 4]),
      .drop_notice  (slot_drop[4*l +: 4]),
      .error_count  (lane_error_count[l]),
      .error_id     (lane_error_id[l])
    );
  end

  // CROSSBAR AND FRONTIER BANKS
  logic [15:0]     bank_probe;
  logic [16*8-1:0] bank_row;
  logic [16*6-1:0] bank_bit;
  logic [15:0]     bank_hit;

  probe_crossbar #(.LANES(LANES)) u_crossbar (
    .clk          (core_clk),
    .rst          (core_reset),
    .push_valid   (push_valid),
    .push_id      (push_id),
    .push_slot    (push_slot),
    .slot_drop    (slot_drop),
    .port_count   (port_count),
    .port_banks   (port_banks),
    .return_valid (return_valid),
    .return_hit   (return_hit),
    .return_id    (return_id),
    .return_slot  (return_slot),
    .slot_busy    (slot_busy),
    .bank_probe   (bank_probe),
    .bank_row     (bank_row),
    .bank_bit     (bank_bit),
    .bank_hit     (bank_hit),
    .grant_count  (grant_count)
  );

  // A frontier beat holds one row of four consecutive banks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    frontier_bank u_bank (
      .clk         (core_clk),
      .rst         (core_reset),
      .test_enable (scan_en),
      .write       (frontier_write && frontier_group == 2'(b / 4)),
      .write_row   (frontier_row),
      .write_data  (beat_data[64*(b % 4) +: 64]),
      .probe       (bank_probe[b]),
      .probe_row   (bank_row[8*b +: 8]),
      .probe_bit   (bank_bit[6*b +: 6]),
      .hit         (bank_hit[b])
    );
  end

  // DISPATCHER
  logic             scan_read;
  logic [5:0]       scan_addr;
  logic [SLOTS-1:0] slot_free;
  logic [11:0]      request_offset;

  dispatcher #(.LANES(LANES)) u_dispatcher (
    .clk            (core_clk),
    .rst            (core_reset),
    .pass_start     (pass_start),
    .pass_number    (pass_number),
    .range_base     (range_base),
    .check_phase    (check_phase),
    .scan_done      (scan_done),
    .slots_busy     (slots_busy),
    .requests_empty (requests_empty),
    .request_sent   (request_sent),
    .visited_read   (scan_read),
    .visited_addr   (scan_addr),
    .visited_data   (visited_read_data),
    .slot_free      (slot_free),
    .slot_request   (slot_request),
    .request_offset (request_offset),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data)
  );

  // COLLECTOR
  logic        result_write_visited;
  logic        result_write_next;
  logic [5:0]  result_addr;
  logic [63:0] result_data;
  logic [63:0] result_mask;

  collector #(.LANES(LANES)) u_collector (
    .clk            (core_clk),
    .rst            (core_reset),
    .test_enable    (scan_en),
    .pass_start     (pass_start),
    .range_base     (range_base),
    .clear_done     (clear_done),
    .results_empty  (results_empty),
    .result_sent    (result_sent),
    .hit_event      (hit_event),
    .hit_parent     (hit_parent),
    .end_event      (end_event),
    .slot_request   (slot_request),
    .request_offset (request_offset),
    .slot_free      (slot_free),
    .visited_write  (result_write_visited),
    .next_write     (result_write_next),
    .bitmap_addr    (result_addr),
    .bitmap_data    (result_data),
    .bitmap_mask    (result_mask),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data)
  );

  // BITMAPS
  // The pass owns both bitmaps while busy, the control port while idle
  sram_bitmap u_visited (
    .clk        (core_clk),
    .read       (pass_busy ? scan_read : (csr_bitmap_read && !csr_bitmap_select)),
    .read_addr  (pass_busy ? scan_addr : csr_bitmap_read_addr),
    .read_data  (visited_read_data),
    .write      (pass_busy ? result_write_visited : csr_write_visited),
    .write_addr (pass_busy ? result_addr : csr_bitmap_write_addr),
    .write_data (pass_busy ? result_data : csr_bitmap_write_data),
    .write_mask (pass_busy ? result_mask : '1)
  );

  sram_bitmap u_next (
    .clk        (core_clk),
    .read       (!pass_busy && csr_bitmap_read && csr_bitmap_select),
    .read_addr  (csr_bitmap_read_addr),
    .read_data  (next_read_data),
    .write      (pass_busy ? result_write_next : csr_write_next),
    .write_addr (pass_busy ? result_addr : csr_bitmap_write_addr),
    .write_data (pass_busy ? result_data : csr_bitmap_write_data),
    .write_mask (pass_busy ? result_mask : '1)
  );

endmodule
