Verification
============

The top-level testbench ``hekla_aob_tb`` drives Hekla-AOB through its ports only, with models of the three partners,
and checks every port against the chapter Interface. It is written from that chapter, not from the RTL, and it checks
only what the chapter specifies, so the RTL's own choices within it (the cycle in which a beat or an ownership request
leaves, the header repeated on later beats, the unmasked operand bits) are neither required nor relied on. A Python
reference model (``model/aob_ref.py``) gives the same rules in a second, independent form and produces the directed
ordering case that one run replays.

Bench structure
---------------

The bench is one module and a package (``tb/aob_tb_pkg.sv`` holds the transaction record, the header geometry and the
stimulus generator). Partner inputs change at the falling edge of ``clk``. DUT outputs are sampled a quarter period
before the rising edge, and the scoreboard acts at the rising edge, so the bench sees settled values whatever the
coding style of the DUT. The number of range entries is read from the ID register after reset, so the bench runs
unchanged at any ``RANGE_ENTRIES``.

We model three partners:

- The transaction layer offers writes of 1 to 64 beats (including 1024-DW writes and page-crossing writes) and
  FetchAdd, Swap and CAS of every size. A write's first beat, or an atomic's operand beat, is offered no earlier than
  the cycle after its header transfer, and beats follow header order. It keeps at most 64 atomics outstanding, from the
  header transfer to the completion, which returns 10 to 60 cycles after the atomic's transfer on ``fab_req``. Header
  and data idle cycles are random where a run asks for them.
- The fabric stop drops ``fab_req_ready`` for single cycles and for long stalls (20 to 60 cycles, or a stall of a given
  length started when a chosen header is offered). It acknowledges every sent write once, no earlier than the cycle
  after its last beat, at most one per cycle, out of order with a latency spread and some acknowledgments 400 to 700
  cycles late. ``fab_own_ready`` is random. On request it sends stray acknowledgments: for free entries, for an id
  beyond the table, for an entry in the middle of its transfer (with ``fab_req_ready`` held low in that cycle), and for
  a write in the cycle of its last beat's transfer.
- The configuration ring sends packets to this port, to other ports, broadcast writes, answers in transit and
  lone second words, and random junk while ``cfg_in_valid`` is low.

Both partners on the data path are reset with ``rst_n``. Reset pulses are placed by the bench at a falling edge once a
trigger holds (a header, a data beat, a request beat or an ownership request on offer, or word 0 or word 1 of a ring
packet) and last exactly the minimum length of 4 cycles.

Data words are a formula of the write's number and the DW address, shared with the reference model, so no data file is
needed: DW j of line L of write n is ``mix32(n * 0x9E3779B1 + 16L + j)``.

Scoreboard
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Check
   * - ``fab_req_hdr``
     - Every bit of the first beat of every request: fields as received, truncated len and last_be of page-crossing
       writes, rid and tag 0 for writes, page_err, hdr_err, write sequence number (an atomic carries the count of
       writes before it), port, zero bits. A write's id must be below ``RANGE_ENTRIES``, not in use, and not freed in
       or after the cycle of its own header transfer. An atomic's id must be its slot (the number of atomics accepted
       since ``rst_n``, modulo 64).
   * - Write beats
     - ``fab_req_be`` exactly, ``fab_req_data`` on every enabled byte, ``fab_req_last`` on the last beat only. Beats
       are consecutive and each was accepted on ``tl_dat`` in an earlier cycle (O9).
   * - Atomic operations
     - ``fab_req_data[255:0]`` as received and ``[511:256]`` zero, ``fab_req_be`` where the operand size is defined,
       ``fab_req_last`` set.
   * - Handshakes
     - Valid and payload stay stable until the transfer on ``fab_req`` and ``fab_own``.
   * - O1
     - At the start of a write, no earlier unstarted write overlaps it by tag and line span. Each line's writes reach the
       fabric in arrival order, and at the end the fabric's memory image equals the image of the writes applied in
       arrival order.
   * - O2, O3
     - When an atomic is presented on ``fab_req``, every earlier write was acknowledged in an earlier cycle, it is the
       oldest unsent atomic, and its ownership transfer was in an earlier cycle. Ownership requests come in arrival order
       with the atomic's line address and slot.
   * - O5
     - An atomic does not request ownership while an earlier unacknowledged write overlaps it (or, with own_enable at 0,
       while any earlier write is unacknowledged). A disjoint atomic accepted with no other atomic queued and
       own_enable at 1 has ``fab_own_valid`` by cycle 6.
   * - O6
     - A queued burst of n atomics is taken within 4n + 8 cycles, and 64 queued atomics are sent within 4 x 63 + 4
       cycles with the fabric always ready. In a burst with no write pending, each atomic is sent at most 4 cycles
       after the one before it. In the atomic bursts from reset, each atomic is sent by cycle 10 of its header or 4
       cycles after the one before it, whichever is later (section Atomic bursts).
   * - Late operands
     - An atomic that holds its ownership and has no earlier write pending is not sent while its operand beat is
       held back. It is then presented on ``fab_req`` with that beat's data by the fourth cycle after the beat's
       transfer, the latest cycle that the chapter Interface (section Throughput measure) allows for a beat with
       nothing ahead of it.
   * - O8
     - At every write start, the beats of started writes younger than the oldest unstarted one, including the new
       write, stay within ``CTRL.pass_limit``. No write passes with ooo_enable at 0 or a limit of 0.
   * - ``tl_hdr_ready``
     - Never high while ``rst_n`` is low or at the first three rising edges after it rises. Never accepts a write with
       every entry in use or an atomic with 64 queued. With a write header presented (``tl_hdr_data[1:0]`` = 0), high
       whenever fewer than 8 headers await data and an entry is free, and were so after the previous edge too, and from
       the fifth edge after a reset. An atomic header with every condition free must be taken within 8 cycles, and
       in the atomic bursts by its fourth cycle on offer.
   * - ``tl_dat_ready``
     - In the atomic bursts, where no write is in flight, never low in two consecutive cycles.
   * - Acknowledgments
     - An acknowledgment for an entry that is not waiting for one, including one in the cycle of the entry's last beat,
       is counted as stray by the bench and must leave the entry waiting.
   * - Ring
     - Every word of ``cfg_out`` one cycle after ``cfg_in``, with in-place answers, writes taken, broadcast writes taken
       in transit whatever their response bit, and ``cfg_out_valid`` low during ``cfg_rst_n`` and at the first two edges
       after it.
   * - Registers
     - Every read answer against the bench's register model. Counters, STATUS and OCCUPANCY are compared exactly once
       no event has happened for 12 cycles, and masked otherwise. A wrong ``tl_dat_last`` sets ``STATUS.hdr_err`` and
       does not count in ``HDR_ERR_COUNT``.
   * - Resets
     - Data-path valid and ready outputs low at the first edge after ``rst_n`` falls, no request from before a reset
       after it (O10), registers and counters kept across ``rst_n`` and set to their reset values by ``cfg_rst_n``.

