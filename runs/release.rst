Release 1.6
===========

Release 1.6 adds the bench part ``run_reset`` to the ``reset_clk`` run and
changes no RTL or flow file. ``run_reset`` lets ``rst_n`` fall inside open
carrier runs at four points on every beam, then checks that idle beams
report nothing and that the first frames after the enable give one report
per run. It fails at all 16 reset points on a copy of the RTL whose
``beam_decision`` does not reset ``run_open``, and ``make fault-tests``
builds that copy and requires the failure (14 of 14 verdicts as
expected).

Both levels were built again in an empty build folder (runs beam-25 and
top-20, 8 threads a stage) and gave the layouts and figures of runs beam-24
and top-19. The final ``make signoff`` ran in a fresh clone of ``3c942b3``
laid at that build folder.

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` (run beam-25).
* ``SIGNOFF PASS prs_top: 31 passed`` with ``--release`` (run top-20);
  setup +0.128 ns, hold +0.062 ns, 106.08 mW, control mutants 17 of 20.
* Own checks: ``flat-sta``, ``check-layout``, ``tm2-spacing``,
  ``trunk-width``, ``scan-sim``, ``netlist-xcheck``, ``netlist-bist``,
  ``bist-fault``, ``fault-tests``, ``ir-em`` and ``antenna-strict`` (0
  gate shapes at both levels) pass. ``make signoff`` ended ``signoff: 13
  passed, 0 failed``.
* ``make handoff`` was not run on this build; the layouts are those of
  release 1.5.

Release 1.5
===========

Release 1.5 mends the APB access time and the clock trunk's width at pin
accesses, and lays the top out once on the partition's unchanged layout
(runs beam-24 and top-19, ``rebuild.rst``, Release 1.5):

* the APB request now falls at the completing edge, so an access takes at
  most 8 pclk cycles at 25 MHz, alone or right after another (release 1.4:
  9 right after another). The bench's ``apb_timing`` test counts every
  window and fails on release 1.4's RTL, which ``make fault-tests`` checks;
* the top's repair round routes the clock trunk alone and widens it before
  the other nets are routed, so no signal wire takes the room of a tapered
  pin access. ``make trunk-width`` passes and ``signoff/pending`` is empty.

The final ``make signoff`` ran in a fresh clone of ``d471c37`` laid at the
build folder of runs beam-24 and top-19, which it found up to date stage
by stage, 8 threads a stage.

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` (run beam-24).
* ``SIGNOFF PASS prs_top: 31 passed`` with ``--release`` (run top-19),
  DRC with the kit's extra rules and the signed-off partition as a black
  box, the record renewed on this build (``d471c37``).
* Own checks on that build: ``flat-sta`` (setup +0.141 ns func, +0.346 ns
  shift, hold +0.062 ns), ``check-layout``, ``tm2-spacing``,
  ``trunk-width``, ``antenna-strict`` (0 gate shapes at both levels),
  ``scan-sim``, ``netlist-xcheck``, ``netlist-bist``, ``bist-fault``,
  ``fault-tests`` and ``ir-em`` (VDD 0.833%, VSS 0.826% at 1.25 x peak,
  est.) pass. ``make signoff`` ended ``signoff: 13 passed, 0 failed``.
* ``make handoff`` read that build and both sign-offs (``handoff.rst``).

Release 1.4
===========

Release 1.4 mends two faults of release 1.3's top RTL and lays the top out
again on the partition's unchanged layout (runs beam-23 and top-18,
``rebuild.rst``, Release 1.4):

* an ``rst_n`` fall at the pclk edge that completes an APB access could
  end it while keeping it requested, so that the master's next access was
  never loaded and the old one's acknowledge completed it (``top_apb``);
* ``rst_n`` after a finished BIST run clears started and done at once, and
  the TAP could show running for one capture (``top_tap``).

