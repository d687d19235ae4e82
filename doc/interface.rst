Greenfly-MECC interface
=======================

The engine sits between the host side of one media channel and that channel's
media controller. The host issues 64-byte line reads and writes on the west
edge. The engine encodes each line into an RS(80,64) codeword, sends it to the
media as four 160-bit beats on the east edge, and checks and corrects the
codewords that come back. Firmware reaches the configuration and status
registers over a 16-bit register ring on the north edge.

The engine is delivered in two revisions. The ECO revision adds a write
reserve (section Write reserve) and is otherwise the base revision, so
everything else on this page holds for both.

Everything on this page is seen at the ports of ``mecc``. Cycle numbers refer
to rising edges of ``clk`` unless the ring is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.111 ns (900 MHz). Every port except the ring ports is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - Core reset, asynchronous, active low. It passes a two-flop
       synchronizer and one more register. ``host_cmd_ready`` is low from the
       third rising edge of ``clk`` after ``rst_n`` falls, the core's
       registers are reset from the fourth, and both are released the same
       number of edges after ``rst_n`` rises. It must be held low for at
       least four rising edges of its own clock, with that clock running. The
       channel's media controller is reset by the same signal.
   * - ``ring_clk``
     - Register-ring clock, 10 ns (100 MHz), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - Ring reset, asynchronous, active low, synchronized like ``rst_n`` in
       the ``ring_clk`` domain, with ``ring_in_ready`` in the place of
       ``host_cmd_ready``. It must be held low for at least four rising edges
       of its own clock, with that clock running.
   * - ``test_mode``
     - 0 in functional operation. 1 selects test mode, in which both reset
       synchronizers are bypassed by their ports.
   * - ``scan_en``
     - Scan shift enable, 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Scan chains 0 to 6 hold ``clk`` flops and chain 7 holds ``ring_clk``
       flops. The chains are stitched after placement. In the RTL,
       ``scan_out`` is 0.

Every transfer on a valid/ready port happens at a rising edge where both valid
and ready are high. The host may change or withdraw a command until it is
taken. Every output is driven from a register. Every input is registered
before use, except ``host_rsp_ready``, ``media_cmd_ready`` and
``media_wr_ready``, which load their own output registers directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_cmd_valid``
     - in
     - 1
     - A host command is offered.
   * - ``host_cmd_ready``
     - out
     - 1
     - The engine takes the command at this edge.
   * - ``host_cmd_write``
     - in
     - 1
     - 0 for a line read, 1 for a line write.
   * - ``host_cmd_addr``
     - in
     - 30
     - Line address (bits 29:20 region, bits 19:0 offset).
   * - ``host_cmd_wdata``
     - in
     - 512
     - Write data. Byte k is bits 8k+7..8k.
   * - ``host_cmd_wmask``
     - in
     - 64
     - Byte mask of a write. Bit k set writes byte k.
   * - ``host_rsp_valid``
     - out
     - 1
     - A response is offered. It is held until taken.
   * - ``host_rsp_ready``
     - in
     - 1
     - The host takes the response at this edge.
   * - ``host_rsp_write``
     - out
     - 1
     - The response belongs to a write.
   * - ``host_rsp_status``
     - out
     - 2
     - Outcome, see below.
   * - ``host_rsp_rdata``
     - out
     - 512
     - Read data.
   * - ``media_cmd_valid``
     - out
     - 1
     - A media command is offered. It is held until taken.
   * - ``media_cmd_ready``
     - in
     - 1
     - The media controller takes the command.
   * - ``media_cmd_write``
     - out
     - 1
     - 0 for a line read, 1 for a line write.
   * - ``media_cmd_addr``
     - out
     - 30
     - Physical line address.
   * - ``media_cmd_tag``
     - out
     - 6
     - Tag of a read, returned with its beats. Writes carry a tag too.
   * - ``media_wr_valid``
     - out
     - 1
     - A write beat is offered. It is held until taken.
   * - ``media_wr_ready``
     - in
     - 1
     - The media controller takes the beat.
   * - ``media_wr_data``
     - out
     - 160
     - Write beat.
   * - ``media_rd_valid``
     - in
     - 1
     - A read beat is delivered. There is no ready.
   * - ``media_rd_tag``
     - in
     - 6
     - Tag of the read that the beat answers.
   * - ``media_rd_data``
     - in
     - 160
     - Read beat.
   * - ``ring_node_id``
     - in
     - 2
     - Node number of this engine on the ring, static.
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[15:0]``
     - in, out, in
     - 
     - Incoming ring flits, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[15:0]``
     - out, in, out
     - 
     - Outgoing ring flits, on ``ring_clk``.

