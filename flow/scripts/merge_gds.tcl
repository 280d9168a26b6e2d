# ============================================================================
# merge_gds.tcl
# GDS of a level from its DEF and its partitions' GDS
# ============================================================================

# The revision B top keeps the revision A layout, so only its stream is
# merged again, with the partitions found beside its build folder.
set level $::env(LEVEL)
set build [file normalize $::env(BUILD)]

source flow/scripts/read_kit.tcl

set partitions [expr {[dict exists $hardened_blocks $level] ? [dict get $hardened_blocks $level] : {}}]

# Technology file beside the DEF
# KLayout reads the technology file's LEF paths from the DEF's folder.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
foreach partition $partitions {
  lappend lef_files [file normalize [hardened_view $partition .lef]]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $build

# Stream with the cells' and partitions' layouts
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds
}
foreach partition $partitions {
  lappend gds_files [file normalize [file dirname $build]/$partition/6_final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
cd $build
exec klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/gds_merge.log
puts "GDS of $level written, [file size $build/6_final.gds] bytes"
