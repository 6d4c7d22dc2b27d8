Power, area and hold cells by class on release 1.0
==================================================

A0 of release 1.0 is the fifth build's routed database (``6_final.odb``, 79,602 cells and 11 SRAMs), which gave
SIGNOFF PASS in the release run at commit a5d5087 with 79.74 mW at TT on the workload run (seed 5). Sign-off's report
gives power by its timer's groups only, so we split its per-instance power and the cell area by the kind of cell,
traced every hold delay cell to the endpoint it serves, and measured the clock tree's leaves, to see what the clock
tree, the hold repair and the other repair buffers cost and why the hold cells are there.

Measurement
-----------

``make power-classes`` (``scripts/power_classes.tcl`` and ``scripts/power_classes.py``) ran at commit 687227f with
``BUILD`` set to the build folder of the fifth A0 build and ``CLASSES_SIGNOFF`` to the sign-off folder that the release
run left (``build/signoff/full`` of its clone). The SHA-256 of the database read equals the one in that run's
``report.json`` input list (``e626b27e...``). The target has no prerequisites, so it built nothing. It took 294 s and
3.9 GB on two cores. Two earlier runs of the same scripts, at commits df49c15 and 38b184b, gave the same figures.

.. code-block:: text

   make power-classes BUILD=<build folder>/flow CLASSES_SIGNOFF=<release run>/build/signoff/full

It reads:

- the database, the hand-off SPEF (``hekla_aob_ss.spef``) and the functional SDC in one OpenSTA session with the slow
  and fast views of ``flow/libraries.tcl``, with ``scan_en`` freed so that the scan inputs are timed too;
