============
Top Datapath
============

The core domain of the top stages the vector stream, sends it to the slices
against credits, merges their fail records into the log, decides pattern done
and runs the memory test of its four macros. The ports, the register map and
the outcomes that software sees are given in the `Interface Specification
<interface.html>`__. The AXI slave, the bridge and the TAP are described in
`Register Access and TAP <access.html>`__.

========================  ================================================================
module                    function
========================  ================================================================
``tseq_top``              reset synchronizers, slices, slave, TAP and the units below
``tseq_stream_in``        ``vs_*`` port flops and ``vs_ready_o``
``tseq_staging``          staging banks A and B, fill and drain control, the distribution
                          register beside the macros
``tseq_distribute``       credit counter per slice and the send check
``tseq_slice_port``       one per slice: every north port of the slice registered once
                          more, and the slice's reset flop
``tseq_record_queue``     one per slice: four records, 0 to 2 in per cycle
``tseq_log_merge``        round-robin merge into one record per cycle
``tseq_log``              log banks A and B, record count, drop counters, hand-over
``tseq_pattern_done``     pattern-done condition, release and swap
``tseq_top_regs``         top core registers on the core-register bus
``tseq_bist_ctrl``        start rule, engine start, per-macro status, end of a run
``tseq_bist_engine``      March C- on one macro pair (staging pair and log pair)
========================  ================================================================

Every ``tseq_slice_port`` is meant to be placed beside the north edge of its
slice, so that each slice-to-top path has a full cycle on either side of the
channel.


Vector path
===========

A word moves through the vector path as follows when it completes its
staging bank, its bank's turn to drain has come and every enabled slice holds
a credit. Cycle 0 is the cycle in which ``vs_valid_i`` and ``vs_ready_o`` are
both high.

=====  ======================================================================
cycle  work
=====  ======================================================================
0      word captured by the port flops at the end of the cycle
1      word written into the filling bank, which is handed to the drain side
       at the end of the cycle
2      send decision, credit counters decremented, bank read
3      macro output selected into the distribution register
4      slice port register
5      ``vec_valid_i`` high at the slice
=====  ======================================================================

The earlier words of a bank wait in it until the bank is handed over, which
happens when its 64th word or its word marked last is written. The drain side
then reads one word a cycle, in every cycle in which the send check passes.

Stream input
------------

``vs_ready_o`` comes straight from a flop. It is set for the next cycle only
if the word that the port flops will then hold, if any, is certain to be
written in that cycle. A word held in the port flops is therefore never
overwritten, and the port flops load in every cycle in which ``vs_ready_o`` is
high. The flop is cleared by the core reset at the first rising edge of
``clk`` after ``rst_n`` is asserted, and set again one cycle after the core
leaves reset.

``vs_ready_o`` is also held low for the two cycles that follow the arrival
of a BIST start request in the core (the request is decided in the first of
them), and for the whole test if the request is accepted.

Staging
-------

The two ``fakeram7_64x256`` banks are single-port, so a bank either fills or
drains, never both. Banks fill in turn (A, B, A, ...) and drain in the same
order. A bank that has been handed over is addressed by the drain pointer,
any other by the fill count, so each macro's address is a 2:1 choice between
two flops.

Throughput is one word per cycle through a swap of the banks. When a bank
receives its 64th word in cycle t and the other bank gives its last word to
the drain side in the same cycle t, the next stream word is written into the
freed bank in cycle t+1 while the full bank is read from cycle t+1. The
ready flop looks at the next state of both banks, so no cycle is lost at the
swap. A bubble appears only when the drain side falls behind, which happens
when a slice holds no credit.

``STAGE_STATUS`` counts the words written into the banks and not yet read
(0 to 128). ``STATUS`` bit 14 (staging empty) is set when, in addition, the
port flops, the distribution register and the slice port registers hold no
word.

Distribution
------------

The send check passes when at least one slice is enabled and every enabled
slice's credit counter is at least 1. With no slice enabled, the words stay in
staging, so ``vs_ready_o`` falls after 129 words and nothing is lost. A word
read from staging goes to the slices that were enabled in its read cycle. A
``CTRL`` write therefore never changes the slices of a word already read.

