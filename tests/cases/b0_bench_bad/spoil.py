#!/usr/bin/env python3
import sys

# Each variant breaks the anti-starvation rule of a B0 copy of aob_drain.sv in one way the B0 bench must catch
VARIANTS = {
    # the copy as built, on which the run must pass
    "none": [],
    # the count stops at 512 with bit 0 clear, so the rule never turns on
    "threshold": [
        ("assign starve_active = starve_count_q[9];",
         "assign starve_active = starve_count_q[9] & starve_count_q[0];"),
    ],
    # the count keeps its value when the head issues, so the next head starts where the last one stopped
    "no_clear": [
        ("    end else begin\n      starve_count_q <= '0;\n    end",
         "    end"),
    ],
    # while the rule is active the drain prefers a younger complete range, and the assertion that would see it is gone
    "pass": [
        ("    if (start_ok[0]) begin\n      pick = 2'd0;",
         "    if (starve_active && start_ok[1]) begin\n      pick = 2'd1;\n    end else if (start_ok[0]) begin\n      pick = 2'd0;"),
        ("start_ok[position] = pass_enable & window_valid_q[position]",
         "start_ok[position] = ooo_enable & window_valid_q[position]"),
        ("      starve_oldest_only: assert (!(start_go && starve_active) || (pick == 2'd0));\n", ""),
    ],
    # while the rule is active the drain starts nothing, the reading of the rule that design review B1 rejected
    "pause": [
        ("assign start_go = ~active_q & ~atomic_go & room & |start_ok;",
         "assign start_go = ~active_q & ~atomic_go & room & |start_ok & ~starve_active;"),
    ],
}

variant, path = sys.argv[1], sys.argv[2]
text = open(path).read()
for old, new in VARIANTS[variant]:
    if text.count(old) != 1:
        sys.exit(f"spoil: {variant}: {old.strip().splitlines()[0]!r} not found once in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"spoil: {variant} applied to {path}")
