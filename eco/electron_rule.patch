Electron rule: SPD on any of the cluster's four cells and PS on at least two.
The labeller, the reference model's label, its unit test and directed cases,
and the testbench's case folder in the copy that the ECO builds from. The
copy's expected results are generated there from this model.

--- a/rtl/ecal_part/ecal_labeller.sv
+++ b/rtl/ecal_part/ecal_labeller.sv
@@ -1,11 +1,16 @@
 module ecal_labeller (
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0] highest_cell,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0] ps,
   input  logic [3:0] spd,
   output logic       electron
 );
 
-  // electron rule: PS and SPD on the highest cell
-  assign electron = ps[highest_cell] & spd[highest_cell];
+  logic [2:0] ps_count;
+
+  // electron rule: SPD on any of the four cells and PS on at least two
+  assign ps_count = {2'b0, ps[0]} + {2'b0, ps[1]} + {2'b0, ps[2]} + {2'b0, ps[3]};
+  assign electron = (spd != '0) && (ps_count >= 3'd2);
 
 endmodule
--- a/model/calo_model.py
+++ b/model/calo_model.py
@@ -120,11 +120,12 @@
     clusters = clusters_of(cells, row_below, left_column, corner)
     highest = best(clusters)
     pair = best(clusters, outside_block(highest.position))
-    anchor = highest.cells[highest.highest_cell]
     present = highest.total != 0
+    spd_hits = sum(spd_hit(word) for word in highest.cells)
+    ps_hits = sum(ps_hit(word) for word in highest.cells)
     pair_total = pair.total if pair else 0
     pi0_total = highest.total + pair_total if pair_total else 0
-    return EcalCard(present, highest.position, highest.total, present and bool(ps_hit(anchor) and spd_hit(anchor)),
+    return EcalCard(present, highest.position, highest.total, present and spd_hits >= 1 and ps_hits >= 2,
                     pair.position if pair else 0, pair_total, pi0_total, clusters)
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -58,11 +58,15 @@
         result = stream([card(x2y2=300, x3y3=200), 0, 0, 0]).ecal(0)[0]
         self.assertEqual((result.position, result.total, result.pi0_total), (27, 500, 0))
 
-    def test_highest_cell_tie_takes_the_anchor(self):
-        electron = stream([card(x4y1=cell(100, 1, 1), x3y1=cell(100)), 0, 0, 0]).ecal(0)[0]
+    def test_electron_needs_spd_on_one_cell_and_ps_on_two(self):
+        electron = stream([card(x4y1=cell(100, 1, 0), x3y1=cell(60, 1, 0), x4y0=cell(40, 0, 1)), 0, 0, 0]).ecal(0)[0]
         self.assertEqual((electron.position, electron.electron), (12, True))
-        photon = stream([card(x4y1=cell(100), x3y1=cell(100, 1, 1)), 0, 0, 0]).ecal(0)[0]
-        self.assertEqual((photon.position, photon.electron), (12, False))
+        lone = stream([card(x4y1=cell(100, 1, 1), x3y1=cell(100)), 0, 0, 0]).ecal(0)[0]
+        self.assertEqual((lone.position, lone.electron), (12, False))
+        no_spd = stream([card(x4y1=cell(100, 1, 0), x3y1=cell(100, 1, 0)), 0, 0, 0]).ecal(0)[0]
+        self.assertFalse(no_spd.electron)
+        one_ps = stream([card(x4y1=cell(100, 1, 1), x3y1=cell(100, 0, 1), x4y0=cell(1, 0, 1)), 0, 0, 0]).ecal(0)[0]
+        self.assertFalse(one_ps.electron)
 
     def test_card_edge_shower_is_seen_by_card_b(self):
         results = stream([card(x7y2=400), 0, 0, 0]).ecal(0)
@@ -70,7 +74,7 @@
         self.assertEqual((results[1].position, results[1].total), (16, 400))
 
     def test_partition_edge_shower_is_seen_above(self):
-        results = stream([card(x3y3=cell(400, 1, 1)), 0, 0, 0]).ecal(0)
+        results = stream([card(x3y3=cell(400, 1, 1), x2y3=cell(0, 1, 0)), 0, 0, 0]).ecal(0)
         self.assertEqual((results[2].position, results[2].total, results[2].electron), (3, 400, True))
 
     def test_board_below_and_corner(self):
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -217,18 +217,19 @@
          lambda r: [r.add(x, 15, 10 * x + 5, x & 1, x >> 2 & 1) for x in range(16)])
     case("R1 tie: two equal showers of 200 take the lower position as highest and form a pi0 of 400",
          lambda r: (r.add(5, 2, 200), r.add(1, 1, 200)))
