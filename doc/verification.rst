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
       end with status 10. Last come five received words beyond the bound
       with one flagged die, at RETRY_LIMIT 0, each on a read and on a
       partial write of mask 0. In two of them (six and five errors) the
       solver's locator is one degree short, and in three (five errors each)
       it is longer than the bound allows (2L + f = 18). Every one ends with
       status 10, the read returns the received data with the die's symbols
       zero, and the partial write sends no media write.
     -
   * - ``hazards``
     - The DR-4 case taken into the first three entries (P3 and R1 with one
       error, P2 clean, old lines landing back to back), a full write behind
       a held partial write of the same line, a write behind a read that
       needs two retries, reads behind a write with held beats (below),
       seven same-line chains that wrap round the tracker (below), and
       random same-line mixes with delays of 0 to 60 cycles, then a
       read-back of every line.
     - DR-3, DR-4
   * - ``partial``
     - Partial writes over clean and corrected old lines, two in a row on a
       line, read back byte by byte, then 48 partial writes offered one per
       cycle while 12 held reads land four cycles apart. Last, the media
       answers every read at once and in order while ``host_rsp_ready`` is
       held low for 300 cycles. Two reads and 62 commands (a read and two
       partial writes in turn) are offered, and the tracker must fill to
       64 lines. Then 120 more commands at full rate and a read-back.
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
       a core reset in test mode in mid-traffic, and a core reset while the
       encoder holds two writes (below).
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

**Same-line chains across the wrap** (``hazards``). Tracker entries are
taken in acceptance order round the 64 tags, and a new command of a line must
wait for the youngest older command of that line even when the queue has
wrapped and that command sits in a higher entry than the new one. Each chain
puts a partial write P of a fresh line L in entry f, found from the tag of a
probe read and reached with reads of other lines, and holds P's old line, so
nothing retires. Entries f+1 to l take random reads, full writes and partial
writes of L. The entries after l, round to entry t below f, take reads of
other lines. Entry t then takes a read or a write of L, and one more read of L
follows. After 40 cycles P's old line is released. The media-port order
checks and the read data must hold, and the run checks that P had tag f and
that the command in entry t was taken with 64 - f + t older lines in flight.
The seven chains have (f, l, t) = (5, 5, 0), (1, 5, 0), (2, 5, 1), (3, 4, 2),
(4, 4, 3), (4, 7, 3) and (9, 40, 8). In the first five the youngest older
command of L is in entries 0 to 5, which is the case of mutant 23 below. The
entry check failed as it should on a copy of the bench that sent one padding
read too many.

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

**Core reset while the encoder holds two writes** (``core_reset``). With the
engine idle, ``media_wr_ready`` is held low and two full writes of fresh lines
are offered. Once the second write's media command has been taken and
``media_wr_valid`` has been high for 40 cycles, ``rst_n`` falls for 8 cycles.
By the encoder's absorb rule (the last step of a line waits while the previous
line's parity waits for its beat 3), the first line then holds its beats and
its parity in the encoder, and the second has absorbed three of its four
chunks and waits at its last step. The bench sees only the ports and does not
check that state; a copy of the bench built outside the repository that
printed the encoder's registers at the reset showed step 3 of the second line
with both slots full. After the reset ``media_wr_ready`` is high again,
ENABLE is set and eight writes of fresh lines follow, full and partial in
turn. Each must reach the media, and the check on every media write above
requires it to be a codeword. The run's read-back reads them again.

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
     - 3,365
     - 275
     - 11,122
   * - ``hazards``
     - 22,800
     - 1,960
     - 18,504
   * - ``partial``
     - 8,121
     - 679
     - 4,773
   * - ``backpressure``
     - 7,936
     - 442
     - 6,883
   * - ``ring``
     - 5,789
     - 409
     - 25,740
   * - ``core_reset``
     - 6,893
     - 2,188
     - 50,499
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
     - 1.6 to 1.8 s (limit 40 s)
     - the twelve runs of the bench check's build, one after another, timed
       three times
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
     - 100 % (1,058 of 1,058)
     - coverage check
   * - Branch coverage
     - 100 % (519 of 519)
     - coverage check
   * - Mutants caught, all logic
     - 27 of 30 (bar 85 %)
     - mutants check
   * - Mutants caught, control logic
     - 19 of 20 (bar 70 %)
     - mutants check

