Floorplan, power grid and clocks
================================

The block is one flat level, ``mecc``, with nine SRAM macros in two columns
and the logic between them. Writes flow west to east through the north half,
from the host pins through the write-merge macros (WM) and the encoder to the
media pins. Reads flow east to west through the south half, from the media
pins through the raw-codeword macros (RAW), the syndrome unit, the solver and
the corrector to the read-return macros (RR) and the host pins. The tracker
sits at mid-height, where the host command pins and the clock enter.

Everything here is built by the scripts in ``flow/`` from queries on the
netlist, so a new synthesis gives a new outline with the same structure.

Outline
-------

The core is 1.5 times as tall as it is wide, and its size is computed at the
start of the floorplan stage (``flow/floorplan_size.tcl``) so that the cells
and the macros fill 54% of it. Every plain flop is counted at the size of its
scan twin, because the swap to scan flops happens right after the floorplan
and adds a quarter to each flop's area (SDFHx1 is 0.3645 um2, DFFHQNx1
0.2916 um2).

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_64x256 (WM, RR, RAW)
     - 33.25 x 46.80
     - 7
     - 10,892.7
   * - fakeram_256x64 (MAP, WEAR)
     - 16.72 x 42.00
     - 2
     - 1,404.5
   * - Total
     -
     - 9
     - 12,297.2

With 8,000 um2 of cells, the estimate made before synthesis, the core area
is (8,000 + 12,297) / 0.54 = 37,590 um2, so the core is 158.3 um wide and
237.5 um tall. The width is rounded up to the site (0.054 um) and the height
to the row (0.27 um). A margin of 2.16 um (eight rows) around the core holds
the pins. The floorplan log prints the cell area it counted and the
resulting core (``Core ... at 54% utilization``). At P = 5 the synthesis gives
12,037 um2 of cells, counted as about 13,000 um2 with scan flops, and the core comes
out at 176.69 x 265.14 um (runs/04-placement-p5.rst).

The west column sets the least height. It stacks four 46.8 um macros, with
4 um (two 2 um halos) between WM0 and WM1 and between RR0 and RR1, and the
25 um gap at mid-height, so it needs 4 x 46.8 + 2 x 4 + 25 = 220.2 um. The
script warns when the computed core is shorter than that. At 237.5 um the
column has 8.6 um to spare above and below.

Macro placement
---------------

Each macro is found by its instance path (``u_wm0``, ``u_rr1``, ``u_map``
and so on), placed with its origin on the site and row grid, and fixed
(``flow/floorplan.tcl``). The fakeram pins are all on the macro's left edge
on M4, so the orientation decides which way they face.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Column
     - Orientation
     - Position
   * - WM1, WM0
     - West, north half
     - MY (pins east)
     - 8 um from the west core edge, WM0's bottom 12.5 um above mid-height, WM1 above it
   * - RR0, RR1
     - West, south half
     - MY (pins east)
     - 8 um from the west core edge, RR0's top 12.5 um below mid-height, RR1 below it
   * - RAW2, RAW1, RAW0
     - East, from the south
     - R0 (pins west)
     - 8 um from the east and south core edges, stacked upward
   * - MAP, WEAR
     - East, north edge
     - R0 (pins west)
     - 8 um below the north core edge, WEAR 8 um from the east edge, MAP west of it

Stacked macros stand 4 um apart, so their halos meet and no row is left
between them. WEAR's pins face MAP's back across a 10 um channel, which gives
them room for escape and hold buffers. The MAP and WEAR pair is
2 x 16.72 + 10 = 43.44 um wide, 10.2 um wider than the RAW column below it.

In a core W um wide, the logic between the columns has W - 2 x (8 + 33.25 +
2) = W - 86.5 um, about 72 um at a 158 um core. Less the two 8 um pin-edge
blockages, about 56 um of it is open to global placement.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
     - Purpose
   * - Macro halo
     - 2 um on every side
     - Rows are cut 2 um around each macro (``MACRO_ROWS_HALO_X``, ``_Y``), and the same halo is recorded on the instance for the power grid
   * - Pin-edge blockage
     - 8 um wide along each pin edge, the macro's height plus the halos, soft
     - Pin escape, and room for the hold buffers that the SRAM inputs need (50 ps of hold, about five buffers an input)
   * - Write-reserve room
     - 30 x 12 um at the centre of the core, at mid-height, soft
     - Free sites in the tracker's accept region for the later ECO, which may add up to 300 cells

