// Reset synchronizer: release after two clock edges, assertion at once or on the next edge.
module dps_reset_sync #(
    parameter CLOCKED_ASSERT = 0   // output asserts on a clock edge, for loads with a synchronous reset
) (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    // An output that falls between edges reaches the loads of a synchronous
    // reset in different cycles, so there the last stage has no clear and
    // takes the assertion from stage1 on the next edge.
    generate
        if (CLOCKED_ASSERT) begin : g_clocked
            always @(posedge clk) begin
                stage2 <= stage1;
            end
        end else begin : g_async
            always @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n)
                    stage2 <= 1'b0;
                else
                    stage2 <= stage1;
            end
        end
    endgenerate

    assign rst_out_n = stage2;

endmodule
