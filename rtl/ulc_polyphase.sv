module ulc_polyphase #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic               reset_n,

    input  logic               frame_write_enable,
    input  logic [7:0]         frame_write_address,
    input  logic [27:0]        frame_write_data,
    input  logic               processing_start,

    output logic               filter_valid,
    output logic               filter_first,
    output logic [1:0]         filter_remote,
    output logic [1:0]         filter_tag,
    output logic signed [15:0] filter_i,
    output logic signed [15:0] filter_q
);

    localparam int ROUND_BITS = $clog2(TAPS + 1);
    localparam int PAIRS = (TAPS + 1) / 2;
    localparam logic signed [29:0] ROUNDING = 30'sd8192;

    // read step and processing round
    logic                  reading;
    logic [7:0]            read_step;
    logic [7:0]            bank0_address;
    logic [ROUND_BITS-1:0] read_round;
    logic [1:0]            read_phase;
    logic [7:0]            next_step;
    logic [1:0]            next_phase;
    logic                  round_end;

    assign round_end = read_step == 8'd255;
    assign next_step = read_step + 8'd1;
    assign next_phase = read_phase + {1'b0, round_end};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reading <= 1'b0;
            read_step <= 8'd0;
            read_round <= '0;
            read_phase <= 2'd0;
            bank0_address <= 8'd0;
        end else if (reading) begin
            read_step <= next_step;
            read_phase <= next_phase;
            if (round_end && read_round != ROUND_BITS'(TAPS)) begin
                read_round <= read_round + 1'b1;
            end
            case (next_phase)
                2'd0: bank0_address <= next_step;
                2'd1: bank0_address <= {next_step[5:0], next_step[7:6]};
                2'd2: bank0_address <= {next_step[3:0], next_step[7:4]};
                default: bank0_address <= {next_step[1:0], next_step[7:2]};
            endcase
        end else if (processing_start) begin
            reading <= 1'b1;
        end
    end

    // macro read latency
    logic                  fetch_valid;
    logic [7:0]            fetch_step;
    logic [ROUND_BITS-1:0] fetch_round;
    logic                  tap_valid;
    logic [7:0]            tap_step;
    logic [1:0]            tap_tag;
    logic [TAPS-1:1]       tap_live;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_valid <= 1'b0;
            fetch_step <= 8'd0;
            fetch_round <= '0;
            tap_valid <= 1'b0;
            tap_step <= 8'd0;
            tap_tag <= 2'b00;
            tap_live <= '0;
        end else begin
            fetch_valid <= reading;
            fetch_step <= read_step;
            fetch_round <= read_round;
            tap_valid <= fetch_valid;
            tap_step <= fetch_step;
            tap_tag[0] <= fetch_round >= ROUND_BITS'(TAPS - 1);
            tap_tag[1] <= fetch_round == ROUND_BITS'(TAPS - 1);
            for (int k = 1; k < TAPS; k++) begin
                tap_live[k] <= fetch_round >= ROUND_BITS'(k);
            end
        end
    end

    // banks, coefficients and multipliers
    logic [31:0]        read_data [TAPS];
    logic signed [11:0] coefficient [TAPS];
    logic signed [19:0] partial_low_i [TAPS];
    logic signed [19:0] partial_low_q [TAPS];
    logic signed [19:0] partial_high_i [TAPS];
    logic signed [19:0] partial_high_q [TAPS];
    logic signed [25:0] product_i [TAPS];
    logic signed [25:0] product_q [TAPS];

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic               write_enable;
        logic [7:0]         write_address;
        logic [31:0]        write_data;
        logic signed [11:0] rom_coefficient;
        logic signed [13:0] sample_i;
        logic signed [13:0] sample_q;
        logic signed [6:0]  coefficient_low;
        logic signed [5:0]  coefficient_high;

        // bank 0 is the frame buffer, bank k takes the word read from bank k - 1
        if (k == 0) begin : g_frame
            assign write_enable = frame_write_enable;
            assign write_address = frame_write_address;
            assign write_data = {4'd0, frame_write_data};
        end else begin : g_delay
            assign write_enable = tap_valid;
            assign write_address = tap_step;
            assign write_data = {4'd0, read_data[k-1][27:0]};
        end

        ulc_sram_256x32 u_bank (
            .clk           (clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .read_enable   (reading),
            .read_address  (k == 0 ? bank0_address : read_step),
            .read_data     (read_data[k])
        );

        ulc_coefficient_rom #(
            .TAPS (TAPS),
            .TAP  (k)
        ) u_rom (
            .branch      (fetch_step[5:0]),
            .coefficient (rom_coefficient)
        );

        always_ff @(posedge clk) begin
            coefficient[k] <= rom_coefficient;
        end

        // a delay bank reads as zero until its first round has been written
        if (k == 0) begin : g_newest
            assign sample_i = read_data[k][13:0];
            assign sample_q = read_data[k][27:14];
        end else begin : g_older
            assign sample_i = tap_live[k] ? read_data[k][13:0] : 14'sd0;
            assign sample_q = tap_live[k] ? read_data[k][27:14] : 14'sd0;
        end
        assign coefficient_low = {1'b0, coefficient[k][5:0]};
        assign coefficient_high = coefficient[k][11:6];

        always_ff @(posedge clk) begin
            partial_low_i[k] <= sample_i * coefficient_low;
            partial_low_q[k] <= sample_q * coefficient_low;
            partial_high_i[k] <= sample_i * coefficient_high;
            partial_high_q[k] <= sample_q * coefficient_high;
            product_i[k] <= 26'(partial_low_i[k]) + (26'(partial_high_i[k]) <<< 6);
            product_q[k] <= 26'(partial_low_q[k]) + (26'(partial_high_q[k]) <<< 6);
        end
    end

    // adder tree
    logic signed [26:0] pair_i [PAIRS];
    logic signed [26:0] pair_q [PAIRS];
    logic signed [27:0] quad_i [2];
    logic signed [27:0] quad_q [2];

    always_ff @(posedge clk) begin
        for (int m = 0; m < PAIRS; m++) begin
            if (2 * m + 1 < TAPS) begin
                pair_i[m] <= 27'(product_i[2*m]) + 27'(product_i[2*m+1]);
                pair_q[m] <= 27'(product_q[2*m]) + 27'(product_q[2*m+1]);
            end else begin
                pair_i[m] <= 27'(product_i[2*m]);
                pair_q[m] <= 27'(product_q[2*m]);
            end
        end
        for (int m = 0; m < 2; m++) begin
            if (2 * m + 1 < PAIRS) begin
                quad_i[m] <= 28'(pair_i[2*m]) + 28'(pair_i[2*m+1]);
                quad_q[m] <= 28'(pair_q[2*m]) + 28'(pair_q[2*m+1]);
            end else begin
                quad_i[m] <= 28'(pair_i[2*m]);
                quad_q[m] <= 28'(pair_q[2*m]);
            end
        end
    end

    // stream control follows the datapath
    localparam int CONTROL_DEPTH = 4;

    logic [5:0] tap_control;
    logic [5:0] control [CONTROL_DEPTH];

    assign tap_control = {tap_valid, tap_step[5:0] == 6'd0, tap_step[7:6], tap_tag};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int s = 0; s < CONTROL_DEPTH; s++) begin
                control[s] <= 6'd0;
            end
        end else begin
            control[0] <= tap_control;
            for (int s = 1; s < CONTROL_DEPTH; s++) begin
                control[s] <= control[s-1];
            end
        end
    end

    // filter outputs, v = round(acc, 14)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            filter_valid <= 1'b0;
            filter_first <= 1'b0;
            filter_remote <= 2'd0;
            filter_tag <= 2'd0;
            filter_i <= 16'sd0;
            filter_q <= 16'sd0;
        end else begin
            filter_valid <= control[CONTROL_DEPTH-1][5];
            filter_first <= control[CONTROL_DEPTH-1][4];
            filter_remote <= control[CONTROL_DEPTH-1][3:2];
            filter_tag <= control[CONTROL_DEPTH-1][1:0];
            filter_i <= 16'((30'(quad_i[0]) + 30'(quad_i[1]) + ROUNDING) >>> 14);
            filter_q <= 16'((30'(quad_q[0]) + 30'(quad_q[1]) + ROUNDING) >>> 14);
        end
    end

endmodule
