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

Milestone: closure pass. RTL is frozen (see the specification, RTL
freeze). Both levels are routed to GDS, repaired after routing by scripted
ECO stages and signed off with every group.

- **`prs_beam` is signed off: SIGNOFF PASS**, 30 checks passed, on run
  beam-9 after its third repair round (setup +0.116 ns, hold +0.058 ns,
  port skew 0.483 ns, DRC and LVS clean, 20.9 mW).
- **`prs_top` is signed off: SIGNOFF PASS**, 30 checks passed, on run
  top-7 final: its north VSS taps moved to the die's edge, the BIST data
  driver resized for flat timing and its trunk routed again (setup
  +0.093 ns, hold +0.038 ns, IR drop 0.541% on VSS and 0.567% on VDD
  against its 0.9% share, DRC, LVS and routing clean, 103.2 mW).
- Two of the project's own checks still fail: the clock trunk's width at 15
  pin-access tapers, and hold in flat timing at two groups of top input
  ports. Each stands in `signoff/pending` with its figure and cause.

Figures come from runs beam-9 (partition, third repair round) and top-7
(top, run top-7 final), whose records are in `runs/closure.rst`: the
partition's from `signoff run` with the flow and RTL of commit `be4f39e`,
the top's and the own checks' with the flow of commit `3156d29` (same
RTL). Slacks and power rest on the kit's
SRAM Liberty and Verilog models; the top is timed through the partition's
Liberty views, so its figures are estimates where they cross a partition's
edge.

Closed:
- specification, interface, review table and RTL freeze with the measured
  outline; reference model; a self-checking bench of 10 runs with 100%
  line and branch coverage on both levels (three written exclusions);
  mutants 26 of 30 at both levels;
- the partition, every check of sign-off: setup and hold at every corner
  and mode, clock slew, port skew, every SRAM pin's slew and load, DRC (862
  rules; density not checked), LVS, routing and the abstract;
- the top, every check of sign-off: setup, hold and output hold in func,
  shift and bist at every corner, clocks, loads, the final partition
  abstract (`macros`), IR drop, LVS with the partition signed off, DRC
  (partition and SRAMs as black boxes; density not checked), routing and
  levels;
- both levels routed to GDS with 0 router violations: the partition at
  52.0% utilization, the top with its trunk on a double-width rule and the
  partition's GDS merged in;
- own checks that pass on the final layouts: scan shift through every chain
  of both final netlists, four-state reset check and netlist BIST of all 14
  SRAMs with a planted fault caught, static IR drop over both levels and
  electromigration on every supply wire and via at 1.25 x peak, TopMetal2
  spacing and layout targets.

Open (each row of `signoff/pending` gives its figure and cause):
- clock trunk width: every trunk wire is at double width except 15 Metal2
  pin-access tapers of 0.42 to 2.52 um at the trunk buffers; the installed
  router tapers every non-default-rule net at its pins, with no per-net
  switch in this OpenROAD build, and drawn at full width the drops onto the
  partitions' clk pins short into the abstract's obstruction (run top-7
  bist);
- flat timing of both levels (`make flat-sta`): setup is met (+0.032 ns),
  but hold misses by -0.131 ns at slow and -0.202 ns at fast from the
  `tlm_ready` and `scan_in` ports into top registers, whose input budgets a
  flat run counts from a mean clock arrival that includes the partitions'
  registers; the top's own sign-off meets them.

The signed layout of the top was placed on the partition views of run
beam-8 and repaired on those of run beam-9's later rounds; a clean `make`
places the top on the final partition's views from the start, so it gives
a layout close to, but not the same as, run top-7's. A clean rebuild to GDS
has not been made.

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| clk at the slow corner, partition | 7.518 ns | setup +0.116 ns, hold +0.058 ns, met in func, shift and bist at slow, typical and fast | sign-off, run beam-9 round 3 | met (SIGNOFF PASS) |
| clk at the slow corner, top | 7.518 ns | setup +0.093 ns, hold +0.038 ns, output hold met, in func, shift and bist at every corner | sign-off, run top-7 final | met (SIGNOFF PASS) |
| flat timing across both levels | no negative slack | setup +0.032 ns (slow); hold -0.131 ns (slow) and -0.202 ns (fast) at top input ports; func and bist | `make flat-sta`, runs beam-9 and top-7 final | setup met; hold open |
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
| clock trunk width | at least double width | 0.4 um (2 x) on Metal2 to Metal5, except 15 Metal2 pin-access tapers of 0.42 to 2.52 um at 0.2 um | `make trunk-width`, run top-7 final | open |
| TopMetal2 spacing (TM2.bR) | 5 um | closest wide parallel runs 5.000 um; no violation | `make tm2-spacing`, run top-7 final | met |
| netlist BIST on 14 SRAMs | passes | all 14 pass; a stuck array bit planted in beam 2's mask SRAM fails that SRAM alone | `make netlist-bist`, final netlists of runs beam-9 and top-7 final | met |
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
| `make ci` | lock, model tests, case check, bench, coverage and mutants on both levels, partition flow to placement with its checks, top to placement, early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then every own check below (hours) |
| `make handoff` | GDS, abstract, timing views, netlist, SPEF and SDC of each level under `build/handoff/` |
| `make beam-final`, `make top-final` | one level to GDS through the post-route repair and the targeted repair, and at the top the trunk routed again, the north taps moved to the edge, the BIST data driver resized and the trunk routed once more (`beam-place`, `beam-routed`, `beam-eco`, `top-place`, `top-routed`, `top-eco` and the other stages likewise) |
| `make top-beam-views` | the partition's LEF abstract and one Liberty view a corner, each written in a session of its own |
| `make check-flow`, `make check-floorplan` | the placement-time checks of CI |
| `make scan-sim`, `make netlist-xcheck`, `make netlist-bist` | scan shift, four-state reset and memory BIST simulations of the final netlists |
| `make flat-sta`, `make trunk-width`, `make check-layout` | flat timing across the hierarchy, clock trunk width, layout targets |
| `make ir-em`, `make tm2-spacing` | IR drop over both levels and electromigration at 1.25 x peak, TopMetal2 wide-line spacing |

`build/` holds every generated file and is never committed. The own checks
and what each was seen to fail on are described in `runs/own_checks.rst`.
