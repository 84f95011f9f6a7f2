First synthesis of both levels
==============================

Each level was synthesized from its RTL as first committed, with the
project's synthesis script: slow corner (SS, 0.63 V, 100 C), RVT and LVT
cells, func-mode constraints with the test controls free, registers kept by
name and polarity. The slice is built flat. The top is built with the four
slices as black boxes.

=============================  ===============  ===============
figure                         ``tseq_slice``   ``tseq_top``
=============================  ===============  ===============
commit                         f5438f2          18d1465
cells (macros and boxes in)    13,577           10,725
standard cells                 13,575           10,717
registers                      2,931            3,572
clock gates (``ICGx1``)        42               17
area with macros (um2)         2,471.7          6,169.8
macro area, Liberty (um2)      550.4            4,410.8
standard-cell area (um2)       1,921.3          1,759.0
estimate in the plan (cells)   22,000           14,000
worst slack, synthesis (ps)    -24.2            -19.2
=============================  ===============  ===============

Slack here is the synthesis report's, with ideal clocks and wires by fan-out
before any repair. Synthesis's own layout estimate met the 1,111 ps clock at
both levels (5 ps and 4 ps to spare).

Both levels come out well under the plan's estimates, the slice at 62% and
the top at 77%. The resampler's history depth was set to 4 afterwards (run
001), which brings the slice to 14,279 cells at commit 255fff4.

Synthesis maps 98% of the slice's cells to RVT and the rest to LVT. No SLVT
cell is used, so the SLVT share is 0% against the limit of 25%.

Note that the area figure of synthesis holds the macros' Liberty area. The
first outline of the slice counted the banks twice because of it (run 003).

Synthesis warns that ``tseq_resampler.sv`` line 47 can read past the end of
its 24-sample window (the message is kept in *Tools*, section Log Excerpts). Simulation gives x there and the
netlist any value. This bears on equivalence (run 004) and is left to the
RTL.
