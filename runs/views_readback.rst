Hand-off views and their read-back
==================================

Run of the views change on 7285c3b (working tree), on the final database,
netlist, parasitics and GDS of the build of a46aef3: ``make -j2 views
NUM_CORES=1 VIEW_SOURCE=`` that build's folder, then ``make
views-readback``, two threads in all.

The views stage now writes eight files into ``build/ldc/views``: ``ldc.gds``,
``ldc.lef``, ``ldc_slow.lib``, ``ldc_fast.lib``, ``ldc.v``, ``ldc.spef``,
``ldc_func.sdc`` and ``ldc_shift.sdc``. Each OpenROAD session holds one
corner. The two SDC sessions and then the two model sessions ran side by
side on one thread each.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - func SDC session at SS, with the LEF
     - 5 min 24 s
     - 3.7 GB at most for either SDC session
   * - shift SDC session at SS
     - 3 min 33 s
     -
   * - SDC check in plain OpenSTA, each mode
     - 16 to 17 s
     -
   * - model session, SS and FF each
     - 3 min 3 s
     - 2.4 GB
   * - ``make views`` in all
     - 8 min 52 s
     -
   * - ``make views`` again, nothing changed
     - 4 s (hashing the inputs)
     -
   * - ``make views-readback``
     - 27 s
     -

What changed
------------

The flow's ``ldc_func.sdc`` and ``ldc_shift.sdc`` source the sign-off tool's
``sdc.tcl`` and take each port budget's reference from ``at_mean_arrival``,
which the integrating team does not have. The views stage now reads each
mode's SDC with the tree built and writes it back with ``write_sdc``, so
that every port delay names its reference register's clock pin and nothing
of the script is left. ``flow/sdc_check.tcl`` passed both files and failed
the flow's own SDC, as it must::

    1425 commands, each an SDC command
    clocks core_clk, ring_clk; each of 467 other ports has its delay
    PASS hand-off SDC ldc_func.sdc: no script, no proc, no warning in OpenSTA
    PASS hand-off SDC ldc_shift.sdc: no script, no proc, no warning in OpenSTA
    FAIL hand-off SDC ldc_func.sdc: line 32 calls 'source', which is no SDC command

The old views script read the SDC and then ``set_drive 0`` on every input, to
keep the ports' driving cell out of the models. In OpenSTA ``set_drive`` only
adds a drive resistance beside the driving cell, and delay calculation takes
the cell when there is one, so ``BUFx4_ASAP7_75t_R`` on ``core_clk`` and
``ring_clk`` stayed in every arc. The models are now written from the func
SDC as written, less its ``set_driving_cell`` and ``set_case_analysis``
lines. The old script also read the SPEF after the SDC, so the reference
registers were chosen on unannotated wires. Sign-off reads its parasitics
first, and the views stage now does the same.

The case analysis held ``scan_en`` and ``scan_mode``, which therefore had no
arc at all in the old models. The read-back, run on those views, caught
it::

    FAIL ldc_slow arcs: ports without a timing arc (2): scan_en, scan_mode
    FAIL ldc_fast arcs: ports without a timing arc (2): scan_en, scan_mode

.. list-table::
   :header-rows: 1

   * - figure
     - views of the a46aef3 build
     - this run
   * - SDC
     - ``ldc.sdc``, func only, with ``set_drive 0`` on every input
     - ``ldc_func.sdc``, ``ldc_shift.sdc``, as timed
   * - func reference registers, ``core_clk`` and ``ring_clk``
     - ``g_lane[0].u_lane.coord_main_u[0]``, ``u_config.committed_layer[271]``
     - ``u_pixel_out.entries[843]``, ``u_config.taken[30]``
   * - shift reference registers
     - none written
     - ``u_frame_ctrl.state[5]``, ``u_config.ctrl_enable``
   * - ``m_axi_araddr[18]`` clock to output at 1.44 fF, SS and FF
     - 737.2 and 432.1 ps
     - 709.8 and 422.4 ps
   * - ``m_axi_rdata[157]`` hold at ``core_clk``, SS and FF
     - 456.5 and 310.4 ps
     - 439.7 and 305.2 ps
   * - arcs at ``scan_en`` and ``scan_mode``
     - none
     - setup and hold against both clocks
   * - read-back
     - fails (``scan_en``, ``scan_mode``)
     - passes in OpenROAD and OpenSTA

The mean clock arrival at the registers, which the port budgets follow, was
589.1 ps for ``core_clk`` and 234.9 ps for ``ring_clk`` at SS in func mode
(623.5 and 230.1 ps in shift mode).

Read-back
---------

