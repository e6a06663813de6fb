// dcmp top-level testbench

module dcmp_tb;

    // register map
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CONTROL    = 12'h004;
    localparam logic [11:0] ADDR_STATUS     = 12'h008;
    localparam logic [11:0] ADDR_LINES      = 12'h010;
    localparam logic [11:0] ADDR_RAW_LINES  = 12'h014;
    localparam logic [11:0] ADDR_POISONED   = 12'h018;
    localparam logic [11:0] ADDR_DROPPED    = 12'h01C;
    localparam logic [11:0] ADDR_DICT_WORDS = 12'h020;
    localparam logic [11:0] ADDR_REGION     = 12'h040;
    localparam logic [11:0] ADDR_DICT_ADDR  = 12'h080;
    localparam logic [11:0] ADDR_DICT_DATA  = 12'h084;
    localparam logic [31:0] ID_VALUE        = 32'h44434D50;

    // vector sets
    localparam int SET_RANDOM    = 0;
    localparam int SET_WORKLOAD  = 1;
    localparam int SET_ONEBEAT   = 2;
    localparam int SET_RAW       = 3;
    localparam int SET_EDGE      = 4;
    localparam int SET_MALFORMED = 5;
    localparam int SET_REGIONS   = 6;
    localparam int SET_RELOAD    = 7;
    localparam int SET_REMAP     = 8;
    localparam int SETS          = 9;
    localparam int POOL          = 8192;

    // lc_ready patterns
    localparam int LC_HIGH   = 0;
    localparam int LC_RANDOM = 1;
    localparam int LC_LOW    = 2;
    localparam int LC_BURST  = 3;

    // limits
    localparam int LATENCY_BOUND   = 9;
    localparam int THROUGHPUT_GOAL = 500;
    localparam int WINDOW          = 32;
    localparam int APB_TIMEOUT     = 100;
    localparam int APB_MAX_WAITS   = 8;
    localparam int HANG_CYCLES     = 60000;

    // run settings
    string       test_name;
    string       cases_dir;
    int unsigned seed;
    real         core_period_ns;
    real         core_high_ns;
    real         core_low_ns;
    longint      cycle_limit;
    int          CORE_RESET_HOLD = 64;  // core_clk cycles that the core holds its reset after the pin

    // dut ports
    logic          core_clk;
    logic          core_rst_n;
    logic          mc_valid;
    logic [255:0]  mc_data;
    logic          mc_last;
    logic [7:0]    mc_tag;
    logic [2:0]    mc_region;
    logic          mc_raw;
    wire           mc_ready;
    wire           lc_valid;
    wire  [255:0]  lc_data;
    wire           lc_last;
    wire  [7:0]    lc_tag;
    wire           lc_poison;
    logic          lc_ready;
    logic          apb_clk;
    logic          apb_rst_n;
    logic          apb_psel;
    logic          apb_penable;
    logic          apb_pwrite;
    logic [11:0]   apb_paddr;
    logic [31:0]   apb_pwdata;
    wire  [31:0]   apb_prdata;
    wire           apb_pready;
    wire           apb_pslverr;
    logic [511:0]  pt_in_data;
    logic [63:0]   pt_in_be;
    wire  [511:0]  pt_out_data;
    wire  [63:0]   pt_out_be;
    logic          scan_en;
    logic [15:0]   scan_in;
    wire  [15:0]   scan_out;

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
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // errors and progress

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0d at cycle %0d (%0.3f ns): %s", errors, cyc, $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void fatal(input string message);
        errors++;
        $display("ERROR %0d at cycle %0d (%0.3f ns): %s", errors, cyc, $realtime, message);
        $display("BENCH FAIL: %s", message);
        $finish;
    endfunction

    // ------------------------------------------------------------------
    // clocks

    // The bench drives every input on the falling edge and samples on the
    // rising edge, because Verilator runs nonblocking assignments of initial
    // code as blocking ones and would race the design's flops.
    initial begin
        core_clk = 1'b0;
        core_period_ns = 0.943;
        if ($value$plusargs("period_ns=%f", core_period_ns)) begin
            $display("core_clk period %0.4f ns", core_period_ns);
        end
        core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
        core_low_ns = core_period_ns - core_high_ns;
        forever begin
            #(core_low_ns) core_clk = 1'b1;
            #(core_high_ns) core_clk = 1'b0;
        end
    end

    // run apb_clk at 10 ns with a phase unrelated to core_clk
    initial begin
        apb_clk = 1'b0;
        #3.217;
        forever begin
            #5.0 apb_clk = 1'b1;
            #5.0 apb_clk = 1'b0;
        end
    end

    // count core cycles
    longint cyc = 0;
    always @(posedge core_clk) begin
        cyc <= cyc + 1;
    end

    // ------------------------------------------------------------------
    // vectors

    logic [511:0] vec_in   [0:POOL-1];
    logic [511:0] vec_out  [0:POOL-1];
    logic [31:0]  vec_meta [0:POOL-1];
    logic [31:0]  dict_first  [0:511];
    logic [31:0]  dict_second [0:511];
    logic [31:0]  set_regions [0:SETS*8-1];
    logic [31:0]  region_file [0:7];
    int           set_base [0:SETS-1];
    int           set_len  [0:SETS-1];
    string        set_name [0:SETS-1];

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic require_file(input string path, output bit ok);
        ok = file_exists(path);
        if (!ok) begin
            fail({"missing vector file ", path});
        end
    endtask

    task automatic load_vectors();
        int    next;
        bit    ok;
        string stem;
        set_name[SET_RANDOM]    = "random";
        set_name[SET_WORKLOAD]  = "workload";
        set_name[SET_ONEBEAT]   = "onebeat";
        set_name[SET_RAW]       = "raw";
        set_name[SET_EDGE]      = "edge";
        set_name[SET_MALFORMED] = "malformed";
        set_name[SET_REGIONS]   = "regions";
        set_name[SET_RELOAD]    = "reload";
        set_name[SET_REMAP]     = "remap";
        for (int i = 0; i < POOL; i++) begin
            vec_meta[i] = 32'hFFFFFFFF;
        end

        // read both dictionaries
        require_file({cases_dir, "/dict.hex"}, ok);
        if (ok) begin
            $readmemh({cases_dir, "/dict.hex"}, dict_first);
        end
        require_file({cases_dir, "/dict2.hex"}, ok);
        if (ok) begin
            $readmemh({cases_dir, "/dict2.hex"}, dict_second);
        end

        // read each set after the previous one in the pool
        next = 0;
        for (int s = 0; s < SETS; s++) begin
            stem = {cases_dir, "/", set_name[s]};
            set_base[s] = next;
            set_len[s] = 0;
            require_file({stem, ".in.hex"}, ok);
            if (ok) begin
                $readmemh({stem, ".in.hex"}, vec_in, next);
            end
            require_file({stem, ".out.hex"}, ok);
            if (ok) begin
                $readmemh({stem, ".out.hex"}, vec_out, next);
            end
            require_file({stem, ".meta.hex"}, ok);
            if (ok) begin
                $readmemh({stem, ".meta.hex"}, vec_meta, next);
            end
            while (next + set_len[s] < POOL && vec_meta[next + set_len[s]] != 32'hFFFFFFFF) begin
                set_len[s]++;
            end
            if (set_len[s] == 0) begin
                fail({"vector set ", set_name[s], " is empty"});
            end
            next = next + set_len[s] + 1;

            // take the region table written before the set
            require_file({stem, ".regions.hex"}, ok);
            if (ok) begin
                $readmemh({stem, ".regions.hex"}, region_file);
            end
            for (int r = 0; r < 8; r++) begin
                set_regions[s * 8 + r] = region_file[r];
            end
        end
        $display("vectors: %0d lines in %0d sets from %s", next - SETS, SETS, cases_dir);
    endtask

    function automatic int vec_index(input int set, input int line);
        return set_base[set] + (line % set_len[set]);
    endfunction

    function automatic string vec_label(input int index);
        for (int s = 0; s < SETS; s++) begin
            if (index >= set_base[s] && index < set_base[s] + set_len[s]) begin
                return $sformatf("%s line %0d", set_name[s], index - set_base[s]);
            end
        end
        return $sformatf("vector %0d", index);
    endfunction

    function automatic logic [2:0] meta_region(input int index);
        return vec_meta[index][10:8];
    endfunction

    function automatic bit meta_raw(input int index);
        return vec_meta[index][11];
    endfunction

    function automatic bit meta_one_beat(input int index);
        return vec_meta[index][12];
    endfunction

    function automatic bit meta_poison(input int index);
        return vec_meta[index][13];
    endfunction

    function automatic bit meta_no_dict(input int index);
        return vec_meta[index][14] | vec_meta[index][11] | vec_meta[index][13];
    endfunction

    function automatic logic [255:0] random256();
        logic [255:0] value;
        for (int i = 0; i < 8; i++) begin
            value[32*i +: 32] = $urandom;
        end
        return value;
    endfunction

    // ------------------------------------------------------------------
    // resets

    bit      core_abort = 1'b0;
    realtime core_release_time = 0.0;
    longint  core_release_cycle = 0;
    bit     core_quiet = 1'b0;
    bit     apb_abort  = 1'b0;
    int     core_low_edges = 0;
    int     core_high_edges = 0;
    int     apb_low_edges = 0;

    // count edges of each reset as the design sees them
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_low_edges <= core_low_edges + 1;
            core_high_edges <= 0;
        end
        else begin
            core_high_edges <= core_high_edges + 1;
            core_low_edges <= 0;
        end
    end

    // pready low while the APB side is in reset
    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            apb_low_edges <= apb_low_edges + 1;
        end
        else begin
            apb_low_edges <= 0;
        end
        if (apb_low_edges >= 3 && apb_pready !== 1'b0) begin
            fail("apb_pready is not low during APB reset");
        end
    end

    // ------------------------------------------------------------------
    // tag issuer and line records

    logic [7:0]   issue_tag = 8'd0;
    logic [7:0]   next_rx_tag = 8'd0;
    int           in_flight = 0;
    bit           line_busy    [0:255];
    bit           line_sent    [0:255];
    bit           line_check   [0:255];
    bit           line_zero    [0:255];
    int           line_vec     [0:255];
    longint       line_e0      [0:255];
    realtime      line_e0_time [0:255];
    longint       tags_issued = 0;
    int           lines_sent = 0;
    longint       lines_released = 0;
    int           lines_checked = 0;
    int           lines_skipped = 0;
    int           lines_lost = 0;
    longint       last_release_cycle = -100;

    // line driver options
    int           gap_pct = 0;
    int           gap_max = 4;
    bit           beat1_noise = 1'b0;
    bit           beat1_no_last = 1'b0;
    bit           log_e0 = 1'b0;
    longint       e0_log [$];
    realtime      e0_time_log [$];

    task automatic forget_lines();
        for (int t = 0; t < 256; t++) begin
            if (line_busy[t] && line_sent[t]) begin
                lines_lost++;
            end
            line_busy[t] = 1'b0;
            line_sent[t] = 1'b0;
        end
        issue_tag = 8'd0;
        next_rx_tag = 8'd0;
        in_flight = 0;
    endtask

    // issue the next tag once the window has room (at a falling edge)
    task automatic issue(output logic [7:0] tag, output bit ok);
        ok = 1'b1;
        while (in_flight >= WINDOW) begin
            @(negedge core_clk);
            if (core_abort) begin
                ok = 1'b0;
                return;
            end
        end
        tag = issue_tag;
        issue_tag = issue_tag + 8'd1;
        in_flight++;
        tags_issued++;
        line_busy[tag] = 1'b1;
        line_sent[tag] = 1'b0;
        line_check[tag] = 1'b1;
        line_zero[tag] = 1'b0;
        line_vec[tag] = -1;
    endtask

    // drive idle cycles with noise on the data (from a falling edge to one)
    task automatic mc_idle(input int cycles);
        repeat (cycles) begin
            mc_valid = 1'b0;
            mc_data = random256();
            mc_last = 1'($urandom);
            mc_tag = 8'($urandom);
            mc_region = 3'($urandom);
            mc_raw = 1'($urandom);
            @(negedge core_clk);
        end
    endtask

    task automatic mc_gap();
        if (gap_pct > 0 && int'($urandom % 100) < gap_pct) begin
            mc_idle(1 + int'($urandom % gap_max));
        end
    endtask

    // drive one beat until accepted; returns at the next falling edge
    task automatic mc_beat(input logic [255:0] data, input bit last, input logic [7:0] tag,
                           input logic [2:0] region, input bit raw, output bit ok,
                           output longint accept_cycle);
        int waited;
        // the memory controller offers nothing while it is in the core reset
        if (core_abort) begin
            ok = 1'b0;
            return;
        end
        mc_valid = 1'b1;
        mc_data = data;
        mc_last = last;
        mc_tag = tag;
        mc_region = region;
        mc_raw = raw;
        waited = 0;
        ok = 1'b0;
        forever begin
            @(posedge core_clk);
            if (core_abort) begin
                break;
            end
            if (mc_ready) begin
                ok = 1'b1;
                accept_cycle = cyc;
                break;
            end
            waited++;
            if (waited > HANG_CYCLES) begin
                fatal("mc_ready stayed low: the input stage hangs");
            end
        end
        @(negedge core_clk);
        mc_valid = 1'b0;
    endtask

    // send one line; record = 0 sends a line that the design must drop
    task automatic send_line(input int index, input logic [7:0] tag, input bit record, output bit ok);
        logic [511:0] line;
        logic [2:0]   region;
        bit           raw;
        bit           one_beat;
        longint       accept_cycle;
        line = vec_in[index];
        region = meta_region(index);
        raw = meta_raw(index);
        one_beat = meta_one_beat(index);
        if (record) begin
            line_vec[tag] = index;
        end

        // beat 0 carries bits 255:0, and ends a one-beat line
        mc_gap();
        mc_beat(line[255:0], one_beat, tag, region, raw, ok, accept_cycle);
        if (!ok) begin
            return;
        end

        // beat 1 carries bits 511:256 (tag, region and raw are taken from beat 0)
        if (!one_beat) begin
            mc_gap();
            if (beat1_noise) begin
                mc_beat(line[511:256], !beat1_no_last, 8'($urandom), 3'($urandom), 1'($urandom), ok, accept_cycle);
            end
            else begin
                mc_beat(line[511:256], !beat1_no_last, tag, region, raw, ok, accept_cycle);
            end
            if (!ok) begin
                return;
            end
        end
        if (record) begin
            line_e0[tag] = accept_cycle;
            line_e0_time[tag] = $realtime;
            line_sent[tag] = 1'b1;
            lines_sent++;
            if (log_e0) begin
                e0_log.push_back(accept_cycle);
                e0_time_log.push_back($realtime);
            end
        end
    endtask

    // hold a line to the region table in force: a disabled entry poisons it,
    // an entry unlike its set's leaves its data unchecked
    task automatic expect_table(input int set, input int index, input logic [7:0] tag);
        logic [2:0] region;
        region = meta_region(index);
        if (region_shadow[region] !== set_regions[set * 8 + int'(region)]) begin
            if (!region_shadow[region][8]) begin
                line_zero[tag] = 1'b1;
            end
            else begin
                line_check[tag] = 1'b0;
            end
        end
    endtask

    // send count lines of a set from a starting line, tags in order
    task automatic send_set(input int set, input int first, input int count, output bit ok);
        logic [7:0] tag;
        ok = 1'b1;
        for (int i = 0; i < count; i++) begin
            issue(tag, ok);
            if (!ok) begin
                return;
            end
            expect_table(set, vec_index(set, first + i), tag);
            send_line(vec_index(set, first + i), tag, 1'b1, ok);
            if (!ok) begin
                return;
            end
        end
    endtask

    task automatic send_all(input int set);
        bit ok;
        send_set(set, 0, set_len[set], ok);
    endtask

    // wait until every issued line has been received
    task automatic drain(input string where);
        longint start;
        start = cyc;
        while (in_flight > 0) begin
            @(negedge core_clk);
            if (cyc - start > 20000) begin
                fatal($sformatf("%s: %0d lines never came out (next tag %0d)", where, in_flight, next_rx_tag));
            end
        end
        repeat (4) @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // input monitor: line ends, reset behaviour

    longint mon_lines = 0;
    longint mon_last_end = -10;
    bit     mon_beat1 = 1'b0;
    bit     mon_contract_broken = 1'b0;
    longint last_progress = 0;

    always @(posedge core_clk) begin
        // outputs low while the core is in reset
        if (core_low_edges >= 4) begin
            if (mc_ready !== 1'b0) begin
                fail("mc_ready is not low during core reset");
            end
            if (lc_valid !== 1'b0) begin
                fail("lc_valid is not low during core reset");
            end
            if (pt_out_be !== 64'd0) begin
                fail("pt_out_be is not zero during core reset");
            end
        end
        // contract: the memory controller's read return resets with the core;
        // it may take two edges to see the reset, then offers nothing until it ends
        if (!core_rst_n && core_low_edges >= 2 && mc_valid === 1'b1) begin
            if (!mon_contract_broken) begin
                fail("contract: mc_valid is high on the third edge of a core reset; the memory controller must reset its read return with core_rst_n and drop any partial line");
            end
            mon_contract_broken = 1'b1;
        end
        if (core_rst_n) begin
            mon_contract_broken = 1'b0;
        end
        if (!core_rst_n) begin
            mon_beat1 = 1'b0;
        end
        else if (mc_valid && mc_ready) begin
            last_progress = cyc;
            if (mc_last || mon_beat1) begin
                if (mon_last_end == cyc - 1) begin
                    fail("two line ends accepted on consecutive edges");
                end
                mon_last_end = cyc;
                mon_lines++;
                mon_beat1 = 1'b0;
            end
            else begin
                mon_beat1 = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // lc_ready patterns

    int  lc_mode = LC_HIGH;
    int  lc_high_pct = 70;
    int  lc_burst_left = 0;
    bit  lc_burst_level = 1'b1;

    always @(negedge core_clk) begin
        case (lc_mode)
            LC_HIGH: begin
                lc_ready = 1'b1;
            end
            LC_LOW: begin
                lc_ready = 1'b0;
            end
            LC_RANDOM: begin
                lc_ready = int'($urandom % 100) < lc_high_pct;
            end
            default: begin
                if (lc_burst_left == 0) begin
                    lc_burst_level = !lc_burst_level;
                    lc_burst_left = 1 + int'($urandom % (lc_burst_level ? 48 : 24));
                end
                lc_burst_left--;
                lc_ready = lc_burst_level;
            end
        endcase
    end

    // ------------------------------------------------------------------
    // output checker and latency

    bit           out_second = 1'b0;
    bit           out_held = 1'b0;
    logic [255:0] held_data;
    logic [7:0]   held_tag;
    logic         held_last;
    logic         held_poison;
    longint       last_lc_low = -1;
    longint       last_load = -1;
    bit           dict_busy = 1'b0;
    int           latency_max = 0;
    int           latency_min = 1000;
    int           latency_lines = 0;
    int           latency_lines_load = 0;

    function automatic string word_diff(input logic [255:0] got, input logic [255:0] want, input int half);
        string text;
        int    shown;
        text = "";
        shown = 0;
        for (int w = 0; w < 8; w++) begin
            if (got[32*w +: 32] !== want[32*w +: 32]) begin
                if (shown < 3) begin
                    text = {text, $sformatf(" word %0d got %08h want %08h;", 8 * half + w, got[32*w +: 32], want[32*w +: 32])};
                end
                shown++;
            end
        end
        return $sformatf("%0d words differ:%s", shown, text);
    endfunction

    task automatic check_beat(input bit second);
        logic [7:0]   tag;
        logic [255:0] want;
        bit           want_poison;
        int           index;
        int           latency;
        tag = next_rx_tag;
        index = line_vec[tag];
        want_poison = line_zero[tag] ? 1'b1 : meta_poison(index);
        if (line_zero[tag]) begin
            want = 256'd0;
        end
        else begin
            want = second ? vec_out[index][511:256] : vec_out[index][255:0];
        end

        // tag, last and poison on each beat
        if (lc_last !== second) begin
            fail($sformatf("tag %0d (%s) beat %0d: lc_last is %b", tag, vec_label(index), second, lc_last));
        end
        if (lc_poison !== want_poison) begin
            fail($sformatf("tag %0d (%s) beat %0d: lc_poison is %b, want %b", tag, vec_label(index), second, lc_poison, want_poison));
        end
        if (line_check[tag] && lc_data !== want) begin
            fail($sformatf("tag %0d (%s) beat %0d: data wrong, %s", tag, vec_label(index), second,
                           word_diff(lc_data, want, int'(second))));
        end

        // latency of a line whose tag is next, under lc_ready and with no load
        if (!second) begin
            latency = int'(cyc - line_e0[tag]);
            if (last_release_cycle <= line_e0[tag] + 7 && last_lc_low < line_e0[tag]) begin
                latency_lines++;
                if (last_load >= line_e0[tag]) begin
                    latency_lines_load++;
                end
                if (latency > latency_max) begin
                    latency_max = latency;
                end
                if (latency < latency_min) begin
                    latency_min = latency;
                end
                if (latency > LATENCY_BOUND) begin
                    fail($sformatf("tag %0d (%s): latency %0d cycles, bound %0d", tag, vec_label(index), latency, LATENCY_BOUND));
                end
            end
        end
        else begin
            // release the line
            line_busy[tag] = 1'b0;
            in_flight--;
            next_rx_tag = next_rx_tag + 8'd1;
            last_release_cycle = cyc;
            lines_released++;
            if (line_check[tag]) begin
                lines_checked++;
            end
            else begin
                lines_skipped++;
            end
            if (lines_released % 250 == 0) begin
                $display("progress: cycle %0d, lines sent %0d, lines checked %0d, data unchecked %0d",
                         cyc, lines_sent, lines_checked, lines_skipped);
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (lc_ready !== 1'b1) begin
            last_lc_low = cyc;
        end
        if (dict_busy) begin
            last_load = cyc;
        end
        if (core_quiet || !core_rst_n) begin
            out_second = 1'b0;
            out_held = 1'b0;
        end
        else begin
            // a beat held under lc_ready low must not change
            if (out_held) begin
                if (lc_valid !== 1'b1) begin
                    fail("lc_valid fell before its beat was accepted");
                end
                else if (lc_data !== held_data || lc_tag !== held_tag || lc_last !== held_last || lc_poison !== held_poison) begin
                    fail("an output beat changed while lc_ready was low");
                end
            end

            // every beat belongs to the next tag, after its line was accepted
            if (lc_valid === 1'b1) begin
                if (lc_tag !== next_rx_tag) begin
                    fail($sformatf("lc_tag %0d out of order: want tag %0d", lc_tag, next_rx_tag));
                end
                else if (!line_busy[next_rx_tag] || !line_sent[next_rx_tag]) begin
                    fail($sformatf("lc_valid with tag %0d before its line was accepted", lc_tag));
                end
                else if (lc_ready) begin
                    last_progress = cyc;
                    check_beat(out_second);
                    out_second = !out_second;
                end
            end
            else if (lc_valid !== 1'b0) begin
                fail("lc_valid is unknown");
            end
            out_held = (lc_valid === 1'b1) && !lc_ready;
            held_data = lc_data;
            held_tag = lc_tag;
            held_last = lc_last;
            held_poison = lc_poison;
        end
    end

    // ------------------------------------------------------------------
    // pass-through driver and checker

    logic [511:0] pt_data_history [0:3];
    logic [63:0]  pt_be_history   [0:3];
    int           pt_latency_min = 1000;
    int           pt_latency_max = 0;
    longint       pt_checked = 0;

    function automatic bit pt_match(input int delay);
        if (pt_out_be !== pt_be_history[delay - 1]) begin
            return 1'b0;
        end
        for (int b = 0; b < 64; b++) begin
            if (pt_out_be[b] && pt_out_data[8*b +: 8] !== pt_data_history[delay - 1][8*b +: 8]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    always @(negedge core_clk) begin
        for (int i = 0; i < 16; i++) begin
            pt_in_data[32*i +: 32] = $urandom;
        end
        pt_in_be = {$urandom, $urandom};
    end

    always @(posedge core_clk) begin
        int delay;
        // compare with the inputs of the last four edges, two edges back first
        if (core_high_edges >= 10 + CORE_RESET_HOLD && !core_quiet) begin
            delay = 0;
            if (pt_match(2)) begin
                delay = 2;
            end
            else begin
                for (int d = 1; d <= 4; d++) begin
                    if (delay == 0 && pt_match(d)) begin
                        delay = d;
                    end
                end
            end
            if (delay == 0) begin
                fail("pass-through output matches none of the last four inputs");
            end
            else begin
                pt_checked++;
                if (delay < pt_latency_min) begin
                    pt_latency_min = delay;
                end
                if (delay > pt_latency_max) begin
                    pt_latency_max = delay;
                end
                if (delay != 2) begin
                    fail($sformatf("pass-through latency %0d cycles, want 2", delay));
                end
            end
        end
        for (int i = 3; i > 0; i--) begin
            pt_data_history[i] = pt_data_history[i - 1];
            pt_be_history[i] = pt_be_history[i - 1];
        end
        pt_data_history[0] = pt_in_data;
        pt_be_history[0] = pt_in_be;
    end

    // ------------------------------------------------------------------
    // APB master

    logic [31:0] region_shadow [0:7];
    int          apb_accesses = 0;
    bit          apb_in_access = 1'b0;
    bit          apb_wait_check = 1'b1;
    realtime     apb_setup_time;
    longint      lines_at_clear = 0;

    function automatic string access_kind(input bit write);
        return write ? "write" : "read";
    endfunction

    // one transfer from a falling edge of apb_clk; returns at a falling edge
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output int waits,
                                output bit done);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? wdata : $urandom;
        done = 1'b0;
        error = 1'b0;
        rdata = 32'd0;
        waits = 0;
        @(posedge apb_clk);
        apb_setup_time = $realtime;
        if (!apb_abort) begin
            @(negedge apb_clk);
            apb_penable = 1'b1;
            apb_in_access = 1'b1;
            forever begin
                @(posedge apb_clk);
                if (apb_abort) begin
                    break;
                end
                if (apb_pready === 1'b1) begin
                    done = 1'b1;
                    rdata = apb_prdata;
                    error = apb_pslverr;
                    break;
                end
                waits++;
                if (waits > APB_TIMEOUT) begin
                    fatal($sformatf("APB %s of %03h: pready never rose", access_kind(write), address));
                end
            end
        end
        apb_in_access = 1'b0;
        apb_accesses++;
        if (done && apb_wait_check) begin
            if (error && waits != 0) begin
                fail($sformatf("APB %s of %03h: pslverr after %0d wait states, want none",
                               access_kind(write), address, waits));
            end
            if (!error && waits > APB_MAX_WAITS) begin
                fail($sformatf("APB %s of %03h: %0d wait states, at most %0d",
                               access_kind(write), address, waits, APB_MAX_WAITS));
            end
        end
        last_progress = cyc;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // a transfer after one idle cycle, which must end without an error
    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        @(negedge apb_clk);
        apb_transfer(1'b1, address, data, rdata, error, waits, done);
        if (done && error) begin
            fail($sformatf("APB write of %03h ended with pslverr", address));
        end
        if (address >= ADDR_REGION && address < ADDR_REGION + 12'h20 && done && !error) begin
            region_shadow[3'((address - ADDR_REGION) >> 2)] = data & 32'h107;
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        bit done;
        @(negedge apb_clk);
        apb_transfer(1'b0, address, 32'd0, data, error, waits, done);
        if (done && error) begin
            fail($sformatf("APB read of %03h ended with pslverr", address));
        end
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== want) begin
            fail($sformatf("APB read of %s (%03h): %08h, want %08h", what, address, data, want));
        end
    endtask

    task automatic apb_expect_error(input bit write, input logic [11:0] address);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        @(negedge apb_clk);
        apb_transfer(write, address, 32'hA5A5A5A5, rdata, error, waits, done);
        if (!error) begin
            fail($sformatf("APB %s of %03h: no pslverr", access_kind(write), address));
        end
        if (!write && rdata !== 32'd0) begin
            fail($sformatf("APB read of %03h with pslverr returned %08h, want 0", address, rdata));
        end
    endtask

    // set the region table to a set's, writing only what differs
    task automatic program_regions(input int set);
        for (int r = 0; r < 8; r++) begin
            if (region_shadow[r] !== set_regions[set * 8 + r]) begin
                apb_write(ADDR_REGION + 12'(4 * r), set_regions[set * 8 + r]);
            end
        end
    endtask

    // load a dictionary, 512 words with autoinc, transfers back to back
    realtime region_load_start [0:7];
    realtime region_load_end   [0:7];

    task automatic load_dictionary(input bit second, input string what);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        realtime     start;
        start = $realtime;
        for (int r = 0; r < 8; r++) begin
            region_load_start[r] = 1.0e12;
            region_load_end[r] = 1.0e12;
        end
        apb_write(ADDR_CONTROL, 32'h1);
        apb_write(ADDR_DICT_ADDR, 32'h0);
        @(negedge apb_clk);
        for (int a = 0; a < 512; a++) begin
            if (a % 64 == 0) begin
                region_load_start[a / 64] = $realtime;
            end
            dict_busy = 1'b1;
            apb_transfer(1'b1, ADDR_DICT_DATA, second ? dict_second[a] : dict_first[a], rdata, error, waits, done);
            dict_busy = 1'b0;
            if (!done || error) begin
                fail($sformatf("dictionary word %0d: the DICT_DATA write failed", a));
            end
            if (a % 64 == 63) begin
                region_load_end[a / 64] = $realtime;
            end
        end
        $display("dictionary %s loaded: 512 words in %0.1f ns", what, $realtime - start);
    endtask

    // ------------------------------------------------------------------
    // watchdog

    always @(posedge core_clk) begin
        if (cyc > cycle_limit) begin
            fatal($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        end
        if (cyc - last_progress > longint'(HANG_CYCLES)) begin
            fatal($sformatf("watchdog: no transfer on any port for %0d cycles", HANG_CYCLES));
        end
    end

    // ------------------------------------------------------------------
    // reset sequences

    task automatic reset_both();
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        forget_lines();
        for (int r = 0; r < 8; r++) begin
            region_shadow[r] = 32'h100 | r;
        end
        repeat (8) @(posedge apb_clk);
        #1.3 core_rst_n = 1'b1;
        core_release_time = $realtime;
        core_release_cycle = cyc;
        #2.9 apb_rst_n = 1'b1;
        // the core holds its reset CORE_RESET_HOLD cycles more, and the APB side sees that end
        @(negedge core_clk);
        wait_core_out_of_reset("reset at the start");
        @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // runs

    task automatic test_workload();
        bit      ok;
        int      first;
        int      last;
        longint  span;
        int      per_kcycle;
        load_dictionary(1'b0, "dict");
        program_regions(SET_WORKLOAD);

        // two-beat lines back to back under lc_ready high, twice through the set
        lc_mode = LC_HIGH;
        gap_pct = 0;
        @(negedge core_clk);
        log_e0 = 1'b1;
        send_set(SET_WORKLOAD, 0, 2 * set_len[SET_WORKLOAD], ok);
        log_e0 = 1'b0;
        drain("workload");

        // lines per 1000 cycles over the steady window
        first = 16;
        last = e0_log.size() - 17;
        if (last - first < 100) begin
            fail("workload: too few lines for the steady window");
        end
        else begin
            span = e0_log[last] - e0_log[first];
            per_kcycle = int'(longint'(last) * 1000 - longint'(first) * 1000) / int'(span);
            $display("workload: %0d lines accepted in %0d cycles of the steady window", last - first, span);
            $display("FIGURE lines_per_kcycle %0d", per_kcycle);
            $display("FIGURE workload_start_ns %0d", int'(e0_time_log[first]));
            $display("FIGURE workload_end_ns %0d", int'(e0_time_log[last]));
            if (per_kcycle < THROUGHPUT_GOAL) begin
                fail($sformatf("workload: %0d lines per 1000 cycles, goal %0d", per_kcycle, THROUGHPUT_GOAL));
            end
        end
    endtask

    // lines per 1000 cycles of lines sent back to back
    task automatic back_to_back_rate(input int set, input string what);
        bit     ok;
        longint span;
        int     per_kcycle;
        lc_mode = LC_HIGH;
        gap_pct = 0;
        e0_log.delete();
        e0_time_log.delete();
        log_e0 = 1'b1;
        send_all(set);
        log_e0 = 1'b0;
        drain(what);
        span = e0_log[e0_log.size() - 1] - e0_log[0];
        per_kcycle = int'(longint'(e0_log.size()) * 1000 - 1000) / int'(span);
        $display("%s: %0d lines back to back, %0d lines per 1000 cycles", what, e0_log.size(), per_kcycle);
        if (per_kcycle < THROUGHPUT_GOAL) begin
            fail($sformatf("%s: %0d lines per 1000 cycles back to back, goal %0d", what, per_kcycle, THROUGHPUT_GOAL));
        end
    endtask

    // read LINES during traffic and hold it to the lines accepted around the read
    task automatic check_lines_counter(input string what);
        logic [31:0] value;
        longint      low;
        longint      high;
        low = mon_lines - lines_at_clear;
        apb_read(ADDR_LINES, value);
        high = mon_lines - lines_at_clear;
        if (longint'(value) + 1 < low || longint'(value) > high) begin
            fail($sformatf("%s: LINES read %0d, lines accepted around the read %0d to %0d", what, value, low, high));
        end
    endtask

    task automatic clear_counters();
        apb_write(ADDR_CONTROL, 32'h3);
        lines_at_clear = mon_lines;
    endtask

    task automatic test_random();
        bit ok;
        bit traffic_done;
        load_dictionary(1'b0, "dict");
        program_regions(SET_RANDOM);
        clear_counters();

        // mc_valid gaps, noise on beat 1's tag fields, lc_ready random; APB polls alongside
        @(negedge core_clk);
        gap_pct = 30;
        gap_max = 5;
        beat1_noise = 1'b1;
        lc_mode = LC_RANDOM;
        lc_high_pct = 60 + int'($urandom % 30);
        traffic_done = 1'b0;
        fork
            begin
                send_set(SET_RANDOM, 0, set_len[SET_RANDOM] / 2, ok);
                lc_mode = LC_BURST;
                send_set(SET_RANDOM, set_len[SET_RANDOM] / 2, set_len[SET_RANDOM] - set_len[SET_RANDOM] / 2, ok);
                drain("random");
                traffic_done = 1'b1;
            end
            begin
                while (!traffic_done) begin
                    check_lines_counter("random");
                    apb_expect(ADDR_STATUS, 32'h0, "STATUS");
                    apb_expect(ADDR_ID, ID_VALUE, "ID");
                end
            end
        join

        // back to back under lc_ready high, for latency
        beat1_noise = 1'b0;
        gap_pct = 0;
        lc_mode = LC_HIGH;
        send_set(SET_RANDOM, 0, 200, ok);
        drain("random");
        apb_expect(ADDR_LINES, 32'(mon_lines - lines_at_clear), "LINES");
    endtask

    task automatic test_onebeat();
        bit ok;
        load_dictionary(1'b0, "dict");
        program_regions(SET_ONEBEAT);
        @(negedge core_clk);
        back_to_back_rate(SET_ONEBEAT, "onebeat");

        // one- and two-beat lines mixed, back to back
        program_regions(SET_RANDOM);
        @(negedge core_clk);
        send_set(SET_RANDOM, 0, 400, ok);
        drain("mixed");
    endtask

    task automatic test_raw();
        int raw_count;
        raw_count = 0;
        for (int i = 0; i < set_len[SET_RAW]; i++) begin
            raw_count += meta_raw(vec_index(SET_RAW, i));
        end

        // raw lines need no dictionary
        program_regions(SET_RAW);
        clear_counters();
        @(negedge core_clk);
        back_to_back_rate(SET_RAW, "raw");
        apb_expect(ADDR_LINES, 32'(set_len[SET_RAW]), "LINES");
        apb_expect(ADDR_RAW_LINES, 32'(raw_count), "RAW_LINES");
        apb_expect(ADDR_POISONED, 32'h0, "POISONED");
    endtask

    // shuffle the first count tags of the window list
    logic [7:0] window_tags [0:WINDOW-1];

    task automatic shuffle_tags(input int count);
        logic [7:0] swap;
        int         other;
        for (int i = count - 1; i > 0; i--) begin
            other = int'($urandom % (i + 1));
            swap = window_tags[i];
            window_tags[i] = window_tags[other];
            window_tags[other] = swap;
        end
    endtask

    task automatic test_window();
        bit         ok;
        int         count;
        int         cursor;
        int         sent;
        logic [7:0] first_tag;
        logic [7:0] second_tag;
        longint     released;
        load_dictionary(1'b0, "dict");
        program_regions(SET_RANDOM);
        cursor = 0;

        // tags in order
        lc_mode = LC_HIGH;
        @(negedge core_clk);
        send_set(SET_RANDOM, cursor, 40, ok);
        cursor += 40;
        drain("window in order");

        // fill all 32 slots out of order while lc_ready is low
        lc_mode = LC_LOW;
        repeat (2) @(negedge core_clk);
        released = lines_released;
        for (int i = 0; i < WINDOW; i++) begin
            issue(window_tags[i], ok);
        end
        shuffle_tags(WINDOW);
        for (int i = 0; i < WINDOW; i++) begin
            send_line(vec_index(SET_RANDOM, cursor), window_tags[i], 1'b1, ok);
            cursor++;
        end
        repeat (40) @(negedge core_clk);
        if (lines_released != released || in_flight != WINDOW) begin
            fail("window: lines left the block while lc_ready was low");
        end
        $display("window: 32 tags held out of order, next tag %0d", next_rx_tag);

        // keep the window full with shuffled groups, past tag 255
        lc_mode = LC_BURST;
        sent = 0;
        while (sent < 320) begin
            count = WINDOW - in_flight;
            if (count == 0) begin
                @(negedge core_clk);
            end
            else begin
                for (int i = 0; i < count; i++) begin
                    issue(window_tags[i], ok);
                end
                shuffle_tags(count);
                for (int i = 0; i < count; i++) begin
                    send_line(vec_index(SET_RANDOM, cursor), window_tags[i], 1'b1, ok);
                    cursor++;
                    sent++;
                end
            end
        end
        lc_mode = LC_HIGH;
        drain("window out of order");
        if (tags_issued < 300) begin
            fail("window: tags did not wrap past 255");
        end
        $display("window: %0d tags issued, next tag %0d", tags_issued, next_rx_tag);

        // contract breaches: a tag at the window's upper edge and one behind it
        apb_write(ADDR_STATUS, 32'h7);
        clear_counters();
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after clear");
        @(negedge core_clk);
        send_line(vec_index(SET_RANDOM, cursor), next_rx_tag + 8'(WINDOW), 1'b0, ok);
        cursor++;
        repeat (30) @(negedge core_clk);
        send_line(vec_index(SET_RANDOM, cursor), next_rx_tag - 8'd1, 1'b0, ok);
        cursor++;
        repeat (30) @(negedge core_clk);

        // a duplicate of a line that waits in the buffer
        issue(first_tag, ok);
        issue(second_tag, ok);
        send_line(vec_index(SET_RANDOM, cursor), second_tag, 1'b1, ok);
        cursor++;
        repeat (20) @(negedge core_clk);
        send_line(vec_index(SET_RANDOM, cursor), second_tag, 1'b0, ok);
        cursor++;
        repeat (20) @(negedge core_clk);
        send_line(vec_index(SET_RANDOM, cursor), first_tag, 1'b1, ok);
        cursor++;
        drain("window breach");

        // read the sticky bits and counters, then clear them
        apb_expect(ADDR_STATUS, 32'h3, "STATUS after breaches");
        apb_expect(ADDR_DROPPED, 32'd3, "DROPPED");
        apb_expect(ADDR_LINES, 32'd5, "LINES");
        apb_write(ADDR_STATUS, 32'h1);
        apb_expect(ADDR_STATUS, 32'h2, "STATUS after clearing bit 0");
        apb_write(ADDR_STATUS, 32'h2);
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing bit 1");
        clear_counters();
        apb_expect(ADDR_DROPPED, 32'd0, "DROPPED after clear");
        apb_expect(ADDR_LINES, 32'd0, "LINES after clear");

        // traffic goes on after the breach
        @(negedge core_clk);
        send_set(SET_RANDOM, cursor, 60, ok);
        drain("window after breach");
    endtask

    // times at which each region's table entry is written
    realtime region_change_start [0:7];
    realtime region_change_end   [0:7];

    // the next random-set line whose region is not yet being changed
    task automatic next_old_line(inout int cursor, input bit by_load, output int index, output bit found);
        logic [2:0] region;
        realtime    start;
        found = 1'b0;
        for (int tries = 0; tries < 16 && !found; tries++) begin
            index = vec_index(SET_RANDOM, cursor);
            cursor++;
            region = meta_region(index);
            start = by_load ? region_load_start[region] : region_change_start[region];
            if ($realtime < start || (by_load && meta_no_dict(index))) begin
                found = 1'b1;
            end
        end
    endtask

    // traffic while the region table or the dictionary changes: new lines
    // only for regions already changed, old lines only for regions not yet
    // touched; an old line whose last beat comes after its region's change
    // began is not checked
    bit apb_done;

    task automatic changing_traffic(input int new_set, input bit by_load, output int new_count,
                                    output int old_count);
        bit         ok;
        bit         new_line;
        bit         found;
        logic [7:0] tag;
        int         index;
        int         new_cursor;
        int         old_cursor;
        logic [2:0] region;
        realtime    start;
        new_cursor = 0;
        old_cursor = 0;
        @(negedge core_clk);
        while (!apb_done || (!by_load && new_cursor < set_len[new_set])) begin
            new_line = 1'b0;
            if (new_cursor < set_len[new_set]) begin
                index = vec_index(new_set, new_cursor);
                region = meta_region(index);
                new_line = $realtime > (by_load ? region_load_end[region] : region_change_end[region]);
            end
            if (new_line) begin
                new_cursor++;
            end
            else begin
                next_old_line(old_cursor, by_load, index, found);
                if (!found) begin
                    mc_idle(1);
                    continue;
                end
            end
            issue(tag, ok);
            send_line(index, tag, 1'b1, ok);
            region = meta_region(index);
            start = by_load ? region_load_start[region] : region_change_start[region];
            if (!new_line && !(by_load && meta_no_dict(index)) && line_e0_time[tag] >= start) begin
                line_check[tag] = 1'b0;
            end
        end
        new_count = new_cursor;
        old_count = old_cursor;
    endtask

    task automatic test_reload();
        int new_count;
        int old_count;
        int skipped_before;

        // every (region, index) of both banks, identity map
        load_dictionary(1'b0, "dict");
        program_regions(SET_REGIONS);
        lc_mode = LC_HIGH;
        @(negedge core_clk);
        send_all(SET_REGIONS);
        drain("regions");

        // remap every region during traffic
        for (int r = 0; r < 8; r++) begin
            region_change_start[r] = 1.0e12;
            region_change_end[r] = 1.0e12;
        end
        apb_done = 1'b0;
        gap_pct = 40;
        gap_max = 6;
        lc_mode = LC_RANDOM;
        lc_high_pct = 85;
        skipped_before = lines_skipped;
        fork
            begin
                for (int r = 0; r < 8; r++) begin
                    repeat (20) @(negedge apb_clk);
                    region_change_start[r] = $realtime;
                    apb_write(ADDR_REGION + 12'(4 * r), set_regions[SET_REMAP * 8 + r]);
                    region_change_end[r] = $realtime;
                end
                apb_done = 1'b1;
            end
            begin
                changing_traffic(SET_REMAP, 1'b0, new_count, old_count);
            end
        join
        gap_pct = 0;
        lc_mode = LC_HIGH;
        drain("remap");
        $display("remap: %0d remapped lines, %0d old-map lines, %0d of them not checked",
                 new_count, old_count, lines_skipped - skipped_before);

        // reload the second dictionary during traffic, identity map
        program_regions(SET_RELOAD);
        apb_done = 1'b0;
        gap_pct = 100;
        gap_max = 16;
        lc_mode = LC_RANDOM;
        skipped_before = lines_skipped;
        fork
            begin
                load_dictionary(1'b1, "dict2");
                apb_done = 1'b1;
            end
            begin
                changing_traffic(SET_RELOAD, 1'b1, new_count, old_count);
            end
        join
        gap_pct = 0;
        lc_mode = LC_HIGH;
        drain("reload");
        $display("reload: %0d second-dictionary lines, %0d first-dictionary lines, %0d of them not checked",
                 new_count, old_count, lines_skipped - skipped_before);

        // every later line decodes with the second dictionary
        @(negedge core_clk);
        send_all(SET_RELOAD);
        drain("after reload");
    endtask

    task automatic test_edge();
        bit         ok;
        logic [7:0] tag;
        int         poisoned;
        int         raw_count;
        int         index;
        int         count;
        load_dictionary(1'b0, "dict");
        program_regions(SET_EDGE);
        lc_mode = LC_HIGH;
        @(negedge core_clk);
        send_all(SET_EDGE);
        drain("edge");

        // malformed lines are poisoned and counted
        poisoned = 0;
        raw_count = 0;
        for (int i = 0; i < set_len[SET_MALFORMED]; i++) begin
            poisoned += meta_poison(vec_index(SET_MALFORMED, i));
            raw_count += meta_raw(vec_index(SET_MALFORMED, i));
        end
        apb_write(ADDR_STATUS, 32'h7);
        clear_counters();
        program_regions(SET_MALFORMED);
        lc_mode = LC_BURST;
        @(negedge core_clk);
        send_all(SET_MALFORMED);
        drain("malformed");
        apb_expect(ADDR_POISONED, 32'(poisoned), "POISONED");
        apb_expect(ADDR_LINES, 32'(set_len[SET_MALFORMED]), "LINES");
        apb_expect(ADDR_RAW_LINES, 32'(raw_count), "RAW_LINES");
        apb_expect(ADDR_STATUS, (poisoned > 0) ? 32'h4 : 32'h0, "STATUS");
        apb_write(ADDR_STATUS, 32'h4);
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after clear");

        // a second beat without mc_last still ends its line, also while a
        // load holds line ends off; the load writes the same words again
        program_regions(SET_RANDOM);
        lc_mode = LC_HIGH;
        beat1_no_last = 1'b1;
        gap_pct = 100;
        gap_max = 16;
        apb_done = 1'b0;
        count = 0;
        fork
            begin
                load_dictionary(1'b0, "dict again");
                apb_done = 1'b1;
            end
            begin
                @(negedge core_clk);
                while (!apb_done) begin
                    index = vec_index(SET_RANDOM, count);
                    issue(tag, ok);
                    send_line(index, tag, 1'b1, ok);
                    count++;
                end
            end
        join
        beat1_no_last = 1'b0;
        gap_pct = 0;
        drain("beat 1 without mc_last");
        $display("edge: %0d lines during a load, beat 1 without mc_last", count);

        // a disabled region poisons every line in it, raw ones too
        apb_write(ADDR_REGION + 12'h8, 32'h002);
        @(negedge core_clk);
        send_set(SET_RANDOM, 100, 80, ok);
        drain("disabled region");
        apb_write(ADDR_REGION + 12'h8, 32'h102);
        @(negedge core_clk);
        send_set(SET_RANDOM, 100, 80, ok);
        drain("region enabled again");
    endtask

    task automatic test_apb();
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        bit          ok;
        int          raw_count;
        int          poisoned;
        logic [11:0] unmapped [0:11];
        logic [11:0] unaligned [0:6];

        // reset values
        apb_expect(ADDR_ID, ID_VALUE, "ID");
        apb_expect(ADDR_CONTROL, 32'h1, "CONTROL");
        apb_expect(ADDR_STATUS, 32'h0, "STATUS");
        apb_expect(ADDR_LINES, 32'h0, "LINES");
        apb_expect(ADDR_RAW_LINES, 32'h0, "RAW_LINES");
        apb_expect(ADDR_POISONED, 32'h0, "POISONED");
        apb_expect(ADDR_DROPPED, 32'h0, "DROPPED");
        apb_expect(ADDR_DICT_WORDS, 32'h0, "DICT_WORDS");
        for (int r = 0; r < 8; r++) begin
            apb_expect(ADDR_REGION + 12'(4 * r), 32'h100 | r, $sformatf("REGION[%0d]", r));
        end
        apb_expect(ADDR_DICT_ADDR, 32'h0, "DICT_ADDR");
        apb_expect(ADDR_DICT_DATA, 32'h0, "DICT_DATA");

        // read-write fields, reserved bits read 0
        apb_write(ADDR_CONTROL, 32'hFFFFFFFC);
        apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0xFFFFFFFC");
        apb_write(ADDR_CONTROL, 32'hFFFFFFFF);
        apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing 0xFFFFFFFF");
        for (int r = 0; r < 8; r++) begin
            apb_write(ADDR_REGION + 12'(4 * r), 32'hFFFFFEF8 | (7 - r));
        end
        for (int r = 0; r < 8; r++) begin
            apb_expect(ADDR_REGION + 12'(4 * r), 32'h000 | (7 - r), $sformatf("REGION[%0d] written", r));
        end
        for (int r = 0; r < 8; r++) begin
            apb_write(ADDR_REGION + 12'(4 * r), 32'hFFFFFFFF);
            apb_expect(ADDR_REGION + 12'(4 * r), 32'h107, $sformatf("REGION[%0d] all ones", r));
            apb_write(ADDR_REGION + 12'(4 * r), 32'h100 | r);
        end
        apb_write(ADDR_DICT_ADDR, 32'hFFFFFFFF);
        apb_expect(ADDR_DICT_ADDR, 32'h1FF, "DICT_ADDR all ones");

        // read-only registers ignore writes without an error
        apb_write(ADDR_ID, 32'h12345678);
        apb_write(ADDR_LINES, 32'h11);
        apb_write(ADDR_RAW_LINES, 32'h22);
        apb_write(ADDR_POISONED, 32'h33);
        apb_write(ADDR_DROPPED, 32'h44);
        apb_write(ADDR_DICT_WORDS, 32'h55);
        apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
        apb_expect(ADDR_LINES, 32'h0, "LINES after a write");
        apb_expect(ADDR_RAW_LINES, 32'h0, "RAW_LINES after a write");
        apb_expect(ADDR_POISONED, 32'h0, "POISONED after a write");
        apb_expect(ADDR_DROPPED, 32'h0, "DROPPED after a write");
        apb_expect(ADDR_DICT_WORDS, 32'h0, "DICT_WORDS after a write");

        // DICT_ADDR steps after each DICT_DATA write with autoinc, and wraps
        apb_write(ADDR_CONTROL, 32'h1);
        apb_write(ADDR_DICT_ADDR, 32'h1FE);
        apb_write(ADDR_DICT_DATA, 32'hCAFE0001);
        apb_expect(ADDR_DICT_ADDR, 32'h1FF, "DICT_ADDR after one autoinc write");
        apb_expect(ADDR_DICT_DATA, 32'hCAFE0001, "DICT_DATA reads the last word written");
        apb_write(ADDR_DICT_DATA, 32'hCAFE0002);
        apb_expect(ADDR_DICT_ADDR, 32'h000, "DICT_ADDR after wrapping");
        apb_write(ADDR_CONTROL, 32'h0);
        apb_write(ADDR_DICT_DATA, 32'hCAFE0003);
        apb_write(ADDR_DICT_DATA, 32'hCAFE0004);
        apb_expect(ADDR_DICT_ADDR, 32'h000, "DICT_ADDR without autoinc");
        apb_expect(ADDR_DICT_DATA, 32'hCAFE0004, "DICT_DATA after two writes");
        apb_expect(ADDR_DICT_WORDS, 32'd4, "DICT_WORDS after four words");

        // unmapped and unaligned addresses end with pslverr and write nothing
        unmapped = '{12'h00C, 12'h024, 12'h03C, 12'h060, 12'h07C, 12'h088, 12'h08C, 12'h0FC, 12'h100, 12'h440, 12'h884, 12'hFFC};
        unaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h041, 12'h082, 12'h087};
        for (int i = 0; i < 12; i++) begin
            apb_expect_error(1'b0, unmapped[i]);
            apb_expect_error(1'b1, unmapped[i]);
        end
        for (int i = 0; i < 7; i++) begin
            apb_expect_error(1'b0, unaligned[i]);
            apb_expect_error(1'b1, unaligned[i]);
        end
        apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after error writes");
        apb_expect(ADDR_REGION, 32'h100, "REGION[0] after error writes");
        apb_expect(ADDR_DICT_ADDR, 32'h000, "DICT_ADDR after error writes");
        apb_expect(ADDR_DICT_WORDS, 32'd4, "DICT_WORDS after error writes");

        // back-to-back transfers, no idle cycle between them
        @(negedge apb_clk);
        apb_transfer(1'b1, ADDR_REGION + 12'h14, 32'h003, rdata, error, waits, done);
        apb_transfer(1'b0, ADDR_REGION + 12'h14, 32'h0, rdata, error, waits, done);
        if (rdata !== 32'h003 || error) begin
            fail($sformatf("back to back: REGION[5] read %08h after a write of 003", rdata));
        end
        apb_transfer(1'b0, 12'h030, 32'h0, rdata, error, waits, done);
        if (!error) begin
            fail("back to back: no pslverr on 030");
        end
        apb_transfer(1'b0, ADDR_ID, 32'h0, rdata, error, waits, done);
        if (rdata !== ID_VALUE || error) begin
            fail($sformatf("back to back: ID read %08h after an error", rdata));
        end
        apb_transfer(1'b1, ADDR_REGION + 12'h14, 32'h105, rdata, error, waits, done);
        apb_transfer(1'b1, ADDR_DICT_ADDR, 32'h0AB, rdata, error, waits, done);
        apb_transfer(1'b0, ADDR_DICT_ADDR, 32'h0, rdata, error, waits, done);
        if (rdata !== 32'h0AB || error) begin
            fail($sformatf("back to back: DICT_ADDR read %08h after a write of 0AB", rdata));
        end
        apb_transfer(1'b0, ADDR_REGION + 12'h14, 32'h0, rdata, error, waits, done);
        if (rdata !== 32'h105 || error) begin
            fail($sformatf("back to back: REGION[5] read %08h after a write of 105", rdata));
        end

        // counters against traffic: raw, poisoned and dropped lines
        load_dictionary(1'b0, "dict");
        apb_expect(ADDR_DICT_WORDS, 32'd516, "DICT_WORDS after a load");
        apb_write(ADDR_STATUS, 32'h7);
        clear_counters();
        apb_expect(ADDR_DICT_WORDS, 32'd0, "DICT_WORDS after counters_clear");
        apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after counters_clear");
        // read a counter whose low byte has just wrapped to 0: its upper bits step with the event
        // that wraps the low byte, so a carry taken one event late reads 256 short here only
        load_dictionary(1'b0, "dict");
        apb_expect(ADDR_DICT_WORDS, 32'h200, "DICT_WORDS at 0x200, its low byte just wrapped");
        clear_counters();
        raw_count = 0;
        poisoned = 0;
        for (int i = 0; i < 40; i++) begin
            raw_count += meta_raw(vec_index(SET_MALFORMED, i));
            poisoned += meta_poison(vec_index(SET_MALFORMED, i));
        end
        program_regions(SET_MALFORMED);
        lc_mode = LC_HIGH;
        @(negedge core_clk);
        send_set(SET_MALFORMED, 0, 40, ok);
        drain("apb counters");
        program_regions(SET_RAW);
        @(negedge core_clk);
        send_set(SET_RAW, 0, 10, ok);
        drain("apb counters");
        @(negedge core_clk);
        send_line(vec_index(SET_RAW, 10), next_rx_tag + 8'd100, 1'b0, ok);
        repeat (20) @(negedge core_clk);
        apb_expect(ADDR_LINES, 32'd51, "LINES");
        apb_expect(ADDR_RAW_LINES, 32'(raw_count + 11), "RAW_LINES");
        apb_expect(ADDR_POISONED, 32'(poisoned), "POISONED");
        apb_expect(ADDR_DROPPED, 32'd1, "DROPPED");
        apb_expect(ADDR_STATUS, (poisoned > 0) ? 32'h5 : 32'h1, "STATUS");

        // sticky bits clear only where a 1 is written
        apb_write(ADDR_STATUS, 32'h0);
        apb_expect(ADDR_STATUS, (poisoned > 0) ? 32'h5 : 32'h1, "STATUS after writing 0");
        apb_write(ADDR_STATUS, 32'h4);
        apb_expect(ADDR_STATUS, 32'h1, "STATUS after clearing bit 2");
        apb_write(ADDR_STATUS, 32'hFFFFFFFF);
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing all");
        apb_write(ADDR_CONTROL, 32'h3);
        lines_at_clear = mon_lines;
        for (int i = 0; i < 5; i++) begin
            apb_expect(ADDR_LINES + 12'(4 * i), 32'h0, "a counter after counters_clear");
        end

        // traffic with polling alongside
        program_regions(SET_RANDOM);
        lc_mode = LC_RANDOM;
        lc_high_pct = 80;
        fork
            begin
                @(negedge core_clk);
                send_set(SET_RANDOM, 0, 150, ok);
                drain("apb traffic");
            end
            begin
                repeat (6) begin
                    check_lines_counter("apb traffic");
                end
            end
        join
        lc_mode = LC_HIGH;
        @(negedge core_clk);
        send_set(SET_RANDOM, 150, 60, ok);
        drain("apb traffic");
        apb_expect(ADDR_LINES, 32'd210, "LINES after traffic");
    endtask

    // release the core reset at an odd time and restart the tag issuer

    task automatic core_reset_assert();
        core_abort = 1'b1;
        core_quiet = 1'b1;
        core_rst_n = 1'b0;
    endtask

    task automatic core_reset_release();
        forget_lines();
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        core_release_cycle = cyc;
        core_quiet = 1'b0;
        core_abort = 1'b0;
        lines_at_clear = mon_lines;
        for (int r = 0; r < 8; r++) begin
            region_shadow[r] = 32'h100 | r;
        end
    endtask

    // a line offered in the first cycle after a core reset, accepted within 4 cycles
    task automatic first_line_after_core_reset(input int index);
        bit         ok;
        logic [7:0] tag;
        @(negedge core_clk);
        core_release_cycle = cyc;
        issue(tag, ok);
        send_line(index, tag, 1'b1, ok);
        if (line_e0[tag] - core_release_cycle + 1 > 6 + CORE_RESET_HOLD
            || line_e0[tag] - core_release_cycle + 1 <= CORE_RESET_HOLD) begin
            fail($sformatf("first line after core reset accepted %0d edges after the release, want %0d to %0d",
                           line_e0[tag] - core_release_cycle + 1, CORE_RESET_HOLD + 1, CORE_RESET_HOLD + 6));
        end
    endtask

    // reads from the first apb_clk cycle after a core reset; pslverr is
    // allowed only for a setup phase within 3 apb_clk cycles of the end of
    // the core's hold (CORE_RESET_HOLD + 2 core cycles after the release)
    task automatic first_read_after_core_reset(input logic [11:0] address, input logic [31:0] want, input string what);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        @(negedge apb_clk);
        apb_wait_check = 1'b0;
        do begin
            apb_transfer(1'b0, address, 32'h0, rdata, error, waits, done);
            if (error && apb_setup_time - core_release_time > 30.0 + (CORE_RESET_HOLD + 2) * core_period_ns) begin
                fail($sformatf("%s: pslverr %0.1f ns after the core reset ended", what, apb_setup_time - core_release_time));
            end
        end while (error && apb_setup_time - core_release_time <= 30.0 + (CORE_RESET_HOLD + 2) * core_period_ns);
        apb_wait_check = 1'b1;
        if (rdata !== want) begin
            fail($sformatf("%s: read %08h, want %08h", what, rdata, want));
        end
    endtask

    task automatic test_reset();
        bit          ok;
        bit          traffic_done;
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        longint      lines_before;
        load_dictionary(1'b0, "dict");
        program_regions(SET_RANDOM);

        // core-side registers away from their reset values; region 3 lines are poisoned
        apb_write(ADDR_REGION + 12'hC, 32'h003);
        apb_write(ADDR_DICT_ADDR, 32'h055);
        apb_write(ADDR_CONTROL, 32'h0);

        // core reset alone, in mid-traffic and while a read waits for its acknowledge
        lc_mode = LC_RANDOM;
        lc_high_pct = 70;
        gap_pct = 20;
        gap_max = 4;
        apb_wait_check = 1'b0;
        @(negedge core_clk);
        fork
            begin
                send_set(SET_RANDOM, 0, 1000, ok);
            end
            begin
                repeat (100) @(negedge apb_clk);
                apb_transfer(1'b0, ADDR_LINES, 32'h0, rdata, error, waits, done);
                $display("reset: the read cut by the core reset ended with pslverr %b after %0d wait states", error, waits);
            end
            begin
                repeat (100) @(negedge apb_clk);
                wait (apb_in_access);
                @(posedge apb_clk);
                #2.3;
                $display("reset: core reset asserted with %0d lines in flight, during an APB read", in_flight);
                core_reset_assert();
            end
        join
        apb_wait_check = 1'b1;
        mc_valid = 1'b0;
        if (lines_sent >= 1000) begin
            fail("reset: the traffic ended before the core reset");
        end

        // every access during core reset ends in its first access cycle with pslverr
        repeat (4) @(negedge apb_clk);
        apb_transfer(1'b0, ADDR_ID, 32'h0, rdata, error, waits, done);
        if (!error) begin
            fail("read during core reset: no pslverr");
        end
        apb_transfer(1'b1, ADDR_REGION + 12'h4, 32'h000, rdata, error, waits, done);
        if (!error) begin
            fail("write during core reset: no pslverr");
        end
        repeat (3) @(negedge apb_clk);

        // release the core reset; both sides act in their first cycle
        gap_pct = 0;
        lc_mode = LC_HIGH;
        #0.61;
        core_reset_release();
        fork
            begin
                first_line_after_core_reset(vec_index(SET_RAW, 0));
                send_set(SET_RAW, 1, 20, ok);
            end
            begin
                first_read_after_core_reset(ADDR_REGION + 12'hC, 32'h103, "REGION[3] after core reset");
            end
        join
        drain("after core reset");
        apb_expect(ADDR_REGION + 12'h4, 32'h101, "REGION[1] after a write during core reset");
        apb_expect(ADDR_DICT_ADDR, 32'h000, "DICT_ADDR after core reset");
        apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after core reset");
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after core reset");
        apb_expect(ADDR_LINES, 32'd21, "LINES after core reset");

        // the macros keep the dictionary over a core reset
        @(negedge core_clk);
        send_set(SET_RANDOM, 0, 100, ok);
        drain("dictionary after core reset");

        // core-side registers that an APB reset must keep; region 7 lines are poisoned
        apb_write(ADDR_CONTROL, 32'h0);
        apb_write(ADDR_DICT_ADDR, 32'h1A5);
        apb_write(ADDR_REGION + 12'h1C, 32'h000);

        // APB reset alone for 41 ns, in mid-access, with traffic checked throughout
        lc_mode = LC_RANDOM;
        gap_pct = 20;
        traffic_done = 1'b0;
        lines_before = mon_lines;
        fork
            begin
                @(negedge core_clk);
                send_set(SET_RANDOM, 100, 300, ok);
                traffic_done = 1'b1;
            end
            begin
                repeat (50) @(negedge apb_clk);
                apb_transfer(1'b0, ADDR_LINES, 32'h0, rdata, error, waits, done);
            end
            begin
                repeat (50) @(negedge apb_clk);
                wait (apb_in_access);
                @(posedge apb_clk);
                #3.1;
                $display("reset: APB reset asserted during an APB read, %0d lines in flight", in_flight);
                apb_abort = 1'b1;
                apb_rst_n = 1'b0;
                #41.0;
                apb_rst_n = 1'b1;
                apb_abort = 1'b0;

                // an access in the first cycle after the APB reset ends
                @(negedge apb_clk);
                apb_transfer(1'b0, ADDR_DICT_ADDR, 32'h0, rdata, error, waits, done);
                if (error || rdata !== 32'h1A5) begin
                    fail($sformatf("first read after APB reset: DICT_ADDR %08h pslverr %b, want 000001a5", rdata, error));
                end
                apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after APB reset");
                apb_expect(ADDR_REGION + 12'h1C, 32'h000, "REGION[7] after APB reset");
                check_lines_counter("after APB reset");
            end
        join
        gap_pct = 0;
        lc_mode = LC_HIGH;
        drain("after APB reset");
        if (mon_lines - lines_before != 300) begin
            fail("APB reset: traffic lost lines");
        end
        apb_expect(ADDR_LINES, 32'(mon_lines - lines_at_clear), "LINES after APB reset");

        // core reset for 41 ns in mid-traffic, just after a DICT_DATA
        // write; the write must not be replayed after the reset
        apb_write(ADDR_DICT_ADDR, 32'h000);
        lc_mode = LC_RANDOM;
        gap_pct = 20;
        fork
            begin
                @(negedge core_clk);
                send_set(SET_RANDOM, 400, 1000, ok);
            end
            begin
                apb_write(ADDR_DICT_DATA, dict_first[0]);
                repeat (2) @(negedge apb_clk);
                #1.9;
                $display("reset: core reset of 41 ns with %0d lines in flight", in_flight);
                core_reset_assert();
                #41.0;
                core_reset_release();
                gap_pct = 0;
                lc_mode = LC_HIGH;
                first_line_after_core_reset(vec_index(SET_RANDOM, 400));
            end
        join
        drain("after the short core reset");
        repeat (6) @(negedge apb_clk);
        apb_expect(ADDR_DICT_WORDS, 32'd0, "DICT_WORDS after a short core reset");
        apb_expect(ADDR_DICT_ADDR, 32'd0, "DICT_ADDR after a short core reset");
        apb_expect(ADDR_LINES, 32'd1, "LINES after a short core reset");

        // a short run under lc_ready high for latency
        @(negedge core_clk);
        send_set(SET_RANDOM, 500, 60, ok);
        drain("reset end");

        // a core reset while beat 1 of a line is offered, the neighbours reset with it
        core_reset_in_line(1'b1, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // directed runs for the cases of the second plan review

    // a one-beat line of 16 full matches of one dictionary word, built here from the line format
    localparam int CUSTOM_LINE = POOL - 1;

    task automatic custom_full_line(input logic [2:0] region, input logic [5:0] idx, input logic [31:0] want);
        logic [511:0] line;
        line = 512'd0;
        line[31:0] = 32'h55555555;
        for (int w = 0; w < 16; w++) begin
            line[32 + 6 * w +: 6] = idx;
        end
        vec_in[CUSTOM_LINE] = line;
        vec_out[CUSTOM_LINE] = {16{want}};
        vec_meta[CUSTOM_LINE] = {19'd0, 1'b1, 1'b0, region, 8'd0};
    endtask

    // send the custom line under lc_ready high and wait for it
    task automatic check_word_by_line(input logic [2:0] region, input logic [5:0] idx, input logic [31:0] want,
                                      input string what);
        bit         ok;
        logic [7:0] tag;
        int         errors_before;
        errors_before = errors;
        custom_full_line(region, idx, want);
        lc_mode = LC_HIGH;
        @(negedge core_clk);
        issue(tag, ok);
        send_line(CUSTOM_LINE, tag, 1'b1, ok);
        drain(what);
        if (errors != errors_before) begin
            fail($sformatf("%s: the line of word %03h did not read %08h", what, {region, idx}, want));
        end
    endtask

    // the core leaves its reset no earlier than the hold allows, and the APB side follows

    task automatic wait_core_out_of_reset(input string what);
        longint      released;
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        released = core_release_cycle;
        while (mc_ready !== 1'b1) begin
            @(negedge core_clk);
            if (cyc - released > CORE_RESET_HOLD + 20) begin
                fatal($sformatf("%s: mc_ready still low %0d cycles after the core reset", what, cyc - released));
            end
        end
        if (cyc - released < CORE_RESET_HOLD) begin
            fail($sformatf("%s: mc_ready rose %0d cycles after the core reset pin, before the %0d-cycle hold",
                           what, cyc - released, CORE_RESET_HOLD));
        end
        // the APB side ends accesses with pslverr until its synchroniser sees the core out of reset
        apb_wait_check = 1'b0;
        do begin
            @(negedge apb_clk);
            apb_transfer(1'b0, ADDR_ID, 32'h0, rdata, error, waits, done);
        end while (error && $realtime - core_release_time < 200.0);
        apb_wait_check = 1'b1;
        if (error || rdata !== ID_VALUE) begin
            fail($sformatf("%s: ID read %08h pslverr %b %0.1f ns after the core reset", what, rdata, error,
                           $realtime - core_release_time));
        end
    endtask

    // case 1: a one-beat line offered in the cycle after a line end waits one edge
    task automatic test_oneafter();
        bit         ok;
        logic [7:0] tag_a;
        logic [7:0] tag_b;
        int         one_beat [$];
        int         two_beat [$];
        int         index_a;
        int         index_b;
        int         pairs [0:3];
        int         spacing_bad;
        string      kinds [0:3];
        kinds[0] = "two-beat then one-beat";
        kinds[1] = "one-beat then one-beat";
        kinds[2] = "one-beat then two-beat";
        kinds[3] = "two-beat then two-beat";
        for (int i = 0; i < set_len[SET_RANDOM]; i++) begin
            if (meta_one_beat(vec_index(SET_RANDOM, i))) begin
                one_beat.push_back(vec_index(SET_RANDOM, i));
            end
            else begin
                two_beat.push_back(vec_index(SET_RANDOM, i));
            end
        end
        if (one_beat.size() < 20 || two_beat.size() < 20) begin
            fatal("oneafter: the random set lacks one- or two-beat lines");
        end
        load_dictionary(1'b0, "dict");
        program_regions(SET_RANDOM);
        lc_mode = LC_HIGH;
        gap_pct = 0;
        spacing_bad = 0;
        for (int k = 0; k < 4; k++) begin
            pairs[k] = 0;
        end
        @(negedge core_clk);

        // pairs back to back: line A, then line B offered in the cycle after A's end
        for (int i = 0; i < 400; i++) begin
            int kind;
            kind = i % 4;
            index_a = (kind == 0 || kind == 3) ? two_beat[i % two_beat.size()] : one_beat[i % one_beat.size()];
            index_b = (kind == 0 || kind == 1) ? one_beat[(i + 7) % one_beat.size()] : two_beat[(i + 7) % two_beat.size()];
            issue(tag_a, ok);
            expect_table(SET_RANDOM, index_a, tag_a);
            send_line(index_a, tag_a, 1'b1, ok);
            issue(tag_b, ok);
            expect_table(SET_RANDOM, index_b, tag_b);
            send_line(index_b, tag_b, 1'b1, ok);

            // B's line end is refused at E1 and accepted at E2, never later
            if (line_e0[tag_b] - line_e0[tag_a] != 2) begin
                spacing_bad++;
                fail($sformatf("oneafter: %s: B accepted %0d edges after A's end, want 2",
                               kinds[kind], line_e0[tag_b] - line_e0[tag_a]));
            end
            pairs[kind]++;
        end
        drain("oneafter");
        for (int k = 0; k < 4; k++) begin
            $display("oneafter: %0d pairs %s, line ends 2 edges apart", pairs[k], kinds[k]);
        end
        if (latency_min != 8 || latency_max != 8) begin
            fail($sformatf("oneafter: latency %0d to %0d cycles, the specification gives 8", latency_min, latency_max));
        end
    endtask

    // case 3: dictionary loads while two-beat lines run back to back
    int  refused_held = 0;
    int  refused_free = 0;
    bit  refusing = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst_n && core_high_edges > 80 && mc_valid === 1'b1 && mc_ready === 1'b0
            && (mc_last === 1'b1 || mon_beat1)) begin
            if (!refusing) begin
                if (mon_beat1) begin
                    refused_held++;
                end
                else begin
                    refused_free++;
                end
            end
            refusing = 1'b1;
        end
        else begin
            refusing = 1'b0;
        end
    end

    task automatic test_loadpause();
        bit          ok;
        bit          traffic_done;
        int          loads;
        int          address;
        logic [31:0] rdata;
        load_dictionary(1'b0, "dict");
        program_regions(SET_WORKLOAD);
        lc_mode = LC_HIGH;
        gap_pct = 0;
        loads = 0;
        refused_held = 0;
        refused_free = 0;
        traffic_done = 1'b0;
        @(negedge core_clk);

        // reload words with their own values, so that every line stays checked
        fork
            begin
                send_set(SET_WORKLOAD, 0, 3000, ok);
                traffic_done = 1'b1;
            end
            begin
                while (!traffic_done) begin
                    address = int'($urandom % 512);
                    apb_write(ADDR_DICT_ADDR, 32'(address));
                    dict_busy = 1'b1;
                    apb_write(ADDR_DICT_DATA, dict_first[address]);
                    dict_busy = 1'b0;
                    loads++;
                end
            end
        join
        drain("loadpause");
        apb_read(ADDR_DICT_WORDS, rdata);
        $display("loadpause: %0d loads during 3000 back-to-back two-beat lines; line ends refused with a beat 0 held %0d times, with none held %0d times",
                 loads, refused_held, refused_free);
        if (rdata != 32'(loads + 512)) begin
            fail($sformatf("loadpause: DICT_WORDS %0d, want %0d", rdata, loads + 512));
        end
        if (refused_held < 30) begin
            fail($sformatf("loadpause: only %0d pauses met a line whose beat 0 was held", refused_held));
        end
        if (latency_lines_load < 10) begin
            fail($sformatf("loadpause: only %0d lines were timed across a load", latency_lines_load));
        end
    endtask

    // case 2: short resets of either domain during and after register accesses
    task automatic cut_write_by_core_reset(input int k, input real offset, input real width);
        logic [8:0]  address;
        logic [31:0] old_word;
        logic [31:0] new_word;
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        address = {3'd5, 6'(k)};
        old_word = 32'hB0B00000 | 32'(k);
        new_word = 32'hC0DE0000 | 32'(k << 4) | 32'(k);

        // the word holds a known value; odd trials add a read, so that the cut request toggles both ways
        apb_write(ADDR_DICT_ADDR, 32'(address));
        apb_write(ADDR_DICT_DATA, old_word);
        if (k % 2 == 1) begin
            apb_expect(ADDR_ID, ID_VALUE, "ID");
        end
        apb_write(ADDR_DICT_ADDR, 32'(address));

        // the request toggles at the second apb_clk edge of the access; the pulse starts offset after it
        @(negedge apb_clk);
        apb_wait_check = 1'b0;
        fork
            begin
                apb_transfer(1'b1, ADDR_DICT_DATA, new_word, rdata, error, waits, done);
            end
            begin
                @(posedge apb_clk);
                @(posedge apb_clk);
                #(offset);
                core_reset_assert();
                #(width);
                mc_valid = 1'b0;
                core_reset_release();
            end
        join
        apb_wait_check = 1'b1;
        wait_core_out_of_reset($sformatf("shortreset core trial %0d", k));

        // an access that ended without pslverr was applied, once, after the reset
        if (!error) begin
            $display("shortreset: core pulse %0.1f ns at +%0.1f ns: the write ended without pslverr", width, offset);
        end
        else begin
            $display("shortreset: core pulse %0.1f ns at +%0.1f ns: the write ended with pslverr; written again",
                     width, offset);
            apb_write(ADDR_DICT_ADDR, 32'(address));
            apb_write(ADDR_DICT_DATA, new_word);
        end
        apb_expect(ADDR_DICT_WORDS, 32'd1, $sformatf("DICT_WORDS after core trial %0d", k));
        check_word_by_line(3'd5, 6'(k), new_word, $sformatf("shortreset core trial %0d", k));
    endtask

    task automatic pulse_apb_reset(input int k, input real offset, input real width, input bit in_access);
        logic [8:0]  address;
        logic [31:0] words;
        logic [31:0] words_again;
        logic [31:0] rdata;
        bit          error;
        int          waits;
        bit          done;
        int          errors_before;
        errors_before = errors;
        address = {3'd6, 6'(k)};
        apb_write(ADDR_CONTROL, 32'h1);
        apb_read(ADDR_DICT_WORDS, words);
        apb_write(ADDR_DICT_ADDR, 32'(address));

        // odd trials add a read, so that the last request toggles both ways
        if (k % 2 == 1) begin
            apb_expect(ADDR_ID, ID_VALUE, "ID");
        end
        if (!in_access) begin
            // a DICT_DATA write is the last access before the pulse
            apb_write(ADDR_DICT_DATA, 32'hA0A00000 | 32'(k));
            words = words + 32'd1;
        end
        if (in_access) begin
            // the pulse cuts a DICT_DATA write, offset after its request toggles
            @(negedge apb_clk);
            fork
                begin
                    apb_transfer(1'b1, ADDR_DICT_DATA, 32'hA1A10000 | 32'(k), rdata, error, waits, done);
                end
                begin
                    @(posedge apb_clk);
                    @(posedge apb_clk);
                    #(offset);
                    apb_abort = 1'b1;
                    apb_rst_n = 1'b0;
                    #(width);
                    apb_rst_n = 1'b1;
                    apb_abort = 1'b0;
                end
            join
        end
        else begin
            // the pulse follows the last access, with the handshake at rest
            repeat (3) @(posedge apb_clk);
            #(offset);
            apb_rst_n = 1'b0;
            #(width);
            apb_rst_n = 1'b1;
        end
        repeat (12) @(negedge apb_clk);

        // no access is served again: DICT_WORDS stays put once the pulse is over
        apb_read(ADDR_DICT_WORDS, words_again);
        if (!in_access && words_again !== words) begin
            fail($sformatf("shortreset APB trial %0d (%0.1f ns at +%0.1f ns): DICT_WORDS %0d after the pulse, %0d before: an access was served again",
                           k, width, offset, words_again, words));
        end
        if (in_access && words_again !== words && words_again !== words + 32'd1) begin
            fail($sformatf("shortreset APB trial %0d: DICT_WORDS %0d after the cut write, %0d before", k, words_again, words));
        end
        words = words_again;
        repeat (20) @(negedge apb_clk);
        apb_expect(ADDR_DICT_WORDS, words, $sformatf("DICT_WORDS 20 cycles after APB trial %0d", k));
        if (!in_access) begin
            apb_expect(ADDR_DICT_ADDR, 32'(address + 9'd1), $sformatf("DICT_ADDR after APB trial %0d", k));
        end
        if (errors != errors_before) begin
            $display("shortreset: APB pulse %0.1f ns at +%0.1f ns: failed", width, offset);
        end
        else if (in_access) begin
            $display("shortreset: APB pulse %0.1f ns at +%0.1f ns in a write: no access served again", width, offset);
        end
        else begin
            $display("shortreset: APB pulse %0.1f ns at +%0.1f ns at rest: no access served again", width, offset);
        end
    endtask

    task automatic test_shortreset();
        real offsets [0:3];
        real widths  [0:3];
        int  k;
        offsets[0] = 0.2;
        offsets[1] = 1.3;
        offsets[2] = 2.9;
        offsets[3] = 5.1;
        widths[0] = 1.0;
        widths[1] = 2.7;
        widths[2] = 5.0;
        widths[3] = 8.3;

        // core pulses of 1 to 8.3 ns, 0.2 to 5.1 ns after the request of a DICT_DATA write toggles
        // (+trials=apb runs the APB pulses alone)
        k = 0;
        for (int w = 0; w < 4 && !$test$plusargs("trials=apb"); w++) begin
            for (int o = 0; o < 4; o++) begin
                cut_write_by_core_reset(k, offsets[o], widths[w]);
                k++;
            end
        end

        // APB pulses between two apb_clk edges and across one, at rest and within a write
        k = 0;
        for (int w = 0; w < 4; w++) begin
            for (int o = 0; o < 3; o++) begin
                pulse_apb_reset(k, 0.4 + 3.0 * o, widths[w], 1'b0);
                k++;
            end
        end
        for (int w = 0; w < 4; w++) begin
            pulse_apb_reset(k, offsets[w], widths[w], 1'b1);
            k++;
        end

        // lines flow after the trials
        program_regions(SET_RAW);
        @(negedge core_clk);
        begin
            bit ok;
            send_set(SET_RAW, 0, 40, ok);
        end
        drain("shortreset");
    endtask

    // case 4: a core reset while beat 1 of a line is offered
    // test=reset ends with it and keeps the contract: the memory controller and
    // the link controller reset with the core, drop the partial line and restart
    // at tag 0. test=stale breaks it on purpose, holding beat 1 through the
    // reset, and must fail on the contract check.
    task automatic core_reset_in_line(input bit keep_contract, input bit load);
        bit         ok;
        logic [7:0] tag;
        int         index;
        longint     released;
        longint     accepted;
        int         lines_before;
        if (load) begin
            load_dictionary(1'b0, "dict");
        end
        program_regions(SET_RANDOM);
        lc_mode = LC_HIGH;
        gap_pct = 0;
        @(negedge core_clk);
        send_set(SET_RANDOM, 0, 5, ok);
        drain("before the reset");

        // beat 0 of tag 5, then beat 1 offered and the core reset in the same cycle
        index = -1;
        for (int i = 5; i < set_len[SET_RANDOM] && index < 0; i++) begin
            if (!meta_one_beat(vec_index(SET_RANDOM, i))) begin
                index = vec_index(SET_RANDOM, i);
            end
        end
        issue(tag, ok);
        mc_beat(vec_in[index][255:0], 1'b0, tag, meta_region(index), meta_raw(index), ok, accepted);
        mc_valid = 1'b1;
        mc_data = vec_in[index][511:256];
        mc_last = 1'b1;
        #0.2;
        if (keep_contract) begin
            $display("reset: core reset while beat 1 of tag %0d is offered; the neighbours reset too", tag);
        end
        else begin
            $display("stale: core reset while beat 1 of tag %0d is offered and held", tag);
        end
        core_abort = 1'b1;
        core_quiet = 1'b1;
        core_rst_n = 1'b0;
        if (keep_contract) begin
            mc_valid = 1'b0;
        end
        #41.0;
        core_reset_release();
        lines_before = int'(mon_lines);
        released = cyc;

        if (keep_contract) begin
            // the neighbours restart: new reads from tag 0, first beats only
            wait_core_out_of_reset("reset in a line");
            @(negedge core_clk);
            send_set(SET_RANDOM, 100, 60, ok);
            drain("reset in a line");
            apb_expect(ADDR_LINES, 32'd60, "LINES after the reset");
            apb_expect(ADDR_STATUS, 32'h0, "STATUS after the reset");
        end
        else begin
            // the stale beat stays offered and is taken as a new line
            while (mc_ready !== 1'b1 && cyc - released < 200) begin
                @(negedge core_clk);
            end
            @(posedge core_clk);
            @(negedge core_clk);
            mc_valid = 1'b0;
            $display("stale: the held beat 1 was accepted %0d cycles after the release as a one-beat line of tag %0d (lines counted %0d)",
                     cyc - released, tag, mon_lines - lines_before);
            repeat (20) @(negedge core_clk);
        end
    endtask

    task automatic test_stale();
        core_reset_in_line(1'b0, 1'b1);
    endtask

    // ------------------------------------------------------------------
    // main

    initial begin
        realtime started;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if ($value$plusargs("core_reset_hold=%d", CORE_RESET_HOLD)) begin
            $display("core reset hold taken as %0d cycles", CORE_RESET_HOLD);
        end
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
        end
        void'($urandom(seed * 7919 + 17));
        $display("run: test=%s seed=%0d", test_name, seed);

        // inputs at rest
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        mc_valid = 1'b0;
        mc_data = 256'd0;
        mc_last = 1'b0;
        mc_tag = 8'd0;
        mc_region = 3'd0;
        mc_raw = 1'b0;
        lc_ready = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        pt_in_data = 512'd0;
        pt_in_be = 64'd0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        cycle_limit = 400000;

        load_vectors();
        reset_both();
        started = $realtime;

        case (test_name)
            "workload": test_workload();
            "random":   test_random();
            "onebeat":  test_onebeat();
            "raw":      test_raw();
            "window":   test_window();
            "reload":   test_reload();
            "edge":     test_edge();
            "apb":      test_apb();
            "reset":    test_reset();
            "oneafter": test_oneafter();
            "shortreset": test_shortreset();
            "loadpause": test_loadpause();
            "stale":    test_stale();
            default:    fatal({"unknown test ", test_name});
        endcase
        drain("end of run");

        // figures and verdict
        $display("summary: %0d cycles, lines sent %0d, checked %0d, data unchecked %0d, dropped by a core reset %0d, APB transfers %0d",
                 cyc, lines_sent, lines_checked, lines_skipped, lines_lost, apb_accesses);
        $display("latency: %0d lines measured (%0d during a dictionary load), %0d to %0d cycles",
                 latency_lines, latency_lines_load, latency_min, latency_max);
        $display("pass-through: %0d cycles checked, latency %0d to %0d", pt_checked, pt_latency_min, pt_latency_max);
        if (lines_released + longint'(lines_lost) != longint'(lines_sent)) begin
            fail($sformatf("%0d lines sent, %0d released, %0d dropped by a core reset", lines_sent, lines_released, lines_lost));
        end
        if (latency_lines == 0) begin
            fail("no line qualified for the latency bound");
        end
        if (pt_checked == 0) begin
            fail("the pass-through was never checked");
        end
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE pt_latency_cycles %0d", pt_latency_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
