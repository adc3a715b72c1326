Hand-off views
==============

``make handoff`` on release 1.5 (runs beam-24 and top-19, and both
``--release`` sign-offs of the final ``make signoff``, in a fresh clone of
``d471c37``) wrote 40 views under ``build/handoff/``. Its last lines::

    handoff: GDS prs_top holds 4 prs_beam of 444671 instances and 250638 shapes, as in the partition's GDS; 71 child cells in all
    handoff: sign-off prs_beam PASS, prs_top PASS; IR/EM PASS; trunk width pass

No view is committed. The excerpts below are from the IR and EM tables and
the trunk width report of that run (``scripts/handoff.py``, whose tables
come from ``scripts/ir_em.py``), copied as printed.

Top IR and EM (``prs_top_ir_em.txt``)
-------------------------------------

Estimates: the power rests on the SRAMs' Liberty models.

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD        0.106      0.133     110.42
    VSS        0.106      0.133     110.42

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       7.040    0.587      0.9 within      8.800  u_beam2 (3050.2, 691.46)
    VSS       6.720    0.560      0.9 within      8.400  u_beam1 (1840.6, 691.331)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD       9.998    0.833 PASS
    VSS       9.912    0.826 PASS

    ELECTROMIGRATION
    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      497606     0    0.3453    0.500 mA/um      69.1%  w 0.26 um          (3039.91, 1481.43)-(3040.14, 1482.43)
    VDD   Metal4        1224     0    0.1277    1.000 mA/um      12.8%  w 2.81 um          (2392.86, 1658.26)-(2392.86, 1670.26)
    VDD   Metal5        1570     0    0.1011    1.000 mA/um      10.1%  w 2.00 um          (2381.61, 1694.15)-(2393.92, 1694.26)
    VDD   TopMetal1     6140     0    3.2750    7.500 mA/um      43.7%  w 6.00 um          (10.16, 829.82)-(16.04, 829.82)
    VDD   TopMetal2    18055     0    4.7354    8.000 mA/um      59.2%  w 6.00 um          (4857.02, 831.78)-(4868.35, 831.78)
    VDD   TopVia1       4224     0    0.1143    0.700 mA/cut     16.3%  4 cuts, 1 rows     (2393.92, 1694.26)
    VDD   TopVia2       2628     0    0.7800    5.000 mA/cut     15.6%  3 cuts, 1 rows     (4789.00, 831.78)
    VDD   Via1          3904     0    0.0134    0.200 mA/cut      6.7%  10 cuts, 1 rows    (2998.66, 1480.72)
    VDD   Via2          3904     0    0.0134    0.200 mA/cut      6.7%  10 cuts, 1 rows    (2998.72, 1481.76)
    VDD   Via3          3904     0    0.0134    0.200 mA/cut      6.7%  10 cuts, 1 rows    (2998.72, 1481.76)
    VDD   Via4          5264     0    0.0134    0.200 mA/cut      6.7%  10 cuts, 1 rows    (2998.72, 1481.76)
    VSS   Metal1      639507     0    0.3261    0.500 mA/um      65.2%  w 0.26 um          (2174.18, 1508.61)-(2174.24, 1507.72)
    VSS   Metal4        1360     0    0.1025    1.000 mA/um      10.2%  w 2.81 um          (2480.89, 1635.65)-(2480.89, 1640.26)
    VSS   Metal5        1540     0    0.0968    1.000 mA/um       9.7%  w 2.00 um          (2469.52, 1688.26)-(2480.89, 1688.26)
    VSS   TopMetal1     6301     0    2.9833    7.500 mA/um      39.8%  w 6.00 um          (4869.52, 866.82)-(4875.40, 866.82)
    VSS   TopMetal2    18114     0    4.4417    8.000 mA/um      55.5%  w 6.00 um          (5.00, 868.78)-(11.33, 868.78)
    VSS   TopVia1       4199     0    0.0711    0.700 mA/cut     10.2%  4 cuts, 1 rows     (2368.72, 1688.26)
    VSS   TopVia2       2647     0    0.8521    5.000 mA/cut     17.0%  3 cuts, 1 rows     (4826.80, 868.78)
    VSS   Via1          3889     0    0.0086    0.200 mA/cut      4.3%  10 cuts, 1 rows    (2469.34, 1568.70)
    VSS   Via2          3889     0    0.0086    0.200 mA/cut      4.3%  10 cuts, 1 rows    (2469.52, 1568.70)
    VSS   Via3          3889     0    0.0086    0.200 mA/cut      4.3%  10 cuts, 1 rows    (2469.52, 1568.70)
    VSS   Via4          5249     0    0.0086    0.200 mA/cut      4.3%  10 cuts, 1 rows    (2469.52, 1568.70)

    EM VDD PASS: 549143 current rows, 42 via rows given the nearest array
    EM VSS PASS: 691497 current rows, 47 via rows given the nearest array

    SUPPLY TAPS
    Current leaving each source shape at 1.0 x and 1.25 x
    rail  layer             x0        y0        x1        y1  1.0 x mA 1.25 x mA
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     22.73     28.41
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.09     31.36
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.06     16.33
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.66     19.58
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.79     14.74
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.15     30.18
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.32     26.65
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.36     15.46
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     16.81     21.02
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.69     17.11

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
    VDD       9.998    0.833 PASS
    VSS       9.912    0.826 PASS

    ELECTROMIGRATION
    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      174986     0    0.3492    0.500 mA/um      69.8%  w 0.26 um          (953.57, 1307.38)-(953.78, 1308.21)
    VDD   Metal4         392     0    0.0073    1.000 mA/um       0.7%  w 2.81 um          (369.22, 1250.25)-(369.22, 1270.25)
    VDD   Metal5         800     0    0.0099    1.000 mA/um       1.0%  w 2.00 um          (288.28, 1250.25)-(328.02, 1250.25)
    VDD   TopMetal1     2483     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (137.08, 1306.12)-(137.08, 1316.12)
    VDD   TopVia1       2268     0    0.0323    0.700 mA/cut      4.6%  2 cuts, 1 rows     (515.08, 763.56)
    VDD   Via1          2176     0    0.0129    0.200 mA/cut      6.5%  5 cuts, 1 rows     (515.03, 763.56)
    VDD   Via2          2176     0    0.0129    0.200 mA/cut      6.5%  5 cuts, 1 rows     (515.08, 763.56)
    VDD   Via3          2176     0    0.0129    0.200 mA/cut      6.5%  5 cuts, 1 rows     (515.08, 763.56)
    VDD   Via4          2592     0    0.0129    0.200 mA/cut      6.5%  5 cuts, 1 rows     (515.08, 763.56)
    VSS   Metal1      169099     0    0.3199    0.500 mA/um      64.0%  w 0.26 um          (540.49, 767.63)-(540.67, 766.85)
    VSS   Metal4         416     0    0.0040    1.000 mA/um       0.4%  w 4.42 um          (27.27, 826.79)-(27.27, 835.59)
    VSS   Metal5         792     0    0.0057    1.000 mA/um       0.6%  w 2.00 um          (23.68, 816.31)-(25.84, 815.59)
    VSS   TopMetal1     2638     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (23.68, 11.34)-(23.68, 18.90)
    VSS   TopVia1       2394     0    0.0385    0.700 mA/cut      5.5%  2 cuts, 1 rows     (477.28, 767.34)
    VSS   Via1          2290     0    0.0154    0.200 mA/cut      7.7%  5 cuts, 1 rows     (476.77, 767.34)
    VSS   Via2          2290     0    0.0154    0.200 mA/cut      7.7%  5 cuts, 1 rows     (477.28, 767.34)
    VSS   Via3          2290     0    0.0154    0.200 mA/cut      7.7%  5 cuts, 1 rows     (477.28, 767.34)
    VSS   Via4          2706     0    0.0154    0.200 mA/cut      7.7%  5 cuts, 1 rows     (477.28, 767.34)

    EM VDD PASS: 190369 current rows, 0 via rows given the nearest array
    EM VSS PASS: 185255 current rows, 8 via rows given the nearest array

Clock trunk width (``prs_top_trunk_width.txt``)
-----------------------------------------------

The first lines and the end::

    clk port at 2439.840 1701.000 um
    u_beam0/clk <- balancenet5570 <- balancenet6417 <- balancenet6421 <- balancenet6424 <- clknet_leaf_9_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_114_clk <- delaynet_113_clk <- clknet_0_clk <- clk
    u_beam1/clk <- balancenet5571 <- balancenet6418 <- clknet_leaf_8_clk <- delaynet_112_clk <- delaynet_111_clk <- delaynet_110_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_114_clk <- delaynet_113_clk <- clknet_0_clk <- clk
    u_beam2/clk <- balancenet5572 <- balancenet6419 <- balancenet6422 <- delaynet_17_clk <- delaynet_16_clk <- delaynet_15_clk <- clknet_leaf_4_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    u_beam3/clk <- balancenet5573 <- balancenet6420 <- balancenet6423 <- clknet_leaf_4_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    net                      layer        width um   least um  narrowest
    ...
    trunk_width: pass
