=======================
Register Access and TAP
=======================

Software reaches the design through an AXI4-Lite slave on ``axi_clk``. The
slave serves its own registers directly and passes every other mapped access
to the core through a register bridge on ``clk``. The bridge drives the top's
core register bus (``creq_*``, ``cresp_*``) and, through a fan-out stage, the
register port of each slice (``cfg_*``). Memory BIST and scan mode are reached
through an IEEE 1149.1 TAP on ``tck``. The address map, the registers and the
response to each kind of access are given in the
`Interface Specification <interface.html>`__.

==========================  ============  ================================================
module                      clock         function
==========================  ============  ================================================
``tseq_axi_slave``          both          AXI channels, access selection, responses
``tseq_axi_regs``           ``axi_clk``   ``ID``, ``SCRATCH``, ``IRQ_ENABLE``,
                                          ``BRIDGE_STATUS``, ``axi_irq_o``
``tseq_reg_bridge``         ``clk``       core side of a bridged access
``tseq_cfg_fanout``         ``clk``       slice requests and answer selection
``tseq_tap``                ``tck``       instruction and data registers, TDO
``tseq_tap_fsm``            ``tck``       TAP controller
``tseq_tap_command``        both          MBIST start and clear handshake to ``clk``
``tseq_revision_cell``      none          one revision bit of ``ID`` or the IDCODE
==========================  ============  ================================================


AXI4-Lite slave
===============

Ports
-----

The AXI ports carry the names of the top's ports (*Interface Specification*,
section Ports of tseq_top) and are not repeated here.

=================  ===  =====  ===========  ===================================================
port               dir  width  clock        function
=================  ===  =====  ===========  ===================================================
``axi_clk``        in   1                   the ``axi_aclk`` port
``axi_rst_n``      in   1      ``axi_clk``  ``axi_aresetn`` after its reset synchronizer
``clk``            in   1                   core clock
``core_rst_n``     in   1      ``clk``      core reset after its reset synchronizer
``irq_status_i``   in   5      ``clk``      ``IRQ_STATUS`` of the core registers (4 bits in
                                               release 1.2)
``creq_valid_o``   out  1      ``clk``      one-cycle request for 0x0100 to 0x0FFF
``creq_write_o``   out  1      ``clk``      the request is a write
``creq_addr_o``    out  14     ``clk``      byte address bits 15:2
``creq_wdata_o``   out  32     ``clk``      write data
``cresp_valid_i``  in   1      ``clk``      one-cycle answer, any number of cycles after the request
``cresp_rdata_i``  in   32     ``clk``      read data, valid with ``cresp_valid_i``
``cresp_err_i``    in   1      ``clk``      answer with SLVERR, valid with ``cresp_valid_i``
``cfg_valid_o``    out  4      ``clk``      one-cycle request to slice k
``cfg_write_o``    out  1      ``clk``      the request is a write
``cfg_addr_o``     out  6      ``clk``      word address in the slice window (byte address bits 7:2)
``cfg_wdata_o``    out  32     ``clk``      write data
``cfg_ack_i``      in   4      ``clk``      one-cycle answer of slice k
``cfg_rdata_i``    in   128    ``clk``      read data of slice k at bits 32k+31 to 32k
=================  ===  =====  ===========  ===================================================

Every output is driven by a flop. ``cfg_write_o``, ``cfg_addr_o`` and
``cfg_wdata_o`` are the same flops as ``creq_write_o``, ``creq_addr_o`` bits
5:0 and ``creq_wdata_o``. The request fields follow the AXI side while no
access is outstanding and are held from the request until the answer, so they
are meaningful only with ``creq_valid_o`` or ``cfg_valid_o``.

Channels
--------

