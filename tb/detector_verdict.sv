// Sign-off's pass line for the detector testbench, given only when its whole case list ran clean.
module detector_verdict (
  input int     checks,
  input int     failures,
  input bit     running,
  input longint total_cycles,
  input int     watchdog_cycles
);

  // CASE LIST
  // The testbench stops on a missing case without a failure count, so the
  // names are counted here. Cases are counted as they start, because the
  // last one ends in the time step of $finish.
  int listed = 0;
  int started = 0;

  initial begin
    int    list;
    string text;

    list = $fopen("tests/cases/detector_cases.txt", "r");
    if (list != 0) begin
      while ($fgets(text, list) != 0) begin
        if (text.len() > 0 && text[text.len() - 1] == "\n")
          text = text.substr(0, text.len() - 2);
        if (text.len() != 0 && text.substr(0, 1) != "//")
          listed++;
      end
      $fclose(list);
    end
  end

  always @(posedge running)
    started++;

  // VERDICT
  final
    if (listed > 0 && started == listed && !running && checks > 0 && failures == 0
        && total_cycles < longint'(watchdog_cycles))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d cases finished, %0d of %0d checks failed", started - int'(running), listed,
               failures, checks);

endmodule

bind detector_tb detector_verdict u_verdict (
  .checks          (checks),
  .failures        (failures),
  .running         (running),
  .total_cycles    (total_cycles),
  .watchdog_cycles (watchdog_cycles)
);