Each counter is decremented in the cycle of the read and incremented by the
slice's ``vec_credit_o`` two cycles after the slice drives it (one cycle in
the slice port register, one for the update). A counter is checked against a
flag that is computed from its next value, so a credit returned in cycle c
allows a send in cycle c+2. The counter, the words between the read and the
slice, the slice's occupancy and the credits on their way back always add to
256. Assertions check that a counter never leaves 0 to 256 and that no word
is sent against a counter at 0.


Fail log
========

Record queues
-------------

Each slice has a queue of four records, fed from the slice port register. In
every cycle the queue takes the offered records as follows.

=====================  ================================================
records in the queue   records taken
=====================  ================================================
0 to 2                 all offered (0, 1 or 2)
3                      one: lane 0 if offered, else lane 1
4                      none
=====================  ================================================

A record that is not taken is dropped. Lane 0 is kept because it is the
earlier DUT cycle, so the records of one slice stay in vector order. A record
popped by the merge frees its place for the next cycle, not for the cycle of
the pop. Each queue entry is loaded through its own clock gate.

Merge and log banks
-------------------

The merge grants one non-empty queue per cycle, searching from the slice after
the one granted last, and registers the record with the slice number in bits
63:62. In the next cycle the record is written into the logging bank at the
address given by the record count, and the count is incremented. A record
that finds 256 records in the bank, or the macros under test, is dropped.

Reads of the log window go only to the handed-over bank and writes only to
the logging bank, so the two never meet on one macro port.

=================================================  ==================
event                                              latency (cycles)
=================================================  ==================
``flog_valid_o`` at the slice to the bank write    3
drop in the queue to its drop counter              2
drop at the bank to its drop counter               2
=================================================  ==================

The latencies hold when no other queue is ahead in the merge.

Drop counters
-------------

Each slice has a 32-bit saturating counter of the records dropped during the
current logging period. A slice can lose up to three records in one cycle
(two in its queue, one at the bank). The drops of a cycle are registered and
added in the next cycle, which keeps the 32-bit addition alone in its cycle.
``IRQ_STATUS`` bit 3 reads 1 from the second cycle after any drop.


Pattern done and log hand-over
==============================

The pattern-done condition (at least one slice enabled, every enabled slice
showing ``evt_done_o``, the slice port registers holding no record, every
queue empty and the merge register empty) is registered, and its rising edge
is taken from that register. The slice asserts ``evt_done_o`` no earlier than
the cycle in which it drives the record of its last vector on ``flog_*``, so
that record is always seen by the condition.

A swap takes effect at the end of its cycle. A record written in the swap
cycle still counts in the bank that is handed over, and ``LOG_COUNT`` takes
that bank's count including it. ``LOG_DROP0`` to ``LOG_DROP3`` and
``IRQ_STATUS`` bit 0 follow one cycle later, when the drops of the swap cycle
have been added.

When the handed-over bank has been released, a pattern done whose last
record was already in the log is seen as follows. Cycle d is the first cycle
in which ``evt_done_o`` of the last slice to finish is high.

======  ===================================================================
cycle   work
======  ===================================================================
d       slice port register captures ``evt_done_o``
d+1     condition met
d+2     rising edge seen, banks swap, ``LOG_COUNT`` published
d+3     drop counts published, ``IRQ_STATUS`` bit 0 set
d+4     ``IRQ_STATUS`` bit 0 reads 1, and ``axi_irq_o`` follows at the
        next rising edge of ``axi_clk``
======  ===================================================================

A record that leaves the slice in cycle d adds 3 cycles, because it must be
written before the condition is met.

When the bank has not been released, the rising edge sets the pending flag
instead, and the swap follows in the cycle after the ``LOG_RELEASE`` write
takes effect. That write takes effect one cycle after the request reaches the
core registers, so the swap comes two cycles after the request and
``IRQ_STATUS`` bit 0 reads 1 four cycles after it.

=========================================  ==================================
request                                    outcome
=========================================  ==================================
release while no pattern done is pending   bank marked released
release in the cycle of the rising edge    pending, swap in the next cycle
release in the cycle of a swap             the release applies to the bank
                                           handed over before the swap, and
                                           the new bank is not released
rising edge while pending                  merged into the pending one
CTRL write that completes the condition    counts as a rising edge
=========================================  ==================================


Core registers
==============

A request on the core-register bus is registered with its decoded target and
acted on in the next cycle. Register values are sampled in that cycle, and a
write takes effect at its end.