A soft blockage keeps global placement out, while repair and legalization
may still put cells in it. A pin edge of a 64x256 macro carries 264 inputs.
Five BUFx2 hold buffers an input take about 96 um2, a quarter of the 374 um2
strip in front of it, so the strip holds them with room to spare. We first
used blockages with a 50% density limit, but the detailed placer takes those
as hard blockages, and its row check then failed on every tap and end cap
inside them.

Pins
----

Pins are placed by ``flow/pins.tcl`` on M4 on the west and east edges and on
M5 on the north and south edges, spread evenly over a span and snapped to the
layer's tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins
   * - West
     - Opposite WM0 and WM1
     - ``host_cmd_wdata[255:0]`` along WM0 and ``[511:256]`` along WM1
   * - West
     - Mid-height gap
     - ``host_rsp_status``, ``host_rsp_write``, ``host_rsp_ready``, ``host_rsp_valid``, ``rst_n``, ``clk``, ``host_cmd_valid``, ``host_cmd_ready``, ``host_cmd_write``, ``host_cmd_addr``, ``host_cmd_wmask`` (south to north)
   * - West
     - Opposite RR0 and RR1
     - ``host_rsp_rdata[255:0]`` along RR0 and ``[511:256]`` along RR1
   * - East
     - Opposite RAW2 and RAW1
     - ``media_rd_valid``, ``media_rd_tag``, ``media_rd_data``
   * - East
     - Mid-height to 2 um below MAP
     - ``media_wr_valid``, ``media_wr_ready``, ``media_wr_data``
   * - East
     - Beside MAP
     - ``media_cmd_valid``, ``media_cmd_ready``, ``media_cmd_write``, ``media_cmd_tag``, ``media_cmd_addr``
   * - North
     - 40 um centred on the core
     - ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_*``, ``ring_out_*``
   * - South
     - Under each chain's strip, and the centre
     - ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 6, then ``test_mode``, ``scan_en``, ``scan_in[7]``, ``scan_out[7]``

The 576 host write pins sit at a pitch of about 0.17 um against the M4 track
pitch of 0.048 um, and the gap holds 105 pins in 25 um.

Power grid
----------

The grid (``flow/pdn.tcl``) has its supply pins on M9. M6 and M8 both run
east-west, so sparse M7 straps carry the current between them. M7 is a
signal layer, and the straps take about 7% of its tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - Rails along the rows
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Straps over rows and macros, joined to the macros' M4 supply pins
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - Vertical
     - 0.288
     - 10.8
     - Links from M6 to M8
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - Mesh
   * - M9
     - Vertical
     - 1.6
     - 21.6
     - Mesh and supply pins

Two rules of the kit shape the vias above M6. The default via arrays break
the cut spacing, so V6 and V7 are given a cut pitch of 78 nm (a 32 nm cut
leaves 46 nm, against 45 nm) and V8 one of 114 nm. The platform also leaves
M8 and M9 without resistance, so ``flow/layer_rc.tcl`` gives them the
extraction rules' values (8.4e-3 and 8.9e-3) before any drop analysis.

The static drop against the 2% limit, with each SRAM at 2.5 mW, is judged by
the sign-off command's ir check, whose figures are in the README's table of
targets and results.

Clocks
------

``clk`` enters at mid-height on the west edge, in the gap between WM0 and
RR0, next to the tracker. ``ring_clk`` enters at the centre of the north
edge, over the ring node. The targets are an insertion delay of at most
350 ps to every sink and a skew of at most 80 ps, both at SS with 5% OCV, and
a clock slew of at most 60 ps at TT. The sinks are the flop and SRAM clock
pins. A clock gate's clock pin is a node of the tree, not a sink.

