Greenfly-MECC plan
==================

Greenfly-MECC is the Reed-Solomon media ECC engine of one channel of the
persistent-memory module controller. It keeps up to 64 host lines in flight,
encodes writes into RS(80,64) codewords spread over ten media dies, and checks
and corrects the codewords that the media returns. A failed die costs eight
erasures, and any pattern of e errors and f erasures with 2e + f <= 16 is
corrected. The block is one flat level, ``mecc``, in ASAP7 at 900 MHz, with
about 50,000 cells and nine SRAMs.

What is seen at the ports, the registers and the ring is specified in the
interface specification (Greenfly-MECC interface). This page covers how the
engine is built: units, pipeline, memories, clocks, resets, floorplan, power
grid and clock tree, with the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``mecc_host_if``
     - Host command input register and response output register
   * - ``mecc_tracker``
     - 64-entry ordering and hazard tracker: accept, same-line record, media
       issue, reissue of failed decodes, in-order response and retirement,
       partial-write mask queue
   * - ``mecc_remap``
     - MAP lookup at media issue, media command queue and port, WEAR counts,
       firmware access to both tables
   * - ``mecc_encoder``
     - Read-modify-write merge, 16-symbol-per-cycle parity, media write beats
   * - ``mecc_syndrome``
     - Media read beat register, die-fail masking, syndromes, landing
   * - ``mecc_bm``
     - Dirty-line queue and Berlekamp-Massey solver with erasure
       initialization, one iteration per cycle
   * - ``mecc_chien``
     - Chien search and Forney, P positions per cycle, correction write
   * - ``mecc_line_store``
     - WM, RR and RAW SRAMs with their port registers and arbiters
   * - ``mecc_regs``
     - Core-clock registers and the core side of the ring crossing
   * - ``mecc_ring``
     - Ring-clock packet node and the ring side of the crossing
   * - ``mecc_sync``, ``mecc_reset_sync``, ``mecc_sram_64x256``,
       ``mecc_sram_256x64``
     - Synchronizer, reset synchronizer and SRAM wrappers

Clock gates are inferred by synthesis from the register enables and mapped to
the ASAP7 integrated clock-gating cell, with its test enable tied to
``scan_en`` after scan insertion. The RTL therefore holds no clock-gate
instance, and every gated group is a register with a common load enable.

Code
----

The field is GF(2^8) with polynomial 0x11D, the generator has roots alpha^1 to
alpha^16, and symbol i is the coefficient of x^(79-i) (interface
specification, section Code and beat format). Parity is the remainder of
d(x) x^16 modulo g(x). The syndromes are S_j = r(alpha^j) for j = 1 to 16.

The solver is the reformulated inversionless Berlekamp-Massey algorithm
(riBM) extended for erasures. It first runs one erasure step for each of the
f erased symbols, which multiplies the discrepancy arrays by (1 + X x) and
shifts them down, so that the error iterations start from the erasure locator.
It then runs 16 - f error iterations. Each cycle is one step, so every line
takes 16 cycles, whatever f is. The discrepancy is kept in registers, so no
inner product sits on the loop, and a cycle holds one GF multiply pair and an
XOR. The corrector evaluates the errata locator, its odd part and the
evaluator at P positions per cycle and applies Forney's formula. A decode fails
when twice the length L of the error locator plus f exceeds 16, when the
locator degree is zero or differs from f + L, or when the number of roots in
the 80 positions differs from the degree. The details and
conventions are in the decoder notes (Greenfly-MECC decoder).

Pipeline
--------

Host commands
~~~~~~~~~~~~~

A command is taken into the input register of ``mecc_host_if``, which takes
commands only while the ENABLE bit is set. The tracker decides in the next
cycle whether to accept it. Accepting needs a free entry and, for a partial
write, room in the four-entry mask queue, so a command already taken is
carried out even if ENABLE has been cleared since.
In the same cycle the line address is compared with all 64 entries and the
youngest older entry of the same line is recorded (see Tracker). Accepting
updates the free-entry count and the entry array that the next cycle reads.
This is the first critical loop.

