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

![Routed top prs_top](runs/images/prs_top_routed.png)

The specification is in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Status

Milestone: closure by a clean rebuild. The memory BIST was changed after
RTL freeze (design review row F1: reads now drive the complement of the
expected background, so a write enable stuck at 1 during reads is caught),
and the flow was made into one chain of stages that a fresh checkout runs
from committed files (`DEVELOPERS.md`, `runs/rebuild.rst`).

- **Neither level is signed off at this commit.** The layouts that passed
  sign-off (SIGNOFF PASS on run beam-9 round 3 with the flow and RTL of
  `be4f39e`, and on run top-7 final with the flow of `3156d29`) hold the
  RTL from before the BIST change and came from stages that no checkout
  can repeat. Their figures stay in the table below, marked with those
  runs, as the last signed-off result.
- **The clean rebuild is under way** (the keyed stages in a fresh clone,
  runs beam-10 and top-8). The partition has reached its hand-off in about
  2.7 hours: sign-off's timing groups pass on it (setup +0.075 ns, hold
  +0.077 ns, port skew 0.322 ns, every mode and corner). On the layout
  before its last fix the full sign-off passed 28 checks, DRC, LVS and
  routing included, and failed slack (-0.028 ns, now fixed) and the
  record (power 21.89 mW against run beam-9's 20.9 mW in
  `runs/signoff.csv`); the full sign-off of the hand-off has not been run. The top, which is
  placed on the partition's hand-off views, has run only as trials. Stage
  wall times are in `runs/rebuild.rst`.
- Closed in this pass, each with its record in `runs/rebuild.rst`: stages
  keyed by content and free of names made by earlier runs; the top's clock
  tree balanced to the partitions' insertion delay (in a trial on the
  earlier partition's views, the top's registers' mean came within 0.016 ns
  of the target at the tree step); the north supply taps drawn at the edge
  by the grid script; a `buf_4` beside every partition input on a net that
  reaches two or more partitions; the partition views carrying the 5%
  derate that the timing model left out; flat timing taking each top port's
  budget from the top's own reference register; the BIST write-enable
  fault checked on the RTL (`make bist-fault`) and on the netlists
  (`make netlist-bist`); CI in 1,069 s on 8 cores (was 2,382 s).
- Open (each row of `signoff/pending` gives its figure and cause): the
  clock trunk's width, where a metal-only stage widened 22 of the 26
  tapered segments of run top-7 final and the partition's clk pin is now as
  wide as the trunk for the last four, not yet measured on a rebuilt top;
  and flat timing, which on runs beam-9 and top-7 final with the top's
  reference meets hold (+0.249 ns slow, +0.058 ns fast) and misses setup by
  0.070 ns into the partitions' ingress registers, where the views had left
  the derate out.

