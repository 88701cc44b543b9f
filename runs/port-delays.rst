=======================================
Flow SDC port delays against the modes
=======================================

The partition's flow SDC gave ``cfg_rdata`` an output maximum of 200 ps, where the func and shift SDCs give 500 ps (budgets document, section South edge). An output delay is time spent outside the block, so every flow stage that repairs timing allowed 715 ps from the register to the pin, against the 415 ps that sign-off allows. Nothing failed with it, since the path needs about 100 ps, but a later change on the configuration path could have closed in the flow and failed only in sign-off.

Fix
===

- ``cfg_rdata`` takes ``-max 500`` in the flow SDC, as in the mode SDCs. Every other port delay of both levels' flow SDCs was compared with the mode SDCs, and the remaining differences are tighter than the modes (the top's scan inputs at ``-min -50``, and a clocked arrival on ``rst_n``), each with a comment in the SDC.
- ``scripts/check_port_delays.tcl`` evaluates a flow SDC and a mode SDC on the ports of the synthesised netlist and fails on any port delay of the mode that the flow leaves free or sets looser (a smaller maximum or a larger minimum, or another clock). Any SDC command that it does not know stops it with a failure. ``make check`` runs it against the func and shift SDCs of each level, and CI runs it on both levels (``ci-group`` through ``check``, ``ci-top`` after synthesis).

Runs
====

On the synthesised partition of the tenth closure run (commit 6a5fe3a), with the partition's flow SDC of the commit before (200 ps) and then of 6a5fe3a:

.. code-block:: text

   FAIL  port delays old_flow         32 of 636 settings looser than pcf_group.func.sdc
         cfg_rdata[0] output -max 200 ps on clk in the flow, 500 ps on clk in the mode
   PASS  port delays pcf_group.flow   636 settings of pcf_group.func.sdc, none looser
   PASS  port delays pcf_group.flow   636 settings of pcf_group.shift.sdc, none looser

The top's flow SDC passes against both modes (1,664 settings each). A copy with ``out_ready`` at ``-max 300`` and the stream inputs at ``-min 10`` failed with 517 settings, and a copy with an unknown command failed on it (``invalid command name "set_foo"``).
