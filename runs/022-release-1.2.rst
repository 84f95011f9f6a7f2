Release build of 1.2
====================

Release 1.2 was built by one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 8a630e8, with an
empty build folder, on 15 cores (``THREADS`` 8, ``SIDE_THREADS`` 4). A CI
run of the same commit shared the cores with it for its first 12 minutes.
Commit 8a630e8 differs from the layouts' commit of run 021 (7e821da) in
documents, run records, generated documents, and the skew measurement of
``axi_aclk`` with its bad-input test, which ``make signoff`` runs last. No
RTL, constraint, layout script, setting or sign-off configuration differs.

An earlier attempt from a fresh clone of 542b0c0 was cut short by the end of
a working session while in the slice's sign-off, and a second, from 3da98d0,
was stopped after its first minutes to take the skew measurement into the
build. Neither left anything that this run reads.

The run built both levels from the RTL to GDS, signed both off with the
release bars, and on the final layouts ran the project's checks, the
saturation test, the long counts, the views, the BIST and IR results, the
pictures and the skew measurement.

=======================================  ==========
step                                     ended at
=======================================  ==========
start (``make clean``)                   17:37:13
slice GDS                                17:38:52
top GDS                                  17:41:47
slice sign-off                           17:56:32
top sign-off                             18:22:27
project's checks                         18:36:34
end, exit status 0                       18:48:47
=======================================  ==========

It took 72 minutes.

The sign-off lines::

    SIGNOFF PASS tseq_slice: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults
    SIGNOFF PASS tseq_top: 31 passed; not applicable: antenna, rebuilt,
                 faults

Each level passed one check more than in run 021: ``record``, which compares
the figures with ``runs/signoff.csv`` and which the ``--record`` runs of run
021 do not make. It passed at both levels. The frozen check (ports, pins, pin
order and outline against the 1.1 references) and the goals passed at both.

The GDS of both levels is byte for byte that of run 021.

==============  =====================  =====================
GDS             SHA-256, this run      run 021
==============  =====================  =====================
``tseq_slice``  14395d4250e19a09...    14395d4250e19a09...
``tseq_top``    ede633189d3945ca...    ede633189d3945ca...
==============  =====================  =====================

The sign-off figures are those of run 021.

===============================  ====================  ====================
figure, sign-off                 this run              run 021
===============================  ====================  ====================
slice setup, hold                +69.1, +16.5 ps       +69.1, +16.5 ps
slice power, static drop         9.09 mW, 0.351%       9.09 mW, 0.351%
top setup, hold                  +35.3, +12.2 ps       +35.3, +12.2 ps
top power, static drop           51.08 mW, 0.806%      51.08 mW, 0.806%
coverage, slice                  98.8% / 97.4%         98.8% / 97.4%
coverage, top                    99.0% / 95.7%         99.0% / 95.7%
mutants, slice and top           30/30 20/20, 27/30    30/30 20/20, 27/30
                                 18/20                 18/20
===============================  ====================  ====================

All 30 verdicts of the project's checks (``build/checks/verdicts.txt``)
passed. Among them:

* flat timing in four modes at two corners, worst +34.7 ps setup and
  +11.5 ps hold, against +20 and +8
* the top's ``clk`` skew of 54.1 ps against 55.6 at the slow corner
* hold buffers 5.47% and 6.96% of cell area, SLVT 0%, utilization 63.0% and
  64.4%
* chain balance (32 chains of 481 to 483 flops, 0.42% apart) and scan shift
  through all 32 chains
* the spares at both levels: the slice's 13 clusters of 273 cells, 1.62% of
  its placed cells, farthest cell 18.1 um; the top's 79 clusters of 871
  cells, 3.68%, farthest cell 18.4 um, 81 spare flops; 31 revision bits of
  62 tie cells reading ``ID`` 15:0 0x0102, IDCODE 31:28 0x3 and 11:1 0x000,
  partners at most 1.9 um apart

The run 021 record and the documents had given the top's spares as 3.84% or
3.82%, 19.0 or 18.8 um and partners 3.0 um apart. The ``spares`` check reads
3.68%, 18.4 um and 1.9 um on this layout and on run 021's, and the documents
now give those.

The saturation test passed (65,538 missing edges in 467,733 cycles), and
the three long counts passed: ``long_fails`` in 87,251 cycles,
``long_drops`` in 140,273 and ``preload_compares`` in 4,193, the last from a
preload that skips 33,554,176 compares. The BIST results on the routed
netlists pass on all 12 macros in 2,566 cycles, and the fault run fails
exactly the named macros. The IR results give 1.626% on VDD and 1.372% on
VSS at 1.25 times the worse load, against 3.0%. The generated BIST and IR
documents and the chain report are those of run 021 but for the commit they
name, and the pictures are the same files.

