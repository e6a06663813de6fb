// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD_NS = 0.943;
    localparam real APB_PERIOD_NS = 10.0;
    localparam real RESET_NS = 40.0;
    localparam LINES = 6;

    reg          core_clk = 1'b0;
    reg          apb_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          apb_rst_n = 1'b0;

    reg          mc_valid = 1'b0;
    reg  [255:0] mc_data = 256'd0;
    reg          mc_last = 1'b0;
    reg  [7:0]   mc_tag = 8'd0;
    reg  [2:0]   mc_region = 3'd0;
    reg          mc_raw = 1'b0;
    wire         mc_ready;
    wire         lc_valid;
    wire [255:0] lc_data;
    wire         lc_last;
    wire [7:0]   lc_tag;
    wire         lc_poison;
    reg          lc_ready = 1'b1;

    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    reg  [511:0] pt_in_data = 512'd0;
    reg  [63:0]  pt_in_be = 64'd0;
    wire [511:0] pt_out_data;
    wire [63:0]  pt_out_be;

    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    reg          armed = 1'b0;
    integer      errors = 0;
    integer      checked = 0;
    integer      lines_out = 0;
    integer      poisoned_out = 0;

    dcmp dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .mc_valid    (mc_valid),
        .mc_data     (mc_data),
        .mc_last     (mc_last),
        .mc_tag      (mc_tag),
        .mc_region   (mc_region),
        .mc_raw      (mc_raw),
        .mc_ready    (mc_ready),
        .lc_valid    (lc_valid),
        .lc_data     (lc_data),
        .lc_last     (lc_last),
        .lc_tag      (lc_tag),
        .lc_poison   (lc_poison),
        .lc_ready    (lc_ready),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .pt_in_data  (pt_in_data),
        .pt_in_be    (pt_in_be),
        .pt_out_data (pt_out_data),
        .pt_out_be   (pt_out_be),
        .scan_en     (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run both clocks
    // apb_clk rises first at 5 ns, so four of its edges fall inside the reset.
    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

    // report every unknown control output
    task automatic check_outputs(input string where);
        reg [7:0] unknown;
        unknown = {^mc_ready === 1'bx, ^lc_valid === 1'bx, ^lc_last === 1'bx, ^lc_poison === 1'bx,
                   ^apb_pready === 1'bx, ^apb_pslverr === 1'bx, ^pt_out_be === 1'bx, ^scan_out === 1'bx};
        checked = checked + 1;
        if (unknown != 8'd0) begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("XPROP FAIL: at %0.3f ns (%0s): unknown%0s%0s%0s%0s%0s%0s%0s%0s", $realtime, where,
                    unknown[7] ? " mc_ready" : "", unknown[6] ? " lc_valid" : "", unknown[5] ? " lc_last" : "",
                    unknown[4] ? " lc_poison" : "", unknown[3] ? " apb_pready" : "",
                    unknown[2] ? " apb_pslverr" : "", unknown[1] ? " pt_out_be" : "", unknown[0] ? " scan_out" : "");
            end
        end
    endtask

    // check in the middle of every cycle of either clock once reset has acted
    always @(negedge core_clk) begin
        if (armed) begin
            check_outputs("core_clk cycle");
        end
    end

    always @(negedge apb_clk) begin
        if (armed) begin
            check_outputs("apb_clk cycle");
        end
    end

    // count the lines released
    always @(negedge core_clk) begin
        if (armed && lc_valid === 1'b1 && lc_ready === 1'b1 && lc_last === 1'b1) begin
            lines_out = lines_out + 1;
            if (lc_poison === 1'b1) begin
                poisoned_out = poisoned_out + 1;
            end
        end
    end

    // move the pass-through enables every cycle
    always @(negedge core_clk) begin
        if (core_rst_n) begin
            pt_in_be <= {pt_in_be[62:0], ~pt_in_be[63]};
            pt_in_data <= {pt_in_data[510:0], pt_in_data[511] ^ pt_in_data[0] ^ 1'b1};
        end
    end

    // one APB access, started after an apb_clk edge
    task automatic apb_access(input bit write, input [11:0] address, input [31:0] wdata,
                              output [31:0] rdata, output bit error);
        integer wait_cycles;
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        wait_cycles = 0;
        @(posedge apb_clk);
        while (apb_pready !== 1'b1) begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > 40) begin
                $fatal(1, "XPROP FAIL: APB access to 0x%03h has no pready after 40 cycles", address);
            end
            @(posedge apb_clk);
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data);
        reg [31:0] rdata;
        bit error;
        apb_access(1'b1, address, data, rdata, error);
        if (error !== 1'b0) begin
            $fatal(1, "XPROP FAIL: APB write to 0x%03h ended in an error", address);
        end
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] want, input bit want_error);
        reg [31:0] rdata;
        bit error;
        apb_access(1'b0, address, 32'd0, rdata, error);
        if (error !== want_error || rdata !== want) begin
            $fatal(1, "XPROP FAIL: APB read of 0x%03h gave 0x%08h (error %0b), expected 0x%08h (error %0b)",
                address, rdata, error, want, want_error);
        end
        $display("xprop: APB read of 0x%03h gave 0x%08h, error %0b", address, rdata, error);
    endtask

    // one beat, accepted at the first edge at which mc_ready is high
    task automatic send_beat(input [255:0] data, input bit last, input [7:0] tag, input bit raw);
        integer wait_cycles;
        @(negedge core_clk);
        mc_valid = 1'b1;
        mc_data = data;
        mc_last = last;
        mc_tag = tag;
        mc_region = 3'd0;
        mc_raw = raw;
        #(CORE_PERIOD_NS / 8.0);
        wait_cycles = 0;
        while (mc_ready !== 1'b1) begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > 100) begin
                $fatal(1, "XPROP FAIL: line %0d refused for 100 cycles", tag);
            end
            @(negedge core_clk);
            #(CORE_PERIOD_NS / 8.0);
        end
        @(posedge core_clk);
    endtask

    task automatic send_line(input [511:0] line, input bit one_beat, input [7:0] tag, input bit raw);
        send_beat(line[255:0], one_beat, tag, raw);
        if (!one_beat) begin
            send_beat(line[511:256], 1'b1, tag, raw);
        end
        @(negedge core_clk);
        mc_valid = 1'b0;
        mc_last = 1'b0;
    endtask

    initial begin
        integer index;
        reg [511:0] line;

        // hold both resets for the specified time
        $display("xprop: both resets asserted for %0.1f ns, design state unknown", RESET_NS);
        #(RESET_NS - 0.5);
        armed = 1'b1;
        check_outputs("end of reset");
        $display("xprop: reset has acted, checking the control outputs in every cycle");
        #0.5;
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        // the core holds its reset 64 core_clk cycles more (about 63 ns with the
        // synchroniser), and the APB side sees the end two or three apb_clk edges later
        repeat (14) @(posedge apb_clk);

        // read, refuse and write over APB
        apb_expect(12'h000, 32'h44434D50, 1'b0);
        apb_expect(12'h0FC, 32'h00000000, 1'b1);
        apb_write(12'h040, 32'h00000100);
        apb_write(12'h080, 32'h00000000);
        for (index = 0; index < 16; index = index + 1) begin
            apb_write(12'h084, 32'hA5000000 | (index << 8) | index);
        end
        apb_expect(12'h020, 32'd16, 1'b0);
        $display("xprop: 16 dictionary words loaded");

        // send lines of each kind
        line = 512'd0;
        line[31:0] = 32'h0000FFFF;
        for (index = 0; index < 8; index = index + 1) begin
            line[32 + 32 * index +: 32] = 32'h01020304 * (index + 1);
        end
        send_line(line, 1'b0, 8'd0, 1'b0);

        line = 512'd0;
        send_line(line, 1'b1, 8'd1, 1'b0);

        line = 512'd0;
        line[31:0] = 32'h55555555;
        for (index = 0; index < 16; index = index + 1) begin
            line[32 + 6 * index +: 6] = index;
        end
        send_line(line, 1'b1, 8'd2, 1'b0);

        // hold the link for a while so that the skid fills
        lc_ready = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
            line[32 * index +: 32] = 32'hC0DE0000 + index;
        end
        send_line(line, 1'b0, 8'd3, 1'b1);

        send_line(line, 1'b1, 8'd4, 1'b1);

        line = 512'd0;
        line[31:0] = 32'hAAAAAAAA;
        for (index = 0; index < 16; index = index + 1) begin
            line[32 + 14 * index +: 14] = {index[7:0], index[5:0]};
        end
        send_line(line, 1'b1, 8'd5, 1'b0);
        repeat (12) @(negedge core_clk);
        lc_ready = 1'b1;

        // wait for every line, then read the counters
        for (index = 0; index < 200 && lines_out < LINES; index = index + 1) begin
            @(negedge core_clk);
        end
        repeat (8) @(posedge apb_clk);
        apb_expect(12'h010, LINES, 1'b0);
        apb_expect(12'h018, 32'd1, 1'b0);

        // check once more after the traffic
        check_outputs("end of traffic");
        armed = 1'b0;
        if (errors != 0) begin
            $fatal(1, "XPROP FAIL: %0d of %0d checks found an unknown control output", errors, checked);
        end
        if (lines_out != LINES || poisoned_out != 1) begin
            $fatal(1, "XPROP FAIL: %0d lines released (%0d poisoned), expected %0d (1 poisoned)",
                lines_out, poisoned_out, LINES);
        end
        $display("xprop: %0d lines released, %0d poisoned", lines_out, poisoned_out);
        $display("XPROP PASS: %0d checks, no unknown control output", checked);
        $finish;
    end

endmodule
