`timescale 1ns/1ps

module dps_lane_reset_edge_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD = 10.0;
    localparam real SETUP = 0.020;
    localparam [3:0] TAG = 4'd2;

    // CLOCKS
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    initial begin
        #0.35;
        forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
    end

    // DEVICE UNDER TEST
    reg          rx_rst_n = 1'b0;
    reg   [31:0] lane_data = 32'd0;
    reg          lane_ctrl = 1'b1;
    reg          core_rst_n = 1'b0;
    reg          seq_slot = 1'b0;
    reg          seq_rel = 1'b0;
    reg   [17:0] seq_pos = 18'd0;
    reg          seq_sync = 1'b1;
    reg          seq_acc = 1'b0;
    reg    [7:0] seq_acc_addr = 8'd0;
    reg  [127:0] bank_rdata = 128'd0;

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

    dps_lane dut (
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
        .seq_slot     (seq_slot),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (1'b1),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (1'b0),
        .seq_sol_addr (8'd0),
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
        .coef_data    (240'd0),
        .coef_valid   (1'b0),
        .res_data     (res_data),
        .res_valid    (res_valid),
        .res_pop      (1'b0)
    );

    // SETUP WINDOW
    // write_request sees write_rst_n through more logic than
    // write_reset_delayed. A change of write_rst_n less than SETUP before an
    // rx_clk edge is therefore kept out of write_request at that edge, while
    // every other register takes it as in zero-delay simulation.
    realtime reset_change = -1.0;
    integer  held_edges = 0;
    reg      held_request;

    always @(dut.u_elastic.write_rst_n)
        reset_change = $realtime;

    always @(posedge dut.u_elastic.write_clk) begin
        if ($realtime > reset_change && $realtime - reset_change < SETUP) begin
            held_request = dut.u_elastic.write_request;
            force dut.u_elastic.write_request = held_request;
            held_edges = held_edges + 1;
            #(RX_PERIOD / 2.0);
            release dut.u_elastic.write_request;
        end
    end

    integer flush_requests = 0;

    always @(posedge dut.u_elastic.write_request)
        flush_requests = flush_requests + 1;

    // BANK
    reg [127:0] bank [0:255];
    reg         sampled_ce = 1'b0;
    reg         sampled_we = 1'b0;
    reg   [7:0] sampled_addr = 8'd0;
    reg [127:0] sampled_wdata = 128'd0;

    always @(negedge core_clk) begin
        sampled_ce = bank_ce;
        sampled_we = bank_we;
        sampled_addr = bank_addr;
        sampled_wdata = bank_wdata;
    end

    always @(posedge core_clk) begin : bank_port
        reg       read;
        reg [7:0] read_addr;
        read = sampled_ce && !sampled_we;
        read_addr = sampled_addr;
        if (sampled_ce && sampled_we)
            bank[sampled_addr] = sampled_wdata;
        #(CORE_PERIOD * 0.2);
        bank_rdata = read ? bank[read_addr] : 128'd0;
    end

    // LANE STREAM
    localparam [31:0] WORD_IDLE = 32'h0000_0000;

    reg   [32:0] tx_word [0:255];
    integer      tx_count = 0;
    integer      tx_next = 0;
    reg          tx_hold = 1'b0;
    reg   [31:0] packet_word [0:255];   // bank word 32 x packet + j

    always @(posedge rx_clk) begin : lane_driver
        reg [32:0] entry;
        entry = {1'b1, WORD_IDLE};
        if (!tx_hold && tx_next < tx_count) begin
            entry = tx_word[tx_next % 256];
            tx_next = tx_next + 1;
        end
        #1.0;
        lane_ctrl = entry[32];
        lane_data = entry[31:0];
    end

    function [15:0] crc_word;
        input [15:0] crc;
        input [31:0] word;
        integer b;
        reg feedback;
        begin
            crc_word = crc;
            for (b = 31; b >= 0; b = b - 1) begin
                feedback = crc_word[15] ^ word[b];
                crc_word = {crc_word[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    task queue_word;
        input        control;
        input [31:0] word;
        begin
            tx_word[tx_count % 256] = {control, word};
            tx_count = tx_count + 1;
        end
    endtask

    task queue_packet;
        input [2:0] packet;
        reg  [31:0] sop;
        reg  [15:0] crc;
        integer j;
        begin
            sop = {4'h2, TAG, 11'd0, packet, 10'd0};
            crc = crc_word(16'hFFFF, sop);
            queue_word(1'b1, sop);
            for (j = 0; j < 32; j = j + 1) begin
                packet_word[32*packet + j] = $urandom;
                crc = crc_word(crc, packet_word[32*packet + j]);
                queue_word(1'b0, packet_word[32*packet + j]);
            end
            queue_word(1'b1, {4'h3, 12'd0, crc});
        end
    endtask

    task wait_sent;
        begin
            wait (tx_next == tx_count);
            repeat (4) @(posedge rx_clk);
        end
    endtask

    // SEQUENCER
    reg         command_rel [0:63];
    reg  [17:0] command_pos [0:63];
    reg         command_acc [0:63];
    reg   [7:0] command_addr [0:63];
    reg         command_sync [0:63];
    integer     command_count = 0;
    integer     command_next = 0;
    integer     slot_phase = -1;
    reg         sequencer_on = 1'b0;
    reg  [17:0] idle_pos = 18'd0;
    reg         idle_sync = 1'b1;

    always @(posedge core_clk) begin : sequencer
        #(CORE_PERIOD * 0.2);
        if (!sequencer_on) begin
            seq_slot = 1'b0;
            slot_phase = -1;
        end else begin
            slot_phase = (slot_phase + 1) % 8;
            seq_slot = slot_phase == 0;
            if (slot_phase == 0 && command_next < command_count) begin
                seq_rel = command_rel[command_next % 64];
                seq_pos = command_pos[command_next % 64];
                seq_acc = command_acc[command_next % 64];
                seq_acc_addr = command_addr[command_next % 64];
                seq_sync = command_sync[command_next % 64];
                command_next = command_next + 1;
            end else if (slot_phase == 0) begin
                seq_rel = 1'b0;
                seq_pos = idle_pos;
                seq_acc = 1'b0;
                seq_acc_addr = $urandom;
                seq_sync = idle_sync;
            end
        end
    end

    task push_slot;
        input        rel;
        input [17:0] position;
        input        acc;
        input  [7:0] addr;
        input        sync;
        begin
            command_rel[command_count % 64] = rel;
            command_pos[command_count % 64] = position;
            command_acc[command_count % 64] = acc;
            command_addr[command_count % 64] = addr;
            command_sync[command_count % 64] = sync;
            command_count = command_count + 1;
        end
    endtask

    // A release slot and its 32 accumulates, all in subframe 0
    task release_position;
        input [2:0] packet;
        input       sync;
        reg  [17:0] after;
        integer j;
        begin
            after = {TAG, 11'd0, packet} + 18'd1;
            push_slot(1'b1, {TAG, 11'd0, packet}, 1'b0, 8'd0, sync);
            for (j = 0; j < 32; j = j + 1)
                push_slot(1'b0, after, 1'b1, 32 * packet + j, 1'b0);
            idle_pos = after;
            idle_sync = 1'b0;
            wait (command_next == command_count);
            repeat (16) @(posedge core_clk);
        end
    endtask

    integer fill_events = 0;

    always @(negedge core_clk)
        if (core_rst_n && seq_event[1])
            fill_events = fill_events + 1;

    // CHECKS
    reg [8*96-1:0] first_failure = "";
    reg            failed = 1'b0;
    integer        lost_packet = -1;

    task fail;
        input [8*96-1:0] reason;
        begin
            if (!failed)
                first_failure = reason;
            failed = 1'b1;
        end
    endtask

    function [127:0] word_counts;
        input [31:0] word;
        integer g;
        begin
            for (g = 0; g < 8; g = g + 1)
                word_counts[16*g +: 16] = {12'd0, word[4*g +: 4]};
        end
    endfunction

    task check_position;
        input [2:0] packet;
        input       taken;
        integer j, wrong, zero;
        reg [127:0] expected;
        begin
            wrong = 0;
            zero = 0;
            for (j = 0; j < 32; j = j + 1) begin
                expected = taken ? word_counts(packet_word[32*packet + j]) : 128'd0;
                if (bank[32*packet + j] !== expected)
                    wrong = wrong + 1;
                if (bank[32*packet + j] === 128'd0)
                    zero = zero + 1;
            end
            if (wrong == 0 && taken) begin
                $display("position %0d.0.%0d: accumulated with its own words", TAG, packet);
            end else if (wrong == 0) begin
                $display("position %0d.0.%0d: zero-filled, cut by the reset", TAG, packet);
            end else if (zero == 32) begin
                $display("position %0d.0.%0d: zero-filled, its own words expected", TAG, packet);
                lost_packet = packet;
                fail("a position after the reset was zero-filled");
            end else begin
                $display("position %0d.0.%0d: %0d of 32 bank words differ", TAG, packet, wrong);
                fail("bank words differ from the packet's words");
            end
        end
    endtask

    task place_packet;
        input [2:0] packet;
        input       sync;
        integer cycles;
        begin
            cycles = 0;
            while (!seq_have && cycles < 600) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            if (!seq_have)
                $display("position %0d.0.%0d: not held, released at the deadline", TAG, packet);
            release_position(packet, sync);
            check_position(packet, 1'b1);
        end
    endtask

    task take_packet;
        input [2:0] packet;
        input       sync;
        begin
            queue_packet(packet);
            wait_sent;
            place_packet(packet, sync);
        end
    endtask

    // RESET IN FLIGHT
    // rx_rst_n falls fall_lead before an rx_clk edge in the middle of a packet
    // and stays low for five more edges. The sensor drops the rest of the
    // packet, and the next one starts at the flush bound (16 core cycles and
    // 4 rx_clk cycles after the reset).
    integer reset_count = 0;
    integer unflushed_reset = 0;

    task cut_by_reset;
        input [2:0] packet;
        input real  fall_lead;
        integer     requests_before;
        integer     held_before;
        realtime    fall_time;
        realtime    first_word_time;
        integer     lead_ps;
        begin
            reset_count = reset_count + 1;
            queue_packet(packet);
            wait (tx_next >= tx_count - 17);
            @(posedge rx_clk);
            #(RX_PERIOD - fall_lead);
            requests_before = flush_requests;
            held_before = held_edges;
            rx_rst_n = 1'b0;
            fall_time = $realtime;
            tx_next = tx_count;
            @(posedge rx_clk);
            lead_ps = ($realtime - fall_time) * 1000.0;

            repeat (5) @(posedge rx_clk);
            #2.0;
            rx_rst_n = 1'b1;
            first_word_time = $realtime + 16.0 * CORE_PERIOD + 4.0 * RX_PERIOD;

            tx_hold = 1'b1;
            queue_packet(packet + 3'd1);
            fork
                begin
                    #(first_word_time - $realtime);
                    tx_hold = 1'b0;
                end
                release_position(packet, 1'b0);
            join
            check_position(packet, 1'b0);

            $display("reset %0d: rx_rst_n fell %0d ps before an rx_clk edge, write_request held at %0d edge(s), %0s",
                     reset_count, lead_ps, held_edges - held_before,
                     flush_requests > requests_before ? "flush requested" : "no flush requested");
            if (flush_requests == requests_before) begin
                if (unflushed_reset == 0)
                    unflushed_reset = reset_count;
                fail("an rx reset requested no flush");
            end

            wait_sent;
            place_packet(packet + 3'd1, 1'b0);
        end
    endtask

    // MAIN
    integer q;

    initial begin : main
        for (q = 0; q < 256; q = q + 1)
            bank[q] = {$urandom, $urandom, $urandom, $urandom};

        repeat (6) @(posedge rx_clk);
        #2.0;
        rx_rst_n = 1'b1;
        repeat (40) @(posedge core_clk);
        #(CORE_PERIOD * 0.2);
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        sequencer_on = 1'b1;
        idle_pos = $urandom;
        repeat (30) @(posedge rx_clk);

        take_packet(3'd0, 1'b1);
        take_packet(3'd1, 1'b0);
        cut_by_reset(3'd2, RX_PERIOD / 2.0);
        cut_by_reset(3'd4, 0.005);
        take_packet(3'd6, 1'b0);

        $display("zero-filled releases: %0d, expected %0d", fill_events, reset_count);
        if (fill_events != reset_count)
            fail("zero-filled releases differ from the resets");

        if (!failed) begin
            $display("RESET EDGE PASS");
            $finish(0);
        end
        if (unflushed_reset != 0 && lost_packet >= 0)
            $display("RESET EDGE FAIL lost flush: reset %0d requested no flush and position %0d.0.%0d was zero-filled",
                     unflushed_reset, TAG, lost_packet);
        else
            $display("RESET EDGE FAIL %0s", first_failure);
        $stop(0);
    end

    initial begin : watchdog
        #(20000.0);
        $display("RESET EDGE FAIL time-out after 20 us");
        $stop(0);
    end

endmodule
