// Unit testbench of dps_lane: lane stream, slot commands, bank and table models.
`timescale 1ns / 1ps

module dps_lane_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD = 9.997;
    localparam integer SLOT_DELAY = 3;         // this lane's strobe, cycles after lane 0's
    localparam integer QUEUE_SIZE = 16384;

    // CLOCKS
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    initial begin
        #3.3;
        forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
    end

    // DEVICE UNDER TEST
    reg          rx_rst_n = 1'b0;
    reg   [31:0] lane_data = 32'd0;
    reg          lane_ctrl = 1'b1;
    reg          core_rst_n = 1'b0;
    reg    [7:0] slot_strobe = 8'd0;
    reg          seq_rel = 1'b0;
    reg   [17:0] seq_pos = 18'd0;
    reg          seq_sync = 1'b1;
    reg          seq_acc = 1'b0;
    reg          seq_first = 1'b0;
    reg    [7:0] seq_acc_addr = 8'd0;
    reg          seq_sol = 1'b0;
    reg    [7:0] seq_sol_addr = 8'd0;
    reg  [127:0] bank_rdata = 128'd0;
    reg  [239:0] coef_data = 240'd0;
    reg          coef_valid = 1'b0;
    reg          res_pop = 1'b0;

    wire         seq_have;
    wire   [3:0] seq_head_tag;
    wire   [2:0] seq_event;
    wire   [7:0] bank_addr;
    wire         bank_ce;
    wire         bank_we;
    wire [127:0] bank_wdata;
    wire   [5:0] coef_bin;
    wire         coef_req;
    wire  [47:0] res_data;
    wire         res_valid;
    wire   [3:0] scan_out;

    dps_lane #(
        .NUM_MULTIPLIERS (3)
    ) dut (
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .lane_data    (lane_data),
        .lane_ctrl    (lane_ctrl),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (4'd0),
        .scan_out     (scan_out),
        .seq_slot     (slot_strobe[SLOT_DELAY]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (seq_have),
        .seq_head_tag (seq_head_tag),
        .seq_event    (seq_event),
        .bank_addr    (bank_addr),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_wdata   (bank_wdata),
        .bank_rdata   (bank_rdata),
        .coef_bin     (coef_bin),
        .coef_req     (coef_req),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid),
        .res_data     (res_data),
        .res_valid    (res_valid),
        .res_pop      (res_pop)
    );

    // ERRORS
    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR at %0t ns: %0s", $time, message);
        end
    endtask

    // KNOWN CONTROL OUTPUTS
    // Outputs count from four cycles into the first core reset. From then on
    // no control output may be unknown under a four-state simulator.
    integer reset_cycles = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n && reset_cycles < 4)
            reset_cycles <= reset_cycles + 1;
        if (reset_cycles == 4 && ^{bank_ce, bank_we, seq_have, seq_head_tag, seq_event, res_valid, coef_req} === 1'bx)
            fail("a control output is unknown");
    end

    // PACKET CONTENT
    // Word j of position p is a fixed function of both, so a repeat carries
    // the same words and the expected sums follow from the position alone.
    function [31:0] packet_word;
        input [17:0] position;
        input integer index;
        reg [31:0] mixed;
        begin
            mixed = {position, index[5:0], 8'h5A} * 32'h9E3779B1;
            packet_word = mixed ^ (mixed >> 15) ^ {position[7:0], position[17:8], index[5:0], 8'hC3};
        end
    endfunction

    function [15:0] crc_step;
        input [15:0] crc;
        input [31:0] data;
        integer bit_index;
        reg [15:0] value;
        begin
            value = crc;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                if (value[15] ^ data[bit_index])
                    value = {value[14:0], 1'b0} ^ 16'h1021;
                else
                    value = {value[14:0], 1'b0};
            end
            crc_step = value;
        end
    endfunction

    function [17:0] position_of;
        input [3:0] tag;
        input integer subframe;
        input integer packet;
        begin
            position_of = {tag, subframe[10:0], packet[2:0]};
        end
    endfunction

    // LANE DRIVER
    reg [31:0] queue_word [0:QUEUE_SIZE-1];
    reg        queue_ctrl [0:QUEUE_SIZE-1];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    skip_percent = 0;

    always @(posedge rx_clk) begin
        #1.0;
        if (!rx_rst_n) begin
            queue_head <= queue_tail;
            lane_data <= 32'h0000_0000;
            lane_ctrl <= 1'b1;
        end else if (queue_head != queue_tail) begin
            lane_data <= queue_word[queue_head];
            lane_ctrl <= queue_ctrl[queue_head];
            queue_head <= queue_head + 1;
        end else begin
            lane_data <= 32'h0000_0000;
            lane_ctrl <= 1'b1;
        end
    end

    task push_word;
        input        ctrl;
        input [31:0] data;
        begin
            queue_word[queue_tail] = data;
            queue_ctrl[queue_tail] = ctrl;
            queue_tail = queue_tail + 1;
        end
    endtask

    task push_filler;
        begin
            if (($urandom % 100) < skip_percent) begin
                if (($urandom % 2) == 1)
                    push_word(1'b1, 32'h1000_0000 | ($urandom & 32'h0FFF_FFFF));
                else
                    push_word(1'b1, 32'h0000_0000 | ($urandom & 32'h0FFF_FFFF));
            end
        end
    endtask

    localparam integer SEND_GOOD    = 0;
    localparam integer SEND_BAD_CRC = 1;
    localparam integer SEND_SHORT   = 2;
    localparam integer SEND_UNKNOWN = 3;

    task send_packet;
        input [17:0] position;
        input integer kind;
        reg   [31:0] sop;
        reg   [15:0] crc;
        reg   [31:0] data;
        integer      index;
        integer      count;
        begin
            sop = {4'h2, position, 10'd0};
            crc = crc_step(16'hFFFF, sop);
            push_word(1'b1, sop);
            count = (kind == SEND_SHORT) ? 31 : 32;
            for (index = 0; index < count; index = index + 1) begin
                push_filler;
                if (kind == SEND_UNKNOWN && index == 17)
                    push_word(1'b1, 32'h7000_0000);
                data = packet_word(position, index);
                crc = crc_step(crc, data);
                push_word(1'b0, data);
            end
            push_filler;
            if (kind == SEND_BAD_CRC)
                crc = crc ^ 16'h0400;
            push_word(1'b1, {4'h3, 12'd0, crc});
        end
    endtask

    task wait_lane_idle;
        begin
            while (queue_head != queue_tail)
                @(posedge rx_clk);
            repeat (4) @(posedge rx_clk);
        end
    endtask

    // BANK MODEL
    reg [127:0] bank [0:255];
    integer     bank_index;

    initial begin
        for (bank_index = 0; bank_index < 256; bank_index = bank_index + 1)
            bank[bank_index] = {8{16'hDEAD}};
    end

    integer     bank_accesses = 0;

    always @(posedge core_clk) begin
        if (bank_ce && reset_cycles == 4)
            bank_accesses = bank_accesses + 1;
        if (bank_ce) begin
            if (bank_we)
                bank[bank_addr] <= bank_wdata;
            else
                bank_rdata <= bank[bank_addr];
        end
    end

    // COEFFICIENT TABLE MODEL
    reg       request_delayed = 1'b0;
    reg [5:0] bin_delayed = 6'd0;
    integer   coef_requests = 0;

    always @(posedge core_clk) begin
        request_delayed <= coef_req;
        bin_delayed <= coef_bin;
        coef_valid <= request_delayed;
        if (request_delayed)
            coef_data <= {24{4'd0, bin_delayed}};
        if (coef_req && reset_cycles == 4)
            coef_requests = coef_requests + 1;
    end

    // MERGE MODEL
    integer results_taken = 0;
    integer pop_spacing = 0;

    always @(posedge core_clk) begin
        res_pop <= 1'b0;
        if (pop_spacing != 0) begin
            pop_spacing <= pop_spacing - 1;
        end else if (res_valid && reset_cycles == 4) begin
            res_pop <= 1'b1;
            pop_spacing <= 7;
            results_taken = results_taken + 1;
        end
    end

    // SEQUENCER MODEL
    // Commands change at lane 0's strobe and hold for eight cycles; this
    // lane's strobe follows SLOT_DELAY cycles later.
    integer    cycle = 0;
    integer    release_requests = 0;
    integer    releases_done = 0;
    reg [17:0] release_position = 18'd0;
    reg [17:0] expected_position = 18'd0;
    reg        sync_level = 1'b1;
    integer    accumulate_left = 0;
    reg  [7:0] accumulate_pixel = 8'd0;
    reg        accumulate_first = 1'b0;
    integer    solve_left = 0;
    reg  [7:0] solve_pixel = 8'd0;
    integer    command_slots = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        slot_strobe <= {slot_strobe[6:0], (cycle % 8) == 7};
        if ((cycle % 8) == 7 && core_rst_n) begin
            seq_pos <= expected_position;
            seq_sync <= sync_level;
            seq_rel <= 1'b0;
            seq_acc <= 1'b0;
            seq_sol <= 1'b0;
            if (accumulate_left != 0) begin
                seq_acc <= 1'b1;
                seq_acc_addr <= accumulate_pixel;
                seq_first <= accumulate_first;
                accumulate_pixel <= accumulate_pixel + 8'd1;
                accumulate_left <= accumulate_left - 1;
                command_slots = command_slots + 1;
            end else if (release_requests != releases_done) begin
                seq_rel <= 1'b1;
                seq_pos <= release_position;
                accumulate_left <= 32;
                accumulate_pixel <= {release_position[2:0], 5'd0};
                accumulate_first <= (release_position[13:3] == 11'd0);
                releases_done <= releases_done + 1;
            end
            if (solve_left != 0) begin
                seq_sol <= 1'b1;
                seq_sol_addr <= solve_pixel;
                solve_pixel <= solve_pixel + 8'd1;
                solve_left <= solve_left - 1;
                command_slots = command_slots + 1;
            end
        end
    end

    // EVENT COUNTERS
    integer discard_events = 0;
    integer fill_events = 0;
    integer overflow_events = 0;

    always @(posedge core_clk) begin
        if (reset_cycles == 4 && seq_event[0])
            discard_events = discard_events + 1;
        if (reset_cycles == 4 && seq_event[1])
            fill_events = fill_events + 1;
        if (reset_cycles == 4 && seq_event[2])
            overflow_events = overflow_events + 1;
    end

    // EXPECTED BANK
    reg [127:0] expected_bank [0:255];

    task expect_position;
        input [17:0] position;
        input        with_data;
        integer      index;
        integer      gate;
        reg   [31:0] data;
        reg  [127:0] sum;
        begin
            for (index = 0; index < 32; index = index + 1) begin
                data = with_data ? packet_word(position, index) : 32'd0;
                sum = expected_bank[{position[2:0], index[4:0]}];
                for (gate = 0; gate < 8; gate = gate + 1) begin
                    if (position[13:3] == 11'd0)
                        sum[16*gate +: 16] = {12'd0, data[4*gate +: 4]};
                    else
                        sum[16*gate +: 16] = sum[16*gate +: 16] + {12'd0, data[4*gate +: 4]};
                end
                expected_bank[{position[2:0], index[4:0]}] = sum;
            end
        end
    endtask

    // RELEASE
    integer position_lag = 0;              // cycles before seq_pos moves on

    // A release with data must find the lane holding the position; a
    // release without data must find it empty-handed.
    task release_now;
        input [17:0] position;
        input        with_data;
        begin
            if (seq_have !== with_data)
                fail("seq_have does not match the expected decision");
            release_position = position;
            release_requests = release_requests + 1;
            while (releases_done != release_requests)
                @(posedge core_clk);
            expect_position(position, with_data);
            repeat (position_lag) @(posedge core_clk);
            if (position_lag != 0 && seq_have !== 1'b0)
                fail("lane holds a position that was already released");
            expected_position = position_after(position);
            repeat (16) @(posedge core_clk);
        end
    endtask

    function [17:0] position_after;
        input [17:0] position;
        begin
            if (position[2:0] == 3'd7 && position[13:3] == 11'd1)
                position_after = {position[17:14] + 4'd1, 14'd0};
            else
                position_after = position + 18'd1;
        end
    endfunction

    task wait_have;
        integer timeout;
        begin
            timeout = 0;
            while (seq_have !== 1'b1 && timeout < 2000) begin
                @(posedge core_clk);
                timeout = timeout + 1;
            end
            if (seq_have !== 1'b1)
                fail("lane never held the expected position");
        end
    endtask

    task release_good;
        input [17:0] position;
        input integer skew;
        begin
            wait_have;
            repeat (skew) @(posedge core_clk);
            release_now(position, 1'b1);
        end
    endtask

    task wait_accumulates;
        begin
            while (accumulate_left != 0 || release_requests != releases_done)
                @(posedge core_clk);
            repeat (16) @(posedge core_clk);
        end
    endtask

    // BANK AND SOLVE CHECKS
    task check_bank;
        input [8*24-1:0] label;
        integer pixel;
        integer mismatches;
        begin
            wait_accumulates;
            mismatches = 0;
            for (pixel = 0; pixel < 256; pixel = pixel + 1) begin
                if (bank[pixel] !== expected_bank[pixel]) begin
                    if (mismatches < 4)
                        $display("  pixel %0d bank %h expected %h", pixel, bank[pixel], expected_bank[pixel]);
                    mismatches = mismatches + 1;
                end
            end
            if (mismatches != 0)
                fail("bank contents differ from the expected sums");
            $display("bank check %0s: %0d of 256 pixels differ", label, mismatches);
        end
    endtask

    integer solve_reads = 0;
    integer solve_mismatches = 0;

    always @(posedge core_clk) begin
        if (dut.pix_valid && reset_cycles == 4) begin
            if (dut.pix_counts !== expected_bank[solve_reads % 256])
                solve_mismatches = solve_mismatches + 1;
            solve_reads = solve_reads + 1;
        end
    end

    task solve_pass;
        integer pixel;
        integer results_before;
        begin
            results_before = results_taken;
            solve_pixel = 8'd0;
            solve_left = 256;
            while (solve_left != 0)
                @(posedge core_clk);
            repeat (200) @(posedge core_clk);
            for (pixel = 0; pixel < 256; pixel = pixel + 1) begin
                if (bank[pixel] !== 128'd0)
                    fail("bank not cleared by the solve pass");
                expected_bank[pixel] = 128'd0;
            end
            if (results_taken - results_before != 256)
                fail("solve pass did not return 256 results");
            $display("solve pass: %0d results", results_taken - results_before);
        end
    endtask

    // BANK PORT RULES
    // Reads and writes must sit in the phases of the lane's own slot.
    integer lane_phase;

    always @(posedge core_clk) begin
        lane_phase = (cycle - SLOT_DELAY - 1 + 800) % 8;
        if (bank_ce && core_rst_n) begin
            if (bank_we && lane_phase != 5 && lane_phase != 7)
                fail("bank write outside phases 5 and 7");
            if (!bank_we && lane_phase != 1 && lane_phase != 3)
                fail("bank read outside phases 1 and 3");
        end
    end

    // GRAY POINTERS
    // Outside a flush each pointer moves by one bit. A pointer is cleared only
    // while the other side is in flush and ignores it. Power-up values are
    // not checked.
    reg [3:0] write_gray_seen = 4'd0;
    reg [3:0] read_gray_seen = 4'd0;
    integer   gray_clears = 0;

    function integer bits_set;
        input [3:0] value;
        integer bit_index;
        begin
            bits_set = 0;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                if (value[bit_index])
                    bits_set = bits_set + 1;
        end
    endfunction

    always @(posedge rx_clk) begin
        #0.1;
        if (reset_cycles == 4 && bits_set(dut.u_elastic.write_pointer_gray ^ write_gray_seen) > 1) begin
            if (dut.u_elastic.read_running === 1'b1)
                fail("write pointer jumped while the read side uses it");
            gray_clears = gray_clears + 1;
        end
        write_gray_seen = dut.u_elastic.write_pointer_gray;
    end

    always @(posedge core_clk) begin
        #0.1;
        if (reset_cycles == 4 && bits_set(dut.u_elastic.read_pointer_gray ^ read_gray_seen) > 1) begin
            if (dut.u_elastic.write_ready === 1'b1)
                fail("read pointer jumped while the write side uses it");
            gray_clears = gray_clears + 1;
        end
        read_gray_seen = dut.u_elastic.read_pointer_gray;
    end

    // RX RESET
    task rx_reset_pulse;
        begin
            rx_rst_n = 1'b0;
            repeat (5) @(posedge rx_clk);
            #1.7;
            rx_rst_n = 1'b1;
        end
    endtask

    // STIMULUS
    integer    position_index;
    integer    discards_before;
    integer    fills_expected;
    integer    discards_expected;
    reg [17:0] position;

    initial begin
        for (bank_index = 0; bank_index < 256; bank_index = bank_index + 1)
            expected_bank[bank_index] = 128'd0;

        // Reset both sides
        repeat (8) @(posedge rx_clk);
        rx_rst_n = 1'b1;
        repeat (40) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (20) @(posedge rx_clk);

        // Resync: heads away from subframe 0, packet 0 are dropped
        skip_percent = 20;
        send_packet(position_of(4'd3, 1, 2), SEND_GOOD);
        send_packet(position_of(4'd3, 1, 3), SEND_GOOD);
        wait_lane_idle;
        repeat (40) @(posedge core_clk);
        if (seq_have !== 1'b0)
            fail("resync kept a head away from packet 0");
        send_packet(position_of(4'd5, 0, 0), SEND_GOOD);
        wait_have;
        if (seq_head_tag !== 4'd5)
            fail("seq_head_tag does not show the frame tag");
        expected_position = position_of(4'd5, 0, 0);
        sync_level = 1'b0;
        repeat (40) @(posedge core_clk);
        $display("resync: adopted tag %0d", seq_head_tag);

        // Frame 5, subframe 0: skew, errors, loss, repeat, late packet
        fills_expected = 0;
        discards_expected = 0;
        send_packet(position_of(4'd5, 0, 1), SEND_GOOD);
        release_good(position_of(4'd5, 0, 0), 0);
        send_packet(position_of(4'd5, 0, 2), SEND_BAD_CRC);
        release_good(position_of(4'd5, 0, 1), 120);

        wait_lane_idle;
        repeat (40) @(posedge core_clk);
        discards_expected = discards_expected + 1;
        release_now(position_of(4'd5, 0, 2), 1'b0);
        fills_expected = fills_expected + 1;

        send_packet(position_of(4'd5, 0, 3), SEND_GOOD);
        release_good(position_of(4'd5, 0, 3), 60);

        repeat (500) @(posedge core_clk);
        release_now(position_of(4'd5, 0, 4), 1'b0);
        fills_expected = fills_expected + 1;

        send_packet(position_of(4'd5, 0, 5), SEND_GOOD);
        release_good(position_of(4'd5, 0, 5), 30);
        send_packet(position_of(4'd5, 0, 5), SEND_GOOD);
        send_packet(position_of(4'd5, 0, 6), SEND_GOOD);
        release_good(position_of(4'd5, 0, 6), 90);

        // The late packet completes while seq_pos still shows its position.
        send_packet(position_of(4'd5, 0, 7), SEND_GOOD);
        repeat (150) @(posedge core_clk);
        position_lag = 400;
        release_now(position_of(4'd5, 0, 7), 1'b0);
        position_lag = 0;
        fills_expected = fills_expected + 1;
        wait_lane_idle;
        $display("subframe 0 done: discards %0d fills %0d", discard_events, fill_events);

        // Frame 5, subframe 1: format errors, rx reset, overflow
        send_packet(position_of(4'd5, 1, 0), SEND_GOOD);
        release_good(position_of(4'd5, 1, 0), 10);

        send_packet(position_of(4'd5, 1, 1), SEND_SHORT);
        send_packet(position_of(4'd5, 1, 2), SEND_UNKNOWN);
        wait_lane_idle;
        repeat (40) @(posedge core_clk);
        discards_expected = discards_expected + 2;
        release_now(position_of(4'd5, 1, 1), 1'b0);
        release_now(position_of(4'd5, 1, 2), 1'b0);
        fills_expected = fills_expected + 2;

        send_packet(position_of(4'd5, 1, 3), SEND_GOOD);
        while (queue_head < queue_tail - 20)
            @(posedge core_clk);
        #0.37;
        rx_reset_pulse;
        #16.0;
        repeat (4) @(posedge rx_clk);
        send_packet(position_of(4'd5, 1, 4), SEND_GOOD);
        repeat (200) @(posedge core_clk);
        release_now(position_of(4'd5, 1, 3), 1'b0);
        fills_expected = fills_expected + 1;
        release_good(position_of(4'd5, 1, 4), 0);

        discards_before = overflow_events;
        send_packet(position_of(4'd5, 1, 5), SEND_GOOD);
        send_packet(position_of(4'd5, 1, 6), SEND_GOOD);
        send_packet(position_of(4'd5, 1, 7), SEND_GOOD);
        wait_lane_idle;
        repeat (40) @(posedge core_clk);
        if (overflow_events != discards_before + 1)
            fail("deskew overflow not reported once");
        release_good(position_of(4'd5, 1, 5), 0);
        release_good(position_of(4'd5, 1, 6), 0);
        release_now(position_of(4'd5, 1, 7), 1'b0);
        fills_expected = fills_expected + 1;

        check_bank("frame 5");
        if (discard_events != discards_expected)
            fail("discard events differ");
        if (fill_events != fills_expected)
            fail("zero-fill events differ");
        $display("frame 5: discards %0d fills %0d overflows %0d", discard_events, fill_events, overflow_events);
        solve_pass;

        // Frame 6: every position good, random skew and fill words
        skip_percent = 30;
        send_packet(position_of(4'd6, 0, 0), SEND_GOOD);
        for (position_index = 0; position_index < 16; position_index = position_index + 1) begin
            position = position_of(4'd6, position_index / 8, position_index % 8);
            if (position_index != 15)
                send_packet(position_after(position), SEND_GOOD);
            release_good(position, $urandom % 121);
        end
        check_bank("frame 6");

        // Core reset in mid-packet, then resync; frame 7 overwrites frame 6 in subframe 0
        sync_level = 1'b1;
        send_packet(position_of(4'd7, 0, 0), SEND_GOOD);
        while (queue_head < queue_tail - 15)
            @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (32) @(posedge core_clk);
        core_rst_n = 1'b1;
        wait_lane_idle;
        repeat (40) @(posedge core_clk);
        if (seq_have !== 1'b0)
            fail("a packet cut by the core reset was kept");
        send_packet(position_of(4'd7, 1, 3), SEND_GOOD);
        wait_lane_idle;
        repeat (40) @(posedge core_clk);
        if (seq_have !== 1'b0)
            fail("resync kept a head away from packet 0");
        send_packet(position_of(4'd7, 0, 0), SEND_GOOD);
        wait_have;
        if (seq_head_tag !== 4'd7)
            fail("seq_head_tag does not show the new tag");
        expected_position = position_of(4'd7, 0, 0);
        sync_level = 1'b0;
        repeat (40) @(posedge core_clk);
        for (position_index = 0; position_index < 16; position_index = position_index + 1) begin
            position = position_of(4'd7, position_index / 8, position_index % 8);
            if (position_index != 15)
                send_packet(position_after(position), SEND_GOOD);
            release_good(position, $urandom % 121);
        end
        check_bank("frame 7");
        solve_pass;

        // Summary
        if (solve_mismatches != 0)
            fail("solver read data differ from the bank");
        if (bank_accesses != 2 * command_slots)
            fail("bank accesses do not match two per command");
        if (discard_events != discards_expected || fill_events != fills_expected || overflow_events != 1)
            fail("event counts differ");
        $display("FIGURE discards %0d fills %0d overflows %0d solve_reads %0d results %0d coef_requests %0d gray_clears %0d bank_accesses %0d",
                 discard_events, fill_events, overflow_events, solve_reads, results_taken, coef_requests, gray_clears, bank_accesses);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL (time-out)");
        $finish;
    end

endmodule
