Test inputs and slice fixes
===========================

Two slice defects and two constraint faults changed the RTL and the
constraints of the 2.0 base, so both levels were laid out again from the
mainline with all four changes (commits 3b29286 to 2c286be), and each level
was signed off again with its configuration unchanged. The layouts reach GDS
in about two minutes for both levels on 8 threads.

Slice defects
-------------

``LOCK_STATS`` counted an entry to RUN from the state register, in the cycle
after the P7 decision that made it. A ``CLEAR_COUNTS`` command meeting that
P7 was therefore followed by the increment, and a read whose cycle t+1 was
the next cycle showed the count one cycle late. The count now takes the P7
decision itself (commit af35c40).

A memory-test start while a test ran cleared the element, address and gap
flops but not the pending read, write and check. The read issued in the
restart cycle took the place of the first write of element 0, address 0 kept
the 1 of the old run, and both banks reported failed. The start now drops the
old run's operations in flight (commit 4fd200d).

The slice's unit benches gained both cases (commit 3b29286). Their script had
not built since ``tseq_lock_stats`` was folded into the mainline, and the
back-end model still took the ARM rule of release 1.2, so the benches had
not run on the current RTL. Both were mended in the same commit, and
``make unit`` now runs them in CI. On the RTL of e9dc3e9 the new cases fail::

    ERROR neg 971 lock stats, clear at match P7 0: got 0000000000010000 want 0000000000000000
    ERROR neg 1064 lock stats after the match P7: got 0000000000000000 want 0000000000010000
    ERROR memory test restart fails after: 130..257 515 517..643
    ERROR restart after 200: fail at 777: got 00000003 want 00000002

and on the mended RTL both benches pass in the two-state and the four-state
simulator, with every restart offset from 1 to 800 cycles clean. The twelve
runs of the top's testbench pass on the mended RTL at 1.000 ns (``make
sim``).

A reading of every other counter and every engine that a start must clear
(the top's BIST engine and controller, the tracking loop's rate reload, the
log, the queues, the TAP handshake and the AXI bridge on reset) found no
other instance of either cause. The top's BIST engine was also restarted at
22 points of a run in a scratch bench, and every run ended clean.

Test inputs
-----------

The top's constraints set the 40% input delays of ``tap_tms_i``,
``tap_tdi_i`` and ``scan_in_i`` after the rising edge, so sign-off checked
12 ns and 6 ns inside the block where the documented launch after the falling
edge leaves 2 ns and 1 ns. ``scan_en_i`` was held by case analysis in every
mode and was never timed. The constraints now time the three inputs from the
falling edge at both levels (the slice's ``scan_in_i`` comes from the top's
lockup latches, which pass it after that edge), and time ``scan_en_i`` as
data in shift (commit c84c009).

The first version timed the chain inputs from the falling edge in every mode.
The scan flops' ``SI`` setup arcs are timed whatever ``SE`` holds, so at the
1.000 ns mission period the chain inputs had 67 ps inside, and sign-off
failed them on the 2.0 base::

    fail setup/func/SS: -0.13196 ns, scan_in_i[2] to u_back.u_buffer.last_even[64]$_DFFE_PP_/SI   (slice)
    fail setup/func/SS: -0.39404 ns, scan_in_i[26] to g_slice[2].u_queue.g_entry[3].stored[49]$_DFF_P_/SI   (top)

Outside shift the chain inputs reach only unselected scan inputs, so they are
now held there with ``scan_en_i``, and their budget applies in shift alone.
On the 2.0 base the constraints then left sign-off's slack as it was (slice
+54.2 / +10.8 ps, top -13.5 / +11.0 ps), and the slice's ``sdc``,
``constrained`` and ``exceptions`` checks passed. The same checks of the top
were stopped on that base when its layout was rebuilt under them, so they
were read on the run 028 layouts, where they pass at both levels (commit
c84c009 says they passed at both levels on the base, which holds for the
slice alone).

``make test-inputs`` times the test inputs in shift on the final layouts,
each corner in a session of its own (ps):

=====  ===========  =======  =======  =======  =======
level  inputs       setup    setup    hold     hold
                    SS       FF       SS       FF
