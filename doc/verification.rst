Greenfly-MECC testbench
=======================

The testbench ``mecc_tb`` checks ``mecc`` at its ports against the interface
specification. It plays the three neighbours of the engine: the host, the
channel's media controller and the rest of the register ring. Nothing in it
reads the RTL's internals, and every expected value comes from the
specification. It is written for Verilator (``--binary --timing``) and runs
under ``signoff`` with ``+test=<run>``, optionally ``+seed=<n>``, and the
``+period_ns`` that ``signoff`` appends.

Files, in compile order:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mecc_tb_random.sv``
     - Class of reproducible random numbers, seeded by ``+seed``
   * - ``tb/mecc_tb_log.sv``
     - Class counting the checks and keeping the first failure
   * - ``tb/mecc_tb_code.sv``
     - Class with GF(2^8) arithmetic and the testbench's own RS(80,64)
       encoder, written from the code and beat format
   * - ``tb/mecc_tb_ring.sv``
     - Class holding the ring flits to send and the responses still expected,
       with the firmware's register read and write
   * - ``tb/mecc_tb_commands.sv``
     - Class holding every host command of a run and its progress
   * - ``tb/mecc_tb.sv``
     - Top module: clocks, resets, the port drivers, the media model, the
       scoreboard, the ring model and the twelve runs

The support code is in classes because Verilator inlines every task and function of
a module at each call, and the run code calls them hundreds of times. As
module tasks they made the bench take ten minutes to compile. As class methods
they are compiled once. Verilator accepts the files in any order, and other
tools need them in the order above.

How it checks
-------------

**Host.** Commands are offered with ``host_cmd_valid`` held until taken. Each
command is recorded in acceptance order, and each response is checked against
the oldest command without one: the write flag, the status, and for a read the
data byte for byte. The reference line of a host address is updated in the
same order when a write responds, with the merge by byte mask for a partial
write, and is left alone when a partial write is dropped (status 10). A line
never written is the media model's initial contents. A write response must
leave ``host_rsp_rdata`` as the last read response left it. Every output that
is offered and not taken must hold until it is taken.

**Media.** The model stores codewords per physical line address. A read is
answered with four beats on consecutive cycles after a random delay, with
outstanding reads answered in random order and never interleaved. A write is
applied once its command and four beats have been taken, and the model checks
the four beats form a codeword (it recomputes the parity) that carries the
expected line: the host data of a full write, or the merge of the stored line
with the new bytes for a partial write. Each media command is matched to the
oldest host command of that line that still needs it, or, for a read with the
tag of a line whose last attempt failed, to that line's retry. The model then
checks the same-line order of the specification: a read goes out only after
every older write of the line has sent its beats or been dropped, and a write
only after every older read of the line is final. It also flags a write beat
offered before its command was taken, a read tag reused while outstanding, a
media command that matches no host command, and a retry that goes to another
line.

The same-line rule for reads is also checked on the media port alone, without
the host commands. No media read command may be taken for a physical line
while a write to that line has its command taken and fewer than four beats
taken. A read taken at the same edge as the write's fourth beat counts as a
violation, because the media side only has to honour writes applied before
the read command was taken. Since the model applies a write only at its fourth
beat and reads the stored line when the read command is taken, a read sent too
early also returns the old line and fails the data check.

**Faults.** A read attempt can carry symbol errors at distinct random symbols
(parity included) and whole dies of garbage, chosen per command and attempt.
Every die set in DIE_FAIL is garbled on every read. The model classifies each
attempt from e errors outside flagged dies and f = 8 per flagged die:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Expected outcome
   * - No error, no flagged die
     - Clean, status 00
   * - 2e + f <= 16
     - Corrected, status 01
   * - Three or more flagged dies
     - Uncorrectable at once, status 10, no retry
   * - Otherwise beyond the bound
     - Failed decode, a retry with the same tag up to RETRY_LIMIT, then
       status 10
   * - Two flagged dies and any error
     - Status 01 or 10 accepted, see below

An uncorrectable read must return the last attempt's data symbols with the
flagged dies' symbols set to zero. The CORRECTED and UNCORRECTABLE counters
are compared with the statuses seen whenever the engine is idle.