The coverage check leaves out three points of ``mecc_ring`` by its
exclusions, two at ``if (!ack)`` in the REQUEST_ISSUE state and one at the
``default`` item of the request state machine. Neither can be reached, as
explained under Not covered.

The check that the tracker fills while responses are held in ``partial``
failed as it should on a copy of the bench that left ``host_rsp_ready`` high
there. Each new check before it was seen to fail once on a changed copy of
the RTL built outside the repository: the media-port order check and the read data with
``writes_quiet`` taken from ``write_started`` instead of ``write_done`` in the
tracker, the CTRL checks with ``core_ack`` cleared by a core reset, the MAP
checks with the earlier ``mecc_regs``, in which a core reset drops a table
request that waits for the remap, the WEAR_INDEX check with ``table_abandoned`` left out of
``table_answer``, the test-mode checks with the reset bypass removed, and the
codeword check after a core reset in an absorb with ``absorb_step`` left out of
the encoder's reset. With that last change the first write after the reset was
not a codeword and ``core_reset`` ended in ``BENCH FAIL``, where the bench
without that part had passed all twelve runs with it.

The tree searches of the tracker moved the mutant numbering. The survivors
numbered 24 and 26 on the earlier tracker are now 26 and 28, with the same
changes, and the draw added one survivor, mutant 23, which ``hazards`` now
catches (below).

Four mutants survive, and none of them changes a port in any run. On the
mutant check's own build of the testbench, each of them printed the same log
as the unmutated design in all twelve runs, including every check message,
the command and media counts and the last cycle of each run. Before the tree
searches, a copy of the testbench that printed every host and media transfer
with its cycle gave the same transfers in the same cycles with each of these
survivors. Each survivor is out of reach of any stimulus, for the reason in
the table.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no stimulus shows it
   * - 3
     - One partial product of the theta multiplier in solver cell 16 stuck
       at 0
     - ``theta[16]`` is zero in every step that uses it. A load puts zero in
       cells 16 to 31, and a step computes cell i from cells i and i+1 and
       the broadcast gamma and operand. By induction, cells 16 to 31-r of
       both arrays are still zero before step r, which includes cell 16 up
       to the last step (r = 15). A held last step changes nothing, and the
       next load clears the cells again. The testbench sees only the ports,
       and the mutant check runs it on a flattened netlist, so it cannot
       assert on ``theta[16]`` itself. The decoder unit testbench checks
       this induction in every cycle in which the solver holds a
       line (below). In the ``errors``, ``dies`` and ``retry`` runs,
       ``theta[16]`` was zero in all 15,776 solver steps.
   * - 26
     - ``mask_written`` set in every cycle except that of the mask's own RR
       write
     - The mutant would let a partial write start, or a dropped one respond,
       before its mask is in RR. The mask always gets there first. Ahead of
       a mask, RR serves only read landings (at most one in four cycles) and
       head reads (at most one in three), so at least 5 of every 12 cycles
       are free, and the last of four queued masks is written within 9
       cycles of its accept. An old line was never final sooner than 13
       cycles after its accept, even with the media answering at once. An
       early write start would still merge the right mask, because the merge
       reads RR only while the mask queue is empty. The last part of ``partial``
       holds RR at that heaviest load with the mask queue full.
   * - 28
     - ``solved_ready`` stuck at 0 in the solver's ``output_free``
     - The mutant holds the solver's last step one cycle longer when the
       corrector takes the previous result in that same cycle. The corrector
       has just started a line then, and at P = 5 it starts lines at least
       17 cycles apart, so the delayed result still waits in the solver's
       output register for more than ten cycles. Dirty lines back to back
       still take 17.000 cycles each in ``errors`` with this mutant.
   * - 92
     - The retry count loaded on a successful decode
     - A successful decode makes the line final. The entry never reads its
       retry count again, and the next command in the entry clears it.

We measured the margin of mutant 26 with a monitor on the tracker in another
copy of the testbench, also built outside the repository. Over the twelve
runs, a mask was in RR at most 7 cycles after its accept, and an old line was
final at least 14 cycles after (both in ``partial``). Two reads followed by
60 partial writes, with the media answering at once and responses held, gave
6 and 13 cycles. The bound of 9 cycles comes from going through every order
of landings and head reads that the rates above allow.

