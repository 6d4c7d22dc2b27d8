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

RESULTS_OF_RERUN

Runtimes
--------

Stage times on this machine at ``THREADS=8``, from ``make final``: synthesis about 3 min, floorplan, grid and scan under
1 min, global placement about 4 min, tree 273 s and 88 s (shift hold), global route 337 s, detailed route 3,792 s
(8 violations after six iterations), first ECO round 2,416 s plus 115 s of extraction and six timing sessions side by
side, second round 1,959 s plus 116 s, finish 151 s, GDS 13 s. The two ECO rounds were then run again (below).
