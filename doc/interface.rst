=======================
Interface Specification
=======================

Software and the chip see Vanern-TSEQ through the ports and registers of
``tseq_top``, and the top sees each slice through the ports and registers of
``tseq_slice``. Bit numbering is little-endian, pin p is 0 to 15, sample s
is 0 to 7 with 0 the earliest, and strobe s is 0 for strobe A and 1 for strobe
B. Values in hexadecimal carry a ``0x`` prefix. The design itself is described
in `Vanern-TSEQ Specification <plan.html>`__. This document describes release
2.0. Where release 1.3 or 1.2 differs, its value or behavior is given beside
that of 2.0, and the values in which earlier releases differ are listed in
`Earlier releases`_.


Ports of tseq_top
=================

=================  ===  =====  =============  ========  =====================================================
port               dir  width  clock          budget    function
=================  ===  =====  =============  ========  =====================================================
``clk``            in   1                               core clock, 1.0 GHz (release 1.3: 900 MHz)
``rst_n``          in   1      async                    core reset, active low
``axi_aclk``       in   1                               AXI clock, ``clk``/2 with aligned rising edges
                                                        (the shift clock in scan shift)
``axi_aresetn``    in   1      async                    AXI reset, active low
``tck``            in   1                               TAP clock, 50 MHz at most
``tap_trst_n``     in   1      async                    TAP reset, active low
``pe<k>_data_i``   in   128    ``clk``        720 ps    slice k samples, pin p sample s at bit 8p+s
``pe<k>_dclk_i``   in   8      ``clk``        720 ps    slice k DUT clock samples, sample s at bit s
``pe<k>_fail_o``   out  32     ``clk``        720 ps    slice k fails, bit 2p+s
``pe<k>_lock_o``   out  1      ``clk``        720 ps    slice k loop locked
``vs_data_i``      in   256    ``clk``        500 ps    vector word, slice k at bits 64k+63 to 64k
``vs_last_i``      in   1      ``clk``        500 ps    the word is the last of its pattern
``vs_valid_i``     in   1      ``clk``        500 ps    a word is offered
``vs_ready_o``     out  1      ``clk``        500 ps    a word can be accepted
``axi_awaddr_i``   in   16     ``axi_clk``    1,000 ps  write address (bytes)
``axi_awvalid_i``  in   1      ``axi_clk``    1,000 ps
``axi_awready_o``  out  1      ``axi_clk``    1,000 ps
``axi_wdata_i``    in   32     ``axi_clk``    1,000 ps
``axi_wstrb_i``    in   4      ``axi_clk``    1,000 ps  must be 0xF (see `AXI4-Lite slave`_)
``axi_wvalid_i``   in   1      ``axi_clk``    1,000 ps
``axi_wready_o``   out  1      ``axi_clk``    1,000 ps
``axi_bresp_o``    out  2      ``axi_clk``    1,000 ps  OKAY (0) or SLVERR (2)
``axi_bvalid_o``   out  1      ``axi_clk``    1,000 ps
``axi_bready_i``   in   1      ``axi_clk``    1,000 ps
``axi_araddr_i``   in   16     ``axi_clk``    1,000 ps  read address (bytes)
``axi_arvalid_i``  in   1      ``axi_clk``    1,000 ps
``axi_arready_o``  out  1      ``axi_clk``    1,000 ps
``axi_rdata_o``    out  32     ``axi_clk``    1,000 ps
``axi_rresp_o``    out  2      ``axi_clk``    1,000 ps  OKAY (0) or SLVERR (2)
``axi_rvalid_o``   out  1      ``axi_clk``    1,000 ps
``axi_rready_i``   in   1      ``axi_clk``    1,000 ps
``axi_irq_o``      out  1      ``axi_clk``    1,000 ps  interrupt, active high level
``tap_tms_i``      in   1      ``tck`` fall   40%       test mode select
``tap_tdi_i``      in   1      ``tck`` fall   40%       test data in
``tap_tdo_o``      out  1      ``tck``        40%       test data out, changes on the falling edge of ``tck``
``tap_tdo_oe_o``   out  1      ``tck``        40%       high in Shift-IR and Shift-DR
``scan_en_i``      in   1      ``clk``        40%       scan shift enable (budget in shift)
``scan_in_i``      in   32     ``clk`` fall   40%       chain i input
``scan_out_o``     out  32     ``clk``        40%       chain i output
=================  ===  =====  =============  ========  =====================================================

k is 0 to 3. The ``pe`` budgets are external delays in the func, capture and
bist modes, and the ``scan`` budgets apply in shift, against the 10 ns shift
clock. A budget marked fall counts from the falling edge of its clock, which
leaves 2 ns inside the block for TMS and TDI and 1 ns for the chain inputs.
The others count from the rising edge. ``scan_en_i`` is timed in shift, and
*Integration Notes*, section Scan and TAP, gives the time it needs to settle before
capture. ``scan_out_o`` is tied low in the RTL and driven by the chains after
scan insertion. Slice k is ``u_slice<k>`` and uses ``pe<k>_*`` and bits 8k+7
to 8k of ``scan_in_i`` and ``scan_out_o``.


