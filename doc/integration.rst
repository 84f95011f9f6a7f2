=================
Integration Notes
=================

Vanern-TSEQ is delivered as one hardened block, ``tseq_top``, that contains
four placements of the hardened slice ``tseq_slice``. It is placed beside the
pin electronics, with the pin-electronics interface on its south edge, the
vector stream, AXI4-Lite, clocks and resets on its north edge, and JTAG and
scan on its west edge. Ports and registers are specified in `Interface
Specification <interface.html>`__.

Figures from the hand-off views come from ``make views`` in the release
build of 1.2 (run 022, commit 8a630e8). The others name their own source.

These notes describe release 1.2 (*Vanern-TSEQ Specification*, section
Release 1.2), which is built by the whole flow from the RTL, and release 1.3,
which changes 1.2 in the metal layers alone (`Release 1.3`_). Release 1.2
keeps the outlines, pins and constraints of releases 1.0 and 1.1, so the
chip's hook-up does not change, and adds spare cells and revision cells for
later changes in the metal layers alone. At commit 3aa713d, ``make views``
writes the views of 1.2 into ``build/views`` and those of 1.3 into
``build/r13/views``. A figure below that names no release is that of
release 1.2. Release 2.0, the block at 1.0 GHz, has no layout yet
(`Release 2.0`_).


Outline and pins
================

==============  ======================  ============================================  ================
level           outline                 pins                                          supply pins
==============  ======================  ============================================  ================
``tseq_top``    278.208 um x 158.76 um  south: ``pe<k>_*`` on M5, under slice k;      ``VDD`` and
                                        north: ``vs_*``, ``axi_*``, clocks and        ``VSS`` straps
                                        resets on M5; west: ``tck``, ``tap_*``,       on M9
                                        ``scan_*`` on M4
``tseq_slice``  57.024 um x 88.56 um    south: ``pe_*`` on M5; north: every other     ``VDD`` and
                                        port on M5                                    ``VSS`` straps
                                                                                      on M6
==============  ======================  ============================================  ================

The top routes signals on M2 to M7 and carries its power mesh on M8 and M9.
Its LEF blocks every layer in use over the whole die, so chip wires must not
cross the block. Each slice owns 169 pins on the block's south edge, straight
under the slice (128 data samples, 8 DUT clock samples, 32 fail bits and the
lock bit), at a pitch of 0.288 um over 48.4 um. The LEF gives the exact
positions.


Clocks
======

===============  ===============================  ===============  ============================
port             func and capture                 scan shift       source
===============  ===============================  ===============  ============================
``clk``          900 MHz                          100 MHz at most  chip clock generator
``axi_aclk``     450 MHz, ``clk``/2, rising       the shift        chip clock generator
                 edges aligned with ``clk``       clock
``tck``          50 MHz at most, asynchronous     as in func       JTAG
===============  ===============================  ===============  ============================

``clk`` and ``axi_aclk`` are timed as one domain, and no synchronizer stands
between them. The block's constraints define ``axi_clk`` as ``clk`` divided
by two with no skew at the pins, so the chip's clock generator must deliver
both with their rising edges aligned at the block's pins. The slack of the
paths between the two domains bounds the skew that the chip may leave there.
A later ``axi_aclk`` shortens the hold of the paths from ``clk`` to
``axi_clk`` and the setup of those from ``axi_clk`` to ``clk``; an earlier one
the other two. Each bound below is the smaller of its two slacks, which
include the clocks' uncertainty, from the hand-off views with the top's
func-mode constraints, one corner at a time (``make r13-axi-skew`` at commit
3aa713d, part of its ``make signoff``, which writes
``build/r13/views/logs/tseq_top/axi_skew/``, on the 1.3 views, run 024). Hold binds every bound, and the fast corner binds
both. ``make test-axi-skew`` shows the measurement
refusing constraints that leave no path between the two clocks.

=================================================  ========  ========
``axi_aclk`` at the pins, against ``clk``          slow      fast
=================================================  ========  ========
latest, by the hold of ``clk`` to ``axi_clk``      103.7 ps  52.2 ps
earliest, by the hold of ``axi_clk`` to ``clk``    185.8 ps  70.4 ps
=================================================  ========  ========