The slave looks at its inputs on every rising edge of ``axi_clk`` while it is
idle. A read is chosen when ``axi_arvalid_i`` is high and the read can be
accepted. Otherwise a write is chosen when ``axi_awvalid_i`` and
``axi_wvalid_i`` are both high and the write can be accepted. A read that
must wait therefore does not hold back a write behind it. The chosen access
is registered at that edge, and its ready signals (``axi_arready_o``, or
``axi_awready_o`` and ``axi_wready_o`` together) are high for exactly the next
cycle. The handshake takes place at the end of that cycle, because the
protocol keeps the valid signals and the payload stable until it. Address
bits 1:0 are ignored.

An access is accepted only while the bridge has nothing outstanding on the
core side. An access whose address lies in 0x0100 to 0x13FF (a core target)
is also held back while the core is in reset.

A write with ``axi_wstrb_i`` not 0xF is accepted, changes nothing and is
answered with SLVERR, whatever its address. It never reaches the bridge, but
to a core target it is held back like any other access while the core is in
reset, and answered once the core has left reset.
Unmapped addresses are answered by the slave itself with SLVERR and read data
0. Offsets 0x10 to 0xFC of the AXI-side window hold no register and answer
OKAY with read data 0.

Accesses to the AXI-side registers and every access answered by the slave
itself give their response at the handshake edge. A bridged access gives it
at the first rising edge of ``axi_clk`` after the bridge has registered the
answer. The response stays valid until ``axi_rready_i`` or ``axi_bready_i`` is
seen high, and the slave is idle again after that edge.

Latencies
---------

Edges are counted from the rising edge E of ``axi_clk`` at which the slave
first sees the valid signals. Edge E+n is n ``clk`` periods later, and edges
with even n are also ``axi_clk`` edges.

==================================================  ==============================================
event                                               edge
==================================================  ==============================================
ready signals rise                                  E
handshake                                           E+2
``creq_valid_o`` or ``cfg_valid_o`` rises           E+1
answer registered by the bridge (edge A)            any edge after E+1
``axi_rvalid_o`` or ``axi_bvalid_o``, bridged       A+1 or A+2, whichever is an ``axi_clk`` edge
``axi_rvalid_o`` or ``axi_bvalid_o``, not bridged   E+2
slave idle after the response handshake (edge R)    R, next access chosen at R+2
==================================================  ==============================================

A core register answers two cycles after ``creq_valid_o`` (answer registered
at E+4) and a log read three (E+5), so both respond at E+6, three ``axi_clk``
cycles after E. A slice answers 1 to 4 cycles after its request, plus any
register stage that the top adds on the way back.

``axi_irq_o`` is registered on ``axi_clk`` from ``irq_status_i`` and
``IRQ_ENABLE``, so it follows ``IRQ_STATUS`` at the first ``axi_clk`` edge
after the change. The term of bit 4 joins those of bits 3:0 at the D pin of
that register, so the port keeps its register and every term is a path from
``clk`` to ``axi_clk``.

Bridge
------

The bridge is a four-phase handshake between the slave on ``axi_clk`` and
the bridge on ``clk``.

1. At acceptance the slave registers the address, the write data, the
   direction and the target (core bus or slice k), and raises its request.
2. At the next ``clk`` edge the bridge issues the access, sets its
   outstanding flag and keeps its own copy of the target.
3. The answer of that target clears the outstanding flag, registers the read
   data and the error, and sets the done flag.
4. The slave sees done, gives the response and lowers its request, which
   clears done at the next ``clk`` edge.

