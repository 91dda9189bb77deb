release 1.2 change of the RTL: an unaligned word transfer is refused with ERROR, and the revision reads 0x12
unified diff against the frozen design's tree, applied from the project's root by flow/eco_patch.py (patch -p1 --fuzz=0)

--- a/rtl/pfe_ahb_regs.sv
+++ b/rtl/pfe_ahb_regs.sv
@@ -76,6 +76,7 @@
   logic        capture_write;
   logic [2:0]  capture_size;
 
+  logic [2:0]  transfer_size;
   logic        bus_transfer;
   logic        accept;
   logic        resume;
@@ -126,8 +127,12 @@
   logic        read_clk;
   logic        unused_bus;
 
-  // byte lanes and the sequential flag carry nothing for word accesses
-  assign unused_bus = ^{haddr[1:0], htrans[0]};
+  // NONSEQ and SEQ are served alike
+  assign unused_bus = htrans[0];
+
+  // An unaligned word transfer is refused as a size other than a word. The offset is folded into
+  // size bit 0 before the capture, so a transfer held through reset keeps it too.
+  assign transfer_size = {hsize[2:1], hsize[0] | haddr[1] | haddr[0]};
 
   // status from the compute domain
   pfe_sync_bit u_sync_idle (
@@ -165,7 +170,7 @@
       capture_valid <= hsel && htrans[1];
       capture_addr <= haddr[11:2];
       capture_write <= hwrite;
-      capture_size <= hsize;
+      capture_size <= transfer_size;
     end
   end
 
@@ -176,7 +181,7 @@
   assign decide = !rst && (accept || resume);
   assign decide_addr = resume ? capture_addr : haddr[11:2];
   assign decide_write = resume ? capture_write : hwrite;
-  assign decide_size = resume ? capture_size : hsize;
+  assign decide_size = resume ? capture_size : transfer_size;
 
   // access rules
   // a control write still in its data phase counts already, so that no shift, mask or weight
--- a/rtl/pfe_revision.sv
+++ b/rtl/pfe_revision.sv
@@ -1,5 +1,5 @@
 module pfe_revision #(
-  parameter logic [7:0] REVISION = 8'h11
+  parameter logic [7:0] REVISION = 8'h12
 ) (
   output logic [7:0] revision
 );
