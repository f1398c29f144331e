// Eight-entry asynchronous FIFO from the lane clock to core_clk, with a flush handshake.
module dps_elastic_buffer (
    // WRITE SIDE
    input  wire        write_clk,
    input  wire        write_rst_n,     // synchronous, active low
    input  wire        write_valid,
    input  wire [33:0] write_entry,
    output wire        write_ready,     // out of flush, entries are taken
    output wire        write_full,

    // READ SIDE
    input  wire        read_clk,
    input  wire        read_rst_n,      // synchronous, active low
    output reg         read_valid,
    output reg  [33:0] read_entry,
    output wire        read_flush
);

    reg [33:0] storage [0:7];

    // WRITE SIDE FLAGS AND POINTER
    reg        write_ack;              // read side flush seen, write pointer cleared
    reg        write_request;          // write side was reset and needs a flush
    reg        write_reset_delayed;
    reg  [3:0] write_pointer;
    reg  [3:0] write_pointer_gray;

    // READ SIDE STATE
    reg        read_running;
    reg        read_flush_request;     // waiting for the write side to clear
    reg        read_flush_wait;        // waiting for the write side to leave flush
    reg  [3:0] read_pointer;
    reg  [3:0] read_pointer_gray;

    // WRITE SIDE
    wire       read_flush_at_write;
    wire [3:0] read_pointer_at_write;

    wire write_reset = !write_rst_n;

    dps_sync2_nr u_sync_flush_to_write (
        .clk (write_clk),
        .d   (read_flush_request),
        .q   (read_flush_at_write)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_read_pointer_sync
            dps_sync2_nr u_sync (
                .clk (write_clk),
                .d   (read_pointer_gray[bit_index]),
                .q   (read_pointer_at_write[bit_index])
            );
        end
    endgenerate

    assign write_ready = write_rst_n && !write_request && !write_ack && !read_flush_at_write;
    assign write_full = (write_pointer_gray == {~read_pointer_at_write[3:2], read_pointer_at_write[1:0]});

    wire       write_enable = write_ready && write_valid && !write_full;
    wire [3:0] write_pointer_next = write_pointer + 4'd1;

    always @(posedge write_clk) begin
        write_ack <= read_flush_at_write;
        write_reset_delayed <= write_reset;
    end

    // A reset only raises the request. The pointer is cleared while the read
    // side is in flush, so the read side never uses a pointer that jumps.
    always @(posedge write_clk) begin
        if (read_flush_at_write)
            write_request <= 1'b0;
        else if (write_reset && !write_reset_delayed)
            write_request <= 1'b1;
    end

    always @(posedge write_clk) begin
        if (read_flush_at_write) begin
            write_pointer <= 4'd0;
            write_pointer_gray <= 4'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    always @(posedge write_clk) begin
        if (write_enable)
            storage[write_pointer[2:0]] <= write_entry;
    end

    // READ SIDE
    wire       write_ack_at_read;
    wire       write_request_at_read;
    wire [3:0] write_pointer_at_read;

    dps_sync2_nr u_sync_ack_to_read (
        .clk (read_clk),
        .d   (write_ack),
        .q   (write_ack_at_read)
    );

    dps_sync2_nr u_sync_request_to_read (
        .clk (read_clk),
        .d   (write_request),
        .q   (write_request_at_read)
    );

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_pointer_sync
            dps_sync2_nr u_sync (
                .clk (read_clk),
                .d   (write_pointer_gray[bit_index]),
                .q   (write_pointer_at_read[bit_index])
            );
        end
    endgenerate

    always @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_running <= 1'b0;
            read_flush_request <= 1'b1;
            read_flush_wait <= 1'b0;
        end else if (read_running) begin
            if (write_request_at_read) begin
                read_running <= 1'b0;
                read_flush_request <= 1'b1;
            end
        end else if (read_flush_request) begin
            if (write_ack_at_read) begin
                read_flush_request <= 1'b0;
                read_flush_wait <= 1'b1;
            end
        end else if (read_flush_wait) begin
            if (!write_ack_at_read) begin
                read_flush_wait <= 1'b0;
                if (write_request_at_read)
                    read_flush_request <= 1'b1;
                else
                    read_running <= 1'b1;
            end
        end
    end

    assign read_flush = !read_running;

    // READ POINTER AND POP
    wire       pop = read_running && (read_pointer_gray != write_pointer_at_read);
    wire [3:0] read_pointer_next = read_pointer + 4'd1;

    always @(posedge read_clk) begin
        if (read_flush_request && write_ack_at_read) begin
            read_pointer <= 4'd0;
            read_pointer_gray <= 4'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

    always @(posedge read_clk) begin
        if (!read_rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= pop;
    end

    always @(posedge read_clk) begin
        if (pop)
            read_entry <= storage[read_pointer[2:0]];
    end

    // GRAY STEP CHECK
    // While the read side uses the write pointer, it must never see more than
    // one bit change between two samples, resets of either side included.
    reg [3:0] write_pointer_last;
    reg       read_running_last;
    wire [3:0] write_pointer_change = write_pointer_at_read ^ write_pointer_last;

    // Armed once read_rst_n has been low for four cycles in a row, as the
    // check's own registers may start in any state, and the reset's
    // synchronizer can give a short low pulse from its own start state.
    reg  [2:0] reset_cycles = 3'd0;
    wire       checks_armed = (reset_cycles == 3'd4);

    always @(posedge read_clk) begin
        write_pointer_last <= write_pointer_at_read;
        read_running_last <= read_running;
        if (!checks_armed)
            reset_cycles <= read_rst_n ? 3'd0 : reset_cycles + 3'd1;
    end

    always @(posedge read_clk) if (checks_armed && read_running && read_running_last) assert ((write_pointer_change & (write_pointer_change - 4'd1)) == 4'd0);

endmodule
