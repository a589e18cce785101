diff -ru a/rtl/csr.v b/rtl/csr.v
--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -64,9 +64,8 @@
     reg         read_error;
     wire        request;
 
-    // spare status bits; bit 12 is read through the ECO hook's tie cell
-    // (rtl/eco_hooks.v), beside the unsupported-request event and the
-    // status register's write strobe, for revision B0's sticky bit
+    // spare status bits; bit 12 is the sticky unsupported-request bit of
+    // the ECO hook (rtl/eco_hooks.v)
     wire        status_bit12;
     wire [19:0] status_spare = {19'd0, status_bit12};
 
@@ -95,6 +94,8 @@
     wire clear_inval = register_write && access_address == ADDRESS_INVAL_COUNT;
     wire clear_issue = register_write && access_address == ADDRESS_ISSUE_COUNT;
     eco_hook_status hook_status (
+        .clk(clk),
+        .rst_n(rst_n),
         .unsupported_event(unsupported_event),
         .status_write(write_status),
         .write_bit12(access_wdata[12]),
diff -ru a/rtl/dma_translator.v b/rtl/dma_translator.v
--- a/rtl/dma_translator.v
+++ b/rtl/dma_translator.v
@@ -378,6 +378,7 @@
         .slice_replay(slice_replay),
         .slice_wait(slice_wait),
         .slot_wanted(slot_wanted),
+        .released_strobe(released_strobe),
         .released_ring(released_ring[RING_BITS - 1:0]),
         .release_allowed(release_allowed),
         .restore_valid(restore_valid),
diff -ru a/rtl/eco_hooks.v b/rtl/eco_hooks.v
--- a/rtl/eco_hooks.v
+++ b/rtl/eco_hooks.v
@@ -12,11 +12,16 @@
 (* keep_hierarchy *)
 module eco_hook_select (
     input  pick_valid,
+    input  release_strobe,
     output select,
     output select_n,
     output pointer_load
 );
-    (* keep *) TIELOx1_ASAP7_75t_R select_tie (.L(select));
+    // B0: the tie stays in place with its output open, and the release
+    // strobe drives the select; the strobe falls only in a cycle that picks,
+    // with credit for the released ring, so it needs no other term
+    (* keep *) TIELOx1_ASAP7_75t_R select_tie (.L());
+    assign select = release_strobe;
     (* keep *) INVx2_ASAP7_75t_R select_inv (.A(select), .Y(select_n));
     // a priority pick leaves the round-robin pointer where it is
     AND2x2_ASAP7_75t_SL pointer_gate (.A(pick_valid), .B(select_n), .Y(pointer_load));
@@ -40,13 +45,28 @@
 // cells, so that both nets are in A0's layout for B0 to connect.
 (* keep_hierarchy *)
 module eco_hook_status (
+    input  clk,
+    input  rst_n,
     input  unsupported_event,
     input  status_write,
     input  write_bit12,
     output bit12
 );
     (* keep *) wire bit12_clear;
-    (* keep *) TIELOx1_ASAP7_75t_R bit12_tie (.L(bit12));
+    reg unsupported_seen;
+    (* keep *) TIELOx1_ASAP7_75t_R bit12_tie (.L());
     (* keep *) BUFx2_ASAP7_75t_R event_load (.A(unsupported_event), .Y());
     (* keep *) AND2x2_ASAP7_75t_R clear_gate (.A(status_write), .B(write_bit12), .Y(bit12_clear));
+
+    // B0 sticky bit: a spare scan flop, which has no reset pin, so the
+    // reset is synchronous; an event in the cycle of a clearing write wins
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            unsupported_seen <= 1'b0;
+        end else begin
+            unsupported_seen <= unsupported_event | (unsupported_seen & ~bit12_clear);
+        end
+    end
+
+    assign bit12 = unsupported_seen;
 endmodule
diff -ru a/rtl/scheduler.v b/rtl/scheduler.v
--- a/rtl/scheduler.v
+++ b/rtl/scheduler.v
@@ -14,6 +14,7 @@
     input  [RINGS * 4 - 1:0]   slice_wait,
 
     input                      slot_wanted,
+    input                      released_strobe,
     input  [RING_BITS - 1:0]   released_ring,
     output                     release_allowed,
     input                      restore_valid,
@@ -97,6 +98,7 @@
     wire hook_select_n;
     eco_hook_select hook_select_unit (
         .pick_valid(pick_valid),
+        .release_strobe(released_strobe),
         .select(hook_select),
         .select_n(hook_select_n),
         .pointer_load(pointer_load)
