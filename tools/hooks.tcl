proc hook_after_detail_place {} {
  report_failing_paths -format tsv -max_count 200 -file $::out_dir/$::out_name.failing.tsv
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc hook_cts_options {} {
  return [list -max_skew $::cts_max_skew]
}

# The router keeps the nets of a metal-only change to the layers that the
# change may use.
proc hook_eco_net_layers {} {
  set_net_routing -layers $::eco_layers $::eco_nets
}
