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
  reg [79:0] job_cell;
  wire       free;
  wire       last_phase;
  wire       closing;

  assign last_phase = (job == JOB_NORMAL) ? (phase == 3'd4) : ((job == JOB_EXTRA) | (job == JOB_FLUSH)) ? (phase == 3'd2) : (job == JOB_FIRST) ? (phase == 3'd1) : 1'b1;
  assign free = ~busy | last_phase;

  // Choice of the next job. A result lands in the output lanes eight to ten cycles after its job
  // starts, so a job that opens a new group of eight columns, or sends a token, starts only while at
  // most one group or token is queued for the output.
  wire is_cell;
  wire is_start;
  wire is_end;
  wire room;
  wire room_flush;
  wire room_extra;
  wire room_extra_flush;
  wire room_normal;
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
  assign room_flush = room | (in_cols[2:0] != 3'd1);
  assign room_extra = room | (extra_col[2:0] != 3'd1) | (extra_col == 7'd0);
  assign room_extra_flush = room | (extra_cols[2:0] != 3'd1);
  assign room_normal = room | (cu_col[2:0] != 3'd1) | (cu_col == 7'd0);
  assign first_ok = ~extra | (cu_col < extra_col);

  assign take_flush = free & flush_pending & room_flush;
  assign take_first = free & ~flush_pending & is_cell & (cu_row == 7'd0) & first_ok;
  assign take_extra = free & ~flush_pending & ~take_first & extra & (extra_col != extra_cols) & room_extra;
  assign take_extra_flush = free & ~flush_pending & ~take_first & extra & (extra_col == extra_cols) & ~extra_flushed & room_extra_flush;
  assign take_extra_end = free & ~flush_pending & ~take_first & extra & extra_flushed & ~extra_ended & room;
  assign take_extra_start = free & ~flush_pending & ~take_first & extra & extra_ended & start_pending & room;
  assign extra_close = free & ~flush_pending & ~take_first & extra & extra_ended & (~start_pending | room);
  assign take_normal = free & ~flush_pending & ~extra & is_cell & (cu_row != 7'd0) & room_normal;
  assign hold_start = is_start & extra & ~start_pending;
  assign take_start = free & ~flush_pending & ~extra & is_start & room;
  assign open_extra = free & ~flush_pending & ~extra & is_end & (rows_done == in_rows);
  assign take_end = free & ~flush_pending & ~extra & is_end & (rows_done != in_rows) & room;

  assign cu_ready = take_first | take_normal | take_start | hold_start | open_extra | take_end;

  assign start_job = take_flush | take_first | take_extra | take_extra_flush | take_extra_end | take_extra_start | take_normal | take_start | take_end;
  assign next_job = (take_flush | take_extra_flush) ? JOB_FLUSH : take_first ? JOB_FIRST : take_extra ? JOB_EXTRA : take_normal ? JOB_NORMAL : (take_start | take_extra_start) ? JOB_START : JOB_END;
  assign next_output = take_flush | take_extra_flush | take_extra_end | take_extra_start | take_start | take_end | (take_extra & (extra_col != 7'd0)) | (take_normal & (cu_col != 7'd0));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
      flush_pending <= 1'b0;
      extra <= 1'b0;
      start_pending <= 1'b0;
      rows_done <= 7'd0;
      filtered <= 7'd0;
    end else begin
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
      job_cell <= 0;
    end else begin
      job <= next_job;
      job_col <= take_extra ? extra_col : cu_col;
      job_slot <= take_extra ? extra_slot : cu_row[0];
      job_cell <= cu_data;
    end
  end

  // Three words a column hold the ten channels of two ring rows, the low eight channels of a row in
  // the word of its slot and the last two of both in word 2. The older row is read first.
  wire [8:0]  column_base;
  wire        ram_en;
  wire        ram_we;
  wire [8:0]  ram_addr;
  wire [63:0] ram_wdata;
  wire [63:0] ram_rdata;
  reg  [63:0] read_0;
  reg  [63:0] read_1;
  reg  [31:0] read_2;
  reg  [2:0]  capture;
  wire [1:0]  word_sel;

  assign column_base = {job_col, 1'b0} + {2'b00, job_col};
  assign ram_en = busy & (((job == JOB_NORMAL) | (job == JOB_EXTRA)) | (job == JOB_FIRST));
  assign ram_we = (job == JOB_FIRST) | ((job == JOB_NORMAL) & (phase >= 3'd3));
  assign word_sel = (job == JOB_FIRST) ? (phase[0] ? 2'd2 : 2'd0) : (phase == 3'd1) ? {1'b0, ~job_slot} : (phase[2] | (phase == 3'd2)) ? 2'd2 : {1'b0, job_slot};
  assign ram_addr = column_base + {7'd0, word_sel};
  assign ram_wdata = (job == JOB_FIRST) ? (phase[0] ? {48'd0, job_cell[79:64]} : job_cell[63:0]) : (phase == 3'd3) ? job_cell[63:0] : job_slot ? {32'd0, job_cell[79:64], read_2[15:0]} : {32'd0, read_2[31:16], job_cell[79:64]};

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
      read_2 <= ram_rdata[31:0];
    end
  end

  // job tags, window five cycles after the start and results eight to ten
  localparam TAG_BITS = 11;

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
  wire [2:0]          tag_lane;
  wire [6:0]          arith_col;
  wire [6:0]          out_row;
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
  assign closing = tag_output & ((tag_kind != KIND_CELL) | tag_last | (arith_col[2:0] == 3'd0));
  assign tag_lane = tag_out_col[2:0];
  assign tag_in = {closing, tag_lane, tag_output, tag_all_zero, tag_bottom_zero, tag_top_zero, tag_slot, tag_first, tag_arith & start_job};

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

  // The window column is held while four trees serve three filters each. A row outside the grid
  // is not cleared here but marked, and the trees drop its terms.
  wire        arith_slot;
  reg  [79:0] window_top;
  reg  [79:0] window_middle;
  reg  [79:0] window_bottom;
  wire        gclk_window;

  assign arith_slot = tag[5][2];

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
      window_top <= {arith_slot ? read_2[31:16] : read_2[15:0], read_0};
      window_middle <= {arith_slot ? read_2[15:0] : read_2[31:16], read_1};
      window_bottom <= job_cell;
    end
  end

  // pass control for the trees, one cycle ahead of their select stage
  wire [TAG_BITS-1:0] issue_tag;
  wire                issue;
  wire [1:0]          issue_pass;
  wire [2:0]          issue_zero;
  wire [1:0]          result_pass;
  wire [TAG_BITS-1:0] result_tag;
  wire [31:0]         results;

  assign issue = tag[5][0] | tag[6][0] | tag[7][0];
  assign issue_pass = tag[5][0] ? 2'd0 : tag[6][0] ? 2'd1 : 2'd2;
  assign issue_tag = tag[5][0] ? tag[5] : tag[6][0] ? tag[6] : tag[7];
  assign issue_zero = {issue_tag[4] | issue_tag[5], issue_tag[5], issue_tag[3] | issue_tag[5]};
  assign result_pass = tag[8][0] ? 2'd0 : tag[9][0] ? 2'd1 : 2'd2;
  assign result_tag = tag[8][0] ? tag[8] : tag[9][0] ? tag[9] : tag[10];

  generate
    for (f = 0; f < 4; f = f + 1) begin : g_tree
      wire [11:0] channels;
      wire [53:0] weights;
      wire [8:0]  shifts;
      genvar p;

      for (p = 0; p < 3; p = p + 1) begin : g_pass
        assign channels[4*p+3:4*p] = entry[4*p+f][3:0];
        assign weights[18*p+17:18*p] = entry[4*p+f][21:4];
        assign shifts[3*p+2:3*p] = entry[4*p+f][24:22];
      end

      fb_tree u_tree (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .issue       (issue),
        .issue_pass  (issue_pass),
        .issue_first (issue_tag[1]),
        .issue_zero  (issue_zero),
        .top         (window_top),
        .middle      (window_middle),
        .bottom      (window_bottom),
        .channels    (channels),
        .weights     (weights),
        .shifts      (shifts),
        .result      (results[8*f+7:8*f])
      );
    end
  endgenerate

  // output words
  fb_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .land       ((tag[8][0] | tag[9][0] | tag[10][0]) & result_tag[6]),
    .land_pass  (result_pass),
    .land_lane  (result_tag[9:7]),
    .land_bytes (results),
    .push       (closing),
    .push_kind  (tag_kind),
    .push_info  (tag_info),
    .close      (tag[10][10]),
    .room       (room),
    .fb_valid   (fb_valid),
    .fb_ready   (fb_ready),
    .fb_kind    (fb_kind),
    .fb_data    (fb_data),
    .fb_ch      (fb_ch),
    .fb_wcol    (fb_wcol),
    .fb_row     (fb_row)
  );

endmodule
