module fb_tree (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         issue,
  input  [1:0]  issue_pass,
  input         issue_first,
  input  [2:0]  issue_zero,
  input  [79:0] top,
  input  [79:0] middle,
  input  [79:0] bottom,
  input  [11:0] channels,
  input  [53:0] weights,
  input  [8:0]  shifts,
  output [7:0]  result
);

  genvar c;
  genvar j;
  genvar p;

  // Each tree registers its copy of the pass control a cycle ahead, with a channel select for each
  // window row, so that no tag bit fans out across the trees. keep stops synthesis from merging
  // the copies.
  wire [3:0] issue_channel;
  wire [9:0] issue_select;
  reg        select_step;
  reg  [1:0] select_pass;
  reg        select_first;
  reg  [2:0] select_zero;
  reg  [9:0] top_select;
  reg  [9:0] middle_select;
  reg  [9:0] bottom_select;

  assign issue_channel = (issue_pass == 2'd0) ? channels[3:0] : (issue_pass == 2'd1) ? channels[7:4] : channels[11:8];

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_step <= 1'b0;
      select_pass <= 2'd0;
      select_first <= 1'b0;
      select_zero <= 3'd0;
    end else begin
      select_step <= issue;
      select_pass <= issue_pass;
      select_first <= issue_first;
      select_zero <= issue_zero;
    end
  end

  // base channel of the filter served in the next pass, none for channels above 9
  generate
    for (c = 0; c < 10; c = c + 1) begin : g_channel
      assign issue_select[c] = issue_channel == c;
    end
  endgenerate

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_select <= 10'd0;
      middle_select <= 10'd0;
      bottom_select <= 10'd0;
    end else begin
      top_select <= issue_select;
      middle_select <= issue_select;
      bottom_select <= issue_select;
    end
  end

  // byte select
  wire [17:0] weight;
  wire [7:0]  top_pick [0:9];
  wire [7:0]  middle_pick [0:9];
  wire [7:0]  bottom_pick [0:9];
  wire [7:0]  top_byte;
  wire [7:0]  middle_byte;
  wire [7:0]  bottom_byte;
  wire signed [9:0] top_value;
  wire signed [9:0] middle_value;
  wire signed [9:0] bottom_value;

  generate
    for (c = 0; c < 10; c = c + 1) begin : g_pick
      assign top_pick[c] = top[8*c+7:8*c] & {8{top_select[c]}};
      assign middle_pick[c] = middle[8*c+7:8*c] & {8{middle_select[c]}};
      assign bottom_pick[c] = bottom[8*c+7:8*c] & {8{bottom_select[c]}};
    end
  endgenerate

  assign weight = (select_pass == 2'd0) ? weights[17:0] : (select_pass == 2'd1) ? weights[35:18] : weights[53:36];
  assign top_byte = top_pick[0] | top_pick[1] | top_pick[2] | top_pick[3] | top_pick[4] | top_pick[5] | top_pick[6] | top_pick[7] | top_pick[8] | top_pick[9];
  assign middle_byte = middle_pick[0] | middle_pick[1] | middle_pick[2] | middle_pick[3] | middle_pick[4] | middle_pick[5] | middle_pick[6] | middle_pick[7] | middle_pick[8] | middle_pick[9];
  assign bottom_byte = bottom_pick[0] | bottom_pick[1] | bottom_pick[2] | bottom_pick[3] | bottom_pick[4] | bottom_pick[5] | bottom_pick[6] | bottom_pick[7] | bottom_pick[8] | bottom_pick[9];
  assign top_value = {2'b00, top_byte};
  assign middle_value = {2'b00, middle_byte};
  assign bottom_value = {2'b00, bottom_byte};

  // weighted column sums for dx = -1, 0 and +1
  reg         add_step;
  reg  [1:0]  add_pass;
  reg         add_first;
  wire signed [10:0] column [0:2];
  wire        gclk_column;

  clock_gate u_gate_column (
    .clk     (clk),
    .en      (select_step),
    .scan_en (scan_en),
    .gclk    (gclk_column)
  );

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_column
      wire        [1:0]  code_top;
      wire        [1:0]  code_middle;
      wire        [1:0]  code_bottom;
      wire signed [9:0]  term_top;
      wire signed [9:0]  term_middle;
      wire signed [9:0]  term_bottom;
      reg  signed [10:0] sum;

      assign code_top = weight[2*j+1:2*j] & {1'b1, ~select_zero[0]};
      assign code_middle = weight[2*j+7:2*j+6] & {1'b1, ~select_zero[1]};
      assign code_bottom = weight[2*j+13:2*j+12] & {1'b1, ~select_zero[2]};
      assign term_top = ~code_top[0] ? 10'sd0 : code_top[1] ? -top_value : top_value;
      assign term_middle = ~code_middle[0] ? 10'sd0 : code_middle[1] ? -middle_value : middle_value;
      assign term_bottom = ~code_bottom[0] ? 10'sd0 : code_bottom[1] ? -bottom_value : bottom_value;

      always @(posedge gclk_column or negedge rst_n) begin
        if (!rst_n) begin
          sum <= 0;
        end else begin
          sum <= term_top + term_middle + term_bottom;
        end
      end

      assign column[j] = sum;
    end
  endgenerate

  (* keep *)
  always @(posedge gclk_column or negedge rst_n) begin
    if (!rst_n) begin
      add_pass <= 2'd0;
      add_first <= 1'b0;
    end else begin
      add_pass <= select_pass;
      add_first <= select_first;
    end
  end

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_step <= 1'b0;
    end else begin
      add_step <= select_step;
    end
  end

  // running sums of the two previous columns, one pair for each filter
  wire signed [10:0] partial_0 [0:2];
  wire signed [11:0] partial_1 [0:2];
  wire signed [11:0] carry_0;
  wire signed [11:0] carry_1;
  reg  signed [12:0] total;
  reg         [2:0]  total_shift;
  wire               gclk_total;

  assign carry_0 = add_first ? 12'sd0 : partial_1[add_pass];
  assign carry_1 = add_first ? 12'sd0 : partial_0[add_pass];

  clock_gate u_gate_total (
    .clk     (clk),
    .en      (add_step),
    .scan_en (scan_en),
    .gclk    (gclk_total)
  );

  always @(posedge gclk_total or negedge rst_n) begin
    if (!rst_n) begin
      total <= 0;
      total_shift <= 0;
    end else begin
      total <= carry_0 + column[2];
      total_shift <= (add_pass == 2'd0) ? shifts[2:0] : (add_pass == 2'd1) ? shifts[5:3] : shifts[8:6];
    end
  end

  generate
    for (p = 0; p < 3; p = p + 1) begin : g_filter
      reg  signed [10:0] partial_0_q;
      reg  signed [11:0] partial_1_q;
      wire               gclk_state;

      clock_gate u_gate_state (
        .clk     (clk),
        .en      (add_step & (add_pass == p)),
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

  // shift and saturate
  wire signed [12:0] shifted;

  assign shifted = total >>> total_shift;
  assign result = (shifted > 13'sd127) ? 8'h7f : (shifted < -13'sd128) ? 8'h80 : shifted[7:0];

endmodule
