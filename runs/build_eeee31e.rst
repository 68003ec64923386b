Layout and sign-off of the mended RTL (build of eeee31e)
========================================================

This build lays out the RTL with the four faults of 474edcd mended
(``runs/reset_and_hit_rate_faults.rst``). ``make final views image-route``
ran on a clean checkout of commit eeee31e, from an empty build folder, on
this host with no swap, from 00:33:49 to 03:13:18 UTC (2 h 39 min). The
checkout was then brought to commit 8164db2, and the sign-off run and the
project's own scripts ran on that build as ``make signoff`` runs them::

   signoff run signoff/ldc.toml --record -j 14
   make -k xstate scan-shift-final measure

The sign-off gave ``SIGNOFF PASS ldc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` in 45 minutes
(``runs/signoff_eeee31e.txt``).

Why not one ``make signoff``. Between eeee31e and 8164db2 only documents,
the testbench, the sign-off configuration's extra benches, two own checks
and one RTL file changed. In ``rtl/ldc_mesh.sv`` two registers of the cell
entries are declared with an unpacked entry dimension instead of a packed
one, because Icarus, which the four-state check uses, would not compile
the packed form with the entry chosen at run time. The two forms mean the
same, but Yosys writes a different netlist from them (119,668 against
119,713 cells at synthesis), so ``make signoff`` at 8164db2 would have
built the layout again. The sign-off's ``rtl`` check proves the final
netlist of this build equal to the RTL of 8164db2, and its ``equiv``
check proves it equal to the synthesized netlist of eeee31e. A whole
``make signoff`` of the present commit has not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak resident (GB)
   * - synthesis
     - 1.3
     - 0.6
   * - floorplan, power grid, grid checks (VDD and VSS)
     - 0.4, 0.2, 0.8 and 0.8
     - 1.1, 0.9, 2.0 and 2.0
   * - global placement, scan, detailed placement
     - 4.5, 0.2 and 1.8
     - 1.4, 0.7 and 1.4
   * - clock tree
     - 9.2
     - 3.0
   * - global route and repair
     - 33.1
     - 4.8
   * - detailed routing, router's own schedule (0 violations after pass 6)
     - 47.5
     - 32.6 (the router's own peak 33,364 MB)
   * - ECO stage: skew trim, 2 repair rounds, 3 router runs over the whole die
     - 50.4
     - 32.2
   * - final, GDS
     - 3.4 and 0.3
     - 4.2 and 0.9
   * - sign-off run (``--record -j 14``)
     - 44.8
     - not sampled apart

The host had at most 39.1 GB in use (01:52, detailed routing pass 1, with
a landing check and a timing probe of 5 GB running beside it).

The router's violations after each pass were 50,310, 6,653, 5,808, 163, 4,
4 and 0, against 47,568, 6,559, 6,020, 164, 16 and 0 in release 1.1.

Hold cells
----------

The lanes' fill slots give each bank its own write-data registers, placed
next to its macro, so many more paths into the banks' write data are short
enough to miss hold at FF. On the tree database, 3,923 endpoints were under
the hold margin of 5 ps, and 1,902 of them were bank write-data pins fed by
the fill slot registers (``fill_top_held`` and ``fill_bottom_held``).
Repair at the tree stage added 6,906 hold buffers for 3,658 endpoints,
against 2,498 in release 1.1, and the build ends with 8,006 hold cells
(7,852 after global routing), above the design goal of 5,000.

The cells crowd the bank channels. At global route the densest 10 um bins
hold 80.9% standard-cell area, five bins above the design goal of 75%, all
beside the banks of either lane (``runs/density_grt_eeee31e.txt``).
Global routing had no overflow, and the router still converged to zero.

At the end of global routing the estimates read setup -30.2 ps and hold
-40.2 ps, after detailed placement had moved the repair's cells by up to
19.5 um. The ECO stage cleared both.

ECO stage
---------

The skew trim swapped the flavours of 35 leaf gates. It left the main
tree at 422.5 to 507.4 ps at SS (84.8 ps spread) and 236.5 to 302.1 ps at
FF (65.6 ps); a second round found nothing to improve.

.. list-table::
   :header-rows: 1

   * - round
     - before repair
     - repair
   * - 0
     - 27 setup, 241 hold, 326 endpoints under the hold margin
     - 860 Vt swaps; 152 new or resized cells; 304 nets routed again
       (the router stopped once on DRT-1231 at
       ``g_lane[1].u_lane.g_channel[1].vertical_rows[42]/SE``, and the
       stage's retry routed that net anew)
   * - 1
     - 0 setup, 0 hold, 18 under the hold margin
     - 18 Vt swaps; 2 hold cells; 4 nets routed again
   * - 2
     - 0 setup, 0 hold, 0 under the hold margin
     -

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - release 1.1
   * - setup, func, SS / TT / FF
     - +1.3 / +147.1 / +202.3 ps
     - +2.9 / +145.6 / +213.9 ps
   * - worst setup path at SS
     - ``u_mesh.fetch_row[0]`` to the enable of a leaf clock gate
     - a decoder register to a mesh SRAM's write data
   * - hold, func, FF / SS / TT
     - +0.2 / +17.2 / +11.0 ps
     - +4.6 / +12.3 / +9.0 ps
   * - worst hold path at FF
     - ``m_axi_rdata[233]`` to ``u_axi_master.beat_data[233]``
     - a configuration register to its scan neighbour
   * - shift mode, setup
     - at least +4.29 ns
     - at least +4.29 ns
   * - slew, capacitance
     - 0 pins over; worst 296.8 ps at SS, 19.9 of 23.0 fF
     - 0 pins over; worst 309.9 ps, 16.8 fF
   * - port registers' clock spread, SS / TT / FF
     - 29.2 / 21.7 / 18.5 ps (limit 41.65)
     - 26.6 / 19.1 / 16.7 ps
   * - clock-pin slew at TT
     - 49.6 ps (limit 60)
     - 50.0 ps
   * - static IR drop, VDD / VSS
     - 1.04% (7.25 mV) / 0.89%
     - 0.90% / 0.88%
   * - power on the workload, TT
     - 110.1 mW
     - 108.9 mW
   * - wire
     - 1,365,150 um
     - 1,325,970 um
   * - cells at synthesis
     - 119,703 (sign-off's count)
     - 116,781
   * - hit rate, worst 1,000-pixel window
     - 2,000 cycles
     - 2,000 (on frames without moving tile rows)

The worst hold path is an AXI read-data input, timed with the port budget
of the specification, and it meets hold by 0.2 ps, inside the flow's own
margin of 5 ps. The ECO stage counted no endpoint under that margin, so
its timing of the input ports differs from the sign-off's here. The worst
setup path ends at a leaf clock gate's enable and meets by 1.3 ps.

Own scripts
-----------

``make -k xstate scan-shift-final measure`` on this build, at 8164db2,
ended in 26.8 minutes with two failures. Each check also ran on its broken
case, which it rejected, except the utilization check, whose failure on
the build itself stopped that step first.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (Icarus, RTL)
     - pass, 7,715 core cycles, no unknown control output
   * - scan shift on the final netlist
     - pass on all 40 chains (0 to 37 of 908 or 909 flops on core_clk, 38
       and 39 of 669 on ring_clk)
   * - standby ratio
     - pass, 7.70% at SS (3.638 against 47.268 mW) and 2.07% at TT (1.114
       against 53.936 mW), judged at both corners
   * - SLVT share
     - pass, 1.6% of 142,874 standard cells
   * - starting utilization
     - **fail**, 52.2% against 52%: 19,321 um2 of cells and 23,748 um2 of
       macros in the core of 82,530 um2, fixed at the first RTL freeze
   * - clock skew, main tree
     - **fail** at SS, 84.9 ps against 83.3 (422.9 to 507.7 ps, latest
       ``g_lane[1].u_lane.fill_top_held[91]``); 65.7 ps at FF, which passes

Both failures stand in ``signoff/pending``.

Not met and not run
-------------------

* No whole ``make signoff`` of the present commit has run; the layout is
  of eeee31e, and the sign-off and own scripts ran at 8164db2.
* Hold cells (8,006) and the densest bin at global route (80.9%) miss their
  design goals, and the main tree's skew at SS (84.9 ps) and the starting
  utilization (52.2%) miss theirs in the own scripts.
* Setup (+1.3 ps) and hold (+0.2 ps) are met with almost no margin.
* Lines of up to twelve pixels take about 24 cycles on hits
  (``signoff/pending``).
