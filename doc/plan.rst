=========================
Vanern-TSEQ Specification
=========================

Vanern-TSEQ is the compare sequencer of a 64-channel tester ASIC, built in
ASAP7 for a 900 MHz core clock. It follows the free-running output clock of a
device under test (DUT). Each of four slices recovers the DUT clock from eight
comparator samples per core cycle, places two strobes per data pin relative to
each recovered edge, and compares the strobed values with expected vectors.
The top stages the expected vectors from a 256-bit stream, merges the slices'
fail records into a log that software reads over AXI4-Lite, and contains the
registers, the memory BIST controller and an IEEE 1149.1 TAP.

Ports, registers and the outcome of every request that can meet another are
specified in `Interface Specification <interface.html>`__. The chip-level
hook-up is described in `Integration Notes <integration.html>`__.


Data flow
=========

Every core cycle the pin electronics deliver eight samples, 138.9 ps apart,
of each of 16 data pins and of the DUT clock pin to each slice, 136 bits in
all. The slice finds the rising edges of the DUT clock among the samples and
tracks them with a loop that predicts the next edge. A core cycle (a window)
holds 0, 1 or 2 DUT cycles, and each DUT cycle is carried by one of two compare
lanes. For every DUT cycle the slice picks a strobe A and a strobe B sample of
each data pin at a programmed offset after the predicted edge, plus a per-pin
deskew.

Expected vectors enter at the top's north edge as 256-bit words, one per core
cycle, 64 bits for each slice. The top holds them in a ping-pong staging pair
and sends one word at a time to all enabled slices when every one of them has
room. Each slice keeps up to 256 vectors in its expected-vector buffer and
returns a credit for every vector it retires.

A slice starts comparing when the DUT produces a programmed match word, so the
first vector of a pattern is aligned with the DUT cycle after that word. This
is the same alignment as the sync word of a disk read channel (*Inside Paula's
Floppy Controller, Part I*, section 4.9). From then on, every DUT cycle is
compared with the next vector, and the vector pointer moves by the number of
DUT cycles in the window, so slips of whole DUT cycles are absorbed.

Fails leave the slice in three ways: a fail bit per pin and strobe back to the
pin electronics in every cycle, a saturating counter per pin and strobe, and a
fail record per failing DUT cycle. The top merges the records of the four
slices into a ping-pong log pair and raises pattern done once the last record
of the pattern is in the log.


Levels and instances
====================

==============  ==============================  ============  ==================================
level           instances                       cells (plan)  macros
==============  ==============================  ============  ==================================
``tseq_slice``  ``u_slice0`` to ``u_slice3``,   14,300 each   2 x ``fakeregfile_128x64``
                all in R0 orientation                         (128 x 64, one read and one write
                                                              port)
``tseq_top``    one                             10,700 of     2 x ``fakeram7_64x256``,
                                                its own       2 x ``fakeram_256x64`` (single port)
==============  ==============================  ============  ==================================

The planned sizes are those of the first synthesis at the chosen history depth
(14,279 and 10,718 cells, run 006). The first estimates, 22,000 and 14,000,
came before any synthesis and were high.

The slice is hardened once and placed four times without a parameter override.
Its only sizing parameter is ``HISTORY_DEPTH``, the number of core cycles of
sample history in the resampler (see `History depth`_). Every macro is reached
through a wrapper (``tseq_rf_128x64``, ``tseq_sram_64x256``,
``tseq_sram_256x64``), and the project carries its own behavioral models of
the three macros, because the platform ships wrong ports for the register file
and an empty stub for ``fakeram7_64x256``. The slice is verified where it
stands, by the top-level testbench.


Clocks, resets and modes
========================

=============  ===============  ====================  =======  ==========================================
clock          port             func, capture, bist   shift    relation
=============  ===============  ====================  =======  ==========================================
``clk``        ``clk``          1.111 ns (900 MHz)    10 ns    core clock of the slices and the top
``axi_clk``    ``axi_aclk``     2.222 ns (450 MHz)    10 ns    clk/2 with rising edges aligned, timed
                                                               with ``clk`` as one domain
``tck``        ``tck``          20 ns (50 MHz)        20 ns    asynchronous, TAP live in every mode
=============  ===============  ====================  =======  ==========================================

The chip's clock generator makes ``axi_aclk`` from the core clock. In scan
shift it passes the 100 MHz shift clock to ``axi_aclk`` undivided and in
phase, so the AXI flops shift once per pulse like every other flop. Every
clock has 33 ps of setup and 8 ps of hold uncertainty in every mode, with 5%
OCV derates. A slice has ``clk`` alone.

``clk`` and ``axi_clk`` paths are timed, so no synchronizer stands between
them. Every crossing between ``tck`` and the core uses a two-flop synchronizer
(``tseq_sync``).

================  ============  ===============================================================
reset             domain        behavior
================  ============  ===============================================================
``rst_n``         ``clk``       asserted asynchronously, released synchronously by
                                ``tseq_reset_sync`` in the top. The slices get it two flop
                                stages later as a synchronous reset
``axi_aresetn``   ``axi_clk``   resets the AXI4-Lite slave and the AXI-side registers only,
                                through its own ``tseq_reset_sync``
``tap_trst_n``    ``tck``       resets the TAP asynchronously
================  ============  ===============================================================

Every other flop has a synchronous reset, because the ASAP7 scan flop
(``SDFHx1``) has no asynchronous clear. No port accepts a transfer while the
logic behind it is in reset. The effect of each reset alone on the other
domains is given in *Interface Specification*, section Resets.

