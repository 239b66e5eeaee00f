#!/usr/bin/env python3
"""Markers of KLayout result databases (lyrdb), counted by rule.

Prints one line for each rule with markers, with its count and up to three
places (the centre of each marker's box, in um), and a verdict line. A rule
whose markers carry a number (the antenna deck's ratio, as a value or a
property) prints its largest; with --ratio-limit a rule whose largest
number stays at or under the limit is listed as standing and does not fail.
A file that cannot be read, or that holds no category list, fails.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
NAMED = re.compile(r"^\[#(\w+)\]\s*(?:float|int):\s*(\S+)$")
LAYER = {"Metal1": "m1_ratio", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
         "Via1": "sum_v1", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_name(category):
    """The property that holds the ratio which an antenna rule judges:
    Ant.b_Metal3 judges sum_m1_m3, Ant.d_Via2 sum_v1_v2, and so on."""
    match = re.match(r"^Ant\.[a-f]_(\w+)$", category)
    if not match:
        return None
    layer = match.group(1)
    if layer in LAYER:
        return LAYER[layer]
    metal = re.match(r"^Metal(\d)$", layer)
    if metal:
        return f"sum_m1_m{metal.group(1)}"
    via = re.match(r"^Via(\d)$", layer)
    if via:
        return f"sum_v1_v{via.group(1)}"
    return None
BOX = re.compile(r"\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)")
POINTS = re.compile(r"([-\d.]+),([-\d.]+)")


def place(text):
    """The centre of a marker's shape, from its text form."""
    box = BOX.search(text)
    if box and text.startswith("box"):
        x0, y0, x1, y1 = map(float, box.groups())
        return (x0 + x1) / 2, (y0 + y1) / 2
    points = [(float(x), float(y)) for x, y in POINTS.findall(text)]
    if not points:
        return None
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read(path, rules):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"lyrdb_markers FAIL: {path} not read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        sys.exit(f"lyrdb_markers FAIL: {path} has no categories or items")
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            sys.exit(f"lyrdb_markers FAIL: {path} has an item without a category")
        entry = rules.setdefault(category, {"count": 0, "places": [], "largest": None})
        entry["count"] += 1
        wanted = ratio_name(category)
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind = text.split(":", 1)[0]
            named = NAMED.match(text)
            if named:
                if named.group(1) == wanted:
                    number = float(named.group(2))
                    if entry["largest"] is None or number > entry["largest"]:
                        entry["largest"] = number
            elif kind in ("polygon", "box", "edge-pair", "edge", "path") and len(entry["places"]) < 3:
                centre = place(text)
                if centre:
                    entry["places"].append(centre)
            elif kind in ("float", "int"):
                for number in NUMBER.findall(text.split(":", 1)[-1]):
                    number = float(number)
                    if entry["largest"] is None or number > entry["largest"]:
                        entry["largest"] = number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb", nargs="+")
    parser.add_argument("--name", required=True, help="the check's name in its lines")
    parser.add_argument("--ratio-limit", type=float, help="markers whose number stays at or under it stand")
    args = parser.parse_args()

    rules = {}
    for path in args.lyrdb:
        read(path, rules)
    failing = 0
    for rule in sorted(rules):
        entry = rules[rule]
        places = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in entry["places"])
        largest = "" if entry["largest"] is None else f", largest value {entry['largest']:.1f}"
        stands = (args.ratio_limit is not None and entry["largest"] is not None
                  and entry["largest"] <= args.ratio_limit)
        if args.ratio_limit is not None and entry["largest"] is None:
            print(f"{args.name}: {rule}: {entry['count']} markers carry no value to hold to {args.ratio_limit}")
        word = "marker" + ("s" if entry["count"] != 1 else "") + (" standing" if stands else "")
        print(f"{args.name}: {rule}: {entry['count']} {word} at {places}{largest}")
        if not stands:
            failing += entry["count"]
    if failing:
        print(f"{args.name} FAIL: {failing} markers in {sum(1 for r in rules if rules[r]['count'])} rules")
        sys.exit(1)
    print(f"{args.name} PASS: no marker" + (f" over {args.ratio_limit}" if args.ratio_limit is not None and rules else ""))


if __name__ == "__main__":
    main()
