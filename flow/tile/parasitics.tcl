# Extraction alone does not annotate the timer, so the parasitics go through a SPEF file,
# which is read for each loaded corner. An existing file is read as it is when reuse is set.
proc read_extracted_parasitics {spef {reuse 0}} {
  if {!($reuse && [file exists $spef])} {
    if {![info exists ::tile_rcx_corner]} {
      define_process_corner -ext_model_index 0 X
      set ::tile_rcx_corner 1
    }
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
  }
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $spef
    }
  } else {
    log_cmd read_spef $spef
  }
}
