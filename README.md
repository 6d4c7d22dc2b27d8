# Hekla-AOB

Hekla-AOB is the inbound posted-write and atomic ordering buffer of a server processor's PCIe root-port memory interface.
It sits between one root port's transaction layer and the processor's fabric stop, buffers posted writes in eight
256x128 SRAM banks, drains them to the fabric by bank group, and lets an AtomicOp (FetchAdd, Swap, CAS up to 128 bits)
request line ownership ahead of earlier posted writes whose addresses it does not overlap. It completes an atomic only
after every earlier write has been acknowledged. The block is one flat ASAP7 design at 800 MHz with 128 range entries,
about 62,000 cells and eleven SRAMs.

<img src="doc/images/placement.png" width="140" alt="Placed Hekla-AOB, west edge on the left: range table and ingress in the west band, the two bank columns, fabric registers in the east band">

The picture is the placed database of commit 792e551 (`make place`), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** Revision A0 is placed with setup timing at SS within 3 ps of the period, and its clock tree
and global route are built. Detailed routing, the GDS and the full `signoff` run are still to come, and B0 has not started. The open items are
listed in `signoff/pending` and below.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% derates, 38 ps uncertainty | 1,250 ps, slack >= 0 | WNS -2.8 ps, TNS -3.6 ps after detailed placement (not routed) | runs/rtl-timing-closure.rst, commit 792e551 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | -13.1 ps after the clock tree, -29.4 ps at global route | runs/clock-tree-current.rst, commit 792e551 |
| Throughput, workload run | 1000 beats per kcycle | 1000 (seed 5), 999 (seed 9) | bench, commit 792e551 |
| Atomic mix throughput | stated in the interface | 1000 | bench `atomic_mix`, commit 792e551 |
| Ownership request of a disjoint atomic | at most 6 cycles | cycle 4, asserted in the bench | bench `atomics`, commit 792e551 |
| Cells | about 50,000 | 61,779 at 128 range entries (first synthesis: 81,926 at 192) | runs/rtl-timing-closure.rst |
| Outline and utilization | 4:1, 52% at the start | core 106.06 x 424.17 um, 52.00% | `make floorplan`, commit 792e551 |
| SLVT share | at most 32% of cells | 0.1% (70 of 63,283) after placement | placed database, commit 792e551 |
| Signals M1 to M7, power M8 and M9 | as stated | signals M2 to M7; M9 straps over the core, M8 straps only over the SRAMs | runs/pdn-m8-straps.rst |
| Static IR drop per rail | within 3% | not measured | open |
| Port budgets (tl 440, fab 500, cfg 625 ps) | against the mean clock arrival | constrained; `signoff run --early` in CI | CI |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 caught (survivors listed below) | `make function`, commit 792e551 |
| Line and branch coverage | 90% | 98.8% of lines, 98.5% of branches on the RTL of commit 144781a | doc/verification.rst |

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
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs that the project's checks read, including deliberately bad ones |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator, KLayout with its Python module ($PYTHON_EXE), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU make
and Python 3. `make model` also needs Debian's `rumur` and a C compiler.

## Test command

```
make ci
```

It runs `signoff run signoff/hekla_aob.toml --only lock,design,bench,mutants`, the configuration ring's unit bench, the
flow from synthesis through global placement on the full design, the placed-design check in each mode (a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply fails it) and its bad-input test,
`signoff run --early` on the placed database, and the floorplan target check with its bad-input test. `.ci/run` installs
what these use and calls it.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` (stages, each with a saved database under
`build/flow`), `make cts`, `route`, `final` (clock tree, routing, GDS and hand-off views), `make model`, and
`make signoff`, which rebuilds everything from a clean checkout and runs every sign-off check. Set `THREADS` to pin the
thread count (8 by default).

## Open items

- Placed setup at SS misses by 2.8 ps and five nets break the 320 ps slew limit after placement. After the clock tree
  and hold repair setup is at -134.1 ps, because the ingress hold-register clock gates sit near the root and hold buffers
  landed on setup paths (runs/clock-tree-current.rst).
- Detailed routing, GDS, IR drop, DRC and LVS have not been finished on this netlist, and the full `signoff` run has not
  been made.
- The block is about 62,000 cells against the plan's 50,000, at the smallest allowed table of 128 entries. The wide
  entry read mux and the atomic slots' line addresses in flops are the largest causes.
- The ingress hold registers absorb every bank-group collision, so the drain never passes the oldest range in any bench
  run. The passing branch of the drain is therefore not exercised, and no bench run shows the pass limit acting.
- The workload's second seed reads 999 beats per kcycle: one egress cycle is lost in a single-beat run after a 64-beat
  write. Not investigated yet.
- M8 straps cover only the SRAMs, because full-width M8 straps stopped the grid generator (PDN-0179).
- Mutant survivors not yet answered by better tests: an inverted bit in the drain's slot-distance sum, an inverted
  window-fill bit, a header-store half-row bit, a stuck window bit, the drain's atomic capture condition, the
  completion-valid counter's hold term (`completion_age_q`), and `operand_ready_q` stuck at 1. The last two mean that no
  run shows an atomic held back by its completion count or by a late operand beat.
- The scan shift simulation, the four-state reset simulation and the SLVT and outline scripts that issue the sign-off's
  missing checks are not written yet.
