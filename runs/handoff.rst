Hand-off views
==============

``make handoff`` on the release build (runs beam-10 final and top-8 final,
``29cb7d2``, ``scripts/handoff.py`` of ``9a0e402``) wrote 40 views under
``build/handoff/``. Its last lines::

    handoff: GDS prs_top holds 4 prs_beam of 446935 instances and 252949 shapes, as in the partition's GDS; 69 child cells in all
    handoff: sign-off prs_beam PASS, prs_top PASS; IR/EM PASS; trunk width 1 failures

No view is committed. The excerpts below are from the IR and EM tables and
the trunk width report of that run.

Top IR and EM (``prs_top_ir_em.txt``)
-------------------------------------

Estimates: the power rests on the SRAMs' Liberty models.

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD        0.107      0.134     111.46
    VSS        0.107      0.134     111.46

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       7.090    0.591      0.9 within      8.863  u_beam2 (3050.2, 691.46)
    VSS       6.770    0.564      0.9 within      8.462  u_beam1 (1840.6, 691.331)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      11.288    0.941 PASS
    VSS      10.100    0.842 PASS

    Worst item of a layer at 1.25 x, against 50% of the LEF limit
    VDD   Metal1      484217     0    0.2852    0.500 mA/um      57.0%  w 0.44 um          (2943.32, 1466.64)-(2943.58, 1466.64)
    VDD   TopMetal1     6140     0    3.2979    7.500 mA/um      44.0%  w 6.00 um          (10.16, 829.82)-(16.04, 829.82)
    VDD   TopMetal2    18055     0    4.7771    8.000 mA/um      59.7%  w 6.00 um          (4857.02, 831.78)-(4868.35, 831.78)
    VDD   TopVia2       2628     0    0.7867    5.000 mA/cut     15.7%  3 cuts, 1 rows     (4789.00, 831.78)
    VSS   Metal1      634627     0    0.3655    0.500 mA/um      73.1%  w 0.26 um          (2108.42, 1470.81)-(2108.47, 1469.92)
    VSS   TopMetal1     6301     0    3.0042    7.500 mA/um      40.1%  w 6.00 um          (4869.52, 866.82)-(4875.40, 866.82)
    VSS   TopMetal2    18114     0    4.4708    8.000 mA/um      55.9%  w 6.00 um          (5.00, 868.78)-(11.33, 868.78)
    VSS   TopVia2       2647     0    0.8583    5.000 mA/cut     17.2%  3 cuts, 1 rows     (4826.80, 868.78)

    SUPPLY TAPS
    Current leaving each source shape at 1.0 x and 1.25 x
    rail  layer             x0        y0        x1        y1  1.0 x mA 1.25 x mA
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     22.93     28.66
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.26     31.58
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.26     16.57
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.63     19.54
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.81     14.76
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.32     30.40
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.46     26.82
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.60     15.75
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     16.82     21.03
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.69     17.12


Partition IR and EM (``prs_beam_ir_em.txt``)
--------------------------------------------

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD       0.0219     0.0274      22.81
    VSS       0.0219     0.0274      22.81

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       1.940    0.162      0.6 within      2.425  ANTENNA_64 (390.48, 960.12)
    VSS       1.310    0.109      0.6 within      1.638  clkbuf_6_45_0_clk_regs (282.677, 963.597)

    Worst item of a layer at 1.25 x, against 50% of the LEF limit
    VDD   Metal1      171896     0    0.3574    0.500 mA/um      71.5%  w 0.26 um          (436.03, 960.12)-(436.13, 959.62)
    VDD   TopMetal1     2483     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (288.28, 1306.12)-(288.28, 1316.12)
    VDD   Via4          2592     0    0.0262    0.200 mA/cut     13.1%  5 cuts, 1 rows     (288.28, 960.12)
    VSS   Metal1      165925     0    0.2278    0.500 mA/um      45.6%  w 0.44 um          (394.61, 956.34)-(394.87, 956.34)
    VSS   TopMetal1     2638     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (23.68, 11.34)-(23.68, 18.90)
    VSS   Via4          2706     0    0.0158    0.200 mA/cut      7.9%  5 cuts, 1 rows     (326.08, 956.34)

Clock trunk width (``prs_top_trunk_width.txt``)
-----------------------------------------------

::

    clk port at 2439.840 1701.000 um
    u_beam0/clk <- balancenet6640 <- balancenet6637 <- balancenet6633 <- clknet_leaf_9_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_114_clk <- delaynet_113_clk <- delaynet_112_clk <- clknet_0_clk <- clk
    u_beam1/clk <- balancenet6634 <- clknet_leaf_8_clk <- delaynet_111_clk <- delaynet_110_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_114_clk <- delaynet_113_clk <- delaynet_112_clk <- clknet_0_clk <- clk
    u_beam2/clk <- balancenet6638 <- balancenet6635 <- delaynet_18_clk <- delaynet_17_clk <- delaynet_16_clk <- clknet_leaf_3_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    u_beam3/clk <- balancenet6644 <- balancenet6643 <- balancenet6642 <- balancenet6641 <- balancenet6639 <- balancenet6636 <- clknet_leaf_3_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    net                      layer        width um   least um  narrowest
    balancenet6634           Metal2          0.400      0.400  (2186.400 1356.600) to (2186.400 1358.700)
    balancenet6638           Metal2          0.400      0.400  (3396.000 1356.600) to (3396.000 1357.440)
    balancenet6638           Metal3          0.400      0.400  (3396.000 1357.440) to (3408.000 1357.440)
    balancenet6638           Metal4          0.400      0.400  (3408.000 1357.440) to (3408.000 1359.120)
    FAIL: net clknet_leaf_8_clk has a 0.200 um segment on Metal2, under twice the layer's 0.200 um, (2327.040 1381.380) to (2327.040 1381.800)
    trunk_width: 1 failures
