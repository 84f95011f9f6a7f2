=============
Tracking Loop
=============

The front half of the slice (``tseq_slice_front``, stages P0 to P5) recovers
the DUT clock from its samples and turns the data samples into one strobed
word per DUT cycle. It finds the rising edges of the DUT clock, predicts them
with an accumulator loop, and picks strobe A and strobe B of every data pin at
a programmed offset after each predicted edge. The loop follows the data
separator of the reference (*Inside Paula's Floppy Controller, Part I*,
sections 4.6 and 4.7): a rate word is added to an accumulator, each rollover
marks a DUT cycle, phase corrections pull the accumulator toward the measured
edge and rate corrections step the rate word.

The back half receives the strobed words, the lane valid bits and the lock
state from P5, as described in `Slice Compare and Vector Buffer
<slice.html>`__.


Samples and windows
===================

Every core cycle delivers eight samples per pin, 138.9 ps apart. The samples
of cycle n form window n. Sample s of pin p is bit 8p+s of ``pe_data_i`` and
sample s of the DUT clock is bit s of ``pe_dclk_i``, with s = 0 the earliest.
Time is counted in samples, so sample s of window n lies at time 8n+s.

A rising edge of the DUT clock is measured at the first sample that is high
after it. The loop therefore predicts the position of that first high sample,
and a strobe offset of k samples picks the sample k places after it.

All loop arithmetic is exact integer arithmetic in units of 1/256 sample, with
words wide enough that nothing overflows. ``x >> k`` is an arithmetic shift
(a division by 2^k rounded toward minus infinity), and ``clamp(x, a, b)``
limits x to the range a to b.


Pipeline
========

The window that enters the slice's south pins in cycle n passes the stages
below. Each stage ends in a register, so a result of stage Pk is visible from
cycle n+k+1.

=====  ==========  ==============================================================
stage  cycle       work on window n
=====  ==========  ==============================================================
P0     n           136 samples registered beside the south pins, nothing in front
P1     n+1         rising edges (count, first, last), and the accumulator's
                   prediction of window n with its record
P2     n+2         first edge against the prediction record, phase error wrapped
                   into one period, missing-edge check, unconfirmed lanes
P3     n+3         correction net of the pending ones, early, late or inside,
                   phase and rate corrections, lock state
P4     n+4         sample index per lane, pin and strobe, one register per
                   multiplexer, unconfirmed lanes dropped on the missing-edge
                   check of window n+1
P5     n+5         resampling from the aligned history, outputs registered
=====  ==========  ==============================================================

The accumulator runs in the P1 cycle rather than in P3, so that the phase
detector at P2 finds the prediction, its neighbours one period away and its
wrap bounds already registered. The accumulator update and the slip decision
still close in one cycle. The count and positions of window n ride with the
window through P2 and P3, are joined by its unconfirmed lanes after P2, and
leave P3 together with its lock state.

=========================================================  ===========
event                                                      first cycle
=========================================================  ===========
window n at ``pe_data_i`` and ``pe_dclk_i``                n
strobe selects of window n registered                      n+5
lock state after window n on ``loop_locked_o``             n+4
``LOOP_STATUS`` phase error of window n                    n+4
lock state after window n on ``pe_lock_o`` (back half)     n+5
``res_*``, ``slip_*`` and ``loop_lost_o`` of window n      n+6
=========================================================  ===========

From the south pins to the registered strobe select is five cycles (P0 to
P4). A correction decided from window n enters the prediction of window n+3,
and a rate step decided from window n enters the rate word used for window
n+4.


Edge finder (P1)
================

The edge finder looks at nine samples: the last sample of the previous window
(0 after reset) and the eight samples of window n. A rising edge lies at s
when sample s is high and the sample before it is low.

=========  ======================================================================
result     value
=========  ======================================================================
count      number of rising edges, 2 when there are more
first      s of the first rising edge, 0 when there is none
last       s of the second rising edge when there are two or more, else first
=========  ======================================================================


Prediction (P1)
===============

The prediction uses three registers. The accumulator A (12 bits, 0 to 4095) is
the predicted time of the next DUT edge, counted from the start of the window
now in P1. The rate word R (12 bits, 4.8 format) is the DUT period. The
pending phase correction D (11 bits, signed, -1024 to 1023) is the correction
decided in the previous cycle. After reset A = 0, D = 0 and R equals
``max(LOOP_RATE, 0x700)``.

In the P1 cycle of window n the loop computes::

   s[n]     = A + D
   count[n] = 0   if s[n] >= 2048
              1   if s[n] < 2048 <= s[n] + R
              2   if s[n] + R < 2048
   A       <- s[n] + count[n] * R - 2048

