# Hekla-AOB

Hekla-AOB is the inbound posted-write and atomic ordering buffer of a server processor's PCIe root-port memory interface.
It sits between one root port's transaction layer and the processor's fabric stop, buffers posted writes in eight
256x128 SRAM banks, drains them to the fabric by bank group, and lets an AtomicOp (FetchAdd, Swap, CAS up to 128 bits)
request line ownership ahead of earlier posted writes whose addresses it does not overlap. It completes an atomic only
after every earlier write has been acknowledged. The block is one flat ASAP7 design at 800 MHz with 128 range entries,
about 62,300 cells and eleven SRAMs.

<img src="doc/images/routed.png" width="180" alt="Routed Hekla-AOB, west edge on the left: the two bank columns with the header store and atomic SRAMs at the north end, logic in the west band, the channel and the east band, with the long signal wires coloured by layer"> <img src="doc/images/placement.png" width="200" alt="Placed Hekla-AOB, same view, cells coloured by layer">

Routed (left) and placed (right) databases of the second A0 build (`make final` at commit ec49e25). The routed picture
shows every signal wire segment of 8 um or more, M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 cyan, with
each layer's opacity following its wire density, over the placed cells in grey (fill and taps left out) and the SRAMs
outlined. It is drawn by `scripts/routed_picture.py` (`make picture-routed`), the placed one by
`scripts/layout_picture.py` (`make picture`).

**Status: not signed off.** Revision A0 (its RTL frozen at 905e88e with one change after the freeze, 7043346) was built a
third time with the closure fixes of runs/closure-a0.rst: port buffers and a designed `scan_en` tree at placement, repair
margins for the estimate-to-extraction gap, layer RC fitted to extraction and an ECO that routes only the nets it changes.
The full `signoff` run on it (`signoff run signoff/hekla_aob.toml -j 8 --record`, 1,562 s, on `make final` with the flow
of commit 6d8ce67) gave SIGNOFF OPEN: 27 checks passed, hold passes at every corner, and two items are open on the
pending list. Setup at SS misses by 27.1 ps on 55 SRAM write-data endpoints, and two pins exceed the 320 ps slew limit
(412 ps and 384 ps). Revision B0 (the anti-starvation rule, specification section B0 anti-starvation rule) exists as an
RTL and bench patch in `eco/` with a placed ECO database that proves equivalent (runs/eco-b0.rst). Its routed ECO and
its sign-off have not been run.

## Targets and measured results

