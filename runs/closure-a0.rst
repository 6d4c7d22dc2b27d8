Closure of A0 (third build)
===========================

The second A0 build ended SIGNOFF OPEN with setup at SS, hold at FF and the ``scan_en`` slew at the entry clock gates
open (Sign-off run of A0, second build). We rebuilt A0 from the floorplan with a fix for each class, and read each class
at placement and global route before routing. The RTL is unchanged (frozen at 905e88e with 7043346). The outline is the
fixed one of the specification (core 106.164 x 424.710 um). Stage figures come from ``make figures`` and the stage logs of
this build, made with ``THREADS=8``: placement to detailed route with the scripts of commit 6d61c33, and the ECO with
those of commit 6d8ce67.

Setup at SS
-----------

The second build's worst path ran from ``u_header_store.read_q[2]`` (x = 80 um, y = 371 um, beside the operand SRAM) to
``u_drain.fill_entry[7]`` (x = 66 um, y = 325 um). Its 17 stages are not deep for the period. The cost was a select that
fans out to about 50 loads in both the west band and the channel: placement's repair had buffered it as a chain of four
(``place12652`` to ``place12648``) that ran 44 um west to x = 24 um and back east to the channel, 390 ps from the NOR3 to
the last buffer's output. Timing repair before the route left it at -35 ps on estimates, and after the ECO's full route
it read -13.5 ps.

The estimate was also optimistic. On the second build's route the global-route estimate read the worst path 8.7 ps
better than extraction, M7's capacitance at two thirds of extraction, and its error per endpoint near the limit reached
20 to 25 ps at the 95th percentile (run record estimate-gap). We made three changes:

- the global-route estimate uses layer RC fitted to the extraction (``flow/layer_rc.tcl``), which cut the worst-path gap
  to 2.4 ps on that route and 3.3 ps on an independent one;
- setup repair aims 25 ps above zero from global route on, and the ECO aims 20 ps above zero on extracted wires
  (``flow/margins.tcl``);
- the ECO routes only the nets it changes, so that its own route no longer gives back 24.5 ps (run record
  eco-incremental-route).

Hold at FF
----------

The three misses were SRAM write-data pins, each 14 ps worse after the route than the ECO's repair had left them. Hold
repair now gives the SRAMs' clock pins 15 ps more hold uncertainty than the clock's 8 ps (a pin's uncertainty replaces the
clock's, which a test on the second build's tree confirmed: the required time at ``wd_in[5]`` of bank 0 rose by 7 ps for a
pin value of 15). It does so in the tree stage, the shift-mode hold stage, global route and the ECO, and only inside the
flow. The ECO's hold margin is 10 ps elsewhere.

scan_en slew
------------

``scan_en`` was left to ``repair_design`` at each stage, and its branches to the range-table entry gates reached 335 ps
after the route. Placement now builds it as a tree of five levels from the placed sinks (``flow/scan_enable_tree.tcl``,
specification section Clock and test): groups of at most 16 sinks within 12 um under a BUFx4f, 8 within 40 um under a
BUFx8, 8 within 100 um under a BUFx12f and two levels of BUFx16f. Placement's own repair had already strung buffers on
the enable, and the script takes them out first. The three lower levels are kept from later repair.

.. code-block:: text

   scan_en tree: 17540 sinks on port_buffer_scan_en_net
   scan_en tree: level 0, 1677 BUFx4f_ASAP7_75t_R
   scan_en tree: level 1, 321 BUFx8_ASAP7_75t_R
   scan_en tree: level 2, 61 BUFx12f_ASAP7_75t_R
   scan_en tree: level 3, 14 BUFx16f_ASAP7_75t_R
   scan_en tree: level 4, 3 BUFx16f_ASAP7_75t_R
   place: scan_en tree worst slew level 0 84.0 ps, level 1 37.7 ps, level 2 47.6 ps, level 3 83.1 ps, level 4 127.1 ps

Port buffers
------------

The 382 port buffers of the second build's ECO now come from placement (``flow/port_buffers.tcl``). Every switching
port gets a BUFx4 beside its pin before global placement, and the scan ports and ``scan_en`` after the chains are
stitched. The clock's own port is left alone. The buffers and the nets to their pins are kept from repair, and the tree
stage's chain reordering keeps the scan ports' buffers. Three runs failed on the way and are fixed: the first buffered
``clk``, which was still a signal net, so the tree builder found the SRAMs off the clock; the scan reordering removed a
kept buffer (ODB-0362) and could not rewire one (ODB-0370); hold repair stopped at RSZ-3009 on a pin's net ahead of a kept
buffer. In the ECO, ``repair_design`` stopped at RSZ-3006 on a net that feeds two output ports' buffers, so the buffers
are open to change during that step only. Placement buffers 1,479 ports and then 33 scan ports, against 382 in the
ECO, because synthesis' own buffers were taken out at the floorplan.

