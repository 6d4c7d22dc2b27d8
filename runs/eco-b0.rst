Functional ECO of B0 on A0's routed database
============================================

B0 is A0 with the anti-starvation rule (specification, B0 anti-starvation rule). ``make b0`` applies it to A0's final
database as a functional ECO: the clock tree, the SRAMs and the pins stay, and at most 200 instances may be added or
moved. This record covers the development run on a copy of the second A0 build's final database (``6_final.odb`` with
its extraction, taken from the A0 build copy of 23 December), B0's synthesis by ``make b0-synth`` from
``eco/b0_rtl.patch`` with the corrected wait-count increment, and the flow of this branch.

Patch
-----

No tool computes the patch. ``eco/cone_patch.py`` reads B0's synthesized netlist and the netlist written from the start
database, and works in four steps:

- Registers are paired by name. The 11 flops that only B0 has are the new registers (``starve_active``, which is bit 9
  of the wait count, ``u_drain.starve_count_q[0]`` to ``[8]`` and ``u_cfg.status_starve``). Two unnamed flops pair by
  the signature of their D input.
- Both netlists are simulated on 12,288 random patterns of register states, ports and SRAM outputs, of which 8,192
  come from runs in which every bus leans to 0 or to 1 as a whole. Fair coins alone missed the design-code bit, which
  needs an address of 0 and a read strobe together. 739 register, SRAM and port inputs differ.
- The D cone of each new register, and of each changed register whose cone is small, is copied from B0 down to nets
  whose signature the start database already carries. Every such match is proved with a SAT check of the two cones in
  Yosys before the patch uses it. 14 of the 48 candidate matches had the right signature and were wrong, mostly reset
  terms that differ only in rare states.
- The 735 changed inputs left all depend on one net of B0 that reads like ``ooo_enable`` while the new registers are 0:
  the pass enable. Its cone (an inverter and a NAND2 on ``ooo_enable`` and ``starve_active``) is copied, and the loads
  of ``ooo_enable``'s nets are moved to it one at a time, keeping a move when fewer inputs differ. Three of six loads
  make all of them agree; the others are the CTRL read select and the flop's own scan path.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part of the patch
     - Cells
   * - New registers (SDFH scan flops)
     - 11
   * - Wait count with its issue gate and saturation
     - 29
   * - STATUS.starve set and clear
     - 2
   * - Pass enable (inverter and NAND2)
     - 2
   * - STATUS read select bit 3 (``cfg_out_data[3]``)
     - 6
   * - ID read select bit 4, design code 0xB0 (``cfg_out_data[4]``)
     - 4
   * - Old gates left without loads and removed
     - 9

After the patch, the simulation finds no differing input. The patch takes 281 s, most of it in simulation.

The first patch, before the SAT check of matches, was seen to fail: sign-off's ``equiv`` and ``rtl`` both found 13
registers differing (the 11 new ones and ``cfg_out_data[3]``, ``[4]``), because a signature match had joined the read
select of bit 4 to a net that differs from it when ``write_count[27]`` is set.

Placement, clock and scan
-------------------------

``flow/eco_b0.tcl`` removes the fill, runs the patch commands, and gives each new cell the weighted mean place of the cells
it shares a net with. The three drain gates whose pins moved weigh 20, so that ``starve_active`` and the pass-enable
NAND2 sit next to them. With equal weights, ``starve_active`` landed 80 um away and the estimated setup slack of the
pass-enable path was -192 ps. With the weights it was +42 ps.

Each new flop joins a leaf of the ungated register tree (a ``clknet_leaf_*`` net whose buffers reach the clock port
without a clock gate; 450 of the 3,792 leaves). It takes the leaf with the shortest scan chain among those within 10 um of
its nearest leaf, with at most three new flops to a leaf. On the chain, it goes right after a flop of the same leaf,
so that its shift path stays on one leaf. Its SE comes from that neighbour's ``scan_en`` branch. The chains went from
1,069 to 1,082 flops before and stay at 1,069 to 1,082 after (chains 10 to 13 gained 3, 2, 5 and 1 flops).

The new cells are then legalized with every unchanged cell LOCKED (77,310 cells) and released afterwards.

Repair
------

Repair runs with every old cell dont_touch, on the start database's extraction for old nets and placement estimates
for new ones. It mended nothing here. ``repair_design`` stopped at RSZ-3006, ``repair_timing -setup`` at ODB-0370 and
``-hold`` at RSZ-3009, because each wanted to buffer a net that an old cell drives. A hold miss on a new path therefore
gets an HB4xp67 delay cell ahead of the first new cell on the path, up to 8 ps of estimated margin:

