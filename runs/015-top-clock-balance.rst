Top clock balance
=================

The project's own clock check, run by ``make signoff`` after both levels had
passed sign-off (run 014), failed at the top::

    clock_tree: FAIL: axi_clk's registers are -236.6 ps from clk's at slow,
    over 55.6; ... u_slice0's registers are +40.5 ps from the top's at slow,
    over 30; u_slice1's registers are +38.0 ps ...

Sign-off passed because every path between ``axi_clk`` and ``clk`` met timing
with that skew, but the two clocks are one timed domain, and the latency
margin of the slice's constraints allows 30 ps between a slice's registers
and the top's. Two causes:

* ``axi_clk`` has its own short tree (139 registers, 90 ps) beside the core
  clock's (326 ps), and nothing balanced the two.
* The fixed ``BUFx4`` before each slice's clock pin (run 010) added about
  40 ps to a slice that the tree had already put about 7 ps behind.

The fixes (commit 15830c1): buffers at ``axi_clk``'s root, added one at a time
until its register mean is within 20 ps of the core clock's, and each slice's
buffer hung on the tree tap that puts its registers 15 ps behind the top's
mean, with the SRAMs' tap search.

================================  ==============  ==============
figure (flow, extracted)          before          after
                                  (3e3065f)       (15830c1)
================================  ==============  ==============
``axi_clk`` mean, slow            90.1 ps         313.0 ps
``clk`` mean, slow                326.7 ps        326.3 ps
slices' registers against mean    +38 to +41 ps   +20 to +23 ps
slice south inputs (after tree)   +82 to +94 ps   +36 to +43 ps
slice south outputs (after tree)  +62 to +77 ps   +121 to +137 ps
hold buffers, share of area       4.45%           4.10%
worst setup, slow                 +23.0 ps        +52.7 ps
worst hold, fast                  +10.0 ps        +9.7 ps
global-route edges over reserve   24              4
router violations                 0               0
================================  ==============  ==============

The slice's layout did not change (GDS SHA-256 330d4b5d).

A whole sign-off run of the new top (with ``--record``) gave SIGNOFF PASS
with 29 checks passed.

==========================================  ==================
figure (sign-off, 15830c1)                  value
==========================================  ==================
worst setup, func, capture and bist, SS     +45.0 ps
worst hold, func, capture and bist, FF      +10.4 ps
worst setup, shift, SS                      +856.5 ps
clock latency, skew                         327.2 ps, 50.5 ps
port skew                                   18.0 ps
power, workload                             49.93 mW
static drop                                 0.796%
==========================================  ==================
