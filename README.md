# Agraffe-PRS

Agraffe-PRS is the per-carrier power-robbing suppressor of a transparent
multibeam payload processor, in IHP SG13G2 at 133 MHz. Each of four beams
streams 256 filter-bank bins, one complex sample per clock. For every bin the
block averages the power, checks it against the licensed spectral mask, sums
each carrier's power against its licensed share and updates a per-bin
attenuation or blanking weight that scales the sample on its way to the slot
switch. It is built as one hardened partition, `prs_beam`, placed four times,
and a top, `prs_top`, with the APB3 port, carrier plan, event log, telemetry
merge, memory BIST and JTAG TAP: 14 SRAMs in all.

![Placed partition prs_beam](runs/images/prs_beam_placed.png)

The specification is in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Status

Milestone: trial netlist, both levels placed at 7.518 ns. Not signed off:
clock trees, routing, GDS and a full `signoff run` come in the next pass.
Figures below come from commit FIGURES_COMMIT.

TARGETS_TABLE

## Building and testing

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`.

Test command (what CI runs): `make ci`.

| Target | What it does |
|---|---|
| `make ci` | lock, model tests, case check, bench and mutants on both levels, partition flow to placement with its checks, early sign-off of both levels |
| `make beam-place` | `prs_beam` from RTL to placement |
| `make top-place` | `prs_top` to placement with the partitions as blocks |
| `make check-flow`, `make check-floorplan` | the project's own placement checks |

`build/` holds every generated file and is never committed.
