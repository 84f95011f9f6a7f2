Release 1.2 layout
==================

Release 1.2 is the first all-layer revision since 1.0: the 1.1 function from
the RTL mainline, with spare clusters and revision cells at both levels
(*Vanern-TSEQ Specification*, section Release 1.2). Both levels were built
by the full flow from synthesis on the 1.1 floorplan scripts, step by step
at commits 835833a to 2e925c7, on 8 threads, and signed off with
``--record`` at commit 2e925c7.

Synthesis gave 14,589 cells at the slice, the same as the resynthesized 1.1
patch, and 10,808 at the top, 50 more than 1.1 with the 62 revision ties.
The flow itself takes about five minutes a level on 8 threads.

Spares and revision cells
-------------------------

The slice's 13 clusters of 21 cells stand on every grid point of a 3 x 5
grid that lies on the rows. The top first took grid points only where
global placement had put cells (73 clusters), and the routed top then had
58 cells, repair buffers in the east and west columns and the clock tree's
branches to the far spare flops, up to 51 um from any cluster. Covering
every row of the top instead, with points every micron on every other row
standing for cells that come later, gives 79 clusters of the base mix. The
share is 4.91% of the placed cells at placement and 3.68% of the routed
ones, within 1.5 to 4%.

==============================  ==============  ==============
figure (routed, ``spares``)     tseq_slice      tseq_top
==============================  ==============  ==============
clusters, all full              13              79
spare cells                     273             871
share of placed cells           1.62%           3.68%
farthest cell from a cluster    18.1 um         18.4 um
spare flops                     26 on ``clk``   79 on ``clk``, 2 on
                                                ``axi_clk``
revision pairs                  none            31, partners at most
                                                1.9 um apart
==============================  ==============  ==============

The table first gave the top's share, farthest cell and partner distance as
3.84%, 19.0 um and 3.0 um, which are not what the ``spares`` check reads on
the final top. The check reads 3.68%, 18.4 um and 1.9 um on this run's final
layout and on that of run 022, whose GDS is the same, and the table now gives
those.

The top's clock tree
--------------------

The far spare flops (in the channels, columns and south band) and the
slices' clocks took most of this run. Each variant below was built to the
routed top and read by sign-off's slack check and the project's clock-tree
check.

============================================  =========  ========  ==============  =============
top variant                                   setup      hold      slices behind   ``clk`` skew,
                                                                   the top         slow
============================================  =========  ========  ==============  =============
far spares on the tree builder, lag 22 ps     +43.8 ps   +14.9 ps  27 to 36 ps     35.1 ps
far spares hung at the mean, lag 22 ps        +42.8 ps   +12.7 ps  19 to 24 ps     74.6 ps
far spares hung 40 ps late, lag 24 ps         not read   not read  22 to 29 ps     62.8 ps
as above, far spare buffers sized again on    not read   not read  23 to 29 ps     52.7 ps
the routed top
as above, north pins from the 1.1 reference,  +35.3 ps   +12.2 ps  4 to 16 ps      50.1 ps
lag 12 ps
as above, strong buffers on long spare wires  +35.3 ps   +12.2 ps  4 to 16 ps      54.1 ps
(signed off)
============================================  =========  ========  ==============  =============

With the tree builder balancing the far spare flops, the tree grew by a
level and its mean insertion from about 319 to 374 ps, and the slices stood
over the 30 ps that the clock-tree check allows. Lowering their lag to bring
them within it cost the south inputs their setup. The far spare flops are
therefore hung on the tree after it is built, each through a buffer beside a
tap, and each slice's clock buffer is sized to its aim. The placement
estimate of the long wires to the far spare flops is well above their
extracted delay, and not by a fixed amount: aimed at the mean they came out
up to 59 ps early, aimed 28 ps late the skew grew to 90 ps, and sizing their
buffers to the estimate made it 78 ps. The routed-database stage therefore
sizes their buffers again on the extracted wires. In the variant with the
north pins from the 1.1 reference it sized 13, the other registers spanned
334.4 to 360.2 ps at the slow corner and the spare flops 335.5 to 384.6 ps,
so the latest spare flop set the skew, 50.1 ps against the 55.6 ps bound. In
the signed-off top, with the strong buffers below, it sizes 19, and the skew
reads 54.1 ps. This paragraph first gave the variant's figures as those of
the signed-off top; run 022 read the signed-off ones.

The top's pin placer had set the stream and AXI pins by wire length, which
moved 365 of them with the new netlist, so sign-off's frozen check failed on
pins and pin order. They are now placed from the 1.1 reference, and the
check passes. The new placement moved the slices' clock taps, and the
slices, aimed with a lag of 24 ps, stood 33 to 39 ps behind the top's
registers. The aim counts a slice by its view's clock latency, about 9 ps
under its registers' mean insertion, and the routed tree moved the slices by
up to 15 ps against the estimate, so the lag is now 12 ps. Slice 1 then
stands only 4 ps behind the top's registers, and its south inputs set the
top's setup, +35.3 ps against the +35 ps goal.

The whole sign-off of that variant failed its clock check on one pin: the
far spare flop ``spare_c00_dff_0``, 123 um from its ``BUFx4``, had 60.8 ps of
clock slew at the typical corner, over the 60 ps limit. The routed-database
stage now gives every far spare flop more than 100 um from its buffer a
``BUFx8`` to ``BUFx12``, whichever brings it nearest the middle of its
window (19 buffers sized again in all).