Code and beat format
--------------------

The code is RS(80,64) over GF(2^8) with field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), primitive element alpha = 0x02, and
generator g(x) = (x - alpha^1)(x - alpha^2)...(x - alpha^16). A line is 64
data symbols followed by 16 parity symbols. Data symbol k is host byte k.
Symbol i of the codeword is the coefficient of x^(79-i), so the codeword is

   c(x) = d(x) x^16 + (d(x) x^16 mod g(x)),   d(x) = sum over k of byte_k x^(63-k)

and parity symbol 64+j is the coefficient of x^(15-j).

A codeword travels as four beats, beat 0 first. Beat b carries symbols 20b to
20b+19, with symbol 20b+k in beat bits 8k+7..8k. Die d (0 to 9) owns beat bits
16d+15..16d of every beat, so it holds symbols 2d, 2d+1, 20+2d, 21+2d, 40+2d,
41+2d, 60+2d and 61+2d. For example, die 0 carries data bytes 0, 1, 20, 21,
40, 41, 60 and 61, and die 9 carries data bytes 18, 19, 38, 39, 58 and 59 and
parity symbols 78 and 79.

Host commands
-------------

A command with ``host_cmd_write`` = 0 reads the line at ``host_cmd_addr``, and
``host_cmd_wdata`` and ``host_cmd_wmask`` are ignored. A command with
``host_cmd_write`` = 1 is a full write when every bit of ``host_cmd_wmask`` is
set, and otherwise a partial write: bytes whose mask bit is set take the new
data, and the others keep the line's current data (a mask of zero rewrites the
line unchanged, re-encoded). A partial write is carried out as a media read of
the old line, a correction if needed, a merge and a media write.

``host_cmd_ready`` is low while ``rst_n`` is asserted, while the ENABLE bit of
CTRL is clear (it is cleared by every core reset), and whenever the engine
cannot take another command, for example when all 64 tracker entries are in
use or, in the ECO revision, when a held write meets the write reserve. It
is a register, so it falls one cycle after the condition arises, and a command
taken in that cycle is carried out like any other. ENABLE only gates
the port: clearing it stops new commands, and every command already taken
completes. While the tracker has room the engine takes one command in every
cycle. While the four-entry queue of partial-write byte masks stays full,
``host_cmd_ready`` is high at most every other cycle, for reads too.

Host responses
--------------

Every command gets exactly one response, and responses come in the order in
which the commands were taken, whatever the media order. ``host_rsp_valid``,
``host_rsp_write``, ``host_rsp_status`` and ``host_rsp_rdata`` hold until the
response is taken.

.. list-table::
   :header-rows: 1

   * - Status
     - Read response
     - Write response
   * - 00
     - The line was clean.
     - The line was written. For a partial write, its old line was clean.
   * - 01
     - The line was corrected.
     - A partial write's old line was corrected, and the merged line was
       written.
   * - 10
     - The line is uncorrectable. ``host_rsp_rdata`` holds the data symbols
       of the last media read, with the symbols of failed dies set to 0.
     - A partial write's old line was uncorrectable. Nothing was written to
       the media, and the line keeps its old contents.
   * - 11
     - Never sent.
     - Never sent.

