// Busy bits and PIFS idle counters per subchannel, and the clear-channel word.
module channel_state (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [3:0]  lookup_subchannel,
  input  logic [11:0] pifs_frames,
  output logic        idle_short,
  input  logic        result_valid,
  input  logic        result_accept,
  input  logic        result_last,
  input  logic        result_configured,
  input  logic        result_fresh,
  input  logic [3:0]  result_subchannel,
  input  logic        result_pd,
  input  logic        result_ed,
  input  logic        result_idle_short,
  input  logic [3:0]  result_primary,
  output logic [51:0] cca_word,
  output logic        cca_valid
);

  // SUBCHANNEL STATE

  logic [15:0][11:0] idle;
  logic [15:0]       pd_bits;
  logic [15:0]       ed_bits;
  logic [15:0]       punctured_bits;
  logic [15:0]       hangover_bits;
  logic [15:0]       write;
  logic              reported_pd;
  logic              busy;
  logic [11:0]       idle_written;

  // The first frame of a new configuration takes no hangover from the frame before it.
  assign reported_pd = result_pd || (hangover_bits[result_subchannel] && !result_fresh);
  assign busy        = reported_pd || result_ed;

  always_comb begin
    idle_written = idle[result_subchannel];
    if (busy)
      idle_written = '0;
    else if (idle_written != 12'hFFF)
      idle_written = idle_written + 12'd1;
  end

  for (genvar s = 0; s < 16; s++) begin : g_subchannel
    logic        state_clock;
    logic [11:0] idle_count;
    logic        pd_bit;
    logic        ed_bit;
    logic        punctured_bit;
    logic        hangover_bit;

    // Frames before the first configuration leave the state at its reset value.
    assign write[s] = result_valid && result_accept && result_configured && result_subchannel == 4'(s);

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (write[s] || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (!reset_n) begin
        idle_count    <= '0;
        pd_bit        <= 1'b0;
        ed_bit        <= 1'b0;
        punctured_bit <= 1'b0;
        hangover_bit  <= 1'b0;
      end else begin
        idle_count    <= idle_written;
        pd_bit        <= reported_pd;
        ed_bit        <= result_ed;
        punctured_bit <= busy || result_idle_short;
        hangover_bit  <= result_pd;
      end
    end

    assign idle[s]           = idle_count;
    assign pd_bits[s]        = pd_bit;
    assign ed_bits[s]        = ed_bit;
    assign punctured_bits[s] = punctured_bit;
    assign hangover_bits[s]  = hangover_bit;
  end

  // IDLE LOOKUP

  // Read as the metric enters the pipeline, against the PIFS of its frame. The counter is written
  // at the end of the pipeline, long before the same subchannel comes round again.
  logic [11:0] idle_next;

  always_comb begin
    idle_next = idle[lookup_subchannel];
    if (idle_next != 12'hFFF)
      idle_next = idle_next + 12'd1;
  end

  assign idle_short = idle_next < pifs_frames;

  // WORD ASSEMBLY

  logic [15:0] pd_next;
  logic [15:0] ed_next;
  logic [15:0] punctured_next;
  logic [15:0] busy_next;
  logic [15:0] puncture_mask;
  logic [3:0]  primary_busy;
  logic        word_ready;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      pd_next[s]        = write[s] ? reported_pd : pd_bits[s];
      ed_next[s]        = write[s] ? result_ed : ed_bits[s];
      punctured_next[s] = write[s] ? busy || result_idle_short : punctured_bits[s];
    end
  end

  assign busy_next = pd_next | ed_next;

  // The primary subchannel is never punctured.
  assign puncture_mask = ~(16'd1 << result_primary);

  assign primary_busy[0] = busy_next[result_primary];
  assign primary_busy[1] = |busy_next[{result_primary[3:1], 1'b0} +: 2];
  assign primary_busy[2] = |busy_next[{result_primary[3:2], 2'b00} +: 4];
  assign primary_busy[3] = |busy_next[{result_primary[3], 3'b000} +: 8];

  assign word_ready = result_valid && result_last && result_configured;

  // WORD REGISTER

  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_ready || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!reset_n)
      cca_word <= '0;
    else
      cca_word <= {primary_busy, punctured_next & puncture_mask, ed_next, pd_next};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cca_valid <= 1'b0;
    else
      cca_valid <= word_ready;
  end

endmodule