- the earlier databases ``5_1_cts``, ``5_cts``, ``6_groute`` and ``6_eco``, only for the names of their hold cells;
- sign-off's ``power/instances.tsv``, ``report.json`` and the per-endpoint hold slack of its three functional corners
  (``timing/func/*/sta.tsv``).

Sign-off's figures, from ``report.json`` of the release run (TT, workload activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - Total (``power_mw``)
     - 79.739
   * - Clock group
     - 9.078
   * - Sequential group
     - 8.281
   * - Combinational group
     - 8.568
   * - Macro group
     - 53.812
   * - Internal
     - 38.895
   * - Switching
     - 10.805
   * - Leakage
     - 1.539

Power and area by class
-----------------------

Every instance of the database falls into exactly one class, tested in this order:

- fill and taps: masters of type ``CORE_SPACER`` or ``CORE_WELLTAP``, or named ``TAPCELL``, ``FILLER`` or ``DECAP``;
- SRAMs: block masters;
- clock tree buffers and clock gates: every cell reached from the ``clk`` port through buffers and clock gates (ICG
  ``CLK`` to ``GCLK``) whose output drives a net;
- clock tree balancing loads: cells on those clock nets whose output drives nothing (``clkload*``, 1,010 INVxp67,
  89 BUFx12f and 16 others);
- flops: ``SDF*`` and ``DFF*`` masters (17,215 scan flops and the 6 synchronizer flops);
- hold delay cells: named ``hold<N>`` by ``repair_timing -hold`` (7,822 HB4xp67 and 4 BUFx2);
- port buffers: named ``port_buffer*`` by ``flow/port_buffers.tcl``;
- ``scan_en`` tree: named ``scan_en_tree*`` by ``flow/scan_enable_tree.tcl``;
- placement and timing repair buffers: buffers and inverters that the resizer made (source type ``TIMING``), that is
  ``place*`` 4,940, ``wire*`` 226, ``rebuffer*`` 23 and ``load_slew*`` 13;
- other logic: the rest, which is the synthesized logic (resized cells keep their names) and the tie cells.

The walk from ``clk`` reached all 17,221 registers and 11 SRAMs, and no cell that drives a ``CLOCK`` net was left
outside it.

.. list-table:: Sign-off's instance power at TT and the cell area, by class
   :header-rows: 1

   * - Class
     - Instances
     - Area (um2)
     - Total (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
   * - Clock tree buffers and clock gates
     - 5,559
     - 2,010.2
     - 8.750
     - 5.117
     - 3.577
     - 0.055
   * - Clock tree balancing loads
     - 1,115
     - 68.8
     - 0.328
     - 0.328
     - 0.000
     - 0.001
   * - Flops
     - 17,221
     - 6,276.9
     - 8.281
     - 7.726
     - 0.506
     - 0.050
   * - Hold delay cells
     - 7,826
     - 798.6
     - 0.888
     - 0.263
     - 0.625
     - 0.000
   * - Port buffers
     - 1,512
     - 154.3
     - 1.245
     - 0.447
     - 0.796
     - 0.002
   * - ``scan_en`` tree
     - 2,076
     - 273.2
     - 0.001
     - 0.000
     - 0.000
     - 0.001
   * - SRAMs (estimate)
     - 11
     - 13,855.3
     - 25.312
     - 23.749
     - 0.145
     - 1.418
   * - Placement and timing repair buffers
     - 5,202
     - 504.0
     - 3.816
     - 0.536
     - 3.276
     - 0.004
   * - Other logic
     - 39,091
     - 4,093.6
     - 2.618
     - 0.728
     - 1.881
     - 0.009
   * - Fill and taps
     - 535,151
     - 15,164.1
     - 0
     - 0
     - 0
     - 0
   * - Sum
     - 614,764
     - 43,199.2
     - 51.239
     - 38.895
     - 10.805
     - 1.539

The instance sum is 51.239 mW, and ``power_mw`` less that sum is 28.500 mW. This is the SRAM power that sign-off adds
from the limits' ``[power]`` table: 8 banks at 3.0 mW and 3 other SRAMs at 1.5 mW give 24.0 + 4.5 = 28.5 mW, which
the script computes from the limits file and the SRAM masters in the database. The internal, switching and leakage
sums equal the report's to 0.1 uW, so the 28.5 mW is carried in ``power_mw`` and the macro group only. The classes
also reproduce sign-off's groups exactly:

- clock group 9.078 mW = clock tree 8.750 + balancing loads 0.328 (the timer counts a cell on a clock net as clock
  even when its output is open);
- sequential group 8.281 mW = flops;
- combinational group 8.568 mW = hold cells, port buffers, ``scan_en`` tree, repair buffers and other logic;
- macro group 53.812 mW = SRAMs 25.312 + 28.5.

The cell area without SRAMs, fill and taps is 14,179.7 um2, the report's ``cell_area_um2``. The SRAM figures rest on
the typical-only SRAM views and the limits' stated power, so they are estimates.

Of the 51.2 mW that the cells themselves draw, the clock tree with its loads takes 9.1 mW (18%), as much as all the
flops. The hold cells are 9.8% of the placed cells and 5.6% of the cell area, but draw only 0.89 mW (1.7%). The repair
buffers draw 3.8 mW, mostly switching, because they sit on the long nets across the table and the bank columns. The
``scan_en`` tree is static in the workload and only leaks.

Hold cells by endpoint class
----------------------------

Each hold cell's fanout is followed through buffers, hold cells and logic to the first register pin, SRAM pin, clock
gate or output port. Most cells (7,097) reach one endpoint. Where they reach several, the cell is taken to serve the
one with the least hold slack in the session. The endpoint then sets the class:

- SRAM inputs: any SRAM pin;
- port-input registers and gated port registers: a register ``D`` pin in the fanout of a data input port (OpenSTA
  ``get_fanout`` from every input but ``clk``, the resets and ``scan_en``), split by whether the register's leaf lies
  below a clock gate;
- shift paths between leaves: an ``SI`` pin whose driving register, found back through buffers and hold cells, sits
  on another leaf net;
- other: register-to-register ``D`` pins, and scan inputs fed from a ``scan_in`` port.

For each served endpoint the session's worst hold path gives the launch clock arrival (the start register's early clock
at the path's corner, or the port's arrival), the capture clock arrival, the delay of the hold cells on the path,
the library hold time, and the clock uncertainty less the reconvergence pessimism removal. The table gives medians over
endpoints. Skew is capture less launch, and data runs from the launch clock to the endpoint, hold cells included.

.. list-table:: Hold cells by the endpoint class they serve (FF, every worst path)
   :header-rows: 1

   * - Endpoint class
     - Cells
     - Endpoints
     - Skew (ps)
     - Data (ps)
     - Hold cells (ps)
     - Hold time (ps)
     - Uncertainty less CRPR (ps)
     - Slack (ps)
   * - SRAM inputs
     - 3,222
     - 1,160
     - 60.8
     - 175.9
     - 107.5
     - 50.0
     - 8.0
     - 52.5
   * - Port-input registers
     - 699
     - 603
     - 31.1
     - 76.5
     - 52.0
     - 2.3
     - 8.0
     - 29.7
   * - Gated port registers
     - 6
     - 6
     - 44.6
     - 90.4
     - 34.3
     - 1.5
     - 8.0
     - 42.5
   * - Shift paths between leaves
     - 3,293
     - 3,057
     - 41.5
     - 76.7
     - 46.0
     - 4.5
     - -10.4
     - 42.7
   * - Other
     - 606
     - 459
     - 37.9
     - 98.9
     - 43.2
     - 3.2
     - 8.0
     - 51.4

No cell is unresolved: every fanout closed within the 5,000-cell limit and every endpoint was timed. The session's
slack of the 5,285 served endpoints is within -7.7 to +3.5 ps of sign-off's worst over its three corners (median 2.0
ps lower), since it reads the hand-off SPEF and the flow's views rather than sign-off's own extraction. The worst path
of every served endpoint is at FF.

**SRAM inputs.** The SRAM clock pins hang on the ungated register tree (``clk_regs``), each behind its own copy of a
leaf buffer, and that tree starts behind six balancing buffers at the port (``delaybuf_53`` to ``delaybuf_58``). Most
of their data comes from registers on gated trees: the worst paths of 2,206 cells on the bank ``wd_in`` pins start at
the ingress hold registers. Those leaves come off ``clk`` through their clock gate, so launch and capture share only
the port and pessimism removal gives nothing back. At FF the bank clock pins arrive 63 ps after the hold registers
(median 303 against 237 ps), and the SRAM model asks for 50 ps of hold. The register and the write mux give about
48 ps, so each pin got two or three HB4xp67 (2.8 cells for each served pin). Where the data comes off ``clk_regs``
as well, as at the header store, the shared tree returns about 28 ps:

.. code-block:: text

      0.69  255.74 ^ u_header_store.pending_q[1][26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     56.50  390.33 ^ hold19632/Y (HB4xp67_ASAP7_75t_R)
      2.10  308.88 ^ u_header_store.u_sram.u_macro/clk (fakeram_256x64)
    -28.48  288.40   clock reconvergence pessimism
     50.00  338.40   library hold time
             52.47   slack (MET)

**Port-input registers.** The input delay of 0 ps at minimum counts from the reference register's early clock, and
a port path has no pessimism to remove. The capture registers of ``tl_dat_data`` (``u_ingress.input_data_q``, 318
cells) sit on ``clk_regs`` behind the balancing buffers, so they arrive late. In the median path the reference, a gated
range-table flop, is at 249.2 ps and ``input_data_q[390]`` at 300.7 ps. The port and its buffer give 27 ps, and one
HB4xp67 (62 ps) left 29.7 ps of slack. ``operand_write_data`` (288 cells) sits 26 ps after the reference and needs less.

**Gated port registers.** Only the atomic-queue slot fields (``tl_hdr_data`` to ``g_slot[].fields_q``) fall here, with
6 cells. Each header bit fans out to 64 slots through repair buffers, whose delay covers the hold of all but six.

**Shift paths between leaves.** ``flow/scan_order.tcl`` builds each chain from whole leaves, so that a hop inside a
leaf needs no delay. Of the 13,310 hops inside a leaf none has a hold cell, and 3,083 of the 3,889 hops between leaves
have one or more (the 16 hops from ``scan_in`` ports all have one). A hop between leaves usually crosses from one
gated group to the next. The two clock paths share the tree down to where they part, and pessimism removal gives back
about 18 ps of the 41.5 ps skew (medians). QN drives SI directly, so a hop falls only a few picoseconds short, and
one HB4xp67 adds 43 ps at FF:

.. code-block:: text

      2.69  260.67 ^ u_atomic_queue.g_slot[32].fields_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     43.28  333.04 v hold23664/Y (HB4xp67_ASAP7_75t_R)
      3.16  303.54 ^ u_atomic_queue.g_slot[36].fields_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -26.63  284.91   clock reconvergence pessimism
      5.48  290.39   library hold time
             42.69   slack (MET)

**Other.** These are mostly register-to-register paths, among them the drain's output-buffer entries loaded from its
landing and metadata registers (205 cells), the ingress hold registers loaded from ``input_data_q`` and
``operand_write_data`` (156) and the range-table completion flags (99). A further 27 cells sit between ``scan_in``
ports and the first flop of their chains.

Every class ends with far more slack than it needs (medians of 30 to 53 ps). The surplus comes from repair margins and
the size of the delay cell. The first database that holds each cell shows when it was added:

.. list-table:: Hold cells by the stage that added them
   :header-rows: 1

   * - Endpoint class
     - Clock tree, functional (``5_1_cts``)
     - Clock tree, shift (``5_cts``)
     - Global route (``6_groute``)
     - ECO (``6_eco``)
   * - SRAM inputs
     - 2,883
     - 87
     - 152
     - 100
   * - Port-input registers
     - 571
     - 1
     - 110
     - 17
   * - Gated port registers
     - 0
     - 0
     - 4
     - 2
   * - Shift paths between leaves
     - 1,841
     - 122
     - 1,009
     - 321
   * - Other
     - 69
     - 11
     - 505
     - 21

The functional repair of the clock-tree stage placed 5,364 of the 7,826 cells, on placement estimates. At every
repair stage the SRAM clock pins carry 23 ps of hold uncertainty against sign-off's 8 ps (``sram_hold_margin
15`` in ``flow/margins.tcl``). Global route repaired with a further 5 ps margin on placement estimates, and the ECO
with 10 ps on extracted wires. Only 3 cells of ``5_1_cts`` were removed later. Repair picked HB4xp67 for every delay
cell (43 to 62 ps at FF in the paths above), against a shortfall that is often a few picoseconds. The slack of the
served endpoints is therefore large:

.. list-table:: Served endpoints by hold slack in the session (ps)
   :header-rows: 1

   * - Endpoint class
     - 0 to 10
     - 10 to 25
     - 25 to 45
     - 45 and over
   * - SRAM inputs
     - 0
     - 41
     - 340
     - 779
   * - Port-input registers
     - 0
     - 234
     - 276
     - 93
   * - Gated port registers
     - 0
     - 0
     - 4
     - 2
   * - Shift paths between leaves
     - 2
     - 223
     - 1,609
     - 1,223
   * - Other
     - 0
     - 7
     - 165
     - 287

No served endpoint is below 0 ps. The 2,384 endpoints at 45 ps or more have about as much slack as one HB4xp67 gives
at FF, or more.

Clock tree
----------

The tree has 5,559 cells: 3,151 BUFx24, 2,083 BUFx12f and 325 ICGx1 gates. A leaf is a buffer whose net reaches
registers, gates or SRAMs. There are 4,007 leaves, 3,438 of them below a clock gate, and they drive the 17,221
registers, the 325 gates and the 11 SRAMs, with 1,026 of the 1,115 balancing loads. The tree builder's limit of 8
sinks holds everywhere, and the mean is 4.38. Of the 583 leaves with one sink, 11 are the SRAM copies and 5 drive a
single gate.

.. list-table:: Sinks per leaf
   :header-rows: 1

   * - Sinks
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Leaves
     - 583
     - 501
     - 621
     - 569
     - 268
     - 546
     - 135
     - 784

A cell's level counts the buffers and gates from the port, itself included.

.. list-table:: Buffers, gates and leaves per level
   :header-rows: 1

   * - Level
     - 1 to 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - Buffers
     - 26
     - 11
     - 12
     - 19
     - 42
     - 72
     - 172
     - 738
     - 1,385
     - 2,100
     - 655
     - 2
   * - Clock gates
     - 0
     - 0
     - 5
     - 1
     - 0
     - 65
     - 135
     - 30
     - 88
     - 1
     - 0
     - 0
   * - Leaves
     - 0
     - 2
     - 1
     - 0
     - 17
     - 36
     - 25
     - 393
     - 993
     - 1,884
     - 654
     - 2

The span of a gated group is the box around its registers' clock pins. The groups follow the floorplan's column, so
the large ones are tall and narrow:

.. list-table:: Gated groups
   :header-rows: 1

   * - Gate
     - Groups
     - Registers each
     - Width (um)
     - Height (um), median
   * - ``u_range_table.g_entry[].u_fields_gate``
     - 128
     - 50
     - 21.8 to 36.6
     - 152.8 to 193.6, 172.8
   * - ``u_range_table.g_entry[].u_gate``
     - 128
     - 7
     - 0.2 to 31.5
     - 1.1 to 39.7, 3.6
   * - ``u_atomic_queue.g_slot[].u_gate``
     - 64
     - 50
     - 55.5 to 85.4
     - 103.1 to 129.1, 122.0
   * - ``u_drain.g_out[].u_gate``
     - 3
     - 709
     - 13.4 to 13.6
     - 318.1 to 318.3
   * - ``u_ingress.g_group[].u_hold_gate``
     - 2
     - 520
     - 15.8 to 19.5
     - 303.5 to 305.6

By the larger side, 96 groups span less than 10 um, 32 from 10 to 40 um, none from 40 to 80 um, 77 from 80 to 160 um
and 120 more than 160 um. The widest are the three drain output-buffer groups (318 um) and the two ingress hold groups
(305 um), and the entry field groups reach 194 um (``g_entry[126]``).

Bad input
---------

The target fails with a line starting ``power_classes: FAIL`` and a non-zero exit on each bad input that we tried at
commit 687227f. The two bad power tables were given to ``scripts/power_classes.py`` with the tables of the run above:

- a copy of ``instances.tsv`` with the line of ``hold16603`` cut after 40 characters:
  ``power_classes: FAIL build/power-classes-bad/instances.tsv line 68227 is not six tab-separated fields``;
- a copy with ``hold16603`` renamed ``hold99999``:
  ``power_classes: FAIL build/power-classes-bad/unknown.tsv line 68227: instance hold99999 is not in the database``;
- ``CLASSES_SIGNOFF`` naming a missing folder, before the OpenROAD session starts:
  ``power_classes: FAIL build/no-such-run/power/instances.tsv is missing``.

It also fails when a database instance is missing from the table, when a table's cell differs from the database's
master, or when the sums disagree with the report by 1 uW or more. Those cases were not tried.

Not measured
------------

- Power was not recomputed. Every power figure is sign-off's, from one workload run at TT, without glitch power.
- The SRAM power and the SRAM hold time of 50 ps come from the abstract SRAM models, so they are estimates.
- The earlier databases were not timed again, so we do not know what each repair saw when it added a cell, nor how
  much of the surplus each margin gives. Whether the hold cells at 45 ps or more of slack can go was not tried. Each
  removal would need the path's setup and the SS and TT corners checked again.
- 434 cells reach endpoints of more than one class and were given the endpoint with the least slack. For 1,096 cells
  the worst path into their endpoint runs through another branch, so their figures are those of the endpoint, not of
  a path through the cell.
- The session's port reference is a register near the mean arrival in its own timing (a range-table field flop at
  249.2 ps early at FF), not sign-off's (``u_atomic_queue.g_slot[43].fields_q[34]``). Port-input skews may differ from
  sign-off's by a few picoseconds.
- Clock power was not split by level or by gated group, and B0 was not measured.
