Slice sign-off
==============

The routed slice went through three whole runs of the sign-off command and
one run of the power, drop, DRC and port checks alone. Placement, grid,
routing, LVS, DRC, equivalence with the synthesized and the RTL netlist,
crossings, structure, slack in all four modes at both corners, clocks, port
budgets, constraints and exceptions passed from the first run on.

First runs
----------

The first whole run, before the scan outputs were gated, could not
run the workload on the final netlist, because the top's testbench checks
that each scan output is held low, as the RTL ties it::

    ERROR power   error run: the workload test=workload fails on the final
                  netlist: BENCH FAIL, after: ERROR 0.556 ns: scan_out_o is
                  not held low

Each scan output is now gated with ``scan_en_i`` (commit c8afca4). The
second run measured the power and the drop, and refused the gates::

    FAIL  electrical  fail port_buffers: 8 ports meet logic with no buffer or
                      pad between: scan_out_o[0], scan_out_o[1], ...
    FAIL  ir          fail drop/VDD: 0.55871 % (at most 0.4), 3.91 mV at
                      u_back.u_buffer.u_bank1.u_macro (51.98, 62.304)

The drop was at the register-file banks, whose 2 mW each pass through their
thin M4 rails to the only two core M5 stripes that cross each bank. Each bank
now has a macro grid of its own M5 stripes at 1.08 um, joined to its M4 rails
and to the M6 straps, and each gated scan output has a buffer before its pin
(commit 7bee88f). The grid's halo was first the keep-out, 1.08 um, which left
the rails of the rows just below the banks without vias (PDN-0257), so it is
half of that.

=======================  ==================  ==================
figure                   second run          last run
                         (c8afca4)           (7bee88f)
=======================  ==================  ==================
static drop, VDD         0.559%, at bank 1   0.238%, in logic
static drop, VSS         0.562%, at bank 1   0.237%, in logic
port buffers             8 missing           passed
power, workload          18.876 mW           18.873 mW
worst setup              +82.8 ps            +65.4 ps
worst hold               +13.0 ps            +13.0 ps
=======================  ==================  ==================

The flow's own hold at the fast corner (+13.5 ps) came within 0.5 ps of
sign-off's.

Last run
--------

The last run (commit 7bee88f, with ``--record``) passed 25 checks and failed
two, both of the testbench's:

* The mutant check caught 23 of 30, 76.7% against 85%. The survivors
  include ``evt_lock_o`` stuck at 1 and ``underrun_o`` stuck at 0. The
  control draw passed with 18 of 20.
* In the netlist check (gatesim), every run on the final netlist stopped at
  1 ns on the top's credit assertion (``tseq_distribute.sv``, line 50), from
  every random start and from all ones. The assertion is enabled by the core reset synchronizer's
  output, which starts released in a random start, before the testbench has
  asserted ``rst_n``, so the credit counters are checked at their random
  values. The synthesized netlist's testbench did not build in that run.

Both stood in ``signoff/pending``. The run's figures were 0.9997 words a
cycle, one compare per DUT cycle, 123 slips, 2,566 BIST cycles, 18.873 mW,
0.238% of drop, +65.4 ps of setup and +13.0 ps of hold.

Final run
---------

After the testbench's netlist runs and its mutant checks were mended
(commits 30e02b8 and 78f4113), a whole run on the same layout and GDS
(SHA-256 330d4b5d) gave SIGNOFF PASS: 27 checks passed, with 26 of 30
mutants caught (86.7%) and every netlist simulation passing from three random
starts and from all ones. Its layout figures are those of the last run above.
