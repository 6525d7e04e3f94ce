// Output register and two-entry skid for a FIFO read port with one cycle of read latency.
module trc_read_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             request,         // an entry may be read now
  output logic             read_enable,
  input  logic [WIDTH-1:0] read_data,       // the cycle after read_enable
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             in_flight;
  logic [1:0]       skid_count;
  logic [WIDTH-1:0] skid_first;
  logic [WIDTH-1:0] skid_second;
  logic             take;

  // Reads are issued from registered state alone, so out_ready reaches only
  // the output and skid registers and never the RAM pins. Three places
  // cover the read latency at one entry a cycle.
  assign read_enable = request && (3'(out_valid) + 3'(skid_count) + 3'(in_flight) < 3'd3);
  assign take = !out_valid || out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      out_valid <= 1'b0;
      skid_count <= '0;
    end else begin
      in_flight <= read_enable;
      if (take) begin
        out_valid <= in_flight || skid_count != 2'd0;
        if (skid_count != 2'd0 && !in_flight) begin
          skid_count <= skid_count - 2'd1;
        end
      end else if (in_flight) begin
        skid_count <= skid_count + 2'd1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= (skid_count != 2'd0) ? skid_first : read_data;
    end
    if (take && skid_count == 2'd2) begin
      skid_first <= skid_second;
    end else if (in_flight && skid_count == (take ? 2'd1 : 2'd0)) begin
      skid_first <= read_data;
    end
    if (in_flight && !take && skid_count == 2'd1) begin
      skid_second <= read_data;
    end
  end

endmodule
