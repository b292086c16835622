Test
====

``glenboro_tex`` is tested through 16 scan chains and a memory BIST. The chains reach every flop of the core and of the register port except the TAP, the reset synchronizers, the clock-domain synchronizers that the register port and the BIST start cross (the first stage of each, and the second stage of four) and the asynchronously cleared ``axi_arvalid`` register. The BIST runs March C- on all ten SRAM macros at the core clock and is started and read through the IEEE 1149.1 TAP. The modes, their clocks and what each times are given in the section on clocks, resets and modes of the specification.

Scan chains
-----------

The chains are stitched in placement order. The die is cut into 16 vertical strips of equal flop count, and chain i runs up strip i and back to its pins on the south edge. Every flop is an ``SDFHx*`` scan flop whose shift path goes from ``QN`` to the next flop's ``SI``, so a chain of odd length delivers its ``scan_in`` bits inverted. A ``DLLx1`` lockup latch is placed wherever a chain passes from one clock to the other, and is not counted in the length.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Chains of run ``release_1_2``
   :header-rows: 1

   * - Chain
     - Flops
     - Inverted
     - Lockups
   * - 0
     - 894
     - no
     - 2 (``clk`` to ``cfg_clk`` and back)
   * - 1, 3, 5, 7, 8, 10, 12, 14
     - 894
     - no
     - 0
   * - 2, 4, 6, 9, 11, 13, 15
     - 895
     - yes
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

Every clock gate is open while ``scan_en`` is high. The shift mode times the chains with both clocks at 10 ns and the test ports at 40% of the period. The shift simulation on the routed netlist of run ``release_1_2`` passed all 16 chains over 1,055 shift cycles with exactly this setup.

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
   * - ``BIST_MODE``
     - ``1010``
     - 1 bit, ``zero_only``
     - the current ``zero_only``
     - loads ``zero_only``
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit
     - 0
     -

``start`` and ``zero_only`` are cleared by ``tap_trst_n`` and in Test-Logic-Reset. ``zero_only`` chooses the run that the next start begins: 0, the default, runs all seven data backgrounds, and 1 runs the all-zero background alone. The engine takes ``zero_only`` in the cycle in which it sees the start, so it must be written before ``start`` rises.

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
   * - 27:25
     - ``background``
     - number of the data background in which the first mismatch was seen
   * - 31:28, 7
     - zero
     -

``fail``, ``macro``, ``cycles`` and ``background`` read zero while ``done`` is low, because the TAP takes them only while its synchronized ``done`` is high. A passing run reports ``macro`` 0 and ``background`` 0.

March C- over data backgrounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ten macros are tested at once with one address sequence of 256 words. A chroma macro takes part in addresses 0 to 127 and a queue macro in 0 to 63, and sits out the rest of each sweep. March C- runs once for each of seven data backgrounds, in this order:

.. list-table::
   :header-rows: 1

   * - Background
     - Bit i of the word
     - Word
   * - 0
     - 0
     - ``0x0000_0000_0000_0000``
   * - 1
     - bit 0 of i
     - ``0xAAAA_AAAA_AAAA_AAAA``
   * - 2
     - bit 1 of i
     - ``0xCCCC_CCCC_CCCC_CCCC``
   * - 3
     - bit 2 of i
     - ``0xF0F0_F0F0_F0F0_F0F0``
   * - 4
     - bit 3 of i
     - ``0xFF00_FF00_FF00_FF00``
   * - 5
     - bit 4 of i
     - ``0xFFFF_0000_FFFF_0000``
   * - 6
     - bit 5 of i
     - ``0xFFFF_FFFF_0000_0000``

In each pass, 0 stands for the background word and 1 for its complement. The six elements run in this order:

1. up, write 0
2. up, read 0 and write 1
3. up, read 1 and write 0
4. down, read 0 and write 1
5. down, read 1 and write 0
6. up, read 0

