#!/usr/bin/env python3
"""Tables of the clk tree across layout stages, from the reports of scripts/clock_stage.tcl, given in flow order."""

import argparse
import collections
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Stage:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.wires = None
        self.cells = {}
        self.nets = {}
        self.lengths = {}
        self.pins = {}
        self.estimates = {}
        self.read(path)

    def read(self, path):
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                try:
                    if kind == "stage":
                        self.name, self.wires = fields[1], fields[3]
                    elif kind == "cell":
                        self.cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                    elif kind == "net":
                        self.nets[fields[1]] = {
                            "port": fields[2], "level": int(fields[3]), "driver": fields[4],
                            "loads": int(fields[5]), "rule": fields[6], "box": float(fields[7]),
                            "span": float(fields[8]), "pins": []}
                    elif kind == "length":
                        if fields[1] == "tool":
                            continue
                        values = [float(value) for value in fields[3:]]
                        if len(values) != 3 + len(LAYERS) + 1:
                            raise ValueError("unexpected length columns")
                        self.lengths[fields[2]] = values
                    elif kind in ("pin", "estimate"):
                        figures = (fields[2], float(fields[3]), float(fields[4]))
                        (self.pins if kind == "pin" else self.estimates)[fields[1]] = figures
                    elif kind == "end":
                        ended = True
                    else:
                        raise ValueError("unknown line")
                except (IndexError, ValueError) as error:
                    sys.exit(f"clock_stages: {path}:{number}: cannot read '{line.strip()}' ({error})")
        if not ended or self.name is None:
            sys.exit(f"clock_stages: {path} is cut short")
        if not self.nets or not self.pins:
            sys.exit(f"clock_stages: {path} holds no tree")
        for pin, (net, _, _) in self.pins.items():
            if net not in self.nets:
                sys.exit(f"clock_stages: {path}: pin {pin} on unknown net {net}")
            self.nets[net]["pins"].append(pin)
        self.driver_net = {}
        for net, record in self.nets.items():
            if record["driver"] != "-":
                self.driver_net[record["driver"].rsplit("/", 1)[0]] = net

        # Sinks are the clk pins on cells outside the tree.
        self.sinks = {}
        for pin, (net, arrival, slew) in self.pins.items():
            instance = pin.rsplit("/", 1)[0]
            if self.nets[net]["port"] != "clk" or instance in self.cells:
                continue
            if self.nets[net]["driver"] == pin:
                continue
            self.sinks[pin] = arrival
        if not self.sinks:
            sys.exit(f"clock_stages: {path} has no clk sinks")

    def path_of(self, pin):
        """Levels from the root to a pin: (net, driver output, load pin) each."""
        steps = []
        net = self.pins[pin][0]
        load = pin
        while True:
            record = self.nets[net]
            steps.append((net, record["driver"], load))
            if record["driver"] == "-":
                break
            instance = record["driver"].rsplit("/", 1)[0]
            inputs = [candidate for candidate in self.pins
                      if candidate.rsplit("/", 1)[0] == instance and candidate != record["driver"]
                      and self.pins[candidate][0] in self.nets and candidate not in (record["driver"],)]
            inputs = [candidate for candidate in inputs if not candidate.endswith(("/ENA", "/SE"))]
            if not inputs:
                break
            load = inputs[0]
            net = self.pins[load][0]
        return list(reversed(steps))

    def delays(self, pin, figures=None):
        """Cell and wire delay of each level on the way to a pin."""
        figures = figures or self.pins
        rows = []
        previous_load = None
        for net, driver, load in self.path_of(pin):
            cell = 0.0 if previous_load is None or driver == "-" else figures[driver][1] - figures[previous_load][1]
            start = figures[driver][1] if driver != "-" else 0.0
            rows.append((net, driver, load, cell, figures[load][1] - start, figures[load][2]))
            previous_load = load
        return rows


def summary(stage):
    arrivals = list(stage.sinks.values())
    latest = max(stage.sinks, key=stage.sinks.get)
    earliest = min(stage.sinks, key=stage.sinks.get)
    return {
        "sinks": len(arrivals), "insertion": max(arrivals), "shortest": min(arrivals),
        "skew": max(arrivals) - min(arrivals), "mean": statistics.fmean(arrivals),
        "latest": latest, "earliest": earliest,
        "depth_latest": len(stage.path_of(latest)) - 1, "depth_earliest": len(stage.path_of(earliest)) - 1,
        "cells": len(stage.cells),
    }


def layer_lengths(stage, nets):
    totals = [0.0] * len(LAYERS)
    for net in nets:
        if net in stage.lengths:
            for index, value in enumerate(stage.lengths[net][3:3 + len(LAYERS)]):
                totals[index] += value
    return totals