``host_cmd_ready`` is a register. It is set for the next cycle when the input
register will be empty then, or when the command it may hold is certain to be
accepted then (the tracker's ``cmd_open_next``, which assumes the held command
is a partial write). The host interface so takes one command per cycle while
the tracker has room, and never overwrites a command it still holds.

On accept, write data goes into the WM port register, and the macro writes it
at the next edge. A partial write's byte mask goes into the mask queue and from
there into the entry's RR word, which a write entry does not otherwise use.

Media issue
~~~~~~~~~~~

Each cycle the tracker picks the oldest entry that may issue: a media read for
a read or for a partial write's old line, or a write start. A write start also
starts the encoder, so it needs the encoder free. ``mecc_remap`` reads MAP for
the region, forms the physical address and queues the command for the media
command port. Each write command increments WEAR for its physical region by a
read-modify-write.

Read path
~~~~~~~~~

Let E0 be the edge that registers beat 3 of a line.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Action
   * - before E0
     - ``mecc_syndrome``
     - Beats 0 to 2 are masked and folded into the 16 syndromes, and their
       data symbols are assembled.
   * - c1 (E0 to E1)
     - ``mecc_syndrome``
     - Beat 3 is folded in. Syndromes and data are complete at E1.
   * - c2
     - ``mecc_syndrome``, ``mecc_line_store``
     - Landing: data, syndromes and the applied mask are loaded into the RAW
       port registers, and for a read entry the data into the RR port
       register. The syndromes are tested for zero.
   * - c3
     - ``mecc_tracker``
     - The outcome reaches the tracker. A clean line at the head requests its
       RR read (a stated bypass of the entry flags). RAW and RR are written
       at E3.
   * - c4
     - ``mecc_line_store``
     - RR is read at E4.
   * - c5
     - ``mecc_host_if``
     - RR read data is loaded straight into the response register at E5.
   * - c6
     - port
     - ``host_rsp_valid`` is high.

The clean-read latency is therefore five cycles against the specification's
limit of seven. RR serves, in this order, the landing write, the head read,
the mask queue, the correction write and the merge read. Landings are at least
four cycles apart, so the head read waits at most one cycle.