Release 1.2 read 103.6 and 52.1 ps late and 185.6 and 70.4 ps early (run
022, ``make axi-skew`` on its views). Release 1.0 read 71.9 and 36.3 ps late and 150.2 and 57.8 ps early (run 017),
from the hold slack alone.

In scan shift the generator must pass the shift clock to ``axi_aclk``
undivided and in phase with ``clk``. If ``axi_aclk`` were divided in shift, the
AXI-side flops would shift once for every two pulses and corrupt every chain
that holds them. In capture, both clocks run at their functional frequencies.
Every clock is specified with 33 ps of setup and 8 ps of hold uncertainty.

Every port budget counts from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's registers at the other end of
a port must therefore be clocked with the block's insertion delay after the
block's clock pin, or the budget shrinks by the difference. The Liberty
models carry this delay as the clock-tree arcs of each clock pin, so a chip
tree built with them balances the block by it. The means below are from the
top's clock report of release 1.2 (``make clocks``, run 022, commit 8a630e8),
over the top's own registers.

============  =====================  =====================
clock         mean insertion, slow   mean insertion, fast
============  =====================  =====================
``clk``       347.5 ps               190.7 ps
``axi_clk``   358.7 ps               187.0 ps
``tck``       183.3 ps               101.3 ps
============  =====================  =====================


Port budgets
============

A maximum input delay is the time after the clock edge by which the chip's
signal must have arrived at the pin, and a minimum of 0 means it must not
change before the edge. A maximum output delay is the time that the chip
needs after the pin, so the block drives the output within the period less
that budget and the 33 ps of uncertainty. Every input is timed as driven by
``BUFx4_ASAP7_75t_R`` and every output with a load of 4 fF.

==============================  ============  =================  =================
ports                           clock         input, max / min   output, max / min
==============================  ============  =================  =================
``pe<k>_*``                     ``clk``       720 / 0 ps         720 / 0 ps
``vs_*``                        ``clk``       500 / 0 ps         500 / 0 ps
``axi_*``, ``axi_aresetn``      ``axi_aclk``  1,000 / 0 ps       1,000 / 0 ps
``tap_tms_i``, ``tap_tdi_i``    ``tck`` fall  8,000 / 0 ps       none
``tap_trst_n``, ``tap_*_o``     ``tck``       8,000 / 0 ps       8,000 / 0 ps
``scan_in_i``                   ``clk`` fall  40% of the         none
                                              period / 0
``scan_en_i``, ``scan_out_o``   ``clk``       40% of the         40% of the
                                              period / 0         period / 0
``rst_n``                       none          1,111 ps to the    none
                                              synchronizer
==============================  ============  =================  =================

The pe outputs are driven within 358 ps of the edge (1,111 - 720 - 33 ps),
and the block places its pe port flops beside the pins with no logic between.
The vector source must offer a word in every cycle to reach the throughput of
one vector per DUT cycle. ``axi_irq_o`` is an active-high level, registered
on ``axi_aclk``. A clock marked fall counts the input delay from its falling
edge, since the tester drives TMS and TDI after the falling edge of ``tck``
and the chain inputs after that of ``clk``. The scan budgets are 4,000 ps in shift, so the
chain inputs have 1 ns inside the block, ``scan_en_i`` 6 ns, and TMS and TDI
2 ns. ``tap_tdo_o`` changes on the falling edge of ``tck``.


Resets
======

===============  ==================================================================
reset            requirement
===============  ==================================================================
``rst_n``        asynchronous assertion, held low for at least 4 ``clk`` cycles
                 with ``clk`` running, so that the slices see it
``axi_aresetn``  asynchronous assertion, held low for at least 4 ``axi_aclk``
                 cycles with ``axi_aclk`` running
``tap_trst_n``   asynchronous, any pulse width, released with ``tap_tms_i``
                 high, or five ``tck`` cycles with ``tap_tms_i`` high
===============  ==================================================================

