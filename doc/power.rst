Power
=====

Most of the block's power goes with its clock. ``core_clk`` runs at
1.2 GHz and reaches the root clock gate ``u_root_gate.u_cell`` first. Below
it sit the main tree, 3,149 leaf clock gates (the structured tree puts
every register one leaf gate below it), the ten SRAM clocks and nearly
all of the 34,439 registers. In the four-layer workload the main tree runs
on every cycle, and the SRAMs, whose Liberty charges a fixed energy to each
clock edge, draw about 3.2 mW each whether they are read or not.

Standby works by stopping that tree at its root. Once the block has
drained, frame control closes the root gate, and the main tree, the leaf
gates, the registers behind them and the SRAM clocks all stop. What keeps
running is the always-on branch from the clock pin (reset synchronizer,
frame control, the core side of the configuration handshake and the root
gate itself, with the delay buffers that balance it against the gated
registers), the ring clock's tree, and leakage everywhere. In the standby
window no data net toggles at all, so the standby figure is clock power on
the always-on branch plus leakage.

Workloads
---------

Both workloads are runs of the top-level testbench on the final netlist.
The bench's own figures bound each window, and the simulation has no
delays, so glitch power is not counted.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - workload
     - bench run
     - bench window (ns)
     - recorded window (ns)
   * - four-layer sustained
     - ``workload``, active video of one frame, from ``active_start_ns``
       to ``active_end_ns``
     - 9,445 to 99,259
     - 9,445 to 39,445
   * - off-face standby
     - ``standby``, frames disabled with the clock running, from
       ``standby_start_ns`` to ``standby_end_ns`` (12,000 core cycles)
     - 4,420 to 14,416
     - 4,420 to 14,416

The workload is recorded over the first 30 us of active video (8 of its 24
lines), because recording slows the simulation about tenfold. On the placed
database that window gave 0.2% less workload power than the whole one.
Activity from the file covers 99.9% of the connected cell pins in both runs
on the build of f7fd743,
and OpenSTA propagates the rest.

Results
-------

The figures come from ``make power-report`` on the final database, netlist
and SPEF of the build of f7fd743, the block that ``make signoff`` signed
off (``runs/power_report_f7fd743.txt``); the build of commit 32ac3a2, with
the router's merged gcells and the ECO stage's hold margin, reads within
0.12% of every figure (standard cells 52.889 against 52.948 mW on the
workload at TT, 1.115 against 1.116 mW in standby, ratio 2.11% at TT and
7.74% at SS; ``runs/power_report_32ac3a2.txt``), and the release 1.1
build (commit 875428d) reads 52.890 mW on the workload and 1.115 mW in
standby at TT, the same ratios (``runs/power_report_875428d.txt``). On the
layout of the mended RTL that ``make signoff`` signs off (build of 090c029,
``runs/build_090c029.rst``) it reads 54.163 mW of standard cells on the
workload and 1.119 mW in standby at TT (2.07%), 47.534 and 3.680 mW at SS
(7.74%), and 87.8 mW in all at TT, 109.4 mW with the sign-off's macro
addition (``runs/power_report_090c029.txt``); the build of 7ec7c7b, with
the RTL before its last mend, read within 0.6% of each
(``runs/power_report_7ec7c7b.txt``). The build of 7decf8c, whose banks
are clocked two tree levels early and which has 4,359 fewer hold cells,
reads 54.122 mW of standard cells on the workload and 1.118 mW in standby
at TT (2.07%), 47.504 and 3.678 mW at SS (7.74%), and 87.7 mW in all at
TT (``runs/power_report_7decf8c.txt``). Standard cells
take each corner's Liberty (TT at 0.70 V and 25 C, SS at 0.63 V and 100 C).
The SRAMs have a typical-only Liberty (0.70 V, 25 C), which serves at both
corners, so every figure with an SRAM in it is an estimate.

Each group below is its internal and switching power, and leakage is given
apart. The clock tree counts every cell whose output carries a clock. Its
2,103 buffers and inverters include the ten SRAM clock buffers, the ring
clock's tree and 518 dummy loads that the tree builder leaves on its nets
(``make clock-tree``, build of f7fd743). Registers are the cells with a register clock pin, and the
combinational logic includes the hold delay cells and the repair buffers.

