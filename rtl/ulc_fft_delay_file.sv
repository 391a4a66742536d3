module ulc_fft_delay_file #(
    parameter int DELAY = 32
) (
    input  logic                     clk,
    input  logic                     scan_en,
    input  logic [(DELAY > 1 ? $clog2(DELAY) : 1)-1:0] address,
    input  logic signed [15:0]       write_i,
    input  logic signed [15:0]       write_q,
    output logic signed [15:0]       read_i,
    output logic signed [15:0]       read_q
);

    // a gate per word does not pay below four words
    if (DELAY >= 4) begin : g_file
        localparam int ADDRESS_WIDTH = $clog2(DELAY);

        logic signed [15:0] word_i [DELAY];
        logic signed [15:0] word_q [DELAY];

        // one gated word per address
        for (genvar k = 0; k < DELAY; k++) begin : g_word
            logic               gated_clk;
            logic signed [15:0] value_i;
            logic signed [15:0] value_q;

            ulc_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (address == ADDRESS_WIDTH'(k)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                value_i <= write_i;
                value_q <= write_q;
            end

            assign word_i[k] = value_i;
            assign word_q[k] = value_q;
        end

        // the word is read in the cycle that overwrites it
        assign read_i = word_i[address];
        assign read_q = word_q[address];
    end else begin : g_shift
        logic signed [15:0] delay_i [DELAY];
        logic signed [15:0] delay_q [DELAY];

        always_ff @(posedge clk) begin
            delay_i[0] <= write_i;
            delay_q[0] <= write_q;
            for (int k = 1; k < DELAY; k++) begin
                delay_i[k] <= delay_i[k-1];
                delay_q[k] <= delay_q[k-1];
            end
        end

        assign read_i = delay_i[DELAY-1];
        assign read_q = delay_q[DELAY-1];
    end

endmodule
