Hekla-AOB specification
=======================

Hekla-AOB is the inbound ordering buffer of one PCIe root port. It sits between the root port's transaction layer and the
processor's fabric stop, takes posted writes (MWr) and AtomicOps (FetchAdd, Swap and CAS up to 128 bits), and hands them to
the fabric. Each of the eight x16 root ports has its own copy, and the copies share a configuration ring.

PCIe does not allow an AtomicOp to pass an earlier posted write. Holding every atomic behind the whole write backlog would
cost the device latency, so the block lets an atomic claim its line as soon as no earlier write overlaps it, and completes it
once every earlier write has been acknowledged by the fabric. Posted writes leave in the order in which they arrived. The
drain has logic that would let a younger write pass the oldest one to keep the data banks busy, bounded by
``CTRL.pass_limit`` and never ahead of an older write to an overlapping range, but in revision A0 that logic is unreachable:
the section Drain and pass limit shows that the drain always starts the oldest range, and revision B0 keeps A0's order.

The block is one flat level, ``hekla_aob``, in ASAP7 at 800 MHz. It holds about 50,000 cells and eleven SRAMs and moves one
64-byte beat per cycle in each direction (51.2 GB/s). We keep it flat because the loop that sets the clock runs from the
range-table flops through the head atomic and back, and a partition edge would cut it.

Everything visible at the ports, including the ordering outcomes that the testbench checks, is specified in the chapter
Interface. The chapter Pipeline follows a write and an atomic through the registers cycle by cycle.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and reset synchronizers are reached only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Unit
     - Job
     - Plan estimate (cells)
   * - ``aob_ingress``
     - Port registers, header decode and checks, page-tag hash, entry and slot allocation, back-pressure
     - 3,000
   * - ``aob_range_table``
     - ``RANGE_ENTRIES`` range entries in flops, free list, arrival-order queue of entry indices, freeing on acknowledgment
     - 24,000
   * - ``aob_order_check``
     - Head and next-head atomic registers, compare broadcast, OR tree, issue-or-hold, ownership requests, completion
       condition
     - 3,000
   * - ``aob_atomic_queue``
     - 64-deep atomic queue in the 128x64 and 64x256 SRAMs, loop fields in flops, pointers, next-head staging
     - 3,500
   * - ``aob_data_buffer``
     - Eight 256x128 banks as two bank groups, write fan-out, read mux and read register
     - 3,000
   * - ``aob_header_store``
     - 256x64 SRAM holding two ranges per row, row staging and the drain's prefetch buffer
     - 1,500
   * - ``aob_drain``
     - Drain choice, pass limit, fabric request formatting, atomic send
     - 5,000
   * - ``aob_cfg``
     - Ring stop, registers and counters
     - 2,000
   * - ``aob_sram_*``, ``aob_clock_gate``, ``aob_reset_sync``, ``hekla_aob``
     - Wrappers and top level
     - 500

The estimates add to about 45,500 cells before ASAP7 mapping and hold repair. The measured count is recorded in the
section Size.

Normal operation
----------------

Posted writes
~~~~~~~~~~~~~

A write header is decoded in the cycle of its handshake. The ingress hashes the 36-bit page number into a 12-bit tag and
loads a free range entry at the same clock edge, so the write takes part in the order check from the next cycle
on. The entry holds valid, tag, start line, end line, epoch, two sticky flags and the drain state, together with the header
fields that the drain needs and the header store does not keep. The entry index joins the arrival-order queue, and 32 bits
of the header go to the header store.

Data beats follow on their own channel. Each accepted beat goes into the next slot of a 512-slot ring in the data buffer.
The drain takes ranges from the arrival-order queue, reads their headers from the header store, and sends each range on
``fab_req`` as one request, header with the first beat. A range's slots are released once its beats have been read. The
fabric stop acknowledges each range on ``fab_ack`` after global observation, and the entry is freed.

Atomics
~~~~~~~

An atomic header takes the next slot of the atomic queue in ring order. Its loop fields (tag, line and 7-bit sequence
number) are kept in flops, the rest of its header in one row of the 128x64, and its operand beat in one row of the
64x256.

The atomic at the head of the queue is compared in one cycle against every valid range that arrived before it. When no
range hits, the head issues. It requests ownership of its line on ``fab_own`` and the next head is loaded. When a range
hits, the head holds and is checked again in the next cycle. An issued atomic is sent on ``fab_req`` as one beat with its
operands once its ownership handshake has taken place and every write that arrived before it has been acknowledged. Its
slot is freed by the send.

For a disjoint atomic with an empty queue the plan is the following, counted from the header handshake in cycle 0:

- cycle 1, the next-head register is loaded through the staging bypass,
- cycle 2, the head register is loaded,
- cycle 3, the order check decides,
- cycle 4, ``fab_own_valid`` is driven from a register.