A read and its write take one cycle each, so the elements take 256 + 4 x 512 + 256 = 2,560 cycles. Each read is compared with its expected word when it leaves the macro's read register, three cycles after the access, by a compare unit beside that macro's read register. The unit takes the expected word from the data register that the wrapper already holds for the macro's write port. The engine changes its data word only for a write, so when a read leaves the read register the wrapper's data register holds the complement of the expected word, written by the access after the read. Element 6 has no writes, so two cycles without an access precede it, and in the second the engine loads the complement of the background. Each pass ends with a flush of 7 cycles in which its last reads are compared, so that the background number is still that of the pass when a mismatch is recorded. A pass takes 2,569 cycles. The engine does not stop at a mismatch.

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
   * - passes
     - 7 x 2,569, or 2,569 with ``zero_only``
     - the six elements, the two cycles before element 6 and the flush, for each background
   * - leave
     - 4
     - the macros return to the functional side
   * - clear
     - 1
     - every cache tag is invalidated and the pixel queue emptied
   * - finish
     - 1
     - the status is loaded and ``done`` rises

On an idle block a run of all seven backgrounds takes 17,998 cycles, against the limit of 30,000, and a run of background 0 alone takes 2,584.

Running the BIST
~~~~~~~~~~~~~~~~

The block must be in functional operation, with ``test_mode`` and ``scan_en`` low, ``rst_n`` high and ``clk`` running at speed. Pixel traffic may continue up to the start, and requests accepted before the start are completed.

1. Reset the TAP (``tap_trst_n`` low, or five ``tap_tck`` cycles with ``tap_tms`` high, while ``tap_tms`` is held high as ``tap_trst_n`` rises). ``zero_only`` is then 0, so the run covers all seven backgrounds. For a run of background 0 alone, load ``BIST_MODE`` (shift ``0, 1, 0, 1``) and shift and update 1.
2. Load ``BIST_CTRL`` (shift ``0, 0, 0, 1`` into the instruction register).
3. Shift and update 0, then shift and update 1. The run starts on the update that takes ``start`` from 0 to 1, once the falling edge of ``tap_tck`` in Update-DR has passed the two-stage synchronizer into ``clk``. ``tap_tck`` may stop low after that edge.
4. Load ``BIST_STATUS`` and capture and shift its 32 bits until ``done`` is set. A read just after the start shows ``done`` clear and ``running`` set.
5. Read ``fail``, ``macro``, ``background`` and ``cycles`` from the same word.

A second run needs ``start`` to be written to 0 and then to 1. A core reset (``rst_n``) aborts a run, and a run is not restarted until ``start`` has been written to 0 and then to 1, because the engine's record of the previous ``start`` resets to one. A TAP reset alone clears ``start`` and ``zero_only`` but lets a run finish, and its status can then be read.

A failing macro
~~~~~~~~~~~~~~~

A macro fails when any word it reads back differs from the expected word in any bit. The run continues to the end and then reports ``done`` and ``fail`` set, with ``macro`` holding the number of the first macro to fail and ``background`` the background in which it failed. Where several macros fail in the same cycle, the lowest number is reported. A fault that shows in several backgrounds is reported with the first of them, since the status keeps the first failing cycle. Because the engine does not stop at a mismatch, a failing run takes exactly as many cycles as a passing run of the same choice, 17,998 or 2,584 on an idle block. It can be read until the next start.

Fault coverage
~~~~~~~~~~~~~~

March C- detects, in any macro, word and bit, a cell stuck at 0 or 1, a cell that cannot rise or fall, an address that reaches another word instead of its own, and a coupling fault between cells of two different words, in which a transition of the aggressor cell forces or inverts the victim cell. These need only background 0. The further backgrounds detect idempotent coupling between two bits a and v of one word. Any two bit numbers differ in some bit k, so background k + 1 gives the two bits different values, while background 0 gives them the same value. Each background is written with its complement, so in each pass the aggressor both rises and falls while the victim is written with the same value as the aggressor in background 0 and with the opposite value in background k + 1. A transition of a that forces v to 0 or to 1 is hidden where v is written with that value anyway, and is read back wrong in the other kind of background. Both directions (a below or above v) and both forced values are therefore detected.

