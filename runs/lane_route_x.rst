lane-route-x: the lane of lane-route-w built again from an empty folder
=======================================================================

The build folder of lane-route-w (runs/lane_route_w.rst) went with the machine it was on, so
the lane was built again from synthesis in an empty folder at commit 9ae136b, whose flow
scripts are those of 5fcea4c and whose RTL is that of 14bfaed, on 8 threads::

  make -j2 NUM_CORES=8 lane-final lane-views

The first start, at 00:11, had the top's stages as goals too, and was stopped two minutes
into the lane's tree stage so that the top could run on the committed lane views beside it
(runs/top_route_x.rst); the second start redid the tree. Synthesis took 6 minutes, the floorplan 3,
placement 37, the tree 19, global route 20, detailed route and its extraction 53, ECO round 1
and its extraction 63, round 2 and its extraction 50, and the clock-sink stage, final reports,
GDS and views 30 (04:25 to 04:55), beside the top's stages until 03:03 and the top's first
sign-off reading until 03:51. Round 2 stopped once, as in lane-route-w, on the SE pin of
``u_banks.u_write/u_sample_buffer/second[14]$_DFFE_PP_`` (DRT-1231, at 03:55), and ran again in
a new session that removed the wires of net14405 first; its router went through 2,370, 209,
180, 4, 4 and 0 violations, the sequence of lane-route-w's fourth run.

Every stage gave the figures of lane-route-w:

.. list-table:: Stage figures of lane-route-x against lane-route-w
   :header-rows: 1

   * - Stage
     - lane-route-x
     - lane-route-w
   * - synthesis
     - 112,883 cells, 101,630 without buffers and ties
     - the same
   * - placement
     - setup -4.7 ps (TNS -27.2), hold -12.3 ps at FF, 114,054 cells
     - the same
   * - tree
     - setup +0.3 ps, hold 0.0 ps at FF, 123,526 cells
     - the same
   * - global route
     - setup +55.5 ps, hold -16.2 ps at FF, 123,738 cells
     - the same
   * - routed, extracted
     - setup -22.7 ps (27 endpoints), hold -3.0 ps (2), 848 slew pins at SS, 1 marker
     - the same
   * - ECO round 1
     - +20.2 ps estimated and -23.1 ps extracted (11 endpoints), hold +8.2 ps extracted, 24 slew pins at SS, 582 new or resized cells, 0 markers
     - +20.2 ps estimated and -23.1 ps extracted, hold +8.2 ps extracted, 24 slew pins at SS
   * - ECO round 2 and clock sinks
     - 93 new or resized cells, 180 nets; +1.4 ps setup at SS, +9.6 ps hold at FF and +18.7 ps at SS extracted, 124,165 cells, 16,845.2 um2, 0 markers
     - +1.4 ps setup at SS and +9.6 ps hold at FF extracted, no slew pin, 124,165 cells

The lane's views (the abstract LEF, the Liberty model of each corner and each corner's register
insertion figures), each written in a session of its own, are byte for byte those committed at
6f3d781 from lane-route-w (``cmp`` of all seven files), so the top of run top-route-x, laid out
on the committed copies, was laid out on this lane's views, and nothing under views/dmt_lane
changed.

Sign-off
--------

``signoff run signoff/dmt_lane.toml --release -j 12`` (run signoff-lane-x, commit a2de6df, 04:55
to 05:38, beside the netlist checks below) said::

  SIGNOFF PASS dmt_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals signoff-lane-w's, so the record check passed against the figures of commit
9e8871e with no record run: setup +1.4 ps at SS, +105.3 ps at TT and +155.8 ps at FF; hold
+8.8 ps at FF and +18.6 ps at SS in both modes; 111.6 mW and 0.64% IR drop (4.48 mV); clock
latency 316.3 ps, register skew 92.8 ps, port skew 13.7 ps and clock slew 40.3 ps; 669,273 um
of wire; drc on 74 of 368 windows (258 rules) and lvs pass; lines 99.8%, branches 99.0%,
mutants 96.7% and 100% of control.

The scan shift simulation of ``6_final.v`` (``tests/scan_shift/run.sh --simulator verilator``)
passed through its four chains (3,681 flops each), the four-state reset check of the netlist
passed, and the sweep of the equivalent mutant (tests/equivalent_mutants/run.sh) passed.
