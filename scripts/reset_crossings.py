#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
import traceback
from collections import Counter, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_CORNER = "typ_1p20V_25C"
CLOCK_GATE = "sg13g2_slgcp_1"
FUNCTIONAL_TIES = ("test_mode", "scan_en")
SYNCHRONIZER_FILES = ("prs_sync.sv", "top_reset.sv")

# pins of each state cell: data and enable, asynchronous controls, clock
STATE_CELLS = {
    "$dff": (("D",), (), "CLK"),
    "$dffe": (("D", "EN"), (), "CLK"),
    "$adff": (("D",), ("ARST",), "CLK"),
    "$adffe": (("D", "EN"), ("ARST",), "CLK"),
    "$aldff": (("D",), ("ALOAD", "AD"), "CLK"),
    "$aldffe": (("D", "EN"), ("ALOAD", "AD"), "CLK"),
    "$dffsr": (("D",), ("SET", "CLR"), "CLK"),
    "$dffsre": (("D", "EN"), ("SET", "CLR"), "CLK"),
    "$sdff": (("D", "SRST"), (), "CLK"),
    "$sdffe": (("D", "EN", "SRST"), (), "CLK"),
    "$sdffce": (("D", "EN", "SRST"), (), "CLK"),
    "$dlatch": (("D",), (), "EN"),
    "$adlatch": (("D",), ("ARST",), "EN"),
    "$dlatchsr": (("D",), ("SET", "CLR"), "EN"),
    "$sr": ((), ("SET", "CLR"), None),
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux"}
CARRY = {"$add", "$sub", "$neg"}
CONSTANTS = {"0", "1", "x", "z"}


class CheckError(Exception):
    pass


def say(message=""):
    print(message, flush=True)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    return int(value, 2) if isinstance(value, str) else int(value)


def group_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


# NETLIST
def yosys_script(root, design, out):
    files = [root / name for name in design["files"]]
    missing = [str(file) for file in files if not file.is_file()]
    srams = [KIT / "sg13g2_sram" / "lib" / f"{macro}_{SRAM_CORNER}.lib" for macro in design.get("macros", [])
             if macro.startswith("RM_IHPSG13_")]
    missing += [str(lib) for lib in [CELL_LIBERTY, *srams] if not lib.is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    lines = [f"read_liberty -lib {lib}" for lib in [CELL_LIBERTY, *srams]]
    lines += [f"read_slang --threads 1 --top {design['top']} " + " ".join(design["files"]),
              f"hierarchy -check -top {design['top']}",
              "flatten"]
    # The ties become undriven internal nets that then take the constant, so test-mode muxes and the
    # ORs of the gates' test enables fold away. State cells are kept whether or not anything reads them.
    lines += [f"delete -port {design['top']}/{tie}" for tie in FUNCTIONAL_TIES]
    lines += [f"connect -set {tie} 1'b0" for tie in FUNCTIONAL_TIES]
    lines += ["setattr -set keep 1 t:$*dff* t:$*dlatch* t:$sr t:" + CLOCK_GATE,
              "opt_clean", "opt_expr -mux_undef", "opt_clean", "opt_expr -mux_undef", "opt_clean",
              "stat", f"write_json {out / 'netlist.json'}"]
    return "\n".join(lines) + "\n"


def elaborate(root, design, out):
    if not shutil.which("yosys"):
        raise CheckError("no yosys on the path")
    script = out / "reset_crossings.ys"
    (out / "netlist.json").unlink(missing_ok=True)
    script.write_text(yosys_script(root, design, out))
    log = out / "yosys.log"
    environment = os.environ | {"TMPDIR": "/tmp"}
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=root, env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    if run.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:]) if log.exists() else run.stdout
        raise CheckError(f"yosys exited with {run.returncode}, see {log}:\n{tail}")
    with open(out / "netlist.json") as handle:
        return json.load(handle)["modules"][design["top"]]


