Timing budget at 1 GHz
======================

Release 2.0 is the block at a 1.000 ns core clock (the plan, section Release
2.0). Before its base is laid out, the signed-off 1.3 layouts were timed with
``clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns and nothing else changed: the
same databases, sign-off's own extraction, the port budgets in ps, the
``rst_n`` and ``tck``-``clk`` bounds of 1,111 ps, and ``shift`` at 10 ns. The
levers that design review H1 names were tried in the timer sessions alone,
and nothing was written to a layout.

The figures are made by ``make budget-1g`` from the build folder of run 025
(release 1.3, commit 3aa713d), given as ``BUDGET_BUILD``, into
``build/budget/`` (``BUDGET_OUT``), where the raw outputs stay. The target
runs one layout session for each of slice, top and flat design, mode and
corner (``scripts/budget_1g.tcl``): at the study's period (``study/``), at the
signed-off period as sign-off reads the layouts (``signed/``), and for the
flat design also as the project's flat check reads it (``check/``), 56
sessions in all. ``scripts/budget_1g.py`` then writes the tables of this
record to ``build/budget/budget.rst``. With ``make -j2`` and ``SIDE_THREADS``
4 the whole target took 3 minutes 3 seconds. It fails on a missing input
(``budget: ... cannot be read``, tried with an empty build folder), on a
session that stops (tried with sign-off facts that name no reference
register), on a missing or unreadable table, and on a calibration figure more
than 1 ps from the recorded one. It reports figures and never a pass.

Both targets were repeated at commit aa6f1ed from a fresh clone of the
repository (``make -j2 budget-1g``, 3 minutes 39 seconds, then ``make
budget-clock-ir test-budget-clock-ir``, 1 minute 17 seconds), and their
tables equal those given here.

Calibration
-----------

At the signed-off period the sessions read the recorded figures within
1 ps: the slice +68.4 / +16.5 ps (sign-off +69.1 / +16.5), the top +35.3 /
+12.1 ps (+35.3 / +12.2), and the flat design +37.8 / +12.3 ps as the
project's flat check reads it (run 025). Every mode and both corners agree as
closely (``budget.rst``, first table). Four things had to match sign-off's
reading first.

* Libraries. Sign-off reads its own copies of the RVT and LVT sequential
  libraries, whose clock gates carry no condition on the gated clock arc. The
  sessions read those copies, the platform's other libraries, and the SLVT
  libraries for the swaps. Both extractions use ``/`` as divider.
* The budget reference. The port budgets count from the register nearest
  the mean clock arrival, and every sample input is launched from that
  register's late arrival. Registers with the same midpoint differ in their
  late arrival by several ps, since a gated branch spreads wider. Left to
  itself, the layout tool's timer chose
  ``g_slice[2].u_queue.g_entry[3].stored[58]`` (late 378.9 ps) where sign-off
  chose ``g_slice[3].u_port.vec_data_o[59]`` (375.6 ps), and read the top's
  setup as +31.9 ps. The sessions therefore take sign-off's register of each
  mode and corner from its facts. The flat check ranks the registers of all
  five netlists together and counts from one at 370.0 ps, so it reads the
  flat design's setup 6.1 ps higher (+37.8 ps) than sign-off's reference does
  (+31.7 ps). The same ranking, decided by fractions of a ps, accounts for
  the 3.0 ps earlier reference of 1.3's flat timing (run 024).
* Output budgets. Sign-off's timer counts an output delay from its reference
  register's late arrival with no reconvergence credit, for setup and hold
  alike. The layout tool's timer takes the early arrival for setup and the
  late one for hold, each with the credit. The sessions give every output as
  sign-off reads it. The other reading is lower by 39.0 ps at the top and
  23.2 ps at the slice at the slow corner (23.7 and 12.2 ps fast).
* The last 0.7 ps of the slice's setup is the timer itself. The layout tool's
  timer puts 14.4 ps into the ``clk`` port's driving cell where sign-off's
  timer puts 20.3 ps (and as much less into the next buffer), and reads one
  ``AO33x2`` arc 0.5 ps slower. Sign-off's timer reads +69.06 ps on its copy
  of the same database.

Worst slack at 1.000 ns
-----------------------

=====  ===================  =========  ==========  =======  ==========  ==========
level  mode                 setup,     TNS         failing  setup,      hold,
                            slow                            fast        fast
