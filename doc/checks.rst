Greenfly-MECC own checks
========================

``signoff`` judges timing, layout and function of ``mecc``, but it does not
shift the scan chains, look for unknown outputs after reset, or measure a few
of the specification's targets. The scripts in ``checks/`` cover these six
items. Each prints one result line with its figure, exits non-zero on a miss,
and fails when it cannot run: a missing tool, file or Liberty list, an
unparsed netlist line, a crash or a time-out all count as a miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Target
   * - ``scan``
     - ``scan_shift.sh``, ``scan_chains.py``, ``scan_shift_tb.sv``
     - A pattern shifted through every chain reaches ``scan_out`` with the
       chain's length and polarity
   * - ``reset``
     - ``reset_sim.sh``, ``reset_tb.sv``
     - No control output is unknown once both resets have acted
   * - ``slvt``
     - ``slvt_share.tcl``
     - SLVT on at most 35% of the standard cells
   * - ``outline``
     - ``outline.tcl``
     - Core 1.5 tall to 1 wide, starting utilization 54%
   * - ``clock``
     - ``clock_tree.tcl``
     - Insertion delay at most 350 ps to every sink, global and OCV skew at
       most 80 ps, per clock, at SS with OCV
   * - ``sram``
     - ``sram_hold.tcl``
     - Hold slack of at least 0 at every SRAM input at FF

Running
-------

``checks/run.sh`` runs the checks named on its command line, or all six, and
ends with a count. Each check's log goes to ``build/checks/NAME.log``::

  checks/run.sh
  checks/run.sh scan reset
  CHECK_ODB=build/flow/results/asap7/mecc/base/4_1_cts.odb checks/run.sh clock sram

By default every check reads the base run's final database. These variables
choose other inputs:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``CHECK_ODB``
     - ``6_final.odb`` of the base run (empty for none)
     - scan, reset (netlist), slvt, clock, sram
   * - ``CHECK_FLOORPLAN_ODB``
     - ``2_1_floorplan.odb``
     - outline
   * - ``CHECK_FINAL_ODB``
     - ``CHECK_ODB``
     - outline
   * - ``CHECK_SPEF_SLOW``, ``CHECK_SPEF_FAST``
     - the SPEF beside ``CHECK_ODB`` with the same name, if there is one
     - clock, sram
   * - ``CHECK_SDC``
     - ``constraints/mecc.sdc`` and ``constraints/mecc_scan.sdc``
     - clock, sram
   * - ``CHECK_CLOCKS``
     - ``propagated`` (``ideal`` runs the script and judges nothing)
     - clock, sram
   * - ``CHECK_RTL``
     - the files of ``design.json``
     - reset
   * - ``CHECK_DIR``
     - ``build/checks``
     - every check

The Liberty lists are the flow's own ``SLOW_LIB_FILES`` and
``FAST_LIB_FILES``, read from ``flow/config.mk`` through the ORFS ``print-``
target. They hold the platform's WC or BC NLDM files for LVT, RVT and SLVT and
the two fakeram views.

Scan shift
----------

``write_netlist.tcl`` writes the database's netlist without the cells that
have no signal pin, and yosys turns the slow Liberty files into cell models
(``read_liberty``). That leaves out the clock gate, so ``netlist.sh`` writes
a model for each ICG master in the netlist: a latch open while ``CLK`` is low,
holding ``ENA | SE``, and an AND with ``CLK``. The SRAMs are the project's own
models (``model/sram``).

``scan_chains.py`` then follows each chain from ``scan_in[c]`` through
buffers, inverters and lockup latches, from ``SI`` to ``QN`` of each scan
flop, to ``scan_out[c]``, and through the AND gate with ``scan_en`` that
holds each scan output low in functional mode. It fails when a net reaches more or less than one
scan input or output, when a flop is met twice, when a chain is clocked by
anything but its own clock (``clk`` for chains 0 to 6, ``ring_clk`` for chain
7), and when any scan flop is left off the chains. Every SDFH stage inverts,
so a chain's polarity is the parity of its flops plus its inverters.

The testbench holds ``test_mode`` and ``scan_en`` at 1, the resets inactive
and every other input at 0, and shifts all eight chains at 100 MHz on both
clocks for the longest chain plus 256 cycles. Every flop starts unknown, so
``scan_out[c]`` must be X for the first ``length - 1`` cycles and then repeat
the input ``length - 1`` cycles later, inverted when the chain's polarity
says so. A chain that is one flop short or long therefore fails at its first
bit, and a wrong polarity fails at every bit. The pattern changes in about
one cycle of sixteen, and the compared part of each chain must hold at least
four changes. A fully random pattern gave the same answer but took Icarus
more than twice as long. The check takes about 20 s to compile and three
minutes of CPU in ``vvp``.

