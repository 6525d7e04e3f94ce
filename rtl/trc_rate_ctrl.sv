// Rate controller that moves the five core clock muxes between clk_dbg and clk_aon.
module trc_rate_ctrl (
  input  logic       clk,              // clk_aon
  input  logic       reset,            // power-on only
  input  logic       rate_target,      // RATE bit 0, already in clk_aon
  input  logic       quiet,            // core domain
  input  logic [4:0] mux_dbg_active,   // top, then ports 0 to 3; each mux's clk_dbg side
  input  logic [4:0] mux_aon_active,   // each mux's clk_aon side
  output logic       switch_request,
  output logic       rate_low,
  output logic       mux_dbg_enable,
  output logic       mux_aon_enable
);

  // SYNCHRONIZERS

  logic       quiet_synced;
  logic [4:0] dbg_active_synced;
  logic [4:0] aon_active_synced;

  trc_sync u_quiet_sync (
    .clk   (clk),
    .reset (reset),
    .d     (quiet),
    .q     (quiet_synced)
  );

  for (genvar mux = 0; mux < 5; mux++) begin : g_active_sync
    trc_sync #(.RESET_VALUE(1'b0)) u_dbg_sync (
      .clk   (clk),
      .reset (reset),
      .d     (mux_dbg_active[mux]),
      .q     (dbg_active_synced[mux])
    );

    trc_sync #(.RESET_VALUE(1'b1)) u_aon_sync (
      .clk   (clk),
      .reset (reset),
      .d     (mux_aon_active[mux]),
      .q     (aon_active_synced[mux])
    );
  end

  // SWITCH SEQUENCE

  typedef enum logic [2:0] {
    IDLE,
    WAIT_QUIET,
    WAIT_CLOSED,
    WAIT_OPEN,
    SETTLE
  } state_t;

  // rate_low must lead the fall of switch_request by at least two cycles
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t     state;
  logic       target_low;
  logic [1:0] settle_count;
  logic       old_closed;
  logic       new_open;

  assign old_closed = target_low ? !(|dbg_active_synced) : !(|aon_active_synced);
  assign new_open = target_low ? (&aon_active_synced) : (&dbg_active_synced);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      target_low <= 1'b1;
      settle_count <= '0;
      switch_request <= 1'b0;
      rate_low <= 1'b1;
      mux_dbg_enable <= 1'b0;
      mux_aon_enable <= 1'b1;
    end else begin
      case (state)
        // A request never starts while quiet is still seen, so the quiet of
        // an earlier switch cannot answer it.
        IDLE: begin
          if ((rate_target != rate_low) && !quiet_synced) begin
            target_low <= rate_target;
            switch_request <= 1'b1;
            state <= WAIT_QUIET;
          end
        end

        // Close the old input everywhere before any mux opens the new one
        WAIT_QUIET: begin
          if (quiet_synced) begin
            if (target_low) begin
              mux_dbg_enable <= 1'b0;
            end else begin
              mux_aon_enable <= 1'b0;
            end
            state <= WAIT_CLOSED;
          end
        end

        WAIT_CLOSED: begin
          if (old_closed) begin
            if (target_low) begin
              mux_aon_enable <= 1'b1;
            end else begin
              mux_dbg_enable <= 1'b1;
            end
            state <= WAIT_OPEN;
          end
        end

        WAIT_OPEN: begin
          if (new_open) begin
            rate_low <= target_low;
            settle_count <= '0;
            state <= SETTLE;
          end
        end

        default: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_CYCLES - 2'd1) begin
            switch_request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
