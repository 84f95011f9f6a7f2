=============
Target Checks
=============

Vanern-TSEQ is signed off level by level by the sign-off command, which
times, checks and measures each hardened level from its own files. Several of
the specification's targets lie outside what that command measures: the
utilization, the clock skew and insertion delay, the SLVT share, the
hold-buffer area, the spare cells, the chain balance and the loop latency,
as well as timing across the hierarchy, the scan shift through every chain,
unknown outputs after reset and the power of the two loads. Each is measured by a script of
the project in ``scripts/``, and ``scripts/checks.mk`` runs them. The SRAM
Liberty copies and the bump feed points that sign-off reads come from the
layout flow (``make macro-libs``, ``make power-sources``), as *Physical
Design* describes.

Every script prints its figures and ends with one of three results.

=======  =========  =================================================================
result   exit code  meaning
=======  =========  =================================================================
pass     0          every figure is within its limit
miss     3          a figure is outside its limit, and the message names it
error    other      the check could not run: a missing or stale file, a line or report
                    section that it cannot read, a crash or a time-out
=======  =========  =================================================================

An error is never taken as a pass or as a figure of zero.


Running the checks
==================

``make checks`` runs every check in the order of the table below and stops at
the first that cannot run. A miss does not stop it, so that one run shows
every miss. The verdict of each part is appended to
``build/checks/verdicts.txt``, and ``checks`` fails if any part missed. Each
check also has a target of its own, which fails on a miss. ``make
test-checks`` runs each check on a bad input and fails unless every check
fails with the expected message. ``test-scan-shift`` runs the scan shift's
bad inputs alone, and ``test-spares`` those of the spare check. ``make
signoff`` runs the checks after the sign-off runs of both levels, and fails
with them.

By default the checks read the routed and extracted levels. With
``CHECK_STAGE=placed`` they read the placed databases instead, and the flat
timing then uses parasitics estimated from the placement, with ideal clocks.
Every input is a make variable and can be given on the command line.

========================  =======================================  =====================================
variable                  default                                  with ``CHECK_STAGE=placed``
========================  =======================================  =====================================
``CHECK_SLICE_DB``        ``build/tseq_slice/13_final.odb``        ``build/tseq_slice/7_placed.odb``
``CHECK_TOP_DB``          ``build/tseq_top/13_final.odb``          ``build/tseq_top/7_placed.odb``
``CHECK_SLICE_DEF``       ``build/tseq_slice/final.def``           ``build/tseq_slice/placed.def``
``CHECK_TOP_DEF``         ``build/tseq_top/final.def``             ``build/tseq_top/placed.def``
``CHECK_SLICE_NETLIST``   ``build/tseq_slice/final.v``             written with the estimate
``CHECK_TOP_NETLIST``     ``build/tseq_top/final.v``               written with the estimate
``CHECK_SLICE_SPEF``      ``build/tseq_slice/final.spef``          estimated from the placement
``CHECK_TOP_SPEF``        ``build/tseq_top/final.spef``            estimated from the placement
``CHECK_TREE``            1 (propagated clocks)                    0 (ideal clocks)
``CHECK_SLICE_START``     ``build/tseq_slice/1_floorplan.odb``     the same
``CHECK_SLICE_CHAINS``    ``build/tseq_slice/reports/chains.tsv``  the same
``CHECK_TOP_CHAINS``      ``build/tseq_top/reports/chains.tsv``    the same
``CHECK_PKG``             ``rtl/common/tseq_pkg.sv``               the same
``REVISION_PATTERN``      ``rev_(idcode|id)\w*\[(\d+)\]``           the same
``CHECK_MODES``           func shift capture bist                  the same
``CHECK_CORNERS``         slow fast                                the same
========================  =======================================  =====================================

Layout sessions run with ``SIDE_THREADS`` (4) threads, one at a time. Outputs
and logs are written under ``build/checks``.


Checks
======

==================  ==========================================  ==================================  ========================================
target              reads                                       limit                               bad input that it fails on
==================  ==========================================  ==================================  ========================================
``macro-liberty``   the kit's SRAM Liberty                      every power figure of the copies    a view cut short by 12 lines
                                                                is 0 and the timer reads them