.. code-block:: text

   eco_b0: hold -40.9 ps, delay cell before b0_eco_cell_82/A1
   eco_b0: hold -3.0 ps, delay cell before b0_eco_hold_1/A
   eco_b0: hold 1.7 ps, delay cell before b0_eco_cell_72/A1
   eco_b0: hold 4.6 ps, delay cell before b0_eco_cell_10/B
   eco_b0: hold 6.7 ps, delay cell before b0_eco_cell_8/A

The first three sit on the input-port paths from ``cfg_in_data[3]`` and ``[4]`` into the new read-select gates, which
the A0 flow had padded on its own gates. The last two sit on wait-count paths between flops of one leaf.

Routing
-------

``flow/eco_route.tcl`` is taken unchanged from the incremental ECO route work (runs/eco-incremental-route.rst). The nets
whose pins or cells changed lose their wires, with the nets whose wires end on a router tile edge over their own pins
(DRT-1231). Every other wire stays. The route runs alone under the machine's route lock.

On the development copy, 119 nets changed and 63 more end on a tile edge, so 182 nets lost their wires. 8 of them are
clock leaf nets that gained a new flop (a kept wire would leave the new CLK pin open, since the router routes only
nets without a wire). The other 3,784 leaf nets and the rest of the tree keep their wires. Global route took 15 s for
181 nets. The first iteration of the detailed route left 1,507 violations, and in the second the kernel stopped it at
35.7 GB after 27 min 45 s (out of memory, with a sign-off run of A0 starting beside it; the route runs with
the higher OOM score, as it should). So no routed B0 database exists yet. The first route attempt had stopped at once
with ORD-0013, because the route session read the platform RC before any library.

Results
-------

Functional checks ran on the placed, unrouted B0 database (``6_eco_unrouted.odb`` copied as ``6_final.odb``), whose
netlist is the one that the route keeps:

::

   signoff run signoff/hekla_aob_b0.toml -j 2 -D eco=build/flow/b0-pre --only equiv,rtl,frozen,goals --out build/signoff-b0-pre

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - equiv
     - PASS, 6 of 6 items (130 s), no undecided point, scan_en held at 0
   * - rtl
     - PASS, 7 of 7 items (356 s); 9 of 54,125 compare points rest on random cycles (``u_drain.window_filled[0]``,
       ``u_ingress.ahead_q[0..7][6]``), the same 9 as in A0's own rtl run
   * - frozen
     - PASS, 5 of 5 items (207 s); the except list takes the 11 new sinks of the clock tree
   * - goals
     - eco_instances = 60 against the bound of 200; cells_added 60, cells_moved 0, cells_resized 0, cells_removed 9,
       nets_rerouted 131 (against the start, before routing)
   * - scan shift
     - PASS, 16 chains, 17,226 of 17,226 scan flops, lengths 1,069 to 1,082 (``scripts/scan_shift.py`` on the same
       database, 137 s)

The 60 added instances are 11 flops, 43 gates and 6 HB4xp67 delay cells. No unchanged cell moved.

Timing of the start database, for comparison, from our own sessions (``scripts/corner_timing.tcl`` on A0's final
extraction, one session for each mode and corner):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold failing
   * - func SS
     - -13.5
     - -49.5
     - 0.3 (met)
     - 0
   * - func FF
     - 200.6 (met)
     - 0
     - -5.9
     - 3
   * - shift SS
     - 1180.4 (met)
     - 0
     - 0.3 (met)
     - 0
   * - shift FF
     - 1213.5 (met)
     - 0
     - -5.9
     - 3

On the placed B0 database with A0's extraction for old nets and placement estimates for new ones, the worst path
through the new cells had +42.0 ps of setup before the delay cells and 8.6 ps of hold after them. After the delay cells
the session re-estimated every net from placement, and the worst setup path through new cells read -97.1 ps on those
estimates. That figure was not checked on routed wires.

Runtimes: patch 281 s, placement and delay cells about 6 min, equiv 130 s, rtl 356 s, frozen 207 s, scan shift
137 s, route 27 min 45 s until it was stopped.

What was not run or is open
---------------------------

- The ECO route must run again (``make b0``, or the route step alone once the unrouted database exists), while no
  other large job runs. Fill, GDS, views, B0's timing at SS, FF and TT in both modes, and the sign-off run on the
  routed database follow it and have not been run. Setup and hold closure on B0 is therefore not shown.
- The routed figures to record are router violations (the first iteration left 1,507), clock wires kept, and WNS,
  TNS and hold per mode and corner. The -97.1 ps estimate on the new paths must be judged on extraction.
