module ulc_input (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        remote_sync,
    input  logic [3:0]  remote_valid,
    input  logic [55:0] remote_i,
    input  logic [55:0] remote_q,

    output logic        frame_write_enable,
    output logic [7:0]  frame_write_address,
    output logic [27:0] frame_write_data,
    output logic        processing_start,

    output logic        running,
    output logic [3:0]  missing_event,
    output logic [3:0]  extra_event
);

    // port registers, sampled in every cycle so that a sync right after the reset release is seen
    logic        port_sync;
    logic [3:0]  port_valid;
    logic [27:0] port_sample [4];

    always_ff @(posedge clk) begin
        port_sync <= remote_sync;
        port_valid <= remote_valid;
        for (int r = 0; r < 4; r++) begin
            port_sample[r] <= {remote_q[14*r +: 14], remote_i[14*r +: 14]};
        end
    end

    // slot and round counters, cycle_count is the pin cycle of the sample in the port registers
    logic [7:0] cycle_count;
    logic [1:0] round_count;
    logic       start;
    logic       slot_end;

    // The head-end's round sync starts the counters, so the slot that a sample falls in does not
    // depend on the cycle in which the reset happened to end.
    assign start = !running && port_sync;
    assign slot_end = cycle_count[1:0] == 2'd3;

    logic counter_clk;

    ulc_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (running || start || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            cycle_count <= 8'd0;
            round_count <= 2'd0;
        end else begin
            running <= 1'b1;
            cycle_count <= cycle_count + 8'd1;
            if (cycle_count == 8'd255) begin
                round_count <= round_count + 2'd1;
            end
        end
    end

    // capture and holding registers
    logic [3:0]       taken;
    logic [3:0][27:0] capture;
    logic [27:0]      slot_sample [4];
    logic [3:1][27:0] hold;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            taken <= 4'b0000;
        end else if (slot_end || !(running || start)) begin
            taken <= 4'b0000;
        end else begin
            taken <= taken | port_valid;
        end
    end

    for (genvar r = 0; r < 4; r++) begin : g_capture
        logic capture_clk;

        ulc_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (port_valid[r] && !taken[r]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            capture[r] <= port_sample[r];
        end
    end

    // a valid in the last cycle of the slot bypasses the capture register
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            if (taken[r]) begin
                slot_sample[r] = capture[r];
            end else if (port_valid[r]) begin
                slot_sample[r] = port_sample[r];
            end else begin
                slot_sample[r] = 28'd0;
            end
        end
    end

    // remote 0 is written in the cycle after the boundary, so the write register is its holding register
    // a gate for each remote keeps each gated clock beside its own register
    for (genvar r = 1; r < 4; r++) begin : g_hold
        logic hold_clk;

        ulc_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (slot_end),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold[r] <= slot_sample[r];
        end
    end

    // missing and extra samples
    // The event registers are clocked only while an event is due or still shown, because they
    // hold zero in almost every cycle. taken is clear while the counters stand, so extra_next
    // needs no check of running.
    logic [3:0] extra_next;
    logic       event_clk;

    assign extra_next = taken & port_valid;

    ulc_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (slot_end || |extra_next || |missing_event || |extra_event || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk or negedge reset_n) begin
        if (!reset_n) begin
            missing_event <= 4'b0000;
            extra_event <= 4'b0000;
        end else begin
            missing_event <= slot_end ? ~(taken | port_valid) : 4'b0000;
            extra_event <= extra_next;
        end
    end

    // frame-buffer write of the next cycle: arrival i = cycle - 3 of its own round
    logic [7:0] arrival;
    logic       previous_round;
    logic [1:0] rotation;
    logic [1:0] write_remote;
    logic       filled;
    logic [7:0] write_address;

    assign arrival = cycle_count - 8'd3;
    assign previous_round = cycle_count < 8'd3;
    assign rotation = round_count - {1'b0, previous_round} - 2'd1;
    assign write_remote = arrival[1:0];

    always_comb begin
        case (rotation)
            2'd0: write_address = arrival;
            2'd1: write_address = {arrival[5:0], arrival[7:6]};
            2'd2: write_address = {arrival[3:0], arrival[7:4]};
            default: write_address = {arrival[1:0], arrival[7:2]};
        endcase
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            filled <= 1'b0;
            frame_write_enable <= 1'b0;
            frame_write_address <= 8'd0;
            frame_write_data <= 28'd0;
            processing_start <= 1'b0;
        end else begin
            filled <= filled || slot_end;
            frame_write_enable <= filled || slot_end;
            frame_write_address <= write_address;
            case (write_remote)
                2'd0: frame_write_data <= slot_sample[0];
                2'd1: frame_write_data <= hold[1];
                2'd2: frame_write_data <= hold[2];
                default: frame_write_data <= hold[3];
            endcase
            processing_start <= cycle_count == 8'd192;
        end
    end

endmodule
