# bands of rows from south to north, each with the module instances whose cells it takes
set guide_bands {
  {input    {u_sample_in.* u_delim_corr.*}}
  {control  {u_engine_a.* u_engine_b.* u_arbiter.* u_burst_ctl.*}}
  {lanes    {u_ffe.*}}
  {slicer   {u_slicer.* u_elastic_buf.*}}
  {core     {u_seed_xfer.* u_cfg_xfer.* u_report_xfer.* u_time_sync.* u_reset_ctl.*}}
}

# the equalizer band is cut into one column a lane, west to east in lane order
set guide_lane_band lanes
set guide_lane_count 32
set guide_lane_registers {{u_ffe.product\[(\d+)\]} {u_ffe.part_low\[(\d+)\]} {u_ffe.part_high\[(\d+)\]}}

# cells of no listed module take the band of most of their neighbours, else this one
set guide_default_band control
