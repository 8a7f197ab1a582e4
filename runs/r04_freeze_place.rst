r04: placement of the frozen RTL
================================

The RTL of commit b1bfaee (the decoder's group-end tables and registered
faults, the window's held flag per entry, the list input's registered skid
enable) went through the flow of commit dd590dc with the placement repair of
this record's commit, 4 threads. The flow now leaves ``scan_en`` and
``scan_mode`` free with hold checks only (``constraints/flow.sdc``), gates
each scan output with ``scan_en``, and repairs every violating endpoint after
the worst paths. This RTL is the frozen one.

Size and outline
----------------

::

    106054 3.08E+04 cells
    outline: die 349.056 x 218.160 um, notch corner (209.088, 118.800)
    outline: cells 13222.7 um2, macros 17928.4 um2, L core 59811.1 um2, utilization 0.521
    utilization 0.550 over the L core (59811 um2), cells 14963 um2, macros 17928 um2
    scan chains: 12, lengths 1206 to 1207
    floorplan check: pass

The decoder change saved 3,600 cells against r02 (109,667). SLVT cells are
10.3% of the standard cells.

Timing
------

A first run of this RTL repaired only the worst paths and ended at -56.8 ps,
with 24 endpoints failing, most on the grant loop's high-fanout nets. A
repair of every endpoint on that database reached -50.6 ps. The stage now
runs that full repair, with gate cloning, after the worst-path pass::

    repair_timing  final |  8 | 1263 | 32 | 0 | 50 | +0.0% | -54.207 | -4765.8 | -825.0 | 24
    repair_timing  final |  5 |  249 | 49 | 1 | 62 | +0.0% | -45.595 | -2841.3 | -689.3 | 24
    worst slack max -47.4
    worst slack min -12.3
    tns max -812.0

.. list-table::
   :header-rows: 1

   * - path
     - r02
     - r04
   * - worst setup slack
     - -71.1
     - -47.4
   * - stage-2 forward, probe port to bank address
     - -43.4
     - +0.5
   * - window to window (grant report)
     - -52.9
     - -7.0
   * - total negative slack, ns
     - -24.0
     - -0.81

The worst path left runs from a probe port's request through the arbiter and
the refusal logic into a window entry's held flag, 25 cells deep. Hold at FF
misses by 12.3 ps before any hold repair. The first run of this RTL, with
setup checked on the test controls, met a chain of about 40 slew buffers on
``scan_en`` and -2.3 ns on 17,151 endpoints, which is why the flow now leaves
setup on them out (DR15).

The placed netlist passes the scan shift simulation (12 chains, 14,483 flops,
through the new scan-output gates) and the four-state reset simulation with
every control output known, ``scan_out`` included.

No clock tree, routing or sign-off run has been made on this placement.
