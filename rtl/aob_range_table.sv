// Range table: write entries in flops, allocation, head and completion checks, acknowledgments.
module aob_range_table
  import aob_pkg::*;
#(
  parameter int RANGE_ENTRIES = 192
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          load_valid,
  input  range_fields_t load_fields,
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

  input  logic [7:0]    read_id,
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
  logic       ack_valid_q;
  logic [7:0] ack_id_q;
  logic       just_sent_valid_q;
  logic [7:0] just_sent_id_q;

  // ENTRY FIELDS
  // Each entry has its own clock gate, opened by its bit of the one-hot allocation.
  for (genvar entry = 0; entry < RANGE_ENTRIES; entry++) begin : g_entry
    logic          entry_clk;
    range_fields_t fields_q;
    logic          line_in_span;
    logic          overlap;

    aob_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid & alloc_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields_q <= load_fields;
    end

    assign entry_fields[entry] = fields_q;

    // head check against the next head, loaded into hit_q when the head advances
    assign line_in_span = (fields_q.start_line <= next_line) & (next_line <= fields_q.end_line);
    assign overlap = (fields_q.tag == next_tag) & line_in_span;
    assign hit_candidate[entry] = valid_q[entry] & earlier(next_seq, fields_q.atomics_before[6:0]) & (overlap | ~own_enable);

    assign completion_candidate[entry] = valid_q[entry] & ~free_now[entry] & earlier(oldest_seq, fields_q.atomics_before[6:0]);

    assign sent_select[entry] = sent_valid & (sent_id == 8'(entry));
    assign ack_select[entry] = ack_id_q == 8'(entry);
  end

  // ACKNOWLEDGMENT
  // An acknowledgment in the cycle of its range's last beat is stray, so the entry sent in that cycle is masked.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      just_sent_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      just_sent_valid_q <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_id_q <= ack_id;
    just_sent_id_q <= sent_id;
  end

  logic just_sent_match;

  assign just_sent_match = just_sent_valid_q & (just_sent_id_q == ack_id_q);
  assign free_now = ack_valid_q & ~just_sent_match ? (ack_select & wait_ack_q) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stray_ack <= 1'b0;
    end else begin
      event_stray_ack <= ack_valid_q & ~|free_now;
    end
  end

  // ALLOCATION
  // The lowest free entry is taken; an entry freed in this cycle is seen from the next one.
  entry_vector_t free_vector;
  entry_vector_t first_free;
  entry_vector_t second_free;
  entry_vector_t alloc_next;

  assign free_vector = ~valid_q;
  assign first_free = lowest_one(free_vector);
  assign second_free = lowest_one(free_vector & ~alloc_q);
  assign alloc_next = load_valid ? second_free : first_free;
  assign alloc_ready_next = load_valid ? |(free_vector & ~alloc_q) : |free_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
    end else begin
      alloc_q <= alloc_next;
    end
  end

  assign alloc_id = encode(alloc_q);

  // VALID AND ACKNOWLEDGMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      wait_ack_q <= '0;
      occupancy <= '0;
    end else begin
      valid_q <= (valid_q & ~free_now) | (load_valid ? alloc_q : '0);
      wait_ack_q <= (wait_ack_q | sent_select) & ~free_now;
      occupancy <= occupancy + 9'(load_valid) - 9'(|free_now);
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
  assign read_fields = entry_fields[read_id[ID_BITS-1:0]];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_into_free_entry: assert (!(load_valid) || (((alloc_q & valid_q) == '0) && ((alloc_q & (alloc_q - 1'b1)) == '0) && (alloc_q != '0)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      hit_only_on_valid: assert ((hit_q & ~valid_q) == '0);
    end
  end

endmodule