- The start database misses setup by 13.5 ps at SS and hold by 5.9 ps at FF before the ECO. The ECO does not repair
  those, and ``make b0`` repairs only new cells.
- Repair of new paths cannot buffer a net that an old cell drives (RSZ-3006, ODB-0370, RSZ-3009 with old cells
  dont_touch). Hold delay cells are therefore placed by the script, and setup has no repair beyond placement.
- rtl keeps 9 compare points on random cycles, as A0 does. drc, lvs, ir, structure, crossings and the timing group of
  sign-off were not run on B0.
- The development run used a copy of the second A0 build, not the closed A0 database. Views for B0 are written by
  ``make views`` into ``build/flow/b0/handoff``; no ``[[rebuilt]]`` entries for them are in the B0 configuration yet.

ECO on the fourth A0 build
--------------------------

``make b0`` was run on the signed-off database of the fourth A0 build (``build/flow/6_final.odb``, commit 356a28e, with
its SS extraction from ``make views``). Two stops came first, both fixed in ``flow/eco_b0.tcl``:

- ODB-0373 on ``cfg_in_data[3]``: the synthesized netlist names the logic's net after the port, but in A0 the port's
  own net joins only its kept port buffer. A patch pin on such a net now goes to the buffer's other side.
- ODB-0373 on ``scan_en_tree_net_0_1528``: a new flop joins its chain neighbour's ``scan_en`` leaf, which placement
  keeps from repair. The leaf is opened for that one connection.

Then (``build/flow/b0/logs/6_eco_b0.log``):

.. code-block:: text

   eco_b0: 11 flops and 43 gates added, 9 dead gates removed
   eco_b0: chains after, 1081 1071 1082 1070 1077 1077 1074 1081 1070 1082 1078 1077 1079 1078 1073 1076
   eco_b0: before repair: max 11.6 ps, 0 failing, min -30.1 ps, 4 failing
   eco_b0: new paths before repair, setup 67.6 ps, hold -30.1 ps
   eco_b0: repair_design stopped: RSZ-3006
   eco_b0: repair_timing stopped: RSZ-3009
   eco_b0: after repair: max -159.5 ps, 64 failing, min -45.4 ps, 5 failing
   eco_b0: new paths after repair, setup -3.3 ps, hold -45.4 ps
   eco_b0: 54 cells added, resized or moved, 54 of them added
   eco_b0: 111 changed nets and 9 nets with a wire end on a tile edge to route, 7 of them clock nets

Read of these lines:

- ``repair_design`` stopped at RSZ-3006 on ``fab_req_hdr[76]_inner``, whose load is a kept output-port buffer, and hold
  repair stopped at RSZ-3009 on ``u_drain.starve_count_q[8]`` QN, so neither repaired anything.
- The hold miss before repair (-30.1 ps) ends on ``u_ingress.g_group[1].hold_data_q[498]`` SI, an old flop whose scan
  input a new flop now drives. The script's delay-cell loop only puts a cell before a new cell's input, so it placed
  none this time (the development run on the second build placed 6). The loop should also accept an old cell's input
  on a net that a new cell drives.
- The ``after repair`` figures come after the loop has estimated every net from placement, A0's extracted nets
  included, so -159.5 ps is not comparable with the +11.6 ps before it. Only the routed extraction decides.
- 54 cells added and none moved: within the goal of 200.

Routed B0 (``make b0-timing``, same build): the ECO route took 1,603 s and left 0 router and 0 antenna violations; finish
144 s; the six timing sessions 438 s.

.. code-block:: text

   corner_timing: func SS setup wns -166.9 ps worst -166.9 ps tns -4609.5 ps failing 96
   corner_timing: func SS hold wns 0.0 ps worst 16.4 ps tns 0.0 ps failing 0
   corner_timing: func SS slew violators 4 worst 642.5 ps at b0_eco_cell_14/B
   corner_timing: func FF setup wns 0.0 ps worst 225.9 ps tns 0.0 ps failing 0
   corner_timing: func FF hold wns -8.9 ps worst -8.9 ps tns -16.3 ps failing 2
   corner_timing: func TT setup wns 0.0 ps worst 191.8 ps tns 0.0 ps failing 0
   corner_timing: func TT hold wns 0.0 ps worst 1.7 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS hold wns 0.0 ps worst 10.7 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF hold wns -12.0 ps worst -12.0 ps tns -19.3 ps failing 2
   corner_timing: shift (scan_en free) TT hold wns -1.2 ps worst -1.2 ps tns -1.2 ps failing 1

