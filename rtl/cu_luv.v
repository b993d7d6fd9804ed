module cu_luv (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         in_valid,
  output        in_ready,
  input  [1:0]  in_kind,
  input  [23:0] in_data,

  output        out_valid,
  input         out_ready,
  output [1:0]  out_kind,
  output        out_cut,
  output [22:0] out_start,
  output [7:0]  out_lum,
  output [7:0]  out_u,
  output [7:0]  out_v
);

  localparam STAGES = 16;
  localparam KIND_START = 2'd1;
  localparam KIND_END = 2'd2;
  localparam KIND_CUT = 2'd3;

  genvar i;

  // stage control, where a cut level end travels as kind 3
  reg  [STAGES-1:0] valid;
  reg  [1:0]        kind [0:STAGES-1];

  reg        start_busy;
  reg [22:0] start_data;
  wire       start_in;
  wire       start_out;
  wire       gclk_start;
  wire       advance;
  wire       take;
  wire       start_block;
  wire       gclk_ctrl;

  assign advance = ~valid[STAGES-1] | out_ready;
  assign start_block = start_busy & (in_kind == KIND_START);
  assign in_ready = advance & ~start_block;
  assign take = in_valid & in_ready;

  clock_gate u_gate_ctrl (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (gclk_ctrl)
  );

  always @(posedge gclk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {STAGES{1'b0}};
    end else begin
      valid <= {valid[STAGES-2:0], take};
    end
  end

  always @(posedge gclk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      kind[0] <= 2'd0;
    end else begin
      kind[0] <= ((in_kind == KIND_END) & in_data[0]) ? KIND_CUT : in_kind;
    end
  end

  generate
    for (i = 1; i < STAGES; i = i + 1) begin : g_ctrl
      always @(posedge gclk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
          kind[i] <= 2'd0;
        end else begin
          kind[i] <= kind[i-1];
        end
      end
    end
  endgenerate

  // level start payload, one start in flight at a time
  assign start_in = take & (in_kind == KIND_START);
  assign start_out = valid[STAGES-1] & out_ready & (kind[STAGES-1] == KIND_START);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_busy <= 1'b0;
    end else if (start_in) begin
      start_busy <= 1'b1;
    end else if (start_out) begin
      start_busy <= 1'b0;
    end
  end

  clock_gate u_gate_start (
    .clk     (clk),
    .en      (start_in),
    .scan_en (scan_en),
    .gclk    (gclk_start)
  );

  always @(posedge gclk_start or negedge rst_n) begin
    if (!rst_n) begin
      start_data <= 0;
    end else begin
      start_data <= in_data[22:0];
    end
  end

  // data clocks, one per stage, enabled when a token moves in
  wire [STAGES-1:0] gclk_data;
  wire [STAGES-1:0] data_en;

  assign data_en = {valid[STAGES-2:0], in_valid} & {STAGES{advance}};

  generate
    for (i = 0; i < STAGES; i = i + 1) begin : g_gate
      clock_gate u_gate_data (
        .clk     (clk),
        .en      (data_en[i]),
        .scan_en (scan_en),
        .gclk    (gclk_data[i])
      );
    end
  endgenerate

  // input
  reg [7:0] red;
  reg [7:0] green;
  reg [7:0] blue;

  always @(posedge gclk_data[0] or negedge rst_n) begin
    if (!rst_n) begin
      red <= 0;
      green <= 0;
      blue <= 0;
    end else begin
      red <= in_data[23:16];
      green <= in_data[15:8];
      blue <= in_data[7:0];
    end
  end

  // X, Y and Z as shift-add sums
  reg  [7:0]  cie_x;
  reg  [7:0]  cie_y;
  reg  [8:0]  cie_z;
  wire [16:0] sum_x;
  wire [16:0] sum_y;
  wire [16:0] sum_z;

  assign sum_x = {red, 7'd0} - {red, 4'd0} - {red, 3'd0} + red + {green, 7'd0} - {green, 5'd0} - {green, 2'd0} - green + {blue, 5'd0} + {blue, 4'd0} - {blue, 1'd0};
  assign sum_y = {red, 6'd0} - {red, 3'd0} - {red, 1'd0} + {green, 8'd0} - {green, 6'd0} - {green, 3'd0} - green + {blue, 4'd0} + {blue, 2'd0} - blue;
  assign sum_z = {red, 2'd0} + red + {green, 5'd0} - {green, 1'd0} + {blue, 8'd0} - {blue, 4'd0} + {blue, 1'd0};

  always @(posedge gclk_data[1] or negedge rst_n) begin
    if (!rst_n) begin
      cie_x <= 0;
      cie_y <= 0;
      cie_z <= 0;
    end else begin
      cie_x <= sum_x[15:8];
      cie_y <= sum_y[15:8];
      cie_z <= sum_z[16:8];
    end
  end

  // luminance, divisor and first remainders
  wire [7:0]  lum_table;
  wire [7:0]  lum [2:12];
  wire [12:0] divisor [2:12];
  wire [12:0] rem_u [2:12];
  wire [12:0] rem_v [2:12];
  wire [9:0]  quot_u [3:12];
  wire [9:0]  quot_v [3:12];
  wire        sat_u [3:12];
  wire        sat_v [3:12];
  reg  [7:0]  lum_2;
  reg  [12:0] divisor_2;
  reg  [12:0] rem_u_2;
  reg  [12:0] rem_v_2;

  l_table u_l_table (
    .y (cie_y),
    .l (lum_table)
  );

  always @(posedge gclk_data[2] or negedge rst_n) begin
    if (!rst_n) begin
      lum_2 <= 0;
      divisor_2 <= 0;
      rem_u_2 <= 0;
      rem_v_2 <= 0;
    end else begin
      lum_2 <= lum_table;
      divisor_2 <= cie_x + {cie_y, 4'd0} - cie_y + {cie_z, 1'd0} + cie_z;
      rem_u_2 <= {3'd0, cie_x, 2'd0};
      rem_v_2 <= {cie_y, 3'd0} + cie_y;
    end
  end

  assign lum[2] = lum_2;
  assign divisor[2] = divisor_2;
  assign rem_u[2] = rem_u_2;
  assign rem_v[2] = rem_v_2;

  // ten restoring steps for u' and v', one in each stage
  generate
    for (i = 3; i < 13; i = i + 1) begin : g_div
      wire [12:0] next_u;
      wire [12:0] next_v;
      wire        bit_u;
      wire        bit_v;
      reg  [7:0]  lum_q;
      reg  [12:0] divisor_q;
      reg  [12:0] rem_u_q;
      reg  [12:0] rem_v_q;
      reg  [9:0]  quot_u_q;
      reg  [9:0]  quot_v_q;
      reg         sat_u_q;
      reg         sat_v_q;

      cu_div_step u_step_u (
        .divisor  (divisor[i-1]),
        .rem_in   (rem_u[i-1]),
        .rem_out  (next_u),
        .quotient (bit_u)
      );

      cu_div_step u_step_v (
        .divisor  (divisor[i-1]),
        .rem_in   (rem_v[i-1]),
        .rem_out  (next_v),
        .quotient (bit_v)
      );

      always @(posedge gclk_data[i] or negedge rst_n) begin
        if (!rst_n) begin
          lum_q <= 0;
          divisor_q <= 0;
          rem_u_q <= 0;
          rem_v_q <= 0;
        end else begin
          lum_q <= lum[i-1];
          divisor_q <= divisor[i-1];
          rem_u_q <= next_u;
          rem_v_q <= next_v;
        end
      end

      if (i == 3) begin : g_first
        always @(posedge gclk_data[i] or negedge rst_n) begin
          if (!rst_n) begin
            quot_u_q <= 0;
            quot_v_q <= 0;
            sat_u_q <= 0;
            sat_v_q <= 0;
          end else begin
            quot_u_q <= {9'd0, bit_u};
            quot_v_q <= {9'd0, bit_v};
            sat_u_q <= rem_u[i-1] >= divisor[i-1];
            sat_v_q <= rem_v[i-1] >= divisor[i-1];
          end
        end
      end else begin : g_next
        always @(posedge gclk_data[i] or negedge rst_n) begin
          if (!rst_n) begin
            quot_u_q <= 0;
            quot_v_q <= 0;
            sat_u_q <= 0;
            sat_v_q <= 0;
          end else begin
            quot_u_q <= {quot_u[i-1][8:0], bit_u};
            quot_v_q <= {quot_v[i-1][8:0], bit_v};
            sat_u_q <= sat_u[i-1];
            sat_v_q <= sat_v[i-1];
          end
        end
      end

      assign lum[i] = lum_q;
      assign divisor[i] = divisor_q;
      assign rem_u[i] = rem_u_q;
      assign rem_v[i] = rem_v_q;
      assign quot_u[i] = quot_u_q;
      assign quot_v[i] = quot_v_q;
      assign sat_u[i] = sat_u_q;
      assign sat_v[i] = sat_v_q;
    end
  endgenerate

  // offsets from the white point
  reg  signed [10:0] diff_u;
  reg  signed [10:0] diff_v;
  reg         [7:0]  lum_13;
  wire        [9:0]  pu;
  wire        [9:0]  pv;

  assign pu = sat_u[12] ? 10'd1023 : quot_u[12];
  assign pv = sat_v[12] ? 10'd1023 : quot_v[12];

  always @(posedge gclk_data[13] or negedge rst_n) begin
    if (!rst_n) begin
      lum_13 <= 0;
      diff_u <= 0;
      diff_v <= 0;
    end else begin
      lum_13 <= lum[12];
      diff_u <= $signed({1'b0, pu}) - 11'sd203;
      diff_v <= $signed({1'b0, pv}) - 11'sd480;
    end
  end

  // L times the offsets
  reg  signed [18:0] prod_u;
  reg  signed [18:0] prod_v;
  reg         [7:0]  lum_14;
  wire signed [8:0]  lum_signed;

  assign lum_signed = {1'b0, lum_13};

  always @(posedge gclk_data[14] or negedge rst_n) begin
    if (!rst_n) begin
      lum_14 <= 0;
      prod_u <= 0;
      prod_v <= 0;
    end else begin
      lum_14 <= lum_13;
      prod_u <= diff_u * lum_signed;
      prod_v <= diff_v * lum_signed;
    end
  end

  // Scale and offset in one sum. The offsets are whole multiples of 2^16, so adding them before
  // the shift gives the same integer part, and U and V never leave 0 to 255.
  reg  [7:0]         final_u;
  reg  [7:0]         final_v;
  reg  [7:0]         final_lum;
  wire signed [26:0] full_u;
  wire signed [27:0] full_v;

  assign full_u = (prod_u <<< 8) - (prod_u <<< 4) - (prod_u <<< 2) - prod_u + 27'sd6291456;
  assign full_v = (prod_v <<< 8) + (prod_v <<< 6) - (prod_v <<< 1) + 28'sd8912896;

  always @(posedge gclk_data[15] or negedge rst_n) begin
    if (!rst_n) begin
      final_lum <= 0;
      final_u <= 0;
      final_v <= 0;
    end else begin
      final_lum <= lum_14;
      final_u <= full_u[23:16];
      final_v <= full_v[23:16];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_kind = (kind[STAGES-1] == KIND_CUT) ? KIND_END : kind[STAGES-1];
  assign out_cut = kind[STAGES-1] == KIND_CUT;
  assign out_start = start_data;
  assign out_lum = final_lum;
  assign out_u = final_u;
  assign out_v = final_v;

endmodule
