// Hekla-AOB top level: inbound posted-write and atomic ordering buffer of one PCIe root port.
module hekla_aob
  import aob_pkg::*;
#(
  parameter int RANGE_ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         tl_hdr_valid,
  output logic         tl_hdr_ready,
  input  logic [127:0] tl_hdr_data,
  input  logic         tl_dat_valid,
  output logic         tl_dat_ready,
  input  logic [511:0] tl_dat_data,
  input  logic         tl_dat_last,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [127:0] fab_req_hdr,
  output logic [511:0] fab_req_data,
  output logic [63:0]  fab_req_be,
  output logic         fab_req_last,
  output logic         fab_own_valid,
  input  logic         fab_own_ready,
  output logic [41:0]  fab_own_addr,
  output logic [5:0]   fab_own_id,
  input  logic         fab_ack_valid,
  input  logic [7:0]   fab_ack_id,

  input  logic         cfg_in_valid,
  input  logic         cfg_in_sop,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic         cfg_out_sop,
  output logic [31:0]  cfg_out_data,
  input  logic [2:0]   cfg_id,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,  // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic data_rst_n;
  logic data_port_enable;
  logic cfg_domain_rst_n;
  logic cfg_port_enable;

  aob_reset_sync u_data_reset (
    .clk         (clk),
    .rst_n_raw   (rst_n),
    .rst_n_sync  (data_rst_n),
    .port_enable (data_port_enable)
  );

  aob_reset_sync u_cfg_reset (
    .clk         (clk),
    .rst_n_raw   (cfg_rst_n),
    .rst_n_sync  (cfg_domain_rst_n),
    .port_enable (cfg_port_enable)
  );

  assign scan_out = '0;

  // CONFIGURATION
  logic       own_enable;
  logic       ooo_enable;
  logic [6:0] pass_limit;
  logic       event_write;
  logic       event_atomic;
  logic       event_page_err;
  logic       event_hdr_err;
  logic       event_frame_err;
  logic       event_stray_ack;
  logic [4:0] ingress_events;
  logic [4:0] ingress_events_q;
  logic [4:0] counted_events;
  logic [8:0] occupancy_entries;
  logic [6:0] occupancy_atomics;
  logic       cfg_valid;

  aob_cfg #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_cfg (
    .clk               (clk),
    .rst_n             (cfg_domain_rst_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_sop        (cfg_in_sop),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_valid),
    .cfg_out_sop       (cfg_out_sop),
    .cfg_out_data      (cfg_out_data),
    .cfg_id            (cfg_id),
    .ctrl_own_enable   (own_enable),
    .ctrl_ooo_enable   (ooo_enable),
    .ctrl_pass_limit   (pass_limit),
    .event_page_err    (counted_events[2]),
    .event_stray_ack   (event_stray_ack),
    .event_hdr_err     (counted_events[3]),
    .event_frame_err   (counted_events[4]),
    .event_write       (counted_events[0]),
    .event_atomic      (counted_events[1]),
    .occupancy_entries (occupancy_entries),
    .occupancy_atomics (occupancy_atomics)
  );

  assign cfg_out_valid = cfg_valid & cfg_port_enable;

  // INGRESS EVENTS
  // When rst_n falls, the port enable closes the ready outputs at once, but the logic keeps its ready registers until
  // the synchronized reset arrives, so it may take a header or beat that the port never handshook. Each ingress event
  // is therefore held one more cycle and counted only if data_rst_n, which then shows rst_n as sampled at the
  // handshake edge, is high. The minimum reset length makes that sample low at every edge the port enable covered.
  assign ingress_events = {event_frame_err, event_hdr_err, event_page_err, event_atomic, event_write};

  always_ff @(posedge clk) begin
    if (!data_rst_n) begin
      ingress_events_q <= '0;
    end else begin
      ingress_events_q <= ingress_events;
    end
  end

  assign counted_events = ingress_events_q & {5{data_rst_n}};

  // INTERNAL NETS
  logic              hdr_ready;
  logic              dat_ready;
  logic              table_load;
  logic [6:0]        table_epoch;
  logic [7:0]        alloc_id;
  logic              table_ready_next;
  logic              atomic_load;
  logic [41:0]       atomic_line_address;
  logic [1:0]        atomic_op;
  logic [1:0]        atomic_size;
  logic [3:0]        atomic_dw;
  logic              atomic_ready_next;
  logic              row_write_valid;
  logic [63:0]       row_write_data;
  logic              operand_write_valid;
  logic [255:0]      operand_write_data;
  logic              record_valid;
  logic [31:0]       record_data;
  range_fields_t     record_fields;
  logic              direct_take;
  logic              path_empty;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_write_row;
  logic [1:0][511:0] bank_write_data;
  logic [1:0]        drain_read;
  logic [1:0]        urgent;
  logic [9:0]        accept_slot;
  logic [1:0][9:0]   written_slot;
  logic [9:0]        ring_tail;
  logic [11:0]       next_tag;
  logic [5:0]        next_line;
  logic [6:0]        next_seq;
  logic              head_advance;
  logic              head_hit;
  logic              earlier_pending;
  logic [7:0]        head_next_id;
  range_fields_t     read_fields;
  logic              sent_valid;
  logic [7:0]        sent_id;
  logic              fetch_valid;
  logic [41:0]       fetch_line_address;
  logic [6:0]        fetch_seq;
  logic              fetch_take;
  logic              send_capture;
  logic [41:0]       send_line_address;
  logic [1:0]        send_op;
  logic [1:0]        send_size;
  logic [3:0]        send_dw;
  logic              send_captured;
  logic              send_issue;
  logic [6:0]        send_seq;
  logic              send_owned;
  logic              operand_ready;
  logic              completion_ready;
  logic [63:0]       row_read_data;
  logic [255:0]      operand_read_data;
  logic              head_record_valid;
  logic [31:0]       head_record_data;
  logic              record_pop;
  logic              read_enable;
  logic              read_group;
  logic [7:0]        read_row;
  logic [511:0]      read_data;
  logic              request_valid;
  logic              own_valid;

  // INGRESS
  aob_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (data_rst_n),
    .scan_en             (scan_en),
    .tl_hdr_valid        (tl_hdr_valid),
    .tl_hdr_ready        (hdr_ready),
    .tl_hdr_data         (tl_hdr_data),
    .tl_dat_valid        (tl_dat_valid),
    .tl_dat_ready        (dat_ready),
    .tl_dat_data         (tl_dat_data),
    .tl_dat_last         (tl_dat_last),
    .table_load          (table_load),
    .table_epoch         (table_epoch),
    .table_alloc_id      (alloc_id),
    .table_ready_next    (table_ready_next),
    .atomic_load         (atomic_load),
    .atomic_line_address (atomic_line_address),
    .atomic_op           (atomic_op),
    .atomic_size         (atomic_size),
    .atomic_dw           (atomic_dw),
    .atomic_ready_next   (atomic_ready_next),
    .row_write_valid     (row_write_valid),
    .row_write_data      (row_write_data),
    .operand_write_valid (operand_write_valid),
    .operand_write_data  (operand_write_data),
    .atomic_send         (send_issue),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_fields       (record_fields),
    .bank_write          (bank_write),
    .bank_write_row      (bank_write_row),
    .bank_write_data     (bank_write_data),
    .drain_read          (drain_read),
    .urgent              (urgent),
    .accept_slot         (accept_slot),
    .written_slot        (written_slot),
    .ring_tail           (ring_tail),
    .event_write         (event_write),
    .event_atomic        (event_atomic),
    .event_page_err      (event_page_err),
    .event_hdr_err       (event_hdr_err),
    .event_frame_err     (event_frame_err)
  );

  assign tl_hdr_ready = hdr_ready & data_port_enable;
  assign tl_dat_ready = dat_ready & data_port_enable;

  // RANGE TABLE
  aob_range_table #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_range_table (
    .clk              (clk),
    .rst_n            (data_rst_n),
    .scan_en          (scan_en),
    .load_valid       (table_load),
    .late_fields      (record_fields),
    .load_epoch       (table_epoch),
    .alloc_id         (alloc_id),
    .alloc_ready_next (table_ready_next),
    .next_tag         (next_tag),
    .next_line        (next_line),
    .next_seq         (next_seq),
    .own_enable       (own_enable),
    .head_advance     (head_advance),
    .head_hit         (head_hit),
    .oldest_seq       (send_seq),
    .earlier_pending  (earlier_pending),
    .read_id_next     (head_next_id),
    .read_fields      (read_fields),
    .sent_valid       (sent_valid),
    .sent_id          (sent_id),
    .ack_valid        (fab_ack_valid),
    .ack_id           (fab_ack_id),
    .event_stray_ack  (event_stray_ack),
    .occupancy        (occupancy_entries)
  );

  // ORDER CHECK
  aob_order_check u_order_check (
    .clk                (clk),
    .rst_n              (data_rst_n),
    .fetch_valid        (fetch_valid),
    .fetch_line_address (fetch_line_address),
    .fetch_seq          (fetch_seq),
    .fetch_take         (fetch_take),
    .next_tag           (next_tag),
    .next_line          (next_line),
    .next_seq           (next_seq),
    .head_advance       (head_advance),
    .head_hit           (head_hit),
    .send_seq           (send_seq),
    .send_done          (send_issue),
    .earlier_pending    (earlier_pending),
    .send_owned         (send_owned),
    .completion_ready   (completion_ready),
    .fab_own_valid      (own_valid),
    .fab_own_ready      (fab_own_ready),
    .fab_own_addr       (fab_own_addr),
    .fab_own_id         (fab_own_id)
  );

  assign fab_own_valid = own_valid & data_port_enable;

  // ATOMIC QUEUE
  aob_atomic_queue u_atomic_queue (
    .clk                 (clk),
    .rst_n               (data_rst_n),
    .scan_en             (scan_en),
    .load_valid          (atomic_load),
    .load_line_address   (atomic_line_address),
    .load_op             (atomic_op),
    .load_size           (atomic_size),
    .load_dw             (atomic_dw),
    .ready_next          (atomic_ready_next),
    .occupancy           (occupancy_atomics),
    .row_write_valid     (row_write_valid),
    .row_write_data      (row_write_data),
    .operand_write_valid (operand_write_valid),
    .operand_write_data  (operand_write_data),
    .fetch_valid         (fetch_valid),
    .fetch_line_address  (fetch_line_address),
    .fetch_seq           (fetch_seq),
    .fetch_take          (fetch_take),
    .send_capture        (send_capture),
    .send_line_address   (send_line_address),
    .send_op             (send_op),
    .send_size           (send_size),
    .send_dw             (send_dw),
    .send_captured       (send_captured),
    .send_issue          (send_issue),
    .send_seq            (send_seq),
    .operand_ready       (operand_ready),
    .row_read_data       (row_read_data),
    .operand_read_data   (operand_read_data)
  );

  // HEADER STORE
  aob_header_store u_header_store (
    .clk          (clk),
    .rst_n        (data_rst_n),
    .push_valid   (record_valid),
    .push_data    (record_data),
    .direct_take  (direct_take),
    .path_empty   (path_empty),
    .head_valid   (head_record_valid),
    .head_data    (head_record_data),
    .head_next_id (head_next_id),
    .pop          (record_pop)
  );

  // DATA BUFFER
  aob_data_buffer u_data_buffer (
    .clk          (clk),
    .rst_n        (data_rst_n),
    .write_enable (bank_write),
    .write_row    (bank_write_row),
    .write_data   (bank_write_data),
    .read_enable  (read_enable),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // DRAIN
  aob_drain u_drain (
    .clk               (clk),
    .rst_n             (data_rst_n),
    .scan_en           (scan_en),
    .ooo_enable        (ooo_enable),
    .pass_limit        (pass_limit),
    .port_id           (cfg_id),
    .push_valid        (record_valid),
    .push_data         (record_data),
    .push_fields       (record_fields),
    .path_empty        (path_empty),
    .direct_take       (direct_take),
    .record_valid      (head_record_valid),
    .record_data       (head_record_data),
    .record_pop        (record_pop),
    .read_fields       (read_fields),
    .sent_valid        (sent_valid),
    .sent_id           (sent_id),
    .accept_slot       (accept_slot),
    .written_slot      (written_slot),
    .urgent            (urgent),
    .ring_tail         (ring_tail),
    .read_enable       (read_enable),
    .read_group        (read_group),
    .read_row          (read_row),
    .drain_read        (drain_read),
    .read_data         (read_data),
    .send_capture      (send_capture),
    .send_line_address (send_line_address),
    .send_op           (send_op),
    .send_size         (send_size),
    .send_dw           (send_dw),
    .send_seq          (send_seq),
    .send_owned        (send_owned),
    .operand_ready     (operand_ready),
    .completion_ready  (completion_ready),
    .send_captured     (send_captured),
    .send_issue        (send_issue),
    .row_read_data     (row_read_data),
    .operand_read_data (operand_read_data),
    .fab_req_valid     (request_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_hdr       (fab_req_hdr),
    .fab_req_data      (fab_req_data),
    .fab_req_be        (fab_req_be),
    .fab_req_last      (fab_req_last)
  );

  assign fab_req_valid = request_valid & data_port_enable;

endmodule