A watchdog fails a run after 150,000 cycles, or after 4,000 cycles without any transfer while work is pending. The
first failure ends the run with ``BENCH FAIL``, the cycle and the values seen. ``+trace_from=N`` prints the port
transfers of the 200 cycles from cycle N.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Plusargs
     - Content
   * - ``+test=workload +seed=5``
     - About 7,000 beats of writes of 1 to 64 beats, 64-beat writes followed by 80 single-beat writes, single-beat runs
       across a 40-cycle fabric stall, slow and out-of-order acknowledgments. Prints ``FIGURE beats_per_kcycle``.
   * - ``+test=atomic_mix +seed=2``
     - The workload with 12% atomics. Prints ``FIGURE atomic_mix_beats_per_kcycle``.
   * - ``+test=ordering +seed=3``
     - The reference model's case, then same-line pairs after 0 to 3 fillers and 0 to 3 stall cycles, A1 W A2 with W
       slow, the C2 sweep, a page-crossing write followed by atomics on its clamped lines, and random overlap traffic on
       eight lines of aliased pages.
   * - ``+test=atomics +seed=4``
     - Lone disjoint atomics (O5 latency), every op and size with aligned and misaligned addresses, a burst of 64 behind
       an unacknowledged write with 40 writes after it, the backlog send rate, a burst of 64 without ownership with 40
       writes after it, a burst of 32 with no write pending, an overlapping write for an atomic in every range entry
       (section Overlap in every range entry), eight atomics whose operand beat is held back 10 to 59 cycles after the
       header, 300 requests on 16 lines of four pages, and then the atomic bursts.
   * - ``+test=acks +seed=6``
     - Acknowledgment latency 1 to 300 with 10% at 400 to 700, every range entry filled, stray acknowledgments for free
       entries, an id beyond the table, entries mid-transfer and writes in the cycle of their last beat.
   * - ``+test=single_beat +seed=7``
     - Three rounds of a 64-beat write with 100 single-beat writes behind it, and single beats across a 40-cycle stall.
       Prints ``FIGURE single_beat_beats_per_kcycle``.
   * - ``+test=config +seed=5``
     - Every register read and written, unknown addresses, other ports, answers in transit, a lone word 1, broadcast
       writes, header errors, page crossings and wrong ``tl_dat_last``, then traffic under own_enable 0, ooo_enable 0
       and pass limits 0, 1, 2, 6 and 127.
   * - ``+test=reset_data +seed=2``
     - ``rst_n`` alone in mid-traffic, four times, falling with a header, a request beat, an ownership request or a data
       beat on offer, with a write or an atomic offered at once after it, ring traffic throughout and a non-default CTRL
       that must survive.
   * - ``+test=reset_cfg +seed=3``
     - ``cfg_rst_n`` alone in mid-traffic, three times, released so that word 0 of a CTRL write is dropped and its
       word 1 arrives first after the reset.
   * - ``+test=reset_both +seed=6``
     - Both resets together, ten times from random traffic, falling in each beat of a four-beat transfer, in each word of
       a ring packet and with a header on offer.
   * - ``+test=workload +seed=9``
     - A second seed of the workload.
   * - ``+test=soak +seed=10``
     - Four rounds of mixed traffic with random idle cycles on both transaction-layer channels, fabric stalls and
       ownership stalls.