At power-up all three resets are asserted while the supply and the clocks
come up. ``rst_n`` and ``axi_aresetn`` are released synchronously inside the
block, and ``tap_trst_n`` rises with ``tap_tms_i`` high, so the chip may
release the three in any order. The TAP's release is not synchronized. A
release near a rising edge of ``tck`` with TMS 0 can leave the controller's
state bits apart, while with TMS 1, as IEEE 1149.1 asks, every state bit
stays in Test-Logic-Reset. The AXI-side registers are usable once
``axi_aresetn`` is released, and the core registers once ``BRIDGE_STATUS``
bit 0 reads 0. An access to a core register before that waits and is not
refused.

``scan_mode`` is a register in the TAP, so in mission mode the TAP must stay
in Test-Logic-Reset or must not load the SCAN instruction. Holding
``tap_trst_n`` low outside test is the simplest way to ensure this.


Supply
======

The supply nets are ``VDD`` and ``VSS``. The top is fed from bumps at a pitch
of 50 um, in three rows at y = 25, 75 and 125 um and six columns from about
x = 24 um to 273 um, VDD and VSS alternating. Each rail has 9 bumps, and its
nearest bumps are 70.7 um apart. Sign-off feeds each bump as four points
along every M9 strap under its 16 um pad, 92 points on VDD and 88 on VSS, as
the top's configuration gives them (``make power-sources``).

The specification allows 3% of static drop per rail at 1.25 times the worse
of the two loads (full-rate compare and BIST on all macros), which is 2.4% at
1.0 times. The top's mesh takes 2.0% of it and each slice 0.4%. Sign-off read
0.806% in the top and 0.351% in the slice in release 1.2 (run 022), against
0.637% and 0.266% in release 1.0 (run 017). The slice's worst point in
1.2 is the supply pin of the register-file banks' clock buffer
``macro_clock_buffer_0``, at the west end of a row segment where its rails
are fed from one side only; the mean drop is as in 1.1. Release 1.3 feeds
both rails of that buffer from the west as well, and its sign-off holds the
slice's drop to at most 0.30%. The drop is
counted from the bumps, so the package and the chip's supply must hold every
bump at the nominal supply. These figures rest on abstract SRAM models, with
25 mW for the twelve macros, and are estimates.


Scan and TAP
============

The block has 32 scan chains. Chain i runs from ``scan_in_i[i]`` through a
segment of the top's flops and a lockup latch into segment i mod 8 of slice
i/8, whose scan output drives ``scan_out_o[i]``. A lockup latch stands at
every passage into a slice and where a top segment passes from ``axi_clk``
to ``clk`` flops. In release 1.2 the spare flops of both levels are on the
chains (`Spare cells`_), and release 1.3 keeps the chains of 1.2 (``make
r13-chains`` at commit 3aa713d requires the chain reports of both releases
to be equal). The 2.0 chains are those of the run 028 databases (``make
chains``). Lengths are counted in flops.

=======  ============  ==============  ============  ==============
release  top segment   slice segment   chain         lockup latches
=======  ============  ==============  ============  ==============
2.0      110 or 111    371 or 372      482 or 483    33
1.2      110 or 111    371 or 372      481 to 483    33
1.1      108 or 109    368 or 369      476 to 478    33
1.0      108 or 109    364             472 or 473    33
=======  ============  ==============  ============  ==============

Every scan flop shifts through its inverting ``QN``, so a chain of odd length
returns its input inverted. The chain report (`Scan Chains <chains.html>`__)
gives every chain and latch, and the hand-off views list each chain's cells
in shift order.

Scan mode is set through the TAP (SCAN instruction), and ``scan_en_i`` is a
port that selects shift while it is high. ``scan_out_o`` is low while
``scan_en_i`` is low. Both clocks run the shift clock in shift. The entry
procedure is given in `Register Access and TAP <access.html>`__, section
Procedures.

``scan_en_i`` is timed as data in shift, from the rising edge of ``clk`` with
its 40% budget, at both corners. After the last shift pulse it must have
settled at the pin 1.39 ns before the first capture pulse reaches the
registers, a figure that includes the 33 ps of uncertainty (2.0 base, run 028,
slow corner, ``make test-inputs``). A tester that changes it within its
4 ns budget after the last shift pulse therefore needs 5.4 ns from that pulse
to the first capture pulse, which one shift period covers.

=========  =============================================================================
mode       entry
=========  =============================================================================
shift      SCAN instruction (1001) with 1 in its data register, ``scan_en_i`` high,
           ``clk`` and ``axi_aclk`` pulsed with the shift clock
