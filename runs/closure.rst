Closure of both levels
======================

This record covers the second pass over both levels: the top laid out on
the routed partition's views (run top-6), the fixes that its sign-off and
the partition's called for, the partition rebuilt with them (run beam-9),
the post-route repair stage on both levels, and the top rebuilt and repaired
on the repaired partition's views (run top-7).

Top on the routed partition (run top-6)
---------------------------------------

Run top-6 laid the top out again on the abstract and Liberty views of the
routed partition of run beam-8, with the grid script's north taps on each
bus's highest TopMetal2 piece. ``signoff run`` with the groups parasitics,
slack, clocks, electrical, macros and structure gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-5
     - Run top-6
   * - macros
     - ``lef/prs_beam`` differs (tree-stage abstract)
     - pass
   * - setup, func, slow
     - -0.083 ns
     - -0.537 ns, 18 endpoints, ``u_mbist.bist_ren`` into the partitions
   * - output hold
     - -0.216 ns on 77 spine outputs
     - -0.072 ns on 2 outputs (``scan_out[5]``, fast)
   * - hold, fast
     - -0.017 ns
     - -0.009 ns, 1 endpoint
   * - setup, shift, slow
     - -4.79 ns
     - -6.35 ns, 165 endpoints, ``scan_en`` into the tck registers
   * - clocks
     - pass
     - pass (port skew 0.472 ns, clock slew 75.5 ps)
   * - electrical
     - 24 drivers over 300 fF, a fanout of 16 in the tck tree
     - 33 drivers over 300 fF, the same fanout of 16

The shift-mode path shows the cause plainly::

    clock network to u_event_log.g_drops[3].count[0]/CLK     4.0961
    input external delay                          2.0000    6.0961
    hold5787/X (sg13g2_dlygate4sd3_1)             0.6345    6.7448
    input519/X (sg13g2_buf_1)                     0.5175    7.2623
    ... 8 more sg13g2_buf_1 ...                             13.4253
    u_tap.dr_shift[30]/SCE                                  13.4253
    max_delay                                               7.5000
    slack (VIOLATED)                                        -6.3488

``scan_en`` was timed from the clk tree's mean arrival, 4.1 ns after the
edge, and its paths into the tck and pclk registers, 2 mm away beside the
JTAG pins, then took the crossing bound of 7.5 ns: under 1 ns was left for
the wire, against about 0.7 ns for a buffered 2 mm run and the hold delay
cell at the port. The flow had given these paths five clk cycles and built
the tree from ``sg13g2_buf_1``.

The top's constraints now time ``scan_en`` from the tck tree's mean arrival
(0.83 ns at slow). Its paths into the clk registers and the partitions then
take the crossing bound, with about 4 ns for the tree, and the flow times
them so. ``sdc``, ``constrained``, ``exceptions`` and ``crossings`` pass with
the change on run top-6 (``signoff run --only`` with those groups). The
partition's ``scan_en`` pin then showed the next limit: its view asked for
3.85 ns of setup, since the partition's own flow had given ``scan_en`` the
whole period and built a slow tree::

    Startpoint: scan_en (input port clocked by tck)
    Endpoint: u_beam3 (rising edge-triggered flip-flop clocked by clk)
    ...
    u_beam3/scan_en (prs_beam)                    0.2202    7.3267
    max_delay                                               7.5000
    library setup time                           -3.8502    3.6498
    slack (VIOLATED)                                        -3.6769

The partition's constraints now give ``scan_en`` an input delay of 3.0 ns
from its mean clock arrival, so its tree leaves about 2.5 ns to the top's.
Sign-off holds ``scan_en`` by case analysis in every partition mode, so
the partition's own sign-off is unchanged by it.

Estimates against sign-off's extraction
---------------------------------------

Sign-off extracts each corner with the kit's rules and reads the slow
corner's SPEF with a capacitance unit of 1.12 pF and the fast corner's with
0.88 pF. The flow's estimates and its final report used the nominal
capacitance at both, which is the gap between the flow's last slack on run
beam-8 (-0.52 ns) and sign-off's (-0.91 ns). ``flow/common/layer_rc.tcl``
now scales the platform's layer capacitances by the same factors for the
slow and fast corners at both levels, the partition's timing views read the
routed SPEF with the same units, and the post-route repair reads its own
extraction so.

Partition rebuilt (run beam-9)
------------------------------

