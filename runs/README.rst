Runs
====

This table lists every run that decided something. Each has a record beside
this file. Slack is at the slow corner with the ``func`` constraints, in ps,
and a dash means that the stage does not give the figure.

=======================================  ==================  =======  =======  =====  ===========  ===  ==============================
record                                   stage reached       WNS      TNS      hold   overflow     DRC  area
=======================================  ==================  =======  =======  =====  ===========  ===  ==============================
``trial_synthesis.rst``                  synthesis           0        \-       \-     \-           \-   5,725.6 um2 cells, 38,340 cells
``place_first_netlist.rst``              global placement    -4.7     -11.6    \-     6 tracks     \-   53.9% of a 40,468 um2 core
``power_grid_density.rst``               global placement    -20.2    -31.3    \-     1 track      \-   53.9% of a 40,468 um2 core
``synthesis_margin_and_broadcast.rst``   global placement    -11.4    -11.4    \-     \-           \-   6,002.0 um2 cells, 39,732 cells
``first_full_pass.rst``                  whole sign-off      +31.1    0        +4.4   0            0    7,314.8 um2 cells, 54.9% of the core
``tall_frames.rst``                      RTL simulation      \-       \-       \-     \-           \-   \-
``release_1_0.rst``                      release             +31.1    0        +4.4   0            0    7,314.8 um2 cells, 54.9% of the core
``release_1_0_1.rst``                    release             +31.1    0        +4.4   0            0    7,314.8 um2 cells, 54.9% of the core
``grade_1188_rtl.rst``                   global placement    -1.5     -8.8     \-     0 tracks     \-   6,596.0 um2 cells, 54.6% of the core
``grade_1188_signoff.rst``               whole sign-off      +34.0    0        +7.5   0            0    56.5% of the core
``release_1_1.rst``, 1.0625 GHz          release             +31.1    0        +4.4   0            0    7,314.8 um2 cells, 54.9% of the core
``release_1_1.rst``, 1.1875 GHz          release             +34.0    0        +7.5   0            0    7,947.4 um2 cells, 56.5% of the core
``eco1.rst``, 1.0625 GHz                 whole sign-off      +31.1    0        +4.3   0            0    7,337.7 um2 cells, 55.0% of the core
``eco1.rst``, 1.1875 GHz                 whole sign-off      +34.0    0        +7.5   0            0    7,970.6 um2 cells, 56.5% of the core
``release_1_2.rst``, 1.0625 GHz ECO 1    release             +31.1    0        +4.3   0            0    7,337.7 um2 cells, 55.0% of the core
``release_1_2.rst``, 1.1875 GHz ECO 1    release             +34.0    0        +7.5   0            0    7,970.6 um2 cells, 56.5% of the core
``eco1_revision.rst``, 1.0625 GHz        whole sign-off      +31.1    0        +4.7   0            0    7,339.0 um2 cells, 55.0% of the core
``eco1_revision.rst``, 1.1875 GHz        whole sign-off      +34.0    0        +7.5   0            0    7,970.5 um2 cells, 56.5% of the core
``release_1_2_1.rst``, 1.0625 GHz ECO 1  release             +31.1    0        +4.7   0            0    7,339.0 um2 cells, 55.0% of the core
``release_1_2_1.rst``, 1.1875 GHz ECO 1  release             +34.0    0        +7.5   0            0    7,970.5 um2 cells, 56.5% of the core
``low_power_trial_synthesis.rst``        synthesis           \-       \-       \-     \-           \-   5,838.4 um2 cells, 36,592 cells
``low_power_placement.rst``              global placement    +20.8    0        \-     0 tracks     \-   53% of the core
``low_power_signoff.rst``                whole sign-off      +30.9    0        +2.6   0            0    7,593.5 um2 cells, 55.22% routed
``release_1_3.rst``                      release             +30.9    0        +2.6   0            0    7,593.5 um2 cells, 55.22% routed
``compact_placement.rst``                global placement    +17.3    0        \-     0 tracks     \-   66% of a 33,068 um2 core
``compact_routing.rst``                  final layout        +42.5    0        +5.2   0            0    68.07% of the core routed
``compact_signoff.rst``                  whole sign-off      +51.8    0        +1.9   0            0    7,569.3 um2 cells, 68.07%
``release_1_4.rst``                      release             +51.8    0        +1.9   0            0    7,569.3 um2 cells, 68.07%
``compact_spares.rst``                   whole sign-off      +51.8    0        +4.8   0            0    7,752.7 um2 cells, 69.43%
``release_1_4_1.rst``, 1.0625 GHz ECO 1  release             +31.1    0        +4.4   0            0    7,338.7 um2 cells, 55.0% of the core
``release_1_4_1.rst``, 1.1875 GHz ECO 1  release             +26.9    0        +7.5   0            0    7,970.6 um2 cells, 56.5% of the core
``release_1_4_1.rst``, revision          release             +41.4    0        +5.7   0            0    7,476.0 um2 cells, 55.31% routed
``release_1_4_1.rst``, derivative        release             +28.1    0        +6.3   0            0    7,472.9 um2 cells, 68.59%
=======================================  ==================  =======  =======  =====  ===========  ===  ==============================

The two records of the 1.1875 GHz grade and its rows of release 1.1 and ECO 1
(releases 1.2, 1.2.1 and 1.4.1) time it at 842 ps, and the rest at 941 ps.
The rows from ``low_power_trial_synthesis.rst`` to ``release_1_3.rst`` are the
clock-gated revision of the 1.0625 GHz grade, the rows from
``compact_placement.rst`` to ``release_1_4.rst`` its compact derivative, and
``compact_spares.rst`` the derivative's base with spare cells, which is not
released. The revision's trial synthesis states no estimate of slack, and the
derivative's routing row gives the flow's own timing of the final layout.
The rows of release 1.4.1 are the four layouts with the STATUS read fix.
The WNS of synthesis is its own estimate of the layout. Hold is not timed
before the clock tree is built, and is at FF once it is. The figures of the
whole sign-off are from extracted parasitics with 5% OCV, and its DRC count
leaves out the rule classes that stock blocks break too.