A read response carries the corrected line in ``host_rsp_rdata``. A write
response does not change ``host_rsp_rdata``, which keeps the data of the last
read response (it is undefined until the first read response after power-up).

A write responds once its four media beats have been taken, or once it has
been dropped. A read responds once its line is clean, corrected or finally
uncorrectable.

Correction
----------

The engine corrects every line in which e symbol errors and f erasures satisfy
2e + f <= 16. Erasures are the eight symbols of each die whose bit is set in
DIE_FAIL when the line's first beat arrives, so one failed die leaves room for
four symbol errors and two failed dies leave none. A line read with three or
more failed dies is uncorrectable at once (status 10, no retry). Errors may sit
anywhere in the 80 symbols, parity included. Beyond the bound a line is
normally reported uncorrectable, but, as with any RS code, a small share of
such patterns lie within the bound of a different codeword, decode to it and
are reported as corrected.

When a decode fails, the engine reads the line again from the media with the
same tag, up to RETRY_LIMIT more times (CTRL bits 3:1). Only after the last
attempt fails is the line reported uncorrectable. Each attempt counts as a new
media read, and its beats replace those of the earlier attempt.

Media commands and beats
------------------------

The media command address is the physical line address,
``{MAP[region][9:0], host_cmd_addr[19:0]}``, where region is
``host_cmd_addr[29:20]`` and MAP is the remap table. The tag is the number of
the tracker entry (0 to 63) that holds the line. A tag is never used by two
media reads that are outstanding at once.

A read command is answered by exactly four beats with its tag, beat 0 to beat
3, on four consecutive cycles. Beats of different reads are not interleaved,
but reads may be answered in any order and with any delay, and the next read's
beat 0 may follow the previous read's beat 3 in the very next cycle. The
engine takes every beat (there is no ready). A beat whose tag has no
outstanding read is an error of the media side.

A write command is followed by four beats on ``media_wr_*``, beat 0 first.
Beats are sent in the order of the write commands, and the first beat of a
write is never offered before its command has been taken. The media controller
must apply a write once its command and its four beats have all been taken,
and must answer a read with the data of every write applied before the read
command was taken. Apart from that the media side may reorder freely.

Every media write increments the wear count of its physical region (WEAR,
saturating at 0xFFFF).

Same-line order
---------------

Commands to different lines may reach the media in any order. For commands to
the same line address the engine keeps the acceptance order where it matters:

* A media read of a line (a read, or the old-line read of a partial write) is
  sent only after every older write to that line has sent its beats or been
  dropped.
* A media write of a line is sent only after every older write to that line
  has been sent or dropped, and after every older media read of that line has
  landed clean, been corrected or finally failed. An older read that may still
  be reissued therefore never sees newer data.

So every read returns the line as left by the latest older write in
acceptance order (or as the media held it, if there is none), a partial write
merges onto that same line, and a dropped partial write changes nothing.

Throughput and latency
----------------------

With clean lines, every ready high and the tracker not full, the engine
sustains one read line every four cycles at the host response port and one
write line every four cycles (one beat per cycle) at the media write port, both
at once.

A clean read line is offered on the host response port five cycles after the
edge that registers its last media beat, if it is the oldest line in flight
and the response port is free. The bound is seven cycles. In detail: edge E0
registers beat 3; the syndromes are complete at E1; the line is written to the
buffers and tested for zero in the cycle after E1; the read-return buffer is
addressed at E3 and read at E4; and the response register is loaded at E5, so
``host_rsp_valid`` is high in the cycle after E5.

A line that needs correction holds the solver for 16 cycles and the corrector
for a little over 80/P cycles (P = 5 positions per cycle, so 17 cycles a line),
and so takes a few tens of cycles longer than a clean line.

Write reserve
-------------