-    case("label: PS and SPD on the highest cell of card 1 make an electron of 500",
+    case("label: PS on two cells and SPD on a third make card 1 an electron of 500",
+         lambda r: (r.add(12, 2, 400, 1, 0), r.add(11, 2, 60, 1, 0), r.add(12, 1, 40, 0, 1)))
+    case("label: PS and SPD on the highest cell alone leave card 1 a photon",
          lambda r: r.add(12, 2, 500, 1, 1))
-    case("label: SPD on a cell other than the highest leaves card 1 a photon",
-         lambda r: (r.add(12, 2, 500, 1, 0), r.add(11, 2, 100, 1, 1)))
-    case("label: a highest-cell tie takes the anchor, whose PS and SPD make card 7 an electron",
-         lambda r: (r.add(12, 13, 200, 1, 1), r.add(11, 13, 200, 0, 0)))
-    case("label: a highest-cell tie takes the anchor, whose missing SPD leaves card 7 a photon",
-         lambda r: (r.add(12, 13, 200, 1, 0), r.add(11, 13, 200, 1, 1)))
+    case("label: SPD on all four cells and PS on one leave card 7 a photon",
+         lambda r: [r.add(x, y, 50, int((x, y) == (12, 13)), 1) for x in (11, 12) for y in (12, 13)])
+    case("label: PS on two cells without SPD leaves card 7 a photon",
+         lambda r: (r.add(12, 13, 200, 1, 0), r.add(11, 12, 100, 1, 0)))
     case("sorter tie: equal photons of 333 in cards 7, 3, 5 and 1 rank cards 1 and 3",
          lambda r: [r.add(8 + 3, 4 * p + 1, 333) for p in (3, 1, 2, 0)])
     case("sorter: of five electrons only the two largest are sent",
-         lambda r: [r.add(8 * (c & 1) + 2, 4 * (c >> 1) + 2, 100 + 50 * c, 1, 1) for c in (0, 2, 3, 5, 6)])
+         lambda r: [(r.add(8 * (c & 1) + 2, 4 * (c >> 1) + 2, 100 + 50 * c, 1, 1),
+                     r.add(8 * (c & 1) + 1, 4 * (c >> 1) + 2, 0, 1, 0)) for c in (0, 2, 3, 5, 6)])
 
     def invalid_a(r):
         r.card_valid[0] = 0
@@ -293,15 +294,23 @@
         r.add(14, 2, 1023)
         r.add(13, 2, 1)
         r.add(10, 6, 700, 1, 1)
+        r.add(9, 6, 0, 1, 0)
         r.add(14, 7, 400, 1, 1)
         r.add_hcal(7, 7, 1023)
         r.add_hcal(6, 7, 1023)
         r.add_hcal(7, 6, 1023)
         r.add_hcal(6, 6, 1023)
         r.add(11, 9, 1023, 1, 1)
+        r.add(10, 9, 0, 1, 0)
 
     case("saturation: sums of 4092 and 1024, a pi0 of 1100 and a hadron of 4092 leave as 1023, as does an electron of 1023",
          saturate)
+    case("label: SPD in card 6 and PS on two cells of its row below make an electron of 450",
+         lambda r: (r.add(3, 12, 300, 0, 1), r.add(3, 11, 100, 1, 0), r.add(2, 11, 50, 1, 0)))
+    case("label: PS in the left column and the corner with SPD in card 3 make an electron of 450",
+         lambda r: (r.add(8, 4, 300, 0, 1), r.add(7, 4, 100, 1, 0), r.add(7, 3, 50, 1, 0)))
+    case("label: PS and SPD on cells without E_T give card 5 no candidate",
+         lambda r: [r.add(x, y, 0, 1, 1) for x in (10, 11) for y in (8, 9)])
     case("empty crossing: no candidate gives a valid beat pair of zeros", lambda r: None)
     return cases
 
--- a/tb/calo_tb.sv
+++ b/tb/calo_tb.sv
@@ -637,14 +637,14 @@
       noted[i] = 1'b0;
       note_done[i] = 1'b0;
     end
-    $readmemh($sformatf("tests/cases/%s.stim.hex", case_name), stimulus);
-    $readmemh($sformatf("tests/cases/%s.expect.hex", case_name), expected);
-    $readmemh($sformatf("tests/cases/%s.load.hex", case_name), loads);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s.stim.hex", case_name), stimulus);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s.expect.hex", case_name), expected);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s.load.hex", case_name), loads);
     while (stream_lines < STREAM_LINES && stimulus[stream_lines][2079:2076] == 4'h0)
       stream_lines++;
     while (load_count < LOAD_LINES && loads[load_count] != '1)
       load_count++;
-    file = $fopen($sformatf("tests/cases/%s.notes.txt", case_name), "r");
+    file = $fopen($sformatf("build/eco/src/tests/cases/%s.notes.txt", case_name), "r");
     if (file != 0) begin
       while ($fgets(text, file) > 0) begin
         if (text.len() > 2 && text[0] != "#" && $sscanf(text, "%d", crossing) == 1) begin
@@ -658,7 +658,7 @@
       $fclose(file);
     end
     if (stream_lines < 4 || stream_lines % 2 != 0) begin
-      $display("ERROR: no stream for test %s in tests/cases/%s.stim.hex", test_name, case_name);
+      $display("ERROR: no stream for test %s in build/eco/src/tests/cases/%s.stim.hex", test_name, case_name);
       $display("BENCH FAIL");
       $finish;
     end
