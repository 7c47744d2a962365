read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
}

# a scene for each corner, with the typical-only sram views in every one
define_corners {*}$corners
set libs $kit/lib/NLDM
foreach scene $corners {
    foreach vt $logic_vts {
        read_liberty -corner $scene $libs/asap7sc7p5t_INVBUF_${vt}_${scene}_nldm_220122.lib.gz
        read_liberty -corner $scene $libs/asap7sc7p5t_SIMPLE_${vt}_${scene}_nldm_211120.lib.gz
        read_liberty -corner $scene $libs/asap7sc7p5t_AO_${vt}_${scene}_nldm_211120.lib.gz
        read_liberty -corner $scene $libs/asap7sc7p5t_OA_${vt}_${scene}_nldm_211120.lib.gz
        read_liberty -corner $scene $libs/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $scene $libs/$master.lib
    }
}

# worst setup (max) or hold (min) slack of one corner, in ps
proc corner_slack {scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scene $scene -format end -group_path_count 1
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
