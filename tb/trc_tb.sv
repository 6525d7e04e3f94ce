// Self-checking top-level testbench of trc_top.
`timescale 1ns/1ps

module trc_tb;
  import trc_tb_pkg::*;

  // REGISTER MAP
  localparam int TOP = 0;
  localparam int TOP_ID = 8'h00;
  localparam int TOP_RATE = 8'h01;
  localparam int TOP_SINK = 8'h02;
  localparam int TOP_BUF_BASE = 8'h03;
  localparam int TOP_BUF_SIZE = 8'h04;
  localparam int TOP_FLUSH_IDLE = 8'h05;
  localparam int TOP_STATUS = 8'h06;
  localparam int TOP_BUF_OFFSET = 8'h07;
  localparam int TOP_DROPPED = 8'h08;
  localparam int TOP_MEM_ERRORS = 8'h09;
  localparam int PORT_ID = 8'h00;
  localparam int PORT_CONTROL = 8'h01;
  localparam int PORT_HEADER_ERRORS = 8'h02;
  localparam int PORT_FREE_SLOTS = 8'h03;
  localparam int PORT_OVERFLOWS = 8'h04;
  localparam int PORT_LOSSES = 8'h05;

  localparam int ERROR_LIMIT = 40;
  localparam int FLUSH_IDLE_DEFAULT = 256;
  localparam realtime SCAN_PERIOD = 10.0;

  // RUN SETTINGS
  string   test;
  int      seed;
  realtime dbg_period;
  int      errors;
  logic [31:0] random_state;

  // CLOCKS AND RESETS
  logic clk_dbg;
  logic clk_aon;
  logic clk_fab;
  logic clk_tp;
  logic clk_ring;
  logic scan_clk;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_tp_n;
  logic rst_ring_n;
  bit   dbg_running;
  bit   scan_running;

  // Bench units follow scan_clk while test_mode is 1, as every clock root does
  logic partner_dbg_clk;
  logic partner_aon_clk;
  logic fab_clk;
  logic tp_clk;
  logic ring_clk;

  assign partner_dbg_clk = test_mode ? scan_clk : clk_dbg;
  assign partner_aon_clk = test_mode ? scan_clk : clk_aon;
  assign fab_clk = test_mode ? scan_clk : clk_fab;
  assign tp_clk = test_mode ? scan_clk : clk_tp;
  assign ring_clk = test_mode ? scan_clk : clk_ring;

  // DUT PINS
  logic         link_valid [PORTS];
  logic [15:0]  link_header [PORTS];
  logic [127:0] link_payload [PORTS];
  logic [1:0]   link_credit [PORTS];
  logic         link_hold [PORTS];
  logic         link_rate_low;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic [63:0]  tp_data;
  logic         tp_valid;
  logic         tp_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in;
  logic         ring_out_valid;
  logic [47:0]  ring_out;
  logic [287:0] fab_in;
  logic [287:0] fab_out;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  // BENCH STATE
  bit      powered;
  bit      hold_allowed;
  bit      rate_change_allowed;
  int      rate_changes;
  int      sink;
  int      sink_resets;
  int      core_resets;
  int      flush_idle;
  realtime core_period;
  realtime hold_rise_time;                // last rise of link 0 hold
  realtime rate_change_time;              // last change of link_rate_low
  string   directed_case;                 // protocol model case being driven

  function automatic void error(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int pick(int limit);
    return random_below(random_state, limit);
  endfunction

  // DUT
  trc_top dut (
    .clk_dbg        (clk_dbg),
    .clk_aon        (clk_aon),
    .clk_fab        (clk_fab),
    .clk_tp         (clk_tp),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_tp_n       (rst_tp_n),
    .rst_ring_n     (rst_ring_n),
    .link0_valid    (link_valid[0]),
    .link0_header   (link_header[0]),
    .link0_payload  (link_payload[0]),
    .link0_credit   (link_credit[0]),
    .link0_hold     (link_hold[0]),
    .link1_valid    (link_valid[1]),
    .link1_header   (link_header[1]),
    .link1_payload  (link_payload[1]),
    .link1_credit   (link_credit[1]),
    .link1_hold     (link_hold[1]),
    .link2_valid    (link_valid[2]),
    .link2_header   (link_header[2]),
    .link2_payload  (link_payload[2]),
    .link2_credit   (link_credit[2]),
    .link2_hold     (link_hold[2]),
    .link3_valid    (link_valid[3]),
    .link3_header   (link_header[3]),
    .link3_payload  (link_payload[3]),
    .link3_credit   (link_credit[3]),
    .link3_hold     (link_hold[3]),
    .link_rate_low  (link_rate_low),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .tp_data        (tp_data),
    .tp_valid       (tp_valid),
    .tp_ready       (tp_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .fab_in         (fab_in),
    .fab_out        (fab_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH UNITS
  for (genvar p = 0; p < PORTS; p++) begin : gen_link
    trc_tb_link_partner #(.PORT(p)) u_partner (
      .clk_dbg       (partner_dbg_clk),
      .clk_aon       (partner_aon_clk),
      .link_rate_low (link_rate_low),
      .rst_core_n    (rst_core_n),
      .link_valid    (link_valid[p]),
      .link_header   (link_header[p]),
      .link_payload  (link_payload[p]),
      .link_credit   (link_credit[p]),
      .link_hold     (link_hold[p])
    );
  end

  trc_tb_axi_memory u_memory (
    .clk_fab     (fab_clk),
    .rst_fab_n   (rst_fab_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  trc_tb_trace_receiver u_trace (
    .clk_tp   (tp_clk),
    .rst_tp_n (rst_tp_n),
    .tp_data  (tp_data),
    .tp_valid (tp_valid),
    .tp_ready (tp_ready)
  );

  trc_tb_ring_host u_ring (
    .clk_ring       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out)
  );

  trc_tb_scoreboard u_scoreboard ();

  // CLOCKS
  initial begin
    clk_dbg = 0;
    #0.25;
    forever begin
      #(dbg_period / 2.0);
      clk_dbg = dbg_running ? !clk_dbg : 1'b0;
    end
  end

  initial begin
    clk_aon = 0;
    #0.13;
    forever #2.0 clk_aon = !clk_aon;
  end

  // In test mode no root takes clk_dbg, clk_fab or clk_tp, so they are held low there
  initial begin
    clk_fab = 0;
    #0.07;
    forever begin
      #0.454 clk_fab = !scan_running;
      #0.455 clk_fab = 0;
    end
  end

  initial begin
    clk_tp = 0;
    #0.31;
    forever #0.8 clk_tp = !clk_tp && !scan_running;
  end

  initial begin
    clk_ring = 0;
    #1.7;
    forever #5.0 clk_ring = !clk_ring;
  end

  // scan_clk toggles only in the test mode run
  initial begin
    scan_clk = 0;
    #0.41;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = scan_running ? !scan_clk : 1'b0;
    end
  end

  // FABRIC BUS
  logic [287:0] fab_history [2];
  int           fab_edges;

  always @(posedge fab_clk) begin
    if (fab_edges >= 3 && fab_out !== fab_history[1])
      error($sformatf("fab_out %h, expected %h", fab_out, fab_history[1]));
    fab_history[1] = fab_history[0];
    fab_history[0] = fab_in;
    fab_edges++;
    @(negedge fab_clk);
    for (int i = 0; i < 9; i++)
      fab_in[32*i +: 32] = random_next(random_state);
  end

  // RESET AND RATE MONITORS
  always @(negedge rst_core_n)
    if (powered) begin
      core_resets++;
      u_scoreboard.core_reset_asserted();
    end

  always @(negedge rst_fab_n)
    if (powered)
      sink_reset_seen();

  always @(negedge rst_tp_n)
    if (powered)
      sink_reset_seen();

  always @(posedge link_hold[0])
    hold_rise_time = $realtime;

  always @(link_rate_low)
    if (powered) begin
      rate_changes++;
      rate_change_time = $realtime;
      if (!rate_change_allowed)
        error($sformatf("link_rate_low changed to %b outside a rate switch", link_rate_low));
    end

  // Hold may rise only during a rate switch or a core reset and its restart.
  always @(posedge clk_dbg or posedge clk_aon)
    if (powered && !hold_allowed)
      for (int p = 0; p < PORTS; p++)
        if (link_hold[p] !== 1'b0)
          error($sformatf("link %0d hold is %b outside a rate switch or core reset", p,
                          link_hold[p]));

  task automatic sink_reset_seen();
    realtime grace = 40 * core_period;
    sink_resets++;
    u_scoreboard.sink_reset(grace);
    fork
      begin
        #(grace);
        u_scoreboard.snapshot_counts();
      end
    join_none
  endtask

  // RING ACCESS
  task automatic ring_wait(longint ticket);
    wait (u_ring.completed > ticket);
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data);
    ring_wait(u_ring.post(u_ring.request(1, node, address, data), u_ring.CHECK_DONE, 0, "write"));
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] data);
    longint ticket = u_ring.post(u_ring.request(0, node, address, 0), u_ring.CHECK_DONE, 0,
                                 "read");
    ring_wait(ticket);
    data = u_ring.response_word[ticket][31:0];
  endtask

  task automatic ring_expect(int node, int address, logic [31:0] expected, string name);
    ring_wait(u_ring.post(u_ring.request(0, node, address, 0), u_ring.CHECK_VALUE, expected,
                          name));
  endtask

  task automatic ring_error(bit write, int node, int address, string name);
    ring_wait(u_ring.post(u_ring.request(write, node, address, 32'h55), u_ring.CHECK_ERROR, 0,
                          name));
  endtask

  task automatic ring_timeout(int node, int address, string name);
    ring_wait(u_ring.post(u_ring.request(0, node, address, 0), u_ring.CHECK_TIMEOUT, 0, name));
  endtask

  task automatic ring_access(bit write, int node, int address, logic [31:0] data,
                             output logic [47:0] response, output bit lost);
    longint ticket = u_ring.post(u_ring.request(write, node, address, data), u_ring.CHECK_NONE, 0,
                                 "access");
    ring_wait(ticket);
    response = u_ring.response_word[ticket];
    lost = u_ring.response_lost[ticket];
  endtask

  // RING TIMING
  int ring_edges;                         // edge 1 is the first with rst_ring_n high
  int ring_in_edge;                       // last edge that took a word from ring_in
  int ring_out_edge;                      // last edge that found a word on ring_out

  always @(posedge ring_clk) begin
    ring_edges = (rst_ring_n === 1'b1) ? ring_edges + 1 : 0;
    if (ring_in_valid === 1'b1)
      ring_in_edge = ring_edges;
    if (ring_out_valid === 1'b1)
      ring_out_edge = ring_edges;
  end

  // Writes CONTROL = 1 of a port and checks the edge of its answer on ring_out. With at_release
  // set the write is put on ring_in for edge 3 of a ring reset's release, where the port is
  // still running the update that follows the reset.
  task automatic control_write_timing(int port, bit at_release);
    longint ticket;
    int expected;
    if (at_release) begin
      repeat (2)
        @(posedge ring_clk);
      #1;
      if (ring_edges != 2)
        error($sformatf("timed CONTROL write starts at ring edge %0d", ring_edges));
    end
    ticket = u_ring.post(u_ring.request(1, port + 1, PORT_CONTROL, 1), u_ring.CHECK_DONE, 0,
                         "timed CONTROL write", at_release);
    ring_wait(ticket);
    expected = ring_in_edge + 11;
    if (at_release && expected < 17 - port)
      expected = 17 - port;
    if (ring_out_edge != expected)
      error($sformatf("CONTROL write of port %0d from ring edge %0d answered at edge %0d, not %0d",
                      port, ring_in_edge, ring_out_edge, expected));
  endtask

  // A status read returns the counts as they stand at the port's third core edge after ring edge
  // t + 2 + port, where t takes the request from ring_in. A header error on the link pins at the
  // fifth core edge is counted before the answer leaves but must not be in it. Runs in FULL with
  // the link idle.
  task automatic status_capture_timing(int port);
    logic [31:0] count_before;
    longint ticket;
    ring_read(port + 1, PORT_HEADER_ERRORS, count_before);
    ticket = u_ring.post(u_ring.request(0, port + 1, PORT_HEADER_ERRORS, 0), u_ring.CHECK_VALUE,
                         count_before, "HEADER_ERRORS read just before a header error");
    do
      @(posedge ring_clk);
    while (ring_in_valid !== 1'b1);
    repeat (port + 2)
      @(posedge ring_clk);

    core_cycles(3);
    @(negedge clk_dbg);
    queue_flit(port, make_header(SOURCES + pick(SOURCE_CODES - SOURCES), 0, 1, 1, 0), 0, 0);
    core_cycles(2);
    if (link_valid[port] !== 1'b1 || int'(link_header[port][5:0]) < SOURCES)
      error($sformatf("link %0d: header error not on the pins at the fifth core edge", port));
    ring_wait(ticket);
    ring_expect(port + 1, PORT_HEADER_ERRORS, count_before + 1,
                "HEADER_ERRORS after a header error");
  endtask

  // COMMON STEPS
  task automatic core_cycles(int count);
    repeat (count) begin
      if (test_mode === 1'b1)
        @(posedge scan_clk);
      else if (link_rate_low === 1'b1)
        @(posedge clk_aon);
      else
        @(posedge clk_dbg);
    end
  endtask

  function automatic bit links_running();
    for (int p = 0; p < PORTS; p++)
      if (links[p] == null || !links[p].restarted || links[p].hold)
        return 0;
    return 1;
  endfunction

  task automatic wait_links_running_step(realtime timeout, string what);
    realtime limit = $realtime + timeout;
    while (!links_running()) begin
      if ($realtime > limit) begin
        error($sformatf("links not running %0.0f ns after %s", timeout, what));
        return;
      end
      #5;
    end
  endtask

  task automatic power_on_step();
    // At time zero the pins rise and fall again 10 ps later, before the first clock edge, so the
    // asynchronous resets act from any initial register state.
    if ($realtime == 0) begin
      rst_core_n = 1;
      rst_fab_n = 1;
      rst_tp_n = 1;
      rst_ring_n = 1;
      #0.01;
    end
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_tp_n = 0;
    rst_ring_n = 0;
    hold_allowed = 1;
    rate_change_allowed = 1;
    #(100 + pick(10));
    rst_ring_n = 1;
    rst_core_n = 1;
    #(pick(5));
    rst_fab_n = 1;
    rst_tp_n = 1;
    wait_links_running(3000, "power-on");
    powered = 1;
    hold_allowed = 0;
    rate_change_allowed = 0;
    core_period = test_mode ? SCAN_PERIOD : link_rate_low ? 4.0 : dbg_period;
  endtask

  // Writes RATE and waits until every link runs at the new rate.
  task automatic set_rate_step(bit low);
    int changes = rate_changes;
    realtime limit;
    hold_allowed = 1;
    rate_change_allowed = 1;
    ring_write(TOP, TOP_RATE, 32'(low));
    limit = $realtime + 20000;
    while (link_rate_low !== low || !links_running() || rate_changes == changes) begin
      if ($realtime > limit) begin
        error($sformatf("rate switch to %0d not finished", low));
        break;
      end
      #5;
    end
    core_period = low ? 4.0 : dbg_period;
    hold_allowed = 0;
    rate_change_allowed = 0;
  endtask

  // Either sink may receive while the write is under way and for a settle time after it.
  task automatic set_sink(int value);
    if (value != sink)
      u_scoreboard.sink_changed(value, 1000000, u_scoreboard.messages_completed != 0);
    ring_write(TOP, TOP_SINK, 32'(value));
    if (value != sink)
      u_scoreboard.sink_changed(value, (flush_idle + 1000) * core_period,
                                u_scoreboard.messages_completed != 0);
    sink = value;
  endtask

  task automatic set_flush_idle(int value);
    flush_idle = value;
    ring_write(TOP, TOP_FLUSH_IDLE, 32'(value));
  endtask

  function automatic void traffic(int port, int gap, int length_min, int length_max,
                                  int source_first, int source_count, int message_class,
                                  int error_permille);
    links[port].gap_percent = gap;
    links[port].length_min = length_min;
    links[port].length_max = length_max;
    links[port].source_first = source_first;
    links[port].source_count = source_count;
    links[port].class_fixed = message_class;
    links[port].error_permille = error_permille;
    links[port].round_robin = 0;
    links[port].interleave_percent = 20;
    links[port].mode = 1;
  endfunction

  function automatic void traffic_all(int gap, int length_min, int length_max, int error_permille);
    for (int p = 0; p < PORTS; p++)
      traffic(p, gap, length_min, length_max, 0, SOURCES, -1, error_permille);
  endfunction

  function automatic void queue_flit(int port, logic [15:0] header, int id, int index);
    links[port].queue_header.push_back(header);
    links[port].queue_payload.push_back(make_payload(port, int'(header[5:0]), id, index,
                                                     {random_next(random_state), 32'(index)}));
  endfunction

  // Lets every link finish its open messages and stop.
  task automatic stop_traffic_step();
    realtime limit = $realtime + 40000;
    for (int p = 0; p < PORTS; p++)
      if (links[p].mode == 1)
        links[p].mode = 2;
    for (int p = 0; p < PORTS; p++) begin
      while (links[p].busy || links[p].queue_header.size() != 0) begin
        if ($realtime > limit) begin
          error($sformatf("link %0d cannot finish its messages", p));
          break;
        end
        #10;
      end
      links[p].mode = 0;
    end
  endtask

  // Waits until every expected message and count has left and every credit is back.
  task automatic drain_step(realtime timeout, bit settle);
    realtime limit;
    stop_traffic();
    limit = $realtime + timeout;
    while (!u_scoreboard.settled()) begin
      if ($realtime > limit) begin
        error($sformatf("egress not drained after %0.0f ns: %0d messages outstanding", timeout,
                        u_scoreboard.outstanding));
        break;
      end
      #20;
    end
    while (!credits_home()) begin
      if ($realtime > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (links[p].credits != SLOTS)
            error($sformatf("link %0d holds %0d credits after the drain", p, links[p].credits));
        break;
      end
      #20;
    end
    // Anything that still leaves after this is repeated or invented.
    if (settle)
      core_cycles(flush_idle + 300);
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < PORTS; p++)
      if (links[p].queue_header.size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit credits_home();
    for (int p = 0; p < PORTS; p++)
      if (links[p].credits != SLOTS)
        return 0;
    return 1;
  endfunction

  task automatic check_port_status_step();
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(p + 1, PORT_HEADER_ERRORS, u_scoreboard.header_errors[p], "HEADER_ERRORS");
      ring_expect(p + 1, PORT_OVERFLOWS, u_scoreboard.port_overflows[p], "OVERFLOWS");
      ring_expect(p + 1, PORT_LOSSES, u_scoreboard.port_losses[p], "LOSSES");
      ring_expect(p + 1, PORT_FREE_SLOTS, SLOTS, "FREE_SLOTS");
      if (links[p].credits != SLOTS)
        error($sformatf("link %0d holds %0d credits, the port has %0d free slots", p,
                        links[p].credits, SLOTS));
    end
  endtask

  task automatic final_checks_step();
    logic [31:0] status;
    drain(60000, 1);
    check_port_status();
    ring_read(TOP, TOP_STATUS, status);
    if (status[0] !== link_rate_low || status[1] !== 1'b0)
      error($sformatf("STATUS reads %h with link_rate_low %b and no switch", status,
                      link_rate_low));
    u_scoreboard.final_check();
  endtask

  task automatic core_reset_step(int cycles);
    hold_allowed = 1;
    #(pick(10) * 0.1);
    rst_core_n = 0;
    core_cycles(cycles);
    #(pick(10) * 0.1);
    rst_core_n = 1;
    wait_links_running(5000, "core reset");
    hold_allowed = 0;
  endtask

  // DIRECTED CASES
  task automatic play_case_step(string name, int gap);
    logic [191:0] records [4096];
    int totals [PORTS][3];
    int count = 0;
    core_reset(30);
    u_scoreboard.case_begin();
    for (int i = 0; i < 4096; i++)
      records[i] = '0;
    $readmemh({"tests/cases/", name, ".stim.hex"}, records);
    for (int i = 0; i < 4096 && records[i][191:184] == RECORD_FLIT; i++) begin
      int port = int'(records[i][177:176]);
      links[port].queue_header.push_back(records[i][143:128]);
      links[port].queue_payload.push_back(records[i][127:0]);
      count++;
    end
    if (count == 0)
      error($sformatf("case %s has no flits", name));
    for (int p = 0; p < PORTS; p++) begin
      links[p].gap_percent = gap;
      links[p].mode = 0;
    end
    drain(40000, 0);
    u_scoreboard.case_check({"tests/cases/", name, ".expect.hex"}, totals);
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(p + 1, PORT_HEADER_ERRORS, totals[p][0], "HEADER_ERRORS after a case");
      ring_expect(p + 1, PORT_OVERFLOWS, totals[p][1], "OVERFLOWS after a case");
      ring_expect(p + 1, PORT_LOSSES, totals[p][2], "LOSSES after a case");
    end
  endtask

  // THROUGHPUT
  function automatic int rounded(real value);
    return int'($floor(value + 0.5));
  endfunction

  // Accepted flits per 1,000 core cycles of one port alone at full rate. The credits that came
  // back count as well as the flits sent, so a port that falls behind shows even while the
  // partner still has credits in hand.
  task automatic port_rate_step(int port, int length, int window, output int figure);
    longint cycle_start;
    longint sent;
    longint returned;
    traffic(port, 0, length, length, 5 + port, 1, 0, 0);
    links[port].interleave_percent = 0;
    core_cycles(400);
    #0.2;
    cycle_start = links[port].cycle;
    sent = links[port].flits_sent;
    returned = links[port].credits_received;
    while (links[port].cycle < cycle_start + window) begin
      @(posedge clk_dbg);
      #0.2;
    end
    sent = links[port].flits_sent - sent;
    returned = links[port].credits_received - returned;
    figure = rounded(1000.0 * real'((sent < returned) ? sent : returned) / real'(window));
    $display("port %0d, %0d-flit messages: %0d flits sent, %0d credits back in %0d cycles",
             port, length, sent, returned, window);
    drain(20000, 0);
  endtask

  // Flits written to memory per 1,000 core cycles, over whole bursts.
  task automatic egress_rate(int burst_count, output int figure);
    longint first;
    realtime span;
    longint flits;
    realtime limit = $realtime + 40 * burst_count * 4 * core_period;
    first = u_memory.bursts;
    while (u_memory.bursts <= first + burst_count) begin
      if ($realtime > limit) begin
        error("memory bursts stopped during the egress measurement");
        figure = 0;
        return;
      end
      #5;
    end
    span = u_memory.burst_time[first + burst_count] - u_memory.burst_time[first];
    flits = u_memory.burst_flits[first + burst_count] - u_memory.burst_flits[first];
    figure = rounded(1000.0 * real'(flits) * core_period / span);
    $display("egress: %0d flits in %0d bursts over %0.1f core cycles", flits, burst_count,
             span / core_period);
  endtask

  // RUNS
  task automatic run_workload();
    int egress;
    int port_figure = 1000;
    int figure;
    power_on();
    set_rate(0);
    set_sink(0);
    traffic_all(0, 1, 8, 0);
    core_cycles(1500);
    egress_rate(2048, egress);
    drain(40000, 0);
    // every port alone keeps up with its link, one flit every two cycles
    for (int p = 0; p < PORTS; p++) begin
      for (int length = 1; length <= 8; length += 7) begin
        port_rate(p, length, 4000, figure);
        if (figure < 500)
          error($sformatf("port %0d accepts %0d flits per 1,000 cycles with %0d-flit messages",
                          p, figure, length));
        if (figure < port_figure)
          port_figure = figure;
      end
    end
    final_checks();
    $display("FIGURE egress_flits_per_kcycle %0d", egress);
    $display("FIGURE port_flits_per_kcycle %0d", port_figure);
  endtask

  task automatic rate_switch_once_step(bit low);
    logic [31:0] status;
    set_rate(low);
    ring_read(TOP, TOP_STATUS, status);
    if (status[0] !== low || status[1] !== 1'b0)
      error($sformatf("STATUS reads %h after the switch to rate %0d", status, low));
  endtask

  task automatic run_rate_switch();
    int switches = 0;
    int end_flits = 0;
    int probes = 0;
    bit low = 1;
    power_on();
    set_sink(0);
    u_memory.ready_percent = 80;
    u_trace.ready_percent = 80;
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 20, 1, 3, 0, SOURCES, -1, 10);
      links[p].hold_probe = 1;
    end
    core_cycles(200);
    while (switches < 20) begin
      if (switches % 4 == 2)
        set_sink(1 - sink);
      if (switches == 6) begin
        // A write of the current rate starts no switch.
        ring_write(TOP, TOP_RATE, 32'(low));
        core_cycles(100);
      end
      if (switches == 10 && low) begin
        // The debug PLL may stop while the core runs on clk_aon.
        dbg_running = 0;
        core_cycles(100);
        dbg_running = 1;
        core_cycles(20);
      end
      if (switches == 12 || switches == 16) begin
        // Case L3 of the protocol models. A second write during a switch takes effect when the
        // first ends, so the next switch starts at once. At 12 the write lands early in the first
        // switch, at 16 just after link_rate_low changes, near the fall of switch_request.
        int changes = rate_changes;
        realtime limit = $realtime + 40000;
        hold_allowed = 1;
        rate_change_allowed = 1;
        ring_write(TOP, TOP_RATE, 32'(!low));
        while (switches == 16 && rate_changes == changes && $realtime < limit)
          #1;
        ring_write(TOP, TOP_RATE, 32'(low));
        if (switches == 12 && (rate_changes != changes || !link_hold[0]))
          error("the second rate write did not land during the first switch");
        while (rate_changes < changes + 2 || link_rate_low !== low || !links_running()) begin
          if ($realtime > limit) begin
            error("two rate writes did not give two switches");
            break;
          end
          #5;
        end
        hold_allowed = 0;
        rate_change_allowed = 0;
        switches += 2;
      end else begin
        low = !low;
        rate_switch_once(low);
        switches++;
      end
      core_cycles(100 + pick(200));
    end
    for (int p = 0; p < PORTS; p++) begin
      end_flits += links[p].hold_end_flits;
      probes += links[p].hold_probes;
      links[p].hold_probe = 0;
    end
    $display("rate switch: %0d link_rate_low changes, %0d end flits and %0d loss probes at hold edges",
             rate_changes, end_flits, probes);
    if (rate_changes != 20)
      error($sformatf("%0d rate changes, expected 20", rate_changes));
    if (end_flits < 10 || probes < 10)
      error("too few end flits or count reports met the hold edges");
    final_checks();
  endtask

  // Writes RATE and pulses rst_core_n at one step of the switch that follows, or at a delay after
  // the rise of hold.
  task automatic switch_with_reset(bit low, int step, realtime delay);
    realtime limit;
    int changes = rate_changes;
    hold_allowed = 1;
    rate_change_allowed = 1;
    ring_write(TOP, TOP_RATE, 32'(low));
    while (!link_hold[0])
      #1;
    case (step)
      0: core_cycles(2);
      1: core_cycles(20);
      2: #(pick(200) + 40);
      3: begin
        while (rate_changes == changes)
          #1;
        core_cycles(4);
      end
      default: #(delay);
    endcase
    rst_core_n = 0;
    #(40 + pick(100));
    rst_core_n = 1;
    limit = $realtime + 20000;
    while (link_rate_low !== low || !links_running()) begin
      if ($realtime > limit) begin
        error($sformatf("switch with a core reset at step %0d did not finish", step));
        break;
      end
      #5;
    end
    hold_allowed = 0;
    rate_change_allowed = 0;
    core_period = low ? 4.0 : dbg_period;
    core_cycles(150);
  endtask

  function automatic int restarts_total();
    int total = 0;
    for (int p = 0; p < PORTS; p++)
      total += links[p].restarts;
    return total;
  endfunction

  task automatic wait_restarts(int total);
    realtime limit = $realtime + 5000;
    while (restarts_total() < total) begin
      if ($realtime > limit) begin
        error("no credit restart after a short core reset");
        return;
      end
      #5;
    end
  endtask

  // Core resets at full load with 8-flit messages that cut a memory message whose header is
  // already in memory. Every other reset falls while the memory sink is stalled, so that the
  // framer waits for room between bursts and the cut leaves no partial burst behind. Status
  // counts restart with the core, so DROPPED must read exactly 1 after each cut, and never more
  // than 1 after a core reset alone.
  task automatic cut_message_reset();
    logic [31:0] dropped;
    longint cuts;
    int cut_resets [2] = '{0, 0};
    for (int attempt = 0; attempt < 16; attempt++) begin
      bit stalled = attempt % 2;
      if (cut_resets[stalled] >= 2)
        continue;
      cuts = u_scoreboard.truncations;
      traffic_all(0, 8, 8, 0);
      u_memory.stall = stalled;
      core_cycles(200 + pick(20) + 200 * stalled);
      core_reset(10);
      u_memory.stall = 0;
      core_cycles(200);
      drain(40000, 0);
      ring_read(TOP, TOP_DROPPED, dropped);
      if (u_scoreboard.truncations != cuts) begin
        cut_resets[stalled]++;
        if (dropped != 1)
          error($sformatf("DROPPED reads %0d after a core reset that cut a memory message%s",
                          dropped, stalled ? " behind a stalled sink" : ""));
      end else if (dropped > 1) begin
        error($sformatf("DROPPED reads %0d after one core reset", dropped));
      end
    end
    $display("DROPPED checked after %0d cut messages at full rate and %0d behind a stalled sink",
             cut_resets[0], cut_resets[1]);
    if (cut_resets[0] == 0 || cut_resets[1] == 0)
      error("DROPPED is unchecked after a cut at full rate or behind a stalled sink");
  endtask

  task automatic run_reset_core();
    int restarts;
    realtime switch_span [2];
    power_on();
    set_rate(0);
    set_sink(0);
    traffic_all(10, 1, 8, 15);
    core_cycles(1200);

    // mid-traffic reset, with core status reads at the top and every port timing out across it
    hold_allowed = 1;
    #(pick(10) * 0.1);
    rst_core_n = 0;
    core_cycles(5);
    ring_timeout(TOP, TOP_DROPPED, "DROPPED during a core reset");
    for (int p = 0; p < PORTS; p++)
      ring_timeout(p + 1, PORT_FREE_SLOTS, "FREE_SLOTS during a core reset");
    core_cycles(50);
    if (link_rate_low !== 1'b0)
      error("a core reset alone changed link_rate_low");
    #(pick(10) * 0.1);
    rst_core_n = 1;
    for (int p = 0; p < PORTS; p++)
      links[p].gap_percent = 0;
    wait_links_running(5000, "core reset");
    hold_allowed = 0;
    core_cycles(600);

    // a two-cycle pulse at full load
    restarts = restarts_total();
    hold_allowed = 1;
    #(pick(10) * 0.1);
    rst_core_n = 0;
    core_cycles(2);
    rst_core_n = 1;
    wait_restarts(restarts + PORTS);
    wait_links_running(5000, "a two-cycle core reset");
    hold_allowed = 0;
    core_cycles(300);

    // Case L1 of the protocol models. A one-cycle pulse falls at full rate while a flit is on
    // the link, and then one cycle after a flit. The partners stop as late as they may, so that
    // flits arrive after the port leaves reset and before its restart. Once the port is idle
    // after the restart, the partner must hold exactly SLOTS credits and FREE_SLOTS must read
    // SLOTS.
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < PORTS; p++)
        links[p].stop_late = 1;
      restarts = restarts_total();
      hold_allowed = 1;
      while (link_valid[1] !== 1'b1)
        @(negedge clk_dbg);
      repeat (phase)
        @(negedge clk_dbg);
      rst_core_n = 0;
      @(negedge clk_dbg);
      rst_core_n = 1;
      wait_restarts(restarts + PORTS);
      wait_links_running(5000, "a one-cycle core reset");
      hold_allowed = 0;
      for (int p = 0; p < PORTS; p++)
        links[p].stop_late = 0;
      core_cycles(600);
      drain(40000, 0);
      check_port_status();
      traffic_all(0, 1, 8, 15);
      core_cycles(300);
    end

    // a core reset at each step of a rate switch: after hold, while draining, with the clocks
    // changing and after link_rate_low has changed
    for (int step = 0; step < 4; step++)
      switch_with_reset(step % 2 == 0, step, 0);
    core_cycles(300);

    // Case L4 of the protocol models. The reset falls at six points spread over the time from
    // the rise of hold to the change of link_rate_low that an undisturbed switch takes in that
    // direction, so that it meets the hold count, the drain, quiet and the closed clocks.
    set_rate(1);
    switch_span[1] = rate_change_time - hold_rise_time;
    core_cycles(100);
    set_rate(0);
    switch_span[0] = rate_change_time - hold_rise_time;
    $display("switch from hold to link_rate_low: %0.1f ns to LOW, %0.1f ns to FULL",
             switch_span[1], switch_span[0]);
    for (int point = 0; point < 6; point++) begin
      switch_with_reset(1, 4, switch_span[1] * (2 * point + 1) / 12.0);
      switch_with_reset(0, 4, switch_span[0] * (2 * point + 1) / 12.0);
    end
    core_cycles(300);

    // DROPPED and a core reset that cuts a memory message
    cut_message_reset();

    // reset in LOW with the debug PLL stopped
    set_rate(1);
    dbg_running = 0;
    core_cycles(50);
    core_reset(40);
    core_cycles(200);
    dbg_running = 1;
    core_cycles(20);
    set_rate(0);
    core_cycles(800);
    final_checks();
  endtask

  task automatic sink_reset_pulse_step(bit fabric, int cycles);
    #(pick(10) * 0.05);
    if (fabric)
      rst_fab_n = 0;
    else
      rst_tp_n = 0;
    core_cycles(cycles);
    #(pick(10) * 0.05);
    if (fabric)
      rst_fab_n = 1;
    else
      rst_tp_n = 1;
  endtask

  task automatic check_dropped();
    logic [31:0] dropped;
    ring_read(TOP, TOP_DROPPED, dropped);
    $display("DROPPED reads %0d after %0d sink and %0d core resets", dropped, sink_resets,
             core_resets);
    if (dropped > sink_resets + core_resets)
      error($sformatf("DROPPED reads %0d after %0d resets", dropped, sink_resets + core_resets));
  endtask

  task automatic check_buffer_offset();
    logic [31:0] offset;
    ring_read(TOP, TOP_BUF_OFFSET, offset);
    if (offset !== 32'((u_memory.bursts_since_reset * 64) % u_memory.buffer_bytes()))
      error($sformatf("BUF_OFFSET reads %h after %0d bursts", offset,
                      u_memory.bursts_since_reset));
  endtask

  task automatic run_reset_fab();
    power_on();
    set_rate(0);
    set_sink(0);
    u_memory.ready_percent = 60;
    traffic_all(30, 1, 8, 10);
    core_cycles(1500);
    // in the middle of a burst
    while (u_memory.beat_index == 0)
      @(posedge clk_fab);
    sink_reset_pulse(1, 200);
    core_cycles(1200);
    // with the memory FIFO full
    u_memory.stall = 1;
    core_cycles(800);
    sink_reset_pulse(1, 100);
    core_cycles(100);
    u_memory.stall = 0;
    core_cycles(1200);
    final_checks();
    check_dropped();
    check_buffer_offset();
  endtask

  task automatic run_reset_tp();
    power_on();
    set_rate(0);
    set_sink(1);
    u_trace.ready_percent = 70;
    traffic_all(60, 1, 8, 10);
    core_cycles(1500);
    // in the middle of a frame
    while (u_trace.word_index < 3)
      @(posedge clk_tp);
    sink_reset_pulse(0, 200);
    core_cycles(1200);
    // with the trace FIFO full
    u_trace.stall = 1;
    core_cycles(800);
    sink_reset_pulse(0, 100);
    core_cycles(100);
    u_trace.stall = 0;
    core_cycles(1200);
    // While the framer writes 8-flit messages into a FIFO with room. Each pulse falls at a
    // different time after the last release, while the emptied FIFO fills, so that a message in
    // progress is cut and its rest must be dropped before the next frame.
    traffic_all(0, 8, 8, 0);
    core_cycles(300);
    sink_reset_pulse(0, 2);
    for (int i = 0; i < 4; i++) begin
      core_cycles(90 + 23 * i);
      sink_reset_pulse(0, 2);
    end
    core_cycles(600);
    final_checks();
    check_dropped();
  endtask

  // The memory sink restarts after a ring reset, and the messages it cuts are lost as in a
  // fabric reset. The clear waits for the bursts already presented, hence the longer grace.
  task automatic memory_restart_seen(realtime grace);
    sink_resets++;
    u_scoreboard.sink_reset(grace);
    fork
      begin
        #(grace);
        u_scoreboard.snapshot_counts();
      end
    join_none
  endtask

  // A ring reset alone while the memory sink writes a 4 KB buffer of its own, in the W beats of
  // a burst (0), or held for 400 ns while the memory is stalled and an address waits (1). The
  // memory model keeps the old window, so every burst after the reset must continue in it.
  // The access in the first ring cycle after the release is a read of BUF_SIZE (0), which must
  // return the default, or a write of BUF_BASE (1), which must not be undone by the defaults.
  task automatic ring_reset_memory(int phase);
    logic [31:0] base = 32'h0010_0000 + 32'(phase) * 32'h0004_0000;
    logic [31:0] base_after = (phase == 1) ? 32'h0020_0000 : 32'h0;
    longint bursts_after;
    logic [31:0] offset;
    u_memory.reset_stream();
    ring_write(TOP, TOP_BUF_BASE, base);
    ring_write(TOP, TOP_BUF_SIZE, 32'h1000);
    u_memory.buffer_base = base;
    u_memory.buffer_size = 32'h1000;
    u_memory.restart_addresses();
    u_memory.ready_percent = 60;
    u_memory.error_bursts = 1;
    set_sink(0);
    traffic_all(10, 1, 8, 0);
    core_cycles(700 + pick(200));

    if (phase == 1) begin
      u_memory.stall = 1;
      core_cycles(150);
      if (axi_awvalid !== 1'b1)
        error("no burst waits for axi_awready at the ring reset");
    end else begin
      while (u_memory.beat_index == 0)
        @(posedge clk_fab);
    end
    #(pick(10) * 0.1);
    rst_ring_n = 0;
    if (phase == 1)
      #(400);
    else
      #(0.6);

    // The access reaches the top node in the first ring cycle after the synchronized release,
    // while the old values are still in the registers.
    @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1;
    u_scoreboard.sink_changed(1, (flush_idle + 1000) * core_period + 1000, 1);
    sink = 1;
    flush_idle = FLUSH_IDLE_DEFAULT;
    @(posedge clk_ring);
    if (phase == 1)
      ring_write(TOP, TOP_BUF_BASE, base_after);
    else
      ring_expect(TOP, TOP_BUF_SIZE, 32'h10000, "BUF_SIZE in the first cycle after a ring reset");
    memory_restart_seen(phase == 1 ? 800 : 400);
    if (phase == 1) begin
      #(300);
      u_memory.stall = 0;
    end

    // The presented bursts finish in the old buffer, and none follows the clear.
    #(500);
    bursts_after = u_memory.bursts;
    core_cycles(400);
    if (u_memory.bursts != bursts_after)
      error($sformatf("%0d bursts written after the memory sink restarted",
                      u_memory.bursts - bursts_after));
    ring_read(TOP, TOP_BUF_OFFSET, offset);
    if (offset !== 0)
      error($sformatf("BUF_OFFSET reads %h after the memory sink restarted", offset));
    ring_expect(TOP, TOP_MEM_ERRORS, 32'(u_memory.errors_answered),
                "MEM_ERRORS after the memory sink restarted");
    ring_expect(TOP, TOP_BUF_BASE, base_after, "BUF_BASE after a ring reset");
    ring_expect(TOP, TOP_BUF_SIZE, 32'h10000, "BUF_SIZE after a ring reset");
    ring_expect(TOP, TOP_SINK, 1, "SINK after a ring reset");
    u_memory.ready_percent = 100;
  endtask

  task automatic run_reset_ring();
    logic [47:0] response;
    bit lost;
    bit written;
    logic [31:0] data;
    power_on();
    set_rate(0);
    set_sink(0);
    set_flush_idle(100);
    ring_write(TOP, TOP_BUF_SIZE, 32'h20000);
    u_memory.buffer_size = 32'h20000;
    ring_write(1, PORT_CONTROL, 0);
    ring_write(3, PORT_CONTROL, 0);
    traffic_all(20, 1, 8, 0);
    core_cycles(800);

    // A word in flight is lost. Every ring register but RATE returns to its default at the
    // release, so the stream moves to the trace sink and the memory sink restarts.
    fork
      ring_access(0, 4, PORT_FREE_SLOTS, 0, response, lost);
      begin
        repeat (3) @(posedge clk_ring);
        #1.3;
        rst_ring_n = 0;
      end
    join
    if (!lost)
      error($sformatf("ring word in flight across a ring reset came back as %h", response));
    repeat (20) @(posedge clk_ring);

    // A write in the first cycle after the release is either done whole or lost.
    @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1;
    u_scoreboard.sink_changed(1, (flush_idle + 1000) * core_period, 1);
    sink = 1;
    flush_idle = FLUSH_IDLE_DEFAULT;
    begin
      longint ticket = u_ring.post(u_ring.request(1, TOP, TOP_FLUSH_IDLE, 32'h1234),
                                   u_ring.CHECK_NONE, 0, "write at the release", 1);
      ring_wait(ticket);
      response = u_ring.response_word[ticket];
      written = !u_ring.response_lost[ticket];
    end
    memory_restart_seen(400);
    if (written && (response[47] !== 1'b1 || response[42] !== 1'b0))
      error($sformatf("write after the ring reset answered %h", response));
    ring_read(TOP, TOP_FLUSH_IDLE, data);
    if (data !== (written ? 32'h1234 : 32'(FLUSH_IDLE_DEFAULT)))
      error($sformatf("FLUSH_IDLE reads %h, the write after the reset %s", data,
                      written ? "was answered" : "was lost"));
    set_flush_idle(FLUSH_IDLE_DEFAULT);
    ring_expect(TOP, TOP_RATE, 0, "RATE after a ring reset");
    ring_expect(TOP, TOP_SINK, 1, "SINK after a ring reset");
    ring_expect(TOP, TOP_BUF_BASE, 0, "BUF_BASE after a ring reset");
    ring_expect(TOP, TOP_BUF_SIZE, 32'h10000, "BUF_SIZE after a ring reset");
    for (int p = 0; p < PORTS; p++)
      ring_expect(p + 1, PORT_CONTROL, 1, "CONTROL after a ring reset");
    if (link_rate_low !== 1'b0)
      error("a ring reset changed the rate");
    core_cycles(800);

    // CONTROL write timing, at rest and from edge 3 after a ring reset
    for (int p = 0; p < PORTS; p++)
      control_write_timing(p, 0);
    for (int p = 0; p < PORTS; p++) begin
      #(pick(10) * 0.1);
      rst_ring_n = 0;
      repeat (3)
        @(posedge clk_ring);
      #0.5;
      rst_ring_n = 1;
      control_write_timing(p, 1);
    end

    ring_reset_memory(0);
    ring_reset_memory(1);
    final_checks();
    check_dropped();
    if (u_memory.responses_taken != u_memory.bursts || u_memory.addresses.size() != 0 ||
        u_memory.beats.size() != 0)
      error($sformatf("%0d bursts written, %0d responses taken, %0d addresses and %0d beats left",
                      u_memory.bursts, u_memory.responses_taken, u_memory.addresses.size(),
                      u_memory.beats.size()));
  endtask

  task automatic run_errors();
    logic [47:0] response;
    bit lost;
    logic [31:0] errors_read;
    power_on();
    set_rate(0);
    set_sink(0);
    u_memory.ready_percent = 90;
    play_case("rules", 30);
    play_case("errors", 20);
    play_case("interleave", 0);
    credit_bound();

    // random traffic with every kind of error
    traffic_all(15, 1, 8, 120);
    u_memory.error_bursts = 3;
    core_cycles(1000);
    // reports of two ports held back, counted and then sent while the other two report, so that
    // every CONTROL write is seen to reach its port
    for (int pair = 0; pair < 2; pair++) begin
      for (int p = 1 - pair; p < PORTS; p += 2) begin
        ring_write(p + 1, PORT_CONTROL, 0);
        u_scoreboard.block_reports(p, 1, $realtime + 1500 * core_period);
      end
      core_cycles(2500);
      for (int p = 1 - pair; p < PORTS; p += 2) begin
        u_scoreboard.block_reports(p, 0, 0);
        ring_write(p + 1, PORT_CONTROL, 1);
      end
      core_cycles(1000);
    end
    start_storm();
    saturated_losses();
    report_sources(3);
    report_turns(48);

    // ring error responses
    for (int i = 0; i < 3; i++) begin
      ring_error(0, TOP, (i == 0) ? 8'h0A : (i == 1) ? 8'h7F : 8'hFF, "unmapped top read");
      ring_error(1, TOP, (i == 0) ? 8'h0A : (i == 1) ? 8'h7F : 8'hFF, "unmapped top write");
    end
    for (int p = 0; p < PORTS; p++) begin
      ring_error(0, p + 1, 8'h06, "unmapped port read");
      ring_error(1, p + 1, 8'hC3, "unmapped port write");
    end
    for (int node = 5; node < 8; node++) begin
      ring_access(pick(2), node, pick(256), random_next(random_state), response, lost);
      if (lost)
        error($sformatf("word for node %0d did not come back", node));
    end
    final_checks();
    ring_read(TOP, TOP_MEM_ERRORS, errors_read);
    if (errors_read !== 32'(u_memory.errors_answered))
      error($sformatf("MEM_ERRORS reads %0d after %0d error responses", errors_read,
                      u_memory.errors_answered));
  endtask

  // A credit leaves at most six core cycles after its flit is dropped, while the link runs. Every
  // port gets only header errors at full rate, so each credit answers the oldest flit still
  // outstanding. Seen from the partner, the bound is 7 cycles from the edge that takes the flit
  // into the pin register: the header is checked in the cycle after that edge, and the partner
  // samples the credit one edge after it leaves.
  task automatic credit_bound();
    realtime limit;
    drain(40000, 0);
    for (int p = 0; p < PORTS; p++) begin
      links[p].watch_sent.delete();
      links[p].credit_delay_max = 0;
      links[p].credits_watched = 0;
      links[p].credit_limit = 7;
      links[p].credit_watch = 1;
      links[p].gap_percent = 0;
      for (int i = 0; i < 64; i++)
        queue_flit(p, make_header(SOURCES + i % (SOURCE_CODES - SOURCES), i % 4, i % 2, i % 5 == 0,
                                  i), 32'h4800_0000 + i, 0);
    end
    limit = $realtime + 20000;
    while (!credits_home() || !queues_empty()) begin
      if ($realtime > limit) begin
        error("credits of dropped flits did not come home");
        break;
      end
      #10;
    end
    for (int p = 0; p < PORTS; p++) begin
      links[p].credit_watch = 0;
      $display("port %0d: %0d credits of dropped flits, the latest %0d cycles after its flit",
               p, links[p].credits_watched, links[p].credit_delay_max);
      if (links[p].credits_watched != 64 || links[p].watch_sent.size() != 0)
        error($sformatf("port %0d returned %0d credits for 64 dropped flits", p,
                        links[p].credits_watched));
    end
  endtask

  // Counts of a source saturate at 255 between two reports. With the reports of port 1 held
  // back, one source sends 132 start flits, each abandoning the open message and each with a
  // sequence gap, and the report that follows must carry 255 losses. The last flit also ends its
  // message, so that no slot stays open.
  task automatic saturated_losses();
    int source = 5;
    int sequence_number;
    int losses_before;
    int losses;
    int overflows_reported;
    int losses_reported;
    drain(40000, 0);
    ring_write(2, PORT_CONTROL, 0);
    core_cycles(50);
    u_scoreboard.block_reports(1, 1, $realtime);
    losses_before = u_scoreboard.loss_events[1][source];
    overflows_reported = u_scoreboard.overflow_reported[1][source];
    losses_reported = u_scoreboard.loss_reported[1][source];
    sequence_number = int'(u_scoreboard.expected_sequence[1][source]) + 1;
    for (int i = 0; i < 132; i++) begin
      queue_flit(1, make_header(source, i % 4, 1, i == 131, sequence_number), 32'h4A00_0000 + i,
                 0);
      sequence_number += 2;
    end
    links[1].gap_percent = 0;
    while (links[1].queue_header.size() != 0)
      core_cycles(10);
    core_cycles(50);
    losses = u_scoreboard.loss_events[1][source] - losses_before;
    u_scoreboard.saturate_losses(1, source, losses);
    u_scoreboard.block_reports(1, 0, 0);
    ring_write(2, PORT_CONTROL, 1);
    drain(40000, 0);
    if (u_scoreboard.overflow_reported[1][source] != overflows_reported ||
        u_scoreboard.loss_reported[1][source] - losses_reported != 255)
      error($sformatf("port 1 source %0d reported %0d overflows and %0d losses after %0d losses",
                      source, u_scoreboard.overflow_reported[1][source] - overflows_reported,
                      u_scoreboard.loss_reported[1][source] - losses_reported, losses));
  endtask

  // Every source in turn gets one loss, a one-flit message with a sequence gap, while the source
  // eight apart overflows at full rate, so that each report is offered while another source holds
  // an overflow count. A report must carry its own source's counts and clear them, and nothing
  // that another source counted.
  task automatic report_sources(int rounds);
    int sequence_number [PORTS][SOURCES];
    int id;
    drain(40000, 0);
    for (int p = 0; p < PORTS; p++) begin
      id = 32'h4C00_0000 + 65536 * p;
      for (int s = 0; s < SOURCES; s++)
        sequence_number[p][s] = int'(u_scoreboard.expected_sequence[p][s]);
      for (int round = 0; round < rounds; round++) begin
        for (int s = 0; s < SOURCES; s++) begin
          int other = (s + SOURCES / 2) % SOURCES;
          queue_flit(p, make_header(s, round % 4, 1, 1, sequence_number[p][s] + 1), id, 0);
          sequence_number[p][s] += 2;
          id++;
          for (int message = 0; message < 2; message++) begin
            for (int i = 0; i < MAX_FLITS; i++)
              queue_flit(p, make_header(other, 1, i == 0, 0, sequence_number[p][other]), id, i);
            sequence_number[p][other]++;
            id++;
          end
        end
      end
      links[p].gap_percent = 0;
    end
    while (!queues_empty())
      core_cycles(10);
    drain(40000, 0);
  endtask

  // With reports off, every source of every port completes a message and then one with a
  // sequence gap, so that each holds one loss. Reports are then turned on again, ports 0 and 2
  // stay at rest, and on ports 1 and 3 the odd sources in turn send messages with a gap, one
  // flit every two cycles, so that each counts a loss every 16 cycles. The first 16 reports of
  // every port must come as a rotation of its sources, and the scoreboard fails a source that
  // holds a count while more than SOURCES reports of other sources pass it.
  task automatic report_turns(int rounds);
    int sequence_number [PORTS][SOURCES];
    int id [PORTS];
    int reported [$];
    string order;
    bit in_turn;
    drain(40000, 0);

    // one loss on every source, reports off
    for (int p = 0; p < PORTS; p++) begin
      ring_write(p + 1, PORT_CONTROL, 0);
      u_scoreboard.watch_turns(p, 1);
    end
    core_cycles(50);
    for (int p = 0; p < PORTS; p++) begin
      u_scoreboard.block_reports(p, 1, $realtime);
      id[p] = 32'h4E00_0000 + 65536 * p;
      for (int s = 0; s < SOURCES; s++)
        sequence_number[p][s] = int'(u_scoreboard.expected_sequence[p][s]);
      for (int gap = 0; gap <= 5; gap += 5) begin
        for (int s = 0; s < SOURCES; s++) begin
          queue_flit(p, make_header(s, 0, 1, 1, sequence_number[p][s] + gap), id[p], 0);
          id[p]++;
        end
      end
      for (int s = 0; s < SOURCES; s++)
        sequence_number[p][s] += 6;
      links[p].gap_percent = 0;
    end
    while (!queues_empty())
      core_cycles(10);
    core_cycles(200);

    // reports on, odd ports under load
    for (int p = 0; p < PORTS; p++) begin
      u_scoreboard.block_reports(p, 0, 0);
      ring_write(p + 1, PORT_CONTROL, 1);
      if (p % 2 == 1) begin
        for (int round = 0; round < rounds; round++) begin
          for (int s = 1; s < SOURCES; s += 2) begin
            queue_flit(p, make_header(s, 0, 1, 1, sequence_number[p][s] + 1), id[p], 0);
            sequence_number[p][s] += 2;
            id[p]++;
          end
        end
      end
    end
    drain(40000, 0);

    for (int p = 0; p < PORTS; p++) begin
      reported = u_scoreboard.turn_order[p];
      order = "";
      in_turn = reported.size() >= SOURCES;
      for (int i = 0; i < SOURCES && i < reported.size(); i++) begin
        order = {order, $sformatf(" %0d", reported[i])};
        if (i > 0 && reported[i] != (reported[i - 1] + 1) % SOURCES)
          in_turn = 0;
      end
      if (!in_turn)
        error($sformatf("the first count reports of port %0d take the sources%s", p, order));
      u_scoreboard.watch_turns(p, 0);
    end
  endtask

  // Ports 0 and 1 send only start flits, each abandoning the open message of its source, while
  // ports 2 and 3 carry ordinary messages that must keep moving.
  task automatic start_storm();
    longint moved [PORTS];
    int sequence_number [2][SOURCES];
    stop_traffic();
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SOURCES; s++)
        sequence_number[p][s] = int'(u_scoreboard.expected_sequence[p][s]);
      for (int i = 0; i < 640; i++) begin
        queue_flit(p, make_header(i % SOURCES, 0, 1, 0, sequence_number[p][i % SOURCES]),
                   32'h4000_0000 + 65536 * p + i, 0);
        sequence_number[p][i % SOURCES]++;
      end
      for (int s = 0; s < SOURCES; s++)
        queue_flit(p, make_header(s, 0, 0, 1, 0), 32'h4100_0000 + 65536 * p + s, 1);
      links[p].gap_percent = 0;
    end
    for (int p = 2; p < PORTS; p++)
      traffic(p, 0, 1, 8, 0, SOURCES, -1, 0);
    for (int p = 0; p < PORTS; p++)
      moved[p] = u_scoreboard.messages_port[p];
    core_cycles(1200);
    for (int p = 2; p < PORTS; p++)
      if (u_scoreboard.messages_port[p] - moved[p] < 40)
        error($sformatf("port %0d moved %0d messages while ports 0 and 1 sent only starts", p,
                        u_scoreboard.messages_port[p] - moved[p]));
    stop_traffic();
  endtask

  // Every source of every port abandons messages of one or two slots back to back at full rate,
  // so that each port pushes a discard descriptor for every flit or every second flit. Completed
  // 8-flit messages wait behind a stalled memory sink and are read while the flood starts, so
  // that message walks take the link bank from the discard walks. The partner stops 16 cycles
  // after hold rises, the latest that the interface allows. One-slot messages must raise hold.
  task automatic discard_flood(int slots, int rounds, int preload, bit hold_wanted);
    int sequence_number [PORTS][SOURCES];
    int held [PORTS];
    int id;
    drain(40000, 0);
    u_memory.stall = 1;
    for (int p = 0; p < PORTS; p++) begin
      id = 32'h7000_0000 + 32'h0100_0000 * slots + 65536 * p;
      for (int s = 0; s < SOURCES; s++)
        sequence_number[p][s] = int'(u_scoreboard.expected_sequence[p][s]);
      for (int message = 0; message < preload; message++) begin
        int s = message % SOURCES;
        for (int i = 0; i < MAX_FLITS; i++)
          queue_flit(p, make_header(s, s % 4, i == 0, i == MAX_FLITS - 1, sequence_number[p][s]),
                     id + message, i);
        sequence_number[p][s]++;
      end
      links[p].gap_percent = 0;
    end
    while (!queues_empty())
      core_cycles(10);
    core_cycles(100);

    // flood
    hold_allowed = 1;
    for (int p = 0; p < PORTS; p++) begin
      id = 32'h7000_0000 + 32'h0100_0000 * slots + 65536 * p + 256;
      for (int round = 0; round < rounds; round++)
        for (int index = 0; index < slots; index++)
          for (int s = 0; s < SOURCES; s++)
            queue_flit(p, make_header(s, round % 4, index == 0, 0, sequence_number[p][s] + round),
                       id + SOURCES * round + s, index);
      for (int s = 0; s < SOURCES; s++)
        queue_flit(p, make_header(s, (rounds - 1) % 4, 0, 1, 0), id + SOURCES * (rounds - 1) + s,
                   slots);
      links[p].stop_latency_max = 16;
      links[p].stop_late = 1;
      held[p] = 0;
    end
    u_memory.stall = 0;
    while (!queues_empty()) begin
      core_cycles(1);
      for (int p = 0; p < PORTS; p++)
        held[p] += int'(link_hold[p] === 1'b1);
    end
    drain(40000, 0);
    hold_allowed = 0;
    for (int p = 0; p < PORTS; p++) begin
      links[p].stop_latency_max = 3;
      links[p].stop_late = 0;
      $display("discard flood, %0d-slot messages: link %0d held for %0d cycles", slots, p,
               held[p]);
      if (hold_wanted && held[p] == 0)
        error($sformatf("link %0d never held while its discard queue filled", p));
    end
    check_port_status();
  endtask

  // A few sources overflow once each, in a random interleaving, and no flit follows the last
  // abandon. Completed 8-flit messages wait behind a stalled memory sink and are read while the
  // overflows arrive, and every discard walk holds back the link writes behind it, so that the
  // write buffer holds flits ahead of each walk and retires them late. Each walk waits for exactly
  // those flits, and with no later traffic nothing else can release it, so the drain finds any
  // walk that was never made.
  task automatic discard_tail(int round, int sources, int preload);
    int sequence_number [PORTS][SOURCES];
    int sent [SOURCES];
    int id;
    drain(40000, 0);
    u_memory.stall = 1;
    for (int p = 0; p < PORTS; p++) begin
      id = 32'h7400_0000 + 32'h0010_0000 * round + 65536 * p;
      for (int s = 0; s < SOURCES; s++)
        sequence_number[p][s] = int'(u_scoreboard.expected_sequence[p][s]);
      for (int message = 0; message < preload; message++) begin
        int s = message % SOURCES;
        for (int i = 0; i < MAX_FLITS; i++)
          queue_flit(p, make_header(s, s % 4, i == 0, i == MAX_FLITS - 1, sequence_number[p][s]),
                     id + message, i);
        sequence_number[p][s]++;
      end
      links[p].gap_percent = 0;
    end
    while (!queues_empty())
      core_cycles(10);
    core_cycles(100);

    // overflows
    for (int p = 0; p < PORTS; p++) begin
      id = 32'h7400_0000 + 32'h0010_0000 * round + 65536 * p + 256;
      for (int s = 0; s < SOURCES; s++)
        sent[s] = 0;
      for (int step = 0; step < sources * MAX_FLITS; step++) begin
        int s = pick(sources);
        while (sent[s] == MAX_FLITS)
          s = (s + 1) % sources;
        queue_flit(p, make_header(s, 2, sent[s] == 0, 0, sequence_number[p][s]), id + s, sent[s]);
        sent[s]++;
      end
    end
    u_memory.stall = 0;
    while (!queues_empty())
      core_cycles(10);
    drain(40000, 0);
  endtask

  // One-flit messages from four sources fill port 0 behind a stalled sink and then drain in
  // order once the sink moves again.
  task automatic stalled_sink(bit trace);
    realtime limit = $realtime + 20000;
    longint sent = links[0].flits_sent;
    if (trace)
      u_trace.stall = 1;
    else
      u_memory.stall = 1;
    traffic(0, 0, 1, 1, 0, 4, -1, 0);
    links[0].interleave_percent = 100;
    while (links[0].credits != 0 || links[0].flits_sent - sent < SLOTS) begin
      if ($realtime > limit) begin
        error($sformatf("%0d one-flit messages and %0d credits left behind a stalled sink",
                        links[0].flits_sent - sent, links[0].credits));
        break;
      end
      #10;
    end
    core_cycles(300);
    if (links[0].credits != 0)
      error($sformatf("credits returned while the sink is stalled (%0d)", links[0].credits));
    links[0].mode = 0;
    u_trace.stall = 0;
    u_memory.stall = 0;
    drain(40000, 0);
  endtask

  // The port at full rate with one-flit messages of one class.
  task automatic review_one_class();
    int figure;
    port_rate(3, 1, 2000, figure);
    if (figure < 500)
      error($sformatf("one-flit messages of one class give %0d flits per 1,000 cycles", figure));
  endtask

  task automatic review_flush_step(int idle, int length);
    realtime sent_at;
    longint first = u_memory.bursts;
    longint burst;
    realtime limit;
    logic [127:0] flit;
    if (idle != flush_idle)
      set_flush_idle(idle);
    core_cycles(flush_idle + 100);
    first = u_memory.bursts;
    for (int i = 0; i < length; i++)
      queue_flit(2, make_header(9, 1, i == 0, i == length - 1,
                                u_scoreboard.expected_sequence[2][9]), 32'h7000_0000 + idle, i);
    sent_at = $realtime;
    limit = $realtime + (idle + 400) * core_period;
    while (u_memory.bursts == first) begin
      if ($realtime > limit) begin
        error($sformatf("a single %0d-flit message did not reach memory with FLUSH_IDLE %0d",
                        length, idle));
        return;
      end
      #5;
    end
    burst = first;
    if (u_memory.burst_time[burst] - sent_at < idle * core_period)
      error($sformatf("burst padded %0.1f cycles after the message, FLUSH_IDLE is %0d",
                      (u_memory.burst_time[burst] - sent_at) / core_period, idle));
    for (int k = length + 1; k < 4; k++) begin
      flit = u_memory.memory[longint'(u_memory.burst_address[burst] >> 4) + k];
      if (flit != FILLER)
        error($sformatf("flit %0d of the flushed burst is %h, not a filler", k, flit));
    end
  endtask

  // Case P1 of the protocol models. An 8-flit message completes, and at once an overlong message
  // and a message under a new start are abandoned, a few cycles after their last flits, so that
  // the bank is reading while their link writes may still wait in the write buffer. One-flit
  // messages before them move the abandonment across the read. Each round first passes four
  // interleaved messages through the low slots, so that a link entry read before its write
  // lands points the walk at a wrong slot.
  task automatic abandon_during_read();
    for (int round = 0; round < 16; round++) begin
      int first = 4 * (round % (SOURCES / 4));
      int id = 32'h5800_0000 + 16 * round;
      int sequence_number [4];
      for (int s = 0; s < 4; s++)
        sequence_number[s] = int'(u_scoreboard.expected_sequence[2][(first + 4 + s) % SOURCES]);
      for (int i = 0; i < MAX_FLITS; i++)
        for (int s = 0; s < 4; s++)
          queue_flit(2, make_header((first + 4 + s) % SOURCES, 3, i == 0, i == MAX_FLITS - 1,
                                    sequence_number[s]), id + 8 + s, i);
      links[2].gap_percent = 0;
      while (links[2].queue_header.size() != 0)
        core_cycles(10);
      core_cycles(60);
      for (int s = 0; s < 4; s++)
        sequence_number[s] = int'(u_scoreboard.expected_sequence[2][first + s]);
      for (int i = 0; i < 6; i++)
        queue_flit(2, make_header(first, 0, i == 0, 0, sequence_number[0]), id, i);
      for (int i = 0; i < 8; i++)
        queue_flit(2, make_header(first + 2, 1, i == 0, i == 7, sequence_number[2]), id + 2, i);
      for (int i = 0; i < (round / 2) % 4; i++)
        queue_flit(2, make_header(first + 3, 2, 1, 1, sequence_number[3] + i), id + 4 + i, 0);
      for (int order = 0; order < 2; order++) begin
        if ((order == 0) == (round % 2 == 0)) begin
          // a seventh and an eighth flit without end
          queue_flit(2, make_header(first, 0, 0, 0, sequence_number[0]), id, 6);
          queue_flit(2, make_header(first, 0, 0, 0, sequence_number[0]), id, 7);
        end else begin
          // two flits, then a one-flit message under a new start
          queue_flit(2, make_header(first + 1, 3, 1, 0, sequence_number[1]), id + 1, 0);
          queue_flit(2, make_header(first + 1, 3, 0, 0, sequence_number[1]), id + 1, 1);
          queue_flit(2, make_header(first + 1, 3, 1, 1, sequence_number[1] + 1), id + 3, 0);
        end
      end
      links[2].gap_percent = 0;
      while (links[2].queue_header.size() != 0)
        core_cycles(10);
      core_cycles(60);
    end
    drain(40000, 0);
  endtask

  // Cases P2 and P3 of the protocol models with the bank busy. Behind a stalled memory sink,
  // port 3 holds one-flit messages of class 1 in both chains and an 8-flit message of class 0.
  // Once the sink moves, the 8-flit message is read first and the first chain's head can be
  // granted as that read ends. A third message of class 1 comes 0 to 11 cycles after the sink
  // moves, so that in some rounds its append and the link write to the head of the first chain
  // wait for that read, and meet the grant and the pop.
  task automatic append_during_read();
    for (int round = 0; round < 12; round++) begin
      int first = 4 * (round % (SOURCES / 4));
      int id = 32'h3800_0000 + 8 * round;
      int sequence_number [4];
      for (int s = 0; s < 4; s++)
        sequence_number[s] = int'(u_scoreboard.expected_sequence[3][first + s]);
      u_memory.stall = 1;
      for (int p = 0; p < 3; p++)
        traffic(p, 0, 8, 8, 0, SOURCES, 3, 0);
      core_cycles(200);
      for (int p = 0; p < 3; p++)
        links[p].mode = 2;
      for (int s = 0; s < 2; s++)
        queue_flit(3, make_header(first + s, 1, 1, 1, sequence_number[s]), id + s, 0);
      for (int i = 0; i < MAX_FLITS; i++)
        queue_flit(3, make_header(first + 3, 0, i == 0, i == MAX_FLITS - 1, sequence_number[3]),
                   id + 3, i);
      links[3].gap_percent = 0;
      while (links[3].queue_header.size() != 0)
        core_cycles(1);
      core_cycles(20);
      u_memory.stall = 0;
      core_cycles(round);
      queue_flit(3, make_header(first + 2, 1, 1, 1, sequence_number[2]), id + 2, 0);
      core_cycles(60);
      stop_traffic();
    end
    drain(40000, 0);
  endtask

  // Case P4 of the protocol models with the sink idle. On port 1 an 8-flit message of class 0 is
  // read while a new start abandons an open message of 3 or 4 slots, so that the discard walk
  // follows the read on the link bank. The last flit of a class 1 message of 2 to 8 flits comes
  // just after, alone in its chain, and the link parts of a class 2 message behind it wait for
  // the walk. Its head must not be offered until its closing entry is written, and every message
  // of the case must reach memory.
  task automatic closing_entry_open();
    int ids [$];
    for (int round = 0; round < 28; round++) begin
      int length = 2 + round / 4;
      int walk = 3 + (round / 2) % 2;
      int spacing = round % 2;
      int id = 32'h7100_0000 + 16 * round;
      int sequence_number [4];
      int index = 0;
      for (int s = 0; s < 4; s++)
        sequence_number[s] = int'(u_scoreboard.expected_sequence[1][s]);
      for (int i = 0; i < walk; i++)
        queue_flit(1, make_header(0, 3, i == 0, 0, sequence_number[0]), id, i);
      for (int i = 0; i < length - 1; i++)
        queue_flit(1, make_header(1, 1, i == 0, 0, sequence_number[1]), id + 1, i);
      for (int i = 0; i < MAX_FLITS; i++)
        queue_flit(1, make_header(2, 0, i == 0, i == MAX_FLITS - 1, sequence_number[2]), id + 2,
                   i);
      for (int i = 0; i < 2; i++)
        queue_flit(1, make_header(3, 2, i == 0, 0, sequence_number[3]), id + 3, index++);
      queue_flit(1, make_header(0, 3, 1, 1, sequence_number[0] + 1), id + 4, 0);
      for (int i = 0; i < spacing; i++)
        queue_flit(1, make_header(3, 2, 0, 0, sequence_number[3]), id + 3, index++);
      queue_flit(1, make_header(1, 1, 0, 1, sequence_number[1]), id + 1, length - 1);
      for (; index < MAX_FLITS; index++)
        queue_flit(1, make_header(3, 2, 0, index == MAX_FLITS - 1, sequence_number[3]), id + 3,
                   index);
      ids.push_back(id + 1);
      links[1].gap_percent = 0;
      while (links[1].queue_header.size() != 0)
        core_cycles(1);
      core_cycles(40);
    end
    drain(40000, 0);
    foreach (ids[i])
      if (!u_scoreboard.matched_keys.exists(u_scoreboard.message_key(1, ids[i])))
        error($sformatf("port 1 message %0d completed alone in its chain and never left", ids[i]));
  endtask

  // Case P2 of the protocol models behind a discard walk. Behind a stalled memory sink, port 2
  // holds one-flit messages of class 1 in both chains and an open message of 3 to 7 slots. The
  // sink moves, and 0 to 7 cycles later a new start abandons the open message while a third
  // message of class 1 completes. In some rounds the walk holds the link bank while the append
  // that writes the first head's closing entry waits, and the grant of that lone head meets it.
  task automatic bypass_behind_walk();
    for (int round = 0; round < 40; round++) begin
      int delay = round % 8;
      int walk = 3 + (round / 8) % 5;
      int id = 32'h7300_0000 + 16 * round;
      int sequence_number [4];
      for (int s = 0; s < 4; s++)
        sequence_number[s] = int'(u_scoreboard.expected_sequence[2][4 + s]);
      u_memory.stall = 1;
      traffic(0, 0, 8, 8, 0, SOURCES, 3, 0);
      core_cycles(200);
      links[0].mode = 2;
      queue_flit(2, make_header(4, 1, 1, 1, sequence_number[0]), id, 0);
      queue_flit(2, make_header(5, 1, 1, 1, sequence_number[1]), id + 1, 0);
      for (int i = 0; i < walk; i++)
        queue_flit(2, make_header(6, 2, i == 0, 0, sequence_number[2]), id + 2, i);
      links[2].gap_percent = 0;
      while (links[2].queue_header.size() != 0)
        core_cycles(1);
      core_cycles(20);
      u_memory.stall = 0;
      core_cycles(delay);
      queue_flit(2, make_header(6, 2, 1, 1, sequence_number[2] + 1), id + 3, 0);
      queue_flit(2, make_header(7, 1, 1, 1, sequence_number[3]), id + 4, 0);
      core_cycles(60);
      stop_traffic();
    end
    drain(40000, 0);
  endtask

  // Case L2 of the protocol models, as far as SOURCES allows. At full size the case takes 36
  // sources, whose open messages hold every slot but those of a message being read. Here the
  // slots that the open messages cannot hold are filled with completed messages behind a stalled
  // memory sink. Every source then holds a 7-flit open message, and one restarts over it with the
  // last credit. No overflow may be counted, and every message must leave once the sink moves.
  task automatic full_port_restart();
    int reserve = SOURCES * (MAX_FLITS - 1) + 1;
    int sequence_number [SOURCES];
    int id = 32'h6800_0000;
    int source = 0;
    int length;
    logic [31:0] overflows;
    realtime limit = $realtime + 40000;
    ring_read(1, PORT_OVERFLOWS, overflows);
    u_memory.stall = 1;
    links[0].gap_percent = 0;
    core_cycles(60);
    while (links[0].credits > reserve) begin
      if ($realtime > limit) begin
        error($sformatf("port 0 keeps %0d credits behind a stalled sink", links[0].credits));
        break;
      end
      length = links[0].credits - reserve;
      if (length > MAX_FLITS)
        length = MAX_FLITS;
      for (int i = 0; i < length; i++)
        queue_flit(0, make_header(source, source % 4, i == 0, i == length - 1,
                                  u_scoreboard.expected_sequence[0][source]), id, i);
      id++;
      source = (source + 1) % SOURCES;
      while (links[0].queue_header.size() != 0)
        core_cycles(1);
      core_cycles(60);
    end
    if (links[0].credits != reserve)
      error($sformatf("port 0 holds %0d credits, %0d wanted", links[0].credits, reserve));
    for (int s = 0; s < SOURCES; s++)
      sequence_number[s] = int'(u_scoreboard.expected_sequence[0][s]);
    for (int i = 0; i < MAX_FLITS - 1; i++)
      for (int s = 0; s < SOURCES; s++)
        queue_flit(0, make_header(s, 2, i == 0, 0, sequence_number[s]), id + s, i);
    queue_flit(0, make_header(0, 3, 1, 0, sequence_number[0] + 1), id + SOURCES, 0);
    while (links[0].queue_header.size() != 0)
      core_cycles(1);
    core_cycles(200);
    ring_expect(1, PORT_OVERFLOWS, overflows, "OVERFLOWS with every slot in use");
    $display("every slot of port 0 in use: %0d completed messages behind the sink, %0d credits",
             id - 32'h6800_0000, links[0].credits);
    if (links[0].credits > MAX_FLITS - 1)
      error($sformatf("port 0 has %0d credits with every slot in use", links[0].credits));
    u_memory.stall = 0;
    for (int s = 1; s < SOURCES; s++)
      queue_flit(0, make_header(s, 2, 0, 1, sequence_number[s]), id + s, MAX_FLITS - 1);
    queue_flit(0, make_header(0, 3, 0, 1, sequence_number[0] + 1), id + SOURCES, 1);
    drain(40000, 0);
    ring_expect(1, PORT_OVERFLOWS, overflows, "OVERFLOWS after the restart with every slot in use");
  endtask

  task automatic run_review();
    int overflow_total;
    power_on();
    set_rate(0);
    set_sink(0);

    // every source interleaved flit by flit with 8-flit messages
    traffic(1, 0, 8, 8, 0, SOURCES, -1, 0);
    links[1].round_robin = 1;
    core_cycles(2500);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 0, 8, 8, 0, SOURCES, -1, 0);
      links[p].round_robin = 1;
    end
    core_cycles(1200);
    drain(40000, 0);

    // every source code interleaved, so the codes from SOURCES up are header errors
    traffic(2, 0, 8, 8, 0, SOURCE_CODES, -1, 0);
    links[2].round_robin = 1;
    core_cycles(1500);
    drain(40000, 0);

    // one-flit messages held behind a stalled sink, then drained
    stalled_sink(0);

    // every source starts an overlong message, interleaved
    overflow_total = 0;
    for (int i = 0; i < MAX_FLITS; i++)
      for (int s = 0; s < SOURCES; s++)
        queue_flit(0, make_header(s, 2, i == 0, 0, u_scoreboard.expected_sequence[0][s]),
                   32'h6000_0000 + s, i);
    core_cycles(SOURCES * MAX_FLITS * 2 + 50);
    traffic(0, 0, 1, 8, 0, SOURCES, -1, 0);
    core_cycles(800);
    drain(40000, 0);
    for (int s = 0; s < SOURCES; s++)
      overflow_total += u_scoreboard.overflow_reported[0][s];
    if (overflow_total < SOURCES)
      error($sformatf("%0d overflows reported for %0d overlong messages", overflow_total,
                      SOURCES));

    // Case P1 of the protocol models: discard walks during an 8-flit read
    for (int round = 0; round < 8; round++) begin
      int first = 1 + 4 * (round % ((SOURCES - 1) / 4));
      int id = 32'h5000_0000 + 16 * round;
      int sequence_number [4];
      for (int s = 0; s < 4; s++)
        sequence_number[s] = int'(u_scoreboard.expected_sequence[2][first + s]);
      for (int i = 0; i < 7; i++)
        for (int s = 0; s < 2; s++)
          queue_flit(2, make_header(first + s, 0, i == 0, 0, sequence_number[s]), id + s, i);
      for (int i = 0; i < 8; i++)
        queue_flit(2, make_header(first + 2, 1, i == 0, i == 7, sequence_number[2]), id + 2, i);
      // an eighth flit without end and a new start abandon the two 7-flit messages
      queue_flit(2, make_header(first, 0, 0, 0, 0), id, 7);
      queue_flit(2, make_header(first + 1, 0, 1, 1, sequence_number[1] + 1), id + 3, 0);
      for (int i = 0; i < 12; i++)
        queue_flit(2, make_header(first + 3, 2, i % 4 == 0, i % 4 == 3, sequence_number[3] + i / 4),
                   id + 4 + i / 4, i % 4);
      links[2].gap_percent = 0;
      while (links[2].queue_header.size() != 0)
        core_cycles(10);
      core_cycles(60);
    end
    drain(40000, 0);
    abandon_during_read();
    full_port_restart();

    // Cases P2 and P3 of the protocol models. Two messages of one class wait in the two chains of
    // port 3, and a third completes while the first is offered, 0 to 7 cycles after them, so
    // that the grant comes one cycle before the append in some rounds and in the same cycle in
    // others. Other ports keep the egress busy.
    traffic(0, 30, 1, 8, 0, SOURCES, -1, 0);
    traffic(1, 30, 1, 8, 0, SOURCES, -1, 0);
    links[3].gap_percent = 0;
    for (int round = 0; round < 24; round++) begin
      int first = 3 * (round % (SOURCES / 3));
      for (int s = first; s < first + 2; s++)
        queue_flit(3, make_header(s, 1, 1, 1, u_scoreboard.expected_sequence[3][s]),
                   32'h3000_0000 + 4 * round + s - first, 0);
      while (links[3].queue_header.size() != 0)
        core_cycles(1);
      core_cycles(round % 8);
      queue_flit(3, make_header(first + 2, 1, 1, 1, u_scoreboard.expected_sequence[3][first + 2]),
                 32'h3000_0000 + 4 * round + 2, 0);
      core_cycles(24);
    end
    drain(40000, 0);
    append_during_read();

    // cases P4 and P2 of the protocol models against the bank walks
    directed_case = "P4";
    closing_entry_open();
    directed_case = "P2 walk";
    bypass_behind_walk();
    directed_case = "";

    // a short FLUSH_IDLE while the memory FIFO is full in the middle of a message
    set_flush_idle(16);
    u_memory.stall = 1;
    traffic(1, 0, 8, 8, 0, 4, -1, 0);
    core_cycles(600);
    u_memory.stall = 0;
    core_cycles(300);
    drain(40000, 0);

    // flush of a lone message
    review_flush(FLUSH_IDLE_DEFAULT, 1);
    review_flush(64, 2);
    set_flush_idle(FLUSH_IDLE_DEFAULT);

    review_one_class();
    final_checks();
  endtask

  task automatic run_discard_flood();
    power_on();
    set_rate(0);
    set_sink(0);
    discard_flood(1, 30, 8, 1);
    discard_flood(2, 20, 16, 0);
    // Five descriptors a round, so that 26 rounds lay them over each of the 64 queue entries twice
    for (int round = 0; round < 26; round++)
      discard_tail(round, 5, 8);
    final_checks();
  endtask

  task automatic run_trace();
    power_on();
    set_rate(0);
    set_sink(1);
    u_trace.ready_percent = 70;
    play_case("rules", 10);
    traffic_all(40, 1, 8, 10);
    core_cycles(1500);
    for (int i = 0; i < 4; i++) begin
      core_cycles(300 + pick(300));
      set_sink(1 - sink);
    end
    u_trace.stall = 1;
    core_cycles(1000);
    u_trace.stall = 0;
    core_cycles(1000);
    drain(40000, 0);
    stalled_sink(1);
    final_checks();
  endtask

  task automatic check_register(int node, int address, logic [31:0] mask, string name);
    logic [31:0] pattern;
    for (int i = 0; i < 3; i++) begin
      pattern = (i == 0) ? 32'hFFFFFFFF : (i == 1) ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
      ring_write(node, address, pattern);
      ring_expect(node, address, pattern & mask, name);
    end
  endtask

  task automatic check_read_only(int node, int address, logic [31:0] value, string name);
    ring_write(node, address, ~value);
    ring_expect(node, address, value, {name, " after a write"});
  endtask

  // Writes RATE, then SINK (to the other sink) or FLUSH_IDLE at one point of the switch that
  // follows: 2 cycles after hold rises, in the drain, 100 to 50 ns before link_rate_low is due
  // to change, or 4 cycles after it. The value must be in force once the switch is over.
  task automatic switch_with_write(bit low, int point, realtime span, bit write_sink);
    int changes = rate_changes;
    int value;
    realtime limit;
    hold_allowed = 1;
    rate_change_allowed = 1;
    ring_write(TOP, TOP_RATE, 32'(low));
    while (!link_hold[0])
      #1;
    case (point)
      0: core_cycles(2);
      1: core_cycles(20);
      8: begin
        while (rate_changes == changes)
          #1;
        core_cycles(4);
      end
      default: #(span - 100 + 10 * (point - 2) + pick(10));
    endcase
    if (write_sink) begin
      value = 1 - sink;
      set_sink(value);
    end else begin
      value = 16 + pick(200);
      set_flush_idle(value);
    end
    limit = $realtime + 20000;
    while (link_rate_low !== low || !links_running()) begin
      if ($realtime > limit) begin
        error($sformatf("switch with a %s write at point %0d did not finish",
                        write_sink ? "SINK" : "FLUSH_IDLE", point));
        break;
      end
      #5;
    end
    hold_allowed = 0;
    rate_change_allowed = 0;
    core_period = low ? 4.0 : dbg_period;
    ring_expect(TOP, write_sink ? TOP_SINK : TOP_FLUSH_IDLE, value,
                $sformatf("%s written at point %0d of a switch", write_sink ? "SINK" : "FLUSH_IDLE",
                          point));
    core_cycles(100 + pick(100));
  endtask

  task automatic run_ring();
    realtime switch_span [2];
    power_on();

    // reset values
    ring_expect(TOP, TOP_ID, 32'h54524310, "ID");
    ring_expect(TOP, TOP_RATE, 1, "RATE");
    ring_expect(TOP, TOP_SINK, 1, "SINK");
    ring_expect(TOP, TOP_BUF_BASE, 0, "BUF_BASE");
    ring_expect(TOP, TOP_BUF_SIZE, 32'h10000, "BUF_SIZE");
    ring_expect(TOP, TOP_FLUSH_IDLE, FLUSH_IDLE_DEFAULT, "FLUSH_IDLE");
    ring_expect(TOP, TOP_STATUS, 1, "STATUS in LOW");
    ring_expect(TOP, TOP_BUF_OFFSET, 0, "BUF_OFFSET");
    ring_expect(TOP, TOP_DROPPED, 0, "DROPPED");
    ring_expect(TOP, TOP_MEM_ERRORS, 0, "MEM_ERRORS");
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(p + 1, PORT_ID, 32'h50000000 + p, "port ID");
      ring_expect(p + 1, PORT_CONTROL, 1, "CONTROL");
      ring_expect(p + 1, PORT_HEADER_ERRORS, 0, "HEADER_ERRORS");
      ring_expect(p + 1, PORT_FREE_SLOTS, SLOTS, "FREE_SLOTS");
      ring_expect(p + 1, PORT_OVERFLOWS, 0, "OVERFLOWS");
      ring_expect(p + 1, PORT_LOSSES, 0, "LOSSES");
    end

    // read and write
    check_register(TOP, TOP_FLUSH_IDLE, 32'h0000FFFF, "FLUSH_IDLE");
    check_register(TOP, TOP_SINK, 32'h1, "SINK");
    check_register(TOP, TOP_BUF_BASE, 32'hFFFFFFC0, "BUF_BASE");
    check_register(TOP, TOP_BUF_SIZE, 32'hFFFFFFC0, "BUF_SIZE");
    for (int p = 0; p < PORTS; p++) begin
      check_register(p + 1, PORT_CONTROL, 32'h1, "CONTROL");
      check_read_only(p + 1, PORT_ID, 32'h50000000 + p, "port ID");
      check_read_only(p + 1, PORT_HEADER_ERRORS, 0, "HEADER_ERRORS");
      check_read_only(p + 1, PORT_FREE_SLOTS, SLOTS, "FREE_SLOTS");
      check_read_only(p + 1, PORT_OVERFLOWS, 0, "OVERFLOWS");
      check_read_only(p + 1, PORT_LOSSES, 0, "LOSSES");
    end
    check_read_only(TOP, TOP_ID, 32'h54524310, "ID");
    check_read_only(TOP, TOP_STATUS, 1, "STATUS");
    check_read_only(TOP, TOP_BUF_OFFSET, 0, "BUF_OFFSET");
    check_read_only(TOP, TOP_DROPPED, 0, "DROPPED");
    check_read_only(TOP, TOP_MEM_ERRORS, 0, "MEM_ERRORS");
    ring_write(TOP, TOP_SINK, 32'hFFFFFFFE);
    ring_expect(TOP, TOP_SINK, 0, "SINK");
    ring_write(TOP, TOP_SINK, 32'h1);
    ring_expect(TOP, TOP_SINK, 1, "SINK");
    set_sink(0);
    set_flush_idle(FLUSH_IDLE_DEFAULT);
    for (int p = 0; p < PORTS; p++)
      ring_write(p + 1, PORT_CONTROL, 1);
    set_rate(0);
    ring_expect(TOP, TOP_RATE, 0, "RATE");
    ring_expect(TOP, TOP_STATUS, 0, "STATUS in FULL");

    // capture cycle of a status read
    for (int p = 0; p < PORTS; p++)
      status_capture_timing(p);

    // a 64-byte buffer, set while the memory side is in reset
    rst_fab_n = 0;
    ring_timeout(TOP, TOP_BUF_OFFSET, "BUF_OFFSET during a fabric reset");
    ring_write(TOP, TOP_BUF_BASE, 32'h00004000);
    ring_write(TOP, TOP_BUF_SIZE, 32'h0);
    u_memory.buffer_base = 32'h00004000;
    u_memory.buffer_size = 32'h0;
    rst_fab_n = 1;
    traffic_all(40, 1, 8, 0);
    core_cycles(600);
    drain(40000, 1);
    check_buffer_offset();

    // a wrapping buffer away from zero
    rst_fab_n = 0;
    ring_write(TOP, TOP_BUF_BASE, 32'h80001000);
    ring_write(TOP, TOP_BUF_SIZE, 32'h00000200);
    u_memory.buffer_base = 32'h80001000;
    u_memory.buffer_size = 32'h00000200;
    rst_fab_n = 1;
    traffic_all(40, 1, 8, 0);
    core_cycles(700);
    drain(40000, 1);
    check_buffer_offset();
    ring_expect(TOP, TOP_DROPPED, 0, "DROPPED after resets of an idle sink");

    // SINK and FLUSH_IDLE written at each step of a rate switch under traffic, in both
    // directions. Points 2 to 7 move the write across the time where the core clock stops, so
    // that the bridge's stable flag falls just before the stop and is stale after it.
    traffic_all(30, 1, 8, 0);
    core_cycles(200);
    set_rate(1);
    switch_span[1] = rate_change_time - hold_rise_time;
    core_cycles(100);
    set_rate(0);
    switch_span[0] = rate_change_time - hold_rise_time;
    core_cycles(100);
    for (int point = 0; point < 9; point++)
      for (int low = 1; low >= 0; low--)
        switch_with_write(low, point, switch_span[low], (point + low) % 2 == 0);
    if (sink != 0)
      set_sink(0);
    drain(40000, 1);
    review_flush(flush_idle, 1);

    final_checks();
    $display("ring: %0d accesses", u_ring.completed);
  endtask

  // With test_mode at 1 every domain runs on scan_clk and rst_core_n reaches the core without a
  // synchronizer, so a core reset can cover a single core edge. Two such resets fall on edges
  // with a flit on every link, and those flits must be ignored like any flit from the first core
  // edge of a reset to the restart.
  task automatic run_test_mode();
    int restarts;
    int waited;
    power_on();
    set_sink(0);
    set_flush_idle(16);
    traffic_all(0, 1, 8, 0);
    core_cycles(200);
    for (int pulse = 0; pulse < 2; pulse++) begin
      restarts = restarts_total();
      hold_allowed = 1;
      waited = 0;
      do begin
        @(negedge scan_clk);
        #1;
        waited++;
      end while ({link_valid[0], link_valid[1], link_valid[2], link_valid[3]} !== 4'hF &&
                 waited < 200);
      if ({link_valid[0], link_valid[1], link_valid[2], link_valid[3]} !== 4'hF)
        error("no core edge with a flit on every link");
      rst_core_n = 0;
      @(negedge scan_clk);
      #1;
      rst_core_n = 1;
      wait_restarts(restarts + PORTS);
      wait_links_running(5000, "a one-edge core reset in test mode");
      hold_allowed = 0;
      core_cycles(100);
    end
    final_checks();
  endtask

  // SERVICES
  // The larger steps run in processes of their own and are called through a request count, so
  // that each call site stays small in the compiled bench.
  longint power_on_requests = 0;
  longint power_on_served = 0;

  task automatic power_on();
    power_on_requests++;
    wait (power_on_served == power_on_requests);
  endtask

  initial
    forever begin
      wait (power_on_requests > power_on_served);
      power_on_step();
      power_on_served++;
    end

  longint set_rate_requests = 0;
  longint set_rate_served = 0;
  bit set_rate_low;

  task automatic set_rate(bit low);
    set_rate_low = low;
    set_rate_requests++;
    wait (set_rate_served == set_rate_requests);
  endtask

  initial
    forever begin
      wait (set_rate_requests > set_rate_served);
      set_rate_step(set_rate_low);
      set_rate_served++;
    end

  longint drain_requests = 0;
  longint drain_served = 0;
  realtime drain_timeout;
  bit drain_settle;

  task automatic drain(realtime timeout, bit settle);
    drain_timeout = timeout;
    drain_settle = settle;
    drain_requests++;
    wait (drain_served == drain_requests);
  endtask

  initial
    forever begin
      wait (drain_requests > drain_served);
      drain_step(drain_timeout, drain_settle);
      drain_served++;
    end

  longint final_checks_requests = 0;
  longint final_checks_served = 0;

  task automatic final_checks();
    final_checks_requests++;
    wait (final_checks_served == final_checks_requests);
  endtask

  initial
    forever begin
      wait (final_checks_requests > final_checks_served);
      final_checks_step();
      final_checks_served++;
    end

  longint play_case_requests = 0;
  longint play_case_served = 0;
  string play_case_name;
  int play_case_gap;

  task automatic play_case(string name, int gap);
    play_case_name = name;
    play_case_gap = gap;
    play_case_requests++;
    wait (play_case_served == play_case_requests);
  endtask

  initial
    forever begin
      wait (play_case_requests > play_case_served);
      play_case_step(play_case_name, play_case_gap);
      play_case_served++;
    end

  longint port_rate_requests = 0;
  longint port_rate_served = 0;
  int port_rate_port;
  int port_rate_length;
  int port_rate_window;
  int port_rate_figure;

  task automatic port_rate(int port, int length, int window, output int figure);
    port_rate_port = port;
    port_rate_length = length;
    port_rate_window = window;
    port_rate_requests++;
    wait (port_rate_served == port_rate_requests);
    figure = port_rate_figure;
  endtask

  initial
    forever begin
      wait (port_rate_requests > port_rate_served);
      port_rate_step(port_rate_port, port_rate_length, port_rate_window, port_rate_figure);
      port_rate_served++;
    end

  longint core_reset_requests = 0;
  longint core_reset_served = 0;
  int core_reset_cycles;

  task automatic core_reset(int cycles);
    core_reset_cycles = cycles;
    core_reset_requests++;
    wait (core_reset_served == core_reset_requests);
  endtask

  initial
    forever begin
      wait (core_reset_requests > core_reset_served);
      core_reset_step(core_reset_cycles);
      core_reset_served++;
    end

  longint check_port_status_requests = 0;
  longint check_port_status_served = 0;

  task automatic check_port_status();
    check_port_status_requests++;
    wait (check_port_status_served == check_port_status_requests);
  endtask

  initial
    forever begin
      wait (check_port_status_requests > check_port_status_served);
      check_port_status_step();
      check_port_status_served++;
    end

  longint sink_reset_pulse_requests = 0;
  longint sink_reset_pulse_served = 0;
  bit sink_reset_pulse_fabric;
  int sink_reset_pulse_cycles;

  task automatic sink_reset_pulse(bit fabric, int cycles);
    sink_reset_pulse_fabric = fabric;
    sink_reset_pulse_cycles = cycles;
    sink_reset_pulse_requests++;
    wait (sink_reset_pulse_served == sink_reset_pulse_requests);
  endtask

  initial
    forever begin
      wait (sink_reset_pulse_requests > sink_reset_pulse_served);
      sink_reset_pulse_step(sink_reset_pulse_fabric, sink_reset_pulse_cycles);
      sink_reset_pulse_served++;
    end

  longint review_flush_requests = 0;
  longint review_flush_served = 0;
  int review_flush_idle;
  int review_flush_length;

  task automatic review_flush(int idle, int length);
    review_flush_idle = idle;
    review_flush_length = length;
    review_flush_requests++;
    wait (review_flush_served == review_flush_requests);
  endtask

  initial
    forever begin
      wait (review_flush_requests > review_flush_served);
      review_flush_step(review_flush_idle, review_flush_length);
      review_flush_served++;
    end

  longint rate_switch_once_requests = 0;
  longint rate_switch_once_served = 0;
  bit rate_switch_once_low;

  task automatic rate_switch_once(bit low);
    rate_switch_once_low = low;
    rate_switch_once_requests++;
    wait (rate_switch_once_served == rate_switch_once_requests);
  endtask

  initial
    forever begin
      wait (rate_switch_once_requests > rate_switch_once_served);
      rate_switch_once_step(rate_switch_once_low);
      rate_switch_once_served++;
    end

  longint wait_links_running_requests = 0;
  longint wait_links_running_served = 0;
  realtime wait_links_running_timeout;
  string wait_links_running_what;

  task automatic wait_links_running(realtime timeout, string what);
    wait_links_running_timeout = timeout;
    wait_links_running_what = what;
    wait_links_running_requests++;
    wait (wait_links_running_served == wait_links_running_requests);
  endtask

  initial
    forever begin
      wait (wait_links_running_requests > wait_links_running_served);
      wait_links_running_step(wait_links_running_timeout, wait_links_running_what);
      wait_links_running_served++;
    end

  longint stop_traffic_requests = 0;
  longint stop_traffic_served = 0;

  task automatic stop_traffic();
    stop_traffic_requests++;
    wait (stop_traffic_served == stop_traffic_requests);
  endtask

  initial
    forever begin
      wait (stop_traffic_requests > stop_traffic_served);
      stop_traffic_step();
      stop_traffic_served++;
    end

  // RUN CONTROL
  // Each run is a process of its own, which keeps the compiled bench in reasonable pieces.
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "rate_switch") begin
      run_rate_switch();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "reset_core") begin
      run_reset_core();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "reset_fab") begin
      run_reset_fab();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "reset_tp") begin
      run_reset_tp();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "reset_ring") begin
      run_reset_ring();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "errors") begin
      run_errors();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "review") begin
      run_review();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "trace") begin
      run_trace();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "ring") begin
      run_ring();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "test_mode") begin
      run_test_mode();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "discard_flood") begin
      run_discard_flood();
      run_finished = 1;
    end
  end

  task automatic report();
    $display("run %s seed %0d: %0d flits sent, %0d messages completed, %0d to memory, %0d to trace",
             test, seed, u_scoreboard.flits_seen, u_scoreboard.messages_completed,
             u_scoreboard.messages_matched[0], u_scoreboard.messages_matched[1]);
    $display("count reports %0d to memory, %0d to trace; %0d bursts, %0d fillers, %0d frames, %0d cut messages",
             u_scoreboard.reports_matched[0], u_scoreboard.reports_matched[1], u_memory.bursts,
             u_memory.fillers, u_trace.frames, u_scoreboard.truncations);
  endtask

  task automatic finish_run();
    report();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    realtime limit;
    errors = 0;
    powered = 0;
    hold_allowed = 1;
    rate_change_allowed = 1;
    rate_changes = 0;
    sink = 1;
    sink_resets = 0;
    core_resets = 0;
    flush_idle = FLUSH_IDLE_DEFAULT;
    core_period = 4.0;
    directed_case = "";
    dbg_running = 1;
    fab_edges = 0;
    fab_history[0] = '0;
    fab_history[1] = '0;
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_tp_n = 0;
    rst_ring_n = 0;
    scan_en = 0;
    scan_in = '0;
    fab_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", dbg_period))
      dbg_period = 1.0;
    scan_running = test == "test_mode";
    test_mode = scan_running;
    dbg_running = !scan_running;
    random_state = random_seed(seed, 1);
    limit = (test == "workload") ? 150000 : 80000;
    fork
      begin
        #(limit);
        error($sformatf("watchdog: run %s still going after %0.0f ns", test, limit));
        finish_run();
      end
    join_none
    $display("run %s, seed %0d, clk_dbg period %0.3f ns", test, seed, dbg_period);
    case (test)
      "workload", "rate_switch", "reset_core", "reset_fab", "reset_tp", "reset_ring", "errors",
      "review", "trace", "ring", "test_mode", "discard_flood": begin
        run_started = 1;
        wait (run_finished);
      end
      default: error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
