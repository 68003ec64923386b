Runs
====

Each row is a run that reached a stage and decided something. Placement
figures are at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and ideal clocks, since no clock tree is built yet.
Bench figures come from Verilator on the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - standard-cell area (um2)
   * - synthesis at SAMPLE_DEPTH 32
     - 1957535 with the depth set to 32
     - synthesis
     -
     -
     -
     -
     -
     - 116,984 (with 10 macros)
     -
   * - synthesis at SAMPLE_DEPTH 28
     - 4dead31 and later
     - synthesis
     -
     -
     -
     -
     -
     - 116,617 (with 10 macros)
     - 18,424
   * - placement, scan_en timed at 1.2 GHz
     - working tree before de73511
     - placement
     - -806 after repair
     - -6,807,961
     - not run
     - not run
     - not run
     -
     -
   * - placement, scan-enable tree, scan_en held at 0
     - de73511
     - detailed placement
     - +6.0
     - 0
     - not run
     - not run
     - not run
     - 125,337 (taps and macros aside)
     - 22,225
   * - bench, workload with unthrottled prefetch
     - 1526d49
     - RTL simulation
     -
     -
     -
     -
     -
     - underflow 447 cycles
     -
   * - bench, prefetch limited to three tiles in flight
     - 59512cf
     - RTL simulation
     -
     -
     -
     -
     -
     - underflow 0 cycles
     -

Records: ``bench_workload_prefetch.rst`` (the underflow fix) and
``place_scan_enable.rst`` (the scan-enable net). The placed layout is
``ldc_place.png``, its summary ``place_summary.txt`` and its worst path
``place_worst_path.txt``.
