Reset timing
============

Recovery and removal of every reset tree, from the flat timing of the whole
block (``make flat-timing``) on the final netlists and SPEF of run
``signoff-top-3``: the partition of commit a28c37e placed four times and the
top of commit 14dfe99. Each tree starts at the register that releases it: the
synchronizers of the global reset and of each channel reset, and the restart
hold (``u_reset.release_n``) that releases a channel's 2,573 reset pins. No
tree carries an exception. Slack is in ns against one 8.333 ns cycle of its
clock (10 ns on clk_core, 40 ns on clk_scan in shift).

These tables are the summary lines of the reports, copied unchanged; the
full reports, with the worst path of each tree, are written to
``build/checks/reset_timing_MODE_CORNER.txt``.

func, slow corner
-----------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39     5.431     0.795
    g_slice[0].u_slice_reset_sync.sync_n             29     5.436     1.003
    g_slice[1].u_adc_reset_sync.sync_n               39     5.610     0.680
    g_slice[1].u_slice_reset_sync.sync_n             29     5.536     1.214
    g_slice[2].u_adc_reset_sync.sync_n               39     5.006     1.305
    g_slice[2].u_slice_reset_sync.sync_n             29     5.365     1.225
    g_slice[3].u_adc_reset_sync.sync_n               39     4.919     1.231
    g_slice[3].u_slice_reset_sync.sync_n             29     5.725     0.817
    u_chan0/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan0/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_chan1/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan1/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_chan2/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan2/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_chan3/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan3/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_core_reset_sync.sync_n                       2179     3.678     1.508
    u_chan0/u_reset.release_n                      2573     2.950     1.097
    u_chan1/u_reset.release_n                      2573     2.950     1.097
    u_chan2/u_reset.release_n                      2573     2.950     1.097
    u_chan3/u_reset.release_n                      2573     2.950     1.097

func, fast corner
-----------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39     6.996     0.296
    g_slice[0].u_slice_reset_sync.sync_n             29     6.995     0.379
    g_slice[1].u_adc_reset_sync.sync_n               39     7.069     0.243
    g_slice[1].u_slice_reset_sync.sync_n             29     7.046     0.466
    g_slice[2].u_adc_reset_sync.sync_n               39     6.820     0.494
    g_slice[2].u_slice_reset_sync.sync_n             29     6.963     0.473
    g_slice[3].u_adc_reset_sync.sync_n               39     6.784     0.472
    g_slice[3].u_slice_reset_sync.sync_n             29     7.115     0.303
    u_chan0/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan0/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_chan1/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan1/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_chan2/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan2/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_chan3/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan3/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_core_reset_sync.sync_n                       2179     7.206     0.577
    u_chan0/u_reset.release_n                      2573     5.956     0.419
    u_chan1/u_reset.release_n                      2573     5.956     0.419
    u_chan2/u_reset.release_n                      2573     5.956     0.419
    u_chan3/u_reset.release_n                      2573     5.956     0.419

shift, slow corner
------------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39    16.883     3.649
    g_slice[0].u_slice_reset_sync.sync_n             29    16.996     3.778
    g_slice[1].u_adc_reset_sync.sync_n               39    17.557     3.134
    g_slice[1].u_slice_reset_sync.sync_n             29    17.968     3.182
    g_slice[2].u_adc_reset_sync.sync_n               39    16.329     4.312
    g_slice[2].u_slice_reset_sync.sync_n             29    16.624     4.231
    g_slice[3].u_adc_reset_sync.sync_n               39    15.949     4.473
    g_slice[3].u_slice_reset_sync.sync_n             29    16.558     4.239
    u_chan0/u_reset.u_sync_channel.sync_n             6    17.027     4.459
    u_chan0/u_reset.u_sync_global.sync_n            252    15.288     4.490
    u_chan1/u_reset.u_sync_channel.sync_n             6    17.664     4.052
    u_chan1/u_reset.u_sync_global.sync_n            252    15.757     4.082
    u_chan2/u_reset.u_sync_channel.sync_n             6    17.648     2.910
    u_chan2/u_reset.u_sync_global.sync_n            252    17.023     2.940
    u_chan3/u_reset.u_sync_channel.sync_n             6    17.112     2.195
    u_chan3/u_reset.u_sync_global.sync_n            252    17.820     2.225
    u_core_reset_sync.sync_n                       2179    14.884     3.120
    u_chan0/u_reset.release_n                      2573    13.366     4.570
    u_chan1/u_reset.release_n                      2573    14.003     4.162
    u_chan2/u_reset.release_n                      2573    13.987     3.020
    u_chan3/u_reset.release_n                      2573    13.451     2.305

shift, fast corner
------------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39    20.774     1.524
    g_slice[0].u_slice_reset_sync.sync_n             29    20.819     1.575
    g_slice[1].u_adc_reset_sync.sync_n               39    21.047     1.319
    g_slice[1].u_slice_reset_sync.sync_n             29    21.214     1.350
    g_slice[2].u_adc_reset_sync.sync_n               39    20.536     1.800
    g_slice[2].u_slice_reset_sync.sync_n             29    20.654     1.770
    g_slice[3].u_adc_reset_sync.sync_n               39    20.390     1.857
    g_slice[3].u_slice_reset_sync.sync_n             29    20.635     1.767
    u_chan0/u_reset.u_sync_channel.sync_n             6    20.957     1.736
    u_chan0/u_reset.u_sync_global.sync_n            252    20.200     1.734
    u_chan1/u_reset.u_sync_channel.sync_n             6    21.217     1.558
    u_chan1/u_reset.u_sync_global.sync_n            252    20.405     1.556
    u_chan2/u_reset.u_sync_channel.sync_n             6    21.214     1.077
    u_chan2/u_reset.u_sync_global.sync_n            252    20.937     1.075
    u_chan3/u_reset.u_sync_channel.sync_n             6    20.992     0.771
    u_chan3/u_reset.u_sync_global.sync_n            252    21.278     0.769
    u_core_reset_sync.sync_n                       2179    19.947     1.294
    u_chan0/u_reset.release_n                      2573    19.439     1.784
    u_chan1/u_reset.release_n                      2573    19.698     1.606
    u_chan2/u_reset.release_n                      2573    19.695     1.125
    u_chan3/u_reset.release_n                      2573    19.474     0.819

The channel release
-------------------

The restart hold's tree is the widest. At the slow corner in func its
recovery path runs from the release register, clocked at 2.425 ns, through
its buffer tree to ``u_loop_filter.step_coarse[14]`` at 7.041 ns, 2.950 ns
inside the cycle. At the fast corner its removal path reaches
``u_integ.g_adder[1].old[30]`` at 1.352 ns against a required 0.933 ns,
0.419 ns of margin.
