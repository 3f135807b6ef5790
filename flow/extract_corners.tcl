# ----------------------------------------------------------------------
# extract_corners.tcl  Extracted parasitics at the slow and fast corners
# ----------------------------------------------------------------------

# Sign-off takes maximum and minimum RC as the nominal rules' capacitance
# times 1.12 and 0.88, with resistance unchanged. Each adjustment extracts
# again from the rules, so the factors do not compound.
proc extract_corners {name} {
  global build_dir platform_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${name}_typ.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build_dir/${name}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $build_dir/${name}_fast.spef
  read_spef -corner slow $build_dir/${name}_slow.spef
  read_spef -corner fast $build_dir/${name}_fast.spef
}
