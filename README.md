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
freeze). Both levels were rebuilt with the flow fixes that the first
sign-off called for, repaired after routing by a scripted ECO stage, taken
to GDS and signed off with every group. The design is **not signed off**:
what still fails stands in `signoff/pending` with its figure and cause.

Figures come from runs beam-9 (partition, after its second repair round)
and top-7 (top, after repair on the views of that partition), whose records
are in `runs/closure.rst`, and from `signoff run` on both at commit
`c8141eb` (flow and RTL as there). Slacks and power rest on the kit's SRAM Liberty and Verilog
models; the top is timed through the partition's Liberty views, so its
figures are estimates where they cross a partition's edge.

The partition's run ended SIGNOFF FAIL on two checks whose items all pass:
`slack`, on a pending row for run beam-8's setup miss that the run read at
its start (the list no longer has it), and `record`, on the old setup figure
in `runs/signoff.csv`, which has been recorded again since (`--only
parasitics,slack --record`). Its other failures, port skew and four SRAM
pins, are listed. The top's run was still in the kit's DRC deck, after 85 minutes against
35 for run top-6, when this was written. Its other checks had ended:
slack, electrical, macros and lvs open (listed), routing failed only on a
pending row for run top-5's tap short that the run read at its start, and
the rest pass. No run with the current list has been made yet.

Closed:
- specification, interface, review table and RTL freeze with the measured
  outline; reference model; a self-checking bench of 10 runs with 100%
  line and branch coverage on both levels (three written exclusions);
  mutants 26 of 30 at both levels;
- partition setup and hold at every corner and mode after the post-route
  repair (sign-off setup was -0.91 ns on run beam-8); partition clock slew
  at the typical corner;
- the top's shift mode: `scan_en` is timed from the tck tree, and every
  shift path meets its bound (run top-6 missed by 6.35 ns); the top's hold,
  output hold and clocks;
- both levels routed to GDS through the post-route repair with 0 router
  violations: the partition at 52.0% utilization, the top with its trunk on
  a double-width rule and the partition's GDS merged in; at sign-off the
  partition passes routing, LVS and macros and the top passes routing;
- own checks that pass on the repaired layouts: scan shift through every
  chain of both final netlists, four-state reset check and netlist BIST of
  all 14 SRAMs with a planted fault caught, TopMetal2 spacing and layout
  targets.

Open (each row of `signoff/pending` gives its figure and cause):
- partition: slew at three pins of the mask SRAM and load at one weight SRAM
  output, all on nets routed round an SRAM row's end; port skew 0.502 ns
  against 0.5 ns on 7 of 336 port registers;
- top: setup -0.008 ns on 2 telemetry endpoints; 3 data buffers at 649 fF
  against 600 fF; its layout was made on the partition abstract of run
  beam-8, whose obstructions differ from the final partition's by 0.48 um at
  the west and east edges (`macros:lef`); LVS and levels need the partition
  signed off first;
- clock trunk width: every trunk wire is at double width except 13 short
  Metal2 pin-access segments at the trunk buffers;
- flat timing of both levels (`make flat-sta`): setup -0.324 ns at slow on
  the BIST controls into the partitions, and hold -0.260 ns at fast from
  two input ports into top registers; the top's own sign-off meets both;
- sign-off of both levels again with the current pending list, and the
  top's DRC, which had not finished at landing;
- IR drop and electromigration over both levels, not yet rerun on these
  layouts; they rest on the workload power of the final netlists
  with the SRAMs' Liberty power, so they are estimates.

