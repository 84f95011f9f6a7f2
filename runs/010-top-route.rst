Top from placement to GDS
=========================

The top was stitched into 32 chains of 471 or 472 flops with 33 lockup
latches, given its trees for ``clk``, ``axi_clk`` and ``tck``, routed and
streamed with the slice's GDS merged in.

First route
-----------

The first pass (commit 4598af1, with the slice's views from its placed
database and then from its routed one) missed setup by 92 ps after global
routing, with 24.3 ns of total negative slack, and global routing ended with
21 gcell edges over the reserved capacity, at the slices' north pin rows::

    u_slice3/scan_en_i (tseq_slice)       1003.1 1101.0  -98.0 (VIOLATED)
    u_slice1/pe_data_i[121] (tseq_slice)  1068.5 1128.6  -60.1 (VIOLATED)
    u_axi.wdata_hold[9]$_DFFE_PP_/SE      2216.0 2240.4  -24.5 (VIOLATED)
    Tightest area (99.2, 91.2) (101.5, 93.5) um: 104% of what detailed
    routing can fill

Three causes, three fixes:

* The layout flow leaves ``scan_en_i`` free for hold repair, and its setup was
  timed at the func period, 444 ps of input delay plus the route to every
  slice. It belongs to shift mode at 10 ns, so the flow's constraints now
  leave its setup untimed (commit 7fc0df8).
* The slice's sample inputs carried about 290 ps of hold buffers at the slow
  corner for their -60 ps minimum input delay, and the top's pe pins meet
  them with nothing between. The slice now repairs hold with plain buffers and
  takes half the latency margin on that minimum (run 009).
* Global routing kept a quarter of each layer in reserve. A sixth leaves the
  slices' pin rows within the tracks.

Hold and the slices' clock
--------------------------

With these fixes the top routed with +62.5 ps of setup and +13.6 ps of hold,
but its hold buffers took 9.2% of its cell area, over the specification's
8%. The buffers sat in front of the top's slice port registers (860 ends), the
stream input registers (256) and the scan inputs of neighbouring flops.
``make clocks`` showed the slices' registers ahead of the top's: the tree
puts a slice's clock pin at the top's mean less the latency of the slice's
view, 140 ps against 326 ps at the slow corner, so a slice output reached the
top's port register barely after its hold window. Two changes followed
(commit a983c1e): one ``BUFx4`` before each slice's clock pin, which moved
the slices' registers about 30 ps behind and balanced their south ports (for
slice 0 after the tree, inputs +88.7 ps and outputs +68.8 ps), and hold repair
with the hold cells and a 10 ps margin at the top.

===============================  ===========  ===========  ===========
figure (routed, extracted)       first        fixes,       slice
                                 route        plain        buffer, hold
                                 (4598af1)    buffers      cells
===============================  ===========  ===========  ===========
worst setup, slow                -92.4 ps     +56.2 ps     +58.8 ps
                                 (global)
total negative setup             -24.3 ns     0            0
worst hold, fast                 -4.5 ps      +14.4 ps     +10.1 ps
hold buffers                                  3,062        2,710
hold buffers, share of area                   9.20%        6.30%
global-route edges over reserve  21           15           27
router violations                             0            0
===============================  ===========  ===========  ===========

Every edge over the reserve had free tracks left, and detailed routing ended
with no violation each time. In the last column, ``clk`` has
3,327 registers with 326.3 ps of insertion and 41.5 ps of skew at the slow
corner (175.3 ps and 22.3 ps at the fast corner), ``axi_clk`` 139 registers
with 86.6 ps and 1.8 ps, ``tck`` 99 with 211.9 ps and 1.7 ps. The SRAMs'
clock pins stand 59 to 62 ps ahead of the register mean at the slow corner.

After the slice's bank grid was made denser (run 011) the top was built again
on the new views, with +33.9 ps of setup and +10.0 ps of hold, and 61 edges
over the reserve, all with free tracks, and no router violation.
