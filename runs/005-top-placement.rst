Top placement
=============

The first placement of the top (views of the placed slice, commit bdf8056)
stopped at global placement with 48 unconstrained endpoints:

::

    Warning: There are 48 unconstrained endpoints.
      scan_out_o[0] ... scan_out_o[31]
      g_slice[0].u_port.flog_rec0_o[61]$_DFF_P_/D
      g_slice[0].u_port.flog_rec0_o[61]$_DFF_P_/SI
      ...

The 32 scan outputs are driven by the slices' scan outputs, which the RTL
ties low until the chains are stitched. The flow notes them and goes on.

The other 16 pins belong to the top's record registers behind each slice's
``flog_rec0_o[61]`` and ``flog_rec1_o[61]``, the record's lane bit, which the
slice ties to 0 and 1. The slice's timing view carries these pins without
arcs, so the registers behind them had no arrival. The top's constraints now
hold the eight pins at their values by case analysis, with that reason.

The same run showed a worst setup slack of 3.0 ps in the flow's mode, on a
path from ``scan_en_i`` to ``u_tap.u_status_sync.stage1[12]/SE``. The first
stage of a synchronizer into the TAP had been swapped for a scan flop. The
swap keeps ``tck`` flops and synchronizer first stages off the chains by
name, but the database escapes the brackets of instance names
(``stage1\[12\]``) and the timer does not, so every kept flop with a bus
index in its name was swapped. Names are now taken from the database.

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
commit                      bdf8056         e03cb9d
flops swapped               3,513           3,459
flops kept off the chains   59              113
worst setup slack (ps)      3.0             23.1
unconstrained endpoints     48              32 (noted)
==========================  ==============  ==============
