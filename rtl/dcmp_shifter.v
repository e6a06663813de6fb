// Lane code shifter

module dcmp_shifter #(
    parameter LAST_OFFSET = 255
) (
    input  [511:0] line,
    input  [7:0]   offset,
    output [31:0]  code
);

    // hold the line at each step, bits above 511 reading as zero
    wire [767:0] step [0:8];

    assign step[8] = {256'd0, line};

    // shift right by twice each offset bit, from the highest
    // A step moves only the low bits that an offset with its bit set, and at
    // most LAST_OFFSET, can still bring into the code. Higher bits pass
    // unshifted, so offsets past LAST_OFFSET give a wrong code.
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_step
            localparam WEIGHT = 1 << index;
            localparam REST = (LAST_OFFSET >= 2 * WEIGHT - 1) ? WEIGHT - 1 : LAST_OFFSET - WEIGHT;
            localparam MOVED = 2 * REST + 32;

            if (LAST_OFFSET >= WEIGHT) begin : g_shift
                wire [MOVED-1:0] kept = step[index + 1][MOVED-1:0];
                wire [MOVED-1:0] moved = step[index + 1][2 * WEIGHT +: MOVED];

                assign step[index] = {step[index + 1][767:MOVED], offset[index] ? moved : kept};
            end else begin : g_pass
                assign step[index] = step[index + 1];
            end
        end
    endgenerate

    assign code = step[0][31:0];

endmodule
