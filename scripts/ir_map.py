#!/usr/bin/env python3
import argparse
import csv
import json
import os
import struct
import sys
import tomllib
import zlib

import numpy

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
BIN_UM = 1.0
PIXELS_PER_BIN = 3
MARGIN = 40
BAR_HEIGHT = 14
# Viridis at five points, from no drop to the worst
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY = (200, 200, 200)
SOURCE = (255, 40, 40)
INK = (0, 0, 0)


class MapError(Exception):
    pass


# INPUTS
def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
        power = checks["power"]["figures"]["power_mw"]["value"]
        drop_mv = checks["ir"]["figures"]["ir_drop_mv"]["value"]
        drop_pct = checks["ir"]["figures"]["ir_drop_pct"]["value"]
        return float(power), float(drop_mv), float(drop_mv) / float(drop_pct) * 100
    except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        raise MapError(f"{path}: no power and drop figures ({error!r})")


def read_die(run):
    path = os.path.join(run, "layout", "final.def")
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                    return (values[2] - values[0]) / units, (values[3] - values[1]) / units
                elif line.startswith(("COMPONENTS", "ROW")):
                    break
    except (OSError, ValueError, IndexError, NameError) as error:
        raise MapError(f"{path}: {error}")
    raise MapError(f"{path}: no UNITS or DIEAREA ahead of the rows")


def read_voltages(run, rail, supply_mv):
    """Drop in mV at each cell supply pin: below the supply on VDD, above zero on VSS."""
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    needed = ("X location", "Y location", "Voltage")
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if not reader.fieldnames or any(column not in reader.fieldnames for column in needed):
                raise MapError(f"{path}: no column among {', '.join(needed)}")
            nodes = numpy.array([[float(row[column]) for column in needed] for row in reader])
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    except (TypeError, ValueError):
        raise MapError(f"{path}: a row that is not numbers")
    if not len(nodes):
        raise MapError(f"{path}: no rows")
    nodes[:, 2] = supply_mv - 1000 * nodes[:, 2] if rail == "VDD" else 1000 * nodes[:, 2]
    return nodes


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        return {rail: [(float(x), float(y)) for _, x, y in sources[rail]] for rail in RAILS}
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        raise MapError(f"{path}: no bump sources for {' and '.join(RAILS)} ({error!r})")