**Ring.** Requests are sent as two flits and held until taken. Every flit that
leaves the node is collected. Responses from this node must come in request
order, with the right header and, for a write, the written data echoed.
Packets for other nodes, and responses from them, must come out unchanged and
in order. The node must never offer flits in two consecutive ring cycles.
``ring_out_ready`` never depends on ``ring_out_valid``.

**Enable and resets.** ``host_cmd_ready`` must be low whenever ENABLE is clear
(from a few cycles after a core reset begins, and from the response of a write
that clears ENABLE), and no command may be taken before the data flit of the
write that sets ENABLE. A command offered all along must be taken within four
cycles of that write's response. ``ring_in_ready`` must be low in a ring reset.
With ``test_mode`` at 1 the reset synchronizers are bypassed, so
``host_cmd_ready`` and ``ring_in_ready`` must be low from the second edge of
their clock after the reset port falls.

**Register accesses across a reset.** The bench cannot see ``core_ack``, so it
tells from ``host_cmd_ready`` whether the registers carried out a write of
ENABLE before a core reset took effect: if ready rose between the write and
the third edge after ``rst_n`` fell, the write was done and acknowledged
before the reset. CTRL must then read 0x0004 after the reset and
``host_cmd_ready`` must stay low, because the write must not be made again.
When ready did not rise, the write may also have been raised to the core during
the reset and carried out after it, so CTRL may read either value, and
``host_cmd_ready`` must be high after the reset exactly when ENABLE reads 1.
A reset counts as falling between ``core_ack`` and the node seeing it when the
write was done before the reset and the response header reached the bench
more than three ring cycles after the reset took effect.

**Watchdog.** A run fails if it passes 400,000 core cycles, if no response
arrives for 6,000 cycles while commands are outstanding, or if a ring request
goes unanswered for 3,000 ring cycles. It also stops after 40 failed checks.

Each run prints ``checks: N passed, M failed`` and ends with ``BENCH PASS``,
or with ``BENCH FAIL`` and the first failure.

Runs
----