Ports of tseq_slice
===================

The south ports connect directly to the top's ``pe<k>`` pins. Every north
port is registered inside the slice and again inside the top, and has 500 ps
outside the slice in each direction. The south budgets are those of the top,
corrected by the clock-latency margin given in `Physical Design
<flow.html>`__, section Latency margin.

=================  ===  =====  =====  ===================================================================
port               dir  width  edge   function
=================  ===  =====  =====  ===================================================================
``clk``            in   1      north  core clock
``rst_n``          in   1      north  synchronous reset, active low
``pe_data_i``      in   128    south  pin p sample s at bit 8p+s
``pe_dclk_i``      in   8      south  DUT clock sample s at bit s
``pe_fail_o``      out  32     south  bit 2p+s: pin p strobe s failed in this cycle's compares, either
                                      lane
``pe_lock_o``      out  1      south  loop locked
``vec_data_i``     in   64     north  expect bit 2p+s in bits 31:0, mask bit 32+2p+s in bits 63:32
                                      (1 = not compared)
``vec_last_i``     in   1      north  the vector is the last of its pattern
``vec_valid_i``    in   1      north  one vector this cycle
``vec_credit_o``   out  2      north  vectors retired this cycle (0, 1 or 2)
``cfg_valid_i``    in   1      north  register access request, one-cycle pulse
``cfg_write_i``    in   1      north  1 for a write
``cfg_addr_i``     in   6      north  word address in the slice window (byte address bits 7:2)
``cfg_wdata_i``    in   32     north  write data
``cfg_ack_o``      out  1      north  one-cycle pulse, 1 to 4 cycles after ``cfg_valid_i``
``cfg_rdata_o``    out  32     north  read data, valid with ``cfg_ack_o``, 0 for writes
``flog_valid_o``   out  2      north  bit l: lane l carries a fail record
``flog_rec0_o``    out  62     north  lane 0 record
``flog_rec1_o``    out  62     north  lane 1 record
``evt_lock_o``     out  1      north  loop locked
``evt_busy_o``     out  1      north  state is ARMED or RUN
``evt_done_o``     out  1      north  the vector marked last has been compared, held until the next ARM
``evt_error_o``    out  1      north  an underrun or lock-lost flag is set in ``SLICE_STATUS``
``mbist_start_i``  in   1      north  one-cycle pulse, starts March C- on both banks
``mbist_done_o``   out  1      north  held from the end of the test until the next start
``mbist_fail_o``   out  2      north  bit b: bank b failed, valid with ``mbist_done_o``
``scan_mode_i``    in   1      north  test mode
``scan_en_i``      in   1      north  scan shift enable, also opens every clock gate
``scan_in_i``      in   8      north  segment inputs
``scan_out_o``     out  8      north  segment outputs, tied low in the RTL
=================  ===  =====  =====  ===================================================================

Bank 0 holds the even vectors and bank 1 the odd vectors. The slice sends
``cfg_ack_o`` 2 cycles after ``cfg_valid_i`` (within the 1 to 4 cycles that
the top accepts), and a write takes effect with the acknowledgement. The top
never sends a second request before the acknowledgement of the first. The
top sends a vector only against a credit, so the slice never refuses one.


Vector stream
=============

A word is transferred in every ``clk`` cycle in which ``vs_valid_i`` and
``vs_ready_o`` are both high. The word marked with ``vs_last_i`` ends a
pattern in all four slices at once. Vectors for a disabled slice are
discarded.

``vs_ready_o`` is low while the core is in reset, while BIST runs, and while
both staging banks are busy (one full and waiting to drain, the other full or
draining). It is also low for two cycles after a BIST start request reaches
the core, while the request is decided. It is high otherwise. A staging bank
holds 64 words and is passed to the drain side when it is full or when its
word marked last has been written.

A word goes from staging to every enabled slice in the same cycle, and only
in a cycle in which the top's credit counter of every enabled slice is at
least 1. Each counter starts at 256, is decremented for each word sent and is
incremented by the slice's ``vec_credit_o``. A disabled slice takes no part
in this check. A word goes to the slices that are enabled in the cycle it is
read from staging. With no slice enabled, words stay in staging and
``vs_ready_o`` falls once staging and the port flops are full (129 words).
An accepted word reaches ``vec_valid_i`` of the slices 5 cycles later when
its bank is draining and every enabled slice holds a credit (`Top Datapath
<top.html>`__, section Vector path).

The vector index of a vector is its position in its pattern. It is 0 for the
first vector after reset and for the first vector after the previous
pattern's last vector, and wraps after 2^29 vectors.


Slice operation
===============

============  ====================================  ==========================================
state         entered by                            behavior
============  ====================================  ==========================================
IDLE (0)      reset, ``DISARM``, compare of the     no match, no compares
              vector marked last
ARMED (1)     ``ARM``, underrun, loss of lock in    head vector held, every DUT cycle matched
              RUN
