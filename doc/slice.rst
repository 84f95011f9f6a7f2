===============================
Slice Compare and Vector Buffer
===============================

The back half of the slice takes the strobed words of the front half (P0 to
P5) and compares them with the expected vectors. It holds the match stage
(P6), the vector buffer and its pointer (P7), the compare with its fail
counters and records (P8), the slice registers and the memory test of the two
register-file banks. The ports, the register map and the outcomes of
concurrent requests are given in the `Interface Specification
<interface.html>`__, and the loop that produces the strobed words in
`Tracking Loop <loop.html>`__.

=======================  ============================================================
module                   function
=======================  ============================================================
``tseq_slice``           slice top: front, back, registers and memory test
``tseq_slice_back``      P6 to P8, the north ``vec_*``, ``flog_*`` and ``evt_*`` flops
                         and the south ``pe_fail_o`` and ``pe_lock_o`` flops
``tseq_match``           P6: strobe-A match per lane
``tseq_vec_buffer``      port flops, write pointer, last flags, the two banks and the
                         memory test's access to them
``tseq_vec_pointer``     P7: state, read pointer, occupancy, credits, vector index, done
                         and the underrun and lock-lost flags
``tseq_compare``         P8: expected-vector selection and fail bits
``tseq_fail_counters``   32 saturating fail counters
``tseq_fail_record``     record slots on ``flog_*``
``tseq_run_counters``    ``COMPARE_COUNT``, ``SLIP_COUNT``, ``RECORD_COUNT``
``tseq_lock_stats``      P7: ``LOCK_STATS``, lock losses and entries to RUN (from
                         release 1.1)
``tseq_slice_regs``      ``cfg_*`` port and the slice registers
``tseq_slice_bist``      March C- engine for both banks
=======================  ============================================================


Pipeline timing
===============

A window is the core cycle in which the front presents a DUT-cycle count and
two strobed words on ``res_*``. A lane is valid only for a DUT cycle that the
loop predicted and that the next window did not prove missing (*Tracking
Loop*, section Phase detector), so the back half never sees a DUT cycle after
the last edge of a clock that stops. Counting the window's cycle as n, the
window moves through the back half as follows.

=====  =====  ===============================================================
cycle  stage  work
=====  =====  ===============================================================
n      P6     strobe-A bits of each lane against ``MATCH_WORD`` under
              ``MATCH_MASK``, with the count, lock bit and words registered
n+1    P7     state, match acceptance, lane compares, underrun and last
              checks, pointer and occupancy update, bank read of the head
              pair, credit count registered
n+2    P8     bank data selected per lane, fail bits, counters updated,
              ``pe_fail_o`` and record slots registered
n+3           ``pe_fail_o``, ``flog_*`` and the counters show window n
=====  =====  ===============================================================

``vec_credit_o`` carries the vectors retired by window n in cycle n+2.
``SLICE_STATUS`` and ``VECTOR_INDEX`` show the result of window n from cycle
n+2, and ``evt_busy_o``, ``evt_done_o`` and ``evt_error_o`` follow one cycle
later, from their own port flops. ``pe_lock_o`` and ``evt_lock_o`` are the
loop's lock state delayed by one flop.

The strobed words ride beside the pointer in two registers (P6 and P7), so
the words of window n meet the bank data that P7 read for window n.


Vector buffer
=============

The buffer holds 256 vectors in two 128 x 64 banks with one read and one write
port. Vector v is held in bank v mod 2 at address v/2 (modulo 128), so any two
consecutive vectors lie in different banks and can be read in one cycle.

A vector on ``vec_*`` in cycle t is captured by the port flops at the end of
t and written into its bank at the end of t+1. It is counted in the occupancy
at that same edge, never earlier, because a bank read in the cycle of the
write returns the old word. The vector can therefore be compared by a window
whose P7 falls in cycle t+2 or later, which is a window presented on
``res_*`` in cycle t+1 or later. The buffer accepts a vector in every state
and never refuses one. An assertion checks that no write finds all 256
vectors unretired.

