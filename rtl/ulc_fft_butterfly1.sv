module ulc_fft_butterfly1 #(
    parameter int DELAY = 32
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [(DELAY > 1 ? $clog2(DELAY) : 1)-1:0] address,
    input  logic               butterfly,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
        if (value[16] != value[15]) begin
            saturate = {value[16], {15{~value[16]}}};
        end else begin
            saturate = value[15:0];
        end
    endfunction

    logic signed [15:0] feedback_i;
    logic signed [15:0] feedback_q;
    logic signed [15:0] head_i;
    logic signed [15:0] head_q;
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;
    logic signed [15:0] difference_i;
    logic signed [15:0] difference_q;

    // saturating add and subtract
    assign sum_i = saturate(17'(head_i) + 17'(in_i));
    assign sum_q = saturate(17'(head_q) + 17'(in_q));
    assign difference_i = saturate(17'(head_i) - 17'(in_i));
    assign difference_q = saturate(17'(head_q) - 17'(in_q));

    // feedback delay line
    assign feedback_i = butterfly ? difference_i : in_i;
    assign feedback_q = butterfly ? difference_q : in_q;

    ulc_fft_delay_file #(
        .DELAY(DELAY)
    ) u_delay (
        .clk     (clk),
        .scan_en (scan_en),
        .address (address),
        .write_i (feedback_i),
        .write_q (feedback_q),
        .read_i  (head_i),
        .read_q  (head_q)
    );

    always_ff @(posedge clk) begin
        out_i <= butterfly ? sum_i : head_i;
        out_q <= butterfly ? sum_q : head_q;
    end

endmodule
