Greenfly-MECC tracker
=====================

The tracker (``mecc_tracker``) keeps up to 64 host lines in flight and decides
what happens to each of them and when. It accepts registered host commands,
records for each line the youngest older entry of the same line, sends media
reads and starts media writes in an order that keeps every same-line rule,
follows each read through landing, decoding and reissue, and hands responses
to the host interface strictly in acceptance order.

Entries are allocated as a circular queue in acceptance order. The head is the
oldest line and is the only entry that may respond and retire, and the tail is
the next free entry. An entry's number is also its media tag, so a tag is
owned by exactly one line from accept to retirement.

Entries
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - Entry in use. Cleared by retirement and by core reset.
   * - ``is_write``, ``is_partial``
     - 2
     - Kind: read, full write (mask all ones) or partial write.
   * - ``addr``
     - 30
     - Line address, compared at accept and sent at issue.
   * - ``read_sent``
     - 1
     - The media read (of a read, or of a partial write's old line) was
       issued. Cleared again for a reissue.
   * - ``read_done``
     - 1
     - The line landed clean, was corrected, or is finally uncorrectable.
   * - ``corrected``, ``uncorrectable``
     - 2
     - Read status. Neither bit set means clean.
   * - ``retry``
     - 3
     - Reissues so far, compared with RETRY_LIMIT.
   * - ``write_started``
     - 1
     - The write was issued and the encoder started.
   * - ``write_sent``
     - 1
     - The encoder reported the fourth beat taken (``enc_done``).
   * - ``mask_written``
     - 1
     - A partial write's byte mask has been granted its RR write.
   * - ``prev``
     - 6
     - Youngest older entry of the same line at accept.
   * - ``wait_write``, ``wait_read``
     - 2
     - Outstanding waits on ``prev``.

A partial write is dropped when its old line is finally uncorrectable. This
needs no flag of its own, since it equals a partial write with its read done
and uncorrectable.

Accept
------

A command held in the host interface's input register is accepted in the same
cycle when the free-entry count is not zero and, for a partial write, the mask
queue has room:

``cmd_accept = cmd_valid & (free_count != 0) & (!cmd_partial | mask_room)``

``free_count`` and ``mask_room`` are registers, so the decision is a few gates
deep. At the edge ending the cycle the count becomes the count minus the
accept plus a retirement, the tail moves on, and the entry at the tail takes
the command and its same-line record. This is the first critical loop, and the
write reserve that comes later as an ECO adds its compare to this same
expression and this same count.

``cmd_open_next`` tells the host interface whether a command held in the next
cycle will certainly be accepted then. It is the accept condition evaluated on
the next state, assuming the command is a partial write: the new count is not
zero and the mask queue will hold fewer than four masks after this cycle's
push and RR grant. It never promises more than the next cycle delivers,
because the count can only grow and the queue only shrink between the two
cycles. ENABLE is applied by the host interface to ``host_cmd_ready``, so the
tracker does not see it.

For example, with all 64 entries in use and a command held, the head retires
in cycle c, the count is 1 in c+1, and the held command is accepted in c+1
into the entry that retired in c.

Same-line record
----------------

At accept the new line's address is compared with every valid entry in the
same cycle. The head is left out if it retires in that cycle, because its
number may be given to a new line in the very next cycle. The youngest match
is the highest entry number below the tail, or failing that the highest
overall. It is recorded as ``prev``, and both wait bits are set. With no match
both wait bits stay clear.

Every entry publishes two quiet flags:

- writes quiet: the entry is a read, or its write is sent or dropped, and its
  own ``wait_write`` is clear
- reads quiet: the entry is a full write, or its read is done, and its own
  ``wait_read`` is clear

A wait bit clears at the end of the first cycle in which ``prev`` shows the
matching flag or retires. It is never set again and ``prev`` is not looked at
after that, which matters because ``prev`` may name a reused entry by then.
Since each flag includes the entry's own wait bit, a clear ``wait_write``
means, by induction along the chain, that every older write of the line has
been sent or dropped, and a clear ``wait_read`` means that every older read of
the line is done. The record therefore covers entries older than ``prev``
without a 64 x 64 table. These are the rules of the plan (Greenfly-MECC plan,
Tracker), and what the host and the media see of them is in the interface
specification (Greenfly-MECC interface, Same-line order).

The rules built on the record are these:

- A media read (a read, or a partial write's old line) may issue only with
  ``wait_write`` clear.
- A write may start only with both waits clear, and a partial write also needs
  its own read done and not uncorrectable and its mask written.

As an example, take R1, W2, R3 and W4, all of line A. W2 records R1 and its
write waits until R1 is done. R3 records W2 and issues its read once W2 is
sent. W4 records R3. Its write wait clears when R3 is writes quiet, which
needs R3's own write wait clear, that is W2 sent. Its read wait clears when
R3 is reads quiet, which needs R3 done and R3's own read wait clear, that is
W2 reads quiet, which in turn needs R1 done.

Issue
-----

Each cycle the tracker offers the oldest eligible entry, counting from the
head, on ``issue_valid`` with ``issue_entry``, ``issue_addr`` and
``issue_write``. A write start also raises ``enc_start`` in the cycle the
command is taken. An entry is eligible only while ``issue_ready`` is high,
so ``issue_valid`` is raised only then and the transfer happens in that
cycle.
The issued entry's ``read_sent`` or ``write_started`` is set at that edge.

A write start is eligible only while ``enc_ready`` is high, so with the
encoder busy the oldest read is offered instead. The pick may be computed a
cycle early from the next state of the flags and registered, but it must be
exactly the pick that the flags of its own cycle give, because the models
check that cycle.

Read outcomes and reissue
-------------------------

The syndrome unit reports a landing one cycle after it, with ``report_valid``
and ``report_entry``. A clean report marks the read done and clean, and a
failed report (more than two dies) marks it done and uncorrectable at once.
Otherwise the line waits for the decoder. ``dec_done`` with ``dec_ok`` marks
it done and corrected. With ``dec_ok`` low the read is sent again in place,
with the same entry and tag, by clearing ``read_sent`` and counting the retry,
while the count is below RETRY_LIMIT, and after that it is done and
uncorrectable. A partial write whose old line is uncorrectable is dropped.

``lookup_is_read`` tells the syndrome unit, combinationally, whether a tag
belongs to a read entry, so that the landing writes RR only for reads.

Responses and retirement
------------------------

The response sequence serves one candidate at a time. The candidate is the
head, or the entry after it in the cycle in which the head retires.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Action
   * - Idle
     - A read candidate that is done requests its RR read
       (``rr_head_valid``) and moves to Wait on ``rr_head_grant``. A write
       candidate that is sent, or dropped with its mask written, raises
       ``rsp_load`` at once.
   * - Wait
     - The RR read is in the macro.
   * - Load
     - ``rsp_load`` is high with ``rsp_load_write`` and ``rsp_load_status``.
       For a read this is exactly two cycles after the grant, so the RR data
       is on ``rr_rdata``.
   * - Check
     - ``rsp_taken`` says whether the host interface's response register
       took the load. If it did, the head retires and the next candidate is
       served in this same cycle as in Idle. If not, the same head starts
       again.

A clean landing at the candidate counts as done in the cycle of its report,
which is the one stated bypass of the flags. A clean line that is the oldest
in flight is therefore on the host port five cycles after the edge that
registers its last media beat (report and RR grant in c3, RR read in c4,
response register loaded at the end of c5), against the specification's limit
of seven. Read heads that are all done retire every three cycles and write
heads every cycle, both faster than the one line every four cycles of clean
traffic.

Retirement clears ``valid``, moves the head, adds one to ``free_count`` and
pulses ``event_corrected`` or ``event_uncorrectable`` for a status of 01 or
10. ``idle`` is set while the count is 64.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Response
     - Status
     - When
   * - Read
     - 00, 01 or 10
     - Clean, corrected, or finally uncorrectable
   * - Full write
     - 00
     - Fourth beat taken
   * - Partial write
     - 00 or 01
     - Fourth beat taken. The status is that of its old line.
   * - Dropped partial write
     - 10
     - Old line uncorrectable and mask written

Mask queue
----------

A partial write's byte mask goes into a four-entry queue at accept, and the
oldest mask asks for RR from the next cycle (``rr_mask_valid``). RR serves
the landing write, the head read, the mask, the correction write and the
merge read in that order. The grant sets the entry's ``mask_written``. A
partial write is accepted only while the queue has room, and the room flag is
a register computed from the next count, in step with ``cmd_open_next``.

Reset
-----

Core reset clears ``valid``, the head, the tail, the free count, the mask
queue pointers and count, and the response state. The other entry fields are
written at accept and keep whatever they held. The media
controller is reset with the core, so no tag is outstanding afterwards.

Search depth
------------

Run 10 missed setup at SS on tracker paths that run through a search over
the 64 entries into a neighbouring unit: the issue pick into the remap's
address registers and the encoder's fetch registers, the same-line search
from ``cmd_addr`` into ``prev`` and the wait bits, and the response candidate
from ``head`` through the RR priority into the host interface and the
decoder. We rebuilt these searches without moving a cycle.

- The two issue picks are kept as one-hot vectors, found by a prefix OR six
  levels deep. The chosen entry's address, kind and number are read from the
  one-hot pick by AND-OR, where a mux on an encoded index used to follow the
  search.
- The youngest same-line match is found by a tree of pairs instead of a chain
  of 64 steps.
- The candidate's flags and status are read at the head and at the entry
  after it, through one-hot marks taken from ``from_head``, and ``retire``
  chooses between the two at the end. The mask queue's fill for
  ``cmd_open_next`` is decoded with the RR grant as the last input.

The accept decision itself is unchanged and still starts from registers, so
the write reserve of the ECO keeps the slack it was planned with.

Neighbouring units
------------------

The tracker relies on these timings at its ports.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Assumed timing
   * - ``issue_ready``
     - May be low in any cycle. It must not depend on ``issue_valid``.
   * - ``enc_ready``
     - May be combinational. A write start is offered only while it is high.
   * - ``enc_done``
     - In the cycle the fourth beat of the entry's write is taken.
   * - ``report_valid``
     - One cycle after the landing, at most one every four cycles.
   * - ``dec_done``
     - After the correction write of the line has been granted.
   * - ``rr_head_grant``, ``rr_mask_grant``
     - In the cycle of the request, by the line store's fixed priority.
   * - ``rsp_taken``
     - In the cycle after ``rsp_load``. The response register takes a load
       when it is empty or is being emptied in that cycle.

Models
------

The tracker's rules were model-checked, and both models passed, before the
tracker RTL was committed. Both models are in ``model/murphi``, and
``model/murphi/run.sh`` builds each with rumur, compiles the C output with
``gcc -O2 -mcx16``, runs it on four threads with a limit of five minutes, and
prints the verdict and the state count.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Model
     - Size
     - States
     - Time
   * - ``mecc_messages.m``
     - 3 entries, 2 lines, retry limit 1
     - 9,576,969
     - 159 s
   * - ``mecc_pipeline.m``
     - 3 entries, 2 lines, retry limit 1
     - 18,000,485
     - 126 s

The message model has the host, the tracker, the media and the decoder
exchange messages: host commands and responses, media commands with tags,
write beats, read beats with tags, and decode outcomes including failure and
reissue. A message that its receiver does not expect in its state is an error
(for example a read beat for a tag with no outstanding read). Each step is
atomic and eligible entries may issue in any order, so it checks the rules
independently of the pick.

The pipeline model steps the tracker cycle by cycle with all its tables:
entries with their flags, ``prev`` and wait bits, head, tail and free count,
the mask queue, the response sequence, the host interface's two registers,
the RR port and its priority, the encoder's merge and beat stages, the read
beats, landing and report, and the dirty-line queue and decoder. It has only
the stalls and bypasses given above. The media answers each read after any
delay and in any order, and decode outcomes are chosen freely.

Both models check:

- ownership: no tag is used by two outstanding reads, and no beat, decode
  outcome or mask arrives for an entry that is not waiting for it
- data: each read returns the value of the latest older write of its line in
  acceptance order, a dropped partial write changes nothing, a merge finds
  its mask and a good old line in the buffers
- order: exactly one response per command, in acceptance order
- that a set wait bit always names a valid older entry
- deadlock: the message model proves that from every state all commands can
  still be answered (a rumur liveness property). The pipeline model resets
  the engine once all commands are answered, so a state that only steps to
  itself is a deadlock, which rumur reports.

The pipeline model also covers the design review's cases. Each is a cover
property that must be reached: a write taking the entry that was freed in the
previous cycle while another entry named it (DR-2), a full write starting
behind an older partial write of its line (DR-3), and the three-entry case of
a partial write, a read and a partial write (DR-4).

Data is one bit a line. A full write writes 0 or 1 and a partial write inverts
the line, so a merge onto a stale line gives a wrong value that a later read
sees.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models are small so that each finishes in under five minutes. Three
entries and two lines are the smallest size at which a full tracker reuses
entries and same-line chains of three form. Beyond that they leave out the
following.

Message model:

- Two beats a line in each direction instead of four.
- A mask queue of two and an encoder holding two lines.
- The host interface registers. A command is accepted, and a response is
  checked, in one step.

Pipeline model:

- The host sends five commands after each reset and the engine is reset once
  they are all answered. Longer runs without an idle engine are not covered.
- A command's kind, line and data are chosen at its accept. Nothing sees them
  earlier except whether it is a partial write, which the host interface
  register does hold.
- A mask queue of two.
- The landing comes one cycle after the last beat, not two. The fold cycle
  delays every landing equally and the tracker does not see it.
- ``issue_ready`` is always high and the media takes a command in the cycle it
  issues. The remap's queue and its stalls are left out.
- The decoder takes one dirty line at a time and answers in the next cycle.
- The encoder has no absorb cycles and ``media_wr_ready`` is always high.
- The host's response ready is chosen only in a cycle where a load meets a
  full response register, which is the only time it changes what the tracker
  does.
- No liveness property. Rumur's liveness check needs a pass over all states
  for every cycle of distance to the goal and does not finish.

Neither model has ENABLE, which is applied outside the tracker, or a
RETRY_LIMIT other than 1.

Findings and decisions
----------------------

The message model found one hole in the rules as planned. A partial write in
entry 0 had its mask queued while the RR port was busy. Its old line came
back with more than two failed dies, so it was dropped, responded with status
10 and retired. Entry 0 was reused by a read of another line, which landed
clean. The queued mask was then written to RR[0] and the read returned the
mask instead of its line. The fix is that a dropped partial write responds
only once its mask is written. The pipeline model did not reach the case with
the planned rule, because RR is rarely busy for long enough at its size and
timing.

Other decisions, all checked by the pipeline model:

- In the cycle the head retires, the next entry is already the candidate, so
  read heads retire every three cycles rather than four.
- The retiring head is left out of the accept compare. With it included, the
  model shows a wait bit naming an entry that has retired.
- Clearing a wait bit on retirement never happens alone in the pipeline model,
  because each quiet flag is set at least a cycle before its entry can retire.
  It stays as a guard.

The pipeline model loads a write response one cycle after the write is seen
sent or dropped, in its Load state, so write heads take two cycles each there.
Raising ``rsp_load`` for a write in the cycle it is seen sent, which lets
write heads respond in consecutive cycles, was not model-checked. The unit
bench covers it.

As a check that the models can fail, each was run with a rule weakened.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Rule weakened
     - Model
     - Result
   * - Dropped partial write does not wait for its mask
     - messages
     - Read returns the mask
   * - Dropped partial write does not wait for its mask
     - pipeline
     - Not reached
   * - Writes quiet without the entry's own wait bit
     - pipeline
     - Read returns stale data
   * - Write start does not wait for older writes
     - messages
     - Read returns stale data
   * - Write start does not wait for older writes
     - pipeline
     - Not reached, the encoder keeps issue order
   * - Retiring head counted in the accept compare
     - pipeline
     - Wait bit names a retired entry
   * - No wait clear on retirement
     - pipeline
     - No failure

Unit bench
----------

``tests/unit/tracker_tb.sv`` drives the tracker with stand-ins for the host
interface (input register, ready rule and response register), the line store
(RR contents and its priority), the remap and media (reads answered after a
random delay, in any order, four beats back to back), the syndrome unit (fold,
landing, report), the decoder (one line at a time, correction write through
RR) and the encoder (merge read through RR, four absorb cycles, four beats
under ``media_wr_ready``). It keeps its own copy of the entry table and checks
every cycle:

- the same-line rules against every older entry, not only the chain
- one response per command, in acceptance order, with the right kind and
  status, and read data equal to the host's own memory
- tags, masks and beats only for entries that wait for them
- that a held command is never overwritten (the ``cmd_open_next`` promise)
- ``free_count``, ``idle`` and the event pulses

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Case
     - From
     - What it shows
   * - stale mask
     - message model
     - A dropped partial write at the head of a full tracker, with RR held
       busy, does not respond until its mask is written. Its entry is then
       reused in the next cycle by a read that returns its line.
   * - full reuse
     - DR-2
     - 64 same-line reads, full and partial writes fill the tracker while
       ``issue_ready`` is low, with a 65th held. It takes the first entry in
       the cycle after that entry retires, and everything drains.
   * - partial then full
     - DR-3
     - The full write starts only after the partial write is sent, and a
       read-back returns the full write.
   * - behind done read
     - pipeline model
     - A write behind a same-line read that is already done has both waits
       clear in its first cycle and starts two cycles after its accept.
   * - late mask
     - bench
     - A partial write whose old line is done before its mask reaches RR
       waits for the mask.
   * - three entries
     - DR-4
     - P3 (line C, corrected), R1 (line A, corrected), P2 (line A, clean)
       drain, and P2 starts after R1 is corrected.
   * - partial burst
     - DR-8
     - 12 reads, then 48 partial writes at one a cycle. Never more than four
       masks wait, every promise is kept, and a read-back matches.
   * - retire and accept
     - pipeline model
     - A line accepted in the very cycle its older same-line entry retires
       has no wait and starts its write in the next cycle.
   * - latency, rate
     - bench
     - A clean read reaches the response register five cycles after its
       last beat. Back-to-back read heads retire three cycles apart.
   * - reissue
     - bench
     - Corrected on the second read, uncorrectable after two, and a partial
       write dropped after two.
   * - random
     - bench
     - 4,000 commands over six lines with back-pressure on every port,
       random outcomes and RETRY_LIMIT 2.
   * - reset
     - bench
     - Core reset with 64 entries in use leaves the tracker idle, then 500
       random commands starting in the first cycle after reset.

An event pulse may come in the cycle of the retirement or in the next one.
The bench builds in about 12 seconds and runs in under a second.

Not covered
-----------

- The models have three entries and the bench 64. Chains longer than three
  are covered only by the bench.
- RETRY_LIMIT changes while lines are in flight are not tested.
- The bench's neighbours are stand-ins written to the timings above. The
  real units meet the tracker only in the top-level testbench.
