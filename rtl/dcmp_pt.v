// Pass-through bus stages

module dcmp_pt (
    input              core_clk,
    input              rst_n,
    input              scan_en,
    input      [511:0] pt_in_data,
    input      [63:0]  pt_in_be,
    output     [511:0] pt_out_data,
    output     [63:0]  pt_out_be
);

    reg  [63:0]  stage1_be;
    reg  [63:0]  stage2_be;
    wire [63:0]  stage1_clock;
    wire [63:0]  stage2_clock;
    wire [511:0] stage2_data;

    // load the byte enables every cycle
    always @(posedge core_clk) begin
        if (!rst_n) begin
            stage1_be <= 64'd0;
            stage2_be <= 64'd0;
        end else begin
            stage1_be <= pt_in_be;
            stage2_be <= stage1_be;
        end
    end

    // gate each data byte on its own enable
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_byte
            reg [7:0] stage1_byte;
            reg [7:0] stage2_byte;

            dcmp_icg u_stage1_gate (
                .clk     (core_clk),
                .en      (pt_in_be[byte_index]),
                .scan_en (scan_en),
                .gclk    (stage1_clock[byte_index])
            );

            dcmp_icg u_stage2_gate (
                .clk     (core_clk),
                .en      (stage1_be[byte_index]),
                .scan_en (scan_en),
                .gclk    (stage2_clock[byte_index])
            );

            always @(posedge stage1_clock[byte_index]) begin
                stage1_byte <= pt_in_data[8*byte_index +: 8];
            end

            always @(posedge stage2_clock[byte_index]) begin
                stage2_byte <= stage1_byte;
            end

            assign stage2_data[8*byte_index +: 8] = stage2_byte;
        end
    endgenerate

    // drive the south pins from stage 2
    assign pt_out_data = stage2_data;
    assign pt_out_be = stage2_be;

endmodule
