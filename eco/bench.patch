--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -32,6 +32,7 @@
 OP_REPORT = 0x10
 OP_NOTE = 0x11
 OP_OVERLAP = 0x12
+OP_PROBE = 0x13
 OP_HEADER = 0xFE
 OP_END = 0xFF
 
@@ -40,6 +41,14 @@
 WINDOW_FIRST = 1 << 1
 WINDOW_LAST = 1 << 2
 
+# Reset flags
+KEEP_OFFERING = 1 << 0
+
+# Probe references
+PROBE_AFTER_WRITE = 0
+PROBE_AFTER_CONFIG_RESET = 1
+PROBE_AFTER_CORE_RESET = 2
+
 # Expected-beat flags
 OPTIONAL = 1 << 0
 GROUP_FIRST = 1 << 1
@@ -89,6 +98,10 @@
         self.busy = False
         self.event_slack = 0
         self.longest_interval = 0
+        # Events released and not yet seen accepted, and whether the port surely refuses the next one
+        self.pending = False
+        self.refusing = False
+        self.ready_pattern = 0xFFFF
 
     # Plain commands
 
@@ -109,12 +122,15 @@
     def sync(self, timeout=20000):
         timeout = max(timeout, self.longest_interval + 2000)
         self.longest_interval = 0
+        self.pending = False
+        self.refusing = False
         self.command(OP_SYNC, count=timeout, comment="wait for acceptance", cycles=50)
 
     def drain(self, timeout=20000):
         self.command(OP_DRAIN, count=timeout, argument=len(self.expected), comment="wait for match beats", cycles=100)
 
     def ready(self, pattern):
+        self.ready_pattern = pattern
         self.command(OP_READY, data=pattern, comment="match ready pattern %04x" % pattern)
 
     def mark(self, end):
@@ -132,31 +148,61 @@
     def wait_clear(self):
         self.command(OP_WAIT_READY, count=250, argument=330, comment="wait for the clear sequence", cycles=330)
 
-    def core_reset(self, cycles=6):
+    def core_reset(self, cycles=6, keep_offering=False):
         self.model.core_reset()
         self.busy = False
         self.event_slack = 0
-        self.command(OP_CORE_RESET, count=cycles, comment="core reset", cycles=cycles + 300)
+        # The clear sequence that follows refuses every beat
+        self.refusing = bool(self.model.enable)
+        if not keep_offering:
+            self.pending = False
+        elif self.pending:
+            self.model.refuse()
+        self.command(OP_CORE_RESET, count=cycles, argument=KEEP_OFFERING if keep_offering else 0,
+                     comment="core reset", cycles=cycles + 300)
 
     def config_reset(self, cycles=2):
         self.model.config_reset()
+        self.pending = False
+        self.refusing = False
         self.command(OP_CONFIG_RESET, count=cycles, comment="configuration reset", cycles=2 * cycles + 10)
 
+    def probe(self, reference, offset):
+        """Offer one beat for one cycle, offset cycles after a reference in the next command that has it.
+
+        The references are a write's acceptance, the drive of s_axil_aresetn low and the drive of
+        rst_n high. Offset 0 is allowed only for the last, whose cycle is still part of the reset.
+        """
+        assert offset >= (0 if reference == PROBE_AFTER_CORE_RESET else 1)
+        names = {PROBE_AFTER_WRITE: "write", PROBE_AFTER_CONFIG_RESET: "configuration reset",
+                 PROBE_AFTER_CORE_RESET: "core reset release"}
+        self.command(OP_PROBE, count=offset, argument=reference, data=self.rng.getrandbits(256),
+                     comment="probe beat %d cycles after the next %s" % (offset, names[reference]))
+
     def end(self):
         self.command(OP_END, count=20000, comment="end", cycles=200)
 
     # Register access
 
-    def write(self, address, value, response=None, order=0, strobe=0xF, locked=False):
+    def write(self, address, value, response=None, order=0, strobe=0xF, locked=False, clear_wait=True):
         was_enabled = self.model.enable
         model_response = self.model.write(address, value, busy=self.busy or locked)
+        if address & 0xFFC == m.CTRL:
+            # A clear of the flag does not hold while beats may still be refused
+            if value & m.COUNTER_CLEAR and self.pending and was_enabled:
+                self.model.stalled = None
+            if value & m.BIST_START and self.model.enable:
+                self.refusing = True
         if response is None:
             response = model_response
         data = (value & m.MASK32) | (strobe << 32) | (response << 36) | (order << 38)
         self.command(OP_WRITE, argument=address, data=data, cycles=12,
                      comment="write %03x %08x" % (address, value & m.MASK32))
         if self.model.enable and not was_enabled:
