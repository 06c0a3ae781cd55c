// Rounded bits of the rotator's and the twiddle's last difference, with and without one low bit changed.
module rounding_33 (
  input  [32:0] sum,
  output [18:0] rounded
);
  wire [32:0] total;
  assign total = sum + 33'd8192;
  assign rounded = total[32:14];
endmodule

module rounding_33_bit7_inverted (
  input  [32:0] sum,
  output [18:0] rounded
);
  wire [32:0] total;
  assign total = (sum ^ 33'd128) + 33'd8192;
  assign rounded = total[32:14];
endmodule

module rounding_33_bit13_inverted (
  input  [32:0] sum,
  output [18:0] rounded
);
  wire [32:0] total;
  assign total = (sum ^ 33'd8192) + 33'd8192;
  assign rounded = total[32:14];
endmodule

module rounding_35 (
  input  [34:0] sum,
  output [20:0] rounded
);
  wire [34:0] total;
  assign total = sum + 35'd8192;
  assign rounded = total[34:14];
endmodule

module rounding_35_bit9_stuck (
  input  [34:0] sum,
  output [20:0] rounded
);
  wire [34:0] total;
  assign total = (sum | 35'd512) + 35'd8192;
  assign rounded = total[34:14];
endmodule
