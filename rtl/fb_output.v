module fb_output (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         land,
  input  [1:0]  land_pass,
  input  [2:0]  land_lane,
  input  [31:0] land_bytes,
  input         push,
  input  [1:0]  push_kind,
  input  [18:0] push_info,
  input         close,
  output        room,

  output        fb_valid,
  input         fb_ready,
  output [1:0]  fb_kind,
  output [63:0] fb_data,
  output [3:0]  fb_ch,
  output [3:0]  fb_wcol,
  output [6:0]  fb_row
);

  localparam KIND_COLUMN = 2'd0;
  localparam KIND_START = 2'd1;

  localparam FB_WORD = 2'd0;
  localparam FB_START = 2'd1;
  localparam FB_DONE = 2'd2;
  localparam FB_END = 2'd3;

  localparam IDLE = 2'd0;
  localparam DRAIN = 2'd1;
  localparam ROW = 2'd2;
  localparam TOKEN = 2'd3;

  genvar j;
  genvar p;
  genvar n;

  // lanes, one column each, written a pass at a time
  wire [95:0] lane [0:7];

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_lane
      for (p = 0; p < 3; p = p + 1) begin : g_pass
        reg  [31:0] bytes_q;
        wire        gclk;

        clock_gate u_gate (
          .clk     (clk),
          .en      (land & (land_lane == j) & (land_pass == p)),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        always @(posedge gclk or negedge rst_n) begin
          if (!rst_n) begin
            bytes_q <= 0;
          end else begin
            bytes_q <= land_bytes;
          end
        end

        assign lane[j][32*p+31:32*p] = bytes_q;
      end
    end
  endgenerate

  // Groups and tokens are queued when their jobs start, at most two, and leave in order. A group
  // may drain once its last column has landed.
  reg  [1:0]  count;
  reg         head;
  reg         tail;
  reg  [1:0]  landed;
  wire [1:0]  item_kind [0:1];
  wire [18:0] item_info [0:1];
  wire        pop;

  generate
    for (n = 0; n < 2; n = n + 1) begin : g_item
      reg  [1:0]  kind_q;
      reg  [18:0] info_q;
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
          info_q <= 0;
        end else begin
          kind_q <= push_kind;
          info_q <= push_info;
        end
      end

      assign item_kind[n] = kind_q;
      assign item_info[n] = info_q;
    end
  endgenerate

  // drain state
  reg  [1:0]  state;
  reg  [3:0]  channel;
  wire [1:0]  kind;
  wire [18:0] info;
  wire        transfer;
  wire        is_column;
  wire        row_end;
  wire [2:0]  top_byte;

  assign kind = item_kind[head];
  assign info = item_info[head];
  assign room = count != 2'd2;
  assign transfer = (state == IDLE) & (landed != 2'd0);
  assign is_column = kind == KIND_COLUMN;
  assign row_end = info[7];
  assign top_byte = info[2:0];
  assign pop = ((state == DRAIN) & (channel == 4'd11) & fb_ready & ~row_end) | ((state == ROW) & fb_ready) | ((state == TOKEN) & fb_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
      landed <= 2'd0;
      state <= IDLE;
      channel <= 4'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      landed <= landed + {1'b0, close} - {1'b0, transfer};
      case (state)
        IDLE: begin
          if (transfer) begin
            state <= is_column ? DRAIN : TOKEN;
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

  // The draining group is copied from the lanes, so that the next group can land, and moves down
  // by one channel for every word sent.
  wire [63:0] word;
  wire        shift;
  wire        gclk_words;

  assign shift = (state == DRAIN) & fb_ready;

  clock_gate u_gate_words (
    .clk     (clk),
    .en      ((transfer & is_column) | shift),
    .scan_en (scan_en),
    .gclk    (gclk_words)
  );

  generate
    for (j = 0; j < 8; j = j + 1) begin : g_column
      reg [95:0] column_q;

      always @(posedge gclk_words or negedge rst_n) begin
        if (!rst_n) begin
          column_q <= 0;
        end else if (shift) begin
          column_q <= {8'd0, column_q[95:8]};
        end else begin
          column_q <= lane[j];
        end
      end

      if (j == 0) begin : g_first
        assign word[7:0] = column_q[7:0];
      end else begin : g_masked
        assign word[8*j+7:8*j] = (top_byte < j) ? 8'd0 : column_q[7:0];
      end
    end
  endgenerate

  // stream
  assign fb_valid = state != IDLE;
  assign fb_kind = (state == DRAIN) ? FB_WORD : (state == ROW) ? FB_DONE : (kind == KIND_START) ? FB_START : FB_END;
  assign fb_data = (state == DRAIN) ? word : (state == ROW) ? 64'd0 : (kind == KIND_START) ? {45'd0, info} : {49'd0, info[14:8], 7'd0, info[0]};
  assign fb_ch = channel;
  assign fb_wcol = info[6:3];
  assign fb_row = info[14:8];

endmodule
