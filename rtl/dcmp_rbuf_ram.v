// Return buffer macro wrapper

module dcmp_rbuf_ram (
    output [63:0] rdata_out,
    input  [5:0]  raddr_in,
    input         ren_in,
    input         rclk,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    input         wen_in,
    input         wclk
);

    fakeregfile_64x64 u_macro (
        .rdata_out (rdata_out),
        .raddr_in  (raddr_in),
        .ren_in    (ren_in),
        .rclk      (rclk),
        .waddr_in  (waddr_in),
        .wdata_in  (wdata_in),
        .wmask_in  (wmask_in),
        .wen_in    (wen_in),
        .wclk      (wclk)
    );

endmodule
