module fb_output (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         push,
  input  [1:0]  push_kind,
  input  [95:0] push_bytes,
  input  [6:0]  push_col,
  input         push_last,
  input  [6:0]  push_row,
  output        pop,

  output        fb_valid,
  input         fb_ready,
  output [1:0]  fb_kind,
  output [63:0] fb_data,
  output [3:0]  fb_ch,
  output [3:0]  fb_wcol,
  output [6:0]  fb_row
);

  localparam DEPTH = 8;

  localparam KIND_COLUMN = 2'd0;
  localparam KIND_START = 2'd1;

  localparam FB_WORD = 2'd0;
  localparam FB_START = 2'd1;
  localparam FB_DONE = 2'd2;
  localparam FB_END = 2'd3;

  genvar n;
  genvar j;

  // results waiting for the word registers
  reg  [3:0]   count;
  reg  [2:0]   head;
  wire [2:0]   tail;
  wire [1:0]   entry_kind [0:DEPTH-1];
  wire [95:0]  entry_bytes [0:DEPTH-1];
  wire [6:0]   entry_col [0:DEPTH-1];
  wire         entry_last [0:DEPTH-1];
  wire [6:0]   entry_row [0:DEPTH-1];

  assign tail = head + count[2:0];

  generate
    for (n = 0; n < DEPTH; n = n + 1) begin : g_entry
      reg  [1:0]  kind_q;
      reg  [95:0] bytes_q;
      reg  [6:0]  col_q;
      reg         last_q;
      reg  [6:0]  row_q;
      wire        gclk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (push & (tail == n)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          kind_q <= 0;
          bytes_q <= 0;
          col_q <= 0;
          last_q <= 0;
          row_q <= 0;
        end else begin
          kind_q <= push_kind;
          bytes_q <= push_bytes;
          col_q <= push_col;
          last_q <= push_last;
          row_q <= push_row;
        end
      end

      assign entry_kind[n] = kind_q;
      assign entry_bytes[n] = bytes_q;
      assign entry_col[n] = col_q;
      assign entry_last[n] = last_q;
      assign entry_row[n] = row_q;
    end
  endgenerate

  // word registers, one byte lane per column of the group
  localparam IDLE = 2'd0;
  localparam DRAIN = 2'd1;
  localparam ROW = 2'd2;

  reg  [1:0]  state;
  reg  [3:0]  channel;
  reg  [3:0]  word_col;
  reg  [2:0]  top_byte;
  reg         row_end;
  reg  [6:0]  row;
  wire [63:0] word [0:11];
  wire        have;
  wire        is_column;
  wire        group_full;
  wire        token_sent;
  wire        load;

  assign have = count != 4'd0;
  assign is_column = entry_kind[head] == KIND_COLUMN;
  assign group_full = (entry_col[head][2:0] == 3'd7) | entry_last[head];
  assign token_sent = (state == IDLE) & have & ~is_column & fb_ready;
  assign load = (state == IDLE) & have & is_column;
  assign pop = token_sent | load;

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_lane
      reg  [95:0] lane_q;
      wire        gclk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (load & (entry_col[head][2:0] == j)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          lane_q <= 0;
        end else begin
          lane_q <= entry_bytes[head];
        end
      end

      for (n = 0; n < 12; n = n + 1) begin : g_word
        if (j == 0) begin : g_first
          assign word[n][7:0] = lane_q[8*n+7:8*n];
        end else begin : g_masked
          assign word[n][8*j+7:8*j] = (top_byte < j) ? 8'd0 : lane_q[8*n+7:8*n];
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      head <= 3'd0;
      state <= IDLE;
      channel <= 4'd0;
    end else begin
      count <= count + {3'b000, push} - {3'b000, pop};
      if (pop) begin
        head <= head + 3'd1;
      end
      case (state)
        IDLE: begin
          if (load & group_full) begin
            state <= DRAIN;
            channel <= 4'd0;
          end
        end
        DRAIN: begin
          if (fb_ready) begin
            channel <= channel + 4'd1;
            if (channel == 4'd11) begin
              state <= row_end ? ROW : IDLE;
            end
          end
        end
        default: begin
          if (fb_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  wire gclk_group;

  clock_gate u_gate_group (
    .clk     (clk),
    .en      (load & group_full),
    .scan_en (scan_en),
    .gclk    (gclk_group)
  );

  always @(posedge gclk_group or negedge rst_n) begin
    if (!rst_n) begin
      word_col <= 0;
      top_byte <= 0;
      row_end <= 0;
      row <= 0;
    end else begin
      word_col <= entry_col[head][6:3];
      top_byte <= entry_col[head][2:0];
      row_end <= entry_last[head];
      row <= entry_row[head];
    end
  end

  // stream
  wire [18:0] token;

  assign token = entry_bytes[head][18:0];
  assign fb_valid = (state != IDLE) | (have & ~is_column);
  assign fb_kind = (state == DRAIN) ? FB_WORD : (state == ROW) ? FB_DONE : (entry_kind[head] == KIND_START) ? FB_START : FB_END;
  assign fb_data = (state == DRAIN) ? word[channel] : (state == ROW) ? 64'd0 : (entry_kind[head] == KIND_START) ? {45'd0, token} : {49'd0, token[14:8], 7'd0, token[0]};
  assign fb_ch = channel;
  assign fb_wcol = word_col;
  assign fb_row = row;

endmodule
