Pipeline
========

The data path is eight modules under ``hekla_aob``. A write's header is loaded into a range-table entry at the clock edge of
its handshake, its beats go through one input register into the ring of 512 slots, and the drain sends it from the ring
once it is the best choice in a window of the four oldest unsent writes. An atomic's address goes into flops of the atomic
queue at its handshake, and the order check compares it against the table one cycle before it reaches the head register.

We count cycles from the handshake of the header (cycle 0). A register "in cycle n" holds its value between the edge that
ends cycle n-1 and the edge that ends cycle n.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``aob_ingress``
     - Header decode from the port, header register and decoded range fields, header-ahead queue (8 entries) with a staging register in front, input register for beats, one hold
       register per bank group, ring accept pointer and per-group write pointers, ready registers, event flops
   * - ``aob_range_table``
     - ``RANGE_ENTRIES`` entries of fields and epoch behind two clock gates each, valid and waiting-for-acknowledgment
       bits, head hit bits, completion flags and their two OR stages, allocation register refilled with the lowest other free entry, acknowledgment register,
       one-hot read select
   * - ``aob_order_check``
     - Next-head and head registers, issue-or-hold decision, ownership output register and skid register, ownership count,
       completion-valid age counter
   * - ``aob_atomic_queue``
     - 64 slots of line address, op, size and DW offset behind one clock gate each, a fetch mux and a send mux, the
       128x64 and 64x256, ring pointers, operand-ready flag
   * - ``aob_header_store``
     - The 256x64 ring of 512 half rows, four pending records, a copy of the last even half, a four-entry prefetch buffer
       that moves down on each pop
   * - ``aob_data_buffer``
     - Eight 256x128 banks as two bank groups, write and read address select, read group register and read mux
   * - ``aob_drain``
     - Field stage, window of four ranges, pass count, current range, read metadata register, three-entry output buffer,
       captured atomic address
   * - ``hekla_aob``
     - Reset synchronizers, ``aob_cfg``, port enable gates on valid and ready outputs, ingress event register

Where the fields are kept
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Storage
     - Fields
   * - Range-table entry flops, read by the drain (50 bits)
     - size, tag, start line, end line (63 for a page-crossing write), start DW, end DW, first_be, last_be (as received),
       tc, ns, ro, ep, page_err, hdr_err
   * - Range-table entry flops, order checks only
     - epoch (7 bits)
   * - 256x64 half row (32 bits)
     - entry id [31:24], page number bits 35:12 [23:0]
   * - Atomic queue slot flops
     - line address (47:6), op, size, DW offset
   * - 128x64 row, one per atomic
     - rid [15:0], tag [25:16], first_be [29:26], last_be [33:30], tc, ns, ro, ep [39:34], len [49:40], write sequence
       number of the next write [59:50], hdr_err [60]
   * - 64x256 row
     - Bits 255:0 of the operand beat as received

The header store carries the entry id, so it is also the arrival-order queue of write entries, and first_be and last_be
move to the table flops. The drain reads its entry's fields through the table read mux into its field stage register.
The mux select is a one-hot register per entry, loaded from the entry id that the header store's prefetch buffer will
hold at its head in the next cycle, so each select bit drives only its own entry's gates. A
write that finds nothing waiting on the SRAM path skips the store and goes from the ingress header register straight into
the field stage with the fields that ingress decoded, which keeps the header-to-start latency. When the field stage is full
but every record sent to the SRAM has been read, the record goes into the prefetch buffer and its fields come through the
table mux, which the entry's field flops reach at the end of the record's cycle. Page bits 11:0 follow from the tag.

The beat framing of a header (last beat, last stored beat) likewise passes a staging register before its place in the
header-ahead queue, and a beat in the cycle after its header reads the staging register.

The entry fields are loaded one cycle after the valid bit and epoch, so the port decode drives only the header register
and not the whole table. No check needs them sooner. A write is earlier only than atomics accepted after it, and such an
atomic is compared in cycle 3 at the soonest (see below). For an atomic already queued the epoch test fails, and the
completion check reads only valid bits and epochs.

We chose this split to keep the table small. Only the epoch is left out of the read mux, because the drain forms the
write sequence number itself: records reach it in arrival order, so it counts them (``fab_req_hdr`` bits 119:110). The
truncated last_be of a page-crossing write, the beat count and the length are formed on the way into the field stage, so
the header decode at the port forms only the tag, the line span and the error bit. For the end line the low four bits of
address and length are added first, and their carry (0, 1 or 2 after the -1) selects one of three line sums formed
beside them.

