B0 bench
========

B0's bench is A0's bench with ``eco/b0_tb.patch`` applied by ``make b0-rtl`` (chapter Verification, section Revision
B0). It keeps A0's twelve runs and plusargs. The anti-starvation phase is part of the ``atomics`` run
(``+test=atomics +seed=4``), which grows from 6,662 to 12,367 cycles. This record gives the runs on B0's RTL, the bench
on bad inputs, the mutants, and what was left open. All runs were made in this branch's build folder with 4 threads.

B0's RTL as committed fails
---------------------------

``eco/b0_rtl.patch`` as committed (commit 7220153, unchanged up to b81934e) increments the wait count with

::

   starve_count_q <= starve_count_q + 10'(~starve_count_q[9]);

A size cast gives its operand the cast's width before the operator is applied, so ``~`` acts on a 10-bit 0 and the
increment is 1023, not 1. The count goes from 0 to 1023 in the first held cycle, bit 9 is set at once, and from there the
count steps down by 2 and back, so the rule turns on and off within a few cycles of any hold. A debug copy of the bench
(not committed) that printed ``starve_active`` showed it rising in ``ordering`` at cycle 167 with the count at 1023 and
a head that had waited one cycle. ``STATUS.starve`` is then set by short waits, and the bench fails 7 of the 12 runs on
its first STATUS read after such a wait:

::

   signoff run signoff/hekla_aob_b0.toml -j 4 --only design,bench,coverage --out build/signoff/b0-bench
   FAIL  bench        8 of 15 items passed, 42 s
   run/test=ordering,seed=3 fail BENCH FAIL cycle 824 (1031000): STATUS.starve reads 1, expected 0: since it was last
     cleared no head atomic was held 512 cycles

The same count error makes the record b0-rtl find the rule active in 8 ordinary runs of A0's bench. With the count
corrected, the rule is active in ``config``, ``reset_cfg``, ``soak`` and in the ``atomics`` burst without ownership
(254 cycles there, behind the stalled requests), and never in ``ordering``.

The fix is one line in the patch, for the RTL's owner:

::

   starve_count_q <= starve_count_q + {9'd0, ~starve_count_q[9]};

Every other result in this record is on a copy made by ``make b0-rtl B0=build/b0fix`` with that line changed by hand
after the patch. That copy is not part of the repository, and the results must be repeated once the patch is fixed.

Runs on B0's RTL
----------------

::

   signoff run signoff/hekla_aob_b0.toml -j 4 -D b0=build/b0fix --only design,bench,coverage --out build/signoff/b0fix-bench
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 39 s
   figures: bench_beats_per_kcycle=1000 bench_cycles=10038 bench_atomic_mix_beats_per_kcycle=1000
            bench_starve_beats_per_kcycle=1000 bench_single_beat_beats_per_kcycle=1000

The whole call took 40 s, most of it in Verilator's build. The twelve runs simulate for 2.3 s together (sign-off's
``rtl_simulation_s``). A0's bench on A0 gave 2.4 s earlier in the session, and an earlier B0 call under a heavier load of
the machine 4.2 s, so the added 5,705 cycles of the ``atomics`` run are within the spread of the machine.

.. list-table:: Runs of A0's bench on A0 and of B0's bench on B0
   :header-rows: 1
   :widths: 24 14 14 18 30

   * - Run
     - A0 cycles
     - B0 cycles
     - Figure (both)
     - Heads held 512 cycles or more on B0 (longest)
   * - ``workload`` seed 5
     - 10,038
     - 10,038
     - 1000
     - 0
   * - ``atomic_mix`` seed 2
     - 10,471
     - 10,471
     - 1000
     - 0
   * - ``ordering`` seed 3
     - 5,527
     - 5,527
     -
     - 0
   * - ``atomics`` seed 4
     - 6,662
     - 12,367
     - ``starve_beats_per_kcycle`` 1000 (B0)
     - 3 (1,603), 2 undecided
   * - ``acks`` seed 6
     - 3,729
     - 3,729
     -
     - 0
   * - ``single_beat`` seed 7
     - 1,765
     - 1,765
     - 1000
     - 0
   * - ``config`` seed 5
     - 13,498
     - 13,498
     -
     - 3 (745)
   * - ``reset_data`` seed 2
     - 5,116
     - 5,116
     -
     - 0
   * - ``reset_cfg`` seed 3
     - 5,107
     - 5,107
     -
     - 1 (619)
   * - ``reset_both`` seed 6
     - 11,862
     - 11,862
     -
     - 0
   * - ``workload`` seed 9
     - 10,531
     - 10,531
     - 1000
     - 0
   * - ``soak`` seed 10
     - 17,441
     - 17,441
     -
     - 4 (715)

Apart from the new lines of the ``atomics`` run and the anti-starvation summary, the logs of the eleven other runs are
equal line for line on A0 and B0. The two undecided heads are in the ``atomics`` burst with ownership held back, where
each request waits in the skid register behind a stalled one.

The anti-starvation phase of the ``atomics`` run printed:

::

   INFO anti-starvation: atomic #316 held 1503 cycles, issued 2 cycles after the acknowledgment, 154 write starts judged while the rule was active
   INFO anti-starvation: atomic #668 sent in cycle 8244 while atomic #670 was held 1603 cycles, atomic #672 then held 352
   INFO anti-starvation: atomic #1072 held 511 cycles, STATUS.starve 0
   INFO anti-starvation: atomic #1074 held 512 cycles, STATUS.starve 1
   INFO anti-starvation: while the rule was active ingress moved 1558 of 1558, egress 1570 of 1570
   FIGURE starve_beats_per_kcycle 1000