After lowering the request the slave keeps it low for at least one whole
``axi_clk`` cycle, so the bridge always sees it low at one ``clk`` edge or
more. An assertion in ``tseq_reg_bridge`` checks that a rising request
never finds done still set. The outstanding flag is reset only by the core
reset, and the done flag is cleared only through the request, which the AXI
reset clears. That split gives the behaviour of each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - core reset while an access is outstanding
     - The outstanding flag is cleared and done is set with SLVERR and read data 0, so the slave completes the access with SLVERR.
   * - core reset after the answer, before the slave has taken it
     - The registered answer is replaced by SLVERR and read data 0.
   * - core reset when the request arrives
     - The access is not issued and is answered with SLVERR. This happens only when the reset asserts within one ``axi_clk`` cycle of acceptance.
   * - core in reset at the selection edge
     - Core targets are not accepted. AXI-side registers and accesses answered by the slave are served.
   * - AXI reset while an access is outstanding
     - The access completes in the core (a write takes effect). Its answer finds the request low, clears the outstanding flag and is dropped.
   * - AXI reset while done is set
     - Done is cleared when the request falls.
   * - first cycle after the AXI reset
     - The slave's copy of the outstanding flag resets to 1, so nothing is accepted until the copy has been loaded once and reads 0.
   * - first cycle after the core reset
     - The slave's copy of the core reset is loaded at every ``axi_clk`` edge, so the ready signal of a waiting core access rises at the second ``axi_clk`` edge after the core leaves reset, at the latest.

``BRIDGE_STATUS`` bit 0 is the slave's copy of the core reset. Bit 1 is its
copy of the outstanding flag. Because the slave accepts no access while that
flag is set, a read returns 0 in bit 1.

Paths between axi_clk and clk
-----------------------------

``axi_clk`` is ``clk`` divided by two with aligned rising edges, and the two
are timed as one domain. A path from one to the other has one ``clk`` period
(1.111 ns), and every such path starts and ends at a flop with at most a few
gates between them. No load enable is derived across the clocks. The request
fields, the response fields and the status copies are loaded under enables of
their own clock and are qualified on the far side by the request or the done
flag.

==========================  ==========================  =================================================
from                        to                          signals
==========================  ==========================  =================================================
slave (``axi_clk``)         bridge (``clk``)            request, direction, address, write data, target
bridge (``clk``)            slave (``axi_clk``)         done, read data, error
bridge (``clk``)            ``tseq_axi_regs``           outstanding flag, into its copy
core (``clk``)              ``tseq_axi_regs``           ``core_rst_n`` into its copy,
                                                        ``irq_status_i`` into ``axi_irq_o``
==========================  ==========================  =================================================

A ``clk`` signal read on ``axi_clk`` is seen only at every second ``clk``
edge, so each of them is a level held for at least two ``clk`` cycles. An
``axi_clk`` signal is seen twice on ``clk``, so the bridge acts on the level
of the request and its own state, never on an edge of it. ``irq_status_i``
and ``core_rst_n`` must come from flops in the top.

In scan shift both clocks run at the shift clock, and lockup latches stand
between the flops of the two domains in a chain (see the
`Vanern-TSEQ Specification <plan.html>`__, section Scan).


TAP
===

Ports
-----

=================  ===  =====  ========  ==============================================================
port               dir  width  clock     function
=================  ===  =====  ========  ==============================================================
``tck``            in   1                TAP clock
``tap_trst_n``     in   1      async     TAP reset, active low
``tap_tms_i``      in   1      ``tck``   test mode select
``tap_tdi_i``      in   1      ``tck``   test data in
``tap_tdo_o``      out  1      ``tck``   test data out, from a flop on the falling edge
``tap_tdo_oe_o``   out  1      ``tck``   high in Shift-IR and Shift-DR, from a flop on the falling edge
``clk``            in   1                core clock
``core_rst_n``     in   1      ``clk``   core reset after its reset synchronizer
``bist_start_o``   out  1      ``clk``   one-cycle pulse per MBIST update with bit 0 set
``bist_clear_o``   out  1      ``clk``   one-cycle pulse per MBIST update with bit 1 set
``bist_status_i``  in   27     ``clk``   BIST status, synchronized into ``tck`` inside
``scan_mode_o``    out  1      ``tck``   Q of the flop ``scan_mode_reg``
=================  ===  =====  ========  ==============================================================

Controller
----------