The 128x64 holds one row per atomic, not two. With op, size and DW offset in the slot flops the rest fits in 61 bits, and
one row write per header is what lets the queue take atomics at one per cycle for a burst of 64. The upper 64 rows are
unused.

A posted write
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Registers and actions
   * - 0
     - ``tl_hdr_data`` is decoded (tag, end line with its page clamp, error bit) into the header register. The allocated
       entry's valid bit and epoch are loaded at the edge.
   * - 1
     - The entry is valid and takes part in every order check from this cycle. Its fields are loaded from the header
       register through their own clock gate at the end of the cycle. The header register drives the 32-bit record and
       the registered fields, and the event flops pulse ``event_write`` (and ``event_page_err``). With nothing on the
       SRAM path the drain's field stage takes the record directly. If the stage is full and the SRAM holds no unread
       record, the prefetch buffer takes it. Otherwise the record goes into the SRAM.
   * - 2
     - The field stage fills the next free window position. The start slot is the running fill slot and the sequence
       number is the running count of writes.
   * - b (at least 1)
     - First beat handshake. The beat takes the next ring slot (``accept_slot``).
   * - b+1
     - Input register. The beat is written to its bank group, or to the group's hold register when the drain reads that
       group in this cycle.
   * - b+2
     - The drain sees the slot written and issues the read, either continuing a range or starting one from the window.
   * - b+3
     - SRAM read data, registered into the output buffer at the end of the cycle with its byte enables and header.
   * - b+4
     - ``fab_req_valid`` with the beat. With nothing ahead this is the fourth cycle after the beat's handshake.

Beats after a page-crossing write's line 63 are accepted and dropped and take no slot. The header's len is the truncated
length, and last_be is 4'hF, or 0 when one DW is left.

Bank groups and the hold registers
----------------------------------

Slot s is row s/2 of group s mod 2. Ingress writes slots in order and the drain reads them in order within a range, so
while both stream their phase stays fixed. The drain always reads first. When its read takes the group of the beat in the
input register, the beat moves to that group's hold register and is written in the next cycle, when the drain reads the
other group. This delays the write stream by one cycle and flips its phase for good, so a collision costs no cycle on
either port. A full hold register always writes before the input register, so its valid bit alone selects the write
row and data, and the drain's read decision only enables the write.

A hold register that still holds a beat when the next beat of its group arrives is urgent: it takes its group in that
cycle and the drain waits one cycle (or starts a younger range in the other group, see below). Every write beat
therefore leaves the input register in the cycle after its handshake, and the bank groups never lower ``tl_dat_ready``.
The ring is freed from the start slot of the oldest range not completely read, so a passing range keeps its slots
until the ranges it passed are read.

A hold register takes every beat of its group, whether or not the beat must wait there, and its contents count only
while its valid bit is set. Its clock gate is then enabled from the input register alone. Gated by the need to hold, the
enable would wait for the drain's read decision, late in the cycle, and the gate sits a subtree's depth ahead of the
flops in the clock tree (338 ps at SS in the first clock tree).

A slot is readable when its group's write pointer has passed it, which is the sign of one ten-bit difference. The drain
asks only about slots of the ranges in its window and the current range, at most 320 slots past the ring tail, and a
write pointer is at most 512 slots past the tail, so the difference never wraps. The assertion ``range_read_available``
checks every read against the longer form with ``accept_slot``.

Drain choice and the pass limit
-------------------------------

The window holds the four oldest unsent writes in arrival order and is filled one record per cycle. When no range is
being sent and no atomic send is due, the drain starts:

- the oldest range, as soon as its first beat is readable and its group is not urgent (it may still be receiving beats
  and is then read one slot behind ingress),
- otherwise the oldest younger range that is complete, whose first group is free, that overlaps no older window entry
  (equal tag and shared line), and whose beats fit: the pass count plus its own beats at most ``CTRL.pass_limit``,
- otherwise nothing in this cycle.

Passing needs ``CTRL.ooo_enable``. The pass count is a register that adds the beats of every range started from
position j > 0, and that start marks every older window entry as passed. When the oldest range starts and the entry behind
it is not marked, no started range is younger than the new oldest one, and the count returns to 0. In between the count
may still hold ranges that are older than the new oldest one, so it is conservative, never low.

The limit test of each place is a register (``pass_fit_q``). Its candidates for the next cycle are formed from the
pass count and the filled window, one for each way the start can shift the window, and the start only selects among
them. After a passing start the test is 0 for one cycle, so two passing starts are never in consecutive cycles. A
passing range of more than one beat is still being read in that cycle anyway, so only single-beat passes can lose a
cycle, and the new pass count stays out of the sum.

