Tall frames
===========

The sign-off bench sends frames of at most 32 lines, so every line counter,
slot counter and ring of the block runs only over its lowest values there. A
camera frame has hundreds to thousands of lines, and HEIGHT allows up to
4,088. ``make tall-frames`` closes that gap with a testbench of its own
(``tb/tall_frames_tb.sv``) and frames that ``model/make_tall_frames.py`` writes
with the reference model into ``build/tall/data`` at run time. It is not part
of the sign-off bench, which must stay within its time budget.

The run recorded here was made on commit baffcf6, with simulation-only
assertions uncommitted in six RTL files of the working tree. Those assertions
were active, and none fired.

Runs
----

The target makes two simulator runs. Each frame follows the one before it at
exactly the minimum blanking of 29 lines and 256 cycles (Callanderine-LTM
integration notes, section Frame timing), so its TUSER pixel is offered at the
first edge at which the block may accept it.

``max_height``
   One frame of 4,088 lines, then a 16-line frame. HEIGHT is rewritten to 16
   while the tall frame is in flight. The short frame fixes the end of the tall
   one to the exact edge.

``back_to_back``
   Two different frames of 1,088 lines.

Both runs load a curve set through the AXI4-Lite port and enable it, so every
frame runs on the curves. ``max_height`` uses a drawn set of falling slopes
with chained offsets, and ``back_to_back`` uses the contrast set of the
workload cases. The images are seeded and hold a luma sweep down the frame,
blobs, slanted bands, stripes and checkers, fine noise everywhere, coarse noise
in a few bands and strong rows at both borders. Every curve is selected, and
98.5% to 99.9% of the output pixels differ from the output with identity
curves.

The bench compares every output pixel, TUSER and TLAST with the model at the
edge where it is due, ``E0 + 29,731 + 1024 y + 2 x`` (Callanderine-LTM
specification, section Pipeline offsets), and requires all four outputs to be 0
at every other edge. It also reads STATUS at these points:

* 4,000 edges into each frame, where it must read BUSY alone, which shows that
  the frame runs on the curves with no fault,
* at the last edge of each frame in flight, where BUSY must still read 1,
* after the last frame, where it must read 0.

Results
-------

Both runs passed. The ``max_height`` run ended with these lines, wrapped here::

   FRAME 0 PASS: 4088 lines, 2093056 of 2093056 pixels checked, 0 mismatches, 0 extra outputs,
     latency 29731 cycles, 2000.0 cycles per kpixel, next TUSER after 4216064 cycles (2014.3 per kpixel)
   FRAME 1 PASS: 16 lines, 8192 of 8192 pixels checked, 0 mismatches, 0 extra outputs,
     latency 29731 cycles, 2000.0 cycles per kpixel
   tall-frames: max_height simulated 4263135 cycles in 4.3 s wall

The latency is measured from the edge that accepts the TUSER pixel to the edge
at which the next stage samples the first output pixel. Every other pixel was
checked at the same offset. Cycles per kpixel are taken over the output stream
of the frame, and the figure in parentheses counts from one TUSER to the next,
with the blanking.

==============  =====  ======  ==========  =======  ========  ===========  ==========
run             frame  lines   cycles in   latency  cycles    with         bit exact
                               flight               per       blanking
                                                    kpixel
==============  =====  ======  ==========  =======  ========  ===========  ==========
max_height      0      4,088   4,216,064   29,731   2,000.0   2,014.3      yes
max_height      1      16      46,336      29,731   2,000.0   \-           yes
back_to_back    0      1,088   1,144,064   29,731   2,000.0   2,053.8      yes
back_to_back    1      1,088   1,144,064   29,731   2,000.0   \-           yes
==============  =====  ======  ==========  =======  ========  ===========  ==========

==============  ===================  ==================
run             cycles simulated     simulator wall time
==============  ===================  ==================
max_height      4,263,135            4.3 s
back_to_back    2,288,863            3.1 s
==============  ===================  ==================

The simulator was held to four threads. Its wall time for ``max_height`` varied
between 4.3 s and 9.1 s in repeated runs on the shared machine. The model took
23.9 s and 5.6 s to write the two runs' data, with a peak of 3.0 GB, and the
whole target took 39 s from an empty ``build/tall``. The same testbench built
with Verilator 5.046 gave the same frame lines in 16 s and 8 s, after a
10 s build.

The table below compares what the tall runs reach with the highest values of the
sign-off bench. The ring sizes are those of the specification (section
Memories), and a turn is a full pass through the ring within one frame.

=========================  ========================  ========================
counter or ring            sign-off bench (H = 32)   max_height (H = 4,088)
=========================  ========================  ========================
line slots of a frame      61                        4,117
cycles of a frame          62,720                    4,216,064
delay line, 35 lines       no turn                   116 turns
G1 ring, 15 rows           1 turn                    136 turns
G2 ring, 7 rows            1 turn                    146 turns
G3 ring, 3 rows            1 turn                    170 turns
O2 ring, 3 rows            2 turns                   340 turns
=========================  ========================  ========================

Checks on bad inputs
--------------------

Each failure below ended the simulator with exit 1 and ``BENCH FAIL`` as its
last line.

* In a copy of the data, the lowest bit of the expected pixel (300, 4080) of
  the 4,088-line frame was flipped (``7ca`` to ``7cb``). The bench reported
  ``frame 0 pixel (300,4080) at edge 4208973: want data 7cb ..., got valid 1
  data 07ca`` and failed frame 0 with 1 mismatch.
* With bit 11 of the last expected pixel of the second 1,088-line frame
  flipped, ``make tall-frames TALL_DIR=build/tall_makefail`` failed with
  1 mismatch in that frame.
* A frame file one line short, an expected file one line long and an illegal
  ``+height0`` each ended as a bench error before the first edge.
* In a copy of the RTL, the digit sum that reduces a G1 row number modulo 15
  was cut to its two lower digits, which is wrong only for slots of 512 and
  above. All eight runs of the sign-off bench passed on that copy. The tall
  runs failed from output row 484 on, with 144,958 mismatches in the
  4,088-line frame and 36,361 and 32,862 in the two 1,088-line frames.

What the run does not show
--------------------------

Only the RTL was simulated. No netlist ran a tall frame. Only heights of 16,
1,088 and 4,088 lines were run, each with one image, and each run with one
curve set. Bypass frames, input faults (missing, extra or misplaced pixels
and flags), resets and refused curve writes were not tried at these heights,
and the blanking was never longer than the minimum. The cycles per kpixel
with blanking come from the planned TUSER edges. The exact end is checked only
for frames that another frame follows.