Only ``apb_ready`` now samples ``rst_n``'s pclk synchronizer, and every
other effect of a completion follows it or precedes it, so that either
value it takes as ``rst_n`` falls ends the access once. The request rises
one pclk after the access registers load, so a ``preset_n`` at the loading
edge leaves no request over them. Running needs started at the
synchronizer's output as well as one stage later. ``make reset-crossings``
lists the top's reset-domain crossings against written reasons: one
crossing and one reset read by the access registers' gate, both listed.
On release 1.3's RTL it finds three more and fails, which CI also runs.
The bench's new sub-tests (``next_write``, ``next_read``, ``bist_reset``)
pass on release 1.3's RTL as well, since a simulation without delays
cannot show a flop that samples a change differently from its neighbours.

The final ``make signoff`` ran in a fresh clone of ``1c05db6`` laid at the
build folder of runs beam-23 and top-18, which it found up to date stage
by stage, 8 threads a stage.

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` (run beam-23).
* ``SIGNOFF PASS prs_top: 31 passed`` with ``--release`` (run top-18),
  DRC with the kit's extra rules and the signed-off partition as a black
  box, the record renewed on this build (``0ade38f``).
* Own checks on that build: ``flat-sta`` (shift setup +0.066 ns),
  ``check-layout``, ``tm2-spacing``, ``antenna-strict`` (0 gate shapes at
  both levels), ``scan-sim``, ``netlist-xcheck``, ``netlist-bist``,
  ``bist-fault``, ``fault-tests`` and ``ir-em`` (VDD 0.834%, VSS 0.827% at
  1.25 x peak, est.) pass. ``trunk-width`` fails with 3 segments at 0.2 um
  (``signoff/pending``, ``trunk_width``), so release 1.4 is not signed off
  as a whole. ``make signoff`` ended ``signoff: 12 passed, 1 failed``, the
  failure ``trunk-width``.
* ``make handoff`` read that build and both sign-offs (``handoff.rst``).

Release 1.3
===========

Release 1.3 mends five faults of release 1.2's RTL and lays both levels out
again with the same flow (runs beam-22 and top-17, ``rebuild.rst``,
Release 1.3):

* an APB access whose acknowledge was crossing to pclk when ``rst_n`` fell
  ended inside the reset and was lost;
* ``preset_n`` could change the APB access registers, and ``rst_n`` the
  BIST result, while the other clock could still take them;
* the BIST register read neither running nor done for one ``tck`` cycle at
  the end of a run;
* a carrier's frame sum wrapped past 2^32;
* the initialization sweep left plan entry 255 at 0.

Each fault but the second has a directed test in the bench (runs
``reset_access`` and ``bist_poll``) that fails on release 1.2 and passes on
the mended RTL (``make fault-tests``, 10 of 10 verdicts as expected). No
zero-delay simulation shows the second, so the crossing reasons in
``signoff/prs_top.toml`` state why it holds.

The final ``make signoff`` ran in a fresh clone of ``dec4a95`` laid at the
build folder of runs beam-22 and top-17, which it found up to date stage by
stage, 8 threads a stage.

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` (run beam-22).
* ``SIGNOFF PASS prs_top: 31 passed`` with ``--release`` (run top-17),
  DRC with the kit's extra rules (the top is under 10,000 cells) and the
  signed-off partition as a black box.
* Own checks on that build: ``flat-sta`` (shift setup +0.109 ns, so
  ``signoff/pending`` is empty), ``trunk-width``, ``check-layout``,
  ``tm2-spacing``, ``antenna-strict`` (0 gate shapes at both levels),
  ``scan-sim``, ``netlist-xcheck``, ``netlist-bist``, ``bist-fault``,
  ``fault-tests`` and ``ir-em`` (VDD 0.836%, VSS 0.829% at 1.25 x peak,
  est.) pass: 13 of 13 steps.
* ``make handoff`` read that build and both sign-offs (``handoff.rst``).