The signed layout of the top was placed on the partition views of run
beam-8 and repaired on those of run beam-9; a clean `make` places the top
on run beam-9's views from the start, so it gives a layout close to, but not
the same as, run top-7's.

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| clk at the slow corner, partition | 7.518 ns | setup and hold met in func, shift and bist at slow, typical and fast | sign-off, run beam-9 after repair | met |
| clk at the slow corner, top | 7.518 ns | setup WNS -0.008 ns on 2 endpoints (func, bist); shift, hold and output hold met | sign-off, run top-7 | open |
| flat timing across both levels | no negative slack | setup -0.324 ns (slow), hold -0.228 ns (slow) and -0.260 ns (fast), func and bist | `make flat-sta`, runs beam-9 and top-7 | open |
| throughput | 1 sample per cycle per beam | `samples_per_cycle` 1.0 | bench `workload` | met |
| latency, input to output register | at most 8 cycles | `latency_cycles` 7 | bench `workload` | met |
| weight refresh | every 256 cycles | `weight_refresh_cycles` 256 | bench `workload` | met |
| partition utilization | 52% | 52.0% (cells 532,385 um2, SRAMs 250,054 um2) | `make check-layout`, run beam-9 | met |
| channels between partitions | at most 40 um | 39.84 um | `make check-layout`, run top-7 | met |
| partition size | about 18,000 cells | 18,372 logic cells at `N_CARRIERS` = 34 | synthesis | chosen by trial synthesis |
| top's own size | about 12,000 cells | 3,742 logic cells | `runs/trial_synthesis.rst` | under the plan; nothing added |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 16; partition 26 and 18 | sign-off | met |
| static IR drop, 1.25 x peak | under 2% over both levels | not rerun on these layouts: `make ir-em` needs the top's sign-off report; the partition alone drops 0.080% (VDD) and 0.096% (VSS) at 1.0 x and 20.92 mW; runs beam-8 and top-5 gave 0.809% and 0.843% over both levels at 1.25 x | `make ir-em` on sign-off's power and ir of runs beam-9 and top-7 | not rerun (estimate) |
| supply electromigration, 1.25 x peak | under 50% of the LEF limit | not rerun on these layouts; runs beam-8 and top-5 gave a worst 66.8% of the derated limit | `make ir-em` | not rerun (estimate) |
| clock trunk width | at least double width | 0.4 um (2 x) on Metal3 to Metal5; 13 Metal2 pin stubs of 0.8 to 2.5 um at 0.2 um | `make trunk-width`, run top-7 | open |
| TopMetal2 spacing (TM2.bR) | 5 um | closest wide parallel runs 5.000 um; no violation | `make tm2-spacing`, run top-7 | met |
| netlist BIST on 14 SRAMs | passes | all 14 pass; a stuck array bit planted in beam 2's mask SRAM fails that SRAM alone | `make netlist-bist`, final netlists of runs beam-9 and top-7 | met |
| scan chains | every chain shifts | 8 chains of 614 or 615 flops; 14 at the top, 79 to 2,460 flops | `make scan-sim` | met |
| DRC, LVS, GDS | clean | partition: DRC (862 rules, density not checked), LVS and routing clean; top: routing clean, LVS needs the partition signed off first, DRC not finished at landing (run top-6's GDS was clean) | sign-off, runs beam-9 and top-7 | open at the top |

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
| `make beam-final`, `make top-final` | one level to GDS through the post-route repair (`beam-place`, `beam-routed`, `beam-eco`, `top-place`, `top-routed`, `top-eco` and the other stages likewise) |
| `make top-beam-views` | the partition's LEF abstract and one Liberty view a corner, each written in a session of its own |
| `make check-flow`, `make check-floorplan` | the placement-time checks of CI |
| `make scan-sim`, `make netlist-xcheck`, `make netlist-bist` | scan shift, four-state reset and memory BIST simulations of the final netlists |
| `make flat-sta`, `make trunk-width`, `make check-layout` | flat timing across the hierarchy, clock trunk width, layout targets |
| `make ir-em`, `make tm2-spacing` | IR drop over both levels and electromigration at 1.25 x peak, TopMetal2 wide-line spacing |

`build/` holds every generated file and is never committed. The own checks
and what each was seen to fail on are described in `runs/own_checks.rst`.
