BIST fault campaign
===================

Run ``bist_faults``. Until release 1.0 the testbench had no faulty memory,
so the BIST's ``fail`` flag and its failing-macro number were never seen.
Coverage excluded the two mismatch branches of ``memory_bist`` and mutant 90
of the default draw (fail reporting) survived.

The three macro models now take faults that the testbench plants by macro
number, word and bit: stuck-at-0, stuck-at-1, a cell that cannot rise, an
address that reaches another word, and idempotent coupling from a cell of
one word to a cell of the word above, below or the same word. A model finds
its number from its instance name, which holds ``u_luma_bank_N``,
``u_chroma_bank_N`` or ``u_queue_ram_N`` in the RTL and in flat netlists
alike. With nothing planted each model is the plain memory.

``+test=bist`` keeps all its earlier checks and adds eleven faulty runs: one
fault in each macro with the classes in turn, and a stuck-at-1 word in
macros 2 and 6 that fail in the same cycle. Each is followed by a passing
run and 16 pixels checked against the reference model. The full campaign,
``+test=bist_faults`` (every class in every macro, two more pairs, a pair in
which macro 7 fails first, and coupling between two bits of one word), is
too long for the sign-off's bench, whose twelve runs must stay under 40
seconds together and which gatesim repeats eight times, so ``make
bist-faults`` runs it on the RTL in ``make ci`` and ``make signoff``.

Results
-------

Sign-off groups on the testbench of commit ``194fffb`` (8 threads, each with
its own ``--out``):

=================================== ===================== =====================
item                                release 1.0           this run
=================================== ===================== =====================
coverage, lines                     100% of 1,577         100% of 1,582
coverage, branches                  100% of 583           100% of 587
coverage exclusions                 3 (one for the BIST)  2
mutants, all                        30 of 30              30 of 30
mutants, control                    19 of 20 (90 lives)   20 of 20
``+test=bist`` simulated time       63 us                 164 us
``+test=bist`` wall time (RTL)      1.4 s                 3.0 to 6.0 s
twelve bench runs together (RTL)    30.3 s                32.2 s (loaded host)
=================================== ===================== =====================

``make bist-faults`` at commit ``d352055`` (54 faulty and 54 passing runs,
495 us simulated in 8.6 s, 2 min 8 s in all with the build on 4 threads)
passed. Every faulty
run reported ``done`` and ``fail`` with the planted macro, the pairs reported
the lower number (2 and 0), and macro 7 was reported where it failed before
macro 1. Every run, failing or not, took 2,582 cycles. The coupling between
bits 12 and 40 of one word gave ``fail`` clear, as March C- with all-zero
and all-one words cannot see it::

   bist stuck-at-1 at word 0 of macro 7, failing before stuck-at-0 at word 100 of macro 1: BIST_STATUS 000a163b (fail 1, macro 7, 2582 cycles)
   bist limit of March C- with all-zero and all-one words, a rise of word 33 bit 12 sets bit 40 of the same word to 1 in macro 5: BIST_STATUS 000a1601 (fail 0, macro 0, 2582 cycles)
   BENCH PASS

The planted faults showed no defect in the BIST or its TAP reporting, so the
RTL did not change.

Mutant 90 is not killed by the faulty runs themselves. It shows only while
the TAP's synchronised ``done`` still lags a core reset, and after a new
start the instruction scan always outlasts that lag. The run now reads
``BIST_STATUS`` across a core reset inside those two ``tap_tck`` cycles and
requires the failing run's status wherever ``done`` is seen. That check
depends on the synchroniser's timing, and would pass without checking
anything if the window were missed. It prints the status it read, and saw
``done`` in every run so far.

Checks of the check
-------------------

``tests/cases/bist_highest_macro.patch`` makes the BIST name the highest of
two macros that fail in one cycle. ``make bist-faults`` on a copy with the
patch failed with ``first failing macro 6, expected 2`` (and 9 for 0), and
the row is a ``[[fault]]`` of the sign-off configuration.

Gate level
----------

Before the release pass, ``+test=bist`` with its faulty runs was built by
hand from the sign-off's gatesim command lines on the netlists of run
``release_1_0``. It passed on the routed netlist from one random start and
from all ones, and on the synthesized netlist from one random start, with
every faulty status equal to the RTL's. A start on the routed netlist takes
110 s, against 46 s before. The release pass runs it through the sign-off's
gatesim on both netlists from all four starts.

Not covered
-----------

The models have no cell that cannot fall and no inverting coupling, so those
classes rest on the algorithm's known behaviour and were not simulated.
The full campaign runs on the RTL only.