The seeds also set ``cfg_id`` (seed modulo 8, 0 taken as 5), so the port field and the ring address see different
values across runs. The twelve runs take about 4 s of simulation together.

Atomic bursts
-------------

The ``atomics`` run ends with four bursts of 48 atomics, each after a ``rst_n`` pulse, with ``CTRL`` at its reset value
and no write. The atomics are FetchAdd, Swap and CAS in turn, all of size 0 and each on a page of its own. A header is
offered 1, 2, 3 or 5 cycles after the transfer of the one before, each operand beat (``tl_dat_last`` at 1) in the cycle
after its header, and ``fab_req_ready`` and ``fab_own_ready`` stay high. The burst at 5 cycles builds no backlog and
is the control. ``+test=atomic_burst`` runs the four bursts alone, and ``+burst_interval=N`` runs only the burst with a
header every N cycles.

Counting from the first header transfer, the bench checks that:

- every header is taken by its fourth cycle on offer while no other holding condition applies (O6),
- ``tl_dat_ready`` is never low in two consecutive cycles (chapter Interface, section Channel rules),
- each atomic is sent by cycle 10 of its header, or 4 cycles after the atomic before it, whichever is later,
- every ownership request and every send passes the scoreboard, as in the other runs.

The 10 cycles are the 6 within which O5 gives a lone atomic its ownership, followed by the 4 cycles that the chapter
Interface (section Throughput measure) allows a beat with nothing ahead of it. The 4 cycles after the previous send are
the rate of O6 once the queue holds a backlog. The first atomic of a burst is therefore due by cycle 10.

The bench reads the table size from the ID register but may not override the design's parameters, so ``make
bench-256`` builds it on a copy of the RTL with ``RANGE_ENTRIES`` at 256 and runs ``+test=atomic_burst +seed=4``. CI
does not run that target.

Every burst passes on the current RTL, in which the atomic send has the atomic SRAMs ahead of ingress writes (chapter
Pipeline). Cycles count from the first header transfer.

.. list-table:: Atomic bursts in the ``atomics`` run
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Header every
     - First send
     - Last send (after its header)
     - Spacing behind a backlog
     - ``tl_dat_ready`` low
   * - 1 cycle
     - 7
     - 195 (133)
     - 4
     - 15 single cycles
   * - 2 cycles
     - 7
     - 195 (101)
     - 4
     - never
   * - 3 cycles
     - 7
     - 195 (54)
     - 4
     - 12 single cycles
   * - 5 cycles
     - 7
     - 242 (7)
     - no backlog
     - never

Overlap in every range entry
----------------------------

The head atomic is compared with every range entry, and each entry has its own compare, so the ``atomics`` run makes
an atomic wait for an overlapping write in each entry. The table picks the entry for the next write when the write
before it is loaded, so after acknowledgments a write can get a higher entry while a lower one is free. The
run works through the table in batches of 32 entries. For the batch from entry k it does the following:

- One write is sent and acknowledged, so that the next pick is entry 0, or entry 1 when that write took entry 0.
- k one-beat fillers on a page of their own then take entries 0 to k - 1 between them, in either case.
- 32 pairs follow, each a write of 1 to 8 beats on a page of its own and an atomic on its first line, its last line
  or a line between. The pages differ only in their low 12 bits, so their tags differ.
- The fabric holds every acknowledgment of the batch. A pair's write is acknowledged once its atomic has waited 6 to
  12 cycles as the oldest atomic without ownership, and the fillers once every atomic of the batch has ownership.

The scoreboard's O5 check fails an ownership request while the atomic's write is unacknowledged. The run also fails
when an atomic still has no ownership 200 cycles after its write was released, and when an atomic of a batch behind
fillers is sent before they are acknowledged (O2). It prints the number of entries in which an atomic met its write,
which is 128 of 128, and 256 of 256 on the copy with 256 entries (``make bench-256
BENCH_ENTRIES_RUNS='"+test=atomics +seed=4"'``).

Two rounds then fill every entry but one with writes of 1 to 4 beats on one page, which alternately end at line L - 1
and start at line L + 1, and the other way round in the second round. A lone atomic on line L must have
``fab_own_valid`` by cycle 6 (O5). An atomic on the neighbouring line held by the writes must not get ownership while
their acknowledgments are held.

The run fails on the current draw's mutant of entry 70's ``overlap`` (inverted). On copies of the RTL it also fails with
``overlap`` inverted in entry 0 or 127, stuck at 1 in entry 100, and with the start-line compare of entry 40 one line
low.

