// Event counter of 32 bits in four bytes, each carry taken from registers
//
// Built as one 32-bit increment, or as a low byte and a 24-bit upper increment,
// the count's carry chain was as long as synthesis chose to make it: the upper
// increment was a chain of about twenty gates, the worst setup path of the
// block at 943 ps and 46 ps short at 869 ps (baseline group "event counters'
// upper increment"). Here each byte counts alone, and full[k], written together
// with byte k, holds "byte k is all ones". Byte k steps with an event when
// bytes 0 to k - 1 are all ones, so the deepest carry is an AND of the event
// and three registers, and the longest increment is 8 bits from a register,
// whatever synthesis does. full[k] always equals &byte k, so the count is exact
// in every cycle, through the wrap from all ones to zero.
module dcmp_counter (
    input         clk,
    input         clear,
    input         event_in,
    output [31:0] count
);

    reg [7:0] byte0;
    reg [7:0] byte1;
    reg [7:0] byte2;
    reg [7:0] byte3;
    reg [2:0] full;

    // step each byte when the event carries into it
    wire step1 = event_in & full[0];
    wire step2 = step1 & full[1];
    wire step3 = step2 & full[2];

    // count, a clear winning over an event in the same cycle
    always @(posedge clk) begin
        if (clear) begin
            byte0 <= 8'd0;
            byte1 <= 8'd0;
            byte2 <= 8'd0;
            byte3 <= 8'd0;
            full <= 3'b000;
        end else begin
            if (event_in) begin
                byte0 <= byte0 + 8'd1;
                full[0] <= (byte0 == 8'hFE);
            end
            if (step1) begin
                byte1 <= byte1 + 8'd1;
                full[1] <= (byte1 == 8'hFE);
            end
            if (step2) begin
                byte2 <= byte2 + 8'd1;
                full[2] <= (byte2 == 8'hFE);
            end
            if (step3) begin
                byte3 <= byte3 + 8'd1;
            end
        end
    end

    assign count = {byte3, byte2, byte1, byte0};

endmodule
