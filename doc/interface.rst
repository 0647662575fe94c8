Montijo-ORX interface
=====================

Everything that a testbench or software sees at the ports of ``montijo_orx``
and of the channel partition ``orx_channel`` is given here. The processing
behind it is in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_adc0`` .. ``clk_adc3``
     - in
     - 1
     - own
     - west
     - sample clock of channel N, 120 MHz, may stop
   * - ``adcN_data``
     - in
     - 20
     - clk_adcN
     - west
     - two samples, bits 9:0 first
   * - ``adcN_valid``
     - in
     - 1
     - clk_adcN
     - west
     - pair valid
   * - ``chan_idle``
     - out
     - 4
     - clk_core
     - west
     - channel N stopped, its ADC may stop its clock
   * - ``clk_core``
     - in
     - 1
     - own
     - east
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - global reset, low active
   * - ``clk_scan``
     - in
     - 1
     - own
     - east
     - scan clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - every register on ``clk_scan``, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - east
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - clk_scan
     - east
     - chains 0 to 15: partition N chain k is ``4N + k``; 16 to 19: top
       clk_adcN slices; 20: clk_core
   * - ``s_axis_cmd_tdata``
     - in
     - 32
     - clk_core
     - east
     - command words
   * - ``s_axis_cmd_tvalid``, ``s_axis_cmd_tready``, ``s_axis_cmd_tlast``
     - in, out, in
     - 1
     - clk_core
     - east
     - AXI4-Stream handshake, ``tlast`` on the last word of a packet
   * - ``m_axis_meas_tdata``
     - out
     - 32
     - clk_core
     - east
     - record beats
   * - ``m_axis_meas_tvalid``, ``m_axis_meas_tready``, ``m_axis_meas_tlast``
     - out, in, out
     - 1
     - clk_core
     - east
     - AXI4-Stream handshake, ``tlast`` on the second beat of a record

A beat moves when ``tvalid`` and ``tready`` are both high at a rising edge of
clk_core. ``m_axis_meas_tdata``, ``tlast`` and ``tvalid`` hold while
``tready`` is low. ``s_axis_cmd_tready`` is low in reset and while the parser
waits for a channel access or a free record register.

Partition ports
---------------

``orx_channel`` has one clock, ``clk_adc``. All its ports except the resets,
``test_mode`` and the scan ports are synchronous to ``clk_adc``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_adc``
     - in
     - 1
     - sample clock (or ``clk_scan`` in test mode)
   * - ``smp_data``, ``smp_valid``
     - in
     - 20, 1
     - sample pair and valid
   * - ``rst_n``
     - in
     - 1
     - global reset, asynchronous
   * - ``chan_rst_n``
     - in
     - 1
     - channel reset, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``cfg_en``
     - in
     - 1
     - one-cycle access request
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - write flag, register address, write data, held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle completion, read data valid with it
   * - ``dump_valid``, ``dump_ready``
     - out, in
     - 1, 1
     - dump word handshake
   * - ``dump_data``, ``dump_last``
     - out
     - 32, 1
     - dump word, last word of a dump or marker
   * - ``start_go``
     - in
     - 1
     - one-cycle start pulse
   * - ``start_stop``
     - in
     - 1
     - one-cycle stop request
   * - ``stat_running``
     - out
     - 1
     - out of reset and past the 16-cycle hold
   * - ``stat_int_toggle``
     - out
     - 1
     - changes at each retained integration end

``cfg_en`` is raised for one cycle, and the next ``cfg_en`` comes only after
``cfg_ack``. The partition takes ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into
registers with ``cfg_en``, so an access completes in 2 to 64 cycles. ``cfg_ack`` is low while
the channel's global reset is asserted. A dump word moves when ``dump_valid``
and ``dump_ready`` are both high.

Command packets
---------------

