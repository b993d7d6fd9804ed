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

    // Positions are one-hot and the fill count is a thermometer code, which leaves the read select
    // without a decoder and full and empty as single flops. det_ready arrives late from across the die
    // and only selects between next values formed from flops (read position, count, output register
    // and out_valid).
    reg              out_valid;
    reg  [47:0]      out_data;
    reg  [STORE-1:0] write_select;
    reg  [STORE-1:0] read_select;
    reg  [STORE-1:0] stored;

    wire store_empty = ~stored[0];
    wire full = out_valid & stored[STORE-1];

    // Parser first. The parser offers a record other than a stray-word record only once every
    // earlier level has its closing record in the queue, so an engine record that waits behind
    // such a record belongs to a later level.
    assign pr_ready = ~full;
    assign er_ready = ~full & ~pr_valid;

    wire        push = (er_valid | pr_valid) & ~full;
    wire [47:0] push_data = pr_valid ? pr_data : er_data;
    wire        take_push = ~out_valid & store_empty & push;
    wire        store_push = push & ~take_push;
    wire        take_stored = ~store_empty & (~out_valid | det_ready);
    wire        out_load = take_stored | take_push;
    wire        pop = out_valid & det_ready;

    // storage
    wire [47:0] selected [0:STORE];

    assign selected[0] = 48'd0;

    genvar i;
    generate
        for (i = 0; i < STORE; i = i + 1) begin : g_entry
            wire entry_clk;
            reg [47:0] entry;

            clock_gate u_gate (
                .clk     (clk),
                .en      (store_push & write_select[i]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign selected[i+1] = selected[i] | (entry & {48{read_select[i]}});
        end
    endgenerate

    // positions and count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= {{(STORE - 1){1'b0}}, 1'b1};
            read_select <= {{(STORE - 1){1'b0}}, 1'b1};
            stored <= {STORE{1'b0}};
        end else begin
            if (store_push) begin
                write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
            end

            if (take_stored) begin
                read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
            end

            if (store_push & ~take_stored) begin
                stored <= {stored[STORE-2:0], 1'b1};
            end else if (take_stored & ~store_push) begin
                stored <= {1'b0, stored[STORE-1:1]};
            end
        end
    end

    // output register
    wire out_clk;

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (out_load),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 48'd0;
        end else begin
            out_data <= store_empty ? push_data : selected[STORE];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= 1'b1;
        end else if (pop) begin
            out_valid <= 1'b0;
        end
    end

    assign det_valid = out_valid;
    assign det_data = out_data;

endmodule
