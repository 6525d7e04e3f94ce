// Ring node and registers of one port.
module trc_port_regs (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic [1:0]  port_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in,
  output logic        ring_out_valid,
  output logic [47:0] ring_out,
  output logic        report_enable,        // core domain
  input  logic [15:0] header_errors,        // core domain
  input  logic [8:0]  free_slots,           // core domain
  input  logic [15:0] overflows,            // core domain
  input  logic [15:0] losses                // core domain
);

  // REGISTER MAP

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_HEADER_ERRORS = 8'h02;
  localparam logic [7:0] ADDRESS_FREE_SLOTS = 8'h03;
  localparam logic [7:0] ADDRESS_OVERFLOWS = 8'h04;
  localparam logic [7:0] ADDRESS_LOSSES = 8'h05;

  localparam logic [31:0] ID_BASE = 32'h5000_0000;

  // RING NODE

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] access_write_data;   // only bit 0 is a register bit
  /* verilator lint_on UNUSEDSIGNAL */
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [2:0]  node_id;

  assign node_id = {1'b0, port_id} + 3'd1;

  trc_ring_node u_node (
    .clk               (clk_ring),
    .reset             (ring_reset),
    .node_id           (node_id),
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

  logic is_id;
  logic is_control;
  logic is_status;

  assign is_id = (access_address == ADDRESS_ID);
  assign is_control = (access_address == ADDRESS_CONTROL);
  assign is_status = (access_address >= ADDRESS_HEADER_ERRORS)
                  && (access_address <= ADDRESS_LOSSES);

  // CORE CROSSING

  localparam int STATUS_WIDTH = 16 + 9 + 16 + 16;

  logic                    control_request;
  logic                    control_write;
  logic                    control_done;
  logic                    status_request;
  logic                    status_done;
  logic [STATUS_WIDTH-1:0] status_ring;
  logic                    report_enable_ring;

  assign control_request = access_valid && access_write && is_control;
  assign status_request = access_valid && !access_write && is_status;

  trc_reg_bridge #(
    .CONTROL_WIDTH (1),
    .CONTROL_RESET (1'b1),
    .STATUS_WIDTH  (STATUS_WIDTH)
  ) u_core_bridge (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .control_ring    (report_enable_ring),
    .control_request (control_request),
    .control_write   (control_write),
    .control_done    (control_done),
    .status_request  (status_request),
    .status_done     (status_done),
    .status_ring     (status_ring),
    .clk_target      (clk_core),
    .target_reset    (core_reset),
    .control_target  (report_enable),
    .status_target   ({losses, overflows, free_slots, header_errors})
  );

  // CONTROL REGISTER

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      report_enable_ring <= 1'b1;
    end else if (control_write) begin
      report_enable_ring <= access_write_data[0];
    end
  end

  // ACCESS RESPONSE

  logic [15:0] status_header_errors;
  logic [8:0]  status_free_slots;
  logic [15:0] status_overflows;
  logic [15:0] status_losses;

  assign {status_losses, status_overflows, status_free_slots, status_header_errors} = status_ring;

  // Writes to read-only registers are ignored without an error
  always_comb begin
    access_done = 1'b1;
    access_error = 1'b0;
    access_read_data = '0;
    if (is_id) begin
      access_read_data = ID_BASE | {30'd0, port_id};
    end else if (is_control) begin
      access_done = !access_write || control_done;
      access_read_data = {31'd0, report_enable_ring};
    end else if (is_status) begin
      access_done = access_write || status_done;
      case (access_address)
        ADDRESS_HEADER_ERRORS: access_read_data = {16'd0, status_header_errors};
        ADDRESS_FREE_SLOTS: access_read_data = {23'd0, status_free_slots};
        ADDRESS_OVERFLOWS: access_read_data = {16'd0, status_overflows};
        default: access_read_data = {16'd0, status_losses};
      endcase
    end else begin
      access_error = 1'b1;
    end
  end

endmodule
