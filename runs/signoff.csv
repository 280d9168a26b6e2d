name,figure,value
attn_scorer,cell_area_um2,8228.46
attn_scorer,core_area_um2,22281.6
attn_scorer,die_area_um2,22465.7
attn_scorer,excepted_endpoints,0
attn_scorer,exceptions,2
attn_scorer,hold_slack_ns,0.006903
attn_scorer,logic_power_mw,6.97499
attn_scorer,period_ns,1.071
attn_scorer,power_mw,45.5983
attn_scorer,setup_slack_ns,0.00372
attn_scorer,synth_cells,56861
attn_scorer,timed_endpoints,24294
attn_scorer,wire_length_um,490142
attn_scorer_revision_b,cell_area_um2,8241.77
attn_scorer_revision_b,core_area_um2,22281.6
attn_scorer_revision_b,die_area_um2,22465.7
attn_scorer_revision_b,eco_instances,64
attn_scorer_revision_b,excepted_endpoints,0
attn_scorer_revision_b,exceptions,2
attn_scorer_revision_b,hold_slack_ns,0.006414
attn_scorer_revision_b,logic_power_mw,7.00684
attn_scorer_revision_b,period_ns,1.071
attn_scorer_revision_b,power_mw,45.6327
attn_scorer_revision_b,setup_slack_ns,0.00278
attn_scorer_revision_b,synth_cells,56653
attn_scorer_revision_b,timed_endpoints,24358
attn_scorer_revision_b,wire_length_um,492910
attn_slice,bench_pass_interval_cycles,166.9
attn_slice,bench_slice_feed_pct,100
attn_slice,cell_area_um2,4717.68
attn_slice,core_area_um2,19630.5
attn_slice,die_area_um2,19688.2
attn_slice,excepted_endpoints,0
attn_slice,exceptions,2
attn_slice,hold_slack_ns,0.007389
attn_slice,logic_power_mw,7.26422
attn_slice,period_ns,1.071
attn_slice,power_mw,76.4467
attn_slice,setup_slack_ns,0.011761
attn_slice,synth_cells,37421
attn_slice,timed_endpoints,11482
attn_slice,wire_length_um,241744
bermejo_attn,bench_pass_interval_cycles,166.9
bermejo_attn,bench_slice_feed_pct,100
bermejo_attn,cell_area_um2,3588.52
bermejo_attn,core_area_um2,123626
bermejo_attn,die_area_um2,123861
bermejo_attn,excepted_endpoints,96
bermejo_attn,exceptions,26
bermejo_attn,hold_slack_ns,0.006056
bermejo_attn,max_delays_ns,1.071
bermejo_attn,period_ns,1.071
bermejo_attn,power_mw,359.492
bermejo_attn,setup_slack_ns,0.039866
bermejo_attn,synth_cells,16892
bermejo_attn,timed_endpoints,20064
bermejo_attn,wire_length_um,405384
bermejo_attn_revision_b,bench_pass_interval_cycles,187.7
bermejo_attn_revision_b,bench_slice_feed_pct,100
bermejo_attn_revision_b,cell_area_um2,3588.52
bermejo_attn_revision_b,core_area_um2,123626
bermejo_attn_revision_b,die_area_um2,123861
bermejo_attn_revision_b,excepted_endpoints,96
bermejo_attn_revision_b,exceptions,26
bermejo_attn_revision_b,hold_slack_ns,0.006056
bermejo_attn_revision_b,max_delays_ns,1.071
bermejo_attn_revision_b,period_ns,1.071
bermejo_attn_revision_b,power_mw,359.547
bermejo_attn_revision_b,setup_slack_ns,0.039866
bermejo_attn_revision_b,synth_cells,16892
bermejo_attn_revision_b,timed_endpoints,20064
bermejo_attn_revision_b,wire_length_um,405384
