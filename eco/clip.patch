diff -ruN a/model/txlc_model.py b/model/txlc_model.py
--- a/model/txlc_model.py
+++ b/model/txlc_model.py
@@ -30,7 +30,8 @@
 EARLY = 1 << 1
 OVERFLOW = 1 << 2
 UNDERRUN = 1 << 3
-STICKY = MISMATCH | EARLY | OVERFLOW | UNDERRUN
+CLIP = 1 << 4
+STICKY = MISMATCH | EARLY | OVERFLOW | UNDERRUN | CLIP
 PAIRING = 1 << 8
 BUSY = 1 << 9
 DONE = 1 << 10
@@ -116,6 +117,13 @@
     return join_iq(sat(x_i - e_i, 16), sat(x_q - e_q, 16))
 
 
+def clips(rx, estimate):
+    """True when the residual saturates in I or in Q."""
+    x_i, x_q = split_iq(rx)
+    e_i, e_q = split_iq(estimate)
+    return sat(x_i - e_i, 16) != x_i - e_i or sat(x_q - e_q, 16) != x_q - e_q
+
+
 def coefficient_word(lane_values, lanes=LANES):
     """Pack COEF_STAGE values (23:12 I, 11:0 Q) into one memory word."""
     word = 0
@@ -373,7 +381,10 @@
                     self.pairing_spans.append([cycle, None, None])
                 if pairing and queue:
                     number = queue.pop(0)
-                    self.results[cycle] = (residual(data, self.estimates[number][1]), number)
+                    estimate = self.estimates[number][1]
+                    self.results[cycle] = (residual(data, estimate), number)
+                    if clips(data, estimate):
+                        self.events.append((cycle, CLIP))
                 elif pairing:
                     # The late estimate stays queued for the next receive sample
                     self.events.append((cycle, UNDERRUN))
@@ -454,13 +465,16 @@
         def when(write):
             return write.visible if order is None else min(write.visible, cycle)
         value = 0
-        clears = [(when(w), w.data) for w in self.by_addr.get(ADDR_STATUS, ()) if done_by(w)]
+
+        # An event survives unless a later clear of its bit came by the read
+        last_clear = {}
+        for write in self.by_addr.get(ADDR_STATUS, ()):
+            if done_by(write) and when(write) <= cycle:
+                for bit in (MISMATCH, EARLY, OVERFLOW, UNDERRUN, CLIP):
+                    if write.data & bit:
+                        last_clear[bit] = max(last_clear.get(bit, when(write)), when(write))
         for event_cycle, bit in self.events:
-            if event_cycle >= cycle:
-                continue
-            cleared = any(event_cycle < clear_cycle <= cycle and data & bit
-                          for clear_cycle, data in clears)
-            if not cleared:
+            if event_cycle < cycle and last_clear.get(bit, event_cycle) <= event_cycle:
                 value |= bit
         for start, stop, closing in self.pairing_spans:
             if closing is not None:
diff -ruN a/rtl/txlc.sv b/rtl/txlc.sv
--- a/rtl/txlc.sv
+++ b/rtl/txlc.sv
@@ -91,6 +91,7 @@
   logic                       pairing;
   logic                       overflow;
   logic                       underrun;
+  logic                       clip;
   logic                       busy;
   logic                       done;
 
@@ -181,6 +182,7 @@
     .early                (early),
     .overflow             (overflow),
     .underrun             (underrun),
+    .clip                 (clip),
     .pairing              (pairing),
     .busy                 (busy),
     .done                 (done),
@@ -317,7 +319,8 @@
     .res_data       (res_data),
     .pairing        (pairing),
     .overflow       (overflow),
-    .underrun       (underrun)
+    .underrun       (underrun),
+    .clip           (clip)
   );
 
   // Capture
diff -ruN a/rtl/txlc_cancel.sv b/rtl/txlc_cancel.sv
--- a/rtl/txlc_cancel.sv
+++ b/rtl/txlc_cancel.sv
@@ -13,7 +13,8 @@
   output logic [31:0] res_data,
   output logic        pairing,
   output logic        overflow,
