module cu_gradient (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        step,
  input  [7:0] left,
  input  [7:0] right,
  input  [7:0] up,
  input  [7:0] down,
  output [7:0] magnitude,
  output [2:0] bin
);

  // absolute differences and the sign of the folded gy
  wire [7:0] gx_fwd;
  wire [7:0] gx_back;
  wire [7:0] gy_fwd;
  wire [7:0] gy_back;
  wire       gx_neg;
  wire       gy_neg;
  wire       gx_zero;
  wire       gy_zero;

  assign gx_fwd = right - left;
  assign gx_back = left - right;
  assign gy_fwd = down - up;
  assign gy_back = up - down;
  assign gx_neg = right < left;
  assign gy_neg = down < up;
  assign gx_zero = right == left;
  assign gy_zero = down == up;

  reg  [7:0] abs_x;
  reg  [7:0] abs_y;
  reg        lower;
  wire       gclk_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .en      (step),
    .scan_en (scan_en),
    .gclk    (gclk_1)
  );

  always @(posedge gclk_1 or negedge rst_n) begin
    if (!rst_n) begin
      abs_x <= 0;
      abs_y <= 0;
      lower <= 0;
    end else begin
      abs_x <= gx_neg ? gx_back : gx_fwd;
      abs_y <= gy_neg ? gy_back : gy_fwd;
      lower <= ~gx_zero & ~gy_zero & (gx_neg != gy_neg);
    end
  end

  // ordering, the diagonal term and the bin thresholds
  wire        x_larger;
  wire [9:0]  third_x;
  wire [9:0]  third_y;
  wire [18:0] lhs;
  wire [19:0] rhs_low;
  wire [19:0] rhs_high;

  assign x_larger = abs_x >= abs_y;
  assign third_x = {abs_x, 1'b0} + abs_x;
  assign third_y = {abs_y, 1'b0} + abs_y;
  assign lhs = {abs_y, 10'd0};
  assign rhs_low = {abs_x, 9'd0} + {abs_x, 6'd0} + {abs_x, 4'd0} - abs_x;
  assign rhs_high = {abs_x, 11'd0} - {abs_x, 8'd0} - {abs_x, 4'd0} - {abs_x, 1'd0};

  reg  [7:0] larger;
  reg  [6:0] eighth;
  reg        above_low;
  reg        above_high;
  reg        lower_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger <= 0;
      eighth <= 0;
      above_low <= 0;
      above_high <= 0;
      lower_2 <= 0;
    end else begin
      larger <= x_larger ? abs_x : abs_y;
      eighth <= x_larger ? third_y[9:3] : third_x[9:3];
      above_low <= {1'b0, lhs} >= rhs_low;
      above_high <= {1'b0, lhs} >= rhs_high;
      lower_2 <= lower;
    end
  end

  // magnitude and bin
  wire [8:0] total;
  reg  [7:0] mag;
  reg  [2:0] bin_q;

  assign total = larger + eighth;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= 0;
      bin_q <= 0;
    end else begin
      mag <= total[8] ? 8'd255 : total[7:0];
      if (lower_2) begin
        bin_q <= above_high ? 3'd3 : above_low ? 3'd4 : 3'd5;
      end else begin
        bin_q <= above_high ? 3'd2 : above_low ? 3'd1 : 3'd0;
      end
    end
  end

  assign magnitude = mag;
  assign bin = bin_q;

endmodule
