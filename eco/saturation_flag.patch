Saturation flag: STATUS bit 1, set by a result beat that leaves with a saturated
candidate word, cleared by writing 1 to it and by the core reset. The result
formatter marks the beat that it registers, and the control registers hold the
flag. The reference model marks saturated words in the expected results (bit 20
of each word) and steps the flag, its unit tests and directed crossings cover
each kind of word alone and words of exactly 1023, and the testbench reads the
copy's own case folder. It applies over the electron rule's patch.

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
@@ -183,8 +183,13 @@
         coordinates = tables[self.table][table_address(page, self.entry)] & 0xFFFF
         return (coordinates << 10) | min(self.total, SATURATION)
 
+    @property
+    def saturated(self):
+        return self.present and self.total > SATURATION
+
     def packed(self):
-        return (int(self.present) << 19) | (self.table << 16) | (self.entry << 10) | min(self.total, SATURATION)
+        return (int(self.saturated) << 20 | int(self.present) << 19 | self.table << 16 | self.entry << 10
+                | min(self.total, SATURATION))
 
 
 @dataclasses.dataclass
@@ -298,6 +303,12 @@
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
@@ -322,3 +333,33 @@
 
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
@@ -122,5 +122,56 @@
         self.assertEqual(slot.word(tables, 0) & 0x3FF, 1023)
 
 
+class SaturationFlag(unittest.TestCase):
+    def crossing(self, tables, **cells):
+        return stream([card(**cells), 0, 0, 0]).result(0, tables, 0).slots
+
+    def test_words_above_1023_saturate(self):
+        tables = geometric_tables()
+        slots = self.crossing(tables, x3y2=600, x4y2=424)
+        self.assertTrue(slots["photon"][0].saturated)
+        self.assertEqual(slots["photon"][0].packed() >> 20, 1)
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
@@ -686,14 +686,14 @@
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
@@ -707,7 +707,7 @@
       $fclose(file);
     end
     if (stream_lines < 4 || stream_lines % 2 != 0) begin
-      $display("ERROR: no stream for test %s in build/eco/src/tests/cases/%s.stim.hex", test_name, case_name);
+      $display("ERROR: no stream for test %s in build/flag_eco/src/tests/cases/%s.stim.hex", test_name, case_name);
       $display("BENCH FAIL");
       $finish;
     end
