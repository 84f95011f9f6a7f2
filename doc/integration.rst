=================
Integration Notes
=================

Vanern-TSEQ is delivered as one hardened block, ``tseq_top``, that contains
four placements of the hardened slice ``tseq_slice``. It is placed beside the
pin electronics, with the pin-electronics interface on its south edge, the
vector stream, AXI4-Lite, clocks and resets on its north edge, and JTAG and
scan on its west edge. Ports and registers are specified in `Interface
Specification <interface.html>`__.


Clocks
======

===============  ===============================  ===============  ============================
port             func and capture                 scan shift       source
===============  ===============================  ===============  ============================
``clk``          900 MHz                          100 MHz          chip clock generator
``axi_aclk``     450 MHz, ``clk``/2, rising       100 MHz, the     chip clock generator
                 edges aligned with ``clk``       shift clock
``tck``          50 MHz at most, asynchronous     as in func       JTAG
===============  ===============================  ===============  ============================

``clk`` and ``axi_aclk`` are timed as one domain, and no synchronizer stands
between them. The chip's clock generator must therefore deliver them with
their rising edges aligned at the block's pins. The block's constraints define
``axi_clk`` as a clock generated from ``clk`` by division by two.

In scan shift the generator must pass the shift clock to ``axi_aclk``
undivided and in phase with ``clk``. If ``axi_aclk`` were divided in shift, the
AXI-side flops would shift once for every two pulses and corrupt every chain
that holds them. In capture, both clocks run at their functional frequencies.
Every clock is specified with 33 ps of setup and 8 ps of hold uncertainty.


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

Each reset is released synchronously inside the block, so the chip may
release them in any order. At power-up, all three are asserted while the
clocks start. The AXI-side registers are usable once ``axi_aresetn`` is
released. The core registers are usable once ``BRIDGE_STATUS`` bit 0 reads 0.
An access to a core register before that waits and is not refused.

``scan_mode`` is a register in the TAP, so in mission mode the TAP must stay
in Test-Logic-Reset or must not load the SCAN instruction. Holding
``tap_trst_n`` low outside test is the simplest way to ensure this.


Pin electronics
===============

Each slice owns 169 pins on the block's south edge, directly under the slice
(128 data samples, 8 DUT clock samples, 32 fail bits and the lock bit). The
pins of a slice are on M5 at a pitch of 0.288 um and span 48.4 um. Each data
pin's eight samples stand side by side with its two fail bits, and the DUT
clock samples with the lock bit in the middle of the group. The LEF gives the
exact positions.

Both directions are timed against ``clk`` at the block's clock pin, with
720 ps outside the block on inputs and outputs. An input must arrive no later
than 720 ps after the clock edge and must not change before the edge. The
block drives each output no later than 358 ps after the edge
(1,111 - 720 - 33 ps), which leaves the neighbor 720 ps to its capture flop.
The block places its port flops beside the pins and adds no logic between the
pins and those flops.

Sample s of pin p is bit 8p+s of ``pe<k>_data_i``, with sample 0 the
earliest. The eight samples are 138.9 ps apart and together cover one core
period. Fail bit 2p+s of ``pe<k>_fail_o`` is pin p, strobe s.


Vector stream and AXI4-Lite
===========================

The vector stream has 500 ps outside the block in both directions, on
``clk``. A word is transferred in each cycle with ``vs_valid_i`` and
``vs_ready_o`` high. The source must offer a word in every cycle to reach the
throughput of one vector per DUT cycle. A DUT clock faster than ``clk`` drains
the slices' buffers at the difference of the two rates, which limits the
pattern length at that offset (see `Vanern-TSEQ Specification
<plan.html>`__).

AXI4-Lite has 1,000 ps outside the block in both directions, on
``axi_aclk``. The slave has no ``AxPROT`` inputs, handles one access at a
time and accepts only full 32-bit writes. ``axi_irq_o`` is an active-high
level interrupt, registered on ``axi_aclk``.


JTAG and scan
=============

The TAP pins are on the west edge with 40% of the ``tck`` period outside the
block. ``tap_tdo_o`` changes on the falling edge of ``tck``, and
``tap_tdo_oe_o`` is high only in Shift-IR and Shift-DR, so the block can share
a TDO line or sit in a chain of TAPs. The IDCODE manufacturer field is 0x000
in this release. It is set in the common package at chip integration, which
requires a rebuild of the top.

The scan ports are on the west edge with 40% of the 10 ns shift period
outside the block. Chain i runs from ``scan_in_i[i]`` to ``scan_out_o[i]``
through one top segment and one slice segment. The chain report lists every
chain's length and lockup latches.

=========  =============================================================================
mode       entry
=========  =============================================================================
shift      load the SCAN instruction (1001), shift a 1 into its data register and pass
           Update-DR, then hold ``scan_en_i`` high and pulse ``clk`` and ``axi_aclk``
           with the shift clock
capture    as shift, with ``scan_en_i`` low and the at-speed clocks of the functional
           mode
bist       load the MBIST instruction (1000), shift a 1 into bit 0 of its data
           register and pass Update-DR
func       TAP reset, or a 0 shifted into the SCAN data register
=========  =============================================================================

The BIST result is read by Capture-DR of the MBIST data register: bit 24 is
high while the test runs, bits 23:12 and 11:0 give done and fail per macro,
and bit 26 is high when every macro has passed. A start is refused and
flagged in bit 25 while a pattern or any of its data is still in the block.
The test takes less than 5,000 ``clk`` cycles.


Power
=====

The block's supply nets are ``VDD`` and ``VSS``. Bumps are placed over the
whole block at a 50 um pitch, VDD and VSS alternating, and connect to the
block's M9 straps. M8 and M9 form the block's power mesh and are not used for
signals. The static IR drop is specified as 2.0% in the top and 0.4% in each
slice at 1.0 times the worse of the two loads (full-rate compare and BIST on
all macros), which is the specification's 3% at 1.25 times that load. These
figures rest on abstract SRAM models and are estimates. The SRAM power used
for them is 25 mW for the twelve macros.


Hand-off views
==============

=======  ============================================  ==================
view     content                                       state
=======  ============================================  ==================
GDS      slice and top layout, merged with the cells   not yet delivered
LEF      abstract of the slice and of the top          not yet delivered
Liberty  timing model of the slice and of the top at   not yet delivered
         the slow and fast corners
netlist  routed Verilog netlist of slice and top       not yet delivered
SPEF     extracted parasitics of slice and top         not yet delivered
SDC      constraints of the top for each mode          not yet delivered
=======  ============================================  ==================

The flow writes the slice's LEF and its slow and fast Liberty models from the
placed slice, for the top's own timing. The top's views and every view from
the routed design are not yet built. The chain definitions and TAP
instructions are given above and in the interface specification. The BIST
result in simulation of the routed netlist and the IR results are not yet
delivered. The views are built by the Makefile from a clean checkout. The physical implementation is described in
`Physical Design <flow.html>`__.
