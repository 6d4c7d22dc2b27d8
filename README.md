# Hekla-AOB

Hekla-AOB is the inbound posted-write and atomic ordering buffer of a server processor's PCIe root-port memory interface.
It sits between one root port's transaction layer and the processor's fabric stop, buffers posted writes in eight
256x128 SRAM banks, drains them to the fabric by bank group, and lets an AtomicOp (FetchAdd, Swap, CAS up to 128 bits)
request line ownership ahead of earlier posted writes whose addresses it does not overlap. It completes an atomic only
after every earlier write has been acknowledged. The block is one flat ASAP7 design at 800 MHz with 128 range entries,
about 62,300 cells and eleven SRAMs.

<img src="doc/images/routed.png" width="180" alt="Routed Hekla-AOB, west edge on the left: the two bank columns with the header store and atomic SRAMs at the north end, logic in the west band, the channel and the east band, with the long signal wires coloured by layer"> <img src="doc/images/placement.png" width="200" alt="Placed Hekla-AOB, same view, cells coloured by layer">

Routed (left) and placed (right) databases of the fourth A0 build, the signed-off one (`make final`, commit 356a28e). The routed picture
shows every signal wire segment of 8 um or more, M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 cyan, with
each layer's opacity following its wire density, over the placed cells in grey (fill and taps left out) and the SRAMs
outlined. It is drawn by `scripts/routed_picture.py` (`make picture-routed`), the placed one by
`scripts/layout_picture.py` (`make picture`).

**Status: A0 signed off; B0 not signed off.** Revision A0 (its RTL frozen at 905e88e with one change after the freeze,
7043346) was built a fourth time from an empty build folder (`make final THREADS=8`; synthesis to detailed route with the
scripts of commit c1dd9cd, the ECO, finish and views with those of commit 356a28e). The full `signoff` run on it
(`signoff run signoff/hekla_aob.toml -j 8 --record`, 1,417 s, commit bffbc30) gave **SIGNOFF PASS**: 29 checks passed,
and frozen, antenna, levels, faults and record had nothing to judge. The project's own checks passed on the same
database: `make port-skew`, `make check-floorplan CHECK_STAGE=6_final` and `make scan-shift SCAN_STAGE=6_final`, each with
its bad-input test (runs/closure-a0-build4.rst). These were run as separate commands on one build, not as one `make
signoff` invocation. Revision B0 (the anti-starvation rule, specification section B0 anti-starvation rule) exists as
an RTL and bench patch in `eco/`, and `make b0` placed and routed its ECO on A0's signed-off database (54 cells
added, none moved, 0 router violations). B0's routed timing misses: setup at SS by 166.9 ps on 96 endpoints, hold at
FF by 8.9 ps (func) and 12.0 ps (shift), and 4 slew pins up to 642.5 ps, because the ECO's repair stopped before it
buffered the patch's loads on old nets (runs/eco-b0.rst). B0's views and its sign-off run are open, and release 1.0 has
not been run, so the block as a whole is not signed off or released.

## Targets and measured results

