Saturation flag: STATUS bit 1, set by a result beat that leaves with a saturated
candidate word, cleared by writing 1 to it and by the core reset. The result
formatter marks the beat that it registers, and the control registers hold the
flag. The reference model marks saturated candidates and steps the flag, with
unit tests, and the directed cases gain crossings that saturate each kind of
word alone and words of exactly 1023. The testbench reads the copy's own case
folder, keeps the flag in its AXI monitor and gains the saturation run. It
applies over the electron rule's patch.

--- a/rtl/calo_core/calo_core.sv
+++ b/rtl/calo_core/calo_core.sv
@@ -69,6 +69,7 @@
   logic                sort_load;
   logic                result_start;
   logic                result_finish;
+  logic                beat_saturated;
 
   logic [3:0]          ecal_select_n;
   logic [3:0][7:0]     ecal_address;
@@ -546,17 +547,18 @@
   );
 
   result_formatter u_result_formatter (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .start     (result_start),
-    .finish    (result_finish),
-    .electron  (rank_electron),
-    .photon    (rank_photon),
-    .pi0       (rank_pi0),
-    .hadron    (rank_hadron),
-    .res_data  (res_data),
-    .res_valid (res_valid),
-    .res_beat  (res_beat)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .start          (result_start),
+    .finish         (result_finish),
+    .electron       (rank_electron),
+    .photon         (rank_photon),
+    .pi0            (rank_pi0),
+    .hadron         (rank_hadron),
+    .res_data       (res_data),
+    .res_valid      (res_valid),
+    .res_beat       (res_beat),
+    .beat_saturated (beat_saturated)
   );
 
   // AXI4-Lite slave
@@ -609,6 +611,7 @@
     .page             (page),
     .page_in_use      (page_in_use),
     .switching        (switching),
+    .beat_saturated   (beat_saturated),
     .bridge_rst_n     (bridge_rst_n),
     .table_access     (table_access),
     .table_write      (table_write),
--- a/rtl/calo_core/control_regs.sv
+++ b/rtl/calo_core/control_regs.sv
@@ -15,6 +15,7 @@
   output logic [1:0]      page,
   input  logic [3:0]      page_in_use,
   input  logic            switching,
+  input  logic            beat_saturated,
   output logic            bridge_rst_n,
   output logic [5:0]      table_access,
   output logic            table_write,
@@ -40,6 +41,8 @@
   logic        refused;
   logic        ctrl_write;
   logic        ctrl_clk;
+  logic        saturated;
+  logic        saturated_clear;
   logic        finish;
   logic [1:0]  finish_response;
   logic [31:0] finish_data;
@@ -105,6 +108,17 @@
     end
   end
 
