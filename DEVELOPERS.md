# Developer notes

## Build folder

Every generated file lives under `build/`, which is never committed. On a
shared machine we make `build` a link to a folder under `/var/cache`, so that
a checkout laid anew finds its earlier results:

    ln -sfn /var/cache/agraffe-build build

`make` rebuilds every result from committed files, so a missing or empty
`build/` only costs time.

## Stages and their keys

Each flow stage of both levels is a make target (`beam-synth` to
`beam-final`, `top-beam-views` to `top-final`) that runs through
`scripts/stage.sh`. A stage's key is a hash of:

- the keys of the stages it follows,
- the path and content of every input file it names (RTL, constraints,
  the flow configuration, the hook scripts it sources),
- its settings (the make variables passed to the flow for that stage).

The key is written to `build/keys/STAGE` once the stage succeeds. A stage
runs again only when its key changes or one of its outputs is missing, never
because of a file date. A checkout laid anew, whose files all carry new
dates, therefore reruns nothing whose content is unchanged, and an edit to a
hook script reruns its stage and every stage after it. `build/keys/times.log`
records each stage's finish time and wall time in seconds.

The flow's own scripts in `$FLOW_HOME` and the kit are not part of the keys.
After a tool or kit update, remove `build/keys` to rebuild everything.

Settings name some files by absolute path (`top-routed` the partition's GDS,
`beam-eco` its scan-enable script, the top's repair round its clock balance).
`stage.sh` takes the checkout's folder out of the settings text before it
hashes it, so a clone in any folder finds the same keys.
`STAGE_CHECK_ONLY=1 make TARGET` compares the keys only: a stage that is
not up to date is reported and fails, and nothing runs. Before the folder was taken out of the keys,
a fresh clone at another folder than the build's stopped at `beam-eco` that
way (release 1.1, `runs/rebuild.rst`). `make -o STAGE TARGET` takes STAGE and everything before it
as they are, which is how the last top stages of the clean rebuild were run
again in a second clone (`runs/rebuild.rst`).

## Thread counts

The flow's results repeat exactly only at a fixed thread count, so it is
pinned in each level's configuration: `NUM_CORES = 8` in
`flow/prs_beam/config.mk` and in `flow/prs_top/config.mk`. The repair stages
run inside the same flow and take the same count. Sign-off runs are
single-session tools and take their own defaults.

## Stage order and wall times

| Stage | Level | What it runs |
|---|---|---|
| `beam-synth` to `beam-routed` | partition | synthesis, floorplan, placement with scan stitching, tree, routing (antenna diodes at the signal inputs and at SRAM inputs on long nets first, antenna repair with a ratio margin after global routing), GDS |
| `beam-eco1`, `beam-eco` | partition | two repair rounds on the extraction, every signal net routed again, antenna repair with the ratio margin; the second sizes the scan-enable tree after its repair |
| `beam-final` | partition | targeted repair, only changed nets routed again; the hand-off |
| `top-beam-views` | top | the partition's abstract with each pin's antenna gate area and each input's diode diffusion area (outputs none), and one Liberty view a corner, from its hand-off |
| `top-synth` to `top-routed` | top | synthesis, floorplan with the supply grid and a clk corridor above each partition's clk pin, placement with the partition input drivers, tree with the partitions' pin drivers and its balance, routing (antenna diodes beside the top gates that partition outputs drive first, antenna repair with a ratio margin after global routing), GDS |
| `top-eco` | top | clock balance on the routed trunk (cells fitted to each gap, in the corridors), one repair round, every signal net and the trunk routed once |
| `top-patch` | top | targeted repair, only changed nets routed again |
| `top-final` | top | the trunk's tapered pin-access segments written again at the rule's width and same-net notches filled, nothing routed; the hand-off |

`make signoff` runs the partition's sign-off beside the top's flow, then the
top's sign-off, then every own check, four queues side by side (their logs in
`build/own_checks/`). The top's sign-off must start after the partition's
has ended: a partition run empties `build/signoff/prs_beam` when it starts,
and the top's run reads the partition's report there to take the
partition's GDS as signed off (LVS and levels), to leave the partition's
insides out of its DRC and to add the partition's power. With every stage
up to date, the two once started together in the `make signoff` of release
1.3: the top's LVS and levels checks failed, its power was 19.181 mW
without the partitions, and its DRC checked the partitions' insides with
the kit's extra rules, ending 12,268 s into the run. `signoff-top` now depends on
`signoff-beam`. The wall times of the clean rebuilds are recorded in
`runs/rebuild.rst`. Sign-off 1.6d runs six more DRC decks than the version
that signed off release 1.0, but a `--release` run of a design over 10,000
cells leaves these extra rules out: the partition's DRC took 4,384 s without
`--release` in run beam-12, and 855 s with it in run beam-14; the top's took
2,447 s in run top-11. The top counts under 10,000 cells (the partitions'
cells are not counted), so its `--release` run keeps the extra decks, on
the top's own shapes with the signed-off partition as a black box: its DRC
ended 998 s into the run in the final `make signoff` of release 1.3.

The clean rebuild at `ec5e836` (runs beam-14 and top-11) took 4 hours to the
top's final layout with trial runs beside it; its findings, and what the next
rebuild must see, are in `runs/rebuild.rst` (Release 1.1 rebuild, first try):

- The partition's pin diodes must sit on the port nets: the abstract's
  annotation now stops the views stage if a signal input other than `clk`
  has none.
- The patch round must leave no net open: `route_opens.tcl` extracts the
  round's wiring and routes any open net again; `scripts/spef_opens.py FILE`
  reads any extracted SPEF the same way. The extraction runs in a session
  of its own on a copy of the database: `extract_parasitics` rewrites every
  wire of the session that runs it without the router's minimum-area
  patches, so never extract in a session that writes a routed database
  afterwards.
- The patch round's router writes the trunk nets back without their taper
  marks, so a drop that the router tapered inside a partition's 0.4 um clk
  pin comes back at the rule's width; the widening stage moves such a drop,
  and any tapered drop whose widened form would leave the pin, onto the
  pin's centre line. A path that does not keep its spacing at
  full width is tried with its ends flush at the net's vias.
- The record check compares with `runs/signoff.csv`; after a change that
  moves the figures by more than 2%, renew the file with `--record` on the
  build that is signed off, with the routing check among the `--only`
  checks: wire length is a figure of the record, and only that check
  measures it (release 1.2 needed a second renewal for it).

## Landing checks

`make ci` (through `.ci/run` on a clean clone) runs the lock comparison,
the model tests, the case check, the reset crossing listing on `rtl/` and
on release 1.3's RTL (which must fail), both levels' function groups of sign-off
(design, bench, coverage, mutants), the partition to global placement with
the flow and floorplan checks, the partition's early sign-off, the
top's floorplan with its early sign-off, and `make fault-tests` (the bench
on the RTL of releases 1.2 and 1.4, on copies of `rtl/` with one line
changed and on `rtl/`, each fault's test alone). The steps run side by side, and
the summary gives each one's wall time. The landings of 2026-12-25 and
2026-12-26 took 737 s and 770 s on an otherwise idle machine; a dry run
beside a full flow took 1,628 s, and one beside both levels' sign-off
1,297 s (release 1.3). A dry run of release 1.4's CI beside the
partition's flow took 710 s.

`make signoff` starts the two levels side by side (`make -j2`). Each
stage's flow make runs with `-j1`, since the do- targets of one stage have
no order among them: without it, synthesis read its netlist before it was
written.