Figures are from the full sign-off run of the fourth A0 build (`signoff run signoff/hekla_aob.toml -j 8 --record`, commit
bffbc30, recorded in `runs/signoff.csv`, runs/closure-a0-build4.rst), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, SS, 5% derates, 38 ps uncertainty | 1,250 ps, slack >= 0 | +11.6 ps (`u_range_table.read_select_q[114]` to `u_drain.fill_entry[136]`); TT +213.5 ps, FF +315.5 ps; shift met by over 1.17 ns | full sign-off run (fourth build) |
| Hold, FF, 8 ps uncertainty | slack >= 0 | met at every corner and mode: FF +2.8 ps, TT +13.9 ps, SS +18.8 ps | full sign-off run (fourth build) |
| Port registers' clock against the mean arrival | within 62.5 ps | 40.6 ps at SS, 30.9 ps at TT, 29.1 ps at FF over 6,708 port registers; `make port-skew` reads the same 40.6 and 29.1 ps | full sign-off run and `make port-skew` (fourth build) |
| Clock slew at TT | at most 60 ps | 33.7 ps, 0 of 17,221 pins over | full sign-off run (fourth build) |
| Signal slew | at most 320 ps | 0 pins over at every corner and mode; worst 316.7 ps at SS (`port_buffer_fab_req_hdr_78` A) | full sign-off run (fourth build) |
| Routing | no open, short or spacing violation | 0 opens in 80,593 signal nets, 0 shorts, 0 rule violations; 1,046,780 um of signal wire | full sign-off run (fourth build) |
| DRC (ASAP7 deck) | no class of error beyond a stock block's | pass; 258 rules run, 61,863 markers in rules that stock blocks break too | full sign-off run (fourth build) |
| LVS (metal traced to pins) | every pin on its net | pass | full sign-off run (fourth build) |
| Static IR drop per rail | within 3% | VSS 1.31% (9.15 mV), VDD 1.10% (7.73 mV) | full sign-off run (fourth build) |
| Equivalence and RTL match of the final netlist | proved | equiv 6 of 6, rtl 7 of 7 | full sign-off run (fourth build) |
| Throughput, workload run | 1000 beats per kcycle | 1000 (seeds 5 and 9) | bench, full sign-off run |
| Atomic mix throughput | stated in the interface | 1000 | bench `atomic_mix` |
| Ownership request of a disjoint atomic | at most 6 cycles | cycle 4, asserted in the bench | bench `atomics` |
| Cells | about 50,000 | 62,280 synthesized at 128 range entries (first synthesis: 81,926 at 192); 79,589 routed, fill and taps aside, of them 1,512 port buffers, 2,076 in the `scan_en` tree, 7,818 hold cells and 5,234 clock buffers | full sign-off run, `make figures` (fourth build) |
| Outline and utilization | 4:1, 52% at the start | core 106.164 x 424.710 um fixed, die 46,240 um2 (goal at most 46,241); 52.01% at the floorplan | `make floorplan`, goals pass in the full run |
| SLVT share | at most 32% of cells | 0.4% (344 of 79,589) | `make figures` (fourth build) |
| Signals M1 to M7, power M8 and M9 | as stated | signals M2 to M7; M8 and M9 straps over the whole core | `make check-floorplan CHECK_STAGE=6_final` (fourth build) |
| Power at 800 MHz, workload activity | none stated | 79.7 mW (TT, workload seed 5) | full sign-off run (fourth build) |
| Scan | 16 chains through every scan flop | 17,215 flops in 16 chains of 1,070 to 1,082; shift simulated on the routed netlist, 1,274 cycles | `make scan-shift SCAN_STAGE=6_final` (fourth build) |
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
chains, SLVT share) with its bad-input test. `.ci/run` installs what these use and calls it. `.ci/run` on a clean clone
of commit c1dd9cd, with an empty HOME and `THREADS=4`, passed in 1,219 s on this machine, beside a routing run.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` (stages, each with a saved database under
`build/flow`), `make cts`, `groute`, `route`, `eco`, `final` (clock tree, global and detailed routing, the post-route
ECO, GDS and hand-off views; `FINAL_FROM=6_route` finishes without the ECO; `make eco2` runs a second ECO round on the
first one's routed database, and `FINAL_FROM=6_eco2` finishes from it), `make views` (GDS, netlist, LEF, SPEF and
Liberty at SS, TT and FF and the SDC of each mode in `build/flow/handoff`, from `6_final.odb` alone), `make handoff`
(copies the small views into `handoff/`, which sign-off's rebuilt check holds equal to the built ones), `make landing-points` (the drop
analysis' landing points from the grid), `make model`, `make b0-rtl` and `b0-synth` (B0's patched RTL under `build/b0`
with its design description for `signoff/hekla_aob_b0.toml`, and its synthesis), `make b0` (B0's functional ECO on
`$(BUILD)/6_final.odb`, or `B0_FROM`, into `$(BUILD)/b0`: database, GDS, views and timing of each mode and corner),
`make b0-handoff` (copies B0's small views into `handoff/b0/`), `make prove-drain` and `make test-prove-drain` (the drain pass
proof with SymbiYosys, and the same proof failing on a broken copy of the RTL), `make figures` (cells, area and buffer
counts of a stage), and `make signoff`, which rebuilds everything from a clean checkout, runs the project's own checks
on the final database and every sign-off check of A0, then B0's ECO, its reset and bench checks, the scan shift on its
routed netlist and every sign-off check of `signoff/hekla_aob_b0.toml`. A stage runs again when the content of its scripts or sources
changes. Set `THREADS` to pin the
thread count (8 by default).

## Open items

- Revision B0: `make b0` ran on the fourth A0 build's signed-off database (54 cells added, none moved, 0 router
  violations). Its repair stopped at RSZ-3006 (a kept output-port buffer) and RSZ-3009, so the routed B0 misses setup
  at SS by 166.9 ps (96 endpoints, TNS -4,609.5 ps), hold at FF by 8.9 ps in func and 12.0 ps in shift, and slew on 4
  pins (642.5 ps). The views, `make b0-handoff` and the B0 sign-off are open (runs/eco-b0.rst). B0 has no pending rows,
  since its sign-off has not been run. Release 1.0 (`signoff run --release` per configuration) has not been run, so the block as a whole is
  not released.
- The clock tree, its shift-mode hold step and global route repair with the SRAM clock pins' setup uncertainty lost
  (`flow/margins.tcl` sets a hold uncertainty on those pins, which replaces the clock's 38 ps for setup too). Only the
  ECO restores it. The next full build should set both in `flow/margins.tcl`; it changes the tree stage, so it was left
  for that build.
- Hold at FF closes by 2.8 ps and signal slew by 3.3 ps (316.7 ps at an output-port buffer input); both are thin.
- Hold repair adds 7,818 delay cells and the tree has 5,234 buffers for 17,221 sinks (79.7 mW). The port registers'
  skew is 40.6 ps from the mean at SS. No designed subtree for the port registers was built.
- A leaf of the `scan_en` tree can lose a sink that legalization moves away after the tree is built; the ECO opens the
  kept tree nets for its electrical repair, which mends it, but the tree is not regrouped after the clock tree stage.
- The block is about 62,300 cells against the plan's 50,000, at the smallest allowed table of 128 entries. The wide
  entry read mux and the atomic slots' line addresses in flops are the largest causes.
- The ingress hold registers absorb every bank-group collision, so the drain never passes the oldest range. `make
  prove-drain` proves it by k-induction with SymbiYosys (run record Drain pass proof). The passing branch of the drain
  (all twelve uncovered lines and six uncovered branches) is therefore dead logic in A0, about 1,770 cells, and the
  pass limit never acts.
- Detailed routing ends after its sixth iteration (`-droute_end_iter 6`), because on the first A0 build the seventh grew
  past 47 GB. The fourth build's route left 8 violations there, which the ECO's incremental route cleared.
- The M8 straps are drawn by `flow/pdn.tcl` after pdngen, since pdngen drops every rail stack near an M8 strap of either
  net (runs/power-grid-rework.rst). The SRAM stack pads beside the straps are joined to them before fill
  (`flow/m8_pads.tcl`).
- The mutant survivors of the current draw are argued equivalent in `doc/verification.rst`. The two in the passing
  logic rest on the drain pass proof, which also passes on a copy with each of them. One bench check (an atomic sent
  by the fourth cycle after its late operand beat) reads the
  throughput section's bound as covering operand beats.
- `signoff` checks 9 of A0's 17,301 registers against the RTL by random simulation only (17,292 proved).

## RTL freeze

The RTL of revision A0 is frozen at commit 905e88e (the specification, section RTL freeze). One RTL change has been made
since. Commit 7043346 lets the header store put a record into the drain's prefetch buffer when the field stage is full
and the SRAM holds no unread record, because the workload run with seed 9 read 999 beats per kcycle against the
specification's 1000 (runs/throughput-seed9.rst). Synthesis of the changed RTL gives 62,280 cells, against 60,563 at the
freeze. The second A0 build contains it. The bench changed after the freeze: commit 41dd1aa added a bound on an atomic's send
after a late operand beat, and commit 4d99a0c judges reset-held outputs from the first clock edge on.
