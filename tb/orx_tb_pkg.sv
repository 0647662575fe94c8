package orx_tb_pkg;

  // OPCODES
  localparam bit [3:0] OP_WRITE       = 4'd1;
  localparam bit [3:0] OP_READ        = 4'd2;
  localparam bit [3:0] OP_WRITE_FIXED = 4'd3;
  localparam bit [3:0] OP_READ_FIXED  = 4'd4;
  localparam bit [3:0] OP_START       = 4'd5;
  localparam bit [3:0] OP_STOP        = 4'd6;
  localparam bit [3:0] OP_LOAD_TIME   = 4'd7;

  // RECORD TYPES
  localparam bit [3:0] REC_MEAS     = 4'd1;
  localparam bit [3:0] REC_TIME     = 4'd2;
  localparam bit [3:0] REC_CORR     = 4'd3;
  localparam bit [3:0] REC_SEARCH   = 4'd4;
  localparam bit [3:0] REC_RESPONSE = 4'd5;
  localparam bit [3:0] REC_ERROR    = 4'd6;
  localparam bit [3:0] REC_EVENT    = 4'd7;

  localparam bit [3:0] EVENT_STOPPED = 4'd1;
  localparam bit [3:0] EVENT_STARTED = 4'd2;

  // CHANNEL REGISTERS
  localparam bit [7:0] CTRL         = 8'h00;
  localparam bit [7:0] NCO_INC      = 8'h01;
  localparam bit [7:0] MU_RECIP     = 8'h02;
  localparam bit [7:0] LOOP_GAIN    = 8'h03;
  localparam bit [7:0] INT_LEN      = 8'h04;
  localparam bit [7:0] AGC_GAIN     = 8'h05;
  localparam bit [7:0] AGC_LEVEL    = 8'h06;
  localparam bit [7:0] VALID_THR    = 8'h07;
  localparam bit [7:0] CODE_AID     = 8'h08;
  localparam bit [7:0] DWELL        = 8'h09;
  localparam bit [7:0] CODE_ADDR    = 8'h0A;
  localparam bit [7:0] CODE_DATA    = 8'h0B;
  localparam bit [7:0] BIN_ADDR     = 8'h0C;
  localparam bit [7:0] BIN_DATA     = 8'h0D;
  localparam bit [7:0] STATUS       = 8'h10;
  localparam bit [7:0] SEARCH_BIN   = 8'h11;
  localparam bit [7:0] SEARCH_VALUE = 8'h12;
  localparam bit [7:0] SIZE         = 8'h13;

  // TOP REGISTERS
  localparam bit [7:0]  TOP_ID         = 8'h00;
  localparam bit [7:0]  TOP_MIN_IDLE   = 8'h01;
  localparam bit [7:0]  TOP_TIME_LO    = 8'h02;
  localparam bit [7:0]  TOP_TIME_HI    = 8'h03;
  localparam bit [7:0]  TOP_CHAN_STATE = 8'h04;
  localparam bit [31:0] ID_VALUE       = 32'h4F52_5801;

  // CHANNEL STATES
  localparam int ST_RUN          = 0;
  localparam int ST_STARTING     = 1;
  localparam int ST_STARTED      = 2;
  localparam int ST_STOPPING     = 3;
  localparam int ST_STOPPED      = 4;
  localparam int ST_RESTART_WAIT = 5;
  localparam int ST_RESTARTING   = 6;

  // SIGNAL SETTINGS
  localparam real CHIP_RATE_MHZ = 50.0;
  localparam int  CODE_CHIPS    = 16384;

  function automatic bit [31:0] header(bit [3:0] opcode, int chan, bit top, bit [7:0] address, int count);
    return {opcode, 2'(chan), top, 1'b0, address, 16'(count)};
  endfunction

  // Signed distance of two half-chip indices modulo the code length.
  function automatic int phase_distance(int measured, int expected);
    int difference;
    difference = (measured - expected) % 32768;
    if (difference < 0)
      difference += 32768;
    if (difference >= 16384)
      difference -= 32768;
    return difference;
  endfunction

  // One command's outcome: its responses, or an error code
  class orx_expect;
    bit [31:0] header;
    int        count;            // responses expected on success
    int        error_code;       // error expected instead, 0 for none
    bit        error3_allowed;   // error 3 accepted in place of the responses
    bit        done;
    int        got_error;
    bit [63:0] records [$];

    function new(bit [31:0] header, int count, int error_code, bit error3_allowed = 0);
      this.header = header;
      this.count = count;
      this.error_code = error_code;
      this.error3_allowed = error3_allowed;
      done = 0;
      got_error = 0;
    endfunction
  endclass

  // Received light of one channel as the ADC sees it. Time is in ns.
  class orx_signal;
    bit [31:0] code [0:511];
    real       chips_per_ns;
    real       origin;           // chip position at time zero
    real       shift;            // ns the partner signal is delayed by
    real       amplitude;
    real       offset;
    real       lowpass;          // filter state, LSB
    real       alpha;
    int        noise;            // peak noise, LSB
    bit [31:0] noise_state;

    function new(int chan, real ppm, int seed);
      bit [30:0] state;
      state = 31'h1234_5678 ^ 31'(seed * 7919 + chan * 104729 + 1);
      if (state == 0)
        state = 1;
      foreach (code[word])
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          code[word][bit_index] = state[30];
          state = {state[29:0], state[30] ^ state[27]};
        end
      chips_per_ns = CHIP_RATE_MHZ * 1.0e-3 * (1.0 + ppm * 1.0e-6);
      origin = 40.0 + 37.0 * chan + (seed % 97) * 0.37;
      shift = 0.0;
      amplitude = 260.0 + 25.0 * chan;
      offset = 470.0 + 9.0 * chan;
      lowpass = 0.0;
      alpha = 0.6;
      noise = 12;
      noise_state = 32'hACE1_0000 ^ 32'(seed * 31 + chan + 1);
    endfunction

    function real position(real time_ns);
      return origin + chips_per_ns * (time_ns - shift);
    endfunction

    // Half-chip index of the code at a sample instant, as the replica index
    // names it. The replica is aligned to chip centres, and the low-pass delays
    // the received edges by about one sample.
    function real half_chip(real time_ns);
      return 2.0 * position(time_ns - 4.0) - 0.5;
    endfunction

    function bit chip(real time_ns);
      int index;
      index = int'($floor(position(time_ns))) % CODE_CHIPS;
      if (index < 0)
        index += CODE_CHIPS;
      return code[index / 32][index % 32];
    endfunction

    function bit [9:0] sample(real time_ns);
      real level;
      int  value;
      level = chip(time_ns) ? amplitude : -amplitude;
      lowpass = lowpass + alpha * (level - lowpass);
      noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
      value = int'(offset + lowpass) + int'(noise_state[15:0] % (2 * noise + 1)) - noise;
      if (value < 0)
        value = 0;
      if (value > 1023)
        value = 1023;
      return 10'(value);
    endfunction

    // Half-chips per core cycle in units of 2^-24, as START carries it.
    function bit [31:0] rate_word(real core_period_ns);
      return 32'(longint'(2.0 * chips_per_ns * core_period_ns * 16777216.0 + 0.5));
    endfunction
  endclass

endpackage
