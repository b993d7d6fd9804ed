module te_lane #(
  parameter LANE = 0
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,

  input          s0_busy,
  input          s0_start,
  input          s0_active,
  input  [44:0]  root_words,
  input  [2:0]   root_offset,
  input  [7:0]   root_threshold,
  input          root_zero,
  output [5:0]   s0_need,
  output [8:0]   s0_addr,
  output         s0_late,
  output [11:0]  s0_leaf,

  input          s1_busy,
  input  [476:19] s1_record,
  input  [6:0]   s1_column,
  input  [4:0]   s1_slot,
  output [5:0]   s1_need,
  output [8:0]   s1_addr,

  input  [53:0]  bank_addr,
  input  [383:0] bank_data,

  input          s3_live,
  input          s3_block,
  input          s3_start,
  input          s3_active,
  output         s3_done
);

  // request word fields
  localparam R_BANK = 21;
  localparam R_ADDR = 12;
  localparam R_BYTE = 9;
  localparam R_THRESHOLD = 1;

  wire lane_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  reg  [3:0]  node0;
  reg  [3:0]  node1;
  reg  [3:0]  node2;
  reg  [3:0]  node3;
  reg         done0;
  reg         done1;
  reg         done2;
  reg         done3;
  reg  [26:0] request0;
  reg  [26:0] request1;
  reg  [26:0] request2;
  reg  [26:0] request3;
  reg  [11:0] leaf0;
  reg  [11:0] leaf1;
  reg  [11:0] leaf2;
  reg  [11:0] leaf3;
  reg         first1;
  reg         first2;
  reg         first3;
  reg         second2;
  reg         second3;
  reg  [23:0] left2;
  reg  [23:0] right2;
  reg  [26:0] left3;
  reg  [26:0] right3;
  reg         held3;
  reg         decided0;
  reg         decided1;
  reg         decided2;
  reg         decided3;
  reg         decision0;
  reg         decision1;
  reg         decision2;
  reg         decision3;

  function [8:0] bank_pick;
    input [53:0] addrs;
    input [5:0]  bank;
    integer b;
    begin
      bank_pick = 9'd0;
      for (b = 0; b < 6; b = b + 1)
        bank_pick = bank_pick | (addrs[9*b +: 9] & {9{bank[b]}});
    end
  endfunction

  // byte select beside each bank, then bank select
  function [7:0] bank_byte;
    input [383:0] data;
    input [5:0]   bank;
    input [2:0]   index;
    integer b;
    begin
      bank_byte = 8'd0;
      for (b = 0; b < 6; b = b + 1)
        bank_byte = bank_byte | (data[64*b + 8*index +: 8] & {8{bank[b]}});
    end
  endfunction

  // stage 0, first read
  wire        s0_root;
  wire        s0_served;
  wire [4:0]  root_sum;
  wire [14:0] root_word;
  wire [26:0] root_request;

  assign s0_root = (node0 == 4'd0);
  assign s0_need = (s0_busy & ~done0 & ~decided0 & ~s0_root & ~request0[0]) ? request0[R_BANK +: 6] : 6'd0;
  assign s0_addr = request0[R_ADDR +: 9];
  assign s0_served = (|s0_need) & (s0_addr == bank_pick(bank_addr, s0_need));
  assign s0_late = done0 | (node0 >= 4'd7);
  assign s0_leaf = leaf0;

  assign root_sum = {2'b00, root_offset} + LANE;
  assign root_word = root_words[15*root_sum[4:3] +: 15];
  assign root_request = {root_word, root_sum[2:0], root_threshold, root_zero};

  // stage 1, second read and child fields
  reg  [18:0] left_field;
  reg  [18:0] right_field;
  wire        s1_served;
  wire        s1_leaf;
  wire [6:0]  left_column;
  wire [6:0]  right_column;
  wire [4:0]  left_row;
  wire [4:0]  right_row;
  wire [4:0]  left_slot;
  wire [4:0]  right_slot;

  assign s1_need = (s1_busy & ~done1 & ~decided1 & ~first1 & ~request1[0]) ? request1[R_BANK +: 6] : 6'd0;
  assign s1_addr = request1[R_ADDR +: 9];
  assign s1_served = (|s1_need) & (s1_addr == bank_pick(bank_addr, s1_need));
  assign s1_leaf = (node1 >= 4'd7);

  always @* begin
    case (node1)
      4'd0: begin
        left_field = s1_record[19*1 +: 19];
        right_field = s1_record[19*2 +: 19];
      end
      4'd1: begin
        left_field = s1_record[19*3 +: 19];
        right_field = s1_record[19*4 +: 19];
      end
      4'd2: begin
        left_field = s1_record[19*5 +: 19];
        right_field = s1_record[19*6 +: 19];
      end
      4'd3: begin
        left_field = s1_record[19*7 +: 19];
        right_field = s1_record[19*8 +: 19];
      end
      4'd4: begin
        left_field = s1_record[19*9 +: 19];
        right_field = s1_record[19*10 +: 19];
      end
      4'd5: begin
        left_field = s1_record[19*11 +: 19];
        right_field = s1_record[19*12 +: 19];
      end
      4'd6: begin
        left_field = s1_record[19*13 +: 19];
        right_field = s1_record[19*14 +: 19];
      end
      4'd7: begin
        left_field = {7'd0, s1_record[285 +: 12]};
        right_field = {7'd0, s1_record[297 +: 12]};
      end
      4'd8: begin
        left_field = {7'd0, s1_record[309 +: 12]};
        right_field = {7'd0, s1_record[321 +: 12]};
      end
      4'd9: begin
        left_field = {7'd0, s1_record[333 +: 12]};
        right_field = {7'd0, s1_record[345 +: 12]};
      end
      4'd10: begin
        left_field = {7'd0, s1_record[357 +: 12]};
        right_field = {7'd0, s1_record[369 +: 12]};
      end
      4'd11: begin
        left_field = {7'd0, s1_record[381 +: 12]};
        right_field = {7'd0, s1_record[393 +: 12]};
      end
      4'd12: begin
        left_field = {7'd0, s1_record[405 +: 12]};
        right_field = {7'd0, s1_record[417 +: 12]};
      end
      4'd13: begin
        left_field = {7'd0, s1_record[429 +: 12]};
        right_field = {7'd0, s1_record[441 +: 12]};
      end
      default: begin
        left_field = {7'd0, s1_record[453 +: 12]};
        right_field = {7'd0, s1_record[465 +: 12]};
      end
    endcase
  end

  assign left_column = s1_column + LANE + {4'd0, left_field[10:8]};
  assign right_column = s1_column + LANE + {4'd0, right_field[10:8]};
  assign left_row = s1_slot + {1'b0, left_field[7:4]};
  assign right_row = s1_slot + {1'b0, right_field[7:4]};
  assign left_slot = (left_row >= 5'd17) ? left_row - 5'd17 : left_row;
  assign right_slot = (right_row >= 5'd17) ? right_row - 5'd17 : right_row;

  // stage 2, child addresses
  wire        s2_leaf;
  wire [5:0]  left_bank;
  wire [8:0]  left_addr;
  wire [5:0]  right_bank;
  wire [8:0]  right_addr;

  assign s2_leaf = (node2 >= 4'd7);

  fs_map u_left_map (
    .slot (left2[4:0]),
    .wcol (left2[11:8]),
    .ch   (left2[23:20]),
    .bank (left_bank),
    .addr (left_addr)
  );

  fs_map u_right_map (
    .slot (right2[4:0]),
    .wcol (right2[11:8]),
    .ch   (right2[23:20]),
    .bank (right_bank),
    .addr (right_addr)
  );

  // stage 3, compare and pick
  wire [7:0]  value;
  wire        compare;
  wire        less;
  wire        served;
  wire        s3_leaf;
  wire        step;
  wire        finish;
  wire        hold;
  wire [26:0] pick;

  assign value = request3[0] ? 8'd0 : bank_byte(bank_data, request3[R_BANK +: 6], request3[R_BYTE +: 3]);
  assign compare = first3 ? held3 : ($signed(value) < $signed(request3[R_THRESHOLD +: 8]));
  assign less = decided3 ? decision3 : compare;
  assign pick = less ? left3 : right3;
  assign served = first3 | second3 | request3[0] | decided3;
  assign s3_leaf = (node3 >= 4'd7);
  assign step = ~done3 & served & ~s3_leaf;
  assign finish = ~done3 & served & s3_leaf & ~s3_block;
  assign s3_done = done3 | ~s3_live | finish;

  // A leaf select held back by a waiting result keeps its outcome and reads nothing again.
  assign hold = ~done3 & served & s3_leaf & s3_block;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      node0 <= 4'd0;
      node1 <= 4'd0;
      node2 <= 4'd0;
      node3 <= 4'd0;
      done0 <= 1'b1;
      done1 <= 1'b1;
      done2 <= 1'b1;
      done3 <= 1'b1;
    end else begin
      node1 <= s0_start ? 4'd0 : node0;
      node2 <= node1;
      node3 <= node2;
      node0 <= s3_start ? 4'd0 : step ? {node3[2:0], 1'b0} + (less ? 4'd1 : 4'd2) : node3;
      done1 <= s0_start ? ~s0_active : done0;
      done2 <= done1;
      done3 <= done2;
      done0 <= s3_start ? ~s3_active : s3_done;
    end
  end

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      decided0 <= 1'b0;
      decided1 <= 1'b0;
      decided2 <= 1'b0;
      decided3 <= 1'b0;
    end else begin
      decided1 <= decided0 & ~s0_start;
      decided2 <= decided1;
      decided3 <= decided2;
      decided0 <= hold & ~s3_start;
    end
  end

  always @(posedge lane_clk) begin
    request1 <= (s0_start | (s0_root & ~done0)) ? root_request : request0;
    request2 <= request1;
    request3 <= request2;
    request0 <= step ? pick : request3;
    leaf1 <= leaf0;
    leaf2 <= leaf1;
    leaf3 <= leaf2;
    leaf0 <= finish ? pick[11:0] : leaf3;
    first1 <= s0_served & ~s0_start;
    first2 <= first1;
    first3 <= first2;
    second2 <= s1_served;
    second3 <= second2;
    left2 <= s1_leaf ? {12'd0, left_field[11:0]} : {left_field[3:0], left_field[18:11], left_column, left_slot};
    right2 <= s1_leaf ? {12'd0, right_field[11:0]} : {right_field[3:0], right_field[18:11], right_column, right_slot};
    left3 <= s2_leaf ? {15'd0, left2[11:0]} : {left_bank, left_addr, left2[7:5], left2[19:12], left2[23] & left2[22]};
    right3 <= s2_leaf ? {15'd0, right2[11:0]} : {right_bank, right_addr, right2[7:5], right2[19:12], right2[23] & right2[22]};
    held3 <= $signed(bank_byte(bank_data, request2[R_BANK +: 6], request2[R_BYTE +: 3])) < $signed(request2[R_THRESHOLD +: 8]);
    decision1 <= decision0;
    decision2 <= decision1;
    decision3 <= decision2;
    decision0 <= less;
  end

endmodule