Run beam-9 rebuilt the partition from synthesis with the scaled estimates
and the new ``scan_en`` budget. With 10% reserves above Metal3, global
routing kept an overflow of 3 (Metal4 2, Metal5 1) at the mask SRAM's east
end, and the incremental global route after repair stopped on it::

    [ERROR GRT-0116] Global routing finished with congestion.

With 5% reserves above Metal3 (``flow/common/route_reserves.tcl``, shared
by both levels and the repair stage) the overflow was 0. The rest of the run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold
     - Notes
   * - tree built, estimates at sign-off's capacitance
     - +0.000
     - +0.080 margin met, 318 delay cells
     - clock latency 2.33 ns to the registers, 0.40 ns to the SRAMs
   * - global route, after repair
     - +0.000
     - +0.081, 64 delay cells
     - overflow 0, 2.38 m of wire (run beam-8: 2.21 m)
   * - detailed route
     - -0.30 (flow's extraction, nominal capacitance)
     - not read
     - 0 violations, 778,387 um2 at 52%

Post-route repair
-----------------

``flow/common/eco_repair.tcl`` runs on each level's routed ``6_final.odb``
as a variant of its own (``base_eco``), whose ``6_final`` is the hand-off.
It extracts the layout with the kit's rules at sign-off's capacitance units,
then:

- buffers each group of clock sinks whose slew at the slow corner is over
  0.16 ns beside the group, since the clock nets that run from one SRAM
  channel to the next are routed round the SRAM rows' ends (1.8 mm of wire
  for 200 um on one BIST collar net of run beam-8, 0.64 ns of slew);
- splits every clock net with more than 8 sinks into groups of at most 8
  behind buffers of their own;
- runs ``repair_design``, then puts a buffer beside the driver of each net
  on a failing path whose driver slew is over 0.6 ns: on run beam-8 the
  resizer's own rebuffering gave up on these (``RSZ-0075 makeBufferedNet
  failed``), which left the ``avg_b_din`` paths at -0.68 ns;
- runs ``repair_timing`` for setup and hold, legalizes only new, resized
  and reconnected cells, routes every signal net again from the incremental
  global routes, repairs antennas, and fills.

Three trials on run beam-8 found the stage's own faults, each fixed in the
script: the resizer's buffer insertion crashed in the placer until its grid
was built (``Opendp::pointOffMacro``, signal 8); pin swaps left wires ending
at the old pins (``DRT-1010 Unsupported non-orthogonal wire``); and with the
unchanged wires kept, the router read 313,836 violations after its first
pass, so every signal net is now routed again. The stage extracts the
layout before it repairs, and a database written after extraction was later
found to lack the router's minimum-area patches (see below), which may be
what the kept wires lacked too. That was not tried: with the extraction
read from a copy, only the changed nets would need routing again.

Repair of run beam-9 (rounds 1 and 2)
-------------------------------------