=====  ===================  =========  ==========  =======  ==========  ==========
slice  func, capture, bist  -42.6      -2,843.9    148      +114.9      +16.5
slice  shift                +5,717.3   0           0        +5,843.9    +16.5
top    func, capture, bist  -75.7      -35,339.4   553      +83.8       +12.1
top    shift                +896.1     0           0        +1,014.0    +12.1
flat   func, capture, bist  -79.3      -37,479.5   601      +81.8       +12.1
flat   shift                +896.1     0           0        +1,014.0    +12.1
=====  ===================  =========  ==========  =======  ==========  ==========

Hold at the slow corner reads +43.3, +38.7 and +38.7 ps, and no hold fails at
either corner in any mode, since hold does not depend on the period. Capture
and bist read exactly as func, on the same paths. The failing classes, by
start and end unit, at the slow corner (the flat design repeats the slice's
classes in each of the four slices):

================================  ================================  ==========  ========  =======
start unit                        end unit                          failing     TNS       worst
================================  ================================  ==========  ========  =======
``port:pe1_dclk_i``               ``u_slice1:pe_dclk_i``            8 of 8      -526.2    -75.7
``port:pe1_data_i``               ``u_slice1:pe_data_i``            128 of 128  -8,448.4  -75.7
``port:pe3_data_i``               ``u_slice3:pe_data_i``            128 of 128  -8,323.9  -75.5
``port:pe0_data_i``               ``u_slice0:pe_data_i``            128 of 128  -8,261.8  -74.5
``port:pe2_data_i``               ``u_slice2:pe_data_i``            128 of 128  -8,057.5  -72.5
``u_stream``                      ``u_stream``                      8 of 293    -167.1    -56.4
``u_staging``                     ``u_distribute``                  1 of 20     -3.2      -3.2
slice ``u_front/u_track_loop``    slice ``u_front/u_track_loop``    8 of 237    -129.0    -42.6
slice ``port:pe_data_i``          slice ``u_front``                 128 of 128  -2,513.6  -30.7
slice ``port:pe_dclk_i``          slice ``u_front``                 8 of 8      -157.0    -29.1
slice ``u_back/u_pointer``        slice ``u_back/u_pointer``        2 of 251    -27.5     -15.0
slice ``u_front/u_track_loop``    slice ``u_front/u_phase_detect``  2 of 28     -16.8     -11.0
================================  ================================  ==========  ========  =======

The ``pe*_dclk_i`` classes of slices 0, 2 and 3 fail alike (-72.3 to -73.5
ps). The top's sample outputs pass as sign-off reads them (worst +0.1 ps,
``pe1_fail_o``). Every class's worst path, with its stage delays, loads,
slews and input pins, is in ``study/LEVEL_MODE_CORNER.setup_paths.txt`` and
``hold_paths.txt``.

The sample interface
--------------------

As the top's sign-off reads it (design review, H1), the worst input of each
slice at the slow corner, ps:

=============================  ========  ========  ========  ========
part                           slice 0   slice 1   slice 2   slice 3
=============================  ========  ========  ========  ========
worst input                    data 108  dclk 5    dclk 5    data 108
reference register, late       375.6     375.6     375.6     375.6
budget and port driver         721.4     721.6     721.5     721.4
port buffer and wire           24.4      25.4      25.4      24.4
slice clock pin, early         165.9     157.1     169.8     159.4
uncertainty                    33.0      33.0      33.0      33.0
slice setup arc                86.0      77.3      86.9      80.6
of which padding in the slice  216.0     214.6     214.6     216.0
slack                          -74.5     -75.7     -72.6     -75.5
=============================  ========  ========  ========  ========

The setup arc of the slice's view holds its hold padding, six or seven plain
buffers between every sample pin and its P0 flop (about 216 ps at the slow
corner and 79 ps at the fast one), less the slice's insertion delay to that
flop. The padding is there for the 30 ps margin on the minimum input delay
and the flow's hold repair to 16 ps. The outputs, ps:

=============================  ========  ========  ========  ========
part                           slice 0   slice 1   slice 2   slice 3
=============================  ========  ========  ========  ========
worst output                   fail 5    fail 27   fail 15   fail 28
slice clock pin, late          190.3     180.9     194.5     183.5
slice clock-to-output arc      316.2     309.2     308.9     316.3
top port buffers and wire      76.3      132.3     104.4     103.7
hold cells among them          1         3         2         2
budget                         720.0     720.0     720.0     720.0
reference register, late       375.6     375.6     375.6     375.6
slack                          +39.8     +0.1      +14.7     +19.0
slack, early reference         +0.8      -38.9     -24.3     -20.0
sum of input and output slack  -34.7     -75.6     -57.9     -56.5
=============================  ========  ========  ========  ========

