Integration notes
=================

``ldc`` is a hard block of 291.6 by 291.6 um, and the chip holds two
instances of it, one per eye panel. Each instance reads tiles and meshes
over its own AXI4 read port on the north edge, sends RGB10 pixels to its
panel's display output pipe on the east edge, and takes its settings from
the configuration ring on the south edge, which both instances share. This
page gives what the chip must provide around it. The behaviour at the ports
is specified in the interface specification, and the floorplan and clocking
in the design plan.

``make views`` writes the hand-off views to ``build/ldc/views``: GDS, the LEF
abstract ``ldc.lef``, the Liberty models ``ldc_slow.lib`` (SS, 0.63 V, 100 C)
and ``ldc_fast.lib``, the netlist, the SPEF and an SDC for each mode (``ldc_func.sdc`` and ``ldc_shift.sdc``). The block is signed off at
``ldc``: ``make signoff`` on the build of commit f7fd743 gave SIGNOFF PASS
(``runs/signoff_f7fd743.txt``), and release 1.0 (commit 1870a3a, tag
``v1.0``) built the same block again from an empty build folder on a clean
checkout, with every logged count and sign-off figure the same
(``runs/release_1.0.rst``). Figures below that name the build of
f7fd743 come from that build; others name their own source, and those from
older builds (the routed build of a46aef3 and its sign-off run of dc22944)
are marked so and may differ on the signed-off block.

Placement
---------

The block may be placed in R0, MX, MY or R180, never in R90 or any other
rotated orientation. The standard cells and the SRAMs inside are FinFET
layouts, and their fins must run in the same direction as the chip's.
Mirroring changes the edge on which each pin group lies:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - orientation
     - AXI port
     - pixel port
     - ring, clocks, resets, test
   * - R0
     - north
     - east
     - south
   * - MX
     - south
     - east
     - north
   * - MY
     - north
     - west
     - south
   * - R180
     - south
     - west
     - north

The abstract written by ``flow/views.tcl`` has no ``SYMMETRY`` statement,
so where a chip tool takes the legal orientations from the LEF, the mirrored
ones must be allowed at the chip level (``SYMMETRY X Y``).

The block's rows, sites and M4 tracks all start at its core origin, 2.16 um
inside the die (``flow/floorplan.tcl``). The die side of 291.6 um is a whole
number of rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um), and a
mirrored block keeps that alignment too. An origin on a multiple of 2.16 um
therefore keeps the block on a chip grid that starts at zero.

Inside the block, rows stop 2.16 um beside each SRAM and 1.08 um above and
below it. The core sits 2.16 um inside the die on every side, and the pins
stand in that margin. The abstract obstructs every layer from M1 to M9 over
the die, apart from the 2.16 um margin along the west edge (in R0), where
the block has no shapes. Chip wiring therefore cannot cross the block, and
reaches it only at its edge pins and its supply stripes. The records set no
halo that the chip must keep around the block.

Pins
----

Signals route inside the block on M2 to M7, and M8 and M9 carry only its
power mesh. Signal pins are 0.024 by 0.084 um shapes at the die edge, on M4
at the east edge and on M5 at the north and south edges, at least two tracks
apart. Positions are in R0 block coordinates from ``views/ldc.lef`` of the
build of a46aef3.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 17 10 32

   * - pins
     - edge
     - layer
     - span (um)
     - clock
     - budget in the constraints
   * - ``m_axi_*`` (331)
     - north
     - M5
     - x 128.8 to 198.6
     - core
     - 375 ps in and out, 10 fF load
   * - ``pix_*`` (34)
     - east
     - M4
     - y 69.2 to 72.4
     - core
     - 330 ps in and out, 5 fF
   * - ``cfg_*`` (18), ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - x 96.0 to 97.9
     - ring
     - 5 ns in and out, 5 fF. ``ring_rst_n`` asynchronous, within 10 ns of
       the pin
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - south
     - M5
     - x 145.6 to 145.9
     - core
     - ``core_rst_n`` asynchronous, within 833 ps of the pin. ``scan_en``
       and ``scan_mode`` constant in each mode
   * - ``scan_out[39:0]``, ``scan_in[39:0]``
     - south
     - M5
     - x 161.9 to 165.6, 165.7 to 169.5
     - core, ring
     - 330 ps in functional mode, 5 ns in shift
   * - ``VDD``, ``VSS``
     - (top)
     - M9
     - 14 stripes each
     -
     - see Power grid

