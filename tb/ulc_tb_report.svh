  string test_name = "workload";
  int error_count = 0;
  int error_limit = 12;
  bit finished = 1'b0;

  task automatic end_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  initial void'($value$plusargs("error_limit=%d", error_limit));

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR test=%s cycle=%0d %s", test_name, cycle, message);
  endfunction

  // stop a failing run early, since mutants repeat every run
  always @(negedge clk) begin
    if (error_count >= error_limit && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %0d errors, run stopped", test_name, error_count);
      $finish;
    end
  end
