Hand-off views
==============

``make handoff`` on the release 1.2 rebuild (runs beam-20 and top-16, the
partition's sign-off of the same ``make signoff`` and the top's second
``--release`` sign-off, ``HANDOFF_TOP_SIGNOFF``) wrote 40 views under
``build/handoff/``. Its last lines::

    handoff: GDS prs_top holds 4 prs_beam of 447988 instances and 255634 shapes, as in the partition's GDS; 72 child cells in all
    handoff: sign-off prs_beam PASS, prs_top PASS; IR/EM PASS; trunk width pass

No view is committed. The excerpts below are from the IR and EM tables and
the trunk width report of that run (``scripts/handoff.py``, whose tables
come from ``scripts/ir_em.py``). The EM tables are cut to the layers with
the highest loads.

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
    VDD       7.130    0.594      0.9 within      8.912  u_beam2 (3050.2, 691.46)
    VSS       6.810    0.568      0.9 within      8.512  u_beam1 (1840.6, 691.331)

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.400    0.867 PASS
    VSS       9.742    0.812 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      502923     0    0.3031    0.500 mA/um      60.6%  w 0.26 um          (2998.74, 1489.32)-(2998.82, 1490.00)
    VDD   TopMetal1     6140     0    3.3167    7.500 mA/um      44.2%  w 6.00 um          (10.16, 829.82)-(16.04, 829.82)
    VDD   TopMetal2    18055     0    4.8021    8.000 mA/um      60.0%  w 6.00 um          (4857.02, 831.78)-(4868.35, 831.78)
    VDD   TopVia2       2628     0    0.7908    5.000 mA/cut     15.8%  3 cuts, 1 rows     (4789.00, 831.78)
    VDD   Via4          5264     0    0.0081    0.200 mA/cut      4.1%  10 cuts, 1 rows    (2595.52, 1413.72)
    VSS   Metal1      635799     0    0.2854    0.500 mA/um      57.1%  w 0.25 um          (2659.97, 1417.50)-(2660.05, 1417.92)
    VSS   TopMetal1     6301     0    3.0188    7.500 mA/um      40.2%  w 6.00 um          (4869.52, 866.82)-(4875.40, 866.82)
    VSS   TopMetal2    18114     0    4.4958    8.000 mA/um      56.2%  w 6.00 um          (5.00, 868.78)-(11.33, 868.78)
    VSS   TopVia2       2647     0    0.8621    5.000 mA/cut     17.2%  3 cuts, 1 rows     (4826.80, 868.78)
    VSS   Via4          5249     0    0.0104    0.200 mA/cut      5.2%  10 cuts, 1 rows    (2469.52, 1568.70)
    EM VDD PASS: 554460 current rows, 42 via rows given the nearest array
    EM VSS PASS: 687789 current rows, 47 via rows given the nearest array

    SUPPLY TAPS
    Current leaving each source shape at 1.0 x and 1.25 x
    rail  layer             x0        y0        x1        y1  1.0 x mA 1.25 x mA
    VDD   TopMetal2    4869.68    828.78   4879.68    834.78     23.05     28.81
    VDD   TopMetal2       0.00    828.78     10.00    834.78     25.40     31.75
    VDD   TopMetal2    3631.70   1698.78   3646.70   1701.00     13.45     16.81
    VDD   TopMetal2    2422.10   1698.78   2437.10   1701.00     15.79     19.74
    VDD   TopMetal2    1212.50   1698.78   1227.50   1701.00     11.89     14.87
    VSS   TopMetal2    4869.68    865.78   4879.68    871.78     24.43     30.54
    VSS   TopMetal2       0.00    865.78     10.00    871.78     21.58     26.97
    VSS   TopMetal2    3651.70   1691.00   3666.70   1701.00     12.79     15.98
    VSS   TopMetal2    2442.10   1691.00   2457.10   1701.00     16.94     21.18
    VSS   TopMetal2    1232.50   1691.00   1247.50   1701.00     13.84     17.29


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

    Both levels added at 1.25 x, against 2.0% of the supply
    rail     sum mV    sum % verdict
    VDD      10.400    0.867 PASS
    VSS       9.742    0.812 PASS

    Worst item of each layer and via at 1.25 x, against 50% of the technology LEF's DCCURRENTDENSITY (vias per cut)
    rail  layer        items  over     worst    limit unit    of limit  size               where
    VDD   Metal1      173822     0    0.3550    0.500 mA/um      71.0%  w 0.26 um          (730.75, 960.12)-(730.77, 960.62)
    VDD   TopMetal1     2483     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (439.48, 1306.12)-(439.48, 1316.12)
    VDD   Via4          2592     0    0.0137    0.200 mA/cut      6.8%  5 cuts, 1 rows     (590.68, 960.12)
    VSS   Metal1      168172     0    0.2215    0.500 mA/um      44.3%  w 0.26 um          (772.64, 963.90)-(772.70, 964.43)
    VSS   TopMetal1     2638     0    0.0000    7.500 mA/um       0.0%  w 2.20 um          (23.68, 11.34)-(23.68, 18.90)
    VSS   Via4          2706     0    0.0118    0.200 mA/cut      5.9%  5 cuts, 1 rows     (552.88, 737.10)
    EM VDD PASS: 189205 current rows, 0 via rows given the nearest array
    EM VSS PASS: 184328 current rows, 8 via rows given the nearest array


Clock trunk width (``prs_top_trunk_width.txt``)
-----------------------------------------------

The first lines and the end; no segment fails::

    clk port at 2439.840 1701.000 um
    u_beam0/clk <- balancenet5792 <- balancenet6419 <- clknet_leaf_9_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_122_clk <- delaynet_121_clk <- delaynet_120_clk <- delaynet_119_clk <- clknet_0_clk <- clk
    u_beam1/clk <- balancenet5793 <- balancenet6420 <- clknet_leaf_8_clk <- delaynet_118_clk <- delaynet_117_clk <- clknet_1_0_1_clk <- clknet_1_0_0_clk <- delaynet_122_clk <- delaynet_121_clk <- delaynet_120_clk <- delaynet_119_clk <- clknet_0_clk <- clk
    u_beam2/clk <- balancenet5794 <- balancenet5796 <- balancenet6421 <- delaynet_19_clk <- delaynet_18_clk <- delaynet_17_clk <- clknet_leaf_6_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    u_beam3/clk <- balancenet5795 <- balancenet5797 <- balancenet6422 <- balancenet6423 <- balancenet6424 <- clknet_leaf_6_clk <- clknet_1_1_1_clk <- clknet_1_1_0_clk <- clknet_0_clk <- clk
    net                      layer        width um   least um  narrowest
    ...
    balancenet6424           Metal2          0.400      0.400  (4606.560 1375.920) to (4606.560 1376.760)
    trunk_width: pass