-  output logic        underrun
+  output logic        underrun,
+  output logic        clip
 );
 
   logic        rx_valid_input;
@@ -44,6 +45,14 @@
     return 16'(difference);
   endfunction
 
+  // Flag a subtraction that the saturation limits
+  function automatic logic saturates(input logic signed [15:0] sample,
+                                     input logic signed [15:0] estimate_part);
+    logic signed [16:0] difference;
+    difference = 17'(sample) - 17'(estimate_part);
+    return difference > 17'sd32767 || difference < -17'sd32768;
+  endfunction
+
   // Register the receive samples at the south pins
   always_ff @(posedge clock) begin
     if (reset)
@@ -69,6 +78,10 @@
   assign use_estimate = pair_now && queue_count != 2'd0;
   assign underrun = rx_valid_input && pair_now && queue_count == 2'd0;
 
+  // Clip when a paired receive sample saturates in I or in Q
+  assign clip = pop && (saturates(rx_data_input[31:16], queue_head[31:16]) ||
+                        saturates(rx_data_input[15:0], queue_head[15:0]));
+
   // Overflow one cycle after the third estimate is queued, unless the receive
   // sample at the pins in the estimate's own cycle takes from the queue. That
   // sample reaches the input register one cycle after the estimate register,
diff -ruN a/rtl/txlc_regs.sv b/rtl/txlc_regs.sv
--- a/rtl/txlc_regs.sv
+++ b/rtl/txlc_regs.sv
@@ -36,6 +36,7 @@
   input  logic                       early,
   input  logic                       overflow,
   input  logic                       underrun,
+  input  logic                       clip,
   input  logic                       pairing,
   input  logic                       busy,
   input  logic                       done,
@@ -61,8 +62,8 @@
   logic        access_done;
   logic        register_write;
   logic        is_prune;
-  logic [3:0]  sticky;
-  logic [3:0]  status_clear;
+  logic [4:0]  sticky;
+  logic [4:0]  status_clear;
   logic [31:0] register_value;
   logic [31:0] read_value;
 
@@ -146,13 +147,13 @@
   end
 
   // Keep sticky status bits until written with 1
-  assign status_clear = (register_write && address_hold == ADDRESS_STATUS) ? wdata_hold[3:0] : 4'd0;
+  assign status_clear = (register_write && address_hold == ADDRESS_STATUS) ? wdata_hold[4:0] : 5'd0;
 
   always_ff @(posedge clock) begin
     if (reset)
-      sticky <= 4'd0;
+      sticky <= 5'd0;
     else
-      sticky <= (sticky & ~status_clear) | {underrun, overflow, early, mismatch};
+      sticky <= (sticky & ~status_clear) | {clip, underrun, overflow, early, mismatch};
   end
 
   // Strobe the capture, table and staging writes
@@ -179,7 +180,7 @@
     if (address_hold == ADDRESS_ALIGN)
       register_value = {12'd0, gap, 8'd0, delay};
     if (address_hold == ADDRESS_STATUS)