==========  ==============  =============  ===============  =====================================
mode        ``scan_mode``   ``scan_en_i``  BIST running     timed paths
==========  ==============  =============  ===============  =====================================
func        0               0              0                mission paths at 900 and 450 MHz
shift       1               1              0                scan chains at 100 MHz
capture     1               0              0                launch-on-capture at 900 and 450 MHz
bist        0               0              1                BIST engines to the macros at 900 MHz
==========  ==============  =============  ===============  =====================================

``scan_mode`` changes no function, so with ``scan_en_i`` low the logic works
as in func mode. It is the output of a flop in the TAP's SCAN data register,
so the test-mode case analysis of the constraints is placed on that flop's
output pin.


Slice
=====

Pipeline
--------

=====  ================  ====================================================================
stage  unit              work
=====  ================  ====================================================================
P0     port flops        the 136 samples in and the 33 fail and lock bits out, registered
                         beside the south pins
P1     edge finder       rising edges among the last sample of the previous cycle and the
                         eight new ones, at most two positions
P2     phase detector    each measured edge against the predicted one, decoded as early,
                         late or inside the dead band
P3     tracking loop     phase or rate correction, DUT edges in this window (0, 1 or 2),
                         lock state (the accumulator itself advances in the P1 cycle)
P4     strobe select     per pin, strobe and lane: predicted edge plus strobe offset plus
                         deskew gives a sample index, held in replicated registers
P5     resampler         per lane, pin and strobe, a multiplexer over the
                         ``8 x HISTORY_DEPTH`` samples of the delayed history
P6     match             each lane's strobe-A word against the match word under its mask
P7     vector pointer    state, pointer advance, credit return, underrun and last checks,
                         register-file read addresses
P8     compare           fail = (sample xor expect) and not mask, counters, ``pe_fail_o``,
                         fail records
=====  ================  ====================================================================

