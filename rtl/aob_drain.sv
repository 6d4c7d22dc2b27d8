// Drain: window of the four oldest unsent ranges, bank-group choice, ring reads, atomic sends and the fabric request port.
module aob_drain
  import aob_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ooo_enable,
  input  logic [6:0]         pass_limit,
  input  logic [2:0]         port_id,

  input  logic               push_valid,
  input  logic [31:0]        push_data,
  input  range_fields_t      push_fields,
  input  logic               path_empty,
  output logic               direct_take,
  input  logic               record_valid,
  input  logic [31:0]        record_data,
  output logic               record_pop,

  input  range_fields_t      read_fields,
  output logic               sent_valid,
  output logic [7:0]         sent_id,

  input  logic [9:0]         accept_slot,
  input  logic [1:0][9:0]    written_slot,
  input  logic [1:0]         urgent,
  output logic [9:0]         ring_tail,

  output logic               read_enable,
  output logic               read_group,
  output logic [7:0]         read_row,
  output logic [1:0]         drain_read,
  input  logic [511:0]       read_data,

  input  logic               send_capture,
  input  logic [41:0]        send_line_address,
  input  logic [1:0]         send_op,
  input  logic [1:0]         send_size,
  input  logic [3:0]         send_dw,
  input  logic [6:0]         send_seq,
  input  logic               send_owned,
  input  logic               operand_ready,
  input  logic               completion_ready,
  output logic               send_captured,
  output logic               send_issue,
  input  logic [63:0]        row_read_data,
  input  logic [255:0]       operand_read_data,

  output logic               fab_req_valid,
  input  logic               fab_req_ready,
  output logic [127:0]       fab_req_hdr,
  output logic [511:0]       fab_req_data,
  output logic [63:0]        fab_req_be,
  output logic               fab_req_last
);

  typedef struct packed {
    logic [7:0]  id;
    logic [1:0]  size;
    logic [11:0] tag;
    logic [23:0] page_high;
    logic [5:0]  start_line;
    logic [5:0]  end_line;
    logic [3:0]  start_dw;
    logic [3:0]  end_dw;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [2:0]  tc;
    logic        ns;
    logic        ro;
    logic        ep;
    logic        page_err;
    logic        hdr_err;
    logic [9:0]  seq;
    logic [9:0]  len;
    logic [9:0]  start_slot;
    logic [9:0]  last_slot;
    logic [9:0]  second_slot;  // start slot plus one
    logic [9:0]  penult_slot;  // last slot less one
    logic [6:0]  stored;
    logic [5:0]  span;         // stored beats less one
    logic        single;
    logic        passed;  // a started range is younger than this one
  } window_t;

  typedef struct packed {
    logic [127:0] hdr;
    logic [511:0] data;
    logic [63:0]  be;
    logic         last;
    logic         atomic;
    logic [7:0]   id;
  } request_t;

  // Both groups are compared in parallel and the slot's own group is picked last.
  function automatic logic available(input logic [1:0][9:0] written, input logic [9:0] slot);
    return slot[0] ? slot_readable(written[1], slot) : slot_readable(written[0], slot);
  endfunction

  // Reference form with the accept pointer, for the read check only
  function automatic logic assigned_and_written(input logic [9:0] accept, input logic [1:0][9:0] written,
                                                input logic [9:0] slot);
    return slot_assigned(accept, slot) & slot_written(written[slot[0]], slot);
  endfunction

  function automatic logic overlap(input window_t older, input window_t younger);
    return (older.tag == younger.tag) & (older.start_line <= younger.end_line) & (younger.start_line <= older.end_line);
  endfunction

  function automatic logic [63:0] beat_enables(input logic first, input logic last, input logic [3:0] start_dw,
                                               input logic [3:0] end_dw, input logic [3:0] first_be,
                                               input logic [3:0] last_be);
    logic [63:0] enables;
    for (int dw = 0; dw < 16; dw++) begin
      if ((!first || 4'(dw) >= start_dw) && (!last || 4'(dw) <= end_dw)) begin
        if (first && 4'(dw) == start_dw) begin
          enables[dw*4 +: 4] = first_be;
        end else if (last && 4'(dw) == end_dw) begin
          enables[dw*4 +: 4] = last_be;
        end else begin
          enables[dw*4 +: 4] = 4'hF;
        end
      end else begin
        enables[dw*4 +: 4] = 4'h0;
      end
    end
    return enables;
  endfunction

  function automatic logic [127:0] write_header(input window_t range, input logic [2:0] port);
    logic [35:0] page;
    page = {range.page_high, range.tag ^ range.page_high[11:0] ^ range.page_high[23:12]};
    return {5'd0, port, range.seq, range.id, range.hdr_err, range.page_err, 10'd0, 16'd0, range.ep, range.ro, range.ns,
            range.tc, range.last_be, range.first_be, range.len, page, range.start_line, range.start_dw, range.size, 2'd0};
  endfunction

  // WINDOW
  window_t    window_q [4];
  logic [3:0] window_valid_q;
  logic [2:0] window_count_q;
  logic [9:0] fill_slot_q;
  logic [9:0] write_ordinal_q;

  // CURRENT RANGE
  logic       active_q;
  logic       from_oldest_q;
  logic [9:0] current_slot_q;
  logic [6:0] remaining_q;
  logic [7:0] current_id_q;
  logic [3:0] current_end_dw_q;
  logic [3:0] current_last_be_q;

  // CAPTURED ATOMIC
  logic [41:0] atomic_address_q;
  logic [1:0]  atomic_op_q;
  logic [1:0]  atomic_size_q;
  logic [3:0]  atomic_dw_q;

  // READ PIPELINE AND OUTPUT BUFFER
  logic         meta_valid_q;
  logic         meta_atomic_q;
  logic         meta_last_q;
  logic [63:0]  meta_be_q;
  logic [7:0]   meta_id_q;
  logic [127:0] meta_hdr_q;
  logic [1:0]   out_count_q;
  logic [1:0]   out_write_q;
  logic [1:0]   out_read_q;

  // ROOM
  // Three output entries cover the beat on the port and the two reads that may be under way, so no port input is used.
  logic room;

  assign room = (3'(out_count_q) + 3'(meta_valid_q)) <= 3'd2;

  // CONTINUE THE CURRENT RANGE
  logic continue_go;

  assign continue_go = active_q & available(written_slot, current_slot_q) & ~urgent[current_slot_q[0]] & room;

  // ATOMIC SEND
  // The send has the atomic SRAMs first. An ingress write due in the same cycle waits one cycle in its register.
  logic atomic_go;

  assign atomic_go = ~active_q & send_captured & send_owned & operand_ready & completion_ready & room;
  assign send_issue = atomic_go;

  // RANGE CHOICE
  // The oldest range goes first. A younger complete range may pass it only when the oldest range's bank group is
  // taken by ingress, the younger one overlaps no range it passes, and its beats fit within the pass limit.
  logic [7:0] pass_count_q;
  logic [3:0] pass_fit_q;  // the pass count plus the place's beats are within the limit
  logic [3:0] start_ok;
  logic [3:0] complete;
  logic [3:0] overlap_older;
  logic [1:0] pick;
  logic       start_go;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      complete[position] = available(written_slot, window_q[position].last_slot) &
                           (window_q[position].single |
                            available(written_slot, window_q[position].penult_slot));
      overlap_older[position] = 1'b0;
      for (int older = 0; older < position; older++) begin
        overlap_older[position] = overlap_older[position] | overlap(window_q[older], window_q[position]);
      end
    end
    start_ok[0] = window_valid_q[0] & available(written_slot, window_q[0].start_slot) &
                  ~urgent[window_q[0].start_slot[0]];
    for (int position = 1; position < 4; position++) begin
      start_ok[position] = ooo_enable & window_valid_q[position] & complete[position] &
                           ~urgent[window_q[position].start_slot[0]] & ~overlap_older[position] &
                           pass_fit_q[position];
    end
  end

  always_comb begin
    if (start_ok[0]) begin
      pick = 2'd0;
    end else if (start_ok[1]) begin
      pick = 2'd1;
    end else if (start_ok[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd3;
    end
  end

  assign start_go = ~active_q & ~atomic_go & room & |start_ok;

  window_t picked;

  assign picked = window_q[pick];

  // RING READ
  assign read_enable = continue_go | start_go;
  assign read_group = start_go ? picked.start_slot[0] : current_slot_q[0];
  assign read_row = start_go ? picked.start_slot[8:1] : current_slot_q[8:1];
  assign drain_read = read_enable ? (read_group ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      from_oldest_q <= 1'b0;
    end else if (start_go) begin
      active_q <= ~picked.single;
      from_oldest_q <= pick == 2'd0;
    end else if (continue_go) begin
      active_q <= remaining_q != 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      current_slot_q <= picked.second_slot;
      remaining_q <= 7'(picked.span);
      current_id_q <= picked.id;
      current_end_dw_q <= picked.end_dw;
      current_last_be_q <= picked.last_be;
    end else if (continue_go) begin
      current_slot_q <= current_slot_q + 10'd1;
      remaining_q <= remaining_q - 7'd1;
    end
  end

  assign ring_tail = (active_q & from_oldest_q) ? current_slot_q : (window_valid_q[0] ? window_q[0].start_slot : fill_slot_q);

  // FIELD STAGE
  // The only source of the window. A new write comes straight from the ingress header register when nothing waits on
  // the SRAM path, which keeps the header-to-start latency; otherwise its record comes from the header store and its
  // fields through the table mux. Beat count, length and the truncated last_be are formed on the way in.
  logic          stage_valid_q;
  logic [31:0]   stage_record_q;
  range_fields_t stage_fields_q;
  logic [5:0]    stage_span_q;  // beats less one
  logic [9:0]    stage_len_q;
  logic          stage_free;
  logic          stage_load;
  logic          fill;
  logic [31:0]   load_record;
  range_fields_t load_fields;
  logic [3:0]    truncated_last_be;

  assign fill = stage_valid_q & (window_count_q != 3'd4);
  assign stage_free = ~stage_valid_q | fill;
  assign direct_take = push_valid & path_empty & stage_free;
  assign record_pop = record_valid & stage_free;
  assign stage_load = direct_take | record_pop;

  assign load_record = direct_take ? push_data : record_data;

  // A truncated write ends on a full DW at the page end, unless only its last DW is left.
  always_comb begin
    load_fields = direct_take ? push_fields : read_fields;
    if (!load_fields.page_err) begin
      truncated_last_be = load_fields.last_be;
    end else if ({load_fields.start_line, load_fields.start_dw} == 10'h3FF) begin
      truncated_last_be = 4'h0;
    end else begin
      truncated_last_be = 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= stage_load | (stage_valid_q & ~fill);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_record_q <= load_record;
      stage_fields_q <= load_fields;
      stage_fields_q.last_be <= truncated_last_be;
      stage_span_q <= load_fields.end_line - load_fields.start_line;
      stage_len_q <= {load_fields.end_line, load_fields.end_dw} - {load_fields.start_line, load_fields.start_dw} + 10'd1;
    end
  end

  // WINDOW FILL
  // Records arrive in arrival order of writes; start slots and sequence numbers follow from the running counts.
  window_t       fill_entry;
  logic [6:0]    fill_stored;

  assign fill_stored = {1'b0, stage_span_q} + 7'd1;

  always_comb begin
    fill_entry.id = stage_record_q[31:24];
    fill_entry.size = stage_fields_q.size;
    fill_entry.tag = stage_fields_q.tag;
    fill_entry.page_high = stage_record_q[23:0];
    fill_entry.start_line = stage_fields_q.start_line;
    fill_entry.end_line = stage_fields_q.end_line;
    fill_entry.start_dw = stage_fields_q.start_dw;
    fill_entry.end_dw = stage_fields_q.end_dw;
    fill_entry.first_be = stage_fields_q.first_be;
    fill_entry.last_be = stage_fields_q.last_be;
    fill_entry.tc = stage_fields_q.tc;
    fill_entry.ns = stage_fields_q.ns;
    fill_entry.ro = stage_fields_q.ro;
    fill_entry.ep = stage_fields_q.ep;
    fill_entry.page_err = stage_fields_q.page_err;
    fill_entry.hdr_err = stage_fields_q.hdr_err;
    fill_entry.seq = write_ordinal_q;
    fill_entry.len = stage_len_q;
    fill_entry.start_slot = fill_slot_q;
    fill_entry.last_slot = fill_slot_q + 10'(stage_span_q);
    fill_entry.second_slot = fill_slot_q + 10'd1;
    fill_entry.penult_slot = fill_slot_q + 10'(stage_span_q) - 10'd1;
    fill_entry.stored = fill_stored;
    fill_entry.span = stage_span_q;
    fill_entry.single = stage_span_q == 6'd0;
    fill_entry.passed = 1'b0;
  end

  // WINDOW UPDATE
  // A started range leaves its place and the younger entries move down. Passing marks every older entry, and the pass
  // count keeps the beats of passing ranges until the oldest range starts with an unmarked entry behind it. The count
  // is then exact again at 0; in between it may include ranges that are no longer younger than the oldest one.
  window_t    window_next [4];
  logic [3:0] window_valid_next;
  logic [2:0] count_after;
  logic [7:0] pass_count_next;

  // The fill goes in behind the current entries first, so that its position depends on registers only, and the start
  // then selects between each place and the one above it.
  window_t    window_filled [5];
  logic [4:0] valid_filled;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      window_filled[position] = window_q[position];
      valid_filled[position] = window_valid_q[position];
      if (fill && window_count_q == 3'(position)) begin
        window_filled[position] = fill_entry;
        valid_filled[position] = 1'b1;
      end
    end
    window_filled[4] = window_q[3];
    valid_filled[4] = 1'b0;
    for (int position = 0; position < 4; position++) begin
      if (start_go && position >= int'(pick)) begin
        window_next[position] = window_filled[position + 1];
        window_valid_next[position] = valid_filled[position + 1];
      end else begin
        window_next[position] = window_filled[position];
        window_valid_next[position] = valid_filled[position];
        if (start_go && pick != 2'd0) begin
          window_next[position].passed = 1'b1;
        end
      end
    end
    count_after = window_count_q - 3'(start_go);
  end

  always_comb begin
    pass_count_next = pass_count_q;
    if (start_go && pick != 2'd0) begin
      pass_count_next = pass_count_q + 8'(picked.stored);
    end else if (start_go && !(window_valid_q[1] && window_q[1].passed)) begin
      pass_count_next = '0;
    end
  end

  // PASS FIT
  // The limit test of each place is registered from the next window and pass count. The candidates are formed from
  // registers and the start only selects among them. After a passing start the test is 0 for one cycle, which is
  // conservative and keeps the new pass count out of the sum.
  logic [6:0] pass_limit_q;  // the limit that pass_fit_q was formed with
  logic [4:0] fit_kept;
  logic [4:0] fit_cleared;
  logic [3:0] pass_fit_next;

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      fit_kept[position] = valid_filled[position] &
                           ((pass_count_q + 8'(window_filled[position].stored)) <= 8'(pass_limit));
      fit_cleared[position] = valid_filled[position] & (window_filled[position].stored <= pass_limit);
    end
    for (int position = 0; position < 4; position++) begin
      if (!start_go) begin
        pass_fit_next[position] = fit_kept[position];
      end else if (pick != 2'd0) begin
        pass_fit_next[position] = 1'b0;
      end else if (!(window_valid_q[1] && window_q[1].passed)) begin
        pass_fit_next[position] = fit_cleared[position + 1];
      end else begin
        pass_fit_next[position] = fit_kept[position + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_fit_q <= '0;
    end else begin
      pass_fit_q <= pass_fit_next;
    end
    pass_limit_q <= pass_limit;
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      window_q[position] <= window_next[position];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= '0;
      window_count_q <= '0;
      pass_count_q <= '0;
      fill_slot_q <= '0;
      write_ordinal_q <= '0;
    end else begin
      window_valid_q <= window_valid_next;
      window_count_q <= count_after + 3'(fill);
      pass_count_q <= pass_count_next;
      if (fill) begin
        fill_slot_q <= fill_slot_q + 10'(fill_stored);
        write_ordinal_q <= write_ordinal_q + 10'd1;
      end
    end
  end

  // ATOMIC CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_captured <= 1'b0;
    end else if (atomic_go) begin
      send_captured <= 1'b0;
    end else if (send_capture) begin
      send_captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_capture) begin
      atomic_address_q <= send_line_address;
      atomic_op_q <= send_op;
      atomic_size_q <= send_size;
      atomic_dw_q <= send_dw;
    end
  end

  // READ METADATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid_q <= 1'b0;
    end else begin
      meta_valid_q <= read_enable | atomic_go;
    end
  end

  // Loaded in every cycle and used only in the cycle after a read or send. The source is chosen by active_q and
  // atomic_go, which are early, rather than by the start decision: a start and a send both need active_q low, and
  // a continued range keeps the header of its start.
  always_ff @(posedge clk) begin
    if (active_q) begin
      meta_atomic_q <= 1'b0;
      meta_last_q <= remaining_q == 7'd1;
      meta_be_q <= beat_enables(1'b0, remaining_q == 7'd1, 4'd0, current_end_dw_q, 4'h0, current_last_be_q);
      meta_id_q <= current_id_q;
    end else if (atomic_go) begin
      meta_atomic_q <= 1'b1;
      meta_last_q <= 1'b1;
      meta_id_q <= {2'd0, send_seq[5:0]};
      meta_hdr_q <= {5'd0, port_id, 10'd0, 2'd0, send_seq[5:0], 52'd0, atomic_address_q, atomic_dw_q, atomic_size_q,
                     atomic_op_q};
    end else begin
      meta_atomic_q <= 1'b0;
      meta_last_q <= picked.single;
      meta_be_q <= beat_enables(1'b1, picked.single, picked.start_dw, picked.end_dw, picked.first_be, picked.last_be);
      meta_id_q <= picked.id;
      meta_hdr_q <= write_header(picked, port_id);
    end
  end

  // LANDING
  // SRAM read data is valid only in the cycle after the read, so it is written into the output buffer at once.
  request_t   landing;
  logic [5:0] operand_bytes;
  logic [127:0] row_fields;

  always_comb begin
    case (meta_hdr_q[3:2])
      2'd0: operand_bytes = 6'd4;
      2'd1: operand_bytes = 6'd8;
      default: operand_bytes = 6'd16;
    endcase
    if (meta_hdr_q[1:0] == 2'd3) begin
      operand_bytes = operand_bytes << 1;
    end
  end

  assign row_fields = {8'd0, row_read_data[59:50], 8'd0, row_read_data[60], 1'b0, row_read_data[25:16],
                       row_read_data[15:0], row_read_data[39:34], row_read_data[33:30], row_read_data[29:26],
                       row_read_data[49:40], 50'd0};

  always_comb begin
    landing.last = meta_last_q;
    landing.atomic = meta_atomic_q;
    landing.id = meta_id_q;
    if (meta_atomic_q) begin
      landing.hdr = meta_hdr_q | row_fields;
      landing.data = {256'd0, operand_read_data};
      landing.be = (64'd1 << operand_bytes) - 64'd1;
    end else begin
      landing.hdr = meta_hdr_q;
      landing.data = read_data;
      landing.be = meta_be_q;
    end
  end

  // OUTPUT BUFFER
  // Three entries in a ring, each with its own clock gate; the port is driven from the entry at the read pointer.
  request_t out_entry [3];
  logic     out_pop;

  for (genvar entry = 0; entry < 3; entry++) begin : g_out
    logic     entry_clk;
    request_t entry_q;

    aob_clock_gate u_gate (
      .clk         (clk),
      .enable      (meta_valid_q & (out_write_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= landing;
    end

    assign out_entry[entry] = entry_q;
  end

  request_t out_head;

  assign out_head = out_entry[out_read_q];
  assign fab_req_valid = out_count_q != 2'd0;
  assign fab_req_hdr = out_head.hdr;
  assign fab_req_data = out_head.data;
  assign fab_req_be = out_head.be;
  assign fab_req_last = out_head.last;
  assign out_pop = fab_req_valid & fab_req_ready;
  assign sent_valid = out_pop & ~out_head.atomic & out_head.last;
  assign sent_id = out_head.id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= '0;
      out_write_q <= '0;
      out_read_q <= '0;
    end else begin
      out_count_q <= out_count_q + 2'(meta_valid_q) - 2'(out_pop);
      if (meta_valid_q) begin
        out_write_q <= (out_write_q == 2'd2) ? 2'd0 : out_write_q + 2'd1;
      end
      if (out_pop) begin
        out_read_q <= (out_read_q == 2'd2) ? 2'd0 : out_read_q + 2'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      output_space: assert (!(meta_valid_q) || ((out_count_q != 2'd3) || out_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pass_within_limit: assert (!((start_go && pick != 2'd0)) || (ooo_enable && (pass_count_next <= 8'(pass_limit_q))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      range_read_available: assert (!(read_enable) ||
                                    assigned_and_written(accept_slot, written_slot,
                                                         start_go ? picked.start_slot : current_slot_q));
    end
  end

endmodule
