diff --git a/model/README.rst b/model/README.rst
index 378fbd3..af66579 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -97,8 +97,8 @@ Registers
 
 ``transfer(address, write=False, size=2)`` gives the response to a single AHB-Lite transfer,
 ``"OKAY"`` or ``"ERROR"``, and whether a write is stored. ``constant_read(address)`` gives
-the value of ``ID`` (``IDENTITY``) or ``REVISION`` (``REVISION``, 0x00000100 on these base
-layers), and ``None`` for any other address. Both registers ignore writes.
+the value of ``ID`` (``IDENTITY``) or ``REVISION`` (``REVISION``, 0x00000101 in metal
+revision 1), and ``None`` for any other address. Both registers ignore writes.
 
 Decisions
 ---------
@@ -130,6 +130,9 @@ follows.
   load. Effect times and the busy period count sample times run, not values of T.
 - Only whole packets of 128 consecutive sample times are packed. A time load inside a
   packet is not modelled.
-- ``Timebase.load`` refuses a count of 67,500,000 or more. Seconds wrap at 2^32.
+- ``Timebase.load`` takes any 32-bit count. A count of 67,499,999 or more ends the second at
+  the next sample time, while T runs on by one, so after a load of 67,500,000 or more T no
+  longer equals seconds x 67,500,000 + count, and ``at`` refuses a sample time before such
+  a load. Seconds wrap at 2^32.
 - A packet ends at its ``tlast``. A packet with ``tlast`` early or missing on beat 67, or
   another ``tkeep``, fails before its header is checked.
diff --git a/model/lychee_model.py b/model/lychee_model.py
index e9de83b..c19f97f 100644
--- a/model/lychee_model.py
+++ b/model/lychee_model.py
@@ -1,5 +1,6 @@
 """Bit-exact reference model of the LYCHEE-DBF beamformer."""
 
+import copy
 from dataclasses import dataclass, field
 
 WORDS_PER_PACKET = 135
@@ -7,6 +8,7 @@ BEATS_PER_PACKET = 68
 SAMPLES_PER_PACKET = 128
 HEADER_WORDS = 7
 COUNT_WRAP = 67_500_000
+LAST_COUNT = COUNT_WRAP - 1
 PACKET_CLASS = 0x0002
 PACKET_TYPE = 0x1
 
@@ -248,16 +250,23 @@ def stream_samples(dish, packets, streams=None):
 # timebase
 
 class Timebase:
+    """Seconds, count and T. A count of LAST_COUNT or more ends the second at the next
+    sample time, so after a load of a count past the second T no longer equals
+    seconds x COUNT_WRAP + count."""
+
     def __init__(self, seconds=0, count=0):
         self.load(seconds, count)
 
     def load(self, seconds, count):
-        if not 0 <= count < COUNT_WRAP:
-            raise ValueError("count outside the second")
+        if not 0 <= count <= MASK32:
+            raise ValueError("count outside 32 bits")
         self.seconds = seconds & MASK32
         self.count = count
         self.time = sample_index(self.seconds, count)
 
+        # A load past the second, which no earlier sample time can be told from
+        self.origin = (self.time, self.seconds, count) if count >= COUNT_WRAP else None
+
     @property
     def T(self):
         return self.time
@@ -266,13 +275,25 @@ class Timebase:
         self.advance(1)
 
     def advance(self, steps):