``bump-sources``    both levels' DEF                            every bump has a strap of its       ``tests/cases/checks/bumps/``
                                                                rail under its pad, and the slice   ``grid_without_m9.def``, a grid that
                                                                is fed on M6                        ends on M8
``utilization``     both levels' databases, the slice's first   slice start 53% +/- 1, each level   the placed slice given as its start
                    floorplan                                   under its flow ceiling (68%, 75%)   (59.3%)
``layout-rules``    both levels' databases                      keep-outs, macro orientation, pin   the slice's utilization asked for on
                                                                sides, scan stitching and routing   the filled layout (97.6%)
                                                                layers as in *Physical Design*
``clock-tree``      both levels' databases and parasitics       see `Clock tree`_                   the slice's clock 100 ps late at its
                                                                                                    source
``slvt-share``      both levels' databases                      at most 25% of the cells            every second cell swapped to SLVT,
                                                                                                    the dont_touch spares kept
``hold-buffers``    both levels' databases                      under 8% of the cell area           buffers named as hold repair names them,
                                                                                                    adding 4% of the area
``spares``          both levels' databases, the common          see `Spares`_                       a copy of each level with a NAND2
                    package                                                                         removed and a NOR2 input open, and at
                                                                                                    the top a revision bit moved to its
                                                                                                    partner
``chain-balance``   both levels' chain reports                  longest chain at most 3% over the   ``tests/cases/checks/chains/``
                                                                shortest                            ``top_unbalanced.tsv``
``scan-shift``      both levels' netlists in the simulator,     every chain shifts in as many       the top's netlist with one lockup
                    the top's chain report                      cycles as it has flops, at the      latch removed, and ``axi_aclk``
                                                                slice pin and the scan output, and  divided by two in shift
                                                                no bit is unknown
``loop-latency``    the testbench's loop run, the pipeline      at most 6 cycles, measured equal    ``tests/cases/checks/loop/``
                    table of *Tracking Loop*                    to documented                       ``latency_seven.log``
``xcheck``          the top's RTL in a four-state run           no control output unknown after     the slice's state register with its
                                                                reset                               reset removed
``flat-timing``     both levels' netlists and parasitics        at least +20 ps setup and +8 ps     the top's parasitics given for the
                                                                hold, every mode and corner         slices
``power-loads``     both levels' netlists and databases, two    none, names the worse load          an activity file of other nets
                    runs of the testbench
==================  ==========================================  ==================================  ========================================

Each bad input was run through ``make test-checks`` and failed with the
message that the table implies. The messages are listed in `Seen to fail`_.


SRAM Liberty without power
--------------------------

The platform's SRAM views charge 1.345 pJ for each clock edge and 0.13 mW of
leakage, so a power analysis that adds the specification's per-macro
estimates would count the SRAMs twice. ``scripts/macro_liberty.tcl`` copies
the views of ``fakeregfile_128x64``, ``fakeram7_64x256`` and
``fakeram_256x64`` into ``build/checks/macro_liberty/`` with every value of
their internal-power tables and their cell leakage set to 0, and leaves the
timing untouched. The kit ships one view of each SRAM for all corners, so one
copy serves slow, typical and fast. The script fails if a view is missing,
has no internal power, has an unclosed group or a power table that does not
end, keeps a power figure other than 0, or cannot be read by the timer.

These copies serve the power of the two loads (`Power of the two loads`_).
The same script writes the copies that sign-off reads to ``build/macros``
(``make macro-libs``). Each SRAM's ``[[macro]]`` entry in
``signoff/tseq_slice.toml`` and ``signoff/tseq_top.toml`` names its copy with
a ``lib`` key. A single path serves every corner, as the kit's own view
does. The slice's entry for its register file reads::

   [[macro]]
   name = "fakeregfile_128x64"
   model = ["rtl/models/fakeregfile_128x64.sv"]
   lib = "build/macros/fakeregfile_128x64.lib"

The sign-off targets make these copies before they run.


Bump feed points
----------------

The top is fed from bumps at a 50 um pitch over the whole block, VDD and VSS
alternating, so that the nearest bumps of one rail are 70.7 um apart.
``scripts/bump_sources.tcl`` reads the die and the M9 straps of both supply
nets from the top's DEF and centres the bump array on the die, taking in each
direction the most bumps whose pads fit inside it. On the 278.208 um x
158.76 um die that is six columns by three rows, 9 bumps a rail, the first at
(14.104, 29.380) (``make bump-sources`` on the layout of run 016). The bump in column c and row r is VDD when c + r is even.

