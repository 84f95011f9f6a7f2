Resampler history depth
=======================

The slice was synthesized at the slow corner with each accepted value of
``HISTORY_DEPTH``, in the func-mode constraints, with the synthesis script of
the flow. Only the parameter changed between the three runs (commit b5cf50d
onwards, RTL as of commit ee4cbb9).

=============  =======  =========  ===========  ==================
depth          cells    registers  area (um2)   worst slack (ps)
=============  =======  =========  ===========  ==================
2              13,155   2,834      2,389.6      -92.6
3              13,562   2,898      2,462.8      -41.8
4              14,214   2,898      2,512.3      -77.6
=============  =======  =========  ===========  ==================

The register count does not grow from 3 to 4, because the aligned history is
the four-stage delay line that already sits behind the port flops to meet the
strobe select. Depth only widens the strobe multiplexers (16, 24 or 32 inputs
per pin, strobe and lane) and the select registers.

Every depth leaves the slice well under its 22,000-cell estimate, so the
largest accepted depth, 4, is nearest and is now the default. The slice is
neither padded nor cut to reach the estimate, and the difference is reported
in the project's status (*Vanern-TSEQ*, section Status).

Slack figures here are the synthesis report's, with ideal clocks and wires
estimated by fan-out before repair, and were not used for the decision.
Placement figures are in the run table.