Review cases and runs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Case
     - Runs
     - How the case is shown
   * - R1
     - ordering
     - Same-line write pairs after 0 to 3 fillers and 0 to 3 stall cycles, so the pair meets every bank-group phase.
       The O1 check at every write start, per-line order and the final memory image.
   * - R2
     - atomics
     - Ownership of a lone disjoint atomic by cycle 6, bursts of 64 taken at one every four cycles, 64 queued atomics
       sent within 256 cycles. The atomic bursts from reset at a header every 1, 2 and 3 cycles, each atomic sent by
       cycle 10 of its header or 4 cycles after the one before.
   * - R3
     - workload, acks
     - Out-of-order acknowledgments with 2% (workload) or 10% (acks) at 400 to 700 cycles, every entry filled. The
       figure shows that a slow acknowledgment holds only its own entry.
   * - R4
     - acks, reset runs
     - Stray acknowledgments of every kind, counted and ignored. Partners reset with ``rst_n``, and no request from before
       a reset after it.
   * - R5
     - workload, single_beat
     - Single-beat writes behind a 64-beat write and across a 40-cycle stall, in the figure.
   * - R6
     - reset_cfg, config
     - ``cfg_rst_n`` alone ending in the middle of a packet, ``rst_n`` with the ring forwarding throughout.
   * - R7
     - atomic_mix
     - Its own figure.
   * - R8
     - workload
     - The figure counts could and did cycles over the whole run.
   * - R9
     - ordering, config
     - A page-crossing write followed by atomics on lines 62 and 63, which it covers only through the clamp, and
       truncated headers and byte enables.
   * - R10
     - reset runs
     - Valid and ready outputs low at the first edge of each ``rst_n`` pulse, with a transfer on offer.
   * - R11 to R14
     - none
     - Timing, hold buffers, routing layers and floorplan. These are checked by the flow, not the testbench.
   * - C1
     - none
     - Needs two ports. The message model covers it (chapter Models).
   * - C2
     - ordering
     - A1, W, A2 with W acknowledged 450 cycles late, and W0, A1, W2, A3 with the fabric always ready, W2 acknowledged 20
       cycles after its send and A3 offered 0 to 4 cycles after A1. The O2 check at every atomic send.
   * - C3
     - atomics
     - 64 atomics held behind an unacknowledged write, then 40 writes that must be accepted and sent. 64 atomics held
       without ownership, then 40 writes that must be sent and acknowledged while every atomic stays queued. The
       ``tl_hdr_ready`` check never lets a full atomic queue hold a write.
   * - C4
     - ordering, config
     - A one-beat write behind a stall followed by two-beat writes (the reference model's case and each CTRL setting),
       with pass limits 0, 1, 2, 6, 64 and 127. The O8 check at every write start.
   * - C5
     - reset_data, reset_cfg, reset_both
     - Each reset alone and both together at the minimum length, from random traffic, with a transfer on offer in the
       falling cycle, an access offered at once after the release, and ``cfg_rst_n`` released in the middle of a packet.
   * - C6
     - workload, single_beat
     - Single beats at full rate across a 40-cycle stall. The ``tl_hdr_ready`` check fails any cycle in which a write
       header waits without a listed condition, and the ingress measure counts header back-pressure.

Throughput measure
------------------

We count the interface specification's measure (section Throughput measure) at every rising edge over the whole run.
The transaction layer has a beat when it presents one on ``tl_dat``, or when the beat waits for a header that it
presented in an earlier cycle. The measured runs have no idle cycles of their own on ``tl_dat``. A cycle with a
write-beat transfer on ``fab_req`` is always counted as one that could move a beat, so a beat sent sooner than 4 cycles
after its acceptance cannot lift the figure above 1000. ``model/aob_ref.py`` (class ``Throughput``) holds the same
counting.

The figure measures the design only if the offered traffic fits what the fabric takes. A source that offers beats faster
than the fabric is ready fills any ring, and then no design reaches 1000. The measured runs are therefore built as
follows:

- The fabric's ``fab_req_ready`` comes from a plan drawn before the traffic starts, with 3% single-cycle drops and long
  stalls of 20 to 60 cycles at 2 per 1,000 cycles, and the 40-cycle stall started when a chosen header is offered.
- The source offers three beats in four cycles on average. A header follows the one before it by 4/3 of that request's
  beats. Single-beat runs come at full rate and are paid back by a gap after the run.
- Acknowledgments come 8 to 40 cycles after the last beat, and 2% of them 400 to 700 cycles after it.

Before the traffic starts, the bench replays it against the ready plan through an ideal design, which takes every header
(up to 8 awaiting data) and every beat when offered and sends each write beat 4 cycles after it arrives when the fabric
is ready. The run prints the offered beats, the ready fraction and the ideal design's largest ring and table occupancy,
and fails if these exceed 512 slots or 128 entries, the smallest size the specification allows.

.. list-table:: Measured runs
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Run
     - Beats offered
     - Fabric ready (per mille)
     - Ideal ring (slots)
     - Ideal table (entries)
     - Figure
   * - ``workload`` seed 5
     - 7,005
     - 870
     - 92
     - 81
     - 1000
   * - ``workload`` seed 9
     - 7,073
     - 901
     - 83
     - 81
     - 1000
   * - ``atomic_mix`` seed 2
     - 7,098
     - 859
     - 73
     - 89
     - 999
   * - ``single_beat`` seed 7
     - 762
     - 852
     - 47
     - 77
     - 1000

The ``atomic_mix`` run fails when its figure is below floor(1000 b / (b + 1)) for its b write beats sent per atomic,
which is 986 for this run's mix (7,001 beats for 97 atomics).

Reference model
---------------

``python3 model/aob_ref.py`` rewrites ``tests/cases/ordering_stream.hex``, ``ordering_hdr.hex`` and
``ordering_image.hex``. The stream holds the headers, acknowledgment delays, idle gaps and fabric stalls of 110
requests. The bench checks its own expected request header against the model's for every request, and at the end
compares the fabric's memory image and the error counts with the model's. ``python3 model/aob_ref.py --check`` runs the
model's self-test (it includes a swapped same-line pair that the O1 checker must flag) and fails when a committed case
file differs from a fresh one. With ``--revision B0`` the self-test also checks B0's wait count (active from
the 512th held cycle until the issue, saturating, cleared by an empty head and by the data-path reset), its design code,
and a rule check that must flag a younger write started while the rule is active. The case files are the same for both
revisions.

