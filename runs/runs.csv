run,commit,stage reached,LANES,instances,cell area um2,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,notes
synth-1,RTL of 16:40 (uncommitted),synthesis,8,79577,12141,-105,,,,,ideal clocks; gatesyn estimate met by 13 ps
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
