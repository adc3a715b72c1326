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

Milestone: trial netlist, both levels placed at 7.518 ns on their
floorplans with all 14 SRAMs. The design is not signed off: clock trees,
routing, GDS and a full `signoff run` of every level come in the next pass.

Closed: specification, interface and review table; reference model and 23
unit tests; full RTL at `N_CARRIERS` = 34; a self-checking top-level bench of
10 runs that all pass, with the workload's figures; mutants of the top;
the partition placed within the period.

Open: the top's placed timing (-1.23 ns, `runs/top_placement.rst`); the partition's mutant bar (23 of
30, listed in `signoff/pending` with its cause); every layout target below.
Figures below come from the runs named in the table (`runs/README.rst`
gives each run's commit); bench and mutant figures come from commit
`fb92492` and later, whose RTL they share. Slacks rest on the SRAMs'
Liberty models with no routed clock tree, so they are estimates.

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| clk at the slow corner, partition | 7.518 ns | placed WNS +0.12 ns, TNS 0 (ideal clocks) | run beam-4 | met at placement |
| clk at the slow corner, top | 7.518 ns | placed WNS -1.23 ns, TNS -9.81 ns (-0.57 ns in run top-2) | run top-3 | open |
| hold, slow and fast | no negative slack | +0.140 / +0.080 ns after the tree, 466 delay cells | run beam-3 | partition only, not signed off |
| throughput | 1 sample per cycle per beam | `samples_per_cycle` 1.0 | bench `workload` | met |
| latency, input to output register | at most 8 cycles | `latency_cycles` 7 | bench `workload` | met |
| weight refresh | every 256 cycles | `weight_refresh_cycles` 256 | bench `workload` | met |
| partition utilization | 52% | 48% placed, about 51% projected after the tree | run beam-4 | open until routed |
| partition size | about 18,000 cells | 18,372 logic cells at `N_CARRIERS` = 34 | run beam-4 synthesis | chosen by trial synthesis |
| top's own size | about 12,000 cells | 3,742 logic cells | `runs/trial_synthesis.rst` | under the plan; nothing added |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 17 of 20; partition 23 of 30 and its control bar passed | `signoff --only mutants` | partition open (`signoff/pending`) |
| coverage | 90% lines and branches | not measured | | next pass |
| static IR drop, 1.25 x peak | under 2% over both levels | not run | | next pass |
| supply electromigration, 1.25 x peak | under 50% of the LEF limit | not run | | next pass |
| clock trunk width | at least double width | trunk not built | | next pass |
| TopMetal2 spacing (TM2.bR) | 5 um | grid drawn, not measured | | next pass |
| netlist BIST on 14 SRAMs | passes | RTL bench `bist` passes; netlist not simulated | | next pass |
| DRC, LVS, GDS | clean | not routed | | next pass |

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