The tree is our own and is built before the flow's tree builder runs
(``flow/cts_setup.tcl``). The builder is then given only the two port nets,
each with a port buffer as its one load, so it adds nothing (``CTS-0041``).
Every path from a port to a flop has the same stages:

#. a BUFx16f beside the port (``MECC_CLOCK_PORT_BUFFER``), so that the
   outside driver sees a short wire
#. the root buffer, at the centre of the bottom buffers' box
#. two levels of an H-tree, 4 and 16 buffers, each at the centre of its
   quarter of the box above (``MECC_CLOCK_TOP_STYLE``,
   ``MECC_CLOCK_HTREE_DEPTH``)
#. bottom buffers, each driving a cluster of at most 16 leaf drivers and
   30 fF of pin and wire load (``MECC_CLOCK_BOTTOM_FANOUT``,
   ``MECC_CLOCK_BOTTOM_LOAD``)
#. leaf drivers, each driving a cluster of at most 16 flops and 16 fF
   (``MECC_CLOCK_LEAF_SINKS``, ``MECC_CLOCK_LEAF_LOAD``)

A leaf driver is either a clock gate or a leaf buffer. Each gate's flops are
halved by location until every cluster meets both bounds, and the gate is
cloned once for each cluster, with the clone placed at the cluster's
centroid (``flow/clock_leaves.tcl``). Flops that hang on a port's own net get
a leaf buffer for each cluster instead. The 16 fF bound also bounds the
wire. ``repair_design`` then buffers the enables and
test enables of the clones, before the top tree is built
(``flow/clock_top.tcl``).

Every driver in the tree is sized from straight-line fits of the LVT
Liberty tables, delay at SS and output slew at TT against load at a 40 ps
input slew, which stay within 2 ps of the tables (``flow/clock_procs.tcl``).
Load is the pin capacitance plus the wire of a rectilinear spanning tree from
the driver. Leaf drivers are sized to 40 ps (``MECC_CLOCK_LEAF_DELAY``), gates
from ICGx1, ICGx2, ICGx3 and ICGx5 and leaf buffers from BUFx2 to BUFx6f,
with the TT slew kept under 45 ps so that the wire to the flops leaves room
under 60 ps. The ICGx6p67DC and ICGx8DC gates are not used, because their
5.75 fF clock pin is almost three times that of the smaller gates and would
load the bottom level unevenly. Each level of buffers above is sized to the
delay of its slowest node, the Elmore delay of the node's longest branch
included, with the TT slew kept under 30 ps, so that a level adds as
little skew of its own as the cell sizes allow. The sharp edges matter at
the leaves, where a gate's delay grows by several picoseconds when its clock
edge slows from 30 to 60 ps.

The fits cannot see the wire delay above a bottom buffer or how the leaves
below it differ, so the bottom buffers are sized once more against timed
arrivals, on placement parasitics with the clocks propagated. Each bottom
buffer is given the size that brings the middle of its sinks' arrivals
nearest that of the latest group, and the pass is run twice because a
smaller buffer also slows its leaves through their input slew. On the
run-11 placement the pass leaves 108 of the 154 bottom buffers at BUFx24 and
makes 43 of them BUFx6f or BUFx4f.

The H-tree replaces release 1.0's levels of count halvings, which left
bottom buffers 50 to 65 um from their driver and spread their inputs over
about 20 ps. Each node of the H-tree sits at the centre of its region and
drives the centres of the region's four quarters, so every path from the
root to a tap has the same wire and the same cells. On the committed
placement the box of the bottom buffers is about 175 um by 264 um, the
level-1 branches are about 44 + 66 um and the level-2 branches about
22 + 33 um. Eight of the 16 level-2 sites fall on the SRAM columns, and
each of them moves sideways out of its macro, towards the core's centre
line, so that the taps of the west and east columns move alike. Each bottom
buffer then hangs on its nearest tap, and a tap whose bottom buffers and
wire would load one driver with more than 40 fF (``MECC_CLOCK_TAP_LOAD``)
is split: its bottom buffers are halved across the longer side of their box
until each half loads at most that, and each half gets a driver of its own
at the tap's site (``mecc_clock_tap_groups`` in ``flow/clock_top.tcl``).
On run 19's placement 7 of the 16 taps split in two, so the level has 23
drivers of 2 to 10 bottom buffers each.

