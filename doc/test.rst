Test
====

``glenboro_tex`` is tested through 16 scan chains and a memory BIST. The chains reach every flop of the core and of the register port except the TAP, the reset synchronizers, the clock-domain synchronizers that the register port and the BIST start cross (the first stage of each, and the second stage of four) and the asynchronously cleared ``axi_arvalid`` register. The BIST runs March C- on all ten SRAM macros at the core clock and is started and read through the IEEE 1149.1 TAP. The modes, their clocks and what each times are given in the section on clocks, resets and modes of the specification.

Scan chains
-----------

The chains are stitched in placement order. The die is cut into 16 vertical strips of equal flop count, and chain i runs up strip i and back to its pins on the south edge. Every flop is an ``SDFHx*`` scan flop whose shift path goes from ``QN`` to the next flop's ``SI``, so a chain of odd length delivers its ``scan_in`` bits inverted. A ``DLLx1`` lockup latch is placed wherever a chain passes from one clock to the other, and is not counted in the length.

.. list-table:: Chains of the release pass (run ``release_1_1``)
   :header-rows: 1

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Inverted
     - Lockups
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 907
     - yes
     - 2 (``clk`` to ``cfg_clk`` and back)
   * - 1 to 6
     - ``scan_in[1]`` to ``[6]``
     - ``scan_out[1]`` to ``[6]``
     - 907
     - yes
     - 0
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 908
     - no
     - 0
   * - 8 to 14
     - ``scan_in[8]`` to ``[14]``
     - ``scan_out[8]`` to ``[14]``
     - 907
     - yes
     - 0
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 908
     - no
     - 0

Chain file
~~~~~~~~~~

The hand-off views include ``glenboro_tex_scan_chains.json``, written by the stitching step. Its top level holds ``generator``, ``design``, ``scan_enable`` (``scan_en``), ``test_mode`` (``test_mode``), a ``shift`` note on the inversion and the list ``chains``. Each chain entry has these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``chain``
     - chain number, 0 to 15
   * - ``scan_in``, ``scan_out``
     - port names
   * - ``length``
     - flops on the chain, lockup latches excluded
   * - ``inverted``
     - 1 when ``scan_out`` carries the ``scan_in`` bits inverted (odd length)
   * - ``lockups``
     - one entry per latch: ``instance``, the flop it follows (``after``), ``from_clock`` and ``to_clock``
   * - ``flops``
     - flop instance names in shift order, the first one next to ``scan_in``

A bit shifted in at ``scan_in[i]`` appears at ``scan_out[i]`` after ``length`` shift cycles.

Shift
~~~~~

1. With the clocks stopped, set ``test_mode`` and ``scan_en`` high. Hold ``rst_n`` and ``cfg_rst_n`` high, ``tap_trst_n`` low and ``tap_tck`` stopped, so that the TAP stays in Test-Logic-Reset.
2. Pulse ``clk`` and ``cfg_clk`` together, in phase, at up to 100 MHz. ``scan_in`` is changed and ``scan_out`` is strobed at the falling edge.
3. Stop the clocks before ``scan_en`` changes.

Every clock gate is open while ``scan_en`` is high. The shift mode times the chains with both clocks at 10 ns and the test ports at 40% of the period. The shift simulation on the routed netlist of run ``release_1_1`` passed all 16 chains over 1,068 shift cycles with exactly this setup.

Capture
~~~~~~~

1. With the clocks stopped, lower ``scan_en`` and keep ``test_mode`` high.
2. Apply the launch and capture pulses of ``clk`` at 888.9 ps and of ``cfg_clk`` at 5 ns from the chip's clock controller. The capture mode times launch-on-capture at these periods.
3. Stop the clocks, raise ``scan_en`` and shift the response out.

In test mode each reset synchronizer passes its pin straight to its last stage, so ``rst_n`` and ``cfg_rst_n`` reach every synchronous reset one cycle after the pin and can be driven as data in capture. ``test_mode`` and ``scan_en`` are never timed at speed, because the tester changes them only while the clocks are stopped. No ATPG pattern set has been generated or simulated for this block, so the capture procedure is covered by the capture mode's timing alone.

Memory BIST
-----------