Coverage and mutants
--------------------

``signoff run --only coverage`` over the twelve runs reached 98.3% of the RTL's lines (715 of 727) and 98.0% of its
branches (294 of 300), with no exclusion. The six branches missed are the drain's passing branches (below). The runs
include idle cycles inside ring packets, header-store rows written one half at a time, a burst of atomics with no write
pending and atomics whose operand beat comes late. ``make function`` (``--only lock,design,bench,mutants,coverage``)
caught 27 of 30 drawn mutants and 19 of 20 control mutants. A mutant of the bypass condition (a bit of ``read_q`` stuck
at 1 in ``store_drained``) fails the ``acks`` run. The late operand case catches an operand-ready flag stuck at 1, which
sent the stale operand, and a completion-valid count that wraps instead of holding at 3 (``completion_age_q``). With
that count an atomic may leave in only one cycle of four, so an operand beat that lands in another phase is presented 5
to 7 cycles after its transfer. We checked that the burst-rate and late-operand checks fail on a bench with a
tightened limit and on the operand-ready mutant with the data compare disabled.

The points that no run reaches are the drain's passing branches (the choice of window positions 1 and 2, and the start
from a position above 0 with its pass count). No input reaches them, as the drain pass proof shows (section Drain pass
proof). The runs print the most beats that passed the oldest range, 0 in every run.

The draw changed with the atomic send's priority on the atomic SRAMs. One new mutant, ``g_entry[70].overlap`` inverted
in the range table, was not equivalent: only an atomic behind an unacknowledged overlapping write held in entry 70 shows
it. The overlap sweep of the ``atomics`` run now catches it (section Overlap in every range entry). Four mutants
survive, and each is equivalent, because no input sequence from reset changes an output.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 24 22 54

   * - Mutant
     - Line
     - Why no output changes
   * - Bit 9 of the slot-distance sum inverted in ``complete`` (window position 2, second-to-last slot in group 1)
     - ``aob_pkg.sv`` 57
     - See below. The change reaches only ``start_ok[2]``.
   * - ``valid_filled[3]`` inverted in ``fit_kept``
     - ``aob_drain.sv`` 421
     - See below. The change reaches only ``pass_fit_q`` of positions 2 and 3.
   * - Bit 5 of ``low_half_q`` inverted at its enable mux
     - ``aob_header_store.sv`` 130
     - The bit is inverted at the load and again at every edge without one. The header store loads and reads the
       register only in its write cycles, which are every other cycle, so the bit has been inverted an even number of
       times whenever it is read. A reset clears the write pointer, so a load always comes before the next read.
   * - The drain's atomic capture with its condition inverted (control, ``atomic_op_q``)
     - ``aob_drain.sv`` 483
     - The register then loads the fields of the slot at the send pointer in every cycle except the capture cycle,
       so it is right from the second cycle after the capture. A send comes 3 cycles after the capture at the earliest.
       The capture is in the cycle after the atomic's header transfer, whose ownership handshake is at least 4 cycles
       later, or in the cycle after the previous send, and the completion-valid count then needs 3 cycles. The SRAM
       priority removed only a term that held the send back, and changed neither the capture nor these counts.

The first two lie in the passing logic and change only ``start_ok`` of younger positions. The drain pass proof also
passes on a copy of the RTL with each of them (47 s for ``fit_kept`` and 106 s for ``complete`` on the current RTL), so
neither the RTL nor the mutant ever starts a range other than the oldest one. Both then start a range exactly when the
drain is idle, has room and ``start_ok[0]`` is set, which the mutants do not touch, and the position chosen matters
only with a start. From reset the two designs take the same decisions in every cycle.

Drain pass proof
----------------