The top pads its ``pe*_fail_o`` outputs for hold with ``HB1xp67`` cells, up to
three on a path. At the fast corner the inputs hold by +48.4 to +58.2 ps, the
outputs by +75.9 to +83.6 ps, and setup passes by +83.8 ps or more.

Levers
------

Each lever was tried on its own against the level's base, or in the pairs
named. The change of the worst slack, setup at the slow corner and hold at the
fast one, ps:

=====================================  ========  ========  ========  ========  =====
lever                                  input     input     output    output    level
                                       setup     hold      setup     hold
=====================================  ========  ========  ========  ========  =====
a) 6 ps margin, padding cut by it      +58.0     0         0         0         slice
b) padding cut to +10 ps of hold       +40.2     -11.5     0         0         slice
a) and b)                              +88.4     -11.6     0         0         slice
c) input flops 39 ps later             +37.0     -22.0     +1.1      -0.5      slice
d) SLVT port flops                     +9.0      -0.2      +46.7     -11.6     slice
d) and ``INVx3`` SLVT output drivers   +9.0      -0.2      +73.2     -18.2     slice
d) SLVT port buffers                   +4.0      -1.2      +13.7     -3.7      top
                                       to +4.4   to -1.7   to +13.9  to -4.7
output padding cut to +8 ps of hold    0         0         +22.3     -10.7     top
                                                           to +75.3  to -27.6
e) slice clock pins later              +10.0     -6.0      -11.1     +5.4      top
                                       to +22.6  to -13.2  to -24.9  to +12.0
=====================================  ========  ========  ========  ========  =====

a) The measured error of the slice's clock pin: at the fast corner the
slices' registers stand +6.0, -5.3, +2.4 and -2.8 ps from the top's register
mean (+10.4, +1.2, +14.4 and +3.7 ps at the slow corner), and in context every
sample input holds between 9.7 ps better and 2.8 ps worse than the slice
alone with no margin. A margin of 6 ps in place of 30 raises the slice's
input hold by 24 ps, and the padding cut back by as much gains 58 ps of
setup. The padding gives about 2.4 ps of setup for each ps of fast-corner
delay taken out, since a ``BUFx2`` takes about 28 ps at the slow corner and
12 ps at the fast one.

b) Repaired only to the +10 ps goal, the padding of the worst input can lose
another 11.5 ps at the fast corner. Together with a), 357 of the 899 padding
cells on the sample inputs go, each input gains 68 to 102 ps, and the slice's
worst input reads +57.7 ps of setup and +10.1 ps of hold.

c) The slice's skew bound (5% of the period) and sign-off's window for port
registers (50 ps of the mean), each less 5 ps, leave 40 ps for the port
flops: the input flops 39 ps later and the output flops 1 ps earlier, which
puts the skew at 44.7 ps and the farthest port flop 37.3 ps from the mean. The
paths behind the input flops keep +250 ps. The lever buys 1.7 ps of setup for
each ps of fast-corner hold, less than the padding does, and the scan hops
into the later flops fall to -2.0 ps of hold (``u_front.data_q[49]``,
``SI``). At the fast corner sign-off's slice reference is itself an input
flop (``u_front.data_q[56]``), which keeps its clock here, and its input is
left out of the figures.

d) SLVT port flops help the outputs most, and ``INVx3`` SLVT drivers for the
4 fF load take them 73 ps further at the slice. The scan hops out of the SLVT
flops then hold by +4.0 ps (into ``u_front.data_q[31]``, ``SI``) and need
hold buffers. At the top the port buffers of the 676 sample ports as SLVT,
with the ``HB1xp67`` among them as ``BUFx2``, give about 4 ps in and 14 ps
out.

e) The clock-tree check holds each slice's registers within 30 ps of the
top's mean. Less 5 ps, the slices can be clocked later by 14.6, 23.8, 10.6
and 21.3 ps or earlier by 35.4, 26.2, 39.4 and 28.7 ps. Input and output
setup move one for one against each other, and their sum stays.

All levers together
-------------------

