`timescale 1ns / 1ps

module topsail_ulc_tb;

  localparam int TAPS = 6;
  localparam int REMOTES = 4;
  localparam int CHANNELS = 64;
  localparam int ROUND_CYCLES = 256;
  localparam int RING = 16;
  localparam int HISTORY = 8192;
  localparam int MAX_LATENCY = 420;
  localparam longint NEVER = 64'sd1 << 60;

  // clocks and resets
  real clk_period = 13.02;
  real pclk_period = 20.0;
  logic clk = 1'b0;
  bit clk_held = 1'b0;
  logic pclk = 1'b0;
  bit pclk_held = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;

  // west pins
  logic remote_sync = 1'b0;
  logic remote_valid [REMOTES];
  logic [13:0] remote_i [REMOTES];
  logic [13:0] remote_q [REMOTES];

  // east pins
  logic sector0_valid, sector1_valid;
  logic sector0_first, sector1_first;
  logic [15:0] sector0_i, sector0_q, sector1_i, sector1_q;
  logic [3:0] sector0_exponent, sector1_exponent;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;

  // scan held off
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  topsail_ulc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .remote_sync      (remote_sync),
    .remote0_valid    (remote_valid[0]),
    .remote0_i        (remote_i[0]),
    .remote0_q        (remote_q[0]),
    .remote1_valid    (remote_valid[1]),
    .remote1_i        (remote_i[1]),
    .remote1_q        (remote_q[1]),
    .remote2_valid    (remote_valid[2]),
    .remote2_i        (remote_i[2]),
    .remote2_q        (remote_q[2]),
    .remote3_valid    (remote_valid[3]),
    .remote3_i        (remote_i[3]),
    .remote3_q        (remote_q[3]),
    .sector0_valid    (sector0_valid),
    .sector0_first    (sector0_first),
    .sector0_i        (sector0_i),
    .sector0_q        (sector0_q),
    .sector0_exponent (sector0_exponent),
    .sector1_valid    (sector1_valid),
    .sector1_first    (sector1_first),
    .sector1_i        (sector1_i),
    .sector1_q        (sector1_q),
    .sector1_exponent (sector1_exponent),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `include "ulc_tb_report.svh"
  `include "ulc_tb_reference.svh"
  `include "ulc_tb_stimulus.svh"
  `include "ulc_tb_monitor.svh"
  `include "ulc_tb_apb.svh"
  `include "ulc_tb_tests.svh"

  // clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    forever begin
      #(clk_period / 2.0) clk = ~clk;
      if (!clk && clk_held) wait (!clk_held);
    end
  end

  // pclk starts off the clk grid so the two clocks drift through every phase
  initial begin
    #(3.7);
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
      if (!pclk && pclk_held) wait (!pclk_held);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

endmodule
