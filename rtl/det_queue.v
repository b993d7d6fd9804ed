module det_queue (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         er_valid,
    output        er_ready,
    input  [47:0] er_data,

    input         pr_valid,
    output        pr_ready,
    input  [47:0] pr_data,

    output        det_valid,
    input         det_ready,
    output [47:0] det_data
);

    // the output register holds the oldest record, so the queue stores one record fewer
    localparam STORE = 15;

    reg         out_valid;
    reg  [47:0] out_data;
    reg  [3:0]  write_index;
    reg  [3:0]  read_index;
    reg  [3:0]  stored;

    wire full = out_valid & (stored == STORE);
    wire store_empty = (stored == 4'd0);

    // engine first
    assign er_ready = ~full;
    assign pr_ready = ~full & ~er_valid;

    wire        push = (er_valid | pr_valid) & ~full;
    wire [47:0] push_data = er_valid ? er_data : pr_data;
    wire        pop = out_valid & det_ready;
    wire        out_free = ~out_valid | pop;
    wire        take_stored = out_free & ~store_empty;
    wire        take_push = ~out_valid & store_empty & push;
    wire        store_push = push & ~take_push;

    // storage
    wire [47:0] entries [0:STORE-1];

    genvar i;
    generate
        for (i = 0; i < STORE; i = i + 1) begin : g_entry
            wire entry_clk;
            reg [47:0] entry;

            clock_gate u_gate (
                .clk     (clk),
                .en      (store_push && write_index == i),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign entries[i] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 4'd0;
            read_index <= 4'd0;
            stored <= 4'd0;
        end else begin
            if (store_push) begin
                write_index <= (write_index == STORE - 1) ? 4'd0 : write_index + 4'd1;
            end

            if (take_stored) begin
                read_index <= (read_index == STORE - 1) ? 4'd0 : read_index + 4'd1;
            end

            if (store_push & ~take_stored) begin
                stored <= stored + 4'd1;
            end else if (take_stored & ~store_push) begin
                stored <= stored - 4'd1;
            end
        end
    end

    // output register
    wire out_clk;

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (take_stored | take_push),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 48'd0;
        end else begin
            out_data <= take_stored ? entries[read_index] : push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (take_stored | take_push) begin
            out_valid <= 1'b1;
        end else if (pop) begin
            out_valid <= 1'b0;
        end
    end

    assign det_valid = out_valid;
    assign det_data = out_data;

endmodule
