Release 1.2 pass
================

Run ``release_1_2_clone``. One fresh clone of main at commit ``8c6c104``
ran the whole flow and ``make signoff SIGNOFF_FLAGS=--release`` in a build
folder that began empty, with the thread counts of run ``release_1_2``: 6
to global route and 8 after it. The sign-off's verdict was SIGNOFF PASS.

The clone started at 08:48. Its synthesis to global route ran beside the
second sign-off of run ``release_1_2`` on the main build, and the script
held detailed routing back until that sign-off had ended (13 minutes), since
detailed routing needs about 40 GB. Two further DRC draws on run
``release_1_2``'s layout (``--seed 1`` and ``2``, 2 threads each) ran beside
the first 30 minutes of detailed routing; two more, started later beside it,
were stopped when the machine's free memory fell to 1 GB, and ran again
after routing (run ``drc_seeds_1_2``).

Stages
------

================= ============ ==================================================
stage             elapsed      result
================= ============ ==================================================
to global route   51 min       6 threads; no overflow
detailed route    2 h 4 min    8 threads; 0 violations after 7 iterations
                               (31,774, 3,882, 2,583, 65, 15, 15, 0), peak
                               38.7 GiB
post-route        6 min        1 hold swap and 1 slew swap, no net routed again
finish, views     28 min       fill, GDS, the hand-off views
own checks        24 min       layout report, views read-back, shift exceptions,
                               scan shift, four-state, BIST fault campaign
``signoff run``   65 min       8 threads, ``--release``
================= ============ ==================================================

The layout is that of run ``release_1_2``. The placed and the routed
databases (``3_place.odb``, ``5_2_route.odb``) are equal byte for byte to
that run's, detailed routing gave the same counts in each iteration, the
post-route repair made the same two swaps (setup at SS 9.67 ps, hold at FF
3.19 ps, 11 pins over the slew limit at FF before and 0 after), and
``strmcmp`` found no difference between the two GDS files (they differ only
in the header's date).

Own checks on the final layout
------------------------------

``make signoff`` printed ``signoff: 7 passed, 0 failed`` (the six own checks
and ``signoff run``).

- ``make check-final`` (layout report): PASS; 16 chains of 894 and 895
  flops, 0.11% apart, 2 lockups; the pin order as the integration notes give
  it.
- ``make views-readback``: 16, 12 and 12 items passed at SS, TT and FF.
- ``make check-shift-exceptions``: PASS, 2 exceptions proved.
- ``make scan-sim-final``: PASS, 16 chains over 1,055 shift cycles.
- ``make four-state``: PASS, 7 control outputs known from 22.9 ns.
- ``make bist-faults``: BENCH PASS in each of 8 parts, 626 faulty runs,
  each followed by a passing run.

Sign-off
--------

``signoff run --release`` on the final layout (TT and the corners of each
mode, 8 threads, from 12:56 to 14:01)::

   PASS  faults       18 of 18 items passed, 1223 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS glenboro_tex: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Every check passed that passed in the second sign-off of run
``release_1_2``, and ``record`` found its figures within the bars of
``runs/signoff.csv`` (setup 9.669 ps at SS, hold 3.188 ps at FF, power
66.984 mW, 105,110 synthesized cells). ``gatesim`` passed 24 of 24 on the
clone's netlists, ``drc`` 0 markers in the judged rules on 82 of 408 windows
(the draw of run ``release_1_2``; run ``drc_seeds_1_2`` adds eight more on
the same layout), ``lvs`` 0 shorts and 0 opens.

The clone began at 08:48 and ``make signoff`` ended at 14:01: 5 h 13 min
with the 13 minutes' wait before detailed routing.
