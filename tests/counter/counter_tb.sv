// Exactness of the event counter through its carries and its wrap
//
// dcmp_counter keeps four bytes; byte k steps with an event when the flags full[k-1:0],
// registered beside the bytes, say bytes 0 to k - 1 are all ones. This bench runs it beside a
// plain 32-bit reference counter and compares count with the reference after every clock edge:
//   1. from a clear, about 300,000 cycles of events at a random density that changes every few
//      thousand cycles, with clears at random moments near the start and near the end (a clear
//      with an event in the same cycle must give 0). The middle stays free of clears, so byte 0
//      wraps about a thousand times, byte 1 several times, and the carry reaches byte 2.
//   2. from counts written into the counter just below each carry (0x000000F0, 0x0000FFF0,
//      0x00FFFFF0, 0xFFFFFFF0, and random ones whose low bytes are near 0xFF), events through
//      the carry; from 0xFFFFFFF0 the count must go from 0xFFFFFFFF to 0x00000000. After each,
//      bytes 0, then 0 to 1, then 0 to 2 are written just below a carry again, so that the next
//      carries take the upper bytes and flags as the counter wrote them. A clear with an event
//      from 0xFFFFFFFF must leave every flag cleared.
// After each edge the flags must also equal full[k] = &byte k, as the design keeps them.
// The counter has no load port: the bench writes the bytes and flags by their hierarchical
// names, full[k] = &byte k, at a falling edge, between rising edges. A run that does not reach its
// carries and wraps fails.
// Plusarg +seed=N seeds $urandom (1 by default).
// Verdict, last line: COUNTER PASS, or COUNTER FAIL with the first wrong cycle and value.

