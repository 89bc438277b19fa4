--- a/tb/urr_model.sv
+++ b/tb/urr_model.sv
@@ -80,13 +80,15 @@
     return 1 + (int'(descriptor[18:13]) + 1) + (int'(descriptor[5:0]) + 1);
   endfunction
 
-  function automatic beat_t header_beat(int session, bit read_only, logic [27:0] descriptor);
+  function automatic beat_t header_beat(int session, bit read_only, logic [27:0] descriptor,
+                                        logic [15:0] number);
     beat_t header;
     header = '0;
     header[7:0] = 8'(entry_count(descriptor));
     header[17:8] = 10'(session);
     header[18] = read_only;
     header[59:32] = descriptor;
+    header[127:112] = number;
     return header;
   endfunction
 
@@ -102,8 +104,24 @@
     bit complete;
     bit cut;
     int core_resets;
+    // sequence number that its header must carry
+    logic [15:0] number;
   endclass
 
+  // The sequence number is checked apart from the other fields, so that a
+  // wrong count reads plainly in the log.
+  function automatic void check_header(record_c record, int session, bit read_only,
+                                       logic [27:0] descriptor);
+    beat_t header;
+    header = header_beat(session, read_only, descriptor, record.number);
+    check(record.beats[0][127:112] === record.number,
+          $sformatf("record sequence number of session %0d: expected %0d seen %0d", session,
+                    record.number, record.beats[0][127:112]));
+    check(record.beats[0][111:0] === header[111:0],
+          $sformatf("record header of session %0d: expected %h seen %h", session, header,
+                    record.beats[0]));
+  endfunction
+
   // snapshot command whose record is still to be checked
   class expect_c;
     int session;
@@ -135,6 +153,7 @@
     longint period_ps;
     int drop_count;
     int snapshots_checked;
+    int records_started;
 
     function new(longint period);
       period_ps = period;
@@ -158,6 +177,16 @@
         pending[DOWNLINK][session].delete();
       end
       drop_count = 0;
+      records_started = 0;
+    endfunction
+
+    // Every record that the block starts takes the next number, a cut one
+    // included. The count wraps at 16 bits.
+    function logic [15:0] next_record_number();
+      logic [15:0] number;
+      number = 16'(records_started);
+      records_started++;
+      return number;
     endfunction
 
     // events
@@ -269,9 +298,7 @@
 
       // header
       beats = record.beats.size();
-      check(record.beats[0] === header_beat(session, request.read_only, used),
-            $sformatf("record header of session %0d: expected %h seen %h", session,
-                      header_beat(session, request.read_only, used), record.beats[0]));
+      check_header(record, session, request.read_only, used);
       if (record.complete)
         check(beats == 1 + entry_count(used),
               $sformatf("record of session %0d: %0d beats, header announces %0d entries",
--- a/tb/urr_tb.sv
+++ b/tb/urr_tb.sv
@@ -162,6 +162,7 @@
   int record_log_entries[$];
   int record_log_announced[$];
   bit record_log_cut[$];
+  logic [15:0] record_log_number[$];
   int records_cut = 0;
   int records_complete = 0;
   int expect_serial = 0;
@@ -344,6 +345,7 @@
     record_log_entries.push_back(record.beats.size() - 1);
     record_log_announced.push_back(announced);
     record_log_cut.push_back(record.cut);
+    record_log_number.push_back(record.beats[0][127:112]);
     if (record.cut)
       records_cut++;
     else
@@ -462,6 +464,7 @@
             close_record(1'b1);
           open_record = new;
           open_record.core_resets = core_falls;
+          open_record.number = model.next_record_number();
         end
         if (open_record == null) begin
           fail("report beat outside a record (no header with rpt_tuser before it)");
@@ -1857,6 +1860,11 @@
       directed[index % 2].push_back(make_event(first, 40 + index % 5, 40 + index % 4,
                                                1'(index % 2), 22'(index * 11 + 3)));
     quiet_streams();
+
+    // two whole records first, so that the cut one carries number 2
+    snap(first, 1'b1);
+    snap(first, 1'b1);
+    drain();
     log_start = record_log_entries.size();
 
     report_hold = 1'b1;
@@ -1886,6 +1894,9 @@
             record_log_cut[log_start]));
       check(record_log_announced[log_start + 1] == 5 && record_log_entries[log_start + 1] == 5 &&
             !record_log_cut[log_start + 1], "second record not 5 of 5 entries");
+      check(record_log_number[log_start] == 16'd2 && record_log_number[log_start + 1] == 16'd0,
+            $sformatf("cut record numbered %0d and the next one %0d, expected 2 and then 0",
+                      record_log_number[log_start], record_log_number[log_start + 1]));
     end
   endtask
 
@@ -1968,8 +1979,7 @@
     record = test_records.pop_front();
     check(record.complete && record.beats.size() == 1 + entry_count(descriptor),
           $sformatf("record of session %0d: %0d beats", owner, record.beats.size()));
-    check(record.beats[0] === header_beat(owner, 1'b0, descriptor),
-          $sformatf("record header of session %0d: %h", owner, record.beats[0]));
+    check_header(record, owner, 1'b0, descriptor);
     for (int beat = 1; beat < record.beats.size(); beat++)
       if (beat != shared_beat || frozen)
         check(record.beats[beat] === '0,
