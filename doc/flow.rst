Implementation flow
===================

``ldc`` is implemented flat on ASAP7 by our own Yosys and OpenROAD scripts in
``flow/``, one script per stage, driven by the top ``Makefile``. Each stage
reads the checkpoint of the stage before it and writes its own under
``build/ldc``:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - stage
     - script
     - checkpoint
     - work
   * - synth
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - Yosys with the slow-corner libraries, clock gates, flop mapping
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - outline, macros, rows and taps, pins, scan flops
   * - pdn
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - power grid from M1 to M9, supply pins on their nets
   * - grid
     - ``flow/grid_check.tcl``
     - ``grid_VDD.ok``, ``grid_VSS.ok``
     - each net's grid in one piece, beside global placement
   * - global
     - ``flow/global_place.tcl``
     - ``4_1_global.odb``
     - port buffers, timing-driven global placement
   * - scan
     - ``flow/scan_stitch.tcl``
     - ``4_2_scan.odb``
     - scan chains stitched by location
   * - place
     - ``flow/place.tcl``
     - ``4_place.odb``
     - electrical and setup repair, legalization
   * - cts
     - ``flow/cts.tcl``
     - ``5_cts.odb``
     - clock tree, SRAM clocks, setup and hold repair at both corners
   * - grt
     - ``flow/global_route.tcl``
     - ``5_1_grt.odb``
     - global routing, repair on routed estimates, decap and filler
   * - route
     - ``flow/detail_route.tcl``
     - ``5_2_route.odb``
     - detailed routing, antenna check
   * - final
     - ``flow/final.tcl``, ``flow/gds.py``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - final database and netlist, OpenRCX parasitics, GDS
   * - views
     - ``flow/views.tcl``, ``flow/sdc_check.tcl``
     - ``views/``
     - each mode's SDC as timed, LEF abstract, Liberty models at SS and FF, one corner a session
   * - reports
     - ``flow/report.tcl``
     - ``reports/``
     - slow-corner timing, the worst paths by unit, cells and Vt mix

Running the flow
----------------

``make place`` runs every stage up to placement, ``make reports`` and
``make image`` (a PNG of the placed design) follow it, and ``make ci-flow``
adds the checks that CI runs. Settings live in ``flow/config.mk``, grouped by
stage. ``NUM_CORES`` (8 by default) is the thread count of every OpenROAD
step. Placement results repeat only at a fixed thread count, so figures are
compared at the same value.

