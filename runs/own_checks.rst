Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately damaged
input and failed as it should. The damaged inputs were scratch copies under
``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed or did
   * - ``make fault-tests``
     - the RTL of releases 1.2 and 1.4 expected to pass
       (``FAULT_TESTS_OLD_VERDICT=PASS``)
     - six "expected PASS: UNEXPECTED" lines, "6 of 12 verdicts as
       expected", exit 1
   * - ``make fault-tests``
     - a release commit that does not exist (``FAULT_TESTS_RELEASE=0000000``
       or ``FAULT_TESTS_RELEASE_1_4=0000000``)
     - "git archive 0000000 rtl failed", exit 1
   * - ``make fault-tests``
     - a run cut by a 1 s time-out; a program that prints no BENCH line
       (the script's run function called directly)
     - a time-out failure; a missing verdict failure
   * - ``make reset-crossings``
     - release 1.3's RTL (``862cce0``, ``make reset-crossings-release``,
       which requires this failure)
     - clk_side_ready (``u_reset_clk_pclk.release_second``) into
       ``u_apb.request``, ``u_apb.apb_slverr`` and ``u_apb.apb_rdata``
       through the response gate, "RESET CROSSINGS FAIL: 7 found, 3 not
       listed", exit 1
   * - ``make reset-crossings``
     - RTL copies with ``& preset_n`` taken out of the access gate's
       enable; ``preset_n & bist_start`` fed into the telemetry; the
       response gate's test enable on the clk domain's
     - the ``u_apb.access_*`` entry matches nothing; the pin and
       ``u_tap.bist_start`` (trst_n into rst_n) unlisted; apb_rdata fed by
       ``u_reset_clk.release_second`` through SCE unlisted; exit 1
   * - ``make reset-crossings``
     - RTL that does not elaborate; a damaged list file; no ``yosys`` on
       the path; a missing Liberty file of the kit
     - exit 2, a fault, in each
   * - testbench, ``next_write``, ``next_read``, ``bist_reset``
     - a mutated copy of the bench: ``apb_ready`` forced over one more
       pclk edge, expected values swapped (ATTEN 0x080 and 0x10C, CTRL 0,
       RELEASE 0x155), the reference edge moved one pclk, an ``rst_n``
       during a run still going, the done allowance cut to 2 tck cycles
     - BENCH FAIL in that sub-test with the matching message ("apb_ready
       high at 2 pclk edges", "the fall missed its edge", running 1 before
       and 25 ns after the fall, done at the capture 125 ns after the fall)
   * - testbench, ``apb_timing``
     - release 1.4's RTL (``811e3dc``), in ``make fault-tests``
     - BENCH FAIL for every beam window and for the plan and log windows
       right after another access: 9 pclk cycles against 8 allowed (104
       of 104 beam accesses, 87 and 52 of 104 plan and log accesses)
   * - testbench, ``run_reset`` (in ``reset_clk``)
     - a copy of ``rtl/`` whose ``beam_decision`` no longer resets
       ``run_open``, in ``make fault-tests``
     - BENCH FAIL "beam 1: unexpected report 40000000", a report of
       carrier 0 with sum 0 from an idle beam; in the whole part, all 16
       reset points fail
   * - testbench, ``run_reset``
     - RTL copies that each lose one reset: ``close_now``, ``run_last``
       and ``run_key`` in ``beam_decision``, ``stored``, ``rpt_valid`` and
       ``flag`` in ``beam_carrier_acc``, ``skid_valid`` in
       ``top_telemetry``
     - BENCH FAIL for ``close_now`` (where ``rst_n`` falls in the close
       cycle), ``stored``, ``rpt_valid`` and ``skid_valid`` (in the rounds
       that hold ``tlm_ready`` at 0) and ``flag`` (wrong output on bins 90
       and 91 in the first frame after the enable); ``run_last`` and
       ``run_key`` pass, see below
   * - ``make fault-tests``
     - ``run_reset`` expected to pass on its fault (``--old-verdict
       PASS``); a line fault whose line no longer holds the old text
     - "1 of 2 verdicts as expected", exit 1; "beam_decision.sv line 139
       reads 'run_open <= 1'b1;', expected 'run_open <= 1'b0;'", exit 1
   * - ``model/test_prs_model.py``, saturating sum
     - release 1.2's model, which wraps the sum
     - ``assert 738197504 == 4294967295``, 1 failed
   * - reports case generator
     - carrier classes shifted by one against their shares
     - stopped with "carrier 0 of beam 0 flags (0, 1) against its share"
   * - ``make check-flow``
     - SDC naming a port that does not exist
     - "get_ports nosuch_port matches nothing"
   * - ``make check-flow``
     - SDC without the ``out_*`` output delays
     - check_setup findings, exit 1
   * - ``make check-flow``
     - ``u_mask_ram`` moved onto ``u_avg_ram``
     - macros overlap, DPL-0033 from check_placement
   * - ``make check-flow``
     - one cell's VDD pin disconnected
     - unconnected supply pin
   * - ``make check-flow``
     - missing database file
     - exit 1
   * - ``make check-floorplan``
     - ports-only stub design
     - utilization 36.4%, outside the band
   * - ``make check-floorplan``
     - ``u_weight_ram`` turned MX; macros out of stack order
     - orientation and position failures
   * - ``make check-floorplan``
     - one scan input disconnected; a chain ending on a flop that feeds one
       flop only
     - chain broken; possible synchronizer first stage
   * - ``make check-floorplan``
     - two pins swapped in the order file; an unreadable line; a missing
       file
     - order mismatch; unparsed line; missing file
   * - ``make check-floorplan``
     - ``MAX_ROUTING_LAYER`` set to TopMetal2
     - routing layer failure
   * - ``python3 -m pytest model``
     - each unit test given a wrong expected value once
     - that test failed
   * - ``make_cases.py --check``
     - a tampered case file; a workload with ``HOLD`` 1; an enable run
       without the ``plan_fresh`` poll
     - mismatch; "beam 0 frame 1 changes only 168 weights"; refused
   * - testbench
     - a wrong output, report, event, read value or drop count, a missing
       report or event, an unparsable or unknown line, a missing file
     - BENCH FAIL in that run
   * - testbench
     - RTL copies with a one-flop reset synchronizer, ``out_valid`` not
       held in BIST, torn log reads, frame sums cleared on an invalid start
       of frame
     - BENCH FAIL in reset_clk and reset_other, bist, collide, order
   * - ``make ir-em``, supply taps
     - the top's VDD solver script without its source line (runs beam-9
       and top-7 final)
     - "VDD.tcl: 0 source lines, expected one", IR/EM FAIL

