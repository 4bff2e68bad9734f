diff --git a/rtl/top/mbf_registers.sv b/rtl/top/mbf_registers.sv
index c620abc..daba09e 100644
--- a/rtl/top/mbf_registers.sv
+++ b/rtl/top/mbf_registers.sv
@@ -35,6 +35,7 @@ module mbf_registers
   input  logic                  silent,
   input  logic                  overrun_set,
   input  logic                  strobe_error_set,
+  input  logic                  group_done_set,
 
   // Shadow bank
   output logic                  shadow_req,
@@ -58,6 +59,7 @@ module mbf_registers
 
   localparam int STATUS_OVERRUN      = 8;
   localparam int STATUS_STROBE_ERROR = 9;
+  localparam int STATUS_GROUP_DONE   = 10;
 
   // ==========================================================================
   // Handshake
@@ -274,6 +276,7 @@ module mbf_registers
   // A flag set in the cycle of its clear stays set
   logic overrun_q;
   logic strobe_error_q;
+  logic group_done_q;
   logic status_write;
 
   assign status_write = register_write & (index == INDEX_STATUS);
@@ -282,11 +285,14 @@ module mbf_registers
     if (!rst_n) begin
       overrun_q      <= 1'b0;
       strobe_error_q <= 1'b0;
+      group_done_q   <= 1'b0;
     end else begin
       overrun_q      <= overrun_set
                       | (overrun_q & ~(status_write & access_wdata_q[STATUS_OVERRUN]));
       strobe_error_q <= strobe_error_set
                       | (strobe_error_q & ~(status_write & access_wdata_q[STATUS_STROBE_ERROR]));
+      group_done_q   <= group_done_set
+                      | (group_done_q & ~(status_write & access_wdata_q[STATUS_GROUP_DONE]));
     end
   end
 
@@ -308,6 +314,7 @@ module mbf_registers
         read_value[5]                   = silent;
         read_value[STATUS_OVERRUN]      = overrun_q;
         read_value[STATUS_STROBE_ERROR] = strobe_error_q;
+        read_value[STATUS_GROUP_DONE]   = group_done_q;
       end
       INDEX_TIMING: begin
         read_value[15:0] = {zone_delay_q, pulse_cycles_q};
diff --git a/rtl/top/mbf_sequencer.sv b/rtl/top/mbf_sequencer.sv
index a8c3cea..e584ebb 100644
--- a/rtl/top/mbf_sequencer.sv
+++ b/rtl/top/mbf_sequencer.sv
@@ -38,7 +38,8 @@ module mbf_sequencer
   output logic [1:0]            firing,
   output logic                  silent,
   output logic                  overrun_set,
-  output logic                  strobe_error_set
+  output logic                  strobe_error_set,
+  output logic                  group_done_set
 );
 
   // ==========================================================================
@@ -190,6 +191,9 @@ module mbf_sequencer
   assign firing = firing_q;
   assign silent = abandon_q;
 
+  // End of a group
+  assign group_done_set = zone_end & (firing_q == 2'd3);
+
   // ==========================================================================
   // Pulse
   // ==========================================================================
diff --git a/rtl/top/vryheid_mbf.sv b/rtl/top/vryheid_mbf.sv
index 5d43c7e..bb12d53 100644
--- a/rtl/top/vryheid_mbf.sv
+++ b/rtl/top/vryheid_mbf.sv
@@ -127,6 +127,7 @@ module vryheid_mbf
   logic                  silent;
   logic                  overrun_set;
   logic                  strobe_error_set;
+  logic                  group_done_set;
   logic                  shadow_req;
   logic                  shadow_write;
   logic [7:0]            shadow_addr;
@@ -157,6 +158,7 @@ module vryheid_mbf
     .silent           (silent),
     .overrun_set      (overrun_set),
     .strobe_error_set (strobe_error_set),
+    .group_done_set   (group_done_set),
     .shadow_req       (shadow_req),
     .shadow_write     (shadow_write),
     .shadow_addr      (shadow_addr),
@@ -210,7 +212,8 @@ module vryheid_mbf
     .firing           (firing),
     .silent           (silent),
     .overrun_set      (overrun_set),
-    .strobe_error_set (strobe_error_set)
+    .strobe_error_set (strobe_error_set),
+    .group_done_set   (group_done_set)
   );
 
   // ==========================================================================
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 0eceb60..0e37949 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -22,6 +22,8 @@ OP_END            = 0x00
 OP_HEADER         = 0x01
 OP_WRITE          = 0x10
 OP_READ           = 0x11
