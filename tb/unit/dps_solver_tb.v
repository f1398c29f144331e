`timescale 1ns/1ps

module dps_solver_tb;

    parameter NUM_MULTIPLIERS = 3;
    parameter SEED = 7;

    localparam MAX_PIXELS = 4096;
    localparam WATCHDOG_NS = 200000;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          pix_valid = 1'b0;
    reg  [127:0] pix_counts = 128'd0;
    wire [5:0]   coef_bin;
    wire         coef_req;
    reg  [239:0] coef_data = 240'd0;
    reg          coef_valid = 1'b0;
    wire         res_valid;
    wire [47:0]  res_data;

    always #0.5 clk = ~clk;

    dps_solver #(.NUM_MULTIPLIERS(NUM_MULTIPLIERS)) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pix_valid  (pix_valid),
        .pix_counts (pix_counts),
        .coef_bin   (coef_bin),
        .coef_req   (coef_req),
        .coef_data  (coef_data),
        .coef_valid (coef_valid),
        .res_valid  (res_valid),
        .res_data   (res_data)
    );

    // STIMULUS AND EXPECTED VALUES
    reg [127:0] pixel_counts [0:MAX_PIXELS-1];
    reg [239:0] pixel_coefficients [0:MAX_PIXELS-1];
    reg [5:0]   expected_bin [0:MAX_PIXELS-1];
    reg [47:0]  expected_result [0:MAX_PIXELS-1];
    reg         inject [0:MAX_PIXELS-1];
    reg [2:0]   inject_pass [0:MAX_PIXELS-1];
    reg         inject_checker [0:MAX_PIXELS-1];
    reg [1:0]   pixel_case [0:MAX_PIXELS-1];
    reg         pixel_clamped [0:MAX_PIXELS-1];

    integer errors = 0;
    integer cycle = 0;
    integer pixels_sent = 0;
    integer requests_seen = 0;
    integer results_seen = 0;
    integer injections = 0;
    integer latency = 3;
    integer count_zero = 0;
    integer count_full = 0;
    integer count_fraction = 0;
    integer count_clamped = 0;
    integer count_error_bit = 0;
    integer sent_cycle [0:MAX_PIXELS-1];

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR at cycle %0d: %0s", cycle, message);
        end
    endtask

    // Own xorshift generator, so SEED selects the stimulus in every simulator.
    reg [31:0] random_state;

    function [31:0] random_word;
        input dummy;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            random_word = random_state;
        end
    endfunction

    function integer random_range;
        input integer low;
        input integer high;
        begin
            random_range = low + ((random_word(1'b0) & 32'h7FFFFFFF) % (high - low + 1));
        end
    endfunction

    function integer clamp16;
        input integer value;
        begin
            if (value < 0)
                clamp16 = 0;
            else if (value > 65535)
                clamp16 = 65535;
            else
                clamp16 = value;
        end
    endfunction

    function integer mod3;
        input integer value;
        begin
            mod3 = ((value % 3) + 3) % 3;
        end
    endfunction

    // REFERENCE MODEL
    reg [5:0]  model_bin;
    reg [47:0] model_result;
    reg [1:0]  model_case;     // 0 fraction forced to 0, 1 forced to 255, 2 divided
    reg        model_clamped;

    task model;
        input [127:0] counts;
        input [239:0] coefficients;
        integer n [0:7];
        integer gate;
        integer row;
        integer coefficient;
        integer excess;
        integer half;
        reg [5:0] gray_code;
        reg signed [63:0] sum [0:2];
        reg signed [63:0] scaled;
        integer fraction;
        integer amplitude;
        integer ambient;
        begin
            for (gate = 0; gate < 8; gate = gate + 1)
                n[gate] = counts[16*gate +: 16];
            half = n[6] - n[7];
            if (half < 0)
                half = 0;
            half = half / 2;
            for (gate = 0; gate < 6; gate = gate + 1) begin
                excess = n[gate] - n[7];
                if (excess < 0)
                    excess = 0;
                gray_code[gate] = excess > half;
            end
            model_bin[5] = gray_code[5];
            for (gate = 4; gate >= 0; gate = gate - 1)
                model_bin[gate] = model_bin[gate+1] ^ gray_code[gate];

            for (row = 0; row < 3; row = row + 1) begin
                sum[row] = 0;
                for (gate = 0; gate < 8; gate = gate + 1) begin
                    coefficient = coefficients[10*(8*row+gate) +: 10];
                    if (coefficient >= 512)
                        coefficient = coefficient - 1024;
                    sum[row] = sum[row] + coefficient * n[gate];
                end
            end

            if (sum[2] <= 0 || sum[0] <= 0) begin
                fraction = 0;
                model_case = 0;
            end else if (sum[2] >= sum[0]) begin
                fraction = 255;
                model_case = 1;
            end else begin
                scaled = (sum[2] * 256) / sum[0];
                fraction = scaled;
                model_case = 2;
            end

            // Floor division by 256 for negative sums as well.
            amplitude = clamp16((sum[0] - mod256(sum[0])) / 256);
            ambient = clamp16((sum[1] - mod256(sum[1])) / 256);
            model_clamped = amplitude == 65535 || ambient == 65535;

            model_result = {1'b0, sum[0] > 0, ambient[15:0], amplitude[15:0], model_bin, fraction[7:0]};
        end
    endtask

    function integer mod256;
        input signed [63:0] value;
        begin
            mod256 = value & 255;
        end
    endfunction

    // PIXEL GENERATOR
    task make_counts;
        output [127:0] counts;
        integer kind;
        integer gate;
        integer ambient;
        integer range_excess;
        integer level;
        begin
            kind = random_range(0, 9);
            counts = 128'd0;
            if (kind <= 2) begin
                for (gate = 0; gate < 8; gate = gate + 1)
                    counts[16*gate +: 16] = random_word(1'b0);
            end else if (kind <= 6) begin
                // Gray gates at or next to the threshold
                ambient = random_range(0, 30000);
                range_excess = random_range(0, 30000);
                counts[127:112] = ambient;
                counts[111:96] = ambient + range_excess;
                for (gate = 0; gate < 6; gate = gate + 1) begin
                    level = ambient + range_excess / 2 + random_range(-1, 2);
                    if (random_range(0, 5) == 0)
                        level = random_range(0, 65535);
                    counts[16*gate +: 16] = clamp16(level);
                end
            end else if (kind == 7) begin
                for (gate = 0; gate < 8; gate = gate + 1)
                    counts[16*gate +: 16] = random_range(0, 1) ? 16'hFFFF : 16'h0000;
            end else if (kind == 8) begin
                counts[127:112] = random_range(30000, 65535);
                for (gate = 0; gate < 7; gate = gate + 1)
                    counts[16*gate +: 16] = random_range(0, 40000);
            end else begin
                counts = 128'd0;
                if (random_range(0, 1) == 0)
                    counts = {8{16'hFFFF}};
            end
        end
    endtask

    task make_coefficients;
        input  [127:0] counts;
        output [239:0] coefficients;
        integer kind;
        integer index;
        integer gate;
        integer value;
        begin
            kind = random_range(0, 9);
            coefficients = 240'd0;
            for (index = 0; index < 24; index = index + 1) begin
                case (kind)
                    0, 1: value = random_range(-512, 511);
                    2: begin
                        value = random_range(0, 4);
                        value = (value == 0) ? -512 : (value == 1) ? 511 : (value == 2) ? -1 : (value == 3) ? 1 : 0;
                    end
                    3: value = (index < 8) ? random_range(-512, 0) : random_range(-512, 511);
                    default: value = (index < 8) ? random_range(0, 511) : random_range(0, 300);
                endcase
                coefficients[10*index +: 10] = value;
            end
            if (kind == 4 || kind == 5) begin
                // Offset row equal to the amplitude row (X_2 = X_0)
                coefficients[239:160] = coefficients[79:0];
                if (kind == 5) begin
                    // then one step smaller on a gate that has counts
                    for (gate = 0; gate < 8; gate = gate + 1) begin
                        if (counts[16*gate +: 16] != 0 && coefficients[10*gate +: 10] != 10'h200) begin
                            coefficients[10*(16+gate) +: 10] = coefficients[10*gate +: 10] - 10'd1;
                            gate = 8;
                        end
                    end
                end
            end
            if (kind == 6)
                coefficients[239:160] = 80'd0;
            if (kind == 7)
                coefficients = 240'd0;
        end
    endtask

    task make_pixel;
        input integer index;
        reg [127:0] counts;
        reg [239:0] coefficients;
        begin
            make_counts(counts);
            make_coefficients(counts, coefficients);
            pixel_counts[index] = counts;
            pixel_coefficients[index] = coefficients;
            model(counts, coefficients);
            expected_bin[index] = model_bin;
            expected_result[index] = model_result;
            pixel_case[index] = model_case;
            pixel_clamped[index] = model_clamped;
            inject[index] = random_range(0, 63) == 0;
            inject_pass[index] = random_range(0, 7);
            if (inject_pass[index] >= (24 + NUM_MULTIPLIERS - 1) / NUM_MULTIPLIERS)
                inject_pass[index] = 0;
            inject_checker[index] = inject[index] && random_range(0, 1) == 0;
            if (inject[index])
                expected_result[index][47] = 1'b1;
        end
    endtask

    // CYCLE COUNT
    always @(posedge clk)
        cycle <= cycle + 1;

    // BIN REQUEST CHECK AND COEFFICIENT RETURN
    integer response_due [0:63];
    integer response_pixel [0:63];
    integer response_head = 0;
    integer response_tail = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_head = 0;
            response_tail = 0;
            coef_valid <= 1'b0;
        end else begin
            if (coef_req) begin
                if (requests_seen >= pixels_sent) begin
                    fail("coef_req without a pixel");
                end else begin
                    if (cycle != sent_cycle[requests_seen] + 3)
                        fail("coef_req not 3 cycles after pix_valid");
                    if (coef_bin != expected_bin[requests_seen])
                        fail("wrong bin");
                    response_due[response_tail % 64] = cycle + latency - 1;
                    response_pixel[response_tail % 64] = requests_seen;
                    response_tail = response_tail + 1;
                end
                requests_seen = requests_seen + 1;
            end
            coef_valid <= 1'b0;
            coef_data <= {random_word(1'b0), random_word(1'b0), random_word(1'b0), random_word(1'b0), random_word(1'b0), random_word(1'b0), random_word(1'b0), random_word(1'b0)};
            if (response_head != response_tail && response_due[response_head % 64] == cycle) begin
                coef_valid <= 1'b1;
                coef_data <= pixel_coefficients[response_pixel[response_head % 64]];
                response_head = response_head + 1;
            end
        end
    end

    // RESULT CHECK
    reg reset_before = 1'b1;

    always @(posedge clk)
        reset_before <= !rst_n;

    // A result may still leave in the cycle in which the reset is first sampled.
    always @(posedge clk) begin
        if (res_valid && !rst_n) begin
            if (reset_before)
                fail("res_valid during reset");
        end else if (res_valid) begin
            if (results_seen >= pixels_sent) begin
                fail("result without a pixel");
            end else begin
                if (res_data !== expected_result[results_seen]) begin
                    fail("wrong result");
                    if (errors <= 10)
                        $display("  pixel %0d: got %h expected %h", results_seen, res_data, expected_result[results_seen]);
                end
                if (res_data[47])
                    count_error_bit = count_error_bit + 1;
                if (pixel_case[results_seen] == 2'd0)
                    count_zero = count_zero + 1;
                if (pixel_case[results_seen] == 2'd1)
                    count_full = count_full + 1;
                if (pixel_case[results_seen] == 2'd2)
                    count_fraction = count_fraction + 1;
                if (pixel_clamped[results_seen])
                    count_clamped = count_clamped + 1;
            end
            results_seen = results_seen + 1;
        end
    end

    // RESIDUE FAULT INJECTION
    // A marked pixel gets one fault, which must set its residue error bit and
    // leave every binary field intact. Either multiplier 0 predicts a wrong
    // product residue in one pass, or the row 1 check reports a mismatch in
    // the first step only, which the pixel's error bit must keep.
    integer operand_pixel = -1;
    integer check_pixel = -1;
    integer operand_base = 0;
    integer true_residue;

    always @(negedge clk) begin
        if (!rst_n)
            operand_pixel = operand_base - 1;
        else if (dut.token_valid[0] && dut.token_first[0])
            operand_pixel = operand_pixel + 1;
        if (rst_n && dut.token_valid[0] && operand_pixel >= 0 && inject[operand_pixel] && !inject_checker[operand_pixel] && dut.operand_pass == inject_pass[operand_pixel]) begin
            true_residue = mod3($signed(dut.operand_coefficient[9:0]) * $signed({1'b0, dut.operand_count[15:0]}));
            force dut.multiplier[0].u_multiplier.predicted_residue = (true_residue + 1) % 3;
            injections = injections + 1;
            @(posedge clk);
            #0.1;
            release dut.multiplier[0].u_multiplier.predicted_residue;
        end
    end

    always @(negedge clk) begin
        if (!rst_n)
            check_pixel = operand_base - 1;
        else if (dut.token_valid[4] && dut.token_first[4])
            check_pixel = check_pixel + 1;
        if (rst_n && dut.token_valid[4] && dut.token_first[4] && check_pixel >= 0 && inject[check_pixel] && inject_checker[check_pixel]) begin
            force dut.row[1].u_accumulator.mismatch = 1'b1;
            injections = injections + 1;
            @(posedge clk);
            #0.1;
            release dut.row[1].u_accumulator.mismatch;
        end
    end

    // PIXEL DRIVER
    // Inputs change on the falling edge, so the solver sees them as flop outputs.
    task send_pixel;
        input integer gap;
        integer wait_cycles;
        begin
            pix_valid = 1'b1;
            pix_counts = pixel_counts[pixels_sent];
            sent_cycle[pixels_sent] = cycle;
            pixels_sent = pixels_sent + 1;
            @(negedge clk);
            pix_valid = 1'b0;
            pix_counts = {random_word(1'b0), random_word(1'b0), random_word(1'b0), random_word(1'b0)};
            for (wait_cycles = 1; wait_cycles < gap; wait_cycles = wait_cycles + 1)
                @(negedge clk);
        end
    endtask

    task run_phase;
        input integer pixels;
        input integer phase_latency;
        input integer random_gaps;
        integer k;
        begin
            latency = phase_latency;
            for (k = 0; k < pixels; k = k + 1)
                send_pixel(random_gaps ? random_range(8, 16) : 8);
        end
    endtask

    task drain;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (results_seen < pixels_sent && wait_cycles < 200) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (results_seen != pixels_sent)
                fail("results missing after drain");
        end
    endtask

    // Pixels still in flight at a reset are dropped by the solver, so their
    // expected results are skipped.
    task reset_in_traffic;
        begin
            operand_base = pixels_sent;
            rst_n = 1'b0;
            @(negedge clk);
            @(negedge clk);
            @(negedge clk);
            requests_seen = pixels_sent;
            results_seen = pixels_sent;
            rst_n = 1'b1;
        end
    endtask

    integer k;

    initial begin
        random_state = SEED * 32'h9E3779B9 + 32'h6A09E667;
        for (k = 0; k < MAX_PIXELS; k = k + 1)
            make_pixel(k);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        operand_base = 0;
        @(negedge clk);

        // back-to-back pixels, coefficients 3 cycles after coef_req
        run_phase(1500, 3, 0);

        // reset with pixels in flight, then a pixel in the first cycle after it
        reset_in_traffic;
        run_phase(300, 3, 1);
        drain;

        // coefficient latency at the 6-cycle limit and at the queue limits
        run_phase(300, 6, 0);
        drain;
        run_phase(300, 1, 0);
        drain;
        run_phase(300, 13, 0);
        drain;
        run_phase(1000, 3, 0);
        drain;

        $display("pixels %0d, results %0d, fraction cases: zero %0d, full %0d, divided %0d, clamped %0d, injected %0d, error bits %0d",
                 pixels_sent, results_seen, count_zero, count_full, count_fraction, count_clamped, injections, count_error_bit);
        if (injections == 0 || count_error_bit == 0)
            fail("no residue fault was injected");
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1);
        end
    end

    // WATCHDOG
    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $fatal(1);
    end

endmodule