def changes(before, after):
    added = [name for name in after.cells if name not in before.cells]
    removed = [name for name in before.cells if name not in after.cells]
    resized = [name for name in after.cells if name in before.cells and after.cells[name][0] != before.cells[name][0]]
    moved = [name for name in after.cells if name in before.cells and
             abs(after.cells[name][1] - before.cells[name][1]) + abs(after.cells[name][2] - before.cells[name][2]) > 1.0]
    return added, removed, resized, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--leaves", type=int, default=12)
    parser.add_argument("--path-stages", nargs="*", help="stages shown level by level (default: every stage)")
    arguments = parser.parse_args()
    stages = [Stage(path) for path in arguments.reports]
    out = sys.stdout

    out.write("SKEW BY STAGE (SS, late rising arrivals, derates off, ps)\n")
    out.write(f"{'stage':<16} {'wires':<15} {'sinks':>6} {'insertion':>9} {'shortest':>8} {'mean':>7} {'skew':>6} "
              f"{'depth late':>10} {'depth early':>11} {'tree cells':>10}\n")
    for stage in stages:
        figures = summary(stage)
        out.write(f"{stage.name:<16} {stage.wires:<15} {figures['sinks']:>6} {figures['insertion']:>9.1f} "
                  f"{figures['shortest']:>8.1f} {figures['mean']:>7.1f} {figures['skew']:>6.1f} "
                  f"{figures['depth_latest']:>10} {figures['depth_earliest']:>11} {figures['cells']:>10}\n")

    out.write("\nTREE CHANGES FROM THE STAGE BEFORE\n")
    for before, after in zip(stages, stages[1:]):
        added, removed, resized, moved = changes(before, after)
        out.write(f"{after.name:<16} added {len(added):>4}  removed {len(removed):>4}  resized {len(resized):>4}  "
                  f"moved over 1 um {len(moved):>4}\n")
        for name in resized[:6]:
            out.write(f"    resized {name}: {before.cells[name][0]} -> {after.cells[name][0]}\n")

    out.write("\nSINK ARRIVAL CHANGE FROM THE STAGE BEFORE (ps)\n")
    for before, after in zip(stages, stages[1:]):
        shared = [pin for pin in after.sinks if pin in before.sinks]
        deltas = sorted(after.sinks[pin] - before.sinks[pin] for pin in shared)
        if not deltas:
            continue
        percentile = lambda share: deltas[min(len(deltas) - 1, int(share * len(deltas)))]
        out.write(f"{after.name:<16} sinks {len(shared):>6}  min {deltas[0]:>6.1f}  p1 {percentile(0.01):>6.1f}  "
                  f"median {percentile(0.5):>6.1f}  p99 {percentile(0.99):>6.1f}  max {deltas[-1]:>6.1f}  "
                  f"spread {deltas[-1] - deltas[0]:>5.1f}\n")

    out.write("\nLATEST AND EARLIEST SINKS, LEVEL BY LEVEL (cell delay, wire delay, slew at the load, ps)\n")
    last = stages[-1]
    shown = [stage for stage in stages if not arguments.path_stages or stage.name in arguments.path_stages]
    for label, pin in (("latest", summary(last)["latest"]), ("earliest", summary(last)["earliest"])):
        out.write(f"{label} at {last.name}: {pin}\n")
        header = "    level net                                      driver cell"
        out.write(header + "".join(f" | {stage.name[:14]:>14} cell  wire  slew" for stage in shown
                                   if pin in stage.pins) + "\n")
        paths = {stage.name: stage.delays(pin) for stage in shown if pin in stage.pins}
        paths[last.name] = last.delays(pin)
        for level, (net, driver, load, _, _, _) in enumerate(paths[last.name]):
            master = last.cells.get(driver.rsplit("/", 1)[0], ("port",))[0]
            row = f"    {level:>5} {net[:40]:<40} {master[:18]:<18}"
            for stage in shown:
                if stage.name not in paths:
                    continue
                match = [entry for entry in paths[stage.name] if entry[0] == net]
                if match:
                    _, _, _, cell, wire, slew = match[0]
                    row += f" | {'':>14} {cell:>5.1f} {wire:>5.1f} {slew:>5.1f}"
                else:
                    row += f" | {'':>14} {'-':>5} {'-':>5} {'-':>5}"
            out.write(row + "\n")

    out.write(f"\nLEAVES WHOSE SINKS MOVED MOST FROM THE STAGE BEFORE (mean change of the leaf's sinks, ps)\n")
    for before, after in zip(stages, stages[1:]):
        by_leaf = collections.defaultdict(list)
        for pin, arrival in after.sinks.items():
            if pin in before.sinks:
                by_leaf[after.pins[pin][0]].append(arrival - before.sinks[pin])
        ranked = sorted(by_leaf.items(), key=lambda item: -abs(statistics.fmean(item[1])))
        out.write(f"{after.name}\n")
        for net, values in ranked[:arguments.leaves]:
            record = after.nets[net]
            lengths = after.lengths.get(net)
            layers = ""
            if lengths:
                layers = " ".join(f"{LAYERS[index]} {value:.0f}" for index, value in enumerate(lengths[3:3 + len(LAYERS)]) if value >= 1)
                layers = f" routed {lengths[0]:.0f} um ({layers})"
            arrival = statistics.fmean(after.sinks[pin] for pin in record["pins"] if pin in after.sinks)
            out.write(f"    {net[:44]:<44} sinks {len(values):>3} change {statistics.fmean(values):>6.1f} "
                      f"arrival {arrival:>6.1f} level {record['level']} span {record['span']:.0f} um{layers}\n")

    out.write("\nTREE WIRE BY LAYER (um): trunk nets on the double rule, and the rest\n")
    for stage in stages:
        if not stage.lengths:
            continue
        trunk = [net for net, record in stage.nets.items() if record["rule"] != "default"]
        rest = [net for net, record in stage.nets.items() if record["rule"] == "default"]
        for label, nets in (("trunk", trunk), ("other", rest)):
            totals = layer_lengths(stage, nets)
            span = sum(stage.nets[net]["span"] for net in nets)
            out.write(f"{stage.name:<16} {label:<6} nets {len(nets):>5} routed {sum(totals):>8.0f} spanning {span:>8.0f} "
                      + " ".join(f"{LAYERS[index]} {value:.0f}" for index, value in enumerate(totals) if value >= 1) + "\n")

    out.write("\nDETOURS: TREE NETS ROUTED OVER 1.3 TIMES THEIR SPANNING LENGTH AND 20 UM LONGER (um)\n")
    for stage in stages:
        if not stage.lengths:
            continue
        detours = []
        for net, record in stage.nets.items():
            if net not in stage.lengths:
                continue
            routed = stage.lengths[net][0]
            if routed > 1.3 * record["span"] and routed > record["span"] + 20:
                detours.append((routed - record["span"], net, routed, record))
        detours.sort(reverse=True)
        out.write(f"{stage.name}: {len(detours)} nets, {sum(entry[0] for entry in detours):.0f} um over their spanning length\n")
        for extra, net, routed, record in detours[:arguments.leaves]:
            layers = " ".join(f"{LAYERS[index]} {value:.0f}" for index, value in
                              enumerate(stage.lengths[net][3:3 + len(LAYERS)]) if value >= 1)
            out.write(f"    {net[:44]:<44} routed {routed:>5.0f} spanning {record['span']:>5.0f} level {record['level']} "
                      f"loads {record['loads']} rule {record['rule']} ({layers})\n")

    out.write("\nNETS WHOSE EXTRACTED WIRE DELAY MOST EXCEEDS THE ESTIMATE (worst load, ps)\n")
    for stage in stages:
        if not stage.estimates:
            continue
        gaps = []
        for net, record in stage.nets.items():
            if record["driver"] == "-":
                continue
            start = stage.pins[record["driver"]][1]
            start_estimate = stage.estimates[record["driver"]][1]
            worst = max(((stage.pins[pin][1] - start) - (stage.estimates[pin][1] - start_estimate), pin)
                        for pin in record["pins"] if pin != record["driver"])
            gaps.append((worst[0], net, stage.pins[worst[1]][1] - start, stage.estimates[worst[1]][1] - start_estimate))
        gaps.sort(reverse=True)
        out.write(f"{stage.name}: sum of the gaps over all nets {sum(gap[0] for gap in gaps):.0f} ps\n")
        for gap, net, extracted, estimated in gaps[:arguments.leaves]:
            record = stage.nets[net]
            lengths = stage.lengths.get(net)
            layers = ""
            if lengths:
                layers = " ".join(f"{LAYERS[index]} {value:.0f}" for index, value in enumerate(lengths[3:3 + len(LAYERS)]) if value >= 1)
                layers = f" routed {lengths[0]:.0f} um ({layers})"
            out.write(f"    {net[:44]:<44} extracted {extracted:>5.1f} estimated {estimated:>5.1f} level {record['level']} "
                      f"loads {record['loads']} span {record['span']:.0f} um rule {record['rule']}{layers}\n")


if __name__ == "__main__":
    main()
