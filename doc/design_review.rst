=============
Design Review
=============

The plan was reviewed before any design work. Concrete cases were worked
through it step by step, and its budgets, pin counts, clock and power plans
were recomputed. No flow or simulation was run for the review. Each fault
below was shown with its failing case, and the plan was changed to carry the
fix. Findings R1 to R15 come from the first review and C1 to C4 from a second
reading of the fixed plan. The fixes are described in `Vanern-TSEQ
Specification <plan.html>`__ and `Interface Specification
<interface.html>`__. Finding C5 was entered later, once the RTL had been
written, and its fix is in the RTL and in `Tracking Loop <loop.html>`__
(run 016).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The match was known at P6 but the vector pointer moved at P3. The
       three windows after a match were compared with the held head vector,
       so every later compare ran three vectors late, or four after a lane-0
       match in a window with two DUT edges.
     - Match at P6, pointer, state, credits and the underrun and last checks
       at P7, compare at P8. The strobe words travel from P6 to P8 beside the
       pointer.
     - testbench run ``lanes``, with the match in lane 0 and in lane 1 of
       windows with one and with two DUT edges: the head vector is compared
       first and every later vector in order, and the slice back-end unit
       bench
   * - R2
     - high
     - The phase detector measured against a prediction two windows old, so
       each correction was applied twice. A 2-sample phase step with a
       1-sample dead band gave errors of 2, 2, 0, -2, -2, 0 and lock was lost.
     - Every correction applied since the prediction is subtracted from the
       error before the decision. The model shows the loop damped with its
       real latency.
     - testbench run ``loop``, with 2-sample phase steps either way and a
       ramp to 925 MHz and back that keep lock, and the front-end unit bench
       (phase steps and ramps with every DUT cycle strobed once). The 5-cycle
       latency from pins to strobe select is fixed by the pipeline
   * - R3
     - high
     - The slice returned one credit a cycle. A window with two DUT edges
       retired two vectors, so after 256 such windows the top saw no credit
       while the buffer was empty, the broadcast stopped and every slice
       underran.
     - ``vec_credit_o`` carries a count of 0, 1 or 2 vectors retired each
       cycle.
     - testbench runs ``credits`` (at least 100 two-edge windows per slice,
       and credits plus occupancy equal to 256 whenever the buffers are at
       rest) and ``workload``, and the assertions that a credit counter stays
       within 0 to 256 and that no word is sent against an empty one. The
       testbench sees only the ports, so the sum is not checked in the
       cycles while words are in flight
   * - R4
     - high
     - The record port carried one record with valid and ready. Two failing
       lanes in one window, or four failing slices against one log write a
       cycle, made the slices drop records that no counter saw, and a
       registered ready sent stale records.
     - A push-only port with a slot and a valid per lane. The top's queue per
       slice takes 0 to 2 records a cycle and counts every record it cannot
       keep.
     - testbench run ``fails``, with every pin failing on all four slices:
       records logged plus records counted as dropped equal the failing DUT
       cycles
   * - R5
     - high
     - At the end of a pattern the last records stayed in the logging bank,
       which swapped only when full, or reached the log after software had
       swapped on done.
     - Pattern done and the interrupt are raised only when every enabled
       slice is done and every record queue and the merge are empty. The top
       then swaps the banks and publishes the record count.
     - testbench run ``log``, with fails on the last 40 vectors of two
       slices: the interrupt comes only after the last record, and every
       record is either read over AXI after it or counted as dropped. Both
       slices fail every vector there, two records a cycle against the
       merge's one write a cycle, so the run logs 47 of the 80 records and
       the other 33 are dropped and counted, as finding R4 allows
       (*Verification*, section Results)
   * - R6
     - high
     - A slice register read in flight when ``rst_n`` was asserted alone
       never completed, so the AXI slave waited forever. After a short
       ``axi_aresetn`` a new read received the stale response of the old one.
     - The bridge counts outstanding accesses. An access cut by a core reset
       completes with SLVERR. After ``axi_aresetn`` nothing is accepted until
       the core side is idle, and late responses are discarded.
     - testbench run ``resets``, with each reset alone in mid-traffic and an
       access in the first cycle after each reset ends, and the AXI unit
       bench
   * - R7
     - high
     - With ``axi_aclk`` defined as ``clk``/2 in every mode, a 100 MHz shift
       clock gave the AXI flops 50 MHz. They shifted once for every two
       pulses and corrupted every chain that held them.
     - The chip's clock generator passes the shift clock to ``axi_aclk``
       undivided and in phase, and the shift constraints define ``axi_clk``
       as a 10 ns clock. *Integration Notes*, section Clocks, states it.
     - the scan shift simulation through every chain, with both clocks as
       the constraints define them
   * - R8
     - high
     - With alternating bumps, 10 per rail over about 260 um x 195 um, the
       top's drop was estimated at 2.3% to 4.7% at 1.0 times the load,
       against a share of 1.8%.
     - The drop is shared as 2.0% in the top and 0.4% in the slice. The top
       has a dense M8 and M9 mesh, and each bump is fed over its pad's
       footprint.
     - the first grid and IR run of the top (run 012), and the slice's own
       IR run (run 011)
   * - R9
     - medium
     - A match before the buffer had filled started RUN with only a few
       vectors, and the first net slip toward two edges underran on a good
       device.
     - A match is accepted only once the buffer holds ``START_LEVEL``
       vectors (248 after reset) or the pattern's last vector.
     - testbench run ``lanes`` (a match below the start level is ignored)
       and the slice back-end unit bench (a 700-vector run with random slips
       from a start level of 248)
   * - R10
     - medium
     - The platform's macro Liberty charges 1.345 pJ per clock edge, about
       2.4 mW per clock pin at 900 MHz. With the stated SRAM power added, the
       twelve macros drew about 75 mW instead of 25 mW.
     - Power analysis reads copies of the macro Liberty with internal and
       leakage power set to zero, and the stated figures carry the SRAM
       power.
     - sign-off reads the zero-power copies that ``scripts/macro_liberty.tcl``
       writes (``make macro-libs``), so that its power and drop count each
       macro at its stated figure (the slice's SRAMs 4.01 mW in run 013),
       and the project's power of both loads reads copies from the same
       script (``make macro-liberty``)
   * - R11
     - medium
     - The 676 SRAM inputs in the top need about 50 ps of hold each. Repair
       by buffers took about 3,400 cells, 11% of the top's cell area against
       the limit of 8%.
     - Each SRAM is clocked about 50 ps ahead of the flops that drive it, and
       unused write-mask inputs are tied off.
     - the hold-buffer share measured at each level after routing
   * - R12
     - medium
     - An unused slice, or one that matched late, held all its credits and
       stopped the broadcast to the other slices.
     - A slice disabled in ``CTRL`` takes no part in the credit check or in
       pattern done.
     - testbench run ``credits``, with the fourth slice disabled
   * - R13
     - medium
     - A BIST start through the TAP during a pattern overwrote staged words
       and the log.
     - A start during a pattern is refused and flagged. While BIST runs,
       ``vs_ready_o`` is low and the log window answers SLVERR.
     - testbench runs ``refuse`` (a start during a pattern) and ``bist``
       (``vs_ready_o`` low and SLVERR from the log window while the test
       runs)
   * - R14
     - medium
     - After lock was lost and regained, compares resumed against a pointer
       of unknown alignment.
     - A loss of lock in RUN stops the compares, sets a sticky error and
       returns the slice to ARMED, which realigns on the next match.
     - testbench run ``loop``, whose fourth slice loses its DUT clock in
       mid-pattern and resumes at the next uncompared vector
   * - R15
     - low
     - The 24-bit vector index wrapped after 18.6 ms at 900 MHz.
     - The index has 29 bits and wraps after 0.60 s. The wrap is specified.
     - *Interface Specification*, section Vector stream
   * - C1
     - high
     - The automatic log swap at pattern done took away a bank that software
       was still reading.
     - The banks swap only after software has released the handed-over bank
       through ``LOG_RELEASE``. Until then pattern done is pending.
     - testbench run ``log``, in which a pattern ends while the previous bank
       is still handed over: no interrupt comes until ``LOG_RELEASE``
   * - C2
     - high
     - The slice's south-edge budgets left out the top's clock-latency error
       at the slice pins, and the top has no room on that edge to repair it.
     - The slice is hardened with its south output delay increased and its
       minimum south input delay reduced by a budgeted clock-latency margin.
     - setup and hold of the ``pe`` ports at the top in every mode, with the
       hardened slices in place
   * - C3
     - high
     - A match seen before the loop had locked started the run at the wrong
       DUT cycle.
     - The lock state is carried with each DUT cycle, and a match is accepted
       only when it is set.
     - testbench run ``lanes``, whose fourth slice sees the match word while
       its loop acquires, and the slice back-end unit bench
   * - C4
     - medium
     - BIST could start while vectors were accepted and fail records were
       unread, and overwrote both.
     - A start is refused and flagged unless staging, distribution and the
       slice buffers are empty and no unread record remains.
     - testbench run ``refuse``, with a start over unread records and over
       vectors in the buffers, each refused and flagged, and the vectors
       then compared intact
   * - C5
     - medium
     - A DUT clock that stops with its next edge due late in a window (sample
       4 to 7) is found missing only in the following window, so one DUT
       cycle that never happened is compared against stale pins before the
       compares stop.
     - Each lane predicted more than half a period after the last measured
       edge is marked at P2, and P4 drops it when the next window finds the
       edge missing, so the cycle never reaches the compare. The loop latency
       stays at five cycles (*Tracking Loop*, section Phase detector).
     - testbench run ``loop``, which stops the DUT clock with its next edge
       due at each of samples 0 to 7 of a window in lane 0, and in lane 1 at
       sample 7 and at sample 0 of the next window (the only places a second
       edge can fall at a period of 7 samples or more). It checks that the
       cycle that never came makes no compare, counter step, record or
       pointer step, and that the first vector compared after realignment
       is the first uncompared one


Release 1.1
===========

Findings E1 to E5 come from the review of the release 1.1 change, made by ECO
on the 1.0 layouts. Their fixes are in *Vanern-TSEQ Specification*, section
Release 1.1, in *Interface Specification*, section Slice registers, and in
the ECO's scripts and sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Stitched by placement, the 34 new flops fell into one or two slice
       segments, since each segment is a strip about 7 um wide. All in one
       segment made four top chains of 505 to 506 flops against 472, 7% over
       the shortest. Split over two, they made chains of 489 to 490, 3.6%
       over. Both break the 3% that the specification allows.
     - The new flops are spread by count over all eight segments of the
       slice, four or five in each, and stitched by placement within each
       segment. Chains are 476 to 478 flops long.
     - the chain report and the ``chain-balance`` check on the 1.1
       databases, and the scan shift through all 32 chains on the 1.1
       netlists
   * - E2
     - high
     - A logic difference taken from a resynthesis copied all 32 cones of the
       read-data registers, each a 30-source multiplexer that takes in the
       512 fail-count bits, and came to hundreds of cells. Sweeping the old
       cones removed 1.0 cells, which fails the frozen placement, and keeping
       them left dead logic in the layout.
     - A small difference written by hand: in the slice the counters, the
       decode of offset 0x3C and an AND-OR ahead of each read-data
       register's D pin, and at the top the three constant bits, each
       re-tied or given one gate. Equivalence proves each ECO netlist
       against the patched RTL resynthesized.
     - the ``equiv`` and ``rtl`` checks of both ECO sign-off runs, and
       their frozen-layout figures of cells moved and cells removed
   * - E3
     - medium
     - The lock was taken at P3 and the state at P7. At a clean pattern
       end the stopped DUT clock dropped the lock while the state still
       showed RUN, so a clean run read one lock loss and two or three
       unlocked windows.
     - Both fields count at P7, with the lock bit that reaches the pointer
       with its window. The field of unlocked windows, which would saturate
       after 73 us of a stopped clock, is replaced by a count of the matches
       accepted.
     - testbench run ``loop``: a clean pattern end with a stopped clock reads
       0 lock losses and 1 match, and lock losses and realignments in
       mid-pattern are counted exactly
   * - E4
     - medium
     - The goal of keeping the 1.0 margins as nearly as the added logic
       allowed set no bound. A new lock-fall flop repaired to the flow's
       5 ps hold margin passed at each level, and flat timing, 4 to 6 ps
       worse inside a block, then failed.
     - Numeric ECO goals: setup slack of at least 60 ps and hold slack of
       at least 12 ps in the slice, 30 ps and 9 ps at the top, and 20 ps and
       8 ps in flat timing.
     - the goals of both ECO sign-off runs, and the ``flat-timing`` check on
       the 1.1 netlists
   * - E5
     - medium
     - A new IDCODE constant of 0x27E51001 overwrote the manufacturer field
       that the integrator sets in the common package, so the chip's JTAG
       identification check failed or the patch no longer applied.
     - Only the version field (bits 31:28) changes, from 1 to 2. The part
       number and the manufacturer field stay separate constants.
     - testbench IDCODE read on the patched RTL and on the 1.1 netlists
       (runs ``bist`` and ``regs``)


Release 1.2
===========

Findings F1 to F3 come from the review of release 1.2, which adds spare
cells and revision bits to both levels. Their fixes are in *Vanern-TSEQ
Specification*, section Release 1.2, and in *Integration Notes*, sections
Revision cells and Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - The IDCODE manufacturer field was a constant of the common package,
       set at chip integration by building the top again. The chip's top
       was then a new synthesis and layout, so its base layers were not
       those of the signed-off 1.2 database against which a metal-only
       change is made and frozen, and the spare list no longer described
       the silicon.
     - IDCODE bits 11:1 become revision bits too, each a tie cell with a
       tie cell of the other value beside it, and read 0x000 in the block.
       Chip integration sets them by a metal-only change to the signed-off
       top.
     - * testbench runs ``regs``, ``bist`` and ``resets``, which read
         ``ID`` over AXI and the IDCODE through the TAP field by field, on
         the RTL and on both netlists
       * the revision part of the ``spares`` check, which finds every
         revision cell with its partner and its value
       * the procedure in *Integration Notes*, section Revision cells
   * - F2
     - medium
     - One mix could not give both levels 1.5 to 4%. The 20 um bound needs
       about 11 slice clusters and 33 to 55 top clusters, since the top has
       about 2,800 um2 of cells in 15,800 um2 of rows. A mix of 11 cells
       gave the slice 0.7%, and one of 23 cells gave the top about 6%. The
       plan did not say of which cells the share is taken.
     - A mix and a grid for each level. The top's clusters hold the base
       mix alone and the slice's about twice it. The share is of the
       level's placed standard cells without filler and tap cells, about
       16,400 in the slice and 21,500 at the top in release 1.1.
     - the ``spares`` check on the routed databases of both levels, which
       holds the share, the mix of every cluster and the 20 um bound
   * - F3
     - medium
     - The top's spare area left out the south band, where the 676 buffers
       of the ``pe`` ports stand under the slices. With clusters in the
       channels, about 95 buffers under the middle 27 um of each slice lay
       more than 20 um from any cluster, so the plan's own check failed on
       the first routed top.
     - The south band and the east column join the top's spare area, with
       a cluster in the south band under the middle of each slice.
     - the ``spares`` check on the routed top, whose 20 um bound covers the
       buffers of the south band


Release 1.3
===========

Findings G1 to G7 come from the review of release 1.3, the change of the
signed-off 1.2 levels in the metal layers alone. The plan of the change was
read against the requirements by reading only, and the design as built was
checked against each case. Their fixes are in *Vanern-TSEQ Specification*,
section Release 1.3, in *Interface Specification*, sections Slice registers
and Top core registers, and in the 1.3 stages and sign-off configurations
(*Physical Design*, section Release 1.3 metal-only change).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - With the event winning, an ``ARM`` written in the cycle of an
       underrun or a lock fall left the flag set for the new pattern.
       ``evt_error_o`` stayed high, so the new pattern's first error made no
       rising edge and ``IRQ_STATUS`` bit 1 was not raised, which is the
       fault that 1.3 removes.
     - ``ARM`` wins. Each flag's next state is gated at its D pin by the
       term that already clears done (``ARM`` without ``DISARM``), since the
       event belongs to the pattern being left. The gate added to the
       underrun path is held to the slice's +60 ps goal.
     - * the re-arm part of testbench run ``regs``, with ``ARM`` in the cycle of an
         underrun and of a lock fall, and two patterns armed without a W1C
         write raising bit 1 twice, on the patched RTL and on the 1.3
         netlists
       * the setup goal of the 1.3 slice sign-off
         (``signoff/tseq_slice_1_3.toml``)
   * - G2
     - high
     - The ``[frozen]`` table and the zero-cell goals compared 1.3 with the
       1.2 rebuilt in the same build. A base that differed from the
       signed-off one (a changed tool, thread count or platform file) passed
       every check, and the metal was drawn for a base that the chip does
       not have.
     - A committed digest of each level's signed-off 1.2 base, the GDS
       SHA-256 of run 023 and a digest of every instance's master, place and
       orientation, with its generator (``make base-digest``). Every 1.3
       stage refuses a rebuilt 1.2 that does not match it.
     - * the base check that every 1.3 stage runs before it edits anything
       * ``make test-base``, in which the check refuses the slice with one
         cell moved by a site
   * - G3
     - high
     - The plan put the global registers on ``axi_clk`` while
       ``IRQ_STATUS`` bit 4 stood on ``clk``, and left open where its term
       joins ``axi_irq_o``. Joined after the last ``axi_clk`` register, the
       output path had 78 ps left of its 2,222 ps against the 1,000 ps
       budget, and the port lost its own register.
     - ``IRQ_STATUS`` is a core register on ``clk``, and ``IRQ_ENABLE`` and
       the ``axi_irq_o`` register are on ``axi_clk``. The term of bit 4
       joins at that register's D pin, as those of bits 3:0 do, a path from
       ``clk`` to ``axi_clk`` timed at one core period.
     - * the 1.3 top sign-off (``signoff/tseq_top_1_3.toml``) in every mode
       * the interrupt part of testbench run ``refuse``, with ``IRQ_ENABLE`` bit 4 into
         ``axi_irq_o``
   * - G4
     - medium
     - The 1.2 spare check holds a full mix in every cluster and a full
       cluster within 20 um of every cell. Clusters whose gates and flops
       1.3 uses fail it, so the check would fail or be weakened unnoticed.
     - The 1.3 spare check holds unused spares to the rules for a single
       cell, used spares to the marked list and revision pairs to their
       values, and reports the full-mix and 20 um figures without holding
       them.
     - the 1.3 spare check on the routed 1.3 levels, and ``make
       test-spares-13`` at commit 3aa713d, in which it fails on a spoiled copy of each (a used
       gate left out of the list, an input of another put back on its tie, a
       free gate listed and, at the top, a moved revision bit put back on its
       old tie)
   * - G5
     - medium
     - "Set when ``BIST_STATUS`` bit 24 falls" also fired when a reset of
       another domain changed the image of that bit, or when a run was
       stopped rather than ended.
     - Bit 4 is set by the controller's end of a run, in the core domain.
       ``rst_n`` stops a run and does not set it, and neither
       ``axi_aresetn`` nor ``tap_trst_n`` stops a run or sets it.
     - the interrupt part of testbench run ``refuse``, with each reset alone during a run and an
       end of a run in the cycle of a W1C clear
   * - G6
     - low
     - A strap segment on M6 would change the slice's supply pins, which
       the frozen ``pins`` check holds, and one rail fed alone would leave
       the other's peak.
     - Vias and a strap segment below M6 feed both rails at
       ``macro_clock_buffer_0``, with no supply pin changed and no clock net
       routed again.
     - the 1.3 slice sign-off, with ``pins`` frozen and the ``ir_drop_pct``
       goal of 0.30%
   * - G7
     - low
     - A 1.2 driver that writes ones to reserved bits enables
       ``IRQ_STATUS`` bit 4 in 1.3, the new reset terms of the spare flops
       went untested by the four-state run, and the TAP definitions handed
       off would still carry IDCODE version 3.
     - The specification requires reserved bits to be written as 0. The
       four-state reset run and the TAP definitions are part of the 1.3
       set.
     - * the four-state reset run on the 1.3 netlists
       * the TAP definitions of *Register Access and TAP*, section TAP, with
         IDCODE version 4, and testbench runs ``regs`` and ``refuse``, which
         read it

One finding was not taken as stated. A slice that stays in RUN with an empty
buffer and raises an underrun in every DUT cycle does not arise, because an
underrun returns the slice to ARMED. The same-cycle case behind it stands,
as G1. The suggestion to leave out the supply fix was not taken either,
because the slice's drop in the IR results reads 0.398% of its 0.4% share,
and a metal revision fixes it without a new base.


Release 2.0
===========

Findings H1 to H7 come from the review of the plan of release 2.0, the
block at 1.0 GHz (*Vanern-TSEQ Specification*, section Release 2.0). The
plan was read against the requirements, the design as built (runs 015 to
025) and the sign-off command's rules, by reading only. The first step of
the release measured the signed-off 1.3 layouts at 1.000 ns (run 026), so
H1, H2, H4 and H6 were covered by measurement then, and run 027 lays out the
2.0 base, whose figures now stand beside each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - The top's worst sample input of 1.2 is -71.6 ps at 1.000 ns, about
       80 ps short of the +10 ps goal. The wire is under 1 ps, and a later
       slice clock trades input slack one for one against the south
       outputs.
     - A sample-interface budget at both corners with each lever measured:
       the hold margin from the measured pin-arrival error, hold repaired to
       the goal and not beyond, separate clock aims for the port flops, SLVT
       port cells, the slices' clock pins against the top's mean. Step B
       starts at 1.000 ns only if the levers add up.
     - run 026: the inputs read -72.6 to -75.7 ps, and the levers together
       give the top +27.2 / +8.0 ps and the flat design +25.4 / +10.1 ps;
       run 027: the slice signs off at +54.2 / +10.8 ps, the top reads
       -13.5 / +11.0 ps on the sample inputs; run 028: the slice signs off
       at +52.1 / +10.8 ps and the top at +23.4 / +8.7 ps, and the flat
       design reads -3.2 / +7.9 ps on the sample outputs, which stays open
   * - H2
     - high
     - The project's clock-tree check bounds the top's skew at 5% of the
       period, 50 ps at 1.000 ns. The far spare flops, hung on the tree
       after it is built, give 54.1 ps.
     - Every far spare flop within 20 ps of the register mean, and a goal of
       at most 45 ps of top skew.
     - run 026: 54.1 ps with the far spare flops and 25.3 ps without them,
       16 of 33 flops more than 20 ps late; run 027: the 2.0 top reads
       39.2 / 24.3 ps, every far spare flop within 20 ps (clock-tree check);
       run 028: 35.4 / 22.9 ps, far spare flops -11.5 to +16.2 ps
   * - H3
     - high
     - With the testbench, model and open items fixed at 2.0, ``make
       signoff`` at an earlier commit stops at its first lock check, before
       the ECO or metal stages, so the earlier releases are no longer
       rebuilt by the README's command.
     - Each earlier release is rebuilt by its layout targets and compared
       with its release run's GDS, and its sign-off stands as recorded.
     - the README, section Earlier releases; run 026, section Rebuilds, in
       which all four releases were rebuilt byte for byte before the lock;
       run 027, section Earlier releases after the lock, the same after it
   * - H4
     - medium
     - The slice's north ports are budgeted 500 ps each way, which with the
       uncertainty and the latency margin no longer fits 1,000 ps.
     - The project's own split is redone for 1,000 ps.
     - run 026: 500 ps for the top and 400 ps for the slice fit every north
       port but slice 3's ``vec_data_i``, whose top side reads 705.6 ps;
       run 027: the 2.0 top's side is at most 439.5 ps (north-budget
       check), and the slice signs off with the 500 / 400 ps split; run
       028: at most 450.9 ps
   * - H5
     - medium
     - The top's constraints write 1,111 ps for the ``rst_n`` bound and the
       ``tck``-``clk`` bounds, which are defined as one core period.
     - Every bound derived from the core period is computed from it.
     - the 2.0 constraints take the bounds from the mission period, and
       sign-off's ``sdc`` and ``constrained`` checks pass on the 2.0 top
       (run 027)
   * - H6
     - medium
     - The slice's own drop, 0.344% of its 0.4% share in 1.3, rises with the
       clock.
     - The 1.3 feed of the clock buffer's rails goes into the grid script,
       and the grid is strengthened where the drop at 1 GHz peaks.
     - run 026: the slice reads 0.383% at 1 GHz, at a ``BUFx12f`` clock
       buffer beside the west bank, and both levels at 1.25 times the load
       1.732% VDD; run 027: supply feeds at every slice clock buffer,
       sign-off's drop 0.193% at the slice and 0.688% at the top; run 028:
       0.202% and 0.575%
   * - H7
     - low
     - "The grade is the shortest period that signs off" can never sign off
       while the goal holds ``period_ns`` at 1.000.
     - A missed period stays listed with the best figure and what limits
       it, and the goal is not moved.
     - the top's setup miss of run 027 stood in ``tb/pending`` with its
       figure, and the goal is unchanged; run 028 signs off at 1.000 ns