**Mutant 23** holds one node of the same-line tree ``youngest_any`` as a
hit, the pair of entries 6 and 7 in the search that is used when no match
lies below the tail. When the youngest older command of the line is in
entries 0 to 5 and the queue has wrapped, the new entry records entry 6 as
its predecessor. That entry holds another line, so the new command's waits
clear on the wrong flags. The case needs the head in entries 1 to 5 and at
least 59 lines in flight, and no run showed the mutant before the wrapped
chains of ``hazards``. With the mutant, the newest read of the first chain was sent to
the media while the held partial write of its line waited, and the read
returned the old line:

.. code-block:: text

   [cycle 6373] check failed: media read for command 192 (         read 00b7400f, attempts 0, landed 0, write sent 0) sent before older command 133 (partial write 00b7400f, attempts 1, landed 0, write sent 0)
   [cycle 6688] check failed: read data of command 192 (         read 00b7400f, attempts 1, landed 1, write sent 0) differs from the reference

Unit testbenches
~~~~~~~~~~~~~~~~

``tests/unit/run.sh`` builds and runs four unit testbenches in Verilator:
``decoder_tb`` (solver and corrector), ``codec_tb`` (encoder and syndrome
unit), ``control_tb`` (host interface, remap, registers and ring node) and
``tracker_tb``. The sign-off command does not run them. All four passed on
the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Testbench
     - Result
   * - ``decoder_tb``
     - 134 cases, 88 corrected and 46 flagged. 360 traced solver steps
       matched the model, and cells 16 to 31-r were zero in all 2,144 step
       cycles.
   * - ``codec_tb``
     - 10,795 checks, 0 errors
   * - ``control_tb``
     - Passed
   * - ``tracker_tb``
     - 4,989 commands in 29,758 cycles

``decoder_tb`` checks the induction of mutant 3 directly. In every cycle in
which the solver holds a line at step r, cells 16 to 31-r of both arrays must
be zero, and the testbench fails unless the check ran at least 16 times per
line. It failed as it should on a copy of ``mecc_bm`` that loads 0x5A into
``theta[16]``, built outside the repository
(``ERROR entry 0 step 0 solver cell 16 not zero (delta 00, theta 5a)``).

In its case of a core reset of node 1 while a MAP_DATA read waits for the
remap, ``control_tb`` expects the entry at the index taken when the access
started (MAP[3] with MAP_INDEX at 3), not MAP[0], because the interface
specification (Resets) requires the access to be carried out with that
index.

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

ECO revision
------------

The ECO revision's testbench is the base testbench with the patch in eco/,
which ``make eco-sources`` applies to a copy in build/eco together with the
RTL and model patches. It runs the twelve base runs on the ECO RTL, some of
them extended for the write reserve (interface specification, section Write
reserve), and adds the run ``reserve``. The sign-off command takes at most
twelve runs, so ``reserve`` follows ``full`` in one run,
``+test=full,reserve``. The bench takes a comma-separated list of runs and
runs them in turn.

**Accept-loop monitor.** Every run of the ECO bench follows the command input
register and the tracker's free count from the ports. A command taken at the
port is held until it is accepted, each accept takes an entry, and an entry
is freed in the cycle after its response is loaded into the response
register. A command taken at the port also shows that the one before it has
been accepted, so the count is exact again at every take. While WRITE_RESERVE
and ENABLE are known (no CTRL write between its data flit and its response),
the monitor predicts ``host_cmd_ready`` for every cycle from the accept rules
and checks it. In every cycle in which the port is ready while a command is
held, that command must meet its rule, so no write may be accepted while the
free count is at or below the field. The mask queue cannot be seen at the
ports, so with four or more partial writes open the monitor checks only that
ready is low when it must be, and it may lose a held partial write until the
next take. Firmware's CTRL writes in the bench carry the field, and a core
reset clears it.

