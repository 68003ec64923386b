name,figure,value
ldc,bench_active_end_ns,99259
ldc,bench_active_start_ns,9445
ldc,bench_beats,68472
ldc,bench_bursts,7280
ldc,bench_copy_open_reads,0
ldc,bench_cycles,121157
ldc,bench_error_beats_sent,8
ldc,bench_fast_frame_cycles,18680
ldc,bench_first_read_after_reset_cycles,141
ldc,bench_frames,56
ldc,bench_frames_in_ring_reset,3
ldc,bench_hit_cycles_per_kpixel,2000
ldc,bench_hit_pixels_measured,38624
ldc,bench_hit_windows,31624
ldc,bench_hit_worst_frame,1
ldc,bench_hit_worst_pixel,1312
ldc,bench_narrow_cycles_per_100_lines_w1,2358
ldc,bench_narrow_cycles_per_100_lines_w12,2442
ldc,bench_narrow_cycles_per_100_lines_w2,2452
ldc,bench_narrow_cycles_per_100_lines_w3,2436
ldc,bench_narrow_cycles_per_100_lines_w4,2435
ldc,bench_narrow_cycles_per_100_lines_w8,2466
ldc,bench_narrow_worst_cycles_per_100_lines,2466
ldc,bench_offset_underflow_cycles,959
ldc,bench_outstanding_peak,40
ldc,bench_pixel_gap_before_ring_reset,439
ldc,bench_pixel_gap_in_ring_reset,411
ldc,bench_reset_outstanding_reads,17
ldc,bench_ring_delay_cycles,2
ldc,bench_ring_fragments,2
ldc,bench_split_bursts,9
ldc,bench_standby_end_ns,14415
ldc,bench_standby_start_ns,4419
ldc,bench_underflow_cycles,0
ldc,cell_area_um2,24626.7
ldc,core_area_um2,82529.8
ldc,die_area_um2,85030.6
ldc,excepted_endpoints,7490
ldc,exceptions,20
ldc,hold_slack_ns,0.005003
ldc,max_delays_ns,10.833
ldc,period_ns,0.833
ldc,power_mw,110.257
ldc,setup_slack_ns,0.002198
ldc,synth_cells,117455
ldc,timed_endpoints,155028
ldc,wire_length_um,1.33045e+06
