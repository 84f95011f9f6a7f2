===========
Run Records
===========

Each run that decided something has a record in this folder, named by its
number. ``runs.csv`` gives the main figures of every run in one row per
level and stage, and ``signoff.csv`` holds the figures of the last whole
sign-off run of each level, which the sign-off command's record check
compares with every later run (written by ``signoff run --record``).

The columns of ``runs.csv`` are measured differently at each stage, so the
rows of one stage compare with each other, and rows of different stages do
not.

===============  ====================================  ====================================  ====================================
column           synthesis                             layout stages (``6_global`` to        ``sign-off``
                                                       ``12_eco``)
===============  ====================================  ====================================  ====================================
``cells``        mapped cells of the level's own       every instance in the database:       logic cells of the final database
                 netlist, the top's with its slices    cells, taps, SRAMs and at the top     without taps, fill, decap, SRAMs
                 as black boxes                        the four slices (fill comes only at   and slices, as ``make slvt-share``
                                                       ``13_final``)                         counts them
``area_um2``     cell area of the netlist, SRAMs       area of the same instances, so at     sign-off's ``cell_area_um2``:
                 included                              the top each slice at its whole       standard cells only
                                                       outline (5,050 um2)
``utilization``  empty                                 that area over the core area          the flow's figure at ``12_eco``
``wns_ps``       worst setup slack by synthesis's      worst setup slack of the flow's       sign-off's worst setup slack, every
                 own estimate (ideal clocks, wires     timing at the stage (estimated        mode, slow corner, extracted
                 by fan-out)                           wires before routing, extracted
                                                       after)
``tns_ps``       total negative setup slack, as        as above                              as above
                 above
``hold_ps``      empty                                 worst hold slack of the same timing   sign-off's worst hold slack, every
                                                       (before the clock tree the clocks     mode, both corners
                                                       are ideal and the figure means
                                                       little)
``overflow``     empty                                 at ``6_global`` the placer's final    global-route edges over their
                                                       overflow fraction, and from global    reserve in the layout that was
                                                       routing on the edges over their       signed off
                                                       reserve
``drc``          empty                                 router violations after detailed      DRC markers of sign-off's deck
                                                       routing
===============  ====================================  ====================================  ====================================

The area column therefore holds the top with its slices at the layout stages
and without them at synthesis and sign-off. The layout stages' figures are
those that ``flow/common.tcl`` (``report_stage``) writes to
``build/LEVEL/reports/STAGE.txt``.

The rows of run 026 time the signed-off 1.3 layouts at a 1.000 ns core
clock (``make budget-1g``), read as sign-off reads them: the worst setup
slack and its total at the slow corner and the worst hold slack at the fast
corner, every mode.
