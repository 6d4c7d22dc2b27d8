# A0's final database (generated)

`6_final.odb.xz` is A0's final database, compressed with xz, and `6_final.odb.sha256` its SHA-256 before compression.
Both are written by `make a0-archive` (`eco/b0.mk`) from `build/flow/6_final.odb`, and are not edited by hand.

They come from the third layout run of the atomic-send RTL (run record Atomic send priority and timed gated flops in
shift): `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from an empty build folder, with the closing and hold ECO
rounds of commit fab21f2, and the hand-off views in `handoff/` were made from the same database.

B0's ECO starts from this database byte for byte. `make signoff-b0` restores it into `build/a0`, checks its SHA-256
(`make test-a0-restore` shows the check rejecting a copy with one byte changed), extracts its parasitics as `make views`
does, and runs B0's ECO, B0's own checks and B0's sign-off with it as the A0 build. On the machine of that run, the
restored database equalled the build's byte for byte, and the extraction from it equalled the views' SPEF in every line
but the `*DATE` line.
