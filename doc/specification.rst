Glenboro-TEX specification
==========================

Glenboro-TEX is the YCbCr sampler of a GPU texture unit. It takes pixel requests for two-plane 10-bit 4:2:0 and 4:2:2 textures, reconstructs Cb and Cr at every luma texel of the pixel's 2x2 footprint, converts each texel to RGB and blends the four texels into one RGB pixel. The block is hardened once in ASAP7 and placed unchanged in each of the 48 texture units. Its core clock is 1.125 GHz (888.9 ps) at the SS corner (0.63 V, 100 C). The ports, registers and result arithmetic are given in the interface document.

The block is one flat level named ``glenboro_tex`` with ten SRAM macros. The parameter ``LANES`` sets the number of conversion lanes, 2 or 4, and the peak rate is ``LANES / 4`` pixels per cycle. Three lanes are not offered, because a pixel's four texels would then take two cycles and give no more than two lanes.

The plan estimated 50,000 standard cells. The first synthesis gave 127,362 cells with four lanes and 111,168 with two, so ``LANES`` is 2, the nearer of the two. After the changes that shortened the long stages the block synthesizes to 101,463 cells and places as 112,375 without taps (run ``place_pass5``). The four conversion lanes alone held a third of the gates, and the tags, the register file and the result buffer 6,300 of the 13,000 flops. The hardened configuration is ``LANES = 2``, and only it is synthesized and signed off. ``LANES = 4`` is simulated by the testbench in a build of its own (``make bench-lanes4``), whose workload run reaches 59% of the four-lane peak.

Data flow
---------

A request is registered, its footprint is formed, and its tiles are looked up in the tag arrays. Missing tiles are allocated and fetched. The pixel then waits in the pixel queue until every tile it uses is resident. The sequencer reads the banks for the pixel at the head of the queue, and from there on the datapath never stalls. The bank words pass through the crossbar, the chroma filter, the conversion lanes and the RGB filter into the result buffer.

Back-pressure from ``res_ready`` is met with credits. The result buffer has 16 entries, and the sequencer issues a pixel only while the pixels issued but not yet delivered number fewer than 16. No stall signal crosses the datapath behind the sequencer. Ahead of the queue, a stall in the tag lookup holds the footprint pipeline and lowers ``req_ready``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Cycles
   * - request port
     - ``request_port``
     - input register and skid buffer, request hold
     - 1
   * - footprint unit
     - ``footprint``
     - wrap or clamp, scale by the texture size, luma footprint and weights, chroma columns and rows, read phases and three-row flag
     - 3 to 4
   * - tag lookup
     - ``tile_tags``
     - tags in flops, hit or allocate, reference counts, queue entry
     - 1 or more
   * - fill engine
     - ``fill_engine``
     - AXI4 bursts for allocated tiles, fill buffer, bank writes
     -
   * - pixel queue
     - ``pixel_queue``
     - 64 entries of 128 bits in two 64x64 two-port macros, head registers, bypass when empty
     - 1 to 2
   * - sequencer
     - ``footprint_sequencer``
     - residency check, read plan, credits, issue decision in one cycle
     - 1
   * - banks
     - ``luma_banks``, ``chroma_banks``
     - address register, BIST mux, macro, read register
     - 3
   * - crossbar
     - ``texel_crossbar``
     - bank words to texels and their chroma neighbours, merge of a plan's cycles
     - 1
   * - chroma filter
     - ``chroma_filter``
     - Cb and Cr of each texel
     - 2
   * - conversion lanes
     - ``convert_lane``
     - range expansion, 3x3 matrix with offsets, clamp
     - 2 to 3
   * - RGB filter
     - ``rgb_filter``
     - bilinear blend by the luma weights
     - 2
   * - result port
     - ``result_port``
     - 16-entry result buffer, output register, credits
     - 1
   * - register port
     - ``register_port``, ``config_registers``
     - four-phase handshake in the ``cfg_clk`` domain, descriptors and profiles in the core domain
     -
   * - memory BIST
     - ``memory_bist``
     - March C- over all ten macros
     -
   * - TAP
     - ``jtag_tap``
     - IEEE 1149.1 controller, IDCODE, BYPASS and the BIST registers
     -

