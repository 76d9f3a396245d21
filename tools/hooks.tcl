proc hook_after_detail_place {} {
  report_failing_paths -format tsv -max_count 200 -file $::out_dir/$::out_name.failing.tsv
}

