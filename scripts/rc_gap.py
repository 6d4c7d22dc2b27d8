import argparse
import csv
import math
import re

import numpy as np

LAYERS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 7)]


def clean(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF), summed resistance (ohm) and coupling share of every net"""
    names = {}
    nets = {}
    scale = {"PF": 1000.0, "FF": 1.0, "NF": 1e6}
    cap_scale = 1.0
    res_scale = {"OHM": 1.0, "KOHM": 1000.0}
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                cap_scale = float(number) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                number, unit = line.split()[1:3]
                r_scale = float(number) * res_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = clean(names.get(key, key))
                nets[net] = {"c": float(total) * cap_scale, "r": 0.0, "cc": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CONN"):
                section = None
            elif section == "map":
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                elif not parts:
                    continue
                else:
                    section = None
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    nets[net]["r"] += float(parts[3]) * r_scale
            elif section == "cap":
                parts = line.split()
                if len(parts) == 4:
                    nets[net]["cc"] += float(parts[3]) * cap_scale
    return nets


def read_wires(path):
    wires = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            wires[clean(row["net"])] = row
    return wires


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            pin, slack = line.split()
            slacks[clean(pin)] = float(slack)
    return slacks


def read_layer_rc(path):
    rc = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                rc[found.group(1)] = (float(found.group(2)) * 1000.0, float(found.group(3)))
            found = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                rc[found.group(1)] = (float(found.group(2)) * 1000.0, float(found.group(3)))
            found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                rc[found.group(1)] = (float(found.group(2)) * 1000.0, None)
    return rc


def fit(matrix, target):
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    residual = target - predicted
    share = 1.0 - (residual @ residual) / ((target - target.mean()) @ (target - target.mean()))
    return solution, share, predicted


def worst_path(path):
    """Nets of the path with the lowest slack in the report, marked launch, data or capture"""
    with open(path) as handle:
        blocks = ["Startpoint:" + block for block in handle.read().split("Startpoint:")[1:]]
    slacks = [float(re.search(r"(-?[\d.]+)\s+slack", block).group(1)) for block in blocks]
    block = blocks[slacks.index(min(slacks))]
    start = block.split()[1]
    nets = []
    part = "launch"
    for line in block.splitlines():
        if "data arrival time" in line:
            part = "capture"
        elif part == "launch" and f"{start}/" in line:
            part = "data"
        elif line.rstrip().endswith("(net)"):
            nets.append((clean(line.split()[0]), part))
    return min(slacks), nets


def percentile_line(values):
    return (f"mean {values.mean():+.1f}, median {np.median(values):+.1f}, sd {values.std():.1f}, "
            f"5% {np.percentile(values, 5):+.1f}, 95% {np.percentile(values, 95):+.1f}, "
            f"min {values.min():+.1f}, max {values.max():+.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimated", action="append", default=[], help="label=spef")
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--slacks", action="append", default=[], help="label=file, the first is extraction")
    parser.add_argument("--paths", help="path report of extraction, whose first path is listed by layer")
    parser.add_argument("--proposal", help="set_layer_rc lines fitted to the guides, for the estimate")
    parser.add_argument("--physical", help="set_layer_rc lines fitted to the routed wires")
    parser.add_argument("--scale-from", help="estimate made with the unscaled fit, whose totals scale the proposal")
    parser.add_argument("--min-share", type=float, default=0.9)
    args = parser.parse_args()

    wires = read_wires(args.wires)
    extracted = read_spef(args.extracted)
    setrc = read_layer_rc(args.setrc)
    names = [name for name in wires if name in extracted and wires[name]["type"] == "SIGNAL"]
    missing = [name for name in wires if name not in extracted]
    print(f"rc_gap: {len(wires)} routed nets, {len(names)} signal nets in the extraction, {len(missing)} not in it")

    routed = np.array([[float(wires[name][layer]) for layer in LAYERS] for name in names])
    guided = np.array([[float(wires[name]["G" + layer]) for layer in LAYERS] for name in names])
    vias = np.array([[float(wires[name][cut]) for cut in CUTS] for name in names])
    cap = np.array([extracted[name]["c"] for name in names])
    res = np.array([extracted[name]["r"] for name in names])
    coupling = np.array([extracted[name]["cc"] for name in names])
    keep = routed.sum(axis=1) > 0
    names = [name for name, kept in zip(names, keep) if kept]
    routed, guided, vias, cap, res, coupling = routed[keep], guided[keep], vias[keep], cap[keep], res[keep], coupling[keep]
    print(f"rc_gap: {keep.sum()} signal nets with wire, {routed.sum():.0f} um routed, {guided.sum():.0f} um of guides, "
          f"coupling {coupling.sum() / cap.sum():.1%} of extracted C")

    c_kit = np.array([setrc[layer][1] for layer in LAYERS])
    r_kit = np.array([setrc[layer][0] for layer in LAYERS])
    v_kit = np.array([setrc.get(cut, (0.0, None))[0] for cut in CUTS])

    # PER-LAYER FITS
    # Via resistance is held at the kit's value, which a free fit reproduces within 5%
    c_routed, c_routed_share, _ = fit(routed, cap)
    c_guided, c_guided_share, _ = fit(guided, cap)
    via_free, _, _ = fit(np.hstack([routed, vias]), res)
    wire_res = res - vias @ v_kit
    r_routed, r_routed_share, _ = fit(routed, wire_res)
    r_guided, r_guided_share, _ = fit(guided, wire_res)
    print(f"rc_gap: share of variance explained: C on routed {c_routed_share:.3f}, on guides {c_guided_share:.3f}, "
          f"R on routed {r_routed_share:.3f}, on guides {r_guided_share:.3f}")

    dominant = routed.argmax(axis=1)
    share = routed.max(axis=1) / routed.sum(axis=1)
    single = {}
    for index, layer in enumerate(LAYERS):
        chosen = (dominant == index) & (share >= args.min_share) & (routed.sum(axis=1) >= 5.0)
        if chosen.sum() >= 20:
            single[layer] = (int(chosen.sum()), cap[chosen].sum() / routed[chosen].sum(),
                             wire_res[chosen].sum() / routed[chosen].sum())

    print()
    print("capacitance, fF/um")
    print(f"{'layer':6} {'routed um':>10} {'guide um':>10} {'setRC':>7} {'routed':>7} {'ratio':>6} {'1-layer':>8} {'nets':>5} "
          f"{'guides':>7} {'ratio':>6}")
    for index, layer in enumerate(LAYERS[1:], 1):
        nets, c_one, _ = single.get(layer, (0, math.nan, math.nan))
        print(f"{layer:6} {routed[:, index].sum():10.0f} {guided[:, index].sum():10.0f} {c_kit[index]:7.4f} "
              f"{c_routed[index]:7.4f} {c_routed[index] / c_kit[index]:6.2f} {c_one:8.4f} {nets:5d} "
              f"{c_guided[index]:7.4f} {c_guided[index] / c_kit[index]:6.2f}")
    print()
    print("resistance, ohm/um")
    print(f"{'layer':6} {'setRC':>7} {'routed':>7} {'ratio':>6} {'1-layer':>8} {'guides':>7} {'ratio':>6}")
    for index, layer in enumerate(LAYERS[1:], 1):
        _, _, r_one = single.get(layer, (0, math.nan, math.nan))
        print(f"{layer:6} {r_kit[index]:7.2f} {r_routed[index]:7.2f} {r_routed[index] / r_kit[index]:6.2f} {r_one:8.2f} "
              f"{r_guided[index]:7.2f} {r_guided[index] / r_kit[index]:6.2f}")
    print()
    for index, cut in enumerate(CUTS):
        print(f"{cut:6} {vias[:, index].sum():8.0f} vias, setRC {v_kit[index]:5.2f} ohm, free fit "
              f"{via_free[len(LAYERS) + index]:5.2f} ohm")

    print()
    print(f"rc_gap: setRC on the routed wires: C {(routed @ c_kit).sum():.0f} fF against extracted {cap.sum():.0f} fF "
          f"(extracted/setRC {cap.sum() / (routed @ c_kit).sum():.3f}), R {(routed @ r_kit + vias @ v_kit).sum() / 1e3:.0f} "
          f"kohm against {res.sum() / 1e3:.0f} kohm ({res.sum() / (routed @ r_kit + vias @ v_kit).sum():.3f})")
    print(f"rc_gap: setRC on the guides: C {(guided @ c_kit).sum():.0f} fF, fitted values on the guides: "
          f"C {(guided @ c_guided).sum():.0f} fF")

    # ESTIMATES AGAINST EXTRACTION
    lookup = {name: index for index, name in enumerate(names)}
    estimates = {}
    for item in args.estimated:
        label, path = item.split("=", 1)
        estimate = read_spef(path)
        estimates[label] = estimate
        common = [name for name in names if name in estimate and extracted[name]["c"] > 0]
        c_est = np.array([estimate[name]["c"] for name in common])
        c_ext = np.array([extracted[name]["c"] for name in common])
        r_est = np.array([estimate[name]["r"] for name in common])
        r_ext = np.array([extracted[name]["r"] for name in common])
        ratio = c_est / c_ext
        long = np.array([extracted[name]["c"] > 10.0 for name in common])
        print(f"rc_gap: estimate {label}: {len(common)} nets, C {c_est.sum():.0f} fF against {c_ext.sum():.0f} fF "
              f"({c_est.sum() / c_ext.sum():.3f}; per net median {np.median(ratio):.3f}, over 10 fF "
              f"{c_est[long].sum() / c_ext[long].sum():.3f}), R {r_est.sum() / 1e3:.0f} kohm against "
              f"{r_ext.sum() / 1e3:.0f} kohm ({r_est.sum() / r_ext.sum():.3f})")
        length = np.array([routed[lookup[name]].sum() for name in common])
        bins = []
        for low, high in ((0, 5), (5, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)):
            chosen = (length >= low) & (length < high)
            bins.append(f"{low}-{high if high < 1e9 else ''} um {chosen.sum()} nets C {c_est[chosen].sum() / c_ext[chosen].sum():.2f} "
                        f"R {r_est[chosen].sum() / r_ext[chosen].sum():.2f}")
        print("  by routed length: " + ", ".join(bins))
        ratios = []
        for index, layer in enumerate(LAYERS[1:], 1):
            chosen = np.array([(dominant[lookup[name]] == index) and share[lookup[name]] >= args.min_share
                               and length[position] >= 5.0 for position, name in enumerate(common)])
            if chosen.sum():
                ratios.append(f"{layer} C {c_est[chosen].sum() / c_ext[chosen].sum():.2f} R {r_est[chosen].sum() / r_ext[chosen].sum():.2f}")
        print(f"  nets of 5 um or more with {args.min_share:.0%} on one layer: " + ", ".join(ratios))

    # WIRE RC OF THE PLACEMENT ESTIMATE
    # The placement estimate takes set_wire_rc on Steiner lengths, so its values are scaled by extracted over estimated
    wire_rc = {}
    if "placement" in estimates:
        estimate = estimates["placement"]
        for kind in ("SIGNAL", "CLOCK"):
            chosen = [name for name in wires if wires[name]["type"] == kind and name in estimate and name in extracted]
            c_ratio = sum(extracted[name]["c"] for name in chosen) / sum(estimate[name]["c"] for name in chosen)
            r_ratio = sum(extracted[name]["r"] for name in chosen) / sum(estimate[name]["r"] for name in chosen)
            r_kit_wire, c_kit_wire = setrc[kind.lower()]
            wire_rc[kind.lower()] = (r_kit_wire * r_ratio, c_kit_wire * c_ratio)
            print(f"rc_gap: placement estimate, {len(chosen)} {kind.lower()} nets: extracted/estimated C {c_ratio:.3f}, "
                  f"R {r_ratio:.3f}, so set_wire_rc -{kind.lower()} {r_kit_wire * r_ratio:.2f} ohm/um {c_kit_wire * c_ratio:.4f} fF/um")

    # ENDPOINTS
    if args.slacks:
        tables = []
        for item in args.slacks:
            label, path = item.split("=", 1)
            tables.append((label, read_slacks(path)))
        reference_label, reference = tables[0]
        worst = sorted(reference, key=reference.get)[:50]
        print()
        print(f"rc_gap: {reference_label}: worst {reference[worst[0]]:.1f} ps, 50th {reference[worst[-1]]:.1f} ps, "
              f"{sum(value < 0 for value in reference.values())} failing")
        for label, slacks in tables[1:]:
            difference = np.array([slacks[pin] - reference[pin] for pin in worst])
            own_worst = sorted(slacks, key=slacks.get)[:50]
            own = np.array([slacks[pin] - reference[pin] for pin in own_worst])
            every = np.array([slacks[pin] - reference[pin] for pin in reference if pin in slacks])
            print(f"rc_gap: {label}: worst {slacks[own_worst[0]]:.1f} ps, 50th {slacks[own_worst[-1]]:.1f} ps, "
                  f"{sum(value < 0 for value in slacks.values())} failing, {len(set(own_worst) & set(worst))} of the 50 worst shared")
            print(f"  estimate - extraction, extraction's 50 worst: {percentile_line(difference)}")
            print(f"  estimate - extraction, its own 50 worst:      {percentile_line(own)}")
            print(f"  estimate - extraction, all {len(every)}:      {percentile_line(every)}")
            # After repair on the estimate the critical endpoints sit near the margin, so the tail of the
            # difference over the endpoints it reads near zero is what a margin has to cover
            for limit in (25, 50):
                near = np.array([slacks[pin] - reference[pin] for pin in reference if pin in slacks and slacks[pin] < limit])
                print(f"  estimate - extraction, {len(near)} read below {limit} ps: median {np.median(near):+.1f}, "
                      f"90% {np.percentile(near, 90):+.1f}, 95% {np.percentile(near, 95):+.1f}, "
                      f"99% {np.percentile(near, 99):+.1f}, max {near.max():+.1f}")

    # WORST PATH BY LAYER
    if args.paths:
        print()
        slack, path = worst_path(args.paths)
        print(f"worst path of the extraction ({slack:.1f} ps), routed um per layer, C (fF) of extraction / "
              + " ".join(estimates))
        layer_sum = dict.fromkeys(LAYERS, 0.0)
        for net, part in path:
            if part == "data" and net in wires:
                for layer in LAYERS:
                    layer_sum[layer] += float(wires[net][layer])
        print("  data nets: " + " ".join(f"{layer} {value:.0f} um" for layer, value in layer_sum.items() if value > 0))
        for net, part in path:
            row = wires.get(net)
            if row is None:
                print(f"  {part:8} {net:50} (no wire)")
                continue
            layers = " ".join(f"{layer}:{float(row[layer]):.1f}" for layer in LAYERS if float(row[layer]) > 0)
            caps = " ".join(f"{estimates[label][net]['c']:.2f}" for label in estimates if net in estimates[label])
            ext = extracted.get(net, {"c": math.nan})["c"]
            print(f"  {part:8} {net:50} {layers:48} C {ext:.2f} / {caps}")

    # PROPOSALS
    # The estimate's wires run from gcell centres to the pins and between layers, and come out longer than the
    # guides, so the fit to the guides is scaled by extracted over estimated totals from a run that used it
    if args.scale_from:
        estimate = estimates[args.scale_from]
        c_scale = sum(extracted[name]["c"] for name in names) / sum(estimate[name]["c"] for name in names)
        r_scale = sum(extracted[name]["r"] for name in names) / sum(estimate[name]["r"] for name in names)
        c_guided = c_guided * c_scale
        r_guided = r_guided * r_scale
        print(f"rc_gap: proposal scaled by C {c_scale:.3f} and R {r_scale:.3f} from estimate {args.scale_from}")
    for path, values_r, values_c in ((args.proposal, r_guided, c_guided), (args.physical, r_routed, c_routed)):
        if not path:
            continue
        with open(path, "w") as handle:
            for index, layer in enumerate(LAYERS[1:], 1):
                handle.write(f"set_layer_rc -layer {layer} -resistance {values_r[index] / 1000.0:.5E} "
                             f"-capacitance {values_c[index]:.5E}\n")



if __name__ == "__main__":
    main()
