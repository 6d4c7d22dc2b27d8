Integration notes
=================

Each root port has its own Hekla-AOB between the port's transaction layer and its fabric stop, and one stop on the
configuration ring that the eight ports share. The block keeps PCIe ordering only if its neighbours follow the rules below.
The port rules themselves are specified in the chapter Interface.

Views
-----

The block is delivered as the views below. ``make views`` writes every one of them from the final routed database
(``6_final.odb``) into ``handoff/`` of the build folder, each kind in a session of its own, so it can be run again on a
closed database without repeating the flow. ``make handoff`` copies the abstract, the timing models and the constraints into
``handoff/`` of the repository. Those files are generated and are never edited by hand. Sign-off's rebuilt check holds each
of them equal to the one that the flow builds (Liberty figures within 1% or 0.5 ps), so they are renewed with ``make views
handoff`` after every change to the final database.

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 34

   * - View
     - File
     - Corner or mode
     - Written by
   * - Layout
     - ``hekla_aob.gds``
     -
     - ``scripts/stream_gds.py`` from the final DEF
   * - Netlist
     - ``hekla_aob.v``
     -
     - ``write_verilog`` (``flow/views_abstract.tcl``)
   * - Abstract
     - ``hekla_aob.lef``
     -
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/views_abstract.tcl``)
   * - Parasitics
     - ``hekla_aob_ss.spef``, ``hekla_aob_tt.spef``, ``hekla_aob_ff.spef``
     - SS, TT, FF
     - OpenRCX (``scripts/extract_spef.tcl``)
   * - Timing model
     - ``hekla_aob_ss.lib``, ``hekla_aob_tt.lib``, ``hekla_aob_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, mode ``func``
     - ``write_timing_model`` (``flow/views_liberty.tcl``)
   * - Constraints
     - ``hekla_aob_func.sdc``, ``hekla_aob_shift.sdc``
     - ``func``, ``shift``
     - ``write_sdc`` (``flow/views_sdc.tcl``)

- The GDS holds the four SRAM masters (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_64x256``) as
  empty cells, because the kit ships no layout for them. The chip merges their layout from its own SRAM views.
- The four SRAMs have only the kit's placeholder views, with one typical corner (0.7 V, 25 C) and flat setup and hold times.
  Every corner of the block's timing uses them, and the SDC's 10% derate scales their delay arcs but not their setup and
  hold checks, so the SRAM timing is typical-only. The chip must time the block again with its own SRAM views, starting
  with the setup and hold checks at the SRAM pins.
- The kit has one set of extraction rules, so the three SPEF files are copies of one extraction. The corners differ only in
  their cell libraries.
- Each timing model is written in a session that loads only its own corner. With several corners loaded, the fast model
  takes the slow corner's clock-to-output and hides hold misses.
- The timing models are written from the functional constraints with their driving cells removed, because
  ``write_timing_model`` would otherwise count the clock port's driver into every arc. The chip's timer adds its own drivers.
  Scan shift has no model and is timed on the netlist with ``hekla_aob_shift.sdc``.
- Each SDC file is the mode's constraints as the timer holds them. It sources nothing and needs only the netlist and the
  kit's libraries. The port delays refer to the register clock pin nearest the mean clock arrival (section Ports, budgets and
  loads), chosen once over all three corners because the file can name only one pin. The reasons for the timing exceptions
  are given in ``constraints/`` and in section Clock and resets.

The netlist, SPEF and SDC of the second A0 build, read alone into OpenSTA with the kit's cell libraries, reproduce the
sign-off figures in mode ``func``: worst setup slack -13.5 ps at SS and worst hold slack -5.9 ps at FF (run record
Hand-off views of A0, second build).

Clock and resets
----------------

``clk`` runs at 800 MHz in mode ``func`` and at 100 MHz in mode ``shift``, with a 50% duty cycle. It enters at the middle of
the west edge straight into the block's own tree, which also clocks the SRAMs, and presents the tree root's input
capacitance given in the timing models. The block is timed with 38 ps of setup and 8 ps of hold uncertainty on ``clk``,
which must cover the jitter of the chip's clock at the pin.

