module fs_map (
  input  [4:0] slot,
  input  [3:0] wcol,
  input  [3:0] ch,
  output [5:0] bank,
  output [8:0] addr
);

  // channel and word column split
  wire [3:0] ch_mod6;
  wire [2:0] ch_mod3;
  wire [2:0] pair;
  wire       second;
  wire [1:0] word_div6;
  wire [2:0] word_mod6;

  assign ch_mod6 = (ch >= 4'd12) ? ch - 4'd12 : (ch >= 4'd6) ? ch - 4'd6 : ch;
  assign second = (ch_mod6 >= 4'd3);
  assign ch_mod3 = second ? ch_mod6[2:0] - 3'd3 : ch_mod6[2:0];
  assign pair = (ch >= 4'd6) ? ch_mod3 + 3'd3 : ch_mod3;
  assign word_div6 = (wcol >= 4'd12) ? 2'd2 : (wcol >= 4'd6) ? 2'd1 : 2'd0;
  assign word_mod6 = (wcol >= 4'd12) ? wcol[2:0] - 3'd4 : (wcol >= 4'd6) ? wcol[2:0] - 3'd6 : wcol[2:0];

  // word within the slot
  wire [2:0] local_word;
  wire [4:0] column_part;

  assign local_word = second ? {1'b0, word_div6} + ((word_mod6 >= 3'd3) ? 3'd3 : 3'd2) : {1'b0, word_div6};
  assign column_part = {pair, 2'b00} + {2'b00, pair} + {2'b00, local_word};
  assign addr = slot * 9'd30 + {4'b0000, column_part};

  // bank, one-hot
  wire [3:0] bank_sum;
  wire [2:0] bank_index;

  assign bank_sum = {1'b0, word_mod6} + ch_mod6;
  assign bank_index = (bank_sum >= 4'd6) ? bank_sum[2:0] - 3'd6 : bank_sum[2:0];
  assign bank = 6'd1 << bank_index;

endmodule
