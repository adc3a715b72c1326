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

## Status

Release 1.6 (runs beam-25 and top-20; figures from one `make signoff` in a
fresh clone of `3c942b3`, whose later commit changes records only) has the
RTL and flow files of release 1.5. The bench's `reset_clk` run holds the
part `run_reset`, which lets `rst_n` fall inside open carrier runs on every
beam and checks that idle beams then report nothing. It fails on a copy of
the RTL whose decision stage does not reset `run_open`, which
`make fault-tests` checks.

Both levels were built again from the same files, with the layouts and
figures of runs beam-24 and top-19. That `make signoff` gives SIGNOFF PASS
with `--release` at both levels (30 checks at the partition, 31 at the
top), `signoff/pending` is empty, and all 13 own checks pass (`make
signoff` ended "signoff: 13 passed, 0 failed"). Release 1.6 is signed off
as a whole. `make handoff` was not run again; the layouts are those of
release 1.5 (`runs/handoff.rst`).

## Targets

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clk, partition | 133 MHz at slow, hold at fast, every mode | setup +0.022 ns, hold +0.073 ns, port skew 0.350 ns, in func, shift and bist at slow, typical and fast | sign-off, beam-25 | met |
| clk, top | as above | setup +0.128 ns, hold +0.062 ns, shift setup +0.346 ns, in func, shift and bist at slow, typical and fast | sign-off, top-20 | met |
| flat timing over both levels | no negative slack | setup +0.141 ns (func, bist) and +0.346 ns (shift), hold +0.242 ns (slow) and +0.062 ns (fast) in every mode | `make flat-sta`, beam-24 and top-19 | met |
| pclk, tck | asynchronous to clk and each other | every crossing synchronised or bounded at 7.5 ns | sign-off crossings and exceptions, both levels | met |
| throughput | 1 sample per cycle per beam | `samples_per_cycle` 1.0 | bench `workload` | met |
| latency, input to output register | at most 8 cycles | `latency_cycles` 7 | bench `workload` | met |
| weight refresh | every 256 cycles | `weight_refresh_cycles` 256 | bench `workload` | met |
| APB access time | at most 8 pclk cycles at 25 MHz, alone or right after another | 7 for the top registers, 8 for the beam windows, 7 or 8 for the plan and log, alone and right after another; 9 on release 1.4's RTL | bench `apb_timing` (in `reset_access`), `make fault-tests` | met |
| partition utilization | 52% | 52.6% (cells 541,250 um2, SRAMs 250,054 um2) | sign-off placement, beam-24 | met |
| channels between partitions | at most 40 um | 39.84 um | `make check-layout`, top-19 | met |
| die area | the lock's goal | 1.556 mm2 partition, 8.300 mm2 top | sign-off goals | met |
| size | partition about 18,000 cells, top about 12,000 | 18,361 and 4,719 logic cells at `N_CARRIERS` = 34 | sign-off size | partition as planned; top under the plan, nothing added |
| coverage | 90% lines and branches | 100% lines and 100% branches at both levels | sign-off | met |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 (one set aside) and 19 of 20; top 28 of 30 and 17 of 20, one of each of the top's proved equivalent | sign-off, beam-25 and top-20 | met |
| power, peak workload | about 145 mW (the plan's estimate) | 106.08 mW in all, 21.76 mW a partition (est.) | sign-off power, beam-24 and top-19 | below the estimate |
| static IR drop at 1.25 x peak | under 2% per rail over both levels | VDD 0.833%, VSS 0.826% | `make ir-em` on sign-off's ir, beam-24 and top-19 | met (est.) |
| supply EM at 1.25 x peak | under 50% of the LEF limit | every wire and via of both levels passes; the highest load is 69.8% of the bar, on a 0.26 um Metal1 wire of the partition's VDD; at the top 69.1%, on a 0.26 um Metal1 wire of its VDD at (3039.9, 1481.4), and 59.2% on TopMetal2 at the east VDD tap | `make ir-em`, beam-24 and top-19 | met (est.) |
| clock trunk width | double width from root to each partition pin | 0.4 um on every segment, Metal2 to Metal5, from the `clk` port to the four partitions' `clk` pins: the repair round widened 45 segments of the trunk routed alone, and the last stage 6 that later routing wrote back at the default width, none skipped | `make trunk-width`, top-19 | met |
| antennas, read layer by layer | the kit's ratios (200 for cumulative metal without a diode) | partition: 0 gate shapes, 160 of 161 inputs with a diode in the abstract (`clk` aside); top, read with the partitions in it: 0 gate shapes; sign-off's antenna check and DRC pass | `make antenna-strict`, beam-24 and top-19 | met |
| TopMetal2 spacing (TM2.bR) | 5 um | closest wide parallel runs 5.000 um | `make tm2-spacing`, top-19 | met |
| netlist BIST, 14 SRAMs | passes, planted faults caught | all 14 pass; a stuck array bit in beam 2's mask SRAM and a write enable held at 1 in that SRAM and in the plan SRAM each fail that SRAM alone | `make netlist-bist`, final netlists of beam-24 and top-19 | met |
| scan chains | every chain shifts | 0 of 8 partition chains and 0 of 14 top chains failed | `make scan-sim`, final netlists of beam-24 and top-19 | met |
| reset | no control output unknown after reset | every control output known at both levels | `make netlist-xcheck`, beam-24 and top-19 | met |
| faults of release 1.2, and a lost reset of the decision stage's run state | each directed test fails on the RTL that holds the fault and passes | 5 of 5 fail on release 1.2's RTL, and `run_reset` (in `reset_clk`) fails on `rtl/` with the reset of `run_open` in `beam_decision` removed; all pass on this RTL | `make fault-tests` | met |
| reset-domain crossings of the top | each listed with its reason | 1 crossing (`rst_n`'s pclk synchronizer into `apb_ready`) and `preset_n` in the access registers' gate, both listed; release 1.3's RTL shows 3 more and fails | `make reset-crossings` | met |
| DRC, LVS, routing | clean, no waiver | partition: DRC (the kit's extra rules left out by sign-off at a release over 10,000 cells), LVS and routing clean; top: DRC with the kit's extra rules, LVS and routing clean, the partition (signed off) and SRAMs as black boxes | sign-off, beam-24 and top-19 | met |

Slack, power, IR drop and electromigration rest on the kit's SRAM Liberty
and Verilog models, and the top is timed through the partition's Liberty
views, so they are estimates (est.).

## Building, testing and sign-off

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13 (first on `PATH`), KLayout and its
Python module (`$PYTHON_EXE`), Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT`.

Test command (what CI runs): `make ci`.

| Target | What it does |
|---|---|
| `make ci` | lock, model tests, case check, reset crossings, then bench, coverage and mutants on both levels beside the partition's flow to placement with its checks, early sign-off of the placed partition and of the top's floorplan |
| `make signoff` | both levels from a clean checkout to GDS, the partition's `signoff run --release` beside the top's flow, then the top's, then every own check below, side by side with their logs in `build/own_checks/` (stages keyed by content, see `DEVELOPERS.md`; run times in `runs/release.rst`) |
| `make handoff` | every hand-off view of both levels under `build/handoff/`: GDS (the top with the partition merged), LEF abstracts, the partition's slow, typical and fast Liberty views, netlists with and without supplies, SPEF and resolved SDC per mode and corner, IR and EM tables per rail, the trunk width report and the pin orders; it reads finished results and fails on a missing, empty or stale one |
| `make beam-final`, `make top-final` | one level to GDS through its repair rounds and the targeted repair, and at the top the trunk's widening (`beam-place`, `beam-routed`, `beam-eco`, `top-place`, `top-routed`, `top-eco`, `top-patch` and the other stages likewise) |
| `make top-beam-views` | the partition's LEF abstract and one Liberty view a corner, each written in a session of its own |
| `make check-flow`, `make check-floorplan` | the placement-time checks of CI |
| `make scan-sim`, `make netlist-xcheck`, `make netlist-bist` | scan shift, four-state reset and memory BIST simulations of the final netlists, BIST with planted faults |
| `make reset-crossings` | every path from a register of one reset into a register of another, or from a reset into the logic of a register without reset, in the top's RTL in functional mode, each listed with its reason in `scripts/reset_crossings.toml` (`make reset-crossings-release`: the same on release 1.3's RTL, which must fail) |
| `make fault-tests` | the bench on the RTL of releases 1.2 and 1.4, on copies of `rtl/` with one line changed, and on `rtl/`, each fault's directed test alone: fails on the RTL that holds the fault, passes now |
| `make bist-fault` | the bench's BIST run with one SRAM's write enable held at 1, on the RTL |
| `make flat-sta`, `make trunk-width`, `make check-layout` | flat timing across the hierarchy in func, shift and bist, clock trunk width, layout targets |
| `make antenna-strict` | the kit's antenna deck read layer by layer on each level's final GDS, the top's with the partitions in it (20 to 40 minutes) |
| `make ir-em`, `make tm2-spacing` | IR drop over both levels and electromigration at 1.25 x peak, TopMetal2 wide-line spacing |
| `make images` | the routed pictures of both levels, a close picture of the trunk's drop onto `u_beam1/clk` and the README's small copy, from the final layouts (ImageMagick's `convert`) |

`build/` holds every generated file and is never committed. The own checks
and what each was seen to fail on are described in `runs/own_checks.rst`.

## Documents

The specification is in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. The run table and the
run records are in `runs/` (the clean rebuild in `runs/rebuild.rst`, the
release history in `runs/release.rst`), the developer notes in
`DEVELOPERS.md`.
