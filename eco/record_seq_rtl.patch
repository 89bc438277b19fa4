--- a/rtl/top/urr_snapshot_ctrl.sv
+++ b/rtl/top/urr_snapshot_ctrl.sv
@@ -101,6 +101,7 @@
   logic                         entry_issue;
   logic                         descriptor_load;
   logic [7:0]                   entry_count;
+  logic [15:0]                  record_seq;
   logic [OP_KIND_W-1:0]         entry_kind;
   logic [1:0]                   entry_table;
   logic [FLOW_W-1:0]            entry_flow;
@@ -335,8 +336,18 @@
     .q({op_slice, op_kind, op_data})
   );
 
+  // Record sequence number, taken by every header that is issued. It counts
+  // from the core reset so that the host can find a lost or cut record.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_seq <= '0;
+    end else if (header_valid) begin
+      record_seq <= record_seq + 1'b1;
+    end
+  end
+
   // header beat
   assign header_count = entry_count;
-  assign header_data = {68'd0, descriptor_q, 13'd0, (cmd_opcode == CMD_SNAP_READ), cmd_session, entry_count};
+  assign header_data = {record_seq, 52'd0, descriptor_q, 13'd0, (cmd_opcode == CMD_SNAP_READ), cmd_session, entry_count};
 
 endmodule