Clocks are ``clk`` at ``+period_ns`` and ``ring_clk`` at 10 ns, offset by
3.3 ns. Both resets are held low for six ring cycles at power-up, ``test_mode``,
``scan_en`` and ``scan_in`` are 0 and ``ring_node_id`` is 2. Before traffic,
firmware loads MAP for the run's few regions (region r to physical region
(37 r + 5) mod 1024, with the flag bits set to a marker), clears WEAR for
those physical regions, writes DIE_FAIL and sets ENABLE, with a read offered
from the start.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12

   * - Run
     - What it does and checks
     - Finding
   * - ``workload``
     - 480 clean reads and 480 full writes to distinct lines, offered back to
       back with every ready high. The media answers reads in the order their
       random delays (4 to 24 cycles) expire, so they return out of order but
       none is starved. The first 48 commands must be taken one per cycle,
       and the read and write figures below must not exceed 4.0.
     - DR-5, DR-9
   * - ``errors``
     - Random errors up to 2e + f = 16 with no, one and two flagged dies
       (8 errors, 1 die and 4 errors, 2 dies), a dead die that is not
       flagged (8 errors), and patterns just beyond (9 to 12 errors, 1 die
       and 5 errors, 2 dies and 1 error), on reads and partial writes.
       Then ten groups of 51 dirty reads, one flagged die and up to four
       errors each, landing back to back in acceptance order. The counters
       are read after every group, so CORRECTED is seen at 255 and 510.
     -
   * - ``dies``
     - One, two, three and four flagged dies with and without errors, reads,
       full and partial writes. Three or more dies give status 10 after a
       single media read. The run ends with 1023 reads under three flagged
       dies, after which UNCORRECTABLE must read 0x3FF.
     -
   * - ``retry``
     - Lines that fail one or two attempts and then read clean or correctable,
       lines that never decode, a partial write that recovers and one that is
       dropped, with RETRY_LIMIT 2, 0 and 7. The media reads per line are
       counted. Then 64 lines that never decode are offered at once with
       RETRY_LIMIT 2, so that every tag carries one, and 16 more with
       RETRY_LIMIT 5. Each must take exactly 1 + RETRY_LIMIT media reads and
       end with status 10.
     -
   * - ``hazards``
     - The DR-4 case taken into the first three entries (P3 and R1 with one
       error, P2 clean, old lines landing back to back), a full write behind
       a held partial write of the same line, a write behind a read that
       needs two retries, reads behind a write with held beats (below), and
       random same-line mixes with delays of 0 to 60 cycles, then a
       read-back of every line.
     - DR-3, DR-4
   * - ``partial``
     - Partial writes over clean and corrected old lines, two in a row on a
       line, read back byte by byte, then 48 partial writes offered one per
       cycle while 12 held reads land four cycles apart.
     - DR-1, DR-8
   * - ``backpressure``
     - 400 mixed commands over 40 lines with random ready on
       ``host_rsp_ready``, ``media_cmd_ready``, ``media_wr_ready`` and
       ``ring_out_ready``, ring traffic alongside.
     - DR-5
   * - ``ring``
     - Reset values, unlisted addresses, writable widths, read-only registers,
       the reserved field, MAP and WEAR entries at neighbouring indices,
       saturating wear counts, counters and their clear, FREE_ENTRIES and
       STATUS during traffic, forwarded packets around two back-to-back
       requests, ENABLE gating before and after firmware, and ENABLE cleared
       in mid-traffic.
     - DR-7
   * - ``core_reset``
     - ``rst_n`` pulsed alone twice in mid-traffic (60 cycles). Every line in
       flight is dropped without a response, and the media model drops its
       outstanding reads and half-received writes. Ring reads before, during
       and right after the reset, register values after it, MAP kept, a
       command offered throughout that is taken only once ENABLE is set
       again, then traffic and a read-back. Then the register sweep below,
       and a core reset in test mode in mid-traffic.
     - DR-6, DR-7
   * - ``ring_reset``
     - ``ring_rst_n`` pulsed alone in mid-traffic: between the two flits of a
       write request (the write must not happen), zero to three cycles after
       a write request (done once or not at all), between the two flits of a
       response (no stray flit after) and with forwarded packets inside the
       node. Each reset is followed by a request in the first ring cycle
       after it, and core registers and host traffic are checked unchanged.
       Then four WEAR_DATA writes held off the WEAR port by 80 streaming
       full writes and cut by a ring reset zero to three ring cycles after
       their data flit. The request sent right after the reset (a read of
       WEAR_INDEX) must get its own value and not the table access's, and
       WEAR of that region must afterwards hold the old or the new value.
       Last, a ring reset in test mode.
     -
   * - ``latency``
     - Clean reads among partial writes, some spaced so that each is the
       oldest line when it lands. Every clean read that is oldest at landing
       must reach the response port within 7 cycles.
     - DR-9
   * - ``full``
     - 100 commands to one line with ``media_cmd_ready`` held low until the
       tracker is full (64 to 66 taken, FREE_ENTRIES 0), then released at
       30%, then two lines with dropped partial writes at full rate.
     - DR-2

**Reads behind a write with held beats** (``hazards``). A write W of a fresh
line is taken by the media command port at once, and ``media_wr_ready`` is
held low for 30 cycles after W's command. A read R of the line is offered with
W, or at each cycle offset from 0 to 45 after W's media command, and in four
more cases 0 to 3 cycles after W's response. Every third W is a partial
write. R must be answered with W's line, and the media-port check above must
hold. The run requires at least 20 reads taken while W's beats waited and at
least 8 taken after W responded (34 and 14 in the run of the Results section).

**Register writes cut by a core reset** (``core_reset``). For each delay from
10 to 40 cycles after the data flit of a ring write, the run makes two trials.
In the first, firmware writes CTRL = 0x000B (ENABLE, RETRY_LIMIT 5) and
``rst_n`` falls after that delay for 8 cycles. The checks under Register
accesses across a reset apply. In the second, MAP[0] holds a known value, MAP_INDEX
points at a random region that no traffic uses, ENABLE is set, and a
MAP_DATA write is sent. Forty reads are offered as its data flit is taken, so
that media issue keeps the remap busy, and ``rst_n`` falls after the same
delay for 40 cycles. After the reset MAP_INDEX must read 0. When the first
trial at that delay showed the core had taken its request before the reset,
the MAP_DATA request was also taken before it (the two requests reach the
core by the same path at the same phase), so MAP[index] must hold the written
value and MAP[0] must be unchanged. Otherwise the write may instead have been
raised during the reset and carried out after it at index 0. A MAP_DATA write
counts as cut while it waited for the remap when it was taken before the reset
and its response header reached the bench more than three ring cycles after
``rst_n`` rose. The run fails unless at least one reset of each kind fell in
its window.

