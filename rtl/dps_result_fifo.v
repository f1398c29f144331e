// Result FIFO of eight entries in front of the res_valid and res_data pin flops.
module dps_result_fifo (
    input  wire        clk,
    input  wire        rst_n,          // synchronous, active low
    input  wire        scan_en,
    input  wire        push,
    input  wire [47:0] push_data,
    input  wire        pop,            // from the res_pop pin register
    output reg         res_valid,
    output reg  [47:0] res_data
);

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;

    wire empty = (write_pointer == read_pointer);
    wire full = (write_pointer[2:0] == read_pointer[2:0]) && (write_pointer[3] != read_pointer[3]);
    wire write_entry = push && !full;
    wire load_pins = !empty && (!res_valid || pop);

    // STORAGE ROWS
    wire [47:0] storage [0:7];

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            wire       row_clk;
            reg [47:0] row_data;

            dps_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_entry && (write_pointer[2:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                row_data <= push_data;
            end

            assign storage[row] = row_data;
        end
    endgenerate

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (write_entry)
                write_pointer <= write_pointer + 4'd1;
            if (load_pins)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    // PIN FLOPS
    always @(posedge clk) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else if (load_pins)
            res_valid <= 1'b1;
        else if (pop)
            res_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load_pins)
            res_data <= storage[read_pointer[2:0]];
    end

endmodule
