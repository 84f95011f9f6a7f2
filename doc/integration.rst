=================
Integration Notes
=================

Vanern-TSEQ is delivered as one hardened block, ``tseq_top``, that contains
four placements of the hardened slice ``tseq_slice``. It is placed beside the
pin electronics, with the pin-electronics interface on its south edge, the
vector stream, AXI4-Lite, clocks and resets on its north edge, and JTAG and
scan on its west edge. Ports and registers are specified in `Interface
Specification <interface.html>`__.

Figures from the hand-off views come from ``make views`` in the release 1.0
build (run 017, commit 7483173). The others name their own source.

These notes describe release 1.1, which is made by ECO on the 1.0 layouts
(*Vanern-TSEQ Specification*, section Release 1.1). It keeps the outlines,
pins and constraints of 1.0, and its views are written by ``make eco-views``
into ``build/eco/views``. A figure below that names no release is that of
release 1.0.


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
both with their rising edges aligned at the block's pins. The hold slack of
the paths between the two domains bounds the skew that the chip may leave
there, as below (``make views``, the top's func-mode constraints). The fast
corner binds.

=================================================  ========  ========
``axi_aclk`` at the pins, against ``clk``          slow      fast
=================================================  ========  ========
latest, by the hold of ``clk`` to ``axi_clk``      71.9 ps   36.3 ps
earliest, by the hold of ``axi_clk`` to ``clk``    150.2 ps  57.8 ps
=================================================  ========  ========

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
top's clock report (``make clocks``, run 017, commit 7483173).

============  =====================  =====================
clock         mean insertion, slow   mean insertion, fast
============  =====================  =====================
``clk``       334.5 ps               179.9 ps
``axi_clk``   344.9 ps               178.5 ps
``tck``       188.1 ps               110.5 ps
============  =====================  =====================


Port budgets
============

A maximum input delay is the time after the clock edge by which the chip's
signal must have arrived at the pin, and a minimum of 0 means it must not
change before the edge. A maximum output delay is the time that the chip
needs after the pin, so the block drives the output within the period less
that budget and the 33 ps of uncertainty. Every input is timed as driven by
``BUFx4_ASAP7_75t_R`` and every output with a load of 4 fF.

==========================  ============  =================  =================
ports                       clock         input, max / min   output, max / min
==========================  ============  =================  =================
``pe<k>_*``                 ``clk``       720 / 0 ps         720 / 0 ps
``vs_*``                    ``clk``       500 / 0 ps         500 / 0 ps
``axi_*``, ``axi_aresetn``  ``axi_aclk``  1,000 / 0 ps       1,000 / 0 ps
``tap_*``, ``tap_trst_n``   ``tck``       8,000 / 0 ps       8,000 / 0 ps
``scan_*``                  ``clk``       40% of the         40% of the
                                          period / 0         period / 0
``rst_n``                   none          1,111 ps to the    none
                                          synchronizer
==========================  ============  =================  =================

The pe outputs are driven within 358 ps of the edge (1,111 - 720 - 33 ps),
and the block places its pe port flops beside the pins with no logic between.
The vector source must offer a word in every cycle to reach the throughput of
one vector per DUT cycle. ``axi_irq_o`` is an active-high level, registered
on ``axi_aclk``. The scan budgets are 4,000 ps in shift. ``tap_tdo_o``
changes on the falling edge of ``tck``.


Resets
======

===============  ==================================================================
reset            requirement
===============  ==================================================================
``rst_n``        asynchronous assertion, held low for at least 4 ``clk`` cycles
                 with ``clk`` running, so that the slices see it
``axi_aresetn``  asynchronous assertion, held low for at least 4 ``axi_aclk``
                 cycles with ``axi_aclk`` running
``tap_trst_n``   asynchronous, any pulse width, or five ``tck`` cycles
                 with ``tap_tms_i`` high
===============  ==================================================================

At power-up all three resets are asserted while the supply and the clocks
come up. Each reset is released synchronously inside the block, so the chip
may then release them in any order. The AXI-side registers are usable once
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
0.637% in the top and 0.266% in the slice (run 017). The drop is
counted from the bumps, so the package and the chip's supply must hold every
bump at the nominal supply. These figures rest on abstract SRAM models, with
25 mW for the twelve macros, and are estimates.


Scan and TAP
============

The block has 32 scan chains. Chain i runs from ``scan_in_i[i]`` through a
segment of 108 or 109 of the top's flops and a lockup latch into segment
i mod 8 of slice i/8, whose scan output drives ``scan_out_o[i]``. In
release 1.1 each slice segment holds 368 or 369 flops, four or five of them
new flops of the lock statistics, and chains are 476 to 478 flops long. In
release 1.0 each slice segment holds 364 flops and chains are 472 or 473
flops long. Both releases have 33 lockup latches, one at every passage
into a slice and one where chain 7 passes from ``axi_clk`` to ``clk`` flops.
Every scan flop shifts through its inverting ``QN``, so a chain of odd length
returns its input inverted. The chain report (`Scan Chains <chains.html>`__)
gives every chain and latch of release 1.0, and ``make eco-chains`` reports
those of release 1.1.

Scan mode is set through the TAP (SCAN instruction), and ``scan_en_i`` is a
port that selects shift while it is high. ``scan_out_o`` is low while
``scan_en_i`` is low. Both clocks run the shift clock in shift. The entry
procedure is given in `Register Access and TAP <access.html>`__, section
Procedures.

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
selects. Its IDCODE is 0x27E51001, version 2 with part number 0x7E51, and
release 1.0 gives 0x17E51001, version 1. The manufacturer field reads 0x000
in the block in both releases. It is set in the common package at chip
integration, which requires a rebuild of the top. ``tap_tdo_oe_o`` is high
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
took about 2 minutes 8 seconds on 4 threads (run 017). Stamps, logs and the reports of the
checks below go to ``build/views/logs``.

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
         which its constraints do not time in func mode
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
with its own extraction. The top's worst setup in func mode reads 33.5 ps
with these files and 36.8 ps in sign-off (run 017).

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
