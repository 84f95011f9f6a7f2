Missing edge found a window late (C5)
=====================================

Design-review finding C5 was open. A DUT clock that stops with its next edge
due in samples 4 to 7 of a window is found missing only in the next window,
because the check waits 1.5 periods from the last measured edge. The window
before it was still locked, so the back half compared the DUT cycle that the
loop had predicted there, counted it, could log a record, and stepped the
vector pointer past a vector that was never compared.

Test first
----------

The testbench's ``loop`` run now stops the DUT clock of slice 2 (8.06
samples) with its next edge due at each of samples 0 to 7 in lane 0, and of
slice 3 (7.23 samples) at each sample in lane 0 and at the two places that a
second edge can fall in lane 1. After each stop it checks, from the edges
that it generated, ``VECTOR_INDEX``, ``COMPARE_COUNT``, ``RECORD_COUNT``, the
fail counters, ``pe_fail_o``, the buffer occupancy and the credits, and after
the restart that the first vector compared is the first uncompared one. On
the RTL before the fix (commit f2d9100) the run failed with 373 errors, the
first at a stop found one window late::

    VECTOR_INDEX 0x81, expected 0x80 (slice 2, 8.06 samples, edge 3724,
    sample 0 of window 3769, lane 0, vector 128)

Fix
---

P2 marks each lane of window n whose predicted edge lies more than half a
period after the last measured edge. The mark rides with the window through
P3, and P4 clears that lane's valid bit when the missing-edge flag of window
n+1, which P2 has set by then, is up (commit 9c57547). The cycle never reaches
the back half. The loop itself is unchanged, and the latency from the slice
pins to the strobe select stays at five cycles. The slip flags keep the
loop's own lane count, so ``SLIP_COUNT`` is unchanged. The reference model
drops the same lanes. This is the only RTL change since the freeze.

The ``loop`` run passes with the fix, and so do the other eleven runs with
unchanged figures. The sign-off command's coverage and mutant checks at the
top gave 98.6% of lines, 95.2% of branches, 27 of 30 mutants and 18 of 20 in
control logic. A first mutant draw left bit 10 of the half-period bound
alive, so the 8-sample series was then moved to slice 2 and made to require a
real edge within 1/16 sample, which catches it.

Layout
------

The slice was synthesized, laid out and signed off again (run 016, whole
run with ``--record``, SIGNOFF PASS, 28 checks), then the top on the new
slice's views (partial run of timing and layout).

=============================  ====================  ====================
figure                         before                after (RTL 9c57547,
                                                     top laid out at
                                                     324cc1e)
=============================  ====================  ====================
slice cells, synthesis         14,279 (run 006)      14,409 (sign-off's
                                                     count, 14,411 in the
                                                     synthesis report)
slice registers                2,904                 2,912
slice cell area                2,328.1 um2           2,346.2 um2
slice utilization, routed      61.0%                 61.4%
slice setup, SS                +65.4 ps              +72.8 ps
slice hold, FF                 +13.0 ps              +12.8 ps
slice power, workload          8.92 mW               8.97 mW
slice static drop              0.238%                0.266%
top setup, SS                  +45.0 ps (run 015)    +36.8 ps
top hold, FF                   +10.4 ps (run 015)    +9.5 ps
=============================  ====================  ====================

The slice's worst setup paths stay in the loop's correction arithmetic::

    before  +65.4 ps  u_track_loop.correction[2] -> u_track_loop.accum[10]
    after   +72.8 ps  u_track_loop.correction[7] -> u_phase_detect.phase_error_o[11]

The top's worst setup paths run from the south ports through their input
buffers into the slices' sample inputs::

    before  +45.0 ps  pe1_data_i[30] -> u_slice1/pe_data_i[30]
    after   +36.8 ps  pe0_data_i[52] -> u_slice0/pe_data_i[52]

The top lost 8.2 ps on these paths. The input budget counts from the mean
clock arrival at the top's registers, which the new tree put 7.7 ps later at
the slow corner, and the slice's input setup arc grew from 81.0 to 84.6 ps
with its new layout. The slice's clock pin came only 6.5 ps later. Moving
each slice's clock tap later would give the inputs back what it takes from
the slice's outputs, and was not done. Hold at both levels stays at the
flow's repair target of about 10 ps at the top and 13 ps at the slice, and
the worst hold paths moved between equal-margin register pairs.
