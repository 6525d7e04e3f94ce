// Four-state run of trc_top from power-on, with every control output checked after reset.
`timescale 1ns/1ps

module four_state_tb;

  // RUN SETTINGS
  real dbg_period = 1.0;
  real aon_period = 4.0;
  real fab_period = 0.909;
  real tp_period = 1.6;
  real ring_period = 10.0;
  real check_ns = 4000.0;
  integer errors = 0;
  integer reported = 0;
  bit checking = 0;

  // CLOCKS AND RESETS
  logic clk_dbg = 0;
  logic clk_aon = 0;
  logic clk_fab = 0;
  logic clk_tp = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;
  logic rst_tp_n = 0;
  logic rst_ring_n = 0;

  // DUT PINS
  logic         link_valid [4];
  logic [15:0]  link_header [4];
  logic [127:0] link_payload [4];
  wire  [1:0]   link_credit [4];
  wire          link_hold [4];
  wire          link_rate_low;
  wire          axi_awvalid;
  logic         axi_awready = 1;
  wire  [31:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_wvalid;
  logic         axi_wready = 1;
  wire  [127:0] axi_wdata;
  wire  [15:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 0;
  wire          axi_bready;
  logic [1:0]   axi_bresp = 0;
  wire  [63:0]  tp_data;
  wire          tp_valid;
  logic         tp_ready = 1;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in = 0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out;
  logic [287:0] fab_in = 0;
  wire  [287:0] fab_out;
  wire  [11:0]  scan_out;

  trc_top dut (
    .clk_dbg        (clk_dbg),
    .clk_aon        (clk_aon),
    .clk_fab        (clk_fab),
    .clk_tp         (clk_tp),
    .clk_ring       (clk_ring),
    .scan_clk       (1'b0),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Every handshake and status pin of trc_top, checked below on the clock
  // that launches it. The link pins are on the core clock, which is clk_aon
  // after power-on and clk_dbg after the switch that the ring host starts.
  localparam string CONTROL_NAMES =
    "link0..3_credit link0..3_hold link_rate_low axi_awvalid axi_wvalid axi_wlast axi_bready tp_valid ring_out_valid";
  localparam int CONTROL_PINS = 15;

  // DATA OUTPUTS
  // Buses are checked only while their valid is 1. The tied AXI4 fields,
  // fab_out and scan_out have no valid and are checked in every cycle.
  wire [28:0] tied_fields = {axi_awlen, axi_awsize, axi_awburst, axi_wstrb};

  // CLOCK GENERATION
  // Start offsets keep the five clocks out of phase with each other.
  initial begin
    #0.25;
    forever #(dbg_period / 2.0) clk_dbg = !clk_dbg;
  end

  initial begin
    #0.13;
    forever #(aon_period / 2.0) clk_aon = !clk_aon;
  end

  initial begin
    #0.07;
    forever #(fab_period / 2.0) clk_fab = !clk_fab;
  end

  initial begin
    #0.31;
    forever #(tp_period / 2.0) clk_tp = !clk_tp;
  end

  initial begin
    #1.7;
    forever #(ring_period / 2.0) clk_ring = !clk_ring;
  end

  // CHECKS
  integer core_cycles = 0;
  integer fab_cycles = 0;
  integer tp_cycles = 0;
  integer ring_cycles = 0;
  integer unknown_samples = 0;

  task automatic unknown(input string name, input string domain);
    unknown_samples = unknown_samples + 1;
    errors = errors + 1;
    if (reported < 20) begin
      reported = reported + 1;
      $display("X/Z on %s at %0.3f ns (%s cycle)", name, $realtime, domain);
    end
  endtask

  always @(posedge clk_dbg or posedge clk_aon)
    if (checking) begin
      core_cycles = core_cycles + 1;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(link_credit[p]))
          unknown($sformatf("link%0d_credit = %b", p, link_credit[p]), "core");
        if ($isunknown(link_hold[p]))
          unknown($sformatf("link%0d_hold = %b", p, link_hold[p]), "core");
      end
      if ($isunknown(link_rate_low))
        unknown($sformatf("link_rate_low = %b", link_rate_low), "core");
      if ($isunknown(scan_out))
        unknown($sformatf("scan_out = %b", scan_out), "core");
    end

  always @(posedge clk_fab)
    if (checking) begin
      fab_cycles = fab_cycles + 1;
      if ($isunknown(axi_awvalid))
        unknown($sformatf("axi_awvalid = %b", axi_awvalid), "clk_fab");
      if ($isunknown(axi_wvalid))
        unknown($sformatf("axi_wvalid = %b", axi_wvalid), "clk_fab");
      if ($isunknown(axi_wlast))
        unknown($sformatf("axi_wlast = %b", axi_wlast), "clk_fab");
      if ($isunknown(axi_bready))
        unknown($sformatf("axi_bready = %b", axi_bready), "clk_fab");
      if (axi_awvalid === 1'b1 && $isunknown(axi_awaddr))
        unknown($sformatf("axi_awaddr = %h with axi_awvalid", axi_awaddr), "clk_fab");
      if (axi_wvalid === 1'b1 && $isunknown(axi_wdata))
        unknown($sformatf("axi_wdata = %h with axi_wvalid", axi_wdata), "clk_fab");
      if ($isunknown(tied_fields))
        unknown($sformatf("axi_awlen, axi_awsize, axi_awburst, axi_wstrb = %b", tied_fields),
                "clk_fab");
      if ($isunknown(fab_out))
        unknown("fab_out", "clk_fab");
    end

  always @(posedge clk_tp)
    if (checking) begin
      tp_cycles = tp_cycles + 1;
      if ($isunknown(tp_valid))
        unknown($sformatf("tp_valid = %b", tp_valid), "clk_tp");
      if (tp_valid === 1'b1 && $isunknown(tp_data))
        unknown($sformatf("tp_data = %h with tp_valid", tp_data), "clk_tp");
    end

  always @(posedge clk_ring)
    if (checking) begin
      ring_cycles = ring_cycles + 1;
      if ($isunknown(ring_out_valid))
        unknown($sformatf("ring_out_valid = %b", ring_out_valid), "clk_ring");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out))
        unknown($sformatf("ring_out = %h with ring_out_valid", ring_out), "clk_ring");
    end

  // LINK PARTNERS
  // Each partner counts credits, obeys hold and sends at most one flit every
  // two core cycles, on the clock that link_rate_low names.
  integer flits_sent [4];

  for (genvar p = 0; p < 4; p++) begin : g_link
    integer credits;
    integer source;
    integer remaining;
    integer message_class;
    logic   idle_cycle;
    logic   sending;
    logic [5:0] sequence_count [16];

    initial begin
      link_valid[p] = 0;
      link_header[p] = 0;
      link_payload[p] = 0;
      credits = 0;
      remaining = 0;
      source = 0;
      message_class = 0;
      idle_cycle = 0;
      flits_sent[p] = 0;
      for (int s = 0; s < 16; s++)
        sequence_count[s] = 0;
      wait (rst_core_n === 1'b1);
      forever begin
        if (link_rate_low === 1'b0)
          @(posedge clk_dbg);
        else
          @(posedge clk_aon);
        if (link_credit[p] === 2'd3)
          credits = 0;
        else if (!$isunknown(link_credit[p]))
          credits = credits + link_credit[p];
        sending = !idle_cycle && credits > 0 && link_hold[p] === 1'b0;
        idle_cycle = sending;
        if (link_rate_low === 1'b0)
          @(negedge clk_dbg);
        else
          @(negedge clk_aon);
        if (sending) begin
          if (remaining == 0) begin
            source = (source + 5 + p) % 16;
            remaining = 1 + (flits_sent[p] + source) % 4;
            message_class = (message_class + 1) % 4;
            link_header[p] = {sequence_count[source], remaining == 1, 1'b1, 2'(message_class),
                              6'(source)};
          end else begin
            link_header[p] = {sequence_count[source], remaining == 1, 1'b0, 2'(message_class),
                              6'(source)};
          end
          if (remaining == 1)
            sequence_count[source] = sequence_count[source] + 6'd1;
          remaining = remaining - 1;
          link_payload[p] = {32'(p), 32'(source), 32'(flits_sent[p]), 32'hC0FFEE00};
          link_valid[p] = 1;
          credits = credits - 1;
          flits_sent[p] = flits_sent[p] + 1;
        end else begin
          link_valid[p] = 0;
        end
      end
    end
  end

  // SINKS
  integer tp_words = 0;
  integer axi_beats = 0;
  integer responses_owed = 0;

  always @(posedge clk_tp) begin
    if (tp_valid === 1'b1 && tp_ready)
      tp_words = tp_words + 1;
  end

  always @(negedge clk_tp)
    tp_ready = ($urandom % 4) != 0;

  always @(posedge clk_fab) begin
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1)
      responses_owed = responses_owed + 1;
    if (axi_wvalid === 1'b1 && axi_wready)
      axi_beats = axi_beats + 1;
    if (axi_bvalid && axi_bready === 1'b1)
      responses_owed = responses_owed - 1;
  end

  always @(negedge clk_fab) begin
    axi_bvalid = responses_owed > 0;
    for (int i = 0; i < 9; i++)
      fab_in[32 * i +: 32] = $urandom;
  end

  // RING HOST
  integer ring_answers = 0;

  task automatic ring_access(input bit write, input int node, input int address,
                             input logic [31:0] data, output logic [31:0] answer);
    integer waited;
    @(negedge clk_ring);
    ring_in = {1'b0, write, 3'(node), 1'b0, 2'b00, 8'(address), data};
    ring_in_valid = 1;
    @(negedge clk_ring);
    ring_in_valid = 0;
    waited = 0;
    answer = 'x;
    while (waited < 200) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1 && ring_out[47] === 1'b1) begin
        answer = ring_out[31:0];
        ring_answers = ring_answers + 1;
        waited = 1000;
      end
      waited = waited + 1;
    end
    if (waited < 1000) begin
      errors = errors + 1;
      $display("ring access to node %0d address %0h got no answer", node, address);
    end
  endtask

  // SEQUENCE
  realtime check_start;
  logic [31:0] answer;

  initial begin
    if ($value$plusargs("clk_dbg_ns=%f", dbg_period)) ;
    if ($value$plusargs("clk_aon_ns=%f", aon_period)) ;
    if ($value$plusargs("clk_fab_ns=%f", fab_period)) ;
    if ($value$plusargs("clk_tp_ns=%f", tp_period)) ;
    if ($value$plusargs("clk_ring_ns=%f", ring_period)) ;
    if ($value$plusargs("check_ns=%f", check_ns)) ;
    $display("clock periods (ns): clk_dbg %0.3f, clk_aon %0.3f, clk_fab %0.3f, clk_tp %0.3f, clk_ring %0.3f",
             dbg_period, aon_period, fab_period, tp_period, ring_period);

    // Power-on is rst_core_n and rst_ring_n low together
    #50;
    $display("in reset at %0.3f ns: link0_hold %b, link_rate_low %b, axi_awvalid %b, tp_valid %b, ring_out_valid %b",
             $realtime, link_hold[0], link_rate_low, axi_awvalid, tp_valid, ring_out_valid);
    #50;
    rst_ring_n = 1;
    rst_core_n = 1;
    #7.3;
    rst_fab_n = 1;
    #5.1;
    rst_tp_n = 1;

    // A few cycles of every clock after the last release
    repeat (8) @(posedge clk_ring);
    repeat (8) @(posedge clk_aon);
    checking = 1;
    check_start = $realtime;
    $display("checking from %0.3f ns", check_start);

    ring_access(0, 0, 8'h00, 0, answer);
    if (answer !== 32'h54524310) begin
      errors = errors + 1;
      $display("top ID reads %h", answer);
    end
    #(check_ns / 5.0);

    // Memory sink, then clk_dbg, then the trace sink again
    ring_access(1, 0, 8'h02, 0, answer);
    #(check_ns / 5.0);
    ring_access(1, 0, 8'h01, 0, answer);
    #(check_ns / 5.0);
    ring_access(1, 0, 8'h02, 1, answer);
    for (int port = 0; port < 4; port++)
      ring_access(0, port + 1, 8'h03, 0, answer);
    if ($realtime < check_start + check_ns)
      #(check_start + check_ns - $realtime);
    checking = 0;

    if (flits_sent[0] + flits_sent[1] + flits_sent[2] + flits_sent[3] == 0 ||
        tp_words == 0 || axi_beats == 0 || ring_answers < 8) begin
      errors = errors + 1;
      $display("too little traffic to judge the outputs");
    end
    if (link_rate_low !== 1'b0) begin
      errors = errors + 1;
      $display("the switch to clk_dbg did not complete, link_rate_low is %b", link_rate_low);
    end
    $display("control outputs (%0d pins): %s", CONTROL_PINS, CONTROL_NAMES);
    $display("cycles checked: core %0d, clk_fab %0d, clk_tp %0d, clk_ring %0d", core_cycles,
             fab_cycles, tp_cycles, ring_cycles);
    $display("traffic: flits sent %0d %0d %0d %0d, trace words %0d, AXI4 beats %0d, ring answers %0d",
             flits_sent[0], flits_sent[1], flits_sent[2], flits_sent[3], tp_words, axi_beats,
             ring_answers);
    if (errors == 0)
      $display("FOUR-STATE PASS: %0d control pins known in %0d core, %0d clk_fab, %0d clk_tp, %0d clk_ring cycles after reset",
               CONTROL_PINS, core_cycles, fab_cycles, tp_cycles, ring_cycles);
    else
      $display("FOUR-STATE FAIL: %0d unknown samples, %0d errors", unknown_samples, errors);
    $finish;
  end

endmodule
