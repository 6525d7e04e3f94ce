// AXI4 write master that copies whole bursts from the memory FIFO into a circular buffer.
module trc_axi_master (
  input  logic         clk,
  input  logic         reset,
  input  logic         restoring,           // clk_ring domain, ring registers after a ring reset
  output logic         fifo_clear,          // clears the read side of the memory FIFO
  input  logic [31:6]  buffer_base,
  input  logic [31:6]  buffer_size,         // 0 counts as 64 bytes
  output logic [31:6]  buffer_offset,       // of the next burst
  output logic [15:0]  mem_errors,
  input  logic [7:0]   read_count,
  output logic         read_enable,
  input  logic [127:0] read_data,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = '1;

  // WRITE ADDRESS

  logic [7:0]  announced;                   // FIFO entries of presented bursts not yet read
  logic [7:0]  unannounced;
  logic        present;
  logic        address_done;
  logic [1:0]  settling;                    // the two cycles after an address handshake
  logic [13:0] address_low;                 // low half of the sum, with its carry
  logic [12:0] base_high;
  logic [12:0] offset_high;
  logic [25:0] burst_address;               // buffer_base + buffer_offset
  logic [25:0] offset_step;                 // buffer_offset + 1
  logic [25:0] last_offset;                 // offset of the buffer's last burst
  logic        offset_wraps;

  logic        restart_hold;

  assign unannounced = read_count - announced;
  assign present = !axi_awvalid && settling == 2'd0 && unannounced >= 8'd4 && !restart_hold;
  assign address_done = axi_awvalid && axi_awready;

  // The next offset and its wrap are registered from buffer_offset, so the
  // handshake only selects. They are ready two cycles after an update, before
  // the next handshake can come. A size of 0 counts as one burst.
  always_ff @(posedge clk) begin
    if (buffer_size == 26'd0) begin
      last_offset <= 26'd0;
    end else begin
      last_offset <= buffer_size - 26'd1;
    end
    offset_step <= buffer_offset + 26'd1;
    offset_wraps <= buffer_offset >= last_offset;
  end

  // The burst address is added in two halves over two cycles, and awvalid
  // stays low for those two cycles after each handshake, so the next address
  // comes from the updated offset. An address every four cycles keeps up with
  // the four W beats of each burst.
  always_ff @(posedge clk) begin
    if (reset) begin
      settling <= 2'd0;
    end else begin
      settling <= {settling[0], address_done};
    end
    address_low <= {1'b0, buffer_base[18:6]} + {1'b0, buffer_offset[18:6]};
    base_high <= buffer_base[31:19];
    offset_high <= buffer_offset[31:19];
    burst_address <= {base_high + offset_high + 13'(address_low[13]), address_low[12:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      buffer_offset <= '0;
    end else if (fifo_clear) begin
      buffer_offset <= '0;
    end else if (address_done) begin
      axi_awvalid <= 1'b0;
      if (offset_wraps) begin
        buffer_offset <= '0;
      end else begin
        buffer_offset <= offset_step;
      end
    end else if (present) begin
      axi_awvalid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      axi_awaddr <= {burst_address, 6'd0};
    end
  end

  // WRITE DATA

  logic [1:0] beat;                         // of the next W beat in its burst

  // A burst is read only once its address is presented, so W beats never
  // run ahead of awvalid.
  always_ff @(posedge clk) begin
    if (reset) begin
      announced <= '0;
    end else begin
      announced <= announced + (present ? 8'd4 : 8'd0) - {7'd0, read_enable};
    end
  end

  trc_read_buffer #(.WIDTH(128)) u_buffer (
    .clk         (clk),
    .reset       (reset),
    .request     (announced != 8'd0),
    .read_enable (read_enable),
    .read_data   (read_data),
    .out_valid   (axi_wvalid),
    .out_data    (axi_wdata),
    .out_ready   (axi_wready)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
      axi_wlast <= 1'b0;
    end else if (axi_wvalid && axi_wready) begin
      beat <= beat + 2'd1;
      axi_wlast <= beat == 2'd2;
    end
  end

  // RESTART AFTER A RING RESET

  logic restoring_fab;
  logic restart_pending;                    // a ring reset was seen
  logic restart_stopped;                    // held until the clear, even across another ring reset
  logic restart_idle;

  trc_sync u_restore_sync (
    .clk   (clk),
    .reset (reset),
    .d     (restoring),
    .q     (restoring_fab)
  );

  // Bursts go on in the old buffer while a ring reset lasts, since the ring
  // registers keep their values. Once the defaults are written, no burst is
  // presented and the presented ones finish. The FIFO is then cleared as a
  // fabric reset clears it, so the framer drops and counts the rest. The
  // window changes a ring cycle after restoring falls, long after the hold.
  assign restart_hold = restart_stopped || (restart_pending && !restoring_fab);
  assign restart_idle = announced == 8'd0 && beat == 2'd0 && !axi_awvalid && settling == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_pending <= 1'b0;
      restart_stopped <= 1'b0;
      fifo_clear <= 1'b0;
    end else begin
      fifo_clear <= restart_hold && restart_idle && !fifo_clear;
      if (fifo_clear) begin
        restart_stopped <= 1'b0;
      end else if (restart_hold) begin
        restart_stopped <= 1'b1;
      end
      if (restoring_fab) begin
        restart_pending <= 1'b1;
      end else if (fifo_clear) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // WRITE RESPONSE

  assign axi_bready = !reset;

  // The response is registered before it is counted, since the pin leaves
  // only 400 ps of the clk_fab period.
  logic response_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_error <= 1'b0;
      mem_errors <= '0;
    end else begin
      response_error <= axi_bvalid && axi_bresp != 2'd0;
      if (response_error && mem_errors != 16'hFFFF) begin
        mem_errors <= mem_errors + 16'd1;
      end
    end
  end

endmodule
