#!/usr/bin/env python3
import argparse
import concurrent.futures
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
BENCH_LINE = re.compile(r"^BENCH (?:PASS|FAIL)\b.*$", re.M)

# one test for each fault, each a run of the top's bench alone on the RTL that holds the fault and on rtl/
TESTS = [
    ("access_write", ["+test=reset_access", "+only=access_write"], "1.2"),
    ("access_read", ["+test=reset_access", "+only=access_read"], "1.2"),
    ("bist_poll", ["+test=bist_poll"], "1.2"),
    ("carrier_sum", ["+test=reset_access", "+only=carrier_sum"], "1.2"),
    ("plan_sweep", ["+test=reset_access", "+only=plan_sweep"], "1.2"),
    ("apb_timing", ["+test=apb_timing"], "1.4"),
    ("run_reset", ["+test=reset_clk", "+only=run_reset"], "run_open"),
]

# ONE-LINE FAULTS
# Each is applied to a copy of rtl/: the line must hold the old text exactly, apart from its indent.
LINE_FAULTS = {
    "run_open": ("beam_decision.sv", 139, "run_open <= 1'b0;", ";"),
}

# Verilator options of the sign-off bench build, as scripts/bist_fault.py gives them
VERILATOR_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc",
                     "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign",
                     "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]


class FaultTestError(Exception):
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
            raise FaultTestError(f"{what} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def export_release(revision, out, name):
    folder = os.path.join(out, f"release_{name}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", ROOT, "archive", revision, "rtl"], capture_output=True)
    if archive.returncode != 0:
        raise FaultTestError(f"git archive {revision} rtl failed: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        raise FaultTestError(f"unpacking the archive of {revision} failed: {unpack.stderr.decode().strip()}")
    return os.path.join(folder, "rtl")


def apply_line_fault(rtl, out, name):
    file_name, number, old, new = LINE_FAULTS[name]
    folder = os.path.join(out, f"fault_{name}")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", file_name)
    with open(path) as handle:
        lines = handle.read().split("\n")
    if number > len(lines) or lines[number - 1].strip() != old:
        found = lines[number - 1].strip() if number <= len(lines) else "(no such line)"
        raise FaultTestError(f"{file_name} line {number} reads '{found}', expected '{old}'")
    indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + new
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return os.path.join(folder, "rtl")


def rtl_path(name, rtl):
    if not name.startswith("rtl/"):
        raise FaultTestError(f"design file {name} is not under rtl/")
    path = os.path.join(rtl, name[len("rtl/"):])
    if not os.path.isfile(path):
        raise FaultTestError(f"missing RTL file {path}")
    return path


def build(design, rtl, out, jobs, timeout, label):
    os.makedirs(out, exist_ok=True)
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    cells = os.path.join(out, "cells.v")
    models.write(cells, models.generated_line("//", "clock gate cell model") + models.CLOCK_GATES["sg13g2_slgcp_1"])
    srams = models.sram_files({macro for macro in design["macros"] if macro.startswith("RM_IHPSG13_")})
    sources = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    command = ["verilator"] + VERILATOR_OPTIONS + [
        "--Mdir", obj, "--top-module", design["bench"]["top"],
        f"-I{ROOT}/tb", f"-I{rtl}", f"-I{ROOT}"] + srams + [cells] + \
        [rtl_path(name, rtl) for name in design["files"]] + sources
    code, seconds = run(command, os.path.join(out, "build.log"), timeout, f"verilate {label}")
    if code != 0:
        raise FaultTestError(f"Verilator failed on {label}, see {out}/build.log")
    command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    code, more = run(command, os.path.join(out, "compile.log"), timeout, f"compile {label}")
    if code != 0:
        raise FaultTestError(f"C++ build failed on {label}, see {out}/compile.log")
    say(f"fault-tests: bench built on {label} ({rtl}) in {seconds + more:.0f} s")
    return os.path.join(obj, "bench")


def run_test(design, bench, out, test, plusargs, timeout):
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    log = os.path.join(out, f"run_{test}.log")
    command = RUN_LIMITS + [bench, "+verilator+seed+1"] + plusargs + [f"+period_ns={period}"]
    try:
        code, seconds = run(command, log, timeout, f"run {test}")
    except FaultTestError as error:
        return "ERROR", str(error), float(timeout)
    verdicts = BENCH_LINE.findall(models.read(log))
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        return "FAIL", failures[0], seconds
    if code != 0:
        return "ERROR", f"exit code {code} without a BENCH FAIL line, see {log}", seconds
    if not verdicts:
        return "ERROR", f"no BENCH PASS or BENCH FAIL line, see {log}", seconds
    return "PASS", "", seconds


def main():
    parser = argparse.ArgumentParser(description="directed tests of the faults of releases 1.2 and 1.4 and of one-line "
                                                 "faults in copies of rtl/, on rtl/ and on the RTL that holds each fault")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "prs_top.json"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--release", default="94d5e4b", help="git revision of release 1.2")
    parser.add_argument("--release-1.4", dest="release_1_4", default="811e3dc", help="git revision of release 1.4")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="+", choices=[name for name, _, _ in TESTS],
                        default=[name for name, _, _ in TESTS])
    parser.add_argument("--old-verdict", choices=["PASS", "FAIL"], default="FAIL",
                        help="verdict expected on the release")
    parser.add_argument("--new-verdict", choices=["PASS", "FAIL"], default="PASS", help="verdict expected on --rtl")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        for tool in ("verilator", "git", "tar", "prlimit", "make"):
            if shutil.which(tool) is None:
                raise FaultTestError(f"tool {tool} not found")
        with open(args.design) as handle:
            design = json.load(handle)
        # each faulty build runs the tests of its faults, the build of rtl/ runs them all
        revisions = {"1.2": args.release, "1.4": args.release_1_4}
        chosen = [(test, plusargs, source) for test, plusargs, source in TESTS if test in args.tests]
        builds = []
        for name in sorted({source for _, _, source in chosen}):
            tests = [test for test in chosen if test[2] == name]
            if name in revisions:
                builds.append((f"release {revisions[name]}", export_release(revisions[name], out, name),
                               os.path.join(out, f"old_{name}"), args.old_verdict, tests))
            else:
                builds.append((f"fault {name}", apply_line_fault(os.path.abspath(args.rtl), out, name),
                               os.path.join(out, f"old_{name}"), args.old_verdict, tests))
        builds.append(("rtl", os.path.abspath(args.rtl), os.path.join(out, "new"), args.new_verdict, chosen))
        benches = [build(design, rtl, folder, args.jobs, args.build_timeout, label)
                   for label, rtl, folder, _, _ in builds]
    except (FaultTestError, models.ModelError, OSError, KeyError, json.JSONDecodeError) as error:
        say(f"fault-tests: FAIL {error}")
        return 1

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (label, _, folder, expected, tests), bench in zip(builds, benches):
            for test, plusargs, _ in tests:
                future = pool.submit(run_test, design, bench, folder, test, plusargs, args.timeout)
                jobs.append((test, label, expected, future))
        unexpected = 0
        for test, label, expected, future in jobs:
            verdict, detail, seconds = future.result()
            good = verdict == expected
            unexpected += not good
            line = f"fault-tests {test:<13} on {label:<16} {verdict:<5} ({seconds:4.1f} s), expected {expected}: " \
                   f"{'ok' if good else 'UNEXPECTED'}"
            say(line + (f"\n    {detail}" if detail else ""))
    say(f"fault-tests: {len(jobs) - unexpected} of {len(jobs)} verdicts as expected")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
