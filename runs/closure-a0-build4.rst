Closure of A0 (fourth build)
============================

The third A0 build ended SIGNOFF OPEN with setup at SS (-27.1 ps on 55 SRAM write-data pins) and two slew pins open
(Closure of A0, third build). This build was made from an empty build folder on a new machine with ``make final
THREADS=8``: synthesis to detailed route with the scripts of commit c1dd9cd, and the two ECO rounds, finish and views
with those of commit b1dd396. The RTL is unchanged (frozen at 905e88e with 7043346).

Slew at a tied flop input
-------------------------

The placement report of this build's first pass (``build/flow/reports/place_timing.rpt``) already listed
``u_ingress.staged_frame_q[6]`` D at 716 ps at SS, before any route. Its net is ``scan_tie_low_0``: one TIELOx1 at
(38.8, 33.5) um that synthesis gave to every constant 0 of one kind, joined to that flop's D at (11.9, 93.7), to two
SRAMs at y = 341 and 384 um, and to the five output ports ``fab_req_hdr[127:123]``. ``repair_design`` does not buffer a
tie net, so the pin kept its slew to the end (412 ps after the third build's route).

Placement now gives each load of a tie cell a tie cell of its own beside it (``repair_tie_fanout`` in
``flow/place_detail.tcl``), before its electrical repair:

.. code-block:: text

   [INFO RSZ-0042] Inserted 12 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 2 tie TIEHIx1_ASAP7_75t_L instances.
   place: 14 tie cells after one a load

The placement report then lists no slew violator (the reset path to ``data_port_enable`` SETN, 337 ps in the first
pass, is gone from it too).

Slew at the hold gate's scan enable
-----------------------------------

The third build's hold gate SE pin (384 ps at SS) sat on a leaf of the ``scan_en`` tree that is kept from repair after
placement. The ECO now opens the kept tree nets for its ``repair_design`` step and keeps them again afterwards
(``flow/eco.tcl``; 2,059 nets). The cause, a sink that legalization moved away from the leaf it was grouped with, is
still there; the ECO mends it.

After the first ECO round every mode and corner reads 0 slew violators in its own session, and the worst clock-gate SE
slew is 285.0 ps at SS, 242.2 ps at FF and 255.6 ps at TT.

Setup at the SRAM write-data pins
---------------------------------

The ECO now runs in two rounds (``make eco eco2``): the second reads the first's routed database and its extraction,
so that it would repair again with the routed wires of every net the first round changed. On the first pass of this
build (with the ECO script of commit c1dd9cd) the rounds read:

.. code-block:: text

   eco: round from 6_route to 6_eco
   eco: before repair: max -34.3 ps, 60 failing, min -15.8 ps, 39 failing
   eco: after setup repair: max 20.8 ps, 0 failing, min -30.3 ps, 50 failing
   eco: 550 cells added, resized or moved, 79044 held in place
   corner_timing: func SS setup wns -17.7 ps worst -17.7 ps tns -157.7 ps failing 30
   eco: round from 6_eco to 6_eco2
   eco: before repair: max -17.7 ps, 30 failing, min 2.9 ps, 0 failing
   eco: after setup repair: max 20.3 ps, 0 failing, min 0.3 ps, 0 failing
   eco: 15 cells added, resized or moved, 79592 held in place
   corner_timing: func SS setup wns -17.7 ps worst -17.7 ps tns -157.7 ps failing 30

The second round changed 15 cells, none of them on the worst path, and read +20.3 ps where the sign-off session of the
same database read -17.7 ps. The path report that the ECO writes after its repair
(``build/flow/reports/6_eco2_repaired_setup.rpt``) has the same cells and the same arrival, 1,640.30 ps at
``g_group[0].g_bank[0]`` ``wd_in[34]``, as the extracted session's, but no clock uncertainty line at the SRAM's
clock pin. The difference is exactly the SDC's 38 ps of setup uncertainty.

The cause is ``sram_hold_margin`` (``flow/margins.tcl``). It sets a hold uncertainty on the SRAM clock pins, and a pin's
uncertainty replaces the clock's for setup as well: those pins were left with no setup uncertainty at all. A session on
the second round's database with its extraction (SS views only) shows it:

.. code-block:: text

   check: sdc only -17.7 hold 18.8
   check: with hold margin 20.3 hold 18.8
   check: with setup back -17.7 hold 18.8

So every stage that used the margin (the tree, its shift-mode hold step, global route and the ECO) repaired the paths
into the SRAMs 38 ps too optimistically, and hold repair's ``-setup_margin`` let hold cells onto write-data paths
whose setup slack it misread. This, not the estimate of the ECO's new nets, is also what turned the third build's
+20.4 ps into -27.1 ps; the record of the third build says otherwise and is corrected here.

The ECO now gives the SRAM clock pins the SDC's setup uncertainty again after each SDC it reads (commit b1dd396), and
both rounds were run again from the routed database. The tree and global-route stages keep the flaw in this build; the
fix there is the same line in ``flow/margins.tcl``, which changes those stages and so waits for the next full build.

The worst path is the same as in the third build: ``u_ingress.hold_valid_q[0]`` through nine buffers of the hold-valid
select (``place14874`` to ``place14869``, two BUFx2 at 112 and 190 ps of slew, 57 and 64 loads on the last two) to a
NOR2, a HB4xp67 hold cell (121 ps), an AO21 and a second HB4xp67 (158 ps) before ``wd_in[34]``.

The first round, run again with the fix (``make final``, commit b1dd396; the second round was stopped once the first
had closed, and the final stage now starts from the first round, commit 356a28e):

.. code-block:: text

   eco: round from 6_route to 6_eco
   eco: before repair: max -34.3 ps, 60 failing, min -15.8 ps, 39 failing
   eco: 2059 kept scan_en tree nets opened for repair_design
   eco: after setup repair: max 20.2 ps, 0 failing, min -30.3 ps, 50 failing
   eco: after hold repair: max 20.2 ps, 0 failing, min 10.0 ps, 0 failing
   eco: functional mode again: max 20.2 ps, 0 failing, min 10.0 ps, 0 failing
   eco: 544 cells added, resized or moved, 79045 held in place
   eco: 1074 changed nets and 58 nets with a wire end on a tile edge to route, 0 of them clock nets
   eco: 0 router violations
   corner_timing: func SS setup wns 0.0 ps worst 11.6 ps tns 0.0 ps failing 0
   corner_timing: func SS hold wns 0.0 ps worst 18.8 ps tns 0.0 ps failing 0
   corner_timing: func FF setup wns 0.0 ps worst 225.9 ps tns 0.0 ps failing 0
   corner_timing: func FF hold wns 0.0 ps worst 2.8 ps tns 0.0 ps failing 0
   corner_timing: func TT setup wns 0.0 ps worst 191.8 ps tns 0.0 ps failing 0
   corner_timing: func TT hold wns 0.0 ps worst 13.9 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS setup wns 0.0 ps worst 1174.7 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS hold wns 0.0 ps worst 15.8 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF setup wns 0.0 ps worst 1210.3 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF hold wns 0.0 ps worst 2.8 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) TT setup wns 0.0 ps worst 1197.7 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) TT hold wns 0.0 ps worst 13.9 ps tns 0.0 ps failing 0

