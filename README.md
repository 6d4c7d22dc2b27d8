# Hekla-AOB

Hekla-AOB is the inbound posted-write and atomic ordering buffer of a server processor's PCIe root-port memory interface.
It sits between one root port's transaction layer and the processor's fabric stop, buffers posted writes in eight
256x128 SRAM banks, drains them to the fabric by bank group, and lets an AtomicOp (FetchAdd, Swap, CAS up to 128 bits)
request line ownership ahead of earlier posted writes whose addresses it does not overlap. It completes an atomic only
after every earlier write has been acknowledged. The block is one flat ASAP7 design at 800 MHz with 128 range entries,
about 63,500 cells and eleven SRAMs.

<img src="doc/images/routed.png" width="180" alt="Routed Hekla-AOB, revision A0 of the atomic-send RTL, west edge on the left: the two bank columns with the header store and atomic SRAMs at the north end, logic in the west band, the channel and the east band, with the long signal wires coloured by layer">

The routed database of A0 from the third layout run of the atomic-send RTL (`make signoff` from an empty build folder
at commit d390058, with the closing and hold ECO rounds of commit fab21f2; run record Atomic send priority and timed
gated flops in shift). Every signal wire segment of 8 um or more is drawn, M2 blue, M3 red, M4 green, M5 orange, M6
purple and M7 cyan, each layer's opacity following its wire density, over the placed cells in grey (fill and taps left
out) with the SRAMs outlined. It is drawn by `scripts/routed_picture.py` (`make picture-routed`). The placed database
of the same run is in `doc/images/placement.png` (`make picture`).

**Status: A0 and B0 of the current RTL are signed off.** The atomic send has priority on the two atomic SRAMs (section RTL freeze), and mode `shift` leaves
`scan_en` free, so that the flops behind the clock gates are timed. A0 is laid out by the flow from synthesis to its
views, with two ECO rounds after the two of the default flow: a closing round that gives 14 clock leaves of late or
early port registers the input of an on-time leaf and repairs the setup that the second round's estimates left short,
and a hold round (`flow/eco_close.tcl`, `flow/eco_hold.tcl`). B0 (the anti-starvation rule, specification section B0
anti-starvation rule) is `make b0`'s functional ECO on A0's final database: 63 instances added and none moved, with the
clock tree, pins and outline unchanged.

The release run is `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` from an empty build folder in a clean
clone of commit 44b9e89 (run record Atomic send priority and timed gated flops in shift, section Release run from an
empty folder). It built every stage of A0 at 8 threads and of B0's ECO at 12 (`B0_THREADS`), ran the project's own
checks on both revisions and gave **SIGNOFF PASS** for `signoff/hekla_aob.toml` (30 checks passed) and for
`signoff/hekla_aob_b0.toml` (31), with signoff 1.6d and the locked limits compared. `handoff/` and `handoff/b0/` equal
that run's views byte for byte, and `runs/signoff.csv` holds its figures. Not run by it: `make model`, `make bench-256`
and A0's next-state proofs (`make prove-points-a0`, which `make ci` runs). The commits after 44b9e89 change documents
only.

## Targets and measured results

