// Range table: write entries in flops, allocation, head and completion checks, acknowledgments.
module aob_range_table
  import aob_pkg::*;
#(
  parameter int RANGE_ENTRIES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          load_valid,
  input  range_fields_t late_fields,  // fields of the write loaded in the previous cycle
  input  logic [6:0]    load_epoch,
  output logic [7:0]    alloc_id,
  output logic          alloc_ready_next,

  input  logic [11:0]   next_tag,
  input  logic [5:0]    next_line,
  input  logic [6:0]    next_seq,
  input  logic          own_enable,
  input  logic          head_advance,
  output logic          head_hit,

  input  logic [6:0]    oldest_seq,
  output logic          earlier_pending,

  input  logic [7:0]    read_id_next,
  output range_fields_t read_fields,

  input  logic          sent_valid,
  input  logic [7:0]    sent_id,
  input  logic          ack_valid,
  input  logic [7:0]    ack_id,
  output logic          event_stray_ack,
  output logic [8:0]    occupancy
);

  // Index width for the read port, so that a table of 128 entries is read with seven bits.
  function automatic int index_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ID_BITS = index_bits(RANGE_ENTRIES);
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (RANGE_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  typedef logic [RANGE_ENTRIES-1:0] entry_vector_t;

  // Lowest set bit in two levels: the lowest non-empty group of 16, then the lowest bit inside each group. This keeps
  // the search to a few gate levels instead of a chain across the whole table.
  function automatic entry_vector_t lowest_one(input entry_vector_t bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic              seen_group;
    logic              seen_bit;
    entry_vector_t     result;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = 1'b0;
      for (int offset = 0; offset < GROUP_SIZE; offset++) begin
        if (group * GROUP_SIZE + offset < RANGE_ENTRIES) begin
          group_any[group] = group_any[group] | bits[group * GROUP_SIZE + offset];
        end
      end
    end
    seen_group = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = group_any[group] & ~seen_group;
      seen_group = seen_group | group_any[group];
    end
    for (int group = 0; group < GROUPS; group++) begin
      seen_bit = 1'b0;
      for (int offset = 0; offset < GROUP_SIZE; offset++) begin
        if (group * GROUP_SIZE + offset < RANGE_ENTRIES) begin
          result[group * GROUP_SIZE + offset] = bits[group * GROUP_SIZE + offset] & ~seen_bit & group_first[group];
          seen_bit = seen_bit | bits[group * GROUP_SIZE + offset];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] encode(input entry_vector_t one_hot);
    logic [7:0] index;
    index = '0;
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index = index | 8'(entry);
      end
    end
    return index;
  endfunction

  // ENTRY STATE
  entry_vector_t valid_q;
  entry_vector_t wait_ack_q;
  entry_vector_t hit_q;
  entry_vector_t completion_flag_q;
  entry_vector_t alloc_q;
  entry_vector_t free_now;
  entry_vector_t hit_candidate;
  entry_vector_t completion_candidate;
  entry_vector_t sent_select;
  entry_vector_t ack_select;
  range_fields_t entry_fields [RANGE_ENTRIES];
  entry_vector_t alloc_vector;
  logic          ack_valid_q;
  logic          ack_hit_q;
  logic [7:0]    ack_id_q;

  // ENTRY FIELDS
  // Each entry has its own clock gates, opened by its bit of the one-hot allocation. The valid bit and epoch load at
  // the header handshake (cycle 0), the fields one cycle later from the ingress header register, so the port decode
  // does not have to reach the whole table. Only an atomic accepted after the write sees it as earlier, and its
  // compare is in cycle 3 at the soonest; the drain reads the fields later still, through the header store.
  entry_vector_t fields_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_load_q <= '0;
    end else begin
      fields_load_q <= load_valid ? alloc_vector : '0;
    end
  end

  for (genvar entry = 0; entry < RANGE_ENTRIES; entry++) begin : g_entry
    logic          entry_clk;
    logic          fields_clk;
    range_fields_t fields_q;
    logic [6:0]    epoch_q;
    logic          line_in_span;
    logic          overlap;

    aob_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid & alloc_vector[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    aob_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_load_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge entry_clk) begin
      epoch_q <= load_epoch;
    end

    always_ff @(posedge fields_clk) begin
      fields_q <= late_fields;
    end

    assign entry_fields[entry] = fields_q;

    // head check against the next head, loaded into hit_q when the head advances
    assign line_in_span = (fields_q.start_line <= next_line) & (next_line <= fields_q.end_line);
    assign overlap = (fields_q.tag == next_tag) & line_in_span;
    assign hit_candidate[entry] = valid_q[entry] & earlier(next_seq, epoch_q) & (overlap | ~own_enable);

    assign completion_candidate[entry] = valid_q[entry] & ~free_now[entry] & earlier(oldest_seq, epoch_q);

    assign sent_select[entry] = sent_valid & (sent_id == 8'(entry));
    assign ack_select[entry] = ack_id_q == 8'(entry);
  end

  // ACKNOWLEDGMENT
  // The acknowledgment is checked against the waiting bits from the port, so that ready can rise for the next cycle.
  // An entry sent in this cycle is not waiting yet, which makes an acknowledgment in the cycle of the last beat stray.
  // The entry freed by the previous acknowledgment still shows as waiting, so a repeat of that id is masked.
  logic       ack_in_range;
  logic       ack_waiting;
  logic       ack_repeat;
  logic       ack_hit;

  assign ack_in_range = 9'(ack_id) < 9'(RANGE_ENTRIES);
  assign ack_waiting = wait_ack_q[ack_id[ID_BITS-1:0]];
  assign ack_repeat = ack_hit_q & (ack_id_q == ack_id);
  assign ack_hit = ack_valid & ack_in_range & ack_waiting & ~ack_repeat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_hit_q <= 1'b0;
      event_stray_ack <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_hit_q <= ack_hit;
      event_stray_ack <= ack_valid_q & ~ack_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    ack_id_q <= ack_id;
  end

  assign free_now = ack_hit_q ? ack_select : '0;

  // ALLOCATION
  // The allocation register holds a free entry for the next write and is replaced, when a write takes it or it is
  // empty, by the lowest other free entry. When it is empty a write takes the entry that the previous cycle's
  // acknowledgment frees, so a freed entry can take a header in the cycle after its acknowledgment.
  entry_vector_t free_vector;
  entry_vector_t candidates;
  entry_vector_t lowest_candidate;
  logic          alloc_empty_q;
  logic          have_candidate;
  logic          have_freed;
  logic          keep_alloc;
  logic          used_freed;
  entry_vector_t alloc_next;

  assign free_vector = ~valid_q;
  assign candidates = free_vector & ~alloc_q;
  assign lowest_candidate = lowest_one(candidates);
  assign have_candidate = |candidates;
  assign have_freed = ack_hit_q;
  assign keep_alloc = ~load_valid & ~alloc_empty_q;
  assign used_freed = load_valid & alloc_empty_q;
  assign alloc_vector = alloc_empty_q ? free_now : alloc_q;

  always_comb begin
    if (keep_alloc) begin
      alloc_next = alloc_q;
    end else if (have_candidate) begin
      alloc_next = lowest_candidate;
    end else if (used_freed) begin
      alloc_next = '0;
    end else begin
      alloc_next = free_now;
    end
  end

  assign alloc_ready_next = keep_alloc | have_candidate | (have_freed & ~used_freed) | ack_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      alloc_empty_q <= 1'b1;
    end else begin
      alloc_q <= alloc_next;
      alloc_empty_q <= ~(keep_alloc | have_candidate | (have_freed & ~used_freed));
    end
  end

  assign alloc_id = encode(alloc_vector);

  // VALID AND ACKNOWLEDGMENT STATE
  // A registered hit frees exactly one entry, so it stands for the OR of free_now in the occupancy count.
  logic [8:0] occupancy_up;
  logic [8:0] occupancy_down;

  assign occupancy_up = occupancy + 9'd1;
  assign occupancy_down = occupancy - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      wait_ack_q <= '0;
      occupancy <= '0;
    end else begin
      valid_q <= (valid_q & ~free_now) | (load_valid ? alloc_vector : '0);
      wait_ack_q <= (wait_ack_q | sent_select) & ~free_now;
      if (load_valid && !ack_hit_q) begin
        occupancy <= occupancy_up;
      end else if (ack_hit_q && !load_valid) begin
        occupancy <= occupancy_down;
      end
    end
  end

  // HEAD CHECK
  // The one-cycle loop: hit_q is ORed, the order check decides, and head_advance reloads hit_q for the new head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= (head_advance ? hit_candidate : hit_q) & ~free_now;
    end
  end

  assign head_hit = |hit_q;

  // COMPLETION CHECK
  // Flags, then group ORs, then the final OR, each in its own register stage.
  logic [GROUPS-1:0] completion_group_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_flag_q <= '0;
      completion_group_q <= '0;
      earlier_pending <= 1'b1;
    end else begin
      completion_flag_q <= completion_candidate;
      for (int group = 0; group < GROUPS; group++) begin
        completion_group_q[group] <= |GROUP_SIZE'(completion_flag_q >> (group * GROUP_SIZE));
      end
      earlier_pending <= |completion_group_q;
    end
  end

  // DRAIN READ PORT
  // The header store gives the head's entry id a cycle early, so the select is a one-hot register and each bit drives
  // only its own entry's AND gates. A binary select would fan out across the whole table.
  entry_vector_t read_select_q;
  range_fields_t read_or;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      read_select_q[entry] <= read_id_next[ID_BITS-1:0] == ID_BITS'(entry);
    end
  end

  always_comb begin
    read_or = '0;
    for (int entry = 0; entry < RANGE_ENTRIES; entry++) begin
      read_or = read_or | (entry_fields[entry] & {$bits(range_fields_t){read_select_q[entry]}});
    end
  end

  assign read_fields = read_or;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_into_free_entry: assert (!(load_valid) || (((alloc_vector & valid_q & ~free_now) == '0) && ((alloc_vector & (alloc_vector - 1'b1)) == '0) && (alloc_vector != '0)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      hit_only_on_valid: assert ((hit_q & ~valid_q) == '0);
    end
  end

endmodule
