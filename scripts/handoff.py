#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import tomllib

RAILS = ("VDD", "VSS")
LIBERTY_CORNERS = ("slow", "typ", "fast")
TIMEOUT_S = 3600

# Netlists from the final database, and the top's own abstract, written as the partition's is.
VIEWS_TCL = """
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "BLOCK [$block getName]"
puts "DIE [format %.3f [expr {[$die dx] / double($dbu)}]] [format %.3f [expr {[$die dy] / double($dbu)}]]"
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prs_beam"} { incr partitions }
}
puts "PARTITIONS $partitions"
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "VIEWS WRITTEN"
"""


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path))


def run(command, log_path, environment=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, text=True,
                                    env=dict(os.environ, **(environment or {})), timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"{command[0]} did not finish: {error}")
    with open(log_path) as log:
        return result.returncode, log.read()


# INPUTS
def read_modes(config):
    with open(config, "rb") as stream:
        modes = [mode["name"] for mode in tomllib.load(stream).get("mode", [])]
    if not modes:
        raise HandoffError(f"{config} lists no [[mode]]")
    return modes


def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    corners = [item["name"] for item in report.get("checks", {}).get("parasitics", {}).get("items", [])]
    if not corners:
        raise HandoffError(f"{path} names no extraction corner under its parasitics check")
    return report, corners


def level_sources(name, results, signoff, config, pin_order):
    sources = {"gds": os.path.join(results, "6_final.gds"), "odb": os.path.join(results, "6_final.odb"),
               "pin_order": pin_order, "config": config, "report": os.path.join(signoff, "report.json"),
               "signoff_odb": os.path.join(signoff, "layout", "final.odb")}
    for rail in RAILS:
        for kind in ("log", "voltage.csv", "current.csv"):
            sources[f"ir_{rail}_{kind}"] = os.path.join(signoff, "ir", f"{rail}.{kind}")
    return sources


def missing_files(paths):
    return [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]


# SIGN-OFF AGREEMENT
# Parasitics, constraints and IR results come from sign-off, and the layout from the flow, so the
# sign-off run must have read exactly the database and GDS handed off, and the partition's views
# the top was signed off with.
def check_signoff_inputs(name, report, own_files, shared_files):
    recorded = report.get("inputs", {})
    problems = []
    for path in own_files:
        key = relative(path)
        if key not in recorded:
            read = [other for other in recorded if os.path.basename(other) == os.path.basename(key)]
            problems.append(f"sign-off of {name} did not read {key} (it read {', '.join(read) or 'no such file'})")
        elif recorded[key] != sha256(path):
            problems.append(f"{key} changed after the sign-off of {name}")
    for path in shared_files:
        key = relative(path)
        if key in recorded and recorded[key] != sha256(path):
            problems.append(f"{key} changed after the sign-off of {name}")
    return problems


# LAYOUT
def check_gds(beam_gds, top_gds, partitions):
    import klayout.db as db

    beam_layout = db.Layout()
    beam_layout.read(beam_gds)
    tops = [cell.name for cell in beam_layout.top_cells()]
    if tops != ["prs_beam"]:
        raise HandoffError(f"{beam_gds} has top cells {tops}, not prs_beam alone")
    beam = beam_layout.top_cell()

    top_layout = db.Layout()
    top_layout.read(top_gds)
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != ["prs_top"]:
        raise HandoffError(f"{top_gds} has top cells {tops}, not prs_top alone")
    children = {}
    for instance in top_layout.top_cell().each_inst():
        child = top_layout.cell(instance.cell_index).name
        children[child] = children.get(child, 0) + instance.size()
    if children.get("prs_beam", 0) != partitions:
        raise HandoffError(f"{top_gds}: prs_top holds {children.get('prs_beam', 0)} prs_beam instances, "
                           f"its database {partitions}")

    # A merge that found no partition GDS leaves an empty cell of the abstract's name.
    merged = top_layout.cell("prs_beam")

    def content(layout, cell):
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        box = cell.bbox()
        return cell.child_instances(), shapes, (box.left, box.bottom, box.right, box.top)

    if content(top_layout, merged) != content(beam_layout, beam):
        raise HandoffError(f"{top_gds}: its prs_beam cell (instances, shapes, box) {content(top_layout, merged)} "
                           f"differs from {beam_gds}'s {content(beam_layout, beam)}")
    instances, shapes, _ = content(top_layout, merged)
    return (f"prs_top holds {children['prs_beam']} prs_beam of {instances} instances and {shapes} shapes, "
            f"as in the partition's GDS; {len(children)} child cells in all")


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"^MACRO {macro}\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not match:
        raise HandoffError(f"{path} has no MACRO {macro} with a SIZE")
    return float(match.group(1)), float(match.group(2))


