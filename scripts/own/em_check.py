#!/usr/bin/env python3
"""Supply electromigration at 1.25 times the workload's current, against 60% of the technology LEF's DCCURRENTDENSITY."""

import argparse
import csv
import heapq
import math
import os
import sys
from collections import defaultdict

import report_table

SCALE = 1.25
SHARE = 0.60
TECH_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 50.0
SLACK_UM = 0.002
REPORT_OVER_ROWS = 50


class Unreadable(Exception):
    pass


def verdict(word, workload):
    return f"em_check {word}" + (f" ({workload})" if workload else "")


def fail(message, workload=None, report=None):
    print(f"{verdict('FAIL', workload)}: {message}")
    if report:
        report_table.write(report, [*report_title(workload), f"{verdict('FAIL', workload)}: {message}"])
    sys.exit(1)


def read_tech_lef(path):
    """Layers in stack order, each with its type, minimum width and DC current limit (mA per um or per cut)."""
    layers = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "width": None, "limit": None}
            elif current is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                layers.append(current)
                current = None
            elif words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and current["width"] is None:
                current["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise Unreadable(f"{path}:{number}: DCCURRENTDENSITY of {current['name']} is not a single value")
                current["limit"] = float(words[2])
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def read_geometry(path):
    """Wire and pin boxes by (net, layer), and via cut boxes by (net, cut layer), each in a grid of buckets."""
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] in ("wire", "pin") and len(words) == 7:
                    _, net, layer, *box = words
                    box = tuple(map(float, box))
                    target = wires[(net, layer)]
                    value = box
                elif words[0] == "via" and len(words) == 8:
                    _, net, layer, cuts, *box = words
                    box = tuple(map(float, box))
                    target = vias[(net, layer)]
                    value = (box, int(cuts))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}") from None
            for key in buckets(box):
                target[key].append(value)
    if not wires:
        raise Unreadable(f"{path} holds no supply wires")
    return wires, vias


def buckets(box):
    x0, y0, x1, y1 = box
    for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
        for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
            yield (i, j)


def inside(x, y, box):
    return box[0] - SLACK_UM <= x <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM


def bucket_of(x, y):
    return (math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))


def across(box, x0, y0, x1, y1):
    """A box's extent across the direction of a segment."""
    if abs(y1 - y0) < SLACK_UM and abs(x1 - x0) >= SLACK_UM:
        return box[3] - box[1]
    if abs(x1 - x0) < SLACK_UM and abs(y1 - y0) >= SLACK_UM:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def segment_width(boxes, x0, y0, x1, y1):
    """The narrowest shape that holds the whole segment, across the segment's direction.
    A segment over two abutting shapes takes the narrower of the shapes at its ends.
    None if no shape holds either end."""
    whole = [box for box in boxes.get(bucket_of((x0 + x1) / 2, (y0 + y1) / 2), ())
             if inside(x0, y0, box) and inside(x1, y1, box)]
    if whole:
        return min(across(box, x0, y0, x1, y1) for box in whole)
    ends = [box for x, y in ((x0, y0), (x1, y1)) for box in boxes.get(bucket_of(x, y), ()) if inside(x, y, box)]
    if ends:
        return min(across(box, x0, y0, x1, y1) for box in ends)
    return None


def via_cuts(boxes, x0, y0, x1, y1):
    """The fewest cuts among the vias at either node, or else among those that
    meet the box between the two nodes; None if there is none. The solver puts
    a via's two nodes on its own grid of each layer, so they can stand apart
    and beside the cuts."""
    nearby = [entry for x, y in ((x0, y0), (x1, y1)) for entry in boxes.get(bucket_of(x, y), ())]
    counts = [cuts for box, cuts in nearby if inside(x0, y0, box) or inside(x1, y1, box)]
    if not counts:
        left, right, bottom, top = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        counts = [cuts for box, cuts in nearby if box[0] - SLACK_UM <= right and left <= box[2] + SLACK_UM
                  and box[1] - SLACK_UM <= top and bottom <= box[3] + SLACK_UM]
    return min(counts) if counts else None


