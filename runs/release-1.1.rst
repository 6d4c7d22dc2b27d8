Release 1.1 run
===============

Release 1.1 is A0 with its excess clock buffers and hold cells taken out, and B0's ECO made again on it, with the RTL
of both revisions unchanged from release 1.0. The run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an
empty build folder at commit 926d13f, the first commit whose flow keeps the gated groups' flops where placement put
them (run record Detailed route of the gathered groups). The first release run, at commit 0d95170, ended in its
detailed route and is described in that record.

Run
---

We cloned commit 926d13f into a fresh working copy, linked its ``build`` to a new, empty folder and started ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` at 02:48:53 UTC on 2026-12-26, pinned to cores 8 to 14. Cores 0 to 7 ran
the detailed route of the same global-route database in another build folder (below), which needs up to 35 GB. The
machine has 47 GB, so two detailed routes cannot run side by side. A watcher script stopped the release run when
its detailed route started, at 03:20:41 UTC, before the route had written anything.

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
     - about 92 s
     - 62,291 cells, 56,623 logic cells without buffers and ties, 11 SRAMs
   * - floorplan, grid, scan
     - 48 s
     - 52.01% utilization; 17,215 flops in 16 chains of 1,075 and 1,076
   * - global placement
     - 431 s
     -
   * - placement
     - 131 s
     - worst setup slack +2.3 ps on the ideal clock; ``1_synth.v`` to ``4_place.odb`` have the MD5 sums of release
       1.0.1's
   * - clock tree, functional session
     - 621 s
     - 320 gated trees rebuilt into 192 trunk and 1,472 leaf buffers, groups up to 97.3 um (half perimeter); 50 chains
       of 68 buffers in front of the gates; 52 builder leaves split (53 copies); 681 builder leaves resized to BUFx4f
   * - clock tree, shift-mode hold session
     - 136 s
     -
   * - global route with repair
     - 443 s
     - worst setup slack +15.7 ps at SS, TNS 0; worst hold slack +1.7 ps at SS and -8.3 ps at FF with the repair
       margins

The databases ``5_1_cts.odb``, ``5_cts.odb`` and ``6_groute.odb`` have the same MD5 sums as those of the build folder
in which the run record Detailed route of the gathered groups measured the ungathered groups. That run's detailed
route, from the same ``6_groute.odb`` at the same 8 threads, is the first of two routes of one database.

Status
------

The run stands stopped before its detailed route, at commit 926d13f. It resumes with the same command in the same
build folder at a commit that changes no stage input, and the content stamps (``sha256sum -c`` of ``stamps/*.sum``)
are checked before it does. The detailed route, the ECO, the views, the project's own checks, B0 and both sign-offs
are still to run.
