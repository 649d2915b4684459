run,commit,stage reached,LANES,instances,cell area um2,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,notes
synth-1,RTL of 16:40 (uncommitted),synthesis,8,79577,12141,-105,,,,,ideal clocks; synthesis estimate met by 13 ps
synth-2,RTL of 16:41 (uncommitted),synthesis,6,75732,11649,-82,,,,,LANES sizing point
synth-3,RTL of 16:41 (uncommitted),synthesis,12,84116,12791,-80,,,,,LANES sizing point
synth-4,RTL of 17:20 (uncommitted),synthesis,8,87243,13151,-166,,,,,before the window write-logic gating
place-1,RTL of 17:20 (uncommitted),global placement,8,87243,13151,-23,,,19% of die,,density 0.62 seed 1
place-2,RTL of 17:20 (uncommitted),global placement,8,87243,13151,-8,,,18% of die,,density 0.70 seed 1
place-3,RTL of 17:20 (uncommitted),global placement,8,87243,13151,-105,,,19% of die,,chroma pair moved to the notch face (rejected)
place-4,768c0e5,detailed placement,8,80277,12593,-76.8,-320.5,-12.4,23% of die,,corner blockage 40 um at 40%; density 0.70
synth-5,cbeaba2,synthesis,8,70139,11469,-62,,,,,lane selects registered per lane; write-back and row-buffer registers clock-gated
place-5,cbeaba2 with 65957dd,detailed placement,8,70139,11469,-173.2,-1809.3,-17.7,21% of die,,repair_design only; lane adders left on small cells
place-6,5112534,detailed placement with setup repair,8,70139,11469,+63.3,0,-14.2,21% of die,,setup repair after legalization; 4.2% SLVT; utilization 58.1%
cts-1,5112534 with the clock-tree scripts (uncommitted),clock tree (stopped in hold repair),8,,,-177.3,-3792.7,-135.0,,,macro clock pins hung on the nearest register leaf; macros clocked up to 130 ps after their registers; hold figure before repair
cts-2,5112534 with the clock-tree scripts (uncommitted),clock tree with repair (stopped at the scan_en check),8,,,-70.6,,-15.9,,,macro pins on a BUFx4 at the leaf's parent; hold repair stopped at its buffer limit after 18012 plain buffers
cts-3,5112534 with the clock-tree scripts (uncommitted),clock tree with repair (stopped at the scan_en check),8,,,-69.9,,+3.2,,,macro pins on a BUFx12 two levels above the leaf; 17980 plain hold buffers; a scan_en net of 68 loads
cts-4,5112534 with the clock-tree scripts (uncommitted),clock tree with setup and hold repair,8,98023,15537,-69.8,-69.8,+0.2,,,HB cells freed for hold repair: 11594 hold cells for 5763 ends (about 80% on scan SI hops); the miss is rst_n to po_valid; instances without taps
groute-1,5112534 with the clock-tree scripts (uncommitted),global route,8,98023,15537,-518.4,-18796.2,-28.6,24% of die; 175409 tracks,,M2-M7 at 0.25; tightest at the inner corner (124.3 125.4) at 155%; timing on global-route parasitics; not repaired
place-7,17a254e,detailed placement with setup repair,8,70139,11469,+76.6,0,-14.5,,,same flow as place-6 on the RTL with the write-select naming fix; utilization 58.4%; placed netlist proved equivalent
synth-6,39574a3,synthesis,8,72627,11837,-94,,,,,clamp-once overlap; 48 window positions of 10 bits
cts-5,39574a3 with f17c171 (trial e1),clock tree with repair,8,,,+4.2,0,+2.9,,,chains restitched by clock leaf: 2885 hold cells (11594 before); rst_n timed from the clock; one minute
groute-2,39574a3 with f17c171 (trial e1),global route,8,,,,,,20.9% of die; 179696 tracks,,density 0.70 as committed before this pass
groute-3,39574a3 with 88e77dd (trial h2),global route,8,89791,,-204.5,-7345.6,-41.3,21.0% of die; 163588 tracks,,density 0.90; best of eleven placement and adjustment trials (runs/scan_restitch_and_congestion.rst); timing on global-route estimates
groute-4,39574a3 at LANES 6 (trial l6),global route,6,,,,,,22.2% of die; 199283 tracks,,same S as LANES 8 (utilization 51.0%); fewer lanes do not relieve the elbow
route-1,39574a3 with 88e77dd (trial h2),detailed route (stopped after 20 passes),8,89791,,,,,,63154,shorts and spacing in the elbow; 622955 fill cells; extraction refused the shorts
route-2,443ee50 (trial r2; seed 1),detailed route (the router gave up after its first pass),8,89867,,,,,27.2% of die; 212904 tracks,443713,RTL with the reset bypass cell; the router rests when a start leaves this many violations
cts-7,443ee50 (trial r3; seed 2),clock tree with repair,8,89867,,+20.2,0,+0.7,,,2864 hold cells
groute-5,443ee50 (trial r3; seed 2),global route,8,89867,,-341.1,-6185.4,-23.7,23.0% of die; 174992 tracks,,timing on global-route estimates
route-3,443ee50 (trial r3; seed 2),detailed route (stopped after 20 passes),8,89867,,-327.3,-5278.7,-4.3,,81780,routed design of record; 623671 fill cells; extraction refused the shorts (timing on global-route estimates)
synth-7,e79e72a (not in history),synthesis,8,68116,10649,-223,,,,,band transpose; 17523 flops; 20 clock gates
synth-8,e79e72a (not in history) with LANES = 6,synthesis,6,63291,9964,-100,,,,,LANES sizing point; frame step 139 cycles
synth-9,e79e72a (not in history) with LANES = 12,synthesis,12,72766,11386,-139,,,,,LANES sizing point
groute-x1,e79e72a (not in history) (trial x1),global route,8,68116,10649,-8.7,-17.2,-13.7,1.9% of die; 11458 tracks,,density 0.90; flag store at the centre of the elbow; 1508 hold buffers at the tree
groute-x2,e79e72a (not in history) (trial x2),global route,8,68116,10649,-6.9,,,0.8% of die; 6450 tracks,,density 0.70
groute-x3,e79e72a (not in history) (trial x3),global route,8,68116,10649,-2.8,,,0.8% of die; 6943 tracks,,density 0.60; routability target 0.85
groute-x4,e79e72a (not in history) (trial x4),global route,8,68116,10649,+3.0,,,1.5% of die; 8749 tracks,,density 0.70; flag store on the south edge
groute-x5,e79e72a (not in history) (trial x5),global route,8,68116,10649,+8.4,,,0.9% of die; 6165 tracks,,density 0.70; elbow blockage 70%
groute-x6,e79e72a (not in history) (trial x6),global route,8,68116,10649,+11.3,,,0.7% of die; 6058 tracks,,density 0.70; elbow blockage 60%; flag store on the south edge
synth-10,5ee49aa,synthesis,8,68191,10619,-256,,,,,read multiplexers with one input per band position
place-8,5f8961d (not in history),detailed placement with setup repair,8,68191,10619,+69.3,0,-13.9,,,S 246.24 um; utilization 52.2% at the floorplan
cts-8,5f8961d (not in history),clock tree with repair,8,,,+3.5,0,+2.3,,,1041 hold buffers
groute-6,5f8961d (not in history),global route,8,,,-0.4,-0.4,-8.8,1.1% of die; 7188 tracks,,timing on global-route estimates; detailed routing not started
groute-x7,5ee49aa (trial x7),global route,8,68191,10619,+6.4,,,0.8% of die; 5975 tracks,,density 0.70; elbow blockage 40%; flag store on the south edge
groute-x8,5ee49aa (trial x8),global route,8,68191,10619,+18.9,,,0.7% of die; 4987 tracks,,density 0.60; elbow blockage 50%
groute-x9,5ee49aa (trial x9),global route,8,68191,10619,+45.3,,,0.5% of die; 3604 tracks,,density 0.55; elbow blockage 40%
groute-x10,5ee49aa (trial x10),global route,8,68191,10619,+19.2,,,0.6% of die; 5159 tracks,,density 0.60; elbow blockage 30%
groute-x11,5ee49aa (trial x11),global route,8,68191,10619,-80.0,,-5.4,0.4% of die; 4059 tracks,,density 0.50; elbow blockage 40%
groute-x12,5ee49aa (trial x12),global route,8,68191,10619,+11.7,,-13.5,0.2% of die; 2905 tracks,,density 0.45; elbow blockage 40%
place-9,7f4eb75,detailed placement with setup repair,8,68191,10619,+44.6,0,-13.3,,,density 0.45; elbow blockage 40%
cts-9,7f4eb75,clock tree with repair,8,,,+3.9,0,+4.1,,,1094 hold buffers
groute-7,7f4eb75,global route,8,,,+11.7,0,-13.5,0.2% of die; 2905 tracks,,timing on global-route estimates; detailed routing not started
groute-x13,5ee49aa (trial x13),global route,8,68191,10619,+11.7,,-13.5,2905 tracks,,target density 0.40
groute-x14,5ee49aa (trial x14),global route,8,68191,10619,+18.9,,-7.7,3745 tracks,,one site of padding each side of every cell
groute-x15,5ee49aa (trial x15),global route,8,68191,10619,-23.2,,-4.6,3187 tracks,,elbow blockage 30%
groute-x16,5ee49aa (trial x16),global route,8,68191,10619,-5.9,,-29.2,2926 tracks,,improve_placement after legalization
groute-x17,5ee49aa (trial x17),global route,8,68191,10619,+11.5,,-31.4,5483 tracks,,placement not timing-driven
groute-x18,5ee49aa (trial x18),global route,8,68191,10619,+14.6,,-5.3,311 tracks,,routability target 0.8
groute-x19,5ee49aa (trial x19),global route,8,68191,10619,+16.8,,-17.2,293 tracks,,routability target 0.8; seed 3
groute-x20,5ee49aa (trial x20),global route,8,68191,10619,-50.0,,-5.8,313 tracks,,routability target 0.7
groute-x21,5ee49aa (trial x21),global route,8,68191,10619,-61.7,,-34.9,266 tracks,,routability target 0.75
groute-x22,5ee49aa (trial x22),global route,8,68191,10619,+7.8,,-8.3,250 tracks,,routability target 0.8; port buffers
groute-x23,5ee49aa (trial x23),global route,8,68191,10619,+4.0,,-18.5,346 tracks,,as x22; hub channel blockage 30%
groute-x24,5ee49aa (trial x24),global route,8,68191,10619,+11.4,,-19.2,2830 tracks,,as x22; hub channel blockage 50%
groute-x25,5ee49aa (trial x25),global route,8,68191,10619,+10.7,,+3.4,232 tracks,,as x22; hub channel blocked but for 8-um strips
groute-x26,5ee49aa (trial x26),global route,8,68191,10619,-22.2,,-8.0,1631 tracks,,as x25; seed 3
groute-x27,5ee49aa (trial x27),global route,8,68191,10619,+5.9,,-28.6,325 tracks,,as x25; 5-um strips
groute-x28,5ee49aa (trial x28),global route,8,68191,10619,-3.2,,-12.2,94 tracks,,as x25; arm strip blockage 30%
groute-x29,5ee49aa (trial x29),global route,8,68191,10619,+9.9,,-0.7,123 tracks,,as x25; arm strip blockage 20%
groute-x30,5ee49aa (trial x30),global route,8,68191,10619,+13.0,,-5.2,388 tracks,,as x28; seed 3
groute-x31,5ee49aa (trial x31),global route,8,68191,10619,-4.7,,-3.4,45 tracks,,as x28; routability target 0.75
groute-x32,5ee49aa (trial x32),global route,8,68191,10619,+3.7,,-12.7,281 tracks,,as x31; seed 3
groute-x33,5ee49aa (trial x33),global route,8,68191,10619,+28.6,,-2.0,56 tracks,,as x28; routability target 0.7
groute-x34,5ee49aa (trial x34),global route,8,68191,10619,+14.0,,-3.5,59 tracks,,as x31; arm strip blockage 20%
groute-x35,5ee49aa (trial x35),global route,8,68191,10619,+7.5,,-15.4,87 tracks,,as x31; corner blockages 30%
groute-x36,5ee49aa (trial x36),global route,8,68191,10619,+14.2,,-6.5,30 tracks,,as x31; elbow blockage 50%
groute-x37,5ee49aa (trial x37),global route,8,68191,10619,+25.6,,-14.0,28 tracks,,as x31; elbow blockage 60%
groute-x38,5ee49aa (trial x38),global route,8,68191,10619,+10.4,,-11.0,46 tracks,,as x31; elbow and corner blockages 50%
groute-x39,5ee49aa (trial x39),global route,8,68191,10619,+1.4,,-10.7,30 tracks,,as x37; routability target 0.7
groute-x40,5ee49aa (trial x40),global route,8,68191,10619,+13.4,,+4.0,38 tracks,,as x31; elbow blockage 70%
groute-x41,5ee49aa (trial x41),global route,8,68191,10619,+6.0,,-8.6,44 tracks,,as x37; seed 5
place-10,753419d,detailed placement with setup repair,8,68191,10619,+60.8,0,-13.4,,,routability target 0.75; hub channel and arm strip blockages; 457 port buffers
cts-10,753419d,clock tree with repair,8,,,-2.3,-2.3,+5.2,,,737 hold buffers
groute-8,753419d,global route,8,,,-4.7,-4.7,-3.4,45 tracks,,0.0% of the die above 100%
route-4,753419d,detailed route,8,,,+9.4,0,+1.9,,0 router violations,flow's own extraction; 24 s on 8 threads
signoff-2,753419d with the feed points of e1f5ca2,whole sign-off,8,68184,12911,+39.7,,+3.5,,437 DRC markers,SIGNOFF FAIL: IR 3.31%; DRC 2 rules; rtl check killed for memory; stale pending rows
signoff-3,9595978,whole sign-off (recorded),8,68184,12911,+39.7,,+3.5,45 tracks,437 DRC markers,SIGNOFF FAIL: rtl killed for memory; IR 3.31%; DRC 2 rules; 0 router violations
groute-x42,9595978 (trial),global route,8,68184,,+60.8,,,7 tracks,,placement of signoff-3; 15% kept on M5 to M7 in place of 25%
place-11,e08acf2 (run a),detailed placement with setup repair,8,68184,,+77.0,0,,,,M2 end caps on the rail stacks; 15% kept on M5 to M7
groute-9,e08acf2 (run a),global route,8,,,,,,12 tracks,,
route-5,e08acf2 (run a),ECO,8,,,+13.7,0,+4.6,,0 router violations,ECO hold -2.0 to +4.6 ps with 394 cells
groute-10,e08acf2 (run b),global route,8,,,,,,4 tracks,,M6 0.416 at 5.94 um; M7 at 4.86 um; four-cut stacks
route-6,e08acf2 (run b),detailed route,8,,,+19.6,0,+2.2,,21288 router violations,V6 cut and M6 spacing on the supply nets; grid not kept
groute-11,e08acf2 (run c),global route,8,,,,,,8 tracks,,as run b with the planned scan_en tree
place-12,e08acf2 (run d),detailed placement with setup repair,8,68184,,+63.3,0,-13.5,,,M6 0.288 at 4.86 um; scan_en tree 6 levels
groute-12,e08acf2 (run d),global route,8,,,,,,8 tracks,,eight horizontal edges; five in the elbow
route-7,e08acf2 (run d),ECO,8,,,+35.1,0,+0.9,,0 router violations,no repair needed at a margin of 0
groute-x43,e08acf2 (run e),global route,8,68184,,+60.9,,,42 tracks,,padding on the eight-input multiplexer cells; not kept
cts-11,e08acf2 (run d),clock tree with repair,8,,,+2.0,0,+5.3,,,564 hold cells; planned scan_en tree in 6 levels
cts-12,c64b334 (run f),clock tree with repair,8,,,+11.8,0,+3.3,,,689 hold cells; scan-out port buffers kept at the restitch
groute-13,c64b334 (run f),global route,8,,,,,,0 tracks,,first route with no overflow
route-8,12c22cd (run g),ECO,8,,,+25.1,0,+9.4,,0 router violations,ECO hold margin 5 ps: 737 cells; layout of signoff-4
signoff-4,a6f9928,whole sign-off (recorded),8,68184,12813,+39.0,,+9.0,0 tracks,0 DRC markers,SIGNOFF FAIL: routing 381 M2 end-of-line keepout markers at the stack end caps; ir 2.80%/2.84% and drc clean but failed on stale pending rows; rtl passed
route-9,1684296 (run h),ECO,8,,,+24.8,0,+10.9,5 tracks,0 router violations,M2 keepouts beyond the stack end caps; place WNS +65.0; ECO 483 cells; layout of signoff-5
routing-h,1684296 (run h),sign-off routing only,8,,,,,,,0 routing markers,the keepout markers of signoff-4 gone; only the stale pending row failed
clock-h2,1684296 (run h),trial on the routed database,8,,,+20.9,,-17.0,,,repair of the routed tree judged by worst slack: round undone (hold); clk pair skew 38.0 ps stays
clock-h3,1684296 (run h),trial on the routed database,8,,,,,,,,clk trunk buffers all BUFx12: pair skew 44.3 ps SS and 49.1 ps FF (from 38.0 and 19.5); not kept
signoff-5,1684296,whole sign-off (recorded),8,68184,12804,+37.3,,+10.8,5 tracks,0 DRC markers,SIGNOFF FAIL: ir VDD 3.61% at two macro clock buffers on one rail end; routing 0 markers; 26 passed
route-10,758dac7 (run i),ECO,8,,,+25.7,0,+10.9,10 tracks,0 router violations,macro clock buffers on VDD stack columns; 656 hold cells at the tree; ECO 543 cells; layout of signoff-6
ir-i,758dac7 (run i),sign-off ir only,8,,,,,,,,IR drop 2.80% VDD and 2.85% VSS
clock-i4,758dac7 (run i),trial on the routed database,8,,,,,,,,drivers of the two trunk nets loaded by macro clock buffers sized to BUFx12: clk pair skew 39.4 to 32.3 ps at SS; not kept
clock-x5,17a6441 (scratch flow; not committed),ECO,8,,,+17.2,0,+10.2,,0 router violations,macro clock buffers created before the tree: clk pair skew 22.6 ps SS and 17.2 FF; 1844 hold cells at the tree (662 in run i)
signoff-6,016406b (run i),whole sign-off (--release),8,68184,12836,+49.1,,+10.9,10 tracks,0 DRC markers,SIGNOFF PASS under the release bars: 29 passed; IR 2.80%/2.85%; record check passed; project checks: check-clock fails (39.4 ps)
synth-11,04c961e,synthesis,8,54868,9206,-228,,,,,clock-gated arrays: 554 gates; same figures at 3a4055c
route-11 (run j),5ed90cf,ECO,8,,,+16.8,0,+10.6,159 tracks,0 router violations,BUFx12 at every gated root; 1596 hold cells; clk pair skew 25.9/28.3 ps SS
route-12 (run k),fc6cdcf (trial flow on run j's placement),ECO,8,,,+12.4,0,+11.1,137 tracks,0 router violations,BUFx4 roots; 1212 hold cells; clk pair skew 26.2/26.8 ps SS and 16.5/17.0 FF
route-13 (run l),3a4055c,ECO,8,,,+16.6,0,+11.2,15 tracks,0 router violations,registers in generate blocks; place WNS +57.3; 1691 hold cells; clk pair skew 22.0/30.7 ps SS; layout of signoff-7 and signoff-8
signoff-rtl-x,fc6cdcf,whole sign-off (recorded; stopped),8,54861,,,,,,,rtl check error: ten arrays written from different gated clocks read as unmapped multi-clock memories; stopped after 21 checks
signoff-7,3a4055c (run l),whole sign-off (recorded),8,54861,11851,+29.7,,+11.0,15 tracks,0 DRC markers,SIGNOFF PASS: 28 passed; power 76.2 mW; project checks 15 of 16 (check-clock 30.7 ps)
signoff-8,c35b30f (run l),whole sign-off (--release),8,54861,11851,+29.7,,+11.0,15 tracks,0 DRC markers,SIGNOFF PASS under the release bars: 29 passed; record check 17 of 17; project checks: check-clock fails (30.7 ps)
route-14 (run m),4cb44ae,ECO,8,56132,,+34.9,0,+7.8,4 tracks,0 router violations,lanes' first carry-save form; place WNS +47.1; 1196 hold cells; clk pair skew 25.5/25.8 ps SS and 20.1/16.9 FF; 56132 instances over the 56000 target
route-14-rounds,4cb44ae (trial),global route,8,,,,,,4 tracks,,global_route with up to 100 rounds: the router ends after round 6 whatever the limit; not kept
route-14-skew10,4cb44ae (trial),ECO,8,,,+34.9,0,+7.8,4 tracks,,tree skew limit 10 ps: same tree and layout as run m; not kept
route-14-target70,4cb44ae (trial),ECO,8,,,+26.8,0,+11.0,5 tracks,,routability target 0.70; place WNS +51.9; 1268 hold cells; not kept
route-14-elbow50,4cb44ae (trial),ECO,8,,,+27.5,0,+9.2,2 tracks,,elbow blockage 50%; place WNS +77.5; 1755 hold cells; not kept
synth-12,3116fbf,synthesis,8,54458,9197,-147,,,,,lanes' final carry-save form: 17459 flops; 554 gates
route-15 (run n),3116fbf,ECO,8,,,+22.2,0,+10.8,18 tracks,0 router violations,place WNS +58.9; 2226 hold cells; clk pair skew 22.6/25.8 ps SS and 20.9/21.4 FF; layout of signoff-9 and signoff-10
route-15-readgates,3116fbf with a read gate per lane (trial; not committed),placement,8,54708,,,,,,,stopped at placement: scan_en tree inverter at 116% of its slew limit; with INVx8 and INVx13 allowed still 95% on INVx13 against 90%
signoff-9,3116fbf (run n),whole sign-off (recorded),8,54451,11866,+35.8,,+10.7,18 tracks,0 DRC markers,SIGNOFF PASS: 27 passed (lock not applicable); power 75.8 mW; project checks 15 of 16 (check-clock 25.8 ps SS / 21.4 ps FF)
signoff-10,57eaee3 (run n),whole sign-off (--release),8,54451,11866,+35.8,,+10.7,18 tracks,0 DRC markers,SIGNOFF PASS under the release bars: 29 passed; record check 17 of 17; project checks: check-clock fails (25.8 ps SS / 21.4 ps FF)
cts-t4,3116fbf (trial flow on run n's placement; not committed),clock tree,8,,,,,,,,gate copies per 16 registers within 30 um on ICGx4 and no tree below a gate: 8 cells from the pin; 502 tree buffers; 564 hold cells; mean insertion 385 ps SS
cts-m4,4cb44ae (trial flow on run m's placement),clock tree,8,,,,,,,,t4 settings with the macro lead asked of the builder: 12 to 15 cells; 512 ps mean at SS; 1563 hold cells
cts-x3,3116fbf (trial flow),clock tree,8,,,,,,,,macro lead by structure (feed through a BUFx4 three levels up): 8 cells; 571 hold cells; run m's placement 7 cells and 352.6 ps against 346.9
route-16 (run o),3116fbf (trial flow),ECO,8,,,+44.4,0,+9.9,5 tracks,0 router violations,first routed tree of the note: clk pair skew 31.3/26.6 ps SS; 739 hold buffers at the ECO; clock power 7.71 mW (signoff --only power)
route-16-ndr,3116fbf (trial flow),ECO,8,,,+46.9,0,+9.7,8 tracks,,double width and spacing on every tree level: pair skew 24.8/24.1 ps SS; not kept
route-16-rules,3116fbf (trial flow),ECO,8,,,+64.8,0,+9.9,9 tracks,,extraction rules read before the tree: pair skew 19.6/21.7 ps SS; 1470 hold buffers at the ECO
route-16-leaf,3116fbf (trial flow),ECO,8,,,+63.9,0,+9.9,9 tracks,,leaf buffers resized at the ECO toward the mean arrival: pair skew 24.5/21.6 ps SS; not kept
route-16-below,3116fbf (trial flow),ECO,8,,,+40.9,0,+9.5,4 tracks,,one BUFx4 level below gates of up to 64 registers: pair skew 29.9/31.2 ps SS; not kept
route-16-oD,3116fbf (trial flow),ECO,8,,,+37.6,0,+9.6,10 tracks,,copies of 32 registers within 50 um on ICGx5 (953 gates): clock power 6.87 mW; pair skew 26.4 ps SS; not kept
route-16-chains,3116fbf (trial flow),ECO,8,,,+46.7,0,+5.5,21 tracks,,shift chains kept on one copy: 1600 gates; pair skew 23.2/21.3 ps SS; not kept
route-17 (run p),13e8b79,ECO,8,,,+49.6,0,+5.3,7 tracks,0 router violations,fixed trunk head and hold end by end at the ECO: 8 cells; 690/12 hold cells; pair skew 19.5/20.3 ps SS; clock power 7.25 mW
route-17-m,13e8b79 on run m's netlist (4cb44ae),ECO,8,,,+61.8,0,+5.0,6 tracks,0 router violations,8 cells; mean insertion 329.0 ps SS against 341.6 on run p
route-18 (run q),4dd5b77,ECO,8,,,+58.6,0,+5.3,11 tracks,0 router violations,groups of eight or fewer kept whole: 9 cells; 699/1 hold cells; pair skew 19.1/17.4 ps SS and 12.0/15.6 FF; clock power 7.33 mW; clock power short of the release's 15%
route-18-m,4dd5b77 on run m's netlist (4cb44ae),ECO,8,,,+67.6,0,+5.2,3 tracks,0 router violations,8 to 9 cells; mean insertion 326.9 ps SS against 356.4 on run q
signoff-11,4dd5b77 (run q),whole sign-off (recorded),8,54451,,+56.7,,+5.4,11 tracks,0 DRC markers,SIGNOFF PASS: 27 passed (lock not applicable); power 74.85 mW; project checks 17 of 17; not released (clock power 10.4% below release 1.1)
route-19 (run r),60b9652,ECO,8,,,+61.5,0,+4.9,13 tracks,0 router violations,copies of up to 24 registers within 40 um on ICGx5: 1160 gates; 8 to 9 cells; 505 tree buffers; 775/15 hold cells; pair skew 16.8/19.9 ps SS and 14.3/16.8 FF
route-19-m,60b9652 on run m's netlist (4cb44ae),ECO,8,,,+41.3,0,+5.1,3 tracks,0 router violations,1142 gates; 8 to 9 cells; 371 tree buffers; 603/4 hold cells; mean insertion 350.6 ps SS against 351.2 on run r; pair skew 19.9/19.1 ps SS and 15.5/19.1 FF
signoff-12,60b9652 (run r),whole sign-off (recorded),8,54451,11442,+58.4,,+4.2,13 tracks,0 DRC markers,SIGNOFF PASS: 27 passed (lock not applicable); power 74.42 mW; clock power 6.91 mW (-15.5% against signoff-9); project checks 17 of 17; hold at FF +4.2 ps led to run s
route-20 (run s),8d92333,ECO,8,,,+61.5,0,+10.0,13 tracks,0 router violations,run r with the ECO's hold margin at 10 ps: 321 delay cells at the ECO; tree as run r; check-handoff failed (SS and TT model sessions -0.66 and -0.16 ps at scan_in[4]'s chain head); its record run was stopped
route-21 (run t),bb740ec,ECO,8,,,+52.5,0,+10.0,13 tracks,0 router violations,run s with a delay cell at each of 21 register pins that an input reaches with under 5 ps of hold without the input drivers: 342 cells at the ECO; hand-off model sessions' hold +6.13/+9.06/+8.85 ps; layout of the release
signoff-13,bb740ec (run t),whole sign-off (recorded),8,54451,11461,+56.1,,+8.1,13 tracks,0 DRC markers,SIGNOFF PASS: 27 passed (lock not applicable); power 74.43 mW; clock power 6.91 mW (-15.5% against signoff-9); project checks 17 of 17; clk pair skew 16.8/19.9 ps SS and 14.3/16.8 FF
signoff-14,ae3d615 (run t),whole sign-off (--release),8,54451,11461,+56.1,,+8.1,13 tracks,0 DRC markers,SIGNOFF PASS under the release bars: 29 passed; lock 3 of 3; record check 17 of 17; project checks 17 of 17; release 1.2
route-22 (run u),507c5f0,ECO,8,54399,,+50.2,0,+10.0,14 tracks,0 router violations,the RTL with the store-count and input-error mends on release 1.2's flow: 202 cells at the ECO (177 ends, 25 inputs); partial sign-off passed with +54.0 ps setup at SS and +5.1 ps hold at FF (pi_side[3] into u_in.side0[3])
route-23 (run v),8d2fcaa,ECO,8,54399,,+50.2,0,+10.0,14 tracks,0 router violations,run u with 10 ps of input hold at the ECO: 337 cells (177 ends, 160 inputs); sign-off hold at FF +7.8 ps on an inner path; the record run rebuilt its DEF byte for byte
signoff-15,6a226c4 (run v),whole sign-off (recorded),8,54399,11419,+53.9,,+7.8,14 tracks,0 DRC markers,SIGNOFF PASS: 27 passed (lock not applicable); workload on the I frame picture: 124.79 cycles per macroblock; power 74.06 mW; clock power 6.66 mW; project checks 16 of 17 (check-clock: clk pair skew 20.9/26.4 ps SS and 21.1/26.1 FF); hand-off check passed
route-24 (run w),a991fc1,ECO,8,54399,,+61.0,0,+10.0,7 tracks,0 router violations,leaf balance of the clock stage (1239 gate copies of which 564 DC; 22 lift cells); ECO 507 cells (429 ends; 74 inputs); clk pair skew 17.8/13.9 ps SS and 12.4/12.5 FF
signoff-16,a991fc1 (run w),whole sign-off (recorded),8,54399,11724,+66.4,,+3.9,7 tracks,0 DRC markers,SIGNOFF PASS: 27 passed (lock not applicable); power 76.15 mW; clock power 8.68 mW (+2.0 against signoff-15); project checks 17 of 17; clk pair skew 17.8/13.9 ps SS and 12.4/12.5 FF
