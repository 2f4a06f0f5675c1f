ECO 1: FRAME_DONE and FRAME_COUNT
==================================

ECO 1 adds STATUS bit 7 FRAME_DONE and the FRAME_COUNT register at 0x00C to
both released grades (specification, section ECO 1). It was made on each
grade's released final database by ``make ECO=1 eco`` and ``make GRADE=1188
ECO=1 eco``, and signed off under signoff/callanderine_ltm_eco1.toml and
signoff/callanderine_ltm_1188_eco1.toml. The runs below were made in the
project's folder on commit 719a639, after the released final databases had
been rebuilt there with their release checksums (``e1d92b78...`` and
``619f2572...``). Commit 5caf249 then added the address checks of mutant 6
below to the bench, which changes no layout, and release 1.2 was built from it
(run record: Release 1.2). Release 1.2.1 corrected the clear of FRAME_DONE
and made the ECO again on both grades (run record: ECO 1 revision), so the
figures below are those of release 1.2.

Patch and cell list
-------------------

=====================================  ==============  ==================
item                                   1.0625 GHz      1.1875 GHz
=====================================  ==============  ==================
RTL patch, lines added / removed       53 / 5          the same patch
bench patches, lines added / removed   337 / 38        the same patches
registers of the reference netlist     9,301 (+21)     9,932 (+21)
fan-in nets found in the layout        37              39
copied gates                           118             115
gates in front of the 20 D pins        54              54
cells added, with the repair's         197             194
cells removed, resized, moved          0, 0, 0         0, 0, 0
nets rerouted                          634             475
nets whose pins changed                343             348
=====================================  ==============  ==================

The 21 registers are the 16 count bits, FRAME_DONE, its three hold flops and
the clear register. A first cell list copied every cone back to registers and
ports, 157 gates. The second one stops each cone at a net whose
structure (cells without drive or flavor, buffers passed through) equals a
released net, which left 118 gates. Most of them are the frame-end compare,
which the reference netlist builds otherwise than the released one, the 16-bit
increment and the write decode of the clear register. The 54 gates in front of
the D pins decode reads of 0x008 and 0x00C and writes of 0x00C and add the
count and FRAME_DONE to read data bits 15:0, so the curve table's read
multiplexer and its nets are not touched.

The router rerouted about as many neighbours of the new cells as it routed
changed nets. On the first grade the counter's cells sit among the remap
lanes, next to the frame controller's slot and cycle registers, and the lane
nets that pass them were ripped up and routed again. The pictures
eco/eco1/eco_cells.png and eco/eco1_1188/eco_cells.png show the added cells in
red and the rerouted nets in blue over the released cells (light grey) and the
SRAMs (dark grey).

Before and after
----------------

==========================  ================  ================  ================  ================
figure                      1.0625 released   1.0625 ECO 1      1.1875 released   1.1875 ECO 1
==========================  ================  ================  ================  ================
setup slack, ``func`` SS    +31.1 ps          +31.1 ps          +34.0 ps          +34.0 ps
hold slack, FF              +4.4 ps           +4.3 ps           +7.5 ps           +7.5 ps
static IR drop VSS / VDD    1.74% / 1.23%     1.74% / 1.24%     1.96% / 1.40%     1.96% / 1.40%
power at TT, workload       64.9 mW           64.9 mW           74.3 mW           74.4 mW
placed cells                47,312            47,509            52,041            52,235
longest scan chain          293               304               316               324
window register wires       16.05 um          16.05 um          12.13 um          12.13 um
mutants, all and control    28 of 30, 18/20   28 of 30, 18/20   27 of 30, 18/20   27 of 30, 18/20
==========================  ================  ================  ================  ================