The interface allows up to 6 cycles.

Ordering
--------

Epochs and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every atomic gets a 7-bit sequence number, the count of atomics accepted before it. Every range gets a 7-bit epoch, the count
of atomics accepted before it. A range is earlier than an atomic when (sequence - epoch) mod 128 < 64.

This test is exact because any valid range and any queued atomic lie within 64 sequence numbers of each other. An atomic that
arrived after a range cannot be sent while that range is valid, so all such atomics are still in the 64-deep queue, and their
sequence numbers lie in epoch to epoch + 63. An atomic that arrived before the range and is still queued lies among the queue's
consecutive sequence numbers just below the epoch, so its difference lies in -64 to -1.

Sticky flags and the overlap check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry keeps two flags, "earlier than the head" and "earlier than the oldest incomplete atomic". A new write is later
than every queued atomic, so both flags start at 0. When the head or the oldest incomplete atomic changes, the flags of
every entry are set from the epoch test against the new atomic, which the next-head register makes available a cycle ahead.
The loop therefore contains no magnitude compare of sequence numbers.

The head hits an entry when the entry is valid, earlier than the head, has an equal tag, and its start line is at most the
atomic's line and its end line at least that line. The OR of the hits over the table and the issue-or-hold decision that
loads the next head close in one cycle. This is the loop that sets the clock (section Sizes and margins).

The tag is an XOR fold of the page number, so two pages can share a tag. Such an alias can only make an atomic wait longer,
never let it pass. With ``CTRL.own_enable`` at 0 the head issues only when no valid range is earlier than it.

Completion condition
~~~~~~~~~~~~~~~~~~~~

An atomic may be sent when the OR over the table of "valid and earlier than the oldest incomplete atomic" is zero. This OR is
not in the loop and is pipelined over two cycles. A stage that still holds the result for the previous atomic must not be
used for the next one. Otherwise, with A1, a write W and A2 arriving in that order, A2 could be sent on A1's stale zero before
W is acknowledged.

A completion-valid bit therefore qualifies the OR. It is cleared whenever the oldest incomplete atomic changes and is set
only once the OR for the new atomic has passed both stages. An atomic is sent only with completion-valid set, the OR at
zero and its ownership handshake done. Atomics complete in arrival order.

Ownership
~~~~~~~~~

Ownership is a prefetch that the fabric stop can take back. The fabric stop may yield an owned line to any other request and
takes it again when the atomic operation arrives. It never holds a line while waiting for the operation. If it did, two root
ports whose writes and atomics cross each other's lines would each hold the line that the other port's earlier write needs,
and both would hang. The integration notes give the rule for the fabric stop.

Every atomic gets exactly one ownership request, an overlapping one once it stops overlapping, and ownership requests leave
in arrival order.

Posted writes
~~~~~~~~~~~~~

Posted writes keep their order in two ways. The drain never sends a range ahead of an older unsent range that it overlaps by
tag and line span. Writes to different lines may leave in any order, and the fabric stop makes them globally visible in the
order of the write sequence number carried in ``fab_req_hdr``. That number counts writes only, and an atomic carries the
number of writes accepted before it, so the fabric stop never waits on an atomic's number.

A write that arrived after an atomic may leave and be acknowledged before it, as PCIe lets posted writes pass non-posted
requests. The transaction layer keeps at most 64 atomics outstanding, so the atomic queue never fills and an atomic never
blocks a write on the shared header channel. The atomic's ownership handshake reserves the fabric stop's acceptance of its
operation, so a waiting atomic never blocks writes on ``fab_req`` either.

Scheduling
----------

Bank groups
~~~~~~~~~~~

The eight banks form two groups, banks 0 to 3 and banks 4 to 7. One beat is one row across the four banks of a group. Slot s of
the ring is in group s mod 2 at row s/2, so consecutive beats alternate groups. Each group takes one access per cycle, so the
ingress write and the drain read of one cycle must be in different groups. While both stream their phase stays fixed, and a
cycle in which only one side moves changes it.

The drain works on the oldest unsent range first and may start it while its beats are still arriving, one slot behind
ingress, which never collides. When the oldest range's next slot is in the group that ingress writes in that cycle, the drain
may start a younger range from a window of the four oldest unsent ranges if all of the following hold:

- its first slot is in the free group,
- it is disjoint by tag and line span from every older unsent range that it passes,
- ``CTRL.ooo_enable`` is 1 and the pass limit allows it.

Otherwise one of the two accesses waits a cycle. The chapter Pipeline says which side waits and how the phase is restored.

An atomic's operand beat takes a data-channel cycle without a ring write, and its send takes a fabric cycle without a ring
read. Each can shift the phase, and the drain restores it at the next range boundary, so an atomic costs at most one further
cycle in each direction.

Header store
~~~~~~~~~~~~

