Sixth sign-off run of the partition
===================================

The formatter's ``marker_consumed`` became a register at fb31618, and the
formatter is one of the top modules that the partition's testbench files
list. The partition's own design files did not change. Its synthesis ran
again on the new file list and wrote the same netlist, and its ECO stage,
which ran again for a new hook in ``flow/lib/eco.tcl``, wrote a database with
the same checksum (``00a0506f...``), so the layout and GDS of
``signoff-partition-5`` stand. ``signoff run signoff/orx_channel.toml`` ran
whole at commit 144ff38 in 32 minutes, beside the top's placement and clock
tree:

::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

Every figure equals that of ``signoff-partition-5``: setup +0.266 ns, hold
+0.056 ns, clock latency 1.81 ns and slew 78.5 ps, port skew 0.123 ns,
coverage 98.37% of lines and 97.58% of branches, mutants 27 of 30 (90%) and
19 of 20 in control logic (95%) with both testbenches counted, power
14.65 mW on ``test=workload`` at the typical corner. The bench passed its 11
runs on the RTL and gate-level simulation its 22 runs.

The run counts the main bench and the partition's own bench together for
mutants. A release counts the main bench alone, which catches 25 of 30 on
this draw (``release-mutants orx_channel`` in ``signoff/pending``).

Run again with the reset tests
------------------------------

At commit 916d00f the bench gained ``test=reset_alone`` (twelve runs), and
the partition's configuration runs it too. ``signoff run
signoff/orx_channel.toml`` ran whole once more on the same layout, in 43
minutes beside the top's detailed route:

::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

All twelve runs pass on the RTL, and on the synthesized and final netlists
from three random starts and from all ones (48 gate-level runs per netlist).
Coverage (98.37% / 97.58%), mutants (27 of 30, 19 of 20) and the timing
figures are unchanged.