The clock nets are routed on M6 and M7 (``MIN_CLK_ROUTING_LAYER``,
``MAX_CLK_ROUTING_LAYER``), whose resistance is 11.9 and 12.5 ohm/um in the
platform's values against 19.3 on M5. The port net, the root and both
H-tree levels carry a non-default rule of double spacing
(``MECC_CLOCK_NDR``), which takes about 0.06 fF/um off each neighbour's
coupling according to the extraction rules (0.123 fF/um at 32 nm, 0.067 at
64 nm on M6). The width stays at the minimum, because the kit's rules do not
allow a wire of twice the minimum width on M4 to M7: the DRC deck's M6.W.3
and M7.W.3 forbid an even multiple of the minimum width, and the technology
LEF's width tables list only 1, 5, 9, 13 and 17 times the minimum. The
global router has one layer range for every clock net and none for a
single net, so the bottom and leaf nets use M6 and M7 as well.

The sizing fits use 12.2 ohm/um and 0.130 fF/um for the nets with the rule
and 12.2 ohm/um and 0.162 fF/um for the bottom and leaf nets
(``MECC_CLOCK_WIRE_UPPER``, ``MECC_CLOCK_WIRE_LOWER``), the means of the
platform's M6 and M7 values with a first estimate of the spacing's gain.
The tree builder, the repair after the tree and the clock check estimate
clock nets with the platform's M6 values for horizontal and M7 values for
vertical wire (``flow/clock_wire.tcl``).

The budget below is what the build printed from the fits on the committed
placement (probe A of runs/18-clock-structures.rst). A level's spread is the
range of its nodes' estimates, and the leaf row covers its loads of 0.5 to
16 fF. The port buffer row is worked from the fits for the printed 99 um.

.. list-table:: Clock path budget, ``clk``, nominal SS, H-tree
   :header-rows: 1

   * - Stage
     - Cells
     - Count
     - Delay (ps)
     - Spread (ps)
   * - Clock port and outside driver
     -
     -
     - 10
     - 0
   * - Port buffer and 99 um to the root
     - BUFx16f
     - 1
     - 45
     - 0
   * - Root
     - BUFx24
     - 1
     - 59
     - 0
   * - H-tree level 1
     - BUFx16f to BUFx24
     - 4
     - 42
     - 0.4
   * - H-tree level 2
     - BUFx6f to BUFx24
     - 16
     - 53
     - 13
   * - Bottom
     - BUFx4f to BUFx24
     - 150
     - 39
     - 6
   * - Leaf
     - ICGx1 to ICGx5, BUFx2 to BUFx6f
     - 1,344
     - 40
     - 16
   * - Total
     -
     -
     - 288
     - 35

With 5% OCV the latest flop comes to 1.05 x 288 = 302 ps, and the spread of
35 ps leaves 45 ps of the 80 ps skew limit for routing and for the late and
early derates below the common trunk, about 10% of the 230 ps after the root.
The level-2 spread comes from the taps' loads: a tap moved off an SRAM
drives fewer bottom buffers than one in the open middle.

Each SRAM clock pin gets a leaf buffer of its own at the pin, sized
``MECC_SRAM_CLOCK_EARLY`` (15 ps) faster than the other leaf drivers, so
that the SRAM is clocked a little ahead of the flops around it. The SRAM
clock pin is 25 fF, and the fastest buffer within the slew limit at that
load (BUFx12f) takes 34 ps, so the offset comes to about 6 ps. The plan's
offset against hold at FF, about 25 ps there and 48 ps at SS, would not fit
inside the 80 ps skew limit together with the spread above, so the rest of
the SRAM hold is closed with hold buffers.

