// One row accumulator of the solver, with a mod-3 residue check on every step.
module dps_solver_accumulator #(
    parameter HAS_EXTRA = 0          // a second product can arrive in the same cycle
) (
    input  wire        clk,
    input  wire        enable,
    input  wire        first,             // start a new sum
    input  wire [25:0] product,           // two's complement
    input  wire [1:0]  product_residue,
    input  wire [25:0] extra_product,     // zero when unused
    input  wire [1:0]  extra_residue,     // zero when unused
    output reg  [28:0] total,             // two's complement
    output reg  [1:0]  total_residue,     // total mod 3, by residue arithmetic
    output wire        mismatch           // total and total_residue disagreed in the previous cycle
);

    wire [28:0] base = first ? 29'd0 : total;
    wire [28:0] product_extended = {{3{product[25]}}, product};
    wire [28:0] extra_extended = {{3{extra_product[25]}}, extra_product};

    // BINARY SUM
    wire [28:0] addend_a;
    wire [28:0] addend_b;

    generate
        if (HAS_EXTRA != 0) begin : three_terms
            wire [28:0] majority = (base & product_extended) | (base & extra_extended) | (product_extended & extra_extended);
            assign addend_a = base ^ product_extended ^ extra_extended;
            assign addend_b = {majority[27:0], 1'b0};
        end else begin : two_terms
            assign addend_a = base;
            assign addend_b = product_extended;
        end
    endgenerate

    wire [28:0] next_total;

    dps_solver_adder #(.WIDTH(29)) u_adder (
        .a         (addend_a),
        .b         (addend_b),
        .carry_in  (1'b0),
        .sum       (next_total),
        .carry_out ()
    );

    // RESIDUE SUM
    // A 2-bit residue placed at an even bit position keeps its weight mod 3,
    // so the mod-3 sum of the residues is the residue of their concatenation.
    wire [1:0] base_residue = first ? 2'd0 : total_residue;
    wire [1:0] next_residue;

    dps_residue #(.WIDTH(6), .SIGNED(0)) u_term_residue (
        .value   ({extra_residue, product_residue, base_residue}),
        .residue (next_residue)
    );

    always @(posedge clk) begin
        if (enable) begin
            total <= next_total;
            total_residue <= next_residue;
        end
    end

    // CHECK
    // The residue of the binary total is registered before the compare, so
    // mismatch reports on the total one cycle after it was written.
    wire [1:0] binary_residue;
    reg  [1:0] checked_binary;
    reg  [1:0] checked_residue;

    dps_residue #(.WIDTH(29), .SIGNED(1)) u_total_residue (
        .value   (total),
        .residue (binary_residue)
    );

    always @(posedge clk) begin
        checked_binary <= binary_residue;
        checked_residue <= total_residue;
    end

    assign mismatch = checked_binary != checked_residue;

endmodule
