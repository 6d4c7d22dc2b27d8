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

The views of both revisions here are those of the release run named in the project's README (`make signoff
SIGNOFF_FLAGS=--release` from an empty build folder in a clean clone of commit 44b9e89, SIGNOFF PASS for A0 and for B0;
record: runs/atomic-send-shift.rst). They equal that run's views byte for byte, and sign-off's rebuilt check held them
equal; `make handoff` and `make b0-handoff` copy them from a build. B0's views come from its ECO on that run's A0 database.
