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

The second run was not finished: the machine was replaced during its first ECO round, and its build folder was lost.

Third layout run
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was started again from an empty build folder at 04:09 UTC on
2026-12-27, at commit d390058, whose stage inputs equal those of e13e551, pinned to cores 0 to 7 of a new machine.
Every stage to the first ECO round gave the figures of the second run (place -2.8 ps; global route +10.49 ps setup,
+10.20 ps hold at SS and -17.12 ps at FF; route violations per iteration 36,077 / 7,491 / 6,001 / 318 / 37 / 5 / 2),
and this machine ran each stage in about 0.6 of the earlier time.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Wall time
     - Result
   * - synthesis to placement
     - 250 s
     - 63,494 cells; 52.26% utilization; 17,231 flops in 16 chains
   * - clock tree, both sessions
     - 320 s, 69 s
     - 320 gated trees rebuilt, 192 trunk and 1,472 leaf buffers; slow mean 414.1 ps
   * - global route with repair
     - 231 s
     - setup +10.49 ps at SS; hold +10.20 ps at SS and -17.12 ps at FF
   * - detailed route
     - 3,048 s
     - 2 router violations and 0 antenna violations; violations per iteration as above; peak memory about 34 GB
   * - first ECO round (``6_eco``) and its timing
     - 1,880 s, 66 s
     - before repair -81.7 ps on 95 endpoints and hold -19.0 ps; the clock-leaf step moved 1 register and 2 SRAM
       clock buffers and halved 3 leaves; repaired to +20.4 ps and +10.0 ps on the estimate; 930 cells changed, 1,859
       nets and 64 tile-edge nets routed with 0 violations. Extracted: setup -30.6 ps at SS on 30 endpoints, hold
       -12.1 ps at FF on 4 and -1.3 ps at TT on 1
   * - second ECO round (``6_eco2``) and its timing
     - 1,621 s, 66 s
     - repaired to +20.0 ps and +10.1 ps on the estimate; 39 cells changed, 93 nets and 26 tile-edge nets routed with
       0 violations. Extracted: setup -24.1 ps at SS on 5 endpoints, hold 0 failing (FF +9.4 ps); clock pin slew at
       TT at most 53.0 ps
   * - finish, GDS and views of ``6_fix2``
     - 85 s, 9 s, about 6 min
     -
   * - port skew (``make port-skew``) on those views
     -
     - SS: mean 434.6 ps, worst 69.5 ps off at ``u_ingress.input_data_q[408]``, 22 of 6,748 port registers over
       62.5 ps; FF: worst 58.5 ps, none over

The five setup misses are clock-gate enables of range entries 58, 44, 62, 68 and 63 (``u_gate.u_icg/ENA``), on the
write enable from ``tl_hdr_data[0]`` through an AND3x4 in the channel and a chain of four buffers (34, 17, 43 and 38
loads) down the west band. The second round had resized one buffer of that chain and judged its two nets by their
placement estimates: it read +20.0 ps on the estimate and -24.1 ps on the same endpoint after the route, with the
same cells and the extracted wires. The late port registers all hang on ten builder leaves (``clkbuf_leaf_69`` to
``74`` and ``131`` to ``137``) whose parent nets reach them 45 to 55 ps after their neighbours; the leaves beside them
arrive within 20 ps of the mean.

A closing ECO round (``flow/eco_close.tcl``, ``6_close`` then ``6_fix3``) was added for both, and the run was started
again from ``6_fix2`` at commit 9a2e556:

- a builder leaf that clocks a port register more than 45 ps from the mean at SS or FF takes its input from the input
  net of the nearest builder leaf within 60 um whose registers all lie within 20 ps of the mean and whose tree starts
  at the same source (a clock gate or the clock port), at most two leaves to a donor net;
- the endpoints under 20 ps of extracted slack (46 of them) are repaired to 65 ps on the estimate, the usual 20 ps
  plus the 45 ps by which the second round's estimate missed;