RUN (2)       an accepted match                     every DUT cycle compared with the next
                                                    vector
============  ====================================  ==========================================

The buffer accepts vectors in every state. In ARMED, the strobe-A bits of a
DUT cycle's strobed word (bits 2p) are compared with ``MATCH_WORD`` for every
pin whose ``MATCH_MASK`` bit is 0. A match is accepted only when both of
these hold:

* the occupancy is at least ``START_LEVEL``, or the vector marked last is in
  the buffer,
* the DUT cycle was seen while the loop was locked.

After an accepted match the next DUT cycle is compared with the head vector.
That is lane 1 of the same window for a match in lane 0, otherwise lane 0 of
the next window that has a DUT edge. In RUN every DUT cycle is compared with
the next vector and the pointer advances by the number of lanes compared.
``vec_credit_o`` carries the number of vectors retired in the cycle, which is
the number compared.

Compares are made only while the loop is locked. A loss of lock in RUN sets
the lock-lost flag and returns the slice to ARMED with the pointer at the
next uncompared vector. A DUT cycle that needs a vector while the buffer is
empty, before the vector marked last has been compared, sets the underrun
flag and returns the slice to ARMED in the same way. The slice realigns on
the next accepted match. Nothing is skipped silently.

Both flags stay set until a W1C write of their bit in ``SLICE_STATUS`` or an
``ARM`` written without ``DISARM``, which clears them as it clears done. In
release 1.2 only the W1C write clears them, so a pattern armed without it
starts with ``evt_error_o`` high.

A DUT clock that stops is found missing when no edge has come within 1.5 DUT
periods of the last one (*Tracking Loop*, section Phase detector). That point
can lie in the window after the one that was to carry the missing DUT cycle,
as it does for a steady 8.0-sample clock whose missing edge was due at samples
4 to 7, and for a missing second edge of a window. The lane that the loop
predicted for the missing edge, more than half a period after the last
measured edge, then carries no DUT cycle. It is not matched or compared, adds
nothing to the fail counters, ``COMPARE_COUNT`` or the records, and moves
neither the pointer nor the credits. Every DUT cycle that came before the stop
is compared once, and after the slice realigns on a new match the first vector
compared is the first one not yet compared.

The vector marked last is always compared, in either lane. The slice then
enters IDLE and asserts ``evt_done_o``, which stays high until the next
``ARM``.

For each compared DUT cycle, fail bit 2p+s is
(sample xor expect) and not mask for pin p, strobe s. Each pin and strobe has
a 16-bit saturating counter of the compared DUT cycles in which it failed.
``pe_fail_o`` carries the OR of both lanes' fail bits for the cycle's compares.
A DUT cycle with any fail bit set produces one fail record on its lane.

The slice has fixed latencies at its ports. Cycle n is the cycle in which a
window is on ``pe_data_i`` and ``pe_dclk_i``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - cycle
   * - ``pe_lock_o`` and ``evt_lock_o`` show the lock state after window n
     - n+5
   * - ``vec_credit_o`` carries the vectors retired by window n
     - n+8
   * - ``pe_fail_o``, ``flog_*``, the fail counters and ``COMPARE_COUNT``
       show window n, and ``evt_busy_o``, ``evt_done_o`` and ``evt_error_o``
       its outcome
     - n+9
   * - ``RECORD_COUNT`` shows window n
     - n+10
   * - a vector on ``vec_*`` in cycle t can be compared with a window on
       ``pe_data_i`` from cycle
     - t-5 or later
   * - ``cfg_ack_o`` after ``cfg_valid_i``
     - 2 cycles
   * - ``mbist_done_o`` after ``mbist_start_i``
     - 777 cycles

