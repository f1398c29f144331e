`timescale 1ns / 1ps

module horcajo_dps_top_tb;

    // SETTINGS
    localparam SUBFRAMES = 1;            // register value, two subframes per frame
    localparam PACKET_CYCLES = 340;      // one packet per lane every 34 rx_clk cycles
    localparam FIRST_TAG = 5;

    // CLOCKS AND RESETS
    reg core_clk = 1'b0;
    reg hclk = 1'b0;
    reg scan_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg hresetn = 1'b0;

    always #0.5 core_clk = ~core_clk;
    always #2.0 hclk = ~hclk;

    // SENSOR AND LANE CONTROL, read by the lane models
    reg        sensor_run = 1'b0;
    reg [7:0]  lane_dead = 8'd0;
    integer    errors = 0;

    // DEVICE UNDER TEST
    reg         m_axis_tready = 1'b1;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire        m_axis_tuser;
    wire        frame_sync;
    wire [7:0]  scan_out;

    reg         ahb_hsel = 1'b0;
    reg  [11:0] ahb_haddr = 12'd0;
    reg  [1:0]  ahb_htrans = 2'b00;
    reg         ahb_hwrite = 1'b0;
    reg  [2:0]  ahb_hsize = 3'b010;
    reg  [31:0] ahb_hwdata = 32'd0;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        irq;

    horcajo_dps dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .rx_clk0 (1'b0), .rx_rst_n0 (1'b1), .lane0_data (32'd0), .lane0_ctrl (1'b0),
        .rx_clk1 (1'b0), .rx_rst_n1 (1'b1), .lane1_data (32'd1), .lane1_ctrl (1'b0),
        .rx_clk2 (1'b0), .rx_rst_n2 (1'b1), .lane2_data (32'd2), .lane2_ctrl (1'b0),
        .rx_clk3 (1'b0), .rx_rst_n3 (1'b1), .lane3_data (32'd3), .lane3_ctrl (1'b0),
        .rx_clk4 (1'b0), .rx_rst_n4 (1'b1), .lane4_data (32'd4), .lane4_ctrl (1'b0),
        .rx_clk5 (1'b0), .rx_rst_n5 (1'b1), .lane5_data (32'd5), .lane5_ctrl (1'b0),
        .rx_clk6 (1'b0), .rx_rst_n6 (1'b1), .lane6_data (32'd6), .lane6_ctrl (1'b0),
        .rx_clk7 (1'b0), .rx_rst_n7 (1'b1), .lane7_data (32'd7), .lane7_ctrl (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .frame_sync    (frame_sync),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq)
    );

    // COEFFICIENT PATTERN, shared with the lane model
    function [31:0] coef_word;
        input [5:0] bin;
        input [2:0] word;
        begin
            coef_word = {bin, word, 7'h35, ~bin, word, 7'h4a} ^ {4{bin[1:0], word, bin[5:3]}};
        end
    endfunction

    // AHB-LITE MASTER
    reg [31:0] read_data;
    reg        response_error;

    task ahb_transfer;
        input        write;
        input [11:0] address;
        input [31:0] data;
        input [2:0]  size;
        begin
            @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_haddr = address;
            ahb_htrans = 2'b10;
            ahb_hwrite = write;
            ahb_hsize = size;
            @(posedge hclk);
            while (!ahb_hreadyout)
                @(posedge hclk);
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = data;
            @(posedge hclk);
            while (!ahb_hreadyout)
                @(posedge hclk);
            read_data = ahb_hrdata;
            response_error = ahb_hresp;
        end
    endtask

    task ahb_write;
        input [11:0] address;
        input [31:0] data;
        begin
            ahb_transfer(1'b1, address, data, 3'b010);
            if (response_error) begin
                $display("ERROR: write of %h got an ERROR response", address);
                errors = errors + 1;
            end
        end
    endtask

    task ahb_expect;
        input [11:0] address;
        input [31:0] expected;
        begin
            ahb_transfer(1'b0, address, 32'd0, 3'b010);
            if (response_error || read_data !== expected) begin
                $display("ERROR: read of %h gave %h (error %b), expected %h", address, read_data, response_error, expected);
                errors = errors + 1;
            end
        end
    endtask

    task ahb_read;
        input [11:0] address;
        begin
            ahb_transfer(1'b0, address, 32'd0, 3'b010);
            if (response_error) begin
                $display("ERROR: read of %h got an ERROR response", address);
                errors = errors + 1;
            end
        end
    endtask

    // RESULT STREAM MONITOR
    integer    beat = 0;
    integer    frames_seen = 0;
    integer    frames_flagged = 0;
    integer    frames_cut = 0;
    integer    expected_tag = -1;
    integer    first_beat_time = 0;
    integer    solve_cycles = 0;
    integer    cycle = 0;
    reg        held_valid = 1'b0;
    reg [65:0] held_beat;
    reg [15:0] expected_count;

    integer    sync_length = 0;
    integer    interlock_waits = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle > 50 && ^{m_axis_tvalid, frame_sync, irq, ahb_hreadyout, ahb_hresp} === 1'bx) begin
            $display("ERROR: unknown control output at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (!core_rst_n && m_axis_tvalid) begin
            $display("ERROR: tvalid high during core reset at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (frame_sync) begin
            sync_length = sync_length + 1;
        end else if (sync_length != 0) begin
            if (sync_length != 16) begin
                $display("ERROR: frame_sync high for %0d cycles", sync_length);
                errors = errors + 1;
            end
            sync_length = 0;
        end
        if (dut.u_frame_seq.slot_edge && dut.u_frame_seq.acc_left != 0 && dut.u_frame_seq.acc_blocked)
            interlock_waits = interlock_waits + 1;
    end

    always @(posedge core_clk) begin
        if (held_valid && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat)) begin
            $display("ERROR: beat changed while tready was low at cycle %0d", cycle);
            errors = errors + 1;
        end
        held_valid <= m_axis_tvalid & ~m_axis_tready;
        held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};

        if (m_axis_tvalid && m_axis_tready && core_rst_n) begin
            if (m_axis_tuser) begin
                if (beat != 0) begin
                    frames_cut = frames_cut + 1;
                    $display("NOTE: frame cut after %0d beats at cycle %0d", beat, cycle);
                end
                beat = 0;
                first_beat_time = cycle;
                if (expected_tag >= 0 && m_axis_tdata[52:49] != expected_tag[3:0])
                    $display("NOTE: frame tag %0d after %0d", m_axis_tdata[52:49], expected_tag);
                expected_tag = m_axis_tdata[52:49];
            end
            if (m_axis_tuser !== (beat == 0) || m_axis_tlast !== (beat == 2047)) begin
                $display("ERROR: tuser/tlast wrong at beat %0d", beat);
                errors = errors + 1;
            end
            if (m_axis_tdata[10:8] != beat % 8 || m_axis_tdata[7:0] != beat / 8) begin
                $display("ERROR: beat %0d carries lane %0d pixel %0d", beat, m_axis_tdata[10:8], m_axis_tdata[7:0]);
                errors = errors + 1;
            end
            if (m_axis_tdata[43]) begin
                $display("ERROR: beat %0d: lane saw wrong coefficients", beat);
                errors = errors + 1;
            end
            if (m_axis_tdata[52:49] != expected_tag[3:0] || m_axis_tdata[63:53] != 11'd0) begin
                $display("ERROR: beat %0d: tag or upper bits wrong (%h)", beat, m_axis_tdata[63:48]);
                errors = errors + 1;
            end
            if (m_axis_tdata[47] !== (m_axis_tdata[10:8] == 3'd3 && m_axis_tdata[7:0] == 8'd77)) begin
                $display("ERROR: beat %0d: residue flag lost", beat);
                errors = errors + 1;
            end
            expected_count = SUBFRAMES + 1;
            if (!m_axis_tdata[48] && (m_axis_tdata[26:11] != expected_count || m_axis_tdata[42:27] != expected_count)) begin
                $display("ERROR: beat %0d (lane %0d pixel %0d) counts %0d/%0d, expected %0d", beat,
                         m_axis_tdata[10:8], m_axis_tdata[7:0], m_axis_tdata[26:11], m_axis_tdata[42:27], expected_count);
                errors = errors + 1;
            end
            if (m_axis_tlast) begin
                frames_seen = frames_seen + 1;
                if (m_axis_tdata[48])
                    frames_flagged = frames_flagged + 1;
                solve_cycles = cycle - first_beat_time;
                $display("frame tag %0d done at cycle %0d, %0d cycles first to last beat, error %b",
                         expected_tag, cycle, solve_cycles, m_axis_tdata[48]);
                expected_tag = (expected_tag + 1) % 16;
                beat = 0;
            end else begin
                beat = beat + 1;
            end
        end
    end

    // BACKPRESSURE
    reg random_stall = 1'b0;
    integer seed = 7;

    always @(posedge core_clk) begin
        if (random_stall)
            m_axis_tready <= ($random(seed) % 4) != 0;
    end

    // TEST SEQUENCE
    integer bin;
    integer word;
    integer wait_cycles;
    integer frames_before;
    integer count_before;

    task wait_frames;
        input integer count;
        begin
            frames_before = frames_seen;
            wait_cycles = 0;
            while (frames_seen < frames_before + count && wait_cycles < 200000) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles >= 200000) begin
                $display("ERROR: no frame completed");
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        repeat (40) @(posedge core_clk);
        @(negedge hclk);
        hresetn = 1'b1;
        core_rst_n = 1'b1;

        // registers in the first cycle after hresetn
        ahb_expect(12'h000, 32'h48445053);
        ahb_expect(12'h008, 32'h000007ff);
        ahb_transfer(1'b0, 12'h004, 32'd0, 3'b001);
        if (!response_error) begin
            $display("ERROR: halfword access not refused");
            errors = errors + 1;
        end
        ahb_expect(12'h01c, 32'd0);

        // table load once the core side is ready
        wait_cycles = 0;
        read_data = 0;
        while (read_data[0] !== 1'b1 && wait_cycles < 100) begin
            ahb_read(12'h00c);
            wait_cycles = wait_cycles + 1;
        end
        for (bin = 0; bin < 64; bin = bin + 1)
            for (word = 0; word < 8; word = word + 1)
                ahb_write(12'h800 + 32 * bin + 4 * word, coef_word(bin, word));
        ahb_expect(12'h800 + 32 * 17 + 4 * 3, coef_word(17, 3));
        ahb_expect(12'h800 + 32 * 63 + 4 * 7, coef_word(63, 7));
        ahb_expect(12'h800, coef_word(0, 0));

        ahb_write(12'h008, SUBFRAMES);
        ahb_write(12'h014, 32'hf);
        ahb_write(12'h004, 32'h1);
        sensor_run = 1'b1;

        // clean frames, then backpressure inside the budget
        wait_frames(2);
        $display("FIGURE solve_cycles %0d", solve_cycles);
        if (!irq) begin
            $display("ERROR: irq not raised for frame done");
            errors = errors + 1;
        end
        ahb_write(12'h010, 32'hf);

        // window traffic while frames run waits for the gap between passes
        for (word = 0; word < 8; word = word + 1)
            ahb_write(12'h800 + 32 * 5 + 4 * word, coef_word(5, word));
        ahb_expect(12'h800 + 32 * 5 + 4 * 2, coef_word(5, 2));
        ahb_expect(12'h800 + 32 * 40 + 4 * 6, coef_word(40, 6));

        random_stall = 1'b1;
        wait_frames(1);
        random_stall = 1'b0;
        m_axis_tready = 1'b1;

        // a dead lane flags its frames and never stalls the others
        lane_dead[3] = 1'b1;
        wait_frames(1);
        lane_dead[3] = 1'b0;
        wait_frames(1);
        if (frames_flagged == 0) begin
            $display("ERROR: dead lane did not flag a frame");
            errors = errors + 1;
        end

        // a long stall spends the pause budget and drops the frame
        @(posedge m_axis_tlast);
        repeat (3000) @(posedge core_clk);
        m_axis_tready = 1'b0;
        repeat (4000) @(posedge core_clk);
        m_axis_tready = 1'b1;
        wait_frames(2);

        // all lanes silent mid-frame: the gap timeout aborts the frame
        repeat (1500) @(posedge core_clk);
        lane_dead = 8'hff;
        repeat (3000) @(posedge core_clk);
        lane_dead = 8'h00;
        wait_frames(2);

        repeat (200) @(posedge hclk);
        ahb_read(12'h018);
        $display("FRAME_COUNT %0d, monitor saw %0d frames", read_data, frames_seen);
        if (read_data != frames_seen + frames_cut) begin
            $display("ERROR: FRAME_COUNT %0d, expected %0d", read_data, frames_seen + frames_cut);
            errors = errors + 1;
        end
        ahb_read(12'h024);
        $display("FILL_PACKETS %0d", read_data);
        if (read_data == 0) begin
            $display("ERROR: no zero-filled positions counted");
            errors = errors + 1;
        end
        ahb_read(12'h02c);
        $display("RESIDUE_ERRORS %0d", read_data);
        if (read_data != frames_seen + frames_cut) begin
            $display("ERROR: RESIDUE_ERRORS %0d, expected %0d", read_data, frames_seen + frames_cut);
            errors = errors + 1;
        end
        ahb_expect(12'h030, 32'd1);
        ahb_expect(12'h034, 32'd1);
        ahb_expect(12'h010, 32'hf);
        ahb_write(12'h038, 32'd0);
        repeat (100) @(posedge hclk);
        ahb_expect(12'h018, 32'd0);
        ahb_expect(12'h034, 32'd0);
        $display("interlock held %0d accumulate slots", interlock_waits);

        // core reset alone in mid-frame: configuration reloads, counters clear
        @(posedge m_axis_tlast);
        repeat (2500) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        ahb_expect(12'h00c, 32'd0);
        ahb_transfer(1'b0, 12'h800, 32'd0, 3'b010);
        if (!response_error) begin
            $display("ERROR: window read during core reset not refused");
            errors = errors + 1;
        end
        core_rst_n = 1'b1;
        frames_before = frames_seen;
        wait_frames(1);
        repeat (100) @(posedge hclk);
        ahb_expect(12'h018, frames_seen - frames_before);
        ahb_expect(12'h008, SUBFRAMES);

        // hresetn alone: the core keeps running on its configuration and counters
        ahb_read(12'h018);
        count_before = read_data;
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
        ahb_expect(12'h004, 32'd0);
        ahb_read(12'h018);
        if (read_data < count_before || count_before == 0) begin
            $display("ERROR: FRAME_COUNT %0d after hresetn, %0d before", read_data, count_before);
            errors = errors + 1;
        end
        wait_frames(1);
        repeat (100) @(posedge hclk);
        ahb_expect(12'h010, 32'h1);
        ahb_write(12'h008, SUBFRAMES);
        ahb_write(12'h004, 32'h1);

        if (frames_cut != 1) begin
            $display("ERROR: %0d frames cut, expected 1", frames_cut);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS horcajo_dps_top_tb: %0d frames", frames_seen);
        else
            $display("FAIL horcajo_dps_top_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL horcajo_dps_top_tb: time-out");
        $finish;
    end

endmodule

// Behavioural lane model. It takes its index from lane_data and returns
// {residue flag on lane 3 pixel 77, 3'b0, wrong coefficients, counter 7,
// counter 0, lane, pixel} as its result, which the stream monitor checks.
module dps_lane (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [31:0]  lane_data,
    input  wire         lane_ctrl,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         seq_slot,
    input  wire         seq_rel,
    input  wire [17:0]  seq_pos,
    input  wire         seq_sync,
    input  wire         seq_acc,
    input  wire         seq_first,
    input  wire [7:0]   seq_acc_addr,
    input  wire         seq_sol,
    input  wire [7:0]   seq_sol_addr,
    output reg          seq_have,
    output reg  [3:0]   seq_head_tag,
    output reg  [2:0]   seq_event,
    output reg  [7:0]   bank_addr,
    output reg          bank_ce,
    output reg          bank_we,
    output reg  [127:0] bank_wdata,
    input  wire [127:0] bank_rdata,
    output reg  [5:0]   coef_bin,
    output reg          coef_req,
    input  wire [239:0] coef_data,
    input  wire         coef_valid,
    output reg  [47:0]  res_data,
    output reg          res_valid,
    input  wire         res_pop
);

    wire [2:0] lane = lane_data[2:0];

    assign scan_out = 4'd0;

    // PIN REGISTERS
    reg         slot_pin;
    reg         rel_pin;
    reg  [17:0] pos_pin;
    reg         sync_pin;
    reg         acc_pin;
    reg         first_pin;
    reg  [7:0]  acc_addr_pin;
    reg         sol_pin;
    reg  [7:0]  sol_addr_pin;
    reg  [127:0] rdata_pin;
    reg         pop_pin;

    always @(posedge core_clk) begin
        slot_pin <= seq_slot;
        sync_pin <= seq_sync;
        rdata_pin <= bank_rdata;
        pop_pin <= res_pop & core_rst_n;
        if (seq_slot) begin
            rel_pin <= seq_rel;
            pos_pin <= seq_pos;
            acc_pin <= seq_acc;
            first_pin <= seq_first;
            acc_addr_pin <= seq_acc_addr;
            sol_pin <= seq_sol;
            sol_addr_pin <= seq_sol_addr;
        end
    end

    // SENSOR: one packet per PACKET_CYCLES, all lanes from one reference
    reg  [17:0] sensor_position;
    reg  [17:0] heads [0:3];
    integer     head_count;
    reg         sensor_started = 1'b0;
    integer     timer;
    integer     index;

    function [17:0] next_position;
        input [17:0] position;
        begin
            if (position[2:0] != 3'd7)
                next_position = position + 18'd1;
            else if (position[13:3] != horcajo_dps_top_tb.SUBFRAMES)
                next_position = {position[17:14], position[13:3] + 11'd1, 3'd0};
            else
                next_position = {position[17:14] + 4'd1, 14'd0};
        end
    endfunction

    function behind;
        input [17:0] head;
        input [17:0] expected;
        reg   [3:0]  difference;
        begin
            difference = head[17:14] - expected[17:14];
            behind = (difference == 4'd0) ? (head[13:0] < expected[13:0]) : difference[3];
        end
    endfunction

    // BANK PHASES AND DECISIONS
    reg  [2:0]  phase;
    reg         taken;
    reg         slot_acc;
    reg         slot_first;
    reg  [7:0]  slot_acc_addr;
    reg         slot_sol;
    reg  [7:0]  slot_sol_addr;
    reg  [127:0] acc_read;
    reg  [127:0] sol_read;
    reg         request_1;
    reg         request_2;
    reg  [7:0]  request_pixel;
    reg  [5:0]  request_bin;
    reg  [239:0] expected_coef;
    reg  [47:0] results [0:7];
    integer     result_count;
    integer     result_read;
    integer     last_pop;
    integer     bit_index;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            head_count = 0;
            phase <= 3'd0;
            taken <= 1'b0;
            seq_have <= 1'b0;
            seq_head_tag <= 4'd0;
            seq_event <= 3'd0;
            bank_ce <= 1'b0;
            bank_we <= 1'b0;
            bank_addr <= 8'd0;
            bank_wdata <= 128'd0;
            coef_req <= 1'b0;
            coef_bin <= 6'd0;
            request_1 <= 1'b0;
            request_2 <= 1'b0;
            result_count = 0;
            result_read = 0;
            last_pop = 0;
            res_valid <= 1'b0;
            res_data <= 48'd0;
        end else begin
            seq_event <= 3'd0;

            // heads that can never be used are dropped
            if (head_count > 0 && (sync_pin ? (heads[0][13:0] != 14'd0) : behind(heads[0], pos_pin))) begin
                for (index = 0; index < 3; index = index + 1)
                    heads[index] = heads[index + 1];
                head_count = head_count - 1;
                seq_event[0] <= 1'b1;
            end

            seq_have <= (head_count > 0) && (sync_pin ? (heads[0][13:0] == 14'd0) : !behind(heads[0], pos_pin));
            if (head_count > 0)
                seq_head_tag <= heads[0][17:14];

            // slot phases
            phase <= slot_pin ? 3'd1 : phase + 3'd1;
            bank_ce <= 1'b0;
            bank_we <= 1'b0;
            coef_req <= 1'b0;
            if (slot_pin) begin
                slot_acc <= acc_pin;
                slot_first <= first_pin;
                slot_acc_addr <= acc_addr_pin;
                slot_sol <= sol_pin;
                slot_sol_addr <= sol_addr_pin;
                if (rel_pin) begin
                    if (head_count > 0 && heads[0] == pos_pin) begin
                        taken <= 1'b1;
                        for (index = 0; index < 3; index = index + 1)
                            heads[index] = heads[index + 1];
                        head_count = head_count - 1;
                    end else begin
                        taken <= 1'b0;
                        seq_event[1] <= 1'b1;
                    end
                end
                if (acc_pin) begin
                    bank_ce <= 1'b1;
                    bank_addr <= acc_addr_pin;
                end
            end
            if (phase == 3'd2 && slot_sol) begin
                bank_ce <= 1'b1;
                bank_addr <= slot_sol_addr;
            end
            if (phase == 3'd3)
                acc_read <= rdata_pin;
            if (phase == 3'd4 && slot_acc) begin
                bank_ce <= 1'b1;
                bank_we <= 1'b1;
                bank_addr <= slot_acc_addr;
                bank_wdata <= (slot_first ? 128'd0 : acc_read) + (taken ? {8{16'd1}} : 128'd0);
            end
            if (phase == 3'd5 && slot_sol) begin
                sol_read <= rdata_pin;
                coef_req <= 1'b1;
                coef_bin <= slot_sol_addr[5:0] ^ {3'd0, lane};
                request_pixel <= slot_sol_addr;
            end
            if (phase == 3'd6 && slot_sol) begin
                bank_ce <= 1'b1;
                bank_we <= 1'b1;
                bank_addr <= slot_sol_addr;
                bank_wdata <= 128'd0;
            end

            // coefficients two cycles after the request at the pins
            request_1 <= coef_req;
            request_2 <= request_1;
            if (coef_valid !== request_2) begin
                $display("ERROR: lane %0d coef_valid %b two cycles after coef_req %b", lane, coef_valid, request_2);
                horcajo_dps_top_tb.errors = horcajo_dps_top_tb.errors + 1;
            end
            if (coef_valid) begin
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    expected_coef[32 * bit_index +: 32] = horcajo_dps_top_tb.coef_word(coef_bin, bit_index);
                if (result_count - result_read >= 8) begin
                    $display("ERROR: lane %0d holds more than 8 results", lane);
                    horcajo_dps_top_tb.errors = horcajo_dps_top_tb.errors + 1;
                end
                results[result_count % 8] = {(lane == 3'd3 && request_pixel == 8'd77), 3'd0,
                                             coef_data !== expected_coef[239:0],
                                             sol_read[127:112], sol_read[15:0], lane, request_pixel};
                result_count = result_count + 1;
            end

            // result port
            if (pop_pin) begin
                if (result_count == result_read || horcajo_dps_top_tb.cycle - last_pop < 8) begin
                    $display("ERROR: lane %0d popped without a result or too soon", lane);
                    horcajo_dps_top_tb.errors = horcajo_dps_top_tb.errors + 1;
                end
                result_read = result_read + 1;
                last_pop = horcajo_dps_top_tb.cycle;
            end
            res_valid <= (result_count != result_read) && !pop_pin;
            res_data <= results[result_read % 8];
        end

        // packets arrive, lost while the lane is in reset
        if (horcajo_dps_top_tb.sensor_run && !sensor_started) begin
            sensor_started = 1'b1;
            timer = 200 + 9 * lane;
            sensor_position = {horcajo_dps_top_tb.FIRST_TAG[3:0], 14'd0};
        end
        if (sensor_started) begin
            timer = timer - 1;
            if (timer == 0) begin
                timer = horcajo_dps_top_tb.PACKET_CYCLES;
                if (!horcajo_dps_top_tb.lane_dead[lane] && core_rst_n) begin
                    if (head_count < 4) begin
                        heads[head_count] = sensor_position;
                        head_count = head_count + 1;
                    end else begin
                        seq_event[2] <= 1'b1;
                    end
                end
                sensor_position = next_position(sensor_position);
            end
        end
    end

endmodule
