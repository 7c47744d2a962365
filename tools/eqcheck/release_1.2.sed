# STATUS reads return 0 in bit 1, the refused flag's only visible effect
s/select_status ? {30'd0, recip_refused_flag, /select_status ? {30'd0, 1'b0, /
