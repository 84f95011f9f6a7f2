SRAM power at sign-off
======================

Sign-off read the platform's SRAM Liberty, whose tables charge 1.345 pJ for
each clock edge, about 2.4 mW a clock pin at 900 MHz, and added the
specification's SRAM power to each instance on top of it. The slice's power
note named the cause::

    note: the power of fakeregfile_128x64 is only what Liberty and
          power.macro_mw state, if anything

Sign-off now reads run-time copies of the three SRAM Liberty files with every
internal power table and the leakage at zero, written by
``flow/macro_liberty.tcl`` (commit a2badb9), so that each SRAM counts with its
stated power alone. Timing is unchanged, and so is every other figure of the
two levels.

=============================  ==============  ==============
figure                         before (runs    after
                               011, 012)       (a2badb9)
=============================  ==============  ==============
slice power, workload          18.87 mW        8.92 mW
slice SRAM power               13.97 mW        4.01 mW
slice static drop              0.238%          0.238%
top power, workload            99.95 mW        49.93 mW
top macro power                94.77 mW        44.75 mW
top static drop, VDD           1.030%          0.663%
top static drop, VSS           1.127%          0.600%
verdict, slice and top         PASS, PASS      PASS, PASS
=============================  ==============  ==============

The slice's worst drop stays in its logic (1.67 mV at a cell in the north
band), not at its banks. The top counts each slice with the 8.918 mW of the
slice's own run. Both runs were whole runs with ``--record``: the slice passed
27 checks and the top 29.
