CI time (run 78)
================

Run 78: ``.ci/run`` (the install step, then ``make ci``) on a clean clone of
3205c93 with an empty HOME, on the 15-core build machine with nothing else
running (load average 0.14 at the start). It passed in 771 s, within CI's
aim of 20 minutes.

Of that time, the top's mutant check took 244 s, the coverage runs of both
levels 74 s and the model's self-check 17 s (times printed by the sign-off
command and pytest in the log); the rest is synthesis, the tile's placement,
the early sign-off runs, the project's layout, scan, four-state and shift
clock checks, the compact top's early check and the 1.2 GHz grade's repeat,
which the log does not time one by one.

3205c93 differs from 1632006 and aafbe21 only in documents; CI on a clean
clone of aafbe21 took 726 s with nothing else running (Test vectors for the
log table). Earlier CI times are in their releases' records.
