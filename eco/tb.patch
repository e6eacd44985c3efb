diff -ru a/tb/ide_bridge_tb.sv b/tb/ide_bridge_tb.sv
--- a/tb/ide_bridge_tb.sv
+++ b/tb/ide_bridge_tb.sv
@@ -18,6 +18,7 @@
   localparam int ORDER_SLACK = 40;       // cycles a fence, drain or capacity close may take to pass the close port
   localparam real RST_MIN_NS = 60.0;     // 4 clk cycles and 3 jtag_tck cycles
   localparam real TRST_MIN_NS = 20.0;    // 1 jtag_tck cycle and 4 clk cycles
+  localparam real DROPS_WAIT_NS = 160.0; // 8 jtag_tck cycles from Update-IR of DROPS to the copy in the TAP
 
   // PORTS
   logic clk = 0;
@@ -365,8 +366,7 @@
   PacketRecord packet_log [$];
   int store_ids = 0;
   int timeout_cycles = 256;
-  int drops = 0;
-  longint drop_cycles [$];    // cycle of each counted drop since the last reset
+  DropCounter drop_model = new;
   longint max_close_bound = 0;
   int packets_total = 0;
   int stores_total = 0;
@@ -415,8 +415,7 @@
     pending.delete();
     open_lines.delete();
     timeout_cycles = 256;
-    drops = 0;
-    drop_cycles.delete();
+    drop_model.clear();
     max_close_bound = 0;
     for (int s = 0; s < 8; s++) begin
       Epoch first = new;
@@ -483,9 +482,7 @@
       return;
     end
     if (!state.enabled || !state.keyed) begin
-      if (drops < 65535)
-        drops++;
-      drop_cycles.push_back(cycle);
+      drop_model.add(cycle);
       return;
     end
     if (item.byte_en == 0)
@@ -856,12 +853,15 @@
     value = captured[16:0];
   endtask
 
-  function automatic int drops_at(longint at);
-    int count = 0;
-    foreach (drop_cycles[i])
-      if (drop_cycles[i] <= at)
-        count++;
-    return count > 65535 ? 65535 : count;
+  function automatic longint drops_wait_cycles();
+    return longint'(DROPS_WAIT_NS / period_ns) + 1;
+  endfunction
+
+  // Every copy clears the count, so the model keeps only the drops that the copy's value leaves.
+  function automatic void take_copy(int value, longint request_cycle);
+    int unplaced = drop_model.copy(value, request_cycle);
+    if (unplaced > 0)
+      fail($sformatf("a saturated DROPS copy with %0d drops after its request, which the model cannot place", unplaced));
   endfunction
 
   // A read overlapping traffic may see any count from shortly before the request to the capture.
@@ -871,12 +871,14 @@
     int low;
     int high;
     read_drops(value, request_cycle);
-    low = drops_at(request_cycle - 8);
-    high = drops_at(cycle);
+    low = drop_model.count_to(request_cycle - 8);
+    high = drop_model.count_to(cycle);
     if (!value[16])
       fail("DROPS read with its valid bit clear after 10 jtag_tck cycles");
     else if (value[15:0] < low || value[15:0] > high)
       fail($sformatf("DROPS reads %0d, expected %0d to %0d", value[15:0], low, high));
+    else
+      take_copy(value[15:0], request_cycle);
   endtask
 
   // The data register that a code selects, by its captured value and by the pattern bits that come out behind it. STATUS
@@ -887,6 +889,7 @@
     bit [63:0] value;
     bit [63:0] pattern = random64();
     bit [63:0] captured;
+    longint request_cycle;
     case (code)
       IR_IDCODE: begin
         length = 32;
@@ -898,7 +901,7 @@
       end
       IR_DROPS: begin
         length = 17;