The buffer's timing is described in `Slice Compare and Vector Buffer
<slice.html>`__.


Fail records
============

================  ==========  ==============================================
field             bits        meaning
================  ==========  ==============================================
lane              61          0 on ``flog_rec0_o``, 1 on ``flog_rec1_o``
vector index      60:32       index of the compared vector in its pattern
fails             31:0        fail bit 2p+s of pin p, strobe s
================  ==========  ==============================================

The slice pushes a record with its valid bit and never waits. The top keeps a
queue of four records per slice that takes 0 to 2 records a cycle, and merges
the queues round-robin into the logging bank. In the log each record is 64
bits, with the slice number added, and is read over AXI as two words.

=======================  ==========  ==========================================
AXI address              bits        field
=======================  ==========  ==========================================
0x0800 + 8i              31:0        fails
0x0800 + 8i + 4          31:30       slice
0x0800 + 8i + 4          29          lane
0x0800 + 8i + 4          28:0        vector index
=======================  ==========  ==========================================

Records of one slice appear in vector order. The order across slices is free.
A record that finds its slice's queue full, or the logging bank full, is
dropped and counted in that slice's drop counter.


Address map
===========

=================  ===========================  ===========  =========================================
byte address       target                       clock        notes
=================  ===========================  ===========  =========================================
0x0000 to 0x00FF   AXI-side registers           ``axi_clk``  served by the slave, no bridge
0x0100 to 0x07FF   top core registers           ``clk``      through the bridge
0x0800 to 0x0FFF   fail log, records 0 to 255   ``clk``      through the bridge
0x1000 to 0x13FF   slice k at 0x1000 + 0x100k   ``clk``      through the bridge and ``cfg_*``
other              none                                      SLVERR, read data 0
=================  ===========================  ===========  =========================================

An offset that holds no register reads 0 and ignores writes. It answers OKAY
in the AXI-side window and in a slice window, and SLVERR in the top core
window (0x0100 to 0x07FF). Address bits 1:0 are ignored. Registers marked W
read 0, and writes to registers marked R are ignored with an OKAY response.

Bits that a register does not define are reserved. They read 0, and software
must write them as 0 in every register, because a later release can give
them a function. A driver of release 1.2 that writes ones to ``IRQ_ENABLE``
would enable bit 4 in release 1.3.


AXI-side registers
==================

======  =================  ======  ==========  ===============================================
offset  name               access  reset       fields
======  =================  ======  ==========  ===============================================
0x00    ``ID``             R       0x7E510200  31:16 part number 0x7E51, 15:8 major
                                               revision 2, 7:0 minor revision 0 (release
                                               1.3: 0x7E510103, 1.2: 0x7E510102)
0x04    ``SCRATCH``        RW      0           31:0 free for software
0x08    ``IRQ_ENABLE``     RW      0           0 pattern done, 1 slice error, 2 BIST refused,
                                               3 log drop, 4 BIST finished (release 1.2:
                                               bits 3:0, bit 4 reads 0)
0x0C    ``BRIDGE_STATUS``  R                   0 core in reset, 1 access outstanding
======  =================  ======  ==========  ===============================================

``BRIDGE_STATUS`` bit 1 always reads 0, because no access is accepted while
one is outstanding. ``axi_irq_o`` is high when any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, and is registered on ``axi_clk``. It
follows a change of either register at the next rising edge of ``axi_clk``.


Top core registers
==================

======  ================  ======  ======  ========================================================
offset  name              access  reset   fields
======  ================  ======  ======  ========================================================
0x100   ``CTRL``          RW      0xF     3:0 slice enable
0x104   ``STATUS``        R       0x4000  3:0 slice done, 7:4 slice locked, 11:8 slice busy,
                                          12 pattern done pending, 13 BIST running,
                                          14 staging empty, 15 log bank handed over and not
                                          released
0x108   ``IRQ_STATUS``    R/W1C   0       0 pattern done, 1 slice error, 2 BIST start refused,
                                          3 record dropped, 4 BIST finished (release 1.2:
                                          bits 3:0, bit 4 reads 0)
0x10C   ``LOG_COUNT``     R       0       8:0 records in the handed-over bank (0 to 256)
0x110   ``LOG_RELEASE``   W               0: write 1 when software has finished with the
                                          handed-over bank
0x114   ``LOG_DROP0``     R       0       31:0 records of slice 0 dropped, saturating
0x118   ``LOG_DROP1``     R       0       slice 1, as ``LOG_DROP0``
0x11C   ``LOG_DROP2``     R       0       slice 2, as ``LOG_DROP0``
0x120   ``LOG_DROP3``     R       0       slice 3, as ``LOG_DROP0``
0x124   ``STAGE_STATUS``  R       0       7:0 words in staging (0 to 128)
0x128   ``CREDIT0``       R       256     8:0 top credit counter of slice 0
0x12C   ``CREDIT1``       R       256     slice 1, as ``CREDIT0``
0x130   ``CREDIT2``       R       256     slice 2, as ``CREDIT0``
0x134   ``CREDIT3``       R       256     slice 3, as ``CREDIT0``
0x140   ``BIST_STATUS``   R       0       11:0 fail per macro, 23:12 done per macro,
                                          24 running, 25 refused
======  ================  ======  ======  ========================================================

After reset ``STATUS`` shows staging empty and the handed-over bank released.

``IRQ_STATUS`` bit 1 is set when ``evt_error_o`` of any enabled slice rises.
Enabling a slice whose ``evt_error_o`` is already high sets nothing. Bit 3 is
set when any record is dropped. Bit 4 is set when a BIST run ends with
every engine done, in the cycle in which ``BIST_STATUS`` bit 24 falls, whether
the macros passed or not. A run stopped by ``rst_n`` does not end and sets
nothing. ``LOG_DROP<k>`` counts the records of
slice k dropped while the handed-over bank was logging. ``BIST_STATUS`` bit 25
is sticky and is cleared by the next accepted start or through the TAP.

=====  ===========================
macro  instance
=====  ===========================
0      staging bank A
1      staging bank B
2      log bank A
3      log bank B
4+2k   slice k bank 0 (even vectors)
5+2k   slice k bank 1 (odd vectors)
=====  ===========================


Slice registers
===============

Slice k's registers are at 0x1000 + 0x100k + offset.

======  ===================  ======  ==========  ======================================================
offset  name                 access  reset       fields
======  ===================  ======  ==========  ======================================================
0x00    ``SLICE_CTRL``       W                   0 ARM, 1 DISARM, 2 CLEAR_COUNTS (write 1 to act)
0x04    ``SLICE_STATUS``     R/W1C   0           1:0 state, 2 locked (the loop's lock state, which
                                                 ``pe_lock_o`` shows one cycle later), 3 done,
                                                 4 underrun (W1C), 5 lock lost while running
                                                 (W1C), 17:8 occupancy. ``ARM`` also clears bits
                                                 4 and 5 (not in release 1.2)
0x08    ``MATCH_WORD``       RW      0           15:0 expected strobe-A value of pin p at bit p
0x0C    ``MATCH_MASK``       RW      0           15:0 1 = pin ignored in the match
0x10    ``START_LEVEL``      RW      248         8:0 occupancy at which a match is accepted
0x14    ``LOOP_CFG``         RW      0x00514808  4:0 dead band, 11:8 lock count, 15:12 unlock
                                                 count, 17:16 phase shift, 23:20 rate shift
0x18    ``LOOP_RATE``        RW      0x800       11:0 nominal DUT period in samples, unsigned
                                                 4.8, values below 0x700 act as 0x700
0x1C    ``STROBE_CFG``       RW      0x0502      3:0 strobe A offset, 11:8 strobe B offset,
                                                 in samples after the DUT edge
0x20    ``DESKEW_LO``        RW      0           4 bits per pin for pins 0 to 7, pin p at
                                                 bits 4p+3:4p, signed samples
0x24    ``DESKEW_HI``        RW      0           pins 8 to 15, pin p at bits 4(p-8)+3:4(p-8)
0x28    ``LOOP_STATUS``      R       0x800       11:0 current rate word, 31:16 phase error of
                                                 the last window that made a decision (1/256
                                                 sample)
0x2C    ``COMPARE_COUNT``    R       0           31:0 DUT cycles compared, wraps
0x30    ``SLIP_COUNT``       R       0           15:0 windows with no DUT edge while locked,
                                                 31:16 windows with two, each saturating
0x34    ``RECORD_COUNT``     R       0           31:0 fail records made, wraps
0x38    ``VECTOR_INDEX``     R       0           28:0 index of the next vector to compare
0x3C    ``LOCK_STATS``       R       0           15:0 lock losses, 31:16 entries to RUN, each
                                                 saturating
0x40    ``FAIL_COUNT<j>``    R       0           j = 0 to 15 at offset 0x40 + 4j: 15:0 pin-strobe 2j,
                                                 31:16 pin-strobe 2j+1, 16 bits saturating
======  ===================  ======  ==========  ======================================================

The loop fields are defined in `Tracking Loop <loop.html>`__. The dead band
is a half-width in 1/8 sample (8 is one sample), the lock and unlock counts
are consecutive windows inside and outside the dead band (0 acts as 1), and
the phase and rate gains are 2^-n. With the reset values a clean DUT clock
at the core clock's frequency holds the loop locked from the 20th cycle after reset. A write that
changes ``LOOP_RATE`` restarts frequency acquisition from the new value.
``START_LEVEL`` values above 256 leave the last vector as the only start
condition.

``ARM`` moves the slice to ARMED from any state and clears done and the
underrun and lock-lost flags (release 1.2: done alone). ``DISARM`` moves it
to IDLE. Neither empties the buffer or moves the pointer, so vectors left by
an abandoned pattern are compared first by the next pattern. Only ``rst_n``
empties the buffer.
``CLEAR_COUNTS`` clears the fail counters and ``COMPARE_COUNT``,
``SLIP_COUNT``, ``RECORD_COUNT`` and ``LOCK_STATS``. The deskew is added to
both strobe offsets of its pin. Pin-strobe 2p+s is pin p, strobe s.

``LOCK_STATS`` holds two counts of a slice's tracking. Bits 15:0 count lock
losses, the windows in which the lock falls while the slice is ARMED or in
RUN. Bits 31:16 count the entries to RUN. A match that the compare of lane 1
or a command in its cycle keeps out of RUN is not counted. Both fields are
taken at P7, from the lock bit that each window carries to the vector pointer
and the state in which the pointer takes that window. A pattern that loses
lock once in RUN and then realigns reads 1 lock loss and 2 entries. Each
field stops at 0xFFFF. ``CLEAR_COUNTS`` and reset clear both fields, and a
clear in the cycle of a lock fall or an entry wins (see `Concurrent
requests`_). A pattern that ends cleanly, with the DUT clock stopping after
the last vector, reads 0 lock losses and 1 entry, because the slice is IDLE
by the window in which the missing edge is found.


Log hand-over and pattern done
==============================

The log has two banks. One logs records while the other is handed over to
software. After reset bank A logs, and bank B is handed over with 0 records
and already released.

Pattern done is the condition that at least one slice is enabled, every
enabled slice asserts ``evt_done_o``, and every record queue and the merge are
empty. A disabled slice's records are still logged, and its record queue
counts in the condition. When the condition rises and the handed-over bank is
released, the banks swap in that cycle: the logging bank is handed over,
``LOG_COUNT`` and ``LOG_DROP<k>`` take its record and drop counts, it is
marked not released, and the other bank starts logging from 0. ``IRQ_STATUS``
bit 0 is then set. When the condition rises and the handed-over bank has not
been released, ``STATUS`` bit 12 is set and logging continues in the current
bank. The swap, the new counts and the interrupt then follow in the cycle
after ``LOG_RELEASE`` is written.

With the bank released, ``IRQ_STATUS`` bit 0 reads 1 four cycles after
``evt_done_o`` of the last slice to finish rises, when its last record was
already in the log. With the bank not released, it reads 1 four cycles after
the ``LOG_RELEASE`` request reaches the core. A ``CTRL`` write that completes
the condition counts as its rise.

Software reads ``LOG_COUNT`` and the records after the pattern-done
interrupt, then writes ``LOG_RELEASE``. A write to ``LOG_RELEASE`` with no
pattern done pending marks the handed-over bank released and does nothing
else. Software should release the bank before it arms the next pattern, so
that the records of two patterns are not logged into one bank.

Software arms every enabled slice before the DUT can show the match word,
because a slice not yet armed still asserts ``evt_done_o`` of the pattern
before, and pattern done can then rise early.

Reads of the log window return the handed-over bank. A record at or above
``LOG_COUNT`` returns whatever the bank holds at that address.


Memory BIST
===========

A BIST start comes from the TAP (see `TAP`_) and reaches the core through a
synchronizer. The start is accepted only when all of these hold:

* no enabled slice is busy and no BIST is running,
* staging and distribution are empty and no stream word is accepted in that
  cycle,
* the top's credit counter of every enabled slice is 256, so its buffer is
  empty,
* no pattern done is pending,
* no unread record remains (the handed-over bank is released and the logging
  bank holds no record).

A start that fails this check is refused. It sets ``BIST_STATUS`` bit 25,
``IRQ_STATUS`` bit 2 and the refused bit of the TAP's MBIST register, and
changes nothing else. An accepted start clears the refused flag and all done
and fail bits, and runs March C- on all 12 macros at once, including those of
disabled slices. The test overwrites the vectors that a disabled slice holds.
While BIST runs, ``vs_ready_o`` is low, every access to the log window is
answered with SLVERR, and a record that reaches the log is dropped and
counted. The test ends within 5,000 core cycles of the start as seen by the
core, and its end sets ``IRQ_STATUS`` bit 4 (not in release 1.2). BIST leaves
the macros' contents undefined.


AXI4-Lite slave
===============

The slave handles one access at a time and accepts none while the bridge has
one outstanding. A write is taken when both its address and its data are
offered. When a read and a write wait together, the read goes first. A read of
a core target that waits for the core to leave reset does not hold back a
write that can be accepted. Accesses to the AXI-side registers complete on
``axi_clk``. Other accesses are passed through the bridge to the core, and
complete when the core answers. A slice register access completes after the
slice's acknowledgement.

=======================================================  ==========================================
access                                                   response
=======================================================  ==========================================
mapped address, all four strobes set                     OKAY
write with ``axi_wstrb_i`` not 0xF                       SLVERR, write ignored
unmapped address                                         SLVERR, read data 0
empty offset in the top core window                      SLVERR, read data 0
empty offset in the AXI-side or a slice window           OKAY, read data 0
log window while BIST runs                               SLVERR, read data 0
write to the log window                                  OKAY, ignored
core target cut by a core reset while outstanding        SLVERR, read data 0
=======================================================  ==========================================


TAP
===

The TAP follows IEEE 1149.1. It is reset asynchronously by ``tap_trst_n`` and
by five ``tck`` cycles with ``tap_tms_i`` high. The instruction register has
4 bits and captures 0001.

===========  ========  ==========  ===============================================
instruction  code      DR length   function
===========  ========  ==========  ===============================================
IDCODE       0001      32          0x57E51001, selected after reset
MBIST        1000      32          BIST start and results
SCAN         1001      1           the ``scan_mode`` flop
BYPASS       1111      1           bypass, also selected by every unlisted code
===========  ========  ==========  ===============================================

The IDCODE is version 5, part number 0x7E51 and manufacturer field 0x000,
which is set at chip integration (see `Revision bits`_). Release 1.3 gives
0x47E51001, version 4, and release 1.2 0x37E51001, version 3.

=====  ===========================================================================
bits   MBIST data register
=====  ===========================================================================
11:0   capture: fail per macro
23:12  capture: done per macro
24     capture: BIST running
25     capture: start refused
26     capture: all passed (every macro done, none failed)
31:27  capture: 0
0      update: 1 requests a start
1      update: 1 clears the refused flag
=====  ===========================================================================

Captured values pass through synchronizers from the core, so they lag the core
by a few ``tck`` cycles and can mix old and new bits just after a change.
Software polls until bit 24 is 0 and then captures once more. An update with
both bits 0 and 1 set clears the flag first and then requests the start. Each
update requests at most one start, and an update that arrives while the
previous one is still crossing to the core is dropped. An update with bits
1:0 at 0 sends nothing and leaves the handshake free. The update takes bits
1:0 as they stand in the shift register, so a scan must shift all 32 bits, or
the captured fail bits of macros 0 and 1 are sent as a command.

The SCAN data register captures the current ``scan_mode``. At Update-DR the
shifted bit becomes ``scan_mode``, which holds until the next update or TAP
reset.


Revision bits
=============

The revision fields are not constants of the logic. Each of the bits below
is driven by a tie cell of its own, and a tie cell of the other value stands
beside it, so that a change in the metal layers alone can set the bit.

===========  ======  ===================  ==========================================
register     bits    field                value in the block
===========  ======  ===================  ==========================================
``ID``       15:8    major revision       2 (release 1.3 and 1.2: 1)
``ID``       7:0     minor revision       0 (release 1.3: 3, 1.2: 2)
IDCODE       31:28   version              5 (release 1.3: 4, 1.2: 3)
IDCODE       11:1    manufacturer         0x000, set at chip integration by a
                                          metal-only change (*Integration Notes*,
                                          section Revision cells)
===========  ======  ===================  ==========================================

The part number (``ID`` bits 31:16 and IDCODE bits 27:12) and IDCODE bit 0
are fixed in the logic. Release 1.3 moved ``ID`` bit 0 and IDCODE bits 28 to
30 to the tie cells of their new values (*Register Access and TAP*, section
Revision bits).


Resets
======

=================  ===============================================================================
reset alone        outcome
=================  ===============================================================================
``rst_n``          Staging, distribution, the slices, the log, the core registers and BIST are
                   reset, and a running BIST stops. The log banks keep their contents, but bank
                   A logs from 0 and bank B is handed over with 0 records and released.
                   ``vs_ready_o`` is low from the first rising
                   edge of ``clk`` after assertion until the core leaves reset. Accesses to core
                   targets wait (``axi_awready_o`` and ``axi_arready_o`` stay low for them) and a
                   bridged access already outstanding completes with SLVERR. The AXI-side
                   registers keep their values and stay accessible, and ``BRIDGE_STATUS`` bit 0
                   reads 1. ``IRQ_STATUS`` is cleared, so ``axi_irq_o`` falls, and the stopped
                   BIST run does not set bit 4. The TAP and ``scan_mode`` are not affected.
``axi_aresetn``    The slave and the AXI-side registers are reset, so ``axi_irq_o`` is low. The
                   core keeps running, and a running BIST ends as it would and sets
                   ``IRQ_STATUS`` bit 4. A bridged access outstanding in the core completes there
                   (a write takes effect) and its response is discarded. After release the
                   slave accepts nothing until the core side has no access outstanding.
``tap_trst_n``     The TAP enters Test-Logic-Reset with IDCODE selected, and ``scan_mode`` is 0.
                   A running BIST continues and sets ``IRQ_STATUS`` bit 4 when it ends. The core
                   and the AXI side are not affected.
=================  ===============================================================================

An access offered in the first cycle after a reset ends is served normally.
After ``rst_n`` a waiting core access is accepted at most two ``axi_clk``
edges after the core leaves reset. After ``axi_aresetn`` the first access is
accepted once the core side has no access outstanding.


Concurrent requests
===================

This table gives the outcome wherever two requests can meet on one address or
resource. "Free" means that either order is correct and a testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AXI read of the log window in the cycle of a bank swap
     - A read request that reaches the core before the swap cycle returns the
       bank handed over before the swap, and one that reaches it in the swap
       cycle returns the new bank. A swap needs a release first, so software
       only reads a released bank if it breaks the release rule.
   * - ``LOG_RELEASE`` before pattern done rises
     - The banks swap in the cycle in which the condition rises.
   * - ``LOG_RELEASE`` in the same cycle as pattern done rises, or after it
     - Pattern done is pending, and the swap, the counts and the interrupt
       follow in the cycle after the release.
   * - ``LOG_RELEASE`` in the cycle of a swap
     - The release applies to the bank handed over before the swap. The new
       bank is not released.
   * - records of a following pattern while pattern done is pending
     - They are logged into the bank that will be handed over at the
       release, and counted in its ``LOG_COUNT``.
   * - pattern done rises again while one is pending
     - It is merged with the pending one: one swap and one interrupt.
   * - register read and a counter or state change in the same cycle
     - The read returns the value before the change. Values of two
       registers are not read in one cycle, so they need not agree.
   * - register write during a pattern
     - No write is refused. Each takes effect with its acknowledgement,
       ``START_LEVEL`` one cycle later. ``MATCH_*`` and ``START_LEVEL`` then
       apply to the next match,
       ``STROBE_CFG``, ``DESKEW_*`` and ``LOOP_*`` to the next windows.
       A change of ``CTRL`` during a pattern leaves the vectors of that
       pattern incomplete in a newly enabled slice.
   * - ``ARM`` during RUN
     - The compare of that cycle completes. The slice then enters ARMED
       with the pointer at the next uncompared vector and done, underrun and
       lock lost cleared (release 1.2: done alone).
   * - ``ARM`` in the cycle of an underrun or a lock fall
     - ``ARM`` wins. The slice enters ARMED with the flag clear, since the
       event belongs to the pattern being left. In release 1.2 the flag is
       set.
   * - ``DISARM`` during RUN
     - The compare of that cycle completes. The slice then enters IDLE and
       the pointer holds.
   * - ``ARM`` and ``DISARM`` in one write
     - ``DISARM`` wins. The slice enters IDLE, and done and the flags are
       not cleared.
   * - ``CLEAR_COUNTS`` in the cycle of a compare, a lock fall or an
       entry to RUN
     - The counters read 0 after the write. That compare, lock fall or
       entry is not counted.
   * - W1C of a status bit in the cycle in which it is set again,
       ``IRQ_STATUS`` bit 4 at the end of a BIST run included
     - The bit stays set.
   * - BIST start during a pattern, with accepted vectors in staging or in
       an enabled slice, with unread records or with pattern done pending
     - Refused and flagged, nothing else changes.
   * - BIST start while BIST runs
     - Refused and flagged. The running test continues.
   * - BIST start and a stream word in the same cycle
     - The word is accepted and the start is refused, because staging is
       no longer empty when the start is decided.
   * - BIST start request while the core is in reset
     - Lost, and not flagged.
   * - match in lane 0 of a window with two DUT edges
     - Lane 1 of the same window is compared with the head vector.
   * - match in lane 1, or in a window with one DUT edge
     - Lane 0 of the next window with a DUT edge is compared with the
       head vector.
   * - match in both lanes of a window
     - The match in lane 0 is taken, and lane 1 is compared with the head
       vector.
   * - window with no DUT edge in ARMED or RUN
     - No match and no compare. The pointer holds and no credit is
       returned.
   * - match before lock
     - Ignored. The slice stays in ARMED.
   * - match below ``START_LEVEL`` without the last vector in the buffer
     - Ignored. The slice stays in ARMED.
   * - last vector compared in lane 0 of a window with two DUT edges
     - Lane 1 is not compared. One credit is returned and the slice
       enters IDLE with done set.
   * - loss of lock and an empty buffer in one window
     - Only the lock-lost flag is set, because an unlocked window is not
       compared.
   * - records of several lanes and slices in one cycle
     - A queue holds four records. It takes every offered record while it
       holds two or fewer, one (lane 0 first) while it holds three, and none
       when full. Merge order across slices is free. A record that finds no
       room is dropped and counted.
   * - ``rst_n`` with a bridged access outstanding
     - The access completes with SLVERR.
   * - ``axi_aresetn`` with a bridged access outstanding
     - The access completes in the core and its response is discarded.
   * - ``tap_trst_n`` within a few ``tck`` cycles of an MBIST update
     - Free. The start or clear is carried out or lost, and software reads
       ``BIST_STATUS`` to know which.
   * - AXI read and write waiting in the same cycle
     - The read goes first, unless it is a core access waiting for the core
       to leave reset. Then a write that can be accepted goes first.
   * - write with partial strobes
     - Ignored, SLVERR.


Earlier releases
================

Release 2.0 has the function and registers of release 1.3, and releases 1.0
to 1.3 differ from it only in the items below. Everything else in this
document applies to all five.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - item
     - release 2.0
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - slice offset 0x3C
     - ``LOCK_STATS``
     - ``LOCK_STATS``
     - ``LOCK_STATS``
     - ``LOCK_STATS``
     - empty offset, reads 0
   * - ``ARM``
     - as in 1.3
     - clears done, underrun and lock lost, and wins over an underrun or a
       lock fall in its cycle
     - clears done
     - clears done
     - clears done
   * - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4
     - as in 1.3
     - BIST finished and its enable
     - reserved, reads 0
     - reserved, reads 0
     - reserved, reads 0
   * - ``ID``
     - 0x7E510200, major revision 2, minor revision 0
     - 0x7E510103, minor revision 3
     - 0x7E510102, minor revision 2
     - 0x7E510101, minor revision 1
     - 0x7E510100, minor revision 0
   * - TAP IDCODE
     - 0x57E51001, version 5
     - 0x47E51001, version 4
     - 0x37E51001, version 3
     - 0x27E51001, version 2
     - 0x17E51001, version 1
   * - revision fields
     - revision bits, set by a metal-only change
     - revision bits, set by a metal-only change
     - revision bits, set by a metal-only change
     - constants of the logic
     - constants of the logic
   * - manufacturer field set at chip integration
     - by a metal-only change to the top
     - by a metal-only change to the top
     - by a metal-only change to the top
     - in the common package
     - in the common package
