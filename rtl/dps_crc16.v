// CRC-16 (polynomial 0x1021) advanced by one 32-bit word, most significant bit first.
module dps_crc16 (
    input  wire [15:0] crc_in,
    input  wire [31:0] data,
    output reg  [15:0] crc_out
);

    integer bit_index;
    reg     feedback;

    always @(*) begin
        crc_out = crc_in;
        for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = crc_out[15] ^ data[bit_index];
            crc_out = {crc_out[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
    end

endmodule