In the ECO revision, CTRL bits 6:4 hold WRITE_RESERVE (0 to 7), and the
last WRITE_RESERVE free tracker entries are kept for reads. A command is
accepted from the engine's input register, in the order taken, in a cycle
that meets its rule:

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted in a cycle in which
   * - Read
     - at least one entry is free
   * - Full write
     - more entries are free than WRITE_RESERVE
   * - Partial write
     - more entries are free than WRITE_RESERVE, and its byte mask has
       room as in the base revision

The free count is the value that FREE_ENTRIES holds in that cycle. An entry
that retires in the cycle counts as free from the next cycle on. The base
revision accepts every command with at least one entry free. With
WRITE_RESERVE at 0 the write rule becomes that same condition, so the ECO
revision then behaves cycle for cycle as the base revision at every port.

A write that does not meet its rule waits in the input register, and
``host_cmd_ready`` stays low, so every command behind it waits in order,
reads included. A read that is already held is accepted while one entry is
free. ``host_cmd_ready`` is raised for a cycle in which a command is held
only if that command will be accepted whatever it is, so while 1 to
WRITE_RESERVE entries are free the port takes at most one command every two
cycles. Because WRITE_RESERVE is at most 7, a waiting write is accepted at the
latest once enough of the lines ahead of it have retired to leave 8 entries
free.

For example, with WRITE_RESERVE at 2 and 3 entries free, a write is accepted
and leaves 2. The next write waits, and a read offered behind it waits too,
although two entries are free. If the head retires in cycle c, the count is 3
in c+1 and the waiting write is accepted in c+1.

The field meets other requests in these cases:

* A CTRL write takes effect for every accept decision from the cycle after
  the registers carry it out. A waiting write is therefore accepted in the
  cycle after a fall that lets it in, and a rise holds back every write
  decided after it. A command already accepted is never affected. A command
  taken at the port in the cycle after a rise is held like any other and is
  never lost.
* A partial write counts as one write. Its old-line read uses its own
  entry.
* A failed decode is read again in its own entry with the same tag (section
  Correction). A reissue needs no free entry, and the field does not delay
  it. The reserved entries serve host reads, among them the host's own
  second read of a line reported uncorrectable.
* A core reset alone clears WRITE_RESERVE with ENABLE, and the ring side
  keeps no copy of it. A CTRL write answered just before the reset is not
  made again (section Resets), so firmware writes the field again, best in
  the CTRL write that sets ENABLE. The first command after the reset is
  taken once ENABLE is set, with all 64 entries free, so it is accepted in
  its first cycle whatever the field holds.
* A ring reset alone leaves WRITE_RESERVE and host traffic as they were. A
  CTRL write cut by the reset is made once or not at all, like any other
  register write. The first command after the reset is decided under the
  field as it stands, and the first ring read of CTRL returns it.

Register ring
-------------

Firmware reaches the engine's configuration and status through a ring of
nodes clocked by ``ring_clk``. Each engine has one node. The node takes a
request packet addressed to it off the ring, carries it out on the 16-bit
registers in the ``clk`` domain through a four-phase crossing, and puts a
response packet back on the ring. Every other packet passes through the node
unchanged.

Registers
~~~~~~~~~

