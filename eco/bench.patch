--- a/tb/dcmp_tb.sv
+++ b/tb/dcmp_tb.sv
@@ -2435,6 +2435,158 @@
     endtask
 
     // ------------------------------------------------------------------
+    // an APB access that the master still presents through an APB reset
+
+    // read one dictionary word as the 16 words of a one-beat line of its full matches
+    task automatic read_word_by_line(input logic [8:0] address, output logic [31:0] word, output bit same);
+        bit           ok;
+        logic [7:0]   tag;
+        logic [255:0] beats [0:1];
+        int           count;
+        custom_full_line(address[8:6], address[5:0], 32'd0);
+        lc_mode = LC_HIGH;
+        @(negedge core_clk);
+        issue(tag, ok);
+        line_check[tag] = 1'b0;
+        count = 0;
+        fork
+            begin
+                send_line(CUSTOM_LINE, tag, 1'b1, ok);
+                drain("apbheld read");
+            end
+            begin
+                while (count < 2) begin
+                    @(posedge core_clk);
+                    if (lc_valid === 1'b1 && lc_ready === 1'b1 && lc_tag === tag) begin
+                        beats[count] = lc_data;
+                        count++;
+                    end
+                end
+            end
+        join
+        word = beats[0][31:0];
+        same = (beats[0] === {8{word}}) && (beats[1] === {8{word}});
+    endtask
+
+    // the master holds a DICT_DATA write with dict_autoinc through an APB reset, keeping
+    // psel, penable, address and data until pready. The reset reaches the slave after the
+    // core has taken the write and before its answer, so the core loads the word once, and
+    // a second word can only come from the access being served again after the reset.
+    task automatic test_apbheld();
+        logic [8:0]  address;
+        logic [31:0] old_words [0:1];
+        logic [31:0] held_word;
+        logic [31:0] words_before;
+        logic [31:0] words_after;
+        logic [31:0] address_after;
+        logic [31:0] want;
+        logic [31:0] word;
+        bit          same;
+        bit          done;
+        bit          error;
+        bit          reset_over;
+        bit          held;
+        int          waits;
+        int          written;
+        address = {3'd4, 6'd20};
+        old_words[0] = 32'h0DD00000 | 32'(address);
+        old_words[1] = 32'h0DD00000 | 32'(address + 9'd1);
+        held_word = 32'hE0E00000 | 32'(address);
+
+        // two known words, then DICT_ADDR back at the first of them
+        apb_write(ADDR_CONTROL, 32'h1);
+        apb_write(ADDR_DICT_ADDR, 32'(address));
+        apb_write(ADDR_DICT_DATA, old_words[0]);
+        apb_write(ADDR_DICT_DATA, old_words[1]);
+        apb_write(ADDR_DICT_ADDR, 32'(address));
+        apb_read(ADDR_DICT_WORDS, words_before);
+
+        // present the write; the reset falls 3 ns after the request toggles and lasts 41 ns
+        @(negedge apb_clk);
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b1;
+        apb_paddr = ADDR_DICT_DATA;
+        apb_pwdata = held_word;
+        @(posedge apb_clk);
+        @(negedge apb_clk);
+        apb_penable = 1'b1;
+        apb_in_access = 1'b1;
+        done = 1'b0;
+        error = 1'b0;
+        reset_over = 1'b0;
+        held = 1'b0;
+        waits = 0;
+        fork
+            begin
+                while (!done) begin
+                    @(posedge apb_clk);
+                    if (apb_pready === 1'b1) begin
+                        done = 1'b1;
+                        error = apb_pslverr;
+                        held = reset_over;
+                    end
+                    else begin
+                        waits++;
+                        if (waits > APB_TIMEOUT) begin
+                            fatal("apbheld: the held DICT_DATA write never ended");
+                        end
+                    end
+                end
+            end
+            begin
+                @(posedge apb_clk);
+                #3.0;
+                if (!done) begin
+                    $display("apbheld: APB reset asserted during the held DICT_DATA write");
+                    apb_rst_n = 1'b0;
+                    #41.0;
+                    apb_rst_n = 1'b1;
+                    reset_over = 1'b1;
+                end
+            end
+        join
+        apb_in_access = 1'b0;
+        apb_accesses++;
+        last_progress = cyc;
+        @(negedge apb_clk);
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        $display("apbheld: the held write ended after %0d wait states with pslverr %b", waits, error);
+        if (!held) begin
+            fail("apbheld: the write ended before the APB reset was over, so nothing was held through it");
+        end
+        else if (!error) begin
+            fail("apbheld: no pslverr: the held DICT_DATA write was served again after the APB reset");
+        end
+
+        // count the words loaded, and read both words back
+        repeat (12) @(negedge apb_clk);
+        apb_read(ADDR_DICT_WORDS, words_after);
+        apb_read(ADDR_DICT_ADDR, address_after);
+        written = int'(words_after - words_before);
+        $display("apbheld: DICT_WORDS rose by %0d across the held write, DICT_ADDR %03h", written, address_after);
+        if (written > 1) begin
+            fail($sformatf("apbheld: two words written: DICT_WORDS rose by %0d across the held write, at most 1", written));
+        end
+        if (address_after !== 32'(9'(address + 9'(written)))) begin
+            fail($sformatf("apbheld: DICT_ADDR %03h after %0d words written from %03h", address_after, written, address));
+        end
+        for (int i = 0; i < 2; i++) begin
+            want = (i == 0 && written > 0) ? held_word : old_words[i];
+            read_word_by_line(address + 9'(i), word, same);
+            $display("apbheld: dictionary word %03h reads %08h", address + 9'(i), word);
+            if (!same || word !== want) begin
+                fail($sformatf("apbheld: %sdictionary word %03h reads %08h by a line, want %08h",
+                               (i == 1 && word === held_word) ? "two words written: " : "", address + 9'(i), word, want));
+            end
+        end
+
+        // the next access is served as usual
+        apb_expect(ADDR_ID, ID_VALUE, "ID after the held write");
+    endtask
+
+    // ------------------------------------------------------------------
     // main
 
     initial begin
@@ -2493,6 +2645,7 @@
             "shortreset": test_shortreset();
             "loadpause": test_loadpause();
             "stale":    test_stale();
+            "apbheld":  test_apbheld();
             default:    fatal({"unknown test ", test_name});
         endcase
         drain("end of run");
