// Reset synchronizer: asserts at once, releases after two edges of clk, bypassed in test mode.
module rxeq_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic released;

    rxeq_sync2 u_sync (
        .clk   (clk),
        .rst_n (rst_n_async),
        .d     (1'b1),
        .q     (released)
    );

    assign rst_n_sync = test_mode ? rst_n_async : released;

endmodule
