# palmela-ldc

`ldc` is the compressed-layer late decoder and compositor of a headset display
processor, one instance per eye panel. It fetches up to four layers of 8x8
tiles and their warp meshes over a 256-bit AXI4 read port, decodes the tiles
into a banked cache of eight SRAMs, filters one bilinear sample per layer and
pixel in two lanes, and blends the layers back to front into an RGB10 pixel
stream at up to one pixel per two cycles of its 1.2 GHz clock. It is a flat
ASAP7 block with ten SRAM macros, configured over a byte-wide ring.

![Layout of ldc after the ECO stage, routed with 0 router violations, with decap and filler (final database of the build of commit eeee31e, `make image-route`)](runs/ldc_route_eeee31e.png)

**The mended RTL is laid out and passes sign-off at `ldc`, but no whole
`make signoff` of it has run yet, so it is not released.** Commits 67c8986
to eeee31e mend four faults of the RTL of 474edcd: a CTRL write applied a
second time after a core reset, a frame of size zero after a skipped copy,
fill writes that took lane cycles on hits, and short last mesh cells
(`runs/reset_and_hit_rate_faults.rst`). `make final views image-route` on a
clean checkout of eeee31e, from an empty build folder, built the layout in
2 h 39 min. That checkout was then brought to commit 8164db2, whose RTL
differs from eeee31e's only in the declaration of two mesh registers (an
unpacked entry dimension, so that Icarus reads them), and `signoff run
signoff/ldc.toml --record -j 14` there gave `SIGNOFF PASS ldc: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`; its
`rtl` check proves the final netlist equal to that RTL. The project's own
scripts then ran on the same build: the four-state check, the scan shift
through all 40 chains, the standby ratio and the SLVT share pass, and two
fail, the main tree's clock skew at SS (84.9 ps against the design goal
of 83.3) and the starting utilization (52.2% against 52%)
(`runs/build_eeee31e.rst`, `runs/signoff_eeee31e.txt`). The table below
gives that build's figures, which `runs/signoff.csv` holds.
`signoff/pending` lists these two and one miss of the throughput target
(`hit_rate_narrow`, lines of up to twelve pixels). The next step is one
`make signoff` of the present commit from an empty build folder.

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
database (a clock skew trim by the flavours of the leaf gates and the
clock buffers above them, then bounded
rounds of Vt swaps, slew buffering and repair against extracted
parasitics) to the final database, netlist, parasitics, GDS and hand-off
views.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput on hits, 4 layers at 1.25 texels/pixel | at most 2000 cycles per 1000 pixels | 2000 in the worst 1,000-pixel window over seven frames with tile rows moving and widths 150 to 200, four of them with a last mesh cell of 1 to 4 pixels (31,624 windows); **missed on lines of up to twelve pixels**, about 24 cycles a line (2,358 to 2,466 cycles per 100 lines against 200 to 2,400 at widths 1, 2, 3, 4, 8 and 12; `signoff/pending`) | bench `hits`, in the sign-off of the build of eeee31e (`bench_hit_cycles_per_kpixel`, `bench_narrow_*`) |
| output underflow, sustained workload at 250 ns latency | 0 cycles | 0 | bench `workload`, in the sign-off of the build of eeee31e |
| misaligned layer 0 (limit of the cache geometry) | reported | 959 cycles | bench `workload_offset`, in the sign-off of the build of eeee31e |
| layer turned by 90 degrees at 1.25 texels/pixel (limit of the cache geometry) | reported | 44.3 cycles per pixel (45,319 cycles for 1,024 pixels) | bench `rotated`, commit 26cc9bb |
| clock | 833 ps at SS, 0.63 V, 100 C | setup +1.3 ps at SS (a mesh register to the enable of a leaf clock gate), +147.1 ps at TT, +202.3 ps at FF in func; shift mode at least +4.29 ns | `signoff` slack on the build of eeee31e (`runs/signoff_eeee31e.txt`, `runs/worst_paths_eeee31e.txt`) |
| hold | met at every corner | +0.2 ps at FF (the AXI read-data input `m_axi_rdata[233]` to its beat register, under the flow's 5 ps margin), +17.2 ps at SS, +11.0 ps at TT; both modes | `signoff` slack on the build of eeee31e |
| data slew and capacitance (sign-off's electrical check) | at most 320 ps and the Liberty limits | 0 pins over at every corner and mode; worst slew 296.8 ps at SS, worst load 19.9 of 23.0 fF | `signoff` electrical on the build of eeee31e |
| setup uncertainty core / ring, hold | 25 / 250 ps, 8 ps | in the constraints | `flow/ldc_func.sdc` |
| outline | square, 52% starting utilization, fixed at RTL freeze | core 287.28 um square, die 291.6 um square (85,030.6 um2); **starting utilization 52.2%, over 52%**, since the outline stayed as fixed at the first RTL freeze and the mended RTL added 2,922 cells (`signoff/pending`) | `make utilization`, build of eeee31e |
| routing layers | signals to M7, M8 and M9 power | signals on M2 to M7, power on M8 and M9; the router converged by itself to 0 violations after pass 6 in 47.5 minutes on 14 threads, at 32.6 GB; 1,365,150 um of wire (sign-off's figure) | `make route`, build of eeee31e (`runs/build_eeee31e.rst`); `signoff` routing |
| scan | chains of at most 1,000, one domain each | 40 chains: 0 to 37 of 908 or 909 on core_clk, 38 and 39 of 669 each on ring_clk; shift simulation passes through every chain on the final netlist | `make scan-shift-final`, build of eeee31e |
| SLVT share | at most 32% | 1.6% of the cells | `make vt-mix`, build of eeee31e |
| static IR drop | at most 3% per rail | 1.04% on VDD (7.25 mV), 0.89% on VSS, static, with ideal supplies on the 14 M9 pin shapes of each rail | `signoff` ir on the build of eeee31e |
| standby power over four-layer power | at most 15% | 7.70% at SS (standard cells 3.638 mW in standby against 47.268 mW on the workload), 2.07% at TT; the check judges both corners | `make standby-power`, build of eeee31e |
| cells | about 120,000 in the plan after synthesis of the mended RTL (first estimate 48,000); the sign-off's ceiling is 1.5 x 96,000 | 119,703 at synthesis; 142,874 standard cells on the final block (decap, filler and taps aside) | `signoff` size and `make vt-mix`, build of eeee31e |
| clock skew at the registers (design goal) | 83.3 ps (10% of the period) | **main tree 84.9 ps at SS, over the goal** (latest a fill slot register of lane 1), 65.7 ps at FF, routed and extracted; mean insertion 461.2 ps at SS | `make clock-tree`, build of eeee31e (`signoff/pending`) |
| hold cells (design goal) | at most 5,000 from the clock tree on | **8,006, missed** (6,906 at the tree stage, 946 after global routing, 154 in the ECO stage, which also made 878 Vt swaps); the lanes' fill slot registers sit next to the banks, and 1,902 bank write-data pins missed hold at the tree stage | build of eeee31e (`runs/build_eeee31e.rst`) |
| densest 10 um bin at global route (design goal) | at most 75% standard-cell area | **80.9%, missed** (5 bins above 75%, beside the banks of each lane) | `make density` on the global route of the build of eeee31e (`runs/density_grt_eeee31e.txt`) |
| port registers' clock spread | 41.65 ps (5% of the period) | 29.2 ps at SS, 21.7 at TT, 18.5 at FF; clock-pin slew at most 49.6 ps at TT (limit 60) | `signoff` clocks on the build of eeee31e |
| DRC and LVS | no class of error beyond a stock block's | routing check, deck and LVS pass | `signoff` routing, drc, lvs on the build of eeee31e |
| power on the workload | reported | 110.1 mW in sign-off's power check at TT; 109.2 mW by group in the power report (SRAM figures are estimates from typical-only views) | `signoff` power and `make power-report`, build of eeee31e (`runs/power_report_eeee31e.txt`, `doc/power.rst`) |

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

`signoff/pending` holds three misses of our own (narrow-line throughput,
clock skew, starting utilization), and nothing of the sign-off command is
open at `ldc`. Open:

- whole run: no `make signoff` of the present commit has run from an
  empty build folder. The layout is of eeee31e; the sign-off and the own
  scripts ran at 8164db2, whose RTL the sign-off's `rtl` check proves
  equal to that layout's netlist (`runs/build_eeee31e.rst`). The mended
  RTL is therefore not released.
- throughput on narrow frames (`hit_rate_narrow` in `signoff/pending`): a
  line of up to twelve pixels takes about 24 cycles on hits, since every
  line reads its mesh columns again from the mesh SRAM. Keeping a band's
  column values across its lines is the mend that this needs; it is not
  designed.
- setup and hold margins: setup is met by +1.3 ps at SS (a mesh register
  to a leaf clock gate's enable) and hold by +0.2 ps at FF (an AXI
  read-data input), under the flow's hold margin of 5 ps, which the ECO
  stage's own timing of that input did not see. The ECO stage holds no
  setup margin; a probe of its setup swaps with a 10 ps target on the
  build of 32ac3a2 took 2 swaps and lifted that build's worst setup slack
  from +2.0 to +10.4 ps (`runs/setup_margin_swaps.rst`), not adopted.
- hold cells and density: the fill slot registers of the lanes stand next
  to the banks and feed their write data over short wires, so 1,902 bank
  write-data pins missed hold at the tree stage; the build ends with 8,006
  hold cells and a densest bin of 80.9% at global route, both over their
  design goals. Clocking those registers later, or placing them away
  from the macros, is the next step; neither has been tried.
- clock skew and utilization (`signoff/pending`): the main tree spreads
  84.9 ps at SS against the design goal of 83.3 ps, its latest register a
  fill slot register beside the banks, and the starting utilization is
  52.2% against 52%, since the outline stayed as fixed at the first RTL
  freeze. The die area is the specification's goal and stays.
- repeatability: the clock-tree stage is not bit-exact at its pinned 8
  threads (two delay buffers in swapped orientations between the release
  1.0 and 1.1 builds, `runs/release_1.1.rst`); the cause in the placer's
  mirroring was not traced.
- ECO router runs: each runs the detailed router's set-up over the whole
  die; the build of eeee31e made three such runs in its 50.4 minutes.
- the control runs `reset_ctrl` and `reset_copy` are extra benches, which
  coverage and mutants run but the bench check and the gate-level runs do
  not, since the bench check takes twelve runs.
