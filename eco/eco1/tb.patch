--- a/tb/ccp_top_tb.sv
+++ b/tb/ccp_top_tb.sv
@@ -21,7 +21,8 @@
   localparam logic [11:0] AddressSettings = 12'h100;
   localparam logic [11:0] AddressT2d = 12'h400;
   localparam logic [11:0] AddressTemplate = 12'h800;
-  localparam logic [31:0] IdValue = 32'h4343_5001;
+  localparam logic [31:0] IdValue = 32'h4343_5002;
+  localparam int ReadoutRecords = 64;
   localparam logic [1:0] Okay = 2'b00;
   localparam logic [1:0] Slverr = 2'b10;
 
@@ -212,10 +213,14 @@
   task automatic load_case();
     string adc_file;
     string plan_file;
+    string case_name;
     int kind;
     int row;
-    adc_file = {"tests/cases/top_", test_name, "_adc.hex"};
-    plan_file = {"tests/cases/top_", test_name, "_plan.hex"};
+    // rdo_full reuses the relay_hold stimulus, whose records overfill the readout FIFO
+    // while the ring refuses no window
+    case_name = test_name == "rdo_full" ? "relay_hold" : test_name;
+    adc_file = {"tests/cases/top_", case_name, "_adc.hex"};
+    plan_file = {"tests/cases/top_", case_name, "_plan.hex"};
     for (int i = 0; i < AdcRowCount; i++) begin
       adc_rows[i] = '1;
     end
@@ -840,8 +845,10 @@
     reset_copies();
   endtask
 
