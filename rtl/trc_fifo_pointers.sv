// Pointers and reset handshake of a 128-entry two-clock FIFO with frame commit.
module trc_fifo_pointers #(
  parameter int RESERVE = 8                 // free entries needed to open a frame
) (
  input  logic       write_clk,
  input  logic       write_reset,
  input  logic       write_valid,
  input  logic [4:0] write_offset,          // from the start of the open frame
  input  logic       write_commit,
  input  logic [4:0] commit_size,
  output logic [6:0] write_address,
  output logic       write_space,
  output logic       sink_reset,
  output logic       write_rollback,
  input  logic       read_clk,
  input  logic       read_reset,
  input  logic       read_enable,
  output logic [6:0] read_address,
  output logic [7:0] read_count
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic       clearing;                     // read side, set by its reset
  logic       sink_cleared;
  logic [7:0] commit_pointer;
  logic [7:0] publish_pointer;
  logic [7:0] publish_gray;
  logic [7:0] read_pointer;
  logic [7:0] read_gray;

  // RESET HANDSHAKE, CORE SIDE

  // The request is never reset, so that a core reset alone leaves the
  // pointers as they are and a read-side reset of any length is seen.
  trc_sync #(.RESET_VALUE(1'b0)) u_clear_sync (
    .clk   (write_clk),
    .reset (1'b0),
    .d     (clearing),
    .q     (sink_reset)
  );

  // Rises on the edge that clears the pointers, so its echo proves the clear
  always_ff @(posedge write_clk) begin
    sink_cleared <= sink_reset;
  end

  // COMMIT AND PUBLISH

  logic       commit_accept;
  logic [7:0] commit_next;

  assign commit_accept = write_valid && write_commit && !write_reset;
  assign commit_next = commit_accept ? commit_pointer + {3'b000, commit_size} : commit_pointer;
  assign write_address = commit_pointer[6:0] + {2'b00, write_offset};

  // A frame commits several entries at once, so the published pointer
  // follows the commit pointer one step a cycle and its Gray code never
  // changes in more than one bit.
  always_ff @(posedge write_clk) begin
    if (sink_reset) begin
      commit_pointer <= '0;
      publish_pointer <= '0;
      publish_gray <= '0;
    end else begin
      commit_pointer <= commit_next;
      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 8'd1;
        publish_gray <= to_gray(publish_pointer + 8'd1);
      end
    end
  end

  // Uncommitted words of a core reset
  logic partial;
  logic rollback_pending;

  always_ff @(posedge write_clk) begin
    if (sink_reset) begin
      partial <= 1'b0;
      rollback_pending <= 1'b0;
    end else if (write_reset) begin
      partial <= 1'b0;
      rollback_pending <= rollback_pending || partial || write_valid;
    end else begin
      if (write_valid) begin
        partial <= !write_commit;
      end
      rollback_pending <= 1'b0;
    end
  end

  assign write_rollback = rollback_pending && !write_reset;

  // FREE SPACE

  logic [7:0] read_gray_core;
  logic [7:0] read_pointer_core;
  logic [7:0] used;

  for (genvar i = 0; i < 8; i++) begin : g_read_sync
    trc_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (write_clk),
      .reset (sink_reset),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  // The count is taken from the registered commit pointer, which keeps the
  // commit adder off this path. The flag then lags a commit by two cycles.
  assign used = commit_pointer - read_pointer_core;

  always_ff @(posedge write_clk) begin
    if (sink_reset) begin
      read_pointer_core <= '0;
      write_space <= 1'b0;
    end else begin
      read_pointer_core <= from_gray(read_gray_core);
      write_space <= used <= 8'(128 - RESERVE);
    end
  end

  // RESET HANDSHAKE, READ SIDE

  logic       clear_ack;
  logic [4:0] clear_wait;

  trc_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (sink_cleared),
    .q     (clear_ack)
  );

  // The read side stays clearing for at least 32 of its cycles. That is
  // longer than an acknowledge left over from the previous reset can last
  // with the core on clk_aon, so the acknowledge that ends it is fresh.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      clearing <= 1'b1;
      clear_wait <= '0;
    end else if (clearing) begin
      if (clear_wait != 5'd31) begin
        clear_wait <= clear_wait + 5'd1;
      end else if (clear_ack) begin
        clearing <= 1'b0;
      end
    end
  end

  // READ POINTER

  logic [7:0] publish_gray_read;
  logic [7:0] publish_read;                 // binary, a cycle after the synchronizer
  logic [7:0] read_pointer_next;
  logic       publish_reset;

  // Held at zero while clearing, so that a stale write pointer is never seen
  assign publish_reset = read_reset || clearing;

  for (genvar i = 0; i < 8; i++) begin : g_publish_sync
    trc_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (read_clk),
      .reset (publish_reset),
      .d     (publish_gray[i]),
      .q     (publish_gray_read[i])
    );
  end

  assign read_pointer_next = read_pointer + {7'd0, read_enable};
  assign read_address = read_pointer[6:0];

  always_ff @(posedge read_clk) begin
    if (publish_reset) begin
      publish_read <= '0;
    end else begin
      publish_read <= from_gray(publish_gray_read);
    end
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_count <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      read_count <= publish_read - read_pointer_next;
    end
  end

endmodule
