Release 1.0: make signoff from an empty build folder on a clean checkout
=======================================================================

Release 1.0 is commit 1870a3a, tagged ``v1.0``. It was cloned from the
repository into a new folder, with ``build`` a link to a new, empty folder,
and built with one command, ``make signoff``, under ``/usr/bin/time -v``;
nothing ran beside it but a memory sampler (``free -m`` every 30 s). Then
``signoff run signoff/ldc.toml --release --out build/signoff/ldc.release
-j 14`` ran on the same checkout and build. The checkout stayed clean:
``make signoff`` rewrote ``runs/signoff.csv`` with the same bytes (``git
status`` showed no change), so its figures are those committed.

Host: 15 cores, 47 GiB of memory, no swap configured by the host. A swap
file of 31 GB was set up on the host before the run; it is not part of the
flow. Thread counts as pinned in ``flow/config.mk``: 8 for every stage,
14 (``ROUTE_CORES``) for detailed routing and the ECO stage's router, 14
for the sign-off run.

Verdicts
--------

- ``make signoff``: exit 0, 3 h 17 min 39 s wall time (19:55:51 to
  23:13:31 UTC), ``SIGNOFF PASS ldc: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`` (the record check is not
  applicable with ``--record``), and every own script passed: the
  four-state reset check, scan shift through all 40 chains on the final
  netlist, standby ratio 2.11%, SLVT share 1.6%, starting utilization
  51.5%, clock skew within 10% of the period on every branch at SS and FF
  (main tree 71.1 ps at SS, 50.9 ps at FF), and the hand-off SDC check of
  both modes. Each own check's bad input failed as it must. The PASS and
  FAIL lines of the own scripts are the same lines as in
  ``measure_f7fd743.txt`` (compared with ``diff``).
- ``signoff run --release``: exit 0, 41 min 7 s, ``SIGNOFF PASS ldc: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``; the
  record check compared 38 figures with ``signoff.csv`` and passed
  (``signoff_release_1.0.txt``).

Stages
------

From ``build/ldc/logs/STAGE.time`` (``/usr/bin/time -v``); the sign-off run
and own scripts from the files' times and the make log.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
   * - synthesis
     - 1.2
     - 0.6
   * - floorplan, power grid, grid checks (VDD and VSS)
     - 0.4, 0.2, 0.7 and 0.8
     - 1.2, 0.9, 2.1 and 2.1
   * - global placement, scan, detailed placement
     - 3.6, 0.2 and 1.6
     - 1.4, 0.7 and 1.5
   * - clock tree
     - 7.5
     - 3.1
   * - global route and repair
     - 29.0
     - 5.0
   * - detailed routing, router's own schedule
     - 45.9 (44.3 in the router)
     - 48.9 (48,932,548 kB; the router's own peak 47,786 MB)
   * - ECO stage, 2 rounds
     - 37.1
     - 48.7 (48,700,060 kB)
   * - final, GDS
     - 3.0 and 0.2
     - 4.3 and 0.9
   * - views and layout picture
     - 5.1
     -
   * - sign-off run (``--record``)
     - 40.5
     - about 27.7 in use on the host at most (sampled)
   * - own scripts
     - 20.5
     -
   * - whole ``make signoff``
     - 197.7
     - 48.9

Counts
------

Every count that the stages log is the same as on the build of f7fd743
(``build_f7fd743.rst``), so the flow repeated exactly from an empty folder
on a clean checkout:

- clock tree: 298 shift-path and 1,005 functional hold misses before
  repair, 2,498 hold cells after it;
- global route: 1,401 buffers in 728 nets, 11 TIEHI and 17 TIELO cells,
  584 hold cells, 3,232 hold cells in all;
- detailed routing: 42,798, 6,199, 4,354, 116 and 1 violations after
  passes 0 to 4 (14.7, 16.5, 8.3, 4.0 and 0.6 minutes), then 1 and 0;
- ECO stage: skew trim 81.5 to 71.8 ps at SS with 3 leaf gates swapped;
  round 0 with 6 setup, 2 hold and 7 slew or capacitance misses, one
  router run (128, 70, 70, 0 violations over the whole die); round 1 with
  0, 1 and 0; round 2 with 0, 0 and 0; 0 routing violations.

Memory
------

The 40 GB aim is not met. Detailed routing and the ECO stage's router run
held up to 48.9 GB resident on the 47 GiB host. Swap was in use from
21:02 UTC (the first pass of detailed routing) to the end of the run, at
most 892 MB at a sample, and free memory fell to 182 MB at one sample.
The release run therefore leaned on the hand-added swap file; a run on a
host without any swap is not shown and might have lost the router.
