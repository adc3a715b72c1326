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
