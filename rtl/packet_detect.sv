// Packet detect in six stages: |C|^2 2^18 >= threshold P^2 with P above the floor.
module packet_detect #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      in_valid,
  input  logic signed [21:0]        corr_re,
  input  logic signed [21:0]        corr_im,
  input  logic [21:0]               power,
  input  logic [15:0]               threshold,
  input  logic [21:0]               power_floor,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  input  logic                      in_fresh,
  output logic                      out_valid,
  output logic                      pd,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband,
  output logic                      out_fresh
);

  // STAGE VALIDS AND CLOCKS

  logic [6:0]                      valid;
  logic [6:1]                      stage_clock;
  logic [6:0][SIDEBAND_WIDTH-1:0]  sideband;
  logic [6:0]                      fresh;  // first frame of a new configuration

  assign valid[0]    = in_valid;
  assign sideband[0] = in_sideband;
  assign fresh[0]    = in_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid[6:1] <= '0;
    else
      valid[6:1] <= valid[5:0];
  end

  // Each stage clocks during reset too, so that its registers clear.
  for (genvar k = 1; k <= 6; k++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid[k-1] || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[k])
    );

    always_ff @(posedge stage_clock[k]) begin
      if (!reset_n) begin
        sideband[k] <= '0;
        fresh[k]    <= 1'b0;
      end else begin
        sideband[k] <= sideband[k-1];
        fresh[k]    <= fresh[k-1];
      end
    end
  end

  assign out_valid    = valid[6];
  assign out_sideband = sideband[6];
  assign out_fresh    = fresh[6];

  // MAGNITUDES AND FLOOR

  logic [21:0] magnitude_re;
  logic [21:0] magnitude_im;
  logic [21:0] power_1;
  logic [15:0] threshold_1;
  logic        above_floor_1;

  always_ff @(posedge stage_clock[1]) begin
    if (!reset_n) begin
      magnitude_re  <= '0;
      magnitude_im  <= '0;
      power_1       <= '0;
      threshold_1   <= '0;
      above_floor_1 <= '0;
    end else begin
      magnitude_re  <= corr_re[21] ? 22'(-corr_re) : corr_re;
      magnitude_im  <= corr_im[21] ? 22'(-corr_im) : corr_im;
      power_1       <= power;
      threshold_1   <= threshold;
      above_floor_1 <= power > power_floor;
    end
  end

  // SQUARES

  logic [43:0] re_square;
  logic [43:0] im_square;
  logic [43:0] power_square;
  logic [15:0] threshold_2;
  logic [15:0] threshold_3;
  logic        above_floor_2;
  logic        above_floor_3;

  pipelined_square u_re_square (
    .partial_clock (stage_clock[2]),
    .sum_clock     (stage_clock[3]),
    .reset_n       (reset_n),
    .value         (magnitude_re),
    .square        (re_square)
  );

  pipelined_square u_im_square (
    .partial_clock (stage_clock[2]),
    .sum_clock     (stage_clock[3]),
    .reset_n       (reset_n),
    .value         (magnitude_im),
    .square        (im_square)
  );

  pipelined_square u_power_square (
    .partial_clock (stage_clock[2]),
    .sum_clock     (stage_clock[3]),
    .reset_n       (reset_n),
    .value         (power_1),
    .square        (power_square)
  );

  always_ff @(posedge stage_clock[2]) begin
    if (!reset_n) begin
      threshold_2   <= '0;
      above_floor_2 <= '0;
    end else begin
      threshold_2   <= threshold_1;
      above_floor_2 <= above_floor_1;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (!reset_n) begin
      threshold_3   <= '0;
      above_floor_3 <= '0;
    end else begin
      threshold_3   <= threshold_2;
      above_floor_3 <= above_floor_2;
    end
  end

  // THRESHOLD PARTIAL PRODUCTS

  logic [29:0] threshold_low;
  logic [29:0] threshold_high;
  logic [29:0] square_low;
  logic [29:0] square_high;

  assign threshold_low  = {22'b0, threshold_3[7:0]};
  assign threshold_high = {22'b0, threshold_3[15:8]};
  assign square_low     = {8'b0, power_square[21:0]};
  assign square_high    = {8'b0, power_square[43:22]};

  logic [29:0] product_low_low;
  logic [29:0] product_low_high;
  logic [29:0] product_high_low;
  logic [29:0] product_high_high;
  logic [43:0] corr_square_4;
  logic        above_floor_4;

  always_ff @(posedge stage_clock[4]) begin
    if (!reset_n) begin
      product_low_low   <= '0;
      product_low_high  <= '0;
      product_high_low  <= '0;
      product_high_high <= '0;
      corr_square_4     <= '0;
      above_floor_4     <= '0;
    end else begin
      product_low_low   <= threshold_low * square_low;
      product_low_high  <= threshold_low * square_high;
      product_high_low  <= threshold_high * square_low;
      product_high_high <= threshold_high * square_high;
      corr_square_4     <= re_square + im_square;
      above_floor_4     <= above_floor_3;
    end
  end

  // THRESHOLD PRODUCT

  logic [59:0] threshold_product;
  logic [43:0] corr_square_5;
  logic        above_floor_5;

  always_ff @(posedge stage_clock[5]) begin
    if (!reset_n) begin
      threshold_product <= '0;
      corr_square_5     <= '0;
      above_floor_5     <= '0;
    end else begin
      threshold_product <= 60'(product_low_low) + (60'(product_high_low) << 8)
                         + (60'(product_low_high) << 22) + (60'(product_high_high) << 30);
      corr_square_5     <= corr_square_4;
      above_floor_5     <= above_floor_4;
    end
  end

  // COMPARISON

  always_ff @(posedge stage_clock[6]) begin
    if (!reset_n) begin
      pd <= '0;
    end else begin
      pd <= above_floor_5 && {corr_square_5, 18'b0} >= {2'b00, threshold_product};
    end
  end

endmodule
