Line and branch coverage of the RTL
===================================

The sign-off command's coverage check counts the lines and branches of the
RTL that the twelve bench runs reach together, and it needs 90% of each. It
was run with the design and bench checks on four threads::

   signoff run signoff/glenboro_tex.toml -j 4 --only design,bench,coverage --out build/coverage/run

The RTL was not changed. Every figure below comes from the whole set of
bench runs at ``LANES`` = 2, the only value that the bench runs.

First run
---------

At commit ``451a2a9`` both figures were above the bar, but the check failed
because the pending list still held a row for coverage::

   PASS  bench        17 of 17 items passed, 83 s
   FAIL  coverage     3 of 4 items passed, 84 s
           fail pending/*: nothing fails under the pending row glenboro_tex:coverage: remove the row

The check reported 97.793% of lines (1,551 of 1,586) and 96.774% of branches
(570 of 589). Fifteen of the 19 branches that no run reached were in the TAP
controller. The bench's scans went straight from Exit1 to Update, so Pause-DR,
Exit2-DR, Pause-IR and Exit2-IR were never entered, and no scan left
Capture-DR with TMS high. The other four branches were reached by no input
at all and are left out below.

Added stimulus
--------------

The ``+test=bist`` run now takes the TAP through the pause and exit states
before its first BIST run. The bench gained a TAP operation that applies a
given TMS and TDI sequence, one bit a TCK cycle, and records TDO.

.. list-table::
   :header-rows: 1

   * - Scan
     - Path
     - Check
   * - instruction in two parts
     - Shift-IR for two bits, Exit1-IR, Pause-IR twice, Exit2-IR, Shift-IR for two bits, Exit1-IR, Pause-IR, Exit2-IR, Update-IR
     - both parts capture ``0001`` and the loaded code is ``IDCODE``
   * - data in two parts
     - Shift-DR for 10 bits, Exit1-DR, Pause-DR twice, Exit2-DR, Shift-DR for 22 bits, Exit1-DR, Update-DR
     - the two parts read ``0x1A7E_0A5B``
   * - ``BIST_CTRL`` with no shift
     - Capture-DR, Exit1-DR, Pause-DR, Exit2-DR, Update-DR
     - ``start`` still reads 0 and ``BIST_STATUS`` shows no run

The new checks were seen to fail on two damaged copies of ``jtag_tap`` built
under ``build/``. With Pause-IR going to Exit2-IR on TMS low the run ended
with ``IDCODE 00000000 through the pause states``, and with Exit1-DR going to
Update-DR on TMS low it ended with ``IDCODE f052da5b through the pause
states``.

Exclusions
----------

Three entries of ``[[coverage.exclude]]`` in the sign-off configuration leave
out six points that no input reaches.

.. list-table::
   :header-rows: 1

   * - Module
     - Point
     - Reason
   * - ``config_registers``
     - ``default`` arm of the access sequence
     - The state register is reset to its start state and is loaded only with one of its eight named states, so the eight unused codes never occur.
   * - ``footprint``
     - arm for three distinct leading chroma candidates
     - Texel 1's luma column or row is texel 0's plus one, equal to it at a clamped edge, or 0 at a wrap seam. Its lower chroma neighbour is then always one of texel 0's two neighbours. The result computation of the interface document was also enumerated for every position of each size up to 600 and for the positions near the edges of each size up to 4,096, in both formats, both sitings and both addressing modes, with no exception.
   * - ``memory_bist``
     - mismatch of a macro and the fail status it sets
     - A mismatch needs a macro that reads back other than what March C- wrote, which is a faulty memory. The BIST run holds off requests and fills, so no input writes a macro during it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Run folder
     - Lines
     - Branches
   * - first run
     - ``451a2a9``
     - ``build/coverage/run0``
     - 97.793% (1,551 of 1,586)
     - 96.774% (570 of 589)
   * - TAP pause and exit states
     - ``3f6eb92``
     - ``build/coverage/run1``
     - 99.433% (1,577 of 1,586)
     - 99.321% (585 of 589)
   * - exclusions
     - ``0f64214``
     - ``build/coverage/run``
     - 100% (1,577 of 1,577)
     - 100% (583 of 583)

The exclusions came in at commit ``4797127``. The last run, at commit
``0f64214`` after the pending row was removed, passed::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 68 s
   PASS  coverage     7 of 7 items passed, 78 s
   SIGNOFF PARTIAL glenboro_tex (not signed off): 3 passed

The whole command took 79 s of wall time, and between 69 s and 99 s in the
other runs as the machine's load changed. The coverage check alone
(``--only coverage``) took 69 s. The coverage check builds its own instrumented
bench and repeats the twelve runs, so its time follows the runs' time. It now
stands in ``make coverage`` and in ``make function``, the first of the
landing checks.

The mutant check passed afterwards with the lock, design and bench checks
on four threads in 6 min 0 s. Its one survivor in control logic is
``rtl/memory_bist.sv:301``, where the state compare that loads the fail
status is stuck at 1. The fail status is zero in every cycle without a faulty
memory, the same cause as the BIST exclusion above.

Not covered here
----------------

The coverage check counts lines and branches only. It does not judge
whether a run checks what it reaches, which is the work of the mutant
check. ``LANES`` = 4 is neither simulated nor counted.

The twelve runs took from 26.5 s to 44.6 s in all over these runs,
following the machine's load. Above 40 s the bench check notes that gatesim
and mutants become slow. The added scans lengthen the ``+test=bist`` run from
60 us to 63 us of simulated time.