- hold in both modes, legalization and the route of the changed nets as in ``flow/eco.tcl``.

Its first try moved a gated leaf of drain output 1 onto a leaf net of output 2's gate, which would have changed the
logic; it was stopped, and a donor's tree must now start at the leaf's own source. Its second try stopped with a
segmentation fault in the global router's callback (``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) at the
first cell swap of ``repair_timing``. The same session stopped there without the leaf moves too, and went through
with ``repair_design`` run first, as ``flow/eco.tcl`` does, which the script now does.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Wall time
     - Result
   * - closing round (``6_close``) and its timing
     - 1,940 s, 92 s
     - 14 leaves moved (13 late ungated leaves of port registers, from +49.7 to +69.5 ps, and one early gated leaf of
       drain output 1 at -45.2 ps onto another leaf of the same gate); 46 endpoints under 20 ps and 553 under 65 ps,
       the worst 9% repaired to +39.8 ps on the estimate; hold after the moves -24.1 ps, repaired to +10.1 ps; 734
       cells changed; 1,740 nets and 17 tile-edge nets routed with 0 violations. Extracted: setup +1.1 ps at SS,
       0 failing; hold +4.5 ps at SS, -17.4 ps at FF and -9.9 ps at TT on one endpoint; port registers within 59.4 ps
       (SS, ``u_atomic_queue.g_slot[39]`` on a gated leaf) and 50.2 ps (FF) of the mean

The one hold miss is the scan input of ``u_drain.g_out[1].entry_q[176]``, on the gated leaf of drain output 1 that the
round had moved to a later input 44.5 um away: its new wire made the leaf 62 ps later at FF than the leaf of the
launching flop, and the round's hold repair had judged that wire by its placement estimate. A hold round
(``flow/eco_hold.tcl``, ``6_hold`` then ``6_fix4``) repairs hold alone on the closing round's extraction, with every
wire but those it changes kept, and the final stage starts from ``6_fix4``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Wall time
     - Result
   * - hold round (``6_hold``) and its timing
     - 1,872 s, 67 s
     - the scan input at -17.4 ps repaired to +10.0 ps on the estimate; 40 cells changed; 79 nets and 17 tile-edge
       nets routed with 0 violations. Extracted: setup +2.1 ps at SS (TT +125.0, FF +170.2 ps), hold +17.0 ps at
       SS, +9.6 ps at FF and +16.1 ps at TT, in both modes; clock pin slew at TT at most 53.1 ps

The finish, GDS and views of ``6_fix4`` took 85 s, 9 s and about 6 minutes. The project's own checks on the final
database all passed, and each bad-input test failed as it must: the placed-design check in both modes, port skew (SS
59.4 ps at ``u_atomic_queue.g_slot[39].fields_q[3]``, FF 50.2 ps, 0 of 6,748 over 62.5 ps), the reset simulation, the
drain pass proof, the floorplan check and the scan shift of all 16 chains on the routed netlist.

Sign-off of A0
--------------

