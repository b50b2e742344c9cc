Test vectors for the log table
==============================

A change of one entry of the weight generator's log table passed every test
of the test command: entry 47 written as 88 instead of 89 (Renfrew-PDR
specification, Log table). The bench compares the design's result beats
with the model's result words for each case, so an entry shows only where
some pixel's depth decision turns on it. No case had such a pixel for
entries 35 to 62. The RTL is unchanged; the cases and the model's
self-check are new (commit aafbe21). Release 2.2's layouts and sign-off runs
are not affected, since they do not read the cases except through the
bench, which ran with the cases before this change in runs 74 and 75.

What was added
--------------

- The smoke case has a second patch, written by ``model/gen_cases.py``.
  Every pixel of it ends pass 0 at bin 12, so that pass 1 starts from the
  pixel's own reflectivity, and each turns its pass-1 depth on some table
  entry moved by +1 or -1. Random pixels are drawn first; the eight moves
  that none of them reached (51+1, 54+1, 55-1, 57+1, 59+1, 60+1, 61-1,
  62-1) get a pixel brought to the turning point one bin at a time. The
  generator fails unless each move of entries 1 to 63 changes the patch's
  result words. Entry 0 cannot be read under smoke's configuration (the
  smallest index that pass 1 reads is 1); extreme_zero reads it. The first
  patch and the other cases are unchanged.
- ``tests/test_model.py::test_committed_vectors_show_every_log_table_entry``
  runs the model with each of the 64 entries moved by +1 and by -1 (as a
  7-bit value) over the committed cases and fails unless each of the 128
  tables changes a result word of some case. It runs in the model's
  self-check, the first step of ``make ci``, in about 15 s.

Run 77
------

Run 77 is the set of runs on the change (commit aafbe21 and the
tree before it).

The new check, on the cases before the change (a copy of the tree with the
old smoke case), fails:

::

    AssertionError: 44 moved entries change no result word: 35+1, 35-1,
    36+1, 37+1, 37-1, 39+1, 39-1, 40+1, 40-1, 41-1, 42+1, 42-1, 43-1, 44+1,
    44-1, 45-1, 46+1, 46-1, 47+1, 47-1, 48+1, 48-1, 49+1, 50+1, 51+1, 51-1,
    52+1, 52-1, 53+1, 53-1, 54+1, 54-1, 55+1, 56+1, 56-1, 57-1, 58+1, 58-1,
    59+1, 59-1, 60+1, 61+1, 61-1, 62-1

On the new cases the self-check passes, 34 of 34 tests.

The sign-off's design and bench groups on copies of the tree with the
fault (entry 47 = 88) in ``rtl/pdr_weight_gen.sv``:

.. list-table::
   :header-rows: 1

   * - Cases
     - Bench
     - Smoke run
   * - before the change
     - 13 of 13 items pass
     - 1,024 result beats checked, 0 errors
   * - with the table patch
     - 12 of 13 items pass
     - 2,048 result beats checked, 3 errors

The first mismatch of the failing run:

::

    fail run/test=smoke: BENCH FAIL cycle 6868 result stream: set 0 patch 1
    pixel 16 (row 0 column 16): expected 02000b003c240d00 last 0 {u 512,
    z 2816, a 15396, d 3328}, seen 01000c003c240d00 last 0 {u 256, z 3072,
    a 15396, d 3328}

CI (``.ci/run``) on a clean clone of aafbe21 with an empty HOME passed in
726 s on an otherwise idle machine. In that clone, the sign-off's gate-level
group on the top's synthesized netlist passed all nine runs from three random
starts and from all ones (the smoke run checks 2,048 result beats there too);
its item for the routed netlist ended in an error, because the clone holds no
layout, so the routed netlist was not simulated with the new cases.

With the RTL unchanged, ``make checks`` on the new cases passes: the
self-check, lock, design and bench on both levels (13 of 13 at the top, 12
of 12 at the tile), coverage (top lines 98.2%, branches 97.6%; tile 99.1%,
98.3%) and the top's mutants (27 of 30 caught, control 19 of 20), the same
figures as run 75. The smoke run checks 2,048 result beats where it checked
1,024; the sign-off's RTL simulation time for the nine runs was 4.1 s, against
5.2 s in a run on the old cases on the same machine.

What is not covered
-------------------

- The check moves one entry by one step at a time. Two entries wrong
  together, or one entry wrong by more than one, were not tried.
- The sign-off's gate-level runs on the routed netlists, in runs 74 and 75,
  used the cases before this change and were not run again. The test
  command runs no gate-level simulation.
- The top's mutant draw in the same run leaves three survivors of 30 and
  one of 20 in control logic. Two of them are explained in the top's
  sign-off record (the smoother's ``corrected_value[7]`` and feeder 5's
  state enable). The other two are not shown by any case and stay listed
  misses; what follows is read from the RTL and the cases, and was not run:

  - ``u_weight.product_shifted[5]`` stuck at 0: the weight's table index is
    ``product_shifted`` shifted right by the background, so bit 5 can reach
    the index only with a background of 5 or less and a product below 64.
    The cases use backgrounds of 8 and 15, and of 0 only with an initial
    reflectivity of 65,535 and taps of 255 (extreme_high, where the
    reflectivity that the weights read stays above 28,000 in all four
    passes) or with a zero template.
  - ``g_penalty[1].partial_low[4]`` stuck at 0 in the depth select: it lowers
    the penalty's sum by 16, which moves the penalty (the sum's bits from 10
    up) by one only where the sum's lower ten bits are below 16, and then
    moves one candidate's score by one point; that shows only where the
    best two scores were equal or one point apart.
