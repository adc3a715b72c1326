Agraffe-PRS specification
=========================

Agraffe-PRS is the per-carrier power-robbing suppressor of a transparent
multibeam payload processor. Each of four beams delivers 256 sub-channels
(bins) from the analysis filter bank, one complex sample per clock. For each
bin we square and average the power, compare it with the licensed spectral
mask, track carrier edges across adjacent bins, sum each carrier's power
against its licensed share and update a per-bin weight. The weight scales the
sample before it leaves for the slot switch in the same format.

The block is built in IHP SG13G2 as one hardened partition, ``prs_beam``,
placed four times, and a top, ``prs_top``, which holds the shared logic, two
SRAMs and all pins. Port and register details are in the interface
specification (doc/interface.rst). This document is the reference for the
RTL, the reference model (``model/``) and the testbench.

.. contents::
   :local:
   :depth: 1


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.518 ns (133 MHz)
     - sample datapath, SRAMs, BIST, configuration bus, telemetry, event log
   * - ``pclk``
     - 40 ns (25 MHz)
     - APB3 slave
   * - ``tck``
     - 50 ns (20 MHz)
     - JTAG TAP

The three clocks are asynchronous to each other. Setup uncertainty is 250 ps
and hold uncertainty 50 ps in every mode, and sign-off adds 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode
     - What runs
     - Clocks
   * - ``func``
     - normal operation
     - ``clk`` 7.518 ns, ``pclk`` 40 ns, ``tck`` 50 ns
   * - ``shift``
     - scan shift, ``scan_en`` = 1, ``test_mode`` = 1
     - every clock at 40 ns
   * - ``bist``
     - memory BIST of all 14 SRAMs, started from the TAP
     - as ``func``

Resets
~~~~~~

Each clock has its own active-low reset: ``rst_n`` (clk), ``preset_n``
(pclk) and ``trst_n`` (tck). Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain (``top_reset``). The
partitions take the top's synchronized clk reset and register it once more.
While ``test_mode`` is 1 the synchronizers and the partition's reset
register pass the reset pin straight through, so a shifted 0 never resets a
domain.

The synchronizers that carry handshakes between domains (APB request and
acknowledge, BIST start and status) have no reset. They follow the other
side's true level during and after a reset, so no stale or reset-forced value
can complete or start a transfer. The registers whose contents cross with a
handshake (the APB access and response, the BIST result) have no reset
either and load nothing while their own domain is in reset, so a reset on
one side never changes what the other side may still take.

``rst_n`` also has a synchronizer in pclk, and one APB register samples its
output: ``apb_ready`` rises only while it shows the clk side out of reset.
At the completing edge the response loads from the synchronized
acknowledge and the request falls, and neither reads that synchronizer; the
error shows only with ``apb_ready``. An ``rst_n`` that falls at the
completing edge therefore ends the access in one of two ways, whichever
value ``apb_ready`` takes. Either the access completes with its own response
and the reset then undoes it, or ``apb_ready`` stays low, the master keeps
the access on the bus, and the slave takes it again once it has seen the
acknowledge low: the clk side performs it after the sweep.

.. list-table:: Effect of one reset alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept, and what follows
   * - ``rst_n``
     - every clk register of top and partitions, including configuration,
       carrier shares, accumulators, report and event queues, event log
       pointers, BIST controller and results
     - SRAM contents, which the initialization sweep then rewrites. An APB
       access that is waiting or arrives during ``rst_n`` keeps
       ``apb_ready`` low and is performed once after the sweep has ended. If
       the clk side had performed it just before the reset, the reset has
       undone its effect and it is performed again. A 1 left in the TAP's
       BIST start bit does not start BIST again (see `Memory BIST`_).
   * - ``preset_n``
     - the APB slave's pclk state; ``apb_ready`` is 0 during the reset
     - clk side. A request that the clk side was serving is completed there
       and its response discarded. The pclk side accepts no new access until
       it has seen the acknowledge low, so an old acknowledge never completes
       a new access.
   * - ``trst_n``
     - TAP state, instruction and BIST control register (start bit 0)
     - clk side. A running BIST finishes, and the BIST register shows its
       result.

