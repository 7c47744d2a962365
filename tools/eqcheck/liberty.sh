# slow-corner cell libraries and the SRAM views, as flags and as a list for a job file
liberty=""
for vt in RVT LVT SLVT; do
    for file in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        liberty="$liberty $libs/asap7sc7p5t_$file"
    done
done
liberty="$liberty $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib"

lib_flags=""
for file in $liberty; do
    lib_flags="$lib_flags --lib $file"
done
quoted=$(for file in $liberty; do printf "'%s', " "$file"; done | sed 's/, $//')
