# Library views of the kit for the chosen threshold flavours

set lib_dir $platform/lib/NLDM
set lib_slow {}
set lib_fast {}
set lib_typical {}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]

foreach vt $vt_list {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend lib_slow $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    lappend lib_fast $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$release
    lappend lib_typical $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
  set tag [string map {VT {}} $vt]
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

lappend lef_files {*}$macro_lef
