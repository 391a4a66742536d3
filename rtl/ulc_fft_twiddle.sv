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

    localparam int WIDTH = 26;

    // radix-4 digit of three coefficient bits as {negate, twice, once}
    function automatic logic [2:0] recode(input logic [2:0] bits);
        recode[2] = bits[2] && !(bits[1] && bits[0]);
        recode[1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
        recode[0] = bits[1] ^ bits[0];
    endfunction

    function automatic logic [7:0][2:0] recode_all(input logic [15:0] coefficient);
        logic [16:0] padded;
        padded = {coefficient, 1'b0};
        for (int k = 0; k < 8; k++) begin
            recode_all[k] = recode(padded[2*k +: 3]);
        end
    endfunction

    // one row of a product, inverted for a negative digit; the missing +1 is added apart
    function automatic logic [WIDTH-1:0] row(input logic signed [16:0] value, input logic [2:0] digit);
        logic [WIDTH-1:0] magnitude;
        if (digit[0]) begin
            magnitude = WIDTH'(value);
        end else if (digit[1]) begin
            magnitude = WIDTH'(value) << 1;
        end else begin
            magnitude = '0;
        end
        row = digit[2] ? ~magnitude : magnitude;
    endfunction

    // four digits of a coefficient times the value, with an addend of the same weight
    function automatic logic signed [WIDTH-1:0] half_product(input logic signed [16:0] value, input logic [3:0][2:0] digits,
                                                             input logic [WIDTH-1:0] addend);
        logic [WIDTH-1:0] increments;
        increments = WIDTH'({digits[3][2], 1'b0, digits[2][2], 1'b0, digits[1][2], 1'b0, digits[0][2]});
        half_product = row(value, digits[0]) + (row(value, digits[1]) << 2) + (row(value, digits[2]) << 4)
                     + (row(value, digits[3]) << 6) + increments + addend;
    endfunction

    // pre-adders, and the coefficients recoded here, where the ROM leaves time
    logic signed [15:0] a;
    logic signed [16:0] a_plus_b;
    logic signed [16:0] a_minus_b;
    logic [7:0][2:0]    c_digits;
    logic [7:0][2:0]    d_digits;
    logic [7:0][2:0]    c_plus_d_digits;

    always_ff @(posedge clk) begin
        a <= in_i;
        a_plus_b <= 17'(in_i) + 17'(in_q);
        a_minus_b <= 17'(in_i) - 17'(in_q);
        c_digits <= recode_all(c);
        d_digits <= recode_all(d);
        c_plus_d_digits <= recode_all(c_plus_d);
    end

    // half products; the rounding constant of e and f rides on the common product
    logic signed [WIDTH-1:0] common_high;
    logic signed [WIDTH-1:0] common_low;
    logic signed [WIDTH-1:0] real_high;
    logic signed [WIDTH-1:0] real_low;
    logic signed [WIDTH-1:0] imaginary_high;
    logic signed [WIDTH-1:0] imaginary_low;

    always_ff @(posedge clk) begin
        common_high <= half_product(17'(a), c_plus_d_digits[7:4], '0);
        common_low <= half_product(17'(a), c_plus_d_digits[3:0], WIDTH'(8192));
        real_high <= half_product(a_plus_b, d_digits[7:4], '0);
        real_low <= half_product(a_plus_b, d_digits[3:0], '0);
        imaginary_high <= half_product(a_minus_b, c_digits[7:4], '0);
        imaginary_low <= half_product(a_minus_b, c_digits[3:0], '0);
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

    assign e = 34'(common_product) - 34'(real_product);
    assign f = 34'(common_product) - 34'(imaginary_product);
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
