Hand-off
========

Masherbrum-DMT reaches chip integration as one hard block, ``dmt_top``, 928.368 x 354.240 um
on the ASAP7 kit. It holds eight copies of the hardened lane ``dmt_lane`` (220.320 x 157.680 um)
in two rows of four, with the spine between the rows and three channels between the columns.
The lane's signals stay on M5 and below, the top's go up to M7 with the core clock on M6 and M7,
and M8 and M9 carry power only. The top's abstract therefore blocks every layer, and chip-level
routing must go around the block. The lane and its technology set-up are also the starting
point of the blocks that follow on the same flow.

**Both levels of the mended RTL (commit 873fc67) give SIGNOFF PASS on the build that this
package holds; the own checks ``rc_fit`` and ``margin_table`` miss, and that build is not one
``make signoff`` from a clean checkout.**

The package holds the lane of run lane-route-aa and the top of run top-route-aa, on the RTL of
commit 873fc67, signed off by the runs signoff-lane-aa and signoff-top-aa (SIGNOFF PASS at each).
The lane was made by several make runs from one empty folder as its last stages joined the flow,
and the top was laid out on the lane's views from before the lane's last stage, the repeater
stage (the same abstract, Liberty within 0.2 ps), with its Liberty views and GDS written again on
the final lane's (runs/lane_route_aa.rst, runs/top_route_aa.rst). What is open is listed at the
end of this document. Sizes and positions below are read from the databases and views named with
them, and every other figure names the run that made it.


The package
-----------

``make handoff HANDOFF_RUN=NAME`` copies the views of the finished build into ``build/handoff``
and writes ``MANIFEST`` beside them. It packages the build as it stands and rebuilds nothing, so
we run it after ``make signoff`` from the same checkout. The committed SDC files and the
set-up's generator are taken from the checkout, so it must be at the commit that built the run.
The rule fails, naming every file, if any view below is missing, and it fails if the margin
table is missing. ``HANDOFF_DIR`` moves the package, which must stay out of git (a folder inside
the checkout that git does not ignore is refused). ``MARGIN_TABLE`` names the margin table
(``flow/margins.tcl`` by default).

Files are copied rather than hard-linked. The flow rewrites its outputs in place, which would
change a linked package behind its manifest, and the package may sit on another file system.
The package of this build holds 32 files in 1.5 GB, and its manifest is committed as
``views/MANIFEST``.

The first line of ``MANIFEST`` gives the commit of the checkout (``git rev-parse HEAD``, with
``-dirty`` when the working tree has any change or untracked file) and the run. After two more
comment lines, each line gives a SHA-256 checksum, a size in bytes and a path in the package.
``make handoff-check`` holds a package to its manifest and lists every missing, extra, resized
or changed file.

