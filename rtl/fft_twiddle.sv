// Twiddle multiplication between the two radix-2^2 stages, rounded to 19-bit parts.
module fft_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_open,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [3:0]         in_index,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic signed [18:0] out_re,
  output logic signed [18:0] out_im
);

  logic [1:0]         valid_pipe;
  logic [3:0]         index_pipe;
  logic               clk_product;
  logic               clk_result;
  logic signed [25:0] partial_re_re_high;  // sample by the twiddle's signed upper byte
  logic signed [25:0] partial_re_re_low;   // sample by the twiddle's unsigned lower byte
  logic signed [25:0] partial_im_im_high;
  logic signed [25:0] partial_im_im_low;
  logic signed [25:0] partial_re_im_high;
  logic signed [25:0] partial_re_im_low;
  logic signed [25:0] partial_im_re_high;
  logic signed [25:0] partial_im_re_low;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
    end
  end

  // PRODUCTS
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  // Each twiddle splits into its signed upper and unsigned lower byte, and
  // the result stage adds the two partial products, so that no 18 by 16 bit
  // product has to fit in one cycle.
  always_ff @(posedge clk_product) begin
    partial_re_re_high <= in_re * $signed(twiddle_re[15:8]);
    partial_re_re_low  <= in_re * $signed({1'b0, twiddle_re[7:0]});
    partial_im_im_high <= in_im * $signed(twiddle_im[15:8]);
    partial_im_im_low  <= in_im * $signed({1'b0, twiddle_im[7:0]});
    partial_re_im_high <= in_re * $signed(twiddle_im[15:8]);
    partial_re_im_low  <= in_re * $signed({1'b0, twiddle_im[7:0]});
    partial_im_re_high <= in_im * $signed(twiddle_re[15:8]);
    partial_im_re_low  <= in_im * $signed({1'b0, twiddle_re[7:0]});
    index_pipe         <= in_index;
  end

  // ROUND
  // The parts stay within 19 bits, so no clamp is needed.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[0] || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  assign sum_re = (35'(partial_re_re_high) <<< 8) + 35'(partial_re_re_low)
                - (35'(partial_im_im_high) <<< 8) - 35'(partial_im_im_low) + 35'sd8192;
  assign sum_im = (35'(partial_re_im_high) <<< 8) + 35'(partial_re_im_low)
                + (35'(partial_im_re_high) <<< 8) + 35'(partial_im_re_low) + 35'sd8192;

  always_ff @(posedge clk_result) begin
    out_re    <= 19'(sum_re >>> 14);
    out_im    <= 19'(sum_im >>> 14);
    out_index <= index_pipe;
  end

  assign out_valid = valid_pipe[1];

endmodule
