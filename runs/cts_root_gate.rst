Clock tree: root gate enable and SRAM hold
==========================================

The first clock tree (trial build of the 40-chain RTL before stitching, at
8 threads) put the root gate at the core centre and hung each SRAM clock on
the nearest register leaf of the main tree. Before repair, two classes of
path failed that repair could not have closed.

Root gate enable
----------------

The tree builder balances the always-on registers against the gated ones,
so the reset synchronizer and frame control see the clock after 22 delay
buffers (685 ps at SS), while the root gate sits at the root (144 ps). The
gate's enable was the OR of ``root_enable`` and the synchronized reset,
computed from those late registers through the reset's own buffer tree::

    685 ^ u_core_reset_sync.second_stage/CLK
    ...
   1097 ^ u_root_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
    854   data required time   (97.6 ps library setup)
   -242.9 slack (VIOLATED)

A late register can drive the gate only if nothing lies between them. The
enable is now one register, ``root_open``, loaded with the same OR, and the
flow places it beside the gate. The gate opens and closes one cycle later
than before. The clock gates are swapped to LVT before the tree, which
shortens every gated branch and the gate's setup.

SRAM hold
---------

An SRAM clock pin (25 fF) on a register leaf 58 um away arrived 160 ps
after the registers that drive its inputs, which sit behind a leaf clock
gate. With the macro's 50 ps hold, every input of every bank failed at FF::

    340 ^ g_lane[1].u_lane.bank_addr[4]/CLK
    393 v g_lane[1].u_lane.g_bank[2].u_bank.u_macro/addr_in[4]
    501 ^ g_lane[1].u_lane.g_bank[2].u_bank.u_macro/clk
   -148.2 slack (VIOLATED)

Hold buffers on 2,700 macro inputs were not an option. Each macro is now
clocked through a buffer of its own from the tree node three cells above
the register behind its first address bit, so the macro sees the edge a
little before its input registers do. Its read path gains the same time.

.. list-table::
   :header-rows: 1

   * - run
     - root gate enable, SS
     - worst SRAM input hold, FF
   * - trial tree, before repair
     - -242.9 ps
     - -148.2 ps