The port budgets count from the mean clock arrival at the block's registers, so the chip balances its tree to that point.
The timing models give the insertion delay on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``. The mean
arrival of the second A0 build, measured on the delivered views (run record Hand-off views of A0, second build), is the
following.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Mean clock arrival at the registers (ps)
     - 437.7
     - 330.7
     - 271.1

``rst_n`` is shared by the block, the root port's transaction layer and the fabric stop's port logic for this root port.

- While ``rst_n`` is low the partners hold ``tl_hdr_valid``, ``tl_dat_valid``, ``fab_req_ready``, ``fab_own_ready`` and
  ``fab_ack_valid`` low, as the block does with its own valid and ready outputs.
- Each partner discards what it has in flight with the block, such as a write cut between beats, a partly received request
  and acknowledgments still owed. An acknowledgment from before the reset would otherwise free a new range with the same
  entry number, and an overlapping atomic could pass that range.
- ``rst_n`` stays low for at least the block's minimum length (specification, section Resets), or longer if a partner needs
  it, and ``clk`` keeps running during the reset.

``cfg_rst_n`` is shared by every stop of the ring and by the ring's master, so the ring restarts as a whole. Words in flight
when it is asserted are dropped, and the master sends again any request that was not answered. ``rst_n`` does not touch the
ring, which keeps serving the other seven ports while one data path is reset.

Both resets are asynchronous at the pins and need no alignment to ``clk``. The block synchronizes each one. Their wires from
the pin to the synchronizer and to the port-gate flop are bounded to 1,250 ps, without clock latency, and have no hold check,
since the edge has no clock of its own.

Revision B0
-----------

B0 differs from A0 only in the anti-starvation rule (specification, section B0 anti-starvation rule). Ports, pins, budgets,
the abstract's outline and the ring protocol are the same, and so are the rules for the transaction layer and the fabric
stop above.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0
     - B0
   * - ID register, design code (bits 7:0)
     - 0xA0
     - 0xB0
   * - ``STATUS`` bit 3
     - reads 0, writes ignored
     - ``starve``, sticky, cleared by writing 1
   * - Drain while a head atomic has been held 512 cycles
     - unchanged
     - passing off until that atomic issues
   * - Order and timing at ``tl_*`` and ``fab_*``
     - as specified
     - the same as A0
   * - Hand-off views
     - ``make final``; ``handoff/``
     - ``make b0``, the ECO on A0's routed database, with its own sign-off configuration; ``handoff/b0/``
   * - Abstract (LEF) and constraints (SDC)
     - as written from A0's final database
     - LEF byte for byte the same as A0's; SDC the same but for the register whose clock pin the port delays reference
   * - Timing models (Liberty)
     - A0's
     - B0's own, from B0's routed database: the drain select and the configuration read paths carry the ECO's cells

Software tells the two revisions apart by the design code. ``STATUS.starve`` is set by ordinary traffic whenever an atomic
waits 512 cycles behind an earlier overlapping write, for example behind an acknowledgment that takes that long, so it
reports slow acknowledgments and is not an error. The fabric stop needs nothing new for B0. Its ordering space of
``CTRL.pass_limit`` beats is still required, because the rule only narrows what A0 may send.

Ports, budgets and loads
------------------------

The port budgets are counted from the mean clock arrival at the block's registers. An input budget is the time that the chip
uses before the pin, and an output budget the time that it needs after the pin. A minimum of 0 means that an input may change
from the mean clock arrival on, and that an output does not change before it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14 24

   * - Interface
     - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Driver and load
   * - Transaction layer
     - ``tl_*``
     - 440 (min 0)
     - 440 (min 0)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - Fabric stop
     - ``fab_*``
     - 500 (min 0)
     - 500 (min 0)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - Configuration ring
     - ``cfg_*``, including ``cfg_id``
     - 625 (min 0)
     - 625 (min 0)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - Resets
     - ``rst_n``, ``cfg_rst_n``
     - asynchronous
     -
     - BUFx4_ASAP7_75t_R
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - 375 (min 0)
     - 375 (min 0)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - Scan enable
     - ``scan_en``
     - held at 0
     -
     - BUFx4_ASAP7_75t_R

