Sign-off on the kit's own Liberty
=================================

Sign-off timed the standard cells with the flow platform's copies of the
kit's Liberty (sg13g2_stdcell revision 0.1.3 of June 2025), while the flow's
repairs, the partition's final report and the flat timing read the kit's
``libs.ref`` views (revision 0.1.4 of November 2025), whose pin capacitance
ranges give longer delays. The two readings of one database differed by up
to 0.37 ns, and the gap stood in ``signoff/pending`` as a fault of the
command.

The command's configuration takes a Liberty file in place of the kit's for
each corner (``[[corner]]`` with ``lib``). We ran the timing group alone on
the partition of ``p13b-eco`` (commit d0b0016, unchanged database, SPEF and
constraints) with the three ``libs.ref`` files named there::

    signoff run signoff/lib_trial.toml --only timing --out build/signoff/libtrial

    PASS  clocks       10 of 10 items passed, 82 s
    figures: period_ns=8.333 setup_slack_ns=-0.36353 hold_slack_ns=0.020441 timed_endpoints=17323
    SIGNOFF FAIL lib_trial (not signed off): 7 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Reading of ``p13b-eco``
     - Setup (ns)
     - Hold (ns)
   * - sign-off, platform copies
     - +0.009
     - not recorded
   * - sign-off, kit's ``libs.ref``
     - -0.364
     - +0.020
   * - flow's final report, kit's ``libs.ref``
     - -0.364
     - +0.020

With the kit's files, sign-off and the flow read the same slack to the
picosecond. Both levels' configurations now name them, so there is one
reading of each level's own timing, and the flat timing stays the reading
across the hierarchy. The RAMs keep the platform's views: their tables are
the kit's, and the files differ only in the unit of one ``max_capacitance``
on ``A_DOUT``. The pending row of the fault is closed.

The trial's configuration was a copy outside the repository. The partition
of ``p13b-eco`` fails on the kit's views, which the next builds mend
(run record *Power recovery on the workload*).
