// Two-flop synchroniser

module dcmp_sync (
    input  clk,
    input  d,
    output q
);

    reg first_stage;
    reg second_stage;

    // sample the foreign signal twice
    always @(posedge clk) begin
        first_stage <= d;
        second_stage <= first_stage;
    end

    assign q = second_stage;

endmodule