In mode ``shift`` every port gets 3,000 ps (min 0), 30% of the 10 ns period, and ``scan_en`` is left free, so the mode
times the scan paths, the capture paths and ``scan_en`` itself, gated flops included.

Each input is timed as driven by a BUFx4_ASAP7_75t_R over a short abutment wire, and each output as loaded with 10 fF, the
far pin and its wire. Every port that switches, ``clk`` aside, has a buffer of its own beside its pin, so an input presents
one buffer's capacitance (given in the timing models) and an output is driven by one buffer. The timing models carry no
transition limits on the ports. The chip keeps the input slew within what a BUFx4_ASAP7_75t_R gives into the pin, and the
output load near 10 fF, or times the block again with its own drivers and loads.

Physical
--------

The block is a 4:1 rectangle of 108.324 by 426.870 um (core 106.164 by 424.710 um) with its long edges west and east,
placed between the PCIe controller and the fabric stop (specification, section Floorplan and clocking).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``tl_*``, with ``clk`` and ``rst_n`` at the middle of the edge
   * - East
     - M4
     - ``fab_*``
   * - North
     - M5
     - ``cfg_*``, including ``cfg_id`` and ``cfg_rst_n``
   * - South
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``

The 512-bit data pins on both long edges are spread along the height by 128-bit chunk, level with the banks that carry the
chunk, and the header and control pins are at mid-height. The chip should bring each chunk in at its height to keep the
wires straight.

The block's signals use M1 to M7, and M8 and M9 carry its power grid. The abstract blocks every metal layer over the whole
outline, so the chip routes nothing over the block.

Power
~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, with no switched or retained domain. Their pins in the abstract are the
M9 straps, 1.2 um wide and alternating every 2.7 um across the core. Power lands on these straps. The chip's bumps for each
rail are 50 um apart in both directions, VSS 25 um from VDD in x and y, each on a 16 um pad. We take the VDD bumps at x = 5,
55 and 105 um and y = 25 + 50k um in die coordinates, and the VSS bumps at x = 30 and 80 um and y = 50k um. Each pad joins
every M9 strap of its rail that runs under it, at points 4 um apart over the pad's height, which gives the landing points in
``signoff/hekla_aob.toml`` (``make landing-points``). The static drop inside the block stays within 3% per rail from these
points, which is the block's share of the chip's budget (1.30% on VDD and 1.35% on VSS in the full sign-off run of the
second A0 build). A chip whose bumps fall elsewhere over the block must repeat the drop analysis with its own positions.

