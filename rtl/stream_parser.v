module stream_parser (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [31:0]  ff_data,
    input          ff_valid,
    output         ff_ready,
    input          pix_reset_core,

    output reg     px_valid,
    input          px_ready,
    output [1:0]   px_kind,
    output [23:0]  px_data,

    output reg     cfg_filter_we,
    output [3:0]   cfg_filter_idx,
    output [24:0]  cfg_filter_data,
    output reg     cfg_tree_we,
    output [8:0]   cfg_tree_row,
    output [127:0] cfg_tree_data,
    output reg     cfg_count_we,
    output [7:0]   cfg_count,

    input          level_closed,

    output reg     pr_valid,
    input          pr_ready,
    output [47:0]  pr_data
);

    localparam TAG_PIXEL = 2'd0;
    localparam TAG_LEVEL = 2'd1;
    localparam TAG_CONFIG = 2'd2;
    localparam TAG_DATA = 2'd3;

    localparam KIND_PIXEL = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_END = 2'd2;

    localparam RECORD_LEVEL_ERROR = 3'd2;
    localparam RECORD_CONFIG_ERROR = 3'd3;
    localparam RECORD_STRAY_WORD = 3'd4;
    localparam RECORD_PIXEL_RESET = 3'd5;

    localparam TARGET_FILTER = 2'd0;
    localparam TARGET_TREE = 2'd1;
    localparam TARGET_COUNT = 2'd2;

    localparam [3:0] MAX_OPEN_LEVELS = 4'd15;

    // state
    reg         word_valid;
    reg  [1:0]  word_tag;
    reg  [1:0]  word_target;
    reg  [25:0] word;
    reg         header_legal;
    reg         config_accepted;
    reg         config_full;
    reg         count_legal;
    reg         end_pending;

    reg         level_down;
    reg         level_self;
    reg  [4:0]  level_number;
    reg  [8:0]  last_column;
    reg  [8:0]  last_row;
    reg  [8:0]  column;
    reg  [8:0]  row;

    reg         packet_open;
    reg  [1:0]  packet_target;
    reg         packet_full;
    reg  [8:0]  packet_index;
    reg  [9:0]  packet_left;
    reg  [2:0]  packet_word;
    reg  [12:0] drop_left;

    reg         filters_loaded;
    reg         trees_loaded;
    reg         count_loaded;

    reg  [3:0]  open_levels;
    reg         pix_reset_now;
    reg         pix_reset_seen;
    reg  [2:0]  resets_pending;
    reg  [4:0]  reset_level;

    reg  [1:0]  px_kind_reg;
    reg  [23:0] px_data_reg;
    reg         px_spare_valid;
    reg  [1:0]  px_spare_kind;
    reg  [23:0] px_spare_data;
    reg  [2:0]  pr_kind;
    reg  [4:0]  pr_level;
    reg         pr_spare_valid;
    reg  [2:0]  pr_spare_kind;
    reg  [4:0]  pr_spare_level;
    reg  [127:0] assembly;
    reg         data_step;
    reg         write_step;
    reg  [15:0] data_word;
    reg  [8:0]  write_index;

    // word fields
    wire [1:0]  tag = word_tag;
    wire        is_pixel = (tag == TAG_PIXEL);
    wire        is_level = (tag == TAG_LEVEL);
    wire        is_config = (tag == TAG_CONFIG);
    wire        is_data = (tag == TAG_DATA);

    wire [4:0]  header_level = word[22:18];
    wire [8:0]  header_width = word[17:9];
    wire [8:0]  header_height = word[8:0];
    wire [1:0]  config_target = word_target;
    wire [9:0]  config_start = word[25:16];
    wire [9:0]  config_count = word[9:0];
    wire [12:0] config_words = (config_target == TARGET_FILTER) ? {2'b00, config_count, 1'b0} : (config_target == TARGET_TREE) ? {config_count, 3'b000} : {3'b000, config_count};

    // The header and packet checks are made on the FIFO's word and registered with it, so that the
    // step decisions start from flops.
    wire [8:0]  load_width = ff_data[17:9];
    wire [8:0]  load_height = ff_data[8:0];
    wire [1:0]  load_target = ff_data[29:28];
    wire [9:0]  load_start = ff_data[25:16];
    wire [9:0]  load_count = ff_data[9:0];
    wire [10:0] load_span = {1'b0, load_start} + {1'b0, load_count};
    wire        load_header_legal = (load_width >= 9'd32) && (load_width <= 9'd480) && (load_height >= 9'd64) && (load_height <= 9'd288);
    wire        load_count_legal = (ff_data[7:0] != 8'd0) && (ff_data[7:0] <= 8'd128);
    reg         load_accepted;
    reg         load_full;

    always @* begin
        case (load_target)
            TARGET_FILTER: begin
                load_accepted = (load_count != 10'd0) && (load_span <= 11'd12);
                load_full = (load_start == 10'd0) && (load_count == 10'd12);
            end
            TARGET_TREE: begin
                load_accepted = (load_count != 10'd0) && (load_span <= 11'd512);
                load_full = (load_start == 10'd0) && (load_count == 10'd512);
            end
            TARGET_COUNT: begin
                load_accepted = (load_start == 10'd0) && (load_count == 10'd1);
                load_full = 1'b1;
            end
            default: begin
                load_accepted = 1'b0;
                load_full = 1'b0;
            end
        endcase
    end

    wire [2:0]  entry_last_word = (packet_target == TARGET_TREE) ? 3'd7 : (packet_target == TARGET_FILTER) ? 3'd1 : 3'd0;
    wire        entry_done = (packet_word == entry_last_word);
    wire        count_rejected = (packet_target == TARGET_COUNT) && !count_legal;

    wire        last_pixel = (column == last_column) && (row == last_row);
    wire        configured = filters_loaded & trees_loaded & count_loaded;
    wire        levels_idle = (open_levels == 4'd0);
    wire        px_free = ~px_spare_valid;
    wire        pr_free = ~pr_spare_valid;
    wire        reset_due = (resets_pending != 3'd0);

    // step selection
    wire word_step = word_valid & ~end_pending;
    wire reset_step = ~word_valid & ~end_pending & reset_due;
    wire closing_word = is_level | is_config;

    wire need_cut = (word_step & ~is_data & packet_open) | (reset_step & packet_open);
    wire need_close_down = (word_step & closing_word & level_down) | (reset_step & level_down);
    wire need_close_self = (word_step & closing_word & level_self) | (reset_step & level_self);
    wire main_step = word_step & ~need_cut & ~need_close_down & ~need_close_self;
    wire reset_record_step = reset_step & ~packet_open & ~level_down & ~level_self;

    // records other than stray words wait until every earlier level has its closing record
    wire record_free = pr_free & levels_idle;

    wire go_end = end_pending & px_free;
    wire go_cut = need_cut & record_free;
    wire go_close_down = need_close_down & px_free;
    wire go_close_self = need_close_self & record_free;

    wire go_pixel_down = main_step & is_pixel & level_down & px_free;
    wire go_pixel_self = main_step & is_pixel & level_self & (~last_pixel | record_free);
    wire stray = (is_pixel & ~level_down & ~level_self) | (is_data & ~packet_open & (drop_left == 13'd0));
    wire go_stray = main_step & stray & pr_free;
    wire go_level_start = main_step & is_level & header_legal & configured & px_free & (open_levels != MAX_OPEN_LEVELS);
    wire go_level_self = main_step & is_level & header_legal & ~configured;
    wire go_level_bad = main_step & is_level & ~header_legal & record_free;
    wire go_config_accept = main_step & is_config & levels_idle & config_accepted;
    wire go_config_reject = main_step & is_config & ~config_accepted & record_free;
    wire go_data = main_step & is_data & packet_open & (~(entry_done & count_rejected) | pr_free);
    wire go_drop = main_step & is_data & ~packet_open & (drop_left != 13'd0);
    wire go_reset_record = reset_record_step & record_free;

    wire word_done = go_pixel_down | go_pixel_self | go_stray | go_level_start | go_level_self | go_level_bad | go_config_accept | go_config_reject | go_data | go_drop;
    wire entry_write = go_data & entry_done & ~count_rejected;
    wire packet_done = go_data & entry_done & (packet_left == 10'd1);
    wire level_opening = go_level_start | go_level_self;
    wire count_pixel = go_pixel_down | go_pixel_self;

    wire px_issue = go_end | go_close_down | go_pixel_down | go_level_start;
    wire pr_issue = go_cut | go_close_self | go_stray | (go_pixel_self & last_pixel) | go_level_bad | go_config_reject | (go_data & entry_done & count_rejected) | go_reset_record;

    // input word
    // A spare register takes a word that arrives while the current one is still in use, so that
    // ff_ready is a flop and the step decisions never reach the FIFO.
    reg         spare_valid;
    reg  [33:0] spare_word;
    wire [33:0] load_word = {load_count_legal, load_full, load_accepted, load_header_legal, ff_data[31:28], ff_data[25:0]};
    wire        word_load = ff_valid & ff_ready;
    wire        word_free = ~word_valid | word_done;
    wire        word_take = word_free & (spare_valid | word_load);
    wire        spare_take = word_load & ~word_free;
    wire        word_clk;
    wire        spare_clk;

    assign ff_ready = ~spare_valid & ~reset_due;

    clock_gate u_word_gate (
        .clk     (clk),
        .en      (word_take),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    // bits 27:26 are never used
    always @(posedge word_clk) begin
        {count_legal, config_full, config_accepted, header_legal, word_tag, word_target, word} <= spare_valid ? spare_word : load_word;
    end

    clock_gate u_spare_gate (
        .clk     (clk),
        .en      (spare_take),
        .scan_en (scan_en),
        .gclk    (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_word <= load_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (word_take) begin
                word_valid <= 1'b1;
            end else if (word_done) begin
                word_valid <= 1'b0;
            end

            if (spare_take) begin
                spare_valid <= 1'b1;
            end else if (word_free) begin
                spare_valid <= 1'b0;
            end
        end
    end

    // pixel reset edge
    // The crossed pixel reset is registered once more here, so that the pending count sits with the
    // step logic and not beside the FIFO.
    wire pix_reset_edge = pix_reset_now & ~pix_reset_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_reset_now <= 1'b1;
            pix_reset_seen <= 1'b1;
            resets_pending <= 3'd0;
            reset_level <= 5'd0;
        end else begin
            pix_reset_now <= pix_reset_core;
            pix_reset_seen <= pix_reset_now;
            if (pix_reset_edge & ~go_reset_record & (resets_pending != 3'd7)) begin
                resets_pending <= resets_pending + 3'd1;
            end else if (go_reset_record & ~pix_reset_edge) begin
                resets_pending <= resets_pending - 3'd1;
            end
            if (go_reset_record) begin
                reset_level <= 5'd0;
            end else if (reset_step & (go_close_down | go_close_self)) begin
                reset_level <= level_number;
            end
        end
    end

    // levels
    wire level_clk;

    clock_gate u_level_gate (
        .clk     (clk),
        .en      (level_opening),
        .scan_en (scan_en),
        .gclk    (level_clk)
    );

    always @(posedge level_clk) begin
        level_number <= header_level;
        last_column <= header_width - 9'd1;
        last_row <= header_height - 9'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_down <= 1'b0;
            level_self <= 1'b0;
            end_pending <= 1'b0;
            column <= 9'd0;
            row <= 9'd0;
        end else begin
            if (go_level_start) begin
                level_down <= 1'b1;
            end else if (go_close_down | (go_pixel_down & last_pixel)) begin
                level_down <= 1'b0;
            end

            if (go_level_self) begin
                level_self <= 1'b1;
            end else if (go_close_self | (go_pixel_self & last_pixel)) begin
                level_self <= 1'b0;
            end

            if (go_pixel_down & last_pixel) begin
                end_pending <= 1'b1;
            end else if (go_end) begin
                end_pending <= 1'b0;
            end

            if (level_opening) begin
                column <= 9'd0;
                row <= 9'd0;
            end else if (count_pixel & (column == last_column)) begin
                column <= 9'd0;
                row <= row + 9'd1;
            end else if (count_pixel) begin
                column <= column + 9'd1;
            end
        end
    end

    // open levels, counted from level start to the engine's level_closed pulse
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_levels <= 4'd0;
        end else if (go_level_start & ~level_closed) begin
            open_levels <= open_levels + 4'd1;
        end else if (level_closed & ~go_level_start) begin
            open_levels <= open_levels - 4'd1;
        end
    end

    // configuration packets
    wire packet_clk;

    clock_gate u_packet_gate (
        .clk     (clk),
        .en      (go_config_accept),
        .scan_en (scan_en),
        .gclk    (packet_clk)
    );

    always @(posedge packet_clk) begin
        packet_target <= config_target;
        packet_full <= config_full;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
            packet_index <= 9'd0;
            packet_left <= 10'd0;
            packet_word <= 3'd0;
            drop_left <= 13'd0;
        end else begin
            if (go_config_accept) begin
                packet_open <= 1'b1;
            end else if (go_cut | packet_done) begin
                packet_open <= 1'b0;
            end

            if (go_config_accept) begin
                packet_index <= config_start[8:0];
                packet_left <= config_count;
            end else if (write_step) begin
                packet_index <= packet_index + 9'd1;
            end

            if (go_data & entry_done) begin
                packet_left <= packet_left - 10'd1;
            end

            if (go_config_accept | (go_data & entry_done)) begin
                packet_word <= 3'd0;
            end else if (go_data) begin
                packet_word <= packet_word + 3'd1;
            end

            if (go_config_reject) begin
                drop_left <= config_words;
            end else if (go_drop) begin
                drop_left <= drop_left - 13'd1;
            end else if ((word_done & ~is_data) | reset_step) begin
                drop_left <= 13'd0;
            end
        end
    end

    // Configuration writes leave from registers whose inputs are flops, because the filter bank and the
    // tree engine are far from the parser. The assembly therefore shifts one cycle after each data
    // word, and a write goes out two cycles after the word that completes its entry.
    wire       data_clk;
    wire       assembly_clk;
    wire       index_clk;

    clock_gate u_data_gate (
        .clk     (clk),
        .en      (go_data),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        data_word <= word[15:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_step <= 1'b0;
            write_step <= 1'b0;
        end else begin
            data_step <= go_data;
            write_step <= entry_write;
        end
    end

    // entry assembly, least significant word first
    clock_gate u_assembly_gate (
        .clk     (clk),
        .en      (data_step),
        .scan_en (scan_en),
        .gclk    (assembly_clk)
    );

    always @(posedge assembly_clk) begin
        assembly <= {data_word, assembly[127:16]};
    end

    clock_gate u_index_gate (
        .clk     (clk),
        .en      (write_step),
        .scan_en (scan_en),
        .gclk    (index_clk)
    );

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 9'd0;
        end else begin
            write_index <= packet_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_filter_we <= 1'b0;
            cfg_tree_we <= 1'b0;
            cfg_count_we <= 1'b0;
        end else begin
            cfg_filter_we <= write_step & (packet_target == TARGET_FILTER);
            cfg_tree_we <= write_step & (packet_target == TARGET_TREE);
            cfg_count_we <= write_step & (packet_target == TARGET_COUNT);
        end
    end

    assign cfg_filter_idx = write_index[3:0];
    assign cfg_filter_data = assembly[120:96];
    assign cfg_tree_row = write_index;
    assign cfg_tree_data = assembly;
    assign cfg_count = assembly[119:112];

    // configured flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filters_loaded <= 1'b0;
            trees_loaded <= 1'b0;
            count_loaded <= 1'b0;
        end else if (go_cut) begin
            filters_loaded <= 1'b0;
            trees_loaded <= 1'b0;
            count_loaded <= 1'b0;
        end else if (packet_done & packet_full & ~count_rejected) begin
            filters_loaded <= filters_loaded | (packet_target == TARGET_FILTER);
            trees_loaded <= trees_loaded | (packet_target == TARGET_TREE);
            count_loaded <= count_loaded | (packet_target == TARGET_COUNT);
        end
    end

    // channel unit stream
    reg  [1:0]  px_kind_next;
    reg  [23:0] px_data_next;
    wire        px_clk;

    // token contents follow from the step alone, since only that step can issue
    always @* begin
        if (end_pending) begin
            px_kind_next = KIND_END;
            px_data_next = 24'd0;
        end else if (need_close_down) begin
            px_kind_next = KIND_END;
            px_data_next = 24'd1;
        end else if (is_level) begin
            px_kind_next = KIND_START;
            px_data_next = {1'b0, word[22:0]};
        end else begin
            px_kind_next = KIND_PIXEL;
            px_data_next = word[23:0];
        end
    end

    // px_ready comes late from the channel unit's stall logic. It therefore only moves tokens between the
    // output register and a spare register, and the parser issues whenever the spare is empty.
    wire px_out_free = ~px_valid | px_ready;
    wire px_load = px_out_free & (px_spare_valid | px_issue);
    wire px_spare_load = px_issue & ~px_out_free;
    wire px_spare_clk;

    clock_gate u_px_gate (
        .clk     (clk),
        .en      (px_load),
        .scan_en (scan_en),
        .gclk    (px_clk)
    );

    always @(posedge px_clk) begin
        px_kind_reg <= px_spare_valid ? px_spare_kind : px_kind_next;
        px_data_reg <= px_spare_valid ? px_spare_data : px_data_next;
    end

    clock_gate u_px_spare_gate (
        .clk     (clk),
        .en      (px_spare_load),
        .scan_en (scan_en),
        .gclk    (px_spare_clk)
    );

    always @(posedge px_spare_clk) begin
        px_spare_kind <= px_kind_next;
        px_spare_data <= px_data_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid <= 1'b0;
            px_spare_valid <= 1'b0;
        end else begin
            if (px_load) begin
                px_valid <= 1'b1;
            end else if (px_ready) begin
                px_valid <= 1'b0;
            end

            if (px_spare_load) begin
                px_spare_valid <= 1'b1;
            end else if (px_ready) begin
                px_spare_valid <= 1'b0;
            end
        end
    end

    assign px_kind = px_kind_reg;
    assign px_data = px_data_reg;

    // records
    reg  [2:0]  pr_kind_next;
    reg  [4:0]  pr_level_next;

    always @* begin
        if (need_cut | (main_step & (is_config | (is_data & packet_open)))) begin
            pr_kind_next = RECORD_CONFIG_ERROR;
            pr_level_next = 5'd0;
        end else if (main_step & stray) begin
            pr_kind_next = RECORD_STRAY_WORD;
            pr_level_next = 5'd0;
        end else if (main_step & is_level) begin
            pr_kind_next = RECORD_LEVEL_ERROR;
            pr_level_next = header_level;
        end else if (reset_record_step) begin
            pr_kind_next = RECORD_PIXEL_RESET;
            pr_level_next = reset_level;
        end else begin
            pr_kind_next = RECORD_LEVEL_ERROR;
            pr_level_next = level_number;
        end
    end

    // pr_ready comes from the far side of the core, so records get a spare register as well
    wire pr_out_free = ~pr_valid | pr_ready;
    wire pr_load = pr_out_free & (pr_spare_valid | pr_issue);
    wire pr_spare_load = pr_issue & ~pr_out_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pr_valid <= 1'b0;
            pr_kind <= 3'd0;
            pr_level <= 5'd0;
        end else if (pr_load) begin
            pr_valid <= 1'b1;
            pr_kind <= pr_spare_valid ? pr_spare_kind : pr_kind_next;
            pr_level <= pr_spare_valid ? pr_spare_level : pr_level_next;
        end else if (pr_ready) begin
            pr_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pr_spare_valid <= 1'b0;
            pr_spare_kind <= 3'd0;
            pr_spare_level <= 5'd0;
        end else if (pr_spare_load) begin
            pr_spare_valid <= 1'b1;
            pr_spare_kind <= pr_kind_next;
            pr_spare_level <= pr_level_next;
        end else if (pr_ready) begin
            pr_spare_valid <= 1'b0;
        end
    end

    assign pr_data = {pr_kind, pr_level, 40'd0};

endmodule
