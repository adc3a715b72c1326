#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim_models as models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEAM_BENCH = os.path.join(ROOT, "tb", "netlist_beam_tb.sv")
TOP_BENCH = os.path.join(ROOT, "tb", "netlist_top_tb.sv")

# Every listed output must be sampled, and the first group must also be seen high once, so that a
# bench which never exercised an output cannot pass.
XCHECK_OUTPUTS = {
    "beam": ["out_valid", "out_sof", "cfg_ack", "rpt_valid", "evt_valid", "bist_fail",
             "out_data,out_bin:out_valid", "cfg_rdata:cfg_ack", "rpt_data:rpt_valid", "evt_data:evt_valid"],
    "top": ["tx0_valid", "tx1_valid", "tx2_valid", "tx3_valid", "tx_sof[3:0]", "tlm_valid", "apb_ready",
            "apb_slverr", "tdo", "tx_data,tx_bin:tx_valid", "tlm_data:tlm_valid", "apb_rdata:apb_ready",
            "idcode_shifted"],
}
XCHECK_ACTIVE = {
    "beam": ["out_valid", "out_sof", "cfg_ack", "rpt_valid", "evt_valid"],
    "top": ["tx0_valid", "tx1_valid", "tx2_valid", "tx3_valid", "tx_sof[3:0]", "tlm_valid", "apb_ready", "tdo"],
}

OUTPUT_LINE = re.compile(r"XCHECK OUTPUT (\S+)\s+edges\s+(\d+) unknown\s+(\d+) high\s+(\d+) first_unknown_ns (\S+)$")
XCHECK_INFO = re.compile(r"XCHECK (cycles \d+|cfg (read|write) .*|END edges \d+( apb_timeout [01])?)$")
APB_LINE = re.compile(r"APB (read|write) [0-9a-f]{4} data [0-9a-fx]{8} slverr [01x]$")
BIST_SRAM = re.compile(r"BIST SRAM (\d+) (pass|FAIL|X)$")
BIST_SUMMARY = re.compile(r"BIST SUMMARY start ([01x]) running ([01x]) done ([01x]) pass ([01x])$")
BIST_STATUS = re.compile(r"BIST STATUS running ([01x]) done ([01x])$")
BIST_INFO = re.compile(r"BIST (register before the run [0-9a-fx]{5}|register after the run [0-9a-fx]{5}, done "
                       r"within \d+ cycles of the start, \d+ polls|END)$")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


class SimError(Exception):
    pass


def say(message):
    print(message, flush=True)


def need_tool(name):
    if shutil.which(name) is None:
        raise SimError(f"tool {name} not found")


def run(command, log, timeout, what):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise SimError(f"{what} timed out after {timeout} s, see {log}")
    elapsed = time.time() - start
    if result.returncode != 0:
        raise SimError(f"{what} failed with exit code {result.returncode}, see {log}")
    say(f"{what}: {elapsed:.1f} s")
    return elapsed


def icarus_compile(sources, image, log, timeout):
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image] + sources, log, timeout, "compile")
    # Before version 13 Icarus leaves the delayed nets of the kit's timing checks undriven, and every
    # flop then stays unknown.
    if "will not be driven" in models.read(log):
        raise SimError(f"this Icarus leaves the cell models' delayed signals undriven, see {log}")


# NETLIST PREPARATION
def instances(text):
    """(type, name, connections) of every instance statement."""
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1), match.group(2).strip(), match.group(3)


def empty_cell_stubs(texts, known):
    """Empty modules for physical-only cells that no model defines; a cell with a connection is an error."""
    missing = {}
    for text in texts:
        for cell, name, connections in instances(text):
            if cell not in known:
                missing.setdefault(cell, []).append(re.search(r"\.\w+\s*\(\s*\S", connections) is not None)
    connected = sorted(cell for cell, flags in missing.items() if any(flags))
    if connected:
        raise SimError(f"no model for connected cells: {' '.join(connected)}")
    return "".join(f"module {cell} ();\nendmodule\n" for cell in sorted(missing))


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", connections)
    return match.group(1) if match else None


