CODE_DATA after start_stop
==========================

This record covers the change after release 1.3: a CODE_DATA access
between ``start_stop`` and the channel reset, the exception endpoint lists
from the final databases, and two faults of the clock tree and one of the
top's ECO that its builds found. The build of record is ``c14b``, ``make -j
3 signoff`` on a clean clone of f3c4159 with an empty build folder and an
empty HOME (partition 4 threads, top 8), whose top missed setup and was then
taken through the setup round of e967d3e on its routed database (trial
``e1``).

The change
----------

From ``start_stop`` on, the code generator held the code RAM disabled but
still granted CODE_DATA. A read then returned the RAM's held output (the
last word that the sequencer had read), and a write was acknowledged and
stepped CODE_ADDR with nothing written. The grant and the configuration
port's RAM access now both stop at ``code_closed`` (``start_stop`` or the
stopped flag), and a request still waiting then is aborted, as in the
channel reset (d0bd341).

The partition's own testbench reads and writes CODE_DATA between
``start_stop`` and the channel reset, and sweeps ``start_stop`` from 1 to 5
cycles after ``cfg_en`` while the window fills. On the previous RTL it failed
with 14 errors, for example::

    ERROR at 441469000: closed CODE_DATA read acknowledged at c+6, expected c+2
    ERROR at 441469000: closed CODE_DATA read returns ce73ef44, expected 0
    ERROR at 441635000: closed CODE_DATA write acknowledged at c+3, expected c+2
    ERROR at 444652000: CODE_DATA read with start_stop at c+1: ack c+8, data 83557fa3, CODE_ADDR 0, word 6a03529e

With the change it passes, and offsets 1 to 4 close the access while
offset 5 completes it normally, for reads and writes alike. The test's
limits are listed with it: it depends on the fill timing of today's code
generator to make an access wait, it does not try accesses 1 or 2 cycles
after ``start_stop``, and a granted write is judged by its result, not by
its acknowledge cycle.

c14a and the clock tree
-----------------------

``c14a`` was ``make -j 3 signoff`` in the working tree with the change and
an empty build folder. The partition's synthesis gave 160 more cells than
release 1.3 (22,737), and its sign-off failed on two checks::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 171.67 ps (at most 150), nco_residue[23]$_DFFE_PN0P_/CLK; 16 of 2837 pins over
    FAIL  record       16 of 19 items passed
            fail cell_area_um2: 4.182e+05, recorded as 4.0528e+05 (within 8.11e+03)
            fail setup_slack_ns: 0.092778, recorded as 0.307 (within 0.167)
            fail wire_length_um: 1.1588e+06, recorded as 1.1224e+06 (within 2.24e+04)

Its clock skew was 0.628 ns. Two causes were found in the tree stage:

* The tree builder does not hold its 60 um cluster diameter. The leaf with
  the slew drove eight registers spread over 262 um from a ``sg13g2_buf_2``,
  74 fF at the slow corner with placement parasitics.
* The matching of gated branches moved a gate to the tree buffer whose
  output came closest to the target, without the gate's own load on it. The
  read-data gate went from 1.807 to 2.011 ns and the shadow gate from 1.899
  to 2.020 ns, against 1.711 ns for the ungated registers.

96ce86f gives a ``sg13g2_buf_4`` to every partition leaf estimated over
60 fF and takes back a branch move that leaves the branch farther from its
target. The trial ``t1`` ran the new tree stage on ``c14a``'s placement.

.. list-table:: Partition clock tree, c14a and t1
   :header-rows: 1

   * - Figure
     - ``c14a``
     - ``t1``
   * - leaves taken to buf_4
     - 0
     - 9
   * - gated branches after matching (ns)
     - 1.640 to 2.177
     - 1.669 to 1.828
   * - register clock arrivals at the tree stage (ns)
     - 1.61 to 2.18
     - 1.57 to 1.93
   * - sign-off clock slew, typical (ps)
     - 171.67
     - 126.53
   * - sign-off clock skew (ns)
     - 0.628
     - 0.390
   * - sign-off setup, hold (ns)
     - +0.093, +0.024
     - +0.155, +0.025

The partition's rows of ``runs/signoff.csv`` for cell area, wire length
and slack were renewed by ``signoff run --only placement,routing,slack
--record`` on ``c14a``'s partition before the clone of ``c14b`` was made
(f3c4159). The top's rows stayed as in release 1.3. The partition of
``c14b`` is ``t1``'s (``final.odb`` MD5 2dd76d9ebe6a3e64c6c5e65942422be2 in
both).

