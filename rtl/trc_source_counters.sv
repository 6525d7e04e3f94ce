// Per-source overflow and loss counts, count reports and the port's status counts.
module trc_source_counters #(
  parameter int SOURCES = 32
) (
  input  logic        clk,
  input  logic        reset,

  // Source being judged, with what it counts
  input  logic        judge_valid,
  input  logic [5:0]  judge_source,
  input  logic        count_overflow,
  input  logic [1:0]  count_loss,
  input  logic        count_header_error,

  input  logic        report_enable,
  output logic        cr_valid,
  output logic [5:0]  cr_source,
  output logic [7:0]  cr_overflows,
  output logic [7:0]  cr_losses,
  input  logic        cr_pop,

  output logic [15:0] header_errors,
  output logic [15:0] overflows,
  output logic [15:0] losses
);

  logic [7:0] source_overflows [SOURCES];
  logic [7:0] source_losses [SOURCES];

  // READ

  // The counts of the judged source are read in the judge cycle and written
  // back one cycle later
  logic [7:0] judge_overflows;
  logic [7:0] judge_losses;

  always_comb begin
    judge_overflows = 8'd0;
    judge_losses = 8'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (judge_source == 6'(source)) begin
        judge_overflows = source_overflows[source];
        judge_losses = source_losses[source];
      end
    end
  end

  logic       update_valid;
  logic [5:0] update_source;
  logic       update_overflow;
  logic [1:0] update_loss;
  logic       update_header_error;
  logic [7:0] update_overflows;
  logic [7:0] update_losses;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_overflow <= 1'b0;
      update_loss <= 2'd0;
      update_header_error <= 1'b0;
    end else begin
      update_valid <= judge_valid & (count_overflow | (count_loss != 2'd0));
      update_overflow <= judge_valid & count_overflow;
      update_loss <= judge_valid ? count_loss : 2'd0;
      update_header_error <= count_header_error;
    end
  end

  always_ff @(posedge clk) begin
    update_source <= judge_source;
    update_overflows <= judge_overflows;
    update_losses <= judge_losses;
  end

  // SATURATING SUMS

  logic [8:0] overflow_sum;
  logic [9:0] loss_sum;
  logic [7:0] overflows_new;
  logic [7:0] losses_new;

  assign overflow_sum = {1'b0, update_overflows} + 9'(update_overflow);
  assign loss_sum = {2'd0, update_losses} + 10'(update_loss);
  assign overflows_new = overflow_sum[8] ? 8'hff : overflow_sum[7:0];
  assign losses_new = (loss_sum[9:8] != 2'd0) ? 8'hff : loss_sum[7:0];

  // REPORT OFFER

  // A report takes the counts of its source when it is offered and holds
  // them until the pop. Counts of the source in the read-modify-write above
  // hold the offer back one cycle so that none is lost. The sources are taken
  // in turn: the scan passes a source only while both its counts are zero, and
  // otherwise waits on it until its report is offered and taken.
  logic [7:0] select_overflows;
  logic [7:0] select_losses;
  logic       select_blocked;
  logic       offer;
  logic [5:0] next_source;
  logic [3:0] offer_gap;   // cycles until the next report may be raised

  always_comb begin
    select_overflows = 8'd0;
    select_losses = 8'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (cr_source == 6'(source)) begin
        select_overflows = source_overflows[source];
        select_losses = source_losses[source];
      end
    end
  end

  assign select_blocked = (judge_valid & (judge_source == cr_source))
                        | (update_valid & (update_source == cr_source));
  assign offer = !cr_valid & report_enable & !select_blocked & (offer_gap == 4'd0)
               & ((select_overflows != 8'd0) | (select_losses != 8'd0));

  // Reports are raised at most once every 16 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_gap <= 4'd0;
    end else if (offer) begin
      offer_gap <= 4'd15;
    end else if (offer_gap != 4'd0) begin
      offer_gap <= offer_gap - 4'd1;
    end
  end
  assign next_source = (cr_source == 6'(SOURCES - 1)) ? 6'd0 : cr_source + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      cr_valid <= 1'b0;
      cr_source <= 6'd0;
      cr_overflows <= 8'd0;
      cr_losses <= 8'd0;
    end else if (offer) begin
      cr_valid <= 1'b1;
      cr_overflows <= select_overflows;
      cr_losses <= select_losses;
    end else if (cr_valid) begin
      if (cr_pop) begin
        cr_valid <= 1'b0;
        cr_source <= next_source;
      end
    end else if (!select_blocked && select_overflows == 8'd0 && select_losses == 8'd0) begin
      cr_source <= next_source;
    end
  end

  // COUNTERS

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (reset) begin
        source_overflows[source] <= 8'd0;
        source_losses[source] <= 8'd0;
      end else if (offer && cr_source == 6'(source)) begin
        source_overflows[source] <= 8'd0;
        source_losses[source] <= 8'd0;
      end else if (update_valid && update_source == 6'(source)) begin
        source_overflows[source] <= overflows_new;
        source_losses[source] <= losses_new;
      end
    end
  end

  // STATUS COUNTS

  always_ff @(posedge clk) begin
    if (reset) begin
      header_errors <= 16'd0;
      overflows <= 16'd0;
      losses <= 16'd0;
    end else begin
      if (update_header_error && header_errors != 16'hffff) begin
        header_errors <= header_errors + 16'd1;
      end
      if (update_overflow && overflows != 16'hffff) begin
        overflows <= overflows + 16'd1;
      end
      if (losses > 16'hffff - 16'(update_loss)) begin
        losses <= 16'hffff;
      end else begin
        losses <= losses + 16'(update_loss);
      end
    end
  end

endmodule