Structures for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's tree had levels of fanout 4 cut by count halvings (1, 4, 16
and 154 buffers above the leaves) on M5 and M6, with a budget of 331 ps at
nominal SS (10 + 57 + 72 + 56 + 57 + 39 + 40 ps from the port to the
flops) and 41 ps of spread. Routed, it read 363.2 ps of insertion, 66.3 ps
of global skew and 94.7 ps of OCV skew at SS (runs/18-clock-structures.rst).
Three structures replace the levels above its bottom buffers, each budgeted
from the fits on the committed placement:

.. list-table::
   :header-rows: 1

   * - Structure
     - Stages above the bottom buffers
     - Budget, nominal SS (ps)
     - Spread (ps)
   * - A: H-tree of depth 2, double spacing, M6 and M7
     - root 59, level 1 42, level 2 53
     - 288
     - 35
   * - B: H-tree of depth 1, bottom clusters of 32 leaf drivers
     - root 58, level 1 63 to 71, bottom 38 to 52
     - 276
     - 47
   * - C: A with the SRAM leaf buffers on the taps
     - as A, and the SRAMs one bottom stage (about 39 ps) early
     - 288
     - 35 among the flops

A meets the budget of about 330 ps and 50 ps of global skew on placement
estimates at SS with OCV (316.8 ps and 43.2 ps). B saves a stage, but each
level-1 tap drives about 18 bottom buffers over a quarter of the core, which
brings the stage back as load and spread. C clocks each SRAM about 35 ps
ahead of the earliest flop, the offset of item DR-12 of the design review
at SS, and its global skew then comes to the limit (80.4 ps). The estimates
read release 1.0's tree at 313.3 ps, 50 ps under its routed figure, because
they take M6 and M7 where that tree routes on M5 and M6, so only a routed
probe judges A (runs/18-clock-structures.rst).

A routed to 329.6 ps, 60.0 ps and 86.6 ps in run 18's probe, and to 315.8
ps, 56.3 ps and 81.9 ps in run 19's base revision, so the OCV skew still
misses by 1.9 ps (runs/19-release-candidate.rst). In run 19 the bottom
buffers' inputs arrive between 192.2 and 220.5 ps at SS. Each joins its
nearest level-2 tap, so tap ``clknet_clk_2_11``, over the tracker's dense
rows, drives 20 of the 150 bottom buffers (others drive 2 to 13), and its
bottom buffers are up to 28 ps later than the earliest tap's. Below the
first level, the late and early derates add about 26 ps to the global
skew. The SRAM ``u_line_store/u_wm0`` hangs on a bottom buffer of the late
tap ``clknet_clk_2_10`` and is clocked 19.3 ps after its flops' mean at FF,
which leaves its write-data pins the least hold slack of the block.

The split taps came from that reading. Built and routed on run 19's
placement in a probe (runs/20-tap-split.rst), the tree reads 308.8 ps of
insertion, 46.0 ps of global skew and 71.7 ps of OCV skew at SS by the
clock check, and 208.9, 44.1 and 59.3 ps at FF, before any ECO round. The
bottom buffers' inputs now arrive between 188.1 and 216.0 ps, and the
latest of them hang on taps 2_8 and 2_10, whose farthest bottom buffers lie
73 um away. On placement estimates the split changes
nothing (43.5 against 43.2 ps of global skew): the estimate gives the tap's
wire 5.9 ps where the routed net of tap 2_11 took 19.4 ps.

Built by ``make signoff`` on the placement of the RTL of commit dc5f37b
(run 26), the base revision after both ECO rounds reads 310.9 ps of
insertion, 46.3 ps of global skew and 73.4 ps of OCV skew at SS (209.4, 41.7
and 57.8 ps at FF), within the specification's 350 and 80 ps, and the
write-reserve revision 311.1, 46.4 and 73.4 ps at SS.