module counter_tb;

    localparam int RANDOM_CYCLES = 300000;

    reg         clk = 1'b0;
    reg         clear = 1'b0;
    reg         event_in = 1'b0;
    wire [31:0] count;

    dcmp_counter dut (
        .clk(clk),
        .clear(clear),
        .event_in(event_in),
        .count(count)
    );

    always #5 clk = ~clk;

    // reference and tallies
    reg [31:0]   ref_count = 32'd0;
    longint      cycle = 0;
    longint      events = 0;
    int          clears = 0;
    int          clears_with_event = 0;
    int          carries[1:3] = '{0, 0, 0};
    int          wraps = 0;
    int          deposits = 0;
    bit          failed = 1'b0;
    string       phase = "clear";

    task automatic fail(input string what);
        if (!failed) begin
            failed = 1'b1;
            $display("COUNTER FAIL: %s", what);
            $finish;
        end
    endtask

    // the count against the reference, then the flags against the bytes (the design keeps
    // full[k] equal to &byte k in every cycle)
    task automatic check();
        if (count !== ref_count)
            fail($sformatf("cycle %0d (%s): count 0x%08h, expected 0x%08h", cycle, phase, count, ref_count));
        else if (dut.full !== {&count[23:16], &count[15:8], &count[7:0]})
            fail($sformatf("cycle %0d (%s): full 3'b%03b with count 0x%08h, expected 3'b%03b",
                           cycle, phase, dut.full, count, {&count[23:16], &count[15:8], &count[7:0]}));
    endtask

    // one clock cycle from a falling edge: drive, take the rising edge, then compare at the next
    // falling edge
    task automatic step(input bit clr, input bit ev);
        if (failed) return;
        clear = clr;
        event_in = ev;
        @(posedge clk);
        @(negedge clk);
        cycle++;
        if (clr) begin
            ref_count = 32'd0;
            clears++;
            if (ev) clears_with_event++;
        end else if (ev) begin
            events++;
            if (ref_count[7:0] == 8'hFF) carries[1]++;
            if (ref_count[15:0] == 16'hFFFF) carries[2]++;
            if (ref_count[23:0] == 24'hFFFFFF) carries[3]++;
            if (ref_count == 32'hFFFFFFFF) wraps++;
            ref_count = ref_count + 32'd1;
        end
        check();
    endtask

    // write bytes 0 to low - 1 of a count into the counter at a falling edge, with their flags
    // full[k] = &byte k, and the same count into the reference; the bytes and flags above stay as
    // the counter wrote them
    task automatic deposit(input int low, input bit [31:0] value);
        if (failed) return;
        clear = 1'b0;
        event_in = 1'b0;
        // nonblocking, as the counter writes them, though from the bench's initial block
        /* verilator lint_off INITIALDLY */
        if (low > 0) begin dut.byte0 <= value[7:0];   dut.full[0] <= &value[7:0];   end
        if (low > 1) begin dut.byte1 <= value[15:8];  dut.full[1] <= &value[15:8];  end
        if (low > 2) begin dut.byte2 <= value[23:16]; dut.full[2] <= &value[23:16]; end
        if (low > 3) begin dut.byte3 <= value[31:24];                               end
        /* verilator lint_on INITIALDLY */
        for (int k = low; k < 4; k++) value[8*k +: 8] = ref_count[8*k +: 8];
        ref_count = value;
        deposits++;
        phase = (low == 4) ? $sformatf("from 0x%08h", value)
                           : $sformatf("from 0x%08h, bytes 0 to %0d written", value, low - 1);
        #1;
        check();
    endtask

    // events at a density in 1024ths
    function automatic bit draw(input int density);
        return ($urandom % 1024) < density;
    endfunction

    // events through the carries above a count: until 40 events, then 24 cycles more
    task automatic run(input int density);
        longint start;
        start = events;
        while (events - start < 40 && !failed) step(1'b0, draw(density));
        repeat (24) step(1'b0, draw(density));
    endtask

    // from a count written whole, then three times from its low bytes set just below a carry
    // again, so that the next carries take the upper flags the counter wrote itself
    task automatic through(input bit [31:0] value);
        int density;
        bit [31:0] low;
        density = (($urandom % 4) == 0) ? 1024 : 384 + $urandom % 640;
        deposit(4, value);
        run(density);
        for (int k = 1; k <= 3; k++) begin
            low = 32'hFFFFFFF0 | ($urandom % 16);
            deposit(k, low);
            run(density);
        end
    endtask

    int unsigned seed;
    int          density;
    int          pick;
    int          left;
    int          clear_at[6];
    bit [31:0]   value;
    int          boundary;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        @(negedge clk);

        // 1. counting from a clear, with clears at random moments
        phase = "clear";
        step(1'b1, 1'b0);
        phase = "random";
        clear_at[0] = 1000 + $urandom % 2000;
        clear_at[1] = 3000 + $urandom % 2000;
        for (int k = 2; k < 6; k++) clear_at[k] = RANDOM_CYCLES - 15000 + $urandom % 15000;
        left = 0;
        for (int n = 0; n < RANDOM_CYCLES && !failed; n++) begin
            bit clr;
            bit ev;
            if (left == 0) begin
                left = 500 + $urandom % 4000;
                // drawn once: Verilator may evaluate a case expression once per item
                pick = $urandom % 8;
                case (pick)
                    0, 1, 2: density = 1024;
                    3, 4:    density = 960;
                    5:       density = 768;
                    6:       density = 512;
                    default: density = 32;
                endcase
            end
            left--;
            clr = 1'b0;
            foreach (clear_at[k]) if (n == clear_at[k]) clr = 1'b1;
            ev = draw(density);
            // every other clear comes with an event, which it must win over
            if (clr && clears % 2 == 0) ev = 1'b1;
            step(clr, ev);
        end
        if (!failed && (carries[1] < 700 || carries[2] < 2))
            fail($sformatf("the random run carried only %0d times into byte 1 and %0d into byte 2",
                           carries[1], carries[2]));
        if (!failed)
            $display("counter: random run: %0d cycles, %0d events, %0d clears, carries into byte 1: %0d, byte 2: %0d",
                     cycle, events, clears, carries[1], carries[2]);

        // 2. through each carry from just below it
        through(32'h000000F0);
        through(32'h0000FFF0);
        through(32'h00FFFFF0);
        through(32'hFFFFFFF0);
        for (int n = 0; n < 40 && !failed; n++) begin
            // bytes below the boundary all ones (byte 0 from 0xF0), or nearly so, upper bytes random
            boundary = 1 + $urandom % 4;
            value = $urandom;
            for (int k = 0; k < boundary; k++) value[8*k +: 8] = 8'hFF;
            value[3:0] = 4'($urandom % 16);
            if ($urandom % 4 == 0) value[8 * ($urandom % boundary) +: 8] = 8'hFE;
            through(value);
        end
        // a clear with an event from all ones, then events: every flag must be cleared
        deposit(4, 32'hFFFFFFFF);
        phase = "clear from 0xFFFFFFFF";
        step(1'b1, 1'b1);
        repeat (300) step(1'b0, 1'b1);
        // idle at all ones, then the wrap
        deposit(4, 32'hFFFFFFFE);
        step(1'b0, 1'b1);
        repeat (5) step(1'b0, 1'b0);
        step(1'b0, 1'b1);
        repeat (3) step(1'b0, 1'b1);

        if (!failed && (carries[3] < 4 || wraps < 3 || clears_with_event < 2))
            fail($sformatf("the run made %0d carries into byte 3, %0d wraps and %0d clears with an event",
                           carries[3], wraps, clears_with_event));
        if (!failed) begin
            $display("counter: seed %0d, %0d cycles, %0d events, %0d clears (%0d with an event), %0d deposits",
                     seed, cycle, events, clears, clears_with_event, deposits);
            $display("counter: carries into byte 1: %0d, byte 2: %0d, byte 3: %0d; wraps from 0xFFFFFFFF to 0: %0d",
                     carries[1], carries[2], carries[3], wraps);
            $display("COUNTER PASS");
            $finish;
        end
    end

endmodule