The BIST engine ``memory_bist`` drives the ten macros through a mux at each macro input. Its select is a register in each wrapper that copies ``bist_active``, so the macros switch to the BIST side only between runs of traffic. The engine is started by the TAP, runs on ``clk``, and returns its status to the TAP through synchronizers.

The macros are numbered as below, and the number is the one reported in ``BIST_STATUS``.

.. list-table::
   :header-rows: 1

   * - Number
     - Instance
     - Words
   * - 0 to 3
     - ``u_luma_banks.u_luma_bank_0`` to ``_3``
     - 256
   * - 4 to 7
     - ``u_chroma_banks.u_chroma_bank_0`` to ``_3``
     - 128
   * - 8, 9
     - ``u_pixel_queue.u_queue_ram_0``, ``_1``
     - 64

Test access port
~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register that captures ``0001``. ``tap_tdi`` and ``tap_tms`` are sampled on rising ``tap_tck``, and ``tap_tdo`` changes on falling ``tap_tck``. ``tap_tdo`` is driven low outside Shift-IR and Shift-DR and is never left floating. Test-Logic-Reset, entered by ``tap_trst_n`` low or by five ``tap_tck`` cycles with ``tap_tms`` high, selects ``IDCODE``. Instructions and data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Capture
     - Update
   * - ``IDCODE``
     - ``0001``
     - 32 bits
     - ``0x1A7E_0A5B``
     -
   * - ``BIST_CTRL``
     - ``1000``
     - 1 bit, ``start``
     - the current ``start``
     - loads ``start``
   * - ``BIST_STATUS``
     - ``1001``
     - 32 bits, read only
     - the status below
     -
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit
     - 0
     -

``start`` is cleared by ``tap_trst_n`` and in Test-Logic-Reset.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - a run has ended since the last start
   * - 1
     - ``fail``
     - the run found a mismatch
   * - 2
     - ``running``
     - a run is in progress
   * - 6:3
     - ``macro``
     - number of the first failing macro
   * - 24:8
     - ``cycles``
     - ``clk`` cycles from the start to ``done``, saturating at 131,071
   * - 31:25, 7
     - zero
     -

``fail``, ``macro`` and ``cycles`` read zero while ``done`` is low, because the TAP takes them only while its synchronized ``done`` is high.

March C-
~~~~~~~~

All ten macros are tested at once with one address sequence of 256 words. A chroma macro takes part in addresses 0 to 127 and a queue macro in 0 to 63, and sits out the rest of each sweep. The words are all zeros or all ones. The six elements run in this order:

1. up, write 0
2. up, read 0 and write 1
3. up, read 1 and write 0
4. down, read 0 and write 1
5. down, read 1 and write 0
6. up, read 0

A read and its write take one cycle each, so the March takes 256 + 4 x 512 + 256 = 2,560 cycles. Each read is compared with its expected word when it leaves the macro's read register, three cycles after the access. The engine does not stop at a mismatch.

A run goes through these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - What happens
   * - drain
     - 5 or more
     - requests are held off, and the engine waits until every accepted request has its result and no fill is outstanding
   * - enter
     - 4
     - the wrappers' select registers switch the macros to the BIST side
   * - March C-
     - 2,560
     - the six elements above
   * - flush
     - 7
     - the last reads are compared
   * - leave
     - 4
     - the macros return to the functional side
   * - clear
     - 1
     - every cache tag is invalidated and the pixel queue emptied
   * - finish
     - 1
     - the status is loaded and ``done`` rises

On an idle block a run takes 2,582 cycles. The testbench run ``+test=bist`` reports exactly 2,582 on the RTL, the synthesized netlist and the routed netlist of run ``flow_first``, against the limit of 30,000.

Running the BIST
~~~~~~~~~~~~~~~~

The block must be in functional operation, with ``test_mode`` and ``scan_en`` low, ``rst_n`` high and ``clk`` running at speed. Pixel traffic may continue up to the start, and requests accepted before the start are completed.

