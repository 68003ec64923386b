# palmela-ldc

`ldc` is the compressed-layer late decoder and compositor of a headset display
processor, one instance per eye panel. It fetches up to four layers of 8x8
tiles and their warp meshes over a 256-bit AXI4 read port, decodes the tiles
into a banked cache of eight SRAMs, filters one bilinear sample per layer and
pixel in two lanes, and blends the layers back to front into an RGB10 pixel
stream at up to one pixel per two cycles of its 1.2 GHz clock. It is a flat
ASAP7 block with ten SRAM macros, configured over a byte-wide ring.

![Layout of ldc after the ECO stage, routed with 0 router violations, with decap and filler (final database of the release 1.1 build, commit 875428d, `make image-route`)](runs/ldc_route_875428d.png)

**Release 1.1, signed off at `ldc`.** Release 1.1 is commit 0ce5704 (tag
`v1.1`), whose flow, RTL, constraints and sign-off configuration are those
of commit 875428d (the commits between change only `runs/` and
`doc/flow.rst`). One `make signoff` on a clean checkout of 875428d, from an
empty build folder, on a host with no swap at all, took 4 h 1 min and gave
`SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, with `signoff/pending` empty and every own
script passing; the host's memory in use stayed at or under 33.9 GB
(detailed routing 33.9 GB resident, the ECO stage 33.4). `signoff run
--release` on a clean checkout of 0ce5704 with that build gave
`SIGNOFF PASS ldc: 29 passed` (the record check included) (`runs/release_1.1.rst`, `runs/signoff_875428d.txt`). The
table below names that build's figures, which `runs/signoff.csv` holds.
The RTL is frozen at commit 474edcd.

Release 1.0 (commit 1870a3a, tag `v1.0`, `runs/release_1.0.rst`) was
signed off the same way but routed on the global router's gcells, which
took the router to 48.9 GB, and needed swap on this host. Release 1.1
routes on the router's gcells of two global gcells a side and has the ECO
stage repair endpoints under the hold margin of 5 ps.

The flow runs from synthesis through scan stitching, a clock tree built by
structure (every register one leaf clock gate below the tree; commit
caecd00, `runs/clock_tree.rst`), global routing with repair, detailed
routing to the router's own convergence, and an ECO stage on the routed
database (a clock skew trim by the leaf gates' flavours, then bounded
rounds of Vt swaps, slew buffering and repair against extracted
parasitics) to the final database, netlist, parasitics, GDS and hand-off
views.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput on hits, 4 layers at 1.25 texels/pixel | at most 2000 cycles per 1000 pixels | 2000 | bench `hits`, commit 474edcd; again in the sign-off of f7fd743 (`bench_hit_cycles_per_kpixel`) |
| output underflow, sustained workload at 250 ns latency | 0 cycles | 0 | bench `workload`, commit 474edcd; again in the sign-off of f7fd743 |
| misaligned layer 0 (limit of the cache geometry) | reported | 953 cycles | bench `workload_offset`, commit 474edcd; again in the sign-off of f7fd743 |
| layer turned by 90 degrees at 1.25 texels/pixel (limit of the cache geometry) | reported | 44.3 cycles per pixel (45,319 cycles for 1,024 pixels) | bench `rotated`, commit 26cc9bb |
| clock | 833 ps at SS, 0.63 V, 100 C | setup +2.9 ps at SS (a decoder register to a mesh SRAM's write data), +145.6 ps at TT, +213.9 ps at FF in func; shift mode at least +4.29 ns | `make signoff`, release 1.1 build (875428d), `signoff` slack (`runs/signoff_875428d.txt`, `runs/worst_paths_875428d.txt`) |
| hold | met at every corner | +4.6 ps at FF (a configuration register to its scan neighbour, the one endpoint under the flow's 5 ps margin), +12.3 ps at SS, +9.0 ps at TT; both modes | `make signoff`, release 1.1 build (875428d), `signoff` slack |
| data slew and capacitance (sign-off's electrical check) | at most 320 ps and the Liberty limits | 0 pins over at every corner and mode; worst slew 309.9 ps at FF, worst load 16.8 of 23.0 fF | `make signoff`, release 1.1 build (875428d), `signoff` electrical |
| setup uncertainty core / ring, hold | 25 / 250 ps, 8 ps | in the constraints | `flow/ldc_func.sdc` |
| outline | square, 52% starting utilization, fixed at RTL freeze | core 287.28 um square, die 291.6 um square (85,030.6 um2); starting utilization 51.5% | `make utilization`, release 1.1 build (875428d) (`runs/signoff_875428d.txt`) |
| routing layers | signals to M7, M8 and M9 power | signals on M2 to M7, power on M8 and M9; the router converged by itself to 0 violations after pass 5 in 56.0 minutes on 14 threads, at 33.9 GB; 1,325,970 um of wire (sign-off's figure) | `make route`, release 1.1 build (875428d) (`runs/release_1.1.rst`); `signoff` routing |
| scan | chains of at most 1,000, one domain each | 40 chains: 0 to 37 of 870 or 871 on core_clk, 38 and 39 of 669 each on ring_clk; shift simulation passes through every chain on the final netlist | `make scan-shift-final`, release 1.1 build (875428d) |
| SLVT share | at most 32% | 1.6% of the cells | `make vt-mix`, release 1.1 build (875428d) |
| static IR drop | at most 3% per rail | 0.90% on VDD (6.33 mV), 0.88% on VSS, static, with ideal supplies on the 14 M9 pin shapes of each rail | `make signoff`, release 1.1 build (875428d), `signoff` ir |
| standby power over four-layer power | at most 15% | 2.11% at TT (standard cells 1.115 mW in standby against 52.890 mW on the workload), 7.74% at SS | `make standby-power` and `make power-report`, release 1.1 build (875428d) (`runs/power_report_875428d.txt`) |
| cells | about 117,000 in the plan after trial synthesis (first estimate 48,000); the sign-off's ceiling is 1.5 x 96,000 | 116,781 at synthesis; 136,092 standard cells on the final block (decap, filler and taps aside) | `make signoff` and `make power-report`, release 1.1 build (875428d) |
| clock skew at the registers (design goal) | 83.3 ps (10% of the period) | main tree 69.4 ps at SS and 49.5 ps at FF, routed and extracted; mean insertion 465.2 ps at SS | `make clock-tree`, release 1.1 build (875428d) (`runs/release_1.1.rst`) |
| hold cells (design goal) | at most 5,000 from the clock tree on | 3,236 (2,498 at the tree stage, 734 after global routing, 4 in the ECO stage, which also made 211 Vt swaps for hold) | release 1.1 build (875428d) (`runs/release_1.1.rst`) |
| densest 10 um bin at global route (design goal) | at most 75% standard-cell area | 73.3% (4 bins above 70%) | `make density` on the global route of 190d79c, whose stage inputs are the same (`runs/density_grt_190d79c.txt`) |
| port registers' clock spread | 41.65 ps (5% of the period) | 26.6 ps at SS, 19.1 at TT, 16.7 at FF; clock-pin slew at most 50.0 ps at TT (limit 60) | `make signoff`, release 1.1 build (875428d), `signoff` clocks |
| DRC and LVS | no class of error beyond a stock block's | routing check, deck and LVS pass | `make signoff`, release 1.1 build (875428d), `signoff` routing, drc, lvs |
| power on the workload | reported | 108.9 mW in sign-off's power check at TT; 108.1 mW by group in the power report (SRAM figures are estimates from typical-only views) | `make signoff` and `make power-report`, release 1.1 build (875428d) (`runs/power_report_875428d.txt`, `doc/power.rst`) |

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

`signoff/pending` is empty: nothing of sign-off is open at `ldc`. Open:

- setup margin: the worst setup slack of release 1.1 is +2.9 ps at SS (a
  decoder register to a mesh SRAM's write data); met, thin, and moved by
  the route, and the ECO stage holds no setup margin. A probe of the ECO
  stage's own setup swaps with a 10 ps target on the build of 32ac3a2
  took 2 swaps and lifted that build's worst setup slack from +2.0 to
  +10.4 ps with hold unchanged (`runs/setup_margin_swaps.rst`); not
  adopted, since no whole build of that change has run.
- hold margin: one endpoint of release 1.1 meets hold by +4.6 ps at FF,
  under the flow's margin of 5 ps (a scan shift path between neighbours
  under the two delay chains of the always-on registers); the ECO stage
  counts such endpoints and repairs them while rounds are left, but does
  not fail on them.
- repeatability: the clock-tree stage is not bit-exact at its pinned 8
  threads. Two delay buffers of the tree stood in swapped orientations
  against the release 1.0 build, from the same inputs, so later stages
  differ by a few violations and picoseconds (`runs/release_1.1.rst`);
  the cause in the placer's mirroring was not traced.
- ECO router runs: each runs the detailed router's set-up over the whole
  die; in release 1.1 they took 14.6 and 16.6 minutes, the second for 2
  nets, of which 1.1 minutes were routing.

The first detailed routing (build of 19df3e8) ended its first pass with
60,764 violations, mostly M2 and M3 pin access in 10 um bins of up to 96%
cell area. With the new tree and its 3,764 hold cells the densest bin at
global route holds 69.4%, and the first pass of attempt 1 had 21,560
violations at 70% of the pass, against 55,499 after the whole pass on the
old build.