The loop (P1 to P3) follows the data separator of the reference (*Inside
Paula's Floppy Controller, Part I*, sections 4.6, 4.7 and 7.3). A rate word is
added to an accumulator every cycle, each rollover marks a DUT edge, phase
corrections pull the accumulator toward the measured edge and rate
corrections step the rate word. The detector at P2 compares against a
prediction that is older than the last correction, so every correction
applied since that prediction is taken off the error before the decision.
Lock is declared after a programmed number of edges inside the dead band and
lost after a programmed number outside it or after a missing edge. The loop,
its gains and its settling are described in `Tracking Loop <loop.html>`__.

The rate is limited so that at most two rollovers fall in one core cycle,
which holds for a DUT clock up to about 1.03 GHz at any instant. The
resampler's history is delayed behind P0 by as many cycles as the select takes
to arrive, so the samples of a window are still present when its select
reaches P5.

Vector buffer and alignment
---------------------------

The expected-vector buffer holds 256 vectors of 64 bits (expect bit 2p+s and
mask bit 32+2p+s for pin p and strobe s) in two ``fakeregfile_128x64`` banks.
Even vectors are held in one bank and odd vectors in the other, so two
consecutive vectors can be read in one cycle for a window with two DUT cycles.
The buffer accepts a vector in every state.

The buffer has three states. In IDLE nothing is matched or compared. In ARMED
the head vector is held and every DUT cycle's strobe-A word is matched against
the match word. A match is accepted only when the buffer holds the start level
or the pattern's last vector, and only for a DUT cycle seen while the loop was
locked. An accepted match enters RUN, and the next DUT cycle is compared with
the head vector. The pointer moves at P7, after the match of the same DUT
cycle is known at P6, and the strobe words ride from P6 to P8 beside it, so the
first compared vector is the head vector in either lane.

In RUN the pointer advances by the lanes compared. The vector marked last is
always compared, in either lane and during a slip, before the slice reports
done. The final-word loss of the reference, in which the empty-buffer check
wins the race against the last word (*Inside Paula's Floppy Controller, Part
I*, section 6.3), cannot occur here because done follows the compare of the
vector marked last, not the buffer's occupancy. A DUT cycle that finds the
buffer empty is an underrun, and a loss of lock stops the compares. Both
return the slice to ARMED and set an error flag, which stays set until a W1C
write or, from release 1.3, the next ``ARM``. The pattern realigns on the
next accepted match. The compare side of the slice is described in
`Slice Compare and Vector Buffer <slice.html>`__.

Fail counters are 16 bits per pin and strobe and saturate. A fail record
carries the lane, a 29-bit vector index and the 32 fail bits of one DUT cycle.
The record port has a slot and a valid per lane and no ready, because a slice
cannot stall the DUT.


Top
===

=================  ======================================================================
unit               work
=================  ======================================================================
stream input       ``vs_*`` port flops at the north edge, one 256-bit word per cycle
staging            two ``fakeram7_64x256`` in ping-pong. A bank is drained when full or
                   when its word marked last has been written
distribution       64 bits to each slice, registered again near each slice's north edge.
                   A word goes to all enabled slices in a cycle in which each holds a
                   credit
fail-log merge     a record queue per slice taking 0 to 2 records a cycle, round-robin
                   merge into two ``fakeram_256x64`` in ping-pong. Every record that
                   finds no room is counted per slice
pattern done       raised when every enabled slice has compared its last vector and
                   every queue and the merge are empty. The log banks then swap
registers          AXI4-Lite slave and AXI-side registers on ``axi_clk``. Top and slice
                   registers in the core domain behind a synchronous bridge
memory BIST        controller, an engine for the staging pair and one for the log pair
TAP                IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS, MBIST and SCAN
=================  ======================================================================

A slice that is disabled in the top's ``CTRL`` register receives no vectors
and takes no part in the credit check or in pattern done. The log hand-over
waits for software to release the previous bank, as given in *Interface
Specification*, section Log hand-over and pattern done. The top's datapath is
described in `Top Datapath <top.html>`__, and the AXI slave, the bridge and
the TAP in `Register Access and TAP <access.html>`__.


Test
====

Scan
----

The design is full scan with ``SDFHx1`` flops. Each slice has 8 chain
segments and the top has 32. Top chain i runs from ``scan_in_i[i]`` through
top segment i and then through segment (i mod 8) of slice i/8 to
``scan_out_o[i]``. Every chain therefore holds one top segment and one slice
segment, and the 32 chains are equal within the 3% that the specification
allows when the segments of each level are balanced. Segments are stitched
in placement order.

A lockup latch (``DLLx1``) is placed where a chain passes from one clock
branch or domain to another. This happens at the step from a top segment into
a slice and between ``axi_clk`` and ``clk`` flops inside a top segment. The
chain report lists every chain's length and every lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - flops kept off the chains
     - reason
   * - TAP controller, instruction and data registers, ``scan_mode_reg``
     - They hold ``scan_mode`` and must keep the TAP working while the
       chains shift. They are clocked by ``tck`` and reset by
       ``tap_trst_n`` asynchronously.
   * - first stage of every ``tseq_sync``
     - Its input is asynchronous to its clock, so its captured value cannot
       be predicted.
   * - both flops of every ``tseq_reset_sync``
     - They need an asynchronous clear, which the ASAP7 scan flop does not
       have.

Clock gates are ``ICGx1`` cells behind ``tseq_clock_gate``. Their test enable
is driven by ``scan_en_i``, so every gated flop shifts.

Memory BIST
-----------

Every macro runs March C- at speed, with all-zeros and all-ones data
backgrounds: {up w0}, {up r0, w1}, {up r1, w0}, {down r0, w1}, {down r1, w0},
{up r0}. That is 10 operations per word (10N). The TAP's MBIST instruction
starts the test and reads the result per macro.

=======================  ========  =====  =============  ======================
engine                   macros    words  operations     cycles, start to done
=======================  ========  =====  =============  ======================
staging pair (top)       2         64     10 x 64        642
log pair (top)           2         256    10 x 256       2,562
slice k (one per slice)  2 each    128    10 x 128       777
=======================  ========  =====  =============  ======================

The top's engines make one operation a cycle. The slice's banks have a read
and a write port, so the slice engine writes each word beside the read of the
next and finishes an element of 128 words in 129 cycles. All 12 macros run at
once, so the test lasts as long as the log pair. From the start request in
the core to the end of the test the design takes 2,566 cycles against the
specification's 5,000, which leaves a margin of about half. Run one engine
after another, they would take 642 + 2,562 + 4 x 777 = 6,312 cycles, more
than the specification allows. The cycle counts are those of the design as
specified in `Top Datapath <top.html>`__ and `Slice Compare and Vector Buffer
<slice.html>`__. The testbench's BIST run measures the figure. A start is
refused while a pattern runs or its data is still in staging, in an enabled
slice or in the log (*Interface Specification*, section Memory BIST). From
release 1.3 the end of a run also sets ``IRQ_STATUS`` bit 4 (`Release 1.3`_).


Floorplan
=========

::

                     north: vs_*, axi_*, clk, axi_aclk, resets
      +------------------------------------------------------------------+
      |    | north port flops                                            |
      |    | [stage A]  stream in  [stage B]   regs  [log A] merge [log B] |
      |TAP |        distribution, BIST, AXI slave and bridge              |
   w  |    | +----------+  +----------+  +----------+  +----------+      |
   e  |    | |RF      RF|  |RF      RF|  |RF      RF|  |RF      RF|      |
   s  |    | | compare, |  |          |  |          |  |          |      |
   t  |    | | counters |  | slice 1  |  | slice 2  |  | slice 3  |      |
      |    | | resampler|  |          |  |          |  |          |      |
   J  |    | | history  |  |          |  |          |  |          |      |
   T  |    | |edge, loop|  |          |  |          |  |          |      |
   A  |    | |port flops|  |          |  |          |  |          |      |
   G  |    | +---pe0----+  +---pe1----+  +---pe2----+  +---pe3----+      |
      +------------------------------------------------------------------+
                south: pin electronics, 169 pins under each slice

The four slices are tall, stand in a row and abut the core's south edge, so
every ``pe`` pin of the top lies directly under the matching slice pin. Inside
a slice the data flows north: port flops along the south edge, the edge
finder and loop in the middle of the south band beside the DUT clock pins, the
history and resampler above them, compare and counters in the middle, and the
two register-file banks in the north part. The banks stand at the west and
east sides of the slice with their pin edges (M4) facing the compare logic
between them. The shared logic and the four top macros form a band along the
north edge, with each SRAM pair facing the logic between its two banks, and
the TAP stands in a column on the west beside the JTAG and scan pins.
Channels between slices are at most 12 um wide. Slices route M1 to M6 and the
top M1 to M7, and M8 and M9 carry power. Pin layers, macro orientations,
keep-outs and the placement scripts are in `Physical Design <flow.html>`__.

Slice size
----------

The slice core area is the cell area plus the macro area, divided by the
starting utilization of 53%. The two register-file banks take
2 x 8.36 um x 33.6 um = 561.8 um2.

The first guess was 55 um x 140 um = 7,700 um2. It holds
7,700 x 0.53 - 562 = 3,519 um2 of cells, an average of 0.16 um2 for each of the
22,000 cells first estimated. The floorplan keeps the width at 55.296 um, a whole
number of 0.432 um steps (a common multiple of the 0.054 um site and the 48 nm
M5 pitch), and sets the height from the synthesized area in 0.27 um rows.

The first synthesis at the chosen history depth (run 006, commit 255fff4)
gave 14,279 cells, which is the planned 14,300, so the slice came out shorter
than the first guess.

=============================  ==========================================================
figure                         value
=============================  ==========================================================
standard-cell area             1,967.3 um2 (14,277 cells and two banks, run 006)
slice core area                (1,967.3 + 561.8) um2 / 0.53 = 4,772 um2
slice core outline             55.296 um x 86.4 um (4,778 um2, 52.9%)
slice die                      57.024 um x 88.56 um
=============================  ==========================================================

Slice south edge
----------------

The south edge carries 169 pins: 128 data samples, 8 clock samples, 32 fail
bits and the lock bit. On about 55 um that is an average pitch of
55 / 169 = 0.325 um, or about 6.8 tracks of M5 (48 nm). The pins are placed on
M5 at every sixth track (0.288 um), so the row of 169 spans
168 x 0.288 = 48.4 um and leaves about 3.4 um at each end. Each data pin's
eight samples stand side by side with its two fail bits, and the DUT clock
samples with the lock bit in the middle of the edge, so the edge finder and
each pin's resampler inputs are short. The 169 port flops (``SDFHx1``,
1.35 um x 0.27 um) need 228 um of row, about five rows along the 55 um edge
when fully packed.