``signoff run signoff/hekla_aob.toml -j 7 -D build=<this build> --record`` at commit 260f71d (signoff 1.6d, views
copied into ``handoff/``) took 1,440 s and gave SIGNOFF FAIL with 28 checks passed and one failed, crossings: in mode
``shift``, the shift-only reset entry came first and took the port-gate flops, which in ``func`` fall to their
``other`` entry. With ``scan_en`` held at 1, as before, the check had passed. Commit 9ab83dd names the synchronizers'
first stages in that entry (``crossings`` alone then passed 7 of 7), and commit 1565dcc records the run's figures in
``runs/signoff.csv``. ``signoff run signoff/hekla_aob.toml -j 14 -D build=<this build> --release`` at 1565dcc then gave
SIGNOFF PASS in 1,078 s: 30 checks passed, and frozen, antenna, levels and faults were not applicable.
Its figures equal those of the first run, and its record check passed 19 of 19 against them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (``report.json`` of the release run)
     - Value
   * - setup, func, SS / TT / FF
     - +2.1 / +161.2 / +248.8 ps, ``tl_hdr_data[0]`` to the clock-gate enable of range entry 62
   * - hold, both modes, SS / TT / FF
     - +17.0 / +16.1 / +9.6 ps
   * - port registers against the mean, SS / TT / FF
     - 59.4 / 52.8 / 50.2 ps (limit 62.5)
   * - clock slew at TT
     - 52.5 ps (limit 60)
   * - routing, DRC, LVS
     - 0 opens in 76,582 nets, 0 violations; pass; pass
   * - IR drop
     - VSS 1.32%, VDD 1.03%
   * - cells, cell area, power
     - 74,582 placed; 12,651 um2; 78.58 mW at TT on the workload run
   * - rtl check
     - 17,294 of 17,303 registers proved, the same 9 on random cycles as before

B0 of the atomic-send RTL
-------------------------

B0's ECO on this A0 (``make b0`` inside ``make signoff`` at commit d390058) added 11 flops, 47 gates and 5 tap buffers
and removed 11 dead gates. Its placement session then read -22.2 ps of hold at FF on a new path (``starve_active`` to
``u_drain.starve_count_q[0]``), before and after its repair, and its hold loop added no cell, because its first pass
timed the paths on the placement estimate of the nets that repair had visited (+61.7 ps). The route of that ECO was
stopped so that A0's sign-off had the memory.

Reading the extraction in each hold round (commit 7e35e74) made the loop add seven delay cells, and the ECO then
routed with 0 violations, but its own timing of the routed database gave -15.0 ps of setup at SS on
``u_range_table.hit_q[99]`` to ``starve_active``, a path that the placement session had put above +176 ps. The
cause was in how the session timed the new nets: it estimated every net from placement and then read A0's SPEF of
each corner, and ``read_spef`` replaces all of a corner's parasitics, so the nets that A0's SPEF does not hold were
timed on their pin loads alone (0.96 fF on the 80 um net from the new tap buffer on ``_029131_``, 17.4 fF routed).
The same error had made the -22.2 ps of hold. Commit bc9abca merges the placement estimate of the ECO's added and
changed nets into a copy of A0's SPEF before each read (``flow/spef_merge.py``, which stops on a listed net that the
estimate lacks; it did so on a net name given wrongly while it was written). With that merge the unrouted database
read the ``starve_active`` path at +44.3 ps against -15.0 ps routed, so the repair keeps 65 ps of setup margin.

The run at bc9abca (``make b0 THREADS=12`` on the A0 build above) read +17.8 ps of hold on the new paths before
repair, so no delay cell was needed, and +82.9 ps of setup after it. It added 63 cells (11 flops, 47 gates, 5 tap
buffers), routed 122 changed nets and 15 nets with a wire end on a tile edge, 7 of them clock nets, in 1,001 s with 0
router and 0 antenna violations. Its own timing of the routed database (``scripts/corner_timing.tcl``, each mode and
corner in a session of its own):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - B0 at bc9abca
   * - setup, func, SS / TT / FF
     - +4.3 / +125.0 / +170.2 ps
   * - hold, both modes, SS / TT / FF
     - +19.4 / +16.1 / +7.8 ps
   * - setup, shift, SS / TT / FF
     - +1,186.1 / +1,205.2 / +1,215.0 ps

