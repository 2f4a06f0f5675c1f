Floorplan and placement of the compact derivative
=================================================

The compact derivative's netlist is the revision's, synthesized again in its
own folder and equal to the revision's byte for byte (36,592 cells, 1,102
gates). It was placed with ``make COMPACT=1 place`` in the 753-row outline
(die 164.808 x 206.010 um) with the floorplan, height budget and pin order of
the Callanderine-LTM floorplan, section The compact derivative, on commit
a62ebb7. The floorplan check passed at the floorplan (65.32% against the
derived 65.3%) and after placement (65.78% with 38,654 cells).

Trial runs of the bit-slice stage
---------------------------------

The first placement had bands of 51 rows (13.77 um), a figure that put the
engine at the 68% of the first height budget. It met the clock by only
1.0 ps at placement, on the curve broadcast's path from copy 4 to the
segment select of lane 24, in the south-east tile, where the engine was the
densest region of the die. Three more runs of the bit-slice and placement
stages on copies of the scan stage's database changed one figure each:

=====================  ==========  ===============  ==============  ==========
bands, strip           setup (ps)  engine density   tightest spot   die over
                                                                    100%
=====================  ==========  ===============  ==============  ==========
51 rows, 12 um         +1.0        67.5%            118%            2.0%
53 rows, 12 um         +17.3       65.4%            118%            2.2%
55 rows, 12 um         +17.3       65.4%            118%            2.1%
55 rows, 10 um         +19.5       66.5%            117%            1.9%
=====================  ==========  ===============  ==============  ==========

Taller bands gave the engine's logic room, and 53 and 55 rows placed alike.
The stage now takes whole rows up to the halo of ``u_lvl_c``, 55 here, which
is a figure of the floorplan and not a setting. The 10 um strip beside
``u_lvl_a`` gained 2.2 ps at placement, but the strip holds the hold buffers
of that SRAM's inputs, so it stays at the released 12 um.

Placement
---------

The figures below are from ``build/compact/layout/place.log`` and ``make
COMPACT=1 region-density`` (``scripts/region_density.tcl``), which also read
the revision's placement for the second column.

==================================  ===================  ===================
figure                              derivative           revision
==================================  ===================  ===================
worst setup slack, placed, SS       +17.3 ps             +20.8 ps
utilization after placement         66%                  53%
global route overflow               0                    0
tracks used, M2 to M7               13.40%               10.05%
tightest spot, share of die > 100%  118%, 2.1%           116%, 1.7%
longest window register net         15.45 um             17.45 um
==================================  ===================  ===================

Region densities count each cell by its centre, and routing use sums the
global route's guides along their layer's direction against the raw tracks
of M2 to M7 over the region's free area:

==============  ====================  ================  ======================
region          derivative: density,  revision:         derivative box (um)
                routing               density, routing
==============  ====================  ================  ======================
south band      33.7%, 29.4%          17.2%, 12.9%      79.2 1.4 146.0 86.4
engine          65.9%, 66.4%          57.7%, 57.6%      79.2 86.4 146.0 160.9
control region  33.6%, 27.7%          29.4%, 24.4%      79.2 160.9 163.7 204.7
north band      20.9%, 18.2%          2.5%, 1.5%        1.1 169.0 79.2 204.7
west channel    27.4%, 18.1%          5.8%, 3.8%        22.4 1.4 36.5 169.0
==============  ====================  ================  ======================

The engine is the densest region, as budgeted, and holds the tightest spot
at (121, 126) um in the fourth band. The control region placed at a third of
its area. The placer put much of the AXI4-Lite slave and the register file
into the north band over the delay line, west of the cluster of north pins
that the released order gives (91 of the 110 lie between 80 and 110 um).
The west channel and the north band, nearly empty in the revision, now hold
the delay line's registers and part of the control logic. No region
overflowed, and the layout was judged fit to route.

The worst placed paths run through the blur tree's row sums
(``u_remap_engine.u_blur_tree.row_sum_q``, +17.8 ps) and the lane first
stages, as in the revision. The gate move moved all 1,102 gates to the
middle of their flops, as in the revision.
