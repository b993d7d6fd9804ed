module pix_fifo #(
    parameter DEPTH = 16
) (
    input         clk_pix,
    input         rst_pix_n,
    input         clk_core,
    input         rst_core_n,
    input         scan_en,

    input  [31:0] pix_data,
    input         pix_valid,
    output        pix_ready,

    output [31:0] ff_data,
    output        ff_valid,
    input         ff_ready,
    output        pix_reset_core
);

    localparam AW = $clog2(DEPTH);

    // crossed resets
    wire core_running_pix;
    wire pix_running_core;

    sync_2ff u_core_reset_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (rst_core_n),
        .q     (core_running_pix)
    );

    sync_2ff u_pix_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rst_pix_n),
        .q     (pix_running_core)
    );

    assign pix_reset_core = ~pix_running_core;

    // pointer crossings
    reg  [AW:0] write_gray;
    reg  [AW:0] read_gray;
    wire [AW:0] write_gray_core;
    wire [AW:0] read_gray_pix;

    sync_4ff #(.WIDTH(AW + 1)) u_write_pointer_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    sync_4ff #(.WIDTH(AW + 1)) u_read_pointer_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (read_gray),
        .q     (read_gray_pix)
    );

    // write side
    reg  [AW:0] write_binary;
    reg         ready_reg;
    wire [AW:0] write_binary_next = write_binary + 1'b1;
    wire [AW:0] write_gray_next = write_binary_next ^ (write_binary_next >> 1);
    wire [AW:0] full_pattern = {~read_gray_pix[AW:AW-1], read_gray_pix[AW-2:0]};
    wire        full_after_push = (write_gray_next == full_pattern);
    wire        full_after_hold = (write_gray == full_pattern);

    // pix_ready also drops with the crossed core reset itself, one edge before the write side clears
    assign pix_ready = ready_reg & core_running_pix;

    wire push = pix_valid & pix_ready;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            write_binary <= {(AW + 1){1'b0}};
            write_gray <= {(AW + 1){1'b0}};
            ready_reg <= 1'b0;
        end else if (!core_running_pix) begin
            write_binary <= {(AW + 1){1'b0}};
            write_gray <= {(AW + 1){1'b0}};
            ready_reg <= 1'b0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            ready_reg <= ~full_after_push;
        end else begin
            ready_reg <= ~full_after_hold;
        end
    end

    // storage
    wire [31:0] words [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_word
            wire word_clk;
            reg [31:0] word;

            clock_gate u_gate (
                .clk     (clk_pix),
                .en      (push && write_binary[AW-1:0] == i),
                .scan_en (scan_en),
                .gclk    (word_clk)
            );

            always @(posedge word_clk) begin
                word <= pix_data;
            end

            assign words[i] = word;
        end
    endgenerate

    // read side
    // The next two words wait in an output buffer that is refilled whenever it has room, so the parser
    // reads its words from flops and ff_ready never moves the pointer.
    reg  [AW:0] read_binary;
    reg  [1:0]  buffered;
    reg         head;
    wire [AW:0] read_binary_next = read_binary + 1'b1;
    wire        empty = (read_gray == write_gray_core);
    wire        refill = ~empty & ~buffered[1] & pix_running_core;
    wire        tail = head ^ buffered[0];
    wire [31:0] slots [0:1];

    // reads stop while the crossed pixel reset is high, which arrives before the cleared write pointer
    assign ff_valid = (buffered != 2'd0) & pix_running_core;
    assign ff_data = slots[head];

    wire pop = ff_valid & ff_ready;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_binary <= {(AW + 1){1'b0}};
            read_gray <= {(AW + 1){1'b0}};
        end else if (!pix_running_core) begin
            read_binary <= {(AW + 1){1'b0}};
            read_gray <= {(AW + 1){1'b0}};
        end else if (refill) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            buffered <= 2'd0;
            head <= 1'b0;
        end else if (!pix_running_core) begin
            buffered <= 2'd0;
            head <= 1'b0;
        end else begin
            buffered <= buffered + {1'b0, refill} - {1'b0, pop};
            if (pop) begin
                head <= ~head;
            end
        end
    end

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_slot
            wire slot_clk;
            reg [31:0] slot;

            clock_gate u_gate (
                .clk     (clk_core),
                .en      (refill && tail == i),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot <= words[read_binary[AW-1:0]];
            end

            assign slots[i] = slot;
        end
    endgenerate

endmodule