Each round's figures, the stage's own (its extraction at sign-off's units)
and sign-off's:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair
     - After repair (estimates)
     - After routing again
     - Added cells
     - Sign-off
   * - 1 (setup margin 0.05 ns)
     - setup -0.677 ns, TNS -14.4 ns; hold -0.036 ns
     - setup +0.018 ns; 19 clock buffers, 15 driver buffers, 52 delay
       cells
     - setup -0.133 ns; hold -0.016 ns; 3 SRAM pin slews and 6 SRAM
       output loads over
     - 402 new, resized or reconnected
     - setup -0.160 ns on 8 endpoints (``rpt_ready`` into a clock
       gate's enable); hold +0.002 ns; clocks pass; 2 slews and 6 loads
       over, all at SRAM pins
   * - 2 (setup margin 0.2 ns, design margins 30%)
     - setup -0.262 ns; hold +0.013 ns
     - setup +0.145 ns; 11 driver buffers, 13 delay cells
     - setup -0.041 ns; hold +0.076 ns; ``B_BIST_BM[13]`` and
       ``B_BM[13]`` of the mask SRAM and ``B_DIN[10]`` over their slew
       limit
     - 174
     - see below

Routing every net again moves slack by up to 0.15 ns either way, which is
why the second round exists. A hold margin of 0.15 ns in the second round
took 973 delay cells (5.3% of the area, which would break the 53% ceiling
of ``make check-layout``), so that trial was stopped and the round kept the
flow's 0.08 ns. The first round was made while the stage still estimated
changed nets from the global routes; the second stopped on that
(``RSZ-0074 Failed to build tree from global routes``), and the stage now
estimates them from their placement, as a clean ``make`` runs both rounds.

Top repaired (run top-7)
------------------------

Run top-7 rebuilt the top with ``scan_en`` timed from tck, the scaled
estimates and the 5% reserves, on the views of run beam-8 (run beam-9's were
not yet routed), with 0 router violations. Global routing's repair left
-0.29 ns on ``u_beam3/scan_en``, whose view then still asked for beam-8's
3.85 ns of setup. The repair stage then ran once on it with the second
round's settings, on the views of run beam-9's second round: setup -1.150
ns and hold -0.038 ns before, -0.008 ns and +0.055 ns after, 4 clock buffers
(the tck root's fanout of 16 and an event log capture branch each split in
two), 343 new, resized or reconnected cells, and 0 router violations.

Sign-off of runs beam-9 and top-7
---------------------------------

``signoff run`` with every group, on the partition after its second repair
round and on the repaired top:

.. list-table::
   :header-rows: 1

   * - Check
     - prs_beam (run beam-9)
     - prs_top (run top-7)
   * - lock, design, size, structure, placement, crossings, antenna, equiv,
       bench, grid, parasitics, corners, coverage, exceptions, constrained,
       sdc, gatesim, power, ir, rtl, mutants
     - pass
     - pass
   * - routing
     - pass, after the fix to the repair stage's write order
     - every item passes; the check fails only on the pending row for run
       top-5's tap short, which the run read at its start
   * - lvs
     - pass
     - the partition must be signed off first (listed)
   * - macros
     - pass
     - the abstract the layout was made with differs from the final one
       by 0.48 um of obstruction at two edges (listed)
   * - slack
     - every item passes; the check fails only on the pending row of run
       beam-8, which the run read at its start
     - setup -0.008 ns on 2 endpoints (listed); shift, hold and output
       hold pass
   * - clocks
     - port skew 0.502 ns against 0.5 ns (listed); clock slew passes
     - pass
   * - electrical
     - 3 SRAM pin slews and 1 SRAM output load (listed)
     - 3 drivers at 647 to 649 fF against 600 fF (listed)
   * - drc
     - pass (862 rules, 4,611 s; density not checked)
     - not finished after 85 minutes when this was written (run top-6:
       pass, 2,122 s)

The partition's run ended SIGNOFF FAIL with 26 checks passed, ``clocks``
and ``electrical`` open, and ``slack`` and ``record`` failed: ``record``
compared the new setup slack (+0.050 ns) with run beam-8's recorded figure,
and ``runs/signoff.csv`` has since been renewed with ``--only
parasitics,slack --record`` (setup +0.050 ns, hold +0.076 ns).

Sign-off reads the pending list when it starts. Both runs had rows that
this pass closed while they ran (partition slack, top routing), and so
failed those checks on the rows alone. The list now holds only what fails,
and the top's unfinished DRC. A run on the same layouts with it is the next
step. It was not made in this pass.

The repair stage's first complete second round gave a partition whose
``routing`` check found 9,692 minimum-area violations (Metal2 8,514, Metal3
883, Metal4 295) and 9 Metal2 spacing violations, although the router had
reported 0. The stage wrote its database after its final extraction. That
sign-off was stopped, the stage now writes the database first, and the
second round was run again: the same routing then passes.

Targeted repair (partition round 3, top round 2)
------------------------------------------------

The sign-off of runs beam-9 and top-7 left a short list of misses, each at
a few places. ``flow/common/eco_patch.tcl`` edits only those places on the
routed database and routes again only the nets whose pins changed. It reads
the parasitics that the source stage extracted and wrote, not an extraction
of its own, and the kept wires then needed no repair: the partition's first
router pass read 62 violations (0 after five passes), against 313,836 when
the repair stage of run beam-8 kept the wires of a database it had
extracted.

The partition's misses and their causes, from the stage's extraction of
round 2:

- ``u_mask_ram`` ``B_BIST_BM[13]`` and ``B_BM[13]`` are tied high by tie
  cells on the SRAM row's far side, at (253, 1128) and (220, 1118) for pins
  at y = 970, so each net runs round the row's end (0.33 pF; 0.628 ns of
  slew at slow, 0.497 ns against 0.38 ns at fast). ``B_DIN[10]`` has the
  same detour from a ``buf_8`` at (420, 1124). Each now has a tie cell or a
  ``buf_4`` of its own 12 um out from the pin's edge, past the SRAM's halo.
- ``u_weight_ram`` ``B_DOUT[3]`` drives 180 um of wire (66 fF against
  64 fF). A ``buf_4`` beside the pin now drives it. The read path through
  it had 2.17 ns of slack.
- Port skew: round 2's fanout split put five buffers under
  ``clkbuf_5_30_0_clk_regs``, so leaves 128 to 130 sat one stage late
  (2.722 ns against a mean of 2.18 ns over the port registers, stage's
  extraction). Two of the five are bypassed, which takes those leaves back
  onto the net at a fanout of 7, and their registers now arrive at 2.54 to
  2.55 ns. The next group, behind ``clkbuf_5_23_0_clk_regs`` on a 0.26 pF
  net, was 7 ps short of the limit; a ``buf_16`` there took 14 ps off it.
- ``repair_timing`` with margins of 0.02 ns (setup) and 0.05 ns (hold)
  resized one cell.

The top's misses were three buffers at 604 to 649 fF, each with two loads
of which the farther is a partition pin on the north edge, and setup -0.008 ns on two telemetry endpoints. The
stage gives each such driver's farther load a ``buf_8`` of its own, and
``repair_timing`` with 0.05 ns margins resized two cells and swapped one
cell's pins. ``repair_design`` was tried first. It also split two nets that
count antenna diodes over the fanout limit of 8, which sign-off does not
count, and its buffer on ``rst_n`` left -0.88 ns there, so the stage now
handles loads itself. The top also takes the final partition's abstract in
place of run beam-8's: the new LEF is read as a library of its own, the four
instances swap to it, and the old library is removed. A first trial read
the top from its DEF over the new LEF instead. Its router started at 352
violations and ended, after 64 passes, at 53 shorts and spacing
violations on Metal2, Metal3 and Metal5 in the north strip, between nets
that the stage had not touched, so that trial was stopped.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (stage's figures)
     - Edits
     - Nets routed again
     - Router passes
     - After (stage's figures)
   * - prs_beam
     - setup -0.041 ns, hold +0.076 ns; 3 SRAM pin slews, 1 SRAM output
       load
     - 2 tie cells, 2 buffers, 2 clock buffers bypassed, 1 clock buffer
       resized, 1 cell resized
     - 11
     - 62, 9, 10, 1, 1, 0; one antenna repair, 0
     - setup +0.116 ns, hold +0.058 ns (sign-off's figures); no slew,
       load or fanout violation
   * - prs_top
     - setup -0.008 ns, TNS -0.011 ns, hold +0.052 ns; 3 loads over
       (647, 647 and 604 fF)
     - 3 buffers, 2 cells resized, 1 pin swap
     - 17
     - 419, 25, 24, 0; antenna repairs, 0
     - setup +0.101 ns, hold +0.051 ns; no load over; fanout over 8 only
       where antenna diodes count

The partition's round ran with the stage before three later changes, none
of which acts on it: the abstract swap, the load splitting (its only load
over the limit was an SRAM pin, which the SRAM section handles), and the
process corner declared at the start, since declared just before the last
extraction it stopped the stage's closing report (``STA-0161``) after the
database and SPEF had been written.

Top trunk routed again
----------------------

Sign-off of the top after its second round found one open net::

    fail opens: 1 opens: clknet_leaf_9_clk is in 2 pieces, the smallest with delaybuf_53_clk/A (1452.72, 1377.81)

and the parasitics check found the same net partly extracted. The round's
router passes had redrawn parts of the clock trunk, whose nets carry the
double-width rule, and dropped the Metal2 piece between (1457.28, 1374.24)
and (1457.28, 1376.34). ``flow/common/eco_reroute.tcl`` routes named nets
again from their global routes. With ``clknet_leaf_9_clk`` alone, the router
started at 25 violations, ended at 0, and left ``delaynet_21_clk`` open the
same way. With all 18 trunk nets destroyed and routed in one pass, it
started at 58 violations, ended at 0, and the parasitics check finds every
net whole. The trunk's pin-access stubs are now tapered to the default
width again (15 of them, see the pending list), as the first full routing
left them.

Sign-off of the final layouts
-----------------------------

``signoff run`` with every group, on the partition after its third round
and on the top after its trunk was routed again (the top's run with
``--record``, since ``runs/signoff.csv`` held no figures of the top yet):

.. list-table::
   :header-rows: 1

   * - Check
     - prs_beam (run beam-9, round 3)
     - prs_top (run top-7, trunk routed again)
   * - verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF OPEN, 29 passed, ``ir`` open
   * - slack
     - setup +0.116 ns, hold +0.058 ns
     - setup +0.093 ns, hold +0.038 ns
   * - clocks
     - port skew 0.483 ns (limit 0.5), clock slew 95 ps at typical
     - port skew 0.170 ns, clock slew 103 ps at typical
   * - electrical
     - pass (was 3 SRAM pin slews and 1 load)
     - pass (was 3 loads)
   * - drc
     - pass, 4,282 s (density not checked)
     - pass, 1,806 s, partition and SRAMs as black boxes (density not
       checked)
   * - lvs, routing, macros, levels
     - pass (levels not applicable)
     - pass; LVS and DRC take the partition as signed off by its run
   * - ir
     - 0.096% (VSS) at 1.0 x peak
     - VSS 0.985% against the top's share of 0.9% (listed); VDD passes
   * - power
     - 20.9 mW
     - 103.2 mW, each partition counted with its own run's 20.9 mW

With the partition signed off, the top counts each copy with that run's
power, where it counted none before, and its VSS drop rose over its share.
The worst point is in the north strip between beams 1 and 2. Both levels
together stay within the specification's 2% at 1.25 x peak (``make
ir-em``: VDD 0.789%, VSS 1.349%), but electromigration at 1.25 x now fails
at the top's west VSS tap (8.39 mA/um against 8.0) and on one Metal1 rail
piece. They were first put down to too little supply metal at the top;
the next section finds the cause in the north VSS taps and removes it.

The project's own checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - pass, 8 partition chains and 14 top chains
   * - ``make netlist-xcheck``
     - pass at both levels
   * - ``make netlist-bist``
     - all 14 SRAMs pass; the planted fault in beam 2's mask SRAM fails
       that SRAM alone
   * - ``make tm2-spacing``
     - pass, closest wide parallel run 5.000 um
   * - ``make check-layout``
     - pass: partition at 52.0%, channels 39.84 um, macros R0, pins placed
   * - ``make trunk-width``
     - fail: 15 Metal2 pin-access tapers at 0.2 um (listed)
   * - ``make flat-sta``
     - fail: setup -0.130 ns at slow, hold -0.229 ns at slow and -0.258 ns
       at fast (listed)
   * - ``make ir-em``
     - IR passes over both levels; EM fails at two places of the top's VSS
       (listed)

``make ir-em`` first stopped on the top's report, since it accepted an
``ir`` check only as passed or failed. It now also reads an open one, which
ran and missed its limit with the miss listed: its figures are the same.

Note that the partition's third round and the top's two last stages ran
at 4 threads, while the configuration sets 8, and that the third round
names two clock buffers of round 2's result. A clean ``make`` runs every
stage at 8 threads; where its round 2 gives other names, the third round
stops with ``FLW-0951`` rather than passing over them. A clean rebuild to
GDS was not made in this pass.

North supply taps at the edge (run top-7 taps)
----------------------------------------------

The top's own VSS drop was 0.985% against its 0.9% share. Sign-off's
current file showed why: the three north VSS taps carried no current at
all (under 0.11 mA in each channel's TopMetal1 bus at y 1660), while the
west tap carried 40.3 mA and the east tap 22.6 mA of VSS; the north VDD
taps carried 5 to 6.6 mA each. The grid script (``pdn.tcl``) ends each
channel's VSS bus under the topmost VDD strap (y 1692.78 to 1698.78), so
each north VSS tap had been drawn on the bus's last TopMetal2 piece, 15 x
2 um at y 1687.78 to 1689.78, 11.2 um inside the die and not on its north
edge as the specification's floorplan has it. Sign-off's analysis feeds a
net at the nodes inside its pin shapes, and no node fell inside those
three, so VSS was fed from the east and west taps alone.

A metal-only stage (``flow/prs_top/north_taps.tcl``, ``make top-final``,
variant ``base_eco4``) on the routed top:

- cuts the topmost VDD strap 3 um either side of each channel's VSS bus, as
  the buses are cut for the other rail's straps elsewhere (no VDD via stood
  in the cuts; the stage stops if one does);
- runs the VSS bus's TopMetal2 from its last piece to the north edge over
  its TopMetal1 bus, and joins the two there (one 5 x 7 TopVia2 array a
  tap, 3 in all, counted by the stage);
- moves each north VSS tap to the top 10 um of the bus at the edge, 15 x
  10 um, beside the north VDD taps.

No cell moved and no signal wire changed; in run top-7's final DEF no
signal wire lay on TopMetal1 or TopMetal2 within 40 um of the three buses'
north ends. The stage, its report and GDS took about 8 minutes at 4
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run top-7 trunk)
     - After (run top-7 taps)
   * - sign-off ``ir``, VSS at 1.0 x peak
     - 0.985%, 11.8 mV at ``clkbuf_4_0__f_clk_regs`` (open)
     - 0.541%, 6.5 mV at ``u_beam1`` (pass)
   * - sign-off ``ir``, VDD at 1.0 x peak
     - 0.546%, 6.55 mV
     - 0.567%, 6.8 mV (the cut VDD strap)
   * - ``make ir-em``, both levels at 1.25 x
     - VDD 0.789%, VSS 1.349%
     - VDD 0.815%, VSS 0.797%
   * - ``make ir-em``, electromigration at 1.25 x
     - VSS over at the west tap (8.39 mA/um against 8.0) and one Metal1
       rail piece (0.556 against 0.5 mA/um)
     - pass on every wire and via of both rails; the highest load is 63%
       of the bar, on a Metal1 rail of the top's VSS (0.315 against
       0.5 mA/um); on TopMetal2, 57% at the east VDD tap (4.58 against
       8.0 mA/um)
   * - sign-off verdict of ``prs_top``
     - SIGNOFF OPEN, ``ir`` open
     - SIGNOFF PASS, 30 checks passed

``signoff run signoff/prs_top.toml --record`` on the new layout passed
every check: setup +0.093 ns and hold +0.038 ns as before, DRC clean in
2,222 s (862 rules; partition and SRAM as black boxes; density not
checked), LVS clean (941 s), routing clean (2,000 s), clocks with port skew
0.170 ns, 103.2 mW. The recorded figures in ``runs/signoff.csv`` did not
change. Figures rest on the SRAMs' Liberty power and timing, and are
estimates to that extent.

The next full pass should draw the north VSS taps at the edge in
``pdn.tcl`` itself; this stage leaves the floorplan script as it was so that
``make`` rebuilds the signed layout's chain of stages. Two more stages
followed on the top (next section), and the figures of the top's hand-off
are those of run top-7 final.

The project's own checks on this layout (the partition's as before):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``, ``make netlist-xcheck``, ``make netlist-bist``
     - pass; the planted fault in beam 2's mask SRAM fails that SRAM alone
   * - ``make check-layout``
     - pass
   * - ``make tm2-spacing``
     - pass, closest wide parallel run 5.000 um (144 places)
   * - ``make ir-em``
     - pass: IR VDD 0.815%, VSS 0.797% at 1.25 x over both levels; EM on
       every supply wire and via
   * - ``make trunk-width``
     - fail: the same 15 Metal2 pin-access tapers at 0.2 um (listed). The
       installed OpenROAD tapers every non-default-rule net to the minimum
       width at its pins by a compile-time setting of its detailed router;
       a per-net switch (``set_routing_disable_auto_taper``) came in later
       releases and is not in this build.
   * - ``make flat-sta``
     - fail, unchanged by the stage: setup -0.130 ns at slow (TNS -0.489),
       hold -0.229 ns at slow and -0.258 ns at fast (TNS -5.470), in func
       and bist (listed)

