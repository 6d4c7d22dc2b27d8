Integration notes
=================

Each root port has its own Hekla-AOB between the port's transaction layer and its fabric stop, and one stop on the
configuration ring that the eight ports share. The block keeps PCIe ordering only if its neighbours follow the rules below.
The port rules themselves are specified in the chapter Interface.

Resets
------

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

Both resets are asynchronous at the pins and need no alignment to ``clk``. The block synchronizes each one.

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

Ownership is a prefetch that can be taken back. The fabric stop may yield a line owned for an atomic to any other request, and
takes it again when the atomic's operation arrives. It never holds a line waiting for the operation. Otherwise two ports with
crossed traffic hang. Port 0 writes line Y and then sends an atomic to line X, while port 1 writes X and then sends an atomic
to Y. Both atomics are disjoint from their own port's writes and take ownership early, and each write then waits for a line
that the other port's atomic holds.

The ownership handshake is also a reservation. After it accepts ``fab_own`` for slot k, the fabric stop accepts the atomic
operation for slot k on ``fab_req`` without waiting for any completion or any other request. It therefore keeps buffer space
for every accepted ownership request whose operation has not arrived, up to 64.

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
     - ``make final``
     - the ECO on A0's routed database, with its own sign-off configuration

Software tells the two revisions apart by the design code. ``STATUS.starve`` is set by ordinary traffic whenever an atomic
waits 512 cycles behind an earlier overlapping write, for example behind an acknowledgment that takes that long, so it
reports slow acknowledgments and is not an error. The fabric stop needs nothing new for B0. Its ordering space of
``CTRL.pass_limit`` beats is still required, because the rule only narrows what A0 may send.

Ports, budgets and loads
------------------------

The port budgets are counted from the mean clock arrival at the block's registers. An input budget is the time that the chip
uses before the pin, and an output budget the time that it needs after the pin. The drivers and loads below match the sign-off
configuration, and the flow may change them.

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
   * - Test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - shift mode only
     - shift mode only
     - BUFx4_ASAP7_75t_R, 10 fF

Every input is driven by a BUFx4_ASAP7_75t_R or an equivalent, and every output is loaded with 10 fF. The scan ports are
timed in the shift mode at 100 MHz, with budgets set in the shift-mode constraints.

Physical
--------

The block is a 4:1 rectangle with its long edges west and east, placed between the PCIe controller and the fabric stop. Its
outline follows from the measured area (specification, section Floorplan and clocking).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins
   * - West
     - ``tl_*``, with ``clk`` and ``rst_n`` at the middle of the edge
   * - East
     - ``fab_*``
   * - North
     - ``cfg_*``, including ``cfg_id`` and ``cfg_rst_n``
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``

The 512-bit data pins on both long edges are spread along the height by 128-bit chunk, level with the banks that carry the
chunk, and the header and control pins are at mid-height. The chip should bring each chunk in at its height to keep the
wires straight.

The clock enters at the middle of the west edge. The block's signals use M1 to M7, and M8 and M9 carry its power grid, so the
chip routes no signals over the block on those layers.

Power lands on the block's M9 straps. The chip's bumps for each rail are 50 um apart in both directions, VSS 25 um from VDD
in x and y, each on a 16 um pad. We take the VDD bumps at x = 5, 55 and 105 um and y = 25 + 50k um in die coordinates, and
the VSS bumps at x = 30 and 80 um and y = 50k um. Each pad joins every M9 strap of its rail that runs
under it. The static drop inside the block stays within 3% per rail from these points, which is the block's share of the
chip's budget. A chip whose bumps fall elsewhere over the block must repeat the drop analysis with its own positions.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` at 1, at up to 100 MHz. The three flops of each
of the two reset synchronizers are not on any chain.
