Scratch placement: taps in short rows
=====================================

Before the RTL existed the flow ran on a scratch top with the same ports and SRAM masters, 192
gated entries and a random pipeline (47,135 cells, 12,938 flops, 7,303 um2 of cells). It was never
committed and its timing says nothing about the design. The run found two faults in the scripts.

Detailed placement rejected five taps:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (5).
    TAP_TAPCELL_ROW_1485_1_9199
   [ERROR DPL-0033] detailed placement checks failed.

The taps sat in the 3.8 um of rows left between the top of bank group 0 (banks, header store and
atomic fields) and the core edge, which the floorplan had covered with a placement blockage. The
floorplan now removes such rows, taps and all, wherever a gap beside a macro is under 14 um.

Timing repair with ``-repair_tns 100`` spent 13 minutes in its first pass without a result. With
``-repair_tns 0 -max_passes 20`` it took WNS at SS from -1012 ps to -432 ps in a few minutes (46
violating endpoints before, 27 after), so the placement stage keeps the shorter setting.

.. list-table::
   :header-rows: 1

   * - setting
     - WNS (ps)
     - violating endpoints
   * - after repair_design
     - -1012
     - 46
   * - repair_timing, 20 passes, WNS only
     - -432
     - 27

The scratch netlist's worst path is its own head-register loop over 192 entries; the design's path is
reported in its own record.
