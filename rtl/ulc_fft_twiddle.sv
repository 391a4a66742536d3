module ulc_fft_twiddle (
    input  logic               clk,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    input  logic signed [15:0] c,
    input  logic signed [15:0] d,
    input  logic signed [15:0] c_plus_d,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    // pre-adders
    logic signed [15:0] a;
    logic signed [16:0] a_plus_b;
    logic signed [16:0] a_minus_b;
    logic signed [15:0] c_held;
    logic signed [15:0] d_held;
    logic signed [15:0] c_plus_d_held;

    always_ff @(posedge clk) begin
        a <= in_i;
        a_plus_b <= 17'(in_i) + 17'(in_q);
        a_minus_b <= 17'(in_i) - 17'(in_q);
        c_held <= c;
        d_held <= d;
        c_plus_d_held <= c_plus_d;
    end

    // partial products of each coefficient half
    logic signed [23:0] common_high;
    logic signed [24:0] common_low;
    logic signed [24:0] real_high;
    logic signed [25:0] real_low;
    logic signed [24:0] imaginary_high;
    logic signed [25:0] imaginary_low;

    always_ff @(posedge clk) begin
        common_high <= a * signed'(c_plus_d_held[15:8]);
        common_low <= a * signed'({1'b0, c_plus_d_held[7:0]});
        real_high <= a_plus_b * signed'(d_held[15:8]);
        real_low <= a_plus_b * signed'({1'b0, d_held[7:0]});
        imaginary_high <= a_minus_b * signed'(c_held[15:8]);
        imaginary_low <= a_minus_b * signed'({1'b0, c_held[7:0]});
    end

    // three products
    logic signed [31:0] common_product;
    logic signed [32:0] real_product;
    logic signed [32:0] imaginary_product;

    always_ff @(posedge clk) begin
        common_product <= (32'(common_high) <<< 8) + 32'(common_low);
        real_product <= (33'(real_high) <<< 8) + 33'(real_low);
        imaginary_product <= (33'(imaginary_high) <<< 8) + 33'(imaginary_low);
    end

    // e and f, rounded and saturated
    logic signed [33:0] e;
    logic signed [33:0] f;
    logic signed [19:0] e_rounded;
    logic signed [19:0] f_rounded;

    assign e = 34'(common_product) - 34'(real_product) + 34'sd8192;
    assign f = 34'(common_product) - 34'(imaginary_product) + 34'sd8192;
    assign e_rounded = 20'(e >>> 14);
    assign f_rounded = 20'(f >>> 14);

    function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            saturate = {1'b0, {15{1'b1}}};
        end else if (value < -20'sd32768) begin
            saturate = {1'b1, 15'b0};
        end else begin
            saturate = value[15:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        out_i <= saturate(e_rounded);
        out_q <= saturate(f_rounded);
    end

endmodule
