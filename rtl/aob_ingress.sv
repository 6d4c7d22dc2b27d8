// Ingress: header decode and checks, header-ahead queue, beat routing into the ring and the operand store.
module aob_ingress
  import aob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tl_hdr_valid,
  output logic                 tl_hdr_ready,
  input  logic [127:0]         tl_hdr_data,
  input  logic                 tl_dat_valid,
  output logic                 tl_dat_ready,
  input  logic [511:0]         tl_dat_data,
  input  logic                 tl_dat_last,

  output logic                 table_load,
  output logic [6:0]           table_epoch,
  input  logic [7:0]           table_alloc_id,
  input  logic                 table_ready_next,

  output logic                 atomic_load,
  output logic [41:0]          atomic_line_address,
  output logic [1:0]           atomic_op,
  output logic [1:0]           atomic_size,
  output logic [3:0]           atomic_dw,
  input  logic                 atomic_ready_next,
  output logic                 row_write_valid,
  output logic [63:0]          row_write_data,
  output logic                 operand_write_valid,
  output logic [255:0]         operand_write_data,
  input  logic                 atomic_send,

  output logic                 record_valid,
  output logic [31:0]          record_data,
  output range_fields_t        record_fields,

  output logic [1:0]           bank_write,
  output logic [1:0][7:0]      bank_write_row,
  output logic [1:0][511:0]    bank_write_data,
  input  logic [1:0]           drain_read,
  output logic [1:0]           urgent,
  output logic [9:0]           accept_slot,
  output logic [1:0][9:0]      written_slot,
  input  logic [9:0]           ring_tail,

  output logic                 event_write,
  output logic                 event_atomic,
  output logic                 event_page_err,
  output logic                 event_hdr_err,
  output logic                 event_frame_err
);

  // HEADER DECODE
  // Decoded straight from the port into the header register, the header-ahead queue and the atomic slot, which all
  // load at the handshake edge. Only the tag, the line span and the error bit are formed on this path.
  logic [1:0]  op;
  logic [1:0]  size;
  logic [45:0] dw_address;
  logic [10:0] length;
  logic [5:0]  low_total;
  logic [6:0]  end_high;
  logic        is_atomic;
  logic        crossing;
  logic [5:0]  end_line;
  logic [3:0]  end_dw;
  logic [6:0]  last_beat;
  logic [6:0]  last_stored;
  logic        size_error;
  logic        align_error;
  logic        reserved_error;
  logic        hdr_error;
  range_fields_t table_fields;

  assign op = tl_hdr_data[1:0];
  assign size = tl_hdr_data[3:2];
  assign dw_address = tl_hdr_data[49:4];
  assign is_atomic = op != 2'd0;

  // END LINE AND BEAT COUNT
  // The span ends at dw_address + length - 1. The low four bits are added first and give a carry of 0, 1 or 2 into
  // the line bits (after the -1), so the three possible line sums are formed beside them and the carry only selects.
  // A length of 0 means 1024 DWs.
  logic [6:0] end_high_choice [3];
  logic [6:0] beat_choice [3];

  assign length = {tl_hdr_data[59:50] == 10'd0, tl_hdr_data[59:50]};
  assign low_total = 6'(dw_address[3:0]) + 6'(length[3:0]) + 6'd15;

  for (genvar carry = 0; carry < 3; carry++) begin : g_carry
    assign end_high_choice[carry] = 7'(dw_address[9:4]) + length[10:4] + 7'(carry) - 7'd1;
    assign beat_choice[carry] = length[10:4] + 7'(carry) - 7'd1;
  end

  assign end_high = end_high_choice[low_total[5:4]];
  assign crossing = end_high[6];
  assign end_line = crossing ? 6'd63 : end_high[5:0];
  assign end_dw = crossing ? 4'd15 : low_total[3:0];
  assign last_beat = beat_choice[low_total[5:4]];
  assign last_stored = crossing ? {1'b0, ~dw_address[9:4]} : last_beat;

  assign reserved_error = |tl_hdr_data[127:100];
  assign size_error = is_atomic ? ((size == 2'd3) | ((size == 2'd2) & (op != 2'd3))) : (size != 2'd0);
  assign align_error = is_atomic & (((size == 2'd1) & dw_address[0]) | ((size == 2'd2) & |dw_address[1:0]));
  assign hdr_error = reserved_error | size_error | align_error;

  // HEADER HANDSHAKE
  // A full atomic queue, or a row that waits for a send, holds back only an atomic header, so writes keep flowing past
  // waiting atomics. The op bits give the block's one combinational path from an input to an output.
  logic       ready_q;
  logic       atomic_full_q;
  logic       row_wait;
  logic       hdr_fire;
  logic [9:0] write_count_q;   // write sequence number of the next write
  logic [6:0] atomic_count_q;  // epoch of the next write, sequence number of the next atomic

  assign tl_hdr_ready = ready_q & ~((atomic_full_q | row_wait) & is_atomic);
  assign table_load = tl_hdr_valid & ready_q & ~is_atomic;
  assign atomic_load = tl_hdr_valid & ready_q & ~atomic_full_q & ~row_wait & is_atomic;
  assign hdr_fire = table_load | atomic_load;

  assign table_fields.size = size;
  assign table_fields.tag = page_tag(dw_address[45:10]);
  assign table_fields.start_line = dw_address[9:4];
  assign table_fields.end_line = end_line;
  assign table_fields.start_dw = dw_address[3:0];
  assign table_fields.end_dw = end_dw;
  assign table_fields.first_be = tl_hdr_data[63:60];
  assign table_fields.last_be = tl_hdr_data[67:64];
  assign table_fields.tc = tl_hdr_data[70:68];
  assign table_fields.ns = tl_hdr_data[71];
  assign table_fields.ro = tl_hdr_data[72];
  assign table_fields.ep = tl_hdr_data[73];
  assign table_fields.page_err = crossing;
  assign table_fields.hdr_err = reserved_error | (size != 2'd0);
  assign table_epoch = atomic_count_q;

  assign atomic_line_address = dw_address[45:4];
  assign atomic_op = op;
  assign atomic_size = size;
  assign atomic_dw = dw_address[3:0];

  // HEADER REGISTER
  // Loaded every cycle; the fire bit says whether it holds a new header. The row part keeps its atomic row while the
  // row waits for a send, and no atomic header is taken in that cycle.
  logic [49:26] header_q;
  logic [99:50] row_header_q;
  logic [7:0]   header_entry_q;
  logic [9:0]   header_seq_q;
  logic         header_error_q;
  logic         header_write_q;
  logic         header_atomic_q;
  logic         row_held_q;  // the row waited in the previous cycle

  always_ff @(posedge clk) begin
    header_q <= tl_hdr_data[49:26];
    header_entry_q <= table_alloc_id;
    record_fields <= table_fields;
  end

  always_ff @(posedge clk) begin
    if (!row_wait) begin
      row_header_q <= tl_hdr_data[99:50];
      header_seq_q <= write_count_q;
      header_error_q <= hdr_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_q <= 1'b0;
      header_atomic_q <= 1'b0;
      row_held_q <= 1'b0;
      write_count_q <= '0;
      atomic_count_q <= '0;
    end else begin
      header_write_q <= table_load;
      header_atomic_q <= atomic_load;
      row_held_q <= row_wait;
      write_count_q <= write_count_q + 10'(table_load);
      atomic_count_q <= atomic_count_q + 7'(atomic_load);
    end
  end

  // header store record and atomic header row, one cycle after the handshake
  // An atomic's row carries the write sequence number of the next write.
  assign record_valid = header_write_q;
  assign record_data = {header_entry_q, header_q[49:26]};

  assign row_write_valid = header_atomic_q | row_held_q;
  assign row_wait = row_write_valid & atomic_send;
  assign row_write_data = {3'd0, header_error_q, header_seq_q, row_header_q[59:50], row_header_q[73:68],
                           row_header_q[67:64], row_header_q[63:60], row_header_q[99:90], row_header_q[89:74]};

  // EVENTS
  logic frame_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write <= 1'b0;
      event_atomic <= 1'b0;
      event_page_err <= 1'b0;
      event_hdr_err <= 1'b0;
      event_frame_err <= 1'b0;
    end else begin
      event_write <= table_load;
      event_atomic <= atomic_load;
      event_page_err <= table_load & crossing;
      event_hdr_err <= hdr_fire & hdr_error;
      event_frame_err <= frame_error;
    end
  end

  // HEADER-AHEAD QUEUE
  // Beat framing of accepted headers whose beats have not all arrived.
  localparam int AHEAD_DEPTH = 8;

  // Beat indexes of the last beat and of the last beat kept in the ring.
  typedef struct packed {
    logic       atomic;
    logic [6:0] last_beat;
    logic [6:0] last_stored;
  } frame_t;

  frame_t     ahead_q [AHEAD_DEPTH];
  logic [2:0] ahead_head_q;
  logic [2:0] ahead_tail_q;
  logic [3:0] ahead_count_q;
  logic       ahead_pop;
  logic [3:0] ahead_count_next;

  // The decoded frame goes into one staging register at the handshake and into its queue place one edge later, so the
  // port decode drives a single register. A beat in the cycle after its header reads the staging register instead.
  frame_t     staged_frame_q;
  logic       staged_valid_q;
  logic [2:0] staged_place_q;

  always_ff @(posedge clk) begin
    staged_frame_q <= '{atomic: is_atomic, last_beat: last_beat, last_stored: last_stored};
    staged_place_q <= ahead_tail_q;
    if (staged_valid_q) begin
      ahead_q[staged_place_q] <= staged_frame_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
    end else begin
      staged_valid_q <= hdr_fire;
    end
  end

  assign ahead_count_next = ahead_count_q + 4'(hdr_fire) - 4'(ahead_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_head_q <= '0;
      ahead_tail_q <= '0;
      ahead_count_q <= '0;
    end else begin
      ahead_head_q <= ahead_head_q + 3'(ahead_pop);
      ahead_tail_q <= ahead_tail_q + 3'(hdr_fire);
      ahead_count_q <= ahead_count_next;
    end
  end

  // READY
  // Registers: the header side from the table and this queue, the atomic queue apart, the data side from ring space.
  logic [9:0] accept_slot_next;
  logic [9:0] ring_used;
  logic       beat_stored;
  logic       ring_full_next;

  // Both outcomes of this cycle's handshakes are formed in parallel, so the late port inputs only select.
  logic ahead_space_next;

  assign ring_used = accept_slot - ring_tail;
  assign ring_full_next = beat_stored ? (ring_used == 10'd511) : (ring_used == 10'd512);

  always_comb begin
    if (hdr_fire && !ahead_pop) begin
      ahead_space_next = ahead_count_q < 4'(AHEAD_DEPTH - 1);
    end else if (ahead_pop && !hdr_fire) begin
      ahead_space_next = 1'b1;
    end else begin
      ahead_space_next = ahead_count_q < 4'(AHEAD_DEPTH);
    end
  end

  logic dat_ready_q;
  logic operand_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      atomic_full_q <= 1'b0;
      dat_ready_q <= 1'b0;
    end else begin
      ready_q <= table_ready_next & ahead_space_next;
      atomic_full_q <= ~atomic_ready_next;
      dat_ready_q <= ~ring_full_next;
    end
  end

  // An operand beat that waits for a send keeps the input register, so no beat is taken in that cycle.
  assign tl_dat_ready = dat_ready_q & ~operand_wait;

  // BEAT FRAMING
  frame_t     frame;
  logic [6:0] beat_index_q;
  logic       dat_fire;
  logic       expected_last;
  logic       beat_operand;

  assign frame = (staged_valid_q && staged_place_q == ahead_head_q) ? staged_frame_q : ahead_q[ahead_head_q];
  assign dat_fire = tl_dat_valid & tl_dat_ready & (ahead_count_q != 4'd0);
  assign expected_last = frame.atomic | (beat_index_q == frame.last_beat);
  assign beat_stored = dat_fire & ~frame.atomic & (beat_index_q <= frame.last_stored);
  assign beat_operand = dat_fire & frame.atomic;
  assign ahead_pop = dat_fire & expected_last;
  assign frame_error = dat_fire & (tl_dat_last != expected_last);
  assign accept_slot_next = beat_stored ? accept_slot + 10'd1 : accept_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index_q <= '0;
      accept_slot <= '0;
    end else begin
      if (ahead_pop) begin
        beat_index_q <= '0;
      end else if (dat_fire) begin
        beat_index_q <= beat_index_q + 7'd1;
      end
      accept_slot <= accept_slot_next;
    end
  end

  // INPUT REGISTER
  // Loaded every cycle. A write beat leaves in the next cycle, to a bank or a hold register. An operand beat goes to
  // the operand SRAM, one cycle later when a send reads it first, and the operand half is kept for that cycle.
  logic [511:0] input_data_q;
  logic [9:0]   input_slot_q;
  logic         input_stored_q;
  logic         input_operand_q;
  logic         operand_held_q;  // the operand waited in the previous cycle

  always_ff @(posedge clk) begin
    input_data_q[511:256] <= tl_dat_data[511:256];
    input_slot_q <= accept_slot;
  end

  always_ff @(posedge clk) begin
    if (!operand_wait) begin
      input_data_q[255:0] <= tl_dat_data[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_stored_q <= 1'b0;
      input_operand_q <= 1'b0;
      operand_held_q <= 1'b0;
    end else begin
      input_stored_q <= beat_stored;
      input_operand_q <= beat_operand;
      operand_held_q <= operand_wait;
    end
  end

  assign operand_write_valid = input_operand_q | operand_held_q;
  assign operand_wait = operand_write_valid & atomic_send;
  assign operand_write_data = input_data_q[255:0];

  // CHECKS
  // Sends are at least four cycles apart, so a row or operand write never waits twice.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_waits_once: assert (!(row_wait && row_held_q) && !(operand_wait && operand_held_q));
    end
  end

  // BANK GROUP WRITES
  // The drain reads first. A beat whose group is being read waits in its group's hold register, which flips the
  // write phase; a hold register that would be needed twice is urgent and takes its group from the drain.
  logic [1:0]         hold_valid_q;
  logic [1:0]         input_group;
  logic [1:0]         hold_write;
  logic [1:0]         direct_write;
  logic [1:0]         to_hold;

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic         hold_clk;
    logic [7:0]   hold_row_q;
    logic [511:0] hold_data_q;

    assign input_group[group] = input_stored_q & (input_slot_q[0] == 1'(group));
    assign urgent[group] = hold_valid_q[group] & input_group[group];
    assign hold_write[group] = hold_valid_q[group] & ~drain_read[group];
    assign direct_write[group] = input_group[group] & ~hold_valid_q[group] & ~drain_read[group];
    assign to_hold[group] = input_group[group] & ~direct_write[group];
    assign bank_write[group] = hold_write[group] | direct_write[group];
    // A full hold register always writes first, so its valid bit alone picks the write source and the drain's read
    // decision stays off the 512-bit select.
    assign bank_write_row[group] = hold_valid_q[group] ? hold_row_q : input_slot_q[8:1];
    assign bank_write_data[group] = hold_valid_q[group] ? hold_data_q : input_data_q;

    // The hold register takes every beat of its group, so that its gate's enable comes from the input register
    // and not from the drain's late read decision. Its contents count only while hold_valid_q is set.
    aob_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (input_group[group]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data_q <= input_data_q;
      hold_row_q <= input_slot_q[8:1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid_q[group] <= 1'b0;
        written_slot[group] <= 10'(group);
      end else begin
        hold_valid_q[group] <= to_hold[group] | (hold_valid_q[group] & ~hold_write[group]);
        if (bank_write[group]) begin
          written_slot[group] <= written_slot[group] + 10'd2;
        end
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        hold_never_overwritten: assert (!(to_hold[group]) || (!hold_valid_q[group] || hold_write[group]));
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        urgent_group_not_read: assert (!(urgent[group]) || (!drain_read[group]));
      end
    end
  end

endmodule