def clear(out, folders):
    for folder in folders:
        shutil.rmtree(os.path.join(out, folder), ignore_errors=True)
    if os.path.isfile(os.path.join(out, "manifest.txt")):
        os.remove(os.path.join(out, "manifest.txt"))


def main():
    parser = argparse.ArgumentParser(description="gather the hand-off views of both levels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--beam-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--beam-views", required=True)
    parser.add_argument("--beam-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    openroad = os.environ.get("OPENROAD", "openroad")
    scripts = os.path.dirname(os.path.abspath(__file__))

    levels = {
        "prs_beam": level_sources("prs_beam", args.beam_results, args.beam_signoff, "signoff/prs_beam.toml",
                                  "flow/prs_beam/pin_order.txt"),
        "prs_top": level_sources("prs_top", args.top_results, args.top_signoff, "signoff/prs_top.toml",
                                 "flow/pin_order/prs_top.txt"),
    }
    signoff = {"prs_beam": args.beam_signoff, "prs_top": args.top_signoff}
    beam_views = {"lef": os.path.join(args.beam_views, "prs_beam.lef")}
    for corner in LIBERTY_CORNERS:
        beam_views[corner] = os.path.join(args.beam_views, f"prs_beam_{corner}.lib")

    # A failed run leaves no views behind, neither its own nor an earlier run's, only its logs.
    clear(args.out, ("prs_beam", "prs_top", "logs"))
    ir_em = None
    failed = False
    try:
        # INPUTS
        missing = missing_files([args.tech_lef, *beam_views.values()]
                                + [path for sources in levels.values() for path in sources.values()])
        modes, corners, reports = {}, {}, {}
        for name, sources in levels.items():
            if sources["config"] in missing or sources["report"] in missing:
                continue
            modes[name] = read_modes(sources["config"])
            reports[name], corners[name] = read_report(signoff[name])
            for corner in corners[name]:
                sources[f"spef_{corner}"] = os.path.join(signoff[name], "parasitics", f"{corner}.spef")
                missing += missing_files([sources[f"spef_{corner}"]])
                for mode in modes[name]:
                    sources[f"sdc_{mode}_{corner}"] = os.path.join(signoff[name], "timing", mode, corner,
                                                                   "effective.sdc")
                    missing += missing_files([sources[f"sdc_{mode}_{corner}"]])
        if missing:
            for path in missing:
                state = "empty" if os.path.isfile(path) else "missing"
                print(f"handoff: {state} {path}")
            raise HandoffError(f"{len(missing)} input files missing or empty, nothing written")

        problems = check_signoff_inputs("prs_beam", reports["prs_beam"],
                                        [levels["prs_beam"]["odb"], levels["prs_beam"]["gds"]], [])
        problems += check_signoff_inputs("prs_top", reports["prs_top"],
                                         [levels["prs_top"]["odb"], levels["prs_top"]["gds"]],
                                         [levels["prs_beam"]["gds"], *beam_views.values()])
        if problems:
            for problem in problems:
                print(f"handoff: {problem}")
            raise HandoffError("the flow's results and the sign-off outputs are of different layouts")

        # OUTPUT FOLDERS
        for folder in ("prs_beam", "prs_top", "logs"):
            os.makedirs(os.path.join(args.out, folder))
        logs = os.path.join(args.out, "logs")
        written = []

        def target(name, file_name, source):
            path = os.path.join(args.out, name, file_name)
            written.append((path, source))
            return path

        # IR DROP AND ELECTROMIGRATION
        # The longest step, so it runs beside the rest.
        tables = [target(name, f"{name}_ir_em.txt", f"scripts/ir_em.py on {signoff[name]}")
                  for name in ("prs_beam", "prs_top")]
        ir_em_log = open(os.path.join(logs, "ir_em.log"), "w")
        ir_em = subprocess.Popen([sys.executable, os.path.join(scripts, "ir_em.py"), args.beam_signoff,
                                  args.top_signoff, args.tech_lef, "--tables", *tables],
                                 stdout=ir_em_log, stderr=subprocess.STDOUT, env=dict(os.environ, OPENROAD=openroad),
                                 start_new_session=True)

        # COPIES
        for name, sources in levels.items():
            shutil.copyfile(sources["gds"], target(name, f"{name}.gds", sources["gds"]))
            shutil.copyfile(sources["pin_order"], target(name, f"{name}_pin_order.txt", sources["pin_order"]))
            for corner in corners[name]:
                source = sources[f"spef_{corner}"]
                shutil.copyfile(source, target(name, f"{name}_{corner}.spef", source))
                for mode in modes[name]:
                    source = sources[f"sdc_{mode}_{corner}"]
                    shutil.copyfile(source, target(name, f"{name}_{mode}_{corner}.sdc", source))
        for source in beam_views.values():
            shutil.copyfile(source, target("prs_beam", os.path.basename(source), source))

        # NETLISTS AND THE TOP'S ABSTRACT
        facts = {}
        with tempfile.TemporaryDirectory() as scratch:
            script = os.path.join(scratch, "views.tcl")
            with open(script, "w") as stream:
                stream.write(VIEWS_TCL)
            for name, sources in levels.items():
                environment = {"HANDOFF_ODB": sources["odb"],
                               "HANDOFF_NETLIST": target(name, f"{name}.v", sources["odb"]),
                               "HANDOFF_PG_NETLIST": target(name, f"{name}_pg.v", sources["odb"])}
                if name == "prs_top":
                    environment["HANDOFF_LEF"] = target(name, f"{name}.lef", sources["odb"])
                status, output = run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                     os.path.join(logs, f"{name}_views.log"), environment)
                if status != 0 or "VIEWS WRITTEN" not in output:
                    raise HandoffError(f"views of {name} not written, see {logs}/{name}_views.log")
                facts[name] = dict(re.findall(r"^(BLOCK|DIE|PARTITIONS) (.+)$", output, re.M))
                if facts[name].get("BLOCK") != name:
                    raise HandoffError(f"{sources['odb']} holds {facts[name].get('BLOCK')}, not {name}")

        # The partition's abstract must be of the database handed off.
        width, height = (float(value) for value in facts["prs_beam"]["DIE"].split())
        if lef_size(beam_views["lef"], "prs_beam") != (width, height):
            raise HandoffError(f"{beam_views['lef']} is {lef_size(beam_views['lef'], 'prs_beam')} um, "
                               f"the partition's die {width} by {height} um")

        # TRUNK WIDTH
        trunk = target("prs_top", "prs_top_trunk_width.txt", f"scripts/trunk_width.tcl on {levels['prs_top']['odb']}")
        status, output = run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                              os.path.join(scripts, "trunk_width.tcl")], trunk,
                             {"CHECK_ODB": levels["prs_top"]["odb"]})
        trunk_verdict = re.search(r"^trunk_width: (pass|\d+ failures)$", output, re.M)
        if not trunk_verdict:
            raise HandoffError(f"trunk width report ended without a verdict (exit {status}), see {trunk}")

        # GDS MERGE
        merge = check_gds(levels["prs_beam"]["gds"], levels["prs_top"]["gds"], int(facts["prs_top"]["PARTITIONS"]))

        try:
            ir_em.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"ir_em.py did not finish in {TIMEOUT_S} s")
        ir_em_log.close()
        with open(os.path.join(logs, "ir_em.log")) as log:
            ir_em_output = log.read()
        ir_em_verdict = re.search(r"^IR/EM (PASS|FAIL)$", ir_em_output, re.M)
        if missing_files(tables) or not ir_em_verdict:
            raise HandoffError(f"IR/EM tables not written, see {logs}/ir_em.log:\n{ir_em_output[-600:]}")

        # LISTING
        missing = missing_files([path for path, _ in written])
        if missing:
            raise HandoffError("written empty or not at all: " + ", ".join(missing))
        written.sort()
        manifest = os.path.join(args.out, "manifest.txt")
        with open(manifest, "w") as stream:
            for path, source in written:
                stream.write(f"{os.path.getsize(path):>12}  {os.path.relpath(path, args.out):44}  {source}\n")
        print(f"handoff: {len(written)} files under {args.out}")
        for path, _ in written:
            print(f"  {os.path.getsize(path):>12,}  {os.path.relpath(path, args.out)}")
        print(f"handoff: GDS {merge}")
        print(f"handoff: sign-off prs_beam {reports['prs_beam']['verdict']}, prs_top {reports['prs_top']['verdict']}; "
              f"IR/EM {ir_em_verdict.group(1)}; trunk width {trunk_verdict.group(1)}")
        print(f"handoff: sources in {manifest}")
    except (HandoffError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"handoff: {error}")
        failed = True
    finally:
        # The solver's geometry dump runs in OpenROAD under ir_em.py, so the whole group is stopped.
        if ir_em is not None and ir_em.poll() is None:
            os.killpg(ir_em.pid, signal.SIGTERM)
            ir_em.wait()
    if failed:
        clear(args.out, ("prs_beam", "prs_top"))
        print("handoff FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