-      register_value = {21'd0, done, busy, pairing, 4'd0, sticky};
+      register_value = {21'd0, done, busy, pairing, 3'd0, sticky};
     for (int l = 0; l < LANES; l++) begin
       if (address_hold == ADDRESS_COEF_STAGE + 16'(l))
         register_value = {8'd0, stage[l]};
diff -ruN a/tb/txlc_tb.sv b/tb/txlc_tb.sv
--- a/tb/txlc_tb.sv
+++ b/tb/txlc_tb.sv
@@ -29,6 +29,7 @@
   localparam int SAME_READ = 1 << 9;
   localparam int FIRST_READ = 1 << 10;
   localparam int LAST_READ = 1 << 11;
+  localparam int TARGET = 1 << 12;
 
   localparam logic [15:0] ADDR_CTRL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0003;
@@ -646,11 +647,19 @@
   logic [31:0] outcome_data = '0;
   string       outcome_log = "";
 
+  // Outcomes that only a write in the cycle of the event that it races can give
+  logic [31:0] targets = '0;
+  int          target_groups = 0;
+  int          target_hits = 0;
+
   task automatic check_outcome(input access_t access);
     if ((access.flags & FIRST_READ) != 0 && (access.flags & SAME_READ) == 0) begin
       outcomes = '1;
       outcome_log = "";
+      targets = '0;
     end
+    if ((access.flags & TARGET) != 0)
+      targets[access.arg] = 1'b1;
     if ((access.flags & SAME_READ) == 0)
       outcome_log = {outcome_log, $sformatf(" 0x%04x=0x%08x", access.addr, outcome_data)};
     if ((outcome_data & access.mask) !== (access.expected & access.mask))
@@ -659,9 +668,17 @@
       outcomes = outcomes & ((32'd1 << (access.arg + 1)) - 1);
     if ((access.flags & LAST_READ) != 0 && outcomes == 0)
       fail($sformatf("reads%s match no outcome of the write before them", outcome_log));
+    else if ((access.flags & LAST_READ) != 0 && (outcomes & targets) != 0)
+      $display("txlc_tb: %s: reads after the write match outcomes 0x%0x of %0d, the write in the cycle of the event",
+               test_name, outcomes, access.arg + 1);
     else if ((access.flags & LAST_READ) != 0)
       $display("txlc_tb: %s: reads after the write match outcomes 0x%0x of %0d", test_name, outcomes,
                access.arg + 1);
+    if ((access.flags & LAST_READ) != 0 && targets != 0) begin
+      target_groups = target_groups + 1;
+      if ((outcomes & targets) != 0)
+        target_hits = target_hits + 1;
+    end
   endtask
 
   task automatic run_accesses(input int first, input int last);
@@ -855,7 +872,7 @@
     longint start;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    path = {"tests/cases/", test_name, ".txt"};
+    path = {"build/eco/src/tests/cases/", test_name, ".txt"};
     load(path);
     $display("txlc_tb: %s: %0d phases, %0d stream events, %0d register accesses, %0d reset steps, LANES %0d",
              test_name, phases.size(), events.size(), program_accesses.size(), steps.size(), header_lanes);
@@ -930,6 +947,14 @@
       if (probe_latency > 24)
         fail($sformatf("carrier to estimate latency %0d cycles, bound 24", probe_latency));
     end
+
+    // A race that no write met in the event's own cycle tested nothing
+    if (target_groups > 0) begin
+      $display("txlc_tb: %s: %0d of %0d writes met the event that they race in its own cycle",
+               test_name, target_hits, target_groups);
+      if (target_hits == 0)
+        fail("no write met the event that it races in its own cycle");
+    end
     if ((header_flags & 1) != 0) begin
       if (errors == 0 && workload_count > 1)
         $display("FIGURE cycles_per_residual %0.3f",
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -36,6 +36,11 @@
 STORE_FIRST = 1
 STORE_LAST = 8
 
+# Cycles from a STATUS clear's window to the clip that it races, and the
+# alignments of reg_clk to the traffic tried at each
+RACE_OFFSETS = range(3, 12)
+RACE_SHIFTS = 6
+
 # rx flags, with the probe latency in bits 15:8 and in bits 23:16 the
 # number of the write in traffic whose old or new value the residual shows
 OPTIONAL = 1 << 0
@@ -65,6 +70,7 @@
 SAME_READ = 1 << 9
 FIRST_READ = 1 << 10
 LAST_READ = 1 << 11
+TARGET = 1 << 12
 
 # header flags
 HEADER_WORKLOAD = 1 << 0
@@ -352,6 +358,9 @@
         self.outcomes_from = {}
         self.alternative_words = {}
         segments = self._segments()
+        for access in self.all_accesses:
+            if getattr(access, "in_reset", False):
+                self._hold_for_release(access, segments)
         clones = []
         for access in self.all_accesses:
             access.zero_staging = False
@@ -376,6 +385,16 @@
                         rx.flags |= IGNORED
                         rx.expected = rx.alternate = rx.data
 
+    def _hold_for_release(self, access, segments):
+        """An access whose request reaches the core while it is held in
+        reset is performed in the first cycle out of reset."""
+        for (_, stop), (following, _) in zip(segments, segments[1:]):
+            asserted = stop - 1
+            if asserted + 3 <= access.r_range[0] and access.r_range[1] + VISIBLE_LAST < following:
+                access.visible = (following, following + VISIBLE_LAST)
+                return
+        raise ValueError("%s: access 0x%04x does not wait out a core reset" % (self.name, access.addr))
+
     def _resolve_segment(self, start, stop):
         for addr, (word, other_word) in self.outcomes_from.get(start, {}).items():
             self.coef[addr] = word
@@ -493,6 +512,9 @@
             reads = getattr(write, "outcome_reads", None)
             if not reads or not start <= write.visible[0] < stop:
                 continue
+            if write.addr == m.ADDR_STATUS:
+                self._resolve_race(start, stop, write, reads)
+                continue
             by_first = {}
             for cycle in range(write.visible[0], write.visible[1] + 1):
                 first = next((n for n, (c, _, _) in enumerate(base.taken) if c >= cycle - start), None)
@@ -515,6 +537,43 @@
             for check in getattr(write, "outcome_checks", []):
                 check(write, base)
 
+    def _resolve_race(self, start, stop, write, reads):
+        """Values of the reads after a STATUS clear, one outcome for each
+        distinct result over the clear's window.  The outcome of a clear
+        in the cycle of the event that it races must be its own."""
+        phase, event = write.race
+        race = phase.base + event.cycle
+        by_cycle = {}
+        outcomes = []
+
+        # A STATUS write changes nothing but STATUS, so one model run serves
+        # every cycle of the window
+        end = min(stop, max(read.visible[1] for read in reads) + 1)
+        model = self._model(start, end, None)
+        clear = [w for w in model.writes if getattr(w, "access", None) is write][0]
+        for cycle in range(write.visible[0], write.visible[1] + 1):
+            clear.visible = cycle - start
+            values = []
+            for read in reads:
+                low, high = read.visible
+                value = model.read(read.addr, low - start, read.order)
+                if value != model.read(read.addr, high - start, read.order):
+                    raise ValueError("%s: read of 0x%04x is not stable in its window"
+                                     % (self.name, read.addr))
+                values.append(value)
+            by_cycle[cycle] = tuple(values)
+            if by_cycle[cycle] not in outcomes:
+                outcomes.append(by_cycle[cycle])
+        if race not in by_cycle:
+            raise ValueError("%s: cycle %d of the raced event is outside the clear's window %s"
+                             % (self.name, race, write.visible))
+        if [cycle for cycle, values in by_cycle.items() if values == by_cycle[race]] != [race]:
+            raise ValueError("%s: a clear in cycle %d has no outcome of its own" % (self.name, race))
+        write.outcomes = outcomes
+        write.target = outcomes.index(by_cycle[race])
+        for index, read in enumerate(reads):
+            read.candidates = [values[index] for values in outcomes]
+
     def _check_reads(self, start, stop, base, other, varied):
         for access in self.all_accesses:
             if access.we or getattr(access, "outcome_of", None):
@@ -570,6 +629,8 @@
                             flags |= FIRST_READ
                         if access is reads[-1] and number == len(candidates) - 1:
                             flags |= LAST_READ
+                        if number == getattr(access.outcome_of, "target", None):
+                            flags |= TARGET
                         out.append("W %x %x %x %x %04x %08x %08x %08x %08x %x" % (
                             flags, low, high, access.we, access.addr, access.data,
                             value, value, 0xFFFFFFFF, number))
@@ -617,6 +678,52 @@
     return items
 
 
+def constant_estimate(case, coefficient_set, data1, data2):
+    """Estimate once every history entry holds the same carrier pair."""
+    words = []
+    for phase in range(m.PHASES):
+        lanes = case.words[8 * coefficient_set + phase]
+        words.append(m.coefficient_word([m.stage_value(i, q) for i, q in lanes], case.lanes))
+    history = [(m.square(data1), m.conjugate(data2))] * m.HISTORY
+    prune = [[(0, 0)] * case.lanes for _ in range(m.PHASES)]
+    return m.split_iq(m.sweep(history, prune, words, case.lanes))
+
+
+def constant_block(case, data1, data2, receive, start=40):
+    """One carrier pair every 8 cycles, each with its receive sample 30
+    cycles later."""
+    items = []
+    for slot, data in enumerate(receive):
+        case.car(start + 8 * slot, data1, data2)
+        items.append(case.rx(start + 8 * slot + 30, data))
+    return items
+
+
+def full_scale(estimate, beyond=0):
+    """Receive part whose difference from an estimate part is the end of
+    the 16-bit range on the side that the estimate's sign leaves room for,
+    or that end and one LSB more."""
+    value = estimate - 32768 - beyond if estimate > 0 else estimate + 32767 + beyond
+    if not -32768 <= value <= 32767:
+        raise ValueError("estimate part %d leaves no room for full scale" % estimate)
+    return value
+
+
+def clipping(estimate):
+    """Full-scale receive sample that clips against an estimate."""
+    for value in (m.join_iq(32767, -32768), m.join_iq(-32768, 32767)):
+        if m.clips(value, m.join_iq(*estimate)):
+            return value
+    raise ValueError("estimate %s clips no full-scale sample" % (estimate,))
+
+
+def drive_full_scale(items):
+    """Full-scale receive samples of alternating sign, which clip against
+    most estimates."""
+    for number, rx in enumerate(items):
+        rx.data = m.join_iq(32767, -32768) if number % 2 else m.join_iq(-32768, 32767)
+
+
 def check_own_estimates(case, items, offset=0):
     """Every receive sample after the start pairs with its own transmit sample."""
     started = False
@@ -852,11 +959,61 @@
                          m.join_iq(pick(extremes), pick(extremes)))
             case.rx(cycle + 30, pick(receive) if slot % 3 else case.sample(32767))
     case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
+    case.write(m.ADDR_STATUS, m.CLIP)
     case.read(m.ADDR_STATUS).want = m.PAIRING
-    case.checks = [lambda: report_saturation(case)]
+
+    # Fill the history with one carrier pair, so that every estimate is the
+    # same, then take the residual to full scale exactly and one LSB past
+    # it.  The second pair negates the estimate for the other ends.
+    data1 = m.join_iq(20000, 3000)
+    probes = []
+    for data2 in (m.join_iq(15000, 2000), m.join_iq(-15000, -2000)):
+        e_i, e_q = constant_estimate(case, 3, data1, data2)
+        case.phase()
+        constant_block(case, data1, data2, [0] * 34)
+        case.phase(idle=24)
+        case.read(m.ADDR_STATUS).want = m.PAIRING
+
+        # Exact full scale in I, then in Q, sets nothing
+        case.phase()
+        exact = [m.join_iq(full_scale(e_i), e_q), m.join_iq(e_i, full_scale(e_q))]
+        items = constant_block(case, data1, data2, exact)
+        probes += [(items[0], "I", 0), (items[1], "Q", 0)]
+        case.phase(idle=24)
+        case.read(m.ADDR_STATUS).want = m.PAIRING
+
+        # One LSB past full scale in I, then in Q
+        for part, receive in (("I", m.join_iq(full_scale(e_i, 1), e_q)),
+                              ("Q", m.join_iq(e_i, full_scale(e_q, 1)))):
+            case.phase()
+            items = constant_block(case, data1, data2, [receive])
+            probes.append((items[0], part, 1))
+            case.phase(idle=24)
+            case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
+            case.write(m.ADDR_STATUS, m.CLIP)
+            case.read(m.ADDR_STATUS).want = m.PAIRING
+    case.checks = [lambda: report_saturation(case), lambda: check_full_scale(probes)]
     return case
 
 
+def check_full_scale(probes):
+    """Each probe pairs and ends exactly at full scale, every part at both
+    ends, with and without the clip."""
+    ends = set()
+    for rx, part, beyond in probes:
+        if rx.number is None:
+            raise ValueError("saturation: full-scale probe at %d not paired" % rx.cycle)
+        i, q = m.split_iq(rx.expected)
+        value, other = (i, q) if part == "I" else (q, i)
+        if value not in (32767, -32768) or other != 0:
+            raise ValueError("saturation: probe at %d gives residual %08x" % (rx.cycle, rx.expected))
+        ends.add((part, value, beyond))
+    if len(ends) != 8:
+        raise ValueError("saturation: full-scale probes reach only %s" % sorted(ends))
+    print("gen_cases: saturation: residuals at both ends of I and Q, exact and one LSB past")
+
+
 def report_saturation(case):
     """Count the samples whose roundings saturate."""
     counts = {}
@@ -1039,6 +1196,88 @@
     case.read(m.ADDR_STATUS).want = m.PAIRING
     case.write(m.ADDR_CTRL, 0)
     case.read(m.ADDR_STATUS).want = 0
+
+    # CLIP from one paired receive sample, against the estimate of a history
+    # that holds one carrier pair.  Only a write of 1 to bit 4 clears it.
+    data1 = m.join_iq(-12000, 9000)
+    data2 = m.join_iq(7000, 11000)
+    estimate = constant_estimate(case, 0, data1, data2)
+    level = m.join_iq(*estimate)
+    case.write(m.ADDR_ALIGN, 4 << 16)
+    case.write(m.ADDR_CTRL, 1)
+    case.phase()
+    constant_block(case, data1, data2, [0] * 34)
+    case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = m.PAIRING
+    case.phase()
+    constant_block(case, data1, data2, [level, clipping(estimate), level])
+    case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
+    case.write(m.ADDR_STATUS, 0)
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
+    case.write(m.ADDR_STATUS, m.STICKY & ~m.CLIP)
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
+    case.write(m.ADDR_STATUS, m.CLIP)
+    case.read(m.ADDR_STATUS).want = m.PAIRING
+
+    # Clears stepped across a clip.  MISMATCH is set in every cycle up to
+    # the clip and EARLY in every cycle before it, so the read after the
+    # clear tells a clear in the clip's own cycle from one before or after.
+    # Each step runs at six alignments of reg_clk to the traffic, one core
+    # cycle apart, so that wherever the clear falls in its window some
+    # trial puts the clip in the same cycle.
+    clip_cycle = 38 + 8 * 4
+    receive = [level] * 11
+    receive[4] = clipping(estimate)
+    for offset in RACE_OFFSETS:
+        for shift in range(RACE_SHIFTS):
+            case.phase(idle=48 + shift)
+            for cycle in range(8, clip_cycle):
+                case.car(cycle, data1, data2, valid1=1, valid2=0)
+            case.car(clip_cycle, 0, 0, valid1=0, valid2=1)
+            for slot in (8, 9, 10):
+                case.car(8 + 8 * slot, data1, data2)
+            items = [case.rx(38 + 8 * slot, data) for slot, data in enumerate(receive)]
+            clear = case.write(m.ADDR_STATUS, m.MISMATCH | m.EARLY | m.CLIP,
+                               window=clip_cycle - offset)
+            clear.race = (case.current, items[4])
+            case.phase(idle=24)
+            read = case.read(m.ADDR_STATUS)
+            read.outcome_of = clear
+            clear.outcome_reads = [read]
+            case.write(m.ADDR_STATUS, m.STICKY)
+            case.read(m.ADDR_STATUS).want = m.PAIRING
+
+    # Receive samples that pass unchanged never clip: while pairing waits
+    # out G with the first estimate queued, while pairing is off, and on an
+    # underrun after the carriers stop
+    case.write(m.ADDR_CTRL, 0)
+    case.write(m.ADDR_ALIGN, 15 << 16)
+    case.write(m.ADDR_CTRL, 1)
+    case.phase()
+    case.rx(4, level)
+    case.car(8, data1, data2)
+    for cycle in (32, 36, 40):
+        case.rx(cycle, clipping(estimate))
+    case.rx(46, level)
+    case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = m.PAIRING
+    case.write(m.ADDR_CTRL, 0)
+    case.write(m.ADDR_ALIGN, 4 << 16)
+    case.phase()
+    constant_block(case, data1, data2, [clipping(estimate)] * 3)
+    case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = 0
+    case.write(m.ADDR_CTRL, 1)
+    case.phase()
+    constant_block(case, data1, data2, [level] * 4)
+    for slot in range(4, 7):
+        case.rx(40 + 8 * slot + 30, clipping(estimate))
+    case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = m.UNDERRUN | m.PAIRING
+    case.write(m.ADDR_CTRL, 0)
+    case.write(m.ADDR_STATUS, m.UNDERRUN)
+    case.read(m.ADDR_STATUS).want = 0
     return case
 
 
@@ -1168,6 +1407,30 @@
     case.read(m.ADDR_STATUS).want = m.PAIRING
     case.write(m.ADDR_CTRL, 0)
 
+    # CLIP set in traffic and cleared by a long core reset in mid-traffic.
+    # A STATUS read requested during the reset is performed in the first
+    # cycle out of it, and pairing after the reset sets CLIP again.
+    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
+    case.write(m.ADDR_CTRL, 1)
+    case.phase()
+    items = eight_cycle_block(case, 40, 30)
+    drive_full_scale(items[8:])
+    case.read(m.ADDR_STATUS, window=16 + 8 * 20).want = m.CLIP | m.PAIRING
+    reset_cycle = 16 + 8 * 30 + 3
+    case.core_reset(reset_cycle, length=24)
+    held = case.read(m.ADDR_STATUS, window=reset_cycle + 4, flags=SLOW, arg=40)
+    held.in_reset = True
+    held.want = 0
+    case.phase()
+    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
+    case.write(m.ADDR_CTRL, 1)
+    case.phase()
+    items = eight_cycle_block(case, 12, 30)
+    drive_full_scale(items[6:])
+    case.phase(idle=24)
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
+    case.write(m.ADDR_CTRL, 0)
+
     # Core reset stepped across a read and a write of ALIGN
     case.phase(idle=8)
     for offset in range(-10, 21):
@@ -1318,18 +1581,20 @@
     coef_write = case.write(m.ADDR_COEF_WRITE, 7, flags=SLOW | ALT_OK)
     coef_write.arg = 12
     case.phase(idle=24)
-    eight_cycle_block(case, 30, 30)
+    items = eight_cycle_block(case, 30, 30)
+    drive_full_scale(items[20:24])
     case.phase(idle=24)
-    case.read(m.ADDR_STATUS).want = m.PAIRING
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
 
-    # Register reset after a capture start has been performed
+    # Register reset after a capture start has been performed.  CLIP stays
+    # set through it.
     case.phase()
     case.write(m.ADDR_CAPTURE, 1, flags=REG_RESET, arg=2 | 3 << 8, window=20)
-    case.read(m.ADDR_STATUS, flags=AFTER_RELEASE).want = m.BUSY | m.PAIRING
+    case.read(m.ADDR_STATUS, flags=AFTER_RELEASE).want = m.CLIP | m.BUSY | m.PAIRING
     carriers = cadence(1040, 0.6, start=40)
     stream(case, carriers, 27, 0, first_rx=0)
     case.phase(idle=24)
-    case.read(m.ADDR_STATUS).want = m.DONE | m.PAIRING
+    case.read(m.ADDR_STATUS).want = m.CLIP | m.DONE | m.PAIRING
     for k in (0, 1, 2, 3, 1023):
         case.read(m.ADDR_CAP_CAR1 + k)
         case.read(m.ADDR_CAP_RES + k)
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -72,6 +72,54 @@
     check("residual", m.residual(m.join_iq(2000, 3000), m.join_iq(1024, -1024)), m.join_iq(976, 4024))
 
 
+def test_clip():
+    # A difference of 32768 or -32769 clips, one of 32767 or -32768 does not
+    check("clip I above full scale", m.clips(m.join_iq(32767, 0), m.join_iq(-1, 0)), True)
+    check("clip I below full scale", m.clips(m.join_iq(-32768, 0), m.join_iq(1, 0)), True)
+    check("clip Q above full scale", m.clips(m.join_iq(0, 32767), m.join_iq(0, -1)), True)
+    check("clip Q below full scale", m.clips(m.join_iq(0, -32768), m.join_iq(0, 1)), True)
+    check("I at +32767 exactly", m.clips(m.join_iq(30000, 5), m.join_iq(-2767, 5)), False)
+    check("I at -32768 exactly", m.clips(m.join_iq(-32767, 5), m.join_iq(1, 5)), False)
+    check("Q at +32767 exactly", m.clips(m.join_iq(-9, 32767), m.join_iq(-9, 0)), False)
+    check("Q at -32768 exactly", m.clips(m.join_iq(7, -30000), m.join_iq(7, 2768)), False)
+
+
+def clip_segment(rxs, writes=()):
+    """Every carrier sample gives the estimate (1024, -1024), and the
+    receive sample at 20 starts the wait, so those at 26 and later pair."""
+    coef = {phase: m.coefficient_word([m.stage_value(16, 0)] * m.LANES) for phase in range(8)}
+    cars = [(16 * k, 1, 1, m.join_iq(16384, 0), m.join_iq(16384, 16384)) for k in range(4)]
+    writes = [m.Write(m.ADDR_ALIGN, 4 << 16, 0), m.Write(m.ADDR_CTRL, 1, 0)] + list(writes)
+    return m.Segment(cars, [(20, 0)] + rxs, writes, coef, {})
+
+
+def test_clip_status():
+    # Exact full scale at 26, clips at 42 (I low) and 58 (Q high)
+    rxs = [(26, m.join_iq(-31744, 31743)), (42, m.join_iq(-31745, 0)), (58, m.join_iq(0, 31744))]
+    segment = clip_segment(rxs)
+    check("residual at full scale", segment.residual_at(26), (m.join_iq(-32768, 32767), 0))
+    check("full scale does not clip", segment.status(40), m.PAIRING)
+    check("residual clipped in I", segment.residual_at(42), (m.join_iq(-32768, 1024), 1))
+    check("clip in I sets CLIP", segment.status(43), m.CLIP | m.PAIRING)
+    check("residual clipped in Q", segment.residual_at(58), (m.join_iq(-1024, 32767), 2))
+
+    # Writes of 1 to the other bits leave it, a write of 1 to bit 4 clears it
+    segment = clip_segment(rxs[:2], [m.Write(m.ADDR_STATUS, m.STICKY & ~m.CLIP, 50),
+                                     m.Write(m.ADDR_STATUS, m.CLIP, 60)])
+    check("other bits leave CLIP", segment.status(55), m.CLIP | m.PAIRING)
+    check("write of 1 clears CLIP", segment.status(65), m.PAIRING)
+
+    # A clip in the cycle of the clear survives it, one a cycle earlier not
+    segment = clip_segment(rxs[:3], [m.Write(m.ADDR_STATUS, m.CLIP, 58)])
+    check("clip in the cycle of its clear", segment.status(70), m.CLIP | m.PAIRING)
+    segment = clip_segment(rxs[:3], [m.Write(m.ADDR_STATUS, m.CLIP, 59)])
+    check("clip a cycle before its clear", segment.status(70), m.PAIRING)
+
+    # Receive samples that pass unchanged never clip
+    segment = clip_segment([(23, m.join_iq(-32768, 32767))])
+    check("unchanged sample does not clip", segment.status(40), 0)
+
+
 def test_delay_rule():
     check("D and G for 26 cycles", m.choose_delay_gap(26), (0, 2))
     check("D and G for 29 cycles", m.choose_delay_gap(29), (0, 4))
@@ -147,7 +195,7 @@
 
 def main():
     for test in (test_rounding, test_square_and_conjugate, test_basis_and_term, test_sweep,
-                 test_residual, test_delay_rule, test_pairing, test_pairing_start,
+                 test_residual, test_clip, test_clip_status, test_delay_rule, test_pairing, test_pairing_start,
                  test_overflow_restart, test_capture_alignment):
         test()
     if failures:
