Placement of both levels
========================

Both levels were built from a clean checkout at commit 255fff4 (history
depth 4) through detailed placement: ``make place-slice views-slice
place-top paths``, 37 s on 8 threads after synthesis and the CI part.

==============================  ==============  ==============
figure                          ``tseq_slice``  ``tseq_top``
==============================  ==============  ==============
cells after synthesis           14,279          10,718
scan flops after the swap       2,904           3,459
flops kept off the chains       0               113
port flops in bands             169 south,      340 north
                                274 north
instances, ``7_placed``         15,314          21,485
area with macros, taps (um2)    2,755.7         26,907.0
utilization                     58.8%           64.1% (slices
                                                as macros)
placement overflow              0.0989          0.0983
worst setup, func mode (ps)     +103.4          +131.0
total negative slack (ps)       0               0
worst hold, ideal clocks (ps)   -68.2           -8.0
==============================  ==============  ==============

Timing is at the slow corner with 5% OCV, the uncertainties, the scan flops
and the clock gates, on estimated wires and ideal clocks, in func mode with
the test controls held. Both levels meet the aim of -56 ps with room. The
top's figures rest on views of the placed slice, whose clock is ideal.

The slice's hold of -68 ps is at the south port flops: the minimum input
delay of -60 ps (the latency margin) and 8 ps of uncertainty. Once the clock
tree is built the port delays count from the registers' mean arrival, and
each of the 136 south inputs needs about 70 ps of delay before its flop. The
top's -8 ps is the hold uncertainty on ideal clocks.

Worst paths
-----------

Full paths are in ``build/LEVEL/reports/func_paths.txt``, one line an
endpoint in ``func_paths.tsv``.

=========  =================================================  ================================================
slack ps   slice startpoint                                   endpoint
=========  =================================================  ================================================
103.4      ``u_front.u_edge_finder.edge_first_o[1]``          ``u_front.u_phase_detect.phase_error_o[12]``
107.3      ``u_front.u_edge_finder.edge_first_o[1]``          ``u_front.u_phase_detect.phase_error_o[11]``
117.2      ``u_front.u_edge_finder.edge_first_o[1]``          ``u_front.u_phase_detect.phase_error_o[10]``
124.6      ``u_front.u_track_loop.period[1]``                 ``u_front.u_track_loop.bound_early_o[12]``
130.5      ``u_front.u_track_loop.correction[10]``            ``u_front.u_phase_detect.phase_error_o[7]``
130.8      ``u_front.u_track_loop.correction[1]``             ``u_front.u_track_loop.bound_late_o[12]``
132.6      ``u_back.u_pointer.occupancy[1]``                  ``u_back.u_pointer.start_ok``
136.6      ``u_front.u_track_loop.correction[1]``             ``u_front.u_track_loop.accum[10]``
136.9      ``u_back.u_fail_counters.g_counter[2].count[1]``   ``u_back.u_fail_counters.g_counter[2].count[15]``
=========  =================================================  ================================================

The slice's worst paths are the phase detector at P2, which subtracts the
corrections since the prediction from the measured edge position (a chain of
eight full adders from ``edge_first_o`` to ``phase_error_o``), and the loop's
accumulator and bound updates at P3. They have about 100 ps to spare before
the clock tree, which is less than the tree and its skew may take, so they are
the first candidates for the front end to shorten.

=========  ==========================================  ==============================================
slack ps   top startpoint                              endpoint
=========  ==========================================  ==============================================
131.0      ``u_staging.drain_sel``                     ``u_distribute.g_credit[2].count[8]``
149.6      ``u_bist.engine_start_o``                   ``g_slice[0].u_port.slice_mbist_start_o``
151.3      ``u_log.g_drop[0].running[0]``              ``u_log.g_drop[0].running[10]``
152.5      ``g_slice[2].u_queue.count[2]``             ``u_merge.rec_data_o[17]``
157.1      ``u_log.drop_pending[6]``                   ``u_log.drop_o[120]``
163.3      ``u_slice1`` (view)                         ``pe1_fail_o[8]``
=========  ==========================================  ==============================================

At the top the credit counters behind the staging bank select and the
drop counters of the log are the longest. The ``pe<k>_fail_o`` paths run
from the slices' views, which have no clock tree yet. The worst AXI path
(``axi_araddr_i[11]`` to ``u_axi.target_slice``) has 681 ps to spare.

Not run
-------

Clock tree synthesis, scan stitching, global and detailed routing and the
extraction of parasitics are not part of this flow yet, so there is no
routing overflow, DRC count, propagated-clock slack or hold repair. The scan
check counted swapped flops only, since the chains are not stitched.
