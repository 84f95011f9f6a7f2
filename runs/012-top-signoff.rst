Top sign-off
============

First run
---------

The first whole run of the routed top (commit d881466, the route of run 010's
last column) passed placement, grid, routing, LVS, DRC, the crossings of all
six listed schemes, slack in all four modes at both corners, clocks, the
port budgets, constraints, exceptions, power and the five goals. It failed
these, besides the testbench's mutants and netlist simulation::

    FAIL  structure   fail unread_input: 4 unread inputs not listed under
                      [[allow]]: axi_araddr_i[0], axi_araddr_i[1],
                      axi_awaddr_i[0], axi_awaddr_i[1]
    FAIL  equiv       fail macros: 32 of 1700 macro inputs differ from the
                      synthesised netlist: u_slice3/scan_in_i[0], ...
    FAIL  electrical  fail port_buffers: 860 ports meet logic with no buffer
                      or pad between: axi_araddr_i[10], ... and 855 more
    FAIL  ir          fail drop/VDD: 2.583 % (at most 2), 18.1 mV at u_slice3
                      fail drop/VSS: 3.4667 % (at most 2), 24.3 mV at u_slice3

Causes and fixes (commits 69aedf5 and 3e3065f):

* The two low byte-address bits select nothing, since every register is one
  32-bit word. They are listed as unread inputs.
* The slices' scan inputs are rewired from the ports to the lockup latches.
  With ``scan_en_i`` at 0 they reach no register, so the equivalence checks
  hold them at 0 as well.
* 676 pe ports met a slice pin and 184 others met their flops or gates
  directly. Every port now gets a ``BUFx2`` (``buffer_ports``), and the pe
  ports' buffers stand in a band of four rows under the slices, which moved
  the slices up by 3.24 um with their keep-out.
* Each slice draws about 19 mW (27 mA) through the top's mesh, and the
  slices' drop was 18 to 24 mV. The M8 and M9 straps went from a pitch of
  12 um to 6 um and the M7 straps from 5.4 um to 2.7 um, which doubles the
  straps under each bump's pad (9 bumps a rail, 92 and 88 feed points).

The second run (commit 3e3065f) passed every one of those checks, but it
counted the slices at no power: the slice's GDS had been streamed again, with
new timestamps, after the slice's last run, and a hardened block counts with
its own run's power only on the GDS that run judged::

    power   24.46 mW on the run test=workload, mode func, corner TT
    levels  fail tseq_slice: no run of its own has judged this GDS

The GDS is now streamed without timestamps (commit 3f8a14c), so a rebuild of
the same layout gives the same file, and the slice was signed off again on
it. The third run then counted each slice with its 18.87 mW.

=============================  ================  ================
figure                         first run         third run
                               (d881466)         (3e3065f)
=============================  ================  ================
worst setup, SS                +65.7 ps          +58.8 ps
worst hold, FF                 +10.4 ps          +9.3 ps
worst setup, shift, SS         +647.1 ps         +858.5 ps
static drop, VDD               2.583%            1.030%
static drop, VSS               3.467%            1.127%
ports without a buffer         860               0
power, workload                99.92 mW          99.95 mW
utilization                    65.3%             63.8%
clock skew, latency            37.3, 324.0 ps    34.0, 329.6 ps
DRC, router violations         0, 0              0, 0
=============================  ================  ================

Setup and hold are the same in func, capture and bist, since the three modes
time the same paths at the same period. The third run passed 28 checks,
among them the testbench's 17 runs, coverage (98.6% of lines, 95.2% of
branches), 90% of mutants and every netlist simulation, and the goals: 0.9997
words a cycle, one compare per DUT cycle, 123 slips and 2,566 BIST cycles. It
failed one::

    FAIL  levels  fail tseq_slice: build/signoff/tseq_slice/report.json says
                  OPEN, but changed since: rtl/top/tseq_reg_bridge.sv

The RTL of the bridge changed after the slice's run (an assertion), so the
slice must be judged again before the top can rely on it.

Final run
---------

Once the slice had passed on the same GDS and RTL (run 011), a fourth whole
run of the top on the unchanged layout gave SIGNOFF PASS: 29 checks passed,
with the levels check on the slice's passing run and every figure as in the
third run (+58.8 ps of setup, +9.3 ps of hold, 1.127% of drop, 99.95 mW).