Minimum reset length: each reset must be held low for at least 4 cycles of
its own clock, with that clock running. This flushes the unreset handshake
synchronizers (two flops) with one cycle to spare and gives the async
assertion a clean pulse. ``rst_n`` released at the same time as, or
before or after, the other resets gives the same end state, because each
handshake waits for the other side's true level.

After ``rst_n`` is released:

* cycles 0 to 2: synchronizer and partition reset register.
* the next 256 cycles: the initialization sweep of every SRAM (see
  `Initialization sweep`_). Configuration accesses wait with ``apb_ready``
  low. Samples pass unchanged (see `Outputs before tracking`_).
* afterwards: configuration is accepted. The datapath starts reading and
  writing its SRAMs at the first start of frame after the sweep.

No port accepts a transfer while the logic behind it is in reset:
``apb_ready`` is 0 while ``preset_n`` is asserted and stays 0 for an access
whose clk side is in reset or sweeping; ``tlm_valid``, ``out_valid`` and
``tx<b>_valid`` are 0 in reset; the partitions' ``cfg_ack`` and ``rpt_valid``
are 0 in reset.


Partition ``prs_beam``
----------------------

Number formats
~~~~~~~~~~~~~~

* Sample: ``in_data[27:14]`` is I and ``in_data[13:0]`` is Q, each a 14-bit
  two's-complement integer.
* Power: ``p = I*I + Q*Q``, unsigned, at most 2^27.
* Average: 32-bit SRAM word holding the average power with 4 fractional
  bits (at most 2^31).
* Level: ``avg >> 8``, the average power divided by 16, at most 2^23. Mask
  thresholds, carrier sums and licensed shares all count in levels, so that
  a carrier of 256 full-scale bins (2^31) fits the 32-bit sum.
* Weight: 10-bit unsigned, unity at 512. The scaled sample is
  ``sat14((x * w + 256) >>> 9)`` for each of I and Q, with arithmetic shift
  and saturation to -8192 .. 8191. Unity passes every sample unchanged.

Per-sample behaviour
~~~~~~~~~~~~~~~~~~~~

The model and the RTL agree bit for bit on the following, applied to each
valid sample in arrival order while the beam is tracking (see
`Enable and tracking`_). ``N`` is ``N_CARRIERS``; ``UNITY`` is 512.

1. Power and average. ``p = I*I + Q*Q``. With ``old = avg[bin]`` and
   ``k = AVG_SHIFT``: ``new = old + (((p << 4) - old) >>> k)``, computed
   signed on 33 bits. ``avg[bin] = new`` and ``level = new >> 8``.
2. Mask entry of the bin: ``configured`` (bit 31), ``blank`` (bit 30),
   carrier ``id`` (bits 29:24), ``threshold`` (bits 23:0).
   ``over_mask = configured and level > threshold``.
3. Carrier key: ``key = id`` if ``configured`` and ``id < N``, otherwise
   *none*. A bin with key *none* is not accumulated and never over share.
4. Run. A run is a stretch of consecutive valid samples of one frame with the
   same key other than *none*. A sample continues the open run when its key
   equals the run's key, it has no start of frame, and the previous sample
   was not bin 255. Otherwise the open run closes (see 7) and, if the key is
   not *none*, the sample opens a new run.
5. Edge state. ``run_over = over_mask or (continues and run_over_prev)``,
   where ``run_over_prev`` is the value of the previous sample of the run.
   Once a bin of a run is over its mask, every later bin of that run in the
   frame is suppressed too, down to the carrier's trailing edge. This is the
   single-cycle loop of stage S4.
6. Accumulation. A sample with key ``K`` adds ``level`` to the carrier's
   frame sum: ``sum[K] = min(sum[K] + level, 2^32 - 1)``. Every sum is zero
   at the start of a frame, so runs of one carrier in one frame add up. A
   run continues across repeated bins, so a sum can pass 2^32, and the
   saturated sum then exceeds every share but ``0xFFFF_FFFF``.
