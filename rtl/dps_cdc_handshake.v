// Four-phase request and acknowledge crossing with held data.
module dps_cdc_handshake #(
    parameter WIDTH = 1
) (
    input  wire             source_clk,
    input  wire             source_reset_n,
    input  wire             source_start,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_idle,
    output wire             source_done,
    input  wire             dest_clk,
    input  wire             dest_reset_n,
    input  wire             dest_take,
    output wire             dest_valid,
    output wire [WIDTH-1:0] dest_data
);

    reg             request;
    reg             source_ready;
    reg [WIDTH-1:0] held_data;
    reg             acknowledge;
    wire            acknowledge_seen;
    wire            request_seen;

    // SOURCE SIDE
    dps_sync2 u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_reset_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // source_ready is registered so that the load of a wide held_data is
    // driven by a flop. It lags the handshake by one cycle, which is safe
    // because the acknowledge cannot rise again while no request is out.
    // A source leaving reset also waits for an acknowledge still in flight.
    wire load = source_start & source_ready;

    assign source_idle = source_ready;
    assign source_done = request & acknowledge_seen;

    always @(posedge source_clk) begin
        if (!source_reset_n) begin
            request <= 1'b0;
            source_ready <= 1'b0;
        end else begin
            source_ready <= ~request & ~acknowledge_seen & ~load;
            if (load)
                request <= 1'b1;
            else if (acknowledge_seen)
                request <= 1'b0;
        end
    end

    always @(posedge source_clk) begin
        if (load)
            held_data <= source_data;
    end

    // DESTINATION SIDE
    // held_data is stable from before the request rises until the source
    // sees the acknowledge fall, so the destination may use it directly.
    dps_sync2 u_request_sync (
        .clk   (dest_clk),
        .rst_n (dest_reset_n),
        .d     (request),
        .q     (request_seen)
    );

    assign dest_valid = request_seen & ~acknowledge;
    assign dest_data = held_data;

    always @(posedge dest_clk) begin
        if (!dest_reset_n)
            acknowledge <= 1'b0;
        else if (!request_seen)
            acknowledge <= 1'b0;
        else if (dest_take)
            acknowledge <= 1'b1;
    end

endmodule