The conversion lanes take the luma in the chroma filter's second stage and Cb and Cr from its last register, and the RGB filter's last add ends in the result port's registers, so these units share a cycle at each boundary. With two lanes the lanes add one cycle, because texels 2 and 3 follow texels 0 and 1.

A resident footprint that spans two chroma rows takes 21 cycles from its request handshake to its result handshake on an idle block with ``res_ready`` high when it is read in one cycle, 22 on a two-cycle plan and 24 on a four-cycle plan, against the limit of 24. With four lanes each figure is one cycle less. The testbench's ``+test=latency`` measures these figures with both values of ``LANES`` and gives the largest as ``resident_latency_cycles``.

Memories and cache organisation
-------------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Use
   * - ``fakeram_256x64``
     - 4
     - ``u_luma_banks.u_luma_bank_0`` to ``_3``
     - luma cache, 64 tiles
   * - ``fakeram7_128x64``
     - 4
     - ``u_chroma_banks.u_chroma_bank_0`` to ``_3``
     - chroma cache, 16 tiles
   * - ``fakeregfile_64x64``
     - 2
     - ``u_pixel_queue.u_queue_ram_0`` and ``_1``
     - pixel queue, low and high halves of each entry

Each macro stands behind a wrapper (``sram_luma``, ``sram_chroma``, ``sram_queue``) whose macro instance is ``u_macro``. The project keeps its own behavioural model of each macro in ``models/``, because the kit's models are missing or have other ports. All macro views are typical only, so macro timing and power figures are estimates.

A 64-bit bank word holds four luma samples or two CbCr pairs, each sample in its 16-bit memory form. The four banks of a plane are selected by the parity of the word column (``x >> 2`` for luma, ``x >> 1`` for chroma) and of the row. A luma tile has 16 words, four in each bank, at bank address ``{slot, row[2:1]}``. A chroma tile has 32 words, eight in each bank, at ``{slot, row[2:1], x[2]}``. A fill beat is one tile row of luma or half a tile row of chroma, that is two words of adjacent word columns, so it writes two banks of one plane.

The luma tags form 16 sets of 4 ways indexed by ``{ty[1:0], tx[1:0]}`` of the wrapped tile coordinates, and the chroma tags 4 sets of 4 ways indexed by ``{ty[0], tx[0]}``. A slot number is ``set * 4 + way``. A tag holds the descriptor index and the tile coordinates above the set bits, with a valid bit (the tag is assigned), a ready bit (the fill has been written), an error bit and a 7-bit reference count.

Because the set comes from wrapped coordinates, a tile can only be held once. Away from a seam, the up to four tiles of a footprint in one plane fall in different sets. At a wrap seam inside a tile, or on a texture one or three tiles wide, several tiles of one footprint can fall in one set, and a chroma footprint can touch up to nine tiles, at most four in one set.

Lookup
------

The lookup has a compare stage and a resolve stage and holds one pixel in each. In the compare stage every tile of the pixel is compared with the four ways of its set, and the pixel moves to the resolve stage with all of its hits resolved. A pixel whose tiles all hit leaves the resolve stage in its first cycle there.

The tiles that miss are allocated one at a time in the order luma texels 0 to 3, then chroma tiles in row-major order. The next tile to allocate is picked one cycle ahead and held in a register, together with every tile of the pixel equal to it. The first pick of a pixel takes its first cycle in the resolve stage, so its first allocation is made in its second cycle, and later picks overlap the allocations before them, which gives one allocation a cycle. The victim is a way of the picked tile's set with a zero reference count, chosen round-robin from a per-set pointer, which then moves past the victim. The victim loses its ready bit in the cycle of the allocation, and its tag is written with valid set in the next cycle, when a fill request is queued. The pixel leaves the lookup in the cycle after its last tile resolves. If no way of the set has a zero count, or the fill request queue is full, the lookup waits. The compare stage takes its next pixel only once the last allocation is in the tags.

A pixel adds one to the count of each distinct way it uses, in the cycle in which that way resolves, so a way allocated for a pixel can never be the victim for another tile of the same pixel. The sequencer subtracts one from each of those ways in the cycle in which it issues the pixel's last read. A way is therefore never replaced while a queued pixel uses it, and a fill never writes words that a queued pixel still has to read.