Every session reads 0 slew violators; the worst clock-gate SE slew is 285.2 ps at SS, 242.3 ps at FF and 255.8 ps at
TT. The ECO's repair read +20.2 ps and the extracted session +11.6 ps, a gap of 8.6 ps. The worst setup path is now
``u_range_table.read_select_q[114]`` to ``u_drain.fill_entry[136]``, no longer an SRAM input.

Figures
-------

From ``make figures`` on each stage's database and the stage logs (this build):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Hold cells
     - Clock buffers
     - Timing
   * - Placement
     - 65,190 (1,512 port buffers, 2,076 in the scan_en tree, 14 tie cells)
     - 55.92%
     - 0
     - 0
     - SS +2.7 ps (ideal clock), no slew violator
   * - Clock tree
     - 77,253
     - 61.64%
     - 5,588
     - 5,234
     - mean arrival 446.5 ps at SS, 274.6 ps at FF
   * - Global route
     - 79,089
     - 62.06%
     - 7,365
     - 5,234
     - SS -0.7 ps, FF hold -33.1 ps with the SRAM pins' extra 15 ps; 0 overflow, M3 55.2%
   * - Detailed route
     - 79,089
     - 62.06%
     - 7,365
     - 5,234
     - 8 router violations after six iterations; extracted SS -34.3 ps (60 endpoints), hold -15.8 ps (39, with the
       SRAM margin)
   * - ECO and final
     - 79,589
     - 62.17%
     - 7,818
     - 5,234
     - SS setup +11.6 ps, hold +2.8 ps (FF), 0 router violations; SLVT 344 cells

