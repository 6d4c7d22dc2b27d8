Release 1.0 runs
================

Release 1.0 needs one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout to give SIGNOFF PASS for
both configurations. That run passed at commit a5d5087, the release commit (section Release run at commit a5d5087,
8,920 s); the sections before it record the runs that led there.

Run of commit dbc0717
---------------------

We cloned commit dbc0717 into a fresh working copy and linked its ``build`` to the machine's build folder, which held
the databases of the fourth A0 build and of B0's second ECO. ``make final`` and ``make b0`` ran under their content
stamps and found every stage current, so the run built no database again. It regenerated B0's RTL copy and the ECO patch
(``eco/cone_patch.py``, 285 s), whose content was unchanged, so the B0 ECO stamp held.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``check-placed``, ``test-check-placed``
     - pass in both modes, and the bad constraints were rejected
   * - ``port-skew``, ``test-port-skew``
     - pass, worst 40.6 ps at SS and 29.1 ps at FF over 6,708 port registers (limit 62.5 ps), and the 1 ps limit was
       rejected
   * - ``reset-x``, ``test-reset-x``
     - pass at three reset lengths, and the RTL without the reset of ``fab_own_valid`` was rejected
   * - ``prove-drain``, ``test-prove-drain``
     - k-induction proof in 43 s and cover in 4 s, and the broken copy failed from reset
   * - ``check-floorplan``, ``test-check-floorplan`` (``CHECK_STAGE=6_final``)
     - pass, and the bad inputs were rejected
   * - ``scan-shift``, ``test-scan-shift`` (A0)
     - 16 chains, 17,215 of 17,215 scan flops, 1,274 shift cycles, and the spoiled chains were rejected
   * - ``signoff run signoff/hekla_aob.toml --release``
     - SIGNOFF PASS hekla_aob, 30 passed, record 19 of 19 (frozen, antenna, levels and faults had nothing to judge)
   * - ``make b0`` (stages current), ``b0-reset-x``, ``test-b0-bench``
     - reset pass at three lengths, and the atomics run passes on B0 while each of the four broken copies is caught
   * - ``scan-shift`` on B0's routed netlist
     - 16 chains, 17,226 of 17,226 scan flops, 1,274 shift cycles
   * - ``signoff run signoff/hekla_aob_b0.toml --release``
     - not finished: the machine was shut down while it ran (its ir check had passed at 1,255 s)

The run's log and report folders were lost with the machine, so only the lines above, read while it ran, remain.

Run of commit b5110c9
---------------------