Registers are 16 bits wide. Bits not listed read 0 and ignore writes, and so
do unlisted addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - CTRL
     - 0
     - rw
     - 0
     - ENABLE. Host commands are accepted only while it is set.
   * -
     -
     - 3:1
     - rw
     - 2
     - RETRY_LIMIT, the number of media reads repeated after a failed decode.
       A new value applies to every later failed decode, also of lines in
       flight.
   * -
     -
     - 6:4
     - rw
     - 0
     - WRITE_RESERVE, ECO revision only. A host write is accepted only while
       more tracker entries are free than this value. In the base revision
       the field reads 0 and ignores writes.
   * - 0x01
     - DIE_FAIL
     - 9:0
     - rw
     - 0
     - Die-fail mask. Bit d erases the symbols of die d.
   * - 0x02
     - STATUS
     - 0
     - r
     - 1
     - IDLE, set while no line is in flight.
   * - 0x03
     - FREE_ENTRIES
     - 6:0
     - r
     - 64
     - Free tracker entries.
   * - 0x04
     - CORRECTED
     - 15:0
     - r, write clears
     - 0
     - Responses with status 01, those of partial writes included,
       saturating at 0xFFFF.
   * - 0x05
     - UNCORRECTABLE
     - 15:0
     - r, write clears
     - 0
     - Responses with status 10, those of partial writes included,
       saturating at 0xFFFF.
   * - 0x08
     - MAP_INDEX
     - 9:0
     - rw
     - 0
     - Region reached through MAP_DATA.
   * - 0x09
     - MAP_DATA
     - 15:0
     - rw
     -
     - MAP entry of region MAP_INDEX. Bits 9:0 hold the physical region and
       bits 15:10 are stored with no effect.
   * - 0x0A
     - WEAR_INDEX
     - 9:0
     - rw
     - 0
     - Physical region reached through WEAR_DATA.
   * - 0x0B
     - WEAR_DATA
     - 15:0
     - rw
     -
     - Wear count of physical region WEAR_INDEX.

Every core reset restores the reset values above. MAP and WEAR are SRAMs that
no reset writes, so their contents are random at power-up. Firmware loads
every MAP and WEAR entry and DIE_FAIL before it sets ENABLE.

A register write takes effect for host commands accepted after it. A write
of any value to CORRECTED or UNCORRECTABLE clears the count, and if an event
arrives in the same cycle as the clearing write, the count reads 1 afterwards.

MAP_DATA and WEAR_DATA reach their tables through the remap, which serves
media issue first. A MAP_DATA access starts in a cycle without a media issue
offered and then holds issue off for two cycles, or three for a write. A WEAR_DATA
access starts once no write is in the lookup pipeline and every queued wear
increment is done. Once the engine is idle, either access completes within
four ``clk`` cycles of reaching the remap. A write changes only the addressed
16-bit field of the table word.

Each media write adds one to the WEAR entry of its physical region, saturating
at 0xFFFF. A WEAR_DATA read returns a count that includes every media write
issued before the access started. A write that a core reset drops after its
issue may or may not have been counted. A WEAR_DATA write replaces the count,
and only media writes issued after the access started are added to the new
value. A MAP entry must be changed only while no line of its region is in
flight. A line issued while the entry changes may be sent to the old or the
new physical region.

Ring packets
~~~~~~~~~~~~

A packet is two flits of 16 bits, the header first.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - 15
     - RESPONSE
     - 0 for a request, 1 for a response
   * - 14
     - WRITE
     - 1 for a register write
   * - 13:12
     - NODE
     - Node that a request is for, or that a response comes from
   * - 11:6
     -
     - Sent as 0
   * - 5:0
     - ADDRESS
     - Register address

.. list-table::
   :header-rows: 1

   * - Packet
     - Second flit
   * - Write request
     - Data to write
   * - Read request
     - Ignored
   * - Write response
     - The written data, copied from the request
   * - Read response
     - The register value

A request whose NODE equals ``ring_node_id`` is taken off the ring and carried
out exactly once. Its response carries RESPONSE = 1, the request's WRITE and
ADDRESS, and NODE = ``ring_node_id``. Every other packet, including requests
for nodes that are not on the ring, is forwarded unchanged. Packets leave a
node in the order in which they arrived, except that a response enters the
ring at the next packet boundary ahead of forwarded traffic, and a packet is
never split.

A node has one request in progress at a time. A second request for the same
node waits at the node's input until the first has been answered, and the
traffic behind it waits too.

Link
~~~~

