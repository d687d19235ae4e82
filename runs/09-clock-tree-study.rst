Clock tree study on the run-07 placement
========================================

Scratch sessions on a copy of the run-07 placed database, each building a
tree with the flow's own steps (SRAM pins off, gates cloned, SRAM clock
buffers two levels up, no timing repair) plus one change, measured with
``checks/clock_tree.tcl`` at SS on placement parasitics. Nothing here is in
the flow yet. "+ port" means a BUFx16f placed at the ``clk`` port after the
tree, driving what the port drove.

.. list-table::
   :header-rows: 1

   * - Tree
     - Flops, late (ps)
     - SRAMs, late (ps)
     - Skew, flops with OCV (ps)
     - Setup before repair (ps)
   * - flow as is
     - 422.6 to 538.9
     - 458.0 to 524.2
     - 169.0
     - -288.5
   * - flow + port
     - 376.8 to 490.4
     - 409.5 to 475.8
     - 163.6
     - -276.3
   * - gate clusters of 16 in 60 um + port
     - 326.0 to 509.1
     - 387.8 to 454.0
     - 228.2
     - not read
   * - gates upsized to ICGx4, tree on the root nets only (``-clk_nets``) + port
     - 321.0 to 436.2
     - 298.4 to 364.6
     - 161.3
     - -219.7
   * - gates upsized to ICGx8DC, root nets only, gate clusters of 8 in 40 um, BUFx16f first + port
     - 280.1 to 372.3
     - 295.5 to 312.8
     - 139.9
     - not read
   * - the same with register clusters of 30 in 60 um + port
     - 280.1 to 366.6
     - 290.4 to 325.4
     - 134.1
     - -240.7

The stock tree puts the 643 gates on a tree of their own, six levels deep,
hangs two buffer levels below every gate, and balances the rest up to that;
one late flop had five delay buffers (137 ps) at the root of the ungated
tree. Larger clusters only moved the delay buffers, and
``-delay_buffer_derate`` of 0 or 0.5 still inserted 55 of them. Building the
tree only on the root nets, with each upsized gate driving its own 32 flops,
brought the balancing buffers from about 70 to at most one. The port's BUFx2
into the wire to the root took 81 ps. With a BUFx16f at the port the port and
buffer take 37.5 ps, which saves about 48 ps at every sink.

In the best tree the latest flop (366.6 ps) sees the root buffer (56 ps,
mostly the wire from the west port), three top levels of 35 to 43 ps, one
gate-tree leaf of 116 ps driving six ICGx8DC clock pins (5.7 fF each against
2.1 fF for ICGx1 to ICGx5), and the gate (42 ps). ``ring_clk`` came to
137.6 ps and 46.7 ps of skew.

For the next tree: a BUFx16f at the clock port, gates upsized after
cloning, the tree builder limited to the root nets, gate clusters of 8 in
40 um and BUFx16f first in the buffer list. To reach 350 ps and 80 ps it
still needs smaller gate clusters or ICGx5 with 16 flops a gate, a root
nearer the west port, and no balancing buffer on the register root. Not
checked: hold at FF, clock slew and fanout against sign-off (the gated nets
are then neither buffered nor repaired by the tree builder), whether the
equivalence check accepts ICGx8DC, and routed parasitics. The port buffer was
only placed after the tree, so whether the tree builder traces through it is
untested.
