// Lane receiver: control decode, CRC and packet checks, elastic buffer entries.
module dps_lane_rx (
    input  wire        clk,
    input  wire        rst_n,          // synchronous, active low
    input  wire [31:0] lane_data,      // from the pin registers
    input  wire        lane_ctrl,
    input  wire        accept,         // elastic buffer write side is out of flush
    input  wire        buffer_full,
    output reg         entry_valid,
    output reg  [33:0] entry
);

    localparam [1:0] KIND_DATA    = 2'd0;
    localparam [1:0] KIND_END     = 2'd1;
    localparam [1:0] KIND_DISCARD = 2'd2;

    localparam [3:0] TYPE_SOP = 4'h2;
    localparam [3:0] TYPE_EOP = 4'h3;

    reg        in_packet;
    reg  [5:0] word_count;
    reg [15:0] crc;
    reg [17:0] position;
    reg        damaged;        // a word of this packet found the buffer full

    wire [3:0] word_type = lane_data[31:28];
    wire       is_sop = lane_ctrl && (word_type == TYPE_SOP);
    wire       is_eop = lane_ctrl && (word_type == TYPE_EOP);
    wire       is_unknown = lane_ctrl && (word_type[3:2] != 2'b00);
    wire       is_data = !lane_ctrl;

    // CRC
    wire [15:0] crc_seed = is_sop ? 16'hFFFF : crc;
    wire [15:0] crc_next;

    dps_crc16 u_crc (
        .crc_in  (crc_seed),
        .data    (lane_data),
        .crc_out (crc_next)
    );

    wire packet_good = (word_count == 6'd32) && (crc == lane_data[15:0]) && !damaged;

    // ENTRY SELECT
    always @(*) begin
        entry_valid = 1'b0;
        entry = {KIND_DISCARD, 32'd0};
        if (accept && in_packet) begin
            if (is_sop || is_unknown) begin
                entry_valid = 1'b1;
            end else if (is_eop) begin
                entry_valid = 1'b1;
                if (packet_good)
                    entry = {KIND_END, 14'd0, position};
            end else if (is_data) begin
                entry_valid = 1'b1;
                if (word_count != 6'd32)
                    entry = {KIND_DATA, lane_data};
            end
        end
    end

    // PACKET STATE
    always @(posedge clk) begin
        if (!rst_n || !accept) begin
            in_packet <= 1'b0;
            word_count <= 6'd0;
            damaged <= 1'b0;
        end else if (is_sop) begin
            in_packet <= 1'b1;
            word_count <= 6'd0;
            damaged <= 1'b0;
            crc <= crc_next;
            position <= lane_data[27:10];
        end else if (in_packet) begin
            if (is_eop || is_unknown) begin
                in_packet <= 1'b0;
            end else if (is_data) begin
                if (word_count == 6'd32) begin
                    in_packet <= 1'b0;
                end else begin
                    word_count <= word_count + 6'd1;
                    crc <= crc_next;
                    if (buffer_full)
                        damaged <= 1'b1;
                end
            end
        end
    end

endmodule