The window holds count[n] DUT cycles. Lane 0 carries the DUT cycle that
starts at the first predicted edge s[n], lane 1 the one that starts at
s[n] + R. The predicted edge positions are rounded to whole samples::

   pos0[n] = max(0, (s[n] + 128) >> 8)   if count[n] >= 1, else 0
   pos1[n] = (s[n] + R + 128) >> 8       if count[n] = 2, else 0

Since A is never negative and D is at least -1024, s[n] lies at most four
samples before the start of its window. With R at least 7.0 samples, at most
two predicted edges fall in a window, and every rollover is counted in exactly
one window. A correction that moves the next edge before the start of its
window leaves it in that window at position 0.

The prediction record of window n is registered for P2: s[n], s[n] + R,
s[n] - R, s[n] + (R >> 1), s[n] - (R >> 1) and the missing-edge limit
L[n] = R + (R >> 1). All of them use the R of the P1 cycle.


Phase detector (P2)
===================

The detector measures the first rising edge of window n against the record.
Let f[n] be 1 when window n has at least one rising edge, m = 256 x first and
D2 the pending correction D as held in the P2 cycle::

   q = m - D2
   err[n] = q - (s[n] + R)   if q >= s[n] + (R >> 1)
            q - (s[n] - R)   if q <  s[n] - (R >> 1)
            q - s[n]         otherwise

The first two cases take the neighbouring predicted edge when the measured
edge lies more than half a period from s[n], as happens when a DUT edge near
the end of a window is measured at the start of the next one.

A missing edge is an expected DUT edge that did not come, which the detector
takes to be the case once more than 1.5 periods have passed since the last
measured edge. It counts the
gap G (5 bits, 0 after reset), the samples from the last measured edge to the
end of the previous window, and checks every window::

   I          = G + first   if f[n] = 1
                G + 8       otherwise
   missing[n] = 256 x I > L[n]
   G         <- 8 - last          if f[n] = 1
                min(G + 8, 31)    otherwise

The check applies at the first edge of a window, or at its end when it has
none, so an edge that comes late within a window does not cancel a missing
edge that was due before it. With a steady 8.0-sample clock whose edges are
measured at position k, a skipped edge in window j is flagged in window j when
k is 0 to 3 and in window j+1 when k is 4 to 7. ``loop_locked_o`` then falls
four cycles after the flagged window, and ``pe_lock_o`` five.

A window that is still locked can thus carry a predicted DUT cycle whose edge
is found missing only by the next window. To keep such a cycle from the back
half, the detector marks a lane of window n as unconfirmed when its predicted
edge lies more than half a period after the last measured edge. With G[n] the
new value of G above (the samples from the last measured edge to the end of
window n)::

   b0[n] = s[n]     + 256 x (G[n] - 8) > R >> 1
   b1[n] = s[n] + R + 256 x (G[n] - 8) > R >> 1

The flags use the prediction record of window n without a correction term.
They ride with the window through P3, and only the lanes that the window
carries (count[n] of them) are taken. In P4 of window n the missing-edge flag
of window n+1 is already registered, and lane l of window n loses its valid
bit when b_l[n] and missing[n+1] are both set. That lane reaches the back half
as a lane with no DUT cycle, so it makes no compare, counter step, record,
credit or pointer step. The lock state, the slip flags and the timing of every
output do not depend on the drop, and the loss of lock follows from window
n+1. With the steady 8.0-sample clock above and k from 4 to 7, lane 0 of
window j is dropped in this way. Every real DUT cycle is therefore compared
once, and after restart and realignment on ``MATCH_WORD`` the first vector
compared is the first one that was not compared before the stop.

While the clock runs, no edge is missing and no lane is dropped. A lane can
still be unconfirmed in normal running, when its edge is predicted near the
end of a window and measured at the start of the next.


Corrections (P3)
================

The record of window n was made before two corrections took effect. Let D[k]
be the correction decided for window k. The record holds every correction up
to D[n-3], P2 took off D[n-2], and P3 takes off D[n-1], which is the pending
correction D3 as held in the P3 cycle::

   e[n]       = err[n] - D3
   decide[n]  = f[n] and (locked or D3 = 0)
   outside[n] = decide[n] and (e[n] > B or e[n] < -B)      B = 32 x DEAD_BAND
   inside[n]  = decide[n] and not outside[n]
   D[n]       = clamp(e[n] >> PHASE_SHIFT, -1024, 1023)   if outside[n], else 0
   dR[n]      = e[n] >> RATE_SHIFT                       if outside[n], else 0

