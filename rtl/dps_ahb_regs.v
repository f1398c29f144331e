// AHB-Lite register file and coefficient window.
module dps_ahb_regs (
    input  wire         hclk,
    input  wire         hresetn,         // port, released in step with hclk

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire         ahb_hready,
    input  wire [31:0]  ahb_hwdata,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire         irq,

    // core side status
    input  wire         core_ready,

    // configuration and counter clear crossing sources
    output wire         config_send,
    output wire [11:0]  config_data,
    output wire         clear_send,
    input  wire         clear_idle,

    // counter crossing destination
    input  wire         report_valid,
    input  wire [115:0] report_data,
    output wire         report_take,

    // coefficient crossing source, {read, bin, word, line}
    input  wire         coef_idle,
    input  wire         coef_done,
    input  wire [31:0]  coef_read_data,
    output wire         coef_start,
    output wire [265:0] coef_request
);

    // ADDRESS MAP
    localparam ADDR_ID             = 12'h000;
    localparam ADDR_CTRL           = 12'h004;
    localparam ADDR_SUBFRAMES      = 12'h008;
    localparam ADDR_STATUS         = 12'h00c;
    localparam ADDR_IRQ_STATUS     = 12'h010;
    localparam ADDR_IRQ_ENABLE     = 12'h014;
    localparam ADDR_FRAME_COUNT    = 12'h018;
    localparam ADDR_CRC_ERRORS     = 12'h020;
    localparam ADDR_FILL_PACKETS   = 12'h024;
    localparam ADDR_OVERFLOWS      = 12'h028;
    localparam ADDR_RESIDUE_ERRORS = 12'h02c;
    localparam ADDR_DROPPED_FRAMES = 12'h030;
    localparam ADDR_ABORTED_FRAMES = 12'h034;
    localparam ADDR_COUNTER_CLEAR  = 12'h038;

    // DATA PHASE
    reg        data_phase;
    reg        data_write;
    reg        data_size_bad;
    reg [11:0] data_addr;
    reg        error_second;
    reg        read_started;
    reg        read_ready;
    reg [31:0] read_result;

    wire       accept = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire       window = data_addr[11];
    wire [2:0] window_word = data_addr[4:2];
    wire       window_error = window & ~core_ready;
    wire       bad = data_size_bad | window_error;
    wire       commit = window & data_write & (window_word == 3'd7);
    wire       window_read = window & ~data_write;
    wire       stall = data_phase & ~bad & ((commit & ~coef_idle) | (window_read & ~read_ready));
    wire       error_first = data_phase & bad;
    wire       complete = data_phase & ~bad & ~stall;

    assign ahb_hreadyout = ~(error_first | stall);
    assign ahb_hresp = error_first | error_second;

    always @(posedge hclk) begin
        if (!hresetn) begin
            data_phase <= 1'b0;
            data_write <= 1'b0;
            data_size_bad <= 1'b0;
            data_addr <= 12'd0;
            error_second <= 1'b0;
        end else begin
            error_second <= error_first;
            if (error_first) begin
                data_phase <= 1'b0;
            end else if (ahb_hready) begin
                data_phase <= accept;
                if (accept) begin
                    data_write <= ahb_hwrite;
                    data_size_bad <= (ahb_hsize != 3'b010);
                    data_addr <= ahb_haddr;
                end
            end
        end
    end

    // COEFFICIENT WINDOW
    // Words 0 to 6 go to the staging line, word 7 commits the line. The
    // crossing keeps its own copy, so staging writes never wait.
    reg [223:0] staging;

    wire write_done = complete & data_write;

    assign coef_start = data_phase & ~bad & coef_idle & (commit | (window_read & ~read_started));
    assign coef_request = {window_read, data_addr[10:5], window_word, ahb_hwdata, staging};

    // One enable per word: a variable part-select write is read differently
    // by Yosys's Verilog writer and by Verilator, so it is avoided here.
    genvar word;

    generate
        for (word = 0; word < 7; word = word + 1) begin : g_staging
            always @(posedge hclk) begin
                if (!hresetn)
                    staging[32*word +: 32] <= 32'd0;
                else if (write_done && window && window_word == word)
                    staging[32*word +: 32] <= ahb_hwdata;
            end
        end
    endgenerate

    // A read whose access ended in an error leaves its request to finish on
    // its own, and the late answer is ignored.
    always @(posedge hclk) begin
        if (!hresetn) begin
            read_started <= 1'b0;
            read_ready <= 1'b0;
        end else if (!data_phase || bad || complete) begin
            read_started <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            if (coef_start && window_read)
                read_started <= 1'b1;
            if (coef_done && read_started)
                read_ready <= 1'b1;
        end
    end

    always @(posedge hclk) begin
        if (coef_done && read_started)
            read_result <= coef_read_data;
    end

    // REGISTERS
    reg        ctrl_enable;
    reg [10:0] subframes;
    reg [3:0]  irq_status;
    reg [3:0]  irq_enable;
    reg        config_written;
    reg        clear_pending;
    reg [15:0] frame_count;
    reg [15:0] crc_errors;
    reg [15:0] fill_packets;
    reg [15:0] overflows;
    reg [15:0] residue_errors;
    reg [15:0] dropped_frames;
    reg [15:0] aborted_frames;

    wire       register_write = write_done & ~window;
    wire [3:0] irq_set = report_valid ? report_data[115:112] : 4'd0;
    wire [3:0] irq_clear = (register_write && data_addr == ADDR_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'd0;

    // After hresetn alone the core keeps its configuration, so the copy is
    // sent again only once software writes it or the core asks for a reload.
    assign config_send = config_written | ~core_ready;
    assign config_data = {ctrl_enable, subframes};
    assign clear_send = clear_pending;
    assign report_take = report_valid;
    assign irq = |(irq_status & irq_enable);

    always @(posedge hclk) begin
        if (!hresetn) begin
            ctrl_enable <= 1'b0;
            subframes <= 11'h7ff;
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            config_written <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            if (register_write && data_addr == ADDR_CTRL)
                ctrl_enable <= ahb_hwdata[0];
            if (register_write && data_addr == ADDR_SUBFRAMES)
                subframes <= ahb_hwdata[10:0];
            if (register_write && data_addr == ADDR_IRQ_ENABLE)
                irq_enable <= ahb_hwdata[3:0];
            if (register_write && (data_addr == ADDR_CTRL || data_addr == ADDR_SUBFRAMES))
                config_written <= 1'b1;
            if (register_write && data_addr == ADDR_COUNTER_CLEAR)
                clear_pending <= 1'b1;
            else if (clear_idle)
                clear_pending <= 1'b0;
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    // Copies of the core counters. hresetn clears them only while the core
    // side is also in reset, because the core keeps its counters through
    // hresetn and the copies must match.
    always @(posedge hclk) begin
        if (!hresetn && !core_ready) begin
            frame_count <= 16'd0;
            crc_errors <= 16'd0;
            fill_packets <= 16'd0;
            overflows <= 16'd0;
            residue_errors <= 16'd0;
            dropped_frames <= 16'd0;
            aborted_frames <= 16'd0;
        end else if (report_valid) begin
            {aborted_frames, dropped_frames, residue_errors, overflows,
             fill_packets, crc_errors, frame_count} <= report_data[111:0];
        end
    end

    // READ DATA
    always @(*) begin
        ahb_hrdata = 32'd0;
        if (data_phase && !data_write && !bad) begin
            if (window) begin
                ahb_hrdata = read_result;
            end else begin
                case (data_addr)
                    ADDR_ID:             ahb_hrdata = 32'h48445053;
                    ADDR_CTRL:           ahb_hrdata = {31'd0, ctrl_enable};
                    ADDR_SUBFRAMES:      ahb_hrdata = {21'd0, subframes};
                    ADDR_STATUS:         ahb_hrdata = {30'd0, ~coef_idle, core_ready};
                    ADDR_IRQ_STATUS:     ahb_hrdata = {28'd0, irq_status};
                    ADDR_IRQ_ENABLE:     ahb_hrdata = {28'd0, irq_enable};
                    ADDR_FRAME_COUNT:    ahb_hrdata = {16'd0, frame_count};
                    ADDR_CRC_ERRORS:     ahb_hrdata = {16'd0, crc_errors};
                    ADDR_FILL_PACKETS:   ahb_hrdata = {16'd0, fill_packets};
                    ADDR_OVERFLOWS:      ahb_hrdata = {16'd0, overflows};
                    ADDR_RESIDUE_ERRORS: ahb_hrdata = {16'd0, residue_errors};
                    ADDR_DROPPED_FRAMES: ahb_hrdata = {16'd0, dropped_frames};
                    ADDR_ABORTED_FRAMES: ahb_hrdata = {16'd0, aborted_frames};
                    default:             ahb_hrdata = 32'd0;
                endcase
            end
        end
    end

endmodule
