# Hekla-AOB

Hekla-AOB is the inbound posted-write and atomic ordering buffer of a server processor's PCIe root-port memory interface.
It sits between one root port's transaction layer and the processor's fabric stop, buffers posted writes in eight
256x128 SRAM banks, drains them to the fabric by bank group, and lets an AtomicOp (FetchAdd, Swap, CAS up to 128 bits)
request line ownership ahead of earlier posted writes whose addresses it does not overlap. It completes an atomic only
after every earlier write has been acknowledged. The block is one flat ASAP7 design at 800 MHz with 128 range entries,
about 62,300 cells and eleven SRAMs.

<img src="doc/images/routed.png" width="180" alt="Routed Hekla-AOB, west edge on the left: the two bank columns with the header store and atomic SRAMs at the north end, logic in the west band, the channel and the east band, with the long signal wires coloured by layer">

The routed database of the fifth A0 build, signed off on its recorded run (`make final`: stages to `6_eco` at
commit b5110c9, `6_fix` and the finish at commit 1165f7a). Every signal wire segment
of 8 um or more is drawn, M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 cyan, each layer's opacity following
its wire density, over the placed cells in grey (fill and taps left out) with the SRAMs outlined. It is drawn by
`scripts/routed_picture.py` (`make picture-routed`). The placed database is in `doc/images/placement.png` (`make
picture`). B0's layout differs from A0's by the 66 cells that its ECO adds and the nets that it routes again.

**Status: release 1.0 is signed off at commit a5d5087, the release commit.** On a clean clone of that commit, with the
build folder of the fifth A0 build and B0's ECO on it, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in 8,920 s
(2 h 29 min) and exited 0: every own check passed, and both configurations gave **SIGNOFF PASS** with the release bars,
A0 (`signoff/hekla_aob.toml`) with 30 checks passed and B0 (`signoff/hekla_aob_b0.toml`) with 31
(runs/release-1.0.rst, section Release run at commit a5d5087). B0 is the anti-starvation rule (specification, section
B0 anti-starvation rule), placed and routed as an ECO on A0's final database by `make b0`. Its ECO adds 66 cells,
removes 9, and moves or resizes none; it reroutes 175 nets and leaves the clock tree, pins, pin order and outline
unchanged. Targets that the sign-off limits do not hold, and the known weaknesses, are listed under Open items: the
cell count is 62,300 against the plan's 50,000, and sign-off's rtl check leaves 9 registers of each revision to random
runs, which the project's own next-state proofs close.