-  // core_rst_n alone, with a read of ID presented while it is low
-  task automatic pulse_core_reset(input int hold_cycles);
+  // core_rst_n alone, with a read presented while it is low
+  task automatic pulse_core_reset(input int hold_cycles, input logic [11:0] first_address = AddressId,
+                                  input logic [31:0] first_expected = IdValue,
+                                  input logic [31:0] first_mask = '1);
     bit done;
     logic [31:0] data;
     logic [1:0] response;
@@ -853,9 +860,10 @@
     done = 1'b0;
     fork
       begin
-        axi_read(AddressId, data, response, 0, 1'b1);
-        if (response !== Okay || data !== IdValue) begin
-          fail($sformatf("first read after core reset got %h, %b", data, response));
+        axi_read(first_address, data, response, 0, 1'b1);
+        if (response !== Okay || (data & first_mask) !== (first_expected & first_mask)) begin
+          fail($sformatf("first read of %03h after core reset got %h, %b, expected %h (mask %h)",
+                         first_address, data, response, first_expected, first_mask));
         end
         done = 1'b1;
       end
@@ -867,7 +875,9 @@
     wait (done);
   endtask
 
-  task automatic pulse_adc_reset(input int words);
+  task automatic pulse_adc_reset(input int words, input logic [11:0] first_address = AddressId,
+                                 input logic [31:0] first_expected = IdValue,
+                                 input logic [31:0] first_mask = '1);
     logic [31:0] data;
     logic [1:0] response;
     int number;
@@ -878,9 +888,10 @@
     #3.0;
     adc_rst_n = 1'b1;
     event_release_edge[number] = adc_edges + 1;
-    axi_read(AddressId, data, response);
-    if (response !== Okay || data !== IdValue) begin
-      fail($sformatf("first read after adc reset got %h, %b", data, response));
+    axi_read(first_address, data, response);
+    if (response !== Okay || (data & first_mask) !== (first_expected & first_mask)) begin
+      fail($sformatf("first read of %03h after adc reset got %h, %b, expected %h (mask %h)",
+                     first_address, data, response, first_expected, first_mask));
     end
   endtask
 
@@ -1805,10 +1816,11 @@
         fail($sformatf("the stall left channel %0d without a dropped window to clear", c));
       end
     end
+    read_expect(AddressStatus, 32'h0000_0006, 32'h0000_0F07, Okay, "STATUS with the readout FIFO full");
     ready_mode = ReadyHigh;
     wait_mid_record(1, 1'b1);
     #1.0;
-    pulse_core_reset(12);
+    pulse_core_reset(12, AddressStatus, 32'h0000_0F01, 32'h0000_0F07);
     check_reset_registers("after core reset with rdo_ready low");
     configure(1);
     set_run(1'b1);
@@ -2015,6 +2027,9 @@
       wait (ready_budget == 0);
       #400.0;
       axi_read(AddressStatus, status, response);
+      if (status[2] !== 1'b1) begin
+        fail($sformatf("STATUS %h shows room in the readout FIFO with records held behind it", status));
+      end
       steps++;
     end
     $display("relay hold: channel 0 idle after %0d records pulled, STATUS %h", steps, status);
@@ -2032,10 +2047,15 @@
     axi_read(AddressStatus, status, response);
     idle_in_reset = status[0] === 1'b1;
     $display("relay hold: STATUS %h during link reset", status);
+    if ((status & 32'h0000_0F06) !== 32'h0000_0F00) begin
+      fail($sformatf("STATUS %h during link reset, expected 00000f00 (mask 00000f06)", status));
+    end
     repeat (4) @(posedge link_clk);
+    read_expect(AddressStatus, 32'h0000_0F00, 32'h0000_0F06, Okay, "STATUS late in link reset");
     #2.0;
     link_rst_n = 1'b1;
     event_release_edge[number] = adc_edges + 1;
+    read_expect(AddressStatus, 32'h0000_0F00, 32'h0000_0F06, Okay, "first read after link reset");
     before_reset = rx_payload.size();
     ready_mode = ReadyHigh;
     #2000.0;
@@ -2049,6 +2069,138 @@
     stop_and_drain(500.0);
   endtask
 
+  // records of the windows whose trigger word has been sent
+  function automatic int records_begun();
+    int count;
+    count = 0;
+    for (int j = 0; j < span_count; j++) begin
+      if (segment_start_edge[span_segment[j]] >= 0 && span_trigger_edge(j) <= adc_edges) begin
+        count += span_cluster_count[j] + 2;
+      end
+    end
+    return count;
+  endfunction
+
+  // STATUS bit 2 while the readout FIFO fills and drains. Once channel 0 has reported idle with
+  // the run bit 0, every record is past it and moves into the FIFO whenever there is room, so
+  // the FIFO holds the lesser of 64 and the records not yet sent.
+  task automatic run_rdo_full();
+    logic [31:0] status;
+    logic [1:0] response;
+    realtime deadline;
+    int total;
+    int stalled;
+    int remaining;
+    int steps;
+    int full_reads;
+    int room_reads;
+    bit idle_seen;
+    bit adc_reset_done;
+    reset_all();
+    configure(0);
+    pulse_ts_now();
+    total = 0;
+    for (int j = 0; j < span_count; j++) begin
+      total += span_cluster_count[j] + 2;
+    end
+    read_expect(AddressStatus, 32'h0000_0F01, 32'h0000_0F07, Okay, "STATUS before the run");
+    set_run(1'b1);
+    repeat (40) @(posedge core_clk);
+    stream_start(0);
+
+    // rdo_ready low at a record boundary in mid-traffic
+    wait (rx_payload.size() >= 6);
+    wait_mid_record(0, 1'b1);
+    stalled = rx_payload.size();
+    $display("rdo full: rdo_ready low after %0d of %0d records", stalled, total);
+    if (total - stalled < ReadoutRecords + 8) begin
+      fail("too few records left to fill the readout FIFO");
+    end
+
+    // nothing leaves while filling, so the bit rises once and stays
+    full_reads = 0;
+    room_reads = 0;
+    deadline = $realtime + 40000.0;
+    while (full_reads < 6 && $realtime < deadline) begin
+      axi_read(AddressStatus, status, response);
+      if (response !== Okay || status[2] === 1'bx) begin
+        fail($sformatf("STATUS read while filling got %h, %b", status, response));
+      end else if (status[2]) begin
+        if (full_reads == 0) begin
+          $display("rdo full: bit 2 set after %0d reads, at most %0d records begun", room_reads,
+                   records_begun() - stalled);
+        end
+        if (records_begun() - stalled < ReadoutRecords) begin
+          fail($sformatf("STATUS %h shows the readout FIFO full with at most %0d records in it", status,
+                         records_begun() - stalled));
+        end
+        full_reads++;
+      end else if (full_reads > 0) begin
+        fail($sformatf("STATUS %h shows room again while rdo_ready is low", status));
+      end else begin
+        room_reads++;
+      end
+      if (rx_payload.size() != stalled) begin
+        fail("a record moved while rdo_ready was low");
+      end
+    end
+    if (room_reads == 0) begin
+      fail("STATUS never read the readout FIFO with room before it filled");
+    end
+    if (full_reads == 0) begin
+      fail("STATUS never read the readout FIFO full while rdo_ready was low");
+    end
+    wait (!stream_busy);
+    set_run(1'b0);
+
+    // draining one record at a time
+    ready_budget = 0;
+    ready_mode = ReadyCount;
+    full_reads = 0;
+    room_reads = 0;
+    idle_seen = 1'b0;
+    adc_reset_done = 1'b0;
+    steps = 0;
+    while (total - rx_payload.size() >= ReadoutRecords - 3 && steps < 150) begin
+      ready_budget = 4;
+      wait (ready_budget == 0);
+      #400.0;
+      axi_read(AddressStatus, status, response);
+      remaining = total - rx_payload.size();
+      if (status[2] === 1'b1 && remaining < ReadoutRecords) begin
+        fail($sformatf("STATUS %h shows the readout FIFO full with %0d records left", status, remaining));
+      end else if (idle_seen && status[2] !== (remaining >= ReadoutRecords)) begin
+        fail($sformatf("STATUS %h with %0d records left and channel 0 idle", status, remaining));
+      end else if (idle_seen) begin
+        full_reads += status[2] ? 1 : 0;
+        room_reads += status[2] ? 0 : 1;
+      end
+
+      // adc_rst_n leaves the readout FIFO as it is
+      if (idle_seen && remaining >= ReadoutRecords && !adc_reset_done) begin
+        pulse_adc_reset(8, AddressStatus, 32'h0000_0004, 32'h0000_0007);
+        adc_reset_done = 1'b1;
+      end
+      idle_seen |= status[8] === 1'b1;
+      steps++;
+    end
+    $display("rdo full: %0d records pulled, %0d full and %0d not full after channel 0 idle", steps,
+             full_reads, room_reads);
+    if (!adc_reset_done) begin
+      fail("no adc reset with the readout FIFO full");
+    end
+    if (full_reads == 0 || room_reads == 0) begin
+      fail("the drain never crossed from a full readout FIFO to one with room after channel 0 was idle");
+    end
+
+    ready_mode = ReadyHigh;
+    stop_and_drain(500.0);
+    read_expect(AddressStatus, 32'h0000_0F01, 32'h0000_0F07, Okay, "STATUS once drained");
+    if (rx_payload.size() != total) begin
+      fail($sformatf("%0d records received, expected %0d", rx_payload.size(), total));
+    end
+  endtask
+
   task automatic final_checks();
     int hits;
     check_records();
@@ -2098,6 +2250,7 @@
       "ts_reset": run_ts_reset();
       "backpressure": run_backpressure();
       "relay_hold": run_relay_hold();
+      "rdo_full": run_rdo_full();
       default: fail({"unknown test ", test_name});
     endcase
     final_checks();
