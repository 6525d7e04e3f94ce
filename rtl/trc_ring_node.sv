// Register ring node that forwards words and holds a request addressed to it until the access is done.
module trc_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in,
  output logic        ring_out_valid,
  output logic [47:0] ring_out,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  // RING WORD FIELDS

  localparam int RESPONSE_BIT = 47;
  localparam int WRITE_BIT = 46;
  localparam int NODE_LSB = 43;
  localparam int ADDRESS_LSB = 32;

  logic addressed;

  assign addressed = ring_in_valid
                   && !ring_in[RESPONSE_BIT]
                   && (ring_in[NODE_LSB +: 3] == node_id);

  // HELD REQUEST

  logic        busy;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [5:0]  wait_count;   // ring cycles spent on the access
  logic        timed_out;

  assign timed_out = (wait_count == 6'd63) && !access_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      wait_count <= '0;
    end else if (busy) begin
      if (access_done || timed_out) begin
        busy <= 1'b0;
      end
      wait_count <= wait_count + 6'd1;
    end else if (addressed) begin
      busy <= 1'b1;
      wait_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
    end else if (!busy && addressed) begin
      held_write <= ring_in[WRITE_BIT];
      held_address <= ring_in[ADDRESS_LSB +: 8];
      held_data <= ring_in[31:0];
    end
  end

  assign access_valid = busy;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_data;

  // OUTPUT REGISTER

  logic        response_error;
  logic [31:0] response_data;

  assign response_error = timed_out || access_error;
  assign response_data = held_write ? held_data
                       : (response_error ? 32'd0 : access_read_data);

  // A word that arrives while a request is held is dropped, because the host
  // sends one request at a time.
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out <= '0;
    end else if (busy) begin
      ring_out_valid <= access_done || timed_out;
      if (access_done || timed_out) begin
        ring_out <= {1'b1, held_write, node_id, response_error, 2'b00,
                     held_address, response_data};
      end
    end else begin
      ring_out_valid <= ring_in_valid && !addressed;
      if (ring_in_valid && !addressed) begin
        ring_out <= ring_in;
      end
    end
  end

endmodule
