Run r15: run r11's global route, routed
=======================================

Run r11 gave placement 60 ps more setup uncertainty (DR41) and reached
-50.3 ps at global route, against r09's -90.7, with a later and wider tree.
Run r15 routes r11's global-route database with the detailed route, ECO and
finish scripts of commit edc60ae on 7 threads, to read the margin's effect
on the extracted routes and what it costs the clock targets. The placement and
tree are those of r11, and r11's global route had neither the slew margin nor
the mode exceptions of DR42 (its hold margin was the current 10 ps). Sign-off
read the constraints of edc60ae. r15 is not a run of one commit from a clean
checkout, so it is not a release candidate.

The router ended at zero markers on its 22nd pass. It stood at 4 markers
from the 8th to the 12th pass, where the earlier limit of 12 passes would
have stopped it (run r09 stopped there with 2)::

    0th optimization 58466; 1st 14003; 2nd 12447; 3rd 581; 4th 64; 5th 28;
    6th 24; 7th 4; ... 11th 4; 15th 3; 16th 3; 17th 9; 18th 1; 19th 1;
    20th 1; 21st 0

.. list-table:: r10 (release) against r15, on the extracted routes
   :header-rows: 1

   * - figure
     - r10
     - r15
   * - setup at SS (sign-off)
     - -128.0 ps, 594 endpoints
     - -72.9 ps, 174 endpoints, TNS -3.6 ns
   * - hold at FF (sign-off)
     - -9.5 ps (func), -3.9 ps (shift)
     - -0.075 ps, 1 endpoint
   * - threshold-voltage swaps in the ECO
     - 849
     - 159
   * - router markers
     - 2 after 12 passes
     - 0 after 22 passes
   * - clock skew, SS and FF (``scripts/own_checks.sh``)
     - 45.2, 43.2 ps
     - 72.5, 44.8 ps (limit 80)
   * - insertion delay, SS and FF
     - 296.5, 190.0 ps
     - 333.8, 204.0 ps (limit 350)
   * - hold buffers, SLVT share, utilization
     - 2.65%, 11.32%, 57.61%
     - 2.23%, 10.74%, 57.86%
   * - slew pins over 320 ps at SS, TT, FF (sign-off)
     - 377, 52, 87
     - 370, 16, 15

Sign-off ran its slack, electrical and clocks checks on r15
(``signoff run --only slack,electrical,clocks``, 7 cores)::

    OPEN  electrical   7 of 13 items passed, 1325 s
            fail slew/func/SS: 370 pins over; worst _197150_/B2 0.3767 ns (at most 0.32)
            fail slew/func/TT: 16 pins over; worst _151841_/C2 0.3372 ns (at most 0.32)
            fail slew/func/FF: 15 pins over; worst _151841_/C2 0.3268 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 1326 s
            fail setup/func/SS: -0.07286 ns (at least 0), g_lane[2].u_lane.port_request[9]$_SDFFE_PP0P_/QN
                 to g_bank[9].u_bank.u_sram.u_macro/addr_in[1]; 174 of 32311 endpoints miss, by 3.617 ns in all
            fail hold/func/FF: -7.5e-05 ns (at least 0), g_lane[2].u_lane.u_buffer.slot_flag[59][1]$_DFFE_PP_/QN
                 to g_lane[2].u_lane.u_buffer.slot_flag[57][1]$_DFFE_PP_/SI; 1 of 32267 endpoints miss

(shift mode has the same slew and hold lines). The worst setup path is now
the forward path from a lane's port request into a bank's address, with the
grant loop just behind it, and 174 endpoints miss against r10's 594. Hold
misses on one scan path by 0.075 ps. The lockup and held-word exceptions
leave no other hold miss, and the macro input of r10 meets hold here. The
clocks check passed (16 of 16 items, 2,447 s): clock slew 38.1 ps at TT
(limit 60) and the port registers within 24.2 ps of their mean arrival
(limit 50). Skew and insertion over all sinks come from the own checks below.

Every own check passed on r15, including the per-macro clock report, the scan
shift simulation and both four-state simulations. The margin took setup on
the routes from -128.0 to -72.9 ps, about the 55 ps that it gained at global
route (-90.7 to -50.3 ps with hold repair). The cost is in the tree: skew
rose from 45.2 to 72.5 ps and insertion from 296.5 to 333.8 ps at SS, both
still under the specification's 80 and 350 ps but with little room. The worst
setup path is still the grant loop.

The slew pins at SS are as many as r10's, since r11's global route had no slew
margin. That margin was tried on r12's tree as run r14 and left the global
route in congestion (``r12_groute_margins.rst``), so it is not in the flow.