The fill goes into the place behind the current entries before the start is applied, so its position comes from
registers, and a start only selects between each place and the one above it. Each window entry carries its second slot,
its last slot less one and its beat count less one, formed at the fill, so a start loads the current range without an
adder.

A range is sent as consecutive beats. Once started, the drain reads one slot per cycle while the slot is readable, its
group is not urgent and the output buffer has room.

Output buffer and stalls
------------------------

Reads land in a three-entry output buffer that drives ``fab_req_*`` from the entry at its read pointer. A read is issued
only when the entries in use plus the read in flight are at most two, so the issue decision reads registers only and never
``fab_req_ready``. While streaming, one entry is on the port and one read is in flight, so a beat leaves every cycle.

A disjoint atomic
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Registers and actions
   * - 0
     - Handshake. The slot at the queue tail is loaded through its clock gate with the line address, op, size and DW
       offset. The table is not touched.
   * - 1
     - The header register writes the atomic's row of the 128x64. The fetch mux, selected by the fetch pointer register,
       reads the slot, the tag is folded, and the next-head register is loaded at the end of the cycle.
   * - 2
     - Every entry compares its tag and line span with the next head and tests "earlier" on its epoch. The head register is
       empty, so the head advances and the hit bits of all entries are loaded at the end of the cycle.
   * - 3
     - The order check ORs the hit bits. With no hit and the ownership skid empty, the head issues and the ownership output
       register is loaded.
   * - 4
     - ``fab_own_valid``, ``fab_own_addr`` (the line address) and ``fab_own_id`` (the slot).

This is the loop that closes in one cycle: hit flops, OR tree, issue, and the reload of the hit flops and the head. The
compare itself sits one stage earlier, against the next-head register, because a later write can never be earlier than a
queued atomic: an entry's hit bit can only fall while its atomic waits. A hit bit is cleared when its entry is freed. A
write accepted in cycle t is in the compare of any atomic accepted after it, since that atomic's compare is two cycles
after its own handshake.

With ``CTRL.own_enable`` at 0 the compare ignores tag and line, so the head waits for every earlier write. A change of the
setting applies from the next head load.

An overlapping atomic
---------------------

The head holds while any hit bit is set. An acknowledgment handshake in cycle c is registered, frees its entry and clears
its hit bit at the end of cycle c+1, and with no other hit the head issues in cycle c+2 and ``fab_own_valid`` rises in cycle
c+3. Atomics issue in arrival order, so a later disjoint atomic waits behind the overlapping one.

Completion and the atomic send
------------------------------

The oldest incomplete atomic is the oldest not yet sent (``send_seq``). In each cycle every entry registers "valid and
earlier than ``send_seq``", the next stage ORs groups of 16, and the third stage ORs the groups. The completion-valid age
counter is cleared by every send and counts to 3, so the OR is used only when all three stages were computed for the
current ``send_seq``. Entries freed in the meantime only make the OR conservative, and new entries are later than every
queued atomic.

The drain sends the oldest atomic at a request boundary when:

- its line address, op, size and DW offset have been captured through the send mux, which is selected by ``send_seq``
  and captures in the cycle after the slot is loaded or after the previous send,
- its ownership handshake has taken place,
- its operand has been written,
- completion-valid is set and the OR is 0,
- the output buffer has room.

The ownership and operand conditions are flags registered from the next values of their counts, so the decision reads
flops only. Both SRAMs are read in that cycle, and the request is formed from the read data in the next one. The age counter restarts
with the send, so back-to-back atomics leave every four cycles. The slot is freed by the send.

The send has both atomic SRAMs to itself in its cycle, and an ingress write due in that cycle waits one cycle:

- A row write waits in the row part of the header register (bits 99:50, the write sequence number and the error bit),
  which keeps its value, and the queue keeps the row's slot. ``tl_hdr_ready`` is low for an atomic header in that cycle.
  Writes need only the record part, so a write header is still taken.
- An operand write waits in the input register, which keeps its operand half. ``tl_dat_ready`` is low in that cycle for
  every beat, because a write beat would need the whole register.

The waiting write goes to its SRAM in the next cycle, which has no send, because sends are at least four cycles apart.
Each side of ingress therefore loses at most one cycle for each send. With a header every cycle from cycle 0 and each
operand beat in the cycle after its header, the drain sends the first atomic in cycle 5, and it is on ``fab_req`` in
cycle 7 as a lone atomic is. The others follow every four cycles.

Header store
------------

