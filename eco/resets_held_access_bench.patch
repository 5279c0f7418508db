--- a/tb/walnut_rx_tb.sv
+++ b/tb/walnut_rx_tb.sv
@@ -352,7 +352,10 @@
       "period":    test_period();
       "adapt":     test_adapt();
       "capture":   test_capture();
-      "reset_dsp": test_reset_dsp();
+      "reset_dsp": begin
+        test_reset_dsp();
+        test_held_access();
+      end
       "reset_cfg": begin
         test_reset_cfg();
         test_withdrawn();
--- a/tb/walnut_rx_tb_tests.sv
+++ b/tb/walnut_rx_tb_tests.sv
@@ -1237,3 +1237,105 @@
     wait_cycles(20);
     expect_shadows();
   endtask
+
+  // Memory reads and arms around the start of a dsp reset
+  // The idle port chooses an access at the cfg edge after it is presented,
+  // and its handshake comes at the next cfg edge. dsp_rst_n falls in each
+  // dsp cycle from the one that ends two edges before the choosing edge to
+  // the one that ends at the handshake, and is held for the minimum 8
+  // cycles. The capture controller and the request logic behind a memory
+  // read or an arm take the dsp reset from the fourth dsp edge after the pin
+  // falls through the fifth after it rises (Walnut-RX interface, Resets at
+  // the ports), and no handshake may fall on those edges. An access held
+  // there is served after the reset; one accepted before them is completed
+  // with SLVERR, since the reset asserts before it is answered.
+  localparam int HELD_SLICE = 2;
+  localparam int HELD_WORD = 100;
+
+  task automatic held_access(input bit read, input int offset);
+    string       what;
+    logic [13:0] address;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] status;
+    int          response;
+    int          present_cycle;
+    int          fall_drive;
+    int          handshake;
+    int          first_edge;
+    int          last_edge;
+    int          word;
+
+    word = HELD_WORD + offset;
+    address = memory_address(HELD_SLICE, word, 1);
+    expected = memory_known[HELD_SLICE][word][63:32];
+    what = read ? $sformatf("memory read of %h", address) : "arm";
+    cfg_edge();
+    present_cycle = cycle + 2;
+    // The pin falls at the drive point after this dsp edge, in the cycle
+    // that ends offset edges after the choosing edge (present_cycle + 2)
+    fall_drive = present_cycle + 1 + offset;
+    data = '0;
+    response = RESP_LOST;
+    fork
+      begin
+        while (cycle < fall_drive)
+          @(driven);
+        dsp_reset_pulse();
+      end
+      begin
+        while (cycle < present_cycle)
+          @(driven);
+        if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_arvalid, axi_awvalid} !== '0)
+          fail({what, " around a dsp reset: the port is not idle when it is presented"});
+        if (read)
+          axi_read(address, data, response, 0, 1);
+        else
+          axi_write(ADDR_CAP_CTRL, 32'h1, response, 1);
+      end
+    join
+    handshake = read ? last_ar_cycle : last_aw_cycle;
+    first_edge = dsp_fall_cycle + 4;
+    last_edge = dsp_rise_cycle + 5;
+    $display("%s presented after dsp edge %0d, dsp_rst_n falling in the cycle ending %0d edges after the choosing edge: handshake at dsp edge %0d after the pin fell, response %0d",
+             what, present_cycle, offset, handshake - dsp_fall_cycle, response);
+    if (handshake >= first_edge && handshake <= last_edge)
+      fail($sformatf("%s accepted at dsp edge %0d after dsp_rst_n fell, while the logic behind it is in reset (edges %0d to %0d)",
+                     what, handshake - dsp_fall_cycle, first_edge - dsp_fall_cycle,
+                     last_edge - dsp_fall_cycle));
+    else if (handshake < first_edge) begin
+      if (response != RESP_SLVERR || data !== '0)
+        fail($sformatf("%s accepted before the dsp reset answered %0d with %h, expected SLVERR with 0", what,
+                       response, data));
+    end
+    else if (read) begin
+      if (response != RESP_OKAY || data !== expected)
+        fail($sformatf("%s held by the dsp reset answered %0d with %h, expected OKAY with %h", what, response, data,
+                       expected));
+    end
+    else if (response != RESP_OKAY)
+      fail($sformatf("arm held by the dsp reset answered %0d", response));
+
+    // A held arm starts a capture, which runs to its end. After an arm
+    // answered SLVERR, CAP_STATUS shows the last status or a capture cut.
+    wait_cycles(20);
+    if (!read) begin
+      wait_capture_end(status);
+      if (handshake > last_edge)
+        expect_capture_status(status, 1, 0);
+      else if (status[2:0] != 3'b010 && status[2:0] != 3'b100)
+        fail($sformatf("CAP_STATUS %h after an arm answered SLVERR", status));
+    end
+  endtask
+
+  task automatic test_held_access();
+    fill_memories();
+    set_run(1);
+    wait_cycles(20);
+    for (int offset = -2; offset <= 2; offset++)
+      held_access(1, offset);
+    for (int offset = -2; offset <= 2; offset++)
+      held_access(0, offset);
+    stop_run();
+    traffic = TRAFFIC_IDLE;
+  endtask
