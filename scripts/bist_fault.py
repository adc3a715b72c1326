#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim_models as models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAULT_BENCH = "tb/bist_fault.sv"
REGISTER_LINE = re.compile(r"^BIST register ([0-9a-fA-FxXzZ]{5}) after the run$", re.M)
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)

# Verilator options of the sign-off bench build
VERILATOR_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc",
                     "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign",
                     "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]


class FaultError(Exception):
    pass


def say(message):
    print(message, flush=True)


def run(command, log, timeout, what, cwd=ROOT):
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {cwd} && {shlex.join(command)}\n")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise FaultError(f"{what} timed out after {timeout} s, see {log}")
    elapsed = time.time() - start
    say(f"{what}: {elapsed:.1f} s")
    return result.returncode


def rtl_path(name, rtl):
    if not name.startswith("rtl/"):
        raise FaultError(f"design file {name} is not under rtl/")
    path = os.path.join(rtl, name[len("rtl/"):])
    if not os.path.isfile(path):
        raise FaultError(f"missing RTL file {path}")
    return path


def build(design, rtl, out, jobs, timeout):
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    cells = os.path.join(out, "cells.v")
    models.write(cells, models.generated_line("//", "clock gate cell model") + models.CLOCK_GATES["sg13g2_slgcp_1"])
    srams = models.sram_files({macro for macro in design["macros"] if macro.startswith("RM_IHPSG13_")})
    sources = [os.path.join(ROOT, name) for name in design["bench"]["files"] + [FAULT_BENCH]]
    command = ["verilator"] + VERILATOR_OPTIONS + [
        "--Mdir", obj, "--top-module", design["bench"]["top"],
        f"-I{ROOT}/tb", f"-I{rtl}", f"-I{ROOT}"] + srams + [cells] + \
        [rtl_path(name, rtl) for name in design["files"]] + sources
    if run(command, os.path.join(out, "build.log"), timeout, "verilate") != 0:
        raise FaultError(f"Verilator failed, see {out}/build.log")
    command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    if run(command, os.path.join(out, "compile.log"), timeout, "compile") != 0:
        raise FaultError(f"C++ build failed, see {out}/compile.log")
    return os.path.join(obj, "bench")


def check_run(design, bench, out, sram, timeout):
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    log = os.path.join(out, f"run_{sram}.log")
    command = RUN_LIMITS + [bench, "+verilator+seed+1", "+test=bist_wen", f"+period_ns={period}",
                            f"+bist_wen_fault={sram}"]
    code = run(command, log, timeout, f"run {sram}")
    text = models.read(log)
    verdicts = VERDICT_LINE.findall(text)
    registers = REGISTER_LINE.findall(text)
    failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    if code != 0:
        failures.append(f"bench exit code {code}")
    if len(registers) != 1:
        failures.append(f"{len(registers)} BIST register lines, expected one")
        flagged = None
    else:
        value = registers[0].lower()
        if "x" in value or "z" in value:
            failures.append(f"BIST register {value} holds unknown bits")
            flagged = None
        else:
            bits = int(value, 16)
            flagged = [name for index, name in enumerate(models.SRAM_NAMES) if bits >> (4 + index) & 1]
            say(f"  {sram}: BIST register {value}, flagged: {' '.join(flagged) or 'none'}")
            if not bits & 0x4:
                failures.append(f"BIST register {value} without done")
            if flagged != [sram]:
                failures.append(f"flagged {' '.join(flagged) or 'no SRAM'}, expected {sram} alone")
    if verdicts != ["PASS"] and not any(line.startswith("BENCH FAIL") for line in failures):
        failures.append(f"bench verdicts {verdicts or 'missing'}")
    for failure in failures:
        say(f"  FAIL {failure}")
    say(f"bist-fault {sram} A_BIST_WEN stuck at 1: {'FAIL' if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="top bench runs with one SRAM's A_BIST_WEN stuck at 1")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "prs_top.json"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", nargs="+", required=True, choices=models.SRAM_NAMES)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    rtl = os.path.abspath(args.rtl)
    os.makedirs(out, exist_ok=True)
    try:
        if shutil.which("verilator") is None:
            raise FaultError("tool verilator not found")
        say(f"bist-fault: RTL {rtl}, faults {' '.join(args.faults)}")
        with open(args.design) as handle:
            design = json.load(handle)
        bench = build(design, rtl, out, args.jobs, args.build_timeout)
        results = [check_run(design, bench, out, sram, args.timeout) for sram in args.faults]
    except (FaultError, models.ModelError, OSError, KeyError, StopIteration) as error:
        say(f"bist-fault: FAIL {error}")
        return 1
    say(f"bist-fault: {sum(results)} of {len(results)} faults caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
