--- a/rtl/top/urr_mailbox_mgmt.sv
+++ b/rtl/top/urr_mailbox_mgmt.sv
@@ -7,6 +7,15 @@
 // keeps its ready level low while a request from before a core reset is still
 // up, so an access that a core reset cuts always ends with RESET here, at any
 // mgmt_clk.
+//
+// A fall of the ready level seen while the request is up may be old: at a
+// slow mgmt_clk a core reset can begin and end, and the core take the
+// request, before the synchronizer shows the fall. The request therefore
+// stays up while the synchronizers refill. If the ready level comes back in
+// that time, the core has taken the request after its reset (it holds the
+// level low for a request from before), and the access waits for the
+// acknowledge. Otherwise the access ends with RESET and the request drops,
+// and the core never runs it.
 
 module urr_mailbox_mgmt
   import urr_pkg::*;
@@ -45,7 +54,8 @@
   typedef enum logic [1:0] {
     IDLE,
     WAIT_LAUNCH,
-    WAIT_ACK
+    WAIT_ACK,
+    WAIT_READY
   } state_t;
 
   state_t     state;
@@ -99,11 +109,11 @@
     done_data = '0;
     if (state == WAIT_LAUNCH && filled && !ready_sync) begin
       done = 1'b1;
-    end else if (state == WAIT_ACK && ack_sync) begin
+    end else if ((state == WAIT_ACK || state == WAIT_READY) && ack_sync) begin
       done = 1'b1;
       done_status = response_status_async;
       done_data = response_data_async;
-    end else if (state == WAIT_ACK && !ready_sync) begin
+    end else if (state == WAIT_READY && filled && !ready_sync) begin
       done = 1'b1;
     end
   end
@@ -134,6 +144,16 @@
             state <= IDLE;
           end
         end
+        WAIT_ACK: begin
+          if (done) begin
+            state <= IDLE;
+            request_q <= 1'b0;
+          end else if (!ready_sync) begin
+            // The request stays up while the synchronizers refill.
+            state <= WAIT_READY;
+            fill_count <= '0;
+          end
+        end
         default: begin
           if (done) begin
             state <= IDLE;
@@ -144,6 +164,8 @@
             if (!ack_sync) begin
               fill_count <= '0;
             end
+          end else if (ready_sync) begin
+            state <= WAIT_ACK;
           end
         end
       endcase
