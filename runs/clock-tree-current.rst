Clock tree and global route of the timing-closed netlist
========================================================

``make final`` (THREADS=6) was started on the placed database of commit 792e551 (WNS -2.8 ps at SS after placement).
The clock tree and both hold-repair sessions finished, and global routing ended without overflow. Detailed routing was still
running when this record was written, so there are no routed figures yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - After placement
     - -2.8
     - not measured
     -
   * - After the tree, setup repair and func hold repair
     - -134.1
     - -13.1
     - 10,662 hold buffers
   * - Global route
     - not reported
     - -29.4
     - overflow 0, 29.9% of capacity, 1,174,318 um

Two causes are visible in the reports. The clock gates of the ingress hold registers sit near the root, so their enable
check sees the full insertion delay of the flops that drive it:

.. code-block:: text

   469.98 source latency u_order_check.completion_age_q[0]$_SDFFE_PP0P_/CLK ^
  -169.42 target latency u_ingress.g_group[0].u_hold_gate.u_icg/CLK ^
   338.56 setup skew

and hold repair put slow hold buffers on setup-critical paths (``hold22955`` is an HB4xp67 of 190 ps on the worst setup path
after the tree). The next run should give those two gates their clock from a later point of the tree (or clone them per
bank), keep hold repair off paths without setup margin, and order the scan chains by clock-gate branch, which the previous
clock-tree record found to cause most of the hold buffers.
