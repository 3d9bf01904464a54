layers-01: global-route layer adjustments against detailed-route markers
========================================================================

route-01's repaired global-route database was routed globally again with adjustments of 0.65 on M2, 0.5 on M3
and 0.3 on M4 to M7, in place of a flat 0.3, and then detailed-routed for two iterations (the router's
iterations 0 and 1) on 12 threads, with the same netlist and placement as route-01. The machine was shared
with other runs, so the times are not comparable with route-01's.

=====================================  =====================  =====================
Figure                                 route-01 (0.3)         layers-01
=====================================  =====================  =====================
Global-route usage                     26.9%                  32.7%
M2 / M3 / M4 usage                     41.9 / 39.0 / 31.5%    51.0 / 44.7 / 42.6%
Wirelength                             718,262 um             741,584 um
Overflow                               0                      0
Markers after iteration 0              19,732                 15,856
Markers after iteration 1              2,983                  1,972
Peak memory                            30.8 GB                30.3 GB
=====================================  =====================  =====================

The adjustments removed a third of the markers left after two iterations, for 3% more wire. Of the 1,972
left, 731 are end-of-line keep-outs, 522 metal spacings and 115 shorts, and 847 lie on M2 and 473 on M3.
Grouped by the nets that they touch, 990 are in the four accumulator banks and 349 on the supplies, so the
banks' fence, packed to 55%, is where the router struggles most. The adjustments went into the flow with
route-02. Lowering the accumulator fence's density is the next change for routability and has not been tried.
