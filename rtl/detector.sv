// Detector partition: chain sums, packet and energy detect, PIFS timers and the CCA word.
module detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        metric0_valid,
  input  logic [3:0]  metric0_subchannel,
  input  logic [19:0] metric0_corr_re,
  input  logic [19:0] metric0_corr_im,
  input  logic [19:0] metric0_power,
  input  logic [19:0] metric0_energy,
  input  logic        metric1_valid,
  input  logic [3:0]  metric1_subchannel,
  input  logic [19:0] metric1_corr_re,
  input  logic [19:0] metric1_corr_im,
  input  logic [19:0] metric1_power,
  input  logic [19:0] metric1_energy,
  input  logic        metric2_valid,
  input  logic [3:0]  metric2_subchannel,
  input  logic [19:0] metric2_corr_re,
  input  logic [19:0] metric2_corr_im,
  input  logic [19:0] metric2_power,
  input  logic [19:0] metric2_energy,
  input  logic        metric3_valid,
  input  logic [3:0]  metric3_subchannel,
  input  logic [19:0] metric3_corr_re,
  input  logic [19:0] metric3_corr_im,
  input  logic [19:0] metric3_power,
  input  logic [19:0] metric3_energy,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_chain_mask,
  input  logic [15:0] cfg_pd_threshold,
  input  logic [21:0] cfg_power_floor,
  input  logic [21:0] cfg_ed_threshold,
  input  logic [11:0] cfg_pifs_frames,
  input  logic [3:0]  cfg_primary,
  output logic [51:0] cca_word,
  output logic        cca_valid,
  output logic        align_error,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // RESET REGISTER

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CONFIGURATION

  logic [3:0]  chain_mask;
  logic [15:0] pd_threshold;
  logic [21:0] power_floor;
  logic [21:0] ed_threshold;
  logic [11:0] pifs_frames;
  logic [3:0]  primary;
  logic        configured;
  logic        fresh;
  logic        frame_gap;
  logic        frame_end;

  detector_config u_config (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_chain_mask   (cfg_chain_mask),
    .cfg_pd_threshold (cfg_pd_threshold),
    .cfg_power_floor  (cfg_power_floor),
    .cfg_ed_threshold (cfg_ed_threshold),
    .cfg_pifs_frames  (cfg_pifs_frames),
    .cfg_primary      (cfg_primary),
    .frame_gap        (frame_gap),
    .frame_end        (frame_end),
    .chain_mask       (chain_mask),
    .pd_threshold     (pd_threshold),
    .power_floor      (power_floor),
    .ed_threshold     (ed_threshold),
    .pifs_frames      (pifs_frames),
    .primary          (primary),
    .configured       (configured),
    .fresh            (fresh)
  );

  // ALIGNMENT AND SUMS

  logic               set_strobe;
  logic               set_accept;
  logic               set_last;
  logic               set_capture;
  logic [3:0]         set_subchannel;
  logic signed [21:0] sum_corr_re;
  logic signed [21:0] sum_corr_im;
  logic [21:0]        sum_power;
  logic [21:0]        sum_energy;

  metric_align u_align (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .metric_valid      ({metric3_valid, metric2_valid, metric1_valid, metric0_valid}),
    .metric_subchannel ({metric3_subchannel, metric2_subchannel, metric1_subchannel, metric0_subchannel}),
    .metric_corr_re    ({metric3_corr_re, metric2_corr_re, metric1_corr_re, metric0_corr_re}),
    .metric_corr_im    ({metric3_corr_im, metric2_corr_im, metric1_corr_im, metric0_corr_im}),
    .metric_power      ({metric3_power, metric2_power, metric1_power, metric0_power}),
    .metric_energy     ({metric3_energy, metric2_energy, metric1_energy, metric0_energy}),
    .chain_mask        (chain_mask),
    .frame_gap         (frame_gap),
    .set_strobe        (set_strobe),
    .set_accept        (set_accept),
    .set_last          (set_last),
    .set_capture       (set_capture),
    .set_subchannel    (set_subchannel),
    .sum_corr_re       (sum_corr_re),
    .sum_corr_im       (sum_corr_im),
    .sum_power         (sum_power),
    .sum_energy        (sum_energy),
    .align_error       (align_error)
  );

  assign frame_end = set_strobe && set_last;

  // ENERGY DETECT

  logic ed;

  energy_detect u_energy (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .set_accept     (set_accept),
    .set_capture    (set_capture),
    .set_subchannel (set_subchannel),
    .sum_energy     (sum_energy),
    .ed_threshold   (ed_threshold),
    .ed             (ed)
  );

  // PACKET DETECT

  // Every setting is used within two stages of the input, so that a frame never sees a new one.
  // What the last stage needs travels beside the multipliers.
  logic        idle_short;
  logic [12:0] set_sideband;
  logic        result_valid;
  logic        result_pd;
  logic [12:0] result_sideband;
  logic        result_fresh;

  assign set_sideband = {set_accept, set_last, configured, set_subchannel, ed, idle_short, primary};

  packet_detect #(
    .SIDEBAND_WIDTH (13)
  ) u_packet (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .in_valid     (set_strobe),
    .corr_re      (sum_corr_re),
    .corr_im      (sum_corr_im),
    .power        (sum_power),
    .threshold    (pd_threshold),
    .power_floor  (power_floor),
    .in_sideband  (set_sideband),
    .in_fresh     (fresh),
    .out_valid    (result_valid),
    .pd           (result_pd),
    .out_sideband (result_sideband),
    .out_fresh    (result_fresh)
  );

  // SUBCHANNEL STATE AND WORD

  logic       result_accept;
  logic       result_last;
  logic       result_configured;
  logic [3:0] result_subchannel;
  logic       result_ed;
  logic       result_idle_short;
  logic [3:0] result_primary;

  assign {result_accept, result_last, result_configured, result_subchannel, result_ed, result_idle_short, result_primary} = result_sideband;

  channel_state u_state (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .lookup_subchannel (set_subchannel),
    .pifs_frames       (pifs_frames),
    .idle_short        (idle_short),
    .result_valid      (result_valid),
    .result_accept     (result_accept),
    .result_last       (result_last),
    .result_configured (result_configured),
    .result_fresh      (result_fresh),
    .result_subchannel (result_subchannel),
    .result_pd         (result_pd),
    .result_ed         (result_ed),
    .result_idle_short (result_idle_short),
    .result_primary    (result_primary),
    .cca_word          (cca_word),
    .cca_valid         (cca_valid)
  );

  // SCAN

  assign scan_out = '0;

endmodule
