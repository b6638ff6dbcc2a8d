diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,35 +1,35 @@
 {
   "top": "demod",
   "files": [
-    "rtl/demod_pkg.sv",
-    "rtl/sync_bit.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_buffer.sv",
-    "rtl/clock_mux.sv",
-    "rtl/sram_sp_256x64.sv",
-    "rtl/sram_sp_64x256.sv",
-    "rtl/sram_1r1w_128x64.sv",
-    "rtl/reset_copy.sv",
-    "rtl/clock_reset.sv",
-    "rtl/ingest.sv",
-    "rtl/discriminator.sv",
-    "rtl/correlator.sv",
-    "rtl/divider.sv",
-    "rtl/sync.sv",
-    "rtl/handoff.sv",
-    "rtl/round_robin.sv",
-    "rtl/buffer_scheduler.sv",
-    "rtl/cosine_table.sv",
-    "rtl/derotator.sv",
-    "rtl/farrow.sv",
-    "rtl/coherent.sv",
-    "rtl/complex_mac.sv",
-    "rtl/equalizer.sv",
-    "rtl/slicer.sv",
-    "rtl/packer.sv",
-    "rtl/axi_regs.sv",
-    "rtl/config_regs.sv",
-    "rtl/demod.sv"
+    "build/demod/revision2/rtl/demod_pkg.sv",
+    "build/demod/revision2/rtl/sync_bit.sv",
+    "build/demod/revision2/rtl/clock_gate.sv",
+    "build/demod/revision2/rtl/clock_buffer.sv",
+    "build/demod/revision2/rtl/clock_mux.sv",
+    "build/demod/revision2/rtl/sram_sp_256x64.sv",
+    "build/demod/revision2/rtl/sram_sp_64x256.sv",
+    "build/demod/revision2/rtl/sram_1r1w_128x64.sv",
+    "build/demod/revision2/rtl/reset_copy.sv",
+    "build/demod/revision2/rtl/clock_reset.sv",
+    "build/demod/revision2/rtl/ingest.sv",
+    "build/demod/revision2/rtl/discriminator.sv",
+    "build/demod/revision2/rtl/correlator.sv",
+    "build/demod/revision2/rtl/divider.sv",
+    "build/demod/revision2/rtl/sync.sv",
+    "build/demod/revision2/rtl/handoff.sv",
+    "build/demod/revision2/rtl/round_robin.sv",
+    "build/demod/revision2/rtl/buffer_scheduler.sv",
+    "build/demod/revision2/rtl/cosine_table.sv",
+    "build/demod/revision2/rtl/derotator.sv",
+    "build/demod/revision2/rtl/farrow.sv",
+    "build/demod/revision2/rtl/coherent.sv",
+    "build/demod/revision2/rtl/complex_mac.sv",
+    "build/demod/revision2/rtl/equalizer.sv",
+    "build/demod/revision2/rtl/slicer.sv",
+    "build/demod/revision2/rtl/packer.sv",
+    "build/demod/revision2/rtl/axi_regs.sv",
+    "build/demod/revision2/rtl/config_regs.sv",
+    "build/demod/revision2/rtl/demod.sv"
   ],
   "inc": [],
   "clocks": [
@@ -64,11 +64,11 @@
   "bench": {
     "top": "demod_tb",
     "files": [
-      "tb/demod_tb.sv"
+      "build/demod/revision2/tb/demod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/demod/revision2/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -87,7 +87,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/demod_model/top.py",
+  "model": "build/demod/revision2/model/demod_model/top.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_64x256",
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -33,7 +33,7 @@
 REG_PACKETS = 0x018
 REG_STATUS = 0x01C
 REG_ACCESS_CODE = 0x100
-BLOCK_ID = 0xB07E0D01
+BLOCK_ID = 0xB07E0D02
 
 
 # ----------------------------------------------------------------------------
@@ -243,7 +243,7 @@
     reads = [
         (REG_ID, BLOCK_ID),
         (REG_OVERFLOW, min(len(case["dropped"]), 0xFFFF)),
-        (REG_PACKETS, len(case["reports"]) & 0xFFFF),
+        (REG_PACKETS, min(len(case["reports"]), 0xFFFF)),
         (REG_STATUS, 0),
     ]
     write_mem(folder / "reads.mem", 44, [(a << 32) | d for a, d in reads], (1 << 44) - 1)
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -171,7 +171,7 @@
       packet_count <= '0;
     end else if (write_access && select_packets) begin
       packet_count <= {15'd0, packet_pulse};
-    end else if (packet_pulse) begin
+    end else if (packet_pulse && (packet_count != 16'hFFFF)) begin
       packet_count <= packet_count + 16'd1;
     end
   end
diff -ruN a/rtl/demod_pkg.sv b/rtl/demod_pkg.sv
--- a/rtl/demod_pkg.sv
+++ b/rtl/demod_pkg.sv
@@ -66,7 +66,7 @@
   localparam logic [11:0] REG_STATUS        = 12'h01C;
   localparam logic [11:0] REG_ACCESS_CODE   = 12'h100;   // 0x100 + 8c low word, 0x104 + 8c high word
 
-  localparam logic [31:0] BLOCK_ID          = 32'hB07E_0D01;
+  localparam logic [31:0] BLOCK_ID          = 32'hB07E_0D02;
 
   // Reset values
   localparam logic [15:0] RESET_CHANNEL_ENABLE = 16'h0000;
diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -214,7 +214,7 @@
     int    channel;
     int    packets;
 
-    folder = $sformatf("tests/cases/%s", case_name);
+    folder = $sformatf("build/demod/revision2/tests/cases/%s", case_name);
     $readmemh({folder, "/config.mem"}, config_mem);
     $readmemh({folder, "/samples.mem"}, sample_mem);
     $readmemh({folder, "/records.mem"}, record_mem);
diff -ruN a/tb/unit/register_file_tb.sv b/tb/unit/register_file_tb.sv
--- a/tb/unit/register_file_tb.sv
+++ b/tb/unit/register_file_tb.sv
@@ -14,6 +14,10 @@
   localparam int      ARESETN_MINIMUM  = 8;
   localparam int      TIMEOUT          = 400;
 
+  // ID is compared with a literal rather than BLOCK_ID, so a package still at
+  // an older layout revision fails here.
+  localparam logic [31:0] LAYOUT_ID = 32'hB07E_0D02;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -326,6 +330,11 @@
     model_packets  = 0;
   endtask
 
+  // Both event counters stop at 0xFFFF
+  function automatic int saturated(input int count);
+    return (count > 16'hFFFF) ? 16'hFFFF : count;
+  endfunction
+
   function automatic logic [31:0] model_value(input logic [11:0] address);
     logic [9:0] word;
     word = address[11:2];
@@ -333,7 +342,7 @@
       return model_code[address[6:2]];
     end
     case (word)
-      10'h000: return BLOCK_ID;
+      10'h000: return LAYOUT_ID;
       10'h001: return {16'd0, model_control};
       10'h002: return {22'd0, model_sync};
       10'h003: return {16'd0, model_epsilon, 4'd0, model_mu_shift};
@@ -748,6 +757,19 @@
     read_all();
     $display("unmapped offsets and read-only registers checked");
 
+    // Layout revision, writes ignored
+    axi_read(REG_ID, data);
+    if (data !== LAYOUT_ID) begin
+      fail($sformatf("ID 0x%08h, expected 0x%08h", data, LAYOUT_ID));
+    end
+    axi_write(REG_ID, ~LAYOUT_ID, 4'hF);
+    axi_write(REG_ID, 32'h0000_0001, 4'h1);
+    axi_read(REG_ID, data);
+    if (data !== LAYOUT_ID) begin
+      fail($sformatf("ID 0x%08h after writes, expected 0x%08h", data, LAYOUT_ID));
+    end
+    $display("layout revision checked");
+
     // Counters
     write_checked(REG_OVERFLOW, 32'd0, 4'h0);
     write_checked(REG_PACKETS, 32'd0, 4'h0);
@@ -773,10 +795,35 @@
     repeat (65536) @(negedge core_clk);
     overflow_pulse = 1'b0;
     packet_pulse   = 1'b0;
-    model_overflow = 16'hFFFF;
-    model_packets  = 1;
+    model_overflow = saturated(model_overflow + 65536);
+    model_packets  = saturated(model_packets + 65536);
     read_checked(REG_OVERFLOW);
     read_checked(REG_PACKETS);
+
+    // Further events at 0xFFFF
+    pulses(1'b1, 40, 1);
+    pulses(1'b0, 40, 1);
+    model_overflow = saturated(model_overflow + 40);
+    model_packets  = saturated(model_packets + 40);
+    read_checked(REG_OVERFLOW);
+    read_checked(REG_PACKETS);
+
+    // PACKETS cleared at 0xFFFF with a report
+    meet_packets = 1'b1;
+    write_checked(REG_PACKETS, $urandom, 4'hF);
+    meet_packets = 1'b0;
+    model_packets = 1;
+    read_checked(REG_PACKETS);
+
+    // Saturated again, cleared without a report
+    @(negedge core_clk);
+    packet_pulse = 1'b1;
+    repeat (65536) @(negedge core_clk);
+    packet_pulse = 1'b0;
+    model_packets = saturated(model_packets + 65536);
+    read_checked(REG_PACKETS);
+    write_checked(REG_PACKETS, $urandom, 4'h0);
+    read_checked(REG_PACKETS);
     $display("counters checked");
 
     // Each reset alone and both, across every step of an access
