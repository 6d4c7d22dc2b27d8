import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="hekla_aob")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", f"{name}.lef")
             for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]
    for path in lefs + cell_gds:
        if not os.path.exists(path):
            sys.exit(f"stream: missing {path}")

    # The .lyt names its LEF relative to the DEF's folder, so the list is given in full here
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells come from the library GDS; the LEF views read with the DEF are cleared, vias kept
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # The fakeram SRAMs ship no layout and stay empty black boxes
    errors = 0
    allowed = re.compile(r"fakeram.*")
    empty_srams = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                empty_srams += 1
            else:
                print(f"stream: ERROR cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: ERROR orphan cell {cell.name}")
            errors += 1
    streamed.write(args.out)
    instances = sum(1 for _ in streamed.cell(args.top).each_inst())
    print(f"stream: {args.out} with {instances} instances, {empty_srams} SRAM masters without layout, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
