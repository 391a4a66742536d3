`timescale 1ns / 1ps

module ulc_apb_counter_tb;

  localparam int FULL = 65535;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic event_pulse = 1'b0;
  logic clear = 1'b0;
  logic [15:0] count;

  // +limit=N replaces the saturation value that the counter is held to
  int limit = FULL;
  int expected = 0;
  int errors = 0;
  longint checked = 0;

  ulc_apb_counter dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .event_pulse (event_pulse),
    .clear       (clear),
    .count       (count)
  );

  always #5.0 clk = ~clk;

  // expected count: clear first, then one event a cycle up to the limit
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) expected <= 0;
    else if (clear) expected <= 0;
    else if (event_pulse && expected < limit) expected <= expected + 1;
  end

  // compared away from the edges, at every cycle
  always @(negedge clk) begin
    checked++;
    if (count !== 16'(expected)) begin
      errors++;
      if (errors <= 10) $error("cycle %0d: count %0d, expected %0d", checked, count, expected);
    end
  end

  task automatic cycles(int count_of, bit events, bit clears);
    repeat (count_of) begin
      @(posedge clk);
      #1.0;
      event_pulse = events;
      clear = clears;
    end
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    cycles(3, 1'b1, 1'b0);
    #2.0 reset_n = 1'b1;

    // count up, pause, and clear with and without an event
    cycles(40, 1'b1, 1'b0);
    cycles(5, 1'b0, 1'b0);
    cycles(1, 1'b1, 1'b1);
    cycles(3, 1'b1, 1'b0);
    cycles(1, 1'b0, 1'b1);
    cycles(2, 1'b0, 1'b0);

    // to saturation and past it, with gaps on the way
    cycles(30000, 1'b1, 1'b0);
    cycles(7, 1'b0, 1'b0);
    cycles(FULL - 30000 + 200, 1'b1, 1'b0);
    if (count !== 16'hFFFF) begin
      errors++;
      $error("count %0d after %0d events, expected to hold at %0d", count, FULL + 200, FULL);
    end
    cycles(10, 1'b0, 1'b0);

    // a clear at saturation, in a cycle with an event, and counting again
    cycles(1, 1'b1, 1'b1);
    cycles(20, 1'b1, 1'b0);
    cycles(1, 1'b0, 1'b1);
    cycles(5, 1'b0, 1'b0);

    // back to saturation, then the reset clears it
    cycles(FULL + 10, 1'b1, 1'b0);
    #3.0 reset_n = 1'b0;
    #1.0;
    if (count !== 16'h0) begin
      errors++;
      $error("count %0d while reset_n is low", count);
    end
    cycles(3, 1'b1, 1'b0);
    #2.0 reset_n = 1'b1;
    cycles(8, 1'b1, 1'b0);
    cycles(2, 1'b0, 1'b0);

    $display("counter unit: %0d cycles checked, %0d errors", checked, errors);
    $display("counter unit: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
