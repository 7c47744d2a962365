source flow/settings.tcl
set metal $build_root/metal
read_db $build_root/eco/final.odb
set block [ord::get_db_block]

# every spare cell of the fix and the tie net of its group are dont_touch, so they are freed first
set spares {}
set touched {}

# connect one pin to a net, which is new where its name begins with the fix's prefix, else a net of release 1.1
proc connect {cell pin name} {
    global block spares touched
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "metal fix: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal fix: no pin $pin on $cell"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match u_regs.recip_refused_* $name]} {
            error "metal fix: no net $name in release 1.1"
        }
        set net [odb::dbNet_create $block $name]
    }
    if {[string match spare_* $cell]} {
        dict set spares $cell 1
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched $name 1
}

# the spares come from groups whose tie nets, like every net that the fix taps, are routed no higher than M5, so
# that the fix leaves V5 and the layers above as they were

# flag register
# the spare flop of spare_g28 on the ungated leaf net 0.6 um from its clock pin, which is routed on M3 and below,
# with scan enable and scan input left on the tie, so it stays out of the chains like the reset synchronizer
connect spare_g28_sdfhx1_0 CLK clknet_leaf_75_clk
connect spare_g28_sdfhx1_0 D u_regs.recip_refused_next
connect spare_g28_sdfhx1_0 QN u_regs.recip_refused_flag_n
connect spare_g28_invx1_0 A u_regs.recip_refused_flag_n
connect spare_g28_invx1_0 Y u_regs.recip_refused_flag

# set term, a RECIP write executed while a job is open
# eco_net7544 is NOT busy (jobs_open zero), buffered for the read mux of bit 0, and _013578_ is NOT write_recip, a
# term of the response_error register's input
connect spare_g28_nor2x1_0 A eco_net7544
connect spare_g28_nor2x1_0 B _013578_
connect spare_g28_nor2x1_0 Y u_regs.recip_refused_set

# select_status, address bits 11:2 all zero, is eco_012936, on a branch of the read mux of response_rdata[0]
# the fix takes it through the spare buffer beside its driver, so that the bit 0 read path keeps its load
connect spare_g03_bufx2_0 A eco_012936
connect spare_g03_bufx2_0 Y u_regs.recip_refused_select

# clear term, a STATUS write executed with bit 1 of the held write data at 1
# _013484_ is NOT (execute AND request_write) and _001024_ is the inverted output of u_ahb.request_wdata[1]
connect spare_g26_nor2x1_0 A _013484_
connect spare_g26_nor2x1_0 B _001024_
connect spare_g26_nor2x1_0 Y u_regs.recip_refused_clear_write
# hold term, the flag AND NOT clear
connect spare_g28_aoi21x1_0 A1 u_regs.recip_refused_clear_write
connect spare_g28_aoi21x1_0 A2 u_regs.recip_refused_select
connect spare_g28_aoi21x1_0 B u_regs.recip_refused_flag_n
connect spare_g28_aoi21x1_0 Y u_regs.recip_refused_hold

# next state, (set OR hold) AND NOT core_reset, where eco_net7620 is a buffered core_reset
connect spare_g28_nor2x1_1 A u_regs.recip_refused_set
connect spare_g28_nor2x1_1 B u_regs.recip_refused_hold
connect spare_g28_nor2x1_1 Y u_regs.recip_refused_next_n
connect spare_g03_nor2x1_0 A eco_net7620
connect spare_g03_nor2x1_0 B u_regs.recip_refused_next_n
connect spare_g03_nor2x1_0 Y u_regs.recip_refused_next

# read data bit 1
# response_rdata[1] loads NOT (t1 AND t2) in an execute cycle, where t1 and t2 are the two halves of its read mux,
# both 1 for a STATUS read in release 1.1. The flag joins t1, whose path from the held address had about 75 ps more
# slack than that of t2 at SS in release 1.1, at input B of its AND5 (eco_053324), the net eco_012988, which is
# routed on M3 and below, so the bounded crossing into the register keeps its worst path through t2.
connect spare_g03_invx1_0 A eco_012988
connect spare_g03_invx1_0 Y u_regs.recip_refused_term_n
connect spare_g03_aoi21x1_0 A1 u_regs.recip_refused_select
connect spare_g03_aoi21x1_0 A2 u_regs.recip_refused_flag
connect spare_g03_aoi21x1_0 B u_regs.recip_refused_term_n
connect spare_g03_aoi21x1_0 Y u_regs.recip_refused_term
connect eco_053324 B u_regs.recip_refused_term

# the fix's spares and the tie nets are dont_touch again
foreach cell [dict keys $spares] {
    [$block findInst $cell] setDoNotTouch 1
}
foreach group {spare_g03 spare_g26 spare_g28} {
    [$block findNet ${group}_low] setDoNotTouch 1
}

# every touched net is routed again, and no other
set file [open $metal/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $file $name
}
close $file
puts "metal fix: [dict size $spares] spare cells, [dict size $touched] nets to route again"

write_db $metal/1_fix.odb
write_def $metal/1_fix.def
