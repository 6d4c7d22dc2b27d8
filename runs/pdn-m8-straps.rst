Power grid: M8 straps over the rows
===================================

The first grid put M1 and M2 rails under the rows, M9 straps joined to the rails by via stacks, and M8
straps across the whole core, all in the core grid. pdngen stopped on every try:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 3.2310) - (34.7220, 4.5990) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The rails reach M9 only through stacks that cross M8. Under an M8 strap the stacks of the other net
have no room, so a band of about 1.4 um of rails around each strap kept no connection at all. Narrowing
the strap to 0.24 um and centring it on a rail of its own net shrank the band but did not remove it.

Fix
---

The core grid keeps rails and M9 straps only. M8 straps moved into the SRAM grid, where they run across
the macros and join the M9 straps. The SRAM M4 supply bars reach M9 through their own stacks. pdngen then
finished with 56 warnings (PDN-0110) on the edge of the 64x256, where an M9 strap meets the first
0.1 um of its VSS bars.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M8 0.48 um straps over the core
     - PDN-0179, 11 channels left
   * - M8 0.24 um straps centred on a rail
     - PDN-0179, 6 channels left
   * - M8 straps over the SRAMs only
     - grid built, 56 vias skipped at one SRAM edge

Not checked yet: IR drop (no routed design), and the DRC deck on the stacks.
