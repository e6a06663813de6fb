// Event counter of 32 bits whose upper 24 bits take their carry from a register
//
// A 32-bit increment built for area is a carry chain of about twenty gates,
// which made these counters the worst setup paths of the block (whole sign-off
// run r17, +31.3 ps at SS) though no data path goes through them. Here the low
// byte counts alone, and low_full, written together with the low byte, holds
// "the low byte is all ones". The upper 24 bits step with the event that wraps
// the low byte, so the longest carry chain is 24 bits long and starts at a
// register. low_full always equals &low, so the count is exact in every cycle.
module dcmp_counter (
    input         clk,
    input         clear,
    input         event_in,
    output [31:0] count
);

    reg [7:0]  low;
    reg [23:0] high;
    reg        low_full;

    // count, a clear winning over an event in the same cycle
    always @(posedge clk) begin
        if (clear) begin
            low <= 8'd0;
            high <= 24'd0;
            low_full <= 1'b0;
        end else if (event_in) begin
            low <= low + 8'd1;
            low_full <= (low == 8'hFE);
            if (low_full) begin
                high <= high + 24'd1;
            end
        end
    end

    assign count = {high, low};

endmodule