A packet is a header word and its data words, with ``tlast`` on the last.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:26
     - channel
   * - 25
     - top (1: the top's registers; the channel field is ignored)
   * - 24
     - 0
   * - 23:16
     - register address
   * - 15:0
     - count, 1 to 1024 where used

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Action
   * - 1
     - WRITE
     - 1 + count
     - writes count registers from the address up
   * - 2
     - READ
     - 1
     - reads count registers from the address up, one response each
   * - 3
     - WRITE_FIXED
     - 1 + count
     - writes count words to the one address
   * - 4
     - READ_FIXED
     - 1
     - reads the one address count times
   * - 5
     - START
     - 5
     - ``Ts[31:0]``, ``Ts[47:32]`` (bits 15:0), ``phi_s`` (bits 30:0), ``R``
   * - 6
     - STOP
     - 1
     - stops the channel
   * - 7
     - LOAD_TIME
     - 3
     - time base low word, high word (bits 15:0)

Each data word of a write is written as it arrives. A packet whose ``tlast``
comes early or late gets error 2: words before the early ``tlast`` are written,
and words past the expected end are dropped up to ``tlast``. A count of 0 or
above 1024 also gets error 2, and a packet gets at most one error record. START and STOP ignore the address and count fields and take the
top flag as 0. LOAD_TIME sets the time base in the cycle after its last word;
the time base then counts up by one every core cycle.

Error codes: 1 unknown opcode, 2 packet length, 3 channel not accessible
(STOPPING, STOPPED, RESTART_WAIT, RESTARTING), 4 START time out of range, 5
command not allowed in the channel's state.

Channel registers
-----------------

Word addresses on ``cfg_addr``. Fields not listed read 0 and ignore writes. An
unlisted address reads 0. All rw registers are reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - 0 ``loop_en``, 1 ``agc_en``, 2 ``search``
   * - 0x01
     - NCO_INC
     - rw
     - 0
     - 31:0 nominal increment, 2^-32 chip per pair
   * - 0x02
     - MU_RECIP
     - rw
     - 0
     - 15:0
   * - 0x03
     - LOOP_GAIN
     - rw
     - 0
     - 4:0 ``kp``, 12:8 ``ki``
   * - 0x04
     - INT_LEN
     - rw
     - 255
     - 15:0 chips per integration less 1, at least 255 in effect
   * - 0x05
     - AGC_GAIN
     - rw
     - 64
     - 9:0
   * - 0x06
     - AGC_LEVEL
     - rw
     - 0x0200_0000
     - 9:0 ``low``, 25:16 ``high``
   * - 0x07
     - VALID_THR
     - rw
     - 0
     - 23:0
   * - 0x08
     - CODE_AID
     - rw
     - 0
     - 14:0 replica index at the start
   * - 0x09
     - DWELL
     - rw
     - 0
     - 7:0 integrations per dwell less 1
   * - 0x0A
     - CODE_ADDR
     - rw
     - 0
     - 8:0 code RAM word for CODE_DATA
   * - 0x0B
     - CODE_DATA
     - rw
     - 
     - code RAM word at CODE_ADDR; CODE_ADDR then adds 1
   * - 0x0C
     - BIN_ADDR
     - rw
     - 0
     - 9:0 bin for BIN_DATA
   * - 0x0D
     - BIN_DATA
     - ro
     - 
     - bin at BIN_ADDR; BIN_ADDR then adds 1
   * - 0x10
     - STATUS
     - ro
     - 
     - 0 running, 1 started, 15:8 overruns (saturating), 31:16 integrations
       since the start
   * - 0x11
     - SEARCH_BIN
     - ro
     - 0
     - 9:0 bin of the last dwell peak
   * - 0x12
     - SEARCH_VALUE
     - ro
     - 0
     - 31:0 value of the last dwell peak
   * - 0x13
     - SIZE
     - ro
     - 
     - 7:0 ``N_CORR``

STATUS, SEARCH_BIN and SEARCH_VALUE are reset by the channel reset. A
CODE_DATA access while the code generator reads waits for a free RAM cycle,
and so does a BIN_DATA read while the search bins are updated.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - ro
     - 0x4F52_5801
     - block identifier
   * - 0x01
     - MIN_IDLE
     - rw
     - 1000
     - 23:0 minimum time that ``chan_idle`` stays high, core cycles
   * - 0x02
     - TIME_LO
     - ro
     - 
     - time base 31:0; a read latches TIME_HI
   * - 0x03
     - TIME_HI
     - ro
     - 
     - 15:0 time base 47:32 as latched
   * - 0x04
     - CHAN_STATE
     - ro
     - 
     - channel N state code in bits ``3N+2:3N``

Dump words
----------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:28
     - type: 1 integration dump, 2 stop marker (one word)
   * - 0
     - 27, 26, 25, 24, 23
     - valid, overrun, search, dwell end, first after start
   * - 0
     - 22:16
     - peak index ``p``
   * - 1
     - 31:0
     - sample tag
   * - 2
     - 14:0, 20:16
     - code phase ``phi``, fraction ``f`` of the tagged interpolant
   * - 3
     - 9:0
     - dwell peak bin (dwell end only, else 0)
   * - 4
     - 31:0
     - dwell peak value (dwell end only, else 0)
   * - 5 + j
     - 31:0
     - ``C[j]`` sign-extended, j = 0 to ``N_CORR - 1``

Fields not listed are 0. The overrun flag is set on the first dump sent after
one or more discarded integrations.

Records
-------

Each record is 64 bits and goes out as two beats, bits 63:32 first. Bits 63:60
hold the type and 59:58 the channel (for responses and errors, the header's
channel field, also for top registers).

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Fields
   * - 1
     - measurement
     - 57 valid, 56 overrun, 55 search, 54 dwell end, 53 first, 52:48 ``f``,
       46:32 ``phi``, 31:0 sample tag
   * - 2
     - time
     - 53:48 ``p``, 47:0 time tag
   * - 3
     - correlation
     - 53:48 ``j`` (even), 47:24 ``C[j+1]``, 23:0 ``C[j]``
   * - 4
     - search
     - 41:32 dwell peak bin, 31:0 dwell peak value
   * - 5
     - response
     - 57 top, 55:48 address, 31:0 data
   * - 6
     - error
     - 51:48 error code, 31:0 the packet's header word
   * - 7
     - event
     - 51:48 event (1 stopped, 2 started), 47:0 time base

A dump becomes, in this order, one measurement record, one time record,
``N_CORR / 2`` correlation records in rising ``j`` and, at a dwell end, one
search record. Other bits are 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Formatter write and streamer read of the measurement buffer in one cycle
     - The write goes first. The streamer reads only records written in earlier
       cycles, so a record never leaves before it is complete.
   * - Records of two sources (channels, responses)
     - Order is free between sources. Each source's records keep their order.
   * - Register write and STOP to one channel
     - Packets are taken in order. A write ahead of the STOP completes before
       the stop request is sent. A write behind it gets error 3.
   * - STOP and START to one channel
     - In order. A START behind a STOP waits for the minimum idle time. A STOP
       during RESTART_WAIT or RESTARTING cancels the restart.
   * - START sequence and a parser access to the same channel
     - One handshake at a time. The one that finds it idle first goes first; the
       other waits. Both complete, since the channel is running in both states.
   * - Code generator read and CODE_DATA access
     - The code generator goes first; the access waits for a free cycle.
   * - Search-bin update and BIN_DATA read
     - The update goes first.
   * - Command and ``rst_n``
     - A packet in flight when ``rst_n`` asserts is lost, and nothing of it is
       written after the reset. ``s_axis_cmd_tready`` rises no earlier than the
       second core clock edge after ``rst_n`` rises, and a packet that starts in
       that cycle is taken.
   * - Channel stop and the channel's own dump
     - The dump in progress completes, then the stop marker follows. No later
       integration is dumped.