``tseq_tap_fsm`` holds the 16 states of IEEE 1149.1 with the standard's
state codes. ``tap_trst_n`` puts it into Test-Logic-Reset asynchronously, and
five ``tck`` cycles with ``tap_tms_i`` high bring it there from any state.
Every flop of the TAP is reset by ``tap_trst_n`` asynchronously and is kept
off the scan chains, so the TAP works in every mode.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - action
     - edge of ``tck``
   * - state change, Capture-IR, Capture-DR, Shift-IR, Shift-DR
     - rising
   * - instruction load at Update-IR, IDCODE in Test-Logic-Reset
     - falling
   * - ``scan_mode_reg`` load at Update-DR, clear in Test-Logic-Reset
     - falling
   * - MBIST command at Update-DR
     - rising edge that leaves Update-DR
   * - ``tap_tdo_o``, ``tap_tdo_oe_o``
     - falling

Instructions
------------

The TAP has a 4-bit instruction register and four data registers. One 32-bit
shift register serves every data register. A 1-bit register uses only its
bit 0, and TDI enters at bit 31 for IDCODE and MBIST. Every register shifts
out bit 0 first. There is no boundary-scan register, so SAMPLE/PRELOAD and
EXTEST are not provided.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 28 22 14

   * - register
     - code
     - length
     - captured at Capture-DR (Capture-IR)
     - taken at Update-DR (Update-IR)
     - selected by
   * - instruction
     - none
     - 4
     - 0001
     - the instruction, at the falling edge of ``tck``
     - every IR scan
   * - IDCODE
     - 0001
     - 32
     - 0x57E51001 (version 0x5 in bits 31:28, part number 0x7E51 in bits
       27:12, manufacturer 0x000 in bits 11:1, bit 0 set)
     - nothing
     - IDCODE, which ``tap_trst_n`` and Test-Logic-Reset load
   * - MBIST
     - 1000
     - 32
     - BIST status (below)
     - bits 1:0 as a command to the BIST controller
     - MBIST
   * - SCAN
     - 1001
     - 1
     - ``scan_mode_reg``
     - bit 0 into ``scan_mode_reg``, at the falling edge of ``tck``
     - SCAN
   * - BYPASS
     - 1111
     - 1
     - 0
     - nothing
     - BYPASS and every other code (0000, 0010 to 0111, 1010 to 1110)

Release 1.3 captured 0x47E51001 in IDCODE, with version 0x4 in bits 31:28,
release 1.2 0x37E51001, with version 0x3, release 1.1 0x27E51001, with
version 0x2, and release 1.0 0x17E51001, with version 0x1. The part number
and the manufacturer field are the same in all five releases. The manufacturer
field is set at chip integration by a metal-only change (see `Revision
bits`_).

=====  =======  ==================================================
bits   access   MBIST data register
=====  =======  ==================================================
11:0   capture  fail of macro 11 to 0
23:12  capture  done of macro 11 to 0
24     capture  BIST running
25     capture  start refused
26     capture  all passed (every macro done, none failed)
31:27  capture  0
0      update   1 sends a start
1      update   1 sends a clear of the refused flag
=====  =======  ==================================================

=======  ================================  ======================
macro    instance                          cell
=======  ================================  ======================
0, 1     ``u_staging.u_bank_a``, ``_b``    ``fakeram7_64x256``
2, 3     ``u_log.u_bank_a``, ``_b``        ``fakeram_256x64``
4 + 2k   bank 0 of ``u_slice<k>``          ``fakeregfile_128x64``
5 + 2k   bank 1 of ``u_slice<k>``          ``fakeregfile_128x64``
=======  ================================  ======================

The update takes bits 1:0 of the shift register as they stand. A scan that
passes from Capture-DR to Update-DR without 32 shifts therefore sends the
captured fail bits of macros 0 and 1 as a command.

Status crossing
---------------