The workload prints ``FIGURE read_cycles_per_line`` (host read responses),
``FIGURE write_cycles_per_line`` (fourth beats at the media write port), both
over the middle three fifths of the lines, and
``FIGURE clean_read_latency_cycles``, the largest count over clean reads that
were the oldest line in flight when their last beat was registered, from that
edge to the first cycle of the response (five with no conflict).

Results
-------

The figures below come from three runs of the sign-off command on the
current RTL: ``signoff run signoff/mecc.toml --only lock,design,bench`` (the
bench check), ``--only coverage`` and ``--only lock,design,bench,mutants``.
Every run ended with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed
     - Commands
     - Core cycles
   * - ``workload``
     - 10,197
     - 961
     - 4,012
   * - ``errors``
     - 6,492
     - 694
     - 18,476
   * - ``dies``
     - 10,441
     - 1,139
     - 9,763
   * - ``retry``
     - 3,071
     - 250
     - 8,980
   * - ``hazards``
     - 9,072
     - 432
     - 9,448
   * - ``partial``
     - 2,791
     - 226
     - 2,770
   * - ``backpressure``
     - 7,936
     - 442
     - 6,883
   * - ``ring``
     - 5,789
     - 409
     - 25,740
   * - ``core_reset``
     - 6,599
     - 2,168
     - 50,160
   * - ``ring_reset``
     - 13,623
     - 1,172
     - 17,366
   * - ``latency``
     - 6,124
     - 435
     - 5,266
   * - ``full``
     - 8,919
     - 454
     - 10,224

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``read_cycles_per_line``
     - 4.0
     - bench check, ``workload``
   * - ``write_cycles_per_line``
     - 4.0
     - bench check, ``workload``
   * - ``clean_read_latency_cycles``
     - 5
     - bench check, ``workload``
   * - Simulation time of all twelve runs
     - 5.1 s (limit 40 s)
     - bench check
   * - Reads taken behind a write with held beats, and after its response
     - 34 and 14
     - bench check, ``hazards``
   * - First sweep delay at which the CTRL write was done before the reset
     - 19 cycles
     - bench check, ``core_reset``
   * - Resets between ``core_ack`` and the node seeing it
     - 12 of 31
     - bench check, ``core_reset``
   * - Resets while a MAP_DATA write waited for the remap
     - 4 of 31
     - bench check, ``core_reset``
   * - WEAR_DATA writes cut by a ring reset and carried out
     - 4 of 4
     - bench check, ``ring_reset``
   * - Line coverage
     - 99.81 % (1,031 of 1,033)
     - coverage check
   * - Branch coverage
     - 99.62 % (520 of 522)
     - coverage check
   * - Mutants caught, all logic
     - 27 of 30 (bar 85 %)
     - mutants check
   * - Mutants caught, control logic
     - 19 of 20 (bar 70 %)
     - mutants check

The points that coverage leaves are the ``else`` of ``if (!ack)`` in the
REQUEST_ISSUE state of ``mecc_ring`` and the ``default`` item of its request
state machine. Neither can be reached, as explained under Not covered.

Each new check was seen to fail once on a changed copy of the RTL built
outside the repository: the media-port order check and the read data with
``writes_quiet`` taken from ``write_started`` instead of ``write_done`` in the
tracker, the CTRL checks with ``core_ack`` cleared by a core reset, the MAP
checks with the earlier ``mecc_regs``, in which a core reset drops a table
request that waits for the remap, the WEAR_INDEX check with ``table_abandoned`` left out of
``table_answer``, and the test-mode checks with the reset bypass removed.