The same scripts do not give the same skew on every placement. On the
placement of the earlier RTL of commit 20944fe (run 23) the OCV skew read
86.3 ps, over the limit. The pair that set it lay under two clones of the
encoder's clock gates: the late flop was one of eight on a clone behind a
BUFx24 bottom buffer with five loads (56.4 ps), and the early flop was alone
on a clone behind a BUFx6f (29.0 ps). The tree builder does not balance
gated leaves against each other. The run record Decoder mend: both
revisions built again and signed off (section Own checks) gives the arrival
spread behind that miss. Which leaves set the skew in run 26, and why the
figure moves by more than 15 ps between placements, has not been looked
into.

Release 1.0's tree and earlier attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rest of this section records how release 1.0's tree was reached.

Measured tree
^^^^^^^^^^^^^

Both trees were built on the run-11 placement without timing repair
(``make flow-step FLOW_STEP=do-cts MECC_POST_CTS_REPAIR=0``, 2 threads each)
and measured with ``checks/run.sh clock`` on placement parasitics. The
clock slew was read at TT on the same database with placement parasitics,
not by sign-off. The step took 5 min 42 s, of which the tree, its timed trim
and ``repair_design`` took 124 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier tree
     - This tree
   * - Buffers above the leaves on ``clk``
     - 1, 4, 16, 64 and 131
     - 1, 4, 16 and 154
   * - Insertion at SS, latest sink
     - 375.4 ps
     - 352.1 ps
   * - Skew at SS with OCV, sinks
     - 94.6 ps
     - 93.4 ps
   * - Insertion and skew at FF
     - 239.5 ps, 61.7 ps
     - 237.9 ps, 65.0 ps
   * - SRAM clock pins at SS, early to late
     - 290.0 to 351.9 ps
     - 272.9 to 343.0 ps
   * - SRAM clock pins at FF, early to late
     - 185.1 to 225.8 ps
     - 178.8 to 236.8 ps
   * - Clock slew at TT, worst flop
     - 47.7 ps, no pin over 60 ps
     - 47.7 ps, no pin over 60 ps
   * - ``ring_clk`` at SS, insertion and skew
     - 126.3 ps, 28.1 ps
     - 126.3 ps, 28.1 ps

Both share 1,202 gates and 150 leaf buffers. Dropping the level of 64
buffers saved 23 ps of insertion, but the tree still misses both limits.
The skew is set above the bottom buffers. Each level-2 node now drives about
ten bottom buffers, and the count halving that forms its group can leave
some of them 50 to 65 um away, so the bottom buffers' inputs spread over
about 20 ps with edges of up to 90 ps at SS. The timed trim can only slow
the early groups by a few picoseconds within the 30 ps slew limit. The
SRAMs again fall inside the flops' range at both corners, so the offset
against hold at FF is not reached.

We also tried a middle level that clusters the bottom buffers by distance,
like the leaves, under four level-1 buffers. It gave 349.1 to 354.9 ps but
109 to 121 ps of skew on the run-10 placement in a scratch session, because
the four level-1 buffers then sat 41 to 102 um from the root and their
inputs differed by 27 ps.

The port budgets count from the mean clock arrival at the registers, which
exists only once the tree is built. The clock-tree stage therefore skips its
own repair, and ``flow/post_cts.tcl`` reads both constraint files again with
the tree marked as built before it repairs setup and hold.

Geometric top tree
^^^^^^^^^^^^^^^^^^

A third tree kept the leaves and bottom buffers described above and replaced
the levels between the root and the bottom buffers with an H-tree. The box
of the bottom buffers is halved at its midpoint across its longer side, and
each node is placed at the centre of its own region instead of the centre of
its children. A node is then the same wire length from each of its children,
however many bottom buffers each of them serves. The root halves the box
once, along its long side, and every level below quarters its region. On
the run-11 placement the box is 173 um by 253 um, and the tree has 2, 8 and
31 nodes under the root, with branches of 63, 75 and 37 um. The 31 regions of the last level are 43 um by
32 um and hold 1 to 15 bottom buffers each. If the root quarters the box as
well, its four branches are about 110 um long, the level-1 inputs see edges
of 110 ps at SS, and the latest sink comes about 14 ps later in a scratch
session.

