# Bad input for tests/power/run.sh: the workload's activity taken as standby,
# so the ratio comes out near 100%
STANDBY_RUN=workload
STANDBY_FROM=active_start_ns
STANDBY_TO=active_end_ns
