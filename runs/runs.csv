run,level,name,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,rxp_lane,memory_inference,synth,,,,,,,,yosys left u_state.arrived as an unmapped $mem_v2; read_slang --no-implicit-memories added
002,rxp_lane,rail_margin,place,-230.5,-8659.5,-16.5,,not run,6618,51.0,no scan swap yet; VSS rail at the core edge lost its vias (PSM-0069); core inset by 0.54 um
003,rxp_lane,first_scan_place,place,-130.9,-98056.1,-12.3,0.192,not run,7028,59.3,real scan swap and stitch; check_power_grid result misread as a failure
004,rxp_lane,place_checks,checks before placement,,,,,,,,bad SDC and macro inputs stop the place stage before placement
005,rxp_top,first_place,place,-332.5,-254478.6,-10.0,0.099,not run,11345,26.1,L-shaped polygon die; lane views from lane run 003
006,rxp_lane,current_rtl,place,1.3,0.0,-10.1,0.098,not run,6164,52.0,revised lane RTL; target met
007,rxp_top,current_rtl,place,-227.2,-37672.1,-10.0,0.099,not run,11929,27.4,top RTL of 19:05 on lane views of run 006; story of the worst paths in record 005
008,rxp_top,top_timing,place,-764.6,-63264.6,-10.0,0.099,not run,11999,27.6,reset synchronizers kept apart; one-hot W pointer per slice made W worse; scan ports 18 on the west edge
009,rxp_lane,depth2_ci,place,63.6,0.0,-9.4,0.099,not run,5861,49.4,STAGING_ENTRIES 2; CI on a clean checkout of 1b494e0; routing layers stored
010,rxp_lane,clock_tree,global route,10.9,0.0,8.9,0,not run,,,SRAMs on own buffers tapped by arrival; HB cells freed; hold repair keeps setup; detailed route stopped on off-track SRAM pins (DRT-0255)
011,rxp_lane,route,detailed route (stopped),-74.6,-140.4,7.1,0,561 after 10 iterations,,,macros on the M4 track grid; scan_en tree; density 0.60; leaf clusters 12 in 20 um; HB4 at every input port
012,rxp_top,clock_tree,place,-326.1,-1065.7,-10.0,0.0993,not run,12102,27.8,placed -326.1 ps on scan_out[18] before the functional setup exemption; lanes hung on the tree land 80 to 240 ps late
013,rxp_lane,pins_off_straps,detailed route (stopped),-940.3,-38804.4,-168.8,0,23703 after the first pass,,,pins keep off the M6 strap tracks; repair cells legalized up to 34 um from their loads in the band between the memory rows
014,rxp_lane,scan_order,global route,-17.5,-90.3,-93.4,0,not run,,,scan chains ordered by clock leaf after the tree: hold cells 7439 to 2838; a clock buffer in the gap between stacked banks routed 364 um
015,rxp_lane,bank_gaps,detailed route (stopped),9.5,0.0,2.4,0,15112 after the first pass,,,no rows between stacked banks; second router pass not ended after 42 minutes and stopped for the RTL change
016,rxp_lane,layer_adjustments,detailed route,-22.6,,5.1,0,0,6896,58.1,revised RTL (10874f0); less M2 and M3 in global route (-34.6 ps there); routed and extracted -22.6 ps; ECO reroute broke down and was stopped
017,rxp_top,lane_feeds,clock tree (repair stopped),-215.3,-19766.3,-134.8,,not run,12332,28.4,lanes fed from the clock port by chains of their own and 7 delay buffers at the port: lanes 12 to 14 ps ahead of the mean flop; placed -92.1 ps on the descriptor limit; figures before repair
018,rxp_lane,eco_signoff,final,7.3,0.0,5.1,0,0,6896,58.1,"ECO by threshold swaps planned in a session of its own: 8 swaps, no reroute; first whole sign-off run: routing, drc and lvs failed on lost router patches (fixed: pass), electrical (slew, output buffers), clocks (leaf slew) and record fail"
019,rxp_lane,port_buffers,final,2.0,0.0,4.8,0,0,7120,51.9,"output buffers, slew margins, 8-sink leaf clusters; 0 markers; whole sign-off fails clocks (54 clock pins over 60 ps, port skew) and electrical (35 slew pins)"
020,rxp_top,first_route,final,-95.0,-358.6,-58.8,0,0,,28.2,"chains in placement order, bounded repair; placed -41.8 ps; 0 markers in 141 min; tree leaves lane 2 67 ps late and scan hops -148 ps hold; whole sign-off started"
021,rxp_top,second_pass,detailed route (stopped),-91.9,-144.3,-94.3,0,not run,,28.7,"tie cell per load, output buffers, lane feeds from the port (lanes 13.5 to 19.5 ps ahead of the mean), scan inputs exempt from functional setup, full-outline lane abstract; placed -65.7 ps; tree -88.5 / -146.6 ps; detailed route stuck at 10% for 60 min at 36 GB and stopped"
022,rxp_lane,clock_ndr,global route (stopped),-14.3,-24.5,-59.8,16,not run,,,"every clock net at twice the width and spacing: overflow on M5 and M6, setup and hold worse than run 019 (+2.7 / +8.9 ps); not kept"
023,rxp_lane,buffer_distance,clock tree (trial),9.2,0.0,6.2,,not run,,,"tree builder repeaters every 30 um: clock pins over 60 ps 45 to 27 (placement estimate), the worst 13 over 80 ps unchanged; not kept"
024,rxp_lane,leaf_split,final,6.1,0.0,2.9,0,0,,,"17 leaf buffers split at 55 ps slow-corner sink slew: clock pins over 60 ps at the tree 45 to 0 (placement estimate); 0 markers in 60 min at 12 threads; routed -12.7 ps, +6.1 ps after 17 swaps"
025,rxp_lane,new_outline,global route,-38.8,-86.4,10.0,0,not run,,54.1,"126.36 x 125 um outline: placed +14.9 ps at 54.1%; delay cell ahead of a BUFx4 port buffer at 607 inputs; global route -152.8 ps until the incremental router was started before the repairs and slew repaired after the reroute"
026,rxp_top,gate_clones,clock tree (trial),,,,,not run,,,"clock gates with port-timed enables cloned into groups of 12 to 64 sinks: port gate enable -162.8 ps unsplit, -246.8 to -298.4 ps split (placement, SS); not kept"
027,rxp_top,wheel_grid,grid (estimate),,,,,not run,,,"M8/M9 mesh 21.6 to 7.2 um and M7 every 5.4 um over the wheel memories, on run 020's database with the sign-off feed points: 2.45% to 1.12% VDD and 2.86% to 0.86% VSS (estimate)"
028,rxp_lane,clock_branches,global route (failed),-97.4,-1758.1,-5.7,28,not run,,54.1,"leaves split by reach (40 um) and port registers retapped to the mean (-24.0 to +25.5 ps at the tree); margin 40 overflowed, a whole reroute after repair left 61 edges; bank 2's logic half in the channel behind its pins"
029,rxp_top,new_outline,clock tree,-43.4,-10068.0,-83.4,,not run,,29.3,"126.36-um lanes: placed -14.2 ps (single port register), -85.1 ps with two entries and one read_slot; tree by query: a tap cloned by the tree builder left record_expired 412 ps early (-299.7 ps), held FIRM and M5 clock RC kept: -43.4 ps on a copy"
030,rxp_lane,narrow_channels,global route (failed),10.4,0.0,,5,not run,,53.8,"macro channels 16.2 to 8.64 um: every bank's connections east of it (bank 2 had 111 of 202 behind its pins); placed +22.2 ps; tree +18.2 / +8.4 ps; a chain end 89.6 ps after the mean; first route 5 overflowing edges, hold repair in the incremental route stopped with GRT-0232 after 75 min"
031,rxp_top,port_entries,global route,-21.8,-29.9,-78.7,0,not run,,29.0,"two port entries with 16 and 8 read slot copies: placed -55.4 ps (axi_wdata); tree by query with taps held FIRM and the M5 clock estimate: +8.5 ps setup, TNS 0, hold -78.4 ps after the tree stage (run 021: -88.5 / -146.6); global route -21.8 ps (axi_wdata) and -78.7 ps hold (ing_header), no overflow"
032,rxp_lane,grt_adjustments,global route,9.9,0.0,9.3,0,not run,,53.8,"run 030's tree with M2 and M3 adjustments 0.4 and 0.3 (were 0.5 and 0.4): first pass 39.4% usage, no overflow; +9.9 ps setup, +9.3 ps hold (fast), no slew or capacitance violation; detailed route started"
033,rxp_lane,route_adjusted,detailed route (stopped),,,,,not run,,53.8,"detailed route of run 032's global route at 10 threads, stopped after its first pass (13,232 markers in 23 minutes) for run 034"
034,rxp_lane,chain_ends,final,6.3,0.0,4.3,0,0,7101.7,53.8,"chains end on a flop within 5 ps of the mean: port registers -25.1 to +20.6 ps after the tree (run 032: up to +89.6); global route +10.0 / +10.1 ps; detailed route 87 minutes to no marker; routed -16.0 ps, 6 threshold swaps to +6.3 ps; sign-off run: clocks and electrical pass"
035,rxp_top,hold_at_pins,global route,-17.8,-73.1,-60.5,0,not run,,29.0,"tree and global route again from run 031's placement on lane 032's views, with a delay cell at each data pin that still misses hold after repair: tree -26.5 / -78.4 ps (the setup repair after it removed cells, now dont_touch), global route -17.8 ps setup, -60.5 ps hold slow (run 031: -21.8 / -78.7), -4.8 ps fast, no overflow"
036,rxp_top,station_regions,placement (not kept),-151.9,-90066.4,-29.0,,not run,,29.3,"station registers placed into their bus-plan regions after a wirelength pass and held FIRM: 0 station misses (run 031: 29), but -151.9 ps placed (run 031: -55.4), on L2 out_ skid into the merge write entries; not kept"
037,rxp_lane,rebuild,final,6.8,0.0,5.7,0,0,7102.4,53.8,"run 034's flow rebuilt by make on a new machine: tree identical, global route +10.5 / +9.9 ps, detailed route 1 h 59 min at 10 threads to no marker, routed -29.0 ps, 24 threshold swaps to +6.8 ps; sign-off run PASS (+6.8 / +5.7 ps, port skew 35.7 ps)"
038,rxp_top,new_grid,detailed route (stopped),-106.8,-3286.6,-18.1,0,not run,,29.0,"committed grid, notch on the row grid and dont_touch hold cells on lane 037's views: placed -82.7 ps (-178.8 on the placed lane's views), tree -53.5 / +0.5 ps after 1,504 hold cells, global route -106.8 ps on ing_data behind three hold cells in series and -18.1 ps hold, no overflow; first detailed-route pass stalled at 10% for 62 min at 39 GB, stopped"
039,rxp_top,hold_resize,global route,-2.5,-2.5,-13.5,0,not run,,29.0,"run 038's placement on lane 037's final views (lane pin target 457.8 ps, was 409.6) with hold cells resized instead of stacked and faster flavours on setup paths: tree -2.4 / -14.6 ps (run 038: -53.5 / +0.5), global route -2.5 ps setup, -13.5 ps hold at fast on ing_data, no overflow"
040,rxp_top,route_holdout,detailed route (cut off),,,,,not run,,29.0,"run 039 routed at 12 threads with 5,905 M8-M9 via arrays held out: first pass 10% after 37 s (run 038: stalled 62 min), 23,826 then 3,765 markers in 59 min, 3,439 at 60% of the third pass at 36-38 GB when the machine was shut down and the build folder lost"
041,rxp_lane,head_rebuild,final,6.8,0.0,5.7,0,0,7102.4,53.8,"lane rebuilt by make from 0ab1710 (hold step, flavour step, ECO via hold-out) on a new machine: every stage gave run 037 figures, detailed route 2 h 51 min at 14 threads (run 037: 1 h 59 min at 10) with the same marker counts per pass; sign-off run PASS (+6.8 / +5.7 ps, port skew 35.7 ps); scan flush 10,449 flops"
042,rxp_top,rebuild,global route (failed),-6.4,-6.4,-24.9,0,not run,,29.0,"top rebuilt by make on lane 041: placed -60.4 ps (lane 3 wheel data_op into walk_bits), tree -6.4 / -24.9 ps (ing_data both sides), 1,087 hold cells and 478 resized; bus plan 29 station misses placed; global route no overflow, setup repair to -3.2 ps, then hold repair stopped with RSZ-3009 at an ingress input buffer whose loads are dont_touch hold cells; no database"
043,rxp_top,grt_reroute,detailed route (cut off),-8.3,-22.7,-17.9,0,"35,729 after the first pass, 5,680 after the second","",,"run 042's tree with RSZ-3009 caught (1,968 hold cells at data pins, 1,682 resized) and a whole reroute at adjustment 0.18 after a congested incremental route: global route no overflow, -8.3 ps setup, -17.9 ps hold fast on ing_data; ingress pin row 92% filled; detailed route passes of 56 and 88 min (run 040: 24 and 35), cut off in the third"
044,rxp_lane,rebuild_three,final,6.3,0.0,4.3,0,0,7101.7,53.8,"lane rebuilt by make from b87f648 on a new machine: stages to global route in 16 minutes at 8 threads, global route +10.0 / +10.1 ps as in run 034 (runs 037 and 041: +10.5 / +9.9), detailed route 1 h 49 min at 10 threads to no marker (a first route was ended in its eighth pass), routed -16.0 ps, 6 threshold swaps to +6.3 ps, hold +4.3 ps at the fast corner; sign-off run PASS (+7.1 / +4.3 ps, port skew 36.3 ps)"
045,rxp_top,port_leaves,global route,-32.1,-44.1,-2.9,0,not run,,29.0,"tree stage with port groups measured by their latest leaf and closed up within 10 ps, the ingress group 20 ps ahead of the mean and clock gates sized for slew, on lane 044's global-route views in a second checkout: ingress bus register -29.1 to -13.2 ps from the mean at the slow corner (run 043: +61), 8 gates sized (lane 1's control gate 379 to 156 ps), tree -22.7 / -6.7 ps, global route with no overflow at -32.1 ps (ing_header into ing_ready_q) and -2.9 ps hold, 236 delay cells at data pins (run 043: 1,968 and 1,682 resized); the pin row's fullest 10-um square still 91%"
046,rxp_top,final_views,global route,-2.0,-3.1,-11.1,0,not run,,29.0,"top built by make from 3a17ba2 on lane 044's final views at 12 threads: placed -137.1 ps (lane 3 control message head into the control muxes' head_ready), 11 clock gates sized, tree stage +0.2 ps setup and -13.7 ps hold at the fast corner (ing_header into ing_ready_q), 1,007 delay cells at data pins and 210 resized; port registers -52.5 to +17.9 ps from the mean at the slow corner (axi leaves early on buffers that also drive buffers); the pin row's fullest 10-um square 91%; a partial placement blockage over the row stopped placement (DPL-0033); global route in 38 min with no overflow at the first route, -2.0 ps setup and -11.1 ps hold at the fast corner, both on ing_data into the parser, 243 delay cells at data pins and 395 resized (run 043: 1,968 and 1,682), pin row 93%"
047,rxp_top,first_full_route,detailed route,-77.0,-15284.0,-23.2,0,0,,29.0,"run 046 routed by make at 12 threads: 34,062 markers after the first pass, 4,900 after the second, 173 after the fourth, none after the seventeenth, 1 h 44 min of detailed route (peak 38.4 GB); extracted: -77.0 ps setup (lane 2 outputs into its output station; lane 2's clock pin 134 ps after its target, lane 0 36, lane 3 30, on feed hops of 110 to 144 ps each; a hold cell driving 326 ps of slew), -23.2 ps hold (into lane 2), axi port registers 70.5 ps early at the slow corner"
048,rxp_top,eco_stage,top ECO (stopped),,,5.0,,"stopped at 60% of the incremental route (4,239 markers), DRT-1231",,,"10_top_eco on run 047's routed database by make, twice at 12 threads and once at 6 (a first, partial version was stopped by hand): lane 0, 2 and 3 feeds lose 1, 4 and 1 delay cells (23.3, 94.8 and 23.6 ps), 5 axi and ingress leaves get clock buffers, slew, setup and hold repair leave no setup miss and +5.0 ps hold (estimate, changed clock nets without wires); the incremental detailed route stopped twice with DRT-1231 on a completion flop's scan enable pin, a route again in the same session grew the markers to 6,766 and was stopped, and the 6-thread run stopped on the same pin and wrote its database for reading"
049,rxp_top,routed_signoff,sign-off (run 047 as routed),-77.0,-12880.0,-23.2,0,"54 (V7.AUX.1, 337 of 1,683 windows)",15035,,"run 047's routed top to final files by hand, whole sign-off run: SIGNOFF FAIL on grid and ir (2,500 supply pins of 1,250 held delay cells on no net; PASS on a patched copy, IR 1.13% VDD, 1.45% VSS), drc (54 V7.AUX.1), slack (-77.0 / -23.2 ps), clocks (port skew 65.8 ps, one register; slew 58.7 ps at TT), electrical (117 slew pins), record; lvs, routing, macros, levels pass; flat -175.4 ps setup slow, -32.6 ps hold fast; scan flush 60,758 flops PASS; latency 9 and 12 cycles"
050,rxp_top,eco_routed,top ECO (routed),-242.1,-1557.7,3.3,,0,,,"10_top_eco by make from e62d2d3 on run 047's routed database at 12 threads: plan and repairs as in run 048; route try 1 stopped with DRT-1231 at 60% of the first pass (net15893), try 2 with that net unrouted stopped in its third pass on another scan enable (net15241), try 3 with every signal wire off and the guides kept routed to no marker in 20 passes (2 h 01 min, 38.4 GB); 25 overhanging V7 arrays taken out, 1,260 held cells' supplies tied; extracted: hold -23.2 to +3.3 ps, port registers -70.5 to -28.9 ps from the mean, lane 2's clock pin +133.6 to +41.2 ps, setup -77.0 to -242.1 ps through a repeater of the stage's slew repair added as HB1xp67 on a net that the repairs timed without wires (EST-0027); the ECO stage after it (swaps) reached -78.9 ps in its first round and was stopped in its second"
051,rxp_top,eco_signoff,sign-off (run 050 to final files by hand),-242.1,,2.7,0,"0 (337 of 1,683 windows)",15045,,"run 050's ECO stage database to final files and GDS by hand, whole sign-off run with lane 044 at 12 threads (52 min): SIGNOFF FAIL on slack (-242.1 ps setup on 30 endpoints through an HB1xp67 repeater of the ECO's slew repair; -23.1 ps output setup), electrical (52 slew, 7 capacitance pins, all wire repeaters of the ECO) and record; grid, ir (1.13% VDD, 1.45% VSS), drc, clocks (port skew 27.9 ps, clock slew 53.9 ps at TT), lvs, levels, routing and 20 more pass; hold met at every corner; flat -299.4 ps setup slow (lane 2's input hold cell at 826.8 ps, up to 1.0 ns of slew at lane pins), -14.8 / -2.4 ps hold, shift passes; scan flush 60,758 flops PASS; latency 9 and 12 cycles; bus plan 89 station misses"
052,rxp_top,eco_parasitics,top ECO session (no route),,,5.0,,not run,,,"the ECO session of 10_top_eco alone on run 047's routed database with run 050's plan, from a030cdd at 3 threads: placement estimate first, then the SPEF less the 8 nets that the plan's edits changed and the 6 that they removed, global router started after the repairs, delay cells out of slew and setup repair; no HB1xp67 slew repeater (run 050: 21), 20 slew buffers (26), 106 resized by setup repair (258), 52 delay cells at data pins (10), 587 cells new or resized (744), 1,240 nets to route (1,675); figures rest on the placement estimate for the changed nets, not routed"
053,rxp_top,slew_views,global route,,,,0,not run,,29.1,"top by make from 8dac493 on lane 044's views with input slew limits at 12 threads: placed -13.2 ps, TNS -68.0 ps (run 046: -137.1 ps), tree stage 0.0 / -27.1 ps, axi port registers -26.9 to +16.1 ps (run 046: -52.5); first global route no overflow, setup repair from -57.3 ps, hold repair stopped with RSZ-3009 at its first endpoint (2,906 endpoints; a tree-stage hold buffer driving only a held delay cell, 949 such nets), 3,070 delay cells at data pins and 3,151 resized, then DRT-9419 in the second setup repair, no database; a trial by hand of f61dc72's retry (11 nets held) gave -17.7 ps setup, -5.9 ps hold, no overflow; the stage by make now runs 7035354's top script (held delay cells freed during hold repair)"
054,rxp_lane,reroute,final,6.3,0.0,4.3,0,0,7101.7,53.8,"lane from its global route again by make at 12 threads after f61dc72 changed the shared global-route script: global route as run 044 (+10.0 / +10.1 ps), detailed route in 1 h 30 min to no marker on run 044's pass counts (peak 19.2 GB), routed -16.0 ps, 6 threshold swaps to +6.3 ps, +4.3 ps hold; whole sign-off run PASS with run 044's figures (port skew 36.3 ps)"
055,rxp_lane,new_machine,final,6.3,0.0,4.3,0,0,7101.7,53.8,"lane by make from 108fb79 on a new machine at 10 threads (lane sources as in run 054): every stage as in runs 044 and 054 (placed +22.2 ps, tree +18.2 ps, global route +10.0 / +10.1 ps, routed -16.0 ps, 6 threshold swaps to +6.3 ps, +4.3 ps hold); detailed route on run 044's pass counts in 3 h 28 min and 30.4 CPU hours beside the function runs and a CI rehearsal (run 054: 1 h 30 min, 15.5 CPU hours); whole sign-off run SIGNOFF PASS at 3 threads with run 044's figures (a first run gave no verdict before the stop); scan flush 10,449 flops in 4 chains PASS"
056,rxp_top,new_rtl,detailed route,-42.4,-1330.6,-11.9,0,0,14939,29.2,"top by make from 821125d (RTL of 913f172 and cfc688c, flow of 108fb79) on lane 055's views at 12 threads: 75,256 cells at synthesis, placed -8.7 ps (TNS -42.1 ps; run 053 on the RTL before: -13.2 ps), tree stage +1.1 / -18.2 ps with 709 balance delay cells and 607 delay cells at data pins, global route in 37 min with no overflow after extra iterations at -15.1 ps (ing_data[67] into the parser's bus register) and -11.2 ps hold (ing_header[0] into u_parser.ing_ready_q), detailed route to 0 markers in 22 passes, 2 h 17 min, 38.7 GB peak, beside function runs at 3 threads; extracted -42.4 ps (lane 3's out_data[61] through a hold cell at 280 ps of slew), -11.9 ps hold; make stopped by hand in the planning session of the top's ECO stage"
057,rxp_top,routed_new_rtl,sign-off (run 056 as routed),-51.7,-1723.0,-6.4,0,"40 (V7.AUX.1, 337 of 1,683 windows)",14939,,"run 056's routed top to final files by hand, whole sign-off run with lane 055 at 12 threads (53 min): SIGNOFF FAIL on grid and ir (848 held delay cells' supply pins on no net), drc (40 V7.AUX.1), slack (-51.7 ps setup on 181 endpoints at ing_data[67], -8.7 ps output setup, -6.4 ps hold at FF), clocks (slew 64.7 ps at TT on one pin; port skew 46.4 ps passes), electrical (1 slew pin) and record; crossings, equiv, rtl, gatesim, lvs, routing and 17 more pass; flat -49.4 ps setup slow, -17.3 / -8.5 ps hold, shift -3.9 ps hold; bus plan 89 station misses; scan flush 60,736 flops in 20 chains PASS; latency 9 and 12 cycles"
058,rxp_lane,control_stage,ECO (routed),5.9,0.0,7.6,0,0,,53.4,"lane of 068e46c (control operations decided beside the pipeline, records with their closing writes, bank reread in held cycles, per-bank drain blocking) by make: placed at 4 threads -2.6 ps (TNS -4.4 ps, core_rst_n through the placer's reset buffers), 33,011 cells, 53.4% (0.538 by the floorplan check; the first control-stage version with a second state write port: 37,020 cells, 57.5%); at 8 threads tree +11.3 / +7.8 ps, global route +10.4 / +10.0 ps with no overflow, detailed route to 0 markers in 16 passes (1 h 55 min, 18.1 GB), routed -20.2 / +7.6 ps, 19 threshold swaps to +5.9 ps; lane_rate: no beat refused in the one-lane cases and in-order batches, sprayed batches 6 of 41,940 (542.9 Gb/s); balanced workload 542.9 Gb/s; final files, views and sign-off not ended at this landing"
059,rxp_lane,arm_port,sign-off (final),7.4,0.0,6.5,0,0,7074.1,53.8,"lane of f32c310 (arm flag through a state table port of its own; head state takes its cycle's writes) with the restitch of fee8fd9 and the ECO stage of af71ada, by make at 8 threads in a worktree build folder: 33,021 cells at synthesis, placed +45.5 ps, 33,450 cells, 53.8% (0.542 by the floorplan check); tree +7.8 / +10.0 ps; global route +6.4 / +8.3 ps, no overflow; detailed route to 0 markers in 14 passes (1 h 48 min, 17.9 GB); routed -14.5 / +6.5 ps; 49 threshold swaps to +7.4 ps, no slew miss at any corner; whole sign-off run SIGNOFF PASS at 6 threads with --record (the first run failed only record); scan flush 10,208 flops in 4 chains PASS; run 058's equiv failure traced to the restitch moving a shared buffer"
060,rxp_top,arm_port,global route,-76.6,-660.1,-68.2,0,,,,"top by make from 3375bad's flow on run 059's lane views at 8 threads (make -o on the lane's views and GDS, which were built in a worktree build folder): placed -4.6 ps (TNS -29.3 ps), 87,104 cells; tree stage -86.6 ps (TNS -940.7 ps), -4.2 ps hold at the fast corner, 603 delay cells; the worst paths run from lane 1's out_ station count into the completion queue's entry clock gates (ENA, 72 ps setup of ICGx2) through 14 levels; global route -76.6 ps (TNS -660.1 ps), -68.2 ps hold, no overflow; make stopped by hand before detailed route, since timing is far from met"
061,rxp_lane,expire_behind_arm,sign-off (final),11.3,0.0,3.7,0,0,,53.5,"lane of 13c97cc (an expire behind an arm issues in the cycle of the arm's state write) by make at 8 threads on a new machine: 32,990 cells at synthesis, placed +73.9 ps, 33,039 cells, 53.5% (0.539 by the floorplan check); tree +10.7 / +9.4 ps; the first global route left one overflowing edge (south pin row, frag_data) and the repairs' incremental route stopped with GRT-0232; rerun with the stage of b23a1b9 (second route 0.05 lower on every layer): +16.8 / +10.0 ps, no overflow; detailed route to 0 markers in 14 passes (3 h 15 min beside 6-thread top experiments, 18.3 GB); routed -3.1 / +3.7 ps; 19 threshold swaps to +11.3 ps, no slew miss; scan flush 10,208 flops in 4 chains PASS; whole sign-off run: see runs/061"
062,rxp_top,completion_free_entry,tree stage (stopped),-58.9,,-43.0,,,,32.7,"experiment, not a make build of record: top of 7d83334 (completion queue entries load while the skid holds a head) on run 061's tree-stage lane views written by hand, worktree build folder, 6 threads: placed -105.6 ps (TNS -46,439.8 ps), 86,106 cells, hold -43.0 ps; worst paths from a skid's head_record through the merge arbitration and the 572-bit write bus select into the write pair entries; tree stage -190.5 ps before repair (TNS -175.4 ns), repair at -58.9 ps after 1 h 45 min when stopped"
063,rxp_top,registered_grant,placement,-59.4,-291.2,-42.7,,,,32.6,"experiment as run 062 on the RTL of 8bdeac7 (registered merge grant): placed -59.4 ps (TNS -291.2 ps), 85,802 cells; worst paths u_ctl_mux.head_msg into each lane's head_ready (lane 3's flop reaches all four lanes' head_ready, so synthesis merged the four equal registers) through the 256-bit walk-bit select (-59.4 ps), the completion error flag lookup into the record pair (-28.5 ps), a wheel's walk_empty (-17.0 ps), ing_header into u_parser.ing_ready_q (-9.1 ps); tree stage stopped by this landing in its hold repair (u_parser.pin_header[0] at -71.8 ps hold before repair), no tree-stage figure"
064,rxp_lane,rebuild,sign-off (final),11.3,0.0,3.7,0,0,6978.7,53.5,"lane of 13c97cc (flow of b23a1b9) built again by make at 8 threads in an empty build folder for the top's final views, after a machine stop took run 061's: every stage with run 061's figures (33,039 cells, 53.5%; placed +73.9 ps, tree +10.7 / +9.4 ps, first global route congested and routed again as in run 061, +16.8 / +10.0 ps; detailed route to 0 markers in 14 passes, 1 h 27 min, 18.3 GB; routed -3.1 / +3.7 ps; 19 threshold swaps to +11.3 ps); views one corner a session from 11_final.odb; whole sign-off run SIGNOFF PASS at 3 threads (29 passed; record matches run 061's figures)"
065,rxp_top,head_copies,tree stage,5.1,0.0,7.9,,,,33.0,"experiment, not a make build of record: top of d1e2103 (each lane's control mux keeps its own head copy; completion error flag looked up per queue head; wheel write bit as two one-hot halves; parser ready with the lane select last) on run 064's tree-stage lane views written by hand, worktree build folder, 6 threads: 83,567 cells at synthesis (21,518 flops), placed +3.3 ps (TNS 0.0 ps), 87,346 cells, -42.4 ps hold; head_ready +5.5 ps (run 063: -59.4 ps), the record error bit +17.9 ps, walk_empty +3.8 ps; tree stage: -187.0 ps before repair, +6.4 ps after setup repair, hold repair of 16,187 endpoints in 10 min, 477 delay cells at data pins, +5.1 ps setup, +7.9 ps hold; global route stopped by hand when run 066 reached it"
066,rxp_top,current_rtl,global route,-5.4,-5.4,-2.3,0,,,33.0,"top of d1e2103 by make (rxp_top-final) at 12 threads on run 064's final lane views: 83,567 cells at synthesis (21,518 flops), placed +15.8 ps (TNS 0.0 ps), 87,350 cells; tree stage 614 balance delay cells, -238.2 ps before repair, hold repair of 16,980 endpoints, 300 delay cells at data pins, +4.0 / -16.9 ps; first global route 43 overflowing edges, second route none; global route -5.4 ps setup (completion read pointer into the released record's error flag) and -2.3 ps hold (ing_header[0] into u_parser.pin_header[0]); early sign-off on the placed database PARTIAL with lock, placement, exceptions, constrained and sdc passed; detailed route 42,445 markers after its first pass, 7,155 after its second and 5,141 after its third (1 h 51 min), stopped by this landing in its fourth"