A dirty line is pushed into the solver's queue in landing order. The solver
reads the syndromes and the applied mask from RAW, runs its 16 steps, and hands
the locator and evaluator to the corrector through a double buffer. The
corrector reads the data from RAW, searches 80/P cycles, and writes the
corrected line to RR (a read) or back to RAW (a partial write's old line). A
failed decode is reissued in place, with the same entry and tag, up to
RETRY_LIMIT times.

Write path
~~~~~~~~~~

A write start reads WM, and for a partial write also the mask from RR and the
old line from RAW, and merges them. The encoder then absorbs 16 symbols per
cycle for four cycles and sends the four beats, one per cycle, while it fetches
and absorbs the next line, so it sustains one line every four cycles. The first
beat of a line waits for a credit from the media command port, so a write's
beats never precede its command. A write is sent when its fourth beat is
taken.

Tracker
-------

Entries are allocated as a circular queue in acceptance order, so the head is
always the oldest line, and retirement happens only at the head. An entry
holds its kind, line address, progress flags (read sent, read done with its
status and retry count, write started, write sent or dropped, mask written) and
its same-line record.

The same-line record is a chain. At accept, the new entry records the youngest
older entry of the same line as ``prev``, with two wait bits. Each entry
publishes two flags: writes quiet (it is a read or its write is sent or
dropped, and its own write wait is clear) and reads quiet (it is a full write
or its read is done, and its own read wait is clear). A wait bit clears once,
when ``prev``'s flag is set or ``prev`` retires, and is never evaluated again,
because an entry number is reused one cycle after it retires. By induction
along the chain, a clear write wait means every older write of the line is
sent or dropped, and a clear read wait means every older read of the line is
done. A media read issues only with its write wait clear. A media write starts
only with both waits clear. This covers every older same-line entry, including
entries older than ``prev``, without a 64 x 64 table. The tracker's Murphi
models check these rules (Greenfly-MECC tracker).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Count
     - Word
     - Contents
   * - WM
     - fakeram7_64x256
     - 2
     - 512 bits at entry e
     - Host write data
   * - RR
     - fakeram7_64x256
     - 2
     - 512 bits at entry e
     - Read-return data of a read entry, or the byte mask of a partial write
       (bits 63:0)
   * - RAW
     - fakeram7_64x256
     - 3
     - 768 bits at entry e
     - Data symbols (RAW0, RAW1), syndromes in bits 127:0 and the applied
       die-fail mask in bits 137:128 (RAW2)
   * - MAP
     - fakeram_256x64
     - 1
     - 4 x 16 bits at region r (word r[9:2], field r[1:0])
     - Physical region in bits 9:0
   * - WEAR
     - fakeram_256x64
     - 1
     - 4 x 16 bits at region r
     - Saturating write count

All are single-port macros on ``clk`` with no write mask. Every macro input is
driven from a port register, and read data goes to the consuming unit's first
register. Behavioural models of both macros are the project's own (model/sram).
The fakeram Liberty is typical only, so every timing figure that rests on it is
an estimate, and the flow derates the macros by 10%.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Contents
   * - ``clk``
     - 1.111 ns
     - 33 ps / 8 ps
     - Everything but the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous
     - 300 ps / 8 ps
     - Ring node

The sign-off modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (both 1, both clocks at 10 ns). The only crossing between the clocks
is the register request and acknowledge: one level each way through a
two-flop ``mecc_sync``, with the address, data and read data held stable by
the side that owns them.

``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer in their own
domain. Every other flop resets synchronously, because ASAP7's scan flops have
no asynchronous reset. In test mode the port bypasses the synchronizer. Only
control state is reset; data registers and SRAMs are not. What a reset of one
domain alone does is given in the interface specification, section Resets.

Floorplan
---------

Sizes
~~~~~

The seven 64 x 256 macros measure 33.25 x 46.80 um (1,556 um2 each) and the two
256 x 64 macros 16.72 x 42.00 um (702 um2 each), 12,297 um2 together. The
architecture estimated the standard cells at 8,000 um2, including about 10,000
scan flops at 0.36 um2. At a starting utilization of 54% the core then needs
(12,297 + 8,000) / 0.54 = 37,590 um2, which at 1.5 tall to 1 wide is
158 x 237 um. The trial synthesis sets the final outline (runs/).

The west column stacks WM1 and WM0 in the north half and RR0 and RR1 in the
south half: 4 x 46.8 = 187.2 um of macros plus a 25 um gap at mid-height for
the tracker and the host control pins, which leaves about 14 um at the top and
bottom of a 240 um core. The east column stacks RAW2, RAW1 and RAW0 from the
south edge (140.4 um), then MAP and WEAR side by side with a 10 um channel for
WEAR's pins (2 x 16.72 + 10 = 43.4 um wide). Each column sits 8 um in from its
die edge, with its pins facing the centre, so the centre channel is about
160 - 2 x 41.3 = 77 um wide at the RAW rows, and about 70 um after the 2 um
halos and the partial blockages along the pin edges.

Writes flow west to east through the north half (host write data, WM, encoder,
media write pins), and reads flow east to west through the south half (media
read pins, syndrome unit, RAW, solver and corrector, RR, host response pins).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``host_cmd_wdata`` and ``host_cmd_wmask`` opposite WM (north half),
       ``host_rsp_rdata`` opposite RR (south half), command and response
       control, ``clk`` and ``rst_n`` in the mid-height gap
   * - East
     - ``media_rd_*`` opposite RAW, ``media_wr_*`` in the north half,
       ``media_cmd_*`` beside MAP
   * - North
     - ``ring_*`` and ``ring_node_id``
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Power grid
~~~~~~~~~~

M1 and M2 carry the follow-pin rails. M5 and M6 carry straps, also over the
macros, where they reach the macros' M4 supply pins. An M8 and M9 mesh carries
power only, with the block's supply pins on M9. Signals route on M2 to M7.
The static drop must stay within 2% per rail with each SRAM at 2.5 mW
(22.5 mW for the nine).

Clock tree
~~~~~~~~~~

The clock enters at mid-west. The tree uses M6 and M7 wiring and LVT buffers
and must reach every sink, SRAM clock pins included, within 350 ps, with a skew
of 80 ps or less. The SRAM clock pins are taken off the macro tree and hung on
the register tree, and may be clocked early within the skew limit to pay part
of their 50 ps hold time. The offset is set against hold at the fast corner
(about 25 ps there, about 48 ps at the slow corner) and the rest is closed with
hold buffers.

The tree is our own, built ahead of the flow's tree builder, which then
only finds the port nets (flow/clock_leaves.tcl and flow/clock_top.tcl).
Each clock gate's flops are split by location into clusters of at most 16
flops and 16 fF, and the gate is cloned once per cluster. Ungated flops get
a leaf buffer per cluster, and each SRAM a buffer at its clock pin. Every
leaf driver is sized to about 40 ps at SS. Bottom buffers take up to 30 fF
of leaf drivers, a two-level H-tree with split taps drives them from the
root, and each clock port gets a BUFx16f. The derivation, the budget and the
measured figures are under Clocks in the floorplan notes. The SRAM leaf
buffers clock the SRAMs only about 6 ps early, so most of their hold is
closed with buffers. The gated and ungated leaves are alike, and the clock
slew at TT passes sign-off.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block
   * - Host input to first register
     - 445 ps outside
     - 1,111 - 445 - 33 = 633 ps
   * - Register to host output
     - 445 ps outside
     - 633 ps, clock-to-output included
   * - Media input or output
     - 555 ps outside
     - 523 ps
   * - ``host_rsp_ready`` to the 516 response flops' load enable
     - 445 ps outside
     - 633 ps for the enable tree
   * - ``media_wr_ready`` to the 160 beat flops' load enable
     - 555 ps outside
     - 523 ps for the enable tree
   * - Ring input or output
     - 4.0 ns outside
     - 10 - 4.0 - 0.3 = 5.7 ns
   * - SRAM read to first register
     - 218 ps clock to output (typical), 240 ps derated
     - about 800 ps

Sizing parameter
----------------

P, the top parameter ``POSITIONS_PER_CYCLE``, sets how many positions the
corrector searches per cycle, about 900 cells each. It was planned at 10 and is
accepted from 5 to 20. The first synthesis at P = 10 counted 94,225 cells
(runs/01-trial-synthesis.rst), nearly twice the planned 50,000, so P is set to
5, the setting nearest the plan. At P = 5 the synthesis counts 88,906 cells,
and a dirty line holds the corrector for 17 cycles, one more than the solver.

.. list-table:: Synthesis at P = 5 (cells, flops, area)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``mecc_tracker``
     - 33,361
     - 3,703
     - 3,993.9
   * - ``mecc_bm``
     - 18,551
     - 1,457
     - 2,373.6
   * - ``mecc_chien``
     - 9,962
     - 1,798
     - 1,533.0
   * - ``mecc_encoder``
     - 9,178
     - 1,587
     - 1,475.1
   * - ``mecc_syndrome``
     - 6,560
     - 843
     - 1,061.1
   * - ``mecc_line_store``
     - 5,951
     - 1,706
     - 812.6
   * - ``mecc_host_if``
     - 2,298
     - 1,126
     - 382.5
   * - ``mecc_remap``
     - 2,002
     - 483
     - 265.1
   * - ``mecc_regs``
     - 610
     - 115
     - 77.9
   * - ``mecc_ring``
     - 402
     - 111
     - 58.9
   * - Top and reset synchronizers
     - 31
     - 6
     - 3.6
   * - Total
     - 88,906
     - 12,935
     - 12,037.3

The tracker and the solver are well over the architecture's estimates. The
tracker's same-line chain needs a 64-to-1 selection of each entry's
predecessor flags, and the solver's arrays need 33 cells because erasures take
the locator to degree 16. Both carry function, so the planned size is the
measured count and not the specification's estimate of about 50,000 cells.
The block is planned at about 89,500 cells (89,508 in the synthesis of run 10),
and the outline is sized from that count at the specification's 54% starting
utilization.

RTL freeze
----------

The RTL is frozen at commit 59b1542. All twelve bench runs together cover
100% of the lines and branches that count, with two exclusions in the ring
node (a wait for the synchronized acknowledge that cannot be reached at the
specified clock ratio, and the unused state codes), and 99.8% of lines and
99.6% of branches without them. From here on an RTL change needs a reason from
a report, a review or a failing test, and the coverage check runs in CI. The
timing misses of the first full pass (runs/07-first-full-pass.rst) are taken
in the flow first: clock gates kept off registers whose enables arrive late,
hold margins, and repair on routed parasitics.

Revisions and the write-reserve ECO
-----------------------------------

Two revisions are delivered. The base revision is the frozen RTL taken to
GDS. The ECO revision adds the write reserve (interface specification,
section Write reserve) as a script on the base revision's routed database,
so that the base RTL and flow scripts stay as they are and ``make`` still
rebuilds the base. The RTL, model and bench changes are a patch in eco/ that
``make`` applies to a copy. The ECO revision has its own sign-off
configuration with the same limits, a ``[frozen]`` table and its own
targets.

Where the field lives
~~~~~~~~~~~~~~~~~~~~~

CTRL lives in the ``clk`` domain. Its only copy is the ``control`` register
of ``mecc_regs``, and the ring node keeps nothing of it but the request's
write data, which it holds in ``ring_clk`` registers while ``ring_req`` is
high. A CTRL write crosses as it does today: the registers see the request
through the two-flop ``mecc_sync``, and in the cycle that they carry it out
they load ``control`` from the held data (a qualified crossing). The three
new flops are ``control[6:4]``, the core copy of WRITE_RESERVE, beside
ENABLE and RETRY_LIMIT. They take the same load condition and the same
synchronous core reset, to 0. No flop is added on the ring side.

Logic added
~~~~~~~~~~~

The patched RTL changes three modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``mecc_regs``
     - ``control`` grows to 7 bits, reset value 7'b0000100. CTRL reads
       ``{9'd0, control}``. New outputs ``write_reserve`` (``control[6:4]``)
       and ``write_reserve_next`` (the value that ``control[6:4]`` takes at
       the next edge).
   * - ``mecc_tracker``
     - Two new inputs, the two fields above, and the two expressions below.
   * - ``mecc``
     - Wires between the two.

The accept decision and the ready promise become:

::

    cmd_accept    = cmd_valid & (free_count != 0) & (!cmd_write | free_count > write_reserve)
                    & (!cmd_partial | mask_count != 4)
    cmd_open_next = (free_next > write_reserve_next) & (mask_count_next != 4)

``free_count`` is the registered count of entries whose valid bit is clear
(0 to 64), the value FREE_ENTRIES reads. A write is accepted only when it
leaves at least WRITE_RESERVE entries free. ``cmd_open_next`` still assumes
that the held command is a partial write, and now also that it is a write
under the reserve. It must use the field's next value. With the field's
current value, a CTRL write that raises the field in cycle t, while
``free_next`` equals the new value, would let ``cmd_open_next`` promise
cycle t+1 to a held write that the new field then refuses, and the host
interface would take a new command over it. ``write_reserve_next`` is the D
net of the three new flops, so the promise needs no flop of its own.

With the field at 0, ``free_count > 0`` is the base's own first term and
``free_next > 0`` is the base's ``free_next != 0``, so both expressions
reduce to the base's and every cycle matches the base. The field has no
other reader.

In the netlist the change is these gates:

.. list-table::
   :header-rows: 1

   * - Group
     - Function
     - Cells (estimate)
   * - Field flops
     - Three SDFHx1 flops, each with a load mux and a reset gate on D, as
       ``control[3:0]`` has
     - 3 flops, 6
   * - Read-back
     - ``control[6:4]`` into the CTRL term of ``core_rdata[6:4]``
     - 3 to 6
   * - Write term of the accept
     - ``!cmd_write | free_count[6:3] != 0 | free_count[2:0] > write_reserve``,
       all from flops, joined to the early operands of ``cmd_accept`` (not to
       the byte-mask branch, which is the late one)
     - 8 to 10
   * - Free term of the promise
     - Three compares of ``free_count`` against ``write_reserve_next``
       (greater, greater than the field plus one, and greater or equal),
       chosen by ``cmd_accept`` and the retirement, which replace the base's
       ``free_next != 0`` input of the final ``cmd_open_next`` gate
     - 30 to 35
   * - Total
     -
     - about 55 gates and 3 flops

The three compares cover the three ways the count moves: unchanged (accept
and retire, or neither), one less (accept only) and one more (retire only).
The retirement and every compare input come from flops, so only
``cmd_accept`` arrives late, and it passes one mux instead of the base's
subtract and zero test. At field 0 the three compares give ``free_count != 0``,
``free_count > 1`` and 1, which is ``free_next != 0`` again.

Timing
~~~~~~

Figures for the accept loop on the sign-off database of run 10
(runs/10-routed-pass.rst), func mode, SS, with its SPEF, from
``report_checks`` on those files:

.. list-table::
   :header-rows: 1

   * - Path
     - Run 10 slack
     - Effect of the ECO
   * - Worst into ``host_cmd_ready`` (``u_tracker/head[1]`` through the RR
       arbiter, the mask grant and ``mask_count_next``)
     - +3.0 ps
     - none, the mask branch is untouched
   * - ``cmd_wmask`` through ``cmd_accept`` and ``free_next`` into
       ``host_cmd_ready``
     - +93.9 ps
     - ``cmd_accept`` passes one mux instead of the zero test, estimated no
       worse
   * - ``free_count`` through ``free_next != 0`` into ``host_cmd_ready``
     - +331.5 ps
     - replaced by the compares, about 150 ps of logic from flops
   * - ``cmd_wmask`` through ``cmd_accept`` into ``below_tail`` (the worst
       fan-out of the accept)
     - +86.4 ps
     - none if the term joins the early operands, about 15 ps if it must
       join the final gate
   * - Into ``free_count``
     - +232.2 ps
     - as above
   * - From ``u_regs/control``
     - +255.8 ps or more
     - the new flops load the compares only

The crossing path from ``u_ring/ring_req_wdata[6:4]`` through the load mux
into the promise compares and ``host_cmd_ready`` falls under the 1,111 ps
maximum delay between the clocks, and we estimate it at about 500 ps. The
data are held while the request is high and reach the compares only through
the load mux, whose select is the synchronized request. The existing
qualified crossing entry should therefore cover them, which the ECO's
crossings check must confirm. The ECO revision keeps run 10's open
misses elsewhere (setup -60.1 ps at SS on the tracker-to-encoder path).
These figures are estimates until the ECO database is extracted and
timed.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO may add or move no more than 300 cells, and the clock tree and all
other placement stay frozen. On run 10's database ``control[3:0]`` sit at
about (116, 250) um, on the ungated register tree, not behind a clock gate:
``control[0]``, ``control[2]`` and ``control[3]`` on
``clknet_leaf_38_clk_regs`` and ``control[1]`` on ``clknet_leaf_39_clk_regs``,
each a BUFx16f leaf with 30 sinks. ``free_count[6:0]`` sit beside them on the
same two leaves, and the final ``cmd_open_next`` gate
(``u_tracker/_62541_``) and ``host_cmd_ready`` at about (87, 178) um.

* ``control[4]`` and ``control[6]`` join leaf 38 and ``control[5]`` joins
  leaf 39, so neither leaf buffer drives more than 32 sinks. No clock cell
  is added, moved or resized.
* The flops, the read-back and the compares are placed in free sites beside
  ``control`` and ``free_count``. The three-way mux goes beside
  ``u_tracker/_62541_``. Legalization may displace neighbours only within
  the 300-cell budget, and repair is limited to the new nets.
* The chain that holds ``control`` runs ``free_count[6]``, ``control[2]``,
  ``control[0]``, ``control[1]``, ``control[3]``, ``wear_index[2]``. The new
  flops go between ``control[3]`` and ``wear_index[2]``, in the order 4, 5,
  6, so that chain grows by three flops and no other chain changes. SE is
  taken from the ``scan_en`` net at ``control[3]``.

The names above are run 10's. On the current RTL (commit dc5f37b, run 26)
the patch adds 103 cells (its 95 and 8 buffers), removes 36 that it
leaves without loads, resizes 2 in place and moves none: 139 of the budget
of 300, with 222 nets to reroute. The patch places each new gate beside its
inputs, where a gate can end up far from its load, so it repairs the slew
and load of its own nets before routing, and the buffers come from that
repair (run record Long locator: both revisions built again, section
Write-reserve revision: a slew miss and the patch's mend). On run 26's base
the three new flops join ``clknet_leaf_clk_129``. In release 1.0 (commit
4459350) the patch added 96 cells, removed 38, resized 3 in place and moved
none, 134 of 300.

The ``[frozen]`` table starts from the base revision's routed database and
keeps the ports, pins, pin order, outline and clock tree. Its clock tree item
compares sinks, so the three new sinks are listed as exceptions with this
reason. The ECO's own targets hold cells added plus cells moved to 300.
The except list is not committed: the edit prints the names that it adds as
sinks, moves or removes, and the build writes them into a file that the
revision's sign-off configuration includes (``flow/frozen_except.py``),
because which neighbour cells the patch's legalization moves depends on the
base revision that the build made (runs/21-release-candidate.rst).

Verification
~~~~~~~~~~~~

The ECO database must be proved equivalent (sign-off groups equiv and rtl)
to the patched RTL, and the patched model must match the patched RTL cycle
for cycle. The bench cases planned for the ECO revision:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``reserve``
     - Field 0 to 7 with ``media_cmd_ready`` held low: writes stop at a free
       count equal to the field, reads go on to 0, FREE_ENTRIES read back. A
       write held at the port with reads behind it (order kept). The field
       lowered and raised by ring writes while a write waits. A rise swept
       over the cycles around the promise, with writes offered back to back
       and the free count one above, equal to and one below the new value
       (no command lost). Partial writes with a full mask queue and the
       field set. Retries of failing decodes with the field at 7 and no
       entry free.
   * - ``ring``
     - CTRL bits 6:4 read and written (ECO revision), and read as 0 with
       writes ignored (base revision).
   * - ``core_reset``, ``ring_reset``
     - Field set to 5 before each reset alone. After a core reset it reads 0
       and the first write after ENABLE is accepted at once. After a ring
       reset it reads 5, and the first write obeys it.
   * - Every base run
     - On the ECO revision with the field at 0, each run must pass
       unchanged, except that ``ring`` expects the field to be writable.
   * - Both revisions in step
     - The ``workload`` and ``backpressure`` stimulus applied to both
       revisions at once with the field at 0, every output compared in
       every cycle. This is a check of our own, so a case in tests/cases/
       must make it fail once.

Before any patch is written, this plan goes through the same review as the
original plan.