Both columns are from sign-off's `report.json` of the release run named above (signoff 1.6d).

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Setup, func, SS, 5% derates, 38 ps uncertainty | 1,250 ps, slack >= 0 | +2.1 ps (`tl_hdr_data[0]` to the clock-gate enable of range entry 62); TT +161.2, FF +248.8 ps on the same path | +4.3 ps (the same path); TT +162.2, FF +248.7 ps |
| Setup, shift | slack >= 0 | +1,186.1 / +1,205.2 / +1,215.0 ps at SS / TT / FF, every gated flop timed | +1,186.1 / +1,205.2 / +1,215.0 ps, every gated flop timed |
| Hold, 8 ps uncertainty | slack >= 0 | FF +9.6 ps (`tl_hdr_data[25]` to `record_fields[47]`), TT +16.1, SS +17.0 ps, both modes | FF +7.8 ps (`epoch_q[5]` of range entry 99 to `completion_flag_q[99]`), TT +16.1, SS +19.4 ps, both modes |
| TNS, every mode and corner | 0 | 0 | 0 |
| Port registers' clock against the mean arrival | within 62.5 ps | 59.4 / 52.8 / 50.2 ps at SS / TT / FF over 6,748 port registers | 59.3 / 52.8 / 50.1 ps over 6,749 port registers |
| Clock slew at TT | at most 60 ps | 52.5 ps, 0 of 17,237 pins over | 52.5 ps, 0 of 17,248 pins over |
| Signal slew | at most 320 ps | 0 pins over; worst 286.8 ps (`place19493/A`, SS) | 0 pins over; worst 288.9 ps (`place16326/A`, SS) |
| Routing | no open, short or spacing violation | 0 opens in 76,582 nets, 0 shorts, 0 violations | 0 opens in 76,634 nets, 0 shorts, 0 violations |
| DRC (ASAP7 deck) and LVS (metal traced to pins) | pass | pass, pass | pass, pass |
| Static IR drop per rail | within 3% | VSS 1.32%, VDD 1.03% | VSS 1.32%, VDD 1.03% |
| Equivalence of the final netlist with its synthesis | proved | 791 of 791 outputs, 17,237 of 17,237 registers | 791 of 791 outputs, 17,248 of 17,248 registers |
| Final netlist against the RTL | proved | 17,294 of 17,303 registers proved, 9 on random cycles only | 17,305 of 17,314 registers proved, the same 9 on random cycles only |
| Throughput, workload run | 1000 beats per kcycle | 1000 (atomic mix 999, single beat 1000) | 1000 (atomic mix 999, single beat 1000), and 1000 in the starve run |
| Cells | about 50,000 | 63,483 synthesized; 74,582 placed and routed | 63,185 synthesized; 74,634 placed and routed |
| ECO instances added plus moved | at most 200 | | 63 (63 added, 0 moved) |
| Clock tree, pins, pin order, outline | frozen in B0 | | 0 changes |
| Outline | 4:1, 52% at the start | die 46,240 um2 (goal at most 46,241), 52.26% at the floorplan | die 46,240 um2, as A0 |
| Power at 800 MHz, workload activity | none stated | estimate: 78.58 mW (TT, seed 5) | estimate: 78.61 mW (TT, seed 5) |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Line and branch coverage | 90% | 98.3%, 98.0% | 98.4%, 98.0% |
| Scan | 16 chains through every scan flop | 17,231 flops in 16 chains, shift simulated on the routed netlist | 17,242 flops in 16 chains, shift simulated on the routed netlist |
| Control outputs after reset | never X | pass (`make reset-x`) | pass (`make b0-reset-x`) |

The figures marked as estimates, and A0's power, rest on the kit's SRAM placeholder views, which have one typical
corner (0.7 V, 25 C) with flat setup and hold times that the SDC's 10% derate does not scale. Sign-off marks every path
that touches an SRAM as an estimate for the same reason; A0's worst setup and hold paths touch none.

