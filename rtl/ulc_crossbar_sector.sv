module ulc_crossbar_sector (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,

    input  logic [7:0]        read_address,
    input  logic              read_enable,

    input  logic              input_contribute,
    input  logic              input_write,
    input  logic              input_remote_zero,
    input  logic signed [15:0] input_i,
    input  logic signed [15:0] input_q,
    input  logic              add_remote_zero,
    input  logic              sum_remote_zero,
    input  logic              sum_boundary,
    input  logic              store_remote_zero,
    input  logic [6:0]        store_address,
    input  logic [4:0]        exponent_control,

    input  logic              readout_start,
    input  logic              readout_valid,
    input  logic              readout_first,

    output logic              sector_valid,
    output logic              sector_first,
    output logic [15:0]       sector_i,
    output logic [15:0]       sector_q,
    output logic [3:0]        sector_exponent,

    output logic              saturation_event,
    output logic [3:0]        exponent
);

    logic [31:0]        read_data;

    logic               add_write;
    logic signed [15:0] shift_i;
    logic signed [15:0] shift_q;

    logic               sum_write;
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;

    logic               store_write;
    logic signed [15:0] store_i;
    logic signed [15:0] store_q;

    logic               peak_high;
    logic               peak_mid;
    logic [3:0]         exponent_next;
    logic [3:0]         store_shift;

    logic [3:0]         readout_exponent;

    // Each stage of the data pipeline is loaded only for a write, because its value is read
    // only in the cycles of that write's add, sum and store.
    logic shift_clk;
    logic sum_clk;
    logic store_clk;

    ulc_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (input_write),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    ulc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (add_write),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    ulc_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (sum_write),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // contribution, shifted now except in the remote-0 pass
    always_ff @(posedge shift_clk) begin
        if (!input_contribute) begin
            shift_i <= '0;
            shift_q <= '0;
        end else if (input_remote_zero) begin
            shift_i <= input_i;
            shift_q <= input_q;
        end else begin
            shift_i <= input_i >>> exponent;
            shift_q <= input_q >>> exponent;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            add_write <= 1'b0;
        end else begin
            add_write <= input_write;
        end
    end

    ulc_sram_256x32 u_sram (
        .clk           (clk),
        .write_enable  (store_write),
        .write_address ({1'b0, store_address}),
        .write_data    ({store_q, store_i}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // saturating add
    logic signed [16:0] add_i;
    logic signed [16:0] add_q;
    logic               clamp_i;
    logic               clamp_q;

    assign add_i   = $signed(read_data[15:0]) + shift_i;
    assign add_q   = $signed(read_data[31:16]) + shift_q;
    assign clamp_i = add_i[16] != add_i[15];
    assign clamp_q = add_q[16] != add_q[15];

    always_ff @(posedge sum_clk) begin
        if (add_remote_zero) begin
            sum_i <= shift_i;
            sum_q <= shift_q;
        end else begin
            sum_i <= clamp_i ? {add_i[16], {15{!add_i[16]}}} : add_i[15:0];
            sum_q <= clamp_q ? {add_q[16], {15{!add_q[16]}}} : add_q[15:0];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_write        <= 1'b0;
            saturation_event <= 1'b0;
        end else begin
            sum_write        <= add_write;
            saturation_event <= add_write && !add_remote_zero && (clamp_i || clamp_q);
        end
    end

    // peak of the round
    function automatic logic at_least(input logic signed [15:0] value, input logic signed [16:0] limit);
        logic signed [16:0] wide;
        wide     = {value[15], value};
        at_least = (wide >= limit) || (wide <= -limit);
    endfunction

    logic sum_counts;
    logic store_counts;
    logic high_seen;
    logic mid_seen;

    assign sum_counts   = sum_write && !sum_remote_zero;
    assign store_counts = store_write && store_remote_zero;
    assign high_seen    = (sum_counts && (at_least(sum_i, 17'sd16384) || at_least(sum_q, 17'sd16384)))
                       || (store_counts && (at_least(store_i, 17'sd16384) || at_least(store_q, 17'sd16384)));
    assign mid_seen     = (sum_counts && (at_least(sum_i, 17'sd4096) || at_least(sum_q, 17'sd4096)))
                       || (store_counts && (at_least(store_i, 17'sd4096) || at_least(store_q, 17'sd4096)));

    // the boundary clears the flags after they have taken the last sum
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            peak_high <= 1'b0;
            peak_mid  <= 1'b0;
        end else if (sum_boundary) begin
            peak_high <= 1'b0;
            peak_mid  <= 1'b0;
        end else begin
            peak_high <= peak_high || high_seen;
            peak_mid  <= peak_mid || mid_seen;
        end
    end

    // exponent rule. A clamped sum is written at full scale, so peak_high
    // already holds the rise after a saturation and no separate flag is kept.
    always_comb begin
        if (exponent_control[4]) begin
            exponent_next = exponent_control[3:0];
        end else if (peak_high) begin
            exponent_next = (exponent == 4'd15) ? exponent : exponent + 4'd1;
        end else if (!peak_mid) begin
            exponent_next = (exponent == 4'd0) ? exponent : exponent - 4'd1;
        end else begin
            exponent_next = exponent;
        end
    end

    logic exponent_clk;

    ulc_clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (sum_boundary || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk or negedge reset_n) begin
        if (!reset_n) begin
            exponent <= '0;
        end else begin
            exponent <= exponent_next;
        end
    end

    // write stage, where the remote-0 pass takes its shift
    assign store_shift = sum_boundary ? exponent_next : exponent;

    always_ff @(posedge store_clk) begin
        if (sum_remote_zero) begin
            store_i <= sum_i >>> store_shift;
            store_q <= sum_q >>> store_shift;
        end else begin
            store_i <= sum_i;
            store_q <= sum_q;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            store_write <= 1'b0;
        end else begin
            store_write <= sum_write;
        end
    end

    // readout
    logic readout_exponent_clk;
    logic sector_clk;

    ulc_clock_gate u_readout_exponent_gate (
        .clk         (clk),
        .enable      (readout_start || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (readout_exponent_clk)
    );

    always_ff @(posedge readout_exponent_clk or negedge reset_n) begin
        if (!reset_n) begin
            readout_exponent <= '0;
        end else begin
            readout_exponent <= exponent;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sector_valid <= 1'b0;
            sector_first <= 1'b0;
        end else begin
            sector_valid <= readout_valid;
            sector_first <= readout_first;
        end
    end

    // the data outputs are zero whenever sector_valid is low, so they need a clock only for a
    // readout and in the cycle after it
    ulc_clock_gate u_sector_gate (
        .clk         (clk),
        .enable      (readout_valid || sector_valid || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (sector_clk)
    );

    always_ff @(posedge sector_clk or negedge reset_n) begin
        if (!reset_n) begin
            sector_i        <= '0;
            sector_q        <= '0;
            sector_exponent <= '0;
        end else begin
            sector_i        <= readout_valid ? read_data[15:0] : 16'd0;
            sector_q        <= readout_valid ? read_data[31:16] : 16'd0;
            sector_exponent <= readout_valid ? readout_exponent : 4'd0;
        end
    end

endmodule