7. Close. A run closes at its trailing edge: when the next sample does not
   continue it, or after bin 255 even if no sample follows. At a close of
   carrier ``K``: ``flag[K] = sum[K] > share[K]``, a report
   ``{flag[K], K, sat23(sum[K] >> 8)}`` is queued, and the flag takes
   effect at once (a later run of ``K`` in the same frame, and every bin of
   ``K`` in the next frame, see the new value). ``sat23`` saturates to
   2^23 - 1. Every sum is cleared after every bin 255 (after the close that
   follows it, where a run ends there) and at every start of frame, so a
   frame without bin 255 or without a start of frame still starts from
   zero.
8. Over share. ``over_share = key is not none and flag[key]``, read as the
   flag stands before this sample's own run closes. A flag written by the
   close that follows bin 255 is seen by bin 0 of the next frame.
9. Weight decision, with ``w_old`` and ``h_old`` from the weight SRAM:

   .. list-table::
      :header-rows: 1

      * - Condition (first that holds)
        - New weight
        - New hold
      * - not ``configured``
        - ``UNITY``
        - 0
      * - ``run_over``
        - 0 if ``blank``, else ``ATTEN``
        - ``HOLD``
      * - ``over_share``
        - the carrier's over-share weight from the plan
        - ``HOLD``
      * - ``h_old > 0``
        - ``w_old``
        - ``h_old - 1``
      * - ``w_old >= UNITY``
        - ``UNITY``
        - 0
      * - otherwise
        - ``min(w_old + RELEASE, UNITY)``
        - 0

   The new weight and hold are written back, and the sample is scaled by the
   new weight.
10. Event. When the new weight differs from ``w_old`` an event is sent:
    ``evt_data = {over_share, run_over, id, bin, w_new}`` (26 bits, see the
    interface specification).

A carrier ID that appears in two separate runs of one frame is closed,
compared and reported at the end of each run, and the second report carries
the total of both runs. A configured bin whose ID is ``N`` or more is mask
checked and weighted, but never accumulated, reported or over share.

Enable and tracking
~~~~~~~~~~~~~~~~~~~

``CTRL.enable`` resets to 0. Changes of the enable take effect only at a
start of frame (a valid sample with ``in_sof`` = 1):

* enable 0: the beam becomes idle at that start of frame.
* enable 1 and the beam idle: the beam becomes active only if
  ``plan_fresh`` is 1 in that cycle, which the top drives high once one
  complete broadcast round of the carrier plan has passed since the last
  plan write. Until then the beam stays idle and the next start of frame is
  tried. ``STATUS.active`` shows the state.

While idle, the average is still updated for every sample after the first
start of frame following the sweep, so the beam is settled when it is
enabled. The weight SRAM is neither read into the decision nor written, the
weight applied is unity, and no accumulation, close, report or event
happens. Runs open when the beam becomes active, so the first frame of an
active beam starts with all sums zero. A run still open at the start of
frame that makes the beam idle is closed by that sample, so every run that
opens is closed exactly once.
Over-share flags keep their values while the beam is idle and are cleared
only by ``rst_n``.

Outputs before tracking
~~~~~~~~~~~~~~~~~~~~~~~

From the release of reset until the first start of frame after the
initialization sweep, samples pass the pipeline unchanged with unity weight,
in the same 7 cycles, and touch no SRAM. ``out_valid`` follows ``in_valid``.
During reset ``out_valid`` is 0. During memory BIST ``out_valid`` is 0.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After reset the partition writes every entry of its three SRAMs through port
B, one address per cycle, 256 cycles:

* average: 0
* mask: 0, so every bin is unconfigured and passes with unity weight
* weight: weight ``UNITY``, hold 0

Configuration accesses (``cfg_req``) are held without ``cfg_ack`` until the
sweep has ended, so a mask write made at once after reset is not erased.
The datapath's SRAM traffic starts at the first start of frame after the
sweep, so no sample read or write-back meets the sweep.

The top sweeps its two SRAMs in the same 256 cycles: every plan entry
becomes share ``0xFFFF_FFFF`` (never exceeded) and weight ``UNITY``, and
every log entry becomes 0. The carrier-plan broadcast starts after the
sweep.

Pipeline
~~~~~~~~

