# palmela-ldc

`ldc` is the compressed-layer late decoder and compositor of a headset display
processor, one instance per eye panel. It fetches up to four layers of 8x8
tiles and their warp meshes over a 256-bit AXI4 read port, decodes the tiles
into a banked cache of eight SRAMs, filters one bilinear sample per layer and
pixel in two lanes, and blends the layers back to front into an RGB10 pixel
stream at up to one pixel per two cycles of its 1.2 GHz clock. It is a flat
ASAP7 block with ten SRAM macros, configured over a byte-wide ring.

![Placed layout of ldc](runs/ldc_place.png)

The block is **not signed off**. The RTL, reference model, testbench and the
flow through placement are in place; clock tree, routing, GDS and the whole
sign-off run are the next work (see "Open items").

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput on hits, 4 layers at 1.25 texels/pixel | at most 2000 cycles per 1000 pixels | 2000 | bench `hits`, commit 4dead31 |
| output underflow, sustained workload at 250 ns latency | 0 cycles | 0 | bench `workload`, commit 4dead31 |
| misaligned layer 0 (limit of the cache geometry) | reported | 951 cycles | bench `workload_offset`, commit 4dead31 |
| clock | 833 ps at SS, 0.63 V, 100 C | placed WNS +6.0 ps, TNS 0, ideal clocks | `make place`, commit de73511 |
| setup uncertainty core / ring, hold | 25 / 250 ps, 8 ps | in the constraints | `flow/ldc_func.sdc` |
| outline | square, 52% starting utilization | 287.28 um core, 51.5% | `make floorplan`, commit de73511 |
| routing layers | signals to M7, M8 and M9 power | in the flow settings | |
| SLVT share | at most 32% | 0.0% after placement (97.4% LVT) | `make reports`, commit de73511 |
| static IR drop | at most 3% per rail | not yet measured | |
| standby power over four-layer power | at most 15% | not yet measured | |
| cells | about 48,000 (estimate); the sign-off's ceiling is 1.5 x 96,000 | 116,617 at synthesis, 125,337 placed | `make synth`, commit 4dead31 |

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing check (`.ci/run` calls it): lock, design and bench sign-off checks with coverage and mutants, the four-state reset check, and the flow through global placement with its own checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | the flow stages; each redoes itself only when the content of its inputs changes |
| `make model` | the Murphi models of the slot protocol (needs the Debian package `rumur`) |
| `make cases` | regenerates the testbench cases from the reference model |
| `make unit` | the unit benches of the lanes, walker, decoders and fill, control, and stream units (outside CI) |

Tools: the installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS signs the block off. The flow uses Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout as installed, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ldc.sv` is the top |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches, SRAM simulation models, the four-state check |
| `formal/` | Murphi models of the slot protocol |
| `flow/` | constraints by mode and the Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, unit interfaces, design review, verification and flow |
| `runs/` | the run table and the records of runs that decided something |

## Open items

Each miss is listed in `signoff/pending` with its figure and cause.