The check shifts only. It does not capture, so it says nothing about the
functional paths in test mode, and it runs without delays, so shift timing is
left to sign-off's ``shift`` mode.

Reset
-----

``reset_tb.sv`` starts with every flop and memory unknown, as Icarus does
without initial values. It drives every input to a defined value
(``test_mode``, ``scan_en``, valids and data at 0, readies at 1,
``ring_node_id`` at 1), holds ``rst_n`` and ``ring_rst_n`` low for 100 ns
(10 ring cycles, 90 core cycles) with both clocks running, releases both,
and runs 30 ring cycles more. From the fifth rising edge of each clock to the
end, it samples that clock's control outputs at every falling edge:

.. list-table::
   :header-rows: 1

   * - Clock
     - Control outputs
   * - ``clk``
     - ``host_cmd_ready``, ``host_rsp_valid``, ``media_cmd_valid``,
       ``media_wr_valid``, ``scan_out[6:0]``
   * - ``ring_clk``
     - ``ring_in_ready``, ``ring_out_valid``, ``scan_out[7]``

The other outputs (``host_rsp_write``, ``host_rsp_status``, the command
fields and the data buses) qualify a transfer and matter only while its valid
is high. The log counts their unknown bits at the end, and nothing is judged
on them. The registers are reset from the fourth edge after the reset is
asserted (Greenfly-MECC interface, section Clocks and resets), so the outputs
are judged from the fifth.

``reset_sim.sh`` runs the testbench on the RTL, compiled as it is by Icarus,
and on the netlist of ``CHECK_ODB`` with the models of the scan check. In the
RTL ``scan_out`` is a constant, so only the netlist shows what the chains'
last flops hold. The RTL run inherits the X-optimism of ``if`` and ``case``,
and the netlist run is the stricter of the two. Test mode is not simulated.

SLVT share
----------

``slvt_share.tcl`` counts the instances whose master ends in ``_SL`` over
every standard-cell instance with a signal pin. SRAM macros, taps, fillers
and decaps are not counted, which gives the higher of the two shares. The
result line gives the share with the physical cells counted as well.

Outline and utilization
-----------------------

``outline.tcl`` reads the core from the floorplan database and takes its
aspect as height over width, as the floorplan notes do (Greenfly-MECC
floorplan, section Outline). The limit is 1.5 +/- 0.01, because rounding the
core to sites and rows moves it by less than 0.002. The starting utilization
is the area of every cell with a signal pin, macros included, over the core
area, and must be 54% +/- 1. The flops are counted at their scan size there,
since the scan swap runs at the end of the floorplan step. The final
utilization is computed the same way from ``CHECK_FINAL_ODB`` and printed.

Clock tree
----------

``clock_tree.tcl`` and ``sram_hold.tcl`` share ``timing_setup.tcl``, which
loads one corner's Liberty, the database and the committed constraints in the
``func`` mode with the tree marked as built, so clocks are propagated and the
SDC's 5% derates (10% on the SRAMs) apply. Parasitics come from SPEF when
there is one. A database in which any signal or clock net has routing counts
as routed, and without a SPEF both checks fail on it with a miss, because
placement estimates do not see the routed wires. A database that is not
routed yet (``4_1_cts.odb``, for example) is estimated from placement with
the platform's layer values and the clock wires on M6 and M7
(``flow/clock_wire.tcl``), as the tree builder sees them, and ``run.sh``
prints a line at each corner that says so.

The sinks are every flop clock pin and every SRAM clock pin. A clock gate's
clock pin is a node of the tree, not a sink. The script traces each clock
from its port through buffers, inverters and clock gates (``CLK`` to
``GCLK``) and reads the late (``arrival_max_rise``) and early
(``arrival_min_rise``) arrival of the rising edge at every sink and at every
driver output on the way. A sink that has one clock but is not reached by
the trace is a miss. Four figures are printed per clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit at SS
   * - Insertion
     - the latest late arrival over the sinks
     - 350 ps
   * - Global skew
     - the latest less the earliest late arrival over the sinks
     - 80 ps
   * - OCV skew
     - the worst, over pairs of sinks, of the late arrival at one less the
       early arrival at the other, less the common-path credit of the pair
     - 80 ps
   * - Bound
     - the latest late arrival less the earliest early arrival
     - not judged

