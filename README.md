# palmela-ldc

`ldc` is the compressed-layer late decoder and compositor of a headset display
processor, one instance per eye panel. It fetches up to four layers of 8x8
tiles and their warp meshes over a 256-bit AXI4 read port, decodes the tiles
into a banked cache of eight SRAMs, filters one bilinear sample per layer and
pixel in two lanes, and blends the layers back to front into an RGB10 pixel
stream at up to one pixel per two cycles of its 1.2 GHz clock. It is a flat
ASAP7 block with ten SRAM macros, configured over a byte-wide ring.

![Layout of ldc after the ECO stage, routed with 0 router violations, with decap and filler (final database of the build of commit 7decf8c, `make image-route`)](runs/ldc_route_7decf8c.png)

**The RTL of 090c029 passes sign-off: `make signoff` gives `SIGNOFF PASS
ldc: 28 passed`, and every own script passes. It is not released, since
`signoff/pending` holds one miss of the throughput target
(`hit_rate_narrow`, lines of up to twelve pixels) and a release needs
nothing open.** Commits 67c8986 to eeee31e mend four faults of the RTL of
474edcd (`runs/reset_and_hit_rate_faults.rst`), and 090c029 a fifth: a
CTRL write whose transfer had started was still applied after a core
reset shorter than a ring cycle (`runs/ctrl_short_core_reset.rst`). The
mends add registers to several units, so the layout is a new run from the
changed RTL, not an ECO of the frozen design; the tree holds no script or
patch of a functional ECO or metal change. One `make signoff` ran on a
clone of 090c029 whose build folder started empty, from synthesis to the
own scripts (`runs/build_090c029.rst`, `runs/signoff_090c029.txt`).
Commit 7decf8c then clocks the eight bank SRAMs two tree levels ahead of
their registers, which takes the hold cells from 7,323 to 2,964; its
`make signoff` ran from the clock tree on, on the placement of that build,
whose inputs are the same (`runs/build_7decf8c.rst`,
`runs/signoff_7decf8c.txt`). Every own script passes: the four-state
check, the scan shift through all 40 chains, the standby ratio, the SLVT
share, the starting utilization (51.95%) and the main tree's clock skew
(70.2 ps at SS). The table below gives the figures of the build of
7decf8c, which `runs/signoff.csv` holds.

Release 1.1 (commit 0ce5704, tag `v1.1`, `runs/release_1.1.rst`) is the
last release and carries the RTL of 474edcd with its four faults. One
`make signoff` on a clean checkout of 875428d, from an empty build folder,
gave `SIGNOFF PASS ldc: 28 passed` with every own script passing, and
`signoff run --release` on 0ce5704 `SIGNOFF PASS ldc: 29 passed`
(`runs/signoff_875428d.txt`, `runs/signoff_release_1.1.txt`).

Release 1.0 (commit 1870a3a, tag `v1.0`, `runs/release_1.0.rst`) was
signed off the same way but routed on the global router's gcells, which
took the router to 48.9 GB, and needed swap on this host. Release 1.1
routes on the router's gcells of two global gcells a side and has the ECO
stage repair endpoints under the hold margin of 5 ps.

