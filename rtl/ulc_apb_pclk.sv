module ulc_apb_pclk (
    input  logic        pclk,
    input  logic        presetn_sync,
    input  logic        scan_en,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        request,
    output logic        reset_request,
    output logic        clk_reset_acknowledge,
    output logic [9:0]  held_address,
    output logic        held_write,
    output logic [31:0] held_data,

    input  logic        acknowledge,
    input  logic        reset_acknowledge,
    input  logic        clk_reset_request,
    input  logic [31:0] read_data_hold,
    input  logic        error_hold
);

    logic acknowledge_sync;
    logic reset_acknowledge_sync;
    logic clk_reset_request_sync;
    logic busy;
    logic clk_down;
    logic link_ready;
    logic transfer;
    logic access;

    // the toggle has one stage more than the reset request, so an
    // acknowledge that rst_n changes is never taken for a completion
    ulc_sync #(.STAGES(3)) u_acknowledge_sync (
        .clk     (pclk),
        .reset_n (presetn_sync),
        .d       (acknowledge),
        .q       (acknowledge_sync)
    );

    ulc_sync #(.STAGES(2)) u_reset_acknowledge_sync (
        .clk     (pclk),
        .reset_n (presetn_sync),
        .d       (reset_acknowledge),
        .q       (reset_acknowledge_sync)
    );

    ulc_sync #(.STAGES(2)) u_clk_reset_request_sync (
        .clk     (pclk),
        .reset_n (presetn_sync),
        .d       (clk_reset_request),
        .q       (clk_reset_request_sync)
    );

    // link state
    assign clk_down   = clk_reset_request_sync || clk_reset_acknowledge;
    assign link_ready = !reset_request && !clk_down && (acknowledge_sync == request);

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            reset_request <= 1'b1;
        end else if (reset_acknowledge_sync) begin
            reset_request <= 1'b0;
        end
    end

    // apb
    assign transfer = apb_psel && !apb_pready;
    assign access   = transfer && apb_penable;

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            request               <= 1'b0;
            clk_reset_acknowledge <= 1'b0;
            busy                  <= 1'b0;
            apb_pready            <= 1'b0;
            apb_pslverr           <= 1'b0;
            apb_prdata            <= '0;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
            // clk ignores the request toggle while it holds its reset request
            clk_reset_acknowledge <= clk_reset_request_sync;
            if (clk_reset_request_sync) begin
                request <= 1'b0;
            end

            if (busy) begin
                if (clk_down && access) begin
                    busy        <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                end else if (!clk_down && acknowledge_sync == request && access) begin
                    busy        <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= error_hold;
                    if (!held_write && !error_hold) begin
                        apb_prdata <= read_data_hold;
                    end
                end
            end else if (transfer) begin
                if (clk_down) begin
                    if (apb_penable) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end
                end else if (link_ready) begin
                    busy    <= 1'b1;
                    request <= !request;
                end
            end
        end
    end

    // held for clk until the acknowledge and never reset, because clk may
    // still take a transfer that was in flight when presetn came
    logic held_clk;

    ulc_clock_gate u_held_gate (
        .clk         (pclk),
        .enable      (!busy && transfer && link_ready),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_address <= apb_paddr[11:2];
        held_write   <= apb_pwrite;
        held_data    <= apb_pwdata;
    end

endmodule
