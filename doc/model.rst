Greenfly-MECC cycle model
=========================

``model/mecc_model.py`` is a Python model of ``mecc`` that is meant to agree
with the RTL in every ``clk`` cycle at every core-clock output port, and does
in every run listed under Results. It exists so that the two critical loops,
the tracker's accept decision and the solver's sixteen steps, can be
restructured later and still be held to the same cycles. The code arithmetic
(encoder parity, syndromes, the riBM steps, Chien and Forney) is imported from
``model/mecc_rs.py``, so this model only adds timing and state.

How it is organised
-------------------

There is one class per unit, named after the RTL module it stands for:
``HostIf``, ``Tracker``, ``Remap``, ``Encoder``, ``Syndrome``, ``Solver``,
``Corrector`` and ``LineStore``, with ``Sram`` for a macro and ``ResetSync``
for the core reset synchronizer. Each class holds the registers that decide
when something happens, and data registers only where their value reaches a
port (the command register, the encoder slots, the RAW and RR contents).

``Model.step(inputs)`` runs one cycle in two phases. First every unit puts the
wires it drives into a ``Signals`` object for the cycle, in the order register
outputs, tracker decisions, line-store grants, and last the tracker's promise
to the host interface, which needs this cycle's mask grant. Then every unit
moves its registers to the next edge from its own state and those wires alone,
so the order of the second phase does not matter. ``step`` returns the
output ports as they were during the cycle, which is what the RTL shows
between the edge that starts the cycle and the next one.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Use
   * - Port inputs
     - ``rst_n``, ``host_cmd_*``, ``host_rsp_ready``, ``media_cmd_ready``,
       ``media_wr_ready``, ``media_rd_*``
     - Inputs of ``step``
   * - Register outputs
     - ``enable``, ``retry_limit``, ``die_fail_mask``, ``table_req``,
       ``table_wear``, ``table_write``, ``table_index``, ``table_wdata``
     - Inputs of ``step``, taken from the trace in the cycle they change
   * - Port outputs
     - ``host_cmd_ready``, ``host_rsp_*``, ``media_cmd_*``, ``media_wr_valid``,
       ``media_wr_data``, ``scan_out``
     - Returned by ``step`` and compared in every cycle
   * - Probes
     - ``free_count``, ``idle``, ``event_corrected``,
       ``event_uncorrectable``, ``table_done``, ``table_rdata``
     - What the core hands to the registers, compared in every cycle

The register file and the ring node are not modelled. Their outputs into the
core clock domain are inputs of the model instead, so a register write lands
in the model in the cycle it lands in the RTL, whatever the crossing did.

Timing the model states
-----------------------

Where the plan, the interface specification or the decoder notes give a
cycle, the model follows them, and the runs below confirm that the RTL does
too. Where they say nothing, the model takes the timing from the RTL, and the
table below is then the model's own statement of it. A later change that
moves any of these cycles shows up as a mismatch at the ports.

