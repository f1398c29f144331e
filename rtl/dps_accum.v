// Accumulate engine: owns the bank port and runs the four access phases of each slot.
module dps_accum (
    input  wire         clk,
    input  wire         rst_n,          // synchronous, active low

    // SEQUENCER, FROM THE PIN REGISTERS
    input  wire         slot_start,     // lane phase 0
    input  wire         seq_acc,
    input  wire         seq_first,
    input  wire   [7:0] seq_acc_addr,
    input  wire         seq_sol,
    input  wire   [7:0] seq_sol_addr,

    // DESKEW FIFO
    output wire         pop,
    input  wire  [31:0] word,           // valid in phase 3

    // BANK PIN FLOPS
    output reg    [7:0] bank_addr,
    output reg          bank_ce,
    output reg          bank_we,
    output reg  [127:0] bank_wdata,
    input  wire [127:0] read_data,      // bank_rdata pin register

    // SOLVER
    output reg          pix_valid,
    output wire [127:0] pix_counts
);

    // SLOT PHASES AND COMMAND
    reg [6:1] phase;
    reg       accumulate_command;
    reg       first_subframe;
    reg [7:0] accumulate_addr;
    reg       solve_command;
    reg [7:0] solve_addr;

    always @(posedge clk) begin
        if (!rst_n)
            phase <= 6'd0;
        else
            phase <= {phase[5:1], slot_start};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulate_command <= 1'b0;
            solve_command <= 1'b0;
        end else if (slot_start) begin
            accumulate_command <= seq_acc;
            solve_command <= seq_sol;
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            first_subframe <= seq_first;
            accumulate_addr <= seq_acc_addr;
            solve_addr <= seq_sol_addr;
        end
    end

    assign pop = phase[1] && accumulate_command;

    // SUM
    reg [127:0] sum;

    integer gate;
    always @(*) begin
        for (gate = 0; gate < 8; gate = gate + 1) begin
            if (first_subframe)
                sum[16*gate +: 16] = {12'd0, word[4*gate +: 4]};
            else
                sum[16*gate +: 16] = read_data[16*gate +: 16] + {12'd0, word[4*gate +: 4]};
        end
    end

    // BANK PINS
    // The pins show the accumulate read in phase 1, the solver read in phase 3,
    // the accumulate write in phase 5 and the clear in phase 7.
    wire accumulate_read  = slot_start && seq_acc;
    wire solve_read       = phase[2] && solve_command;
    wire accumulate_write = phase[4] && accumulate_command;
    wire solve_clear      = phase[6] && solve_command;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ce <= 1'b0;
            bank_we <= 1'b0;
        end else begin
            bank_ce <= accumulate_read || solve_read || accumulate_write || solve_clear;
            bank_we <= accumulate_write || solve_clear;
        end
    end

    always @(posedge clk) begin
        if (accumulate_read)
            bank_addr <= seq_acc_addr;
        else if (solve_read || solve_clear)
            bank_addr <= solve_addr;
        else if (accumulate_write)
            bank_addr <= accumulate_addr;
    end

    always @(posedge clk) begin
        if (phase[3] && accumulate_command)
            bank_wdata <= sum;
        else if (solve_clear)
            bank_wdata <= 128'd0;
    end

    // SOLVER HAND-OFF
    always @(posedge clk) begin
        if (!rst_n)
            pix_valid <= 1'b0;
        else
            pix_valid <= phase[4] && solve_command;
    end

    assign pix_counts = read_data;

endmodule
