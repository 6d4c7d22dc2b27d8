First clock tree and global route
=================================

The placed database of the older netlist (87,207 cells, WNS -783 ps at SS after placement) was taken
through the clock stage and into global routing, with four threads. Routing did not finish within
the run's time box, so there is no routed database, GDS or sign-off result from it.

Clock tree
----------

The tree was built from LVT buffers (BUFx24 root, BUFx12f elsewhere) with clusters of 16 sinks within
20 um and the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``). The SRAMs were hooked
to the ungated register tree after it was built (see the record on the SRAM clock pins). Setup repair
was kept to a short pass, since the netlist is about 750 ps short of the period. Hold repair took
12,051 buffers in functional mode and 906 more in shift mode, with scan_en freed:

.. code-block:: text

   [INFO RSZ-0046] Found 11986 endpoints with hold violations.
       0 |       0 |       0 |  0 |    +0.0% | -117.621 | -249661.469 | u_range_table.entry_fields[7346]$_DFF_P_/SI
   final |      62 |   12051 |  0 |    +4.1% |  -49.163 |   -7570.529 | fab_own_id[0]$_DFFE_PP_/SI

Nearly every miss was a scan input fed straight from the previous flop of its chain. The chains are
ordered by position, so neighbours sit on different clock-gate branches, and the gated flops spread
from 405 to 535 ps at SS. The shift pass then took the worst miss to +5 ps before legalization.

.. list-table::
   :header-rows: 1

   * - after
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - area (um2)
     - cells
   * - functional pass
     - -745.1
     - -10.7
     - -48.6
     - 31,051
     - 103,516
   * - shift pass (shift constraints)
     - (+2,408.5)
     - +0.0
     - -6.3
     - 31,143
     - 104,422

All figures are from the placement estimate. ``make port-skew SKEW_STAGE=5_cts`` measured the port
registers against the mean arrival (limit 62.5 ps in functional mode):

.. code-block:: text

   port_skew: FAIL slow: mean 459.1 ps, worst 75.5 ps off at u_range_table.entry_fields[7368]$_DFF_P_/CLK, 54 of 16454 port registers over 62.5 ps (estimated parasitics)
   port_skew: PASS fast: mean 286.3 ps, worst 47.0 ps off at u_range_table.entry_fields[7368]$_DFF_P_/CLK, 0 of 16454 port registers over 62.5 ps (estimated parasitics)
   port_skew: PASS slow: mean 472.2 ps, worst 26.6 ps off at u_range_table.wait_ack_q[76]$_SDFF_PN0_/CLK, 0 of 1550 port registers over 500.0 ps (estimated parasitics)

The last line is shift mode. With scan_en held at 1 OpenSTA passes no edge through the clock gates,
so only the 1,550 ungated port registers are seen there.

Global route
------------

A trial on the placed database (before the tree) with the stock flat adjustment of 0.25 ended with no
overflow after its extra passes, in 7.6 minutes on two threads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              887278        275824           31.09%             0 /  0 /  0
   M3             1222511        685930           56.11%             0 /  0 /  0
   M4              988423        145269           14.70%             0 /  0 /  0
   M5             1071577        386891           36.10%             0 /  0 /  0
   M6              929708        189722           20.41%             0 /  0 /  0
   M7              867388        141114           16.27%             0 /  0 /  0

The tall block loads the vertical layers, and M4, M6 and M7 are lightly used. The first route of the
tree took more capacity from M2 and M3 (0.5 and 0.4) and was stopped while still in overflow after
9 extra passes. The second used 0.25 on M2 and M3 and 0.10 to 0.15 above. It ran 30 extra passes
and started over, and the log showed why:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_52_clk

The tree builder gives its trunk nets a double-spacing rule, and the clock is held to M4 and M5. The
router took those rules off one net a round. The route stage now takes them off all 537 clock nets
before global routing, and the same adjustments then routed without overflow in 2.5 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              887391        282546           31.84%             0 /  0 /  0
   M3             1222511        675243           55.23%             0 /  0 /  0
   M4             1100872        148527           13.49%             0 /  0 /  0
   M5             1213912        472885           38.96%             0 /  0 /  0
   M6             1052921        195463           18.56%             0 /  0 /  0
   M7             1131111        165392           14.62%             0 /  0 /  0
   Total          6608718       1940056           29.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1325426 um

Functional timing from the global-route estimate (``reports/groute_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - slow
     - -731.2
     - -33.2
   * - fast
     - -122.5
     - -49.1

The hold misses are those that the clock stage left (-48.6 ps at FF before routing). check_antennas
found nothing, as the technology LEF states no antenna rule. Detailed routing first stopped on a
deprecated option (DRT-0509, ``-bottom_routing_layer``), which is now left to set_routing_layers, and
was running again when the time box ended.

Not reached
-----------

A finished detailed route, router violations, fill on a routed design, GDS, extraction, the hand-off
views on a routed design, port skew from extracted parasitics, DRC, LVS and IR drop. The fill, abstract, netlist and timing-model steps were run once
on the unrouted clock database to find script faults (the filler list needed every flavour, DPL-0050).
