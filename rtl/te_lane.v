module te_lane #(
  parameter LANE = 0
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,

  input          s0_busy,
  input  [7:0]   root_threshold,
  input          root_zero,
  input  [5:0]   grant_valid,
  input  [53:0]  grant_addr,
  output [5:0]   s0_need,
  output [8:0]   s0_addr,
  output [11:0]  s0_leaf,

  input  [476:19] s1_record,
  input  [6:0]   s1_column,
  input  [4:0]   s1_slot,
  output [2:0]   s1_index,
  output [5:0]   s1_bank,

  input  [47:0]  capture_bytes,
  input          s2_live,
  input          s2_block,

  input  [47:0]  select_bytes,
  input  [44:0]  next_words,
  input  [2:0]   next_offset,
  input  [44:0]  root_words,
  input  [2:0]   root_offset,
  input          s3_next,
  input          s3_next_live,
  input          s3_live,
  input          s3_block,
  input          s3_start,
  input          s3_start_next,
  input          s3_active,
  output [5:0]   s3_need,
  output [8:0]   s3_addr,
  output         s2_done_ahead,
  output         s2_late_ahead
);

  // request word fields, bank zero for channels 12 to 15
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
  reg         decided0;
  reg         decided1;
  reg         decided2;
  reg         decided3;
  reg         decision0;
  reg         decision1;
  reg         decision2;
  reg         decision3;
  reg  [26:0] request0;
  reg  [26:0] request1;
  reg  [26:0] request2;
  reg  [26:0] request3;
  reg  [11:0] leaf0;
  reg  [11:0] leaf1;
  reg  [11:0] leaf2;
  reg  [11:0] leaf3;
  reg         want0;
  reg         want1;
  reg         late0;
  reg         take_right0;
  reg         rest_right0;
  reg         leaf_right0;
  reg         root_rest0;
  reg  [26:0] right0;
  reg         root0;
  reg  [17:0] root_request0;
  reg         first1;
  reg         first2;
  reg         first3;
  reg         second2;
  reg         second3;
  reg         held3;
  reg         done_ahead3;
  reg  [14:0] ask_left3;
  reg  [14:0] ask_right3;
  reg  [23:0] left2;
  reg  [23:0] right2;
  reg  [26:0] left3;
  reg  [26:0] right3;

  // Banks 0 to 2 stand on the north edge and 3 to 5 on the south edge. Each
  // half is compared on its own and the lane's bank picks the result, so the
  // or of the bytes does not cross the die twice.
  function less_than;
    input [47:0] bytes;
    input [5:0]  bank;
    input [7:0]  threshold;
    reg   [7:0]  north;
    reg   [7:0]  south;
    begin
      north = bytes[7:0] | bytes[15:8] | bytes[23:16];
      south = bytes[31:24] | bytes[39:32] | bytes[47:40];
      less_than = (|bank[2:0]) ? ($signed(north) < $signed(threshold)) : ($signed(south) < $signed(threshold));
    end
  endfunction

  // word granted to the bank this lane asked, in the access cycle
  function granted;
    input [26:0] request;
    input [5:0]  valid;
    input [53:0] addrs;
    reg   [8:0]  addr;
    integer b;
    begin
      addr = 9'd0;
      for (b = 0; b < 6; b = b + 1)
        addr = addr | (addrs[9*b +: 9] & {9{request[R_BANK + b]}});
      granted = (|(valid & request[R_BANK +: 6])) & (addr == request[R_ADDR +: 9]);
    end
  endfunction

  // stage 0, second read of the unserved, the late and the roots
  // A lane served by the second read compared its byte in the select stage
  // and kept both children, and a lane that starts a tree kept its root word,
  // so every choice here is between registers.
  wire        served_first;
  wire [26:0] request;

  // The bank and address feed the served test and the banks, so they get
  // selects of their own.
  assign request[R_ADDR +: 15] = root0 ? root_request0[17:3] : take_right0 ? right0[R_ADDR +: 15] : request0[R_ADDR +: 15];
  assign request[R_BYTE +: 3] = root0 ? root_request0[2:0] : rest_right0 ? right0[R_BYTE +: 3] : request0[R_BYTE +: 3];
  assign request[8:0] = root_rest0 ? {root_threshold, root_zero} : rest_right0 ? right0[8:0] : request0[8:0];

  // The three candidates are tested in parallel and the flops pick the result.
  wire        served_root;
  wire        served_right;
  wire        served_kept;

  assign served_root = granted({root_request0, 9'd0}, grant_valid, grant_addr);
  assign served_right = granted(right0, grant_valid, grant_addr);
  assign served_kept = granted(request0, grant_valid, grant_addr);
  assign served_first = (want0 | late0) & (root0 ? served_root : take_right0 ? served_right : served_kept);
  assign s0_need = (s0_busy & (((want0 | late0) & ~served_first) | (root0 & ~want0))) ? request[R_BANK +: 6] : 6'd0;
  assign s0_addr = request[R_ADDR +: 9];
  assign s0_leaf = leaf_right0 ? right0[11:0] : leaf0;

  // stage 1, child fields
  reg  [18:0] left_field;
  reg  [18:0] right_field;
  integer     k;
  wire        s1_leaf;
  wire [6:0]  left_column;
  wire [6:0]  right_column;
  wire [4:0]  left_row;
  wire [4:0]  right_row;
  wire [4:0]  left_slot;
  wire [4:0]  right_slot;

  assign s1_leaf = (node1 >= 4'd7);
  assign s1_index = request1[R_BYTE +: 3];
  assign s1_bank = request1[R_BANK +: 6];

  // One-hot node, registered a stage early, so the field select is a plain and-or.
  reg  [14:0] node_select;

  always @* begin
    left_field = 19'd0;
    right_field = 19'd0;
    for (k = 0; k < 7; k = k + 1) begin
      left_field = left_field | (s1_record[19*(2*k+1) +: 19] & {19{node_select[k]}});
      right_field = right_field | (s1_record[19*(2*k+2) +: 19] & {19{node_select[k]}});
    end
    for (k = 7; k < 15; k = k + 1) begin
      left_field = left_field | ({7'd0, s1_record[285 + 24*(k-7) +: 12]} & {19{node_select[k]}});
      right_field = right_field | ({7'd0, s1_record[297 + 24*(k-7) +: 12]} & {19{node_select[k]}});
    end
  end

  assign left_column = s1_column + LANE + {4'd0, left_field[10:8]};
  assign right_column = s1_column + LANE + {4'd0, right_field[10:8]};
  assign left_row = s1_slot + {1'b0, left_field[7:4]};
  assign right_row = s1_slot + {1'b0, right_field[7:4]};
  assign left_slot = (left_row >= 5'd17) ? left_row - 5'd17 : left_row;
  assign right_slot = (right_row >= 5'd17) ? right_row - 5'd17 : right_row;

  // stage 2, child requests and the first read's byte
  wire        s2_leaf;
  wire        left_zero;
  wire        right_zero;
  wire [5:0]  left_bank;
  wire [8:0]  left_addr;
  wire [5:0]  right_bank;
  wire [8:0]  right_addr;

  assign s2_leaf = (node2 >= 4'd7);
  assign left_zero = left2[23] & left2[22];
  assign right_zero = right2[23] & right2[22];

  // Whether the lane is done, or late, after its next select. The slot's
  // completion and dispatch use this a cycle early, so that they do not wait
  // for an and across the lanes. A live bit can only fall in between, which
  // at worst delays a completion by a pass.
  wire        served_ahead;
  wire        step_ahead;
  wire        finish_ahead;
  wire        done_ahead;

  assign served_ahead = first2 | second2 | request2[0] | decided2;
  assign step_ahead = ~done2 & served_ahead & ~s2_leaf;
  assign finish_ahead = ~done2 & served_ahead & s2_leaf & ~s2_block;
  assign done_ahead = done2 | ~s2_live | finish_ahead;
  assign s2_done_ahead = done_ahead;
  assign s2_late_ahead = done_ahead | (step_ahead ? (node2 >= 4'd3) : s2_leaf);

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

  // The first read of the next level is chosen here for lanes whose byte came
  // in the first read, and registered, so the select stage only passes it to
  // the banks.
  wire        capture_less;
  wire        ask_pick;
  wire        ask_again;
  wire [14:0] ask_left;
  wire [14:0] ask_right;

  assign capture_less = less_than(capture_bytes, request2[R_BANK +: 6], request2[R_THRESHOLD +: 8]);
  assign ask_pick = step_ahead & (first2 | request2[0] | decided2) & s2_live;
  assign ask_again = ~served_ahead & ~done_ahead;
  assign ask_left = ask_pick ? {left_bank & {6{~left_zero}}, left_addr} : ask_again ? request2[R_ADDR +: 15] : 15'd0;
  assign ask_right = ask_pick ? {right_bank & {6{~right_zero}}, right_addr} : ask_again ? request2[R_ADDR +: 15] : 15'd0;

  // stage 3, compare and pick
  // The first read's byte was compared in stage 2, so those lanes, zero
  // channels and held selects know their child before the cycle starts and
  // ask the first read of the next level here. A lane served by the second
  // read compares now and asks in the second read cycle, which keeps the
  // byte compare out of the bank arbitration.
  wire        early;
  wire        early_less;
  wire        less;
  wire        served;
  wire        s3_leaf;
  wire        step;
  wire        finish;
  wire        hold;
  wire        s3_done;
  wire [26:0] pick;


  assign early = first3 | request3[0] | decided3;
  assign early_less = decided3 ? decision3 : held3;
  assign less = early ? early_less : less_than(select_bytes, request3[R_BANK +: 6], request3[R_THRESHOLD +: 8]);
  assign pick = (early & ~early_less) ? right3 : left3;
  assign served = early | second3;
  assign s3_leaf = (node3 >= 4'd7);
  assign step = ~done3 & served & ~s3_leaf;
  assign finish = ~done3 & served & s3_leaf & ~s3_block;
  assign s3_done = done3 | ~s3_live | finish;

  // A leaf select held back by a waiting result keeps its outcome and reads nothing again.
  assign hold = ~done3 & served & s3_leaf & s3_block;

  // The root of the next tree is asked here by lanes that are done, in case
  // the slot starts it in this cycle, and by roots not yet served.
  wire        root_ahead;
  wire [4:0]  next_sum;
  wire [14:0] next_word;
  wire [4:0]  root_sum;
  wire [14:0] root_word;

  assign next_sum = {2'b00, next_offset} + LANE;
  assign next_word = next_words[15*next_sum[4:3] +: 15];
  assign root_sum = {2'b00, root_offset} + LANE;
  assign root_word = root_words[15*root_sum[4:3] +: 15];
  assign root_ahead = done_ahead3 & s3_next & s3_next_live;
  assign s3_need = (early_less ? ask_left3[14:9] : ask_right3[14:9]) | (root_ahead ? next_word[14:9] : 6'd0);
  assign s3_addr = root_ahead ? next_word[8:0] : early_less ? ask_left3[8:0] : ask_right3[8:0];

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
      decided0 <= 1'b0;
      decided1 <= 1'b0;
      decided2 <= 1'b0;
      decided3 <= 1'b0;
      decision0 <= 1'b0;
      decision1 <= 1'b0;
      decision2 <= 1'b0;
      decision3 <= 1'b0;
    end else begin
      node1 <= root_rest0 ? 4'd0 : node0 + {3'd0, take_right0};
      node2 <= node1;
      node3 <= node2;
      node0 <= step ? {node3[2:0], 1'b0} + ((early & ~early_less) ? 4'd2 : 4'd1) : node3;
      done1 <= root_rest0 ? ~root0 : done0;
      done2 <= done1;
      done3 <= done2;
      done0 <= s3_done;
      decided1 <= decided0 & ~root_rest0;
      decided2 <= decided1;
      decided3 <= decided2;
      decided0 <= hold;
      decision1 <= decision0;
      decision2 <= decision1;
      decision3 <= decision2;
      decision0 <= less;
    end
  end

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      request0 <= 27'd0;
      request1 <= 27'd0;
      request2 <= 27'd0;
      request3 <= 27'd0;
      leaf0 <= 12'd0;
      leaf1 <= 12'd0;
      leaf2 <= 12'd0;
      leaf3 <= 12'd0;
      want0 <= 1'b0;
      want1 <= 1'b0;
      late0 <= 1'b0;
      take_right0 <= 1'b0;
      rest_right0 <= 1'b0;
      leaf_right0 <= 1'b0;
      root_rest0 <= 1'b0;
      root0 <= 1'b0;
      root_request0 <= 18'd0;
      right0 <= 27'd0;
      first1 <= 1'b0;
      first2 <= 1'b0;
      first3 <= 1'b0;
      second2 <= 1'b0;
      second3 <= 1'b0;
      held3 <= 1'b0;
      done_ahead3 <= 1'b1;
      ask_left3 <= 15'd0;
      ask_right3 <= 15'd0;
      node_select <= 15'd0;
      left2 <= 24'd0;
      right2 <= 24'd0;
      left3 <= 27'd0;
      right3 <= 27'd0;
    end else begin
      request1 <= request;
      node_select <= root_rest0 ? 15'd1 : 15'd1 << (node0 + {3'd0, take_right0});
      request2 <= request1;
      request3 <= request2;
      request0 <= step ? pick : request3;
      leaf1 <= s0_leaf;
      leaf2 <= leaf1;
      leaf3 <= leaf2;
      leaf0 <= finish ? pick[11:0] : leaf3;
      want1 <= |s0_need;
      want0 <= (|s3_need) & (s3_start ? s3_start_next : ~s3_done);
      late0 <= step & ~early;
      take_right0 <= step & ~early & ~less;
      rest_right0 <= (step | finish) & ~early & ~less;
      root_rest0 <= s3_start;
      leaf_right0 <= finish & ~early & ~less;
      root0 <= s3_start & s3_active;
      root_request0 <= {root_word, root_sum[2:0]};
      right0 <= right3;
      first1 <= served_first;
      first2 <= first1;
      first3 <= first2;
      second2 <= want1 & granted(request1, grant_valid, grant_addr);
      second3 <= second2;
      done_ahead3 <= done_ahead;
      ask_left3 <= ask_left;
      ask_right3 <= ask_right;
      held3 <= capture_less;
      left2 <= s1_leaf ? {12'd0, left_field[11:0]} : {left_field[3:0], left_field[18:11], left_column, left_slot};
      right2 <= s1_leaf ? {12'd0, right_field[11:0]} : {right_field[3:0], right_field[18:11], right_column, right_slot};
      left3 <= s2_leaf ? {15'd0, left2[11:0]} : {left_bank & {6{~left_zero}}, left_addr, left2[7:5], left2[19:12], left_zero};
      right3 <= s2_leaf ? {15'd0, right2[11:0]} : {right_bank & {6{~right_zero}}, right_addr, right2[7:5], right2[19:12], right_zero};
    end
  end

endmodule
