proc hook_after_detail_place {} {
  report_failing_paths -format tsv -max_count 200 -file $::out_dir/$::out_name.failing.tsv
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc hook_cts_options {} {
  return [list -max_skew $::cts_max_skew]
}