The skew measurement of ``axi_aclk`` against ``clk`` (``make axi-skew``,
*Integration Notes*, section Clocks) read, from this run's views:

=========  ====================  ====================  ==========================
corner     latest (by hold of    earliest (by hold of  the other slack of each
           ``clk`` to            ``axi_clk`` to        bound, setup
           ``axi_clk``)          ``clk``)
=========  ====================  ====================  ==========================
slow       103.6 ps              185.6 ps              508.0 ps, 335.0 ps
fast       52.1 ps               70.4 ps               809.7 ps, 478.6 ps
=========  ====================  ====================  ==========================

``make test-axi-skew`` then saw the measurement refuse constraints that
declare every path between the two clocks false. Release 1.0 had read 36.3
and 57.8 ps at the fast corner (run 017), from the hold slack alone.

The slice's static drop
-----------------------

The slice's worst drop rose from 0.268% in 1.1 to 0.351% in 1.2, and the
project's IR results read 0.398% on its VDD against the slice's 0.4% share.
Both worst points are the supply pin of ``macro_clock_buffer_0``, the
``BUFx12f`` that clocks the west register-file bank, which draws 27 uW in the
workload in both releases. From sign-off's IR files (``ir/VDD.voltage.csv``
and ``ir/VDD.current.csv`` of run 021's slice, the same layout), read by
hand:

* The buffer stands at the west end of a row segment, beside the bank's
  keep-out. The M5 stripe west of it lies over the keep-out, where the rows'
  rails have no via, so its current runs one way along M1 and M2 to the VDD
  stripe at x = 12.156 um, over about 1.3 um of rail from its supply pin.
* In 1.1 it stood 0.43 um further east, on the row below, and read 1.87 mV;
  in 1.2 it reads 2.46 mV.
* The mean drop of the slice is 0.264 mV, against 0.260 mV in 1.1.

A buffer placed under an M5 stripe, or a via at the end of the segment,
would remove the peak. The layout keeps it, and it is listed among the
README's weaknesses.

Documents against this build
----------------------------

The 1.2 figures of the README and the hand-written documents were compared
with this build's reports, logs, views and final DEF. About 216 matched.
These had been taken from variants of run 021 or from earlier releases, and
now give this build's values:

==================================  ====================  ====================
figure                              was                   this build
==================================  ====================  ====================
far spare flops at the top          34                    33
spare flops against the mean        -12 to +37 ps of      -16 to +38 ps of
                                    347.3 ps              347.5 ps
far spare buffers sized again       13, skew 50.1 ps      19, skew 54.1 ps
mean insertion ``clk``, slow/fast   318.9 / 170.8 ps      347.5 / 190.7 ps
mean insertion ``axi_clk``          310.3 / 161.3 ps      358.7 / 187.0 ps
mean insertion ``tck``              159.7 / 87.6 ps       183.3 / 101.3 ps
slice view latency, slow            179 ps                174.6 ps
slices' clock pins, routed against  up to 15 ps           4 to 6 ps
the placement estimate
south input buffers ``HB1xp67``     251 of 676            21 of 544
``axi_clk`` tree registers          139                   141
``axi_clk`` chains, flops           7 and 17, 137         7 and 18, 139
hold inside a slice, flat           4 to 6 ps worse       17.0 ps flat, 16.5
                                                          at the slice
drivers without parasitics,         27                    1,694
extracted
twelve runs, core cycles            151,672               151,664
views of both levels, time          2 min 8 s (run 017)   about 2 min 5 s
==================================  ====================  ====================

The routed slice picture and the hand-off views are now named as this
build's.

``make test-checks``, which shows each of the project's checks failing on
its bad input, was run after this build on the layouts of run 021 (the same
GDS). It stopped at ``slvt-share``: the bad input swaps every second cell to
its SLVT twin, and the database refused to swap a dont_touch spare
(ODB-0368). The spoiled copy now keeps the spares, every check then fails as
it must, and ``make signoff`` now runs ``make test-checks`` after the checks.
The messages on the bad inputs that *Target Checks* gives are now those of
the 1.2 layouts (starting utilization 59.3%, insertion delay 283.4 ps, SLVT
49.27%, hold buffers 9.11%). ``make test-scan-shift`` fails as it must, on
chain 17 and on chains 7 and 18.

Nothing in this run failed.
