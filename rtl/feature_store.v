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

  // bank access registers
  reg  [5:0]  request_read;
  reg  [53:0] request_addr;
  reg  [3:0]  candidate;
  wire [3:0]  queue_free;

  assign queue_free = ~queue_valid;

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
  assign fb_ready = (fb_kind == K_WORD) ? ((|queue_free) & slot_ok) :
                    (fb_kind == K_DONE) ? (~(|queue_valid) & slot_ok) :
                    (fb_kind == K_START) ? (~head_valid | (head_ended & ~tail_valid)) : 1'b1;
  assign take = fb_valid & fb_ready;
  assign take_word = take & (fb_kind == K_WORD);
  assign take_start = take & (fb_kind == K_START);
  assign take_done = take & (fb_kind == K_DONE);
  assign take_end = take & (fb_kind == K_END);
  assign reserve = (take_word | take_done) & ~row_open;
  assign give_back = take_end & row_open;

  // free entry for a new word
  reg  [3:0] free_pick;
  reg  [3:0] seen_free;

  always @* begin
    seen_free = 4'd0;
    for (i = 0; i < 4; i = i + 1) begin
      free_pick[i] = queue_free[i] & ~(|seen_free);
      seen_free[i] = queue_free[i];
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

      always @(posedge entry_clk or negedge rst_n)
        if (!rst_n) begin
          bank <= 6'd0;
          addr <= 9'd0;
          data <= 64'd0;
        end else begin
          bank <= word_bank;
          addr <= word_addr;
          data <= fb_data;
        end

      assign queue_bank[6*b +: 6] = bank;
      assign queue_addr[9*b +: 9] = addr;
      assign queue_data[64*b +: 64] = data;
    end
  endgenerate

  // write candidate
  // One queued word at a time is offered, in turn, and written in a cycle in
  // which its bank has no read. The choice uses only registers, so it is made
  // in the access cycle itself. The turn moves on whether or not the word was
  // written, so a bank that is read back to back holds up only its own word.
  reg  [5:0]  candidate_bank;
  reg  [8:0]  candidate_addr;
  reg  [63:0] write_data;
  reg  [3:0]  pending;
  reg  [3:0]  candidate_next;
  wire        candidate_ok;
  wire [5:0]  bank_read;
  wire [5:0]  write_bank;
  wire        wrote;

  always @* begin
    candidate_bank = 6'd0;
    candidate_addr = 9'd0;
    write_data = 64'd0;
    for (i = 0; i < 4; i = i + 1) begin
      candidate_bank = candidate_bank | (queue_bank[6*i +: 6] & {6{candidate[i]}});
      candidate_addr = candidate_addr | (queue_addr[9*i +: 9] & {9{candidate[i]}});
      write_data = write_data | (queue_data[64*i +: 64] & {64{candidate[i]}});
    end
  end

  assign candidate_ok = |(candidate & queue_valid);
  assign bank_read = request_read & {6{~rd_hold}};
  assign write_bank = candidate_bank & ~bank_read & {6{candidate_ok}};
  assign wrote = |write_bank;

  always @* begin
    pending = (queue_valid & ~candidate) | (free_pick & {4{take_word}});
    candidate_next = candidate;
    for (i = 0; i < 4; i = i + 1) begin
      if (candidate[i]) begin
        if (pending[(i + 3) % 4])
          candidate_next = 4'd1 << ((i + 3) % 4);
        if (pending[(i + 2) % 4])
          candidate_next = 4'd1 << ((i + 2) % 4);
        if (pending[(i + 1) % 4])
          candidate_next = 4'd1 << ((i + 1) % 4);
      end
    end
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_valid <= 4'd0;
      candidate <= 4'd1;
    end else begin
      queue_valid <= (queue_valid & ~(candidate & {4{wrote}})) | (free_pick & {4{take_word}});
      candidate <= candidate_next;
    end

  // The engine's grant for the next cycle is held here, beside the macros.
  // A stall holds it and keeps the read from the macro until the engine moves.
  wire request_clk;

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (~rd_hold),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk or negedge rst_n)
    if (!rst_n) begin
      request_read <= 6'd0;
      request_addr <= 54'd0;
    end else begin
      request_read <= rd_en;
      request_addr <= rd_addr;
    end

  // banks
  wire [383:0] bank_rdata;
  wire [5:0]   bank_en;
  wire [53:0]  bank_addr;
  reg  [5:0]   read_pending;

  generate
    for (b = 0; b < 6; b = b + 1) begin : port
      wire read_clk;
      reg  [63:0] read_data;

      assign bank_en[b] = bank_read[b] | write_bank[b];
      assign bank_addr[9*b +: 9] = bank_read[b] ? request_addr[9*b +: 9] : candidate_addr;

      clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_pending[b] & ~rd_hold),
        .scan_en (scan_en),
        .gclk    (read_clk)
      );

      always @(posedge read_clk or negedge rst_n)
        if (!rst_n)
          read_data <= 64'd0;
        else
          read_data <= bank_rdata[64*b +: 64];

      assign rd_data[64*b +: 64] = read_data;
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_pending <= 6'd0;
    else
      read_pending <= bank_read | (read_pending & {6{rd_hold}});

  sram_512x64 bank_ram0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (write_bank[0]),
    .addr  (bank_addr[8:0]),
    .wdata (write_data),
    .rdata (bank_rdata[63:0])
  );

  sram_512x64 bank_ram1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (write_bank[1]),
    .addr  (bank_addr[17:9]),
    .wdata (write_data),
    .rdata (bank_rdata[127:64])
  );

  sram_512x64 bank_ram2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (write_bank[2]),
    .addr  (bank_addr[26:18]),
    .wdata (write_data),
    .rdata (bank_rdata[191:128])
  );

  sram_512x64 bank_ram3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (write_bank[3]),
    .addr  (bank_addr[35:27]),
    .wdata (write_data),
    .rdata (bank_rdata[255:192])
  );

  sram_512x64 bank_ram4 (
    .clk   (clk),
    .en    (bank_en[4]),
    .we    (write_bank[4]),
    .addr  (bank_addr[44:36]),
    .wdata (write_data),
    .rdata (bank_rdata[319:256])
  );

  sram_512x64 bank_ram5 (
    .clk   (clk),
    .en    (bank_en[5]),
    .we    (write_bank[5]),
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_number <= 5'd0;
      head_cols <= 7'd0;
      head_base <= 5'd0;
      head_written <= 7'd0;
      head_freed <= 7'd0;
      head_cut <= 1'b0;
      head_fc <= 7'd0;
      tail_number <= 5'd0;
      tail_cols <= 7'd0;
      tail_base <= 5'd0;
      tail_written <= 7'd0;
      tail_cut <= 1'b0;
      tail_fc <= 7'd0;
    end else begin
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