Each bump feeds the M9 straps of its rail that lie under its pad. The pad is
taken as a square of 16 um, an assumption of the project, since the
specification gives only the pitch. The bump is given as points every 2 um
along each such strap over the pad's height, 18 to 27 points a bump, rather
than as one point, which would force its current into one strap. The points
are written as a ``[power]`` fragment to
``build/checks/bumps/tseq_top_sources.toml``. Sign-off does not read this
fragment. It reads the points that ``make power-sources`` writes into
``signoff/tseq_top.toml``, four along each strap (*Physical Design*, section
Top floorplan). The check misses if a pad covers no strap of its rail or if
the rails do not alternate.

The slice needs no entry. Without sources, the analysis feeds a net at its
block pins on their highest layer, and the slice's VDD and VSS pins are its
M6 straps, where the top joins it. The script checks that both supply pins
of the slice lie on M6 alone.


Utilization
-----------

Utilization is the area of the logic cells, taps and macros over the core
area. Fill and decap are not counted. The slice's outline was sized so that
its synthesized cells and register-file banks fill 53% of the core, which
the check holds to within one point on the first floorplan. Later stages add
the scan flops, taps and repair buffers, so the placed and routed figures
are higher. They are held under each level's routability ceiling in its flow
settings.


Clock tree
----------

After the tree, each level is timed at the slow and fast corners with its
extracted parasitics and propagated clocks. A register's clock arrival is
taken midway between its early and late arrival, after the edge that
triggers it. Insertion delay is the mean arrival over a clock's registers,
and skew is the spread from the earliest to the latest. Macros and clock
gates are not registers here.

===================================================  ====================================
figure                                               limit
===================================================  ====================================
skew of each clock's registers, each level           5% of the clock's period
and corner
``axi_clk`` register mean against ``clk``'s, top     5% of ``clk``'s period
slice insertion delay, slow corner                   250 ps, the value that the slice's
                                                     latency margin allows for
each SRAM clock pin against its clock's register     ahead by 50 ps +/- 20 ps
mean, slow corner
each slice's registers against the top's (the        30 ps, the first share of the
slice pin's arrival plus the slice's insertion       slice's latency margin
delay), each corner
===================================================  ====================================

The slice's figures are written to ``build/checks/clocks/tseq_slice.tsv``,
which the top's check reads, so the slice runs first.


SLVT share
----------

Logic cells are counted by flavour from the ``_R``, ``_L`` and ``_SL``
endings of their masters, and taps, fill and decap are not counted. Each level
must hold at most 25% SLVT cells, which holds the block as a whole to the
same share.


Hold buffers
------------

Hold buffers are the cells that hold repair inserted. The repair names every
cell that it inserts ``hold`` followed by a number, and no other step uses
that name, so the cells are found by name. Their area is compared with the
area of all logic cells of the level, without taps, fill and decap, and must
stay under 8% at each level.


Spares
------

The check reads each level's routed database and finds the spare cells by
name (``spare_c<NN>_<kind>_<k>``). A spare whose name does not follow that
form, or whose cell is not of its kind, is a miss. The rules are those of
*Vanern-TSEQ Specification*, section Release 1.2.

==========================  ==========================================================================
rule                        limit
==========================  ==========================================================================
mix                         every cluster holds at least the level's mix: in the slice two each of
                            ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``dff``, of
                            ``xor2`` or ``xnor2``, of ``aoi21`` or ``oai21`` and of ``aoi22`` or
                            ``oai22``, at the top one of each, and a tie cell at both
share                       spares are 1.5% to 4% of the level's placed standard cells, counting
                            neither macros nor filler, tap and decap cells
distance                    every such cell lies within 20 um (Manhattan, from its centre) of the
                            mean centre of a full cluster's cells
combinational spares        dont_touch, every input driven by a tie cell, the output driving no pin
and ties
spare flops                 D driven by a tie cell, the clock a sink of the tree from ``clk`` (at the
                            top ``clk`` or ``axi_aclk``) and not inverted, the scan enable from
                            ``scan_en_i``, and on a chain traced from a scan input
