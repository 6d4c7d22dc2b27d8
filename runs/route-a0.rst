Routing of the A0 netlist
========================

The clock-tree database of the rework (commit 905e88e RTL) was taken through global routing with its own repair
(``flow/groute.tcl``) and then detailed routing (``flow/route.tcl``), all at 8 or 9 threads.

Global route
------------

Global routing cleared overflow after four extra iterations, at 32.2% of the capacity of M2 to M7
(``[INFO GRT-0096]``, 1,249,585 um). The repair that follows it, with the global routes' parasitics, moved the figures as
below. The repaired nets were then routed again incrementally and the cells legalized, which gave back part of the gain.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Before repair
     - -83.3 ps
     - -38.8 ps
     - -39.2 ps
   * - After repair (as the repair reports it)
     - +0.5 ps
     - 
     - +2.0 ps
   * - After the incremental route and legalization
     - -21.2 ps, TNS -88.5 ps
     - -3.5 ps
     - -15.8 ps

Detailed route
--------------

The first detailed route (9 threads) reached 39 violations after its sixth iteration and then started the stubborn-tile
iteration, in which the router grew from 30 to over 47 GB in about two minutes and was stopped by the kernel:

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 50% with 39 violations.
       elapsed time = 00:02:37, memory = 42161.46 (MB).
   [ 6385.088778] oom_reaper: reaped process 31651 (openroad.bin), now anon-rss:0kB, file-rss:108kB, shmem-rss:0kB

A second run at 6 threads took the same course (30.5 GB at the start of that iteration, 40.7 GB two minutes later, then
stopped). The iterations before it stay near 31 to 33 GB at either thread count, so the growth is not per thread. The
router now ends after its sixth iteration (``-droute_end_iter 6``) and the violations left are reported as they are.
The cause of the growth was not found.

The third run (8 threads, commit cbe7e79 flow) ended after the sixth iteration in 3,309 s for the stage, with no
antenna violation and 39 router violations, all ``Metal Spacing`` on M3 between a signal wire and VSS:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:net5240 net:VSS
   	bbox = (25.2360, 335.8970) - (25.2540, 335.9110) on Layer M3

They lie at x = 14.7 and 25.2 to 25.6 um, beside the VSS stacks from M2 to the M9 straps in the west band.
