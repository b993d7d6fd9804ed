module cu_sums (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          sum_valid,
  output         sum_ready,
  input  [1:0]   sum_kind,
  input  [1:0]   sum_cells,
  input  [6:0]   sum_col,
  input  [6:0]   sum_row,
  input  [9:0]   sum_flags,
  input  [59:0]  sum_luv,
  input          sum_grad,
  input  [153:0] mo_sums,
  output         mo_release,

  output         port_req,
  input          port_grant,
  output         port_we,
  output         port_read_1,
  output [8:0]   port_addr,
  output [63:0]  port_wdata,
  input  [63:0]  rdata,
  input          capture_0,
  input          capture_1,

  output         cu_valid,
  input          cu_ready,
  output [1:0]   cu_kind,
  output [79:0]  cu_data,
  output [6:0]   cu_row,
  output [6:0]   cu_col
);

  localparam KIND_WORD = 2'd0;

  genvar n;

  // word being summed
  reg         busy;
  reg  [1:0]  kind;
  reg  [1:0]  cells;
  reg  [6:0]  col;
  reg  [6:0]  row;
  reg  [9:0]  flags;
  reg  [59:0] luv;
  reg         grad;
  wire [153:0] mo;
  reg         second;
  reg  [1:0]  step;

  wire luv_on;
  wire luv_keep;
  wire mo_on;
  wire mo_keep;
  wire emit;
  wire emit_old;
  wire need_read_0;
  wire need_read_1;
  wire need_write_0;
  wire need_write_1;

  assign luv_on = flags[0];
  assign luv_keep = flags[1];
  assign mo_on = flags[2];
  assign mo_keep = flags[3];
  assign emit = flags[4];
  assign emit_old = flags[5];
  assign need_read_0 = flags[6];
  assign need_read_1 = flags[7];
  assign need_write_0 = flags[8];
  assign need_write_1 = flags[9];

  // output register, refilled only once it is empty so that cu_ready stays off the port request
  reg         out_valid;
  wire        out_space;
  wire        push;
  wire        pop;
  wire [1:0]  push_kind;
  wire [79:0] push_data;

  assign out_space = ~out_valid;

  // step control
  wire is_word;
  wire load;
  wire step_need;
  wire step_done;
  wire last_cell;
  wire finish;

  assign is_word = kind == KIND_WORD;
  assign last_cell = (second == 1'b1) | (cells == 2'd1);
  assign step_need = is_word & ((step == 2'd0) ? need_read_0 : (step == 2'd1) ? need_read_1 : (step == 2'd2) ? need_write_0 : need_write_1);
  assign port_req = busy & step_need & ((step != 2'd3) | ~emit | out_space);
  assign step_done = busy & is_word & (~step_need | port_grant) & ((step != 2'd3) | ~emit | out_space);
  assign finish = (busy & ~is_word & out_space) | (step_done & (step == 2'd3) & last_cell);
  assign sum_ready = ~busy;
  assign load = sum_valid & ~busy & ((sum_kind != KIND_WORD) | (sum_cells != 2'd0));
  assign push = (busy & ~is_word & out_space) | (step_done & (step == 2'd3) & emit);
  assign push_kind = kind;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second <= 1'b0;
      step <= 2'd0;
    end else if (load) begin
      busy <= 1'b1;
      second <= 1'b0;
      step <= 2'd0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end
      if (step_done) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          second <= 1'b1;
        end
      end
    end
  end

  wire gclk_load;

  clock_gate u_gate_load (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (gclk_load)
  );

  always @(posedge gclk_load or negedge rst_n) begin
    if (!rst_n) begin
      kind <= 0;
      cells <= 0;
      col <= 0;
      row <= 0;
      flags <= 0;
      luv <= 0;
      grad <= 0;
    end else begin
      kind <= sum_kind;
      cells <= sum_cells;
      col <= sum_col;
      row <= sum_row;
      flags <= sum_flags;
      luv <= sum_luv;
      grad <= sum_grad & (sum_kind == KIND_WORD);
    end
  end

  // the gradient sums stay in the window's held registers until the word is done
  assign mo = mo_sums;
  assign mo_release = finish & grad;

  // read registers at the macro output
  reg  [63:0] read_0;
  reg  [63:0] read_1;
  wire        gclk_read_0;
  wire        gclk_read_1;

  clock_gate u_gate_read_0 (
    .clk     (clk),
    .en      (capture_0),
    .scan_en (scan_en),
    .gclk    (gclk_read_0)
  );

  clock_gate u_gate_read_1 (
    .clk     (clk),
    .en      (capture_1),
    .scan_en (scan_en),
    .gclk    (gclk_read_1)
  );

  always @(posedge gclk_read_0 or negedge rst_n) begin
    if (!rst_n) begin
      read_0 <= 0;
    end else begin
      read_0 <= rdata;
    end
  end

  always @(posedge gclk_read_1 or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 0;
    end else begin
      read_1 <= rdata;
    end
  end

  // The addends of the current cell are selected and masked during the first two steps, when the
  // held gradient sums are already loaded, so that the adders of the write steps start from registers.
  reg  [29:0] luv_add;
  reg  [76:0] mo_add;
  wire        gclk_add;

  clock_gate u_gate_add (
    .clk     (clk),
    .en      (busy & ~step[1]),
    .scan_en (scan_en),
    .gclk    (gclk_add)
  );

  always @(posedge gclk_add or negedge rst_n) begin
    if (!rst_n) begin
      luv_add <= 0;
      mo_add <= 0;
    end else begin
      luv_add <= ~luv_on ? 30'd0 : second ? {luv[59:50], luv[39:30], luv[19:10]} : {luv[49:40], luv[29:20], luv[9:0]};
      mo_add <= ~mo_on ? 77'd0 : second ? mo[153:77] : mo[76:0];
    end
  end

  // Field sums of the current cell. A sum starts at 8 instead of 0, so that the rounded mean is
  // its top eight bits.
  wire [6:0]  cell_col;
  wire [59:0] sum_0;
  wire [59:0] sum_1;
  wire [79:0] rounded;

  assign cell_col = col + {6'd0, second};

  generate
    for (n = 0; n < 3; n = n + 1) begin : g_luv
      wire [11:0] old;
      wire [11:0] add;
      wire [11:0] total;
      wire [11:0] finished;

      assign old = read_0[12*n+11:12*n];
      assign add = {2'd0, luv_add[10*n+9:10*n]};
      assign total = luv_keep ? old + add : add + 12'd8;
      assign sum_0[12*n+11:12*n] = total;
      assign finished = emit_old ? read_0[12*n+11:12*n] : total;
      assign rounded[8*n+7:8*n] = finished[11:4];
    end

    for (n = 0; n < 7; n = n + 1) begin : g_mo
      wire [63:0] word;
      wire [11:0] old;
      wire [11:0] add;
      wire [11:0] total;

      assign word = (n < 2) ? read_0 : read_1;
      assign old = word[12*((n+3)%5)+11:12*((n+3)%5)];
      assign add = {1'b0, mo_add[11*n+10:11*n]};
      assign total = mo_keep ? old + add : add + 12'd8;
      assign rounded[8*n+31:8*n+24] = total[11:4];

      if (n < 2) begin : g_word_0
        assign sum_0[12*n+47:12*n+36] = total;
      end else begin : g_word_1
        assign sum_1[12*n-13:12*n-24] = total;
      end
    end
  endgenerate

  assign port_we = step[1];
  assign port_read_1 = step == 2'd1;
  assign port_addr = {1'b1, cell_col, step[0]};
  assign port_wdata = step[0] ? {4'd0, sum_1} : {4'd0, sum_0};

  // output register
  reg  [1:0]  out_kind;
  reg  [79:0] out_data;
  reg  [6:0]  out_row;
  reg  [6:0]  out_col;
  wire        gclk_out;

  assign pop = out_valid & cu_ready;
  assign push_data = is_word ? rounded : {61'd0, luv[18:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (push) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_gate_out (
    .clk     (clk),
    .en      (push),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= 0;
      out_data <= 0;
      out_row <= 0;
      out_col <= 0;
    end else begin
      out_kind <= push_kind;
      out_data <= push_data;
      out_row <= row;
      out_col <= cell_col;
    end
  end

  assign cu_valid = out_valid;
  assign cu_kind = out_kind;
  assign cu_data = out_data;
  assign cu_row = out_row;
  assign cu_col = out_col;

endmodule
