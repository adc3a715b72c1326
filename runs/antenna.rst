Antennas read layer by layer
============================

Sign-off's antenna check runs ``check_antennas`` on each level's database,
and its DRC runs the kit's decks on the GDS. Both passed at both levels in
release 1.0 (runs beam-10 final and top-8 final). Neither can see two kinds
of gate:

* At the top, the partition is an abstract without antenna area
  (``write_abstract_lef`` writes none), so ``check_antennas`` sees no gate
  behind a partition input and no driver behind a partition output.
* The kit's antenna deck decides whether a net is protected from the whole
  net: a driver's diffusion counts even where only a metal above the wire
  joins it to the gate. While that wire is etched, the gate has no
  discharge path.

``make antenna-strict`` (``scripts/antenna_strict.py``) writes a copy of
the kit's deck at run time in which a layer's ratio is taken with only the
diffusion that the layers up to it join, and zero where that diffusion is
over the deck's smallest diode of 0.16 um2. It runs that copy on each
level's final GDS (the top's GDS holds the partitions, so the nets across a
partition's edge are judged whole), lists each gate shape over a limit with
its ratios and the cells under it, and fails on any. The limits are the
kit's: 200 for the cumulative metal ratio without a diode. It takes about
11 minutes on the partition and 26 on the top at 3 threads.

Run top-8 final (release 1.0)
-----------------------------

On the GDS of runs beam-10 final and top-8 final::

    antenna_strict: .../prs_top/base_eco3/6_final.gds, cell prs_top
      rules in the deck: 31; items over a limit: 348; gate shapes: 76
      Ant.b_Metal2      4   Ant.b_Metal3     44   Ant.b_Metal4     72
      Ant.b_Metal5     76   Ant.b_TopMetal1  76   Ant.b_TopMetal2  76
      gate (x, y) um in its cell   highest metal ratio   cumulative M1..M5   first rule     cells under the gate
      ( 4496.365,  1342.635)   m3_ratio     1808.0       2006.8       Ant.b_Metal3   prs_top/prs_beam/sg13g2_dlygate4sd3_1
      ( 4444.525,  1338.640)   m3_ratio     1795.9       1809.8       Ant.b_Metal3   prs_top/prs_beam/sg13g2_dlygate4sd3_1
      ...
      (  967.150,  1373.150)   m4_ratio      323.4        418.4       Ant.b_Metal4   prs_top/sg13g2_buf_2
      ...
      (  194.555,   805.880)   m3_ratio      120.9        227.2       Ant.b_Metal3   prs_beam/RM_IHPSG13_2P_256x16_c2_bm_bist
    ANTENNA-STRICT FAIL

(Summary lines joined here; each gate has two shapes.) The 38 cells fall
in three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Highest ratio
     - Cause
   * - partition input gates near the north edge (hold delay cells and
       input buffers behind ``cfg_wdata``, ``cfg_addr``, ``plan_*``,
       ``plan_valid``, ``scan_in``)
     - 27, in all four partitions
     - 1,808 on Metal3
     - the top's repair buffers drive these nets from the strip's centre:
       ``u_beam3/cfg_wdata[25]`` is driven by a buf_1 990 um away, and the
       Metal3 run reaches the pin before the via stack that joins the
       driver
   * - top gates driven by partition outputs (``cfg_rdata`` buffers, one
       read-multiplexer gate)
     - 9
     - 323 on Metal4
     - the top's checker sees no driver behind the partition's pin, yet
       no gate either: the partition's driver joins the wire inside the
       partition, above the pin layer
   * - SRAM input gates inside the partition
     - 2 per partition
     - cumulative 204 and 227 on Metal3
     - the partition's own routing; the partition's GDS alone gives the
       same two. ``check_antennas`` passes them with the SRAM LEF's
       antenna model

The partition input nets were traced in the top database (run top-8
final) with OpenROAD: ``u_beam3/cfg_wdata[25]`` is net ``net4480`` from
``place4487`` (buf_1 at x = 3,507.8 um) to the pin at x = 4,496.2 um;
``u_beam0/cfg_addr[8]`` is ``net4503`` from ``place4510``.

