#!/usr/bin/env python3
"""Antenna check of a final GDS with the kit's deck, read layer by layer.

The kit's antenna deck decides whether a gate is protected from the net as a whole: a driver's diffusion
counts even where only a higher metal joins it to the gate, so a wire that is etched before that metal
exists passes. Sign-off's antenna check and the flows' own checkers pass the same nets, and at the top
neither sees a partition's gates, since the partition's abstract carries no antenna area. This check
writes a copy of the kit's deck at run time (the kit's file is read, never copied into the project) in
which a net counts as protected at a layer only when diffusion of more than 0.16 um2 joins it through
that layer and those below, runs it on the flattened GDS and fails on any gate over the deck's ratios.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each edit must match the kit's deck exactly as many times as given, or the deck has changed and the
# check cannot say what it measures.
EDITS = [
    # No net-wide diode flag: every gate is judged against the ratios without a diode.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio is taken with the diffusion joined up to that layer, and is zero where that
    # diffusion is larger than the deck's smallest diode.
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"antenna_strict: {message}")
    print("ANTENNA-STRICT FAIL")
    sys.exit(1)


def write_deck(pdk_root, path):
    kit_deck = os.path.join(pdk_root, DECK)
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, lambda _match, r=replacement: r, text)
        if found != count:
            fail(f"the kit's deck has {found} matches of /{pattern}/, {count} expected: it has changed")
    # The deck finds its rule tables next to itself.
    text, found = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", text,
                          flags=re.M)
    if found != 1:
        fail(f"the kit's deck has {found} script_dir lines, 1 expected: it has changed")
    with open(path, "w") as handle:
        handle.write(text)


def values_of(item):
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        match = re.match(r"polygon: \((.*)\)", text)
        if match:
            points = [tuple(float(c) for c in p.split(",")) for p in match.group(1).split(";")]
            values["box"] = (min(p[0] for p in points), min(p[1] for p in points),
                             max(p[0] for p in points), max(p[1] for p in points))
    return values


def place(layout, top, x, y):
    """The cells under a point of a cell: its instance there, and within a hardened block the block's cell."""
    import klayout.db as db
    path = []
    cell = layout.cell(top)
    point = db.DPoint(x, y)
    for _level in range(2):
        probe = db.DBox(point, point).enlarged(0.001, 0.001)
        found = None
        for inst in cell.each_overlapping_inst(probe.to_itype(layout.dbu)):
            found = inst
            if layout.cell(inst.cell_index).name.startswith("sg13g2_"):
                break
        if found is None:
            break
        child = layout.cell(found.cell_index)
        path.append(child.name)
        if child.name.startswith(("sg13g2_", "RM_IHPSG13")):
            break
        point = found.dcplx_trans.inverted() * point
        cell = child
    return "/".join(path) if path else "top"


def judge(report, gds, top):
    """Reads the deck's report and fails on any gate over a limit."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name:
            limits[name.strip("'")] = description
    if not any(name.startswith("Ant.b_") for name in limits):
        fail(f"{report} names no Ant.b rule: the deck did not run its ratio rules")
    gates = {}
    counts = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = values_of(item)
        if "box" not in values:
            fail(f"an item of {category} in {report} has no polygon")
        # An item found inside a placed cell is given in that cell's frame, once for all placements.
        cell = item.findtext("cell") or top
        counts[category] = counts.get(category, 0) + 1
        gate = gates.setdefault((cell, values["box"]), {"rules": [], "values": values})
        gate["rules"].append(category)

    print(f"antenna_strict: {gds}, cell {top}")
    print(f"  rules in the deck: {len(limits)}; items over a limit: {sum(counts.values())}; "
          f"gate shapes: {len(gates)}")
    for category in sorted(counts):
        print(f"  {category:18s} {counts[category]:5d}  {limits.get(category, '')}")
    if gates:
        try:
            import klayout.db as db
            layout = db.Layout()
            layout.read(gds)
        except (ImportError, RuntimeError) as error:
            fail(f"cannot read {gds} to place the gates: {error}")
        print("  gate (x, y) um in its cell   highest metal ratio   cumulative M1..M5   first rule     "
              "cells under the gate")
        rows = []
        for (cell, box), gate in gates.items():
            values = gate["values"]
            metal = {k: v for k, v in values.items() if re.fullmatch(r"(m\d|tm\d)_ratio", k)}
            worst = max(metal.items(), key=lambda kv: kv[1]) if metal else ("none", 0.0)
            cumulative = sum(values.get(f"m{i}_ratio", 0.0) for i in range(1, 6))
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not layout.has_cell(cell):
                fail(f"{report} names cell {cell}, which {gds} does not hold")
            under = place(layout, cell, x, y)
            rows.append((-worst[1], x, y, worst, cumulative, gate["rules"][0], f"{cell}/{under}"))
        for _neg, x, y, worst, cumulative, rule, where in sorted(rows):
            print(f"  ({x:9.3f}, {y:9.3f})   {worst[0]:9s} {worst[1]:8.1f}   {cumulative:10.1f}       "
                  f"{rule:14s} {where}")
        print("ANTENNA-STRICT FAIL")
        sys.exit(1)
    print("ANTENNA-STRICT PASS")



def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out", help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no such file {args.gds}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    write_deck(pdk_root, deck)

    # RUN
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    print("antenna_strict: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s (log {log})")
    if status != 0:
        fail(f"klayout ended with status {status} (log {log})")
    with open(log) as handle:
        text = handle.read()
    if "ERROR" in text or "Error" in text:
        fail(f"klayout's log reports an error ({log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")

    judge(report, args.gds, args.top)


if __name__ == "__main__":
    main()
