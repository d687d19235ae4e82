Greenfly-MECC integration notes
===============================

``mecc`` is placed at the channel top as one hard macro, once for each of the
four media channels. The host side of the channel meets it on the west edge,
the channel's media controller on the east edge and the register ring on the
north edge. Test controls and scan ports are on the south edge. The macro is
180.630 um wide and 268.920 um tall in both revisions (release 1.0's macro
is 180.846 by 269.190 um). Its signals route on M2 to M7
and its power mesh takes M8 and M9, and the abstract obstructs every layer
that the block uses, so the top routes around the macro.

This page tells the top what it gets, what each view was written from, and
what the top must meet at the macro's pins. What the ports do cycle by cycle
is in the interface specification (Greenfly-MECC interface).

Views
-----

``make views`` writes the views of one delivered revision, and ``make
views-check`` reads them back. The revision is chosen by name with
``VIEWS_REVISION``, and the base revision is the default::

  make views views-check                          (base revision)
  make views views-check VIEWS_REVISION=reserve   (write-reserve revision)

.. list-table::
   :header-rows: 1

   * - ``VIEWS_REVISION``
     - Revision
     - Flow variant
     - Views folder
   * - ``base`` (default)
     - Base revision, after its timing ECO
     - ``base_eco``
     - ``build/views/base-revision``
   * - ``reserve``
     - Write-reserve revision
     - ``reserve``
     - ``build/views/write-reserve-revision``

Every view comes from the final routed database of the revision's variant
(``6_final.odb``, its SPEF and GDS). Any other name stops make with an error,
and so does the old ``VIEWS_VARIANT`` setting. Note that the flow's own
variant ``base`` is the routed base before its timing ECO, which is not
signed off (it misses setup by 30.1 ps in run 26, by the first ECO round's
own timing), so the top must never take views from it. For trial
work on another routed variant, ``VIEWS_SCRATCH_VARIANT=VARIANT`` writes
views into ``build/views/scratch-VARIANT``. These are never handed off.

Each step that reads the routed database runs in an OpenROAD session of its
own, and make runs them one at a time, since each holds the database and its
parasitics. ``VIEWS_DIR`` writes the views to another folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``mecc.gds``
     - Layout, with the SRAM and standard-cell layouts merged in
     - copy of the flow's ``6_final.gds``
   * - ``mecc.lef``
     - Abstract: outline, pins, and obstructions over every layer the block
       uses
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mecc_slow.lib``, ``mecc_typical.lib``, ``mecc_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
     - ``write_timing_model``, one OpenROAD session for each corner
   * - ``mecc.v``
     - Netlist without supplies or physical-only cells, for timing and
       simulation
     - ``write_verilog``
   * - ``mecc_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, taps and fillers
       included, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``mecc_slow.spef``, ``mecc_typical.spef``, ``mecc_fast.spef``
     - Parasitics for flat timing
     - copy of the flow's extraction (ASAP7 has one set of extraction
       rules, so the three files are the same)
   * - ``mecc_func.sdc``, ``mecc_shift.sdc``
     - The block's constraints in each sign-off mode, resolved on the routed
       block
     - ``write_sdc`` after reading ``constraints/mecc.sdc`` and
       ``constraints/mecc_scan.sdc``
   * - ``work/mecc_model.sdc``
     - The constraints the timing models were written from
     - both constraint files without ``set_driving_cell`` and ``set_load``

The timing models are written in the ``func`` mode, with ``test_mode`` and
``scan_en`` held at 0. Each corner has an OpenROAD session of its own. With
several corners loaded in one session, the fast model gets the slow corner's
clock-to-output, which hides hold misses at the top. The models are also
written without ``set_driving_cell`` and ``set_load``. ``write_timing_model``
counts the clock port's driving cell into every arc, and it builds each
clock-to-output table by adding the top's load to the delay that the block
already has with its own output load, so a load left in the constraints
would be counted twice (12 ps at 4 fF on ``host_cmd_ready`` at SS in a trial
on the placed database).

Three properties of the models matter at the top:

- ``write_timing_model`` sets the SDC's derates aside, so the arcs carry no
  OCV. At the top, the 5% cell derate applies to the clock-to-output arcs as
  to any cell, and the setup and hold values are used as they stand.
- Every output has one clock-to-output arc, from the latest path. The
  earliest path to the same output can be shorter, so hold on the top's
  paths from ``mecc`` is optimistic by that gap. ``checks/views.sh`` prints
  the largest gap at each corner.
- Each clock port carries ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs, the block's insertion delay. With ideal clocks OpenSTA takes them out
  of the clock-to-output arcs, so the top must be timed with propagated
  clocks once its tree is built.