Figures are from the full sign-off run of the third A0 build (`signoff run signoff/hekla_aob.toml -j 8 --record`, recorded in
`runs/signoff.csv`, runs/closure-a0.rst), unless the row names another run. Rows that name the second build were not
measured again on the third.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, SS, 5% derates, 38 ps uncertainty | 1,250 ps, slack >= 0 | -27.1 ps, 55 of 36,269 endpoints, -768 ps in all (SRAM write data) | full sign-off run (third build) |
| Hold, FF, 8 ps uncertainty | slack >= 0 | met at every corner and mode, worst +7.6 ps | full sign-off run (third build) |
| Port registers' clock against the mean arrival | within 62.5 ps | clocks passes in the third build's run; `make port-skew` was not run on it (second build: 56.8 ps at SS) | full sign-off run (third build) |
| Clock slew at TT | at most 60 ps | clocks passes | full sign-off run (third build) |
| Signal slew | at most 320 ps | 2 pins over at each corner: 412 ps at `u_ingress.staged_frame_q[6]` D and 384 ps at SS at one ingress hold gate SE; every range-table entry gate within the limit | full sign-off run (third build) |
| Routing | no open, short or spacing violation | routing passes; 1,047,600 um of signal wire | full sign-off run (third build) |
| DRC (ASAP7 deck) | no class of error beyond a stock block's | pass; 61,945 markers lie in 17 rules that stock blocks break too (95 of 473 windows sampled) | full sign-off run |
| LVS (metal traced to pins) | every pin on its net | pass | full sign-off run |
| Static IR drop per rail | within 3% | ir passes from 468 landing points (second build: VDD 1.30%, VSS 1.35%) | full sign-off run (third build) |
| Equivalence and RTL match of the final netlist | proved | pass | full sign-off run |
| Throughput, workload run | 1000 beats per kcycle | 1000 (seeds 5 and 9) | bench, full sign-off run |
| Atomic mix throughput | stated in the interface | 1000 | bench `atomic_mix` |
| Ownership request of a disjoint atomic | at most 6 cycles | cycle 4, asserted in the bench | bench `atomics` |
| Cells | about 50,000 | 62,280 synthesized at 128 range entries (first synthesis: 81,926 at 192); 79,537 routed, fill and taps aside, of them 1,512 port buffers, 2,076 in the `scan_en` tree and 7,781 hold cells | full sign-off run, `make figures` (third build) |
| Outline and utilization | 4:1, 52% at the start | core 106.164 x 424.710 um fixed, die 46,240 um2 (goal at most 46,241); 52.01% at the floorplan | `make floorplan`, goals pass in the full run |
| SLVT share | at most 32% of cells | 0.4% (347 of 79,537) | `make figures` (third build) |
| Signals M1 to M7, power M8 and M9 | as stated | signals M2 to M7; M8 and M9 straps over the whole core | `make check-floorplan CHECK_STAGE=6_final` |
| Power at 800 MHz, workload activity | none stated | 79.7 mW | full sign-off run (third build) |
| Scan | 16 chains through every scan flop | 17,215 flops in 16 chains; shift simulated on the second build's routed netlist and on the third build's placement in CI, not on its routed netlist | `make scan-shift` |
| Control outputs after reset | never X | pass, three reset lengths | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30 and 19 of 20 caught (90% and 95%) | full sign-off run |
| Line and branch coverage | 90% | 98.3% of lines, 97.9% of branches, no exclusion | full sign-off run |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our models of the two SRAMs that the kit ships as stubs |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model of the ordering and drain rules, and the Murphi models (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | our own Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, pipeline, models, verification, design review |
| `handoff/` | the abstract, the SS, TT and FF timing models and the SDC of each mode, generated by `make views handoff` from the final database |
| `eco/` | revision B0: its RTL patch on A0, the make fragment that applies it to a copy and runs its ECO, its design description, and the patch derivation (`cone_patch.py`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the project's checks read, including deliberately bad ones |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module ($PYTHON_EXE), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, GNU make and Python 3. `make model` also needs Debian's `rumur` and a C compiler, and `make prove-drain` SymbiYosys (`sby`) with yices.

## Test command

```
make ci
```

It runs `signoff run signoff/hekla_aob.toml --only lock,design,bench,mutants,coverage`, the configuration ring's unit
bench, the four-state reset simulation (Icarus, `make reset-x`) and its bad-input test, the drain pass proof
(SymbiYosys with Yices, `make prove-drain`) and its bad-input test, the flow from synthesis through
global placement on the full design, the placed-design check in each mode (a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply fails it) and its bad-input test, `signoff run --early`
on the placed database, the gate-level scan shift simulation of all 16 chains (`make scan-shift`) and its bad-input test,
and the floorplan target check (utilization, outline, SRAM placement and orientation, keep-outs, pin sides, layers, scan
chains, SLVT share) with its bad-input test. `.ci/run` installs what these use and calls it. A clean clone of commit
d54ddac took 16 minutes at 4 threads on this machine, beside a routing run.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` (stages, each with a saved database under
`build/flow`), `make cts`, `groute`, `route`, `eco`, `final` (clock tree, global and detailed routing, the post-route
ECO, GDS and hand-off views; `FINAL_FROM=6_route` finishes without the ECO), `make views` (GDS, netlist, LEF, SPEF and
Liberty at SS, TT and FF and the SDC of each mode in `build/flow/handoff`, from `6_final.odb` alone), `make handoff`
(copies the small views into `handoff/`, which sign-off's rebuilt check holds equal to the built ones), `make landing-points` (the drop
analysis' landing points from the grid), `make model`, `make b0-rtl` and `b0-synth` (B0's patched RTL under `build/b0`
with its design description for `signoff/hekla_aob_b0.toml`, and its synthesis), `make b0` (B0's functional ECO on
`$(BUILD)/6_final.odb`, or `B0_FROM`, into `$(BUILD)/b0`: database, GDS, views and timing of each mode and corner), `make prove-drain` and `make test-prove-drain` (the drain pass
proof with SymbiYosys, and the same proof failing on a broken copy of the RTL), `make figures` (cells, area and buffer
counts of a stage), and `make signoff`, which rebuilds everything from a clean checkout, runs the project's own checks
on the final database and then every sign-off check. A stage runs again when the content of its scripts or sources
changes. Set `THREADS` to pin the
thread count (8 by default).

## Open items

- Setup at SS misses by 13.5 ps on 7 endpoints (worst `u_header_store.read_q[2]` to `u_drain.fill_entry[7]`) and hold
  at FF by 5.9 ps on 3 SRAM write-data inputs, after an ECO that routed every net again. The ECO repairs to +11.0 ps
  setup and +8.0 ps hold, and it now routes only the nets that repair changed, with every clock wire and every other
  signal wire kept. On a copy of the second A0 build that left -0.6 ps setup at SS on 2 SRAM inputs and -4.8 ps hold
  at FF on 2 port inputs, without port buffers (run record Incremental routing in the ECO stage). A swap of threshold
  flavour after the route, which keeps the wires, stopped with a segmentation fault in `repair_timing` and is not in the flow.
- The `scan_en` nets to the range-table entry gates' SE pins reach 335 ps at SS and 333 ps at FF after the ECO's route
  (limit 320 ps, 22 pins at FF). The ECO's `repair_design` ran with 10% slew margin on placement estimates.
- The clock tree has about 3,400 more buffers than the first build's, from its fanout limit of 8 and the leaf split, and hold repair
  needs about 4,700 delay cells, most on the port inputs of `tl_dat_data` and the gated port registers
  (runs/clock-tree-slew.rst).
- The block is about 62,300 cells against the plan's 50,000, at the smallest allowed table of 128 entries. The wide
  entry read mux and the atomic slots' line addresses in flops are the largest causes.
- The ingress hold registers absorb every bank-group collision, so the drain never passes the oldest range. `make
  prove-drain` proves it by k-induction with SymbiYosys (run record Drain pass proof). The passing branch of the drain
  (all twelve uncovered lines and six uncovered branches) is therefore dead logic in A0, about 1,770 cells, and the
  pass limit never acts.
- Detailed routing ends after its sixth iteration (`-droute_end_iter 6`), because on the first A0 build the seventh grew past 47 GB. On
  the second build both routes reached 0 violations within the six.
- The M8 straps are drawn by `flow/pdn.tcl` after pdngen, since pdngen drops every rail stack near an M8 strap of either
  net (runs/power-grid-rework.rst). The SRAM stack pads beside the straps are joined to them before fill
  (`flow/m8_pads.tcl`).
- The mutant survivors of the current draw are argued equivalent in `doc/verification.rst`. The two in the passing
  logic rest on the drain pass proof, which also passes on a copy with each of them. One bench check (an atomic sent
  by the fourth cycle after its late operand beat) reads the
  throughput section's bound as covering operand beats.

## RTL freeze

The RTL of revision A0 is frozen at commit 905e88e (the specification, section RTL freeze). One RTL change has been made
since. Commit 7043346 lets the header store put a record into the drain's prefetch buffer when the field stage is full
and the SRAM holds no unread record, because the workload run with seed 9 read 999 beats per kcycle against the
specification's 1000 (runs/throughput-seed9.rst). Synthesis of the changed RTL gives 62,280 cells, against 60,563 at the
freeze. The second A0 build contains it. The bench changed after the freeze: commit 41dd1aa added a bound on an atomic's send
after a late operand beat, and commit 4d99a0c judges reset-held outputs from the first clock edge on.
