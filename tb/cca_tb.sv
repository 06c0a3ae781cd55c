// Self-checking testbench of the CCA engine, driven and observed at the ports of cca_top.
module cca_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CHAIN_MASK_ADDRESS = 12'h004;
  localparam logic [11:0] PD_THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] POWER_FLOOR_ADDRESS = 12'h00C;
  localparam logic [11:0] ED_THRESHOLD_ADDRESS = 12'h010;
  localparam logic [11:0] PIFS_FRAMES_ADDRESS = 12'h014;
  localparam logic [11:0] PRIMARY_ADDRESS = 12'h018;
  localparam logic [11:0] STATUS_ADDRESS = 12'h01C;
  localparam logic [11:0] BIST_CTRL_ADDRESS = 12'h020;
  localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h024;
  localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'hCCA70004;
  localparam logic [3:0] CHAIN_MASK_DEFAULT = 4'hF;
  localparam logic [15:0] PD_THRESHOLD_DEFAULT = 16'h4000;
  localparam logic [21:0] POWER_FLOOR_DEFAULT = 22'h000040;
  localparam logic [21:0] ED_THRESHOLD_DEFAULT = 22'h010000;
  localparam logic [11:0] PIFS_FRAMES_DEFAULT = 12'd500;
  localparam logic [3:0] PRIMARY_DEFAULT = 4'd0;

  localparam int STATUS_READY = 0;
  localparam int STATUS_TRANSFER = 2;
  localparam int BIST_DONE = 1;

  // CASE FILES
  // A samples file holds a header line {configurations, ed burst frame, pd burst frame, count}, the
  // configuration of the case and then the further configurations that events name, each a line
  // {primary, PIFS, mask, pd threshold, power floor, ed threshold}, and last one line per sample set,
  // {event, chain 3 ... chain 0} with each chain {I, Q}. A words file holds a header line
  // {candidates, words required, words per candidate} and then the candidates' words, one after another.
  localparam int MOST_CONFIGURATIONS = 64;
  localparam int WORD_HEADER = 1;
  localparam int MOST_SAMPLES = 8192;
  localparam int MOST_WORDS = 16384;
  localparam int MOST_FRAMES = MOST_SAMPLES / 16;
  localparam int MOST_CANDIDATES = 256;

  // EVENTS
  // Pause events stop the stream long enough to empty the aligner. The sample
  // of a launch event carries the change in its own input cycle.
  localparam logic [3:0] EVENT_PAUSE_SKEW = 4'd1;      // argument: two bits of delay per chain
  localparam logic [3:0] EVENT_PAUSE_MASK = 4'd2;      // argument: chain mask
  localparam logic [3:0] EVENT_DEAD_CHAIN = 4'd3;      // argument: sets that the live chains send alone
  localparam logic [3:0] EVENT_CORE_RESET = 4'd4;
  localparam logic [3:0] EVENT_CORE_RELEASE = 4'd5;
  localparam logic [3:0] EVENT_APB_RESET = 4'd6;       // argument: {reset length in pclk cycles, primary}
  localparam logic [3:0] EVENT_PAUSE_STATUS = 4'd7;    // argument: STATUS bits 1 and 0 expected
  localparam logic [3:0] EVENT_PAUSE_CONFIG = 4'd8;    // argument: index of a further configuration
  localparam logic [3:0] EVENT_LAUNCH_MASK = 4'd9;     // argument: chain mask, written as the stream goes on
  localparam logic [3:0] EVENT_PAUSE_SWEEP = 4'd10;    // argument: {resume delay in core cycles, chain mask}
  localparam logic [3:0] EVENT_SWEEP_PRIMARY = 4'd11;  // argument: {resume delay in core cycles, primary}
  localparam logic [3:0] EVENT_PAUSE_PRIMARY = 4'd12;  // argument: primary
  localparam logic [3:0] EVENT_CORE_PULSE = 4'd13;     // argument: clk edges with rst_n low
  localparam logic [3:0] EVENT_PAUSE_REMASK = 4'd14;   // argument: {write 0 first, chain mask}

  // PACES
  localparam int PACE_THREE = 0;
  localparam int PACE_320_MSPS = 1;

  // LIMITS
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 200;
  localparam int READY_CORE_CYCLES = 300;
  localparam int ZERO_FILL_CYCLES = 256;
  localparam int READY_PCLK_CYCLES = 10;
  localparam int BIST_SPECIFIED_CYCLES = 3000;
  localparam int WORD_DRAIN_CYCLES = 400;
  localparam int WORD_LATENCY_CYCLES = 200;
  localparam int ERROR_SHOW_CYCLES = 48;    // a drop as the chains stop, through the status crossing

  // CLOCKS
  longint core_released_cycle = 0;
  real period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase so that its edges drift across the core clock.
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [51:0] cca_word;
  logic cca_valid;

  logic [20:0] pins [4];

  cca_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_i(pins[0][19:10]),
    .rx0_q(pins[0][9:0]),
    .rx0_valid(pins[0][20]),
    .rx1_i(pins[1][19:10]),
    .rx1_q(pins[1][9:0]),
    .rx1_valid(pins[1][20]),
    .rx2_i(pins[2][19:10]),
    .rx2_q(pins[2][9:0]),
    .rx2_valid(pins[2][20]),
    .rx3_i(pins[3][19:10]),
    .rx3_q(pins[3][9:0]),
    .rx3_valid(pins[3][20]),
    .cca_word(cca_word),
    .cca_valid(cca_valid),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  string test_name = "";
  bit failed = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // CHAIN DRIVERS
  // lane holds what a chain launches in this cycle. A chain with skew takes
  // it from a register stage per cycle of delay, so it changes on the rising
  // edge and is registered one edge later for each stage.
  logic [20:0] lane [4];
  logic [20:0] lane_history [4][3];
  int chain_delay [4];
  bit chain_dead [4];

  initial
    for (int c = 0; c < 4; c++) begin
      lane[c] = '0;
      chain_delay[c] = 0;
      chain_dead[c] = 1'b0;
      for (int d = 0; d < 3; d++)
        lane_history[c][d] = '0;
    end

  always @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      lane_history[c][0] <= lane[c];
      lane_history[c][1] <= lane_history[c][0];
      lane_history[c][2] <= lane_history[c][1];
    end

  always_comb
    for (int c = 0; c < 4; c++)
      pins[c] = chain_delay[c] == 0 ? lane[c] : lane_history[c][chain_delay[c] - 1];

  // APB MASTER
  // Inputs change on falling edges and outputs are sampled on rising edges,
  // so neither side races the other. A transfer starts its setup phase at
  // the falling pclk edge that it is called on.
  bit apb_busy = 1'b0;
  bit wait_allowed = 1'b0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    if (apb_busy)
      fail("two APB transfers overlap in the bench");
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    waited = 0;
    while (apb_pready !== 1'b1) begin
      if (presetn && $isunknown(apb_pready))
        fail($sformatf("apb_pready is unknown at address 0x%03h", address));
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("no apb_pready within %0d pclk cycles at address 0x%03h", APB_WAIT_LIMIT, address));
      @(posedge pclk);
    end
    if (waited > 0 && !wait_allowed)
      fail($sformatf("%0d wait states at address 0x%03h, where the register file has none", waited, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected = 1'b0);
    logic [31:0] ignored;
    logic error;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== error_expected)
      fail($sformatf("write of 0x%08h to 0x%03h answered apb_pslverr %b, expected %b", data, address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_expected = 1'b0);
    logic error;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== error_expected)
      fail($sformatf("read of 0x%03h answered apb_pslverr %b, expected %b", address, error, error_expected));
    if (!error_expected && $isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDRESS, status);
  endtask

  // The transfer flag may take a few pclk cycles to rise after a write, so polling starts later.
  task automatic await_transfer();
    logic [31:0] status;
    int polls;
    repeat (8) @(negedge pclk);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > POLL_LIMIT)
        fail("the configuration transfer never completes (STATUS bit 2 stays set)");
    end while (status[STATUS_TRANSFER]);
  endtask

  // Samples sent after ready and with no transfer in flight are all accepted.
  // Ready can't show before the memories have been zero-filled.
  task automatic await_ready(input bit bounded, input bit ready_alone = 1'b0);
    logic [31:0] status;
    int polls;
    longint bound;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > POLL_LIMIT)
        fail("the core never reports ready (STATUS bit 0)");
      if (status[STATUS_READY] && cycle - core_released_cycle < ZERO_FILL_CYCLES)
        fail($sformatf("STATUS shows ready %0d cycles after the core reset, before the zero-fill can end", cycle - core_released_cycle));
    end while (!status[STATUS_READY] || (status[STATUS_TRANSFER] && !ready_alone));
    // The bound allows the status crossing and one poll on top of the specified start-up time.
    bound = READY_CORE_CYCLES + $rtoi((READY_PCLK_CYCLES + 6) * 10.0 / period_ns);
    if (bounded && cycle - core_released_cycle > bound)
      fail($sformatf("ready seen %0d cycles after the core reset, more than %0d", cycle - core_released_cycle, bound));
  endtask

  // BACKGROUND
  int background = 0;

  task automatic await_background();
    wait (background == 0);
  endtask

  // RESETS
  task automatic power_up(input logic with_bist_mode);
    bist_mode = with_bist_mode;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;
  endtask

  // The register file leaves its reset long after the core, which has then
  // zero-filled its memories but still waits for its configuration. The
  // first read has its setup phase in the first cycle after the APB reset
  // and waits in it.
  task automatic power_up_core_first(output logic [31:0] status);
    logic error;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;
    repeat (READY_CORE_CYCLES + 100) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    wait_allowed = 1'b1;
    apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, status, error);
    wait_allowed = 1'b0;
    if (error !== 1'b0 || $isunknown(status))
      fail($sformatf("STATUS read as the APB reset ends gives 0x%08h, error %b", status, error));
  endtask

  task automatic pulse_core_reset(input logic new_bist_mode);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40) @(negedge clk);
    bist_mode = new_bist_mode;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;
  endtask

  // CASES
  logic [95:0] sample_memory [MOST_SAMPLES + MOST_CONFIGURATIONS + 2];
  int sample_base = 2;
  int configurations = 0;
  logic [63:0] word_memory [MOST_WORDS + WORD_HEADER];
  string case_name = "";
  int sample_count = 0;
  int pd_burst_frame = 0;
  int ed_burst_frame = 0;
  logic [3:0] case_mask;
  logic [15:0] case_pd_threshold;
  logic [21:0] case_power_floor;
  logic [21:0] case_ed_threshold;
  logic [11:0] case_pifs_frames;
  logic [3:0] case_primary;

  task automatic load_case(input string name);
    logic [95:0] header;
    logic [95:0] configuration;
    case_name = name;
    sample_memory[0] = '0;
    word_memory[0] = '0;
    $readmemh({"tests/cases/", name, "_samples.hex"}, sample_memory);
    $readmemh({"tests/cases/", name, "_words.hex"}, word_memory);
    header = sample_memory[0];
    configuration = sample_memory[1];
    if ($isunknown(header) || header[31:0] == 0 || header[31:0] > MOST_SAMPLES)
      fail($sformatf("case %s has no readable samples file", name));
    if ($isunknown(word_memory[0]) || word_memory[0][63:48] == 0)
      fail($sformatf("case %s has no readable words file", name));
    sample_count = header[31:0];
    pd_burst_frame = header[47:32];
    ed_burst_frame = header[63:48];
    configurations = header[79:64];
    if (configurations > MOST_CONFIGURATIONS)
      fail($sformatf("case %s holds more configurations than the bench takes", name));
    sample_base = 2 + configurations;
    {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold} = configuration[79:0];
    start_scoreboard();
  endtask

  task automatic write_configuration(input logic [79:0] configuration);
    logic [3:0] mask;
    logic [15:0] pd_threshold;
    logic [21:0] power_floor;
    logic [21:0] ed_threshold;
    logic [11:0] pifs_frames;
    logic [3:0] primary;
    {primary, pifs_frames, mask, pd_threshold, power_floor, ed_threshold} = configuration;
    apb_write(CHAIN_MASK_ADDRESS, {28'h0, mask});
    apb_write(PD_THRESHOLD_ADDRESS, {16'h0, pd_threshold});
    apb_write(POWER_FLOOR_ADDRESS, {10'h0, power_floor});
    apb_write(ED_THRESHOLD_ADDRESS, {10'h0, ed_threshold});
    apb_write(PIFS_FRAMES_ADDRESS, {20'h0, pifs_frames});
    apb_write(PRIMARY_ADDRESS, {28'h0, primary});
    await_transfer();
  endtask

  task automatic configure_case();
    write_configuration({case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold});
  endtask

  // SCOREBOARD
  // Where the frame at which the detector applies a configuration depends on
  // the crossing, each possible frame is a candidate sequence of words, and a
  // candidate drops out at its first mismatch.
  int candidates = 0;
  int words_required = 0;
  int words_per_candidate = 0;
  bit alive [MOST_CANDIDATES];
  int words_seen = 0;
  bit checking = 1'b1;
  bit word_by_word = 1'b0;
  bit monitoring = 1'b0;
  bit valid_before = 1'b0;
  bit measuring = 1'b0;
  longint frame_start [MOST_FRAMES];
  longint latency_worst = 0;
  longint packet_detect_latency = -1;
  longint packet_detect_reaction = -1;
  longint energy_detect_latency = -1;
  longint energy_detect_reaction = -1;

  function automatic string word_fields(input logic [51:0] word);
    return $sformatf("pd %04h ed %04h puncture %04h primary %01h", word[15:0], word[31:16], word[47:32], word[51:48]);
  endfunction

  task automatic start_scoreboard();
    logic [63:0] header;
    header = word_memory[0];
    candidates = header[63:48];
    words_required = header[47:32];
    words_per_candidate = header[31:0];
    if (candidates > MOST_CANDIDATES || candidates * words_per_candidate > MOST_WORDS)
      fail($sformatf("case %s holds more words than the bench takes", case_name));
    for (int k = 0; k < MOST_CANDIDATES; k++)
      alive[k] = k < candidates;
    words_seen = 0;
    checking = 1'b1;
  endtask

  function automatic logic [51:0] expected_word(input int candidate, input int index);
    return word_memory[WORD_HEADER + candidate * words_per_candidate + index][51:0];
  endfunction

  task automatic check_word(input logic [51:0] word);
    int survivors;
    int last;
    logic [51:0] expected;
    longint latency;
    if (words_seen >= words_per_candidate) begin
      fail($sformatf("case %s: unexpected word %0d (%s) after %0d expected", case_name, words_seen, word_fields(word), words_per_candidate));
      return;
    end
    survivors = 0;
    last = 0;
    for (int k = 0; k < candidates; k++)
      if (alive[k]) begin
        last = k;
        if (expected_word(k, words_seen) === word)
          survivors++;
        else if (!word_by_word)
          alive[k] = 1'b0;
      end
    if (survivors == 0) begin
      expected = expected_word(last, words_seen);
      fail($sformatf("case %s word %0d: expected 0x%013h (%s), seen 0x%013h (%s)",
                     case_name, words_seen, expected, word_fields(expected), word, word_fields(word)));
    end

    // The word was registered one edge before this one, and the sample one edge after its launch.
    if (measuring) begin
      latency = cycle - frame_start[words_seen];
      if (latency > latency_worst)
        latency_worst = latency;
      if (packet_detect_latency < 0 && word[15:0] != 0) begin
        packet_detect_latency = latency;
        packet_detect_reaction = cycle - frame_start[pd_burst_frame];
      end
      if (energy_detect_latency < 0 && word[31:16] != 0) begin
        energy_detect_latency = latency;
        energy_detect_reaction = cycle - frame_start[ed_burst_frame];
      end
    end
    words_seen++;
  endtask

  // Outputs count only once the core reset has acted, since a run may start from random state.
  always @(posedge clk) begin
    if (monitoring && $isunknown(cca_valid))
      fail("cca_valid is unknown");
    if (monitoring && cca_valid === 1'b1) begin
      if ($isunknown(cca_word))
        fail($sformatf("cca_word has unknown bits: %013h", cca_word));
      if (valid_before)
        fail("cca_valid stays high for more than one cycle");
      if (checking)
        check_word(cca_word);
    end
    valid_before <= monitoring && cca_valid === 1'b1;
  end

  always @(posedge pclk)
    if (monitoring && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("APB response unknown: pready %b pslverr %b", apb_pready, apb_pslverr));

  task automatic await_words(input int drain = WORD_DRAIN_CYCLES);
    longint last_change;
    int seen_before;
    last_change = cycle;
    seen_before = words_seen;
    while (cycle - last_change < drain) begin
      @(negedge clk);
      if (words_seen != seen_before) begin
        seen_before = words_seen;
        last_change = cycle;
      end
    end
    if (words_seen < words_required)
      fail($sformatf("case %s: %0d words seen, %0d expected", case_name, words_seen, words_required));
    $display("case %s: %0d words matched the model", case_name, words_seen);
  endtask

  // PLAYER
  longint first_launch = -1;
  longint last_launch = -1;
  int launches = 0;
  bit stop_player = 1'b0;
  logic [31:0] threshold_before_reset;

  function automatic int interval(input int pace, input int index);
    if (pace == PACE_320_MSPS)
      return ((index + 1) * 425) / 128 - (index * 425) / 128;
    return 3;
  endfunction

  // A launch on a falling edge is registered at the rising edge numbered by cycle.
  task automatic launch(input logic [79:0] set);
    for (int c = 0; c < 4; c++)
      lane[c] = {!chain_dead[c], set[20 * c +: 20]};
    if (first_launch < 0)
      first_launch = cycle;
    last_launch = cycle;
    launches++;
    @(negedge clk);
    for (int c = 0; c < 4; c++)
      lane[c] = {1'b0, 20'($urandom)};
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_status(input logic [1:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[1:0] !== expected)
      fail($sformatf("%s: STATUS reads 0x%08h, expected bits 1:0 = %b", what, status, expected));
  endtask

  // The live chains go on alone, so the aligner drops their samples.
  task automatic dead_chain(input int junk_sets);
    chain_dead[3] = 1'b1;
    for (int j = 0; j < junk_sets; j++) begin
      launch(80'({$urandom, $urandom, $urandom}));
      pause(2);
    end
    pause(12);
    expect_status(2'b11, "after chain 3 stopped");
    apb_write(CHAIN_MASK_ADDRESS, 32'h7);
    await_transfer();
  endtask

  task automatic pause_event(input logic [3:0] code, input logic [11:0] argument);
    pause(8);
    case (code)
      EVENT_PAUSE_SKEW: begin
        for (int c = 0; c < 4; c++)
          chain_delay[c] = argument[2 * c +: 2];
        pause(2);
      end
      EVENT_PAUSE_MASK: begin
        apb_write(CHAIN_MASK_ADDRESS, {28'h0, argument[3:0]});
        await_transfer();
      end
      EVENT_DEAD_CHAIN:
        dead_chain(argument);
      EVENT_PAUSE_STATUS:
        expect_status(argument[1:0], "during the stream");
      EVENT_PAUSE_CONFIG: begin
        if (argument >= configurations)
          fail($sformatf("case %s names configuration %0d of %0d", case_name, argument, configurations));
        write_configuration(sample_memory[2 + argument][79:0]);
      end
      EVENT_PAUSE_SWEEP:
        sweep_write(CHAIN_MASK_ADDRESS, argument[11:4], argument[3:0]);
      EVENT_SWEEP_PRIMARY:
        sweep_write(PRIMARY_ADDRESS, argument[11:4], argument[3:0]);
      EVENT_PAUSE_PRIMARY: begin
        apb_write(PRIMARY_ADDRESS, {28'h0, argument[3:0]});
        await_transfer();
      end
      EVENT_PAUSE_REMASK: begin
        pause(ERROR_SHOW_CYCLES);
        expect_register(STATUS_ADDRESS, 32'h1, $sformatf("STATUS in the pause before sample %0d", launches));
        if (argument[4]) begin
          apb_write(CHAIN_MASK_ADDRESS, 32'h0);
          await_transfer();
        end
        apb_write(CHAIN_MASK_ADDRESS, {28'h0, argument[3:0]});
        await_transfer();
      end
      default:
        fail($sformatf("case %s has an unknown event %0d", case_name, code));
    endcase
    @(negedge clk);
  endtask

  // Core status reads return reset values while the core is in reset.
  task automatic reads_in_core_reset();
    repeat (4) @(negedge pclk);
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS in core reset");
    expect_register(BIST_STATUS_ADDRESS, 32'h0, "BIST_STATUS in core reset");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL in core reset");
    if (rst_n)
      fail("the core reset of the case is too short for the reads inside it");
  endtask

  // The scoreboard starts again as rst_n rises, because the words of the stream before the reset are not checked.
  int pulse_offset = 0;

  task automatic core_pulse(input int edges);
    repeat (pulse_offset) @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;
    start_scoreboard();
  endtask

  // The read's setup phase is the first pclk cycle after rst_n rises.
  task automatic reads_after_core_reset();
    logic [31:0] data;
    logic error;
    @(negedge pclk);
    apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, error);
    if (error !== 1'b0 || data[1:0] !== 2'b00)
      fail($sformatf("STATUS just after the core reset reads 0x%08h, error %b; expected bits 1:0 = 00", data, error));
    expect_register(PD_THRESHOLD_ADDRESS, threshold_before_reset, "PD_THRESHOLD across the core reset");
    await_ready(1'b1);
  endtask

  // The write starts three pclk cycles after a reference edge of pclk, and the
  // stream resumes a given number of core cycles after that edge, so that
  // over the trials the new value reaches the core in every cycle around the
  // first metric of a frame.
  task automatic sweep_write(input logic [11:0] address, input int delay, input logic [3:0] value);
    @(negedge pclk);
    background++;
    fork
      begin
        repeat (2) @(negedge pclk);
        apb_write(address, {28'h0, value});
        background--;
      end
    join_none
    repeat (delay) @(negedge clk);
  endtask

  int stream_write_delay = 0;

  task automatic write_mask_in_stream(input logic [3:0] mask);
    background++;
    fork
      begin
        repeat (stream_write_delay) @(negedge clk);
        apb_write(CHAIN_MASK_ADDRESS, {28'h0, mask});
        background--;
      end
    join_none
  endtask

  // The register file must hold apb_pready low through its reset, and a
  // write whose setup phase starts as presetn rises must wait and complete.
  task automatic apb_reset_sequence(input int length, input logic [3:0] primary);
    logic [31:0] ignored;
    logic error;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    for (int k = 4; k < length; k++) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready is not held low during the APB reset");
      @(posedge pclk);
    end
    @(negedge pclk);
    presetn = 1'b1;
    wait_allowed = 1'b1;
    apb_transfer(1'b1, PRIMARY_ADDRESS, {28'h0, primary}, ignored, error);
    wait_allowed = 1'b0;
    if (error !== 1'b0)
      fail("the write just after the APB reset answered apb_pslverr");
    expect_register(CHAIN_MASK_ADDRESS, {28'h0, CHAIN_MASK_DEFAULT}, "CHAIN_MASK after the APB reset");
    expect_register(PD_THRESHOLD_ADDRESS, {16'h0, PD_THRESHOLD_DEFAULT}, "PD_THRESHOLD after the APB reset");
    expect_register(POWER_FLOOR_ADDRESS, {10'h0, POWER_FLOOR_DEFAULT}, "POWER_FLOOR after the APB reset");
    expect_register(ED_THRESHOLD_ADDRESS, {10'h0, ED_THRESHOLD_DEFAULT}, "ED_THRESHOLD after the APB reset");
    expect_register(PIFS_FRAMES_ADDRESS, {20'h0, PIFS_FRAMES_DEFAULT}, "PIFS_FRAMES after the APB reset");
    expect_register(PRIMARY_ADDRESS, {28'h0, primary}, "PRIMARY written just after the APB reset");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after the APB reset");
  endtask

  task automatic play(input int pace);
    longint next_cycle;
    logic [95:0] line;
    logic [3:0] code;
    logic [11:0] argument;
    first_launch = -1;
    last_launch = -1;
    launches = 0;
    stop_player = 1'b0;
    @(negedge clk);
    next_cycle = cycle + 1;
    for (int n = 0; n < sample_count && !stop_player; n++) begin
      line = sample_memory[sample_base + n];
      if ($isunknown(line))
        fail($sformatf("case %s: sample %0d is unreadable", case_name, n));
      code = line[83:80];
      argument = line[95:84];
      if (code inside {EVENT_PAUSE_SKEW, EVENT_PAUSE_MASK, EVENT_DEAD_CHAIN, EVENT_PAUSE_STATUS, EVENT_PAUSE_CONFIG,
                       EVENT_PAUSE_SWEEP, EVENT_SWEEP_PRIMARY, EVENT_PAUSE_PRIMARY, EVENT_PAUSE_REMASK}) begin
        pause_event(code, argument);
        if (next_cycle <= cycle)
          next_cycle = cycle + 1;
      end
      while (cycle < next_cycle)
        @(negedge clk);
      if (n % 16 == 0)
        frame_start[n / 16] = cycle;
      case (code)
        EVENT_CORE_RESET: begin
          threshold_before_reset = {16'h0, case_pd_threshold};
          rst_n = 1'b0;
          background++;
          fork
            begin
              reads_in_core_reset();
              background--;
            end
          join_none
        end
        EVENT_CORE_RELEASE: begin
          rst_n = 1'b1;
          core_released_cycle = cycle;
          stop_player = 1'b1;
          background++;
          fork
            begin
              reads_after_core_reset();
              background--;
            end
          join_none
        end
        EVENT_LAUNCH_MASK:
          write_mask_in_stream(argument[3:0]);
        EVENT_CORE_PULSE: begin
          background++;
          fork
            begin
              core_pulse(argument);
              background--;
            end
          join_none
        end
        EVENT_APB_RESET: begin
          background++;
          fork
            begin
              apb_reset_sequence(argument[11:4], argument[3:0]);
              background--;
            end
          join_none
        end
        default: ;
      endcase
      launch(line[79:0]);
      next_cycle = last_launch + interval(pace, n);
    end
  endtask

  // FIGURES
  task automatic report_interval();
    real average;
    if (launches < 2)
      fail("no stream to measure");
    average = real'(last_launch - first_launch) / real'(launches - 1);
    $display("FIGURE sample_interval_cycles %0.2f", average);
  endtask

  // TESTS
  task automatic start(input logic with_bist_mode);
    power_up(with_bist_mode);
    monitoring = 1'b1;
    if (!with_bist_mode)
      await_ready(1'b1);
  endtask

  task automatic run_stream(input string name, input int pace, input bit configure);
    load_case(name);
    if (configure)
      configure_case();
    play(pace);
    await_words();
  endtask

  task automatic test_workload();
    start(1'b0);
    measuring = 1'b1;
    run_stream("workload", PACE_THREE, 1'b1);
    $display("FIGURE latency_cycles %0d", latency_worst);
    report_interval();
  endtask

  // A detection's latency runs from the first sample of the frame of the
  // first word that carries it. Its reaction runs from the first sample of
  // the burst, so it also holds the frames that the filter and, for a packet,
  // the correlation window need to fill.
  task automatic test_msps320();
    start(1'b0);
    measuring = 1'b1;
    run_stream("msps320", PACE_320_MSPS, 1'b1);
    if (packet_detect_latency < 0 || energy_detect_latency < 0)
      fail("the case raised no packet-detect or no energy-detect bit");
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE packet_detect_latency_cycles %0d", packet_detect_latency);
    $display("FIGURE energy_detect_latency_cycles %0d", energy_detect_latency);
    $display("FIGURE packet_detect_reaction_cycles %0d", packet_detect_reaction);
    $display("FIGURE energy_detect_reaction_cycles %0d", energy_detect_reaction);
    report_interval();
  endtask

  task automatic check_register_file();
    logic [31:0] data;
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CHAIN_MASK_ADDRESS, {28'h0, CHAIN_MASK_DEFAULT}, "CHAIN_MASK default");
    expect_register(PD_THRESHOLD_ADDRESS, {16'h0, PD_THRESHOLD_DEFAULT}, "PD_THRESHOLD default");
    expect_register(POWER_FLOOR_ADDRESS, {10'h0, POWER_FLOOR_DEFAULT}, "POWER_FLOOR default");
    expect_register(ED_THRESHOLD_ADDRESS, {10'h0, ED_THRESHOLD_DEFAULT}, "ED_THRESHOLD default");
    expect_register(PIFS_FRAMES_ADDRESS, {20'h0, PIFS_FRAMES_DEFAULT}, "PIFS_FRAMES default");
    expect_register(PRIMARY_ADDRESS, {28'h0, PRIMARY_DEFAULT}, "PRIMARY default");
    expect_register(STATUS_ADDRESS, 32'h1, "STATUS when ready");
    expect_register(BIST_STATUS_ADDRESS, 32'h0, "BIST_STATUS default");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL default");

    // Unmapped and read-only addresses
    apb_read(12'h02C, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h804, 32'h0000_0003, 1'b1);
    apb_write(12'h02C, 32'hFFFF_FFFF, 1'b1);
    apb_write(ID_ADDRESS, 32'h0);
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    apb_write(BIST_STATUS_ADDRESS, 32'hFFFF_FFFF);
    apb_write(BIST_FAIL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_register(CHAIN_MASK_ADDRESS, {28'h0, CHAIN_MASK_DEFAULT}, "CHAIN_MASK after an unmapped write");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after a write");

    // A start without bist_mode is ignored
    apb_write(BIST_CTRL_ADDRESS, 32'h1);
    repeat (20) @(negedge pclk);
    expect_register(BIST_STATUS_ADDRESS, 32'h0, "BIST_STATUS after a start without bist_mode");

    // Field widths, then the defaults again
    apb_write(CHAIN_MASK_ADDRESS, 32'hFFFF_FFFF);
    apb_write(PD_THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    apb_write(POWER_FLOOR_ADDRESS, 32'hFFFF_FFFF);
    apb_write(ED_THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    apb_write(PIFS_FRAMES_ADDRESS, 32'hFFFF_FFFF);
    apb_write(PRIMARY_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CHAIN_MASK_ADDRESS, 32'h0000_000F, "CHAIN_MASK width");
    expect_register(PD_THRESHOLD_ADDRESS, 32'h0000_FFFF, "PD_THRESHOLD width");
    expect_register(POWER_FLOOR_ADDRESS, 32'h003F_FFFF, "POWER_FLOOR width");
    expect_register(ED_THRESHOLD_ADDRESS, 32'h003F_FFFF, "ED_THRESHOLD width");
    expect_register(PIFS_FRAMES_ADDRESS, 32'h0000_0FFF, "PIFS_FRAMES width");
    expect_register(PRIMARY_ADDRESS, 32'h0000_000F, "PRIMARY width");
    apb_write(PD_THRESHOLD_ADDRESS, {16'h0, PD_THRESHOLD_DEFAULT});
    apb_write(POWER_FLOOR_ADDRESS, {10'h0, POWER_FLOOR_DEFAULT});
    apb_write(ED_THRESHOLD_ADDRESS, {10'h0, ED_THRESHOLD_DEFAULT});
    apb_write(PIFS_FRAMES_ADDRESS, {20'h0, PIFS_FRAMES_DEFAULT});
    apb_write(PRIMARY_ADDRESS, {28'h0, PRIMARY_DEFAULT});
    await_transfer();
  endtask

  // The core has no configuration until the APB reset ends, so it must drop
  // these samples, and no word may leave.
  task automatic stream_before_configuration();
    wait (rst_n === 1'b1);
    monitoring = 1'b1;
    while (presetn !== 1'b1) begin
      launch(80'({$urandom, $urandom, $urandom}));
      pause(2);
    end
  endtask

  // The words of the power-up case are the model's from zero memories, on
  // the defaults that the register file sends when it leaves its reset. The
  // stream starts as soon as STATUS bit 0 shows, which says that samples are
  // accepted, whether or not a transfer is still in flight.
  task automatic test_powerup();
    logic [31:0] status;
    fork
      stream_before_configuration();
    join_none
    power_up_core_first(status);
    monitoring = 1'b1;
    if (status[2:0] !== 3'b100)
      fail($sformatf("STATUS reads 0x%08h at the first access after the APB reset, expected 0x4 (not ready, defaults in flight)", status));
    if (!status[STATUS_READY])
      await_ready(1'b0, 1'b1);
    load_case("powerup");
    if ({case_mask, case_pd_threshold, case_power_floor, case_ed_threshold, case_pifs_frames, case_primary} !==
        {CHAIN_MASK_DEFAULT, PD_THRESHOLD_DEFAULT, POWER_FLOOR_DEFAULT, ED_THRESHOLD_DEFAULT, PIFS_FRAMES_DEFAULT, PRIMARY_DEFAULT})
      fail("the power-up case must run on the default configuration");
    play(PACE_THREE);
    await_words();
    check_register_file();
  endtask

  // March C- writes ones and then zeros and reads the zeros back on every
  // memory shape, so a clean run also shows that a written 0 replaces a 1.
  task automatic run_bist(input logic [23:0] expected_fail);
    logic [31:0] status;
    longint started;
    longint taken;
    longint bound;
    int polls;
    repeat (READY_PCLK_CYCLES) @(negedge pclk);
    repeat (READY_CORE_CYCLES) @(negedge clk);
    apb_write(BIST_CTRL_ADDRESS, 32'h1);
    started = cycle;

    // Running must show before done, and a second start is ignored
    polls = 0;
    do begin
      apb_read(BIST_STATUS_ADDRESS, status);
      polls++;
      if (polls > 10)
        fail("BIST_STATUS does not show the run after the start");
    end while (status[2:0] == 3'b000);
    if (status[2:0] !== 3'b001)
      fail($sformatf("BIST_STATUS reads 0x%08h after the start, expected running", status));
    apb_write(BIST_CTRL_ADDRESS, 32'h1);

    polls = 0;
    do begin
      apb_read(BIST_STATUS_ADDRESS, status);
      polls++;
      if (polls > 2000)
        fail("the BIST run never reports done");
    end while (!status[BIST_DONE]);
    taken = cycle - started;
    $display("FIGURE bist_cycles %0d", taken);

    // A restart by the second write would show as a run of about twice the length.
    bound = BIST_SPECIFIED_CYCLES + $rtoi(10 * 10.0 / period_ns);
    if (taken > bound)
      fail($sformatf("the BIST run took %0d cycles, over %0d", taken, bound));
    if (status[2:0] !== {expected_fail != 0, 2'b10})
      fail($sformatf("BIST_STATUS reads 0x%08h at the end, expected any-fail %b", status, expected_fail != 0));
    expect_register(BIST_FAIL_ADDRESS, {8'h0, expected_fail}, "BIST_FAIL after the run");
  endtask

  // Samples during bist_mode are dropped, so the traffic beside the run must
  // give no word, and with chain 3 silent it can't put the chains out of step.
  task automatic test_bist();
    logic [31:0] status;
    start(1'b1);
    load_case("msps320");
    words_per_candidate = 0;
    chain_dead[3] = 1'b1;
    fork
      play(PACE_THREE);
      begin
        run_bist(24'h0);
        stop_player = 1'b1;
      end
    join
    chain_dead[3] = 1'b0;
    read_status(status);
    if (status[1])
      fail("traffic during bist_mode set the alignment error");
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    expect_register(BIST_STATUS_ADDRESS, 32'h0, "BIST_STATUS after the core reset");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after the core reset");
    run_stream("powerup", PACE_THREE, 1'b0);
    short_core_resets("powerup");
  endtask

  // +sram_fault names the faulty memories and +fault_mask gives their bits in the BIST map.
  task automatic test_bist_fault();
    logic [23:0] fault_mask;
    if (!$value$plusargs("fault_mask=%h", fault_mask) || fault_mask == 0)
      fail("the bist_fault run needs +fault_mask=HEX, the BIST map bits of the faulty memories");
    start(1'b1);
    run_bist(fault_mask);
    interrupted_bist(fault_mask);
  endtask

  // CORE RESET IN MID-BIST
  // rst_n falls for one clk cycle in the third March element, which reads
  // ones, near word 16, so that even the 32-word memories have a read in
  // flight. The reset must leave no run and no fail bit, and the next run
  // must report the faulty memories alone.
  localparam int BIST_RESET_CYCLES = 770;

  task automatic interrupted_bist(input logic [23:0] expected_fail);
    logic [31:0] status;
    int polls;
    apb_write(BIST_CTRL_ADDRESS, 32'h1);
    polls = 0;
    do begin
      apb_read(BIST_STATUS_ADDRESS, status);
      polls++;
      if (polls > 10)
        fail("BIST_STATUS does not show the second run after its start");
    end while (!status[0]);
    repeat (BIST_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;

    repeat (4) @(negedge pclk);
    await_ready(1'b1);
    expect_register(BIST_STATUS_ADDRESS, 32'h0, "BIST_STATUS after a core reset in mid-BIST");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after a core reset in mid-BIST");
    run_bist(expected_fail);
  endtask

  // BIST BESIDE TRAFFIC
  // Every chain sends one sample in three cycles from power-up in bist_mode
  // until the core reset that must follow the run. Chain 3 falls silent for
  // a stretch before, during and after the run, so that the aligner drops
  // the other chains' samples. Those drops happen in bist_mode and must not
  // set the alignment error. The chains stay paired through the reset, so
  // the case after it gives the model's words from zero memories.
  localparam int SILENT_SETS = 12;

  bit bist_traffic_on = 1'b0;

  task automatic silent_stretch();
    chain_dead[3] = 1'b1;
    pause(3 * SILENT_SETS);
    chain_dead[3] = 1'b0;
    pause(20);
  endtask

  task automatic test_bist_traffic();
    start(1'b1);
    bist_traffic_on = 1'b1;
    fork
      while (bist_traffic_on) begin
        launch(80'({$urandom, $urandom, $urandom}));
        pause(2);
      end
      while (bist_traffic_on) begin
        @(posedge clk);
        if (bist_mode && cca_valid === 1'b1)
          fail("cca_valid rose in bist_mode");
      end
    join_none

    await_ready(1'b1);
    silent_stretch();
    expect_status(2'b01, "after chain 3 fell silent in bist_mode before the BIST run");

    // The stretch falls half-way through the run, so STATUS is read after it
    fork
      run_bist(24'h0);
      begin
        pause(BIST_SPECIFIED_CYCLES / 2);
        silent_stretch();
      end
    join
    expect_status(2'b01, "after chain 3 fell silent in bist_mode during the BIST run");
    silent_stretch();
    expect_status(2'b01, "after chain 3 fell silent in bist_mode after the BIST run");

    pulse_core_reset(1'b0);
    bist_traffic_on = 1'b0;
    await_ready(1'b1);
    expect_register(BIST_STATUS_ADDRESS, 32'h0, "BIST_STATUS after the core reset");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after the core reset");
    run_stream("powerup", PACE_THREE, 1'b0);
    expect_status(2'b01, "after the case that followed the core reset");
  endtask

  // The core must ask for the configuration again after its reset, so the
  // second case runs on the first one's thresholds with no write in between.
  // The second case starts as soon as ready shows, so a ready that comes too early drops its first samples.
  task automatic test_core_reset();
    logic [79:0] configuration;
    start(1'b0);
    load_case("core_reset_before");
    configure_case();
    play(PACE_THREE);
    await_background();
    if (words_seen < words_required)
      fail($sformatf("case %s: %0d words seen before the reset, %0d expected", case_name, words_seen, words_required));
    $display("case %s: %0d words matched the model", case_name, words_seen);
    configuration = {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold};
    load_case("core_reset_after");
    if (configuration !== {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold})
      fail("the two core reset cases must share one configuration");
    play(PACE_THREE);
    await_words();
  endtask

  // SHORT CORE RESETS
  // rst_n falls for one clk cycle in mid-traffic, at two adjacent cycles of
  // a sample slot, so that the pipeline holds its samples at different
  // stages. The case is then played again and must match the model from zero
  // memories, on the configuration that the core asks for again.
  localparam int SHORT_RESET_LAUNCH = 16 * 4 + 5;

  task automatic single_cycle_core_reset(input int offset);
    wait (launches == SHORT_RESET_LAUNCH);
    repeat (offset) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;
    stop_player = 1'b1;
  endtask

  task automatic short_core_resets(input string name);
    for (int offset = 0; offset < 2; offset++) begin
      load_case(name);
      checking = 1'b0;
      launches = 0;
      fork
        play(PACE_THREE);
        single_cycle_core_reset(offset);
      join

      // Core status reaches STATUS through the crossing, as the reads in a long reset allow for
      repeat (4) @(negedge pclk);
      await_ready(1'b1);
      load_case(name);
      play(PACE_THREE);
      await_words();
    end
  endtask

  task automatic test_apb_reset();
    start(1'b0);
    run_stream("apb_reset", PACE_THREE, 1'b1);
    await_background();
    primary_sweep_phase();
  endtask

  // A PRIMARY write reaches the core in a different cycle of each trial, and
  // the hangover must be dropped in exactly the first frame that carries the
  // new primary. Each word may be the word of either frame, so a candidate
  // stays in after a mismatch.
  task automatic primary_sweep_phase();
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    word_by_word = 1'b1;
    run_stream("primary_sweep", PACE_THREE, 1'b1);
    await_background();
    word_by_word = 1'b0;
  endtask

  task automatic test_skew();
    start(1'b0);
    run_stream("skew", PACE_THREE, 1'b1);
    expect_status(2'b11, "after the dead chain");
    pulse_core_reset(1'b0);
    for (int c = 0; c < 4; c++) begin
      chain_delay[c] = 0;
      chain_dead[c] = 1'b0;
    end
    await_ready(1'b1);
    expect_status(2'b01, "after the core reset");
    load_case("skew_beyond");
    configure_case();
    checking = 1'b0;
    play(PACE_THREE);
    pause(WORD_DRAIN_CYCLES);
    expect_status(2'b11, "after a skew of three cycles");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a skew of three cycles");
    mask_off_phase();
  endtask

  // The alignment error of the skew above is sticky, so a core reset comes first.
  task automatic mask_off_phase();
    pulse_core_reset(1'b0);
    for (int c = 0; c < 4; c++)
      chain_delay[c] = 0;
    await_ready(1'b1);
    run_stream("mask_off", PACE_THREE, 1'b1);
    await_background();
    expect_status(2'b01, "after all chains were off and on again");
    early_sample_phase();
  endtask

  // Each chain in turn sends one sample two cycles ahead of a set, so that it
  // holds two. The later one then waits three cycles for the other chains and
  // must be dropped with the alignment error, which takes a core reset to
  // clear. STATUS is read while the sets go on, because a sample left over
  // when they stop sets the error as well. The words that follow are not
  // defined.
  task automatic early_sample_phase();
    checking = 1'b0;
    for (int early = 0; early < 4; early++) begin
      if (early > 0) begin
        pulse_core_reset(1'b0);
        await_ready(1'b1);
        expect_status(2'b01, "after the core reset");
      end
      pause(20);
      lane[early] = {1'b1, 20'($urandom)};
      pause(1);
      lane[early] = '0;
      pause(1);
      fork
        for (int set = 0; set < 40; set++) begin
          launch(80'({$urandom, $urandom, $urandom}));
          pause(2);
        end
        begin
          pause(45);
          expect_status(2'b11, $sformatf("after chain %0d sent a sample two cycles ahead of a set", early));
        end
      join
    end
  endtask

  task automatic test_fullscale();
    start(1'b0);
    run_stream("fullscale", PACE_THREE, 1'b1);
    hangover_phase();
  endtask

  // Packet-detect hangover through correlation dips, configuration writes
  // and a PRIMARY change, then a core reset in mid-packet. The case is played
  // again after the reset on the configuration that the core asks for again.
  task automatic hangover_phase();
    logic [79:0] configuration;
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    run_stream("hangover", PACE_THREE, 1'b1);
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    load_case("hangover_reset");
    configure_case();
    play(PACE_THREE);
    await_background();
    if (words_seen < words_required)
      fail($sformatf("case %s: %0d words seen before the reset, %0d expected", case_name, words_seen, words_required));
    $display("case %s: %0d words matched the model", case_name, words_seen);
    configuration = {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold};
    load_case("hangover");
    if (configuration !== {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold})
      fail("the hangover cases must share one configuration");
    play(PACE_THREE);
    await_words();
  endtask

  // Thresholds placed exactly at the model's sums, first for a tone that
  // saturates z and then for a stream whose configuration changes by phase.
  task automatic test_precision();
    start(1'b0);
    run_stream("saturation", PACE_THREE, 1'b1);
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    run_stream("precision", PACE_THREE, 1'b1);
    mask_sweep_phase();
  endtask

  // Each word of the sweep may be the word of either mask, so a candidate
  // stays in after a mismatch.
  task automatic mask_sweep_phase();
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    word_by_word = 1'b1;
    run_stream("mask_sweep", PACE_THREE, 1'b1);
    await_background();
    word_by_word = 1'b0;
  endtask

  // ALIGNER FIRST SET AFTER A CORE RESET
  // Chains 2 and 3 send each sample two cycles after chains 0 and 1, and the
  // core reset falls one cycle later in each trial, so that the ready edge
  // moves across the sets and falls inside one in most trials. The core must
  // take sets of one sample number, and no sample may be left over when the
  // stream stops.
  localparam int ALIGNER_READY_TRIALS = 10;

  task automatic test_aligner_ready();
    start(1'b0);
    load_case("aligner_ready");
    configure_case();
    for (int trial = 0; trial < ALIGNER_READY_TRIALS; trial++) begin
      load_case("aligner_ready");
      checking = 1'b0;
      pulse_offset = trial;
      play(PACE_320_MSPS);
      await_background();
      await_words(WORD_LATENCY_CYCLES);
      expect_register(STATUS_ADDRESS, 32'h1, $sformatf("STATUS after the stream of trial %0d", trial));
    end
  endtask

  // CHAIN ENABLED IN TRAFFIC
  // Each chain in turn is left out of the mask over a core reset and written
  // back in while every chain sends, in step or one cycle ahead of the
  // others, at both paces. The write starts a different number of cycles
  // after its launch in each trial, so that the mask reaches the core in
  // different cycles of a set.
  task automatic join_trial(input int chain, input bit lead, input int pace, input int delay);
    for (int c = 0; c < 4; c++)
      chain_delay[c] = lead && c != chain ? 1 : 0;
    load_case($sformatf("aligner_join%0d", chain));
    apb_write(CHAIN_MASK_ADDRESS, {28'h0, case_mask});
    apb_write(ED_THRESHOLD_ADDRESS, {10'h0, case_ed_threshold});
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    core_released_cycle = cycle;
    repeat (4) @(negedge pclk);
    await_ready(1'b1);
    stream_write_delay = delay;
    play(pace);
    await_background();
    stream_write_delay = 0;
    await_words(WORD_LATENCY_CYCLES);
    expect_register(STATUS_ADDRESS, 32'h1, $sformatf("STATUS after chain %0d joined %s at %s", chain,
                    lead ? "one cycle ahead" : "in step", pace == PACE_320_MSPS ? "320 Msps" : "one sample in three cycles"));
  endtask

  task automatic test_aligner_join();
    int trial;
    start(1'b0);
    load_case("aligner_join0");
    configure_case();
    trial = 0;
    for (int chain = 0; chain < 4; chain++)
      for (int lead = 0; lead < 2; lead++)
        for (int pace = 0; pace < 2; pace++) begin
          join_trial(chain, lead, pace == 0 ? PACE_320_MSPS : PACE_THREE, trial % 4);
          trial++;
        end
  endtask

  // APB RESET EDGES
  // Edges are numbered from E1, the first rising pclk edge with presetn low,
  // and En is the last. A write of PIFS_FRAMES has its access phase at each
  // edge from E0 to En+5. Up to E2 it completes before the reset acts and is
  // lost to the defaults. From E3 to En+3 apb_pready is low, and the write
  // waits and lands at En+4. Later ones complete at once.
  localparam int APB_RESET_LONGEST = 5;
  localparam logic [11:0] APB_RESET_PIFS = 12'hA;

  task automatic apb_reset_edge_trial(input int length, input int access);
    logic [31:0] ignored;
    logic error;
    logic ready_at [APB_RESET_LONGEST + 7];
    int last_edge;
    int completed;
    int expected;
    wait_allowed = 1'b1;
    last_edge = -1;
    @(negedge pclk);
    fork
      begin
        repeat (access) @(negedge pclk);
        apb_transfer(1'b1, PIFS_FRAMES_ADDRESS, {20'h0, APB_RESET_PIFS}, ignored, error);
        completed = last_edge;
      end
      for (int e = 0; e <= length + 6; e++) begin
        @(negedge pclk);
        if (e == 1)
          presetn = 1'b0;
        if (e == length + 1)
          presetn = 1'b1;
        @(posedge pclk);
        ready_at[e] = apb_pready;
        last_edge = e;
      end
    join
    wait_allowed = 1'b0;

    expected = access < 3 || access > length + 3 ? access : length + 4;
    if (completed != expected || error !== 1'b0)
      fail($sformatf("APB reset of %0d edges: the write with its access phase at E%0d completes at E%0d with apb_pslverr %b, expected E%0d",
                     length, access, completed, error, expected));
    for (int e = 0; e <= length + 6; e++)
      if (ready_at[e] !== (e < 3 || e > length + 3))
        fail($sformatf("APB reset of %0d edges: apb_pready is %b at E%0d", length, ready_at[e], e));
    expect_register(PIFS_FRAMES_ADDRESS, access < 3 ? {20'h0, PIFS_FRAMES_DEFAULT} : {20'h0, APB_RESET_PIFS},
                    $sformatf("PIFS_FRAMES after an APB reset of %0d edges with the write at E%0d", length, access));
    await_transfer();
    expect_register(STATUS_ADDRESS, 32'h1, $sformatf("STATUS after an APB reset of %0d edges", length));
  endtask

  // The last trial follows a core reset with no traffic since, so the case
  // runs from zero memories on the configuration that the APB reset and the
  // waiting write left in the core.
  task automatic test_apb_reset_edges();
    start(1'b0);
    for (int length = 2; length <= APB_RESET_LONGEST; length++)
      for (int access = 0; access <= length + 5; access++)
        apb_reset_edge_trial(length, access);
    pulse_core_reset(1'b0);
    await_ready(1'b1);
    apb_reset_edge_trial(2, 3);
    load_case("apb_reset_edges");
    if ({case_mask, case_pd_threshold, case_power_floor, case_ed_threshold, case_pifs_frames, case_primary} !==
        {CHAIN_MASK_DEFAULT, PD_THRESHOLD_DEFAULT, POWER_FLOOR_DEFAULT, ED_THRESHOLD_DEFAULT, APB_RESET_PIFS, PRIMARY_DEFAULT})
      fail("the case after the APB reset must run on the defaults with the written PIFS");
    play(PACE_THREE);
    await_words();
    apb_reset_in_skewed_traffic();
  endtask

  // The chains joined in step in the case above. The aligner must keep its
  // sets through an APB reset alone, so chains 2 and 3, two cycles behind
  // the others, stay with their own sample numbers while the defaults arrive.
  // The reset starts one cycle later in each trial, so that it ends at
  // different cycles of a set.
  localparam int SKEWED_TRAFFIC_SETS = 60;
  localparam int SKEWED_TRAFFIC_TRIALS = 4;

  task automatic apb_reset_in_skewed_traffic();
    checking = 1'b0;
    chain_delay[2] = 2;
    chain_delay[3] = 2;
    for (int trial = 0; trial < SKEWED_TRAFFIC_TRIALS; trial++) begin
      pause(4);
      fork
        for (int n = 0; n < SKEWED_TRAFFIC_SETS; n++) begin
          launch(80'({$urandom, $urandom, $urandom}));
          pause(interval(PACE_320_MSPS, n) - 1);
        end
        begin
          pause(100 + trial);
          @(negedge pclk);
          presetn = 1'b0;
          repeat (3) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      await_transfer();
      expect_register(STATUS_ADDRESS, 32'h1, $sformatf("STATUS after an APB reset in traffic with two cycles of skew, trial %0d", trial));
    end
  endtask

  // CHAINS STARTING AFTER A PAUSE
  // Chain 3 sends every sample two cycles after chains 0 to 2, and they start
  // together after power-up, after each CHAIN_MASK write of 0 and then 0xF in
  // a pause, and after chain 3's bit is set in a pause. CHAIN_MASK keeps its
  // reset value until the case writes it, so the mask that arrives while no
  // chain sends is the default. A chain paired one sample late leaves a
  // sample over at the next pause, which sets the alignment error, so STATUS
  // is read in every pause once that drop can have reached it.
  task automatic write_thresholds();
    apb_write(PD_THRESHOLD_ADDRESS, {16'h0, case_pd_threshold});
    apb_write(POWER_FLOOR_ADDRESS, {10'h0, case_power_floor});
    apb_write(ED_THRESHOLD_ADDRESS, {10'h0, case_ed_threshold});
    apb_write(PIFS_FRAMES_ADDRESS, {20'h0, case_pifs_frames});
    apb_write(PRIMARY_ADDRESS, {28'h0, case_primary});
    await_transfer();
  endtask

  task automatic pause_start_trial(input int pace, input string start);
    await_ready(1'b1);
    expect_register(CHAIN_MASK_ADDRESS, {28'h0, CHAIN_MASK_DEFAULT}, $sformatf("CHAIN_MASK after %s", start));
    load_case("pause_start");
    write_thresholds();
    play(pace);
    await_words();
    expect_register(STATUS_ADDRESS, 32'h1, $sformatf("STATUS after the case from %s at %s", start,
                    pace == PACE_320_MSPS ? "320 Msps" : "one sample in three cycles"));
  endtask

  // The second trial follows a stretch with scan_en at 1 and the chains
  // silent, as in a shift, and both resets in the order of power-up. In a
  // netlist the shift scrambles every flop, so the outputs count again only
  // once the resets have acted, as after power-up from random state.
  localparam int SHIFT_CYCLES = 200;

  task automatic test_pause_start();
    start(1'b0);
    pause_start_trial(PACE_THREE, "power-up");
    for (int c = 0; c < 4; c++)
      chain_delay[c] = 0;
    @(negedge clk);
    monitoring = 1'b0;
    scan_en = 1'b1;
    pause(SHIFT_CYCLES);
    scan_en = 1'b0;
    pause(2);
    start(1'b0);
    pause_start_trial(PACE_320_MSPS, "both resets after scan_en");
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 100;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
  end

  // MAIN
  // A run may name several tests, separated by commas, and each starts from its own power-up.
  task automatic bench_defaults();
    for (int c = 0; c < 4; c++) begin
      chain_delay[c] = 0;
      chain_dead[c] = 1'b0;
    end
    monitoring = 1'b0;
    checking = 1'b1;
    word_by_word = 1'b0;
    measuring = 1'b0;
    pulse_offset = 0;
    stream_write_delay = 0;
  endtask

  task automatic run_test(input string name);
    test_name = name;
    case (test_name)
      "workload": test_workload();
      "msps320": test_msps320();
      "powerup": test_powerup();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_traffic": test_bist_traffic();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "skew": test_skew();
      "fullscale": test_fullscale();
      "precision": test_precision();
      "aligner_ready": test_aligner_ready();
      "aligner_join": test_aligner_join();
      "apb_reset_edges": test_apb_reset_edges();
      "pause_start": test_pause_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string names;
    int first;
    if (!$value$plusargs("test=%s", names))
      fail("no +test=NAME");
    first = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        if (first > 0)
          bench_defaults();
        run_test(names.substr(first, k - 1));
        first = k + 1;
      end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
