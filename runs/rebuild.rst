Clean rebuild
=============

This record covers the third pass: the flow made into one chain of stages
that a fresh checkout runs from committed files, the top's clock balanced to
the partitions, the clock trunk at full width, and the clean rebuild itself
(runs beam-10 and top-8). The RTL is that of ``9a6deb5``: the memory BIST
now drives the complement of the expected background on every read, so a
write enable stuck at 1 during reads is caught (design review row F1).

Stages that rebuild
-------------------

Both levels had signed off on databases that no checkout could make again.
The partition's third repair round named clock buffers that its second
round had made, the top was placed on one partition view and repaired on
another, and four stages after the top's repair patched what earlier stages
had left (trunk routed again twice, north supply taps moved, one BIST
driver resized by name). The chain is now:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (runs beam-9 and top-7)
     - Now
   * - partition
     - base, two repair rounds, a third round with two named clock
       buffers bypassed and one resized
     - base, two repair rounds in which a clock net over its slew limit
       first gets the strongest buffer as its driver, then the targeted
       round, which names no cell
   * - top
     - base on the views of run beam-8; repair; targeted repair on run
       beam-9's views; trunk routed again; north taps moved; one cell
       resized; trunk routed again
     - views from the partition's hand-off; base with a buf_4 beside every
       partition input on a net that reaches two or more partitions; the
       tree balanced at the tree step; one repair round that balances the
       tree again on the routed extraction and routes every net, the trunk
       once; targeted repair, which keeps the trunk; trunk segments widened
       without routing
   * - grid
     - north VSS taps drawn 11.2 um inside the die, moved by a later stage
     - drawn at the north edge by the grid script

Every stage runs through ``scripts/stage.sh`` and is keyed by the content of
its inputs (``DEVELOPERS.md``), and each level pins ``NUM_CORES = 8``.

Partition placement density
---------------------------

The routed partition packs its logic around the SRAM stack and the east
column and leaves the south-west quadrant empty. One placement of the
rebuild's floorplan at a density of 0.50 against the flow's 0.60 gave:

.. list-table::
   :header-rows: 1

   * - Density
     - Worst setup after placement
     - Its path
     - Wire length (HPWL)
   * - 0.60
     - +0.23 ns
     - ``u_average`` into ``avg_b_din``, the average SRAM's write data
     - 1,167,444 um
   * - 0.50
     - +0.30 ns
     - ``rst_n`` into ``u_carrier_acc``, then the same SRAM path at +0.32
     - 1,242,693 um

The worst paths at both densities run into the SRAMs' pins on the stack's
east side, not from the south sample pins, so a region for the datapath
near those pins would not shorten them. The 0.07 ns is within the 0.15 ns
that each repair round's full routing moves slack (run beam-9), and 6.4%
more wire puts more routing at the SRAM column's east end, where global
routing overflowed before (run beam-5). The partition keeps 0.60.

Top clock balance
-----------------

In run top-7 final the top's 1,287 ``clk`` registers had a mean arrival of
4.03 ns at slow, while the partitions' clk pins saw the clock at 1.00 to
1.42 ns and the partitions' registers 2.18 ns after their pin (mean of the
routed partition, run beam-9 round 3), so 3.2 to 3.6 ns. The tree builder
had put a chain of 30 delay buffers ahead of the top's register tree, and
its delay estimates for the double-width trunk were up to 0.5 ns slower than
the extraction. Flat timing counted the top's port budgets from a mean over
both levels' registers, which sat about 0.6 ns earlier than the top's own,
and the ports' paths into the top's late registers missed hold by up to
0.202 ns.

``flow/prs_top/clock_balance.tcl`` now runs after the tree step, before the
trunk takes its rule. It reads the partition's insertion delay from the
slow view's ``max_clock_tree_path`` of ``clk`` (2.277 ns), brings every
partition clk pin to the latest one's arrival with buffers in front of the
pin, and moves each branch that clocks only top registers to that arrival
plus the insertion delay, by removing buffers with one load from the head of
the branch or adding buffers there. The repair round runs the same script
on the extraction of the routed top (``eco_balance.tcl``) ahead of its
repairs, and every net, the trunk's too, is then routed once.

A trial of the chain on the earlier partition's views (variant exp, on the
floorplan of run top-7, 5 threads) gave, at slow:

.. list-table::
   :header-rows: 1

   * - Point
     - Partition clk pins (ns)
     - Top registers (ns)
     - Target (ns)
   * - tree step, as built (estimates)
     - 1.624, 1.608, 1.501, 1.506
     - 3.862 to 4.230, mean 4.130
     - 3.901
   * - tree step, balanced (estimates)
     - 1.623, 1.606, 1.572, 1.505
     - 3.761 to 4.227, mean 3.937
     - 3.901
   * - routed, before the repair round (extraction)
     - 1.299, 1.556, 1.415, 0.954
     - 3.781 to 4.224, mean 3.935
     - not set
   * - routed, balanced (extraction, placement estimates for new nets)
     - 1.634, 1.556, 1.598, 1.629
     - 3.781 to 4.224, mean 3.937
     - 3.911

The mean of the top's registers then lay 0.026 ns from the target, but three
branches of 47, 84 and 32 registers stayed 0.12 to 0.31 ns late, since each
starts at a clock gate or a buffer with several loads, and the partitions'
pins, given all their buffers at once, overshot by up to 0.08 ns. The routed
trunk reached the partitions up to 0.6 ns earlier than the estimates, so the
repair round's balance added buffers in front of three partitions rather
than moving the top's registers. That trial's repair round reached setup
+0.146 ns and hold +0.080 ns at its extraction; it stopped at its last line,
because its script was edited on disk while it ran, so its layout was not
written and it has no sign-off.

Two changes followed: a partition pin now gets one buffer at a time until it
is within 0.06 ns of the latest, and a late branch whose head cannot be
taken out moves up one level, its head taking the clock from the input of
the shared buffer that drove it. The tree step on the same placement then
gave:

