// ============================================================================
// reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    input  logic rst_n_test,
    output logic rst_n_out
);

    // The chain itself is cleared from the raw reset in test_mode, so that no
    // scanned register can reach an asynchronous clear during shift.
    logic       chain_clear_n;
    logic [1:0] chain;

    assign chain_clear_n = test_mode ? rst_n_test : rst_n_async;

    always_ff @(posedge clk or negedge chain_clear_n) begin
        if (!chain_clear_n) begin
            chain <= 2'b00;
        end else begin
            chain <= {chain[0], 1'b1};
        end
    end

    assign rst_n_out = test_mode ? rst_n_test : chain[1];

endmodule
