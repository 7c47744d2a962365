release,commit,rtl,layout,runs
1.0,cce4249,rtl/ of the commit,build/flow/final.def,R10 R11
1.1,ab27b66,rtl/ of 1.0 with eco/1.1/stats_registers.patch,build/eco/final.def,R14 R15
1.2,68c4ae2,rtl/ of 1.1 with eco/1.2/recip_refused.patch,build/metal/final.def,R16 R17
1.3,9b4b500,rtl/ of 1.2 (unchanged),build/metal/final.def and build/flow_1200/final.def,R20 R21 R22
1.4,883882f,rtl/ of 1.2 with eco/1.4/lanes_define.patch (DRAVA_LANES=4 for drava_l4),build/metal/final.def and build/flow_1200/final.def and build/flow_l4/final.def,R23 R24 R25 R26 R27 R28
1.5,d2dd5fa,rtl/ of 1.4 (tb/ with eco/1.5/lanes_wait_tb.patch),build/metal/final.def and build/flow_1200/final.def and build/flow_l4/final.def,R29 R30 R31 R32 R33
1.6,79696df,rtl/ of 1.5 with eco/1.6/low_power_rtl.patch (DRAVA_LOW_POWER for drava_lp),build/metal/final.def and build/flow_1200/final.def and build/flow_l4/final.def and build/flow_lp/final.def,R34 R35 R36 R37
1.7,7db3fa4,rtl/ of 1.6 (unchanged),build/metal/final.def and build/flow_1200/hold_eco/final.def and build/flow_l4/final.def and build/flow_lp/final.def,R38 R39 R40
1.8,5b50d9e,rtl/ of 1.7 with eco/1.8/register_handshake_rtl.patch (tb/ with eco/1.8/handshake_tb.patch),build/flow/final.def and build/flow_1200/final.def and build/flow_l4/final.def and build/flow_lp/final.def,R41 R42