1. Reset the TAP (``tap_trst_n`` low, or five ``tap_tck`` cycles with ``tap_tms`` high, while ``tap_tms`` is held high as ``tap_trst_n`` rises).
2. Load ``BIST_CTRL`` (shift ``0, 0, 0, 1`` into the instruction register).
3. Shift and update 0, then shift and update 1. The run starts on the update that takes ``start`` from 0 to 1, once that edge has passed the two-stage synchronizer into ``clk``.
4. Load ``BIST_STATUS`` and capture and shift its 32 bits until ``done`` is set. A read just after the start shows ``done`` clear and ``running`` set.
5. Read ``fail``, ``macro`` and ``cycles`` from the same word.

A second run needs ``start`` to be written to 0 and then to 1. A core reset (``rst_n``) aborts a run, and a run is not restarted until ``start`` has been written to 0 and then to 1, because the engine's record of the previous ``start`` resets to one. A TAP reset alone clears ``start`` but lets a run finish, and its status can then be read.

A failing macro
~~~~~~~~~~~~~~~

A macro fails when any word it reads back differs from the expected word in any bit. The run continues to the end and then reports ``done`` and ``fail`` set, with ``macro`` holding the number of the first macro to fail. Where several macros fail in the same cycle, the lowest number is reported. Because the engine does not stop at a mismatch, a failing run takes exactly as many cycles as a passing one, 2,582 on an idle block. The status is held until the next run ends.

Fault coverage
~~~~~~~~~~~~~~

March C- detects, in any macro, word and bit, a cell stuck at 0 or 1, a cell that cannot rise or fall, an address that reaches another word instead of its own, and a coupling fault between cells of two different words, in which a transition of the aggressor cell forces or inverts the victim cell. Because every write gives all 64 bits of a word the same value, a fault that shows only when two bits of one word hold different values is not detected. Coupling and bridging between two bits of one word belong to this class, for example a rise of one bit that sets another bit of the same word to 1. Detecting them would need further data backgrounds, which the engine does not have.

The macro models take faults that the testbench plants by macro number, word and bit. A model finds its own number from its instance name, so the same testbench plants faults in the RTL and in a flat netlist. While no fault is planted, a model behaves exactly as the plain memory.

.. list-table:: Fault classes of the macro models
   :header-rows: 1

   * - Class
     - Behaviour
   * - stuck-at-0, stuck-at-1
     - the cell reads its stuck value after any write
   * - transition
     - the cell keeps 0 when 1 is written
   * - address decoder
     - an access to one address reaches another word, and its own word is never reached
   * - idempotent coupling
     - a write that takes the aggressor cell from 0 to 1 sets the victim cell to a fixed value, in the word above or below or in the same word

The run ``+test=bist`` plants one fault in each of the ten macros, the classes taken in turn, and then the same stuck-at-1 word in macros 2 and 6, which fail in the same cycle. ``make bist-faults`` runs the testbench on the RTL with ``+test=bist_faults``, which plants every class in every macro, two pairs of macros that fail in the same cycle (2 and 6, 0 and 9), a pair in which macro 7 fails before macro 1, and a coupling fault between bits 12 and 40 of one word. Every faulty run is followed by a run with the fault removed and a burst of 16 pixels checked against the reference model. After the run with macros 2 and 6, BIST_STATUS is also read across a core reset, in the two TCK cycles in which the TAP still sees ``done``, and must show the failing run.

.. list-table:: Results of ``make bist-faults`` on the RTL
   :header-rows: 1

   * - Case
     - Runs
     - BIST_STATUS
   * - one fault, each class in each macro
     - 50
     - ``done`` and ``fail`` set, ``macro`` the faulty macro, 2,582 cycles
   * - two macros failing in the same cycle (2 and 6, 0 and 9)
     - 2
     - ``macro`` 2 and 0
   * - macro 7 failing before macro 1
     - 1
     - ``macro`` 7
   * - coupling between two bits of one word, a limit of the algorithm
     - 1
     - ``done`` set, ``fail`` clear, 2,582 cycles
   * - the fault removed after each of the runs above
     - 54
     - ``done`` set, ``fail`` clear, 2,582 cycles

``+test=bist`` passes with its eleven faulty runs, each with the same status as in this table, on the RTL and, through the sign-off's gatesim from three random starts and from all ones, on the synthesized and routed netlists of run ``release_1_1``. ``make bist-faults`` passed again in that run.
