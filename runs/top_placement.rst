Top placement with the partitions as blocks
===========================================

``prs_top`` was placed with four copies of the partition's abstract (LEF and
one Liberty view a corner, written from the partition's placed database in a
session per corner, from its constraints without case analysis or driving
cells). The die is 4,879.68 x 1,538.46 um (3.17:1), with the partitions in a
row along the south edge, channels of 40 um and a north strip of about
261 um for the top's logic and its two SRAMs.

Density trial
-------------

A placement density of 0.35 (run top-1) spread the top's logic along the
whole strip and gave 43% more wire, about four times the routing overflow
and WNS -3.25 ns, most of it on the clk reset net, which the resizer had
strung as a chain of small buffers. At 0.60 (run top-2) the logic gathers
round the two SRAMs in the middle of the strip and WNS is -0.57 ns. We kept
0.60.

Worst paths at 0.60
-------------------

.. code-block:: text

   u_cfg.held_addr -> window decode -> read multiplexer -> u_cfg.response_rdata   -0.57 ns
     about 16 cell levels
   tlm_ready (4.0 ns outside) -> u_telemetry skid and output data             -0.43 ns
   u_event_log fill -> ram_event / read_slot                                  +0.06 ns

The first is RTL: the decode of the held address and the read multiplexer
fell in one cycle. ``top_cfg`` now answers an access with no target one
cycle after decoding, from a registered window check. Run top-3, a clean
rebuild of both levels with that change, still misses by 1.23 ns on the same
endpoint, for another reason that its path shows:

.. code-block:: text

   u_cfg.held_addr[4]/Q   fanout 5, 0.40 pF, slew 1.22 ns, delay 1.06 ns
   inv_1 0.79 ns, nand3_1 0.89 ns, inv_1 (fanout 8) 1.02 ns ...
   arrival 8.09 ns, required 7.27 ns

The held address drives the four partitions' ``cfg_addr`` ports across the
4.9 mm die and the local decode from one net, so the placer's buffering
leaves the decode behind a slow, heavily loaded net. The fix planned for the
next pass is a register stage per partition for the configuration bus,
placed beside each partition, so the local decode keeps a short net. The second
is the specification's telemetry budget, 2.9 ns inside after uncertainty and
OCV, spread over 34 data bits through buffers. It is left for repair after
the clock tree, which places the skid registers against real clock
arrivals.

Placed hold misses by 0.69 ns at the SRAMs' ``A_DIN`` pins, the macro input
hold of design-review finding B3, which the tree and delay cells address in
the first full pass.

Not done here
-------------

* No clock trunk yet: the channel buses use TopMetal1 and TopMetal2, so the
  trunk must cross them on Metal5 or through gaps left in the grid.
* A trial global route overflowed by 12,851, mostly on Metal3 and Metal5 in
  the north strip, where every signal between the top and the partitions
  crosses. The top needs its own layer adjustments, and perhaps the SRAMs
  set further apart, before routing.
* The TopMetal2 spacing rule is designed into the grid but not yet measured
  by a script of our own.