def flop_behind(text, port):
    """The flop that drives an output port, through buffers and inverters."""
    drivers = {}
    cells = {}
    for cell, name, connections in instances(text):
        cells[name] = (cell, connections)
        for pin in OUTPUT_PINS:
            net = pin_net(connections, pin)
            if net:
                drivers[net] = name
    net = port
    for _ in range(20):
        name = drivers.get(net)
        if name is None:
            raise SimError(f"no cell drives {net}")
        cell, connections = cells[name]
        if pin_net(connections, "RESET_B"):
            return name
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            raise SimError(f"{port} is driven through {cell} {name}, not a buffer chain from a flop")
        net = pin_net(connections, "A")
    raise SimError(f"no flop found behind {port}")


def without_black_box(text):
    """The top netlist minus any empty prs_beam module, which the partition netlist defines."""
    return re.sub(r"^module prs_beam\b.*?^endmodule\s*", "", text, flags=re.M | re.S)


def netlist_copy(source, out_dir, name, change=None):
    text = models.read(source)
    if name == "prs_top.v":
        text = without_black_box(text)
    if change:
        text = change(text)
    path = os.path.join(out_dir, name)
    models.write(path, text)
    return path, text


def prepare_cells_and_srams(texts, cell_files):
    known = set()
    for path in cell_files:
        known |= set(re.findall(r"^\s*module\s+(\w+)", models.read(path), re.M))
    macros = set()
    for text in texts:
        macros |= {cell for cell in models.cell_types(text) if cell.startswith("RM_IHPSG13_")}
    sram_files = models.sram_files({macro for macro in macros if not macro.endswith("_stuck")})
    for path in sram_files:
        known |= set(re.findall(r"^\s*module\s+(\w+)", models.read(path), re.M))
    return known, sram_files


# X-CHECK
def xcheck(args):
    need_tool("iverilog")
    need_tool("vvp")
    out_dir = os.path.join(args.out, f"xcheck_{args.level}")
    os.makedirs(out_dir, exist_ok=True)
    say(f"netlist-xcheck {args.level}: partition {args.beam}" + (f", top {args.top}" if args.level == "top" else ""))

    # netlists, with one flop's reset cut on request
    sources = [("prs_beam.v", args.beam)] + ([("prs_top.v", args.top)] if args.level == "top" else [])
    netlists = []
    texts = []
    for name, source in sources:
        change = None
        if args.cut_reset and name == args.cut_reset_in:
            flop = flop_behind(models.read(source), args.cut_reset)
            say(f"bad input: RESET_B of {flop}, the flop behind {args.cut_reset}, left floating")
            change = lambda text, flop=flop: models.cut_reset(text, flop)  # noqa: E731
        path, text = netlist_copy(source, out_dir, name, change)
        netlists.append(path)
        texts.append(text)

    cells = models.icarus_cells(out_dir, args.q_delay)
    known, sram_files = prepare_cells_and_srams(texts, cells)
    known.add("prs_beam")
    stubs = os.path.join(out_dir, "empty_cells.v")
    models.write(stubs, models.generated_line("//", "empty modules for physical-only cells")
                 + empty_cell_stubs(texts, known))

    bench = BEAM_BENCH if args.level == "beam" else TOP_BENCH
    top = "netlist_beam_tb" if args.level == "beam" else "netlist_top_tb"
    image = os.path.join(out_dir, "sim.vvp")
    icarus_compile(["-s", top] + cells + [stubs] + sram_files + netlists + [bench], image,
                   os.path.join(out_dir, "compile.log"), args.compile_timeout)
    log = os.path.join(out_dir, "run.log")
    plusargs = [f"+cycles={args.cycles}"] + (["+test=xcheck"] if args.level == "top" else [])
    run(["vvp", "-n", image] + plusargs, log, args.timeout, "simulation")
    return check_xcheck(args.level, log)