``make views-check`` reads every view back (``checks/views.sh``). It loads
the LEF into the routed database and compares its size with the die and each
pin with the block's pin. It reads each model in OpenSTA through a
one-instance wrapper and compares every setup, hold and clock-to-output arc
with the routed block, timed with the view's SPEF and the same constraints,
derates set aside and no load on the outputs, as ``write_timing_model``
takes them. The limit is 3 ps, far under what a doubled output load or a
mixed corner costs. At the specification's 4 fF, where OpenSTA extends each
clock-to-output arc along the output driver's table, the check prints the
largest difference without judging it, and so it does for the gap between
the latest and the earliest path to each output. It also reads the GDS (top
cell and outline), counts the cells of both netlists against the database,
and reads each mode's SDC on the netlist view in OpenSTA. It fails on a
missing or unread view and on any larger difference. ``checks/negative.sh
views`` runs it on a copy of the views whose fast model is the slow one,
which it must fail.

Pins
----

Pins on the west and east edges are on M4, pins on the north and south edges
on M5. Each bus is spread evenly over its span and snapped to the tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins
   * - West
     - Opposite WM0 and WM1 (north half)
     - ``host_cmd_wdata[255:0]`` along WM0, ``host_cmd_wdata[511:256]``
       along WM1
   * - West
     - Gap at mid-height, south to north
     - ``host_rsp_status``, ``host_rsp_write``, ``host_rsp_ready``,
       ``host_rsp_valid``, ``rst_n``, ``clk``, ``host_cmd_valid``,
       ``host_cmd_ready``, ``host_cmd_write``, ``host_cmd_addr``,
       ``host_cmd_wmask``
   * - West
     - Opposite RR0 and RR1 (south half)
     - ``host_rsp_rdata[255:0]`` along RR0, ``host_rsp_rdata[511:256]``
       along RR1
   * - East
     - Opposite RAW2 and RAW1 (south)
     - ``media_rd_valid``, ``media_rd_tag``, ``media_rd_data``
   * - East
     - Mid-height to 2 um below MAP
     - ``media_wr_valid``, ``media_wr_ready``, ``media_wr_data``
   * - East
     - Beside MAP (north)
     - ``media_cmd_valid``, ``media_cmd_ready``, ``media_cmd_write``,
       ``media_cmd_tag``, ``media_cmd_addr``
   * - North
     - 40 um centred on the core
     - ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_*``,
       ``ring_out_*``
   * - South
     - Under each chain's strip of the core, and the centre
     - ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 6, then
       ``test_mode``, ``scan_en``, ``scan_in[7]``, ``scan_out[7]``
   * - M9
     - Over the whole block
     - ``VDD`` and ``VSS``

The west edge carries 1,128 pins, the east edge 368, the north edge 40 and
the south edge 18. The host data pins stand about 0.17 um apart along the
macros that use them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mean register arrival at SS / TT / FF
     - Latest sink at SS
   * - ``clk``
     - West, mid-height
     - 1.111 ns
     - 265.8 / 207.7 / 174.5 ps
     - 310.9 ps
   * - ``ring_clk``
     - North, centre
     - 10 ns, asynchronous to ``clk``
     - 108.6 / 80.1 / 64.2 ps
     - 121.6 ps

The mean arrivals are sign-off's figures for the base revision of run 26,
the layout of the RTL of commit dc5f37b. The latest sink is that run's own
clock check (``checks/run.sh clock``) at SS, 310.9 ps over the flop and SRAM
clock pins of ``clk``, within the specification's 350 ps, and the same
check's OCV skew over those pins is 73.4 ps, within the specification's 80
ps. The write-reserve revision of run 26 reads the same to 0.2 ps: mean
``clk`` arrivals 265.9 / 207.8 / 174.6 ps, latest sink 311.1 ps, OCV skew
73.4 ps, and the same ``ring_clk`` figures. Each clock port drives one BUFx16f beside the pin, so the top sees a
small, fixed pin load (the ``capacitance`` of the clock pin in each model).

Each model gives the insertion delay as the clock-tree path arcs of its clock
pins. The top's tree builder should clock the macro's pin early by that much,
so that the block's registers and the top's own are clocked together. The
port budgets below assume this, since they count from the block's mean
register arrival.

Insertion delay to match
~~~~~~~~~~~~~~~~~~~~~~~~

The top matches the ``clk`` insertion delay of the revision that it places,
corner by corner. The table gives the base revision of the RTL of commit
dc5f37b and its write-reserve revision, from run 26's ``make views-base``
and ``make views-reserve``; release 1.0's figures are in section Release 1.0
below. Each figure is the ``max_clock_tree_path`` of ``clk`` in that
corner's model, as ``checks/views.sh`` prints it (``Clock insertion in the
slow model``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Base revision
     - Write-reserve revision
   * - SS (``mecc_slow.lib``)
     - 280.3 ps
     - 280.4 ps
   * - TT (``mecc_typical.lib``)
     - 223.8 ps
     - 223.9 ps
   * - FF (``mecc_fast.lib``)
     - 192.1 ps
     - 192.2 ps

