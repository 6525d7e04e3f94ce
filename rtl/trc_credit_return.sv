// Link credit return, credit restart after a core reset, and link hold.
module trc_credit_return (
  input  logic       clk,
  input  logic       reset,
  input  logic       hold_request,
  input  logic       queue_hold,     // discard queue at its high mark, registered
  input  logic       release_valid,
  input  logic       drop,
  output logic [1:0] link_credit,
  output logic       link_hold,
  output logic       accepting,
  output logic       idle
);

  localparam logic [1:0] STATE_WAIT = 2'd0;   // after reset, before the restart code
  localparam logic [1:0] STATE_FILL = 2'd1;   // sending the first 256 credits under hold
  localparam logic [1:0] STATE_RUN = 2'd2;

  logic [1:0] state;
  logic       release_seen;
  logic       drop_seen;
  logic [8:0] pending;
  logic [8:0] pending_in;
  logic [1:0] send;
  logic       restart;

  // CREDIT PIPELINE

  always_ff @(posedge clk) begin
    if (reset) begin
      release_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      release_seen <= release_valid;
      drop_seen <= drop;
    end
  end

  assign pending_in = pending + 9'(release_seen) + 9'(drop_seen);
  assign restart = (state == STATE_WAIT) & !hold_request;

  // Credits are counted while hold is requested and sent two a cycle after
  always_comb begin
    if (state == STATE_WAIT || queue_hold || hold_request) begin
      send = 2'd0;
    end else if (pending > 9'd1) begin
      send = 2'd2;
    end else begin
      send = pending[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 9'd0;
    end else if (restart) begin
      pending <= 9'd256;
    end else begin
      pending <= pending_in - 9'(send);
    end
  end

  // RESTART AND HOLD

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAIT;
      link_credit <= 2'd0;
      link_hold <= 1'b1;
      accepting <= 1'b0;
    end else begin
      if (restart) begin
        state <= STATE_FILL;
      end else if (state == STATE_FILL && pending_in == 9'(send)) begin
        state <= STATE_RUN;
      end
      link_credit <= restart ? 2'd3 : send;
      link_hold <= (state != STATE_RUN) | queue_hold | hold_request;
      accepting <= state != STATE_WAIT;
    end
  end

  // Credits counted under hold do not keep the port busy, and neither does
  // a port waiting in reset for the end of a switch. The restart itself does,
  // from the cycle in which it is decided.
  assign idle = !release_seen & !drop_seen & (link_credit == 2'd0) & !restart
              & ((pending == 9'd0) | hold_request | (state == STATE_WAIT));

endmodule
