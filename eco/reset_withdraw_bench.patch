--- a/tb/walnut_rx_tb.sv
+++ b/tb/walnut_rx_tb.sv
@@ -353,9 +353,13 @@
       "adapt":     test_adapt();
       "capture":   test_capture();
       "reset_dsp": test_reset_dsp();
-      "reset_cfg": test_reset_cfg();
+      "reset_cfg": begin
+        test_reset_cfg();
+        test_withdrawn();
+      end
       "resets":    test_resets();
       "axi":       test_axi();
+      "withdrawn": test_withdrawn();
       default:     fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/walnut_rx_tb_tests.sv
+++ b/tb/walnut_rx_tb_tests.sv
@@ -1070,3 +1070,170 @@
     end
     $display("LOOP_FREQ after writes: %s", freq_text(data));
   endtask
+
+  // Requests withdrawn by a cfg reset
+  // cfg_rst_n is the master's ARESETn, so the valids fall with the pin,
+  // here 200 ps into the cycle in which the port's readies are high. The
+  // port sees its reset two cfg edges later and must not act on a request
+  // that had no handshake.
+  localparam int WITHDRAW_PS = 200;
+
+  task automatic withdrawn_request(input bit read, input logic [13:0] address, input logic [31:0] data);
+    string what;
+
+    what = read ? $sformatf("read of %h", address) : $sformatf("write of %h to %h", data, address);
+    cfg_edge();
+    if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_arvalid, axi_awvalid} !== '0)
+      fail({what, " to be withdrawn: the port is not idle when it is presented"});
+    if (read) begin
+      axi_araddr = address;
+      axi_arvalid = 1;
+    end
+    else begin
+      axi_awaddr = address;
+      axi_wdata = data;
+      axi_wstrb = 4'hF;
+      axi_awvalid = 1;
+      axi_wvalid = 1;
+    end
+    @(posedge cfg_clk);
+    #(WITHDRAW_PS / 1000.0);
+    if (read ? axi_arready !== 1'b1 : (axi_awready !== 1'b1 || axi_wready !== 1'b1))
+      fail($sformatf("%s to be withdrawn: axi_awready %b, axi_wready %b, axi_arready %b in the cycle after it was presented",
+                     what, axi_awready, axi_wready, axi_arready));
+    cfg_rst_n = 0;
+    axi_arvalid = 0;
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    note_cfg_reset_fall();
+    $display("%s withdrawn at %0.3f ns, %0d ps into the cycle of its readies, as cfg_rst_n falls", what, $realtime,
+             WITHDRAW_PS);
+    repeat (CFG_RESET_MIN) @(posedge cfg_clk);
+    #(WITHDRAW_PS / 1000.0);
+    cfg_rst_n = 1;
+    note_cfg_reset_rise();
+  endtask
+
+  // No response, before the port's reset holds its outputs low or after
+  task automatic expect_no_response(input string what, input int cycles);
+    repeat (cycles) begin
+      @(sampled);
+      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
+        fail($sformatf("axi_bvalid %b, axi_rvalid %b after %s, at cfg edge %0d after cfg_rst_n fell", axi_bvalid,
+                       axi_rvalid, what, cfg_edges - cfg_fall_edge));
+        return;
+      end
+    end
+  endtask
+
+  // A write of KP 7 and KI 15 withdrawn while a case plays, an arm withdrawn
+  // after a finished capture, and a register read withdrawn
+  task automatic test_withdrawn();
+    logic [31:0] estimate;
+    logic [31:0] data;
+    logic [31:0] status;
+    int          unchecked;
+    int          errors_seen;
+    int          locked;
+    int          matched;
+
+    // The case runs at the reset values of LOOP (KI 0), TAP and CAP_MODE,
+    // which the cfg reset restores, so that the model's LOOP_FREQ holds
+    // through the reset. It is locked from its first words, so that the
+    // sent bits check the output once RUN is set again.
+    start_case("phase_000", 1);
+    if (case_words == 0)
+      return;
+    if (case_config[1] != 7 || case_config[2] != 0 || case_config[3] != 64 || case_config[4] != 1 || case_config[5] != 0)
+      fail("the phase_000 case does not run at the reset values of LOOP, TAP and CAP_MODE");
+    wait_word(300);
+    expect_register(ADDR_STATUS, 32'h2);
+    unchecked = freq_unknown_reads + freq_lost_reads;
+    read_loop_freq(estimate);
+    if (freq_unknown_reads + freq_lost_reads != unchecked)
+      fail("the LOOP_FREQ read before the withdrawn write was not checked against the model");
+
+    // The model's words no longer hold once the reset clears RUN
+    value_check = 0;
+    lock_check = 0;
+    fork
+      withdrawn_request(0, ADDR_LOOP, 32'h0000_0F07);
+      expect_no_response("the withdrawn write of LOOP", 32);
+    join
+
+    // The reset values, and the integral as the case's words left it with
+    // KI 0: the model's after one of the words around the RUN clear
+    expect_shadows();
+    unchecked = freq_unknown_reads + freq_lost_reads;
+    read_loop_freq(data);
+    if (freq_unknown_reads + freq_lost_reads != unchecked)
+      fail("the LOOP_FREQ read after the withdrawn write was not checked against the model");
+    matched = -1;
+    for (int word = freq_window_high; word >= freq_window_low && word >= 0; word--)
+      if (case_freq[word] === data)
+        matched = word;
+    $display("LOOP_FREQ %s before the withdrawn write, %s after the cfg reset, %0s", freq_text(estimate),
+             freq_text(data), matched >= 0 ? $sformatf("the model's after word %0d (words %0d to %0d in doubt)", matched,
+             freq_window_low, freq_window_high) : "not the model's");
+    if (matched < 0)
+      for (int word = freq_window_low; word <= freq_window_high; word++)
+        $display("  the model's LOOP_FREQ after word %0d: %s", word, freq_text(word < 0 ? 32'd0 : case_freq[word]));
+
+    // With RUN set again the block decodes the rest of the case's sent bits
+    // in the quarter it had locked to before the reset. A mismatch ends the
+    // check, so that the arm case's errors are still printed.
+    set_run(1);
+    wait_cycles(40);
+    locked = locked_words;
+    errors_seen = errors;
+    lock_check = 1;
+    while (!case_done && errors == errors_seen)
+      @(driven);
+    if (errors != errors_seen) begin
+      lock_check = 0;
+      $display("case %s: the sent bits are no longer checked after the first mismatch", case_name);
+      while (!case_done)
+        @(driven);
+    end
+    wait_cycles(LATENCY + 2);
+    lock_check = 0;
+    if (errors == errors_seen && locked_words - locked < 400)
+      fail($sformatf("case %s: only %0d words checked against the sent bits after RUN was set again", case_name,
+                     locked_words - locked));
+    $display("case %s: %0d words after RUN was set again checked against the sent bits, quarter %s", case_name,
+             locked_words - locked, quarter_name());
+    stop_run();
+
+    // Arm case: a finished capture whose words are known
+    fill_memories();
+    expect_register(ADDR_CAP_STATUS, {7'd0, 9'(CAPTURE_WORDS), 16'h0002});
+    random_traffic(100);
+    set_run(1);
+    wait_cycles(20);
+    expect_register(ADDR_STATUS, 32'h2);
+    fork
+      withdrawn_request(0, ADDR_CAP_CTRL, 32'h1);
+      expect_no_response("the withdrawn arm", 32);
+    join
+    wait_cycles(40);
+
+    // A cfg reset alone keeps CAP_STATUS, and no capture has started
+    read_register(ADDR_CAP_STATUS, status);
+    expect_capture_status(status, 1, 0);
+    $display("CAP_STATUS %h after the withdrawn arm", status);
+    expect_shadows();
+    traffic = TRAFFIC_IDLE;
+    for (int word = 0; word < 8; word++)
+      for (int slice = 0; slice < 4; slice++)
+        expect_memory_word(slice, word);
+    for (int slice = 0; slice < 4; slice++)
+      expect_memory_word(slice, CAPTURE_WORDS - 1);
+
+    // Read case
+    fork
+      withdrawn_request(1, ADDR_STATUS, 32'd0);
+      expect_no_response("the withdrawn read of STATUS", 32);
+    join
+    wait_cycles(20);
+    expect_shadows();
+  endtask