A descriptor write invalidates every tag of that descriptor once the block has drained. The end of a BIST run invalidates every tag and clears the counts, pointers and the queue.

Fills
-----

The fill engine takes allocated tiles in order and issues one burst for each on a free AXI ID, at most one burst every six cycles, computing the address from the descriptor as the interface document gives. Each ID keeps the plane, slot and beat count of its burst. R beats enter a four-entry fill buffer and are written to their two banks in a cycle in which the sequencer does not read those banks. When the buffer is full, the sequencer issues nothing in that cycle and the oldest beat is written in the next one, because reads reach the banks a cycle after the issue. A burst ends on its counted beats, so ``axi_rlast`` is not used. When the last beat of a burst has been written, the way's ready bit is set, together with its error bit if any beat had an error response. ``axi_rready`` is high while the buffer has room and the block is out of reset.

The head of the queue waits only for fills, so the banks are idle whenever it waits, and fills cannot deadlock. The lookup waits only for the head to issue, which needs only fills.

Read plans
----------

The footprint unit lists the distinct luma columns ``x0``, ``x1`` and rows ``y0``, ``y1`` and up to three distinct chroma columns and rows, and gives each texel the indices of its lower and upper chroma neighbours in those lists. The first list entry along each axis is texel 0's lower neighbour.

Each bank supplies one word a cycle, so two different words of one bank are read in different cycles. The footprint unit gives every pixel read phases for this. The two luma columns are read apart when they lie in different words of the same parity, and the two luma rows when they differ and have the same parity. Chroma column entry 0 and row entry 0 are phase 0. Column entry 1 is phase 1 when its word differs from that of entry 0 and has the same parity, and column entry 2 is phase 1 when its word conflicts in this way with entry 0, or with entry 1 while entry 1 is phase 0. Row entry 1 is phase 1 when it differs from row entry 0 and has the same parity, and row entry 2 is always phase 1. The columns of one parity never lie in more than two words, and the rows of one parity never number more than two, so two phases on each axis suffice.

Each plane is read in one cycle, in two cycles (one axis split) or in four cycles (both axes split, in the order of row phase and then column phase), and the pixel's plan takes the longer of the two. A texel or chroma cell is read in the cycle of its phases, so every bank supplies at most one word in each cycle. The plan therefore takes as many cycles as the busiest bank has words to supply: one for most two-row footprints, two for most three-row footprints, and four at most, for example at the corner of a 12x9 4:2:2 texture with wrap on both axes, where luma columns 11 and 0 and rows 8 and 0 all fall in one bank. The crossbar keeps every word it receives and passes the pixel on after the plan's last cycle.

With two lanes, the lanes take texels 0 and 1 in one cycle and 2 and 3 in the next, and the sequencer issues at most every second cycle.

The sequencer issues the head pixel when all of its ways are ready, a credit is free, and the fill buffer is not full. It registers the readiness of the pixel that is head in the next cycle, whether that is the head itself, the next entry of the queue's head registers, or an entry that reaches an empty head from the input or from the queue macros, so a resident pixel can issue in the first cycle in which it is head. A two-row pixel takes one cycle and a three-row pixel two, except at a seam, where a pixel can take two or four cycles, so the peak is one pixel per cycle with two-row footprints and one every two cycles with three-row footprints (with four lanes).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 888.9 ps
     - everything but the register port's handshake and the TAP
   * - ``cfg_clk``
     - 5 ns
     - ``register_port``, asynchronous to ``clk``
   * - ``tap_tck``
     - 20 ns
     - ``jtag_tap``, asynchronous to both

``rst_n`` and ``cfg_rst_n`` each pass through a two-stage synchroniser on both edges, so every flop of the domain sees a synchronous reset. The ready outputs and ``cfg_ack`` are cleared by the synchronised reset and are registered, so no neighbour sees them change between its clock edges. ``axi_arvalid`` alone comes from a register that the raw ``rst_n`` clears asynchronously, because AXI4 requires ARVALID low throughout ARESETn and the L1 is reset by the same pin. The register is released while the synchronised reset still holds its input low, so its release cannot go metastable, and it stays off the scan chains. ``tap_trst_n`` resets the TAP directly, as IEEE 1149.1 requires. Datapath registers have no reset. In test mode each reset synchroniser passes its pin to its last stage, so that scan controls every synchronous reset one cycle after the pin.

