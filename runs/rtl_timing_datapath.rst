Datapath timing at RTL level
============================

The conversion lanes, the chroma and RGB filters and the footprint unit
missed 888.9 ps after global placement by 238 to 390 ps (see Timing after
global placement). Each unit was synthesized on its own and timed without
wires, before and after the change below, so every figure here is an
unplaced estimate. Placement, wires and the 5% derates cost about 150 ps
more.

Method
------

Yosys with the slang frontend, the ASAP7 SS RVT and LVT Liberty files and
the kit's dont-use list, per unit::

   read_slang rtl/glenboro_pkg.sv rtl/clock_gate.sv rtl/convert_lane.sv rtl/X.sv --top X
   synth -flatten -top X
   dfflibmap -liberty L
   abc -D 888 -liberty L
   stat -liberty L

The conversion lanes were elaborated with ``LANES`` = 2. The ABC script adds
``buffer -p``, ``upsize`` and ``dnsize`` after ``&nf``, because without them
a select bit drove 361 loads unbuffered. The mapped netlist was timed in OpenSTA and repaired in OpenROAD
with a 888.9 ps clock, 27 ps of uncertainty, 70 ps of input delay for the
neighbouring units' registers and no wire load. Two slacks are given: the
mapped netlist as it is, and after ``repair_design`` and
``repair_timing -setup`` (sizing, buffering and RVT to LVT swaps, still
without wires). Cells are Yosys's count after mapping.

ABC maps against its own 888 ps target, so it lets a carry chain ripple
wherever that still fits its delay model. The mapped figures therefore sit
close to zero once the logic depth allows it, and the repaired figure is the
better measure of what the structure gives.

Diagnosis
---------

Each failing stage held a multiply and its carry-propagate add in one cycle.
The conversion lane also selected the profile's coefficients in the same
stage, so one profile bit fanned out over 361 loads ahead of fourteen-bit
partial products. The worst mapped path before the change::

   product_profile[1]/Q     fanout 361   462.5 ps
   ...                                  1617.6 ps arrival
   lanes[1].u_convert_lane.product_y[0]  -774.4 slack

The chroma filter computed ``4 - w`` in the row stage from a weight register
with 67 loads, and the RGB filter formed ``a * ~w + a + b * w`` as two
multiplies.

Changes
-------

None of them changes a result bit or a cycle.

* Conversion lanes. The profile's coefficients and offsets are selected with
  ``lane_profile`` and registered alongside the range expansion, so the
  product stage sees registers only. Each channel's three products and its
  offset constant form 34 partial-product rows, each product row entered as
  ``r + 2^13`` so that no sign extension is needed, with the biases taken off
  in the constant row. The rows are reduced three into two to three rows,
  which are registered, and the last stage adds them and clamps.
* Chroma filter. ``4 - w`` is registered with each row weight, and both
  blends are partial-product rows reduced to two ahead of one add.
* RGB filter. Bit j of the weight selects between the two samples for
  partial product j, so a blend is one row for each weight bit, the extra
  ``a`` and the rounding constant (ten rows instead of eighteen). The
  vertical blend is reduced to two rows, which cross the register, and the
  last stage adds them.
* Footprint unit. Each scale product is one row for each size bit with the
  ``-2^19`` constant, reduced to two rows that cross the register before
  the add.

Figures
-------

================== =========== =========== =========== =========== ======== ========
unit               mapped      mapped      repaired    repaired    cells    cells
                   before      after       before      after       before   after
================== =========== =========== =========== =========== ======== ========
conversion lanes   -774.4      -51.9       -351.4      +135.6      18,594   17,740
chroma filter      -79.6       +62.6       +41.3       +176.8      8,162    7,130
RGB filter         -406.3      -39.3       -181.2      -4.3        9,962    7,050
footprint unit     -255.8      -51.6       -160.4      +2.9        7,257    7,507
================== =========== =========== =========== =========== ======== ========

The four units lose 4,548 cells together. The testbench passes all twelve
runs after each change, with ``resident_latency_cycles`` at 23 and the peak
figures unchanged (two-row and three-row peaks 100%, workload 93% of peak).

Open
----

The RGB filter's horizontal blend (weight into ``top``, 5 levels of 3:2
reduction and an 18-bit add from the lane registers) and the footprint
unit's scale add with ``texel_pair`` behind it still end at about zero
slack after repair, short of the 150 ps that placement needs. Keeping the
horizontal blend in carry-save form too, at about 108 more flops, and
computing ``position + 1`` and the comparison with ``size_m1`` beside the
scale add are the next steps. The conversion lanes' last stage (add of three
rows and clamp) has +145 ps mapped in the lane alone. None of this has been
placed or routed.
