Reset timing
============

Recovery and removal of every reset tree, from the flat timing of the whole
block (``make flat-timing``) on the final netlists and SPEF of run
``signoff-top-4``: the partition of commit a28c37e placed four times and the
top of commit a0a58fd. Each tree starts at the register that releases it: the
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
    g_slice[0].u_adc_reset_sync.sync_n               39     5.750     1.105
    g_slice[0].u_slice_reset_sync.sync_n             29     5.588     1.220
    g_slice[1].u_adc_reset_sync.sync_n               39     5.340     1.426
    g_slice[1].u_slice_reset_sync.sync_n             29     5.959     1.153
    g_slice[2].u_adc_reset_sync.sync_n               39     5.088     1.155
    g_slice[2].u_slice_reset_sync.sync_n             29     5.484     0.778
    g_slice[3].u_adc_reset_sync.sync_n               39     5.499     0.982
    g_slice[3].u_slice_reset_sync.sync_n             29     5.763     0.878
    u_chan0/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan0/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_chan1/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan1/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_chan2/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan2/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_chan3/u_reset.u_sync_channel.sync_n             6     6.608     1.125
    u_chan3/u_reset.u_sync_global.sync_n            252     4.167     1.164
    u_core_reset_sync.sync_n                       2202     3.479     0.463
    u_chan0/u_reset.release_n                      2573     2.950     1.097
    u_chan1/u_reset.release_n                      2573     2.950     1.097
    u_chan2/u_reset.release_n                      2573     2.950     1.097
    u_chan3/u_reset.release_n                      2573     2.950     1.097

func, fast corner
-----------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39     7.118     0.416
    g_slice[0].u_slice_reset_sync.sync_n             29     7.055     0.465
    g_slice[1].u_adc_reset_sync.sync_n               39     6.969     0.546
    g_slice[1].u_slice_reset_sync.sync_n             29     7.222     0.425
    g_slice[2].u_adc_reset_sync.sync_n               39     6.858     0.440
    g_slice[2].u_slice_reset_sync.sync_n             29     7.028     0.288
    g_slice[3].u_adc_reset_sync.sync_n               39     7.015     0.370
    g_slice[3].u_slice_reset_sync.sync_n             29     7.130     0.329
    u_chan0/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan0/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_chan1/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan1/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_chan2/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan2/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_chan3/u_reset.u_sync_channel.sync_n             6     7.481     0.430
    u_chan3/u_reset.u_sync_global.sync_n            252     6.453     0.424
    u_core_reset_sync.sync_n                       2202     7.131     0.116
    u_chan0/u_reset.release_n                      2573     5.956     0.419
    u_chan1/u_reset.release_n                      2573     5.956     0.419
    u_chan2/u_reset.release_n                      2573     5.956     0.419
    u_chan3/u_reset.release_n                      2573     5.956     0.419

shift, slow corner
------------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39    18.112     3.253
    g_slice[0].u_slice_reset_sync.sync_n             29    17.995     3.314
    g_slice[1].u_adc_reset_sync.sync_n               39    17.618     3.600
    g_slice[1].u_slice_reset_sync.sync_n             29    18.726     2.864
    g_slice[2].u_adc_reset_sync.sync_n               39    16.518     4.133
    g_slice[2].u_slice_reset_sync.sync_n             29    16.732     3.863
    g_slice[3].u_adc_reset_sync.sync_n               39    16.791     4.028
    g_slice[3].u_slice_reset_sync.sync_n             29    17.106     3.897
    u_chan0/u_reset.u_sync_channel.sync_n             6    18.132     3.675
    u_chan0/u_reset.u_sync_global.sync_n            252    16.261     3.706
    u_chan1/u_reset.u_sync_channel.sync_n             6    18.304     3.181
    u_chan1/u_reset.u_sync_global.sync_n            252    16.825     3.211
    u_chan2/u_reset.u_sync_channel.sync_n             6    17.902     2.211
    u_chan2/u_reset.u_sync_global.sync_n            252    17.893     2.242
    u_chan3/u_reset.u_sync_channel.sync_n             6    16.555     1.522
    u_chan3/u_reset.u_sync_global.sync_n            252    18.658     1.552
    u_core_reset_sync.sync_n                       2202    14.864     2.158
    u_chan0/u_reset.release_n                      2573    14.471     3.785
    u_chan1/u_reset.release_n                      2573    14.644     3.291
    u_chan2/u_reset.release_n                      2573    14.241     2.321
    u_chan3/u_reset.release_n                      2573    12.894     1.632

shift, fast corner
------------------

::

    tree                                           pins  recovery   removal
    g_slice[0].u_adc_reset_sync.sync_n               39    21.320     1.319
    g_slice[0].u_slice_reset_sync.sync_n             29    21.273     1.345
    g_slice[1].u_adc_reset_sync.sync_n               39    21.123     1.471
    g_slice[1].u_slice_reset_sync.sync_n             29    21.562     1.172
    g_slice[2].u_adc_reset_sync.sync_n               39    20.655     1.702
    g_slice[2].u_slice_reset_sync.sync_n             29    20.743     1.596
    g_slice[3].u_adc_reset_sync.sync_n               39    20.770     1.638
    g_slice[3].u_slice_reset_sync.sync_n             29    20.903     1.586
    u_chan0/u_reset.u_sync_channel.sync_n             6    21.373     1.466
    u_chan0/u_reset.u_sync_global.sync_n            252    20.569     1.464
    u_chan1/u_reset.u_sync_channel.sync_n             6    21.456     1.252
    u_chan1/u_reset.u_sync_global.sync_n            252    20.815     1.249
    u_chan2/u_reset.u_sync_channel.sync_n             6    21.278     0.850
    u_chan2/u_reset.u_sync_global.sync_n            252    21.257     0.847
    u_chan3/u_reset.u_sync_channel.sync_n             6    20.734     0.559
    u_chan3/u_reset.u_sync_global.sync_n            252    21.581     0.556
    u_core_reset_sync.sync_n                       2202    19.977     0.847
    u_chan0/u_reset.release_n                      2573    19.855     1.514
    u_chan1/u_reset.release_n                      2573    19.937     1.299
    u_chan2/u_reset.release_n                      2573    19.760     0.898
    u_chan3/u_reset.release_n                      2573    19.215     0.606

The channel release
-------------------

The restart hold's tree is the widest. At the slow corner in func its
recovery path runs from the release register, clocked at 2.425 ns, through
its buffer tree to ``u_loop_filter.step_coarse[14]`` at 7.041 ns, 2.950 ns
inside the cycle. At the fast corner its removal path reaches
``u_integ.g_adder[1].old[30]`` at 1.352 ns against a required 0.933 ns,
0.419 ns of margin.
