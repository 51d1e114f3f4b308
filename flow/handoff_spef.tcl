source [file dirname [info script]]/platform.tcl

set_thread_count $::env(THREADS)

read_lefs
read_def $::env(FINAL_DEF)

# The technology LEF gives the cuts no resistance, so the kit's values in
# ohms are set on the layers before extraction, as sign-off does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one rules file with one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
