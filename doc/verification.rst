Verification
============

The top-level testbench ``hekla_aob_tb`` drives Hekla-AOB through its ports only, with models of the three partners,
and checks every port against the interface specification. It is written from the specification, not from the RTL.
A Python reference model (``model/aob_ref.py``) gives the same rules in a second, independent form and produces the
directed ordering case that one run replays.

Bench structure
---------------

The bench is one module and a package (``tb/aob_tb_pkg.sv`` holds the transaction record, the header geometry and the
stimulus generator). Partner inputs change at the falling edge of ``clk``. DUT outputs are sampled a quarter period
before the rising edge, and the scoreboard acts at the rising edge, so the bench sees settled values whatever the
coding style of the DUT.

We model three partners:

- The transaction layer offers writes of 1 to 64 beats (including 1024-DW writes and page-crossing writes) and
  FetchAdd, Swap and CAS of every size. A write's first beat, or an atomic's operand beat, is offered no earlier than
  the cycle after its header transfer, and beats follow header order. It keeps at most 64 atomics outstanding, from the
  header transfer to the completion, which returns 10 to 60 cycles after the atomic's transfer on ``fab_req``. Header
  and data idle cycles are random where a run asks for them.
- The fabric stop drops ``fab_req_ready`` for single cycles and for long stalls (20 to 60 cycles, or a stall of a given
  length started when a chosen header is offered). It acknowledges every sent write once, no earlier than the cycle
  after its last beat, at most one per cycle, out of order with a latency spread (8 to 80 cycles, 2% at 400 to 700).
  ``fab_own_ready`` is random. On request it sends stray acknowledgments: for free entries, for an id beyond the
  table, and for an entry in the middle of its transfer (with ``fab_req_ready`` held low in that cycle).
- The configuration ring sends packets to this port, to other ports, broadcast writes, answers in transit and
  lone second words, and random junk while ``cfg_in_valid`` is low.

Both partners on the data path are reset with ``rst_n``. Reset pulses are placed by the bench at a falling edge once a
trigger holds (a header on offer, beat k of a transfer, word 0 or word 1 of a ring packet) and last exactly the minimum
length of 4 cycles.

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
       writes, rid and tag 0 for writes, page_err, hdr_err, arrival sequence number, port, zero bits. A write's id must be
       below ``RANGE_ENTRIES``, not in use, and not freed in or after the cycle of its own header transfer. An atomic's
       id must be its slot (the number of atomics accepted since ``rst_n``, modulo 64).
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
     - Bursts of 64 atomics are taken without ``tl_hdr_ready`` falling (unless 8 headers await data), and 64 queued
       atomics are sent within 4 x 63 + 4 cycles with the fabric always ready.
   * - O8
     - A write that passes is at most fourth among the unstarted writes, and the beats of started writes younger than
       the oldest unstarted one, including the new write, stay within ``CTRL.pass_limit``. No write passes with
       ooo_enable at 0 or a limit of 0.
   * - ``tl_hdr_ready``
     - Never high while ``rst_n`` is low or at the first three rising edges after it rises. Never accepts a write with
       every entry in use or an atomic with 64 queued. High whenever fewer than 8 headers await data, an entry is free
       and the atomic queue is not full, and was so after the previous edge too.
   * - Acknowledgments
     - An acknowledgment for an entry that is not waiting for one is counted as stray by the bench and must leave the
       entry waiting.
   * - Ring
     - Every word of ``cfg_out`` one cycle after ``cfg_in``, with in-place answers, writes taken, broadcast writes taken
       in transit, and ``cfg_out_valid`` low during ``cfg_rst_n`` and at the first two edges after it.
   * - Registers
     - Every read answer against the bench's register model. Counters, STATUS and OCCUPANCY are compared exactly once
       no event has happened for 12 cycles, and masked otherwise.
   * - Resets
     - Data-path valid and ready outputs low at the first edge after ``rst_n`` falls (a header is on offer in that cycle,
       R10), no request from before a reset after it (O10), registers and counters kept across ``rst_n`` and set to
       their reset values by ``cfg_rst_n``.