Each port budget counts from the mean clock arrival at the block's
registers, and every input is taken as driven by ``BUFx4_ASAP7_75t_R``.
Every output except ``scan_out`` comes straight from a flip-flop, and the
four handshake outputs are also ANDed with their domain's raw reset. The
AXI port is synchronous to ``core_clk``, and so is the pixel port, even
though the panel's pixel clock is half of it. The fabric port and the
display output pipe must therefore drive and sample these ports on
``core_clk``, with their registers balanced against the block's as given
under Clocks.

Power grid and IR drop
----------------------

Each rail leaves the block as 14 vertical M9 stripes, 1.6 um wide, 21.6 um
apart and nearly the full height of the die (y 2.15 to 289.66 um for VDD,
to 289.45 um for VSS). In R0 the VDD stripes start at x = 7.26 + 21.6 k um
and the VSS stripes at x = 4.06 + 21.6 k um, for k from 0 to 13. In MY and
R180 a stripe at x lies at 291.6 - x, so VSS then sits to the right of each
VDD stripe. M9 is the top routing layer in the kit's technology LEF, and
the abstract obstructs it around the stripes. The chip's grid therefore
reaches them from the Pad layer through V9. It should connect to every
stripe of both rails along its length, since the block's figure below
assumes a supply all along each stripe.

The sign-off's static analysis takes ideal supplies on all 28 stripe shapes,
since no bump plan has been given. It uses the power of the sustained
workload at TT (109.0 mW for one instance on the build of f7fd743) and a supply of 0.7 V, which is
the base of the percentages here. The specification's limit of 3% per rail
covers the whole path from the chip's supply to the cells, and the drops of
the two levels add. The chip's grid is left with the rest:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - rail
     - block, worst point (``make signoff``, build of f7fd743)
     - left for the chip's grid, at the block's stripes
   * - VDD
     - 6.35 mV, 0.91%, at a clock buffer, (199.8, 168.8) um
     - 14.65 mV, 2.09%
   * - VSS
     - 6.17 mV, 0.88%, at a mesh SRAM, (80.1, 268.2) um
     - 14.83 mV, 2.12%

