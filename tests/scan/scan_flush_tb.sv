// Scan flush of the stitched netlist

`timescale 1ns/1ps

module scan_flush_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 2048;
    localparam MARK = 8;
    localparam MARGIN = 64;
    localparam PERIOD_NS = 10.0;

    reg          core_clk = 1'b0;
    reg          apb_clk = 1'b0;
    reg  [15:0]  scan_in = 16'h0000;
    wire [15:0]  scan_out;

    wire         mc_ready;
    wire         lc_valid;
    wire [255:0] lc_data;
    wire         lc_last;
    wire [7:0]   lc_tag;
    wire         lc_poison;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [511:0] pt_out_data;
    wire [63:0]  pt_out_be;

    // expected chains, from the netlist trace
    reg [7:0]    clock_of [0:CHAINS-1];
    integer      length_of [0:CHAINS-1];
    reg          inversion_of [0:CHAINS-1];

    // scan_out of each chain, sampled before each edge of its clock
    reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];

    integer      failures = 0;
    integer      core_cycles = 0;
    integer      apb_cycles = 0;

    // hold every functional input at 0 and both resets asserted
    // Shift does not depend on them, since SE selects SI in every scan flop.
    dcmp dut (
        .core_clk    (core_clk),
        .core_rst_n  (1'b0),
        .mc_valid    (1'b0),
        .mc_data     (256'd0),
        .mc_last     (1'b0),
        .mc_tag      (8'd0),
        .mc_region   (3'd0),
        .mc_raw      (1'b0),
        .mc_ready    (mc_ready),
        .lc_valid    (lc_valid),
        .lc_data     (lc_data),
        .lc_last     (lc_last),
        .lc_tag      (lc_tag),
        .lc_poison   (lc_poison),
        .lc_ready    (1'b0),
        .apb_clk     (apb_clk),
        .apb_rst_n   (1'b0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .pt_in_data  (512'd0),
        .pt_in_be    (64'd0),
        .pt_out_data (pt_out_data),
        .pt_out_be   (pt_out_be),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // input bit of chain k at cycle t: 0011 repeated, inverted once at the chain's own marker cycle
    function automatic reg pattern(input integer k, input integer t);
        pattern = t[1] ^ (t == MARK + k);
    endfunction

    // read the expected chains
    task automatic read_expect(input string path);
        integer file;
        integer k;
        integer count;
        string clock;
        integer length;
        integer inversion;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN FAIL: cannot read %s", path);
        end
        for (k = 0; k < CHAINS; k = k + 1) begin
            length_of[k] = -1;
        end
        while ($fscanf(file, "%d %s %d %d", k, clock, length, inversion) == 4) begin
            clock_of[k] = (clock == "apb_clk") ? 8'd1 : 8'd0;
            length_of[k] = length;
            inversion_of[k] = inversion[0];
        end
        $fclose(file);
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (length_of[k] < 1) begin
                $fatal(1, "SCAN FAIL: no expected length for chain %0d in %s", k, path);
            end
        end
    endtask

    // shift one domain's chains for a number of cycles of its clock
    // The other clock stays low, so a flop on the wrong clock stops its chain.
    task automatic shift(input integer domain, input integer cycles);
        integer t;
        integer k;
        for (t = 0; t < cycles; t = t + 1) begin
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (clock_of[k] == domain) begin
                    scan_in[k] = pattern(k, t);
                end
            end
            #(PERIOD_NS * 0.4);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (clock_of[k] == domain) begin
                    seen[k][t] = scan_out[k];
                end
            end
            #(PERIOD_NS * 0.1);
            if (domain == 0) begin
                core_clk = 1'b1;
            end else begin
                apb_clk = 1'b1;
            end
            #(PERIOD_NS * 0.5);
            core_clk = 1'b0;
            apb_clk = 1'b0;
        end
    endtask

    // find the delay and inversion at which the input stream reappears at scan_out
    // The marker makes the answer unique; an unknown bit after the delay hits nothing.
    task automatic measure(input integer k, input integer cycles);
        integer delay;
        integer inversion;
        integer t;
        integer hits;
        integer found_delay;
        integer found_inversion;
        reg     match;
        hits = 0;
        found_delay = -1;
        found_inversion = -1;
        for (delay = 1; delay < cycles - MARK - CHAINS; delay = delay + 1) begin
            for (inversion = 0; inversion < 2; inversion = inversion + 1) begin
                match = 1'b1;
                for (t = delay; t < cycles && match; t = t + 1) begin
                    if (seen[k][t] !== (pattern(k, t - delay) ^ inversion[0])) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    hits = hits + 1;
                    found_delay = delay;
                    found_inversion = inversion;
                end
            end
        end
        if (hits != 1) begin
            $display("SCAN FAIL: chain %0d: the pattern never leaves scan_out[%0d] whole (%0d matches), expected %0d flops",
                k, k, hits, length_of[k]);
            failures = failures + 1;
        end else if (found_delay != length_of[k] || found_inversion != inversion_of[k]) begin
            $display("SCAN FAIL: chain %0d: %0d flops %0s measured, %0d flops %0s expected",
                k, found_delay, found_inversion ? "inverted" : "true", length_of[k],
                inversion_of[k] ? "inverted" : "true");
            failures = failures + 1;
        end else begin
            $display("scan: chain %2d on %0s: %4d flops, output %0s, as expected", k,
                clock_of[k] ? "apb_clk" : "core_clk", found_delay, found_inversion ? "inverted" : "true");
        end
    endtask

    initial begin
        string path;
        integer k;
        integer longest [0:1];

        if (!$value$plusargs("expect=%s", path)) begin
            $fatal(1, "SCAN FAIL: no +expect=FILE");
        end
        read_expect(path);

        // size each domain's run to its longest chain
        longest[0] = 0;
        longest[1] = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (length_of[k] > longest[clock_of[k]]) begin
                longest[clock_of[k]] = length_of[k];
            end
        end
        core_cycles = longest[0] + MARK + CHAINS + MARGIN;
        apb_cycles = longest[1] + MARK + CHAINS + MARGIN;
        if (core_cycles > MAX_CYCLES || apb_cycles > MAX_CYCLES) begin
            $fatal(1, "SCAN FAIL: a chain is longer than the bench's %0d cycles", MAX_CYCLES);
        end

        // shift the core chains, then the APB chains
        $display("scan: shifting chains on core_clk for %0d cycles", core_cycles);
        shift(0, core_cycles);
        $display("scan: shifting chains on apb_clk for %0d cycles", apb_cycles);
        shift(1, apb_cycles);

        // compare every chain with its expected length and inversion
        for (k = 0; k < CHAINS; k = k + 1) begin
            measure(k, clock_of[k] ? apb_cycles : core_cycles);
        end
        if (failures != 0) begin
            $fatal(1, "SCAN FAIL: %0d of %0d chains failed", failures, CHAINS);
        end
        $display("SCAN PASS: %0d chains flushed", CHAINS);
        $finish;
    end

endmodule
