Release 1.3 in the metal layers
===============================

Release 1.3 changes the function of both levels in the metal layers alone
(*Vanern-TSEQ Specification*, section Release 1.3): ``ARM`` clears the
slice's underrun and lock-lost flags, ``IRQ_STATUS`` bit 4 reports the end of
a BIST run, ``IRQ_ENABLE`` bit 4 enables it, ``ID`` reads 0x7E510103 and the
IDCODE version is 4. The slice's IR peak at ``macro_clock_buffer_0`` is
removed in the same change. It was made on the final 1.2 databases of this
build folder, whose GDS is byte for byte that of run 023, step by step at
commits 3e281ce to a873af3, with ``make r13-slice r13-top`` on 8 threads.

Base
----

``make base-digest BASE_BUILD=...`` wrote ``eco/base_1_2/tseq_slice.digest``
and ``tseq_top.digest`` from the final databases and GDS of run 023's own
build folder: the GDS SHA-256 (14395d42... and ede63318...), 76,514 and
433,663 instances, and a SHA-256 over each instance's name, master, place and
orientation. Each 1.3 stage checks the rebuilt 1.2 against its digest before
it edits anything::

    base: build/tseq_slice/final.gds and 76514 instances match eco/base_1_2/tseq_slice.digest
    base: build/tseq_top/final.gds and 433663 instances match eco/base_1_2/tseq_top.digest

``make test-base`` moves one cell of the slice by one site and sees the check
refuse it::

    base: _14958_ moved by one site
    base: the rebuilt 1.2 is not the signed-off base: instance_sha256 233718e0..., signed off af32ff0e...

The change
----------

The stages are ``flow/metal_slice.tcl`` and ``flow/metal_top.tcl``. Each
takes the nets of the signed-off netlist by the cells that drive the 1.2
registers of the same function, checks each cell's master before it uses
it, and takes the nearest free spare of each kind. A spare flop is chosen by
its distance plus half a micron for each picosecond between its clock
arrival and that of the register it joins. A used spare keeps its name,
place, chain position and clock, and stays dont_touch. Only the nets whose
pins changed were routed again, after an incremental global route, and the
flow's own final stage (``flow/finish.tcl``) then placed fill, which found no
free site, and wrote the extraction and the hand-off files.

In the slice, the flop ``u_pointer.done_o`` is cleared through the OA331
ahead of its D pin, whose inputs B1 and B2 carry ``DISARM`` and the
complement of ``ARM``. An OR2 of those two nets gives the complement of
``ARM`` without ``DISARM``, and an AND2 ahead of the D pin of each flag
gates its next state with it, so ``ARM`` wins over the event in the same
cycle.

=====================  ==================================================  ===========
spare                  function                                            distance
=====================  ==================================================  ===========
``spare_c07_or2_1``    ``ARM`` without ``DISARM``, complement              10.0 um
``spare_c07_and2_0``   next state of ``underrun_o``                        13.1 um
``spare_c07_and2_1``   next state of ``lock_lost_o``                       10.9 um
=====================  ==================================================  ===========

In the top, the nets are those of bit 3 of the same registers. The BIST
controller's end of run is the cycle in which ``run_o`` falls with every
unit done, a pulse, so no follower flop was needed: its complement is an OR2
of the complement of ``run_o`` and the OR5 that already tells ``run_o``
that not every unit is done. Each spare flop holds its register in the same
polarity as the 1.2 flops of the netlist (its D is the next value, its QN
the complement).

