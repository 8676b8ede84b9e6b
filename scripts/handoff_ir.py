#!/usr/bin/env python3
"""Worst static IR drop, its place and a map of each rail, for the sign-off runs of the hand-off."""

import argparse
import csv
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
from handoff_compare import Unreadable, stale_inputs

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011", " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110", "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 01010 01010 00100 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
}

# viridis at five points, from no drop to the rail's share
RAMP = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
OVER = (220, 30, 30)
EMPTY = (215, 215, 215)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def read_log(path):
    """Power (W), supply (V) and worst drop (V) of an IR report."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    text = Path(path).read_text()
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+) [WV]$", text, re.MULTILINE)
        if not match:
            raise Unreadable(f"{path} gives no {label}")
        figures[key] = float(match.group(1))
    return figures


def read_map(path):
    """Instances, x and y (um) and voltages (V) of a voltage map."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path} has an unknown header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number} unparsed: {','.join(row)[:120]}")
            names.append(row[0])
    if not volts:
        raise Unreadable(f"{path} holds no node")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def die_size(lef):
    if not Path(lef).is_file():
        raise Unreadable(f"no file {lef}")
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef).read_text(), re.MULTILINE)
    if not match:
        raise Unreadable(f"{lef} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def colour(fraction):
    position = numpy.clip(fraction, 0, 1) * (len(RAMP) - 1)
    low = numpy.minimum(position.astype(int), len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(numpy.uint8)


def draw_text(image, text, left, top, scale=2, ink=BLACK):
    for index, character in enumerate(text):
        if character not in GLYPHS:
            raise ValueError(f"no glyph for {character!r}")
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"tEXt", b"Software\x00generated by scripts/handoff_ir.py")
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, title, size, xs, ys, drops, share, worst):
    """The largest drop in each bin of the die, in mV, coloured from 0 to the share."""
    width, height = size
    step = max(width, height) / 300
    columns, rows = int(numpy.ceil(width / step)), int(numpy.ceil(height / step))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / step).astype(int), 0, columns - 1)
    row = numpy.clip(((height - ys) / step).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)

    # bins between rows of nodes take the largest of their neighbours
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(grid < 0, around, grid)

    scale = max(1, 900 // columns)
    cells = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    cells[:] = colour(grid / share)
    cells[grid > share] = OVER
    cells[grid < 0] = EMPTY
    plot = numpy.repeat(numpy.repeat(cells, scale, axis=0), scale, axis=1)

    margin, bar, header = 20, 24, 56
    image = numpy.zeros((header + plot.shape[0] + margin, margin + plot.shape[1] + margin + bar + 110, 3),
                        dtype=numpy.uint8)
    image[:] = WHITE
    image[header - 1:header + plot.shape[0] + 1, margin - 1:margin + plot.shape[1] + 1] = BLACK
    image[header:header + plot.shape[0], margin:margin + plot.shape[1]] = plot

    # worst node
    x = margin + int(worst[0] / step * scale)
    y = header + int((height - worst[1]) / step * scale)
    for offset in range(-9, 10):
        for ink, spread in ((BLACK, 1), (WHITE, 0)):
            image[max(y - spread, 0):y + spread + 1, max(x + offset, 0):x + offset + 1] = ink
            image[max(y + offset, 0):y + offset + 1, max(x - spread, 0):x + spread + 1] = ink

    # scale, from 0 at the bottom to the share at the top
    left = margin + plot.shape[1] + margin
    span = plot.shape[0]
    ramp = colour(numpy.linspace(1, 0, span))[:, None, :]
    image[header:header + span, left:left + bar] = numpy.repeat(ramp, bar, axis=1)
    draw_text(image, f"{share:.2f} MV", left + bar + 6, header)
    draw_text(image, "0", left + bar + 6, header + span - 14)

    for line, text in enumerate(title):
        draw_text(image, text.upper(), margin, 6 + line * 22)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder, with ir/RUN/ and the LEFs")
    parser.add_argument("--run", action="append", required=True, help="NAME=report.json of a sign-off run")
    parser.add_argument("--database", action="append", default=[],
                        help="KEY=PATH: the hand-off's database, which each run must have read")
    parser.add_argument("--share-voltage", type=float, default=0.63, help="V, of which the shares are taken")
    parser.add_argument("--limits", default="signoff", help="folder of LEVEL.limits.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)

    rows = []
    analysed = set()
    try:
        for pair in args.run:
            run, _, report = pair.partition("=")
            level = run.removesuffix("_shift")
            workload = "shift" if run.endswith("_shift") else "power virus"
            keys = [item for item in args.database if item.startswith(f"build/{level}/")]
            if not keys:
                raise Unreadable(f"no database of {level} given for the run {run}")
            stale = stale_inputs(report, keys)
            if stale:
                raise Unreadable(f"the sign-off run {run} read another {', '.join(stale)}")
            limits = Path(args.limits) / f"{level}.limits.toml"
            share_pct = tomllib.loads(limits.read_text())["limits"]["ir_drop_pct"]
            share = share_pct / 100 * args.share_voltage * 1000
            size = die_size(handoff / f"{level}.lef")
            logs = {rail: read_log(handoff / "ir" / run / f"{rail}.log") for rail in ("VDD", "VSS")}
            supply = max(log["supply"] for log in logs.values())
            analysed.add(supply)
            for rail, log in logs.items():
                names, xs, ys, volts = read_map(handoff / "ir" / run / f"{rail}.voltage.csv")
                drops = ((log["supply"] - volts) if log["supply"] > 0 else volts) * 1000
                worst = int(numpy.argmax(drops))
                if abs(drops[worst] - log["worst"] * 1000) > max(0.01, 0.005 * log["worst"] * 1000):
                    raise Unreadable(f"{run} {rail}: the map's worst drop {drops[worst]:.3f} mV is not the "
                                     f"log's {log['worst'] * 1000:.3f} mV")
                picture = handoff / "ir" / run / f"{rail}.png"
                draw_map(picture, [f"{level} {workload} {rail}",
                                   f"worst {drops[worst]:.2f} mV at ({xs[worst]:.1f}, {ys[worst]:.1f})"],
                         size, xs, ys, drops, share, (xs[worst], ys[worst]))
                rows.append([run, workload, f"{log['power'] * 1000:#.3g}", rail, f"{drops[worst]:.2f}",
                             f"{drops[worst] / args.share_voltage / 10:.3f}%", f"{share:.2f}",
                             f"{100 * drops[worst] / share:.0f}%", f"{drops[worst] / supply / 10:.3f}%",
                             f"{xs[worst]:.2f}, {ys[worst]:.2f}", names[worst],
                             str(picture.relative_to(handoff / "ir"))])
                print(f"{run} {rail}: {drops[worst]:.2f} mV of {share:.2f} mV at ({xs[worst]:.2f}, {ys[worst]:.2f})")
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL handoff_ir: {error}")
        return 1

    columns = ["Run", "Workload", "Power (mW)", "Rail", "Worst drop (mV)", f"Of {args.share_voltage:g} V",
               "Share (mV)", "Share used", "Of the analysis supply", "At x, y (um)", "Instance", "Map"]
    supplies = " and ".join(f"{supply:g} V" for supply in sorted(analysed))
    paragraph = ("These are the static IR drops of the sign-off runs of both levels, under the power virus and "
                 "the shift workload. The drop of a rail is the largest fall of VDD below the analysis supply "
                 f"({supplies}), or rise of VSS above 0 V, in the rail's voltage map. Each level's share is a "
                 f"percentage of {args.share_voltage:g} V, the slow corner's supply, from "
                 "signoff/LEVEL.limits.toml. The top's power includes its eight tiles, each at the power of the "
                 "tile's own run of the same workload. A tile is a single node of the top's map.")
    text = [".. generated by scripts/handoff_ir.py from the IR reports of the sign-off runs; do not edit", "",
            "Static IR drop", "==============", ""] + textwrap.wrap(paragraph, 100) + [
            "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    Path(args.out).write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