.. list-table::
   :header-rows: 1

   * - Point
     - Partition clk pins (ns)
     - Top registers (ns)
     - Target (ns)
   * - tree step, balanced (estimates)
     - 1.623, 1.606, 1.572, 1.612
     - 3.761 to 4.023, mean 3.917
     - 3.901

A second trial ran the keyed chain on the rebuild's own routed partition
(run beam-10 before its repair rounds, views with the derate, 6 threads).
Its repair round first stopped in the balance on the routed trunk: removing
a clock buffer there, with the incremental global router running, gave
GRT-0703 again. On the routed trunk the balance now only adds buffers, and
brings the partitions' pins up to the top's registers when those are late.
The repair round then ran through (stage's extraction: setup -0.677 ns
before, -0.036 ns after; hold +0.074 ns; 26 hold buffers). The arrivals
after that round's routing, from its extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition clk pins (ns)
     - Partitions' insertion (view)
     - Top registers (ns)
   * - slow
     - 1.381, 1.407, 1.422, 1.563
     - 2.060
     - 3.364 to 3.642, mean 3.532
   * - fast
     - 0.606, 0.605, 0.607, 0.701
     - 0.947
     - 1.493 to 1.593, mean 1.553

At slow the top's registers sit 0.03 ns after the partitions' mean (pins
plus insertion, 3.503 ns) and 0.09 ns before the latest partition, within
the 0.15 ns asked for; at fast 0.01 ns after the mean. One partition pin
came out 0.14 ns after the others once its buffers were routed, since the
balance on the routed trunk times new nets from their placement. This
trial was not taken further, and has no sign-off.

Flat timing reference
---------------------

The flat check (``make flat-sta``) now takes each top port's budget from the
register that the top's own sign-off used: ``scripts/flat_sta.tcl`` reads
them from sign-off's effective constraints of the same mode and corner and
hands them to ``prs_top.sdc`` as ``::port_reference``. On run top-7 final
the top's sign-off wrote::

    set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_event_log.read_word[28]$_DFF_PN0_/CLK}] [get_ports {rx0_bin[0]}]

and the flat session printed::

    REFERENCE func slow clk u_event_log.read_word[28]$_DFF_PN0_/CLK

With that reference, on runs beam-9 round 3 and top-7 final:

.. list-table::
   :header-rows: 1

   * - Check (func and bist alike)
     - Mean over both levels
     - Top's reference register
   * - hold, slow
     - -0.131 ns
     - +0.249 ns
   * - hold, fast
     - -0.202 ns (TNS -3.314 ns)
     - +0.058 ns
   * - setup, slow
     - +0.032 ns
     - -0.070 ns (TNS -0.164 ns)

The setup miss runs from ``rx3_valid`` and ``rx2_valid`` into the
partitions' ingress registers, where the top's sign-off, through the
partition's Liberty view, read +0.093 ns on the same path. The 0.163 ns
between them is about 5% of the partition's 2.2 ns internal clock path and
its data path, so the view probably leaves the derate out; this was not
checked. Two traps were
met on the way. Without the mean-arrival measurement in the constraints the
flat session's delays came out up to ten times too long (a ``buf_1`` at
1.9 ns), so ``port_reference`` still measures the mean and then uses the
named register. And ``sta`` stops with SIGSEGV on an arrival query at a
reference pin, so the flat check prints only the pin's name.

Partition input drivers
-----------------------

Flat timing of run top-7 final found ``u_mbist.bist_data`` 0.045 ns short
inside a partition behind a ``buf_2`` on 0.54 pF: the partition's views give
scalar setup and hold at their inputs, written for an ideal edge, and at
slow 326 partition inputs saw over 0.8 ns of slew, up to 2.9 ns on
``scan_in``. ``flow/prs_top/partition_drivers.tcl`` (before the placement's
repair) puts a ``buf_4``, the drive that the partition's own constraints
assume, beside every partition input of a net that reaches two or more
partitions: 175 drivers on 83 nets in the trial. The named resize of
``place4872`` is gone.

Clock trunk width
-----------------

The specification asks for at least double-width wire on the whole trunk.
The installed router tapers a net with a non-default rule to the default
width at each pin, by a setting fixed when it is built. The attempts so far:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What
     - Result
   * - 1
     - ``flow/prs_top/trunk_widen.tcl``, a metal-only last stage: each
       trunk wire is written again with the rule on every tapered path
       whose widened segments keep the LEF spacing to every other shape
     - on run top-7 final, 22 of 26 tapered segments widened, ``make
       trunk-width`` 15 -> 4 failures; sign-off's routing (0 opens, 0
       shorts), DRC (862 rules, 0 violations) and LVS pass on the result;
       setup and hold unchanged. The 4 left are the drops onto the
       partitions' clk pins, which would overlap the abstract's Metal2
       obstruction
   * - 2
     - the partition's clk pin drawn 0.4 um wide, as wide as the trunk, so
       that a full-width drop lands inside the pin, and the widening of
       attempt 1 on the rebuilt top
     - run top-8: the router tapered 13 Metal2 segments; 9 widened, the
       drops onto the clk pins of beams 0 and 1 among them, and
       ``make trunk-width`` gives 1 failure: the
       access to ``delaybuf_72_clk/A`` on ``clknet_leaf_8_clk``, a U-turn
       of four 0.2 um segments that a signal net (``net5348``) passes
       0.18 um away and whose widened legs would leave 0.08 um notches
       between them
   * - 3
     - the widening stage routes such a signal net again around the widened
       segments and fills a notch between two shapes of a trunk net with
       its metal (``TRUNK_REROUTE_BLOCKERS``, ``TRUNK_FILL_NOTCHES``)
     - trial on run top-8's targeted round: all 13 tapered segments
       widened and 6 notches filled, but the detailed router, run for the
       one net, found 26 violations over the whole die in its first pass
       (Metal2, Metal3 and Metal5 spacing, Metal2 minimum width, Metal5
       shorts) and changed the trunk net ``balancenet6640`` while it
       repaired them, so the stage stopped (FLW-0989) and wrote no layout.
       Both options stay off in the flow
   * - 4
     - the repair round routes the trunk first and alone, widens its
       tapered pin access while no other signal wire exists, and then
       routes every other net (``flow/common/route_first.tcl``,
       ``ECO_ROUTE_FIRST_RULE``). The widening also moves a lone tapered
       segment to one side, by up to half the added width, where only that
       keeps the spacing
     - trial from run top-8's routed top: the trunk alone took 37 tapered
       Metal2 segments and all 37 widened (4 moved to one side: three
       drops onto partition clk pins, one segment beside a VSS via). The
       router's later passes routed 21 trunk nets again with their tapers,
       and ``make trunk-width`` finds 22 failures after the repair round
       and 1 after the widening stage: the access to
       ``delaybuf_112_clk/A`` on ``clknet_0_clk``, the same U-turn at the
       right-hand input of a ``buf_16`` beside ``plan_weight[2]``. Setup
       +0.122 ns and hold +0.067 ns at the final extraction (release
       +0.068 ns and +0.065 ns), no routing or antenna violation left, but
       the repair round took 86 minutes instead of 31, so the change was
       not taken into the flow. Both failures sit at the input of a
       ``buf_16`` at the cell's right-hand end, beside a Metal2 column
       that a signal net passes, which points to placement (padding or a
       different trunk buffer) for a next attempt