The common node of two sinks is the output pin of the driver whose net
their paths leave separately, so two flops on one leaf net share everything
up to their leaf driver's output. The credit is the late less the early
arrival at that pin, which is what clock reconvergence pessimism removal
takes off a setup or hold check between the two flops. We do not list the
pairs, because ``clk`` has about 12,800 sinks. Each node of the tree keeps
the latest late and the earliest early arrival of its subtree, and the worst
pair is found by combining these across different children of each net.
The script prints the worst pair with its common node and credit, and the
two sinks that give the global skew.

The OCV skew follows the definition of ``report_clock_skew`` in the OpenSTA
documentation (Commands, report_clock_skew), the largest difference in clock
arrival between a source and a target register. We take the common path's
credit off as clock reconvergence pessimism removal does in a setup or hold
check, and we take it over
every pair of sinks, not only over pairs with a data path between them, so
it bounds what ``report_clock_skew`` would print. The global skew is the skew
of one skew group, one derate on both sides, as clock tree tools print it.
We found no manual on this machine that defines it, so it is stated here
without a citation.

The bound takes no credit for the common path. The 5% derates then count
over the whole trunk, about 35 ps at this depth, and no pair of flops sees
that part, so the bound is printed for comparison with the figures of
release 1.0 only. The limits are judged at SS, and FF is printed.

SRAM hold
---------

``sram_hold.tcl`` reads the hold slack (``slack_min``) at every input of
every macro but its clock: address, data, write enable and chip select, as
the fakeram Liberty gives them. It prints the worst slack and its pin for
each macro and judges hold at FF against 0. An input with no hold check
fails the check, unless a tie cell drives it (the unused data bits of RAW2).
The table also gives each SRAM's clock arrival against the mean arrival of
the ``clk`` flops, both taken midway between early and late, at SS and at FF.
The fakeram Liberty is typical only, so these figures are estimates.
Sign-off times hold at these pins too, on the final layout only. The script
gives the margin of each macro and runs on any database after the tree.

Failing cases
-------------

``checks/negative.sh`` builds each case in ``build/checks/negative`` and runs
its check on it. It passes only when every check fails with the expected
miss. It takes the same ``CHECK_ODB``, and ``CHECK_SYNTH_ODB`` for the
outline case, and can be limited to some checks by name
(``checks/negative.sh scan reset``). The clock and SRAM cases need a database
with a clock tree, and the two cases without a SPEF need a routed one. The
cases that edit the tree remove its routing, which the edit leaves stale, so
they are timed on placement estimates.

.. list-table::
   :header-rows: 1

   * - Case (``tests/cases``)
     - Input
     - Expected miss
   * - ``check_scan_se_low.tcl``
     - The 900th flop of chain 3 with ``SE`` tied low
     - the shifted pattern did not arrive
   * - ``check_reset_valid_unreset.sv``
     - A stand-in ``mecc`` whose ``host_rsp_valid`` no reset reaches
     - a control output is unknown after reset in the RTL
   * - ``check_slvt_all.tcl``
     - Every cell with an SLVT twin swapped to it
     - SLVT share over 35%
   * - ``check_outline_square.tcl``
     - The synthesized netlist on a square core at 54%
     - core aspect
   * - ``check_clock_sram_on_root.tcl``
     - RR0's clock pin moved onto the net of the ``clk`` port
     - ``clk`` OCV skew over 80 ps with RR0's clock pin early
   * - ``check_clock_leaf_late.tcl``
     - One ``u_tracker`` flop clocked through forty more BUFx2 cells
     - ``clk`` global skew of 100 ps or more to that flop
   * - ``check_clock_root_late.tcl``
     - Forty BUFx2 cells between the ``clk`` port and its port buffer
     - ``clk`` insertion delay of 600 ps or more
   * - ``check_sram_clock_late.tcl``
     - WM0 clocked through forty more BUFx2 cells
     - hold slack below 0
   * - ``check_routed_no_spef.tcl``
     - The routed database with no SPEF beside it, for the clock and the SRAM
       check
     - routed nets but no SPEF, at both corners

Results
-------

