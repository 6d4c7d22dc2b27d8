import argparse
import glob
import os
import re
import struct
import zlib

import numpy as np

# One colour a layer, bottom to top; M1, M8 and M9 are left out
LAYER_COLOURS = {
    "M2": (31, 119, 180),
    "M3": (214, 39, 40),
    "M4": (44, 160, 44),
    "M5": (255, 127, 14),
    "M6": (148, 103, 189),
    "M7": (23, 190, 207),
}
CELL_COLOUR = (90, 90, 90)
SRAM_FILL = (245, 232, 200)
SRAM_EDGE = (90, 60, 0)
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_macros(platform):
    files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += [os.path.join(platform, "lef", name + ".lef")
              for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
    macros = {}
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "MACRO":
                    name = parts[1]
                    macros[name] = {"block": False, "size": (0.0, 0.0)}
                elif name and parts[0] == "CLASS":
                    macros[name]["block"] = parts[1] == "BLOCK"
                elif name and parts[0] == "SIZE":
                    macros[name]["size"] = (float(parts[1]), float(parts[3]))
                elif name and parts[0] == "END" and len(parts) > 1 and parts[1] == name:
                    name = None
    return macros


def read_def(path, layers):
    """Placed cells as boxes (um) and Manhattan wire segments (um) by layer"""
    unit = 1000.0
    die = None
    cells = []
    segments = {layer: [] for layer in layers}
    section = None
    layer = None
    component = re.compile(r"-\s+\S+\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[2] / unit, numbers[3] / unit)
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components":
                found = component.match(text)
                if found:
                    cells.append((found.group(1), float(found.group(2)) / unit, float(found.group(3)) / unit,
                                  found.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    layer = None
                    continue
                found = re.match(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if not found:
                    continue
                layer = found.group(1)
                if layer not in segments:
                    continue
                body = found.group(2)
                if "RECT" in body:
                    continue
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
                previous = None
                for x, y in points:
                    if previous is None:
                        current = (float(x), float(y))
                    else:
                        current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                        segments[layer].append((previous[0] / unit, previous[1] / unit,
                                                current[0] / unit, current[1] / unit))
                    previous = current
    return die, cells, {name: np.array(values).reshape(-1, 4) for name, values in segments.items()}


def coverage(boxes, shape, scale):
    """Fraction of each pixel covered by the boxes (x0, y0, x1, y1 in um), with y upwards"""
    height, width = shape
    grid = np.zeros((height + 1, width + 1))
    for x0, y0, x1, y1 in boxes:
        # Corner sums of a summed-area table, in pixel units with fractional edges
        for x, y, sign in ((x0, y0, 1), (x1, y0, -1), (x0, y1, -1), (x1, y1, 1)):
            px, py = x * scale, y * scale
            column, row = int(px), int(py)
            fx, fy = px - column, py - row
            for dc, wx in ((0, 1 - fx), (1, fx)):
                for dr, wy in ((0, 1 - fy), (1, fy)):
                    if 0 <= row + dr <= height and 0 <= column + dc <= width:
                        grid[row + dr, column + dc] += sign * wx * wy
    area = np.cumsum(np.cumsum(grid, axis=0), axis=1)[:height, :width]
    return np.clip(area, 0.0, 1.0)


def smooth(values, radius):
    """Box average over (2 radius + 1) pixels in each direction"""
    if radius < 1:
        return values
    for axis in (0, 1):
        padded = np.concatenate([np.zeros_like(np.take(values, [0], axis=axis))] * 1 + [values], axis=axis)
        total = np.cumsum(padded, axis=axis)
        size = values.shape[axis]
        upper = np.take(total, np.clip(np.arange(size) + radius + 1, 0, size), axis=axis)
        lower = np.take(total, np.clip(np.arange(size) - radius, 0, size), axis=axis)
        values = (upper - lower) / (2 * radius + 1)
    return values


def wire_density(segments, shape, scale):
    """Wire length (um) in each pixel, each segment spread evenly over the pixels it crosses"""
    height, width = shape
    density = np.zeros((height, width))
    if not len(segments):
        return density
    x0, y0, x1, y1 = segments.T
    horizontal = y0 == y1
    for rows_along, mask in ((False, horizontal), (True, ~horizontal)):
        start, stop = (y0[mask], y1[mask]) if rows_along else (x0[mask], x1[mask])
        across = x0[mask] if rows_along else y0[mask]
        size, lines = (height, width) if rows_along else (width, height)
        first = np.clip((np.minimum(start, stop) * scale).astype(int), 0, size - 1)
        last = np.clip((np.maximum(start, stop) * scale).astype(int), 0, size - 1)
        line = np.clip((across * scale).astype(int), 0, lines - 1)

        # Steps at each end, summed along the segment's direction
        steps = np.zeros((lines, size + 1))
        np.add.at(steps, (line, first), 1.0)
        np.add.at(steps, (line, last + 1), -1.0)
        counts = np.cumsum(steps, axis=1)[:, :size] / scale
        density += counts.T if rows_along else counts
    return density


def write_png(path, image):
    height, width, _ = image.shape

    # Paeth prediction from the left, upper and upper-left bytes
    pixels = image.astype(np.int16)
    left = np.zeros_like(pixels)
    left[:, 1:] = pixels[:, :-1]
    up = np.zeros_like(pixels)
    up[1:] = pixels[:-1]
    corner = np.zeros_like(pixels)
    corner[1:, 1:] = pixels[:-1, :-1]
    estimate = left + up - corner
    to_left, to_up, to_corner = np.abs(estimate - left), np.abs(estimate - up), np.abs(estimate - corner)
    predictor = np.where((to_left <= to_up) & (to_left <= to_corner), left, np.where(to_up <= to_corner, up, corner))
    filtered = ((pixels - predictor) % 256).astype(np.uint8).reshape(height, width * 3)
    raw = np.hstack([np.full((height, 1), 4, np.uint8), filtered]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--strength", type=float, default=0.05,
                        help="opacity that 1 um of wire per um2 gives its layer")
    parser.add_argument("--min-length", type=float, default=8.0, help="leave out wire segments shorter than this (um)")
    parser.add_argument("--no-wires", action="store_true", help="draw the placement alone")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    macros = read_macros(platform)
    die, cells, segments = read_def(arguments.def_file, LAYER_COLOURS)
    width, height = int(round(die[0] * arguments.scale)), int(round(die[1] * arguments.scale))
    shape = (height, width)

    # PLACEMENT
    logic, srams = [], []
    for master, x, y, orient in cells:
        if LEFT_OUT.match(master) or master not in macros:
            continue
        size_x, size_y = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (x, y, x + size_x, y + size_y)
        (srams if macros[master]["block"] else logic).append(box)
    missing = {master for master, *_ in cells if master not in macros and not LEFT_OUT.match(master)}
    if missing:
        raise SystemExit(f"routed_picture: FAIL no LEF size for {sorted(missing)[:5]}")

    image = np.full((height, width, 3), 255.0)
    # Cell area is averaged over about 2 um, so that a logic region reads as one tone and not as single cells
    blur = int(round(arguments.scale))
    for boxes, colour, strength, radius in ((logic, CELL_COLOUR, 0.8, blur), (srams, SRAM_FILL, 1.0, 0)):
        alpha = smooth(coverage(boxes, shape, arguments.scale), radius)[..., None] * strength
        image = image * (1 - alpha) + np.array(colour) * alpha

    # SIGNAL WIRES
    # Wire length per pixel area sets each layer's opacity, so a dense channel reads darker than a sparse one
    drawn = {}
    if not arguments.no_wires:
        pixel_area = 1.0 / arguments.scale ** 2
        for layer, colour in LAYER_COLOURS.items():
            kept = segments[layer]
            kept = kept[np.abs(kept[:, 2] - kept[:, 0]) + np.abs(kept[:, 3] - kept[:, 1]) >= arguments.min_length]
            segments[layer] = kept
            density = wire_density(kept, shape, arguments.scale) / pixel_area
            alpha = (1.0 - np.exp(-arguments.strength * density))[..., None]
            image = image * (1 - alpha) + np.array(colour) * alpha
            drawn[layer] = segments[layer].shape[0]

    # SRAM OUTLINES
    edge = max(1, int(round(arguments.scale / 2)))
    for x0, y0, x1, y1 in srams:
        left, right = int(x0 * arguments.scale), int(x1 * arguments.scale)
        bottom, top = int(y0 * arguments.scale), int(y1 * arguments.scale)
        image[bottom:top, left:left + edge] = SRAM_EDGE
        image[bottom:top, right - edge:right] = SRAM_EDGE
        image[bottom:bottom + edge, left:right] = SRAM_EDGE
        image[top - edge:top, left:right] = SRAM_EDGE

    # Rows run from the top of the picture. Colours are rounded to steps of 8, which the eye does not see and
    # which shrinks the file by almost half.
    image = np.round(np.clip(image[::-1], 0, 255) / 8) * 8
    write_png(arguments.png_file, np.clip(image, 0, 255).astype(np.uint8))
    summary = ", ".join(f"{layer} {count}" for layer, count in drawn.items())
    print(f"routed_picture: {len(logic)} cells, {len(srams)} SRAMs, segments {summary or 'none'}; "
          f"wrote {arguments.png_file} ({width} x {height})")


if __name__ == "__main__":
    main()
