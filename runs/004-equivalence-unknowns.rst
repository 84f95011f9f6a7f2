Equivalence of the placed slice
===============================

The CI flow ends at global placement, and its netlist ``6_global.v`` is
proved against the slice's RTL. The first job named no reset and let an x of
the RTL take only the value of a free input. It ran for 9 min 20 s on 4
threads and ended without an answer, finding no relation between the
registers and asking for the reset (the verdict is kept in *Tools*, section
Log Excerpts).

The reference's findings name two x sources in ``tseq_slice`` (``Const`` and
``Index``). The second is the resampler's read past the end of its window
(run 002). The job now names the reset (``rst_n`` low for 4 cycles of ``clk``)
and lets an x of the RTL stand for any value whenever the findings report an
x, an undriven net or an unsafe case statement.

=========================  ==================  ===================
netlist                    before              after
=========================  ==================  ===================
``synth/tseq_slice.v``     not run             equal, 6 s
``6_global.v``             no answer,          equal, 8 s
                           9 min 20 s
=========================  ==================  ===================

Note that when an x stands for any value, the netlist may give any value
where the RTL gives x, so the proof says nothing about the resampler's reads
past the end of its window. Once the RTL keeps its select within the window,
the findings name no x and the job falls back to a free input by itself.
