module harmonium (clk_core, pix_valid, det_valid);
  input clk_core;
  input pix_valid;
  output det_valid;
  wire slow;
  wire held;
  sg13g2_dlygate4sd1_1 hold_fix (.A(pix_valid), .X(slow));
  sg13g2_nand4_1 wide_nand (.A(slow), .B(slow), .C(slow), .D(slow), .Y(held));
  sg13g2_dfrbp_1 \u_queue.valid_reg  (.CLK(clk_core), .D(held), .RESET_B(1'b1), .Q(det_valid), .Q_N());
endmodule