The flow's own checks on ``6_final.odb`` (commit 356a28e): ``make port-skew`` passes (func: worst 40.6 ps from the mean
at SS and 29.1 ps at FF over 6,708 port registers, limit 62.5 ps; shift: 40.5 and 33.9 ps), and fails on a 1 ps limit
as it should; ``make check-floorplan CHECK_STAGE=6_final`` passes and rejects the spoiled floorplan; ``make scan-shift
SCAN_STAGE=6_final`` passes (16 chains, 17,215 of 17,215 scan flops, lengths 1,070 to 1,082, 1,274 shift cycles).

Sign-off run
------------

The first full run on this build (commit 356a28e) was stopped after 16 of its checks had reported: slack and electrical
each failed only on their pending rows (``nothing fails under the pending row ... remove the row``), since every item
under them passed. The rows were removed (commit bffbc30) and the run was made again from the start:
``signoff run signoff/hekla_aob.toml -j 8 --record --out build/signoff/a0-build4``, 1,417 s.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 492 s
   PASS  slack        42 of 42 items passed, 494 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  clocks       10 of 10 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1406 s
   figures: ... cell_area_um2=14178 wire_length_um=1.0468e+06 power_mw=79.725 period_ns=1.25 setup_slack_ns=0.011602
            hold_slack_ns=0.002814 timed_endpoints=74146 exceptions=6 excepted_endpoints=16 max_delays_ns=1.25
   SIGNOFF PASS hekla_aob: 29 passed; not applicable: frozen, antenna, levels, faults, record

Per mode and corner (worst slack; no endpoint fails, so TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +11.6 ps (``u_range_table.read_select_q[114]`` to ``u_drain.fill_entry[136]``)
     - +18.8 ps
   * - func TT
     - +213.5 ps
     - +13.9 ps
   * - func FF
     - +315.5 ps
     - +2.8 ps (``operand_write_data[130]`` to ``u_ingress.g_group[0].hold_data_q[130]``)
   * - shift SS, TT, FF
     - +1,174.7, +1,197.7, +1,210.3 ps
     - +18.8, +13.9, +2.8 ps

Electrical: 0 pins over the slew or capacitance limit at any corner or mode; worst slew 316.7 ps at SS
(``port_buffer_fab_req_hdr_78`` A), worst capacitance 12.15 fF. Routing: 0 opens in 80,593 signal nets, 0 shorts, 0
rule violations. DRC: 258 rules run, 61,863 markers, in rules that stock blocks break too. LVS passes (metal traced to the
cells' pins; the kit has no LVS deck). IR drop: VSS 1.31% (9.15 mV), VDD 1.10% (7.73 mV). Power 79.72 mW at TT on the
workload run. Clocks: port skew 40.6 ps at SS, 30.9 ps at TT, 29.1 ps at FF (limit 62.5 ps); clock slew 33.7 ps at TT.

What is still open
------------------

- The tree and global-route stages keep the SRAM setup-uncertainty flaw; the next full build should fix it in
  ``flow/margins.tcl``.
- Hold at FF closes by 2.8 ps and slew by 3.3 ps. Hold cells (7,818) and clock buffers (5,234) were not reduced, and no
  designed subtree was built for the port registers.
- The own checks and the sign-off run were run as separate commands on one build rather than in one ``make signoff``
  invocation.

Runtimes
--------

Stage times on this machine at ``THREADS=8``, from ``make final``: synthesis about 3 min, floorplan, grid and scan under
1 min, global placement about 4 min, tree 273 s and 88 s (shift hold), global route 337 s, detailed route 3,792 s
(8 violations after six iterations), first ECO round 2,416 s plus 115 s of extraction and six timing sessions side by
side, second round 1,959 s plus 116 s, finish 151 s, GDS 13 s. The two ECO rounds were then run again (below).