The ``make signoff`` runs of ``e03f00c`` and ``d2542af`` before it ran
both sign-offs at once, since every stage was up to date. The first was
stopped with the top's DRC running. In the second the top's run found no
partition report (the partition's run had emptied its folder), so it
failed LVS and levels, left the partitions' power out of its record
(19.181 mW against 106.59 mW) and checked the partitions' insides in DRC,
which it ended 12,268 s into the run. The top's sign-off now waits for the
partition's (``dec4a95``, ``rebuild.rst``, Release 1.3).

What changed in the flow
------------------------

* The targeted repair puts a ``buf_8`` beside the driver of every signal
  net still over its slew limit (``flow/common/eco_patch.tcl``). Run
  beam-21 failed electrical on such a net, which both repair rounds had
  left at 2.73 ns.
* The reports case runs every carrier of beam 0 against its own share and
  over-share weight, for the mutation check.
* ``make fault-tests`` joins CI and ``make signoff``.
* ``make signoff`` starts the top's sign-off only after the partition's.

No ECO script or metal change of release 1.2 lies outside the flow, so
none was kept aside for this release.

Release 1.2
===========

Release 1.2 brings the clock trunk to its full width into every partition
``clk`` pin. ``make trunk-width`` passes on run top-16 with every tapered
trunk segment widened, and the ``trunk_width`` row has left
``signoff/pending``. The one row there is now ``flat_sta``: flat timing in
shift mode misses the crossing bound by 0.150 ns.

The release is the release 1.2 rebuild, runs beam-20 and top-16
(``rebuild.rst``, Release 1.2). One ``make signoff`` ran in a fresh clone of
``72a3040`` with an empty build folder, 8 threads a stage. The clone was
brought to ``3acaa42``, ``b560df5`` and ``4815897`` before the stages those
commits change had started (the widening stage, and twice the top from its
tree step after the clock balance stopped), and no result of a stopped
stage was kept. The partition's layout is byte for byte run beam-18's.
``make flat-sta`` ran again by hand on that build after the flat session's
fix for partition ports in exceptions (``c464cbc``, ``rebuild.rst``).

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` inside that
  ``make signoff`` (run beam-20, the same figures as run beam-18).
* The top's sign-off inside it passed 30 checks and failed its record,
  since the top's figures had changed. The record was renewed on the
  build in two steps (``509bc12``, then the wire length, which the first
  ``--record`` run did not measure, ``8279784``), and the top's
  ``--release`` sign-off from a clone of ``8279784`` gave SIGNOFF PASS
  (run top-16).
* Own checks on that build: 9 of 10 pass, ``trunk-width`` and
  ``antenna-strict`` included. ``flat-sta`` finds shift setup -0.150 ns
  from ``scan_en`` into ``u_beam0``'s scan flops (``signoff/pending``,
  ``flat_sta``), so release 1.2 is not signed off as a whole.
* ``make handoff`` read that build and the top's second ``--release``
  sign-off (``handoff.rst``).

What changed in the flow
------------------------

* The top's floorplan blocks a corridor 10 um wide and eight rows high
  above each partition's ``clk`` pin to every other cell
  (``flow/prs_top/floorplan.tcl``, ``TOP_CLK_CORRIDOR_*``).
* The tree step puts a ``buf_8`` in front of each partition's ``clk`` pin,
  fixed in the corridor's first row with its output over the pin, and the
  clock balance puts its cells above it, one a row, fixed and centred on
  their pins, each cell's master chosen from ``buf_1`` to ``buf_8`` and two
  delay cells to fit the gap (``flow/prs_top/clock_balance.tcl``).
* The trunk widening moves every drop onto its pin's centre line whose
  widened form would leave the pin (``flow/prs_top/trunk_widen.tcl``).
* The reset pins' bound ends at the registers' asynchronous pins and the
  partitions' reset pins, so antenna diodes on the reset nets are no longer
  endpoints (``flow/prs_top/prs_top.sdc``).
* Stage keys no longer name the checkout's folder (``scripts/stage.sh``).
* ``make images`` writes a close picture of the trunk's drop onto
  ``u_beam1/clk`` (``runs/images/prs_top_clk_drop.png``).

The partition's pin plan is release 1.1's. Three free pin slots on each
side of its ``clk`` were hardened as run beam-19 and failed the
partition's own sign-off (``rebuild.rst``, Release 1.2), so they were taken
out again.

Release 1.1
===========

Release 1.1 has SIGNOFF PASS at both levels with ``--release``, and every
own check passes but one. ``make trunk-width`` finds 2 Metal2 pin-access
segments of the clock trunk at 0.2 um, so the trunk rule is not met at
those segments (``signoff/pending``, ``trunk_width``). The antennas, read
layer by layer, pass at both levels (``make antenna-strict``: 0 gate
shapes), and the ``antenna_strict`` row has left ``signoff/pending``.

The release is the third release 1.1 rebuild, runs beam-18 and top-14.
One ``make signoff`` in a fresh clone of ``fd84a1c`` with an empty build
folder built both levels from committed files and signed them off, 8
threads a stage (``rebuild.rst``, Release 1.1, third rebuild). The top's
final layout was written 1 hour 50 minutes after the start, and the whole
target took 2 hours 30 minutes. With ``--release``, sign-off 1.6d leaves
out the kit's extra DRC rules, and the partition's DRC took 329 s.

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` (run beam-18).
* ``SIGNOFF PASS prs_top: 31 passed`` with ``--release`` (run top-14), the
  record included.
* Own checks: 9 of 10 pass on that build (bist-fault, scan-sim,
  netlist-xcheck, netlist-bist, ir-em, tm2-spacing, flat-sta in func,
  shift and bist, antenna-strict, check-layout). ``trunk-width`` fails
  with 2 segments (``rebuild.rst``, Clock trunk width, attempt 5).
  ``make signoff`` ended ``signoff: 11 passed, 1 failed``, the failure
  ``trunk-width``.
* ``make handoff`` wrote the 40 hand-off views (``handoff.rst``).

The README's figures come from runs beam-18 and top-14. The records of
that run were committed after ``fd84a1c``, and none of them is an input of
a flow stage. A fresh clone of ``23bacaa``, laid in the folder where the
build ran and pointed at its build folder, finds all 19 stages up to date
(``STAGE_CHECK_ONLY=1``).

The second release 1.1 rebuild, the same ``make signoff`` at ``4b44751``
(runs beam-17 and top-13), gave the same figures with 3 trunk segments
left narrow, before the widening stage filled same-net notches
(``fd84a1c``). Its top sign-off failed the record alone on the count of
excepted endpoints, and the record was renewed on that build
(``cf06e92``).

The first release 1.1 rebuild, runs beam-16 and top-12, was one ``make
signoff`` from a fresh clone of ``fb411d4`` with an empty build folder,
brought to ``fc417fa`` before the stages that those commits change had
started, 8 threads a stage (``rebuild.rst``, Release 1.1 rebuild). With
trials running beside it, the top's final layout was written 4 hours 10
minutes after the start, and the whole target took about 6 hours.

* ``SIGNOFF PASS prs_beam: 30 passed`` with ``--release`` in that run.
* The top's sign-off in that run: 30 passed, the record failed (setup
  +0.244 ns against release 1.0's +0.068 ns). The record was renewed on
  that build (``bff3ed8``) and the top's sign-off with ``--release`` ran
  again on it: ``SIGNOFF PASS prs_top: 31 passed``.
* 9 of the 10 own checks passed on that build, ``trunk-width`` and
  ``flat-sta`` included. ``antenna-strict`` passed on the partition and
  failed on the top, with 6 gate shapes at 3 top gates behind
  ``u_beam3``'s ``scan_out`` outputs (``antenna.rst``). That build
  therefore had SIGNOFF PASS at both levels and was not signed off as a
  whole.
* ``make handoff`` read that build and the second top sign-off.

What changed in the flow
------------------------

* Every partition signal input has an antenna diode inside the partition,
  fixed in the row along the core's edge opposite its pin from the
  floorplan on (``flow/prs_beam/pin_diodes.tcl``). The diode is put back
  on the port's net before global routing, since the port buffering moves
  it behind the buffer (``flow/prs_beam/pin_diode_nets.tcl``). Every SRAM
  input on a net that spans over 100 um has one below its pin
  (``flow/prs_beam/input_diodes.tcl``).
* The partition's abstract carries each signal pin's antenna gate area,
  and each input the diffusion area of its diode
  (``flow/prs_top/beam_lef_antenna.py``). The views stage stops on a
  signal input other than ``clk`` without a diode. An output carries no
  diffusion area, because the top's antenna checker applies a pin's
  diffusion at every layer while the partition's driver joins the pin
  only through wiring above the pin's layer. With that area, the top's
  repair passed three top gates that the kit's deck, read layer by layer,
  found at Metal2 ratios of 334 to 423 (run top-12, ``antenna.rst``).
  Without it the top's repair protects them (runs top-13 and top-14, 0
  gate shapes).
