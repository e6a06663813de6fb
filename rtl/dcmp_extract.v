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
    // Lane j takes word j in pass A and word j + 8 in pass B. Every code
    // takes at most 16 offset units, so word j + 8 starts at 16j + 144 or
    // less for any header, legal or not, and raw words start lower. Word 15
    // starts at 247 or less, or at 256, which the 8-bit offset keeps as 0,
    // so lane 7 stops at 247.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam LAST_OFFSET = (lane == LANES - 1) ? 247 : 16 * lane + 144;
            wire [7:0] offset = lane_offset[8*lane +: 8];

            dcmp_shifter #(
                .LAST_OFFSET (LAST_OFFSET)
            ) u_shifter (
                .line   (extract_data),
                .offset (offset),
                .code   (lane_code[32*lane +: 32])
            );

            // flag an offset past the lane's shifter
            // The offset registers load only with a line, so only a pass is checked.
            always @(posedge core_clk) begin
                if (pass_valid) begin
                    assert (offset <= LAST_OFFSET)
                        else $error("dcmp_extract: lane %0d offset %0d is past the shifter's last offset %0d",
                            lane, offset, LAST_OFFSET);
                end
            end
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