A stage reruns when the content of one of its inputs or one of its settings
changes, not when a date does. Before each stage, make writes a key file
holding the values of the stage's settings, the tool version and a SHA-256
hash of each input (scripts, sources, libraries and the previous checkpoint),
and it replaces the key only when that text changes. The stage's checkpoint
depends on the key alone. Touching a file leaves every stage alone, a new
placement density reruns placement but not synthesis, and a stage that reruns
and writes the same checkpoint leaves the later stages alone. Every tool
writes its log to ``build/ldc/logs``, and a failing stage prints the end of
it.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and maps at the slow corner (SS,
0.63 V, 100 C) to the LVT, RVT and SLVT libraries. ABC maps for delay against
the 833 ps period and picks the LVT cells, since they come first. SLVT cells
come only from timing repair in OpenROAD, and the reports give their share
against the specification's 32%. Adders use the Sklansky prefix map and
multipliers Booth encoding. ABC runs its own script for a delay target with
the full choice computation (``&dch``) and eight area-flow rounds in the
mapper (``&nf -F 8``); with the Sklansky map that took the cells of the
mended RTL from 19,333 um2 (Kogge-Stone adders, ABC's own script) to 19,134
um2, under the 19,167 that 52% starting utilization allows in the fixed
outline (``flow/synth.tcl`` gives each step's share). Placement's repair
closed the deeper fanout of the 40-bit address sums that Sklansky's tree
brings (worst slack -199 ps before repair, within 4 ps of zero after).

``rtl/ldc_clock_gate.sv`` is a latch-and-AND model for simulation. Synthesis
reads ``flow/ldc_clock_gate_cell.v`` in its place, which is one
``ICGx1_ASAP7_75t_R`` with the test enable on SE.

Leaf clock gates are inferred by Yosys ``clockgate`` on ``ICGx1_ASAP7_75t_R``
for every enable shared by at least four flops. The RTL writes most
registers with the synchronous reset ahead of the enable. Yosys leaves such a
register ungated, because a gate on the enable alone would swallow the reset.
The flow therefore rewrites each of them first as a plain enable register
whose enable is ``enable | reset`` and whose data is zero during reset. The
inferred gate then opens while reset is asserted, as the design requires of
every gate, and the register still sees its reset. Each inferred gate has its
SE pin on ``scan_en``, so it opens in scan shift like the gates in the RTL.

Flops map to ``DFFHQNx1`` (``DFFHQx4`` is on the don't-use list because it
has no scan twin), and keep their register names. The asynchronous flops of
the two reset synchronizers map to ``DFFASRHQNx1``.

Floorplan
---------

Outline
~~~~~~~

The core is square and sized for 52% starting utilization, the synthesized
cell area plus the macro area over the core area, as ``initialize_floorplan``
counts it. The side is rounded up to a multiple of 2.16 um, which is 8 rows,
45 M4 tracks and 40 sites, so the rows, the tracks and the site grid all start
together at the core origin. The die adds a margin of 2.16 um on each side for
the pins.

The outline was fixed at RTL freeze (commit 474edcd): the synthesized cells
and macros then came to 51.1% of a 287.28 um core, and ``CORE_SIDE`` holds
that side, so the die is 291.6 um square (85,030.56 um2) whatever later
synthesis gives.

For the synthesis of the full RTL (see Results), the numbers are:

.. code-block:: text

   macros        8 x 33.25 x 84 + 2 x 16.72 x 42   = 23,748 um2
   cells (LEF)                                     = 18,782 um2
   side          sqrt(42,530 / 0.52) = 286.0 um    -> 287.28 um
   die           287.28 + 2 x 2.16                 = 291.60 um

The plan expected about 7,000 um2 of cells and a core near 245 um. The RTL
has about 34,000 flops, more than half of the cell area, so the core came out
42 um wider.

``CORE_SIDE`` in ``flow/config.mk`` fixes the side at RTL freeze. Until then
it is empty and the side follows each synthesis.

Macros
~~~~~~

The macros are found by master and instance path, never by a fixed list. The
tile-cache banks are the ``fakeram7_256x256`` instances under ``g_lane[k].``,
sorted by their bank index, and the mesh SRAMs are the two ``fakeram_256x64``
instances, the first by name serving lane 0.

Each lane's four banks form a 2 x 2 group against its own side of the core,
lane 0 at the west edge and lane 1 at the east edge. The fakeram pins are all
on the left long edge, on M4. In lane 0 the outer column is mirrored (MY) so
its pins face east, and the inner column is upright (R0) so its pins face
west. Both therefore face a 20 um channel between the columns, which holds the
bank address and write-data registers and the per-bank texel selection. Lane
1 is the mirror image. Banks 0 and 1 (the upper blocks of a tile) form the
upper row and banks 2 and 3 the lower row, outer column first, so a fill
writes one row at a time. The upper bank of a column stands two M4 pitches
(96 nm) above the lower one: the SRAM's lowest pin lies 48 nm above its
edge and its M4 obstruction covers the whole outline, next to which M4
needs 72 nm, so abutted banks left four spacing violations that no route
can clear (``runs/route_5fe2fac.rst``).

The groups stand 168 um tall with their top 45 um below the core top. That
north band holds the AXI register slice under the north pins, the decoders
and the fill assembly, and the two mesh SRAMs. These stand upright against the
north edge, each above the inner column of its lane's banks, with their pins
towards the centre (MY for lane 0, R0 for lane 1). A FinFET macro cannot be
turned, so R90 and its kin never occur. Between the groups, the centre column
takes the walker and tags near the north, each lane's filter pipeline beside
its own banks and the sample file between them. The south band below the
groups takes the blender and the output FIFO towards the pixel pins, and the
ring, configuration and frame control towards the ring pins in the south-west.
Placement finds these positions from the pins and macros, so the floorplan
sets no fences.

Macro positions snap to 0.432 um in x (sites and M5 tracks) and to 0.048 um
in y, so every M4 pin lies on an M4 track. The floorplan stage stops on a
macro outside the core, off the manufacturing grid, off its tracks, in a
rotated orientation or overlapping another (``flow/macro_check.tcl``).

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

Rows are removed within 2.16 um of a macro sideways and 1.08 um above and
below, which keeps cells off the macro edges and leaves the pin side free for
access. Any row piece shorter than 14 um is removed too, since such a piece
would get no tap. ``TAPCELL_ASAP7_75t_R`` goes at both ends of every row and
every 40 um along it, staggered between rows, so no cell is more than 20 um
from a tap in its own row, against the kit's 30 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins
     - place
   * - ``m_axi_*``
     - north edge, between the two mesh SRAMs
   * - ``pix_*``
     - east edge, below lane 1's banks
   * - ``cfg_*``, ``ring_clk``, ``ring_rst_n``
     - south edge, western third
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - south edge, 12 um either side of the centre
   * - ``scan_in*``, ``scan_out*``
     - south edge, east of the centre

The west edge has no pins. Pins are on M4 on the east edge and on M5 on the
north and south edges, at least two tracks apart.

Scan flops
~~~~~~~~~~

After the pins, ``flow/scan_swap.tcl`` replaces each ``DFFHQNx*`` by the
``SDFHx*`` of the same drive and Vt, under the same name, with SE on
``scan_en``. Both cells have only the inverting output, so the function is
unchanged while ``scan_en`` is low. SI stays open until the chains are
stitched after global placement (see Scan chains). The reset-synchronizer
flops have no scan twin and stay as they are.

``scan_en`` then reaches about 35,000 SE pins. A net of that size makes every
timing update of the placer and the repair slow, so the script splits it at
once. The pins of each unit, in name order, go in groups of 32 under a leaf
buffer (``BUFx4_ASAP7_75t_R``), and the leaf buffers in groups of 32 under a
trunk buffer on ``scan_en``. Registers of one unit sit together after
placement, so each leaf buffer lands beside its group, and repair resizes
the tree like any other.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - vertical straps, also over the SRAMs to their M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 21.6
     - vertical straps joining M6 to the mesh
   * - M8
     - 1.6
     - 21.6
     - horizontal mesh
   * - M9
     - 1.6
     - 21.6
     - vertical mesh, block supply pins

The pitch is that of one VDD and VSS pair. Signals route on M2 to M7, and the
M7 straps take about 5% of its tracks. The default via arrays from M6 to M7
and from M8 to M9 break the cut spacing of the kit's rules, so those connects
get a cut pitch of 0.078 um and 0.114 um. The SRAMs have their VDD and VSS
pins as horizontal M4 bars across the macro, so a macro grid drops vias from
every M5 strap that crosses them. The stage stops when a supply pin has no
net. ``check_power_grid`` then looks for a piece of VDD or VSS cut off from
the rest, one net in each session of ``flow/grid_check.tcl``. It takes one
to two minutes a net and changes nothing, so both sessions run beside global
placement, and scan stitching does not start until both have passed.

Placement
---------

Global placement buffers every port and then places timing-driven at the slow
corner, with the derates of the functional constraints, to a target density
of 0.6 over the free area. Each timing pass of the placer runs a full
virtual repair of the design, which took over 40 minutes at 117,000 cells
when the cells were still bunched at 63% overflow, and about 3 minutes at
29%. There is one pass, at 29% overflow, late enough that the weights it sets
hold for the rest of the spreading. The place stage then repairs slew,
capacitance and fanout, repairs setup at the slow corner (sizing, buffering
and a Vt swap), and legalizes.

``scan_en`` is free of its case analysis in both stages, so that its tree is
sized like any other net, and its paths are set false there, because it
changes only between modes and shift runs at 100 MHz. Sign-off holds it by
case analysis in each mode instead. ``scan_mode`` keeps its value and is only
released while the port buffers go in.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the chains between global placement and
legalization. Every cell has a location by then, so a chain can follow the
placement, and the repair and legalization that come next treat the scan
wires like any other.

The script first traces the clock of each scan flop back through buffers and
clock gates to its port, and stops on any other cell on the way or on a port
other than ``core_clk`` and ``ring_clk``. Each domain gets a share of the 40
chains in proportion to its flops, with at least enough chains to keep each
within the specification's 1,000 flops. The flops of a domain are then split
into regions by cutting the longer side of their bounding box again and
again, each cut placed so that the two sides hold flops in the ratio of their
chains, so the regions are compact and equal in count. The 38 ``core_clk``
chains are numbered from west to east, the two ``ring_clk`` chains come last
as 38 and 39, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Both
modes' constraints time ports 38 and 39 against ``ring_clk`` and the rest
against ``core_clk``, so the script stops if the shares come out otherwise.

Inside its region a chain runs in columns of equal count, up one column and
down the next. For n flops spread evenly over a region w wide and h high,
such a tour costs about h for each column plus a third of the column width
for each flop, which is shortest at about sqrt(n w / 3 h) columns. We take
the nearest even number, so that both ends of the chain lie at the bottom of
its region, on the side of the scan pins.

A synchronizer's first stage (``first_stage`` in ``ldc_sync``) is moved to
sit straight ahead of its own second stage, found as the scan flop whose D it
feeds through the reset gate. In shift it then drives only that flop, and it
can never end a chain.

The last flop of a chain drives its ``scan_out`` port in every mode. A flop
whose output reaches a register, clock gate or macro of the other clock
domain through logic is a crossing's source, and at a chain's end it would
also reach that port, which breaks its crossing scheme. In the first routed
build both ``ring_clk`` chains ended on such flops (``u_config.ctrl_request``
and ``u_config.transfer_layer[312]``). The script therefore moves the last
flop that is neither such a source, nor a first stage, nor a second stage
right behind its first, to the end of each chain, and reports how many ends
it moved. It stops with an error if a chain holds more than 1,000 flops,
mixes two domains or ends on a first stage.

``buffer_ports`` gave the scan inputs no buffer, since they had no load at
the time, so the script adds one at each pin, of the type that the scan
outputs got. The last QN of a chain drives the existing ``scan_out`` buffer,
and the tie cell that held the outputs low is removed once it drives nothing
else. The chains are written to ``reports/scan_chains.txt``, one line per
chain with its flops from ``scan_in`` to ``scan_out``, named as in the
database without escapes:

.. code-block:: text

   # chain domain scan_in scan_out length, then the flops from scan_in to scan_out
   38 ring_clk scan_in[38] scan_out[38] 669 u_config.committed_layer[129]$_DFF_P_ ...

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan/run.sh`` simulates a netlist in shift mode with Icarus Verilog
and holds it to a chain file. The netlist comes in ``NETLIST`` (from
``write_verilog``, without taps and fill), the chain file in ``CHAINS``, and
the work goes to ``BUILD`` (``build/scan`` by default):

.. code-block:: text

   NETLIST=build/ldc/4_2_scan.v CHAINS=build/ldc/reports/scan_chains.txt tests/scan/run.sh

Combinational cells use the kit's Verilog models, which exist for RVT only,
so the script copies them under the LVT and SLVT names. The sequential cells
(SDFH, DFFASRHQN and ICG) take the small models in ``tests/scan/cells.sv``
instead. The clock buffers and gates have no delay in this simulation, so a
flop behind a gate would see its neighbour change on the same edge, and the
models therefore change QN 20 ps after the edge.

The testbench holds ``scan_en`` and ``scan_mode`` at 1, the resets released
and every functional input at 0, and runs both clocks at 100 MHz. Each cycle
it shifts a random bit into every ``scan_in``, for 64 cycles more than the
longest chain. It records the inputs and ``scan_out`` of every cycle and, over
the last 32 cycles, the QN of every scan flop. ``tests/scan/check.tcl`` then
holds the chain file to that record. Every SDFH inverts, so after clock edge
k the flop at position p of a chain holds the bit shifted in at edge
k - p + 1, inverted when p is odd, and ``scan_out`` shows the same for p equal
to the chain's length. A wrong or unknown bit fails its chain, and a scan flop
that the file leaves out or lists twice fails the run. The script prints one
line per chain and ends with ``SCAN PASS`` or ``SCAN FAIL``, and it exits
non-zero on a failure, a missing file or a missing tool.

The record does not depend on the chain file, so the same simulation also
checks the broken chain files made by the scripts in ``tests/cases/scan``.
``swapped_flops.tcl`` swaps two neighbouring flops of chain 5, which only the
flop record shows, and ``moved_flop.tcl`` moves the last flop of chain 1 to
the end of chain 2, so that both lengths are off by one. Each must fail with
the lines that it announces (``# expect:``), or the run fails.

Results on the globally placed database of the full RTL with 40 scan ports
and 34,435 scan flops:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - chains
     - 38 on ``core_clk`` of 870 or 871 flops, 2 on ``ring_clk`` of 669
       each
   * - mean distance from flop to flop
     - 1.31 um (``core_clk``), 1.36 um (``ring_clk``)
   * - synchronizer first stages
     - 6, each straight ahead of its second stage
   * - stitching
     - 30 to 33 s
   * - floorplan check after the place stage
     - 9 passed, 0 failed, and the broken case 7 of 7 faults caught
   * - shift simulation, stitched netlist
     - 40 of 40 chains pass over 935 cycles, both broken chain files caught,
       3.7 min (compile 18 s, simulation 182 s)
   * - shift simulation, placed netlist
     - 40 of 40 chains pass, both broken chain files caught, 4.1 min
       (compile 31 s, simulation 190 s)
   * - shift simulation, placed netlist with one SI left open
     - that chain fails with 65 unknown ``scan_out`` bits and 21,504 unknown
       flop samples, and the run fails

The place stage on the same global placement, without and with the chains
(at 2 and 3 threads, and the stitched run gave the same figures at 8):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - without chains
     - with chains
   * - setup at SS, WNS
     - +0.8 ps
     - -0.6 ps
   * - slew repair
     - 38 nets, 76 buffers
     - 90 nets, 196 buffers
   * - wire length (HPWL) after legalization
     - 821,758 um
     - 881,110 um

The chains add about 7% of wire. Of the 119 repair buffers that end up on the
chains, none lies between two flops. They all sit on the wires between the
scan pins, which stand within 6 um of each other on the south edge, and the
regions, the farthest of which lie at the north corners of the core. The
worst path after placement starts at ``u_mesh.fetch_layer[0]``, whose QN
also drives the next SI (0.57 of its 7.9 fF). The build before the root-gate
register placed at +6.3 ps without the chains and +3.5 ps with them.

The ``scan_en`` tree buffers once shared their output nets' names, which
Verilog does not allow, so these netlists had the nets renamed before the
simulation; ``scan_swap.tcl`` now names them apart. The shift simulation has
not been run on a netlist after the clock tree or routing.

Clock tree
----------

``core_clk`` enters at the south edge and reaches the root gate, which the
flow moves to the centre of the core before the tree is built, together
with ``root_open``, the register that drives its enable. The always-on
branch (reset synchronizer, frame control, the handshake side of the
configuration and the root gate) hangs on the pin, and the main tree
hangs on the root gate.

We build the leaf level ourselves and let the tree builder make only the
tree down to the gates (``flow/clock_leaves.tcl``). The stock builder
balanced the 2,957 registers without a gate of their own against the 799
gated groups with a chain of eight buffers, which tracked the gates
differently at each corner, and the main tree spread 176.8 ps at SS on the
routed block. Now every register of the main tree sits exactly one clock
gate below the tree:

* Each leaf gate is copied once for each cluster of its registers, which
  the flow forms by splitting at the median until a cluster holds at most
  16 registers (``CTS_LEAF_SIZE``) within 20 um (``CTS_LEAF_SPAN_UM``). A
  cluster of fewer than eight may span twice as far, since a gate over one
  or two registers is faster than the rest. A gate at the centroid of such
  a cluster can sit far from one of its registers: on the build of 3385108
  a gate at the centroid of five registers across 33 um sat 25 um from
  one, whose clock pin read 102.6 ps at TT in sign-off against the
  specification's limit of 60 ps. The ECO stage splits such gates on the
  routed database (below); the clustering itself is unchanged.
* The registers straight under the root gate get copies of the root gate,
  with its enable and test enable, so that they take the same kind and
  depth of path as the gated ones.
* The copies share their gate's enable and test-enable nets, which
  ``repair_design`` buffers before the tree is built.
* ``clock_tree_synthesis -clk_nets`` builds the trees of ``core_clk``,
  the root gate's output and ``ring_clk`` with SLVT buffers
  (``CTS_BUFFERS``), which shortened the insertion at SS from 573 to
  509 ps in a trial.
* Each leaf gate is then sized between ICGx1 and ICGx5 until its delay to
  its registers lies within 5 ps of 34 ps (``CTS_LEAF_DELAY_PS``).
* The always-on registers are delayed by BUFx4 (SLVT) to the mean arrival
  under the root gate's copies, since the builder takes the root gate for
  a plain sink.

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) at the
tree stage, at global route and in ``tests/physical/clock_tree.tcl``, since
the platform's average resistance is over twice that of the layers the
clock nets take. With the platform's average at global route, the same tree
showed 2,852 hold misses that the tree stage had closed.

The SRAM clock pins are taken off the net before the tree, since the
builder would give the ten macros a tree of their own. Afterwards each
macro is clocked through a BUFx12 at its pin from a node of the tree above
the leaf buffer nearest that pin. For the two mesh macros the node is that
leaf buffer's input, so they see the edge about one leaf buffer and one
leaf gate before the registers around them. The eight banks take the node
two buffers higher and see the edge about 35 ps (FF) and 70 ps (SS)
before the register mean at the tree stage, which covers their 50 ps hold
on the write data. Every path into and out of a bank had over 250 ps of
setup slack at SS, and the hold cells fell from 7,323 to 2,964, 4,790 of
which had delayed the banks' write data (``runs/build_7decf8c.rst``). The mesh macros take their write data
from the AXI beat through a four-way select, and two levels up that path
missed setup by 41 ps at global route.

Once the tree is built, the scan chains are reordered by leaf net. Each
chain keeps its flops, its first and last flop and its synchronizer pairs,
and the flops under one leaf gate follow each other, so that 28,964 of the
34,395 shift paths run between registers of one leaf
(``reports/scan_chains_cts.txt``, which the scan shift simulation on the
final netlist reads).

The stage then sets ``::clock_tree_built``, reads the constraints again so
that the port budgets take the registers' mean arrival, counts the hold
misses by kind, and repairs setup and then hold at both corners, SS and FF,
with a 5 ps hold margin (``HOLD_MARGIN_PS``). ``scan_en`` stays free in the
flow, so the shift paths get their hold repair here too. The global route
stage first puts delay cells right in front of the pins that still fail
on placement estimates (``repair_hold_at_pins`` in ``flow/hold_fix.tcl``),
since ``repair_timing -hold`` buffers a driver's whole net and gives up
where that net also feeds critical logic.

Figures of the tree stage (``runs/clock_tree.rst``, build of caecd00):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - main-tree registers, spread
     - 68.9 ps
     - 46.0 ps
   * - main-tree registers, mean insertion
     - 462.6 ps
     - 255.8 ps
   * - always-on registers, spread
     - 16.9 ps
     - 14.5 ps
   * - ``ring_clk`` registers, spread
     - 19.0 ps
     - 15.2 ps
   * - hold misses before repair
     - 362 shift paths, 1,688 functional
     -
   * - hold buffers
     - 3,260
     -

Two things follow from the root gate sitting at the root. Its enable is
launched by a register that sees the clock at the leaves, so nothing may
lie between that register and the gate's copies but their buffers. The
first tree, with the enable computed through the reset's buffer tree,
missed by 243 ps, and the RTL now registers the enable
(``runs/cts_root_gate.rst``). Also, the always-on branch costs standby
power in proportion to its delay buffers, which the standby figure
includes.

Routing
-------

Signals and clocks route on M2 to M7. Global routing uses the platform's
0.25 layer adjustment above M2 and 0.45 on M2, which carries the pin
access beside the M1 and M2 rails. Repair then runs again on the routed
estimates, placement is legalized and routing updated incrementally.

That repair keeps margins for what detailed routing and extraction move,
each set from the routed and extracted tree of commit 5fe2fac against its
own global-route estimates. ``repair_design`` keeps a 20% slew margin
(``GRT_SLEW_MARGIN``): 112 pins read up to 17% over the 320 ps limit at SS
after extraction, on long nets and the scan-enable nets to the leaf
gates. Setup repair keeps 5 ps (``GRT_SETUP_MARGIN_PS``), since routing
gained only 3.4 ps there. Hold keeps the flow's 5 ps: at 10 ps, the
tree database of commit caecd00 had 2,807 endpoints under the margin
against 444 at 5, and each needs a buffer. The scan inputs get their own
margin of 40 ps (``PORT_HOLD_MARGIN_PS``): their input delay counts from
one leaf register's clock pin while the capturing register hangs on another
leaf, so their hold slack is the difference of two clock arrivals, and it
read up to 20 ps worse after extraction (scan_in[6], -14.6 ps at SS).
Delay cells go between each such port and all its loads, so only the
port's own paths slow down; their setup is false in the functional mode
and they shift at 100 MHz. On the tree database of caecd00, 15 of the 40
scan inputs took 16 delay cells and rose from 10 to 16 ps to 24 to 32 ps
at FF on placement estimates.
ASAP7's technology LEF has no antenna rules, so ``check_antennas`` runs and
finds nothing to repair. Decap and filler cells (RVT, so that they stay out
of the SLVT count) go in after detailed routing, as in the platform's own
flow, which keeps about 300,000 instances out of the router's database. The final stage writes the database, DEF and netlist before OpenRCX
extraction, which drops the router's patches, and ``flow/gds.py`` streams
the DEF through the platform's layer map with the cells' own layouts.

Every cell has one free site on each side (``CELL_PAD_SITES``) in global
placement and in each legalization after it. Without it, the first detailed
routing of the full design (build of commit 19df3e8) ended its first pass
after 66 minutes with 60,764 violations, most of them at M2 and M3 pin
access (15,102 end-of-line keep-outs, 6,131 rechecks and 4,580 shorts on M2;
``runs/route_first_pass.txt``). The densest 10 um bins of that global-route
database held 94 to 96% cell area and about 25 pins an um2, in the lanes'
logic between the banks, while the block as a whole used 23% of the global
router's resources with no overflow. With the padding the densest bin held
85.7% and 10 bins exceeded 80% (40 before), but the router's first pass,
stopped at 80%, had only 16 to 21% fewer violations at equal progress.

The cells in those bins were the cause. With the tree of the clock tree
stage and its 3,764 hold cells in place of about 30,000, the densest 10 um
bin at global route holds 69.4% cell area and none exceeds 70% (build of
caecd00, ``runs/density_grt_caecd00.txt``). ``make density`` holds every bin
of the global-route database to 75% (``DENSITY_LIMIT_PCT``) and is seen to
fail on a database with 400 cells piled into one bin
(``tests/cases/physical/crowded_bin.tcl``). The old padded build fails it,
with 20 bins above 75%.

The router runs its own schedule to convergence. It stops when no
violation is left or after its last pass, and ``ROUTE_END_ITER`` is left
empty. A bound can be set for an experiment, never to save time: the
padded build, stopped after pass 0 to fit the flow into one session, left
55,499 violations that every later check inherited, while the same stage
inputs came down to 73 in five passes (55,176, 9,187, 6,711, 508 and 73
after 66, 94, 71, 57 and 19 minutes, ``runs/route_padded.txt``). The route
stage writes the violation report after every pass, and ``flow/drc_map.py``
counts its markers by type, layer and 20 um bin.

Detailed routing is the one stage that scales with threads, so it takes
``ROUTE_CORES`` (14) of its own and runs alone. Its memory must stay at or
under 40 GB with no swap. The padded build's router peaked at 47.8 GB on 12
threads with up to 10 GB in swap, and on the build of commit 19df3e8 it
held 15.7 GB at 10% of its first pass, 42.9 GB at 60% and 46.8 GB at 70%.
On the build of the new tree (commit caecd00) that limit is not met.
The router's memory grows through its first pass by about 1.7 GB every
30 s while it crosses the logic south of the SRAMs: 15.6 GB at 10% of the
pass, 35.7 GB at 20% and 44.2 GB at 70%, where 2.7 GB were left and the
run was stopped. Two malloc arenas in place of glibc's default kept the
same memory and ran 2.5 times slower, and decap and filler after routing
saved 1.4 GB before the pass but not the growth. Run again with nothing
beside it, the first pass peaked at 46.3 GB and the second at 47.3 GB,
without using swap, and the memory was not released between passes
(``runs/route_caecd00.rst``). The router holds the workers of a whole
batch of regions at once, up to 1,024 of them (the default batch size of
OpenROAD's router configuration, which none of detailed_route's options
sets), and each finished worker keeps its checking data until the batch
is written back. Its memory therefore follows the batch, not the thread
count, which is why 10 and 12 threads peaked alike, and the route stage
runs on 14 of the 15 cores (``ROUTE_CORES``). On the release's global route, 4 threads held 32.6 GB
at 20% of the first pass against 34.1 GB on 14, and a fixed allocator
threshold (``glibc.malloc.mmap_threshold`` of 64 KB, so that large blocks
go back to the system when freed) held 30.9 GB at 20% and 41.8 GB at 70%
against 42.6 GB, with the same violation counts
(``runs/route_memory_1.0.rst``); neither is near the aim, so neither was
adopted. In the release run the host, which has no swap of its own, had a
swap file, and up to 892 MB of it was in use.

What sets the memory is the batch. The router's workers are 7 of its
gcells a side, and it takes its gcells from the grid that global routing
writes (0.57 um). A checkerboard colour then holds about 1,370 workers of
4 um, the batch is 1,024 of them, and the memory rose by about 29 MB for
each finished worker. Split gcells (2 um workers) raised it, since a
worker's share is mostly fixed; two gcells a side merged (8 um workers)
make a colour of about 340 workers the whole batch, and the first pass
held 20.3 GB at 20% against 34.1 GB (``runs/route_memory_gcells.rst``).
``flow/router_grid.tcl`` therefore sets the router's grid to
``ROUTE_GCELL_MERGE`` (2) global gcells a side before each detailed route,
in the route stage and in the ECO stage's router runs (whose incremental
global route writes its own grid again). Each guide of the global route
still covers whole router gcells. On the build of 32ac3a2, on a host with
no swap, the route stage held 33.1 GB at its peak and converged to 0
violations after pass 5 in 49.1 minutes (47,481, 6,560, 5,904, 149, 15
and 0 violations, against 42,798 to 0 after pass 6 in 45.9 minutes on the
stock gcells), the ECO stage's router run 32.5 GB, and the host had at
least 15.5 GB free throughout (``runs/build_32ac3a2.rst``). The release
1.1 build, from an empty build folder, held 33.9 GB in the route (47,568
to 0 violations after pass 5 in 56.0 minutes) and 33.4 GB in the ECO stage,
and the host at most 33.9 GB in use (``runs/release_1.1.rst``). The route
stage still runs with nothing else of size beside it.

Every stage records its wall time and peak memory in
``build/ldc/logs/STAGE.time`` (``/usr/bin/time -v``), and ``make
stage-times`` lists them. One ``make signoff`` on a clean checkout, from
an empty build folder, 8 threads and 14 for the routers: of commit 875428d
(release 1.1) on a host with no swap (``runs/release_1.1.rst``), and of
commit 1870a3a (release 1.0), which routed on the stock gcells, on a host
with a swap file (``runs/release_1.0.rst``). The ECO stage of release 1.1
ran a third router run over the whole die for one hold buffer (16.6
minutes for 2 nets). The layout of the mended RTL (build of eeee31e,
``runs/build_eeee31e.rst``) took 2 h 39 min up to the layout picture: the
clock tree 9.2 minutes, global routing 33.1, detailed routing 47.5 at 32.6
GB (0 violations after pass 6) and the ECO stage 50.4 at 32.2 GB, with
three router runs.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1, minutes
     - release 1.1, peak resident (GB)
     - release 1.0, minutes
     - release 1.0, peak resident (GB)
   * - synth
     - 1.5
     - 0.6
     - 1.2
     - 0.6
   * - floorplan, pdn
     - 0.4 and 0.2
     - 1.2 and 0.9
     - 0.4 and 0.2
     - 1.2 and 0.9
   * - grid check, VDD and VSS
     - 0.9 and 0.9
     - 2.1
     - 0.7 and 0.8
     - 2.1
   * - global, scan, place
     - 4.0, 0.2 and 1.8
     - 1.4, 0.7 and 1.5
     - 3.6, 0.2 and 1.6
     - 1.4, 0.7 and 1.5
   * - cts
     - 8.7
     - 3.1
     - 7.5
     - 3.1
   * - grt
     - 30.7
     - 5.0
     - 29.0
     - 5.0
   * - route (router's own schedule)
     - 56.0, 0 violations after pass 5
     - 33.9
     - 45.9, 0 violations after pass 6
     - 48.9; swap in use from its first pass, at most 892 MB at a sample
   * - eco (skew trim, two rounds)
     - 63.1, three router runs over the whole die
     - 33.4
     - 37.1, one router run
     - 48.7
   * - final, GDS, views and the layout picture
     - 10.2
     - 4.3
     - 8.3
     - 4.3
   * - sign-off run with ``--record``, then the own scripts
     - 40.6 and 21.8
     - not sampled apart
     - 40.5 and 20.5
     - about 28 in use on the host
   * - whole ``make signoff``
     - 241.2 (4 h 1 min 9 s)
     - 33.9; at most 33.9 in use on the host, no swap
     - 197.7 (3 h 17 min 39 s)
     - 48.9

The build of f7fd743, with the same stage inputs, took 1.7, 0.6, 0.2, 0.8
and 0.8, 4.2, 0.2 and 1.6, 9.1, 30.9, 57.4 and 46.6 minutes for the same
stages on another host of the same kind, as separate make calls
(``runs/build_f7fd743.rst``), and 48.4 minutes for grt and 138.5 for route
on the earlier host (build of 190d79c), with the same counts at every step.

Earlier builds, from an empty build folder of commit caecd00 on 8 threads
and later stages as named:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
   * - synth
     - 2.5
     - 0.6
   * - floorplan
     - 0.9
     - 1.1
   * - pdn
     - 0.4
     - 0.9
   * - grid check, each of VDD and VSS, beside global placement (run on
       the same database after merge 34587b0)
     - 1.5
     - 2.0
   * - global
     - 10.0
     - 1.5
   * - scan
     - 0.4
     - 0.7
   * - place
     - 3.2
     - 1.4
   * - cts
     - 16.9
     - 3.0
   * - grt
     - 18.0
     - 4.5
   * - route, first pass (attempt 4, commit bbc981d, 10 threads)
     - 54
     - 46.3
   * - route to the router's end (commit 5fe2fac, 14 threads)
     - 131.7
     - 48.5
   * - ECO round 1 (commit fc7234f): extraction, then count and repair
     - about 3 and 7
     - 0.8 and 6.0 (sampled each minute)
   * - ECO round 1: router, first pass over the whole die (not finished)
     - 27.4 for the first pass
     - 48.7 (sampled each minute)
   * - final from the route stage's database, outside the flow
     - 7.8
     - 4.2
   * - build of commit 67e2bdc (bank-gap floorplan, global-route margins):
       clock tree, 8 threads
     - 17.7
     - 3.1
   * - the same, global route and repair with the margins, 8 threads
     - 40.9
     - 4.9
   * - the same, route to the router's own stop at 0 violations, 14 threads
     - 112.7
     - 48.9, up to 1.3 in swap
   * - the same, ECO round 0: extraction, then count, Vt swaps and repair
       (stopped before its router run)
     - about 2 and 7
     - not sampled
   * - the same, sign-off's checks in four ``--only`` groups side by side
       (14 jobs), on a final database written outside the flow
     - 61 (routing and drc last)
     - not sampled; 22 GB in use on the machine at one reading

ECO stage
~~~~~~~~~

``flow/eco.sh`` runs between the route and final stages on the routed
database, in at most ``ECO_ROUNDS`` (2) rounds, each step in an OpenROAD
session of its own, after the split of slow leaf gates and one clock skew
trim:

0. ``flow/clock_slew.tcl`` reads an extraction of the routed database at
   the typical corner, where the specification bounds the slew at
   register clock pins, and lists the pins over ``CLOCK_PIN_SLEW_PS``
   (50 ps, 10 ps inside the limit for what later wire changes move). Its
   figures equal sign-off's: on the final database of 3385108 it read the
   same 102.6 ps at the same pin. ``flow/clock_split.tcl`` then splits
   each driver of such a pin: the registers on its net fall into those
   nearer the driver and those nearer a point that starts at the slowest
   pin and moves to its group's centroid, and the far group gets a copy
   of the gate beside it, on the same clock, enable and test-enable nets,
   whose drive is the gate's scaled by its share of the registers. Only
   the new cells are legalized, the nets whose pins changed lose their
   wires and are routed as in step 4, and the check runs again, at most
   twice; what is left is reported, and sign-off judges it. On the route
   of 3385108 the split found 27 pins over 50 ps under 8 gates, worst
   106.2 ps, and 37 nets to route; the next extraction read none over
   50 ps (worst 49.5), and sign-off read at most 46.9 ps at TT on the final
   database (build of 7ec7c7b, ``runs/build_7ec7c7b.rst``).
1. ``flow/skew_trim.tcl`` reads the latest extraction at both corners and
   moves leaf clock gates between flavours until the main tree's registers
   spread at most ``CLOCK_TRIM_GOAL_PS`` (78 ps, 5.3 ps inside the design
   goal of 83.3) at SS. Each round takes the window of that width around
   the middle of the spread and makes every gate whose registers end after
   it one flavour faster and every gate whose registers start before it one
   flavour slower, each gate in one direction only, for at most
   ``CLOCK_TRIM_ROUNDS`` (8) rounds. A gate with no flavour left that way
   hands its step to the first clock buffer above it that can take it: the
   buffer is swapped and timed, and kept only if every clock pin under it
   stays inside the window; otherwise it is swapped back and the next
   buffer up is tried. The registers under one gate sit within 2 ps of
   each other, so a gate moves them together, and no wire changes, so round
   0 reads the same extraction. On the trial final of the route of the
   build of 67e2bdc (``runs/skew_trim_route_67e2bdc.txt``) the spread was
   87.4 ps at SS, made by 18 gates under a few late leaf buffers and three
   early gates; 6 gates to SLVT and 2 to RVT in one round took it to 77.0
   ps at SS and from 62.3 to 58.5 ps at FF, with the worst setup and hold
   slack unchanged. On the routes of the builds of eeee31e and e503a22 the
   gates alone stopped at 84.8 and 90.2 ps, with the earliest gates already
   RVT and the latest ones SLVT (the final tree of eeee31e read 84.9 ps).
   A first form of the buffer step, which took a buffer only if all its
   clock pins lay on the gate's side of the middle, reached 78.0 ps on the
   route of eeee31e (``runs/skew_trim_route_eeee31e.txt``) but found no
   buffer on that of e503a22, whose earliest gates hang from the tree's
   last shared buffers; the step as it stands took that route to 78.0 ps in
   six rounds (``runs/skew_trim_route_e503a22.txt``).
2. ``flow/extract.tcl`` extracts a copy of the routed database with the
   platform's RC rules. Extraction re-encodes the wires it reads without
   keeping their geometry (OpenROAD issue 11471 shows a clean route with
   599 rule violations after it), so no database that is routed on or
   written again is ever extracted in the same session; the final stage
   likewise writes its database, DEF and netlist before it extracts.
3. ``flow/eco_repair.tcl`` reads the parasitics at both corners and counts
   setup and hold misses (both modes, since ``scan_en`` is left free),
   slew and capacitance misses, and the endpoints that meet hold by less
   than ``HOLD_MARGIN_PS`` (5 ps). These thin endpoints are repaired like
   misses but never fail the stage: a chip's flat timing may read hold
   inside the block a few picoseconds worse than the block alone, and the
   release build met hold by +0.36 ps at FF with 229 endpoints under 5 ps
   in sign-off's timing. On that build's last ECO round, 248 swaps took
   231 of its 235 and 4 hold buffers the rest
   (``runs/eco_hold_margin_1.0.rst``). When misses or thin endpoints
   remain and rounds are left it first swaps cells on the failing paths between their SLVT, LVT and RVT
   flavours (``flow/vt_swap.tcl``): slower for hold, where the setup slack
   at the cell's output keeps ``VT_SWAP_GUARD_PS`` (20 ps), up to the hold
   margin, and faster for setup, where the hold slack keeps as much; the launching register
   counts, clock gates do not. The flavours of every ASAP7 cell share the
   same pin and routing-obstruction shapes and differ only in their implant
   layers (``make vt-shapes`` checks all 424 pairs, and each swap checks
   its pair again), so swaps change no wire. If the swaps leave nothing,
   the round writes its database and the router does not run; on the
   routed database of commit 5fe2fac, with sign-off's parasitics, 9 swaps
   took 20 s and cleared the SRAM-input hold misses at FF (the launching
   registers to RVT), and left the two scan-input paths at -9.3 and -2.0 ps,
   which have no swappable cell left. Otherwise it
   takes the fillers out, starts incremental global routing, buffers the
   pins that the extracted parasitics show over their slew or capacitance
   limit (``ECO_SLEW_BUFFER``, a BUFx12f: the loads over the limit get one
   halfway between their driver and their centroid, a net whose driver is
   over gets one at the centroid of all its loads, and clock nets are
   counted and left), then runs ``repair_design``, which judges a net by
   its own wire estimate and alone left the same 7 pins over in every
   round on the build of 190d79c (``runs/build_f7fd743.rst``), and setup
   and hold repair, legalizes with every
   unchanged cell locked, takes out the wires of every net whose pins,
   cells, places or orientations changed (pin swaps, cloned gates and
   removed buffers change a net without a new cell on it; a change of
   flavour alone does not count), and routes those nets globally.
4. ``flow/eco_route.tcl`` runs the detailed router on that database alone,
   so that its memory is never added to the timer's, on the router's
   gcells of the route stage (``flow/router_grid.tcl``; the round's
   incremental global route writes its own grid again), and places decap and
   filler after it as the route stage does. When the router stops on a pin
   without an access point it takes that net's wires out too and runs
   again, up to seven times a round (four such reruns were needed in
   ECO round 1 of the build of 3385108).

The stage fails with the count of setup, hold, slew and capacitance misses
and router violations left (the endpoints under the hold margin are
counted beside them, not failed), and writes ``5_3_eco.odb`` only when nothing is
left, so that make never takes a failed stage for a finished one; the last
database then stays beside it as ``5_3_eco_failed.odb`` for reading. Every
fix of the last violations is a scripted step that make rebuilds, never a
hand edit of a database.

The stage decides on path searches (``find_timing_paths``), never on the
``worst slack`` and ``tns`` lines that its logs print. Right after Vt
swaps in the same session those lines can be wrong: in ECO round 1 of the
build of 32ac3a2 they read -5242.79 ps, the arrival time at a ring register
whose input buffer had been swapped, read by the timer's worst-slack
tracker before that endpoint's required time was computed again; the next
path search read +2.01 ps (``runs/worst_slack_after_swap.rst``).

Constraints
-----------

``flow/ldc_func.sdc`` and ``flow/ldc_shift.sdc`` hold the two modes. Times are
in ps and capacitances in fF, the units of the libraries.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - func
     - shift
   * - ``core_clk``
     - 833 ps, uncertainty 25 setup, 8 hold
     - 10,000 ps, 250 setup, 8 hold
   * - ``ring_clk``
     - 10,000 ps, 250 setup, 8 hold
     - 10,000 ps, 250 setup, 8 hold
   * - ``scan_en``, ``scan_mode``
     - 0
     - 1
   * - ``m_axi_*``
     - 375 ps in and out, 10 fF
     - 5,000 ps, 10 fF
   * - ``pix_*``
     - 330 ps, 5 fF
     - 5,000 ps, 5 fF
   * - ``cfg_*``
     - 5,000 ps on ``ring_clk``, 5 fF
     - 5,000 ps, 5 fF
   * - scan ports
     - 330 ps, 5 fF; chains 0 to 37 on ``core_clk``, 38 and 39 on ``ring_clk``
     - 5,000 ps, 5 fF, on the same clocks
   * - resets
     - from the pin, ``set_max_delay`` 833 ps (``core_rst_n``), 10,000 ps (``ring_rst_n``)
     - from the pin, ``set_max_delay`` 10,000 ps
   * - crossings
     - ``set_max_delay`` 833 ps each way
     - ``set_max_delay`` 10,000 ps each way

Every input is driven by ``BUFx4_ASAP7_75t_R``. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival`` from the sign-off
tool's ``sdc.tcl``), so once the tree is built they follow its latency. Cells
and nets carry a 5% derate early and late. The SRAMs have a typical view only
and carry 10%.

The only exceptions are the case analysis on the scan ports, the two resets
and the crossings between ``core_clk`` and ``ring_clk``. A crossing is
bounded by ``set_max_delay -ignore_clock_latency`` and has no hold check.
Clock groups would drop the bound. The handshake in ``ldc_config`` samples
crossing data at least two destination cycles after its request, so one core
period is enough of a bound in functional mode. Each chain stays in one clock
domain, so shift moves no data between the clocks.

The resets are asserted asynchronously. ``core_rst_n`` goes to the reset
synchronizer and, through one AND gate each, holds ``m_axi_arvalid``,
``m_axi_rready`` and ``pix_valid`` low. Timed as a synchronous input with the
330 ps budget, its path to ``m_axi_rready`` had 103 ps for a wire from the
south edge to the north edge, and missed by 224 ps after placement. Each
reset is therefore an asynchronous input, counted from its pin and bounded by
``set_max_delay`` to one period of its domain (833 ps for ``core_rst_n``,
10 ns for ``ring_rst_n``, one shift period in shift), with no hold check. The
port handshakes then go low within a core cycle of the reset at the pin, and
the synchronizers release each reset on a clock edge as before.

The flow reads the functional constraints at every stage and stops on any
warning while reading them, such as a name that matches nothing, and on any
unconstrained or unclocked item that ``check_setup`` finds. Open scan-in pins
are the one exception, until the chains are stitched after global placement.

Checks
------

``make ci-flow`` is the flow that CI runs on every landing. It builds the
design in ``build/ci/ldc`` with plain global placement and legalization,
without the timing pass and the repair, which cost about 8 minutes and change
nothing that CI checks. Each stage stops
on its own faults: constraints that name nothing or leave an endpoint
unconstrained, an illegal macro, and a supply pin or grid piece that is not
connected. It then runs ``signoff run --early`` on the placed database (into
``build/signoff/ldc.ci-early``), ``make check-floorplan`` and the scan shift
simulation on the stitched netlist. ``make early`` runs the same early
sign-off on the full placement.

``make ci`` is the landing check that ``.ci/run`` calls. It runs the
reference model's self-test, ``make function`` (the sign-off's lock, design,
bench, coverage and mutant checks), ``make xstate`` and ``make ci-flow`` side
by side, because each writes to a folder of its own, and prints the output of
each target in one piece when it ends. Most flow stages use one thread, so
the sign-off run gets all but two of ``CI_CORES`` (the machine's cores unless
set) and the flow keeps its ``NUM_CORES``. A ``CI_CORES`` below 8 also lowers
the flow's thread count, which moves the CI placement a little. Inside
``make ci-flow`` the grid check runs beside global placement, and the scan
shift simulation beside legalization, the early run and the floorplan check.

``tests/check_floorplan.tcl`` holds the placed design and the flow's settings
to the floorplan and scan targets:

* a square outline at the starting utilization,
* macros inside the core, fixed, upright or mirrored only, not overlapping
  and at least 72 nm apart,
* each bank group against its edge in two columns, pins towards a channel of
  the planned width, and the north band clear,
* the mesh SRAMs above their lanes' banks with their pins towards the centre,
* no row or cell inside a macro halo and no row too short for a tap,
* every pin on its edge and at most on M7,
* supply straps on M8 and M9 and no signal wire above M7,
* every flop but the reset synchronizers' a scan flop, whose SE, like that of
  every clock gate, comes from ``scan_en`` through buffers only,
* every scan flop on exactly one chain, traced from a ``scan_out`` port back
  through buffers to its own ``scan_in`` port, with at most 1,000 flops and
  one clock domain a chain, and no chain ending on a synchronizer's first
  stage.

It ends with a line of passed and failed counts and exits non-zero on a
failure. ``tests/cases/floorplan/broken_floorplan.tcl`` breaks a placed design
in eight ways (a bank turned towards the core edge, a bank moved up against
the one above it, a mesh SRAM rotated, an
AXI pin on the west edge, a flop inside a bank's halo, a scan flop cut off
from ``scan_en``, the last flop of one chain fed from the last flop of
another, and a chain cut short after a first stage). ``make check-floorplan`` runs the check on it as well, and that
run passes only when each announced fault is reported.

Hand-off views
--------------

``make views`` writes what the integrating level needs into
``build/ldc/views``. ``VIEW_SOURCE`` names another folder to take the final
database, netlist, parasitics and GDS from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``ldc.gds``, ``ldc.v``, ``ldc.spef``
     - copies of the final GDS, netlist and parasitics. The kit has one set
       of RC rules, so one SPEF serves both corners.
   * - ``ldc.lef``
     - abstract, with the occupied layers bloated
   * - ``ldc_func.sdc``, ``ldc_shift.sdc``
     - each mode's constraints as timed at SS, in plain SDC
   * - ``ldc_slow.lib``, ``ldc_fast.lib``
     - timing models at SS and FF

Every view is written in an OpenROAD session of its own with one corner
loaded, because with both loaded the fast model takes the slow corner's
clock-to-output. A session reads the parasitics before the constraints, as
sign-off does, so that the port budgets are placed on the extracted tree.

The flow's SDC files source the sign-off tool's ``sdc.tcl`` and take each
port budget's reference from its ``at_mean_arrival``, which the integrating
team does not have. The views stage reads each mode's SDC with the tree
built and writes it back with ``write_sdc``. Every port delay in the written
file then names the register clock pin nearest the mean arrival at SS as its
``-reference_pin``, and nothing else of the script is left. Note that those
pins are cells of ``ldc.v``, so the file constrains the netlist with its
parasitics. The Liberty model needs no such reference, because its arcs
already hold the tree's latency. Sign-off picks the reference register at
each corner in a session of its own, so at FF its register can differ from
the one in the file.

``flow/sdc_check.tcl`` passes a written file only if every command and every
object query in it is an SDC command, it reads back in plain OpenSTA on
``ldc.v`` without a warning, and both clocks and a delay on every other port
are there. It leaves ``check_setup`` to sign-off, because in shift mode plain
OpenSTA passes no clock through a clock gate whose test enable is held at 1
and finds the registers behind it unclocked. The same check runs on the
flow's own ``ldc_func.sdc``, where it must fail on the ``source`` line.

Each model is written from ``ldc_func.sdc`` as written, less its driving
cells and its case analysis. ``write_timing_model`` counts the clock port's
driving cell into every arc, and the integrating level brings its own
drivers. With ``scan_en`` and ``scan_mode`` held, those two ports would get
no arc at all; without, the model carries their checks, and the integrating
level holds them by its own case analysis. ``write_timing_model`` sets the
port delays, loads and derates aside, so the models carry no derate.

``make views-readback`` reads the views back as the integrating level would.
``tests/views/ports.tcl`` lists the port bits of ``ldc.v`` in plain OpenSTA
and marks each output that no register or input reaches as constant and each
input that reaches nothing as unread. ``tests/views/readback.tcl`` then reads
the LEF and both models in OpenROAD, and both models in OpenSTA, around
``tests/views/ldc_wrapper.v``, which instantiates ``ldc`` once. It fails on a
LEF or model pin that is missing, extra or of another direction, a LEF pin
without a shape, a missing supply pin, and a port without a timing arc (only
a constant or unread port may have none). It then times the wrapper with
each port against the clock of its arcs and nothing outside the block, and
reports for each interface and corner the setup and hold that an input needs
at the block's pins and an output's longest and shortest delay from the
clock pin. ``tests/cases/views/drop_port.tcl`` takes ``pix_sof`` out of the
LEF and both models, and the target passes only when all three are reported.

Results
-------

The figures below come from the full RTL as it stood when these scripts were
written (``SAMPLE_DEPTH`` 28), at ``NUM_CORES`` 4. Clocks are ideal until the
tree is built, so no hold figure is given yet. The SRAMs have a typical view
only, so every slack that runs through them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells at synthesis
     - 116,607 and 10 macros
   * - flops
     - 34,434, of which 30,536 behind 804 leaf clock gates, and 4 in the
       reset synchronizers
   * - cell area at synthesis
     - 18,424 um2 (Liberty), 18,782 um2 (LEF)
   * - core, die
     - 287.28 um, 291.60 um square
   * - utilization
     - 51.5% at synthesis, 56.0% after placement with taps
   * - cells after placement
     - 125,337, 22,225 um2 (scan flops, port buffers, the ``scan_en``
       tree and repair)
   * - Vt mix after placement
     - LVT 97.4%, RVT 2.6%, SLVT 6 cells
   * - setup at SS after placement
     - WNS +6.0 ps, TNS 0
   * - early sign-off run
     - SIGNOFF PARTIAL, lock, placement (taps), exceptions, constrained and
       sdc pass in both modes
   * - floorplan check
     - 8 passed, 0 failed, and the broken case 5 of 5 faults caught

The endpoints within 50 ps of the slow-corner period after placement:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - start -> end
     - endpoints
     - worst slack (ps)
   * - ``u_mesh`` -> frame control (``frame_number``)
     - 4
     - 6.0
   * - ``u_mesh`` -> ``u_mesh``
     - 4
     - 6.8
   * - ``u_mesh`` -> ``g_lane[0].u_lane``
     - 5
     - 26.7
   * - ``u_mesh`` -> ``g_lane[1].u_lane``
     - 1
     - 33.0
   * - ``pix_ready`` -> ``u_pixel_out``
     - 3
     - 33.8

The worst path runs from the mesh unit's burst counters through its idle
flag into ``frame_end_ok`` and the frame counter's 16-bit increment in one
cycle, 16 gates deep. Registering ``frame_end_ok`` in frame control would
give it a cycle to spare.

Before the resets were made asynchronous inputs, three paths from
``core_rst_n`` to the port handshakes failed, and the mesh paths above were
the worst of the rest. The first placement below was timed again with the
asynchronous resets without being placed again, and its TNS was not
recorded then.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - resets at 330 ps, no setup repair
     - -223.9
     - -1,095.9
     - 12
   * - same placement, resets asynchronous
     - -73.3
     - not recorded
     - 9
   * - placed again, resets asynchronous, setup repair
     - +6.0
     - 0
     - 0

Run times, on this machine at ``NUM_CORES`` 4:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - of which
   * - synth
     - 3.1
     -
   * - floorplan
     - 1.0
     -
   * - pdn
     - 0.4
     -
   * - grid
     - 1.7
     - VDD and VSS side by side, beside global placement
   * - global
     - 9.6
     - one timing pass
   * - place
     - 3.4
     - repair, legalization
   * - reports
     - 1.0
     -
   * - early sign-off run
     - 5.1
     - exceptions, constraints and port budgets in both modes
   * - ``make ci-flow``
     - 15.1
     - synth 2.8, floorplan 1.0, pdn 0.4, plain global placement 3.2,
       scan 0.5, legalization 1.5, early run 5.8; beside these the grid
       check 1.7, the floorplan check 1.1 and the scan shift simulation 3.6
       (``make -j 4``)
   * - ``make ci``
     - 17.6
     - ``.ci/run`` with ``CI_CORES`` 6 on six CPUs; the function checks
       (10.3) ran beside synthesis, floorplan, grid and global placement,
       and slowed global placement to 5.2
   * - ``make ci``, alone on the machine
     - 13.5
     - ``.ci/run`` on a clean clone of commit bbc981d with an empty
       ``HOME``, all 15 cores, 2.1 GB at most in one process; before the
       parts ran side by side it took about 30

From the clock tree on, runs use 8 threads (detailed routing 12), on a
machine shared with other jobs; the cts and grt figures are from the build of
commit 9e5b5f3, the first route row from that of 19df3e8 and the second
from the padded build (route stage of 00d4a0d):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - of which
   * - cts
     - 15
     - tree, setup and hold repair
   * - grt
     - 50
     - hold cells at pins 16, global route 7, setup and hold repair 27
   * - route
     - stopped after 78
     - pin access 9, first pass 66 (60,764 violations), then stopped
   * - route, padded
     - over 320, not ended when this was written
     - filler, pin access and track assignment 4, passes 0 to 4: 66, 94, 71,
       57 and 19 (55,176, 9,187, 6,711, 508 and 73 violations), then pass 5

The same stages took 10 (cts) and 34 (grt) minutes on a later, less loaded
machine. On the build of commit a46aef3 (stage inputs up to global route
as in 13f78cc), ``make signoff`` ran the route stage with
``ROUTE_END_ITER`` = 0: pin access and track assignment took 2 minutes
and pass 0 121 minutes at up to 47.8 GB with swap, and left 55,499
violations (``runs/route_pass0_a46aef3.txt``), the same count as the
build of a2fbed2. Final, GDS, the two timing views and the layout picture
then took 15 minutes, and the whole sign-off run about 2 h 20 min on 8
cores, its routing check last (``runs/signoff_dc22944.txt``). The flow's
own extraction on the final database gave -18.62 ps setup, -19.90 ps hold
and -179.27 ps TNS; sign-off's gave -18.6, -19.9 and -167.7 ps. The tree builder's ``-balance_levels`` is obsolete in this
OpenROAD (CTS-0132); a trial with it gave exactly the arrivals of the
default tree.