``signoff run signoff/hekla_aob_b0.toml -j 14 -D build=<A0 build> -D eco=<B0 build> --record`` on that build, with
its views copied into ``handoff/b0/``, gave SIGNOFF PASS in 1,005 s: 30 checks passed, and antenna, levels, faults
and record were not applicable (record because the run wrote B0's figures into ``runs/signoff.csv``). Commit 95c80d2
holds those views and figures.

A0's database in the tree
-------------------------

Commit 881f638 had put A0's final database into ``eco/a0/`` (xz, 25 MB, with its SHA-256), with make targets that
restored it and built, checked and signed off B0 from the copy without building A0. Only the restore and its
bad-input test were ever run. A routed database is not a source of the project, and B0 must come from the A0 that the
same ``make signoff`` builds, so commit 95c80d2 removed the archive, its README and the targets ``a0-archive``,
``a0-restore``, ``test-a0-restore``, ``b0-from-archive`` and ``signoff-b0``. B0 is built from ``$(BUILD)/6_final.odb``,
as ``make signoff`` always did.

Release run
-----------

``make signoff THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 95c80d2 whose build
folder was the one above. A0's stages and B0's ECO stages found their inputs' content unchanged and did not run again;
B0's patch derivation ran again from its new copy of the RTL and gave the same patch, so B0's ECO stayed as built. The
run took 49 minutes and ended with exit code 0. Its own checks, from its log:

- ``check_placed: PASS`` on ``4_gpl.odb`` in each mode, and its two bad-input tests rejected the unmatched constraint
  and the shift mode with its clock gates held (13,663 of 17,248 registers without a hold check);
- ``port_skew: PASS`` in each mode at both corners, worst 59.4 ps at SS over 6,748 port registers, and the 1 ps limit
  rejected;
- ``reset_x: PASS`` in its three reset orders on A0 and on B0, and the RTL without the reset of ``fab_own_valid``
  rejected;
- ``prove-drain: PASS`` and ``prove-drain-b0: PASS``, with the broken copies failing;
- the floorplan check on ``6_final`` passing, and the spoiled floorplan rejected;
- ``scan_shift: PASS`` on A0 (17,231 scan flops) and on B0 (17,242 of 17,242 in 16 chains, lengths 1,071 to 1,085), and
  the spoiled chains rejected;
- B0's bench runs and its four spoiled benches caught (threshold, no clear, pause, pass);
- ``prove-points: 9 of 9 next-state functions proved equal`` on B0, with its lemmas.

Sign-off verdicts (``build/signoff/full.log`` and the B0 run's output):

.. code-block:: text

   SIGNOFF PASS hekla_aob: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS hekla_aob_b0: 30 passed; not applicable: lock, antenna, levels, faults

Lock was not applicable because the clone had no locked copy of the limits beside it; ``signoff lock`` in the
project's checkout passed. The record check passed for both revisions (19 of 19 and 21 of 21 figures). The figures equal those of the earlier runs:
A0 setup +2.1 ps and hold +9.6 ps, B0 setup +4.3 ps and hold +7.8 ps, power 78.58 and 78.61 mW, cell area 12,651 and
12,659 um2.

Repeat of A0
------------

``make final THREADS=8`` ran from an empty build folder in a clean clone of 95c80d2 on the same machine, while the
release run and CI used other cores (its first detailed route was killed once for memory while the release run's
sign-off ran, and was started again alone). ``scripts/stage_digest.tcl`` gave the same SHA-256 for every DEF section
(components, nets, special nets, pins, header) as the release build at ``4_place``, ``6_groute``, ``6_route``,
``6_fix``, ``6_fix2``, ``6_fix3``, ``6_fix4`` and ``6_final`` (662,174 instances with fill, 76,584 nets). Its LEF and
its SS, TT and FF Liberty views equal those in ``handoff/`` byte for byte. Detailed route took 3,065 s, and the four
ECO rounds about two hours. B0's ECO was not run on this build.

B0 on the repeated A0
---------------------

``make signoff THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` then ran at commit 95c80d2 in the clone and build
folder of the repeat above, so that every stage of A0 came from that commit and from an empty folder. The hand-off SDC
views were written again at its start, because ``make final`` had written them before the last two SPEF copies. The
project's own checks on A0 passed as in the release run, with each bad-input test rejected. B0's ECO ran for the first
time on an A0 that the same commit had built from empty: the patch derivation gave 11 flops and 47 gates with 0 points
left different (178 s), the ECO placement added 63 instances and moved none (175 s), and its route ended with 0 router
violations (915 s). Setup closed by 4.3 ps at SS and hold by 7.8 ps at FF. B0's LEF, SS, TT and FF Liberty and the
SDC of each mode equal the committed ``handoff/b0/`` files byte for byte. B0's reset, bench, spoiled-bench, drain proof
and scan shift checks passed, and ``prove-points`` proved 9 of 9 next-state functions on B0.

A0's sign-off failed its rebuilt check: ``handoff/hekla_aob_func.sdc`` and ``hekla_aob_shift.sdc`` differed from the
views just built. The two files held the same lines; only the order of the four SRAM cell derates differed.
``write_sdc`` writes one derate for each corner's copy of each SRAM library, and their order changed between two
sessions on the same database and inputs. The 19 checks that had ended by then passed (size, structure, bench,
placement, design, crossings, equiv, coverage, grid, lvs, rtl, power, electrical, parasitics, slack, corners, gatesim,
macros, drc); the rtl check again left 9 of 54,098 compare points to random cycles. The run was stopped during A0's
sign-off, before B0's sign-off, so that a run from an empty folder at the mended commit could start.

``flow/views_sdc.tcl`` now sorts the SRAM cell derates by cell and line after dropping repeats. Two sessions on the
release build's final database wrote the same func view, with the same set of lines as the committed view, and the committed
SDC views of A0 and B0 were written again by the script from the release build's final databases. B0's ECO stages
now run at ``B0_THREADS`` (12 by default), the count at which its ECO was closed and repeated, while A0's stages keep
``THREADS``.

Release run from an empty folder
--------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` ran from an empty build folder in a clean clone of
commit 44b9e89, beside the project's checkout so that the lock check compared the locked limits. It started at 16:29:40
UTC on 2026-12-27 and built every stage: A0 at 8 threads and B0's ECO at 12 (``B0_THREADS``). Stage times from its log:
clock tree 263 s, global route 186 s, detailed route 2,566 s with 2 router violations, the four ECO rounds with their
reroutes 1,582, 1,290, 1,523 and 1,344 s with 0 router violations after each, final stage 80 s; B0's ECO placement 180 s
and its route 1,160 s with 0 router violations. CI used 7 other cores during its first 12 minutes.

The route's database equals the release build's in every DEF section (``scripts/stage_digest.tcl`` on ``6_route.odb``
of both builds). A0's LEF, SS, TT and FF Liberty and the SDC of each mode equal the committed ``handoff/`` files byte for
byte, and B0's equal ``handoff/b0/`` byte for byte; B0's timing closed by 4.3 ps of setup at SS and 7.8 ps of hold at
FF, with 63 instances added and none moved. Every own check passed as in the release run above, and each bad-input
test was rejected: the placed-design check in each mode, port skew (worst 59.4 ps at SS over 6,748 port registers),
the reset simulation on A0 and B0, the drain proof on A0 and B0, the floorplan check on ``6_final``, the scan shift on
A0 (17,231 flops) and B0 (17,242 flops), B0's bench runs with its four spoiled benches caught, and ``prove-points`` with
9 of 9 next-state functions proved on B0.

Sign-off verdicts (``build/signoff/full.log`` and the B0 run's output):

.. code-block:: text

   SIGNOFF PASS hekla_aob: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hekla_aob_b0: 31 passed; not applicable: antenna, levels, faults

The record check passed for both revisions, and the figures equal those in ``runs/signoff.csv`` at its precision. The
rtl check left the same 9 compare points of each revision to random cycles (of 54,098 in A0 and 54,131 in B0). The whole run took 3 h 58 min; its largest process held 39.8 GB.