Every view in the package comes from the one build that ``MANIFEST`` names, so its first line
tells which commit and which run a view belongs to. The small text views are also kept in git.
The lane's abstract LEF, its Liberty of each corner and its register insertion figures are
committed under ``views/`` (``make commit-views-lane``), and at the release the top's are committed there too (``make
commit-views-top``). Sign-off's ``rebuilt`` check compares each committed view with the one
just built, so a build whose views differ from the committed ones fails there.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Written by
   * - ``dmt_lane/dmt_lane.gds``
     - lane layout with the kit's cells merged
     - KLayout from the routed DEF
   * - ``dmt_lane/dmt_lane.lef``
     - lane abstract, pins and blockage on M1 to M5
     - ``flow/lane/abstract.tcl``
   * - ``dmt_lane/dmt_lane_{slow,typical,fast}.lib``
     - lane timing models, one corner each, with ``max_transition`` 50 ps on every data input
     - ``flow/lane/abstract.tcl``
   * - ``dmt_lane/dmt_lane_{slow,typical,fast}_clock.txt``
     - the lane's mean, least and most register clock insertion from its clock pin, per corner
     - ``flow/lane/abstract.tcl``
   * - ``dmt_lane/dmt_lane.v``
     - routed lane netlist
     - ``flow/lane/final.tcl``
   * - ``dmt_lane/dmt_lane_{slow,typical,fast}.spef``
     - extracted parasitics of the routed lane
     - ``flow/lane/final.tcl``
   * - ``dmt_lane/dmt_lane.{func,shift}.sdc``
     - the lane's constraints of each mode, as committed
     - checkout
   * - ``dmt_lane/dmt_lane.final.sdc``
     - functional constraints as written on the routed lane
     - ``flow/lane/final.tcl``
   * - ``dmt_top/dmt_top.gds``
     - die layout, with the lane's GDS as cell ``dmt_lane`` placed eight times
     - KLayout from the routed DEF
   * - ``dmt_top/dmt_top.lef``
     - die abstract, signal pins on the edges, VDD and VSS on M9
     - ``flow/top/views.tcl``
   * - ``dmt_top/dmt_top_{slow,typical,fast}.lib``
     - die timing models, one corner each
     - ``flow/top/views.tcl``
   * - ``dmt_top/dmt_top.v``
     - routed top netlist, with ``dmt_lane`` as a cell
     - ``flow/top/final.tcl``
   * - ``dmt_top/dmt_top_{slow,fast}.spef``
     - extracted parasitics of the top's own wires
     - ``flow/top/final.tcl``
   * - ``dmt_top/dmt_top.{func,shift}.sdc``
     - the die's constraints of each mode, as committed
     - checkout
   * - ``dmt_top/dmt_top.final.sdc``
     - functional constraints as written on the routed top
     - ``flow/top/views.tcl``
   * - ``dmt_top/dmt_top.bumps.toml``
     - bump feed points on the M9 mesh
     - ``flow/top/bumps.tcl``
   * - ``tech/tech.mk``, ``tech/tech.tcl``
     - technology set-up and cell lists, for make and for the layout scripts
     - ``flow/tech/make_tech.tcl``
   * - ``tech/rc.tcl``
     - per-layer RC used before extraction
     - ``flow/tech/make_tech.tcl``
   * - ``tech/make_tech.tcl``
     - the generator of the three files above
     - checkout
   * - ``tech/`` margin table
     - setup and hold margin of each stage
     - as named by ``MARGIN_TABLE``

A few things in these views are easy to miss:

- The lane's timing models have scalar arcs. Their setup arcs are taken at a 50 ps transition
  on every data input and their hold arcs at none, and each data input carries
  ``max_transition`` 50 ps: whoever instantiates the lane must drive its inputs within 50 ps at
  every corner, or the models no longer hold, because a slower edge costs delay inside the
  lane that the model does not show.
- The lane's port budgets count from its registers' mean clock arrival, which is the mean in
  ``dmt_lane_CORNER_clock.txt`` (284.8 ps at SS, 179.0 ps at FF from the clock pin in the
  views of lane-route-aa), not the model's ``max_clock_tree_path`` (386.9 and 251.7 ps, the
  latest register). Balance the
  registers that talk to a lane against the clock pin plus the mean.

- The kit ships no layout for its register files and RAM (``fakeregfile_64x64``,
  ``fakeram_256x64``, ``fakeregfile_128x64``), so they are empty cells in both GDS files. Their
  LEF and Liberty come from the kit, as ``tech/tech.mk`` lists them. Their Liberty is
  typical-only, and every timing figure that passes through them is an estimate.
- The netlists contain the fill, tap and decap cells of the layout.
- The kit has one extraction rule set, so the SPEF files of one level hold the same extraction
  and differ only in their ``*DATE`` line. The top's flow writes no typical SPEF, and the slow
  one serves that corner too.
- The committed SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) to put
  port delays at the mean register arrival, so they can be read only where that command is
  installed. The written ``final.sdc`` files have the result as plain commands, with
  ``-reference_pin`` on a register of the routed netlist, and go only with the netlist of the
  same run.
- The top's written SDC carries the time it was written in its header, so two builds of the
  same commit differ in that line.


Pins and edges
--------------

Every top pin is a 0.192 um deep shape on the die edge, on the track grid of its layer.
Positions are from the origin at the die's south-west corner, as read from the top's abstract
of run top-route-aa in this package. The floorplan places the pins and the lanes, and no later
stage moves them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Ports
     - Edge
     - Layers
     - Position (um)
   * - ``scan_out[33:0]``, ``scan_in[33:0]``
     - west
     - M4, M6
     - y 163.02 to 174.16
   * - ``scan_en``, ``rst_n``
     - west
     - M4, M6
     - y 174.30, 174.48
   * - ``hclk``, ``hresetn``, AHB-Lite, ``irq``
     - west
     - M4, M6
     - y 174.64 to 191.24 (``hclk`` at 174.64 on M4)
   * - ``s_axis_*``
     - north
     - M5, M7
     - x 459.37 to 463.50 (middle channel, west half)
   * - ``clk``
     - north
     - M7
     - x 463.952 (middle of the middle channel)
   * - ``m_axis_*``
     - north
     - M5, M7
     - x 464.46 to 468.62 (middle channel, east half)
   * - converters of lanes 0, 1, 4 and 5
     - south
     - M5, M7
     - x 227.82 to 237.01 (west channel)
   * - converters of lanes 2, 3, 6 and 7
     - south
     - M5, M7
     - x 690.92 to 700.11 (east channel)
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - 143 VDD and 144 VSS straps, 1.6 um wide and 6.4 um apart on each net, from y 0.53 to
       353.7, each VSS strap 3.2 um west of a VDD strap