The 256x64 holds 32 bits for each range, two ranges to a row, addressed as a ring of 512 half rows in the arrival order of
writes. A record is the range's entry number and its page number bits 35:12. The lower 12 page bits follow from the tag in
the table, because tag = p[11:0] ^ p[23:12] ^ p[35:24]. Because the record carries the entry number, the header store is
also the arrival-order queue of write entries. The other fields that the drain needs, ``first_be`` and ``last_be`` among
them, stay in the range-table flops and reach the drain through one read mux.

The SRAM is written only in even cycles and read only in odd ones. Ingress writes a row of two records, or one record as the
even half with a copy kept so that the row can be written again with the odd half later. The drain reads a row into a
four-record prefetch buffer ahead of its window when the buffer has room for two records. Ingress needs at most one record
per cycle and the drain at most one, which is one row every two cycles on each side, so header traffic never holds up
ingress, even after a long fabric stall.

When nothing waits on the SRAM path a record skips the store and goes straight to the drain's field stage. When the field
stage is full and every record sent to the SRAM has been read, the record goes into the prefetch buffer instead, behind any
row that is still landing. A record therefore enters the SRAM only while the window, the field stage and the prefetch
buffer are full, or while an older record has not yet been read from the SRAM.

The second bypass is needed for throughput. A record that is in the ingress header register in cycle c is in the window in
cycle c+2 on the direct path, c+3 through the prefetch buffer and c+6 or c+7 through the SRAM, depending on the phase. The
window and the field stage hold 5 ranges, and the drain starts single-beat writes at one a cycle once a long write, or the
backlog of a stall, has been sent. Without the bypass the records that follow take the SRAM, arrive too late, and the
drain misses one or more cycles.

Drain and pass limit
~~~~~~~~~~~~~~~~~~~~

Passing by bank group can hold back the oldest range for a long time, and the fabric stop must keep every younger write that
it receives until that range arrives. Without a bound a run of colliding one-beat and two-beat ranges can fill the table
(191 ranges, 382 beats), and a fabric stop with less space lowers ``fab_req_ready`` while a younger beat is presented, so the
oldest range can never be sent.

The drain therefore limits the beats that pass the oldest range not yet started. A younger range may start only when the
beats already sent of writes younger than that range, plus its own beat count, stay within ``CTRL.pass_limit`` (64 after reset, 0 means no
passing). Otherwise the drain waits for the oldest range. The exact rule that the testbench checks is O8 in the chapter
Interface, and the fabric stop reserves that much ordering space (integration notes).

In revision A0 the passing logic is unreachable. While the drain starts only the oldest range it reads ring slots in
increasing order, so it never reads one bank group in two consecutive cycles. A hold register then always empties in the
cycle after it fills, no group becomes urgent, and the slots are written in ring order. A younger range is therefore
complete only when the oldest range's first slot has been written, and the oldest range can start. The drain pass proof
(chapter Verification, section Drain pass proof) shows by k-induction that no input sequence after a reset makes the
drain start a range other than the oldest one, with ``CTRL`` at any value. ``CTRL.ooo_enable`` and ``CTRL.pass_limit``
therefore do not change what the data path does in A0, and O8 holds with no beat passing. The passing logic takes 1,770
cells of the synthesized block, 132 of them flops (run record Drain pass proof). It is kept in A0 because the RTL is
frozen.

Atomic queue rates
~~~~~~~~~~~~~~~~~~

The 128x64 holds one row per atomic: the fields that only the send needs (requester ID, tag, byte enables, traffic class
and attributes, length, the write sequence number and the error bit, 61 bits). The line address, op, size and DW offset stay
in per-slot flops, so staging the next head needs no SRAM read, and the upper 64 rows are unused. Each atomic costs one row
write at acceptance and one row read at its send, and the 64x256 takes one write and one read for its operands. The send
restarts the completion-valid count, so back-to-back atomics leave one every four cycles, and the queue takes a burst of up to
64 headers at one per cycle.

The send has priority on both SRAMs. A row or operand write that falls in a send's cycle waits one cycle in its ingress
register, and the header channel (for an atomic header) or the data channel is held for that cycle. The sends therefore
keep their rate of one every four cycles at any header rate, and each channel loses at most one cycle for each send.

Resets
------

Each reset has its own ``aob_reset_sync``. Two plain flops, with no asynchronous clear, take the raw reset and give the
synchronous reset of all logic in that domain, timed normally from the second flop. A third flop, cleared asynchronously by the
raw reset and fed from the second flop, gives ``port_enable``. It only gates the valid and ready outputs of its domain through
an AND gate at each port, so they fall at once when the reset is asserted and rise one cycle after the logic leaves reset. No
other flop sees the raw reset. Events from the data path into ``aob_cfg`` come from data-path flops.

