// Accumulator bank of one lane, 256 words of 128 bits.
module dps_bank (
    input  wire         clk,
    input  wire [7:0]   addr,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_sram (
        .rd_out  (read_data),
        .addr_in (addr),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
