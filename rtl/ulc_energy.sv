module ulc_energy (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         fft_valid,
    input  logic         fft_first,
    input  logic [5:0]   fft_position,
    input  logic [1:0]   fft_remote,
    input  logic [1:0]   fft_tag,
    input  logic [15:0]  fft_i,
    input  logic [15:0]  fft_q,
    input  logic [63:0]  cfg_threshold_on,
    input  logic [63:0]  cfg_threshold_off,
    input  logic [255:0] cfg_force_on,
    input  logic [255:0] cfg_force_off,
    output logic         gated_valid,
    output logic         gated_first,
    output logic [1:0]   gated_remote,
    output logic [5:0]   gated_channel,
    output logic         gated_on,
    output logic [15:0]  gated_i,
    output logic [15:0]  gated_q,
    output logic         detector_started
);

    // tag bits
    localparam int RUNNING = 0;
    localparam int FIRST_ROUND = 1;

    // bin of the output position
    logic [5:0] channel;

    assign channel = {fft_position[0], fft_position[1], fft_position[2], fft_position[3], fft_position[4], fft_position[5]};

    // energy word read, straight from the input registers because the data returns two cycles later
    logic        sram_read_enable;
    logic [7:0]  sram_read_address;
    logic [31:0] sram_read_data;

    assign sram_read_enable = fft_valid & fft_tag[RUNNING] & ~fft_tag[FIRST_ROUND];
    assign sram_read_address = {fft_remote, channel};

    // square stage: partial products of each half
    logic               square_valid;
    logic               square_first;
    logic [1:0]         square_remote;
    logic [5:0]         square_channel;
    logic [1:0]         square_tag;
    logic [15:0]        square_i;
    logic [15:0]        square_q;
    logic signed [23:0] i_high;
    logic signed [24:0] i_low;
    logic signed [23:0] q_high;
    logic signed [24:0] q_low;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
            square_remote <= 2'd0;
            square_channel <= 6'd0;
            square_tag <= 2'd0;
        end else begin
            square_valid <= fft_valid;
            square_first <= fft_first;
            square_remote <= fft_remote;
            square_channel <= channel;
            square_tag <= fft_tag;
        end
    end

    always_ff @(posedge clk) begin
        square_i <= fft_i;
        square_q <= fft_q;
        i_high <= signed'(fft_i) * signed'(fft_i[15:8]);
        i_low <= signed'(fft_i) * signed'({1'b0, fft_i[7:0]});
        q_high <= signed'(fft_q) * signed'(fft_q[15:8]);
        q_low <= signed'(fft_q) * signed'({1'b0, fft_q[7:0]});
    end

    // power stage: sum of squares, scaled with saturation
    logic [31:0] power;
    logic [17:0] power_shifted;
    logic [15:0] power_scaled_next;

    assign power = (32'(i_high) <<< 8) + 32'(i_low) + (32'(q_high) <<< 8) + 32'(q_low);
    assign power_shifted = 18'(power >> 14);
    assign power_scaled_next = (power_shifted[17:16] != 2'b00) ? 16'hffff : power_shifted[15:0];

    logic        power_valid;
    logic        power_first;
    logic [1:0]  power_remote;
    logic [5:0]  power_channel;
    logic [1:0]  power_tag;
    logic [15:0] power_i;
    logic [15:0] power_q;
    logic [15:0] power_scaled;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            power_valid <= 1'b0;
            power_first <= 1'b0;
            power_remote <= 2'd0;
            power_channel <= 6'd0;
            power_tag <= 2'd0;
        end else begin
            power_valid <= square_valid;
            power_first <= square_first;
            power_remote <= square_remote;
            power_channel <= square_channel;
            power_tag <= square_tag;
        end
    end

    always_ff @(posedge clk) begin
        power_i <= square_i;
        power_q <= square_q;
        power_scaled <= power_scaled_next;
    end

    // integrate stage; the first round loads the accumulator and reads nothing
    logic [19:0] stored_accumulator;
    logic [10:0] unused_read_bits;
    logic [19:0] leaky_sum;
    logic [19:0] accumulator_next;

    assign stored_accumulator = sram_read_data[19:0];
    assign unused_read_bits = sram_read_data[31:21];

    // the sum cannot pass 2^20 - 1, so it is kept in 20 bits
    assign leaky_sum = stored_accumulator + 20'(power_scaled) - 20'(stored_accumulator[19:4]);
    assign accumulator_next = power_tag[FIRST_ROUND] ? {power_scaled, 4'd0} : leaky_sum;

    logic        integrate_valid;
    logic        integrate_first;
    logic [1:0]  integrate_remote;
    logic [5:0]  integrate_channel;
    logic [1:0]  integrate_tag;
    logic [15:0] integrate_i;
    logic [15:0] integrate_q;
    logic [19:0] accumulator;
    logic        stored_gate;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            integrate_valid <= 1'b0;
            integrate_first <= 1'b0;
            integrate_remote <= 2'd0;
            integrate_channel <= 6'd0;
            integrate_tag <= 2'd0;
        end else begin
            integrate_valid <= power_valid;
            integrate_first <= power_first;
            integrate_remote <= power_remote;
            integrate_channel <= power_channel;
            integrate_tag <= power_tag;
        end
    end

    always_ff @(posedge clk) begin
        integrate_i <= power_i;
        integrate_q <= power_q;
        accumulator <= accumulator_next;
        stored_gate <= sram_read_data[20];
    end

    // detector, on test first
    logic [15:0] energy;
    logic [15:0] threshold_on;
    logic [15:0] threshold_off;
    logic        above_on;
    logic        below_off;
    logic        detector_gate;
    logic        force_on;
    logic        force_off;
    logic        effective_gate;

    assign energy = accumulator[19:4];
    assign threshold_on = cfg_threshold_on[16*integrate_remote +: 16];
    assign threshold_off = cfg_threshold_off[16*integrate_remote +: 16];
    assign above_on = energy >= threshold_on;
    assign below_off = energy < threshold_off;
    assign detector_gate = integrate_tag[RUNNING] & (above_on | (~integrate_tag[FIRST_ROUND] & stored_gate & ~below_off));

    // masks after the detector
    assign force_on = cfg_force_on[{integrate_remote, integrate_channel}];
    assign force_off = cfg_force_off[{integrate_remote, integrate_channel}];
    assign effective_gate = ~force_off & (force_on | detector_gate);

    // energy word write
    logic        sram_write_enable;
    logic [7:0]  sram_write_address;
    logic [31:0] sram_write_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sram_write_enable <= 1'b0;
        end else begin
            sram_write_enable <= integrate_valid & integrate_tag[RUNNING];
        end
    end

    always_ff @(posedge clk) begin
        sram_write_address <= {integrate_remote, integrate_channel};
        sram_write_data <= {11'd0, detector_gate, accumulator};
    end

    ulc_sram_256x32 #(
        .BIT_MAP     (ulc_bank_map::ENERGY),
        .STORED_BITS (21)
    ) u_energy_sram (
        .clk           (clk),
        .write_enable  (sram_write_enable),
        .write_address (sram_write_address),
        .write_data    (sram_write_data),
        .read_enable   (sram_read_enable),
        .read_address  (sram_read_address),
        .read_data     (sram_read_data)
    );

    // gated stream
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gated_valid <= 1'b0;
            gated_first <= 1'b0;
            gated_remote <= 2'd0;
            gated_channel <= 6'd0;
            gated_on <= 1'b0;
            gated_i <= 16'd0;
            gated_q <= 16'd0;
            detector_started <= 1'b0;
        end else begin
            gated_valid <= integrate_valid;
            gated_first <= integrate_valid & integrate_first;
            gated_remote <= integrate_remote;
            gated_channel <= integrate_channel;
            gated_on <= integrate_valid & effective_gate;
            gated_i <= integrate_i;
            gated_q <= integrate_q;
            detector_started <= detector_started | (integrate_valid & integrate_tag[RUNNING]);
        end
    end

endmodule
