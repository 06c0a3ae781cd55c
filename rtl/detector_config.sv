// Detector configuration, held on arrival and applied between frames.
module detector_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_chain_mask,
  input  logic [15:0] cfg_pd_threshold,
  input  logic [21:0] cfg_power_floor,
  input  logic [21:0] cfg_ed_threshold,
  input  logic [11:0] cfg_pifs_frames,
  input  logic [3:0]  cfg_primary,
  input  logic        frame_gap,
  input  logic        frame_end,
  output logic [3:0]  chain_mask,
  output logic [15:0] pd_threshold,
  output logic [21:0] power_floor,
  output logic [21:0] ed_threshold,
  output logic [11:0] pifs_frames,
  output logic [3:0]  primary,
  output logic        configured,
  output logic        fresh
);

  // INPUT REGISTERS

  logic        valid_in;
  logic [79:0] values_in;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_in <= 1'b0;
    else
      valid_in <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    values_in <= {cfg_primary, cfg_pifs_frames, cfg_ed_threshold, cfg_power_floor, cfg_pd_threshold, cfg_chain_mask};
  end

  // PENDING COPY

  logic        pending_clock;
  logic [79:0] pending;
  logic        arrived;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending <= values_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      arrived <= 1'b0;
    else if (valid_in)
      arrived <= 1'b1;
  end

  // APPLIED COPY

  logic        apply;
  logic        applied_clock;
  logic [79:0] applied;

  assign apply = frame_gap && arrived;

  clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (apply || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (applied_clock)
  );

  always_ff @(posedge applied_clock) begin
    if (!reset_n) begin
      applied    <= '0;
      configured <= 1'b0;
    end else begin
      applied    <= pending;
      configured <= 1'b1;
    end
  end

  assign {primary, pifs_frames, ed_threshold, power_floor, pd_threshold, chain_mask} = applied;

  // NEW CONFIGURATION FLAG

  // The applied copy reloads in every gap cycle, so a transfer is marked until it is applied. The
  // frame that follows carries the flag, and a flag set in the gap after a frame's last metric wins.
  logic changed;

  always_ff @(posedge clk) begin
    if (!reset_n)
      changed <= 1'b0;
    else if (valid_in)
      changed <= 1'b1;
    else if (apply)
      changed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      fresh <= 1'b0;
    else if (apply && changed)
      fresh <= 1'b1;
    else if (frame_end)
      fresh <= 1'b0;
  end

endmodule
