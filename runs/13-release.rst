Margin probes and an interrupted second release run
=====================================================

A second ``make signoff`` of both revisions was started in a clean clone of
the repository where sign-off finds the locked limits, with a build folder that
started empty:

::

    make signoff SIGNOFF_FLAGS=--record          (from commit e8e2195, 05:46)

What had changed from the first release run (runs/12-release.rst):

* The base revision's third ECO round repairs hold with the fast corner
  alone (c1f7285), since with the slow and fast corners in one session an
  input delay's reference pin got a latency at the fast corner that is not
  the fast corner's own.
* The second round repairs setup to a 40 ps margin (e8e2195). The first
  release run's rounds lost 33 and 18 ps from the repair's Steiner estimates
  to the routed nets, so a 10 ps margin left -7.5 ps.
* The reserve ECO takes the new flops' SE from their neighbour's leaf of the
  scan_en tree (c1f7285).

The machine was shut down at about 08:30, during the first ECO round's
detailed routing, and every build folder went with it. This record keeps
what the run and the probes beside it had shown by then; the run was
started again from a later commit (runs/14-release.rst).

The interrupted run
-------------------

The flow reached the routed base: synthesis 05:46 to 05:54, global placement to 06:17,
the tree and its repair to 06:26, global route to 06:33 with no overflow,
and detailed route (14 threads) 06:33 to 07:12 with 0 violations, a peak of
19.4 GB and no antenna violation. The first ECO round (8 threads) read setup at -67.3 ps with 298 endpoints
failing before repair, and +10.2 ps after it on estimates, with 809 cells
new or changed, 0 removed and 2,149 nets to reroute (the log's total line
was not kept).

The first release run's first round had read -69.6 ps over 321 endpoints
and changed 753 cells, from the same flow inputs at the same thread
counts. So the flow does not repeat exactly from one run to the next here,
and a probe on the first release run's databases predicts this run's
figures only to within a few ps.

Probes on the first release run's databases
--------------------------------------------

The flow's inputs (flow/, constraints/, rtl/) and the base ECO's scripts
are the same as in the first release run. Before the run reached each
stage, the stage was tried on the first release run's databases, in the
working checkout's build folder, so that signoff/pending could be set to
what the run would find.

Second round with a 40 ps margin (``make eco ECO_FROM=<release base_eco1>
ECO_TO=probe_r2m40 ECO_SETUP_MARGIN=40``, 8 threads, 05:47 to 07:10, beside
this run's flow):

::

    ECO before slow setup: worst -21.6 ps, total -333.0 ps, 47 endpoints failing
    ECO repaired slow setup: worst 40.3 ps, total 0.0 ps, 0 endpoints failing
    ECO cells: 77 new or changed, 0 removed
    ECO nets to reroute: 205
    ECO after slow setup: worst 6.4 ps, total 0.0 ps, 0 endpoints failing
    ECO after fast hold: worst 5.0 ps, total 0.0 ps, 0 endpoints failing

The 77 cells lost 34 ps from their estimates to the routed nets, as the
first release run's first round did (33 ps), so the margin of 40 ps is what
leaves slack. The third round on that (``CORNERS=fast``, 07:15 to 07:50)
repaired fast hold to +5.0 ps on estimates with 1,352 cells new or changed
and 1,917 nets to reroute, and read -0.2 ps at one endpoint after routing.

``signoff run signoff/mecc.toml -j 6 -D variant=probe_r3 --only slack``
(283 s) then passed every item of slack: setup +6.4 ps at SS
(u_host_if/cmd_addr[11] to u_tracker/prev[38][3]), hold +5.0, +10.4 and
+15.0 ps at FF, TT and SS. With the row for the base's slack still in
signoff/pending it failed on "nothing fails under the pending row
mecc:slack", so the row was taken out of signoff/pending.

Reserve ECO with the 40 ps margin (``make eco-function`` on ``probe_r3``,
8 threads, aad365b): the patch went in as in the first release run, with
the three new flops clocked from clknet_leaf_clk_134 after
``u_regs/control[3]``, 96 cells added, 38 removed, 221 nets to reroute and
the same 41 [frozen] exception names, and the repair on placement
estimates ended at -23.7 ps, which is the base's own worst path on
estimates. Its detailed route was running when the machine was shut down,
so this probe was neither routed nor judged.

Other changes tried during the run
----------------------------------

* The views check ran its three corners' block sessions side by side
  (bbffe62). On the first release run's reserve revision it took 14 min
  and gave the same figures as before, and its failing case failed.
* ``checks/negative.sh nothing`` stopped with "no case matched the
  selection 'nothing'" and exit status 1 (bbffe62).
