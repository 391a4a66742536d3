module ulc_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic released;

    ulc_sync #(
        .STAGES (2)
    ) u_release (
        .clk     (clk),
        .reset_n (reset_n_in),
        .d       (1'b1),
        .q       (released)
    );

    // the pin drives the resets directly in test mode, so the tester controls them
    assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