A watchdog fails a run after 150,000 cycles, or after 4,000 cycles without any transfer while work is pending. The
first failure ends the run with ``BENCH FAIL``, the cycle and the values seen.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Plusargs
     - Content
     - Covers
   * - ``+test=workload +seed=5``
     - Writes of 1 to 64 beats (7,000 beats), 64-beat writes followed by 80 single-beat writes, single-beat runs with a
       40-cycle fabric stall, slow and out-of-order acknowledgments. Prints ``FIGURE beats_per_kcycle``.
     - R3, R5, R8, C6
   * - ``+test=atomic_mix +seed=2``
     - The workload with 12% atomics. Prints ``FIGURE atomic_mix_beats_per_kcycle``.
     - R7
   * - ``+test=ordering +seed=3``
     - The reference model's case, then same-line pairs after 0 to 3 fillers and 0 to 3 stall cycles, A1 W A2 with W
       slow, a page-crossing write followed by atomics on its clamped lines, and random overlap traffic on eight lines
       of aliased pages.
     - R1, R9, C2, C4
   * - ``+test=atomics +seed=4``
     - Lone disjoint atomics (O5 latency), every op and size with aligned and misaligned addresses, a burst of 64 behind
       an unacknowledged write with 40 writes after it (C3), the backlog send rate, a burst with ownership held back.
     - R2, C3
   * - ``+test=acks +seed=6``
     - Acknowledgment latency 1 to 300 with 10% at 400 to 700, every range entry filled, stray acknowledgments for free
       entries, an id beyond the table and entries mid-transfer.
     - R3, R4
   * - ``+test=single_beat +seed=7``
     - Single-beat runs after a 64-beat write and around a 40-cycle stall. Prints
       ``FIGURE single_beat_beats_per_kcycle``.
     - R5, C6
   * - ``+test=config +seed=5``
     - Every register read and written, unknown addresses, other ports, answers in transit, a lone word 1, broadcast
       writes, header errors, page crossings and wrong ``tl_dat_last``, then traffic under own_enable 0, ooo_enable 0
       and pass limits 0, 1, 6 and 127.
     - R6, R9, C4
   * - ``+test=reset_data +seed=2``
     - ``rst_n`` alone in mid-traffic, three times, with a header on offer in the falling cycle, ring traffic throughout
       and a non-default CTRL that must survive.
     - R4, R10
   * - ``+test=reset_cfg +seed=3``
     - ``cfg_rst_n`` alone in mid-traffic, three times, released so that word 0 of a CTRL write is dropped and its
       word 1 arrives first after the reset.
     - R6, C5
   * - ``+test=reset_both +seed=6``
     - Both resets together, ten times from random traffic, falling in each beat of a four-beat transfer, in each word of
       a ring packet and with a header on offer.
     - R4, R10, C5
   * - ``+test=workload +seed=9``
     - A second seed of the workload.
     - R3, R5
   * - ``+test=soak +seed=10``
     - Four rounds of mixed traffic with random idle cycles on both transaction-layer channels, fabric stalls and
       ownership stalls.
     -

The seeds also set ``cfg_id`` (seed modulo 8, 0 taken as 5), so the port field and the ring address see different
values across runs. On the RTL every run takes well under a second of simulation.

Throughput measure
------------------

We count the interface specification's measure (section Throughput measure) at every rising edge over the whole run.
A cycle with a write-beat transfer on ``fab_req`` is always counted as one that could move a beat, so a beat sent
sooner than 4 cycles after its acceptance cannot lift the figure above 1000. ``model/aob_ref.py`` (class
``Throughput``) holds the same counting. The atomic-mix figure is expected to be at least floor(1000 b / (b + 1)) for b
write beats per atomic, about 985 for this run's mix.

Reference model
---------------

``python3 model/aob_ref.py`` rewrites ``tests/cases/ordering_stream.hex``, ``ordering_hdr.hex`` and
``ordering_image.hex``. The stream holds the headers, acknowledgment delays, idle gaps and fabric stalls of 110
requests. The bench checks its own expected request header against the model's for every request, and at the end
compares the fabric's memory image and the error counts with the model's. ``python3 model/aob_ref.py --check`` runs the
model's self-test (it includes a swapped same-line pair that the O1 checker must flag) and fails when a committed case
file differs from a fresh one.

What is not checked
-------------------

- Saturation of the 16-bit counters and wrapping of the 32-bit counters (65,536 events do not fit a short run).
- Register values within 12 cycles of a data-path event, and OCCUPANCY under traffic.
- Data bytes whose byte enable is 0, and ``fab_req_be`` of atomics whose operand size is undefined.
- That no ready or valid output depends combinationally on its partner's valid or ready.
- Ownership as a revocable prefetch across two ports (C1). One port cannot show it, and the message model covers it.
- Reset pulses longer than the minimum, and the scan ports.
- The tightness of O8: the bench checks the upper bound only.
