module ulc_apb_register #(
    parameter int               WIDTH   = 32,
    parameter logic [WIDTH-1:0] DEFAULT = '0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;

    // the gate also opens in reset, so that a reset held low from power-up, which has no
    // falling edge, still loads the default at the clock edges
    ulc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            value <= DEFAULT;
        end else begin
            value <= write_data;
        end
    end

endmodule