Block size
----------

Four slices of 55 um and three channels of 12 um give 4 x 55 + 3 x 12 = 256 um,
about 260 um with the core margins. The north band must hold the staging
macros, which are 46.8 um tall, so with the first guess the block was about
140 + 55 = 195 um tall. With the slice at its synthesized height it is about
89 + 65 = 154 um tall.
The four top macros take 2 x 33.25 + 2 x 16.72 = 99.9 um of the band's width
and 2 x 33.25 x 46.8 + 2 x 16.72 x 42.0 = 4,516.7 um2 of its area.

The floorplan adds a west column of 12.1 um for the TAP and the west pins, an
east margin of 5.2 um, channels of 10.4 um, and a north band of 64.8 um that
holds the staging macros below the north port flops.

==================  =========================================================  ==========
dimension           sum                                                        um
==================  =========================================================  ==========
slice die           55.296 + 2 x 0.864 by 86.4 + 2 x 1.08                      57.0 x 88.6
top core width      12.096 + 4 x 57.024 + 3 x 10.368 + 5.184                   276.5
top core height     3.24 + 88.56 + 64.8 (buffer band, slices, north band)      156.6
top die             core and margins                                           278.2 x 158.8
==================  =========================================================  ==========

The die area at RTL freeze follows from these: 57.024 um x 88.56 um =
5,050 um2 for each slice, and 278.208 um x 158.76 um = 44,168 um2 for the
block, of which the four slices take 20,200 um2. The specification holds the
slice between 4,950 and 5,100 um2 and the block at 44,600 um2 at most.


Clocking
========

The top's clock tree drives the ``clk`` pin of each slice and its own flops.
Each slice has its own tree from its ``clk`` pin. ``axi_clk`` has its own tree
in the top, balanced with ``clk`` because the paths between them are timed.

Each SRAM is clocked about 50 ps ahead of the flops that drive it, so the
macros' 50 ps input hold requirement is met by skew rather than by hold
buffers. Unused write-mask inputs are tied off.

The slice is hardened against its own clock pin, but the top's clock reaches
the four slice pins with a latency that differs from the value the slice's
budget assumed. On the south edge this error has no room at the top to be
repaired, because the pins of the top and the slice are directly aligned. The
slice is therefore hardened with its south output delay increased and its
minimum south input delay reduced by a budgeted clock-latency margin. The
margin's value and derivation are given in `Physical Design <flow.html>`__.


Power
=====

The slice grid runs from the standard-cell rails up to M6, whose straps are
the slice's supply pins. The top joins them through M7 and carries power on a
dense M8 and M9 mesh. Bumps are placed at a 50 um pitch over the whole block,
VDD and VSS alternating, so the nearest bumps of one rail are
50 um x sqrt(2) = 70.7 um apart. Over the 278.208 um x 158.76 um die that
is 18 bumps, 9 per rail. Each bump is modelled for sign-off as a set of
source points over its pad's footprint on the M9 straps, not as one point.

Static drop scales with current. The specification's 3% per rail at 1.25
times the worse load is 3% / 1.25 = 2.4% at 1.0 times. The top's mesh carries
the longer path, from the bumps to the slice pins, so it takes 2.0% and the
slice, from its pins to its cells, takes 0.4%.

The two loads are full-rate compare with the DUT clock at 900 MHz, from the
testbench's workload run, and BIST on all twelve macros at once. A project
script computes both, and the worse is the sign-off workload. SRAM power is
taken as 2.0 mW per ``fakeregfile_128x64``, 1.5 mW per ``fakeram_256x64`` and
3.0 mW per ``fakeram7_64x256``, 25 mW for the twelve. The platform's macro
Liberty charges 1.345 pJ per clock edge (about 2.4 mW per clock pin at
900 MHz), so power analysis reads copies of the macro Liberty with internal
and leakage power set to zero, made by a committed script, and the stated
figures stand alone. All IR and power figures rest on abstract SRAM models
and are estimates.


Budgets and margins
===================

Sample interface
----------------

