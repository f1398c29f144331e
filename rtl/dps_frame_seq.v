// Frame sequencer and event counters of the slice.
module dps_frame_seq (
    input  wire         clk,
    input  wire         reset_n,

    // configuration crossing, held data {enable, subframes}
    input  wire         config_valid,
    input  wire [11:0]  config_data,
    output wire         config_take,
    input  wire         clear_valid,
    output wire         clear_take,
    output reg          core_ready,

    // counter crossing
    input  wire         report_idle,
    output wire [115:0] report_data,

    // lanes, straight from their pin flops
    input  wire [7:0]   lane_have,
    input  wire [31:0]  lane_head_tag,   // lane N in [4N+3:4N]
    input  wire [23:0]  lane_event,      // lane N in [3N+2:3N]

    // lane commands
    output reg  [7:0]   seq_slot,
    output reg          seq_rel,
    output reg  [17:0]  seq_pos,
    output reg          seq_sync,
    output reg          seq_acc,
    output reg          seq_first,
    output reg  [7:0]   seq_acc_addr,
    output reg          seq_sol,
    output reg  [7:0]   seq_sol_addr,

    // merge
    input  wire         lane7_pop,
    input  wire         result_residue,
    input  wire         frame_end,
    input  wire         frame_end_error,
    output reg  [3:0]   solve_tag,
    output reg          solve_error,
    output reg          drop_start,
    output reg  [3:0]   drop_tag,

    // coefficient table
    input  wire         table_busy,
    output reg          table_free,

    output reg          frame_sync
);

    // CONFIGURATION
    // The first copy after a core reset may have left the AHB side before
    // the reset, so the configuration counts as loaded after the second.
    reg        config_enable;
    reg [10:0] config_subframes;
    reg [1:0]  config_loads;
    reg        counter_clear;
    wire       config_loaded = config_loads[1];

    assign config_take = config_valid;
    assign clear_take = clear_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            config_enable <= 1'b0;
            config_subframes <= 11'h7ff;
            config_loads <= 2'd0;
            counter_clear <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            counter_clear <= clear_valid;
            if (config_valid) begin
                config_enable <= config_data[11];
                config_subframes <= config_data[10:0];
                if (!config_loaded)
                    config_loads <= config_loads + 2'd1;
            end
            core_ready <= config_loaded;
        end
    end

    // LANE STATUS CAPTURE
    reg [7:0]  have;
    reg [31:0] head_tag;
    reg [23:0] lane_events;

    always @(posedge clk) begin
        if (!reset_n) begin
            have <= 8'd0;
            lane_events <= 24'd0;
        end else begin
            have <= lane_have;
            lane_events <= lane_event;
        end
    end

    always @(posedge clk) begin
        head_tag <= lane_head_tag;
    end

    // SLOT TIMING
    reg [2:0] phase;
    wire      slot_edge = (phase == 3'd7);

    always @(posedge clk) begin
        if (!reset_n) begin
            phase <= 3'd0;
            seq_slot <= 8'd0;
        end else begin
            phase <= phase + 3'd1;
            seq_slot <= {seq_slot[6:0], slot_edge};
        end
    end

    // SEQUENCER STATE
    reg        resync;
    reg        frame_open;
    reg [3:0]  expected_tag;
    reg [10:0] expected_subframe;
    reg [2:0]  expected_packet;
    reg [10:0] frame_last_subframe;
    reg [3:0]  frame_tag;
    reg        frame_error;
    reg [4:0]  position_age;
    reg        position_moved;
    reg        all_have;
    reg        any_have;
    reg        acc_blocked;
    reg        lane_full;
    reg [7:0]  deadline;
    reg [8:0]  gap;                    // slots since the last release

    reg [5:0]  acc_left;
    reg [7:0]  acc_addr;
    reg        acc_first;
    reg        acc_frame_last;

    reg        solve_pending;
    reg        solve_active;
    reg [7:0]  solve_pixel;
    reg [4:0]  pause_count;       // held solve slots, budget 16
    reg        dropping;
    reg [3:0]  pending_tag;
    reg        pending_error;
    reg [4:0]  outstanding;
    reg [6:0]  quiet;
    reg [4:0]  sync_count;
    reg        abort_event;

    // Lanes see a new seq_pos only at their own slot strobe and answer within
    // a few cycles, so seq_have is ignored for 16 cycles after a change.
    wire       have_settled = position_age[4];
    wire       any_fill = |(lane_events & {8{3'b010}});
    wire       deadline_done = (deadline == 8'd150);
    wire       gap_done = gap[8];

    wire       expected_first = (expected_subframe == 11'd0) & (expected_packet == 3'd0);
    wire [10:0] last_subframe = frame_open ? frame_last_subframe : config_subframes;
    wire       expected_last = (expected_packet == 3'd7) & (expected_subframe == last_subframe);
    wire       run_enabled = config_loaded & config_enable;

    reg [3:0]  adopt_tag;
    integer    lane;

    always @(*) begin
        adopt_tag = 4'd0;
        for (lane = 7; lane >= 0; lane = lane - 1)
            if (have[lane])
                adopt_tag = head_tag[4*lane +: 4];
    end

    // slot decisions
    wire       adopt = resync & run_enabled & any_have;
    wire       abort = ~resync & frame_open & gap_done & ~any_have;
    wire       disable_run = ~resync & ~frame_open & ~run_enabled;
    wire       idle_timeout = ~resync & ~frame_open & run_enabled & gap_done & ~any_have;
    wire       release_position = ~resync & ~abort & ~disable_run & ~idle_timeout & (acc_left == 6'd0) & (all_have | deadline_done);

    wire       pass_start = solve_pending & ~solve_active & ~table_busy;
    wire       pass_running = solve_active | pass_start;
    wire [7:0] pixel_now = solve_active ? solve_pixel : 8'd0;
    wire [4:0] pauses_now = solve_active ? pause_count : 5'd0;
    wire       drop_now = solve_active & dropping;
    wire       budget_spent = pauses_now[4];
    wire       solve_hold = pass_running & lane_full & ~drop_now & ~budget_spent;
    wire       solve_go = pass_running & ~solve_hold;
    wire       drop_begin = pass_running & lane_full & ~drop_now & budget_spent;

    wire       acc_go = (acc_left != 6'd0) & ~acc_blocked;
    wire       sync_start = abort | disable_run | idle_timeout | (release_position & expected_first);

    wire [17:0] expected_position = {expected_tag, expected_subframe, expected_packet};

    // SLOT DECISION INPUTS
    // The sequencer state moves only at slot edges, so these are registered a
    // cycle ahead without changing any decision. An accumulate of pixel a
    // waits while a solve pass has not yet read a.
    wire [4:0] outstanding_next;

    always @(posedge clk) begin
        if (!reset_n) begin
            all_have <= 1'b0;
            any_have <= 1'b0;
            acc_blocked <= 1'b0;
            lane_full <= 1'b0;
        end else begin
            all_have <= have_settled & (&have);
            any_have <= have_settled & (|have);
            acc_blocked <= (solve_pending | solve_active) & (acc_addr >= pixel_now);
            lane_full <= (outstanding_next >= 5'd8);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            resync <= 1'b1;
            frame_open <= 1'b0;
            expected_tag <= 4'd0;
            expected_subframe <= 11'd0;
            expected_packet <= 3'd0;
            frame_last_subframe <= 11'd0;
            frame_tag <= 4'd0;
            frame_error <= 1'b0;
            position_age <= 5'd0;
            position_moved <= 1'b0;
            deadline <= 8'd0;
            gap <= 9'd0;
            acc_left <= 6'd0;
            acc_addr <= 8'd0;
            acc_first <= 1'b0;
            acc_frame_last <= 1'b0;
            solve_pending <= 1'b0;
            solve_active <= 1'b0;
            solve_pixel <= 8'd0;
            pause_count <= 5'd0;
            dropping <= 1'b0;
            pending_tag <= 4'd0;
            pending_error <= 1'b0;
            solve_tag <= 4'd0;
            solve_error <= 1'b0;
            drop_start <= 1'b0;
            drop_tag <= 4'd0;
            abort_event <= 1'b0;
            seq_rel <= 1'b0;
            seq_pos <= 18'd0;
            seq_sync <= 1'b1;
            seq_acc <= 1'b0;
            seq_first <= 1'b0;
            seq_acc_addr <= 8'd0;
            seq_sol <= 1'b0;
            seq_sol_addr <= 8'd0;
        end else begin
            drop_start <= 1'b0;
            abort_event <= 1'b0;

            if (!have_settled)
                position_age <= position_age + 5'd1;
            if (any_have && !deadline_done)
                deadline <= deadline + 8'd1;
            if (any_fill)
                frame_error <= 1'b1;

            if (slot_edge) begin
                if (!resync && !gap_done)
                    gap <= gap + 9'd1;

                // ACCUMULATE
                seq_acc <= acc_go;
                seq_acc_addr <= acc_addr;
                seq_first <= acc_first;
                if (acc_go) begin
                    acc_addr <= acc_addr + 8'd1;
                    acc_left <= acc_left - 6'd1;
                    if (acc_left == 6'd1 && acc_frame_last) begin
                        solve_pending <= 1'b1;
                        pending_tag <= frame_tag;
                        pending_error <= frame_error;
                    end
                end

                // SOLVE PASS
                seq_sol <= solve_go;
                seq_sol_addr <= pixel_now;
                if (pass_start) begin
                    solve_active <= 1'b1;
                    solve_pending <= 1'b0;
                    solve_tag <= pending_tag;
                    solve_error <= pending_error;
                    dropping <= 1'b0;
                end
                if (pass_running)
                    pause_count <= pauses_now + {4'd0, solve_hold};
                if (solve_go) begin
                    solve_pixel <= pixel_now + 8'd1;
                    if (pixel_now == 8'd255)
                        solve_active <= 1'b0;
                end else if (pass_start) begin
                    solve_pixel <= 8'd0;
                end
                if (drop_begin) begin
                    dropping <= 1'b1;
                    drop_start <= 1'b1;
                    drop_tag <= pass_start ? pending_tag : solve_tag;
                end

                // POSITION
                seq_rel <= release_position;
                seq_pos <= expected_position;
                seq_sync <= resync;
                position_moved <= adopt | abort | disable_run | idle_timeout | release_position;
                if (position_moved)
                    position_age <= 5'd0;

                if (adopt) begin
                    resync <= 1'b0;
                    expected_tag <= adopt_tag;
                    position_age <= 5'd0;
                    deadline <= 8'd0;
                    gap <= 9'd0;
                end

                // Between frames the gap timer only returns to resync and counts nothing.
                if (abort || disable_run || idle_timeout) begin
                    resync <= 1'b1;
                    frame_open <= 1'b0;
                    expected_subframe <= 11'd0;
                    expected_packet <= 3'd0;
                    position_age <= 5'd0;
                    deadline <= 8'd0;
                    gap <= 9'd0;
                end
                abort_event <= abort;

                if (release_position) begin
                    acc_left <= 6'd32;
                    acc_addr <= {expected_packet, 5'd0};
                    acc_first <= (expected_subframe == 11'd0);
                    acc_frame_last <= expected_last;
                    position_age <= 5'd0;
                    deadline <= 8'd0;
                    gap <= 9'd0;
                    if (expected_first) begin
                        frame_open <= 1'b1;
                        frame_last_subframe <= config_subframes;
                        frame_tag <= expected_tag;
                        frame_error <= 1'b0;
                    end
                    if (expected_last) begin
                        frame_open <= 1'b0;
                        expected_tag <= expected_tag + 4'd1;
                        expected_subframe <= 11'd0;
                        expected_packet <= 3'd0;
                    end else if (expected_packet == 3'd7) begin
                        expected_subframe <= expected_subframe + 11'd1;
                        expected_packet <= 3'd0;
                    end else begin
                        expected_packet <= expected_packet + 3'd1;
                    end
                end
            end
        end
    end

    // RESULT BACKLOG OF LANE 7
    assign outstanding_next = outstanding + {4'd0, slot_edge & solve_go} - {4'd0, lane7_pop};

    always @(posedge clk) begin
        if (!reset_n)
            outstanding <= 5'd0;
        else
            outstanding <= outstanding_next;
    end

    // TABLE ARBITRATION
    // AHB accesses to the table wait 64 cycles after a solve pass so that the
    // last coefficient requests of every lane have been served.
    always @(posedge clk) begin
        if (!reset_n) begin
            quiet <= 7'd0;
            table_free <= 1'b0;
        end else begin
            if (solve_pending || solve_active)
                quiet <= 7'd0;
            else if (!quiet[6])
                quiet <= quiet + 7'd1;
            table_free <= ~solve_pending & ~solve_active & quiet[6];
        end
    end

    // FRAME SYNC
    always @(posedge clk) begin
        if (!reset_n) begin
            sync_count <= 5'd16;
            frame_sync <= 1'b0;
        end else begin
            if (slot_edge && sync_start)
                sync_count <= 5'd16;
            else if (sync_count != 5'd0)
                sync_count <= sync_count - 5'd1;
            frame_sync <= (sync_count != 5'd0);
        end
    end

    // EVENT COUNTERS
    function [3:0] count_events;
        input [23:0] events;
        input integer bit_index;
        integer index;
        begin
            count_events = 4'd0;
            for (index = 0; index < 8; index = index + 1)
                count_events = count_events + {3'd0, events[3*index + bit_index]};
        end
    endfunction

    function [15:0] saturating_add;
        input [15:0] count;
        input [3:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {13'd0, increment};
            saturating_add = sum[16] ? 16'hffff : sum[15:0];
        end
    endfunction

    reg [3:0]  discard_increment;
    reg [3:0]  fill_increment;
    reg [3:0]  overflow_increment;
    reg [15:0] frame_count;
    reg [15:0] crc_errors;
    reg [15:0] fill_packets;
    reg [15:0] overflows;
    reg [15:0] residue_errors;
    reg [15:0] dropped_frames;
    reg [15:0] aborted_frames;

    always @(posedge clk) begin
        if (!reset_n) begin
            discard_increment <= 4'd0;
            fill_increment <= 4'd0;
            overflow_increment <= 4'd0;
        end else begin
            discard_increment <= count_events(lane_events, 0);
            fill_increment <= count_events(lane_events, 1);
            overflow_increment <= count_events(lane_events, 2);
        end
    end

    // The counters take their reset and clear from one flop of their own to
    // keep them off the wide reset net.
    reg counters_reset;

    always @(posedge clk) begin
        counters_reset <= ~reset_n | counter_clear;
    end

    always @(posedge clk) begin
        if (counters_reset) begin
            frame_count <= 16'd0;
            crc_errors <= 16'd0;
            fill_packets <= 16'd0;
            overflows <= 16'd0;
            residue_errors <= 16'd0;
            dropped_frames <= 16'd0;
            aborted_frames <= 16'd0;
        end else begin
            frame_count <= frame_count + {15'd0, frame_end};
            crc_errors <= saturating_add(crc_errors, discard_increment);
            fill_packets <= saturating_add(fill_packets, fill_increment);
            overflows <= saturating_add(overflows, overflow_increment);
            residue_errors <= saturating_add(residue_errors, {3'd0, result_residue});
            dropped_frames <= saturating_add(dropped_frames, {3'd0, drop_start});
            aborted_frames <= saturating_add(aborted_frames, {3'd0, abort_event});
        end
    end

    // INTERRUPT EVENTS
    // Events collect until the counter crossing takes a copy, so none is lost
    // between two copies.
    reg  [3:0] irq_events;
    wire [3:0] irq_now = {abort_event, drop_start, frame_end_error, frame_end};

    always @(posedge clk) begin
        if (!reset_n)
            irq_events <= 4'd0;
        else if (report_idle)
            irq_events <= irq_now;
        else
            irq_events <= irq_events | irq_now;
    end

    assign report_data = {irq_events, aborted_frames, dropped_frames, residue_errors,
                          overflows, fill_packets, crc_errors, frame_count};

endmodule
