Worst-slack line after Vt swaps in the ECO stage
================================================

In the build of 32ac3a2, ECO round 1 printed ``worst slack max -5242.79``
right after its 16 Vt swaps for hold, in the same OpenROAD session, while
the round's own count of setup misses (``find_timing_paths -path_delay max
-slack_max -0.001``) was 0. This probe traces that line.

What was run
------------

The round's session again, outside the flow, on the same inputs (the
database ``eco/routed_1.odb`` and the parasitics ``eco/1.spef`` of that
build), with 4 threads against the stage's 14: the script of
``flow/eco_repair.tcl`` up to and including its reports before repair,
then the same ``vt_repair hold`` call, then queries in this order:

1. ``report_worst_slack -max``, ``report_tns``, ``report_wns``;
2. ``sta::worst_slack_vertex max``, the endpoint that the timer's
   worst-slack tracker holds;
3. ``report_checks -path_delay max -to`` that endpoint;
4. ``report_worst_slack -max`` again;
5. in a second run, ``find_timing_paths`` over all groups and a scan of
   ``slack_max`` over every register data pin and output port.

Lines of the tool
-----------------

::

   ECO round 1, before repair: 0 setup, 0 hold and 0 slew or capacitance misses, 15 endpoints under the hold margin of 5 ps
   worst slack max 2.01
   Vt swaps for hold, round 0: 15 endpoints, 15 swaps
   Vt swaps for hold, round 1: 1 endpoints, 1 swaps
   worst slack max -5242.79
   tns max -5242.79
   wns max -5242.79
   worst_slack_vertex: reg_wdata[25]$_DFF_P_/D
   ...
    15.50 5242.79 ^ reg_wdata[25]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
          5242.79   data arrival time
   ...
          9854.47   data required time
          4611.67   slack (MET)
   worst slack max 2.01

In the second run, after the same swaps: ``find_timing_paths`` found the
worst endpoint at +2.01 ps (``u_mesh.g_macro[1].u_rows.u_macro/wd_in[18]``,
core_clk), and the scan of every register data pin and output port found
the same pin and figure.

Diagnosis
---------

The printed figure is the arrival time at one endpoint with a required time
of zero: reg_wdata[25] is a ring_clk register fed from the ring's input
port cfg_in_data[1] through the input buffer input2, which one of the
swaps turned from the L to the R flavour (the database before the round
has ``BUFx2_ASAP7_75t_L``, the final netlist ``BUFx2_ASAP7_75t_R``). After
``replace_cell`` the installed timer's worst-slack tracker reads that
endpoint before its required time is computed again; the total negative
slack reads the same single endpoint. Any path search (``report_checks``,
``find_timing_paths``, a ``slack_max`` query) computes the required time,
and the tracker then reads +2.01 ps. The path itself meets setup by
4,611.67 ps.

What it means for the flow
--------------------------

The ECO stage decides on its path searches (``count_misses`` in
``flow/eco_repair.tcl``), never on ``report_worst_slack``, and sign-off
reads a new session; so no decision rested on the line. Of the
``worst slack max`` lines under -100 ps in all stage logs of the release
build and of the build of 32ac3a2 (three), this is the only one that a path
report does not bear out; the other two, -108.51 ps in the tree stage of
each build before its repair, are the clock-gate enable misses that the
``report_checks`` lines beside them show and the stage repairs. A
worst-slack or ``tns`` line printed right after edits in the same session
may be of this kind; the count lines beside it, the next stage's session
and ``signoff`` are the figures to read (``doc/flow.rst``, ECO stage). The
flow was not changed for it.
