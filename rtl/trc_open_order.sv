// Sources with an open message, oldest first, for abandoning under slot deadlock.
module trc_open_order #(
  parameter int SOURCES = 48
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       update_valid,
  input  logic [5:0] update_source,
  input  logic       update_append,    // the source opens a message
  output logic       oldest_valid,
  output logic [5:0] oldest_source,
  output logic       pending
);

  logic       operation_valid;
  logic [5:0] operation_source;
  logic       operation_append;

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    operation_source <= update_source;
    operation_append <= update_append;
  end

  // LIST

  logic [5:0] order [SOURCES];
  logic [5:0] order_next [SOURCES];
  logic [5:0] length;
  logic [5:0] length_next;

  // The source is taken out wherever it stands, the entries behind it move
  // up, and an opening source goes to the end
  always_comb begin
    logic [SOURCES-1:0] match;
    logic [SOURCES-1:0] behind;
    logic               found;
    logic               seen;
    seen = 1'b0;
    for (int index = 0; index < SOURCES; index++) begin
      match[index] = (6'(index) < length) & (order[index] == operation_source);
      seen = seen | match[index];
      behind[index] = seen;
    end
    found = seen;

    for (int index = 0; index < SOURCES; index++) begin
      logic place;
      if (index == SOURCES - 1) begin
        order_next[index] = behind[index] ? 6'd0 : order[index];
      end else begin
        order_next[index] = behind[index] ? order[index + 1] : order[index];
      end
      if (found) begin
        place = operation_append & (6'(index + 1) == length);
      end else begin
        place = operation_append & (6'(index) == length);
      end
      if (place) begin
        order_next[index] = operation_source;
      end
    end
    length_next = length - 6'(found) + 6'(operation_append);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      length <= 6'd0;
    end else if (operation_valid) begin
      length <= length_next;
    end
  end

  always_ff @(posedge clk) begin
    if (operation_valid) begin
      for (int index = 0; index < SOURCES; index++) begin
        order[index] <= order_next[index];
      end
    end
  end

  assign oldest_valid = length != 6'd0;
  assign oldest_source = order[0];
  assign pending = operation_valid;

endmodule
