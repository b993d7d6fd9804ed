module cu_window (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          op_valid,
  output         op_ready,
  input  [1:0]   op_kind,
  input  [18:0]  op_payload,
  input  [63:0]  op_lum,
  input  [19:0]  op_lsum,
  input  [19:0]  op_usum,
  input  [19:0]  op_vsum,
  input  [7:0]   op_next,
  input          op_rd_a,
  input  [8:0]   op_addr_a,
  input          op_rd_b,
  input          op_wr_c,
  input  [8:0]   op_addr_c,
  input          op_grad,
  input          op_double,
  input          op_top,
  input          op_left,
  input          op_right,
  input  [2:0]   op_edge,
  input  [1:0]   op_cells,
  input  [6:0]   op_col,
  input  [6:0]   op_row,
  input          op_luv_on,
  input          op_luv_keep,
  input          op_mo_on,
  input          op_mo_keep,
  input          op_emit,
  input          op_emit_old,
  input          op_rd0,
  input          op_rd1,
  input          op_wr0,
  input          op_wr1,

  output         port_req,
  output         port_we,
  output         port_read_b,
  output [8:0]   port_addr,
  output [63:0]  port_wdata,
  input  [63:0]  rdata,
  input          capture_a,
  input          capture_b,

  output         sum_valid,
  input          sum_ready,
  output [1:0]   sum_kind,
  output [1:0]   sum_cells,
  output [6:0]   sum_col,
  output [6:0]   sum_row,
  output [9:0]   sum_flags,
  output [59:0]  sum_luv,
  output         sum_grad,
  output [153:0] mo_sums,
  input          mo_release
);

  localparam KIND_WORD = 2'd0;

  genvar n;

  // operation register
  reg         busy;
  reg  [1:0]  kind;
  reg  [63:0] lum_c;
  reg  [59:0] luv;
  reg  [7:0]  next_c;
  reg  [8:0]  addr_a;
  reg  [8:0]  addr_c;
  reg         grad;
  reg         double_mode;
  reg         top;
  reg         left_edge;
  reg         right_edge;
  reg  [2:0]  edge_pixel;
  reg  [1:0]  cells;
  reg  [6:0]  col;
  reg  [6:0]  row;
  reg  [9:0]  flags;
  reg         need_a;

  // line registers
  reg  [63:0] a_cur;
  reg  [63:0] a_next;
  reg  [63:0] b_row;
  reg  [7:0]  a_prev;
  reg  [7:0]  c_prev;

  // progress of the operation
  reg  [2:0]  pending;
  reg         have_a;
  reg         have_b;
  reg  [2:0]  step;
  reg         steps_done_q;
  reg         need_b;
  reg  [1:0]  fill_count;
  reg         fill_ready;
  reg         held;
  wire        copy;

  wire        is_word;
  wire        accept;
  wire        done;
  wire        steps_done;
  wire        step_go;
  wire        step_ok;
  wire        last_step;
  wire        acc_free;
  wire        out_free;
  wire        handoff;

  assign is_word = kind == KIND_WORD;
  assign last_step = step == (double_mode ? 3'd7 : 3'd3);
  assign step_ok = (double_mode & ~step[2]) | ((have_a | ~need_a) & (have_b | ~need_b));
  assign step_go = busy & is_word & grad & ~steps_done_q & acc_free & step_ok;
  assign acc_free = (step != 3'd0) | (fill_count == 2'd0) | ((fill_count == 2'd1) & ~held);
  assign steps_done = ~grad | steps_done_q | (step_go & last_step);
  assign done = busy & (~is_word | ((pending == 3'd0) & (have_a | ~need_a) & steps_done)) & out_free;
  assign accept = op_valid & op_ready;
  assign op_ready = ~busy | done;

  // port requests, A then B then C
  wire [2:0] pick;

  assign pick = pending[0] ? 3'b001 : pending[1] ? 3'b010 : pending[2] ? 3'b100 : 3'b000;
  assign port_req = busy & is_word & (pending != 3'd0);
  assign port_we = pick[2];
  assign port_read_b = pick[1];
  assign port_addr = pick[0] ? addr_a : addr_c;
  assign port_wdata = lum_c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= 3'd0;
      have_a <= 1'b0;
      have_b <= 1'b0;
      step <= 3'd0;
      steps_done_q <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        pending <= (op_kind == KIND_WORD) ? {op_wr_c, op_rd_b, op_rd_a} : 3'd0;
        have_a <= 1'b0;
        have_b <= 1'b0;
        step <= 3'd0;
        steps_done_q <= 1'b0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        pending <= pending & ~pick;
        if (capture_a) begin
          have_a <= 1'b1;
        end
        if (capture_b) begin
          have_b <= 1'b1;
        end
        if (step_go) begin
          step <= step + 3'd1;
          if (last_step) begin
            steps_done_q <= 1'b1;
          end
        end
      end
    end
  end

  wire gclk_op;

  clock_gate u_gate_op (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (gclk_op)
  );

  // a level start or end carries its payload in the sums field
  always @(posedge gclk_op or negedge rst_n) begin
    if (!rst_n) begin
      kind <= 0;
      lum_c <= 0;
      luv <= 0;
      next_c <= 0;
      addr_a <= 0;
      addr_c <= 0;
      grad <= 0;
      double_mode <= 0;
      top <= 0;
      left_edge <= 0;
      right_edge <= 0;
      edge_pixel <= 0;
      cells <= 0;
      col <= 0;
      row <= 0;
      flags <= 0;
      need_a <= 0;
      need_b <= 0;
    end else begin
      kind <= op_kind;
      lum_c <= op_lum;
      luv <= (op_kind == KIND_WORD) ? {op_vsum, op_usum, op_lsum} : {41'd0, op_payload};
      next_c <= op_next;
      addr_a <= op_addr_a;
      addr_c <= op_addr_c;
      grad <= op_grad & (op_kind == KIND_WORD);
      double_mode <= op_double;
      top <= op_top;
      left_edge <= op_left;
      right_edge <= op_right;
      edge_pixel <= op_edge;
      cells <= op_cells;
      col <= op_col;
      row <= op_row;
      flags <= {op_wr1, op_wr0, op_rd1, op_rd0, op_emit_old, op_emit, op_mo_keep, op_mo_on, op_luv_keep, op_luv_on};
      need_a <= op_rd_a;
      need_b <= op_rd_b;
    end
  end

  // read captures and the shift to the next word
  wire gclk_a;
  wire gclk_b;
  wire gclk_shift;
  wire shift;

  assign shift = done & is_word;

  clock_gate u_gate_a (
    .clk     (clk),
    .en      (capture_a),
    .scan_en (scan_en),
    .gclk    (gclk_a)
  );

  clock_gate u_gate_b (
    .clk     (clk),
    .en      (capture_b),
    .scan_en (scan_en),
    .gclk    (gclk_b)
  );

  clock_gate u_gate_shift (
    .clk     (clk),
    .en      (shift),
    .scan_en (scan_en),
    .gclk    (gclk_shift)
  );

  always @(posedge gclk_a or negedge rst_n) begin
    if (!rst_n) begin
      a_next <= 0;
    end else begin
      a_next <= rdata;
    end
  end

  always @(posedge gclk_b or negedge rst_n) begin
    if (!rst_n) begin
      b_row <= 0;
    end else begin
      b_row <= rdata;
    end
  end

  always @(posedge gclk_shift or negedge rst_n) begin
    if (!rst_n) begin
      a_cur <= 0;
      a_prev <= 0;
      c_prev <= 0;
    end else begin
      a_cur <= a_next;
      a_prev <= a_cur[63:56];
      c_prev <= lum_c[63:56];
    end
  end

  // lane inputs, where the first four steps of a double word take row y itself
  wire        row_c;
  wire [63:0] row_word;
  wire [7:0]  row_byte [0:9];
  wire [1:0]  pair;
  wire [7:0]  magnitude [0:1];
  wire [2:0]  bin [0:1];

  assign row_c = double_mode & ~step[2];
  assign row_word = row_c ? lum_c : a_cur;
  assign row_byte[0] = left_edge ? row_word[7:0] : (row_c ? c_prev : a_prev);
  assign row_byte[9] = row_c ? next_c : a_next[7:0];
  assign pair = step[1:0];

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_byte
      assign row_byte[n+1] = row_word[8*n+7:8*n];
    end

    for (n = 0; n < 2; n = n + 1) begin : g_lane
      wire [2:0] pixel;
      wire [7:0] center;
      wire [7:0] right;
      wire [7:0] up;

      assign pixel = {pair, n[0]};
      assign center = row_byte[pixel+4'd1];
      assign right = (right_edge & (edge_pixel == pixel)) ? center : row_byte[pixel+4'd2];
      assign up = (row_c | top) ? a_cur[8*pixel +: 8] : b_row[8*pixel +: 8];

      cu_gradient u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step      (step_go),
        .left      (row_byte[pixel]),
        .right     (right),
        .up        (up),
        .down      (lum_c[8*pixel +: 8]),
        .magnitude (magnitude[n]),
        .bin       (bin[n])
      );
    end
  endgenerate

  // step tokens follow the lanes
  reg [2:0] token_valid;
  reg [2:0] token_cell;
  reg [2:0] token_first;
  reg [2:0] token_last;

  // The sums of a word build up in the fill registers and are copied to the held registers, which
  // the sums stage reads until it releases them. A word may start while the word before it is still
  // filling only if the held registers are free, because that copy then happens before its first
  // token lands. A word may pass to the sums stage in the cycle of its copy, since the sums stage
  // first reads the held registers in the cycle after it takes the word.
  assign copy = fill_ready & (~held | mo_release);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 3'd0;
      fill_count <= 2'd0;
      fill_ready <= 1'b0;
      held <= 1'b0;
    end else begin
      token_valid <= {token_valid[1:0], step_go};
      fill_count <= fill_count + {1'b0, step_go & (step == 3'd0)} - {1'b0, copy};
      if (token_valid[2] & token_last[2]) begin
        fill_ready <= 1'b1;
      end else if (copy) begin
        fill_ready <= 1'b0;
      end
      if (copy) begin
        held <= 1'b1;
      end else if (mo_release) begin
        held <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_cell <= 0;
      token_first <= 0;
      token_last <= 0;
    end else begin
      token_cell <= {token_cell[1:0], step[1]};
      token_first <= {token_first[1:0], ~step[2] & ~step[0]};
      token_last <= {token_last[1:0], last_step};
    end
  end

  // accumulation of M and the six bins
  wire [8:0]   both;
  wire [76:0]  acc_old;
  wire [76:0]  acc_new;
  wire [76:0]  fill [0:1];
  wire [153:0] held_sums;
  wire         gclk_held;

  assign both = magnitude[0] + magnitude[1];
  assign acc_old = fill[token_cell[2]];
  assign acc_new[10:0] = (token_first[2] ? 11'd0 : acc_old[10:0]) + {2'd0, both};

  generate
    for (n = 0; n < 6; n = n + 1) begin : g_bin
      wire       hit0;
      wire       hit1;
      wire [8:0] add;

      assign hit0 = bin[0] == n;
      assign hit1 = bin[1] == n;
      assign add = hit0 ? (hit1 ? both : {1'b0, magnitude[0]}) : (hit1 ? {1'b0, magnitude[1]} : 9'd0);
      assign acc_new[11*n+21:11*n+11] = (token_first[2] ? 11'd0 : acc_old[11*n+21:11*n+11]) + {2'd0, add};
    end

    for (n = 0; n < 2; n = n + 1) begin : g_fill
      reg  [76:0] fill_q;
      reg  [76:0] held_q;
      wire        gclk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (token_valid[2] & (token_cell[2] == n)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          fill_q <= 0;
        end else begin
          fill_q <= acc_new;
        end
      end

      always @(posedge gclk_held or negedge rst_n) begin
        if (!rst_n) begin
          held_q <= 0;
        end else begin
          held_q <= fill_q;
        end
      end

      assign fill[n] = fill_q;
      assign held_sums[77*n+76:77*n] = held_q;
    end
  endgenerate

  clock_gate u_gate_held (
    .clk     (clk),
    .en      (copy),
    .scan_en (scan_en),
    .gclk    (gclk_held)
  );

  assign mo_sums = held_sums;

  // finished operations wait here until the sums stage takes them
  reg         out_valid;
  reg         out_grad;
  wire        keep;
  reg  [1:0]  out_kind;
  reg  [1:0]  out_cells;
  reg  [6:0]  out_col;
  reg  [6:0]  out_row;
  reg  [9:0]  out_flags;
  reg  [59:0] out_luv;
  wire        gclk_out;

  // a word without cells has nothing left to sum and is dropped here
  assign keep = ~is_word | (cells != 2'd0);
  assign handoff = out_valid & (~out_grad | held | copy) & sum_ready;
  assign out_free = ~out_valid | handoff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (done) begin
      out_valid <= keep;
    end else if (handoff) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_gate_out (
    .clk     (clk),
    .en      (done),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_grad <= 0;
      out_kind <= 0;
      out_cells <= 0;
      out_col <= 0;
      out_row <= 0;
      out_flags <= 0;
      out_luv <= 0;
    end else begin
      out_grad <= grad;
      out_kind <= kind;
      out_cells <= cells;
      out_col <= col;
      out_row <= row;
      out_flags <= flags;
      out_luv <= luv;
    end
  end

  assign sum_valid = out_valid & (~out_grad | held | copy);
  assign sum_kind = out_kind;
  assign sum_cells = out_cells;
  assign sum_col = out_col;
  assign sum_row = out_row;
  assign sum_flags = out_flags;
  assign sum_luv = out_luv;
  assign sum_grad = out_grad;

endmodule
