Clean rebuild and sign-off
==========================

``make signoff`` was run from commit 07dcfc8 with the build folders of both
levels removed: synthesis of both levels, both layouts to GDS, the slice's
views, the bump feed points, the chain and clock reports, a whole sign-off
run of the slice and then of the top, and the project's own checks.

The rebuild gave the same slice DEF and GDS byte for byte (GDS SHA-256
330d4b5d) and the same top figures as runs 010 to 013. The bump feed points
and the chain report came out unchanged. Both levels were signed off::

    SIGNOFF PASS tseq_slice: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults
    SIGNOFF PASS tseq_top: 30 passed; not applicable: frozen, antenna,
                 rebuilt, faults

=============================  ==============  ==============
figure                         slice           top
=============================  ==============  ==============
worst setup, SS                +65.4 ps        +58.8 ps
worst hold, FF                 +13.0 ps        +9.3 ps
utilization                    61.0%           63.8%
power, workload                8.92 mW         49.93 mW
static drop                    0.238%          0.663%
=============================  ==============  ==============

The record check compared the main figures with ``runs/signoff.csv`` and found
them within 2%. The project's own checks then ran on the rebuilt netlists,
among them the scan shift through all 32 chains and flat timing across both
levels (worst setup +39.2 ps in a slice at the slow corner, worst hold
+9.7 ps at the fast corner, in every mode).
