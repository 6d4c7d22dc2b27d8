Power grid rework
=================

The A0 sign-off run (runs/signoff-a0.rst) read a static drop of 234.9% on VSS and 209.6% on VDD, worst at the south end of
the channel. The A0 grid had rails on M1 and M2, 0.48 um M9 straps every 10.8 um for each rail, and M8 straps over the SRAMs
only. Two of the four landing columns (VSS at x = 46.98 um, VDD at x = 73.98 um) sat over a bank column, where an M9 strap
meets no rail for 336 um. The rows of the west band, the channel and the east band were therefore fed through long, thin M9
straps and a few rows above the columns. M9 reads 0.401 ohm a square in the drop analysis, so a 0.48 um strap has 0.84 ohm
per um.

Cause of the missing M8 over the rows
-------------------------------------

pdngen removes a via stack whenever its area meets a shape on one of the stack's intermediate layers, of either net, with
its obstruction margin. With M8 straps in the grid, every rail stack within about half a micron of an M8 strap was removed
(``Removing 4792 vias due to obstructions`` with 0.36 um straps at a 2.16 um pitch), which left whole bands of rails
unconnected (PDN-0178, then PDN-0179). The strap width did not matter: 0.12 um straps gave the same bands.

Fix
---

- pdngen builds the rails, the M9 straps and the stacks only. flow/pdn.tcl then draws the M8 straps itself: 0.36 um wide,
  each centred over a rail of its own net, VDD and VSS 0.81 um apart, a pair every 1.62 um, across the whole core. Over the
  rows they clear the other net's stack pads on the rails beside them by 70 nm. Over the SRAMs they cross the supply bars at
  any offset, so the other net's bar stacks that they would touch are removed (17,720 boxes of vias and pads in the second A0
  flow run); every bar keeps the stacks at its other straps. A strap crossing that no stack serves gets an 11 by 3 V8
  array (1,383 arrays).
- M9 straps are 1.2 um wide every 2.7 um, alternating VDD and VSS, with centres 2.07 um past a multiple of 2.7 um, where no
  strap straddles an SRAM edge (a 1.2 um strap on the A0 offset straddled the left edge of bank column 1 and lost its bar
  stacks there, PDN-0195).
- Stacks are two cuts wide at a 114 nm cut pitch. V6 then keeps its 45 nm spacing (17,246 V6.S.1-2-3 markers on A0) and V8
  its 57 nm. Two cuts leave less of each strap's width blocked on M3, M5 and M7 than A0's full-width stacks (about 8.7% of
  the vertical tracks against 9.7%).
- The bumps follow the chip's pattern (50 um for each rail, VSS 25 um from VDD), placed with three VDD columns at
  x = 5, 55 and 105 um and two VSS columns at x = 30 and 80 um. Each 16 um pad feeds every strap of its rail under it, at
  points 4 um apart (scripts/landing_points.tcl, 468 points in signoff/hekla_aob.toml).
- Stacked SRAMs are 0.96 um apart, for the lowest read pin of the upper bank, which the router could not reach cleanly
  where two banks abutted (8 M4 spacing markers on A0).

Estimates before the routed run
-------------------------------

The candidates were compared with OpenROAD's analyze_power_grid on the A0 routed database with its grid replaced, the
instance powers of the A0 sign-off run's workload, and the layer and via resistances that the sign-off drop check sets
(M9 0.401 ohm a square, V2 17.2 ohm a cut). These are our own estimates for choosing the grid, from a script that is not
part of the flow. The sign-off figure is the one that counts.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD worst
     - VSS worst
   * - M9 1.2 um every 10.8 um a rail, M8 0.36 um every 2.16 um, 4-cut stacks
     - one point for each bump, A0 columns moved onto the straps
     - 48.2 mV
     - 30.2 mV
   * - same
     - every strap under a 16 um pad, 5 points
     - 33.9 mV
     - 17.3 mV
   * - M9 1.6 um every 10.8 um, M8 every 1.62 um
     - same
     - 30.7 mV
     - 14.9 mV
   * - M9 1.2 um every 5.4 um a rail, M8 every 1.62 um, 2-cut stacks
     - same
     - 20.2 mV
     - 16.5 mV
   * - same, 4-cut stacks
     - same
     - 18.6 mV
     - 14.9 mV
   * - 2-cut stacks (chosen)
     - three VDD and two VSS bump columns
     - 15.4 mV (2.2%)
     - 16.9 mV (2.4%)
   * - 4-cut stacks
     - same
     - 14.5 mV
     - 15.2 mV

The worst points of the last rows are the clock tree's root and trunk buffers in the channel, where the regional drop from
the bumps is highest. The 4-cut stacks gained under 2 mV, so the narrower stacks were kept for routing.

The header-store change then made the core 106.16 x 424.71 um, which moved bank column 1's east edge to x = 90.70 um, under
the VSS strap at 91.17 um. That strap lies over the SRAM and its keep-out only, so it serves the SRAM's bars and no rail
(pdngen gave no warning there). The landing points were generated again for the taller core.

Not checked here: the deck's rules on the drawn M8 straps and V8 arrays, and the drop on the new placement, which the next
sign-off run measures.