The levers that add to the sum of input and output slack were applied port
by port: a 6 ps margin and the slice's padding cut to +10 ps of hold, SLVT
port flops and ``INVx3`` drivers, the top's port buffers as SLVT and its
output padding cut to +8 ps of hold. Each slice's clock pin was then moved to
even its inputs and outputs within its bounds and the top's +8 ps hold goal.
The slice's and the top's changes are those measured in their own sessions,
and the top's and flat figures add them to each port's base. The clock aims
of c) are left out, since the same hold buys more setup through the padding
(with them in place of some padding the top's worst input reads +20.2 ps).
Setup at the slow corner and hold at the fast one, ps:

=====  =====  ==========  =======  ======  ======  ======  ======
level  slice  clock pin   sum of   input   input   output  output
              moved       setup    setup   hold    setup   hold
=====  =====  ==========  =======  ======  ======  ======  ======
slice                     +170.0   +66.7   +10.1   +103.3  +34.3
top    0      +4.3        +171.9   +27.2   +8.0    +144.7  +44.7
top    1      +23.8       +184.8   +46.0   +8.7    +138.7  +46.7
top    2      +10.6       +185.1   +35.9   +10.9   +149.1  +44.5
top    3      +18.7       +181.4   +40.6   +8.0    +140.8  +46.6
flat   0      +4.3        +173.8   +25.4   +10.1   +148.4  +42.4
flat   1      +23.8       +186.8   +43.3   +11.5   +143.4  +43.6
flat   2      +10.6       +187.1   +34.2   +13.0   +152.9  +42.1
flat   3      +18.7       +183.6   +38.1   +10.8   +145.5  +43.5
=====  =====  ==========  =======  ======  ======  ======  ======

Slice 0, whose registers already stand 10.4 ps behind the top's at the slow
corner, runs out of input hold first, so its clock pin moves only 4.3 ps and
its inputs set the top's worst sample slack, +27.2 ps. The outputs keep about
100 ps even in the layout tool's own reading. In the flat session c), d) and
e), as the level sessions chose them, were applied together, and the sample
inputs read 59.9 to 72.5 ps better than the base before any padding is cut,
in line with the sums. With the SLVT cones of both levels added, the flat
design's worst setup is then -15.3 ps, on the sample inputs whose padding
was not cut in the session, and its worst hold -12.9 ps, on the scan hop into
``u_slice0/u_front.data_q[49]``.

The loop and the other internal classes
---------------------------------------

The loop's one-cycle path runs from ``u_front.u_track_loop.accum[0]``
through twelve ``FAx1`` full adders to ``predict_prev_o[12]`` and reads
-42.6 ps at 1.000 ns (*Tracking Loop*, section Pipeline). The other failing
internal classes are the slice's vector pointer (-15.0 ps), the loop's bounds
into the phase detector (-11.0 ps), the top's stream input (-56.4 ps: the
``ready_q`` enable of ``word_data_o`` through ten repeaters and three hold
cells, captured by a flop clocked 52 ps earlier than the launching one) and
the staging into the distribution (-3.2 ps). The cells of every internal path
below the level's goal were swapped to their SLVT twins, in rounds:

=====  ====================  ======  ======  =====================  ==========
level  cone                  before  after   cells swapped          hold, fast
=====  ====================  ======  ======  =====================  ==========
slice  the loop alone        -42.6   +26.2   127 of 16,843 (0.75%)
slice  every internal class  -42.6   +35.1   183 (1.09%)            +5.8
top    every internal class  -56.4   +16.3   109 of 23,695 (0.46%)  +11.9
=====  ====================  ======  ======  =====================  ==========

With every internal cone swapped the loop reads +42.9 ps. The slice's worst
hold falls to +5.8 ps on the scan hop into
``u_front.u_track_loop.rate_step[0]``, which a hold buffer on that hop
repairs without touching the loop.

North ports
-----------

The slice's north ports are registered on both sides and budgeted 500 ps each
way (design review, H4). At 1.000 ns the delay of each side in the slice's own
frame, the slack in context, and the slack of the top's side with 450 ps and
with 500 ps of the period, ps:

=========  =====  ===============  ======  ======  =======  ==========  ==========
direction  slice  worst pin        top     slice   in       top side,   top side,
                                   side    side    context  450 ps      500 ps
=========  =====  ===============  ======  ======  =======  ==========  ==========
input      0      cfg_valid_i      442.0   222.1   +321.1   +8.0        +58.0
input      1      vec_data_i[29]   308.6   222.1   +464.1   +141.4      +191.4
input      2      vec_data_i[13]   499.3   222.1   +269.9   -49.3       +0.7
input      3      vec_data_i[21]   705.6   222.1   +54.7    -255.6      -205.6
output     0      cfg_rdata_o[17]  498.6   207.1   +273.4   -48.6       +1.4
output     1      cfg_rdata_o[16]  337.4   207.1   +428.8   +112.6      +162.6
output     2      evt_busy_o       198.9   207.1   +608.4   +251.1      +301.1
output     3      flog_rec1_o[52]  319.3   207.1   +487.7   +130.7      +180.7
=========  =====  ===============  ======  ======  =======  ==========  ==========