===========================  =========================================  ========  =========================
spare                        function                                   distance  clock arrival, slow
===========================  =========================================  ========  =========================
``spare_c64_dff_0``          ``u_regs.wdata_q[4]``                      16.2 um   189.4 ps (bit 3: 189.4)
``spare_c55_dff_0``          ``u_regs.irq_status_o[4]``                 21.0 um   190.2 ps (bit 3: 189.6)
``spare_c64_dff_1``          ``u_axi.u_regs.irq_enable[4]``             14.4 um   332.2 ps (bit 3: 333.0)
``spare_c64_or2_0``          end of run, complement                     13.7 um
``spare_c64_nor2_0``         W1C clear of bit 4                         15.1 um
``spare_c56_or2_0``          bit 4 kept, complement                     19.6 um
``spare_c64_aoi21_0``        next state of bit 4, with ``rst_n``        15.8 um
``spare_c55_nor2_0``         bit 4 selected for a read                  11.2 um
``spare_c55_and2_0``         bit 4 read                                 12.0 um
``spare_c55_or2_0``          core read data bit 4                       12.0 um
``spare_c64_nand2_0``        ``IRQ_ENABLE`` write value, complement     13.5 um
``spare_c55_oai22_0``        next state of ``IRQ_ENABLE`` bit 4         20.4 um
``spare_c75_nand2_0``        ``IRQ_ENABLE`` read select, complement     7.3 um
``spare_c75_nor2_0``         ``IRQ_ENABLE`` bit 4 read                  6.0 um
``spare_c75_or2_0``          AXI read data bit 4                        6.9 um
``spare_c76_nor2_0``         bit 4 enabled                              31.6 um
``spare_c76_or2_0``          interrupt terms at ``axi_irq_o``'s D pin   30.8 um
===========================  =========================================  ========  =========================

The clock arrivals are the flow's, at the slow corner with extracted
parasitics. The four revision bits moved to their partner ties: ``ID`` bit 0
to ``u_tie_high``, IDCODE bits 28 and 29 to ``u_tie_low`` and bit 30 to
``u_tie_high``. The reset of each spare flop is synchronous, through its D
logic, as in the RTL.

The equivalence checks of sign-off (``equiv`` against the patched RTL
resynthesized, ``rtl`` against the patched RTL) proved every point at both
levels, with nothing left in ``points.txt``. They pair a renamed register by
its function, so the three used flops were matched to ``wdata_q[4]``,
``irq_status_o[4]`` and ``irq_enable[4]`` of the RTL without a rule of the
project's own.

Supply at the clock buffer
--------------------------

The rails of ``macro_clock_buffer_0`` begin at x = 10.26 um, at the edge of
the west bank's halo, and were fed only from the east, by the stripes at x =
12.156 um. Both rails were taken on M2 into the halo, where no cell stands
and no wire ran on M2 to M4 at those heights, and joined there by the
platform's own via stacks: the ground rail (y = 77.22 um) straight up to the
M6 ground strap above it at x = 9.95 um, and the supply rail (y = 76.95 um)
through an M5 segment at x = 10.15 um to the M6 supply strap 0.5 um to the
north. No supply pin changed and no clock net was routed again. Where the
M3 and M4 enclosures of two stacked vias differed, the stage fills the metal
to one rectangle, since the router first flagged the cross of the two
enclosures (4 violations, ``Rect Only`` on M3); after that the slice routed
with no violation.

Results
-------

=================================  ====================  ====================
figure                             tseq_slice            tseq_top
=================================  ====================  ====================
cells added, removed (frozen)      0, 0                  0, 0
cells resized, moved (frozen)      0, 0                  0, 0
nets routed again (frozen)         10                    43
spares used                        3                     17, and 4 revision
                                                         bits
router violations                  0                     0
setup, sign-off, 1.2 / 1.3         +69.1 / +69.1 ps      +35.3 / +35.3 ps
hold, sign-off, 1.2 / 1.3          +16.5 / +16.5 ps      +12.2 / +12.2 ps
static drop, sign-off, 1.2 / 1.3   0.351% / 0.278%       0.806% / 0.806%
power, sign-off, 1.2 / 1.3         9.086 / 9.086 mW      51.077 / 51.078 mW
coverage, lines / branches         98.8% / 97.4%         99.0% / 95.7%
mutants, all / control draw        30/30, 20/20          27/30, 18/20
=================================  ====================  ====================

The frozen check held ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against the final 1.2 databases at both
levels. The figures are those of the whole ``--record`` runs of both 1.3
configurations on these layouts, ``SIGNOFF PASS tseq_slice_1_3: 29 passed``
and ``SIGNOFF PASS tseq_top_1_3: 30 passed``, which wrote their rows of
``runs/signoff.csv``. The 1.2 figures are those of run 023. The top's mutant
draw is that of 1.2 over the patched RTL, with the same five survivors
(*Verification*, section Mutation check); it placed no mutant on a line that
1.3 changed, which the hand mutants below cover.

