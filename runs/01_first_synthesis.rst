First synthesis and the outline
===============================

This is the first synthesis of the full RTL (``TRACKER_ENTRIES`` = 32) with
the flow's settings: slang front end, ``CORNER = WC``, ``SYNTH_ARGS = -noabc``,
an empty adder map, ``ASAP7_USE_VT = LVT RVT SLVT`` and DFFHQx4 barred on the
command line. It took 5 minutes 23 seconds.

Yosys reported::

    54442 2.45E+04 cells
    11516 3.36E+03   DFFHQNx1_ASAP7_75t_L
        2    0.758   DFFASRHQNx1_ASAP7_75t_L
      165   45.708   ICGx2_ASAP7_75t_L
       12 1.65E+04   fakeram_256x128
    Chip area for module '\dcu': 24517.782360

The 12 macros count 1,375.9 um2 each in their Liberty view, so the standard
cells are 54,430 instances and 8,006.5 um2.

==================  ==========  ==========
unit                flops       plan
==================  ==========  ==========
``u_tracker``       2,137       1,800
``g_bank[0..3]``    1,804 each  1,000 each
``u_window``        1,360       1,500
``u_inv_out``       196         500
``u_fence``         164         150
``u_ack``           162         300
``u_cp``            107         250
``u_snoop_in0/1``   87 each     100 each
total               11,516      8,700
==================  ==========  ==========

Outline
-------

``flow/floorplan.py`` derives the outline from the netlist and writes
``flow/outline.mk``. The steps, with this netlist:

1. Scan swap adds 0.0729 um2 for each of the 11,516 flops (SDFHx1 against
   DFFHQNx1), 839.5 um2, so the scan netlist has 8,846.0 um2.
2. We allow 15% growth from the scan netlist to the final database for
   repair, the clock tree and hold buffers, which gives 10,172.9 um2. Taps
   and end caps add about 197 um2.
3. At 56% the core less the macros is (10,172.9 + 196.7) / 0.56 = 18,517 um2,
   and with the 16,853.8 um2 of macro footprint the core is 35,370 um2.
4. The width is six macros, three channels and two margins. With 14.04 um
   channels the core would be 144.6 x 246.2 um, a ratio of 1.70. The banks
   have 1,804 flops each against 1,000 planned, so the channels are widened
   to 17.01 um, which gives the 1.5:1 ratio: 6 x 16.72 + 3 x 17.01 +
   2 x 1.086 = 153.522 um.
5. The height is rounded up to a multiple of 2.16 um (rows of 0.27 um and
   M4 tracks of 0.048 um, so the north macros sit on their pin tracks):
   231.12 um.

============  ==========================  ===========
item          size                        area
============  ==========================  ===========
core          153.522 x 231.120 um        35,482 um2
die           157.842 x 235.440 um        37,162 um2
band          153.522 x 63.120 um
channels      17.010 um
edge margins  1.086 um
============  ==========================  ===========

The estimate of the final utilization is 55.7% of the core less the
macros. The 15% growth is an assumption until the first routed run, and the
outline is derived again from the netlist at RTL freeze.