def judge_net(path, net, layers, wires, vias, keep=1):
    """The keep worst uses of the limit per layer of one net's current file,
    worst first, every use at or over the share, and counts of what it held.
    A use is (ratio, density, unit, location, size, measured)."""
    order = {layer["name"]: index for index, layer in enumerate(layers)}
    by_name = {layer["name"]: layer for layer in layers}
    kept = defaultdict(list)
    at_or_over = []
    judged = 0
    guessed = 0
    over = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise Unreadable(f"{path}: the header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer_0, layer_1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                amperes = abs(float(row[6]))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read {','.join(row)!r}") from None
            if layer_0 not in order or layer_1 not in order:
                raise Unreadable(f"{path}:{number}: layer {layer_0 if layer_0 not in order else layer_1} is not in the technology LEF")
            milliamperes = 1e3 * SCALE * amperes

            if layer_0 == layer_1:
                layer = by_name[layer_0]
                width = segment_width(wires[(net, layer_0)], x0, y0, x1, y1)
                measured = width is not None
                if not measured:
                    width = layer["width"]
                    guessed += 1
                use = milliamperes / width
                location = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
                size = f"{width:g} um wide"
                unit = "mA/um"
            else:
                low, high = sorted((order[layer_0], order[layer_1]))
                cuts_between = [layers[index] for index in range(low + 1, high) if layers[index]["type"] == "CUT"]
                if high - low != 2 or len(cuts_between) != 1:
                    raise Unreadable(f"{path}:{number}: {layer_0} and {layer_1} are not joined by one cut layer")
                layer = cuts_between[0]
                cuts = via_cuts(vias[(net, layer["name"])], x0, y0, x1, y1)
                measured = cuts is not None
                if not measured:
                    cuts = 1
                    guessed += 1
                use = milliamperes / cuts
                location = f"({x0:g}, {y0:g})"
                size = f"{cuts} cut{'s' if cuts > 1 else ''}"
                unit = "mA/cut"

            if layer["limit"] is None:
                raise Unreadable(f"{path}:{number}: {layer['name']} has no DCCURRENTDENSITY in the technology LEF")
            judged += 1
            ratio = use / layer["limit"]
            entry = (ratio, use, unit, location, size, measured)
            if ratio >= SHARE:
                over += 1
                at_or_over.append((layer["name"], entry))

            # The row number breaks ties, so entries are never compared.
            heap = kept[layer["name"]]
            if len(heap) < keep:
                heapq.heappush(heap, (ratio, -number, entry))
            elif ratio > heap[0][0]:
                heapq.heapreplace(heap, (ratio, -number, entry))
    if judged == 0:
        raise Unreadable(f"{path} holds no segments")
    worst = {name: [entry for *_, entry in sorted(heap, reverse=True)] for name, heap in kept.items()}
    at_or_over.sort(key=lambda item: -item[1][0])
    return worst, at_or_over, judged, guessed, over


def report_title(workload):
    return report_table.title(f"Supply EM, {workload} workload" if workload else "Supply EM", "=")


