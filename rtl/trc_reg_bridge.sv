// Carries ring control registers into another domain and reads its status back.
module trc_reg_bridge #(
  parameter int                         CONTROL_WIDTH = 1,
  parameter logic [CONTROL_WIDTH-1:0]   CONTROL_RESET = '0,
  parameter int                         STATUS_WIDTH = 1
) (
  input  logic                     clk_ring,
  input  logic                     ring_reset,
  input  logic [CONTROL_WIDTH-1:0] control_ring,        // ring registers
  input  logic                     control_request,     // level, held by the access
  output logic                     control_write,       // write the ring register now
  output logic                     control_done,
  input  logic                     status_request,      // level, held by the access
  output logic                     status_done,
  output logic [STATUS_WIDTH-1:0]  status_ring,         // valid with status_done
  input  logic                     clk_target,
  input  logic                     target_reset,
  output logic [CONTROL_WIDTH-1:0] control_target,
  input  logic [STATUS_WIDTH-1:0]  status_target
);

  // CONTROL UPDATE, RING SIDE

  logic       stable;
  logic [2:0] update_count;
  logic       update_pending;   // the running sequence belongs to a write

  // The target copies while stable is 1. A write drops stable, waits four
  // ring cycles so that the target has stopped copying, writes, then raises
  // stable again. The same sequence, without the write, follows a ring reset.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      stable <= 1'b0;
      update_count <= 3'd1;
      update_pending <= 1'b0;
    end else if (update_count == 3'd0) begin
      if (control_request) begin
        stable <= 1'b0;
        update_count <= 3'd1;
        update_pending <= 1'b1;
      end
    end else if (update_count == 3'd5) begin
      stable <= 1'b1;
      update_count <= 3'd0;
      update_pending <= 1'b0;
    end else begin
      update_count <= update_count + 3'd1;
    end
  end

  assign control_write = update_pending && (update_count == 3'd4);
  assign control_done = update_pending && (update_count == 3'd5);

  // CONTROL COPY, TARGET SIDE

  logic stable_target;

  trc_sync u_stable_sync (
    .clk   (clk_target),
    .reset (target_reset),
    .d     (stable),
    .q     (stable_target)
  );

  always_ff @(posedge clk_target) begin
    if (target_reset) begin
      control_target <= CONTROL_RESET;
    end else if (stable_target) begin
      control_target <= control_ring;
    end
  end

  // STATUS READ, RING SIDE

  logic read_request;
  logic read_acknowledge;
  logic acknowledge_ring;

  trc_sync u_acknowledge_sync (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (read_acknowledge),
    .q     (acknowledge_ring)
  );

  // Four-phase handshake. A new request waits for the acknowledge of the
  // last one to fall, so a read abandoned by the ring time-out is harmless.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      read_request <= 1'b0;
    end else if (!status_request) begin
      read_request <= 1'b0;
    end else if (!read_request && !acknowledge_ring) begin
      read_request <= 1'b1;
    end else if (read_request && acknowledge_ring) begin
      read_request <= 1'b0;
    end
  end

  assign status_done = status_request && read_request && acknowledge_ring;

  // STATUS CAPTURE, TARGET SIDE

  logic                    request_target;
  logic [STATUS_WIDTH-1:0] status_captured;   // held while read_acknowledge is 1

  trc_sync u_request_sync (
    .clk   (clk_target),
    .reset (target_reset),
    .d     (read_request),
    .q     (request_target)
  );

  always_ff @(posedge clk_target) begin
    if (target_reset) begin
      read_acknowledge <= 1'b0;
      status_captured <= '0;
    end else if (request_target && !read_acknowledge) begin
      read_acknowledge <= 1'b1;
      status_captured <= status_target;
    end else if (!request_target) begin
      read_acknowledge <= 1'b0;
    end
  end

  assign status_ring = status_captured;

endmodule