Falling-edge flop on the scan chains
------------------------------------

The shared stitcher (``flow/common/scan_stitch.tcl``) chains rising-edge
flops only. The top's one falling-edge flop, the TAP's ``tdo`` register, is
held aside by the top's hook and put at the end of the tck chain
(chain 13), where it takes the last rising-edge flop's bit half a cycle
later and needs no lockup latch. That position is the design's rule for
such a flop: anywhere else in a chain it would need a lockup latch or a
chain of its own. The partition has no falling-edge flop, so the rule stays
in the top's hook, and the partition's placement stage keeps its inputs.

First repair round of the partition
-----------------------------------

The rebuild's first repair round stopped in setup repair::

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.041 | ... | u_carrier_acc/g_carrier\[13\].share_q\[25\]$_DFF_PN1_/RESET_B
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round keeps the global router incremental, so that every net that the
repair leaves alone keeps its path when all wires are routed again. Its
first setup moves removed a buffer, which run beam-9's rounds never did
(their "Removed" column stayed at 0), and the incremental router could not
follow the joined net. A second try routed every net globally from scratch
after the edits instead: the round ran through, but its extraction read
-1.064 ns (TNS -28.2 ns) against -0.041 ns at repair, on nets such as
``u_average/avg_b_din[8]`` (0.35 pF from a ``sdfrbpq_1``, 1.75 ns) that the
new global route sent round the SRAM stack. The rounds now keep the
incremental router and repair setup without removing buffers
(``repair_timing -skip_buffer_removal``), in the targeted round too.

Partition views and the derate
------------------------------

The partition's views are written by ``write_timing_model`` in a session
that sets the constraints' 5% derate, but the model leaves it out: the slow
view of run beam-9 round 3 gave ``in_valid`` the same setup constraint,
0.89350 ns, with and without the derate lines. That is where flat timing
read 0.163 ns less setup into an ingress register than the top's sign-off.
``beam_views.tcl`` now runs a second session a corner that times every input
from the ideal clock edge with and without the derate and adds the
difference of its worst slack to that input's setup and hold constraints.
On run beam-9 round 3 at slow that moved 638 constraints of 160 inputs,
setup by up to 0.260 ns (``in_valid`` 0.89350 -> 1.13565 ns) and hold by up
to 0.226 ns, and on the rebuild's placed partition at fast by up to
0.062 ns and 0.030 ns. One figure per input covers both edges, so the view
is pessimistic where the two edges' paths differ; ``in_valid``'s 0.242 ns
against the 0.163 ns flat gap shows about 0.08 ns of it.

The partition's rebuild (run beam-10)
-------------------------------------