Changes to the base runs:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Change in the ECO revision
   * - ``workload``
     - CTRL must read 0x0005 (WRITE_RESERVE 0) before the traffic, and the
       throughput and latency checks of the base revision apply unchanged.
   * - ``ring``
     - A write of 0xFFFE to CTRL must read back 0x007E.
   * - ``core_reset``
     - The field is set to 5 in the first pass and to 7 in the second, by a
       ring write in mid-traffic before each reset. CTRL must read 0x0004
       after the reset. The command offered in the first cycle after the
       reset is a full write, and the CTRL write that sets ENABLE sets
       WRITE_RESERVE to 7. The write must still be taken within four cycles
       of that write's response. Traffic then runs at field 6 and 0.
   * - ``ring_reset``
     - The field is 5 for the whole run, and CTRL must read 0x0057 after every
       ring reset. One more case stalls the media command port and offers 61
       writes. Exactly 60 are taken (59 accepted, one waiting), a ring reset
       follows, and a read is offered in the first cycle after it. The first
       ring read of CTRL must return 0x0057, FREE_ENTRIES must read 5, and
       the read must not be taken while the write waits.

Cases of ``reserve``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Stimulus and checks
   * - Field held
     - The media command port is stalled, so no line retires. With 70 full
       writes at field 1 and 7 and 70 partial writes at field 4, exactly
       65 minus the field are taken (one waits), FREE_ENTRIES reads the
       field, and a read offered behind is not taken. With 62 writes and 5
       reads at field 2, and 57 writes and 10 reads at field 7, the reads
       go on to 0 free entries, 65 commands are taken, and a write offered
       behind is not taken.
   * - Field falls and rises
     - At field 4, 60 writes are accepted and the next write and a read behind
       it wait. A rise to 7 takes nothing in, and a fall to 2 lets the write,
       the next write and the read in (63 taken, FREE_ENTRIES 1). Then the
       example of the specification at field 2: 62 writes leave 2 entries
       free, and the next write and a read behind it wait with FREE_ENTRIES
       at 2. The media command port is then released at 10%, and the monitor
       checks that the write is accepted in the cycle after the head
       retires.
   * - Rise swept over the promise
     - The field rises from 0 to 6 while 70 writes arrive one per cycle. The
       writes start 0 to 29 ``clk`` cycles after a ring edge, and the CTRL
       write is sent four ring cycles after that edge. After each trial,
       FREE_ENTRIES must be at most 6 and exactly 65 minus FREE_ENTRIES
       commands must have been taken, and every command must be answered.
       The run requires at least five different outcomes, 6 and 0 among
       them.
   * - Reissued decodes
     - At RETRY_LIMIT 2 and field 7, 64 reads that never decode fill every
       entry, followed by four writes (two of them partial) and a read. Every
       read must take exactly three media reads and end with status 10, and
       every write must be answered.
   * - Field changed in traffic
     - 500 mixed commands over 30 lines (reads, full and partial writes, 10%
       with errors), with ``media_cmd_ready`` and ``host_rsp_ready`` high 35%
       of the time, while a ring write sets the field to a random value every
       20 to 200 cycles. Then a read-back, the counters and the idle
       registers. The monitor must have seen a held write refused by the
       reserve, a read accepted into a reserved entry, and a write accepted
       with the free count exactly one above the field.

ECO results
~~~~~~~~~~~

The figures below come from the bench, coverage and mutant checks of the
write-reserve revision's recorded sign-off run in run 26 (``make
signoff-reserve``, sign-off configuration mecc_eco, SIGNOFF PASS), on the
patched copy of the current RTL and testbench, and from the bench runs'
logs. These checks read only the RTL and the testbench, so the layout does
not change them. Every run ended with ``BENCH PASS``. The workload gave
4.000 cycles a line at both ports and a clean-read latency of 5 cycles, the
base revision's figures.

