Partition placement at 7.518 ns
===============================

The first placements of ``prs_beam`` (runs beam-1 to beam-3) met the
period only with a setup repair after placement. Before that repair 62 to 64
endpoints missed by up to 0.54 ns, in two groups:

.. code-block:: text

   u_config/avg_shift[0] -> u_average/avg_b_din[27], level_s3   28 endpoints
     40 cells, arrival 7.50 ns, required 6.90 ns
     nor3_1 driving 73 fF: 1.27 ns; o21ai: 0.95 ns; then ~25 nand2 stages
   cfg_addr[4] (port, 3.76 ns) -> u_config decode -> report_drops,
     cfg_rdata, release_step, atten                             36 endpoints
     13 stages, 3.4 ns of logic after the port

Diagnosis
---------

* The averaging shift came straight from the configuration register in the
  east column to the S2 and S3 shifters in the datapath, so the first cell
  drove a long wire and the whole S3 update (shift, carry-save row, carry
  chain, forwarding) followed it in the same cycle. The same register also
  fed S2 and S3 at different times, so a write of ``AVG_SHIFT`` could split
  one sample's update between two shifts.
* The configuration bus arrives from the top's decoder half a period late
  (the partition's own budget) and was decoded before any register.

Fix
---

* The shift is registered with the sample in S1 and carried to S2 and S3
  (``beam_power``), so both shifters start from local registers and every
  sample uses one shift.
* ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are registered
  at the partition's ports (``beam_config``). The request is held until
  ``cfg_ack``, so this costs one cycle of a configuration access.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair after placement
     - Placed WNS (ns)
     - TNS (ns)
   * - beam-2
     - not yet written
     - -0.54
     - not read
   * - beam-3
     - yes
     - +0.157
     - 0
   * - beam-4 (RTL fix)
     - kept, found nothing to repair
     - +0.12
     - 0

Placed hold at the macro inputs (-0.59 ns slow, -0.24 ns fast with ideal
clocks) is the SRAM input hold that the plan expects. In beam-3 the tree's
repair closed it with 466 ``sg13g2_dlygate4sd3_1``; the stock tree gives no
macro clock offset yet, which is work for the first full pass.

The placement picture (``images/prs_beam_placed.png``) shows the logic
pulled to the north-east, toward the 227 control pins and the macros' pin
ends, and the south-west of the core empty at a placement density of 0.60.
Utilization as the specification defines it is 48% placed; the check
projects about 51% after the tree and hold repair.