Each bit of ``bist_status_i`` passes through its own ``tseq_sync`` on ``tck``,
with no reset, and is captured at Capture-DR. The status is quasi-static.
Done, fail, all-passed and running change when a run starts and when it
ends, and refused changes at a start or a clear. A capture
in the few ``tck`` cycles after such a change can hold old and new bits
together (done already set, all passed not yet). Software reads the register
until bit 24 is 0 and then reads it once more. Each bit of ``bist_status_i``
must come straight from a flop on ``clk`` with no logic after it.

Command crossing
----------------

``tseq_tap_command`` carries the MBIST command to ``clk`` in a four-phase
handshake. On ``tck`` a request flop rises together with a 2-bit command
register, which is held until the request falls. The request passes a
``tseq_sync`` into ``clk``. Its rising edge, found against a follower flop,
samples the held command. ``bist_clear_o`` is pulsed in the next cycle and
``bist_start_o`` one cycle after that, so a start sent together with a clear
can be refused again after the clear. The follower flop returns through a
second ``tseq_sync`` as the acknowledge, and the request falls when it sees
it.

=================================================  =============================================
event                                              time
=================================================  =============================================
request flop rises (edge U of ``tck``)             rising edge that leaves Update-DR
``bist_clear_o``                                   third ``clk`` edge after U (one cycle)
``bist_start_o``                                   fourth ``clk`` edge after U (one cycle)
request falls                                      third ``tck`` edge after U
handshake free again                               sixth ``tck`` edge after U
=================================================  =============================================

A synchronizer can take one more cycle to resolve, which delays an event by
one cycle of its clock. A command that arrives while the handshake is busy is
dropped. A full scan between two updates (32 shifts and four more states)
lasts longer than the handshake, so only the short scan described above can
meet this.

The follower flop has no reset and follows the request through a core reset.
A command whose request reaches ``clk`` while the core is in reset is
acknowledged and dropped, and it is not sent again when the core leaves
reset. ``tap_trst_n`` lowers the request and the command at once. A command
already in the synchronizer when that happens may still be sent once or be
dropped, and the handshake recovers by itself.

SCAN register
-------------

``scan_mode_reg`` is loaded from bit 0 of the shift register at Update-DR
under SCAN, holds through every other instruction and is cleared in
Test-Logic-Reset and by ``tap_trst_n``. Its Q is ``scan_mode_o``. The
constraints set the test-mode case analysis on the flop's output pin, with
the value inverted where the netlist takes it from ``QN``.

Procedures
----------

TMS and TDI are sampled at the rising edge of ``tck``, so the tester drives
them at the falling edge. TDO changes at the falling edge and is read at the
next rising edge. Every sequence below starts and ends in Run-Test/Idle, and
each TMS value stands for one ``tck`` cycle.

==============  ==================================================================
sequence        TMS, one value a cycle
==============  ==================================================================
reset           ``tap_trst_n`` low and released with TMS 1, or 1 1 1 1 1, then 0
                into Run-Test/Idle
IR scan         1 1 0 0 to Shift-IR, 4 shifts with TMS 0 0 0 1 and the
                instruction on TDI (bit 0 first), then 1 to Update-IR and 0
DR scan of n    1 0 0 to Shift-DR, n shifts with TMS 1 on the last and the data
bits            on TDI (bit 0 first), then 1 to Update-DR and 0
==============  ==================================================================

The IR scan returns 1, 0, 0, 0 on TDO, the captured 0001. The instruction
stays loaded until the next IR scan or reset, so repeated DR scans of the
same register need no new IR scan.

Scan mode is entered and left as follows.

1. Run ``clk`` and ``axi_aclk`` from the shift clock, in phase, at 100 MHz
   at most.
2. Hold ``rst_n`` and ``axi_aresetn`` low for at least 4 cycles and release
   them. The reset synchronizers are kept off the chains, so they must hold
   the logic out of reset before capture.
