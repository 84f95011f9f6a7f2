============
Verification
============

The top-level testbench ``tseq_tb`` checks ``tseq_top`` at its ports against
a reference model that was written from the specification. It instantiates the
design once as ``dut`` and reaches nothing inside it. Every run drives the
pin-electronics samples, the vector stream, the AXI4-Lite port and the TAP,
and the model receives the same samples, the same accepted stream words and
the same register writes. The slices are tested where they stand, inside the
top.

============================  ======================================================================
file                          content
============================  ======================================================================
``tb/tseq_tb.sv``             clocks, resets, the design, the monitors and the runs
``tb/tseq_tb_pkg.sv``         DUT clock and data pins in continuous time, vector generation
``tb/tseq_axi_master.sv``     AXI4-Lite master on ``axi_aclk``
``tb/tseq_tap_driver.sv``     ``tck`` generator and IEEE 1149.1 scans
``model/tseq_model_pkg.sv``   reference model of the slices and of the top's staging and log
``model/tseq_loop_demo.sv``   the tracking loop on a phase step and a frequency ramp
``rtl/models/*.sv``           macro models, each with an optional stuck cell (`Stuck cells`_)
============================  ======================================================================

The bench reads no file and writes none, and the runs take their data from
the generators, so ``tests/cases`` holds nothing for it.


Stimulus
========

Clocks
------

``clk`` has the period given by ``+period_ns`` (1.111 ns when it is not
given). One process makes ``clk`` and ``axi_aclk``, toggling ``axi_aclk`` on
every rising edge of ``clk``, so their rising edges coincide. ``tck`` runs at
20 ns from a start offset of 3.37 ns, so it never lines up with the core
clock.

Every input of the design changes in a process of the bench's own, with a
nonblocking assignment at a clock edge: the pins and the stream at the rising
edge of ``clk``, the AXI inputs at the rising edge of ``axi_aclk``, the TAP
inputs at the falling edge of ``tck`` and the resets at the falling edge of
``clk``. The runs only set the values that these processes apply. A change
made directly from a run's task in the middle of a cycle reached some of the
design's combinational logic one ``axi_clk`` cycle late in Verilator, which
made the two simulators disagree, so it is avoided.

DUT clock and pins
------------------

Each slice has its own DUT clock, modelled in continuous time with one
sample (one eighth of the core period) as the unit. Its phase advances by a
frequency that can ramp, plus an optional sinusoidal wander, and it can step,
stop low and restart. Sample s of window n is taken at time 8n+s, and the
clock is high in the first half of each of its cycles. A rising edge lies
where the phase crosses an integer, and each edge starts a DUT cycle. Every
data pin changes 0.5 samples after the edge to the value that the run has
planned for that DUT cycle, and holds it for the whole cycle.

The edge finder sees an edge at the first high sample, which lies 0 to 1
sample after the edge. Inside the dead band the loop's rounded edge position
is within 1.5 samples of that sample (`Tracking Loop <loop.html>`__, section
DUT clock and acquisition), so it lies 1.5 samples before to 2.5 samples after
the edge. The data eye runs from 0.5 to 8.5 samples after the edge, and
``STROBE_CFG`` is written to 0x0503 (strobe A at 3, strobe B at 5 samples),
which keeps both strobes at least one sample inside the eye.

A good device drives, for each vector, the expected strobe-A value on every
pin whose strobe A is compared, and the strobe-B value otherwise. Vectors are
generated with equal strobe-A and strobe-B expectations wherever both are
compared, so the good device passes every compare. A run injects fails by
inverting chosen pins in chosen DUT cycles.

Planned pins
------------

In the ``strobes`` run the data pins follow the model instead of the DUT
clock. Before a window is driven, the model's loop gives the lanes and the
rounded edge positions of that window, which depend only on the windows
before it. Each lane is given the next DUT cycle number, and for every pin the
sample that strobe A takes and the sample that strobe B takes, at the edge
position plus the clamped offset, are set to that cycle's value. Every other
sample carries noise. A strobe one sample off, or a history sample taken from
the wrong window, therefore reads noise and fails against the model in half
of its compares. A sample that two strobes plan with different values is
counted, and the run requires none.

Loop boundaries
---------------

In the same run the bench moves each DUT clock, while its loop is locked and
settled, so that the next window's first edge lands exactly on a boundary of
the phase detector. The model gives, for every first-edge sample of the next
window, the distance to the late and early wrap bounds and the net error. The
clock is moved when one of these cases is found, and the loop then relocks
before the next:

* one 1/256 sample inside the late bound (s + R/2) and inside the early bound
  (s - R/2), so that a bound off by any of its fraction bits takes the other
  neighbouring edge,
* a net error of exactly plus and minus the dead band, which is inside it.

The model must then show the case as placed, and the run fails when the four
cases of every slice are not placed within 8,000 cycles.

Match placement
---------------

Before its match, a slice sees idle DUT cycles that differ from the match
word on every pin. The match word is placed on a DUT cycle that has not yet
reached the pins, and the pattern's vectors follow it. Where a run needs the
match or the last vector in a given lane of a window with one or two DUT
cycles, copies of the DUT clock and of the model's front half run ahead on
pins that carry each DUT cycle's own number, and the run picks the cycle that
the copies place there.

Stopped clocks
--------------

The second part of the ``loop`` run stops a DUT clock in RUN once for each
case, with the missing edge due at a given sample of a window and carried in
a given lane. Only the slice under test is enabled, because a stopped slice
holds every credit and would starve the others. The third slice runs at 8.06
samples with ``LOOP_RATE`` 0x80F, so that its edges drift through every
sample of the window, and stops with the missing edge at samples 0 to 7 in
lane 0. The fourth slice then runs at 7.23 samples with ``LOOP_RATE`` 0x73B,
so that about one window in ten holds two DUT cycles. It stops with the
missing edge in lane 0 at samples 0 to 7, and in lane 1 of a two-cycle window
twice, once seen at sample 7 and once at sample 0 of the next window. A
second edge in a window lies at least 7.0 samples after the first, so lane 1
is never due at samples 1 to 6.

Before each stop the bench runs copies of the source and of the model's
front half ahead, as for match placement, and takes the first edge at least
16 DUT cycles after the match that the model carries in the wanted lane of a
locked window and that the edge finder would see at the wanted sample. From
the edge times it also finds the window that flags the edge missing, the
first to end more than 1.5 periods after the last edge seen. Where that flag
can drop the lanes of the last real DUT cycle's window, the cycle must have
been predicted more than 1/16 sample after its measured edge, so that a bound
short of half a period would drop it. The source then stops low where the
chosen edge would rise. Every vector of these patterns differs from the one
before it on at least one pin, so a compare of the missing cycle against the
pins left by the last real cycle fails.

The stream is fed in banks of 64 words, never more than 320 words ahead of
the compares, so that every word accepted lies in staging or in the buffer.
Once the loop has let go, the bench checks from its own count of the edges
it generated that every real DUT cycle since the match was compared once and
that nothing was done for the missing one:

* ``VECTOR_INDEX`` and ``COMPARE_COUNT`` equal the number of vectors before
  the missing one,
* ``RECORD_COUNT``, the 32 fail counters and ``pe_fail_o`` show only the
  fails injected into those vectors,
* the occupancy in ``SLICE_STATUS``, ``STAGE_STATUS`` and ``CREDIT<k>``
  account for every word accepted, less the vectors compared.

The model must have dropped the missing cycle's lane where the flag comes one
window after that lane's window, and no lane otherwise. The clock then
restarts, the loop relocks, and the match word goes out on the next DUT cycle
with the missing vector as the first to compare. That vector fails on one
pin, so the log must hold a record with its index, and the end of the pattern
compares every record and counter with the model and with the pins.


Stuck cells
-----------

The three macro models read ``+mem_fault=INSTANCE:ADDRESS:BIT[:VALUE]``,
several entries separated by commas. A model whose instance path contains
INSTANCE returns the bit stuck at VALUE (1 when it is not given) whenever the
address is read. Separators of netlist paths are taken as dots, so the same
plusarg names a macro in the RTL and in a netlist. The option is off by
default. The ``bist_fault`` run derives the macros that must fail from the
same plusarg, by the same matching against the paths of the twelve macros.

The register-file model also takes a coupling fault, an entry with a fifth
field (INSTANCE:ADDRESS:BIT:VALUE:AGGRESSOR). A write that takes bit BIT of
word AGGRESSOR from 1 to 0 then also writes VALUE into that bit of word
ADDRESS, which otherwise stores and reads normally. With the aggressor below
the victim and VALUE 1, March C- finds the fault only in its descending
element 4 (down r1, w0): the victim has been written 0 when the aggressor
falls, and the last element reads it as 1. Read in ascending order, the
aggressor falls while the victim still holds 1, and the test passes. The
``bist_fault`` run gives one such fault to each slice's bank that holds no
stuck cell.


Reference model
===============

The model follows the design window by window. It is exact where the
specification fixes the arithmetic and the order, and it checks outcomes
where the specification leaves the cycle timing free.

==================  ==================================================================================
unit                model
==================  ==================================================================================
edge finder, loop   the arithmetic of `Tracking Loop <loop.html>`__ in 1/256 sample: prediction,
                    phase detector with both compensations, missing-edge gap, corrections, rate
                    word, lock counters, and no decision while a correction is pending and the loop
                    is unlocked
lanes after a       a lane of window n predicted more than half a period after the last measured
missing edge        edge (s[n] + 256 x (G[n] - 8) > R >> 1 for lane 0, with s[n] + R for lane 1,
                    G[n] the gap after window n) carries no DUT cycle when window n+1 finds the
                    edge missing: no match, compare, count, record, pointer step or credit
strobe select,      rounded edge positions, offsets and deskew clamped to 0 to 8 x 4 - 9
resampler           (``HISTORY_DEPTH`` 4), samples taken from the window history
buffer and states   IDLE, ARMED and RUN with the start condition, the lock bit of each window,
                    lane-0 matches, underrun, lock loss and the vector marked last
compare             fail bits, saturating fail counters, compare, slip and record counts, vector
                    index, fail records with lane and index
top                 staging in banks of 64 words handed over when full or at the last word, one
                    word to all enabled slices against a credit, credits returned a few cycles
                    after each compare, log banks with release, pending pattern done and swap,
                    drop counts
==================  ==================================================================================

The slices leave reset two windows after ``rst_n`` is released, as seen at
the model's input, and a write of ``LOOP_CFG`` or ``LOOP_RATE`` reaches the
model in the window whose loop update first uses it, eight cycles after the
bench decides to write it (``+loop_write_cycles`` changes this). With these two alignments the model's loop
follows the slice's bit for bit, which every run checks through the cycle in
which ``pe_lock_o`` rises and through the lane of every fail record. The
staging and credit timing of the top model is approximate, so the runs keep
their matches and ends away from the start level and from an empty buffer.


Checks
======

Every run checks what applies of the following, at the end of each pattern.

* Every fail record read from the log (slice, lane, vector index, fail bits)
  against the records that the model made, in vector order per slice. Records
  logged plus ``LOG_DROP<k>`` equal the records made.
* ``COMPARE_COUNT``, ``RECORD_COUNT``, ``VECTOR_INDEX``, ``SLICE_STATUS`` and
  all 32 fail counters of every slice against the model.
* The model against the stimulus: every vector compared once, and the fail
  bits that the pins give.
* ``pe_fail_o``: each bit is high in no more cycles than its fail counter and
  in at least half as many, since one cycle carries both lanes.
* ``pe_lock_o`` rises five cycles after the window in which the model locks.
* ``LOOP_STATUS`` bits 11:0 equal one of the model's rate words of the
  last 48 cycles (``strobes``).
* During a memory test (``bist_fault``), ``BIST_STATUS`` shows no fail bit
  without its done bit, and every done bit is clear before and set after its
  unit's length (staging pair 642, log pair 2,562 and slice 777 cycles from
  their starts, with 16 cycles of margin).
* ``IRQ_STATUS``, ``axi_irq_o`` with ``IRQ_ENABLE``, ``LOG_COUNT``, the
  release and swap, ``CREDIT<k>``, ``STAGE_STATUS`` and ``STATUS``.
* AXI responses (OKAY or SLVERR and read data 0) and TAP captures.

Monitors check in every cycle that ``scan_out_o`` is low, that ``pe_lock_o``
equals the model's lock state after the window of five cycles before (outside
reset), that ``vs_ready_o`` is low from the first edge after ``rst_n`` is
asserted, that ``tap_tdo_o`` changes only on a falling edge of ``tck`` while
it is enabled, that ``tap_tdo_oe_o`` is high in the shift states and low in
Run-Test/Idle, and that no AXI response arrives while none is awaited.


Runs
====

A run is chosen with ``+test=NAME``. Each starts from all three resets.

==============  ===========================================================  ===========================
run             stimulus and checks                                          covers
==============  ===========================================================  ===========================
``workload``    3,000 vectors on all four slices streamed at one word a       throughput, R3, power
                cycle, each DUT clock at 900 MHz with a phase wander of 1.6   activity
                cycles, 24 injected fails; start level 128 so that compares
                begin while staging still has room
``bist``        MBIST start through the TAP, a second start while it runs     R13, BIST goal
                (refused), ``tap_trst_n`` during the test, log window
                SLVERR and ``vs_ready_o`` low while it runs, every macro's
                done and fail bits, the all-passed and refused bits, the
                refused flag cleared through the TAP
``lanes``       match in lane 0 of a one-edge window, lane 0 and lane 1 of    R1, R9, C3, end-of-pattern
                two-edge windows, and a match word shown while the loop       drain, deskew
                acquires (fourth slice); fails on vectors 0, 1, 2, 7, 150
                and 299; then a match below the start level (ignored), and
                the last vector in lane 0 and in lane 1 of two-edge windows
                with a 300-vector pattern that leaves a partly filled
                staging bank; data 2.5 samples after the edge with strobes
                at 5 and 7, pins 3 and 12 three samples later and pin 7
                two earlier, taken out by ``DESKEW_LO`` and ``DESKEW_HI``
``loop``        2-sample phase steps either way with unit phase gain,         R2, R14, C5, lock count 0,
                a ramp to 925 MHz and back, lock held throughout; the         slip count
                fourth slice loses its clock after vector 500, the loop
                latency is measured, the slice realigns from
                ``VECTOR_INDEX`` on a new match and completes; then
                18 clock stops with the missing edge at samples 0 to 7
                in lane 0 and in lane 1 (`Stopped clocks`_); then the
                first slice alone, its clock stopped while ``LOOP_CFG``
                takes lock count 0 and ``LOOP_RATE`` 0x880, restarted
                at 8.5 samples with the lock rise checked against the
                model, and a 600-vector pattern with fails run to its
                end; with the clock stopped again ``SLIP_COUNT`` equals
                the model's count exactly (102 windows with no edge,
                more than 32 required), and every counter reads 0 after
                ``CLEAR_COUNTS``
``credits``     DUT clocks at 1.02 GHz with ``LOOP_RATE`` 0x70F on three      R3, R12, underrun
                slices; credits and occupancy add to 256 on all four while
                the buffers fill; the fourth slice, full and without a
                credit, is then disabled and must not hold back the others;
                at least 100 two-edge windows per slice; every credit home
                at the end; then a 600-vector pattern on the first three
                slices whose stream stops after 320 words: each slice
                underruns and waits in ARMED with the underrun flag set,
                occupancy 0, ``VECTOR_INDEX`` and ``COMPARE_COUNT`` at
                320, ``STATUS`` busy and not done, ``IRQ_STATUS`` bit 1
                and ``axi_irq_o`` high and every credit home; the flag
                cleared by W1C leaves the slice ARMED and clears
                ``IRQ_STATUS`` bit 1, and with the rest of the stream
                the slices realign at vector 320 and complete. The stall
                is a multiple of 64 words, because staging hands a bank
                over only when it is full or holds the last word. Then
                the first slice meets ``START_LEVEL`` at its boundary
                (`Draw with seed 3`_)
``fails``       every pin failing in every DUT cycle on all four slices      R4, merge order, fail
                for 400 vectors: a full log bank, records logged plus        counter saturation
                dropped equal the failing DUT cycles, the drop interrupt;
                from the record at which the fourth slice first appears,
                the bank takes the slices in turn; then ``ARM`` alone and
                65,199 more vectors, which take every fail counter 64
                fails past 0xFFFF: all 128 read 0xFFFF and equal the
                model, and in every slice the model's windows place
                single fails on a full counter
``log``         fails on the last 40 vectors of two slices, the count         R5, C1, last flags
                fixed at the interrupt; a pattern with 150 records read
                in part, then a pattern that ends before ``LOG_RELEASE``:
                no swap and no interrupt until the release, the first
                pattern's records read whole, then the second's; then
                258 single-vector patterns on the first slice alone,
                sent back to back with its buffer full, so that a last
                vector lies once in every slot of both banks:
                ``COMPARE_COUNT`` 258, ``RECORD_COUNT`` 0,
                ``VECTOR_INDEX`` 0, IDLE and done, ``pe_fail_o`` low,
                every credit home, the pending pattern done and both
                log releases
``resets``      ``rst_n`` with a slice read outstanding (SLVERR), the AXI     R6, counters at reset,
                side during the core reset, a core read waiting across the    core write during reset
                release; ``axi_aresetn`` with a slice write outstanding
                (the write lands, the first read after it is served);
                ``tap_trst_n`` in the middle of a scan (IDCODE in the first
                scan after it); the pattern completes throughout. Every
                fourth vector from 20 to 56 fails on all pins of every
                slice, and before the core reset the first slice's 32
                fail counters must be non-zero and equal the model's.
                After ``rst_n`` every counter of all four slices reads
                0, except ``SLIP_COUNT``, which must equal the model's
                count or lie one slip behind it, because the wandering
                clocks slip again once the loops relock. After the
                pattern a second ``rst_n`` holds back a write of
                ``CTRL``, which is accepted only after the release and
                lands with OKAY
``refuse``      BIST starts during a pattern, with unread records and with   R13, C4, records in the
                vectors in staging and the buffers, each refused and         logging bank
                flagged; the vectors and records intact afterwards; a start
                with the design empty is accepted and passes; then a start
                with two records in the logging bank and every other
                condition of the start rule met (256 vectors of a longer
                pattern compared, each slice disarmed after its underrun),
                which must be refused with the earlier done bits kept
``regs``        reset values, read and write of every register, unused        register map, TAP
                offsets, unmapped addresses, partial strobes, a read and a
                write offered together, IDCODE, BYPASS, an unlisted
                instruction, the SCAN register; at the end every counter
                of all four slices, ``SLIP_COUNT`` and the 16
                ``FAIL_COUNT`` registers included, reads exactly 0.
                ``LOOP_STATUS`` reads 0x00000800 after reset, before
                any DUT edge
``strobes``     DUT clocks at 1.02 GHz on planned pins; the loop boundaries   strobe select, resampler,
                on every slice and ``LOOP_STATUS``; four patterns of 300      phase detector, lane-1
                vectors with four ``STROBE_CFG`` and ``DESKEW`` settings      records, last flags
                that give every pin strobe-A offsets of 0, 8, 10 and 20
                (strobe B two samples later, except where both sums are
                negative and clamp to 0); every other lane-1 compare
                fails, on all pins or on one, and one vector in 32;
                then patterns of 3, 1, 2 and 1 vectors into empty buffers.
                The run requires that every pin-strobe of both lanes took
                selects with each of the five bits set and clear, that
                every pin took history samples 0 to 30, and that lane-1
                records set and cleared each of the 32 fail bits on every
                slice
``bist_fault``  stuck cells in staging bank A, log bank B and one bank of    R13, BIST goal
                each slice, through ``+mem_fault``; two memory tests
                through the TAP, each polled every 100 cycles: exactly
                macros 0, 3, 5, 6, 9 and 10 fail, in ``BIST_STATUS`` and
                in the MBIST register, with the all-passed bit clear
==============  ===========================================================  ===========================

Figures
-------

==================================  ========  ==============================================================
line                                run       meaning
==================================  ========  ==============================================================
``FIGURE in_words_per_cycle``       workload  words accepted over the cycles from the first word offered to
                                              the last accepted (goal 0.995 at least)
``FIGURE compares_per_dut_cycle``   workload  compares counted by the four slices over four times the
                                              pattern's DUT cycles (goal exactly 1)
``FIGURE slips``                    workload  windows with no DUT edge and with two, from ``SLIP_COUNT`` of all
                                              four slices (goal 4 at least), and each slice must also show both
``FIGURE mbist_cycles``             bist      core cycles during which ``vs_ready_o`` is low for the test
                                              (goal 5,000 at most)
``FIGURE loop_latency_cycles``      loop      cycles from the window of the missing edge to the fall of
                                              ``pe_lock_o``, which is the latency from the pins to the strobe
                                              select (6 at most), because ``pe_lock_o`` is one flop after the
                                              loop's decision and the strobe select one stage after it
==================================  ========  ==============================================================

BIST lines
----------

The ``bist`` and ``bist_fault`` runs print, for every memory test, one line
per macro and a total, which the BIST results are made from:

.. code-block:: text

   BIST MACRO <index> <instance path of the macro> <engine> done_cycle <cycles> <pass|fail>
   BIST TOTAL <cycles>

The index is the macro's bit in ``BIST_STATUS`` (`Interface Specification
<interface.html>`__, section Top core registers), and the engine is
``staging``, ``log`` or ``slice0`` to ``slice3``. The done bits are set by
engine, both macros of a pair in the same cycle, so the two macros of a pair
show their engine's done cycle. The result is the macro's own fail bit, read
with its done bit. Cycles count from the one in which ``vs_ready_o`` fell for
the test, as ``FIGURE mbist_cycles`` does. ``done_cycle`` dates the read that
first showed the done bit set and ``TOTAL`` the read that first showed all
twelve, so both lie up to one polling interval after the event.

==============  ============================================  ===============================
run             read                                          polling interval
==============  ============================================  ===============================
``bist``        MBIST register through the TAP, dated at its  47 ``tck`` cycles (about 846
                Capture-DR                                    core cycles) from scan to scan
``bist_fault``  ``BIST_STATUS`` over AXI, dated at the read   90 cycles plus the read, 102
                response                                      core cycles
==============  ============================================  ===============================

In ``bist`` the refused start, the TAP reset and the IDCODE scan lie between
the start and the first scan that reads the done bits, which therefore comes
about 2,080 cycles after the start.


Watchdog
--------

Every run has a watchdog of 200 us of simulated time, which ``+limit_us=N``
changes. When it fires, the run prints the last step it reached and ends
with ``BENCH FAIL``. The twelve runs simulate 289,574 core cycles together
and take about 11 s in Verilator (``make sim``), 3 s more than before the
fail counters were saturated in ``fails``. The start-level tests of
``credits`` and the reset read of ``LOOP_STATUS`` in ``regs`` added 1,970 of
them. The longest runs are ``fails`` with 79,259 cycles (88 us at
1.111 ns), ``refuse`` with 65,641 and ``regs`` with 34,389. In release 1.2
they simulated 151,664 cycles in about 10 s. In release 1.0 the tests of
lock count 0, the stalled stream, the last flags and the counters at reset
added 11.9% to the 123,458 cycles of the runs before them.


Running
=======

The bench is compiled once and each run is a plusarg of the same binary.
From the project's root:

.. code-block:: sh

   mkdir -p build/tb
   echo rtl/common/tseq_pkg.sv > build/tb/files.f
   ls rtl/common/*.sv rtl/models/*.sv tb/cells/*.sv rtl/slice/*.sv rtl/top/*.sv \
      | grep -v tseq_pkg.sv >> build/tb/files.f
   printf '%s\n' tb/tseq_tb_pkg.sv model/tseq_model_pkg.sv tb/tseq_axi_master.sv \
      tb/tseq_tap_driver.sv tb/tseq_tb.sv >> build/tb/files.f
   verilator --binary --timing -Wno-fatal --top-module tseq_tb \
      -f build/tb/files.f -Mdir build/tb/obj -o tseq_tb -j 4
   for run in workload bist lanes loop credits fails log resets refuse regs strobes; do
      build/tb/obj/tseq_tb +test=$run +period_ns=1.111 | grep -E '^(FIGURE|ERROR|BENCH)'
   done

``+verbose`` prints each step, and ``+corrupt_word=N`` gives the model a
wrong expectation for the Nth accepted stream word, which every run with a
pattern must then report. ``bist_fault`` needs its stuck cells, for
instance:

.. code-block:: sh

   build/tb/obj/tseq_tb +test=bist_fault +period_ns=1.111 \
      +mem_fault=u_staging.u_bank_a:17:200,u_log.u_bank_b:201:33:0,u_slice0.u_back.u_buffer.u_bank1:100:63,u_slice1.u_back.u_buffer.u_bank0:0:0:0,u_slice2.u_back.u_buffer.u_bank1:127:31,u_slice3.u_back.u_buffer.u_bank0:64:5

which is its entry in both design descriptions. The loop demonstration runs
alone:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal model/tseq_model_pkg.sv \
      model/tseq_loop_demo.sv --top-module tseq_loop_demo -Mdir build/tb/demo -o demo
   build/tb/demo/demo

The four-state run takes the same file list and plusargs in the four-state
simulator, through the make function ``simulate`` (*Tools*, section Steps). It
shows that no control output is unknown after reset and that the checks
pass with unknowns propagated.


Deliberate faults
=================

Each check was seen to fail on a bad input. ``+corrupt_word=150`` makes
every run with a pattern fail on its record and counter checks. Broken
copies of the RTL, built outside the project, were caught as follows.

=======================================================  ============================
fault                                                    caught by
=======================================================  ============================
credit count capped at one vector a cycle                ``credits``, ``workload``
phase detector without the pending-correction            ``loop``
compensation
start level ignored                                      ``lanes``
lock bit ignored for the match                           ``lanes``
lock loss not stopping RUN                               ``loop``
disabled slice kept in the credit check                  ``credits``
lane 1 after a lane-0 match not compared                 ``lanes``
pattern done without waiting for the record queues       ``log``
swap without ``LOG_RELEASE``                             ``log``
queue drops not counted                                  ``fails``
BIST start rule ignored                                  ``refuse``
access cut by the core reset answered OKAY               ``resets``
wrong IDCODE                                             ``regs``, ``bist``
a BIST fail bit stuck at 1                               ``bist``
a stuck cell in one slice macro (``+mem_fault``)         ``bist``
the slice of commit f2d9100, which compares the DUT      ``loop``
cycle of a missing edge found one window late
lane 1 kept when the next window finds its edge missing  ``loop``
lane 0 dropped without the half-period bound (bit 10 of  ``loop``
the bound stuck at 0)
=======================================================  ============================

On the RTL of commit f2d9100 the first stop (sample 0 at 8.06 samples, found
one window late) reads ``VECTOR_INDEX``, ``COMPARE_COUNT``, ``RECORD_COUNT``
and ``CREDIT2`` one above and the occupancy one below, with four fail counters
and ``pe_fail_o`` stepped by the compare against the stale pins. Every later
stop found one window late adds one more compare: samples 0, 1 and 5 to 7 at
8.06 samples, samples 5 to 7 in lane 0 at 7.23 samples and both lane-1
cases. With lane 1 never dropped, only the two
lane-1 cases fail. With the bound's bit 10 stuck at 0, lane 0 is dropped
from the last measured edge on at 8.06 samples, and the stop at sample 2
reads ``VECTOR_INDEX`` one below, because the real cycle before it was lost.

The pending-correction fault passes with the reset phase gain of 1/2, where a
correction applied twice still lands on the edge, which is why the ``loop``
run steps its first two slices with unit gain.

The requirements of the ``strobes`` run on its own stimulus were seen to fail
as well: with two of its four strobe settings the select and history
requirements fail, and with the hunt cut to 300 cycles the boundary cases are
reported as not reached. A ``LOOP_STATUS`` check against the model's rate
word plus one fails on every slice.


Results
=======

Against the RTL of this revision all twelve runs pass (``make sim``), with
the same outcome, the same figures and the same BIST lines in Verilator and
in the four-state simulator. The sign-off bench check passes on the top and on
the slice (which runs the same bench with the slice as ``dut.u_slice0``).

==============  ======  ===============================================================
run             result  figure
==============  ======  ===============================================================
workload        pass    0.9997 words a cycle, 1.0000 compares per DUT cycle, 123 slips
bist            pass    2,566 cycles, BIST TOTAL 2,929 by the TAP
lanes           pass
loop            pass    5 cycles loop latency, 18 clock stops
credits         pass
fails           pass
log             pass    47 of 80 records of the end-of-pattern case logged, 33 dropped
resets          pass
refuse          pass
regs            pass
strobes         pass
bist_fault      pass    BIST TOTAL 2,664 and 2,665 over AXI
==============  ======  ===============================================================

The log run shows that two slices failing in every DUT cycle give two
records a cycle, which the merge's single write a cycle and the four-record
queues cannot keep, so the end-of-pattern case loses records to the drop
counters while the interrupt and the read-out are correct. With ``+verbose``
the run prints ``47 of 80 records logged`` (``LOG_COUNT`` at the interrupt
against the records that the model made), and its check that the records
logged plus ``LOG_DROP<k>`` equal the records made of each slice then gives
the other 33 as dropped and counted. The figures are those of the 1.2 bench
(``make sim``).


Release 1.3
===========

Release 1.3 adds two parts to the twelve runs, and changes what four of them
expect (*Vanern-TSEQ Specification*, section Release 1.3). The sign-off
design check allows at most twelve runs, so ``regs`` ends with the re-arm
tests and ``refuse`` with the BIST interrupt tests. Each part starts from all
three resets and can also be run alone, as ``+test=rearm`` and
``+test=bist_irq``. At commit 3aa713d the testbench, the reference model
and the run list of 1.3 were part of the patch, and ``make r13-sim`` ran
them on the patched RTL. From release 2.0 on they are the mainline's, and
``make sim`` runs them.

==============  ===========================================================  ===========================
part            stimulus and checks                                          covers
==============  ===========================================================  ===========================
``rearm``       two patterns in a row, the first ending in an underrun and   G1, ``ARM`` clearing the
                the second in a lock fall, each re-armed without a W1C       flags
                write, raising ``IRQ_STATUS`` bit 1 twice; ``ARM`` clearing
                each flag from IDLE, ARMED and RUN; ``ARM`` with ``DISARM``
                clearing nothing; the ``ARM`` write swept from 3 cycles
                before to 4 after an underrun and a lock fall, with the
                flag clear at every offset and the compare count placing
                the same-cycle offset; then ``ARM`` clearing each flag of
                slices 1 to 3, each alone after a core reset
``bist_irq``    ``IRQ_ENABLE`` bits 4:0 and bits 31:5 reading 0; bit 4       G3, G5, G7, ``IRQ_STATUS``
                alone into ``axi_irq_o``; bit 4 at the end of a passing run  bit 4
                and not on a start refused with a slice armed; a W1C of
                bits 3:0 leaving bit 4; ``rst_n`` stopping a run without
                setting it, and ``axi_aresetn`` and ``tap_trst_n`` each
                alone during a run, which goes on and sets it; an access in
                the first cycle after each reset; the last cycle of the run
                found by reads of ``BIST_STATUS`` bit 24, then a W1C of
                bit 4 a cycle before it, in it and a cycle after it
==============  ===========================================================  ===========================

``bist`` and ``bist_fault`` also require bit 4 at the end of every run and
its W1C, ``bist`` and ``refuse`` require a refused start to set bit 2 and
not bit 4, and ``regs`` reads ``IRQ_ENABLE`` back as 0x1F. The ``ID`` and
IDCODE checks of ``regs``, ``resets``, ``bist`` and ``bist_irq`` compare
each field with the values of the specification, not with the package: in
release 2.0 0x7E510200 and 0x57E51001 (1.3: 0x7E510103 and 0x47E51001).

The ``rearm`` sweep does not need to know in which cycle the event falls.
Across the sweep the compare count and the slice's error flag order the
offsets, and exactly two of them (the cycle before the event and the cycle of
the event) must show every compare and no error. ``bist_irq`` finds the last
cycle of the run with five reads of ``BIST_STATUS`` around its nominal
offset, because the bench counts that offset from the fall of ``vs_ready_o``
as it sees it, which differs by a core cycle between the simulators: Verilator
finds the last cycle at offset 2560 and the four-state simulator at 2559
(``+verbose``).


All twelve runs of the 1.3 bench passed on the patched RTL in Verilator
(``make r13-sim`` at 3aa713d) and in the four-state simulator, and six of
them fail on the 1.2 RTL (run 024). The sign-off bench, gate-level and mutant checks of both 1.3
configurations run the same twelve runs on the patched RTL and on the 1.3
netlists. Fourteen hand mutants of the new logic, one line each, were all
caught (run 024).

At commit 3aa713d, ``make test-metal`` runs ``refuse`` at gate level in the four-state simulator
on the 1.3 netlists of both levels, and on a copy of the top's netlist with
the W1C clear term of ``IRQ_STATUS`` bit 4 left on its cluster's tie. The
first must pass and the second fail, which it does on the W1C of bits 3:0
that must leave bit 4 set.

Mutation check
==============

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic, and requires 26 and 14 of them caught. The check of the slice
runs the same bench with the mutant in the slice.

Top
---

With the twelve runs, the check of the top gives the following (runs 013 and
016, the first at commit 92b76c1). These figures predate the tests that
`Slice`_ describes. Coverage passes in the same check at 98.6% of lines and
95.2% of branches, as it did without ``strobes`` and ``bist_fault``. On the
RTL that drops the lane of a missing edge, the draw holds bit 10 of the
lane-0 half-period bound stuck at 0 in the third slice, which only the stops
of the ``loop`` run catch, and the figures below are unchanged.

=======  ========  ==========  ===================================
draw     caught    equivalent  before ``strobes`` and ``bist_fault``
=======  ========  ==========  ===================================
all      27 of 30  0           21 of 30
control  18 of 20  1           14 of 20
=======  ========  ==========  ===================================

The mutants that the ten other runs miss are caught as follows.

===========================================================  ==============
mutant                                                       caught by
===========================================================  ==============
lane-1 strobe-select MSB of one pin stuck at 0 (slice 1)     ``strobes``
one history sample of one pin inverted (slice 1)             ``strobes``
late wrap bound of the phase detector 8/256 sample off       ``strobes``
(slice 0)
fail bit 13 of the lane-1 record slot stuck at 0 (slice 1)   ``strobes``
occupancy decode of the head and second last flags, a case   ``strobes``
constant inverted and ``left_none`` stuck at 0
memory test of slice 3 never comparing its reads             ``bist_fault``
staging pair's engine in its write phase in every cycle      ``bist_fault``
log pair's engine started in its write phase                 ``bist_fault``
fail bits of BIST_STATUS captured before the unit's done     ``bist_fault``
===========================================================  ==============

Five survivors are left. No short run can reach three of them, and the other
two cannot show at the ports under the specified clocks.

* Bit 1 of the constant in the double-count saturation test of a fail counter
  (``count[15:1] == 0x7FFF``). It shows only once a counter holds 0xFFFA or
  more, which needs 65,530 fails of one pin-strobe.
* Bit 17 of a 32-bit drop counter stuck at 0, which needs 131,072 dropped
  records.
* Bit 25 of ``COMPARE_COUNT`` stuck at 0, which needs 2^25 compares.
* Bit 1 of the TAP's held MBIST command stuck at 1 while no new command is
  taken. The core takes the command two to three core cycles after the
  request rises, while the held value changes only at the next rising edge of
  ``tck``, 18 core cycles later at 900 MHz and 50 MHz. Only a core clock with
  fewer than three cycles in a ``tck`` period would show it.
* The bridge's request address following the AXI side while an access is
  outstanding. The AXI side can change that address only through
  ``axi_aresetn``, whose synchronizer reaches the address register after the
  top registers and the slice port have already registered the access, and
  the response of that access is then discarded.

The sign-off check runs the twelve runs alone, so it still counts the first three
as survivors. The runs of `Long counts`_ reach them, and each was seen to fail
on its mutant.


Long counts
-----------

Three runs of their own reach the three survivors that need long counts. They
are not among the twelve runs, so neither CI nor the sign-off bench check runs
them. ``make long-counts`` runs all three, and ``make test-long-counts`` also
checks each against its mutant. The bench simulates about 15,000 core cycles
a second, so the fail and drop counters are run through in full. 2^25
compares would take about 40 minutes, so ``COMPARE_COUNT`` starts from a
preload.

====================  ====================  ========  ======  ==============================
run                   counter               cycles    time    bench
====================  ====================  ========  ======  ==============================
``long_fails``        ``FAIL_COUNT<j>``     87,251    6 s     that of ``make sim``
``long_drops``        ``LOG_DROP<k>``       140,273   10 s    that of ``make sim``
``preload_compares``  ``COMPARE_COUNT``     4,193     0.2 s   with ``tb/tseq_preload.sv``
====================  ====================  ========  ======  ==============================

``long_fails`` needs ``+limit_us=150`` and ``long_drops`` ``+limit_us=300``.
Below that they fail with a message. Make passes 400.

In ``long_fails`` every pin of every slice fails in every vector, so each of
the 128 fail counters counts one fail per DUT cycle, and two in a window with
two DUT cycles. A first pattern of 65,530 vectors must leave every counter at
exactly 0xFFFA. A second of 4,096 vectors follows ``ARM`` alone, without
``CLEAR_COUNTS``, and every counter must then read 0xFFFF. The run counts
the two-lane windows of the second pattern from ``pe_fail_o``, which rises
once per window, and requires at least one per slice.

In ``long_drops`` every pin of slice k fails in the first 131,072 + 64(k + 1)
vectors of one pattern of 131,328. The log keeps 256 records, 64 from each
slice, and drops the rest. Each ``LOG_DROP<k>`` must equal the records of its
slice less those logged, and be at least 131,072. They read 0x00020000,
0x00020040, 0x00020080 and 0x000200C0.

``preload_compares`` runs on a bench built with ``tb/tseq_preload.sv``. That
module is bound into the testbench and deposits 0x01FFFF00 into the
``COMPARE_COUNT`` register of all four slices after the clear of ``ARM``, and
the model takes the same value. The preload skips the 33,554,176 compares
below that value, so the carries into bits 8 to 24 are made only once, at
the crossing into bit 25. A pattern of 255 vectors must then leave every
counter at 0x01FFFFFF, and a second of 256 vectors, after ``ARM`` alone, at
0x020000FF. The hierarchical references stay in that file, so the benches of
CI and of the netlist runs compile without them, and the run fails with a
message on a bench built without it. It runs on the RTL only.

``make test-long-counts`` first requires the three runs to pass. It then
builds each mutant on a copy of the RTL under ``build/mutants/``, changed by
sed in every instance of its module, and requires its run to end in BENCH
FAIL with an error that names the counter. It passed in 16.5 minutes.

====================================================  ====================  ===================================================
mutant                                                run                   first error
====================================================  ====================  ===================================================
``count[15:1] == 15'h7FFD`` in the two-lane           ``long_fails``        slice 0 ``FAIL_COUNT0`` reads 0x0FF70FF7 after the
saturation test                                                             second pattern
bit 17 of the drop counter register stuck at 0        ``long_drops``        slice 0: 64 records logged and 0 dropped, 131,136
                                                                            made
bit 25 of ``COMPARE_COUNT`` stuck at 0                ``preload_compares``  reads 0x000000FF, expected 0x020000FF
====================================================  ====================  ===================================================

Slice
-----

In run 013 (commit caaf7d0) the check of the slice caught 26 of 30 and 18 of
20, and six mutants survived. The tests of lock count 0, the stalled stream,
the last flags and the counters at reset were written to catch them. With
the testbench of commit 1550ed5 the check catches every mutant of both draws
and proves one more equivalent. These figures come from a partial run of the
check alone (``--only mutants``), not from a release run.

=======  ========  ==========  ================
draw     caught    equivalent  before the tests
=======  ========  ==========  ================
all      30 of 30  1           26 of 30
control  20 of 20  0           18 of 20
=======  ========  ==========  ================

The six mutants that survived before are caught as follows.

===========================================================  ==================
mutant                                                       caught by
===========================================================  ==================
the loop's test for a lock count of 0 stuck at 0, so that    ``loop``
a count of 0 no longer acts as 1
last flag of buffer slot 42 (even bank, address 21) stuck    ``log``
at 0
the pointer's underrun output stuck at 0                     ``credits``
bit 14 of the cleared value of ``SLIP_COUNT`` bits 15:0      ``loop``, ``resets``,
stuck at 1                                                   ``regs``
bit 4 of the increment of ``SLIP_COUNT`` bits 15:0 stuck     ``loop``
at 0
reset of the fail counter of pin-strobe 1 never applied      ``resets``, ``regs``
===========================================================  ==================

Draw with seed 3
----------------

The draw is fixed by its seed. With ``--seed 3`` the all-module half of the
top's check left five mutants of 1.2 logic alive, each in a unit that the
runs exercised without judging the point in question. All five are now
caught by tests in the twelve runs.

======================================================  ============  ==============================================
mutant                                                  run           first error
======================================================  ============  ==============================================
the test for a page other than 0 stuck at 0 in the      ``resets``    the ``CTRL`` write answered SLVERR, and
core-window decode of an AXI write, so that a core                    accepted while the core was in reset
write is taken while the core is in reset
the test of ``count == 0xFFFF`` stuck at 0 for a        ``fails``     slice 0 ``FAIL_COUNT0`` reads 0x003F003F past
single fail in fail counter 0 of slice 1, which then                  saturation, expected 0xFFFFFFFF
wraps
the log's flag of an empty logging bank stuck at 1      ``refuse``    ``BIST_STATUS`` reads 0x01000000 (running),
                                                                      expected 0x02FFF000 (refused)
bit 0 of the merge's last granted slice stuck at 1,     ``fails``     a full bank holds no record of slices 1 and 3
so that slices 1 and 3 are passed over while 0 and 2
hold records
element 4 of the slice BIST taken as ascending          ``bist_       the banks with coupling faults pass
                                                        fault``
======================================================  ============  ==============================================

``make test-mutants-3`` first runs ``make sim``. It then builds each of the
five, and the four of the slice's draw below, on a copy of the RTL under
``build/mutants/``, changed by sed in every instance of its module, and
requires its run to end in BENCH FAIL with an error that names the check.
With all nine it passed in 29 minutes at commit d88d621, on a loaded
machine.

The fifth survivor inverts bit 1 of the constant 4 in the slice BIST's test
for a descending element, so that element 4 (down r1, w0) runs upward and
element 6, which only waits for the last check, counts as descending. The
done and fail bits and the length of the test do not change, and stuck cells
are found in the same element in either order. The ``bist_fault`` run
therefore also gives each slice's fault-free bank a coupling fault that only
a descending element 4 finds (`Stuck cells`_). On the mutant those four
banks pass, and the run fails with ``macros 0x669 failed, 0xff9 expected``.

With these tests, and those of the slice's draw below, sign-off's check of
the top at commit d88d621 caught 30 of 30 in the all-module half and 17 of
20 in control logic with ``--seed 3``, 28 of 30 and 18 of 20 with the
default draw, and 28 of 30 and 16 of 20 with ``--seed 2``, each over its
bar. The control survivors of ``--seed 3`` are the chip enable of staging
bank B held high, which only adds reads of that bank, the staging-empty term
of the BIST start rule held at 1, and the distribution's test for at least
one enabled slice held at 1. No run yet starts BIST with words held in an
open staging bank while the buffers are empty, or offers a word with every
slice disabled. The same seed does not always draw the same control half:
an earlier run on the same sources drew an inverted address term of the
log's BIST engine in place of the distribution's term, caught it, and read
18 of 20.

The slice's check with ``--seed 3`` draws its own mutants and places each in
all four slice instances. On the bench before the tests below it caught 24 of
30 in the all-module half, two short of the bar. Two of its survivors, and
one of the control half, lay in the start condition of the vector pointer, which is prepared a cycle
ahead for every occupancy that the cycle can leave (*Slice Compare and
Vector Buffer*, section Pointer and state). The runs had met that condition
only with the buffer above ``START_LEVEL`` or with the vector marked last in
it. At the end of ``credits`` the first slice meets that boundary on a
steady clock of 8.0 samples and with the stream still, so that the occupancy
at each match is known. Staging hands a bank on only when it is
full or holds the last word, so the buffer holds 64 vectors of a pattern of
72.

=================================================  ==========================================================
case                                               required
=================================================  ==========================================================
64 vectors, ``START_LEVEL`` 65, a match            refused: ARMED with 64 vectors, nothing compared
``START_LEVEL`` written to 64, a match             taken: 64 compares, ``VECTOR_INDEX`` 64, then the
                                                   underrun
``START_LEVEL`` 48, ``ARM`` in RUN in a window     ARMED with 33 to 47 vectors and no underrun, although
that retires one vector while none is written      every DUT cycle after the ``ARM`` carries the match word
=================================================  ==========================================================

The ``ARM`` is launched 24 cycles after the window of the match and given to
the model 5 cycles after its launch, in the window in which the slice takes
it, so ``COMPARE_COUNT`` and ``VECTOR_INDEX`` are also compared with the
model there. Both patterns are then completed and checked against the model
like every other. These tests add 1,916 cycles to ``credits``.

==========================================================  ===========  ===============================================
mutant                                                      run          first error
==========================================================  ===========  ===============================================
bit 4 of the occupancy stuck at 1 in the pointer's start    ``credits``  ``SLICE_STATUS`` 0x00000015 after ``ARM`` in
test for a window that retires one vector, which takes the               RUN below ``START_LEVEL``, the slice having
occupancy left by such a window as 16 higher where that                  started again and underrun
bit is 0
the case item of a window that writes one vector and        ``credits``  ``SLICE_STATUS`` with 64 vectors at
retires two stuck at 1, which compares a still buffer one                ``START_LEVEL`` 64 reads 0x00004005, nothing
below its occupancy                                                      compared
the case item of a window that retires two vectors          ``credits``  the same
inverted (control half), which compares it two below
bit 1 of the reset value of the phase error in              ``regs``     ``LOOP_STATUS`` reads 0x00020800 after reset
``LOOP_STATUS`` inverted
==========================================================  ===========  ===============================================

With these tests the slice's check with ``--seed 3`` caught 27 of 30 in the
all-module half and 19 of 20 in control logic, each over its bar, at commit
d88d621 (``--only lock,design,bench,coverage,mutants``), with 30 of 30 and
20 of 20 with the default draw and 28 of 30 and 18 of 20 with
``--seed 2``. Three
all-module survivors of the slice are left, and no test has been written
for them.

* The saturation test of the zero-edge half of ``SLIP_COUNT`` held true,
  which shows only after 65,536 windows with no DUT edge.
* Bit 0 of the phase detector's distance from the last edge stuck at 1,
  which moves the half-period bound of a predicted lane by 1/256 sample. It
  shows only at a missing edge whose lane is predicted exactly half a period
  after the last measured edge.
* The edge finder's second edge taken at sample 6 where it lies at sample 7,
  which moves the same distance by one sample. It shows only when the clock
  stops after a two-edge window whose second edge lies at sample 7, with a
  lane predicted within a sample of the half-period bound.

The control survivor holds bit 1 of the slice BIST's address at 1 in the idle
cycle after each element, so that every element after the first skips two
words. It has not been examined further.


Limits
======

* The lanes of fail records are compared with the model, whose loop is
  aligned to the slice by the two alignments above. A change of the reset
  latency of the slices, or of the register path to the loop, shows as lane
  and lock-time mismatches rather than as a wrong compare.
* The top model's staging and credit timing is approximate, so the exact
  start of a pattern at the start level is checked only with the stream
  still (`Draw with seed 3`_), not while vectors arrive. The slice back end's
  unit bench covers the rest. An underrun is checked in the
  ``credits`` run once the stream has stopped and the buffers are still.
* ``pe_fail_o`` is checked per bit over the pattern, not cycle by cycle.
* Planned pins and the loop boundaries rely on the model predicting each
  window's lanes and edge positions exactly, so a loop that differs from the
  model shows in the ``strobes`` run as fails and lock mismatches rather than
  as a wrong strobe.
* The ``fails`` run saturates every fail counter, but only ``long_fails``
  is built to give a counter two fails in one window close to its limit,
  and only the long counts reach the upper bits of the 32-bit counters
  (`Long counts`_).
* Scan shift and capture are left to the scan simulation, and the netlist
  runs to sign-off.
* The credit balance is checked when the buffers are still, not in every
  cycle, since the words and credits in flight are not visible at the ports.


Release 1.2
===========

The tests of ``LOCK_STATS`` that release 1.1 added are part of the testbench
and the reference model, as the register is part of the RTL. Release 1.2
changes only the revision values that the runs expect. The twelve runs
simulate 151,664 core cycles, against 142,218 on the bench of release 1.1.

The model counts ``LOCK_STATS`` window by window, with the lock bit that each
window carries and the state that the window meets at the pointer. A window
whose lock bit falls while the slice is ARMED or in RUN adds a lock loss, and
the first window in RUN adds a match. Each field stops at 65,535, and
``CLEAR_COUNTS`` and reset clear both.

=================  ========================================================================
run                added checks
=================  ========================================================================
every run with a   ``LOCK_STATS`` of every slice in the pattern against the model at each
pattern            pattern's end, beside the other counters (``workload``, ``lanes``,
                   ``loop``, ``credits``, ``fails``, ``log``, ``resets``, ``refuse``,
                   ``strobes``)
``loop``           before the stops of the third and fourth slices, a lock fall in IDLE
                   leaves ``LOCK_STATS`` as last read; after stop c of a slice (from 0)
                   it reads c+1 lock losses and c+1 matches; each slice's pattern ends
                   with its clock stopped behind the last vector, which adds a match and
                   no loss (8 losses and 9 matches on the third slice, 10 and 11 on the
                   fourth); ``LOCK_STATS`` 0 after ``CLEAR_COUNTS`` at 8.5 samples
``resets``         ``LOCK_STATS`` 0 on all four slices after ``rst_n``
``regs``           ``LOCK_STATS`` of all four slices 0 after reset and after a write of ones;
                   ``ID`` over AXI (part number 0x7E51, major revision 1, minor revision
                   2); IDCODE through the TAP after a reset by TMS and by instruction
                   (version 3, part number 0x7E51, manufacturer 0x000, bit 0 set); then
                   the sequence below on the first slice
=================  ========================================================================

In the ``regs`` sequence the first slice runs alone on a steady clock of 8.0
samples whose edges lie early in their windows, so that a missing edge is
found in the window that was to carry it. The cycle of a lock fall or of a
match is predicted from the source's edge times, and ``CLEAR_COUNTS`` is
launched at a chosen ``axi_aclk`` edge relative to it. The first clear is
sent 14 cycles ahead of the window of a missing edge, and the compares that
it lets through give the distance at which the later clears are placed.

==================================================================  =============================
case                                                                ``LOCK_STATS`` must read
==================================================================  =============================
lock fall in IDLE before any ``ARM``                                0 losses, 0 matches
``CLEAR_COUNTS`` ahead of a lock fall in RUN, the distance given    1 loss, 0 matches
by the compares counted after it
``CLEAR_COUNTS`` while ARMED, then a realignment from               0 losses, 0 matches
``VECTOR_INDEX``
``CLEAR_COUNTS`` in the cycle of the lock fall, which is also the   0 losses, 0 matches, and no
cycle of the last compare                                           compare counted
end of the realigned pattern                                        the model's counts
``CLEAR_COUNTS`` after a match                                      0 losses, 0 matches
``CLEAR_COUNTS`` in the cycle in which RUN is entered, one cycle    0 losses, 0 matches, and all
ahead of the first compare                                          24 compares counted
clean end, the clock stopped behind the last vector and found       0 losses, 1 match
missing in IDLE
a new ``ARM`` (no clear) and a lock fall in ARMED                   1 loss, 1 match
writes of all ones and all zeros to 0x3C                            1 loss, 1 match
``rst_n`` alone                                                     0 on all four slices
24 missing edges on a clock that relocks at once, with lock count   24 losses, and the model's
1, ``START_LEVEL`` 0, an empty buffer and the match word on every   matches (at least 24)
DUT cycle, so that the slice enters RUN and underruns in turn
==================================================================  =============================

``bist`` and ``resets`` read the IDCODE after ``tap_trst_n``, and ``regs``
reads ``ID`` and the IDCODE as above. Each field is compared alone (part
number, major and minor revision of ``ID``, and version, part number,
manufacturer field and bit 0 of the IDCODE), so an error names the field.
The runs expect 0x7E510102 and 0x37E51001, the values of release 1.2, where
release 1.1 gave 0x7E510101 and 0x27E51001. The RTL and both netlists take
the revision fields from the revision cells (*Register Access and TAP*,
section Revision bits), so these reads cover them wherever the bench
runs.

Saturation
----------

The plusarg ``+saturate`` extends the ``regs`` run beyond the sequence above
and drives both fields into saturation. The missing edges continue until the
model's match count is 8 short of 65,535, where both fields must read the
model's counts exactly. They must then read 65,534 losses and 65,535
matches, 65,535 and 65,535 after one more loss, and the same after three
more. The run simulates about 468,000 core cycles (520 us), so it needs
``+limit_us=800`` or more. With a smaller limit it fails with a message
instead of being stopped by the watchdog. ``make saturate`` runs it with
``+limit_us=1000``, and ``make signoff`` runs that after the checks. On the
bench of release 1.1 (commit baa7234) it passed with 65,538 missing edges in
467,733 cycles, in about 20 s of simulation. It is not one of the twelve
runs, so neither CI nor the sign-off bench check runs it.
