// Shared types and helper functions of the Hekla-AOB data path.
package aob_pkg;

  // RANGE FIELDS
  // What the drain reads of a write from its table entry. The entry also holds the epoch for the order checks, and the
  // header store holds the entry id and page bits 35:12.
  typedef struct packed {
    logic [1:0]  size;
    logic [11:0] tag;
    logic [5:0]  start_line;
    logic [5:0]  end_line;    // 63 for a page-crossing write
    logic [3:0]  start_dw;
    logic [3:0]  end_dw;
    logic [3:0]  first_be;
    logic [3:0]  last_be;     // as received, truncated by the drain
    logic [2:0]  tc;
    logic        ns;
    logic        ro;
    logic        ep;
    logic        page_err;
    logic        hdr_err;
  } range_fields_t;

  // SEQUENCE ORDER
  // A range is earlier than an atomic when the atomic's sequence number is at most 63 ahead of the range's epoch.
  function automatic logic earlier(input logic [6:0] atomic_seq, input logic [6:0] epoch);
    logic [6:0] distance;
    distance = atomic_seq - epoch;
    return ~distance[6];
  endfunction

  // PAGE TAG
  function automatic logic [11:0] page_tag(input logic [35:0] page);
    return page[11:0] ^ page[23:12] ^ page[35:24];
  endfunction

  // RING SLOTS
  // Slot pointers carry a wrap bit above the nine bits of the 512-slot ring.
  function automatic logic slot_assigned(input logic [9:0] accept_slot, input logic [9:0] slot);
    logic [9:0] distance;
    distance = accept_slot - 10'd1 - slot;
    return ~distance[9];
  endfunction

  // At most two slots of a group wait in ingress, so a slot less than four ahead of the group's write pointer is unwritten.
  function automatic logic slot_written(input logic [9:0] written_slot, input logic [9:0] slot);
    logic [9:0] distance;
    distance = slot - written_slot;
    return |distance[9:2];
  endfunction

  // A slot is readable once its group's write pointer has passed it. The drain asks only about slots from the ring
  // tail to at most 320 slots past it, and the pointer is never more than 512 slots past the tail, so the sign of one
  // ten-bit difference decides (written_slot - 1 - slot, formed as written_slot + ~slot).
  function automatic logic slot_readable(input logic [9:0] written_slot, input logic [9:0] slot);
    logic [9:0] distance;
    distance = written_slot + ~slot;
    return ~distance[9];
  endfunction

endpackage