The pin electronics launch and capture deep in the neighbouring block, so
720 ps of the 1,111 ps period are spent outside. An input has
1,111 - 720 = 391 ps from the top's pin to the slice's P0 flop, which must
hold the wire, the flop's setup and the 33 ps uncertainty, and gains the
clock's insertion delay at that flop. An output has
1,111 - 720 - 33 = 358 ps after uncertainty, which must hold the clock's
insertion delay, the flop's clock-to-output delay and the wire to the pin.
This is why every south port is registered at P0 beside its pin, why the top
adds no logic between its ``pe`` pins and the slice pins, and why the slice's
south budget carries the clock-latency margin given under `Clocking`_.

Other interfaces
----------------

==================  ===============  ==================  =======================================
interface           outside          clock               inside
==================  ===============  ==================  =======================================
vector stream       500 ps           1,111 ps            611 ps, port flops at the north edge
AXI4-Lite           1,000 ps         2,222 ps            1,222 ps
JTAG TMS and TDI    40% of period    20 ns, from the     2 ns (8 ns outside)
                                     falling edge
scan chain inputs   40% of period    10 ns in shift,     1 ns (4 ns outside)
                                     from the falling
                                     edge
scan enable         40% of period    10 ns in shift      6 ns (4 ns outside)
==================  ===============  ==================  =======================================

The slice's north ports are registered on both sides of the boundary, and
their budgets are set in the slice's constraints.

Loop latency
------------

From the slice's south pins to the registered strobe select is five cycles
(P0 to P4). The loop tolerates six on a drifting DUT clock, which leaves one
cycle of margin. A correction decided from window n enters the prediction of
window n+3, and the corrections still in flight are taken off each error, as
given in `Tracking Loop <loop.html>`__. The accumulator update and the slip
decision close in one cycle. The accumulator advances in the P1 cycle of its
window, so that the prediction is registered by the time P2 compares against
it.

Credit loop and start level
---------------------------

The top's credit counter for a slice starts at 256. It is decremented for
every word sent and incremented by the slice's credit count, so the counter,
the words on their way to the slice, the slice's occupancy and the credits on
their way back always add to 256. At one vector per cycle the words and
credits in flight fill the loop, and the slice's occupancy settles at 256
less the words in flight. With 8 cycles budgeted for the round trip the
start level is 256 - 8 = 248, the reset value of ``START_LEVEL``.

==============================================  ======
credit loop stage                               cycles
==============================================  ======
send decision and staging read                  1
distribution register beside the macros         1
slice port register beside the slice            1
slice port flops                                1
bank write, counted in the occupancy            1
credit count flop in the slice                  1
slice port register in the top                  1
counter update                                  1
round trip                                      8
==============================================  ======

The stream brings one vector per core cycle, so a window with two DUT cycles
takes one vector more than arrives. A buffer started at 248 therefore rides
out 248 net two-edge windows before it underruns. A DUT clock 100 ppm faster
than the core clock makes one such window every 10,000 cycles, which limits a
pattern at that offset to about 2.5 million vectors.

Vector index
------------

The fail record's vector index has 29 bits. At one vector per DUT cycle and
900 MHz it wraps after 2^29 / 900 MHz = 0.60 s.

History depth
-------------

``HISTORY_DEPTH`` sets the sample history in the resampler and moves the
slice's size more than any other choice. It is planned at 3, accepted from 2
to 4, and set after the first synthesis to bring the slice nearest the first
estimate of 22,000 cells. It sets how far after the predicted edge a strobe
can be placed. The sum of strobe offset and deskew may range from 0 to
8 x ``HISTORY_DEPTH`` - 9 samples (0 to 7 at depth 2, 0 to 15 at 3, 0 to 23 at
4), and each resampler multiplexer has 8 x ``HISTORY_DEPTH`` inputs. The
reset offsets (A at 2, B at 5) with a deskew of up to 2 samples either way
are legal at every depth.

Synthesis gave 13,155, 13,562 and 14,214 cells at depths 2, 3 and 4 (run
001). Every depth leaves the slice under 22,000 cells, so the largest, 4, is
nearest and is used. The register count does not change from 3 to 4, because
the history is the four-stage delay line that already aligns the samples with
their select.

=====================  ===================================================
``HISTORY_DEPTH``      4 (run 001)
=====================  ===================================================

Summary
-------

=========================  ===========================================================
item                       budget
=========================  ===========================================================
core period                1,111 ps, setup uncertainty 33 ps, hold 8 ps, 5% OCV
corners                    SS 0.63 V 100 C for setup, SS and FF for hold
sample interface           720 ps outside, 391 ps inside for inputs, 358 ps for outputs
loop latency               6 cycles at most, 5 planned
BIST                       5,000 cycles at most, 2,566 by design
scan                       32 chains, longest within 3% of shortest
slice utilization          53% at the start
die area                   4,950 to 5,100 um2 a slice, at most 44,600 um2 the
                           block (outlines at RTL freeze)
SLVT                       at most 25% of cells
hold buffers               under 8% of cell area at each level
IR drop                    2.0% top and 0.4% slice at 1.0 times the worse load
throughput                 one 256-bit word in per cycle, one compare per pin and
                           strobe per DUT cycle through any number of slips while
                           locked
cells                      14,300 per slice and 10,700 at the top (plan), at most
                           twice that
=========================  ===========================================================

The testbench's workload run reports the throughput as input words per cycle
(at least 0.995), compares per DUT cycle (exactly 1) and the number of slips
(at least 4), and its BIST run reports the BIST cycles. The project's own
scripts measure utilization, skew, insertion delay, the SLVT share, the
hold-buffer area, the chain balance and the BIST cycles.


Release 1.1
===========

Release 1.1 added one slice register, ``LOCK_STATS`` at offset 0x3C, which
counts the windows in which a slice in ARMED or RUN loses lock and the
slice's entries to RUN. Its ``ID`` read 0x7E510101 (minor revision 1) and
its IDCODE carried version 2 (0x27E51001 in the block). The register is
specified in *Interface Specification*, section Slice registers.