The next machine had an empty build cache. We cloned commit b5110c9, linked its ``build`` to a new, empty folder and
started the same command at 06:22 UTC. The run therefore builds everything from the committed files. Its stages took
much longer than on the earlier machine at the same thread count.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Stage
     - Wall time
     - Result
   * - synthesis to global placement
     - about 4 min
     - 62,291 cells, 17,215 scan flops, 52.01% utilization; placement worst slack +2.7 ps (ideal clock), as in the
       fourth build
   * - clock tree
     - 203 s
     -
   * - global route
     - 690 s
     -
   * - detailed route
     - 6,569 s
     - 2 router violations and 0 antenna violations after six iterations (the fourth build: 3,792 s, 8 violations)
   * - ECO round, with extraction and six timing sessions
     - 5,287 s and 203 s
     - 536 cells added, resized or moved; 2 router violations left (the fourth build's ECO: 0); timing in the table
       below

``corner_timing`` after the ECO round (extracted, one session a mode and corner):

.. code-block:: text

   corner_timing: func SS setup wns 0.0 ps worst 8.7 ps tns 0.0 ps failing 0
   corner_timing: func SS hold wns 0.0 ps worst 8.1 ps tns 0.0 ps failing 0
   corner_timing: func FF hold wns 0.0 ps worst 9.1 ps tns 0.0 ps failing 0
   corner_timing: func TT hold wns 0.0 ps worst 12.0 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS hold wns 0.0 ps worst 5.0 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF hold wns 0.0 ps worst 9.1 ps tns 0.0 ps failing 0

The detailed route came out different from the fourth build's at the same thread count (2 violations against 8), so
this build is not a copy of the signed-off one, though its placement slack matched. Its ECO met timing at every mode and
corner with no slew pin over, but its incremental route left two M3 shorts between ``net24071`` (a slew buffer's
output in the west band) and a VSS grid via pad at x 23.66 um, y 358.0 and 359.1 um (``reports/6_eco_drc.rpt``).
Sign-off's routing check allows no short, so we stopped the run by hand at 10:36 UTC, while it wrote the views, rather
than spend an hour on a sign-off that had to fail.

Stage after the ECO
-------------------

The router keeps a wire that it has left against a fixed shape through its later passes, and the ECO reroutes only
the nets that it changed. A new stage, ``6_fix`` (``flow/route_fix.tcl`` with ``flow/drc_fix.tcl``), reads the ECO
route's violation report, strips the wires of the signal nets named in it, and routes them again, up to three times
while the count falls. The final stage now starts from it. B0's ECO route calls the same procedure when it leaves a
violation. On the second run's ECO database (``make build/flow/6_fix.odb THREADS=8`` at this commit, 3,661 s with timing) one round
routed ``net24071`` again and left 0 router and 0 antenna violations.

Finish and A0 sign-off of the fifth build
-----------------------------------------

On the next session the build folder was still there. In a clean clone of commit 1165f7a with ``build`` linked to it,
every content stamp matched its files, so ``make final THREADS=8`` ran only the finish (298 s), the GDS (25 s) and the
views (LEF and netlist 45 s, SPEF 101 s, Liberty 180, 193 and 171 s, SDC 319 and 294 s). The built LEF equals the
committed one; the Liberty and SDC views differ from the fourth build's, so they were copied into ``handoff/``.

``signoff run signoff/hekla_aob.toml -j 7 -D build=build/flow --record --out build/signoff/a0-pre`` on that clone with
the new views gave **SIGNOFF PASS hekla_aob: 29 passed** (frozen, antenna, levels, faults and record not applicable,
4,170 s, slowed by B0's ECO running beside it). Its figures, written to ``runs/signoff.csv``, are within 0.4% of the
fourth build's, except the slacks: setup +8.7 ps (fourth build +11.6), hold +8.1 ps (+2.8), cell area 14,179.7 um2
(14,178.2), power 79.739 mW (79.725), wire length 1.04678e6 um (the same). The rtl check again proved all but the same
9 of 54,092 compare points and left those to 20,000 random cycles.

``make b0`` ran beside that sign-off run and failed: the ECO placement and repair passed (65 cells added, setup
+8.7 ps and hold +8.2 ps after repair), but the kernel ended its detailed route at 35.2 GB, 20% into the first
iteration, as on B0's first ECO. ``make signoff`` therefore now runs B0's ECO alone before it starts A0's sign-off in
the background.

B0's ECO on the fifth build
---------------------------

``make b0 THREADS=8``, run again alone, resumed at the route (3,260 s, 0 router and 0 antenna violations), finished
(354 s) and timed B0 in six sessions. Func SS setup was +8.9 ps and hold +8.1 ps, but one pin was over the slew limit
at SS in both modes: ``b0_eco_cell_14/B`` at 342.4 ps against 320 ps. Its net was a tap buffer's: the ECO puts a buffer
at an old driver for new loads far from it, and this BUFx4 drove one NOR2 input 179 um away (Manhattan, from the
drain's select in the table region to the anti-starvation counter's logic) over 32 fF of routed wire; the buffer's own
output slew was 143 ps and the rest was the wire's. The repair in the ECO judges new nets on placement estimates,
which did not catch it. The fourth build's B0 ECO had the same tap at the same distance and passed, so the margin was
thin there too.

``flow/eco_b0.tcl`` now adds a BUFx4 repeater halfway to the farthest new load of any tap past 120 um (only this one
on both builds), commit 021e781. ``make b0 THREADS=8`` from the ECO placement on (the content stamp of the ECO changed):
66 cells added, resized or moved, all added; 123 changed nets and 14 tile-edge nets routed in 3,522 s with 0 router and
0 antenna violations; ``corner_timing`` on the extracted B0 database (``build/flow/b0/reports/timing/summary.txt``):

.. code-block:: text

   corner_timing: func SS setup wns 0.0 ps worst 8.9 ps tns 0.0 ps failing 0
   corner_timing: func SS hold wns 0.0 ps worst 12.1 ps tns 0.0 ps failing 0
   corner_timing: func FF setup wns 0.0 ps worst 224.2 ps tns 0.0 ps failing 0
   corner_timing: func FF hold wns 0.0 ps worst 9.1 ps tns 0.0 ps failing 0
   corner_timing: func TT setup wns 0.0 ps worst 189.8 ps tns 0.0 ps failing 0
   corner_timing: func TT hold wns 0.0 ps worst 12.0 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS setup wns 0.0 ps worst 1176.3 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS hold wns 0.0 ps worst 5.0 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF setup wns 0.0 ps worst 1210.8 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF hold wns 0.0 ps worst 9.1 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) TT setup wns 0.0 ps worst 1198.7 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) TT hold wns 0.0 ps worst 11.5 ps tns 0.0 ps failing 0

