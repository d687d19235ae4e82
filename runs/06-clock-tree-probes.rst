Clock tree probes on the run-05 placement
=========================================

Before the first tree of the full flow we built trees on the placed database
of run 05 (commit f266744) in scratch sessions, each with the SRAM clock pins
taken off the tree first, and read the clock latency and the worst paths at
the slow corner with propagated clocks and placement parasitics. None of these
sessions repaired timing.

.. list-table::
   :header-rows: 1

   * - Probe
     - Tree builder options
     - Clock gates
     - Latency at SS, min to max (ps)
     - Worst setup (ps)
   * - stock
     - stock
     - 335
     - 232 to 622
     - -238.7
   * - balanced levels
     - ``-balance_levels``
     - 335
     - 243 to 623
     - not read
   * - balanced, clusters of 24
     - ``-balance_levels``, clusters of 24 and 40 um
     - 335
     - 241 to 624
     - not read
   * - no insertion delay
     - ``-no_insertion_delay -balance_levels``
     - 335
     - 175 to 587
     - not read
   * - gates cloned
     - stock
     - 649 (clones of at most 32 flops)
     - 213 to 559
     - -294.3
   * - gates cloned, BUFx12 only
     - ``-buf_list BUFx12``
     - 649
     - 208 to 539
     - -296.2

The stock tree put the 335 clock gates on a tree of their own and hung two to
five buffer levels below each. The host response register (553 flops under
one gate) had its gate's clock pin at 287 ps and its flops at about 580 ps.
The worst setup path then ended at that gate's enable:

::

    Startpoint: u_host_if/rsp_taken$_SDFF_PP0_
    Endpoint: u_host_if/_2339_ (rising clock gating-check end-point clocked by clk)
      543.7  543.7   clock network delay (propagated)
                            1547.6   data arrival time
                            -238.7   slack (VIOLATED)

Cloning every gate into groups of at most 32 flops, cut by location, brought
the spread at the flops down to 430 to 506 ps (late) and the gates to 337 to
426 ps, but did not move the enables: their logic still arrives about 1,100 ps
after the launching clock, and a gate is clocked ahead of its own flops by
the gate and one or two buffers. Ten gates had a negative enable slack in the
cloned probe, led by the host response data, the host command register, the
RR write data, the chien entry, the mask queue and the remap lookup.

The insertion delay to the flops was 430 to 506 ps in every probe. Of that,
81 ps is the clock port's own BUFx2 driving the wire to the root buffer, five
buffer levels of the top tree take about 220 ps, the latency balancing adds
two delay buffers (about 80 ps), and the gate and its two buffer levels take
about 80 ps.

The SRAM clock pins were first joined to the nearest leaf net that drives
flops. Two of those leaves turned out to be behind clock gates, which would
stop the SRAM clock whenever the gate's enable is low, so the script now
follows a leaf up to the clock port through buffers only. The pin of
``u_line_store/u_wm1`` was then 61 um from its leaf buffer and was the latest
sink at 559 to 622 ps, so each SRAM now gets a BUFx4 of its own, placed at its
clock pin and driven by the parent net of the nearest register leaf.

What went into the flow: cloning of gates above 32 flops (flow/icg_split.tcl),
SRAM clock buffers on the register tree (flow/post_cts.tcl), and clock routing
on M5 and M6. The balancing options changed nothing and were left out. The
enables that arrive late are the next change, either as mux enables kept out
of clock gating in synthesis or as enables computed a cycle earlier.