capture    as shift, with ``scan_en_i`` low and the at-speed clocks of the functional
           mode
bist       MBIST instruction (1000), 1 in bit 0 of its data register
func       TAP reset, or 0 in the SCAN data register
=========  =============================================================================

In the chip's JTAG chain the block's TAP has a 4-bit instruction register,
which captures 0001, and a 1-bit bypass register, which every unlisted code
selects. Its IDCODE is 0x57E51001 in release 2.0, version 5 with part
number 0x7E51. Release 1.3 gives 0x47E51001 (version 4), release 1.2 gives 0x37E51001 (version 3), release 1.1
0x27E51001 (version 2) and release 1.0 0x17E51001 (version 1). The manufacturer field reads 0x000 in the block and is set at
chip integration by a metal-only change to the signed-off top, as given in
`Revision cells`_. ``tap_tdo_oe_o`` is high
only in Shift-IR and Shift-DR, so the block can share a TDO line or sit in a
daisy chain of TAPs. The TAP has no boundary-scan register. The BIST result is
read through the MBIST data register, and the test takes less than 5,000
``clk`` cycles.


Hand-off views
==============

``make views`` writes the views of both levels into ``build/views/tseq_slice``
and ``build/views/tseq_top``, from the routed databases and the stitched
databases (``8_chains``) of each level. The top's views read the slice's
views from there and treat the slices as macros. A view is written again
only when the content of one of its inputs has changed, and the whole set
took about 2 minutes 5 seconds on 4 threads (run 022). Stamps, logs and
the reports of the checks below go to ``build/views/logs``.

Each Liberty model is written in a session with one corner's libraries alone
and from the constraints without driving cells. With several corners loaded,
every model would take the slow clock-to-output, and a driving cell would be
counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 22 26

   * - file
     - level
     - corner or mode
     - made by
     - left out
   * - ``<level>.gds``
     - both
     - none
     - ``make gds-slice``, ``make gds-top`` (``flow/stream.py``), copied
     - the SRAMs, whose cells are empty, since their abstracts have no
       layout (the top's GDS holds the slices')
   * - ``<level>.lef``
     - both
     - none
     - ``flow/views.tcl``, in the slow session
     - everything inside the die, which is blocked on every layer in use,
       and antenna data, which the platform has none of
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - both
     - SS, TT, FF
     - ``flow/views.tcl``, one session each, func mode with the test
       controls free, no driving cells, extracted wires and the clock tree's
       latency
     - * timing inside the block beyond its port arcs
       * power
       * exact delays through the SRAMs at SS and FF, whose Liberty is
         typical only and is derated by 10%
       * any load or input slew beyond the tables (about 320 ps)
       * at the top, the hold of ``rst_n`` and the setup of ``scan_en_i``,
         which its constraints time in shift alone
   * - ``<level>.v``
     - both
     - none
     - ``flow/views_parasitics.tcl``, from the routed database
     - supply connections (the fill and tap cells are kept)
   * - ``<level>_rcmax.spef``, ``_rcmin.spef``
     - both
     - max RC (SS), min RC (FF)
     - ``flow/views_parasitics.tcl``, with the platform's rules and via
       resistances
     - the nets inside the slices, which the slice's own SPEF covers (both
       files are the same, because the rules hold one model)
   * - ``<level>_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - both
     - func, shift, capture, bist
     - ``flow/views_sdc.tcl``, written by the timer after reading the
       project's constraints in that mode
     - the sign-off procedures that the project's constraints call, whose
       results stand in the file as ``-reference_pin`` on the register
       nearest the mean clock arrival at both corners
   * - ``scan_chains/chain_<n>.txt``, ``chains.tsv``
     - both
     - none
     - ``flow/views_chains.tcl``, from ``8_chains``
     - the flops kept off the chains, which the chain report lists
   * - ``spares.tsv``
     - both
     - none
     - ``flow/views_spares.tcl``, from ``13_final``
     - at the top, the spares of the slices, which the slice's list gives