and 0 slew violators at every mode and corner. B0's checks that do not need its database ran beside the route at
commit 021e781 (``make b0-reset-x test-b0-bench prove-drain-b0 test-prove-drain-b0 prove-points-b0``, exit 0): reset
passed at three reset lengths, the atomics run passed on B0 and the bench caught each of the four broken copies of the
rule, the drain pass proof passed by k-induction in 144 s (cover 10 s) and failed on its broken copy, and
prove-points proved 9 of 9 in 85 s.

``make b0`` had kept B0's views from before the repeater: it makes them with B0's database marked old, which also hid
the new database's date from them. It now removes the views older than the database first (commit edc0db3), and
they were made again (Liberty 150 to 176 s a corner, SDC 281 and 326 s). The built LEF equals the committed one; the
Liberty and SDC views were copied into ``handoff/b0/``, and ``signoff run signoff/hekla_aob_b0.toml --only rebuilt``
passed 6 of 6 on them.

``signoff run signoff/hekla_aob_b0.toml -j 6 --only frozen,electrical,slack,routing --out build/signoff/b0-pre`` on
this B0 database (commit edc0db3 clone), beside the views:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 466 s
           note: clock_tree: frozen.except allows 11 changes
   PASS  electrical   13 of 13 items passed, 837 s
   PASS  slack        42 of 42 items passed, 840 s
   PASS  routing      6 of 6 items passed, 1895 s
   SIGNOFF PARTIAL hekla_aob_b0 (not signed off): 4 passed