We keep the reset synchronous on both edges because the domains run beside each other. An asynchronous clear that reaches the
logic directly could catch some configuration flops and miss others in a cycle in which the data path is using them, and the
raw reset has no launching clock for timing analysis to check.

``rst_n`` alone resets the data path (ingress, range table, atomic queue, data buffer, header store, drain and order check).
The configuration registers and counters keep their values, and the ring keeps forwarding. The transaction layer and the
fabric stop's port logic share ``rst_n`` with the block, so no transfer or acknowledgment from before the reset arrives after
it. SRAM contents are not cleared, because every valid bit that points into them is.

``cfg_rst_n`` alone resets the ring stop, the registers and the counters. The data path keeps running and uses the reset
value of ``CTRL`` until the register is written again. The same signal resets every stop of the ring, so ring words caught by
the reset are dropped.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both ``rst_n`` and ``cfg_rst_n`` must stay low for at least 4 rising edges of ``clk``, and ``clk`` must run during reset. Two
edges carry the reset through the synchronizer, the third resets every register, and the fourth covers a first synchronizer
flop that goes metastable on the falling reset and settles to the old value. Every pipeline stage resets in that one edge, so
no longer reset is needed for the block. A partner that shares ``rst_n`` and needs longer sets the chip's minimum.

After the reset rises, the synchronous reset is released after the second rising edge. The registers load functional values
from the third edge, and ``port_enable`` rises at that same edge, so the ready outputs can be high from the third edge on. A
first flop that goes metastable on the rising reset can add one edge. The port-level timing is in the chapter Interface,
section Resets.

Clock and test
--------------

There is one clock, ``clk``, at 800 MHz in the functional mode and 100 MHz in the scan shift mode. The mode ``func`` holds
``scan_en`` at 0. The mode ``shift`` leaves it free, because it is also the test enable of every clock gate and a gate
whose enable is held passes no clock in timing analysis, so the mode times the scan paths, the capture paths and
``scan_en`` itself at 100 MHz. ``cfg_id`` is a strap, timed like the ring. The only asynchronous
inputs are the two resets, and their synchronizers are the only crossings.

Clock gates are instantiated through ``aob_clock_gate``, which wraps the kit's ICG cell with its test enable on ``scan_en``.
Each range entry has its own gate, because its load enable is one bit of the one-hot allocation.

Every flop except the six in the two reset synchronizers is a scan flop. ASAP7 scan flops have no asynchronous reset, which
is one more reason for the synchronous reset. The synchronizer flops stay out of the chains and are listed in the flow. The
16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) are stitched by placement. The RTL drives ``scan_out`` low and leaves
``scan_in`` unread until then. Once the clock tree is built, each chain is rebuilt from whole leaf nets of the tree, so that
consecutive flops share a clock buffer and a shift path needs a hold buffer only where the chain moves to another leaf.
The leaves are taken in the order of a depth-first walk of the tree, nearest subtree first, and the chains take consecutive
runs of that order. A move to another leaf then mostly joins two leaves of one driver, whose clock paths part only after
it, so pessimism removal leaves little skew and the hop needs no delay. A chain can start and end anywhere in the core, and
the nets to and from its scan port buffers are buffered by repair. The chains differ in length by up to one leaf (1,071 to
1,081 flops in the run hold-causes).

``scan_en`` reaches about 17,500 SE pins (every scan flop and every clock gate) and is built at placement as a tree of its
own. It is built again at the clock-tree stage, because the tree builder moves the clock gates to their registers. The
placed sinks are split at their widest gap into groups of at most 16 within 12 um, each driven by a BUFx4f at its centre, and the buffers again into groups of 8 within 40 um (BUFx8), 8 within 100 um (BUFx12f) and 6 (BUFx16f) up to one
root beside the pin. The three lower levels are kept from later repair, so that the slew at the entry gates' SE pins is
set before routing with room for the routed wire, against the 320 ps limit. Every other switching port has a BUFx4 of its
own beside its pin, placed with the logic, and the nets between those buffers and their pins are kept from repair too.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The die is a 4:1 rectangle with its long edges west and east, between the PCIe controller on the west and the fabric stop on
the east. The core is sized at 52% utilization, counted as cell area plus SRAM area over core area on the synthesized netlist.
The eleven SRAMs take 13,855 um\ :sup:`2`, so for a cell area C the core width is W = sqrt((C + 13,855) / (4 x 0.52)) and
the height is 4W. With the plan's 7,500 um\ :sup:`2` of cells this gives 101.3 by 405.3 um.

The outline was derived once from the frozen RTL and is now a fixed figure, not recomputed from each synthesis. The frozen
RTL synthesizes to 9,593.2 um\ :sup:`2` of cells (synthesis log of the A0 build at commit ec49e25), so W = sqrt((9,593.2 +
13,855.3) / 2.08) = 106.17 um, rounded to 1,966 sites of 0.054 um: the core is 106.164 um wide. The height 4W = 424.66 um,
rounded to 1,573 rows of 0.270 um, is 424.710 um. With a 1.08 um margin on each side the die is 108.324 by 426.870 um, or
46,240.3 um\ :sup:`2`, within the die-area goal of 46,241 um\ :sup:`2`. The floorplan script sets these figures and prints
the utilization that a synthesis gives against them.