The ``run_reset`` part reads the ports only, so run state that a reset
leaves behind and that never reaches a port goes unseen. By our reading of
the RTL, ``run_last`` and ``run_key`` are overwritten at the next start of
frame before they act, and copies without their resets pass. The part's
``rst_n`` always falls a quarter cycle after a clock edge and lasts 4 to 7
cycles, and its reset points are placed by the pipeline table. It uses one
mask layout without carrier 0 or over-mask bins, reads the events once
after all rounds, and does not read ``RPT_DROPS``.

Scan shift simulation
---------------------

``make scan-sim`` was run on copies of the placed netlists (``3_place.odb``
written out with ``write_verilog``), each damaged by ``sed``. The undamaged
partition passes with eight chains of 614 and 615 flops, the undamaged top
with 14 chains. Every damaged copy ended in "FAIL" with exit status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - SCD of ``u_carrier_acc/g_carrier[21].sum_q[14]$_DFF_PN0_`` (chain 2,
       flop 101) left open
     - "chain 2 length 101 FAIL open after 101 flops in prs_beam" and
       "513 scan flops on no chain"
   * - the same SCD swapped with that of ``u_scaler/data_s6[17]$_DFF_PN0_``
       (flop 301)
     - chain 2 closes at 414 flops and shifts correctly, then "200 scan flops
       on no chain"
   * - SCE of ``u_carrier_acc/g_carrier[18].weight_q[7]$_DFF_PN0_`` (chain 5,
       flop 200) tied low
     - "chain 5 length 614 FAIL 378 of 1236 bits wrong, first at cycle 1145"
   * - top chain 12 rewired to end on
       ``u_apb.u_acknowledge_sync.stage[0]$_DFF_P_``
     - "chain 12 length 86 FAIL 0 of 7299 bits wrong, last flop feeds one
       flop only (synchronizer first stage?)"
   * - an ``always`` statement in the netlist; a missing netlist; the top
       without the partition netlist; no ``verilator`` on the path; a build
       limit of 5 s
     - unparsed character; missing netlist; "no model for prs_beam";
       "verilator not found"; "verilator build timed out after 5 s"

