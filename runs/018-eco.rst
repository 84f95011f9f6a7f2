Release 1.1 by ECO
==================

Release 1.1 adds the slice register ``LOCK_STATS`` and a new revision in
``ID`` and the IDCODE (*Vanern-TSEQ Specification*, section Release 1.1). It
was made by ECO on the final 1.0 databases of both levels, step by step at
commits 939b95b to 5246ae6, with ``make eco-slice eco-top eco-chains`` on 8
threads. The 1.0 build was first rebuilt from the current scripts at commit
9755ece: the GDS of both levels is byte for byte that of run 017 (SHA-256
d0a2af61 for the slice and c19624b3 for the top).

The difference
--------------

The patched RTL (``eco/release_1_1.patch``) was resynthesized for the
equivalence checks only. The slice's netlist change is the logic difference
in ``eco/tseq_slice_eco.sv``, synthesized alone: the module
``tseq_lock_stats`` of the patched RTL, a decode of offset 0x3C and an OR
ahead of each read-data register's D pin. It reads the inverted outputs of
the 1.0 registers ``u_pointer.state``, ``u_match.locked_o``,
``u_regs.clear_counts_o``, ``u_regs.request``, ``u_regs.request_write`` and
``u_regs.request_addr``, and the slice's registered reset. The difference
netlist holds 198 cells, 34 of them flops (two 16-bit counters, the lock of
the previous window and whether the previous window was in RUN).

``flow/eco_slice.tcl`` adds these cells to the routed 1.0 slice. Each 1.0
net that the difference reads feeds it through one buffer beside the net's
driver (13 taps), the new cells start at the mean of the pins they reach and
are legalized into free sites with every 1.0 cell locked, and each new flop
takes the clock leaf and scan enable of the nearest 1.0 register, two new
flops a leaf at most. Repair may size and buffer only the new cells and nets.
The 34 scan flops are dealt by count to the eight chain segments, west to
east, four or five each, and each goes between the two neighbouring flops of
its segment where it adds the least wire. Every net whose pins changed was
routed again, and fill, extraction and the GDS came from the flow's own
final stage.

At the top, ``flow/eco_top.tcl`` changes the three constant bits: ``ID`` bit
0 by an OR ahead of the read-data register's last AND-OR, taking the ID
select term that bit 8 already uses; IDCODE bit 28 by tying the capture
term's input of its AND-OR low; and IDCODE bit 29 by an OR of that capture
term ahead of its D pin. The top is otherwise the 1.0 database, timed with
the 1.1 slice's views. The slice's LEF abstract is the same file as 1.0's.

=================================  ====================  ====================
figure                             tseq_slice            tseq_top
=================================  ====================  ====================
cells added (frozen check)         213                   3
cells removed, resized, moved      0, 0, 0               0, 0, 0
nets routed again (frozen check)   365                   7
new flops on the chains            34                    none
router violations                  0                     0
setup, flow, extracted, before     +54.6 ps              +44.5 ps
setup, flow, extracted, after      +53.0 ps              +45.1 ps
hold, flow, extracted, before      +13.6 ps              +9.4 ps
hold, flow, extracted, after       +13.6 ps              +9.4 ps
buffers added by repair            1, for slew           none
hold buffers added                 none                  none
=================================  ====================  ====================

Sign-off
--------

Both ECO configurations were then signed off whole, slice first, with
``--record``, at commits 466f3d3 and eb444db, whose records were committed
in eb444db and ead9ae6::

    SIGNOFF PASS tseq_slice_eco: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record
    SIGNOFF PASS tseq_top_eco: 30 passed; not applicable: antenna, rebuilt,
                 faults, record

The frozen check found every kept item unchanged (ports, pins, pin order,
outline, placement and, but for the 34 new sinks, the clock tree), and the
goals were met: no 1.0 cell moved or removed, slice setup at least +60 ps and
hold at least +12 ps, top setup at least +30 ps and hold at least +9 ps.