Here locked is the lock state before the decision of window n. e[n] is the
error against a prediction that holds every correction decided so far, and
each correction is applied once. D[n] becomes the pending correction in the
next cycle, where it is added into s of window n+3 and taken off the errors
of windows n+1 (at P3) and n+2 (at P2). A window inside the dead band, and a
window that makes no decision, leave phase and rate alone.

The difference err[n] - D3 is not wrapped into one period again. While the
loop is locked the errors are small and this does not matter. During
acquisition, however, a large pending correction can flip the sign of e[n]
and hold the loop in a cycle of alternating corrections that never locks. A
window that finds a correction pending while the loop is unlocked therefore
makes no decision, and the window after it decides on an error that already
holds the correction.

The rate step is applied one cycle after the decision::

   R <- clamp(R + dR[n], 0x700, 0xFFF)

The period is thus held between 7.0 samples, which keeps a window at two DUT
cycles at most (a DUT clock of up to about 1.03 GHz), and 15.996 samples.
In a cycle in which ``LOOP_RATE`` shows a new value, R is loaded with
``max(LOOP_RATE, 0x700)`` instead, and the rate step due in that cycle is
dropped.

With a dead band of one sample and unit phase gain (``PHASE_SHIFT`` = 0), a
2-sample phase step in lock is taken out by a single correction of 2 samples.
The next window's error is 0 after the compensation, so the loop does not
correct the step a second time. With the reset gain of 1/2 the step leaves an
error of about one sample, inside the dead band, and the rate step that came
with the correction draws the phase back to the centre over the next windows.


Lock
====

Two 4-bit counters, saturating at 15, count consecutive windows with the edge
inside (I) and outside (O) the dead band. Both are 0 after reset, and the loop
is unlocked. Only windows that make a decision count, using their first
edge.

=====================  ==================  ==================  =======================================
window n               inside count        outside count       lock
=====================  ==================  ==================  =======================================
missing edge           0                   0                   lost
inside the dead band   I + 1               0                   gained when the new I reaches
                                                               max(``LOCK_COUNT``, 1)
outside the dead band  0                   O + 1               lost when the new O reaches
                                                               max(``UNLOCK_COUNT``, 1)
no decision            unchanged           unchanged           unchanged
=====================  ==================  ==================  =======================================

A missing edge takes precedence over the phase decision of the same window.
Lock is gained and lost only in P3 of a window, and locked[n] is the lock
state after window n. It leaves on ``loop_locked_o`` in cycle n+4 and with the
window on ``res_locked_o`` in cycle n+6, so the back half accepts a DUT cycle
only when the loop was locked for the window that carried it. The loop keeps
tracking while unlocked, and relocks by the same rule.


Strobe select and resampler (P4, P5)
====================================

For pin p and strobe k (0 for A, 1 for B) the distance from the edge is::

   o[p][k] = clamp(offset_k + deskew_p, 0, 8 x HISTORY_DEPTH - 9)

where offset_0 is ``STROBE_CFG`` bits 3:0, offset_1 bits 11:8, and deskew_p
is the signed 4-bit field of pin p in ``DESKEW_LO`` and ``DESKEW_HI``. P4
registers the sample index pos_l[n] + o[p][k] for each lane l, pin and strobe,
one register for each of the 64 multiplexers of P5, so that no select net
fans out beyond its own multiplexer.

The history holds four registered copies of the samples behind the P0 flops.
When window n reaches P5 the oldest copy holds window n, and the multiplexers
see windows n to n + ``HISTORY_DEPTH`` - 1 as sample indices 0 to
8 x ``HISTORY_DEPTH`` - 1 (index i is sample i mod 8 of window n + i div 8).
Strobe k of pin p in lane l is bit 2p+k of ``res_word<l>_o``, and a lane that
carries no DUT cycle reads 0.

The sum of offset and deskew is legal from 0 to 8 x ``HISTORY_DEPTH`` - 9
samples. A sum outside that range is clamped to its nearer end, so its strobe
lands on the first or last sample that the history holds.

=================  ====================  ==================
``HISTORY_DEPTH``  offset plus deskew    multiplexer width
=================  ====================  ==================
2                  0 to 7                16
3                  0 to 15               24
4                  0 to 23               32
=================  ====================  ==================

The reset offsets (A = 2, B = 5) with a deskew from -2 to +2 are legal at
every depth.


Registers
=========

Bits that the tables do not list are not implemented and read 0.

``LOOP_CFG`` (0x14), reset 0x0051_4808:

=====  ================  =====  ===========================================================
bits   field             reset  function
=====  ================  =====  ===========================================================
4:0    ``DEAD_BAND``     8      half-width of the dead band in 1/8 sample (1.0 sample)
11:8   ``LOCK_COUNT``    8      consecutive inside windows to gain lock, 0 acts as 1
15:12  ``UNLOCK_COUNT``  4      consecutive outside windows to lose lock, 0 acts as 1
17:16  ``PHASE_SHIFT``   1      phase gain 2^-n (1/2)
23:20  ``RATE_SHIFT``    5      rate gain 2^-n (1/32)
=====  ================  =====  ===========================================================

``LOOP_RATE`` (0x18), reset 0x800:

=====  ============  =====  ==============================================================
bits   field         reset  function
=====  ============  =====  ==============================================================
11:0   ``RATE``      0x800  nominal DUT period in samples, unsigned 4.8 (8.0 samples),
                            values below 0x700 act as 0x700
=====  ============  =====  ==============================================================

A write that changes ``RATE`` reloads the rate word and restarts frequency
acquisition from it. A write of the value already held changes nothing.

``LOOP_STATUS`` (0x28), read only:

======  =================  ==============================================================
bits    field              function
======  =================  ==============================================================
11:0    ``RATE``           current rate word R, same format as ``LOOP_RATE``
31:16   ``PHASE_ERROR``    e of the last window that made a decision, signed, in 1/256
                           sample
======  =================  ==============================================================


Ports
=====

``tseq_slice_front`` has one parameter, ``HISTORY_DEPTH`` (2 to 4, default 3),
which ``tseq_slice`` sets to 4.

===================  ===  =====  ==============================================================
port                 dir  width  function
===================  ===  =====  ==============================================================
``clk``              in   1      core clock
``rst_n``            in   1      synchronous reset, active low
``pe_data_i``        in   128    data samples, pin p sample s at bit 8p+s
``pe_dclk_i``        in   8      DUT clock samples
``loop_cfg_i``       in   32     ``LOOP_CFG``
``loop_rate_i``      in   32     ``LOOP_RATE``
``strobe_cfg_i``     in   32     ``STROBE_CFG``
``deskew_i``         in   64     ``DESKEW_HI`` and ``DESKEW_LO``, pin p at bits 4p+3:4p
``scan_en_i``        in   1      not used, the front half has no clock gate
``res_valid_o``      out  2      bit l: lane l carries a DUT cycle of this window
``res_word0_o``      out  32     lane 0 strobes, bit 2p+k for pin p and strobe k
``res_word1_o``      out  32     lane 1 strobes
``res_locked_o``     out  1      the loop was locked after this window's decision
``loop_locked_o``    out  1      lock state, two cycles ahead of ``res_locked_o``
``loop_lost_o``      out  1      one-cycle pulse in the cycle ``res_locked_o`` falls
``slip_zero_o``      out  1      the loop predicted no DUT cycle in this window and
                                 ``res_locked_o`` is set
``slip_two_o``       out  1      the loop predicted two DUT cycles in this window and
                                 ``res_locked_o`` is set
``loop_status_o``    out  32     ``LOOP_STATUS``
===================  ===  =====  ==============================================================

Every output leaves a register. ``res_*``, ``loop_lost_o`` and ``slip_*``
describe the same window and change together. The front half has no clock
gate, because the history and the loop work in every cycle.


DUT clock and acquisition
=========================

The loop locks on a DUT clock whose period lies between 7.0 and 16 samples
and whose high and low phases each cover at least one sample, so that every
rising edge is seen. It acquires frequency from ``LOOP_RATE`` within about
10% of the period. A clock further off needs ``LOOP_RATE`` set near its
period. With the reset values, a clean clock of 8.0 samples (900 MHz) at any
phase holds ``loop_locked_o`` high from cycle 20 on, counting the first cycle
with ``rst_n`` high as cycle 0.

While the errors stay inside the dead band, the rounded edge position is
within ``DEAD_BAND`` plus half a sample of the first high sample of the DUT
edge. With the reset values, data that the DUT launches at its rising edge
with less than one sample of clock-to-output delay is then strobed inside its
eye at every period that the loop locks on. The prediction follows a phase
step from the third window after it, so the strobes of the step's window and
of the two after it may leave the eye, as may those of a fast change of
frequency.

A DUT clock that wanders around 900 MHz gives windows with no edge, when its
period runs longer than 8 samples, and windows with two edges, when it runs
shorter. Each is a slip of one DUT cycle against the core clock, and
``slip_zero_o`` or ``slip_two_o`` marks it.