def check_xcheck(level, log):
    seen = {}
    failures = []
    ended = False
    for line in models.read(log).splitlines():
        if not line.startswith(("XCHECK", "APB", "BENCH")):
            continue
        if " ERROR " in line or (APB_LINE.match(line) and not line.endswith("slverr 0")):
            failures.append(line)
            continue
        match = OUTPUT_LINE.match(line)
        if match:
            name, edges, unknown, high = match.group(1), *map(int, match.group(2, 3, 4))
            if name in seen:
                failures.append(f"{name} reported twice")
            seen[name] = (edges, unknown, high)
            continue
        if APB_LINE.match(line) or XCHECK_INFO.match(line):
            ended |= line.startswith("XCHECK END")
            if line.endswith("apb_timeout 1"):
                failures.append("an APB access was never completed")
            continue
        failures.append(f"line not understood: {line}")
    if not ended:
        failures.append("no end line, the simulation stopped early")
    for name in XCHECK_OUTPUTS[level]:
        if name not in seen:
            failures.append(f"{name} not reported")
            continue
        edges, unknown, high = seen[name]
        state = "ok"
        if edges == 0:
            state = "never sampled"
        elif unknown:
            state = "UNKNOWN"
        elif name in XCHECK_ACTIVE[level] and high == 0:
            state = "never high"
        say(f"  {level:4} {name:28} {edges:6} edges {unknown:5} unknown {high:6} high  {state}")
        if state != "ok":
            failures.append(f"{name} {state}")
    for failure in failures:
        say(f"  FAIL {failure}")
    say(f"netlist-xcheck {level}: {'FAIL' if failures else 'PASS'}")
    return not failures