In the table, a request made in cycle c is a signal that is high during c,
and "loaded at c" means the register holds the new value from cycle c+1.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Timing
     - Source
   * - Core reset
     - ``rst_n`` sampled low at edge E lowers ``host_cmd_ready`` from the
       cycle after E+2 and resets the core registers at E+3. Release takes
       the same number of edges. Registers with a reset are cleared. Data
       registers, the SRAMs and the tracker's entry flags other than valid
       keep their values.
     - Interface specification, Clocks and resets
   * - Tracker, accept
     - A command held in the input register in cycle c is accepted in c when
       the free-entry count (a register) is nonzero and, for a partial
       write, the mask queue holds fewer than four masks. ENABLE gates only
       ``host_cmd_ready``, and the tracker has no enable of its own. At the edge ending c the count becomes the
       count minus the accept plus a retirement, the tail moves, and the
       entry holds the command with its same-line record. ``cmd_open_next``
       is high when that new count is nonzero and the mask queue will hold
       fewer than four masks after this cycle's push and RR grant.
     - Plan, Host commands and Tracker, and the RTL
   * - Tracker, same-line record
     - In the accept cycle every valid entry with the same address is
       compared, except a head that retires in that cycle. The youngest
       match is the highest entry number below the tail, or else the highest
       overall. Both wait bits start set if there is a match. A wait bit
       clears at the end of the first cycle in which the recorded entry shows
       the matching quiet flag or retires.
     - Plan, Tracker, and the RTL
   * - Tracker, issue
     - While ``issue_ready`` is high, the oldest eligible entry (lowest
       number at or above the head, else lowest overall) is offered on
       ``issue_valid``, and the issue takes place in that cycle. With
       ``issue_ready`` low, ``issue_valid`` is low too, which lets a firmware
       MAP access start. A write start is eligible only while ``enc_ready``
       is high, and ``enc_start`` is the issue of a write. The entry's sent
       or started flag is set at that edge.
     - Plan, Media issue, and the RTL
   * - Tracker, outcomes
     - A clean or failed report in cycle r, or ``dec_done`` in cycle d, sets
       the entry's flags at that edge. A failed decode with retries left
       clears the read-sent flag instead, so the same entry can issue its
       read again in d+1 with the same tag.
     - Plan, Read path, and the RTL
   * - Tracker, response and retirement
     - The candidate is the head, or the next entry in a cycle where the
       head retires. While no RR read of an earlier candidate is in flight,
       a read candidate that is done, or whose clean or failed report
       arrives in this very cycle (the bypass), requests its RR read in that
       cycle h, and again in each following cycle that a landing takes RR
       first. With the grant in h, ``rsp_load`` is high in h+2 with the
       entry's status as it is then, so ``host_rsp_valid`` rises in h+3. A
       write candidate gives ``rsp_load`` in the first such cycle in which
       its write is done, which is the cycle after its fourth beat is taken.
       A dropped partial write is done at its failed outcome but waits until
       its mask has been written to RR. A partial write responds with the
       status of its old line. The head retires in the cycle after the load
       if the response register took it, and the next candidate is served in
       that same cycle, so read responses can follow each other every three
       cycles and write responses every cycle. If the register was full at
       the load, the sequence starts again. ``event_corrected`` and
       ``event_uncorrectable`` are high in the retirement cycle itself.
       ``free_count`` is a register and ``idle`` is decoded from it.
     - Plan, Read path (c3 to c6), and the RTL
   * - Tracker, mask queue
     - A partial write pushes its byte mask at accept. The oldest mask asks
       for RR from the next cycle and is written at its grant, which also
       sets the entry's mask-written flag.
     - Plan, Host commands, and the RTL
   * - Host command register
     - ``host_cmd_ready`` for the next cycle is ENABLE and not
       ``reset_next``, and either the register will be empty (ready low
       now and nothing held, or the held command accepted) or the tracker's
       ``cmd_open_next`` is high. A command taken at the edge ending cycle c
       is offered to the tracker in c+1.
     - Plan, Host commands
   * - Line store
     - A request is granted in its own cycle c by fixed priority. The port
       register is loaded at c, the macro acts at the end of c+1 and read
       data is on the bus in c+2, held until the next read of that macro.
       RR priority: landing write of a read entry, head read, mask write,
       correction write, merge read. RAW: landing, corrector, merge. WM:
       host write, encoder read.
     - Plan, Read path, and the RTL
   * - Remap
     - An issue in cycle i (``issue_valid`` and ``issue_ready``) reads MAP
       at the end of i+1, joins the four-entry command queue at i+2 and can
       be on ``media_cmd_valid`` from i+4. ``issue_ready`` is a register,
       high when the queued commands, the two lookups in flight and one more
       issue fit in four slots, the same count for write increments fits in
       the four-entry WEAR queue, and no firmware MAP access is starting,
       reading or writing.
     - RTL
   * - Remap, firmware access
     - A MAP access starts in a cycle without ``issue_valid`` and takes
       three cycles for a read or four for a write. A WEAR access starts
       once the WEAR queue is empty and no write is in the lookup. WEAR
       contents never reach a core port, but the queue depth does, through
       ``issue_ready``.
     - Interface specification, Registers, and the RTL
   * - Encoder
     - A start taken in cycle s requests the mask from RR in s+1 (partial
       writes), then WM and RAW once the mask is present and a slot is free.
       The slot is full the cycle after the last read data arrives. The
       absorb takes four cycles, the last one waiting while the previous
       parity still waits for its beat 3. Beat 0 is loaded when the slot is
       full, the absorb has begun and a write credit is left. Each credit is
       counted the cycle after ``write_cmd_sent``, which is one cycle after
       the media command was taken. Beats then leave one per cycle while
       ``media_wr_ready`` allows. The beat data register loads on every
       advance, so ``media_wr_data`` changes while ``media_wr_valid`` is low.
     - Plan, Write path, and the RTL
   * - Syndrome and landing
     - Beat 3 on the port in cycle b is folded in b+1, lands (RAW and, for a
       read entry, RR) in b+2, and is reported clean, dirty or failed in b+3.
       The die-fail mask applied to a line is DIE_FAIL in the cycle beat 0
       is on the port. Three or more failed dies give a failed report.
     - Plan, Read path (c1 to c3)
   * - Solver
     - A dirty line pushed in report cycle r is popped at r+1, fetches its
       syndromes in r+2 (or later while landings hold RAW), is staged at
       r+4 and loaded into the arrays at r+5 if they are free. The 16 steps
       run in r+6 to r+21 whatever the number of erasures, and the result
       register is valid from r+22. The arrays hold the last step while
       the previous result has not been taken.
     - Decoder notes, Solver
   * - Corrector
     - A result taken into the input register in cycle t starts at t+1 if
       the search is free, searches G = ceil(80/P) cycles, requests RAW in
       the next cycle, captures the line two cycles after the grant and
       writes RR or RAW from the cycle after. ``dec_done`` follows the write
       grant by one cycle, or the capture by one cycle for a failed decode.
       With nothing in the way, ``dec_done`` comes 28 + G cycles after the
       dirty report, or 27 + G for a failed decode (44 and 43 at P = 5).
     - Decoder notes, Corrector pipeline
   * - Host response register
     - ``rsp_load`` in a cycle where the register is empty or being taken
       loads it at that edge. ``host_rsp_rdata`` is loaded from the RR read
       bus only for a read response. ``rsp_taken`` is high the cycle after
       the load.
     - Interface specification, Host responses, and the RTL

