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

  always @(posedge first_clk)
    first_row <= cfg_tree_data;

  always @(posedge count_clk or negedge rst_n)
    if (!rst_n)
      tree_count <= 8'd0;
    else
      tree_count <= cfg_count;

  // The stall is a flop because it gates every stage clock.
  reg  stall;
  wire advance;

  assign advance = ~stall;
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
  reg            s1_load;
  reg  [1:0]     s1_load_row;
  reg            s1_load_copy;
  reg            s2_load;
  reg  [1:0]     s2_load_row;
  reg            s2_load_copy;
  reg  [3:0]     root3_channel;
  reg  [7:0]     root3_threshold;
  reg  [6:0]     root3_column;
  reg  [4:0]     root3_slot;
  reg  [44:0]    root0_words;
  reg  [2:0]     root0_offset;
  reg  [7:0]     root0_threshold;
  reg            root0_zero;
  wire [STATE_WIDTH-1:0]  s1_state_next;
  wire [STATE_WIDTH-1:0]  s0_state_next;
  wire [495:0]   s3_record_next;
  wire [3:0]     stage_clk;

  generate
    for (g = 0; g < 4; g = g + 1) begin : stage
      clock_gate u_gate (
        .clk     (clk),
        .en      (advance),
        .scan_en (scan_en),
        .gclk    (stage_clk[g])
      );
    end
  endgenerate

  // group table
  wire [3:0]         group_valid;
  wire [3:0]         group_tag;
  wire [27:0]        group_column;
  wire [27:0]        group_row;
  wire [19:0]        group_slot;
  wire [4*LANES-1:0] group_live;
  wire [4*SCORE_WIDTH-1:0] group_score;
  wire [31:0]        group_issue;
  wire [31:0]        group_retire;
  wire [4*48-1:0]    group_root;
  reg  [15:0]        group_older;

  // lanes
  wire [6*LANES-1:0]  lane_s0_need;
  wire [9*LANES-1:0]  lane_s0_addr;
  wire [LANES-1:0]    lane_late;
  wire [12*LANES-1:0] lane_leaf;
  wire [6*LANES-1:0]  lane_s1_need;
  wire [9*LANES-1:0]  lane_s1_addr;
  wire [LANES-1:0]    lane_done;
  wire [53:0]         bank_addr;
  wire [5:0]          bank_read;

  // stage 0 fields
  wire        s0_busy;
  wire [1:0]  s0_group;
  wire        s0_tag;
  wire [6:0]  s0_tree;
  wire        s0_rows;
  wire [1:0]  s0_row;
  wire        s0_next;
  wire [1:0]  s0_next_group;
  wire        s0_next_tag;
  wire        s0_result;
  wire [1:0]  s0_result_group;
  wire        s0_result_tag;
  wire [6:0]  s0_result_tree;
  wire        s0_result_last;
  wire [18:0] s0_result_cascade;

  assign s0_busy = s0_state[C_BUSY];
  assign s0_group = s0_state[C_GROUP +: 2];
  assign s0_tag = s0_state[C_TAG];
  assign s0_tree = s0_state[C_TREE +: 7];
  assign s0_rows = s0_state[C_ROWS];
  assign s0_row = s0_state[C_ROW +: 2];
  assign s0_next = s0_state[C_NEXT];
  assign s0_next_group = s0_state[C_NEXT_GROUP +: 2];
  assign s0_next_tag = s0_state[C_NEXT_TAG];
  assign s0_result = s0_state[C_RESULT];
  assign s0_result_group = s0_state[C_RESULT_GROUP +: 2];
  assign s0_result_tag = s0_state[C_RESULT_TAG];
  assign s0_result_tree = s0_state[C_RESULT_TREE +: 7];
  assign s0_result_last = s0_state[C_RESULT_LAST];
  assign s0_result_cascade = s0_state[C_RESULT_CASCADE +: 19];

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

  // retire, score update
  reg              s0_retire;
  wire             retire;
  wire             retire_fire;
  wire             last_fire;
  wire [SCORE_WIDTH-1:0] old_score;
  reg  [SCORE_WIDTH-1:0] new_score;

  assign retire = s0_retire & result_ok;
  assign retire_fire = retire & advance;
  assign last_fire = retire_fire & s0_result_last;
  assign old_score = group_score[SCORE_WIDTH*s0_result_group +: SCORE_WIDTH];

  always @* begin
    for (i = 0; i < LANES; i = i + 1)
      new_score[19*i +: 19] = old_score[19*i +: 19] + {{7{lane_leaf[12*i+11]}}, lane_leaf[12*i +: 12]};
  end

  // cascade test, one cycle later
  reg              check_valid;
  reg  [1:0]       check_group;
  reg              check_tag;
  reg              check_last;
  reg  [18:0]      check_cascade;
  wire             check_ok;
  wire             check_last_fire;
  wire [SCORE_WIDTH-1:0] check_score;
  wire [LANES-1:0] check_live;
  reg  [LANES-1:0] pass;
  wire [LANES-1:0] new_live;
  wire             retire_exit;

  assign check_ok = check_valid & group_valid[check_group] & (group_tag[check_group] == check_tag);
  assign check_last_fire = check_ok & check_last;
  assign check_score = group_score[SCORE_WIDTH*check_group +: SCORE_WIDTH];
  assign check_live = group_live[LANES*check_group +: LANES];

  always @* begin
    for (i = 0; i < LANES; i = i + 1)
      pass[i] = $signed(check_score[19*i +: 19]) >= $signed(check_cascade);
  end

  assign new_live = check_live & pass;
  assign retire_exit = ~(|new_live) | check_last;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= retire_fire;

  always @(posedge clk) begin
    check_group <= s0_result_group;
    check_tag <= s0_result_tag;
    check_last <= s0_result_last;
    check_cascade <= s0_result_cascade;
  end

  // dispatch
  wire             all_late;
  wire             eligible;
  wire [3:1]       older_slot;
  wire             own_oldest;
  wire [7:0]       own_issue;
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
  wire             row_read;

  assign all_late = &lane_late;
  assign row_read = busy_kept & s0_rows;
  assign eligible = ~next_kept & (~busy_kept | (all_late & ~s0_rows));

  assign older_slot[1] = s1_state[C_BUSY] & (s1_state[C_GROUP +: 2] == s0_group) & (s1_state[C_TAG] == s0_tag) & (s1_state[C_TREE +: 7] < s0_tree);
  assign older_slot[2] = s2_state[C_BUSY] & (s2_state[C_GROUP +: 2] == s0_group) & (s2_state[C_TAG] == s0_tag) & (s2_state[C_TREE +: 7] < s0_tree);
  assign older_slot[3] = s3_state[C_BUSY] & (s3_state[C_GROUP +: 2] == s0_group) & (s3_state[C_TAG] == s0_tag) & (s3_state[C_TREE +: 7] < s0_tree);
  assign own_oldest = ~(|older_slot);
  assign own_issue = group_issue[8*s0_group +: 8];
  assign own_left = current_ok & (own_issue < tree_count);

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      waiting[i] = group_valid[i] & (group_issue[8*i +: 8] == 8'd0);
      has_left[i] = group_valid[i] & (group_issue[8*i +: 8] < tree_count);
    end
    for (i = 0; i < 4; i = i + 1) begin
      oldest_waiting[i] = waiting[i];
      oldest_left[i] = has_left[i];
      for (j = 0; j < 4; j = j + 1) begin
        if (j != i) begin
          oldest_waiting[i] = oldest_waiting[i] & ~(waiting[j] & group_older[4*j+i]);
          oldest_left[i] = oldest_left[i] & ~(has_left[j] & group_older[4*j+i]);
        end
      end
    end
  end

  assign waiting_group = {oldest_waiting[3] | oldest_waiting[2], oldest_waiting[3] | oldest_waiting[1]};
  assign left_group = {oldest_left[3] | oldest_left[2], oldest_left[3] | oldest_left[1]};

  assign dispatch = eligible & (|has_left);
  assign dispatch_group = (own_left & own_oldest) ? s0_group : (|waiting) ? waiting_group : own_left ? s0_group : left_group;
  assign dispatch_tree = group_issue[8*dispatch_group +: 7];
  assign dispatch_fire = dispatch & advance;

  // idle slot starting tree 0
  wire start_now;

  assign start_now = dispatch & ~busy_kept & (dispatch_tree == 7'd0);

  // tree memory
  wire         tree_read;
  wire [8:0]   tree_addr;
  wire [63:0]  tree_rdata0;
  wire [63:0]  tree_rdata1;
  reg          tree_pending;
  reg  [127:0] tree_data;
  wire         tree_clk;

  assign tree_read = (row_read | start_now | (dispatch & (dispatch_tree != 7'd0))) & advance;
  assign tree_addr = row_read ? {s0_tree, s0_row} : {dispatch_tree, 1'b0, start_now};

  sram_512x64 tree_ram0 (
    .clk   (clk),
    .en    (cfg_tree_we | tree_read),
    .we    (cfg_tree_we),
    .addr  (cfg_tree_we ? cfg_tree_row : tree_addr),
    .wdata (cfg_tree_data[63:0]),
    .rdata (tree_rdata0)
  );

  sram_512x64 tree_ram1 (
    .clk   (clk),
    .en    (cfg_tree_we | tree_read),
    .we    (cfg_tree_we),
    .addr  (cfg_tree_we ? cfg_tree_row : tree_addr),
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

  always @(posedge tree_clk)
    tree_data <= {tree_rdata1, tree_rdata0};

  // stage 0 to stage 1
  assign s1_state_next[C_BUSY] = busy_kept | start_now;
  assign s1_state_next[C_GROUP +: 2] = start_now ? dispatch_group : s0_group;
  assign s1_state_next[C_TAG] = start_now ? group_tag[dispatch_group] : s0_tag;
  assign s1_state_next[C_TREE +: 7] = start_now ? 7'd0 : s0_tree;
  assign s1_state_next[C_ROWS] = start_now | (s0_rows & ~(row_read & (s0_row == 2'd3)));
  assign s1_state_next[C_ROW +: 2] = start_now ? 2'd2 : row_read ? s0_row + 2'd1 : s0_row;
  assign s1_state_next[C_NEXT] = next_kept | (dispatch & ~start_now);
  assign s1_state_next[C_NEXT_GROUP +: 2] = dispatch ? dispatch_group : s0_next_group;
  assign s1_state_next[C_NEXT_TAG] = dispatch ? group_tag[dispatch_group] : s0_next_tag;
  assign s1_state_next[C_NEXT_TREE +: 7] = dispatch ? dispatch_tree : s0_state[C_NEXT_TREE +: 7];
  assign s1_state_next[C_RESULT] = s0_result & result_ok & ~retire;
  assign s1_state_next[C_RESULT_GROUP +: 2] = s0_result_group;
  assign s1_state_next[C_RESULT_TAG] = s0_result_tag;
  assign s1_state_next[C_RESULT_TREE +: 7] = s0_result_tree;
  assign s1_state_next[C_RESULT_LAST] = s0_result_last;
  assign s1_state_next[C_RESULT_CASCADE +: 19] = s0_result_cascade;

  // stage 2, row load and next root
  wire [127:0] load_word;
  wire [18:0]  root_row;
  wire [6:0]   root_group_column;
  wire [4:0]   root_group_slot;
  wire [4:0]   root_row_sum;
  wire [1:0]   s2_next_group;

  assign s2_next_group = s2_state[C_NEXT_GROUP +: 2];
  assign load_word = s2_load_copy ? first_row : tree_data;
  assign s3_record_next[127:0] = (s2_load & (s2_load_row == 2'd0)) ? load_word : s2_record[127:0];
  assign s3_record_next[255:128] = (s2_load & (s2_load_row == 2'd1)) ? load_word : s2_record[255:128];
  assign s3_record_next[383:256] = (s2_load & (s2_load_row == 2'd2)) ? load_word : s2_record[383:256];
  assign s3_record_next[495:384] = (s2_load & (s2_load_row == 2'd3)) ? load_word[111:0] : s2_record[495:384];

  assign root_row = s3_record_next[18:0];
  assign root_group_column = group_column[7*s2_next_group +: 7];
  assign root_group_slot = group_slot[5*s2_next_group +: 5];
  assign root_row_sum = root_group_slot + {1'b0, root_row[7:4]};

  // stage 3, completion and start
  wire [5:0]  root_bank0;
  wire [5:0]  root_bank1;
  wire [5:0]  root_bank2;
  wire [8:0]  root_addr0;
  wire [8:0]  root_addr1;
  wire [8:0]  root_addr2;
  wire [3:0]  root_word;
  wire        s3_busy;
  wire        s3_next;
  wire        s3_result;
  wire        complete;
  wire        start;
  wire [6:0]  last_tree;

  assign root_word = root3_column[6:3];

  fs_map u_root_map0 (
    .slot (root3_slot),
    .wcol (root_word),
    .ch   (root3_channel),
    .bank (root_bank0),
    .addr (root_addr0)
  );

  fs_map u_root_map1 (
    .slot (root3_slot),
    .wcol (root_word + 4'd1),
    .ch   (root3_channel),
    .bank (root_bank1),
    .addr (root_addr1)
  );

  fs_map u_root_map2 (
    .slot (root3_slot),
    .wcol (root_word + 4'd2),
    .ch   (root3_channel),
    .bank (root_bank2),
    .addr (root_addr2)
  );

  assign s3_busy = s3_state[C_BUSY];
  assign s3_next = s3_state[C_NEXT];
  assign s3_result = s3_state[C_RESULT];
  assign complete = s3_busy & (&lane_done) & ~s3_result;
  assign start = s3_next & (~s3_busy | complete);
  assign last_tree = tree_count[6:0] - 7'd1;

  assign s0_state_next[C_BUSY] = start | (s3_busy & ~complete);
  assign s0_state_next[C_GROUP +: 2] = start ? s3_state[C_NEXT_GROUP +: 2] : s3_state[C_GROUP +: 2];
  assign s0_state_next[C_TAG] = start ? s3_state[C_NEXT_TAG] : s3_state[C_TAG];
  assign s0_state_next[C_TREE +: 7] = start ? s3_state[C_NEXT_TREE +: 7] : s3_state[C_TREE +: 7];
  assign s0_state_next[C_ROWS] = start | s3_state[C_ROWS];
  assign s0_state_next[C_ROW +: 2] = start ? 2'd1 : s3_state[C_ROW +: 2];
  assign s0_state_next[C_NEXT] = s3_next & ~start;
  assign s0_state_next[C_NEXT_GROUP +: 2] = s3_state[C_NEXT_GROUP +: 2];
  assign s0_state_next[C_NEXT_TAG] = s3_state[C_NEXT_TAG];
  assign s0_state_next[C_NEXT_TREE +: 7] = s3_state[C_NEXT_TREE +: 7];
  assign s0_state_next[C_RESULT] = s3_result | complete;
  assign s0_state_next[C_RESULT_GROUP +: 2] = complete ? s3_state[C_GROUP +: 2] : s3_state[C_RESULT_GROUP +: 2];
  assign s0_state_next[C_RESULT_TAG] = complete ? s3_state[C_TAG] : s3_state[C_RESULT_TAG];
  assign s0_state_next[C_RESULT_TREE +: 7] = complete ? s3_state[C_TREE +: 7] : s3_state[C_RESULT_TREE +: 7];
  assign s0_state_next[C_RESULT_LAST] = complete ? (s3_state[C_TREE +: 7] == last_tree) : s3_state[C_RESULT_LAST];
  assign s0_state_next[C_RESULT_CASCADE +: 19] = complete ? s3_record[477 +: 19] : s3_state[C_RESULT_CASCADE +: 19];

  // retire decision for the next cycle
  wire [1:0] next_result_group;
  wire [7:0] next_retire_count;

  assign next_result_group = s0_state_next[C_RESULT_GROUP +: 2];
  assign next_retire_count = group_retire[8*next_result_group +: 8] + {7'd0, retire_fire & (s0_result_group == next_result_group)};

  // stage registers
  always @(posedge stage_clk[0] or negedge rst_n)
    if (!rst_n)
      s1_state <= {STATE_WIDTH{1'b0}};
    else
      s1_state <= s1_state_next;

  always @(posedge stage_clk[1] or negedge rst_n)
    if (!rst_n)
      s2_state <= {STATE_WIDTH{1'b0}};
    else
      s2_state <= s1_state;

  always @(posedge stage_clk[2] or negedge rst_n)
    if (!rst_n)
      s3_state <= {STATE_WIDTH{1'b0}};
    else
      s3_state <= s2_state;

  always @(posedge stage_clk[3] or negedge rst_n)
    if (!rst_n)
      s0_state <= {STATE_WIDTH{1'b0}};
    else
      s0_state <= s0_state_next;

  always @(posedge stage_clk[0]) begin
    s1_record[127:0] <= start_now ? first_row : s0_record[127:0];
    s1_record[495:128] <= s0_record[495:128];
    s1_load <= row_read | dispatch;
    s1_load_row <= start_now ? 2'd1 : row_read ? s0_row : 2'd0;
    s1_load_copy <= ~row_read & ~start_now & (dispatch_tree == 7'd0);
  end

  always @(posedge stage_clk[1]) begin
    s2_record <= s1_record;
    s2_load <= s1_load;
    s2_load_row <= s1_load_row;
    s2_load_copy <= s1_load_copy;
  end

  always @(posedge stage_clk[2]) begin
    s3_record <= s3_record_next;
    root3_channel <= root_row[3:0];
    root3_threshold <= root_row[18:11];
    root3_column <= root_group_column + {4'd0, root_row[10:8]};
    root3_slot <= (root_row_sum >= 5'd17) ? root_row_sum - 5'd17 : root_row_sum;
  end

  always @(posedge stage_clk[3] or negedge rst_n)
    if (!rst_n)
      s0_retire <= 1'b0;
    else
      s0_retire <= s0_state_next[C_RESULT] & (next_retire_count == {1'b0, s0_state_next[C_RESULT_TREE +: 7]});

  always @(posedge stage_clk[3]) begin
    s0_record <= s3_record;
    root0_words <= {root_bank2, root_addr2, root_bank1, root_addr1, root_bank0, root_addr0};
    root0_offset <= root3_column[2:0];
    root0_threshold <= root3_threshold;
    root0_zero <= root3_channel[3] & root3_channel[2];
  end

  // lanes and bank schedulers
  wire [6:0]       s1_column;
  wire [4:0]       s1_slot;
  wire [LANES-1:0] s0_active;
  wire [LANES-1:0] s3_live;
  wire [LANES-1:0] s3_active;
  wire [47:0]      start_root;
  wire [44:0]      lane_root_words;
  wire [2:0]       lane_root_offset;
  wire [7:0]       lane_root_threshold;
  wire             lane_root_zero;

  assign s1_column = group_column[7*s1_state[C_GROUP +: 2] +: 7];
  assign s1_slot = group_slot[5*s1_state[C_GROUP +: 2] +: 5];
  assign s0_active = group_live[LANES*dispatch_group +: LANES];
  assign s3_live = group_live[LANES*s3_state[C_GROUP +: 2] +: LANES];
  assign s3_active = group_live[LANES*s3_state[C_NEXT_GROUP +: 2] +: LANES];

  // root words for an immediate start
  assign start_root = group_root[48*dispatch_group +: 48];
  assign lane_root_words = start_now ? start_root[47:3] : root0_words;
  assign lane_root_offset = start_now ? start_root[2:0] : root0_offset;
  assign lane_root_threshold = start_now ? first_row[18:11] : root0_threshold;
  assign lane_root_zero = start_now ? (first_row[3] & first_row[2]) : root0_zero;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      te_lane #(
        .LANE (l)
      ) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (advance),
        .s0_busy        (s0_busy),
        .s0_start       (start_now),
        .s0_active      (s0_active[l]),
        .root_words     (lane_root_words),
        .root_offset    (lane_root_offset),
        .root_threshold (lane_root_threshold),
        .root_zero      (lane_root_zero),
        .s0_need        (lane_s0_need[6*l +: 6]),
        .s0_addr        (lane_s0_addr[9*l +: 9]),
        .s0_late        (lane_late[l]),
        .s0_leaf        (lane_leaf[12*l +: 12]),
        .s1_busy        (s1_state[C_BUSY]),
        .s1_record      (s1_record[476:19]),
        .s1_column      (s1_column),
        .s1_slot        (s1_slot),
        .s1_need        (lane_s1_need[6*l +: 6]),
        .s1_addr        (lane_s1_addr[9*l +: 9]),
        .bank_addr      (bank_addr),
        .bank_data      (rd_data),
        .s3_live        (s3_live[l]),
        .s3_block       (s3_result),
        .s3_start       (start),
        .s3_active      (s3_active[l]),
        .s3_done        (lane_done[l])
      );
    end
  endgenerate

  generate
    for (g = 0; g < 6; g = g + 1) begin : bank
      wire [LANES-1:0] older_need;
      wire [LANES-1:0] newer_need;

      for (l = 0; l < LANES; l = l + 1) begin : need
        assign older_need[l] = lane_s1_need[6*l + g];
        assign newer_need[l] = lane_s0_need[6*l + g];
      end

      te_bank #(
        .LANES (LANES)
      ) u_bank (
        .older_need (older_need),
        .older_addr (lane_s1_addr),
        .newer_need (newer_need),
        .newer_addr (lane_s0_addr),
        .read       (bank_read[g]),
        .addr       (bank_addr[9*g +: 9])
      );
    end
  endgenerate

  assign rd_en = bank_read & {6{advance}};
  assign rd_addr = bank_addr;

  // window groups of the current level
  reg  [6:0]       window_row;
  reg  [6:0]       window_column;
  reg  [4:0]       row_slot;
  reg  [6:0]       release_row;
  wire [4:0]       enter_slot;
  wire [6:0]       windows;
  wire [6:0]       remaining;
  wire             last_group;
  reg  [LANES-1:0] enter_mask;
  wire             row_ready;
  wire             entering_done;
  wire [1:0]       free_group;
  wire             enter;
  reg  [3:0]       release_hit;
  wire             release_fire;

  assign enter_slot = (window_row == 7'd0) ? level_base : row_slot;
  assign windows = level_cols - 7'd7;
  assign remaining = windows - window_column;
  assign last_group = (remaining <= GROUP_STEP);
  assign row_ready = (level_written >= window_row + 7'd16) & (~level_ended | (level_fc >= window_row + 7'd16));
  assign entering_done = level_ended & ~row_ready;
  assign free_group = ~group_valid[0] ? 2'd0 : ~group_valid[1] ? 2'd1 : ~group_valid[2] ? 2'd2 : 2'd3;
  assign enter = level_valid & row_ready & ~(&group_valid);

  always @* begin
    for (i = 0; i < LANES; i = i + 1)
      enter_mask[i] = (i < remaining);
    for (i = 0; i < 4; i = i + 1)
      release_hit[i] = group_valid[i] & (group_row[7*i +: 7] == release_row);
  end

  assign release_fire = level_valid & (release_row < window_row) & ~(|release_hit);

  // root words of tree 0 for the entering group
  wire [6:0] enter_root_column;
  wire [4:0] enter_root_sum;
  wire [4:0] enter_root_slot;
  wire [3:0] enter_root_word;
  wire [5:0] enter_bank0;
  wire [5:0] enter_bank1;
  wire [5:0] enter_bank2;
  wire [8:0] enter_addr0;
  wire [8:0] enter_addr1;
  wire [8:0] enter_addr2;
  wire [47:0] enter_root;

  assign enter_root_column = window_column + {4'd0, first_row[10:8]};
  assign enter_root_sum = enter_slot + {1'b0, first_row[7:4]};
  assign enter_root_slot = (enter_root_sum >= 5'd17) ? enter_root_sum - 5'd17 : enter_root_sum;
  assign enter_root_word = enter_root_column[6:3];

  fs_map u_enter_map0 (
    .slot (enter_root_slot),
    .wcol (enter_root_word),
    .ch   (first_row[3:0]),
    .bank (enter_bank0),
    .addr (enter_addr0)
  );

  fs_map u_enter_map1 (
    .slot (enter_root_slot),
    .wcol (enter_root_word + 4'd1),
    .ch   (first_row[3:0]),
    .bank (enter_bank1),
    .addr (enter_addr1)
  );

  fs_map u_enter_map2 (
    .slot (enter_root_slot),
    .wcol (enter_root_word + 4'd2),
    .ch   (first_row[3:0]),
    .bank (enter_bank2),
    .addr (enter_addr2)
  );

  assign enter_root = {enter_bank2, enter_addr2, enter_bank1, enter_addr1, enter_bank0, enter_addr0, enter_root_column[2:0]};
  assign row_release = release_fire;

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
  wire             out_free;
  wire             drain;
  wire             close_ok;
  wire             close_load;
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

  assign out_free = ~out_valid | er_ready;
  assign drain = out_free & (|buffer_mask);
  assign buffer_left = buffer_mask & (buffer_ahead | {LANES{~drain}});
  assign close_ok = level_valid & entering_done & ~(|group_valid) & (release_row == window_row) & ~(|buffer_mask);
  assign close_load = out_free & close_ok;
  assign level_close = close_load;
  assign detection_x = {buffer_column + {3'd0, buffer_lane}, 2'b00};

  clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (check_last_fire),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always @(posedge buffer_clk) begin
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
      detection_count <= 13'd0;
    end else if (drain) begin
      out_valid <= 1'b1;
      out_close <= 1'b0;
      out_data <= {3'd0, level_number, detection_x, buffer_row, 2'b00, {3{buffer_pick[18]}}, buffer_pick};
      detection_count <= detection_count + 13'd1;
    end else if (close_load) begin
      out_valid <= 1'b1;
      out_close <= 1'b1;
      out_data <= {level_cut ? 3'd2 : 3'd1, level_number, detection_count, busy_count};
      detection_count <= 13'd0;
    end else if (er_ready) begin
      out_valid <= 1'b0;
      out_close <= 1'b0;
    end
  end

  assign er_valid = out_valid;
  assign er_data = out_data;
  assign level_closed = out_valid & out_close & er_ready;

  // stall ahead of a last-tree result
  wire next_last;

  assign next_last = stall ? (s0_result & s0_result_last) : (s0_state_next[C_RESULT] & s0_state_next[C_RESULT_LAST]);
  assign engine_busy = s0_busy | s1_state[C_BUSY] | s2_state[C_BUSY] | s3_busy | s0_result | s1_state[C_RESULT] | s2_state[C_RESULT] | s3_result | s0_next | s1_state[C_NEXT] | s2_state[C_NEXT] | s3_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      busy_count <= 27'd0;
    end else begin
      stall <= next_last & ((|buffer_left) | last_fire | check_last_fire);
      busy_count <= busy_count + {26'd0, engine_busy & advance};
    end
  end

  // generator state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_row <= 7'd0;
      window_column <= 7'd0;
      row_slot <= 5'd0;
      release_row <= 7'd0;
    end else if (close_load) begin
      window_row <= 7'd0;
      window_column <= 7'd0;
      release_row <= 7'd0;
    end else begin
      if (enter & last_group) begin
        window_row <= window_row + 7'd1;
        window_column <= 7'd0;
        row_slot <= (enter_slot == 5'd16) ? 5'd0 : enter_slot + 5'd1;
      end else if (enter) begin
        window_column <= window_column + GROUP_STEP;
      end
      if (release_fire)
        release_row <= release_row + 7'd1;
    end
  end

  // age order of the groups
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_older <= 16'd0;
    end else if (enter) begin
      for (i = 0; i < 4; i = i + 1) begin
        group_older[4*free_group+i] <= 1'b0;
        group_older[4*i+{30'd0, free_group}] <= (i[1:0] != free_group);
      end
    end
  end

  // group table entries
  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      wire alloc_hit;
      wire retire_hit;
      wire check_hit;
      wire dispatch_hit;
      wire entry_clk;

      assign alloc_hit = enter & (free_group == g);
      assign retire_hit = retire_fire & (s0_result_group == g);
      assign check_hit = check_ok & (check_group == g);
      assign dispatch_hit = dispatch_fire & (dispatch_group == g);

      clock_gate u_gate (
        .clk     (clk),
        .en      (alloc_hit | retire_hit | check_hit | dispatch_hit),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      reg               valid;
      reg               tag;
      reg  [6:0]        column;
      reg  [6:0]        row;
      reg  [4:0]        slot;
      reg  [LANES-1:0]  live;
      reg  [SCORE_WIDTH-1:0] score;
      reg  [7:0]        issue;
      reg  [7:0]        retired;
      reg  [47:0]       root;

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          tag <= 1'b0;
        end else begin
          valid <= alloc_hit | (valid & ~(check_hit & retire_exit));
          tag <= alloc_hit ? ~tag : tag;
        end
      end

      always @(posedge entry_clk) begin
        column <= alloc_hit ? window_column : column;
        row <= alloc_hit ? window_row : row;
        slot <= alloc_hit ? enter_slot : slot;
        live <= alloc_hit ? enter_mask : check_hit ? new_live : live;
        score <= alloc_hit ? {SCORE_WIDTH{1'b0}} : retire_hit ? new_score : score;
        issue <= alloc_hit ? 8'd0 : issue + {7'd0, dispatch_hit};
        retired <= alloc_hit ? 8'd0 : retired + {7'd0, retire_hit};
        root <= alloc_hit ? enter_root : root;
      end

      assign group_valid[g] = valid;
      assign group_tag[g] = tag;
      assign group_column[7*g +: 7] = column;
      assign group_row[7*g +: 7] = row;
      assign group_slot[5*g +: 5] = slot;
      assign group_live[LANES*g +: LANES] = live;
      assign group_score[SCORE_WIDTH*g +: SCORE_WIDTH] = score;
      assign group_issue[8*g +: 8] = issue;
      assign group_retire[8*g +: 8] = retired;
      assign group_root[48*g +: 48] = root;
    end
  endgenerate

endmodule