A fresh clone of ``9a6deb5`` with an empty build folder ran the partition's
stages at 8 threads; later commits changed only the repair rounds' script,
and the keys reran those stages alone. At the slow corner, at each stage's
own extraction (the flow's report for the routed base):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - What it changed
   * - routed base
     - -1.27 (flow), -1.660 (first round's extraction)
     - -8.28 (flow)
     - +0.051
     - none
   * - repair 1
     - -0.216
     - -1.496
     - +0.077
     - 8 clock drivers to ``buf_16``, 16 clock sink buffers, 25 hold buffers
   * - repair 2
     - -0.110
     - -0.110
     - +0.076
     - setup margin 0.2 ns
   * - repair 3, setup margin 0.02 ns
     - +0.004
     - 0
     - +0.077
     - 8 SRAM pin drivers, 1 load buffer, 20 nets routed again
   * - repair 3, margin 0.05 ns and slow-driver buffers (hand-off)
     - +0.107
     - 0
     - +0.077
     - as above, and one ``buf_8`` after a slow driver on a failing path

Full sign-off of the hand-off with a setup margin of 0.02 ns ended SIGNOFF
FAIL with 28 checks passed (DRC clean in 4,944 s, LVS, routing, antenna,
IR, the die-area goal) and two failed: ``record``, whose power of 21.89 mW
differs from the 20.9 mW that ``runs/signoff.csv`` holds from run beam-9,
and slack, which read -0.028 ns on two endpoints, the same path in func
and bist at slow::

    rpt_ready (in)                                   5.8760
    u_carrier_acc/_11700_/Y (sg13g2_nor2_1)  0.8025  0.6759   8.2175
    u_carrier_acc/g_entry[16].u_entry_gate/u_gate/GATE       8.2298
    slack (VIOLATED)                                          -0.0281

A margin of 0.05 ns gave +0.017 ns at the stage and
-0.015 ns at sign-off, and the resizer's last-gasp pass changed nothing:
the resizer does not take a buffer out there (the repair rounds now forbid
it), and sizing alone did not speed the 0.80 ns edge. The targeted round now
buffers a slow driver on a failing path as the repair rounds do (edge over
0.6 ns). One buffer went in, and sign-off's timing groups (slack, clocks,
electrical, parasitics, corners) then passed: setup +0.075 ns, hold
+0.077 ns, port skew 0.322 ns, in func, shift and bist at every corner.

The partition's record figures were then renewed from this layout
(``signoff run --only power --record``, 21.89 mW), and ``make signoff``
signed it off in a fresh clone of ``b3d5d9a``::

    PASS  drc          3 of 3 items passed, 4972 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prs_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's other figures went into ``runs/signoff.csv`` by a run of the
figure checks with ``--record`` (setup +0.075 ns, hold +0.077 ns, 533,758
um2 of cells, 1.770 m of wire), and ``signoff run --release`` on the same
build ended ``SIGNOFF PASS prs_beam: 30 passed`` as well.

Wall times of the stages (``build/keys/times.log``), with other runs sharing
the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ``beam-synth``, ``beam-floorplan``
     - 72 s, 68 s
   * - ``beam-place``
     - 654 s
   * - ``beam-cts``
     - 187 s
   * - ``beam-route``
     - 3,882 s
   * - ``beam-routed`` (finish and GDS)
     - 247 s
   * - ``beam-eco1``
     - 1,832 s (3,076 s for the try with a full global route)
   * - ``beam-eco``
     - 2,061 s
   * - ``beam-final``
     - 706 s; 747 s with the slow-driver buffers
   * - ``top-beam-views`` to ``top-cts`` (trial 2, 6 threads)
     - 114 s, 7 s, 27 s, 448 s, 60 s

The partition thus takes about 2.7 hours from a fresh clone to its
hand-off, and its sign-off about 1.5 hours more beside the top's flow.

The top's rebuild (run top-8)
-----------------------------

The top ran in the same clone, on the views that the partition's hand-off
gave (insertion delay 2.045 ns in the slow view), 8 threads a stage. At the
slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - What it changed
   * - tree step, as built (estimates)
     - not read
     - not read
     - partition pins 1.381 to 1.428 ns; top registers 3.425 to 3.969 ns,
       mean 3.700
   * - tree step, balanced (estimates)
     - not read
     - not read
     - top registers 3.334 to 3.666 ns, mean 3.498, target 3.476, in three
       rounds (4 branch heads taken out, 17 moved up a level)
   * - routed, balance on the extraction
     - -0.370 (TNS -0.825)
     - -0.007
     - the routed trunk reached the partitions at 0.880 to 1.290 ns: 12
       buffers brought all four pins to 1.438 to 1.455 ns; 6 buffers on four
       early branches, top registers 3.346 to 3.633 ns, mean 3.501 on a
       target of 3.501
   * - repair round, every net routed again
     - +0.003
     - +0.065
     - 67 buffers and 24 resizes on 122 nets over a limit, 8 slow-driver
       buffers, 21 hold buffers, 95 diodes
   * - targeted round
     - +0.068
     - +0.065
     - 2 ``buf_1`` drivers at their capacitance limit to ``buf_2``, 2
       slow-driver buffers, 8 nets routed again
   * - trunk widening
     - as above
     - as above
     - 9 of 13 tapered Metal2 segments widened, metal only

The first targeted round had no capacitance margin. Sign-off of its
layout stopped at::

    FAIL  electrical   25 of 28 items passed, 112 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place4465/X 300.1 fF (at most 300)

``place4465`` is a ``buf_1`` on a 1.1 mm net into ``u_beam0/cfg_wdata[28]``
whose wire the repair round's routing left at the limit, and the targeted
round's own report read it just under. The round now treats a driver within
3% of its limit as over it, and a buffer driver takes the next drive
strength up, since a buffer amid the far loads of a net with one load would
stand at that load. The partition's targeted round keeps no margin, so its
stage is unchanged. The trunk widening stage also stopped on its last line
at first (it copied a constraints file that the targeted round no longer
writes); both were fixed, and the last two stages ran again in a second
clone (``/tmp/t3`` on a copy of the build folder) from the rebuild's
repair round, with the partition's stages and their sign-off taken as they
were.

On that layout electrical and slack passed, and sign-off's routing check
found one short::

    FAIL  routing      5 of 6 items passed, 2976 s
            fail rules/Short/Metal2: 1 in .../routing/violations.txt: balancenet6638 and inst:u_beam2 at 3396.247 1356.670 um

The partition's abstract covers its whole area on Metal2 and leaves only the
pins. The router landed the trunk's 0.4 um drop onto ``u_beam2/clk`` at
x 3396.095 um, 0.095 um east of the pin's centre, so the drop stood 0.095 um
outside the 0.4 um pin. The other three drops are centred, since the router
found an access point on the pin's centre there. The widening stage now
moves such a drop onto the pin's centre line, with the via and the segment
above it, where none of the moved shapes comes closer to another net or an
obstruction than the routed shapes did::

    partition pin drops to move: 1
    drop of balancenet6638 onto u_beam2/clk moved by -0.095 um onto the pin's centre
    trunk widening: 9 segments widened in 5 nets, 4 skipped, 0 widened under the rule's spacing

The top's hand-off (run top-8 final) is that stage's result, at ``29cb7d2``.

Clock balance and flat timing on the rebuild
--------------------------------------------

Flat timing of both final netlists (``make flat-sta``) gives the arrivals
of ``clk`` at slow and fast; the full table is in the specification (Sizes
and floorplan, As built). The top's registers sit at a mean of 3.498 ns at
slow against the target of 3.501 ns, the latest partition pin plus the
slow view's 2.045 ns. The partitions' registers have means of 3.209 to
3.349 ns, so the top's registers come 0.15 to 0.29 ns after them at slow
and 0.06 to 0.16 ns after them at fast; the view's figure lies near the
partition's latest registers (3.546 to 3.686 ns), not its mean.

.. list-table::
   :header-rows: 1

   * - Flat check (func and bist alike)
     - Run top-7 final, top's reference
     - Run top-8 final
   * - setup, slow
     - -0.070 ns (``rx3_valid`` into a partition's ingress)
     - +0.068 ns (inside the top's configuration block)
   * - hold, slow
     - +0.249 ns
     - +0.176 ns
   * - hold, fast
     - +0.058 ns
     - +0.065 ns

The three worst setup endpoints of the flat run are all inside the top, the
third at +0.125 ns, so every path into a partition keeps at least 0.125 ns
where run top-7 final missed by 0.070 ns: the late top clock and the views
without the derate had cost at least 0.195 ns there. Both reports name the
same reference register for the ports::

    REFERENCE func slow clk u_cfg.cfg_wdata[7]$_DFF_PN0_/CLK
    set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_cfg.cfg_wdata[7]$_DFF_PN0_/CLK}] [get_ports {rx0_bin[0]}]

The first line is the flat session's, the second the top's sign-off
effective constraints (func, slow).

The release rebuild (runs beam-11 and top-9)
--------------------------------------------

Release 1.0 came first from the chain of runs beam-10 and top-8, whose
top's last two stages ran again in a second clone. This rebuild is the one
uninterrupted ``make signoff`` that the pass asked for: a fresh clone of
``a37bdf1`` with an empty build folder, started at 09:49 UTC on 2026-12-26
and ended at 15:03 (5 hours 14 minutes), with no stage run by hand. Trial
runs of ``antenna.rst`` used 3 to 4 more cores of the machine until 11:50.

The first start, at ``dfd3443``, stopped after 60 s. ``make signoff``
starts both levels with ``make -j2``; the job server reached the flow's own
make, whose three do- targets of the synthesis stage then ran at once, and
synthesis read its netlist before it was written::

    Error: synth_odb.tcl, 4 cannot read file .../prs_beam/base/1_2_yosys.v.
    make[1]: *** [Makefile:63: beam-synth] Error 2

Each stage's flow make now runs with ``-j1`` (``a37bdf1``). The earlier
rebuild had started its partition with a plain ``make beam-final``, which
is why it had not met this. ``dfd3443`` also made ``make signoff`` run both
levels' sign-off with the release bars (``--release``).

Wall times of the stages (``build/keys/times.log``), 8 threads a stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Stage
     - Wall time
   * - ``beam-synth``
     - 92 s
     - ``top-beam-views``
     - 180 s
   * - ``beam-floorplan``
     - 71 s
     - ``top-synth``, ``top-floorplan``
     - 16 s, 49 s
   * - ``beam-place``
     - 385 s
     - ``top-place``
     - 334 s
   * - ``beam-cts``
     - 121 s
     - ``top-cts``
     - 71 s
   * - ``beam-route``
     - 2,585 s
     - ``top-route``
     - 1,426 s
   * - ``beam-routed``
     - 195 s
     - ``top-routed``
     - 295 s
   * - ``beam-eco1``
     - 2,106 s
     - ``top-eco``
     - 1,887 s
   * - ``beam-eco``
     - 2,381 s
     - ``top-patch``
     - 519 s
   * - ``beam-final``
     - 708 s
     - ``top-final``
     - 275 s
   * - partition's sign-off (beside the top's flow)
     - 911 s
     - top's sign-off
     - 2,579 s
   * - own checks, both levels
     - 42 minutes
     -
     -

