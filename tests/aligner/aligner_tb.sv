// Self-checking unit testbench of the input aligner against the model's vectors.
module aligner_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int REPORTED_FAILURES = 5;

  // CLOCK
  logic clk = 1'b0;

  initial
    forever begin
      #471 clk = 1'b1;
      #470 clk = 1'b0;
    end

  // DESIGN
  logic            pairing_reset_n = 1'b0;
  logic            reset_n = 1'b0;
  logic            test_enable = 1'b0;
  logic            accepting = 1'b0;
  logic            configured = 1'b0;
  logic [3:0]      chain_mask = '0;
  logic [3:0]      sample_valid = '0;
  logic [3:0][9:0] sample_i = '0;
  logic [3:0][9:0] sample_q = '0;
  logic [3:0]      release_valid;
  logic [3:0][9:0] release_i;
  logic [3:0][9:0] release_q;
  logic            align_error;

  input_aligner u_aligner (
    .clk             (clk),
    .pairing_reset_n (pairing_reset_n),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .accepting       (accepting),
    .configured      (configured),
    .chain_mask      (chain_mask),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .release_valid   (release_valid),
    .release_i       (release_i),
    .release_q       (release_q),
    .align_error     (align_error)
  );

  // VERDICT
  int checks = 0;
  int failures = 0;
  int reported [string];

  task automatic fail(input string check, input int cycle, input string message);
    failures++;
    if (!reported.exists(check))
      reported[check] = 0;
    reported[check]++;
    if (reported[check] <= REPORTED_FAILURES)
      $display("ALIGNER SIM FAIL check=%s cycle %0d: %s", check, cycle, message);
  endtask

  function automatic void stop(input string message);
    $display("ALIGNER SIM FAIL: %s", message);
    $fatal(1);
  endfunction

  // COMPARISON
  // Each expected line holds the outputs after its own cycle's edge, so it
  // is compared at the falling edge that follows. Data are compared only for
  // a released set, because the release registers load only then.
  typedef logic [84:0] expected_t;

  int released = 0;
  int error_cycles = 0;

  task automatic compare(input int cycle, input expected_t expected);
    logic [3:0]      valid_expected;
    logic            error_expected;
    logic [3:0][9:0] i_expected;
    logic [3:0][9:0] q_expected;

    {valid_expected, error_expected, i_expected, q_expected} = expected;

    checks++;
    if (release_valid !== valid_expected)
      fail("valid", cycle, $sformatf("release_valid %b, expected %b", release_valid, valid_expected));

    checks++;
    if (align_error !== error_expected)
      fail("error", cycle, $sformatf("align_error %b, expected %b", align_error, error_expected));
    error_cycles += int'(error_expected);

    if (valid_expected == 4'b1111 && release_valid === 4'b1111) begin
      checks++;
      released++;
      if (release_i !== i_expected || release_q !== q_expected)
        fail("data", cycle, $sformatf("i %h q %h, expected i %h q %h", release_i, release_q, i_expected,
                                      q_expected));
    end
  endtask

  // MAIN
  initial begin
    string      folder;
    int         stimulus_file;
    int         expected_file;
    int         cycle;
    logic [92:0] stimulus;
    expected_t  expected;
    expected_t  pending;

    if (!$value$plusargs("vectors=%s", folder))
      stop("no +vectors= folder");
    stimulus_file = $fopen({folder, "/stimulus.hex"}, "r");
    expected_file = $fopen({folder, "/expected.hex"}, "r");
    if (stimulus_file == 0 || expected_file == 0)
      stop($sformatf("the vectors in %s can't be read", folder));

    cycle = 0;
    while ($fscanf(stimulus_file, "%h\n", stimulus) == 1) begin
      if ($fscanf(expected_file, "%h\n", expected) != 1)
        stop($sformatf("no expected line for cycle %0d", cycle));
      @(negedge clk);
      if (cycle > 0)
        compare(cycle - 1, pending);
      {pairing_reset_n, reset_n, test_enable, accepting, configured, chain_mask, sample_valid, sample_i,
       sample_q} = stimulus;
      pending = expected;
      cycle++;
    end
    if (cycle > 0) begin
      @(negedge clk);
      compare(cycle - 1, pending);
    end
    if ($fscanf(expected_file, "%h\n", expected) == 1)
      stop($sformatf("more expected lines than the %0d stimulus lines", cycle));
    $fclose(stimulus_file);
    $fclose(expected_file);

    $display("aligner sim: %0d cycles, %0d sets taken, %0d cycles with the error", cycle, released,
             error_cycles);
    $display("aligner: %0d checks, %0d failed", checks, failures);
    if (checks == 0)
      stop("no check was made");
    if (failures != 0)
      stop($sformatf("%0d of %0d checks failed (valid %0d, data %0d, error %0d)", failures, checks,
                     reported.exists("valid") ? reported["valid"] : 0, reported.exists("data") ? reported["data"] : 0,
                     reported.exists("error") ? reported["error"] : 0));
    $display("ALIGNER SIM PASS: %0d checks", checks);
    $finish;
  end

endmodule
