run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,notes
syn_trial,c7c7fcf,synthesis,-29,,,,,17326,113935,NUM_BANKS 6; RTL uncommitted (content 63cde5539699); slack is the synthesis estimate at SS; SLVT 9.2%; equivalent to RTL
syn_trial_nb5,c7c7fcf,synthesis,-23,,,,,15870,102822,NUM_BANKS 5 in a scratch copy of the same RTL; estimate at SS; SLVT 8.9%
syn_trial_nb4,c7c7fcf,synthesis,-24,,,,,14244,89810,NUM_BANKS 4 in a scratch copy of the same RTL; estimate at SS; SLVT 7.4%
syn_trial_nb3,c7c7fcf,synthesis,-19,,,,,12783,78754,NUM_BANKS 3 in a scratch copy of the same RTL; estimate at SS; SLVT 8.4%; nearest to 88000 placed instances