All six checks pass on both revisions of run 26, and their figures are in
the README's table of targets and results. The table below is from the scripts'
first runs. The scan, reset, SLVT and outline checks ran on the base flow's
placed database (``3_place.odb``, chains stitched) after run 05, with its
own floorplan database (core 176.85 x 265.41 um). The clock and SRAM checks
ran on a tree that we built from the same placed database with the flow's
tree settings (``flow/cts_setup.tcl``, the buffer list, the SRAM clock
hookup of ``flow/post_cts.tcl``) and no timing repair. These rows show that
the scripts work, and they are not the design's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
     - Figures
   * - scan
     - ``3_place.odb``
     - pass
     - 8 chains, 12,935 flops (chains 0 to 6: 1,831 or 1,832 flops on
       ``clk``, chain 7: 114 on ``ring_clk``), chains 0, 2 and 4 inverted,
       3,777 bits compared, 0 errors
   * - reset, RTL
     - ``design.json`` files
     - pass
     - 0 unknown in 355 core and 35 ring samples of 14 outputs
   * - reset, netlist
     - ``3_place.odb``
     - fail
     - ``scan_out[6:0]`` unknown in every sample, through the reset and
       after it (2,485 unknown samples). The other 7 outputs are known.
   * - slvt
     - ``3_place.odb``
     - pass
     - 22,366 of 88,530 cells, 25.3% (23.4% with 7,243 taps and fillers)
   * - outline
     - ``2_1_floorplan.odb``, ``3_place.odb``
     - pass
     - 176.850 x 265.410 um, aspect 1.501, starting utilization 54.0%,
       53.9% after placement
   * - clock
     - trial tree
     - fail
     - ``clk``: 13,473 sinks, insertion 576.3 ps (WM1's clock pin), skew
       282.6 ps. ``ring_clk``: 120 sinks, insertion 184.4 ps, skew 93.1 ps
   * - sram
     - trial tree
     - fail
     - worst hold slack at FF -119.4 ps (WM1 ``wd_in[126]``), every macro
       below 0. SRAM clock pins -9 to 49 ps from the flops' mean at FF, and
       -6 to 81 ps at SS

That netlist failed the reset check because chains 0 to 6 ended on flops of
``u_bm`` (``theta`` and ``staged_syndromes`` bits) that no reset clears.
Every scan output passes an AND gate with ``scan_en`` (section Scan
shift), and the reset check passes on run 26's routed netlists.

Every failing case failed as expected: the scan, reset, SLVT and outline
cases from the placed database above, and the clock and SRAM cases from the
trial tree.

.. list-table::
   :header-rows: 1

   * - Case
     - Miss seen
   * - ``check_scan_se_low.tcl``
     - chain 3 gave a known bit 1,552 cycles in, where X was expected, and
       393 of its samples were wrong
   * - ``check_reset_valid_unreset.sv``
     - ``host_rsp_valid`` unknown in all 355 core samples
   * - ``check_slvt_all.tcl``
     - SLVT share 100.0%
   * - ``check_outline_square.tcl``
     - core aspect 0.999
   * - ``check_clock_sram_on_root.tcl``
     - ``clk`` OCV skew 356.9 ps with RR0's clock pin early, common node
       at the ``clk`` port (rebuilt ``4_cts.odb``)
   * - ``check_clock_leaf_late.tcl``
     - ``clk`` global skew 767.6 ps to ``u_tracker/below_tail[0]``
       (rebuilt ``4_cts.odb``)
   * - ``check_clock_root_late.tcl``
     - ``clk`` insertion delay 1,102.6 ps (rebuilt ``4_cts.odb``)
   * - ``check_sram_clock_late.tcl``
     - WM0 hold slack -515.0 ps, all 264 inputs below 0

The clock and SRAM cases ran again on run 23's routed base (variant ``base``
before its timing ECO, ``checks/negative.sh clock sram``), and all six
failed as expected. The four that edit the tree, now timed on placement
estimates, read 315.5 ps OCV skew, 779.4 ps global skew, 1,058.6 ps
insertion and -429.8 ps WM0 hold slack. The two without a SPEF stopped at
the slow corner with "95443 routed nets but no SPEF". The same database
without its SPEF passed both checks before this rule, on estimates.

On the routed base of release 1.0, built again (``6_final.odb`` with its
SPEF), the clock check takes 2 min 20 s for both corners and reads the
figures below. Its bound of 107.9 ps there compares with 107.7 ps in release
run 5.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Global skew
     - OCV skew
     - Bound
   * - ``clk``
     - SS
     - 363.2 ps
     - 66.3 ps
     - 94.7 ps
     - 107.9 ps
   * - ``clk``
     - FF
     - 249.0 ps
     - 52.5 ps
     - 71.5 ps
     - 79.4 ps
   * - ``ring_clk``
     - SS
     - 121.3 ps
     - 6.4 ps
     - 13.7 ps
     - 27.3 ps
   * - ``ring_clk``
     - FF
     - 71.8 ps
     - 5.8 ps
     - 9.5 ps
     - 16.5 ps

At SS the worst ``clk`` pair is ``u_chien/error_vector[241]`` (late
363.2 ps) against ``u_bm/delta[227]`` (early 255.3 ps), with their common
node at ``clkbuf_clk_0_1/Y`` and a credit of 13.3 ps.