Both H-trees below were built by the flow's clock-tree step on the run-11
placement (``make flow-step FLOW_STEP=do-cts MECC_POST_CTS_REPAIR=0``,
2 and 3 threads) and measured like the committed tree, with
``checks/run.sh clock`` and ``checks/run.sh sram`` on placement parasitics
and the TT clock slew read on the same database. The committed tree's SRAM
hold was measured the same way on its database from the table above. In the
second H-tree the timed trim also sizes the three levels above the bottom
buffers, top level first, before its two passes over the bottom buffers.

.. list-table:: Committed tree against the H-tree, ``clk``, run-11 placement
   :header-rows: 1

   * - Figure
     - Committed tree
     - H-tree
     - H-tree, every level trimmed
   * - Buffers above the leaves
     - 1, 4, 16 and 154
     - 1, 2, 8, 31 and 154
     - 1, 2, 8, 31 and 154
   * - Insertion at SS, latest sink
     - 352.1 ps
     - 360.2 ps
     - 358.1 ps
   * - Skew at SS with OCV, sinks
     - 93.4 ps
     - 93.5 ps
     - 88.8 ps
   * - Insertion and skew at FF
     - 237.9 ps, 65.0 ps
     - 231.3 ps, 65.0 ps
     - 232.6 ps, 62.4 ps
   * - SRAM clock pins at SS, early to late
     - 272.9 to 343.0 ps
     - 273.9 to 334.4 ps
     - 277.8 to 340.1 ps
   * - SRAM clock pins at FF, early to late
     - 178.8 to 236.8 ps
     - 174.0 to 211.8 ps
     - 177.6 to 218.0 ps
   * - SRAM input hold at FF before repair, worst and pins below zero
     - -33.8 ps, 804 pins
     - -17.9 ps, 733 pins
     - -23.6 ps, 732 pins
   * - Clock slew at TT, worst flop
     - 47.7 ps, no pin over 60 ps
     - 47.7 ps, no pin over 60 ps
     - 47.7 ps, no pin over 60 ps

The H-tree does what it was built for down to its last level. In the first
H-tree the inputs of the 8 level-2 buffers lie within 3 ps of each other and
those of the 31 level-3 buffers within 12 ps. The bottom buffers' inputs
still spread over 24 ps (242.7 to 266.8 ps), as in the committed tree
(233.8 to 257.8 ps), because the spread is now made at the last level. Its
nodes drive 1 to 15 bottom buffers, their estimated delays run from 36.5 to
50.4 ps, and a lightly loaded node cannot be slowed to the level's target
within the 30 ps slew limit. Legalization also moves nodes off their region
centres, one level-2 buffer by 9 um. On this core the H-tree needs one level
more than the committed tree, and its shorter branches do not pay for that
level, so the latest sink comes 6 to 8 ps later. Trimming every level takes
4.7 ps off the skew. The H-tree misses the committed tree's insertion delay
and is not used.

Further variants were tried in scratch sessions, which build the tree on the
run-11 placement without legalization and time it on placement parasitics.
Those sessions read 3 to 6 ps below the flow step for the same H-tree, but
about 20 ps above it for the committed tree (372.8 ps and 111.4 ps against
352.1 ps and 93.4 ps), which we have not explained. The figures below
therefore compare only with each other.

.. list-table:: Scratch variants of the H-tree, ``clk`` at SS
   :header-rows: 1

   * - Variant
     - Insertion (ps)
     - Skew (ps)
   * - H-tree as built by the flow step
     - 355.4
     - 87.2
   * - Every level trimmed
     - 355.4
     - 82.9
   * - Root quartering the box (1, 4, 16 and 154 buffers)
     - 369.0
     - 102.6
   * - INVx4 to INVx13 on all four levels above the bottom buffers
     - 377.6
     - 120.8
   * - Bottom groups of 20 fF and 10 leaf drivers (262 bottom buffers)
     - 355.2
     - 86.3
   * - H-tree down to the leaf drivers, 108 regions of 22 um by 16 um
     - 370.7
     - 102.9
   * - Leaf drivers trimmed against timed arrivals as well
     - 357.8
     - 89.7

