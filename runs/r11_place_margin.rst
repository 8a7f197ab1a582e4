Run r11: setup margin at placement, to global route
===================================================

Run r09 lost 117 ps of setup between placement with ideal clocks (-11.0 ps)
and the extracted routes (-128.0 ps): about 50 ps on the grant loop's clock
(skew between the lanes' leaves, with 5% OCV) and the rest in wire that the
placement estimate does not see. Placement and its repair therefore worked on
paths that they took to be met. Run r11 repeats r09 from its scan database
(RTL a0e2643, flow 9999a84, 4 threads) with one change: placement reads the
core clock's setup uncertainty as 90 ps instead of 30, so that the timing
weights of global placement and the repair after it see the 60 ps that the
tree and the routes will take. The clock tree and global route stages then
run unchanged, on the specification's 30 ps.

The placement itself hardly moved. The lanes' port registers stay at
x = 127 to 128 um (lanes 0 and 1) and 233 to 238 um (lanes 2 and 3), and the
gain comes from the repair, which sized and buffered the grant loop and the
ports for the larger margin (design area 33,847 against 33,655 um2).

.. list-table:: r09 against r11, SS, setup (ps; TNS in ns)
   :header-rows: 1

   * - stage
     - r09
     - r11
   * - placement, ideal clocks, 30 ps uncertainty
     - -11.0
     - +6.9 (-53.1 at 90 ps)
   * - clock tree, after repair, placement estimate
     - -44.0, TNS -8.6
     - -40.3, TNS -0.7
   * - global route, after setup repair
     - -84.6, TNS -20.5
     - -49.0, TNS -3.3
   * - global route, after hold repair (hold at FF)
     - -90.7, TNS -20.6 (hold +5.6)
     - -50.3, TNS -3.4 (hold -2.1)
   * - hold buffers inserted at global route
     - 5,999
     - 5,095
   * - core_clk sinks on global routes
     - 309.3 to 346.0 (skew 36.7)
     - 325.4 to 385.1 (skew 59.7)

The tree came out later and wider: after balancing, the sinks spread from
340.6 to 374.0 ps on the global-route estimate (r09: 318.2 to 348.5), with
1,887 delay buffers (r09: 1,318), and after the global route's repair from
325.4 to 385.1 ps. On r09 the extracted figures were about 50 ps below the
global-route estimate for insertion and 8 ps above it for skew, which would
put r11 near 335 ps of insertion and 68 ps of skew against 350 and 80. This
was not measured, since r11 was not routed. The worst setup path at global
route is still the grant loop, from lane 2's port_request into lane 0's.

r11 was stopped at global route, so its routed timing, slew and skew were not
measured. The margin goes into the placement stage for the next routed run,
with the tree's latest sinks to be read first, since the margin leaves less
room under the insertion and skew targets.
