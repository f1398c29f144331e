// Kogge-Stone parallel-prefix adder.
module dps_solver_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    // The prefix tree is written out by hand, so synthesis keeps its
    // logarithmic depth instead of extracting a ripple chain of full adders.
    function integer prefix_levels;
        input integer width;
        begin
            prefix_levels = 0;
            while ((1 << prefix_levels) < width)
                prefix_levels = prefix_levels + 1;
        end
    endfunction

    localparam LEVELS = prefix_levels(WIDTH);

    wire [WIDTH-1:0] bit_propagate = a ^ b;
    wire [WIDTH-1:0] bit_generate  = a & b;

    // Level l of the tree sits at [WIDTH*l +: WIDTH].
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

    assign group_generate[0] = bit_generate[0] | (bit_propagate[0] & carry_in);
    assign group_propagate[0] = bit_propagate[0];
    assign group_generate[WIDTH-1:1] = bit_generate[WIDTH-1:1];
    assign group_propagate[WIDTH-1:1] = bit_propagate[WIDTH-1:1];

    // PREFIX TREE
    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            for (i = 0; i < WIDTH; i = i + 1) begin : node
                if (i >= (1 << level)) begin : combine
                    assign group_generate[WIDTH*(level+1)+i] = group_generate[WIDTH*level+i] | (group_propagate[WIDTH*level+i] & group_generate[WIDTH*level+i-(1<<level)]);
                    assign group_propagate[WIDTH*(level+1)+i] = group_propagate[WIDTH*level+i] & group_propagate[WIDTH*level+i-(1<<level)];
                end else begin : pass
                    assign group_generate[WIDTH*(level+1)+i] = group_generate[WIDTH*level+i];
                    assign group_propagate[WIDTH*(level+1)+i] = group_propagate[WIDTH*level+i];
                end
            end
        end
    endgenerate

    // SUM
    wire [WIDTH-1:0] carry = group_generate[WIDTH*LEVELS +: WIDTH];

    generate
        if (WIDTH == 1) begin : single
            assign sum = bit_propagate ^ carry_in;
        end else begin : multiple
            assign sum = bit_propagate ^ {carry[WIDTH-2:0], carry_in};
        end
    endgenerate

    assign carry_out = carry[WIDTH-1];

endmodule