Samples flow one per cycle with no back-pressure, so the pipeline never
stalls. Stage ``Sn`` registers are loaded on clock edge ``n`` after the input
port register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input port registers; address registers of the three SRAMs, loaded
       from the same ports, in the pin channels
   * - S1
     - SRAM read on port A (the macro's own input latch); ``I*I`` and
       ``Q*Q``
   * - S2
     - SRAM read data captured with no logic in front; power sum ``p``
   * - S3
     - average update with forwarding; average write-back registers (port
       B, written at edge 4); level, key and mask fields
   * - S4
     - mask compare, run and edge state, over-share lookup, weight and hold
       decision, carrier accumulation and close; the weight and hold
       write-back registers in the weight macro's pin channel (port B,
       written at edge 5)
   * - S5
     - ``x * w`` for I and Q; event register
   * - S6
     - rounding and saturation
   * - S7
     - output port registers

Latency from the input port register to the output port register is 7
cycles, one under the specification's limit of 8.

Read-modify-write and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no conflict handling, and a read on one port of the address
that the other port writes in the same cycle returns undefined data. The
datapath therefore never uses such data:

* Average: a sample reads at edge 1 and writes back at edge 4. A later
  sample of the same bin 1, 2 or 3 samples behind takes the new average
  from the pipeline (forwarding) in place of the SRAM data. The result is
  the same as strictly sequential updates in arrival order.
* Weight and hold: read at edge 1 and written back at edge 5. Samples of the
  same bin 1 to 4 samples behind take the forwarded value. The result is
  again strictly sequential.
* Mask: the datapath only reads it. A configuration write to the mask entry
  of bin b in the same cycle as the datapath's read of bin b is performed,
  and that sample uses the new entry (forwarded from the write data). A
  sample whose read is earlier uses the old entry.
* The forwarding and the sequential behaviour hold for any bin order,
  repeated bins and valid gaps.

Carrier accumulators and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the ``N`` carriers holds a 32-bit frame sum, a 32-bit licensed share
and a 10-bit over-share weight loaded from the carrier-plan broadcast, and
the over-share flag. One shared adder serves the run in progress: the run's
sum is kept in a working register, loaded from the carrier's frame sum when
the run opens and written back when it closes. The close compares the
working register with the share register of the run. A close falls one
cycle after the run's last bin, or later where a valid gap follows it, and
never in the cycle of another close, also when bin 255 starts a carrier of
its own.

Reports go to a first-in first-out queue of ``N`` entries. A frame in which
every carrier is one run closes at most ``N`` carriers, and with the four
beams aligned and ``tlm_ready`` held at 1 the top drains at least a quarter
of a report per cycle per beam, so the queue does not overflow. A report
that finds the queue full is dropped and counted in ``RPT_DROPS``.

Events
~~~~~~

An event leaves on ``evt_valid`` and ``evt_data`` two cycles after its
sample's decision. There is no back-pressure: the top's event log queues
and counts what it cannot store.

Carrier plan
~~~~~~~~~~~~

When ``plan_valid`` is 1, ``plan_slot`` below ``N`` loads ``plan_share`` and
``plan_weight`` into that carrier's share and over-share weight. Slots ``N``
to 63 are ignored. After reset each share is ``0xFFFF_FFFF`` and each weight
``UNITY``.


Top ``prs_top``
---------------

Spine ports
~~~~~~~~~~~

``rx<b>_*`` drive partition ``b``'s ``in_*`` and ``out_*`` drive
``tx<b>_*`` through port buffers only. The top adds no register, so the
latency from ``rx`` to ``tx`` is the partition's 7 cycles.

APB slave
~~~~~~~~~

``top_apb`` is an APB3 slave on ``pclk``. The access phase (``apb_sel`` and
``apb_enable``) raises a request level to the clk domain through a
synchronizer, with address, direction and write data held stable in pclk
registers. The clk side (``top_cfg``) performs the access and raises an
acknowledge, with read data and error held in clk registers until the
request falls. The pclk side completes the access with ``apb_ready`` for one
cycle, lowers the request at that same edge and waits for the acknowledge
to fall before it takes another. The access registers load one cycle
before the request rises, so a ``preset_n`` asserted at either edge never
leaves a request over registers that missed their load. Only one access is
in flight. With ``pclk`` at 25 MHz and ``clk`` at 133 MHz, an access takes
at most 8 pclk cycles from its setup edge to the edge that samples
``apb_ready``, whether it comes alone or right after another. Measured in
the testbench, a top register access takes 7 cycles, a beam window access
8, and a plan or log access 7 or 8, as the SRAM port falls free.