* The top puts a diode beside each of its gates that a partition output
  drives (``flow/prs_top/boundary_diodes.tcl``).
* Both levels repair antennas with a ratio margin of 25%, applied to the
  rule, since the installed ``repair_antennas`` ignores ``-ratio_margin``
  (``flow/common/antenna_margin.tcl``).
* After its second repair round's own repair, the partition sizes its
  scan-enable tree until ``scan_en`` reaches every scan flop and clock
  gate within 2.2 ns of the pin (``flow/prs_beam/scan_enable.tcl``).
* The patch round extracts its wiring in a session of its own and routes
  any open net again (``flow/common/route_opens.tcl``,
  ``scripts/spef_opens.py``). The patch rounds of runs top-13 and top-14
  found five trunk nets open and left none.
* The trunk widening moves a drop that the patch round wrote back at full
  width onto its partition pin's centre, and ends a segment flush at its
  vias where the full end would come too close to another net
  (``flow/prs_top/trunk_widen.tcl``). It now also fills a notch that
  widened legs of one trunk net leave between them, where the fill keeps
  its spacing to every other net (``TRUNK_FILL_NOTCHES``). Run top-14
  widened 18 of 23 tapered segments (run top-13, before the fill, 14; run
  top-12, 13 of 13).
* ``make signoff`` runs the own checks side by side.

