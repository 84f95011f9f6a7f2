Slice outline at the chosen history depth
=========================================

The history depth was raised from 3 to 4 after the slice had been sized (run
001), which took the slice from 13,577 to 14,279 cells and its standard-cell
area from 1,921.3 to 1,967.3 um2. On the core of run 003 that is a starting
utilization of 53.9% instead of 53%. The core was sized again at depth 4:
(1,967.3 + 561.8) / 0.53 = 4,772 um2, 55.296 um x 86.4 um (320 rows), 52.9%.
The top follows the slice's outline by itself, and grows from 151.74 um to
153.36 um of core height.

==============================  ===============  ===============
figure                          255fff4          c92d553
==============================  ===============  ===============
slice core (um)                 55.296 x 84.78   55.296 x 86.4
utilization, synthesis          53.9%            52.9%
slice utilization, placed       58.8%            57.6%
slice worst setup, func (ps)    +103.4           +120.4
slice worst hold, ideal (ps)    -68.2            -68.4
slice placement overflow        0.0989           0.0985
top core (um)                   276.48 x 151.74  276.48 x 153.36
top utilization, placed         64.1%            64.4%
top worst setup, func (ps)      +131.0           +128.2
top worst hold, ideal (ps)      -8.0             -8.2
top placement overflow          0.0983           0.0924
==============================  ===============  ===============

A clean build from c92d553 (``make place-slice views-slice place-top paths
equivalence check-floorplan-slice check-floorplan-top test-flow``) took 49 s on 8
threads after synthesis. The CI netlist was proved equal to the RTL, both
floorplan checks passed, every bad input failed its check, and two builds of
the same commit gave the same DEF files byte for byte.

The slice's worst func-mode paths are still in the loop: from
``u_track_loop.correction[8]`` to ``u_phase_detect.phase_error_o[7]`` (+120.4
ps), from ``u_track_loop.period[2]`` to ``u_track_loop.bound_early_o[12]``
(+121.0 ps) and the accumulator's own update, ``u_track_loop.accum[0]`` to
``accum[10]`` (+123.8 ps). The top's are the credit counters behind
``u_staging.drain_sel`` (+128.2 ps) and the log's drop counters (+143.1 ps).
Hold is not repaired before the clock tree. Its total at the slice is
-19.3 ns over the south port flops and their SI pins.
