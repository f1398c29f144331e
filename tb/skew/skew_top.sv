module skew_top (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          hclk,
    input  wire          hresetn,
    input  wire          rx_clk0,
    input  wire          rx_rst_n0,
    input  wire [31:0]   lane0_data,
    input  wire          lane0_ctrl,
    input  wire          rx_clk1,
    input  wire          rx_rst_n1,
    input  wire [31:0]   lane1_data,
    input  wire          lane1_ctrl,
    input  wire          rx_clk2,
    input  wire          rx_rst_n2,
    input  wire [31:0]   lane2_data,
    input  wire          lane2_ctrl,
    input  wire          rx_clk3,
    input  wire          rx_rst_n3,
    input  wire [31:0]   lane3_data,
    input  wire          lane3_ctrl,
    input  wire          rx_clk4,
    input  wire          rx_rst_n4,
    input  wire [31:0]   lane4_data,
    input  wire          lane4_ctrl,
    input  wire          rx_clk5,
    input  wire          rx_rst_n5,
    input  wire [31:0]   lane5_data,
    input  wire          lane5_ctrl,
    input  wire          rx_clk6,
    input  wire          rx_rst_n6,
    input  wire [31:0]   lane6_data,
    input  wire          lane6_ctrl,
    input  wire          rx_clk7,
    input  wire          rx_rst_n7,
    input  wire [31:0]   lane7_data,
    input  wire          lane7_ctrl,
    output wire [63:0]   m_axis_tdata,
    output wire          m_axis_tvalid,
    input  wire          m_axis_tready,
    output wire          m_axis_tlast,
    output wire          m_axis_tuser,
    output wire          frame_sync,
    input  wire          ahb_hsel,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    output wire [31:0]   ahb_hrdata,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire          irq,

    // word trace, one bit or field per lane
    output wire [7:0]    trace_write,      // accumulate write on the bank pins
    output wire [7:0]    trace_read,       // solver read on the bank pins
    output wire [7:0]    trace_first,      // the accumulate is in subframe 0
    output wire [63:0]   trace_pixel,      // accumulate pixel
    output wire [7:0]    bank_ce,
    output wire [7:0]    bank_we,
    output wire [63:0]   bank_addr,
    output wire [1023:0] bank_wdata
);

    // DESIGN
    horcajo_dps dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (),
        .rx_clk0       (rx_clk0),
        .rx_rst_n0     (rx_rst_n0),
        .lane0_data    (lane0_data),
        .lane0_ctrl    (lane0_ctrl),
        .rx_clk1       (rx_clk1),
        .rx_rst_n1     (rx_rst_n1),
        .lane1_data    (lane1_data),
        .lane1_ctrl    (lane1_ctrl),
        .rx_clk2       (rx_clk2),
        .rx_rst_n2     (rx_rst_n2),
        .lane2_data    (lane2_data),
        .lane2_ctrl    (lane2_ctrl),
        .rx_clk3       (rx_clk3),
        .rx_rst_n3     (rx_rst_n3),
        .lane3_data    (lane3_data),
        .lane3_ctrl    (lane3_ctrl),
        .rx_clk4       (rx_clk4),
        .rx_rst_n4     (rx_rst_n4),
        .lane4_data    (lane4_data),
        .lane4_ctrl    (lane4_ctrl),
        .rx_clk5       (rx_clk5),
        .rx_rst_n5     (rx_rst_n5),
        .lane5_data    (lane5_data),
        .lane5_ctrl    (lane5_ctrl),
        .rx_clk6       (rx_clk6),
        .rx_rst_n6     (rx_rst_n6),
        .lane6_data    (lane6_data),
        .lane6_ctrl    (lane6_ctrl),
        .rx_clk7       (rx_clk7),
        .rx_rst_n7     (rx_rst_n7),
        .lane7_data    (lane7_data),
        .lane7_ctrl    (lane7_ctrl),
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
        .ahb_hprot     (4'd3),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq)
    );

    // ACCUMULATE ENGINE TAPS
    // The accumulate write reaches the bank pins in phase 5 and the solver
    // read in phase 3, each one cycle after the engine decides it.
    assign trace_write[0] = dut.u_lane0.u_accum.phase[5] & dut.u_lane0.u_accum.accumulate_command;
    assign trace_read[0] = dut.u_lane0.u_accum.phase[3] & dut.u_lane0.u_accum.solve_command;
    assign trace_first[0] = dut.u_lane0.u_accum.first_subframe;
    assign trace_pixel[7:0] = dut.u_lane0.u_accum.accumulate_addr;
    assign trace_write[1] = dut.u_lane1.u_accum.phase[5] & dut.u_lane1.u_accum.accumulate_command;
    assign trace_read[1] = dut.u_lane1.u_accum.phase[3] & dut.u_lane1.u_accum.solve_command;
    assign trace_first[1] = dut.u_lane1.u_accum.first_subframe;
    assign trace_pixel[15:8] = dut.u_lane1.u_accum.accumulate_addr;
    assign trace_write[2] = dut.u_lane2.u_accum.phase[5] & dut.u_lane2.u_accum.accumulate_command;
    assign trace_read[2] = dut.u_lane2.u_accum.phase[3] & dut.u_lane2.u_accum.solve_command;
    assign trace_first[2] = dut.u_lane2.u_accum.first_subframe;
    assign trace_pixel[23:16] = dut.u_lane2.u_accum.accumulate_addr;
    assign trace_write[3] = dut.u_lane3.u_accum.phase[5] & dut.u_lane3.u_accum.accumulate_command;
    assign trace_read[3] = dut.u_lane3.u_accum.phase[3] & dut.u_lane3.u_accum.solve_command;
    assign trace_first[3] = dut.u_lane3.u_accum.first_subframe;
    assign trace_pixel[31:24] = dut.u_lane3.u_accum.accumulate_addr;
    assign trace_write[4] = dut.u_lane4.u_accum.phase[5] & dut.u_lane4.u_accum.accumulate_command;
    assign trace_read[4] = dut.u_lane4.u_accum.phase[3] & dut.u_lane4.u_accum.solve_command;
    assign trace_first[4] = dut.u_lane4.u_accum.first_subframe;
    assign trace_pixel[39:32] = dut.u_lane4.u_accum.accumulate_addr;
    assign trace_write[5] = dut.u_lane5.u_accum.phase[5] & dut.u_lane5.u_accum.accumulate_command;
    assign trace_read[5] = dut.u_lane5.u_accum.phase[3] & dut.u_lane5.u_accum.solve_command;
    assign trace_first[5] = dut.u_lane5.u_accum.first_subframe;
    assign trace_pixel[47:40] = dut.u_lane5.u_accum.accumulate_addr;
    assign trace_write[6] = dut.u_lane6.u_accum.phase[5] & dut.u_lane6.u_accum.accumulate_command;
    assign trace_read[6] = dut.u_lane6.u_accum.phase[3] & dut.u_lane6.u_accum.solve_command;
    assign trace_first[6] = dut.u_lane6.u_accum.first_subframe;
    assign trace_pixel[55:48] = dut.u_lane6.u_accum.accumulate_addr;
    assign trace_write[7] = dut.u_lane7.u_accum.phase[5] & dut.u_lane7.u_accum.accumulate_command;
    assign trace_read[7] = dut.u_lane7.u_accum.phase[3] & dut.u_lane7.u_accum.solve_command;
    assign trace_first[7] = dut.u_lane7.u_accum.first_subframe;
    assign trace_pixel[63:56] = dut.u_lane7.u_accum.accumulate_addr;

    // BANK MACRO PINS
    assign bank_ce[0] = dut.u_bank0.chip_enable;
    assign bank_we[0] = dut.u_bank0.write_enable;
    assign bank_addr[7:0] = dut.u_bank0.addr;
    assign bank_wdata[127:0] = dut.u_bank0.write_data;
    assign bank_ce[1] = dut.u_bank1.chip_enable;
    assign bank_we[1] = dut.u_bank1.write_enable;
    assign bank_addr[15:8] = dut.u_bank1.addr;
    assign bank_wdata[255:128] = dut.u_bank1.write_data;
    assign bank_ce[2] = dut.u_bank2.chip_enable;
    assign bank_we[2] = dut.u_bank2.write_enable;
    assign bank_addr[23:16] = dut.u_bank2.addr;
    assign bank_wdata[383:256] = dut.u_bank2.write_data;
    assign bank_ce[3] = dut.u_bank3.chip_enable;
    assign bank_we[3] = dut.u_bank3.write_enable;
    assign bank_addr[31:24] = dut.u_bank3.addr;
    assign bank_wdata[511:384] = dut.u_bank3.write_data;
    assign bank_ce[4] = dut.u_bank4.chip_enable;
    assign bank_we[4] = dut.u_bank4.write_enable;
    assign bank_addr[39:32] = dut.u_bank4.addr;
    assign bank_wdata[639:512] = dut.u_bank4.write_data;
    assign bank_ce[5] = dut.u_bank5.chip_enable;
    assign bank_we[5] = dut.u_bank5.write_enable;
    assign bank_addr[47:40] = dut.u_bank5.addr;
    assign bank_wdata[767:640] = dut.u_bank5.write_data;
    assign bank_ce[6] = dut.u_bank6.chip_enable;
    assign bank_we[6] = dut.u_bank6.write_enable;
    assign bank_addr[55:48] = dut.u_bank6.addr;
    assign bank_wdata[895:768] = dut.u_bank6.write_data;
    assign bank_ce[7] = dut.u_bank7.chip_enable;
    assign bank_we[7] = dut.u_bank7.write_enable;
    assign bank_addr[63:56] = dut.u_bank7.addr;
    assign bank_wdata[1023:896] = dut.u_bank7.write_data;

endmodule
