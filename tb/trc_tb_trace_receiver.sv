// Trace PHY side of the trace sink: backpressure, frame parser and CRC check.
`timescale 1ns/1ps

module trc_tb_trace_receiver
  import trc_tb_pkg::*;
(
  input  logic        clk_tp,
  input  logic        rst_tp_n,
  input  logic [63:0] tp_data,
  input  logic        tp_valid,
  output logic        tp_ready
);

  // CONFIGURATION
  int ready_percent;
  bit stall;

  // FRAME STATE
  int           word_index;               // 0 waits for a frame start
  int           frame_flits;
  logic [63:0]  low_word;
  logic [127:0] flits [$];
  logic [31:0]  crc;
  int           reset_cycles;
  int           run_cycles;
  logic [31:0]  random_state;

  // STATISTICS
  longint words;
  longint frames;
  longint partial_frames;
  longint crc_errors;

  function automatic void error(string text);
    trc_tb.error($sformatf("trace: %s", text));
  endfunction

  function automatic void frame_done(logic [63:0] word);
    logic [127:0] payload [$];
    if (word[63:48] !== 16'h5AA5 || word[47:32] !== 16'h0) begin
      error($sformatf("frame ends with %h", word));
      return;
    end
    if (word[31:0] !== ~crc) begin
      error($sformatf("frame CRC %h, computed %h", word[31:0], ~crc));
      crc_errors++;
    end
    frames++;
    if (!header_shaped(flits[0])) begin
      error($sformatf("frame starts with payload flit %h", flits[0]));
    end else if (flits[0] == FILLER) begin
      error("filler flit on the trace sink");
    end else if (flits[0][3:0] == KIND_COUNT) begin
      if (frame_flits != 1)
        error($sformatf("count report in a frame of %0d flits", frame_flits));
      trc_tb.u_scoreboard.egress_report(SINK_TRACE, flits[0]);
    end else if (flits[0][3:0] == KIND_MESSAGE) begin
      if (int'(flits[0][16:14]) + 2 != frame_flits) begin
        error($sformatf("message header %h in a frame of %0d flits", flits[0], frame_flits));
        return;
      end
      for (int i = 1; i < frame_flits; i++) begin
        if (header_shaped(flits[i]))
          error($sformatf("header-like flit %h inside a message frame", flits[i]));
        payload.push_back(flits[i]);
      end
      trc_tb.u_scoreboard.egress_message(SINK_TRACE, flits[0], payload, 1, word[31:0]);
    end else begin
      error($sformatf("header flit %h of unknown kind", flits[0]));
    end
  endfunction

  function automatic void take_word(logic [63:0] word);
    words++;
    if (word_index == 0) begin
      if (word[63:48] !== 16'hA55A || word[47:36] !== 12'h0 || word[31:0] !== 32'h0 ||
          word[35:32] == 4'd0 || word[35:32] > 4'd9) begin
        error($sformatf("frame starts with %h", word));
        return;
      end
      frame_flits = int'(word[35:32]);
      flits.delete();
      crc = 32'hFFFFFFFF;
      word_index = 1;
      return;
    end
    if (word_index <= 2 * frame_flits) begin
      crc = crc32_word(crc, word);
      if (word_index % 2 == 1)
        low_word = word;
      else
        flits.push_back({word, low_word});
      word_index++;
      return;
    end
    frame_done(word);
    word_index = 0;
  endfunction

  task automatic tick();
    bit next_ready;
    if (rst_tp_n !== 1'b1) begin
      if (reset_cycles == 0 && word_index != 0) begin
        partial_frames++;
        word_index = 0;
      end
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles > 2 && tp_valid !== 1'b0)
        error("tp_valid raised while rst_tp_n is low");
      @(negedge clk_tp);
      tp_ready = 0;
      return;
    end
    reset_cycles = 0;
    run_cycles++;
    if (tp_valid === 1'b1 && tp_ready)
      take_word(tp_data);
    else if (tp_valid !== 1'b1 && tp_valid !== 1'b0 && run_cycles > 4)
      error("tp_valid is unknown");
    // Ready in the first cycle after a reset, so that the first word meets it.
    next_ready = !stall && (run_cycles <= 8 || random_below(random_state, 100) < ready_percent);
    @(negedge clk_tp);
    tp_ready = next_ready;
  endtask

  // Ready from the release on, so that a word can meet it in the first cycle.
  always @(posedge rst_tp_n)
    if (!stall)
      tp_ready = 1;

  initial begin
    ready_percent = 100;
    stall = 0;
    word_index = 0;
    frame_flits = 0;
    low_word = '0;
    crc = '0;
    reset_cycles = 0;
    run_cycles = 0;
    words = 0;
    frames = 0;
    partial_frames = 0;
    crc_errors = 0;
    tp_ready = 0;
    #0.001;
    random_state = random_seed(trc_tb.seed, 3);
    forever begin
      @(posedge clk_tp);
      tick();
    end
  end

endmodule