Attempt 1: diodes at the partitions' edges (trial)
--------------------------------------------------

``flow/prs_top/boundary_diodes.tcl``, sourced before the top's global
route when ``TOP_BOUNDARY_DIODES=1``, puts an ``sg13g2_antennanp`` outside
the partition's edge beside each partition input pin (the row halo plus
one um out), and one beside each top gate that a partition output drives,
then connects supplies and legalises. It warns about any diode that
legalisation puts more than 24 um from its pin.

Trial: a clone on a copy of the release build folder, ``make -o ... -o
top-cts top-routed NUM_CORES=4`` (4 threads, not the pinned 8), so its
figures are the trial's only:

* ``FLW-0982 boundary diodes: 640 at partition inputs, 702 at top gates
  that partitions drive, 0 further than 24.0 um from their pin``; largest
  legalisation move 18.3 um.
* Global route: no overflow. The resizer after it added 10 buffers for 6
  fanout, 3 slew and 1 capacitance misses that the diodes' pins brought.
  Detailed route ended with no violation, and ``check_antennas`` with
  none.
* Flow report at the routed stage: worst setup +0.09 ns (TNS 0), where
  the release chain's routed stage read -0.02 ns; 8 slew and 5 fanout
  misses, where the release chain had 1 and 7 there, which its repair
  round cleared.
* ``make antenna-strict`` on the trial's GDS (``scripts/antenna_strict.py``
  on ``base/6_final.gds``)::

      rules in the deck: 31; items over a limit: 42; gate shapes: 8
      ( 1983.085,  1543.255)   m2_ratio      196.2        200.0       Ant.b_Metal2   prs_top/sg13g2_dlygate4sd3_1
      ( 2353.195,  1397.380)   m3_ratio      191.6        200.3       Ant.b_Metal3   prs_top/sg13g2_sdfrbpq_1
      (  347.725,   980.297)   m3_ratio      185.9        204.4       Ant.b_Metal3   prs_beam/RM_IHPSG13_2P_256x32_c2_bm_bist
      (  194.555,   805.880)   m3_ratio      120.9        227.2       Ant.b_Metal3   prs_beam/RM_IHPSG13_2P_256x16_c2_bm_bist
      ANTENNA-STRICT FAIL

  Every partition-edge gate is cleared. Left are two top gates on the
  top's own nets at 200.0 and 200.3, where the top's antenna repair stops
  at the limit with no margin, and the partition's two SRAM gates.

Not done: the trial's top was not taken through the repair round,
targeted round and widening, nor signed off, so the option stays off and
release 1.0 stands without it. What is left for a next pass:

* the top with ``TOP_BOUNDARY_DIODES=1`` through the whole chain at 8
  threads, and sign-off;
* a ratio margin in the top's antenna repairs (the two gates at 200);
* in the partition, a ratio margin in its antenna repair for the SRAM input
  gates, and diodes at its own input pins, so that a chip that places the
  partition elsewhere needs no diodes of its own; both rebuild the
  partition and everything after it.

Attempt 2: diodes inside the partition, antenna areas in its abstract
---------------------------------------------------------------------

Each level now protects what it owns, before global routing:

* The partition puts a diode inside its core beside every signal input
  (``flow/prs_beam/input_diodes.tcl``), and one below every SRAM input on
  a net that spans over 100 um. The SRAMs' LEF joins each input's gate on
  Metal3, and the two SRAM gates found above sat behind Metal3 runs from
  drivers about 250 um away.
* The partition's abstract carries each signal pin's antenna gate area
  and the diffusion area of its diode or driver
  (``flow/prs_top/beam_lef_antenna.py``), so the top's repair and
  sign-off see them.
* The top puts a diode only beside its own gates that partition outputs
  drive (``boundary_diodes.tcl``, now always on).
