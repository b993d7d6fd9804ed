module filter_bank (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         cu_valid,
  output        cu_ready,
  input  [1:0]  cu_kind,
  input  [79:0] cu_data,
  input  [6:0]  cu_row,
  input  [6:0]  cu_col,

  input         cfg_filter_we,
  input  [3:0]  cfg_filter_idx,
  input  [24:0] cfg_filter_data,

  output        fb_valid,
  input         fb_ready,
  output [1:0]  fb_kind,
  output [63:0] fb_data,
  output [3:0]  fb_ch,
  output [3:0]  fb_wcol,
  output [6:0]  fb_row
);

  localparam KIND_CELL = 2'd0;
  localparam KIND_START = 2'd1;
  localparam KIND_END = 2'd2;

  localparam JOB_NORMAL = 3'd0;
  localparam JOB_EXTRA = 3'd1;
  localparam JOB_FIRST = 3'd2;
  localparam JOB_FLUSH = 3'd3;
  localparam JOB_START = 3'd4;
  localparam JOB_END = 3'd5;

  genvar f;

  // filter table
  wire [24:0] entry [0:11];
  wire [95:0] selected;

  generate
    for (f = 0; f < 12; f = f + 1) begin : g_table
      reg  [24:0] entry_q;
      wire        gclk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (cfg_filter_we & (cfg_filter_idx == f)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= 0;
        end else begin
          entry_q <= cfg_filter_data;
        end
      end

      assign entry[f] = entry_q;
      assign selected[8*f+7:8*f] = (entry_q[3:0] > 4'd9) ? 8'd0 : cu_data[8*entry_q[3:0] +: 8];
    end
  endgenerate

  // level being received
  reg  [6:0] in_cols;
  reg  [6:0] in_rows;
  reg  [6:0] rows_done;
  reg  [6:0] filtered;
  reg        flush_pending;
  reg  [6:0] flush_row;

  // The last filtered row of a complete level is read back after its level end. Row 0 of the next
  // level only writes row_ram, so it may follow the read-back column by column.
  reg        extra;
  reg  [6:0] extra_col;
  reg  [6:0] extra_cols;
  reg        extra_slot;
  reg  [6:0] extra_row;
  reg  [6:0] extra_count;
  reg        extra_cut;
  reg        extra_flushed;
  reg        extra_ended;
  reg        start_pending;
  reg [18:0] start_token;

  // job sequencer
  reg        busy;
  reg  [2:0] job;
  reg  [2:0] phase;
  reg  [6:0] job_col;
  reg        job_slot;
  reg [95:0] job_bytes;
  reg  [3:0] credits;
  wire       free;
  wire       last_phase;
  wire       pop;

  assign last_phase = (job == JOB_NORMAL) ? (phase == 3'd4) : ((job == JOB_EXTRA) | (job == JOB_FLUSH)) ? (phase == 3'd2) : (job == JOB_FIRST) ? (phase == 3'd1) : 1'b1;
  assign free = ~busy | last_phase;

  // Choice of the next job. A job that produces a result takes a credit when it starts, because the
  // result arrives ten cycles later and must find room in the output queue.
  wire is_cell;
  wire is_start;
  wire is_end;
  wire credit_ok;
  wire first_ok;
  wire take_flush;
  wire take_first;
  wire take_extra;
  wire take_extra_flush;
  wire take_extra_end;
  wire take_extra_start;
  wire take_normal;
  wire take_start;
  wire hold_start;
  wire take_end;
  wire open_extra;
  wire extra_close;
  wire start_job;
  wire [2:0] next_job;
  wire       next_output;

  assign is_cell = cu_valid & (cu_kind == KIND_CELL);
  assign is_start = cu_valid & (cu_kind == KIND_START);
  assign is_end = cu_valid & (cu_kind == KIND_END);
  assign credit_ok = credits != 4'd0;
  assign first_ok = ~extra | (cu_col < extra_col);

  assign take_flush = free & flush_pending & credit_ok;
  assign take_first = free & ~flush_pending & is_cell & (cu_row == 7'd0) & first_ok;
  assign take_extra = free & ~flush_pending & ~take_first & extra & (extra_col != extra_cols) & (credit_ok | (extra_col == 7'd0));
  assign take_extra_flush = free & ~flush_pending & ~take_first & extra & (extra_col == extra_cols) & ~extra_flushed & credit_ok;
  assign take_extra_end = free & ~flush_pending & ~take_first & extra & extra_flushed & ~extra_ended & credit_ok;
  assign take_extra_start = free & ~flush_pending & ~take_first & extra & extra_ended & start_pending & credit_ok;
  assign extra_close = free & ~flush_pending & ~take_first & extra & extra_ended & (~start_pending | credit_ok);
  assign take_normal = free & ~flush_pending & ~extra & is_cell & (cu_row != 7'd0) & (credit_ok | (cu_col == 7'd0));
  assign hold_start = is_start & extra & ~start_pending;
  assign take_start = free & ~flush_pending & ~extra & is_start & credit_ok;
  assign open_extra = free & ~flush_pending & ~extra & is_end & (rows_done == in_rows);
  assign take_end = free & ~flush_pending & ~extra & is_end & (rows_done != in_rows) & credit_ok;

  assign cu_ready = take_first | take_normal | take_start | hold_start | open_extra | take_end;

  assign start_job = take_flush | take_first | take_extra | take_extra_flush | take_extra_end | take_extra_start | take_normal | take_start | take_end;
  assign next_job = (take_flush | take_extra_flush) ? JOB_FLUSH : take_first ? JOB_FIRST : take_extra ? JOB_EXTRA : take_normal ? JOB_NORMAL : (take_start | take_extra_start) ? JOB_START : JOB_END;
  assign next_output = take_flush | take_extra_flush | take_extra_end | take_extra_start | take_start | take_end | (take_extra & (extra_col != 7'd0)) | (take_normal & (cu_col != 7'd0));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
      credits <= 4'd8;
      flush_pending <= 1'b0;
      extra <= 1'b0;
      start_pending <= 1'b0;
      rows_done <= 7'd0;
      filtered <= 7'd0;
    end else begin
      credits <= credits - {3'b000, start_job & next_output} + {3'b000, pop};

      if (start_job) begin
        busy <= 1'b1;
        phase <= 3'd0;
      end else if (free) begin
        busy <= 1'b0;
      end else begin
        phase <= phase + 3'd1;
      end

      // rows of the level being received
      if ((take_first | take_normal) & (cu_col == in_cols - 7'd1)) begin
        rows_done <= cu_row + 7'd1;
        if (cu_row != 7'd0) begin
          flush_pending <= 1'b1;
        end
      end
      if (take_flush) begin
        flush_pending <= 1'b0;
        filtered <= filtered + 7'd1;
      end
      if (take_start | hold_start) begin
        rows_done <= 7'd0;
        filtered <= 7'd0;
      end

      // last row of a complete level
      if (open_extra) begin
        extra <= 1'b1;
      end else if (extra_close) begin
        extra <= 1'b0;
      end
      if (hold_start) begin
        start_pending <= 1'b1;
      end else if (take_extra_start) begin
        start_pending <= 1'b0;
      end
    end
  end

  wire gclk_level;

  clock_gate u_gate_level (
    .clk     (clk),
    .en      (take_start | hold_start),
    .scan_en (scan_en),
    .gclk    (gclk_level)
  );

  always @(posedge gclk_level or negedge rst_n) begin
    if (!rst_n) begin
      in_cols <= 0;
      in_rows <= 0;
      start_token <= 0;
    end else begin
      in_cols <= cu_data[13:7];
      in_rows <= cu_data[6:0];
      start_token <= cu_data[18:0];
    end
  end

  wire gclk_flush_row;

  clock_gate u_gate_flush_row (
    .clk     (clk),
    .en      ((take_first | take_normal) & (cu_col == in_cols - 7'd1)),
    .scan_en (scan_en),
    .gclk    (gclk_flush_row)
  );

  always @(posedge gclk_flush_row or negedge rst_n) begin
    if (!rst_n) begin
      flush_row <= 0;
    end else begin
      flush_row <= cu_row - 7'd1;
    end
  end

  wire gclk_extra;

  clock_gate u_gate_extra (
    .clk     (clk),
    .en      (open_extra | take_extra | take_extra_flush | take_extra_end),
    .scan_en (scan_en),
    .gclk    (gclk_extra)
  );

  always @(posedge gclk_extra or negedge rst_n) begin
    if (!rst_n) begin
      extra_col <= 0;
      extra_cols <= 0;
      extra_slot <= 0;
      extra_row <= 0;
      extra_count <= 0;
      extra_cut <= 0;
      extra_flushed <= 0;
      extra_ended <= 0;
    end else begin
      if (open_extra) begin
        extra_col <= 7'd0;
        extra_cols <= in_cols;
        extra_slot <= in_rows[0];
        extra_row <= in_rows - 7'd1;
        extra_count <= filtered + 7'd1;
        extra_cut <= cu_data[0];
        extra_flushed <= 1'b0;
        extra_ended <= 1'b0;
      end else begin
        if (take_extra) begin
          extra_col <= extra_col + 7'd1;
        end
        if (take_extra_flush) begin
          extra_flushed <= 1'b1;
        end
        if (take_extra_end) begin
          extra_ended <= 1'b1;
        end
      end
    end
  end

  // job registers
  wire gclk_job;

  clock_gate u_gate_job (
    .clk     (clk),
    .en      (start_job),
    .scan_en (scan_en),
    .gclk    (gclk_job)
  );

  always @(posedge gclk_job or negedge rst_n) begin
    if (!rst_n) begin
      job <= 0;
      job_col <= 0;
      job_slot <= 0;
      job_bytes <= 0;
    end else begin
      job <= next_job;
      job_col <= take_extra ? extra_col : cu_col;
      job_slot <= take_extra ? extra_slot : cu_row[0];
      job_bytes <= selected;
    end
  end

  // row_ram holds two ring rows of twelve bytes in three words per column
  wire [8:0]  column_base;
  wire        ram_en;
  wire        ram_we;
  wire [8:0]  ram_addr;
  wire [63:0] ram_wdata;
  wire [63:0] ram_rdata;
  reg  [63:0] read_0;
  reg  [63:0] read_1;
  reg  [63:0] read_2;
  reg  [2:0]  capture;
  wire [1:0]  word_sel;

  assign column_base = {job_col, 1'b0} + {2'b00, job_col};
  assign ram_en = busy & (((job == JOB_NORMAL) | (job == JOB_EXTRA)) | (job == JOB_FIRST));
  assign ram_we = (job == JOB_FIRST) | ((job == JOB_NORMAL) & (phase >= 3'd3));
  assign word_sel = (job == JOB_FIRST) ? (phase[0] ? 2'd2 : 2'd0) : (phase == 3'd3) ? {1'b0, job_slot} : (phase == 3'd4) ? 2'd2 : phase[1:0];
  assign ram_addr = column_base + {7'd0, word_sel};
  assign ram_wdata = (job == JOB_FIRST) ? (phase[0] ? {32'd0, job_bytes[95:64]} : job_bytes[63:0]) : (phase == 3'd3) ? job_bytes[63:0] : job_slot ? {job_bytes[95:64], read_2[31:0]} : {read_2[63:32], job_bytes[95:64]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 3'd0;
    end else begin
      capture[0] <= ram_en & ~ram_we & (phase == 3'd0);
      capture[1] <= ram_en & ~ram_we & (phase == 3'd1);
      capture[2] <= ram_en & ~ram_we & (phase == 3'd2);
    end
  end

  sram_512x64 row_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  wire gclk_read_0;
  wire gclk_read_1;
  wire gclk_read_2;

  clock_gate u_gate_read_0 (
    .clk     (clk),
    .en      (capture[0]),
    .scan_en (scan_en),
    .gclk    (gclk_read_0)
  );

  clock_gate u_gate_read_1 (
    .clk     (clk),
    .en      (capture[1]),
    .scan_en (scan_en),
    .gclk    (gclk_read_1)
  );

  clock_gate u_gate_read_2 (
    .clk     (clk),
    .en      (capture[2]),
    .scan_en (scan_en),
    .gclk    (gclk_read_2)
  );

  always @(posedge gclk_read_0 or negedge rst_n) begin
    if (!rst_n) begin
      read_0 <= 0;
    end else begin
      read_0 <= ram_rdata;
    end
  end

  always @(posedge gclk_read_1 or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 0;
    end else begin
      read_1 <= ram_rdata;
    end
  end

  always @(posedge gclk_read_2 or negedge rst_n) begin
    if (!rst_n) begin
      read_2 <= 0;
    end else begin
      read_2 <= ram_rdata;
    end
  end

  // job tags, window five cycles after the start and output ten
  localparam TAG_BITS = 28;

  wire [TAG_BITS-1:0] tag_in;
  reg  [TAG_BITS-1:0] tag [1:10];
  wire                tag_arith;
  wire                tag_first;
  wire                tag_slot;
  wire                tag_top_zero;
  wire                tag_bottom_zero;
  wire                tag_all_zero;
  wire                tag_output;
  wire [1:0]          tag_kind;
  wire [6:0]          tag_out_col;
  wire                tag_last;
  wire [6:0]          tag_row;
  wire [18:0]         tag_token;
  wire [18:0]         tag_info;
  wire [6:0]          arith_col;
  wire [1:0]          out_kind;
  wire [6:0]          out_row;
  wire [6:0]          out_col;
  wire                normal_row_one;

  assign normal_row_one = take_normal & (cu_row == 7'd1);
  assign tag_arith = take_normal | take_extra | take_flush | take_extra_flush;
  assign tag_first = (take_normal & (cu_col == 7'd0)) | (take_extra & (extra_col == 7'd0));
  assign tag_slot = take_extra ? extra_slot : cu_row[0];
  assign tag_top_zero = normal_row_one;
  assign tag_bottom_zero = take_extra;
  assign tag_all_zero = take_flush | take_extra_flush;
  assign tag_output = start_job & next_output;
  assign tag_kind = (take_start | take_extra_start) ? KIND_START : (take_extra_end | take_end) ? KIND_END : KIND_CELL;
  assign arith_col = take_extra ? extra_col : cu_col;
  assign tag_out_col = take_flush ? (in_cols - 7'd1) : take_extra_flush ? (extra_cols - 7'd1) : (arith_col - 7'd1);
  assign tag_last = take_flush | take_extra_flush;
  assign out_row = take_flush ? flush_row : (take_extra | take_extra_flush) ? extra_row : (cu_row - 7'd1);
  assign tag_row = out_row;
  assign tag_token = take_extra_start ? start_token : take_start ? cu_data[18:0] : take_extra_end ? {4'd0, extra_count, 7'd0, extra_cut} : {4'd0, filtered, 7'd0, cu_data[0]};
  assign tag_info = (tag_kind == KIND_CELL) ? {4'd0, tag_row, tag_last, tag_out_col} : tag_token;
  assign tag_in = {tag_info, tag_kind, tag_output, tag_all_zero, tag_bottom_zero, tag_top_zero, tag_slot, tag_first, tag_arith & start_job};

  integer s;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 1; s <= 10; s = s + 1) begin
        tag[s] <= {TAG_BITS{1'b0}};
      end
    end else begin
      tag[1] <= start_job ? tag_in : {TAG_BITS{1'b0}};
      for (s = 2; s <= 10; s = s + 1) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // the window column is held while four trees serve three filters each
  wire        arith_slot;
  wire [95:0] row_top;
  wire [95:0] row_middle;
  wire [95:0] row_bottom;
  reg  [95:0] window_top;
  reg  [95:0] window_middle;
  reg  [95:0] window_bottom;
  wire        gclk_window;
  wire        tree_step;
  wire [1:0]  tree_pass;
  wire        tree_first;
  wire        result_step;
  wire [1:0]  result_pass;
  wire [95:0] results;

  assign arith_slot = tag[5][2];
  assign row_top = (tag[5][3] | tag[5][5]) ? 96'd0 : arith_slot ? {read_2[63:32], read_1} : {read_2[31:0], read_0};
  assign row_middle = tag[5][5] ? 96'd0 : arith_slot ? {read_2[31:0], read_0} : {read_2[63:32], read_1};
  assign row_bottom = (tag[5][4] | tag[5][5]) ? 96'd0 : job_bytes;

  clock_gate u_gate_window (
    .clk     (clk),
    .en      (tag[5][0]),
    .scan_en (scan_en),
    .gclk    (gclk_window)
  );

  always @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_top <= 0;
      window_middle <= 0;
      window_bottom <= 0;
    end else begin
      window_top <= row_top;
      window_middle <= row_middle;
      window_bottom <= row_bottom;
    end
  end

  assign tree_step = tag[6][0] | tag[7][0] | tag[8][0];
  assign tree_pass = tag[6][0] ? 2'd0 : tag[7][0] ? 2'd1 : 2'd2;
  assign tree_first = tag[6][0] ? tag[6][1] : tag[7][0] ? tag[7][1] : tag[8][1];
  assign result_step = tag[7][0] | tag[8][0] | tag[9][0];
  assign result_pass = tag[7][0] ? 2'd0 : tag[8][0] ? 2'd1 : 2'd2;

  generate
    for (f = 0; f < 4; f = f + 1) begin : g_tree
      wire [71:0] window;
      wire [53:0] weights;
      wire [8:0]  shifts;
      wire [23:0] tree_results;
      genvar p;

      for (p = 0; p < 3; p = p + 1) begin : g_pass
        assign window[24*p+23:24*p] = {window_bottom[32*p+8*f+7:32*p+8*f], window_middle[32*p+8*f+7:32*p+8*f], window_top[32*p+8*f+7:32*p+8*f]};
        assign weights[18*p+17:18*p] = entry[4*p+f][21:4];
        assign shifts[3*p+2:3*p] = entry[4*p+f][24:22];
        assign results[32*p+8*f+7:32*p+8*f] = tree_results[8*p+7:8*p];
      end

      fb_tree u_tree (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .step        (tree_step),
        .pass        (tree_pass),
        .first       (tree_first),
        .result_step (result_step),
        .result_pass (result_pass),
        .window      (window),
        .weights     (weights),
        .shifts      (shifts),
        .results     (tree_results)
      );
    end
  endgenerate

  // output words
  assign out_kind = tag[10][8:7];
  assign out_col = tag[10][15:9];

  fb_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (tag[10][6]),
    .push_kind  (out_kind),
    .push_bytes ((out_kind == KIND_CELL) ? results : {77'd0, tag[10][27:9]}),
    .push_col   (out_col),
    .push_last  (tag[10][16]),
    .push_row   (tag[10][23:17]),
    .pop        (pop),
    .fb_valid   (fb_valid),
    .fb_ready   (fb_ready),
    .fb_kind    (fb_kind),
    .fb_data    (fb_data),
    .fb_ch      (fb_ch),
    .fb_wcol    (fb_wcol),
    .fb_row     (fb_row)
  );

endmodule
