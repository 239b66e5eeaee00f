#!/usr/bin/env python3
"""Static IR drop of each rail at 1.25 times the workload's power, from signoff's report.json."""

import argparse
import json
import math
import re
import sys

import report_table

SCALE = 1.25
LIMIT_PCT = 2.0

# signoff writes each rail as an item drop/NET of the check ir, with text
# such as "1.234 % (at most 1.6), 14.8 mV at u_core.x (100, 200)".
DROP = re.compile(r"^\s*([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at (\S+)")
PLACE = re.compile(r"\(([0-9.eE+-]+), ([0-9.eE+-]+)\)")
NEAREST_PADS = 3


def verdict(word, workload):
    return f"ir_check {word}" + (f" ({workload})" if workload else "")


def report_title(workload):
    return report_table.title(f"Static IR drop, {workload} workload" if workload else "Static IR drop", "=")


def fail(message, workload=None, report=None):
    print(f"{verdict('FAIL', workload)}: {message}")
    if report:
        report_table.write(report, [*report_title(workload), f"{verdict('FAIL', workload)}: {message}"])
    sys.exit(1)


def read_pads(path):
    """Pad feed points by net: (instance, x, y) in um, from supply_pads.tcl."""
    pads = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if len(words) != 5 or words[0] != "pad":
                    raise ValueError
                pads.setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}") from None
    if not pads:
        raise ValueError(f"{path} holds no pads")
    return pads


def write_report(path, args, report, drops, pads, closing):
    """Each rail's worst drop at 1 and 1.25 times, where it is and the nearest pads of its net."""
    power = report.get("checks", {}).get("power", {})
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    notes = report.get("checks", {}).get("ir", {}).get("notes", [])
    lines = report_title(args.workload)
    lines += report_table.paragraph(
        f"From signoff's ir check in ``{args.report_json}``" + (f", at {total}" if total else "")
        + f". The drop is static, so at {SCALE:g} times the power it is {SCALE:g} times signoff's figure. "
        f"The limit is {LIMIT_PCT:g}% at {SCALE:g} times.")
    if notes:
        lines += ["signoff's notes:", "", *(f"- {note}" for note in notes), ""]

    rows = []
    for rail in sorted(drops):
        share, millivolts, where, place = drops[rail]
        rows.append([rail, f"{share:.3f}", f"{millivolts:.2f}", f"{SCALE * share:.3f}", f"{SCALE * millivolts:.2f}",
                     "ok" if SCALE * share <= LIMIT_PCT else "over", where,
                     f"({place[0]:g}, {place[1]:g})" if place else "not given"])
    lines += report_table.table(["rail", "1 x (%)", "1 x (mV)", f"{SCALE:g} x (%)", f"{SCALE:g} x (mV)", "verdict",
                                 "worst at", "location (um)"], rows)

    lines += report_table.paragraph(
        "Pads nearest to each worst point, by straight-line distance from the centre of the pad's pin. "
        "They stand for the pads that feed the region, as the path through the ring and the straps "
        "is not traced.")
    rows = []
    for rail in sorted(drops):
        place = drops[rail][3]
        feeds = pads.get(rail, [])
        if not place or not feeds:
            rows.append([rail, "no location" if not place else f"no pad of {rail}", "-", "-"])
            continue
        nearest = sorted(feeds, key=lambda pad: math.dist(place, pad[1:]))[:NEAREST_PADS]
        rows += [[rail, name, f"({x:g}, {y:g})", f"{math.dist(place, (x, y)):.0f}"] for name, x, y in nearest]
    lines += report_table.table(["rail", "pad", "pin centre (um)", "distance (um)"], rows)
    lines.append(closing)
    report_table.write(path, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_json", metavar="report", nargs="?", default="build/signoff/zionsville/report.json")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--workload", help="name of the workload, given in the verdict and the report")
    parser.add_argument("--report", help="also write each rail's drop, place and nearest pads to this file")
    parser.add_argument("--pads", help="supply pads written by supply_pads.tcl, needed with --report")
    args = parser.parse_args()

    def stop(message):
        fail(message, args.workload, args.report)

    pads = {}
    if args.report:
        if not args.pads:
            stop("--report needs --pads")
        try:
            pads = read_pads(args.pads)
        except (OSError, ValueError) as error:
            stop(f"cannot read the pads: {error}")
    try:
        with open(args.report_json) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        stop(f"cannot read {args.report_json}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        stop(f"{args.report_json} has no items of the check ir")

    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            stop(f"no drop was measured on {rail}: {item.get('text', '')!r}")
        place = PLACE.search(item["text"], match.end())
        drops[rail] = (float(match[1]), float(match[2]), match[3], (float(place[1]), float(place[2])) if place else None)

    missing = [rail for rail in args.rails if rail not in drops]
    if missing:
        errors = [item.get("text", "") for item in items if item.get("status") == "error"]
        stop(f"no drop figure for {', '.join(missing)} in {args.report_json}" + (f" ({errors[0]})" if errors else ""))

    worst = None
    for rail in sorted(drops):
        share, millivolts, where, place = drops[rail]
        scaled = SCALE * share
        judgement = "ok" if scaled <= LIMIT_PCT else "over"
        print(f"ir_check {rail}: {share:.3f}% at the workload's power, {scaled:.3f}% "
              f"({SCALE * millivolts:.1f} mV) at {SCALE:g} times, {judgement}, worst at {where}")
        if worst is None or scaled > worst[0]:
            worst = (scaled, rail)

    scaled, rail = worst
    if scaled > LIMIT_PCT:
        closing = f"{verdict('FAIL', args.workload)}: {rail} drops {scaled:.3f}% at {SCALE:g} times the workload's power (limit {LIMIT_PCT:g}%)"
    else:
        closing = (f"{verdict('PASS', args.workload)}: worst rail {rail} drops {scaled:.3f}% at {SCALE:g} times the "
                   f"workload's power (limit {LIMIT_PCT:g}%)")
    if args.report:
        try:
            write_report(args.report, args, report, drops, pads, closing)
        except OSError as error:
            fail(f"cannot write {args.report}: {error}", args.workload)
    print(closing)
    sys.exit(1 if scaled > LIMIT_PCT else 0)


if __name__ == "__main__":
    main()
