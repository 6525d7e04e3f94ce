// One step of the IEEE 802.3 CRC-32 over a 64-bit word, least significant bit first.
module trc_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  // Unrolled into one XOR tree per output bit
  function automatic logic [31:0] step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      value = {1'b0, value[31:1]} ^ ({32{value[0] ^ word[i]}} & 32'hEDB88320);
    end
    return value;
  endfunction

  assign crc_out = step(crc_in, data);

endmodule
