Slice outline
=============

The slice's core is (cell area + macro area) / 0.53. The first outline took
the synthesis area of 2,471.7 um2 as the cell area and added the banks'
561.8 um2, so the banks were counted twice. The slice was placed at
18d1465 with a core of 55.296 um x 103.68 um and came out at 47.6%
utilization after placement.

The cell area without the banks is 1,921.3 um2, which gives a core of
(1,921.3 + 561.8) / 0.53 = 4,685 um2. At the same width that is 84.78 um
(314 rows), or 4,688 um2 at 53.0%. The outline was changed at bdf8056.

=============================  ===============  ==============
figure                         before           after
=============================  ===============  ==============
core (um)                      55.296 x 103.68  55.296 x 84.78
utilization, synthesis         43.3%            53.0%
utilization, ``7_placed``      47.6%            57.7%
instances, ``7_placed``        14,821           14,725
worst setup slack (ps)         116.5            127.5
total negative slack (ps)      0                0
placement overflow             0.0993           0.0990
=============================  ===============  ==============

The rise from 53% to about 58% at placement is the scan-flop swap (0.073 um2
a flop, 2,931 flops), the taps and endcaps, and the buffers of timing-driven
placement. The floorplan check holds the slice between 45% and 68%.

Setup slack is the flow's, with ideal clocks and the test controls free.
Routing was not run, so no overflow of global routing or DRC count exists
yet. The overflow above is global placement's density overflow.