The slack of every new path, from the stage's own timing on extracted
parasitics (``build/r13/LEVEL/reports/eco13_paths.txt``), ps:

=====================================  ==========  =========  =========
endpoint                               setup slow  hold slow  hold fast
=====================================  ==========  =========  =========
slice ``underrun_o`` D                 +496.3      +166.2     +73.7
slice ``lock_lost_o`` D                +553.5      +151.3     +66.7
top ``wdata_q[4]`` (spare_c64_dff_0)   +879.3      +98.2      +43.8
top ``irq_status_o[4]`` (c55_dff_0)    +402.2      +98.1      +49.0
top ``cresp_rdata_o[4]`` D             +263.2      +196.2     +86.4
top ``irq_enable[4]`` (c64_dff_1)      +1601.7     +201.4     +90.8
top ``axi_rdata_o[4]`` D               +653.3      +138.7     +59.7
top ``irq_o`` D                        +627.0      +138.3     +66.3
=====================================  ==========  =========  =========

No path needed a spare buffer or an inverter pair for hold. The stage's
worst slack of each level is that of the base (+51.9 / +17.0 ps at the slice,
+39.6 / +9.6 ps at the top, in the flow's own timing).

The slice's static drop fell from 0.351% (2.458 mV) to 0.278% (1.944 mV) in
sign-off, against the goal of 0.30%. Its worst point moved to the rail under
``clkbuf_leaf_82_clk`` at (20.41, 80.73) um.

The project's checks on the 1.3 layouts (``make r13-checks``) all passed.
Flat timing reads +37.8 / +12.3 ps against 1.2's +34.7 / +11.5 ps. Its worst
setup path is the same (``pe3_data_i[108]`` into slice 3), with the input's
launch reference 3.0 ps earlier (370.0 against 373.0 ps). The constraints
count the port budgets from the register nearest the mean clock arrival, and
the cause of the change was not traced further. Clock skew, hold-buffer
share, SLVT share, utilization, the chains (32 chains of 481 to 483 flops,
the same as 1.2's), scan shift and the four-state reset run pass as they did
in 1.2.

Tests
-----

The 1.3 testbench and model are in the patch. All twelve runs pass on the
patched RTL in Verilator (``make r13-sim``) and in the four-state simulator.
Six fail on the 1.2 RTL. Fourteen hand mutants of the patched RTL, one line
each, were all caught: ``ARM`` clearing one flag only, the underrun or the
lock fall winning over ``ARM``, ``ARM`` with ``DISARM`` clearing a flag, the
W1C winning over the end of run, bit 4 set by ``rst_n``, at the start of a
run or as a level, ``IRQ_ENABLE`` bit 4 not stored or not joined to the
interrupt, ``axi_aresetn`` or ``tap_trst_n`` stopping a run, and a wrong
revision cell in ``ID`` or the IDCODE.

The new tests first stood as two runs of their own, ``rearm`` and
``bist_irq``. Sign-off's design check allows twelve runs (``fail
bench/runs: 14 runs (at most 12)``), so they now end the runs ``regs`` and
``refuse``. The first form of ``bist_irq`` also placed its W1C writes at a
fixed offset from the fall of ``vs_ready_o``, which passed in Verilator and
failed in the four-state simulator, where the bench sees that fall one cycle
later. It now finds the run's last cycle by reads around that offset.

``make test-metal`` runs ``refuse`` at gate level in the four-state
simulator, on the 1.3 netlists of both levels and on a copy of the top's in
which input B of ``spare_c64_nor2_0``, the W1C clear of bit 4, is put back on
its cluster's tie (``scripts/spoil_spare.py``). The 1.3 netlists pass, and
the spoiled one fails::

    ERROR 22483.862 ns: IRQ_STATUS after a W1C of bits 3:0 (0x0108) reads 0x00000000, expected 0x00000010 under mask 0xffffffff

The 1.3 spare check (``make spares`` with the used lists) passed both levels,
and ``make test-spares-13`` saw it fail on a spoiled copy of each.

Open
----

* The clusters c07 of the slice and c55, c56, c64, c75 and c76 of the top no
  longer hold the full mix. The farthest cell from a free spare of a single
  kind at the top is now 29 to 48 um (*Integration Notes*, section What
  remains for the next change).
* The top has one free spare flop left on ``axi_clk``.