Bands
~~~~~

The table spreads along the length so that the loop's OR tree runs north to south, while the 512-bit paths cross the width.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 32
     - Transaction-layer port registers, ingress, the range table as a column along the whole height, the order check and the
       atomic loop fields at mid-height, drain choice beside the table, ``aob_cfg`` at the north end
   * - Bank group 0
     - 32 to 48.7
     - Banks 0 to 3, mirrored so that their pins face east
   * - Channel
     - 48.7 to 64
     - Bank addresses and enables, write fan-out, group read mux and read register, SRAM hold buffers
   * - Bank group 1
     - 64 to 80.7
     - Banks 4 to 7, pins facing west
   * - East band
     - 80.7 to W
     - Fabric output registers, request formatting, acknowledgment and ownership registers

The west band and the bank columns keep their x positions when the measured area changes, and the east band takes the rest
of the width.

SRAM placement
~~~~~~~~~~~~~~

Every fakeram has its pins on one edge, on M4. Bank q of group 0 and bank q+4 of group 1 sit at the same height, so chunk q
of a beat (bits 128q+127 to 128q) is written to both and read through one local mux. The positions below are for the plan's
area.

.. list-table::
   :header-rows: 1
   :widths: 26 22 24 28

   * - SRAM
     - Size (um)
     - Lower left (um)
     - Orientation
   * - Banks 0 to 3 (fakeram_256x128)
     - 16.72 x 84
     - (32, 84q)
     - Mirrored, pins east
   * - Banks 4 to 7 (fakeram_256x128)
     - 16.72 x 84
     - (64, 84(q-4))
     - Pins west
   * - Header store (fakeram_256x64)
     - 16.72 x 42
     - (32, 336)
     - Mirrored, pins east
   * - Atomic fields (fakeram7_128x64)
     - 16.72 x 21.6
     - (32, 378)
     - Mirrored, pins east
   * - Atomic operands (fakeram7_64x256)
     - 33.25 x 46.8
     - (W - 33.25, H - 46.8), north-east corner
     - Pins west

The bank columns stand flush with the south edge. The small SRAMs sit at the north end of group 0's column with their pins
toward the channel, and the 64x256, twice as wide, takes the north-east corner with its pins toward the channel's mouth.

A macro is flush with a core edge or leaves at least 14 um of rows to it and to its neighbours, because shorter rows get no
taps. Group 1's column ends 22.5 um below the 64x256, and the channel is 15.3 um wide. Group 0's column is 399.6 um tall and
leaves 5.7 um to the north edge at the plan's area, so that strip gets a hard placement blockage. The strip reaches 14 um, and
takes rows and taps, once the cell area reaches about 8,400 um\ :sup:`2`. Below about 6,900 um\ :sup:`2` the column no
longer fits in a 52% outline, and the SRAMs set the height.

Pins
~~~~

The transaction-layer pins are on the west edge, the fabric-stop pins on the east edge, the ring pins on the north edge above
the west band, and the test pins on the south edge outside the bank columns. ``clk`` and ``rst_n`` are at the middle of the
west edge. The data pins on both long edges are spread along the height by 128-bit chunk, level with the bank pair that
carries the chunk (``fab_req_be`` by its 16 bits per chunk), so the 512-bit paths run straight across the width. The header
and control pins sit at mid-height beside the order check.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The SRAMs block M1 to M4, so the 512-bit paths cross the bank columns on M6, the horizontal layer
between M5 and M7, and the table's OR tree runs on the vertical M5 and M7.

Power uses M1 and M2 rails, M9 straps every 2.7 um (VDD and VSS alternating, 1.2 um wide) and M8 straps 0.36 um wide, each
centred over a rail of its own net and 0.81 um from the next strap of the other net. Via stacks two cuts wide join the rails
and the SRAMs' M4 supply bars to M9. The M8 straps cross the whole core, so current reaches the rows on both sides of a bank
column. We expect about 76 mW in total at the workload, of which about 56 mW is in the SRAMs (their Liberty power and 3 mW for
each 256x128 and 1.5 mW for each other SRAM). The static drop must stay within 3% per rail.

The drop analysis is fed at the chip's landing points on M9 (bumps 50 um apart for each rail, 16 um pads, as the integration
notes state), never at every strap. Each pad feeds every M9 strap of its rail that runs under it, at points 4 um apart over
the pad's height.

Clock
~~~~~

