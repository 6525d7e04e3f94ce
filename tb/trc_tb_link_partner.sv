// Quadrant network side of one debug link: credits, hold and message traffic.
`timescale 1ns/1ps

module trc_tb_link_partner
  import trc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_dbg,
  input  logic         clk_aon,
  input  logic         link_rate_low,
  input  logic         rst_core_n,
  output logic         link_valid,
  output logic [15:0]  link_header,
  output logic [127:0] link_payload,
  input  logic [1:0]   link_credit,
  input  logic         link_hold
);

  localparam int RESTART_TICKS = 140;     // restart code to the 256th credit

  LinkControl control;
  logic [31:0] random_state;

  // SOURCE STATE
  bit         open [SOURCE_CODES];
  int         message_length [SOURCE_CODES];
  int         message_index [SOURCE_CODES];
  int         message_class [SOURCE_CODES];
  int         message_id [SOURCE_CODES];
  int         message_sequence [SOURCE_CODES];
  bit         overlong [SOURCE_CODES];
  logic [5:0] next_sequence [SOURCE_CODES];
  int         current_source;
  int         round_robin_source;
  int         next_id;

  // LINK STATE
  bit  hold_seen;
  int  hold_ticks;
  int  stop_latency;
  int  reset_ticks;
  bit  restart_pending;
  int  restart_ticks;
  bit  hold_from_reset;                   // hold has stayed high since a core reset
  int  release_ticks;                     // since rst_core_n rose
  bit  previous_end;
  bit  probe_pending;                     // a probe flit is still due in this hold window
  bit  running_on_aon;
  bit  pins_defined;                      // hold and credit have shown their reset values

  function automatic void error(string text);
    trc_tb.error($sformatf("link %0d: %s", PORT, text));
  endfunction

  function automatic int pick(int limit);
    return random_below(random_state, limit);
  endfunction

  function automatic logic [63:0] noise();
    return {random_next(random_state), random_next(random_state)};
  endfunction

  function automatic int count_open();
    int total = 0;
    for (int s = 0; s < SOURCE_CODES; s++)
      total += open[s];
    return total;
  endfunction

  // MESSAGE GENERATOR
  function automatic void start_message(int source, bit long_message);
    open[source] = 1;
    overlong[source] = long_message;
    message_length[source] = long_message ? MAX_FLITS + pick(3) :
                             control.length_min + pick(control.length_max - control.length_min + 1);
    message_index[source] = 0;
    message_class[source] = (control.class_fixed >= 0) ? control.class_fixed : pick(4);
    message_id[source] = next_id;
    message_sequence[source] = int'(next_sequence[source]);
    next_sequence[source] = next_sequence[source] + 6'd1;
    next_id = next_id + 1;
  endfunction

  function automatic void message_flit(int source, output logic [15:0] header,
                                       output logic [127:0] payload);
    int index = message_index[source];
    bit last = index == message_length[source] - 1;
    int sequence_number = message_sequence[source];
    if (index != 0 && control.error_permille != 0 && pick(4) == 0)
      sequence_number = pick(64);         // not checked on a flit without start
    header = make_header(source, message_class[source], index == 0, last && !overlong[source],
                         sequence_number);
    payload = make_payload(PORT, source, message_id[source], index, noise());
    message_index[source] = index + 1;
    if (last)
      open[source] = 0;
  endfunction

  function automatic int choose_source();
    int source;
    if (control.round_robin) begin
      source = control.source_first + round_robin_source;
      round_robin_source = (round_robin_source + 1) % control.source_count;
      return source;
    end
    if (current_source >= 0 && open[current_source] && pick(100) >= control.interleave_percent)
      return current_source;
    if (control.mode == 2) begin
      for (int s = 0; s < SOURCE_CODES; s++)
        if (open[s])
          return s;
      return -1;
    end
    return control.source_first + pick(control.source_count);
  endfunction

  function automatic bit generate_flit(output logic [15:0] header, output logic [127:0] payload);
    int source = choose_source();
    if (source < 0)
      return 0;
    current_source = source;
    if (!open[source]) begin
      bit long_message = 0;
      if (control.mode == 2)
        return 0;
      if (control.error_permille != 0 && pick(1000) < control.error_permille) begin
        case (pick(4))
          0: begin
            header = make_header(SOURCES + pick(SOURCE_CODES - SOURCES), pick(4), pick(2), pick(2),
                                 pick(64));
            payload = make_payload(PORT, 63, next_id, 0, noise());
            next_id = next_id + 1;
            return 1;
          end
          1: next_sequence[source] = next_sequence[source] + 6'(1 + pick(3));
          2: begin
            header = make_header(source, pick(4), 0, pick(2), pick(64));
            payload = make_payload(PORT, source, next_id, 1, noise());
            next_id = next_id + 1;
            return 1;
          end
          default: long_message = 1;
        endcase
      end
      start_message(source, long_message);
    end else if (control.error_permille != 0 && control.mode == 1 && message_index[source] > 0 &&
                 pick(8000) < control.error_permille) begin
      start_message(source, 0);           // abandons the open message
    end
    message_flit(source, header, payload);
    return 1;
  endfunction

  // Sent while hold is rising, so that an end flit and a pending count report meet the switch.
  function automatic bit probe_flit(output logic [15:0] header, output logic [127:0] payload);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int source = control.source_first + pick(control.source_count);
      if (!open[source]) begin
        next_sequence[source] = next_sequence[source] + 6'd1;
        start_message(source, 0);
        message_length[source] = 1;
        message_flit(source, header, payload);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit next_flit(bit probe, output logic [15:0] header,
                                   output logic [127:0] payload);
    if (control.queue_header.size() != 0) begin
      header = control.queue_header.pop_front();
      payload = control.queue_payload.pop_front();
      return 1;
    end
    if (probe && probe_flit(header, payload))
      return 1;
    if (control.mode == 0)
      return 0;
    return generate_flit(header, payload);
  endfunction

  // CREDIT BOUND
  function automatic void watch_credit();
    longint delay;
    if (control.watch_sent.size() == 0) begin
      error("credit with no flit outstanding during the credit bound check");
      return;
    end
    delay = control.cycle - control.watch_sent.pop_front();
    control.credits_watched++;
    if (delay > control.credit_delay_max)
      control.credit_delay_max = int'(delay);
    if (delay > control.credit_limit)
      error($sformatf("credit %0d cycles after its flit reached the pins, the bound is %0d",
                      delay, control.credit_limit));
  endfunction

  // LINK SIDE
  task automatic tick(bit on_aon);
    logic [1:0] credit = link_credit;
    logic hold = link_hold;
    bit hold_rise = 0;
    bit allow;
    logic [15:0] header;
    logic [127:0] payload;
    bit send = 0;
    control.cycle++;

    // core reset seen at the pins
    if (rst_core_n === 1'b0) begin
      reset_ticks++;
      restart_pending = 0;
      hold_from_reset = 1;
      release_ticks = 0;
      if (hold === 1'b1 && credit === 2'd0)
        pins_defined = 1;
      if (trc_tb.powered && reset_ticks > 3 && (hold !== 1'b1 || credit !== 2'd0))
        error($sformatf("hold %b credit %b during core reset", hold, credit));
    end else begin
      if (!pins_defined) begin
        error("core reset ended before hold and credit took their reset values");
        pins_defined = 1;
      end
      reset_ticks = 0;
      release_ticks++;
    end

    // At power-on the port's link flops keep their power-up values until its first core edge,
    // which comes only once the clock mux has opened. From that edge on, while rst_core_n is low,
    // hold is 1 and credit 0, so credit and hold are judged from the first cycle that shows them.
    // A later core reset finds the pins already defined.
    if (pins_defined) begin
      // credits
      if (credit === 2'd3) begin
        if (hold !== 1'b1)
          error("credit restart while hold is low");
        if (restart_pending)
          error("second credit restart without a core reset");
        if (trc_tb.powered && release_ticks < 16)
          error($sformatf("credit restart %0d cycles after the core reset ended", release_ticks));
        trc_tb.u_scoreboard.restart_seen(PORT);
        control.credits = 0;
        control.restarted = 1;
        control.restarts++;
        restart_pending = 1;
        restart_ticks = 0;
        for (int s = 0; s < SOURCE_CODES; s++)
          open[s] = 0;
      end else if (credit === 2'd1 || credit === 2'd2) begin
        if (!control.restarted)
          error("credit before any credit restart");
        control.credits += int'(credit);
        control.credits_received += int'(credit);
        if (control.credits > SLOTS)
          error($sformatf("%0d credits held, more than the slots", control.credits));
        if (control.credit_watch)
          repeat (int'(credit)) watch_credit();
      end else if (rst_core_n === 1'b1 && control.restarted && credit !== 2'd0) begin
        error($sformatf("credit is %b", credit));
      end
      // Credits of a rate switch are counted while hold is high and sent after it falls.
      if (hold === 1'b1 && hold_seen && !hold_from_reset && hold_ticks > 18 &&
          (credit === 2'd1 || credit === 2'd2))
        error($sformatf("credit sent %0d cycles into a rate switch hold", hold_ticks));
      if (restart_pending) begin
        restart_ticks++;
        if (restart_ticks == RESTART_TICKS && control.credits != SLOTS)
          error($sformatf("%0d credits %0d cycles after the restart", control.credits,
                          RESTART_TICKS));
      end

      // hold
      if (hold === 1'b1) begin
        if (!hold_seen) begin
          hold_seen = 1;
          hold_rise = 1;
          hold_ticks = 0;
          stop_latency = control.stop_late ? control.stop_latency_max :
                         pick(control.stop_latency_max + 1);
          if (control.hold_probe && stop_latency < 2)
            stop_latency = 2;
          probe_pending = control.hold_probe;
          if (previous_end)
            control.hold_end_flits++;
        end else begin
          hold_ticks++;
        end
      end else if (hold === 1'b0) begin
        if (hold_seen && restart_pending) begin
          if (control.credits != SLOTS)
            error($sformatf("hold fell after a restart with %0d credits", control.credits));
          restart_pending = 0;
        end
        if (hold_seen)
          hold_from_reset = 0;
        hold_seen = 0;
      end else if (control.restarted) begin
        error("hold is unknown");
      end
    end
    control.hold = hold_seen;

    // send
    allow = control.restarted && !restart_pending && control.credits > 0 &&
            control.cycle - control.last_send_cycle >= 2 &&
            (!hold_seen || hold_ticks < stop_latency);
    if (allow && (probe_pending || control.gap_percent == 0 ||
                  pick(100) >= control.gap_percent))
      send = next_flit(probe_pending, header, payload);
    if (send && hold_seen && header[9])
      control.hold_end_flits++;
    // The port samples the flit at the next rising edge.
    if (send && control.credit_watch)
      control.watch_sent.push_back(control.cycle + 1);
    if (send && probe_pending) begin
      control.hold_probes++;
      probe_pending = 0;
    end
    previous_end = send && header[9];
    control.busy = control.queue_header.size() != 0 || count_open() != 0;

    if (on_aon)
      @(negedge clk_aon);
    else
      @(negedge clk_dbg);
    if (send) begin
      control.credits--;
      control.flits_sent++;
      control.last_send_cycle = control.cycle;
      link_valid = 1;
      link_header = header;
      link_payload = payload;
      trc_tb.u_scoreboard.flit_sent(PORT, header, payload);
    end else begin
      // Idle cycles carry junk, which the port must ignore.
      link_valid = 0;
      link_header = 16'(random_next(random_state));
      link_payload = make_payload(PORT, 62, -1, 255, noise());
    end
  endtask

  initial begin
    link_valid = 0;
    link_header = '0;
    link_payload = '0;
    control = new();
    links[PORT] = control;
    #0.001;
    random_state = random_seed(trc_tb.seed, 10 + PORT);
    for (int s = 0; s < SOURCE_CODES; s++) begin
      open[s] = 0;
      message_length[s] = 0;
      message_index[s] = 0;
      message_class[s] = 0;
      message_id[s] = 0;
      message_sequence[s] = 0;
      overlong[s] = 0;
      next_sequence[s] = 6'(random_below(random_state, 64));
    end
    current_source = -1;
    round_robin_source = 0;
    next_id = 1;
    hold_seen = 0;
    hold_ticks = 0;
    stop_latency = 0;
    reset_ticks = 0;
    restart_pending = 0;
    restart_ticks = 0;
    hold_from_reset = 1;
    release_ticks = 0;
    previous_end = 0;
    probe_pending = 0;
    pins_defined = 0;
    forever begin
      // The partner runs on the clock that link_rate_low names, and drives on its falling edge.
      running_on_aon = link_rate_low === 1'b1;
      if (running_on_aon)
        @(posedge clk_aon);
      else
        @(posedge clk_dbg);
      tick(running_on_aon);
    end
  end

endmodule
