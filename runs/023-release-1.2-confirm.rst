Release build of 1.2 with the bad-input tests
=============================================

After run 022, ``make test-checks`` was found to stop on the 1.2 layouts (run
022, section Documents against this build), and ``make signoff`` was given
the bad-input tests of the checks, the views and the BIST and IR results.
Commit 1bfa993 holds both changes. This run is one uninterrupted ``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone of it, with an empty
build folder, on 15 cores (``THREADS`` 8, ``SIDE_THREADS`` 4). Against 8a630e8
it differs in the SLVT check's bad input, the ``signoff`` target, documents
and run records. No RTL, constraint, layout script, setting or sign-off
configuration differs.

=======================================  ==========
step                                     ended at
=======================================  ==========
start (``make clean``)                   19:15:37
slice GDS                                19:16:42
top GDS                                  19:19:37
slice sign-off                           19:35:27
top sign-off                             20:03:00
project's checks                         20:17:02
end, exit status 0                       20:31:57
=======================================  ==========

It took 76 minutes. The sign-off lines::

    SIGNOFF PASS tseq_slice: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults
    SIGNOFF PASS tseq_top: 31 passed; not applicable: antenna, rebuilt,
                 faults

The GDS of both levels is byte for byte that of runs 021 and 022
(``tseq_slice`` 14395d4250e19a09..., ``tseq_top`` ede633189d3945ca...), and
the sign-off figures are those of run 022: slice +69.1 / +16.5 ps, 9.09 mW,
drop 0.351%; top +35.3 / +12.2 ps, 51.08 mW, drop 0.806%. The record check
passed at both levels.

All 30 verdicts of the project's checks passed. ``make test-checks`` then
saw every check fail as it must on its bad input, 18 messages in all, among
them the SLVT check at 49.27% and the spare check on both levels' spoiled
copies. ``make test-views`` saw the read-back and chain-list checks fail, and
``make test-results`` the eight bad inputs of the BIST and IR results. The
saturation test, the three long counts, the BIST results (all 12 macros,
2,566 cycles), the IR results (1.626% VDD, 1.372% VSS at 1.25 times) and the
skew bounds of ``axi_aclk`` (52.1 ps late and 70.4 ps early at the fast
corner) equal run 022's. The generated BIST and IR documents are those of
run 022 but for the commit they name.

Nothing in this run failed.
