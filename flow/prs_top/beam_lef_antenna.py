import os
import re
import sys

import odb


def fail(message):
    print(f"beam_lef_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def total(entries):
    return sum(area for area, _layer in entries)


# PARTITION LAYOUT
for name in ("ANTENNA_DB", "ANTENNA_LEF_IN", "ANTENNA_LEF_OUT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["ANTENNA_DB"]) is None:
    fail(f"cannot read {os.environ['ANTENNA_DB']}")
block = db.getChip().getBlock()

# GATE AND DIFFUSION AREA OF EACH PIN'S NET
# Gate area is the sum over the input pins of the net's cells, diffusion area the sum over its drivers
# and diodes. A cell pin with neither in its LEF, or a pin with nothing to count, stops the script: the
# top would take such a pin as unprotected metal and repair around a guess.
pins = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        gate_area = total(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        diff_area = total(mterm.getDiffArea())
        if iterm.isInputSignal() and gate_area == 0.0 and diff_area == 0.0:
            fail(f"pin {bterm.getName()}: {where} has no antenna gate or diffusion area")
        if iterm.isOutputSignal() and diff_area == 0.0:
            fail(f"pin {bterm.getName()}: driver {where} has no antenna diffusion area")
        gate += gate_area if iterm.isInputSignal() else 0.0
        diffusion += diff_area
    direction = bterm.getIoType()
    if direction == "INPUT" and gate == 0.0:
        fail(f"input {bterm.getName()} reaches no gate")
    if direction == "OUTPUT" and diffusion == 0.0:
        fail(f"output {bterm.getName()} has no driver")
    if direction not in ("INPUT", "OUTPUT"):
        fail(f"pin {bterm.getName()} is {direction}, which the top cannot judge")
    pins[bterm.getName()] = (gate, diffusion)

# ABSTRACT
# The antenna lines go after each signal pin's USE line, as LEF 5.8 orders them.
with open(os.environ["ANTENNA_LEF_IN"]) as lef:
    lines = lef.read().splitlines()
out = []
pin = None
written = set()
for line in lines:
    start = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if start:
        pin = start.group(1)
    elif pin and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
        pin = None
    out.append(line)
    if pin in pins and re.match(r"^\s*USE\s+SIGNAL\s*;", line):
        gate, diffusion = pins[pin]
        # An output's driver joins its pin through the partition's own wiring, which may climb above the
        # pin's layer, so the top's metal on that layer can lie outside the driver's reach while it is
        # etched. The top's antenna checker applies a pin's diffusion at every layer (a LAYER on
        # ANTENNADIFFAREA is not read), and with it checked three top gates behind u_beam3's scan
        # outputs clean that the kit's deck, read layer by layer, found at Metal2 ratios of 334 to 423
        # (run top-12). An output therefore carries no diffusion: the top repairs its own gates as if
        # the pin were bare. Its driver is still required above, so that an output without one stops.
        if diffusion > 0.0 and block.findBTerm(pin).getIoType() == "INPUT":
            out.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0.0:
            out.append("    ANTENNAMODEL OXIDE1 ;")
            out.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
        written.add(pin)
missing = sorted(set(pins) - written)
if missing:
    fail(f"{len(missing)} signal pins of the layout have no PIN with USE SIGNAL in the abstract, the first: {missing[0]}")
with open(os.environ["ANTENNA_LEF_OUT"], "w") as lef:
    lef.write("\n".join(out) + "\n")
# From the routed partition on, every signal input but the listed ones has its diode on the port's net;
# one without stops the script before the top reads an abstract that leaves the pin unprotected.
if os.environ.get("ANTENNA_REQUIRE_DIODES") == "1":
    exempt = set(os.environ.get("ANTENNA_UNPROTECTED_INPUTS", "").split())
    bare = sorted(name for name, (gate, diffusion) in pins.items()
                  if block.findBTerm(name).getIoType() == "INPUT" and diffusion == 0.0 and name not in exempt)
    if bare:
        fail(f"{len(bare)} signal inputs have no diode or driver diffusion on the port's net, the first: {bare[0]}")
inputs = sum(1 for name in pins if block.findBTerm(name).getIoType() == "INPUT")
protected = sum(1 for name, (gate, diffusion) in pins.items()
                if block.findBTerm(name).getIoType() == "INPUT" and diffusion > 0.0)
outputs = len(pins) - inputs
print(f"beam_lef_antenna: {len(pins)} signal pins annotated, {protected} of {inputs} inputs with diode diffusion,"
      f" {outputs} outputs without diffusion")
