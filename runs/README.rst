Runs
====

One row for each flow run that decided something. Slacks are at the slow
corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty, ideal clocks before the tree; hold is the worst
at slow and fast. Area is placed standard cells plus macros. The RTL column
names the commit whose RTL the run read; "worktree" marks RTL that was
committed later with small changes. Figures marked *est.* rest on the SRAMs'
Liberty timing only (no layout of the macro clock branch yet).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - beam-1
     - prs_beam
     - worktree before ``7fb6a1f``, N 32
     - placed
     - -0.23
     - -3.38
     - not read
     - not routed
     - not run
     - 699,187, 50%
   * - beam-2
     - prs_beam
     - ``96fc26d``, N 34
     - placed, before setup repair
     - -0.54
     - not read
     - -0.59 / -0.24 (macro inputs)
     - not routed
     - not run
     - not read
   * - beam-3
     - prs_beam
     - ``96fc26d``, N 34
     - placed, after setup repair; tree built
     - +0.157 placed, +0.008 after the tree
     - 0
     - +0.140 / +0.080 after the tree, 466 delay cells
     - not routed
     - not run
     - 716,465, 48%
   * - beam-4
     - prs_beam
     - ``7275102``
     - placed
     - +0.12 with no repair needed
     - 0
     - not read
     - not routed
     - not run
     - 718,786, 48%
   * - beam-5
     - prs_beam
     - ``a4295df``
     - tree built; global route failed
     - -0.002 after the tree
     - 0
     - +0.080 margin met, 499 delay cells
     - 24 (macros' east ends)
     - not reached
     - 765,830, 51%
   * - beam-6
     - prs_beam
     - ``25aa257``
     - global route clean; detailed route stopped at iteration 9
     - +0.021 after the tree
     - 0
     - +0.080 margin met, 607 delay cells
     - 0
     - 989 (shorts and spacing over the SRAMs)
     - 777,522, 52% after global route
   * - beam-7
     - prs_beam
     - ``0632897``
     - detailed route stopped at iteration 12 (blockages over the SRAMs)
     - not read
     - not read
     - not read
     - 0
     - 592, on TopMetal1
     - 777,522, 52% after global route
   * - beam-8
     - prs_beam
     - ``94f1d20``
     - GDS (TopMetal1 tracks at 3.28 um)
     - -0.52 (flow's extraction)
     - -2.23
     - +0.080 margin met, 338 delay cells
     - 0
     - 0
     - 778,507, 52%
   * - top-1
     - prs_top
     - worktree at ``7275102``, partitions as placed abstracts
     - placed at density 0.35
     - -3.25
     - -118.66
     - not read
     - not routed
     - not run
     - 6,162,643 incl. partitions; 43% more wire than top-2
   * - top-2
     - prs_top
     - ``7275102``, density 0.60
     - placed; a trial global route of 3 iterations
     - -0.57
     - -6.12
     - -0.69 (SRAM ``A_DIN``, finding B3)
     - 12,851, mostly Metal3 and Metal5 in the north strip
     - not run
     - die 4,879.68 x 1,538.46
   * - top-3
     - prs_top
     - ``6643718``, a clean rebuild of both levels
     - placed
     - -1.23
     - -9.81
     - not read
     - not routed
     - not run
     - die 4,879.68 x 1,538.46
   * - top-4
     - prs_top
     - ``dcd5b0f``
     - placed; tree; trial global route stopped
     - +0.01 placed, +0.044 after the tree
     - 0
     - +0.080 margin met, 551 delay cells
     - not converged after 25 min (north strip 260 um)
     - not run
     - die 4,879.68 x 1,538.46
   * - top-5
     - prs_top
     - ``dcd5b0f``
     - routed, final (GDS waits for the partition's)
     - +0.24 (flow's extraction)
     - 0
     - -0.02 (flow's report, one path)
     - 0
     - 0
     - die 4,879.68 x 1,701
   * - top-6
     - prs_top
     - ``58ad0c7``
     - routed, final, on the routed views of run beam-8
     - -0.537 at sign-off (func); shift -6.35 on ``scan_en``
     - not read
     - -0.072 (output hold, fast)
     - 0
     - 0 router violations; sign-off DRC clean (2,122 s)
     - die 4,879.68 x 1,701
   * - beam-9
     - prs_beam
     - RTL of ``58ad0c7``
     - GDS; estimates at sign-off's capacitance, ``scan_en`` budget, 5%
       reserves above Metal3
     - +0.000 at global route; -0.30 (flow's extraction, nominal)
     - -3.90 (flow's extraction)
     - +0.081 margin met, 64 delay cells at global route
     - 0 (3 at 10% reserves, which stopped the route)
     - 0
     - 778,387, 52%
   * - beam-9 repair 1
     - prs_beam
     - RTL of ``58ad0c7``
     - post-route repair, every net routed again
     - -0.160 at sign-off (8 endpoints)
     - -0.385 at sign-off
     - +0.002 at sign-off
     - 0
     - 0
     - 781,087, 52%
   * - beam-9 repair 2
     - prs_beam
     - RTL of ``58ad0c7``
     - second repair round; the partition's hand-off
     - -0.041 (stage's extraction)
     - -0.041
     - +0.076
     - 0
     - 0
     - see ``closure.rst``
   * - top-7
     - prs_top
     - RTL of ``58ad0c7``
     - routed on the views of run beam-8, ``scan_en`` timed from tck;
       then repaired on run beam-9's final views
     - -0.29 at global route (``u_beam3/scan_en``, beam-8 views);
       -1.150 before repair, +0.110 after (stage's figures)
     - -2.341 before repair
     - -0.038 before repair
     - 0
     - 0 router violations
     - die 4,879.68 x 1,701
   * - beam-9 repair 3
     - prs_beam
     - RTL of ``58ad0c7``
     - targeted repair, 11 nets routed again; the partition's hand-off
     - +0.116 at sign-off
     - 0
     - +0.058 at sign-off
     - 0
     - 0; sign-off DRC clean (4,282 s)
     - 782,444 (cells 532,390, SRAMs 250,054), 52.0%
   * - top-7 repair 2
     - prs_top
     - RTL of ``58ad0c7``
     - targeted repair on run beam-9's final abstract, 17 nets routed
       again
     - +0.101 (stage's figures); sign-off slack passes
     - 0
     - +0.051 (stage's figures)
     - 0
     - 0 router violations; sign-off LVS found ``clknet_leaf_9_clk`` open
     - die 4,879.68 x 1,701
   * - top-7 trunk
     - prs_top
     - RTL of ``58ad0c7``
     - the 18 clock trunk nets routed again; the top's hand-off
     - +0.093 at sign-off
     - 0
     - +0.038 at sign-off
     - 0
     - 0; sign-off DRC clean (1,806 s), LVS clean
     - die 4,879.68 x 1,701
   * - top-7 taps
     - prs_top
     - RTL of ``58ad0c7``
     - the three north VSS taps moved to the north edge by a metal-only
       stage
     - +0.093 at sign-off
     - 0
     - +0.038 at sign-off
     - 0
     - 0; sign-off DRC clean (2,222 s), LVS clean; SIGNOFF PASS
     - die 4,879.68 x 1,701
   * - top-7 bist
     - prs_top
     - RTL of ``58ad0c7``
     - ``place4872`` (BIST data to the four partitions) resized to
       ``sg13g2_buf_4``, 2 nets routed again
     - +0.090 at sign-off
     - 0
     - +0.035 at sign-off
     - 0
     - 0 router violations; sign-off routing found 8 Metal2 shorts of the
       trunk's drops with the partitions' obstructions
     - die 4,879.68 x 1,701
   * - top-7 final
     - prs_top
     - RTL of ``58ad0c7``
     - the 18 trunk nets routed again; the top's hand-off
     - +0.093 at sign-off
     - 0
     - +0.038 at sign-off
     - 0
     - 0; sign-off DRC clean (2,382 s), LVS and routing clean; SIGNOFF PASS
     - die 4,879.68 x 1,701

   * - beam-10
     - prs_beam
     - ``9a6deb5`` (BIST change of row F1), clean rebuild
     - GDS, from a fresh clone by the keyed stages
     - -1.27 (flow's report); -1.660 at the first round's extraction
     - -8.28 (flow's report)
     - +0.051 at the first round's extraction
     - 0
     - 0 router violations
     - core as run beam-9
   * - beam-10 repair 1
     - prs_beam
     - ``9a6deb5``
     - first repair round (incremental routing, no buffer removal; a try
       with a full global route read -1.064)
     - -0.216 (stage's extraction)
     - -1.496
     - +0.077
     - 0
     - 0 router violations
     - 25 hold buffers, 16 clock sink buffers, 8 clock drivers upsized
   * - beam-10 repair 2
     - prs_beam
     - ``9a6deb5``
     - second repair round
     - -0.110 (stage's extraction)
     - -0.110
     - +0.076
     - 0
     - 0 router violations
     - not read
   * - beam-10 repair 3
     - prs_beam
     - ``9a6deb5``
     - targeted repair at 0.02 ns of setup margin, 20 nets routed again (8
       SRAM pin drivers, 1 load buffer)
     - +0.004 (stage); -0.028 at sign-off, 2 endpoints
     - -0.028 at sign-off
     - +0.077
     - 0
     - 0 router violations; full sign-off: 28 checks pass, DRC clean
       (4,944 s), LVS and routing clean; slack and record fail
     - not read
   * - beam-10 repair 3b
     - prs_beam
     - ``ffacbcd`` flow
     - targeted repair at 0.05 ns with a buffer after one slow driver; the
       partition's hand-off
     - +0.107 (stage); +0.075 at sign-off
     - 0
     - +0.077 at sign-off
     - 0
     - 0 router violations; sign-off's timing groups pass; full sign-off
       not run
     - not read
   * - top-8 trial
     - prs_top
     - ``9a6deb5``, on the views of run beam-9 round 3 and the floorplan of
       run top-7
     - placement, tree with the balance, route, repair round with the
       balance on the extraction (5 threads)
     - -0.159 before the round, +0.146 after (stage's extraction)
     - 0
     - +0.080 (stage's extraction)
     - 0
     - layout not written (script edited on disk during the run)
     - 175 partition input drivers
   * - top-8 trial 2
     - prs_top
     - ``b3fcacc``, on the views of run beam-10 before its repair rounds,
       with the derate
     - the keyed chain through routing (48 min) and the repair round, with
       the insert-only balance on the routed trunk
     - -0.677 before the round, -0.036 after (stage's extraction)
     - -0.036
     - +0.074
     - 0
     - repair round's routing complete; not taken further
     - 170 partition input drivers; top registers 0.03 ns after the
       partitions' mean at slow
   * - beam-10 final
     - prs_beam
     - ``b3d5d9a``, clean rebuild (``make signoff`` in a fresh clone)
     - the hand-off of repair 3b, signed off
     - +0.075 at sign-off
     - 0
     - +0.077 at sign-off
     - 0
     - 0; sign-off DRC clean (4,972 s), LVS and routing clean; SIGNOFF
       PASS, and PASS with ``--release`` at ``b3d5d9a`` and ``29cb7d2``
       (DRC 1,069 s)
     - 783,812 (cells 533,758, SRAMs 250,054), 52.1%
   * - top-8
     - prs_top
     - ``b3d5d9a``, clean rebuild on run beam-10's hand-off views
     - the keyed chain to the targeted round and the trunk widening (8
       threads)
     - -0.370 before the repair round, +0.003 after; targeted round
       +0.003 (stage's extraction)
     - 0
     - +0.065
     - 0
     - 0 router violations; sign-off stopped at electrical
       (``place4465/X`` 300.1 fF against 300)
     - die 4,879.68 x 1,701
   * - top-8 patch
     - prs_top
     - ``5fa3f4d`` flow, second clone on a copy of the build
     - targeted round with a 3% load margin (2 drivers upsized), widening
     - +0.068 (stage's extraction)
     - 0
     - +0.065
     - 0
     - electrical and slack pass; sign-off routing found one Metal2 short
       of the trunk's drop onto ``u_beam2/clk`` with the abstract
     - die 4,879.68 x 1,701
   * - top-8 final
     - prs_top
     - ``29cb7d2``
     - widening stage with the drop moved onto the pin's centre; the top's
       hand-off
     - +0.068 at sign-off
     - 0
     - +0.065 at sign-off
     - 0
     - 0; sign-off DRC clean (3,382 s), LVS and routing clean; SIGNOFF PASS with ``--release``
     - die 4,879.68 x 1,701
   * - beam-11
     - prs_beam
     - ``a37bdf1``, release rebuild: one ``make signoff`` from a fresh clone
     - the keyed chain to the hand-off (8 threads), sign-off with
       ``--release``
     - +0.075 at sign-off
     - 0
     - +0.077 at sign-off
     - 0
     - 0; sign-off DRC clean (909 s), LVS and routing clean; SIGNOFF PASS
       with ``--release``; final DEF and netlist equal to beam-10 final's
     - 783,812 (cells 533,758, SRAMs 250,054), 52.1%
   * - top-9
     - prs_top
     - ``a37bdf1``, the same ``make signoff``, on beam-11's views
     - the keyed chain to the trunk widening (8 threads), sign-off with
       ``--release``, every own check
     - +0.068 at sign-off
     - 0
     - +0.065 at sign-off
     - 0
     - 0; sign-off DRC clean (2,578 s), LVS and routing clean; SIGNOFF PASS
       with ``--release``; final DEF and netlist equal to top-8 final's;
       own checks 10 of 11, trunk width open
     - die 4,879.68 x 1,701
   * - top-8 antenna trial
     - prs_top
     - working tree of ``6456af8`` with ``boundary_diodes.tcl``, clone on
       a copy of the release build, 4 threads
     - routed (``top-routed``) with 1,342 diodes at the partitions' edges;
       not repaired or signed off
     - +0.09 (flow report)
     - 0
     - not read
     - 0
     - 0 router violations; ``make antenna-strict`` 8 gate shapes, from 76
       on top-8 final (``antenna.rst``)
     - die 4,879.68 x 1,701
   * - beam-12
     - prs_beam
     - ``d41cf42`` to ``c4258b0``, clone on a copy of run beam-11's build
       (synthesis to the tree kept: their inputs did not change)
     - the keyed chain from routing to the hand-off (8 threads) with the
       partition's input and SRAM diodes, the 25% antenna margin and the
       scan-enable sizing ahead of the second repair round; sign-off
       without ``--release`` (``--record`` in the clone only)
     - +0.086 at sign-off
     - 0
     - +0.075 at sign-off
     - 0
     - 0; sign-off DRC clean (4,384 s with sign-off 1.6d's added decks),
       LVS and routing clean, SIGNOFF PASS (29); ``make antenna-strict``
       0 gate shapes at routing and on the final GDS
     - 788,508 (cells 538,454, SRAMs 250,054), 52.4%
   * - beam-13
     - prs_beam
     - ``e829a61``, fresh clone, empty build
     - failed in global routing: ``GRT-0232 Routing congestion too high``
       after the scan_en budget of 5.0 ns (``own_checks.rst``)
     - -0.314 after the tree
     - not read
     - not read
     - 25 in the first pass
     - not routed
     - not read
   * - top-10
     - prs_top
     - ``c4258b0`` on beam-12's views; the widening stage again at
       ``cb48cf9``
     - the keyed chain to the trunk widening (8 threads), with diodes
       beside the 697 top gates that partition outputs drive and the 25%
       antenna margin; not signed off
     - +0.28 at routing (flow report)
     - 0
     - not read
     - 0
     - 0 router violations; ``make trunk-width`` passes on the final;
       ``make antenna-strict`` 6 gate shapes at routing (``antenna.rst``)
     - die 4,879.68 x 1,701
   * - beam-14
     - prs_beam
     - ``ec5e836``, fresh clone, empty build, ``make signoff``
     - GDS through both repair rounds and the targeted round, 8 threads;
       sign-off with ``--release``
     - +0.177 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - 0; sign-off DRC clean (855 s, the extra rules left out at a
       release), LVS and routing clean, SIGNOFF PASS (30), record within
       2%; the 160 pin diodes found behind the port buffers, so the
       abstract gave 0 of 161 inputs a diode (``antenna.rst``)
     - 792,518 (cells 542,464, SRAMs 250,054), 52.7%
   * - top-11
     - prs_top
     - ``ec5e836`` on beam-14's views, the same ``make signoff``
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release``
     - +0.223 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - SIGNOFF FAIL: LVS found 4 clock trunk nets open and DRC 5 minimum
       area markers (M3.d, M4.d) at their loose ends, left by the patch
       round's detailed route (``rebuild.rst``); ``make trunk-width`` 1
       segment skipped
     - die 4,879.68 x 1,701
   * - top-11 patch trial
     - prs_top
     - ``bfd901c`` on a copy of top-11's build, the patch and widening
       stages only
     - the patch round with ``route_opens.tcl``: the same 4 nets found
       open in its own extraction and routed again in one round
     - not read
     - 0
     - not read
     - 0
     - ``spef_opens.py`` 0 open on the patch and the final; the widening
       stage needed two fixes for the rerouted trunk nets (a SHORT path,
       FLW-0984; a path split on write-back, FLW-0985), then widened 6 of
       7; ``make trunk-width`` 1 failure; sign-off ``--only lvs,parasitics`` on the final: LVS 11 of 11 and parasitics 3 of 3 passed; routing and DRC not run (the two drop shorts are unchanged)
     - die 4,879.68 x 1,701
   * - beam-15
     - prs_beam
     - ``4d89586`` on a copy of beam-14's build (synthesis to the tree
       kept: their inputs did not change)
     - the keyed chain from routing to the hand-off with the pin diodes
       put back on their ports' nets before global routing
     - +0.014 (flow report of the targeted round); +0.134 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - 0 router violations; all 160 pin diodes on their ports' nets in the
       final database, and the abstract's annotation gives 160 of 161
       inputs a diode (``clk`` aside); sign-off with ``--release`` at
       ``4d89586`` (run afterwards, in that clone): SIGNOFF PASS (30),
       record within 2%, 22.09 mW
     - cell area 542,250, 52.7%

   * - top-11 trial 2
     - prs_top
     - ``edfb5ac`` with the widening stage of ``fc417fa``, on a copy of
       the patch trial's build (beam-14's views)
     - the patch round again with the open-net extraction in a session of
       its own, then the widening stage with the drops centred on their
       own line and flush ends at vias; full sign-off with ``--release``
     - +0.218 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - all 7 tapered segments widened, both partition drops moved onto
       their pins' centres, ``make trunk-width`` passes; sign-off: 30
       passed, DRC (2,414 s), routing and LVS clean; SIGNOFF FAIL on the
       record alone (cell area 187,180 against release 1.0's 182,781 um2,
       6,044 excepted endpoints against 6,052); an earlier try of the
       patch round, with the open-net extraction in the round's session, had 8,179
       minimum-area markers at sign-off (``rebuild.rst``)
     - die 4,879.68 x 1,701

   * - beam-16
     - prs_beam
     - ``fb411d4``, fresh clone, empty build, ``make signoff``; brought to
       ``fc417fa`` before the stages that those commits changed had run
       (``rebuild.rst``, Release 1.1 rebuild)
     - GDS through both repair rounds and the targeted round, 8 threads;
       sign-off with ``--release``
     - +0.134 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - 0; sign-off DRC clean (733 s), LVS and routing clean, SIGNOFF PASS
       (30), record within 2%; 160 of 161 inputs with a diode in the
       abstract; every sign-off figure equals run beam-15's; ``make
       antenna-strict`` 0 gate shapes
     - cell area 542,250, 52.7%

   * - top-12
     - prs_top
     - the same ``make signoff`` as beam-16, on its views; the sign-off
       again from a clone of ``bff3ed8`` (the top's record renewed on
       this build)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release``
     - +0.244 at sign-off (shift +0.552)
     - 0
     - +0.058 at sign-off
     - 0
     - the patch round found 3 trunk nets open and routed them again;
       13 of 13 tapered segments widened, one partition drop centred;
       sign-off DRC clean (2,548 s), LVS and routing clean; SIGNOFF FAIL
       on the record alone in ``make signoff`` (setup +0.244 against
       +0.068), SIGNOFF PASS (31) after the record was renewed;
       ``make flat-sta`` and ``make trunk-width`` pass; ``make
       antenna-strict`` 6 gate shapes at 3 top gates behind ``u_beam3``'s
       ``scan_out`` outputs (``antenna.rst``)
     - cells 185,931; die 4,879.68 x 1,701

   * - beam-17
     - prs_beam
     - ``4b44751``, fresh clone, empty build, ``make signoff``
       (``rebuild.rst``, Release 1.1, second rebuild)
     - GDS through both repair rounds and the targeted round, 8 threads;
       sign-off with ``--release``
     - +0.134 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - 0; the stage keys to ``beam-eco1`` and every sign-off figure equal
       run beam-16's (``beam-eco`` and later name the checkout's folder);
       SIGNOFF PASS (30), DRC 370 s; ``make antenna-strict`` 0 gate shapes
     - cell area 542,250, 52.7%

   * - top-13
     - prs_top
     - the same ``make signoff`` as beam-17, on its views, whose abstract
       gives outputs no antenna diffusion area; the sign-off again from a
       clone of ``cf06e92`` (the top's record renewed on this build)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release``
     - +0.105 at sign-off (shift +0.476)
     - 0
     - +0.050 at sign-off
     - 0
     - 687 boundary diodes; antenna repair at global routing 75 -> 0
       violations (10 diodes), then with the 25% margin 50 -> 0 (27
       diodes); after detailed routing 3 -> 1 -> 0 nets; repair round
       9 -> 3 -> 1 -> 0 nets; the patch
       round found 5 trunk nets open and routed them again; 14 of 23
       tapered segments widened, ``make trunk-width`` 3 failures; sign-off
       DRC clean (863 s), LVS and routing clean; SIGNOFF FAIL on the record
       alone in ``make signoff`` (6,044 excepted endpoints against 6,052),
       SIGNOFF PASS (31) after the record was renewed; ``make
       antenna-strict`` 0 gate shapes at both levels
     - cells 185,784; die 4,879.68 x 1,701

   * - top-13 trunk trials
     - prs_top
     - ``4b44751``, the widening stage alone on copies of run top-13's
       patch round
     - ``TRUNK_FILL_NOTCHES=1``; then ``TRUNK_REROUTE_BLOCKERS=1`` as well
     - not timed
     - 
     - 
     - 
     - notch fill: 8 notches of ``clk`` filled, ``make trunk-width`` 2
       failures (``balancenet6477``, ``balancenet6478``), sign-off DRC and
       routing on it pass (DRC 955 s); with the blocking nets routed again: 22 of
       23 widened, but the router repaired 30 violations over the die and
       changed trunk net ``balancenet6480`` (FLW-0989), no layout written
     - 

   * - beam-18
     - prs_beam
     - ``fd84a1c``, fresh clone, empty build, ``make signoff``
       (``rebuild.rst``, Release 1.1, third rebuild)
     - as beam-17
     - +0.134 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - 0; every sign-off figure equals run beam-17's; SIGNOFF PASS (30),
       DRC 329 s; ``make antenna-strict`` 0 gate shapes
     - cell area 542,250, 52.7%

   * - top-14
     - prs_top
     - the same ``make signoff`` as beam-18, with the widening stage's
       notch fill (``TRUNK_FILL_NOTCHES=1``)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release``
     - +0.105 at sign-off (shift +0.476)
     - 0
     - +0.050 at sign-off
     - 0
     - the patch round's database byte for byte run top-13's; 8 notches
       filled, 18 of 23 tapered segments widened, ``make trunk-width`` 2
       failures; SIGNOFF PASS (31) inside ``make signoff``, record
       included, DRC 1,008 s, routing 728 s; ``make antenna-strict`` 0
       gate shapes at both levels; the release 1.1 hand-off
     - cells 185,784; die 4,879.68 x 1,701

   * - beam-19
     - prs_beam
     - ``feaf355``, fresh clone, empty build, ``make signoff`` (stopped
       after the partition), with three free pin slots on each side of
       ``clk`` (``rebuild.rst``, Release 1.2)
     - as beam-18
     - -0.075 at sign-off (``bist_en`` to ``u_weight_ram``'s ``B_MEN``)
     - -0.199
     - +0.070 at sign-off
     - 0
     - SIGNOFF FAIL on slack and electrical (a 2.79 ns edge on a 614 um
       ``u_config`` net); the pin plan went back to release 1.1's
     - cell area about 537,000

   * - top-15 trial
     - prs_top
     - ``32f76fe``, the top alone from ``top-floorplan`` on a copy of run
       top-14's build, so on run beam-18's views
     - the clk corridor and the pin drivers, 7 threads, to the trunk
       widening
     - +0.154 at sign-off (no DRC)
     - 0
     - +0.063 at sign-off
     - 0
     - 12 tapered segments widened in 9 nets, none skipped, ``make
       trunk-width`` passes; 6,070 excepted endpoints with the old reset
       bound, 6,026 with its end at the reset pins' checks
     - 

   * - beam-20
     - prs_beam
     - ``72a3040``, fresh clone, empty build, ``make signoff``
       (``rebuild.rst``, Release 1.2)
     - as beam-18
     - +0.134 at sign-off
     - 0
     - +0.078 at sign-off
     - 0
     - the layout byte for byte run beam-18's; SIGNOFF PASS (30), DRC
       494 s; ``make antenna-strict`` 0 gate shapes
     - cell area 542,250, 52.7%

   * - top-16
     - prs_top
     - the same ``make signoff`` as beam-20, brought to ``4815897``
       before the top's tree step; the record renewed on this build
       (``509bc12``, ``8279784``)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release``
     - +0.156 at sign-off (shift +0.177)
     - 0
     - +0.072 at sign-off
     - 0
     - clk corridor and pin drivers; partition clk pins 0.045 ns apart;
       16 tapered segments widened in 9 nets, none skipped, ``make
       trunk-width`` passes; 6,026 excepted endpoints; DRC 1,334 s,
       routing 980 s; flat shift setup -0.150 ns
     - cells 186,831; wire 1.587 m; die 4,879.68 x 1,701

   * - top-16 second build
     - prs_top
     - ``4815897``, the top from its tree step on a copy of run top-15
       trial's build with run top-16's placement, 6 threads
     - to the trunk widening; sign-off's exceptions, constrained, slack
       and clocks
     - +0.156 at sign-off
     - 0
     - +0.072 at sign-off
     - 0
     - the tree step's database byte for byte run top-16's; 16 segments
       widened, ``make trunk-width`` passes; 6,026 excepted and 18,034
       timed endpoints, as run top-16
     - 

   * - beam-21
     - prs_beam
     - ``1ac9310``, fresh clone, empty build, ``make signoff``
       (``rebuild.rst``, Release 1.3)
     - the keyed chain to the targeted repair (8 threads); sign-off with
       ``--release``
     - +0.022 at sign-off
     - 0
     - +0.073 at sign-off
     - 0
     - SIGNOFF FAIL on electrical (``u_average/_2114_/A1`` 2.732 ns
       against 2.507), mutants (25 of 30, the bench of ``1ac9310``) and
       record (wire length); the top's flow stopped in its repair round
     - cells 541,230; wire 1.734 m

   * - beam-22
     - prs_beam
     - ``d9937fb`` (targeted repair with slew buffers), run beam-21's
       stages to ``beam-eco``
     - ``beam-final`` again; sign-off with ``--release`` inside the
       ``make signoff`` of ``e03f00c``, and again in that of ``dec4a95``
     - +0.022 at sign-off
     - 0
     - +0.073 at sign-off
     - 0
     - one slew buffer (``u_average/_0330_``); SIGNOFF PASS (30) in
       both, port skew 0.350 ns, mutants 26 of 30 and 19 of 20
     - cells 541,250, 52.6%; wire 1.733 m

   * - top-17
     - prs_top
     - ``d9937fb``, on run beam-22's hand-off; the record renewed on this
       build (``ab41409``)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release`` inside the ``make signoff`` of ``dec4a95``
     - +0.293 at sign-off (shift +0.233)
     - 0
     - +0.077 at sign-off
     - 0
     - partition clk pins 1.675, 1.648, 1.678 and 1.692 ns at the repair
       round; 9 tapered segments widened in 6 nets, none skipped, ``make
       trunk-width`` passes; 5,926 excepted endpoints; SIGNOFF PASS
       (31) with ``--release``, DRC with the kit's extra rules; every
       own check passes, flat timing +0.109 ns in shift
     - cells 187,282; wire 1.514 m; die 4,879.68 x 1,701

   * - beam-23
     - prs_beam
     - ``862cce0``, fresh clone, empty build, ``make beam-final``
       (``rebuild.rst``, Release 1.4)
     - the keyed chain to the targeted repair (8 threads) on a new machine;
       sign-off with ``--release`` inside the ``make signoff`` of
       ``ade86c4`` and of ``1c05db6``
     - +0.022 at sign-off
     - 0
     - +0.073 at sign-off
     - 0
     - the layout of run beam-22 again; power 21.76 mW with the bench of
       release 1.4; record failed on the bench's workload times at
       ``ade86c4``, renewed (``b679291``)
     - cells 541,250, 52.6%; wire 1.733 m

   * - top-18
     - prs_top
     - ``f8f47b5`` (release 1.4), on run beam-23's hand-off; the record
       renewed on this build (``0ade38f``)
     - the keyed chain to the trunk widening (8 threads) inside the ``make
       signoff`` of ``ade86c4``; sign-off with ``--release`` again in that
       of ``1c05db6``
     - +0.260 at sign-off (shift +0.066)
     - 0
     - +0.057 at sign-off
     - 0
     - 16 tapered trunk segments, 11 widened, 3 left at 0.2 um (``make
       trunk-width`` fails, ``signoff/pending``); with blocking nets routed
       again the router changed a trunk net (FLW-0989); 5,928 excepted
       endpoints; flat timing +0.066 ns in shift
     - cells 188,342; wire 1.516 m; die 4,879.68 x 1,701

   * - beam-24
     - prs_beam
     - ``5a02493``, empty build, ``make beam-final`` (``rebuild.rst``,
       Release 1.5)
     - the keyed chain to the targeted repair (8 threads) on a new machine;
       sign-off with ``--release`` inside the ``make signoff`` of
       ``d471c37``
     - +0.022 at sign-off
     - 0
     - +0.073 at sign-off
     - 0
     - the layout and figures of run beam-23 again; power 21.76 mW
     - cells 541,250, 52.6%; wire 1.733 m

   * - top-19
     - prs_top
     - ``5a02493`` (release 1.5), on run beam-24's hand-off, the trunk
       routed first in the repair round (``e18d642``); the record renewed
       on this build (``d471c37``)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release`` inside the ``make signoff`` of ``d471c37``
     - +0.128 at sign-off (shift +0.346)
     - 0
     - +0.062 at sign-off
     - 0
     - trunk routed alone, 45 segments widened, then 6 by the last stage,
       none skipped, ``make trunk-width`` passes; 5,928 excepted endpoints;
       flat timing +0.346 ns in shift, +0.141 ns in func
     - cells 187,629; wire 1.479 m; die 4,879.68 x 1,701

   * - beam-25
     - prs_beam
     - ``5a02493``, empty build, ``make top-final`` (release 1.6)
     - the keyed chain to the targeted repair (8 threads); sign-off with
       ``--release`` inside the ``make signoff`` of ``3c942b3``
     - +0.022 at sign-off
     - 0
     - +0.073 at sign-off
     - 0
     - the layout and figures of run beam-24 again; power 21.76 mW
     - cells 541,250, 52.6%; wire 1.733 m

   * - top-20
     - prs_top
     - ``5a02493``, on run beam-25's hand-off (release 1.6)
     - the keyed chain to the trunk widening (8 threads); sign-off with
       ``--release`` inside the ``make signoff`` of ``3c942b3``
     - +0.128 at sign-off (shift +0.346)
     - 0
     - +0.062 at sign-off
     - 0
     - the layout and figures of run top-19 again; the bench with
       ``run_reset`` in gatesim, coverage and mutants (top control mutants
       17 of 20)
     - cells 187,629; wire 1.479 m; die 4,879.68 x 1,701

Records
-------

* ``trial_synthesis.rst``: cell counts at 16, 32 and 48 carriers and the
  choice of 34.
* ``beam_placement.rst``: the partition's long paths and what removed them.
* ``top_placement.rst``: the top's placement, its worst paths and the
  density trial.
* ``beam_route.rst``: the partition's SRAM clock branch, global routing over
  the SRAM stack and the detailed-routing stall over the macros.
* ``top_route.rst``: the configuration bus copies, partition views for the
  tree, the test controls in the flow, the north strip and what the top's
  sign-off found.
* ``first_signoff.rst``: ``signoff run`` on runs beam-8 and top-5, check by
  check.
* ``own_checks.rst``: the project's own checks and the bad inputs each was
  seen to fail on.
* ``closure.rst``: runs top-6, beam-9 and top-7, the estimates against
  sign-off's extraction, ``scan_en`` at both levels, the post-route repair
  stage, the targeted repair that signed the partition off, the top's
  trunk routed again, the north VSS taps moved to the edge, which signed
  the top off, and the BIST data driver resized for flat timing.
* ``rebuild.rst``: the clean rebuild (runs beam-10 and top-8): stages keyed
  by content and free of earlier runs' names, the top's clock balance, the
  flat timing reference, the partition input drivers and the views' derate,
  the trunk width attempts, and the partition's repair rounds; then the
  release rebuild (runs beam-11 and top-9), one uninterrupted ``make
  signoff`` with its stage times.
* ``release.rst``: release 1.0, the sign-off lines of both levels and the
  own checks on the clean rebuild.
* ``antenna.rst``: antennas read layer by layer on the release build
  (``make antenna-strict``), the partition-edge gates that sign-off cannot
  see, and the trial with diodes at the partitions' edges.
* ``handoff.rst``: the hand-off run on the release build, with excerpts of
  the IR, EM and supply-tap tables and of the trunk width report.
* ``images/``: the placed partition (run beam-4) and top (run top-2), the
  routed partition (run beam-23) and top (run top-18) of release 1.4,
  a close picture of the trunk's drop onto ``u_beam1/clk``
  (``prs_top_clk_drop.png``) and the README's small copy of the top
  (``make images``).
