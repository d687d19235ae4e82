Greenfly-MECC design review
===========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the fix now in the plan, and the test or run that covers
it. A cover marked open has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A partial write keeps its byte mask in its RR word. Its old line lands
       and, like every landing, writes its data to RR, so the merge later
       takes old data as the mask.
     - high
     - A landing writes RR only for read entries. The merge takes the old
       line from RAW, the mask from RR and the new data from WM.
     - Bench run ``partial`` (clean and corrected old lines, byte-by-byte
       read-back)
   * - DR-2
     - Full tracker: entry 1 (read of line A) waits on entry 0 (write of A).
       Entry 0 retires and is reused at once by a new write of A that waits
       on entry 1, which now reads entry 0 as an unsent write. Both wait
       forever.
     - high
     - A wait is a bit beside the entry number that clears once, when the
       awaited event happens or the entry retires, and is never evaluated
       again.
     - Tracker pipeline model at full occupancy with entry reuse, bench run
       ``full``
   * - DR-3
     - Partial write P1 then full write W2 to one line. P1's old line lands
       clean, which met W2's rule, so W2 reaches the media first and P1's
       merged line then overwrites it.
     - high
     - Separate progress flags per entry. Media reads and writes wait until
       every older write of the line is sent or dropped, and writes also until
       every older read of the line is done.
     - Both Murphi models, bench run ``hazards``
   * - DR-4
     - P3 (line C, one error), R1 (line A, one error), P2 (line A, clean).
       P2's merged line holds the encoder while barred behind R1, P3's
       corrected line cannot leave the corrector, so R1 is never solved.
     - high
     - A partial write's corrected old line is written back to RAW and the
       entry marked corrected. A merge starts only when the write passes the
       hazard rules and the encoder is free.
     - Tracker pipeline model, bench run ``hazards`` (this case)
   * - DR-5
     - With ``media_wr_ready`` registered, the engine learns of a taken beat a
       cycle late and can send one beat every two cycles, eight cycles a line.
     - high
     - ``host_rsp_ready``, ``media_cmd_ready`` and ``media_wr_ready`` load
       their own output registers directly, the one exception to the
       register-first rule.
     - Bench figure ``write_cycles_per_line`` (at most 4.0), bench run
       ``backpressure``
   * - DR-6
     - A read with tag 7 is outstanding when ``rst_n`` pulses. A new read
       reuses tag 7 and receives the old line's beats. A write reset after
       two beats leaves the media out of frame.
     - high
     - ``rst_n`` also resets the channel's media controller, so nothing is
       outstanding when the core leaves reset (interface specification,
       section Resets).
     - Bench run ``core_reset``
   * - DR-7
     - MAP is random at power-up, so host traffic before firmware loads it
       aliases regions. After a core reset alone DIE_FAIL is zero although
       dies are failed.
     - high
     - ENABLE, cleared by every core reset, holds ``host_cmd_ready`` low until
       firmware has loaded MAP, WEAR and DIE_FAIL and set it. No reset writes
       MAP or WEAR.
     - Bench runs ``ring`` and ``core_reset``
   * - DR-8
     - 48 partial writes at one per cycle while 12 read lines land need 72 RR
       accesses in 48 cycles.
     - medium
     - A four-entry mask queue in front of RR, a fixed RR priority, and a
       partial write accepted only while the queue has room (known a cycle
       ahead, as the ready rule needs).
     - Bench run ``partial`` (burst at one per cycle over landing reads),
       tracker unit bench
   * - DR-9
     - Counting beat, landing, clean flag, RR address, RR capture, RR output
       register and host register gives seven cycles, and one RR conflict
       makes eight.
     - medium
     - Syndromes tested in the landing cycle, the head's RR address loaded the
       next cycle, RR data loaded straight into the response register, head
       read second in RR priority: five cycles, at most one more on conflict.
     - Bench figure ``clean_read_latency_cycles`` (at most 7), bench run
       ``latency``
   * - DR-10
     - MAP and WEAR side by side with both pin edges west leave WEAR's 139
       pins in a 4 um gap.
     - medium
     - A 10 um channel between MAP and WEAR, and the media command pins
       beside MAP.
     - Floorplan check in CI (passed on run 04) and the placed picture in
       the README
   * - DR-11
     - The size table left out about 3,900 SRAM-side flops, which raise the
       cell area to 7,300 to 8,000 um2 and the starting utilization to 56% to
       58%.
     - medium
     - The estimate counts every flop, the SRAM port registers included, and
       the trial synthesis sets the outline.
     - Trial synthesis report per unit (runs/01-trial-synthesis.rst). The
       count came out at 94,225 cells at P = 10 and 89,508 at P = 5 (run 10).
       About 50,000 is the specification's estimate, not a limit. The
       tracker's same-line chain and the solver's 33-cell arrays carry
       function, so the plan's size is corrected to the measured count and
       the item is closed
   * - DR-12
     - An SRAM clock offset of 40 ps built at the slow corner is about 21 ps at
       the fast corner, leaving about 3 ps of hold at the SRAM inputs.
     - low
     - The offset is set against hold at the fast corner, and the rest closed
       with hold buffers.
     - ``checks/run.sh sram`` (SRAM clock arrival and hold at both
       corners). Each SRAM clock pin has a leaf buffer of its own in our
       tree (plan, Clock tree), and the routed ECO repairs hold at a 5 ps
       margin. The check passes on both revisions of run 26 (17.0 ps at FF),
       and the item is closed. In release 1.0 it passed on both revisions
       at 5.0 ps at FF (``u_line_store/u_raw2/u_macro/wd_in[19]``)
   * - DR-13
     - A write W of line X has its media command taken while
       ``media_wr_ready`` stays low for 30 cycles, and a read R of X follows.
       If a write counted as sent once its command was taken, R's media
       command would leave before W's beats, and a media side that serves R
       first returns the old line with clean syndromes.
     - high
     - A write counts as sent only once its command and its fourth beat are
       taken, and the tracker holds both a later same-line read and W's own
       response until then. The specification states that the media side
       applies a write once its command and four beats are taken, and may
       reorder anything else. This was already the design's rule.
     - Bench run ``hazards`` (reads behind a write with held beats, and the
       media-port order check)
   * - DR-14
     - Firmware writes CTRL with ENABLE set. The registers carry it out and
       raise ``core_ack``, and a core reset comes before the ring node has
       seen the acknowledge. If the reset cleared ``core_ack``, the node's
       request, still high, would be carried out again after the reset and
       enable the engine before firmware has set it up again. The same holds
       for a MAP_DATA or WEAR_DATA write cut while it waits for the remap,
       which was repeated after the reset at index 0.
     - high
     - A core reset keeps ``core_ack`` while the request stays high, so an
       answered access is never made again. A table access cut by the reset
       keeps its request and restarts from the index and data taken at its
       start.
     - Bench run ``core_reset`` (register writes cut by a core reset, swept
       over the reset's position)

The rows below review the write-reserve ECO in the same way, against the
plan's section Revisions and the write-reserve ECO and the interface
specification's section Write reserve.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The equiv check compares the next state of ``host_cmd_ready`` for
       every register value, reachable or not. With ``free_count`` at 127, a
       retirement, no accept, the field at 0 and ``host_cmd_ready`` high, the
       planned RTL wraps the 7-bit ``free_next`` to 0 and gives
       ``cmd_open_next`` = 0. The planned netlist takes its greater-or-equal
       compare and gives 1, so the register does not prove equal.
     - medium
     - The patched RTL states ``cmd_open_next`` in the netlist's own form,
       three compares of ``free_count`` against ``write_reserve_next``
       chosen by ``cmd_accept`` and ``retire``. The two forms differ only
       above 64 free entries, so the field-0 argument still holds.
     - The patched RTL (eco/rtl.patch) and the cycle model use this form, and
       they match in all eight runs of ``tests/model/run.sh`` on the patched
       copy. The twelve ECO bench runs pass. Sign-off groups equiv and rtl on
       the ECO database
   * - DR-16
     - The plan times the promise compares as logic from flops, but
       ``write_reserve_next`` is the D net of the new flops, behind the load
       mux and the synchronous reset gate, and on run 10 it arrives after
       ``cmd_accept``. ``u_regs/control[1]`` has +500.8 ps at D from
       ``u_core_reset_sync/reset_delayed``, an arrival of about 845 ps
       against about 790 ps for ``cmd_accept``. Adding the plan's
       150 ps for the compares, 40 ps for the mux and the 180 ps from
       ``place8465`` to ``host_cmd_ready`` leaves about +135 ps at SS
       (1,111 ps period, 33 ps uncertainty, 5% derate). The change fits, but
       this is its worst new path and the timing table leaves it out.
     - low
     - ``write_reserve_next`` is taken from the load mux ahead of the reset
       gate. ``host_cmd_ready`` is cleared by the same ``core_reset`` in
       every cycle in which that gate acts, so the promise is never used
       then and the reset tree leaves the loop. The path from
       ``u_regs/u_request_sync/q`` and the ring request fields through the
       load mux into ``host_cmd_ready`` is added to the timing table.
     - Bench runs ``core_reset`` (the field set before each core reset in
       mid-traffic) and ``full,reserve`` (a rise of the field swept over the
       promise, which fails when the promise takes the field's current
       value). ECO timing on the extracted ECO database, this path reported
       at SS (planned)
   * - DR-17
     - The plan lets the ECO revision keep run 10's misses (setup -60.1 ps
       at SS, hold -11.7 ps at FF) and takes its cell names, leaf loads and
       slacks from run 10. The ECO revision then fails its own sign-off on
       slack. Clearing those misses inside the ECO cannot fit in 300 cells,
       because the timing repair tried on run 10 changed 2,204 cells.
     - medium
     - The reserve ECO starts from the base revision's final database, after
       the base has closed timing, so the 300 cells count only the reserve.
       Its script finds the cells by query on that database (the driver of
       the free-count input of the final ``cmd_open_next`` gate, and the
       leaves and scan neighbours of ``control[3:0]``). The timing and
       placement figures are taken again there.
     - Sign-off run of the ECO configuration with ``[frozen]`` starting from
       the base revision's final database, and the target on cells added
       plus moved
   * - DR-18
     - Rewiring the free-count input of ``u_tracker/_62541_`` leaves the
       base's ``free_next != 0`` cone without loads. On run 10 that is about
       ten cells (``u_tracker/_62531_`` to ``_62539_`` and ``place8465``).
       The plan neither removes nor lists them, so the ECO netlist would
       carry gates that serve no function.
     - low
     - The ECO script removes the unloaded cone, and the ``[frozen]`` reason
       names the removals. Removed cells are not part of the 300 added or
       moved.
     - ``cells_removed`` figure of the ECO's frozen check (planned)
