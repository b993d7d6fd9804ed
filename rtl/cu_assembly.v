module cu_assembly (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         in_valid,
  output        in_ready,
  input  [1:0]  in_kind,
  input         in_cut,
  input  [22:0] in_start,
  input  [7:0]  in_lum,
  input  [7:0]  in_u,
  input  [7:0]  in_v,

  output        op_valid,
  input         op_ready,
  output [1:0]  op_kind,
  output [18:0] op_payload,
  output [63:0] op_lum,
  output [19:0] op_lsum,
  output [19:0] op_usum,
  output [19:0] op_vsum,
  output [7:0]  op_next,
  output        op_rd_a,
  output [8:0]  op_addr_a,
  output        op_rd_b,
  output        op_wr_c,
  output [8:0]  op_addr_c,
  output        op_grad,
  output        op_double,
  output        op_top,
  output        op_left,
  output        op_right,
  output [2:0]  op_edge,
  output [1:0]  op_cells,
  output [6:0]  op_col,
  output [6:0]  op_row,
  output        op_luv_on,
  output        op_luv_keep,
  output        op_mo_on,
  output        op_mo_keep,
  output        op_emit,
  output        op_emit_old,
  output        op_rd0,
  output        op_rd1,
  output        op_wr0,
  output        op_wr1
);

  localparam KIND_PIXEL = 2'd0;
  localparam KIND_START = 2'd1;
  localparam KIND_END = 2'd2;

  localparam EMPTY = 2'd0;
  localparam FILLING = 2'd1;
  localparam COMPLETE = 2'd2;

  genvar e;
  genvar b;
  genvar c;

  // level parameters
  reg  [8:0] width_last;
  reg  [8:0] height_last;
  reg  [6:0] cols;
  reg  [6:0] rows;
  reg  [5:0] word_last;
  reg        double_row;
  wire [8:0] grid_rows;
  wire [5:0] cell_word_last;

  assign grid_rows = {rows, 2'b00};
  assign cell_word_last = cols[6:1] - {5'd0, ~cols[0]};

  // Level start and end wait here, not in the pixel pipeline, so that the pixels of the next level
  // fill the word entries while the last words of a level finish downstream. A marker is taken only
  // with both entries empty, so it goes out before any word.
  reg        start_pending;
  reg        end_pending;
  reg        end_first;
  reg        end_cut;
  reg  [4:0] level;
  wire       marker_valid;
  wire       send_end;
  wire       marker_send;

  // word entries
  reg  [1:0]  state [0:1];
  wire [63:0] lum [0:1];
  wire [29:0] sums [0:3];
  wire [8:0]  row_of [0:1];
  wire [5:0]  word_of [0:1];
  wire [10:0] marks_of [0:1];
  wire [8:0]  width_minus;
  reg         head;
  reg         tail;
  reg  [8:0]  pos_x;
  reg  [8:0]  pos_y;
  reg  [29:0] running;

  // input side
  wire is_pixel;
  wire is_marker;
  wire drop_row;
  wire pixel_take;
  wire pixel_store;
  wire word_done;
  wire row_done;
  wire all_empty;
  wire marker_room;
  wire marker_in;
  wire start_take;
  wire end_take;
  wire flush;

  assign is_pixel = in_kind == KIND_PIXEL;
  assign is_marker = ~is_pixel;
  assign all_empty = (state[0] == EMPTY) & (state[1] == EMPTY);
  assign drop_row = pos_y > grid_rows;
  assign pixel_take = in_valid & is_pixel & (drop_row | (state[tail] != COMPLETE));
  assign pixel_store = pixel_take & ~drop_row;
  assign word_done = (pos_x[2:0] == 3'd7) | (pos_x == width_last);
  assign row_done = pos_x == width_last;
  assign marker_room = (in_kind == KIND_START) ? ~start_pending : ~end_pending;
  assign marker_in = in_valid & is_marker & all_empty & marker_room;
  assign start_take = marker_in & (in_kind == KIND_START);
  assign end_take = marker_in & (in_kind == KIND_END);

  // head word and its wait conditions
  wire [8:0] head_y;
  wire [5:0] head_w;
  wire [10:0] head_marks;
  wire       head_complete;
  wire       other_empty;
  wire       other_complete;
  wire       head_last;
  wire       head_double;
  wire       head_finish;
  wire       wait_next;
  wire       wait_row;
  wire       head_go;
  wire       head_skip;
  wire       head_take;
  wire       head_drop;

  assign head_y = row_of[head];
  assign head_w = word_of[head];
  assign head_marks = marks_of[head];
  assign head_complete = state[head] == COMPLETE;
  assign other_empty = state[~head] == EMPTY;
  assign other_complete = state[~head] == COMPLETE;
  assign head_last = head_marks[0];

  // In the last row of a level whose height is a multiple of 4, a word waits for the next pixel,
  // which the gradient of that row needs. The word with the last cell of a finishing row waits for
  // the end of the row, so a level cut inside the row never completes its cell row.
  assign wait_next = head_double & ~head_last & other_empty;
  assign wait_row = head_finish & head_marks[9] & ~head_last & ~other_complete;
  assign head_go = head_complete & ~wait_next & ~wait_row;
  assign head_take = head_go & ~head_skip & op_ready & ~marker_valid;
  assign head_drop = head_go & head_skip;

  // a level end drops words that can never start
  assign flush = in_valid & (in_kind == KIND_END) & ~all_empty & ~head_go;

  assign in_ready = is_pixel ? (drop_row | (state[tail] != COMPLETE)) : (all_empty & marker_room);

  // pending markers
  assign marker_valid = start_pending | end_pending;
  assign send_end = end_pending & (end_first | ~start_pending);
  assign marker_send = marker_valid & op_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      end_pending <= 1'b0;
      end_first <= 1'b0;
    end else begin
      if (start_take) begin
        start_pending <= 1'b1;
        end_first <= end_pending;
      end else if (marker_send & ~send_end) begin
        start_pending <= 1'b0;
      end
      if (end_take) begin
        end_pending <= 1'b1;
        end_first <= ~start_pending;
      end else if (marker_send & send_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  wire gclk_end;

  clock_gate u_gate_end (
    .clk     (clk),
    .en      (end_take),
    .scan_en (scan_en),
    .gclk    (gclk_end)
  );

  always @(posedge gclk_end or negedge rst_n) begin
    if (!rst_n) begin
      end_cut <= 0;
    end else begin
      end_cut <= in_cut;
    end
  end

  // entry state

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      head <= 1'b0;
      tail <= 1'b0;
    end else if (flush | start_take) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (head_take | head_drop) begin
        state[head] <= EMPTY;
        head <= ~head;
      end
      if (pixel_store) begin
        state[tail] <= word_done ? COMPLETE : FILLING;
        if (word_done) begin
          tail <= ~tail;
        end
      end
    end
  end

  // position
  wire gclk_pos;

  clock_gate u_gate_pos (
    .clk     (clk),
    .en      (pixel_take | start_take),
    .scan_en (scan_en),
    .gclk    (gclk_pos)
  );

  always @(posedge gclk_pos or negedge rst_n) begin
    if (!rst_n) begin
      pos_x <= 9'd0;
      pos_y <= 9'd0;
    end else if (start_take) begin
      pos_x <= 9'd0;
      pos_y <= 9'd0;
    end else if (row_done) begin
      pos_x <= 9'd0;
      pos_y <= pos_y + 9'd1;
    end else begin
      pos_x <= pos_x + 9'd1;
    end
  end

  // parameters
  wire gclk_param;

  clock_gate u_gate_param (
    .clk     (clk),
    .en      (start_take),
    .scan_en (scan_en),
    .gclk    (gclk_param)
  );

  assign width_minus = in_start[17:9] - 9'd1;

  always @(posedge gclk_param or negedge rst_n) begin
    if (!rst_n) begin
      width_last <= 0;
      height_last <= 0;
      cols <= 0;
      rows <= 0;
      word_last <= 0;
      double_row <= 0;
      level <= 0;
    end else begin
      width_last <= width_minus;
      height_last <= in_start[8:0] - 9'd1;
      cols <= in_start[17:11];
      rows <= in_start[8:2];
      word_last <= width_minus[8:3];
      double_row <= in_start[1:0] == 2'd0;
      level <= in_start[22:18];
    end
  end

  // running cell sums
  wire [29:0] summed;
  wire        cell_first;
  wire        gclk_run;

  assign cell_first = pos_x[1:0] == 2'd0;
  assign summed[9:0] = (cell_first ? 10'd0 : running[9:0]) + {2'd0, in_lum};
  assign summed[19:10] = (cell_first ? 10'd0 : running[19:10]) + {2'd0, in_u};
  assign summed[29:20] = (cell_first ? 10'd0 : running[29:20]) + {2'd0, in_v};

  clock_gate u_gate_run (
    .clk     (clk),
    .en      (pixel_store),
    .scan_en (scan_en),
    .gclk    (gclk_run)
  );

  always @(posedge gclk_run or negedge rst_n) begin
    if (!rst_n) begin
      running <= 0;
    end else begin
      running <= summed;
    end
  end

  // The row and column tests of a word are made when its first pixel is stored and kept with the
  // entry, so that the head word's descriptor is only a selection.
  wire [5:0]  tag_word;
  wire [6:0]  tag_col;
  wire [1:0]  tag_cells;
  wire [10:0] tag_marks;

  assign tag_word = pos_x[8:3];
  assign tag_col = {tag_word, 1'b0};
  assign tag_cells = (cols > tag_col + 7'd1) ? 2'd2 : (cols > tag_col) ? 2'd1 : 2'd0;
  assign tag_marks = {pos_y > 9'd1,
                      tag_word == cell_word_last,
                      tag_word == 6'd0,
                      pos_y == 9'd1,
                      pos_y != height_last,
                      tag_cells,
                      (pos_y != 9'd0) & (pos_y <= grid_rows),
                      pos_y < grid_rows,
                      double_row & (pos_y == height_last),
                      tag_word == word_last};

  // entry storage
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_entry
      reg  [8:0]  row_q;
      reg  [5:0]  word_q;
      reg  [10:0] marks_q;
      wire        gclk_tag;

      clock_gate u_gate_tag (
        .clk     (clk),
        .en      (pixel_store & (tail == e) & (pos_x[2:0] == 3'd0)),
        .scan_en (scan_en),
        .gclk    (gclk_tag)
      );

      always @(posedge gclk_tag or negedge rst_n) begin
        if (!rst_n) begin
          row_q <= 0;
          word_q <= 0;
          marks_q <= 0;
        end else begin
          row_q <= pos_y;
          word_q <= pos_x[8:3];
          marks_q <= tag_marks;
        end
      end

      assign row_of[e] = row_q;
      assign word_of[e] = word_q;
      assign marks_of[e] = marks_q;

      for (b = 0; b < 8; b = b + 1) begin : g_byte
        reg  [7:0] byte_q;
        wire       gclk_byte;

        clock_gate u_gate_byte (
          .clk     (clk),
          .en      (pixel_store & (tail == e) & (pos_x[2:0] == b)),
          .scan_en (scan_en),
          .gclk    (gclk_byte)
        );

        always @(posedge gclk_byte or negedge rst_n) begin
          if (!rst_n) begin
            byte_q <= 0;
          end else begin
            byte_q <= in_lum;
          end
        end

        assign lum[e][8*b+7:8*b] = byte_q;
      end

      for (c = 0; c < 2; c = c + 1) begin : g_cell
        reg  [29:0] sum_q;
        wire        gclk_sum;

        clock_gate u_gate_sum (
          .clk     (clk),
          .en      (pixel_store & (tail == e) & (pos_x[2] == c)),
          .scan_en (scan_en),
          .gclk    (gclk_sum)
        );

        always @(posedge gclk_sum or negedge rst_n) begin
          if (!rst_n) begin
            sum_q <= 0;
          end else begin
            sum_q <= summed;
          end
        end

        assign sums[2*e+c] = sum_q;
      end
    end
  endgenerate

  // descriptor of the head word
  wire [1:0] phase;
  wire       luv_on;
  wire       grad_on;
  wire [6:0] first_col;
  wire [1:0] cells;

  assign phase = head_y[1:0];
  assign luv_on = head_marks[2];
  assign grad_on = head_marks[3];
  assign head_double = head_marks[1];
  assign head_finish = grad_on & ((phase == 2'd0) | head_double);
  assign first_col = {head_w, 1'b0};
  assign cells = head_marks[5:4];

  // In the last row that a level processes, the last word holds no cell when the width is 1 to 3
  // modulo 8 and writes no luminance. It is dropped here, so the level end need not wait for the
  // window to take it.
  assign head_skip = (cells == 2'd0) & ~op_wr_c & ~op_rd_a;

  assign op_valid = marker_valid | (head_go & ~head_skip);
  assign op_kind = ~marker_valid ? KIND_PIXEL : send_end ? KIND_END : KIND_START;
  assign op_payload = send_end ? {18'd0, end_cut} : {level, cols, rows};
  assign op_lum = lum[head];
  assign op_lsum = {sums[2*head+1][9:0], sums[2*head][9:0]};
  assign op_usum = {sums[2*head+1][19:10], sums[2*head][19:10]};
  assign op_vsum = {sums[2*head+1][29:20], sums[2*head][29:20]};
  assign op_next = lum[~head][7:0];
  assign op_wr_c = luv_on & head_marks[6];
  assign op_rd_a = head_last ? op_wr_c : grad_on;
  assign op_addr_a = head_last ? {2'b00, head_y[0], 6'd0} : {2'b00, ~head_y[0], head_w + 6'd1};
  assign op_addr_c = {2'b00, head_y[0], head_w};
  assign op_grad = grad_on & (cells != 2'd0);
  assign op_rd_b = op_grad & head_marks[10];
  assign op_double = head_double;
  assign op_top = head_marks[7];
  assign op_left = head_marks[8];
  assign op_right = head_last;
  assign op_edge = width_last[2:0];
  assign op_cells = cells;
  assign op_col = first_col;
  assign op_row = head_double ? head_y[8:2] : head_y[8:2] - 7'd1;
  assign op_luv_on = luv_on;
  assign op_luv_keep = luv_on & (phase != 2'd0);
  assign op_mo_on = grad_on;
  assign op_mo_keep = grad_on & (phase != 2'd1);
  assign op_emit = head_finish;
  assign op_emit_old = grad_on & (phase == 2'd0);
  assign op_rd0 = op_luv_keep | op_mo_keep;
  assign op_rd1 = op_mo_keep;
  assign op_wr0 = ~head_double & (luv_on | (grad_on & ~head_finish));
  assign op_wr1 = grad_on & ~head_finish;

endmodule
