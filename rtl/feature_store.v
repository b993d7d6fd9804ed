module feature_store (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          fb_valid,
  output         fb_ready,
  input  [1:0]   fb_kind,
  input  [63:0]  fb_data,
  input  [3:0]   fb_ch,
  input  [3:0]   fb_wcol,
  input  [6:0]   fb_row,

  input  [5:0]   rd_en,
  input  [53:0]  rd_addr,
  input          rd_hold,
  output [383:0] rd_data,

  output         level_valid,
  output [4:0]   level_number,
  output [6:0]   level_cols,
  output [4:0]   level_base,
  output [6:0]   level_written,
  output         level_ended,
  output         level_cut,
  output [6:0]   level_fc,
  input          row_release,
  input          level_close
);

  localparam K_WORD = 2'd0;
  localparam K_START = 2'd1;
  localparam K_DONE = 2'd2;
  localparam K_END = 2'd3;

  integer i;
  genvar b;

  // level being scored (head) and the level after it (tail)
  reg        head_valid;
  reg  [4:0] head_number;
  reg  [6:0] head_cols;
  reg  [4:0] head_base;
  reg  [6:0] head_written;
  reg  [6:0] head_freed;
  reg        head_ended;
  reg        head_cut;
  reg  [6:0] head_fc;
  reg        tail_valid;
  reg  [4:0] tail_number;
  reg  [6:0] tail_cols;
  reg  [4:0] tail_base;
  reg  [6:0] tail_written;
  reg        tail_ended;
  reg        tail_cut;
  reg  [6:0] tail_fc;

  // ring of 17 row slots
  reg  [4:0] write_slot;
  reg  [4:0] used;
  reg        row_open;

  // write queue
  reg  [3:0]   queue_valid;
  wire [23:0]  queue_bank;
  wire [35:0]  queue_addr;
  wire [255:0] queue_data;
  wire [5:0]   word_bank;
  wire [8:0]   word_addr;

  fs_map u_map (
    .slot (write_slot),
    .wcol (fb_wcol),
    .ch   (fb_ch),
    .bank (word_bank),
    .addr (word_addr)
  );

  // token acceptance
  wire slot_ok;
  wire take;
  wire take_word;
  wire take_start;
  wire take_done;
  wire take_end;
  wire reserve;
  wire give_back;

  assign slot_ok = row_open | (used < 5'd17);
  assign fb_ready = (fb_kind == K_WORD) ? (~(&queue_valid) & slot_ok) :
                    (fb_kind == K_DONE) ? (~(|queue_valid) & slot_ok) :
                    (fb_kind == K_START) ? (~head_valid | (head_ended & ~tail_valid)) : 1'b1;
  assign take = fb_valid & fb_ready;
  assign take_word = take & (fb_kind == K_WORD);
  assign take_start = take & (fb_kind == K_START);
  assign take_done = take & (fb_kind == K_DONE);
  assign take_end = take & (fb_kind == K_END);
  assign reserve = (take_word | take_done) & ~row_open;
  assign give_back = take_end & row_open;

  // queue entry choice
  reg  [3:0] free_pick;
  reg  [3:0] write_pick;
  reg  [3:0] seen_free;
  reg  [3:0] seen_write;
  wire [3:0] write_ok;

  generate
    for (b = 0; b < 4; b = b + 1) begin : entry_ok
      assign write_ok[b] = queue_valid[b] & ~(|(queue_bank[6*b +: 6] & rd_en));
    end
  endgenerate

  always @* begin
    seen_free = 4'd0;
    seen_write = 4'd0;
    for (i = 0; i < 4; i = i + 1) begin
      free_pick[i] = ~queue_valid[i] & ~(|seen_free);
      seen_free[i] = ~queue_valid[i];
      write_pick[i] = write_ok[i] & ~(|seen_write);
      seen_write[i] = write_ok[i];
    end
  end

  // write port shared by every bank
  reg  [5:0]  write_bank;
  reg  [8:0]  write_addr;
  reg  [63:0] write_data;

  always @* begin
    write_bank = 6'd0;
    write_addr = 9'd0;
    write_data = 64'd0;
    for (i = 0; i < 4; i = i + 1) begin
      write_bank = write_bank | (queue_bank[6*i +: 6] & {6{write_pick[i]}});
      write_addr = write_addr | (queue_addr[9*i +: 9] & {9{write_pick[i]}});
      write_data = write_data | (queue_data[64*i +: 64] & {64{write_pick[i]}});
    end
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : entry
      wire        entry_clk;
      reg  [5:0]  bank;
      reg  [8:0]  addr;
      reg  [63:0] data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (take_word & free_pick[b]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        bank <= word_bank;
        addr <= word_addr;
        data <= fb_data;
      end

      assign queue_bank[6*b +: 6] = bank;
      assign queue_addr[9*b +: 9] = addr;
      assign queue_data[64*b +: 64] = data;
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      queue_valid <= 4'd0;
    else
      queue_valid <= (queue_valid & ~write_pick) | (free_pick & {4{take_word}});

  // banks
  wire [383:0] bank_rdata;
  wire [5:0]   bank_en;
  wire [5:0]   bank_we;
  wire [53:0]  bank_addr;
  reg  [5:0]   read_pending;

  generate
    for (b = 0; b < 6; b = b + 1) begin : port
      wire read_clk;
      reg  [63:0] read_data;

      assign bank_en[b] = rd_en[b] | write_bank[b];
      assign bank_we[b] = ~rd_en[b];
      assign bank_addr[9*b +: 9] = rd_en[b] ? rd_addr[9*b +: 9] : write_addr;

      clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_pending[b] & ~rd_hold),
        .scan_en (scan_en),
        .gclk    (read_clk)
      );

      always @(posedge read_clk)
        read_data <= bank_rdata[64*b +: 64];

      assign rd_data[64*b +: 64] = read_data;
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_pending <= 6'd0;
    else
      read_pending <= rd_en | (read_pending & {6{rd_hold}});

  sram_512x64 bank_ram0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[8:0]),
    .wdata (write_data),
    .rdata (bank_rdata[63:0])
  );

  sram_512x64 bank_ram1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[17:9]),
    .wdata (write_data),
    .rdata (bank_rdata[127:64])
  );

  sram_512x64 bank_ram2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[26:18]),
    .wdata (write_data),
    .rdata (bank_rdata[191:128])
  );

  sram_512x64 bank_ram3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[35:27]),
    .wdata (write_data),
    .rdata (bank_rdata[255:192])
  );

  sram_512x64 bank_ram4 (
    .clk   (clk),
    .en    (bank_en[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[44:36]),
    .wdata (write_data),
    .rdata (bank_rdata[319:256])
  );

  sram_512x64 bank_ram5 (
    .clk   (clk),
    .en    (bank_en[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[53:45]),
    .wdata (write_data),
    .rdata (bank_rdata[383:320])
  );

  // ring occupancy
  wire [4:0] close_rows;

  assign close_rows = head_written[4:0] - head_freed[4:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 5'd0;
      used <= 5'd0;
      row_open <= 1'b0;
    end else begin
      used <= used + {4'd0, reserve} - {4'd0, row_release} - {4'd0, give_back} - (level_close ? close_rows : 5'd0);
      row_open <= (row_open | take_word) & ~take_done & ~take_end;
      if (take_done)
        write_slot <= (write_slot == 5'd16) ? 5'd0 : write_slot + 5'd1;
    end
  end

  // level descriptors
  wire       shift;
  wire       to_tail;
  wire       start_head;
  wire       start_tail;
  wire       row_head;
  wire       row_tail;
  wire       end_head;
  wire       end_tail;

  assign shift = level_close;
  assign to_tail = shift ? 1'b0 : tail_valid;
  assign start_head = take_start & (shift ? ~tail_valid : ~head_valid);
  assign start_tail = take_start & ~start_head;
  assign row_tail = take_done & to_tail;
  assign row_head = take_done & ~to_tail;
  assign end_tail = take_end & to_tail;
  assign end_head = take_end & ~to_tail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_ended <= 1'b0;
      tail_ended <= 1'b0;
    end else begin
      head_valid <= (shift ? tail_valid : head_valid) | start_head;
      head_ended <= start_head ? 1'b0 : ((shift ? tail_ended : head_ended) | end_head);
      tail_valid <= (~shift & tail_valid) | start_tail;
      tail_ended <= start_tail ? 1'b0 : ((~shift & tail_ended) | end_tail);
    end
  end

  always @(posedge clk) begin
    if (start_head) begin
      head_number <= fb_data[18:14];
      head_cols <= fb_data[13:7];
      head_base <= write_slot;
    end else if (shift) begin
      head_number <= tail_number;
      head_cols <= tail_cols;
      head_base <= tail_base;
    end
    if (start_head)
      head_written <= 7'd0;
    else
      head_written <= (shift ? tail_written : head_written) + {6'd0, row_head};
    if (start_head | shift)
      head_freed <= 7'd0;
    else
      head_freed <= head_freed + {6'd0, row_release};
    if (end_head) begin
      head_cut <= fb_data[0];
      head_fc <= fb_data[14:8];
    end else if (shift) begin
      head_cut <= tail_cut;
      head_fc <= tail_fc;
    end
    if (start_tail) begin
      tail_number <= fb_data[18:14];
      tail_cols <= fb_data[13:7];
      tail_base <= write_slot;
      tail_written <= 7'd0;
    end else begin
      tail_written <= tail_written + {6'd0, row_tail};
    end
    if (end_tail) begin
      tail_cut <= fb_data[0];
      tail_fc <= fb_data[14:8];
    end
  end

  assign level_valid = head_valid;
  assign level_number = head_number;
  assign level_cols = head_cols;
  assign level_base = head_base;
  assign level_written = head_written;
  assign level_ended = head_ended;
  assign level_cut = head_cut;
  assign level_fc = head_fc;

endmodule
