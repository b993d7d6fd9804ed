`timescale 1ns/1ps

module reset_x_tb;

    reg         clk_core;
    reg         clk_pix;
    reg         rst_core_n;
    reg         rst_pix_n;
    reg  [31:0] pix_data;
    reg         pix_valid;
    wire        pix_ready;
    wire [47:0] det_data;
    wire        det_valid;
    reg         det_ready;
    wire [7:0]  scan_out;

    harmonium dut (
        .clk_core   (clk_core),
        .clk_pix    (clk_pix),
        .rst_core_n (rst_core_n),
        .rst_pix_n  (rst_pix_n),
        .pix_data   (pix_data),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .det_data   (det_data),
        .det_valid  (det_valid),
        .det_ready  (det_ready),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    integer core_edges_in_reset;
    integer pix_edges_in_reset;
    integer unknowns;
    integer records;
    integer sent;

    initial begin
        clk_core = 1'b0;
        #3.1;
        forever #4.3475 clk_core = ~clk_core;
    end

    initial begin
        clk_pix = 1'b0;
        forever #6.734 clk_pix = ~clk_pix;
    end

    // control outputs must be known once each reset has acted
    always @(posedge clk_core) begin
        if (core_edges_in_reset >= 2) begin
            if (det_valid !== 1'b0 && det_valid !== 1'b1) begin
                unknowns = unknowns + 1;
                $display("%0.1f ns: det_valid is %b", $realtime, det_valid);
            end else if (det_valid === 1'b1 && ^det_data === 1'bx) begin
                unknowns = unknowns + 1;
                $display("%0.1f ns: det_data is %h with det_valid high", $realtime, det_data);
            end
            if (det_valid === 1'b1 && det_ready === 1'b1) begin
                records = records + 1;
            end
        end
        if (!rst_core_n || core_edges_in_reset > 0) begin
            core_edges_in_reset = core_edges_in_reset + 1;
        end
    end

    always @(posedge clk_pix) begin
        if (pix_edges_in_reset >= 2 && pix_ready !== 1'b0 && pix_ready !== 1'b1) begin
            unknowns = unknowns + 1;
            $display("%0.1f ns: pix_ready is %b", $realtime, pix_ready);
        end
        if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
            sent = sent + 1;
        end
        if (!rst_pix_n || pix_edges_in_reset > 0) begin
            pix_edges_in_reset = pix_edges_in_reset + 1;
        end
    end

    // stray words and bad packets give records without any configuration
    task send(input [31:0] word);
        begin
            pix_data = word;
            pix_valid = 1'b1;
            @(posedge clk_pix);
            while (pix_ready !== 1'b1) begin
                @(posedge clk_pix);
            end
            #1;
            pix_valid = 1'b0;
            pix_data = 32'bx;
        end
    endtask

    initial begin
        core_edges_in_reset = 0;
        pix_edges_in_reset = 0;
        unknowns = 0;
        records = 0;
        sent = 0;
        pix_data = 32'bx;
        pix_valid = 1'b0;
        det_ready = 1'bx;
        rst_core_n = 1'bx;
        rst_pix_n = 1'bx;

        #20;
        rst_core_n = 1'b0;
        rst_pix_n = 1'b0;
        #(10 * 13.468);
        det_ready = 1'b1;
        rst_pix_n = 1'b1;
        rst_core_n = 1'b1;

        #2000;
        send(32'h00102030);
        send(32'hC0000001);
        send(32'hB0000001);
        send(32'h40000000);
        send(32'h80000001);
        send(32'hC0000000);
        #3000;

        if (records < 4) begin
            unknowns = unknowns + 1;
            $display("only %0d records after %0d words", records, sent);
        end
        if (unknowns != 0) begin
            $display("RESET X FAIL %0d unknown control outputs", unknowns);
        end else begin
            $display("RESET X PASS %0d words, %0d records", sent, records);
        end
        $finish;
    end

endmodule