The spine runs from y 162.00 to 192.24, so all the west pins lie within it. The middle channel
runs from x 458.35 to 469.61, the west channel from 226.82 to 238.03 and the east channel from
689.93 to 701.14. The host pins alternate between M5 and M7, and ``clk`` sits between their two
halves. Within a south cluster the pins run lane by lane from west to east (lanes 0, 1, 4, 5 and
lanes 2, 3, 6, 7), each lane's ``dac_data``, ``dac_valid``, ``adc_data`` and ``adc_valid``
together, alternating between M5 and M7.

The lanes stand at these positions (lower-left corner of the outline), as the top's floorplan
places them. They are read from the floorplan database of run top-route-aa:

.. list-table::
   :header-rows: 1

   * - Lane
     - Row, column
     - Orientation
     - Position (um)
   * - 0, 1, 2, 3
     - north, 0 to 3
     - MY, R0, MY, R0
     - x 6.504, 238.032, 469.608, 701.136, y 192.240
   * - 4, 5, 6, 7
     - south, 0 to 3
     - R180, MX, R180, MX
     - same x, y 4.320

A lane has all its signal pins on M5 along one edge, which faces the spine in every copy. In R0
that is the south edge. The positions below are read from the lane's abstract of its final
build, from the edge's west end:

.. list-table::
   :header-rows: 1

   * - Ports
     - Position along the edge (um)
   * - ``dac_data``, ``dac_valid``, ``adc_data``, ``adc_valid``
     - 1.0 to 22.0
   * - ``tx_*``
     - 23.0 to 64.0
   * - ``rx_*``
     - 65.2 to 106.2
   * - ``scan_in``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out``
     - 108.3 to 112.1 (``clk`` at 110.17, the middle of the edge)
   * - ``cfg_*``, ``lane_irq``
     - 114.1 to 152.0
   * - ``tap_*``
     - 153.0 to 219.3

The lane's VDD and VSS are its 55 full-height M5 straps of each net. The abstract writes each
strap as abutting pieces 5.4 um long, one pitch of the top's M6 straps, so that the top's IR
analysis draws the lane's current along the strap instead of at its middle.


Clocks
------

``clk`` enters on M7 at the north edge, in the middle of the middle channel between the two
halves of the host stream pins. We distribute it by design rather than leave it to the stock
tree builder (the plan, section "Core clock distribution"). A BUFx12 under the pin drives a
trunk down the middle channel to a root buffer at the spine's centre. From the root an H on M6
and M7 runs through a repeater to the middle of each half of the spine, and from there to four
column points. A column point stands halfway between the clock pins of its north and south
lane, which face each other across the spine, and one BUFx12 there drives both pins. Every
segment from the root on has the same length and the same buffer, and every trunk net is routed
with double spacing at the default width. The script places the buffers from the lanes' clock
pins, so the tree follows the floorplan. With the lane pins of the placed database, the trunk
drops about 176 um from the pin buffer to the root at x 463.98, y 177.12 um, each segment from
the root to a column point is 115.8 um long, and each column point is 15.2 um from its two lane
pins.

The top's own registers hang from the same tree in groups. A register joins the group of the
column point nearest to it, and a clock gate forms a group with the registers behind it. The
converter registers of each outer channel form a group with that channel's reset register and
the core reset stage that feeds it, and this group is fed from the half point, which stands
over the channel. Each group has a tap buffer at its source and a root buffer at its centre.
The stock builder makes only the tree below each group root, with the lane tree's LVT buffers
(BUFx4, BUFx8 and BUFx12), and it never sees the trunk. Delay stages of 40 um each are then put
between a group's root buffer and its tree until the sum of its offsets from the lanes'
register arrival (a lane's clock pin plus the lane's mean register insertion) at SS and at FF,
each counted with the shift from the tree stage to flat timing that the previous build showed,
is within half a stage of zero, so that the two corners' offsets come out about equal and
opposite. The root buffer and the last stage are then sized to
trim the rest. A group whose tree already ends more than 10 ps after the lanes' registers, on
the mean of SS and FF, takes its tap one trunk level higher. The hand-built nets of each group
take the trunk's double spacing. ``hclk`` keeps its west pin and its own small tree for the AHB
unit.

