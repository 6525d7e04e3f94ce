// Constants, flit formats and shared state of the trc_top testbench.
`timescale 1ns/1ps

package trc_tb_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int SOURCES = 16;            // default SOURCES of trc_port
  localparam int SOURCE_CODES = 64;       // values of the 6-bit source field
  localparam int SLOTS = 256;
  localparam int MAX_FLITS = 8;

  // EGRESS FORMATS
  localparam logic [3:0] KIND_MESSAGE = 4'd1;
  localparam logic [3:0] KIND_COUNT = 4'd2;
  localparam logic [127:0] FILLER = 128'h2;

  // SINKS
  localparam int SINK_MEMORY = 0;
  localparam int SINK_TRACE = 1;

  // STIMULUS FILE RECORDS
  localparam logic [7:0] RECORD_END = 8'h00;
  localparam logic [7:0] RECORD_FLIT = 8'h01;
  localparam logic [7:0] RECORD_MESSAGE = 8'h10;
  localparam logic [7:0] RECORD_PAYLOAD = 8'h11;
  localparam logic [7:0] RECORD_CRC = 8'h12;
  localparam logic [7:0] RECORD_COUNTS = 8'h20;
  localparam logic [7:0] RECORD_TOTALS = 8'h30;

  // LINK HEADER
  function automatic logic [15:0] make_header(int source, int message_class, bit start, bit stop,
                                               int sequence_number);
    logic [15:0] header;
    header[5:0] = source[5:0];
    header[7:6] = message_class[1:0];
    header[8] = start;
    header[9] = stop;
    header[15:10] = sequence_number[5:0];
    return header;
  endfunction

  // Payload flits carry their origin so that a flit seen at a sink can be traced back. The top
  // byte is never zero, so a payload flit can always be told from a header flit.
  function automatic logic [127:0] make_payload(int port, int source, int id, int index,
                                                logic [63:0] noise);
    logic [127:0] payload;
    payload[127:120] = 8'hA5;
    payload[119:118] = port[1:0];
    payload[117:112] = source[5:0];
    payload[111:80] = id;
    payload[79:72] = index[7:0];
    payload[71:64] = 8'h5A;
    payload[63:0] = noise;
    return payload;
  endfunction

  function automatic int payload_id(logic [127:0] payload);
    return int'(payload[111:80]);
  endfunction

  function automatic bit header_shaped(logic [127:0] flit);
    return flit[127:39] == '0;
  endfunction

  // EGRESS HEADERS
  function automatic logic [127:0] message_header(int port, int source, int message_class,
                                                  int flits, int sequence_number);
    logic [127:0] flit = '0;
    flit[3:0] = KIND_MESSAGE;
    flit[5:4] = port[1:0];
    flit[11:6] = source[5:0];
    flit[13:12] = message_class[1:0];
    flit[16:14] = 3'(flits - 1);
    flit[22:17] = sequence_number[5:0];
    return flit;
  endfunction

  function automatic logic [127:0] count_header(int port, int source, int overflows, int losses);
    logic [127:0] flit = '0;
    flit[3:0] = KIND_COUNT;
    flit[5:4] = port[1:0];
    flit[11:6] = source[5:0];
    flit[30:23] = overflows[7:0];
    flit[38:31] = losses[7:0];
    return flit;
  endfunction

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    for (int b = 0; b < 8; b++) begin
      crc = crc ^ {24'h0, word[8*b +: 8]};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_flits(logic [127:0] flits[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (flits[i]) begin
      crc = crc32_word(crc, flits[i][63:0]);
      crc = crc32_word(crc, flits[i][127:64]);
    end
    return ~crc;
  endfunction

  // RANDOM NUMBERS
  // A xorshift generator per unit keeps runs repeatable under any simulator seed.
  function automatic logic [31:0] random_next(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(ref logic [31:0] state, input int limit);
    logic [31:0] value = random_next(state);
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  function automatic logic [31:0] random_seed(int seed, int unit);
    logic [31:0] state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (unit * 32'hC2B2AE35);
    if (state == 0)
      state = 32'h1234567;
    return state;
  endfunction

  // EXPECTED MESSAGE
  class ExpectedMessage;
    int port;
    int source;
    int message_class;
    int sequence_number;
    int id;
    int ordinal;                          // place in its (port, source, class) stream
    logic [127:0] payload[$];
    bit optional;                         // may be lost by a reset
    bit matched;
    int sink;
    bit has_trace_crc;
    logic [31:0] trace_crc;
  endclass

  // LINK PARTNER CONTROL
  class LinkControl;
    // random traffic
    int mode;                             // 0 off, 1 running, 2 finishing open messages
    int gap_percent;
    int length_min;
    int length_max;
    int source_first;
    int source_count;
    int class_fixed;                      // -1 picks a class at random
    int interleave_percent;
    bit round_robin;
    int error_permille;
    int stop_latency_max;
    bit stop_late;                        // always stop stop_latency_max cycles after hold
    bit hold_probe;
    // directed flits
    logic [15:0] queue_header[$];
    logic [127:0] queue_payload[$];
    // state seen by the tests
    longint cycle;
    longint flits_sent;
    longint credits_received;
    longint last_send_cycle;
    int credits;
    bit restarted;
    int restarts;
    bit hold;
    bit busy;                             // open messages or queued flits
    int hold_end_flits;
    int hold_probes;
    // credit bound check
    bit credit_watch;                     // every credit answers the oldest flit sent
    int credit_limit;                     // cycles from the flit at the pins to its credit
    longint watch_sent[$];
    int credit_delay_max;
    int credits_watched;

    function new();
      mode = 0;
      gap_percent = 0;
      length_min = 1;
      length_max = 8;
      source_first = 0;
      source_count = SOURCES;
      class_fixed = -1;
      interleave_percent = 20;
      round_robin = 0;
      error_permille = 0;
      stop_latency_max = 3;
      stop_late = 0;
      hold_probe = 0;
      cycle = 0;
      flits_sent = 0;
      credits_received = 0;
      last_send_cycle = -100;
      credits = 0;
      restarted = 0;
      restarts = 0;
      hold = 1;
      busy = 0;
      hold_end_flits = 0;
      hold_probes = 0;
      credit_watch = 0;
      credit_limit = 0;
      credit_delay_max = 0;
      credits_watched = 0;
    endfunction
  endclass

  LinkControl links[PORTS];

endpackage
