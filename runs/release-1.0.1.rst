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
