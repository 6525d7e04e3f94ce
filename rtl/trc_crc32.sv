// One step of the IEEE 802.3 CRC-32 over a 64-bit word, least significant bit first.
module trc_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int INPUTS = 96;

  // TAP MASKS

  // The bit-serial step is run on masks instead of values, so that each mask
  // ends up naming the inputs {data, crc_in} whose parity gives that output
  // bit. Every output then maps to one balanced XOR tree of about six levels,
  // where the serial form leaves long shared chains. The 32 masks are kept in
  // one flat vector, mask b at [b * INPUTS +: INPUTS], because Icarus Verilog
  // takes no packed array parameter.
  function automatic logic [32 * INPUTS - 1:0] tap_masks();
    logic [32 * INPUTS - 1:0] state;
    logic [32 * INPUTS - 1:0] shifted;
    logic [INPUTS - 1:0]      feedback;
    for (int b = 0; b < 32; b++) begin
      state[b * INPUTS +: INPUTS] = {{(INPUTS - 1){1'b0}}, 1'b1} << b;
    end
    for (int i = 0; i < 64; i++) begin
      feedback = state[0 +: INPUTS] ^ ({{(INPUTS - 1){1'b0}}, 1'b1} << (32 + i));
      for (int b = 0; b < 31; b++) begin
        shifted[b * INPUTS +: INPUTS] = state[(b + 1) * INPUTS +: INPUTS];
      end
      shifted[31 * INPUTS +: INPUTS] = '0;
      for (int b = 0; b < 32; b++) begin
        state[b * INPUTS +: INPUTS] = POLYNOMIAL[b] ? shifted[b * INPUTS +: INPUTS] ^ feedback
                                                    : shifted[b * INPUTS +: INPUTS];
      end
    end
    return state;
  endfunction

  localparam logic [32 * INPUTS - 1:0] TAPS = tap_masks();

  // PARITY TREES

  logic [INPUTS - 1:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar b = 0; b < 32; b++) begin : g_bit
    assign crc_out[b] = ^(inputs & TAPS[b * INPUTS +: INPUTS]);
  end

endmodule
