CTRL across a core reset shorter than a ring cycle
==================================================

A fault of the RTL of 0c38e29, found by simulation at the ports, and its
mend at 090c029. The layout of the mended RTL and its sign-off are in
``runs/build_090c029.rst``.

Fault
-----

Interface specification, Resets: with ``core_rst_n`` alone, a CTRL write
whose transfer has started when the reset is asserted is lost, and each
reset is specified for a pulse that spans at least one rising edge of its
domain's clock. The ring side of the CTRL transfer sees the core reset
through ``u_core_reset_ring_sync`` (asserted at once, released after two
ring edges) and drops a raised request during it, but only at a rising
edge of ``ring_clk``, up to 10 ns after ``core_rst_n`` falls. A core pulse
of a few core cycles that ends before that edge lets the core's reset
synchronizer release first; ``u_ctrl_request_sync`` then passes the
request that is still raised, and with ``ctrl_ack`` cleared by the reset
the core takes it for a new transfer and loads ``ctrl_transfer`` into
``frame_enable``. Frames then start with no CTRL write since the reset.

Mend
----

``ldc_config`` brings ``core_rst_ring_n`` to ``core_clk`` through a
synchronizer of its own (``u_ring_reset_view_sync``, cleared by the core
reset) and takes a CTRL request only once that view of the reset has
ended. The ring side drops a raised request at its first edge with
``core_rst_ring_n`` low and launches no request before it is high again,
so the request has been low for at least one ring cycle when the core's
view opens. A write made during the reset, or whose transfer had not
started, is launched after the reset and reaches the core as before.

The copy handshake needs no change: after a core reset the first copy
follows a CTRL write that the ring side launches at least one ring cycle
after the last edge at which a copy request from before the reset can
still raise the acknowledge, and frame control waits four cycles after
the enable before it asks, so the core sees such an acknowledge high and
waits for it to fall. This is an argument from the RTL, not a run of its
own; ``reset_copy`` covers long core resets only.

Runs
----

``reset_ctrl`` gained a sweep between its two parts: from standby, CTRL
written to one 104 times, ``core_rst_n`` asserted for 1 to 8 core cycles,
25 to 37 core cycles after the ring edge that takes byte 5 (one ring cycle
of instants, after the transfer start two ring cycles after that edge),
each followed by 1,500 cycles in which a read or a pixel fails the run.
Verilator 5.046 with the sign-off's bench options, period 0.833 ns.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 0c38e29
     - RTL of 090c029
   * - ``reset_ctrl``
     - fail at 83,918 ns: a read with no frame enabled after the first
       pulse of the sweep (25 cycles after byte 5, one cycle long)
     - pass, 317 us simulated, 35 frames checked
   * - every other run of the bench
     - pass (sign-off of the build of 7ec7c7b, whose RTL is that of
       0c38e29)
     - pass (``make function`` at 090c029: lock, design, bench, coverage
       and mutants pass)

On the RTL of 0c38e29 the run stops at its first failure, so the other
103 pulses of the sweep were not run there.