+  // saturation flag, a setting beat wins over a clearing write
+  assign saturated_clear = start & is_status & request_write & request_strobe[0] & request_data[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= beat_saturated | (saturated & ~saturated_clear);
+    end
+  end
+
   // completion
   always_comb begin
     table_data = '0;
@@ -134,7 +148,7 @@
       end else if (is_status) begin
         finish = 1'b1;
         if (!request_write) begin
-          finish_data = {31'd0, switching};
+          finish_data = {30'd0, saturated, switching};
         end
       end else begin
         finish          = 1'b1;
--- a/rtl/calo_core/result_formatter.sv
+++ b/rtl/calo_core/result_formatter.sv
@@ -9,7 +9,8 @@
   input  logic [1:0][28:0] hadron,
   output logic [103:0]     res_data,
   output logic             res_valid,
-  output logic             res_beat
+  output logic             res_beat,
+  output logic             beat_saturated
 );
 
   logic [3:0][12:0] beat0_sum;
@@ -18,6 +19,8 @@
   logic [3:0][15:0] beat1_coordinates;
   logic [103:0]     beat0;
   logic [103:0]     beat1;
+  logic [3:0]       beat0_saturated;
+  logic [3:0]       beat1_saturated;
 
   always_comb begin
     beat0_sum[0] = 13'(electron[0][27:16]);
@@ -52,6 +55,16 @@
     end
   end
 
+  // saturated words of the beat that the next edge registers
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      beat0_saturated[k] = beat0_sum[k][12:10] != 3'd0;
+      beat1_saturated[k] = beat1_sum[k][12:10] != 3'd0;
+    end
+  end
+
+  assign beat_saturated = (start & rst_n) ? |beat0_saturated : finish & |beat1_saturated;
+
   // A reset starts no pair but lets one that has started finish. The tags clear at
   // the edge that sends beat 1, so the outputs are 0 from the next edge on.
   always_ff @(posedge clk) begin
--- a/model/calo_model.py
+++ b/model/calo_model.py
@@ -183,6 +183,10 @@
         coordinates = tables[self.table][table_address(page, self.entry)] & 0xFFFF
         return (coordinates << 10) | min(self.total, SATURATION)
 
+    @property
+    def saturated(self):
+        return self.present and self.total > SATURATION
+
     def packed(self):
         return (int(self.present) << 19) | (self.table << 16) | (self.entry << 10) | min(self.total, SATURATION)
 
@@ -298,6 +302,12 @@
     return join(words[:4], 26), join(words[4:], 26)
 
 
+def beats_saturated(slots):
+    """Whether beat 0 and beat 1 of a crossing taken with run set each hold a saturated word."""
+    flags = [slot.saturated for slot in slot_order(slots)]
+    return any(flags[:4]), any(flags[4:])
+
+
 def merge_strobes(old, data, strobes):
     mask = sum(0xFF << (8 * byte) for byte in range(4) if strobes >> byte & 1)
     return (old & ~mask | data & mask) & 0xFFFFFFFF
@@ -322,3 +332,33 @@
 
 def ctrl_value(run, page):
     return (page & 3) << 4 | (run & 1)
+
+
+def status_value(switching, saturated):
+    return (saturated & 1) << 1 | (switching & 1)
+
+
+def clears_saturated(data, strobes):
+    """A write to STATUS clears the saturation flag when strobe 0 and data bit 1 are both set."""
+    return bool(strobes & 1 and data >> 1 & 1)
+
+
+class SaturationFlag:
+    """STATUS.saturated, stepped at each rising edge of clk with what that edge registers.
+
+    The core reset (from F+2) wins over a setting beat, and a setting beat over a clearing write at its edge C.
+    A step returns the value from before the edge, which a read whose edge R it is returns.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def step(self, beat_saturated=False, clear=False, reset=False):
+        before = self.value
+        if reset:
+            self.value = 0
+        elif beat_saturated:
+            self.value = 1
+        elif clear:
+            self.value = 0
+        return before
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -122,5 +122,55 @@
         self.assertEqual(slot.word(tables, 0) & 0x3FF, 1023)
 
 
+class SaturationFlag(unittest.TestCase):
+    def crossing(self, tables, **cells):
+        return stream([card(**cells), 0, 0, 0]).result(0, tables, 0).slots
+
+    def test_words_above_1023_saturate(self):
+        tables = geometric_tables()
+        slots = self.crossing(tables, x3y2=600, x4y2=424)
+        self.assertTrue(slots["photon"][0].saturated)
+        self.assertEqual(m.beats_saturated(slots), (True, False))
+
+    def test_exactly_1023_and_absent_words_do_not(self):
+        tables = geometric_tables()
+        slots = self.crossing(tables, x3y2=600, x4y2=423)
+        self.assertEqual(slots["photon"][0].total, 1023)
+        self.assertEqual(m.beats_saturated(slots), (False, False))
+        self.assertFalse(m.Slot().saturated)
+
+    def test_pi0_sets_beat_1_alone(self):
+        tables = geometric_tables()
+        slots = self.crossing(tables, x1y1=600, x6y2=500)
+        self.assertEqual((slots["photon"][0].total, slots["pi0"][0].total), (600, 1100))
+        self.assertEqual(m.beats_saturated(slots), (False, True))
+
+    def test_hadron_sets_beat_1_alone(self):
+        tables = geometric_tables()
+        hcal = [m.join([0] * 9 + [600, 600] + [0] * 21, 10), 0]
+        slots = stream(hcal=hcal).result(0, tables, 0).slots
+        self.assertEqual(slots["hadron"][0].total, 1200)
+        self.assertEqual(m.beats_saturated(slots), (False, True))
+
+    def test_clear_needs_strobe_0_and_bit_1(self):
+        self.assertTrue(m.clears_saturated(0x2, 0x1))
+        self.assertFalse(m.clears_saturated(0x2, 0xE))
+        self.assertFalse(m.clears_saturated(0xFFFFFFFD, 0xF))
+
+    def test_edges(self):
+        flag = m.SaturationFlag()
+        self.assertEqual(flag.step(beat_saturated=True), 0)
+        self.assertEqual(flag.step(), 1)
+        flag.step(clear=True)
+        self.assertEqual(flag.value, 0)
+        flag.step(beat_saturated=True, clear=True)
+        self.assertEqual(flag.value, 1)
+        flag.step(beat_saturated=True, reset=True)
+        self.assertEqual(flag.value, 0)
+        self.assertEqual(m.status_value(1, flag.value), 1)
+        flag.step(beat_saturated=True)
+        self.assertEqual(m.status_value(0, flag.value), 2)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -312,6 +312,37 @@
     case("label: PS and SPD on cells without E_T give card 5 no candidate",
          lambda r: [r.add(x, y, 0, 1, 1) for x in (10, 11) for y in (8, 9)])
     case("empty crossing: no candidate gives a valid beat pair of zeros", lambda r: None)
+
+    # Each crossing below saturates one kind alone, and empty crossings between them
+    # leave time for a clearing write and a read of STATUS.
+    def saturation(text, build):
+        for _ in range(12):
+            case(None, lambda r: None)
+        case(text, build)
+
+    saturation("saturation flag: an electron of 1100 in card 0 is the only saturated word (beat 0, word 0)",
+               lambda r: (r.add(3, 2, 600, 1, 0), r.add(4, 2, 500, 1, 1)))
+    saturation("saturation flag: a photon of 1024 in card 5 is the only saturated word (beat 0, word 2)",
+               lambda r: (r.add(11, 10, 600), r.add(12, 10, 424)))
+    saturation("saturation flag: a pi0 of 1100 in card 2 is the only saturated word (beat 1, word 0)",
+               lambda r: (r.add(1, 5, 600), r.add(6, 6, 500)))
+    saturation("saturation flag: a hadron of 1200 in HCAL card 0 is the only saturated word (beat 1, word 2)",
+               lambda r: (r.add_hcal(1, 1, 600), r.add_hcal(2, 1, 600)))
+
+    def exactly_1023(r):
+        r.add(11, 2, 600, 1, 1)
+        r.add(12, 2, 423, 1, 0)
+        r.add(3, 14, 600)
+        r.add(4, 14, 423)
+        r.add(9, 5, 600)
+        r.add(14, 6, 423)
+        r.add_hcal(6, 5, 600)
+        r.add_hcal(7, 5, 423)
+
+    saturation("saturation flag: an electron, a photon, a pi0 and a hadron of exactly 1023 saturate no word",
+               exactly_1023)
+    for _ in range(12):
+        case(None, lambda r: None)
     return cases
 
 
@@ -405,7 +436,7 @@
     rng = random.Random(1)
     image = Image(rng)
     cases = directed_regions(image)
-    notes = [(index, text) for index, (_, text) in enumerate(cases)]
+    notes = [(index, text) for index, (_, text) in enumerate(cases) if text]
     summary.append(("directed", *write_stream("directed", [region for region, _ in cases], image, {0}, notes)))
 
     for seed, page in ((1, 0), (2, 2)):
--- a/tb/calo_tb.sv
+++ b/tb/calo_tb.sv
@@ -177,6 +177,22 @@
   longint switching_seen = 0;
   longint status_reads = 0;
 
+  // STATUS.saturated after each clk edge: may be 1, must be 1
+  localparam int FLAG_HISTORY = 512;
+  bit flag_may [FLAG_HISTORY];
+  bit flag_must [FLAG_HISTORY];
+  bit flag_may_now = 1'b1;
+  bit flag_must_now = 1'b0;
+  longint flag_clear_edge = -1;
+  int flag_clear_axi_resets = 0;
+
+  // Crossings that the bench builds itself are known at full width, so a word of 1023 there is
+  // saturated or exact. In the generated cases only the saturated field is known.
+  bit line_designed [STREAM_LINES / 2];
+  logic [7:0] line_saturated [STREAM_LINES / 2];
+  bit slot_designed [RING];
+  logic [7:0] slot_saturated [RING];
+
   // Reset episodes: the edge at which the synchronizer first samples the pin, in clk edges for
   // rst_n and in axi_aclk edges for axi_aresetn. A pin moved on an edge may be seen there or at
   // the next edge, so the late lists hold the second choice.
@@ -607,6 +623,56 @@
       check_beat(n, second, 1);
   endfunction
 
+  // 0 when no core reset holds the flag, 1 when one may have cleared it, 2 when one holds it at 0
+  function automatic int flag_reset_rule(longint n);
+    int rule = 0;
+    int first = core_fall.size() > 2 ? core_fall.size() - 2 : 0;
+    for (int i = first; i < core_fall.size(); i++) begin
+      if (core_rise[i] != NEVER && n > core_rise_late[i] + SETTLE)
+        continue;
+      if (n >= core_fall_late[i] + 2)
+        return 2;
+      if (n >= core_fall[i] + 2)
+        rule = 1;
+    end
+    return rule;
+  endfunction
+
+  // The beat at the ports in cycle n was registered at edge n. A clear at the same edge loses to
+  // a set, and a core reset holds the flag at 0 from F+2.
+  function automatic void update_flag(longint n);
+    bit set_may = 1'b0;
+    bit set_must = 1'b0;
+    int rule = flag_reset_rule(n);
+    if (res_valid === 1'b1 && n > BEAT_DELAY) begin
+      bit second = res_beat === 1'b1;
+      longint k = crossing_of_cycle[(n - BEAT_DELAY - second) % RING];
+      int slot = k >= 0 ? int'(k % RING) : 0;
+      for (int w = 0; w < 4; w++)
+        if (res_data[26 * w +: 10] === 10'h3FF) begin
+          if (k < 0 || !slot_designed[slot])
+            set_may = 1'b1;
+          else if (slot_saturated[slot][4 * second + w])
+            set_must = 1'b1;
+        end
+    end
+    if (n == flag_clear_edge) begin
+      flag_must_now = 1'b0;
+      if (flag_clear_axi_resets == axi_fall.size() && axi_aresetn === 1'b1)
+        flag_may_now = 1'b0;
+    end
+    if (set_must)
+      flag_must_now = 1'b1;
+    if (set_must || set_may)
+      flag_may_now = 1'b1;
+    if (rule != 0)
+      flag_must_now = 1'b0;
+    if (rule == 2)
+      flag_may_now = 1'b0;
+    flag_may[n % FLAG_HISTORY] = flag_may_now;
+    flag_must[n % FLAG_HISTORY] = flag_must_now;
+  endfunction
+
   function automatic void drive(longint n);
     logic [2079:0] line = stimulus[position];
     card_data_p0 = line[383:0];
@@ -627,6 +693,8 @@
       slot_line[slot] = position / 2;
       slot_a_cycle[slot] = n;
       slot_mask[slot] = 0;
+      slot_designed[slot] = line_designed[position / 2];
+      slot_saturated[slot] = line_saturated[position / 2];
       crossings++;
     end
     position = (position + 1) % stream_lines;
@@ -637,6 +705,7 @@
     drive(n);
     check_north(n);
     check_results(n);
+    update_flag(n);
     if (n >= 1) begin
       just_taken = crossing_of_cycle[(n - 1) % RING];
       if (just_taken >= 0)
@@ -661,8 +730,8 @@
     period_ps = longint'(period_ns * 1000.0);
     high_ps = period_ps / 2;
     first_edge_ps = high_ps;
-    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
-    parity = test_name == "random" && seed % 2 == 0 ? 1 : 0;
+    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name == "saturation" ? "directed" : test_name;
+    parity = (test_name == "random" || test_name == "saturation") && seed % 2 == 0 ? 1 : 0;
     case (test_name)
       "directed": limit_ns = 400000;
       "highest": limit_ns = 400000;
@@ -671,6 +740,7 @@
       "axi": limit_ns = 600000;
       "resets": limit_ns = 1500000;
       "workload": limit_ns = 600000;
+      "saturation": limit_ns = 400000;
       default: begin
         $display("ERROR: unknown test %s", test_name);
         $display("BENCH FAIL");
@@ -686,14 +756,14 @@
       noted[i] = 1'b0;
       note_done[i] = 1'b0;
     end
-    $readmemh($sformatf("build/eco/src/tests/cases/%s.stim.hex", case_name), stimulus);
-    $readmemh($sformatf("build/eco/src/tests/cases/%s.expect.hex", case_name), expected);
-    $readmemh($sformatf("build/eco/src/tests/cases/%s.load.hex", case_name), loads);
+    $readmemh($sformatf("build/flag_eco/src/tests/cases/%s.stim.hex", case_name), stimulus);
+    $readmemh($sformatf("build/flag_eco/src/tests/cases/%s.expect.hex", case_name), expected);
+    $readmemh($sformatf("build/flag_eco/src/tests/cases/%s.load.hex", case_name), loads);
     while (stream_lines < STREAM_LINES && stimulus[stream_lines][2079:2076] == 4'h0)
       stream_lines++;
     while (load_count < LOAD_LINES && loads[load_count] != '1)
       load_count++;
-    file = $fopen($sformatf("build/eco/src/tests/cases/%s.notes.txt", case_name), "r");
+    file = $fopen($sformatf("build/flag_eco/src/tests/cases/%s.notes.txt", case_name), "r");
     if (file != 0) begin
       while ($fgets(text, file) > 0) begin
         if (text.len() > 2 && text[0] != "#" && $sscanf(text, "%d", crossing) == 1) begin
@@ -707,7 +777,7 @@
       $fclose(file);
     end
     if (stream_lines < 4 || stream_lines % 2 != 0) begin
-      $display("ERROR: no stream for test %s in build/eco/src/tests/cases/%s.stim.hex", test_name, case_name);
+      $display("ERROR: no stream for test %s in build/flag_eco/src/tests/cases/%s.stim.hex", test_name, case_name);
       $display("BENCH FAIL");
       $finish;
     end
@@ -718,6 +788,8 @@
       slot_take[i] = 0;
       slot_a_cycle[i] = 0;
       slot_line[i] = 0;
+      slot_designed[i] = 1'b0;
+      slot_saturated[i] = '0;
     end
     for (int t = 0; t < 6; t++)
       for (int w = 0; w < 256; w++) begin
@@ -730,6 +802,14 @@
       page_free_after[p] = -1;
       page_crossings[p] = 0;
     end
+
+    // the saturation run reads the directed case and then replaces it with crossings of its own
+    for (int i = 0; i < STREAM_LINES / 2; i++) begin
+      line_designed[i] = 1'b0;
+      line_saturated[i] = '0;
+    end
+    if (test_name == "saturation")
+      saturation_stream();
   endfunction
 
   // clocks: axi_aclk rises with every second rising edge of clk
--- a/tb/calo_tb_axi.svh
+++ b/tb/calo_tb_axi.svh
@@ -91,6 +91,12 @@
     out_allowed |= 1 << SLVERR;
   if (write && kind == 0 && out_strobes[0])
     add_breakpoint(4 * edge_index, variants_of({26'b0, out_data[5:4], 3'b0, out_data[0]}), 1'b1);
+
+  // a write to STATUS clears the saturation flag one clk edge after its handshake
+  if (write && kind == 1 && out_strobes[0] && out_data[1]) begin
+    flag_clear_edge = 2 * edge_index + 1;
+    flag_clear_axi_resets = axi_fall.size();
+  end
 endfunction
 
 function automatic void table_written(int table_index, int word_index);
@@ -196,9 +202,18 @@
       end
     end
     1: begin
+      longint last_edge = 2 * out_taken;
       status_reads++;
-      if (data[31:1] !== '0 || $isunknown(data[0]))
-        fail($sformatf("STATUS reads %h; only bit 0 may be set", data));
+      if (data[31:2] !== '0 || $isunknown(data[1:0]))
+        fail($sformatf("STATUS reads %h; only bits 0 and 1 may be set", data));
+
+      // the read shows the flag as it stands after the clk edge before its edge R
+      if (flag_must[last_edge % FLAG_HISTORY] && data[1] !== 1'b1)
+        fail($sformatf("STATUS.saturated reads %b at the read taken at axi_aclk edge %0d, although a beat with a saturated word left before clk edge %0d and nothing cleared it",
+                       data[1], out_taken, last_edge + 1));
+      if (!flag_may[last_edge % FLAG_HISTORY] && data[1] !== 1'b0)
+        fail($sformatf("STATUS.saturated reads %b at the read taken at axi_aclk edge %0d, although no beat with a saturated word left after the last clear or core reset",
+                       data[1], out_taken));
       if (data[0] === 1'b1) begin
         switching_seen++;
         if (out_status_free)
--- a/tb/calo_tb_tests.svh
+++ b/tb/calo_tb_tests.svh
@@ -715,6 +715,521 @@
   $display("CHECK AXI reset alone: CTRL kept and results ran on in %0d trials", trial_counts[1][0] + trial_counts[1][1] + trial_counts[1][2]);
 endtask
 
+// saturation flag of STATUS
+
+// crossings that the saturation run writes into its stream
+localparam int CROSSING_EMPTY = 0;
+localparam int CROSSING_INVALID = 1;
+localparam int CROSSING_EXACT = 2;
+localparam int CROSSING_ELECTRON = 3;
+localparam int CROSSING_ELECTRONS = 4;
+localparam int CROSSING_PHOTON = 5;
+localparam int CROSSING_PHOTONS = 6;
+localparam int CROSSING_PI0 = 7;
+localparam int CROSSING_PI0S = 8;
+localparam int CROSSING_HADRON = 9;
+localparam int CROSSING_HADRONS = 10;
+localparam int CROSSING_HADRON_ADDED = 11;
+localparam int CROSSING_BOTH_BEATS = 12;
+localparam int STREAM_CROSSINGS = 64;
+
+// Every shower fills the 2 x 2 cells of the cluster at HIGHEST_AT or PAIR_AT, away from the
+// card's top row and right column, so no neighbor sees it. The hadron cluster of HCAL card 1 at
+// ADDED_HCAL_AT faces card 4, whose lookup at HIGHEST_AT gives HCAL cell 51, one of its cells.
+// Every other HCAL lookup names card 7, which never has a cluster.
+localparam int HIGHEST_AT = 10;
+localparam int PAIR_AT = 13;
+localparam int LONE_HCAL_AT = 13;
+localparam int ADDED_HCAL_AT = 19;
+localparam int ADDED_CARD = 4;
+localparam int ADDED_CELL = 51;
+localparam int NO_CARD = 7;
+localparam int NO_CELL = 63;
+
+logic [11:0] region_ecal [16][16];
+logic [9:0] region_hcal [8][8];
+bit region_valid = 1'b1;
+logic [31:0] region_words [8];
+logic [7:0] region_saturated = '0;
+longint status_write_lag = -1;
+longint status_read_lag = -1;
+
+function automatic void ecal_shower(int card_id, int anchor, int total, bit electron);
+  int x = 8 * (card_id % 2) + anchor % 8;
+  int y = 4 * (card_id / 2) + anchor / 8;
+  for (int i = 0; i < 4; i++)
+    region_ecal[x - i % 2][y - i / 2] = {electron, electron, 10'(total / 4 + (i < total % 4 ? 1 : 0))};
+endfunction
+
+function automatic void hcal_shower(int hcal_card, int anchor, int total);
+  int x = anchor % 8;
+  int y = 4 * hcal_card + anchor / 8;
+  for (int i = 0; i < 4; i++)
+    region_hcal[x - i % 2][y - i / 2] = 10'(total / 4 + (i < total % 4 ? 1 : 0));
+endfunction
+
+// expected word s of the beats, from the candidate's E_T at full width
+function automatic void expect_word(int s, int table_index, int entry, int total);
+  region_words[s] = {12'b0, 1'b1, 3'(table_index), 6'(entry), total > 1023 ? 10'h3FF : 10'(total)};
+  region_saturated[s] = total > 1023;
+endfunction
+
+function automatic void expect_ecal(int s, int card_id, int total);
+  expect_word(s, card_id / 2, 32 * (card_id % 2) + HIGHEST_AT, total);
+endfunction
+
+function automatic void expect_hadron(int s, int hcal_card, int anchor, int total);
+  expect_word(s, 4 + hcal_card, anchor, total);
+endfunction
+
+function automatic void build_region(int kind);
+  for (int x = 0; x < 16; x++)
+    for (int y = 0; y < 16; y++)
+      region_ecal[x][y] = '0;
+  for (int x = 0; x < 8; x++)
+    for (int y = 0; y < 8; y++)
+      region_hcal[x][y] = '0;
+  region_valid = 1'b1;
+  for (int s = 0; s < 8; s++)
+    region_words[s] = '0;
+  region_saturated = '0;
+  case (kind)
+    CROSSING_INVALID: region_valid = 1'b0;
+    CROSSING_EXACT: begin
+      ecal_shower(0, HIGHEST_AT, 1023, 1'b1);
+      ecal_shower(1, HIGHEST_AT, 1023, 1'b1);
+      ecal_shower(2, HIGHEST_AT, 1023, 1'b0);
+      ecal_shower(3, HIGHEST_AT, 1023, 1'b0);
+      for (int card_id = 4; card_id < 6; card_id++) begin
+        ecal_shower(card_id, HIGHEST_AT, 1000, 1'b0);
+        ecal_shower(card_id, PAIR_AT, 23, 1'b0);
+      end
+      hcal_shower(0, LONE_HCAL_AT, 1023);
+      hcal_shower(1, ADDED_HCAL_AT, 23);
+      for (int s = 0; s < 6; s++)
+        expect_ecal(s, s, 1023);
+      expect_hadron(6, 0, LONE_HCAL_AT, 1023);
+      expect_hadron(7, 1, ADDED_HCAL_AT, 1023);
+    end
+    CROSSING_ELECTRON: begin
+      ecal_shower(0, HIGHEST_AT, 1024, 1'b1);
+      expect_ecal(0, 0, 1024);
+    end
+    CROSSING_ELECTRONS: begin
+      ecal_shower(3, HIGHEST_AT, 2048, 1'b1);
+      ecal_shower(6, HIGHEST_AT, 2048, 1'b1);
+      expect_ecal(0, 3, 2048);
+      expect_ecal(1, 6, 2048);
+    end
+    CROSSING_PHOTON: begin
+      ecal_shower(2, HIGHEST_AT, 1024, 1'b0);
+      ecal_shower(5, HIGHEST_AT, 1000, 1'b1);
+      expect_ecal(0, 5, 1000);
+      expect_ecal(2, 2, 1024);
+    end
+    CROSSING_PHOTONS: begin
+      ecal_shower(1, HIGHEST_AT, 4092, 1'b0);
+      ecal_shower(6, HIGHEST_AT, 1024, 1'b0);
+      ecal_shower(0, HIGHEST_AT, 500, 1'b1);
+      expect_ecal(0, 0, 500);
+      expect_ecal(2, 1, 4092);
+      expect_ecal(3, 6, 1024);
+    end
+    CROSSING_PI0: begin
+      ecal_shower(2, HIGHEST_AT, 1000, 1'b0);
+      ecal_shower(2, PAIR_AT, 24, 1'b0);
+      expect_ecal(2, 2, 1000);
+      expect_ecal(4, 2, 1024);
+    end
+    CROSSING_PI0S: begin
+      ecal_shower(0, HIGHEST_AT, 1023, 1'b0);
+      ecal_shower(0, PAIR_AT, 977, 1'b0);
+      ecal_shower(3, HIGHEST_AT, 600, 1'b0);
+      ecal_shower(3, PAIR_AT, 500, 1'b0);
+      expect_ecal(2, 0, 1023);
+      expect_ecal(3, 3, 600);
+      expect_ecal(4, 0, 2000);
+      expect_ecal(5, 3, 1100);
+    end
+    CROSSING_HADRON: begin
+      hcal_shower(0, LONE_HCAL_AT, 1024);
+      expect_hadron(6, 0, LONE_HCAL_AT, 1024);
+    end
+    CROSSING_HADRONS: begin
+      hcal_shower(0, LONE_HCAL_AT, 4092);
+      hcal_shower(1, ADDED_HCAL_AT, 1000);
+      ecal_shower(ADDED_CARD, HIGHEST_AT, 100, 1'b0);
+      expect_ecal(2, ADDED_CARD, 100);
+      expect_hadron(6, 0, LONE_HCAL_AT, 4092);
+      expect_hadron(7, 1, ADDED_HCAL_AT, 1100);
+    end
+    CROSSING_HADRON_ADDED: begin
+      hcal_shower(1, ADDED_HCAL_AT, 4092);
+      ecal_shower(ADDED_CARD, HIGHEST_AT, 4, 1'b0);
+      expect_ecal(2, ADDED_CARD, 4);
+      expect_hadron(6, 1, ADDED_HCAL_AT, 4096);
+    end
+    CROSSING_BOTH_BEATS: begin
+      ecal_shower(0, HIGHEST_AT, 1024, 1'b1);
+      hcal_shower(0, LONE_HCAL_AT, 1024);
+      expect_ecal(0, 0, 1024);
+      expect_hadron(6, 0, LONE_HCAL_AT, 1024);
+    end
+    default: ;
+  endcase
+endfunction
+
+// the crossing's two stream lines from line_a on, with its expected words on every page
+function automatic void write_crossing(int line_a, int kind);
+  logic [2079:0] first = '0;
+  logic [2079:0] second = '0;
+  logic [1023:0] words = '0;
+  build_region(kind);
+  for (int p = 0; p < 4; p++)
+    for (int c = 0; c < 32; c++) begin
+      first[384 * p + 12 * c +: 12] = region_valid ? region_ecal[c % 8][4 * p + c / 8] : 12'hFFF;
+      second[384 * p + 12 * c +: 12] = region_valid ? region_ecal[8 + c % 8][4 * p + c / 8] : 12'hFFF;
+    end
+  for (int c = 0; c < 32; c++) begin
+    first[1538 + 10 * c +: 10] = region_valid ? region_hcal[c % 8][c / 8] : 10'h3FF;
+    second[1538 + 10 * c +: 10] = region_valid ? region_hcal[c % 8][4 + c / 8] : 10'h3FF;
+  end
+  first[1536] = region_valid;
+  second[1536] = region_valid;
+  first[1858] = region_valid;
+  second[1858] = region_valid;
+  first[1537] = 1'b1;
+  first[1859] = 1'b1;
+  for (int page = 0; page < 4; page++)
+    for (int s = 0; s < 8; s++)
+      words[32 * (8 * page + s) +: 32] = region_words[s];
+  stimulus[line_a] = first;
+  stimulus[line_a + 1] = second;
+  expected[line_a / 2] = words;
+  line_designed[line_a / 2] = 1'b1;
+  line_saturated[line_a / 2] = region_saturated;
+endfunction
+
+// empty crossings, and the table words of page 0 that the showers read
+function automatic void saturation_stream();
+  for (int i = 0; i < STREAM_LINES; i++)
+    stimulus[i] = {4'hF, 2076'b0};
+  for (int i = 0; i < STREAM_LINES / 2; i++) begin
+    expected[i] = '0;
+    noted[i] = 1'b0;
+  end
+  for (int i = 0; i < LOAD_LINES; i++)
+    loads[i] = '1;
+  for (int line = 0; line < 2 * STREAM_CROSSINGS; line += 2)
+    write_crossing(line, CROSSING_EMPTY);
+  stream_lines = 2 * STREAM_CROSSINGS;
+  load_count = 0;
+  for (int card_id = 0; card_id < 8; card_id++) begin
+    int entry = 32 * (card_id % 2) + HIGHEST_AT;
+    int facing = card_id == ADDED_CARD ? ADDED_CELL : NO_CELL;
+    loads[load_count] = {table_address(card_id / 2, entry), 10'b0, 6'(facing), 16'h4000 | 16'(card_id / 2 << 8) | 16'(entry)};
+    load_count++;
+  end
+  for (int hcal_card = 0; hcal_card < 2; hcal_card++)
+    for (int i = 0; i < 2; i++) begin
+      int entry = i == 0 ? LONE_HCAL_AT : ADDED_HCAL_AT;
+      int card_id = hcal_card == 1 && entry == ADDED_HCAL_AT ? ADDED_CARD : NO_CARD;
+      loads[load_count] = {table_address(4 + hcal_card, entry), 13'b0, 3'(card_id), 16'h8000 | 16'(hcal_card << 8) | 16'(entry)};
+      load_count++;
+    end
+endfunction
+
+// Writes a crossing into the stream, ten or eleven cycles ahead of the next one driven, and
+// gives the cycle of its card A. The lines return to an empty crossing once it has been taken.
+task automatic inject(int kind, output longint card_a);
+  int line_a;
+  longint restore_after;
+  @(negedge clk);
+  line_a = (position + 11) % stream_lines;
+  line_a -= line_a % 2;
+  card_a = cycle + 1 + (line_a - position + stream_lines) % stream_lines;
+  restore_after = card_a + 2;
+  write_crossing(line_a, kind);
+  fork
+    begin
+      while (cycle < restore_after)
+        @(negedge clk);
+      if (line_of_cycle[(restore_after - 2) % RING] != line_a || crossing_of_cycle[(restore_after - 2) % RING] < 0)
+        fail($sformatf("bench: the crossing written at stream line %0d was not driven in cycle %0d", line_a, restore_after - 2));
+      write_crossing(line_a, CROSSING_EMPTY);
+    end
+  join_none
+endtask
+
+task automatic wait_beats(longint card_a);
+  while (cycle < card_a + BEAT_DELAY + 2)
+    @(negedge clk);
+  axi_align();
+endtask
+
+// a transfer presented just after axi_aclk edge edge_index
+task automatic wait_axi_edge(longint edge_index, string what);
+  if (axi_count - 1 >= edge_index)
+    fail($sformatf("bench: %s is due at axi_aclk edge %0d, which has passed", what, edge_index));
+  while (axi_count - 1 < edge_index)
+    axi_align();
+endtask
+
+task automatic read_flag(input bit want, input string what, output longint taken);
+  logic [31:0] data;
+  int resp;
+  axi_read(16'h0004, data, resp, taken);
+  if (resp != OKAY || data[1] !== want)
+    fail($sformatf("%s: STATUS reads %h answered %s, expected saturated %b", what, data, response_name(resp), want));
+endtask
+
+task automatic expect_flag(bit want, string what);
+  longint taken;
+  read_flag(want, what, taken);
+endtask
+
+task automatic write_status(input logic [31:0] data, input logic [3:0] strobes, input string what, output longint taken);
+  int resp;
+  axi_write(16'h0004, data, strobes, resp, taken);
+  if (resp != OKAY)
+    fail($sformatf("%s: the write of %h to STATUS was answered %s", what, data, response_name(resp)));
+endtask
+
+task automatic clear_flag(string what);
+  longint taken;
+  write_status(32'h0000_0002, 4'h1, what, taken);
+  expect_flag(1'b0, what);
+endtask
+
+// An idle slave raises its ready a fixed number of axi_aclk edges after the valids, so the
+// bench measures it once and places each later transfer from it.
+task automatic measure_status_lags();
+  longint start;
+  longint taken;
+  wait_cycles(6);
+  start = axi_count - 1;
+  write_status(32'h0000_0000, 4'hF, "write lag", taken);
+  status_write_lag = taken - start;
+  wait_cycles(6);
+  start = axi_count - 1;
+  read_flag(1'b0, "read lag", taken);
+  status_read_lag = taken - start;
+endtask
+
+// a clearing write whose edge C is clk edge edge_c, one after the handshake
+task automatic clear_at(longint edge_c, string what);
+  longint taken;
+  wait_axi_edge((edge_c - 1) / 2 - status_write_lag, what);
+  write_status(32'h0000_0002, 4'hF, what, taken);
+  if (2 * taken + 1 != edge_c)
+    fail($sformatf("bench: %s has its edge C at clk edge %0d, not %0d", what, 2 * taken + 1, edge_c));
+endtask
+
+task automatic read_at(longint edge_r, bit want, string what);
+  longint taken;
+  wait_axi_edge((edge_r - 1) / 2 - status_read_lag, what);
+  read_flag(want, what, taken);
+  if (2 * taken + 1 != edge_r)
+    fail($sformatf("bench: %s has its edge R at clk edge %0d, not %0d", what, 2 * taken + 1, edge_r));
+endtask
+
+function automatic void report(string what, int errors_before);
+  $display("CHECK %s: %s", what, errors == errors_before ? "passed" : "FAILED");
+endfunction
+
+task automatic test_saturation();
+  int word_kinds [9] = '{CROSSING_ELECTRON, CROSSING_ELECTRONS, CROSSING_PHOTON, CROSSING_PHOTONS, CROSSING_PI0, CROSSING_PI0S, CROSSING_HADRON,
+                         CROSSING_HADRONS, CROSSING_HADRON_ADDED};
+  string word_names [9] = '{"beat 0 word 0, an electron of 1024",
+                            "beat 0 words 0 and 1, two electrons of 2048",
+                            "beat 0 word 2, a photon of 1024 beside an electron of 1000",
+                            "beat 0 words 2 and 3, photons of 4092 and 1024 beside an electron of 500",
+                            "beat 1 word 0, a pi0 of 1000 + 24 beside its photon of 1000",
+                            "beat 1 words 0 and 1, pi0s of 2000 and 1100 beside photons of 1023 and 600",
+                            "beat 1 word 2, a hadron of 1024",
+                            "beat 1 words 2 and 3, hadrons of 4092 and 1000 + 100 from card 4",
+                            "beat 1 word 2, a hadron of 4092 + 4 from card 4, which is 4096"};
+  longint card_a;
+  longint taken;
+  longint release_ps;
+  int errors_before;
+  int switching_reads = 0;
+  string clearing;
+
+  // Every edge C and R lies between two axi_aclk edges. With card A in an even cycle a beat 1 is
+  // registered there and a beat 0 at an axi_aclk edge, and the odd phase swaps them.
+  int between_beat = parity == 0 ? 1 : 0;
+  int on_edge_beat = 1 - between_beat;
+  int between_kind = between_beat == 1 ? CROSSING_PI0 : CROSSING_ELECTRON;
+  int on_edge_kind = between_beat == 1 ? CROSSING_ELECTRON : CROSSING_PI0;
+  logic [31:0] data;
+  int resp;
+  startup();
+  expect_flag(1'b0, "reset value");
+  load_tables();
+  set_ctrl(1'b1, 0);
+  measure_status_lags();
+
+  // absent words only
+  errors_before = errors;
+  wait_crossings(16);
+  inject(CROSSING_INVALID, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b0, "absent words");
+  report("saturation flag: reset value 0, and 0 after 16 empty crossings and one of invalid ECAL and HCAL cards that carry all ones",
+         errors_before);
+
+  // exactly 1023 in every word
+  errors_before = errors;
+  inject(CROSSING_EXACT, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b0, "eight words of exactly 1023");
+  report("saturation flag: 0 after a crossing with all eight words at exactly 1023, one hadron of 23 + 1000 from card 4",
+         errors_before);
+
+  // Each word position sets the flag. A second word of a kind is saturated only with the first,
+  // which ranks at least as high.
+  for (int i = 0; i < 9; i++) begin
+    errors_before = errors;
+    inject(word_kinds[i], card_a);
+    wait_beats(card_a);
+    if (i == 0) begin
+      wait_crossings(16);
+      expect_flag(1'b1, {word_names[i], ", 16 crossings later"});
+      write_status(32'h0000_0002, 4'b1110, "write with wstrb[0] clear", taken);
+      expect_flag(1'b1, "write with wstrb[0] clear");
+      write_status(32'hFFFF_FFFD, 4'hF, "write with wdata[1] clear", taken);
+      expect_flag(1'b1, "write with wdata[1] clear");
+      report("saturation flag: kept for 16 crossings, by a write of 2 with wstrb[0] clear and by one of FFFFFFFD",
+             errors_before);
+    end
+    expect_flag(1'b1, word_names[i]);
+    clearing = i % 2 == 0 ? "2 with wstrb 0001" : "FFFFFFFF";
+    if (i % 2 == 0)
+      write_status(32'h0000_0002, 4'b0001, {word_names[i], ", cleared"}, taken);
+    else
+      write_status(32'hFFFF_FFFF, 4'hF, {word_names[i], ", cleared"}, taken);
+    expect_flag(1'b0, {word_names[i], ", cleared"});
+    report($sformatf("saturation flag: set by %s, cleared by a write of %s", word_names[i], clearing), errors_before);
+  end
+
+  // a crossing taken with run clear
+  errors_before = errors;
+  set_ctrl(1'b0, 0);
+  inject(CROSSING_BOTH_BEATS, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b0, "crossing taken with run clear");
+  set_ctrl(1'b1, 0);
+  wait_crossings(8);
+  expect_flag(1'b0, "run set again");
+  report("saturation flag: 0 after a crossing with saturated words in both beats taken with run clear", errors_before);
+
+  // AXI reset alone
+  errors_before = errors;
+  inject(CROSSING_ELECTRON, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b1, "set before an AXI reset");
+  pulse_resets(1, 0, release_ps);
+  axi_align();
+  expect_flag(1'b1, "after an AXI reset alone");
+  clear_flag("after an AXI reset alone, cleared");
+  report("saturation flag: kept through an AXI reset alone", errors_before);
+
+  // STATUS.switching beside the flag
+  errors_before = errors;
+  inject(CROSSING_ELECTRON, card_a);
+  wait_beats(card_a);
+  for (int page = 1; page >= 0; page--) begin
+    set_ctrl(1'b1, page);
+    for (int i = 0; i < 12; i++) begin
+      bus_read(16'h0004, data, resp);
+      if (data[1] !== 1'b1)
+        fail($sformatf("STATUS reads %h after a switch to page %0d, where saturated stays 1", data, page));
+      switching_reads += data[0];
+      if (data[0] !== 1'b1)
+        break;
+    end
+  end
+  clear_flag("after the page switches, cleared");
+  report($sformatf("saturation flag: stays 1 through two page switches, STATUS.switching read 1 in %0d reads and then 0",
+                   switching_reads), errors_before);
+
+  // the read's edge R against a setting beat
+  errors_before = errors;
+  inject(between_kind, card_a);
+  read_at(card_a + BEAT_DELAY + between_beat, 1'b0, $sformatf("read whose edge R registers a saturating beat %0d", between_beat));
+  expect_flag(1'b1, "read after that beat");
+  clear_flag("read edge, cleared");
+  inject(on_edge_kind, card_a);
+  read_at(card_a + BEAT_DELAY + on_edge_beat - 1, 1'b0, $sformatf("read whose edge R is one before a saturating beat %0d", on_edge_beat));
+  expect_flag(1'b1, "read after that beat");
+  clear_flag("read edge, cleared");
+  inject(on_edge_kind, card_a);
+  read_at(card_a + BEAT_DELAY + on_edge_beat + 1, 1'b1, $sformatf("read whose edge R is one after a saturating beat %0d", on_edge_beat));
+  clear_flag("read edge, cleared");
+  report($sformatf("saturation flag: a read reads 0 with its edge R on a setting beat %0d, 1 one edge after a setting beat %0d and 0 one edge before it (reads taken %0d and writes %0d axi_aclk edges after their valids)",
+                   between_beat, on_edge_beat, status_read_lag, status_write_lag), errors_before);
+
+  // the clear's edge C against a setting beat
+  errors_before = errors;
+  inject(CROSSING_ELECTRON, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b1, "set before the clear");
+  inject(between_kind, card_a);
+  clear_at(card_a + BEAT_DELAY + between_beat, $sformatf("clearing write whose edge C registers a saturating beat %0d", between_beat));
+  expect_flag(1'b1, "set and clear at one edge");
+  clear_flag("set and clear at one edge, cleared");
+  inject(on_edge_kind, card_a);
+  clear_at(card_a + BEAT_DELAY + on_edge_beat + 1, $sformatf("clearing write whose edge C is one after a saturating beat %0d", on_edge_beat));
+  expect_flag(1'b0, "clear one edge after the set");
+  inject(CROSSING_ELECTRON, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b1, "set before the clear");
+  inject(on_edge_kind, card_a);
+  clear_at(card_a + BEAT_DELAY + on_edge_beat - 1, $sformatf("clearing write whose edge C is one before a saturating beat %0d", on_edge_beat));
+  expect_flag(1'b1, "set one edge after the clear");
+  clear_flag("clear edge, cleared");
+  report($sformatf("saturation flag: a clear with its edge C on a setting beat %0d leaves 1, one edge after a setting beat %0d leaves 0 and one edge before it 1",
+                   between_beat, on_edge_beat), errors_before);
+
+  // Core reset: rst_n falls between edges card_a + 10 and card_a + 11, so F + 1 registers the
+  // saturated beat 0 and F + 2 the saturated beat 1.
+  errors_before = errors;
+  inject(CROSSING_ELECTRON, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b1, "set before the core reset");
+  inject(CROSSING_BOTH_BEATS, card_a);
+  if (cycle >= card_a + BEAT_DELAY - 2)
+    fail("bench: the core reset comes too late for its crossing");
+  while (cycle < card_a + BEAT_DELAY - 2)
+    @(negedge clk);
+  rst_n = 1'b0;
+  core_reset_fell();
+  while (cycle < card_a + BEAT_DELAY + 1) begin
+    @(negedge clk);
+    if (cycle == card_a + BEAT_DELAY && !(res_valid === 1'b1 && res_beat === 1'b0 && res_data[9:0] === 10'h3FF))
+      fail("the saturated beat 0 did not leave at F + 1");
+    if (cycle == card_a + BEAT_DELAY + 1 && !(res_valid === 1'b1 && res_beat === 1'b1 && res_data[61:52] === 10'h3FF))
+      fail("the saturated beat 1 did not leave at F + 2");
+  end
+  #((CORE_RESET_CYCLES - 3) * period_ps / 1000.0);
+  rst_n = 1'b1;
+  core_reset_rose();
+  release_ps = now_ps();
+  axi_align();
+  read_flag(1'b0, "first read after a core reset", taken);
+  if (taken - axi_edge_at_or_after(release_ps) > TAKE_AFTER_RELEASE)
+    fail("the first read after the core reset was not taken within 8 cycles");
+  set_ctrl(1'b1, 0);
+  inject(CROSSING_HADRON, card_a);
+  wait_beats(card_a);
+  expect_flag(1'b1, "set after the core reset");
+  clear_flag("after the core reset, cleared");
+  report("saturation flag: 0 at the first read after a core reset whose F + 1 and F + 2 register saturated beats, and set again after it",
+         errors_before);
+  wait_crossings(4);
+endtask
+
 initial begin : run_test
   wait (ready);
   case (test_name)
@@ -724,6 +1239,7 @@
     "axi": test_axi();
     "resets": test_resets();
     "workload": test_workload();
+    "saturation": test_saturation();
     default: ;
   endcase
   summary();
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -11,7 +11,7 @@
 SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
 SRAM_MODEL := $(BENCH_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v
 
-BENCH_RUNS := directed highest random.1 random.2 pages axi resets workload
+BENCH_RUNS := directed highest random.1 random.2 pages axi resets workload saturation.1 saturation.2
 PERIOD_NS := 12.475
 
 run_args = +test=$(firstword $(subst ., ,$(1))) $(if $(word 2,$(subst ., ,$(1))),+seed=$(word 2,$(subst ., ,$(1)))) +period_ns=$(PERIOD_NS)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,10 +52,86 @@
    * - ``+test=workload``
      - 400 crossings of sustained data, measuring cards per crossing and the
        latency to the second beat
+   * - ``+test=saturation +seed=1``, ``+seed=2``
+     - ``STATUS.saturated``: set by each word of both beats, not set by words
+       of exactly 1023, absent words or a crossing taken with run clear,
+       writes that clear it and writes that leave it, a set and a clear at
+       one edge, reads on and around a setting edge, an AXI reset, page
+       switches and a core reset whose last beats are saturated, with card A
+       in even (seed 1) or odd (seed 2) cycles (see below)
 
-All eight runs take about 1.2 s in Verilator (``make bench``) and 15 s in the
+All ten runs take about 1.2 s in Verilator (``make bench``) and 15 s in the
 simulator of ``tools/`` with three random start states (``make sim``).
 
+The saturation flag
+-------------------
+
+The AXI monitor keeps the flag as it must and as it may stand after every
+``clk`` edge, from the beats at the ports, the clearing writes and the core
+resets, and compares bit 1 of every STATUS read with the value before the
+read's edge R. The saturation run builds its own crossings, so it knows every
+candidate's E_T at full width and tells a saturated word from one of exactly
+1023. The generated cases give only the saturated field, so in the other runs
+a word of 1023 allows the flag without requiring it.
+
+The saturation run streams empty crossings and writes each directed crossing
+into the stream ten or eleven cycles before its card A is driven, so it knows
+the edge that registers each of its beats. The showers fill the four cells of one
+cluster away from the card's top row and right column, and the table words
+that the run loads make one hadron cluster face card 4, so that a hadron can
+be saturated by the ECAL E_T added to it. A second word of a kind can be
+saturated only together with the first, which ranks at least as high.
+
+The run measures how many ``axi_aclk`` edges an idle slave takes to raise
+its ready, then presents each aligned transfer so that its edge C or R falls
+on a chosen ``clk`` edge, and fails when the handshake misses it. Every C and
+R lies between two edges of ``axi_aclk``. With card A in an even cycle
+(seed 1) a beat 1 is registered there and a beat 0 at an ``axi_aclk`` edge,
+and seed 2 starts the stream one cycle later, which swaps them. The clear at
+the same edge as a setting beat and the read at that edge use the beat
+between, and the other beat gives the edges one before and one after. In the
+core reset case ``rst_n`` falls between the edges that end cycles 10 and 11
+of a crossing, so F + 1 and F + 2 register its saturated beats.
+
+Each check failed once on a bad input before it was kept. The first row is
+the core level without the flag, run with both seeds in both simulators. The
+others are deliberately wrong expectations in a copy of the bench, run in the
+simulator of ``tools/`` on the core level with the flag:
+
+.. list-table::
+   :header-rows: 1
+
+   * - check
+     - bad input
+     - errors in the saturation run
+   * - every read where the flag is due
+     - core level without the flag
+     - 54 with each seed, each a read of 0 where 1 was due
+   * - set and clear at one edge
+     - 0 expected there, with each seed
+     - 1
+   * - read at the setting edge
+     - 1 expected at the read whose edge R registers the beat
+     - 1
+   * - monitor, clear at edge C
+     - the clear expected to win at one edge with a set
+     - 1
+   * - monitor, clear at edge C
+     - the clear expected two edges late
+     - 2
+   * - monitor, read at edge R
+     - the flag taken after edge R instead of before it
+     - 1
+   * - words of exactly 1023
+     - counted as saturated
+     - 1
+   * - crossing taken with run clear
+     - 1 expected after it
+     - 1
+   * - core reset
+     - 1 expected at the first read after the release
+     - 1
+
 Reset edges
 -----------
 