+        if self.origin is not None:
+            behind = signed(self.time + steps - self.origin[0], 32)
+            if behind < 0:
+                raise ValueError("sample time before a load past the second")
+            if behind == 0:
+                self.time, self.seconds, self.count = self.origin
+                return
+        if steps > 0 and self.count >= LAST_COUNT:
+            self.seconds = (self.seconds + 1) & MASK32
+            self.count = 0
+            self.time = (self.time + 1) & MASK32
+            steps -= 1
         total = self.count + steps
         self.seconds = (self.seconds + total // COUNT_WRAP) & MASK32
         self.count = total % COUNT_WRAP
         self.time = (self.time + steps) & MASK32
 
     def at(self, time):
-        other = Timebase(self.seconds, self.count)
+        other = copy.copy(self)
         other.advance(signed(time - self.time, 32))
         return other
 
@@ -553,7 +574,7 @@ class Block:
 
 IDENTITY = 0x4C594348
 BASE_REVISION = 1
-METAL_REVISION = 0
+METAL_REVISION = 1
 REVISION = (BASE_REVISION << 8) | METAL_REVISION
 
 CONTROL_REGISTERS = {
diff --git a/model/test_model.py b/model/test_model.py
index 4e17b7b..f801b88 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -86,7 +86,67 @@ def test_timebase_second_boundary():
     assert (timebase.seconds, timebase.count) == (5, COUNT_WRAP - 1)
     assert sample_index(5, COUNT_WRAP - 10, 12) == sample_index(6, 2)
     with pytest.raises(ValueError):
-        timebase.load(0, COUNT_WRAP)
+        timebase.load(0, 1 << 32)
+
+
+# Loads at the boundary: seconds and count over the next sample times, from the load on
+@pytest.mark.parametrize("count, expected", [
+    (67_499_998, [(7, 67_499_998), (7, 67_499_999), (8, 0), (8, 1)]),
+    (67_499_999, [(7, 67_499_999), (8, 0), (8, 1), (8, 2)]),
+    (67_500_000, [(7, 67_500_000), (8, 0), (8, 1), (8, 2)]),
+    (0x7FFFFFFF, [(7, 0x7FFFFFFF), (8, 0), (8, 1), (8, 2)]),
+    (0xFFFFFFFF, [(7, 0xFFFFFFFF), (8, 0), (8, 1), (8, 2)]),
+])
+def test_timebase_load_at_the_boundary(count, expected):
+    timebase = Timebase(7, count)
+    loaded = timebase.time
+    assert loaded == (7 * COUNT_WRAP + count) & MASK32
+    seen = []
+    for step in range(len(expected)):
+        seen.append((timebase.seconds, timebase.count))
+        assert timebase.time == (loaded + step) & MASK32
+        timebase.step()
+    assert seen == expected
+
+    # T runs on by one, and the stamps from T and from the load agree
+    later = Timebase(7, count)
+    later.advance(1000)
+    assert later.time == (loaded + 1000) & MASK32
+    lag = 2 if count == 67_499_998 else 1
+    assert (later.seconds, later.count) == (8, 1000 - lag)
+    assert (later.at(loaded).seconds, later.at(loaded).count) == (7, count)
+    stamp = later.at((loaded + 5) & MASK32)
+    assert (stamp.seconds, stamp.count) == (8, 5 - lag)
+
+
+def test_timebase_after_a_load_past_the_second():
+    timebase = Timebase(7, 67_500_000)
+    loaded = timebase.time
+    timebase.advance(10)
+    assert timebase.time != sample_index(timebase.seconds, timebase.count)
+    assert timebase.time == (sample_index(timebase.seconds, timebase.count) + 1) & MASK32
+    with pytest.raises(ValueError):
+        timebase.at((loaded - 1) & MASK32)
+
+    # A load of a good count restores T = seconds x 67,500,000 + count
+    timebase.load(9, 400)
+    timebase.advance(COUNT_WRAP)
+    assert (timebase.seconds, timebase.count) == (10, 400)
+    assert timebase.time == sample_index(10, 400)
+    assert timebase.at(sample_index(9, 399)).count == 399
+
+
+def test_output_packets_after_a_load_past_the_second():
+    block = Block(taps=2)
+    block.beam_ids = [0x100, 0x101]
+    timebase = Timebase(2, 0xFFFFFFFF)
+    first = timebase.time
+    results = block.run(first, (first + 400) & MASK32, ramp)
+    packets = block.pack(results, timebase)
+    start = (first + 127) & ~127
+    assert [packet.time for packet in packets if packet.beam == 0] == [start, start + 128]
+    for packet in packets:
+        assert (packet.words[4], packet.words[6]) == (3, packet.time - first - 1)
 
 
 # delay tracking
@@ -368,10 +428,10 @@ def test_output_packets():
 # registers
 
 def test_revision_reads_base_and_metal_revision():
-    assert constant_read(0x000C) == 0x00000100
+    assert constant_read(0x000C) == 0x00000101
     assert constant_read(0x000C) >> 16 == 0
     assert (constant_read(0x000C) >> 8) & 0xFF == 1
-    assert constant_read(0x000C) & 0xFF == 0
+    assert constant_read(0x000C) & 0xFF == 1
     assert constant_read(0x0000) == IDENTITY
     assert constant_read(0x0008) is None
 
diff --git a/rtl/top/top_control.sv b/rtl/top/top_control.sv
index 7be54f9..ee51cbd 100644
--- a/rtl/top/top_control.sv
+++ b/rtl/top/top_control.sv
@@ -50,7 +50,7 @@ module top_control (
 
   localparam logic [31:0] ID_VALUE        = 32'h4C59_4348;
   localparam logic [7:0]  BASE_REVISION   = 8'd1;
-  localparam logic [7:0]  METAL_REVISION  = 8'd0;
+  localparam logic [7:0]  METAL_REVISION  = 8'd1;
   localparam logic [31:0] SAMPLES_PER_SEC = 32'd67_500_000;
   localparam logic [31:0] LAST_COUNT      = 32'd67_499_999;
   localparam logic [4:0]  ROUND_TAIL      = 5'd18;
@@ -98,6 +98,7 @@ module top_control (
   logic [31:0] next_sample;
   logic [31:0] next_seconds;
   logic [31:0] next_count;
+  logic        count_end;
   logic        load_pending;
 
   logic [31:0] product;
@@ -297,7 +298,7 @@ module top_control (
           load_pending <= 1'b0;
         end else begin
           next_sample <= time_sample + 32'd1;
-          if (count == LAST_COUNT) begin
+          if (count_end) begin
             next_seconds <= seconds + 32'd1;
             next_count   <= 32'd0;
           end else begin
@@ -313,6 +314,17 @@ module top_control (
     end
   end
 
+  // The second ends at a count of LAST_COUNT or more. next_count changes only at the end of
+  // the even cycle and count takes it at the end of the odd one, so this register holds
+  // count >= LAST_COUNT whenever the even cycle reads it.
+  always_ff @(posedge clk_dsp or negedge rst_n) begin
+    if (!rst_n) begin
+      count_end <= 1'b0;
+    end else begin
+      count_end <= (next_count >= LAST_COUNT);
+    end
+  end
+
   // Window, round and swap for the next sample time, in the odd cycle
   assign window_open   = pilot_enable && window_armed && (next_sample == window_start);
   assign window_next   = pilot_enable && (window_open ? (pilot_length != 32'd0) : (window_left != 32'd0));
diff --git a/tb/difi_checker.sv b/tb/difi_checker.sv
index 04fb6af..5794577 100644
--- a/tb/difi_checker.sv
+++ b/tb/difi_checker.sv
@@ -27,6 +27,9 @@ module difi_checker (
   localparam int FLAG_PAYLOAD = 1;
   localparam int FLAG_COUNT = 2;
 
+  // Sample time in an expected record
+  localparam int ENTRY_TIME = 139;
+
   localparam int MODE_READY = 0;
   localparam int MODE_PERIODIC = 1;
   localparam int MODE_ONCE = 2;
@@ -146,12 +149,6 @@ module difi_checker (
     end
   endfunction
 
-  function automatic void check_boundary();
-    if (sample_time[6:0] != 7'd0) begin
-      fail($sformatf("output packet starts at sample time %0d, not on a packet boundary", sample_time));
-    end
-  endfunction
-
   function automatic void check_count(input int beam);
     logic [31:0] step;
     logic [3:0] count;
@@ -248,7 +245,6 @@ module difi_checker (
     stream_id = words[1];
     sample_time = index_of(words[4], words[6]);
     check_header();
-    check_boundary();
 
     // Alternatives of one key differ only by a configuration effect time that the
     // specification leaves open; every packet of a choice set must agree on one of them
@@ -296,6 +292,10 @@ module difi_checker (
       end
     end
 
+    // After a load of a count past the second the timestamp no longer gives the sample
+    // time, so it comes from the matched entry
+    sample_time = expected[entry * ENTRY_WORDS + ENTRY_TIME];
+
     // Expected entries give the beam in bit 8 of their flags
     beam = int'(expected[entry * ENTRY_WORDS + PACKET_WORDS][8]);
     check_count(beam);
@@ -356,8 +356,7 @@ module difi_checker (
         missing++;
         if (missing <= 6) begin
           fail($sformatf("expected output packet of stream 0x%08x at sample time %0d never arrived",
-                         expected[entry * ENTRY_WORDS + 1],
-                         index_of(expected[entry * ENTRY_WORDS + 4], expected[entry * ENTRY_WORDS + 6])));
+                         expected[entry * ENTRY_WORDS + 1], expected[entry * ENTRY_WORDS + ENTRY_TIME]));
         end else begin
           errors++;
         end
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 5e6aade..0df4883 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -104,8 +104,8 @@ WEIGHT = 0x0100
 PILOT = (0x0800, 0x0C00)
 IDENTITY = 0x4C594348
 
-# Base-layer revision 1 in bits 15 to 8, metal revision 0 in bits 7 to 0
-REVISION_VALUE = 0x00000100
+# Base-layer revision 1 in bits 15 to 8, metal revision 1 in bits 7 to 0
+REVISION_VALUE = 0x00000101
 
 # Interface specification, section AHB-Lite: words outside the register map, every one
 # below 0x100, and the first, the last and some between of the two larger gaps
@@ -295,6 +295,9 @@ class Case:
         self.time_known = False
         self.timebase = model.Timebase(0, 0)
 
+        # Stamps of the dishes' packets while the block's count is past a second
+        self.source_timebase = None
+
         # Input streams as the partitions hold them
         self.samples = {}
         self.events = {(d, p): [] for d in range(4) for p in range(2)}
@@ -416,7 +419,7 @@ class Case:
         return len(self.packets) - 1
 
     def packet_words(self, dish, polarization, index):
-        stamp = self.timebase.at(index)
+        stamp = (self.source_timebase or self.timebase).at(index)
         samples = [signal(dish, polarization, (index + k) & MASK32, self.amplitude[dish])
                    for k in range(model.SAMPLES_PER_PACKET)]
         return model.difi_packet(stream_id(dish, polarization), stamp.seconds, stamp.count,
@@ -833,6 +836,7 @@ class Case:
         self.read(TIME_SAMPLE, low=loaded, high=loaded + 400, time_base=True)
         self.wait_bus()
         self.timebase = model.Timebase(seconds, count)
+        self.source_timebase = None
         self.now = self.timebase.time
         self.time_known = True
         self.queue_low = self.step
@@ -1026,7 +1030,7 @@ class Case:
                 alternatives = alternatives[:1]
             for words, mask in alternatives:
                 record = list(words) + [flags, entry["choice"] if len(alternatives) > 1 else 0,
-                                        mask & MASK32, (mask >> 32) & MASK32, 0]
+                                        mask & MASK32, (mask >> 32) & MASK32, entry["time"]]
                 records.append(record)
         if len(records) > ENTRY_DEPTH:
             raise RuntimeError(f"{self.name}: {len(records)} expected packets")
@@ -2189,7 +2193,7 @@ def bringup_sweep(case, offsets):
     case.wait_cycles(100)
 
 
-def time_jump(case, step, rate, seconds_offset=0):
+def time_jump(case, step, rate, seconds_offset=0, count=None):
     """A TIME_LOAD that moves T by 'step' while dish 0 tracks a delay at 'rate'.
 
     Dish 0's delay commit and the load each land in a sample time that the bench cannot
@@ -2202,6 +2206,10 @@ def time_jump(case, step, rate, seconds_offset=0):
     boundary before the load leaves a discarded packet in progress instead, and the first
     packet comes 128 sample times later (Interface specification, section Where requests
     meet).
+
+    With 'count' the load writes that count, and seconds that give T = land + step. That
+    needs T and the count equal modulo 32, so the load lands at BOUNDARY_OFFSET plus the
+    count's last five bits into the packet, with the packer waiting for the next one.
     """
     def issue_step(time):
         return case.step + ((time - case.now) & MASK32)
@@ -2219,12 +2227,20 @@ def time_jump(case, step, rate, seconds_offset=0):
     # 'boundary' with the packer idle
     first = (case.now + 160 + 127) & ~0x7F
     boundary = (first + model.SAMPLES_PER_PACKET) & MASK32
-    offset = model.SAMPLES_PER_PACKET - step if 0 <= step <= 3 else JUMP_OFFSET
+    if count is not None:
+        offset = BOUNDARY_OFFSET + (count - step) % 32
+    elif 0 <= step <= 3:
+        offset = model.SAMPLES_PER_PACKET - step
+    else:
+        offset = JUMP_OFFSET
     land = (boundary + offset) & MASK32
     loaded = (land + step) & MASK32
-    stamp = case.timebase.at(loaded)
-    seconds = (stamp.seconds + seconds_offset) & MASK32
-    count = stamp.count
+    stamp = (case.source_timebase or case.timebase).at(loaded)
+    if count is None:
+        seconds = (stamp.seconds + seconds_offset) & MASK32
+        count = stamp.count
+    else:
+        seconds = seconds_for(loaded, count)
     width = LANDING[1] - LANDING[0] + 1
 
     case.write(TIME_SEC, seconds)
@@ -2312,6 +2328,7 @@ def time_jump(case, step, rate, seconds_offset=0):
     case.branches = branches
     case.now = loaded
     case.timebase = model.Timebase(seconds, count)
+    case.source_timebase = stamp if case.timebase.origin is not None else None
     case.time_steps.append((case.choice, pairs))
 
     # The bench takes the new T from a read, and the packet count restarts
@@ -2327,6 +2344,16 @@ def time_jump(case, step, rate, seconds_offset=0):
     case.command(OP_EPOCH)
 
 
+def seconds_for(time, count):
+    """Seconds that with 'count' load T = 'time'. 67,500,000 is 32 times an odd number, so
+    they exist when time and count are equal modulo 32, one every 2^27."""
+    difference = (time - count) & MASK32
+    if difference % 32:
+        raise ValueError(f"no seconds load T = {time} with count {count}")
+    odd = model.COUNT_WRAP >> 5
+    return (difference >> 5) * pow(odd, -1, 1 << 27) % (1 << 27)
+
+
 # A register write issued with the bus idle lands within the time loads' window, which is
 # taken one sample time wider on either side here
 TIMED_LANDING = (4, 10)
@@ -2346,11 +2373,45 @@ LANDING = (5, 9)
 ENABLE_LATEST = 14
 JUMP_RATE = (1 << 24) // 40
 
+# Loads at the end of the second land this far into a packet, and the counts they write
+# (Interface specification, section Time)
+BOUNDARY_OFFSET = 64
+BOUNDARY_COUNTS = (67_499_998, 67_499_999, 67_500_000, 0x7FFFFFFF, 0xFFFFFFFF)
+
+
+def boundary_load(case, count, rate):
+    """A load of 'count' in traffic, then T, the count, the seconds and REVISION read back.
+    Once the count reaches 67,499,999 or more the second ends and T runs on by one, so from
+    then on the count is T less the loaded T and the one or two sample times that the second
+    took to end. A count read just after T is checked against that, and the packets from the
+    next packet boundary on must carry the new second."""
+    time_jump(case, 0, rate, count=count)
+    loaded = case.timebase.time
+    seconds = case.timebase.seconds
+    later = case.timebase.at((loaded + 1000) & MASK32)
+    lag = 1000 - later.count
+    low = (1 - loaded - lag) & MASK32
+    high = (2 * ACCESS_MAX - loaded - lag) & MASK32
+    if low > high:
+        raise RuntimeError(f"{case.name}: the count check wraps at T = {loaded}")
+    case.read(TIME_SAMPLE, store=0)
+    case.read(TIME_COUNT, delta=(0, low, high))
+    case.read(TIME_SEC, expect=(seconds + 1) & MASK32)
+    case.read(TIME_COUNT, low=0, high=400)
+    case.read(REVISION, expect=REVISION_VALUE)
+    case.wait_bus()
+
+    # The output was off between the last packet before the load and the first after it, so
+    # the packet count check restarts once the former has left
+    case.run_to(((loaded + 127) & ~0x7F) + 64)
+    case.command(OP_EPOCH)
+
 
 def case_seconds():
     """Streams across the 2^32 wrap of T and across two second boundaries (Design review, R2),
     then time loads by steps 0 to 3, a backward and a large step, with dish 0 tracking a
-    delay at a rate of either sign, and the packet count after a core reset."""
+    delay at a rate of either sign, the packet count after a core reset, and loads of counts
+    on both sides of the second's end."""
     case = Case("seconds", watchdog_us=2000)
     case.alternatives_compared = 63
     wrap_count = (1 << 32) - 63 * model.COUNT_WRAP - 700
@@ -2405,6 +2466,12 @@ def case_seconds():
     case.stop_streams(0xF)
     case.start_streams(0xF)
     case.advance(6 * 128)
+
+    # Loads on both sides of the end of the second, with packets flowing across it
+    for number, count in enumerate(BOUNDARY_COUNTS):
+        case.note(320 + number)
+        boundary_load(case, count, JUMP_RATE if number % 2 == 0 else -JUMP_RATE)
+        case.advance(3 * 128)
     case.finish()
     return case
 
