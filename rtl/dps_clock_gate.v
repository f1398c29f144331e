// Clock gate with a test enable, mapped to ICGx1 in synthesis.
module dps_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latch;

    always @(*) begin
        if (!clk)
            enable_latch = enable | test_enable;
    end

    assign gated_clk = clk & enable_latch;

endmodule
