Release 1.0.1 run
=================

Release 1.0.1 is release 1.0 built again from an empty build folder, with the flow's own mirroring in place of
``optimize_mirroring`` (run record Rebuild repeatability), so that every stage of both revisions is made by one run
at one commit. The RTL, constraints and sign-off configuration are those of release 1.0.

Run
---

We cloned commit 1e8f175 into a fresh working copy, linked its ``build`` to a new, empty folder and started ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` at 12:05:56 UTC on 2026-12-25, on the 15-core machine that made the fifth
A0 build. The machine also ran, pinned to cores 8 to 14, the stage repeats of the run record Rebuild repeatability,
``.ci/run`` at commit ba01ab2 and one clock tree trial.

Stages
------

Wall times are the differences of the files' times, or the stage's own time line where the Makefile prints one.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 119 s
     - 62,291 cells, 56,623 logic cells without buffers and ties, 11 SRAMs; netlist equal to the fifth build's
   * - floorplan, grid, scan
     - 69 s
     - 52.01% utilization; 17,215 flops in 16 chains of 1,075 and 1,076; databases equal to the fifth build's
   * - global placement
     - 598 s
     - database equal to the fifth build's
   * - placement
     - 182 s
     - ``mirror_cells`` flipped 18,296 cells; worst setup slack +2.3 ps on the ideal clock (the fifth build: +2.7 ps)
   * - clock tree, functional session
     - 481 s
     - 1,029 leaves split or moved; ``mirror_cells`` flipped 25,032 cells
   * - clock tree, shift-mode hold session
     - 166 s
     -
   * - global route with repair
     - 519 s
     - worst setup slack -22.6 ps at SS and TNS -31.9 ps, on 2 endpoints, with the SRAM clock pins' setup uncertainty
       lost (the fifth build: +11.8 ps); worst hold slack -4.3 ps at SS and -34.1 ps at FF with the repair margins
   * - detailed route
     - 7,385 s
     - 1 router violation and 0 antenna violations after six iterations (the fifth build: 6,569 s, 2 violations)
   * - ECO repair, to ``6_eco_unrouted``
     - about 780 s
     - extracted timing before repair: setup -98.0 ps on 83 endpoints, hold -24.4 ps on 52; after setup repair +20.2 ps,
       after hold repair +10.0 ps, shift mode +10.0 ps after its hold repair; 616 cells added, resized or moved and
       1,229 changed nets to route (the fifth build: -57.0 ps on 55 endpoints before repair, 536 cells)
   * - ECO route, extraction and six timing sessions
     - about 2,400 s
     - 0 router and 0 antenna violations
   * - ``6_fix``
     - 184 s
     - nothing to route again (0 violations in ``6_eco``)
   * - finish, GDS
     - 256 s, 23 s
     -
   * - views (netlist and LEF, SPEF, Liberty at SS, TT, FF)
     - 38 s, 76 s, 119 s, 112 s, 102 s
     - written to ``build/flow/handoff``

``corner_timing`` on the final database (extracted, one session a mode and corner, from the ``6_fix`` round):

.. code-block:: text

   corner_timing: func SS setup wns 0.0 ps worst 16.3 ps tns 0.0 ps failing 0
   corner_timing: func SS hold wns 0.0 ps worst 13.9 ps tns 0.0 ps failing 0
   corner_timing: func FF hold wns 0.0 ps worst 8.6 ps tns 0.0 ps failing 0
   corner_timing: func TT setup wns 0.0 ps worst 190.1 ps tns 0.0 ps failing 0
   corner_timing: func TT hold wns 0.0 ps worst 12.9 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS hold wns 0.0 ps worst 11.2 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF hold wns 0.0 ps worst 8.1 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) TT hold wns 0.0 ps worst 12.9 ps tns 0.0 ps failing 0

No slew pin is over its limit at any mode and corner. ``scripts/stage_figures.tcl`` on ``6_final.odb``: 79,852 cells,
14,204 um2 of cells, 8,065 hold cells, 5,232 clock buffers, 1,512 port buffers, 2,076 cells in the ``scan_en`` tree and
356 SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A0, ``corner_timing`` after ``6_fix``
     - Fifth build (release 1.0)
     - Release 1.0.1 build
   * - Setup, func SS / TT / FF
     - +8.7 / +189.8 / +224.2 ps
     - +16.3 / +190.1 / +224.5 ps
   * - Hold, func SS / FF / TT
     - +8.1 / +9.1 / +12.0 ps
     - +13.9 / +8.6 / +12.9 ps
   * - Hold, shift SS / FF / TT
     - +5.0 / +9.1 / +11.4 ps
     - +11.2 / +8.1 / +12.9 ps
   * - ECO cells added, resized or moved
     - 536
     - 616
   * - Routed cells
     - 79,602
     - 79,852
   * - Hold cells, clock buffers
     - 7,822, 5,234
     - 8,065, 5,232

Both columns come from the same scripts on each build's final database. On the fifth build the functional figures at
SS, FF hold and TT hold equal sign-off's; sign-off read +8.1 ps and +12.0 ps for the shift-mode hold at SS and TT, and
+216.6 ps and +317.3 ps for setup at TT and FF, so those figures are not sign-off's.

State at the session's end
--------------------------

At 16:15 UTC the run had built A0 through its views and begun the project's own checks. We stopped it at 16:18 UTC,
in its first check (``check-placed``) and before any stage of B0, so that the session's end could not cut a stage's
database short. B0's ECO and both sign-off runs have not run, and nothing is signed off yet. Every content stamp of
the build folder matches commit 08fd0f6 as well (``sha256sum -c`` of ``stamps/*.sum``). The build folder
keeps every finished stage. The run resumes from them with a fresh clone of commit 1e8f175 (or of a later commit
that changes no stage input, since every stage is judged by its content stamps) whose ``build`` is linked to the same
folder. A0's views from this build are not committed yet. The views in ``handoff/`` are release 1.0's, so A0's
rebuilt check will fail until they are replaced by this build's, in a commit that changes no stage input, before
A0's sign-off runs. B0's views in ``handoff/b0/`` need the same after B0's ECO.
