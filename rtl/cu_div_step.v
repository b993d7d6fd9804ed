module cu_div_step (
  input  [12:0] divisor,
  input  [12:0] rem_in,
  output [12:0] rem_out,
  output        quotient
);

  wire [13:0] doubled;
  wire [14:0] trial;

  assign doubled = {rem_in, 1'b0};
  assign trial = {1'b0, doubled} - {2'b00, divisor};
  assign quotient = ~trial[14];
  assign rem_out = quotient ? trial[12:0] : doubled[12:0];

endmodule
