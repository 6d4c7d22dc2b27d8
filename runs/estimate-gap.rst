Estimated against extracted parasitics
======================================

The flow repairs setup on estimated wires: at global route from the guides (``estimate_parasitics -global_routing``)
with the kit's layer RC, and in the ECO from placement for the nets that repair changes. Routed and extracted, the
block then reads worse: the first A0 build went from -21.2 ps at global route to -57.4 ps, and the ECO of the second
build from +11.0 ps to -13.5 ps after its full route. We measured the gap on one routed database, so that routing
itself takes no part in it: the estimate from the guides that the detailed route followed, against the OpenRCX
extraction of that route.

Every figure below is from ``make rc-gap BUILD=build`` on a copy of the second A0 build's ``6_route.odb`` and its
extraction ``6_route.spef`` (run ``a0-build2-route``, before the ECO), in sessions of one thread, at SS in func mode.
The target takes about 7 minutes and under 2 GB a session.

.. code-block:: text

   make rc-gap BUILD=build RC_GAP_STAGE=6_route

Method
------

``scripts/rc_gap_wires.py`` reads the routed wires of every net from the database: the centre-line length on each
layer, the via count on each cut layer, and the length of its guides on each layer (a guide one gcell long counts as
no wire). ``scripts/rc_gap.tcl`` loads the SS views as ``scripts/corner_timing.tcl`` does, reads either the SPEF or
an estimate (the kit's ``setRC.tcl``, with the lines of ``RC_GAP_RC`` on top), writes each estimate out as SPEF and
lists the setup slack of every endpoint. ``scripts/rc_gap.py`` then compares R and C net by net and fits, by least
squares over the 71,980 signal nets,

- C = sum over layers of c(layer) x length(layer), once on the routed lengths and once on the guide lengths
- R - (vias x the kit's via R) = sum over layers of r(layer) x length(layer)

A free fit of the via resistances as well returns the kit's values within 5% (17.5 to 17.8 ohm on V1 to V3 against
17.2), so they are held. The fits explain 97.6% of the variance of C and all of R. Nets with 90% of at least 5 um
on one layer give a second reading for each layer.

Per-layer RC
------------

Coupling is 61% of the extracted C. On the routed wires the kit's values give 10.5% less C and 9.6% more R than the
extraction (147,581 fF against 163,016 fF, 39,479 kohm against 36,015 kohm). By layer:

.. list-table:: Capacitance (fF/um) and resistance (ohm/um) fitted to the routed wires
   :header-rows: 1

   * - Layer
     - Routed length
     - C, kit
     - C, extraction
     - Ratio
     - C, one-layer nets
     - R, kit
     - R, extraction
     - Ratio
   * - M2
     - 123,901 um
     - 0.1845
     - 0.1835
     - 0.99
     - 0.172
     - 46.2
     - 31.7
     - 0.69
   * - M3
     - 303,454 um
     - 0.1540
     - 0.1698
     - 1.10
     - 0.168
     - 36.3
     - 31.6
     - 0.87
   * - M4
     - 108,595 um
     - 0.1894
     - 0.2101
     - 1.11
     - 0.175
     - 20.3
     - 18.5
     - 0.91
   * - M5
     - 187,294 um
     - 0.1716
     - 0.1965
     - 1.15
     - 0.193
     - 19.3
     - 19.0
     - 0.99
   * - M6
     - 74,903 um
     - 0.1761
     - 0.1353
     - 0.77
     - 0.146
     - 11.9
     - 12.0
     - 1.01
   * - M7
     - 82,257 um
     - 0.1470
     - 0.2307
     - 1.57
     - 0.224
     - 12.5
     - 12.5
     - 1.00

The kit's figures come from a correlation on other designs. Here M7 carries 57% more capacitance per micron than it
states and M6 23% less, M3 to M5 10 to 15% more, while M2 and M3 have 31% and 13% less resistance. M2 and M3 hold 49%
of the wire.

The estimate against extraction
-------------------------------

The estimate's error depends more on a net's length than on its layer. The estimate runs each net from gcell centre
to gcell centre and down to the pins, so short nets come out long. Long nets come out light, which is the M5 and M7
capacitance above:

.. list-table:: Estimated over extracted C and R, global-route estimate with the kit's RC
   :header-rows: 1

   * - Routed length of the net
     - Nets
     - C
     - R
   * - under 5 um
     - 47,112
     - 1.44
     - 1.42
   * - 5 to 20 um
     - 14,063
     - 0.99
     - 1.08
   * - 20 to 50 um
     - 5,100
     - 1.01
     - 1.07
   * - 50 to 100 um
     - 3,918
     - 0.94
     - 1.02
   * - 100 to 200 um
     - 1,777
     - 0.84
     - 1.00
   * - all
     - 71,980
     - 0.97
     - 1.11

The placement estimate (``set_wire_rc`` on Steiner lengths) has 10.4% less C and 14.9% less R than extraction in all,
and 0.82 of the C on nets of 100 to 200 um.

Proposed layer RC
-----------------

The fit to the guide lengths reproduces extraction only if the estimate's wire equals its guides. It does not, so the
fit was tried once (``fit.tcl``: estimated C 11.1% over extraction) and then scaled by extracted over estimated totals
(C by 0.900, R by 1.013). These lines, sourced after the kit's ``setRC.tcl``, are the proposal:

.. code-block:: tcl

   set_layer_rc -layer M2 -resistance 3.25821E-02 -capacitance 1.92434E-01
   set_layer_rc -layer M3 -resistance 3.24193E-02 -capacitance 1.56039E-01
   set_layer_rc -layer M4 -resistance 1.93736E-02 -capacitance 1.91371E-01
   set_layer_rc -layer M5 -resistance 1.93890E-02 -capacitance 1.77239E-01
   set_layer_rc -layer M6 -resistance 1.24658E-02 -capacitance 1.23874E-01
   set_layer_rc -layer M7 -resistance 1.27828E-02 -capacitance 2.07916E-01

The values fitted to the routed wires themselves, for an estimate that would follow the route exactly, are written to
``routed.tcl`` by the same target. ``set_wire_rc`` is left as the kit has it. Scaling it by extracted over estimated
placement totals (to 38.0 ohm/um and 0.193 fF/um for signals) matched the total C exactly but moved the endpoints
by -16.3 ps on average, because the placement estimate's error also lies in the length.

With the proposal the estimate was made again on the same database:

.. list-table:: Estimate over extraction, by layer (nets of 5 um or more with 90% on one layer)
   :header-rows: 1

   * - Layer
     - C, kit
     - C, proposed
     - R, kit
     - R, proposed
   * - M2
     - 1.12
     - 1.17
     - 1.31
     - 0.99
   * - M3
     - 0.96
     - 0.97
     - 1.11
     - 1.00
   * - M4
     - 1.11
     - 1.12
     - 1.09
     - 1.03
   * - M5
     - 0.90
     - 0.93
     - 1.04
     - 1.04
   * - M6
     - 1.22
     - 0.88
     - 1.00
     - 1.01
   * - M7
     - 0.67
     - 0.92
     - 1.03
     - 1.04
   * - all nets
     - 0.972
     - 1.000
     - 1.109
     - 0.996

Timing
------

Setup at SS on the 37,073 timed endpoints, with the difference taken endpoint by endpoint (positive where the estimate
reads more slack than extraction):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst
     - Failing
     - Mean difference, all
     - 5% to 95%, all
     - Mean on extraction's 50 worst
     - 95% point where the estimate reads below 50 ps
   * - extraction
     - -26.7 ps
     - 19
     -
     -
     -
     -
   * - global route, kit RC
     - -35.4 ps
     - 13
     - -2.6 ps
     - -28.5 to +21.6 ps
     - +13.3 ps
     - +20.4 ps (507 endpoints)
   * - global route, proposed RC
     - -24.3 ps
     - 12
     - -0.8 ps
     - -27.4 to +30.3 ps
     - +19.7 ps
     - +25.5 ps (473 endpoints)
   * - placement, kit RC
     - -4.0 ps
     - 1
     - -3.9 ps
     - -44.8 to +39.2 ps
     - +28.3 ps
     - +29.6 ps (238 endpoints)

The proposal brings the worst slack to within 2.4 ps of extraction (8.7 ps before) and the mean bias to -0.8 ps,
and every layer's C to within 17%. It does not shrink the spread, which is 15 ps standard deviation with either RC.
Of the 50 worst endpoints in the extraction only 28 (30 with the proposal) are among the estimate's own 50 worst,
and the estimate reads those 50 by 13 to 20 ps too well. Repair on the estimate can be expected to leave many
endpoints just above its target, and some of them come out below it by the tail of this spread. No set of layer
values removes it, because it comes from the net's shape in the estimate and not from its layer.

The worst extracted path (-26.7 ps) runs from ``u_drain.window_q[1][135]`` through the bank address logic, two
BUFx6f that each drive about 110 um, and a hold buffer (HB4xp67, 167 ps) to ``addr_in[1]`` of the SRAM
``u_data_buffer.g_group[1].g_bank[2]``. Its data nets hold 240 um on M5, 54 um on M2, 49 um on M3, 35 um on M6
and 31 um on M4. The two longest (``net11762`` and ``net11761``, 110 and 108 um, mostly M5) are extracted at 23.7 and
20.2 fF, against 19.4 and 18.7 fF in the kit estimate and 19.9 and 18.0 fF with the proposal.

We therefore propose both: the layer RC above, so that the estimate's totals and its worst slack follow extraction,
and a setup margin of 25 ps for repair at global route (``repair_timing -setup -setup_margin 25``). That margin
covers 95% of the estimate-to-extraction difference on the endpoints that the proposed estimate reads below 50 ps;
the 99% point is 34 ps. The two gaps seen in full flows, 24.5 ps (the ECO on the second build) and 36.2 ps (the first
build), lie in the same range, although they also contain the difference between two routes.

Second route
------------

The proposal was then tried, unchanged, on the ECO database of the same build (``6_eco.odb`` and ``6_eco.spef``),
whose every signal net was routed again from a new global route. Its layer fits agree with those of ``6_route.odb``
to the second decimal (C ratio M7 1.57, M6 0.76, R ratio M2 0.69), so the kit's error is a property of the layers and
not of one route.

.. list-table:: ECO database, setup at SS, estimate from its own guides
   :header-rows: 1

   * - Parasitics
     - Worst
     - Failing
     - C, R over extraction
     - Mean difference, all
     - M7 C, one-layer nets
     - 95% point where the estimate reads below 50 ps
   * - extraction
     - -13.5 ps
     - 7
     -
     -
     -
     -
   * - global route, kit RC
     - -31.9 ps
     - 5
     - 0.979, 1.140
     - -3.3 ps
     - 0.67
     - +23.7 ps (456 endpoints)
   * - global route, proposed RC
     - -16.8 ps
     - 4
     - 1.008, 1.022
     - -1.9 ps
     - 0.92
     - +24.8 ps (402 endpoints)

The worst-slack gap falls from 18.4 to 3.3 ps on this route, and the spread stays at 16.6 ps standard deviation.

.. code-block:: text

   RC_GAP_ODB=build/6_eco.odb RC_GAP_PARASITICS=build/6_eco.spef RC_GAP_OUT=build/eco-test/extraction \
     openroad -no_init -exit scripts/rc_gap.tcl
   RC_GAP_ODB=build/6_eco.odb RC_GAP_PARASITICS=global_routing RC_GAP_OUT=build/eco-test/global_routing \
     openroad -no_init -exit scripts/rc_gap.tcl
   RC_GAP_ODB=build/6_eco.odb RC_GAP_PARASITICS=global_routing RC_GAP_RC=build/rc-gap/proposed.tcl \
     RC_GAP_OUT=build/eco-test/proposed openroad -no_init -exit scripts/rc_gap.tcl
   RC_GAP_ODB=build/6_eco.odb RC_GAP_WIRES=build/eco-test/wires.csv openroad -python -no_init scripts/rc_gap_wires.py
   python3 scripts/rc_gap.py --wires build/eco-test/wires.csv --extracted build/6_eco.spef \
     --setrc $FLOW_HOME/platforms/asap7/setRC.tcl --paths build/eco-test/extraction.paths.rpt \
     --estimated global_routing=build/eco-test/global_routing.spef --estimated proposed=build/eco-test/proposed.spef \
     --slacks extraction=build/eco-test/extraction.slacks --slacks global_routing=build/eco-test/global_routing.slacks \
     --slacks proposed=build/eco-test/proposed.slacks

What was not checked
--------------------

- The proposal is fitted on one route and tried on a second route of the same build. Another build, or a flow
  run that repairs with it, was not tried.
- The estimate reports more than 1,000 pins without a route to them (EST-0026, the message limit stopped the count).
  These come from the guides kept in the database, as ``flow/eco.tcl`` notes. How much they change the estimate was
  not measured. A ``global_route`` call in the session before the estimate printed nothing and gave the same slack
  at every endpoint, so the estimate could not be made from a fresh global route.
- Clock nets are not in the fits. Their estimate moves with the same layer values, which changes skew as well as
  data delay, and that was not separated.
- The margin was not tried in the flow. Its cost in area and hold was not measured, nor whether a full route after
  repair with it closes.
- FF, TT and hold were not compared.
- ``set_wire_rc`` with a per-layer ``-layer`` choice, and a fit weighted towards long nets, were not tried.
