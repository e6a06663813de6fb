// Code extractor and lane control pipeline

module dcmp_extract (
    input          core_clk,
    input          rst_n,
    input          scan_en,
    input  [511:0] extract_data,
    input  [63:0]  lane_offset,
    output [255:0] lane_code,
    input          pass_valid,
    input          pass_half,
    input  [7:0]   pass_tag,
    input          pass_poison,
    output         command_valid,
    output         read_valid,
    output         hl_valid,
    output         hl_half,
    output [7:0]   hl_tag,
    output         hl_poison
);

    localparam LANES = 8;

    reg        command_valid_q;
    reg        command_half_q;
    reg  [7:0] command_tag_q;
    reg        command_poison_q;
    reg        read_valid_q;
    reg        read_half_q;
    reg  [7:0] read_tag_q;
    reg        read_poison_q;
    reg        hl_valid_q;
    reg        hl_half_q;
    reg  [7:0] hl_tag_q;
    reg        hl_poison_q;
    wire       command_clock;
    wire       read_clock;
    wire       hl_clock;

    // shift the line right by twice the lane's offset
    // Each step drops the bits that later steps can no longer reach, so the
    // widths fall from 286 to 32. Bits above 511 read as zero.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [7:0]   offset = lane_offset[8*lane +: 8];
            wire [285:0] step7;
            wire [157:0] step6;
            wire [93:0]  step5;
            wire [61:0]  step4;
            wire [45:0]  step3;
            wire [37:0]  step2;
            wire [33:0]  step1;
            wire [31:0]  step0;

            assign step7 = offset[7] ? {30'd0, extract_data[511:256]} : extract_data[285:0];
            assign step6 = offset[6] ? step7[285:128] : step7[157:0];
            assign step5 = offset[5] ? step6[157:64] : step6[93:0];
            assign step4 = offset[4] ? step5[93:32] : step5[61:0];
            assign step3 = offset[3] ? step4[61:16] : step4[45:0];
            assign step2 = offset[2] ? step3[45:8] : step3[37:0];
            assign step1 = offset[1] ? step2[37:4] : step2[33:0];
            assign step0 = offset[0] ? step1[33:2] : step1[31:0];

            assign lane_code[32*lane +: 32] = step0;
        end
    endgenerate

    // step the valid bits
    always @(posedge core_clk) begin
        if (!rst_n) begin
            command_valid_q <= 1'b0;
            read_valid_q <= 1'b0;
            hl_valid_q <= 1'b0;
        end else begin
            command_valid_q <= pass_valid;
            read_valid_q <= command_valid_q;
            hl_valid_q <= read_valid_q;
        end
    end

    // carry the pass fields beside the lane command registers
    dcmp_icg u_gate_command (
        .clk     (core_clk),
        .en      (pass_valid),
        .scan_en (scan_en),
        .gclk    (command_clock)
    );

    always @(posedge command_clock) begin
        command_half_q <= pass_half;
        command_tag_q <= pass_tag;
        command_poison_q <= pass_poison;
    end

    // carry them through the macro read
    dcmp_icg u_gate_read (
        .clk     (core_clk),
        .en      (command_valid_q),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always @(posedge read_clock) begin
        read_half_q <= command_half_q;
        read_tag_q <= command_tag_q;
        read_poison_q <= command_poison_q;
    end

    // register them beside the half-line register
    dcmp_icg u_gate_hl (
        .clk     (core_clk),
        .en      (read_valid_q),
        .scan_en (scan_en),
        .gclk    (hl_clock)
    );

    always @(posedge hl_clock) begin
        hl_half_q <= read_half_q;
        hl_tag_q <= read_tag_q;
        hl_poison_q <= read_poison_q;
    end

    // drive the lanes and the return buffer
    assign command_valid = command_valid_q;
    assign read_valid = read_valid_q;
    assign hl_valid = hl_valid_q;
    assign hl_half = hl_half_q;
    assign hl_tag = hl_tag_q;
    assign hl_poison = hl_poison_q;

endmodule