Open and noticed
----------------

None of these is a sign-off item.

* The partition's port skew rose from 0.322 ns (release 1.0) to 0.430 ns,
  and sign-off passes it.
* The partition's scan-enable tree ends 0.031 ns over the flow's own
  2.2 ns sizing bound. Flat timing in shift meets the specification's
  bound with 0.062 ns to spare (run top-12: 0.200 ns).
* The top's excepted endpoints, under the same constraints, number 6,044
  in runs top-11 (trial 2), top-13 and top-14 and 6,052 in runs top-9 and
  top-12, and its timed endpoints 18,043 against 18,047. Which endpoints
  differ was not read.
* ``beam-eco`` and ``top-routed`` name the checkout's folder in their
  settings, so their keys depend on where a clone lies (``DEVELOPERS.md``).
* The patch round's router drops the taper marks of the trunk nets that it
  writes back. The widening stage corrects the drops that this puts over a
  partition's obstruction, and sign-off's routing and DRC pass.

Release 1.0
===========

Release 1.0 is the release rebuild of runs beam-11 and top-9: one
uninterrupted ``make signoff`` from a fresh clone of ``a37bdf1`` with an
empty build folder, 8 threads a stage, 5 hours 14 minutes from the start
to the last own check (``rebuild.rst``, The release rebuild). It ran both
levels' sign-off with the release bars.

Release 1.0 has SIGNOFF PASS at both levels and is not signed off as a
whole, because two of the project's own checks fail on that run:

* ``make antenna-strict`` (pending row ``antenna_strict``): 76 gate shapes
  over the kit's ratio of 200 in the top's frame, up to 1,808 on Metal3 at
  partition input gates, and 4 in the partition alone, the two SRAM input
  gates at a cumulative 204 and 227 (``antenna.rst``).
* ``make trunk-width`` (pending row ``trunk_width``): one 0.42 um Metal2
  pin access of ``clknet_leaf_8_clk`` into ``delaybuf_72_clk`` at 0.2 um,
  after three attempts.

Flat timing in shift mode, a check added after release 1.0, gives
-1.018 ns on that build from ``scan_en`` into the partitions' scan flops
(``own_checks.rst``, Flat timing in shift mode).

Its final DEF, netlists and partition views are equal byte for byte to
those of runs beam-10 final and top-8 final, and its GDS files are equal
but for their dates: that chain first gave release 1.0,

