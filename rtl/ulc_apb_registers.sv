module ulc_apb_registers #(
    parameter int TAPS = 6
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         take,
    input  logic [9:0]   address,
    input  logic         write,
    input  logic [31:0]  write_data,
    output logic [31:0]  read_data,
    output logic         error,

    output logic [7:0]   cfg_routing,
    output logic [12:0]  cfg_exponent_control,
    output logic [63:0]  cfg_threshold_on,
    output logic [63:0]  cfg_threshold_off,
    output logic [255:0] cfg_force_on,
    output logic [255:0] cfg_force_off,

    input  logic [3:0]   missing_event,
    input  logic [3:0]   extra_event,
    input  logic [1:0]   saturation_event,
    input  logic         running,
    input  logic         detector_started,
    input  logic [7:0]   sector_exponent
);

    localparam logic [31:0] IDENTIFIER = 32'h554C_0000 + TAPS;

    logic        write_strobe;
    logic        select_routing;
    logic        select_exponent_control;
    logic [3:0]  select_threshold;
    logic [9:0]  select_counter;
    logic [7:0]  select_force_on;
    logic [7:0]  select_force_off;
    logic        read_only;
    logic        mapped;

    logic [9:0]  exponent_control;
    logic [31:0] threshold [4];
    logic [15:0] count [10];
    logic [9:0]  counter_event;

    // decode
    always_comb begin
        select_routing          = address == 10'd2;
        select_exponent_control = address == 10'd3;
        for (int r = 0; r < 4; r++) begin
            select_threshold[r] = address == 10'(4 + r);
        end
        for (int c = 0; c < 10; c++) begin
            select_counter[c] = address == 10'(8 + c);
        end
        for (int w = 0; w < 8; w++) begin
            select_force_on[w]  = address == 10'(64 + w);
            select_force_off[w] = address == 10'(96 + w);
        end
        read_only = address == 10'd0 || address == 10'd1 || address == 10'd18 || address == 10'd19;
        mapped    = read_only || select_routing || select_exponent_control || |select_threshold
                 || |select_counter || |select_force_on || |select_force_off;
    end

    assign error        = !mapped || (write && read_only);
    assign write_strobe = take && write && !error;

    // configuration
    ulc_apb_register #(.WIDTH(8), .DEFAULT(8'hFF)) u_routing (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .write      (write_strobe && select_routing),
        .write_data (write_data[7:0]),
        .value      (cfg_routing)
    );

    ulc_apb_register #(.WIDTH(10)) u_exponent_control (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .write      (write_strobe && select_exponent_control),
        .write_data ({write_data[12:8], write_data[4:0]}),
        .value      (exponent_control)
    );

    assign cfg_exponent_control = {exponent_control[9:5], 3'd0, exponent_control[4:0]};

    for (genvar r = 0; r < 4; r++) begin : g_threshold
        ulc_apb_register u_threshold (
            .clk        (clk),
            .reset_n    (reset_n),
            .scan_en    (scan_en),
            .write      (write_strobe && select_threshold[r]),
            .write_data (write_data),
            .value      (threshold[r])
        );

        assign cfg_threshold_on[16 * r +: 16]  = threshold[r][15:0];
        assign cfg_threshold_off[16 * r +: 16] = threshold[r][31:16];
    end

    for (genvar w = 0; w < 8; w++) begin : g_force
        ulc_apb_register u_force_on (
            .clk        (clk),
            .reset_n    (reset_n),
            .scan_en    (scan_en),
            .write      (write_strobe && select_force_on[w]),
            .write_data (write_data),
            .value      (cfg_force_on[32 * w +: 32])
        );

        ulc_apb_register u_force_off (
            .clk        (clk),
            .reset_n    (reset_n),
            .scan_en    (scan_en),
            .write      (write_strobe && select_force_off[w]),
            .write_data (write_data),
            .value      (cfg_force_off[32 * w +: 32])
        );
    end

    // counters in address order
    assign counter_event = {saturation_event, extra_event, missing_event};

    for (genvar c = 0; c < 10; c++) begin : g_counter
        ulc_apb_counter u_counter (
            .clk         (clk),
            .reset_n     (reset_n),
            .scan_en     (scan_en),
            .event_pulse (counter_event[c]),
            .clear       (write_strobe && select_counter[c]),
            .count       (count[c])
        );
    end

    // read mux of one-hot selects
    always_comb begin
        read_data = '0;
        read_data |= {32{address == 10'd0}} & IDENTIFIER;
        read_data |= {32{address == 10'd1}} & {30'd0, detector_started, running};
        read_data |= {32{select_routing}} & {24'd0, cfg_routing};
        read_data |= {32{select_exponent_control}} & {19'd0, cfg_exponent_control};
        read_data |= {32{address == 10'd18}} & {28'd0, sector_exponent[3:0]};
        read_data |= {32{address == 10'd19}} & {28'd0, sector_exponent[7:4]};
        for (int r = 0; r < 4; r++) begin
            read_data |= {32{select_threshold[r]}} & threshold[r];
        end
        for (int c = 0; c < 10; c++) begin
            read_data |= {32{select_counter[c]}} & {16'd0, count[c]};
        end
        for (int w = 0; w < 8; w++) begin
            read_data |= {32{select_force_on[w]}} & cfg_force_on[32 * w +: 32];
            read_data |= {32{select_force_off[w]}} & cfg_force_off[32 * w +: 32];
        end
    end

endmodule