The slice's side is short, 222.1 ps in and 207.1 ps out in every slice, and
keeps +227.9 and +242.9 ps within a 450 ps share, or +177.9 and +192.9 ps
within 400 ps. The top's side sets the split. Slice 3's ``vec_data_i`` runs
from ``g_slice[3].u_port.vec_data_o`` through eleven repeaters, 705.6 ps,
already over its 500 ps at 1.111 ns. A split of 450 / 450 misses on slice 0's
outputs and on slice 2's and slice 3's inputs. A split of 500 ps for the top
and 400 ps for the slice, which with the 33 ps uncertainty and the 60 ps
latency margin takes 993 ps, holds everywhere but on slice 3's
``vec_data_i``, which needs its distribution registers at its own north edge.
Every north path passes in context.

Clock skew and static drop at 1 GHz
-----------------------------------

The signed-off 1.3 layouts of both levels, from the release build of run 025
(commit 3aa713d), were read with ``clk`` at 1.000 ns and ``axi_clk`` at
2.000 ns for findings H2 and H6 (design review, H2 and H6; the plan, section
Release 2.0). Nothing was written to a layout. All eight layout sessions ran
one after the other at 4 threads, and the whole target took 82 and 100 s
in two runs on a shared machine::

    make budget-clock-ir BUDGET_BUILD=<build folder of run 025>

Its results are in ``build/budget/clock_ir`` (``summary.txt``, with the
tables below and the session logs). The check and power sessions set the
constraints' mission period through ``::sdc_core_period`` and stop when the
clocks come out at another period. ``make
test-budget-clock-ir`` sees the target refuse a missing input, constraints
that ignore the period, a cut table and activity without a duration::

    clock_tree: ERROR: the constraints set clk at 1111.0 ps, not at the study's 1000.0 ps
    budget-clock-ir: build/budget/clock_ir/bad/none/r13/tseq_slice/13_final.odb cannot be read

Clock trees
~~~~~~~~~~~

The clock-tree check (``scripts/clock_tree.tcl``) ran unchanged on both
levels at the new period, so its bounds are 50 ps for ``clk`` and 100 ps for
``axi_clk``. It passes the slice and fails the top::

    tseq_top 13_final clk     slow   3406 registers, insertion  331.0 /  347.5 /  385.1 ps (min / mean / max), skew  54.1 ps (limit 50.0)
    clock_tree: FAIL: clk skew at slow is 54.1 ps, over 50.0

A second session on each level read the same arrivals with the check's own
procedures and set apart the 33 far spare flops, whose clock comes from a
buffer of their own hung on the tree after it was built. Clock arrivals do
not depend on the period, and every figure equals that of the 1.3 check of
run 025.

==========  =======  ======  ========  =======  ==================  ======  ======
level       clock    corner  mean      skew     without far spares  bound   result
==========  =======  ======  ========  =======  ==================  ======  ======
tseq_slice  clk      slow    183.5 ps  15.3 ps                      50 ps   meets
tseq_slice  clk      fast    98.1 ps   13.8 ps                      50 ps   meets
tseq_top    clk      slow    347.5 ps  54.1 ps  25.3 ps             50 ps   misses
tseq_top    clk      fast    190.7 ps  26.4 ps  17.6 ps             50 ps   meets
tseq_top    axi_clk  slow    358.8 ps  2.3 ps                       100 ps  meets
tseq_top    axi_clk  fast    187.0 ps  1.6 ps                       100 ps  meets
==========  =======  ======  ========  =======  ==================  ======  ======

The top's skew at the slow corner runs from ``spare_c06_dff_0`` (331.0 ps)
to ``spare_c35_dff_0`` (385.1 ps), both far spare flops. The other registers
span 334.9 to 360.2 ps. At the slow corner 16 of the 33 far spare flops stand
more than 20 ps from the register mean, all of them late. At the fast corner
every one is within 20 ps (-7.1 to +18.3 ps).

=================================  =====  ===========  ==========  ==============  =======
far spare flops, slow corner       flops  tap          wire        from the mean   outside
                                                                                   20 ps
=================================  =====  ===========  ==========  ==============  =======
hung on an upper tap               20     279.2 to     42.9 to     -16.5 to        3
                                          305.7 ps     123.6 um    +26.1 ps
hung on a leaf tap                 13     342.5 to     0.3 to      +27.6 to        13
                                          353.0 ps     54.9 um     +37.6 ps
=================================  =====  ===========  ==========  ==============  =======