``make prove-drain`` proves with SymbiYosys that the drain never starts a range other than the oldest one. The property
``no_pass`` is that ``start_go`` is never set with ``pick`` above 0, in every cycle after the first data-path reset. The
proof reads the whole top level with ``read_slang``, as synthesis does, under a wrapper that holds the property and the
invariants below. The induction runs with ``smtbmc`` and yices to depth 2, and a cover run shows that the states it
reasons about are reached from reset.

Only the ingress, the drain and the reset synchronizers are modelled. Every signal into them from another unit is cut
and left free in every cycle: ``CTRL.ooo_enable`` and ``CTRL.pass_limit``, the header store's records and its
``path_empty``, the range table's fields and allocation, the atomic queue's and the order check's send conditions, and
all SRAM read data. A free signal can take every value that the real unit drives, so the proof holds for the real
design, and it holds whatever the header store and the table deliver. The script fails if an SRAM or a clock gate is
left in the model, so every flop in it is on ``clk``.

No input is constrained. The ports take any value in every cycle, including sequences that the chapter Interface
forbids, so no interface rule is assumed. The state before the first reset is arbitrary and the checks start at the edge
after the first low cycle of the synchronized ``rst_n``. Later resets may come at any time and for any length.

.. list-table:: Invariants, each proved with the property
   :header-rows: 1
   :widths: 30 70

   * - Invariants
     - Rule
   * - ``written_parity``, ``written_adjacent``
     - The two group write pointers differ by exactly one slot, so the written slots are a prefix of the ring.
   * - ``one_hold``, ``hold_at_frontier``, ``hold_other_group``
     - At most one hold register is full, it holds the first slot not written, and the drain's next slot is in the other
       group.
   * - ``input_behind_accept``, ``accepted_in_flight``
     - The accept pointer is the first unwritten slot plus the beats in the hold register and the input register.
   * - ``tail_written``, ``ring_within_size``, ``ring_ready_with_space``
     - The ring tail is not past the first unwritten slot, at most 512 slots are in use, and ``tl_dat_ready`` is high only with a free slot.
   * - ``window_packed``, ``window_counted``, ``window_from_tail``, ``fill_after_window``, ``entry_next``,
       ``entry_last_fill``
     - Window entries are packed from position 0 and lie in consecutive slots from the end of the current range.
   * - ``entry_slots``, ``entry_beats``, ``entry_not_passed``
     - Each entry's second, last and second-to-last slots, beat count and single flag agree with its start and span, and
       no entry is marked as passed.
   * - ``current_is_oldest``, ``current_length``, ``no_pass_count``, ``window_near_tail``
     - The current range is the oldest one and has 1 to 63 beats left, the pass count is 0, and the window ends at most
       319 slots past the tail.
   * - ``output_entries``
     - The output buffer entries in use and the read in flight are at most three.
   * - ``never_urgent``, ``oldest_startable``
     - No group is ever urgent, and a complete younger range means that the oldest range can start.

The proof passes in about 40 s (run record Drain pass proof). ``make test-prove-drain`` runs it on a copy of the RTL whose hold register waits while
the other group takes a direct write, so a later slot can be written before an earlier one. The full proof then fails
from reset, and with the invariants left out ``no_pass`` fails at step 10 on a real pass. The run record also gives the
runs on the two mutants above and the size of the passing logic.

Next-state proofs
-----------------

Sign-off's rtl check proves every register of the final netlist against the RTL except 9 in each revision, which it
leaves to 64 random runs of 20,000 cycles: ``u_drain.window_filled[0]`` (the netlist keeps ``window_q[3]`` under the
name of the wire it drives, and bit 0 is ``passed``) and bit 6 (``last_stored[6]``) of the eight ``u_ingress.ahead_q``
entries. ``make prove-points`` takes these 9 on the synthesized netlist of each revision, which the equiv check has
already proved equal to the final one. For each register it builds a miter of the two next-state cones, with the
netlist's flops paired to the RTL's registers by name and each pair reading one free input. ABC's ``iprove`` proves
each miter, and when it finds a difference, Yosys's ``sat`` shows one. Every leaf of the netlist's cones finds its RTL
register.

The RTL cones also read registers that have no netlist flop of their own, because synthesis merged them into another
flop or replaced them with a constant. A free value for such a register gives the RTL states that no run reaches. The
script ties such a register in the miter only after it has proved a lemma for it in the same run, and it prints every
lemma with its result and log.

- Same next-state function as a paired register, for free values of both. The two are then equal from the first
  clock edge on, and the register reads the input of the paired one.
- A constant from reset. With ``data_rst_n`` at 0 the next state is the constant (base), and from the constant the
  next state is the constant again (step). The run then states its one assumption, that ``data_rst_n`` was 0 at a
  clock edge before the compared state.

A lemma that fails or stays undecided leaves its register free, which can only make the point fail. The x bits of the
RTL cones read as 0 in the point miters, as ``sat`` reads them. In a lemma they are free inputs, so a lemma holds for
every value of them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - A0
     - B0
   * - ``u_ingress.ahead_q[0..7][6]``
     - proved, all 8
     - proved, all 8
   * - ``u_drain.window_filled[0]`` (``window_q[3].passed``)
     - proved, with two lemmas
     - proved, with the same two lemmas

