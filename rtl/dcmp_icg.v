// Clock gate wrapper

module dcmp_icg (
    input  clk,
    input  en,
    input  scan_en,
    output gclk
);

    // gate the clock with the kit's latch-based cell
    ICGx1_ASAP7_75t_R u_cell (
        .GCLK (gclk),
        .ENA  (en),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
