Trial synthesis and the carrier count
=====================================

We synthesized ``prs_beam`` with the flow's own settings (ORFS Yosys,
``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``,
slow-corner Liberty) at three values of ``N_CARRIERS``, in scratch copies of
the RTL that differed only in the package. Counts are from each run's
``synth_stat.txt``; logic cells leave out buffers and the three SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``N_CARRIERS``
     - All cells
     - Buffers
     - Logic cells
     - Flops
     - Cell and macro area (um2)
   * - 16
     - 14,482
     - 657
     - 13,822
     - 2,954
     - 504,000
   * - 32
     - 18,471
     - 879
     - 17,589
     - 4,641
     - 607,546
   * - 48
     - 22,448
     - 1,069
     - 21,376
     - 6,352
     - 712,000

Each carrier costs about 237 logic cells (a 32-bit frame sum, a 32-bit
share, a 10-bit over-share weight, the flag, the valid bit, one report-queue
entry, two clock gates and its share of the lookup multiplexers). The plan's
18,000 cells per partition is met most closely at ``N_CARRIERS = 34``
(about 18,060 logic cells), which the package now sets. The synthesis of the
chosen value is recorded in the run table.

The top's own logic is 3,742 cells (1,282 flops) with the partitions as
black boxes, about 8,300 under the plan's 12,000. The top's storage (carrier
plan and event log) is in its two SRAMs, and its queues are short, so its
logic is mostly control: APB, decoder, broadcast, merges, BIST and TAP.
Nothing was added to reach the planned size.

The 16 and 48 runs were made once with the RTL of the commit that set
``N_CARRIERS = 34``; their scratch copies are not kept.
