// Core side of a rate switch, which holds the links, freezes grants and reports quiet.
module trc_rate_seq (
  input  logic       clk,
  input  logic       power_on_reset,     // both reset pins low together
  input  logic       core_reset,
  input  logic       switch_request,     // clk_aon domain
  input  logic       rate_low,           // clk_aon domain
  input  logic       interleaver_idle,
  input  logic [3:0] bank_idle,
  input  logic [3:0] port_drained,
  output logic       hold_request,
  output logic       freeze,
  output logic       quiet,              // to the rate controller
  output logic       link_rate_low
);

  // SYNCHRONIZERS

  logic switch_synced;
  logic rate_low_synced;

  // Both keep their value through a core reset, so the sequencer never
  // answers a request that is already over or misses one in progress.
  trc_sync u_switch_sync (
    .clk   (clk),
    .reset (power_on_reset),
    .d     (switch_request),
    .q     (switch_synced)
  );

  trc_sync #(.RESET_VALUE(1'b1)) u_rate_low_sync (
    .clk   (clk),
    .reset (power_on_reset),
    .d     (rate_low),
    .q     (rate_low_synced)
  );

  // SEQUENCE

  typedef enum logic [2:0] {
    RUN,
    HOLD,
    DRAIN,
    QUIET,
    RELEASE
  } state_t;

  // The port registers hold_request once more before its link_hold flop, and
  // the partner stops within 4 of the 16 cycles.
  localparam logic [4:0] HOLD_CYCLES = 5'd18;
  localparam logic [4:0] RELEASE_CYCLES = 5'd16;

  // Idle and drained flags come from registers at different depths of the
  // pipeline, so they must agree for several cycles before quiet is given.
  localparam logic [4:0] DRAIN_CYCLES = 5'd8;

  state_t     state;
  logic [4:0] count;
  logic       all_idle;
  logic       switching;

  // A core held in reset is drained, so a switch can finish during a long
  // core reset. The drained flags themselves read 0 in reset.
  assign all_idle = core_reset || (interleaver_idle && (&bank_idle) && (&port_drained));
  assign switching = switch_synced || (state == HOLD) || (state == DRAIN) || (state == QUIET);

  // State, count and quiet are reset only at power-on, so a core reset never
  // ends a switch early. Power-on starts in RELEASE, like the end of a switch.
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      state <= RELEASE;
      count <= '0;
      hold_request <= 1'b1;
      freeze <= 1'b1;
      quiet <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (switch_synced) begin
            hold_request <= 1'b1;
            count <= '0;
            state <= HOLD;
          end
        end

        HOLD: begin
          count <= count + 5'd1;
          if (count == HOLD_CYCLES - 5'd1) begin
            freeze <= 1'b1;
            count <= '0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!all_idle) begin
            count <= '0;
          end else if (count == DRAIN_CYCLES - 5'd1) begin
            quiet <= 1'b1;
            state <= QUIET;
          end else begin
            count <= count + 5'd1;
          end
        end

        QUIET: begin
          if (!switch_synced) begin
            freeze <= 1'b0;
            quiet <= 1'b0;
            count <= '0;
            state <= RELEASE;
          end
        end

        default: begin
          freeze <= 1'b0;
          count <= count + 5'd1;
          if (switch_synced) begin
            count <= '0;
            state <= HOLD;
          end else if (count == RELEASE_CYCLES - 5'd1) begin
            hold_request <= 1'b0;
            state <= RUN;
          end
        end
      endcase

      // A core reset raises hold and freeze. Outside a switch it also starts
      // the release again, so the ports restart 16 cycles after it at the
      // earliest. During a switch the sequence goes on and releases both.
      if (core_reset) begin
        hold_request <= 1'b1;
        freeze <= 1'b1;
        if (!switching) begin
          count <= '0;
          state <= RELEASE;
        end
      end
    end
  end

  // LINK RATE

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      link_rate_low <= 1'b1;
    end else if ((state == QUIET) && !switch_synced) begin
      link_rate_low <= rate_low_synced;
    end
  end

endmodule