revision bits (top)         each of the 31 bits has one ``TIEHI`` and one ``TIELO`` cell, one of
                            them drives the bit, and its value is the bit of ``ID_VALUE`` or of the
                            IDCODE built from ``IDCODE_VERSION``, ``IDCODE_PART`` and
                            ``IDCODE_MANUFACTURER`` in the common package
==========================  ==========================================================================

An input may reach its tie cell through buffers and inverters, which repair
can add on a net that is not held. A flop clock that hangs on its port
beside other sinks, with no tree, is a miss. The revision cells are found by
``REVISION_PATTERN`` on their names, whose first group gives the field and
whose second the bit. A tie cell that matches it but stands for no revision
bit is a miss.

The check writes a row per cluster (its cells, its position, its count of
each kind and whether it is full) to ``build/checks/spares/<level>.tsv`` and
the level's figures to ``<level>_summary.tsv``. At the top it also reads
back ``ID`` bits 15:0 and IDCODE bits 31:28 and 11:1 from the driving ties,
and gives the largest distance between the two cells of a pair.

``make test-spares`` runs the check on both levels, which must pass, and
then on a copy of each written by ``tests/cases/checks/spares/spoil.tcl``.
In the copy the first cluster loses its first NAND2, a NOR2 of another
cluster has its input A disconnected, and at the top the first revision bit
(``ID`` bit 0) is driven by its partner instead of its tie. The check must
end with a miss and name each of these faults.

=====================================  ===========  ===========
figure (routed, run 022)               slice        top
=====================================  ===========  ===========
clusters, full                         13, 13       79, 79
spares, share of placed cells          273, 1.62%   871, 3.68%
worst distance                         18.1 um      18.4 um
spare flops                            26           81
revision bits, partners apart                       31, 1.9 um
=====================================  ===========  ===========


Chain balance
-------------

The check reads the chain reports that ``make chains`` writes from the
stitched databases (``reports/chains.tsv`` of each level). Make redoes a
report whenever the content of its database changes, and keeps the
database's SHA-256 sum beside it (``reports/chains.sum``). The check compares
that sum with the database and refuses a report written from another one. It
checks that there are 32 chains, that chain i runs from ``scan_in_i[i]``
through slice i/8's segment i mod 8 to ``scan_out_o[i]``, that every slice
segment count agrees with the slice's own report, and that the longest chain
is at most 3% longer than the shortest.


Scan shift
----------

The scan shift is simulated on the routed top with the slice's routed
netlist in all four slice instances, in the four-state simulator and without
delays. The cells are modelled from the kit's typical Liberty by
``scripts/cell_models.tcl``. There, as in the Liberty, the lockup latches
(``DLLx1`` to ``DLLx3``) are transparent while their clock is low, and each
clock gate latches its enable while the clock is low. The SRAMs are the
project's models. Fill and tap cells are left out of the netlist copies in
``build/checks/scan``.

The bench, ``tests/cases/scan/tseq_scan_tb.sv``, enters shift mode as
*Integration Notes*, section Scan and TAP, gives it:

1. It holds ``rst_n``, ``axi_aresetn`` and ``tap_trst_n`` low for 8 cycles of
   the shift clock and releases them.
2. It loads SCAN (1001) into the TAP's instruction register, shifts a 1 into
   the SCAN data register and passes Update-DR. A second scan of the data
   register must capture 1.
3. It sets ``scan_en_i`` and clocks ``clk`` and ``axi_aclk`` with one 10 ns
   clock, both changing in the same simulation step, as the shift
   constraints define them.
4. It shifts 1,024 bits into each ``scan_in_i[i]``, a pseudo-random sequence
   of the chain's own, changing the inputs at each falling edge of ``clk``.

A quarter period after each falling edge, while the lockup latches are open,
the bench samples each chain at two points: the slice's scan input behind
the lockup latch, which ends the top segment, and ``scan_out_o[i]``. At each
point it finds the delay and polarity at which the samples repeat the
chain's sequence to the end of the run, with an overlap of at least 128
cycles, so that lengths up to 896 can be measured.
``scripts/scan_shift.tcl`` compares both delays with the top's chain report
(``reports/chains.tsv``). The delay at the slice pin must equal the number
of flops in the top segment, and the delay at the output the chain's total.
Every scan flop shifts through its inverting ``QN`` and the lockup latches
add no cycle, so each point must see the sequence inverted when its flop
count is odd and true when it is even. A point that is unknown in any of the
last 128 samples, that matches at no delay or at more than one, or whose
length or polarity differs is a miss.
A run that ends with an error or does not finish within ``SCAN_TIMEOUT``
(600 s) is an error. The simulator runs on ``SIDE_THREADS`` cores.