# MEMORY BIST
def bist(args):
    need_tool("iverilog" if args.simulator == "icarus" else "verilator")
    label = args.fault or "clean"
    if args.fault and args.fault_kind == "bist_wen":
        label = f"{args.fault}_bist_wen"
    out_dir = os.path.join(args.out, f"bist_{label}_{args.simulator}")
    os.makedirs(out_dir, exist_ok=True)
    say(f"netlist-bist {label} in {args.simulator}: partition {args.beam}, top {args.top}")

    beam_text = models.read(args.beam)
    top_text = without_black_box(models.read(args.top))
    fault_files = []
    if args.fault and args.fault_kind == "bit":
        beam_text, top_text, fault_files = models.bind_fault(beam_text, top_text, args.fault, out_dir,
                                                             args.fault_address, args.fault_bit)
        say(f"planted: {args.fault} word {args.fault_address} bit {args.fault_bit} stuck at 1")
    elif args.fault:
        beam_text, top_text = models.bind_wen_fault(beam_text, top_text, args.fault)
        say(f"planted: {args.fault} A_BIST_WEN stuck at 1")
    netlists = [os.path.join(out_dir, "prs_beam.v"), os.path.join(out_dir, "prs_top.v")]
    models.write(netlists[0], beam_text)
    models.write(netlists[1], top_text)

    if args.simulator == "icarus":
        cells = models.icarus_cells(out_dir, args.q_delay)
    else:
        used = {cell for text in (beam_text, top_text) for cell in models.cell_types(text)
                if cell.startswith("sg13g2_")}
        cells = models.liberty_cells(out_dir, used)
    known, sram_files = prepare_cells_and_srams([beam_text, top_text], cells)
    known |= {cell for cell in models.cell_types(beam_text + top_text) if cell == "prs_beam" or cell.endswith("_stuck")}
    stubs = os.path.join(out_dir, "empty_cells.v")
    models.write(stubs, models.generated_line("//", "empty modules for physical-only cells")
                 + empty_cell_stubs([beam_text, top_text], known))
    sources = cells + [stubs] + sram_files + fault_files + netlists + [TOP_BENCH]

    log = os.path.join(out_dir, "run.log")
    compile_log = os.path.join(out_dir, "compile.log")
    if args.simulator == "icarus":
        image = os.path.join(out_dir, "sim.vvp")
        icarus_compile(["-s", "netlist_top_tb"] + sources, image, compile_log, args.compile_timeout)
        run(["vvp", "-n", image, "+test=bist"], log, args.timeout, "simulation")
    else:
        obj = os.path.join(out_dir, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-j", str(args.threads), "--x-initial", "unique",
             "--top-module", "netlist_top_tb", "-Mdir", obj, "-o", "sim"] + sources, compile_log,
            args.compile_timeout, "compile")
        # registers without reset start from random values
        run([os.path.join(obj, "sim"), "+test=bist", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            log, args.timeout, "simulation")
    return check_bist(args.fault, args.fault_kind, log)


def check_bist(fault, kind, log):
    results = {}
    summary = status = None
    ended = False
    failures = []
    for line in models.read(log).splitlines():
        if not line.startswith(("BIST", "APB", "BENCH")):
            continue
        if " ERROR " in line or line.startswith("BIST TIMEOUT") or (APB_LINE.match(line) and
                                                                    not line.endswith("slverr 0")):
            failures.append(line)
            continue
        sram = BIST_SRAM.match(line)
        if sram:
            results[int(sram.group(1))] = sram.group(2)
        elif BIST_SUMMARY.match(line):
            summary = BIST_SUMMARY.match(line).groups()
        elif BIST_STATUS.match(line):
            status = BIST_STATUS.match(line).groups()
        elif BIST_INFO.match(line):
            ended |= line == "BIST END"
        elif not APB_LINE.match(line):
            failures.append(f"line not understood: {line}")
    if not ended or summary is None or status is None or sorted(results) != list(range(14)):
        failures.append("results incomplete, the run stopped early")
    expected = {index: "pass" for index in range(14)}
    if fault:
        expected[models.SRAM_NAMES.index(fault)] = "FAIL"
    for index in range(14):
        found = results.get(index, "missing")
        say(f"  SRAM {index:2} {models.SRAM_NAMES[index]:13} {found:7} expected {expected[index]}")
        if found != expected[index]:
            failures.append(f"{models.SRAM_NAMES[index]} {found}, expected {expected[index]}")
    if summary and summary[1:] != ("0", "1", "0" if fault else "1"):
        failures.append(f"register running {summary[1]} done {summary[2]} pass {summary[3]}")
    if status and status != ("0", "1"):
        failures.append(f"STATUS running {status[0]} done {status[1]}")
    for failure in failures:
        say(f"  FAIL {failure}")
    label = "clean"
    if fault:
        label = f"fault in {fault}" if kind == "bit" else f"{fault} A_BIST_WEN stuck at 1"
    say(f"netlist-bist {label}: {'FAIL' if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("xcheck", "bist"):
        command = commands.add_parser(name)
        command.add_argument("--beam", required=True, help="partition netlist")
        command.add_argument("--top", help="top netlist")
        command.add_argument("--out", required=True)
        command.add_argument("--timeout", type=int, default=1800, help="simulation limit, s")
        command.add_argument("--compile-timeout", type=int, default=1800)
    xcheck_parser = commands.choices["xcheck"]
    xcheck_parser.add_argument("--level", choices=("beam", "top"), required=True)
    xcheck_parser.add_argument("--cycles", type=int, default=1000)
    xcheck_parser.add_argument("--q-delay", default="0.1", help="flop output delay, ns")
    xcheck_parser.add_argument("--cut-reset", help="output port whose driving flop loses its reset")
    xcheck_parser.add_argument("--cut-reset-in", default="prs_beam.v", choices=("prs_beam.v", "prs_top.v"))
    bist_parser = commands.choices["bist"]
    bist_parser.add_argument("--fault", choices=models.SRAM_NAMES)
    bist_parser.add_argument("--fault-kind", choices=("bit", "bist_wen"), default="bit",
                             help="a stuck array bit, or the SRAM's A_BIST_WEN pin stuck at 1")
    bist_parser.add_argument("--fault-address", type=int, default=165)
    bist_parser.add_argument("--fault-bit", type=int, default=7)
    bist_parser.add_argument("--seed", type=int, default=7)
    bist_parser.add_argument("--threads", type=int, default=2)
    bist_parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    bist_parser.add_argument("--q-delay", default="0.1", help="flop output delay in Icarus, ns")
    args = parser.parse_args()
    try:
        for path in (args.beam, args.top):
            if path and not os.path.isfile(path):
                raise SimError(f"missing netlist {path}")
        if args.command == "bist" or args.level == "top":
            if not args.top:
                raise SimError("--top is needed")
        passed = xcheck(args) if args.command == "xcheck" else bist(args)
    except (SimError, models.ModelError) as error:
        say(f"netlist-{args.command}: FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
