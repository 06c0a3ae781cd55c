// Rotation of each branch output by exp(-j pi b / 16), which moves the bins by half a bin.
module halfbin_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_open,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [3:0]         in_branch,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic [3:0]         out_branch,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import channelizer_tables_pkg::*;

  logic [2:0]         valid_pipe;
  logic               clk_operand;
  logic               clk_product;
  logic               clk_result;
  logic [3:0]         operand_branch;
  logic [3:0]         product_branch;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] rotation_re;
  logic signed [15:0] rotation_im;
  logic signed [23:0] partial_re_re_high;  // sample by the coefficient's signed upper byte
  logic signed [23:0] partial_re_re_low;   // sample by the coefficient's unsigned lower byte
  logic signed [23:0] partial_im_im_high;
  logic signed [23:0] partial_im_im_low;
  logic signed [23:0] partial_re_im_high;
  logic signed [23:0] partial_re_im_low;
  logic signed [23:0] partial_im_re_high;
  logic signed [23:0] partial_im_re_low;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  // OPERANDS
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    sample_re      <= in_re;
    sample_im      <= in_im;
    rotation_re    <= ROT_RE[in_branch];
    rotation_im    <= ROT_IM[in_branch];
    operand_branch <= in_branch;
  end

  // PRODUCTS
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_pipe[0] || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  // Each coefficient splits into its signed upper and unsigned lower byte,
  // and the result stage adds the two partial products, so that no 16 by 16
  // bit product has to fit in one cycle.
  always_ff @(posedge clk_product) begin
    partial_re_re_high <= sample_re * $signed(rotation_re[15:8]);
    partial_re_re_low  <= sample_re * $signed({1'b0, rotation_re[7:0]});
    partial_im_im_high <= sample_im * $signed(rotation_im[15:8]);
    partial_im_im_low  <= sample_im * $signed({1'b0, rotation_im[7:0]});
    partial_re_im_high <= sample_re * $signed(rotation_im[15:8]);
    partial_re_im_low  <= sample_re * $signed({1'b0, rotation_im[7:0]});
    partial_im_re_high <= sample_im * $signed(rotation_re[15:8]);
    partial_im_re_low  <= sample_im * $signed({1'b0, rotation_re[7:0]});
    product_branch     <= operand_branch;
  end

  // ROUND AND CLAMP
  function automatic logic signed [15:0] clamp(logic signed [32:0] rounded);
    if (rounded > 33'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -33'sd32767) begin
      return -16'sd32767;
    end
    return rounded[15:0];
  endfunction

  assign sum_re = (33'(partial_re_re_high) <<< 8) + 33'(partial_re_re_low)
                - (33'(partial_im_im_high) <<< 8) - 33'(partial_im_im_low) + 33'sd8192;
  assign sum_im = (33'(partial_re_im_high) <<< 8) + 33'(partial_re_im_low)
                + (33'(partial_im_re_high) <<< 8) + 33'(partial_im_re_low) + 33'sd8192;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[1] || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    out_re     <= clamp(sum_re >>> 14);
    out_im     <= clamp(sum_im >>> 14);
    out_branch <= product_branch;
  end

  assign out_valid = valid_pipe[2];

endmodule