The clock enters at the middle of the west edge. The tree is built from there along the table column, where most registers
and all entry clock gates are, and across to the east band. The SRAM clock pins are hung on the register tree rather than on a
separate macro tree, to keep the skew between SRAM and flop small and the hold repair at the SRAM inputs modest. Most SRAM
write data comes from registers behind clock gates, which are clocked earlier than the register tree's leaves, and an SRAM
input needs 50 ps of hold. Each SRAM is therefore clocked from a net of the register tree within 40 um that is earlier by
up to the worst hold shortfall of its inputs, as far as the setup repair after the tree can take back the setup that this
costs on its write paths. Port budgets
are counted from the mean clock arrival at the registers, so the port registers are kept close to that mean.

The tree builder clusters sinks only on nets of more than 200, so the flow builds the gated trees of the range entries and
the atomic-queue slots (7, 50 and 50 flops) itself, as one level of leaves. The flops of a gate are cut by position into
groups of at most 8, each driven by a BUFx4f at its centre. The flops stay where placement put them: gathering each
group at its centre packed the table column with more pins than the detailed route could clear (run record Detailed
route of the gathered groups), and a group of a field gate spans up to about 100 um (half perimeter). The leaf split of
the builder's leaves leaves these groups alone. A gate with more than one leaf
drives its leaves through one BUFx12f beside it. Every other leaf that drives only flops within 20 um is also a BUFx4f.
Chains of BUFx4f in front of those gates bring their flops to the middle of the other flops' arrivals at the slow corner,
within half a buffer.

The tree's size follows from the gates and the Liberty fanout limit of 8:

- The 320 small gates hold 10,496 flops: each of the 128 range entries has a gate for its 7 epoch flops and one for
  its 50 fields, and each of the 64 atomic-queue slots one for its 50 fields. An epoch gate needs one leaf, and a
  50-flop gate 7 leaves and a trunk buffer, so the rebuilt trees hold 128 + 192 x 7 = 1,472 leaf buffers and 192
  trunk buffers.
- The tree builder serves the other 6,725 flops, the 325 gate clock pins and the 11 SRAMs, 7,061 sinks. At 8 a leaf
  they need at least 883 leaves and about 128 buffers above them, about 1,011 buffers.
- The chains in front of the rebuilt gates add about 120 buffers, and the builder's balancing loads about 100.

That gives about 2,800 buffers and 100 loads, against about 2,500 when every leaf holds 8. The flow's tree has more,
because a builder leaf whose sinks spread over more than 40 um is split, each SRAM gets a copy of its leaf buffer,
and a gate's flops are cut by position, so its groups hold fewer than 8 where the cut falls unevenly. The run Clock tree and hold fixes
together, to global route counted 3,165 buffers and 105 loads, 2,487 leaves of 7.06 sinks on average in the run Clock
tree of the gated groups (run D), against 5,232 buffers and 1,113 loads in 4,007 leaves of 4.4 sinks in release 1.0.1.

Sizes and margins
-----------------

Range entries
~~~~~~~~~~~~~

An entry is held from the header to the acknowledgment, so the table sets how many writes can be in flight, not the beat rate.
With single-beat writes one range is allocated per cycle, and the table covers an acknowledgment latency of about
``RANGE_ENTRIES`` cycles less the few entries that slow acknowledgments hold (128 entries cover about 115 cycles, 145 ns).
Longer writes need fewer entries for the same latency. Allocation from any free entry means that a slow acknowledgment holds
only its own entry.

The table is also the main part of the area. ``RANGE_ENTRIES`` is a top-level parameter, planned at 192 and allowed from 128
to 256, and the entry id is 8 bits wide. It is set after trial synthesis to bring the block nearest 50,000 cells, which gave
128 (section Size). 
Buffers and queues
~~~~~~~~~~~~~~~~~~

- The data ring has 512 slots because eight 256x128 banks hold 512 beats (32 KB). That is eight maximum-size writes and covers
  a fabric stall of 512 cycles at full input rate before ``tl_dat_ready`` falls.
- The atomic queue is 64 deep, which matches the transaction layer's atomic credit. The 128x64 gives one row to each slot and
  the 64x256 one 256-bit row, the largest operand (a 128-bit CAS).
- The header-ahead queue holds at least 8 accepted headers that await data, which covers the skew between the transaction
  layer's header and data queues.
- The header store's ring of 512 half rows is the SRAM's whole capacity. A header that the drain has not read belongs to a
  range not yet started, and at most ``RANGE_ENTRIES`` + 127 writes (the table and the largest pass limit) can follow it, so
  it is never overwritten.
- The atomic sequence number and the epoch are 7 bits, twice the queue depth (section Ordering). The write sequence number is
  10 bits and counts writes only. Two writes that the fabric stop must order lie at most 256 writes apart (the largest
  table), which is less than half of 1024.
- The pass limit defaults to 64 beats, one maximum-size write, so any single younger range can pass once. The field is 7 bits
  wide, up to 127 beats.

