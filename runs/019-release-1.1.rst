Release build of 1.1
====================

Release 1.1 was built by ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of commit ead9ae6, with an empty build folder, on 15 cores
(``THREADS`` 8, ``SIDE_THREADS`` 4). The run rebuilt 1.0 from the RTL to
GDS, wrote the slice's views and the bump feed points, and ran the sign-off
command with the release bars on the 1.0 slice and top with their own
configurations. It then made the ECO of both levels and wrote the 1.1 chain
reports. These steps took 78 minutes.

The run then stopped at the sign-off of the 1.1 slice::

    ERROR size    files.synth: there is no file build/eco/tseq_slice/synth/tseq_slice.v
    ERROR equiv   files.synth: there is no file build/eco/tseq_slice/synth/tseq_slice.v
    FAIL  record  1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL tseq_slice_eco (not signed off): 26 passed; failed: gatesim,
                 size, equiv, record

The resynthesis of the patched RTL, which the ECO configurations name as
``files.synth``, had been made by hand in the step-by-step runs, and no
target of ``make signoff`` asked for it. Commit f2431f7 makes it a
prerequisite of both 1.1 sign-off targets and changes nothing else that the
build reads. The clone was brought to that commit and the remaining steps of
``make signoff`` ran in the same build folder: the 1.1 sign-off of the slice
and the top with the release bars, the checks on the 1.1 layouts and the
saturation test, then the views of both releases, the BIST and IR results
and the pictures. No stage before them was redone, since no input of theirs
had changed.

The GDS of 1.0 is byte for byte that of run 017 (SHA-256 d0a2af61 for the
slice and c19624b3 for the top), and the GDS of 1.1 that of the step-by-step
ECO of run 018 (2ea967d6 and 944cc2b1). The sign-off lines::

    SIGNOFF PASS tseq_slice: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults
    SIGNOFF PASS tseq_top: 30 passed; not applicable: frozen, antenna,
                 rebuilt, faults
    SIGNOFF PASS tseq_slice_eco: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults
    SIGNOFF PASS tseq_top_eco: 31 passed; not applicable: antenna, rebuilt,
                 faults

The figures of the 1.1 sign-off runs are those of run 018, to the last
digit, and the record check passed at both 1.1 levels.

The project's checks on the 1.1 layouts (``build/eco/checks/verdicts.txt``)
passed in the release build: macro-liberty, bump-sources, utilization (three
parts), layout-rules (two), clock-tree (two), slvt-share (two), hold-buffers
(two), chain-balance, scan-shift, loop-latency, xcheck and flat-timing (four
modes at two corners, +26.3 ps setup and +9.3 ps hold) and power-loads
(three parts, 54.13 mW for the workload and 45.61 mW for BIST). All 28
verdicts passed.

=================================  ====================  ====================
figure, release 1.1                tseq_slice            tseq_top
=================================  ====================  ====================
setup, SS, func, capture, bist     +72.8 ps              +37.3 ps
hold, FF, every mode               +12.9 ps              +9.5 ps
power, workload                    9.02 mW               50.30 mW, all levels
static drop                        0.268%                0.637%
cells added, moved, removed        213, 0, 0             3, 0, 0
flat timing, setup / hold          n/a                   +26.3 / +9.3 ps
chains                             8 of 368 to 369       32 of 476 to 478
BIST, all 12 macros                n/a                   all pass, 2,566 cycles
drop of both levels, 1.25 x load   n/a                   1.328% VDD, 1.208% VSS
=================================  ====================  ====================

The saturation test of ``LOCK_STATS`` (``make eco-saturate``) joined ``make
signoff`` after this commit. It was run on its own at commit baa7234 and
passed (65,538 missing edges in 467,733 cycles).

The chain report, the BIST and IR results and the pictures in ``doc/`` were
generated at commit f2431f7 by ``make eco-chains eco-results eco-pictures``
from the step-by-step build of run 018, whose 1.1 GDS, netlists and
parasitics are the release build's. When the work was handed in, the
release build had passed its checks and the saturation test (65,538 missing
edges in 467,733 cycles) and was writing the views, with the BIST and IR
results still to come, so its own copies of these documents are not the
ones committed.
