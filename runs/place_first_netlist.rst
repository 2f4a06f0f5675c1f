Placement of the first full netlist
===================================

The first netlist of the whole block was taken through the layout stages to
timing-driven global placement, with the scan chains stitched, repair of slew
and load, and legalization. The netlist was synthesized from the RTL in the
work tree before the top level was committed, so the figures will move with
the RTL. Timing is from placement parasitics at the slow corner (SS LVT and
the macros' views) with the ``func`` constraints and ideal clocks.

Outline
-------

``flow/size_outline.tcl`` printed this derivation::

   cells               5715.2 um2 (38236 instances)
   scan growth          618.8 um2 (8488 flops to SDFH)
   macros             15076.6 um2
   total              21410.5 um2
   core at 53%       40397.3 um2
   core             179.928 x 224.910 um (833 rows), 40467.6 um2, 52.91%

The die is 182.088 x 227.610 um. The floorplan check read 52.91% at the
floorplan and an aspect of 1.2500 for both die and core.

Lane array
----------

With the five bands stretched over the whole engine strip (16.3 um each), the
lane registers spread over 72 x 82 um, and the B1 row pass of the blur tree
missed by 31.9 ps. The same netlist placed with the lane registers left to the
placer met by 26.3 ps with 11% less wire, which gives the cost of the bit-slice
columns. The placer put the lane registers of its own accord into a region
about 64 x 105 um under the north band, with the broadcast register beside the
curve tables.

The bands were therefore made 13 um tall and hung from the north band, under
the broadcast rows. Three placements of each arrangement (the placer's seed
changed only in these trials) gave:

==========================================  =====================  ========  ==================
lane registers                              WNS (ps), three seeds  mean WNS  HPWL (um)
==========================================  =====================  ========  ==================
placer's own choice                         +26.3 (one seed)       +26.3     230,408
bands over the whole strip                  -31.9, -17.3, -7.5     -18.9     257,677 to 259,278
11 um bands from the north, 12.6 um tiles   -15.6, -47.0, -34.0    -32.2     252,586 to 254,693
13 um bands from the north                  -4.7, -15.9, -10.0     -10.2     255,476 to 258,164
==========================================  =====================  ========  ==================

The 13 um bands are now the flow's setting.

Result
------

=======================  ==========================================
figure                   value
=======================  ==========================================
placed cells             40,406 (taps and macros left out)
taps and end caps        5,306
utilization              53.9% (cells, taps and macros over the core)
WNS, ``clk``             -4.7 ps (target -47 ps)
TNS, ``clk``             -11.6 ps
WNS, ``axil_clk``        +168.7 ps
repair                   31 buffers in 23 nets, 3 cells resized
global route usage       8.47%, tightest gcell 107%, 0.1% of the die over 100%
global route overflow    6 tracks on 6 gcell edges
scan chains              32, 273 flops at most, 6 on ``axil_clk``
=======================  ==========================================

The ten worst ``clk`` endpoints::

   u_remap_engine.u_blur_tree.row_sum_q[46]/D   -4.7
   u_remap_engine.u_blur_tree.row_sum_q[34]/D   -4.2
   u_remap_engine.u_blur_tree.row_sum_q[22]/D   -2.7
   u_remap_engine.u_blur_tree.row_sum_q[10]/D    9.4
   u_remap_engine.u_blur_tree.row_sum_q[47]/D   10.5
   u_remap_engine.u_blur_tree.row_sum_q[58]/D   12.2
   u_remap_engine.u_blur_tree.row_sum_q[23]/D   12.3
   u_remap_engine.u_blur_tree.row_sum_q[35]/D   12.5
   u_remap_engine.lane[20].u_lane.r2_f[12]/D    15.5
   u_remap_engine.lane[19].u_lane.r1_offset[2]/D 17.5

Eight of the ten end in the B1 row pass of the blur tree (``row_sum_q``), one
in the R2 slope product of a lane and one in the R1 segment select. The worst
path starts at a lane's ``r3_value`` and runs through some 20 full adders of
one carry chain in a single stage. Wire adds little to it, so the placement
cannot recover it, and the remedy lies in the blur tree's adder structure. The
worst ``axil_clk`` paths run from ``scan_in`` across the die to the first flop
of a chain in the curve tables.

What was not checked
--------------------

Hold, the clock tree and static IR drop were not looked at, since they belong
to later stages. The early sign-off run on the placed DEF passed its tap,
constraint and exception checks, and failed its ``sdc`` group because the
sign-off configuration gives no port entries for the reset and scan ports or
for drivers and loads. The placement was not routed in detail.