+OP_WRITE_AT       = 0x12
+OP_READ_AT        = 0x13
 OP_WAIT           = 0x20
 OP_AT             = 0x21
 OP_IDLE           = 0x22
@@ -44,6 +46,9 @@ SETTLE_CYCLES   = 24
 RESET_CYCLES    = 20
 CLK_PS          = 9708
 
+# The testbench places a timed access from this many cycles ahead of it
+ACCESS_LEAD = 7
+
 
 def firing_length(zone):
     return 4 * (zone + 1023) + 4
@@ -126,6 +131,32 @@ class Case:
     def read_status(self, mask=model.WORD_MASK):
         return self.read(model.STATUS, mask)
 
+    # ---- APB in a set cycle of the latest firing ---------------------------
+
+    def access_at(self, cycle, op, address, data, mask):
+        """The clk side performs the access in that cycle. One after the end of
+        the firing sees the firing ended, and one in its last cycle comes first."""
+        assert self.position is not None and self.position + ACCESS_LEAD <= cycle, \
+            (self.name, "late for the access in", cycle, self.position)
+        self.elapsed += cycle - self.position
+        self.position = cycle
+        if cycle > self.firing_end:
+            self.block.end_firing()
+        if op == OP_WRITE_AT:
+            error = self.block.write(address, data)
+        else:
+            data, error = self.block.read(address)
+            assert data is not None
+        self.record(op, cycle, address, data & mask, mask, error)
+        self.advance(TRANSFER_CYCLES)
+        return data
+
+    def write_at(self, cycle, address, data):
+        self.access_at(cycle, OP_WRITE_AT, address, data, model.WORD_MASK)
+
+    def read_at(self, cycle, address, mask=model.WORD_MASK):
+        return self.access_at(cycle, OP_READ_AT, address, 0, mask)
+
     def configure(self, pulse, zone, groups, mask, tile, trims):
         self.write(model.TIMING, pulse | (zone << 8))
         self.write(model.GROUPS, groups)
@@ -905,6 +936,89 @@ def run_resets(phases):
     return case
 
 