The thirteen flops on leaf taps hang from nets that already arrive within
6 ps of the mean, and their buffer and wire add 25 to 43 ps, although most
of these wires are under 20 um. The flow aims every far spare flop 40 ps
behind the mean, because the placement estimate of a long wire runs above its
extracted delay, and with a short wire that aim is about where these flops
landed. The three late flops on upper taps (``spare_c12``, ``c14``, ``c19``)
keep a ``BUFx4`` at the end of 71 to 93 um of wire, 65 to 72 ps after their
tap, where the ``BUFx8`` to ``BUFx12`` on 100 to 124 um take 52 to 58 ps.
The routed trim sizes a buffer again only outside the window that the other
registers leave within the bound less 5 ps. On these arrivals that window
runs 309.6 to 385.5 ps at 1.111 ns and holds all 33, and at 1.000 ns it
runs 315.2 to 379.9 ps, which is still 64.7 ps wide.

The slices' clock pins arrive 167.1 to 179.6 ps ahead of the top's register
mean at the slow corner and 91.6 to 101.7 ps at the fast corner. With each
slice's own insertion their registers stand +3.9 to +16.4 ps (slow) and
-3.6 to +6.5 ps (fast) from the top's, within the 30 ps bound. The SRAM
clock pins lead their registers by 35.9 to 49.1 ps (50 +/- 20 ps), and the
``axi_clk`` registers stand +11.3 and -3.7 ps from ``clk``'s (bound 50 ps).

Static drop
~~~~~~~~~~~

The drop was found by the IR results' own analysis (``scripts/ir_results.tcl``)
on the same layouts, grid feeds and wire values as run 025. Power was brought
to 1 GHz with the same activity per cycle. The power sessions ran with the
mission clocks at 1.000 and 2.000 ns, which set the activity of every clock
net, and with the workload and BIST windows of run 025 with every time scaled
by 0.9 and the toggle counts kept. The SRAMs drew 2.22 mW per
``fakeregfile_128x64``, 3.33 mW per ``fakeram7_64x256`` and 1.67 mW per
``fakeram_256x64``. Every pin had activity, and the power of both loads came
out 1.111 times that of 1.3, since leakage is under 0.01 mW.

========  ===========  =============  ==========  ========  ========
load      top's logic  slices' logic  SRAMs (12)  block     1.3 block
========  ===========  =============  ==========  ========  ========
workload  7.29 mW      25.70 mW       27.76 mW    60.74 mW  54.69 mW
bist      5.77 mW      17.95 mW       27.76 mW    51.49 mW  46.36 mW
========  ===========  =============  ==========  ========  ========

==========  ====  ===============  ===============  ==========  =====  ======
level       rail  workload         BIST             1.3, worse  share  result
==========  ====  ===============  ===============  ==========  =====  ======
tseq_top    VDD   7.02 mV, 1.003%  6.25 mV, 0.893%  0.903%      2.0%   meets
tseq_top    VSS   5.77 mV, 0.824%  5.17 mV, 0.739%  0.742%      2.0%   meets
tseq_slice  VDD   2.68 mV, 0.383%  2.58 mV, 0.369%  0.344%      0.4%   meets
tseq_slice  VSS   2.18 mV, 0.311%  2.06 mV, 0.294%  0.280%      0.4%   meets
==========  ====  ===============  ===============  ==========  =====  ======

Both levels together at 1.25 times the worse load (the workload on each
level and rail) read 12.12 mV (1.732%) on VDD and 9.93 mV (1.418%) on VSS,
against 3.0% (1.3: 1.559% and 1.277%). The slice's own peak is 0.383% of its
0.4% share, 96% of it.

The slice's drop peaks on VDD at ``clkbuf_4_9__f_clk``, a ``BUFx12f`` of the
clock tree at (21.38, 80.73) um, beside ``clkbuf_leaf_82_clk``, where the
sign-off drop of 1.3 peaked too (run 024). Its twin ``clkbuf_4_8__f_clk``
stands on the same rail at x = 15.39 um. The pair lies 8 to 14 um east of
the west register-file bank (``u_back.u_buffer.u_bank0``). Every spot of the
table is a ``BUFx12f`` clock buffer.

====  ====================  ==============  =======  ================================
rail  cell                  at (um)         drop     next to
====  ====================  ==============  =======  ================================
VDD   clkbuf_4_9__f_clk     21.38, 80.73    2.68 mV  west bank, 13.9 um
VDD   clkbuf_4_8__f_clk     15.39, 80.73    2.48 mV  west bank, 7.9 um
VDD   clkbuf_leaf_99_clk    36.94, 5.67     2.04 mV  south row
VSS   clkbuf_0_clk          27.76, 42.12    2.18 mV  root of the slice's tree
VSS   clkbuf_leaf_35_clk    14.15, 5.40     2.12 mV  south row
====  ====================  ==============  =======  ================================