The figures below come from run top-route-aa, the build that the package holds, measured by the
flow with its extraction in functional mode, and from flat timing of both levels together in the
own checks of the same build (``flat_func_slow`` and ``flat_func_fast``). The flow measures SS
and FF only. The rows marked as not measured were not recorded for this build.

.. list-table:: Core clock insertion in run top-route-aa (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` pin to the top's registers, mean
     - 611.4
     - 367.1
   * - ``clk`` pin to the top's registers, earliest and latest
     - 571.0, 638.8
     - 346.7, 389.3
   * - ``clk`` pin to the eight lane clock pins, spread
     - 8.2
     - 7.9
   * - ``clk`` pin to the eight lane clock pins, earliest and latest
     - not measured
     - not measured
   * - lane registers against the top's mean, by the lane's mean insertion
     - -17.8, -9.6
     - +5.7, +13.6
   * - lane registers against the top's mean, by flat timing (mean of each lane)
     - -5.8, +2.9
     - +11.3, +19.5
   * - ``hclk`` pin to its registers, mean
     - 114.4
     - 66.0

Flat timing puts the lanes' registers about 12 ps later than the flow's estimate from the lane
views at SS and about 6 ps later at FF. The lane's figures are measured from an ideal edge at its
clock pin, which we take to be most of that difference; it was not isolated. Both corners stand
inside the 30 ps window between the levels, at FF 10.5 ps from its edge. The lane pins spread
8.2 ps at SS and 7.9 ps at FF, more than the plan's 5 ps share (runs/top_route_aa.rst).


Converter interface
-------------------

The top registers every converter bit where its pin enters the die (commit 323d24c). The 144
registers, 18 for each lane, stand in two clusters of 72 at the south ends of the two outer
channels, beside their pins. Between a pin and its register there are only a port buffer and a
few microns of wire, with a reset gate and hold cells on the ``adc`` side and an inverter on the
``dac`` side. The 650 ps outside the die at each end of the core cycle still applies at the
pins. From a cluster, a net runs up the channel to its lane with a full cycle from or to
the top register, and the lane's constraints give its converter ports 600 ps outside, as for
the spine's signals (the plan, section "Port budgets").

Each direction has one more core cycle of latency between the die's pins and the lane than at
the lane's port. The pins show a lane's ``dac_data`` and ``dac_valid`` one cycle after its
port, and a sample on ``adc_data`` and ``adc_valid`` reaches the lane one cycle after the pins.
The symbol period of 1,600 cycles and the throughput do not change. The registers reset to 0
from the same reset stage as the lanes' internal logic, so they enter and leave reset on the
same clock edges as the lanes, and ``dac_data`` and ``dac_valid`` are 0 at the die's pins during
a core reset. The edges at which the first sample is taken and sent after a release, and the
last ones before an assertion, are specified in the chapter "Interface", section "Converters at
the top".

The flow keeps the cells between each converter pin and its register from later repairs,
because the ``adc`` inputs need their delay for hold at FF. An ECO at chip level should keep
them too.


Power and bumps
---------------

The bumps stand in a square array of 25.6 um pitch, 252 for VDD and 252 for VSS, alternating
along every row and column. Each 16 um pad is centred on the nearest M9 strap of its net and
feeds every strap of that net that lies wholly under it, at two points 8 um apart.
``dmt_top.bumps.toml`` lists those feed points as sign-off reads them, and ``make top-bumps``
writes them again from the grid when the die or the grid changes. The plan derives the pitch
(section "IR drop").

The 2.5% static drop allowed on each rail is shared between the levels because their drops add.
Sign-off measures it at the typical corner's 0.70 V with the bumps as ideal sources, so the drop
in the bumps, the package and the board comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - lane, M5 straps to its cells
     - 0.75% (5.2 mV)
     - 0.71% (4.96 mV), 111.7 mW in the workload (run signoff-lane-aa)
   * - top, bumps to the lanes' straps
     - 1.75% (12.2 mV)
     - 0.87% (6.06 mV) with every lane drawing its own workload, 899.7 mW for the die
       (run signoff-top-aa)

The lane's power is that of the bench's sustained workload in functional mode at the typical
corner. The kit's register files and RAM carry only the power
that their Liberty and the sign-off configuration give them, so the lane's power and drop are
estimates.


Technology set-up, RC table and margin table
--------------------------------------------

``tech/make_tech.tcl`` writes the set-up from the installed kit and only restricts it, and both
levels use the same set. It checks every cell it names against the kit's Liberty and LEF and
stops on any that is missing. A new block adopts it by running the generator against its own
kit installation and comparing the result with the packaged files, which should differ only in
the kit's paths:

.. code-block:: sh

   FLOW_HOME=/path/to/flow tclsh flow/tech/make_tech.tcl build/tech
   diff -r build/tech handoff/tech

``tech.mk`` is included by make and ``tech.tcl`` is sourced by the layout scripts. They hold the
threshold voltages (LVT first, SLVT only through timing repair and at most 25% of cells), the
cells that no step may use and those that synthesis also leaves out (scan flops, clock gates and
delay cells, which are placed by name), the clock and hold buffers, ties, taps 25 um apart, fill
in every VT, decaps, the kit's LEF and Liberty by corner, and the three macros.

``rc.tcl`` is sourced before any parasitic estimate. M1 to M7 and the vias take the platform's
fit to OpenRCX, and M8 and M9 are derived from the kit's extraction rules. It estimates 81.41%
of the lane's nets above 5 fF within 10% of extraction (own checks of signoff-lane-aa) and
62.49% of the top's (own checks of signoff-top-aa), against the specification's 95%.
A new block should take the table as a starting point and fit its own.

The margin table gives, for each level and each stage from placement on, the setup and hold
slack in ps that the stage's repairs aim at and that the own checks hold sign-off to (the plan,
section "Timing margins by stage"). It is a Tcl file with one
``set stage_margin(LEVEL,STAGE,CHECK)`` a line, sourced by the tree, global route and post-route
ECO stages of both levels. The own checks also derive from the signed-off build the margin that
each stage's loss to sign-off calls for, and report every stage where it exceeds the table. A
new block should take the table as a first guess and compare it with its own losses after its
first full pass.


What is open
------------

.. list-table::
   :header-rows: 1

   * - Level
     - State
   * - lane
     - Run signoff-lane-aa (``signoff run --record``, commit 89dbb98, build lane-route-aa) gave
       SIGNOFF PASS, with 29 of its 34 checks passed and frozen, antenna, levels, faults and
       record with nothing to judge (record wrote its figures). Its worst setup slack is +3.3 ps
       at SS, and its worst hold slack +9.8 ps at SS and +5.1 ps at FF. The final database is
       the threshold-swap stage's, after both post-route ECO rounds, the clock-sink stage and the
       repeater stage.
   * - top
     - Run signoff-top-aa (``signoff run --record``, commit df37aee, build top-route-aa) gave
       SIGNOFF PASS, with 30 of its 34 checks passed and frozen, antenna, faults and record with
       nothing to judge (record wrote its figures). Its worst setup slack is +17.8 ps at SS, and
       its worst hold slack +33.7 ps at SS and +9.1 ps at FF. The final database is the
       post-route ECO's round 1.
   * - die
     - Flat timing of both levels together, on the flow's extraction of this build, is met at SS
       and FF (setup +10.9 ps inside a lane, hold +5.1 ps at FF inside lane 0; own checks of
       signoff-top-aa).
   * - both
     - Not release 1.0: the build is not one clean ``make signoff`` (see the top of this
       document), and the release bars (``--release``) were not applied to it. A clean ``make
       signoff`` of this RTL has not finished (README, status).
   * - both
     - The RC table misses the specification's accuracy target: lane 81.41% of 14,597 nets
       above 5 fF within 10% of extraction and 149 of the worst 1,000 setup endpoints more than
       20 ps off (worst 68.4 ps), top 62.49% of 8,160 nets and 398 endpoints (worst 84.0 ps), against 95% and none (own checks of this build). A
       new block should fit its own table.
   * - both
     - The margin table is below the margins that this build's stage losses call for at every
       stage of both levels (own check ``margin_table``), so a new block should not take it as
       sufficient.