class Netlist:
    def __init__(self, module, reset_pins):
        self.cells = module["cells"]
        self.reset_pins = set(reset_pins)
        self.driver = {}
        self.names = {}
        self.elements = {}

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and bit not in CONSTANTS:
                    self.driver[bit] = ("input", name, index)
        for name, net in sorted(module["netnames"].items(), key=lambda item: len(item[0])):
            for index, bit in enumerate(net["bits"]):
                if not net["hide_name"] and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # Memories and fine-grained gates would pass for combinational cells, so they stop the check.
        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            state = kind in STATE_CELLS or kind == CLOCK_GATE or kind.startswith("RM_IHPSG13_")
            if not (state or kind.startswith("$")) or kind.startswith(("$mem", "$_")) or "port_directions" not in cell:
                unknown.add(kind)
                continue
            for port, bits in cell["connections"].items():
                odd = [bit for bit in bits if isinstance(bit, str) and bit not in CONSTANTS]
                if odd:
                    raise CheckError(f"unreadable net bits {odd[:3]} on {name}")
                if cell["port_directions"].get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit in self.driver:
                        raise CheckError(f"net bit {bit} has two drivers, {self.driver[bit][1]} and {name}")
                    if bit not in CONSTANTS:
                        self.driver[bit] = ("cell", name, port, index)
            if state:
                self.elements[name] = self.element_name(name, cell)
        if unknown:
            raise CheckError("cells of unknown type: " + ", ".join(sorted(unknown)))
        if not self.elements:
            raise CheckError("the netlist has no state cells")

    def element_name(self, name, cell):
        if name.startswith("$driver$"):
            return group_name(name[len("$driver$"):])
        if not cell["hide_name"]:
            return group_name(name)
        output = cell["connections"].get("Q", [])
        if output and output[0] in self.names:
            return group_name(self.names[output[0]])
        raise CheckError(f"state cell {name} has no readable name")

    def bits(self, name, port):
        return self.cells[name]["connections"].get(port, [])

    def state_pins(self, name):
        kind = self.cells[name]["type"]
        if kind in STATE_CELLS:
            return STATE_CELLS[kind]
        if kind == CLOCK_GATE:
            return (("GATE", "SCE"), (), "CLK")
        inputs = [port for port, way in self.cells[name]["port_directions"].items() if way == "input"]
        return (tuple(inputs), (), None)

    def pin_bits(self, name, port, index):
        bits = self.bits(name, port)
        if self.cells[name]["type"] in STATE_CELLS and len(bits) == self.width(name):
            return [bits[index]]
        return list(bits)

    def width(self, name):
        cell = self.cells[name]
        if cell["type"] in STATE_CELLS:
            return parameter(cell, "WIDTH", 1)
        return 1

    # FANIN OF ONE OUTPUT BIT
    def fanin(self, bit):
        _, name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections[port])

        def operand(pin, position):
            bits = connections.get(pin, [])
            if position < len(bits):
                return [bits[position]]
            if bits and parameter(cell, f"{pin}_SIGNED"):
                return [bits[-1]]
            return []

        if kind in BITWISE:
            found = operand("A", index) + operand("B", index)
            return found + connections.get("S", []) if kind == "$mux" else found
        if kind in CARRY:
            return [bit for pin in ("A", "B") for bit in connections.get(pin, [])[:index + 1]]
        if kind == "$pmux":
            choices = connections["B"]
            return [connections["A"][index], *choices[index::width], *connections["S"]]
        if kind == "$bmux":
            return [*connections["A"][index::width], *connections["S"]]
        if kind == "$demux":
            slice_width = len(connections["A"])
            return [connections["A"][index % slice_width], *connections["S"]]
        return [bit for pin, way in cell["port_directions"].items() if way == "input" for bit in connections[pin]]

    # LABELS OF A COMBINATIONAL CONE
    def cone(self, bit, memo, leaf):
        stack = [bit]
        open_bits = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            found = leaf(current)
            if found is not None:
                memo[current] = found
                stack.pop()
                continue
            inputs = self.fanin(current)
            if current not in open_bits:
                looped = [entry for entry in inputs if entry in open_bits]
                if looped:
                    raise CheckError(f"combinational loop through {self.names.get(looped[0], looped[0])}")
                open_bits.add(current)
                stack.extend(entry for entry in inputs if entry not in memo)
                continue
            labels = set()
            for entry in inputs:
                labels |= memo.get(entry, frozenset())
            memo[current] = frozenset(labels)
            open_bits.discard(current)
            stack.pop()
        return memo[bit]