The partition reached its hand-off 2 hours 24 minutes after the start,
the top 1 hour 24 minutes later, and the top's sign-off and the own checks
took the last 1 hour 25 minutes. A rerun from the cached build, with
nothing changed, runs no stage.

Every stage gave what the chain of beam-10 and top-8 gave. Compared with
runs beam-10 final and top-8 final, the final DEF and netlist of both
levels, the partition's abstract and its three Liberty views and the top's
routed database are equal byte for byte (md5 sums). The two final GDS files
have the same records apart from the library's and each cell's dates, and
the partition's SPEF differs only in its ``*DATE`` line. The figures of
release 1.0 therefore hold for this build unchanged, and ``signoff``'s
record check, which compares every figure with ``runs/signoff.csv``,
passed at both levels.

Sign-off with the release bars, from the run's logs::

    PASS  drc          3 of 3 items passed, 909 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prs_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  routing      6 of 6 items passed, 2220 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks of ``a37bdf1`` (``scripts/signoff.sh``) ended::

    failed: trunk-width
    prs_beam: PASS
    prs_top: PASS
    signoff: 10 passed, 1 failed

* ``bist-fault``: 2 of 2 faults caught (write enable held at 1 in beam 2's
  mask SRAM and in the plan SRAM).
* ``scan-sim``: 8 partition chains of 614 or 615 flops; 14 top chains, 8
  of 2,456 or 2,460 flops through the four partitions, 4 of 321 or 322, one
  of 86 on ``pclk`` and one of 79 on ``tck`` ending on the falling-edge
  flop; 0 of 14 failed.
* ``netlist-xcheck``: every control output known after reset at both
  levels.
* ``netlist-bist``: all 14 SRAMs pass clean; the stuck bit and both write
  enable faults each fail their SRAM alone.
* ``ir-em``: VDD 0.941% and VSS 0.842% at 1.25 x over both levels; EM
  passes on every rail of both levels, the highest load at 73.1% of the
  bar; top supply taps 11.8 to 25.3 mA at 1.0 x.
* ``tm2-spacing``: closest wide TopMetal2 runs 5.000 um apart.
* ``flat-sta``: setup +0.068 ns, hold +0.176 ns at slow and +0.065 ns at
  fast, in func and bist, from ``REFERENCE func slow clk
  u_cfg.cfg_wdata[7]$_DFF_PN0_/CLK``.
* ``trunk-width``: 1 failure, the segment of ``signoff/pending``.
* ``check-layout``: partition at 52.1%, channels 39.84 um, pins and
  orientations as specified.

``make antenna-strict`` came after ``a37bdf1``, so this run did not include
it. Run on the same build's GDS afterwards, it gave what it gives on run
top-8 final: 4 gate shapes in the partition and 76 in the top
(``antenna.rst``).

Release 1.1 rebuild, first try (runs beam-14 and top-11)
--------------------------------------------------------