* Both levels repair antennas with a ratio margin of 25% after global
  routing and after each repair round's detailed route
  (``flow/common/antenna_margin.tcl``). The installed ``repair_antennas``
  accepts ``-ratio_margin`` but ignores it: on the partition's global
  route of run beam-11, after a plain repair, a margin of 90% found no net
  (``GRT-0012 Found 0 antenna violations``), where the cumulative ratio
  lowered to 150 in the database found 74. The margin is therefore
  applied to the rule for the repair and the rule set back after it.

Partition trial, run beam-12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone at ``d41cf42`` on a copy of the release build, the partition's
stages to ``beam-routed`` at the pinned 8 threads (synthesis to the tree
kept from run beam-11, whose inputs these changes do not touch), then
stopped::

    [INFO FLW-0995] input diodes: 160 at signal inputs and 166 at SRAM inputs on nets over 100.0 um, all within 75.0 um of their pins
    source .../flow/common/global_route_antennas.tcl
    [INFO GRT-0012] Found 52 antenna violations.
    [INFO GRT-0302] Inserted 67 jumpers for 47 nets.
    [INFO GRT-0015] Inserted 11 diodes.

Global route had no overflow, and detailed route ended with 0 violations
after two rounds of the flow's own antenna repair. Legal placement moved
the port diodes by up to 45 um along the crowded core edge.

.. list-table::
   :header-rows: 1

   * - Routed partition (``6_finish.rpt``)
     - beam-11 (release)
     - beam-12
   * - worst setup slack
     - -1.27 ns
     - -0.32 ns
   * - slew, fanout, capacitance misses
     - 13, 2, 10
     - 2, 2, 6
   * - ``make antenna-strict`` on the routed GDS
     - 4 gate shapes (the two SRAM gates)
     - 0 gate shapes, ``ANTENNA-STRICT PASS``

The repair rounds clear the routed stage's misses in every chain. This is
the first GDS of either level that passes the check read layer by layer.
The trial stopped there while a change of the partition's ``scan_en``
budget was tried from synthesis (run beam-13, which failed global routing,
``own_checks.rst``, Flat timing in shift mode). With that change taken
back the flow's inputs to run beam-12 were unchanged, so run beam-12 went
on from its repair rounds, and the top on it is run top-10.

Runs beam-12 final and top-10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run beam-12 went on through its repair rounds to the hand-off, and the top
was built on it (run top-10, ``runs/README.rst``). The abstract's
annotation (``top-beam-views``) read::

    beam_lef_antenna: 303 signal pins annotated, 160 of 161 inputs with diode diffusion

The one input without a diode is ``clk``. The top's routing stage put
diodes beside its own gates and repaired with the margin::

    [INFO FLW-0982] boundary diodes: 697 at top gates that partitions drive, 0 further than 20.0 um from their pin
    source .../flow/common/global_route_antennas.tcl
    [INFO GRT-0012] Found 27 antenna violations.
    [INFO GRT-0015] Inserted 44 diodes.

``make antenna-strict`` (``scripts/antenna_strict.py``) on each GDS:

.. list-table::
   :header-rows: 1

   * - GDS
     - Gate shapes over a limit
     - What they are
   * - beam-12 final (the partition's hand-off)
     - 0, ``ANTENNA-STRICT PASS``
     - the two SRAM gates of release 1.0 are clear
   * - top-10 routed
     - 6
     - two partition input hold cells (530.5 on Metal3, 213.8 on Metal2)
       and one top ``buf_1`` at a cumulative 200.6
   * - top-10 after its targeted round
     - 4 (2 cells)
     - two partition input hold cells: ``u_beam0`` behind
       ``plan_share[18]`` at 1,277.5 on Metal3, ``u_beam1`` behind
       ``plan_share[23]`` at 995.6 (cumulative 1,379.2)

Release 1.0 had 76 gate shapes (38 cells) in the top's frame. Every top
gate is now clear, and so are 158 of the 160 partition inputs in each
partition. The two left show the limit of a diode placed at global
routing. The hold cell ``hold12665`` sits 32 um from the ``plan_share[18]``
pin (Manhattan distance), while legal placement put its diode
``input_diode_108`` 54 um away, behind the cells that crowd the core's
edge. The router joins pin and hold
cell first, so the chip's Metal3 run reaches the gate before any metal
joins the diode. The abstract gives the pin the diode's diffusion, so the
top's repair took the net as protected. Since ``5ea9fb7`` each input
diode is fixed in the core's edge row opposite its pin from the floorplan
on (``flow/prs_beam/pin_diodes.tcl``), so that it is the first cell on
every input net: on run beam-11's floorplan the 160 diodes stand within
13 um of their pins and overlap no macro or blockage. No routed build has
it yet.

Clean rebuild at ``ec5e836`` (run beam-14): the pin diodes behind the port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first chain with the diodes fixed at the pins placed all 160 within
10 um of their pins (``FLW-1004``), but the views stage read::

    beam_lef_antenna: 303 signal pins annotated, 0 of 161 inputs with diode diffusion

In the placement, tree and final databases every ``pin_diode_*`` is on the
net behind its port buffer (``pin_diode_159`` on ``net528``, driven by
``input529``, a ``buf_1``): the placement stage's ``buffer_ports`` moves
every load of the port's net onto the buffer's output, and the tree step's
hold repair then put hold cells between some ports and their buffers. The
diodes protected the buffered nets, and the port nets, which a chip's wire
reaches, had none. The abstract said so, and the top's repair saw the
inputs' gate areas without diffusion; nothing stopped the chain.

Since ``4d89586``:

* ``flow/prs_beam/pin_diode_nets.tcl``, before the partition's global
  route, follows each pin diode's net back through the port buffer and any
  hold cells to its port and puts the diode on the port's net; a diode
  that reaches no port, or a second diode on one port, stops the stage.
  On run beam-14's tree database::

      [INFO FLW-1006] pin diodes: 160 on their ports' nets, 160 moved back from the port buffers' outputs

* ``beam_lef_antenna.py`` stops when a signal input other than ``clk`` has
  no diffusion on its port's net, from the routed partition on (earlier
  views, as in CI, have the diodes behind the buffers). On run beam-14's
  final database it failed::

      beam_lef_antenna: 160 signal inputs have no diode or driver diffusion on the port's net, the first: bist_addr[0]

  and on run beam-12's it passed with 160 of 161.

Run beam-15 is the partition's chain from global routing on, with that
change, in a clone on a copy of beam-14's build (synthesis to the tree
kept, since their inputs did not change). It moved all 160 diodes back
(``FLW-1006`` as above), routed with 0 violations, and in its final
database after both repair rounds and the targeted round every pin diode
is still on its port's net. The annotation, with the new stop, read::

    beam_lef_antenna: 303 signal pins annotated, 160 of 161 inputs with diode diffusion

``make antenna-strict``'s script on run beam-15's final GDS::

    rules in the deck: 31; items over a limit: 0; gate shapes: 0
    ANTENNA-STRICT PASS

No top has been built on beam-15's abstract yet, so the nets into the
partitions have not been read whole with the diodes on the port nets.

The top of run top-11 was built on beam-14's abstract (no diode on any
partition input). Its ``make antenna-strict`` passed at both levels::

    antenna_strict: build/flow_top/results/ihp-sg13g2/prs_top/base_eco3/6_final.gds, cell prs_top
      rules in the deck: 31; items over a limit: 0; gate shapes: 0
    ANTENNA-STRICT PASS