=================================  ====================  ====================
figure (sign-off)                  tseq_slice, 1.0/1.1   tseq_top, 1.0/1.1
=================================  ====================  ====================
setup, SS, func, capture, bist     +72.8 / +72.8 ps      +36.8 / +37.3 ps
hold, FF, every mode               +12.8 / +12.9 ps      +9.5 / +9.5 ps
clock latency, skew                185.8, 19.5 /         343.6, 57.2 /
                                   186.7, 19.8 ps        343.6, 57.2 ps
power, workload                    8.97 / 9.02 mW        50.11 / 50.30 mW
static drop                        0.266% / 0.268%       0.637% / 0.637%
cell area                          2,346.2 / 2,373.6     2,765.1 / 2,765.3
                                   um2                   um2
coverage, lines / branches         98.1% / 96.5%,        98.6% / 95.2%,
                                   98.8% / 97.4%         99.0% / 95.7%
mutants, all / control             26/30, 18/20 /        27/30, 18/20 /
                                   30/30, 19/20          27/30, 18/20
=================================  ====================  ====================

The worst paths of the 1.1 levels::

    slice setup  +72.8 ps  u_track_loop.correction[7] -> u_phase_detect.phase_error_o[11]
    slice hold   +12.9 ps  u_buffer.vec_data_q[46] -> u_lock_stats.accepted[12] (scan input)
    top setup    +37.3 ps  pe0_data_i[52] -> u_slice0/pe_data_i[52]
    top hold      +9.5 ps  axi_wdata_i[18] -> u_axi.wdata_hold[18]

The slice's worst setup path is the 1.0 path, unchanged. Its worst hold path
is a new chain link, from the 1.0 flop that each new flop follows on its
segment. The top's setup gained 0.5 ps from the slice's new views.

The project's checks on the 1.1 layouts (``make eco-checks``) gave 28 of 28
verdicts passing. Flat timing kept +26.3 ps of setup and +9.3 ps of hold
against the new floor of +20 and +8 ps, the chains hold 476 to 478 flops
(0.42% apart) with the 33 lockup latches in place, scan shift passes all 32
chains, the hold buffers are 5.12% and 4.92% of the cell area, and the loads
are 54.13 mW (workload) and 45.61 mW (BIST) against 53.88 and 45.37 mW in
1.0.

The slice's mutant check left one survivor in the new logic, bit 12 of the
match count stuck at 0, since no run reached 4,096 entries to RUN. The
``regs`` run now churns past 4,100 entries and reads the count exactly
(commit 2ca29dd), and fails on that mutant. The top's five survivors are
those that *Verification* lists.

What failed on the way
----------------------

The first placement put the new cells straight on the 1.0 nets. The slice's
state register then drove the new logic as well, and its worst setup path
(``u_pointer.state[1]`` to ``u_pointer.last_count[8]``) fell to +19.9 ps in
the flow: the register's output slew rose to 157 ps under 9.6 fF. Repair had
mended that earlier by putting inverter pairs on the 1.0 net, which moved 1.0
loads, the scan input of ``u_pointer.occupancy[4]`` among them, behind new
cells and broke the chain tracer. The fix holds every 1.0 net and cell in
repair and gives each read 1.0 net a tap. Repair's own legalizing had also
shifted eleven 1.0 cells by one site, which the script's check after each
step caught; the 1.0 cells now stay locked until the repair is done.

The first ECO took the reset for the new flops from the slice's reset port.
The slice registers its reset once before it fans out, so the new registers
left reset one cycle before the rest. Sign-off's ``equiv`` and ``rtl`` checks
found 66 and 16 registers that differ, the project's equivalence tool found
``cfg_rdata_o[0]`` different 447 cycles after a reset, and a random
simulation of the netlist against the patched RTL with short reset pulses
showed it. The reset now comes from that register's inverted output through
an inverting tap, and all three agree.

A ``[frozen]`` table that listed the filler under ``except`` failed, since
the placement item does not count filler: only the new clock sinks are
listed.
