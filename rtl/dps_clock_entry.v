// Clock selection, reset synchronizers and the core reset pipeline.
module dps_clock_entry (
    input  wire       core_clk,
    input  wire       hclk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       core_rst_n,
    input  wire       hresetn,
    output wire       core_clock,
    output wire       ahb_clock,
    output wire       core_reset_sync_n,  // asynchronous assertion
    output reg        top_reset_n,
    output reg  [7:0] lane_reset_n,
    output wire       ahb_reset_n
);

    // CLOCKS
    dps_clock_mux u_core_clock_mux (
        .func_clk    (core_clk),
        .test_clk    (scan_clk),
        .select_test (test_mode),
        .clk_out     (core_clock)
    );

    dps_clock_mux u_ahb_clock_mux (
        .func_clk    (hclk),
        .test_clk    (scan_clk),
        .select_test (test_mode),
        .clk_out     (ahb_clock)
    );

    // RESET SYNCHRONIZERS
    dps_reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_sync_n)
    );

    dps_reset_sync #(.CLOCKED_ASSERT(1)) u_ahb_reset_sync (
        .clk       (ahb_clock),
        .rst_in_n  (hresetn),
        .rst_out_n (ahb_reset_n)
    );

    // CORE RESET PIPELINE
    // The lane resets form a chain from lane 7 at the east end to lane 0, so
    // each flop sits at its own partition and every hop is short. Identical
    // parallel flops would be merged by synthesis. Lane 0 follows the top by
    // eight cycles, well inside the minimum reset length.
    reg core_reset_stage_n;

    always @(posedge core_clock) begin
        core_reset_stage_n <= core_reset_sync_n;
        top_reset_n <= core_reset_stage_n;
        lane_reset_n <= {top_reset_n, lane_reset_n[7:1]};
    end

endmodule
