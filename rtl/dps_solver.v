// Lane solver: bin decision, 3 x 8 coefficient products with residue checks, depth division.
module dps_solver #(
    parameter NUM_MULTIPLIERS = 3   // 3 or 4; 3 takes 8 cycles per pixel, 4 takes 6
) (
    input  wire         clk,
    input  wire         rst_n,      // synchronous, active low
    input  wire         pix_valid,
    input  wire [127:0] pix_counts,
    output reg  [5:0]   coef_bin,
    output reg          coef_req,
    input  wire [239:0] coef_data,
    input  wire         coef_valid,
    output reg          res_valid,
    output reg  [47:0]  res_data
);

    localparam PASSES = (24 + NUM_MULTIPLIERS - 1) / NUM_MULTIPLIERS;
    localparam SPARE  = 8 - PASSES;   // gates per row left to the extra multipliers

    // PRODUCT SCHEDULE
    // Multipliers 0 to 2 take rows 0 to 2, gate p in pass p. Any further
    // multiplier takes the gates PASSES to 7 of the rows in turn. The index is
    // 8 x row + gate, or 24 when the multiplier is idle in that pass.
    function integer product_index;
        input integer multiplier;
        input integer pass;
        integer spare_index;
        begin
            if (multiplier < 3) begin
                product_index = 8 * multiplier + pass;
            end else begin
                spare_index = (multiplier - 3) * PASSES + pass;
                if (spare_index < 3 * SPARE)
                    product_index = 8 * (spare_index / SPARE) + PASSES + spare_index % SPARE;
                else
                    product_index = 24;
            end
        end
    endfunction

    integer g;
    integer m;
    integer p;
    integer r;
    integer e;
    integer q;

    // BIN DECISION, STAGE 1
    // Differences of each Gray gate to the laser-off gate, with a flag for a
    // negative difference, and half the clamped excess of the full-range
    // gate. The stage registers load every cycle and the valid bit qualifies
    // them.
    wire [111:0] difference;
    wire [6:0]   not_below;

    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : excess
            dps_solver_adder #(.WIDTH(16)) u_subtract (
                .a         (pix_counts[16*i +: 16]),
                .b         (~pix_counts[127:112]),
                .carry_in  (1'b1),
                .sum       (difference[16*i +: 16]),
                .carry_out (not_below[i])
            );
        end
    endgenerate

    reg [95:0]  gate_difference;
    reg [5:0]   gate_not_below;
    reg [14:0]  half_range;
    reg         excess_valid;

    always @(posedge clk) begin
        if (!rst_n)
            excess_valid <= 1'b0;
        else
            excess_valid <= pix_valid;
    end

    always @(posedge clk) begin
        gate_difference <= difference[95:0];
        gate_not_below <= not_below[5:0];
        half_range <= difference[111:97] & {15{not_below[6]}};
    end

    // BIN DECISION, STAGE 2
    // Negative differences clamp to zero. Gray bit g is set when the excess
    // is above the half range, that is when excess + ~half_range carries out.
    wire [5:0] next_gray;

    generate
        for (i = 0; i < 6; i = i + 1) begin : compare
            dps_solver_adder #(.WIDTH(16)) u_compare (
                .a         (gate_difference[16*i +: 16] & {16{gate_not_below[i]}}),
                .b         (~{1'b0, half_range}),
                .carry_in  (1'b0),
                .sum       (),
                .carry_out (next_gray[i])
            );
        end
    endgenerate

    reg [5:0] gray;
    reg       gray_valid;

    always @(posedge clk) begin
        if (!rst_n)
            gray_valid <= 1'b0;
        else
            gray_valid <= excess_valid;
    end

    always @(posedge clk) begin
        gray <= next_gray;
    end

    // BIN DECISION, STAGE 3
    reg [5:0] next_bin;

    always @(*) begin
        next_bin[5] = gray[5];
        for (g = 4; g >= 0; g = g - 1)
            next_bin[g] = next_bin[g+1] ^ gray[g];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            coef_req <= 1'b0;
            coef_bin <= 6'd0;
        end else begin
            coef_req <= gray_valid;
            if (gray_valid)
                coef_bin <= next_bin;
        end
    end

    // PIXEL QUEUE
    // Two entries hold a pixel's counts and bin until its coefficients
    // arrive, which allows up to 13 cycles from coef_req to coef_valid.
    reg [127:0] queue_counts [0:1];
    reg [5:0]   queue_bin [0:1];
    reg         queue_write;
    reg         queue_bin_write;
    reg         queue_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 1'b0;
            queue_bin_write <= 1'b0;
            queue_read <= 1'b0;
        end else begin
            if (pix_valid)
                queue_write <= ~queue_write;
            if (coef_req)
                queue_bin_write <= ~queue_bin_write;
            if (coef_valid)
                queue_read <= ~queue_read;
        end
    end

    always @(posedge clk) begin
        if (pix_valid)
            queue_counts[queue_write] <= pix_counts;
        if (coef_req)
            queue_bin[queue_bin_write] <= coef_bin;
    end

    // COEFFICIENT LOAD
    reg [239:0] coefficients;
    reg [127:0] counts;
    reg [5:0]   bin;

    always @(posedge clk) begin
        if (coef_valid) begin
            coefficients <= coef_data;
            counts <= queue_counts[queue_read];
            bin <= queue_bin[queue_read];
        end
    end

    // OPERAND ISSUE
    reg       issue_active;
    reg [2:0] issue_pass;
    wire      issue_last = issue_pass == PASSES - 1;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_pass <= 3'd0;
        end else if (coef_valid) begin
            issue_active <= 1'b1;
            issue_pass <= 3'd0;
        end else if (issue_active) begin
            issue_active <= ~issue_last;
            issue_pass <= issue_pass + 3'd1;
        end
    end

    reg [10*NUM_MULTIPLIERS-1:0] next_operand_coefficient;
    reg [16*NUM_MULTIPLIERS-1:0] next_operand_count;

    always @(*) begin
        next_operand_coefficient = {(10*NUM_MULTIPLIERS){1'b0}};
        next_operand_count = {(16*NUM_MULTIPLIERS){1'b0}};
        for (m = 0; m < NUM_MULTIPLIERS; m = m + 1) begin
            for (p = 0; p < PASSES; p = p + 1) begin
                if (issue_pass == p && product_index(m, p) < 24) begin
                    next_operand_coefficient[10*m +: 10] = coefficients[10*product_index(m, p) +: 10];
                    next_operand_count[16*m +: 16] = counts[16*(product_index(m, p) % 8) +: 16];
                end
            end
        end
    end

    reg [10*NUM_MULTIPLIERS-1:0] operand_coefficient;
    reg [16*NUM_MULTIPLIERS-1:0] operand_count;

    always @(posedge clk) begin
        operand_coefficient <= next_operand_coefficient;
        operand_count <= next_operand_count;
    end

    // The bin of the pixel in flight moves on with its last operands, because
    // the next coef_valid may overwrite the load register before the sums end.
    reg [5:0] pending_bin;

    always @(posedge clk) begin
        if (issue_active && issue_last)
            pending_bin <= bin;
    end

    // PASS TOKENS
    // Operand, multiplier stage 1, multiplier stage 2 (product), sum and check.
    reg [4:0] token_valid;
    reg [4:0] token_first;
    reg [4:0] token_last;
    reg [2:0] operand_pass;
    reg [2:0] partial_pass;
    reg [2:0] product_pass;

    always @(posedge clk) begin
        if (!rst_n)
            token_valid <= 5'd0;
        else
            token_valid <= {token_valid[3:0], issue_active};
    end

    always @(posedge clk) begin
        token_first <= {token_first[3:0], issue_pass == 3'd0};
        token_last <= {token_last[3:0], issue_last};
        operand_pass <= issue_pass;
        partial_pass <= operand_pass;
        product_pass <= partial_pass;
    end

    // MULTIPLIERS
    wire [26*NUM_MULTIPLIERS-1:0] products;
    wire [2*NUM_MULTIPLIERS-1:0]  product_residues;

    generate
        for (i = 0; i < NUM_MULTIPLIERS; i = i + 1) begin : multiplier
            dps_multiplier u_multiplier (
                .clk             (clk),
                .coefficient     (operand_coefficient[10*i +: 10]),
                .count           (operand_count[16*i +: 16]),
                .product         (products[26*i +: 26]),
                .product_residue (product_residues[2*i +: 2])
            );
        end
    endgenerate

    // ROW ACCUMULATORS
    // Multiplier r always feeds row r. A further multiplier feeds at most one
    // row in a pass, and no row gets more than one such product in a pass for
    // 4 multipliers, so its product is steered into that row's extra input.
    reg [77:0] extra_products;
    reg [5:0]  extra_residues;

    always @(*) begin
        extra_products = 78'd0;
        extra_residues = 6'd0;
        for (r = 0; r < 3; r = r + 1) begin
            for (e = 3; e < NUM_MULTIPLIERS; e = e + 1) begin
                for (q = 0; q < PASSES; q = q + 1) begin
                    if (product_pass == q && product_index(e, q) / 8 == r) begin
                        extra_products[26*r +: 26] = extra_products[26*r +: 26] | products[26*e +: 26];
                        extra_residues[2*r +: 2] = extra_residues[2*r +: 2] | product_residues[2*e +: 2];
                    end
                end
            end
        end
    end

    wire [86:0] totals;
    wire [2:0]  row_mismatch;

    generate
        for (i = 0; i < 3; i = i + 1) begin : row
            dps_solver_accumulator #(.HAS_EXTRA(NUM_MULTIPLIERS > 3)) u_accumulator (
                .clk             (clk),
                .enable          (token_valid[2]),
                .first           (token_first[2]),
                .product         (products[26*i +: 26]),
                .product_residue (product_residues[2*i +: 2]),
                .extra_product   (extra_products[26*i +: 26]),
                .extra_residue   (extra_residues[2*i +: 2]),
                .total           (totals[29*i +: 29]),
                .total_residue   (),
                .mismatch        (row_mismatch[i])
            );
        end
    endgenerate

    wire [28:0] amplitude_sum = totals[28:0];
    wire [28:0] ambient_sum   = totals[57:29];
    wire [28:0] offset_sum    = totals[86:58];

    // RESIDUE CHECK
    // Residue arithmetic after "Fault-Tolerant Hexagonal Arithmetic Array
    // Processors" (section 3, Residue Arithmetic) with the modulus 3 of
    // "Error-Correcting Codes for Digital Systems" (section V, Codes for
    // Arithmetic Operations). Every sum step is compared two cycles after it
    // is written, and any mismatch marks the pixel.
    reg  residue_error;
    wire step_error = (|row_mismatch) | (~token_first[4] & residue_error);
    wire check_done = token_valid[4] & token_last[4];

    always @(posedge clk) begin
        if (token_valid[4])
            residue_error <= step_error;
    end

    // RESULT FIELDS
    // X div 256 clamped to 0 .. 65,535.
    wire [15:0] amplitude_field = amplitude_sum[28] ? 16'd0 : ((|amplitude_sum[27:24]) ? 16'hFFFF : amplitude_sum[23:8]);
    wire [15:0] ambient_field   = ambient_sum[28] ? 16'd0 : ((|ambient_sum[27:24]) ? 16'hFFFF : ambient_sum[23:8]);
    wire        depth_valid     = ~amplitude_sum[28] & (|amplitude_sum[27:0]);

    // DIVISION
    // Two dividers take the pixels in turn. The residue verdict of a pixel
    // comes one cycle after its division starts and is kept beside the
    // divider that took it.
    wire       sums_done = token_valid[3] & token_last[3];
    reg        divider_odd;
    reg  [1:0] divider_error;
    wire [1:0] fraction_done;
    wire [15:0] fractions;
    wire [77:0] result_fields;

    always @(posedge clk) begin
        if (!rst_n)
            divider_odd <= 1'b0;
        else if (sums_done)
            divider_odd <= ~divider_odd;
    end

    // The start strobes are decoded a cycle early and registered, because
    // each one selects the operands of a divider's first trial.
    reg [1:0] divider_start;

    always @(posedge clk) begin
        if (!rst_n)
            divider_start <= 2'd0;
        else
            divider_start <= {2{token_valid[2] & token_last[2]}} & {divider_odd, ~divider_odd};
    end

    always @(posedge clk) begin
        if (check_done)
            divider_error[~divider_odd] <= step_error;
    end

    generate
        for (i = 0; i < 2; i = i + 1) begin : division
            dps_divider #(.TAG_WIDTH(39)) u_divider (
                .clk      (clk),
                .rst_n    (rst_n),
                .start    (divider_start[i]),
                .dividend (offset_sum),
                .divisor  (amplitude_sum),
                .tag_in   ({depth_valid, ambient_field, amplitude_field, pending_bin}),
                .done     (fraction_done[i]),
                .fraction (fractions[8*i +: 8]),
                .tag_out  (result_fields[39*i +: 39])
            );
        end
    endgenerate

    // RESULT
    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= 48'd0;
        end else begin
            res_valid <= |fraction_done;
            if (fraction_done[0])
                res_data <= {divider_error[0], result_fields[38:0], fractions[7:0]};
            else if (fraction_done[1])
                res_data <= {divider_error[1], result_fields[77:39], fractions[15:8]};
        end
    end

endmodule