# RESET ROOTS
class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.root_memo = {}
        self.roots = {}
        self.reset_drivers = set()
        self.data_memo = {}

    def element_roots(self, name, index):
        key = (name, index)
        if key in self.roots:
            return self.roots[key]
        self.roots[key] = frozenset()
        found = set()
        for port in self.netlist.state_pins(name)[1]:
            for bit in self.netlist.pin_bits(name, port, index):
                if bit not in CONSTANTS:
                    found |= self.netlist.cone(bit, self.root_memo, self.root_leaf)
        self.roots[key] = frozenset(found)
        return self.roots[key]

    def root_leaf(self, bit):
        if bit in CONSTANTS:
            return frozenset()
        driver = self.netlist.driver.get(bit)
        if driver is None:
            raise CheckError(f"undriven net {self.netlist.names.get(bit, bit)} on a reset path")
        if driver[0] == "input":
            return frozenset([driver[1]])
        name, index = driver[1], driver[3]
        if name not in self.netlist.elements:
            return None
        self.reset_drivers.add(name)
        # A reset made by a register without an asynchronous root of its own starts at that register.
        return self.element_roots(name, index) or frozenset([self.netlist.elements[name]])

    def data_leaf(self, bit):
        if bit in CONSTANTS:
            return frozenset()
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return frozenset()
        if driver[0] == "input":
            pin = driver[1]
            return frozenset([("pin", frozenset([pin]))]) if pin in self.netlist.reset_pins else frozenset()
        name, index = driver[1], driver[3]
        if name not in self.netlist.elements:
            return None
        roots = self.element_roots(name, index)
        if not roots:
            return frozenset()
        return frozenset([("reset" if name in self.reset_drivers else "register", roots)])

    # CLOCK GATES ON THE CLOCK PATH
    def gates(self, name):
        clock_port = self.netlist.state_pins(name)[2]
        found = []
        stack = list(self.netlist.bits(name, clock_port)) if clock_port else []
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in CONSTANTS:
                continue
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "input":
                continue
            cell = self.netlist.cells[driver[1]]
            if cell["type"] == CLOCK_GATE:
                found.append(driver[1])
                stack.extend(cell["connections"]["CLK"])
            elif driver[1] not in self.netlist.elements:
                stack.extend(self.netlist.fanin(bit))
        return found

    # Both enables of a clock gate count: SCE in functional mode is the domain's reset term.
    def entries(self, name, index):
        pins = []
        if self.netlist.cells[name]["type"] != CLOCK_GATE:
            for port in self.netlist.state_pins(name)[0]:
                pins += [(bit, port) for bit in self.netlist.pin_bits(name, port, index)]
        for gate in self.gates(name):
            for port in ("GATE", "SCE"):
                pins += [(bit, f"gate {gate} {port}") for bit in self.netlist.bits(gate, port)]
        return [(bit, via) for bit, via in pins if bit not in CONSTANTS]

    def first_stage(self, name, index):
        source = self.netlist.cells[name]["attributes"].get("src", "")
        if os.path.basename(source.split(":")[0]) not in SYNCHRONIZER_FILES:
            return False
        instance = self.netlist.elements[name].rpartition(".")[0]
        for bit in self.netlist.pin_bits(name, "D", index):
            driver = self.netlist.driver.get(bit)
            if driver and driver[0] == "cell" and driver[1] in self.netlist.elements \
                    and self.netlist.elements[driver[1]].rpartition(".")[0] == instance:
                return False
        return True

    # SOURCES OF ONE STATE BIT, WITH A PATH FROM EACH
    def sources(self, entries, wanted):
        found = {}
        queue = deque((bit, via, (bit,)) for bit, via in entries)
        seen = set()
        while queue:
            bit, via, path = queue.popleft()
            if (bit, via) in seen:
                continue
            if not any(wanted(label) for label in self.netlist.cone(bit, self.data_memo, self.data_leaf)):
                continue
            seen.add((bit, via))
            driver = self.netlist.driver[bit]
            if driver[0] == "input":
                found.setdefault((driver[1], via), ("pin", frozenset([driver[1]]), path))
            elif driver[1] in self.netlist.elements:
                label = next(iter(self.data_leaf(bit)))
                found.setdefault((self.netlist.elements[driver[1]], via), (*label, path))
            else:
                queue.extend((entry, via, path + (entry,)) for entry in self.netlist.fanin(bit)
                             if entry not in CONSTANTS)
        return found


def root_text(roots):
    return "+".join(sorted(roots)) or "none"


def analyse(netlist):
    analysis = Analysis(netlist)
    for name in netlist.elements:
        for index in range(netlist.width(name)):
            analysis.element_roots(name, index)

    found = {}
    for name, element in netlist.elements.items():
        if netlist.cells[name]["type"] == CLOCK_GATE:
            continue
        for index in range(netlist.width(name)):
            if analysis.first_stage(name, index):
                continue
            target = analysis.roots[(name, index)]
            if target:
                section = "crossing"
                wanted = lambda label, target=target: not label[1] <= target
            else:
                section = "reset_as_data"
                wanted = lambda label: label[0] in ("pin", "reset")
            entries = analysis.entries(name, index)
            labels = set()
            for bit, _ in entries:
                labels |= netlist.cone(bit, analysis.data_memo, analysis.data_leaf)
            if not any(wanted(label) for label in labels):
                continue
            for (source, via), (kind, roots, path) in analysis.sources(entries, wanted).items():
                row = found.setdefault((section, source, element), {
                    "section": section, "from": source, "to": element, "from_root": root_text(roots),
                    "to_root": root_text(target), "kind": kind, "via": set(), "bits": set(),
                    "path": [source] + [netlist.names[bit] for bit in reversed(path) if bit in netlist.names]
                    + [f"{element}[{index}]"]})
                row["via"].add(via)
                row["bits"].add(index)
    return analysis, sorted(found.values(), key=lambda row: (row["section"], row["from"], row["to"]))


