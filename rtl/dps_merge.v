// Result merge from the eight lanes onto AXI4-Stream in raster order.
module dps_merge (
    input  wire         clk,
    input  wire         reset_n,

    // lanes
    input  wire [7:0]   res_valid,
    input  wire [383:0] res_data,        // lane N in [48N+47:48N]
    output reg  [7:0]   res_pop,

    // frame of the running solve pass
    input  wire [3:0]   solve_tag,
    input  wire         solve_error,
    input  wire         drop_start,
    input  wire [3:0]   drop_tag,

    // AXI4-Stream
    output reg  [63:0]  m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
    output reg          m_axis_tuser,

    // events
    output reg          result_residue,
    output reg          frame_end,
    output reg          frame_end_error
);

    // LANE CAPTURE
    reg [7:0]   valid_in;
    reg [383:0] data_in;

    always @(posedge clk) begin
        if (!reset_n)
            valid_in <= 8'd0;
        else
            valid_in <= res_valid;
    end

    always @(posedge clk) begin
        data_in <= res_data;
    end

    // TAKE
    // Lanes are visited in turn and the pointer waits on a lane until its
    // result is there, which keeps raster order without a reorder buffer.
    // A take is only issued while the output register, the two queue entries
    // and the select register cannot overflow, so tready never reaches it.
    reg  [7:0]  lane;                    // one-hot
    reg  [10:0] pixel;
    reg  [3:0]  frame_tag;
    reg         frame_error;
    reg         dropping;
    reg         drop_pending;
    reg         select_take;
    reg         select_valid;
    reg  [65:0] select_beat;             // {tuser, tlast, tdata}
    reg  [1:0]  queue_count;
    reg         queue_read;
    reg         queue_write;
    reg  [65:0] queue_0;
    reg  [65:0] queue_1;

    reg  [47:0] lane_result;
    integer     index;

    always @(*) begin
        lane_result = 48'd0;
        for (index = 0; index < 8; index = index + 1)
            lane_result = lane_result | ({48{lane[index]}} & data_in[48*index +: 48]);
    end

    wire [2:0]  occupancy = {2'd0, m_axis_tvalid} + {2'd0, select_valid} + {1'b0, queue_count};
    wire        occupancy_low = (occupancy < 3'd3);
    wire        take = (|(valid_in & lane)) & (dropping | occupancy_low);
    wire        first_pixel = (pixel == 11'd0);
    wire        last_pixel = (pixel == 11'd2047);
    wire [3:0]  beat_tag = first_pixel ? solve_tag : frame_tag;
    wire        beat_error = first_pixel ? solve_error : frame_error;
    wire        drop_beat = first_pixel ? drop_pending : dropping;
    wire        drop_here = first_pixel ? (take & (drop_tag == solve_tag)) : (drop_tag == frame_tag);
    wire        drop_now = drop_start & drop_here;
    wire        drop_flush = drop_now & ~first_pixel;

    always @(posedge clk) begin
        if (!reset_n) begin
            lane <= 8'd1;
            pixel <= 11'd0;
            frame_tag <= 4'd0;
            frame_error <= 1'b0;
            dropping <= 1'b0;
            drop_pending <= 1'b0;
            res_pop <= 8'd0;
            select_take <= 1'b0;
            select_valid <= 1'b0;
        end else begin
            res_pop <= take ? lane : 8'd0;
            select_take <= take;
            select_valid <= take & ~drop_beat & ~drop_now;
            if (take) begin
                lane <= {lane[6:0], lane[7]};
                pixel <= pixel + 11'd1;
            end
            if (take && first_pixel) begin
                frame_tag <= solve_tag;
                frame_error <= solve_error;
            end

            // drop mode lasts to the end of the frame it hits
            if (take && last_pixel)
                dropping <= 1'b0;
            else if (take && first_pixel && drop_pending)
                dropping <= 1'b1;
            else if (drop_now)
                dropping <= 1'b1;
            if (drop_start && !drop_now)
                drop_pending <= 1'b1;
            else if (take && first_pixel)
                drop_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        select_beat <= {first_pixel, last_pixel, 11'd0, beat_tag, beat_error, lane_result};
    end

    // OUTPUT REGISTER AND QUEUE
    // tvalid and tdata hold while tready is low. Queued beats are not yet
    // visible, so drop mode discards them. The queue entries are written
    // by push alone, which keeps tready off their enables.
    wire output_free = ~m_axis_tvalid | m_axis_tready;
    wire push = select_valid & ~dropping;
    wire queue_empty = (queue_count == 2'd0);
    wire queue_pop = output_free & ~queue_empty;
    wire queue_push = push & ~(output_free & queue_empty);

    always @(posedge clk) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            queue_count <= 2'd0;
            queue_read <= 1'b0;
            queue_write <= 1'b0;
        end else if (drop_flush) begin
            queue_count <= 2'd0;
            queue_read <= queue_write;
            if (output_free)
                m_axis_tvalid <= 1'b0;
        end else begin
            if (output_free)
                m_axis_tvalid <= ~queue_empty | push;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
            if (queue_pop)
                queue_read <= ~queue_read;
            if (queue_push)
                queue_write <= ~queue_write;
        end
    end

    // An entry is also written when its beat goes straight to the output
    // register. The write pointer does not move then, so the copy is unused.
    always @(posedge clk) begin
        if (push && !queue_write)
            queue_0 <= select_beat;
        if (push && queue_write)
            queue_1 <= select_beat;
    end

    always @(posedge clk) begin
        if (output_free) begin
            if (queue_empty)
                {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= select_beat;
            else if (queue_read)
                {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= queue_1;
            else
                {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= queue_0;
        end
    end

    // EVENTS
    always @(posedge clk) begin
        if (!reset_n) begin
            result_residue <= 1'b0;
            frame_end <= 1'b0;
            frame_end_error <= 1'b0;
        end else begin
            result_residue <= select_take & select_beat[47];
            frame_end <= select_take & select_beat[64];
            frame_end_error <= select_take & select_beat[64] & select_beat[48];
        end
    end

endmodule