Where the model is simpler than the RTL
---------------------------------------

Inside a unit the model keeps only what can reach a port, so a few registers
are represented by their effect rather than bit for bit.

* The syndrome register is folded from the four masked beats of a line when
  beat 3 is registered. Its value only counts in the landing cycle, where it
  is exact.
* The encoder's parity is computed from the whole line at the fourth absorb
  step, which is the only value the beat register ever takes from it.
* The corrector decides at the start of a search whether the line decodes and
  what its error vector is. The three stages behind the search are kept only
  as cycle counts. This is exact because the next line's search cannot write
  the error vector before this line's RAW read has been captured.
* The solver arrays are ``mecc_rs.SolverState``, stepped once in every cycle
  that the RTL advances, including a last step held while the corrector is
  busy. The operand register is not kept apart, since ``mecc_rs`` takes
  delta_0 or the erasure locator directly.
* The dirty-line queue, the command queue and the WEAR queue are Python lists.
  The RTL's rings would wrap on an overflow, and the model would then differ.

Running it
----------

``tests/model/harness.sv`` wraps ``mecc`` for Verilator with its own host,
media controller and ring master. After a power-up reset it loads MAP for
three regions, clears their WEAR counts, writes DIE_FAIL and sets ENABLE over
the ring, then runs random traffic in phases of 150 to 550 cycles. The phases
vary the offer rate, each ready's duty cycle, the media read delay and the
error rate, and the lines in use (eight lines for same-line chains, or 64).
Some phases offer the oldest outstanding command's line again, so that new
entries meet the retiring head, and one alternates sixteen reads with sixteen
partial writes so that masks queue up behind landings. In another the host
stays quiet for 100 cycles while the tracker drains, and then offers mostly
partial writes at full rate with ``host_rsp_ready`` high only 5% of the time.
The stalled head keeps reading RR, which with the landings fills the mask
queue. The media model returns
reads in random order, four beats in a row, with random symbol errors, whole
dead dies and garbage on every die in DIE_FAIL. In mid-traffic the ring
changes DIE_FAIL (up to three dies), RETRY_LIMIT, clears and sets ENABLE, and
reads MAP and WEAR entries. With ``+core_reset=N`` the harness also pulls
``rst_n`` low for 12 cycles, N cycles into the traffic. Its media controller
then drops every read and half-received write, as the channel's own does,
and firmware sets ENABLE again.

Every cycle the harness writes the port inputs, the port outputs, the
register outputs that the model takes as inputs, the probes and a set of nets
between the units. Inputs are driven from clocked blocks and sampled at the
falling edge. Line 0 of the trace is the cycle before the first rising edge.

