module fb_tree (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         step,
  input  [1:0]  pass,
  input         first,
  input  [1:0]  result_pass,
  input  [79:0] top,
  input  [79:0] middle,
  input  [79:0] bottom,
  input  [2:0]  zero,
  input  [11:0] channels,
  input  [53:0] weights,
  input  [8:0]  shifts,
  output [7:0]  result
);

  genvar j;
  genvar p;

  // base channel of the filter served in this pass, where channels above 9 read as zero
  wire [3:0]  channel;
  wire        in_range;
  wire [17:0] weight;
  wire [7:0]  top_byte;
  wire [7:0]  middle_byte;
  wire [7:0]  bottom_byte;
  wire signed [9:0] top_value;
  wire signed [9:0] middle_value;
  wire signed [9:0] bottom_value;

  assign channel = (pass == 2'd0) ? channels[3:0] : (pass == 2'd1) ? channels[7:4] : channels[11:8];
  assign in_range = channel <= 4'd9;
  assign weight = (pass == 2'd0) ? weights[17:0] : (pass == 2'd1) ? weights[35:18] : weights[53:36];
  assign top_byte = in_range ? top[8*channel +: 8] : 8'd0;
  assign middle_byte = in_range ? middle[8*channel +: 8] : 8'd0;
  assign bottom_byte = in_range ? bottom[8*channel +: 8] : 8'd0;
  assign top_value = {2'b00, top_byte};
  assign middle_value = {2'b00, middle_byte};
  assign bottom_value = {2'b00, bottom_byte};

  // weighted column sums for dx = -1, 0 and +1
  wire signed [10:0] column [0:2];

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_column
      wire        [1:0] code_top;
      wire        [1:0] code_middle;
      wire        [1:0] code_bottom;
      wire signed [9:0] term_top;
      wire signed [9:0] term_middle;
      wire signed [9:0] term_bottom;

      assign code_top = weight[2*j+1:2*j] & {1'b1, ~zero[0]};
      assign code_middle = weight[2*j+7:2*j+6] & {1'b1, ~zero[1]};
      assign code_bottom = weight[2*j+13:2*j+12] & {1'b1, ~zero[2]};
      assign term_top = ~code_top[0] ? 10'sd0 : code_top[1] ? -top_value : top_value;
      assign term_middle = ~code_middle[0] ? 10'sd0 : code_middle[1] ? -middle_value : middle_value;
      assign term_bottom = ~code_bottom[0] ? 10'sd0 : code_bottom[1] ? -bottom_value : bottom_value;
      assign column[j] = term_top + term_middle + term_bottom;
    end
  endgenerate

  // running sums of the two previous columns, one pair for each filter
  wire signed [10:0] partial_0 [0:2];
  wire signed [11:0] partial_1 [0:2];
  wire signed [11:0] carry_0;
  wire signed [11:0] carry_1;
  reg  signed [12:0] total;
  wire               gclk_total;

  assign carry_0 = first ? 12'sd0 : partial_1[pass];
  assign carry_1 = first ? 12'sd0 : partial_0[pass];

  clock_gate u_gate_total (
    .clk     (clk),
    .en      (step),
    .scan_en (scan_en),
    .gclk    (gclk_total)
  );

  always @(posedge gclk_total or negedge rst_n) begin
    if (!rst_n) begin
      total <= 0;
    end else begin
      total <= carry_0 + column[2];
    end
  end

  // shift and saturate
  wire        [2:0]  shift;
  wire signed [12:0] shifted;
  wire        [7:0]  saturated;

  assign shift = (result_pass == 2'd0) ? shifts[2:0] : (result_pass == 2'd1) ? shifts[5:3] : shifts[8:6];
  assign shifted = total >>> shift;
  assign saturated = (shifted > 13'sd127) ? 8'h7f : (shifted < -13'sd128) ? 8'h80 : shifted[7:0];

  generate
    for (p = 0; p < 3; p = p + 1) begin : g_filter
      reg  signed [10:0] partial_0_q;
      reg  signed [11:0] partial_1_q;
      wire               gclk_state;

      clock_gate u_gate_state (
        .clk     (clk),
        .en      (step & (pass == p)),
        .scan_en (scan_en),
        .gclk    (gclk_state)
      );

      always @(posedge gclk_state or negedge rst_n) begin
        if (!rst_n) begin
          partial_1_q <= 0;
          partial_0_q <= 0;
        end else begin
          partial_1_q <= carry_1 + column[1];
          partial_0_q <= column[0];
        end
      end

      assign partial_0[p] = partial_0_q;
      assign partial_1[p] = partial_1_q;
    end
  endgenerate

  assign result = saturated;

endmodule
