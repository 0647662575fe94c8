First routing of the top
========================

The first global route of the top (commit 683c473, Metal2 at 0.65 as in the
partition) did not converge in 50 iterations plus a second round without the
clock nets' non-default rules. Before that commit it had also met two nets of
thousands of pins that nothing had buffered:

::

    [WARNING GRT-0281] Net _18863_ has a large fanout of 2768 terminals.
    [WARNING GRT-0281] Net scan_en has a large fanout of 5242 terminals.

``_18863_`` was the single tie-high that Yosys gave the reset pin of every flop
without a reset (the dump FIFO storage and the time-tag queues, 2,692 flops),
and ``scan_en`` was held constant by the func constraints, so timing repair
left both alone. Each constant load now gets its own tie cell, and placement
frees ``scan_en`` for the electrical repair (683c473).

With lighter adjustments at the top (Metal2 0.35, Metal3 0.3, the rest 0.1;
commit eb0aada) global routing converged with no overflow, and the repair at
global-route parasitics left setup at +0.154 ns and hold at +0.050 ns:

::

    Metal2          212791        100972           47.45%             0 /  0 /  0
    Metal3          271526         91591           33.73%             0 /  0 /  0
    Metal4          304890         80275           26.33%             0 /  0 /  0
    Total          1192459        294459           24.69%             0 /  0 /  0

Detailed routing stopped at its start:

::

    [ERROR DRT-0073] No access point for u_chan0/smp_data[5] (orx_channel).

The partition's abstract is written with ``-bloat_occupied_layers``, which
turns every routing layer of the partition into one obstruction, and the
router found no legal access to a west-edge sample pin from the port strip.
The next run must give the west pins an access path (pins off the obstruction
edge, or an abstract without the bloat and a routing blockage of its own over
the partitions). The top has no routed database, GDS or sign-off run yet.

Second routing
--------------

With the hand-placed pins on the track grid and Metal4 at 0.05 (commit
7b0c392, in a separate build folder whose partition views come from the
partition's clock tree stage at the same commit), global routing converged
with no overflow and detailed routing reached no marker after 14 iterations:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 83 net violations.
    [INFO ANT-0001] Found 98 pin violations.

The script that was to save the database changed under the running session,
which then stopped on a line of the new file after detailed routing; the
database it had saved was routed. Its extracted timing (the ECO stage's
report, one RC corner, partition views from the clock tree stage):

::

    clock           wns_ns    tns_ns   hold_ns
    clk_adc0         0.888     0.000     0.064
    clk_adc1         1.047     0.000     0.086
    clk_adc2         1.034     0.000     0.100
    clk_adc3         1.041     0.000     0.074
    clk_core         0.257     0.000     0.013

The 83 antenna nets are open: they need the repair on the routed database
that the flow now has, and diodes at the partitions' inputs, whose abstract
carries no antenna figures. The top's final stage, GDS and sign-off run were
not reached. ``doc/images/montijo_orx_routed.png`` shows this database.