c14b
----

``c14b`` ran from 06:33 (partition GDS 07:16, its sign-off 07:57, top GDS
09:50, the top's sign-off 10:44) and was stopped in its project checks once
``e1`` had taken its top further. Its detailed routing ran beside CI and two
sign-off runs.
The partition repeated ``t1``::

    SIGNOFF PASS orx_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.155 ns, hold +0.025 ns, clock skew 0.390 ns, insertion
1.633 ns, port skew 0.221 ns, clock slew 126.5 ps, IR drop 0.038%, coverage
99.4% / 97.5%, mutants 93.3% / 95% with both testbenches, and 9.69 mW.
``signoff run --release`` on it failed one check::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

At the release bars only the main testbench counts. Its survivors on this
draw are in the integration RAM enable, the loop filter's saturation and
integral, the DC estimate's clear, ``cfg_ack``'s reset, the configuration
write enable and the gain step. None of them was given a test in this
change.

The top failed sign-off on setup and, through it, on the record::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.23422 ns (at least 0), g_slice[0].u_chan_ctrl.time_base[0]$_DFF_PN0_/Q to g_slice[0].u_chan_ctrl.time_base[45]$_DFF_PN0_/D; 2 of 11393 endpoints miss, by 0.3168 ns in all
    FAIL  record       18 of 19 items passed
    SIGNOFF FAIL montijo_orx (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

The path is the 48-bit increment of slice 0's time base, 9.5 ns of logic.
The ECO's func round had estimated +0.004 ns after sizing, on estimated
wires for its new nets, and its late capture had put no cell in front of
``time_base[45]``: a ``dlygate4sd1_1`` took its clock past the latest
clk_core register (2.516 ns against 2.727 ns) and was taken out. The top's
power was 49.08 mW.

e1: the setup round
-------------------

e967d3e adds a setup round to the top's ECO after the shift round. It runs
late capture again on the routed result, where a delay gate that goes is
tried once more as a ``buf_2``, and then sizes with a 0.15 ns margin. A
first try with sizing alone reached -0.119 ns (3 cells). On ``c14b``'s
routed top the round gave::

    eco setup: before setup -0.234 ns, hold 0.048 ns
    eco clock: g_slice[0].u_chan_ctrl.time_base[45]$_DFF_PN0_/D setup -0.044 ns, clock 2.766 ns (latest 2.782), 1 cells in front
    eco setup: after repair (new nets estimated) setup 0.064 ns, hold 0.048 ns
    eco setup: 5 cells added or resized

and the final stage read +0.089 ns on clk_core. The round was run by hand
on a copy of ``c14b``'s build folder, followed by ``flow/lib/final.tcl``
and ``flow/lib/gds.py``, and the stage files were then marked up to date so
that the project's checks read them. In a checkout of e967d3e the
partition's ECO stage ran again through make by that step and gave the same
``eco.odb`` (MD5 9a82cc0c206b906711ee27eb63bec859), so the change of
``flow/lib/eco.tcl`` leaves the partition as it was. A clean build of
e967d3e was not run.

``make flat-timing`` on ``e1`` failed one bar::

    func   slow   setup slack                                  0.089     0.000  pass
    func   slow   hold slack                                  -0.087     0.000  FAIL
    func   fast   hold slack                                   0.025     0.000  pass

The path runs from ``adc2_data[13]`` through the top's input buffer into
``u_chan2``'s three hold cells and ``pair_s1[3]``. The top's clock reaches
``u_chan2``'s pin through a ``dlygate4sd3_1`` (0.609 ns at the slow corner)
that the ECO's partition clock step kept ("-0.072 ns wanted, +0.000 ns
moved"), so at the slow corner the clock comes later at the partition than
the hold cells inside it allow for. The top's sign-off times this hold on the
partition's Liberty view and finds it met. It stands in ``signoff/pending``
as ``flat-hold-sample-port``, and no fix was tried.

The top's sign-off run on ``e1`` (in a checkout of 440b6d2) had passed 23
checks, setup +0.089 ns and hold +0.048 ns among them, DRC and LVS clean,
and failed none when the session ended. Its mutants, gate-level simulation,
RTL lint, power, IR, levels, goals and record checks had not finished, and
``make ir-levels``, which reads that run, was not run on ``e1``.

The setup round's late-capture step tries the ``buf_2`` with a second copy
of the insert, check and remove lines rather than a shared procedure, so
that the func round's path stayed as in ``c14b``. The release-bar mutant
miss stands in ``signoff/pending`` as ``mutant-release-partition``.