The last flag is kept apart from the banks, one flag per buffer slot, written
with the vector. The flags of the head and of the vector after it are held in
two flops, and the flags two and three places ahead are read from the slots a
cycle early, so that P7 never waits for a slot lookup. A vector written
straight into the head or second place (the buffer held at most one vector
after the cycle's retire) takes its flag from the write. A counter holds the
number of vectors marked last among the counted ones, which gives the "last
vector is in the buffer" condition of the match. Several patterns can
therefore wait in the buffer at once, each ending with its own last vector.

The read pointer is kept as one address per bank and the bank of the head
vector. In every cycle outside IDLE, P7 reads the head vector and the one
after it, one from each bank, and P8 selects for each lane the vector that the
lane compared. The addresses come straight from flops, so the pointer advance
decided in P7 only has to select among incremented and held addresses.


Pointer and state
=================

P7 decides for each lane whether it needs a vector. In RUN every lane that
carries a DUT cycle needs one, if the window was locked. In ARMED only lane 1
of a window with a lane-0 match needs one. The first lane that needs a vector
takes the head, and the second takes the vector after it.

=================================================  ==========================================
case in P7                                         outcome
=================================================  ==========================================
lane needs a vector and one is counted for it      compared, pointer and credit count advance
first lane, buffer empty                           underrun, nothing compared, state ARMED
second lane, one vector counted                    first lane compared, underrun, state ARMED
head vector marked last, compared in lane 0        lane 1 not compared, one credit, state IDLE,
                                                   done set
vector marked last compared in lane 1              state IDLE, done set
window with lock bit 0 in RUN                      nothing compared, lock-lost flag set,
                                                   state ARMED
window with no DUT cycle                           nothing changes
=================================================  ==========================================

A match is accepted in P7 only in ARMED, only for a window with its lock bit
set, and only when the occupancy counted at that cycle is at least
``START_LEVEL`` or a vector marked last is counted. This start condition is
prepared in the cycle before, for every occupancy that cycle can leave, so a
written ``START_LEVEL`` applies from the second cycle after it lands. A match
in lane 0 is taken before one in lane 1 of the same window. An accepted match
enters RUN unless the compare of lane 1 in that window ends the pattern or
underruns.

After underrun or lock loss the pointer stays at the next uncompared vector
and ``VECTOR_INDEX`` keeps its value, so the pattern continues from there at
the next accepted match. After the vector marked last, ``VECTOR_INDEX`` is 0.

Done and the two flags are set in P7 and cleared by the same term, ``ARM``
without ``DISARM``, which wins over a set in its cycle. A W1C write also
clears a flag, but loses to a set in its cycle. In release 1.2 ``ARM`` clears
done alone, and a flag stays set until its W1C write.

Credits equal the vectors compared in P7. With the top's counter C, the
vectors in flight toward the slice F, the occupancy N and the credits on their
way back R, C + F + N + R = 256 holds in every cycle.


Compare, counters and records
=============================

For each compared lane, the fail word is (word xor expect) and not mask over
the 32 pin-strobes, and is 0 for a lane that was not compared. ``pe_fail_o``
is the OR of both lanes' fail words.

A lane with a non-zero fail word loads its record slot, {lane, vector index,
fail word}, and raises its bit of ``flog_valid_o`` for one cycle. A slot holds
its last record while its valid bit is low, and is undefined before its first
record after reset.

The fail counters and ``COMPARE_COUNT`` take their update at the end of P8,
and ``RECORD_COUNT`` one cycle later. A fail counter adds 1 or 2, for a fail
in one or both lanes, and stops at 0xFFFF. ``COMPARE_COUNT`` and
``RECORD_COUNT`` add the compared lanes and the records of the window and
wrap. ``CLEAR_COUNTS`` drops the same windows from both, every window up to
the one whose P8 falls in the cycle of the clear. ``SLIP_COUNT`` takes the
front's zero-edge and two-edge pulses, which the front gives only for locked
windows, at the end of cycle n, and each half stops at 0xFFFF.


Reset
=====

``rst_n`` reaches the slice late in the cycle, so the slice registers it once
more before it fans out, and its logic leaves reset one cycle after the port.
The port flops of ``cfg_*``, ``vec_*`` and ``mbist_start_i`` have no reset.
They follow the top's flops, which are low throughout reset, and a request
that arrives in the first cycle after the port's release is taken.


Registers
=========

A request on ``cfg_*`` in cycle t is captured at the end of t and decoded in
t+1. A read returns the register values of cycle t+1, and ``cfg_ack_o`` with
``cfg_rdata_o`` is high in cycle t+2. A write to a configuration register
takes effect at the end of t+1. A write to ``SLICE_CTRL`` or ``SLICE_STATUS``
becomes a one-cycle command in t+2, which meets the P7 decisions of that
cycle.

====================================  =========================================================
command meets P7 in the same cycle    outcome
====================================  =========================================================
``ARM`` and a compare                 the compare completes (vector retired, counted,
                                      recorded), then state ARMED with done and both flags
                                      cleared (release 1.2: done alone), also after the
                                      compare of the vector marked last
``ARM`` and a new underrun or lock    state ARMED, the flag clear (release 1.2: the flag
loss                                  set)
``DISARM`` and a compare              the compare completes, then state IDLE
``ARM`` and ``DISARM`` together       state IDLE, done and the flags not cleared
``CLEAR_COUNTS`` and a P8 update      the counters read 0, the update of that cycle is lost
W1C and a new underrun or lock loss   the flag stays set
====================================  =========================================================

Only the implemented bits of a register are kept, and the others read 0:
``MATCH_WORD`` and ``MATCH_MASK`` bits 15:0, ``START_LEVEL`` bits 8:0,
``STROBE_CFG`` bits 11:8 and 3:0, and the ``LOOP_CFG`` and ``LOOP_RATE``
fields of *Tracking Loop*, section Registers. ``START_LEVEL`` values above 256
leave the last vector as the only start condition.


Clock gating
============

Clock gates are used where most flops hold most of the time. Each
configuration register has its own gate, opened by a write to it or by reset.
Each fail counter has its own gate, opened by a fail of its pin-strobe, by
``CLEAR_COUNTS`` or by reset. Each record slot has a gate opened by a record.
Every gate is opened by ``scan_en_i`` for shift.


Memory test
===========

``mbist_start_i`` is registered, and the engine then runs March C- on both
banks at once with solid backgrounds: {up w0}, {up r0, w1}, {up r1, w0},
{down r0, w1}, {down r1, w0}, {up r0}. Each bank has a read and a write port,
so in the read-write elements the write of a word goes in the cycle after its
read, beside the read of the next word. Every element takes 128 cycles and is
followed by one idle cycle, in which its last write lands before the next
element reads. A read is checked against the background in the cycle after it,
and a mismatch sets the bank's bit of ``mbist_fail_o``.

``mbist_done_o`` rises 777 cycles after the cycle of the start pulse, with
``mbist_fail_o`` valid, and both hold until the next start. A start clears
them and restarts the test, also while one runs.

While the test runs, it drives both banks' ports in place of the buffer. The
pointer, the occupancy and the last flags are not touched, and the banks hold
the last background afterwards. A vector that arrives during the test is
counted but its word is lost, and a compare during the test uses test data.
The top starts the test only with every enabled slice's buffer empty and no
pattern running.


Verification
============

A unit bench drives ``res_*`` directly and feeds vectors from a source that
sends only against its own credit counter. It checks every cycle against a
model of the rules above, at the latencies above: credits, state, done and the
sticky flags, ``pe_fail_o``, both record slots, every fail counter,
``COMPARE_COUNT``, ``RECORD_COUNT`` and ``SLIP_COUNT``, and the credit
balance. The cases are matches in lane 0 and lane 1 of one-edge and two-edge
windows, the vector marked last in lane 0 (with a further pattern behind it)
and in lane 1, underrun and realignment, loss of lock and realignment, a match
before lock, a match under ``MATCH_MASK``, a pattern shorter than
``START_LEVEL``, two patterns in the buffer, ``DISARM`` during RUN, ``ARM``
with ``DISARM``, a 700-vector run with random slips at a start level of 248,
short patterns trickled into a nearly empty buffer (so that last vectors are
written straight into the head and second places), the fail counters through
saturation with one and two counts per cycle and their clear, and the memory
test with and without a corrupted word. It also models ``LOCK_STATS`` in every
cycle and clears the counts one cycle before, in and after the P7 of an
accepted match. A second bench runs the whole slice for the register port
(answer latency, reset values, implemented bits, unused offsets), the memory
test through the ports, restarted 1 to 800 cycles into a run and with a
corrupted word in either bank, and a match on a locked loop whose P7 meets a
``CLEAR_COUNTS`` write, with ``LOCK_STATS`` read in and after that P7. Both
pass in the two-state and in the four-state simulator (``make unit``, which
CI runs). The netlist is not simulated at this level, since the slice
is checked where it stands, by the testbench of the top.