The top peaks on VDD at ``macro_clock_buffer_2`` (7.02 mV), 2.6 um from the
staging bank ``u_staging.u_bank_a``, the same kind of spot as the slice's
1.2 peak. Its next spot is 5.52 mV. Its VSS peak is ``clkbuf_5_3__f_clk``
above slice 0 (5.77 mV).

Changes for the 2.0 base
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================================================  ==========================================
finding  change                                            gain expected at 1.000 ns
=======  ================================================  ==========================================
H2       Hang a far spare flop whose tap stands near it    the 13 leaf-tap flops from +27.6 to +37.6
         on that leaf net directly, without a buffer of    ps to about -5 to +8 ps (their taps are
         its own, and aim the others at the mean           -5.0 to +5.5 ps from the mean)
H2       Hold every far spare flop to the mean +/- 20 ps   the three long-wire ``BUFx4`` flops from
         in the routed trim, with the strong sizes         +22 to +26 ps by about 10 ps; the slow
         allowed at any wire length                        skew from 54.1 ps to at most 40.0 ps
                                                           (other registers 334.9 to 360.2 ps around
                                                           347.5 ps), about 35 ps with
                                                           ``spare_c06`` still at -16.5 ps
H6       Feed the rails of the slice's ``BUFx12f`` clock   the slice's VDD peak from 2.68 mV (0.383%)
         buffers from both sides in the grid script, as    to no less than 2.04 mV (0.291%), the next
         1.3 did for ``macro_clock_buffer_0``, first the   spot, and the slice's worst then 2.18 mV
         pair at y = 80.73 um and the root buffer          (0.311%, VSS at the root) unless the root
                                                           is fed too
H6       The same feed for the top's macro clock buffers   the top's VDD peak from 7.02 to no less
                                                           than 5.52 mV; with both feeds, both levels
                                                           at 1.25 times from 1.732% to about 1.35%
                                                           on VDD
=======  ================================================  ==========================================

Not run
~~~~~~~

The workload and BIST runs were not simulated again at
1.000 ns, and the activity windows were scaled instead. Sign-off's own ir and
power checks were not run at 1 GHz; scaled linearly, the slice's sign-off
drop of 0.278% would read about 0.309%, over the 0.30% goal of 1.3. SLVT
leakage, stronger port cells and hold padding of 2.0 are not in these
figures, and the gains above are bounds from the next spot, not results of a
changed grid or tree.

Conclusion
----------

The measured levers close the sample interface at 1.000 ns with the 2.0
goals at every level: the slice +66.7 / +10.1 ps (goal +15 / +10), the top
+27.2 / +8.0 ps (+10 / +8) and the flat design +25.4 / +10.1 ps (+5 / +5).
The north ports fit a 500 / 400 split once slice 3's distribution registers
move. With the SLVT cones the internal classes read +35.1 ps at the slice and
+16.3 ps at the top, for 1.09% and 0.46% of the cells against the 25%
allowed. The sample interface would still meet the goals at about 983 ps,
where slice 0's inputs at the top limit it, and the cones as sized here at
about 994 ps, where the top's stream input limits them, so 1.000 ns is
reached with 6 to 17 ps to spare. More SLVT would lower the second limit. The
outputs keep their margin in either timer's reading.

The top's clock skew (54.1 ps at the slow corner) misses the 50 ps bound at
1.000 ns on its far spare flops alone, since the other registers span
25.3 ps. Hung at their taps and trimmed to the register mean within 20 ps,
they leave about 35 ps, inside the 45 ps goal. The slice's drop at 1 GHz,
0.383%, still fits its 0.4% share, and both levels at 1.25 times the load
read 1.732% against 3%. The feed of the slice's clock-buffer rails from both
sides takes its peak to about 0.31% before the leakage of the SLVT cells,
which this study adds at 1.1% of the slice's cells.

Step B can therefore start at 1.000 ns. The shortest period that the
measured levers support is about 994 ps, set by the top's stream input with
the SLVT cones as sized here, and none of the figures above was confirmed on
a new layout.

