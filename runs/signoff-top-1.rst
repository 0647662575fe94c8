First sign-off checks of the top
================================

The second routing of the top (``route-top``, scripts of commit 7b0c392,
partition views from its clock tree stage) was taken through the final stage
(fill, DEF, netlist, extraction) and the GDS merge with the partition's GDS of
that time, and ``signoff run`` was given the layout and timing checks of the
top: placement, macros, grid, routing, antenna, parasitics, corners, slack,
clocks, electrical, structure, crossings and lvs (``--only``, 4 cores; drc,
the bench, power, ir and levels were not run). It is no sign-off run; it was
run to find every class of fault before the first full run of the top.

::

    PASS  placement    3 of 3 items passed
    FAIL  antenna      0 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    FAIL  crossings    10 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   0 of 19 items passed
    FAIL  slack        36 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    FAIL  clocks       13 of 22 items passed
    FAIL  lvs          10 of 12 items passed

Findings, their causes and the changes that followed (commit 2f354e0 and
later):

* **Clock of the slice registers.** ``clone_1_g_slice[0].u_adc_clk_mux.u_mux/X``
  drove 88 clock pins with no buffer (fanout 88 against 8, clock slew
  1,234 ps against 150). With the partition's clock pin and the slice
  registers on one mux output, the tree builder moved the registers to a
  copy of the mux and then built no tree for that copy (``CTS-0041 ... has 1
  sinks. Skipping``). Each partition's clock pin now has a copy of the mux of
  its own, made before the tree (a buffer there is refused, ``CTS-0105``);
  the registers' net is then built (``Clock net ... clk_out_regs for
  registers has 72 sinks``).
* **test_mode.** Its net reached 20 pins over the die from the port with no
  buffer (7.6 ns slew at the mux selects): the func constraints hold it at 0,
  so buffer_ports and the electrical repair skipped it. Placement now frees
  test_mode and scan_en for the buffering and the repair and holds them again
  before timing repair.
* **Clock ports.** ``port_buffers: 4 ports meet logic with no buffer or pad
  between: clk_adc0 ... clk_adc3``. Each now reaches its mux through a buffer.
* **Capacitance** up to 415.7 fF against 300 fF on long nets after routing:
  the electrical repair now runs again at global-route parasitics.
* **Hold in shift**, -1.141 ns (slow) and -0.587 ns (fast), 32 to 39
  endpoints, between clk_core and clk_adcN registers (synchronizer first
  stages): the flow timed the func constraints only, where these crossings
  carry no hold check, while in shift every domain runs on clk_scan. A hold
  repair with the shift constraints now follows the clock tree in a session of
  its own (``flow/lib/hold_mode.tcl``). On the same placement with the new
  clock script it found -2.599 ns and ended at +0.100 ns with 1,389 delay
  cells.
* **Setup** -0.029 ns (one endpoint, the time base to ``calc_in_range``) and
  output hold in shift -0.051 ns on ``m_axis_meas_tdata``: left to the next
  run's repair.
* **Port skew**: 0.86 to 0.97 ns against 0.5 ns at the clk_adcN port
  registers (func), and 1.47 ns against 1.2 ns over the clk_scan port
  registers (shift, 74 of 2,475 over). clk_scan reaches the five clock muxes
  through wire buffers placed by the electrical repair, not through a tree,
  and the dump FIFO words behind their clock gates arrive about 2.5 ns after
  the other slice registers in shift. Not yet changed.
* **Antennas**: 83 nets, up to ratio 585 on Metal4. Detailed routing now
  repairs antennas on the routed database and routes again, twice at most.
* **LVS at the measurement buffer's edge**: 201 faults, ``a wire touches its
  inner Metal1 at (2052.95, 952.70)``. The RAM's lower edge lay on a row
  boundary, where the Metal1 rail of the row below overlaps the RAM's own
  Metal1. The RAM now sits 0.94 um above a boundary, and its upper edge
  0.82 um below one.
* **Crossings**: the dump FIFO entry still named the measurement buffer's
  ``A_DIN`` as a destination, which the registered FIFO output (commit
  553a9f5) no longer reaches; the entry now names the output register only.
* ``inside/orx_channel``: the partition must pass its own full run first;
  this is the levels rule, not a layout fault.

The partition's timing view of that time was written with ideal clocks, so
the top saw none of the partition's 1.8 ns insertion delay. Views are now
written with the partition's clock propagated, from its final, extracted
stage, one corner a session.
