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

![Routed top prs_top: four partitions along the south edge, the top's logic and two SRAMs in the north strip](runs/images/prs_top_small.png)

## Release 1.1

**Release 1.1 has SIGNOFF PASS at both levels with `--release`, and every
own check passes but one: `make trunk-width` finds 2 Metal2 pin-access
segments of the clock trunk at 0.2 um, so the trunk rule is not met at
those segments** (`signoff/pending`, `trunk_width`). The antennas, read
layer by layer, pass at both levels (`make antenna-strict`: 0 gate
shapes), and the `antenna_strict` row has left `signoff/pending`.

One `make signoff` in a fresh clone of `fd84a1c` with an empty build
folder built both levels from committed files and signed them off (runs
beam-18 and top-14, `runs/rebuild.rst`, Release 1.1, third rebuild), 8
threads a stage: the top's final layout 1 hour 50 minutes after the
start, the whole target 2 hours 30 minutes.

- `SIGNOFF PASS prs_beam: 30 passed` with `--release` (run beam-18).
- `SIGNOFF PASS prs_top: 31 passed` with `--release` (run top-14), the
  record included.
- Own checks: 9 of 10 pass on that build (bist-fault, scan-sim,
  netlist-xcheck, netlist-bist, ir-em, tm2-spacing, flat-sta in func,
  shift and bist, antenna-strict, check-layout); `trunk-width` fails with
  2 segments (`runs/rebuild.rst`, Clock trunk width, attempt 5).
  `make signoff` ended `signoff: 11 passed, 1 failed`, the failure
  `trunk-width`.
- `make handoff` wrote the 40 hand-off views (`runs/handoff.rst`).

The run before it, the same `make signoff` at `4b44751` (runs beam-17 and
top-13), gave the same figures with 3 trunk segments left narrow, before
the widening stage filled same-net notches (`fd84a1c`); its top sign-off
failed the record alone on the count of excepted endpoints, and the
record was renewed on that build (`cf06e92`).

The figures below come from runs beam-18 and top-14. After `fd84a1c`
this README's commit adds the records of the run, none of them an input
of a flow stage: a fresh clone of `23bacaa`, laid in the folder where the
build ran and pointed at its build folder, finds all 19 stages up to date
(`STAGE_CHECK_ONLY=1`).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clk, partition | 133 MHz at slow, hold at fast, every mode | setup +0.134 ns, hold +0.078 ns, port skew 0.430 ns, in func, shift and bist at slow, typical and fast | sign-off, beam-18 | met |
| clk, top | as above | setup +0.105 ns, hold +0.050 ns, shift setup +0.476 ns, port skew 0.153 ns, in func, shift and bist at slow, typical and fast | sign-off, top-14 | met |
| flat timing over both levels | no negative slack | setup +0.105 ns (func, bist) and +0.062 ns (shift, from `scan_en` into the partitions' scan flops), hold +0.240 ns (slow) and +0.050 ns (fast) in every mode | `make flat-sta`, beam-18 and top-14 | met |
| pclk, tck | asynchronous to clk and each other | every crossing synchronised or bounded at 7.5 ns | sign-off crossings and exceptions, both levels | met |
| throughput | 1 sample per cycle per beam | `samples_per_cycle` 1.0 | bench `workload` | met |
| latency, input to output register | at most 8 cycles | `latency_cycles` 7 | bench `workload` | met |
| weight refresh | every 256 cycles | `weight_refresh_cycles` 256 | bench `workload` | met |
| partition utilization | 52% | 52.7% (cells 542,250 um2, SRAMs 250,054 um2) | sign-off placement, beam-18 | met |
| channels between partitions | at most 40 um | 39.84 um | `make check-layout`, top-14 | met |
| die area | the lock's goal | 1.556 mm2 partition, 8.300 mm2 top | sign-off goals | met |
| size | partition about 18,000 cells, top about 12,000 | 18,425 and 4,581 logic cells at `N_CARRIERS` = 34 | sign-off size | partition as planned; top under the plan, nothing added |
| coverage | 90% lines and branches | 100% lines and 100% branches at both levels | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | partition 86.7% and 90%; top 90% and 80% | sign-off | met |
| power, peak workload | about 145 mW (the plan's estimate) | 107.72 mW in all, 22.09 mW a partition (est.) | sign-off power, beam-18 and top-14 | below the estimate |
| static IR drop at 1.25 x peak | under 2% per rail over both levels | VDD 0.868%, VSS 0.812% | `make ir-em` on sign-off's ir, beam-18 and top-14 | met (est.) |
| supply EM at 1.25 x peak | under 50% of the LEF limit | every wire and via of both levels passes; the highest load is 71% of the bar, on a 0.26 um Metal1 wire of the partition's VDD, and 60% on TopMetal2 at the top's east VDD tap | `make ir-em`, beam-18 and top-14 | met (est.) |
| clock trunk width | double width from root to each partition pin | 0.4 um on Metal2 to Metal5 except 2 Metal2 pin-access segments at 0.2 um (`balancenet6477` at its drop onto `u_beam1/clk`, `balancenet6478`), each 0.18 um from a signal wire: the router tapered 23 and the widening stage widened 18, filling 8 same-net notches; run top-12 had all 13 of its tapered segments widened | `make trunk-width`, top-14 | open (`signoff/pending`) |
| antennas, read layer by layer | the kit's ratios (200 for cumulative metal without a diode) | partition: 0 gate shapes, 160 of 161 inputs with a diode in the abstract (`clk` aside); top, read with the partitions in it: 0 gate shapes; sign-off's antenna check and DRC pass | `make antenna-strict`, beam-18 and top-14 | met |
| TopMetal2 spacing (TM2.bR) | 5 um | closest wide parallel runs 5.000 um | `make tm2-spacing`, top-14 | met |
| netlist BIST, 14 SRAMs | passes, planted faults caught | all 14 pass; a stuck array bit in beam 2's mask SRAM and a write enable held at 1 in that SRAM and in the plan SRAM each fail that SRAM alone | `make netlist-bist`, final netlists of beam-18 and top-14 | met |
| scan chains | every chain shifts | 0 of 8 partition chains and 0 of 14 top chains failed | `make scan-sim`, final netlists of beam-18 and top-14 | met |
| reset | no control output unknown after reset | every control output known at both levels | `make netlist-xcheck` | met |
| DRC, LVS, routing | clean, no waiver | partition: DRC (329 s, the kit's extra rules left out by sign-off at a release over 10,000 cells), LVS and routing clean; top: DRC (1,008 s), LVS and routing clean, the partition and SRAMs as black boxes | sign-off, beam-18 and top-14 | met |

Slack, power, IR drop and electromigration rest on the kit's SRAM Liberty
and Verilog models, and the top is timed through the partition's Liberty
views, so they are estimates (est.).

What changed, in the flow:

- Every partition signal input has an antenna diode inside the partition,
  fixed in the row along the core's edge opposite its pin from the
  floorplan on (`flow/prs_beam/pin_diodes.tcl`), and put back on the
  port's net before global routing, since the port buffering moves it
  behind the buffer (`flow/prs_beam/pin_diode_nets.tcl`). Every SRAM input
  on a net that spans over 100 um has one below its pin
  (`flow/prs_beam/input_diodes.tcl`).
- The partition's abstract carries each signal pin's antenna gate area,
  and each input the diffusion area of its diode
  (`flow/prs_top/beam_lef_antenna.py`); the views stage stops on a signal
  input other than `clk` without a diode. An output carries no diffusion
  area: the top's antenna checker applies a pin's diffusion at every
  layer, while the partition's driver joins the pin only through wiring
  above the pin's layer, so with it the top's repair passed three top
  gates that the kit's deck, read layer by layer, found at Metal2 ratios
  of 334 to 423 (run top-12, `runs/antenna.rst`). Without it the top's
  repair protects them (runs top-13 and top-14: 0 gate shapes).
- The top puts a diode beside each of its gates that a partition output
  drives (`flow/prs_top/boundary_diodes.tcl`).
- Both levels repair antennas with a ratio margin of 25%, applied to the
  rule, since the installed `repair_antennas` ignores `-ratio_margin`
  (`flow/common/antenna_margin.tcl`).
- After its second repair round's own repair, the partition sizes its
  scan-enable tree until `scan_en` reaches every scan flop and clock gate
  within 2.2 ns of the pin (`flow/prs_beam/scan_enable.tcl`).
- The patch round extracts its wiring in a session of its own and routes
  any open net again (`flow/common/route_opens.tcl`,
  `scripts/spef_opens.py`); runs top-13 and top-14's patch rounds found
  five trunk nets open and left none.
- The trunk widening moves a drop that the patch round wrote back at full
  width onto its partition pin's centre, and ends a segment flush at its
  vias where the full end would come too close to another net
  (`flow/prs_top/trunk_widen.tcl`). It now also fills a notch that
  widened legs of one trunk net leave between them, where the fill keeps
  its spacing to every other net (`TRUNK_FILL_NOTCHES`); run top-14
  widened 18 of 23 tapered segments (run top-13, before the fill: 14; run
  top-12: 13 of 13).
- `make signoff` runs the own checks side by side.

Open and noticed, none of them a sign-off item:

- The partition's port skew rose from 0.322 ns (release 1.0) to 0.430 ns;
  sign-off passes it.
- The partition's scan-enable tree ends 0.031 ns over the flow's own
  2.2 ns sizing bound; flat timing in shift meets the specification's
  bound with 0.062 ns to spare (run top-12: 0.200 ns).
- The top's excepted endpoints, under the same constraints, number 6,044
  in runs top-11 (trial 2), top-13 and top-14 and 6,052 in runs top-9 and top-12,
  and its timed endpoints 18,043 against 18,047; which endpoints differ was
  not read.
- `beam-eco` and `top-routed` name the checkout's folder in their settings,
  so their keys depend on where a clone lies (`DEVELOPERS.md`).
- The patch round's router drops the taper marks of the trunk nets that it
  writes back; the widening stage corrects the drops that this puts over a
  partition's obstruction, and sign-off's routing and DRC pass.

## Release 1.0

Release 1.0 (runs beam-11 and top-9, `a37bdf1`) had SIGNOFF PASS with the
release bars at both levels and was not signed off as a whole: `make
antenna-strict` found partition input gates up to a ratio of 1,808 on
Metal3, `make trunk-width` one 0.2 um Metal2 pin access of the trunk, and
flat timing in shift mode, added after it, -1.018 ns from `scan_en` into
the partitions' scan flops. Its record is `runs/release.rst` and
`runs/rebuild.rst` (The release rebuild).

## Documents

The specification is in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. The run table and the
run records are in `runs/` (the clean rebuild in `runs/rebuild.rst`, the
release in `runs/release.rst`), the developer notes in `DEVELOPERS.md`.

## Building and testing

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13 (first on `PATH`), KLayout and its
Python module (`$PYTHON_EXE`), Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT`.

Test command (what CI runs): `make ci`.

| Target | What it does |
|---|---|
| `make ci` | lock, model tests, case check, then bench, coverage and mutants on both levels beside the partition's flow to placement with its checks, early sign-off of the placed partition and of the top's floorplan |
| `make signoff` | both levels from a clean checkout to GDS, the partition's `signoff run --release` beside the top's flow, the top's, then every own check below (1 hour 50 minutes to the top's layout and 2 hours 30 minutes in all in the release 1.1 third rebuild, 8 threads a stage; 4 hours 10 minutes and about 6 hours in the first, with trials running beside it; with `--release`, sign-off 1.6d leaves out the extra DRC rules, and the partition's DRC took 329 s; stages keyed by content, see `DEVELOPERS.md`); the own checks run side by side, their logs in `build/own_checks/` |
| `make handoff` | every hand-off view of both levels under `build/handoff/`: GDS (the top with the partition merged), LEF abstracts, the partition's slow, typical and fast Liberty views, netlists with and without supplies, SPEF and resolved SDC per mode and corner, IR and EM tables per rail, the trunk width report and the pin orders; it reads finished results and fails on a missing, empty or stale one |
| `make beam-final`, `make top-final` | one level to GDS through its repair rounds and the targeted repair, and at the top the trunk's widening (`beam-place`, `beam-routed`, `beam-eco`, `top-place`, `top-routed`, `top-eco`, `top-patch` and the other stages likewise) |
| `make top-beam-views` | the partition's LEF abstract and one Liberty view a corner, each written in a session of its own |
| `make check-flow`, `make check-floorplan` | the placement-time checks of CI |
| `make scan-sim`, `make netlist-xcheck`, `make netlist-bist` | scan shift, four-state reset and memory BIST simulations of the final netlists, BIST with planted faults |
| `make bist-fault` | the bench's BIST run with one SRAM's write enable held at 1, on the RTL |
| `make flat-sta`, `make trunk-width`, `make check-layout` | flat timing across the hierarchy in func, shift and bist, clock trunk width, layout targets |
| `make antenna-strict` | the kit's antenna deck read layer by layer on each level's final GDS, the top's with the partitions in it (20 to 40 minutes) |
| `make ir-em`, `make tm2-spacing` | IR drop over both levels and electromigration at 1.25 x peak, TopMetal2 wide-line spacing |
| `make images` | the routed pictures of both levels and the README's small copy, from the final layouts (ImageMagick's `convert`) |

`build/` holds every generated file and is never committed. The own checks
and what each was seen to fail on are described in `runs/own_checks.rst`.