Changes for the new base, with the gain that each showed here (those for
the clock tree and the grid are in the table of section Changes for the 2.0
base):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - change
     - expected gain
   * - ``hold_latency_margin`` of 6 ps in place of 30 ps, from the measured
       error of the slices' clock pins, and the padding cut back by it
     - +58 ps on the slice's inputs
   * - hold of the sample inputs repaired to the +10 ps goal, not to 16 ps
     - +30 ps more (+88 ps with the margin), 357 of 899 padding cells fewer
   * - SLVT port flops and ``INVx3`` SLVT drivers on ``pe_fail_o`` and
       ``pe_lock_o``, with hold buffers on the scan hops out of the SLVT flops
     - +9 ps on the slice's inputs, +73 ps on its outputs
   * - SLVT port buffers at the top, none of them a hold cell
     - +4 ps on the top's inputs, +14 ps on its outputs
   * - hold of the top's ``pe*_fail_o`` outputs repaired to +8 ps
     - +22 to +75 ps on the top's outputs
   * - each slice's clock pin later by 4.3, 23.8, 10.6 and 18.7 ps at the
       slow corner, within the clock-tree check's 30 ps
     - moves the outputs' surplus to the inputs, and the top's inputs read
       +27.2 to +46.0 ps
   * - SLVT on the loop's cone
     - +69 ps on the loop
   * - SLVT on the other internal cones, with hold buffers on the scan hops
       that they speed up
     - the slice's internal classes at +35.1 ps and the top's at +16.3 ps
   * - the stream input's ``ready_q`` enable replicated at its flops
     - the ten repeaters of the top's worst internal class
   * - north budgets of 500 ps for the top and 400 ps for the slice, with slice
       3's distribution registers at its north edge
     - every north port, once slice 3's 705.6 ps top side is shortened
   * - the flat check counting from sign-off's reference register
     - reads the flat design as sign-off's reference does, 6.1 ps lower now

Separate clock aims for the input and output port flops (c) are kept in
reserve. They gain 37 ps of input setup for 22 ps of fast-corner hold, which
the padding gives more cheaply.

Not measured
------------

* The padding cuts are estimates from the delays of the padding cells on each
  port's own setup and hold paths. No cell was removed in a session, and the
  slews of the shorter chains were not timed.
* The top's and the flat design's combined figures add the slice's measured
  changes to each port's base. No slice view was written with them.
* Hold on the scan hops after the SLVT swaps and the clock aims was read
  (down to -14.4 ps with both), not repaired.
* The clock arrivals, skew and drop were read on the 1.3 layouts as they
  are. No lever of the timing sections was applied to them.

Rebuilds
--------

Each earlier release was rebuilt by the layout targets of its own commit,
from a fresh clone of this repository checked out at that commit, with an
empty build folder and ``THREADS`` at 8, as the README gives it (design
review, H3). Every GDS equals that of its release run byte for byte. The
testbench and model were not yet fixed at 2.0, so this shows the targets
and not yet the case after the lock, which stops ``make signoff`` there.

=======  ========  =======================================  =======  ==========================================================================
release  commit    targets                                  time     SHA-256 of the GDS
=======  ========  =======================================  =======  ==========================================================================
1.3      3aa713d   ``gds-slice gds-top test-base            7.4 min  1.2 slice 14395d4250e19a0988877e789c46bd939c0ed0f75d942146f008088916c1de7a
                   r13-slice r13-top``                               1.2 top ede633189d3945ca48f2b83b4581b50dfcb45c8bf3223e7d04bc77adb17883fc
                                                                     1.3 slice c324a41867a4aa23847c248fa637b4e8edff3934aaee669ea9d8f650e66905c3
                                                                     1.3 top 10c9ebf1dab508f821e20978df4904554685aeb21d6abcaa514aab79475dfd9c
1.2      1bfa993   ``gds-slice gds-top``                    4.1 min  the 1.2 GDS above
1.1      f2431f7   ``gds-slice gds-top eco-slice eco-top``  6.3 min  1.0 slice d0a2af61783772c2b384296e4fa6f2cd793f94ac7bcb130001527aaf2586383a
                                                                     1.0 top c19624b3843c6df661711ff208d03558e5db467c7e0d2f8013cf28ae06794184
                                                                     1.1 slice 2ea967d636e3fa0eb1331f16280fc1df6405d67c60c66dbb854600ed539a1914
                                                                     1.1 top 944cc2b14f3dcec8096613a295e47a69d35ee5b7334fc35d8714252967e3d967
1.0      7483173   ``gds-slice gds-top``                    3.7 min  the 1.0 GDS above
=======  ========  =======================================  =======  ==========================================================================

The digests equal those of runs 017, 018, 023 and 024, whose records give
the first eight or sixteen digits. At 3aa713d the base check of ``make
test-base`` refused the slice with one cell moved, as it must::

    base: the rebuilt 1.2 is not the signed-off base: instance_sha256 233718e0..., signed off af32ff0e...