BIST data driver and flat timing (run top-7 bist)
-------------------------------------------------

Flat timing read a partition path at -0.064 ns that the partition signs off
at +0.116 ns, with the same wires. The cause was the check itself: it read
the kit's own standard-cell Liberty (revision 0.1.4), while the flow and
sign-off read the flow platform's (revision 0.1.3), and the cells on that
path were 2 to 4% slower in the later one. With the platform's Liberty
(``own_checks.rst``) flat timing on runs beam-9 and top-7 taps read:

- setup -0.045 ns at slow, one endpoint: ``u_mbist.bist_data`` into beam 0's
  BIST collar (``ram_bist_data[1]``), which the partition's Liberty view
  passes at the top;
- hold -0.131 ns at slow and -0.202 ns at fast, from the ``tlm_ready`` and
  ``scan_in`` ports into top registers, whose input budgets count from the
  mean clk arrival, which a flat run takes over the partitions' registers
  too.

The setup path runs through ``place4872``, a ``sg13g2_buf_2`` that drives the
0.54 pF net to the four partitions' ``bist_data`` pins (1.45 ns of delay at
slow). The same flat session with the cell replaced in the timer gave, for
the worst setup endpoint of the whole design and for hold through the cell:

.. list-table::
   :header-rows: 1

   * - ``place4872``
     - Setup through it (slow)
     - Worst setup, flat (slow)
     - Hold through it (fast)
   * - ``sg13g2_buf_2`` (as routed)
     - -0.045 ns
     - -0.045 ns
     - not read
   * - ``sg13g2_buf_4``
     - +0.621 ns
     - +0.016 ns
     - +1.240 ns
   * - ``sg13g2_buf_8``
     - +1.047 ns
     - +0.003 ns
     - +1.184 ns
   * - ``sg13g2_buf_16``
     - +1.194 ns
     - -0.020 ns
     - +1.165 ns