+# Reads and writes that the clk side performs in the last cycle of a group or
+# in the cycle after it pin the set of GROUP_DONE and the clear that loses to
+# it, in a group that ends normally and in one that a strobe fault abandons.
+#
+# Fail once: the bench that sign-off built fails this run on a copy of the
+# cases whose read in the cycle after the second group expects GROUP_DONE clear.
+#   mkdir -p build/bad/tests && cp -r tests/cases build/bad/tests/
+#   python3 -c "p='build/bad/tests/cases/groupdone.script.hex'; lines=open(p).read().split('\n'); \
+#     i=[n for n, s in enumerate(lines) if s.startswith('00000013')][1]; \
+#     lines[i]=lines[i][:24]+'%08x'%(int(lines[i][24:32],16)^0x400)+lines[i][32:]; \
+#     open(p,'w').write('\n'.join(lines))"
+#   cd build/bad && ../so_bench/bench/obj/bench +test=groupdone +period_ns=9.708
+def run_groupdone(phases):
+    case = Case("groupdone", 0x6D0E, phases)
+    rng = case.rng
+    zone = 1
+    end = firing_length(zone) - 1
+    done = model.STATUS_GROUP_DONE
+    groups = random_groups(rng)
+
+    def read_at(cycle):
+        return lambda: case.read_at(cycle, model.STATUS)
+
+    def clear_at(cycle):
+        return lambda: case.write_at(cycle, model.STATUS, done)
+
+    # reset value
+    case.read_status()
+    case.configure(6, zone, groups, sparse_mask(rng, 3), 12, random_trims(rng, -40, 40))
+    case.fill_profile(random_profile(rng))
+    case.swap()
+    case.read_status()
+
+    # still clear in the last cycle of a group
+    case.group(model.MODE_UNIFORM, hooks={3: [read_at(end)]})
+    case.idle(2)
+    case.read_status()
+
+    # writes of 0, to other bits and to other registers keep it
+    case.write(model.STATUS, 0)
+    case.read_status()
+    case.write(model.GROUPS, groups | done)
+    case.read_status()
+    case.write(model.STATUS, model.WORD_MASK & ~done)
+    case.read_status()
+    case.write(model.STATUS, done)
+    case.read_status()
+
+    # set in the cycle after
+    case.group(model.MODE_UNIFORM, hooks={3: [read_at(end + 1)]})
+    case.write(model.STATUS, done)
+
+    # abandoned in firing 3, then with firings 1 to 3 silent
+    case.group(model.MODE_UNIFORM, faults={3: (model.FAULT_EARLY, 4 * (zone + 300) - 1, False)},
+               hooks={3: [read_at(end)]})
+    case.idle(2)
+    case.read_status()
+    case.write(model.STATUS, done)
+    case.read_status()
+    case.write(model.STATUS, model.STATUS_STROBE_ERROR)
+    case.group(model.MODE_UNIFORM, faults={0: (model.FAULT_MISSING, 8, False)},
+               hooks={3: [read_at(end + 1)]})
+    case.write(model.STATUS, model.STATUS_STROBE_ERROR)
+    case.read_status()
+    case.write(model.STATUS, done)
+
+    # a clear after the set, then one in the cycle of the set, which loses
+    case.group(model.MODE_UNIFORM, hooks={3: [clear_at(end + 1)]})
+    case.read_status()
+    case.group(model.MODE_UNIFORM, hooks={3: [clear_at(end)]})
+    case.idle(2)
+    case.read_status()
+
+    # presetn keeps it, rst_n clears it
+    case.reset(RESET_APB, phase_ps=2700)
+    case.settle()
+    case.read_status()
+    case.reset(RESET_CORE, phase_ps=6100)
+    case.settle()
+    case.read_status()
+    return case
+
+
 RUNS = {
     "workload":  run_workload,
     "delays":    run_delays,
@@ -913,6 +1027,7 @@ RUNS = {
     "strobes":   run_strobes,
     "trigger":   run_trigger,
     "resets":    run_resets,
+    "groupdone": run_groupdone,
 }
 
 
diff --git a/model/mbf_model.py b/model/mbf_model.py
index fde95fa..8b79552 100644
--- a/model/mbf_model.py
+++ b/model/mbf_model.py
@@ -242,6 +242,7 @@ STATUS_ACTIVE_BANK  = 1 << 4
 STATUS_SILENT       = 1 << 5
 STATUS_OVERRUN      = 1 << 8
 STATUS_STROBE_ERROR = 1 << 9
+STATUS_GROUP_DONE   = 1 << 10
 
 FAULT_NONE    = 0
 FAULT_MISSING = 1
@@ -304,6 +305,7 @@ class Block:
         self.silent       = False
         self.overrun      = False
         self.strobe_error = False
+        self.group_done   = False
         self.group_profile = None
         self.group_mode   = MODE_UNIFORM
 
@@ -334,6 +336,8 @@ class Block:
                 self.overrun = False
             if data & STATUS_STROBE_ERROR:
                 self.strobe_error = False
+            if data & STATUS_GROUP_DONE:
+                self.group_done = False
         elif address == TIMING:
             self.settings.pulse = data & 0xFF
             self.settings.zone = ((data >> 8) & 0xFF) or 1
@@ -355,6 +359,7 @@ class Block:
         value |= self.silent * STATUS_SILENT
         value |= self.overrun * STATUS_OVERRUN
         value |= self.strobe_error * STATUS_STROBE_ERROR
+        value |= self.group_done * STATUS_GROUP_DONE
         return value
 
     def read(self, address):
@@ -417,8 +422,12 @@ class Block:
         self.busy = True
         return record
 
+    # The end of firing 3 sets GROUP_DONE after every write made up to and in
+    # its last cycle, so a clear in that cycle loses and no group end is lost.
     def end_firing(self):
         if self.busy:
+            if self.next_firing == 3:
+                self.group_done = True
             self.busy = False
             self.next_firing = (self.next_firing + 1) & 3
 
@@ -448,6 +457,17 @@ def self_check():
     assert split_code(0x21, 16) == (1, 0) and split_code(0x23, 16) == (1, 1)
     assert first_strobe_cycle(1, 1) == 5 and first_strobe_cycle(2, 1) == 9
     assert first_strobe_cycle(1, 9) == 13 and first_strobe_cycle(4, 120) == 124
+    block = Block(8)
+    for firing in range(4):
+        block.start_firing(FAULT_MISSING if firing == 0 else FAULT_NONE, 8)
+        assert not block.status() & STATUS_GROUP_DONE
+        block.write(STATUS, STATUS_GROUP_DONE)
+        block.end_firing()
+    assert block.status() == STATUS_GROUP_DONE | STATUS_SILENT | STATUS_STROBE_ERROR
+    block.write(STATUS, WORD_MASK & ~STATUS_GROUP_DONE)
+    assert block.status() == STATUS_GROUP_DONE | STATUS_SILENT
+    block.write(STATUS, STATUS_GROUP_DONE)
+    assert block.status() == STATUS_SILENT
     print("model self-check passed")
 
 
diff --git a/tb/mbf_tb_pkg.sv b/tb/mbf_tb_pkg.sv
index d700b7c..22d07c4 100644
--- a/tb/mbf_tb_pkg.sv
+++ b/tb/mbf_tb_pkg.sv
@@ -13,6 +13,8 @@ package mbf_tb_pkg;
   localparam logic [7:0] OP_HEADER         = 8'h01;
   localparam logic [7:0] OP_WRITE          = 8'h10;
   localparam logic [7:0] OP_READ           = 8'h11;
+  localparam logic [7:0] OP_WRITE_AT       = 8'h12;
+  localparam logic [7:0] OP_READ_AT        = 8'h13;
   localparam logic [7:0] OP_WAIT           = 8'h20;
   localparam logic [7:0] OP_AT             = 8'h21;
   localparam logic [7:0] OP_IDLE           = 8'h22;
diff --git a/tb/vryheid_mbf_tb.sv b/tb/vryheid_mbf_tb.sv
index 046743c..98b4a39 100644
--- a/tb/vryheid_mbf_tb.sv
+++ b/tb/vryheid_mbf_tb.sv
@@ -36,9 +36,24 @@ module vryheid_mbf_tb;
     forever #(clk_ns / 2.0) clk = ~clk;
   end
 
+  // A timed access holds one rise of pclk back to a set time. The later pclk
+  // edges move with it, so pclk_origin keeps their grid for clear_of_edges.
+  real pclk_hold_until = 0.0;
+  real pclk_held_at    = 0.0;
+  real pclk_origin     = PCLK_START;
+
   initial begin
     #(PCLK_START);
-    forever #(PCLK_NS / 2.0) pclk = ~pclk;
+    forever begin
+      #(PCLK_NS / 2.0);
+      if (!pclk && pclk_hold_until > $realtime) begin
+        pclk_origin = pclk_origin + (pclk_hold_until - $realtime);
+        #(pclk_hold_until - $realtime);
+        pclk_held_at    = $realtime;
+        pclk_hold_until = 0.0;
+      end
+      pclk = ~pclk;
+    end
   end
 
   always @(posedge clk) cycle <= cycle + 1;
@@ -439,7 +454,7 @@ module vryheid_mbf_tb;
     half_pclk = PCLK_NS / 2.0;
     for (int i = 0; i < 8; i++) begin
       clk_phase  = result - half_clk * $floor(result / half_clk);
-      pclk_phase = (result - PCLK_START) - half_pclk * $floor((result - PCLK_START) / half_pclk);
+      pclk_phase = (result - pclk_origin) - half_pclk * $floor((result - pclk_origin) / half_pclk);
       if (clk_phase < 0.05 || clk_phase > half_clk - 0.05 || pclk_phase < 0.05 || pclk_phase > half_pclk - 0.05) begin
         result += 0.11;
       end
@@ -639,6 +654,60 @@ module vryheid_mbf_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Accesses in a set cycle
+  // ==========================================================================
+
+  // The clk side performs an access three cycles after the cycle in which the
+  // request rises: two synchronizer edges, then the edge that takes it. This
+  // is the crossing as built, not a figure of the specification. Cases pin it
+  // with reads of STATUS in the last cycle of a firing and in the cycle after,
+  // which must see BUSY at 1 and then 0.
+  localparam int ACCESS_DELAY = 3;
+
+  // The capturing rise of pclk is held back to 1 ns after the falling clk edge
+  // of cycle X - ACCESS_DELAY, well clear of the synchronizer's edges.
+  task automatic op_access_at(input logic [255:0] entry, input bit write);
+    longint      offset;
+    longint      target;
+    real         rise_at;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    bit          error;
+    bit          aborted;
+    offset  = longint'($signed(field(entry, 1)));
+    target  = latest_c0 + offset;
+    address = field(entry, 2);
+    data    = field(entry, 3);
+    if (cycle > target - ACCESS_DELAY - 4) begin
+      fail($sformatf("script late for the access in cycle %0d of the firing", offset));
+      return;
+    end
+    wait_cycle(target - ACCESS_DELAY - 3);
+    rise_at         = $realtime + 3.0 * clk_ns + 1.0;
+    pclk_hold_until = rise_at;
+    if (pclk === 1'b1) begin
+      @(negedge pclk);
+    end
+    if (resets_active != 0 || presetn !== 1'b1) begin
+      fail($sformatf("access in cycle %0d of the firing meets a reset", offset));
+    end
+
+    apb_transfer(write, address, write ? data : '0, 1'b1, 1'b0, read_data, error, aborted);
+    if (pclk_held_at < rise_at - 0.001 || pclk_held_at > rise_at + 0.001) begin
+      fail($sformatf("access to %h not placed in cycle %0d of the firing", address, offset));
+    end
+    if (aborted) begin
+      fail($sformatf("access to %h in cycle %0d of the firing was cut off", address, offset));
+    end else if (error !== (field(entry, 5) != 0)) begin
+      fail($sformatf("access to %h in cycle %0d of the firing: PSLVERR %b", address, offset, error));
+    end else if (!write && (read_data & field(entry, 4)) !== (data & field(entry, 4))) begin
+      fail($sformatf("read of %h in cycle %0d of the firing gave %h, expected %h under mask %h", address,
+                     offset, read_data, data, field(entry, 4)));
+    end
+  endtask
+
   // ==========================================================================
   // Script operations
   // ==========================================================================
@@ -841,6 +910,8 @@ module vryheid_mbf_tb;
     case (op)
       OP_WRITE:  apb_write(field(entry, 1), field(entry, 2), field(entry, 3) != 0);
       OP_READ:   apb_read(field(entry, 1), field(entry, 2), field(entry, 3), field(entry, 4) != 0);
+      OP_WRITE_AT:       op_access_at(entry, 1'b1);
+      OP_READ_AT:        op_access_at(entry, 1'b0);
       OP_WAIT:   wait_cycle(cycle + longint'(field(entry, 1)));
       OP_AT: begin
         if (cycle > latest_c0 + longint'($signed(field(entry, 1)))) begin
@@ -884,8 +955,8 @@ module vryheid_mbf_tb;
     reset_ns = (16.0 * clk_ns > 4.0 * PCLK_NS) ? 16.0 * clk_ns : 4.0 * PCLK_NS;
     header = '0;
     script[0] = '0;
-    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
-    $readmemh({"tests/cases/", test_name, ".words.hex"}, expected_words);
+    $readmemh({"build/eco/src/tests/cases/", test_name, ".script.hex"}, script);
+    $readmemh({"build/eco/src/tests/cases/", test_name, ".words.hex"}, expected_words);
     header = script[0];
     if (header[231:224] != OP_HEADER) begin
       fail($sformatf("no script for run '%s'", test_name));
