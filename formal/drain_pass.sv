// Proof that the drain never starts a range other than the oldest one, with the invariants that carry the induction.
module drain_pass (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         tl_hdr_valid,
  input  logic [127:0] tl_hdr_data,
  input  logic         tl_dat_valid,
  input  logic [511:0] tl_dat_data,
  input  logic         tl_dat_last,
  input  logic         fab_req_ready,
  input  logic         fab_own_ready,
  input  logic         fab_ack_valid,
  input  logic [7:0]   fab_ack_id,
  input  logic         cfg_in_valid,
  input  logic         cfg_in_sop,
  input  logic [31:0]  cfg_in_data,
  input  logic [2:0]   cfg_id,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  // DESIGN
  logic         tl_hdr_ready;
  logic         tl_dat_ready;
  logic         fab_req_valid;
  logic [127:0] fab_req_hdr;
  logic [511:0] fab_req_data;
  logic [63:0]  fab_req_be;
  logic         fab_req_last;
  logic         fab_own_valid;
  logic [41:0]  fab_own_addr;
  logic [5:0]   fab_own_id;
  logic         cfg_out_valid;
  logic         cfg_out_sop;
  logic [31:0]  cfg_out_data;
  logic [15:0]  scan_out;

  hekla_aob u_aob (.*);

  // START OF CHECKING
  // The state before the first data-path reset is arbitrary, so every check starts at the edge after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= started | ~u_aob.data_rst_n;
  end

  // RING POINTERS
  // With PASS_ONLY every invariant is left out and no_pass is checked alone, which shows on the broken copy of the
  // RTL that a pass is reached from reset.
  logic [9:0] tail;
  logic [9:0] accept;
  logic [9:0] written_even;
  logic [9:0] written_odd;
  logic [9:0] frontier;  // lowest slot not yet written
  logic [1:0] hold_valid;
  logic       input_stored;
  logic [9:0] input_slot;

  assign tail = u_aob.u_drain.ring_tail;
  assign accept = u_aob.u_ingress.accept_slot;
  assign written_even = u_aob.u_ingress.written_slot[0];
  assign written_odd = u_aob.u_ingress.written_slot[1];
  assign frontier = (written_odd == written_even + 10'd1) ? written_even : written_odd;
  assign hold_valid = u_aob.u_ingress.hold_valid_q;
  assign input_stored = u_aob.u_ingress.input_stored_q;
  assign input_slot = u_aob.u_ingress.input_slot_q;

`ifndef PASS_ONLY
  always_comb begin
    if (started) begin
      written_parity: assert (written_even[0] == 1'b0 && written_odd[0] == 1'b1);
      written_adjacent: assert (written_odd - written_even == 10'd1 || written_even - written_odd == 10'd1);
      one_hold: assert (hold_valid != 2'b11);
      hold_at_frontier: assert (!hold_valid[0] || frontier == written_even);
      hold_at_frontier_odd: assert (!hold_valid[1] || frontier == written_odd);
      hold_other_group: assert (!hold_valid[0] || tail[0] == 1'b1);
      hold_other_group_odd: assert (!hold_valid[1] || tail[0] == 1'b0);
      input_behind_accept: assert (!input_stored || input_slot + 10'd1 == accept);
      accepted_in_flight: assert (accept == frontier + 10'(hold_valid[0]) + 10'(hold_valid[1]) + 10'(input_stored));
      tail_written: assert (10'(frontier - tail) <= 10'd512);
      ring_within_size: assert (10'(accept - tail) <= 10'd512);
      ring_ready_with_space: assert (!u_aob.u_ingress.tl_dat_ready || 10'(accept - tail) <= 10'd511);
    end
  end
`endif

  // WINDOW
  // Entries are contiguous in slots from the tail, and without a pass the current range is always the oldest one.
  logic       active;
  logic [9:0] current_slot;
  logic [6:0] remaining;
  logic [3:0] window_valid;
  logic [2:0] window_count;
  logic [9:0] fill_slot;
  logic [9:0] first_start;  // start of the range after the current one
  logic [4:0] valid_padded;

  assign active = u_aob.u_drain.active_q;
  assign current_slot = u_aob.u_drain.current_slot_q;
  assign remaining = u_aob.u_drain.remaining_q;
  assign window_valid = u_aob.u_drain.window_valid_q;
  assign window_count = u_aob.u_drain.window_count_q;
  assign fill_slot = u_aob.u_drain.fill_slot_q;
  assign valid_padded = {1'b0, window_valid};
  assign first_start = active ? current_slot + 10'(remaining) : tail;

`ifndef PASS_ONLY
  always_comb begin
    if (started) begin
      window_packed: assert (window_valid == 4'b0000 || window_valid == 4'b0001 || window_valid == 4'b0011 ||
                             window_valid == 4'b0111 || window_valid == 4'b1111);
      window_counted: assert (window_count == 3'(window_valid[0]) + 3'(window_valid[1]) + 3'(window_valid[2]) +
                                              3'(window_valid[3]));
      current_is_oldest: assert (!active || u_aob.u_drain.from_oldest_q);
      current_length: assert (!active || (remaining >= 7'd1 && remaining <= 7'd63));
      no_pass_count: assert (u_aob.u_drain.pass_count_q == 8'd0);
      window_from_tail: assert (!window_valid[0] || u_aob.u_drain.window_q[0].start_slot == first_start);
      fill_after_window: assert (window_valid[0] || fill_slot == first_start);
      window_near_tail: assert (10'(fill_slot - tail) <= 10'd319);
      output_entries: assert (3'(u_aob.u_drain.out_count_q) + 3'(u_aob.u_drain.meta_valid_q) <= 3'd3);
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_entry
    logic [9:0] start_slot;
    logic [5:0] span;
    logic [9:0] next_start;

    assign start_slot = u_aob.u_drain.window_q[position].start_slot;
    assign span = u_aob.u_drain.window_q[position].span;
    assign next_start = start_slot + 10'(span) + 10'd1;

    always_comb begin
      if (started && window_valid[position]) begin
        entry_slots: assert (u_aob.u_drain.window_q[position].last_slot == start_slot + 10'(span) &&
                             u_aob.u_drain.window_q[position].second_slot == start_slot + 10'd1 &&
                             u_aob.u_drain.window_q[position].penult_slot == start_slot + 10'(span) - 10'd1);
        entry_beats: assert (u_aob.u_drain.window_q[position].stored == 7'(span) + 7'd1 &&
                             u_aob.u_drain.window_q[position].single == (span == 6'd0));
        entry_not_passed: assert (!u_aob.u_drain.window_q[position].passed);
        entry_last_fill: assert (valid_padded[position + 1] || fill_slot == next_start);
      end
    end

    if (position < 3) begin : g_next
      always_comb begin
        if (started && window_valid[position + 1]) begin
          entry_next: assert (u_aob.u_drain.window_q[position + 1].start_slot == next_start);
        end
      end
    end
  end
`endif

  // PASS
  // A younger range that is complete means the oldest range can start, and the drain never starts another one.
  logic [3:0] start_ok;
  logic [3:0] complete;

  assign start_ok = u_aob.u_drain.start_ok;
  assign complete = u_aob.u_drain.complete;

  always_comb begin
    if (started) begin
`ifndef PASS_ONLY
      never_urgent: assert (u_aob.u_ingress.urgent == 2'b00);
      oldest_startable: assert (!(|(window_valid[3:1] & complete[3:1])) || start_ok[0]);
`endif
      no_pass: assert (!(u_aob.u_drain.start_go && u_aob.u_drain.pick != 2'd0));
    end
  end

  // REACHED STATES
  // The proof is not vacuous: each of these is reached from reset in the cover run.
  always_comb begin
    if (started) begin
      held_beat: cover (hold_valid != 2'b00 && u_aob.u_ingress.input_stored_q);
      younger_complete_while_reading: cover (active && window_valid[1] && complete[1]);
      younger_startable: cover (start_ok[1] && start_ok[0] && !active);
      window_full_while_reading: cover (active && window_valid == 4'b1111);
    end
  end

endmodule