The tied SCE still traces as a closed chain, so only the simulation finds
it.

Final layout checks
-------------------

Three checks read the finished layouts and never rebuild them:

* ``make flat-sta`` times ``prs_top`` flat in func, shift and bist, with each
  ``prs_beam`` instance read as the partition's own netlist and SPEF: setup
  at the slow corner, hold at the slow and fast corners, one corner a
  session. It takes sign-off's ``layout/final.v`` and
  ``parasitics/CORNER.spef`` from ``build/signoff/prs_top`` and
  ``build/signoff/prs_beam``, or files given in ``FLAT_ARGS``.
* ``make trunk-width`` walks back from each partition's ``clk`` pin through
  buffers to the ``clk`` port and holds every wire of the nets on the way to
  twice its layer's minimum width.
* ``make check-layout`` checks the partition's utilization (52% design
  point, failing above 53%), the channels between partitions (at most
  40 um), pin edges and order against the written pin order files, R0 for
  every macro, and routing layers (signals up to TopMetal1, TopMetal2 only
  for the supply and the clock trunk at the top).

The routed databases did not exist yet, so each check was shown failing on
scratch copies made from the placed databases (``3_place.odb``, and
``4_cts.odb`` of the partition). For flat timing the placed netlists were
written out with placement-estimated SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make flat-sta``
     - sign-off output not yet written
     - "missing build/signoff/prs_top/layout/final.v" and the five other
       files, exit 1
   * - ``make flat-sta``
     - the top's SPEF read as a partition's
     - "read_spef -path u_beam0 ...: Warning 1650 ... net _0000_ not found"
   * - ``make flat-sta``
     - clk period 3.0 ns in a copy of ``func.sdc``
     - func slow setup WNS -10.340 ns, against -5.822 ns at 7.518 ns
   * - ``make flat-sta``
     - a copy of ``prs_top.sdc`` without the ``tdo`` output delays
     - "1 unconstrained endpoints" (``tdo``)
   * - ``make trunk-width``
     - the placed top, clock not routed
     - "net clk is unrouted"
   * - ``make trunk-width``
     - a drawn trunk with one TopMetal1 drop at the default width
     - "net clk_trunk has a 1.640 um segment on TopMetal1, under twice the
       layer's 1.640 um"
   * - ``make trunk-width``
     - ``u_beam3`` clk pin taken off the trunk net; a missing database
     - "u_beam3/clk is not connected"; "cannot read the database"
   * - ``make check-layout``
     - partition with ``u_weight_ram/u_sram`` turned MX, the core 10% lower,
       ``in_data[0]`` moved 5 um off the edge, a TopMetal2 wire on
       ``out_valid``
     - utilization 57.1%; "is MX, not R0"; "not on the south edge"; "signal
       net out_valid is routed on TopMetal2"
   * - ``make check-layout``
     - top with the plan SRAM turned MY, ``u_beam3`` moved 10 um east, two
       spine pins swapped, a TopMetal2 wire on ``tlm_valid``
     - "is MY, not R0"; "channel from u_beam2 to u_beam3 is 49.84 um";
       "rx1_data[1] is out of order"; "signal net tlm_valid is routed on
       TopMetal2"
   * - ``make check-layout``
     - an unreadable line in the pin order; a missing database
     - "cannot read 'east in_data[9]'"; "cannot read ..."; exit 1

The same copy of the top with the drawn trunk at twice the width passes
both ``trunk-width`` and ``check-layout``. On the placed netlists flat timing
fails everywhere (setup -5.822 ns, hold -10.194 ns at SRAM BIST inputs),
because the top has no clock tree yet. These figures are no result, and the
checks still have to be run on the final layouts.