Crossings use two-stage synchronisers behind the wrapper ``synchronizer``. The register port forwards an access to the core by a four-phase request and acknowledge, with address and data held in the ``cfg_clk`` domain and sampled by the core only while the synchronised request is high. Read data returns the same way. The TAP loads ``start`` and ``zero_only`` on the falling edge of ``tap_tck`` in Update-DR, and ``start`` reaches the BIST engine through a synchroniser. The engine returns its run state as the Gray code {``done``, ``started``} (idle 00, running 01, done 11), registered in the ``clk`` domain and synchronised bit by bit in the TAP. Only one bit changes at each step, and a core reset from done clears ``started`` one cycle before ``done``, so the TAP decodes the state before or after a step and never a mixture. The held status fields return qualified by the synchronised ``done``. After ``cfg_rst_n`` alone, the register port forwards no new access until the synchronised core acknowledge and the synchronised core busy flag are both low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``
     - ``tap_tck``
     - Timed
   * - ``func``
     - 0
     - 0
     - 888.9 ps
     - 5 ns
     - 20 ns
     - everything, clocks asynchronous
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 20 ns
     - scan chains, ``clk`` and ``cfg_clk`` in phase
   * - ``capture``
     - 1
     - 0
     - 888.9 ps
     - 5 ns
     - 20 ns
     - launch-on-capture at speed
   * - ``bist``
     - 0
     - 0
     - 888.9 ps
     - 5 ns
     - 20 ns
     - BIST paths at speed with the macro inputs on the BIST side

Every mode is closed at SS and FF with 5% on-chip variation, 27 ps of setup and 8 ps of hold uncertainty.

Unit boundaries
---------------

The package ``glenboro_pkg`` holds the shared sizes and records: ``descriptor_t``, ``profile_t``, ``footprint_t`` (footprint unit to lookup) and ``texel_set_t`` (crossbar to chroma filter). Every unit in the core domain takes ``clk`` and the active-high synchronous ``reset``. The signals between units are these.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``descriptors[16]``, ``profiles[4]``
     - ``config_registers``
     - ``footprint``, ``fill_engine``, ``convert_lane``
     - register contents
   * - ``config_hold``, ``bist_hold``
     - ``config_registers``, ``memory_bist``
     - ``request_port``
     - stop accepting requests
   * - ``pixels_idle``
     - ``result_port``
     - ``config_registers``, ``memory_bist``
     - every accepted request has reached the result buffer
   * - ``fills_idle``
     - ``fill_engine``
     - ``config_registers``, ``memory_bist``
     - no fill requested, outstanding or buffered
   * - ``invalidate_valid``, ``invalidate_descriptor``
     - ``config_registers``
     - ``tile_tags``
     - invalidate the tags of one descriptor
   * - ``cache_clear``
     - ``memory_bist``
     - ``tile_tags``, ``pixel_queue``, ``footprint_sequencer``
     - invalidate every tag, clear counts and empty the queue
   * - ``footprint_valid``, ``footprint_ready``, ``footprint``
     - ``footprint``
     - ``tile_tags``
     - footprint record
   * - ``texel_valid``, ``texel_set``
     - ``texel_crossbar``
     - ``chroma_filter``
     - one pixel's texels and chroma neighbours
   * - ``result_credit``
     - ``result_port``
     - ``footprint_sequencer``
     - one result delivered
   * - ``bist_active``
     - ``memory_bist``
     - bank and queue wrappers
     - static select of the BIST side
   * - ``bist_enable[10]``, ``bist_write``, ``bist_address[7:0]``, ``bist_data[63:0]``
     - ``memory_bist``
     - bank and queue wrappers
     - BIST access to macro k
   * - ``bist_read_data[10]``
     - bank and queue wrappers
     - ``memory_bist``
     - read register of macro k, ``BANK_READ_LATENCY`` edges after the access

The BIST mux is the last gate before each macro input, fed from registers at the macro, and its select is a register that copies ``bist_active``. Macro k is numbered as in ``BIST_STATUS``.

Test
----

