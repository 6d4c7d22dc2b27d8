Post-route timing ECO of A0
===========================

The routed A0 database (``6_route.odb``, flow of commit cbe7e79, RTL of commit 905e88e) missed setup at SS, hold at FF
and TT, and the slew limit. ``flow/eco.tcl`` repairs it on its extracted wires and routes what it changed, as the stage
``make eco`` (``6_eco.odb``), which ``make final`` now reads. All figures below are from our own OpenROAD sessions on
extracted parasitics, one session for each mode and corner (``scripts/corner_timing.tcl``).

Cause
-----

The worst setup path runs from ``u_range_table.ack_hit_q`` to ``record_data[26]`` through a chain of weak placement
buffers (``place13928`` to ``place13926``, BUFx2 to BUFx5) that carries the hit across the table. Global-route repair
had closed it to -21.2 ps, and the detailed wires took 36 ps more.

The worst hold paths end at the bank SRAMs' ``wd_in`` pins, which need 50 ps of hold. The SRAM clock pins hang on a
leaf of the register tree about 90 ps later than the launching flop (FF, ``operand_write_data[115]``):

.. code-block:: text

    236.39 ^ operand_write_data[115]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    341.19 v u_data_buffer.g_group[0].g_bank[0].u_bank.u_macro/wd_in[115] (fakeram_256x128)
    324.56 ^ u_data_buffer.g_group[0].g_bank[0].u_bank.u_macro/clk (fakeram_256x128)
     50.00  362.84   library hold time
    -21.65   slack (VIOLATED)

The four TT misses are scan paths between neighbouring range-table entries, where QN drives SI directly and the two
entries' gated subtrees differ by up to 46 ps. Neither earlier repair ran at TT, since the flow reads only the slow and
fast views.

The slew misses are at the ends of long nets that the detailed wires loaded more than the global-route estimate, and on
the ``scan_en`` tree. In both modes ``scan_en`` is held by case analysis, so no repair had treated its nets, and its
branches reach the clock gates' SE pins at up to 428 ps (FF).

Fix
---

The stage reads the slow, fast and typical views, the extraction of the routed database for every corner, and then the
functional SDC, so that the port budgets are measured with the extracted clock tree. In order:

- ``repair_design`` with 10% slew and capacitance margin, ``scan_en`` freed for it
- ``repair_timing -setup`` with 10 ps of margin, then ``-hold`` with 8 ps of margin that keeps the setup margin
- the shift SDC with ``scan_en`` freed (OpenSTA passes no edge through a clock gate whose SE is held at 1), hold repair
  with the same margin, and the functional SDC again with setup checked against the margin
- ``detailed_placement`` with every cell that repair left alone locked
- ``odb::dbWire_destroy`` on every net whose pins changed or that has a resized or moved cell
- ``global_route``, which routes only the nets without a wire, and ``detailed_route -droute_end_iter 6``

Repair added 888 cells (600 HB4xp67 hold buffers, 277 slew buffers, 11 setup buffers), resized 41 (27 of them a Vt
swap), removed 2 and left 69,626 in place. 1,857 nets lost their wires.

Three things differ from the usual ECO recipe:

- Incremental global routing is not used during repair. With the guides kept in the database, ``repair_design`` stopped
  with RSZ-0074 (``found route to 1 pins, expected 4``) and ``repair_timing`` with GRT-0703, and a new global route
  before ``-start_incremental`` gave RSZ-0074 on the first slew buffer. Changed nets are therefore estimated from
  placement during repair.
- Reading the SDC before the parasitics gave the port budgets of the unannotated tree (46 failing setup endpoints
  in place of 56, and a setup slack that fell from 11.7 to 0.2 ps once the SDC was read again after shift mode).
- Detailed routing met DRT-1231 at pins of flops that abut the VSS via stacks of the west band, on nets that repair
  had not touched. The first two routes reported it at ``u_range_table.entry_fields[0]$_DFF_P_/SE`` (left edge at
  x = 14.74 um) 10% into the first iteration and were stopped there. The third, with that net's wire taken off,
  failed at the end of its first iteration at ``u_range_table.entry_fields[822]$_DFF_P_/D`` (right edge at
  x = 25.00 um). A check of the stored access points after ``pin_access`` found no pin that had lost its access
  point, so the failure cannot be seen ahead of the router. The stage therefore takes the wires off every net of a
  cell within 0.5 um of the stacks at x = 14.6 and 25.4 um (3,239 cells, 6,496 more nets), and the router builds
  them afresh.

The router still works through every tile in its first iteration, as in a full route, with the memory of
``flow/route.tcl``.

Results
-------

The figures before the ECO come from ``scripts/corner_timing.tcl`` on ``6_route.odb`` with its extraction
(``scripts/extract_spef.tcl``, 49 s, 0.5 GB), one session for each mode and corner. Shift mode is given with
``scan_en`` freed (``TIMING_FREE_SCAN_EN=1``), because with the enable held at 1 the gated flops are untimed in
OpenSTA. Held, the same session reads FF hold -21.7 ps on 71 endpoints and TT hold +8.1 ps. The functional figures
equal those of the sign-off run of commit 4d99a0c.

