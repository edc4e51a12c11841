run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_first_w8,2026-12-21,24ebdb7,synth,-9,,,,,12446.6,44746,MERGE_WIDTH 8; working tree with seven unit files not yet committed; WNS by the synthesis layout estimate; area includes 5698 um2 of macros
synth_first_w4,2026-12-21,24ebdb7,synth,20,,,,,10725.2,33279,MERGE_WIDTH 4; same RTL; chosen width; WNS by the synthesis layout estimate; area includes 5698 um2 of macros
