module clock_gate (
    input  clk,
    input  en,
    input  scan_en,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (en),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