-            self.wait_clear()
+            if clear_wait:
+                self.wait_clear()
+            else:
+                self.refusing = True
         return response
 
     def read(self, address, low=None, high=None, mask=m.MASK32, response=None, same_as_last=False):
@@ -166,6 +212,8 @@
         response = model_response if response is None else response
         if address & 0xFFC == m.EVENT_COUNT:
             high = (high + self.event_slack) & m.MASK32
+        if address & 0xFFC == m.STATUS and self.model.stalled is None:
+            mask &= ~m.STALLED
         data = (low & mask) | ((high & mask) << 32) | (mask << 64) | (response << 96) | (int(same_as_last) << 98)
         self.command(OP_READ, argument=address, data=data, cycles=12, comment="read %03x" % address)
 
@@ -191,6 +239,7 @@
                      comment=first % ((read_address, write_address) if read_first else (write_address, read_address)))
 
     def poll(self, address, value, mask, timeout_reads=400, stall_mask=0, cycles=100):
+        self.refusing = False
         data = value | (mask << 64) | (stall_mask << 96)
         self.command(OP_POLL, count=timeout_reads, argument=address, data=data, cycles=cycles,
                      comment="poll %03x for %08x" % (address, value))
@@ -233,9 +282,21 @@
         return m.make_beat(key, ts, attr, type_, self.model.lanes(), filler)
 
     def event(self, key, ts, attr=0, type_=TYPE_A, interval=1, flags=0, gap=None, latency=False,
-              optional=False, beat=None):
+              optional=False, beat=None, refused=None):
+        """Release one event. Refused is True or False where the case knows whether the port refuses it."""
         if beat is None:
             beat = self.beat(key, ts, attr, type_)
+        # Events four cycles apart pass a port that no hold or stalled output slows
+        if refused is None:
+            if self.refusing:
+                refused = True
+            elif interval >= 4 and self.ready_pattern == 0xFFFF and not self.model.may_hold:
+                refused = False
+        if refused:
+            self.model.refuse()
+        elif refused is None and self.model.enable and not self.model.stalled:
+            self.model.stalled = None
+        self.pending = True
         index = self.command(OP_EVENT, count=interval, argument=flags, data=beat, cycles=max(interval, 3))
         self.longest_interval = max(self.longest_interval, interval)
         matches = self.model.event(beat, gap)
@@ -1363,10 +1424,173 @@
     case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
     case.read(m.CTRL)
     case.check_counters()
+
+    stall_flag(case)
     case.end()
     return case
 
 
