name,figure,value
ldc,bench_active_end_ns,99259
ldc,bench_active_start_ns,9445
ldc,bench_beats,68472
ldc,bench_bursts,7280
ldc,bench_copy_open_reads,1
ldc,bench_cycles,121157
ldc,bench_error_beats_sent,8
ldc,bench_first_read_after_reset_cycles,141
ldc,bench_frames,55
ldc,bench_frames_in_ring_reset,3
ldc,bench_hit_cycles_per_kpixel,2000
ldc,bench_hit_pixels_measured,1119
ldc,bench_offset_underflow_cycles,953
ldc,bench_outstanding_peak,40
ldc,bench_pixel_gap_before_ring_reset,444
ldc,bench_pixel_gap_in_ring_reset,411
ldc,bench_reset_outstanding_reads,17
ldc,bench_ring_delay_cycles,2
ldc,bench_ring_fragments,2
ldc,bench_split_bursts,9
ldc,bench_standby_end_ns,14416
ldc,bench_standby_start_ns,4420
ldc,bench_underflow_cycles,0
ldc,cell_area_um2,24173.9
ldc,core_area_um2,82529.8
ldc,die_area_um2,85030.6
ldc,excepted_endpoints,7392
ldc,exceptions,20
ldc,hold_slack_ns,0.004586
ldc,max_delays_ns,10.833
ldc,period_ns,0.833
ldc,power_mw,108.928
ldc,setup_slack_ns,0.002902
ldc,synth_cells,116781
ldc,timed_endpoints,148860
ldc,wire_length_um,1.32597e+06
