#!/usr/bin/env python3
import argparse
import csv
import math
import sys

import klayout.db as db
import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS = 10
CELL_UM = 2.0
OUTLINE_LAYER = 100
TEXT_LAYER = 101
FONT = "2"


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_outline(path):
    die = None
    macros = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                box = db.DBox(*(float(word) for word in words[-4:]))
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not understood: {line.strip()}")
            if words[0] == "die" and len(words) == 5:
                die = box
            elif words[0] == "macro" and len(words) == 6:
                macros.append(box)
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if die is None:
        fail(f"{path} has no die line")
    return die, macros


def read_drops(path, supply, is_power):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for row in rows:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {rows.line_num} is not understood: {','.join(row)}")
            if len(row) != 6:
                fail(f"{path} line {rows.line_num} is not understood: {','.join(row)}")
            drops.append((x, y, supply - volts if is_power else volts))
    if not drops:
        fail(f"{path} holds no terminal")
    return drops


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xdc1e1e


def main():
    parser = argparse.ArgumentParser(description="Draws a rail's static drop from the analysis' voltage file")
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--rail", required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros = read_outline(args.outline)
    drops = read_drops(args.voltages, args.supply, not args.ground)

    # Worst drop of the supply pins in each square of the grid
    worst = {}
    for x, y, drop in drops:
        key = (math.floor((x - die.left) / CELL_UM), math.floor((y - die.bottom) / CELL_UM))
        worst[key] = max(worst.get(key, drop), drop)
    top_mv = max(drop for _, _, drop in drops) * 1e3
    scale_mv = max(0.5, math.ceil(top_mv * 2.0) / 2.0)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    layers = [layout.layer(index + 1, 0) for index in range(BINS)]
    for (column, row), drop in worst.items():
        index = min(BINS - 1, int(drop * 1e3 / scale_mv * BINS))
        left = die.left + column * CELL_UM
        bottom = die.bottom + row * CELL_UM
        cell.shapes(layers[index]).insert(db.DBox(left, bottom, left + CELL_UM, bottom + CELL_UM))

    outline = layout.layer(OUTLINE_LAYER, 0)
    cell.shapes(outline).insert(db.DBox(die))
    for box in macros:
        cell.shapes(outline).insert(db.DBox(box))

    # Scale in mV beside the die
    text = layout.layer(TEXT_LAYER, 0)
    text_size = die.height() / 22.0
    bar_left = die.right + die.width() * 0.04
    bar_width = die.width() * 0.04
    step = die.height() / BINS
    for index in range(BINS):
        bottom = die.bottom + index * step
        cell.shapes(layers[index]).insert(db.DBox(bar_left, bottom, bar_left + bar_width, bottom + step))
    for index in range(BINS + 1):
        label = db.DText(f"{scale_mv * index / BINS:.2f} mV", bar_left + bar_width * 1.3, die.bottom + index * step)
        label.size = text_size
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(text).insert(label)
    title = db.DText(args.title, die.left, die.top + text_size)
    title.size = text_size * 0.75
    cell.shapes(text).insert(title)
    x, y, _ = max(drops, key=lambda entry: entry[2])
    marker = db.DText("+ worst", x, y)
    marker.size = text_size * 0.6
    marker.valign = db.VAlign.VAlignCenter
    cell.shapes(text).insert(marker)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", FONT)
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number in range(BINS):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = colour((number + 0.5) / BINS)
        node.frame_color = node.fill_color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for number, rgb in ((OUTLINE_LAYER, 0x000000), (TEXT_LAYER, 0x000000)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = rgb
        node.fill_color = rgb
        node.dither_pattern = 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = die.height() * 0.05
    view.zoom_box(db.DBox(die.left - margin, die.bottom - margin, bar_left + bar_width * 6.0, die.top + text_size * 3))
    width = 1400
    height = round(width * (die.height() + text_size * 3 + margin) / (bar_left + bar_width * 6.0 - die.left + margin))
    view.save_image(args.output, width, height)
    print(f"ir_map: {args.rail} drawn to {args.output}, scale 0 to {scale_mv:.2f} mV, worst {top_mv:.2f} mV")


if __name__ == "__main__":
    main()
