Static drop of the grid (ir-g1)
===============================

The sign-off run on route-d3 measured 8.34% worst drop on VDD (58.4 mV) and 7.78% on VSS against 2.5%, with
80.1 mW at 0.7 V fed at 12 points per rail. A scratch OpenROAD analysis (``analyze_power_grid``) of a copy of that
routed database, with sign-off's layer resistances, each instance's power from its power report and the same feed
points, reproduced 58.4 mV and 25.8 mV average on VDD, and every terminal voltage to the sign-off's. The grid was
then rebuilt on the copy with candidate settings. Making groups of layers nearly ideal located the drop:

==============================  ==========  ===========
layers made ideal               worst (mV)  average (mV)
==============================  ==========  ===========
none                            58.4        25.8
M8, V8, M9                      16.0        0.90
and V6, M7, V7                  11.7        0.36
and M5, V5, M6                  5.5         0.10
==============================  ==========  ===========

Most of the drop was the spreading over M9 and M8 from the bumps, and the worst point was the context register
file ``u_context_store.u_regfile[0]``, which drew 6.2 mW through the one core M5 strap of each net above it.

===============================================  ==============  ==============
candidate (worst drop, average)                  VDD             VSS
===============================================  ==============  ==============
grid of route-d3                                 8.34%, 25.8 mV  7.78%, 18.8 mV
M8 and M9 at 5.4 um                              3.24%, 3.65 mV  not run
and M5 straps at 1.08 um over the macros         2.26%, 3.65 mV  1.99%, 3.38 mV
and M7 pairs in every second period (adopted)    1.90%, 3.05 mV  1.70%, 3.06 mV
and M7 pairs in every period                     1.60%, 2.51 mV  1.53%, 2.79 mV
===============================================  ==============  ==============

The adopted grid takes about 17% of the M7 tracks for power, against 8.6% before and 25% reserved for the SoC.
Feeding each strap along its whole overlap with the 16 um pad instead of at one point gave 1.56% and 1.22%; the
sign-off's points stay at one per strap, as the specification states. These are estimates on the route-d3
database, not sign-off figures, and the new grid was not checked by DRC in this analysis.

The power that sign-off loads on the grid counts each macro twice: the macro's own Liberty power (2.42 mW for a
``fakeram_256x64``) and, on top of it, the specification's 3.0 mW per 256x64 and 1.5 mW per 64x64 for IR analysis.
Without the added figures the old grid's worst drop would have been 43.1 mV on VDD. The figures above keep the
sign-off's load.