.. code-block:: text

   TIMING_ODB=build/flow/6_route.odb TIMING_SPEF=build/flow/6_route.spef TIMING_SDC=constraints/hekla_aob_func.sdc \
     TIMING_CORNER=SS openroad -no_init -exit -threads 1 scripts/corner_timing.tcl

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Slew violators (worst)
   * - func SS
     - setup
     - -57.4
     - -956.3
     - 56
     - 357 (435.3 ps, ``place16937/A``)
   * - func SS
     - hold
     - +1.1
     - 0
     - 0
     -
   * - func FF
     - hold
     - -21.7
     - -885.0
     - 172
     - 153 (428.4 ps, a clock gate's SE)
   * - func TT
     - hold
     - -4.1
     - -8.8
     - 4
     - 153 (408.6 ps, a clock gate's SE)
   * - shift SS
     - hold
     - +1.1
     - 0
     - 0
     - 357
   * - shift FF
     - hold
     - -21.7
     - -851.5
     - 158
     - 153
   * - shift TT
     - hold
     - -4.1
     - -8.8
     - 4
     - 153

Setup is met at FF and TT in func mode (+222.3 and +141.3 ps) and at every corner in shift mode (+1,204.6 ps or more).

After repair, and before routing, the repair session itself reads the worst slack over the three corners, with the
extracted wires for untouched nets and placement estimates for changed ones (``6_eco_try4.log``):

.. code-block:: text

   eco: before repair: max -57.4 ps, 56 failing, min -21.7 ps, 172 failing
   eco: after setup repair: max 10.1 ps, 0 failing, min -21.7 ps, 174 failing
   eco: after hold repair: max 10.1 ps, 0 failing, min 8.0 ps, 0 failing
   eco: shift mode: max 1204.6 ps, 0 failing, min 2.8 ps, 0 failing
   eco: shift mode after hold repair: max 1204.6 ps, 0 failing, min 8.0 ps, 0 failing
   eco: functional mode again: max 10.1 ps, 0 failing, min 8.0 ps, 0 failing

``repair_design`` reported 262 slew violations and inserted 277 buffers in 259 nets. The slew count after it was
not measured.

Routing did not finish. Each of the four routes spent 6.5 to 8 minutes in pin access at 4 threads. The third, the
only one that ran through its first iteration, took 27 minutes and peaked at 33.5 GB. The first two
were stopped at DRT-1231, the third failed with it, and the fourth, with the nets beside the stacks taken off, was
ended by SIGTERM from outside 10 minutes in, at the start of its first iteration. There is therefore no
``6_eco.odb``, no router violation count after the ECO and no timing from a fresh extraction. The repair part of the
stage, up to ``6_eco_unrouted.odb``, took about 7 minutes and 5.5 GB.

What was not checked
--------------------

- The stage has not run end to end. ``6_eco_unrouted.odb`` was written by an earlier version of
  ``flow/eco.tcl`` that also ran ``pin_access`` and lacked the wire removal beside the stacks, and the routes ran
  from it in a scratch session. ``make eco`` as committed has not been run.
- Whether taking the wires off beside the stacks ends the DRT-1231 failures is not known. The route that tried it was
  ended from outside before it reached the region where the third route failed.
- Timing, slew and router violations of the routed ECO, and ``signoff run --only timing`` on it. Sign-off can be
  pointed at the ECO database without editing ``signoff/hekla_aob.toml`` by ``-D build=DIR``, with ``DIR/6_final.odb``
  a link to ``6_eco.odb``.
- The slew count after ``repair_design``, capacitance and fanout, and the clock checks.
- An estimate of the unrouted database with placement parasitics on the changed nets only
  (``est::estimate_parasitic_net`` after ``read_spef``) crashed with signal 11, so the per-corner figures after repair
  are not available either.
- ``make final`` from ``6_eco.odb``.

The stage on the second A0 build
--------------------------------

The stage then ran end to end on the second A0 build (the rebuilt grid, the clock tree of runs/clock-tree-slew.rst and the header-store
change), at 8 threads, with three changes from the version above:

- Every signal wire is taken off after repair and the block is routed again from a new global route. Routes that kept
  the untouched wires stopped with DRT-1231 on A0, and the fixed list of stack positions above belonged to A0's grid.
- Every port that switches gets a BUFx4 beside its pin before repair (382 ports). The first sign-off run of the second A0 build without
  the ECO listed 87 ports that meet logic directly (``port_buffers``).
- The database is finished by ``make final`` from ``6_eco.odb``.

.. code-block:: text

   eco: before repair: max -26.7 ps, 19 failing, min -14.6 ps, 79 failing
   eco: 382 ports given a buffer
   eco: after setup repair: max 11.0 ps, 0 failing, min -18.8 ps, 76 failing
   eco: after hold repair: max 11.0 ps, 0 failing, min 8.0 ps, 0 failing
   eco: 891 cells added, 47 resized or moved, 4 removed, 76381 held in place
   eco: 77423 nets to route again
   eco: 0 router violations

The route took 50 min 42 s and peaked at 38.2 GB, with 30% of M2 to M7 in use at global route and no overflow. The
stage took 3,623 s with extraction, and the six timing sessions 381 s. From the new extraction, one session for each
mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Slew violators (worst)
   * - func SS
     - -13.5 ps (7 endpoints, TNS -49.5 ps)
     - +0.3 ps
     - 1 (335.2 ps, a range-table entry gate's SE)
   * - func FF
     - +200.6 ps
     - -5.9 ps (3 endpoints)
     - 22 (332.7 ps, the same SE net)
   * - func TT
     - +155.9 ps
     - +2.8 ps
     - 8 (327.6 ps)
   * - shift, scan_en free
     - met at every corner
     - same as func
     - same as func

The full route took back 24.5 ps of the 11 ps setup margin and 13.9 ps of the 8 ps hold margin, and the scan_en nets to
the entry gates' SE pins came out longer than their placement estimate.

Two attempts at a swap of threshold flavour on the failing paths after the route, which would keep every wire, did not
work and are not in the flow. ``repair_timing -sequence vt_swap -match_cell_footprint`` stopped with a segmentation
fault on this database. A swap by ``swapMaster`` to SLVT on every cell of the setup paths closed setup (+4.4 ps after
616 swaps) but broke hold at FF (-33.9 ps, 56 endpoints), and the session then stopped on an assertion in the timer.