Scan uses 16 chains stitched in placement order after global placement. The die is cut into 16 vertical strips of equal flop count, and each chain runs up its strip and back to its pins on the south edge. Chain lengths are within 2% of each other. A lockup latch (``DLLx1``) is placed wherever a chain passes from one clock to another. The TAP and the reset synchronisers stay off the chains. Clock gates (``ICGx1`` behind the wrapper ``clock_gate``) take ``scan_en`` on their test enable. The scan ports are declared in the RTL, with ``scan_out`` driven low until the chains are stitched.

March C- runs on all ten macros at once at the core clock, sweeping 256 addresses (a smaller macro ignores the addresses beyond its depth). It runs once for each of seven data backgrounds, 17,998 cycles on an idle block against the limit of 30,000, as the test document describes. Each macro's reads are compared by a compare unit (``bist_compare``) that starts at registers beside the macro (the read register and the wrapper's data register) and ends in its ``mismatch`` register, so the 218 ps macro read is not on its path and only the one-bit check and mismatch signals cross the die, each with a full cycle.

Floorplan
---------

The die is a rectangle 1.4 times wider than tall. Utilisation is 53%, counted as standard cells (taps included, fill and decap excluded) plus macros over the core, which sits 2.16 um (8 rows) inside the die on every side. The macros take 4,722 um2. The die is 232.848 x 166.320 um (616 rows, 38,727 um2), sized for the routed cell area of 14,903 um2 with taps, clock tree and hold buffers (run ``flow_first``): a core of 228.528 x 162.000 um then holds (14,903 + 4,722) / 37,022 = 53.0%. Placement measures about 5.7% less cell area than the routed block, since the tree, hold buffers and repair come later, so the placed block is judged by the utilisation that this growth gives.

The luma banks stand in two columns from the south core edge, flush with the west and east core edges, 84 um high. The west column (L0 below L1) holds the even word columns in MY, so its pins face east, and the east column (L2 below L3) the odd word columns in R0 with its pins facing west. The chroma banks sit along the south edge between the columns in face-to-face pairs (C0 MY, C1 R0, C2 MY, C3 R0), and the queue pair (Q0 MY, Q1 R0) stands above them at the centre. Each pair's pins face a channel that holds its address registers, BIST muxes and read registers. The north-centre band carries the fill data south and the results east, so it is kept free of macros.

The floorplan script places the macros from the core's corners and the macros' own sizes, which it reads from the database, so the positions follow the outline. Origins sit on the site grid in x and on multiples of 2.16 um in y, which are both row boundaries and M4 tracks. The channels are given below. A luma channel holds the address registers, BIST muxes, read registers and hold buffers of one bank. A chroma pair shares one channel for 2 x 138 pins, which is about 160 um2 of cells, 13 um of the row's 21.6 um height at 60% density.

============================= =========== =================================
channel                       width (um)  between
============================= =========== =================================
west luma                     8.66        L0/L1 and C0
chroma pair, west             12.93       C0 and C1
centre                        85.02       C1 and C2, queue pair above
chroma pair, east             12.93       C2 and C3
east luma                     8.61        C3 and L2/L3
queue pair                    8.65        Q0 and Q1, 4.32 um above the chroma row
============================= =========== =================================

All wide interfaces are on the north edge, from west to east the request, AXI read address, AXI read data and result interfaces, each with bit 0 at its west end. The register port, TAP, clock and reset pins are on the west edge and the test pins on the south edge. Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, M5 straps over the macros to reach their M4 pins, M7 straps that join M6 to M8, and a mesh on M8 and M9 under a 48 um bump array with VDD and VSS in a checkerboard.

Power grid
----------

The chip's bump array repeats every 96 um, so the block's origin is fixed at one phase: its lower-left corner sits 20.424 um west and 11.160 um south of a VDD bump. This centres five bump columns on the die, (232.848 - 4 x 48) / 2 = 20.424 um from each side, and puts four rows 11.16 um in from the south and north edges. The 16 um pads of all 20 bumps then lie wholly on the block, ten of each net. The previous phase, 24 um from the origin, left 15 bumps on the block in three rows and 19 um of cells south of the first row, where the macros draw most of the current. Since the columns are centred, a copy in MY meets the same bumps at the same places in its own coordinates, each of the same net, so the feed points and the drop are those of R0.

