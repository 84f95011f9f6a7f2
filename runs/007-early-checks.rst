Early sign-off checks
=====================

``make early`` runs sign-off's early checks on the slice's DEF after global
placement and on the top's synthesized netlist. At commit 58d84c0 both ended
in SIGNOFF FAIL, on the check ``sdc`` alone:

::

    fail input_delay/func: cfg_addr_i[0], cfg_addr_i[1], cfg_addr_i[2] and 105 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
    fail input_delay/shift: ... pe_data_i[0], pe_data_i[100] ... and 133 more:
         no [[timing.port]] gives input_ns (the SDC has [-0.06, 0.72] ns as written at SS)

The locked limits give budgets only for the slice's south edge in func,
capture and bist, and for the top's ports in their listed modes. The
constraints also give the slice's north ports their budget of 500 ps, the
mission ports their budgets in shift, and the scan ports 40% of the period in
every mode, and every port that has a delay needs an entry that states it.
The configurations that include the locked limits need these entries:

.. code-block:: toml

    # slice: north ports, registered on both sides of the boundary
    [[timing.port]]
    name = ["rst_n", "vec_*", "cfg_*", "flog_*", "evt_*", "mbist_*"]
    input_ns = [0.0, 0.5]
    output_ns = [0.0, 0.5]

    # slice: pin electronics in shift, as in the other modes
    [[timing.port]]
    name = ["pe_*"]
    modes = ["shift"]
    input_ns = [0.0, 0.72]
    output_ns = [0.0, 0.72]

    # slice: scan ports at the test pins' share in every mode
    [[timing.port]]
    name = ["scan_*"]
    input_pct = [0.0, 40.0]
    output_pct = [0.0, 40.0]

    # top: mission ports in shift, at their budgets of the other modes
    [[timing.port]]
    name = ["pe*"]
    modes = ["shift"]
    input_ns = [0.0, 0.72]
    output_ns = [0.0, 0.72]

    [[timing.port]]
    name = ["vs_*"]
    modes = ["shift"]
    input_ns = [0.0, 0.5]
    output_ns = [0.0, 0.5]

    [[timing.port]]
    name = ["axi_*"]
    modes = ["shift"]
    input_ns = [0.0, 1.0]
    output_ns = [0.0, 1.0]

    # top: scan ports in the other modes, at the share they have in shift
    [[timing.port]]
    name = ["scan_*"]
    modes = ["func", "capture", "bist"]
    input_pct = [0.0, 40.0]
    output_pct = [0.0, 40.0]

With these entries in copies of the two configurations, both early runs gave
their best verdict:

=========================  ====================  ====================
check                      ``tseq_slice``        ``tseq_top``
=========================  ====================  ====================
lock                       PASS                  PASS
placement (taps)           PASS                  N/A (netlist)
exceptions                 PASS, 3 items         PASS, 3 items
constrained                PASS, 33 items        PASS, 33 items
sdc                        PASS, 38 items        PASS, 40 items
verdict                    SIGNOFF PARTIAL       SIGNOFF PARTIAL
time                       90 s                  53 s
=========================  ====================  ====================

The same copies passed on both levels' ``placed.def`` after detailed placement
(commit 22bb13c): taps on all 14,444 cells of the slice and all 15,641 of the
top's own, and every sdc, constrained and exceptions item, again SIGNOFF
PARTIAL.

The top's run notes that its 32 scan outputs have no driver yet, which only
an early run allows, and that ``rst_n`` is timed by ``set_max_delay`` alone,
as an asynchronous input. Without these entries ``make early`` fails on
``sdc``, and both committed configurations carry them.
