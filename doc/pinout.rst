Zionsville-KVM pinout
=====================

The die is 3460 um square and carries 80 pads, 62 signal and 18 supply,
on 70 um bond pads. This list is generated from the final database by
``scripts/pinout.tcl`` (``make pinout``) and must not be edited by hand.
The script stops when the pad ring disagrees with the signal order and
supply pads by side of the floorplan check.

Pads are numbered counter-clockwise, seen from above, starting at the north
end of the west side. Order counts along a side as the floorplan check reads
it, west and east from north to south, north and south from west to east.
Coordinates are the centre of the bond pad, from the die's lower-left corner.
Signal pads switch at the I/O supply (IOVDD, 3.3 V), and the core supply
pads feed the 1.2 V core.

===  =====  =====  ======  ======  ==============  =========  =======================  ======  ==========
Pad  Side   Order  X (um)  Y (um)  Signal          Direction  Pad cell                 Domain  Bond layer
===  =====  =====  ======  ======  ==============  =========  =======================  ======  ==========
1    west   1      105.0   3026.0  ``vid_r[7]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
2    west   2      105.0   2936.0  ``vid_r[6]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
3    west   3      105.0   2846.0  ``vid_r[5]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
4    west   4      105.0   2756.0  ``vid_r[4]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
5    west   5      105.0   2666.0  ``vid_r[3]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
6    west   6      105.0   2576.0  ``vid_r[2]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
7    west   7      105.0   2486.0  ``vid_r[1]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
8    west   8      105.0   2396.0  ``vid_r[0]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
9    west   9      105.0   2266.0  ``VDD``         power      ``sg13g2_IOPadVdd``      core    TopMetal2
10   west   10     105.0   2176.0  ``VSS``         ground     ``sg13g2_IOPadVss``      core    TopMetal2
11   west   11     105.0   2046.0  ``vid_g[7]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
12   west   12     105.0   1956.0  ``vid_g[6]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
13   west   13     105.0   1866.0  ``vid_g[5]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
14   west   14     105.0   1776.0  ``vid_g[4]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
15   west   15     105.0   1686.0  ``vid_g[3]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
16   west   16     105.0   1596.0  ``vid_g[2]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
17   west   17     105.0   1506.0  ``vid_g[1]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
18   west   18     105.0   1416.0  ``vid_g[0]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
19   west   19     105.0   1286.0  ``IOVDD``       power      ``sg13g2_IOPadIOVdd``    I/O     TopMetal2
20   west   20     105.0   1196.0  ``IOVSS``       ground     ``sg13g2_IOPadIOVss``    I/O     TopMetal2
21   west   21     105.0   1067.0  ``vid_b[7]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
22   west   22     105.0   977.0   ``vid_b[6]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
23   west   23     105.0   887.0   ``vid_b[5]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
24   west   24     105.0   797.0   ``vid_b[4]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
25   west   25     105.0   707.0   ``vid_b[3]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
26   west   26     105.0   617.0   ``vid_b[2]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
27   west   27     105.0   527.0   ``vid_b[1]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
28   west   28     105.0   437.0   ``vid_b[0]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
29   south  1      692.0   105.0   ``VDD``         power      ``sg13g2_IOPadVdd``      core    TopMetal2
30   south  2      782.0   105.0   ``VSS``         ground     ``sg13g2_IOPadVss``      core    TopMetal2
31   south  3      1260.0  105.0   ``rst_n``       input      ``sg13g2_IOPadIn``       I/O     TopMetal2
32   south  4      1350.0  105.0   ``test_mode``   input      ``sg13g2_IOPadIn``       I/O     TopMetal2
33   south  5      1440.0  105.0   ``scan_en``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
34   south  6      1530.0  105.0   ``bist_en``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
35   south  7      1620.0  105.0   ``bist_done``   output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
36   south  8      1710.0  105.0   ``bist_fail``   output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
37   south  9      1800.0  105.0   ``stat_video``  output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
38   south  10     1935.0  105.0   ``VDD``         power      ``sg13g2_IOPadVdd``      core    TopMetal2
39   south  11     2025.0  105.0   ``VSS``         ground     ``sg13g2_IOPadVss``      core    TopMetal2
40   south  12     3100.0  105.0   ``clk_core``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
41   east   20     3355.0  875.0   ``VSS``         ground     ``sg13g2_IOPadVss``      core    TopMetal2
42   east   19     3355.0  965.0   ``VDD``         power      ``sg13g2_IOPadVdd``      core    TopMetal2
43   east   18     3355.0  1055.0  ``aux_d[0]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
44   east   17     3355.0  1145.0  ``aux_d[1]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
45   east   16     3355.0  1235.0  ``aux_d[2]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
46   east   15     3355.0  1325.0  ``aux_d[3]``    input      ``sg13g2_IOPadIn``       I/O     TopMetal2
47   east   14     3355.0  1415.0  ``aux_valid``   input      ``sg13g2_IOPadIn``       I/O     TopMetal2
48   east   13     3355.0  1505.0  ``rx_d[0]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
49   east   12     3355.0  1595.0  ``rx_d[1]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
50   east   11     3355.0  1685.0  ``rx_d[2]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
51   east   10     3355.0  1775.0  ``rx_d[3]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
52   east   9      3355.0  1865.0  ``rx_d[4]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
53   east   8      3355.0  1955.0  ``rx_d[5]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
54   east   7      3355.0  2045.0  ``rx_d[6]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
55   east   6      3355.0  2135.0  ``rx_d[7]``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
56   east   5      3355.0  2225.0  ``rx_er``       input      ``sg13g2_IOPadIn``       I/O     TopMetal2
57   east   4      3355.0  2315.0  ``rx_dv``       input      ``sg13g2_IOPadIn``       I/O     TopMetal2
58   east   3      3355.0  2405.0  ``link_clk``    output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
59   east   2      3355.0  2495.0  ``IOVSS``       ground     ``sg13g2_IOPadIOVss``    I/O     TopMetal2
60   east   1      3355.0  2585.0  ``IOVDD``       power      ``sg13g2_IOPadIOVdd``    I/O     TopMetal2
61   north  20     2772.0  3355.0  ``VSS``         ground     ``sg13g2_IOPadVss``      core    TopMetal2
62   north  19     2682.0  3355.0  ``VDD``         power      ``sg13g2_IOPadVdd``      core    TopMetal2
63   north  18     2373.0  3355.0  ``IOVSS``       ground     ``sg13g2_IOPadIOVss``    I/O     TopMetal2
64   north  17     2283.0  3355.0  ``IOVDD``       power      ``sg13g2_IOPadIOVdd``    I/O     TopMetal2
65   north  16     2158.0  3355.0  ``tx_d[0]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
66   north  15     2068.0  3355.0  ``tx_d[1]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
67   north  14     1978.0  3355.0  ``tx_d[2]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
68   north  13     1888.0  3355.0  ``tx_d[3]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
69   north  12     1798.0  3355.0  ``tx_d[4]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
70   north  11     1708.0  3355.0  ``tx_d[5]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
71   north  10     1618.0  3355.0  ``tx_d[6]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
72   north  9      1528.0  3355.0  ``tx_d[7]``     output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
73   north  8      1438.0  3355.0  ``tx_en``       output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
74   north  7      1348.0  3355.0  ``tx_clk``      output     ``sg13g2_IOPadOut16mA``  I/O     TopMetal2
75   north  6      1130.0  3355.0  ``VSS``         ground     ``sg13g2_IOPadVss``      core    TopMetal2
76   north  5      1040.0  3355.0  ``VDD``         power      ``sg13g2_IOPadVdd``      core    TopMetal2
77   north  4      822.0   3355.0  ``vid_de``      input      ``sg13g2_IOPadIn``       I/O     TopMetal2
78   north  3      732.0   3355.0  ``vid_vsync``   input      ``sg13g2_IOPadIn``       I/O     TopMetal2
79   north  2      642.0   3355.0  ``vid_hsync``   input      ``sg13g2_IOPadIn``       I/O     TopMetal2
80   north  1      552.0   3355.0  ``vid_clk``     input      ``sg13g2_IOPadIn``       I/O     TopMetal2
===  =====  =====  ======  ======  ==============  =========  =======================  ======  ==========