Configuration bus
~~~~~~~~~~~~~~~~~

``top_cfg`` decodes the address. Top registers answer in one cycle. Beam
windows go to partition ``b`` over ``cfg_*``. A partition acknowledges when
the access has been performed. Accesses to the plan and log windows wait for
their SRAM port.

Each partition gets its own copy of the access fields (``cfg_write``,
``cfg_addr``, ``cfg_wdata``), registered while the address is decoded and
placed beside that partition. The copies are valid in the cycle that
``cfg_req`` rises, so the request and its fields reach the partition's port
registers together. Without them one net from the held address crossed the
whole die to the four partitions and the local decode, and missed the clock
by 1.23 ns at placement (run top-3).

Carrier plan
~~~~~~~~~~~~

The plan SRAM (256 x 64, single port) holds 64 carrier slots for each beam,
entry ``64*b + slot``. The low word is the licensed share, the high word's
bits 9:0 are the over-share weight. Writes go to a 64-bit staging register:
writing the low word loads its low half, and writing the high word commits
both halves to the SRAM in one cycle, so the broadcast never sends a
half-written slot. Reading the low word reads the SRAM and latches the high
word, which a read of the high word then returns.

When no APB access needs the SRAM, the plan is read one entry per cycle in
round-robin order and sent the next cycle to partition ``entry / 64`` with
``plan_slot = entry mod 64``. A full round takes 256 cycles plus one for
every cycle that APB takes the SRAM. ``plan_fresh`` is 1 once a round of
256 entries has been sent after the last plan write, and 0 from each plan
write until then. After ``rst_n`` it is 0 until the first round after the
sweep has been sent.

Event log
~~~~~~~~~

