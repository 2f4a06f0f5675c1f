Callanderine-LTM design review
==============================

The plan was reviewed against the requirements before design work began, in
three readings: ordinary operation, limits and errors, and budgets. A second
reading of the plan against the requirements followed. Each finding below
names the case that failed, the change that was made, and the test or run
that covers it. The specification
(Callanderine-LTM specification) and the interface description
(Callanderine-LTM interface) hold the resulting rules.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The level memories held 72,900 bits of rows in 65,536, and fixed coefficient-row slots were overwritten before they were read.
     - Level-1 and level-2 rows are computed when the O row that uses them is made, so no coefficient row is stored. One memory word is one column of every kept row: 252 of 256 bits at level 1, 120 of 128 at level 2.
     - Workload run over back-to-back frames, bit exact; the ring assertions in the level memories, which check that a ring slot being written is not read in the same slot, and the O2 ring assertion, which checks that every O2 row goes to a free slot and every O1 row reads the O2 rows it needs (Callanderine-LTM verification, section Assertions).
   * - DR-2
     - high
     - At 13 lanes a pixel takes three cycles, which misses the throughput and latency goals and the static schedule.
     - 25 lanes are built. The lane count is judged by the trial synthesis; 13 lanes would need a new schedule and new goals.
     - Trial synthesis record in runs/; the workload run's cycles_per_kpixel and latency_cycles.
   * - DR-3
     - high
     - A curve update that straddles a TUSER runs a frame on a half-new curve set, and a refused window after the flush left no time to write.
     - Curve writes are accepted only while no frame is in flight. CURVE_UPDATE brackets an update and forces bypass while set.
     - Bench run curves: a write at the last in-flight edge refused, one at the first idle edge accepted, a TUSER during an update bypassed.
   * - DR-4
     - high
     - Flat-topped curves on a bright peak drive O1 past 14 bits, so the output wrapped.
     - Every intermediate width is derived from its range: L 13 bits, O2 14, O1 15, O0 16.
     - Case bright_peak in tests/cases, bit exact; the model asserts the widths on every frame.
   * - DR-5
     - medium
     - READY stayed high two cycles into reset, and a TUSER in the first cycle after release was dropped with no status.
     - The reset interval is defined edge by edge at the pins; handshake outputs are gated by the synchronized reset; the first cycle after release takes traffic.
     - Bench runs reset_core and reset_axil, each in mid-traffic, with an access inside the synchronizer delay and one in the first cycle after release.
   * - DR-6
     - medium
     - A height of 8 leaves G2 two rows, so the mirror read a row that does not exist, and mirroring G0 rows at the bottom differs from mirroring at each level.
     - Heights are multiples of 8 and at least 16; an illegal height drops the frame with a status bit; every level mirrors its own rows.
     - Bench run errors (heights 8, 20, 0 and 16); case bottom_border, bit exact.
   * - DR-7
     - medium
     - A four-line access schedule does not repeat, so two streams could meet on one macro.
     - The delay line uses a 171-word line pitch and fixed stream phases; level memories have fixed access phases over the whole slot.
     - The one-access assertion in every memory wrapper, live in every bench run.
   * - DR-8
     - medium
     - Skew between clk and axil_clk at the pins eats the hold slack of the crossings.
     - A 25 ps allowance is added to the uncertainty between the clocks in both directions, and the clocks are declared related.
     - Timing and crossings checks of the whole sign-off run of release 1.0 on commit 98d5c35 (run record: Release 1.0), both passed. The worst register paths between the clocks, with the allowance in the uncertainty: setup +284.6 ps (``axil_clk`` to ``clk``) and +566.2 ps (``clk`` to ``axil_clk``) at SS, hold +17.0 ps (``axil_clk`` to ``clk``) and +35.9 ps (``clk`` to ``axil_clk``) at FF.
   * - DR-9
     - low
     - The macros' 50 ps hold time misses at FF on every macro input.
     - Hold buffers on every macro input are budgeted in the 14 um channels.
     - Hold at FF in the whole sign-off run of release 1.0 on commit 98d5c35 (run record: Release 1.0): every one of the 644 macro data, address and enable inputs is met, the worst by +14.4 ps (``u_lvl_b`` write data).
   * - DR-10
     - low
     - The west macro block is 89 um wide, not 76.
     - The floorplan is derived from the synthesized area (Callanderine-LTM floorplan).
     - Floorplan check in CI (macro positions, channels, utilization).
   * - DR-11
     - medium, not changed
     - The sign-off cell limit lets 150,000 cells pass.
     - Not changed: the limit is a ceiling. The planned 50,000 placed cells are tracked in runs/ and the README.
     - Trial synthesis record; placed cell count in the README's table of targets.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - With whole samples packed in row words, the level-1 rows needed 536 words of 512.
     - Fixed by the column-word layout of DR-1: the level-1 memory holds a 15-row G1 ring, a 2-row O1 store and a 3-row O2 ring in 256 words, with no packing across words.
     - Workload run, bit exact; the ring assertions.
   * - R2-2
     - high
     - A refused curve write during an update, or an axil_rst_n after part of an update, left a half-written set that the next frame used.
     - CURVE_UPDATE resets to 1, and a refused curve write sets CURVES_INVALID, which forces bypass until an update is started again while idle.
     - Bench run curves: a write refused during an update sets CURVES_INVALID and frames bypass until the update is redone; bench run reset_axil: CTRL returns to 0x2.
   * - R2-3
     - medium
     - The reset pins had no input delay, so a reset released near a clock edge could end one cycle late and drop the first frame.
     - Both resets are synchronous inputs of their clocks, with input delays in the func SDC and no false path; the integration notes state the requirement.
     - The constrained and sdc checks of sign-off; bench runs reset_core and reset_axil at exact edges.