Run at commit 106c4a2 on the routed netlists in ``build/``, every chain
passes:

==========================  ======================  ===========  =============  =====  ==============
chains                      top segment clocks      top flops    slice flops    total  ``scan_out_o``
==========================  ======================  ===========  =============  =====  ==============
0 to 6, 8, 10 to 16,        ``clk``                 108          363            471    inverted
18 to 20, 22 to 30
7                           ``axi_clk`` (29 flops)  108          363            471    inverted
                            and ``clk`` (79)
17                          ``axi_clk``             108          363            471    inverted
9, 21, 31                   ``clk``                 109          363            472    true
==========================  ======================  ===========  =============  =====  ==============

The run, from the netlist copies to the verdict, took 34 s on four cores.

The run has no delays, so it cannot show a hold race. A lockup latch
replaced by a wire still passes, since the latch adds no cycle. Hold on the
shift paths, across the lockup latches included, is the concern of the flat
timing in shift mode.

The check is seen to fail twice. In the first run the lockup latch
``scan_lockup_18``, which takes chain 17 into ``u_slice2``, is removed from a copy of the top's netlist
(``tests/cases/scan/cut_lockup.sed``), so that the slice's segment input is
undriven. In the second run the netlists are intact and ``axi_aclk`` runs at
half the shift clock with its rising edges on ``clk``'s (``+axi_divided``),
which *Integration Notes*, section Clocks, rules out. Chains 7 and 18, which
hold the 139 ``axi_clk`` flops, then match their patterns at no length, and
the 30 other chains pass (``make test-scan-shift`` on the layouts of run
022).


Loop latency
------------

The testbench's loop run (``+test=loop``) stops a slice's DUT clock and
prints the cycles from the slice pins to the registered strobe select as
``FIGURE loop_latency_cycles``. The check runs it in the simulator, requires
the run to pass, and compares the figure with the cycle in which *Tracking
Loop*, section Pipeline, registers a window's strobe selects (n+5, five
cycles from P0 to P4). Both must agree and be at most 6.


Unknown outputs after reset
---------------------------

``tests/cases/checks/xcheck/tseq_xcheck_tb.sv`` runs the top's RTL in the
four-state simulator. It holds all three resets for 20 core cycles with every
input at 0, releases them and, from 16 core cycles later, samples every
control output at each falling edge of ``clk`` for 400 cycles, during which
it reads two registers and writes one over AXI4-Lite. The outputs are
``vs_ready_o``, the AXI ready and valid outputs, ``axi_irq_o``,
``tap_tdo_oe_o`` and ``pe0_lock_o`` to ``pe3_lock_o`` at the top's ports, and
each slice's ``evt_*``, ``vec_credit_o``, ``cfg_ack_o``, ``flog_valid_o``,
``mbist_done_o`` and ``pe_lock_o`` as the top receives them. Any unknown bit
is an error, and the bench ends with ``XCHECK PASS`` or ``XCHECK FAIL``. The
SRAM models start unknown, and the clock gate is the testbench's model of
the kit's cell.


Flat timing
-----------

Sign-off times each level on its own, with the slice as its timing view at
the top, so paths that cross the slice's boundary are timed against the
view's arcs and the slice's own budget. The flat check links the top's
netlist with the slice's netlist in all four slice instances, reads the
top's parasitics and the slice's at each instance (``read_spef -path``), and
times each mode at the slow and fast corners with the top's constraints and
propagated clocks. It reports the worst setup and hold slack, with the worst
inside the slices and in the top's own logic apart. Setup slack under
+20 ps or hold slack under +8 ps is a miss. In releases 1.0 and 1.1 hold
inside a slice read 4 to 6 ps worse flat than at the slice's own level, so
the floor keeps a change that passes each level from passing here with
nothing in hand (*Design Review*, finding E4). In 1.2 it reads 17.0 ps flat
and 16.5 ps in the slice's sign-off (run 022). The check refuses the parasitics if the timer reports nets that it
cannot find, or if more than 3% of the drivers stay without parasitics. On
the extracted 1.2 levels 1,694 drivers of unloaded nets have none, 1,647 of
them the open outputs of the combinational spares (run 022), and on
placement estimates about 2%, mostly clock nets and SRAM outputs.


