module ulc_fft64 (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        filter_valid,
    input  logic        filter_first,
    input  logic [1:0]  filter_remote,
    input  logic [1:0]  filter_tag,
    input  logic [15:0] filter_i,
    input  logic [15:0] filter_q,
    output logic        fft_valid,
    output logic        fft_first,
    output logic [5:0]  fft_position,
    output logic [1:0]  fft_remote,
    output logic [1:0]  fft_tag,
    output logic [15:0] fft_i,
    output logic [15:0] fft_q
);

    // input offset of each stage, in cycles
    localparam int TWIDDLE_LATENCY = 4;
    localparam int OFFSET_SECOND = 32 + 1;
    localparam int OFFSET_FIRST_TWIDDLE = OFFSET_SECOND + 16 + 1;
    localparam int OFFSET_THIRD = OFFSET_FIRST_TWIDDLE + TWIDDLE_LATENCY;
    localparam int OFFSET_FOURTH = OFFSET_THIRD + 8 + 1;
    localparam int OFFSET_SECOND_TWIDDLE = OFFSET_FOURTH + 4 + 1;
    localparam int OFFSET_FIFTH = OFFSET_SECOND_TWIDDLE + TWIDDLE_LATENCY;
    localparam int OFFSET_SIXTH = OFFSET_FIFTH + 2 + 1;
    localparam int OFFSET_OUTPUT = OFFSET_SIXTH + 1 + 1;

    // block position counter
    logic       block_start;
    logic [5:0] count;
    logic [5:0] index;

    assign block_start = filter_valid & filter_first;
    assign index = block_start ? 6'd0 : count;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 6'd0;
        end else begin
            count <= index + 6'd1;
        end
    end

    // delay line address
    logic [4:0] delay_address;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            delay_address <= 5'd0;
        end else begin
            delay_address <= delay_address + 5'd1;
        end
    end

    // stage controls, one cycle ahead
    logic [5:0] output_index;

    assign output_index = index - 6'(OFFSET_OUTPUT);

    logic [1:0] second_control;
    logic [5:0] first_twiddle_position;
    logic       third_control;
    logic [1:0] fourth_control;
    logic [3:0] second_twiddle_position;
    logic       fifth_control;
    logic [1:0] sixth_control;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            second_control <= 2'd0;
            first_twiddle_position <= 6'd0;
            third_control <= 1'b0;
            fourth_control <= 2'd0;
            second_twiddle_position <= 4'd0;
            fifth_control <= 1'b0;
            sixth_control <= 2'd0;
        end else begin
            second_control <= 2'((index - 6'(OFFSET_SECOND - 1)) >> 4);
            first_twiddle_position <= index - 6'(OFFSET_FIRST_TWIDDLE - 1);
            third_control <= 1'((index - 6'(OFFSET_THIRD - 1)) >> 3);
            fourth_control <= 2'((index - 6'(OFFSET_FOURTH - 1)) >> 2);
            second_twiddle_position <= 4'(index - 6'(OFFSET_SECOND_TWIDDLE - 1));
            fifth_control <= 1'((index - 6'(OFFSET_FIFTH - 1)) >> 1);
            sixth_control <= 2'(index - 6'(OFFSET_SIXTH - 1));
        end
    end

    // stage one and two
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;
    logic signed [15:0] second_i;
    logic signed [15:0] second_q;

    ulc_fft_butterfly1 #(
        .DELAY(32)
    ) u_first (
        .clk       (clk),
        .scan_en   (scan_en),
        .address   (delay_address[4:0]),
        .butterfly (index[5]),
        .in_i      (filter_i),
        .in_q      (filter_q),
        .out_i     (first_i),
        .out_q     (first_q)
    );

    ulc_fft_butterfly2 #(
        .DELAY(16)
    ) u_second (
        .clk       (clk),
        .scan_en   (scan_en),
        .address   (delay_address[3:0]),
        .butterfly (second_control[0]),
        .rotate    (second_control[1]),
        .in_i      (first_i),
        .in_q      (first_q),
        .out_i     (second_i),
        .out_q     (second_q)
    );

    // first twiddle
    logic signed [15:0] first_c;
    logic signed [15:0] first_d;
    logic signed [15:0] first_c_plus_d;
    logic signed [15:0] first_twiddle_i;
    logic signed [15:0] first_twiddle_q;

    ulc_twiddle_rom #(
        .STAGE(1)
    ) u_first_rom (
        .position (first_twiddle_position),
        .c        (first_c),
        .d        (first_d),
        .c_plus_d (first_c_plus_d)
    );

    ulc_fft_twiddle u_first_twiddle (
        .clk      (clk),
        .in_i     (second_i),
        .in_q     (second_q),
        .c        (first_c),
        .d        (first_d),
        .c_plus_d (first_c_plus_d),
        .out_i    (first_twiddle_i),
        .out_q    (first_twiddle_q)
    );

    // stage three and four
    logic signed [15:0] third_i;
    logic signed [15:0] third_q;
    logic signed [15:0] fourth_i;
    logic signed [15:0] fourth_q;

    ulc_fft_butterfly1 #(
        .DELAY(8)
    ) u_third (
        .clk       (clk),
        .scan_en   (scan_en),
        .address   (delay_address[2:0]),
        .butterfly (third_control),
        .in_i      (first_twiddle_i),
        .in_q      (first_twiddle_q),
        .out_i     (third_i),
        .out_q     (third_q)
    );

    ulc_fft_butterfly2 #(
        .DELAY(4)
    ) u_fourth (
        .clk       (clk),
        .scan_en   (scan_en),
        .address   (delay_address[1:0]),
        .butterfly (fourth_control[0]),
        .rotate    (fourth_control[1]),
        .in_i      (third_i),
        .in_q      (third_q),
        .out_i     (fourth_i),
        .out_q     (fourth_q)
    );

    // second twiddle
    logic signed [15:0] second_c;
    logic signed [15:0] second_d;
    logic signed [15:0] second_c_plus_d;
    logic signed [15:0] second_twiddle_i;
    logic signed [15:0] second_twiddle_q;

    ulc_twiddle_rom #(
        .STAGE(2)
    ) u_second_rom (
        .position ({2'b00, second_twiddle_position}),
        .c        (second_c),
        .d        (second_d),
        .c_plus_d (second_c_plus_d)
    );

    ulc_fft_twiddle u_second_twiddle (
        .clk      (clk),
        .in_i     (fourth_i),
        .in_q     (fourth_q),
        .c        (second_c),
        .d        (second_d),
        .c_plus_d (second_c_plus_d),
        .out_i    (second_twiddle_i),
        .out_q    (second_twiddle_q)
    );

    // stage five and six
    logic signed [15:0] fifth_i;
    logic signed [15:0] fifth_q;
    logic signed [15:0] sixth_i;
    logic signed [15:0] sixth_q;

    ulc_fft_butterfly1 #(
        .DELAY(2)
    ) u_fifth (
        .clk       (clk),
        .scan_en   (scan_en),
        .address   (delay_address[0]),
        .butterfly (fifth_control),
        .in_i      (second_twiddle_i),
        .in_q      (second_twiddle_q),
        .out_i     (fifth_i),
        .out_q     (fifth_q)
    );

    ulc_fft_butterfly2 #(
        .DELAY(1)
    ) u_sixth (
        .clk       (clk),
        .scan_en   (scan_en),
        .address   (1'b0),
        .butterfly (sixth_control[0]),
        .rotate    (sixth_control[1]),
        .in_i      (fifth_i),
        .in_q      (fifth_q),
        .out_i     (sixth_i),
        .out_q     (sixth_q)
    );

    // block remote and tag, two blocks deep because the pipeline is longer than a block
    logic       current_valid;
    logic [1:0] current_remote;
    logic [1:0] current_tag;
    logic       previous_valid;
    logic [1:0] previous_remote;
    logic [1:0] previous_tag;
    logic       block_gated_clk;

    // both gates also open while reset_n is low, because a reset held from power-up has no
    // falling edge and the reset values must then be loaded at the clock edges
    ulc_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (index == 6'd0 || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (block_gated_clk)
    );

    always_ff @(posedge block_gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            current_valid <= 1'b0;
            current_remote <= 2'd0;
            current_tag <= 2'd0;
            previous_valid <= 1'b0;
            previous_remote <= 2'd0;
            previous_tag <= 2'd0;
        end else begin
            current_valid <= filter_valid;
            current_remote <= filter_remote;
            current_tag <= filter_tag;
            previous_valid <= current_valid;
            previous_remote <= current_remote;
            previous_tag <= current_tag;
        end
    end

    // output registers
    logic output_valid;
    logic output_gated_clk;

    assign output_valid = (output_index == 6'd0) ? previous_valid : fft_valid;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fft_valid <= 1'b0;
            fft_first <= 1'b0;
            fft_position <= 6'd0;
            fft_i <= 16'd0;
            fft_q <= 16'd0;
        end else begin
            fft_valid <= output_valid;
            fft_first <= output_valid & (output_index == 6'd0);
            fft_position <= output_index;
            fft_i <= output_valid ? sixth_i : 16'd0;
            fft_q <= output_valid ? sixth_q : 16'd0;
        end
    end

    // block remote and tag at the output
    ulc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_index == 6'd0 || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (output_gated_clk)
    );

    always_ff @(posedge output_gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            fft_remote <= 2'd0;
            fft_tag <= 2'd0;
        end else begin
            fft_remote <= previous_remote;
            fft_tag <= previous_tag;
        end
    end

endmodule
