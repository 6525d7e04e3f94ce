// AXI4 write slave with a memory model, protocol checks and the memory stream parser.
`timescale 1ns/1ps

module trc_tb_axi_memory
  import trc_tb_pkg::*;
(
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  // CONFIGURATION
  int          ready_percent;             // chance of ready in a cycle
  int          response_delay;            // write responses wait up to this many cycles
  bit          stall;
  int          error_bursts;              // bursts still to answer with SLVERR
  logic [31:0] buffer_base;
  logic [31:0] buffer_size;

  // MEMORY AND CHANNEL STATE
  logic [127:0] memory [longint];
  logic [31:0]  next_address;
  bit           from_base;
  logic [31:0]  addresses [$];
  logic [127:0] beats [$];
  int           beat_index;
  logic [1:0]   responses [$];
  int           response_wait;
  bit           aw_waiting;
  logic [44:0]  aw_held;
  bit           w_waiting;
  logic [144:0] w_held;
  int           reset_cycles;
  int           run_cycles;
  logic [31:0]  random_state;

  // STREAM PARSER STATE
  logic [127:0] header;
  logic [127:0] payload [$];
  int           remaining;
  bit           owed;                     // the rest of the message is filler

  // STATISTICS
  longint  bursts;
  longint  bursts_since_reset;
  longint  data_flits;
  longint  fillers;
  longint  errors_answered;
  longint  responses_taken;
  realtime     burst_time [longint];
  longint      burst_flits [longint];     // flits other than fillers up to this burst
  logic [31:0] burst_address [longint];

  function automatic void error(string text);
    trc_tb.error($sformatf("memory: %s", text));
  endfunction

  function automatic logic [31:0] buffer_bytes();
    return (buffer_size[31:6] == 0) ? 32'd64 : {buffer_size[31:6], 6'b0};
  endfunction

  // The next burst after a reset or a wrap goes to the base that is set at that time.
  function automatic void restart_addresses();
    from_base = 1;
  endfunction

  // MEMORY STREAM
  function automatic void parse_flit(int position, logic [127:0] flit, ref bit filler_seen);
    if (filler_seen) begin
      if (flit != FILLER)
        error($sformatf("flit %h follows a filler flit in burst %0d", flit, bursts));
      fillers++;
      return;
    end
    if (remaining > 0) begin
      if (!header_shaped(flit) && !owed) begin
        payload.push_back(flit);
        remaining--;
        data_flits++;
        if (remaining == 0)
          trc_tb.u_scoreboard.egress_message(SINK_MEMORY, header, payload, 0, 0);
        return;
      end
      // After a core reset the rest of a message cut short is filled with filler flits.
      if (flit == FILLER) begin
        if (!owed)
          trc_tb.u_scoreboard.egress_truncated(SINK_MEMORY, header, payload);
        owed = 1;
        remaining--;
        fillers++;
        return;
      end
      error($sformatf("header flit %h after %0d of %0d payload flits", flit, payload.size(),
                      payload.size() + remaining));
      remaining = 0;
    end
    owed = 0;
    if (flit == FILLER) begin
      if (position == 0)
        error($sformatf("burst %0d starts with a filler flit", bursts));
      filler_seen = 1;
      fillers++;
      return;
    end
    data_flits++;
    if (!header_shaped(flit)) begin
      error($sformatf("payload flit %h without a header in burst %0d", flit, bursts));
    end else if (flit[3:0] == KIND_MESSAGE) begin
      header = flit;
      payload.delete();
      remaining = int'(flit[16:14]) + 1;
    end else if (flit[3:0] == KIND_COUNT) begin
      trc_tb.u_scoreboard.egress_report(SINK_MEMORY, flit);
    end else begin
      error($sformatf("header flit %h of unknown kind in burst %0d", flit, bursts));
    end
  endfunction

  function automatic void burst_done(logic [31:0] address, logic [127:0] flits [4]);
    bit filler_seen = 0;
    for (int k = 0; k < 4; k++) begin
      memory[longint'(address >> 4) + k] = flits[k];
      parse_flit(k, flits[k], filler_seen);
    end
    burst_time[bursts] = $realtime;
    burst_flits[bursts] = data_flits;
    burst_address[bursts] = address;
    bursts++;
    bursts_since_reset++;
  endfunction

  function automatic void reset_stream();
    if (remaining > 0 && !owed)
      trc_tb.u_scoreboard.egress_truncated(SINK_MEMORY, header, payload);
    remaining = 0;
    owed = 0;
    payload.delete();
  endfunction

  // CHANNELS
  task automatic tick();
    bit next_awready;
    bit next_wready;
    bit next_bvalid;
    logic [1:0] next_bresp;
    logic [127:0] flits [4];

    if (rst_fab_n !== 1'b1) begin
      // Bursts cut by the reset are dropped on both sides.
      if (reset_cycles == 0) begin
        addresses.delete();
        beats.delete();
        responses.delete();
        beat_index = 0;
        aw_waiting = 0;
        w_waiting = 0;
        reset_stream();
        restart_addresses();
        bursts_since_reset = 0;
      end
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles > 2 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
        error("valid raised while rst_fab_n is low");
      @(negedge clk_fab);
      axi_awready = 0;
      axi_wready = 0;
      axi_bvalid = 0;
      axi_bresp = 0;
      return;
    end
    reset_cycles = 0;
    run_cycles++;

    // stability of held requests
    if (aw_waiting && (axi_awvalid !== 1'b1 ||
                       {axi_awaddr, axi_awlen, axi_awsize, axi_awburst} !== aw_held))
      error("write address changed or withdrawn before axi_awready");
    if (w_waiting && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} !== w_held))
      error("write data changed or withdrawn before axi_wready");
    if (beat_index != 0 && axi_wvalid !== 1'b1)
      error($sformatf("write burst waits after beat %0d", beat_index));
    if (run_cycles > 4 && axi_bready !== 1'b1)
      error("axi_bready is low outside reset");

    // write address
    if (axi_awvalid === 1'b1 && axi_awready) begin
      if (axi_awlen !== 8'd3 || axi_awsize !== 3'd4 || axi_awburst !== 2'd1)
        error($sformatf("burst of awlen %0d awsize %0d awburst %0d", axi_awlen, axi_awsize,
                        axi_awburst));
      if (from_base)
        next_address = {buffer_base[31:6], 6'b0};
      from_base = 0;
      if (axi_awaddr !== next_address)
        error($sformatf("burst at %h, expected %h", axi_awaddr, next_address));
      if (axi_awaddr[5:0] !== 6'd0 || axi_awaddr < buffer_base ||
          axi_awaddr - buffer_base >= buffer_bytes())
        error($sformatf("burst at %h outside the buffer", axi_awaddr));
      addresses.push_back(axi_awaddr);
      next_address = axi_awaddr + 32'd64;
      if (next_address - {buffer_base[31:6], 6'b0} >= buffer_bytes())
        restart_addresses();
    end
    aw_waiting = axi_awvalid === 1'b1 && !axi_awready;
    aw_held = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst};

    // write data
    if (axi_wvalid === 1'b1 && axi_wready) begin
      if (axi_wstrb !== 16'hFFFF)
        error($sformatf("write strobe %h", axi_wstrb));
      if (axi_wlast !== (beat_index == 3))
        error($sformatf("wlast %b on beat %0d", axi_wlast, beat_index));
      beats.push_back(axi_wdata);
      beat_index = (beat_index + 1) % 4;
    end
    w_waiting = axi_wvalid === 1'b1 && !axi_wready;
    w_held = {axi_wdata, axi_wstrb, axi_wlast};

    // a whole burst
    if (addresses.size() != 0 && beats.size() >= 4) begin
      logic [31:0] address = addresses.pop_front();
      for (int k = 0; k < 4; k++)
        flits[k] = beats.pop_front();
      burst_done(address, flits);
      if (error_bursts > 0) begin
        error_bursts--;
        errors_answered++;
        responses.push_back(2'b10);
      end else begin
        responses.push_back(2'b00);
      end
    end

    // write response
    next_bvalid = axi_bvalid;
    next_bresp = axi_bresp;
    if (axi_bvalid && axi_bready === 1'b1) begin
      responses_taken++;
      next_bvalid = 0;
      response_wait = random_below(random_state, response_delay);
    end
    if (!next_bvalid && responses.size() != 0) begin
      if (response_wait > 0) begin
        response_wait--;
      end else begin
        next_bvalid = 1;
        next_bresp = responses.pop_front();
      end
    end

    next_awready = !stall && random_below(random_state, 100) < ready_percent;
    next_wready = !stall && random_below(random_state, 100) < ready_percent;
    // Ready in the first cycle after a reset, so that the first transfer meets it.
    if (run_cycles <= 8 && !stall) begin
      next_awready = 1;
      next_wready = 1;
    end
    @(negedge clk_fab);
    axi_awready = next_awready;
    axi_wready = next_wready;
    axi_bvalid = next_bvalid;
    axi_bresp = next_bvalid ? next_bresp : 2'b00;
  endtask

  // Ready from the release on, so that a transfer can meet it in the first cycle.
  always @(posedge rst_fab_n)
    if (!stall) begin
      axi_awready = 1;
      axi_wready = 1;
    end

  initial begin
    ready_percent = 100;
    response_delay = 4;
    stall = 0;
    error_bursts = 0;
    buffer_base = 32'h0;
    buffer_size = 32'h10000;
    next_address = 0;
    from_base = 1;
    beat_index = 0;
    response_wait = 0;
    aw_waiting = 0;
    aw_held = '0;
    w_waiting = 0;
    w_held = '0;
    reset_cycles = 0;
    run_cycles = 0;
    remaining = 0;
    owed = 0;
    header = '0;
    bursts = 0;
    bursts_since_reset = 0;
    data_flits = 0;
    fillers = 0;
    errors_answered = 0;
    responses_taken = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    #0.001;
    random_state = random_seed(trc_tb.seed, 2);
    forever begin
      @(posedge clk_fab);
      tick();
    end
  end

endmodule