``tests/model/compare.py`` replays the inputs into the model and compares all
twelve output ports and the six probes in every cycle. Payloads are compared
even while their valid is low, so a change that only moves a don't-care value
shows up too. It prints what the run exercised and the first mismatches, and
for diagnosis the first cycle where each net between the units differs. It
exits with 1 on any difference, and also when the harness fails, reports a
media protocol error or does not drain. The model takes P from the trace's
header line, so a trace is always compared at the P it was built with.
``run.sh`` builds the harness once for each P, runs every seed through
``compare.py``, counts a run that cannot be built or run as failed, and ends
with ``model: N passed, M failed``. It exits with 1 unless every run passed.

.. code-block:: sh

   bash tests/model/run.sh                    # the eight runs under Results
   RUNS="5:7 10:2r" bash tests/model/run.sh   # P:seed, r for a core reset
   python3 tests/model/compare.py --trace build/refmodel/trace_p5_s1.txt

The Verilator build takes about a minute with three jobs. Each seed runs in
under a second in Verilator and about five seconds in the model.

Results
-------

Every port and probe agreed in every cycle of the eight runs of
``tests/model/run.sh`` below, made against the committed RTL at 32ca443. The
runs marked reset had a core reset at cycle 1,700 of the traffic, which
dropped 66 and 65 commands in flight. The script took about two minutes,
both Verilator builds included.

.. list-table::
   :header-rows: 1

   * - P
     - Seed
     - Cycles
     - Commands
     - Status 00 / 01 / 10
     - Dirty lines
     - Failed decodes
     - Result
   * - 5
     - 1
     - 6,309
     - 448
     - 253 / 177 / 18
     - 205
     - 28
     - agree
   * - 5
     - 2
     - 6,069
     - 516
     - 362 / 154 / 0
     - 180
     - 26
     - agree
   * - 5
     - 3
     - 5,750
     - 664
     - 372 / 111 / 181
     - 125
     - 14
     - agree
   * - 5
     - 4
     - 5,836
     - 377
     - 156 / 155 / 66
     - 161
     - 6
     - agree
   * - 5
     - 5, reset
     - 6,351
     - 541
     - 263 / 116 / 96
     - 137
     - 19
     - agree
   * - 5
     - 6, reset
     - 6,159
     - 401
     - 188 / 141 / 7
     - 179
     - 16
     - agree
   * - 10
     - 1
     - 5,925
     - 416
     - 239 / 149 / 28
     - 186
     - 37
     - agree
   * - 10
     - 3
     - 5,720
     - 606
     - 345 / 123 / 138
     - 136
     - 13
     - agree

P = 10 with seeds 2 and 4 also agreed in every cycle.

In these runs a command waited at a full tracker in 2,557 to 3,406 cycles of
each run, 242 to 498 accepted lines per run were chained to an older entry of
their line, and 92 to 243 were accepted in the cycle the head retired. At
P = 5 the solver held its last step in 17 to 73 cycles of every run but
seed 1, because the corrector searches for 16 cycles a line there. The mask queue
was full with a partial write waiting in P = 5 seeds 3 and 4 and P = 10
seed 3.

To check that the comparison can fail, we broke a copy of the model three
ways and compared it with the eight traces above.

.. list-table::
   :header-rows: 1

   * - Fault in the model
     - Runs that show it
   * - Solver takes a 17th step
     - All eight
   * - Same-line compare includes the retiring head
     - P = 10, seeds 1 and 3
   * - ``cmd_open_next`` ignores the mask queue
     - P = 5, seeds 3 and 4, and P = 10, seed 3

The second fault only delays a chained entry by one cycle when its
predecessor retires as it is accepted, so none of the P = 5 runs shows it.

What it leaves out
------------------

* The register file and the ring node are not modelled, and the ring ports
  are not compared. Their effect on the core is taken from the trace.
* ``test_mode`` and ``scan_en`` are held at 0, and ``scan_out`` is compared
  as the constant it is in the RTL.
* A ring reset is not run, and a core reset only at one point of the traffic
  per seed.
* The model is two-state and starts every register and SRAM word at zero, as
  Verilator does by default. It says nothing about unknown values.
* MAP is only read during traffic, never changed.
* A full mask queue is reached in three of the eight runs, and the solver
  waits on the corrector only at P = 5.
* The harness does not offer a command in the first cycle after a core
  reset ends, because ``host_cmd_ready`` stays low until firmware sets
  ENABLE again.