The A0 run takes about a minute. ``make test-prove-points`` inverts the gate in front of ``ahead_q[0][6]`` in a copy
of A0's netlist, and the proof then finds that register different, as it must. ``make test-prove-points-lemma``
changes a copy of A0's RTL so that ``written_slot`` steps by 3. Against A0's netlist, both lemmas below then fail and
``window_q[3].passed`` is found different, as it must.

The A0 netlist lacks two registers of the RTL cone of ``window_q[3].passed``.

- Bit 0 of ``u_ingress.written_slot[0]`` resets to 0, and the pointer steps by 2, so synthesis replaced the bit with
  a constant 0. The drain reads it through ``slot_readable``, where it carries into the sign bit of the distance for
  slots of group 0.
- Bit 0 of ``u_ingress.written_slot[1]`` is a constant 1 in the same way. It never carries for slots of group 1.

With bit 0 of ``written_slot[0]`` free at 1 the miter turns a ``start_ok`` around and with it ``start_go``, which decides
whether a fill into place 3 clears ``passed``. No run from reset reaches such a state, and the lemma shows that the bit
is 0 from reset. With the two lemmas, A0's miter for ``passed`` is proved.

``make ci`` runs ``prove-points-a0``, ``test-prove-points`` and ``test-prove-points-lemma`` on the netlist that it
synthesizes, and ``make signoff`` runs ``prove-points-b0`` after B0's ECO. On the netlists of commit 9b3437e all 9
points are proved in 47 s for A0 and 48 s for B0, each with the two lemmas above.

What is not checked
-------------------

- Saturation of the 16-bit counters and wrapping of the 32-bit counters (65,536 events do not fit a short run).
- Register values within 12 cycles of a data-path event, and OCCUPANCY under traffic.
- Data bytes whose byte enable is 0, and ``fab_req_be`` of atomics whose operand size is undefined.
- That no ready or valid output depends combinationally on its partner's valid or ready.
- ``tl_dat_ready`` outside reset and the atomic bursts, because single low cycles are allowed. They count against the
  figure.
- Ownership as a revocable prefetch across two ports (C1). One port cannot show it, and the message model covers it.
- Reset pulses longer than the minimum, and the scan ports.
- The tightness of O8: the bench checks the upper bound only. No input reaches a pass (section Drain pass proof), so
  the O8 check only sees writes leave in arrival order.
- The drain pass proof says nothing about the units it cuts (header store, range table, atomic queue, order check,
  configuration registers, SRAMs), and nothing about scan shift, since it follows ``clk`` and no gated clock.

Revision B0
-----------

B0's bench is A0's bench with the changes in ``eco/b0_tb.patch``, which ``make b0-rtl`` applies to a copy of ``tb/``
beside the patched RTL. A0's bench is unchanged and still runs on A0. The twelve runs and their plusargs are A0's. The
anti-starvation rule changes no order at the ports (specification, section B0 anti-starvation rule), so every A0 check
applies to B0 as it stands. The patch adds what B0 shows beyond A0:

- The ID register's design code reads 0xB0.
- ``STATUS.starve`` (bit 3) is modelled and compared like the other STATUS bits, in every run.
- While the rule is active, only the oldest unstarted write may start on ``fab_req`` (O11).
- The ``atomics`` run gets an anti-starvation phase before its last stream.

Mutants on B0
~~~~~~~~~~~~~

Sign-off's mutant and coverage checks on B0's RTL and bench (``signoff run signoff/hekla_aob_b0.toml --only
lock,design,bench,mutants,coverage`` at commit 5574bc1, signoff 1.6d) caught 27 of 30 mutants and 19 of 20 control
mutants, with 98.4% of lines and 98.0% of branches covered. The four survivors are A0's four (section Coverage and mutants), at B0's
line numbers in ``aob_drain.sv`` (443 and 505). The drain pass proof on copies of the RTL with the two passing-logic
mutants was run on A0's RTL only.

STATUS.starve from the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench sees neither the head register nor the issue decision, so it bounds each head atomic's wait from the ports,
with the timing that the specification (section Atomics) and the chapter Pipeline (section A disjoint atomic) give:

- An atomic enters the head register 3 cycles after its header handshake, or in the cycle after the previous atomic
  issued, whichever is later.
- It issues in the cycle before its ownership request first shows on ``fab_own``. If ``fab_own`` was stalled (valid
  high, ready low) in the cycle before that, the atomic may have issued into the skid register in any cycle of that stall,
  but not before the previous request left the skid.