Speed grade review
------------------

The plan for the 1.1875 GHz grade was read against the requirements before
its RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SG-1
     - high
     - A target of the grade that is still missed would make the grade's release run impossible, since the release bars allow no open item.
     - The grade is released only from a run that passes every check of its own configuration; a grade that missed would be carried as not signed off, with only that row pending.
     - The release run of both configurations on one clean checkout (run record Release 1.1); the grade's sign-off passed with no pending row.
   * - SG-2
     - high
     - The outline is fixed, and about 620 um2 of cells take the first grade's core from 53.0% to 54.5% at the floorplan.
     - Logic was moved across the existing registers before any was added, and each change was synthesized against the core. The grade starts at 54.6%, 640 um2 above the first grade, and routes at 56.5%.
     - Trial synthesis table in the run record 1.1875 GHz grade: release 1.0 at 842 ps and the grade's RTL; the floorplan and scan check on the grade's floorplan and placed databases at its own 54.6% (54.55% at the floorplan), in CI and in ``make GRADE=1188 signoff``; the sign-off's size check on the first grade's outline.
   * - SG-3
     - high
     - The level-1 memory has no free cycle modulo 4, so an added engine stage would move an O1 write onto the base read.
     - No stage was added: the engine keeps E0 to C, every memory access keeps its cycle in Pipeline offsets, and the latency stays 29,731 cycles.
     - The wrappers' one-access-a-cycle assertions and all nine bench runs on the grade's RTL at 0.842 ns; the latency goal of exactly 29,731 cycles in the grade's sign-off.
   * - SG-4
     - high
     - The first grade's design file carries its periods, which set the bench's clock and the power workload, and a parameter or define in the shared RTL would reach the locked bench.
     - The grade has its own design file at 0.842 and 1.684 ns and copies of the five changed units under their module names in grade_1188/rtl; the released files are not edited.
     - The grade's power check (workload at 0.842 and 1.684 ns, as signed off); the first grade's final DEF checksum against release 1.0's in the release run.
   * - SG-5
     - medium
     - Placed timing within 5% of the period is too loose for this grade, and the set's own extraction reads about 5 ps less setup than the sign-off's.
     - The grade was placed until its slack was within 1.5% of the period, and it was closed with enough setup slack that the set's flat timing meets too.
     - Placed slack of -1.5 ps (``make GRADE=1188 place``); ``make GRADE=1188 handoff-check``, where the set's flat setup at SS is +27.65 ps.

ECO 1 review
------------

