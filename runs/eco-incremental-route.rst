Incremental routing in the ECO stage
====================================

The post-route ECO stage (``flow/eco.tcl``) repairs slew, setup and hold on the extracted routed database and then
routes what repair changed. Until now it took every signal wire off and routed the block again, because ECO routes on
the first A0 build that kept the untouched wires stopped with DRT-1231 at flop pins. On the second A0 build that full
route took 50 min 42 s and 38.2 GB, and gave back 24.5 ps of the 11 ps setup margin and 13.9 ps of the 8 ps hold
margin (Post-route timing ECO of A0, The stage on the second A0 build). The stage now routes only the changed nets and
keeps every clock wire.

Cause
-----

DRT-1231 is raised when a pin becomes a terminal of one of the detailed router's tiles (7 by 7 gcells of 0.57 um,
3.99 um square) but none of the pin's access points lies inside that tile. A wire that is kept makes the pin a
terminal of every tile that holds one of the wire's points on the pin's shape.

The full route leaves short wire pieces that end exactly on a tile edge, over the M2 bar of a flop pin (the SI, SE and
D pins of ``SDFHx1`` have M2 shapes), while every access point of the pin lies a few nanometres on the other side of
the edge. The tile beyond the edge then holds a point of the wire on the pin and no access point. On the first A0
build, ``u_range_table.entry_fields[0]$_DFF_P_/SE`` (row at y = 328.320 um, R0, left edge at x = 14.742 um) had the
M2 piece of ``net5259`` from its access point at (15.957, 328.365) to the tile edge at x = 15.960 um. All 31 access
points of that pin lie at x = 15.957 um or less.

The ECO's first router iteration visits every tile of the block with the tiling of the full route's first iteration
(offset 0). Later iterations visit only tiles with violations. Every pin of this kind on an offset-0 edge therefore
stops the first iteration, and the others stop a later one only if a violation lands beside them.

``scripts/tile_edge_pins.py`` finds these pins. It decodes every kept wire and reads each instance's access points from
the database after pin access. The same condition is met in the full routes themselves, so the ECO does not create
it:

.. list-table::
   :header-rows: 1

   * - Database
     - Pins on tile edges without an access point in the tile, by tiling offset (0 / -1 / -2 / -5)
   * - first A0 build, full route (``6_route.odb``)
     - 4 / 0 / 28 / 35
   * - first A0 build, ECO before routing (``6_eco_unrouted.odb``, pin access of that session)
     - 4 / 0 / 27 / 33
   * - second A0 build, full route
     - 0 / 1 / 12 / 53
   * - second A0 build, ECO before routing, untouched nets only
     - 0 / 1 / 11 / 52

The four offset-0 pins on the first build are the two where the A0 routes stopped and two more, all in the west band:

.. list-table::
   :header-rows: 1

   * - Pin
     - Row (y, um) and orientation
     - Tile edge (um)
     - Nearest supply stack
   * - ``u_range_table.entry_fields[0]$_DFF_P_/SE``
     - 328.320, R0
     - x = 15.960
     - VSS, x = 14.35 to 14.81, abutting the cell
   * - ``u_range_table.entry_fields[822]$_DFF_P_/D``
     - 348.570, MX
     - x = 23.940
     - VSS, x = 25.15 to 25.61, 0.15 um right of the cell
   * - ``u_range_table.entry_fields[5071]$_DFF_P_/SE``
     - 345.600, R0
     - x = 19.950
     - VDD, x = 19.74 to 20.22, over the cell
   * - ``u_range_table.entry_fields[2072]$_DFF_P_/D``
     - 360.180, R0
     - x = 19.950
     - none within 0.6 um

The stacks of that grid were 13-cut ``VIA23`` to ``via8_9`` stacks, 0.46 um wide. They fixed whole columns of flops
at the same x, which is why the failures clustered beside them, but the stack shapes do not enter the condition: the
fourth pin has no stack near it, and on the rebuilt grid (two-cut stacks at a 114 nm cut pitch) the same pieces occur
at x = 2.85, 38.76, 70.68 and 102.60 um on other tilings. The access points were not what changed either. Every V1 via of a
kept wire on a pin sits on an access point of the pin's class (231,213 vias in the second build's full route and
229,115 in its ECO), and the ECO's pin access gave the two pins where the A0 routes stopped the same access points as
the full route.

