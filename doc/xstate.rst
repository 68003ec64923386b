Four-state reset check
======================

The top-level testbench runs in Verilator, where every bit is 0 or 1, so it
cannot see a register that misses its reset. The four-state check fills that
gap. It simulates ``ldc`` in Icarus Verilog from a start in which every
register is unknown (X), applies both resets, and then checks on every clock
edge that no control output is X or Z. It also checks that the handshake
outputs are low from the moment a reset is asserted, before any clock edge
has reset a register behind them.

Running it
----------

.. code-block:: text

   tests/xstate/run.sh            # ends with XSTATE PASS, exit 0
   tests/xstate/run.sh --fault    # broken copy, exit 0 only if it is caught

The runner copies the files of ``design.json`` and the SRAM models from
``tests/models`` into its build folder (``build/xstate``, or ``$BUILD``),
compiles them with ``iverilog -g2012`` together with
``tests/xstate/ldc_xstate_tb.sv`` and runs ``vvp``. ``XSTATE_CYCLES`` sets the
length of the traffic phase (6000 core cycles) and ``XSTATE_TIMEOUT`` the
limit for each of the two steps (300 s). A compile error, a time-out or a
crash ends the run with ``XSTATE ERROR`` and a non-zero exit, so a check that
did not run never passes.

With ``--fault`` the runner first applies ``tests/faults/xstate_unreset.patch``
to its copy. The patch takes the reset away from the ``pix_valid`` register of
``ldc_pixel_out``, and the run must stop on an ``XSTATE FAIL`` line. A copy
that passes, or that fails to compile, is an error.

Stimulus
--------

Icarus starts every variable at X, and the bench leaves it so. The inputs
idle at known values, apart from ``m_axi_rdata`` outside a beat and
``cfg_in_data`` outside a packet, which stay X. ``scan_en`` and ``scan_mode``
are low. ``core_clk`` has a period of 833 ps and ``ring_clk`` of 10 ns, with
its first rising edge at 3.3 ns, so the two drift against each other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - time
     - event
   * - 100 ps
     - ``core_rst_n`` and ``ring_rst_n`` asserted, before the first edge of
       either clock
   * - 51.7 ns
     - ``ring_rst_n`` released (five ring cycles)
   * - 74.23 ns
     - ``core_rst_n`` released (89 core cycles)
   * - from 80 ns
     - ring writes of ACTIVE_SIZE (16 x 16), then for each layer LAYER_CTRL
       (enable), TEX_BASE_LO (0x10000), TEX_SIZE (16 x 16) and
       MESH_BASE_LO (0x20000), then COMMIT (0x1F) and CTRL (frame enable)
   * - then
     - 6000 core cycles of frames

The resets are asserted before any clock edge on purpose. A pipeline that
runs for a few cycles on idle inputs reaches known values in simulation
without any reset, and would then hide the very register that the check is
meant to find.

The fabric model answers every burst with ``arlen + 1`` zero beats, the
first one 24 cycles after the address, and refuses an address in every third
cycle so that the AR register slice fills. It drops outstanding reads while
``core_rst_n`` is low. ``pix_ready`` stays high. With memory at zero every
mesh point is (0, 0) and every tile is a coded tile of width zero, so all four
layers cover every pixel and each reads its tile (0, 0).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - when
     - rule
   * - 1 ps after the resets are asserted, and every edge of either clock
       while its reset is low
     - ``m_axi_arvalid``, ``m_axi_rready`` and ``pix_valid`` (core) and
       ``cfg_out_valid`` (ring) are exactly 0
   * - every edge of ``core_clk`` after the release
     - ``m_axi_arvalid``, ``m_axi_rready`` and ``pix_valid`` are 0 or 1;
       ``pix_sof`` and ``pix_eol`` are known while ``pix_valid`` is 1, and
       every ``m_axi_ar*`` field while ``m_axi_arvalid`` is 1
   * - every edge of ``ring_clk`` after the release
     - ``cfg_out_valid`` is 0 or 1, and ``cfg_out_data`` is known while it
       is 1
   * - every edge of ``core_clk`` after the release
     - the valid, ready and urgent signals between the units in
       ``rtl/ldc.sv``, the frame control signals (``root_enable``,
       ``copy_req``, ``copy_done``, ``frame_enable``, ``frame_start``), the
       frame done flags and every unit's idle flag are 0 or 1
   * - end of the run
     - at least one pixel has left the block

