// Deskew FIFO: holds lane packets and places them by position for the accumulate slots.
module dps_deskew_fifo (
    input  wire        clk,
    input  wire        rst_n,          // synchronous, active low
    input  wire        scan_en,

    // ELASTIC BUFFER
    input  wire        entry_valid,
    input  wire [33:0] entry,
    input  wire        flush,

    // SEQUENCER, FROM THE PIN REGISTERS
    input  wire        slot_start,     // lane phase 0
    input  wire        seq_rel,
    input  wire [17:0] seq_pos,
    input  wire        seq_sync,
    input  wire        pop,            // accumulate word request, lane phase 1

    // ACCUMULATE
    output reg  [31:0] word,           // valid two cycles after pop

    // PIN REGISTERS
    output reg         seq_have,
    output reg  [3:0]  seq_head_tag,
    output reg  [2:0]  seq_event
);

    localparam [1:0] KIND_DATA    = 2'd0;
    localparam [1:0] KIND_END     = 2'd1;
    localparam [1:0] KIND_DISCARD = 2'd2;

    // POINTERS
    reg  [6:0] write_pointer;
    reg  [6:0] open_pointer;           // first word of the packet still arriving
    reg  [6:0] read_pointer;
    reg  [5:0] open_words;
    reg        open_overflow;

    // COMPLETE PACKETS, OLDEST FIRST
    reg  [1:0] queue_valid;
    reg [17:0] queue_position [0:1];
    reg  [6:0] queue_start [0:1];

    // WORD STREAMS DECIDED AT RELEASES
    reg  [5:0] current_count;          // words left in the current stream
    reg        current_zero;
    reg        next_valid;
    reg        next_zero;

    // LANE EXPECTED POSITION, UPDATED AT PHASE 0
    reg [17:0] expected;
    reg        expected_valid;         // seq_pos of a slot without a release
    reg        sync_active;

    // DISCARD CHECK, ONE CYCLE BEHIND
    reg        discard_request;
    reg        head_moved;

    wire [1:0] entry_kind = entry[33:32];

    // ENTRY HANDLING
    wire fifo_full = (write_pointer[5:0] == read_pointer[5:0]) && (write_pointer[6] != read_pointer[6]);

    wire take_data    = entry_valid && !flush && (entry_kind == KIND_DATA);
    wire take_end     = entry_valid && !flush && (entry_kind == KIND_END);
    wire take_discard = entry_valid && !flush && (entry_kind == KIND_DISCARD);

    wire write_word   = take_data && !open_overflow && !fifo_full;
    wire overflow_hit = take_data && !open_overflow && fifo_full;
    wire commit       = take_end && !open_overflow && (open_words == 6'd32);
    wire drop_open    = flush || take_discard || (take_end && !commit);

    // HEAD AGAINST EXPECTED POSITION
    wire [17:0] head = queue_position[0];
    wire  [3:0] tag_difference = head[17:14] - expected[17:14];
    wire        head_behind = (tag_difference == 4'd0) ? (head[13:0] < expected[13:0]) : tag_difference[3];
    wire        head_unwanted = sync_active ? ((head[13:0] != 14'd0) || queue_valid[1]) : (expected_valid && head_behind);
    wire        head_held = queue_valid[0] && (sync_active || expected_valid) && !head_unwanted;

    // RELEASE DECISION
    wire decide = slot_start && seq_rel;
    wire take_head = decide && queue_valid[0] && (head == seq_pos);
    wire discard_head = discard_request && !head_moved && !slot_start;
    wire queue_pop = take_head || discard_head;

    // WORD SOURCE FOR A POP
    wire use_current = (current_count != 6'd0);
    wire source_zero = use_current ? current_zero : (!next_valid || next_zero);
    wire read_word = pop && !source_zero;

    // WRITE AND OPEN PACKET
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            open_pointer <= 7'd0;
            open_words <= 6'd0;
            open_overflow <= 1'b0;
        end else if (drop_open) begin
            write_pointer <= open_pointer;
            open_words <= 6'd0;
            open_overflow <= 1'b0;
        end else if (commit) begin
            open_pointer <= write_pointer;
            open_words <= 6'd0;
        end else if (write_word) begin
            write_pointer <= write_pointer + 7'd1;
            open_words <= open_words + 6'd1;
        end else if (overflow_hit) begin
            open_overflow <= 1'b1;
        end
    end

    // READ POINTER
    always @(posedge clk) begin
        if (!rst_n)
            read_pointer <= 7'd0;
        else if (discard_head)
            read_pointer <= read_pointer + 7'd32;
        else if (read_word)
            read_pointer <= read_pointer + 7'd1;
    end

    // PACKET QUEUE
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= 2'b00;
        end else if (queue_pop && commit) begin
            if (queue_valid[1]) begin
                queue_position[0] <= queue_position[1];
                queue_start[0] <= queue_start[1];
                queue_position[1] <= entry[17:0];
                queue_start[1] <= open_pointer;
            end else begin
                queue_position[0] <= entry[17:0];
                queue_start[0] <= open_pointer;
                queue_valid <= 2'b01;
            end
        end else if (queue_pop) begin
            queue_position[0] <= queue_position[1];
            queue_start[0] <= queue_start[1];
            queue_valid <= {1'b0, queue_valid[1]};
        end else if (commit) begin
            if (queue_valid[0]) begin
                queue_position[1] <= entry[17:0];
                queue_start[1] <= open_pointer;
                queue_valid[1] <= 1'b1;
            end else begin
                queue_position[0] <= entry[17:0];
                queue_start[0] <= open_pointer;
                queue_valid[0] <= 1'b1;
            end
        end
    end

    // STREAMS
    always @(posedge clk) begin
        if (!rst_n) begin
            current_count <= 6'd0;
            current_zero <= 1'b1;
            next_valid <= 1'b0;
            next_zero <= 1'b1;
        end else if (decide) begin
            if (use_current) begin
                next_valid <= 1'b1;
                next_zero <= !take_head;
            end else begin
                current_count <= 6'd32;
                current_zero <= !take_head;
            end
        end else if (pop) begin
            if (use_current) begin
                current_count <= current_count - 6'd1;
            end else if (next_valid) begin
                current_count <= 6'd31;
                current_zero <= next_zero;
                next_valid <= 1'b0;
            end
        end
    end

    // EXPECTED POSITION
    // Only the sequencer knows where a frame ends, so the lane takes E from
    // seq_pos in every slot without a release and judges no head from a
    // release until the next slot. In resync a frame start is dropped as
    // soon as a packet completes behind it, so a lane that waits for the
    // enable keeps the newest frame start alone and never fills up.
    always @(posedge clk) begin
        if (!rst_n) begin
            expected_valid <= 1'b0;
            sync_active <= 1'b0;
        end else if (slot_start) begin
            expected_valid <= !seq_rel;
            sync_active <= seq_sync && !seq_rel;
        end
    end

    always @(posedge clk) begin
        if (slot_start)
            expected <= seq_pos;
    end

    // The head is checked against the expected position in one cycle and
    // discarded in the next, unless phase 0 or a pop moved the head meanwhile.
    always @(posedge clk) begin
        if (!rst_n) begin
            discard_request <= 1'b0;
            head_moved <= 1'b0;
        end else begin
            discard_request <= queue_valid[0] && head_unwanted && (read_pointer == queue_start[0]);
            head_moved <= slot_start || queue_pop;
        end
    end

    // STORAGE ROWS
    // Each row has its own clock gate, so a row needs no hold multiplexer.
    wire [31:0] storage [0:63];

    genvar row;
    generate
        for (row = 0; row < 64; row = row + 1) begin : g_row
            wire       row_clk;
            reg [31:0] row_word;

            dps_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_word && (write_pointer[5:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                row_word <= entry[31:0];
            end

            assign storage[row] = row_word;
        end
    endgenerate

    // READ PIPELINE
    // The first stage selects within four groups of 16 rows, the second
    // between the groups. Both stages run every cycle. The row within a group
    // comes from a one-hot copy of the low read pointer bits, which a discard
    // of 32 words leaves unchanged, so the first stage needs no decoder.
    reg [15:0] read_row;
    reg [31:0] group_select_word [0:3];
    reg [31:0] group_word [0:3];
    reg  [1:0] group_select;
    reg        word_zero;

    always @(posedge clk) begin
        if (!rst_n)
            read_row <= 16'd1;
        else if (read_word)
            read_row <= {read_row[14:0], read_row[15]};
    end

    integer group;
    integer group_row;
    always @(*) begin
        for (group = 0; group < 4; group = group + 1) begin
            group_select_word[group] = 32'd0;
            for (group_row = 0; group_row < 16; group_row = group_row + 1)
                group_select_word[group] = group_select_word[group] | ({32{read_row[group_row]}} & storage[16*group + group_row]);
        end
    end

    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1)
            group_word[group] <= group_select_word[group];
        group_select <= read_pointer[5:4];
        word_zero <= source_zero;
    end

    always @(posedge clk) begin
        if (word_zero)
            word <= 32'd0;
        else
            word <= group_word[group_select];
    end

    // PIN REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            seq_have <= 1'b0;
            seq_head_tag <= 4'd0;
            seq_event <= 3'b000;
        end else begin
            seq_have <= head_held;
            if (queue_valid[0])
                seq_head_tag <= head[17:14];
            seq_event[0] <= take_discard;
            seq_event[1] <= decide && !take_head;
            seq_event[2] <= overflow_hit;
        end
    end

endmodule
