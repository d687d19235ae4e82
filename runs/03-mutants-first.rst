First mutant run
================

``signoff run signoff/mecc.toml --only bench,mutants`` on the RTL of commit
32ca443 (P = 5), with the twelve bench runs.

The first attempt did not get as far as drawing mutants. With no mutant on,
the workload failed on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of mecc_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL media read of 0006b1e7 (tag 0)
   matches no command waiting for one

The same bench passed in Verilator on the RTL itself, also from random
initial state, so the difference lay in how Yosys reads a construct. Building
the bench with one unit at a time taken from Yosys's output isolated the
remap: its table-field merge wrote a 16-bit part-select at a variable
position, which Yosys turns into a bitwise mux (``$bwmux``), and every MAP
lookup then returned region 0. A loop over the four fields with constant
positions reads the same in every tool (commit 9439209).

The second attempt drew its mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 24 of 30 (80%)
     - 85%
   * - Control logic
     - 19 of 20 (95%)
     - 70%

Better tests followed for three survivors: the UNCORRECTABLE and CORRECTED
counters are now read back after 1,023 and 510 events, a line that never
decodes is retried at RETRY_LIMIT 2 and 5 with its media reads counted per
tag, and the workload checks its throughput figures against 4.0 (a slot
compare in the encoder costs throughput only). Each was seen to fail its run
on a hand-applied copy of the mutant. Three survivors change no port
behaviour at P = 5 and are listed in the verification notes: a solver
multiplier whose operand is always zero at that cell, a mask-written flag that
the RR priority makes unobservable, and a solver ready term that only costs a
cycle when the corrector is not the bottleneck.

A third run on the improved bench (commit 983ac59, ``-j 4``, 619 s) passed
both draws:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 27 of 30 (90%)
     - 85%
   * - Control logic
     - 18 of 20 (90%), one more proved equivalent
     - 70%