3. Reset the TAP by the reset sequence above, which ends in Run-Test/Idle.
4. IR scan 1001 (SCAN).
5. DR scan of 1 bit with TDI 1. ``scan_mode`` is 1 from the falling edge of
   ``tck`` in Update-DR. A second such scan captures it, and bit 0 reads 1.
6. Leave the TAP in Run-Test/Idle. Any state but Test-Logic-Reset keeps
   ``scan_mode``.
7. Raise ``scan_en_i`` and shift. ``scan_in_i`` is applied after the
   falling edge of ``clk``, and 483 shifts load the longest chain
   (`Scan Chains <chains.html>`__).
8. Lower ``scan_en_i`` for capture, with the functional clocks of capture
   mode, and raise it again to unload.
9. Leave scan mode by a DR scan of 1 bit with TDI 0 under SCAN, by a TAP
   reset or by ``tap_trst_n``.

The memory BIST is run and read as follows.

1. Leave the core out of reset (``BRIDGE_STATUS`` bit 0 reads 0), with no
   pattern running, staging and the enabled slices' buffers empty and every
   record read, as the start conditions require (see `Interface Specification
   <interface.html>`__, section Memory BIST).
2. IR scan 1000 (MBIST).
3. DR scan of 32 bits with 0x00000001. The update sends a start, and the
   bits captured in this scan are the status before it.
4. Wait. The test ends within 5,000 ``clk`` cycles of the start.
5. DR scan of 32 bits with 0x00000000, which sends no command, and read the
   captured status. Repeat while bit 24 (running) is 1, then scan once more,
   because a capture just after the end can mix old and new bits.
6. Read the result. Bits 23:12 are all 1 when every macro has finished,
   bits 11:0 give the macros that failed, and bit 26 is 1 when all passed.
   Bit 25 set means the start was refused. In that case a DR scan with
   0x00000002 clears the flag, and the start is repeated once the
   conditions hold.

From release 1.3 on, the end of the test also sets ``IRQ_STATUS`` bit 4, so
software on the AXI side can wait for that interrupt, with ``IRQ_ENABLE`` bit
4 set, instead of polling in step 5, and then read the result in
``BIST_STATUS`` or through the TAP.

