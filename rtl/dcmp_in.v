// Input stage and fill buffer

module dcmp_in (
    input          core_clk,
    input          rst_n,
    input          scan_en,
    input          mc_valid,
    input  [255:0] mc_data,
    input          mc_last,
    input  [7:0]   mc_tag,
    input  [2:0]   mc_region,
    input          mc_raw,
    output         mc_ready,
    input          dict_req,
    input  [31:0]  dict_data,
    output         dict_done,
    output         load_issue,
    output [31:0]  dict_write_data,
    output         line_valid,
    output [511:0] line_data,
    output [7:0]   line_tag,
    output [2:0]   line_region,
    output         line_raw,
    output         line_one_beat,
    output [111:0] line_sum4
);

    reg          second_beat_q;
    reg          ready_q;
    reg          end_block_q;
    reg          line_valid_q;
    reg          line_one_beat_q;
    reg  [255:0] fill_low_q;
    reg  [255:0] fill_high_q;
    reg  [7:0]   line_tag_q;
    reg  [2:0]   line_region_q;
    reg          line_raw_q;
    reg          load_wait_q;
    reg          load_slot_q;
    reg          load_issue_q;
    reg          load_write_q;
    reg          dict_done_q;
    reg  [31:0]  dict_write_data_q;
    reg  [111:0] line_sum4_q;
    wire         fill_low_clock;
    wire         fill_high_clock;
    wire         dict_write_data_clock;

    // classify the accepted beat
    wire accept = mc_valid & mc_ready;
    wire accept_first = accept & ~second_beat_q;
    wire accept_second = accept & second_beat_q;
    wire line_end = accept_second | (accept_first & mc_last);

    // sequence a dictionary load
    // Line ends are refused while a load waits, so a wait cycle with no line in
    // the fill buffer leaves no pass at the third edge after it. The load takes
    // the lane registers at that edge.
    wire load_idle = ~(load_wait_q | load_slot_q | load_issue_q | load_write_q | dict_done_q);
    wire load_start = load_idle & dict_req;
    wire slot_free = load_wait_q & ~line_valid_q;
    wire load_wait_next = load_start | (load_wait_q & ~slot_free);

    // refuse line ends after a line end and while a load waits
    wire end_block_next = line_end | load_wait_next;
    wire second_beat_next = (second_beat_q & ~accept_second) | (accept_first & ~mc_last);

    // update the handshake and load state
    always @(posedge core_clk) begin
        if (!rst_n) begin
            second_beat_q <= 1'b0;
            ready_q <= 1'b0;
            end_block_q <= 1'b0;
            line_valid_q <= 1'b0;
            load_wait_q <= 1'b0;
            load_slot_q <= 1'b0;
            load_issue_q <= 1'b0;
            load_write_q <= 1'b0;
            dict_done_q <= 1'b0;
        end else begin
            second_beat_q <= second_beat_next;
            ready_q <= ~(second_beat_next & end_block_next);
            end_block_q <= end_block_next;
            line_valid_q <= line_end;
            load_wait_q <= load_wait_next;
            load_slot_q <= slot_free;
            load_issue_q <= load_slot_q;
            load_write_q <= load_issue_q;
            dict_done_q <= load_write_q;
        end
    end

    // accept a line end only when the extract stage takes it next
    // A second beat always ends its line, so ready_q already refuses it while
    // line ends are blocked.
    assign mc_ready = ready_q & ~(mc_last & end_block_q);

    // mark a line that ended on its first beat
    always @(posedge core_clk) begin
        line_one_beat_q <= ~second_beat_q;
    end

    // gate the fill buffer halves by beat
    dcmp_icg u_gate_fill_low (
        .clk     (core_clk),
        .en      (accept_first),
        .scan_en (scan_en),
        .gclk    (fill_low_clock)
    );

    dcmp_icg u_gate_fill_high (
        .clk     (core_clk),
        .en      (accept_second),
        .scan_en (scan_en),
        .gclk    (fill_high_clock)
    );

    // start the header's prefix sum on beat 0
    // The header's 16 code types ride in beat 0's bits 31:0. Summing the code
    // sizes took the whole header stage at 869 ps (baseline groups "header
    // types" and "header offsets"), so the first two of its four levels run
    // here, as the beat comes in, and are registered with it: sum4[i] covers
    // words i - 3 to i (and the header's 16 units, for i < 4), at most 80
    // units, 7 bits. The header stage adds the last two levels.
    function [6:0] code_size;
        input [1:0] code_type;
        begin
            case (code_type)
                2'd1:    code_size = 7'd3;
                2'd2:    code_size = 7'd7;
                2'd3:    code_size = 7'd16;
                default: code_size = 7'd0;
            endcase
        end
    endfunction

    wire [6:0] size [0:15];
    wire [6:0] sum2 [0:15];
    wire [6:0] sum4 [0:15];
    wire [111:0] line_sum4_next;

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_prefix
            if (word == 0) begin : g_header
                assign size[word] = 7'd16 + code_size(mc_data[1:0]);
            end else begin : g_code
                assign size[word] = code_size(mc_data[2*word +: 2]);
            end

            if (word >= 1) begin : g_add2
                assign sum2[word] = size[word] + size[word - 1];
            end else begin : g_keep2
                assign sum2[word] = size[word];
            end

            if (word >= 2) begin : g_add4
                assign sum4[word] = sum2[word] + sum2[word - 2];
            end else begin : g_keep4
                assign sum4[word] = sum2[word];
            end

            assign line_sum4_next[7*word +: 7] = sum4[word];
        end
    endgenerate

    // register beat 0 with the line fields and its partial sums
    always @(posedge fill_low_clock) begin
        fill_low_q <= mc_data;
        line_tag_q <= mc_tag;
        line_region_q <= mc_region;
        line_raw_q <= mc_raw;
        line_sum4_q <= line_sum4_next;
    end

    // register beat 1
    always @(posedge fill_high_clock) begin
        fill_high_q <= mc_data;
    end

    // hold the dictionary word from the start of a load
    // The word changes only at a load start, at least four edges before the
    // macros write it and two edges after, so wd_in is stable around the write.
    dcmp_icg u_gate_dict_write_data (
        .clk     (core_clk),
        .en      (load_start),
        .scan_en (scan_en),
        .gclk    (dict_write_data_clock)
    );

    always @(posedge dict_write_data_clock) begin
        dict_write_data_q <= dict_data;
    end

    // drive the line to the header stage
    assign line_valid = line_valid_q;
    assign line_data = {fill_high_q, fill_low_q};
    assign line_tag = line_tag_q;
    assign line_region = line_region_q;
    assign line_raw = line_raw_q;
    assign line_one_beat = line_one_beat_q;
    assign line_sum4 = line_sum4_q;

    // drive the load to the lanes and the register block
    assign load_issue = load_issue_q;
    assign dict_write_data = dict_write_data_q;
    assign dict_done = dict_done_q;

endmodule
