module channel_unit (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         px_valid,
  output        px_ready,
  input  [1:0]  px_kind,
  input  [23:0] px_data,

  output        cu_valid,
  input         cu_ready,
  output [1:0]  cu_kind,
  output [79:0] cu_data,
  output [6:0]  cu_row,
  output [6:0]  cu_col
);

  // colour conversion
  wire        luv_valid;
  wire        luv_ready;
  wire [1:0]  luv_kind;
  wire        luv_cut;
  wire [22:0] luv_start;
  wire [7:0]  luv_lum;
  wire [7:0]  luv_u;
  wire [7:0]  luv_v;

  cu_luv u_luv (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (px_valid),
    .in_ready  (px_ready),
    .in_kind   (px_kind),
    .in_data   (px_data),
    .out_valid (luv_valid),
    .out_ready (luv_ready),
    .out_kind  (luv_kind),
    .out_cut   (luv_cut),
    .out_start (luv_start),
    .out_lum   (luv_lum),
    .out_u     (luv_u),
    .out_v     (luv_v)
  );

  // words of eight pixels
  wire        op_valid;
  wire        op_ready;
  wire [1:0]  op_kind;
  wire [18:0] op_payload;
  wire [63:0] op_lum;
  wire [19:0] op_lsum;
  wire [19:0] op_usum;
  wire [19:0] op_vsum;
  wire [7:0]  op_next;
  wire        op_rd_a;
  wire [8:0]  op_addr_a;
  wire        op_rd_b;
  wire        op_wr_c;
  wire [8:0]  op_addr_c;
  wire        op_grad;
  wire        op_double;
  wire        op_top;
  wire        op_left;
  wire        op_right;
  wire [2:0]  op_edge;
  wire [1:0]  op_cells;
  wire [6:0]  op_col;
  wire [6:0]  op_row;
  wire        op_luv_on;
  wire        op_luv_keep;
  wire        op_mo_on;
  wire        op_mo_keep;
  wire        op_emit;
  wire        op_emit_old;
  wire        op_rd0;
  wire        op_rd1;
  wire        op_wr0;
  wire        op_wr1;

  cu_assembly u_assembly (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (luv_valid),
    .in_ready    (luv_ready),
    .in_kind     (luv_kind),
    .in_cut      (luv_cut),
    .in_start    (luv_start),
    .in_lum      (luv_lum),
    .in_u        (luv_u),
    .in_v        (luv_v),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_kind     (op_kind),
    .op_payload  (op_payload),
    .op_lum      (op_lum),
    .op_lsum     (op_lsum),
    .op_usum     (op_usum),
    .op_vsum     (op_vsum),
    .op_next     (op_next),
    .op_rd_a     (op_rd_a),
    .op_addr_a   (op_addr_a),
    .op_rd_b     (op_rd_b),
    .op_wr_c     (op_wr_c),
    .op_addr_c   (op_addr_c),
    .op_grad     (op_grad),
    .op_double   (op_double),
    .op_top      (op_top),
    .op_left     (op_left),
    .op_right    (op_right),
    .op_edge     (op_edge),
    .op_cells    (op_cells),
    .op_col      (op_col),
    .op_row      (op_row),
    .op_luv_on   (op_luv_on),
    .op_luv_keep (op_luv_keep),
    .op_mo_on    (op_mo_on),
    .op_mo_keep  (op_mo_keep),
    .op_emit     (op_emit),
    .op_emit_old (op_emit_old),
    .op_rd0      (op_rd0),
    .op_rd1      (op_rd1),
    .op_wr0      (op_wr0),
    .op_wr1      (op_wr1)
  );

  // line_ram port, luminance side first
  wire         win_req;
  wire         win_we;
  wire         win_read_b;
  wire [8:0]   win_addr;
  wire [63:0]  win_wdata;
  wire         sums_req;
  wire         sums_grant;
  wire         sums_we;
  wire         sums_read_1;
  wire [8:0]   sums_addr;
  wire [63:0]  sums_wdata;
  wire         ram_en;
  wire         ram_we;
  wire [8:0]   ram_addr;
  wire [63:0]  ram_wdata;
  wire [63:0]  ram_rdata;
  reg  [3:0]   capture;

  assign sums_grant = sums_req & ~win_req;
  assign ram_en = win_req | sums_req;
  assign ram_we = win_req ? win_we : sums_we;
  assign ram_addr = win_req ? win_addr : sums_addr;
  assign ram_wdata = win_req ? win_wdata : sums_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 4'd0;
    end else begin
      capture[0] <= win_req & ~win_we & ~win_read_b;
      capture[1] <= win_req & ~win_we & win_read_b;
      capture[2] <= sums_grant & ~sums_we & ~sums_read_1;
      capture[3] <= sums_grant & ~sums_we & sums_read_1;
    end
  end

  sram_512x64 line_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // gradient and line registers
  wire         sum_valid;
  wire         sum_ready;
  wire [1:0]   sum_kind;
  wire [1:0]   sum_cells;
  wire [6:0]   sum_col;
  wire [6:0]   sum_row;
  wire [9:0]   sum_flags;
  wire [59:0]  sum_luv;
  wire         sum_grad;
  wire [153:0] mo_sums;
  wire         mo_release;

  cu_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_kind     (op_kind),
    .op_payload  (op_payload),
    .op_lum      (op_lum),
    .op_lsum     (op_lsum),
    .op_usum     (op_usum),
    .op_vsum     (op_vsum),
    .op_next     (op_next),
    .op_rd_a     (op_rd_a),
    .op_addr_a   (op_addr_a),
    .op_rd_b     (op_rd_b),
    .op_wr_c     (op_wr_c),
    .op_addr_c   (op_addr_c),
    .op_grad     (op_grad),
    .op_double   (op_double),
    .op_top      (op_top),
    .op_left     (op_left),
    .op_right    (op_right),
    .op_edge     (op_edge),
    .op_cells    (op_cells),
    .op_col      (op_col),
    .op_row      (op_row),
    .op_luv_on   (op_luv_on),
    .op_luv_keep (op_luv_keep),
    .op_mo_on    (op_mo_on),
    .op_mo_keep  (op_mo_keep),
    .op_emit     (op_emit),
    .op_emit_old (op_emit_old),
    .op_rd0      (op_rd0),
    .op_rd1      (op_rd1),
    .op_wr0      (op_wr0),
    .op_wr1      (op_wr1),
    .port_req    (win_req),
    .port_we     (win_we),
    .port_read_b (win_read_b),
    .port_addr   (win_addr),
    .port_wdata  (win_wdata),
    .rdata       (ram_rdata),
    .capture_a   (capture[0]),
    .capture_b   (capture[1]),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_kind    (sum_kind),
    .sum_cells   (sum_cells),
    .sum_col     (sum_col),
    .sum_row     (sum_row),
    .sum_flags   (sum_flags),
    .sum_luv     (sum_luv),
    .sum_grad    (sum_grad),
    .mo_sums     (mo_sums),
    .mo_release  (mo_release)
  );

  // partial cell sums and the cell stream
  cu_sums u_sums (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_kind    (sum_kind),
    .sum_cells   (sum_cells),
    .sum_col     (sum_col),
    .sum_row     (sum_row),
    .sum_flags   (sum_flags),
    .sum_luv     (sum_luv),
    .sum_grad    (sum_grad),
    .mo_sums     (mo_sums),
    .mo_release  (mo_release),
    .port_req    (sums_req),
    .port_grant  (sums_grant),
    .port_we     (sums_we),
    .port_read_1 (sums_read_1),
    .port_addr   (sums_addr),
    .port_wdata  (sums_wdata),
    .rdata       (ram_rdata),
    .capture_0   (capture[2]),
    .capture_1   (capture[3]),
    .cu_valid    (cu_valid),
    .cu_ready    (cu_ready),
    .cu_kind     (cu_kind),
    .cu_data     (cu_data),
    .cu_row      (cu_row),
    .cu_col      (cu_col)
  );

endmodule
