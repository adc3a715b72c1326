#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SCALE = 1.25                    # peak over the sign-off workload
SUPPLY_MV = 1200.0
BUDGET_PCT = 2.0
SHARE_PCT = {"partition": 0.6, "top": 0.9}
EM_FRACTION = 0.5               # of the technology LEF's DC limit

# The kit's DCCURRENTDENSITY on a cut layer is a limit for one via (0.4 mA on Via1), not for a square
# micron as the LEF syntax has it, so vias are judged per cut.
RAILS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000                  # database units
SNAP_UM = 5.0
DROP_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at (.+)$")


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF {path}")
    layers = {}
    order = []
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if name is None:
                if words[0] == "LAYER" and len(words) == 2:
                    name = words[1]
                    layers[name] = {"type": None, "limit_ma": None}
                continue
            if words[:2] == ["END", name]:
                if layers[name]["type"] in ("ROUTING", "CUT"):
                    order.append(name)
                name = None
            elif words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}:{number}: unparsed DCCURRENTDENSITY of {name}")
                layers[name]["limit_ma"] = float(words[2])
    stack = [layer for layer in order if layers[layer]["type"] in ("ROUTING", "CUT")]
    return layers, stack


# LAYOUT GEOMETRY
# OpenROAD's Python reads the database that sign-off exported, so the script runs itself under
# openroad -python to list every supply shape and via. The solver's csv names only node points.
def dump_geometry():
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IR_EM_ODB"])
    block = design.getBlock()
    with open(os.environ["IR_EM_OUT"], "w") as out:
        out.write(f"DBU {block.getDbUnitsPerMicron()}\n")
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            name = net.getName()
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        layer = box.getTechLayer().getName()
                        out.write(f"W {name} {layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                        continue
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    cuts = 0
                    cut_layer = None
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        if layer is None:
                            continue
                        if layer.getType() == "CUT":
                            cuts += 1
                            cut_layer = layer.getName()
                        else:
                            out.write(f"W {name} {layer.getName()} {shape.xMin() + x} {shape.yMin() + y} "
                                      f"{shape.xMax() + x} {shape.yMax() + y}\n")
                    out.write(f"V {name} {via.getBottomLayer().getName()} {via.getTopLayer().getName()} "
                              f"{cut_layer} {cuts} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
            for iterm in net.getITerms():
                if not iterm.getInst().isPlaced():
                    continue
                for layer, rect in iterm.getGeometries():
                    if layer.getType() == "ROUTING":
                        out.write(f"W {name} {layer.getName()} {rect.xMin()} {rect.yMin()} "
                                  f"{rect.xMax()} {rect.yMax()}\n")
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        out.write(f"W {name} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                                  f"{box.xMax()} {box.yMax()}\n")


def read_geometry(odb_path):
    if not os.path.isfile(odb_path):
        raise CheckError(f"no database {odb_path}")
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "geometry.txt")
        environment = dict(os.environ, IR_EM_ODB=odb_path, IR_EM_OUT=out)
        command = [os.environ.get("OPENROAD", "openroad"), "-python", "-no_splash", "-exit", "-threads", "1",
                   os.path.abspath(__file__)]
        try:
            result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"geometry of {odb_path} not read: {error}")
        if result.returncode != 0 or not os.path.isfile(out):
            raise CheckError(f"geometry of {odb_path} not read:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        dbu = None
        nets = defaultdict(lambda: {"wires": defaultdict(list), "vias": []})
        with open(out) as lines:
            for line in lines:
                words = line.split()
                if words[0] == "DBU":
                    dbu = int(words[1])
                elif words[0] == "W":
                    nets[words[1]]["wires"][words[2]].append(tuple(int(value) for value in words[3:7]))
                elif words[0] == "V":
                    nets[words[1]]["vias"].append({"bottom": words[2], "top": words[3], "cut": words[4],
                                                   "cuts": int(words[5]),
                                                   "box": tuple(int(value) for value in words[6:10])})
    if dbu is None:
        raise CheckError(f"geometry of {odb_path} not read")
    return dbu, nets


class LayerIndex:
    def __init__(self, rects):
        self.rects = rects
        self.buckets = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(rects):
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.buckets[bx, by].append(index)

    def at(self, x, y):
        for index in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            x0, y0, x1, y1 = self.rects[index]
            if x0 <= x <= x1 and y0 <= y <= y1:
                yield self.rects[index]

    def width(self, x, y, horizontal):
        # Cross-section at one point, over the shapes that run the segment's way. A crossing shape
        # would count its length as width, so it is taken only where nothing runs along.
        found = list(self.at(x, y))
        if not found:
            return None
        along = [r for r in found if (r[2] - r[0] >= r[3] - r[1]) == horizontal or r[2] - r[0] == r[3] - r[1]]
        if not along:
            return max(min(r[2] - r[0], r[3] - r[1]) for r in found)
        if horizontal:
            spans = sorted((r[1], r[3]) for r in along)
            point = y
        else:
            spans = sorted((r[0], r[2]) for r in along)
            point = x
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            elif low <= point <= high:
                break
            else:
                low, high = start, end
        return high - low


def via_key(via):
    return via["box"]


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


# SIGN-OFF FILES
def read_drop(folder, net, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check")
    # An open check ran and missed its limit, with the miss on the pending list: its figures stand.
    if check.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: ir check is {check.get('status')}")
    items = [item for item in check.get("items", []) if item.get("name") == f"drop/{net}"]
    if len(items) != 1:
        raise CheckError(f"{path}: no item drop/{net}")
    match = DROP_TEXT.match(items[0].get("text", ""))
    if not match:
        raise CheckError(f"{path}: unparsed drop/{net}: {items[0].get('text')}")
    drop_mv = float(match.group(2))

    # Sign-off's worst point is an instance pin, so the voltage file must agree with it.
    voltage_path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(voltage_path):
        raise CheckError(f"no voltage file {voltage_path}")
    volts = []
    with open(voltage_path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{voltage_path}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                raise CheckError(f"{voltage_path}:{number}: unparsed line")
    if not volts:
        raise CheckError(f"{voltage_path}: no rows")
    worst_mv = (SUPPLY_MV / 1000 - min(volts)) * 1000 if net != "VSS" else max(volts) * 1000
    if abs(worst_mv - drop_mv) > max(0.002, 0.005 * drop_mv):
        raise CheckError(f"{level} {net}: report gives {drop_mv} mV, {voltage_path} {worst_mv:.4f} mV")
    return drop_mv, match.group(3)


def read_currents(path, layers):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    rows = []
    with open(path, newline="") as stream:
        lines = csv.reader(stream)
        header = next(lines, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(lines, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(value) for value in (row[1], row[2], row[4], row[5], row[6])]
                if not all(math.isfinite(value) for value in values) or values[4] < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)}")
            for layer in (row[0], row[3]):
                if layers.get(layer, {}).get("type") != "ROUTING":
                    raise CheckError(f"{path}:{number}: unknown layer {layer}")
            rows.append((number, row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


# ELECTROMIGRATION
def electromigration(folder, net, layers, stack, geometry):
    path = os.path.join(folder, "ir", f"{net}.current.csv")
    rows = read_currents(path, layers)
    dbu, nets = geometry
    if net not in nets:
        raise CheckError(f"{net} has no shapes in {folder}/layout/final.odb")
    wires, vias = nets[net]["wires"], nets[net]["vias"]
    indexes = {layer: LayerIndex(rects) for layer, rects in wires.items()}
    results = []

    # Wires: the segment's current over the narrowest cross-section along it.
    via_rows = []
    for number, layer0, x0, y0, layer1, x1, y1, amps in rows:
        if layer0 != layer1:
            via_rows.append((number, layer0, x0, y0, layer1, x1, y1, amps))
            continue
        limit = layers[layer0]["limit_ma"]
        if limit is None:
            raise CheckError(f"{path}:{number}: {layer0} has no DCCURRENTDENSITY")
        index = indexes.get(layer0)
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        widths = []
        for fraction in (0.25, 0.5, 0.75):
            x = round((x0 + (x1 - x0) * fraction) * dbu)
            y = round((y0 + (y1 - y0) * fraction) * dbu)
            width = index.width(x, y, horizontal) if index else None
            if width is not None:
                widths.append(width)
        if not widths or min(widths) <= 0:
            raise CheckError(f"{path}:{number}: no {net} metal on {layer0} under the segment")
        width_um = min(widths) / dbu
        density = SCALE * amps * 1000 / width_um
        results.append({"layer": layer0, "line": number, "where": f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})",
                        "value": density, "unit": "mA/um", "size": f"w {width_um:.2f} um",
                        "limit": EM_FRACTION * limit})

    # Vias: the solver merges nearby cuts into one resistor, so each array's rows share its cuts.
    # Every row holds at least one cut, which bounds the worst row's current a cut from below. A
    # row whose nodes were both merged away from the array is given the nearest array, within 5 um.
    by_pair = defaultdict(list)
    for via in vias:
        by_pair[via["bottom"], via["top"]].append(via)
    groups = defaultdict(list)
    snapped = 0
    for number, layer0, x0, y0, layer1, x1, y1, amps in via_rows:
        pair = (layer0, layer1) if stack.index(layer0) < stack.index(layer1) else (layer1, layer0)
        points = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
        candidates = by_pair.get(pair, ())
        found = [via for via in candidates
                 if any(via["box"][0] <= x <= via["box"][2] and via["box"][1] <= y <= via["box"][3] for x, y in points)]
        if not found and candidates:
            middle = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
            nearest = min(candidates, key=lambda via: distance(via["box"], middle))
            if distance(nearest["box"], middle) <= SNAP_UM * dbu:
                found = [nearest]
                snapped += 1
        if not found:
            raise CheckError(f"{path}:{number}: no {pair[0]}-{pair[1]} via of {net} at its nodes")
        key = tuple(sorted(via_key(via) for via in found))
        groups[pair, key].append((number, amps, found, (x0, y0)))
    for (pair, key), members in groups.items():
        found = {via_key(via): via for member in members for via in member[2]}
        cuts = sum(via["cuts"] for via in found.values())
        cut_layer = next(iter(found.values()))["cut"]
        limit = layers.get(cut_layer, {}).get("limit_ma")
        if limit is None:
            raise CheckError(f"{path}:{members[0][0]}: cut layer {cut_layer} has no DCCURRENTDENSITY")
        number, amps, _, (x, y) = max(members, key=lambda member: member[1])
        share = max(1, cuts - len(members) + 1)
        per_cut = SCALE * amps * 1000 / share
        results.append({"layer": cut_layer, "line": number, "where": f"({x:.2f}, {y:.2f})",
                        "value": per_cut, "unit": "mA/cut", "size": f"{cuts} cuts, {len(members)} rows",
                        "limit": EM_FRACTION * limit})
    return len(rows), snapped, results


def report_em(level, net, count, snapped, results):
    print(f"\n{level} {net}: {count} rows ({snapped} via rows given the nearest array), at {SCALE} x "
          f"the sign-off currents, against {EM_FRACTION:.0%} of the LEF's DCCURRENTDENSITY")
    by_layer = defaultdict(list)
    for result in results:
        by_layer[result["layer"]].append(result)
    failed = 0
    for layer in sorted(by_layer):
        items = sorted(by_layer[layer], key=lambda item: item["value"] / item["limit"], reverse=True)
        over = sum(1 for item in items if item["value"] > item["limit"])
        failed += over
        print(f"  {layer}: {len(items)} items, {over} over {items[0]['limit']:.3f} {items[0]['unit']}")
        for item in items[:5]:
            print(f"    {item['value']:9.4f} {item['unit']:7} {item['value'] / item['limit']:7.1%}  "
                  f"{item['size']:18} {item['where']}  line {item['line']}")
    verdict = "FAIL" if failed else "PASS"
    print(f"  EM {level} {net} {verdict}")
    return failed == 0


# HAND-OFF TABLES
POWER_TEXT = re.compile(r"^Total power\s*:\s*([0-9.eE+-]+) W$")


def read_power(folder, net):
    path = os.path.join(folder, "ir", f"{net}.log")
    if not os.path.isfile(path):
        raise CheckError(f"no solver log {path}")
    with open(path) as log:
        found = [POWER_TEXT.match(line.strip()) for line in log]
    found = [match for match in found if match]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} total power lines, expected one")
    return float(found[0].group(1))


# SUPPLY TAPS
# The current that leaves each source shape of sign-off's drop analysis: the sum over the solver's
# edges with one end on the shape's layer inside it and the other end outside.
SOURCES_TEXT = re.compile(r"^set ::so::sources (.+)$")


def tap_currents(folder, net, layers):
    script = os.path.join(folder, "ir", f"{net}.tcl")
    if not os.path.isfile(script):
        raise CheckError(f"no solver script {script}")
    with open(script) as stream:
        found = [SOURCES_TEXT.match(line.strip()) for line in stream]
    found = [match for match in found if match]
    if len(found) != 1:
        raise CheckError(f"{script}: {len(found)} source lines, expected one")
    sources = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found[0].group(1))
    if not sources:
        raise CheckError(f"{script}: cannot read the source shapes")
    taps = [(layer, *(int(value) / 1000.0 for value in box)) for layer, *box in sources]
    totals = [0.0] * len(taps)
    for _, layer0, x0, y0, layer1, x1, y1, current in read_currents(os.path.join(folder, "ir", f"{net}.current.csv"), layers):
        for index, (layer, left, bottom, right, top) in enumerate(taps):
            inside0 = layer0 == layer and left <= x0 <= right and bottom <= y0 <= top
            inside1 = layer1 == layer and left <= x1 <= right and bottom <= y1 <= top
            if inside0 != inside1:
                totals[index] += current
    return [(tap, total) for tap, total in zip(taps, totals)]


def write_tables(path, level, folder, power, drops, sums, em, taps=None):
    lines = [f"IR drop and electromigration of the {level}, from {folder}",
             f"Static analysis at {SCALE} x the sign-off workload, {SUPPLY_MV:.0f} mV supply, "
             "coordinates in um.", ""]

    lines += ["RAIL POWER",
              f"{'rail':5} {'1.0 x W':>10} {f'{SCALE} x W':>10} {f'{SCALE} x mA':>10}"]
    for net in RAILS:
        watts = power[net]
        lines.append(f"{net:5} {watts:10.3g} {SCALE * watts:10.3g} {SCALE * watts / SUPPLY_MV * 1e6:10.2f}")

    lines += ["", "IR DROP",
              f"{'rail':5} {'1.0 x mV':>9} {'1.0 x %':>8} {'share %':>8} {'state':7} {f'{SCALE} x mV':>9}  worst point"]
    for net in RAILS:
        drop_mv, where = drops[net]
        share = 100 * drop_mv / SUPPLY_MV
        state = "within" if share <= SHARE_PCT[level] else "over"
        lines.append(f"{net:5} {drop_mv:9.3f} {share:8.3f} {SHARE_PCT[level]:8.1f} {state:7} {SCALE * drop_mv:9.3f}  "
                     f"{where}")
    lines += ["", f"Both levels added at {SCALE} x, against {BUDGET_PCT}% of the supply",
              f"{'rail':5} {'sum mV':>9} {'sum %':>8} verdict"]
    for net in RAILS:
        total, verdict = sums[net]
        lines.append(f"{net:5} {total:9.3f} {100 * total / SUPPLY_MV:8.3f} {verdict}")

    lines += ["", "ELECTROMIGRATION",
              f"Worst item of each layer and via at {SCALE} x, against {EM_FRACTION:.0%} of the technology LEF's "
              "DCCURRENTDENSITY (vias per cut)",
              f"{'rail':5} {'layer':10} {'items':>7} {'over':>5} {'worst':>9} {'limit':>8} {'unit':7} "
              f"{'of limit':>8}  {'size':18} where"]
    for net in RAILS:
        count, snapped, results, verdict = em[net]
        by_layer = defaultdict(list)
        for result in results:
            by_layer[result["layer"]].append(result)
        for layer in sorted(by_layer):
            items = by_layer[layer]
            worst = max(items, key=lambda item: item["value"] / item["limit"])
            over = sum(1 for item in items if item["value"] > item["limit"])
            lines.append(f"{net:5} {layer:10} {len(items):7} {over:5} {worst['value']:9.4f} {worst['limit']:8.3f} "
                         f"{worst['unit']:7} {worst['value'] / worst['limit']:8.1%}  {worst['size']:18} "
                         f"{worst['where']}")
    lines.append("")
    for net in RAILS:
        count, snapped, results, verdict = em[net]
        lines.append(f"EM {net} {verdict}: {count} current rows, {snapped} via rows given the nearest array")

    if taps:
        lines += ["", "SUPPLY TAPS",
                  f"Current leaving each source shape at 1.0 x and {SCALE} x",
                  f"{'rail':5} {'layer':10} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9} {'1.0 x mA':>9} {f'{SCALE} x mA':>9}"]
        for net in RAILS:
            for (layer, left, bottom, right, top), current in taps[net]:
                lines.append(f"{net:5} {layer:10} {left:9.2f} {bottom:9.2f} {right:9.2f} {top:9.2f} "
                             f"{1000 * current:9.2f} {1000 * SCALE * current:9.2f}")

    try:
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        raise CheckError(f"tables not written: {error}")


def main():
    if os.environ.get("IR_EM_ODB"):
        dump_geometry()
        return

    parser = argparse.ArgumentParser(description="IR drop sum and electromigration from sign-off's ir results")
    parser.add_argument("partition", help="sign-off folder of the partition")
    parser.add_argument("top", help="sign-off folder of the top")
    parser.add_argument("lef", help="technology LEF")
    parser.add_argument("--tables", nargs=2, metavar=("PARTITION_FILE", "TOP_FILE"),
                        help="also write each level's rail power, drop and electromigration tables")
    args = parser.parse_args()
    levels = (("partition", args.partition), ("top", args.top))
    passed = True
    drops = defaultdict(dict)
    sums = {}
    em = defaultdict(dict)
    if args.tables:
        for path in args.tables:
            if os.path.exists(path):
                os.remove(path)

    try:
        layers, stack = read_lef(args.lef)

        # IR DROP
        print(f"IR drop at {SCALE} x peak, both levels added, against {BUDGET_PCT}% of {SUPPLY_MV:.0f} mV")
        for net in RAILS:
            total = 0.0
            for level, folder in levels:
                drop_mv, where = read_drop(folder, net, level)
                drops[level][net] = (drop_mv, where)
                share = 100 * drop_mv / SUPPLY_MV
                state = "within" if share <= SHARE_PCT[level] else "over"
                print(f"  {net} {level:9}: {drop_mv:8.3f} mV at 1.0 x ({share:.3f}%, {state} its "
                      f"{SHARE_PCT[level]}% share), {SCALE * drop_mv:8.3f} mV at {SCALE} x, at {where}")
                total += SCALE * drop_mv
            total_pct = 100 * total / SUPPLY_MV
            verdict = "PASS" if total_pct <= BUDGET_PCT else "FAIL"
            passed = passed and verdict == "PASS"
            sums[net] = (total, verdict)
            print(f"  {net} sum      : {total:8.3f} mV = {total_pct:.3f}% of {BUDGET_PCT}%  IR {net} {verdict}")

        # ELECTROMIGRATION
        for level, folder in levels:
            geometry = read_geometry(os.path.join(folder, "layout", "final.odb"))
            for net in RAILS:
                count, snapped, results = electromigration(folder, net, layers, stack, geometry)
                rail_passed = report_em(level, net, count, snapped, results)
                em[level][net] = (count, snapped, results, "PASS" if rail_passed else "FAIL")
                passed = rail_passed and passed

        # SUPPLY TAPS
        taps = {net: tap_currents(args.top, net, layers) for net in RAILS}
        for net in RAILS:
            print(f"\ntop {net} taps, mA at 1.0 x: " + ", ".join(
                f"({left:.1f} {bottom:.1f}) {1000 * current:.1f}" for (_, left, bottom, _, _), current in taps[net]))

        if args.tables:
            for (level, folder), path in zip(levels, args.tables):
                power = {net: read_power(folder, net) for net in RAILS}
                write_tables(path, level, folder, power, drops[level], sums, em[level],
                             taps if level == "top" else None)
    except CheckError as error:
        print(f"ir_em: {error}")
        print("IR/EM FAIL")
        sys.exit(1)

    print("\nIR/EM " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