Each constraints file is read back alone in a second session, and every
endpoint's slack at the slow and the fast corner must be the same as with
the project's constraints, or the file is removed. The chain lists take the
order and polarity of each element from the stitched database and its cell
from the final netlist, in which every element must stand with the same
function. ``make test-views`` shows both checks failing, on constraints
without the scan enable's case analysis and on a netlist without one scan
flop. A timer without ``-reference_pin`` must replace it by ``-clock`` and
the mean insertion delay given in Clocks. The reference register is chosen
at both corners together, while sign-off chooses it at each corner alone,
with its own extraction. The top's worst setup in func mode reads 35.7 ps
with these files and 35.3 ps in sign-off (run 022). The session that writes
the func constraints also gives the slack between each pair of clocks at
both corners (``sdc_func.log``), and its figures for ``clk`` and ``axi_clk``
equal those of ``make axi-skew``.

Each chain list gives, one line an element in shift order, the kind
(``scan_in``, ``flop``, ``lockup``, ``scan_out``), the bit (flops counted from
the scan input), the instance, the cell, the clock and the polarity
(``inverting`` for a flop's ``QN``, ``non-inverting`` for a latch's ``Q``).
The top's lists hold the slice segments' cells under ``u_slice<k>/``.
Instance names are those of the timing reports and are escaped identifiers in
the netlist.

For flat timing of the chip, read both netlists and link ``tseq_top``, then
read the top's SPEF and each slice's with ``-path u_slice<k>``, the max-RC
files at SS and the min-RC files at FF, and the top's constraints of the
mode.


Revision cells
==============

``ID`` bits 15:0 and IDCODE bits 31:28 and 11:1 are revision bits. Each is a
net of its own, driven by a tie cell of the bit's value (``TIEHIx1`` or
``TIELOx1``), and a tie cell of the other value stands beside it with its
output open. Both are dont_touch. The instances are listed in *Register
Access and TAP*, section Revision bits, and the top's spare list gives each
with its bit, its place and its value (`Spare cells`_).

The manufacturer field (IDCODE bits 11:1) reads 0x000 in the block, so each
of its bits is driven by its ``u_tie_low``. The chip's manufacturer code is
set by a metal-only change to the signed-off 1.2 top, and the top is not
synthesized or laid out again.

1. Take a copy of the signed-off final database of the top (``13_final``).
2. For each bit b that must read 1, move the load pins of the bit's net from
   the output of ``u_tap.g_rev_idcode_manufacturer[b].u_revision.u_tie_low``
   to the output of its partner
   ``u_tap.g_rev_idcode_manufacturer[b].u_revision.u_tie_high``. The low
   tie is left with its output open. Bits that read 0 are not touched.
3. Add, move and remove no cell. Route again only the nets of the moved
   bits.
4. Set the same code in ``IDCODE_MANUFACTURER`` of the common package,
   which equivalence and the spare check read, and of the testbench
   (``tb/tseq_tb.sv``). The flow must not be run on the changed package,
   because it would synthesize the top again.
5. Sign off the changed top with a ``[frozen]`` table against the signed-off
   1.2 top that keeps ``base_layers``, ``ports``, ``pins`` and ``outline``.
   ``base_layers`` requires the same cells in the same places, fill included,
   so it holds only for a change in the metal layers. Run the ``spares``
   check on the changed database as well (*Target Checks*, section Spares),
   which reads the field back from the revision cells.

The GDS handed off with release 1.2 then holds the base layers of the chip's
block, and the spare list stays true for it. Only the rows of the moved bits
change, each low tie becoming ``revision_spare`` and its partner
``revision``.

For release 1.3 the same steps are taken on the final 1.3 top
(``build/r13/tseq_top/13_final.odb``), with the ``[frozen]`` table against
that database. Its base layers are those of 1.2, so the chip's block keeps
them. Release 1.3 itself moved ``ID`` bit 0 and IDCODE bits 28 to 30
(*Register Access and TAP*, section Revision bits), and the manufacturer
field still reads 0x000.


Spare cells
===========

Both levels carry spare cells for changes in the metal layers alone. They
stand in clusters over the standard-cell area, so that every standard cell
lies within 20 um (Manhattan) of a full cluster, and at the top the clusters
also cover the south band under the slices. Every cluster holds the level's
mix of gates, scan flops and one tie cell, as given in *Physical Design*,
section Spare cells. The gates have their inputs tied to the cluster's tie
cell and their outputs open, and are dont_touch. The spare flops have D
tied, are clocked by the level's ungated core clock and are on the scan
chains. At the top the clusters by the AXI bridge also hold a flop on
``axi_clk``. No spare is clocked by ``tck``.