Each beam's events enter a queue of 4 entries. A round-robin arbiter writes
one event per cycle into the log SRAM (256 x 64, single port) at the write
pointer, which then advances. The low word is
``{beam[1:0], 4'b0, evt_data[25:0]}`` and the high word the 32-bit clk
cycle counter at the write. The log is circular: the pointer wraps from 255
to 0 and increments ``LOG_STATUS.wraps``. While ``LOG_CTRL.freeze`` is 1 no
entry is written and arriving events are dropped. Events already in a queue
when the freeze is set stay there and are written, stamped then, once it is
cleared. Whether the log is written in the cycle of the ``LOG_CTRL`` write
that sets the freeze is free. An event that finds its beam's queue full,
or the log frozen, increments that beam's drop counter.
At the peak workload four events per cycle meet a log that takes one, so
three quarters are dropped and counted.

An APB read of a log entry takes the SRAM port in that cycle and the log
write waits one cycle in its queue. Reading the low word latches the high
word of the same entry, so no read is torn. Reading an entry that the
pointer has not reached since reset returns the swept value 0.

Telemetry
~~~~~~~~~

``top_telemetry`` merges the four beams' report queues round-robin into
``tlm_data``, ``tlm_valid`` and ``tlm_ready`` through a two-entry output
buffer, so ``tlm_ready`` reaches only local registers. The top writes the
beam number into ``tlm_data[31:30]``. With ``tlm_ready`` held at 0 the
reports wait in the partitions' queues, where overflow is counted.

Memory BIST
~~~~~~~~~~~

``top_mbist`` runs March C- on all 14 SRAMs, on both ports of the two-port
ones, one macro and port at a time: average A and B, mask A and B, weight A
and B (the four beams' copies in parallel), then the plan and the log SRAMs.
The elements are ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇑(r0) with the
whole word at 0 or 1. A run takes about 20,500 clk cycles.

The controller drives the macros' own BIST ports, so the functional paths
carry no test multiplexer. Both ports' ``*_BIST_EN`` are high for the whole
run and the port under test is chosen by ``*_BIST_MEN``. The functional
``*_MEN`` are forced low from one cycle before ``*_BIST_EN`` rises until one
cycle after it falls, as the macro's datasheet requires. Each collar
compares read data with the expected background and keeps one sticky fail
bit per SRAM.

On a read the ``*_BIST_DIN`` pins of the SRAM under test carry the
complement of the expected background, while the compare still checks the
read word against the background:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``*_BIST_WEN``
     - ``*_BIST_REN``
     - ``*_BIST_DIN``
     - Read word compared with
   * - write
     - 1
     - 0
     - background
     - none
   * - read
     - 0
     - 1
     - complement of the background
     - background

The rule holds for both ports of the partitions' SRAMs and for the plan
and log SRAMs. The kit's SRAM models write whenever ``MEN`` and ``WEN`` are
high, and with ``REN`` high too they return the written word on ``DOUT``.
A ``*_BIST_WEN`` stuck at 1 during reads therefore returns the complement,
the compare fails, and the word keeps the complement for its next read. We
changed this after RTL freeze. Until then reads drove the expected
background, so a write enable stuck at 1 during reads wrote exactly the
word that the read expected and could not be detected, which made it a
test escape.

BIST is started by writing 1 to the start bit of the TAP's BIST register.
The clk side starts a run on a rising start bit, and only after it has seen
the bit at 0 since the last ``rst_n``, so a start bit left at 1 across a
reset does not restart it. A 0 and then a 1 written during a run start
another run when it ends, if the bit is still 1 then. During and after a
run ``out_valid`` is 0 and every APB access outside the top registers ends
with ``apb_slverr``. An access that is waiting or in progress when a run
starts completes. Whether it is performed or ends with ``apb_slverr`` is
free, since ``rst_n`` and a reload follow every run. The
tables then hold March residue, so a run must be followed by ``rst_n`` and
a full reload of the configuration.

Test
----

Full scan: every flop is a scan flop, and chains never mix clocks. Each
partition has 8 clk chains (``scan_in[7:0]`` to ``scan_out[7:0]``). At the
top, chain ``i`` (0 to 7) runs from ``scan_in[i]`` through beams 0, 1, 2
and 3 in turn to ``scan_out[i]``; chains 8 to 11 hold the top's clk flops,
chain 12 its pclk flops and chain 13 its tck flops. Clock gates are
``sg13g2_slgcp_1`` behind ``prs_clock_gate`` with the test enable driven by
``scan_en | test_mode``. Synchronizers are behind ``prs_sync``. Scan ports
stand in the RTL with outputs tied low until scan insertion.


Sizes and floorplan
-------------------

The partition size is set by ``N_CARRIERS``. Trial synthesis with the
flow's settings gave 13,822, 17,589 and 21,376 logic cells (buffers and
macros aside) at 16, 32 and 48 carriers, about 237 cells a carrier, so we
set ``N_CARRIERS = 34``, the value nearest the planned 18,000 cells. The
top's own logic is 3,742 cells, about 8,300 under the planned 12,000,
because its plan and event storage are SRAMs and its queues are short.
Nothing is added to reach a size.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that adds this section. From here on an RTL
change needs a reason from a report, a review or a failing test, and
coverage runs in CI. The outline follows from the partition's measured area
in the first routed layout (run beam-8):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, fill aside (tree, hold cells and repair included)
     - 528,453 um2
   * - SRAMs (2 x 256x32, 1 x 256x16)
     - 250,054 um2
   * - partition core at 52%
     - 1,149.60 x 1,307.88 um (51.8% used)
   * - partition die
     - 1,169.76 x 1,330.56 um
   * - top die
     - 4,879.68 x 1,701.00 um (2.9:1), channels of 39.84 um

The core that 52% asks for (1.496 mm2) is within 0.5% of the one in use,
so the outline stays.

Partition
~~~~~~~~~

* The three SRAMs stand in a stack at the north-west, flush with the west
  and north core edges, all R0 so their pins face south: ``u_avg_ram`` at
  the north edge, then ``u_mask_ram``, then ``u_weight_ram``.
* Under each macro a pin channel 75 um high holds the registers that the
  placer puts beside that macro's pins, and a 10 um halo keeps cells off
  each macro's east end, where the wires into the channels turn. Metal2 to
  Metal4 are blocked for routing over the macros, whose own obstructions
  and supply pins fill those layers.
* East of the stack a column of about 340 um holds the configuration, plan,
  report and BIST collar logic, below the control ports and ``clk`` on the
  north edge.
* The north pins stand at a pitch of 1.44 um, with ``clk``, 0.4 um wide,
  in their middle.
* South of the stack the datapath runs west to east between the sample
  ports in the middle of the south edge, with the carrier accumulators
  beside the S3 and S4 registers that feed them.
* Grid: Metal1 rails, Metal5 horizontal straps (which cross the macros'
  Metal4 supply pins) and TopMetal1 vertical straps, which are the power
  pins. Signals route on Metal2 to TopMetal1.

Clock trees
~~~~~~~~~~~

The SRAMs read out 5.25 to 5.57 ns after their clock at the slow corner and
need 1.0 to 1.4 ns of hold on their address and data inputs (0.3 to 0.4 ns
at the fast corner), so read data is captured with no logic in front of the
register and the macros are clocked ahead of the registers. In the
partition the 12 SRAM clock pins (``A_CLK``, ``B_CLK`` and both BIST
clocks of each macro) are held off the register tree and fed by a branch of
two buffers from the root: 0.43 ns against up to 2.25 ns at the registers
at the slow corner (run beam-8). Hold delay cells cover what the offset
leaves. ``A_DLY`` and ``B_DLY`` are tied to 1. The top's registers are
balanced to the partitions' clock latency, and its two SRAMs stay on that
tree with delay cells on their inputs, because a branch from the root would
clock them 4 ns early.

At the top the four partitions' ``clk`` pins are balanced on the routed
trunk's extraction by cells in each pin's corridor, whose masters are
chosen from ``buf_1`` to ``buf_8`` and two delay cells to fit each gap
(0.08 to 0.36 ns a cell at slow). In run top-17 they came from 1.283 to
1.648 ns as routed to 1.648 to 1.692 ns, 0.044 ns apart, where one
``buf_16`` a step had left 0.108 ns (run top-14). The remaining gap is
below the smallest cell's delay. The top's registers then stand at 3.654
to 3.882 ns, mean 3.773 ns, against a target of 3.768 ns, the latest pin
plus the slow view's clock tree path.

Top
~~~

Four partitions in a row along the south edge, R0, beam 0 at the west, with
plain channels of 39.84 um between them. A band of rows about 20 um high
along the south edge holds the spine port buffers. A strip of 340 um along
the north edge holds the top's logic and its two SRAMs, pins facing south,
and carries the about 900 signals between the top and the partitions,
which cannot cross the partitions below TopMetal2. The die is
4,879.68 x 1,701 um (2.9:1). The clk root is the north-centre pin. The
nets from it to each partition's ``clk`` pin carry a non-default rule of
twice the minimum width and spacing on Metal2 to TopMetal1. Above each
partition's ``clk`` pin a corridor 10 um wide and eight rows high is
blocked to every cell but the trunk's last ones: a ``buf_8`` whose output
stands over the pin, so the drop runs straight down, and above it the
cells that balance the four pins, one a row, each centred on its pins. The top's
own registers are balanced to the partitions' clock latency, which their
timing views give. Supply enters at five TopMetal2 taps per rail, three on
the north edge and one each on east and west.

Margins
~~~~~~~

Each margin below comes on top of the specification's uncertainty (250 ps
setup, 50 ps hold) and the 5% OCV that sign-off applies.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Derivation
   * - partition port budgets
     - the top's budget plus 0.6 ns on the sample ports, half a period on
       the north ports
     - the allowance for the top's port buffer and its route to the
       partition pin at slow
   * - hold margin in placement and the repair rounds
     - 0.08 ns
     - with it sign-off reads hold +0.077 ns in the partition and
       +0.065 ns at the top (runs beam-10 and top-8); 0.15 ns took 973
       delay cells (5.3% of the partition's area, run beam-9)
   * - setup margin of the second repair round
     - 0.2 ns
     - each round that routes every net again moves setup by up to about
       0.15 ns (run beam-9)
   * - setup and hold margin of the targeted round
     - 0.05 ns
     - that round routes only the nets it edits, and its own extraction read
       0.032 ns more setup than sign-off (run beam-10, +0.004 against
       -0.028 ns at a margin of 0.02 ns)
   * - load margin of the top's targeted round
     - 3% of each driver's capacitance limit
     - sign-off read a net at 300.1 fF against 300 fF that the round's own
       extraction read just under (run top-8)
   * - clock sink slew in repair
     - 0.16 ns at slow
     - about 1.25 times the typical corner's slew on these nets, against
       the 150 ps that the specification sets there
   * - slow-driver buffering
     - an edge over 0.6 ns on a failing path
     - sizing alone did not speed a ``nor2_1`` at 0.80 ns into a clock gate
       (run beam-10)
   * - IR-drop shares at 1.0 x peak
     - partition 0.6%, top 0.9%
     - static drop scales with current, so 1.5% at 1.0 x is 1.875% at
       1.25 x, under the specification's 2%
   * - clock trunk
     - 0.4 um wide with 0.42 um spacing on Metal2 to TopMetal1
     - twice the minimum width and spacing, as the specification asks;
       TopMetal2 carries the supply straps
   * - ``clk`` corridor at the top
     - 10 um wide, eight rows (33.24 um) from the partition's edge
     - a ``buf_8`` pin driver and up to seven balance cells, one a row; the
       widest balance cell, a ``buf_8`` of 6.24 um, fits centred on its
       pins

The top's die follows from the partition's outline: four partitions of
1,169.76 um and three channels of 40 um, with a 40 um bus margin at each
side, give 4,879.68 um once snapped to the 0.48 um site. Five rows of spine
buffers, 3.5 um of clearance, the partition's 1,330.56 um and the 340 um
north strip, snapped to the 3.78 um row with a row at top and bottom, give
1,701 um. The partitions then stand 39.84 um apart, since their origins
snap to the site grid.

As built
~~~~~~~~

Figures of the clean rebuild (runs beam-10 and top-8, whose layouts the
release rebuild, runs beam-11 and top-9, gave again), at the sign-off
corners with sign-off's extraction. Flat figures come from ``make
flat-sta`` on both final netlists. Every figure that passes through an
SRAM's Liberty view is an estimate.

.. list-table:: Outlines
   :header-rows: 1

   * - Item
     - ``prs_beam``
     - ``prs_top``
   * - die
     - 1,169.76 x 1,330.56 um
     - 4,879.68 x 1,701.00 um
   * - utilization (cells and SRAMs over the core)
     - 52.1% (cells 533,758 um2, SRAMs 250,054 um2)
     - 81.1%, the partitions counted as macros (no target)
   * - placed cells
     - 25,918
     - 8,902
   * - wire
     - 1.770 m
     - 1.516 m

.. list-table:: ``clk`` arrivals at slow and fast (ns)
   :header-rows: 1

   * - Point
     - Slow
     - Fast
   * - partition alone, ``clk`` port to its registers, mean (sign-off)
     - 1.994
     - 0.817
   * - top ``clk`` port to the partitions' ``clk`` pins (repair round's
       extraction)
     - 1.438 to 1.455
     - not read
   * - top ``clk`` port to the partitions' SRAM clocks (flat)
     - 1.870 to 2.140
     - 0.832 to 1.024
   * - top ``clk`` port to the partitions' registers (flat)
     - 2.913 to 3.686, means 3.209 to 3.349
     - 1.259 to 1.694, means 1.373 to 1.478
   * - top ``clk`` port to the top's registers (flat)
     - 3.276 to 3.630, mean 3.498
     - 1.427 to 1.607, mean 1.536
   * - top ``clk`` port to the top's SRAM clocks (flat)
     - 3.835 to 3.945
     - 1.680 to 1.732

The top's tree was balanced to the latest partition pin plus the 2.045 ns
that the partition's slow view gives as its clock tree path, a target of
3.501 ns, which the mean of the top's registers meets within 0.003 ns. That
view's figure lies near the partition's latest registers, so the top's
registers arrive 0.15 to 0.29 ns after the partitions' register means at
slow and 0.06 to 0.16 ns after at fast. Flat timing of both netlists then
meets setup (+0.068 ns) and hold (+0.176 ns at slow, +0.065 ns at fast) in
func and bist. The SRAMs of each partition are clocked about 1.25 ns ahead of its
registers' mean, as planned. At slow ``pclk`` reaches the APB registers at
0.98 to 1.03 ns, and ``tck`` the TAP's registers from 0.96 ns, with the
falling-edge ``tdo`` register half a period later.

