module tree_engine #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          cfg_tree_we,
  input  [8:0]   cfg_tree_row,
  input  [127:0] cfg_tree_data,
  input          cfg_count_we,
  input  [7:0]   cfg_count,

  output         er_valid,
  input          er_ready,
  output [47:0]  er_data,
  output         level_closed,

  output [5:0]   rd_en,
  output [53:0]  rd_addr,
  output         rd_hold,
  input  [383:0] rd_data,
  input          level_valid,
  input  [4:0]   level_number,
  input  [6:0]   level_cols,
  input  [4:0]   level_base,
  input  [6:0]   level_written,
  input          level_ended,
  input          level_cut,
  input  [6:0]   level_fc,
  output         row_release,
  output         level_close
);

  // slot control word
  localparam C_BUSY = 0;
  localparam C_GROUP = 1;
  localparam C_TAG = 3;
  localparam C_TREE = 4;
  localparam C_ROWS = 11;
  localparam C_ROW = 12;
  localparam C_NEXT = 14;
  localparam C_NEXT_GROUP = 15;
  localparam C_NEXT_TAG = 17;
  localparam C_NEXT_TREE = 18;
  localparam C_RESULT = 25;
  localparam C_RESULT_GROUP = 26;
  localparam C_RESULT_TAG = 28;
  localparam C_RESULT_TREE = 29;
  localparam C_RESULT_LAST = 36;
  localparam C_RESULT_CASCADE = 37;
  localparam STATE_WIDTH = 56;

  localparam SCORE_WIDTH = LANES * 19;
  localparam [6:0] GROUP_STEP = LANES[6:0];

  integer i;
  integer j;
  genvar g;
  genvar l;

  // configuration
  reg  [7:0]   tree_count;
  reg  [6:0]   last_tree;
  reg  [127:0] first_row;
  wire         first_clk;
  wire         count_clk;

  clock_gate u_first_gate (
    .clk     (clk),
    .en      (cfg_tree_we & (cfg_tree_row == 9'd0)),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (cfg_count_we),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge first_clk or negedge rst_n)
    if (!rst_n)
      first_row <= 128'd0;
    else
      first_row <= cfg_tree_data;

  always @(posedge count_clk or negedge rst_n)
    if (!rst_n) begin
      tree_count <= 8'd0;
      last_tree <= 7'd0;
    end else begin
      tree_count <= cfg_count;
      last_tree <= cfg_count[6:0] - 7'd1;
    end

  // The stall and its complement are flops because they gate every stage clock.
  reg  stall;
  reg  advance;

  assign rd_hold = stall;

  // slot stages
  reg  [STATE_WIDTH-1:0]  s0_state;
  reg  [STATE_WIDTH-1:0]  s1_state;
  reg  [STATE_WIDTH-1:0]  s2_state;
  reg  [STATE_WIDTH-1:0]  s3_state;
  reg  [495:0]   s0_record;
  reg  [495:0]   s1_record;
  reg  [495:0]   s2_record;
  reg  [495:0]   s3_record;
  reg            s0_load;
  reg            s0_first;
  reg  [1:0]     s0_load_row;
  reg            s0_load_copy;
  reg            s1_load;
  reg  [1:0]     s1_load_row;
  reg            s1_load_copy;
  reg            s2_load;
  reg  [1:0]     s2_load_row;
  reg            s2_load_copy;
  reg            root_load;
  reg  [6:0]     next_column2;
  reg  [4:0]     next_slot2;
  reg  [44:0]    root3_words;
  reg  [2:0]     root3_offset;
  reg  [7:0]     root3_threshold;
  reg            root3_zero;
  wire [STATE_WIDTH-1:0]  s1_state_next;
  wire [STATE_WIDTH-1:0]  s0_state_next;
  wire [495:0]   s3_record_next;
  wire           stage_clk;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // group table
  wire [3:0]         group_valid;
  wire [3:0]         group_tag;
  wire [27:0]        group_column;
  wire [27:0]        group_row;
  wire [19:0]        group_slot;
  wire [4*LANES-1:0] group_live;
  wire [4*SCORE_WIDTH-1:0] group_score;
  wire [31:0]        group_issue;
  wire [3:0]         group_waiting;
  wire [3:0]         group_left;
  wire [31:0]        group_retire;
  wire [4*48-1:0]    group_root;
  reg  [15:0]        group_older;
  wire [1:0]         free_group;

  // lanes and banks
  wire [6*LANES-1:0]  lane_s0_need;
  wire [9*LANES-1:0]  lane_s0_addr;
  wire [12*LANES-1:0] lane_leaf;
  wire [6*LANES-1:0]  lane_s3_need;
  wire [9*LANES-1:0]  lane_s3_addr;
  wire [3*LANES-1:0]  lane_index;
  wire [6*LANES-1:0]  lane_bank;
  wire [LANES-1:0]    lane_done;
  wire [LANES-1:0]    lane_late;
  wire [5:0]          bank_read;
  wire [53:0]         bank_addr;
  wire [5:0]          grant_valid;
  wire [53:0]         grant_addr;
  wire [48*LANES-1:0] capture_bytes;
  wire [48*LANES-1:0] select_bytes;

  // stage 0 fields
  wire        s0_busy;
  wire [1:0]  s0_group;
  wire        s0_tag;
  wire        s0_next;
  wire [1:0]  s0_next_group;
  wire        s0_next_tag;
  wire        s0_result;
  wire [1:0]  s0_result_group;
  wire        s0_result_tag;
  wire        s0_result_last;
  wire [18:0] s0_result_cascade;

  assign s0_busy = s0_state[C_BUSY];
  assign s0_group = s0_state[C_GROUP +: 2];
  assign s0_tag = s0_state[C_TAG];
  assign s0_next = s0_state[C_NEXT];
  assign s0_next_group = s0_state[C_NEXT_GROUP +: 2];
  assign s0_next_tag = s0_state[C_NEXT_TAG];
  assign s0_result = s0_state[C_RESULT];
  assign s0_result_group = s0_state[C_RESULT_GROUP +: 2];
  assign s0_result_tag = s0_state[C_RESULT_TAG];
  assign s0_result_last = s0_state[C_RESULT_LAST];
  assign s0_result_cascade = s0_state[C_RESULT_CASCADE +: 19];

  // stage 3 fields
  wire        s3_busy;
  wire [1:0]  s3_group;
  wire        s3_tag;
  wire [6:0]  s3_tree;
  wire        s3_rows;
  wire [1:0]  s3_row;
  wire        s3_next;
  wire [1:0]  s3_next_group;
  wire        s3_next_tag;
  wire [6:0]  s3_next_tree;
  wire        s3_result;
  wire [1:0]  s3_result_group;
  wire [6:0]  s3_result_tree;

  assign s3_busy = s3_state[C_BUSY];
  assign s3_group = s3_state[C_GROUP +: 2];
  assign s3_tag = s3_state[C_TAG];
  assign s3_tree = s3_state[C_TREE +: 7];
  assign s3_rows = s3_state[C_ROWS];
  assign s3_row = s3_state[C_ROW +: 2];
  assign s3_next = s3_state[C_NEXT];
  assign s3_next_group = s3_state[C_NEXT_GROUP +: 2];
  assign s3_next_tag = s3_state[C_NEXT_TAG];
  assign s3_next_tree = s3_state[C_NEXT_TREE +: 7];
  assign s3_result = s3_state[C_RESULT];
  assign s3_result_group = s3_state[C_RESULT_GROUP +: 2];
  assign s3_result_tree = s3_state[C_RESULT_TREE +: 7];

  // abandoned trees and results
  wire current_ok;
  wire next_ok;
  wire result_ok;
  wire busy_kept;
  wire next_kept;

  assign current_ok = group_valid[s0_group] & (group_tag[s0_group] == s0_tag);
  assign next_ok = group_valid[s0_next_group] & (group_tag[s0_next_group] == s0_next_tag);
  assign result_ok = group_valid[s0_result_group] & (group_tag[s0_result_group] == s0_result_tag);
  assign busy_kept = s0_busy & current_ok;
  assign next_kept = s0_next & next_ok;

  // retire and score update
  reg              s0_retire;
  reg  [SCORE_WIDTH-1:0] retire_score;
  wire             retire;
  wire             retire_fire;
  wire             last_fire;
  reg  [SCORE_WIDTH-1:0] new_score;

  assign retire = s0_retire & result_ok;
  assign retire_fire = retire & advance;
  assign last_fire = retire_fire & s0_result_last;

  // The leaf arrives late, so the sum is split in carry-select form: the
  // upper parts of the score are prepared for each carry and sign.
  function [18:0] score_add;
    input [18:0] score;
    input [11:0] leaf;
    reg   [6:0]  low;
    reg   [6:0]  middle0;
    reg   [6:0]  middle1;
    reg   [5:0]  middle;
    reg   [6:0]  high;
    begin
      low = {1'b0, score[5:0]} + {1'b0, leaf[5:0]};
      middle0 = {1'b0, score[11:6]} + {1'b0, leaf[11:6]};
      middle1 = {1'b0, score[11:6]} + {1'b0, leaf[11:6]} + 7'd1;
      middle = low[6] ? middle1[5:0] : middle0[5:0];
      high = score[18:12];
      case ({leaf[11], low[6] ? middle1[6] : middle0[6]})
        2'b01: high = score[18:12] + 7'd1;
        2'b10: high = score[18:12] - 7'd1;
        default: high = score[18:12];
      endcase
      score_add = {high, middle, low[5:0]};
    end
  endfunction

  always @* begin
    for (i = 0; i < LANES; i = i + 1)
      new_score[19*i +: 19] = score_add(retire_score[19*i +: 19], lane_leaf[12*i +: 12]);
  end

  // cascade test, one cycle later
  reg              check_valid;
  reg  [1:0]       check_group;
  reg              check_last;
  reg  [18:0]      check_cascade;
  reg  [SCORE_WIDTH-1:0] check_score;
  wire             check_clk;
  wire             check_ok;
  wire             check_last_fire;
  wire [LANES-1:0] check_live;
  reg  [LANES-1:0] pass;
  wire [LANES-1:0] new_live;
  wire             retire_exit;

  // A group still valid at the check is the one that retired, since an entry
  // cannot be reallocated while valid.
  reg  [3:0]       check_select;

  assign check_ok = check_valid & (|(check_select & group_valid));
  assign check_last_fire = check_ok & check_last;
  assign check_live = (group_live[0 +: LANES] & {LANES{check_select[0]}}) | (group_live[LANES +: LANES] & {LANES{check_select[1]}}) |
                      (group_live[2*LANES +: LANES] & {LANES{check_select[2]}}) | (group_live[3*LANES +: LANES] & {LANES{check_select[3]}});

  always @* begin
    for (i = 0; i < LANES; i = i + 1)
      pass[i] = $signed(check_score[19*i +: 19]) >= $signed(check_cascade);
  end

  assign new_live = check_live & pass;
  assign retire_exit = ~(|new_live) | check_last;

  clock_gate u_check_gate (
    .clk     (clk),
    .en      (retire_fire),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= retire_fire;

  always @(posedge check_clk or negedge rst_n)
    if (!rst_n) begin
      check_group <= 2'd0;
      check_select <= 4'd0;
      check_last <= 1'b0;
      check_cascade <= 19'd0;
      check_score <= {SCORE_WIDTH{1'b0}};
    end else begin
      check_group <= s0_result_group;
      check_select <= 4'd1 << s0_result_group;
      check_last <= s0_result_last;
      check_cascade <= s0_result_cascade;
      check_score <= new_score;
    end

  // stage 0 to stage 1
  assign s1_state_next[C_BUSY] = busy_kept;
  assign s1_state_next[C_NEXT - 1:C_GROUP] = s0_state[C_NEXT - 1:C_GROUP];
  assign s1_state_next[C_NEXT] = next_kept;
  assign s1_state_next[C_RESULT - 1:C_NEXT_GROUP] = s0_state[C_RESULT - 1:C_NEXT_GROUP];
  assign s1_state_next[C_RESULT] = s0_result & result_ok & ~retire;
  assign s1_state_next[STATE_WIDTH - 1:C_RESULT_GROUP] = s0_state[STATE_WIDTH - 1:C_RESULT_GROUP];

  // tree memory
  // The row read is requested at stage 3 and held in a register, so the macro
  // inputs come from flops in the read cycle.
  reg          tree_request;
  reg  [8:0]   tree_request_addr;
  wire [63:0]  tree_rdata0;
  wire [63:0]  tree_rdata1;
  reg          tree_pending;
  reg  [127:0] tree_data;
  wire         tree_clk;
  wire         tree_read;

  assign tree_read = tree_request & advance;

  sram_512x64 tree_ram0 (
    .clk   (clk),
    .en    (cfg_tree_we | tree_read),
    .we    (cfg_tree_we),
    .addr  (cfg_tree_we ? cfg_tree_row : tree_request_addr),
    .wdata (cfg_tree_data[63:0]),
    .rdata (tree_rdata0)
  );

  sram_512x64 tree_ram1 (
    .clk   (clk),
    .en    (cfg_tree_we | tree_read),
    .we    (cfg_tree_we),
    .addr  (cfg_tree_we ? cfg_tree_row : tree_request_addr),
    .wdata (cfg_tree_data[127:64]),
    .rdata (tree_rdata1)
  );

  clock_gate u_tree_gate (
    .clk     (clk),
    .en      (tree_pending & advance),
    .scan_en (scan_en),
    .gclk    (tree_clk)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      tree_pending <= 1'b0;
    else
      tree_pending <= tree_read | (tree_pending & stall);

  always @(posedge tree_clk or negedge rst_n)
    if (!rst_n)
      tree_data <= 128'd0;
    else
      tree_data <= {tree_rdata1, tree_rdata0};

  // stage 2, row load and the root words of the slot's next tree
  wire [127:0] load_word;
  wire [18:0]  root_row;
  wire [1:0]   s2_next_group;
  wire [6:0]   root_column;
  wire [4:0]   root_sum;
  wire [4:0]   root_slot;
  wire [3:0]   root_word;
  wire         root_zero;
  wire [5:0]   root_bank0;
  wire [5:0]   root_bank1;
  wire [5:0]   root_bank2;
  wire [8:0]   root_addr0;
  wire [8:0]   root_addr1;
  wire [8:0]   root_addr2;

  assign s2_next_group = s2_state[C_NEXT_GROUP +: 2];
  // The flop copy of tree 0's first row goes in at stage 1, so stage 2 only
  // loads from the tree memory.
  assign load_word = tree_data;
  assign s3_record_next[127:0] = (s2_load & ~s2_load_copy & (s2_load_row == 2'd0)) ? load_word : s2_record[127:0];
  assign s3_record_next[255:128] = (s2_load & (s2_load_row == 2'd1)) ? load_word : s2_record[255:128];
  assign s3_record_next[383:256] = (s2_load & (s2_load_row == 2'd2)) ? load_word : s2_record[383:256];
  assign s3_record_next[495:384] = (s2_load & (s2_load_row == 2'd3)) ? load_word[111:0] : s2_record[495:384];

  assign root_row = root_load ? tree_data[18:0] : s2_record[18:0];
  assign root_column = next_column2 + {4'd0, root_row[10:8]};
  assign root_sum = next_slot2 + {1'b0, root_row[7:4]};
  assign root_slot = (root_sum >= 5'd17) ? root_sum - 5'd17 : root_sum;
  assign root_word = root_column[6:3];
  assign root_zero = root_row[3] & root_row[2];

  fs_map u_root_map0 (
    .slot (root_slot),
    .wcol (root_word),
    .ch   (root_row[3:0]),
    .bank (root_bank0),
    .addr (root_addr0)
  );

  fs_map u_root_map1 (
    .slot (root_slot),
    .wcol (root_word + 4'd1),
    .ch   (root_row[3:0]),
    .bank (root_bank1),
    .addr (root_addr1)
  );

  fs_map u_root_map2 (
    .slot (root_slot),
    .wcol (root_word + 4'd2),
    .ch   (root_row[3:0]),
    .bank (root_bank2),
    .addr (root_addr2)
  );

  // stage 3, completion, start and dispatch
  wire        busy3;
  wire        next3;
  wire        complete;
  wire        idle_next;
  wire        start;
  wire        start_now;
  wire        eligible;
  wire        row_read;

  // The group checks and the and across the lanes are taken at stage 2 and
  // registered. A group that exits in between leaves at worst a tree that
  // stage 0 abandons.
  reg         current_ok3;
  reg         next_ok3;
  reg         all_done3;
  reg         all_late3;

  always @(posedge stage_clk or negedge rst_n)
    if (!rst_n) begin
      current_ok3 <= 1'b0;
      next_ok3 <= 1'b0;
      all_done3 <= 1'b1;
      all_late3 <= 1'b1;
    end else begin
      current_ok3 <= group_valid[s2_state[C_GROUP +: 2]] & (group_tag[s2_state[C_GROUP +: 2]] == s2_state[C_TAG]);
      next_ok3 <= group_valid[s2_next_group] & (group_tag[s2_next_group] == s2_state[C_NEXT_TAG]);
      all_done3 <= &lane_done;
      all_late3 <= &lane_late;
    end

  assign busy3 = s3_busy & current_ok3;
  assign next3 = s3_next & next_ok3;
  assign complete = busy3 & all_done3 & ~s3_result;
  assign idle_next = ~busy3 | complete;
  assign start = next3 & idle_next;
  assign eligible = ~next3 & (~busy3 | (all_late3 & ~s3_rows));
  assign row_read = busy3 & ~complete & s3_rows;

  // dispatch choice
  wire [2:0]       older_slot;
  wire             own_oldest;
  wire             own_left;
  reg  [3:0]       waiting;
  reg  [3:0]       has_left;
  reg  [3:0]       oldest_waiting;
  reg  [3:0]       oldest_left;
  wire [1:0]       waiting_group;
  wire [1:0]       left_group;
  wire             dispatch;
  wire             dispatch_fire;
  wire [1:0]       dispatch_group;
  wire [6:0]       dispatch_tree;
  wire             dispatch_zero;

  assign older_slot[0] = s0_busy & (s0_group == s3_group) & (s0_tag == s3_tag) & (s0_state[C_TREE +: 7] < s3_tree);
  assign older_slot[1] = s1_state[C_BUSY] & (s1_state[C_GROUP +: 2] == s3_group) & (s1_state[C_TAG] == s3_tag) & (s1_state[C_TREE +: 7] < s3_tree);
  assign older_slot[2] = s2_state[C_BUSY] & (s2_state[C_GROUP +: 2] == s3_group) & (s2_state[C_TAG] == s3_tag) & (s2_state[C_TREE +: 7] < s3_tree);
  assign own_oldest = ~(|older_slot);
  assign own_left = current_ok3 & has_left[s3_group];

  always @* begin
    waiting = group_valid & group_waiting;
    has_left = group_valid & group_left;
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : oldest
      wire [3:0] older_waiting;
      wire [3:0] older_left;

      for (l = 0; l < 4; l = l + 1) begin : other
        if (l == g) begin : self
          assign older_waiting[l] = 1'b0;
          assign older_left[l] = 1'b0;
        end else begin : peer
          assign older_waiting[l] = waiting[l] & group_older[4*l+g];
          assign older_left[l] = has_left[l] & group_older[4*l+g];
        end
      end

      always @* begin
        oldest_waiting[g] = waiting[g] & ~(|older_waiting);
        oldest_left[g] = has_left[g] & ~(|older_left);
      end
    end
  endgenerate

  assign waiting_group = {oldest_waiting[3] | oldest_waiting[2], oldest_waiting[3] | oldest_waiting[1]};
  assign left_group = {oldest_left[3] | oldest_left[2], oldest_left[3] | oldest_left[1]};

  // The oldest waiting group is registered, so that the root words and live
  // bits of a tree 0 start come from flops. A choice that stopped waiting in
  // the meantime is skipped. Groups only join younger, so one still waiting
  // is still the oldest.
  reg  [1:0]       waiting_choice;
  wire             waiting_live;
  reg  [3:0]       waiting_rest;
  reg  [3:0]       second_waiting;
  wire [1:0]       second_group;
  wire [1:0]       first_choice;
  wire [1:0]       second_choice;
  wire             choice_taken;

  // next choice, with the group entering in this cycle as the youngest
  always @* begin
    waiting_rest = waiting & ~oldest_waiting;
    for (i = 0; i < 4; i = i + 1) begin
      second_waiting[i] = waiting_rest[i];
      for (j = 0; j < 4; j = j + 1)
        if (j != i)
          second_waiting[i] = second_waiting[i] & ~(waiting_rest[j] & group_older[4*j+i]);
    end
  end

  assign second_group = {second_waiting[3] | second_waiting[2], second_waiting[3] | second_waiting[1]};
  assign first_choice = (|waiting) ? waiting_group : free_group;
  assign second_choice = (|waiting_rest) ? second_group : free_group;
  assign choice_taken = dispatch_fire & dispatch_zero & (waiting_choice == waiting_group);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      waiting_choice <= 2'd0;
    else
      waiting_choice <= choice_taken ? second_choice : first_choice;

  assign waiting_live = waiting[waiting_choice];

  assign dispatch = eligible & (|has_left);
  assign dispatch_group = (own_left & own_oldest) ? s3_group : waiting_live ? waiting_choice : own_left ? s3_group : left_group;
  assign dispatch_tree = group_issue[8*dispatch_group +: 7];
  assign dispatch_fire = dispatch & advance;

  // Tree 0 of the waiting group is chosen unless the slot's own group comes first.
  assign dispatch_zero = waiting_live & ~(own_left & own_oldest);

  // An idle slot that takes tree 0 starts it at once from the flop copy of row 0.
  assign start_now = eligible & dispatch_zero & idle_next;

  // next pass of the slot
  wire [1:0]  result_group_next;
  wire [6:0]  result_tree_next;
  wire        started;

  assign started = start | start_now;
  assign result_group_next = s3_result ? s3_result_group : s3_group;
  assign result_tree_next = s3_result ? s3_result_tree : s3_tree;

  assign s0_state_next[C_BUSY] = started | (busy3 & ~complete);
  assign s0_state_next[C_GROUP +: 2] = start ? s3_next_group : start_now ? waiting_choice : s3_group;
  assign s0_state_next[C_TAG] = start ? s3_next_tag : start_now ? group_tag[waiting_choice] : s3_tag;
  assign s0_state_next[C_TREE +: 7] = start ? s3_next_tree : start_now ? 7'd0 : s3_tree;
  assign s0_state_next[C_ROWS] = started | (s3_rows & ~(row_read & (s3_row == 2'd3)));
  assign s0_state_next[C_ROW +: 2] = started ? 2'd2 : row_read ? s3_row + 2'd1 : s3_row;
  assign s0_state_next[C_NEXT] = (next3 & ~start) | (dispatch & ~start_now);
  assign s0_state_next[C_NEXT_GROUP +: 2] = dispatch ? dispatch_group : s3_next_group;
  assign s0_state_next[C_NEXT_TAG] = dispatch ? group_tag[dispatch_group] : s3_next_tag;
  assign s0_state_next[C_NEXT_TREE +: 7] = dispatch ? dispatch_tree : s3_next_tree;
  assign s0_state_next[C_RESULT] = s3_result | complete;
  assign s0_state_next[C_RESULT_GROUP +: 2] = result_group_next;
  assign s0_state_next[C_RESULT_TAG] = s3_result ? s3_state[C_RESULT_TAG] : s3_tag;
  assign s0_state_next[C_RESULT_TREE +: 7] = result_tree_next;
  assign s0_state_next[C_RESULT_LAST] = s3_result ? s3_state[C_RESULT_LAST] : (s3_tree == last_tree);
  assign s0_state_next[C_RESULT_CASCADE +: 19] = s3_result ? s3_state[C_RESULT_CASCADE +: 19] : s3_record[477 +: 19];

  // tree memory request for the next stage 0
  wire       copy_row;
  wire       request_next;
  wire [8:0] request_addr_next;

  assign copy_row = dispatch & ~start_now & dispatch_zero;
  assign request_next = started | row_read | (dispatch & ~dispatch_zero);
  assign request_addr_next = start ? {s3_next_tree, 2'd1} : start_now ? {7'd0, 2'd1} : row_read ? {s3_tree, s3_row} : {dispatch_tree, 2'd0};

  // root words of a tree started at this select: the slot's next tree, or
  // else tree 0 of the oldest waiting group
  wire [47:0] start_root;
  wire        start_zero;
  wire [44:0] lane_root_words;
  wire [2:0]  lane_root_offset;
  reg  [7:0]  root0_threshold;
  reg         root0_zero;

  assign start_root = group_root[48*waiting_choice +: 48];
  assign start_zero = first_row[3] & first_row[2];
  assign lane_root_words = next3 ? root3_words : (start_root[47:3] & ~{{6{start_zero}}, 9'd0, {6{start_zero}}, 9'd0, {6{start_zero}}, 9'd0});
  assign lane_root_offset = next3 ? root3_offset : start_root[2:0];

  // retire decision and score for the next stage 0
  // The result's group is decoded at stage 2, so the score and count
  // selects come from flops. A retire of the same group in this cycle is
  // forwarded.
  reg  [3:0]             retire_select;
  reg  [7:0]             retire_count;
  reg  [SCORE_WIDTH-1:0] retire_old;
  wire                   forward;
  wire                   retire_match;
  wire [1:0]             retire_group2;

  assign retire_group2 = s2_state[C_RESULT] ? s2_state[C_RESULT_GROUP +: 2] : s2_state[C_GROUP +: 2];
  assign forward = retire_fire & retire_select[s0_result_group];
  assign retire_match = forward ? (retire_count + 8'd1 == {1'b0, result_tree_next}) : (retire_count == {1'b0, result_tree_next});

  always @* begin
    retire_count = 8'd0;
    retire_old = {SCORE_WIDTH{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
      retire_count = retire_count | (group_retire[8*i +: 8] & {8{retire_select[i]}});
      retire_old = retire_old | (group_score[SCORE_WIDTH*i +: SCORE_WIDTH] & {SCORE_WIDTH{retire_select[i]}});
    end
  end

  // stage registers
  always @(posedge stage_clk or negedge rst_n)
    if (!rst_n) begin
      s0_state <= {STATE_WIDTH{1'b0}};
      s1_state <= {STATE_WIDTH{1'b0}};
      s2_state <= {STATE_WIDTH{1'b0}};
      s3_state <= {STATE_WIDTH{1'b0}};
      s0_retire <= 1'b0;
      retire_select <= 4'd1;
      s0_load <= 1'b0;
      s0_first <= 1'b0;
      s0_load_row <= 2'd0;
      s0_load_copy <= 1'b0;
      s1_load <= 1'b0;
      s1_load_row <= 2'd0;
      s1_load_copy <= 1'b0;
      s2_load <= 1'b0;
      s2_load_row <= 2'd0;
      s2_load_copy <= 1'b0;
      root_load <= 1'b0;
      next_column2 <= 7'd0;
      next_slot2 <= 5'd0;
      tree_request <= 1'b0;
      tree_request_addr <= 9'd0;
    end else begin
      s1_state <= s1_state_next;
      s2_state <= s1_state;
      s3_state <= s2_state;
      s0_state <= s0_state_next;
      s0_retire <= s0_state_next[C_RESULT] & retire_match;
      retire_select <= 4'd1 << retire_group2;
      s0_load <= request_next | copy_row;
      s0_first <= start_now;
      s0_load_row <= started ? 2'd1 : row_read ? s3_row : 2'd0;
      s0_load_copy <= copy_row;
      s1_load <= s0_load;
      s1_load_row <= s0_load_row;
      s1_load_copy <= s0_load_copy;
      s2_load <= s1_load;
      s2_load_row <= s1_load_row;
      s2_load_copy <= s1_load_copy;
      root_load <= s1_load & ~s1_load_copy & (s1_load_row == 2'd0);
      next_column2 <= group_column[7*s1_state[C_NEXT_GROUP +: 2] +: 7];
      next_slot2 <= group_slot[5*s1_state[C_NEXT_GROUP +: 2] +: 5];
      tree_request <= request_next;
      tree_request_addr <= request_addr_next;
    end

  always @(posedge stage_clk or negedge rst_n)
    if (!rst_n) begin
      s0_record <= 496'd0;
      s1_record <= 496'd0;
      s2_record <= 496'd0;
      s3_record <= 496'd0;
    end else begin
      s1_record[127:0] <= s0_first ? first_row : s0_record[127:0];
      s1_record[495:128] <= s0_record[495:128];
      s2_record[127:0] <= s1_load_copy ? first_row : s1_record[127:0];
      s2_record[495:128] <= s1_record[495:128];
      s3_record <= s3_record_next;
      s0_record <= s3_record;
    end

  always @(posedge stage_clk or negedge rst_n)
    if (!rst_n) begin
      root3_words <= 45'd0;
      root3_offset <= 3'd0;
      root3_threshold <= 8'd0;
      root3_zero <= 1'b0;
      retire_score <= {SCORE_WIDTH{1'b0}};
      root0_threshold <= 8'd0;
      root0_zero <= 1'b0;
    end else begin
      root0_threshold <= next3 ? root3_threshold : first_row[18:11];
      root0_zero <= next3 ? root3_zero : start_zero;
      root3_words <= {root_bank2 & {6{~root_zero}}, root_addr2, root_bank1 & {6{~root_zero}}, root_addr1, root_bank0 & {6{~root_zero}}, root_addr0};
      root3_offset <= root_column[2:0];
      root3_threshold <= root_row[18:11];
      root3_zero <= root_zero;
      retire_score <= forward ? new_score : retire_old;
    end

  // lanes
  reg  [6:0]       s1_column;
  reg  [4:0]       s1_slot;
  wire [LANES-1:0] s2_live;
  wire [LANES-1:0] s3_live;
  wire [LANES-1:0] s3_active;
  reg  [LANES-1:0] s3_next_live;

  always @(posedge stage_clk or negedge rst_n)
    if (!rst_n) begin
      s1_column <= 7'd0;
      s1_slot <= 5'd0;
    end else begin
      s1_column <= group_column[7*s0_group +: 7];
      s1_slot <= group_slot[5*s0_group +: 5];
    end
  assign s2_live = group_live[LANES*s2_state[C_GROUP +: 2] +: LANES];
  assign s3_live = group_live[LANES*s3_group +: LANES];
  always @(posedge stage_clk or negedge rst_n)
    if (!rst_n)
      s3_next_live <= {LANES{1'b0}};
    else
      s3_next_live <= group_live[LANES*s2_next_group +: LANES];

  assign s3_active = start ? s3_next_live : group_live[LANES*waiting_choice +: LANES];

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [47:0] capture;
      wire [47:0] select;

      for (g = 0; g < 6; g = g + 1) begin : bank
        assign capture[8*g +: 8] = capture_bytes[8*LANES*g + 8*l +: 8];
        assign select[8*g +: 8] = select_bytes[8*LANES*g + 8*l +: 8];
      end

      te_lane #(
        .LANE (l)
      ) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (advance),
        .s0_busy        (s0_busy),
        .root_threshold (root0_threshold),
        .root_zero      (root0_zero),
        .grant_valid    (grant_valid),
        .grant_addr     (grant_addr),
        .s0_need        (lane_s0_need[6*l +: 6]),
        .s0_addr        (lane_s0_addr[9*l +: 9]),
        .s0_leaf        (lane_leaf[12*l +: 12]),
        .s1_record      (s1_record[476:19]),
        .s1_column      (s1_column),
        .s1_slot        (s1_slot),
        .capture_bytes  (capture),
        .s2_live        (s2_live[l]),
        .s2_block       (s2_state[C_RESULT]),
        .s1_index       (lane_index[3*l +: 3]),
        .s1_bank        (lane_bank[6*l +: 6]),
        .select_bytes   (select),
        .next_words     (root3_words),
        .next_offset    (root3_offset),
        .root_words     (lane_root_words),
        .root_offset    (lane_root_offset),
        .s3_next        (s3_next),
        .s3_next_live   (s3_next_live[l]),
        .s3_live        (s3_live[l]),
        .s3_block       (s3_result),
        .s3_start       (started),
        .s3_start_next  (start),
        .s3_active      (s3_active[l]),
        .s3_need        (lane_s3_need[6*l +: 6]),
        .s3_addr        (lane_s3_addr[9*l +: 9]),
        .s2_done_ahead  (lane_done[l]),
        .s2_late_ahead  (lane_late[l])
      );
    end
  endgenerate

  // bank schedulers
  generate
    for (g = 0; g < 6; g = g + 1) begin : bank
      wire [LANES-1:0] older_need;
      wire [LANES-1:0] newer_need;
      wire [LANES-1:0] lane_select;

      for (l = 0; l < LANES; l = l + 1) begin : need
        assign older_need[l] = lane_s0_need[6*l + g];
        assign newer_need[l] = lane_s3_need[6*l + g];
        assign lane_select[l] = lane_bank[6*l + g];
      end

      te_bank #(
        .LANES (LANES)
      ) u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .older_need    (older_need),
        .older_addr    (lane_s0_addr),
        .newer_need    (newer_need),
        .newer_addr    (lane_s3_addr),
        .read          (bank_read[g]),
        .addr          (bank_addr[9*g +: 9]),
        .grant_valid   (grant_valid[g]),
        .grant_addr    (grant_addr[9*g +: 9]),
        .read_data     (rd_data[64*g +: 64]),
        .lane_index    (lane_index),
        .lane_select   (lane_select),
        .capture_byte  (capture_bytes[8*LANES*g +: 8*LANES]),
        .select_byte   (select_bytes[8*LANES*g +: 8*LANES])
      );
    end
  endgenerate

  // The feature store registers these at the macros for the next cycle.
  assign rd_en = bank_read;
  assign rd_addr = bank_addr;

  // window groups of the current level
  wire             close_load;
  reg              entry_ok;
  reg              entry_ready;
  reg              entry_last;
  reg  [4:0]       entry_slot;
  reg  [LANES-1:0] entry_mask;
  reg  [47:0]      entry_root;
  reg  [6:0]       window_row;
  reg  [6:0]       window_column;
  reg  [4:0]       row_slot;
  reg  [6:0]       release_row;
  reg              close_pending;
  wire [4:0]       enter_slot;
  wire [6:0]       windows;
  wire             last_group;
  reg  [LANES-1:0] enter_mask;
  wire             row_ready;
  wire             entering_done;
  wire             enter;
  reg  [3:0]       release_hit;
  wire             release_fire;

  // The entry values are computed for the window position of the next cycle
  // and registered, so an entry only waits on flops.
  wire [6:0]       row_next;
  wire [6:0]       column_next;
  wire [4:0]       row_slot_next;
  wire             row_step;
  wire [6:0]       entry_row;
  wire [47:0]      enter_root;

  assign row_step = enter & entry_last;
  // Entry values ignore a close: they are not used for two cycles after one.
  assign entry_row = row_step ? window_row + 7'd1 : window_row;
  assign row_next = close_load ? 7'd0 : entry_row;
  assign column_next = close_load ? 7'd0 : row_step ? 7'd0 : enter ? window_column + GROUP_STEP : window_column;
  assign row_slot_next = row_step ? ((entry_slot == 5'd16) ? 5'd0 : entry_slot + 5'd1) : row_slot;
  assign enter_slot = (entry_row == 7'd0) ? level_base : row_slot_next;
  assign windows = level_cols - 7'd7;

  // remaining windows for each possible next position, from flops
  wire [6:0]       remaining_stay;
  wire [6:0]       remaining_step;
  reg  [LANES-1:0] mask_stay;
  reg  [LANES-1:0] mask_step;
  reg  [LANES-1:0] mask_first;

  assign remaining_stay = windows - window_column;
  assign remaining_step = remaining_stay - GROUP_STEP;
  assign last_group = row_step ? (windows <= GROUP_STEP) : enter ? (remaining_step <= GROUP_STEP) : (remaining_stay <= GROUP_STEP);
  assign row_ready = (level_written >= window_row + 7'd16) & (~level_ended | (level_fc >= window_row + 7'd16));
  assign entering_done = level_ended & ~row_ready;
  assign free_group = ~group_valid[0] ? 2'd0 : ~group_valid[1] ? 2'd1 : ~group_valid[2] ? 2'd2 : 2'd3;


  assign enter = level_valid & ~close_pending & entry_ok & entry_ready & ~(&group_valid);

  always @* begin
    for (i = 0; i < LANES; i = i + 1) begin
      mask_stay[i] = (i < remaining_stay);
      mask_step[i] = (i < remaining_step);
      mask_first[i] = (i < windows);
    end
    enter_mask = row_step ? mask_first : enter ? mask_step : mask_stay;
    for (i = 0; i < 4; i = i + 1)
      release_hit[i] = group_valid[i] & (group_row[7*i +: 7] == release_row);
  end

  assign release_fire = level_valid & (release_row < window_row) & ~(|release_hit);
  assign row_release = release_fire;

  // root words of tree 0 for the entering group
  // Two sets are registered every cycle from flops only: the root words at
  // the current window position and at the position after an entry. The
  // allocation takes the set that matches what the last cycle did.
  function [8:0] row_base;
    input [4:0] slot;
    input [3:0] dy;
    reg   [4:0] sum;
    begin
      sum = slot + {1'b0, dy};
      if (sum >= 5'd17)
        sum = sum - 5'd17;
      row_base = sum * 9'd30;
    end
  endfunction

  wire [2:0]  root_dx;
  wire [3:0]  root_dy;
  wire [4:0]  slot_step;
  wire [8:0]  base_here;
  wire [8:0]  base_after;
  wire [6:0]  column_here;
  wire [6:0]  column_after;
  wire [47:0] root_here;
  wire [47:0] root_after;
  reg         entered;
  reg  [47:0] entry_root_after;

  assign root_dx = first_row[10:8];
  assign root_dy = first_row[7:4];
  assign slot_step = (entry_slot == 5'd16) ? 5'd0 : entry_slot + 5'd1;
  assign base_here = row_base((window_row == 7'd0) ? level_base : entry_slot, root_dy);
  assign base_after = entry_last ? row_base(slot_step, root_dy) : base_here;
  assign column_here = window_column + {4'd0, root_dx};
  assign column_after = entry_last ? {4'd0, root_dx} : window_column + GROUP_STEP + {4'd0, root_dx};

  te_root u_root_here (
    .base   (base_here),
    .column (column_here),
    .ch     (first_row[3:0]),
    .root   (root_here)
  );

  te_root u_root_after (
    .base   (base_after),
    .column (column_after),
    .ch     (first_row[3:0]),
    .root   (root_after)
  );

  assign enter_root = entered ? entry_root_after : entry_root;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_ok <= 1'b0;
      entry_ready <= 1'b0;
      entry_last <= 1'b0;
      entry_slot <= 5'd0;
      entry_mask <= {LANES{1'b0}};
      entry_root <= 48'd0;
      entry_root_after <= 48'd0;
      entered <= 1'b0;
    end else begin
      entry_ok <= ~close_load & ~close_pending;
      entry_ready <= (level_written >= entry_row + 7'd16) & (~level_ended | (level_fc >= entry_row + 7'd16));
      entry_last <= last_group;
      entry_slot <= enter_slot;
      entry_mask <= enter_mask;
      entry_root <= root_here;
      entry_root_after <= root_after;
      entered <= enter;
    end

  // output buffer and record register
  reg  [LANES-1:0] buffer_mask;
  reg  [SCORE_WIDTH-1:0] buffer_score;
  reg  [6:0]       buffer_column;
  reg  [6:0]       buffer_row;
  reg  [LANES-1:0] buffer_ahead;
  reg  [3:0]       buffer_lane;
  reg  [18:0]      buffer_pick;
  wire             buffer_clk;
  reg              out_valid;
  reg              out_close;
  reg  [47:0]      out_data;
  reg              skid_valid;
  reg              skid_close;
  reg  [47:0]      skid_data;
  wire             out_free;
  wire             head_take;
  wire             push;
  wire [47:0]      push_data;
  wire             drain;
  wire             close_ok;
  reg  [12:0]      detection_count;
  reg  [26:0]      busy_count;
  wire             engine_busy;
  wire [LANES-1:0] buffer_left;
  wire [8:0]       detection_x;

  always @* begin
    buffer_ahead[0] = 1'b0;
    for (i = 1; i < LANES; i = i + 1)
      buffer_ahead[i] = buffer_ahead[i-1] | buffer_mask[i-1];
    buffer_lane = 4'd0;
    buffer_pick = 19'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (buffer_mask[i] & ~buffer_ahead[i]) begin
        buffer_lane = buffer_lane | i[3:0];
        buffer_pick = buffer_pick | buffer_score[19*i +: 19];
      end
    end
  end

  // A second record register takes the load decision off det_queue's ready.
  assign out_free = ~skid_valid;
  assign head_take = ~out_valid | er_ready;
  assign drain = out_free & (|buffer_mask);
  assign buffer_left = buffer_mask & (buffer_ahead | {LANES{~drain}});
  // Once a level is ready to close it stays so, so the test is registered.
  reg close_ready;

  assign close_ok = level_valid & ~close_pending & entering_done & ~(|group_valid) & (release_row == window_row);
  assign close_load = out_free & close_ready & ~(|buffer_mask);
  assign push = drain | close_load;
  assign push_data = drain ? {3'd0, level_number, detection_x, buffer_row, 2'b00, {3{buffer_pick[18]}}, buffer_pick} :
                             {level_cut ? 3'd2 : 3'd1, level_number, detection_count, busy_count};
  assign level_close = close_pending;
  assign detection_x = {buffer_column + {3'd0, buffer_lane}, 2'b00};

  clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (check_last_fire),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always @(posedge buffer_clk or negedge rst_n)
    if (!rst_n) begin
      buffer_score <= {SCORE_WIDTH{1'b0}};
      buffer_column <= 7'd0;
      buffer_row <= 7'd0;
    end else begin
      buffer_score <= check_score;
      buffer_column <= group_column[7*check_group +: 7];
      buffer_row <= group_row[7*check_group +: 7];
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      buffer_mask <= {LANES{1'b0}};
    else
      buffer_mask <= check_last_fire ? new_live : buffer_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_close <= 1'b0;
      out_data <= 48'd0;
      skid_valid <= 1'b0;
      skid_close <= 1'b0;
      skid_data <= 48'd0;
    end else if (head_take) begin
      out_valid <= skid_valid | push;
      out_close <= skid_valid ? skid_close : close_load;
      out_data <= skid_valid ? skid_data : push_data;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_close <= close_load;
      skid_data <= push_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      detection_count <= 13'd0;
    else if (drain)
      detection_count <= detection_count + 13'd1;
    else if (close_load)
      detection_count <= 13'd0;
  end

  assign er_valid = out_valid;
  assign er_data = out_data;
  assign level_closed = out_valid & out_close & er_ready;

  // stall ahead of a last-tree result
  wire next_last;

  assign next_last = stall ? (s0_result & s0_result_last) : (s0_state_next[C_RESULT] & s0_state_next[C_RESULT_LAST]);
  assign engine_busy = s0_busy | s1_state[C_BUSY] | s2_state[C_BUSY] | s3_busy | s0_result | s1_state[C_RESULT] | s2_state[C_RESULT] | s3_result | s0_next | s1_state[C_NEXT] | s2_state[C_NEXT] | s3_next;

  wire stall_next;
  reg  busy_tick;

  assign stall_next = next_last & ((|buffer_left) | last_fire | check_last_fire);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      advance <= 1'b1;
      busy_tick <= 1'b0;
      busy_count <= 27'd0;
    end else begin
      stall <= stall_next;
      advance <= ~stall_next;
      busy_tick <= engine_busy & advance;
      busy_count <= busy_count + {26'd0, busy_tick};
    end
  end

  // generator state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_row <= 7'd0;
      window_column <= 7'd0;
      row_slot <= 5'd0;
      release_row <= 7'd0;
      close_pending <= 1'b0;
      close_ready <= 1'b0;
    end else begin
      close_pending <= close_load;
      close_ready <= close_ok & ~close_load;
      window_row <= row_next;
      window_column <= column_next;
      row_slot <= row_slot_next;
      if (close_load)
        release_row <= 7'd0;
      else if (release_fire)
        release_row <= release_row + 7'd1;
    end
  end

  // age order of the groups, bit 4j+i set when group j entered before group i
  generate
    for (g = 0; g < 4; g = g + 1) begin : age
      for (l = 0; l < 4; l = l + 1) begin : pair
        always @(posedge clk or negedge rst_n)
          if (!rst_n)
            group_older[4*g+l] <= 1'b0;
          else if (enter & (free_group == l))
            group_older[4*g+l] <= (g != l);
          else if (enter & (free_group == g))
            group_older[4*g+l] <= 1'b0;
      end
    end
  endgenerate

  // group table entries
  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      wire alloc_hit;
      wire retire_hit;
      wire check_hit;
      wire dispatch_hit;
      wire entry_clk;
      wire place_clk;
      wire score_clk;

      assign alloc_hit = enter & (free_group == g);
      assign retire_hit = retire_fire & (s0_result_group == g);
      assign check_hit = check_ok & check_select[g];
      assign dispatch_hit = dispatch_fire & (dispatch_group == g);

      clock_gate u_gate (
        .clk     (clk),
        .en      (alloc_hit | check_hit),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      clock_gate u_place_gate (
        .clk     (clk),
        .en      (alloc_hit),
        .scan_en (scan_en),
        .gclk    (place_clk)
      );

      // A new group's score is cleared in the cycle after its allocation,
      // well before its first retire.
      reg fresh;

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          fresh <= 1'b0;
        else
          fresh <= alloc_hit;

      clock_gate u_score_gate (
        .clk     (clk),
        .en      (fresh | retire_hit),
        .scan_en (scan_en),
        .gclk    (score_clk)
      );

      reg               valid;
      reg               tag;
      reg  [LANES-1:0]  live;
      reg  [6:0]        column;
      reg  [6:0]        row;
      reg  [4:0]        slot;
      reg  [47:0]       root;
      reg  [SCORE_WIDTH-1:0] score;
      reg  [7:0]        issue;
      reg  [7:0]        retired;
      reg               waiting_flag;
      reg               left_flag;

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          tag <= 1'b0;
          live <= {LANES{1'b0}};
        end else begin
          valid <= alloc_hit | (valid & ~(check_hit & retire_exit));
          tag <= alloc_hit ? ~tag : tag;
          live <= alloc_hit ? entry_mask : new_live;
        end
      end

      always @(posedge place_clk or negedge rst_n) begin
        if (!rst_n) begin
          column <= 7'd0;
          row <= 7'd0;
          slot <= 5'd0;
          root <= 48'd0;
        end else begin
          column <= window_column;
          row <= window_row;
          slot <= entry_slot;
          root <= enter_root;
        end
      end

      always @(posedge score_clk or negedge rst_n) begin
        if (!rst_n)
          score <= {SCORE_WIDTH{1'b0}};
        else
          score <= fresh ? {SCORE_WIDTH{1'b0}} : new_score;
      end

      // Tree 0 still to issue, and any tree still to issue, kept as flags so
      // that dispatch needs no compare.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          issue <= 8'd0;
          retired <= 8'd0;
          waiting_flag <= 1'b0;
          left_flag <= 1'b0;
        end else begin
          issue <= alloc_hit ? 8'd0 : issue + {7'd0, dispatch_hit};
          retired <= alloc_hit ? 8'd0 : retired + {7'd0, retire_hit};
          waiting_flag <= alloc_hit | (waiting_flag & ~dispatch_hit);
          left_flag <= alloc_hit | (left_flag & ~(dispatch_hit & (issue[6:0] == last_tree)));
        end
      end

      assign group_valid[g] = valid;
      assign group_tag[g] = tag;
      assign group_column[7*g +: 7] = column;
      assign group_row[7*g +: 7] = row;
      assign group_slot[5*g +: 5] = slot;
      assign group_live[LANES*g +: LANES] = live;
      assign group_score[SCORE_WIDTH*g +: SCORE_WIDTH] = score;
      assign group_issue[8*g +: 8] = issue;
      assign group_waiting[g] = waiting_flag;
      assign group_left[g] = left_flag;
      assign group_retire[8*g +: 8] = retired;
      assign group_root[48*g +: 48] = root;
    end
  endgenerate

endmodule