* The partition's stages, its views for the top and the top's stages up
  to the repair round ran in a fresh clone of ``b3d5d9a`` with an empty
  build folder (``make signoff``, 8 threads a stage).
* The top's targeted round and trunk widening ran again, after the fixes
  of ``rebuild.rst``, in a second clone on a copy of that build folder
  (``make -o top-eco top-final`` at ``5fa3f4d``, then ``make -o top-patch
  top-final`` at ``29cb7d2``).

The sign-off lines below are those of that first chain at ``29cb7d2``; the
rebuild's own lines, with its DRC times (909 s and 2,578 s), are in
``rebuild.rst``. Both ended SIGNOFF PASS at both levels.

Sign-off with the release bars
------------------------------

Both levels were signed off with ``signoff run --release`` at ``29cb7d2``,
from a clone beside the locked limits, on that build:

``prs_beam`` (``signoff run signoff/prs_beam.toml --release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1069 s
    PASS  slack        63 of 63 items passed, 1223 s
    PASS  clocks       15 of 15 items passed, 1463 s
    PASS  lvs          11 of 11 items passed, 1500 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prs_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

``prs_top`` (``signoff run signoff/prs_top.toml --release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        60 of 60 items passed, 240 s
    PASS  clocks       33 of 33 items passed, 550 s
    PASS  lvs          11 of 11 items passed, 1484 s
    PASS  routing      6 of 6 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 3382 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run at ``b3d5d9a``, on the same databases, ended
the same way. Its record figures were written by a run of the figure
checks with ``--record``, as were the top's (``runs/signoff.csv``), since a
release run compares with the record and cannot write it.

.. list-table:: Main figures (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - ``prs_beam``
     - ``prs_top``
   * - setup slack, slow (ns)
     - +0.075
     - +0.068
   * - hold slack, fast (ns)
     - +0.077
     - +0.065
   * - cell area (um2)
     - 533,758
     - 182,781
   * - wire (m)
     - 1.770
     - 1.516
   * - power, peak workload (mW, est.)
     - 21.89
     - 106.75 with the partitions
   * - timed endpoints
     - 46,296
     - 18,047

Own checks
----------

On the first chain's build at ``29cb7d2``, and the same on the release
rebuild at ``a37bdf1`` (``make`` targets):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bist-fault``
     - pass: the bench's write-enable test fails on the RTL with the fault
       and passes without it
   * - ``scan-sim``
     - pass: 8 partition chains of 614 or 615 flops, 14 top chains of 79
       to 2,460 flops, 7,384 shift cycles at 40 ns
   * - ``netlist-xcheck``
     - pass: no control output unknown after reset, at either level
   * - ``netlist-bist``
     - pass: all 14 SRAMs pass; a stuck array bit in beam 2's mask SRAM
       and a write enable held at 1 in it and in the plan SRAM each fail
       that SRAM alone
   * - ``ir-em``
     - pass: both levels added at 1.25 x, VDD 0.941% and VSS 0.842% of the
       supply; every supply wire and via under 50% of the LEF's limit, the
       highest at 73% of that bar (top VSS, Metal1)
   * - ``tm2-spacing``
     - pass: closest wide TopMetal2 runs 5.000 um apart
   * - ``flat-sta``
     - pass: setup +0.068 ns, hold +0.176 ns at slow and +0.065 ns at fast,
       func and bist; each port counted from the top's own reference
       register (``REFERENCE func slow clk u_cfg.cfg_wdata[7]$_DFF_PN0_/CLK``)
   * - ``trunk-width``
     - fail: 1 Metal2 segment of 0.42 um at 0.2 um on
       ``clknet_leaf_8_clk`` (``signoff/pending``)
   * - ``check-layout``
     - pass: partition at 52.1%, channels 39.84 um, pins, orientations and
       layers as specified
   * - ``antenna-strict`` (written after ``a37bdf1``, run on its build)
     - fail: 4 gate shapes in the partition (2 SRAM input gates), 76 in the
       top's frame (27 partition input gates up to a ratio of 1,808, 9 top
       gates up to 323); ``signoff/pending``, ``antenna.rst``

The hand-off views of this build (``make handoff``) are described in
``handoff.rst``.
