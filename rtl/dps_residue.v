// Residue modulo 3 of a binary word, as a balanced tree of mod-3 adders.
module dps_residue #(
    parameter WIDTH  = 16,
    parameter SIGNED = 0
) (
    input  wire [WIDTH-1:0] value,
    output wire [1:0]       residue   // 0, 1 or 2
);

    function integer tree_leaves;
        input integer width;
        begin
            tree_leaves = 1;
            while (tree_leaves < width)
                tree_leaves = tree_leaves * 2;
        end
    endfunction

    function [1:0] add_mod3;
        input [1:0] a;
        input [1:0] b;
        begin
            add_mod3[1] = (~a[1] & ~a[0] & b[1]) | (a[0] & b[0]) | (a[1] & ~b[1] & ~b[0]);
            add_mod3[0] = (~a[1] & ~a[0] & b[0]) | (a[0] & ~b[1] & ~b[0]) | (a[1] & b[1]);
        end
    endfunction

    localparam LEAVES = tree_leaves(WIDTH);

    // Node k of the tree sits at node[2k+1:2k]; leaves are nodes LEAVES to 2*LEAVES-1.
    wire [4*LEAVES-1:0] node;

    // BIT WEIGHTS
    // 2^i is 1 mod 3 for even i and 2 for odd i. The sign bit of a two's
    // complement word weighs -2^(WIDTH-1), so its weight is the other one.
    genvar i;
    generate
        for (i = 0; i < LEAVES; i = i + 1) begin : leaf
            if (i >= WIDTH) begin : pad
                assign node[2*(LEAVES+i)+1:2*(LEAVES+i)] = 2'd0;
            end else if ((i % 2 == 0) != (SIGNED != 0 && i == WIDTH - 1)) begin : weight_one
                assign node[2*(LEAVES+i)+1:2*(LEAVES+i)] = {1'b0, value[i]};
            end else begin : weight_two
                assign node[2*(LEAVES+i)+1:2*(LEAVES+i)] = {value[i], 1'b0};
            end
        end
    endgenerate

    // ADDER TREE
    genvar k;
    generate
        for (k = 1; k < LEAVES; k = k + 1) begin : sum
            assign node[2*k+1:2*k] = add_mod3(node[4*k+1:4*k], node[4*k+3:4*k+2]);
        end
    endgenerate

    assign node[1:0] = 2'd0;
    assign residue = node[3:2];

endmodule