Two other faults were found on the way. The slice clock tap that the
placement estimate chose for slice 3 was the root buffer's own net, whose
long wire the estimate put 22 ps later than extraction did, so slice 3 was
clocked early and its south inputs read +30.9 ps. The root net is no longer a
tap at the top. The routed top's hold was +8.8 ps at the AXI write-data
inputs, under the +9 ps goal, and the routed-database stage now repairs hold
to 12 ps at the top, never below 40 ps of setup, and to 16 ps at the slice.

The top's worst setup path
--------------------------

In release 1.1 the top's worst setup path ran from ``pe0_data_i[52]`` to
``u_slice0/pe_data_i[52]`` (+37.3 ps). The same path in the 1.2 layout, read
at the slow corner in func mode with the sign-off command's parasitics:

================================================  ==========  ==========
part of the path                                  1.1         1.2
================================================  ==========  ==========
reference clock arrival (the port budget counts   359.6 ps    375.3 ps
from the mean of the top's registers)
input delay of the port budget                    720.0 ps    720.0 ps
port to the port buffer                           1.0 ps      1.5 ps
port buffer (``HB1xp67``) and wire to the slice   33.6 ps     24.8 ps
capture: slice clock pin arrival                  157.9 ps    165.8 ps
uncertainty                                       33.0 ps     33.0 ps
the slice's input setup                           84.3 ps     82.8 ps
slack                                             +37.3 ps    +39.5 ps
================================================  ==========  ==========

In 1.2 the port buffer is a ``BUFx2``, 8.8 ps faster than 1.1's hold cell,
and the slice's input setup arc is 1.5 ps shorter, while the deeper tree puts
the reference 15.7 ps later and slice 0's clock pin 7.9 ps later, so the
path gains 2.2 ps net of the tree. The path is set by the port budget (720
ps of the 1,111 ps period outside the block, counted from the mean arrival
of the top's registers), the slice's input setup arc (which holds the
slice's own clock insertion to its P0 flops) and the slice's clock pin
arrival, which the top places a lag behind its registers. The wire is under
a picosecond and the port buffer about 25 ps. A later slice clock shortens
the path one for one, up to the clock-tree check's 30 ps bound, and so would
an earlier mean of the top's registers, against which the budget counts. In
1.2 the worst path is ``pe1_dclk_i[5]`` into slice 1 (+35.3 ps), the slice
that the top clocks earliest, 4 ps behind its registers. The port buffering
step puts the hold cell ``HB1xp67`` on all 544 south inputs in place of the
named ``BUFx2``, and timing repair later sizes 523 of them to ``BUFx2`` or
``BUFx3``, so 21 are ``HB1xp67`` in the signed-off top. (This record first
said that 251 of the 676 south port buffers stay ``HB1xp67``, with about
35 ps of hold slack, figures that do not hold for the signed-off top; the
counts here are from its final DEF, read in run 022.) A swap of the
buffers after buffering changed the top's placement (its setup at global
placement fell from +81 to +20 ps) and was dropped, since its cause was not
found in this run.

Sign-off
--------

==============================  ==================  ==================
figure, sign-off                tseq_slice          tseq_top
==============================  ==================  ==================
verdict                         SIGNOFF PASS, 29    SIGNOFF PASS, 30
                                checks              checks
setup, SS, every mode           +69.1 ps            +35.3 ps
hold, every mode and corner     +16.5 ps            +12.2 ps
goals (setup, hold)             +60 / +12 ps, met   +35 / +9 ps, met
frozen (ports, pins, pin        pass                pass
order, outline against 1.1)
power, workload                 9.09 mW             51.08 mW, all levels
static drop                     0.351% (0.4%)       0.806% (2.0%)
coverage, lines / branches      98.8% / 97.4%       99.0% / 95.7%
mutants, all / control          30/30, 20/20        27/30, 18/20
synthesis cells (sign-off)      14,589              10,800
==============================  ==================  ==================

The top's setup goal is met by 0.3 ps, on the south inputs of slice 1. The
slice's static drop rose from 0.268% in 1.1 to 0.351% of its 0.4% share, and
the top's from 0.637% to 0.806% of 2.0%, for 1% and 2% more power. The cause
of the slice's rise was not examined in this run.
Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), which
the release build compares with.

The project's checks on the same layouts (``make checks``) passed in full,
as did the saturation test and the long counts. Flat timing read +34.7 ps of
setup and +11.5 ps of hold, against +20 and +8. The top's ``clk`` skew is
54.1 ps against 55.6 at the slow corner, the slices stand 4 to 16 ps behind
its registers, the hold buffers take 5.47% and 6.96% of the cell area, and
the chains hold 481 to 483 flops (0.42% apart). The first power-loads run on
the top failed, with 90.3% of its pins annotated: the simulator's gate
optimization had merged the nets between the chained repair and hold
buffers, which the 12 ps hold repair had made more numerous. The power bench
is now built with that optimization off, and 100% of the pins are annotated.

A release build, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone of commit 542b0c0 with an empty build folder, was started
at 16:51 and had not finished when this record was written. The BIST and IR
results, the chain report and the pictures in ``doc/`` come from the
step-by-step build of the same layouts (commits 6e1509a and a51f4a8): all 12
macros pass in 2,566 cycles, and both levels together drop 1.626% on VDD
and 1.372% on VSS at 1.25 times the workload, against 3.0%.
