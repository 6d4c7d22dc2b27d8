#!/usr/bin/env python3
"""Merge a placement estimate into an extraction, net by net.

B0's ECO times its new and changed nets on placement estimates and every other net on A0's extraction. OpenSTA's
read_spef replaces all of a corner's parasitics, so the two are merged into one file first: the base file (A0's
extraction) is copied with the blocks of the listed nets left out, and the listed nets' blocks from the estimate are
appended, converted to the base file's capacitance and resistance units. A listed net that the estimate does not
hold, a unit that is not known, or a block that does not end is an error.
"""
import argparse
import re
import sys

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def units(lines, path):
    found = {}
    for line in lines:
        if line.startswith("*D_NET") or line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
            break
        for key, table in (("*C_UNIT", CAP_UNITS), ("*R_UNIT", RES_UNITS)):
            if line.startswith(key):
                _, scale, unit = line.split()
                if unit.upper() not in table:
                    sys.exit(f"spef_merge: FAIL {path}: unit {unit} of {key} is not known")
                found[key] = float(scale) * table[unit.upper()]
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in found:
            sys.exit(f"spef_merge: FAIL {path}: no {key} line")
    return found


def blocks(lines, path):
    """Yields (start, end) line ranges of each *D_NET block, end exclusive and past its *END."""
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            if start is not None:
                sys.exit(f"spef_merge: FAIL {path}: block at line {start + 1} has no *END")
            start = number
        elif line.startswith("*END") and start is not None:
            yield start, number + 1
            start = None
    if start is not None:
        sys.exit(f"spef_merge: FAIL {path}: block at line {start + 1} has no *END")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name per line, as the database spells it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        nets = {line.strip() for line in handle if line.strip()}
    with open(args.base) as handle:
        base = handle.read().split("\n")
    with open(args.estimate) as handle:
        estimate = handle.read().split("\n")
    base_units = units(base, args.base)
    estimate_units = units(estimate, args.estimate)
    cap_scale = estimate_units["*C_UNIT"] / base_units["*C_UNIT"]
    res_scale = estimate_units["*R_UNIT"] / base_units["*R_UNIT"]

    names = {}
    in_map = False
    for line in base:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and line.split(" ", 1)[0][1:].isdigit():
                index, name = line.split(" ", 1)
                names[index] = unescape(name.strip())
            elif line.strip() == "":
                continue
            else:
                in_map = False

    out = []
    position = 0
    dropped = 0
    for start, end in blocks(base, args.base):
        token = base[start].split()[1]
        name = names.get(token, unescape(token))
        out.extend(base[position:start])
        if name in nets:
            dropped += 1
        else:
            out.extend(base[start:end])
        position = end
    tail = base[position:]

    added = set()
    section = None
    for start, end in blocks(estimate, args.estimate):
        fields = estimate[start].split()
        name = unescape(fields[1])
        if name not in nets:
            continue
        added.add(name)
        out.append(f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:.6g}")
        section = None
        for line in estimate[start + 1:end]:
            if line.startswith("*"):
                section = line.split()[0]
                out.append(line)
                continue
            parts = line.split()
            if section == "*CAP" and len(parts) in (3, 4):
                parts[-1] = f"{float(parts[-1]) * cap_scale:.6g}"
                line = " ".join(parts)
            elif section == "*RES" and len(parts) == 4:
                parts[-1] = f"{float(parts[-1]) * res_scale:.6g}"
                line = " ".join(parts)
            elif section in ("*CAP", "*RES") and parts:
                sys.exit(f"spef_merge: FAIL {args.estimate}: line not read: {line}")
            out.append(line)
    missing = sorted(nets - added)
    if missing:
        sys.exit(f"spef_merge: FAIL {len(missing)} listed nets not in the estimate, first {missing[0]}")
    out.extend(tail)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spef_merge: {dropped} extracted blocks replaced and {len(added) - dropped} nets added from the estimate")


if __name__ == "__main__":
    main()