Power of the two loads
----------------------

The two loads are full-rate compare (the testbench's ``+test=workload`` run)
and BIST on every macro at once (``+test=bist``). Each is simulated on the
routed netlists of both levels with cell models made from the kit's typical
Liberty. A monitor bound into the testbench (``scripts/power_window.sv``)
finds the active window at the ports:

==========  ============================================  ==============================================
run         window starts                                 window ends
==========  ============================================  ==============================================
workload    the first word accepted on the vector stream  ``axi_irq_o`` rises for pattern done
bist        ``vs_ready_o`` falls as BIST starts           ``vs_ready_o`` rises as BIST ends
==========  ============================================  ==============================================

The simulator's activity file covers a whole run, so each run is made twice,
once stopped at each end of its window, and ``scripts/saif_window.py``
subtracts the two files. The window's activity is read at the typical corner
on each level's database with its parasitics: the top's own logic from the
scope of ``dut``, and each slice's from the scope of its instance. The SRAMs
are read with the zero-power copies, and the specification's estimates
(2.0 mW per ``fakeregfile_128x64``, 1.5 mW per ``fakeram_256x64`` and
3.0 mW per ``fakeram7_64x256``, 25 mW in all) are added from the locked
limits. The run that draws more is the sign-off workload. Power analysis
needs 95% of the pins annotated, and the check stops below that.

All power figures rest on abstract SRAM models and are estimates. Glitches
are not counted, since the simulation has no cell delays. Building the
gate-level simulation takes about 15 minutes on four threads, and each of the
four runs under a minute. With ``CHECK_STAGE=placed`` the simulation reads
the netlists that ``flat-timing`` writes beside its estimates, so that check
runs first, as ``checks`` orders it.


Seen to fail
============

``make test-checks`` gives these messages on the layouts of run 021, whose
GDS run 022 repeats, and ``make signoff`` runs it after the checks. On the
1.2 layouts it first stopped at ``slvt-share``, whose bad input swapped
every second cell to SLVT and met the dont_touch spares, which the database
refuses to swap. The spoiled copy now keeps them.

=================  ============================================================================
check              message on its bad input
=================  ============================================================================
macro-liberty      ``fakeram_256x64.lib: 5 groups are not closed``
bump-sources       ``tests/cases/checks/bumps/grid_without_m9.def has no M9 straps on VDD``
utilization        ``the starting utilization of tseq_slice is 59.3%, not 53% +/- 1``
layout-rules       ``utilization 0.976 is outside 0.45 0.68``
clock-tree         ``the slice's insertion delay is 283.4 ps, over 250``
slvt-share         ``49.27% of the cells of tseq_slice are SLVT, over 25%``
hold-buffers       ``hold buffers are 9.11% of the cell area of tseq_slice, not under 8%``
chain-balance      ``the longest chain is 3.40% over the shortest``, and with a sum of another
                   database, ``build/checks/bad/chains/chains.tsv was written from another``
                   ``build/checks/bad/chains/stitched.odb``
scan-shift         ``chain 17 is unknown at u_slice2/scan_in_i[1] in 128 of the last 128``
                   ``shift cycles``, and with ``axi_aclk`` divided, ``chain 7 does not return``
                   ``its pattern at u_slice0/scan_in_i[7]``
loop-latency       ``7 cycles from the slice pins to the strobe select, over 6``
xcheck             ``u_slice0.evt_busy_o is unknown``
flat-timing        ``the parasitics do not fit the netlists``, the top's file naming nets that
                   leave each slice
power-loads        ``tseq_tb/dut/u_slice0: only 0.0% of the pins have activity from``
                   ``tests/cases/checks/power/unrelated.saif``
spares             ``cluster c00 holds 1 nand2 of the 2 that a full cluster of tseq_slice holds``
=================  ============================================================================