.. list-table:: Power in mW
   :header-rows: 1
   :widths: 32 10 14 14 14 14

   * - group
     - cells
     - workload, TT
     - workload, SS
     - standby, TT
     - standby, SS
   * - SRAM macros (estimate)
     - 10
     - 32.335
     - 32.335
     - 0.000
     - 0.000
   * - clock tree, root gate
     - 1
     - 0.002
     - 0.002
     - 0.000
     - 0.000
   * - clock tree, leaf clock gates
     - 3,149
     - 6.324
     - 5.226
     - 0.003
     - 0.003
   * - clock tree, buffers and inverters
     - 2,103
     - 17.079
     - 14.982
     - 0.607
     - 0.539
   * - registers
     - 34,439
     - 16.976
     - 13.913
     - 0.182
     - 0.150
   * - combinational logic
     - 96,397
     - 12.310
     - 9.958
     - 0.000
     - 0.000
   * - leakage, standard cells
     - 136,089
     - 0.257
     - 2.315
     - 0.323
     - 2.899
   * - leakage, SRAM macros (estimate)
     - 10
     - 1.289
     - 1.289
     - 1.289
     - 1.289
   * - **standard cells**
     - 136,089
     - **52.948**
     - **46.396**
     - **1.116**
     - **3.592**
   * - **total (estimate)**
     - 136,099
     - **86.572**
     - **80.019**
     - **2.405**
     - **4.881**

The clock tree and the registers take 40.4 of the 52.9 mW of standard-cell
power in the workload at TT, and the combinational logic 12.3 mW. SS gives less dynamic power than TT at its lower supply, but about
ten times the leakage at 100 C. In standby that leakage is most of what is
left.

Standby ratio
-------------

The standby ratio is the standard-cell power in the standby window over the
standard-cell power in the workload window, at the same corner. Standard
cells are the clock tree, the registers and the combinational logic, each
with its leakage. The SRAMs are left out, since their figures rest on the
typical-only view. The specification's limit is 15% at SS, where every
target holds. The standby check (``make standby-power``) computes the ratio
at SS and at TT and fails when either is above 15%.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - standby (mW)
     - workload (mW)
     - ratio
   * - TT
     - 1.116
     - 52.95
     - 2.11%
   * - SS
     - 3.592
     - 46.40
     - 7.74%

These are the power report's figures on the final database of the release
1.1 build (875428d, ``runs/power_report_875428d.txt``). At SS the ratio is
higher, because leakage (2.90 mW) then outweighs the always-on clock (0.54
mW), and SS is therefore the corner that decides the check. On the layout of the
mended RTL (build of eeee31e, ``runs/build_eeee31e.rst``) the standby
check gave 7.70% at SS (3.638 against 47.268 mW) and 2.07% at TT (1.114
against 53.936 mW), and its broken case, the workload taken as standby,
failed at both corners as it must.

SRAM power
----------

There are two estimates of the SRAM power, and neither is measured. The
fakeram Liberty charges 1.345 pJ to each clock edge and almost nothing to
the data pins, so each macro draws 3.23 mW at 1.2 GHz whenever its clock
runs and nothing when the root gate is closed. Its leakage is 129 uW a
macro. The specification gives 2.5 mW per 256x256 and 0.8 mW per 256x64 at
one access per cycle, for IR analysis, and the sign-off configuration
carries them as ``power.macro_mw``.

The sign-off adds ``power.macro_mw`` to the Liberty power of each macro,
21.6 mW for the ten, so its figure counts both views. With that addition
the workload comes to 108.172 mW at TT (estimate) over our 30 us window,
against the sign-off's own 108.989 mW over the whole of active video
(``make signoff``, build of f7fd743). The SS figure with the same addition
is 101.619 mW (estimate).

Making the report
-----------------

``make power-report`` writes ``build/ldc/reports/power_report.txt``, with
the table above, the sign-off view of the SRAMs, the ratio at both corners
and each group's internal, switching and leakage power. It runs
``tests/power/run.sh`` with ``REPORT`` set, so it shares the standby
check's gate-level model and activity files and adds the SS corner. It
reads the files that ``MEASURE_ODB``, ``MEASURE_NETLIST`` and
``MEASURE_SPEF`` name (by default those of ``build/ldc``) and never
rebuilds a stage. ``power.macro_mw`` is read from the block's limits file.
For a routed block built in another folder (``$ROUTED`` here):

.. code-block:: text

   make power-report POWER_THREADS=3 MEASURE_ODB=$ROUTED/6_final.odb \
       MEASURE_NETLIST=$ROUTED/6_final.v MEASURE_SPEF=$ROUTED/6_final.spef

In the run above, with a work folder of its own, the model took 24 minutes
to build on 2 threads and the two simulations 8 minutes. Power took 7
minutes at each corner on 3 threads, with at most 3.6 GB. A second run with
the same inputs reuses all of it and takes under a minute.

The report fails, and is not written, when a file or a tool is missing,
when a run's activity covers less than 95% of the connected pins, when the
parts of the clock tree do not add up to OpenSTA's clock group, or when the
limits file has no ``power.macro_mw`` for each macro in the design. It
states the ratio beside the limit but leaves the verdict to the standby
check, which judges the same two corners.

Not covered
-----------

* Glitch power, since the simulation has no delays.
* The FF corner, and SRAM power at any corner but typical.
* Scan shift, in which ``scan_en`` opens every clock gate.
* The rest of active video beyond the first 30 us of the workload.
* Static IR drop, which the sign-off's ``ir`` check takes from its own
  power run.
