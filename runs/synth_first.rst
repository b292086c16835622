First synthesis of the full RTL
===============================

The first synthesis of ``glenboro_tex`` at full size, with the flow's
settings for 888.9 ps: the slow library (``CORNER = WC``), ``LVT RVT SLVT``,
an empty adder map, ``SYNTH_ARGS = -noabc``, the delay script of ABC and
``DFFHQx4`` added to the cells that are not used. The RTL was the tree as it
stood after the top level was added. A second run with ``LANES = 2`` (flow
variant ``lanes2``) gives the other size that the specification allows.

Figures
-------

Cell counts are standard cells only. Areas leave out the ten macros, which
Yosys counts by their Liberty areas (4,586 um2).

======== ========= ============= ======= ======== ======== ===========
LANES    cells     area (um2)    flops   buffers  SLVT     clock gates
======== ========= ============= ======= ======== ======== ===========
4        127,362   15,741        12,992  8,833    14.9%    165
2        111,168   13,754        12,589  8,111    16.6%    165
======== ========= ============= ======= ======== ======== ===========

Yosys's own lines (``reports/.../synth_stat.txt``)::

   127372 2.03E+04 cells
   Chip area for module '\glenboro_tex': 20326.690080

Diagnosis
---------

The plan sized the block at about 50,000 placed cells and 6,500 um2. The RTL
synthesizes to 2.5 times the cells and 2.4 times the area at ``LANES = 4``,
and ``LANES = 2`` saves only 13%. A generic synthesis of the same RTL with
its hierarchy kept (gates before mapping, flops in brackets) shows where the
size sits:

=========================== ========= ========
module                      gates     flops
=========================== ========= ========
``tile_tags``               18,108    2,859
``rgb_filter``              12,378    371
``chroma_filter``           11,840    436
``convert_lane`` (each)     10,578    61
``footprint``               6,523     749
``config_registers``        5,389     2,365
``fill_engine``             4,584     1,164
``footprint_sequencer``     3,712     246
``texel_crossbar``          3,238     768
``result_port``             2,300     1,077
=========================== ========= ========

The four conversion lanes hold 36 multipliers of 14 by 11 bits and make up a
third of the gates. The tags, the configuration registers and the result
buffer hold 6,300 of the 13,000 flops. Every figure from here on rests on
this netlist, so the floorplan is sized for it and not for the planned
50,000 cells.

Not run: synthesis with ``ABC_AREA = 1`` (the closing notes give it 36% SLVT
on a comparable block, over the specification's 28%).
