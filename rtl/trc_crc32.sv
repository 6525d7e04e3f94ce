// One step of the IEEE 802.3 CRC-32 over a 64-bit word, least significant bit first.
module trc_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // TAP MASKS

  // The bit-serial step is run on masks instead of values, so that each mask
  // ends up naming the inputs {data, crc_in} whose parity gives that output
  // bit. Every output then maps to one balanced XOR tree of about six levels,
  // where the serial form leaves long shared chains.
  function automatic logic [31:0][95:0] tap_masks();
    logic [31:0][95:0] state;
    logic [31:0][95:0] shifted;
    logic [95:0]       feedback;
    for (int b = 0; b < 32; b++) begin
      state[b] = 96'd1 << b;
    end
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ (96'd1 << (32 + i));
      for (int b = 0; b < 31; b++) begin
        shifted[b] = state[b + 1];
      end
      shifted[31] = '0;
      for (int b = 0; b < 32; b++) begin
        state[b] = POLYNOMIAL[b] ? shifted[b] ^ feedback : shifted[b];
      end
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] TAPS = tap_masks();

  // PARITY TREES

  logic [95:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar b = 0; b < 32; b++) begin : g_bit
    assign crc_out[b] = ^(inputs & TAPS[b]);
  end

endmodule