Both counts are taken at P7, where the vector pointer sees each window's lock
bit beside the state in which it takes that window. The loop's lock at P3
runs four stages ahead of the state. When the DUT clock stops after a
pattern's last vector, the lock falls at P3 while the state at P7 still shows
RUN, and a count made there would give a clean pattern a lock loss. At P7 the
slice is IDLE by the window in which the missing edge is found, so a clean
end reads 0 lock losses. Counting at P7 also keeps the new load off P3, whose
accumulator update and slip decision must close in one cycle (see `Loop
latency`_).

The release was made by ECO on the signed-off 1.0 layouts, from a patch to
the RTL, testbench and reference model and a small netlist difference placed
with no 1.0 cell moved or removed. It is rebuilt from commit f2431f7, and
release 1.0 from commit 7483173. The reasons for its choices are given in
*Design Review*, findings E1 to E5.


Release 1.2
===========

Release 1.2 is a revision of the block in all layers. It carries the
function of release 1.1, with the lock statistics folded into the RTL,
testbench and reference model, and adds spare cells and revision bits to
both levels so that a later change can be made in the metal layers alone.
The ECO patch and the ECO stages of release 1.1 are not part of this RTL and
flow. The release is built by the whole flow from synthesis on the
floorplan of release 1.1.

==================  ========================================================================
item                release 1.2
==================  ========================================================================
``ID``              0x7E510102 (major revision 1, minor revision 2)
IDCODE              0x37E51001 (version 3, part number 0x7E51, manufacturer field 0x000)
revision bits       ``ID`` bits 15:0 and IDCODE bits 31:28 and 11:1, each driven by a tie
                    cell with a tie cell of the other value beside it
spare cells         clusters in both levels, inserted after global placement
timing goals        slice setup at least +60 ps and hold at least +12 ps, top setup at
                    least +35 ps and hold at least +9 ps, flat timing at least +20 ps and
                    +8 ps
==================  ========================================================================

Levels, clocks, modes, ports, port budgets, outlines and pins stay those of
release 1.1, so the chip's integration does not change. The slice die stays
57.024 um x 88.56 um and the top die 278.208 um x 158.76 um, the macros stand
where they stood, and every pin keeps its layer, shape and place. Sign-off's
``[frozen]`` table holds the ports, pins, pin order and outline of each
level's final layout to a reference taken from the final 1.1 layout of that
level (*Physical Design*, section Pin reference). The specification's limits
and die-area goals are unchanged, and the spares count in cells,
utilization, power and IR like every other cell.

Spare cells
-----------

Spare cells stand in clusters on a grid over each level's standard-cell
area, so that every standard cell lies within 20 um (Manhattan) of a full
cluster. At the top that area is the north band, the west and east columns,
the channels and the south band under the slices, where the buffers of the
``pe`` ports stand. Clusters in the channels alone would leave the buffers
under the middle 27 um of each slice out of reach, so a cluster is placed in
the south band under the middle of each slice.

The base mix serves the usual fixes (a decode, a multiplexer bit, a counter
bit, a register). It holds an inverter, a buffer, a NAND2, a NOR2, an AND2,
an OR2, an XOR2 or XNOR2, an AOI21 or OAI21, an AOI22 or OAI22, a scan flop
and the cluster's tie cell. Spares must make up 1.5 to 4% of the level's
placed standard cells, counting neither filler nor tap cells, of which
release 1.1 had about 16,400 in the slice and 21,500 at the top. One mix
cannot meet that share at both levels. The top is sparse, with about
2,800 um2 of cells in 15,800 um2 of rows, so its clusters are many and hold
the base mix alone. The slice is dense, so its clusters are few and hold
about twice the base mix.

==============================  ==============================  ==============================
figure                          slice                           top
==============================  ==============================  ==============================
clusters for the 20 um bound    about 12 to 20                  about 35 to 55
cells in a cluster              21                              11
spares                          252 to 420 cells, 1.5% to 2.6%  385 to 605 cells, 1.8% to 2.8%
==============================  ==============================  ==============================

Spares are inserted after global placement and before the clock tree. Every
combinational spare has its inputs tied to its cluster's tie cell and its
output open, and is dont_touch, so that repair neither sizes nor removes it.
Spare flops have D tied and are clocked by the level's ungated core clock,
so that the tree balances them like any other sink. They are not dont_touch,
because the tree builder stops at a dont_touch flop. They are scan flops on
the chains, in the slice's eight segments and the top's 32 chains, which
stay within 3%, so a spare flop taken into use is already scanned. Clusters
by the AXI bridge also hold a flop on ``axi_clk``, stitched with that
domain's flops. The ``tck`` flops stay off the chains, and no spare is
clocked by ``tck``.

Spares are named ``spare_c<NN>_<kind>_<k>`` after their cluster and kind,
and ``make views`` writes a list of them for each level. *Integration
Notes*, section Spare cells, says how a metal-only change uses them. A check
of the project's own holds the routed databases to these rules (*Target
Checks*, section Spares).

Revision cells
--------------

The fields that a revision or the chip changes are not folded into the AXI
read multiplexer or the TAP's capture logic as constants. They are ``ID``
bits 15:0, the IDCODE version field (bits 31:28) and the IDCODE manufacturer
field (bits 11:1). Each bit is a net of its own, driven by a tie cell of its
value, with a tie cell of the other value placed beside it and kept, so that
a metal-only change flips the bit by moving its loads. The manufacturer field
reads 0x000 in the block. It is set at chip integration by such a change to
the signed-off top, not by a new synthesis, so that the base layers of the
chip's block are those handed off and the spare list stays true for them.
The revision cells are in the top's spare list. The testbench reads every
field over AXI and through the TAP, on the RTL and on both netlists.


