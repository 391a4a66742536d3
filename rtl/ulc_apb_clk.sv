module ulc_apb_clk (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        presetn_sync,
    input  logic        scan_en,

    input  logic        request,
    input  logic        reset_request,
    input  logic        clk_reset_acknowledge,

    output logic        acknowledge,
    output logic        reset_acknowledge,
    output logic        clk_reset_request,

    output logic        take,
    input  logic        held_write,
    input  logic [31:0] register_read_data,
    input  logic        register_error,
    output logic [31:0] read_data_hold,
    output logic        error_hold
);

    logic       request_sync;
    logic       reset_request_sync;
    logic       clk_reset_acknowledge_sync;
    logic       pclk_released;
    logic [3:0] hold_count;
    logic       listening;

    // the toggle has one stage more than the reset request, so a toggle that
    // presetn changes arrives no earlier than the reset request and is never taken
    ulc_sync #(.STAGES(3)) u_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (request),
        .q       (request_sync)
    );

    ulc_sync #(.STAGES(2)) u_reset_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (reset_request),
        .q       (reset_request_sync)
    );

    ulc_sync #(.STAGES(2)) u_clk_reset_acknowledge_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (clk_reset_acknowledge),
        .q       (clk_reset_acknowledge_sync)
    );

    // the pclk half's own reset, low from presetn until pclk has released it
    ulc_sync #(.STAGES(2)) u_pclk_released_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (presetn_sync),
        .q       (pclk_released)
    );

    // transfer
    assign listening = !clk_reset_request && !reset_request_sync;
    assign take      = listening && (request_sync != acknowledge);

    // pclk reset request, held by pclk until acknowledged. pclk ignores the
    // acknowledge toggle while it holds the request, so it is cleared here.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge       <= 1'b0;
            reset_acknowledge <= 1'b0;
        end else if (reset_request_sync) begin
            acknowledge       <= 1'b0;
            reset_acknowledge <= 1'b1;
        end else begin
            reset_acknowledge <= 1'b0;
            if (take) begin
                acknowledge <= !acknowledge;
            end
        end
    end

    // clk reset request, held until pclk has cleared its half and no request
    // is left: pclk acknowledges the request, or is in reset itself, which
    // clears its half as well. The minimum hold makes sure pclk has seen this
    // request before its acknowledge is trusted, because after a second reset
    // in quick succession the acknowledge can still be the one of the first,
    // and that the pclk reset seen is a present one. pclk's reset is seen on
    // its synchronized presetn, since its reset request outlasts presetn
    // until pclk has taken the reset acknowledge.
    logic hold_count_clk;

    ulc_clock_gate u_hold_count_gate (
        .clk         (clk),
        .enable      ((clk_reset_request && hold_count != 4'd15) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (hold_count_clk)
    );

    always_ff @(posedge hold_count_clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_count <= '0;
        end else begin
            hold_count <= hold_count + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clk_reset_request <= 1'b1;
        end else if (clk_reset_request && hold_count == 4'd15
                     && (clk_reset_acknowledge_sync || !pclk_released)
                     && request_sync == acknowledge) begin
            clk_reset_request <= 1'b0;
        end
    end

    // response, kept through rst_n so that a read completed just before it
    // still reaches pclk intact
    logic read_data_clk;

    ulc_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (take && !held_write),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge clk) begin
        if (take) begin
            error_hold <= register_error;
        end
    end

    always_ff @(posedge read_data_clk) begin
        read_data_hold <= register_read_data;
    end

endmodule