=====================================  ===================================
access                                 ``cresp_valid`` after ``creq_valid``
=====================================  ===================================
register read or write                 2 cycles
undefined offset in 0x0100 to 0x07FF   2 cycles, error
log window write                       2 cycles, ignored
log window read                        3 cycles
log window while BIST runs             2 cycles, error
=====================================  ===================================

A log window read reads the macro in the cycle after the request, from the
bank handed over in that cycle. A swap in that same cycle takes effect at its
end, so the read returns the bank handed over before the swap. A request that
reaches the core in the cycle of a swap reads the new bank.

``IRQ_STATUS`` bit 1 reads 1 from the second cycle after ``evt_error_o`` of
an enabled slice rises, and bit 4 from the cycle in which ``BIST_STATUS`` bit
24 falls at the end of a run. A bit that is set in the cycle of its W1C clear
stays set. The request's write data is registered in bits 4:0 (3:0 in
release 1.2), which is all that a core register takes.


Memory BIST
===========

The start request from the TAP is decided one cycle after it reaches the core.
The stream is held during that cycle, so the check sees any word that was
accepted in the cycle of the request. Besides the rules in *Interface
Specification*, section Memory BIST, the check requires the slice port
registers, the record queues and the merge to hold no record, which is part
of "no unread record remains". A start while the test runs is refused. A
refused start sets ``BIST_STATUS`` bit 25 at the end of the decision cycle
and ``IRQ_STATUS`` bit 2 one cycle later.

An accepted start sets ``BIST_STATUS`` bit 24 and sends a one-cycle start to
both engines and, through the slice port registers, to every slice, enabled
or not. While bit 24 is set, the engines own the macro ports of staging and
log, and the functional ports are idle.

Each engine runs March C- on its pair, one operation a cycle, with both
macros of the pair in step and each read compared per macro. A read is
compared in the cycle after it. A fail bit is set by any mismatch in the run.

=============================  ==============================================
unit                           cycles from its start to its done
=============================  ==============================================
staging engine (2 x 64 words)  642
log engine (2 x 256 words)     2,562
slice (2 x 128 words)          given by the slice
=============================  ==============================================

Each slice holds ``mbist_done_o`` from its last run until it sees the next
start, so a unit's done is taken only after it has been seen low since the
accepted start. Bit 24 falls one cycle after every macro's done bit is set.
From the start request in the core to bit 24 falling, the test takes 2,566
cycles, which the log pair sets. Bit 26 of the TAP's status (all passed)
rises in the cycle in which bit 24 falls. The cycle in which the done and
fail bits of the staging pair and of each slice appear during a run is free.
Bit 24, bit 26 and the end of the run are exact.

In release 1.3 the controller gives the end of a run as a pulse in the last
cycle of the run, the cycle in which every done bit is set and the run flag
is about to fall. It sets ``IRQ_STATUS`` bit 4 at the same edge at which bit
24 falls, whatever the fail bits. The pulse comes only from a run that ends,
so a run stopped by ``rst_n`` sets nothing, and a start that is refused sets
bit 2 alone.

A record that reaches the merge during the test is dropped and counted,
because the log banks belong to the engine. The test leaves staging empty and
the record count of the logging bank at 0, as the start rule found them, and
the macros' contents undefined.


Resets
======

=================  ============================================================
reset alone        cycle detail
=================  ============================================================
``rst_n``          The synchronizer output falls at once and the top's flops
                   reset at the next rising edge of ``clk``, which also clears
                   ``vs_ready_o``. A word transferred at that edge is lost, as
                   are all words in staging and on their way to the slices,
                   all queued records and a running test, which does not set
                   ``IRQ_STATUS`` bit 4. After release the top leaves reset
                   two edges later (synchronizer). On entry and on release,
                   the slices' reset port follows one edge after the top's
                   flops, and their logic one edge after that, so the first
                   word can reach a slice no earlier than five cycles later,
                   when it is out of reset. The log banks keep their
                   contents, but the counts restart: bank A logs, bank B is
                   handed over with 0 records and released.
``axi_aresetn``    The core domain is not reset. A request already on the
                   core-register bus completes in the core (a write takes
                   effect), and the slave discards the response.
                   ``IRQ_STATUS`` keeps its bits, and a running test ends
                   as it would and sets bit 4.
``tap_trst_n``     No start or clear can arrive from the TAP while it is held.
                   A running test continues, its status is kept, and its
                   end sets ``IRQ_STATUS`` bit 4.
=================  ============================================================
