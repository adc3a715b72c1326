Hand-off views
==============

``make handoff`` on the release 1.1 third rebuild (runs beam-18 and
top-14, the sign-off folders of the same ``make signoff``) wrote 40 views
under ``build/handoff/``. Its last lines::

    handoff: GDS prs_top holds 4 prs_beam of 447988 instances and 255634 shapes, as in the partition's GDS; 70 child cells in all
    handoff: sign-off prs_beam PASS, prs_top PASS; IR/EM PASS; trunk width 2 failures

No view is committed. The excerpts below are from the IR and EM tables and
the trunk width report of that run (``scripts/handoff.py``, whose tables
come from ``scripts/ir_em.py``).

Top IR and EM (``prs_top_ir_em.txt``)
-------------------------------------

Estimates: the power rests on the SRAMs' Liberty models.

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD        0.108      0.135     112.50
    VSS        0.108      0.135     112.50

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       7.140    0.595      0.9 within      8.925  u_beam2 (3050.2, 691.46)
    VSS       6.810    0.568      0.9 within      8.512  u_beam1 (1840.6, 691.331)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.412    0.868 PASS
    VSS       9.742    0.812 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    VDD   Metal1      496137     0    0.2255    0.500 mA/um      45.1%  w 0.26 um          (2264.18, 1481.76)-(2264.29, 1481.37)
    VDD   TopMetal1     6140     0    3.3188    7.500 mA/um      44.2%  w 6.00 um          (10.16, 829.82)-(16.04, 829.82)
    VDD   TopMetal2    18055     0    4.8083    8.000 mA/um      60.1%  w 6.00 um          (4857.02, 831.78)-(4868.35, 831.78)
    VDD   TopVia2       2628     0    0.7917    5.000 mA/cut     15.8%  3 cuts, 1 rows     (4789.00, 831.78)
    VDD   Via4          5264     0    0.0084    0.200 mA/cut      4.2%  10 cuts, 1 rows    (3603.52, 1693.44)
    VSS   Metal1      630832     0    0.2576    0.500 mA/um      51.5%  w 0.26 um          (3098.95, 1569.19)-(3099.10, 1568.34)
    VSS   TopMetal1     6301     0    3.0229    7.500 mA/um      40.3%  w 6.00 um          (4869.52, 866.82)-(4875.40, 866.82)
    VSS   TopMetal2    18114     0    4.5000    8.000 mA/um      56.3%  w 6.00 um          (5.00, 868.78)-(11.33, 868.78)
    VSS   TopVia2       2647     0    0.8638    5.000 mA/cut     17.3%  3 cuts, 1 rows     (4826.80, 868.78)
    VSS   Via4          5249     0    0.0080    0.200 mA/cut      4.0%  10 cuts, 1 rows    (3679.12, 1689.66)
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     23.08     28.85
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.42     31.77
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.47     16.84
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.80     19.76
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.93     14.91
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.47     30.59
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.60     27.00
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.77     15.97
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     17.01     21.26
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.85     17.31

    SUPPLY TAPS
    Current leaving each source shape at 1.0 x and 1.25 x
    rail  layer             x0        y0        x1        y1  1.0 x mA 1.25 x mA
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     23.08     28.85
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.42     31.77
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.47     16.84
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.80     19.76
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.93     14.91
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.47     30.59
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.60     27.00
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.77     15.97
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     17.01     21.26
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.85     17.31


Partition IR and EM (``prs_beam_ir_em.txt``)
--------------------------------------------

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD       0.0221     0.0276      23.02
    VSS       0.0221     0.0276      23.02

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       1.190    0.099      0.6 within      1.487  u_bist_collar/wire13731 (627.82, 960.611)
    VSS       0.984    0.082      0.6 within      1.230  clkbuf_6_43_0_clk_regs (398.837, 949.082)

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    VDD   Metal1      173822     0    0.3550    0.500 mA/um      71.0%  w 0.26 um          (730.75, 960.12)-(730.77, 960.62)
    VDD   TopMetal1     2483     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (439.48, 1306.12)-(439.48, 1316.12)
    VDD   Via4          2592     0    0.0137    0.200 mA/cut      6.8%  5 cuts, 1 rows     (590.68, 960.12)
    VSS   Metal1      168172     0    0.2215    0.500 mA/um      44.3%  w 0.26 um          (772.64, 963.90)-(772.70, 964.43)
    VSS   TopMetal1     2638     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (23.68, 11.34)-(23.68, 18.90)
    VSS   Via4          2706     0    0.0118    0.200 mA/cut      5.9%  5 cuts, 1 rows     (552.88, 737.10)


Clock trunk width (``prs_top_trunk_width.txt``)
-----------------------------------------------

The first lines, the failing segments and the end::

    clk port at 2439.840 1701.000 um
    u_beam0/clk <- balancenet6480 <- balancenet6476 <- clknet_leaf_9_clk <- clknet_1_0_2_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_116_clk <- delaynet_115_clk <- delaynet_114_clk <- delaynet_113_clk <- clknet_0_clk <- clk
    u_beam1/clk <- balancenet6477 <- balancenet5753 <- balancenet5750 <- clknet_leaf_8_clk <- clknet_1_0_2_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_116_clk <- delaynet_115_clk <- delaynet_114_clk <- delaynet_113_clk <- clknet_0_clk <- clk
    u_beam2/clk <- balancenet6481 <- balancenet6478 <- balancenet5751 <- delaynet_18_clk <- delaynet_17_clk <- delaynet_16_clk <- clknet_leaf_5_clk <- clknet_1_1_2_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    u_beam3/clk <- balancenet6484 <- balancenet6483 <- balancenet6482 <- balancenet6479 <- balancenet5752 <- clknet_leaf_5_clk <- clknet_1_1_2_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    net                      layer        width um   least um  narrowest
    ...
    balancenet6477           Metal2          0.200      0.400  (2186.495 1356.600) to (2186.495 1357.440)
    FAIL: net balancenet6477 has a 0.200 um segment on Metal2, under twice the layer's 0.200 um, (2186.495 1356.600) to (2186.495 1357.440)
    balancenet6478           Metal2          0.200      0.400  (3415.680 1381.445) to (3415.680 1382.220)
    FAIL: net balancenet6478 has a 0.200 um segment on Metal2, under twice the layer's 0.200 um, (3415.680 1381.445) to (3415.680 1382.220)
    ...
    balancenet5752           Metal5          0.400      0.400  (4607.520 1372.980) to (4616.160 1372.980)
    trunk_width: 2 failures