Release 1.3
===========

Release 1.3 changes the function of release 1.2 in the metal layers alone.
Release 1.2 is signed off (commit 1bfa993) and its base layers are those of
the chip, so the change is made with the spare cells and revision cells that
1.2 placed. No cell is added, removed, moved or resized at either level.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - item
     - release 1.2
     - release 1.3
   * - slice ``ARM`` (``SLICE_CTRL`` bit 0)
     - moves the slice to ARMED and clears done. The underrun and lock-lost
       flags (``SLICE_STATUS`` bits 4 and 5) stay set until a W1C write
     - also clears both flags, under the condition that clears done
       (``ARM`` written without ``DISARM``). ``ARM`` wins over an underrun
       or a lock fall in the same cycle, as it does over done
   * - top ``IRQ_STATUS`` bit 4 (0x108)
     - reads 0
     - BIST finished, W1C. Set by the BIST controller in the core domain at
       the end of a run, when every engine is done. A new event wins over a
       clear in the same cycle, as for bits 3:0
   * - ``IRQ_ENABLE`` bit 4 (AXI 0x08)
     - reads 0 and ignores writes
     - enables ``IRQ_STATUS`` bit 4 onto ``axi_irq_o``
   * - ``ID``
     - 0x7E510102 (minor revision 2)
     - 0x7E510103 (minor revision 3)
   * - IDCODE
     - 0x37E51001 (version 3)
     - 0x47E51001 (version 4), manufacturer field still 0x000

In release 1.2 a sequencer that arms the next pattern without a W1C write
leaves ``evt_error_o`` high, so the next pattern's first error makes no
rising edge and the top raises no slice-error interrupt (``IRQ_STATUS`` bit
1). With the flags cleared by ``ARM``, ``evt_error_o`` falls and the next
error raises bit 1 again. An underrun or a lock fall in the cycle of the
``ARM`` belongs to the pattern being left, and a flag set by it would stay
set for the new pattern, so ``ARM`` wins (*Design Review*, finding G1).

Software learns of a refused BIST start from ``IRQ_STATUS`` bit 2, but in
release 1.2 it must poll ``BIST_STATUS`` for the end of a run. Bit 4 is set
by the controller's own end of a run, not by the fall of ``BIST_STATUS`` bit
24, because that bit also falls when a run is stopped. ``rst_n`` stops a run
and does not set bit 4 (it clears ``IRQ_STATUS``), and neither
``axi_aresetn`` nor ``tap_trst_n`` stops a run or sets it (G5).

``IRQ_STATUS`` is a core register on ``clk``, while ``IRQ_ENABLE`` and the
register that drives ``axi_irq_o`` are on ``axi_clk``. The term of bit 4
joins the others at the D pin of that register, so the port keeps its own
register and the new path is one from ``clk`` to ``axi_clk``, timed at one
core period like every path between the two clocks (G3).

Every register's reserved bits must be written as 0. A driver of release 1.2
that writes ones to them would otherwise enable ``IRQ_STATUS`` bit 4 in
release 1.3 (G7).

The change
----------

