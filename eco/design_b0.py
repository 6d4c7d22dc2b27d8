#!/usr/bin/env python3

import argparse
import json
import os


def project_path(path):
    relative = os.path.relpath(os.path.normpath(path))
    return os.path.abspath(path) if relative.startswith("..") else relative


def moved(path, old, new):
    return os.path.join(new, os.path.relpath(path, old)) if path.startswith(old + "/") else path


def main():
    parser = argparse.ArgumentParser(description="Design description of revision B0 from A0's design.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--tb", help="folder of a patched bench copy, when the ECO changes the bench")
    parser.add_argument("--runs", help="file of B0's bench runs, one plusargs line each, in place of A0's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl = project_path(args.rtl)
    for name in design["files"]:
        if not os.path.isfile(moved(name, "rtl", rtl)):
            raise SystemExit(f"design_b0: {moved(name, 'rtl', rtl)} is missing")
    design["files"] = [moved(name, "rtl", rtl) for name in design["files"]]

    if args.tb:
        tb = project_path(args.tb)
        design["bench"]["files"] = [moved(name, "tb", tb) for name in design["bench"]["files"]]

    if args.runs:
        runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith("#")]
        if not runs:
            raise SystemExit(f"design_b0: {args.runs} lists no run")
        design["bench"]["plusargs"] = runs

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_b0: {args.out}, {len(design['files'])} RTL files from {rtl}")


if __name__ == "__main__":
    main()
