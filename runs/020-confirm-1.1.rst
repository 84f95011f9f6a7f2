Clean build of release 1.1
==========================

Release 1.1 was built by one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit f2431f7, with an
empty build folder, on 15 cores (``THREADS`` 8, ``SIDE_THREADS`` 4), while
release 1.2 was being developed beside it. The build of run 019 had stopped
once at the 1.1 slice's sign-off and was finished in the same folder after a
fix, so this is the first single run of one commit that builds 1.1 from
nothing.

The run rebuilt 1.0 from the RTL to GDS and signed it off, made the ECO of
both levels and signed off 1.1, then ran the project's checks on the 1.1
layouts, the saturation test, the views of both releases, the BIST and IR
results and the pictures. It started at 11:36 and ended at 13:43 with exit status
0, after 127 minutes.

The sign-off lines::

    SIGNOFF PASS tseq_slice: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults
    SIGNOFF PASS tseq_top: 30 passed; not applicable: frozen, antenna,
                 rebuilt, faults
    SIGNOFF PASS tseq_slice_eco: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults
    SIGNOFF PASS tseq_top_eco: 31 passed; not applicable: antenna, rebuilt,
                 faults

The GDS of both releases is byte for byte that of the earlier builds.

==================  ==========================  ==========================
GDS                 SHA-256, this run           earlier
==================  ==========================  ==========================
1.0 ``tseq_slice``  d0a2af61...                 d0a2af61..., run 017
1.0 ``tseq_top``    c19624b3...                 c19624b3..., run 017
1.1 ``tseq_slice``  2ea967d6...                 2ea967d6..., run 018
1.1 ``tseq_top``    944cc2b1...                 944cc2b1..., run 018
==================  ==========================  ==========================

The figures equal those that the README of commit f2431f7 gives for 1.1
and run 017 gives for 1.0.

=================================  ==================  ==================
figure, sign-off                   this run            README at f2431f7
=================================  ==================  ==================
1.1 slice setup, hold              +72.8, +12.9 ps     +72.8, +12.9 ps
1.1 top setup, hold                +37.3, +9.5 ps      +37.3, +9.5 ps
1.1 slice power, static drop       9.02 mW, 0.268%     9.02 mW, 0.268%
1.1 top power, static drop         50.30 mW, 0.637%    50.30 mW, 0.637%
1.0 slice setup, hold              +72.8, +12.8 ps     +72.8, +12.8 ps
1.0 top setup, hold                +36.8, +9.5 ps      +36.8, +9.5 ps
=================================  ==================  ==================

Sign-off's frozen check counted 212 cells added and 377 nets routed again at
the 1.1 slice, and 3 and 7 at the top, with no cell moved or removed. Run 018
read 213 and 365 at the slice from the same GDS, DEF and configuration, so
the difference lies in how the sign-off command (version 1.6d in this run)
counts them. Its cause was not examined further, and the ECO's goals (no
cell moved or removed) hold either way.

All 28 verdicts of the project's checks on the 1.1 layouts
(``build/eco/checks/verdicts.txt``) passed, among them flat timing in four
modes at two corners, chain balance (the top's 32 chains of 476 to 478
flops, 0.42% apart) and scan shift through all 32 chains. The saturation test
passed with 65,538 missing edges in 467,733 cycles. The BIST results on the
routed 1.1 netlists pass on all 12 macros in 2,566 cycles, and the IR
results give 1.328% on VDD and 1.208% on VSS at 1.25 times the workload, as
the README gives them.

The build was run beside the development of release 1.2 and shared the
cores with it, so its time is longer than that of the quiet run 017
(67 minutes for 1.0 alone).
