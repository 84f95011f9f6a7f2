Slice from placement to GDS
===========================

The slice was taken from its placed database through scan stitching, the
clock tree, global and detailed routing, the extracted-wire check and fill to
``final.def`` and ``final.gds`` (commit 4598af1). Stitching gave 8 segments of
363 flops with no lockup latch. The tree met its 25 ps bound (15.8 ps, latency
181 to 197 ps at the slow corner), and the SRAM taps put both banks' clocks
51 ps ahead of the register mean. Global routing ended with no overflow and
detailed routing with no violation.

The first route left the slice 5.3 ps of setup on extracted wires, on every
sample input::

    pe_data_i[92] (in)                           930.8
    hold1454/Y (HB4xp67_ASAP7_75t_R)    111.1   1041.9
    hold1455/Y (HB4xp67_ASAP7_75t_R)    116.1   1157.9
    hold1456/Y (HB2xp67_ASAP7_75t_R)     65.0   1223.0
    u_front.data_q[92]$_DFF_P_/D                 1223.1
    slack (MET)                                     2.4

The south minimum input delay of -60 ps needs about 90 ps of delay at the fast
corner, and the hold cells that the repair chose gave 292 ps at the slow
corner, over three times as much, since each one's slow output edge feeds the
next. The first fix barred the hold cells from repair (``repair_dont_use``),
which left 20.2 ps. The top's pe inputs, which meet the slice's pins with
nothing between them, were still 35 to 60 ps short (run 010), so the second
fix lowered the minimum input delay by half the latency margin only, 30 ps,
because hold is checked at the fast corner, where latencies and their errors
are about half the slow corner's.

===============================  ===========  ===========  ===========
figure (extracted, both          HB cells,    plain        plain
corners)                         -60 ps       buffers      buffers,
                                                           -30 ps
===============================  ===========  ===========  ===========
worst setup, slow                +5.3 ps      +20.2 ps     +75.8 ps
worst hold, fast                 +9.5 ps      +14.4 ps     +13.3 ps
hold buffers                     779          1,470        1,346
hold buffers, share of area      2.73%        5.89%        4.93%
utilization before fill          60.1%        61.6%        61.0%
global-route overflow            0            0            0
router violations                0            0            0
===============================  ===========  ===========  ===========

The last column is commit c8afca4, which also gates each scan output with
``scan_en_i``, timed in func mode with the test controls held. Before the
gate the south inputs had +99.8 ps. Its clock report (``make clocks``) counts
2,904 registers on ``clk``:

===================================  ============  ============
figure (c8afca4)                     slow corner   fast corner
===================================  ============  ============
mean insertion                       184.1 ps      98.5 ps
skew                                 22.2 ps       13.6 ps
banks' clock pins ahead of the mean  57 to 59 ps   31 to 32 ps
===================================  ============  ============

The slack that sign-off reads was not checked here (run 011).
