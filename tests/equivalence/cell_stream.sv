module cell_stream (
  input        clk,
  input        rst_n,
  input        cu_valid,
  input        cu_ready,
  input [1:0]  cu_kind,
  input [79:0] cu_data,
  input [6:0]  cu_row,
  input [6:0]  cu_col,
  output       stream_open,
  output [6:0] stream_cols,
  output [6:0] stream_row,
  output [6:0] stream_col
);

  localparam KIND_CELL = 2'd0;
  localparam KIND_START = 2'd1;
  localparam KIND_END = 2'd2;

  reg        open;
  reg  [6:0] cols;
  reg  [6:0] rows;
  reg  [6:0] row;
  reg  [6:0] col;
  reg        held;
  reg  [1:0] held_kind;
  reg [79:0] held_data;
  reg  [6:0] held_row;
  reg  [6:0] held_col;
  wire       take;
  wire       complete;

  // the stream starts with no level open, as the channel unit does out of reset
  initial begin
    open = 1'b0;
    held = 1'b0;
  end

  assign take = cu_valid & cu_ready;
  assign complete = row == rows;

  // monitor state, for lemmas that tie the design to its place in the level
  assign stream_open = open;
  assign stream_cols = cols;
  assign stream_row = row;
  assign stream_col = col;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      held <= 1'b0;
    end else begin
      held <= cu_valid & ~cu_ready;
      held_kind <= cu_kind;
      held_data <= cu_data;
      held_row <= cu_row;
      held_col <= cu_col;
      if (take & (cu_kind == KIND_START)) begin
        open <= 1'b1;
        cols <= cu_data[13:7];
        rows <= cu_data[6:0];
        row <= 7'd0;
        col <= 7'd0;
      end
      if (take & (cu_kind == KIND_CELL)) begin
        col <= (col == cols - 7'd1) ? 7'd0 : col + 7'd1;
        row <= (col == cols - 7'd1) ? row + 7'd1 : row;
      end
      if (take & (cu_kind == KIND_END))
        open <= 1'b0;
    end
  end

  // tokens as the specification's unit interfaces give them: a level start with a legal size, cells in
  // raster order, and a level end that is complete only after the last cell; a word is held until taken
  always @* begin
    if (rst_n) begin
      if (held)
        assume (cu_valid && cu_kind == held_kind && cu_data == held_data && cu_row == held_row && cu_col == held_col);
      if (cu_valid) begin
        assume (cu_kind != 2'd3);
        if (!open)
          assume (cu_kind == KIND_START && cu_data[13:7] >= 7'd8 && cu_data[13:7] <= 7'd120
                  && cu_data[6:0] >= 7'd16 && cu_data[6:0] <= 7'd72);
        else if (cu_kind == KIND_CELL)
          assume (!complete && cu_row == row && cu_col == col);
        else
          assume (cu_kind == KIND_END && (cu_data[0] || complete));
      end
    end
  end

endmodule
