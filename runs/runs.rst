Run table
=========

Each row is one run of a level to the stage named. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the typical-only fakeram views, and 24 ps of setup uncertainty. Placement figures use ideal clocks and rest on the typical-only SRAM Liberty, so they are estimates. Area is the standard-cell area without SRAMs. Hold, overflow and DRC are filled in once the level is routed.

.. csv-table::
   :header: "Run", "Level", "Stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   "synth-c3", "all", "synthesis", "", "", "", "", "", "", "first_synthesis.rst"
   "place-c3-slice", "sav_slice", "placement", "+27", "0", "", "", "", "2,006", ""
   "place-c3-confirm", "sav_confirm", "placement", "+15", "0", "", "", "", "1,957", ""
   "synth-c4", "all", "synthesis", "", "", "", "", "", "", "first_synthesis.rst"
   "place-c4-wide", "sav_top", "placement", "+8", "0", "", "", "", "3,418", "outline.rst"
   "place-c4-slice", "sav_slice", "placement", "+38", "0", "", "", "", "2,505", "outline.rst"
   "place-c4-confirm", "sav_confirm", "placement", "+15", "0", "", "", "", "1,933", ""
   "place-c4-top", "sav_top", "placement", "+15", "0", "", "", "", "3,394", "outline.rst"
   "flat-c4", "all", "placement", "+15", "0", "", "", "", "", "outline.rst"
   "function-1", "sav_top", "RTL bench", "", "", "", "", "", "", "mutants.rst"
   "function-2", "sav_top", "RTL bench", "", "", "", "", "", "", "mutants.rst"
   "function-3", "sav_top", "RTL bench", "", "", "", "", "", "", ""
   "coverage-1", "sav_top", "RTL bench", "", "", "", "", "", "", ""
   "route-c4-slice", "sav_slice", "GDS", "+6", "0", "+1.6", "0", "0", "2,759", "route_partitions.rst, slice_signoff_1.rst"
   "place-c4-scan-top", "sav_top", "placement", "+8", "0", "", "", "", "3,399", "route_partitions.rst"
   "flat-c4-scan", "all", "placement", "+8", "0", "", "", "", "", "route_partitions.rst"
   "route-c4-confirm", "sav_confirm", "GDS", "-14", "-21", "+5", "0", "0", "2,005", "route_partitions.rst"
   "function-slice-1", "sav_slice", "RTL bench", "", "", "", "", "", "", "mutants.rst"
   "function-slice-2", "sav_slice", "RTL bench", "", "", "", "", "", "", "mutants.rst"
   "function-4", "sav_top", "RTL bench", "", "", "", "", "", "", "mutants.rst"
   "coverage-2", "sav_top", "RTL bench", "", "", "", "", "", "", "mutants.rst"
   "route-c4b-slice", "sav_slice", "GDS", "+11", "0", "+2", "0", "0", "2,849", "clock_trees.rst"
   "signoff-slice-2", "sav_slice", "sign-off", "+10.7", "0", "+1.8", "0", "0", "2,849", "clock_trees.rst"
   "route-c4b-confirm", "sav_confirm", "GDS", "+5", "0", "+5", "0", "0", "2,124", "clock_trees.rst"
   "signoff-confirm-2", "sav_confirm", "sign-off", "+5.2", "0", "+4.9", "0", "0", "2,124", "clock_trees.rst"
   "cts-top-trials", "sav_top", "clock tree", "", "", "", "", "", "", "clock_trees.rst"
   "route-c4w-slice", "sav_slice", "GDS", "+15", "0", "+2", "0", "0", "2,942", "clock_trees.rst"
   "signoff-slice-3", "sav_slice", "sign-off", "+14.9", "0", "+1.8", "0", "0", "2,863", "clock_trees.rst"
   "route-c4c-confirm", "sav_confirm", "GDS", "+5", "0", "0", "0", "0", "2,130", "clock_trees.rst"
   "signoff-confirm-3", "sav_confirm", "sign-off", "+5.4", "0", "+0.2", "0", "0", "2,130", "clock_trees.rst"
   "route-c4w-top", "sav_top", "global route", "-1,224", "-421,904", "-252", "0", "", "3,934", "clock_trees.rst"
   "route-c4e-top", "sav_top", "GDS", "-912", "-17,716", "-26", "9", "369", "3,830", "top_routing.rst"
   "flat-c4e", "all", "GDS", "-912", "-17,835", "-26", "", "", "", "top_routing.rst"
   "signoff-top-1", "sav_top", "sign-off", "-912", "-17,410", "-26", "9", "369", "3,830", "top_routing.rst"
   "signoff-top-struct", "sav_top", "sign-off, structure and crossings", "", "", "", "", "", "", "top_routing.rst"
   "synth-c4f", "sav_top", "synthesis", "", "", "", "", "", "", "top_second_pass.rst"
   "signoff-slice-4", "sav_slice", "sign-off", "+14.9", "0", "+1.8", "0", "0", "2,863", "top_second_pass.rst"
   "signoff-confirm-4", "sav_confirm", "sign-off", "+5.4", "0", "+0.2", "0", "0", "2,130", "top_second_pass.rst"
   "grt-m7-top", "sav_top", "global route, stopped in repair", "-3,380", "-302,141", "-14", "6", "", "", "top_second_pass.rst"
   "grt-root6-top", "sav_top", "global route, stopped in repair", "-3,005", "-360,316", "-324", "1", "", "", "top_second_pass.rst"
   "grt-edge-top", "sav_top", "global route, stopped in repair", "-3,495", "-849,477", "-91", "4", "", "", "top_second_pass.rst"
   "grt-m7b-top", "sav_top", "global route, stopped in repair", "-3,233", "-500,293", "-21", "13", "", "", "top_second_pass.rst"
   "grt-clk47-top", "sav_top", "global route, clock on M4 to M7, trial", "-2,673", "-737,082", "-516", "4", "", "", "top_second_pass.rst"
   "grt-it5-top", "sav_top", "global route, five overflow passes", "-145", "-1,699", "+4", "4,093", "", "3,668", "top_second_pass.rst"
   "grt-c4f-top", "sav_top", "global route, stopped in repair", "-3,495", "-849,477", "-91", "4", "", "", "top_second_pass.rst"
   "grt-port-probe", "sav_top", "global route, clock nets' lengths", "-3,495", "-849,477", "-91", "4", "", "", "top_second_pass.rst"
   "slew-c4e-top", "sav_top", "clock-pin slew on route-c4e-top", "", "", "", "", "", "", "top_second_pass.rst"
   "cts-port-top", "sav_top", "clock tree, trunk over S3", "+12", "0", "+9", "", "", "", "top_second_pass.rst"
   "grt-port-top", "sav_top", "global route, stopped in repair", "-2,255", "-733,685", "-197", "14", "", "", "top_second_pass.rst"
   "grt-clear9-top", "sav_top", "global route, trial", "-2,474", "-327,402", "-307", "1", "", "", "top_second_pass.rst"
   "grt-column-top", "sav_top", "global route, trial", "-4,423", "-789,325", "-266", "940", "", "", "top_second_pass.rst"
   "grt-branch4-top", "sav_top", "global route, trial", "-2,473", "-592,275", "-137", "14", "", "", "top_second_pass.rst"
   "grt-clk47b-top", "sav_top", "global route, clock on M4 to M7, trial", "-2,461", "-546,583", "-242", "16", "", "", "top_second_pass.rst"
   "route-port-top", "sav_top", "GDS", "-2,841", "-586,395", "-215", "21", "300", "3,852", "top_second_pass.rst"
   "signoff-top-2", "sav_top", "sign-off", "-2,841", "-586,000", "-215", "21", "300", "3,852", "top_second_pass.rst"
   "flat-port", "all", "GDS", "-2,841", "", "-239", "", "", "", "top_second_pass.rst"
   "cts-leaves-confirm", "sav_confirm", "GDS, leaves within 30 um, trial", "-2", "-2", "-5", "3", "0", "2,124", "third_pass.rst"
   "signoff-confirm-leaves", "sav_confirm", "sign-off, clocks and slack only", "-2.1", "-2", "-4.5", "", "", "", "third_pass.rst"
   "grt-hold15-confirm", "sav_confirm", "global route, refused at detailed route", "-27", "-98", "+11", "2", "", "", "third_pass.rst"
   "eco-confirm-probe", "sav_confirm", "routed repair, trial", "0", "0", "+6", "", "0", "2,125", "third_pass.rst"
   "ecoroute-confirm-1", "sav_confirm", "routed repair", "0", "0", "+6", "", "132", "2,125", "third_pass.rst"
   "route-leaves-confirm", "sav_confirm", "GDS", "+3", "0", "+5", "3", "0", "2,125", "third_pass.rst"
   "signoff-confirm-5", "sav_confirm", "sign-off", "+3.1", "0", "+5.4", "", "0", "2,125", "third_pass.rst"
   "grt-clkfirst-probe", "sav_top", "global route, clock alone", "", "", "", "", "", "", "third_pass.rst"
   "grt-cugr-probe", "sav_top", "global route, other engine", "-1,013", "-112,471", "-353", "15,287 wires", "", "", "third_pass.rst"
   "grt-clkguide-trial", "sav_top", "global route and repair, trial", "-2,403", "-361,181", "-46", "10", "", "3,741", "third_pass.rst"
   "cts-ring-trial", "sav_top", "clock tree, trial", "+12", "0", "+9", "", "", "3,646", "third_pass.rst"
   "final-checks-3", "all", "scan shift and four-state on final netlists", "", "", "", "", "", "", "third_pass.rst"
   "route-cf-top", "sav_top", "GDS, without its routed repair", "-1,962", "-270,602", "-21", "11", "86", "3,714", "third_pass.rst"
   "signoff-top-3", "sav_top", "sign-off", "-1,962", "-269,400", "-21", "11", "86", "3,714", "third_pass.rst"
   "flat-cf", "all", "GDS", "-1,962", "", "-21", "", "", "", "third_pass.rst"
   "route-late-top", "sav_top", "GDS, with its routed repair", "-1,340", "", "+1", "12", "389", "3,758", "fourth_pass.rst"
   "signoff-slice-5", "sav_slice", "sign-off, in make-signoff-1", "+14.9", "0", "+1.8", "0", "0", "2,863", "fourth_pass.rst"
   "signoff-confirm-6", "sav_confirm", "sign-off, in make-signoff-1", "+3.1", "0", "+5.4", "", "0", "2,125", "fourth_pass.rst"
   "signoff-top-4", "sav_top", "sign-off, in make-signoff-1", "-1,340", "-231,200", "+1.3", "12", "473", "3,758", "fourth_pass.rst"
   "flat-late", "all", "GDS, in make-signoff-1", "-1,340", "", "-12.6", "", "", "", "fourth_pass.rst"
   "make-signoff-1", "all", "make signoff from a clean clone", "", "", "", "", "", "", "fourth_pass.rst"
   "paths-late-top", "sav_top", "timing read of route-late-top's routed repair", "-1,340", "", "", "", "", "", "fifth_pass.rst"
   "grt-detour-probe", "sav_top", "global route with 182 detoured nets routed alone; detailed route stopped in its ninth pass", "-739", "-51,474", "-8", "12", "2,372 after eight passes", "3,729", "fifth_pass.rst"
   "ecoroute-keep-top", "sav_top", "GDS, routed repair of route-late-top with its clock wires kept", "-1,337", "", "-2", "12", "469", "3,758", "fifth_pass.rst"
   "signoff-top-5", "sav_top", "sign-off", "-1,337", "-229,600", "-1.7", "12", "556", "3,758", "fifth_pass.rst"
   "flat-keep", "all", "GDS, flat checks on signoff-top-5", "-1,337", "", "-8.2", "", "", "", "fifth_pass.rst"
   "cross-late-top", "sav_top", "trace of the nets crossing the sensor's east edge on route-late-top's placement", "", "", "", "", "", "", "sixth_pass.rst"
   "function-5", "sav_top", "RTL bench and mutants, class pick with its own class lengths", "", "", "", "", "", "", "sixth_pass.rst"
   "coverage-3", "sav_top", "RTL bench coverage", "", "", "", "", "", "", "sixth_pass.rst"
   "pick-length-mutant", "sav_top", "RTL bench on a hand-made mutant of the pick's class length", "", "", "", "", "", "", "sixth_pass.rst"
   "place-pick-top", "sav_top", "placement", "-64", "-85", "", "", "", "3,424", "sixth_pass.rst"
   "grt-pick-top", "sav_top", "global route at density 0.55, refused by detailed route", "-1,650", "-388,498", "+5", "43", "", "3,736", "sixth_pass.rst"
   "place-d62-top", "sav_top", "placement at density 0.62, trial", "-79", "-145", "", "", "", "3,410", "sixth_pass.rst"
   "place-d70-top", "sav_top", "placement at density 0.70, trial", "-65", "-111", "", "", "", "3,393", "sixth_pass.rst"
   "grt-d70-top", "sav_top", "global route at density 0.70, trial", "-221", "-1,017", "+8", "0", "", "3,686", "sixth_pass.rst"
   "grt-outreg-top", "sav_top", "global route with the output registers in the east strip, rejected", "-267", "-17,665", "+10", "0", "", "3,702", "sixth_pass.rst"
   "ecoroute-setup-top", "sav_top", "routed repair with setup repair, stopped on DRT-1231", "-19", "", "-2", "", "", "", "sixth_pass.rst"
   "route-pick-top", "sav_top", "GDS, density 0.62, with its routed repair at a 10 um reach", "-19", "", "+4", "0", "39", "3,680", "sixth_pass.rst"
   "signoff-top-6", "sav_top", "sign-off", "-18.6", "-60", "+0.5", "0", "53", "3,680", "sixth_pass.rst"
   "flat-pick", "all", "GDS, flat checks on signoff-top-6", "-59.8", "-102", "-30.9", "", "", "", "sixth_pass.rst"
   "final-checks-6", "all", "scan shift, four-state, floorplan, SLVT share and sensor IR on the final layouts", "", "", "", "", "", "", "sixth_pass.rst"
   "signoff-slice-6", "sav_slice", "sign-off, after the RTL change", "+14.9", "0", "+1.8", "0", "0", "2,863", "sixth_pass.rst"
   "signoff-confirm-7", "sav_confirm", "sign-off, after the RTL change", "+3.1", "0", "+5.4", "", "0", "2,125", "sixth_pass.rst"
   "levels-top-6", "sav_top", "sign-off, levels check alone", "", "", "", "", "", "", "sixth_pass.rst"
   "clock-rc-top", "sav_top", "tree estimate against the extraction of route-pick-top", "", "", "", "", "", "", "seventh_pass.rst"
   "clock-ndr-probe", "sav_top", "spacing rule on the tree's long nets, stopped on DRT-1231", "", "", "", "", "572 and 731 after one pass", "", "seventh_pass.rst"
   "ecoroute-move-probe", "sav_top", "routed repair's global route with the move round the partitions, on route-pick-top", "", "", "", "", "", "", "seventh_pass.rst"
   "grt-rc-top", "sav_top", "global route with the new tree estimate; detailed route stopped in its first pass", "-260", "", "", "0", "", "", "seventh_pass.rst"
   "place-move-top", "sav_top", "placement, 26 repair buffers moved round a partition", "-197", "-1,102", "", "", "", "3,410", "seventh_pass.rst"
   "grt-move-top", "sav_top", "global route", "-42", "-1,124", "+8", "0", "", "3,684", "seventh_pass.rst"
   "route-move-top", "sav_top", "GDS, with its routed repair", "-29", "-45", "+5", "0", "4", "3,689", "seventh_pass.rst"
   "signoff-top-7", "sav_top", "sign-off", "-29.1", "-45", "+5.9", "0", "4", "3,689", "seventh_pass.rst"
   "rows-top-7", "sav_top", "sign-off, lock, electrical and DRC alone, after two stale pending rows were taken out", "", "", "", "", "", "", "seventh_pass.rst"
   "flat-move", "all", "GDS, flat checks on signoff-top-7", "-29.1", "-45", "-12.7", "", "", "", "seventh_pass.rst"
   "final-checks-7", "all", "scan shift, four-state, floorplan, SLVT share and sensor IR on the final layouts", "", "", "", "", "", "", "seventh_pass.rst"
   "edge-trial-top", "sav_top", "trial: ring leaf rule on the walked tree, M6 keep-out at the partitions' edges; stopped after the flavour swaps", "-23", "", "-6", "0", "12", "", "seventh_pass.rst"
   "place-key-top", "sav_top", "placement, key_enable held by its multiplexer", "-141", "-642", "", "", "", "3,399", "eighth_pass.rst"
   "grt-key-top", "sav_top", "global route, M7 strips along the partitions' east and west edges", "-34", "-1,691", "+5", "0", "", "3,674", "eighth_pass.rst"
   "ecoroute-pin-probe", "sav_top", "routed repair stopped on DRT-1231, read in a scratch session", "", "", "", "", "", "", "eighth_pass.rst"
   "ecoroute-again-probe", "sav_top", "routed repair's route retried in the same session, discarded", "-9", "", "+3", "", "3,251", "", "eighth_pass.rst"
   "route-key-top", "sav_top", "GDS, with its routed repair run again past a pin without an access point", "-11", "-36", "+4", "0", "2", "3,682", "eighth_pass.rst"
   "clocks-top-8", "sav_top", "sign-off, clock check alone", "", "", "", "", "", "", "eighth_pass.rst"
   "strip-trial-top", "sav_top", "trial: M7 strips 1.5 um into the partitions, from grt-key-top's tree, routed and repaired at four threads; 37 slew pins left", "-9", "", "+3", "0", "0", "", "eighth_pass.rst"
   "signoff-slice-7", "sav_slice", "sign-off, in make-signoff-2", "+14.9", "0", "+1.8", "0", "0", "2,863", "eighth_pass.rst"
   "signoff-confirm-8", "sav_confirm", "sign-off, in make-signoff-2", "+3.1", "0", "+5.4", "", "0", "2,125", "eighth_pass.rst"
   "signoff-top-8", "sav_top", "sign-off, in make-signoff-2", "-13.7", "-50", "+4.3", "0", "2", "3,682", "eighth_pass.rst"
   "flat-key", "all", "GDS, flat checks in make-signoff-2", "+2.7", "0", "+1.8", "", "", "", "eighth_pass.rst"
   "final-checks-8", "all", "scan shift, four-state, floorplan, SLVT share and sensor IR on the final layouts, in make-signoff-2", "", "", "", "", "", "", "eighth_pass.rst"
   "make-signoff-2", "all", "make signoff from a clean clone", "", "", "", "", "", "", "eighth_pass.rst"
   "signoff-slice-8", "sav_slice", "sign-off by hand, on the layout of signoff-slice-7, to restore its outputs", "+14.9", "0", "+1.8", "0", "0", "2,863", "eighth_pass.rst"
   "enable-clock-top", "sav_top", "routed clock of route-key-top against the tree stage's estimate, register by register", "", "", "", "", "", "", "ninth_pass.rst"
   "place-strip-top", "sav_top", "placement, fanout limit 32", "-206", "-991", "", "", "", "3,409", "ninth_pass.rst"
   "grt-strip-top", "sav_top", "global route, M7 strips 1.5 um into the partitions, gate taps of 10, small hold cells", "-28", "-104", "+7", "0", "", "3,683", "ninth_pass.rst"
   "route-strip-top", "sav_top", "GDS", "-6", "-6", "+3", "0", "0", "3,689", "ninth_pass.rst"
   "signoff-top-9", "sav_top", "sign-off by hand, not recorded", "-6.0", "-6", "+4.9", "0", "0", "3,689", "ninth_pass.rst"
   "flat-strip", "all", "flat timing and clock window on signoff-top-9", "-6.0", "-6", "+1.8", "", "", "", "ninth_pass.rst"
   "clock-strip-top", "sav_top", "routed clock of route-strip-top against the estimate", "", "", "", "", "", "", "ninth_pass.rst"
   "cts-trial-top", "sav_top", "four tree-stage trials on route-strip-top's scan database, in a scratch folder", "-4", "", "+9", "", "", "", "ninth_pass.rst"
   "make-signoff-3", "all", "make signoff from an empty build folder: partitions by make at 6e664cf, then make signoff at 2b0b055", "", "", "", "", "", "", "ninth_pass.rst"
   "signoff-slice-9", "sav_slice", "sign-off, in make-signoff-3", "+14.9", "0", "+1.8", "0", "0", "2,863", "ninth_pass.rst"
   "signoff-confirm-9", "sav_confirm", "sign-off, in make-signoff-3", "+3.1", "0", "+5.4", "0", "0", "2,125", "ninth_pass.rst"
   "signoff-top-10", "sav_top", "sign-off, in make-signoff-3; one slew pin, setup open", "-6.5", "-26", "+1.4", "0", "0", "3,714", "ninth_pass.rst"
   "rows-top-10", "sav_top", "electrical and slack on signoff-top-10's layout with the new pending rows: both OPEN", "-6.5", "", "", "", "", "", "ninth_pass.rst"
   "eco-trial-top", "sav_top", "trial: a second routed repair with setup repair on the closing layout, in a scratch folder; slew pin and flat hold left", "+13", "", "+5", "0", "0", "3,723", "ninth_pass.rst"
   "function-6", "sav_top", "bench and mutants with the new directed tests: 28 of 30, 20 of 20", "", "", "", "", "", "", "mutants.rst"
   "function-slice-3", "sav_slice", "mutants of the slice's draw: 29 of 30, 19 of 20", "", "", "", "", "", "", "mutants.rst"
   "function-confirm-1", "sav_confirm", "mutants of the confirm's draw: 28 of 30, 20 of 20", "", "", "", "", "", "", "mutants.rst"
   "mutant-equiv-1", "all", "Yosys equivalence of four surviving mutants, with its bad case", "", "", "", "", "", "", "mutants.rst"
   "sensor-1", "sav_top", "sensor interface timing, keep-out and workload IR on route-key-top", "", "", "", "", "", "", ""
   "views-1", "sav_top", "hand-off views built and read back on route-key-top", "", "", "", "", "", "", ""
   "views-2", "sav_top", "hand-off views built and read back on make-signoff-3's layout", "", "", "", "", "", "", ""
   "hold-view-probe", "sav_top", "hold from u_slice0/hit[3] at FF, top over the slice's view against flat, on make-signoff-3's layout", "", "", "+11.4 top, -6.5 flat", "", "", "", "tenth_pass.rst"
   "ecotop-top-1", "sav_top", "second routed repair; allowance reached 7 of 42 registers", "+19", "0", "+6", "", "0", "3,716", "tenth_pass.rst"
   "flat-eco1", "all", "flat timing of ecotop-top-1", "+5.9", "0", "-7.0", "", "", "", "tenth_pass.rst"
   "ecotop-allowance-bad", "sav_top", "the stage with the clock pins named by the database: its check stops it", "", "", "", "", "", "", "tenth_pass.rst"
   "ecotop-top-2", "sav_top", "second routed repair with the allowance on all 42 registers; sign-off: one slew pin", "+15.6", "0", "+8.0 flat", "", "0", "3,718", "tenth_pass.rst"
   "ecotop-top-3", "sav_top", "second routed repair with slew repaired first", "+9", "0", "+4", "", "0", "3,726", "tenth_pass.rst"
   "signoff-eco3", "sav_top", "sign-off items slack, electrical and routing on ecotop-top-3", "+9.4", "0", "+3.6", "", "", "", "tenth_pass.rst"
   "flat-eco3", "all", "flat timing and clock window on ecotop-top-3", "+5.9", "0", "+1.8", "", "", "", "tenth_pass.rst"
   "signoff-swapchk", "sav_top", "sign-off items routing and electrical on ecotop-top-3 through the slew swap stage", "", "", "", "", "", "", "tenth_pass.rst"
   "make-signoff-4", "all", "release 1.0: make signoff from an empty build folder; partitions at dc5513d, a first start at bf6a8eb stopped on one slew pin, then 9461a2d", "", "", "", "", "", "", "tenth_pass.rst"
   "signoff-slice-10", "sav_slice", "sign-off, in make-signoff-4", "+14.9", "0", "+1.8", "0", "0", "2,863", "tenth_pass.rst"
   "signoff-confirm-10", "sav_confirm", "sign-off, in make-signoff-4", "+3.1", "0", "+5.4", "0", "0", "2,125", "tenth_pass.rst"
   "signoff-top-11", "sav_top", "sign-off, in make-signoff-4: SIGNOFF PASS", "+4.9", "0", "+3.3", "0", "0", "3,729", "tenth_pass.rst"
   "views-3", "sav_top", "hand-off views built and read back on make-signoff-4's layout", "", "", "", "", "", "", "tenth_pass.rst"
   "mutant-bit-1", "sav_slice", "the slice's draw, mutant 11 simulated: lookups reach the word address XOR 8'h10", "", "", "", "", "", "", "mutants.rst"
   "mutant-equiv-2", "all", "mutant proofs: default set of six cases, slice_11 proved", "", "", "", "", "", "", "mutants.rst"
   "mutant-equiv-open-2", "sav_confirm", "confirm 13 proved under the request-spacing assumption", "", "", "", "", "", "", "mutants.rst"
   "victim-order-1 to -3", "sav_top", "request-spacing proof on the top: no decision", "", "", "", "", "", "", "mutants.rst"
   "signoff-confirm-11", "sav_confirm", "sign-off, in make-signoff-5, core 92.88 um: IR fails (VSS 1.06%)", "+7.0", "0", "+7.2", "0", "0", "2,105", "eleventh_pass.rst"
   "signoff-top-12", "sav_top", "sign-off, in make-signoff-5 before the clock stage: SIGNOFF PASS; clock window fails (477.8 ps)", "+11.8", "0", "+2.3", "0", "0", "3,734", "eleventh_pass.rst"
   "signoff-slice-11", "sav_slice", "sign-off, in make-signoff-5", "+14.9", "0", "+1.8", "0", "0", "2,863", "eleventh_pass.rst"
   "signoff-confirm-12", "sav_confirm", "sign-off, in make-signoff-5, M5 straps offset 3.1 um", "+5.6", "0", "+2.5", "0", "0", "2,099", "eleventh_pass.rst"
   "signoff-top-13", "sav_top", "sign-off, in make-signoff-5 after the clock stage: SIGNOFF PASS", "+14.3", "0", "+2.3", "0", "0", "3,734", "eleventh_pass.rst"
   "make-signoff-5", "all", "release 1.1: make signoff from an empty build folder, starts at 419bb6a, c08ea85, 7d43651 and 7cccd9b; every level and own check passes", "", "", "", "", "", "", "eleventh_pass.rst"
   "views-4", "sav_top", "hand-off views built and read back on make-signoff-5's layout", "", "", "", "", "", "", "eleventh_pass.rst"
   "update-streams-1", "sav_top", "RTL bench, update interval of four request streams: 84 and 168 cycles against 64", "", "", "", "", "", "", "update_streams.rst"