**Release 1.0.1 is in progress and not signed off.** A rebuild of release 1.0 from an empty build folder gave another
layout, so its views failed sign-off's rebuilt check. The first stage that differed is the clock tree's, where
`optimize_mirroring` flipped a few cells whose flip leaves the wire length equal in some runs and not in others from
the same database (run record Rebuild repeatability). Commit 1e8f175 flips cells by the flow's own `flow/mirror.tcl`
instead, and every stage repeated so far gives a byte-identical database from the same input. From that commit on, a
build gives another layout than the fifth build, so the views in `handoff/` and `handoff/b0/` are still release 1.0's
and the rebuilt check fails on a new build until release 1.0.1's views replace them. Release 1.0.1 is `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from an empty build folder at commit 1e8f175, started at 12:06 UTC on 2026-12-25.
By 16:15 it had built A0 through its views (func SS setup +16.3 ps, hold +8.1 ps or more at every mode and corner
by the flow's own timing sessions, 616 ECO cells, 79,852 cells); it was stopped there, before B0's ECO and both sign-off runs,
ahead of the session's end (runs/release-1.0.1.rst). It resumes from the saved stages.

## Targets and measured results

Both columns are from the release run, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone of commit
a5d5087 with signoff 1.6d (SIGNOFF PASS for each; runs/release-1.0.rst, section Release run at commit a5d5087). A0's
database is the fifth build (stages to `6_eco` at commit b5110c9, `6_fix` and the finish at commit 1165f7a, views of
commit 20dd144); its figures equal those of `signoff run signoff/hekla_aob.toml -j 7 --record` at commit 1165f7a,
recorded in `runs/signoff.csv`. B0's database is its ECO on that build (commit 021e781, views of commit edc0db3).

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Setup, func, SS, 5% derates, 38 ps uncertainty | 1,250 ps, slack >= 0 | +8.7 ps (`u_range_table.read_select_q[114]` to `u_drain.fill_entry[136]`); TT +216.6, FF +317.3 ps | +8.9 ps, same path; TT +206.5, FF +308.6 ps |
| Setup, shift | slack >= 0 | +1,176.3 / +1,198.7 / +1,210.8 ps at SS / TT / FF | +1,176.3 / +1,198.7 / +1,210.8 ps |
| Hold, 8 ps uncertainty | slack >= 0 | SS +8.1 ps (`tl_hdr_data[41]` to `u_atomic_queue.g_slot[22].fields_q[41]`), FF +9.1, TT +12.0 ps, both modes | FF +9.1 ps (`u_atomic_queue.g_slot[40].fields_q[43]` to the scan input of `g_slot[45].fields_q[43]`), TT +12.0, SS +12.1 ps, both modes |
| TNS, every mode and corner | 0 | 0 | 0 |
| Port registers' clock against the mean arrival | within 62.5 ps | 47.3 / 33.8 / 33.2 ps at SS / TT / FF over 6,708 port registers | 47.3 / 33.8 / 33.2 ps over 6,709 |
| Clock slew at TT | at most 60 ps | 33.7 ps, 0 of 17,221 pins over | 33.7 ps, 0 of 17,232 pins over |
| Signal slew | at most 320 ps | 0 pins over; worst 284 ps (a table clock gate's SE pin, SS) | 0 pins over; worst 287.8 ps (a hold-register clock gate's SE pin, SS) |
| Routing | no open, short or spacing violation | 0 opens in 80,606 nets, 0 shorts, 0 violations | 0 opens in 80,663 nets, 0 shorts, 0 violations |
| DRC (ASAP7 deck) and LVS (metal traced to pins) | pass | pass, pass | pass, pass |
| Static IR drop per rail | within 3% | VSS 1.31%, VDD 1.10% | VSS 1.31%, VDD 1.10% |
| Equivalence of the final netlist with its synthesis | proved | 791 of 791 outputs, 17,221 of 17,221 registers | 791 of 791 outputs, 17,232 of 17,232 registers |
| Final netlist against the RTL | proved | 17,292 of 17,301 registers proved, 9 on random cycles only | 17,303 of 17,312 proved, the same 9 on random cycles only |
| Throughput, workload run | 1000 beats per kcycle | 1000 | 1000, and 1000 in the starve run |
| Cells | about 50,000 | 62,280 synthesized; 79,602 in the routed DEF (`make picture-routed`) | 62,942 synthesized; 79,659 routed (`make figures`) |
| ECO instances added plus moved | at most 200 | | 66 (66 added, 0 moved) |
| Clock tree, pins, pin order, outline | frozen in B0 | | 0 changes; the 11 new flops are the tree's only new sinks |
| Outline | 4:1, 52% at the start | die 46,240 um2 (goal at most 46,241), 52.01% at the floorplan | the same |
| Power at 800 MHz, workload activity | none stated | 79.7 mW (TT, seed 5) | 79.8 mW |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Line and branch coverage | 90% | 98.3%, 97.9% | 98.3%, 98.0% |
| Scan | 16 chains through every scan flop | 17,215 flops in 16 chains, shift simulated on the routed netlist | 17,226 flops in 16 chains, shift simulated on B0's routed netlist |
| Control outputs after reset | never X | pass (`make reset-x`) | pass (`make b0-reset-x`) |

Other A0 figures, from the fifth build's routed database (the script of `make figures`, run at commit 1ec6d7e, and
`make check-floorplan CHECK_STAGE=6_final` in the release run at commit a5d5087): 1,512 port buffers, 2,076 cells in
the `scan_en` tree, 7,822 hold cells and 5,234 clock buffers (B0: 7,827 hold cells, the rest the same); SLVT 330 of
79,602 cells, 0.4% (limit 32%); signals on M2 to M7 and power straps on M8 and M9. The atomic ownership request of a disjoint atomic
comes at cycle 4 (limit 6), asserted in the bench run `atomics`.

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
`$FLOW_HOME/platforms/asap7`, GNU make and Python 3. `make model` also needs Debian's `rumur` and a C compiler, `make prove-drain` SymbiYosys (`sby`) with Yices, and
`make prove-points` `yosys-abc`.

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
the floorplan target check (utilization, outline, SRAM placement and orientation, keep-outs, pin sides, layers, scan
chains, SLVT share) with its bad-input test, and the next-state proofs of the 9 registers that sign-off's rtl check
leaves to random runs (`make prove-points-a0`) on the synthesized netlist, with their two bad-input tests. `.ci/run`
installs what these use and calls it. `.ci/run` on a clean clone of commit ba01ab2, with an empty HOME and `THREADS=4`, passed in
2,575 s on this machine, pinned to 7 cores beside release 1.0.1's build (at a5d5087, with nothing else running: 2,090 s).

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` (stages, each with a saved database under
`build/flow`), `make cts`, `groute`, `route`, `eco`, `final` (clock tree, global and detailed routing, the post-route
ECO, the reroute of the nets that the ECO's route left with a violation (`6_fix`), GDS and hand-off views; `FINAL_FROM=6_route` finishes without the ECO; `make eco2` runs a second ECO round on the
first one's routed database, and `FINAL_FROM=6_eco2` finishes from it), `make views` (GDS, netlist, LEF, SPEF and
Liberty at SS, TT and FF and the SDC of each mode in `build/flow/handoff`, from `6_final.odb` alone), `make handoff`
(copies the small views into `handoff/`, which sign-off's rebuilt check holds equal to the built ones), `make landing-points` (the drop
analysis' landing points from the grid), `make model`, `make b0-rtl` and `b0-synth` (B0's patched RTL under `build/b0`
with its design description for `signoff/hekla_aob_b0.toml`, and its synthesis), `make b0` (B0's functional ECO on
`$(BUILD)/6_final.odb`, or `B0_FROM`, into `$(BUILD)/b0`: database, GDS, views and timing of each mode and corner),
`make b0-handoff` (copies B0's small views into `handoff/b0/`), `make prove-drain-b0` and `make test-prove-drain-b0` (the drain pass proof on B0's RTL and on a broken copy of it), `make prove-points` (the next-state proofs on both revisions' netlists), `make prove-drain` and `make test-prove-drain` (the drain pass
proof with SymbiYosys, and the same proof failing on a broken copy of the RTL), `make figures` (cells, area and buffer
counts of a stage), `make stage-digest` (checksums of a stage's database by DEF section, `DIGEST_STAGE`, for comparing two builds of one stage), `make power-classes` (sign-off's instance power and the cell area by class, the hold cells by the
endpoint they serve and the clock tree's leaves, from a routed database and a sign-off run's folder, `CLASSES_SIGNOFF`), and `make signoff`, which rebuilds everything from a clean checkout, runs the project's own checks
on the final database and B0's ECO (alone, since its detailed route needs more than 35 GB), then every sign-off check
of A0 in the background while it runs B0's reset, bench, drain pass proof and next-state proof checks and the scan
shift on its routed netlist, and then, when A0's sign-off has ended, every sign-off check of `signoff/hekla_aob_b0.toml`
(the two sign-off runs side by side ran out of memory once, runs/release-1.0.rst); each sign-off run gets
`SIGNOFF_JOBS` cores (8 by default). `SIGNOFF_FLAGS=--release` gives both sign-off runs the release bars. A stage runs again when the content of its scripts or sources
changes. Set `THREADS` to pin the
thread count (8 by default).

## Open items

- Release 1.0 was signed off on a build folder whose stages were made at commits b5110c9 and 1165f7a (B0's ECO at
  021e781). A rebuild from an empty build folder at commit 2a780fd, on another machine, failed the rebuilt check, and
  one at commit e71fe6d on this machine first differed from the fifth build at the clock tree stage, in
  `optimize_mirroring` (run record Rebuild repeatability). Release 1.0.1 is the rebuild with the flow's own mirroring
  and is not finished. The detailed route and the ECO's route have not been repeated from one input, and two whole
  `make signoff` runs from empty build folders have not been compared.
- The clock tree, its shift-mode hold step and global route repair with the SRAM clock pins' setup uncertainty lost
  (`flow/margins.tcl` sets a hold uncertainty on those pins, which replaces the clock's 38 ps for setup too). Only the
  ECO restores it. The next full build should set both in `flow/margins.tcl`; it changes the tree stage, so it was left
  for that build.
- Hold closes by 8.1 ps on the fifth A0 build (2.8 ps at FF on the fourth) and by 9.1 ps on B0, and signal slew by
  36 ps on A0 and 32 ps on B0 (the fourth build: 3.3 ps, 316.7 ps at an output-port buffer input).
- Hold repair adds 7,822 delay cells and the tree has 5,234 buffers for 17,221 sinks (79.7 mW). The port registers'
  skew is 47.3 ps from the mean at SS. No designed subtree for the port registers was built.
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
- tool: `signoff`'s rtl check leaves 9 registers of each revision to its random runs (A0 17,292 of 17,301 proved,
  B0 17,303 of 17,312): `u_drain.window_filled[0]` and bit 6 (`last_stored[6]`) of the eight `u_ingress.ahead_q`
  entries. The check passes, as its rules allow, but the release requirement that B0's checks prove with no undecided
  point is not met by it. The row cannot stand in `signoff/pending`, since a row under which nothing fails must be
  removed. The project's own `make prove-points` stands in. It proves each of the 9 next-state functions of the
  synthesized netlist against the RTL's. Synthesis merged `u_ingress.header_atomic_q` into `u_ingress.event_atomic`
  and replaced bit 0 of `u_ingress.written_slot[0]` by a constant, and the script proves both facts as lemmas in the
  same run before it uses them (`doc/verification.rst`, section Next-state proofs). All 9 are proved in each revision (A0 in `make ci`, B0 by `make prove-points-b0`
  at commit 3603dee, again at 021e781, in the runs at 1450bec and 179a171, and in the release run at a5d5087), and the script's two bad-input tests fail as they must. The same 9 points
  were left to random runs again by signoff 1.6d on the fifth A0 build, and on both revisions in the release run.
- B0's four mutant survivors are A0's four at shifted lines. Two of the arguments rest on the drain pass proof, which
  `make prove-drain-b0` also passes on B0's RTL, and its bad-input test `make test-prove-drain-b0` fails as it must.

## RTL freeze

The RTL of revision A0 is frozen at commit 905e88e (the specification, section RTL freeze). One RTL change has been made
since. Commit 7043346 lets the header store put a record into the drain's prefetch buffer when the field stage is full
and the SRAM holds no unread record, because the workload run with seed 9 read 999 beats per kcycle against the
specification's 1000 (runs/throughput-seed9.rst). Synthesis of the changed RTL gives 62,280 cells, against 60,563 at the
freeze. The second A0 build contains it. The bench changed after the freeze: commit 41dd1aa added a bound on an atomic's send
after a late operand beat, and commit 4d99a0c judges reset-held outputs from the first clock edge on.