Two points were not taken as stated. A fixed list of open items holding the
one row ``*`` was said to be malformed, but sign-off's description of the
list allows ``*`` in a row's key, and the project can still list narrower
rows. It was not tried here, since the list is fixed only after this step. The window of the
clocks check for port registers is left to that check as it reads at
1.000 ns, and run 026 keeps the separate clock aims of H1 within it and 5 ps
inside the slice's skew bound.

Release 2.0, step B
===================

The step B changes drawn from run 026 were read once more before the first
2.0 layout, by a reviewer who had no part in the plan, against the
requirements, the plan and the flow and check scripts as they then stood in
the working tree, by reading only. The reading looked for faults between
the parts (the slice alone against the top in context, scan and capture hold
after the cell swaps, BIST at 1 GHz, the north split, the far spare flops
and the drop) and stopped at five serious findings, J2 to J6. J1 comes from
the first reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - high
     - The slice view is padded for a 6 ps hold margin, so an instance whose
       clock pin stands L ps late at the fast corner holds 10 + 6 - L. Aims
       of 4 to 24 ps on top of pin errors of up to 6 ps spend that hold
       twice, and slice 1 would read about -4 ps against the top's +8 ps.
     - Aims only within the margin: at the fast corner each instance's
       offset from the top's register mean (pin error plus aim) stays
       within the slice's margin. No hold cell on the top's sample port
       buffers.
     - run 027: the slices' registers stand +8.7 to +9.3 ps from the top's at
       the fast corner against the slice's 8 ps margin (clock-tree check), so
       the rule is missed by up to 1.3 ps; the top's hold in sign-off is
       +11.0 ps and no sample input is padded at the top. Run 028: +4.6 to
       +6.5 ps, within the margin, and the top's hold in sign-off +8.7 ps
   * - J2
     - high
     - The 6 ps margin and the top's "+22 to +25 ps without aims" were both
       measured on tops that clock every slice 12 ps behind the top's mean.
       A working copy that dropped that lag but kept the 6 ps margin, and
       repaired hold to 11 ps, reads about +7.5 to +10.9 ps on the sample
       inputs, under the +10 ps goal for three slices.
     - The lag and the margin are kept as the pair that was measured
       together (12 ps lag, 6 ps margin), and each slice's fast-corner
       offset is measured again on the 2.0 top against the margin.
     - run 027: margin and lag measured on the same routed top; a 12 ps
       margin left the sample inputs 13.1 ps short, 8 ps is kept
   * - J3
     - high
     - The routed repair of the slice runs whenever hold is under its 11 ps
       threshold, and the sample inputs are designed to sit near +10 ps. One
       more ``BUFx2`` on a sample input costs about 28 ps of setup at the
       slow corner, which takes the top's worst sample input from about
       +23 ps to about -5 ps.
     - The routed stage holds the nets from each sample input to its flop
       while the inputs meet the +10 ps goal, so the repair adds no cell to
       them, and says so in its log.
     - run 027: the routed slice holds all 136 sample inputs and sizes their
       padding to its need (``eco: 136 of 136 held inputs meet hold``); slice
       sign-off +54.2 / +10.8 ps
   * - J4
     - medium
     - The plan puts the both-side feeds of the clock buffers' rails into
       the grid script, which runs before the clock buffers exist. A feed
       limited to buffers within 3 um of a halo misses the slice's 1 GHz
       peaks of run 026, 5.2 and 11.2 um from the west bank, which stay at
       0.383% of the 0.4% share.
     - The feeds are drawn after the clock tree, from where the buffers
       stand: at the slice the rails of every clock buffer, at the top those
       beside a macro, the clock root and the macro clock buffers.
     - run 027: 236 rails fed at 146 clock buffers in the slice; sign-off's
       drop and the project's IR results on the 2.0 layouts
   * - J5
     - medium
     - The flat and north-budget checks took their reference register from
       the project's own session of the top, which run 026 showed can pick
       another register than sign-off (378.9 against 375.6 ps), enough to
       flip a north port with 0.7 ps to spare or a hold at its goal.
     - Both checks read the reference register of each mode and corner
       from sign-off's own facts of the top run and fail when it is missing
       or not in the netlist.
     - the flat and north-budget checks read sign-off's facts of the top
       (``signoff_reference``) and fail when they are missing (``make test-
       checks``)
   * - J6
     - medium
     - Far spare flops on 20 to 55 um wires kept the fixed 40 ps aim that
       suits only long wires and would land 23 to 33 ps late, so the skew
       reaches 36 to 46 ps. Flops joined to a leaf net were not measured
       after routing, and no check failed on the 20 ps rule or the 45 ps
       goal.
     - Each buffered far spare flop is aimed by its wire length (0.35 ps a
       um, at most 40 ps), takes a strong buffer from the start where its
       wire is long, every far spare flop is listed at both corners after
       routing, and the project's clock-tree check fails on a far spare
       flop more than 20 ps from the mean or a top skew over 45 ps.
     - run 027: 33 far spare flops -8.1 to +19.7 ps (slow) and -6.7 to +10.9
       ps (fast) from the mean, top skew 39.2 / 24.3 ps; the clock-tree check
       fails on a spoiled flop (``make test-checks``)