the first top GDS that passes the check. With the inputs' gate areas in
the abstract and no diffusion, the top's own repair protected them from
its side: its antenna repairs inserted 326 diodes (140 in the routing
stage, 169 in the repair round, 17 in the patch round, from the
``GRT-0015`` lines of the run's log).
Run top-11 is not signed off (``rebuild.rst``), and a partition that
protects its own inputs, as beam-15 now does, is what the specification's
hand-off asks for, so the pending row stays until a signed-off build
passes.

Release 1.1 rebuild (runs beam-16 and top-12)
---------------------------------------------

The partition of the release 1.1 rebuild put all 160 pin diodes back on
their ports' nets before global routing (``FLW-1006 pin diodes: 160 on
their ports' nets, 160 moved back from the port buffers' outputs``), and
the abstract's annotation read ``303 signal pins annotated, 160 of 161
inputs with diode diffusion``. The top was built on that abstract.
``make antenna-strict`` on both final GDS files, in the same ``make
signoff``::

    antenna_strict: build/flow/results/ihp-sg13g2/prs_beam/base_eco3/6_final.gds, cell prs_beam
      rules in the deck: 31; items over a limit: 0; gate shapes: 0
    ANTENNA-STRICT PASS

and on the top, read with the partitions in it::

    antenna_strict: build/flow_top/results/ihp-sg13g2/prs_top/base_eco3/6_final.gds, cell prs_top
      rules in the deck: 31; items over a limit: 36; gate shapes: 6
      gate (x, y) um in its cell   highest metal ratio   cumulative M1..M5   first rule     cells under the gate
      ( 4757.885,  1686.900)   m2_ratio     423.1        423.8       Ant.b_Metal2   prs_top/sg13g2_buf_1
      ( 4757.885,  1688.625)   m2_ratio     423.1        423.8       Ant.b_Metal2   prs_top/sg13g2_buf_1
      ( 4759.885,  1524.140)   m2_ratio     344.9        348.8       Ant.b_Metal2   prs_top/sg13g2_dlygate4sd3_1
      ( 4759.885,  1526.105)   m2_ratio     344.9        348.8       Ant.b_Metal2   prs_top/sg13g2_dlygate4sd3_1
      ( 4766.125,  1524.140)   m2_ratio     334.4        338.2       Ant.b_Metal2   prs_top/sg13g2_dlygate4sd3_1
      ( 4766.125,  1526.105)   m2_ratio     334.4        338.2       Ant.b_Metal2   prs_top/sg13g2_dlygate4sd3_1
    ANTENNA-STRICT FAIL

The three gates, read from the final database, are all on nets that a
partition output drives, ``u_beam3``'s ``scan_out[0]``, ``[1]`` and
``[5]``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Its boundary diode
   * - ``output573`` (``buf_1``, the port buffer) at (4757.28, 1685.88)
     - ``net572``
     - ``boundary_diode_679`` at (4759.2, 1685.88), beside the gate
   * - ``hold6461`` (``dlygate4sd3_1``) at (4759.2, 1523.34)
     - ``net573``
     - ``boundary_diode_680`` at (4758.72, 1693.44), 170 um away
   * - ``hold6429`` (``dlygate4sd3_1``) at (4765.44, 1523.34)
     - ``net577``
     - ``boundary_diode_684`` at (4768.8, 1685.88), 163 um away

The boundary diodes are placed beside the gates that a partition output
drives before routing (``boundary_diodes.tcl``). The repair rounds'
hold repair later put delay cells between the partition output and those
gates, and each delay cell's input is now the net's only gate, far from
the diode, so the router reaches it on Metal2 before the diode is joined.
Sign-off's antenna check passes all three. For ``output573`` the diode
stands beside the gate and the deck still finds the gate unprotected on
Metal2; its routing has not been read.

Both levels have SIGNOFF PASS with ``--release`` on this build
(``rebuild.rst``), so the top's 6 gate shapes are what keeps release 1.1
from being signed off as a whole; the ``antenna_strict`` row in
``signoff/pending`` gives them. The fix that follows from the cause is to
place the boundary diodes again beside the first gate once the repair
rounds' hold repair is done, before their routing; it has not been made
or tried. Sign-off's own antenna check still runs ``check_antennas``
only.

The three gates read again, and the fix in the abstract
-------------------------------------------------------

The routing of the three nets in run top-12's final database
(``dbWireDecoder``, read in an OpenROAD session):

