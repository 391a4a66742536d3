module ulc_apb #(
    parameter int TAPS = 6
) (
    input  logic         pclk,
    input  logic         presetn_sync,
    input  logic         clk,
    input  logic         reset_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         scan_en,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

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

    logic        request;
    logic        reset_request;
    logic        clk_reset_acknowledge;
    logic [9:0]  held_address;
    logic        held_write;
    logic [31:0] held_data;

    logic        acknowledge;
    logic        reset_acknowledge;
    logic        clk_reset_request;
    logic [31:0] read_data_hold;
    logic        error_hold;

    logic        take;
    logic [31:0] register_read_data;
    logic        register_error;

    ulc_apb_pclk u_pclk (
        .pclk                  (pclk),
        .presetn_sync          (presetn_sync),
        .scan_en               (scan_en),
        .apb_psel              (apb_psel),
        .apb_penable           (apb_penable),
        .apb_pwrite            (apb_pwrite),
        .apb_paddr             (apb_paddr),
        .apb_pwdata            (apb_pwdata),
        .apb_prdata            (apb_prdata),
        .apb_pready            (apb_pready),
        .apb_pslverr           (apb_pslverr),
        .request               (request),
        .reset_request         (reset_request),
        .clk_reset_acknowledge (clk_reset_acknowledge),
        .held_address          (held_address),
        .held_write            (held_write),
        .held_data             (held_data),
        .acknowledge           (acknowledge),
        .reset_acknowledge     (reset_acknowledge),
        .clk_reset_request     (clk_reset_request),
        .read_data_hold        (read_data_hold),
        .error_hold            (error_hold)
    );

    ulc_apb_clk u_clk (
        .clk                   (clk),
        .reset_n               (reset_n),
        .presetn_sync          (presetn_sync),
        .scan_en               (scan_en),
        .request               (request),
        .reset_request         (reset_request),
        .clk_reset_acknowledge (clk_reset_acknowledge),
        .acknowledge           (acknowledge),
        .reset_acknowledge     (reset_acknowledge),
        .clk_reset_request     (clk_reset_request),
        .take                  (take),
        .held_write            (held_write),
        .register_read_data    (register_read_data),
        .register_error        (register_error),
        .read_data_hold        (read_data_hold),
        .error_hold            (error_hold)
    );

    // held_address, held_write and held_data are read in clk only in the
    // cycle of a take, by which time they have been stable for two clk cycles
    ulc_apb_registers #(.TAPS(TAPS)) u_registers (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .take                 (take),
        .address              (held_address),
        .write                (held_write),
        .write_data           (held_data),
        .read_data            (register_read_data),
        .error                (register_error),
        .cfg_routing          (cfg_routing),
        .cfg_exponent_control (cfg_exponent_control),
        .cfg_threshold_on     (cfg_threshold_on),
        .cfg_threshold_off    (cfg_threshold_off),
        .cfg_force_on         (cfg_force_on),
        .cfg_force_off        (cfg_force_off),
        .missing_event        (missing_event),
        .extra_event          (extra_event),
        .saturation_event     (saturation_event),
        .running              (running),
        .detector_started     (detector_started),
        .sector_exponent      (sector_exponent)
    );

endmodule