Scan
~~~~

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` at 1, at up to 100 MHz. The three flops of each
of the two reset synchronizers are not on any chain.

Transaction layer
-----------------

The transaction layer honours the atomic credit of 64 (chapter Interface, section Channel rules). PCIe requires posted writes
to be able to pass a stalled non-posted request. Writes and atomics share ``tl_hdr``, so if the atomic queue filled, an
atomic that the fabric cannot yet take would hold back every write behind it. With the credit the queue never fills, and its
back-pressure is only a safety net.

It also presents each beat no earlier than the cycle after its header and in header order, marks the last beat with
``tl_dat_last``, and leaves the reserved header bits at 0. Completions of atomics come from the fabric, never from the block.

Fabric stop
-----------

The fabric stop has these obligations, with their reasons below and in section Clock and resets:

- it makes writes to different lines globally visible in write sequence order,
- it keeps room for ``CTRL.pass_limit`` beats of writes held behind an older write and never lowers ``fab_req_ready``
  because such writes wait,
- it treats ownership as a prefetch that it may take back, and never holds a line waiting for the atomic's operation,
- it accepts each ownership request without waiting for any request on ``fab_req``, and then accepts that atomic's
  operation without waiting for anything else,
- it acknowledges each sent write exactly once, after global observation,
- it shares ``rst_n`` with the block and discards everything in flight with it at a reset,
- it handles requests with ``hdr_err`` or ``page_err`` as errors.

Beyond these, the fabric stop may hold ``fab_req_ready`` and ``fab_own_ready`` low for any finite number of cycles, on any
request, atomic operations included.

Write ordering
~~~~~~~~~~~~~~

Writes that overlap leave the block in arrival order. Writes to different lines may leave in any order, and the fabric stop
makes them globally visible in the order of the write sequence number in ``fab_req_hdr`` (bits 119:110).

- The write sequence number counts accepted posted writes only. It is 10 bits and wraps. Two writes that the fabric stop must
  order are at most 256 writes apart (the largest table), so a difference modulo 1024 below 512 means later.
- An atomic's header carries in the same field the number of writes accepted before it, so the fabric stop never waits for a
  number that belongs to an atomic. A shared count of writes and atomics was found to hang the port in the message model
  (chapter Models): the stop waited for an atomic's number while that atomic waited for a write behind it.
- Ordering is per root port, which ``fab_req_hdr`` names in bits 122:120.

The drain may send younger writes ahead of the oldest write that it has not started, but the beats so sent never exceed
``CTRL.pass_limit`` (64 after reset, at most 127) while that older write is still to come. The fabric stop keeps room for that
many beats of writes held behind an older write that it has not yet received, and does not lower ``fab_req_ready`` because
such writes are waiting. The older write can then always follow. If it did lower ready, the block could not withdraw the
younger beat it presents, and the older write would never be sent.

Ownership
~~~~~~~~~

Every atomic makes exactly one ownership request on ``fab_own``, in arrival order, naming its line and its queue slot, and its
operation follows on ``fab_req`` with the same slot in the ``id`` field of ``fab_req_hdr``. The operation is sent only after
the ownership handshake and after every earlier write has been acknowledged.

Ownership is a prefetch that can be taken back. The fabric stop may yield a line owned for an atomic to any other request, and
takes it again when the atomic's operation arrives. It never holds a line waiting for the operation. Otherwise two ports with
crossed traffic hang. Port 0 writes line Y and then sends an atomic to line X, while port 1 writes X and then sends an atomic
to Y. Both atomics are disjoint from their own port's writes and take ownership early, and each write then waits for a line
that the other port's atomic holds.

The ownership handshake is also a reservation. The fabric stop accepts ``fab_own`` without waiting for the operation, which
comes only after it. After it accepts ``fab_own`` for slot k, it accepts the atomic operation for slot k on ``fab_req``
without waiting for any completion or any other request. It therefore keeps buffer space for every accepted ownership
request whose operation has not arrived, up to 64.

Acknowledgments
~~~~~~~~~~~~~~~

The fabric stop acknowledges each sent write once, after global observation, naming the id from its ``fab_req_hdr``, and no
earlier than the cycle after the transfer of its last beat. It never acknowledges a write twice or a write from before a
reset. The block ignores and counts an acknowledgment for an entry that is not waiting for one, but a late duplicate that
arrives after the entry has been reused would free the new write.

Requests with hdr_err or page_err set are the fabric stop's to handle as errors. An atomic with hdr_err still makes its
ownership request and is accepted like any other atomic.

Configuration ring
------------------

- Each stop adds one cycle to the ring and answers requests for its own port in place.
- ``cfg_id`` is a strap that differs between the eight ports and does not change while ``cfg_rst_n`` is high.
- The ring has no back-pressure. A stop forwards every word it does not answer.
- A broadcast write is taken by every stop, whether or not an earlier stop has set its response bit.

Revisions A0 and B0
-------------------

The views in ``handoff/`` are those of revision A0 and those in ``handoff/b0/`` are those of revision B0, each generated
from its own final database (``make views handoff`` for A0, ``make b0`` and ``make b0-handoff`` for B0). B0's GDS, netlist
and SPEF are written to ``handoff/`` under B0's build folder (``build/flow/b0``). An integrator takes one revision's set
whole: B0's abstract equals A0's, and its constraints differ only in the port register whose clock pin the input and
output delays reference (the register nearest the mean arrival, a different one in B0), so a top that was closed on A0
needs only B0's timing models, constraints and netlist to be timed again.

The committed views of both revisions are those of the release run named in the README (``make signoff`` from an
empty build folder with the release bars, SIGNOFF PASS for each revision). B0's are from its ECO on that run's A0
database. The SDC views list the SRAM cell derates in sorted order, so that a rebuild gives the same file. An integrator
should time against the committed views, which are the signed-off ones.