Runs ``function-3`` (bench and mutants, 26 of 30 and 19 of 20 caught) and ``coverage-1`` (98.5% of lines, 99.2% of branches) were made on the engine with its gated class configuration. Runs ``place-c3-*`` were made at three classes per slice, the others at four. ``place-c4-wide`` is the first top placement, with the slice 90.72 um high. Runs ``*-c4b-*`` have the balanced partition trees, ``*-c4w-*`` the slice widened to 159.840 um, and ``*-c4c-*`` the confirm with slew repaired at global route with 20% to spare. ``route-c4e-top`` has the interface enables placed in the west strip and the clock root moved off the slice; its overflow is the count of regions after repair, which ``route-c4w-top`` could not count. Runs ``grt-*-top`` belong to the top's second pass (``top_second_pass.rst``): each was stopped at or after global route, and none reached detailed routing, so the top's routed figures are still those of ``route-c4e-top``. Runs ``signoff-slice-4`` and ``signoff-confirm-4`` signed the unchanged partitions off again on GDS written without dates. Runs ``function-slice-*``, ``function-4`` and ``coverage-2`` measured the slice's own mutant draw before and after the counter checks (23 and 29 of 30), the top's draw (27 of 30) and coverage (98.5% of lines, 99.2% of branches). Runs of the third pass (``third_pass.rst``): ``route-leaves-confirm`` is the confirm's layout with its clock leaves near their flops and its routed repair (``ecoroute-confirm-2`` in the record), and the ``*-trial`` and ``*-probe`` runs of the top were made on the tree of ``route-port-top`` and stopped where their rows say.