The worst setup paths of both ECOs are the released ones, a lane's R1 slope to
its R2 stage (lane 19 and lane 22). The first grade's worst hold path is
still ``scan_in[20]`` into ``u_reduce_g1.history[6]``, 0.1 ps less than
released. The input delay of a ``clk`` port is referred to a register's clock
pin, and with the new sinks the sign-off's effective SDC names another pin
(``u_reduce_g2.column_inner[4]`` in place of lane 3's ``window_q[6]``), whose
clock arrives 0.4 ps later at FF. The new sinks also load the root buffer, so
the capture clock arrives 0.4 ps later too. The arrival grew by 0.5 ps and the
required time by 0.4 ps, as the hold reports of both sign-off runs under the
release bars show:

==========================  ===========  ===========
``scan_in[20]`` path, FF    released     ECO 1
==========================  ===========  ===========
input external delay        121.2 ps     121.6 ps
data arrival                159.1 ps     159.6 ps
data required               154.8 ps     155.2 ps
slack                       +4.4 ps      +4.3 ps
==========================  ===========  ===========

The grade's worst hold path is the released chain hop ``read_data[28]`` to
``read_data[23]`` of delay-line wrapper 1.

A first run of the script repaired new paths to 5 ps of hold, and on the
1.1875 GHz grade the new chain hop from ``broadcast_q[36]`` into
``frame_count[11]`` came out at +4.5 ps in the router's timing, below the
released +7.5 ps. The script now repairs new paths to 10 ps of hold and 25 ps
of setup. In the router's own timing the grade's worst ECO path, from
``cycle[1]`` through the frame-end compare and the increment into
``frame_count[10]``, stays at +22.4 ps, under the released worst of +27.6 ps
there, with 32 ps of clock skew against it. The sign-off found no path below
its released worst of +34.0 ps.

Sign-off
--------

Both configurations gave SIGNOFF PASS with 30 checks passed; antenna, levels
and faults do not apply, and the record check wrote the figures that
runs/signoff.csv now holds. Lines of the reports:

::

  PASS  frozen       9 of 9 items passed
        note: clock_tree: frozen.except allows 21 changes
  PASS  goals        9 of 9 items passed
     cells_added : 197 (at most 230)
     nets_rerouted : 634 (at most 800)
  PASS  equiv        6 of 6 items passed
  SIGNOFF PASS callanderine_ltm_eco1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS callanderine_ltm_1188_eco1: 30 passed; not applicable: antenna, levels, faults, record

The first sign-off of the first grade's ECO failed on four checks, which led
to the fixes above. The new registers had been named without the backslash
that the layout puts before each bracket, so the extraction's and the power
run's netlist did not match (57 nets partly extracted, power and IR not run),
and the copied cones met 14 AXI4-Lite input ports directly instead of behind
their input buffers. A bench of 13 runs also exceeded the sign-off's limit of
12, so the FRAME_COUNT strobe checks were folded into the ``frame_done`` run.

Project checks
--------------

=====================  ===================================  ===================================
check                  1.0625 GHz ECO 1                     1.1875 GHz ECO 1
=====================  ===================================  ===================================
``checks``             scan shift through 32 chains of      scan shift through 32 chains of
                       9,301 flops; four-state reset on     9,932 flops; four-state reset on
                       RTL and netlist; SLVT 3.1%           RTL and netlist; SLVT 4.0%
``window-wires``       300 registers, 16.05 um at most      300 registers, 12.13 um at most
``tall-frames``        both runs bit exact, FRAME_COUNT     both runs bit exact, FRAME_COUNT
                       checked                              checked
``handoff-check``      92 passed, abstract equal to the     92 passed, abstract equal to the
                       released LEF (215 pins)              released LEF (215 pins)
``counter-proof``      both engines pass, 3 mutants caught  the same units, the same result
=====================  ===================================  ===================================

Two more mutant draws on the first grade's ECO (seeds 2 and 3) probed the new
logic. Seed 3's mutant 6, the write decode of 0x00C with address bit 7 held at
0, survived the bench of 719a639, because no write went to 0x08C. The ``axil``
run of 5caf249 writes and reads every unmapped address one bit away from
0x00C and catches it (``signoff run ... --only mutants --seed 3``).

The sign-off reports only the worst path of each check, so ``make ECO=1
timing-excerpt`` (part of each ECO's ``make signoff`` after release 1.2) times
the ECO's final database with the sign-off's own parasitics and lists the
worst paths through the cells that the ECO added, which are the cells that the
released final DEF does not place (197 and 194). Run on the build of the
release 1.2 checkout:

==============================  ====================================  ====================================
worst path through added cells  1.0625 GHz ECO 1                      1.1875 GHz ECO 1
==============================  ====================================  ====================================
setup, ``func`` SS              +194.2 ps, ``slot[0]`` to             +43.9 ps, ``slot[8]`` to
                                ``frame_count[15]``                   ``frame_count[15]``
hold, ``func`` FF               +12.3 ps, chain hop from              +14.2 ps, chain hop from
                                ``frame_done_hold[2]``                ``frame_done`` to ``frame_count[3]``
released worst, setup / hold    +31.1 / +4.4 ps                       +34.0 / +7.5 ps
==============================  ====================================  ====================================

The grade's worst ECO path is the frame-end compare and increment, which the
router's own timing put at +22.4 ps. It has 9.9 ps more than the grade's
released worst in the sign-off's parasitics. Every new chain hop keeps at
least 12.3 ps of hold, so the restitched chains are not the thin ones. The
excerpt stops with an error when no cell was added, which a run given the
ECO's own DEF as the released one showed.

Not checked: a placement of the counter outside the lane area, which would
likely reroute fewer neighbours.
