// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1_q;
    logic stage2_q;

    // Assert at once, release in two
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In test mode the reset pin drives the domain directly, so a value
    // shifted through these two flops never resets the logic behind them.
    assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
