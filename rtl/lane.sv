// One lane: segment buffer, list decoder and probe window.
module lane (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            write_valid,
  input  logic [255:0]    write_data,
  input  logic            write_last,
  input  logic [1:0]      write_slot,
  output logic            write_accept,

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

  output logic [3:0]      hit_event,
  output logic [4*18-1:0] hit_parent,
  output logic [3:0]      end_event,
  output logic [3:0]      drop_notice,
  output logic            error_count,
  output logic            error_id
);

  logic            rows_available;
  logic            read_enable;
  logic            row_valid;
  logic [255:0]    row_data;
  logic            row_last;
  logic [1:0]      row_slot;
  logic            group_valid;
  logic [3:0]      group_mask;
  logic [4*18-1:0] group_id;
  logic [1:0]      group_slot;
  logic [3:0]      group_taken;
  logic [3:0]      kill;
  logic [3:0]      list_done;
  logic [3:0]      error_kill;
  logic [3:0]      decoder_busy;

  segment_buffer u_buffer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_last     (write_last),
    .write_slot     (write_slot),
    .write_accept   (write_accept),
    .rows_available (rows_available),
    .read_enable    (read_enable),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_last       (row_last),
    .row_slot       (row_slot)
  );

  lane_decoder u_decoder (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .rows_available (rows_available),
    .read_enable    (read_enable),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_last       (row_last),
    .row_slot       (row_slot),
    .group_valid    (group_valid),
    .group_mask     (group_mask),
    .group_id       (group_id),
    .group_slot     (group_slot),
    .group_taken    (group_taken),
    .kill           (kill),
    .list_done      (list_done),
    .error_kill     (error_kill),
    .decoder_busy   (decoder_busy),
    .error_count    (error_count),
    .error_id       (error_id)
  );

  probe_window u_window (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .group_valid  (group_valid),
    .group_mask   (group_mask),
    .group_id     (group_id),
    .group_slot   (group_slot),
    .group_taken  (group_taken),
    .list_done    (list_done),
    .error_kill   (error_kill),
    .decoder_busy (decoder_busy),
    .kill         (kill),
    .push_valid   (push_valid),
    .push_id      (push_id),
    .push_slot    (push_slot),
    .port_count   (port_count),
    .port_banks   (port_banks),
    .return_valid (return_valid),
    .return_hit   (return_hit),
    .return_id    (return_id),
    .return_slot  (return_slot),
    .slot_busy    (slot_busy),
    .hit_event    (hit_event),
    .hit_parent   (hit_parent),
    .end_event    (end_event),
    .drop_notice  (drop_notice)
  );

endmodule