One ``make signoff`` from a fresh clone of ``ec5e836`` with an empty build
folder, started at 01:32 UTC on 2026-12-27, 8 threads a stage. Trial runs
used up to 8 more threads from 04:04 (run beam-15 and the patch trial
below), so the wall times from ``top-place`` on are longer than on an idle
machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Stage
     - Wall time
   * - ``beam-synth``, ``beam-floorplan``
     - 55 s, 45 s
     - ``top-beam-views``
     - 196 s
   * - ``beam-place``, ``beam-cts``
     - 267 s, 92 s
     - ``top-synth``, ``top-floorplan``
     - 14 s, 40 s
   * - ``beam-route``
     - 2,096 s
     - ``top-place``, ``top-cts``
     - 1,057 s, 73 s
   * - ``beam-routed``
     - 181 s
     - ``top-route``, ``top-routed``
     - 1,802 s, 251 s
   * - ``beam-eco1``
     - 2,527 s
     - ``top-eco``
     - 1,494 s
   * - ``beam-eco``
     - 2,220 s
     - ``top-patch``
     - 634 s
   * - ``beam-final``
     - 1,141 s
     - ``top-final``
     - 274 s
   * - partition's sign-off
     - 855 s of DRC, 15 minutes in all
     - top's sign-off
     - 2,606 s (routing), 2,447 s (DRC)

The partition (run beam-14) signed off with the release bars::

    PASS  drc          3 of 3 items passed, 855 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prs_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.177 ns, hold +0.078 ns, 22.21 mW, cells 542,464 um2 (52.7%).
The second repair round sized the scan-enable tree to within 0.008 ns of
its bound (``ECO scan_en within 7.374937 ns of the edge, worst slack
-0.008267 ns``). Sign-off's note says that a release over 10,000 cells
leaves out the kit's extra DRC rules, which is why the DRC took 855 s
where the run without ``--release`` on beam-12 took 4,384 s.

Three findings stopped the release:

1. **The pin diodes sat behind the port buffers.** The views stage read
   ``beam_lef_antenna: 303 signal pins annotated, 0 of 161 inputs with
   diode diffusion`` (160 of 161 on run beam-12). In the partition's final
   database every ``pin_diode_*`` is on the net between the port buffer
   (``input529``, from the placement stage's ``buffer_ports``) and the
   logic; on tree-stage nets such as ``net517`` a hold cell
   (``hold13025``) stands between the port and the buffer too. The port
   buffering moves all loads of the port's net onto the buffer's output,
   the diode with them. The abstract therefore gave the inputs no
   diffusion, and nothing stopped the chain. Fixed in ``4d89586``:
   ``pin_diode_nets.tcl`` puts each diode back on its port's net before
   global routing (160 of 160 on beam-14's tree database), and the
   annotation now stops on a signal input other than ``clk`` without a
   diode from the routed partition on (it failed on beam-14's final
   database, ``160 signal inputs have no diode ... the first:
   bist_addr[0]``, and passed on beam-12's).
2. **Four clock trunk nets open after the top's patch round.** The top's
   sign-off (run top-11) failed routing, LVS, parasitics and DRC on the
   same four nets::

       fail opens: 4 of 9363 signal nets open: clknet_leaf_5_clk (balancebuf6451/A on Metal1 at 4610.690 1370.455 um does not reach clkbuf_leaf_5_clk/X), ...
       fail rule/M3.d: 3 of 'Min. Metal3 area (µm²) = 0.144' at (4596.96, 1425.90) in prs_top, ...

   ``scripts/spef_opens.py`` (``bfd901c``) reads each stage's extracted
   SPEF: the routed top and the first repair round have no open net, the
   patch round and the final have these four. In the DEF, the patch
   round's detailed route wrote ``clknet_leaf_5_clk`` again without its
   1 mm Metal3 run from x 3,549.6 to 4,597.0 um and without its taper
   marks, though the net was not on the round's list to route again; the
   router had worked through 393 violations after the antenna repair's 17
   diodes. The patch round now extracts its own wiring after its antenna
   rounds and routes every open net again (``route_opens.tcl``). The
   patch trial below found the same four nets and left none open after
   one round.
3. **Two trunk drops short the partitions.** Sign-off's routing check:
   ``rules/Short/Metal2: balancenet6443 and inst:u_beam2 at 3396.247
   1356.670 um, balancenet6451 and inst:u_beam3 at 4605.847 1356.670
   um``. These are the two drops onto the partitions' ``clk`` pins that
   the widening stage left in place (``drop of balancenet6451 onto
   u_beam3/clk continues away from the pin, left as it is``), 0.095 um
   off the pin's centre, so the 0.4 um drop reaches the partition's
   Metal2 obstruction. Run top-8 had the same kind of short. Not fixed.

The top's record check also failed against release 1.0's figures:
setup +0.223 ns against 0.068 (allowed 0.15), cell area 187,180 against
182,781 um2 (+2.4%) and 6,044 excepted endpoints against 6,052.

The own checks (four queues side by side) on this build:

* passed: ``bist-fault``, ``scan-sim`` (0 of 8 partition and 0 of 14 top
  chains failed), ``netlist-xcheck``, ``netlist-bist`` (14 SRAMs clean,
  each planted fault fails its SRAM alone), ``ir-em`` (VDD 0.864% and VSS
  0.825% at 1.25 x over both levels, EM passes), ``tm2-spacing``,
  ``check-layout`` (partition 52.7%, channels 39.84 um).
* failed: ``flat-sta`` stopped before timing (``4 partly annotated``
  drivers, the open trunk nets), so shift was not timed flat;
  ``trunk-width`` 1 failure, ``clknet_1_1_1_clk`` at (2941.92, 1461.18),
  the segment that the widening stage skipped.
* ``antenna-strict``: the partition's GDS passes (0 gate shapes); the
  top's too (0 gate shapes, ``ANTENNA-STRICT PASS``), the first top GDS
  to pass it (``antenna.rst``).

``make signoff`` ended::

    failed: top-signoff
    failed: flat-sta
    failed: trunk-width
    prs_beam: PASS
    prs_top: FAIL
    signoff: 9 passed, 3 failed

Patch trial on run top-11
~~~~~~~~~~~~~~~~~~~~~~~~~

A clone of ``bfd901c`` with a copy of top-11's build, ``make -o top-eco
top-patch`` then ``make -o top-patch top-final``. The patch round found
and mended the opens::

    ECO open: clknet_leaf_5_clk in 2 pieces, the smallest with balancebuf6451/A
    ECO open: clknet_leaf_9_clk in 2 pieces, the smallest with balancebuf6460/A
    ECO open: balancenet6454 in 2 pieces, the smallest with delaybuf_75_clk/A
    ECO open: balancenet6459 in 2 pieces, the smallest with balancebuf6467/A
    [INFO FLW-1012] route opens: none after 1 rounds of routing again

and ``scripts/spef_opens.py`` read 9,353 nets and 0 open on its extraction.
The widening stage then stopped on one of the nets routed again::

    [ERROR FLW-0984] diagonal segment (2163.840 1435.560) to (2166.720 1434.300)

The rerouted net had a path that starts at its own first point and only
touches a junction (a SHORT path); the widening stage's reader drew a
segment from the junction to that point. With SHORT and VWIRE paths read
as starting at their first point (``trunk_widen.tcl``), the stage passed
that net, found 7 tapered Metal2 segments, widened 6 and skipped
``clknet_1_1_1_clk`` as on run top-11, then stopped when it wrote
``balancenet6442`` back::

    [ERROR FLW-0985] net balancenet6442: the wire read back differs from the one written at record 8 of 13 (read 15): written {point 2186400 1358700 {} 0}, read {point 2186400 1379070 {} 0}

The patch round's reroute had written that net again too (in run top-11 it
started at the partition pin; now it starts at the buffer's Metal1 pin),
and the encoder splits the widened path where its via takes it to Metal2.
The stage now accepts a wire read back in other paths when it draws the
same shapes. With that, the widening stage ended::

    trunk widening: 6 segments widened in 3 nets, 1 skipped, 0 widened under the rule's spacing
    antenna check after widening: 0 nets in violation

and ``scripts/spef_opens.py`` read 9,353 nets and 0 open on the final
extraction. ``make trunk-width`` on the trial's final: 1 failure, the
skipped ``clknet_1_1_1_clk`` segment, as on run top-11. Sign-off's LVS and
parasitics checks on the trial's final (``--only lvs,parasitics``):
``PASS  lvs  11 of 11 items passed, 742 s`` and ``PASS  parasitics  3 of
3 items passed``, so the four opens of run top-11 are gone.
The two drops that short the partitions are unchanged in the trial, so
its routing check would fail as run top-11's did; it was not run.

Drop, patch and widening trials on run top-11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**The drop shorts.** In run top-11's routed top (``top-eco``) the two
drops onto ``u_beam2/clk`` and ``u_beam3/clk`` are tapered, 0.2 um wide at
x 3,396.095 and 4,605.695 um, inside the 0.4 um pins (centres 3,396.000
and 4,605.600 um, each on a Metal2 track). The patch round's detailed
route wrote the two nets back without their taper marks (the routed top's
DEF has 274 ``TAPER`` marks, the patch round's 82), so they came back at
the rule's 0.4 um, 0.095 um over the pin's east edge and into the
abstract's Metal2 obstruction. The widening stage's centring could not
move them, since it shifted every point within 2 um of the pin and bent
the leg that turns off the drop (``FLW-0984`` caught and reported as
``continues away from the pin``). Since ``fb411d4`` it shifts only the
points on the drop's own line, so that leg is lengthened. On the patch
trial's layout::

    drop of balancenet6443 onto u_beam2/clk moved by -0.095 um onto the pin's centre
    drop of balancenet6451 onto u_beam3/clk moved by -0.095 um onto the pin's centre

**The minimum-area patches.** Sign-off's routing and DRC checks
(``--only routing,drc``) on that trial's final failed on minimum area::

    fail rules/Min_Area/Metal2: 6178 in .../routing/violations.txt: _0003_ at 3017.760 1490.580 um, ...
    fail rules/Min_Area/Metal3: 1248 ...
    fail rules/Min_Area/Metal4: 753 ...
    fail rules/NS_Metal/Metal2: 1 ...: beam_wdata[69] at 3257.810 1375.250 um

Run top-11 itself (the patch round without ``route_opens.tcl``) had 5
such markers, at the loose ends of the open nets. The open-net check
extracted the wiring in the patch round's own session, and an extraction
rewrites every wire without the router's minimum-area patches (the
reason why the round's final extraction already comes after its database
is written). Since ``edfb5ac`` the check extracts in a session of its own,
on a copy of the database (``route_opens.tcl``). The patch round again on
top-11's repair-round database: the same four nets open, routed again,
``route opens: none after 1 rounds of routing again``.

**The last tapered segment.** The router tapers ``clknet_1_1_1_clk``
into ``delaybuf_69_clk`` on Metal2 from its Metal1 via at x 2,941.92 um
to its Metal2 via at 2,942.88 um. At full width the segment reaches
2,941.72 um, 0.18 um from net ``_0078_`` at 2,941.54 um, where 0.21 um is
needed, so every widening so far skipped it. Both its ends stand on
vias, whose pads already enclose the cuts, so the segment can end flush
at the vias' centres, 0.1 um shorter than the router's own tapered end.
The widening stage now tries a skipped path again with its ends flush
where a via of the net stands. On the trial's patched layout::

    flush ends: clknet_1_1_1_clk (2941.920 1460.980) to (2942.880 1461.380) keeps its spacing with 2 ends flush at their vias
    trunk widening: 7 segments widened in 6 nets, 0 skipped, 1 widened under the rule's spacing

and ``make trunk-width`` passes on it: ``trunk_width: pass``. The segment
stands 0.380 um from ``_0078_``, above the LEF's 0.21 um and under the
rule's 0.42 um, which the router keeps as a target and sign-off does not
check (``nets with a non-default rule were held to the LEF's spacing``).

Sign-off on that trial's final (a clone of ``edfb5ac`` with the widening
stage of ``fc417fa``, on a copy of the patch trial's build, ``--only
routing,drc,lvs``)::

    PASS  lvs          11 of 11 items passed, 823 s
    PASS  routing      6 of 6 items passed, 1928 s
    PASS  drc          3 of 3 items passed, 2215 s

So the drop shorts, the lost patches and the opens are gone on the same
layout, and the trunk is at full width. The full sign-off of that layout
with ``--release`` (run top-11 trial 2 in ``runs/README.rst``) passed 30
checks, DRC in 2,414 s and routing in 2,079 s, and failed only the record
against release 1.0's figures::

    fail cell_area_um2: 1.8718e+05, recorded as 1.8278e+05 (within 3.66e+03)
    fail excepted_endpoints: 6044, recorded as 6052 (within 0.02)
    SIGNOFF FAIL prs_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The cell area is 2.4% above release 1.0's; the diodes beside the 697 top
gates that partition outputs drive are among the cells added since, and
the rest of the difference was not broken down. The excepted endpoints
fell from 6,052 to 6,044; which ones was not read. Both figures are
renewed with ``--record`` on the build that is signed off.

Release 1.1 rebuild (runs beam-16 and top-12)
---------------------------------------------

One ``make signoff`` in a fresh clone of ``fb411d4`` with an empty build
folder, 8 threads a stage, started at 07:37 on an otherwise busy machine
(the trials above ran beside it). Two fixes landed while it ran, each to a
stage that had not started, and the clone took them by a fast-forward
pull:

* ``edfb5ac`` (``route_opens.tcl``, an input of ``beam-final`` and
  ``top-patch``), pulled while ``beam-route`` ran;
* ``fc417fa`` (``trunk_widen.tcl``, the input of ``top-final``), pulled
  while the partition's first repair round ran.

Each stage's key is the hash of its inputs' content, its settings and the
keys before it, so the build is the one that a fresh clone of
``fc417fa`` makes. A fresh clone of the README's commit, pointed at this
build folder, reports every stage of both levels up to date with the same
keys (``make top-final``, below).

Stage wall times (build/keys/times.log):

.. list-table::
   :header-rows: 1

   * - Partition stage
     - Time
     - Top stage
     - Time
   * - ``beam-synth``, ``beam-floorplan``
     - 75 s, 54 s
     - ``top-beam-views``
     - 167 s
   * - ``beam-place``, ``beam-cts``
     - 484 s, 120 s
     - ``top-synth``, ``top-floorplan``
     - 11 s, 40 s
   * - ``beam-route``
     - 2,978 s
     - ``top-place``, ``top-cts``
     - 718 s, 61 s
   * - ``beam-routed``
     - 276 s
     - ``top-route``, ``top-routed``
     - 1,186 s, 230 s
   * - ``beam-eco1``
     - 2,918 s
     - ``top-eco``
     - 1,160 s
   * - ``beam-eco``
     - 2,671 s
     - ``top-patch``
     - 834 s
   * - ``beam-final``
     - 779 s
     - ``top-final``
     - 272 s
   * - partition's sign-off
     - 733 s of DRC, 12 minutes in all
     - top's sign-off
     - 2,376 s (routing), 2,679 s (DRC), 45 minutes in all

The top's final layout was written 4 hours 10 minutes after the start.

The partition (run beam-16) signed off with the release bars, and every
sign-off figure equals run beam-15's::

    PASS  drc          3 of 3 items passed, 733 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prs_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.134 ns, hold +0.078 ns, 22.09 mW, cells 542,250 um2 (52.7%),
port skew 0.430 ns. All 160 pin diodes went back onto their ports' nets
before global routing (``FLW-1006 pin diodes: 160 on their ports' nets,
160 moved back from the port buffers' outputs``), and the abstract reads
``160 of 161 inputs with diode diffusion`` (``clk`` has none and needs
none at the top, where the trunk's buffer drives it). The second repair
round sized the scan-enable tree to 0.031 ns over its 2.2 ns bound
(``ECO scan_en within 7.390042 ns of the edge, worst slack -0.031372
ns``); flat timing in shift below is what the bound serves. The
targeted round's open-net check found no open net.

The top (run top-12): the patch round found three trunk nets open after
its antenna rounds and routed them again::

    ECO open: clknet_leaf_5_clk in 2 pieces, the smallest with balancebuf5759/A
    ECO open: clknet_leaf_9_clk in 3 pieces, the smallest with balancebuf6483/A
    ECO open: delaynet_16_clk in 2 pieces, the smallest with delaybuf_17_clk/A
    [INFO FLW-1012] route opens: none after 1 rounds of routing again

and the widening stage::

    drop of balancenet6484 onto u_beam3/clk moved by -0.095 um onto the pin's centre
    trunk widening: 13 segments widened in 8 nets, 0 skipped, 0 widened under the rule's spacing

The top's sign-off in that ``make signoff`` passed 30 checks and failed
the record alone::

    PASS  routing      6 of 6 items passed, 2376 s
    PASS  drc          3 of 3 items passed, 2679 s
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.24391, recorded as 0.067753 (within 0.15)
    SIGNOFF FAIL prs_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Setup had moved from release 1.0's +0.068 ns to +0.244 ns. The top's
figures were renewed on this build in a second clone (``signoff run
signoff/prs_top.toml --only placement,slack,exceptions,constrained,power,size
--record``, 12 figures, committed as ``bff3ed8``), and the top's full
sign-off with the release bars ran again on the same build from a clone of
``bff3ed8``, beside the first::

    PASS  lvs          11 of 11 items passed, 1126 s
    PASS  routing      6 of 6 items passed, 2210 s
    PASS  drc          3 of 3 items passed, 2548 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.244 ns (func and bist), shift setup +0.552 ns, hold +0.058 ns,
107.72 mW, cells 185,931 um2, port skew 0.153 ns. That second run's
folder is the one that ``make handoff`` read.
