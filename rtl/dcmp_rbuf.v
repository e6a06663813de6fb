// Return buffer and in-order release

module dcmp_rbuf (
    input          core_clk,
    input          rst_n,
    input          scan_en,
    input          hl_valid,
    input          hl_half,
    input  [7:0]   hl_tag,
    input          hl_poison,
    input  [255:0] hl_data,
    input          lc_ready,
    output         lc_valid,
    output [255:0] lc_data,
    output         lc_last,
    output [7:0]   lc_tag,
    output         lc_poison,
    output reg     ev_drop,
    output reg     err_window,
    output reg     err_duplicate
);

    reg  [7:0]   next_tag;
    reg  [31:0]  next_slot;
    reg  [31:0]  valid_a;
    reg  [31:0]  valid_b;
    reg  [31:0]  poison;
    reg          accept_line;
    reg          read_half;
    reg          released;
    reg          read_valid;
    reg          read_last;
    reg  [7:0]   read_tag;
    reg          read_poison;
    wire [255:0] read_data;

    reg          output_valid;
    reg          skid0_valid;
    reg          skid1_valid;
    reg          output_select;
    reg          skid0_select;
    reg  [255:0] output_data;
    reg          output_last;
    reg  [7:0]   output_tag;
    reg          output_poison;
    reg  [255:0] skid0_data;
    reg          skid0_last;
    reg  [7:0]   skid0_tag;
    reg          skid0_poison;
    reg  [255:0] skid1_data;
    reg          skid1_last;
    reg  [7:0]   skid1_tag;
    reg          skid1_poison;
    wire         output_clock;
    wire         skid0_clock;
    wire         skid1_clock;

    // check the window and duplicates at half A
    // (hl_tag - next_tag) mod 256 < 32 holds when the upper bits match and the
    // slot is not behind next_tag, or the upper bits are one ahead and it is.
    wire       half_a = hl_valid & ~hl_half;
    wire       half_b = hl_valid & hl_half;
    wire [4:0] write_slot = hl_tag[4:0];
    wire [2:0] next_upper = next_tag[7:5];
    wire [2:0] following_upper = next_upper + 3'd1;
    wire       slot_ahead = (write_slot >= next_tag[4:0]);
    wire       same_upper = (hl_tag[7:5] == next_upper);
    wire       upper_ahead = (hl_tag[7:5] == following_upper);
    wire       in_window = slot_ahead ? same_upper : upper_ahead;
    wire       duplicate = valid_a[write_slot];
    wire       write_a = half_a & in_window & ~duplicate;
    wire       write_b = half_b & accept_line;
    wire       write_enable = write_a | write_b;
    wire [5:0] write_row = {write_slot, hl_half};

    // look up the next line through a one-hot slot pointer
    wire [4:0] read_slot = next_tag[4:0];
    wire       next_a_valid = |(valid_a & next_slot);
    wire       next_b_valid = |(valid_b & next_slot);
    wire       next_poison = |(poison & next_slot);
    wire       half_b_written = write_b & (write_slot == read_slot);

    // issue reads of the next line when the queue has room
    // Room counts the read in flight and assumes no beat leaves, so lc_ready
    // never reaches the macro pins. Three places keep one beat a cycle.
    wire       room = ~skid1_valid & ~(skid0_valid & read_valid);
    wire       issue_a = ~read_half & room & next_a_valid & (next_b_valid | half_b_written);
    wire       issue_b = read_half & room;
    wire       read_enable = issue_a | issue_b;
    wire [5:0] read_row = {read_slot, read_half};

    // clear the valid bits of a released line one cycle after its last read
    // The window has already moved past the slot, and under the 32-tag rule
    // its next tag cannot arrive before the line has left on lc.
    wire [31:0] previous_slot = {next_slot[0], next_slot[31:1]};

    // decode slot masks
    // Each slot tests its own valid bit for a duplicate, so the set path
    // avoids the slot multiplexer of write_a.
    wire [31:0] set_a;
    wire [31:0] set_b;
    wire [31:0] release_mask;

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
            assign set_a[slot] = half_a & in_window & (write_slot == slot) & ~valid_a[slot];
            assign set_b[slot] = write_b & (write_slot == slot);
            assign release_mask[slot] = released & previous_slot[slot];
        end
    endgenerate

    // store the half-lines
    genvar ram_index;
    generate
        for (ram_index = 0; ram_index < 4; ram_index = ram_index + 1) begin : g_ram
            dcmp_rbuf_ram u_ram (
                .rdata_out (read_data[64*ram_index +: 64]),
                .raddr_in  (read_row),
                .ren_in    (read_enable),
                .rclk      (core_clk),
                .waddr_in  (write_row),
                .wdata_in  (hl_data[64*ram_index +: 64]),
                .wmask_in  ({64{1'b1}}),
                .wen_in    (write_enable),
                .wclk      (core_clk)
            );
        end
    endgenerate

    // track valid halves, the release order and drops
    always @(posedge core_clk) begin
        if (!rst_n) begin
            next_tag <= 8'd0;
            next_slot <= 32'd1;
            valid_a <= 32'd0;
            valid_b <= 32'd0;
            accept_line <= 1'b0;
            read_half <= 1'b0;
            read_valid <= 1'b0;
            released <= 1'b0;
            ev_drop <= 1'b0;
            err_window <= 1'b0;
            err_duplicate <= 1'b0;
        end else begin
            valid_a <= (valid_a & ~release_mask) | set_a;
            valid_b <= (valid_b & ~release_mask) | set_b;
            accept_line <= write_a;
            read_valid <= read_enable;
            released <= issue_b;
            ev_drop <= half_a & ~write_a;
            err_window <= half_a & ~in_window;
            err_duplicate <= half_a & in_window & duplicate;
            if (issue_a) begin
                read_half <= 1'b1;
            end
            if (issue_b) begin
                read_half <= 1'b0;
                next_tag <= next_tag + 8'd1;
                next_slot <= {next_slot[30:0], next_slot[31]};
            end
        end
    end

    // keep the poison flag of each slot
    integer poison_index;
    always @(posedge core_clk) begin
        for (poison_index = 0; poison_index < 32; poison_index = poison_index + 1) begin
            if (set_a[poison_index]) begin
                poison[poison_index] <= hl_poison;
            end
        end
    end

    // register the fields of the read in flight
    always @(posedge core_clk) begin
        if (read_enable) begin
            read_last <= read_half;
            read_tag <= next_tag;
            read_poison <= next_poison;
        end
    end

    // place the arriving beat behind the beats already held
    wire pop = output_valid & lc_ready;
    wire arrive = read_valid;
    wire output_fill = arrive & (~output_valid | (pop & ~skid0_valid));
    wire skid0_fill = arrive & ((output_valid & ~skid0_valid & ~pop) | (skid0_valid & ~skid1_valid & pop));
    wire skid1_fill = arrive & skid0_valid & ~skid1_valid & ~pop;
    wire output_load = output_fill | (pop & skid0_valid);
    wire skid0_load = skid0_fill | (pop & skid1_valid);
    wire skid1_load = skid1_fill;

    // count the beats held
    // The select copies repeat the skid valid bits for the wide data
    // multiplexers, so that their fan-out stays off the gate enables.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            skid0_valid <= 1'b0;
            skid1_valid <= 1'b0;
            output_select <= 1'b0;
            skid0_select <= 1'b0;
        end else if (arrive & ~pop) begin
            output_valid <= 1'b1;
            skid0_valid <= output_valid;
            skid1_valid <= skid0_valid;
            output_select <= output_valid;
            skid0_select <= skid0_valid;
        end else if (pop & ~arrive) begin
            output_valid <= skid0_valid;
            skid0_valid <= skid1_valid;
            skid1_valid <= 1'b0;
            output_select <= skid1_valid;
            skid0_select <= 1'b0;
        end
    end

    // gate the queue registers on their loads
    // The output gate also opens in reset to clear the output fields.
    dcmp_icg u_output_gate (
        .clk     (core_clk),
        .en      (output_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    dcmp_icg u_skid0_gate (
        .clk     (core_clk),
        .en      (skid0_load),
        .scan_en (scan_en),
        .gclk    (skid0_clock)
    );

    dcmp_icg u_skid1_gate (
        .clk     (core_clk),
        .en      (skid1_load),
        .scan_en (scan_en),
        .gclk    (skid1_clock)
    );

    // load the output register
    always @(posedge output_clock) begin
        if (!rst_n) begin
            output_last <= 1'b0;
            output_tag <= 8'd0;
            output_poison <= 1'b0;
        end else if (output_select) begin
            output_last <= skid0_last;
            output_tag <= skid0_tag;
            output_poison <= skid0_poison;
        end else begin
            output_last <= read_last;
            output_tag <= read_tag;
            output_poison <= read_poison;
        end
    end

    always @(posedge output_clock) begin
        if (output_select) begin
            output_data <= skid0_data;
        end else begin
            output_data <= read_data;
        end
    end

    // load the first skid entry
    always @(posedge skid0_clock) begin
        if (skid0_select) begin
            skid0_data <= skid1_data;
            skid0_last <= skid1_last;
            skid0_tag <= skid1_tag;
            skid0_poison <= skid1_poison;
        end else begin
            skid0_data <= read_data;
            skid0_last <= read_last;
            skid0_tag <= read_tag;
            skid0_poison <= read_poison;
        end
    end

    // load the second skid entry
    always @(posedge skid1_clock) begin
        skid1_data <= read_data;
        skid1_last <= read_last;
        skid1_tag <= read_tag;
        skid1_poison <= read_poison;
    end

    // drive the link-controller outputs
    assign lc_valid = output_valid;
    assign lc_data = output_data;
    assign lc_last = output_last;
    assign lc_tag = output_tag;
    assign lc_poison = output_poison;

endmodule
