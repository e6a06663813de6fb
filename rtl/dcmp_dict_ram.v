// Dictionary bank wrapper

module dcmp_dict_ram (
    output [31:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [31:0] wd_in,
    input         clk,
    input         ce_in
);

    // place one 256x32 macro
    fakeram7_256x32 u_ram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