A larger cell loads ``u_mbist.bist_data``'s other paths more, so
``sg13g2_buf_4`` was taken. The targeted repair stage (``eco_patch.tcl``,
which now also takes ``ECO_RESIZE`` pairs for any cell) made only that
change on the top of run top-7 taps, with both margins at 0 so that
``repair_timing`` acted on no path ("No setup violations found", "No hold
violations found"), and no cell moved. It routed 2 nets again; the router
started at 54 violations among their neighbours and ended at 0 after three
passes. Its passes also redrew the clock trunk's pin-access tapers at the
rule's double width: ``make trunk-width`` passes on this layout for the first
time.

Sign-off of that layout (run top-7 bist) failed one check::

    fail rules/Short/Metal2: 8 in .../routing/violations.txt: clknet_leaf_5_clk and inst:u_beam3 at 4605.450 1356.670 um, ...

The trunk's drops onto the four partitions' ``clk`` pins, now drawn at
0.4 um, overlap each partition's Metal2 obstruction beside the pin by
0.1 um; the router's own check had passed them. Every other check passed
(setup +0.090 ns, hold +0.035 ns, DRC clean in 2,165 s, LVS clean). So the
drops onto a partition pin must stay tapered with this abstract. A last
stage (``eco_reroute.tcl``, variant ``base_eco6``) routed the 18 trunk nets
again in one pass, as after round 2: the router started at 58 violations
and ended at 0, and the 15 tapers are back (``make trunk-width``).

``signoff run signoff/prs_top.toml --record`` on that layout (run top-7
final, the top's hand-off) passed every check: setup +0.093 ns and hold
+0.038 ns, as before the resize, port skew 0.170 ns, IR drop 0.541% (VSS)
and 0.567% (VDD), DRC clean in 2,382 s, LVS clean (1,130 s), routing clean
(2,093 s), 103.2 mW. ``runs/signoff.csv`` took its figures (cell area
180,551 um2, four more than before the resize).

The project's own checks on run top-7 final (the partition's as before):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``, ``make netlist-xcheck``, ``make netlist-bist``
     - pass; the planted fault in beam 2's mask SRAM fails that SRAM alone
   * - ``make check-layout``, ``make tm2-spacing``
     - pass; closest wide TopMetal2 parallel run 5.000 um
   * - ``make ir-em``
     - pass: IR VDD 0.815%, VSS 0.797% at 1.25 x over both levels; the
       highest EM load 63% of its bar (a Metal1 rail of the top's VSS)
   * - ``make trunk-width``
     - fail: 15 Metal2 pin-access tapers of 0.42 to 2.52 um at 0.2 um
       (listed)
   * - ``make flat-sta``
     - setup met in func and bist: +0.032 ns at slow (``u_mbist.bist_data``
       into beam 3's collar); hold fails: -0.131 ns at slow and -0.202 ns
       at fast (TNS -3.314 ns), every miss from ``tlm_ready`` or a
       ``scan_in`` port into a top register (listed). No partition-internal
       path misses.

The hold misses at the ports rest on the port budgets: the top's SDC counts
them from the mean clk arrival, which the top's sign-off takes over its own
registers and a flat run over the partitions' registers and SRAM clock pins
too. They were not repaired, since the top's own sign-off meets them and a
delay cell at these ports would only move them against that budget.

The north-tap stage ran at 4 threads, the resize and the last trunk routing
at 8, as the configuration sets.