# LISTING
def read_listing(path):
    with open(path, "rb") as handle:
        listing = tomllib.load(handle)
    entries = []
    for section in listing:
        if section not in ("crossing", "reset_as_data") or not isinstance(listing[section], list):
            raise CheckError(f"{path}: {section} is not a [[crossing]] or [[reset_as_data]] table")
        for number, entry in enumerate(listing[section], 1):
            if not isinstance(entry, dict) or set(entry) != {"from", "to", "reason"} \
                    or not all(isinstance(value, str) and value.strip() for value in entry.values()):
                raise CheckError(f"{path}: {section} {number} needs from, to and reason, and nothing else")
            patterns = [re.compile("".join(".*" if part == "*" else re.escape(part)
                                           for part in re.split(r"(\*)", entry[key])) + "$") for key in ("from", "to")]
            entries.append({"section": section, "number": number, "entry": entry, "patterns": patterns, "rows": 0})
    return entries


def compare(rows, entries):
    for row in rows:
        row["listed"] = None
        for entry in entries:
            if entry["section"] == row["section"] and entry["patterns"][0].match(row["from"]) \
                    and entry["patterns"][1].match(row["to"]):
                entry["rows"] += 1
                row["listed"] = row["listed"] or f"{entry['section']} {entry['number']}"
    unlisted = [row for row in rows if row["section"] == "crossing" and not row["listed"]]
    stale = [entry for entry in entries if not entry["rows"]]
    return unlisted, stale


def table(rows):
    headings = ("from", "to", "roots", "via", "bits", "listed")
    lines = [(row["from"], row["to"], f"{row['from_root']} -> {row['to_root']}",
              ", ".join(sorted(row["via"])), str(len(row["bits"])), row["listed"] or "NEW") for row in rows]
    widths = [max(len(item) for item in column) for column in zip(headings, *lines)]
    return ["  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip() for line in [headings, *lines]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT), help="tree to read designs/ and rtl/ from")
    parser.add_argument("--design", default="designs/prs_top.json")
    parser.add_argument("--list", default=str(ROOT / "scripts" / "reset_crossings.toml"))
    parser.add_argument("--out", default="build/reset_crossings")
    args = parser.parse_args()
    start = time.time()
    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        with open(root / args.design) as handle:
            design = json.load(handle)
        reset_pins = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
        entries = read_listing(args.list)
        say(f"elaborating {design['top']} from {root}")
        netlist = Netlist(elaborate(root, design, out), reset_pins)
        analysis, rows = analyse(netlist)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError, subprocess.TimeoutExpired) as error:
        say(f"RESET CROSSINGS ERROR: {error}")
        return 2

    # Every reset pin must root some register, or the netlist was not read as the design is.
    census = Counter(root_text(roots) for roots in analysis.roots.values())
    say("state bits by reset root: " + ", ".join(f"{root} {count}" for root, count in sorted(census.items())))
    absent = [pin for pin in reset_pins if not any(pin in roots for roots in analysis.roots.values())]
    if absent:
        say(f"RESET CROSSINGS ERROR: no register is reset from {', '.join(absent)}")
        return 2

    unlisted, stale = compare(rows, entries)
    report = []
    titles = {"crossing": "CROSSINGS", "reset_as_data": "RESETS READ AS DATA BY REGISTERS WITHOUT RESET"}
    for section, title in titles.items():
        chosen = [row for row in rows if row["section"] == section]
        report += ["", f"{title}: {len(chosen)}"] + (table(chosen) if chosen else [])
    if stale:
        report += ["", "LISTED BUT NOT FOUND"]
        report += [f"{entry['section']} {entry['number']}: {entry['entry']['from']} -> {entry['entry']['to']}"
                   for entry in stale]
    verdict = "FAIL" if unlisted or stale else "PASS"
    report += ["", f"RESET CROSSINGS {verdict}: {len(rows)} found, {len(unlisted)} not listed, "
                   f"{len(stale)} listed but not found, {time.time() - start:.0f} s"]
    say("\n".join(report))
    (out / "report.txt").write_text("\n".join(report).lstrip() + "\n")
    with open(out / "crossings.json", "w") as handle:
        json.dump([row | {"via": sorted(row["via"]), "bits": sorted(row["bits"])} for row in rows], handle, indent=1)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    # Any other fault ends with 2 as well, so that a crash never reads as the listing's verdict.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