Four mutants survive, and we found no stimulus that shows any of them at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run sees it
   * - 3
     - One partial product of the theta multiplier in solver cell 16 stuck
       at 0
     - ``theta[16]`` was zero in all 15,776 solver steps of the ``errors``,
       ``dies`` and ``retry`` runs. The locator reaches cell 17 only in the
       last step, so the product is never used.
   * - 24
     - ``mask_written`` set by every cycle except the mask's own RR write
     - A partial write's old line was never final before its mask was in RR,
       in any of the twelve runs, with the mask queue full in ``partial``.
       The merge reads RR only while the mask queue is empty, and a mask
       waits a few cycles while the old line needs at least ten to land.
   * - 26
     - ``solved_ready`` stuck at 0 in the solver's ``output_free``
     - The solver can finish a cycle later when the corrector takes the
       previous solution in that cycle. The corrector then stays busy for
       17 cycles, so the later finish is hidden. Dirty lines back to back
       still take 17.000 cycles each in ``errors`` with this mutant.
   * - 92
     - The retry count loaded on a successful decode
     - After a successful decode the entry never reads its retry count
       again, and the next command in the entry clears it.

Readings of the specification
-----------------------------

Where the specification left a choice, the testbench takes the reading below.

- A line with two flagged dies and any further error has no check symbol
  left, so a decoder always finds a codeword and reports it corrected with
  other data. The bench accepts status 01 (data not checked, a note is
  printed) or status 10 with the raw data. Every other pattern beyond the
  bound must be reported uncorrectable. A bounded-distance decoder misses
  nine random errors about once in 10^9 patterns and one die with five errors
  about once in 5,000, so a run that reports one of them corrected fails, and
  its seed must be replaced after the pattern has been looked at.
- Bits of a register that the table does not list read 0 (CTRL bits 15:7,
  DIE_FAIL bits 15:10, the index registers above bit 9).
- A flagged die's symbols are always garbled by the media model, so a flagged
  die always yields status 01 or worse whether or not the engine zeroes them
  before the syndromes.
- Media reads of one line with no write between them in acceptance order
  return the same data, so the bench matches them to commands oldest first.
  Where that choice matters (different fault plans on one line), the run
  offers the younger command only after the older one's media read has gone
  out.
- A response offered in the one or two cycles between ``rst_n`` falling and
  the reset taking effect is not taken (the bench drops its readies at once),
  and commands in flight when ``rst_n`` falls are dropped whatever happens.
  After the reset the reference takes each such line from the media model,
  which applied only writes whose four beats had been taken.
- Whether the registers took a ring request before a core reset cannot be
  seen at the ports. The bench reads it from ``host_cmd_ready`` after a write
  of ENABLE, and carries it over to a MAP_DATA write sent the same way at the
  same delay. Accesses that reach the core in the last two cycles before the
  reset takes effect show no ready, so they are checked with the looser rule.
- ``host_rsp_rdata`` on a write response is compared with the last read
  response only when a read response has been seen since the last core
  reset.
- FREE_ENTRIES read during traffic must lie between 64 minus the lines the
  bench saw in flight and that number plus three, to allow for the command
  input register and the response register.
- With the media command port stalled, the tracker is full at 64 lines and
  the command input register may hold one more, so 64 to 66 commands may be
  taken.
- The workload offers commands faster than the two ports drain them, so the
  tracker fills. Its 64 entries still hold far more lines than both ports
  need to stay busy, so the bench holds both rates to one line every four
  cycles, as with a tracker that is not full.

Not covered
-----------

- CORRECTED above bit 8, UNCORRECTABLE above bit 9, and saturation at
  0xFFFF (it needs 65,535 events).
- A bound on the throughput of dirty lines. The specification gives the
  solver and corrector times only to explain the latency, so the errors run
  prints the response spacing of its dirty groups without checking it.
- That a ring access is never made twice, apart from a write of CTRL cut by
  a core reset. Every register write is idempotent, so a repeat cannot be
  seen at the ports.
- ``ring_in_ready`` not depending on ``ring_in_valid``.
- Scan shift and ``scan_en``. Test mode is used only for the reset bypass.
- The node's wait in REQUEST_ISSUE for ``core_ack`` to fall. The node enters
  that state at least four ring cycles after it last dropped ``ring_req``,
  and the registers drop ``core_ack`` within four ``clk`` cycles of seeing it
  fall, so at the specified clocks the wait is never taken.
- DIE_FAIL changed while lines are in flight, and MAP changed in mid-run.
