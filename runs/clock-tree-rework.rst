Clock tree rework: hold-register gates, scan order by clock leaf, repair order
=============================================================================

The run recorded in clock-tree-current.rst ended the clock tree at -134.1 ps setup (SS) and put 10,662 hold buffers into
the design. Three causes were read from its reports, and each got its own fix. The runs below were made with
``make cts THREADS=8``, from a fresh synthesis each time.

Hold-register clock gates
-------------------------

The gate of each ingress hold register was enabled by ``to_hold``, which waits for the drain's read decision. The tree
builder places a gate a subtree's depth ahead of its flops, so the enable lost that depth (338.56 ps of setup skew in the
earlier run). Sixteen gates a register, one per 32-bit slice, were tried first (commit b68dc84). Each gate still sat
about 150 ps ahead of the leaves, and placement's repair cloned one of them:

.. code-block:: text

   clone_1_u_ingress.g_group[0].g_slice[0].u_hold_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1310.53 1479.74 -169.21 (VIOLATED)

Hanging the gates on the register tree's leaves, each driving its 33 flops alone, failed too: a slice's flops follow the
SRAM's pin edge, and the gate's net reached a slew of 990 ps and a hold miss of -200 ps at FF. The fix was in the RTL
(commit 905e88e): a hold register now takes every beat of its group, and its contents count only while its valid bit is
set, so the gate is enabled from the input register. The bench and the mutant run gave the same results as before.

Scan order
----------

Chains stitched at placement cross clock leaves at nearly every flop, and shift paths between leaves need hold buffers.
``flow/scan_order.tcl`` now rebuilds the 16 chains from whole leaf nets once the tree is built.

Repair order
------------

Setup repair after the tree was cut short (5 passes), and hold repair was allowed to spend setup slack, which put
190 ps delay cells on the worst setup path. Setup repair now runs in full first, with SLVT allowed, and hold repair may
not break setup.

Results
-------

Figures at the end of ``flow/cts.tcl`` and ``flow/cts_shift.tcl`` with placement parasitics, commit 905e88e RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - clock-tree-current (792e551)
     - sliced gates (b68dc84)
     - clock-tree-rework (905e88e)
   * - Setup at SS after repair
     - -134.1 ps
     - -169.2 ps
     - -13.7 ps (4 endpoints)
   * - Hold at FF, func, after repair
     - -13.1 ps
     - -4.96 ps
     - -21.6 ps (30 endpoints)
   * - Func hold repair, as RSZ-0032 reports it
     - 10,662 in both modes
     - 3,469
     - 160
   * - Shift hold repair, as RSZ-0032 reports it
     - (in the total above)
     - 90
     - 98
   * - HB delay cells in the database after both sessions
     - not counted
     - not counted
     - 4,148 (5_cts), 4,563 after global-route repair
   * - Chain lengths
     - 1,075 to 1,076 (stitched at placement)
     - 1,068 to 1,088
     - 1,070 to 1,083
   * - Mean clock arrival, SS / FF
     - not recorded
     - 386.1 / 239.7 ps
     - 391.5 / 243.0 ps

RSZ-0032 counts far fewer cells than the repair adds: the database of this run holds 4,148 HB cells after the two
sessions where the log reports 258. The first functional hold report had 2,324 endpoints failing, most of them port
inputs of ``tl_dat_data`` into ``u_ingress.input_data_q`` (worst -107.8 ps at FF), whose minimum input delay of 0 counts from
the mean clock arrival while their flops are clocked later. The counts of the two earlier runs come from the log line
only and are not comparable with the database count.

The hold misses left in the functional session are where a port or flop drives a setup-critical path as well as a short
one (``fab_ack_id`` to ``ack_id_q`` and ``ack_hit_q``). Repair that may not spend setup slack refuses them, although the
delay would go on the short branch only. The global-route stage therefore runs a second hold pass that may, then repairs
setup again.

A net named after ``scan_out[0]`` and ``scan_out[1]`` was left off its port by buffer insertion at the output, and the
scan shift simulation failed on the written netlist of this stage. The global-route stage renames such nets before it
writes its database.
