// Header decode and code offsets

module dcmp_hdr (
    input          core_clk,
    input          rst_n,
    input          scan_en,
    input          line_valid,
    input  [511:0] line_data,
    input  [7:0]   line_tag,
    input  [2:0]   line_region,
    input          line_raw,
    input          line_one_beat,
    input  [111:0] line_sum4,
    input  [7:0]   region_en,
    input  [23:0]  region_map,
    output [511:0] extract_data,
    output [63:0]  lane_offset,
    output [15:0]  lane_type,
    output         pass_valid,
    output         pass_half,
    output [7:0]   pass_tag,
    output         pass_poison,
    output [2:0]   pass_dregion,
    output         ev_line,
    output         ev_raw,
    output         ev_poison
);

    reg          pass_a_q;
    reg          pass_b_q;
    reg          ev_raw_q;
    reg          ev_poison_q;
    reg  [511:0] extract_data_q;
    reg  [63:0]  lane_offset_q;
    reg  [15:0]  lane_type_q;
    reg  [63:0]  held_offset_q;
    reg  [15:0]  held_type_q;
    reg  [7:0]   pass_tag_q;
    reg          pass_poison_q;
    reg  [2:0]   pass_dregion_q;
    wire         extract_clock;
    wire         line_clock;
    wire         select_clock;

    wire [8:0]   sum4 [0:15];
    wire [8:0]   sum8 [0:15];
    wire [8:0]   sum16 [0:15];
    wire [8:0]   code_offset [0:15];
    wire [7:0]   word_offset [0:15];
    wire [1:0]   word_type [0:15];

    // finish the code sizes' Kogge-Stone prefix
    // The header's 16 units ride on word 0. sumN[i] covers words i - N + 1 to
    // i, so sum16[i] is the end of word i's code and the start of word i + 1's.
    // The input stage sums the first two levels as beat 0 comes in and
    // registers sum4 with the line (line_sum4, 7 bits a word).
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_prefix
            assign sum4[word] = {2'b00, line_sum4[7*word +: 7]};

            if (word >= 4) begin : g_add8
                assign sum8[word] = sum4[word] + sum4[word - 4];
            end else begin : g_keep8
                assign sum8[word] = sum4[word];
            end

            if (word >= 8) begin : g_add16
                assign sum16[word] = sum8[word] + sum8[word - 8];
            end else begin : g_keep16
                assign sum16[word] = sum8[word];
            end
        end
    endgenerate

    // check the line length
    wire [8:0] total = sum16[15];
    wire over_line = total > 9'd256;
    wire over_beat = total > 9'd128;
    wire length_error = ~line_raw & (over_line | (line_one_beat & over_beat));
    wire raw_error = line_raw & line_one_beat;

    // look up the region table
    wire [2:0] dregion = region_map[3*line_region +: 3];
    wire region_error = ~region_en[line_region];

    // poison the line on any decode error
    wire poison = length_error | raw_error | region_error;

    // form each word's offset and type
    // Offsets past the last shifter position belong to zero words or to a
    // poisoned line, whose types are forced to zero, so bit 8 is dropped.
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            localparam [7:0] RAW_OFFSET = 16 * word;

            if (word == 0) begin : g_first
                assign code_offset[word] = 9'd16;
            end else begin : g_next
                assign code_offset[word] = sum16[word - 1];
            end

            assign word_offset[word] = line_raw ? RAW_OFFSET : code_offset[word][7:0];
            assign word_type[word] = poison ? 2'b00 : line_raw ? 2'b11 : line_data[2*word +: 2];
        end
    endgenerate

    // pack pass A and pass B fields per lane
    wire [63:0] first_offset;
    wire [63:0] second_offset;
    wire [15:0] first_type;
    wire [15:0] second_type;
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign first_offset[8*lane +: 8] = word_offset[lane];
            assign second_offset[8*lane +: 8] = word_offset[lane + 8];
            assign first_type[2*lane +: 2] = word_type[lane];
            assign second_type[2*lane +: 2] = word_type[lane + 8];
        end
    endgenerate

    // step the two passes and the events
    always @(posedge core_clk) begin
        if (!rst_n) begin
            pass_a_q <= 1'b0;
            pass_b_q <= 1'b0;
            ev_raw_q <= 1'b0;
            ev_poison_q <= 1'b0;
        end else begin
            pass_a_q <= line_valid;
            pass_b_q <= pass_a_q;
            ev_raw_q <= line_valid & line_raw;
            ev_poison_q <= line_valid & poison;
        end
    end

    // move the line into the extract register
    dcmp_icg u_gate_extract (
        .clk     (core_clk),
        .en      (line_valid),
        .scan_en (scan_en),
        .gclk    (extract_clock)
    );

    always @(posedge extract_clock) begin
        extract_data_q <= line_data;
    end

    // register the line fields and pass B selects
    dcmp_icg u_gate_line (
        .clk     (core_clk),
        .en      (line_valid),
        .scan_en (scan_en),
        .gclk    (line_clock)
    );

    always @(posedge line_clock) begin
        held_offset_q <= second_offset;
        held_type_q <= second_type;
        pass_tag_q <= line_tag;
        pass_poison_q <= poison;
        pass_dregion_q <= dregion;
    end

    // load pass A selects at E1 and pass B selects at E2
    dcmp_icg u_gate_select (
        .clk     (core_clk),
        .en      (line_valid | pass_a_q),
        .scan_en (scan_en),
        .gclk    (select_clock)
    );

    always @(posedge select_clock) begin
        if (line_valid) begin
            lane_offset_q <= first_offset;
            lane_type_q <= first_type;
        end else begin
            lane_offset_q <= held_offset_q;
            lane_type_q <= held_type_q;
        end
    end

    // drive the extractor and the lanes
    assign extract_data = extract_data_q;
    assign lane_offset = lane_offset_q;
    assign lane_type = lane_type_q;
    assign pass_valid = pass_a_q | pass_b_q;
    assign pass_half = pass_b_q;
    assign pass_tag = pass_tag_q;
    assign pass_poison = pass_poison_q;
    assign pass_dregion = pass_dregion_q;

    // signal the line events at E1
    assign ev_line = pass_a_q;
    assign ev_raw = ev_raw_q;
    assign ev_poison = ev_poison_q;

endmodule
