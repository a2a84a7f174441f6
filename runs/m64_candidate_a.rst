Release 1.5, floorplan candidate A: halves stacked (chosen)
===========================================================

Run m64_candidate_a (the working tree of commit fc39469, with the study's settings file for candidate A, whose
values the released ``flow/settings_m64.tcl`` took over; ``make m64-place`` and ``make m64-stage-cts`` at
``THREADS=8``) laid out the half-width derivative with each bank's two halves stacked in its full-width macro's place,
half 0 below half 1, at y = 2.160, 44.640, 87.120 and 129.600 um, 0.48 um apart, with their pin edges facing the
tile's channel. The figures are at SS in the functional mode, with scan flops, clock gates, the constraints' derates
and 27 ps of setup uncertainty in, on placement parasitics; candidate B's are beside them in run m64_candidate_b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate A
     - Candidate B (run m64_candidate_b)
   * - worst setup slack at placement by class (ps)
     - SRAM input +49.0, queue-manager input +72.9, other +79.3, port output +113.4
     - SRAM input +39.4, queue-manager input +94.6, other +99.0
   * - global route: edges over capacity (all with free tracks), tightest area
     - 45 edges by 45 tracks, 124% at (177.8, 145.9)
     - 24 edges by 25 tracks, 124% at (177.8, 130.0)
   * - wire length at placement
     - 1,271,553 um
     - 1,259,288 um
   * - bus plan check
     - PASS
     - FAIL (1), request hop
   * - register tree skew; setup and hold after the clock tree stage's repair
     - 45.6 ps; +3.08 ps, +2.46 ps
     - 55.6 ps; +2.00 ps, +2.55 ps
   * - hold buffers at the clock tree stage
     - 862
     - 1,005

The global route's crowding lies in both candidates beside the keep-out's north-east corner, where the east tiles'
ingress groups and the control wires turn onto M6 over the keep-out (tightest area at x = 178 um, tile 1's west
column). No edge lacks free tracks in either.

A was chosen (see the plan, Release 1.5, Floorplan). The picture ``pbuf_m64_candidate_a.png`` is its placed design:
the keep-out in red, the 32 halves in pairs down each column, the ingress launch registers in the west strip and
the egress stations in the east strip.

The candidates were laid out with one clock buffer for each bank. The released layout gives each half its own buffer
at its pin, both on one tree net, after four layouts that each left two or three halves just outside a lead window
(runs m64_shared_clock, m64_half_buffers, m64_lead_memory and m64_size_only). Its figures are those of the release
run.