The figures in the table come from runs beam-9 round 3 and top-7 final
(`runs/closure.rst`), unless a row names another run. Slacks and power rest
on the kit's SRAM Liberty and Verilog models; the top is timed through the
partition's Liberty views, so its figures are estimates where they cross a
partition's edge.

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| clk at the slow corner, partition | 7.518 ns | setup +0.116 ns, hold +0.058 ns, met in func, shift and bist at slow, typical and fast | sign-off, run beam-9 round 3 | met (SIGNOFF PASS) |
| clk at the slow corner, top | 7.518 ns | setup +0.093 ns, hold +0.038 ns, output hold met, in func, shift and bist at every corner | sign-off, run top-7 final | met (SIGNOFF PASS) |
| flat timing across both levels | no negative slack | with the top's reference register: hold +0.249 ns (slow) and +0.058 ns (fast); setup -0.070 ns (slow) into the partitions' ingress registers; func and bist | `make flat-sta`, runs beam-9 and top-7 final | hold met; setup open |
| throughput | 1 sample per cycle per beam | `samples_per_cycle` 1.0 | bench `workload` | met |
| latency, input to output register | at most 8 cycles | `latency_cycles` 7 | bench `workload` | met |
| weight refresh | every 256 cycles | `weight_refresh_cycles` 256 | bench `workload` | met |
| partition utilization | 52% | 52.0% (cells 532,390 um2, SRAMs 250,054 um2) | `make check-layout`, run beam-9 round 3 | met |
| channels between partitions | at most 40 um | 39.84 um | `make check-layout`, run top-7 final | met |
| partition size | about 18,000 cells | 18,381 logic cells at `N_CARRIERS` = 34 | sign-off | chosen by trial synthesis |
| top's own size | about 12,000 cells | 4,600 logic cells | sign-off | under the plan; nothing added |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 16; partition 26 and 18 | sign-off | met |
| power, peak workload | about 145 mW (the plan's estimate) | 103.2 mW (each partition 20.9 mW) | sign-off, estimate (SRAM Liberty power) | below the estimate |
| static IR drop, 1.25 x peak | under 2% over both levels | VDD 0.815%, VSS 0.797%; at 1.0 x the partition drops 0.096% (share 0.6%) and the top 0.567% (share 0.9%) | `make ir-em` on sign-off's ir, runs beam-9 and top-7 final | met (estimate) |
| supply electromigration, 1.25 x peak | under 50% of the LEF limit | every wire and via of both levels passes; the highest load is 63% of the bar, on a Metal1 rail of the top's VSS (0.315 against 0.5 mA/um), and 57% on TopMetal2 at the east VDD tap | `make ir-em`, runs beam-9 and top-7 final | met (estimate) |
| clock trunk width | at least double width | 0.4 um (2 x) on Metal2 to Metal5, except 15 Metal2 pin-access tapers at 0.2 um; after the widening stage 4, the drops onto the partitions' clk pins | `make trunk-width`, run top-7 final and its widening trial | open |
| TopMetal2 spacing (TM2.bR) | 5 um | closest wide parallel runs 5.000 um; no violation | `make tm2-spacing`, run top-7 final | met |
| netlist BIST on 14 SRAMs | passes, planted faults caught | all 14 pass; a stuck array bit in beam 2's mask SRAM fails that SRAM alone; a write enable held at 1 is not caught on these netlists, which predate the change of row F1 | `make netlist-bist`, final netlists of runs beam-9 and top-7 final | open until the rebuilt netlists are run |
| scan chains | every chain shifts | 8 chains of 614 or 615 flops; 14 at the top, 79 to 2,460 flops | `make scan-sim` | met |
| DRC, LVS, GDS | clean | partition: DRC (862 rules, density not checked), LVS and routing clean; top: DRC (2,382 s), LVS and routing clean, the partition and SRAMs as black boxes | sign-off, runs beam-9 and top-7 final | met |

The constraints set no `set_max_transition -clock_path`, so the project has
no clock-slew script of its own; sign-off's clocks check measures the slew
at every clock pin (it passes at both levels).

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
| `make signoff` | both levels from a clean checkout to GDS, the partition's `signoff run` beside the top's flow, the top's, then every own check below (hours; stages keyed by content, see `DEVELOPERS.md`) |
| `make handoff` | every hand-off view of both levels under `build/handoff/`: GDS (the top with the partition merged), LEF abstracts, the partition's slow, typical and fast Liberty views, netlists with and without supplies, SPEF and resolved SDC per mode and corner, IR and EM tables per rail, the trunk width report and the pin orders; it reads finished results and fails on a missing, empty or stale one |
| `make beam-final`, `make top-final` | one level to GDS through its repair rounds and the targeted repair, and at the top the trunk's widening (`beam-place`, `beam-routed`, `beam-eco`, `top-place`, `top-routed`, `top-eco`, `top-patch` and the other stages likewise) |
| `make top-beam-views` | the partition's LEF abstract and one Liberty view a corner, each written in a session of its own |
| `make check-flow`, `make check-floorplan` | the placement-time checks of CI |
| `make scan-sim`, `make netlist-xcheck`, `make netlist-bist` | scan shift, four-state reset and memory BIST simulations of the final netlists, BIST with planted faults |
| `make bist-fault` | the bench's BIST run with one SRAM's write enable held at 1, on the RTL |
| `make flat-sta`, `make trunk-width`, `make check-layout` | flat timing across the hierarchy, clock trunk width, layout targets |
| `make ir-em`, `make tm2-spacing` | IR drop over both levels and electromigration at 1.25 x peak, TopMetal2 wide-line spacing |

`build/` holds every generated file and is never committed. The own checks
and what each was seen to fail on are described in `runs/own_checks.rst`.
