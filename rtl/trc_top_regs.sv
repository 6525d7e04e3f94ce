// Top ring node with the rate, sink and memory buffer registers.
module trc_top_regs (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        power_on_reset,   // ring domain, resets RATE and STATUS
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        clk_aon,
  input  logic        aon_reset,
  input  logic        clk_fab,
  input  logic        fab_reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in,
  output logic        ring_out_valid,
  output logic [47:0] ring_out,
  output logic        rate_target,      // clk_aon domain
  input  logic        rate_low,         // clk_aon domain
  input  logic        switch_request,   // clk_aon domain
  output logic        sink_trace,       // core domain
  output logic [15:0] flush_idle,       // core domain
  input  logic [31:0] dropped,          // core domain
  output logic [25:0] buf_base,         // clk_fab domain, address bits 31:6
  output logic [25:0] buf_size,         // clk_fab domain, size bits 31:6
  input  logic [31:0] buf_offset,       // clk_fab domain
  input  logic [31:0] mem_errors,       // clk_fab domain
  output logic        restoring         // from a ring reset until the defaults are written
);

  // REGISTER MAP

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RATE = 8'h01;
  localparam logic [7:0] ADDRESS_SINK = 8'h02;
  localparam logic [7:0] ADDRESS_BUF_BASE = 8'h03;
  localparam logic [7:0] ADDRESS_BUF_SIZE = 8'h04;
  localparam logic [7:0] ADDRESS_FLUSH_IDLE = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_BUF_OFFSET = 8'h07;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h08;
  localparam logic [7:0] ADDRESS_MEM_ERRORS = 8'h09;

  localparam logic [23:0] ID_NAME = 24'h54_5243;   // "TRC"
  localparam logic [7:0] REVISION = 8'h10;         // base layers 1, metal 0
  localparam logic [25:0] BUF_SIZE_RESET = 26'h400;   // 0x10000 bytes
  localparam logic [15:0] FLUSH_IDLE_RESET = 16'd256;

  // REVISION

  logic [7:0] revision;

  trc_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // RING NODE

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  trc_ring_node u_node (
    .clk               (clk_ring),
    .reset             (ring_reset),
    .node_id           (3'd0),
    .ring_in_valid     (ring_in_valid),
    .ring_in           (ring_in),
    .ring_out_valid    (ring_out_valid),
    .ring_out          (ring_out),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // DECODE

  logic is_core_control;
  logic is_fab_control;
  logic is_core_status;
  logic is_fab_status;

  assign is_core_control = (access_address == ADDRESS_SINK)
                        || (access_address == ADDRESS_FLUSH_IDLE);
  assign is_fab_control = (access_address == ADDRESS_BUF_BASE)
                       || (access_address == ADDRESS_BUF_SIZE);
  assign is_core_status = (access_address == ADDRESS_DROPPED);
  assign is_fab_status = (access_address == ADDRESS_BUF_OFFSET)
                      || (access_address == ADDRESS_MEM_ERRORS);

  // RATE

  logic rate_register;

  // Only a power-on reset, both reset pins low together, returns RATE to LOW
  always_ff @(posedge clk_ring) begin
    if (power_on_reset) begin
      rate_register <= 1'b1;
    end else if (access_valid && access_write && (access_address == ADDRESS_RATE)) begin
      rate_register <= access_write_data[0];
    end
  end

  trc_sync #(.RESET_VALUE(1'b1)) u_rate_target_sync (
    .clk   (clk_aon),
    .reset (aon_reset),
    .d     (rate_register),
    .q     (rate_target)
  );

  // STATUS

  logic rate_low_ring;
  logic switch_request_ring;

  // Reset only at power-on, like their sources. A ring reset would leave the
  // reset values here for two cycles, and STATUS would read LOW in FULL.
  trc_sync #(.RESET_VALUE(1'b1)) u_rate_low_sync (
    .clk   (clk_ring),
    .reset (power_on_reset),
    .d     (rate_low),
    .q     (rate_low_ring)
  );

  trc_sync u_switch_request_sync (
    .clk   (clk_ring),
    .reset (power_on_reset),
    .d     (switch_request),
    .q     (switch_request_ring)
  );

  // DEFAULTS AFTER A RING RESET

  logic [1:0] restore_count;
  logic       restore;

  // A ring reset leaves the control registers as they are, so the targets
  // never copy a register that changes with their stable flag. The defaults
  // are written in the write slot of the update that each bridge runs after
  // the release, and the targets take them when stable rises a cycle later.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      restoring <= 1'b1;
      restore_count <= '0;
    end else if (restoring) begin
      restore_count <= restore_count + 2'd1;
      if (restore_count == 2'd3) begin
        restoring <= 1'b0;
      end
    end
  end

  assign restore = restoring && (restore_count == 2'd3);

  // CORE CROSSING

  logic        sink_register;
  logic [15:0] flush_idle_register;
  logic        core_control_write;
  logic        core_control_done;
  logic        core_status_done;
  logic [31:0] dropped_ring;

  trc_reg_bridge #(
    .CONTROL_WIDTH (17),
    .CONTROL_RESET ({FLUSH_IDLE_RESET, 1'b1}),
    .STATUS_WIDTH  (32)
  ) u_core_bridge (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .control_ring    ({flush_idle_register, sink_register}),
    .control_request (access_valid && access_write && is_core_control),
    .control_write   (core_control_write),
    .control_done    (core_control_done),
    .status_request  (access_valid && !access_write && is_core_status),
    .status_done     (core_status_done),
    .status_ring     (dropped_ring),
    .clk_target      (clk_core),
    .target_reset    (core_reset),
    .control_target  ({flush_idle, sink_trace}),
    .status_target   (dropped)
  );

  always_ff @(posedge clk_ring) begin
    if (power_on_reset || restore) begin
      sink_register <= 1'b1;
      flush_idle_register <= FLUSH_IDLE_RESET;
    end else if (core_control_write) begin
      if (access_address == ADDRESS_SINK) begin
        sink_register <= access_write_data[0];
      end else begin
        flush_idle_register <= access_write_data[15:0];
      end
    end
  end

  // FABRIC CROSSING

  logic [25:0] buf_base_register;
  logic [25:0] buf_size_register;
  logic        fab_control_write;
  logic        fab_control_done;
  logic        fab_status_done;
  logic [31:0] buf_offset_ring;
  logic [31:0] mem_errors_ring;

  trc_reg_bridge #(
    .CONTROL_WIDTH (52),
    .CONTROL_RESET ({BUF_SIZE_RESET, 26'd0}),
    .STATUS_WIDTH  (64)
  ) u_fab_bridge (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .control_ring    ({buf_size_register, buf_base_register}),
    .control_request (access_valid && access_write && is_fab_control),
    .control_write   (fab_control_write),
    .control_done    (fab_control_done),
    .status_request  (access_valid && !access_write && is_fab_status),
    .status_done     (fab_status_done),
    .status_ring     ({mem_errors_ring, buf_offset_ring}),
    .clk_target      (clk_fab),
    .target_reset    (fab_reset),
    .control_target  ({buf_size, buf_base}),
    .status_target   ({mem_errors, buf_offset})
  );

  always_ff @(posedge clk_ring) begin
    if (power_on_reset || restore) begin
      buf_base_register <= '0;
      buf_size_register <= BUF_SIZE_RESET;
    end else if (fab_control_write) begin
      if (access_address == ADDRESS_BUF_BASE) begin
        buf_base_register <= access_write_data[31:6];
      end else begin
        buf_size_register <= access_write_data[31:6];
      end
    end
  end

  // ACCESS RESPONSE

  // Writes to read-only registers are ignored without an error. A read of a
  // control register waits until the defaults of a ring reset are written.
  always_comb begin
    access_done = 1'b1;
    access_error = 1'b0;
    access_read_data = '0;
    case (access_address)
      ADDRESS_ID: access_read_data = {ID_NAME, revision};
      ADDRESS_RATE: access_read_data = {31'd0, rate_register};
      ADDRESS_SINK: begin
        access_done = access_write ? core_control_done : !restoring;
        access_read_data = {31'd0, sink_register};
      end
      ADDRESS_BUF_BASE: begin
        access_done = access_write ? fab_control_done : !restoring;
        access_read_data = {buf_base_register, 6'd0};
      end
      ADDRESS_BUF_SIZE: begin
        access_done = access_write ? fab_control_done : !restoring;
        access_read_data = {buf_size_register, 6'd0};
      end
      ADDRESS_FLUSH_IDLE: begin
        access_done = access_write ? core_control_done : !restoring;
        access_read_data = {16'd0, flush_idle_register};
      end
      ADDRESS_STATUS: access_read_data = {30'd0, switch_request_ring, rate_low_ring};
      ADDRESS_BUF_OFFSET: begin
        access_done = access_write || fab_status_done;
        access_read_data = buf_offset_ring;
      end
      ADDRESS_DROPPED: begin
        access_done = access_write || core_status_done;
        access_read_data = dropped_ring;
      end
      ADDRESS_MEM_ERRORS: begin
        access_done = access_write || fab_status_done;
        access_read_data = mem_errors_ring;
      end
      default: access_error = 1'b1;
    endcase
  end

endmodule
