diff --git a/flow/checks.tcl b/flow/checks.tcl
index 71f4c97..8299730 100644
--- a/flow/checks.tcl
+++ b/flow/checks.tcl
@@ -126,3 +126,14 @@ proc fill_rows {} {
   check_supplies
   if {[catch {check_placement -verbose} message]} { fail "placement is not legal after fill: $message" }
 }
+
+# the faster flavour of a cell, which has the same footprint and pins
+proc faster_master {master} {
+  set name [$master getName]
+  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L} {
+    if {[string match *$from $name]} {
+      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
+    }
+  }
+  return NULL
+}
diff --git a/flow/eco.tcl b/flow/eco.tcl
index 1ce7051..c362aae 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -31,6 +31,20 @@ foreach inst [$block getInsts] {
   dict set masters [$inst getName] [[$inst getMaster] getName]
 }
 
+# the clock drivers that flow/eco_clock.tcl chose, so that every later step sees them
+set file [open $::env(BUILD)/8_eco_clock.swaps]
+foreach line [split [string trim [read $file]] \n] {
+  if {$line eq ""} continue
+  regexp {^(\S+)\s+(\S+)$} $line -> name master_name
+  set inst [$block findInst $name]
+  set master [[ord::get_db] findMaster $master_name]
+  if {$inst eq "NULL" || $master eq "NULL"} { fail "ECO: no cell $name or master $master_name" }
+  $inst swapMaster $master
+}
+close $file
+puts "after the clock drivers' changes"
+report_corner_slack
+
 # Setup is repaired by changing flavour alone, which needs no new wires, with
 # scan_en held low. The kit draws each cell alike in its three flavours.
 repair_timing -setup -setup_margin 10 -max_passes $::env(ECO_SETUP_PASSES) -sequence vt_swap \
@@ -41,15 +55,6 @@ report_corner_slack
 # slew by flavour
 # A driver whose net is over the slew limit takes a faster flavour of its own cell,
 # which needs no new wire (r21: one flop driving a scan link 0.358 ns at SS).
-proc faster_master {master} {
-  set name [$master getName]
-  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L} {
-    if {[string match *$from $name]} {
-      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
-    }
-  }
-  return NULL
-}
 proc slew_violators {file} {
   report_check_types -max_slew -violators > $file
   set pins {}
diff --git a/flow/eco_clock.tcl b/flow/eco_clock.tcl
new file mode 100644
index 0000000..39b0cf7
--- /dev/null
+++ b/flow/eco_clock.tcl
@@ -0,0 +1,43 @@
+set input_db $::env(BUILD)/7_route.odb
+source $::env(FLOW_DIR)/setup.tcl
+source $::env(FLOW_DIR)/checks.tcl
+set block [ord::get_db_block]
+
+# clock slew at TT by flavour
+# Sign-off holds every register clock pin to 60 ps at TT, a limit that the tree's
+# repair does not see (r34: 61.9 ps at three pins of one leaf in the scalar unit).
+# The driver of such a pin's net takes a faster flavour of its own cell, which needs
+# no new wire. This session loads TT alone, so that a slew is that corner's.
+read_spef $::env(BUILD)/7_route.spef
+set ::clock_tree_built 1
+read_constraints $::env(FUNC_SDC)
+set_propagated_clock [all_clocks]
+
+set limit [expr {$::env(ECO_CLOCK_SLEW_PS) - $::env(ECO_CLOCK_SLEW_MARGIN_PS)}]
+set swaps {}
+foreach pin [all_registers -clock_pins] {
+  set slew [get_property $pin slew_max]
+  if {$slew <= $limit} continue
+  set load [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
+  if {$load eq "NULL"} { fail "ECO: no cell for [get_full_name $pin]" }
+  set net [[$load findITerm [get_property $pin lib_pin_name]] getNet]
+  foreach iterm [$net getITerms] {
+    if {![$iterm isOutputSignal]} continue
+    set inst [$iterm getInst]
+    set faster [faster_master [$inst getMaster]]
+    if {$faster eq "NULL"} {
+      puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps, and [$inst getName] has no faster flavour"
+      continue
+    }
+    puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps; [$inst getName] [[$inst getMaster] getName] -> [$faster getName]"
+    dict set swaps [$inst getName] [$faster getName]
+  }
+}
+
+set out [open $::env(BUILD)/8_eco_clock.swaps.tmp w]
+dict for {name master} $swaps {
+  puts $out "$name $master"
+}
+close $out
+file rename -force $::env(BUILD)/8_eco_clock.swaps.tmp $::env(BUILD)/8_eco_clock.swaps
+puts "ECO: [dict size $swaps] clock drivers take a faster flavour"
diff --git a/flow/flow.mk b/flow/flow.mk
index d03d531..15ed8f3 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -142,12 +142,17 @@ $(BUILD)/stamps/7_extract: $(BUILD)/7_route.odb FORCE
 $(BUILD)/7_route.spef: $(BUILD)/stamps/7_extract
 	EXTRACT_STAGE=7_route $(OPENROAD) -log $(BUILD)/logs/7_extract.log flow/extract.tcl
 
-# The ECO chooses changes of flavour in one session and applies them to the routed
-# database in another.
+# The ECO chooses changes of flavour in two sessions, the clock drivers' at TT alone
+# and the rest at every corner, and applies them to the routed database in a third.
+ECO_CLOCK_SLEW_PS ?= 60
+ECO_CLOCK_SLEW_MARGIN_PS ?= 2
+export ECO_CLOCK_SLEW_PS ECO_CLOCK_SLEW_MARGIN_PS
+
 $(BUILD)/stamps/8_eco: $(BUILD)/7_route.odb $(BUILD)/7_route.spef FORCE
-	$(call stamp,$(filter-out FORCE,$^) $(FLOW_TCL) flow/eco.tcl flow/eco_apply.tcl $(FUNC_SDC),$(THREADS) $(ECO_SETUP_PASSES))
+	$(call stamp,$(filter-out FORCE,$^) $(FLOW_TCL) flow/eco_clock.tcl flow/eco.tcl flow/eco_apply.tcl $(FUNC_SDC),$(THREADS) $(ECO_SETUP_PASSES) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_SLEW_MARGIN_PS))
 
 $(BUILD)/8_eco.odb: $(BUILD)/stamps/8_eco
+	VIEW_CORNER=TT $(OPENROAD) -log $(BUILD)/logs/8_eco_clock.log flow/eco_clock.tcl
 	$(OPENROAD) -log $(BUILD)/logs/8_eco.log flow/eco.tcl
 	$(OPENROAD) -log $(BUILD)/logs/8_eco_apply.log flow/eco_apply.tcl
 
