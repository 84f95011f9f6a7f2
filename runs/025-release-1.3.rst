Release build of 1.3
====================

Release 1.3 is commit 3aa713d. This run is one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of it, with an empty build
folder, on 15 cores (``THREADS`` 8, ``SIDE_THREADS`` 4). ``make signoff``
builds and signs off release 1.2 from the mainline, as run 023 did, then
makes the 1.3 change on the final 1.2 databases, signs off both 1.3 levels
with their own configurations, and runs the 1.3 bench, the project's checks,
the bad-input tests, the views and the BIST and IR results on the 1.3
layouts.

=======================================  ==========
step                                     ended at
=======================================  ==========
start (``make clean``)                   23:28:24
1.2 slice GDS                            23:29:36
1.2 top GDS                              23:32:39
1.2 slice sign-off                       23:49:20
1.2 top sign-off                         00:23:13
1.2 project's checks                     00:38:24
1.2 views, BIST and IR results           00:53:09
1.3 slice and top GDS                    00:55:24
1.3 slice sign-off                       01:11:36
1.3 top sign-off                         01:40:38
1.3 bench, checks, bad-input tests       01:59:14
end, exit status 0                       02:05:37
=======================================  ==========

It took 157 minutes. Other work shared the machine for parts of it: a CI
dry run twice, and sign-off runs of the bench, gate-level, coverage and
mutant checks at 4 threads. The sign-off lines::

    SIGNOFF PASS tseq_slice: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults
    SIGNOFF PASS tseq_top: 31 passed; not applicable: antenna, rebuilt,
                 faults
    SIGNOFF PASS tseq_slice_1_3: 30 passed; not applicable: antenna,
                 rebuilt, levels, faults
    SIGNOFF PASS tseq_top_1_3: 31 passed; not applicable: antenna,
                 rebuilt, faults

Release 1.2
-----------

The GDS of both 1.2 levels is byte for byte that of run 023 (``tseq_slice``
14395d4250e19a09..., ``tseq_top`` ede633189d3945ca...), and the base check
of each 1.3 stage matched the committed digests. The 1.2 sign-off figures,
the 30 verdicts of the project's checks and the record check are those of
run 023.

Release 1.3
-----------

Both 1.3 stages matched the committed digests of the signed-off base, and
``make test-base`` saw the check refuse a slice with one cell moved. The 1.3
GDS is byte for byte that of run 024 (``tseq_slice`` c324a41867a4aa23...,
``tseq_top`` 10c9ebf1dab508f8...), and so are the figures of run 024.

=================================  ====================  ====================
figure                             tseq_slice            tseq_top
=================================  ====================  ====================
cells added, removed, moved,       0, 0, 0, 0            0, 0, 0, 0
resized (frozen)
nets routed again (frozen)         10                    43
setup, sign-off (goal)             +69.1 ps (+60)        +35.3 ps (+35)
hold, sign-off (goal)              +16.5 ps (+12)        +12.2 ps (+9)
static drop, sign-off              0.278% (0.30%)        0.806%
power, workload                    9.09 mW               51.08 mW
coverage, lines / branches         98.8% / 97.4%         99.0% / 95.7%
mutants, all / control draw        30/30, 20/20          27/30, 18/20
DRC, LVS, router violations        0, pass, 0            0, pass, 0
=================================  ====================  ====================

All 30 verdicts of the project's checks passed on the 1.3 layouts (``make
r13-checks``), among them flat timing at +37.8 / +12.3 ps, the chain report
(32 chains of 481 to 483 flops, the same as 1.2's), scan shift through all
32 chains, the four-state reset run and the spare check in its 1.3 mode. All
twelve runs of the 1.3 bench passed on the patched RTL (``make r13-sim``).
``make test-spares-13`` saw the spare check fail on both spoiled copies, and
``make test-metal`` saw ``refuse`` pass on the 1.3 netlists and fail on the
spoiled top::

    test-metal: files    BENCH PASS
    test-metal: spoiled  BENCH FAIL
    ERROR 22483.862 ns: IRQ_STATUS after a W1C of bits 3:0 (0x0108) reads 0x00000000, expected 0x00000010 under mask 0xffffffff

The BIST results of the 1.3 netlists pass for all 12 macros, and the IR
results at 1.25 times the worse load read 1.559% on VDD and 1.277% on VSS
(1.2: 1.626% and 1.372%), with the slice's own drop at 0.344% of its 0.4%
share (1.2: 0.398%). The skew bounds of ``axi_aclk`` from the 1.3 views are
103.7 and 52.2 ps late and 185.8 and 70.4 ps early (slow and fast). The
generated *BIST Results*, *IR Results* and *Scan Chains* and the layout
pictures in the repository come from this build.

After the release
-----------------

Sign-off's mutant draw with ``--seed 3`` left a mutant of the new logic
alive: ``'!disarm_i' stuck at 0`` in the clear term of ``underrun_o`` in
slice 1, which the re-arm tests of slice 0 alone could not see. Commit
851d9c3 adds ``ARM`` with each flag set in slices 1 to 3 to the re-arm part
of ``regs``, and the same draw then catches it. That draw's all-module half
still misses the bar (25 of 30 caught, 26 needed), on five mutants of 1.2
logic: the slice BIST's descending element, the AXI slave's page decode, a
fail counter's saturation, the log's empty flag and the log merge's last
slot. Its control half passes with three survivors, also in 1.2 logic. The
default draw passes as before, and so does ``--seed 2``. The five are listed
in the README; no test for them was written in this release. With 851d9c3, ``signoff run --only
lock,design,bench,gatesim,coverage,mutants`` passed on both 1.3
configurations (top 98.97% lines, 95.69% branches, 27/30 and 18/20 mutants),
on the layouts of run 024, which equal this run's. The layouts and the
sign-off of the other checks do not read the bench.
