First placement of the design
=============================

The first full run took the RTL as it stood (16 files under ``rtl/``, no ``design.json`` yet) through
synthesis, floorplan, grid, scan swap, global and detailed placement.

Synthesis at SS with LVT and RVT gave 81,926 cells: 74,686 logic cells without buffers and ties,
7,227 buffers, 21,306 flops (21,304 DFFHQNx1 and the two port-gate DFFASRHQNx1), 261 clock gates and
the eleven SRAMs. That is 1.6 times the plan's 50,000 and within the specification's size limit. Cell
area was 11,954 um2 against the plan's 7,500, so the core came out at 111.4 by 445.5 um for 52.00%
utilization with 13,855 um2 of SRAM. The scan stage swapped 21,300 flops to SDFH and kept the four
synchronizer stages plain; global placement stitched 16 chains of 1,320 to 1,332 flops.

At SS after placement and repair the worst slack was far off:

.. code-block:: text

   wns max -1102.5
   tns max -2200295.0
   Design area 28396 um^2 57% utilization.

   Startpoint: u_header_store.prefetch_head_q[0]$_SDFF_PN0_
   Endpoint: u_drain.window_q[3][63]$_DFFE_PP_
   ...
   89.25  395.65 v _080497_/Y (BUFx2_ASAP7_75t_SL)
   ...
   65.06 1097.11 v _080507_/Y (BUFx3_ASAP7_75t_L)

Two faults of the flow stood out:

- The worst path crossed eleven BUFx2 in a row that the mapper had strung on one high-fanout select
  (about 800 ps). The floorplan stage now removes the synthesis buffers, and repair rebuilds the trees
  from placed positions.
- scan_en reached 21,561 SE pins with no buffer at all (slew of 236 ns), because the functional SDC
  holds it by case analysis and repair leaves a constant net alone. The placement stages now lift that
  case analysis, so that scan_en gets its tree and shift paths are repaired too; sign-off still holds it
  per mode.

Global placement also became timing-driven. The second run, on the same netlist, took 20 minutes from
floorplan to placement:

.. code-block:: text

   wns max -783.2
   tns max -1298673.4
   Design area 28602 um^2 58% utilization.

   Startpoint: u_header_store.prefetch_head_q[0]$_SDFF_PN0_
   Endpoint: u_drain.window_q[3][24]$_DFFE_PP_
    46.52  273.62 v place21621/Y (BUFx6f_ASAP7_75t_R)
   ...
    55.75  775.28 v place21545/Y (BUFx2_ASAP7_75t_R)
   ...
    20.04 1966.29 ^ _100452_/Y (AO21x1_ASAP7_75t_SL)

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - TNS (ps)
     - cells placed
     - SLVT share
   * - first
     - -1102.5
     - -2,200,295
     - 85,266
     - 2.8%
   * - synthesis buffers removed, scan_en free, timing-driven
     - -783.2
     - -1,298,673
     - 87,207
     - 1.4%

The worst paths now start at ``u_header_store.prefetch_head_q`` and end at ``u_drain.window_q``. The
select fans out over about 550 ps of buffer tree and is followed by some twenty levels of compare and
carry logic, so the path is about 1,970 ps long against 1,184 ps available. Placement cannot close
that; the drain's window update needs restructuring or a pipeline stage in the RTL. The target (within
about 5% of 1,250 ps) is missed by about 720 ps.

What was not run: hold (no clock tree), routing, any check on design.json, which did not exist. The SRAM
timing rests on their typical views with a 10% derate, so the SRAM paths are estimates.
