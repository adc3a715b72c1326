Hand-off views
==============

``make handoff`` on release 1.3 (runs beam-22 and top-17, and both
``--release`` sign-offs of the final ``make signoff``, in a fresh clone of
``dec4a95``) wrote 40 views under ``build/handoff/``. Its last lines::

    handoff: GDS prs_top holds 4 prs_beam of 444671 instances and 250638 shapes, as in the partition's GDS; 71 child cells in all
    handoff: sign-off prs_beam PASS, prs_top PASS; IR/EM PASS; trunk width pass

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
    VDD       7.070    0.589      0.9 within      8.838  u_beam2 (3050.2, 691.46)
    VSS       6.750    0.562      0.9 within      8.438  u_beam1 (1840.6, 691.331)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.035    0.836 PASS
    VSS       9.950    0.829 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      492767     0    0.2781    0.500 mA/um      55.6%  w 0.26 um          (2418.43, 1512.00)-(2418.53, 1512.68)
    VDD   TopMetal1     6140     0    3.2896    7.500 mA/um      43.9%  w 6.00 um          (10.16, 829.82)-(16.04, 829.82)
    VDD   TopMetal2    18055     0    4.7604    8.000 mA/um      59.5%  w 6.00 um          (4857.02, 831.78)-(4868.35, 831.78)
    VDD   TopVia2       2628     0    0.7842    5.000 mA/cut     15.7%  3 cuts, 1 rows     (4789.00, 831.78)
    VDD   Via4          5264     0    0.0074    0.200 mA/cut      3.7%  10 cuts, 1 rows    (3603.52, 1693.44)
    VSS   Metal1      614244     0    0.3165    0.500 mA/um      63.3%  w 0.44 um          (2565.85, 1568.70)-(2566.11, 1568.70)
    VSS   TopMetal1     6301     0    3.0000    7.500 mA/um      40.0%  w 6.00 um          (4869.52, 866.82)-(4875.40, 866.82)
    VSS   TopMetal2    18114     0    4.4604    8.000 mA/um      55.8%  w 6.00 um          (5.00, 868.78)-(11.33, 868.78)
    VSS   TopVia2       2647     0    0.8571    5.000 mA/cut     17.1%  3 cuts, 1 rows     (4826.80, 868.78)
    VSS   Via4          5249     0    0.0106    0.200 mA/cut      5.3%  10 cuts, 1 rows    (2469.52, 1568.70)

    EM VDD PASS: 544304 current rows, 42 via rows given the nearest array
    EM VSS PASS: 666234 current rows, 47 via rows given the nearest array

    SUPPLY TAPS
    Current leaving each source shape at 1.0 x and 1.25 x
    rail  layer             x0        y0        x1        y1  1.0 x mA 1.25 x mA
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     22.85     28.56
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.20     31.50
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.19     16.49
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.68     19.61
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.83     14.79
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.28     30.36
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.41     26.76
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.48     15.60
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     16.88     21.10
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.70     17.13


Partition IR and EM (``prs_beam_ir_em.txt``)
--------------------------------------------

::

    RAIL POWER
    rail     1.0 x W   1.25 x W  1.25 x mA
    VDD       0.0219     0.0274      22.81
    VSS       0.0219     0.0274      22.81

    IR DROP
    rail   1.0 x mV  1.0 x %  share % state   1.25 x mV  worst point
    VDD       0.958    0.080      0.6 within      1.198  clkbuf_sram_root (942.48, 1308.39)
    VSS       1.210    0.101      0.6 within      1.512  u_ingress/bin_s1[0]$_DFF_PN0_ (448.263, 767.037)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.035    0.836 PASS
    VSS       9.950    0.829 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      174986     0    0.3492    0.500 mA/um      69.8%  w 0.26 um          (953.57, 1307.38)-(953.78, 1308.21)
    VDD   TopMetal1     2483     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (61.48, 1306.12)-(61.48, 1316.12)
    VDD   Via4          2592     0    0.0129    0.200 mA/cut      6.4%  5 cuts, 1 rows     (515.08, 763.56)
    VSS   Metal1      169099     0    0.3198    0.500 mA/um      64.0%  w 0.26 um          (540.49, 767.63)-(540.67, 766.85)
    VSS   TopMetal1     2638     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (23.68, 11.34)-(23.68, 18.90)
    VSS   Via4          2706     0    0.0154    0.200 mA/cut      7.7%  5 cuts, 1 rows     (477.28, 767.34)

    EM VDD PASS: 190369 current rows, 0 via rows given the nearest array
    EM VSS PASS: 185255 current rows, 8 via rows given the nearest array


Clock trunk width (``prs_top_trunk_width.txt``)
-----------------------------------------------

The first lines and the end; no segment fails::

    clk port at 2439.840 1701.000 um
    u_beam0/clk <- balancenet5627 <- balancenet6474 <- balancenet6477 <- clknet_leaf_9_clk <- clknet_1_0_2_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_114_clk <- delaynet_113_clk <- delaynet_112_clk <- delaynet_111_clk <- clknet_0_clk <- clk
    u_beam1/clk <- balancenet5628 <- clknet_leaf_8_clk <- delaynet_110_clk <- delaynet_109_clk <- clknet_1_0_2_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_114_clk <- delaynet_113_clk <- delaynet_112_clk <- delaynet_111_clk <- clknet_0_clk <- clk
    u_beam2/clk <- balancenet5629 <- balancenet5631 <- balancenet6475 <- delaynet_18_clk <- delaynet_17_clk <- delaynet_16_clk <- clknet_leaf_4_clk <- clknet_1_1_2_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    u_beam3/clk <- balancenet5630 <- balancenet5632 <- balancenet6476 <- balancenet6478 <- balancenet6479 <- clknet_leaf_4_clk <- clknet_1_1_2_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    net                      layer        width um   least um  narrowest
    ...
    balancenet6479           Metal2          0.400      0.400  (4605.600 1375.200) to (4605.600 1376.760)
    trunk_width: pass