The 256x64 is written only in even cycles and read only in odd ones. Records wait in four pending registers. A write
cycle writes two pending records as one row, or one record as the even half, keeping a copy of it so that the row can be
written again with the odd half later. A read cycle reads one row into the prefetch buffer when it has room for two
records. The prefetch buffer moves down on each pop, so its head is a fixed register that drives the table read mux. A
record skips the store when the SRAM path holds nothing that is not yet read and the field stage is free. When the field
stage is full and every record sent to the SRAM has been read, the record is put into the prefetch buffer behind any row
still landing, if a place is left. Its mux comes before the landing muxes, so the path from the SRAM output keeps its
depth. A record through the SRAM reaches the window three or four cycles later than one through the prefetch buffer, which
the five places of the window and field stage do not cover when single-beat writes follow a long write. Both sides run at
one record per cycle, so ``tl_hdr_ready`` never depends on the header store.

Ready and resets
----------------

``tl_hdr_ready`` is a ready register, high when an entry is free for the next header and the header-ahead queue has
space, ANDed with the inverse of ``(atomic_full_q | row_wait) & (tl_hdr_data[1:0] != 0)``. A full atomic queue or a row
that waits for a send therefore holds back only an atomic header, and writes keep flowing. This AND is the only
combinational path from an input to an output, and it is timed by the two port budgets (440 ps in and 440 ps out of
1,250 ps). ``tl_dat_ready`` is a ready register that is low while the ring is full, ANDed with the inverse of
``operand_wait``. ``row_wait`` and ``operand_wait`` are the send decision ANDed with a write request, all from registers
(specification, section Sizes and margins). Both ready outputs are 0 in reset and rise at the first edge after the logic leaves reset, which is also the edge
at which the port enable rises.

An acknowledgment is checked against the waiting bits straight from ``fab_ack_id``, and its result sets the ready register
for the next cycle. The allocation register holds a free entry and is refilled, when a write takes it, with the lowest
other free entry. When none is left, the next write takes the entry that the previous cycle's acknowledgment frees, so an
entry is usable in the cycle after its acknowledgment. The path from ``fab_ack_id`` through the 128-way waiting-bit
select to the ready register is the one input path longer than a port register.

Every register of the data path takes ``rst_n`` through its synchronizer as a synchronous reset. Data registers behind
clock gates (entry fields, slot fields, hold registers, output buffer entries) have no reset and are used only under a
valid bit. An acknowledgment in the cycle of its range's last beat is stray, because the waiting bit is set only at the
end of that cycle. An acknowledgment that repeats the id freed in the previous cycle is masked, because the waiting bit of
that entry is cleared only at the end of the current cycle.

When ``rst_n`` falls, the port enable closes the ready outputs at once, but the ready registers inside hold until the
synchronized reset arrives two edges later. A header or beat offered in that gap can be taken inside without a handshake
at the port. Its entry or slot is cleared by the reset, but its event would still reach the counters, which
``rst_n`` does not reset. The ingress events (write, atomic, page error, header error, framing error) therefore pass one
more register in ``hekla_aob`` and are counted only while ``data_rst_n`` is high. In that cycle ``data_rst_n`` is
``rst_n`` as sampled at the event's handshake edge, so a handshake that the port enable blocked is never counted. The
counters see every event one cycle later than the event flops.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Assertion
     - Rule
   * - ``one_access_per_group``
     - No bank group is read and written in one cycle.
   * - ``send_after_ownership_and_completion``
     - An atomic is sent only after its ownership handshake, with completion-valid set and the OR at 0.
   * - ``pass_within_limit``
     - A younger range starts only with ``CTRL.ooo_enable`` and within the pass limit.
   * - ``hold_never_overwritten``, ``urgent_group_not_read``
     - A hold register is written only when empty or draining, and the drain never reads an urgent group.
   * - ``range_read_available``
     - The drain reads only written slots.
   * - ``send_with_operand``, ``load_with_space``
     - An atomic is sent only with its operand written, and the atomic queue never overflows.
   * - ``write_waits_once``
     - A row or operand write never waits for a send in two consecutive cycles.
   * - ``own_push_has_space``, ``output_space``
     - The ownership skid and the output buffer never overflow.
   * - ``pending_space``, ``ring_space``, ``prefetch_bound``
     - The header store's pending registers, ring and prefetch buffer never overflow.
   * - ``direct_only_when_empty``
     - A record skips the header store only when nothing waits on the SRAM path.
   * - ``load_into_free_entry``, ``hit_only_on_valid``
     - A write is loaded into exactly one free entry, and a hit bit is set only on a valid entry.
