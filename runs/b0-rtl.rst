B0 RTL
======

Revision B0 adds the anti-starvation rule to A0 (specification, section B0 anti-starvation rule). Its RTL is the patch
``eco/b0_rtl.patch``, which ``make b0-rtl`` applies to a copy of A0's RTL under ``build/b0/rtl``. This record gives what
the patch costs in synthesis, how A0's bench behaves on it, and what was left unchecked.

Synthesis
---------

Both netlists were made in this build folder by the flow's synthesis script, A0 with ``make synth`` at commit b6c52a9
(the RTL that the README describes) and B0 with ``make b0-synth`` on that RTL with the patch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Logic cells without buffers and ties
     - Flops
   * - A0, ``make synth``
     - 62,291
     - 56,623
     - 17,221
   * - B0, ``make b0-synth``
     - 62,215
     - 56,478
     - 17,232
   * - Difference
     - -76
     - -145
     - +11

The README's 62,280 cells for the same RTL came from an earlier run of the same script. The totals move by about 100 cells
from one run of ABC to the next, so the difference of the totals says nothing about the patch, and B0 even comes out
smaller. The flop count is exact: the ten count flops and ``STATUS.starve``.

To count the patch's own logic we traced the fan-in of the 11 new flops in B0's netlist back to other flops and ports, with
a short script on Yosys' JSON of the netlist that is not part of the repository. The fan-in holds 93 gates, of which 63
also drive A0 logic (mostly the head-hit OR tree and the issue decision). The other 30 serve only the new flops: 6 OA21,
5 AND3, 5 AND2, 4 AOI21, 3 XNOR2, 3 NOR2, 1 NAND2, 1 AO21, 1 OR2 and 1 inverter. The active flag feeds one NAND2 on the
pass enable, and ``STATUS.starve`` one OA222 of the register read select. The new design code changes a constant in the
ID read select. The patch is therefore about 11 flops and 33 gates, before hold buffers and moved cells, against the ECO's
limit of 200.

Netlist names of the new flops, for the ECO and for the ``except`` list of B0's frozen check:

- ``starve_active`` (bit 9 of the count, named after the net it drives)
- ``u_drain.starve_count_q[0]`` to ``u_drain.starve_count_q[8]``
- ``u_cfg.status_starve``

A0's bench on B0
----------------

``signoff run signoff/hekla_aob_b0.toml --only lock,design,bench`` with A0's bench fails all 12 runs at the first ID read
(cycles 16 to 19), as it must, since B0's design code is 0xB0:

::

   fail run/test=config,seed=5: BENCH FAIL cycle 18 (23000): cfg_out_data 000405b0, expected 000805a0 (mask fff007ff), answer for register 0

With a copy of the bench, not committed, that expects 0xB0, 4 runs pass and 8 fail on a STATUS read with bit 3 set
(first in ``ordering`` at cycle 824). The rule is therefore active in ordinary runs, wherever an atomic waits 512 cycles
behind a slow acknowledgment. With bit 3 of STATUS also left out of the compare, all 12 runs pass, with
``beats_per_kcycle`` 1000 and the atomic-mix figure 1000. Every other check of A0's bench, its ordering scoreboard and
the RTL assertions included, sees no difference between A0 and B0 in these runs.

The assertion ``starve_oldest_only`` was seen to fail. In a copy of B0's drain with the pass enable left open and the
oldest position held back while the rule is active, 7 of the 12 runs stop with

::

   %Error: aob_drain.sv:648: Assertion failed in hekla_aob_tb.dut.u_drain.starve_oldest_only: 'assert' failed.

Models
------

``python3 model/aob_ref.py --check --revision B0`` passes, and its self-test fails on a count that does not clear at the
issue and on a rule check that flags nothing. ``make model`` passes every A0 configuration as before, passes
``pipeline_b0`` in 2,862,733 states and 119 s, and ``pipeline_b0_no_gate`` fails with "younger range started while the
anti-starvation rule is active" as it must (chapter Models).

Not checked
-----------

- B0's own bench run (a head atomic held past 512 cycles while younger writes keep arriving) is written as a separate
  bench patch and was not run here.
- Equivalence, the RTL check, the frozen check and the instance goal need the ECO database, which does not exist yet.
  ``--only lock,design`` passes on ``signoff/hekla_aob_b0.toml``.
- The frozen check and the instance goal were tried on a stand-in for the ECO database: a copy of A0's final database
  (the read-only copy of the second build) with one buffer added on ``scan_en`` and one drain flop moved by 0.216 um.
  Clock tree, pins, pin order and outline passed, and the goal read ``eco_instances=2``. The ``except`` entries for the
  new flops then failed as "frozen.except names that match no change", as they must on a database without them. A
  first stand-in with an unconnected buffer counted 0 added cells, so a cell that the ECO places without connecting it
  does not show in the goal.
- Timing of the new paths. The count reads the loop's issue decision, so the ECO must show the loop's slack after it.
