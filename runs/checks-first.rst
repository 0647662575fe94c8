First runs of the four-state and scan shift checks
==================================================

The four-state check (``make xcheck``) simulates each level in Icarus from
reset, once with the reset low from time zero and once after the clocks have
run, and requires every control output to be known from the third clock edge
after release. It failed first because Icarus 13 rejected the top RTL: enum
assignments from a ``?:`` of two labels need a cast there, and two clock-gate
enables written as port expressions inside a generate loop hit an Icarus
fault. With those lines changed (4abe67c), both levels pass both starts.

The scan shift simulation (``make scan-shift``) writes each level's netlist
from its placed database, shifts a pattern through every chain with
``test_mode`` and ``scan_en`` high, and compares each chain's delay with the
flops traced on it. It failed on chain 0 of the partition and chain 16 of the
top, whose outputs showed X wherever the pattern held a 1. The stitcher had moved each ``scan_out`` port onto the chain's last flop but
left the tie-low net that had held the port with the port's name, so every
netlist written from the database printed the output as tied to ground. The
net is renamed now (``scan_out_tie<chain>``). The lengths measured were 681,
681, 681 and 680 flops in the partition, and 598 (four times) and 2,761 in
the top's own chains.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (tests/cases)
     - Result on the bad input
   * - four-state
     - ``orx_ch_reset_unreset.sv``, release flop without reset
     - fails, ``stat_running is x`` at 83 ns
   * - scan shift
     - ``orx_channel_scan_cut.tcl``, chain 2 cut
     - fails, chain 2 broken
   * - scan shift
     - ``orx_channel_scan_swap.tcl``, two links swapped
     - fails, 2,713 of 2,723 flops on a chain

After the fix, on the placed databases of commit eb0aada, every chain passes:
the partition's four (681, 681, 681 and 680 flops), the top's five (600 four
times and 2,761) and the sixteen partition chains through the top, each
traced and shifted at the same length.
