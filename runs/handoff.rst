Hand-off views
==============

``make handoff`` on release 1.4 (runs beam-23 and top-18, and both
``--release`` sign-offs of the final ``make signoff``, in a fresh clone of
``1c05db6``) wrote 40 views under ``build/handoff/``. Its last lines::

    handoff: GDS prs_top holds 4 prs_beam of 444671 instances and 250638 shapes, as in the partition's GDS; 68 child cells in all
    handoff: sign-off prs_beam PASS, prs_top PASS; IR/EM PASS; trunk width 3 failures

No view is committed. The excerpts below are from the IR and EM tables and
the trunk width report of that run (``scripts/handoff.py``, whose tables
come from ``scripts/ir_em.py``). The EM tables are cut to the layers with
the highest loads; the lines kept are copied as printed.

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
    VDD       7.050    0.588      0.9 within      8.812  u_beam2 (3050.2, 691.46)
    VSS       6.730    0.561      0.9 within      8.413  u_beam1 (1840.6, 691.331)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.010    0.834 PASS
    VSS       9.925    0.827 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      479560     0    0.3253    0.500 mA/um      65.1%  w 0.26 um          (3185.30, 1398.60)-(3185.41, 1398.21)
    VDD   TopMetal1     6140     0    3.2792    7.500 mA/um      43.7%  w 6.00 um          (10.16, 829.82)-(16.04, 829.82)
    VDD   TopMetal2    18055     0    4.7479    8.000 mA/um      59.3%  w 6.00 um          (4857.02, 831.78)-(4868.35, 831.78)
    VDD   TopVia2       2628     0    0.7821    5.000 mA/cut     15.6%  3 cuts, 1 rows     (4789.00, 831.78)
    VDD   Via4          5264     0    0.0069    0.200 mA/cut      3.4%  10 cuts, 1 rows    (3603.52, 1685.88)
    VSS   Metal1      629442     0    0.4623    0.500 mA/um      92.5%  w 0.26 um          (2565.88, 1568.70)-(2565.92, 1568.97)
    VSS   TopMetal1     6301     0    2.9917    7.500 mA/um      39.9%  w 6.00 um          (4869.52, 866.82)-(4875.40, 866.82)
    VSS   TopMetal2    18114     0    4.4458    8.000 mA/um      55.6%  w 6.00 um          (5.00, 868.78)-(11.33, 868.78)
    VSS   TopVia2       2647     0    0.8546    5.000 mA/cut     17.1%  3 cuts, 1 rows     (4826.80, 868.78)
    VSS   Via4          5249     0    0.0095    0.200 mA/cut      4.8%  10 cuts, 1 rows    (2469.52, 1568.70)

    EM VDD PASS: 531097 current rows, 42 via rows given the nearest array
    EM VSS PASS: 681432 current rows, 47 via rows given the nearest array

    SUPPLY TAPS
    Current leaving each source shape at 1.0 x and 1.25 x
    rail  layer             x0        y0        x1        y1  1.0 x mA 1.25 x mA
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     22.79     28.49
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.12     31.40
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.35     16.69
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.70     19.62
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.83     14.79
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.21     30.26
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.34     26.68
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.57     15.71
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     16.96     21.20
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.71     17.13


Partition IR and EM (``prs_beam_ir_em.txt``)
--------------------------------------------

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD       0.0218     0.0272      22.71
    VSS       0.0218     0.0272      22.71

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       0.958    0.080      0.6 within      1.198  clkbuf_sram_root (942.48, 1308.39)
    VSS       1.210    0.101      0.6 within      1.512  u_ingress/bin_s1[0]$_DFF_PN0_ (448.263, 767.037)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.010    0.834 PASS
    VSS       9.925    0.827 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      174986     0    0.3492    0.500 mA/um      69.8%  w 0.26 um          (953.57, 1307.38)-(953.78, 1308.21)
    VDD   TopMetal1     2483     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (137.08, 1306.12)-(137.08, 1316.12)
    VDD   Via4          2592     0    0.0129    0.200 mA/cut      6.5%  5 cuts, 1 rows     (515.08, 763.56)
    VSS   Metal1      169099     0    0.3199    0.500 mA/um      64.0%  w 0.26 um          (540.49, 767.63)-(540.67, 766.85)
    VSS   TopMetal1     2638     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (23.68, 11.34)-(23.68, 18.90)
    VSS   Via4          2706     0    0.0154    0.200 mA/cut      7.7%  5 cuts, 1 rows     (477.28, 767.34)

    EM VDD PASS: 190369 current rows, 0 via rows given the nearest array
    EM VSS PASS: 185255 current rows, 8 via rows given the nearest array


Clock trunk width (``prs_top_trunk_width.txt``)
-----------------------------------------------

The first lines, the three failing segments and the end (``signoff/pending``,
``trunk_width``)::

    clk port at 2439.840 1701.000 um
    u_beam0/clk <- balancenet5705 <- balancenet5709 <- balancenet6543 <- balancenet6547 <- clknet_leaf_9_clk <- clknet_1_0_2_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_130_clk <- delaynet_129_clk <- delaynet_128_clk <- clknet_0_clk <- clk
    u_beam1/clk <- balancenet5706 <- balancenet6544 <- clknet_leaf_8_clk <- delaynet_127_clk <- delaynet_126_clk <- clknet_1_0_2_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_130_clk <- delaynet_129_clk <- delaynet_128_clk <- clknet_0_clk <- clk
    u_beam2/clk <- balancenet5707 <- balancenet6545 <- clknet_leaf_4_clk <- delaynet_67_clk <- delaynet_66_clk <- delaynet_65_clk <- delaynet_64_clk <- delaynet_63_clk <- clknet_1_1_2_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    u_beam3/clk <- balancenet5708 <- balancenet5710 <- balancenet6546 <- balancenet6548 <- balancenet6549 <- clknet_leaf_3_clk <- clknet_1_1_2_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    net                      layer        width um   least um  narrowest
    ...
    FAIL: net clknet_leaf_8_clk has a 0.200 um segment on Metal2, under twice the layer's 0.200 um, (2196.000 1403.220) to (2196.000 1404.005)
    FAIL: net clknet_leaf_4_clk has a 0.200 um segment on Metal2, under twice the layer's 0.200 um, (3145.920 1386.840) to (3145.920 1388.100)
    FAIL: net delaynet_64_clk has a 0.200 um segment on Metal2, under twice the layer's 0.200 um, (3071.040 1394.820) to (3071.760 1394.820)
    ...
    trunk_width: 3 failures
