`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int COMPARED = 256;

  // one 25 MHz waveform on clk and pclk
  logic clock = 1'b0;
  always #(PERIOD / 2.0) clock = ~clock;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic sector0_valid, sector1_valid, sector0_first, sector1_first;
  logic [15:0] sector0_i, sector0_q, sector1_i, sector1_q;
  logic [3:0] sector0_exponent, sector1_exponent;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;

  // shift mode: resets held released, functional inputs held low
  topsail_ulc dut (
    .clk              (clock),
    .rst_n            (1'b1),
    .remote_sync      (1'b0),
    .remote0_valid    (1'b0),
    .remote0_i        (14'd0),
    .remote0_q        (14'd0),
    .remote1_valid    (1'b0),
    .remote1_i        (14'd0),
    .remote1_q        (14'd0),
    .remote2_valid    (1'b0),
    .remote2_i        (14'd0),
    .remote2_q        (14'd0),
    .remote3_valid    (1'b0),
    .remote3_i        (14'd0),
    .remote3_q        (14'd0),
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
    .pclk             (clock),
    .presetn          (1'b1),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // the shift count that reproduces the pattern at scan_out over the whole run, or -1
  function automatic int measured(int chain, int cycles);
    bit same;
    for (int d = 1; d + COMPARED <= cycles; d++) begin
      same = 1'b1;
      for (int m = d; m < cycles && same; m++) begin
        if (seen[chain][m] !== logic'(sent[chain][m - d])) same = 1'b0;
      end
      if (same) return d;
    end
    return -1;
  endfunction

  initial begin : shift
    int longest;
    int cycles;
    int failed;
    int found;
    int wrong;
    int unknown;

    longest = 0;
    failed = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("FAIL setup: no stitched length for chain %0d (+length%0d)", c, c);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 32'h2545_F491 ^ (32'h9E37_79B9 * (c + 1));
    end
    cycles = longest + COMPARED + 1;

    // Sample at each falling edge what the last rising edge shifted out, then present the next bit.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c].push_back(scan_out[c]);
        sent[c].push_back(next_bit(c));
        scan_in[c] = sent[c][n];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      found = measured(c, cycles);
      wrong = 0;
      unknown = 0;
      for (int m = length[c]; m < length[c] + COMPARED; m++) begin
        if ($isunknown(seen[c][m])) unknown++;
        else if (seen[c][m] !== logic'(sent[c][m - length[c]])) wrong++;
      end
      if (found == length[c] && wrong == 0 && unknown == 0) begin
        $display("PASS chain%0d: %0d bits shifted through %0d flops, as stitched", c, COMPARED, found);
      end else begin
        failed++;
        if (found < 0) begin
          $display("FAIL chain%0d: broken, no shift count reproduces the pattern; at the stitched %0d, %0d of %0d bits wrong and %0d unknown",
                   c, length[c], wrong, COMPARED, unknown);
        end else begin
          $display("FAIL chain%0d: the pattern comes through after %0d shifts, stitched %0d", c, found, length[c]);
        end
      end
    end

    if (failed > 0) begin
      $display("scan shift: FAIL (%0d of %0d chains)", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
