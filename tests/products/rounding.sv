// Rounded bits of a sum that takes 8192 before the shift by 14, with one low bit changed.
module rounding #(
  parameter int WIDTH = 33,
  parameter int BIT = 7,
  parameter bit STUCK = 0
) (
  input  logic [WIDTH-1:0] sum,
  output logic             same
);

  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] rounded;
  logic [WIDTH-1:0] rounded_changed;

  assign changed = STUCK ? (sum | (WIDTH'(1) << BIT)) : (sum ^ (WIDTH'(1) << BIT));
  assign rounded = sum + WIDTH'(8192);
  assign rounded_changed = changed + WIDTH'(8192);
  assign same = rounded[WIDTH-1:14] == rounded_changed[WIDTH-1:14];

endmodule
