module ulc_apb_counter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        event_pulse,
    input  logic        clear,
    output logic [15:0] count
);

    logic gated_clk;

    // open in reset as well, for a reset held low from power-up
    ulc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clear || (event_pulse && count != 16'hFFFF) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // the clear wins over an event in the same cycle
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= '0;
        end else if (clear) begin
            count <= '0;
        end else begin
            count <= count + 16'd1;
        end
    end

endmodule