``tests/views/ports.tcl`` found 469 port bits in ``ldc.v``: 444 timed, 21
constant outputs (``m_axi_araddr[4:0]``, ``arid``, ``arsize``, ``arburst``,
``arcache``, ``arprot``) and 4 unread inputs (``m_axi_rid``), the same ports
that the sign-off configuration allows as constant and unread. The LEF and
both models then read back in OpenROAD, and both models in OpenSTA, around
``tests/views/ldc_wrapper.v``::

    ldc.lef: BLOCK ldc, 291.60 x 291.60 um, 469 signal pins on M4, M5; supplies VSS GROUND on M9; VDD POWER on M9
    ldc_slow: 315 inputs with setup checks, 2 of them without a hold check (core_rst_n, ring_rst_n); 127 clocked outputs
      4 combinational arcs (core_rst_n -> m_axi_arvalid, core_rst_n -> m_axi_rready, core_rst_n -> pix_valid, ring_rst_n -> cfg_out_valid), 0 ports on such arcs alone
      25 ports without an arc, each constant or unread in the netlist: m_axi_araddr[0], ...
      clocks core_clk, ring_clk, latency arcs on core_clk, ring_clk; supply pins as plain pins: VDD, VSS
    PASS views read back: the 469 netlist ports in the LEF and both Liberty models, each with its timing

The port timing at the wrapper, with each port against the clock of its arcs
and no delay outside the block (in ps, worst port in each group):

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup or longest
     - SS hold or shortest
     - FF setup or longest
     - FF hold or shortest
   * - AXI inputs (261)
     - -248.5
     - 439.7
     - -184.9
     - 311.6
   * - ``pix_ready``
     - -217.7
     - 479.1
     - -136.5
     - 299.8
   * - ``cfg_in_*`` (9, ``ring_clk``)
     - -56.9
     - 169.2
     - -48.3
     - 109.1
   * - ``core_rst_n``, ``ring_rst_n``
     - 83.1, 507.0
     - no hold check
     - 10.9, 317.8
     - no hold check
   * - test inputs on ``core_clk`` (40)
     - 4,556.5 (``scan_en``)
     - 505.1
     - 2,827.5
     - 315.0
   * - AXI outputs (45)
     - 829.8
     - 674.2
     - 505.9
     - 406.2
   * - pixel outputs (33)
     - 840.6
     - 644.7
     - 486.1
     - 390.0
   * - ``cfg_out_*`` (9, ``ring_clk``)
     - 412.0
     - 350.3
     - 239.1
     - 209.0
   * - ``scan_out`` on ``core_clk`` (38)
     - 958.1
     - 684.1
     - 611.9
     - 409.4

The negative setup and large hold at the inputs come from the block's own
clock tree: a register clocked 589 ps after the ``core_clk`` pin takes data
that long after the edge there. The integrating level's tree has to allow
for it, as it does for the 709.8 ps from ``core_clk`` to an address output.
``scan_en`` needs 4,556 ps of setup against ``core_clk`` at SS, because
neither mode times its tree (it is held by case analysis in both). A 100 MHz
shift clock leaves room for that.

Bad input: ``tests/cases/views/drop_port.tcl`` took ``pix_sof`` out of the
LEF and both models, and the read-back failed as it must::

    FAIL LEF pins: netlist ports missing (1): pix_sof
    FAIL ldc_slow ports: netlist ports missing (1): pix_sof
    FAIL ldc_slow arcs: ports without a timing arc (1): pix_sof
    FAIL ldc_fast ports: netlist ports missing (1): pix_sof
    FAIL ldc_fast arcs: ports without a timing arc (1): pix_sof
    Error: readback.tcl, 233 5 of the checks above failed

Reference registers at FF
-------------------------

The written SDC carries the registers chosen at SS. A separate OpenROAD
session at FF (not part of the flow, 4 min 12 s) read the flow's
``ldc_func.sdc`` as sign-off does. It chose ``u_mesh.g_interpolator[1].step[16]``
and ``u_config.committed_layer[57]``, and the registers in the written file
arrived 357.4 ps against a mean of 360.1 ps (``core_clk``) and 143.4 ps
against 141.8 ps (``ring_clk``). At FF the written file's port budgets
therefore sit 2.7 ps earlier and 1.6 ps later than sign-off's.

Not checked
-----------

- The models were not compared with flat timing of ``ldc.v`` and
  ``ldc.spef`` at the wrapper's ports.
- The written SDCs were read back, not timed against sign-off's figures.
- ``check_setup`` is left out of the SDC check: in shift mode plain OpenSTA
  found 66,829 unconstrained endpoints, the registers behind clock gates
  whose test enable the mode holds at 1, which OpenSTA passes no clock edge
  through.
- The LEF's pin shapes were not compared with the GDS.
- Both models carry ``VDD`` and ``VSS`` as plain input pins without arcs,
  since ``write_timing_model`` writes no ``pg_pin``, and they mark the 21
  constant outputs by no function.

The views of the build of 32ac3a2 (``build_32ac3a2.rst``) read back the
same way with the same port counts, and the broken case was rejected
again (``views_readback_32ac3a2.txt``). Their port budgets moved by at
most 10 ps against f7fd743's (the AXI inputs' worst setup requirement
at SS from -110.9 to -120.8 ps, the ring inputs' from -6.5 to -1.7 ps).
The views of the release 1.1 build (commit 875428d, ``release_1.1.rst``)
read back the same way with the same port counts, the broken case was
rejected again, and both hand-off SDC files passed their check
(``views_readback_875428d.txt``); their port budgets are within 10.2 ps of
32ac3a2's (the largest move, the ring inputs' hold figure at SS, from
97.2 to 87.0 ps).
