# ============================================================================
# extract.tcl
# Parasitics of the eco stage's routed database
# ============================================================================

set build $::env(BUILD)

source flow/scripts/read_kit.tcl

read_kit_lef
read_hardened_lef $::env(LEVEL)
read_db $build/6_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco.spef