The plan for ECO 1 (FRAME_DONE and FRAME_COUNT on both released grades) was
read against the requirements before its patch and script were written.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - EC-1
     - high
     - ``status_clear`` reaches the core one and two ``clk`` edges after the clear is judged, so a FRAME_DONE set at the end edge in the same logic as bits 0 to 5 is wiped by a clear judged while the frame is still in flight, on either phase of ``E0``.
     - FRAME_DONE has a clear register of its own, and three hold flops hold off the first edge of its clear for the two edges after the set and the second edge for three, so a clear judged at or before ``E_end`` never wipes it, and one judged later acts on its first edge (specification, section ECO 1). Release 1.2 held off both edges for three, which left a STATUS read taken with a clear judged at ``E_end + 1`` one edge late; release 1.2.1 corrects it.
     - Bench run frame_edges: clears and reads at every offset from two edges before to two edges after ``E_end``, for ``E_end`` on and between ``axil_clk`` edges, with STATUS reads taken at the same edge as six of the clears, on both grades' RTL and in each ECO's sign-off.
   * - EC-2
     - high
     - Copying whole cones pulls the curve table's read multiplexer, several hundred cells and the 768 curve nets that feed the broadcast, into the patch.
     - Only the 22 new registers are copied with their cones, and a cone stops at any net of the same structure in the released netlist. The read data and the responses are edited in front of their D pins.
     - The cell list (207 and 190 cells) and the frozen figures against the targets in the run records of ECO 1; the sign-off's equivalence of each ECO's layout with the resynthesized patched RTL.
   * - EC-3
     - medium
     - The locked tall-frame bench expects STATUS without FRAME_DONE, so it fails on the patched RTL unless patched too.
     - The tall-frame bench is patched like the sign-off bench (``eco/eco1_tall_frames.patch``) and checks FRAME_DONE and FRAME_COUNT at the end of each run. The released configurations keep the locked files unpatched.
     - ``make ECO=1 tall-frames`` and ``make GRADE=1188 ECO=1 tall-frames`` in each ECO's ``make signoff``; the unpatched benches in the released configurations' sign-off.
   * - EC-4
     - medium
     - Each configuration must include the locked limits of its own name.
     - ``signoff/callanderine_ltm_eco1.toml`` and ``signoff/callanderine_ltm_1188_eco1.toml`` include the two ECO limits files, copied from the lock.
     - The lock check of both ECO configurations, in CI and in each whole sign-off.
   * - EC-5
     - medium
     - The counter's wrap and upper bits cannot be reached in simulation (65,536 frames of at least 46,336 cycles).
     - A SymbiYosys proof from a free start state covers the wrap, the reset and the read path, and three mutants (saturation at 0xFFFF, bit 16 of the read data, a count in reset) must fail it.
     - ``make ECO=1 counter-proof``, in CI and in both ECOs' ``make signoff``.

Clock-gated revision
--------------------

