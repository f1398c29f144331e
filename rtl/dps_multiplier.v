// Two-stage radix-4 Booth multiplier, signed 10-bit coefficient by unsigned 16-bit count.
module dps_multiplier (
    input  wire        clk,
    input  wire [9:0]  coefficient,      // two's complement
    input  wire [15:0] count,
    output reg  [25:0] product,          // two's complement, two cycles after the operands
    output reg  [1:0]  product_residue   // product mod 3, from the operand residues
);

    // BOOTH DIGITS
    // Digit j is taken from coefficient bits 2j+1, 2j and 2j-1 (bit -1 is zero).
    wire [10:0] booth_bits = {coefficient, 1'b0};
    wire [4:0]  digit_one;
    wire [4:0]  digit_two;
    wire [4:0]  digit_negative;

    // PARTIAL PRODUCTS
    // Each partial product is sign-extended to the full 26 bits. A negative
    // digit inverts its row, and the +1 that completes the negation goes into
    // the separate correction row at bit 2j.
    wire [129:0] partial;
    wire [25:0]  correction;

    genvar j;
    generate
        for (j = 0; j < 5; j = j + 1) begin : digit
            wire [2:0]  triplet = booth_bits[2*j+2:2*j];
            wire [16:0] magnitude;
            wire [17:0] signed_row;
            wire [25:0] extended_row;

            assign digit_one[j] = triplet[1] ^ triplet[0];
            assign digit_two[j] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            assign digit_negative[j] = triplet[2];

            assign magnitude = ({17{digit_one[j]}} & {1'b0, count}) | ({17{digit_two[j]}} & {count, 1'b0});
            assign signed_row = {18{digit_negative[j]}} ^ {1'b0, magnitude};
            assign extended_row = {{8{signed_row[17]}}, signed_row};

            if (j == 0) begin : unshifted
                assign partial[25:0] = extended_row;
            end else begin : shifted
                assign partial[26*j+25:26*j] = {extended_row[25-2*j:0], {(2*j){1'b0}}};
            end
        end
    endgenerate

    assign correction = {17'd0, digit_negative[4], 1'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};

    // CARRY-SAVE TREE
    // Six rows reduce to two in three levels of 3:2 compressors.
    wire [25:0] row0 = partial[25:0];
    wire [25:0] row1 = partial[51:26];
    wire [25:0] row2 = partial[77:52];
    wire [25:0] row3 = partial[103:78];
    wire [25:0] row4 = partial[129:104];

    wire [25:0] level1_sum_a      = row0 ^ row1 ^ row2;
    wire [25:0] level1_majority_a = (row0 & row1) | (row0 & row2) | (row1 & row2);
    wire [25:0] level1_carry_a    = {level1_majority_a[24:0], 1'b0};
    wire [25:0] level1_sum_b      = row3 ^ row4 ^ correction;
    wire [25:0] level1_majority_b = (row3 & row4) | (row3 & correction) | (row4 & correction);
    wire [25:0] level1_carry_b    = {level1_majority_b[24:0], 1'b0};

    wire [25:0] level2_sum      = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
    wire [25:0] level2_majority = (level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b);
    wire [25:0] level2_carry    = {level2_majority[24:0], 1'b0};

    wire [25:0] level3_sum      = level2_sum ^ level2_carry ^ level1_carry_b;
    wire [25:0] level3_majority = (level2_sum & level2_carry) | (level2_sum & level1_carry_b) | (level2_carry & level1_carry_b);
    wire [25:0] level3_carry    = {level3_majority[24:0], 1'b0};

    // OPERAND RESIDUES
    wire [1:0] coefficient_residue;
    wire [1:0] count_residue;

    dps_residue #(.WIDTH(10), .SIGNED(1)) u_coefficient_residue (
        .value   (coefficient),
        .residue (coefficient_residue)
    );

    dps_residue #(.WIDTH(16), .SIGNED(0)) u_count_residue (
        .value   (count),
        .residue (count_residue)
    );

    // Product of two residues mod 3: 1 x 1 and 2 x 2 give 1, 1 x 2 gives 2.
    wire [1:0] predicted_residue;

    assign predicted_residue[1] = (coefficient_residue[1] & count_residue[0]) | (coefficient_residue[0] & count_residue[1]);
    assign predicted_residue[0] = (coefficient_residue[0] & count_residue[0]) | (coefficient_residue[1] & count_residue[1]);

    // STAGE 1
    reg [25:0] stage_sum;
    reg [25:0] stage_carry;
    reg [1:0]  stage_residue;

    always @(posedge clk) begin
        stage_sum <= level3_sum;
        stage_carry <= level3_carry;
        stage_residue <= predicted_residue;
    end

    // STAGE 2
    wire [25:0] carry_propagated;

    dps_solver_adder #(.WIDTH(26)) u_final_adder (
        .a         (stage_sum),
        .b         (stage_carry),
        .carry_in  (1'b0),
        .sum       (carry_propagated),
        .carry_out ()
    );

    always @(posedge clk) begin
        product <= carry_propagated;
        product_residue <= stage_residue;
    end

endmodule
