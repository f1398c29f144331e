// Coefficient table with its lane slot multiplexer and output register.
module dps_coef_table (
    input  wire         clk,
    input  wire         reset_n,

    // lanes, straight from their pin flops
    input  wire [7:0]   coef_req,
    input  wire [47:0]  coef_bin,        // lane N in [6N+5:6N]
    output reg  [239:0] coef_data,
    output reg  [7:0]   coef_valid,

    // AHB window access, held by its crossing
    input  wire         access_valid,
    input  wire         access_read,
    input  wire [5:0]   access_bin,
    input  wire [2:0]   access_word,
    input  wire [255:0] access_line,
    output wire         access_take,
    output reg  [31:0]  access_read_data,

    // solve pass arbitration
    input  wire         table_free,
    output wire         table_busy
);

    // SLOT MULTIPLEXER
    // At most one coef_req is high in a cycle, so the requests select the
    // bin directly and the SRAM sees lane N's bin in its own table cycle.
    reg [5:0] lane_addr;
    integer   lane;

    always @(*) begin
        lane_addr = 6'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            lane_addr = lane_addr | ({6{coef_req[lane]}} & coef_bin[6*lane +: 6]);
    end

    // WINDOW ACCESS
    reg [1:0] access_step;
    reg       access_enable;
    reg       access_write;
    reg [5:0] access_addr;

    assign table_busy = (access_step != 2'd0) | access_enable;
    assign access_take = (access_step == 2'd3);

    always @(posedge clk) begin
        if (!reset_n) begin
            access_step <= 2'd0;
            access_enable <= 1'b0;
            access_write <= 1'b0;
            access_addr <= 6'd0;
        end else begin
            access_enable <= 1'b0;
            access_write <= 1'b0;
            access_addr <= 6'd0;
            if (access_step == 2'd0) begin
                if (access_valid && table_free && !access_enable) begin
                    access_enable <= 1'b1;
                    access_write <= ~access_read;
                    access_addr <= access_bin;
                    access_step <= 2'd1;
                end
            end else begin
                access_step <= access_step + 2'd1;
            end
        end
    end

    // TABLE MACRO
    wire [255:0] table_word;

    fakeram7_64x256 u_sram (
        .rd_out  (table_word),
        .addr_in (lane_addr | access_addr),
        .we_in   (access_write),
        .wd_in   (access_line),
        .clk     (clk),
        .ce_in   ((|coef_req) | access_enable)
    );

    // OUTPUT REGISTER
    // Nothing may sit between this register and the lanes: the bus has one
    // cycle to cross the die to every lane.
    reg [7:0] request_delay;

    always @(posedge clk) begin
        coef_data <= table_word[239:0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            request_delay <= 8'd0;
            coef_valid <= 8'd0;
        end else begin
            request_delay <= coef_req;
            coef_valid <= request_delay;
        end
    end

    always @(posedge clk) begin
        if (access_step == 2'd2)
            access_read_data <= table_word[32*access_word +: 32];
    end

    // CHECKS
    reg [7:0] request_check_1;
    reg [7:0] request_check_2;

    always @(posedge clk) begin
        if (!reset_n) begin
            request_check_1 <= 8'd0;
            request_check_2 <= 8'd0;
        end else begin
            request_check_1 <= coef_req;
            request_check_2 <= request_check_1;
        end
    end

    // The checks are armed once reset_n has been low for four cycles in a
    // row. reset_n comes from a two-flop synchronizer, whose own start state
    // can give a low pulse of up to two cycles before any reset has acted.
    reg [2:0] reset_cycles = 3'd0;
    wire      checks_armed = (reset_cycles == 3'd4);

    always @(posedge clk) begin
        if (!checks_armed)
            reset_cycles <= reset_n ? 3'd0 : reset_cycles + 3'd1;
    end

    always @(posedge clk) if (reset_n && checks_armed) assert ((coef_req & (coef_req - 8'd1)) == 8'd0);
    always @(posedge clk) if (reset_n && checks_armed) assert (!((|coef_req) && access_enable));
    always @(posedge clk) if (reset_n && checks_armed) assert (coef_valid == request_check_2);

endmodule