* ``net572`` runs on Metal2 from ``u_beam3``'s ``scan_out[0]`` pin at
  y = 1356.6 um to y = 1687.6 um, 330 um, and drops to ``output573``'s
  input by Via1. ``boundary_diode_679``, 2 um to the side, is joined by a
  Metal3 jog between two Via2: on Metal2 the gate sees the whole wire and
  no diode.
* ``net573`` and ``net577`` run on Metal2 from the pin to the delay
  cells' inputs, 170 um, and on Metal4 on to their boundary diodes.
* The delay cells ``hold6461`` and ``hold6429`` are already in the routed
  database of the route stage (``base/6_final.odb``): the route stage's own
  timing repair after global routing put them in, after
  ``boundary_diodes.tcl`` had run in its pre-global-route hook. The record
  above put them in the repair rounds; that was not read at the time.

Why the top's own antenna repair left them: the abstract gave each
partition output the diffusion area of its driver (``ANTENNADIFFAREA
0.7086``). OpenROAD's ``check_antennas`` applies that area to the pin's
net on every layer, so it judged all three nets protected, while in the
layout the driver joins the pin through the partition's wiring above
Metal2. Four abstracts were read into a copy of run top-12's final layout
(``write_def``; the kit's LEFs and each abstract read into a new database;
``check_antennas`` on the whole design), differing only in the antenna
lines:

.. list-table::
   :header-rows: 1

   * - Abstract
     - ``check_antennas``
   * - As handed off (outputs with ``ANTENNADIFFAREA``, no layer)
     - 0 nets
   * - Every pin's diffusion area given for Metal3 to TopMetal2 only (``LAYER``)
     - 0 nets: the required ratio on Metal2 stays 14,172 for
       ``net577``, so the layer is not read
   * - Outputs without ``ANTENNADIFFAREA``
     - 3 nets: ``net572``, ``net573``, ``net577``, the three that
       ``make antenna-strict`` fails
   * - No ``ANTENNADIFFAREA`` on any pin
     - 55 nets (the inputs' diodes taken away too)

So the partition's abstract now gives its outputs no diffusion area
(``beam_lef_antenna.py``, since ``76c4c79``): the top, and a chip, then
judge their gates behind a partition output as if the pin were bare, and
the top's antenna repair in the route stage and the repair rounds, and
sign-off's antenna check, see the gates that only ``make antenna-strict``
showed. The inputs keep their diodes' areas; the three variants above
leave them unchanged except the last. The annotation still stops on an
output without a driver.

The second release 1.1 rebuild (runs beam-17 and top-13)
--------------------------------------------------------

One ``make signoff`` from a fresh clone of ``4b44751`` with an empty
build folder (``rebuild.rst``, Release 1.1, second rebuild). The views
stage wrote ``160 of 161 inputs with diode diffusion, 142 outputs without
diffusion``. With the outputs bare, the top's repairs protected more
gates than in run top-12 (at global routing 75 and then, with the margin,
50 violations, 37 diodes; after detailed routing 3 -> 1 -> 0 nets; in the
repair round 9 -> 3 -> 1 -> 0 nets), and ``make antenna-strict`` passes
at both levels::

    antenna_strict: build/flow_top/results/ihp-sg13g2/prs_top/base_eco3/6_final.gds, cell prs_top
      rules in the deck: 31; items over a limit: 0; gate shapes: 0
    ANTENNA-STRICT PASS

The partition's GDS also reads 0 gate shapes. The same reading of the
top's GDS ran once more beside the top's sign-off, into its own folder,
with the same result. The ``antenna_strict`` row has left
``signoff/pending``. Sign-off's antenna check (``check_antennas``) and DRC
pass at both levels; sign-off 1.6d's antenna check still runs
``check_antennas`` only, so the layer-by-layer reading stays a project
check (``make antenna-strict``), run by ``make signoff``.

The third rebuild (runs beam-18 and top-14, ``fd84a1c``), whose only flow
change fills same-net notches of the clock trunk in the top's last stage,
reads the same in its ``make signoff``: 0 gate shapes in the partition's
GDS and 0 in the top's, ``ANTENNA-STRICT PASS`` at both levels.