Port budgets
------------

The block was closed against these budgets (``constraints/mecc.sdc``). Each
is the time left outside the block, counted from the block's mean register
arrival of the port's clock, with a BUFx2 driving every input and 4 fF on
every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``host_*``
     - ``clk``
     - 445 / 0 ps
     - 445 / 0 ps
   * - ``media_*``
     - ``clk``
     - 555 / 0 ps
     - 555 / 0 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``ring_clk``
     - 4.0 / 0 ns
     - 4.0 / 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of the period / 0
     - 40% of the period / 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 40% of the period / 0
     - 40% of the period / 0

For example, at SS in the base revision of run 26, whose mean register
arrival of ``clk`` is 265.8 ps, a host input must be stable at its pin from
265.8 + 445 = 710.8 ps after a ``clk`` edge at the ``clk`` pin until 265.8
ps after the next edge. A host output is valid at its pin 445 ps before the
next edge reaches the mean register, that is 265.8 + 1,111 - 445 = 931.8 ps
after the edge at the ``clk`` pin. The scan budgets come to 444 ps in
``func`` and 4.0 ns in ``shift``.

``host_rsp_ready``, ``media_cmd_ready`` and ``media_wr_ready`` each drive
the load enable of a whole output register (516 response flops for
``host_rsp_ready``, 160 beat flops for ``media_wr_ready``), so their setup
arcs in the models are larger than those of the other inputs.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer in its own domain, so the top may drive them from any
clock domain. The block bounds the path from each pin to its synchronizer to
one core period (1,111 ps) and does not check hold on it. A reset is asserted
at the block's registers from the fourth rising edge of the domain's clock
after the pin falls, and released the same number of edges after it rises.

The top must meet three rules that the block cannot check:

- ``rst_n`` also resets the channel's media controller, from the same source,
  so that no media command, beat or tag is outstanding when the core leaves
  reset.
- ``ring_rst_n`` is applied to every node of the ring and to the ring master
  at the same time, because a packet cut in half by the reset cannot be
  framed again.
- At power-up, ``rst_n`` is released no earlier than ``ring_rst_n``.

In test mode (``test_mode`` = 1) both synchronizers are bypassed, and the
reset pins drive the registers' resets directly. They must then be held still
while the clocks run, and the block bounds their paths to one shift period
(10 ns).

Scan
----

The block has eight scan chains, stitched by placement after global
placement. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``, and
every flop is on one chain (12,940 flops in the base revision of run 26, and
the write-reserve revision adds three). The chains are flushed
on the routed netlist by the project's own scan check.

.. list-table::
   :header-rows: 1

   * - Pin
     - Function mode
     - Shift mode
   * - ``test_mode``
     - 0
     - 1 (reset bypass)
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_out[7:0]``
     - held low by an AND with ``scan_en``
     - last flop of each chain

Both clocks run at 10 ns in the ``shift`` mode. Every SDFH flop inverts, so a
chain inverts its data when it holds an odd number of flops and inverters.
The chain lengths and polarities of each revision must be taken from its own
netlist, because the ECO revision adds three flops to the chain that holds
CTRL.

The timing models hold the ``func`` mode, where ``scan_en`` is 0, so
``scan_out`` has no arc in them and ``scan_en`` and ``test_mode`` have no
check. The top times its shift mode flat, with ``mecc.v``, the SPEF and
``mecc_shift.sdc``.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9, eight straps each, 1.6 um
wide and 21.6 um apart, running from 2.15 um to 266.77 um (``VDD``) and
267.56 um (``VSS``) above the bottom edge, as run 26's abstract gives
them. The ``VDD`` straps start at x = 10.36 um and the ``VSS`` straps at
x = 6.76 um. The abstract obstructs M1 to M9 over the whole block apart from
these pins, so the top's own M9 straps over the block must lie on them. The
block has no other supply.

