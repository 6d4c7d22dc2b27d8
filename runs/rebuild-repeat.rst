Rebuild repeatability
=====================

Release 1.0 was signed off on a build folder whose stages had been made at three earlier commits. A rebuild of the same
inputs from an empty build folder, on another machine of the same kind at ``THREADS=8`` (commit 2a780fd, whose build
inputs equal a5d5087's), gave another layout. Its ECO added, resized or moved 498 cells against the fifth build's 536,
the three Liberty views differed from the committed ones in 2,915 to 2,977 entries each, and A0's sign-off failed only
its rebuilt check. B0's route then stopped, because its lock file defaulted to a folder outside the checkout and the
build folder (``flock: cannot open lock file``). This record finds the first stage that differs and why.

Files outside the build folder
------------------------------

- B0's route lock (``ROUTE_LOCK`` in ``eco/b0.mk``) now defaults to ``route.lock`` in the build folder. It may still
  name one file that several build folders on a machine share.
- ``scripts/corner_timing.tcl`` wrote its slew report to ``/tmp`` when it was given no report path. The report path
  is now required, and the slew report goes beside it.
- Every Liberty ``glob`` is sorted (``lsort``), because ``glob`` returns directory order, which a new file system may
  change. On this machine the sorted order is the order that was read before. The FF RVT SIMPLE pattern matches two
  names, ``..._211120.lib.gz`` and ``..._250407.lib.gz``, and the first is a symbolic link to the second, so the order
  of the two cannot change a result.

No other path outside the checkout is written or locked. ``constraints/*.sdc`` read sign-off's SDC helpers from the
machine's sign-off installation, and ``eco/cone_patch.py`` writes its miters to the system's temporary folder and
removes them.

Two builds on one machine
-------------------------

We cloned commit e71fe6d, linked ``build`` to a new, empty folder and started ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` at 10:48 UTC. As each stage's database appeared, it was compared with the same stage of the
fifth A0 build, which this machine made on 2026-12-24 with the same stage inputs (content stamps) and thread count:
first the SHA-256 of the ``.odb`` file, then, where those differed, ``make stage-digest`` (the DEF's sections) and the
DEF lines themselves. ``make stage-digest`` fails, as it must, on a database that is missing
(``stage_digest: FAIL ... is missing``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Database
     - Result
   * - ``1_synth``
     - netlist ``d7efad31...``
     - byte-identical
   * - ``2_floorplan``, ``3_pdn``, ``3_scan``
     - ``4a864e3b...``, ``ce38f551...``, ``8a069226...``
     - byte-identical
   * - ``4_gpl``
     - ``2ee5b1d9...``
     - byte-identical (global placement on 8 threads)
   * - ``4_place``
     - ``1ae66f9e...``
     - byte-identical
   * - ``5_1_cts``
     - fifth ``fbded30e...``, rebuild ``50cccbcc...``
     - nets equal; 4 of 86,605 components in another orientation
   * - ``5_cts``, ``6_groute``
     - all different
     - follow from ``5_1_cts``

The four components that differ are the clock tree's delay buffers ``delaybuf_43_clk``, ``delaybuf_44_clk`` and
``delaybuf_45_clk`` (``FN``, ``FS``, ``FN`` in the fifth build, ``N``, ``S``, ``N`` in the rebuild) and the flop
``u_atomic_queue.g_slot[14].fields_q[47]`` (``FS`` against ``S``). Every location is the same, and the nets section
(connectivity) is equal, so the clock tree, ``repair_design``, both timing repairs and ``detailed_placement`` gave the
same result. Only the last step of the session, ``optimize_mirroring``, did not:

.. code-block:: text

   fifth build    [INFO DPL-0020] Mirrored 28106 instances   [INFO DPL-0022] HPWL after  905167.7 u
   rebuild        [INFO DPL-0020] Mirrored 28106 instances   [INFO DPL-0022] HPWL after  905167.3 u

Repeats of one stage
--------------------

Each stage script was run again from the same input database at ``-threads 8`` (on cores 8 to 14, beside the build):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage, input
     - Result
   * - ``flow/cts.tcl`` from ``4_place`` (``1ae66f9e...``), twice with address randomization off (``setarch -R``)
     - the first equals the rebuild's ``5_1_cts``; the second mirrored 28,105 instances and left the flop
       ``g_slot[14].fields_q[47]`` in ``S``, with the same HPWL after (905,167.3 um)
   * - ``flow/cts_shift.tcl`` from the fifth build's ``5_1_cts``
     - nets equal to the fifth build's ``5_cts`` (the shift-mode hold repair repeats); the same flop in another
       orientation, 28,266 instances mirrored against 28,265
   * - ``flow/groute.tcl`` from the fifth build's ``5_cts``
     - byte-identical to the fifth build's ``6_groute`` (``2f4fddae...``)
   * - ``optimize_mirroring`` alone on ``4_place``, three times with and three without address randomization
     - all six equal (3,469 mirrored)

So ``optimize_mirroring`` does not repeat, with or without address randomization, and the cells that it decides
differently are ties: a flip that leaves the half-perimeter of the cell's nets equal, which the command keeps or
leaves depending on the order in which it visits its candidates. In the OpenROAD source that we read, the command
sorts the nets by length, and among nets of equal length the order is not fixed. A changed orientation moves pins, so
every later stage differs.

Fix
---

``flow/mirror.tcl`` replaces ``optimize_mirroring`` in ``flow/place_detail.tcl``, ``flow/cts.tcl`` and
``flow/cts_shift.tcl``. Its ``mirror_cells`` visits the cells in the database's instance order and keeps a flip only
where the half-perimeter of the cell's nets (those of at most 100 pins, supplies left out) gets shorter. After
``detailed_placement`` of the fifth build's ``4_gpl`` it flipped 17,939 cells and shortened the half-perimeter by
4,423.9 um in 35 s, and two runs gave the same orientations. It changes the layout from ``4_place`` on, so release
1.0.1 is a new build.

Repeats with the fix
--------------------

Release 1.0.1's build (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build folder at commit 1e8f175,
started at 12:06 UTC) made ``1_synth`` to ``4_gpl`` byte-identical to the fifth build's, since their inputs did not
change. As each later stage's database appeared, its stage script ran again from the build's own input database at
``-threads 8`` (``/var/cache`` folder of its own, cores 8 to 14, beside the build), and the two ``.odb`` files were
compared:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage, input
     - Build
     - Repeat
     - Result
   * - ``flow/place_detail.tcl`` from ``4_gpl``
     - ``09a690e2...``
     - ``09a690e2...``
     - byte-identical (159 s)
   * - ``flow/cts.tcl`` from ``4_place``
     - ``f263f518...``
     - ``f263f518...``
     - byte-identical (429 s)
   * - ``flow/cts_shift.tcl`` from ``5_1_cts``
     - ``7885c6a8...``
     - ``7885c6a8...``
     - byte-identical (147 s)
   * - ``flow/groute.tcl`` from ``5_cts``
     - ``1bc5123e...``
     - ``1bc5123e...``
     - byte-identical (804 s)
   * - ``flow/eco.tcl`` from ``6_route`` and its extraction, up to ``6_eco_unrouted`` (the repaired and legalized
       database written before the ECO's route; the repeat was stopped there)
     - ``c348806b...``
     - ``c348806b...``
     - byte-identical (781 s)
   * - ``flow/finish.tcl`` from ``6_fix``
     - ``551861f1...``
     - ``551861f1...``
     - byte-identical, and the DEF too (233 s)

``mirror_cells`` flipped 18,296 cells at placement (half-perimeter 4,529.4 um shorter) and 25,032 at the clock tree
stage (8,709.5 um). The placement's worst setup slack on the ideal clock is +2.3 ps (the fifth build: +2.7 ps), and
the clock tree stage split or moved 1,029 leaves (1,028).

What was not tested
-------------------

- The detailed route (``flow/route.tcl``) and the ECO's route were not repeated from one input, because each needs
  about 35 GB and the build ran beside the repeats. The ECO's repeat above started from the build's own routed
  database, so it shows that the ECO's repair repeats, not that the route does.
- The rebuild on the other machine left no databases here, so its first differing stage is not known. Its figures
  differ from the fifth build's from the ECO on, which ``optimize_mirroring`` at the clock tree stage explains.