Other figures of A0's final database (`scripts/stage_figures.tcl` on `6_final.odb`, and `make check-floorplan
CHECK_STAGE=6_final` in the run): cell area 12,651 um2 (goal at most 13,400), 1,512 port buffers, 2,095 cells in the
`scan_en` tree, 4,098 hold cells and 3,110 clock buffers; SLVT 1,050 of 74,582 cells, 1.4% (limit 32%); signals on M2
to M7 and power straps on M8 and M9. The atomic ownership request of a disjoint atomic comes at cycle 4 (limit 6),
asserted in the bench run `atomics`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our models of the two SRAMs that the kit ships as stubs |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model of the ordering and drain rules, and the Murphi models (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | our own Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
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
unconstrained endpoint, a register without a setup or a hold check, an illegal macro or an unconnected supply fails it) and its two bad-input tests, `signoff run --early`
on the placed database, the gate-level scan shift simulation of all 16 chains (`make scan-shift`) and its bad-input test,
the floorplan target check (utilization, outline, SRAM placement and orientation, keep-outs, pin sides, layers, scan
chains, SLVT share) with its bad-input test, and the next-state proofs of the 9 registers that sign-off's rtl check
leaves to random runs (`make prove-points-a0`) on the synthesized netlist, with their two bad-input tests. `.ci/run`
installs what these use and calls it. `.ci/run` on a clean clone of commit b9aa6af, with an empty HOME and the default `THREADS=8`, passed in
693 s, pinned to 7 cores while a layout run used the others.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` (stages, each with a saved database under
`build/flow`), `make cts`, `groute`, `route`, `eco`, `final` (clock tree, global and detailed routing, the post-route
ECO in two repair rounds, a closing round and a hold round, each followed by the reroute of the nets that its route
left with a violation (`6_eco`, `6_fix`, then `6_eco2`, `6_fix2`, then `6_close`, `6_fix3`, then `6_hold`, `6_fix4`;
`make eco2` stops after the second round and `make close` after the hold round), GDS and hand-off views;
`FINAL_FROM=6_route` finishes without the ECO and `FINAL_FROM=6_fix2` after the two repair rounds), `make views` (GDS, netlist, LEF, SPEF and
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
`SIGNOFF_JOBS` cores (8 by default). B0's ECO stages run at `B0_THREADS` threads (12 by default). `SIGNOFF_FLAGS=--release` gives both sign-off runs the release bars. A stage runs again when the content of its scripts or sources
changes. Set `THREADS` to pin the
thread count (8 by default).

## Open items

- The closing round is fitted to this layout: its 45 ps gap between the second round's estimate and the extraction
  was read off this build, and it moved 14 clock leaves by their extracted arrivals. Setup closes by 2.1 ps at SS and
  hold by 9.6 ps at FF; the port registers lie within 59.4 ps of the mean at SS against 62.5 ps, the latest on the
  gated leaves of atomic slot 39, which the round does not move. Each repair round judges the nets it changes by their
  placement estimates, which read up to 45 ps optimistic on the long nets of the range table's write enable.
- B0's ECO times its added and changed nets on their placement estimate merged into A0's extraction
  (`flow/spef_merge.py`) and repairs them with 65 ps of setup margin, because the routed `starve_active` path read
  59 ps slower than its estimate. That margin was read off this one ECO. B0 closes setup by 4.3 ps at SS, on the same input path as
  A0, and hold by 7.8 ps at FF.
- A0 carries 4,098 hold delay cells, and its tree 3,110 clock buffers for 17,237 sinks (78.58 mW, cell area
  12,651 um2). No designed subtree for the port registers was built. The release 1.1 targets for hold cells
  (4,000) and the block's power (76.0 mW) are missed, and the clock tree's power was not measured on this build
  (section Release 1.1).
- The block is about 63,500 cells against the plan's 50,000, at the smallest allowed table of 128 entries. The wide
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
- The three mutant survivors of the current draw (27 of 30 killed, 19 of 20 control) are argued equivalent in
  `doc/verification.rst`. The two in the passing logic rest on the drain pass proof, which also passes on a copy with
  each of them. One bench check (an atomic sent
  by the fourth cycle after its late operand beat) reads the
  throughput section's bound as covering operand beats.
- tool: `signoff`'s rtl check leaves 9 registers of each revision to its random runs (A0 17,294 of 17,303 and B0
  17,305 of 17,314 proved in the release run named under Status): `u_drain.window_filled[0]` and bit 6 (`last_stored[6]`) of the eight `u_ingress.ahead_q`
  entries. The check passes, as its rules allow, but the release requirement that B0's checks prove with no undecided
  point is not met by it. The row cannot stand in `signoff/pending`, since a row under which nothing fails must be
  removed. The project's own `make prove-points` stands in. It proves each of the 9 next-state functions of the
  synthesized netlist against the RTL's. Synthesis merged `u_ingress.header_atomic_q` into `u_ingress.event_atomic`
  and replaced bit 0 of `u_ingress.written_slot[0]` by a constant, and the script proves both facts as lemmas in the
  same run before it uses them (`doc/verification.rst`, section Next-state proofs). All 9 are proved in each revision (A0 in `make ci`, B0 by `make prove-points-b0`
  in the release run), and the script's two bad-input tests fail as they must.
