run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_first_w8,2026-12-21,bc8a402,synth,-3,,,,,12433.3,44646,MERGE_WIDTH 8; WNS by the synthesis layout estimate; area includes 5698 um2 of macros; equivalent to the RTL
synth_first_w4,2026-12-21,bc8a402,synth,2,,,,,10728.7,33813,MERGE_WIDTH 4 (chosen); WNS by the synthesis layout estimate; area includes 5698 um2 of macros
synth_head_w4,2026-12-21,7a3a999,synth,11,,,,,10657.6,33279,MERGE_WIDTH 4 as the RTL default; merge unit trimmed for W = 4; WNS by the synthesis layout estimate; area includes 5698 um2 of macros
place_w4,2026-12-21,226c5c4,place,46.7,0,-10.3,3,,11899,,SS setup and FF hold with ideal clocks; overflow is the placement report's single-pass global route (M6 at buffer A's pin edge)
route_flush,2026-12-21,226c5c4,route,25.6,0,10.7,0,16,12124,,slack at global route; 16 router markers at the boundaries of flush-stacked macros (M4 access to rd_out[0] and clk)
route_gap,2026-12-21,9a5f17c,final,51.6,0,9.5,0,0,12123,37749,0.432 um between stacked macros; extracted slack (SS setup; FF hold); cells exclude fill and taps; 56% utilization
route_scan,2026-12-21,070a01e,final,15.7,0,9.7,0,0,12143,38119,output port buffers and scan-port hold against both clocks added after the tree; extracted slack of the flow
signoff_first,2026-12-21,070a01e,signoff,19.7,0,9.5,0,0,12036,38119,SIGNOFF FAIL: structure (9 constant read-data bits); crossings (shift-mode reset entry); goals (latency 3941 and chunk 4453 cycles); record; IR drop 1.15%; 77.1 mW
signoff_second,2026-12-21,30e49dd,signoff,19.7,0,9.5,0,0,12036,38119,SIGNOFF OPEN: only the goals set for merge width 8 are open (pending); recorded in runs/signoff.csv
signoff_rebuild,2026-12-21,5381fd6,signoff,19.7,0,9.5,0,0,12036,38119,make signoff from the flow's stage hashes: layout rebuilt from synthesis to GDS with identical figures; SIGNOFF OPEN (29 passed; goals open); views rebuilt and held equal; scan swap case fixed after