An INVx13 has three times the input capacitance of a BUFx24 and a slower
edge at the same load, so the edges on the H branches slowed to as much as
130 ps at SS and cost more than the stage saves. Smaller bottom groups
changed neither figure by more than 1 ps. Taken down to the leaf drivers,
the H-tree brings every terminal input within 4.5 ps, but the number of leaf
drivers in a 22 um by 16 um region varies so much that the terminal delays
run from 29 to 54 ps. The leaf trim moved about 400 gates from ICGx5 to
ICGx2 or ICGx3 and made both figures slightly worse. An SRAM bottom buffer
sized to the offset of item DR-12 of the design review was not tried,
because an earlier SRAM clock would widen a skew that already exceeds the
specification's 80 ps. The clock slew of the scratch variants and every
figure on routed parasitics were not checked.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQN flop with
the SDFH flop of the same drive and threshold. SDFH has only a QN output,
like DFFHQN, and QN is the inverse of the selected input, so the function and
the netlist's polarity are unchanged. Every ``SE`` pin, of flops and of clock
gates, goes to ``scan_en``.

After global placement, ``flow/scan_stitch.tcl`` stitches eight chains by
location. The core-clock flops are sorted by x and split into seven strips of
equal count (chains 0 to 6). Chain 7 holds every ``ring_clk`` flop. Each
chain runs up the west half of its strip and down the east half, in bands
5 um tall, so that both of its ends come out near its pins on the south
edge. No chain ends on a synchronizer's first stage (``first_stage`` in a
``mecc_sync`` instance). Because each stage shifts QN into the next SI, the
data inverts at every flop: a bit shifted in reaches ``scan_out`` inverted
when the chain has an odd number of flops.

The stitch also builds the ``scan_en`` tree and buffers the scan outputs.
The SE loads are split at their median location into groups of at most 32,
each driven by a BUFx4, with BUFx8 levels of 16 above them: 546 buffers in
three levels in run 11, with the worst SE slew at 166 ps on placement
estimates. Each ``scan_out`` port gets a BUFx2 that repair may size. None of
these cells is dont_touch, because placement repair stops with RSZ-3006 on a
dont_touch buffer whose net it wants to buffer.

After the clock tree, ``flow/scan_reorder.tcl`` restitches every chain by
clock leaf. Flops are grouped by the cell that drives their clock pin, the
groups are walked in the stitch's pattern, and neighbours on a chain then
share a leaf driver, so a shift path sees no skew between branches. The
chains keep their lengths, clocks and end rules. On run 10's tree the scan
inputs failing hold at FF fell from 2,044 to 151, and run 11 needed 5,461 hold
buffers against run 10's 12,326. The clock gates' SE pins are moved to the
nearest ``scan_en`` leaf at the same time, because the gate clones of the
tree inherit their original's leaf wherever they are placed.

Routing layers
--------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``),
clocks on M6 and M7, and pins use M4 and M5. M8 and M9 carry power only.

Checks
------

``make floorplan-check`` runs ``flow/check_floorplan.tcl`` on the placed
database, the floorplan database and ``flow/config.mk``. It fails, with a
line for each miss, unless all of these hold:

- the core aspect is 1.5 +/- 0.05 and the starting utilization 54% +/- 2
- every macro has its column's orientation, sits on the placement grid, has a
  2 um halo and a soft blockage along its pin edge, and has no other macro
  within 8 um of its pins
- every port is on its edge (host, ``clk`` and ``rst_n`` west, media east,
  ring north, test and scan south)
- every flop is a scan flop, and every scan flop is on one of the eight
  chains, each with flops of one clock and not ending on a first stage
- ``MAX_ROUTING_LAYER`` is M7 and no routing or pin layer in the settings is
  above it

``tests/cases/floorplan_top_layer_m9.mk`` is a settings file with M9 as the
top routing layer, on which the check must fail::

  make floorplan-check FLOW_CHECK_SETTINGS=tests/cases/floorplan_top_layer_m9.mk
