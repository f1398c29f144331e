// Top level of one horcajo-dps slice.
module horcajo_dps (
    // CLOCKS, RESETS AND TEST
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // LANES
    input  wire        rx_clk0,
    input  wire        rx_rst_n0,
    input  wire [31:0] lane0_data,
    input  wire        lane0_ctrl,
    input  wire        rx_clk1,
    input  wire        rx_rst_n1,
    input  wire [31:0] lane1_data,
    input  wire        lane1_ctrl,
    input  wire        rx_clk2,
    input  wire        rx_rst_n2,
    input  wire [31:0] lane2_data,
    input  wire        lane2_ctrl,
    input  wire        rx_clk3,
    input  wire        rx_rst_n3,
    input  wire [31:0] lane3_data,
    input  wire        lane3_ctrl,
    input  wire        rx_clk4,
    input  wire        rx_rst_n4,
    input  wire [31:0] lane4_data,
    input  wire        lane4_ctrl,
    input  wire        rx_clk5,
    input  wire        rx_rst_n5,
    input  wire [31:0] lane5_data,
    input  wire        lane5_ctrl,
    input  wire        rx_clk6,
    input  wire        rx_rst_n6,
    input  wire [31:0] lane6_data,
    input  wire        lane6_ctrl,
    input  wire        rx_clk7,
    input  wire        rx_rst_n7,
    input  wire [31:0] lane7_data,
    input  wire        lane7_ctrl,

    // RESULT STREAM
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire        m_axis_tuser,
    output wire        frame_sync,

    // AHB-LITE
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire        ahb_hready,
    input  wire [31:0] ahb_hwdata,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire        irq
);

    // CLOCK AND RESET ENTRY
    wire       core_clock;
    wire       ahb_clock;
    wire       core_reset_sync_n;
    wire       top_reset_n;
    wire [7:0] lane_reset_n;
    wire       ahb_reset_n;

    dps_clock_entry u_clock_entry (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .core_rst_n        (core_rst_n),
        .hresetn           (hresetn),
        .core_clock        (core_clock),
        .ahb_clock         (ahb_clock),
        .core_reset_sync_n (core_reset_sync_n),
        .top_reset_n       (top_reset_n),
        .lane_reset_n      (lane_reset_n),
        .ahb_reset_n       (ahb_reset_n)
    );

    // SCAN CHAINS
    // Each top chain enters its lane and runs through the lane's four chains.
    // The flow stitches the top's own flops between the lane and scan_out.
    wire [31:0] lane_scan_out;

    assign scan_out = {lane_scan_out[31], lane_scan_out[27], lane_scan_out[23], lane_scan_out[19],
                       lane_scan_out[15], lane_scan_out[11], lane_scan_out[7], lane_scan_out[3]};

    // LANE CONNECTIONS
    wire          seq_rel;
    wire [7:0]    seq_slot;
    wire [17:0]   seq_pos;
    wire          seq_sync;
    wire          seq_acc;
    wire          seq_first;
    wire [7:0]    seq_acc_addr;
    wire          seq_sol;
    wire [7:0]    seq_sol_addr;
    wire [7:0]    lane_have;
    wire [31:0]   lane_head_tag;
    wire [23:0]   lane_event;
    wire [63:0]   bank_addr;
    wire [7:0]    bank_ce;
    wire [7:0]    bank_we;
    wire [1023:0] bank_wdata;
    wire [1023:0] bank_rdata;
    wire [47:0]   coef_bin;
    wire [7:0]    coef_req;
    wire [239:0]  coef_data;
    wire [7:0]    coef_valid;
    wire [383:0]  res_data;
    wire [7:0]    res_valid;
    wire [7:0]    res_pop;

    // LANE PARTITIONS
    dps_lane u_lane0 (
        .rx_clk       (rx_clk0),
        .rx_rst_n     (rx_rst_n0),
        .lane_data    (lane0_data),
        .lane_ctrl    (lane0_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[0]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[2:0], scan_in[0]}),
        .scan_out     (lane_scan_out[3:0]),
        .seq_slot     (seq_slot[0]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[0]),
        .seq_head_tag (lane_head_tag[3:0]),
        .seq_event    (lane_event[2:0]),
        .bank_addr    (bank_addr[7:0]),
        .bank_ce      (bank_ce[0]),
        .bank_we      (bank_we[0]),
        .bank_wdata   (bank_wdata[127:0]),
        .bank_rdata   (bank_rdata[127:0]),
        .coef_bin     (coef_bin[5:0]),
        .coef_req     (coef_req[0]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[0]),
        .res_data     (res_data[47:0]),
        .res_valid    (res_valid[0]),
        .res_pop      (res_pop[0])
    );
    dps_lane u_lane1 (
        .rx_clk       (rx_clk1),
        .rx_rst_n     (rx_rst_n1),
        .lane_data    (lane1_data),
        .lane_ctrl    (lane1_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[1]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[6:4], scan_in[1]}),
        .scan_out     (lane_scan_out[7:4]),
        .seq_slot     (seq_slot[1]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[1]),
        .seq_head_tag (lane_head_tag[7:4]),
        .seq_event    (lane_event[5:3]),
        .bank_addr    (bank_addr[15:8]),
        .bank_ce      (bank_ce[1]),
        .bank_we      (bank_we[1]),
        .bank_wdata   (bank_wdata[255:128]),
        .bank_rdata   (bank_rdata[255:128]),
        .coef_bin     (coef_bin[11:6]),
        .coef_req     (coef_req[1]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[1]),
        .res_data     (res_data[95:48]),
        .res_valid    (res_valid[1]),
        .res_pop      (res_pop[1])
    );
    dps_lane u_lane2 (
        .rx_clk       (rx_clk2),
        .rx_rst_n     (rx_rst_n2),
        .lane_data    (lane2_data),
        .lane_ctrl    (lane2_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[10:8], scan_in[2]}),
        .scan_out     (lane_scan_out[11:8]),
        .seq_slot     (seq_slot[2]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[2]),
        .seq_head_tag (lane_head_tag[11:8]),
        .seq_event    (lane_event[8:6]),
        .bank_addr    (bank_addr[23:16]),
        .bank_ce      (bank_ce[2]),
        .bank_we      (bank_we[2]),
        .bank_wdata   (bank_wdata[383:256]),
        .bank_rdata   (bank_rdata[383:256]),
        .coef_bin     (coef_bin[17:12]),
        .coef_req     (coef_req[2]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[2]),
        .res_data     (res_data[143:96]),
        .res_valid    (res_valid[2]),
        .res_pop      (res_pop[2])
    );
    dps_lane u_lane3 (
        .rx_clk       (rx_clk3),
        .rx_rst_n     (rx_rst_n3),
        .lane_data    (lane3_data),
        .lane_ctrl    (lane3_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[3]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[14:12], scan_in[3]}),
        .scan_out     (lane_scan_out[15:12]),
        .seq_slot     (seq_slot[3]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[3]),
        .seq_head_tag (lane_head_tag[15:12]),
        .seq_event    (lane_event[11:9]),
        .bank_addr    (bank_addr[31:24]),
        .bank_ce      (bank_ce[3]),
        .bank_we      (bank_we[3]),
        .bank_wdata   (bank_wdata[511:384]),
        .bank_rdata   (bank_rdata[511:384]),
        .coef_bin     (coef_bin[23:18]),
        .coef_req     (coef_req[3]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[3]),
        .res_data     (res_data[191:144]),
        .res_valid    (res_valid[3]),
        .res_pop      (res_pop[3])
    );
    dps_lane u_lane4 (
        .rx_clk       (rx_clk4),
        .rx_rst_n     (rx_rst_n4),
        .lane_data    (lane4_data),
        .lane_ctrl    (lane4_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[4]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[18:16], scan_in[4]}),
        .scan_out     (lane_scan_out[19:16]),
        .seq_slot     (seq_slot[4]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[4]),
        .seq_head_tag (lane_head_tag[19:16]),
        .seq_event    (lane_event[14:12]),
        .bank_addr    (bank_addr[39:32]),
        .bank_ce      (bank_ce[4]),
        .bank_we      (bank_we[4]),
        .bank_wdata   (bank_wdata[639:512]),
        .bank_rdata   (bank_rdata[639:512]),
        .coef_bin     (coef_bin[29:24]),
        .coef_req     (coef_req[4]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[4]),
        .res_data     (res_data[239:192]),
        .res_valid    (res_valid[4]),
        .res_pop      (res_pop[4])
    );
    dps_lane u_lane5 (
        .rx_clk       (rx_clk5),
        .rx_rst_n     (rx_rst_n5),
        .lane_data    (lane5_data),
        .lane_ctrl    (lane5_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[5]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[22:20], scan_in[5]}),
        .scan_out     (lane_scan_out[23:20]),
        .seq_slot     (seq_slot[5]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[5]),
        .seq_head_tag (lane_head_tag[23:20]),
        .seq_event    (lane_event[17:15]),
        .bank_addr    (bank_addr[47:40]),
        .bank_ce      (bank_ce[5]),
        .bank_we      (bank_we[5]),
        .bank_wdata   (bank_wdata[767:640]),
        .bank_rdata   (bank_rdata[767:640]),
        .coef_bin     (coef_bin[35:30]),
        .coef_req     (coef_req[5]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[5]),
        .res_data     (res_data[287:240]),
        .res_valid    (res_valid[5]),
        .res_pop      (res_pop[5])
    );
    dps_lane u_lane6 (
        .rx_clk       (rx_clk6),
        .rx_rst_n     (rx_rst_n6),
        .lane_data    (lane6_data),
        .lane_ctrl    (lane6_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[6]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[26:24], scan_in[6]}),
        .scan_out     (lane_scan_out[27:24]),
        .seq_slot     (seq_slot[6]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[6]),
        .seq_head_tag (lane_head_tag[27:24]),
        .seq_event    (lane_event[20:18]),
        .bank_addr    (bank_addr[55:48]),
        .bank_ce      (bank_ce[6]),
        .bank_we      (bank_we[6]),
        .bank_wdata   (bank_wdata[895:768]),
        .bank_rdata   (bank_rdata[895:768]),
        .coef_bin     (coef_bin[41:36]),
        .coef_req     (coef_req[6]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[6]),
        .res_data     (res_data[335:288]),
        .res_valid    (res_valid[6]),
        .res_pop      (res_pop[6])
    );
    dps_lane u_lane7 (
        .rx_clk       (rx_clk7),
        .rx_rst_n     (rx_rst_n7),
        .lane_data    (lane7_data),
        .lane_ctrl    (lane7_ctrl),
        .core_clk     (core_clock),
        .core_rst_n   (lane_reset_n[7]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      ({lane_scan_out[30:28], scan_in[7]}),
        .scan_out     (lane_scan_out[31:28]),
        .seq_slot     (seq_slot[7]),
        .seq_rel      (seq_rel),
        .seq_pos      (seq_pos),
        .seq_sync     (seq_sync),
        .seq_acc      (seq_acc),
        .seq_first    (seq_first),
        .seq_acc_addr (seq_acc_addr),
        .seq_sol      (seq_sol),
        .seq_sol_addr (seq_sol_addr),
        .seq_have     (lane_have[7]),
        .seq_head_tag (lane_head_tag[31:28]),
        .seq_event    (lane_event[23:21]),
        .bank_addr    (bank_addr[63:56]),
        .bank_ce      (bank_ce[7]),
        .bank_we      (bank_we[7]),
        .bank_wdata   (bank_wdata[1023:896]),
        .bank_rdata   (bank_rdata[1023:896]),
        .coef_bin     (coef_bin[47:42]),
        .coef_req     (coef_req[7]),
        .coef_data    (coef_data),
        .coef_valid   (coef_valid[7]),
        .res_data     (res_data[383:336]),
        .res_valid    (res_valid[7]),
        .res_pop      (res_pop[7])
    );

    // ACCUMULATOR BANKS
    dps_bank u_bank0 (
        .clk          (core_clock),
        .addr         (bank_addr[7:0]),
        .chip_enable  (bank_ce[0]),
        .write_enable (bank_we[0]),
        .write_data   (bank_wdata[127:0]),
        .read_data    (bank_rdata[127:0])
    );
    dps_bank u_bank1 (
        .clk          (core_clock),
        .addr         (bank_addr[15:8]),
        .chip_enable  (bank_ce[1]),
        .write_enable (bank_we[1]),
        .write_data   (bank_wdata[255:128]),
        .read_data    (bank_rdata[255:128])
    );
    dps_bank u_bank2 (
        .clk          (core_clock),
        .addr         (bank_addr[23:16]),
        .chip_enable  (bank_ce[2]),
        .write_enable (bank_we[2]),
        .write_data   (bank_wdata[383:256]),
        .read_data    (bank_rdata[383:256])
    );
    dps_bank u_bank3 (
        .clk          (core_clock),
        .addr         (bank_addr[31:24]),
        .chip_enable  (bank_ce[3]),
        .write_enable (bank_we[3]),
        .write_data   (bank_wdata[511:384]),
        .read_data    (bank_rdata[511:384])
    );
    dps_bank u_bank4 (
        .clk          (core_clock),
        .addr         (bank_addr[39:32]),
        .chip_enable  (bank_ce[4]),
        .write_enable (bank_we[4]),
        .write_data   (bank_wdata[639:512]),
        .read_data    (bank_rdata[639:512])
    );
    dps_bank u_bank5 (
        .clk          (core_clock),
        .addr         (bank_addr[47:40]),
        .chip_enable  (bank_ce[5]),
        .write_enable (bank_we[5]),
        .write_data   (bank_wdata[767:640]),
        .read_data    (bank_rdata[767:640])
    );
    dps_bank u_bank6 (
        .clk          (core_clock),
        .addr         (bank_addr[55:48]),
        .chip_enable  (bank_ce[6]),
        .write_enable (bank_we[6]),
        .write_data   (bank_wdata[895:768]),
        .read_data    (bank_rdata[895:768])
    );
    dps_bank u_bank7 (
        .clk          (core_clock),
        .addr         (bank_addr[63:56]),
        .chip_enable  (bank_ce[7]),
        .write_enable (bank_we[7]),
        .write_data   (bank_wdata[1023:896]),
        .read_data    (bank_rdata[1023:896])
    );

    // CLOCK DOMAIN CROSSINGS
    wire         config_send;
    wire [11:0]  config_source_data;
    wire         config_valid;
    wire [11:0]  config_data;
    wire         config_take;
    wire         clear_send;
    wire         clear_idle;
    wire         clear_valid;
    wire         clear_take;
    wire         report_idle;
    wire [115:0] report_source_data;
    wire         report_valid;
    wire [115:0] report_data;
    wire         report_take;
    wire         coef_idle;
    wire         coef_done;
    wire         coef_start;
    wire [265:0] coef_request;
    wire         access_valid;
    wire [265:0] access_request;
    wire         access_take;
    wire [31:0]  access_read_data;
    wire         core_ready;
    wire         core_ready_ahb;

    // The AHB side sends its configuration again as soon as each copy is
    // acknowledged, so a core reset alone picks it up without software.
    dps_cdc_handshake #(.WIDTH(12)) u_config_cdc (
        .source_clk     (ahb_clock),
        .source_reset_n (ahb_reset_n),
        .source_start   (config_send),
        .source_data    (config_source_data),
        .source_idle    (),
        .source_done    (),
        .dest_clk       (core_clock),
        .dest_reset_n   (top_reset_n),
        .dest_take      (config_take),
        .dest_valid     (config_valid),
        .dest_data      (config_data)
    );

    dps_cdc_handshake #(.WIDTH(1)) u_clear_cdc (
        .source_clk     (ahb_clock),
        .source_reset_n (ahb_reset_n),
        .source_start   (clear_send),
        .source_data    (1'b1),
        .source_idle    (clear_idle),
        .source_done    (),
        .dest_clk       (core_clock),
        .dest_reset_n   (top_reset_n),
        .dest_take      (clear_take),
        .dest_valid     (clear_valid),
        .dest_data      ()
    );

    dps_cdc_handshake #(.WIDTH(116)) u_report_cdc (
        .source_clk     (core_clock),
        .source_reset_n (top_reset_n),
        .source_start   (1'b1),
        .source_data    (report_source_data),
        .source_idle    (report_idle),
        .source_done    (),
        .dest_clk       (ahb_clock),
        .dest_reset_n   (ahb_reset_n),
        .dest_take      (report_take),
        .dest_valid     (report_valid),
        .dest_data      (report_data)
    );

    dps_cdc_handshake #(.WIDTH(266)) u_coef_cdc (
        .source_clk     (ahb_clock),
        .source_reset_n (ahb_reset_n),
        .source_start   (coef_start),
        .source_data    (coef_request),
        .source_idle    (coef_idle),
        .source_done    (coef_done),
        .dest_clk       (core_clock),
        .dest_reset_n   (top_reset_n),
        .dest_take      (access_take),
        .dest_valid     (access_valid),
        .dest_data      (access_request)
    );

    dps_sync2_nr u_core_ready_sync (
        .clk (ahb_clock),
        .d   (core_ready),
        .q   (core_ready_ahb)
    );

    // FRAME SEQUENCER
    wire [3:0] solve_tag;
    wire       solve_error;
    wire       drop_start;
    wire [3:0] drop_tag;
    wire       result_residue;
    wire       frame_end;
    wire       frame_end_error;
    wire       table_free;
    wire       table_busy;

    dps_frame_seq u_frame_seq (
        .clk             (core_clock),
        .reset_n         (top_reset_n),
        .config_valid    (config_valid),
        .config_data     (config_data),
        .config_take     (config_take),
        .clear_valid     (clear_valid),
        .clear_take      (clear_take),
        .core_ready      (core_ready),
        .report_idle     (report_idle),
        .report_data     (report_source_data),
        .lane_have       (lane_have),
        .lane_head_tag   (lane_head_tag),
        .lane_event      (lane_event),
        .seq_slot        (seq_slot),
        .seq_rel         (seq_rel),
        .seq_pos         (seq_pos),
        .seq_sync        (seq_sync),
        .seq_acc         (seq_acc),
        .seq_first       (seq_first),
        .seq_acc_addr    (seq_acc_addr),
        .seq_sol         (seq_sol),
        .seq_sol_addr    (seq_sol_addr),
        .lane7_pop       (res_pop[7]),
        .result_residue  (result_residue),
        .frame_end       (frame_end),
        .frame_end_error (frame_end_error),
        .solve_tag       (solve_tag),
        .solve_error     (solve_error),
        .drop_start      (drop_start),
        .drop_tag        (drop_tag),
        .table_busy      (table_busy),
        .table_free      (table_free),
        .frame_sync      (frame_sync)
    );

    // COEFFICIENT TABLE
    dps_coef_table u_coef (
        .clk              (core_clock),
        .reset_n          (top_reset_n),
        .coef_req         (coef_req),
        .coef_bin         (coef_bin),
        .coef_data        (coef_data),
        .coef_valid       (coef_valid),
        .access_valid     (access_valid),
        .access_read      (access_request[265]),
        .access_bin       (access_request[264:259]),
        .access_word      (access_request[258:256]),
        .access_line      (access_request[255:0]),
        .access_take      (access_take),
        .access_read_data (access_read_data),
        .table_free       (table_free),
        .table_busy       (table_busy)
    );

    // RESULT MERGE
    wire merge_tvalid;

    dps_merge u_merge (
        .clk             (core_clock),
        .reset_n         (top_reset_n),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_pop         (res_pop),
        .solve_tag       (solve_tag),
        .solve_error     (solve_error),
        .drop_start      (drop_start),
        .drop_tag        (drop_tag),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (merge_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .result_residue  (result_residue),
        .frame_end       (frame_end),
        .frame_end_error (frame_end_error)
    );

    // The merge is reset through the pipeline a few cycles after core_rst_n
    // falls, so tvalid is also gated by the synchronizer directly.
    assign m_axis_tvalid = merge_tvalid & core_reset_sync_n;

    // AHB-LITE REGISTERS
    // The register file resets on the hresetn port itself, which is released
    // in step with hclk, so a transfer in the first cycle after it is served.
    dps_ahb_regs u_ahb_regs (
        .hclk           (ahb_clock),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hready     (ahb_hready),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .irq            (irq),
        .core_ready     (core_ready_ahb),
        .config_send    (config_send),
        .config_data    (config_source_data),
        .clear_send     (clear_send),
        .clear_idle     (clear_idle),
        .report_valid   (report_valid),
        .report_data    (report_data),
        .report_take    (report_take),
        .coef_idle      (coef_idle),
        .coef_done      (coef_done),
        .coef_read_data (access_read_data),
        .coef_start     (coef_start),
        .coef_request   (coef_request)
    );

endmodule
