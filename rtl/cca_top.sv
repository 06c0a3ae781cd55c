// CCA engine top level: chain inputs and aligner, four channelizers, the detector, APB and BIST.
module cca_top (
  input  logic [9:0]  rx0_i,
  input  logic [9:0]  rx0_q,
  input  logic        rx0_valid,
  input  logic [9:0]  rx1_i,
  input  logic [9:0]  rx1_q,
  input  logic        rx1_valid,
  input  logic [9:0]  rx2_i,
  input  logic [9:0]  rx2_q,
  input  logic        rx2_valid,
  input  logic [9:0]  rx3_i,
  input  logic [9:0]  rx3_q,
  input  logic        rx3_valid,
  output logic [51:0] cca_word,
  output logic        cca_valid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [38:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [38:0] scan_out
);

  // RESETS

  // Core reset registers: channelizers 0 to 3, the detector, and the top's own logic.
  logic [5:0] core_reset_n;
  logic       top_reset_n;
  // verilator lint_off UNUSEDSIGNAL
  logic       core_synchronized_n;
  // verilator lint_on UNUSEDSIGNAL
  logic       apb_synchronized_n;
  logic       apb_registered_n;
  logic       apb_reset_n;
  logic       apb_reset_in_core_n;
  logic       pairing_reset_n;

  reset_synchronizer #(
    .OUTPUTS (6)
  ) u_core_reset (
    .clk            (clk),
    .reset_in_n     (rst_n),
    .synchronized_n (core_synchronized_n),
    .reset_out_n    (core_reset_n)
  );

  assign top_reset_n = core_reset_n[5];

  reset_synchronizer #(
    .OUTPUTS (1)
  ) u_apb_reset (
    .clk            (pclk),
    .reset_in_n     (presetn),
    .synchronized_n (apb_synchronized_n),
    .reset_out_n    (apb_registered_n)
  );

  // The PCLK side, the APB port's ready included, is in reset from the edge after the
  // synchronizer first shows presetn low until the register file's own reset register has
  // ended, so that the port and the logic behind it never disagree.
  assign apb_reset_n = apb_synchronized_n && apb_registered_n;

  // The aligner's set timing is cleared only while both resets act, as at power-up.
  synchronizer #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_synchronized_n),
    .sync_out (apb_reset_in_core_n)
  );

  assign pairing_reset_n = top_reset_n || apb_reset_in_core_n;

  // CORE STATE

  logic       bist_mode_registered;
  logic [3:0] channelizer_ready;
  logic       core_configured;
  logic       core_alive;
  logic       core_ready;

  always_ff @(posedge clk) begin
    bist_mode_registered <= bist_mode;
  end

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      core_alive <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_alive <= &channelizer_ready;
      core_ready <= &channelizer_ready && core_configured;
    end
  end

  // CHAIN INPUTS

  logic [3:0]      sample_valid;
  logic [3:0][9:0] sample_i;
  logic [3:0][9:0] sample_q;

  chain_input_register u_input0 (
    .clk          (clk),
    .rx_i         (rx0_i),
    .rx_q         (rx0_q),
    .rx_valid     (rx0_valid),
    .sample_i     (sample_i[0]),
    .sample_q     (sample_q[0]),
    .sample_valid (sample_valid[0])
  );

  chain_input_register u_input1 (
    .clk          (clk),
    .rx_i         (rx1_i),
    .rx_q         (rx1_q),
    .rx_valid     (rx1_valid),
    .sample_i     (sample_i[1]),
    .sample_q     (sample_q[1]),
    .sample_valid (sample_valid[1])
  );

  chain_input_register u_input2 (
    .clk          (clk),
    .rx_i         (rx2_i),
    .rx_q         (rx2_q),
    .rx_valid     (rx2_valid),
    .sample_i     (sample_i[2]),
    .sample_q     (sample_q[2]),
    .sample_valid (sample_valid[2])
  );

  chain_input_register u_input3 (
    .clk          (clk),
    .rx_i         (rx3_i),
    .rx_q         (rx3_q),
    .rx_valid     (rx3_valid),
    .sample_i     (sample_i[3]),
    .sample_q     (sample_q[3]),
    .sample_valid (sample_valid[3])
  );

  // INPUT ALIGNER

  logic [3:0]      chain_mask;
  logic [3:0]      release_valid;
  logic [3:0][9:0] release_i;
  logic [3:0][9:0] release_q;
  logic            aligner_error;

  input_aligner u_aligner (
    .clk             (clk),
    .pairing_reset_n (pairing_reset_n),
    .reset_n         (top_reset_n),
    .test_enable     (scan_en),
    .accepting       (core_ready && !bist_mode_registered),
    .configured      (core_configured),
    .chain_mask      (chain_mask),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .release_valid   (release_valid),
    .release_i       (release_i),
    .release_q       (release_q),
    .align_error     (aligner_error)
  );

  // CHANNELIZERS

  logic [3:0]       metric_valid;
  logic [3:0][3:0]  metric_subchannel;
  logic [3:0][19:0] metric_corr_re;
  logic [3:0][19:0] metric_corr_im;
  logic [3:0][19:0] metric_power;
  logic [3:0][19:0] metric_energy;
  logic [3:0]       chain_command_valid;
  logic [3:0]       chain_command_write;
  logic [3:0]       chain_command_data;
  logic [3:0][7:0]  chain_command_address;
  logic [3:0]       chain_clear;
  logic [3:0][5:0]  chain_fail;

  channelizer u_channelizer0 (
    .clk               (clk),
    .rst_n             (core_reset_n[0]),
    .sample_i          (release_i[0]),
    .sample_q          (release_q[0]),
    .sample_valid      (release_valid[0]),
    .ready             (channelizer_ready[0]),
    .metric_valid      (metric_valid[0]),
    .metric_subchannel (metric_subchannel[0]),
    .metric_corr_re    (metric_corr_re[0]),
    .metric_corr_im    (metric_corr_im[0]),
    .metric_power      (metric_power[0]),
    .metric_energy     (metric_energy[0]),
    .bist_mode         (bist_mode_registered),
    .bist_cmd_valid    (chain_command_valid[0]),
    .bist_cmd_write    (chain_command_write[0]),
    .bist_cmd_data     (chain_command_data[0]),
    .bist_cmd_addr     (chain_command_address[0]),
    .bist_clear        (chain_clear[0]),
    .bist_fail         (chain_fail[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  channelizer u_channelizer1 (
    .clk               (clk),
    .rst_n             (core_reset_n[1]),
    .sample_i          (release_i[1]),
    .sample_q          (release_q[1]),
    .sample_valid      (release_valid[1]),
    .ready             (channelizer_ready[1]),
    .metric_valid      (metric_valid[1]),
    .metric_subchannel (metric_subchannel[1]),
    .metric_corr_re    (metric_corr_re[1]),
    .metric_corr_im    (metric_corr_im[1]),
    .metric_power      (metric_power[1]),
    .metric_energy     (metric_energy[1]),
    .bist_mode         (bist_mode_registered),
    .bist_cmd_valid    (chain_command_valid[1]),
    .bist_cmd_write    (chain_command_write[1]),
    .bist_cmd_data     (chain_command_data[1]),
    .bist_cmd_addr     (chain_command_address[1]),
    .bist_clear        (chain_clear[1]),
    .bist_fail         (chain_fail[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  channelizer u_channelizer2 (
    .clk               (clk),
    .rst_n             (core_reset_n[2]),
    .sample_i          (release_i[2]),
    .sample_q          (release_q[2]),
    .sample_valid      (release_valid[2]),
    .ready             (channelizer_ready[2]),
    .metric_valid      (metric_valid[2]),
    .metric_subchannel (metric_subchannel[2]),
    .metric_corr_re    (metric_corr_re[2]),
    .metric_corr_im    (metric_corr_im[2]),
    .metric_power      (metric_power[2]),
    .metric_energy     (metric_energy[2]),
    .bist_mode         (bist_mode_registered),
    .bist_cmd_valid    (chain_command_valid[2]),
    .bist_cmd_write    (chain_command_write[2]),
    .bist_cmd_data     (chain_command_data[2]),
    .bist_cmd_addr     (chain_command_address[2]),
    .bist_clear        (chain_clear[2]),
    .bist_fail         (chain_fail[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  channelizer u_channelizer3 (
    .clk               (clk),
    .rst_n             (core_reset_n[3]),
    .sample_i          (release_i[3]),
    .sample_q          (release_q[3]),
    .sample_valid      (release_valid[3]),
    .ready             (channelizer_ready[3]),
    .metric_valid      (metric_valid[3]),
    .metric_subchannel (metric_subchannel[3]),
    .metric_corr_re    (metric_corr_re[3]),
    .metric_corr_im    (metric_corr_im[3]),
    .metric_power      (metric_power[3]),
    .metric_energy     (metric_energy[3]),
    .bist_mode         (bist_mode_registered),
    .bist_cmd_valid    (chain_command_valid[3]),
    .bist_cmd_write    (chain_command_write[3]),
    .bist_cmd_data     (chain_command_data[3]),
    .bist_cmd_addr     (chain_command_address[3]),
    .bist_clear        (chain_clear[3]),
    .bist_fail         (chain_fail[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  // DETECTOR

  logic [79:0] core_values;
  logic        core_update;
  logic [51:0] detector_word;
  logic        detector_valid;
  logic        detector_error;
  logic [15:0] core_pd_threshold;
  logic [21:0] core_power_floor;
  logic [21:0] core_ed_threshold;
  logic [11:0] core_pifs_frames;
  logic [3:0]  core_primary;

  assign {core_primary, core_pifs_frames, core_ed_threshold, core_power_floor, core_pd_threshold, chain_mask} = core_values;

  detector u_detector (
    .clk              (clk),
    .rst_n            (core_reset_n[4]),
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
    .cfg_valid        (core_update),
    .cfg_chain_mask   (chain_mask),
    .cfg_pd_threshold (core_pd_threshold),
    .cfg_power_floor  (core_power_floor),
    .cfg_ed_threshold (core_ed_threshold),
    .cfg_pifs_frames  (core_pifs_frames),
    .cfg_primary      (core_primary),
    .cca_word         (detector_word),
    .cca_valid        (detector_valid),
    .align_error      (detector_error),
    .scan_en          (scan_en),
    .scan_in          (scan_in[35:32]),
    .scan_out         (scan_out[35:32])
  );

  // REPORT

  report_register u_report (
    .clk       (clk),
    .reset_n   (top_reset_n),
    .word_in   (detector_word),
    .valid_in  (detector_valid),
    .cca_word  (cca_word),
    .cca_valid (cca_valid)
  );

  // REGISTER FILE

  logic [3:0]  register_chain_mask;
  logic [15:0] register_pd_threshold;
  logic [21:0] register_power_floor;
  logic [21:0] register_ed_threshold;
  logic [11:0] register_pifs_frames;
  logic [3:0]  register_primary;
  logic        config_written;
  logic        config_pending;
  logic        bist_start_request;
  logic        status_alive;
  logic        status_ready;
  logic        status_error;
  logic        status_running;
  logic        status_done;
  logic [23:0] status_fail;

  register_file u_registers (
    .pclk           (pclk),
    .reset_n        (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .chain_mask     (register_chain_mask),
    .pd_threshold   (register_pd_threshold),
    .power_floor    (register_power_floor),
    .ed_threshold   (register_ed_threshold),
    .pifs_frames    (register_pifs_frames),
    .primary        (register_primary),
    .config_written (config_written),
    .bist_start     (bist_start_request),
    .config_pending (config_pending),
    .status_alive   (status_alive),
    .status_ready   (status_ready),
    .status_error   (status_error),
    .status_running (status_running),
    .status_done    (status_done),
    .status_fail    (status_fail)
  );

  // CONFIGURATION CROSSING

  config_crossing #(
    .WIDTH (80)
  ) u_config_crossing (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .test_enable      (scan_en),
    .register_values  ({register_primary, register_pifs_frames, register_ed_threshold, register_power_floor, register_pd_threshold, register_chain_mask}),
    .register_written (config_written),
    .transfer_pending (config_pending),
    .clk              (clk),
    .core_reset_n     (top_reset_n),
    .core_values      (core_values),
    .core_update      (core_update),
    .core_configured  (core_configured)
  );

  // BIST

  logic        bist_start;
  logic        command_valid;
  logic        command_write;
  logic        command_data;
  logic [7:0]  command_address;
  logic        command_clear;
  logic [23:0] fail_returned;
  logic        bist_running;
  logic        bist_done;
  logic [23:0] bist_fail;

  event_crossing u_bist_start_crossing (
    .pclk         (pclk),
    .apb_reset_n  (apb_reset_n),
    .event_in     (bist_start_request),
    .clk          (clk),
    .core_reset_n (top_reset_n),
    .event_out    (bist_start)
  );

  bist_controller u_bist (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .test_enable     (scan_en),
    .bist_mode       (bist_mode_registered),
    .alive           (core_alive),
    .start           (bist_start),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_data    (command_data),
    .command_address (command_address),
    .clear           (command_clear),
    .fail_returned   (fail_returned),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail)
  );

  bist_pipeline u_bist_pipeline0 (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .test_enable        (scan_en),
    .bist_mode          (bist_mode_registered),
    .command_valid_in   (command_valid),
    .command_write_in   (command_write),
    .command_data_in    (command_data),
    .command_address_in (command_address),
    .clear_in           (command_clear),
    .fail_in            (chain_fail[0]),
    .command_valid      (chain_command_valid[0]),
    .command_write      (chain_command_write[0]),
    .command_data       (chain_command_data[0]),
    .command_address    (chain_command_address[0]),
    .clear              (chain_clear[0]),
    .fail               (fail_returned[5:0])
  );

  bist_pipeline u_bist_pipeline1 (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .test_enable        (scan_en),
    .bist_mode          (bist_mode_registered),
    .command_valid_in   (command_valid),
    .command_write_in   (command_write),
    .command_data_in    (command_data),
    .command_address_in (command_address),
    .clear_in           (command_clear),
    .fail_in            (chain_fail[1]),
    .command_valid      (chain_command_valid[1]),
    .command_write      (chain_command_write[1]),
    .command_data       (chain_command_data[1]),
    .command_address    (chain_command_address[1]),
    .clear              (chain_clear[1]),
    .fail               (fail_returned[11:6])
  );

  bist_pipeline u_bist_pipeline2 (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .test_enable        (scan_en),
    .bist_mode          (bist_mode_registered),
    .command_valid_in   (command_valid),
    .command_write_in   (command_write),
    .command_data_in    (command_data),
    .command_address_in (command_address),
    .clear_in           (command_clear),
    .fail_in            (chain_fail[2]),
    .command_valid      (chain_command_valid[2]),
    .command_write      (chain_command_write[2]),
    .command_data       (chain_command_data[2]),
    .command_address    (chain_command_address[2]),
    .clear              (chain_clear[2]),
    .fail               (fail_returned[17:12])
  );

  bist_pipeline u_bist_pipeline3 (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .test_enable        (scan_en),
    .bist_mode          (bist_mode_registered),
    .command_valid_in   (command_valid),
    .command_write_in   (command_write),
    .command_data_in    (command_data),
    .command_address_in (command_address),
    .clear_in           (command_clear),
    .fail_in            (chain_fail[3]),
    .command_valid      (chain_command_valid[3]),
    .command_write      (chain_command_write[3]),
    .command_data       (chain_command_data[3]),
    .command_address    (chain_command_address[3]),
    .clear              (chain_clear[3]),
    .fail               (fail_returned[23:18])
  );

  // STATUS CROSSING

  status_crossing u_status_crossing (
    .clk            (clk),
    .core_alive     (core_alive),
    .core_ready     (core_ready),
    .core_error     (aligner_error || detector_error),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .pclk           (pclk),
    .test_enable    (scan_en),
    .status_alive   (status_alive),
    .status_ready   (status_ready),
    .status_error   (status_error),
    .status_running (status_running),
    .status_done    (status_done),
    .status_fail    (status_fail)
  );

  // SCAN

  // The top's own chains are tied low until stitching.
  assign scan_out[38:36] = 3'b000;

endmodule