=====  ===========  =======  =======  =======  =======
slice  scan_en_i    5474.2   5707.2   102.4    44.9
slice  scan_in_i    741.0    859.9    5052.9   5024.1
top    scan_en_i    4610.5   5280.4   123.6    53.3
top    scan_in_i    528.4    742.1    5069.7   5026.1
top    tap_tms_i    1403.2   1688.4   10283.4  10137.6
top    tap_tdi_i    1674.7   1820.1   10141.7  10064.5
=====  ===========  =======  =======  =======  =======

``scan_en_i``'s worst register endpoint at the top (``spare_c75_dff_1/SE``)
leaves it 6,000 - 4,610.5 = 1,389.5 ps to settle before capture, which
*Integration Notes* gives the tester.

The layout
----------

The new RTL changed synthesis, so both levels were laid out anew. The first
layout signed off the slice, and the top met setup with +23.4 ps, where the
2.0 base had missed it by 13.5 ps, but missed the hold goal on one north
input::

    fail hold_slack_ns: 0.0075 (at least 0.008)
    0.0075  vs_data_i[137] -> u_stream.word_data_o[137]$_DFFE_PP_/D

The routed repair read its constraints before extraction, so its port
budgets counted from a register chosen on unloaded clock wires. On the same
database that reading gave the input 3.4 ps of hold, constraints read after
extraction 8.2 ps, and sign-off 7.5 ps. Two tries in the repair itself failed:

* A hold margin of 9 ps (8 before) changed nothing on the input, since the
  repair saw it above 9 ps.
* Reading the constraints after extraction in the repair changed the slice's
  padding sizes, and the top built on that slice missed its setup goal:
  +4.5 ps on ``pe0_data_i[53]``, with ``u_slice0``'s registers 17.2 ps
  behind the top's at the fast corner, which no clock buffer size brought
  within 11 ps.

A routed stage of its own (``12_ports``, commit 2c286be) now reads the
constraints after extraction and pads each north input of the top whose hold
is under 9 ps with one buffer before its register. It found one input and
left the slice's layout as it was::

    ports: vs_data_i[137] 8.2 ps of hold, BUFx2_ASAP7_75t_SL before u_stream.word_data_o[137]$_DFFE_PP_ gives 16.8 ps, setup 230.0 ps
    ports: vs_data_i[137] routed, hold 17.0 ps, setup 229.5 ps

Before and after
----------------

Setup at the slow corner and hold at the fast corner in sign-off, every
mode, ps:

=====  ========================================================  ========  ========
level  layout                                                    setup     hold
=====  ========================================================  ========  ========
slice  2.0 base, run 027                                         +54.2     +10.8
slice  run          028,     final    +52.1    +10.8
top    2.0 base, run 027                                         -13.5     +11.0
top    2.0 base, the new constraints                             -13.5     +11.0
top    run 028, first layout                                     +23.4     +7.5
top    hold margin 9 ps in the routed repair                     +24.1     +7.5
top    constraints read after extraction in the routed repair    +4.5      +9.4
top    run 028, the 12_ports stage (final)                       +23.4     +8.7
=====  ========================================================  ========  ========

The sample inputs' setup moved by 37 ps between layouts of the same flow and
constraints, as in run 027, so the +23.4 ps of the final top is this layout's
figure and not a margin that the flow holds.

The project's checks
--------------------

``make checks`` on the final layouts passes every verdict but flat timing,
and ``make test-checks`` passes. Two of the checks were mended on the way
(commit 1575fa4):

* The spare check failed four of the slice's chains as untraceable
  (``the chain from scan_in_i[0] cannot be traced: _01382_ feeds 0 scan
  elements``), where the scan shift simulation of the same netlist passed.
  Setup repair had carried the hop out of ``u_front.u_phase_detect.
  phase_error_o[0]`` through a functional ``INVx1`` and a new ``INVxp33``
  (``rebuffer1220``). The chain tracer now follows inverters and refuses an
  element reached through an odd number of them, and the check's bad input
  gained a hop behind one inverter, which fails at both levels.
