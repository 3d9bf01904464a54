route-06: balanced clock tree and trunk rule, stopped in the ECO's reroute
=========================================================================

route-05 signed off, but its clock tree missed the specification's 30 ps stage budget for local skew
(40.5 ps extracted), and its routed block needed 145 hold buffers on scan inputs and a full reroute after them.
Both came from the same cause. The tree builder balances its own levels but not the clock-gate subtrees against
each other or against the ungated registers. On route-05's tree the gated accumulator rows arrived in steps of
about 15 ps, and neighbouring flops on different branches were up to 50 ps apart at FF on their scan paths.
Over all 7,729 clock pins, route-05's extracted arrivals were 82 ps later than the placement estimate, with a
spread of only 7.4 ps, so the estimate is good enough to balance on.

This run adds the balancing pass after the tree (``flow/cts_balance.tcl``, Clock tree in the specification) and
the tree builder's double-spacing rule on the upper half of the tree's levels (96 nets). It ran ``make all`` in
a fresh clone of commit 163f30d. The build folder started from the stage databases through placement of a clean
checkout's CI run (commit d987d60), which has identical stage inputs, so the flow began at the clock tree.
Before the ECO started, the clone moved to b6ccadf, which lowers the ECO's hold target from 10 to 3 ps and
changes no input of the earlier stages. The session had to end before the ECO's full reroute could finish, so
the run was stopped 31 minutes into it (first iteration 90% done, 7,794 markers) to free the machine for the
CI check. It has no final layout and no sign-off run. Since the run, ``flow/cts_balance.tcl`` has
lost its header comment and is otherwise unchanged.

The balancing pass
------------------

On placement estimates at SS, with the clock wires at M5's values, the pass set its target at 308.5 ps (98th
percentile) and converged in five passes (``cts_balance.txt``)::

    pass 1: 7559 sinks, 236.8 to 325.2 ps (1/5/50/95/99%: 261.6/263.3/283.1/303.0/309.6), target 308.5 ps, 0 buffers so far
    pass 5: 7559 sinks, 295.3 to 319.7 ps (1/5/50/95/99%: 296.2/297.6/305.1/313.3/317.4), target 308.5 ps, 222 buffers so far

A BUFx2 measured 24.5 to 25.4 ps in place, so a branch is left within about 12 ps of the target. The latest
sinks (the activation buffer's gated word register) stay 11 ps over it.

Results by stage
----------------

=================================  ===============================  ===============================
Figure                             route-04 and route-05            route-06
=================================  ===============================  ===============================
Tree as built, setup / hold FF     -26.3 / -47.8 ps                 -41.5 / -33.2 ps
Tree as built, setup / hold TNS    -2,395 / -10,073 ps              -22,175 / -6,233 ps
After tree repair, setup / hold    +10.2 / +10.0 ps                 +7.7 / +9.4 ps
Hold buffers at the tree stage     4,940                            4,953
Global route end, setup / hold FF  -9.8 / -11.7 ps                  +5.4 / +10.0 ps
Global route overflow, usage       0, 32.73%                        0, 32.65%
Detailed route                     7 iterations, 88 min             7 iterations, 69 min, 0 markers
Routed and extracted, setup SS     -0.4 ps                          +2.2 ps (+10.9 after 13 swaps)
Routed and extracted, hold FF      -8.1 ps (func and shift)         +3.5 ps (func and shift)
Hold buffers planned by the ECO    145 on 129 pins (10 ps target)   0 (3 ps target)
clk insertion delay, extracted     206.5 to 303.1 ps                252.8 to 312.5 ps
clk local skew, extracted          40.5 ps (final layout)           29.8 ps (routed, before the ECO)
=================================  ===============================  ===============================

The global route stage no longer loses its repair. In route-04 setup fell by 15 ps and hold at FF by 22 ps
between the last repair and the end of the stage, and the worst hold path then was a scan path whose capture
clock arrived 50 ps after its launch clock. Here the stage ended at +5.4 ps and +10.0 ps, where its repair left
it. The cause in route-04 was not read path by path, so the connection to the skew rests on the worst path alone.

The balancing has a price in setup on the tree as built. The drain_clear register, which fans out into every
accumulator row, had been clocked early by the imbalance, and the pass brought it up to the target with the
other ungated registers. Setup TNS on the tree as built grew ninefold, and the tree repair took the worst path
from -41.5 to +7.7 ps with 471 resized cells and 54 buffers.

The clock tree check on the routed database with the ECO's own extraction (``check_clock_tree_routed.txt``)
passes, with 0.2 ps to spare::

    check_clock_tree: clk insertion delay 252.8 to 312.5 ps, spread 59.7 ps
    check_clock_tree: clk worst local skew 29.8 ps over the 2000 worst setup paths, at u_accumulate.bank[3].u_bank/row[1].value[55]$_SDFF_PP0_/D, slack 132.8 ps
    check_clock_tree: ring_clk worst local skew 54.1 ps over the 292 worst setup paths, at u_control.u_start.hold_pixel_groups_minus1[15]$_DFFE_PP_/D, slack 9484.9 ps

ring_clk is not balanced, and its skew is reported only. Its worst path has 9.5 ns of slack.

The ECO
-------

The first pass swapped 13 cells to SLVT for slew and setup (``eco_changes.txt``) and planned no hold buffer in
either mode. One pin stayed over the slew limit after its driver went to SLVT. The driver is the input buffer of
a port (input11218), so the pass took it from BUFx2 to BUFx3 (``eco_resize.txt``). That one footprint change
starts the ECO's full reroute from guides, which took 80 minutes in route-05. The run was stopped during it.

Open after this run
-------------------

- No final layout, GDS or sign-off of this flow. The next run must go through the whole flow from a clean
  checkout in one session. Without the reroute it takes about 5 hours from synthesis to sign-off
  (stage times in ``runtime.txt``, plus route-05's final, views and sign-off), and about 6 hours 20 minutes
  with it.
- A single resized driver still costs a full reroute. The ECO's hold buffers are gone, so the resize is now the
  only cause. The global route stage now repairs slew to 15% under the limit (commit fd3e6b0). On this run's
  global-route database, routed again in a separate session, that repair found 67 nets, inserted 123 buffers
  and resized 8 cells. It has not been through a detailed route.
- The 0.2 ps margin on local skew was measured before the ECO's swaps and reroute.
- The stage timings are the flow's own. Paths through SRAM pins rest on the SRAMs' abstract, typical-only models
  and are estimates.
