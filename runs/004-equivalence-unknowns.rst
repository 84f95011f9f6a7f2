Equivalence of the placed slice
===============================

The CI flow ends at global placement, and its netlist ``6_global.v`` is
proved against the slice's RTL. The first job named no reset and let an x of
the RTL take only the value of a free input (``golden_x: free``). It ran for
9 min 20 s on 4 threads and ended without an answer:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be rst_n=0
    diagnosis: points that differ, with registers paired by name or behaviour
    (1944): flog_rec0_o[32], flog_rec0_o[33], ...

The reference's findings name two x sources in ``tseq_slice`` (``Const`` and
``Index``). The second is the resampler's read past the end of its window
(run 002). The job now names the reset (``rst_n`` low for 4 cycles of ``clk``)
and uses ``golden_x: dont_care`` whenever the findings report an x, undriven
net or unsafe case statement.

=========================  ==================  ===================
netlist                    before              after
=========================  ==================  ===================
``synth/tseq_slice.v``     not run             EQUIVALENT, 6 s
``6_global.v``             INCONCLUSIVE,       EQUIVALENT, 8 s
                           9 min 20 s
=========================  ==================  ===================

Note that under ``dont_care`` the netlist may give any value where the RTL
gives x, so the proof says nothing about the resampler's reads past the end
of its window. Once the RTL keeps its select within the window, the findings
name no x and the job falls back to ``golden_x: free`` by itself.
