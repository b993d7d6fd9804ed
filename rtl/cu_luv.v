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

  localparam STAGES = 19;
  localparam KIND_START = 2'd1;

  genvar i;

  // stage control
  reg  [STAGES-1:0] valid;
  reg  [1:0]        kind [0:STAGES-1];
  reg  [STAGES-1:0] cut;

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
      cut[0] <= 1'b0;
    end else begin
      kind[0] <= in_kind;
      cut[0] <= in_data[0];
    end
  end

  generate
    for (i = 1; i < STAGES; i = i + 1) begin : g_ctrl
      always @(posedge gclk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
          kind[i] <= 2'd0;
          cut[i] <= 1'b0;
        end else begin
          kind[i] <= kind[i-1];
          cut[i] <= cut[i-1];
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

  // colour products
  reg [14:0] xr;
  reg [14:0] xg;
  reg [13:0] xb;
  reg [13:0] yr;
  reg [15:0] yg;
  reg [12:0] yb;
  reg [10:0] zr;
  reg [12:0] zg;
  reg [15:0] zb;

  always @(posedge gclk_data[1] or negedge rst_n) begin
    if (!rst_n) begin
      xr <= 0;
      xg <= 0;
      xb <= 0;
      yr <= 0;
      yg <= 0;
      yb <= 0;
      zr <= 0;
      zg <= 0;
      zb <= 0;
    end else begin
      xr <= {red, 6'd0} + {red, 5'd0} + {red, 3'd0} + red;
      xg <= {green, 6'd0} + {green, 4'd0} + {green, 3'd0} + {green, 1'd0} + green;
      xb <= {blue, 5'd0} + {blue, 3'd0} + {blue, 2'd0} + {blue, 1'd0};
      yr <= {red, 5'd0} + {red, 4'd0} + {red, 2'd0} + {red, 1'd0};
      yg <= {green, 7'd0} + {green, 5'd0} + {green, 4'd0} + {green, 2'd0} + {green, 1'd0} + green;
      yb <= {blue, 4'd0} + {blue, 1'd0} + blue;
      zr <= {red, 2'd0} + red;
      zg <= {green, 4'd0} + {green, 3'd0} + {green, 2'd0} + {green, 1'd0};
      zb <= {blue, 7'd0} + {blue, 6'd0} + {blue, 5'd0} + {blue, 4'd0} + {blue, 1'd0};
    end
  end

  // X, Y and Z
  reg  [7:0]  cie_x;
  reg  [7:0]  cie_y;
  reg  [8:0]  cie_z;
  wire [16:0] sum_x;
  wire [16:0] sum_y;
  wire [16:0] sum_z;

  assign sum_x = xr + xg + xb;
  assign sum_y = yr + yg + yb;
  assign sum_z = zr + zg + zb;

  always @(posedge gclk_data[2] or negedge rst_n) begin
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
  wire [7:0]  lum [3:13];
  wire [12:0] divisor [3:13];
  wire [12:0] rem_u [3:13];
  wire [12:0] rem_v [3:13];
  wire [9:0]  quot_u [4:13];
  wire [9:0]  quot_v [4:13];
  wire        sat_u [4:13];
  wire        sat_v [4:13];
  reg  [7:0]  lum_3;
  reg  [12:0] divisor_3;
  reg  [12:0] rem_u_3;
  reg  [12:0] rem_v_3;

  l_table u_l_table (
    .y (cie_y),
    .l (lum_table)
  );

  always @(posedge gclk_data[3] or negedge rst_n) begin
    if (!rst_n) begin
      lum_3 <= 0;
      divisor_3 <= 0;
      rem_u_3 <= 0;
      rem_v_3 <= 0;
    end else begin
      lum_3 <= lum_table;
      divisor_3 <= cie_x + {cie_y, 4'd0} - cie_y + {cie_z, 1'd0} + cie_z;
      rem_u_3 <= {3'd0, cie_x, 2'd0};
      rem_v_3 <= {cie_y, 3'd0} + cie_y;
    end
  end

  assign lum[3] = lum_3;
  assign divisor[3] = divisor_3;
  assign rem_u[3] = rem_u_3;
  assign rem_v[3] = rem_v_3;

  // ten restoring steps for u' and v'
  generate
    for (i = 4; i < 14; i = i + 1) begin : g_div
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

      if (i == 4) begin : g_first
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
  wire        [9:0]  pu;
  wire        [9:0]  pv;
  wire signed [10:0] pu_signed;
  wire signed [10:0] pv_signed;

  assign pu = sat_u[13] ? 10'd1023 : quot_u[13];
  assign pv = sat_v[13] ? 10'd1023 : quot_v[13];
  assign pu_signed = {1'b0, pu};
  assign pv_signed = {1'b0, pv};

  reg [7:0] lum_14;
  reg [7:0] lum_15;
  reg [7:0] lum_16;
  reg [7:0] lum_17;

  always @(posedge gclk_data[14] or negedge rst_n) begin
    if (!rst_n) begin
      lum_14 <= 0;
      diff_u <= 0;
      diff_v <= 0;
    end else begin
      lum_14 <= lum[13];
      diff_u <= pu_signed - 11'sd203;
      diff_v <= pv_signed - 11'sd480;
    end
  end

  // L times the offsets, in two nibble halves
  reg  signed [14:0] part_u_low;
  reg  signed [14:0] part_u_high;
  reg  signed [14:0] part_v_low;
  reg  signed [14:0] part_v_high;
  wire signed [4:0]  lum_low;
  wire signed [4:0]  lum_high;

  assign lum_low = {1'b0, lum_14[3:0]};
  assign lum_high = {1'b0, lum_14[7:4]};

  always @(posedge gclk_data[15] or negedge rst_n) begin
    if (!rst_n) begin
      lum_15 <= 0;
      part_u_low <= 0;
      part_u_high <= 0;
      part_v_low <= 0;
      part_v_high <= 0;
    end else begin
      lum_15 <= lum_14;
      part_u_low <= diff_u * lum_low;
      part_u_high <= diff_u * lum_high;
      part_v_low <= diff_v * lum_low;
      part_v_high <= diff_v * lum_high;
    end
  end

  reg signed [18:0] prod_u;
  reg signed [18:0] prod_v;

  always @(posedge gclk_data[16] or negedge rst_n) begin
    if (!rst_n) begin
      lum_16 <= 0;
      prod_u <= 0;
      prod_v <= 0;
    end else begin
      lum_16 <= lum_15;
      prod_u <= part_u_low + (part_u_high <<< 4);
      prod_v <= part_v_low + (part_v_high <<< 4);
    end
  end

  // scale, keeping only the integer part
  reg  signed [10:0] scaled_u;
  reg  signed [10:0] scaled_v;
  wire signed [26:0] full_u;
  wire signed [27:0] full_v;

  assign full_u = (prod_u <<< 8) - (prod_u <<< 4) - (prod_u <<< 2) - prod_u;
  assign full_v = (prod_v <<< 8) + (prod_v <<< 6) - (prod_v <<< 1);

  always @(posedge gclk_data[17] or negedge rst_n) begin
    if (!rst_n) begin
      lum_17 <= 0;
      scaled_u <= 0;
      scaled_v <= 0;
    end else begin
      lum_17 <= lum_16;
      scaled_u <= full_u[26:16];
      scaled_v <= full_v[26:16];
    end
  end

  // offset and clamp
  reg  [7:0]         final_u;
  reg  [7:0]         final_v;
  reg  [7:0]         final_lum;
  wire signed [11:0] shifted_u;
  wire signed [11:0] shifted_v;

  assign shifted_u = scaled_u + 12'sd96;
  assign shifted_v = scaled_v + 12'sd136;

  always @(posedge gclk_data[18] or negedge rst_n) begin
    if (!rst_n) begin
      final_lum <= 0;
      final_u <= 0;
      final_v <= 0;
    end else begin
      final_lum <= lum_17;
      final_u <= shifted_u[11] ? 8'd0 : (shifted_u[10:8] != 3'd0) ? 8'd255 : shifted_u[7:0];
      final_v <= shifted_v[11] ? 8'd0 : (shifted_v[10:8] != 3'd0) ? 8'd255 : shifted_v[7:0];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_kind = kind[STAGES-1];
  assign out_cut = cut[STAGES-1];
  assign out_start = start_data;
  assign out_lum = final_lum;
  assign out_u = final_u;
  assign out_v = final_v;

endmodule
