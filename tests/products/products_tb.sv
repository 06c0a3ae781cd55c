// Self-checking unit testbench of the half-bin rotator and the FFT twiddle multiplier.
module products_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import channelizer_tables_pkg::*;

  // LIMITS
  localparam int RANDOM_SAMPLES = 20000;  // per design, after the directed corners
  localparam int ROTATOR_LATENCY = 3;
  localparam int TWIDDLE_LATENCY = 2;
  localparam int DRAIN_CYCLES = 8;
  localparam int REPORTED_FAILURES = 5;
  localparam int WATCHDOG_CYCLES = 400000;

  // CLOCK
  logic clk = 1'b0;

  initial
    forever begin
      #417 clk = 1'b1;
      #416 clk = 1'b0;
    end

  // ROTATOR
  logic               rotator_rst_n = 1'b0;
  logic               rotator_gate_open = 1'b1;
  logic               rotator_scan_en = 1'b0;
  logic               rotator_in_valid = 1'b0;
  logic [3:0]         rotator_in_branch = '0;
  logic signed [15:0] rotator_in_re = '0;
  logic signed [15:0] rotator_in_im = '0;
  logic               rotator_out_valid;
  logic [3:0]         rotator_out_branch;
  logic signed [15:0] rotator_out_re;
  logic signed [15:0] rotator_out_im;

  halfbin_rotator u_rotator (
    .clk        (clk),
    .rst_n      (rotator_rst_n),
    .gate_open  (rotator_gate_open),
    .scan_en    (rotator_scan_en),
    .in_valid   (rotator_in_valid),
    .in_branch  (rotator_in_branch),
    .in_re      (rotator_in_re),
    .in_im      (rotator_in_im),
    .out_valid  (rotator_out_valid),
    .out_branch (rotator_out_branch),
    .out_re     (rotator_out_re),
    .out_im     (rotator_out_im)
  );

  // TWIDDLE
  logic               twiddle_rst_n = 1'b0;
  logic               twiddle_gate_open = 1'b1;
  logic               twiddle_scan_en = 1'b0;
  logic               twiddle_in_valid = 1'b0;
  logic [3:0]         twiddle_in_index = '0;
  logic signed [17:0] twiddle_in_re = '0;
  logic signed [17:0] twiddle_in_im = '0;
  logic signed [15:0] twiddle_re = '0;
  logic signed [15:0] twiddle_im = '0;
  logic               twiddle_out_valid;
  logic [3:0]         twiddle_out_index;
  logic signed [18:0] twiddle_out_re;
  logic signed [18:0] twiddle_out_im;

  fft_twiddle u_twiddle (
    .clk        (clk),
    .rst_n      (twiddle_rst_n),
    .gate_open  (twiddle_gate_open),
    .scan_en    (twiddle_scan_en),
    .in_valid   (twiddle_in_valid),
    .in_index   (twiddle_in_index),
    .in_re      (twiddle_in_re),
    .in_im      (twiddle_in_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .out_valid  (twiddle_out_valid),
    .out_index  (twiddle_out_index),
    .out_re     (twiddle_out_re),
    .out_im     (twiddle_out_im)
  );

  // VERDICT
  int checks = 0;
  int failures = 0;
  int reported [string];

  task automatic fail(input string unit, input string check, input int edge_number, input string message);
    string key = {unit, " ", check};

    failures++;
    if (!reported.exists(key))
      reported[key] = 0;
    reported[key]++;
    if (reported[key] <= REPORTED_FAILURES)
      $display("PRODUCTS SIM FAIL dut=%s check=%s edge %0d: %s", unit, check, edge_number, message);
  endtask

  function automatic void stop(input string message);
    $display("PRODUCTS SIM FAIL: %s", message);
    $fatal(1);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    stop($sformatf("no verdict after %0d cycles", WATCHDOG_CYCLES));
  end

  // REFERENCE ARITHMETIC
  // The products are formed whole in 64 bits, rounded half up at bit 14 and
  // then saturated to 16 bits in the rotator. The twiddle keeps the low 19
  // bits as it does in the design, which matters only for coefficients
  // larger than the table's, where a part can pass 19 bits.
  function automatic longint rounded(input longint product);
    return (product + 64'sd8192) >>> 14;
  endfunction

  function automatic logic signed [15:0] saturated(input longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32767)
      return -16'sd32767;
    return value[15:0];
  endfunction

  function automatic logic [35:0] rotated(input logic [3:0] branch, input logic signed [15:0] re,
                                          input logic signed [15:0] im);
    longint product_re = longint'(re) * longint'(ROT_RE[branch]) - longint'(im) * longint'(ROT_IM[branch]);
    longint product_im = longint'(re) * longint'(ROT_IM[branch]) + longint'(im) * longint'(ROT_RE[branch]);

    return {branch, saturated(rounded(product_re)), saturated(rounded(product_im))};
  endfunction

  function automatic logic [41:0] turned(input logic [3:0] index, input logic signed [17:0] re,
                                         input logic signed [17:0] im, input logic signed [15:0] coefficient_re,
                                         input logic signed [15:0] coefficient_im);
    longint product_re = longint'(re) * longint'(coefficient_re) - longint'(im) * longint'(coefficient_im);
    longint product_im = longint'(re) * longint'(coefficient_im) + longint'(im) * longint'(coefficient_re);
    longint part_re = rounded(product_re);
    longint part_im = rounded(product_im);

    return {index, part_re[18:0], part_im[18:0]};
  endfunction

  // STIMULUS VALUES
  localparam logic signed [15:0] SAMPLE_CORNERS [7] = '{-16'sd32768, -16'sd32767, -16'sd1, 16'sd0, 16'sd1,
                                                         16'sd32766, 16'sd32767};
  localparam logic signed [17:0] PART_CORNERS [6] = '{-18'sd131072, -18'sd131071, -18'sd1, 18'sd0, 18'sd1,
                                                       18'sd131071};
  localparam logic [15:0] COEFFICIENT_CORNERS [16] = '{16'h8000, 16'h7FFF, 16'h0000, 16'hFFFF, 16'h0001,
                                                        16'h4000, 16'hC000, 16'h0080, 16'h00FF, 16'hFF00,
                                                        16'hFF80, 16'h7F80, 16'h7F00, 16'h80FF, 16'h8080,
                                                        16'h3BFF};
  localparam logic [7:0] LOW_BYTE_CORNERS [5] = '{8'h00, 8'hFF, 8'h80, 8'h7F, 8'h01};

  function automatic logic signed [15:0] random_sample();
    if ($urandom_range(3) == 0)
      return SAMPLE_CORNERS[$urandom_range(6)];
    return 16'($urandom);
  endfunction

  function automatic logic signed [17:0] random_part();
    if ($urandom_range(3) == 0)
      return PART_CORNERS[$urandom_range(5)];
    return 18'($urandom);
  endfunction

  function automatic logic signed [15:0] random_coefficient();
    case ($urandom_range(3))
      0: return TW_RE[$urandom_range(9)];
      1: return COEFFICIENT_CORNERS[$urandom_range(15)];
      2: return {8'($urandom), LOW_BYTE_CORNERS[$urandom_range(4)]};
      default: return 16'($urandom);
    endcase
  endfunction

  // The table's constants come in pairs, so a table twiddle keeps its
  // imaginary part with its real part.
  task automatic random_twiddle(output logic signed [15:0] coefficient_re, output logic signed [15:0] coefficient_im);
    int entry = $urandom_range(9);

    if ($urandom_range(1) == 0) begin
      coefficient_re = TW_RE[entry];
      coefficient_im = TW_IM[entry];
    end else begin
      coefficient_re = random_coefficient();
      coefficient_im = random_coefficient();
    end
  endtask

  // ROTATOR DRIVER
  // Every cycle gets fresh data on the inputs, valid or not, so that any
  // register that loads outside its sample shows at the outputs. gate_open
  // is high throughout reset, as the channelizer drives it.
  int rotator_resets = 0;
  int rotator_windows = 0;
  logic rotator_done = 1'b0;

  task automatic rotator_cycle(input logic valid, input logic reset, input logic open, input logic scan,
                               input logic [3:0] branch, input logic signed [15:0] re,
                               input logic signed [15:0] im);
    @(negedge clk);
    rotator_rst_n = !reset;
    rotator_gate_open = open || reset;
    rotator_scan_en = scan;
    rotator_in_valid = valid;
    rotator_in_branch = branch;
    rotator_in_re = re;
    rotator_in_im = im;
  endtask

  task automatic rotator_noise(input logic valid, input logic reset, input logic open, input logic scan);
    rotator_cycle(valid, reset, open, scan, 4'($urandom), random_sample(), random_sample());
  endtask

  task automatic rotator_gap(input int cycles);
    repeat (cycles)
      rotator_noise(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // A window opens the clock gates with gate_open or scan_en for one to six
  // cycles, with samples in flight and some entering.
  task automatic rotator_window();
    logic scan = ($urandom_range(2) == 0);

    rotator_windows++;
    repeat ($urandom_range(1, 6))
      rotator_noise($urandom_range(2) == 0, 1'b0, !scan, scan);
  endtask

  // A reset in mid-traffic drops the samples in flight and any offered
  // during it, and a sample follows in the first cycle after it.
  task automatic rotator_reset();
    rotator_resets++;
    repeat ($urandom_range(1, 4))
      rotator_noise($urandom_range(1) == 0, 1'b1, 1'b0, 1'b0);
    rotator_noise(1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  initial begin
    repeat (4)
      rotator_noise(1'b0, 1'b1, 1'b0, 1'b0);
    rotator_gap(2);

    for (int branch = 0; branch < 16; branch++)
      foreach (SAMPLE_CORNERS[r])
        foreach (SAMPLE_CORNERS[i]) begin
          rotator_cycle(1'b1, 1'b0, 1'b0, 1'b0, 4'(branch), SAMPLE_CORNERS[r], SAMPLE_CORNERS[i]);
          rotator_gap(2);
        end

    for (int n = 0; n < RANDOM_SAMPLES; n++) begin
      case ($urandom_range(99))
        0: rotator_reset();
        1, 2, 3: rotator_window();
        default: ;
      endcase
      rotator_gap($urandom_range(1) == 0 ? 2 : $urandom_range(5));
      rotator_noise(1'b1, 1'b0, 1'b0, 1'b0);
    end

    rotator_gap(DRAIN_CYCLES);
    rotator_done = 1'b1;
  end

  // TWIDDLE DRIVER
  int twiddle_resets = 0;
  int twiddle_windows = 0;
  logic twiddle_done = 1'b0;

  task automatic twiddle_cycle(input logic valid, input logic reset, input logic open, input logic scan,
                               input logic [3:0] index, input logic signed [17:0] re, input logic signed [17:0] im,
                               input logic signed [15:0] coefficient_re, input logic signed [15:0] coefficient_im);
    @(negedge clk);
    twiddle_rst_n = !reset;
    twiddle_gate_open = open || reset;
    twiddle_scan_en = scan;
    twiddle_in_valid = valid;
    twiddle_in_index = index;
    twiddle_in_re = re;
    twiddle_in_im = im;
    twiddle_re = coefficient_re;
    twiddle_im = coefficient_im;
  endtask

  task automatic twiddle_noise(input logic valid, input logic reset, input logic open, input logic scan);
    logic signed [15:0] coefficient_re;
    logic signed [15:0] coefficient_im;

    random_twiddle(coefficient_re, coefficient_im);
    twiddle_cycle(valid, reset, open, scan, 4'($urandom), random_part(), random_part(), coefficient_re,
                  coefficient_im);
  endtask

  task automatic twiddle_gap(input int cycles);
    repeat (cycles)
      twiddle_noise(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic twiddle_window();
    logic scan = ($urandom_range(2) == 0);

    twiddle_windows++;
    repeat ($urandom_range(1, 6))
      twiddle_noise($urandom_range(2) == 0, 1'b0, !scan, scan);
  endtask

  task automatic twiddle_reset();
    twiddle_resets++;
    repeat ($urandom_range(1, 4))
      twiddle_noise($urandom_range(1) == 0, 1'b1, 1'b0, 1'b0);
    twiddle_noise(1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  initial begin
    repeat (4)
      twiddle_noise(1'b0, 1'b1, 1'b0, 1'b0);
    twiddle_gap(2);

    for (int entry = 0; entry < 10; entry++)
      foreach (PART_CORNERS[r])
        foreach (PART_CORNERS[i]) begin
          twiddle_cycle(1'b1, 1'b0, 1'b0, 1'b0, 4'($urandom), PART_CORNERS[r], PART_CORNERS[i], TW_RE[entry],
                        TW_IM[entry]);
          twiddle_gap(1);
        end

    foreach (COEFFICIENT_CORNERS[cr])
      foreach (COEFFICIENT_CORNERS[ci])
        foreach (PART_CORNERS[r])
          foreach (PART_CORNERS[i]) begin
            twiddle_cycle(1'b1, 1'b0, 1'b0, 1'b0, 4'($urandom), PART_CORNERS[r], PART_CORNERS[i],
                          COEFFICIENT_CORNERS[cr], COEFFICIENT_CORNERS[ci]);
            twiddle_gap($urandom_range(2));
          end

    for (int n = 0; n < RANDOM_SAMPLES; n++) begin
      case ($urandom_range(99))
        0: twiddle_reset();
        1, 2, 3: twiddle_window();
        default: ;
      endcase
      twiddle_gap($urandom_range(1) == 0 ? 2 : $urandom_range(5));
      twiddle_noise(1'b1, 1'b0, 1'b0, 1'b0);
    end

    twiddle_gap(DRAIN_CYCLES);
    twiddle_done = 1'b1;
  end

  // SCOREBOARDS
  // Each accepted sample is due at the outputs a fixed number of edges
  // later. Outputs with out_valid low must hold, unless the edge that made
  // them had reset, gate_open or scan_en, because the result stage is
  // clocked only for a leaving sample or an open gate.
  typedef struct {
    int         due;
    logic [41:0] value;
  } expectation_t;

  int edge_number = 0;
  logic watching = 1'b0;

  expectation_t rotator_expected [$];
  int rotator_samples = 0;
  int rotator_dropped = 0;
  int rotator_holds = 0;
  logic rotator_hold_due = 1'b0;
  logic [35:0] rotator_last;

  expectation_t twiddle_expected [$];
  int twiddle_samples = 0;
  int twiddle_dropped = 0;
  int twiddle_holds = 0;
  logic twiddle_hold_due = 1'b0;
  logic [41:0] twiddle_last;

  always @(posedge clk) begin
    logic [35:0] rotator_now;
    logic [41:0] twiddle_now;

    rotator_now = {rotator_out_branch, rotator_out_re, rotator_out_im};
    twiddle_now = {twiddle_out_index, twiddle_out_re, twiddle_out_im};

    if (watching) begin
      if (rotator_expected.size() != 0 && rotator_expected[0].due < edge_number) begin
        fail("rotator", "missing", edge_number, $sformatf("no output for the sample due at edge %0d",
                                                          rotator_expected[0].due));
        void'(rotator_expected.pop_front());
      end
      if (rotator_out_valid === 1'b1) begin
        checks++;
        if (rotator_expected.size() == 0 || rotator_expected[0].due != edge_number)
          fail("rotator", "valid", edge_number, "an output with no sample due");
        else if (rotator_now !== rotator_expected[0].value[35:0])
          fail("rotator", "value", edge_number,
               $sformatf("branch %0d re %0d im %0d, expected branch %0d re %0d im %0d", rotator_out_branch,
                         rotator_out_re, rotator_out_im, rotator_expected[0].value[35:32],
                         $signed(rotator_expected[0].value[31:16]), $signed(rotator_expected[0].value[15:0])));
        if (rotator_expected.size() != 0 && rotator_expected[0].due == edge_number)
          void'(rotator_expected.pop_front());
      end else if (rotator_out_valid !== 1'b0) begin
        fail("rotator", "valid", edge_number, "out_valid unknown");
      end else if (rotator_hold_due) begin
        checks++;
        rotator_holds++;
        if (rotator_now !== rotator_last)
          fail("rotator", "hold", edge_number,
               $sformatf("outputs changed with no sample: branch %0d re %0d im %0d, held branch %0d re %0d im %0d",
                         rotator_out_branch, rotator_out_re, rotator_out_im, rotator_last[35:32],
                         $signed(rotator_last[31:16]), $signed(rotator_last[15:0])));
      end

      if (twiddle_expected.size() != 0 && twiddle_expected[0].due < edge_number) begin
        fail("twiddle", "missing", edge_number, $sformatf("no output for the sample due at edge %0d",
                                                          twiddle_expected[0].due));
        void'(twiddle_expected.pop_front());
      end
      if (twiddle_out_valid === 1'b1) begin
        checks++;
        if (twiddle_expected.size() == 0 || twiddle_expected[0].due != edge_number)
          fail("twiddle", "valid", edge_number, "an output with no sample due");
        else if (twiddle_now !== twiddle_expected[0].value)
          fail("twiddle", "value", edge_number,
               $sformatf("index %0d re %0d im %0d, expected index %0d re %0d im %0d", twiddle_out_index,
                         twiddle_out_re, twiddle_out_im, twiddle_expected[0].value[41:38],
                         $signed(twiddle_expected[0].value[37:19]), $signed(twiddle_expected[0].value[18:0])));
        if (twiddle_expected.size() != 0 && twiddle_expected[0].due == edge_number)
          void'(twiddle_expected.pop_front());
      end else if (twiddle_out_valid !== 1'b0) begin
        fail("twiddle", "valid", edge_number, "out_valid unknown");
      end else if (twiddle_hold_due) begin
        checks++;
        twiddle_holds++;
        if (twiddle_now !== twiddle_last)
          fail("twiddle", "hold", edge_number,
               $sformatf("outputs changed with no sample: index %0d re %0d im %0d, held index %0d re %0d im %0d",
                         twiddle_out_index, twiddle_out_re, twiddle_out_im, twiddle_last[41:38],
                         $signed(twiddle_last[37:19]), $signed(twiddle_last[18:0])));
      end
    end

    // inputs at this edge
    rotator_last = rotator_now;
    rotator_hold_due = rotator_rst_n && !rotator_gate_open && !rotator_scan_en;
    if (!rotator_rst_n) begin
      rotator_dropped += rotator_expected.size() + int'(rotator_in_valid);
      rotator_expected.delete();
    end else if (rotator_in_valid) begin
      rotator_samples++;
      rotator_expected.push_back('{edge_number + ROTATOR_LATENCY,
                                   42'(rotated(rotator_in_branch, rotator_in_re, rotator_in_im))});
    end

    twiddle_last = twiddle_now;
    twiddle_hold_due = twiddle_rst_n && !twiddle_gate_open && !twiddle_scan_en;
    if (!twiddle_rst_n) begin
      twiddle_dropped += twiddle_expected.size() + int'(twiddle_in_valid);
      twiddle_expected.delete();
    end else if (twiddle_in_valid) begin
      twiddle_samples++;
      twiddle_expected.push_back('{edge_number + TWIDDLE_LATENCY,
                                   turned(twiddle_in_index, twiddle_in_re, twiddle_in_im, twiddle_re, twiddle_im)});
    end

    edge_number++;
  end

  // MAIN
  initial begin
    // Checks start once the first reset has reached the valid pipelines.
    @(posedge rotator_rst_n);
    @(posedge clk);
    watching = 1'b1;

    wait (rotator_done && twiddle_done);
    @(posedge clk);

    if (rotator_expected.size() != 0 || twiddle_expected.size() != 0)
      fail("both", "missing", edge_number, $sformatf("%0d rotator and %0d twiddle samples never left",
                                                     rotator_expected.size(), twiddle_expected.size()));
    $display("products sim rotator: %0d samples, %0d dropped by %0d resets, %0d hold checks, %0d gate windows",
             rotator_samples, rotator_dropped, rotator_resets, rotator_holds, rotator_windows);
    $display("products sim twiddle: %0d samples, %0d dropped by %0d resets, %0d hold checks, %0d gate windows",
             twiddle_samples, twiddle_dropped, twiddle_resets, twiddle_holds, twiddle_windows);
    if (checks == 0)
      stop("no check was made");
    if (failures != 0)
      stop($sformatf("%0d of %0d checks failed", failures, checks));
    $display("PRODUCTS SIM PASS: %0d checks", checks);
    $finish;
  end

endmodule