The plan for the clock-gated revision of the 1.0625 GHz grade (release 1.3)
was read against the requirements, the released RTL, the ECO 1 patch and the
released power figures before its patch and flow were written.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CG-1
     - high
     - No register has an asynchronous reset, so a register behind a gate is reset only if the gate passes an edge in reset. Gated by its load enable alone, ``frame_count`` keeps 3 through an ``rst_n`` and 0x00C reads 3 after it, and HEIGHT keeps 0x438 through an ``axil_rst_n`` while ``curve_update`` stays 0, so the frames after it run without the forced bypass.
     - A bank with a synchronous reset is gated by its load enable or its reset (specification, section Clock-gated revision).
     - Runs ``reset_core_values`` and ``reset_axil_values`` (reads of every register's reset value after ``rst_n`` alone and after ``axil_rst_n`` alone, in mid-traffic, with an access in the first cycle after each reset) on the revision's RTL and final netlist in ``make LOW_POWER=1 signoff``, with two seeded faults that each must fail them; the sign-off's four-state reset check and ``make LOW_POWER=1 xcheck`` on the revision.
   * - CG-2
     - medium
     - Loading the window registers only on cycles that carry a coefficient loses their shifts (level 1 at ``cycle[1:0] = 3``, level 2 at ``cycle[2:0] = 3``) and each row's three priming shifts, so no frame is bit exact.
     - Each bank is gated by its own load condition as the RTL writes it. Only the engine's lane, blur and coefficient stages, which loaded on every edge, get the valid of their stage as a new enable.
     - The locked bench and both tall-frame runs, bit exact on the revision's RTL in its sign-off; ``make LOW_POWER=1 low-power-engine-proof``, which proves the changed engine equal to the released one on every cycle that carries a coefficient.
   * - CG-3
     - medium
     - Gating the SRAM clocks by their enables lowers the reported total by 16.55 mW only because the views charge 1.345 pJ on every edge whatever the enable, so a goal on the total would be met by a property of the model.
     - The SRAM clocks stay ungated, and the goal is on standard-cell power (``cell_power_mw``, at most 20.0 mW).
     - The revision's sign-off with ``cell_power_mw`` against its goal, and the power table by group in the run record of the revision's sign-off.

Compact derivative
------------------

The plan for the compact derivative of the clock-gated revision (release
1.4) was read against the smaller outline, the macros' sizes and the
revision's placement before its floorplan was written.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CD-1
     - high
     - East of ``u_dly2`` the core is about 83 um wide and 203 um tall. ``u_lvl_a`` and ``u_lvl_b`` with halos take 172 um of the level column, so ``u_lvl_c`` (44 um) cannot join them. An engine 92 um tall at 60%, over a south band of 86 um for ``u_win0``, leaves 25 um under the north pins for about 2,000 um2 of register file and curve table cells (92%), and the stack needs 221 of the 203 um. The average of 47% hides this, because about 8,000 um2 of the free area lies in the west channels and over the delay block.
     - The floorplan document gives the height budget of the strip east of ``u_dly2`` before the first placement (south band 85.04 um, engine 74.25 um in five bands of 55 rows, control region 44.02 um), places ``u_lvl_c`` against the north edge a channel west of the level column with the reason, and shows the width budget of the south band, which holds two macros (Callanderine-LTM floorplan, section The compact derivative).
     - The floorplan document's budget; ``make COMPACT=1 floorplan-check`` (macros upright inside the core, halos and gaps free of cells, every lane register inside the engine's region, seen failing on a copy with one register moved out); the placement record with the density and routing use of each region (run record: Floorplan and placement of the compact derivative).
   * - CD-2
     - low
     - The north edge carries 106 AXI4-Lite pins and ``clk``, ``axil_clk``, ``rst_n`` and ``axil_rst_n``, 110 in all, not 106.
     - The north pins take the whole north edge in the released order, 110 pins from 1.164 to 163.692 um at a least pitch of 0.096 um.
     - ``make COMPACT=1 compact-pin-order`` on the derivative's LEF (every pin on its released edge in the released order), seen failing on copies with two neighbouring pins swapped, a pin moved to another edge and a pin deleted; part of ``make COMPACT=1 handoff-check``.
   * - CD-3
     - low
     - The engine's span from ``u_dly2`` to the level column's pin strip narrows only by the core's 19 um, not to the 56 um first stated, so an engine planned at 56 um would be about 12 um taller than needed.
     - The engine's register columns take 54.83 um from ``u_dly2``'s halo to the 12 um strip beside ``u_lvl_a``, and its region is 66.83 um wide to that memory's halo. The one-bit registers stand under other columns, so the tiles of 10.97 um hold every lane. The reserve of the height budget is 0.98 um under the halo of ``u_lvl_c``.
     - The floorplan document's budget; the bit-slice stage's log (``engine array 79.18 86.40 to 134.01 160.65 um, tiles 10.97 x 14.85 um, bands of 55 rows``) and the placement record.

Spare cells and ECO 2
---------------------

