Setup margin by Vt swaps, probe on the final database of the build of 32ac3a2
=============================================================================

The ECO stage holds a hold margin (``HOLD_MARGIN_PS``, 5 ps) but none for
setup, and the build of 32ac3a2 met setup by +2.01 ps at SS. This probe
asks what the stage's own setup swaps (``vt_repair setup`` of
``flow/vt_swap.tcl``, faster flavours on the failing paths where the hold
slack at the cell's output keeps ``VT_SWAP_GUARD_PS``, 20 ps) would give
with a target of 10 ps instead of 0.

What was run
------------

One OpenROAD session, 4 threads, on that build's final database and its
parasitics (``6_final.odb``, ``6_final.spef``), set up as an ECO round is
(``flow/eco_repair.tcl``: the functional constraints, ``scan_en`` left
free, propagated clocks, the parasitics at both corners); endpoint counts
by ``find_timing_paths`` before and after ``vt_repair setup 20 10 10``.
The database was not written, routed or signed off.

Result
------

.. list-table::
   :header-rows: 1

   * -
     - setup endpoints under 0 / 5 / 10 / 20 ps at SS
     - hold endpoints under 0 / 5 ps at FF
     - SLVT cells
     - worst setup slack at SS
   * - final database
     - 0 / 1 / 2 / 18
     - 0 / 0
     - 5,771
     - +2.01 ps (a decoder register to ``u_mesh.g_macro[1].u_rows.u_macro/wd_in[18]``)
   * - after the swaps (one round, 2 swaps)
     - 0 / 0 / 0 / 18
     - 0 / 0
     - 5,773
     - +10.37 ps (``g_decoder[1].u_decoder.out_valid`` to the enable of the leaf clock gate ``_188045__leaf2``)

The two endpoints under 10 ps were +2.01 ps (the mesh SRAM's write data)
and +5.34 ps (``g_lane[0].u_lane.fill_bottom_held[22]``). Swaps change no
wire (``make vt-shapes``), so such a step needs no routing.

State
-----

Not adopted: a change of the ECO stage's inputs needs a build from that
stage on, and the whole build of commit 875428d from an empty folder was
already running. The setup margin stays open in the README with
this figure; a setup target for the swaps in ``flow/eco_repair.tcl`` is
the measured next step.
