Testbench on netlists, and mutants
==================================

Sign-off runs the testbench on the synthesized and the final netlists from
three random starts and from all ones, and plants mutants in the RTL. The
slice's whole run (run 011, commit 7bee88f) was open on both. The fixes are
in the testbench and in one assertion, and no logic of the design changed.

Netlist runs
------------

``signoff run signoff/tseq_slice.toml --only gatesim`` failed in three ways
in turn:

::

    every final-netlist run stops at 1 ns on the credit assertion of
    tseq_distribute.sv line 50
    ERROR 5753.370 ns: 1 AXI responses came with no access waiting
    BIST_STATUS 0x00fff009 at the end, fail bits 0x669 expected
    tseq_reg_bridge.sv:78: Assertion failed in ...u_bridge.request_gap

* The bench lowered the resets in its first clock cycle, so from a random
  start the reset synchronizers could stay released until the first edge and
  the credit assertions judged random counters. The resets now rise at time
  zero and fall 1 ps later, before any edge (commit 5bec973).
* The bench's monitor of unrequested AXI responses counted a valid that the
  random start left at time zero (commit 1d3f9ea).
* The netlist's flattening renames the levels above a macro
  (``u_u_back.u_buffer.u_bank0.u_macro``), so the stuck cells of the
  ``bist_fault`` run never reached the slices' banks. The memory models and
  the bench now match the instance with ``*`` (commit 1d3f9ea).
* The bridge's request-gap assertion judged a done flag that no reset has
  cleared yet. It is now disabled during the core reset (commit 65f4f03).

After these, gatesim passed 24 of 24 items on the slice (both netlists, every
run, every start). The top's netlist runs rest on the same bench and were not
rerun separately.

Mutants
-------

=========================  ==============  ==============  =================
draw                       before          after           runs that catch
=========================  ==============  ==============  =================
top, all                   21 of 30        27 of 30        strobes,
                                                           bist_fault
top, control               14 of 20        18 of 20        strobes,
                                                           bist_fault
slice, all                 23 of 30        26 of 30        loop (locked bits)
slice, control             18 of 20        18 of 20
=========================  ==============  ==============  =================

The top's figures come from ``--only mutants,coverage`` at commit 92b76c1,
the slice's from ``--only mutants`` at commit caaf7d0. Coverage stayed at
98.6% of lines and 95.2% of branches. The survivors left are long counters
(16-bit saturation, bits 14 and above of 32-bit counters), the MBIST clear
bit held between TAP requests, which no core clock faster than a third of the
TCK period can show, the underrun flag, which no top-level run provokes, and
one last-vector flag of the buffer's write side.
