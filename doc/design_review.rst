Design review
=============

The plan was reviewed before design work by readers who had no part in it.
They worked concrete cases through the plan by hand, recomputed its budgets
and reported only faults they could show. A second reading of the plan and
the requirements found six more cases (R1 to R6). Every finding changed the
plan, and the table keeps the failing case, the fix and what shows the fix
in this project. Runs named in the last column are bench runs
(``+test=NAME``), sign-off checks or project scripts. Covers that need a
routed database name the first full pass's runs (beam-8 and top-5) unless
a later run is given. F1 was found after RTL freeze and changed the RTL.
F2 was found after release 1.0 and changed the flow at both levels. F3 was
found in releases 1.0 and 1.1 and changed the top's floorplan and clock
balance.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Bin 255 of frame n and bin 0 of frame n+1 meet in the accumulator on
       consecutive cycles. A flag looked up in S2 or S3 gives bins 0 and 1
       the flags of frame n-1.
     - medium
     - Flag looked up in S4 from the S3 carrier ID; each carrier closed at
       its trailing edge; the close after bin 255 is bypassed to bin 0 of
       the next frame.
     - bench ``carriers`` (carriers at bin 0 and bin 255 whose flag changes,
       against the model)
   * - O2
     - After reset the mask and plan are unset, so every beam is weighted
       from random thresholds and IDs, and an X carrier ID makes the weight
       unknown in a four-state simulation.
     - medium
     - Per-beam enable, reset to 0, with unity weight and no accumulation,
       events or reports while idle; the sweep clears every mask entry.
     - bench ``enable`` (stream before enable); four-state netlist
       simulation of both levels (``make netlist-xcheck``, passes on the
       final netlists of runs beam-8 and top-5)
   * - O3
     - Reports cannot name their beam: the hardened partition has no beam
       input and the report fills all 32 telemetry bits.
     - medium
     - 23-bit scaled sum in ``rpt_data[29:0]``; the top writes the beam
       into bits 31:30.
     - bench ``reports`` and ``carriers`` (beam field checked on all four
       beams)
   * - O4
     - With a 0.4 ns macro clock offset a pin-channel register misses the
       SRAM input hold of about 1.03 ns by 0.42 ns at the slow corner.
     - medium
     - Macro clock branch about 1.0 ns ahead of the registers, with hold
       cells as in B3.
     - sign-off hold at slow and fast on every macro input (met in the
       partition, run beam-8); run record of the macro branch of the tree
       (``runs/beam_route.rst``)
   * - L1
     - March C- on one port while the stream writes the other fails 8 of 14
       macros; the datasheet forbids any access in the cycle around a change
       of ``*_BIST_EN``; tables hold March residue afterwards.
     - high
     - Both ports' ``*_BIST_EN`` high for the whole run, port chosen by
       ``*_BIST_MEN``, functional ``*_MEN`` forced low from a cycle before to
       a cycle after; ``out_valid`` 0 during BIST; reset and reload after.
     - bench ``bist`` (BIST while the spine streams); assertion on the guard
       cycles in the SRAM wrappers; netlist BIST simulation
       (``make netlist-bist``, all 14 pass on the final netlists)
   * - L2
     - The sweep released at a frame start writes the address that S1 reads
       in the same cycle, and samples read late in the sweep write X back.
       IDs from ``N_CARRIERS`` to 63 name no accumulator.
     - medium
     - Sweep of all three SRAMs with the mask's configured bit cleared;
       datapath SRAM traffic from the first start of frame after the sweep;
       an ID at or above ``N_CARRIERS`` means no carrier.
     - bench ``reset_clk`` (reset at many phases of the frame) and
       ``carriers`` (IDs 32 to 63); model unit tests at ``N_CARRIERS`` 16;
       four-state simulation (``make netlist-xcheck``)
   * - L3
     - With every flop on a chain, the first 0 shifted through a reset
       synchronizer resets its whole domain during load.
     - medium
     - Reset synchronizers and the partition's reset register pass the pin
       while ``test_mode`` is 1.
     - scan shift simulation with 0 at those positions (``make scan-sim``,
       0011 flush and a pattern through every chain of both final
       netlists); the reset's crossing entry in func only
   * - L4
     - At peak the log wraps every 1.93 us, so a two-word read is torn about
       once in ten; a plan slot written low word first is broadcast half
       written.
     - medium
     - Circular log with write pointer, wrap counter and freeze; low-word
       read latches the high word; plan writes staged and committed on the
       high word.
     - bench ``collide`` (torn read, half-written slot at full log rate)
   * - L5
     - A partition timing view written from the func SDC has no scan arcs,
       so the top's shift mode leaves the 24 hops between partitions
       unconstrained.
     - medium
     - Views written from an SDC with clocks and port budgets but no case
       analysis.
     - top sign-off timing in shift mode: run top-6 missed by 6.35 ns on
       ``scan_en`` into the tck registers; with ``scan_en`` timed from the
       tck tree at the top and given 3.0 ns in the partition, shift passes
       in the sign-off of runs top-7, top-7 final and top-8 final (SIGNOFF
       PASS, the last with the release bars, shift setup +0.182 ns).
       Flat timing (``make flat-sta``) runs func and bist only, so it does
       not time the hops.
   * - B1
     - At 97 flops a carrier the accumulators alone exceed the planned flop
       count, and the east column cannot hold them.
     - medium
     - Estimate rebuilt from a flop count; accumulators south of the stack
       beside S3 and S4; reports at trailing edges so no copy of the sums
       is kept.
     - trial-synthesis run record at ``N_CARRIERS`` 16, 32 and 48;
       placement picture
   * - B2
     - All TopMetal2 straps were horizontal, so the north taps' current had
       no path south: 1.3% drop at 1.0 x peak against the top's 0.9%.
     - medium
     - Vertical TopMetal1 and TopMetal2 buses in the channels and edge
       margins; taps of at least 19 um of TopMetal2 per rail.
     - top sign-off IR and the project's electromigration report at 1.25 x
       peak (``make ir-em``)
   * - B3
     - Macro input hold reaches 1.2 to 1.38 ns at high clock slew, and at
       the fast corner the tree-delay offset shrinks to about 0.18 ns.
     - medium
     - One hold delay cell per macro input net that needs it (about 535 per
       partition at most), in the pin channels and in the area estimate.
     - sign-off hold at slow and fast on macro pins (partition met in run
       beam-8; top -0.017 ns on one plan SRAM input at the fast corner in
       run top-5); delay cell count in the run table
   * - R1
     - A carrier of 256 bins at 2^24 sums to 2^32 and wraps a 32-bit
       accumulator to 0, so it passes as under its share.
     - medium
     - Mask thresholds, sums and shares count in levels (average / 16), so
       256 full-scale bins sum to 2^31.
     - bench ``carriers`` (256 bins at 2^24, flagged; 256 full-scale bins,
       report saturated); model unit test
   * - R2
     - The sweep clears a mask entry that software wrote at once after
       reset, and the bin passes unweighted for good.
     - medium
     - The partition holds ``cfg_ack`` until its sweep has ended.
     - bench ``enable`` (mask write as the first access after reset)
   * - R3
     - A reset of one domain alone can restart BIST from a start bit left
       at 1, or complete a new APB access on a stale acknowledge.
     - medium
     - Each single reset's effect and a minimum length of 4 cycles of its
       own clock specified; handshake synchronizers without reset; BIST
       start only after the bit was seen at 0.
     - bench ``reset_clk``, ``reset_other`` and ``bist``
   * - R4
     - When bin 255 starts a carrier of its own, two carriers close in one
       cycle and one report and flag are lost.
     - medium
     - A run closes one cycle after its last bin, so the ID-change close
       and the frame-end close fall in consecutive cycles.
     - bench ``carriers`` (ID 3 on bins 200 to 254, ID 4 on bin 255);
       model unit test
   * - R5
     - A beam enabled just after a late plan write starts with an old or
       reset share, and a licensed carrier is flagged.
     - medium
     - ``plan_fresh`` from the top; an enable takes effect only at a start
       of frame once a full broadcast round has passed since the last plan
       write; ``STATUS.active`` shows it.
     - bench ``enable``
   * - R6
     - 32 one-bin carriers per beam on four aligned beams overflow a short
       report queue in every frame.
     - medium
     - Report queue of ``N_CARRIERS`` entries per beam, counted in the
       partition area.
     - bench ``reports`` (the burst with no drop, then back-pressure with
       counted drops)
   * - F1
     - BIST reads drove the expected background on the ``*_BIST_DIN``
       pins, so a ``*_BIST_WEN`` stuck at 1 during reads wrote exactly the
       word that the read expected. The write-through returned it, the
       compare passed and the fault escaped test.
     - high
     - Every BIST read drives the complement of the expected background
       on the data pins of the SRAM under test (both ports of the
       partitions' SRAMs, the plan and log SRAMs); the compare still
       checks against the background, so a spurious write returns the
       complement and fails.
     - the bench's BIST write-enable test (a macro's ``*_BIST_WEN`` held
       at 1 during reads), which failed on the RTL before the fix;
       netlist BIST simulation with a write enable held at 1 in beam 2's
       mask SRAM and in the plan SRAM (``make netlist-bist``), each caught
       on the final netlists of runs beam-10 and top-8
   * - F2
     - A partition input is routed at the top from a driver up to a
       millimetre away, and the top's Metal3 run reaches the partition's
       pin before any via joins the driver. The partition's abstract
       carries no antenna area, so neither level's checker sees the gate
       behind the pin. Read layer by layer, ``u_beam3``'s input gate
       behind ``cfg_wdata[25]`` reaches a ratio of 1,808 against 200 on
       Metal3 (run top-9), and 26 more partition input gates exceed 200.
     - high
     - Every signal input of the partition gets an antenna diode inside
       the partition, fixed at its pin from the floorplan on and put
       back on the port's net before global routing (the port buffering
       moves it behind the buffer), and the
       partition's abstract carries each pin's gate area and each input's
       diode diffusion area, so the top's repair and sign-off see them.
       Outputs carry no diffusion area, since the top's checker applies it
       on every layer while the driver joins the pin only above the
       pin's layer (run top-12: three top gates behind partition outputs
       at Metal2 ratios of 334 to 423). The top puts a diode beside each
       of its gates that a partition output drives, and both levels
       repair antennas with a ratio margin of 25%.
     - ``make antenna-strict`` on both levels' final GDS: run top-9 fails;
       runs beam-12 and top-10, with the diodes placed at global routing,
       leave 4 shapes of 76; in run beam-14 the port buffering had moved
       all 160 pin diodes behind the buffers, which the abstract's
       annotation now stops on; runs beam-16 and top-12, one clean
       rebuild: 0 and 6 shapes; runs beam-17 and top-13, the second clean
       rebuild with outputs bare in the abstract: 0 and 0, passes, as in
       runs beam-18 and top-14, the release 1.1 hand-off
   * - F3
     - The clock trunk carries a rule of twice the minimum width and
       spacing, and the installed router tapers such a net to the default
       width where it reaches a pin. A metal-only stage widens each taper
       where its spacing allows, but where a signal wire runs within
       0.21 um of the trunk's pin access it stays at 0.2 um. After the
       widening, runs top-7 to top-14 left up to 4 such Metal2 segments
       (run top-12 none, run top-14 2), each at a partition's ``clk``
       drop or at a trunk buffer's pin among the signal columns above the
       partitions' pins.
     - medium
     - A corridor 10 um wide and eight rows high above each partition's
       ``clk`` pin is blocked to every other cell from the floorplan on. A
       ``buf_8`` with its output over the pin drives the pin, so the drop
       runs straight, and the clock balance puts its cells above it, one a
       row, fixed and centred on their pins, choosing each cell's master
       from buffers and delay cells to fit the gap.
     - ``make trunk-width`` on the trial of the top on run beam-18's views
       (run top-15 trial) and on the release 1.2 rebuild (run top-16, and
       its second build): 0 failures, every tapered segment widened, the
       four drops onto the partitions' ``clk`` pins among them
