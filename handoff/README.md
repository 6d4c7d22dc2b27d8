# Hand-off views (generated)

Every file in this folder is generated; none is edited by hand. Sign-off's rebuilt check holds each one equal to
what the flow builds from the final database (Liberty figures within 1%).

| Files | Revision | Generator |
|---|---|---|
| `hekla_aob.lef`, `hekla_aob_{ss,tt,ff}.lib`, `hekla_aob_{func,shift}.sdc` | A0 | `make views handoff` (`flow/views_abstract.tcl`, `flow/views_liberty.tcl`, `flow/views_sdc.tcl`) on `build/flow/6_final.odb` |
| `b0/` (same names) | B0 | `make b0` (the same scripts on `build/flow/b0/6_final.odb`), copied by `make b0-handoff` |

Each Liberty corner is written in a session of its own. The GDS, the final netlist and the SPEF of each corner are
built by the same targets under `build/flow/handoff/` and `build/flow/b0/handoff/` and are not committed, for their
size. The integration notes (`doc/integration.rst`) describe the views, and what differs between A0 and B0.

The views of both revisions here come from the builds at commit 95c80d2 named in the project's README, copied by
`make handoff` and `make b0-handoff`; record: runs/atomic-send-shift.rst. The LEF and Liberty views are that run's. The
SDC views were written again by `flow/views_sdc.tcl` from the same final databases, with the same lines and the SRAM
cell derates in sorted order. B0's views come from its ECO on the same A0 database as A0's, and B0's ECO on an A0 built
again from an empty folder at that commit gave the same B0 views byte for byte. The design is not signed off until one
`make signoff` from an empty build folder passes (the README's Status).
