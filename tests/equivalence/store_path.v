module store_path (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          cu_valid,
  output         cu_ready,
  input  [1:0]   cu_kind,
  input  [79:0]  cu_data,
  input  [6:0]   cu_row,
  input  [6:0]   cu_col,

  input          cfg_filter_we,
  input  [3:0]   cfg_filter_idx,
  input  [24:0]  cfg_filter_data,

  input  [5:0]   rd_en,
  input  [53:0]  rd_addr,
  input          rd_hold,
  output [383:0] rd_data,

  output         level_valid,
  output [4:0]   level_number,
  output [6:0]   level_cols,
  output [4:0]   level_base,
  output [6:0]   level_written,
  output         level_ended,
  output         level_cut,
  output [6:0]   level_fc,
  input          row_release,
  input          level_close
);

  wire        fb_valid;
  wire        fb_ready;
  wire [1:0]  fb_kind;
  wire [63:0] fb_data;
  wire [3:0]  fb_ch;
  wire [3:0]  fb_wcol;
  wire [6:0]  fb_row;

  filter_bank u_filter_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cu_valid        (cu_valid),
    .cu_ready        (cu_ready),
    .cu_kind         (cu_kind),
    .cu_data         (cu_data),
    .cu_row          (cu_row),
    .cu_col          (cu_col),
    .cfg_filter_we   (cfg_filter_we),
    .cfg_filter_idx  (cfg_filter_idx),
    .cfg_filter_data (cfg_filter_data),
    .fb_valid        (fb_valid),
    .fb_ready        (fb_ready),
    .fb_kind         (fb_kind),
    .fb_data         (fb_data),
    .fb_ch           (fb_ch),
    .fb_wcol         (fb_wcol),
    .fb_row          (fb_row)
  );

  feature_store u_feature_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_kind       (fb_kind),
    .fb_data       (fb_data),
    .fb_ch         (fb_ch),
    .fb_wcol       (fb_wcol),
    .fb_row        (fb_row),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_hold       (rd_hold),
    .rd_data       (rd_data),
    .level_valid   (level_valid),
    .level_number  (level_number),
    .level_cols    (level_cols),
    .level_base    (level_base),
    .level_written (level_written),
    .level_ended   (level_ended),
    .level_cut     (level_cut),
    .level_fc      (level_fc),
    .row_release   (row_release),
    .level_close   (level_close)
  );

endmodule
