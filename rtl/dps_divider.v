// Restoring divider for the depth fraction, one quotient bit every two cycles.
module dps_divider #(
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,      // synchronous, active low
    input  wire                 start,      // at most once in 16 cycles
    input  wire [28:0]          dividend,   // X_2, two's complement
    input  wire [28:0]          divisor,    // X_0, two's complement
    input  wire [TAG_WIDTH-1:0] tag_in,     // carried along with the division
    output wire                 done,       // fraction is valid, 16 cycles after start
    output wire [7:0]           fraction,
    output reg  [TAG_WIDTH-1:0] tag_out
);

    reg [27:0] remainder;
    reg [27:0] divisor_hold;
    reg [14:0] low_trial;
    reg        low_carry;
    reg [27:0] high_trials;   // high half of the trial for a low carry of 0 and of 1
    reg [1:0]  high_takes;
    reg [7:0]  quotient;
    reg [3:0]  cycles_left;
    reg        busy;
    reg        force_zero;
    reg        force_full;

    // Each step forms the trial 2R - D in one cycle, as a carry-select sum of
    // a low 15-bit half and both high 14-bit candidates, and takes the
    // quotient bit in the next. Splitting the step keeps the carry path and
    // the wide remainder select in separate cycles. The solver alternates two
    // dividers to keep one pixel every 8 cycles.
    wire high_phase = cycles_left[0];

    // CASE FLAGS
    // X_2 >= X_0 as signed numbers is an unsigned compare with both sign bits
    // inverted.
    wire dividend_positive = ~dividend[28] & (|dividend[27:0]);
    wire divisor_positive  = ~divisor[28] & (|divisor[27:0]);
    wire dividend_not_below;

    dps_solver_adder #(.WIDTH(29)) u_compare (
        .a         ({~dividend[28], dividend[27:0]}),
        .b         (~{~divisor[28], divisor[27:0]}),
        .carry_in  (1'b1),
        .sum       (),
        .carry_out (dividend_not_below)
    );

    // TRIAL
    // The start cycle forms the trial of the first step. Operands outside
    // 0 < X_2 < X_0 only produce a quotient that the case flags override.
    wire [27:0] trial_remainder = start ? dividend[27:0] : remainder;
    wire [27:0] trial_divisor = start ? divisor[27:0] : divisor_hold;
    wire [14:0] low_sum;
    wire        low_carry_out;
    wire [27:0] high_sums;
    wire [1:0]  high_carry_outs;

    dps_solver_adder #(.WIDTH(15)) u_low (
        .a         ({trial_remainder[13:0], 1'b0}),
        .b         (~trial_divisor[14:0]),
        .carry_in  (1'b1),
        .sum       (low_sum),
        .carry_out (low_carry_out)
    );

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : high
            dps_solver_adder #(.WIDTH(14)) u_high (
                .a         (trial_remainder[27:14]),
                .b         (~{1'b0, trial_divisor[27:15]}),
                .carry_in  (i == 1),
                .sum       (high_sums[14*i +: 14]),
                .carry_out (high_carry_outs[i])
            );
        end
    endgenerate

    // QUOTIENT BIT
    wire        take = low_carry ? high_takes[1] : high_takes[0];
    wire [13:0] high_trial = low_carry ? high_trials[27:14] : high_trials[13:0];

    // CONTROL
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cycles_left <= 4'd0;
        end else if (start) begin
            busy <= 1'b1;
            cycles_left <= 4'd15;
        end else if (busy) begin
            busy <= cycles_left != 4'd0;
            cycles_left <= cycles_left - 4'd1;
        end
    end

    // DATAPATH
    // The quotient bit arrives last, so it makes the final remainder select.
    wire        step_high = busy & high_phase;
    wire        step_low  = busy & ~high_phase & (cycles_left != 4'd0);
    wire        use_trial = ~start & step_high & take;
    wire [27:0] trial = {high_trial[12:0], low_trial};
    reg  [27:0] kept_remainder;

    always @(*) begin
        if (start)
            kept_remainder = dividend[27:0];
        else if (step_high)
            kept_remainder = {remainder[26:0], 1'b0};
        else
            kept_remainder = remainder;
    end

    always @(posedge clk) begin
        remainder <= use_trial ? trial : kept_remainder;
    end

    always @(posedge clk) begin
        if (start) begin
            divisor_hold <= divisor[27:0];
            low_trial <= low_sum;
            low_carry <= low_carry_out;
            high_trials <= high_sums;
            high_takes <= high_carry_outs;
            quotient <= 8'd0;
            force_zero <= ~dividend_positive | ~divisor_positive;
            force_full <= dividend_not_below;
            tag_out <= tag_in;
        end else if (step_high) begin
            quotient <= {quotient[6:0], take};
        end else if (step_low) begin
            low_trial <= low_sum;
            low_carry <= low_carry_out;
            high_trials <= high_sums;
            high_takes <= high_carry_outs;
        end
    end

    assign done = busy & (cycles_left == 4'd0);
    assign fraction = force_zero ? 8'd0 : (force_full ? 8'd255 : quotient);

endmodule
