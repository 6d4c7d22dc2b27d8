Atomic send priority and timed gated flops in shift
===================================================

Two faults needed a change to the laid-out design. A burst of atomic headers at one every one to three cycles held the
atomic sends back, and mode ``shift`` gave no setup or hold check to any flop behind a clock gate. This record covers
both mends, the clock tree changes that the layout of the new RTL needed on the way, and its layout runs.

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
The first layout run of the new RTL (below) therefore halved the gated groups until each spanned at most 40 um (half
perimeter of its clock pins), which gave 2,747 leaves against 1,472. Three trunk arrangements were tried on the old
RTL's placement first, by the placement estimate at SS after the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trunks
     - Gated flops' arrival
     - Worst trunk slew
     - Worst leaf slew
   * - one BUFx12f beside each gate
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
column, which made the gated flops up to 144 ps late. The run kept one trunk beside each gate. After its detailed
route, timed at TT from the extraction in a session of its own, the trunks failed where the estimate had not:

- 85 of the 192 trunks read over 150 ps at their leaves' inputs, up to 355.1 ps on a trunk of 15 leaves over 165 um
  (placement estimate 154.2 ps at SS), and 5 leaf inputs were over the Liberty limit of 320 ps.
- 15 port registers at SS and 19 at FF lay more than 62.5 ps from the mean arrival, the worst 84.5 ps
  (``u_atomic_queue.g_slot[38].fields_q[29]``), against 48.8 ps by the estimate at global route.
- Every gated leaf read 50 ps or less. The only register over 50 ps was the enable flop of range entry 124's field
  gate, at 63.1 ps on an 81 um net of the gates' tree that a BUFx12f drives with clock gates beside it.
- Five SRAM clock pins read over 54 ps, the worst 80.8 ps at bank 0 of group 0, whose own clock buffer the tree stage's
  legalization had put 37.6 um from the pin.

The tree stage went back to the groups of commit 24dff20 (at most 8 flops by count, BUFx12f over 45 um, one trunk
beside each gate), and each ECO round now mends what the routed extraction shows at TT before its repair:

- a leaf of registers only with a clock pin over 54 ps is halved, its buffer at the centre of one half and a copy on
  the same input at the centre of the other,
- registers over 54 ps on a net that also drives gates or buffers move to a copy of the driver at their centre,
- an SRAM's own clock buffer over 54 ps at its pin moves onto the pin, and legalization places it beside.

On the routed database of the first run, the step moved the one register (its new leaf read 11.5 ps by the placement
estimate) and the five SRAM buffers, which the ECO's legalization placed 1.9 to 2.9 um from their pins.

Global placement of the new RTL stopped at RSZ-3006: the timing-driven repair had to buffer the net in front of
``fab_req_hdr[50]``'s kept port buffer. The port buffers are now open to that repair, as they already were in the ECO,
and a port that it leaves unbuffered is buffered again (none was).

On the routed database of the run below, the only register clock pin over 50 ps at TT was the enable flop of range
entry 124's field gate, at 63.1 ps on an 81 um net of the gates' tree that a BUFx12f drives with clock gates beside
that one flop. The ECO step now moves such registers to a copy of the net's driver at their centre. On that database
it moved the one register, and its new leaf read 11.5 ps by the placement estimate.

First layout run
----------------

We cloned main into a fresh working copy, linked its ``build`` to an empty folder and started ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` at 20:27:46 UTC on 2026-12-26, pinned to cores 0 to 7, at commit 106e706. It was stopped and
started again at later commits, each time before the first stage whose inputs the new commit changed: after global
placement stopped at RSZ-3006 (commit 8d9f57c), at the tree stage to take the trunks at the leaves' centre out again
(commit 95168ee), and in the first ECO round to add the split of registers off the gates' tree (commit dbb698f). The
stages up to the scan chains were built at 106e706, global placement and placement at 8d9f57c, and the tree stage to
the detailed route at 95168ee. That routed database failed at the clock trunks (section Clock tree), so the run was
stopped in its first ECO round again and started from the tree stage at commit e13e551 (section Second layout run).
Cores 8 to 14 ran the project's CI and the other checks meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 58 s
     - 63,494 cells, 57,636 logic cells without buffers and ties, 11 SRAMs
   * - floorplan, grid, scan
     - 35 s
     - 52.26% utilization; 17,231 flops in 16 chains of 1,076 and 1,077
   * - global placement
     - 341 s
     -
   * - placement
     - 137 s
     - worst setup slack -2.8 ps on the ideal clock (``u_range_table.valid_q[1]`` to ``alloc_q[26]``)
   * - clock tree, functional session
     - 715 s
     - 320 gated trees rebuilt into 192 trunk and 2,747 leaf buffers, groups up to 40.0 um; 27 chains of 41 buffers
       in front of the gates; mean arrival 417.1 ps at SS, ungated flops 397.5 to 466.0 ps, gated flops 370.5 to
       456.9 ps
   * - clock tree, shift-mode hold session
     - 132 s
     -
   * - global route with repair
     - 416 s
     - worst setup slack +3.7 ps at SS, TNS 0; worst hold slack -18.5 ps at SS and -54.1 ps at FF with the global-route
       estimate; port registers within 48.8 ps (SS) and 42.5 ps (FF) of the mean by the placement estimate
   * - detailed route
     - 4,946 s
     - 6 router violations and 0 antenna violations after six iterations; violations per iteration 36,259 / 7,736 /
       6,184 / 314 / 19 / 6 / 6; peak memory 35.2 GB. CI ran beside it on the other cores.

Second layout run
-----------------

The same ``make signoff`` was started again in the same build folder at 23:23:40 UTC at commit e13e551, which changes
the inputs of the tree stage and of the ECO only. It built the tree stage and everything after it again.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Wall time
     - Result
   * - clock tree, functional session
     - 554 s
     - 320 gated trees rebuilt into 192 trunk and 1,472 leaf buffers, groups up to 115.9 um, 742 of them over 45 um
       with a BUFx12f; 35 chains of 49 buffers in front of the gates; mean arrival 414.1 ps at SS, ungated flops 397.5
       to 466.0 ps, gated flops 377.1 to 448.5 ps
   * - clock tree, shift-mode hold session
     - 122 s
     -
   * - global route with repair
     - 386 s
     - worst setup slack +10.5 ps at SS, TNS 0; worst hold slack +10.2 ps at SS and -17.1 ps at FF with the global-route
       estimate; port registers within 50.0 ps (SS) and 44.1 ps (FF) of the mean by the placement estimate
   * - detailed route
     - not finished
     - started at 23:46 UTC; 36,077 violations after the first iteration and 7,491 after the second (the first run had
       36,259 and 7,736), when the session ended during the third

Not run yet: the second run's detailed route to its end, its ECO rounds (so the clock-leaf step has not been seen on
its own routed database), the views, the project's own checks on the final database, B0's ECO and both sign-offs.
