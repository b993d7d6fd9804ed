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

  // differences and the sign of the folded gy, registered before the magnitudes because the lane
  // inputs arrive late
  wire [8:0] gx;
  wire [8:0] gy;

  assign gx = {1'b0, right} - {1'b0, left};
  assign gy = {1'b0, down} - {1'b0, up};

  reg  [8:0] diff_x;
  reg  [8:0] diff_y;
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
      diff_x <= 0;
      diff_y <= 0;
      lower <= 0;
    end else begin
      diff_x <= gx;
      diff_y <= gy;
      lower <= (right != left) & (down != up) & (gx[8] ^ gy[8]);
    end
  end

  wire [7:0] abs_x;
  wire [7:0] abs_y;

  assign abs_x = diff_x[8] ? 8'd0 - diff_x[7:0] : diff_x[7:0];
  assign abs_y = diff_y[8] ? 8'd0 - diff_y[7:0] : diff_y[7:0];

  // ordering, the diagonal term and the bin thresholds
  wire        x_larger;
  wire [7:0]  smaller;
  wire [9:0]  third;
  wire [20:0] margin_low;
  wire [20:0] margin_high;

  assign x_larger = abs_x >= abs_y;
  assign smaller = x_larger ? abs_y : abs_x;
  assign third = {smaller, 1'b0} + smaller;
  assign margin_low = {3'd0, abs_y, 10'd0} - {3'd0, abs_x, 9'd0} - {7'd0, abs_x, 6'd0} - {9'd0, abs_x, 4'd0} + {13'd0, abs_x};
  assign margin_high = {3'd0, abs_y, 10'd0} - {2'd0, abs_x, 11'd0} + {5'd0, abs_x, 8'd0} + {9'd0, abs_x, 4'd0} + {12'd0, abs_x, 1'd0};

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
      eighth <= third[9:3];
      above_low <= ~margin_low[20];
      above_high <= ~margin_high[20];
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
