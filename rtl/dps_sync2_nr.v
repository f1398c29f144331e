// Two-flop synchronizer for one bit, without reset.
module dps_sync2_nr (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
