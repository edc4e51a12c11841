run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_first_w8,2026-12-21,bc8a402,synth,-3,,,,,12433.3,44646,MERGE_WIDTH 8; WNS by the synthesis layout estimate; area includes 5698 um2 of macros; equivalent to the RTL
synth_first_w4,2026-12-21,bc8a402,synth,2,,,,,10728.7,33813,MERGE_WIDTH 4 (chosen); WNS by the synthesis layout estimate; area includes 5698 um2 of macros
synth_head_w4,2026-12-21,7a3a999,synth,11,,,,,10657.6,33279,MERGE_WIDTH 4 as the RTL default; merge unit trimmed for W = 4; WNS by the synthesis layout estimate; area includes 5698 um2 of macros
