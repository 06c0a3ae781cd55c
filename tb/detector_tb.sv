// Self-checking testbench of the detector partition, driven and observed at its own ports.
module detector_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // CASE FILES
  // detector_cases.txt names the cases. A cycles file holds a header line with its line count and
  // then one line per cycle that changes something, {idle cycles after it, alignment error expected
  // before its edge (0, 1, or 2 for either), rst_n, cfg_valid, configuration, chain 3 ... chain 0}.
  // The configuration is {primary, PIFS, ed threshold, power floor, pd threshold, mask} and a chain
  // {valid, subchannel, corr_re, corr_im, power, energy}. In idle cycles every strobe is low and
  // everything else holds. A words file holds a header line with its word count and then one line
  // per word, {edge of its frame's last metric, word}, edges counted from the case's first line.
  localparam string CASE_FOLDER = "tests/cases/";
  localparam int LINE_BITS = 440;
  localparam int MOST_LINES = 4096;
  localparam int MOST_WORDS = 512;
  localparam int CONFIGURATION_LSB = 340;
  localparam int CHAIN_BITS = 85;
  localparam logic [1:0] ALIGN_EITHER = 2'd2;

  // LIMITS
  localparam int LATENCY_LIMIT = 12;  // the detector's share of the latency in the specification
  localparam int DRAIN_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int REPORTED_FAILURES = 5;

  // CLOCK
  logic clk = 1'b0;

  initial
    forever begin
      #471 clk = 1'b1;
      #470 clk = 1'b0;
    end

  // DESIGN
  logic        rst_n = 1'b0;
  logic [3:0]  metric_valid = '0;
  logic [3:0]  metric_subchannel [4];
  logic [19:0] metric_corr_re [4];
  logic [19:0] metric_corr_im [4];
  logic [19:0] metric_power [4];
  logic [19:0] metric_energy [4];
  logic        cfg_valid = 1'b0;
  logic [79:0] cfg_values = '0;
  logic [51:0] cca_word;
  logic        cca_valid;
  logic        align_error;
  logic [3:0]  scan_out;

  initial
    for (int c = 0; c < 4; c++) begin
      metric_subchannel[c] = '0;
      metric_corr_re[c] = '0;
      metric_corr_im[c] = '0;
      metric_power[c] = '0;
      metric_energy[c] = '0;
    end

  detector dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .metric0_valid      (metric_valid[0]),
    .metric0_subchannel (metric_subchannel[0]),
    .metric0_corr_re    (metric_corr_re[0]),
    .metric0_corr_im    (metric_corr_im[0]),
    .metric0_power      (metric_power[0]),
    .metric0_energy     (metric_energy[0]),
    .metric1_valid      (metric_valid[1]),
    .metric1_subchannel (metric_subchannel[1]),
    .metric1_corr_re    (metric_corr_re[1]),
    .metric1_corr_im    (metric_corr_im[1]),
    .metric1_power      (metric_power[1]),
    .metric1_energy     (metric_energy[1]),
    .metric2_valid      (metric_valid[2]),
    .metric2_subchannel (metric_subchannel[2]),
    .metric2_corr_re    (metric_corr_re[2]),
    .metric2_corr_im    (metric_corr_im[2]),
    .metric2_power      (metric_power[2]),
    .metric2_energy     (metric_energy[2]),
    .metric3_valid      (metric_valid[3]),
    .metric3_subchannel (metric_subchannel[3]),
    .metric3_corr_re    (metric_corr_re[3]),
    .metric3_corr_im    (metric_corr_im[3]),
    .metric3_power      (metric_power[3]),
    .metric3_energy     (metric_energy[3]),
    .cfg_valid          (cfg_valid),
    .cfg_chain_mask     (cfg_values[3:0]),
    .cfg_pd_threshold   (cfg_values[19:4]),
    .cfg_power_floor    (cfg_values[41:20]),
    .cfg_ed_threshold   (cfg_values[63:42]),
    .cfg_pifs_frames    (cfg_values[75:64]),
    .cfg_primary        (cfg_values[79:76]),
    .cca_word           (cca_word),
    .cca_valid          (cca_valid),
    .align_error        (align_error),
    .scan_en            (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out)
  );

  // FAULTS
  // +perturb=CLASS makes one class of expectation wrong in every case, so
  // that a run shows each check failing: word, count, align, latency or
  // watchdog.
  string perturb = "";
  int latency_limit = LATENCY_LIMIT;
  int watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    void'($value$plusargs("perturb=%s", perturb));
    if (perturb == "latency")
      latency_limit = 4;
    if (perturb == "watchdog")
      watchdog_cycles = 1000;
  end

  // VERDICT
  string case_name = "";
  int case_index = 0;
  int case_edge = 0;
  int checks = 0;
  int failures = 0;
  int case_failures = 0;
  longint total_cycles = 0;

  task automatic fail(input string check, input string message);
    failures++;
    case_failures++;
    if (case_failures <= REPORTED_FAILURES)
      $display("DETECTOR SIM FAIL case=%s check=%s edge %0d: %s", case_name, check, case_edge, message);
  endtask

  function automatic void stop(input string message);
    $display("DETECTOR SIM FAIL: %s", message);
    $fatal(1);
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    total_cycles <= total_cycles + 1;
    if (total_cycles >= watchdog_cycles) begin
      $display("DETECTOR SIM FAIL case=%s check=watchdog edge %0d: no verdict after %0d cycles", case_name, case_edge,
               watchdog_cycles);
      stop($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end
  end

  // WORD MONITOR
  // Outputs are read and inputs driven at the falling edge, so case_edge is
  // the last rising edge that the outputs reflect.
  logic [LINE_BITS-1:0] cycle_memory [MOST_LINES + 1];
  logic [95:0]          word_memory [MOST_WORDS + 1];
  int  word_count = 0;
  int  word_index = 0;
  bit  running = 1'b0;
  bit  watching = 1'b0;

  always @(posedge clk)
    if (running)
      case_edge <= case_edge + 1;

  always @(negedge clk) begin
    if (watching && $isunknown(cca_valid))
      fail("word", "cca_valid unknown");
    if (running && cca_valid === 1'b1) begin
      if (word_index >= word_count) begin
        checks++;
        fail("count", $sformatf("word %0d %h beyond the %0d expected", word_index, cca_word, word_count));
      end else begin
        logic [51:0] expected;
        int          latency;
        expected = word_memory[word_index + 1][51:0];
        latency = case_edge - int'(word_memory[word_index + 1][95:64]);
        checks += 2;
        if (cca_word !== expected)
          fail("word", $sformatf("word %0d is %h, expected %h", word_index, cca_word, expected));
        if (latency < 1 || latency > latency_limit)
          fail("latency", $sformatf("word %0d came %0d cycles after its frame's last metric, limit %0d",
                                    word_index, latency, latency_limit));
      end
      word_index++;
    end
  end

  // DRIVER
  task automatic drive(input logic [LINE_BITS-1:0] line);
    rst_n = line[421];
    cfg_valid = line[420];
    cfg_values = line[419:CONFIGURATION_LSB];
    for (int c = 0; c < 4; c++) begin
      logic [CHAIN_BITS-1:0] chain;
      chain = line[c * CHAIN_BITS +: CHAIN_BITS];
      metric_valid[c] = chain[84];
      metric_subchannel[c] = chain[83:80];
      metric_corr_re[c] = chain[79:60];
      metric_corr_im[c] = chain[59:40];
      metric_power[c] = chain[39:20];
      metric_energy[c] = chain[19:0];
    end
  endtask

  task automatic idle();
    cfg_valid = 1'b0;
    metric_valid = '0;
  endtask

  // CASES
  task automatic run_case(input string name);
    int lines;
    int align_checks;
    int last_align;
    case_name = name;
    case_failures = 0;
    cycle_memory[0] = 'x;
    word_memory[0] = 'x;
    $readmemh({CASE_FOLDER, "detector_", name, "_cycles.hex"}, cycle_memory);
    $readmemh({CASE_FOLDER, "detector_", name, "_words.hex"}, word_memory);
    if ($isunknown(cycle_memory[0]) || cycle_memory[0] == 0 || cycle_memory[0] > MOST_LINES)
      stop($sformatf("case %s has no readable cycles file", name));
    if ($isunknown(word_memory[0]) || word_memory[0] > MOST_WORDS)
      stop($sformatf("case %s has no readable words file", name));
    lines = int'(cycle_memory[0]);
    word_count = int'(word_memory[0]);
    word_index = 0;
    align_checks = 0;
    last_align = 0;
    for (int n = 1; n <= lines; n++)
      if (cycle_memory[n][423:422] != ALIGN_EITHER)
        last_align = n;

    if (perturb == "word")
      word_memory[word_count / 2 + 1][case_index % 52] ^= 1'b1;
    if (perturb == "count")
      word_count++;

    @(negedge clk);
    case_edge = -1;
    running = 1'b1;
    for (int n = 1; n <= lines; n++) begin
      logic [LINE_BITS-1:0] line;
      logic [1:0]           align;
      line = cycle_memory[n];
      if ($isunknown(line))
        stop($sformatf("case %s: line %0d of its cycles file is unreadable", name, n));
      align = line[423:422];
      if (perturb == "align" && n == last_align)
        align = ~align & 2'b01;
      if (align != ALIGN_EITHER) begin
        checks++;
        align_checks++;
        if (align_error !== align[0])
          fail("align", $sformatf("align_error is %b, expected %b", align_error, align[0]));
      end
      drive(line);
      for (int k = 0; k < int'(line[439:424]); k++) begin
        @(negedge clk);
        idle();
      end
      @(negedge clk);
      idle();
    end

    repeat (DRAIN_CYCLES)
      @(negedge clk);
    checks++;
    if (word_index != word_count)
      fail("count", $sformatf("%0d words, expected %0d", word_index, word_count));
    running = 1'b0;
    $display("detector sim case %s: %0d lines, %0d words, %0d alignment checks, %0d cycles, %0d failed",
             name, lines, word_count, align_checks, case_edge + 1, case_failures);
  endtask

  // MAIN
  initial begin
    int    list;
    string text;
    string names [$];

    list = $fopen({CASE_FOLDER, "detector_cases.txt"}, "r");
    if (list == 0)
      stop("no case list");
    while ($fgets(text, list) != 0) begin
      if (text.len() > 0 && text[text.len() - 1] == "\n")
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || text.substr(0, 1) == "//")
        continue;
      names.push_back(text);
    end
    $fclose(list);
    if (names.size() == 0)
      stop("the case list names no case");

    // A reset before the first case leaves every output known.
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    watching = 1'b1;

    foreach (names[n]) begin
      case_index = n;
      run_case(names[n]);
    end

    if (failures != 0)
      stop($sformatf("%0d of %0d checks failed over %0d cases", failures, checks, names.size()));
    $display("DETECTOR SIM PASS: %0d checks", checks);
    $finish;
  end

endmodule