- The atomic bursts run at 128 entries in the bench and at 256 only by `make bench-256`, which CI does not run. They
  cover header intervals of 1, 2, 3 and 5 cycles, with no write pending and the fabric always ready.
- The next-state proofs' lemma test (`make test-prove-points-lemma`) now spoils only the two `written_slot` lemmas.
  The lemma of a flop with the same next-state function as another (`header_atomic_q`) is no longer in the cone of any
  proof, so that kind of lemma has no bad-input test.
- B0's mutants in the release run: 27 of 30 and 19 of 20 control caught, lines 98.4%, branches 98.0%. The four
  survivors are A0's four at B0's line numbers. The drain pass proof passes on B0's RTL (`make prove-drain-b0`, and
  its bad-input test fails as it must), but the two passing-logic survivors were put into a copy of the RTL and proved
  unreachable on A0's RTL only.

## Release 1.1

Release 1.1 is A0 with its excess clock buffers and hold cells taken out, and B0's ECO again on it, with the RTL of
both revisions unchanged. It is deferred. The cell area is a goal in `signoff/hekla_aob.toml`; the power targets are
not, since the requirements state no power bound, and the measured power is an estimate. The flow holds the release's
clock tree and hold changes (run records Clock tree of the gated groups, Hold cells at their causes and Release 1.1
run): the gated trees of the range entries and atomic-queue slots are one level of leaves of at most 8 flops with a
buffer at their centre, each SRAM is clocked from an earlier net of the register tree, the chains are stitched in the
order of a walk of the clock tree, the `scan_en` tree is built again after the clock tree, `flow/margins.tcl` restores
the SRAM clock pins' setup uncertainty, global route estimates the clock wires as the tree stage does before its
repair, and each ECO round halves a clock leaf over the slew limit and moves slow registers off the gates' tree and
slow SRAM clock buffers onto their pins. The port registers have no subtree of their own.

A0 of the release run named under Status against the 1.1 targets (`scripts/stage_figures.tcl` and sign-off's
figures):

| Figure | 1.1 target | A0 |
|---|---|---|
| clock tree cells, buffers and balancing loads | at most 3,500 | 3,110 clock buffers; the balancing loads were not counted |
| power of the clock tree's cells | at most 5.0 mW | not measured on this build |
| hold delay cells | at most 4,000 | 4,098, missed |
| cell area (sign-off's cell_area_um2) | at most 13,400 um2 | 12,651 um2, met |
| power at TT, workload run (power_mw) | at most 76.0 mW | estimate: 78.58 mW, missed |

## RTL freeze

The RTL of revision A0 is frozen at commit 905e88e (the specification, section RTL freeze). Two RTL changes have been made
since. Commit 7043346 lets the header store put a record into the drain's prefetch buffer when the field stage is full
and the SRAM holds no unread record, because the workload run with seed 9 read 999 beats per kcycle against the
specification's 1000 (runs/throughput-seed9.rst). Synthesis of the changed RTL gives 62,280 cells, against 60,563 at the
freeze. The second A0 build contains it. Commit 9b3437e gives the atomic send priority on the 128x64 and the 64x256,
because a burst of atomics at one header every one or two cycles held every send back to the end of the burst. A row or
operand write in the send's cycle waits one cycle in its ingress register. Synthesis of that RTL gives 63,494 cells, and
A0's layout under Status contains it. The bench changed after the freeze: commit 41dd1aa added a bound on an atomic's send
after a late operand beat, and commit 4d99a0c judges reset-held outputs from the first clock edge on.
