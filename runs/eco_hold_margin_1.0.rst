ECO repair to the hold margin, probe on the release build
=========================================================

The release build (commit 1870a3a) met hold by +0.36 ps at FF, on a lane
register's path to a tile-cache bank's write data. Its sign-off timing at
FF had 229 hold endpoints under 5 ps (5 under 1 ps, 20 under 2 ps, 2,219
under 10 ps), none at TT or SS, in each mode. A chip's flat timing may
read hold inside the block a few picoseconds worse than the block alone
does, so the ECO rounds now bring such endpoints back to the flow's hold
margin (``HOLD_MARGIN_PS``, 5 ps), first by Vt swaps, which change no
wire, then by hold buffers.

Probe: ``flow/eco_repair.tcl`` of commit 32ac3a2 with repair on, run once
on the release's last ECO round (``build/ldc/eco/repaired_2.odb`` with its
extraction ``2.spef``, round 2), 8 threads, 4 min 30 s, 6.9 GB. Its own
lines:

::

  ECO round 2, before repair: 0 setup, 0 hold and 0 slew or capacitance misses, 235 endpoints under the hold margin of 5 ps
  worst slack min 0.36
  Vt swaps for hold, round 0: 235 endpoints, 231 swaps
  Vt swaps for hold, round 1: 21 endpoints, 17 swaps
  Vt swaps for hold, round 2: 4 endpoints, 0 swaps
  ECO round 2, after 248 Vt swaps: 0 setup, 0 hold and 0 slew or capacitance misses, 4 endpoints under the hold margin
  [INFO RSZ-0032] Inserted 4 hold buffers.
  ECO round 2: 4 new or resized cells, 8 nets to route again

The ECO stage's own count (235) is within 6 of sign-off's (229). The probe
wrote no routed database; the whole ECO stage with this repair is the one
of the build of commit 32ac3a2 (``runs/README.rst``).
