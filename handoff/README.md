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

A0's views here were built by the third layout run of the atomic-send RTL (`make signoff THREADS=8
SIGNOFF_FLAGS=--release` from an empty build folder at commit d390058, with the closing and hold ECO rounds of commit
fab21f2; record: runs/atomic-send-shift.rst) and copied by hand in commit 260f71d with the files that `make handoff`
copies. Sign-off's rebuilt check held them equal to that build's. The database they come from is kept in `eco/a0/`.
B0's views in `b0/` are release 1.0.1's (`make signoff` at commit 1e8f175, record: runs/release-1.0.1.rst), with the
RTL before the atomic-send change; B0 of the current RTL has no views yet.