M8 and M9 carry no signals and form a mesh of 1.8 um straps at a 6 um pitch for each net, the widest strap and the least spacing (1.0 um) that the rules allow with margin. VDD straps run 1.5 um below and west of every bump centre and VSS straps 1.5 um above and east, so each pad covers two whole M9 straps of its own net. M7 pairs of 0.544 um at a 12 um pitch join the M6 straps to M8. M5 and M6 keep the kit's straps at 5.4 um, and M1 and M2 the row rails.

The grid is sized from a budget per level at the workload power (65.6 mW, 93.7 mA, run ``flow_first``), with 10 bumps of 9.4 mA on each net. The limit is 2.4% (16.8 mV) on each rail, which is the specification's 3% at 1.25 times this power, since a static drop is linear in current. The budget leaves that margin:

=================================== ========== =====================================================
level                               budget     estimate
=================================== ========== =====================================================
bump to M9 and M8 (spreading)       7 mV       9.4 mA x 1.34 ohm/sq / 2 pi x (ln(38/8) - 0.5) = 2.1 mV
M7, with its vias to M6 and M8      2 mV       M6 carries current at most 6 um to an M7 strap: 0.3 mV
M6 and M5                           3 mV       0.4 mV on average, more beside the macros
vias V1 to V4                       1 mV       0.2 mV a stack from the rails to M5
M1 and M2 rails                     1 mV       0.1 mV over 2.7 um to an M5 strap
total                               14 mV (2.0%)
=================================== ========== =====================================================

The mesh's sheet resistance for each net is 0.401 ohm/sq x 6 / 1.8 = 1.34 ohm/sq in each direction, against 6.0 for the earlier 1.6 um pairs at 24 um. Each bump is modelled by five feed points along each of the two M9 straps under its pad. The quick estimate of ``scripts/ir_estimate.tcl`` on the placed database, with each cell at its master's mean workload power scaled to the workload's total, gives 0.78% on VDD and 0.79% on VSS (run ``ir_grid``). The same estimate read 3.51% and 5.15% on the first pass's routed grid, where the sign-off's analysis read 3.65% and 5.86%, so it reads up to an eighth low. The sign-off's analysis of the routed block reads 1.23% on VDD and 1.12% on VSS (run ``release_1_1``), which is 1.54% and 1.40% at 1.25 times the workload power.

The core clock enters on the west edge, and its tree is an H-tree of ``BUFx12`` built with the wire model of M5. Each macro has a clock buffer of its own beside it, fed from the tree net whose arrival places the macro's clock about 50 ps ahead of the registers' mean, so that most of the macros' 50 ps input hold comes from clock arrival. The tree and the repair after it see the constraints read again with the tree built, so that port budgets follow its insertion delay. Hold buffers must stay under 8% of the cell area, and SLVT cells at most 28% of the cells.

RTL freeze
----------

The RTL is frozen as of commit ``6da1d0c``, its last change, from which the first full pass was built. Its synthesis gives 101,453 cells (run ``flow_first``), and the routed block holds 106,233 cells without taps or fill, 13,338 of them flops and two of them lockup latches, on 14,903 um2 with taps, beside ten macros of 4,722 um2. Coverage over the testbench's runs is 100% of lines and branches, with three reasoned exclusions. A change to the RTL from here on needs a reason from a report, a review or a failing test, named in its commit. Release 1.2 changes it twice: it adds the BIST's data backgrounds (design review rows R12 to R16), and it mends four defects at the ports, each named in its commit with the test that failed before it (the resident latency of seam-plan footprints, the TAP's update edge, a lost issue cycle with four lanes, and the crossing of the BIST status). Synthesis has changed too: it now keeps every flop and its RTL name (run ``rtl_match``), so that the ten macro wrappers keep their own BIST select, address and data registers and the netlist can be matched to the RTL register by register. It gives 105,169 cells, 14,646 of them flops, 1,308 more than before.

ECO scripts
-----------

The functional ECO ``bist_backgrounds`` brought the BIST's data backgrounds into release 1.1's routed database cell by cell (``eco.mk``, ``eco/bist_backgrounds``, ``flow/eco_*``). Release 1.2 is built from the RTL by a full run, which no longer needs them, so they stay in the tree outside the build and CI. They run at commit ``a7e0309`` (``make eco-finish`` and ``make eco-signoff``), and the run records ``eco_bist_backgrounds`` give their results.
