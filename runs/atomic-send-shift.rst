Atomic send priority and timed gated flops in shift
===================================================

Two faults needed a change to the laid-out design. A burst of atomic headers at one every one to three cycles held the
atomic sends back, and mode ``shift`` gave no setup or hold check to any flop behind a clock gate. This record covers
both mends, the clock tree changes that the layout run needed on the way, and the layout run of the new RTL.

Atomic sends
------------

``aob_drain`` sent an atomic only in a cycle in which ingress wrote neither the 128x64 nor the 64x256, and ingress
writes the 128x64 in the cycle after every atomic header and the 64x256 in the cycle after every operand beat. The send
now has priority on both SRAMs (commit 9b3437e). A row or operand write that falls in a send's cycle waits one cycle in
its ingress register, and ``tl_hdr_ready`` (for an atomic header) or ``tl_dat_ready`` is low in that cycle. Sends are at
least four cycles apart, so each write waits once at most.

The bench's new burst check (48 atomics from reset, FetchAdd, Swap and CAS of size 0 on pages of their own, each
operand in the cycle after its header, fabric always ready) failed on the old RTL and passes on the new one. Cycles
count from the first header transfer, at 128 and at 256 entries alike:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Header every
     - Old RTL: first send, last send, spacing
     - New RTL: first send, last send, spacing
   * - 1 cycle
     - 52, 240, 4
     - 7, 195, 4
   * - 2 cycles
     - 99, 287, 4
     - 7, 195, 4
   * - 3 cycles
     - 8, 242, 4 to 6 (the last 101 cycles after its header)
     - 7, 195, 4 (the last 54 cycles after its header)
   * - 5 cycles
     - 7 cycles after each header
     - 7 cycles after each header

The bench runs give 1000 beats per kcycle on the workload (seeds 5 and 9) and single-beat runs and 999 on the atomic
mix (7,098 of 7,099 beats; the old RTL gave 1000), against the interface's floor of 986 for that run's mix. Synthesis
gives 63,494 cells against 62,280 before, most of the growth in the two hold multiplexers. The mutant draw changed
with the RTL and left one survivor that was not equivalent (the overlap of range entry 70 inverted), which an overlap
sweep through every range entry in the ``atomics`` run now kills: 27 of 30 and 19 of 20 control.

Shift mode
----------

``constraints/hekla_aob_shift.sdc`` held ``scan_en`` at 1, and ``scan_en`` is the SE pin of every clock gate. OpenSTA
then disables the gates' CLK to GCLK arcs. The placed-design check of main before the change, run with the file as
written on the placed database, reported::

  check_placed: FAIL .../shift_gates_held.sdc: 13664 of 17232 registers have no hold check

``scan_en`` is now left free in mode ``shift``, which times the scan paths, the capture paths and ``scan_en`` at the shift
clock. The placed-design check reads the file as written and fails on any register without a setup or a hold check;
its bad-input test adds the old line back. The flow's shift sessions had freed ``scan_en`` by hand, so their repair does
not change.

Clock tree
----------

The run at commit 24dff20 (run record Release 1.1 run) left one gated leaf of 57 um (BUFx12f, 7 flops) at 62.8 ps of
clock slew at TT after the route, against sign-off's 60 ps, while the placement estimate at SS had given it 30.6 ps.
The gated groups are now halved until each spans at most 40 um (half perimeter of its clock pins), which gave 2,747
leaves in the run below against 1,472 at 24dff20. We tried three trunk arrangements on the old RTL's placement, by the placement
estimate at SS after the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trunks
     - Gated flops' arrival
     - Worst trunk slew
     - Worst leaf slew
   * - one BUFx12f beside each gate (kept)
     - 400.1 to 485.9 ps
     - 176.9 ps
     - 51.1 ps
   * - one for every 8 leaves, at their centre
     - 405.6 to 629.5 ps
     -
     -
   * - one for every 8 leaves, beside the gate
     - 401.8 to 485.8 ps
     - 132.8 ps
     - 50.5 ps

The ungated flops arrive at 434.7 to 485.6 ps. Trunks at the leaves' centre make the ICGx1 drive them across the
column, which made the gated flops up to 144 ps late. Trunks beside the gate cut the trunk slew but barely moved the
leaves' own slew, so the flow keeps one trunk. As a second measure, each ECO round halves any leaf with a register clock
pin over 54 ps at TT in the extraction before its repair, with a copy of the leaf buffer on the same input.

Global placement of the new RTL stopped at RSZ-3006: the timing-driven repair had to buffer the net in front of
``fab_req_hdr[50]``'s kept port buffer. The port buffers are now open to that repair, as they already were in the ECO,
and a port that it leaves unbuffered is buffered again (none was).