March C- never reads a word twice without writing it in between, and has no pause. A deceptive read-destructive fault, in which a read returns the stored value and then inverts the cell, and a data-retention fault are therefore not detected.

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
   * - idempotent coupling, rise
     - a write that takes the aggressor cell from 0 to 1 sets the victim cell to a fixed value, in the word above or below or in the same word
   * - idempotent coupling, fall
     - a write that takes the aggressor cell from 1 to 0 sets the victim cell to a fixed value, in the word above or below or in the same word
   * - deceptive read-destructive
     - a read returns the stored value and then inverts the cell

The run ``+test=bist`` makes seven runs of all seven backgrounds: one on the idle block, and one for each of backgrounds 1 to 6 with a coupling fault between two bits of one word that only that background detects. The one for background 6 is a rise of bit 0 that sets bit 32 to 1, in macro 3. During each of these runs ``zero_only`` is written to 1, and the run must still take the full count. The other faulty runs choose background 0 alone: one fault in each of the ten macros, the classes taken in turn, and then the same stuck-at-1 word in macros 2 and 6, which fail in the same cycle. Every faulty run is followed by a run with the fault removed and a burst of 16 pixels checked against the reference model. After the run with macros 2 and 6, ``BIST_STATUS`` is also read across a core reset, in the two TCK cycles in which the TAP still sees ``done``. That read must show ``done`` and the failing run, and a read after the lag must be all zero.

``make bist-faults`` runs the testbench with ``+test=bist_faults``, in full runs only. It plants every class above in every macro, with coupling to the word above or below for both transitions, two pairs of macros that fail in the same cycle (2 and 6, 0 and 9), a pair in which macro 7 fails before macro 1, the coupling between bits 12 and 40 of one word that the all-zero and all-one words of release 1.1 passed, and coupling between two bits of one word in every macro for the pairs at distance 1, 2, 4, 8, 16 and 32 and for bits 0 and 63, with the aggressor below and above the victim, for both forced values and for a rise and a fall of the aggressor. The expected background of each case comes from a model of the March in the testbench. The cases are dealt round-robin to ``+parts`` runs of the testbench side by side (``+part`` selects one).

.. list-table:: Results of ``make bist-faults`` on the RTL (run ``release_1_2``)
   :header-rows: 1

   * - Case
     - Runs
     - BIST_STATUS
   * - one fault, each earlier class and coupling fall to the word above or below, in each macro
     - 60
     - ``done`` and ``fail`` set, ``macro`` the faulty macro, ``background`` 0, 17,998 cycles
   * - two macros failing in the same cycle (2 and 6, 0 and 9)
     - 2
     - ``macro`` 2 and 0
   * - macro 7 failing before macro 1
     - 1
     - ``macro`` 7
   * - coupling from bit 12 to bit 40 of one word in macro 5
     - 1
     - ``fail`` set, ``macro`` 5, ``background`` 3
   * - coupling between two bits of one word, 7 pairs, 2 directions, 2 values, rise and fall, 10 macros
     - 560
     - ``fail`` set, ``macro`` the faulty macro, ``background`` the model's
   * - deceptive read-destructive (macros 1 and 8), a limit of the algorithm
     - 2
     - ``done`` set, ``fail`` clear, 17,998 cycles
   * - the fault removed after each of the runs above
     - 626
     - ``done`` set, ``fail`` clear, 17,998 cycles

A two-bit coupling whose forced value is the opposite of the aggressor's new value already fails in background 0, and the rest fail in the first background that gives the two bits different values.

``+test=bist`` passes on the RTL and, through the sign-off's gatesim, on the synthesized and the routed netlist of run ``release_1_2``.

Testbench checks of the latency, the issue rate and the TAP
-----------------------------------------------------------

The self-checking testbench drives the block at its ports and checks every result against the reference model. The checks below cover the specification's latency bound over every read plan, the issue rate of mixed plans and of pixels that their fills release together, the TAP's update edge and the crossing of the BIST status.

