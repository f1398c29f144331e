// Lane partition: receiver, elastic buffer, deskew FIFO, accumulate engine and solver.
module dps_lane #(
    parameter NUM_MULTIPLIERS = 3
) (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire  [31:0] lane_data,
    input  wire         lane_ctrl,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire   [3:0] scan_in,
    output reg    [3:0] scan_out,
    input  wire         seq_slot,
    input  wire         seq_rel,
    input  wire  [17:0] seq_pos,
    input  wire         seq_sync,
    input  wire         seq_acc,
    input  wire         seq_first,
    input  wire   [7:0] seq_acc_addr,
    input  wire         seq_sol,
    input  wire   [7:0] seq_sol_addr,
    output wire         seq_have,
    output wire   [3:0] seq_head_tag,
    output wire   [2:0] seq_event,
    output wire   [7:0] bank_addr,
    output wire         bank_ce,
    output wire         bank_we,
    output wire [127:0] bank_wdata,
    input  wire [127:0] bank_rdata,
    output wire   [5:0] coef_bin,
    output wire         coef_req,
    input  wire [239:0] coef_data,
    input  wire         coef_valid,
    output wire  [47:0] res_data,
    output wire         res_valid,
    input  wire         res_pop
);

    // RX CLOCK AND RESET
    // In scan modes test_mode takes the core_clk pin for the rx domain.
    wire rx_domain_clk;
    wire rx_domain_rst_n;

    dps_clock_mux u_rx_clock_mux (
        .func_clk    (rx_clk),
        .test_clk    (core_clk),
        .select_test (test_mode),
        .clk_out     (rx_domain_clk)
    );

    dps_reset_sync #(.CLOCKED_ASSERT(1)) u_rx_reset_sync (
        .clk       (rx_domain_clk),
        .rst_in_n  (rx_rst_n),
        .rst_out_n (rx_domain_rst_n)
    );

    // RX PIN REGISTERS
    reg [31:0] lane_data_reg;
    reg        lane_ctrl_reg;

    always @(posedge rx_domain_clk) begin
        lane_data_reg <= lane_data;
        lane_ctrl_reg <= lane_ctrl;
    end

    // RECEIVER
    wire        rx_entry_valid;
    wire [33:0] rx_entry;
    wire        buffer_ready;
    wire        buffer_full;

    dps_lane_rx u_rx (
        .clk         (rx_domain_clk),
        .rst_n       (rx_domain_rst_n),
        .lane_data   (lane_data_reg),
        .lane_ctrl   (lane_ctrl_reg),
        .accept      (buffer_ready),
        .buffer_full (buffer_full),
        .entry_valid (rx_entry_valid),
        .entry       (rx_entry)
    );

    // CORE PIN REGISTERS
    reg         core_rst_n_reg;
    reg         seq_slot_reg;
    reg         seq_rel_reg;
    reg  [17:0] seq_pos_reg;
    reg         seq_sync_reg;
    reg         seq_acc_reg;
    reg         seq_first_reg;
    reg   [7:0] seq_acc_addr_reg;
    reg         seq_sol_reg;
    reg   [7:0] seq_sol_addr_reg;
    reg [127:0] bank_rdata_reg;
    reg [239:0] coef_data_reg;
    reg         coef_valid_reg;
    reg         res_pop_reg;
    reg   [3:0] scan_in_reg;       // unused until the chains are stitched

    wire core_reset_n = core_rst_n_reg;

    always @(posedge core_clk) begin
        core_rst_n_reg <= core_rst_n;
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            seq_slot_reg <= 1'b0;
            seq_rel_reg <= 1'b0;
            seq_sync_reg <= 1'b0;
            seq_acc_reg <= 1'b0;
            seq_sol_reg <= 1'b0;
            coef_valid_reg <= 1'b0;
            res_pop_reg <= 1'b0;
        end else begin
            seq_slot_reg <= seq_slot;
            seq_rel_reg <= seq_rel;
            seq_sync_reg <= seq_sync;
            seq_acc_reg <= seq_acc;
            seq_sol_reg <= seq_sol;
            coef_valid_reg <= coef_valid;
            res_pop_reg <= res_pop;
        end
    end

    always @(posedge core_clk) begin
        seq_pos_reg <= seq_pos;
        seq_first_reg <= seq_first;
        seq_acc_addr_reg <= seq_acc_addr;
        seq_sol_addr_reg <= seq_sol_addr;
        bank_rdata_reg <= bank_rdata;
        coef_data_reg <= coef_data;
        scan_in_reg <= scan_in;
    end

    // SCAN OUTPUTS
    always @(posedge core_clk) begin
        scan_out <= 4'd0;
    end

    // ELASTIC BUFFER
    wire        core_entry_valid;
    wire [33:0] core_entry;
    wire        buffer_flush;

    dps_elastic_buffer u_elastic (
        .write_clk   (rx_domain_clk),
        .write_rst_n (rx_domain_rst_n),
        .write_valid (rx_entry_valid),
        .write_entry (rx_entry),
        .write_ready (buffer_ready),
        .write_full  (buffer_full),
        .read_clk    (core_clk),
        .read_rst_n  (core_reset_n),
        .read_valid  (core_entry_valid),
        .read_entry  (core_entry),
        .read_flush  (buffer_flush)
    );

    // DESKEW
    wire        word_pop;
    wire [31:0] lane_word;

    dps_deskew_fifo u_deskew (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .entry_valid  (core_entry_valid),
        .entry        (core_entry),
        .flush        (buffer_flush),
        .slot_start   (seq_slot_reg),
        .seq_rel      (seq_rel_reg),
        .seq_pos      (seq_pos_reg),
        .seq_sync     (seq_sync_reg),
        .pop          (word_pop),
        .word         (lane_word),
        .seq_have     (seq_have),
        .seq_head_tag (seq_head_tag),
        .seq_event    (seq_event)
    );

    // ACCUMULATE
    wire         pix_valid;
    wire [127:0] pix_counts;

    dps_accum u_accum (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .slot_start   (seq_slot_reg),
        .seq_acc      (seq_acc_reg),
        .seq_first    (seq_first_reg),
        .seq_acc_addr (seq_acc_addr_reg),
        .seq_sol      (seq_sol_reg),
        .seq_sol_addr (seq_sol_addr_reg),
        .pop          (word_pop),
        .word         (lane_word),
        .bank_addr    (bank_addr),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_wdata   (bank_wdata),
        .read_data    (bank_rdata_reg),
        .pix_valid    (pix_valid),
        .pix_counts   (pix_counts)
    );

    // SOLVER
    wire        result_valid;
    wire [47:0] result_data;

    dps_solver #(
        .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
    ) u_solver (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .pix_valid  (pix_valid),
        .pix_counts (pix_counts),
        .coef_bin   (coef_bin),
        .coef_req   (coef_req),
        .coef_data  (coef_data_reg),
        .coef_valid (coef_valid_reg),
        .res_valid  (result_valid),
        .res_data   (result_data)
    );

    // RESULTS
    dps_result_fifo u_results (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .push      (result_valid),
        .push_data (result_data),
        .pop       (res_pop_reg),
        .res_valid (res_valid),
        .res_data  (res_data)
    );

endmodule
