module ulc_crossbar (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        gated_valid,
    input  logic        gated_first,
    input  logic [1:0]  gated_remote,
    input  logic [5:0]  gated_channel,
    input  logic        gated_on,
    input  logic [15:0] gated_i,
    input  logic [15:0] gated_q,

    input  logic [7:0]  cfg_routing,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0] cfg_exponent_control,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        sector0_valid,
    output logic        sector0_first,
    output logic [15:0] sector0_i,
    output logic [15:0] sector0_q,
    output logic [3:0]  sector0_exponent,

    output logic        sector1_valid,
    output logic        sector1_first,
    output logic [15:0] sector1_i,
    output logic [15:0] sector1_q,
    output logic [3:0]  sector1_exponent,

    output logic [1:0]  saturation_event,
    output logic [7:0]  sector_exponent
);

    logic        boundary;
    logic [7:0]  routing_now;
    logic [7:0]  routing_round;
    logic [9:0]  exponent_control_round;
    logic        half;
    logic        round_seen;

    logic        readout_active;
    logic        readout_live;
    logic [5:0]  readout_channel;
    logic        readout_read;

    logic [7:0]  read_address;
    logic [1:0]  read_enable;
    logic [1:0]  read_contribute;
    logic [1:0]  read_write;
    logic        read_remote_zero;
    logic        read_boundary;
    logic [6:0]  read_write_address;
    logic [15:0] read_i;
    logic [15:0] read_q;
    logic        read_readout_valid;
    logic        read_readout_first;

    logic [1:0]  input_contribute;
    logic [1:0]  input_write;
    logic        input_remote_zero;
    logic        input_boundary;
    logic [6:0]  input_address;
    logic [15:0] input_i;
    logic [15:0] input_q;
    logic        input_readout_valid;
    logic        input_readout_first;

    logic        add_remote_zero;
    logic        add_boundary;
    logic [6:0]  add_address;
    logic        add_readout_valid;
    logic        add_readout_first;

    logic        sum_remote_zero;
    logic        sum_boundary;
    logic [6:0]  sum_address;

    logic        store_remote_zero;
    logic [6:0]  store_address;

    logic [1:0]  contribute_next;

    // round boundary, where routing and exponent control are sampled
    assign boundary    = gated_valid && gated_first && (gated_remote == 2'd0);
    assign routing_now = boundary ? cfg_routing : routing_round;

    logic boundary_clk;

    ulc_clock_gate u_boundary_gate (
        .clk         (clk),
        .enable      (boundary || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (boundary_clk)
    );

    always_ff @(posedge boundary_clk or negedge reset_n) begin
        if (!reset_n) begin
            routing_round          <= '0;
            exponent_control_round <= '0;
            half                   <= 1'b0;
            round_seen             <= 1'b0;
            readout_live           <= 1'b0;
        end else begin
            routing_round          <= cfg_routing;
            exponent_control_round <= {cfg_exponent_control[12:8], cfg_exponent_control[4:0]};
            half                   <= !half;
            round_seen             <= 1'b1;
            readout_live           <= round_seen;
        end
    end

    // readout of the finished half during the remote-0 pass
    logic readout_clk;

    assign readout_read = boundary ? round_seen : readout_active && readout_live;

    ulc_clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (boundary || readout_active || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (readout_clk)
    );

    always_ff @(posedge readout_clk or negedge reset_n) begin
        if (!reset_n) begin
            readout_active  <= 1'b0;
            readout_channel <= '0;
        end else if (boundary) begin
            readout_active  <= 1'b1;
            readout_channel <= 6'd1;
        end else begin
            readout_active  <= readout_channel != 6'd63;
            readout_channel <= readout_channel + 6'd1;
        end
    end

    // read stage
    assign contribute_next[0] = gated_valid && gated_on && routing_now[{1'b0, gated_remote}];
    assign contribute_next[1] = gated_valid && gated_on && routing_now[{1'b1, gated_remote}];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_enable        <= '0;
            read_contribute    <= '0;
            read_write         <= '0;
            read_remote_zero   <= 1'b0;
            read_boundary      <= 1'b0;
            read_readout_valid <= 1'b0;
            read_readout_first <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                read_enable[s] <= readout_read || (contribute_next[s] && gated_remote != 2'd0);
                read_write[s]  <= gated_valid && (contribute_next[s] || gated_remote == 2'd0);
            end
            read_contribute    <= contribute_next;
            read_remote_zero   <= gated_remote == 2'd0;
            read_boundary      <= boundary;
            read_readout_valid <= readout_read;
            read_readout_first <= boundary && round_seen;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_address <= '0;
        end else if (boundary) begin
            read_address <= {1'b0, half, 6'd0};
        end else if (readout_active) begin
            read_address <= {1'b0, !half, readout_channel};
        end else begin
            read_address <= {1'b0, half, gated_channel};
        end
    end

    always_ff @(posedge clk) begin
        read_write_address <= {boundary ? !half : half, gated_channel};
        read_i             <= gated_i;
        read_q             <= gated_q;
    end

    // input stage, waiting out the second cycle of the SRAM read
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_contribute    <= '0;
            input_write         <= '0;
            input_remote_zero   <= 1'b0;
            input_boundary      <= 1'b0;
            input_readout_valid <= 1'b0;
            input_readout_first <= 1'b0;
        end else begin
            input_contribute    <= read_contribute;
            input_write         <= read_write;
            input_remote_zero   <= read_remote_zero;
            input_boundary      <= read_boundary;
            input_readout_valid <= read_readout_valid;
            input_readout_first <= read_readout_first;
        end
    end

    always_ff @(posedge clk) begin
        input_address <= read_write_address;
        input_i       <= read_i;
        input_q       <= read_q;
    end

    // shared pipeline to the write stage
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            add_remote_zero   <= 1'b0;
            add_boundary      <= 1'b0;
            add_readout_valid <= 1'b0;
            add_readout_first <= 1'b0;
            sum_remote_zero   <= 1'b0;
            sum_boundary      <= 1'b0;
            store_remote_zero <= 1'b0;
        end else begin
            add_remote_zero   <= input_remote_zero;
            add_boundary      <= input_boundary;
            add_readout_valid <= input_readout_valid;
            add_readout_first <= input_readout_first;
            sum_remote_zero   <= add_remote_zero;
            sum_boundary      <= add_boundary;
            store_remote_zero <= sum_remote_zero;
        end
    end

    always_ff @(posedge clk) begin
        add_address   <= input_address;
        sum_address   <= add_address;
        store_address <= sum_address;
    end

    // sectors
    logic [3:0] exponent [2];

    ulc_crossbar_sector u_sector0 (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .read_address      (read_address),
        .read_enable       (read_enable[0]),
        .input_contribute  (input_contribute[0]),
        .input_write       (input_write[0]),
        .input_remote_zero (input_remote_zero),
        .input_i           (input_i),
        .input_q           (input_q),
        .add_remote_zero   (add_remote_zero),
        .sum_remote_zero   (sum_remote_zero),
        .sum_boundary      (sum_boundary),
        .store_remote_zero (store_remote_zero),
        .store_address     (store_address),
        .exponent_control  (exponent_control_round[4:0]),
        .readout_start     (input_boundary),
        .readout_valid     (add_readout_valid),
        .readout_first     (add_readout_first),
        .sector_valid      (sector0_valid),
        .sector_first      (sector0_first),
        .sector_i          (sector0_i),
        .sector_q          (sector0_q),
        .sector_exponent   (sector0_exponent),
        .saturation_event  (saturation_event[0]),
        .exponent          (exponent[0])
    );

    ulc_crossbar_sector u_sector1 (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .read_address      (read_address),
        .read_enable       (read_enable[1]),
        .input_contribute  (input_contribute[1]),
        .input_write       (input_write[1]),
        .input_remote_zero (input_remote_zero),
        .input_i           (input_i),
        .input_q           (input_q),
        .add_remote_zero   (add_remote_zero),
        .sum_remote_zero   (sum_remote_zero),
        .sum_boundary      (sum_boundary),
        .store_remote_zero (store_remote_zero),
        .store_address     (store_address),
        .exponent_control  (exponent_control_round[9:5]),
        .readout_start     (input_boundary),
        .readout_valid     (add_readout_valid),
        .readout_first     (add_readout_first),
        .sector_valid      (sector1_valid),
        .sector_first      (sector1_first),
        .sector_i          (sector1_i),
        .sector_q          (sector1_q),
        .sector_exponent   (sector1_exponent),
        .saturation_event  (saturation_event[1]),
        .exponent          (exponent[1])
    );

    assign sector_exponent = {exponent[1], exponent[0]};

endmodule
