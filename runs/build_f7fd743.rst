Build from an empty folder through the ECO stage
================================================

One build of the whole flow from an empty build folder on a new host of
the same kind (15 cores, 47 GiB, no swap configured by the host; a swap
file was set up on the host for safety and is not part of the flow). Synthesis
through detailed routing ran at commit c855abb; the ECO stage failed at
once there on a setting that the stage's environment lacked, and ran again
at commit f7fd743, whose stage inputs through routing are the same (the
stage keys of synthesis through route did not change). Thread counts as
pinned in ``flow/config.mk``: 8 for every stage, 14 (``ROUTE_CORES``) for
detailed routing and the ECO stage's router. Wall time and peak resident
memory are from ``build/ldc/logs/STAGE.time`` (``/usr/bin/time -v``).

The same stage inputs were built once before, on an earlier host, as the
build of commit 190d79c (global route, route) and 2c24ed2 (ECO stage). Its
counts match this build's at every step that both logged (global-route
repair, the router's violations after each pass, the skew trim's swaps and
the ECO round 0 counts), so the flow repeats exactly at these thread
counts; only the times differ.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB, ``time -v``)
     - result
   * - synthesis
     - 1.7
     - 0.6
     -
   * - floorplan, power grid, grid checks (VDD and VSS)
     - 0.6, 0.2, 0.8 and 0.8
     - 1.2, 0.9, 2.1 and 2.1
     -
   * - global placement, scan, detailed placement
     - 4.2, 0.2 and 1.6
     - 1.4, 0.7 and 1.5
     -
   * - clock tree
     - 9.1
     - 3.1
     - 2,498 hold cells after the tree (2,277 endpoints before repair)
   * - global route and repair
     - 30.9
     - 5.0
     - no overflow; setup -63.15 ps before repair; 792 slew misses at
       the 30% margin, 1,401 buffers in 728 nets; 11 TIEHI and 17 TIELO
       cells for the constants; setup +3.99 ps and hold +2.62 ps at the
       end (estimates); 3,232 hold cells in all (190d79c: 48.4 minutes on
       the earlier host, same counts)
   * - detailed routing, router's own schedule
     - 57.4 (55.9 in the router)
     - 48.9 (48,879,336 kB; the router's own peak 47,734 MB); no swap in
       use at the end
     - 42,798, 6,199, 4,354, 116 and 1 violations after passes 0 to 4
       (16.3, 22.1, 11.1, 4.9 and 0.6 minutes), then 1 and 0 after the
       guide and stubborn-tile passes; the router stopped at 0
       (190d79c: the same counts in 138.5 minutes on the earlier host)
   * - ECO stage (``flow/eco.sh``), 2 rounds
     - 46.6 (26.3 of it in the router run of round 0)
     - 48.9 (48,909,784 kB; the router's own peak 47,763 MB); about 1 GB
       of swap in use at one reading during its router run
     - see below; ends with 0 setup, 0 hold, 0 slew or capacitance
       misses and 0 routing violations

The 40 GB memory aim is not met: detailed routing and the ECO stage's
router run each peak at about 48.9 GB on a 47 GiB host.

ECO stage
---------

From ``build/ldc/logs/5_3_eco.log`` and ``5_3_eco_repair_*.log``. Counts are
endpoints against the extracted parasitics at SS (setup) and FF (hold) in
one session with both corners, and pins over their Liberty slew or
capacitance limit.

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
     - slew or capacitance
     - what it did
   * - clock skew trim
     -
     -
     -
     - main tree 81.5 ps at SS (423.0 to 504.5) and 53.9 at FF; 3 leaf
       gates swapped (one to RVT, two to SLVT); 71.8 ps at SS and 51.7 at
       FF after
   * - round 0, before repair
     - 6 (WNS -20.51 ps, TNS -55.08)
     - 2 (WNS -1.22 ps)
     - 7
     - 8 Vt swaps for setup, 2 for hold; the 7 slew pins: one net of 50
       loads (``net14129``, driven by a BUFx24 repair buffer, spanning
       80 um) whose far loads, the scan-enable pins of six leaf clock gates
       of one gate (``_188775__leaf9`` to ``leaf14``) and of ``_188801_``,
       read 320.2 to 341.8 ps; one BUFx12f halfway between the driver and
       their centroid, then repair_design (1 more buffer); 4 nets routed
       again (router: 128, 70, 70, 0 violations over the whole die, 26.3
       minutes)
   * - round 1
     - 0 (WNS +6.59 ps)
     - 1 (WNS -0.04 ps)
     - 0
     - 1 Vt swap for hold; no net to route
   * - round 2 (count only)
     - 0 (WNS +6.59 ps)
     - 0 (WNS +0.36 ps)
     - 0
     - hold cells 3,232, the same as after global routing

On the earlier host the ECO stage of 2c24ed2 ran the same rounds without
the slew step: repair_design, which judges a net by its own wire estimate,
left the same 7 pins over in each round, and the stage failed with 0
setup, 0 hold and 7 slew misses (its logs are not kept). The slew step
(``buffer_violating_nets`` in ``flow/eco_repair.tcl``) buffers what the
extracted parasitics show over the limit.