So the count reached 512 (``STATUS.starve`` read 1 after the waits of 1,503 and 512 cycles), turned the rule on at
exactly 512 cycles of wait and not at 511, and cleared when the head issued (the next head, held 352 cycles after a clear
of STATUS, left it at 0). While the rule was on, 338 write starts in the run were judged by O11, every one the oldest
unstarted write, and no write was held back.

Coverage
--------

Sign-off's coverage over the twelve runs on B0 reached 98.3% of lines (713 of 725) and 98.0% of branches (291 of 297).
The points missed are A0's six branches of the drain's passing logic. The count's lines are covered, but the check counts
lines and branches, and the saturation at 512 is an expression inside one branch, so the coverage figure cannot show the
count reaching 512. The phase's ``STATUS.starve`` reads above are the coverage of the count.

Bounds on the wait
------------------

The bench reckons each head's wait from the ports. A debug copy (not committed) read the RTL's head register and issue
signal in each cycle and compared the true wait with the bench's bounds at each ownership request. Over the twelve runs,
1,249 atomics were compared, the bounds were exact for 1,003, and no true wait lay outside its bounds.

Ports on A0 and B0
------------------

A second debug copy of B0's bench that leaves the design code and ``STATUS.starve`` out of its compares ran all twelve
runs with ``+trace_from=0 +trace_to=1000000`` on A0's RTL and on B0's. The traces (every cycle's handshakes on
``tl_hdr``, ``tl_dat``, ``fab_req``, ``fab_own`` and ``fab_ack``, with the request's op, id, sequence and last, and the
ownership slot) are equal cycle for cycle over the 107,464 traced cycles. The rule is active in 3,337 of them on B0
(counted by the debug copy above), 2,339 in ``atomics``, 483 in ``config``, 407 in ``soak`` and 108 in ``reset_cfg``.

Bad inputs
----------

::

   make test-b0-bench B0=build/b0fix THREADS=4          3 min 17 s
   b0_bench_bad: the atomics run passes on B0's RTL as built
   b0_bench_bad: threshold caught: BENCH FAIL cycle 7305 (9132000): STATUS.starve reads 0, expected 1: since it was last cleared a head atomic was held past 512 cycles
   b0_bench_bad: no_clear caught: BENCH FAIL cycle 4972 (6216000): STATUS.starve reads 1, expected 0: since it was last cleared no head atomic was held 512 cycles
   b0_bench_bad: pass caught: BENCH FAIL cycle 5522 (6903000): write #396 starts ahead of write #395 while the anti-starvation rule is active (O11, atomic #316 head from cycle 4979 to 4979)
   b0_bench_bad: pause caught: BENCH FAIL cycle 8110 (10138000): only 0 writes started while the rule was active, with writes arriving throughout

On the copy from the committed patch the same target stops at its first step, as it must:

::

   make test-b0-bench THREADS=4                         49 s
   b0_bench_bad: FAIL the atomics run fails on B0's RTL as built: BENCH FAIL cycle 9305 (11632000): STATUS.starve reads 1, expected 0: since it was last cleared no head atomic was held 512 cycles

The committed count error is a fifth bad input, caught in 7 runs as shown above.

Mutants
-------

::

   signoff run signoff/hekla_aob_b0.toml -j 4 -D b0=build/b0fix --only mutants --out build/signoff/b0fix-mutants    332 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The draw is A0's apart from one mutant in the new count (``starve_count_q[9]`` inverted in the increment), which
``reset_cfg`` catches on its STATUS read. The four survivors are those that the verification chapter argues equivalent
on A0 (``complete`` bit 9, ``valid_filled[3]`` in ``fit_kept``, ``low_half_q`` bit 5, the atomic capture condition).

A second draw (``--seed 2``) fails the bar on B0 and on A0 alike, so the weakness is A0's bench, which B0's inherits:

::

   signoff run signoff/hekla_aob_b0.toml -j 4 -D b0=build/b0fix --only mutants --seed 2    394 s
   all fail 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   signoff run signoff/hekla_aob.toml -j 4 --only mutants --seed 2                          405 s
   all fail 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The draws are the same. B0's bench also catches control mutant 106 (``store_drained & ~landing_q`` stuck at 0 in the
header store's ``path_empty``), in the anti-starvation phase. The survivors on both are listed below and have no better
test yet. None of them lies in B0's new logic.

- In the drain's passing logic, which by the verification chapter's argument no input reaches: ``overlap_older[1]``
  inverted in ``start_ok``, and bit 0 of a window index in ``complete``.
- In the range table: bit 6 of ``atomic_seq - epoch`` inverted, and the same bit stuck at 1, in ``hit_candidate``, and
  ``valid_q[entry] & ~free_now[entry]`` stuck at 0 in ``completion_candidate``. We have not yet worked out why no run
  sees them.
- The clock pin of entry 34's clock gate inverted, the gate enable of entry 114 stuck at 0, and ``load_valid`` stuck at 1
  in the gate enable of entry 91.
- The write enable of the atomic header rows' SRAM stuck at 1, ``ring_full_next`` stuck at 0 in ``tl_dat_ready``, and
  the reset of the drain's ``meta_valid_q`` lost.

Not checked
-----------

- Everything above except the first section ran on B0's RTL with the count corrected by hand, not on the committed patch.
- The pass-enable gate. No input makes the drain pass, and a copy with ``pass_enable`` tied to ``ooo_enable`` passed
  all twelve runs (Verilator, this branch's bench), the assertion ``starve_oldest_only`` included. Only the drain pass
  proof covers the gate.
- Gate-level runs of B0's bench (sign-off's gatesim) were not made. B0 has no final netlist yet.
- The patched bench was not run on A0's RTL. It expects design code 0xB0 and would fail at the first ID read.
