// Hold of a synchronised reset for a fixed number of cycles after it ends

module dcmp_reset_hold #(
    parameter CYCLES = 64
) (
    input  clk,
    input  rst_in_n,
    output rst_n
);

    localparam WIDTH = $clog2(CYCLES + 1);

    reg [WIDTH-1:0] count;
    reg             rst_n_q;

    // count the cycles since the reset ended; the output is a flop, so the
    // other clock domain can synchronise it
    always @(posedge clk) begin
        if (!rst_in_n) begin
            count <= {WIDTH{1'b0}};
            rst_n_q <= 1'b0;
        end else begin
            if (count != CYCLES[WIDTH-1:0]) begin
                count <= count + 1'b1;
            end
            rst_n_q <= (count == CYCLES[WIDTH-1:0]);
        end
    end

    assign rst_n = rst_n_q;

endmodule
