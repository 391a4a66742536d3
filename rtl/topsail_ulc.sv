module topsail_ulc #(
    parameter int TAPS = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        remote_sync,
    input  logic        remote0_valid,
    input  logic [13:0] remote0_i,
    input  logic [13:0] remote0_q,
    input  logic        remote1_valid,
    input  logic [13:0] remote1_i,
    input  logic [13:0] remote1_q,
    input  logic        remote2_valid,
    input  logic [13:0] remote2_i,
    input  logic [13:0] remote2_q,
    input  logic        remote3_valid,
    input  logic [13:0] remote3_i,
    input  logic [13:0] remote3_q,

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

    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // resets
    logic reset_n;
    logic presetn_sync;

    ulc_reset_sync u_clk_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (reset_n)
    );

    ulc_reset_sync u_pclk_reset (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (presetn_sync)
    );

    // chains are stitched after placement
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = 8'd0;

    // input stage
    logic        frame_write_enable;
    logic [7:0]  frame_write_address;
    logic [27:0] frame_write_data;
    logic        processing_start;
    logic        running;
    logic [3:0]  missing_event;
    logic [3:0]  extra_event;

    ulc_input u_input (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .remote_sync         (remote_sync),
        .remote_valid        ({remote3_valid, remote2_valid, remote1_valid, remote0_valid}),
        .remote_i            ({remote3_i, remote2_i, remote1_i, remote0_i}),
        .remote_q            ({remote3_q, remote2_q, remote1_q, remote0_q}),
        .frame_write_enable  (frame_write_enable),
        .frame_write_address (frame_write_address),
        .frame_write_data    (frame_write_data),
        .processing_start    (processing_start),
        .running             (running),
        .missing_event       (missing_event),
        .extra_event         (extra_event)
    );

    // polyphase filter bank
    logic        filter_valid;
    logic        filter_first;
    logic [1:0]  filter_remote;
    logic [1:0]  filter_tag;
    logic [15:0] filter_i;
    logic [15:0] filter_q;

    ulc_polyphase #(
        .TAPS (TAPS)
    ) u_polyphase (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .frame_write_enable  (frame_write_enable),
        .frame_write_address (frame_write_address),
        .frame_write_data    (frame_write_data),
        .processing_start    (processing_start),
        .filter_valid        (filter_valid),
        .filter_first        (filter_first),
        .filter_remote       (filter_remote),
        .filter_tag          (filter_tag),
        .filter_i            (filter_i),
        .filter_q            (filter_q)
    );

    // fft
    logic        fft_valid;
    logic        fft_first;
    logic [5:0]  fft_position;
    logic [1:0]  fft_remote;
    logic [1:0]  fft_tag;
    logic [15:0] fft_i;
    logic [15:0] fft_q;

    ulc_fft64 u_fft (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .filter_valid  (filter_valid),
        .filter_first  (filter_first),
        .filter_remote (filter_remote),
        .filter_tag    (filter_tag),
        .filter_i      (filter_i),
        .filter_q      (filter_q),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_position  (fft_position),
        .fft_remote    (fft_remote),
        .fft_tag       (fft_tag),
        .fft_i         (fft_i),
        .fft_q         (fft_q)
    );

    // energy detector and gate
    logic [63:0]  cfg_threshold_on;
    logic [63:0]  cfg_threshold_off;
    logic [255:0] cfg_force_on;
    logic [255:0] cfg_force_off;
    logic         gated_valid;
    logic         gated_first;
    logic [1:0]   gated_remote;
    logic [5:0]   gated_channel;
    logic         gated_on;
    logic [15:0]  gated_i;
    logic [15:0]  gated_q;
    logic         detector_started;

    ulc_energy u_energy (
        .clk               (clk),
        .reset_n           (reset_n),
        .fft_valid         (fft_valid),
        .fft_first         (fft_first),
        .fft_position      (fft_position),
        .fft_remote        (fft_remote),
        .fft_tag           (fft_tag),
        .fft_i             (fft_i),
        .fft_q             (fft_q),
        .cfg_threshold_on  (cfg_threshold_on),
        .cfg_threshold_off (cfg_threshold_off),
        .cfg_force_on      (cfg_force_on),
        .cfg_force_off     (cfg_force_off),
        .gated_valid       (gated_valid),
        .gated_first       (gated_first),
        .gated_remote      (gated_remote),
        .gated_channel     (gated_channel),
        .gated_on          (gated_on),
        .gated_i           (gated_i),
        .gated_q           (gated_q),
        .detector_started  (detector_started)
    );

    // summing crossbar
    logic [7:0]  cfg_routing;
    logic [12:0] cfg_exponent_control;
    logic [1:0]  saturation_event;
    logic [7:0]  sector_exponent;

    ulc_crossbar u_crossbar (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .gated_valid          (gated_valid),
        .gated_first          (gated_first),
        .gated_remote         (gated_remote),
        .gated_channel        (gated_channel),
        .gated_on             (gated_on),
        .gated_i              (gated_i),
        .gated_q              (gated_q),
        .cfg_routing          (cfg_routing),
        .cfg_exponent_control (cfg_exponent_control),
        .sector0_valid        (sector0_valid),
        .sector0_first        (sector0_first),
        .sector0_i            (sector0_i),
        .sector0_q            (sector0_q),
        .sector0_exponent     (sector0_exponent),
        .sector1_valid        (sector1_valid),
        .sector1_first        (sector1_first),
        .sector1_i            (sector1_i),
        .sector1_q            (sector1_q),
        .sector1_exponent     (sector1_exponent),
        .saturation_event     (saturation_event),
        .sector_exponent      (sector_exponent)
    );

    // register file
    ulc_apb #(
        .TAPS (TAPS)
    ) u_apb (
        .pclk                 (pclk),
        .presetn_sync         (presetn_sync),
        .clk                  (clk),
        .reset_n              (reset_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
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