Shift setup is met at every corner (+1,174.7 ps at SS). The worst SS path runs from ``u_range_table.hit_q[89]`` to
``next_tag[5]``: the old AO21x1 ``_069528_`` now drives 37.0 fF at 594.8 ps of slew (230.6 ps of delay), because the
patch hung new loads on its net and ``repair_design``, which stopped at RSZ-3006, buffered nothing. The slew
violators are the same kind (``b0_eco_cell_14`` B at 642.5 ps at SS). So B0 misses at SS by 166.9 ps on 96
endpoints, and at FF hold by 8.9 ps (func) and 12.0 ps (shift). The next attempt should buffer the patch's own loads on
an old net (``insert_buffer -load_pins`` on the new pins, or repair with the kept port-buffer nets left out so that
RSZ-3006 does not end the step), let the delay-cell loop use an old cell's input on a net that a new cell drives, and
then route and time again. B0's views, ``make b0-handoff`` and the sign-off run of ``signoff/hekla_aob_b0.toml`` were
not run.

Second ECO on the signed-off database: closed
---------------------------------------------

Three changes to ``flow/eco_b0.tcl``, each from the first attempt's cause:

- Tap buffers. A new cell that reads an old net more than 25 um from the net's driver now takes it from a buffer of its
  own placed at that driver (BUFx4 past 80 um, BUFx2 below), so that the old driver sees one short input instead of the
  new wire. Five nets got one, among them ``_027863_`` (the AO21x1 ``_069528_`` in the drain select, 179.3 um to
  ``b0_eco_cell_14``) and the port buffer of ``cfg_in_data[3]`` (87.6 um).
- Repair holds every old net as well as every old cell (dont_touch), so ``repair_design`` no longer reaches A0's nets
  near their limits (RSZ-3006 on a kept port buffer's net). A failing repair step now stops the stage instead of being
  passed over. Hold repair by ``repair_timing`` is no longer called (RSZ-3009).
- The hold delay-cell loop takes the first load on the path that is a new cell or that a new cell drives (so an old flop's
  scan input behind a new flop), skips the startpoint, and sizes the cell (HB1, HB2 or HB4) by what is missing against 8
  ps at the fast corner. Each round estimates the new nets from placement and reads A0's extraction for the old ones.

``eco/b0.mk`` now runs every B0 stage on content stamps (``build/flow/b0/stamps``), so that a clean checkout repeats a
B0 stage only when its inputs' content changed.

``make b0 THREADS=8`` on the fourth A0 build's ``6_final.odb`` (commit 2b62832 holds these scripts), from
``build/flow/b0/logs/6_eco_b0.log``:

.. code-block:: text

   eco_b0: 11 flops and 43 gates added, 9 dead gates removed
   eco_b0: tap BUFx2_ASAP7_75t_R on _017218_ for 1 new loads, farthest 43.9 um from data_rst_n$_DFF_P_
   eco_b0: tap BUFx4_ASAP7_75t_R on _027863_ for 1 new loads, farthest 179.3 um from _069528_
   eco_b0: tap BUFx4_ASAP7_75t_R on port_buffer_cfg_in_data_3_net for 2 new loads, farthest 87.6 um from port_buffer_cfg_in_data_3
   eco_b0: tap BUFx2_ASAP7_75t_R on _017216_ for 2 new loads, farthest 76.2 um from cfg_domain_rst_n$_DFF_P_
   eco_b0: tap BUFx2_ASAP7_75t_R on _025860_ for 1 new loads, farthest 27.7 um from _067098_
   eco_b0: chains after, 1081 1071 1082 1070 1077 1077 1074 1081 1070 1082 1078 1077 1079 1078 1073 1076
   eco_b0: before repair: max 11.6 ps, 0 failing, min -30.1 ps, 4 failing
   eco_b0: 89142 old cells and 77013 old nets held from repair
   eco_b0: hold -16.2 ps, HB2xp67_ASAP7_75t_L before u_ingress.g_group\[1\].hold_data_q\[498\]$_DFF_P_/SI
   eco_b0: hold -17.3 ps, HB4xp67_ASAP7_75t_L before b0_eco_cell_82/A1
   eco_b0: hold -10.8 ps, HB2xp67_ASAP7_75t_L before b0_eco_hold_1/A
   eco_b0: hold -2.7 ps, HB1xp67_ASAP7_75t_L before b0_eco_tap_3/A
   eco_b0: hold 6.1 ps, HB1xp67_ASAP7_75t_L before b0_eco_hold_3/A
   eco_b0: hold 6.9 ps, HB1xp67_ASAP7_75t_L before b0_eco_hold_4/A
   eco_b0: after repair: max 11.6 ps, 0 failing, min 2.8 ps, 0 failing
   eco_b0: new paths after repair, setup 69.1 ps, hold 8.8 ps
   eco_b0: 66 cells added, resized or moved, 66 of them added
   eco_b0: 123 changed nets and 9 nets with a wire end on a tile edge to route, 7 of them clock nets

``repair_design`` found nothing to mend on the new nets, and ``repair_timing -setup`` added one buffer. The 66 added
cells are the patch's 54, 5 taps, 1 repair buffer and 6 delay cells; none moved. The two SPEF files read for the slow and
the fast corner are copies of one extraction, since the kit has one set of extraction rules.

Stage times at 8 threads: ECO placement and repair 587 s, ECO route 1,662 s (0 router and 0 antenna violations), finish
172 s, GDS 13 s, six timing sessions 139 s, views about 10 minutes. Routed timing (``make b0-timing``):

.. code-block:: text

   corner_timing: func SS setup wns 0.0 ps worst 11.6 ps tns 0.0 ps failing 0
   corner_timing: func SS hold wns 0.0 ps worst 18.8 ps tns 0.0 ps failing 0
   corner_timing: func SS slew violators 0 worst 0.0 ps at
   corner_timing: func FF setup wns 0.0 ps worst 225.9 ps tns 0.0 ps failing 0
   corner_timing: func FF hold wns 0.0 ps worst 2.8 ps tns 0.0 ps failing 0
   corner_timing: func TT setup wns 0.0 ps worst 191.8 ps tns 0.0 ps failing 0
   corner_timing: func TT hold wns 0.0 ps worst 13.9 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS setup wns 0.0 ps worst 1174.7 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) SS hold wns 0.0 ps worst 16.1 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) FF hold wns 0.0 ps worst 2.8 ps tns 0.0 ps failing 0
   corner_timing: shift (scan_en free) TT hold wns 0.0 ps worst 13.9 ps tns 0.0 ps failing 0

