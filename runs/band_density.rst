=========================================
Run record: placement density of the band
=========================================

1 Cause
=======

The routed block of commit c5307f3 (run route-5) left the east end of the
logic band, about 500 um, and the corner east of BB3 without cells, while
global route still found 18 cells over capacity after repair. The placer's
target density was a fixed 0.60, and the band's utilization at placement is
35.9%, so the timing-driven pass packed the logic into about 60% of the band
and pulled it towards the west pins. The congestion report of route-5 shows
where that hurt: eight of the 18 cells lie in one cluster at x = 2,059 to
2,095 um and y = 295 to 389 um, among the rate controller's and the CSR's
cells, and four more over the demapper near x = 886 to 1,001 um.

2 Fix
=====

The flow now takes both figures from the band's own utilization (commit
4267421). Placement counts the cell area over the row area and sets the
target density 0.10 above it, which leaves room for the port, repair and
clock buffers that follow (0.46 on this netlist). The unit regions fill the
band at its utilization plus 0.035, so they still span the whole band (38%,
as before). The change was judged at global route on the RTL of c5307f3,
and then routed and timed by the sign-off command's timing group (run
route-6, ``signoff run --only timing``).

3 Result
========

The figures of both runs are listed below. Slack is the sign-off command's
at the slow corner (setup) and the fast corner (hold), where the run table
gives the flow's own (+0.630 and +0.663 ns of setup in plan A); wire is the
placed half-perimeter wire length that the detailed placer reports.

================================ ================ ================
Figure                           route-5, c5307f3 route-6, 4267421
================================ ================ ================
Target density                   0.60             0.46
Global route, cells over, first  26               11
Global route, after repair       18               6
Placed wire after placement      3,853,835 um     4,224,548 um
Placed wire after global route   4,115,853 um     4,526,918 um
Router violations                0                0
Design area                      2,505,887 um2    2,519,769 um2
Setup WNS plan A                 +0.149 ns        +0.995 ns
Setup WNS plan B                 +2.227 ns        +1.823 ns
Setup WNS shift                  +6.566 ns        +6.727 ns
Hold WNS, fast                   +0.032 ns        +0.058 ns
core_clk skew                    0.366 ns         0.336 ns
================================ ================ ================

The logic now covers the whole band, the east end and the corner beside BB3
included (``final_4267421.png``). The cluster at x = 2,060 um is gone; of
the six cells left over capacity, each by one track with free tracks beside
it, three lie at the pin edge of OB0 and OB1 (y = 245 um), two at
x = 547 um and one near x = 2,210 um, and the router clears them all. Wire
is 10% longer, which costs some switching power, but the worst setup path of
plan A gains 0.85 ns because the rate controller's and CSR's paths are no
longer detoured round the crowded cells. The worst path of plan A moved
from the CSR's read mux (``u_csr/access_addr[9]`` to ``core_rdata[31]``, 18
stages) to the estimator's D accumulator (``product_step_q[2]`` to
``delta_im_q[30]``, 36 stages of carry chain), whose RTL the estimator change
replaces. Plan B's worst path is the decoder's ``dec_ready`` input into the
output buffer's tag stage, a dec_clk path with the same budget in both plans.

The density is kept at 0.10 above the band's utilization. Nothing else of
the flow changed in these two runs. What was not run on route-6: DRC, LVS,
IR drop and power, which wait for the layout of the final RTL.