The plan for the base with spare cells and for ECO 2 on it (built at commit
7271511, not released) was
read against the derivative's final layout, its clock tree and chains, and
ECO 1's record before the stage scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SP-1
     - high
     - The ECO is routed incrementally with M6 to M9 held. ECO 1 rerouted 634 nets where 343 had changed pins, because the router moves neighbouring nets and clock trunks even when they are fixed, and wires land on M6 and M7.
     - Every unchanged net is held as special wiring in a scratch layout, only the changed nets are routed, on M2 to M5, and their wiring is spliced into the patched layout. A net that the ECO would tap and that has wiring on M6 or above is not tapped, because its new wiring would lose those shapes. Its driver is copied into the ECO's logic on spares.
     - The ECO's ``[frozen]`` check with ``base_layers`` and M6 to M9 held and its ``nets_rerouted`` goal; ``make COMPACT=1 ECO=2 eco2-held-check`` with seven spoiled copies; the ECO's run record.
   * - SP-2
     - high
     - With every spare flop on ``clk``, the FRAME_ERROR clear flop would take the AXI4-Lite inputs 940 ps after the ``axil_clk`` edge and capture them 941 ps later. Bit 10 is in byte 1, so its clear also needs WSTRB bit 1.
     - Modules in the control region carry flops of both clocks on free-running leaves of each. The clear is registered on ``axil_clk`` from a write to STATUS with WSTRB bit 1 and data bit 10.
     - The ECO's sign-off timing in both modes; the ``frame_error`` bench run with clears under WSTRB bit 1 alone and bit 0 alone.
   * - SP-3
     - medium
     - FRAME_DONE is set one edge before ``E_end``, while status bits follow their causes by two edges, so causes at ``E_end - 2`` and ``E_end - 1`` reach no register by ``E_end``, and a TLAST with pixel (0, 0) at ``E0`` fell outside the frame.
     - Causes count from ``E0`` to ``E_end - 1``. A valid pixel at the last two edges is a cause by itself and goes into FRAME_ERROR's set directly, from a copy of TVALID and from the pin.
     - The ``frame_error`` bench run: causes at ``E0`` and at each of ``E_end - 3`` to ``E_end - 1`` on both phases of ``axil_clk``, with reads at ``E_end`` and ``E_end + 1``.
   * - SP-4
     - medium
     - A spare flop stitched by location can become a chain's first flop with D tied low, whose !D*SE arc made the revision's shift model 7.0 ps pessimistic, beyond the 5 ps hand-off tolerance.
     - A spare flop goes in after a flop whose chain goes on, so it is never a chain's first or last flop.
     - The base's hand-off check at 5 ps on both sides; its scan shift run through every chain of its final netlist; the spare report, which names the flop before each spare.
   * - SP-5
     - low
     - The ``[frozen]`` placement check sees only moved and removed cells, so a resized released cell (a ``scan_en`` buffer upsized for the spare flops' SE loads) would pass unseen.
     - No released cell moves, is resized or changes master, the stage stops if one does, and the hold repair of the new hops runs with every released cell and every other net dont_touch, so it can only add buffers.
     - The base's ``[frozen]`` figures against its goals of 0 cells moved and 0 resized; the base's electrical check.

STATUS read with a clear
------------------------

The fix of the STATUS read taken with a clear of bits 0 to 5 was read against
the interface description, ECO 1's stage and the flows of the revision and
the derivative before its patches were written.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - A read accepted with a clear at ``j`` samples at ``j + 2``, between the clear's two ``clk`` edges, so a cause sampled at ``j - 1`` read set with the clear and clear at the next read.
     - The read multiplexer returns bits 0 to 5 with ``status_clear_q`` applied, which holds the clear from ``j`` to ``j + 2``.
     - Bench run ``status_read``: causes of each bit at ``j - 2``, ``j - 1`` and ``j`` on every phase that the stream allows, the read with the clear compared with a read at ``j + 6``; its eight cases at ``j - 1`` fail without the fix. It runs in each configuration's bench and sign-off.
   * - SR-2
     - medium
     - A mask that stayed on after ``j + 2``, or one taken from the core's copy of the clear, would hide a cause sampled at ``j`` that survives the clear.
     - The mask is the ``axil_clk`` register itself, so a read that samples after ``j + 2`` sees the core's bits unmasked.
     - The ``status_read`` cases at ``j``, whose later read must show the bit set.
   * - SR-3
     - medium
     - The revision and the derivative have no ECO stage, so the fix changes their layouts, and the derivative's setup margin and hold are those of a new run.
     - Both are laid out again by their own flows and signed off under their own configurations, and their release layouts are rebuilt at their release commits.
     - The revision's and the derivative's sign-off runs and run record (run record: Release 1.4.1).
   * - SR-4
     - medium
     - ECO 1's stage edits the read data in front of the D pins, so the fix adds cells to the ECO and must stay within its targets of 230 cells and 800 nets.
     - One NAND2 of the STATUS read decode and one OA21 a bit, placed and routed by the ECO stage with every released cell locked.
     - Each ECO's sign-off goals and ``[frozen]`` check.

