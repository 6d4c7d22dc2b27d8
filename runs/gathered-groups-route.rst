Detailed route of the gathered groups
=====================================

The first release run of 1.1 did not pass the detailed route: the clock-tree stage had gathered the flops of each
gated group into two columns at its centre, and the pins that this packed into the table column left the router with
2,409 violations after its last iteration. This record gives that run, the cause, and the change that replaced the
gathering.

Run
---

We cloned commit 0d95170 into a fresh working copy, linked its ``build`` to a new, empty folder and started ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` at 22:57 UTC on 2026-12-25, pinned to cores 0 to 7. Its databases
through ``4_place.odb`` have the same MD5 sums as release 1.0.1's, and its ``5_1_cts.odb``, ``5_cts.odb`` and
``6_groute.odb`` the same as both runs of the record Clock tree and hold fixes together, to global route, which ran
at 6 threads. The clock-tree stage and global route therefore gave the same databases at 6 and 8 threads.

The detailed route took 9,518 s (``6_route.log``: 17 h 37 min of CPU, peak 34.7 GB) against 7,385 s in release
1.0.1. Its violations after each iteration:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12 12

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Release 1.0.1
     - 34,317
     - 6,719
     - 5,399
     - 207
     - 11
     - 1
     - 1
   * - This run
     - 47,260
     - 19,514
     - 17,246
     - 6,474
     - 4,239
     - 3,265
     - 2,409

With 2,409 violations left, the run had gone on into the ECO stage; we stopped it at 02:15 UTC, in the ECO's first
session, since the ECO's incremental route is not meant to clear thousands of violations. The route's database and
report are kept in the build folder of the run; nothing of this run was committed.

Cause
-----

Every one of the 2,409 markers of ``route_drc.rpt`` lies in the west band, between x = 4 and 32 um, in 61 bins of 4
by 4 um, most of them between y = 276 and 312 um. We counted the signal pins of the placed cells in each 4 um bin on
the global-route databases, with a scratch script that is not part of the project:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins in a 4 um bin, ``6_groute.odb``
     - Release 1.0.1
     - This run
     - Without gathering
   * - Largest, 99th percentile, median
     - 306, 251, 170
     - 402, 324, 145
     - 273, 236, 161
   * - Bins with 280 pins or more
     - 2
     - 50
     - 0

The 50 bins with 280 pins or more, with their neighbours, hold 2,056 of the 2,409 markers, and the most crowded bins
hold up to 45 flops. The markers are shorts and spacing on M2 and M3 and cut spacing on V3 and V4, where the clock
wires on M4 and M5 come down to the packed flops. Gathering had moved the cells of the ``5_1_cts`` detailed placement
by 0.8 um on average against 0.1 um before (record Clock tree of the gated groups), and global route, which counts
tracks per gcell but not pin access, showed no overflow.

Change
------

``flow/cts.tcl`` no longer moves the flops of a gated group: the group's BUFx4f is placed at its centre and the flops
stay where placement put them. Without the gathering, the leaf split that follows the rebuild split 905 of those
leaves (1,252 buffer copies) in a first trial, because a group of the bisection spans up to 97 um (half perimeter).
The split now leaves the gated leaves alone.

We ran the changed clock-tree stage and global route from the same ``4_place.odb`` at 8 threads, in a build folder
of its own. Its gated groups span up to 97.3 um (half perimeter, from the stage's own report). Against the gathered
run at global route, with the same tools as in the record Clock tree and hold fixes together, to global route
(``make hold-classes``, ``make port-skew SKEW_STAGE=6_groute``, the flow's own report after repair) and the pin count
above:

.. code-block:: text

   cts: 320 gated trees rebuilt, 3640 buffers and loads removed, 192 trunk and 1472 leaf buffers, widest group 97.3 um (half perimeter)
   cts: 50 chains of 68 buffers in front of the gates of rebuilt trees, aimed at 437.4 ps (slow), 3 gates later by half a buffer or more
   cts: 52 leaves over 40 um split or moved, 53 buffer copies added
   cts: slow mean 438.5 ps, free flops 3558 from 434.7 to 485.6, gated flops 13663 from 405.6 to 478.0
   hold_classes: 6_groute 3103 hold cells, sram inputs 2114, shift between leaves 72, port registers 810, gated port registers 0, other 107
   port_skew: PASS slow: mean 441.0 ps, worst 46.5 ps off at operand_write_data[28]$_DFF_P_/CLK, 0 of 6726 port registers over 62.5 ps (estimated parasitics)
   port_skew: PASS fast: mean 268.4 ps, worst 40.6 ps off at operand_write_data[17]$_DFF_P_/CLK, 0 of 6726 port registers over 62.5 ps (estimated parasitics)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At ``6_groute``
     - Gathered (run above)
     - Not gathered
   * - Tree buffers and balancing loads
     - 3,165 and 105
     - 3,119 and 105
   * - Chains in front of the rebuilt gates
     - 83 chains, 114 buffers
     - 50 chains, 68 buffers
   * - Hold delay cells
     - 3,099
     - 3,103
   * - Setup at SS after repair
     - +0.9 ps
     - +15.7 ps
   * - Hold at SS / FF after repair
     - -3.1 / -14.5 ps
     - +1.7 / -8.3 ps
   * - Port skew at SS / FF, func (limit 62.5 ps)
     - 44.9 / 39.8 ps
     - 46.5 / 40.6 ps
   * - Pins in a 4 um bin, largest
     - 402
     - 273

Detailed route without the gathering
------------------------------------

We routed that ``6_groute.odb`` (``make route THREADS=8``, pinned to cores 0 to 7, beside the release run's stages
through global route and ``.ci/run``). It took 6,100 s, peak 35.1 GB, and left 25 violations, all but one on M1 to
M3 (end-of-line keep-out, spacing and shorts; one spacing on M6), against 1 in release 1.0.1 and 2,409 with the
gathering:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12 12

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Release 1.0.1
     - 34,317
     - 6,719
     - 5,399
     - 207
     - 11
     - 1
     - 1
   * - Gathered (commit 0d95170)
     - 47,260
     - 19,514
     - 17,246
     - 6,474
     - 4,239
     - 3,265
     - 2,409
   * - Not gathered (commit 926d13f)
     - 34,850
     - 7,391
     - 6,152
     - 399
     - 126
     - 30
     - 25

The ECO stage, whose route cleared release 1.0.1's one violation, has not yet been run on this database. Its
``6_route.odb`` has MD5 ``fd20dc99537c806f7038727bbc0153b0``; the release run will route the same ``6_groute.odb`` at
the same thread count, which gives the first repeat of a detailed route on one database.
