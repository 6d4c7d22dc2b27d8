First full sign-off run of A0
============================

``signoff run signoff/hekla_aob.toml -j 8 --record`` was run once on the database that ``make final`` built (flow of
commit 4d99a0c, RTL of commit 905e88e). It took 1,570 s. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL hekla_aob (not signed off): 18 passed; failed: gatesim, structure, crossings, routing, lvs;
   open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failures and what followed
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Seen
     - Since
   * - gatesim
     - Every run failed in cycle 0 from random starts: ``cfg_out_valid high while cfg_rst_n is low``. The port-enable
       flop's clear is low from time 0, and the gate-level model takes it only at an event.
     - The bench judges reset-held outputs from the first edge on. ``--only bench,gatesim``: 24 of 24 pass.
   * - structure
     - ``fab_req_hdr[127:123]`` are constant outputs.
     - Listed under ``[[allow]]``, since the interface reserves them as 0. ``--only structure``: 7 of 7 pass.
   * - crossings
     - The port-enable flops, cleared by the raw resets, were read as a synchronizer's first stage feeding outputs.
     - Listed as a crossing of scheme ``other`` with the reason (D is the synchronized reset, still 0 at the release).
       ``--only crossings``: 5 of 5 pass, that entry printed as not verified.
   * - lvs
     - Only the stale pending row failed. Every pin and port is on its net.
     - Row removed.
   * - routing
     - 31 M3 spacing violations between signals and the VSS stacks, 8 on M4 at abutting banks' ``rdata[0]`` pins.
     - Pending. The router is stopped after its sixth iteration (runs/route-a0.rst).

Open items
----------

Worst setup path at SS, from the flow's own report on the final database (``reports/final_func.rpt``):

.. code-block:: text

   Startpoint: u_range_table.ack_hit_q$_SDFF_PN0_
   Endpoint: record_data[26]$_SDFF_PP1_
     79.58  864.92 v place13928/Y (BUFx5_ASAP7_75t_R)
    127.76  992.68 v place13927/Y (BUFx2_ASAP7_75t_R)
    117.24 1109.92 v place13926/Y (BUFx3_ASAP7_75t_R)
    ...
    102.65 1576.91 v _97116_/Y (OR5x1_ASAP7_75t_L)
            -57.37   slack (VIOLATED)

A chain of weak placement buffers carries ``ack_hit_q`` across the table. The same report gives the drain's
output-buffer gates 316.71 ps of setup skew (``u_drain.g_out[0].u_gate.u_icg/CLK`` at 179.08 ps, ``meta_valid_q`` at
457.80 ps).

.. code-block:: text

   fail rule/V6.S.1-2-3: 17246 of 'Min. spacing between V6 : 45nm' at (14.75, 295.92) in hekla_aob ...
   note: 109230 markers lie in 19 rules that stock blocks break too, and are not judged
   fail drop/VSS: 234.88 % (at most 3), 1.64e+03 mV at _58370_ (72.063, 4.32)
   error drop/VDD: power.sources: ['M9', 19.98, 425.0] lies on no wire of VDD

The DRC deck ran on 95 of the die's 473 windows, as the command samples them. Global routing before the repair used
32.2% of M2 to M7, M3 most at 58.4%, with no overflow.

Not run again after the fixes: the whole command. The drop check was run again alone with the VDD landing points
moved onto the straps (``--only ir``, 820 s):

.. code-block:: text

   fail drop/VSS: 234.88 % (at most 3), 1.64e+03 mV at _58370_ (72.063, 4.32)
   fail drop/VDD: 209.58 % (at most 3), 1.47e+03 mV at _58285_ (72.009, 14.85)

Both rails are worst at the same place, near the south end of the channel beside the second bank column, so the grid
there is the first suspect. It was not looked into further.
