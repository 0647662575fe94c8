Partition antenna view in the top's sign-off
============================================

The partition's LEF gives each signal pin the gate and diffusion areas that
its net reaches inside the partition. It does not give the partition's own
wire from the pin to those cells. LEF can carry that wire on the pin
(``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer) or as
a ratio in the pin's oxide model (``ANTENNAMAXAREACAR``). We tried whether
sign-off's antenna check on the top counts either, before keeping the pending
row that says it cannot see that wire.

What sign-off reads
-------------------

Sign-off's antenna check runs ``check_antennas -report_file antenna.rpt`` on
the database of its layout step. That step reads ``files.odb`` with
``read_db``, so the partition's master is the one stored in the top's routed
database. The macro LEF named in the configuration is read only when the
configuration gives a DEF instead of a database. We tried that path too, with
the top's ``final.def``, and the layout step stopped on the power grid's
generated vias, which the kit's technology LEF cannot rebuild::

    error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The trial therefore used a copy of the top's ``final.odb`` whose
``orx_channel`` master was given the new pin values with the OpenROAD
database API.

Trial
-----

The inputs were the build cache's databases: the partition of ``signoff-7``
and the top built from it with the abstract's antenna areas (e1fac45). Each
pin's wire area per layer was summed from the routed wire of its net in the
partition's ``final.odb`` (segments and via pads, overlaps counted twice).
They are small, because every input goes through a port buffer and a diode
next to the pin (``cfg_we``: 0.12 um2 of Metal1, 1.38 of Metal2, 1.04 of
Metal3, 0.07 each of Via1 and Via2). Three pins were then inflated so that
any check that counts them must fail:

.. list-table::
   :header-rows: 1

   * - Pin
     - Kind
     - Inflated value
     - Ratio it implies
     - Limit with the pin's diffusion
   * - ``start_go``
     - input, gate 0.1092 um2
     - ``ANTENNAPARTIALMETALAREA 100000 LAYER Metal3``
     - about 916,000
     - 40,308
   * - ``cfg_we``
     - input, gate 0.1807 um2
     - ``ANTENNAMAXAREACAR 1000000 LAYER Metal3``
     - 1,000,000
     - 40,308
   * - ``dump_valid``
     - output, into ``_25084_/A`` (gate 0.2418 um2)
     - ``ANTENNAPARTIALMETALAREA 100000 LAYER Metal3``
     - about 414,000
     - 54,480

The values were read back from the database that sign-off's layout step
wrote. The run was ``signoff run`` on a copy of the top's configuration
pointing at the trial database and LEF, with ``--only antenna``::

    PASS  antenna      1 of 1 items passed, 30 s
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

``check_antennas -net net9929 -verbose`` on the same database shows that the
Metal3 ratio at ``u_chan0/start_go`` is the top's wire alone::

    Net: net9929
      Pin:   u_chan0/start_go (orx_channel)
        Layer: Metal3
          Partial area ratio:   23.74
          Cumulative area ratio:   23.74
          Required ratio: 40308.00 (Cumulative area)

``cfg_we`` read 33.40 on Metal3 and ``_25084_/A`` 12.54.

Result
------

Sign-off's antenna check counts neither the partial areas nor the maximum
cumulative ratio of a block's pin. The kit's RAMs show the same: their LEF
gives every input both values, and the check leaves them out (see the
record *RAM input diodes*). The wire areas were therefore not added to the abstract,
and the pending row ``antenna-partition-edge`` stays as a ``tool:`` row that
now states this trial. The diodes on every partition input and beside every
top gate that a partition output drives, and the kit's deck made strict on
the flat GDS at the kit's ratio of 200, stand in for it.

Not run: the trial covered the antenna check alone, on one build of the top.
No full sign-off run was made on the trial database.

Second trial
------------

The same trial database and configuration were run again with sign-off
version 1.6d (``--only antenna``). The inflated pins still passed::

    PASS  antenna      1 of 1 items passed, 26 s
    [INFO ANT-0002] Found 0 net violations.

The row stays as it is.

Third trial
-----------

On the routed top of ``c13b`` (d7c9ba0) the master ``orx_channel`` in a copy
of ``final.odb`` got ``ANTENNAPARTIALMETALAREA 100000`` on Metal3 at
``start_go`` and ``cfg_we`` through the database (``dbMTerm
addPartialMetalAreaEntry``), in place of a LEF edit. Sign-off 1.6d ran
``--only antenna`` on a copy of the top's configuration pointing at it.
Its layout export reads that database alone, with no LEF, so the masters
that its check reads carry the entries::

    PASS  antenna      1 of 1 items passed, 34 s

    Net: net9224
      Pin:   u_chan0/start_go (orx_channel)
        Layer: Metal3
          Partial area ratio:   67.39
          Cumulative area ratio:   67.39
          Required ratio: 40308.00 (Cumulative area)

The ratio is again the top's wire alone. The row stays as it is.

Fourth trial
------------

The same entries (``ANTENNAPARTIALMETALAREA 100000`` on Metal3 at
``start_go`` and ``cfg_we``, written through the database) on a copy of the
routed top of trial ``e1`` (c14b's layout after the setup round), with
sign-off 1.6d ``--only antenna`` on a configuration pointing at it::

    PASS  antenna      1 of 1 items passed, 38 s
    [INFO ANT-0002] Found 0 net violations.

The row stays as it is.

Fifth trial
-----------

The same entries on a copy of ``c16a``'s routed top (``route.odb``, the
time base in three parts), with sign-off 1.6d ``--only antenna``::

    PASS  antenna      1 of 1 items passed, 54 s

The row stays as it is.

Sixth trial
-----------

The same entries (``ANTENNAPARTIALMETALAREA 100000`` on Metal3 at
``start_go`` and ``dump_valid``, and ``ANTENNAMAXAREACAR 1000000`` on
Metal3 at ``cfg_we``, all written through the database) on a copy of
``c17a``'s top after the ECO's func round (``eco_func.odb``), with sign-off
1.6d ``--only antenna``::

    PASS  antenna      1 of 1 items passed, 62 s

The database that sign-off's layout step wrote still carries the entries,
and ``check_antennas -verbose`` on it reads the Metal3 ratio at
``u_chan0/start_go`` from the top's wire alone::

    Layer: Metal3
      Partial area ratio:    6.15
      Cumulative area ratio:    6.15
      Required ratio: 40308.00 (Cumulative area)

The row stays as it is.
