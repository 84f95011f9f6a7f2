===========
Vanern-TSEQ
===========

Vanern-TSEQ is the DUT-clock tracking compare sequencer of a 64-channel
tester ASIC, in ASAP7, built as four hardened slices and a top. It runs at
900 MHz up to release 1.3 and at 1.0 GHz from release 2.0.

* `Vanern-TSEQ Specification <plan.html>`__
* `Interface Specification <interface.html>`__
* `Tracking Loop <loop.html>`__
* `Slice Compare and Vector Buffer <slice.html>`__
* `Top Datapath <top.html>`__
* `Register Access and TAP <access.html>`__
* `Verification <verification.html>`__
* `Physical Design <flow.html>`__
* `Target Checks <checks.html>`__
* `Integration Notes <integration.html>`__
* `Scan Chains <chains.html>`__
* `BIST Results <bist_results.html>`__
* `IR Results <ir_results.html>`__
* `Design Review <design_review.html>`__