+# Probe offsets, in core cycles after the bench's reference. A write's counter clear pulse comes
+# CLEAR_OFFSET cycles after the bench sees the write taken. The bench drives s_axil_aresetn low two
+# cycles before the configuration edge that samples it, so event ready is low from offset 3 on and
+# matching is still enabled at offsets 3 and 4.
+CLEAR_OFFSET = 3
+RESET_ENABLED_OFFSETS = (3, 4)
+RESET_DISABLED_OFFSET = 5
+
+
+def stall_traffic(case, keys, ts, count):
+    """Send one event and wait for it, then release more at a pace that the port never refuses."""
+    case.event(keys[0], ts, 1, TYPE_NONE, refused=False)
+    case.sync()
+    for number in range(count):
+        case.event(keys[number % len(keys)], ts, 1, TYPE_NONE, interval=4, refused=False)
+
+
+def stall_flag(case):
+    """Set, keep and clear STATUS.STALLED from the ports, each read of the flag exact."""
+    keys = [group[0] for group in keys_by_bucket(case.rng, 0xFFFFFFFF, 8, 1)]
+    ts = 0x00600000
+    case.ready(0xFFFF)
+
+    case.note("Stall: flowing traffic")
+    case.configure(length=2, window=1000, fields=(0, 2, 8, 20))
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+    case.read(m.STATUS)
+    for number in range(24):
+        ts += 1
+        case.event(keys[number % 4], ts, 1, (TYPE_A, TYPE_B)[number // 4 % 2], interval=4, refused=False)
+    case.sync()
+    case.drain()
+    case.check_counters()
+
+    # Each B makes two matches, which back up through egress and the queues until the port refuses
+    case.note("Stall: output backpressure")
+    case.ready(0x0000)
+    types = [TYPE_A, TYPE_A] + [TYPE_B] * (2 * QUEUE_ENTRIES + 16)
+    for number, type_ in enumerate(types):
+        ts += 1
+        case.event(keys[0], ts, 1, type_, interval=4, refused=True if number == len(types) - 1 else None)
+    case.wait(4 * len(types) + 200)
+    case.busy = True
+    case.read(m.STATUS)
+    case.ready(0xFFFF)
+    case.sync()
+    case.drain()
+    case.check_counters()
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+    case.read(m.STATUS)
+
+    # The probe of the forced pass waits at a node, and the events behind it fill the queues
+    case.note("Stall: purge hold")
+    case.configure(length=2, window=0x50000000, fields=(0, 2, 8, 20))
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+    case.read(m.STATUS)
+    old, near = keys[0], keys[1]
+    matches, far = force_pass(case, old, near, 0x20000000)
+    assert len(matches) == 1
+    for number in range(QUEUE_ENTRIES + 16):
+        case.event(keys[2 + number % 6], (far + 1) & m.MASK32, 1, TYPE_NONE, interval=4,
+                   refused=True if number == QUEUE_ENTRIES + 15 else None)
+    case.sync()
+    case.drain()
+    case.check_counters()
+
+    case.note("Stall: clear sequence")
+    case.write(m.CTRL, 0)
+    case.wait_idle()
+    case.write(m.CTRL, m.COUNTER_CLEAR)
+    case.read(m.STATUS)
+    case.write(m.CTRL, m.ENABLE, clear_wait=False)
+    ts = 0x00700000
+    case.event(keys[2], ts, 1, TYPE_A)
+    case.sync()
+    case.check_counters()
+
+    case.note("Stall: refused while disabled")
+    case.write(m.CTRL, 0)
+    case.wait_idle()
+    case.write(m.CTRL, m.COUNTER_CLEAR)
+    case.write(m.CTRL, m.BIST_START)
+    case.event(keys[3], ts, 1, TYPE_A, refused=True)
+    case.wait(100)
+    case.read(m.STATUS, low=m.BIST_RUN, high=m.BIST_RUN, mask=m.BIST_RUN | m.BIST_DONE | m.STALLED | m.BUSY)
+    case.poll(m.STATUS, m.BIST_DONE, m.BIST_DONE, timeout_reads=1500, cycles=4000)
+    case.sync()
+    case.read(m.STATUS)
+
+    # The BIST holds the port, and each probe is refused once, in the clear pulse's cycle or in the next
+    case.note("Stall: refusal meets a clear")
+    case.write(m.CTRL, m.ENABLE)
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+    case.write(m.CTRL, m.ENABLE | m.BIST_START)
+    case.probe(PROBE_AFTER_WRITE, CLEAR_OFFSET)
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+    status_mask = m.BIST_RUN | m.BIST_DONE | m.STALLED | m.BUSY
+    case.read(m.STATUS, low=m.BIST_RUN, high=m.BIST_RUN, mask=status_mask)
+    case.probe(PROBE_AFTER_WRITE, CLEAR_OFFSET + 1)
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+    case.model.refuse()
+    case.read(m.STATUS, low=m.BIST_RUN | m.STALLED, high=m.BIST_RUN | m.STALLED, mask=status_mask)
+    case.poll(m.STATUS, m.BIST_DONE, m.BIST_DONE, timeout_reads=1500, cycles=4000)
+    case.read(m.STATUS)
+
+    case.note("Stall: core reset in traffic")
+    ts = 0x00800000
+    for number in range(60):
+        case.event(keys[number % 8], ts, 1, TYPE_NONE, interval=1)
+    case.wait(40)
+    case.core_reset()
+    case.read(m.STATUS)
+
+    # A beat refused in the reset's last cycle meets the clear, and one in the next cycle sets the flag
+    for offset in (0, 1):
+        case.probe(PROBE_AFTER_CORE_RESET, offset)
+        case.core_reset()
+        if offset:
+            case.model.refuse()
+        case.read(m.STATUS)
+    case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+
+    # The beat waits through the reset and is refused again in the clear sequence after it
+    case.note("Stall: beat held over a reset")
+    case.write(m.CTRL, m.ENABLE | m.BIST_START)
+    beat = case.beat(keys[4], ts, 1, TYPE_NONE)
+    case.event(keys[4], ts, 1, TYPE_NONE, beat=beat)
+    case.wait(20)
+    case.read(m.STATUS, low=m.BIST_RUN | m.STALLED, high=m.BIST_RUN | m.STALLED, mask=status_mask)
+    case.core_reset(keep_offering=True)
+
+    # Count the beat again, since it is taken after the reset
+    case.model.event(beat)
+    case.read(m.STATUS, low=m.STALLED, high=m.STALLED, mask=~(m.BUSY | m.TIME_VALID) & m.MASK32)
+    case.sync()
+    case.check_counters()
+
+    case.note("Stall: config reset in traffic")
+    stall_traffic(case, keys, ts, 30)
+    case.wait(20)
+    case.config_reset()
+    case.read(m.STATUS)
+    case.write(m.CTRL, m.COUNTER_CLEAR)
+    case.read(m.STATUS)
+
+    for offset in (RESET_DISABLED_OFFSET,) + RESET_ENABLED_OFFSETS:
+        case.note("Stall: reset probe at %d" % offset)
+        case.configure(length=2, window=1000, fields=(0, 2, 8, 20))
+        case.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+        stall_traffic(case, keys, ts, 12)
+        case.wait(16)
+        case.probe(PROBE_AFTER_CONFIG_RESET, offset)
+
+        # Record the refusal before the reset disables matching in the model
+        if offset in RESET_ENABLED_OFFSETS:
+            case.model.refuse()
+        case.config_reset()
+        case.read(m.STATUS)
+        case.write(m.CTRL, m.COUNTER_CLEAR)
+
+
 def patterns():
     case = Case("patterns", 12)
     common = [TYPE_A, TYPE_B, TYPE_C, TYPE_D, TYPE_NONE, 0x80, 0x82, 0xA0, 0xB0, 0x86, 0xC2]
--- a/tb/cep_tb.sv
+++ b/tb/cep_tb.sv
@@ -11,6 +11,7 @@
   localparam int LATENCY_LIMIT = 10;
   localparam int CLEAR_LOW_MIN = 250;
   localparam int CLEAR_LOW_MAX = 330;
+  localparam string CASE_DIR = "build/eco/sources/tests/cases/";
 
   localparam logic [7:0] OP_EVENT = 8'h01;
   localparam logic [7:0] OP_WRITE = 8'h02;
@@ -30,6 +31,7 @@
   localparam logic [7:0] OP_REPORT = 8'h10;
   localparam logic [7:0] OP_NOTE = 8'h11;
   localparam logic [7:0] OP_OVERLAP = 8'h12;
+  localparam logic [7:0] OP_PROBE = 8'h13;
   localparam logic [7:0] OP_HEADER = 8'hFE;
   localparam logic [7:0] OP_END = 8'hFF;
 
@@ -38,6 +40,14 @@
   localparam int FLAG_WINDOW_FIRST = 1;
   localparam int FLAG_WINDOW_LAST = 2;
 
+  // Reset flags
+  localparam int FLAG_KEEP_OFFERING = 0;
+
+  // Probe references
+  localparam int PROBE_AFTER_WRITE = 0;
+  localparam int PROBE_AFTER_CONFIG_RESET = 1;
+  localparam int PROBE_AFTER_CORE_RESET = 2;
+
   // Expected-beat flags
   localparam int FLAG_OPTIONAL = 0;
   localparam int FLAG_GROUP_FIRST = 1;
@@ -142,6 +152,15 @@
   int accept_cycle [0:COMMAND_DEPTH-1];
   int accepted_count;
 
+  // Probe beat state
+  bit probe_armed;
+  bit probe_active;
+  int probe_reference;
+  int probe_offset;
+  int probe_cycle;
+  logic [255:0] probe_beat;
+  int probes_refused;
+
   // Window and latency figures
   int window_first_cycle;
   int window_last_cycle;
@@ -286,10 +305,21 @@
         s_axis_evt_tdata <= commands[offer_command][255:0];
       end
     end
-    s_axis_evt_tvalid <= offering;
+    probe_active = probe_armed && cycle == probe_cycle;
+    if (probe_active) begin
+      if (offering) fail("probe beat meets an offered event");
+      s_axis_evt_tdata <= probe_beat;
+      probe_armed = 0;
+    end
+    s_axis_evt_tvalid <= offering || probe_active;
     m_axis_match_tready <= ready_pattern[cycle % 16];
   end
 
+  // Start the probe's count at its reference cycle
+  task automatic probe_reference_seen(input int reference);
+    if (probe_armed && probe_cycle < 0 && probe_reference == reference) probe_cycle = cycle + probe_offset;
+  endtask
+
   // Check one accepted match beat
   task automatic check_beat(input logic [127:0] beat);
     int index;
@@ -344,8 +374,16 @@
     axi_control = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, 1'b0};
     core_reset_recent = rst_n !== 1'b1 || (cycle - core_reset_low_cycle) <= 4;
 
+    // Check that the probe beat is refused
+    // The probe is withdrawn after its one cycle, which breaks the stream protocol on purpose: only so
+    // can a refused beat fall in one chosen cycle and in no other.
+    if (probe_active) begin
+      if (s_axis_evt_tready !== 1'b0) fail($sformatf("probe beat met event ready %b, not a refusal", s_axis_evt_tready));
+      else probes_refused++;
+    end
+
     // Accept events
-    if (s_axis_evt_tvalid && s_axis_evt_tready === 1'b1) begin
+    if (s_axis_evt_tvalid && !probe_active && s_axis_evt_tready === 1'b1) begin
       accept_cycle[offer_command] = cycle;
       accepted_count++;
       if (commands[offer_command][256 + FLAG_STRICT]) begin
@@ -512,6 +550,7 @@
       end
     end
     write_accept_cycle = cycle;
+    probe_reference_seen(PROBE_AFTER_WRITE);
     s_axil_bready = 1;
     waited = 0;
     forever begin
@@ -785,6 +824,13 @@
     read_open = 0;
     write_open = 0;
     for (int i = 0; i < COMMAND_DEPTH; i++) accept_cycle[i] = -1;
+    probe_armed = 0;
+    probe_active = 0;
+    probe_reference = 0;
+    probe_offset = 0;
+    probe_cycle = -1;
+    probe_beat = '0;
+    probes_refused = 0;
 
     // Hold inputs at rest
     rst_n = 0;
@@ -811,8 +857,8 @@
     $display("Loading run %s", test_name);
     for (int i = 0; i < COMMAND_DEPTH; i++) commands[i] = '0;
     for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
-    $readmemh({"tests/cases/", test_name, "_commands.hex"}, commands);
-    $readmemh({"tests/cases/", test_name, "_matches.hex"}, expected);
+    $readmemh({CASE_DIR, test_name, "_commands.hex"}, commands);
+    $readmemh({CASE_DIR, test_name, "_matches.hex"}, expected);
     if (commands[0][319:312] !== OP_HEADER) begin
       fail($sformatf("no command file for run %s", test_name));
       finish_run();
@@ -934,7 +980,7 @@
         end
 
         OP_CORE_RESET: begin
-          flush_request = 1;
+          if (!argument[FLAG_KEEP_OFFERING]) flush_request = 1;
           while (cycle % 2 != 1) drive_point();
           rst_n = 0;
           core_reset_low_cycle = cycle;
@@ -944,6 +990,7 @@
           core_reset_low_cycle = cycle;
           core_reset_release_cycle = cycle;
           clear_watch = 1;
+          probe_reference_seen(PROBE_AFTER_CORE_RESET);
         end
 
         OP_CONFIG_RESET: begin
@@ -952,6 +999,7 @@
           s_axil_aresetn = 0;
           config_reset_low = 1;
           config_reset_low_cycle = cycle;
+          probe_reference_seen(PROBE_AFTER_CONFIG_RESET);
           repeat (count) cfg_drive_point();
           s_axil_aresetn = 1;
           config_reset_low = 0;
@@ -972,6 +1020,15 @@
           if (m_axis_match_tvalid !== 1'b1) fail("no match beat offered");
         end
 
+        OP_PROBE: begin
+          if (probe_armed) fail("probe armed while another waits");
+          probe_armed = 1;
+          probe_cycle = -1;
+          probe_reference = int'(argument);
+          probe_offset = count;
+          probe_beat = data;
+        end
+
         OP_STALL_FROM: begin
           stall_from = cycle;
         end
@@ -1016,6 +1073,8 @@
           if (!drained(expected_count)) fail($sformatf("match beat %0d of %0d not seen at the end", match_index, expected_count));
           repeat (64) drive_point();
           if (m_axis_match_tvalid !== 1'b0) fail("a match beat is still offered at the end");
+          if (probe_armed) fail("a probe beat was armed and never offered");
+          if (probes_refused > 0) $display("%0d probe beats refused", probes_refused);
           finish_run();
           break;
         end
--- a/tb/cep_reset_tb.sv
+++ b/tb/cep_reset_tb.sv
@@ -9,7 +9,7 @@
   localparam int CLEAR_LIMIT = 330;
   localparam int SETTLE_CYCLES = 64;
   localparam int AXI_TIMEOUT = 40;
-  localparam logic [31:0] BLOCK_ID = 32'h4345_5002;
+  localparam logic [31:0] BLOCK_ID = 32'h4345_5003;
 
   // Ports of cep_top
   logic clk;
