ECO stage on the routed new tree
================================

``flow/eco.sh`` on the route stage's database of commit 5fe2fac
(``runs/route_5fe2fac.rst``), 14 threads, with the stage's scripts of
commit fc7234f (the first try, commit aca3218, differed only in how it met
the router's stop below). Logs: ``build/ldc/logs/5_3_eco*.log``.

Round 0: extraction and count
-----------------------------

Extraction of a copy of the routed database in a session of its own
(``flow/extract.tcl``): 136,258 nets, 1,508,753 resistors, 2,103,286
coupling capacitors, about 3 minutes and 0.8 GB. Counted at SS and FF with
``scan_en`` free, so that shift paths count too:

.. list-table::
   :header-rows: 1

   * - kind
     - misses
     - worst
   * - setup
     - 0
     - +3.82 ps (SS)
   * - hold
     - 8 endpoints
     - -15.37 ps
   * - slew over Liberty's 320 ps at SS
     - 129 pins
     - 374.6 ps (``_148650_/A``); ``_188892_`` to ``_188912_`` share one
       net
   * - capacitance
     - 0
     -

Repair (``flow/eco_repair.tcl``, about 7 minutes, 6.0 GB): ``repair_design``
found 6 nets over their slew limit and added 7 buffers; setup repair found
nothing; hold repair with the 5 ps margin found 204 endpoints under it and
added 185 hold buffers (3,949 hold cells in all, against 3,764 up to
routing). Legalization moved only the 192 new cells (largest move 3.7 um,
HPWL unchanged to 0.01%), and 380 nets whose pins changed lost their
wires and were routed globally again.

Round 1: the router
-------------------

``repair_design`` warned ``EST-0027`` (no estimated parasitics) for the
nets it changed, so it judged them by wire-load models; only the next
extraction shows whether the 129 pins are cured.

.. list-table::
   :header-rows: 1

   * - router run
     - what happened
   * - 1
     - stopped at 40% of the first pass, 12 minutes in, with ``[ERROR
       DRT-1231] Pin u_mesh.g_interpolator\[1\].return_word\[0\]$_DFF_P_/SE
       does not have access point``, on a scan-enable net (``net13757``)
       that the round had not touched and with no new cell within 3 um
       of the flop. The error returned to Tcl names only its code, so the
       first try's in-session retry never matched; the stage now reads
       the pin from the log.
   * - 2 (that net's wires taken out)
     - pass 0 over the whole die in 27.4 minutes, 655 violations (121
       shorts on M2, 91 on M3; 72 and 54 end-of-line keep-outs); pass 1
       again over the whole die, 536 violations at 30% after 8.8 minutes,
       resident memory up to 48.7 GB (sampled each minute) as in the route stage. The run was stopped
       there to leave the session's time to the sign-off timing checks of
       the routed database.

So the router's ECO run on this block is not small: on a routed database it
sweeps every region in its first passes as a full route does, about an
hour a round, and needs the same memory. No round has finished, so the
stage's outcome (misses after a round, router violations) is not known.
The four violations that the route stage left (see the route record) would
make it fail in any case until the floorplan's bank gap is built.
