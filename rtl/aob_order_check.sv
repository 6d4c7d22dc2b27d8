// Order check: next-head and head atomic registers, issue-or-hold, ownership requests, completion-valid.
module aob_order_check
  import aob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fetch_valid,
  input  logic [41:0] fetch_line_address,
  input  logic [6:0]  fetch_seq,
  output logic        fetch_take,

  output logic [11:0] next_tag,
  output logic [5:0]  next_line,
  output logic [6:0]  next_seq,
  output logic        head_advance,
  input  logic        head_hit,

  input  logic [6:0]  send_seq,
  input  logic        send_done,
  input  logic        earlier_pending,
  output logic        send_owned,
  output logic        completion_ready,

  output logic        fab_own_valid,
  input  logic        fab_own_ready,
  output logic [41:0] fab_own_addr,
  output logic [5:0]  fab_own_id
);

  // NEXT HEAD
  logic        next_valid_q;
  logic [41:0] next_address_q;
  logic [11:0] next_tag_q;
  logic [6:0]  next_seq_q;

  // HEAD
  logic        head_valid_q;
  logic [41:0] head_address_q;
  logic [5:0]  head_slot_q;

  // OWNERSHIP REQUESTS
  logic        own_skid_valid_q;
  logic [41:0] own_skid_address_q;
  logic [5:0]  own_skid_id_q;
  logic [6:0]  owned_seq_q;
  logic [6:0]  owned_seq_next;

  // ISSUE OR HOLD
  // The skid register is the only back-pressure term, so the decision reads no port.
  logic issue;
  logic own_pop;

  assign issue = head_valid_q & ~head_hit & ~own_skid_valid_q;
  assign head_advance = next_valid_q & (~head_valid_q | issue);
  assign fetch_take = fetch_valid & (~next_valid_q | head_advance);
  assign own_pop = fab_own_valid & fab_own_ready;
  assign owned_seq_next = owned_seq_q + 7'(own_pop);

  assign next_tag = next_tag_q;
  assign next_line = next_address_q[5:0];
  assign next_seq = next_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      next_valid_q <= fetch_take | (next_valid_q & ~head_advance);
      head_valid_q <= head_advance | (head_valid_q & ~issue);
    end
  end

  // The next head's fields load whenever its place is free, whether or not a fetch is valid, because next_valid_q
  // qualifies them and the enable then skips the fetch compare.
  always_ff @(posedge clk) begin
    if (!next_valid_q || head_advance) begin
      next_address_q <= fetch_line_address;
      next_tag_q <= page_tag(fetch_line_address[41:6]);
      next_seq_q <= fetch_seq;
    end
    if (head_advance) begin
      head_address_q <= next_address_q;
      head_slot_q <= next_seq_q[5:0];
    end
  end

  // OWNERSHIP OUTPUT AND SKID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_own_valid <= 1'b0;
      own_skid_valid_q <= 1'b0;
      owned_seq_q <= '0;
    end else begin
      if (!fab_own_valid || own_pop) begin
        fab_own_valid <= own_skid_valid_q | issue;
        own_skid_valid_q <= own_skid_valid_q & issue;
      end else begin
        own_skid_valid_q <= own_skid_valid_q | issue;
      end
      owned_seq_q <= owned_seq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!fab_own_valid || own_pop) begin
      if (own_skid_valid_q) begin
        fab_own_addr <= own_skid_address_q;
        fab_own_id <= own_skid_id_q;
      end else begin
        fab_own_addr <= head_address_q;
        fab_own_id <= head_slot_q;
      end
    end
    if (issue && (own_skid_valid_q || (fab_own_valid && !own_pop))) begin
      own_skid_address_q <= head_address_q;
      own_skid_id_q <= head_slot_q;
    end
  end

  // Registered from the next values of both counts, so the send decision reads a flop instead of a compare.
  logic       send_owned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_owned_q <= 1'b0;
    end else begin
      send_owned_q <= owned_seq_next != 7'(send_seq + 7'(send_done));
    end
  end

  assign send_owned = send_owned_q;

  // COMPLETION VALID
  // Cleared when the oldest incomplete atomic changes, set once the OR for the new one has passed flags and both OR stages.
  logic [1:0] completion_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_age_q <= '0;
    end else if (send_done) begin
      completion_age_q <= '0;
    end else if (completion_age_q != 2'd3) begin
      completion_age_q <= completion_age_q + 2'd1;
    end
  end

  assign completion_ready = (completion_age_q == 2'd3) & ~earlier_pending;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      own_push_has_space: assert (!(issue) || (!own_skid_valid_q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      send_after_ownership_and_completion: assert (!(send_done) || (send_owned && completion_ready));
    end
  end

endmodule