The specification limits the static drop to 2% of the supply on each rail,
from the top's supply to every cell, and the drop inside the block adds to
the drop in the top's grid. Run 26's sign-off of the base revision fed the block at its eight
M9 pin shapes on each net, with ideal supplies there, and measured (the
write-reserve revision's read 9.43 and 7.70 mV):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block
     - Left for the top
   * - ``VDD``
     - 1.35% (9.44 mV at 0.70 V), at ``clkbuf_clk_bottom_148``
     - 0.65% (4.6 mV)
   * - ``VSS``
     - 1.10% (7.71 mV), at ``clkbuf_clk_bottom_148``
     - 0.90% (6.3 mV)

The block drew 62.5 mW on the sign-off workload at TT in run 26's base
revision (62.2 mW in the write-reserve revision), of which about 45.6 mW is
the SRAMs' estimate. The top's grid must therefore keep its own drop to the
block's M9 pins within the right-hand column, with the block at that current.

Revisions
---------

Two revisions are delivered, with the same outline, pins and views:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``VIEWS_REVISION``
     - Flow variant
     - CTRL bits 6:4
   * - Base
     - ``base``
     - ``base_eco``
     - Reserved: read 0, writes ignored
   * - Write reserve (ECO)
     - ``reserve``
     - ``reserve``
     - WRITE_RESERVE, reset 0

In the ECO revision a new host write is accepted only while more tracker
entries are free than WRITE_RESERVE. Reads are accepted as in the base
revision. The ECO is a change on the base revision's routed database that
adds about 100 cells on the accept logic, three flops among them, and
buffers its own long nets. The clock tree and all other placement stay as
they are, so the views of the two revisions differ only where the ECO changed
cells and wires, and in the scan chain that holds CTRL.

Firmware uses the field to keep entries for retries, which a burst of writes
then cannot take. For example, with WRITE_RESERVE at 4, writes alone can fill
60 of the 64 entries, and the last 4 are left for reads, such as a line that
firmware reads again after an uncorrectable response. A write that meets the
reserve waits in the input register, and every command behind it waits too,
so a retry read finds a free entry only if no write waits ahead of it at the
port. The writes are not starved: each is accepted once enough lines ahead
of it have retired. At 0 the ECO revision behaves cycle for cycle as the
base revision. The rules and their cases are
in the interface specification (Greenfly-MECC interface, section Write
reserve).

Firmware can tell the revisions apart by writing a nonzero value to CTRL bits
6:4 and reading it back: the base revision returns 0. Every core reset
clears the field, so firmware sets it again with ENABLE.

Estimates
---------

The fakeram SRAM views have a typical corner only, so every model and
sign-off figure that rests on an SRAM's own delay, setup or hold is an
estimate at SS and FF. The flow and sign-off derate the SRAMs by 10% for
this. It applies to the block's internal paths to and from the SRAMs, and so
to the setup and hold slack inside the block and the SRAM hold check, and to
power and IR drop, which take the SRAMs' power from the same views and the
specification's 2.5 mW. The port arcs of the timing models are not
estimates, because every input path ends at a register and every output
path starts at one without passing an SRAM. The clock arrivals at the SRAM
clock pins are standard-cell delays and are not estimates either.

Run 26
------

``make views-base`` and ``make views-reserve`` in run 26 wrote the views of
both revisions of the RTL of commit dc5f37b from their final databases, and
``checks/views.sh`` read them back:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Write-reserve revision
   * - Corners passed
     - slow, typical, fast
     - slow, typical, fast
   * - Values compared a corner
     - 4,696
     - 4,696
   * - Largest difference, model against block, no output load
     - 0.0 ps at every corner
     - 0.0 ps at every corner
   * - Clock-to-output at 4 fF, model less block, at most
     - -2.9 / -2.8 / -3.2 ps (slow / typical / fast), at ``media_wr_valid``
     - -2.9 / -2.8 / -3.2 ps, at ``media_wr_valid``
   * - Earliest output path against the model
     - 27.5 / 19.3 / 15.3 ps earlier, at ``media_cmd_valid``
     - 27.5 / 19.4 / 15.3 ps earlier, at ``media_cmd_valid``
   * - Clock insertion in the model, ``clk``, latest sink
     - 280.3 / 223.8 / 192.1 ps
     - 280.4 / 223.9 / 192.2 ps
   * - Cells in ``mecc.v`` / ``mecc_pg.v``
     - 95,179 / 239,683
     - 95,246 / 239,765

Release 1.0
-----------

``make views`` in release run 5 (runs/16-release.rst) wrote both revisions'
views from their final databases, and ``checks/views.sh`` read them back:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Write-reserve revision
   * - Corners passed
     - slow, typical, fast
     - slow, typical, fast
   * - Values compared a corner
     - 4,696
     - 4,696
   * - Largest difference, model against block, no output load
     - 0.0 ps at every corner
     - 0.0 ps at every corner
   * - Clock-to-output at 4 fF, model less block, at most
     - -2.9 / -3.1 / -3.4 ps (slow / typical / fast)
     - -2.9 / -3.1 / -3.4 ps
   * - Clock insertion in the model, ``clk``, latest sink
     - 330.9 / 267.1 / 230.3 ps
     - 331.0 / 267.2 / 230.4 ps
   * - Cells in ``mecc.v`` / ``mecc_pg.v``
     - 94,320 / 239,131
     - 94,378 / 239,227
