Drain pass proof
================

No bench run reaches the drain's passing branch, and the chapter Verification argued by induction that no input
can. We turned that argument into a formal proof on the frozen A0 RTL. It passes: after a reset the drain never
starts a range other than the oldest one, for any input sequence and any ``CTRL``. The proof is described in the
chapter Verification, section Drain pass proof. This record gives the runs.

Runs
----

All runs used Yosys 0.69 with ``read_slang``, SymbiYosys 0.68 and Yices 2.7.0, on the RTL of the branch's first proof
commit (the RTL is that of the A0 freeze with commit 7043346, unchanged).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Command
     - Status
     - Wall time
     - Result lines
   * - ``make prove-drain``, task ``proof``
     - PASS
     - 32 s
     - ``Temporal induction successful``, ``successful proof by k-induction``, ``DONE (PASS, rc=0)``
   * - ``make prove-drain``, task ``cover``
     - PASS
     - 4 s
     - all four covers reached, at steps 6 to 8
   * - ``make test-prove-drain``, task ``broken``
     - FAIL, as required
     - 10 s
     - ``failed assertion drain_pass.one_hold ... step 8``, with ``hold_at_frontier_odd`` and ``hold_other_group``
   * - ``make test-prove-drain``, task ``broken_pass``
     - FAIL, as required
     - 5 s
     - ``failed assertion drain_pass.no_pass ... step 10``
   * - Task ``proof`` on a copy with mutant 6 (``complete``, bit 9 of the slot distance)
     - PASS
     - 56 s
     - ``successful proof by k-induction``
   * - Task ``proof`` on a copy with mutant 19 (``valid_filled[3]`` in ``fit_kept``)
     - PASS
     - 105 s
     - ``successful proof by k-induction``

The whole ``make prove-drain`` took 37 s and ``make test-prove-drain`` 15 s. The target also failed, as it must, when
three invariants (``written_adjacent``, ``accepted_in_flight``, ``hold_at_frontier``) were left out of a local copy:
the induction ended UNKNOWN after 3 s and the target stopped with ``prove-drain: FAIL, task proof must end PASS``.
Leaving out only ``hold_other_group`` still proved, because the induction at depth 2 derives it from the others. We
kept it, since it states the reason for the property.

What was assumed
----------------

No input is assumed. Every port of ``hekla_aob`` is free in every cycle, including ``scan_en``, both resets and
sequences that break the chapter Interface. The abstractions only add behaviour:

- The header store, range table, atomic queue, order check, configuration registers and the data buffer's read data
  are cut at their outputs into the ingress and the drain, which then take any value in each cycle (22 nets).
- The SRAMs and the kit's clock gate are read as black boxes, and the script fails if one is left in the model after
  the cut, so no gated flop takes part.
- The RTL's own assertions are removed from the model, because they also fire before the first reset.
- The checks start at the edge after the first low cycle of the synchronized ``rst_n``, and the state before it is
  arbitrary.

The mutant runs used copies of the RTL in the build folder, with ``aob_drain.sv`` edited at the mutated line and the
same command (``PROOF_RTL=<copy> sby --prefix <dir> formal/drain_pass.sby proof``).

Size of the passing logic
-------------------------

We synthesized the block with the project's synthesis script (``flow/synth.tcl``, ``BUILD_DIR`` in the build folder)
twice: once on the RTL as is, and once on a scratch copy in which ``start_ok`` of window positions 1 to 3 is tied to
0. Synthesis then removes what only served the pass: the pass count and fit registers, the passed marks, the overlap
compare, the completeness test and the window fields that only these read. All 132 flops removed are in the drain
(pass count 8, pass fit 3, window and fill fields 121). ``CTRL.ooo_enable`` and ``CTRL.pass_limit`` stay, because the
ring reads them back. The counts are taken from the cells of ``synth_stat.txt`` as ``make synth`` counts them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Flops
     - Cell area (um2)
   * - RTL as is
     - 62,291
     - 17,221
     - 23,150.1
   * - Start of younger positions tied to 0
     - 60,521
     - 17,089
     - 22,960.4
   * - Passing logic
     - 1,770
     - 132
     - 189.6

The cell area includes the SRAMs, which are equal in both. The as-is count differs from the 62,280 of the sign-off
synthesis by 11 cells. We did not look for the cause, and the difference does not change the size of the passing
logic. The cells are counted after synthesis only, without hold or timing repair.

What was not run
----------------

- An ``abc pdr`` run of ``no_pass`` alone, without the invariants, was started as a second, independent check. It
  ended TIMEOUT at its 900 s limit in frame 19 without a result, so it confirms nothing.
- The proof was not run on the units it cuts, and it does not check the mutants that lie outside the passing logic
  (``low_half_q``, the atomic capture and ``window_filled[130]``). Their arguments in the chapter Verification do not
  rest on the pass and are unchanged.
- ``make prove-drain`` is not part of ``make ci``.