The unit handshakes are checked as well because RTL simulation is optimistic
at an ``if``. With the read pointer of the sample file left without reset,
``rd_valid`` goes X, the blender passes it on, and the output FIFO treats an
X push as no push. The block then stalls with every port at a clean 0. The
handshake check stops that run at ``blend_in_valid``, and the last rule
fails any run in which no pixel comes out at all.

Results
-------

At the time of writing ``rtl/ldc_walker.sv`` does not compile in Icarus 13,
which takes a variable index into a packed array only when no further select
follows it. The two lines are ``act_tex_base[l][39:5]`` (line 82) and
``request_y[grant][0]``, ``request_x[grant][4:0]`` (line 560). They can read
``35'(act_tex_base[l] >> 5)``, or take the element into a signal of its own
first. Until then the check ends in ``XSTATE ERROR``. The other figures below
come from a copy in which only those two lines were rewritten that way.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - run
     - result
     - figures
   * - ``run.sh`` on the RTL as it stands
     - ERROR
     - 7 elaboration errors in ``ldc_walker.sv``
   * - ``run.sh``, walker lines rewritten
     - PASS
     - 7,715 core cycles, 216 bursts, 1,512 beats, 2,163 pixels, 9 frame
       starts, 114 ring bytes out; compile under 1 s, simulation 30 to 37 s
   * - ``run.sh --fault``, walker lines rewritten
     - caught
     - ``XSTATE FAIL pix_valid is x at 74553 ps (core cycle 89)``, the first
       core edge after the release of ``core_rst_n``

We also ran it by hand on single-line copies to see what it finds. It caught
the port gates taken away from ``pix_valid`` and ``cfg_out_valid`` (X at
101 ps, during reset) and the reset taken away from ``cfg_out_valid`` in
``ldc_ring`` or from ``m_axi_arvalid`` in ``ldc_axi_master`` (X at the first
edge after the release). Without reset on the count of the output FIFO or on
the read pointer of the sample file, the checks inside the block failed
(``pixel_idle`` at the release, ``blend_in_valid`` once the first pixel was
due). It did not catch the reset taken away from the state register of
``ldc_frame_ctrl`` (see below).

Limits
------

* Icarus evaluates an ``if`` or ``case`` on X as false or as the default
  branch. A register whose X lands in a default branch or is ignored under an
  ``if`` therefore looks reset. The state register of ``ldc_frame_ctrl`` is
  an example: its X falls into ``default`` and becomes STANDBY. Gate-level
  simulation from random and all-ones starts covers this case.
* Data outputs are not checked (``pix_data``, and the ``m_axi_ar*`` fields
  while ``m_axi_arvalid`` is low). With zero memory ``pix_data`` was known on
  every pixel, but no rule holds it to that.
* The run covers one power-up sequence with both resets together, zero
  memory and functional mode. Resets in mid-traffic and the reset of one
  domain alone are runs of the top-level testbench.

Simulation speed
----------------

Elaboration takes about 0.5 s and 40 MB. Simulation is slow only while frames
run. Over the reset and the ring writes (1,715 core cycles, root gate closed
for most of them) ``vvp`` executes about 1.7 million instructions a core cycle,
and with frames running about 16 million, roughly 4 to 6 ms a core cycle on a
loaded machine. Two constructs account for more than half of the frame
phase. The 64-iteration loops of ``ldc_tile_tags`` (table read as a one-hot
OR, slot state and tag writes), run every cycle in each of the four layers,
take 37%. Indexed reads and writes and vector operations in their place cut
that share. The blender takes 20% because its product and add registers load
on every cycle with ``advance`` high, pixel or not, and each load evaluates
the ``attenuate`` and ``add_clamp`` functions. Loading them only with a valid
stage removes that share. Neither change is needed for a run of under a
minute.