Incremental ECO route
---------------------

The cause of the DRT-1231 stops and the fix are in the run record eco-incremental-route. This build's ECO changed 499
cells and routed 986 changed nets and 64 nets with a wire end on a tile edge, with no clock net among them.

Clock power and hold cells
--------------------------

We made no change to the tree for the port registers. The port buffers add a cell delay to every port input, which we
expected to save hold cells on ``tl_dat_data``; it did not, as the counts below show, because the SRAM margin added more.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Second A0 build
     - This build
   * - Placement (SS, ideal clock)
     - worst slack +1.4 ps
     - +2.7 ps; 65,178 cells, 55.92%, 1,512 port buffers, 2,076 in the scan_en tree
   * - Tree
     - 74,873 cells, 5,595 hold, 5,121 clock buffers
     - 77,241 cells, 5,588 hold, 5,234 clock buffers; mean arrival 446.5 ps at SS, 274.6 ps at FF
   * - Global route after repair
     - SS -35.1 ps, FF hold -10.9 ps; 76,432 cells
     - SS +7.9 ps, FF hold -34.0 ps (with the SRAM pins' extra 15 ps); 79,081 cells, 7,365 hold, 0 overflow, M3 55%
   * - Detailed route
     - 0 violations, about 39 min
     - 5 violations after six iterations (3,832 s beside other routes); extraction: SS -51.7 ps on 76 endpoints, FF
       hold -14.9 ps on 41
   * - ECO before its route
     - +11.0 / +8.0 ps
     - +20.4 / +10.0 ps; 499 cells changed
   * - ECO after its route (extracted, own sessions)
     - -13.5 / -5.9 ps
     - SS setup -27.1 ps on 55 endpoints; hold met everywhere (worst +2.8 ps, shift at FF); 0 router violations
   * - Sign-off
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 27 passed (rebuilt added); open slack and electrical; power 79.7 mW

Sign-off run
------------

``signoff run signoff/hekla_aob.toml -j 8 --record --out build/signoff/a0-build3`` ran once on ``make final`` of this
build, with the hand-off views copied into ``handoff/``. It took 1,562 s.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 398 s
           fail slew/func/SS: 2 pins over; worst u_ingress.staged_frame_q[6]$_SDFF_PP0_/D 0.412 ns (at most 0.32),
                u_ingress.g_group[0].u_hold_gate.u_icg/SE 0.3843 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 405 s
           fail setup/func/SS: -0.027086 ns (at least 0), u_ingress.hold_valid_q[1]$_SDFF_PN0_/QN to
                u_data_buffer.g_group[1].g_bank[0].u_bank.u_macro/wd_in[33]; 55 of 36269 endpoints miss, by 0.7681 ns in all
   SIGNOFF OPEN hekla_aob (not signed off): 27 passed; open: slack, electrical

What is still open
------------------

- Setup. The 55 endpoints are SRAM write-data pins. Their path runs from ``u_ingress.hold_valid_q[1]`` through a chain
  of four placement buffers (``place14844`` to ``place14841``, 53 and 60 loads on the last two, 527 ps) and then through
  two HB4xp67 hold cells (114 and 156 ps) that the hold margin at the SRAM inputs put on the same path. The ECO read
  +20.4 ps before its route and -27.1 ps after it, although it rerouted only 1,050 nets, so the estimate of the new
  cells' nets, not the route, lost most of it. (Corrected by the fourth build's record: most of the loss was the SDC's
  38 ps setup uncertainty, which the SRAM clock pins lost in the flow's sessions when ``sram_hold_margin`` gave them a
  hold uncertainty.) The fix is a timing-driven tree for that select at placement, so that
  the write data keeps room for its hold delay.
- Slew. The hold gate ``u_ingress.g_group[0].u_hold_gate`` sits at (69, 192) um, 155 um from the leaf of the
  ``scan_en`` tree it was grouped with at (79, 347); it moved after the tree was built, and the kept leaf net could
  not be repaired. The tree should be regrouped after the clock tree stage, or kept leaves checked for moved sinks.
  ``u_ingress.staged_frame_q[6]`` D at 412 ps was not read.
- Clock power and hold cells were not changed (7,781 hold cells, 5,234 clock buffers, 79.7 mW against 7,580, 5,121 and
  79.5 mW on the second build, counted by ``make figures``).
- The project's own checks (``make port-skew``, ``make check-floorplan CHECK_STAGE=6_final``, ``make scan-shift
  SCAN_STAGE=6_final``) were not run on this build. After it, commit bd1cb8a made the port buffers join their supply
  pins at placement (the finish stage did it for this build), which changes the placement stage's content, so these
  targets now rebuild the flow first. Two of them started that rebuild and were stopped.
- CI (``make ci``) passed on a clean clone of bd1cb8a in 18 min 17 s at 4 threads.