* The flat check's loop passed its corner to the reference lookup as a shell
  variable, which the makefile's own corner test could not read, so the
  check took sign-off's reference register of the fast corner at both
  corners. Run 027's flat
  figures (-11.6 / +11.0 ps) were taken so. With the slow corner's register
  the run 028 layouts read -3.2 ps of flat setup, where the fast corner's
  gave +3.5 ps.

=============================================  ==================  ==================
figure (``make checks``)                       ``tseq_slice``      ``tseq_top``
=============================================  ==================  ==================
clock skew, slow / fast (goal 45 ps at top)    20.8 / 17.8 ps      35.4 / 22.9 ps
far spare flops from the mean, slow / fast     n/a                 -9.9 to +16.2 /
(20 ps)                                                            -11.5 to +11.0 ps
slices' registers from the top's, slow / fast  n/a                 +12.5 to +17.0 /
                                                                   +4.6 to +6.5 ps
SLVT share of cells                            3.76%               9.76%
hold buffers, share of cell area               4.84%               5.15%
north ports, the top's side (500 ps)           n/a                 at most 450.9 ps
flat timing, setup / hold (+5 / +5 ps)         n/a                 -3.2 / +7.9 ps
=============================================  ==================  ==================

The slices' registers stand within the slice's 8 ps hold margin at the fast
corner (design review J1). Flat setup misses on the sample outputs of slices
2 and 3 (``pe3_fail_o[29]`` at -3.2 ps), whose registers stand 14.1 and
17.0 ps behind the top's at the slow corner, a distance that sign-off's top,
which reads each slice through its view, does not see. It stays in
``tb/pending``.

Mutants
-------

The changed RTL changed sign-off's mutant draw at the top, which reads
27 of 30 and 18 of 20 (bars 85% and 70%). Of the five survivors, the long
counts' two (``tseq_log.sv:138`` and ``tseq_run_counters.sv:39``) are those
that ``make test-long-counts`` already catches. The other three got unit
tests, each seen to fail on a copy of the RTL with the mutant:

* ``tseq_lock_stats.sv:38``, the lock-loss saturation test inverted on
  ``u_slice1``, which none of the twelve runs saturates there: the slice's
  back-end bench fails (``lock stats: got 0000000000010000 want
  0000000000010001``).
* ``tseq_tap_command.sv:27``, bit 1 of the TAP's command held at 1: the TAP
  bench fails (``tseq_tap_tb: 3 errors``).
* ``tseq_reg_bridge.sv:46``, the bridge's request fields following their
  inputs while an access is outstanding: the slave never changes them then,
  so no run of the top can see it, and a bench of the bridge alone was
  written for it (``FAIL creq_addr_o held: got 000020fe, want 00000040``).

``make test-unit-mutants`` repeats the three.

Clean build
-----------

``make signoff`` (without ``--release``) ran from a fresh clone of commit
43e9673 with an empty build folder, on 8 threads:

* Both levels reached GDS byte for byte equal to the development build
  (slice 58c53a4cc2694a29, top 0a2daf922013acb9).
* SIGNOFF PASS at both levels, the slice with 30 checks and the top with 31,
  the record check now comparing each with ``runs/signoff.csv``.
* ``make checks`` passed every verdict but flat timing (-3.2 ps, as above),
  and ``make signoff`` stopped there after 1,631 s, as it must on a miss.
* The later steps, run by hand in the same clone, all passed in 414 s:
  ``test-checks``, ``saturate`` (65,538 missing edges), ``long-counts`` with
  ``test-long-counts``, ``test-unit-mutants``, ``test-inputs``,
  ``views-release`` with ``test-views``, the BIST and IR results with their
  bad-input tests, and ``axi-skew`` with its test.

The IR results of that build named their commit ``Inf``, since the script
passed the hash 43e9673 through ``expr``, which read it as a number. The
script now returns it as a string (commit 08e0444).

What was not run
----------------

No ``make signoff --release`` ran, since flat timing is open and an open
item fails the release bars. The hand-off views were built in the clean
clone and in the development folder, and were not delivered.