Fix
---

The stage now takes the wires off only these nets (``flow/eco_route.tcl``):

- nets whose pins differ from before repair, new nets, and every net of an added, resized or moved cell
- nets with a wire point exactly on a gcell line over one of their own pin shapes. This is a superset of the condition
  above on every tiling, since the script has no access to the access points of a pin-access class from Tcl. It took
  63 nets on the second build, none of them clock nets, and 61 on the first A0 build's ECO database, among them the
  nets of all four pins in the table.

``global_route`` then routes exactly the nets without a wire (GRT-0014 ``Routed nets: 1154``), and ``detailed_route``
keeps every other wire. Cells that repair left alone are locked around ``detailed_placement``, so none of them moves.
The port buffers are no longer inserted here. No change in an earlier stage is needed.

For the B0 functional ECO the same steps serve. Take ``eco_cell_state`` and ``eco_net_pins`` before the edits, give
each new cell a location near its pins with status PLACED, and legalize with ``eco_legalize``. Then list the nets with
``eco_changed_nets`` and ``eco_tile_edge_nets``, take their wires off with ``eco_remove_wires`` (it returns the number
of clock nets among them) and route with ``eco_route``.

Results
-------

All runs start from a copy of the second A0 build's ``6_route.odb`` and its extraction. Repair is the same in each
(514 cells added, 43 resized, 3 removed, 76,386 held in place). The first route below is the stage without the tile
edge nets, run with 6 threads under the route lock, and the second is ``flow/eco.tcl`` as committed, run with the
commands of the ``eco`` rule. The full route is that of the second A0 build's stage, at 8 threads and with 382 port
buffers.

.. code-block:: text

   eco: after hold repair: max 11.0 ps, 0 failing, min 8.0 ps, 0 failing
   eco: 557 cells added, resized or moved, 76386 held in place
   eco: 1091 changed nets and 63 nets with a wire end on a tile edge to route, 0 of them clock nets
   [INFO GRT-0014] Routed nets: 1154

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Detailed route (wall)
     - Peak memory
     - Router violations
     - Setup SS (worst, failing)
     - Hold FF (worst, failing)
   * - full route (second A0 build)
     - 77,423
     - 50 min 42 s
     - 38.2 GB
     - 0
     - -13.5 ps, 7
     - -5.9 ps, 3
   * - changed nets only
     - 1,091
     - 35 min 0 s
     - 35.0 GB
     - 0
     - -0.6 ps, 2
     - -4.8 ps, 2
   * - changed nets and tile edge nets
     - 1,154
     - ended from outside in the second iteration, after 13 min 36 s for the first (3,639 violations)
     - 38.5 GB
     - not finished
     - not measured
     - not measured

Timing is from a fresh extraction of each routed database, one ``scripts/corner_timing.tcl`` session for each mode and
corner. Before routing, the repair session read +11.0 ps setup and +8.0 ps hold over the three corners. Keeping the
untouched wires saves 12.9 ps of setup against the full route. Hold at FF loses about as much as before: both
misses are port paths (``cfg_in_data[1]`` to ``ooo_enable$_SDFFE_PN1P_``, -4.8 ps, and ``cfg_in_valid`` to
``u_cfg.pending_address[1]``, -0.3 ps), which the port buffers are to take once placement inserts them. The setup misses
end at two bank SRAMs from ``u_drain.window_q[1][135]``.

The router's time barely falls. Its pin access takes 6 min 45 s, its first iteration visits every tile (16 min 49 s,
3,187 violations) and the second clears them (15 min 42 s), while memory stays at the full route's level.

What was not checked
--------------------

- ``make eco`` itself: this build folder holds only the routed database, so the rule's commands were run by a script
  with the same arguments.
- ``signoff run --only timing`` and ``make final`` on the new ``6_eco.odb``.
- A route of the first A0 build's ECO database with the tile edge nets taken off. The check only shows that they
  include the four pins that meet the condition there.
- The slew limit: ``data_port_enable$_DFF_PN0_/SETN`` reaches 344.5 ps at SS and 346.0 ps at FF (limit 320 ps) with
  no port buffers, 10 pins at FF.
- The B0 ECO steps have run only as part of this stage.
