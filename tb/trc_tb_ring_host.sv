// Register ring host: serves ring requests one at a time and checks each response.
`timescale 1ns/1ps

module trc_tb_ring_host
  import trc_tb_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out
);

  localparam int TIMEOUT = 400;
  localparam int PASS_CYCLES = 5;         // a word for no node, through all five nodes
  localparam int ANSWER_WAIT = 64;        // ring cycles before a status read times out

  // How a request is judged
  localparam int CHECK_NONE = 0;          // the caller judges the response
  localparam int CHECK_DONE = 1;          // answered without an error
  localparam int CHECK_VALUE = 2;         // answered without an error and with the expected data
  localparam int CHECK_ERROR = 3;         // answered with the error flag
  localparam int CHECK_TIMEOUT = 4;       // a read that times out, with the error flag and data 0

  // REQUESTS
  logic [47:0] request_word [longint];
  int          request_check [longint];
  logic [31:0] request_expected [longint];
  string       request_name [longint];
  bit          request_now [longint];
  logic [47:0] response_word [longint];
  bit          response_lost [longint];
  int          response_cycles [longint]; // from the request edge to the response
  longint      issued;
  longint      completed;

  // LINE STATE
  bit          waiting;
  bit          arrived;
  logic [47:0] arrived_word;
  int          reset_cycles;
  longint      cycle;

  function automatic void error(string text);
    trc_tb.error($sformatf("ring: %s", text));
  endfunction

  function automatic logic [47:0] request(bit write, int node, int address, logic [31:0] data);
    logic [47:0] word = '0;
    word[46] = write;
    word[45:43] = node[2:0];
    word[39:32] = address[7:0];
    word[31:0] = data;
    return word;
  endfunction

  // Queues a request and returns its ticket; completed passes the ticket once it is served.
  function automatic longint post(logic [47:0] word, int check, logic [31:0] expected,
                                  string name, bit now = 0);
    request_word[issued] = word;
    request_check[issued] = check;
    request_expected[issued] = expected;
    request_name[issued] = name;
    request_now[issued] = now;
    issued++;
    return issued - 1;
  endfunction

  // A word that does not come back within the timeout is reported as lost. With now set, the
  // word is driven at once rather than after the next edge.
  task automatic transfer(logic [47:0] word, bit now, output logic [47:0] response,
                          output bit lost, output int cycles);
    int waited = 0;
    if (!now) begin
      @(posedge clk_ring);
      @(negedge clk_ring);
    end
    arrived = 0;
    waiting = 1;
    ring_in_valid = 1;
    ring_in = word;
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in = 48'hBAD0_0000_0000 | 48'(cycle);
    while (!arrived && waited < TIMEOUT) begin
      @(posedge clk_ring);
      waited++;
      @(negedge clk_ring);
    end
    waiting = 0;
    lost = !arrived;
    response = arrived_word;
    cycles = waited;
  endtask

  function automatic void judge(longint ticket);
    logic [47:0] word = request_word[ticket];
    logic [47:0] response = response_word[ticket];
    int check = request_check[ticket];
    string name = $sformatf("%s (node %0d address %h)", request_name[ticket], word[45:43],
                            word[39:32]);
    if (response_lost[ticket]) begin
      if (check != CHECK_NONE)
        error($sformatf("%s got no response", name));
      return;
    end
    if (word[45:43] > 3'd4) begin
      if (response !== word)
        error($sformatf("word %h for no node came back as %h", word, response));
      return;
    end
    if (response[47] !== 1'b1 || response[46:43] !== word[46:43] ||
        response[41:32] !== word[41:32])
      error($sformatf("%s: request %h answered with %h", name, word, response));
    if (check == CHECK_NONE)
      return;
    if (check == CHECK_ERROR) begin
      if (response[42] !== 1'b1)
        error($sformatf("%s answered %h without the error flag", name, response));
      return;
    end
    // The addressed node waits 64 ring cycles for the acknowledge before it answers, and the
    // answer then still passes the nodes behind it.
    if (check == CHECK_TIMEOUT) begin
      if (response[42] !== 1'b1 || response[31:0] !== 32'd0)
        error($sformatf("%s answered %h, expected the error flag and data 0", name, response));
      if (response_cycles[ticket] < ANSWER_WAIT + PASS_CYCLES)
        error($sformatf("%s timed out after %0d ring cycles, at least %0d expected", name,
                        response_cycles[ticket], ANSWER_WAIT + PASS_CYCLES));
      return;
    end
    if (response[42] !== 1'b0)
      error($sformatf("%s answered %h with the error flag", name, response));
    else if (word[46] && response[31:0] !== word[31:0])
      error($sformatf("%s: write response %h does not carry the data", name, response));
    else if (check == CHECK_VALUE && response[31:0] !== request_expected[ticket])
      error($sformatf("%s reads %h, expected %h", name, response[31:0],
                      request_expected[ticket]));
  endfunction

  // SERVER
  initial begin
    logic [47:0] response;
    bit lost;
    int cycles;
    waiting = 0;
    arrived = 0;
    arrived_word = '0;
    reset_cycles = 0;
    issued = 0;
    completed = 0;
    cycle = 0;
    ring_in_valid = 0;
    ring_in = '0;
    forever begin
      wait (issued > completed);
      transfer(request_word[completed], request_now[completed], response, lost, cycles);
      response_word[completed] = response;
      response_lost[completed] = lost;
      response_cycles[completed] = cycles;
      judge(completed);
      completed++;
    end
  end

  // OUTPUT MONITOR
  always @(posedge clk_ring) begin
    cycle++;
    if (rst_ring_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 2 && ring_out_valid !== 1'b0)
        error("ring_out_valid raised while rst_ring_n is low");
    end else begin
      reset_cycles = 0;
      if (ring_out_valid === 1'b1) begin
        if (!waiting || arrived)
          error($sformatf("unexpected ring word %h", ring_out));
        arrived = 1;
        arrived_word = ring_out;
      end else if (ring_out_valid !== 1'b0 && cycle > 8) begin
        error("ring_out_valid is unknown");
      end
    end
  end

endmodule