Note that in a flat run the mean clock arrival that the top's SDC asks for
is taken over the partitions' registers and the SRAM clock pins too, so
port budgets can sit a little apart from where sign-off puts them.

Until commit ``5e07a96`` the flat check read the standard cells' Liberty from
the kit's ``libs.ref`` (revision 0.1.4), while the flow and sign-off read the
flow platform's copy (revision 0.1.3), whose delays and pin loads differ. A
partition path that signs off at +0.116 ns read -0.064 ns flat: the cells
on it were 2 to 4% slower and the pin loads up to 9% higher than in the
partition's own timing, with the same wires. The check now reads the
platform's copy, as the flow and sign-off do; the SRAMs' views stay the
kit's, as in the flow. On the final layouts (runs beam-9 and top-7 taps) its
figures moved from setup -0.130 ns, hold -0.229 ns (slow) and -0.258 ns
(fast) to setup -0.045 ns, hold -0.131 ns and -0.202 ns. A session with
sign-off's own effective SDC of the top in place of the project's was also
tried and dropped: its ``current_design`` line made the partition SPEFs,
read again after the constraints, count every partition net twice, and its
loads are written in other units.

Flat timing in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` timed func and bist only until commit ``749b4cf``. Shift
is where the top's scan flops feed each partition's chains, so it now runs
in shift too, at slow and fast. Its first run, on the sign-off output of
runs beam-11 and top-9 (``--modes shift``), failed::

    RESULT shift slow setup -1.018 -607.844
    PATH shift slow setup 1 -1.018 scan_en -> u_beam3/u_carrier_acc/g_entry[22].entry_q[1]$_DFF_PN0_/SCE
    RESULT shift slow hold 0.176 0.000
    RESULT shift fast hold 0.065 0.000

The path runs from the ``scan_en`` port through five top buffers
(2.07 ns) and the partition's own scan-enable tree of ``buf_1`` cells
(3.03 ns) into 4,917 scan flops a partition, against the tck-to-clk
crossing bound of 7.5 ns with ``-ignore_clock_latency``. The top's own
sign-off passes the same path with margin, because the partition's
Liberty view folds the partition's clock insertion delay (about 3.2 ns)
into the setup arc at its ``scan_en`` pin, and the bound at the top ignores
only the top's latency. Any ``-ignore_clock_latency`` bound into a
partition reads that much too well at the top alone; in func and bist the
flat run covers the other such paths (resets, BIST controls) and passes.

The bound is the specification's (one clk period for every crossing), so
the path itself must be faster. The attempts so far:

* The bound at half the shift period in the top's shift mode was dropped
  at once: sign-off's SDC check holds every ``set_max_delay`` to the
  specification's 7.5 ns ("fail limits/shift: set_max_delay: 20 (at most
  7.5)").
* The partition's budget from the flat path (run beam-13): ``scan_en``
  arriving 5.0 ns after the partition's clock in place of 3.0, to leave
  its tree about 1.8 ns. The tree stage then found 2,631 failing
  endpoints and ended at -0.314 ns on the clock gates' test enables, whose
  clock arrives earlier than the flops' mean, and the repaired placement
  no longer routed: ``GRT-0232 Routing congestion too high`` in the
  incremental global route after repair (25 overflows in the first
  pass, where run beam-12 had none). The budget went back to 3.0 ns.

* Sizing the tree alone in a repair round (``flow/prs_beam/scan_enable.tcl``,
  ``ECO_SCAN_ENABLE_NS=2.2``): for one sizing-only repair, the paths from
  ``scan_en`` must reach every scan flop and clock gate within 2.2 ns of
  the pin, setup included and clock latency aside, as the top's bound
  counts them. In the targeted last round, on run beam-11's second round,
  it sized 910 cells and took the worst from -1.400 to -0.156 ns, but the
  597 nets routed again left a functional path at -0.01 ns with no repair
  after it. Ahead of the second round's repair (run beam-12) it sized 763
  cells, and the round's own fanout repair then put ``buf_1`` cells back on
  the tree: the final partition still takes 2.90 ns from ``scan_en`` to
  its worst scan flop. After the second round's repair
  (``ECO_POST_REPAIR_TCL``, the flow since ``9159e12``), a trial of that
  round on run beam-11's first round at 4 threads sized 958 cells and left
  1.77 ns plus 0.38 ns of setup to the worst clock gate, inside the 2.45 ns
  that run top-9's top leaves at the pin.

The last of these is in the flow. In the second and third release 1.1
rebuilds (runs beam-17 and top-13, beam-18 and top-14) ``make flat-sta`` gave setup +0.105 ns in func and
bist, +0.062 ns in shift (``scan_en`` into ``u_beam0``'s scan flops) and
hold +0.050 ns, and passed. In the first (runs beam-16
and top-12) the second round left the tree 0.031 ns over its 2.2 ns bound,
and ``make flat-sta`` on the sign-off outputs of both levels passed in
every mode::

    RESULT func slow setup 0.234 0.000
    RESULT shift slow setup 0.200 0.000
    RESULT shift slow hold 0.234 0.000
    RESULT shift fast hold 0.058 0.000
    RESULT bist slow setup 0.234 0.000
    flat_sta: pass

A trial before it, the patch trial of run top-11 on run beam-14's
partition, gave shift setup +0.353 ns at slow. The ``flat_sta`` row left
``signoff/pending`` with the release 1.1 build.

In release 1.2 the top's reset bound ends at the partitions' ``rst_n``
pins, which are hierarchical pins in the flat netlist. The timer warned
that they are no endpoints (Warning 1551), and the check's rule that any
warning fails stopped every mode on run top-16. The flat session now
leaves hierarchical pins out of an exception's ``-to`` list, the warning
rule stays on every other line, and the run failed on its timing instead:
shift setup -0.150 ns from ``scan_en`` into ``u_beam0``'s scan flops
(runs beam-20 and top-16, ``rebuild.rst``, Release 1.2 rebuild). The
``flat_sta`` row is back in ``signoff/pending``.

Antenna areas in the partition's abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/prs_top/beam_lef_antenna.py`` writes each signal pin's antenna gate
and diffusion area into the partition's abstract in the views stage. On
the final partition of run beam-11 it annotated 303 signal pins, 18 of the
161 inputs with diffusion (repair diodes there). It failed on both bad
inputs it was given:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - the abstract without the ``PIN cfg_wdata[5]`` block
     - "1 signal pins of the layout have no PIN with USE SIGNAL in the
       abstract, the first: cfg_wdata[5]", exit 1, no output written
   * - a copy of the partition with every cell pin taken off the
       ``cfg_wdata[5]`` net
     - "input cfg_wdata[5] reaches no gate", exit 1
   * - run beam-14's final partition, whose pin diodes sit behind the
       port buffers, with the stop for inputs without a diode
       (``ANTENNA_REQUIRE_DIODES=1``, ``clk`` exempt)
     - "160 signal inputs have no diode or driver diffusion on the port's
       net, the first: bist_addr[0]", exit 1

The same stop passed on run beam-12's final partition and on run
beam-15's (160 of 161 inputs with diode diffusion). Since ``76c4c79`` an
output carries no ``ANTENNADIFFAREA`` (``runs/antenna.rst``, The three
gates read again), while its driver is still required, so an output
without one still stops the script; on run beam-17 it wrote "303 signal
pins annotated, 160 of 161 inputs with diode diffusion, 142 outputs
without diffusion". The change was not run on a bad input of its own: an
abstract with an output's diffusion area left in passes the top's flow
and sign-off, and only ``make antenna-strict`` on the top would show it,
as it did on run top-12.

Opens in an extracted SPEF
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spef_opens.py FILE`` joins each net's SPEF nodes through its
resistors and lists every net whose pins fall into more than one piece;
it fails on any, and on a file with no net. The patch round runs it on its
own extraction (``flow/common/route_opens.tcl``). It was run on the
extraction of each stage of run top-11:

.. list-table::
   :header-rows: 1

   * - Input
     - What it printed
   * - ``top-routed``, ``top-eco``
     - 9,226 and 9,348 nets, 0 open, exit 0
   * - ``top-patch`` and ``top-final`` (the bad input: sign-off's LVS
       found 4 open nets there)
     - "open: clknet_leaf_5_clk in 2 pieces, the smallest with
       balancebuf6451/A", the same for ``clknet_leaf_9_clk``,
       ``balancenet6454`` and ``balancenet6459``; "9353 nets, 4 open",
       exit 1
   * - the patch trial's final, after ``route_opens.tcl``
     - 9,353 nets, 0 open, exit 0

The four nets it named are the four of sign-off's LVS and routing
``opens`` items on run top-11.

Power checks
------------

Two targets check the power grid where sign-off does not:

* ``make ir-em`` adds the partition's and the top's worst static drop on
  each rail, scales the sum to 1.25 x peak and holds it to 2% of 1.2 V. The
  drops come from each level's ``report.json`` and must agree with its
  ``ir/NET.voltage.csv``. Every row of ``ir/NET.current.csv`` is then scaled
  by 1.25 and held to half the technology LEF's DCCURRENTDENSITY, per um of
  width for wires and per cut for vias. The csv gives only the end nodes
  and the current of each resistor, so widths and cut counts are taken from
  the supply shapes in sign-off's ``layout/final.odb``.
* ``make tm2-spacing`` measures the kit's TM2.bR on the top's GDS: where a
  TopMetal2 line wider than 5 um runs beside another for more than 50 um,
  the two must be at least 5 um apart.

Sign-off's ir check refuses a placed database ("extraction found no routed
net"). We ran it on scratch copies of both placed databases with one short
signal wire added. In the copy of the top we also ran ``global_connect``,
because 2,152 port and repair buffers of the placed top have their supply
pins on no net, and we set the partition's power to the placed partition's
19.9 mW. The files are real, but the figures are only estimates:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition at 1.0 x
     - Top at 1.0 x
     - Sum at 1.25 x
   * - VDD
     - 0.908 mV (0.076%)
     - 6.010 mV (0.501%)
     - 8.647 mV (0.721%)
   * - VSS
     - 0.897 mV (0.075%)
     - 5.830 mV (0.486%)
     - 8.409 mV (0.701%)

No wire or via exceeded its limit. The highest load was 52% of it, on the
TopMetal2 straps that carry the east and west taps (4.17 mA/um against
8 mA/um). The top's placed
grid, streamed to GDS from ``3_place.odb`` (its TopMetal2 equals the
database's), has no TM2.bR violation. The closest wide parallel runs are
the 5.000 um gaps of the 128 VDD and VSS strap pairs, which leaves no
margin.

Note that the kit's deck passes two wide TopMetal2 lines 3 um apart. Its
TM2.bR separation check shields, and each wide line shields itself, so the
rule only sees a wide line beside a narrow one. ``tm2_spacing.py`` measures
without shielding, and sign-off's drc cannot stand in for it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make ir-em``
     - one TopMetal1 segment of the partition's VDD file raised to 20 mA
     - "11.3636 mA/um 151.5% w 2.20 um (61.48, 15.12)-(61.48, 22.68) line
       134033", "EM partition VDD FAIL"
   * - ``make ir-em``
     - the partition's VDD drop set to 14.4 mV in the report and the
       voltage file
     - "VDD sum : 25.512 mV = 2.126% of 2.0% IR VDD FAIL"
   * - ``make ir-em``
     - a row on Metal9; a current of ``1.2e-0x``; no Current column; a
       header alone; no VSS file; no LEF; no top report
     - "unknown layer Metal9"; "unparsed line"; header mismatch; "no rows";
       "no current file"; "no technology LEF"; "no sign-off report"; exit 1
   * - ``make tm2-spacing``
     - two 6 um TopMetal2 lines 3 um apart over 60 um
     - "TM2.bR 3.000 um apart over 60.0 um", "TM2.bR FAIL"; the same lines
       5 um apart pass
   * - ``make tm2-spacing``
     - the final GDS not yet written; a GDS without ``prs_top``
     - "no such file"; "has no cell prs_top"; exit 1

Both checks have since run on the final layouts; their results are in
``closure.rst`` (Sign-off of the final layouts).

Antennas read layer by layer
----------------------------

``make antenna-strict`` (``runs/antenna.rst``) was first run on the final
GDS of runs beam-10 final and top-8 final, which it fails: 4 gate shapes in
the partition, 76 in the top, "ANTENNA-STRICT FAIL", exit 1. Its other
failures were seen on scratch inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - a GDS path that does not exist
     - "no such file /nonexistent.gds", "ANTENNA-STRICT FAIL", exit 1
   * - ``PDK_ROOT`` at a scratch copy of the kit's deck with the diode
       threshold changed to 0.2
     - "the kit's deck has 0 matches of" the pattern of
       ``area(d) > 0.16 ? 1 : 0``, "1 expected: it has changed", exit 1
   * - a top cell that the GDS does not hold (``prs_nothing``)
     - "klayout ended with status 1", exit 1

It was first seen to pass on run beam-12's partition and run top-11's
top, neither signed off, and then in ``make signoff`` on the second release
1.1 rebuild (runs beam-17 and top-13): 0 gate shapes at both levels,
"ANTENNA-STRICT PASS", exit 0 (``runs/antenna.rst``), and again on the
third (runs beam-18 and top-14).

Gate-level simulation
---------------------

``make netlist-xcheck`` and ``make netlist-bist`` were developed on netlists
written with ``write_verilog`` from the placed partition and top databases
and from the partition after global routing, which already holds the clock
tree, the hold delay cells and the antenna diodes. A top ``6_final.v``
that appeared while the partition was still routing was run with that
partition netlist as well. On all of them the X-check found every control
output known at every edge from the first edge in reset, and BIST passed
all 14 SRAMs. Every damaged input below ended in "FAIL" with exit status 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make netlist-xcheck``
     - partition copy with ``RESET_B`` of the flop behind ``out_valid``
       left open
     - "out_valid 1000 edges 988 unknown ... UNKNOWN"
   * - ``make netlist-xcheck``
     - top copy with ``RESET_B`` of the flop behind ``apb_ready`` left open
     - "apb_ready 282 edges 38 unknown ... UNKNOWN", "APB ERROR access to
       0000 not completed"
   * - ``make netlist-bist``
     - bit 7 of word 165 of beam 2's mask SRAM stuck at 1, in a renamed
       copy of the kit's model bound to that instance only
     - "SRAM 7 beam2_mask FAIL expected FAIL" with the other 13 passing;
       the same log read as a clean run gave "beam2_mask FAIL, expected
       pass"
   * - ``make netlist-bist`` with Verilator
     - the same bit stuck in the log SRAM
     - "SRAM 13 log FAIL expected FAIL"
   * - both
     - a missing netlist; no ``iverilog`` on the path; a truncated
       netlist; a limit of 2 s; a damaged count in a result line
     - "missing netlist"; "tool iverilog not found"; "compile failed with
       exit code 4"; "simulation timed out after 2 s"; "line not
       understood"

Until the change of design review row F1, the March test drove the
background value as write data during reads, so a ``*_BIST_WEN`` stuck at 1
passed, and the fault was planted in the array instead. Reads now drive the
complement, and two checks hold the write enable at 1 on one SRAM (beam 2's
mask SRAM, then the plan SRAM):

- ``make bist-fault`` runs the bench's ``bist_wen`` test on the RTL with a
  bench-side file that forces the pin (it is not part of sign-off's bench,
  which must not reach inside the design). On the RTL before the change it
  failed with "BIST with beam2_mask A_BIST_WEN held at 1 during reads:
  register 0000d, expected 00805" and the same for the plan SRAM; on the
  current RTL both runs flag exactly that SRAM (00805, then 10005).
- ``make netlist-bist`` ties the pin to 1 in a copy of the final netlist
  for the same two SRAMs. On the final netlists of runs beam-9 and top-7
  final, which hold the RTL from before the change, neither fault was
  caught ("SRAM 7 beam2_mask pass expected FAIL", "SRAM 12 plan pass
  expected FAIL"), which is that check seen to fail. The netlists of the
  clean rebuild have not been run yet.
