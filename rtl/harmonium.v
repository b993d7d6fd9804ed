module harmonium #(
    parameter LANES = 6
) (
    input         clk_core,
    input         clk_pix,
    input         rst_core_n,
    input         rst_pix_n,

    input  [31:0] pix_data,
    input         pix_valid,
    output        pix_ready,

    output [47:0] det_data,
    output        det_valid,
    input         det_ready,

    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // resets
    wire core_rst_n;
    wire pix_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_pix_reset (
        .clk       (clk_pix),
        .rst_n_in  (rst_pix_n),
        .test_mode (test_mode),
        .rst_n_out (pix_rst_n)
    );

    // pixel fifo
    wire [31:0] ff_data;
    wire        ff_valid;
    wire        ff_ready;
    wire        pix_reset_core;

    pix_fifo #(
        .DEPTH (16)
    ) u_pix_fifo (
        .clk_pix        (clk_pix),
        .rst_pix_n      (pix_rst_n),
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .scan_en        (scan_en),
        .pix_data       (pix_data),
        .pix_valid      (pix_valid),
        .pix_ready      (pix_ready),
        .ff_data        (ff_data),
        .ff_valid       (ff_valid),
        .ff_ready       (ff_ready),
        .pix_reset_core (pix_reset_core)
    );

    // stream parser
    wire         px_valid;
    wire         px_ready;
    wire [1:0]   px_kind;
    wire [23:0]  px_data;
    wire         cfg_filter_we;
    wire [3:0]   cfg_filter_idx;
    wire [24:0]  cfg_filter_data;
    wire         cfg_tree_we;
    wire [8:0]   cfg_tree_row;
    wire [127:0] cfg_tree_data;
    wire         cfg_count_we;
    wire [7:0]   cfg_count;
    wire         level_closed;
    wire         pr_valid;
    wire         pr_ready;
    wire [47:0]  pr_data;

    stream_parser u_parser (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ff_data         (ff_data),
        .ff_valid        (ff_valid),
        .ff_ready        (ff_ready),
        .pix_reset_core  (pix_reset_core),
        .px_valid        (px_valid),
        .px_ready        (px_ready),
        .px_kind         (px_kind),
        .px_data         (px_data),
        .cfg_filter_we   (cfg_filter_we),
        .cfg_filter_idx  (cfg_filter_idx),
        .cfg_filter_data (cfg_filter_data),
        .cfg_tree_we     (cfg_tree_we),
        .cfg_tree_row    (cfg_tree_row),
        .cfg_tree_data   (cfg_tree_data),
        .cfg_count_we    (cfg_count_we),
        .cfg_count       (cfg_count),
        .level_closed    (level_closed),
        .pr_valid        (pr_valid),
        .pr_ready        (pr_ready),
        .pr_data         (pr_data)
    );

    // channel unit
    wire        cu_valid;
    wire        cu_ready;
    wire [1:0]  cu_kind;
    wire [79:0] cu_data;
    wire [6:0]  cu_row;
    wire [6:0]  cu_col;

    channel_unit u_channel_unit (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .px_valid (px_valid),
        .px_ready (px_ready),
        .px_kind  (px_kind),
        .px_data  (px_data),
        .cu_valid (cu_valid),
        .cu_ready (cu_ready),
        .cu_kind  (cu_kind),
        .cu_data  (cu_data),
        .cu_row   (cu_row),
        .cu_col   (cu_col)
    );

    // filter bank
    wire        fb_valid;
    wire        fb_ready;
    wire [1:0]  fb_kind;
    wire [63:0] fb_data;
    wire [3:0]  fb_ch;
    wire [3:0]  fb_wcol;
    wire [6:0]  fb_row;

    filter_bank u_filter_bank (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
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

    // feature store and tree engine
    wire [5:0]   rd_en;
    wire [53:0]  rd_addr;
    wire         rd_hold;
    wire [383:0] rd_data;
    wire         level_valid;
    wire [4:0]   level_number;
    wire [6:0]   level_cols;
    wire [4:0]   level_base;
    wire [6:0]   level_written;
    wire         level_ended;
    wire         level_cut;
    wire [6:0]   level_fc;
    wire         row_release;
    wire         level_close;

    feature_store u_feature_store (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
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

    wire        er_valid;
    wire        er_ready;
    wire [47:0] er_data;

    tree_engine #(
        .LANES (LANES)
    ) u_tree_engine (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_tree_we   (cfg_tree_we),
        .cfg_tree_row  (cfg_tree_row),
        .cfg_tree_data (cfg_tree_data),
        .cfg_count_we  (cfg_count_we),
        .cfg_count     (cfg_count),
        .er_valid      (er_valid),
        .er_ready      (er_ready),
        .er_data       (er_data),
        .level_closed  (level_closed),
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

    // detection queue
    det_queue u_det_queue (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .er_valid  (er_valid),
        .er_ready  (er_ready),
        .er_data   (er_data),
        .pr_valid  (pr_valid),
        .pr_ready  (pr_ready),
        .pr_data   (pr_data),
        .det_valid (det_valid),
        .det_ready (det_ready),
        .det_data  (det_data)
    );

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