The wait is the issue cycle less the entry cycle. When its lower bound is 512 or more the rule was active and the bit
must be set. When its upper bound is below 512 the bit is unchanged. Otherwise the bit is masked until it is next written
with 1. While a head still waits, the same bounds tell whether the rule is certainly on (the bit must read 1 and the
start check applies) or may be on (the bit is masked), with two cycles of slack for the ring's read timing. The bit is
also masked when the rule may have been on within 8 cycles of a ``cfg_rst_n`` release. With ``fab_own`` always ready
the bounds are exact. The run record b0-bench compares them with the waits that the RTL's own head register gives.

Only the oldest write starts (O11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the bench knows the rule to be on, every write that starts on ``fab_req`` must be the oldest unstarted write, from
the fourth ``fab_req`` transfer after the rule was known to be on. A write chosen just before can still sit behind two
beats in the drain's output buffer. This is O8 with a limit of 0 for as long as the rule is active. No input makes the
drain pass, so on B0 the check sees writes leave in arrival order, as O8 does.

Anti-starvation phase
~~~~~~~~~~~~~~~~~~~~~

The phase runs with ``fab_own`` always ready, acknowledgments 8 to 40 cycles after the last beat unless stated, and writes
paced as in the measured runs (three beats in four cycles, on four pages the atomics do not use).

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Step
     - Traffic
     - Checks
   * - 1
     - A one-beat write acknowledged 1,500 cycles after its send, an atomic on its line, then 1,700 beats of paced writes.
     - The atomic is held at least 512 cycles, at least 50 writes start while the rule is on, ``STATUS.starve`` reads 1.
   * - 2
     - After a clear: a write acknowledged after 900 cycles, a disjoint atomic, a write acknowledged after 1,600 cycles
       and an atomic on its line, a write acknowledged after 1,950 cycles and an atomic on its line, then 1,800 beats.
       ``STATUS.starve`` is cleared again once the second atomic has issued.
     - The disjoint atomic issues at once and is sent while the second atomic's rule is on. The third atomic starts as
       head from zero: it is held below 512 cycles and ``STATUS.starve`` reads 0 after it issues.
   * - 3
     - Twice, after a clear, a one-beat write and an atomic on its line. The write's acknowledgment is placed so that the
       atomic is held exactly 511, then 512 cycles, as the bench reckons from the ports.
     - ``STATUS.starve`` reads 0, then 1.
   * - 1, 2
     - Ingress and egress are counted as in the throughput measure in every cycle in which the rule is known to be on.
     - The run prints ``FIGURE starve_beats_per_kcycle``, which must be 1000: the rule holds back no write.

The scoreboard checks every request of the phase as in the other runs (O1 to O10, the memory image, the headers and
data).

Bad inputs
~~~~~~~~~~

``make test-b0-bench`` builds the ``atomics`` run on B0's RTL and on four copies of it with the rule broken in
``aob_drain`` (``tests/cases/b0_bench_bad/spoil.py``). The run must pass on the first and fail on each copy with the
message named below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Copy
     - Change
     - Failure
   * - ``threshold``
     - The active flag also needs bit 0, so the saturated count never turns the rule on
     - ``STATUS.starve reads 0``
   * - ``no_clear``
     - The count is not cleared when the head issues
     - ``STATUS.starve reads 1``
   * - ``pass``
     - While the rule is active the drain prefers window position 1, without the pass-enable gate and the assertion
       ``starve_oldest_only``
     - a write starts ahead of an older one while the rule is active
   * - ``pause``
     - While the rule is active the drain starts nothing (the reading that design review B1 rejected)
     - too few writes start while the rule is active

Drain pass proof on B0
~~~~~~~~~~~~~~~~~~~~~~

``make prove-drain-b0`` runs the drain pass proof (section Drain pass proof) on B0's RTL, as the tasks ``proof_b0`` and
``cover_b0`` of ``formal/drain_pass.sby``. The order check's ``head_held`` into the drain is cut and left free, like every
other signal into the drain from another unit. The k-induction passed in 40 s and the cover task in 5 s.
``make test-prove-drain-b0`` puts A0's bad-input break (a full hold register that waits while the other group takes a
direct write) into a copy of B0's RTL, and the proof failed on it from reset in 13 s, as it must. Those figures are from
runs of the two targets on their own. ``make signoff`` runs both, and in the release run at commit a5d5087 the proof
passed in 136 s, the cover task in 10 s, and the broken copy failed in 34 s.
On the current RTL (commit 5574bc1, beside a layout run) the proof passed in 79 s, the cover task in 6 s, and the
broken copy failed in 16 s.

Not checked on B0
~~~~~~~~~~~~~~~~~

- The pass-enable gate itself. No input makes the drain pass, so a copy without the gate passes every run (run record
  b0-bench), and the assertion ``starve_oldest_only`` cannot fire either. Only the drain pass proof covers it, on B0's RTL too.
- The signoff coverage check counts lines and branches, and the count's saturation at 512 is an expression, not a
  branch. That the count reaches 512 and clears is shown by the phase's ``STATUS.starve`` reads, not by the coverage.
- Heads whose wait is hidden behind a long ``fab_own`` stall, as in the ``atomics`` run's burst without ownership, leave
  ``STATUS.starve`` masked until the next clear.
