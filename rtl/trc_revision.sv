// Revision field of the ID register, held by tie cells that a metal edit can swap.
module trc_revision #(
  parameter logic [7:0] VALUE = 8'h10
) (
  output logic [7:0] revision
);

  // A constant would be folded into the read logic, where no metal edit can
  // reach it. Each bit has its own tie-high and tie-low cell, placed side by
  // side, and the bit's net is on the one that gives its value.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
