Base with spare cells
=====================

The base of release 1.5 was built with ``make COMPACT=1 SPARES=1 final
release-views`` on commit 06d2b0b and signed off with ``signoff run
signoff/callanderine_ltm_compact_spares.toml --record`` (about 20 min on this
machine, beside other runs). The run gave SIGNOFF PASS: 30 checks passed, and
antenna, levels and faults had nothing to judge. It wrote the base's rows of
``runs/signoff.csv``, so its record check was not compared. The project
checks of ``make COMPACT=1 SPARES=1 signoff`` were run on the same layout one
commit earlier (the stage script changed only a log line since, and gave the
same final DEF, sha256 ``461f0764...``) and all passed. A clean clone of
commit 06d2b0b plus the shared procedures of the next commit rebuilt the
derivative's, the base's and ECO 2's final DEFs to the same checksums. No
release run on a clean checkout has been made yet.

The stage
---------

``eco/spare_sites.py`` put 55 modules on the grid of the floorplan document
(section Spare cells of the compact derivative), 1,086 cells in the sites of
the derivative's fill. Five cells of module 14, in the engine array at
(111.1, 71.4) um, found no free run within 5 um. ``eco/spares.tcl`` then:

- took 33 of the 46 ``axil_clk`` spare flops out again, because they stood
  more than 30 um from the three free-running ``axil_clk`` leaves;
- tied every input low and clocked each of the 121 flops from the nearest
  free-running leaf (median 13.3 um to the leaf's driver, at most 45.7 um,
  no leaf taking more than 9);
- stitched each flop into the chain of its clock after the nearest flop
  whose chain goes on (median hop 0.9 um, at most 19.7 um), which took the
  longest chain from 298 to 311 flops;
- repaired hold at FF with a 10 ps margin on the new hops and the scan input
  hops, with every released cell and every other net dont_touch: 84 buffers,
  and the repair gave each tied input a tie cell of its own (1,103 more
  ``TIELOx1``);
- routed the 1,532 nets whose pins changed (0 violations) and filled the
  rows again.

``log: spares: 1053 spare cells in 55 modules, 121 of them flops``

The scan input ports were timed as the sign-off times them, against the
register nearest the mean arrival at FF alone
(``u_collapse.u_expand_o3.row_pair[5]``), before the repair:

=====================================  ==========  ===================
thinnest hold at FF                    flow        sign-off reference
=====================================  ==========  ===================
derivative, before the stage           +5.2 ps     +3.5 ps
base, after the stage (extracted)      +5.4 ps     +5.4 ps
base, sign-off                         \-          +4.8 ps
=====================================  ==========  ===================

The derivative's sign-off read +1.9 ps at ``scan_in[9]``. The repair added
buffers on the scan input hops that the sign-off's reference left short,
and the base's sign-off reads +4.8 ps.

Results
-------

================================  ===================  ==================
figure                            base                 derivative (1.4)
================================  ===================  ==================
die area                          33,952.1 um2         33,952.1 um2
standard-cell power at TT         15.515 mW            15.294 mW
  goal                            at most 20.0 mW      at most 20.0 mW
setup slack, SS                   +51.8 ps             +51.8 ps
hold slack, FF                    +4.8 ps              +1.9 ps
``clk`` register skew, SS         26.2 ps              26.9 ps
placed cells                      48,995               46,755
cell area                         7,752.7 um2          7,569.3 um2
utilization, routed               69.43%               68.07%
wire length                       373,580 um           370,895 um
static IR drop, VDD / VSS         1.88% / 1.63%        1.87% / 1.62%
cells added / moved / resized     2,240 / 0 / 0        \-
cells removed                     0                    \-
nets rerouted                     1,751                \-
mutants caught, all / control     90% / 95%            90% / 95%
DRC violations (sampled windows)  0                    0
================================  ===================  ==================

The cells added are the 1,053 spare cells, the 1,103 tie cells that the
repair gave the tied inputs and the 84 hold buffers. The frozen check found
no change of ports, pins, pin order, outline, placement, M8 or M9. Fill is
placed again around the spares, and the placement check does not count
fill. The rerouted nets are the 1,532 nets whose pins changed and their
neighbours, on M2 to M7.

Power by group at TT on the workload:

=======================  ==========  ================
group                    base        derivative (1.4)
=======================  ==========  ================
clock tree and gates     7.179 mW    7.116 mW
registers                5.493 mW    5.338 mW
other logic              2.842 mW    2.840 mW
standard cells           15.515 mW   15.294 mW
SRAMs                    41.021 mW   41.02 mW
total                    56.536 mW   56.315 mW
=======================  ==========  ================

The spares add 0.22 mW, most of it in the 121 flops and their clock pins
(about 1.8 uW a flop), against the plan's 0.15 to 0.2 mW.

Failed runs
-----------

- The first stage run stopped at the site list: it gave the rows' DEF
  orientation to the database, which takes R0 and MX.
- The second stopped at the master check after routing, which counted the
  new fill's masters. Fill is now left out of that check.
- The first sign-off failed ``equiv`` on 14 registers and the workload on
  the final netlist. The stitch moved the first pin of the hop to the next
  flop, which in places was an inverter that also drove logic, so that logic
  took the spare's output. The stitch now moves only the next flop's SI and
  gives the spare the net that fed it. The same run failed ``frozen`` only
  because an ``except`` of the fill matched no change, which the
  configuration no longer has.

Repeated code
-------------

The leaf and chain search of ``eco/spares.tcl`` repeats ECO 1's
(``eco/eco1.tcl``), which runs its edits at the top level and cannot be
sourced for its procedures alone. It differs in taking only free-running
leaves, in tracing chains through hold buffers from the ports, and in the
stitch described above. The site list is written from the DEF in Python,
because the derivative's stage scripts give no procedure for free sites.