With ``absorb_step`` left out of the encoder's reset in a copy of the
patched RTL, the current ``core_reset`` run ended with ``BENCH FAIL`` (the
first write after the reset not a codeword); that copy was built and run
with the bench check's own Verilator command, outside the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed
     - Commands
     - Core cycles
   * - ``workload``
     - 13,254
     - 961
     - 4,120
   * - ``errors``
     - 23,131
     - 694
     - 18,476
   * - ``dies``
     - 20,182
     - 1,139
     - 9,763
   * - ``retry``
     - 12,621
     - 275
     - 11,122
   * - ``hazards``
     - 40,911
     - 1,960
     - 18,504
   * - ``partial``
     - 11,093
     - 679
     - 4,773
   * - ``backpressure``
     - 13,091
     - 442
     - 6,883
   * - ``ring``
     - 12,521
     - 409
     - 25,740
   * - ``core_reset``
     - 13,450
     - 2,188
     - 50,724
   * - ``ring_reset``
     - 33,253
     - 1,296
     - 19,191
   * - ``latency``
     - 9,145
     - 435
     - 5,266
   * - ``full,reserve``
     - 103,548
     - 4,247
     - 47,252

In ``full,reserve`` the monitor saw a held write refused by the reserve in
3,979 cycles, 106 reads accepted into reserved entries and 623 writes
accepted at one entry above the field. The rise sweep left 0, 1, 2, 3, 4 and
6 entries free. A rise that lands with exactly 5 entries free did not occur.

The coverage check of the same sign-off run on the ECO RTL, with the two
exclusions of the base revision, gives 100% of lines (1,061 of 1,061) and of
branches (525 of 525).

The mutant check drew its 30 mutants over all modules and 20 in control logic
from the ECO RTL. The benches caught 27 of 30 (90%, at least 85%) and 19 of
20 (95%, at least 70%). The four survivors are the base revision's (the
theta product of solver cell 16, ``mask_written``, ``solved_ready`` and the
retry count after a good decode). None of the 50 drawn mutants of run 26 lies on a
line that eco/rtl.patch adds (their file and line numbers read against the
patch's added lines). A fifth mutant, ``match[7]`` stuck at 1 in the tree
that finds the youngest same-line entry, survived a draw on the ECO RTL of
commit 2e46c5c and has not been looked into. It comes from the tracker's
timing changes and not from the ECO, and the current draw does not include
it.

Since the drawn mutants miss the ECO's lines, nine mutants of the ECO lines
were also written by hand, each run on ``full,reserve``, ``ring``,
``core_reset``, ``ring_reset`` and ``workload``. Every one failed at least
one of them on the ECO RTL of commit 2e46c5c, and they have not been run on
the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Runs that failed
   * - Write term of ``cmd_accept`` removed
     - ``full,reserve``, ``core_reset``, ``ring_reset``
   * - Write term compared with greater or equal
     - ``full,reserve``, ``core_reset``, ``ring_reset``
   * - Promise compare for an accept without the plus one
     - all five
   * - Promise compare for a retirement made strict
     - ``full,reserve``, ``ring_reset``, ``workload``
   * - Promise compare for an unchanged count made greater or equal
     - all five
   * - ``write_reserve_next`` taken from the register
     - ``full,reserve``
   * - CTRL read-back without bits 6:4
     - ``ring``, ``ring_reset``
   * - Core reset leaves bits 6:4
     - ``core_reset``
   * - Accept and retirement compares swapped in the promise
     - all five

The bench was seen to fail on the ECO RTL with the ready promise taken from
the field's current value instead of its next value (the case
``bench_reserve_promise_current.patch`` in tests/cases). In ``full,reserve``
the rise sweep took a write over a held one ("65 writes taken and
FREE_ENTRIES 1 after WRITE_RESERVE rose to 6") and the monitor reported writes
accepted with 6 entries free at field 6. ``core_reset``, ``ring_reset`` and
``backpressure`` passed on that copy.

The cycle model with the ECO patch matched the patched RTL in every port and
probe in all eight runs of ``MECC_TREE=build/eco bash tests/model/run.sh``,
two of them with a core reset in mid-traffic. The harness of the ECO
revision writes random WRITE_RESERVE values, and a held write was refused by
the reserve in 646 to 2,050 cycles of each run. A copy of the model without
the reserve rule failed the first of those runs (P = 5, seed 1), where
``host_cmd_ready`` first differed in cycle 1,841.

Not covered in the ECO revision: a CTRL write cut by a ring reset while it
changes the field, and a rise of the field landing with exactly one entry
fewer free than the new value. On the revision's layout of run 26, the
sign-off command's gate-level runs (24 of 24) and equivalence check passed.