Timing budgets
~~~~~~~~~~~~~~

The budgets are at SS, 0.63 V, 100 C. The last column adds 38 ps of setup uncertainty and a 5% derate on the internal part of
the path, and for port paths 30 ps for a port register away from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Path
     - Parts (ps)
     - Sum (ps)
     - With margins (ps)
   * - The loop, head register to next head and entry flags
     - clock to Q 90 (LVT scan flop), broadcast over the table 200, compare 110, hit and OR tree with its wire 220, decision
       60, fan-out to the head and the flags 200, setup 25
     - 905
     - 990
   * - ``tl_hdr_data`` to a table entry
     - input delay 440, hash 100, broadcast 200, gate enable and setup 80
     - 820
     - 910
   * - ``fab_ack_id`` to the ready register, through the waiting bits of the entries
     - input delay 500, wire across the block 120, decode 80, select over the table and its OR 200, ready logic 40, setup
       25
     - 965
     - 1,050
   * - ``tl_hdr_data[1:0]`` to ``tl_hdr_ready``, the only path from an input to an output
     - input delay 440, decode and gate 40, wire 40, output delay 440
     - 960
     - 1,000
   * - Send decision to ``tl_hdr_ready`` and ``tl_dat_ready``
     - clock to Q 90, send decision 100, wire from the drain 120, write request and gate 40, output delay 440
     - 790
     - 870
   * - Port register to a ``fab_*`` output
     - clock to Q 90, port-enable gate and buffer 30, wire 60, output delay 500
     - 680
     - 760
   * - ``cfg_in`` to the ring register
     - input delay 625, wire 60, setup 25
     - 710
     - 780
   * - Ring register to ``cfg_out``
     - clock to Q 90, port-enable gate 20, wire 60, output delay 625
     - 795
     - 870
   * - SRAM read to the read register
     - clock to Q 240 (typical view with its 10% derate), mux 40, wire 60, setup 25
     - 365
     - 410

The loop keeps about 260 ps at the slow corner, and B0's change lands in the same region, so long paths found in trial
synthesis are fixed in the RTL until placed timing at SS, with scan flops, clock gates, derates and uncertainty, is within
about 5% of the period. Every other path is pipelined for 800 MHz.

