#!/usr/bin/env python3
"""Draws the static drop of each supply net as a PNG map, from the node voltages of the sign-off IR check."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from lefdef import LayoutError, read_def

# Glyphs of five lines, three bits wide but for the few in WIDE
FONT = {
    "0": (7, 5, 5, 5, 7), "1": (2, 6, 2, 2, 7), "2": (7, 1, 7, 4, 7), "3": (7, 1, 7, 1, 7), "4": (5, 5, 7, 1, 1),
    "5": (7, 4, 7, 1, 7), "6": (7, 4, 7, 5, 7), "7": (7, 1, 1, 1, 1), "8": (7, 5, 7, 5, 7), "9": (7, 5, 7, 1, 7),
    ".": (0, 0, 0, 0, 2), "-": (0, 0, 7, 0, 0), "%": (5, 1, 2, 4, 5), "(": (1, 2, 2, 2, 1), ")": (4, 2, 2, 2, 4),
    "A": (2, 5, 7, 5, 5), "D": (6, 5, 5, 5, 6), "L": (4, 4, 4, 4, 7), "S": (3, 4, 2, 1, 6), "V": (5, 5, 5, 5, 2),
    "a": (0, 3, 5, 5, 3), "x": (0, 5, 2, 5, 5), " ": (0, 0, 0, 0, 0),
}
WIDE = {"m": (0, 26, 21, 21, 21)}

# Colour scale from no drop to the worst
STOPS = np.array([[0.0, 20, 30, 110], [0.35, 0, 170, 200], [0.7, 250, 220, 40], [1.0, 200, 20, 20]])
EMPTY = (70, 70, 70)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


class MapError(Exception):
    pass


def find_column(names, wanted, path):
    lowered = [name.strip().lower() for name in names]
    for index, name in enumerate(lowered):
        if wanted(name):
            return index
    raise MapError(f"{path}: no such column among {', '.join(names)}")


def read_nodes(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise MapError(f"{path}: cannot read the node voltages ({error.strerror})")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise MapError(f"{path}: empty file")
        x_column = find_column(header, lambda name: name in ("x", "x location", "x (um)", "x_um"), path)
        y_column = find_column(header, lambda name: name in ("y", "y location", "y (um)", "y_um"), path)
        v_column = find_column(header, lambda name: name.startswith("volt") or name in ("v", "v (v)"), path)
        points = []
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            try:
                points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not points:
        raise MapError(f"{path}: no nodes")
    return np.array(points)


def colours(fraction):
    result = np.empty(fraction.shape + (3,))
    for channel in range(3):
        result[..., channel] = np.interp(fraction, STOPS[:, 0], STOPS[:, channel + 1])
    return result.astype(np.uint8)


def glyph(character):
    if character in WIDE:
        return WIDE[character], 5
    return FONT.get(character, FONT[" "]), 3


def draw_text(image, text, left, top, scale):
    for character in text:
        rows, width = glyph(character)
        for row, bits in enumerate(rows):
            for column in range(width):
                if bits & (1 << (width - 1 - column)):
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = INK
        left += (width + 1) * scale


def text_width(text, scale):
    return sum(glyph(character)[1] + 1 for character in text) * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def drop_map(nodes, ground, supply, tile, outline):
    drop = nodes[:, 2].copy() if ground else supply - nodes[:, 2]
    left, bottom, right, top = outline
    columns = max(1, int(np.ceil((right - left) / tile)))
    rows = max(1, int(np.ceil((top - bottom) / tile)))
    column = np.clip(((nodes[:, 0] - left) / tile).astype(int), 0, columns - 1)
    row = np.clip(((top - nodes[:, 1]) / tile).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drop)
    return worst, drop


def render(worst, scale_mv, title, pixels):
    rows, columns = worst.shape
    zoom = max(1, pixels // max(rows, columns))
    fraction = np.clip(worst * 1000.0 / scale_mv, 0.0, 1.0) if scale_mv > 0 else np.zeros_like(worst)
    tiles = colours(np.nan_to_num(fraction, neginf=0.0))
    tiles[np.isneginf(worst)] = EMPTY
    body = np.repeat(np.repeat(tiles, zoom, axis=0), zoom, axis=1)

    letter = 3
    margin = 12
    bar_width = 20
    label_width = text_width("0.000 mV", letter)
    height = body.shape[0] + 2 * margin + 8 * letter
    width = body.shape[1] + 3 * margin + bar_width + label_width + 4
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    top = margin + 8 * letter
    image[top:top + body.shape[0], margin:margin + body.shape[1]] = body
    draw_text(image, title, margin, margin, letter)

    # Colour bar, worst drop at the top
    bar_left = margin * 2 + body.shape[1]
    steps = np.linspace(1.0, 0.0, body.shape[0])[:, None]
    image[top:top + body.shape[0], bar_left:bar_left + bar_width] = colours(np.repeat(steps, bar_width, axis=1))
    for tick in range(5):
        fraction = 1.0 - tick / 4
        y = top + int(round((body.shape[0] - 1) * tick / 4))
        image[y, bar_left - 3:bar_left + bar_width + 3] = INK
        label = f"{scale_mv * fraction:.3f} mV" if scale_mv < 10 else f"{scale_mv * fraction:.1f} mV"
        draw_text(image, label, bar_left + bar_width + 6, min(max(y - 2 * letter, top), height - 6 * letter), letter)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of a sign-off run that made the IR check")
    parser.add_argument("--voltages", default="ir/{net}.voltage.csv",
                        help="node voltage file of each net within the run's folder")
    parser.add_argument("--nets", nargs="+", required=True, help="supply nets, NET or NET:ground")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power nets, V")
    parser.add_argument("--def", dest="def_path", help="DEF whose die outline the maps take")
    parser.add_argument("--label", required=True, help="level and workload, for the file names")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--tile", type=float, default=2.0, help="map tile, um")
    parser.add_argument("--pixels", type=int, default=600, help="size of the longer side of the map")
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        maps = []
        for entry in args.nets:
            net, _, role = entry.partition(":")
            nodes = read_nodes(Path(args.run) / args.voltages.format(net=net))
            maps.append((net, role == "ground", nodes))

        # One outline and one scale for every net of the run, so the maps compare
        everything = np.vstack([nodes for _, _, nodes in maps])
        outline = (everything[:, 0].min(), everything[:, 1].min(), everything[:, 0].max(), everything[:, 1].max())
        if args.def_path:
            design = read_def(args.def_path, sections=())
            die = tuple(value / design.units for value in design.die)
            if outline[0] < die[0] or outline[1] < die[1] or outline[2] > die[2] or outline[3] > die[3]:
                raise MapError(f"nodes reach beyond the die of {args.def_path}")
            outline = die
    except (MapError, LayoutError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    results = []
    for net, ground, nodes in maps:
        worst, drop = drop_map(nodes, ground, args.supply, args.tile, outline)
        results.append((net, worst, drop))
    scale_mv = max(1000.0 * drop.max() for _, _, drop in results)

    lines = [f"Static drop maps of {args.label} from {Path(args.run) / args.voltages}", "",
             f"{'net':<8} {'nodes':>9} {'worst (mV)':>11} {'worst (%)':>10} {'mean (mV)':>10}  picture"]
    for net, worst, drop in results:
        if drop.min() < -1e-6:
            print(f"error: {net}: a node lies {-drop.min() * 1000:.3f} mV beyond the supply; check --supply",
                  file=sys.stderr)
            return 2
        picture = out_dir / f"{args.label}_{net}_ir.png"
        title = f"{net}  max {drop.max() * 1000:.3f} mV  ({100 * drop.max() / args.supply:.3f}%)"
        write_png(picture, render(worst, scale_mv, title, args.pixels))
        lines.append(f"{net:<8} {len(drop):>9} {drop.max() * 1000:>11.3f} {100 * drop.max() / args.supply:>10.3f} "
                     f"{drop.mean() * 1000:>10.3f}  {picture}")
    lines.append("")
    lines.append(f"Drop against {args.supply} V on the power nets and 0 V on the ground nets; tiles of {args.tile} um "
                 "show their worst node, grey where no node lies")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    (out_dir / f"{args.label}_ir.txt").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