# DRAWING
def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(numpy.floor(position).astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(numpy.uint8)


class TextPainter:
    """Draws text in the layout viewer's own bitmap font, which has a fixed size."""

    UM_PER_PIXEL = 0.5
    ROWS = 32

    def __init__(self):
        layout = db.Layout()
        self.cell = layout.create_cell("TEXT")
        self.layer = layout.layer(1, 0)
        self.view = lay.LayoutView()
        self.view.show_layout(layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                           ("text-font", "0"), ("text-lazy-rendering", "false")):
            self.view.set_config(key, value)
        self.view.add_missing_layers()
        self.view.max_hier()
        rows = numpy.nonzero(self.coverage("Hg|").any(axis=1))[0]
        if not len(rows):
            raise MapError("the layout viewer drew no text")
        self.first, self.last = rows[0] - 1, rows[-1] + 2

    def coverage(self, text):
        self.cell.shapes(self.layer).clear()
        self.cell.shapes(self.layer).insert(db.DText(text, db.DTrans(db.DVector(0, 0))))
        columns = 8 * len(text) + 16
        box = db.DBox(-self.UM_PER_PIXEL * 2, -self.UM_PER_PIXEL * self.ROWS / 4,
                      self.UM_PER_PIXEL * (columns - 2), self.UM_PER_PIXEL * self.ROWS * 3 / 4)
        self.view.zoom_box(box)
        pixels = self.view.get_pixels_with_options(columns, self.ROWS, 1, 1, 0.0, box)
        return numpy.array([[pixels.pixel(column, row) & 0xFF for column in range(columns)]
                            for row in range(self.ROWS)]) < 128

    def draw(self, image, text, x, y, ink=INK):
        """Draws text with its top left corner at pixel (x, y) and returns its width in pixels."""
        mask = self.coverage(text)[self.first:self.last]
        used = numpy.nonzero(mask.any(axis=0))[0]
        mask = mask[:, :used[-1] + 1] if len(used) else mask[:, :1]
        bottom = min(image.shape[0], y + mask.shape[0])
        right = min(image.shape[1], x + mask.shape[1])
        image[y:bottom, x:right][mask[:bottom - y, :right - x]] = ink
        return mask.shape[1]

    @property
    def height(self):
        return self.last - self.first


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_grid(nodes, die):
    """Worst drop at the pins in each bin of the die."""
    columns = int(numpy.ceil(die[0] / BIN_UM))
    rows = int(numpy.ceil(die[1] / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((nodes[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip((nodes[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    numpy.fmax.at(grid, (row, column), nodes[:, 2])

    # Bins between cells take the worst of their neighbours, so that only SRAMs and the keep-out
    # stay empty.
    for _ in range(2):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours).max(axis=0)
        grid = numpy.where(empty & numpy.isfinite(filled), filled, grid)
    return grid


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop on each rail from a sign-off run")
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--sources", default="signoff/mysore_vlpi.power.toml")
    parser.add_argument("--output", default="doc/ir_map.png")
    parser.add_argument("--run-name", help="the sign-off run's name for the title, in place of the folder's")
    args = parser.parse_args()
    name = os.path.basename(os.path.normpath(args.run))
    if args.run_name:
        name = f"{args.run_name}, {name}"

    try:
        power, report_drop, supply_mv = read_report(args.run)
        die = read_die(args.run)
        nodes = {rail: read_voltages(args.run, rail, supply_mv) for rail in RAILS}
        sources = read_sources(args.sources)
        painter = TextPainter()
    except MapError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    # The worst drop of the files must be the one that sign-off reported.
    worst = {rail: float(nodes[rail][:, 2].max()) for rail in RAILS}
    if abs(max(worst.values()) - report_drop) > 0.01:
        print(f"ir_map: the worst drop in the files, {max(worst.values()):.3f} mV, is not the report's "
              f"{report_drop:.3f} mV", file=sys.stderr)
        return 1
    grids = {rail: drop_grid(nodes[rail], die) for rail in RAILS}
    scale = max(worst.values())

    # Canvas
    line = painter.height
    panel_height, panel_width = (dimension * PIXELS_PER_BIN for dimension in grids["VDD"].shape)
    top = MARGIN + 3 * line
    width = 2 * panel_width + 3 * MARGIN
    bar_top = top + panel_height + MARGIN // 2
    height = bar_top + BAR_HEIGHT + 3 * line + MARGIN // 2
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    title = (f"Static drop at the workload's {power:.1f} mW: worst VDD {worst['VDD']:.2f} mV, "
             f"VSS {worst['VSS']:.2f} mV of {supply_mv:.0f} mV (run {name})")
    painter.draw(image, title, MARGIN, MARGIN // 2)

    # Rail panels
    for index, rail in enumerate(RAILS):
        left = MARGIN + index * (panel_width + MARGIN)
        grid = grids[rail][::-1]
        pixels = colour(numpy.nan_to_num(grid, nan=0.0) / scale)
        pixels[numpy.isnan(grid)] = EMPTY
        image[top:top + panel_height, left:left + panel_width] = \
            pixels.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)
        image[[top - 1, top + panel_height], left - 1:left + panel_width + 1] = INK
        image[top - 1:top + panel_height + 1, [left - 1, left + panel_width]] = INK
        painter.draw(image, f"{rail}: worst {worst[rail]:.2f} mV ({100 * worst[rail] / supply_mv:.2f}%), "
                     f"{len(sources[rail])} source points", left, top - line - 4)

        def pixel(x, y):
            return top + panel_height - 1 - int(y / BIN_UM * PIXELS_PER_BIN), left + int(x / BIN_UM * PIXELS_PER_BIN)

        for x, y in sources[rail]:
            row, column = pixel(x, y)
            for offset in range(-3, 4):
                for dx, dy in ((offset, offset), (offset, -offset)):
                    if top <= row + dy < top + panel_height and left <= column + dx < left + panel_width:
                        image[row + dy, column + dx] = SOURCE
        x, y = nodes[rail][nodes[rail][:, 2].argmax(), :2]
        row, column = pixel(x, y)
        image[max(row - 5, top):min(row + 6, top + panel_height), max(column - 5, left):min(column + 6, left + panel_width)] = INK

    # Colour scale
    bar_width = width - 2 * MARGIN
    image[bar_top:bar_top + BAR_HEIGHT, MARGIN:MARGIN + bar_width] = colour(numpy.linspace(0, 1, bar_width))[None]
    for step in range(5):
        x = MARGIN + int(step / 4 * (bar_width - 1))
        image[bar_top + BAR_HEIGHT:bar_top + BAR_HEIGHT + 4, x] = INK
        label = f"{scale * step / 4:.2f} mV"
        label_width = painter.draw(numpy.zeros_like(image), label, 0, 0)
        painter.draw(image, label, min(max(x - label_width // 2, 0), width - label_width), bar_top + BAR_HEIGHT + 6)
    painter.draw(image, "Red crosses: bump source points. Black square: worst pin. Grey: no cell pins "
                 "(SRAMs and keep-out).", MARGIN, bar_top + BAR_HEIGHT + 8 + line)

    write_png(args.output, image, f"Generated by scripts/ir_map.py from {os.path.normpath(args.run)}. {title}")
    print(f"ir_map: {args.output}: {title}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