Repair after the clock tree works on estimated wires, and the routed block reads worse. On the second A0 build the ECO
repaired setup to +11.0 ps and hold to +8.0 ps, and the full route that followed read -13.5 ps and -5.9 ps, the hold misses
at SRAM write-data pins. Setup repair from global route on therefore aims 25 ps above zero (the 95th percentile of the
estimate's error per endpoint near the limit, run record estimate-gap), and hold repair at the SRAM inputs 15 ps above the
other endpoints. The global-route estimate uses layer RC fitted to the extraction, and the ECO routes only the nets it
changes, which halves the loss of its own route.

Every SRAM input needs about 50 ps of hold, and we expect hold buffers on most of the 1,515 SRAM input pins. At up to five
buffers a pin that is about 550 um\ :sup:`2`, which the 6,000 um\ :sup:`2` of channel rows take easily.

Size
----

We counted cells with the project's synthesis script (Yosys, ASAP7 LVT and RVT at SS, buffers and ties included).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - ``RANGE_ENTRIES``
     - Cells
     - Flops
   * - First synthesis of the complete RTL
     - 192
     - 81,926
     - 21,306
   * - After the drain and ready rework
     - 128
     - 61,826
     - 16,832
   * - RTL freeze, commit 905e88e
     - 128
     - 60,563
     - 17,219
   * - Atomic send ahead of ingress writes, commit 9b3437e
     - 128
     - 63,494
     - 17,235

The first synthesis came out 64% above the plan's 50,000. A table entry cost about 230 cells rather than the planned 125,
because the drain reads each entry's fields through a wide read mux, and the atomic slots keep their 42-bit line address in
flops. Even at the smallest allowed size of 128 entries the block is about 62,000 cells, so we chose 128, which is the value
nearest the plan. The rest of the excess is recorded as open in the README, together with the placement figures.

RTL freeze
----------

Revision A0's RTL is frozen at commit 905e88e, the RTL that was routed and taken through the sign-off run. After the
freeze an RTL change needs a reason from a report, a review or a failing test, and the README lists the changes made since.

B0 anti-starvation rule
-----------------------

Revision B0 is A0 with one rule added after the netlist freeze. Once the head atomic has waited 512 cycles, the drain
serves only the oldest pending range until that atomic issues. A0 ships without the rule, and both revisions are
delivered. B0 is built as an ECO on A0's routed database, so the rule must stay small: it is a wait counter and one gate
on the drain's pass enable.

Terms
~~~~~

- The head atomic is the atomic in the order check's head register (``head_valid_q`` high). It is the oldest atomic that
  has not issued. An atomic that has issued and waits for its send is no longer the head, and an atomic still in the queue
  or in the next-head register is not yet the head.
- The head issues in the cycle in which no range hits it and the ownership skid register is empty (``issue`` in
  ``aob_order_check``). Its ownership request follows, and the next head is loaded at the same edge.
- The head is held in every cycle in which the head register is valid and the head does not issue, whatever the cause (an
  overlapping or aliased range, an earlier range with ``CTRL.own_enable`` at 0, or a full ownership skid).
- The oldest pending range is the oldest write not yet started on ``fab_req``. It is the head of the arrival-order queue
  and, once its record has arrived, position 0 of the drain's window.

Wait counter
~~~~~~~~~~~~

``aob_drain`` keeps a 10-bit counter, ``starve_count_q``, which is updated at every edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition in the cycle
     - Count at the next edge
   * - The data-path reset is applied
     - 0
   * - The head is held and the count is below 512
     - count + 1
   * - The head is held and the count is 512
     - 512
   * - The head issues, or the head register is empty
     - 0

The count is therefore the number of consecutive cycles in which the current head has been held, and it saturates at
512. Its low nine bits count 0 to 511 and their carry sets bit 9, which is the rule's active flag. While bit 9 is set the
count does not move. The count clears in the cycle after the head issues, and whenever no atomic is at the head, which
includes an empty queue and the staging cycles of a new atomic. A new head always starts from 0.

The rule is active in every cycle in which the count is 512. When an atomic enters the head register in cycle h and is
held in cycles h to h + 511, the rule is active from cycle h + 512 up to and including the cycle in which the atomic
issues.

The counter's flops must sit on a clock leaf that runs while the head is held. On a head-load gate or a drain-activity
gate the count would stall while the atomic waits.

Drain while the rule is active
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain's pass enable is ``CTRL.ooo_enable`` and not the active flag. While the rule is active the drain starts only
position 0 of its window, the oldest pending range, or it waits. A range that has already started is finished, and an
issued atomic is sent as before, so atomics that have issued still complete. The rule pauses nothing that the fabric stop
could take. The assertion ``starve_oldest_only`` in ``aob_drain`` checks that no younger position starts while the rule is
active. The pipeline model checks the rule, with its threshold shortened, on a drain that can pass (chapter Models).

We considered pausing every range younger than the head atomic instead, and dropped it. One slow or lost acknowledgment of
an earlier write would then stop the whole port, and the atomic would issue no sooner, because the fabric stop makes writes
to different lines visible in sequence order (design review, B1 and B2).

Order at the ports
~~~~~~~~~~~~~~~~~~

In this design the rule changes no order seen at the ports. A0's ingress puts a beat that collides with the drain's read
into a hold register of its bank group and writes it a cycle later, so the drain never has a reason to pass, and it starts
the oldest range first in every cycle (chapter Verification, section Coverage and mutants). The drain pass proof states
this for every input sequence from reset. Its result is recorded in the run record drain-pass-proof.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Drain pass proof
     - Result
   * - The A0 drain never starts a window position other than 0
     - Proved by k-induction for every input sequence from reset and any ``CTRL`` (``make prove-drain``, run record
       Drain pass proof); the release runs prove it again on A0 and on B0

Given that result, B0 shows at ``tl_*``, ``fab_*`` and ``cfg_out`` exactly the cycles and order of A0, apart from two
register fields on the ring: the ID register's design code reads 0xB0, and ``STATUS.starve`` (bit 3) is set by the rule.
Rules O1 to O10 hold for B0 unchanged. Should a pass ever be reachable, the rule only removes passes while it is active,
which keeps O1 and O8.

Resets and visibility
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the counter with the rest of the data path, so the rule is inactive from the edge that resets the
registers. ``cfg_rst_n`` alone leaves the counter running. It returns ``CTRL`` to its reset value, so ``ooo_enable`` is 1
again, and it clears ``STATUS.starve``.

``STATUS.starve`` is bit 3 of the STATUS register, which had bits 31:3 spare. Like the other STATUS bits it is sticky, is
set in every cycle in which the rule is active, is cleared by writing 1, and stays set when an active cycle and a clear
meet. It is set from the counter's flop, so the configuration domain reads no logic of the data path. The rule is active
only until the head issues, so a live bit would show it only to a read that happens to fall in those cycles, while the
sticky bit records every action between two reads.

Cost
~~~~

The rule adds 11 flops (the count and ``STATUS.starve``), an incrementer, the clear, the gate on the pass enable, the
status logic and the design code. In synthesis that is 11 flops and about 33 gates of the rule's own (run record b0-rtl),
within the ECO's limit of 200 added or moved instances with its hold buffers. The count reads the loop's issue decision
through one gate, and the pass-enable gate has only flop inputs.