The top's testbench runs the BIST procedure (see `Verification
<verification.html>`__), and the scan shift check enters scan mode as above
(see `Target Checks <checks.html>`__).


Revision bits
=============

``ID`` bits 15:0 and IDCODE bits 31:28 and 11:1 are not constants in the
read multiplexer or the capture logic. Each bit comes from an instance of
``tseq_revision_cell``, whose parameter ``VALUE`` is the bit of ``ID_VALUE``
or ``IDCODE_VALUE`` in the common package. The module holds a
``TIEHIx1_ASAP7_75t_R`` (``u_tie_high``) and a ``TIELOx1_ASAP7_75t_R``
(``u_tie_low``) and passes on the output of the one that ``VALUE`` selects.
Each bit is therefore a net of its own from a tie cell, and the tie of the
other value stays in the netlist with its output open. The rest of ``ID``
(the part number) and of the IDCODE (the part number and bit 0) are package
constants in the logic.

.. list-table::
   :header-rows: 1
   :widths: 13 25 37 25

   * - bits
     - generate block
     - instances in the layout
     - moved in release 1.3
   * - ``ID`` 15:0
     - ``g_rev_id[bit]`` in ``tseq_axi_regs``
     - ``u_axi.u_regs.g_rev_id[<bit>].u_revision.u_tie_high`` and
       ``.u_tie_low``
     - bit 0, to ``u_tie_high`` (minor revision 2 to 3)
   * - IDCODE 31:28
     - ``g_rev_idcode_version[bit]`` in ``tseq_tap``
     - ``u_tap.g_rev_idcode_version[<bit>].u_revision.u_tie_high`` and
       ``.u_tie_low``
     - bits 28 and 29, to ``u_tie_low``, and bit 30, to ``u_tie_high``
       (version 3 to 4)
   * - IDCODE 11:1
     - ``g_rev_idcode_manufacturer[bit]`` in ``tseq_tap``
     - ``u_tap.g_rev_idcode_manufacturer[<bit>].u_revision.u_tie_high``
       and ``.u_tie_low``
     - none

Synthesis keeps both tie cells of every bit. The layout holds them through
repair and places the open one beside the one that drives the bit (*Physical
Design*, section Revision cells). A metal-only change sets a bit by moving
the bit's load pins from one tie cell to the other (*Integration Notes*,
section Revision cells). Release 1.3 set its four bits in this way, and the
package of its RTL gives each of them its new value, so the revision cell
of the RTL selects the tie that drives the bit in the layout. Release 2.0 is
a new base whose package gives ``ID`` 15:0 the value 0x0200 and the IDCODE
version 5, and its layout ties each bit to that value.


Verification
============

Two self-checking unit benches are run by ``tests/cases/unit/access/run.sh``
in Verilator, and they also pass in the four-state simulator. Each runs in
well under a second once built. The AXI bench drives the slave with a
behavioural core of fixed or random latency (0 to 12 cycles) and four
behavioural slices that answer in 1 to 4 cycles. It checks that no output is
unknown after reset and that the core never receives a second request while
one is open.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - AXI bench check
     - result
   * - reads and writes of every AXI-side register, reset values
     - pass
   * - write to ``ID`` ignored, empty offset reads 0, address bits 1:0 ignored
     - pass
   * - unmapped read and write, partial strobes (local, core, slice)
     - pass
   * - no bridged request for any SLVERR case
     - pass
   * - ``axi_irq_o`` masked, enabled, disabled
     - pass
   * - core writes and reads at latencies 0 to 5 and random, core error
     - pass
   * - every slice window, first and last word
     - pass
   * - read chosen ahead of a write offered in the same cycle
     - pass
   * - core reset during an outstanding read (SLVERR, data 0)
     - pass
   * - core read held in core reset, a write passes it, the read is served in the first cycle after the core leaves reset
     - pass
   * - AXI reset during an outstanding read and an outstanding write, with the late answers drained and dropped, and a core read and an ``ID`` read in the first cycle after the reset served after the drain
     - pass
   * - both resets together, then a core read
     - pass

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - TAP bench check
     - result
   * - IDCODE after ``tap_trst_n``, after TLR and after a reload
     - pass
   * - IR capture 0001, BYPASS, an unlisted code as BYPASS
     - pass
   * - MBIST status capture, no command from a zero update
     - pass
   * - start, clear, both (clear one cycle ahead), four updates at the shortest full-scan spacing
     - pass
   * - ``scan_mode_o`` set, captured, kept under IDCODE, cleared by TLR from Shift-DR, by a write of 0 and by ``tap_trst_n``
     - pass
   * - update during a core reset dropped, next update served
     - pass
   * - ``tap_trst_n`` during a handshake, next update served
     - pass
   * - TDO only on the falling edge, TDO enable only in shift states
     - pass

=============================================================  ======================
measured                                                       value
=============================================================  ======================
first sampling of ``axi_arvalid_i`` to ``creq_valid_o``        1 ``clk`` cycle
answer registered to ``axi_rvalid_o`` or ``axi_bvalid_o``      1 to 2 ``clk`` cycles
core reset release to the held read's handshake                5 ``clk`` cycles
=============================================================  ======================

The last figure is 6 cycles when the release falls on an ``axi_clk`` edge.

The benches run on the RTL of the mainline, which carries the function of
release 1.3 with the revision of release 2.0. The slave's bench writes all
ones to ``IRQ_ENABLE``, reads back bits 4:0 and sees bit 4 raise the
interrupt, and the TAP's bench compares the IDCODE with the package. The
benches model the synchronizers without metastability, so each crossing
resolves in its shortest time. The gate-level netlist, the crossing check of
the sign-off and the scan shift through the slave's flops are run at the top
level and are not covered here.