Its figures: 66 cells added, 9 removed, 0 resized, 0 moved, 175 nets rerouted; clock tree, pins, pin order and
outline 0 changes; 0 opens in 80,663 signal nets, 0 shorts, 0 router violations; worst slew 287.8 ps (SS, a clock
gate's SE pin). Worst slack per mode and corner, setup / hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +8.9 / +12.1 ps
     - +206.5 / +12.0 ps
     - +308.6 / +9.1 ps
   * - shift
     - +1,176.3 / +12.1 ps
     - +1,198.7 / +12.0 ps
     - +1,210.8 / +9.1 ps

No endpoint fails, so TNS is 0 in each. This is a partial run: the equivalence, rtl, bench, gatesim, power, IR, DRC,
LVS and the other checks of B0's configuration have not been run on this database, so B0 on the fifth build is not
signed off, and release 1.0 still needs its one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` run. The build
folder holds every stage of both revisions for it.

The same machine ran ``.ci/run`` on clean clones while the release run went on (README, section Test command).

Run of commit 1450bec
---------------------

Commit 1450bec was cloned into a fresh working copy, with its ``build`` linked to the build folder that held the fifth
A0 build and B0's ECO on it. Every content stamp of both revisions (``sha256sum -c`` of each ``stamps/*.sum``) matched
its files before the start. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from 21:16 to 23:13 UTC (about 1 h
57 min). It built no database again; B0's ECO patch was made again (``eco/cone_patch.py``, 555 s: 11 flops and 43 gates
added, 5 pins reconnected, 9 dead gates swept, unchanged content, so the ECO stamp held).

Both sign-off runs passed with the release bars:

.. code-block:: text

   SIGNOFF PASS hekla_aob_b0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hekla_aob: 30 passed; not applicable: frozen, antenna, levels, faults

but the target failed (exit 2), because one of the project's own checks failed: the bad-input test of the floorplan
check, ``test-check-floorplan CHECK_STAGE=6_final``, stopped inside its spoiler. The spoiler swaps cells to SLVT to put
the copy over the SLVT limit, and on the final database it met a port buffer that placement keeps ``dont_touch``
(``[ERROR ODB-0368] Attempt to change master of dont_touch instance port_buffer_cfg_id_0``). The check itself had
passed on the final database. At 4_place, where ``make ci`` runs it, the port buffers' flag is not yet in the stored
database, so CI had not seen it. Every other own check of the target passed.

The spoiler now skips ``dont_touch`` instances (commit 179a171). ``make test-check-floorplan CHECK_STAGE=6_final``
then rejected the spoiled copy on all three items (a bank's pins facing west, ``tl_hdr_valid`` on the east edge, SLVT
98.1% of the cells with fill counted), and so did ``make test-check-floorplan`` at 4_place (SLVT 39.9%). This run is
not the release run, since its ``make signoff`` failed.

Run of commit 179a171
---------------------

A fresh clone of commit 179a171 on the same build folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from
23:18 to 01:08 UTC (6,586 s). Again it built no database; the ECO patch took 624 s and came out unchanged. Every own
check passed this time:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``check-placed``, ``test-check-placed``
     - pass in both modes, and the constraint naming ``tl_hdr_nothing`` was rejected
   * - ``port-skew``, ``test-port-skew``
     - worst 47.3 ps at SS and 33.2 ps at FF over 6,708 port registers (limit 62.5 ps), and the 1 ps limit was rejected
   * - ``reset-x``, ``test-reset-x``
     - pass at three reset lengths, and the RTL without the reset of ``fab_own_valid`` was rejected
   * - ``prove-drain``, ``test-prove-drain``
     - k-induction proof in 120 s and cover in 9 s, and both broken copies failed
   * - ``check-floorplan``, ``test-check-floorplan`` (``CHECK_STAGE=6_final``)
     - all items pass, and the spoiled copy was rejected
   * - ``scan-shift``, ``test-scan-shift`` (A0, ``6_final``)
     - 16 chains, 17,215 of 17,215 scan flops, and the shortened and the open chain were rejected
   * - ``b0-reset-x``, ``test-b0-bench``
     - pass at three reset lengths, and the bench caught all four broken copies of the rule
   * - ``prove-drain-b0``, ``test-prove-drain-b0``, ``prove-points-b0``
     - proof in 103 s, the broken copy failed, and 9 of 9 next-state functions proved in 70 s
   * - ``scan-shift`` (B0, ``6_final``)
     - 16 chains, 17,226 of 17,226 scan flops

A0's sign-off gave **SIGNOFF PASS hekla_aob: 30 passed** (frozen, antenna, levels and faults not applicable) with the
release bars. B0's failed on one item:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2241 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 175 STEP 2428 ;; see .../full-b0/routing/tile17-2.log
   SIGNOFF FAIL hekla_aob_b0 (not signed off): 30 passed; failed: routing; not applicable: antenna, levels, faults

The kernel log shows the cause: ``Out of memory: Killed process 31006 (openroad.bin) ... anon-rss:14004988kB``. The
router's rule check of one tile was killed while the two sign-off runs, seven jobs each, ran side by side. It had
loaded the design and not yet checked anything. The same check on the same database passed in the run of commit
1450bec, and the routing items that did run (0 opens in 80,663 nets, 0 shorts) passed here too. This is a resource
failure of the run, not a finding on the layout, but the run is not a release run. ``make signoff`` now starts B0's
sign-off only after A0's has ended, with 8 jobs each (commit 5502946). The own checks still run beside A0's sign-off,
since they need little memory.

B0's sign-off alone at commit 179a171
-------------------------------------

In the same clone, with nothing else running, ``signoff run signoff/hekla_aob_b0.toml -j 8 -D build=build/flow -D
eco=build/flow/b0 --release --out build/signoff/b0-release`` ran in 3,260 s and gave **SIGNOFF PASS hekla_aob_b0: 31
passed** (antenna, levels and faults not applicable). Its routing check found 0 rule violations, 0 opens in 80,663
signal nets and 0 shorts. Its figures equal those of B0's run at commit 1450bec: 66 cells added, 9 removed, 0 resized,
0 moved, 175 nets rerouted; clock tree, pins, pin order and outline 0 changes; equivalence 791 of 791 outputs and
17,232 of 17,232 registers; RTL 17,303 of 17,312 registers proved and the 9 points of the README's tool row on random
runs.

.. list-table:: Worst slack, setup / hold, in both configurations (A0 from the run of commit 179a171, B0 from this run)
   :header-rows: 1

   * - Mode and corner
     - A0
     - B0
   * - func SS
     - +8.7 / +8.1 ps
     - +8.9 / +12.1 ps
   * - func TT
     - +216.6 / +12.0 ps
     - +206.5 / +12.0 ps
   * - func FF
     - +317.3 / +9.1 ps
     - +308.6 / +9.1 ps
   * - shift SS
     - +1,176.3 / +8.1 ps
     - +1,176.3 / +12.1 ps
   * - shift TT
     - +1,198.7 / +12.0 ps
     - +1,198.7 / +12.0 ps
   * - shift FF
     - +1,210.8 / +9.1 ps
     - +1,210.8 / +9.1 ps

No endpoint fails in either, so TNS is 0 at every mode and corner. Each configuration has therefore passed
``signoff run --release`` at commit 179a171 on the same databases, but in separate runs. Release 1.0 still needs one
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` that passes as a whole. With the two sign-off runs one after the
other (commit 5502946), it should take about 2 h 30 min on a build folder whose stamps all match.

Release run at commit a5d5087
-----------------------------

Commit a5d5087 mends the floorplan check's bad-input test. The run of commit 1450bec had shown the spoiled copy
failing ``sram_pins`` for several banks. The cause was in the spoiler: it read the bank's corner from ``getBBox``,
which returns the instance's live box, after the turn had moved that box, so the bank was turned and also shifted
east by its width. The check then found three bank columns and judged the channel from the wrong pair; it failed the
four east banks and passed the turned bank itself. The spoiler now keeps the corner as numbers before the turn. The test
now requires ``sram_pins`` to fail for the turned bank and for no other, and ``bank_levels`` and ``channel`` to pass.
At 4_place, with the corrected spoiler, the test gave exactly the three intended failures: the turned bank's pins
facing west at x 41.094, ``tl_hdr_valid`` on the east edge, and SLVT 39.9%. With the old spoiler restored, the
tightened test failed ("check_floorplan did not fail the turned bank alone on sram_pins").

A run that had started at b84aa65 was stopped after 4 minutes, in its port-skew step, and started again on a fresh
clone of a5d5087. The build folder's content stamps of both revisions (``sha256sum -c`` of each ``stamps/*.sum``)
all matched before the start. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then ran from 03:51:23 to 06:20:03
UTC, 8,920 s (2 h 28 min 40 s), and exited 0. It built no database again. B0's ECO patch was made again
(``eco/cone_patch.py``, 577 s: 11 flops and 43 gates added, 5 pins reconnected, 9 dead gates swept, 0 points differ
after the patch); its content was unchanged, so the ECO stamp held. The own checks and the patch took until about
04:29. A0's sign-off then ran until 05:27:09, with B0's own checks beside it. B0's sign-off ran alone from 05:27 to
06:19:46.

.. list-table:: The project's own checks in the release run
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``check-placed``, ``test-check-placed``
     - pass in both modes, and the constraint naming ``tl_hdr_nothing`` was rejected
   * - ``port-skew``, ``test-port-skew``
     - worst 47.3 ps at SS and 33.2 ps at FF over 6,708 port registers (limit 62.5 ps), and the 1 ps limit was rejected
   * - ``reset-x``, ``test-reset-x``
     - pass at three reset lengths, and the RTL without the reset of ``fab_own_valid`` was rejected
   * - ``prove-drain``, ``test-prove-drain``
     - k-induction proof in 88 s and cover in 9 s, and both broken copies failed
   * - ``check-floorplan``, ``test-check-floorplan`` (``CHECK_STAGE=6_final``)
     - all items pass (SLVT 330 of 79,602 cells, 0.4%); the spoiled copy failed ``sram_pins`` for the turned bank
       alone, ``pin_sides`` and ``slvt_share``, and passed ``bank_levels`` and ``channel``
   * - ``scan-shift``, ``test-scan-shift`` (A0, ``6_final``)
     - 16 chains, 17,215 of 17,215 scan flops, and the spoiled chains were rejected
   * - ``b0-reset-x``, ``test-b0-bench``
     - pass at three reset lengths, and the bench caught all four broken copies of the rule (threshold, no_clear,
       pass, pause)
   * - ``prove-drain-b0``, ``test-prove-drain-b0``, ``prove-points-b0``
     - proof in 136 s and cover in 10 s, the broken copy failed, and 9 of 9 next-state functions proved in 83 s
   * - ``scan-shift`` (B0, ``6_final``)
     - 16 chains, 17,226 of 17,226 scan flops

Both sign-off runs passed with the release bars:

.. code-block:: text

   SIGNOFF PASS hekla_aob: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hekla_aob_b0: 31 passed; not applicable: antenna, levels, faults

Each report's ``release`` field is true and its ``not_run`` list is empty. Commit a5d5087 is the release commit of
release 1.0.

B0's ECO, from the frozen check of B0's run: 66 cells added, 9 removed, 0 resized, 0 moved, 175 nets rerouted; the
clock tree, pins, pin order and outline 0 changes; 66 ECO instances against the goal of at most 200. Routing: A0 0
opens in 80,606 signal nets, B0 0 in 80,663, 0 shorts and 0 rule violations in both; the ASAP7 deck ran 258 rules and
passed in both.

Equivalence and RTL checks:

- A0 against its synthesis: 791 of 791 outputs, 17,221 of 17,221 registers' next states, clocks and resets, and 1,526
  of 1,526 macro inputs proved. Against the RTL: 791 of 791 outputs and 17,292 of 17,301 registers proved, and 0
  differences in 64 random runs of 20,000 cycles.
- B0 against its resynthesis: 791 of 791 outputs, 17,232 of 17,232 registers, 1,526 of 1,526 macro inputs proved.
  Against the patched RTL: 791 of 791 outputs and 17,303 of 17,312 registers proved, and 0 differences in 64 random
  runs.
- The 9 registers in each revision that the rtl check leaves to its random runs are those of the README's tool row.
  ``make prove-points-b0`` proved all 9 in this run, and ``make ci`` proves A0's.

.. list-table:: Worst slack, setup / hold, in the release run
   :header-rows: 1

   * - Mode and corner
     - A0
     - B0
   * - func SS
     - +8.7 / +8.1 ps
     - +8.9 / +12.1 ps
   * - func TT
     - +216.6 / +12.0 ps
     - +206.5 / +12.0 ps
   * - func FF
     - +317.3 / +9.1 ps
     - +308.6 / +9.1 ps
   * - shift SS
     - +1,176.3 / +8.1 ps
     - +1,176.3 / +12.1 ps
   * - shift TT
     - +1,198.7 / +12.0 ps
     - +1,198.7 / +12.0 ps
   * - shift FF
     - +1,210.8 / +9.1 ps
     - +1,210.8 / +9.1 ps

Every setup, recovery, output, hold, pulse width and period item of the slack check has a worst slack of 0 or more
(42 of 42 items in each configuration), so no endpoint fails and TNS is 0 at every mode and corner. The worst setup
path at func SS is ``u_range_table.read_select_q[114]`` to ``u_drain.fill_entry[136]`` in both revisions; the worst
hold at SS is ``tl_hdr_data[41]`` to ``u_atomic_queue.g_slot[22].fields_q[41]``. Port registers' clock against the mean
arrival: 47.3 / 33.8 / 33.2 ps at SS / TT / FF (limit 62.5 ps); clock slew at TT 33.7 ps (limit 60). The figures equal
those of the runs at commits 1450bec and 179a171, as the databases are the same.
