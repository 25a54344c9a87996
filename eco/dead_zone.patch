diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -118,6 +118,30 @@
     return elements
 
 
+def silent_passes(length, first, last):
+    """Passes of zero elements: every tap and window sum is zero, so a UE word written over
+    the ring after the comb's first window keeps its sums to the estimator."""
+    elements = []
+    for pass_index in range(first, last):
+        for half in range(2):
+            elements += symbol_elements([(0, 0)] * length, model.expected_tuser(pass_index, half))
+    return elements
+
+
+def slope_for_angle(angle, radius=100000):
+    """Sums (I, Q) to which the CORDIC gives exactly this angle; 0 comes from (0, 0)."""
+    if angle == 0:
+        return 0, 0
+    phi = 2 * math.pi * angle / 65536
+    i = round(radius * math.cos(phi))
+    q0 = round(radius * math.sin(phi))
+    for offset in range(400):
+        for q in (q0 + offset, q0 - offset):
+            if model.cordic(i, q) == angle % 65536:
+                return i, q
+    raise ValueError(f"no sums near radius {radius} give angle {angle}")
+
+
 def tiled_windows(count, span=model.POINTS):
     bounds = [j * span // count for j in range(count + 1)]
     return [(bounds[j], bounds[j + 1] - bounds[j]) for j in range(count)]
@@ -182,6 +206,40 @@
     return writes, passes(scene, 0, 16)
 
 
+# Dead zone users of r1_gain, in table order: comb, UE, slope angle and residual before the
+# step. Each group sits just inside and just outside its threshold of d * 8192 on both sides.
+# The CORDIC gives odd angles only, so d * 8192 itself is never measured. The residuals make
+# holding and stepping differ in TA or R', and several put v on the other side of the
+# threshold from the slope angle, where a dead zone on v would decide otherwise.
+DEAD_ZONE_USERS = [
+    # comb 1: d = 1, g_t = 2
+    (1, 64, 8191, 8000), (1, 65, -8191, -8000), (1, 66, 8193, -6000),
+    (1, 67, -8193, -7000), (1, 68, 8193, 6200), (1, 69, -8193, 3000),
+    # comb 2: d = 2, g_t = 0
+    (2, 96, 16383, 1), (2, 97, -16383, -3000), (2, 98, 16385, -14000),
+    (2, 99, -16385, -2000), (2, 100, 16385, 9000), (2, 101, -16385, 15000),
+    # comb 3, first eight: d = 0, g_t = 1
+    (3, 128, 0, 8000), (3, 129, 1, 4097), (3, 130, -1, -4097), (3, 131, 8191, 2000),
+    (3, 132, -16383, 0), (3, 133, 24575, 0), (3, 134, -24575, -4000), (3, 135, 32767, 16000),
+    # comb 3, after the CONTROL write: d = 3, g_t = 3
+    (3, 136, 24575, 22000), (3, 137, -24575, -23000), (3, 138, 24577, -3072),
+    (3, 139, -24577, -9000), (3, 140, 24577, 30000), (3, 141, -24577, 500),
+    (3, 142, 32767, -20000), (3, 143, -32767, 0),
+]
+
+# CONTROL for the estimator phases of combs 1 to 3; comb 3 changes after its eighth user
+DEAD_ZONE_CONTROL = {1: 0x69, 2: 0x91, 3: 0x35}
+DEAD_ZONE_SPLIT_CONTROL = 0x3C0001CD
+
+
+def dead_zone_word(rng, slope_angle, residual):
+    slope_i, slope_q = slope_for_angle(slope_angle)
+    offset = [rng.randrange(-100000, 100000) for _ in range(2)]
+    mantissas = [rng.randrange(1 << 17), slope_i, slope_q] + offset
+    return model.pack_ue_word(mantissas, rng.randrange(8, 40), residual,
+                              rng.randrange(-32768, 32768))
+
+
 def case_r1_gain():
     length = 816
     sequence = base_sequence(length, 13)
@@ -191,8 +249,30 @@
     scene.add_user(0, 300.0, 6000, 0.2)
     scene.add_user(0, 700.4, 400, -0.4)
     entries = [model.make_user_entry(0, 0, 240, 128), model.make_user_entry(1, 0, 640, 128)]
+
+    # Combs 1 to 3 are silent. Their users have one-tap windows, and their UE words are written
+    # during the comb's passes with the CONTROL of its estimator phase.
+    rng = random.Random(503)
+    stream_writes = []
+    for comb in range(1, 4):
+        position = (16 * comb + 1) * 2 * length
+        stream_writes.append((model.AFTER_ELEMENTS, position, 0x0001, DEAD_ZONE_CONTROL[comb]))
+        for user_comb, ue, slope_angle, residual in DEAD_ZONE_USERS:
+            if user_comb != comb:
+                continue
+            entries.append(model.make_user_entry(ue, comb, 16 * len(entries), 1))
+            word = dead_zone_word(rng, slope_angle, residual)
+            for j in range(4):
+                stream_writes.append((model.AFTER_ELEMENTS, position, 0x8000 + 4 * ue + j,
+                                      word >> (32 * j) & 0xFFFFFFFF))
+
+    # CONTROL written while the estimator of comb 3 waits for FIFO room after eight users
+    split = 2 + sum(1 for comb, *_ in DEAD_ZONE_USERS if comb < 3) + 8
+    stream_writes.append((model.AFTER_REPORTS, split, 0x0001, DEAD_ZONE_SPLIT_CONTROL))
+
     writes = config_writes(0x29, length, sequence, entries)
-    return writes, passes(scene, 0, 16)
+    elements = passes(scene, 0, 16) + silent_passes(length, 16, 64)
+    return writes, elements, stream_writes
 
 
 def case_r2_leak():
@@ -314,6 +394,24 @@
     return lines
 
 
+def stream_write_lines(block):
+    lines = [f"{kind:02x}{position:06x}{reports:04x}{address:04x}{data:08x}"
+             for kind, position, reports, address, data in block.stream_log]
+    return lines + [f"{model.STREAM_END:02x}{0:022x}"]
+
+
+def check_landing(writes, elements, stream_writes, block):
+    """A write after some elements may land anywhere up to the last element of its comb, so the
+    case must give the same reports and UE words when every such write lands that late."""
+    comb_elements = 32 * block.registers.seq_len
+    late = [(kind, (position // comb_elements + 1) * comb_elements - 1, address, data)
+            if kind == model.AFTER_ELEMENTS else (kind, position, address, data)
+            for kind, position, address, data in stream_writes]
+    late_block = model.run(writes, elements, stream_writes=late)
+    if late_block.reports != block.reports or ue_words(late_block) != ue_words(block):
+        raise ValueError("the case depends on when its writes during the stream land")
+
+
 def expectation(name, writes, elements, block):
     registers = block.registers
     users = [model.user_entry(entry) for entry in registers.committed]
@@ -349,6 +447,11 @@
     for number, (pass_index, shifts) in enumerate(block.shifts):
         lines.append(f"transform {number} pass {pass_index} symbol {'AB'[number % 2]} "
                      f"shifts {' '.join(map(str, shifts))}")
+    for kind, position, reports, address, data in block.stream_log:
+        when = f"after {position} elements" if kind == model.AFTER_ELEMENTS else \
+            f"in the estimator phase after {position} reports, with the report stream held"
+        lines.append(f"stream write {when}: 0x{address:04x} = 0x{data:08x}, "
+                     f"{reports} reports before")
     for report in block.reports:
         fields = model.unpack_report(report)
         lines.append(f"report {report:016x} " + " ".join(f"{k} {v}" for k, v in fields.items()))
@@ -356,8 +459,11 @@
 
 
 def generate(name, directory):
-    writes, elements = CASES[name]()
-    block = model.run(writes, elements)
+    writes, elements, *rest = CASES[name]()
+    stream_writes = rest[0] if rest else []
+    block = model.run(writes, elements, stream_writes=stream_writes)
+    if stream_writes:
+        check_landing(writes, elements, stream_writes, block)
     folder = os.path.join(directory, name)
     os.makedirs(folder, exist_ok=True)
     write_lines(os.path.join(folder, "README"), [HEADER])
@@ -368,6 +474,8 @@
     element_lines.append(f"{1 << 40:012x}")
     write_lines(os.path.join(folder, "elements.hex"), element_lines)
     write_lines(os.path.join(folder, "reports.hex"), [f"{r:016x}" for r in block.reports])
+    if stream_writes:
+        write_lines(os.path.join(folder, "stream_writes.hex"), stream_write_lines(block))
     words = ue_words(block)
     write_lines(os.path.join(folder, "ue_words.hex"), words)
     write_lines(os.path.join(folder, "counts.hex"),
diff --git a/model/srs_model.py b/model/srs_model.py
--- a/model/srs_model.py
+++ b/model/srs_model.py
@@ -2,6 +2,7 @@
 A configuration and a raw element stream go in, the exact sequence of 64-bit reports comes out."""
 
 import math
+import os
 import sys
 
 SEQ_LEN_RESET = 816
@@ -265,8 +266,11 @@
     return z % 65536
 
 
-def timing_loop(residual, slope_angle, gain):
-    v = residual + (to_signed(slope_angle, 16) >> gain)
+def timing_loop(residual, slope_angle, gain, dead_zone):
+    angle = to_signed(slope_angle, 16)
+    if abs(angle) < dead_zone * 8192:
+        return 31, residual
+    v = residual + (angle >> gain)
     step = clamp(rhe(v, 13), -31, 32)
     return step + 31, sat16(v - step * 8192)
 
@@ -298,12 +302,12 @@
     }
 
 
-def estimate(word, ue, comb, timing_gain, frequency_gain):
+def estimate(word, ue, comb, timing_gain, frequency_gain, dead_zone):
     """One estimator step on a UE word: returns the written-back word and the report."""
     mantissas, exponent, residual, frequency = unpack_ue_word(word)
     slope_angle = cordic(mantissas[1], mantissas[2])
     offset_angle = cordic(mantissas[3], mantissas[4])
-    ta, residual = timing_loop(residual, slope_angle, timing_gain)
+    ta, residual = timing_loop(residual, slope_angle, timing_gain, dead_zone)
     frequency = frequency_loop(frequency, offset_angle, frequency_gain)
     report = pack_report(ue, comb, ta, frequency, slope_angle, exponent, mantissas[0])
     return pack_ue_word(mantissas, exponent, residual, frequency), report
@@ -341,7 +345,7 @@
         """Ring write at the slot boundary; returns False where the block answers NACK."""
         data &= 0xFFFFFFFF
         if address == 0x0001:
-            self.control = data & 0x3D
+            self.control = data & 0xFD
         elif address == 0x0002:
             if not 1 <= (data & 0x7FF) <= 1024:
                 return False
@@ -395,6 +399,8 @@
     def __init__(self, registers, lanes=8):
         self.registers = registers
         self.lanes = lanes
+        self.estimator_writes = {}
+        self.stream_log = []
         self.reports = []
         self.order_errors = 0
         self.slots = 0
@@ -482,24 +488,61 @@
             self.begin_pass(self.pass_index + 1)
 
     def run_estimator(self, comb):
-        control = self.registers.control
-        timing_gain = control >> 2 & 3
-        frequency_gain = control >> 4 & 3
         for user in self.registers.enabled_users(comb):
+            for address, data in self.estimator_writes.pop(len(self.reports), []):
+                self.registers.write(address, data)
+                self.stream_log.append((AFTER_REPORTS, len(self.reports), len(self.reports),
+                                        address, data))
+            control = self.registers.control
+            timing_gain = control >> 2 & 3
+            frequency_gain = control >> 4 & 3
+            dead_zone = control >> 6 & 3
             word = self.registers.ue_words[user["ue"]]
-            word, report = estimate(word, user["ue"], comb, timing_gain, frequency_gain)
+            word, report = estimate(word, user["ue"], comb, timing_gain, frequency_gain, dead_zone)
             self.registers.ue_words[user["ue"]] = word
             self.reports.append(report)
 
 
-def run(writes, elements, lanes=8):
-    """Configuration writes (address, data) then elements (tdata, tuser, tlast); returns the Block."""
+# Ring writes during the stream
+# A write of kind AFTER_ELEMENTS lands once `position` elements have been taken and their passes
+# processed; the bench sends it once the next element has been taken. A write of kind
+# AFTER_REPORTS lands in an estimator phase that waits for FIFO room with `position` reports
+# pushed, so the estimator has not begun the loops of the next user. A CONTROL write that lands
+# between the two loop steps of one user gives that user the old timing gain with the new dead
+# zone and frequency gain; no case places a write there, and it is not modeled.
+AFTER_ELEMENTS = 0
+AFTER_REPORTS = 1
+STREAM_END = 0xFF
+
+
+def check_stream_write(address):
+    """Only CONTROL and UE RAM writes act the same during a slot as at its boundary."""
+    if address != 0x0001 and not 0x8000 <= address < 0x8400:
+        raise ValueError(f"write of 0x{address:04x} during the stream is not modeled")
+
+
+def run(writes, elements, lanes=8, stream_writes=()):
+    """Configuration writes (address, data), then elements (tdata, tuser, tlast) with ring writes
+    (kind, position, address, data) during the stream; returns the Block. The block's
+    stream_log gives each stream write with the number of reports pushed before it lands."""
     registers = Registers()
     for address, data in writes:
         registers.write(address, data)
     block = Block(registers, lanes)
-    for tdata, tuser, tlast in elements:
+    by_element = {}
+    for kind, position, address, data in stream_writes:
+        check_stream_write(address)
+        if kind == AFTER_REPORTS:
+            block.estimator_writes.setdefault(position, []).append((address, data))
+        else:
+            by_element.setdefault(position, []).append((address, data))
+    for index, (tdata, tuser, tlast) in enumerate(elements):
+        for address, data in by_element.pop(index, []):
+            registers.write(address, data)
+            block.stream_log.append((AFTER_ELEMENTS, index, len(block.reports), address, data))
         block.element(tdata, tuser, tlast)
+    if by_element or block.estimator_writes:
+        raise ValueError("a write during the stream never landed")
     return block
 
 
@@ -520,8 +563,21 @@
         return [int(line, 16) for line in handle if line.strip()]
 
 
+def read_stream_writes(path):
+    """stream_writes.hex: kind [95:88], position [87:64], reports before [63:48], address
+    [47:32] and data [31:0], closed by a line of kind STREAM_END."""
+    stream_writes = []
+    for word in read_hex(path):
+        kind = word >> 88
+        if kind == STREAM_END:
+            return stream_writes
+        stream_writes.append((kind, word >> 64 & 0xFFFFFF, word >> 32 & 0xFFFF, word & 0xFFFFFFFF))
+    raise ValueError(f"{path} has no end line")
+
+
 def run_case(folder, lanes=8):
-    """Runs config.hex and elements.hex of a case folder; returns the Block and the expected reports."""
+    """Runs config.hex, elements.hex and any stream_writes.hex of a case folder; returns the
+    Block and the expected reports."""
     writes = [(word >> 32 & 0xFFFF, word & 0xFFFFFFFF)
               for word in read_hex(f"{folder}/config.hex")]
     elements = []
@@ -529,7 +585,10 @@
         if word >> 40 & 1:
             break
         elements.append((word & 0xFFFFFFFF, word >> 32 & 0x7F, word >> 39 & 1))
-    return run(writes, elements, lanes), read_hex(f"{folder}/reports.hex")
+    stream_writes = []
+    if os.path.exists(f"{folder}/stream_writes.hex"):
+        stream_writes = read_stream_writes(f"{folder}/stream_writes.hex")
+    return run(writes, elements, lanes, stream_writes), read_hex(f"{folder}/reports.hex")
 
 
 def main(arguments):
diff --git a/rtl/kootenay_srs.sv b/rtl/kootenay_srs.sv
--- a/rtl/kootenay_srs.sv
+++ b/rtl/kootenay_srs.sv
@@ -53,7 +53,7 @@
   logic         control_enable;
   logic [1:0]   timing_gain;
   logic [1:0]   frequency_gain;
-  logic [10:0]  seq_length;
+  logic [1:0]   dead_zone;
   logic         commit_pending;
   logic         commit;
   logic         slot_in_progress;
@@ -82,6 +82,7 @@
   logic [2:0]   pass_antenna;
   logic [9:0]   last_index;
   logic [10:0]  slot_seq_length;
+  logic         slot_first_element;
   logic         slot_start;
   logic         pass_written;
   logic [1:0]   first_shift_a;
@@ -225,9 +226,11 @@
     .enable                  (control_enable),
     .timing_gain             (timing_gain),
     .frequency_gain          (frequency_gain),
-    .seq_length              (seq_length),
+    .dead_zone               (dead_zone),
+    .last_index              (last_index),
     .commit_pending          (commit_pending),
     .commit                  (commit),
+    .slot_first_element      (slot_first_element),
     .slot_in_progress        (slot_in_progress),
     .slot_done               (slot_done),
     .estimator_busy          (estimator_busy),
@@ -277,6 +280,7 @@
     .pass_antenna       (pass_antenna),
     .last_index         (last_index),
     .slot_seq_length    (slot_seq_length),
+    .slot_first_element (slot_first_element),
     .slot_start         (slot_start),
     .pass_written       (pass_written),
     .first_shift_a      (first_shift_a),
@@ -297,7 +301,6 @@
     .clk                (core_clk),
     .rst_n              (core_reset_n),
     .enable             (control_enable),
-    .seq_length         (seq_length),
     .commit_pending     (commit_pending),
     .commit             (commit),
     .slot_in_progress   (slot_in_progress),
@@ -310,7 +313,6 @@
     .pass_comb          (pass_comb),
     .pass_pair          (pass_pair),
     .pass_antenna       (pass_antenna),
-    .last_index         (last_index),
     .slot_start         (slot_start),
     .pass_written       (pass_written),
     .order_error        (order_error),
@@ -428,6 +430,7 @@
     .estimator_user_entry    (estimator_user_entry),
     .timing_gain             (timing_gain),
     .frequency_gain          (frequency_gain),
+    .dead_zone               (dead_zone),
     .report_pushed           (report_pushed),
     .rpt_valid               (rpt_valid),
     .rpt_ready               (rpt_ready),
diff --git a/rtl/srs_estimator.sv b/rtl/srs_estimator.sv
--- a/rtl/srs_estimator.sv
+++ b/rtl/srs_estimator.sv
@@ -18,6 +18,7 @@
 
   input  logic [1:0]   timing_gain,
   input  logic [1:0]   frequency_gain,
+  input  logic [1:0]   dead_zone,
 
   output logic         report_pushed,
   output logic         rpt_valid,
@@ -86,6 +87,8 @@
   logic signed [15:0] new_residual;
   logic signed [15:0] new_filtered;
   logic [5:0]         advance;
+  logic [16:0]        slope_magnitude;
+  logic               timing_hold;
   logic [15:0]        report_filtered;
   logic [15:0]        report_residual;
   logic [5:0]         report_advance;
@@ -260,11 +263,17 @@
   assign new_filtered = filtered + (phase_error >>> frequency_gain);
   assign advance = 6'(step) + 6'd31;
 
+  // Inside the dead zone the timing loop holds: no command, and the residual goes back as read.
+  // The test is on the measured slope angle, not on the sum, so that an error left alone is not
+  // added into the residual again in every slot.
+  assign slope_magnitude = slope_angle[15] ? 17'd0 - {1'b1, slope_angle} : {1'b0, slope_angle};
+  assign timing_hold = slope_magnitude < {2'b00, dead_zone, 13'd0};
+
   always_ff @(posedge clk) begin
     if (state == UPDATE) begin
       report_filtered <= new_filtered;
-      report_residual <= new_residual;
-      report_advance <= advance;
+      report_residual <= timing_hold ? residual : new_residual;
+      report_advance <= timing_hold ? 6'd31 : advance;
     end
   end
 
diff --git a/rtl/srs_ingest.sv b/rtl/srs_ingest.sv
--- a/rtl/srs_ingest.sv
+++ b/rtl/srs_ingest.sv
@@ -25,6 +25,7 @@
   input  logic [2:0]   pass_antenna,
   input  logic [9:0]   last_index,
   output logic [10:0]  slot_seq_length,
+  output logic         slot_first_element,
   output logic         slot_start,
   output logic         pass_written,
   output logic [1:0]   first_shift_a,
@@ -155,7 +156,8 @@
         aligned <= element_last;
     end
 
-  // Sequence length, sampled while at the slot boundary and held for the whole slot
+  // Sequence length, loaded in every cycle at the slot boundary and held for the whole slot. The
+  // last load is at the edge that transfers the slot's first element.
   always_ff @(posedge clk)
     if (!rst_n) begin
       slot_last_index <= '0;
@@ -224,21 +226,32 @@
       order_error <= error;
     end
 
-  // The port is claimed one cycle before the read that an element may carry. At the slot
-  // boundary only an element that can start a slot claims it, so that a stream of discards
-  // leaves the port to the register block.
+  // The port is claimed in the cycle before the read of an element that starts a word, and in
+  // the cycle of the read. Only such an element claims it, and at the slot boundary only one
+  // that can start a slot, so that the register block is served between reads and while the
+  // stream waits.
   logic aligned_next;
   logic start_candidate;
+  logic word_candidate;
 
   assign aligned_next = element_valid ? element_last : aligned;
   assign start_candidate = (mode_next == PHASE)
                          | ((mode_next == BOUNDARY) & aligned_next & (s_axis_tuser == 7'd0));
+  assign word_candidate = start_candidate & (index_next[1:0] == 2'd0);
+
+  // From the cycle after the transfer of an element that can start a slot, the slot's length is
+  // fixed, and the register block NACKs SEQ_LEN writes.
+  always_ff @(posedge clk)
+    if (!rst_n)
+      slot_first_element <= 1'b0;
+    else
+      slot_first_element <= accept & (mode_next == BOUNDARY) & aligned_next & (s_axis_tuser == 7'd0);
 
   always_ff @(posedge clk)
     if (!rst_n)
       seq_port_busy <= 1'b0;
     else
-      seq_port_busy <= (mode == PHASE) | keep | (accept & start_candidate);
+      seq_port_busy <= (keep & (index[1:0] == 2'd0)) | (accept & word_candidate);
 
   // Sequence read, one word for every four elements
   always_ff @(posedge clk)
diff --git a/rtl/srs_regs.sv b/rtl/srs_regs.sv
--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -24,11 +24,13 @@
   output logic         enable,
   output logic [1:0]   timing_gain,
   output logic [1:0]   frequency_gain,
-  output logic [10:0]  seq_length,
+  output logic [1:0]   dead_zone,
+  output logic [9:0]   last_index,
   output logic         commit_pending,
   input  logic         commit,
 
   // status
+  input  logic         slot_first_element,
   input  logic         slot_in_progress,
   input  logic         slot_done,
   input  logic         estimator_busy,
@@ -93,7 +95,7 @@
   logic [31:0]         write_data_q;
   logic                write_q;
 
-  logic [5:0]          control;
+  logic [7:0]          control;
   logic [15:0]         order_errors;
   logic [15:0]         slots;
   logic [15:0]         reports;
@@ -125,6 +127,7 @@
   logic                seq_hit;
   logic                ue_hit;
   logic                register_writable;
+  logic [10:0]         seq_length;
   logic                seq_length_in_range;
   logic                seq_length_write;
   logic                control_write;
@@ -282,7 +285,8 @@
     else if (write_q) begin
       if (register_hit && !register_writable)
         decode_nack = 1'b1;
-      if (register_hit && address_q[3:0] == 4'h2 && (!seq_length_in_range || slot_in_progress))
+      if (register_hit && address_q[3:0] == 4'h2
+          && (!seq_length_in_range || slot_first_element || slot_in_progress))
         decode_nack = 1'b1;
       if (staging_hit && !staging_allowed)
         decode_nack = 1'b1;
@@ -315,12 +319,12 @@
   // control and configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      control <= 6'h28;
+      control <= 8'h28;
       seq_length <= 11'd816;
       commit_pending <= 1'b0;
     end else begin
       if (control_write)
-        control <= write_data_q[5:0];
+        control <= write_data_q[7:0];
       if (seq_length_write)
         seq_length <= write_data_q[10:0];
       if (commit)
@@ -330,9 +334,14 @@
     end
   end
 
+  // The ingest loads the slot's length at the edge that transfers its first element, so it
+  // takes a SEQ_LEN write that lands at that same edge. Every later write is NACKed.
+  assign last_index = seq_length_write ? 10'(write_data_q[10:0] - 11'd1) : 10'(seq_length - 11'd1);
+
   assign enable = control[0];
   assign timing_gain = control[3:2];
   assign frequency_gain = control[5:4];
+  assign dead_zone = control[7:6];
 
   // status counters
   always_ff @(posedge clk) begin
@@ -440,7 +449,7 @@
   always_comb begin
     case (address_q[3:0])
       4'h0: register_value = BLOCK_ID;
-      4'h1: register_value = {26'd0, control};
+      4'h1: register_value = {24'd0, control};
       4'h2: register_value = {21'd0, seq_length};
       4'h4: register_value = {27'd0, estimator_busy, slot_in_progress, ue_clear_busy,
                               !slot_in_progress, commit_pending};
@@ -472,7 +481,7 @@
     case (state)
       DECODE: begin
         load_response = !to_seq && !to_ue;
-        response_next = write_q ? '0 : decode_value;
+        response_next = (write_q || decode_nack) ? '0 : decode_value;
         nack_next = decode_nack;
       end
       SEQ_WAIT: begin
diff --git a/rtl/srs_sequencer.sv b/rtl/srs_sequencer.sv
--- a/rtl/srs_sequencer.sv
+++ b/rtl/srs_sequencer.sv
@@ -8,7 +8,6 @@
 
   // configuration
   input  logic        enable,
-  input  logic [10:0] seq_length,
   input  logic        commit_pending,
   output logic        commit,
   output logic        slot_in_progress,
@@ -23,7 +22,6 @@
   output logic [1:0]  pass_comb,
   output logic        pass_pair,
   output logic [2:0]  pass_antenna,
-  output logic [9:0]  last_index,
   input  logic        slot_start,
   input  logic        pass_written,
   input  logic        order_error,
@@ -76,6 +74,15 @@
   assign comb_last_pass = pass_pair & (pass_antenna == 3'd7);
   assign slot_last_pass = comb_last_pass & (pass_comb == 2'd3);
 
+  // The window phase of a comb's first pass writes that comb's sums from zero, so it waits while
+  // the estimator still reads the same comb's sums. This happens only after an abandoned slot.
+  logic comb_first_pass;
+  logic estimator_on_comb;
+
+  assign comb_first_pass = !pass_pair & (pass_antenna == 3'd0);
+  assign estimator_on_comb = (estimator_busy | estimator_start | estimator_recent)
+                           & (estimator_comb == pass_comb);
+
   // The request still reads high in the cycle of the commit pulse and may in the one after it
   assign commit_hold = commit_pending & !commit & !commit_blank;
 
@@ -181,8 +188,8 @@
           if (engine_done) begin
             window_exponent_b <= engine_exponent;
             window_comb <= pass_comb;
-            window_first_pass <= !pass_pair & (pass_antenna == 3'd0);
-            if (engine_busy) begin
+            window_first_pass <= comb_first_pass;
+            if (engine_busy | (comb_first_pass & estimator_on_comb)) begin
               state <= START_WINDOW;
             end else begin
               state <= WINDOW;
@@ -191,7 +198,7 @@
           end
 
         START_WINDOW:
-          if (!engine_busy) begin
+          if (!engine_busy & !(window_first_pass & estimator_on_comb)) begin
             state <= WINDOW;
             window_start <= 1'b1;
           end
@@ -227,14 +234,11 @@
       endcase
     end
 
-  // Stream gating and the last element index
+  // Stream gating
   always_ff @(posedge clk)
-    if (!rst_n) begin
+    if (!rst_n)
       stream_enable <= 1'b0;
-      last_index <= '0;
-    end else begin
+    else
       stream_enable <= enable & !ue_clear_busy;
-      last_index <= 10'(seq_length - 11'd1);
-    end
 
 endmodule
diff --git a/tb/kootenay_srs_tb.sv b/tb/kootenay_srs_tb.sv
--- a/tb/kootenay_srs_tb.sv
+++ b/tb/kootenay_srs_tb.sv
@@ -50,6 +50,12 @@
   localparam int MAX_CONFIG = 1024;
   localparam int MAX_ELEMENTS = 131072;
   localparam int MAX_REPORTS = 256;
+  localparam int MAX_STREAM_WRITES = 256;
+
+  // Kinds of ring writes during the stream
+  localparam logic [7:0] AFTER_ELEMENTS = 8'h00;
+  localparam logic [7:0] AFTER_REPORTS = 8'h01;
+  localparam logic [7:0] STREAM_END = 8'hFF;
 
   // Clocks
   logic core_clk = 1'b0;
@@ -134,6 +140,7 @@
   logic [63:0] report_words [0:MAX_REPORTS-1];
   logic [31:0] case_counts [0:3];
   logic [143:0] ue_expected [0:255];
+  logic [95:0] stream_words [0:MAX_STREAM_WRITES-1];
   int config_count;
   int ue_expected_count;
   int element_count;
@@ -144,7 +151,7 @@
   int expected_reports;
   int expected_transform_cycles;
   int expected_sequence_length;
-  int timing_gain_shift;
+  int stream_write_count;
 
   // UE words compared at the end of a run: users of combs below ue_check_combs against the case
   int ue_check_combs = 4;
@@ -166,7 +173,7 @@
     int handle;
     int found;
     case_name = name;
-    folder = {"tests/cases/", name};
+    folder = {"build/eco/tree/tests/cases/", name};
     require_file({folder, "/counts.hex"});
     require_file({folder, "/config.hex"});
     require_file({folder, "/elements.hex"});
@@ -206,13 +213,20 @@
     if (found != 31)
       fail($sformatf("expect.txt of case %s lacks a counter", name));
 
-    // Timing loop gain, needed to check the loop state against the reports
-    timing_gain_shift = int'(CONTROL_RESET[3:2]);
-    for (int i = 0; i < config_count; i++)
-      if (config_words[i][47:32] == ADDRESS_CONTROL)
-        timing_gain_shift = int'(config_words[i][3:2]);
-    $display("INFO case %s: %0d writes, %0d elements, %0d reports", name, config_count,
-             element_count, report_count);
+    // Ring writes during the stream, for a case that has them
+    stream_write_count = 0;
+    handle = $fopen({folder, "/stream_writes.hex"}, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      $readmemh({folder, "/stream_writes.hex"}, stream_words);
+      while (stream_write_count < MAX_STREAM_WRITES &&
+             stream_words[stream_write_count][95:88] !== STREAM_END)
+        stream_write_count++;
+      if (stream_write_count == MAX_STREAM_WRITES)
+        fail($sformatf("stream writes of case %s have no end line within the bench array", name));
+    end
+    $display("INFO case %s: %0d writes, %0d elements, %0d reports, %0d writes during the stream",
+             name, config_count, element_count, report_count, stream_write_count);
   endtask
 
   // Core clock monitors
@@ -770,31 +784,79 @@
     return q;
   endfunction
 
-  task automatic check_ue_word_against_report(input logic [63:0] report);
+  // CONTROL in force for report r: the case's configuration, then each write during the stream
+  // that lands before the report
+  function automatic logic [7:0] control_for_report(input int r);
+    logic [7:0] control;
+    control = CONTROL_RESET[7:0];
+    for (int i = 0; i < config_count; i++)
+      if (config_words[i][47:32] == ADDRESS_CONTROL)
+        control = config_words[i][7:0];
+    for (int i = 0; i < stream_write_count; i++)
+      if (stream_words[i][47:32] == ADDRESS_CONTROL && int'(stream_words[i][63:48]) <= r)
+        control = stream_words[i][7:0];
+    return control;
+  endfunction
+
+  // Residual of report r's UE before its step: zero after the UE RAM clear, or the last loop
+  // state written to the UE during the stream before the report
+  function automatic int residual_before_report(input int r);
+    logic [15:0] address;
+    int residual;
+    address = ADDRESS_UE + {6'd0, report_words[r][7:0], 2'd3};
+    residual = 0;
+    for (int i = 0; i < stream_write_count; i++)
+      if (stream_words[i][47:32] == address && int'(stream_words[i][63:48]) <= r)
+        residual = int'($signed(stream_words[i][15:0]));
+    return residual;
+  endfunction
+
+  task automatic check_ue_word_against_report(input int r);
+    logic [63:0] report;
+    logic [7:0] control;
     logic [31:0] part0;
     logic [31:0] part2;
     logic [31:0] part3;
     logic [15:0] residual;
     int slope;
+    int magnitude;
+    int old_residual;
     int v;
     int c;
-    int r;
+    int new_residual;
     logic [15:0] ue_address;
+    report = report_words[r];
+    for (int i = 0; i < report_count; i++)
+      if (i != r && report_words[i][7:0] == report[7:0])
+        fail($sformatf("UE %0d is reported twice, so its loop state before report %0d is unknown",
+                       report[7:0], r));
+
+    // Timing loop step, held inside the dead zone
+    control = control_for_report(r);
     slope = int'($signed(report[47:32]));
-    v = slope >>> timing_gain_shift;
-    c = rhe(v, 13);
-    if (c < -31)
-      c = -31;
-    if (c > 32)
-      c = 32;
+    magnitude = slope < 0 ? -slope : slope;
+    old_residual = residual_before_report(r);
+    if (magnitude < 8192 * int'(control[7:6])) begin
+      c = 0;
+      new_residual = old_residual;
+    end else begin
+      v = old_residual + (slope >>> int'(control[3:2]));
+      c = rhe(v, 13);
+      if (c < -31)
+        c = -31;
+      if (c > 32)
+        c = 32;
+      new_residual = v - c * 8192;
+      if (new_residual > 32767)
+        new_residual = 32767;
+      if (new_residual < -32768)
+        new_residual = -32768;
+    end
     if (c + 31 != int'(report[15:10]))
-      fail($sformatf("report %016h: TA disagrees with its slope angle", report));
-    r = v - c * 8192;
-    if (r > 32767)
-      r = 32767;
-    if (r < -32768)
-      r = -32768;
-    residual = 16'(r);
+      mismatch($sformatf("report %016h: TA %0d, expected %0d at CONTROL %02h and residual %0d",
+                         report, report[15:10], c + 31, control, old_residual));
+    residual = 16'(new_residual);
+
     ue_address = ADDRESS_UE + {6'd0, report[7:0], 2'd0};
     ring_read(ue_address, part0);
     ring_read(ue_address + 16'd2, part2);
@@ -1527,7 +1589,7 @@
       for (int j = 0; j < 4; j++)
         ring_check(ADDRESS_UE + 16'(4 * ue_written[i] + j), 32'(ue_written[i] * 65536 + j * 4099 + 1));
     for (int r = 0; r < report_count; r++)
-      check_ue_word_against_report(report_words[r]);
+      check_ue_word_against_report(r);
 
     // An order error returns the block to the slot boundary, where the commit is carried out
     ring_check(ADDRESS_STATUS, 32'd1, 32'd1);
@@ -1573,21 +1635,108 @@
     $display("INFO %0d loop state writes during window phases", loop_state_writes);
   endtask
 
+  // CONTROL keeps the dead zone, and a core reset clears it
+  task automatic check_control_reset();
+    ring_write(ADDRESS_CONTROL, 32'h0000_00C8);
+    ring_check(ADDRESS_CONTROL, 32'h0000_00C8);
+    core_reset_pulse(18.0);
+    wait_core_ready();
+    check_reset_registers();
+  endtask
+
+  // Waits until the estimator has pushed `reports` reports and waits for FIFO room: the report
+  // stream is held once FIFO_DEPTH fewer have been taken
+  task automatic hold_estimator_at(input int reports);
+    logic [31:0] pushed;
+    int attempt;
+    if (reports < FIFO_DEPTH)
+      fail($sformatf("the estimator cannot be held after %0d reports", reports));
+    while (report_next < reports - FIFO_DEPTH)
+      @(posedge core_clk);
+    ready_hold = 1'b1;
+    wait_core_cycles(2);
+    if (report_next != reports - FIFO_DEPTH)
+      fail($sformatf("report stream held after %0d reports instead of %0d", report_next,
+                     reports - FIFO_DEPTH));
+    attempt = 0;
+    forever begin
+      ring_read(ADDRESS_REPORTS, pushed);
+      if (int'(pushed[15:0]) == reports)
+        break;
+      if (int'(pushed[15:0]) > reports)
+        fail($sformatf("%0d reports pushed past a FIFO held at %0d", pushed[15:0], reports));
+      attempt++;
+      if (attempt > 4000)
+        fail($sformatf("the estimator does not reach report %0d", reports));
+    end
+    ring_check(ADDRESS_STATUS, 32'h0000_0010, 32'h0000_0010);
+  endtask
+
+  // Ring writes during the stream (Kootenay-SRS testbench, Runs). A write after some elements
+  // is sent once the next element has been taken, since the window phase of a pass runs after
+  // its last element, and must be answered before the last element of its comb is taken. A
+  // write after some reports is made while the estimator waits for FIFO room with that many
+  // reports pushed, and must leave the count there.
+  task automatic run_stream_writes();
+    logic [7:0] kind;
+    int position;
+    int reports;
+    logic [15:0] address;
+    logic [31:0] data;
+    int comb_elements;
+    comb_elements = 32 * expected_sequence_length;
+    for (int i = 0; i < stream_write_count; i++) begin
+      kind = stream_words[i][95:88];
+      position = int'(stream_words[i][87:64]);
+      reports = int'(stream_words[i][63:48]);
+      address = stream_words[i][47:32];
+      data = stream_words[i][31:0];
+      if (kind == AFTER_ELEMENTS) begin
+        while (elements_accepted <= position)
+          @(posedge core_clk);
+        ring_write(address, data);
+        if (elements_accepted >= (position / comb_elements + 1) * comb_elements)
+          fail($sformatf("write of %08h to 0x%04h answered after the last element of its comb",
+                         data, address));
+      end else if (kind == AFTER_REPORTS) begin
+        hold_estimator_at(position);
+        ring_write(address, data);
+      end else
+        fail($sformatf("stream write %0d has kind %0d", i, kind));
+
+      if (address == ADDRESS_CONTROL) begin
+        ring_check(ADDRESS_CONTROL, {24'd0, data[7:0]});
+        ring_check(ADDRESS_REPORTS, reports, 32'h0000_FFFF);
+      end
+      if (kind == AFTER_REPORTS) begin
+        ring_check(ADDRESS_REPORTS, position, 32'h0000_FFFF);
+        ring_check(ADDRESS_STATUS, 32'h0000_0010, 32'h0000_0010);
+        ready_hold = 1'b0;
+      end
+    end
+  endtask
+
   task automatic test_case(input string name);
     logic [31:0] transform_cycles;
     load_case(name);
     power_on();
     if (name == "exact")
       check_ue_clear();
+    if (name == "r1_gain") begin
+      if (stream_write_count == 0)
+        fail("case r1_gain has no writes during the stream");
+      check_control_reset();
+    end
     configure();
     start_stream(0, name == "order_errors" || name == "exact" ? 1 : 0);
+    run_stream_writes();
     wait_stream_done(2_000_000);
     wait_estimator_idle();
     check_case_counters(expected_order_errors, expected_slots, expected_reports);
     check_transform_cycles(transform_cycles);
-    if (expected_slots == 0 && expected_order_errors == 0)
+    if (expected_order_errors == 0)
       for (int r = 0; r < report_count; r++)
-        check_ue_word_against_report(report_words[r]);
+        check_ue_word_against_report(r);
   endtask
 
   // Watchdog, in simulated time