The flow runs from synthesis through scan stitching, a clock tree built by
structure (every register one leaf clock gate below the tree; commit
caecd00, `runs/clock_tree.rst`), global routing with repair, detailed
routing to the router's own convergence, and an ECO stage on the routed
database (leaf clock gates split for slow register clock pins, a clock
skew trim by the flavours of the leaf gates and the clock buffers above
them, then bounded
rounds of Vt swaps, slew buffering and repair against extracted
parasitics) to the final database, netlist, parasitics, GDS and hand-off
views.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput on hits, 4 layers at 1.25 texels/pixel | at most 2000 cycles per 1000 pixels | 2000 in the worst 1,000-pixel window over seven frames with tile rows moving and widths 150 to 200, four of them with a last mesh cell of 1 to 4 pixels (31,624 windows); **missed on lines of up to twelve pixels**, about 24 cycles a line (2,358 to 2,466 cycles per 100 lines against 200 to 2,400 at widths 1, 2, 3, 4, 8 and 12; `signoff/pending`) | bench `hits`, in the sign-off of the build of 7decf8c (`bench_hit_cycles_per_kpixel`, `bench_narrow_*`) |
| output underflow, sustained workload at 250 ns latency | 0 cycles | 0 | bench `workload`, in the sign-off of the build of 7decf8c |
| misaligned layer 0 (limit of the cache geometry) | reported | 959 cycles | bench `workload_offset`, in the sign-off of the build of 7decf8c |
| layer turned by 90 degrees at 1.25 texels/pixel (limit of the cache geometry) | reported | 44.3 cycles per pixel (45,319 cycles for 1,024 pixels) | bench `rotated`, commit 26cc9bb |
| clock | 833 ps at SS, 0.63 V, 100 C | setup +2.2 ps at SS (a lane's footprint flag to its issue register), +150.5 ps at TT, +211.9 ps at FF in func | `signoff` slack on the build of 7decf8c (`runs/signoff_7decf8c.txt`) |
| hold | met at every corner | +5.0 ps at FF (a walker tag register's scan input), +15.7 ps at SS, +9.1 ps at TT | `signoff` slack on the build of 7decf8c |
| data slew and capacitance (sign-off's electrical check) | at most 320 ps and the Liberty limits | 0 pins over at every corner; worst slew 303.0 ps at FF, worst load 17.6 of 23.0 fF | `signoff` electrical on the build of 7decf8c |
| setup uncertainty core / ring, hold | 25 / 250 ps, 8 ps | in the constraints | `flow/ldc_func.sdc` |
| outline | square, 52% starting utilization, fixed at RTL freeze | core 287.28 um square, die 291.6 um square (85,030.6 um2); starting utilization 51.95% (19,129 um2 of cells with Sklansky adders and the fuller ABC area recovery) | `make utilization`, build of 7decf8c |
| routing layers | signals to M7, M8 and M9 power | signals on M2 to M7, power on M8 and M9; the router converged by itself to 0 violations after pass 7 in 54.0 minutes on 14 threads, at 32.3 GB; 1,330,447 um of wire after the ECO stage (sign-off's figure) | `make route` and `signoff` routing, build of 7decf8c (`runs/build_7decf8c.rst`) |
| scan | chains of at most 1,000, one domain each | 40 chains: 0 to 37 of 908 or 909 on core_clk, 38 and 39 of 669 each on ring_clk; shift simulation passes through every chain on the final netlist | `make scan-shift-final`, build of 7decf8c |
| SLVT share | at most 32% | 2.0% of the cells | `make vt-mix`, build of 7decf8c |
| static IR drop | at most 3% per rail | 0.89% on VDD (6.24 mV), 0.88% on VSS, static, with ideal supplies on the 14 M9 pin shapes of each rail | `signoff` ir on the build of 7decf8c |
| standby power over four-layer power | at most 15% | 7.74% at SS, 2.07% at TT; the check judges both corners | `make standby-power`, build of 7decf8c |
| cells | about 120,000 in the plan after synthesis of the mended RTL (first estimate 48,000); the sign-off's ceiling is 1.5 x 96,000 | 117,455 at synthesis; 24,627 um2 of cells on the final block | `signoff` size, build of 7decf8c |
| clock skew at the registers (design goal) | 83.3 ps (10% of the period) | main tree 70.2 ps at SS (412.5 to 482.7 ps), 47.6 ps at FF, routed and extracted; mean insertion 451.7 ps at SS | `make clock-tree`, build of 7decf8c |
| hold cells (design goal) | at most 5,000 from the clock tree on | 2,964 (2,111 at the tree stage, 2,888 after global routing; 7,323 in the build of 090c029, 4,790 of them on the banks' write data, before the banks were clocked two tree levels early) | build of 7decf8c (`runs/build_7decf8c.rst`) |
| densest 10 um bin at global route (design goal) | at most 75% standard-cell area | 71.2% (none above 75%; 81.3% in the build of 090c029) | `make density` on the global route of the build of 7decf8c (`runs/density_grt_7decf8c.txt`) |
| port registers' clock spread | 41.65 ps (5% of the period) | 25.0 ps at SS, 19.0 at TT, 16.7 at FF; clock-pin slew at most 44.3 ps at TT (limit 60) | `signoff` clocks on the build of 7decf8c |
| DRC and LVS | no class of error beyond a stock block's | routing check, deck and LVS pass | `signoff` routing, drc, lvs on the build of 7decf8c |
| power on the workload | reported | 110.3 mW in sign-off's power check at TT; the power report gives 87.7 mW at TT, 109.3 with sign-off's macro addition (SRAM figures are estimates from typical-only views) | `signoff` power and `make power-report`, build of 7decf8c (`runs/power_report_7decf8c.txt`, `doc/power.rst`) |

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing check (`.ci/run` calls it): lock, design and bench sign-off checks with coverage and mutants, the four-state reset check, the flavour-shape check, and the flow through placement with its own checks, the scan shift simulation and `signoff run --early`, side by side on `CI_CORES` cores (all by default) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages up to the final database, netlist, parasitics and GDS; each redoes itself only when the content of its inputs changes, and records its wall time and peak memory (`make stage-times` lists them) |
| `make views` | the hand-off views in `build/ldc/views`: GDS, LEF, SS and FF Liberty, netlist, SPEF, and an SDC for each mode that needs no script of the sign-off tool |
| `make views-readback` | reads the LEF and both Liberty models back in OpenROAD and OpenSTA around a wrapper, checks them against the netlist's ports and reports the port timing (`runs/views_readback.rst`) |
| `make signoff` | rebuilds every result, runs the whole `signoff run` with `--record`, then the project's own checks |
| `make measure`, `make scan-shift-final`, `make xstate` | the own checks: standby power ratio, SLVT share, utilization, clock skew and insertion; scan shift on the final netlist; four-state reset check |
| `make clock-tree-cts` | clock arrival, spread and insertion by branch on the clock-tree stage's database, at SS and FF |
| `make power-report` | power of both workloads at TT and SS by group from the final database (`doc/power.rst`) |
| `make vt-shapes` | every cell's SLVT, LVT and RVT flavours share their pin and routing-obstruction shapes, as the ECO stage's swaps need; then a pair that differs, which it must reject (part of `make ci`) |
| `make density` | cell area and pins per 10 um bin of the global-route database, failing above 75% (`DENSITY_ODB` names another) |
| `make model` | the Murphi models of the slot protocol (needs the Debian package `rumur`) |
| `make cases` | regenerates the testbench cases from the reference model |
| `make unit` | the unit benches of the lanes, walker, decoders and fill, control, and stream units (outside CI) |

Tools: the installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS signs the block off. The flow uses Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout as installed, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3. The
GDS step needs a Python with the `klayout` module, named by `PYTHON_EXE`.
Detailed routing runs on 14 threads (`ROUTE_CORES`) on gcells of two
global gcells a side (`ROUTE_GCELL_MERGE`, `flow/router_grid.tcl`). The
router keeps each finished worker's checking data until its batch of up to
1,024 workers is written back, so its memory follows the batch, not the
thread count; on the global router's own gcells it held up to 48.9 GB
resident (build of f7fd743). With the merged gcells a batch is one
checkerboard colour of about 340 workers, and in the release 1.1 build
the route stage held 33.9 GB and the ECO stage 33.4 GB, on a host with no
swap (`runs/route_memory_gcells.rst`, `runs/release_1.1.rst`), within the
aim of 40 GB.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ldc.sv` is the top |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches, SRAM simulation models, the four-state check, the views read-back |
| `formal/` | Murphi models of the slot protocol |
| `flow/` | constraints by mode and the Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, unit interfaces, design review, verification and flow |
| `runs/` | the run table and the records of runs that decided something |

## Open items

`signoff/pending` holds one miss of our own (narrow-line throughput), and
nothing of the sign-off command is open at `ldc`. Open:

- throughput on narrow frames (`hit_rate_narrow` in `signoff/pending`): a
  line of up to twelve pixels takes about 24 cycles on hits, since every
  line reads its mesh columns again from the mesh SRAM. Keeping a band's
  column values across its lines is the mend that this needs; it is not
  designed.
- setup and hold margins: setup is met by +2.2 ps at SS. The ECO stage holds no
  setup margin; a probe of its setup swaps with a 10 ps target on the
  build of 32ac3a2 took 2 swaps and lifted that build's worst setup slack
  from +2.0 to +10.4 ps (`runs/setup_margin_swaps.rst`), not adopted.
  Hold is met by +5.0 ps at FF, exactly the ECO stage's hold margin. The
  ECO stage times both corners in one session and sign-off one at a time.
  On the final database of the build of 090c029 an input port's hold path
  read +5.39 ps at FF in OpenROAD with both corners loaded, +4.68 ps with
  the fast corner alone and +3.19 ps in sign-off; the last 1.5 ps were not
  traced, and the ECO stage's hold count has not been moved to a session
  per corner.
- hold cells: 2,964 remain. The largest groups in the build of 090c029,
  after the banks' write data, were the AXI read data's skid registers
  (732, against the port budget) and the walker's tag registers (666, short
  paths between registers under different leaf gates); neither has been
  worked on.
- mesh SRAM clocks: the mesh SRAMs are still clocked from the leaf buffer's
  input. Two tree levels up, their write data from the AXI beat missed
  setup by 41 ps at global route; one level was not tried.
- utilization margin: the starting utilization is 51.95% against 52%,
  38 um2 of cells under the ceiling in the fixed outline; any added logic
  needs an area saving elsewhere.
- repeatability: the clock-tree stage is not bit-exact at its pinned 8
  threads (two delay buffers in swapped orientations between the release
  1.0 and 1.1 builds, `runs/release_1.1.rst`); the cause in the placer's
  mirroring was not traced.
- ECO router runs: each runs the detailed router's set-up over the whole
  die, and the router stops on a pin without an access point (DRT-1231)
  on registers that the edit did not touch; the build of 090c029 made
  two router runs for its one repair, the first stopped so, and the build
  of 7decf8c none. The stage allows eight an edit.
- clock clusters: the clock-tree stage still lets a cluster of fewer than
  eight registers span 40 um, and its gate at the centroid can sit far
  from one register; the ECO stage mends those pins on the routed
  database when one is over 50 ps at TT (two gates split in the build of
  7decf8c for 8 pins, whose worst was then 44.3 ps; 8 gates split in the
  build of 7ec7c7b), not the clustering.
- the control runs `reset_ctrl` and `reset_copy` are extra benches, which
  coverage and mutants run but the bench check and the gate-level runs do
  not, since the bench check takes twelve runs.
- two points of the RTL are not reached by the bench, though inputs reach
  them: a copy without a size that ends after the frame enable was written
  to zero, and the fill stall guard held at its top after 63 stalled
  cycles (verification plan, Results).