At commit 3aa713d the RTL, constraints and layout scripts of the mainline
were those of release 1.2, so ``make`` rebuilt the 1.2 databases and GDS
byte for byte. The 1.3 RTL was a patch that make applied to a copy of the
sources, and every 1.3 result was written under a folder of its own. The
patched RTL is written as the metal change implements it (for example the
top's registered write data widened to bit 4), so that equivalence pairs
every register with a flop of the changed netlist. From release 2.0 on the
mainline RTL carries the 1.3 function, and release 1.3 is rebuilt from its
commit (see `Release 2.0`_).

The change is drawn for the base that was signed off. A digest of each
level's signed-off 1.2 base is committed with its generator: the SHA-256 of
its GDS from the release build (run 023) and a digest of every instance's
master, place and orientation. Every 1.3 stage checks the rebuilt 1.2 level
against it before it edits anything, and refuses a base that differs, as a
changed tool, thread count or platform file could make it (G2).

==============  ======================================================================
level           change
==============  ======================================================================
``tseq_slice``  An OR2 spare forms the complement of the term that clears done
                (``ARM`` without ``DISARM``), from the complement of arm and from
                disarm. Two AND2 spares gate the next state of the two flags at their
                D pins. The gate added to the underrun path must keep the slice's
                +60 ps goal.
``tseq_top``    Three spare flops hold write data bit 4 and ``IRQ_STATUS`` bit 4 on
                ``clk``, by the core registers, and ``IRQ_ENABLE`` bit 4 on
                ``axi_clk``, by the bridge. Fourteen spare gates make the set, clear,
                reset, read-multiplexer and interrupt terms. ``ID`` bit 0 and IDCODE
                bits 28 to 30 are moved to their partner ties.
==============  ======================================================================

The controller's end of a run is a one-cycle pulse, in the last cycle of the
run, at whose end its run flag falls, so ``IRQ_STATUS`` bit 4 needs no
follower register. Reset of
the new registers is synchronous, as in the RTL, because the spare flops have
no reset pin. A spare taken into use keeps its name and place, and a flop
keeps its chain and clock-tree position. Spares are chosen by distance and,
for flops, by clock arrival, timing is closed with metal alone, and only the
touched nets are routed again. The spare list of 1.3 marks every spare used
with what it now implements, and *Integration Notes*, section Release 1.3,
gives how many of each kind remain.

The slice's worst static drop in release 1.2 lies at the supply pin of
``macro_clock_buffer_0``, the clock buffer of the west register-file bank,
whose rails were fed from the east alone. It reads 0.351% in sign-off and
0.398% in the IR results (run 022), which leaves almost none of the slice's
0.4% share. Release 1.3 feeds both rails of that buffer from the west as
well, through vias and a strap segment below M6, so no supply pin changes
and no clock net is routed again (G6).

The 1.3 spare check holds every unused spare to the rules of 1.2 for a
single cell (inputs tied, output open, dont_touch, a flop on the tree and on
a chain), every used spare to its entry in the spare list and every revision
pair to its value. A cluster with a used cell no longer holds the full mix,
so the mix and the 20 um bound are reported and not held (G4). The
four-state reset run on the 1.3 netlists and the TAP definitions with IDCODE
version 4 (*Register Access and TAP*, section TAP) are part of the 1.3 set
(G7).

Sign-off goals
--------------

Each level has a sign-off configuration of its own for release 1.3, with the
same locked limits as 1.2 and a ``[frozen]`` table against the final 1.2
database of that level that keeps ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline``. The top's configuration
reads the views of the 1.3 slice. Equivalence compares each level with the
patched RTL resynthesized, and the RTL checks read the patched RTL.

==========================================  ==================  ==================
goal                                        ``tseq_slice``      ``tseq_top``
==========================================  ==================  ==================
worst setup                                 at least +60 ps     at least +35 ps
worst hold                                  at least +12 ps     at least +9 ps
static drop                                 at most 0.30%       the 2.0% share
cells added, removed, moved and resized     0                   0
==========================================  ==================  ==================

Flat timing of the block must leave at least +20 ps of setup and +8 ps of
hold, as in release 1.2. The reasons for these choices are given in *Design
Review*, findings G1 to G7.


Release 2.0
===========

Release 2.0 is the block at 1.0 GHz. It keeps the function and registers of
release 1.3, the outline, ports, pins and pin order of release 1.1, the
same macros and modes, and the port budgets in ns, so it replaces 1.x in the
chip without a change of integration. It is a new base in all layers, built
by the whole flow from the mainline RTL, with spare cells and revision cells
as in release 1.2.

=========================================  =======================  =======================
item                                       release 1.3              release 2.0
=========================================  =======================  =======================
``clk`` in func, capture and bist          1.111 ns (900 MHz)       1.000 ns (1.0 GHz)
``axi_clk``, ``clk`` divided by two        2.222 ns                 2.000 ns
``clk`` and ``axi_clk`` in shift           10 ns                    10 ns
``tck``                                    20 ns                    20 ns
uncertainty, setup and hold                33 ps and 8 ps           33 ps and 8 ps
derates and corners                        5% OCV, slow corner      unchanged
                                           for setup, fast for
                                           hold
``ID``                                     0x7E510103               0x7E510200 (major 2,
                                                                    minor 0)
IDCODE                                     0x47E51001 (version 4)   0x57E51001 (version 5)
=========================================  =======================  =======================

The manufacturer field of IDCODE still reads 0x000 and is set at chip
integration. Both the revision half of ``ID`` and the IDCODE version come
from the revision cells.

Port budgets
------------

The budgets outside the block are the neighbours' own delays, so they keep
their values in ns. The sample interface then keeps 280 ps inside the block,
28% of the period where release 1.3 had 391 ps, 35%.

==================  ===============  ==================  ================================
interface           outside          clock               inside
==================  ===============  ==================  ================================
pin electronics     720 ps           1,000 ps            280 ps
vector stream       500 ps           1,000 ps            500 ps
AXI4-Lite           1,000 ps         2,000 ps            1,000 ps
JTAG TMS and TDI    40% of period    20 ns, from the     2 ns
                                     falling edge
scan chain inputs   40% of period    10 ns in shift,     1 ns
                                     from the falling
                                     edge
scan enable         40% of period    10 ns in shift      6 ns
==================  ===============  ==================  ================================

The slice's own north-port budgets (500 ps each way in release 1.x) no
longer fit one period with the uncertainty and the latency margin, and are
split again for 1,000 ps. Every bound that the constraints derive from the
core period, such as the ``rst_n`` bound and the ``tck``-``clk`` bounds, is
computed from the period.

Steps
-----

The release is made in two steps. In the first, the 1.3 function and the
2.0 revision are carried in the mainline RTL, testbench and reference model,
every testbench run passes at a ``clk`` period of 1.111 ns and of 1.000 ns,
and the timing of the signed-off 1.3 layouts is read at 1.000 ns to find
what the new base must change. The testbench and the reference model are
then fixed for the release. In the second step the base is laid out at the
period that this budget supports, with the goals of the table below. A
period that is not met stays listed with the best figure and what limits it,
and the goal is not moved.

==========================  ======================  ======================
goal                        ``tseq_slice``          ``tseq_top``
==========================  ======================  ======================
period                      at most 1.000 ns        at most 1.000 ns
worst setup                 at least +15 ps         at least +10 ps
worst hold                  at least +10 ps         at least +8 ps
==========================  ======================  ======================

Flat timing of the block must leave at least +5 ps of setup and of hold.
The top's skew is held by the project's check at 5% of the period, 50 ps,
with a goal of at most 45 ps, and every far spare flop must be clocked within
20 ps of the register mean.
SLVT cells may make up at most 25% of the cells of a level. Power rises with
the clock, so the project's power loads take the SRAM estimates at
1.0/0.9 of their 900 MHz figures (2.22, 1.67 and 3.33 mW), while sign-off's
own power and IR checks read the figures of this specification. The reasons
are given in *Design Review*, findings H1 to H7, and the measured budget in
run 026.
