// Expected egress of trc_top from the flits that the link partners send.
`timescale 1ns/1ps

module trc_tb_scoreboard
  import trc_tb_pkg::*;
();

  localparam int RECORDS = 4096;

  // LINK SIDE CONTEXT
  bit             open [PORTS][SOURCE_CODES];
  ExpectedMessage building [PORTS][SOURCE_CODES];
  bit             has_base [PORTS][SOURCE_CODES];
  logic [5:0]     expected_sequence [PORTS][SOURCE_CODES];
  bit             discarding [PORTS][SOURCE_CODES];
  bit             dropping [PORTS];       // from a core reset until the credit restart

  // EXPECTED MESSAGES
  ExpectedMessage expected [longint];
  bit             matched_keys [longint];
  longint         ordinal_keys [longint];
  int             next_ordinal [PORTS][SOURCE_CODES][4];
  int             last_ordinal [2][PORTS][SOURCE_CODES][4];
  int             last_any [PORTS][SOURCE_CODES][4];
  int             outstanding;            // unmatched messages that must arrive
  bit             multi_sink;
  int             sink_selected;
  realtime        sink_settled_at;        // from then on only the selected sink may receive
  realtime        optional_until;
  int             truncations_allowed;

  // COUNT REPORTS
  int overflow_events [PORTS][SOURCE_CODES];
  int loss_events [PORTS][SOURCE_CODES];
  int overflow_reported [PORTS][SOURCE_CODES];
  int loss_reported [PORTS][SOURCE_CODES];
  int overflow_baseline [PORTS][SOURCE_CODES];
  int loss_baseline [PORTS][SOURCE_CODES];
  int overflow_pending [PORTS][SOURCE_CODES];
  int loss_pending [PORTS][SOURCE_CODES];
  int overflow_certain [PORTS][SOURCE_CODES];
  int loss_certain [PORTS][SOURCE_CODES];
  bit      reports_blocked [PORTS];
  realtime reports_blocked_from [PORTS];

  // REPORT TURNS
  bit turn_watch [PORTS];
  int turn_order [PORTS][$];              // sources of the reports seen while watched
  int turn_held [PORTS][SOURCE_CODES];    // watched counts not yet reported
  int turn_passed [PORTS][SOURCE_CODES];  // reports of other sources while it holds a count

  // PORT STATUS COUNTS SINCE THE LAST CORE RESET
  int header_errors [PORTS];
  int port_overflows [PORTS];
  int port_losses [PORTS];

  // DIRECTED CASE RECORD
  bit             case_active;
  ExpectedMessage case_messages [PORTS][$];
  int             case_overflows [PORTS][SOURCE_CODES];
  int             case_losses [PORTS][SOURCE_CODES];
  int             case_header_errors [PORTS];
  logic [191:0]   case_records [RECORDS];

  // STATISTICS
  longint flits_seen;
  longint messages_completed;
  longint messages_matched [2];
  longint reports_matched [2];
  longint truncations;
  longint messages_port [PORTS];

  function automatic void error(string text);
    trc_tb.error($sformatf("scoreboard: %s", text));
  endfunction

  function automatic longint message_key(int port, int id);
    return (longint'(port) << 32) | longint'(unsigned'(id));
  endfunction

  function automatic longint stream_key(int port, int source, int message_class, int ordinal);
    return (longint'(port) << 40) | (longint'(source) << 34) | (longint'(message_class) << 32) |
           longint'(unsigned'(ordinal));
  endfunction

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SOURCE_CODES; s++) begin
        open[p][s] = 0;
        building[p][s] = null;
        has_base[p][s] = 0;
        expected_sequence[p][s] = 0;
        discarding[p][s] = 0;
        overflow_events[p][s] = 0;
        loss_events[p][s] = 0;
        overflow_reported[p][s] = 0;
        loss_reported[p][s] = 0;
        overflow_baseline[p][s] = 0;
        loss_baseline[p][s] = 0;
        overflow_pending[p][s] = 0;
        loss_pending[p][s] = 0;
        overflow_certain[p][s] = 0;
        loss_certain[p][s] = 0;
        case_overflows[p][s] = 0;
        case_losses[p][s] = 0;
        for (int c = 0; c < 4; c++) begin
          next_ordinal[p][s][c] = 0;
          last_ordinal[0][p][s][c] = -1;
          last_ordinal[1][p][s][c] = -1;
          last_any[p][s][c] = -1;
        end
      end
      header_errors[p] = 0;
      port_overflows[p] = 0;
      port_losses[p] = 0;
      case_header_errors[p] = 0;
      reports_blocked[p] = 0;
      reports_blocked_from[p] = 0;
      turn_watch[p] = 0;
      dropping[p] = 0;
      messages_port[p] = 0;
    end
    outstanding = 0;
    multi_sink = 0;
    sink_selected = SINK_TRACE;
    sink_settled_at = 0;
    optional_until = 0;
    truncations_allowed = 0;
    case_active = 0;
    flits_seen = 0;
    messages_completed = 0;
    messages_matched = '{0, 0};
    reports_matched = '{0, 0};
    truncations = 0;
  end

  // MESSAGE RULES
  function automatic void count_event(int port, int source, bit overflow);
    if (turn_watch[port])
      turn_held[port][source]++;
    if (overflow) begin
      overflow_events[port][source]++;
      overflow_certain[port][source]++;
      port_overflows[port] = saturate(port_overflows[port] + 1, 65535);
      if (case_active)
        case_overflows[port][source]++;
    end else begin
      loss_events[port][source]++;
      loss_certain[port][source]++;
      port_losses[port] = saturate(port_losses[port] + 1, 65535);
      if (case_active)
        case_losses[port][source]++;
    end
  endfunction

  function automatic void complete(ExpectedMessage message);
    longint key = message_key(message.port, message.id);
    message.optional = $realtime < optional_until;
    message.ordinal = next_ordinal[message.port][message.source][message.message_class]++;
    if (expected.exists(key) || matched_keys.exists(key))
      error($sformatf("message id %0d of port %0d used twice by the bench", message.id,
                      message.port));
    expected[key] = message;
    ordinal_keys[stream_key(message.port, message.source, message.message_class,
                            message.ordinal)] = key;
    if (!message.optional)
      outstanding++;
    messages_completed++;
    if (case_active)
      case_messages[message.port].push_back(message);
  endfunction

  function automatic void flit_sent(int port, logic [15:0] header, logic [127:0] payload);
    int source = int'(header[5:0]);
    int message_class = int'(header[7:6]);
    bit start = header[8];
    bit stop = header[9];
    logic [5:0] sequence_number = header[15:10];
    ExpectedMessage message;
    // From a core reset until the credit restart every flit is dropped.
    if (dropping[port])
      return;
    flits_seen++;

    if (source >= SOURCES) begin
      header_errors[port] = saturate(header_errors[port] + 1, 65535);
      if (case_active)
        case_header_errors[port]++;
      return;
    end

    if (start) begin
      if (open[port][source])
        count_event(port, source, 0);
      if (has_base[port][source] && sequence_number != expected_sequence[port][source])
        count_event(port, source, 0);
      expected_sequence[port][source] = sequence_number + 6'd1;
      has_base[port][source] = 1;
      discarding[port][source] = 0;
      message = new();
      message.port = port;
      message.source = source;
      message.message_class = message_class;
      message.sequence_number = int'(sequence_number);
      message.id = payload_id(payload);
      message.optional = 0;
      message.matched = 0;
      message.has_trace_crc = 0;
      message.payload.push_back(payload);
      open[port][source] = 1;
      building[port][source] = message;
    end else begin
      if (!open[port][source]) begin
        if (!discarding[port][source]) begin
          count_event(port, source, 0);
          discarding[port][source] = 1;
        end
        return;
      end
      message = building[port][source];
      if (message.payload.size() == MAX_FLITS - 1 && !stop) begin
        count_event(port, source, 1);
        open[port][source] = 0;
        discarding[port][source] = 1;
        return;
      end
      message.payload.push_back(payload);
    end

    if (stop) begin
      open[port][source] = 0;
      complete(message);
    end
  endfunction

  // RESETS
  function automatic void mark_optional();
    foreach (expected[key]) begin
      if (!expected[key].optional) begin
        expected[key].optional = 1;
        outstanding--;
      end
    end
  endfunction

  function automatic void snapshot_counts();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SOURCE_CODES; s++) begin
        overflow_baseline[p][s] = overflow_reported[p][s];
        loss_baseline[p][s] = loss_reported[p][s];
        overflow_pending[p][s] = overflow_events[p][s] - overflow_reported[p][s];
        loss_pending[p][s] = loss_events[p][s] - loss_reported[p][s];
        overflow_certain[p][s] = 0;
        loss_certain[p][s] = 0;
      end
    end
  endfunction

  function automatic void core_reset_asserted();
    mark_optional();
    snapshot_counts();
    truncations_allowed++;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SOURCE_CODES; s++) begin
        open[p][s] = 0;
        has_base[p][s] = 0;
        discarding[p][s] = 0;
      end
      header_errors[p] = 0;
      port_overflows[p] = 0;
      port_losses[p] = 0;
      dropping[p] = 1;
    end
  endfunction

  function automatic void restart_seen(int port);
    dropping[port] = 0;
  endfunction

  // Messages that complete before the framer has seen a sink reset may still be dropped with the
  // partial burst or frame, so a grace time follows the assertion.
  function automatic void sink_reset(realtime grace);
    mark_optional();
    snapshot_counts();
    optional_until = $realtime + grace;
    truncations_allowed++;
  endfunction

  // Flits already in the old sink's FIFO, or in a part-filled burst waiting for its flush, may
  // still leave there until the settle time has passed.
  function automatic void sink_changed(int sink, realtime settle, bit messages_sent);
    if (messages_sent)
      multi_sink = 1;
    sink_selected = sink;
    sink_settled_at = $realtime + settle;
  endfunction

  function automatic void check_sink(int sink, logic [127:0] header);
    if (sink != sink_selected && $realtime > sink_settled_at)
      error($sformatf("header %h leaves on sink %0d while SINK has selected %0d", header, sink,
                      sink_selected));
  endfunction

  // Losses of a source beyond 255 between two reports are never reported.
  function automatic void saturate_losses(int port, int source, int losses);
    if (losses > 255) begin
      loss_events[port][source] -= losses - 255;
      loss_certain[port][source] -= losses - 255;
    end
  endfunction

  function automatic void block_reports(int port, bit blocked, realtime from);
    reports_blocked[port] = blocked;
    reports_blocked_from[port] = from;
  endfunction

  function automatic void watch_turns(int port, bit on);
    turn_watch[port] = on;
    turn_order[port].delete();
    for (int s = 0; s < SOURCE_CODES; s++) begin
      turn_held[port][s] = 0;
      turn_passed[port][s] = 0;
    end
  endfunction

  // A count made after the offer of its source's report is not in that report. It stays held,
  // and its wait starts again at the report.
  function automatic void take_turn(int sink, int port, int source, int counts);
    turn_order[port].push_back(source);
    turn_held[port][source] = (turn_held[port][source] > counts) ?
                              turn_held[port][source] - counts : 0;
    turn_passed[port][source] = 0;
    for (int s = 0; s < SOURCES; s++) begin
      if (s != source && turn_held[port][s] != 0) begin
        turn_passed[port][s]++;
        if (turn_passed[port][s] == SOURCES + 1)
          error($sformatf("sink %0d: port %0d source %0d still holds a count after %0d reports of other sources",
                          sink, port, s, SOURCES + 1));
      end
    end
  endfunction

  // EGRESS
  function automatic bit check_header(int sink, logic [127:0] flit);
    if (flit[127:39] != '0)
      error($sformatf("sink %0d: header flit %h has bits above 38 set", sink, flit));
    else if (flit[3:0] == KIND_MESSAGE && flit[38:23] != '0)
      error($sformatf("sink %0d: message header %h carries counts", sink, flit));
    else if (flit[3:0] == KIND_COUNT && flit[22:12] != '0)
      error($sformatf("sink %0d: count report %h has class, length or sequence set", sink, flit));
    else if (int'(flit[11:6]) >= SOURCES)
      error($sformatf("sink %0d: header flit %h names source %0d", sink, flit, flit[11:6]));
    else
      return 1;
    return 0;
  endfunction

  function automatic void egress_message(int sink, logic [127:0] header, logic [127:0] payload[$],
                                         bit has_crc, logic [31:0] crc);
    int port = int'(header[5:4]);
    int source = int'(header[11:6]);
    int message_class = int'(header[13:12]);
    int flits = int'(header[16:14]) + 1;
    int sequence_number = int'(header[22:17]);
    longint key;
    ExpectedMessage message;
    if (!check_header(sink, header))
      return;
    check_sink(sink, header);
    key = message_key(port, payload_id(payload[0]));
    if (matched_keys.exists(key)) begin
      error($sformatf("sink %0d: port %0d source %0d message %0d repeated", sink, port, source,
                      payload_id(payload[0])));
      return;
    end
    if (!expected.exists(key)) begin
      error($sformatf("sink %0d: header %h with payload %h matches no completed message", sink,
                      header, payload[0]));
      return;
    end
    message = expected[key];
    if (message.source != source || message.message_class != message_class ||
        message.sequence_number != sequence_number || message.payload.size() != flits)
      error($sformatf("sink %0d: header %h, expected source %0d class %0d sequence %0d flits %0d",
                      sink, header, message.source, message.message_class, message.sequence_number,
                      message.payload.size()));
    for (int i = 0; i < flits && i < message.payload.size(); i++)
      if (payload[i] != message.payload[i])
        error($sformatf("sink %0d: port %0d message %0d flit %0d is %h, expected %h", sink, port,
                        message.id, i, payload[i], message.payload[i]));

    // order within the (port, source, class) stream
    if (message.ordinal <= last_ordinal[sink][port][source][message_class])
      error($sformatf("sink %0d: port %0d source %0d class %0d message %0d out of order", sink,
                      port, source, message_class, message.ordinal));
    last_ordinal[sink][port][source][message_class] = message.ordinal;
    if (!multi_sink) begin
      for (int o = last_any[port][source][message_class] + 1; o < message.ordinal; o++) begin
        longint earlier = ordinal_keys[stream_key(port, source, message_class, o)];
        if (expected.exists(earlier) && !expected[earlier].optional)
          error($sformatf("sink %0d: port %0d source %0d class %0d message %0d left before %0d",
                          sink, port, source, message_class, message.ordinal, o));
      end
    end
    if (message.ordinal > last_any[port][source][message_class])
      last_any[port][source][message_class] = message.ordinal;

    message.matched = 1;
    message.sink = sink;
    message.has_trace_crc = has_crc;
    message.trace_crc = crc;
    if (!message.optional)
      outstanding--;
    matched_keys[key] = 1;
    expected.delete(key);
    messages_matched[sink]++;
    messages_port[port]++;
  endfunction

  function automatic void egress_report(int sink, logic [127:0] flit);
    int port = int'(flit[5:4]);
    int source = int'(flit[11:6]);
    int overflows = int'(flit[30:23]);
    int losses = int'(flit[38:31]);
    if (!check_header(sink, flit))
      return;
    check_sink(sink, flit);
    if (overflows == 0 && losses == 0) begin
      error($sformatf("sink %0d: count report %h carries no count", sink, flit));
      return;
    end
    if (reports_blocked[port] && $realtime > reports_blocked_from[port])
      error($sformatf("sink %0d: count report of port %0d while its reports are disabled", sink,
                      port));
    if (turn_watch[port])
      take_turn(sink, port, source, overflows + losses);
    overflow_reported[port][source] += overflows;
    loss_reported[port][source] += losses;
    if (overflow_reported[port][source] > overflow_events[port][source] ||
        loss_reported[port][source] > loss_events[port][source])
      error($sformatf("sink %0d: port %0d source %0d reports %0d overflows and %0d losses of %0d and %0d",
                      sink, port, source, overflow_reported[port][source],
                      loss_reported[port][source], overflow_events[port][source],
                      loss_events[port][source]));
    reports_matched[sink]++;
  endfunction

  // A message cut short at a sink is allowed only where a reset may have dropped its end.
  function automatic void egress_truncated(int sink, logic [127:0] header,
                                           logic [127:0] payload[$]);
    longint key;
    truncations++;
    if (payload.size() != 0) begin
      key = message_key(int'(header[5:4]), payload_id(payload[0]));
      if (expected.exists(key) && expected[key].optional)
        return;
    end else if (truncations_allowed > 0) begin
      truncations_allowed--;
      return;
    end
    error($sformatf("sink %0d: message with header %h ends after %0d payload flits", sink, header,
                    payload.size()));
  endfunction

  // STATE QUERIES
  function automatic bit counts_settled();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SOURCE_CODES; s++)
        if (overflow_reported[p][s] - overflow_baseline[p][s] < overflow_certain[p][s] ||
            loss_reported[p][s] - loss_baseline[p][s] < loss_certain[p][s])
          return 0;
    return 1;
  endfunction

  function automatic bit settled();
    return outstanding == 0 && counts_settled();
  endfunction

  function automatic void final_check();
    int shown = 0;
    foreach (expected[key]) begin
      if (!expected[key].optional) begin
        if (shown < 8)
          error($sformatf("port %0d source %0d class %0d message %0d (sequence %0d, %0d flits) never left",
                          expected[key].port, expected[key].source, expected[key].message_class,
                          expected[key].id, expected[key].sequence_number, expected[key].payload.size()));
        shown++;
      end
    end
    if (shown > 8)
      error($sformatf("%0d messages never left in all", shown));
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SOURCE_CODES; s++) begin
        int overflows = overflow_reported[p][s] - overflow_baseline[p][s];
        int losses = loss_reported[p][s] - loss_baseline[p][s];
        if (overflows < overflow_certain[p][s] ||
            overflows > overflow_certain[p][s] + overflow_pending[p][s] ||
            losses < loss_certain[p][s] || losses > loss_certain[p][s] + loss_pending[p][s])
          error($sformatf("port %0d source %0d reports %0d overflows and %0d losses, expected %0d to %0d and %0d to %0d",
                          p, s, overflows, losses, overflow_certain[p][s],
                          overflow_certain[p][s] + overflow_pending[p][s], loss_certain[p][s],
                          loss_certain[p][s] + loss_pending[p][s]));
      end
    end
  endfunction

  // DIRECTED CASES
  function automatic void case_begin();
    case_active = 1;
    for (int p = 0; p < PORTS; p++) begin
      case_messages[p].delete();
      case_header_errors[p] = 0;
      for (int s = 0; s < SOURCE_CODES; s++) begin
        case_overflows[p][s] = 0;
        case_losses[p][s] = 0;
      end
    end
  endfunction

  // The model's expectation is compared with what the scoreboard derived from the same flits, and
  // the frame CRC of every message that left on the trace sink with the model's CRC.
  task automatic case_check(string path, output int model_totals [PORTS][3]);
    int index [PORTS];
    int overflows [PORTS][SOURCE_CODES];
    int losses [PORTS][SOURCE_CODES];
    int errors_before = trc_tb.errors;
    ExpectedMessage message;
    int flit;
    int record = 0;
    case_active = 0;
    for (int p = 0; p < PORTS; p++) begin
      index[p] = 0;
      for (int i = 0; i < 3; i++)
        model_totals[p][i] = 0;
      for (int s = 0; s < SOURCE_CODES; s++) begin
        overflows[p][s] = 0;
        losses[p][s] = 0;
      end
    end
    for (int i = 0; i < RECORDS; i++)
      case_records[i] = '0;
    $readmemh(path, case_records);
    while (record < RECORDS && case_records[record][191:184] != RECORD_END) begin
      logic [191:0] line = case_records[record];
      int port = int'(line[177:176]);
      case (line[191:184])
        RECORD_MESSAGE: begin
          message = null;
          flit = 0;
          if (index[port] < case_messages[port].size())
            message = case_messages[port][index[port]];
          index[port]++;
          if (message == null)
            error($sformatf("%s: port %0d completes fewer messages than the model", path, port));
          else if (message_header(port, message.source, message.message_class,
                                  message.payload.size(), message.sequence_number) != line[127:0])
            error($sformatf("%s: port %0d message %0d has header %h, the model %h", path, port,
                            index[port] - 1,
                            message_header(port, message.source, message.message_class,
                                           message.payload.size(), message.sequence_number),
                            line[127:0]));
        end
        RECORD_PAYLOAD: begin
          if (message != null && (flit >= message.payload.size() ||
                                  message.payload[flit] != line[127:0]))
            error($sformatf("%s: port %0d message %0d flit %0d differs from the model", path, port,
                            index[port] - 1, flit));
          flit++;
        end
        RECORD_CRC: begin
          if (message != null) begin
            logic [127:0] frame [$];
            frame.push_back(message_header(port, message.source, message.message_class,
                                           message.payload.size(), message.sequence_number));
            foreach (message.payload[i])
              frame.push_back(message.payload[i]);
            if (crc32_flits(frame) != line[31:0])
              error($sformatf("%s: port %0d message %0d frame CRC %h, the model %h", path, port,
                              index[port] - 1, crc32_flits(frame), line[31:0]));
            if (message.matched && message.has_trace_crc && message.trace_crc != line[31:0])
              error($sformatf("%s: port %0d message %0d left with CRC %h, the model %h", path,
                              port, index[port] - 1, message.trace_crc, line[31:0]));
          end
        end
        RECORD_COUNTS: begin
          overflows[port][int'(line[173:168])] = int'(line[31:16]);
          losses[port][int'(line[173:168])] = int'(line[15:0]);
        end
        RECORD_TOTALS: begin
          model_totals[port][0] = int'(line[47:32]);
          model_totals[port][1] = int'(line[31:16]);
          model_totals[port][2] = int'(line[15:0]);
          if (case_header_errors[port] != model_totals[port][0])
            error($sformatf("%s: port %0d has %0d header errors, the model %0d", path, port,
                            case_header_errors[port], model_totals[port][0]));
        end
        default: error($sformatf("%s: record %0d has an unknown type %h", path, record,
                                 line[191:184]));
      endcase
      record++;
    end
    if (record == 0 || record == RECORDS)
      error($sformatf("%s: no end record", path));
    for (int p = 0; p < PORTS; p++) begin
      if (index[p] != case_messages[p].size())
        error($sformatf("%s: port %0d completes %0d messages, the model %0d", path, p,
                        case_messages[p].size(), index[p]));
      for (int s = 0; s < SOURCE_CODES; s++)
        if (overflows[p][s] != case_overflows[p][s] || losses[p][s] != case_losses[p][s])
          error($sformatf("%s: port %0d source %0d counts %0d overflows and %0d losses, the model %0d and %0d",
                          path, p, s, case_overflows[p][s], case_losses[p][s], overflows[p][s],
                          losses[p][s]));
    end
    $display("case %s: %0d records, %0d messages, %0d mismatches", path, record,
             case_messages[0].size() + case_messages[1].size() + case_messages[2].size() +
             case_messages[3].size(), trc_tb.errors - errors_before);
  endtask

endmodule