-        value = {47'd0, 1'b1, 16'(drops)};
+        value = {47'd0, 1'b1, 16'(drop_model.count())};
       end
       default: begin
         length = 1;
@@ -906,12 +909,15 @@
       end
     endcase
     tap_instruction(code);
+    request_cycle = tap_update_cycle;
     if (code == IR_DROPS)
       tap_idle(4);
     tap_dr(length + 24, pattern, captured);
     if ((captured & ((64'd1 << length) - 1)) != value || ((captured >> length) & 64'hff_ffff) != (pattern & 64'hff_ffff))
       fail($sformatf("instruction %b: read %h, expected %0d bits of %h and then %h", code,
                      captured & ((64'd1 << (length + 24)) - 1), length, value, pattern[23:0]));
+    if (code == IR_DROPS && captured[16])
+      take_copy(int'(captured[15:0]), request_cycle);
   endtask
 
   // The west port may still take two transfers while a run holds them, so three in a row pass only after the run; then
@@ -1536,6 +1542,7 @@
     read_drops(value, request_cycle);
     if (value != {1'b1, 16'd1})
       fail($sformatf("DROPS after reset reads %h, expected valid and 1", value));
+    take_copy(value[15:0], request_cycle);
 
     // Enabled but unkeyed, and neither
     void'(send_config(OP_ENABLE, 3'd4, 1));
@@ -1620,11 +1627,14 @@
     longint request_cycle;
     bit [63:0] captured;
     int before_count;
+    longint reset_cycle;
+    longint update_cycle;
+    bit may_discard = 0;
     random_traffic(100 + below(200));
     west_drain();
     if (!core && !drops_read)
       flush();
-    before_count = drops;
+    before_count = drop_model.count();
     fork
       begin
         if (drops_read)
@@ -1644,6 +1654,7 @@
         repeat (offset_cycles)
           @(posedge clk);
         #(0.2);
+        reset_cycle = cycle;
         fork
           if (core)
             pulse_rst(RST_MIN_NS);
@@ -1652,12 +1663,23 @@
         join
       end
     join
+    update_cycle = tap_update_cycle;
     wait_reset_done();
     repeat (100)
       @(posedge clk);
     if (tap)
       tap_reset_by_tms();
 
+    // jtag_trst_n alone after the core has taken its copy discards the copy with its drops. The copy is taken within the
+    // DROPS wait after Update-IR and never for a reset before Update-IR, and in between either outcome passes. No drop
+    // is taken after the request, so a copy takes them all.
+    if (drops_read && tap && !core && !early) begin
+      if (reset_cycle - update_cycle > drops_wait_cycles())
+        drop_model.copy_after(update_cycle);
+      else
+        may_discard = 1;
+    end
+
     // A held DROPS copy is the count from before the reset, or zero
     if (drops_read && !tap) begin
       tap_dr(17, 0, captured);
@@ -1673,8 +1695,11 @@
         fail($sformatf("MBIST status %h after a reset in its crossing: a finished run is reported", status));
     end
     read_drops(value, request_cycle);
-    if (!value[16] || value[15:0] != drops)
-      fail($sformatf("DROPS after a reset in a crossing reads %h, expected valid and %0d", value, drops));
+    if (may_discard && value == {1'b1, 16'(drop_model.count_after(update_cycle))})
+      drop_model.copy_after(update_cycle);
+    if (!value[16] || value[15:0] != drop_model.count())
+      fail($sformatf("DROPS after a reset in a crossing reads %h, expected valid and %0d", value, drop_model.count()));
+    take_copy(value[15:0], request_cycle);
     if (core)
       rekey_all_after_reset();
     else if (!drops_read)
@@ -1702,9 +1727,10 @@
     join
     tap_idle(4);
     tap_dr(17, 0, captured);
-    if (captured[16:0] != {1'b1, 16'(drops)})
+    if (captured[16:0] != {1'b1, 16'(drop_model.count())})
       fail($sformatf("DROPS selected as rst_n rose, after instruction %b: read %h, expected valid and %0d", other,
-                     captured[16:0], drops));
+                     captured[16:0], drop_model.count()));
+    take_copy(int'(captured[15:0]), tap_update_cycle);
     wait_reset_done();
     rekey_all_after_reset();
   endtask
@@ -1913,9 +1939,9 @@
     stream = 3'(below(8));
     void'(send_store(stream, 46'(random64()), 0, random256(), 32'hffff_ffff));
     wait_quiet(60);
-    check_drops();
-    if (drops != 1)
+    if (drop_model.count() != 1)
       fail("the model did not count the store after the run as dropped");
+    check_drops();
     rekey_all();
     void'(send_store(stream, 46'(random64()), 0, random256(), 32'hffff_ffff));
     flush();
@@ -1935,8 +1961,8 @@
       check_data_register(IR_STATUS, 16'h0001);
 
       // DROPS keeps the copy taken when it was selected, and the next selection takes a new one
+      copy = {1'b1, 16'(drop_model.count())};
       check_data_register(IR_DROPS, 0);
-      copy = {1'b1, 16'(drops)};
       for (int i = 0; i < 3; i++)
         void'(send_store(3'(below(8)), 46'(random64()), 0, random256(), 32'hffff_ffff));
       west_drain();
@@ -2133,6 +2159,252 @@
     east_mode = 0;
   endtask
 
+  // RUN: DROPS
+  // Stores to disabled or unkeyed stream 7 are the drops. Each case reads DROPS against the model and then checks that
+  // the next read holds exactly the drops that the copy left behind.
+  localparam bit [2:0] DROP_STREAM = 3'd7;
+
+  function automatic WestItem send_drops(int count);
+    WestItem item;
+    for (int i = 0; i < count; i++)
+      item = send_store(DROP_STREAM, 46'(random64()), 1'(random64()), random256(), random_byte_en());
+    return item;
+  endfunction
+
+  // A long run is fed a few transfers ahead, so the port takes one a cycle without a queue of thousands.
+  task automatic send_drops_paced(int count);
+    for (int i = 0; i < count; i++) begin
+      while (west_queue.size() >= 8)
+        @(negedge clk);
+      void'(send_store(DROP_STREAM, 46'(random64()), 1'(random64()), random256(), 32'hffff_ffff));
+    end
+    west_drain();
+  endtask
+
+  // The stated count is the case's own sum, which the model must agree with before the read is judged.
+  task automatic exact_drops(string where, int stated);
+    bit [16:0] value;
+    longint request_cycle;
+    if (drop_model.count() != stated)
+      fail($sformatf("%s: the model counts %0d drops, the case %0d", where, drop_model.count(), stated));
+    read_drops(value, request_cycle);
+    if (value != {1'b1, 16'(stated)})
+      fail($sformatf("%s: DROPS reads %h, expected valid and %0d", where, value, stated));
+    take_copy(value[15:0], request_cycle);
+  endtask
+
+  task automatic drop_stream_off();
+    void'(send_config(OP_ENABLE, DROP_STREAM, 0));
+    west_drain();
+  endtask
+
+  // Drops, a read, more drops and a read of only those, with stores to keyed streams in between. Stream 7 is disabled
+  // in the first round, enabled in the second if it has no key, and disabled again in the third.
+  task automatic drops_twice_case();
+    for (int round = 0; round < 3; round++) begin
+      int first = 1 + below(40);
+      int second = 1 + below(40);
+      if (round == 1 && !streams[DROP_STREAM].keyed)
+        void'(send_config(OP_ENABLE, DROP_STREAM, 1));
+      if (round == 2)
+        drop_stream_off();
+      void'(send_drops(first));
+      send_line(3'(below(7)), 46'(random64()));
+      wait_quiet(60);
+      exact_drops("drops before the first read", first);
+      void'(send_drops(second));
+      void'(send_store(3'(below(7)), 46'(random64()), 0, random256(), 32'hffff_ffff));
+      wait_quiet(60);
+      exact_drops("drops between two reads", second);
+    end
+  endtask
+
+  // A read with no drops since the last copy, once after drops and once after a read of none
+  task automatic drops_none_case();
+    int sent = 1 + below(20);
+    void'(send_drops(sent));
+    wait_quiet(60);
+    exact_drops("drops before a read of none", sent);
+    for (int i = 0; i < 2; i++) begin
+      send_line(3'(below(7)), 46'(random64()));
+      wait_quiet(60);
+      exact_drops("a read with no drops since the last", 0);
+    end
+  endtask
+
+  // A burst of one drop a cycle spans the copy, so a drop falls in the copy cycle whatever the phase of the crossing. The
+  // copy reads the drops before that cycle and the next read the rest, so a drop lost or counted twice shows in the sum.
+  task automatic drops_copy_cycle_case();
+    int burst = 96;
+    int fewest = burst;
+    int most = 0;
+    for (int round = 0; round < 12; round++) begin
+      WestItem first;
+      WestItem last;
+      bit [16:0] value;
+      longint request_cycle;
+      fork
+        read_drops(value, request_cycle);
+        begin
+          @(tap_update);
+          repeat (round * 2)
+            @(posedge clk);
+          first = send_drops(1);
+          last = send_drops(burst - 1);
+        end
+      join
+      west_drain();
+      if (last.accepted - first.accepted != burst - 1)
+        fail($sformatf("a burst of %0d drops took %0d cycles", burst, last.accepted - first.accepted + 1));
+      if (!value[16] || value[15:0] == 0 || value[15:0] >= burst) begin
+        fail($sformatf("the copy read %h, so it did not fall inside the burst of %0d drops", value, burst));
+        continue;
+      end
+      if (value[15:0] < fewest)
+        fewest = value[15:0];
+      if (value[15:0] > most)
+        most = value[15:0];
+      take_copy(value[15:0], request_cycle);
+      wait_quiet(60);
+      exact_drops("drops from the copy cycle on", burst - int'(value[15:0]));
+    end
+    $display("drops: copies in a burst of %0d drops read %0d to %0d", burst, fewest, most);
+  endtask
+
+  // A saturated count reads 0xFFFF and the next read counts from the copy. Copied a second time in a burst, the count
+  // left behind is not known exactly, only that the burst spans the copy.
+  task automatic drops_saturated_case();
+    int burst = 96;
+    int later = 1 + below(40);
+    bit [16:0] value;
+    longint request_cycle;
+    send_drops_paced(DROPS_MAX + 1 + below(20));
+    wait_quiet(60);
+    exact_drops("a saturated count", DROPS_MAX);
+    void'(send_drops(later));
+    wait_quiet(60);
+    exact_drops("drops after a saturated copy", later);
+
+    send_drops_paced(DROPS_MAX + below(20));
+    wait_quiet(60);
+    fork
+      read_drops(value, request_cycle);
+      begin
+        @(tap_update);
+        void'(send_drops(burst));
+      end
+    join
+    if (value != {1'b1, 16'hffff})
+      fail($sformatf("a saturated count copied in a burst: DROPS reads %h, expected valid and 65535", value));
+    drop_model.copy_after(request_cycle);
+    wait_quiet(60);
+    read_drops(value, request_cycle);
+    if (!value[16] || value[15:0] == 0 || value[15:0] >= burst)
+      fail($sformatf("after a saturated copy in a burst of %0d drops, DROPS reads %h", burst, value));
+    else
+      void'(drop_model.copy(burst - int'(value[15:0])));
+    take_copy(value[15:0], request_cycle);
+    exact_drops("a read after the saturated copy in a burst", 0);
+  endtask
+
+  // rst_n from 1 to 10 cycles after Update-IR, before the request has reached the core. The reset clears the count, so
+  // the copy taken after it holds no drop, and reads after it count only drops after it.
+  task automatic drops_core_reset_case();
+    for (int round = 0; round < 4; round++) begin
+      bit [63:0] captured;
+      int after = 1 + below(30);
+      void'(send_drops(1 + below(30)));
+      wait_quiet(60);
+      fork
+        tap_instruction(IR_DROPS);
+        begin
+          @(tap_update);
+          repeat (1 + 3 * round)
+            @(posedge clk);
+          #(0.2);
+          pulse_rst(RST_MIN_NS);
+        end
+      join
+      wait_reset_done();
+      tap_idle(10);
+      tap_dr(17, 0, captured);
+      if (captured[16] && captured[15:0] != 0)
+        fail($sformatf("DROPS requested before rst_n reads %0d, expected no drop from before the reset", captured[15:0]));
+      void'(send_drops(after));
+      wait_quiet(60);
+      exact_drops("drops after a reset between the request and the copy", after);
+      void'(send_drops(after + round));
+      wait_quiet(60);
+      exact_drops("drops after the first read past the reset", after + round);
+      rekey_all_after_reset();
+      drop_stream_off();
+    end
+  endtask
+
+  // jtag_trst_n between the core's copy and the DR scan discards the copy and its drops. The next read returns only the
+  // drops since the copy, which comes within the DROPS wait after Update-IR.
+  task automatic drops_tap_reset_case();
+    for (int round = 0; round < 4; round++) begin
+      bit tdo;
+      bit [63:0] captured;
+      int after = 1 + below(30);
+      void'(send_drops(1 + below(30)));
+      wait_quiet(60);
+      tap_instruction(IR_DROPS);
+      tap_idle(8 + 3 * round);
+      drop_model.copy_after(cycle);
+      void'(send_drops(after));
+      west_drain();
+      if (round % 2)
+        tap_idle(4);
+      pulse_trst(TRST_MIN_NS);
+      tap_step(0, 0, tdo);
+      tap_dr(32, 0, captured);
+      if (captured[31:0] != IDCODE)
+        fail($sformatf("IDCODE after jtag_trst_n reads %h", captured[31:0]));
+      wait_quiet(60);
+      exact_drops("drops since a copy that jtag_trst_n discarded", after);
+    end
+  endtask
+
+  // +drops_clear runs every case after the run's own test, and +drops_clear=NAME runs only the case of that name
+  string drops_only = "";
+
+  function automatic bit drops_case(string name);
+    return drops_only == "" || drops_only == name;
+  endfunction
+
+  // The run's own test leaves any streams keyed and any drops counted. Stream 7 is disabled and a read takes the drops
+  // left, so every case starts from an empty count.
+  task automatic test_drops();
+    longint first_cycle;
+    void'($value$plusargs("drops_clear=%s", drops_only));
+    if (!(drops_only inside {"", "drops_twice", "drops_none", "drops_copy_cycle", "drops_saturated", "drops_core_reset",
+                             "drops_tap_reset"}))
+      fail($sformatf("unknown drops case %s", drops_only));
+    flush();
+    first_cycle = cycle;
+    void'(send_config(OP_TIMEOUT, 0, 0));
+    setup_streams(8'h7f);
+    drop_stream_off();
+    wait_quiet(60);
+    exact_drops("drops left by the run", drop_model.count());
+    if (drops_case("drops_twice"))
+      drops_twice_case();
+    if (drops_case("drops_none"))
+      drops_none_case();
+    if (drops_case("drops_copy_cycle"))
+      drops_copy_cycle_case();
+    if (drops_case("drops_saturated"))
+      drops_saturated_case();
+    if (drops_case("drops_core_reset"))
+      drops_core_reset_case();
+    if (drops_case("drops_tap_reset"))
+      drops_tap_reset_case();
+    flush();
+    $display("drops_clear: %0d cycles after the run's own test", cycle - first_cycle);
+  endtask
+
   // MAIN
   initial begin
     bit [16:0] value;
@@ -2168,14 +2440,16 @@
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("drops_clear"))
+      test_drops();
 
     // Closing checks: nothing left behind, and the drop counter agrees
     flush();
     read_drops(value, request_cycle);
-    if (!value[16] || value[15:0] != drops)
-      fail($sformatf("DROPS reads %h at the end, expected valid and %0d", value, drops));
+    if (!value[16] || value[15:0] != drop_model.count())
+      fail($sformatf("DROPS reads %h at the end, expected valid and %0d", value, drop_model.count()));
     $display("%s: %0d transfers, %0d stores, %0d packets, %0d drops, %0d resets, %0d cycles", test_name, transfers_total,
-             stores_total, packets_total, drops, resets, cycle);
+             stores_total, packets_total, drop_model.total, resets, cycle);
     if (gap_packets > 0)
       $display("ERROR %0d packets had a gap among their first three beats", gap_packets);
     if (errors == 0)
diff -ru a/tb/ide_model_pkg.sv b/tb/ide_model_pkg.sv
--- a/tb/ide_model_pkg.sv
+++ b/tb/ide_model_pkg.sv
@@ -201,6 +201,66 @@
     return beat;
   endfunction
 
+  // DROP COUNTER
+  // Drops are kept by the cycle in which the west port took them, oldest first. The core's copy for the TAP takes every
+  // drop before the copy's cycle and clears the count, so a drop in that cycle is the first of the new count. The count
+  // saturates at 0xFFFF, and a core reset clears it.
+  localparam int DROPS_MAX = 65535;
+
+  class DropCounter;
+    longint taken [$];    // cycles of the drops since the last copy or core reset
+    int total = 0;
+
+    function void clear();
+      taken.delete();
+    endfunction
+
+    function void add(longint cycle);
+      taken.push_back(cycle);
+      total++;
+    endfunction
+
+    function int count();
+      return taken.size() > DROPS_MAX ? DROPS_MAX : taken.size();
+    endfunction
+
+    function int count_to(longint at);
+      int found = 0;
+      foreach (taken[i])
+        if (taken[i] <= at)
+          found++;
+      return found > DROPS_MAX ? DROPS_MAX : found;
+    endfunction
+
+    function int count_after(longint at);
+      int found = 0;
+      foreach (taken[i])
+        if (taken[i] > at)
+          found++;
+      return found > DROPS_MAX ? DROPS_MAX : found;
+    endfunction
+
+    // A copy that read value below saturation took exactly the oldest value drops. A saturated copy takes every drop
+    // before its request and cannot place the later ones, whose number is returned.
+    function int copy(int value, longint request = 0);
+      if (value < DROPS_MAX) begin
+        repeat (value)
+          if (taken.size() > 0)
+            void'(taken.pop_front());
+        return 0;
+      end
+      while (taken.size() > 0 && taken[0] < request)
+        void'(taken.pop_front());
+      return taken.size();
+    endfunction
+
+    // A copy known to fall after every drop up to the given cycle and before every later one
+    function void copy_after(longint at);
+      while (taken.size() > 0 && taken[0] <= at)
+        void'(taken.pop_front());
+    endfunction
+  endclass
+
   // SELF-TEST
   // Known answers: FIPS 197 ("Advanced Encryption Standard"), Appendix C.3, and McGrew and Viega, "The Galois/Counter
   // Mode of Operation (GCM)", Appendix B, test case 14 (zero key, zero IV, one zero block).
