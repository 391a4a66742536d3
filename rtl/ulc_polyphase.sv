module ulc_polyphase #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,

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

    logic step_clk;

    ulc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (reading || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reading <= 1'b0;
        end else if (processing_start) begin
            reading <= 1'b1;
        end
    end

    always_ff @(posedge step_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_step <= 8'd0;
            read_round <= '0;
            read_phase <= 2'd0;
            bank0_address <= 8'd0;
        end else begin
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
        end
    end

    // macro read latency
    logic                  fetch_valid;
    logic [7:0]            fetch_step;
    logic [ROUND_BITS-1:0] fetch_round;
    logic                  tap_valid;
    logic [7:0]            tap_step;
    logic [1:0]            tap_tag;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_valid <= 1'b0;
            fetch_step <= 8'd0;
            fetch_round <= '0;
            tap_valid <= 1'b0;
            tap_step <= 8'd0;
            tap_tag <= 2'b00;
        end else begin
            fetch_valid <= reading;
            fetch_step <= read_step;
            fetch_round <= read_round;
            tap_valid <= fetch_valid;
            tap_step <= fetch_step;
            tap_tag[0] <= fetch_round >= ROUND_BITS'(TAPS - 1);
            tap_tag[1] <= fetch_round == ROUND_BITS'(TAPS - 1);
        end
    end

    // banks and coefficients
    logic [31:0]                  read_data [TAPS];
    logic [TAPS-1:0][13:0]        sample_i;
    logic [TAPS-1:0][13:0]        sample_q;
    logic [TAPS-1:0][11:0]        coefficient;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic        write_enable;
        logic [7:0]  write_address;
        logic [31:0] write_data;
        logic [11:0] rom_coefficient;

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

        ulc_sram_256x32 #(
            .BIT_MAP     (ulc_bank_map::tap_bank(k)),
            .STORED_BITS (28)
        ) u_bank (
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

        // a zero coefficient makes a delay bank read as zero until its first round has been written
        if (k == 0) begin : g_newest
            always_ff @(posedge clk) begin
                coefficient[k] <= rom_coefficient;
            end
        end else begin : g_older
            always_ff @(posedge clk) begin
                if (fetch_round >= ROUND_BITS'(k)) begin
                    coefficient[k] <= rom_coefficient;
                end else begin
                    coefficient[k] <= 12'd0;
                end
            end
        end

        assign sample_i[k] = read_data[k][13:0];
        assign sample_q[k] = read_data[k][27:14];
    end

    // products and their sum
    logic [15:0] upper_i;
    logic [15:0] upper_q;
    logic        lower_carry_i;
    logic        lower_carry_q;

    ulc_polyphase_sum #(
        .TAPS (TAPS)
    ) u_sum_i (
        .clk         (clk),
        .sample      (sample_i),
        .coefficient (coefficient),
        .upper       (upper_i),
        .lower_carry (lower_carry_i)
    );

    ulc_polyphase_sum #(
        .TAPS (TAPS)
    ) u_sum_q (
        .clk         (clk),
        .sample      (sample_q),
        .coefficient (coefficient),
        .upper       (upper_q),
        .lower_carry (lower_carry_q)
    );

    // stream control follows the datapath
    localparam int CONTROL_DEPTH = 3;

    logic [5:0] tap_control;
    logic [5:0] control [CONTROL_DEPTH];

    assign tap_control = {tap_valid, tap_step[5:0] == 6'd0, tap_step[7:6], tap_tag};

    // Control changes only where tap_step[5:0] passes 0 and 1, and each stage follows one cycle
    // later, so it is clocked in the first CONTROL_DEPTH + 1 steps of each 64 and until tap_valid
    // rises.
    logic control_clk;

    ulc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (!tap_valid || tap_step[5:0] <= 6'(CONTROL_DEPTH) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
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

    // filter outputs, v = round(acc, 14); data stays zero until the first output
    logic filter_clk;

    ulc_clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (control[CONTROL_DEPTH-1][5] || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            filter_valid <= 1'b0;
            filter_first <= 1'b0;
            filter_remote <= 2'd0;
            filter_tag <= 2'd0;
        end else begin
            filter_valid <= control[CONTROL_DEPTH-1][5];
            filter_first <= control[CONTROL_DEPTH-1][4];
            filter_remote <= control[CONTROL_DEPTH-1][3:2];
            filter_tag <= control[CONTROL_DEPTH-1][1:0];
        end
    end

    always_ff @(posedge filter_clk or negedge reset_n) begin
        if (!reset_n) begin
            filter_i <= 16'sd0;
            filter_q <= 16'sd0;
        end else begin
            filter_i <= upper_i + 16'(lower_carry_i);
            filter_q <= upper_q + 16'(lower_carry_q);
        end
    end

endmodule