.. list-table::
   :header-rows: 1

   * - Run or target
     - Check
   * - ``+test=latency``
     - Resident two-row footprints are timed alone on an idle block, each on a texture made wholly resident just before by a pixel on every fourth texel of every fourth row and one at the far corner. The cases are 64 one-cycle pixels on a 32x32 4:2:0 texture, a one-cycle pixel beside a seam, and six seam pixels, one for each bank rule of the read phases: luma columns 8 and 0 of a 9-wide 4:2:0 texture wrapped along x, luma rows of one parity, chroma columns in three words with midpoint siting, chroma rows of one parity with cosited and with midpoint siting (each a two-cycle plan), and the corner of a 12x9 4:2:2 texture wrapped on both axes (a four-cycle plan). The plan of each footprint follows the read phases in the section on read plans of the specification, and a case whose plan differs from its label fails. A footprint that takes more than 24 cycles from request to result fails the run, and ``resident_latency_cycles`` is the largest figure over the plans of one, two and four cycles.
   * - ``+test=latency``
     - 150 resident pixels in the repeating pattern two-row, two-row, three-row, and 150 in the pattern two-row, two-row, seam, are sent from an idle block as fast as ``req_ready`` allows, and then 12 bursts of 6 to 15 repetitions of each pattern, each burst from an idle block. In every run of pixels the time from the first result to the last may be no more cycles than the plans of every pixel after the first, each at least 2 with two lanes: 1 for a two-row pixel, 2 for a three-row pixel and 2 for the seam pixel, whose plan has two cycles. That is 4 cycles for each pattern with four lanes, and 6 with two, and 23 cycles for six repetitions of two-row, two-row, three-row with four lanes.
   * - ``+test=latency``
     - Four one-cycle two-row pixels on one fresh luma tile and one fresh chroma tile of a 1024x64 4:2:0 texture are sent in consecutive cycles and wait at the head for the same two fills, which release them one issue apart. A fifth pixel on the same tiles follows the fourth request by every gap from one cycle before the one at which its resident result would fall on the first result to three cycles after the fourth result, each case on fresh tiles. The sweep runs at L1 latencies of 24 and 25 cycles, because the queue reads its next entry again every second cycle while its head registers are full, and the release can meet either phase. The fifth result may come no later than the fourth result plus the issue cycles of one pixel, or than the fifth request plus the resident latency of one pixel timed alone on the same tiles, whichever is later. With four lanes one alignment is printed and not judged. Where the fifth's resident result falls on the third result, the fourth entry's word can arrive from the queue macros in the cycle in which the fifth reaches the queue, and since the queue appends one entry a cycle the fifth goes through the macros. Its result then comes 2 cycles after the fourth against 1 at an L1 latency of 25, and on time at 24. With the queue's read-ahead removed the fifth result comes 3 cycles after the fourth at the next gap, against 1. With two lanes every alignment is judged.
   * - ``+test=bist``
     - A zero-only run is started by an update of ``start`` after which TCK stops at 0 just past the falling edge in Update-DR. ``req_ready`` must fall within 20 ``clk`` cycles of that edge and ``STATUS`` must show the run, which must end while TCK is still stopped and report 2,584 cycles once TCK resumes.
   * - ``make bench-lanes4``
     - The runs ``+test=latency``, ``+test=seams``, ``+test=workload`` and ``+test=random +seed=2`` on a copy of the RTL and testbench with ``LANES = 4``, outside the sign-off.
   * - ``make tap-bench``
     - A unit testbench of ``jtag_tap``. The instruction, ``start`` and ``zero_only`` must keep their values at the rising TCK edge into Update-IR or Update-DR and take the shifted value at its falling edge. The engine's run state, the Gray code of ``started`` and ``done``, then changes as at the end and at the start of a run, each net 10 to 60 ps before or after a TCK edge, and ``BIST_STATUS`` is captured in every TCK cycle from 2 cycles before the change to 8 after it. Each capture must read the status before the change or after it, so ``done`` and ``running`` are never both set, and never both clear once a run has started.
