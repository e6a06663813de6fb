// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input      [5:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             wclk
);

    reg [63:0] memory [0:63];

    // write the bits selected by the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // register the read word
    // A read of the row written at the same edge returns the old word. rdata_out
    // holds its last value while ren_in is low.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