A flit transfers at a rising edge of ``ring_clk`` where valid and ready are
both high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Behaviour
   * - ``ring_in_ready``
     - A register that never depends on ``ring_in_valid``. The node has a
       two-entry input buffer, and ready is high in a cycle when the buffer
       can take a flit even if one arrived at the edge that began the cycle.
       Ready therefore stays high while the buffer is empty. While the node
       holds one flit that it cannot pass on, ready alternates until a second
       flit arrives.
   * - ``ring_out_valid``, ``ring_out_data``
     - Registers. A flit is offered for exactly one cycle and then withdrawn
       while the node learns from its registered ``ring_out_ready`` whether it
       was taken. A refused flit is offered again after one or two idle
       cycles. The wait alternates from each refusal to the next, also from
       one flit to the next, and is one idle cycle at the first refusal after
       a ring reset. A taken flit is never offered again, so the node sends at
       most one flit every two cycles.
   * - ``ring_out_ready``
     - Registered in the node before use.

The alternating wait after a refusal is there for receivers whose ready
toggles every cycle: a fixed two-cycle retry could stay in step with the low
phase of such a ready forever. Two of our nodes linked back to back keep
moving for the same reason, and because a node's ready alternates only while
its own output is blocked.

Crossing
~~~~~~~~

The crossing between the ring node and the registers is a four-phase
handshake in which the ring side requests.

#. The node loads the request's write flag, address and data into
   ``ring_clk`` registers, and one cycle later raises ``ring_req``.
#. The registers see the request through a two-flop synchronizer, carry out
   the access once, load ``core_rdata`` and raise ``core_ack``. A MAP_DATA or
   WEAR_DATA access raises ``core_ack`` only when the remap has finished.
#. The node sees ``core_ack`` through its own synchronizer, captures
   ``core_rdata`` into the response and drops ``ring_req``.
#. The registers drop ``core_ack`` when the synchronized request falls.

The node raises its next request only after it has seen ``core_ack`` low. A
read returns the value at the moment the registers carry out the access. The
request fields are stable while ``ring_req`` is high, and ``core_rdata`` is
stable while ``core_ack`` is high. The handshake relies on ``clk`` being at
least five times as fast as ``ring_clk``, so that the registers see every
fall of ``ring_req``.

Resets
------

No port takes a transfer while the logic behind it is in reset:
``host_cmd_ready`` and ``ring_in_ready`` are low, and media beats are ignored.

A core reset alone (``rst_n``) drops every line in flight without a response,
clears ENABLE, WRITE_RESERVE, DIE_FAIL, the counters and the register
indices, and sets RETRY_LIMIT to 2. It also resets the channel's media controller, so no media
command, beat or tag is outstanding when the core leaves reset. MAP and WEAR
keep their contents. The ring keeps working.

A ring reset alone (``ring_rst_n``) empties the node and drops every packet
in it. ``ring_in_ready``, ``ring_out_valid`` and ``ring_req`` stay low while
it lasts. The core registers keep their values. An access that the registers
had already taken is carried out exactly once, but its response is never
sent. If it is still waiting for the remap, it finishes without raising
``core_ack``, so a request raised after the reset is not answered with its
data. After the reset the node raises no request until it sees ``core_ack``
low. Because a packet that is half through a node cannot be framed again, a
ring reset is applied to every node of the ring and to the ring master at
the same time.

Across a core reset, a request that the ring raises during the reset is
carried out in the first cycle after the reset ends. A MAP_DATA or WEAR_DATA
request that was waiting for the remap when the reset came is carried out
after it with the index and data taken at its start, never with the index as
reset. It may reach the table twice, which leaves the same entry with the same
value. An access that had already raised ``core_ack`` keeps ``core_ack`` and
``core_rdata`` through the reset until the request falls, so it is neither
repeated nor lost, and its response returns the value read before the reset.
A write of CTRL that is answered just before a core reset is therefore not
made again after it, and ENABLE stays clear until firmware sets it again.

In the first cycle after either reset ends, the port of that domain behaves as
after power-up: ``host_cmd_ready`` stays low until firmware sets ENABLE, and
``ring_in_ready`` rises as soon as the node can take a flit.
