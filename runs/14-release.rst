Release run 3: both revisions from a clean clone
==================================================

The third ``make signoff`` of both revisions. It ran in a clean
clone of the repository where sign-off finds the locked limits, on a machine
whose build folders had all been lost with the second release run
(runs/13-release.rst), with a build folder that started empty. Every figure
below comes from that clone unless a line says otherwise:

::

    make signoff SIGNOFF_FLAGS=--record          (from commit bbb778e, 08:38)

What changed from the first release run (runs/12-release.rst):

* The base revision's second ECO round repairs setup to a 40 ps margin
  (e8e2195), and its third repairs hold with the fast corner alone
  (c1f7285). The base revision's three rounds route with 14 threads
  (bbb778e), since nothing runs beside them.
* The reserve ECO takes the new flops' SE from their neighbour's leaf of the
  scan_en tree (c1f7285), and repairs setup to a 40 ps margin with 8
  threads (aad365b).
* The views check runs its corners' sessions side by side (bbffe62).
* signoff/pending holds only the clock row (bbb778e).

Two commits were pulled into the clone while the run went on. The first
was 08dee98, at 10:55 during the base revision's first ECO round, which runs each
revision's own checks beside its sign-off run instead of after it (the
Makefile's ``signoff-base`` and ``signoff-reserve``). It changes no flow
input and no check, and it was in the clone before either target started.
With it came eb36752, which adds only the record of run 13. The second
was b168e6d, after the first round had stopped (below).

Base flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - First release run
   * - Synthesis
     - 08:38 to 08:48
     - 4.5 min
   * - Floorplan and global placement
     - to 09:10
     - 14 min (global placement)
   * - Tree and repair
     - to 09:23: 4,944 hold buffers
     - 4.2 min, 4,944 hold buffers
   * - Global route
     - to 09:33: no overflow, 1,099,563 um
     - 6.0 min, no overflow, 1,099,563 um
   * - Detailed route (14 threads)
     - 46.5 min, 0 violations, 19.2 GB peak, 0 antenna violations
     - 34 min, 0 violations, 19.5 GB peak
   * - Report and GDS
     - to 10:44
     - 7.3 and 0.3 min

The flow repeated the first release run exactly up to global route (the
same hold buffer count and wire length). Detailed routing took a different
course (32,628 violations after its first pass), and the routed base
differs from the first release run's by a few ps (below).

Base revision, three ECO rounds
-------------------------------

**First attempt, stopped.** The first round (``make eco``, 14 threads,
from 10:44) read the routed base and repaired it on estimates:

::

    ECO before slow setup: worst -67.0 ps, total -6832.0 ps, 335 endpoints failing
    ECO before fast hold: worst -9.8 ps, total -69.5 ps, 36 endpoints failing
    ECO repaired slow setup: worst 11.2 ps, total 0.0 ps, 0 endpoints failing
    ECO repaired fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 792 new or changed, 0 removed
    ECO nets to reroute: 2068

Its incremental detailed route then stopped three times on DRT-1231 (a pin
without access point), each time in its second or third pass,
and each time on the SI pin of a flop that repair had not touched
(u_line_store/raw_wdata[191], u_syndrome/land_syndromes[116],
u_line_store/rr_wdata[31]). The script removed the wire of each such net
and started the route again, up to three attempts, and the third stop
ended the round and ``make signoff`` at 12:07.

b168e6d changed the rounds: the nets on the SI pins of flops that touch a
changed cell, or lie within two sites of it in its row, lose their wires
before the route, so that the router takes them from the start; a stop is
retried up to five times; and the first two rounds leave out the flow's
report and GDS steps (about 14 minutes each), since only the next round
reads them, from the round's own database and extraction. A trial of the
neighbour search on the routed base took about a second for 1,986 cells
and found 1,300 such nets.

**Second attempt.** b168e6d was pulled into the clone and ``make signoff
SIGNOFF_FLAGS=--record`` started again at 12:12 in the same clone. The
flow's stages were up to date (only the GDS merge ran again, 1 min), so
the run went on from the routed base with the first round.

The first round repaired exactly as before (792 cells), and the new step
added 573 scan-input nets to the 2,068, so 2,641 nets were rerouted. The
route stopped twice more on DRT-1231, on u_line_store/raw_wdata[191] and
u_line_store/rr_wdata[31] again; u_syndrome/land_syndromes[116] did not
recur. The third attempt in the same session began its first pass at
16,205 violations, came down to 7,065 by its fifth pass, and stayed at
7,065 through the twentieth, most of them shorts (2,809), end-of-line
keep-outs (1,836) and markers the router had left to recheck (1,065). The
router then ended normally, and the script, which did not read the
violation count, went on: no antenna violation, the database written, and
after-route timing of setup -9.3 ps at SS (21 endpoints) and fast hold
+2.3 ps. Those figures are of a route with 7,065 violations and stand for
nothing. The second round started on that database, and the run was
stopped by hand at 13:54, in that round's repair.

What this shows:

* The retry after DRT-1231 in the same session does not work: the
  router's state after a stop gives a route that does not converge. The
  first attempt's stops came after about 17 to 20 minutes each, so three
  stops cost the round about an hour even when the retry works.
* The scan-input step prevented one of the three stops, at most; it is no
  cure.
* The script accepted a route with violations. A round now fails on any
  violation in the router's report, or on a missing report
  (flow/eco_common.tcl, ``check_route_violations``). On this round's report
  it fails with "ECO route: 7065 violations left"; on an empty report it
  passes, and on a missing one it fails.

Open: a retry that works. The next step is to run each attempt of the route
in an OpenROAD session of its own, from the database written before the
route, with the stopped nets' wires removed there. Not tried.

Not reached in this run
-----------------------

The second and third ECO rounds, the base revision's sign-off run, own
checks and views, the write-reserve revision, its sign-off run and views.
No figure of this run judges either revision.

CI
--

``.ci/run`` on a clean clone of commit bbb778e, beside this
run, with an empty HOME, from 08:39: ``ci: 5 passed, 0 failed`` in 2,685 s
(45 min), while this run's flow ran beside it on the same machine.