``make views`` writes the spare list of each level to
``build/views/<level>/spares.tsv``, one line a cell, with the revision cells
at the end of the top's list.

=================  ===========================================================================
column             content
=================  ===========================================================================
``instance``       ``spare_c<NN>_<kind>_<k>`` (for example ``spare_c07_nand2_0``,
                   ``spare_c07_dff_1``, ``spare_c07_tie_0``), or a revision cell's name
``cell``           the cell
``kind``           ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``,
                   ``xnor2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``dff`` or ``tie``,
                   and for revision cells ``revision`` (drives its bit) or
                   ``revision_spare`` (output open)
``cluster``        ``c<NN>``, or ``-`` for a revision cell
``x_um``           the cell's origin as placed, in um
``y_um``
``orientation``    the cell's orientation
``clock``          the clock of a spare flop
``bit``            the revision bit, ``ID[n]`` or ``IDCODE[n]``
``value``          the output of a tie cell, 0 or 1
``use``            release 1.3 only: the function that the change gave a spare, and for a
                   moved revision bit its value now and before, or ``-``
=================  ===========================================================================

Tie cells alternate low and high from cluster to cluster, so a cluster's
spare inputs rest at the value its tie gives. At the top the slices' spares
stand inside ``u_slice<k>/`` under the names of the slice's list. The slice
is one hardened block placed four times, so a change in the slice's metal
layers applies to all four slices.

A metal-only change uses the spares as follows.

1. Find the cluster nearest to the logic to be changed from the locations in
   the level's list, and the cells of the kinds needed by their names.
2. For a gate, move the inputs that the new function needs from the
   cluster's tie net (``spare_c<NN>_tie_net``) to the logic's nets, and
   connect the open output to its loads. Inputs that the function does not
   need stay tied. The gate is dont_touch, so the change must release it
   before the edit.
3. For a flop, move D from the tie net to the new logic and add the loads to
   its ``QN`` output, which is inverting like that of every scan flop and
   already drives the next element of its chain. The flop is already a sink
   of the clock tree and on a scan chain, so neither the tree nor the chains
   change.
4. Add, move and remove no cell, and route again only the touched nets. The
   ``[frozen]`` table of the change keeps ``base_layers``, ``ports``,
   ``pins`` and ``outline`` against the signed-off database, as for the
   revision cells.

The top's 33 spare flops in the channels, columns and south band are
clocked through a buffer of their own (``spare_clock_buffer_<flop>``),
hung on the tree after it was built. At the slow corner the top's spare
flops stand from 16 ps before to 38 ps after the mean arrival of its
registers, 347.5 ps (run 022), so a change that puts one on a timed path
must time it with its own arrival.

.. image:: images/tseq_top_spares.png
   :width: 640
   :alt: routed tseq_top with its 79 spare clusters marked in red


Release 1.3
===========

Release 1.3 changes the function of the signed-off 1.2 block in the metal
layers alone, with the spare cells and revision cells that 1.2 placed. Every
cell of both levels, fill and tap cells included, stands where it stands in
1.2 with the same master and orientation, and the clock tree, the outline
and every pin are those of 1.2. The base layers of the chip's block are
therefore those of release 1.2, and only the wiring and vias above the cells
differ. Ports, port budgets, clocks, resets and the power pins do not
change, so the hook-up of release 1.2 holds as given above.

=====================================  ==========================================================
item                                   release 1.3
=====================================  ==========================================================
slice ``ARM``                          also clears the underrun and lock-lost flags, so a
                                       pattern armed without a W1C write raises the slice-error
                                       interrupt again
``IRQ_STATUS`` and ``IRQ_ENABLE``      BIST finished, so ``axi_irq_o`` can also rise at the end
bit 4                                  of a memory test
``ID``                                 0x7E510103 (1.2: 0x7E510102)
IDCODE                                 0x47E51001, version 4 (1.2: 0x37E51001, version 3),
                                       manufacturer field still 0x000