def write_report(path, args, layers, results, closing):
    """Every rail's worst segments and cuts per layer from Metal1 up, and the
    segments at or over the share."""
    first_metal = next(index for index, layer in enumerate(layers) if layer["type"] == "ROUTING")
    stack = layers[first_metal:]
    lines = report_title(args.workload)
    lines += report_table.paragraph(
        f"Currents of ``{args.folder}`` at {SCALE:g} times, against {100 * SHARE:.0f}% of each layer's "
        "DCCURRENTDENSITY in the technology LEF. Widths and cut counts come from the supply shapes in "
        f"``{args.geometry}``. A segment on no supply wire, via or macro pin is taken at the layer's "
        "minimum width, and a via with no cut found at one cut (shape \"minimum\"). Standard cell "
        "pins are not among the shapes.")

    def cells(layer, entry):
        ratio, use, unit, location, size, measured = entry
        return [layer, f"{100 * ratio:.1f}", f"{use:.4g} {unit}", location, size, "found" if measured else "minimum"]

    for net, (worst, at_or_over, judged, guessed, over) in results.items():
        lines += report_table.title(net, "-")
        lines += report_table.paragraph(
            f"{judged:,} segments and vias judged, {over:,} at or over {100 * SHARE:.0f}% of the limit, "
            f"{guessed:,} at the minimum width or one cut.")
        rows = []
        for layer in stack:
            entries = worst.get(layer["name"], [])
            rows += [cells(layer["name"], entry) for entry in entries]
            if not entries:
                rows.append([layer["name"], "-", "no segment", "-", "-", "-"])
        lines += report_table.table(["layer", "% of limit", f"at {SCALE:g} x", "location (um)", "size", "shape"], rows)

        lines += [f"At or over {100 * SHARE:.0f}% of the limit:", ""]
        if at_or_over:
            shown = at_or_over[:REPORT_OVER_ROWS]
            lines += report_table.table(["layer", "% of limit", f"at {SCALE:g} x", "location (um)", "size", "shape"],
                                        [cells(layer, entry) for layer, entry in shown])
            if len(at_or_over) > len(shown):
                lines += [f"{len(at_or_over) - len(shown):,} more are left out of this list.", ""]
        else:
            lines += ["none.", ""]

    lines += report_table.paragraph("Limits (DCCURRENTDENSITY of the technology LEF): " + ", ".join(
        f"{layer['name']} {layer['limit']:g} {'mA/um' if layer['type'] == 'ROUTING' else 'mA/cut'}"
        for layer in stack if layer["limit"] is not None) + ".")
    lines.append(closing)
    report_table.write(path, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/zionsville/ir",
                        help="signoff's ir folder, with NET.current.csv for each supply net")
    parser.add_argument("--geometry", required=True, help="supply shapes written by supply_geometry.tcl from the same database")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--workload", help="name of the workload, given in the verdict and the report")
    parser.add_argument("--report", help="also write the worst segments and cuts of each layer to this file")
    parser.add_argument("--worst", type=int, default=3, help="segments and cuts per layer in the report")
    args = parser.parse_args()

    try:
        lef = os.path.expandvars(args.lef)
        if "$" in lef:
            raise Unreadable(f"cannot expand {args.lef}")
        layers = read_tech_lef(lef)
        wires, vias = read_geometry(args.geometry)
        results = {}
        for net in args.nets:
            path = os.path.join(args.folder, f"{net}.current.csv")
            results[net] = judge_net(path, net, layers, wires, vias, max(1, args.worst))
    except (OSError, Unreadable) as error:
        fail(str(error), args.workload, args.report)

    overall = None
    total_over = 0
    for net, (worst, at_or_over, judged, guessed, over) in results.items():
        total_over += over
        for layer in [layer["name"] for layer in layers if layer["name"] in worst]:
            ratio, use, unit, location, size, measured = worst[layer][0]
            limit = next(entry["limit"] for entry in layers if entry["name"] == layer)
            judgement = "ok" if ratio < SHARE else "over"
            print(f"em_check {net} {layer}: {use:.4g} {unit} at {SCALE:g} times, {100 * ratio:.1f}% of "
                  f"{limit:g}, {judgement}, at {location}, {size}")
            if overall is None or ratio > overall[0]:
                overall = (ratio, net, layer)
        note = f", {guessed} of them at the LEF's minimum width or one cut, as no shape was found" if guessed else ""
        print(f"em_check {net}: {judged} segments and vias judged, {over} at or over {100 * SHARE:.0f}% of the limit{note}")

    ratio, net, layer = overall
    summary = f"worst {net} {layer} at {100 * ratio:.1f}% of its DCCURRENTDENSITY at {SCALE:g} times the workload's current (limit {100 * SHARE:.0f}%)"
    if ratio >= SHARE:
        summary = f"{total_over} segments and vias at or over the limit, {summary}"
    closing = f"{verdict('FAIL' if ratio >= SHARE else 'PASS', args.workload)}: {summary}"
    if args.report:
        try:
            write_report(args.report, args, layers, results, closing)
        except OSError as error:
            fail(f"cannot write {args.report}: {error}", args.workload)
    print(closing)
    sys.exit(1 if ratio >= SHARE else 0)


if __name__ == "__main__":
    main()
