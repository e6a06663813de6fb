// Behavioural model of fakeram7_256x34

module fakeram7_256x34 (
    output reg [33:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [33:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [33:0] memory [0:255];

    // write the whole word
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // register the read word
    // A write cycle does not read, so rd_out holds its last value then and
    // whenever ce_in is low.
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