slice supply                           both rails of ``macro_clock_buffer_0`` fed from the west
                                       as well, by vias and an M5 segment to the M6 straps
=====================================  ==========================================================

The registers are specified in *Interface Specification*. The chip's
software must write every reserved bit as 0. A driver of release 1.2 that
writes ones to ``IRQ_ENABLE`` enables the BIST-finished interrupt, which
then raises ``axi_irq_o`` at the end of each memory test. The chip's JTAG
identification must expect version 4.

Views
-----

``make views`` writes the views of 1.3 into ``build/r13/views/tseq_slice``
and ``build/r13/views/tseq_top``, beside those of 1.2, from the final 1.3
databases and with the files and checks given in `Hand-off views`_. The
top's views read the 1.3 slice's. Each level's spare list keeps the rows of
1.2, since no cell was added, and marks every spare that 1.3 took into use
with the function that it now implements, and every moved revision bit with
its value now and before (column ``use`` in `Spare cells`_). A used spare
keeps its name, place, chain position and clock, and the revision bits
moved by 1.3 change their ``revision`` and ``revision_spare`` rows as
described in `Revision cells`_.

What remains for the next change
--------------------------------

A spare taken into use by 1.3 is no longer free, and a cluster that gave a
cell no longer holds the full mix. The table gives the free spares of each
kind left at each level after 1.3, as the 1.3 spare check counts them (run
025). Every cluster keeps its tie cell. A change to the slice applies to all four
slices, so each spare of the slice list stands four times in the block. The
1.3 spare check also reports, for each kind, the cell farthest from a free
spare of that kind, which bounds the wire that the next change may need.

==========================  ================  ================
kind                        ``tseq_slice``    ``tseq_top``
==========================  ================  ================
``inv``                     26                79
``buf``                     26                79
``nand2``                   26                77
``nor2``                    26                75
``and2``                    24                78
``or2``                     25                74
``xor2``                    13                40
``xnor2``                   13                39
``aoi21``                   13                39
``oai21``                   13                39
``aoi22``                   13                40
``oai22``                   13                38
``dff`` on ``clk``          26                77
``dff`` on ``axi_clk``      none              1
==========================  ================  ================


Release 2.0
===========

Release 2.0 is the block at 1.0 GHz, with the function and registers of
release 1.3. Its base is laid out again in all layers from the mainline RTL,
inside the outline and with the pins and pin order of release 1.1, so the
chip's hook-up stays as given above. Only the items below change.

=============================  ==============================================================
item                           release 2.0
=============================  ==============================================================
``clk`` in func, capture and   1.000 ns (1.3: 1.111 ns)
bist
``axi_aclk``                   2.000 ns, ``clk`` divided by two with rising edges aligned
                               (1.3: 2.222 ns)
port budgets outside           unchanged in ns: pin electronics 720 ps, vector stream 500 ps,
                               AXI4-Lite 1,000 ps, JTAG and scan 40% of their period
``rst_n``                      1,000 ps to the synchronizer, the ``tck``-``clk`` bounds alike
test inputs                    TMS, TDI and ``scan_in_i`` timed from the falling edge, and
                               ``scan_en_i`` timed in shift (the 1.3 constraints timed the
                               first three from the rising edge and held ``scan_en_i`` in
                               every mode)
pe outputs                     driven within 247 ps of the edge (1,000 - 720 - 33 ps)
slice north ports, inside the  500 ps for the top's side and 400 ps for the slice's; the top's
top                            side reads at most 450.9 ps on the 2.0 base (run 028)
``ID``                         0x7E510200, major revision 2, minor revision 0
IDCODE                         0x57E51001, version 5, manufacturer field still 0x000
=============================  ==============================================================

The chip's JTAG identification must expect version 5. On the 2.0 base
(run 028) both levels give SIGNOFF PASS at 1.000 ns with the 720 ps
pin-electronics budget, and the top's ``clk`` skew reads 35.4 ps at the slow
corner and 22.9 ps at the fast one. Release 2.0 has not been released, and
its hand-off views have been built only in development. The other figures
of these notes (spares, skew bounds of ``axi_aclk``, views) are those of
releases 1.2 and 1.3 until then.
