`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int ROUND = 256;
  localparam int APB_TIMEOUT = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #6.51 clk = ~clk;

  // pclk starts off the clk grid
  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // data pins are unknown whenever their valid or select is low
  logic remote_sync = 1'b0;
  logic remote_valid [4];
  logic [13:0] remote_i [4];
  logic [13:0] remote_q [4];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;

  logic sector0_valid, sector1_valid, sector0_first, sector1_first;
  logic [15:0] sector0_i, sector0_q, sector1_i, sector1_q;
  logic [3:0] sector0_exponent, sector1_exponent;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;
  logic [7:0] scan_out;

  initial begin
    for (int r = 0; r < 4; r++) begin
      remote_valid[r] = 1'b0;
      remote_i[r] = 'x;
      remote_q[r] = 'x;
    end
  end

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
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // checks on every edge once both resets have been applied
  bit checking = 1'b0;
  string phase = "reset";
  int clk_checked = 0;
  int pclk_checked = 0;
  int unknown [string];

  function automatic void note(string name, logic value);
    if (!$isunknown(value)) return;
    if (!unknown.exists(name)) unknown[name] = 0;
    unknown[name]++;
    if (unknown[name] <= 3) $display("unknown %s at %0.1f ns, %s", name, $realtime, phase);
  endfunction

  int valid_cycles = 0;
  int transfers = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking) begin
      clk_checked++;
      if (sector0_valid === 1'b1) valid_cycles++;
      note("sector0_valid", sector0_valid);
      note("sector0_first", sector0_first);
      note("sector1_valid", sector1_valid);
      note("sector1_first", sector1_first);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_checked++;
      note("apb_pready", apb_pready);
      note("apb_pslverr", apb_pslverr);
    end
  end

  // one sample a slot from every remote, at a random phase of the slot, and the round sync
  bit traffic = 1'b0;
  always @(posedge clk) begin
    static int slot_phase = 0;
    static int round_cycle = 0;
    remote_sync <= traffic && round_cycle == 0;
    round_cycle = (round_cycle + 1) % 256;
    static int chosen [4] = '{0, 1, 2, 3};
    for (int r = 0; r < 4; r++) begin
      if (traffic && slot_phase == chosen[r]) begin
        remote_valid[r] <= 1'b1;
        remote_i[r] <= 14'($urandom);
        remote_q[r] <= 14'($urandom);
      end else begin
        remote_valid[r] <= 1'b0;
        remote_i[r] <= 'x;
        remote_q[r] <= 'x;
      end
    end
    slot_phase = (slot_phase + 1) % 4;
    if (slot_phase == 0) begin
      for (int r = 0; r < 4; r++) chosen[r] = $urandom_range(0, 3);
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 'x;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready === 1'b1) transfers++;
    if (apb_pready === 1'b1 && apb_pslverr === 1'b1) errors++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  // reads of the ID, writes of thresholds and routing, an unmapped address, repeated
  bit bus_busy = 1'b0;
  always begin
    wait (bus_busy);
    apb_transfer(1'b0, 12'h000, 'x);
    apb_transfer(1'b1, 12'h010, $urandom);
    apb_transfer(1'b1, 12'h040, 32'h0000_00FF);
    apb_transfer(1'b0, 12'h010, 'x);
    apb_transfer(1'b0, 12'h050, 'x);
    apb_transfer(1'b1, 12'h000, 32'h1);
    apb_transfer(1'b0, 12'h100, 'x);
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int failed;

    // both resets from time 0, released in their own domains
    clk_cycles(8);
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    checking = 1'b1;

    phase = "idle after reset";
    clk_cycles(3 * ROUND);

    phase = "traffic";
    traffic = 1'b1;
    bus_busy = 1'b1;
    clk_cycles(10 * ROUND);

    phase = "rst_n alone in traffic";
    @(negedge clk) rst_n = 1'b0;
    clk_cycles(20);
    @(negedge clk) rst_n = 1'b1;
    phase = "traffic after rst_n";
    clk_cycles(3 * ROUND);

    phase = "presetn alone in traffic";
    @(negedge pclk) presetn = 1'b0;
    repeat (10) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    phase = "traffic after presetn";
    clk_cycles(3 * ROUND);

    phase = "idle after traffic";
    traffic = 1'b0;
    bus_busy = 1'b0;
    clk_cycles(2 * ROUND);

    failed = 0;
    foreach (unknown[name]) begin
      $display("FAIL %s: unknown on %0d checked edges", name, unknown[name]);
      failed++;
    end
    $display("%s edges: %0d clk and %0d pclk edges checked after reset, %0d cycles of sector0_valid, %0d APB transfers (%0d with pslverr)",
             failed ? "FAIL" : "PASS", clk_checked, pclk_checked, valid_cycles, transfers, errors);
    if (failed > 0) begin
      $display("reset four-state: FAIL");
      $fatal(1);
    end
    $display("reset four-state: PASS");
    $finish;
  end

endmodule