No pin is over its slew limit in either mode at any corner. The worst paths at every corner are A0's own (SS setup
``u_range_table.read_select_q[114]`` to ``u_drain.fill_entry[136]``, FF hold ``operand_write_data[130]`` to
``u_ingress.g_group[0].hold_data_q[130]``), so the patch's paths, the changed drain select included, are not the worst
at SS or FF in either mode. ``make b0-handoff`` copied B0's views to ``handoff/b0/``: the abstract and both SDC files are
byte for byte A0's, and the three Liberty files differ.

B0 sign-off run
---------------

``signoff run signoff/hekla_aob_b0.toml -j 8 -D build=build/flow -D eco=build/flow/b0 --record`` at commit 2b62832
(about 1,700 s, beside a 6-thread A0 run): **SIGNOFF PASS hekla_aob_b0: 30 passed**; antenna, levels, faults and record
had nothing to judge (record wrote 19 figures to ``runs/signoff.csv``).

- frozen: clock tree, pins, pin order and outline 0 changes (the 11 new flops allowed by ``frozen.except``); 66 cells
  added, 9 removed, 0 resized, 0 moved, 173 nets rerouted. Goal ``eco_instances`` 66 (at most 200).
- equiv: 791 of 791 outputs and 17,232 of 17,232 registers proved equal to B0's synthesized netlist.
- rtl: 791 of 791 outputs proved; 17,303 of 17,312 registers' next states proved, and 9 rest on 64 random runs of
  20,000 cycles with no difference (``u_drain.window_filled[0]``, ``u_ingress.ahead_q[0..7][6]``: the same 9 as in A0's
  run). These 9 are not proved.
- slack: func SS setup +11.6 ps, TT +191.8 ps, FF +225.9 ps; hold SS +18.8 ps, TT +13.9 ps, FF +2.8 ps; shift setup
  +1,174.7 / +1,197.7 / +1,210.3 ps at SS / TT / FF, hold as in func. TNS 0 everywhere.
- electrical: 0 pins over at any corner or mode; worst slew 316.7 ps at ``port_buffer_fab_req_hdr_78`` A (A0's pin).
- clocks: port skew 40.6 / 30.9 / 29.1 ps at SS / TT / FF over 6,709 port registers; clock slew 33.7 ps at TT.
- routing: 0 opens in 80,650 signal nets, 0 shorts, 0 rule violations; 1,048,113 um of wire.
- IR VSS 1.31%, VDD 1.10%; power 79.75 mW (TT, workload seed 5); DRC pass; LVS pass.
- bench 15 of 15 (the starve run among them), coverage 98.3% of lines and 98.0% of branches, mutants 27 of 30 and 19 of
  20, gatesim 24 of 24.