Both block figures are estimates, because about half of that power is the
ten SRAMs' and comes from their typical view and the sign-off's
``power.macro_mw`` (``runs/power_report_f7fd743.txt``: 33.6 mW from the
SRAMs' Liberty at TT and 21.6 mW added for one access per cycle). On the
old build (run of dc22944) the drops were 11.8 mV on VDD and 7.5 mV on VSS.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 18 21 21

   * - clock
     - functional
     - shift
     - uncertainty (functional), setup and hold
     - insertion at SS, mean (least to greatest)
     - insertion at FF, mean (least to greatest)
   * - ``core_clk``
     - 1.2 GHz (833 ps)
     - 100 MHz
     - 25 ps, 8 ps
     - 464.9 ps (429.0 to 500.1)
     - 265.8 ps (244.6 to 295.6)
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - 250 ps, 8 ps
     - 173.9 ps (139.8 to 183.5)
     - 96.7 ps (78.8 to 102.1)

The two clocks are asynchronous, and every crossing between them is inside
the block. The chip may take them from unrelated sources. The insertion
delays are the arrival at the register clock pins, from the clock pin, on
the final database of the build of f7fd743 with extracted parasitics
(``make clock-tree``, ``runs/measure_f7fd743.txt``). The port budgets
count from the mean arrival at the port registers, not at all registers:
in sign-off's clocks check of that build the 687 ``core_clk`` port
registers have a mean of 434.9 ps at SS, 337.0 ps at TT and 284.7 ps at FF,
and the 22 ``ring_clk`` port registers 162.0, 123.5 and 104.0 ps, each port
register within 29.0 ps of its mean at SS (band 41.65 ps); the build of
32ac3a2 reads 434.5, 336.6 and 284.2 ps for ``core_clk`` and 161.3, 122.9
and 103.5 ps for ``ring_clk``, within 26.9 ps at SS, and the release 1.1
build (commit 875428d) 435.2, 337.3 and 284.9 ps and 161.5, 123.1 and
103.6 ps, within 26.6 ps at SS (``runs/release_1.1.rst``); its views read
back with port budgets within 10.2 ps of 32ac3a2's
(``runs/views_readback_875428d.txt``). The chip's tree
must therefore reach the block's ``core_clk`` pin about 435 ps at SS
(285 ps at FF) ahead of the fabric's and the display pipe's port
registers. The hand-off SDC states the same offset, and the views session
reads 434.9 ps at SS (``build/ldc/logs/views_*.log``). The Liberty models
carry the tree as minimum and maximum clock-tree paths; ``flow/views.tcl``
writes them with no driver on the ports, while the arrivals above take the
constraints' input driver and derates. The views of that build read back
in OpenROAD and OpenSTA (``runs/views_readback_f7fd743.txt``).

The main registers spread 71.1 ps at SS and 50.9 ps at FF after the ECO
stage's skew trim on the build of f7fd743, and 69.4 and 49.5 ps on the
release 1.1 build, within the design goal of 83.3 ps. The ECO stage
repairs every endpoint that meets hold by less than the flow's hold
margin of 5 ps, since a chip that times both instances flat may read hold
inside the block a few picoseconds worse than the block alone: hold inside
the block has +5.0 ps at FF at its worst on the build of 32ac3a2
(``runs/build_32ac3a2.rst``), and +4.6 ps on the release 1.1 build, where
one scan shift path between neighbours under the two delay chains of the
always-on registers stayed under the margin after the last repair round
(``runs/release_1.1.rst``). Release 1.0 left +0.36 ps at FF (a lane register into a tile-cache
bank's write data) and no margin of its own.

In shift both clock pins run at 100 MHz. The block has no scan clock pins of
its own, and the chip must be able to drive ``core_clk`` and ``ring_clk``
from the tester.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The chip may therefore release them without regard to the clock.
Because registers reset synchronously, each clock must run while its reset
is asserted.
Each reset must span at least one rising edge of its domain's clock
(interface specification, Resets). The testbench holds ``core_rst_n`` for
about 280 core cycles at start-up and for 10 to 100 in its shortest pulses,
and ``ring_rst_n`` for 20 ring cycles at start-up and for 1 to 5 in its
shortest pulses.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - its own domain
     - the other domain
   * - ``core_rst_n``
     - ``m_axi_arvalid``, ``m_axi_rready`` and ``pix_valid`` fall within a
       core cycle of the pin. All core state resets. Frames stop, the frame
       enable and the active sets are zero, and the frame number and STATUS
       bit 16 clear. Frames start again at the next CTRL write of one, and the
       first copy then takes every committed set.
     - The ring side keeps its registers and sets. STATUS and TAKEN keep
       their last values until the next copy. A CTRL write during the reset
       reaches the core when it ends, and one whose transfer to the core had
       started when the reset was asserted is lost.
   * - ``ring_rst_n``
     - ``cfg_out_valid`` falls with the pin and input bytes are dropped. Every
       register, set and fresh mark is zero. After the release the node
       frames packets from the third rising edge of ``ring_clk``.
     - The core keeps running with its frame enable and active sets. An open
       copy is abandoned, and afterwards only sets committed since the
       reset are copied.

``core_rst_n`` is also the ARESETn of the block's AXI port, which the
protocol shares between master and slave. The fabric port of each instance
must take its ARESETn from that instance's ``core_rst_n`` and drop every
outstanding read with it. The block counts no beat that arrives in reset,
and takes the first beat after it as the first beat of its first read. A
beat left over from before the reset would therefore be taken as data.

At power-up both resets are asserted together. The interface specification
sets no order for the releases. The testbench releases ``ring_rst_n`` first
(at 200 ns) and ``core_rst_n`` after it (237 ns), and every bench run
starts that way. The controller then writes and commits the
global set with a non-zero active size and the layer sets, and writes CTRL
to one. After a core reset alone, the interface specification asks for the
global set to be committed again before CTRL is written to one.

Configuration ring
------------------

The chip chains the two instances on one ring, so the controller's output
feeds the first instance's ``cfg_in_*``, its ``cfg_out_*`` feeds the
second's ``cfg_in_*``, and the second's ``cfg_out_*`` returns to the
controller. The instances need no strap pins. The first takes requests with
hop count zero, and the second those with hop count one, which the first
decrements on the way. Each node delays every byte by two ring cycles, and a
packet therefore comes back four ring cycles after it left, plus any
registers that the chip puts on the ring.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - request (header byte 0)
     - taken by
     - returns to the controller as
   * - read, hop 0 (``0x40``)
     - first instance
     - reply ``0xC0`` with the register's value, passed unchanged by the
       second
   * - read, hop 1 (``0x41``)
     - second instance
     - reply ``0xC0`` with the register's value
   * - write, hop 0 (``0x00``) or hop 1 (``0x01``)
     - first or second
     - reply ``0x80`` with the written data
   * - any request, hop 2 or more
     - neither
     - a request with its hop count lowered by two

The reply bit (header bit 7) makes every node pass a reply unchanged, which
keeps the second instance from taking the reply of the first. The two
replies look alike, and the controller tells them apart by order, since no
node reorders packets.

After ``ring_rst_n`` rises, a node ignores ``cfg_in_valid`` at the first two
rising edges of ``ring_clk`` and frames packets from the third. A packet
that the controller starts within two edges of the release is lost, and the
controller must leave an idle cycle after it, or the rest of that packet is
framed as a new one. A release inside the synchronizer's setup and hold
window can add one edge. A controller that cannot place the release against
``ring_clk`` is therefore safest sending nothing before the fourth edge.
With one ``ring_rst_n`` net to both instances, the bytes that the first
instance forwards reach the second at the fifth edge or later, after it has
begun framing. Only the controller's own packets need this care.

While one instance's ring reset is asserted, the ring is broken there, and
packets to or through that instance are lost.

AXI read port
-------------

Every read uses ID 0, ``arsize`` 5 (32 bytes), INCR, ``arcache`` 0011 and
``arprot`` 000, from a 32-byte aligned address. A tile is ten beats, read as
one burst, or as two bursts split on the beat where the tile crosses a 4 KB
boundary, and no burst crosses one. A mesh row is one burst of
``ceil(points / 8)`` beats, 9 at the largest active width. The block keeps
up to 40 bursts outstanding on the one ID. The design plan sizes this from
the 30 tiles that must be in flight to keep the port busy at 250 ns. The
bench's workload run met the underflow target with a fabric that takes every
address at once and answers after 300 cycles (run of dc22944). A fabric with
a lower limit on reads in flight was not simulated with the workload. Beats
must return in order, as AXI requires for one ID. The block does not read
``m_axi_rid``, but it does use ``m_axi_rlast``.

A beat whose ``rresp`` is not OKAY is taken as 32 zero bytes and sets the
sticky ``axi_error`` bit (STATUS bit 16). The tile or mesh row is used with
those bytes at zero, and nothing is retried. ``m_axi_rready`` may be low
while the decoders are busy.

Scan and test pins
------------------

In functional operation ``scan_en`` and ``scan_mode`` must be held low. In
shift both are high. ``scan_en`` then opens every clock gate, root and leaf,
and selects the scan inputs, and ``scan_mode`` bypasses the reset
synchronizers.
With ``scan_mode`` high the reset pins reach the registers directly; the
limits that test mode then sets on them and on ``scan_mode`` are given once,
in the interface specification, section Resets. Sign-off times two modes, ``func`` with both pins
at 0 and ``shift`` with both at 1. Neither pin is timed as a switching
signal, and there is no capture mode in the constraints.

There are 40 chains of 34,435 scan flops, stitched by location after
placement and reordered by clock leaf once the tree is built, with chain k
running from ``scan_in[k]`` to ``scan_out[k]``. The four flops of the two
reset synchronizers are the only unscanned flops. The order that holds for
the final netlist is written to ``build/ldc/reports/scan_chains_cts.txt``
(``scan_chains.txt`` holds the order before the tree). Each chain keeps its
flops through the reorder, so the table below stands.

``scan_en`` reaches every scan flop and clock gate through a buffer tree.
The SS timing model of the build of a46aef3 asks it to settle 4,556 ps
before the ``core_clk`` edge, so the tester must switch it at least that
long ahead of the first capture or shift edge. The
scan flop (SDFH) has only an inverting output, and a chain of odd length
therefore delivers each bit at ``scan_out`` inverted. On the build of a46aef3:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - chains
     - clock
     - flops each
     - at ``scan_out``
   * - 0 to 34, 36, 37
     - ``core_clk``
     - 871
     - inverted
   * - 35
     - ``core_clk``
     - 870
     - as shifted in
   * - 38, 39
     - ``ring_clk``
     - 669
     - inverted

The shift simulation passed through all 40 chains on the final netlist of
that build (run of dc22944). The last flop of each chain drives its
``scan_out`` pin in every mode, and those pins toggle in functional
operation too.

SRAMs
-----

The ten macros are the kit's ``fakeram7_256x256`` (8, tile cache) and
``fakeram_256x64`` (2, mesh rows). They are abstracts with no layout inside,
and DRC and LVS see only their LEF pins. The macros that replace them must
meet the following.

* ``rd_out`` holds the last word read while ``ce_in`` is low and during a
  write. The lanes rely on this. A read held by a lane stall does not fire
  again, and a fill may write the same bank in the meantime. The held word
  must still be on ``rd_out`` after the stall (``rtl/ldc_lane.sv``).
  The simulation models in ``tests/models`` behave so.
* The kit's view asks for 50 ps of setup and of hold on every input. The
  clock-tree stage clocks each macro through its own buffer from the tree
  node three cells above the register behind its first address bit, and the
  macro sees the edge a little before its input registers do
  (``flow/cts.tcl``). A macro with a longer hold time needs that scheme
  changed or hold buffers on its inputs.
* All signal pins lie on one long edge, on M4. The bank groups face that
  edge onto a channel between their two columns, with the outer column
  mirrored, and the mesh SRAMs face the centre. Supply pins are horizontal
  M4 bars across the macro, which the M5 straps reach by vias.
* The macro is placed upright, in R0 or MY, never rotated, for the same
  reason as the block itself. Its outline (33.25 by 84 um and 16.72 by
  42 um) sets the bank groups, the 20 um channel and the 45 um north band.

The SRAMs have only a typical view (TT, 0.7 V, 25 C), which every corner
uses, with a derate of 10% in place of 5%. The following figures
are therefore estimates: the slack of every path that touches a macro, the
macros' clock arrival, the block's power (55.3 mW of the 105.6 mW on the
workload), and from that power the IR drop above. The standby ratio leaves
the macros out and does not rest on their view.
