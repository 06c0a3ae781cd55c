// Reset synchronizer with one distribution register per destination.
module reset_synchronizer #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               reset_in_n,
  output logic               synchronized_n,
  output logic [OUTPUTS-1:0] reset_out_n
);

  synchronizer #(
    .WIDTH (1)
  ) u_synchronizer (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (synchronized_n)
  );

  // Each destination has its own register, placed beside it.
  always_ff @(posedge clk) begin
    reset_out_n <= {OUTPUTS{synchronized_n}};
  end

endmodule
