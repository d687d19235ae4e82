Decode path
===========

A line whose syndromes are not all zero is corrected by two units. The solver
(``mecc_bm``) turns the syndromes and the die-fail mask into the errata locator
Lambda and the evaluator Omega in sixteen cycles. The corrector
(``mecc_chien``) finds the roots of Lambda, computes the error values with
Forney's formula, reads the received data from RAW, and writes the corrected
line to RR (reads) or back to RAW (old line of a partial write). The reference
is ``model/mecc_rs.py``. The solver in the model follows the RTL step by step,
and the unit testbench compares them array cell by array cell.

Conventions
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Convention
   * - Field
     - GF(2^8) over x^8+x^4+x^3+x^2+1, alpha = 0x02
   * - Symbol i (0 to 79)
     - Coefficient of x^(79-i). Locator X = alpha^(79-i), tested at
       X^-1 = alpha^(176+i). Data symbols are 0 to 63.
   * - Syndromes
     - S_j = c(alpha^j) for j = 1 to 16. S_1 is in bits 7:0, S_16 in bits
       127:120.
   * - Die d
     - Symbols 2d, 2d+1, 20+2d, 21+2d, 40+2d, 41+2d, 60+2d and 61+2d. The
       syndrome unit has already set them to zero when mask bit d is set.

Solver
------

Queue and syndrome read
~~~~~~~~~~~~~~~~~~~~~~~

``dirty_push`` writes {entry, is_read} into a 64-entry queue. There is no
ready, and nothing can be lost, because at most 64 lines are in flight. A push
must come no earlier than the cycle of the line's ``land_valid``, so that the
syndrome read reaches RAW after the landing write.

The head of the queue moves into a fetch register, which requests
``syn_read`` until granted and captures ``syn_rdata_syndromes`` and
``syn_rdata_mask`` into a staging register two cycles after the grant. Only one
line is staged at a time. The next fetch starts after the staged line has been
loaded into the arrays, which leaves about ten cycles of slack in every
sixteen.

Arrays and steps
~~~~~~~~~~~~~~~~

We use the reformulated inversionless form (riBM). Two arrays of 33 bytes,
delta and theta, hold polynomials with the lowest power in cell 0. Together
with gamma and the counter k they are the whole state. On load,

* delta and theta get S_1 to S_16 in cells 0 to 15, zero in cells 16 to 31
  and one in cell 32,
* gamma = 1 and k = 0.

After that, every cycle is one step. Steps 0 to f-1 are erasure steps, where f
is 8 for each failed die (two at most), and the remaining 16-f steps are error
steps. Both kinds go through the same 33 cells, each with two variable
multipliers and an XOR. Cell 32 has nothing above it, so it has only one.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Erasure step (locator X)
     - Error step
   * - delta_i
     - delta_(i+1) + X delta_i
     - gamma delta_(i+1) + delta_0 theta_i
   * - theta_i
     - the new delta_i
     - delta_(i+1) if delta_0 != 0 and k >= 0, else theta_i
   * - gamma
     - unchanged (1)
     - delta_0 on the same condition, else unchanged
   * - k
     - unchanged (0)
     - -k-1 on the same condition, else k+1

An erasure step multiplies the array by (1 + X x) and shifts it down by one.
After f of them both arrays hold Gamma(x) (S(x) + x^32), the erasure locator
Gamma times the syndromes with the marker, shifted down by f, so the error
steps start with both the locator and its correction polynomial equal to
Gamma. In the hardware the erasure step is the
error step with gamma = 1 and with X in place of delta_0. Because theta equals
delta throughout the erasure steps, no other operand changes. The multiplier
operand (X or delta_0) is registered one step ahead, so its broadcast to all
33 cells starts at a flop.

The erasures are taken die by die, lowest failed die first, and within a die
in the order of the symbol list above. The order does not change the result,
but the model uses the same order so that the arrays match cell by cell.

Note that k is held at zero through the erasure steps. The locator is
Lambda = sigma Gamma, and the length rule of Berlekamp-Massey applies to sigma
only, which starts at step f with length zero. A version that counted k down
in the erasure steps failed every one of 200 model cases with one die and one
to four errors.

Marker position
~~~~~~~~~~~~~~~

Plain riBM puts the marker at x^(3t) = x^24 and keeps 3t+1 cells, which is
enough for a locator of degree 8. With erasures the errata locator reaches
degree 16, so we move the marker up. After r steps the array holds
Lambda(x) (S(x) + x^M) divided by x^r with the low terms dropped. The product
Lambda S has degree at most r + 15, so its part always lies in cells 0 to 15.
The Lambda part lies in cells M-r up to M-r+deg(Lambda), and deg(Lambda) is at
most r. After the last step (r = 16) the evaluator needs cells 0 to 15 and a
locator of degree 16 needs 17 cells above them, so M = 32 and the arrays have
33 cells.

The model checks both directions. With the marker at x^32 and wider arrays,
no cell above 32 is ever nonzero. With the marker at x^31 and 32 cells, every
one of 150 cases at full degree (one die and four errors, or two dies)
decodes wrongly.

Result
~~~~~~

After step 15 the result is taken from the new delta values.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Output
     - Source
     - Meaning
   * - ``solved_locator[i]``, i = 0 to 16
     - delta_(16+i)
     - Lambda_i, errata locator
   * - ``solved_evaluator[i]``, i = 0 to 15
     - delta_i
     - Omega^h_i, high part of Lambda S
   * - ``solved_degree``
     - 8 + f/2 - k/2, with k after step 15, or 0 when that k is negative
     - f + L, the degree of the locator of a decodable line

The 16 - f error steps leave k = 16 - f - 2L, where L is the Berlekamp-Massey
length of the error locator, so f + L follows from k alone and k is always
even. For example, a line with one failed die and three errors ends with
k = 2, and its locator has degree 8 + 4 - 1 = 11. A line can only be
decodable when 2L + f <= 16, that is when k >= 0, so a negative k gives
degree 0, which the corrector never accepts.

The locator and evaluator are scaled by the same nonzero constant (the product of the gamma values),
which cancels in Forney's formula.

The result goes into the ``solved_*`` registers in the cycle of the last step,
and the arrays load the next staged line in the same cycle. A line therefore
takes exactly 16 cycles in the arrays, and the solver sustains one line every
16 cycles. If ``solved_valid`` is still high and ``solved_ready`` is low at the
last step, the arrays hold that step until the corrector takes the previous
result.

Forney's formula with the high-part evaluator
---------------------------------------------

Let the errata be Y_k at locators X_k. Then

    Lambda(x) S(x) = sum_k Y_k X_k prod_(l != k) (1 + X_l x) (1 + (X_k x)^16)

The terms with (X_k x)^16 form x^16 Omega^h(x), so

    Omega^h(X_k^-1) = Y_k X_k^17 Lambda_odd(X_k^-1),

where Lambda_odd holds the odd-power terms of Lambda. The corrector therefore
computes

    Y = Omega^h(X^-1) / (X^17 Lambda_odd(X^-1)).

The model uses exactly this formula and matches an independent textbook
decoder (inversion-based Berlekamp-Massey, low-part evaluator and
Omega(X^-1) / Lambda'(X^-1)) on all 2,800 correctable cases of the self-test.

Corrector
---------

Search
~~~~~~

``solved_ready`` is high while the input register is empty. A line moves from
the input register into the search registers (``start``), which hold
Lambda_j alpha^(176 j) and Omega^h_j alpha^(176 (j+17)). Every cycle the search
evaluates P positions and multiplies term j by alpha^(P j), or by
alpha^(P (j+17)) for the evaluator. Carrying the extra power 17 in the evaluator
terms gives Omega^h(X^-1) X^-17 directly, so the error value is one division.
The search takes G = ceil(80/P) cycles, and positions past 79 in the last group
are ignored.

Each evaluation bit is the parity of a constant mask over the term registers,
so each is one balanced XOR tree. Lambda_even and Lambda_odd are evaluated
directly in the composite basis described below, which leaves the root test
(Lambda_even = Lambda_odd) unchanged and feeds the inverter without a basis
change.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle (start in s)
     - Action
   * - s
     - Input register to search registers, degree of Lambda noted
   * - s+1 to s+G
     - Evaluation of group g = 0 to G-1, into stage A (root match,
       Lambda_odd, Omega)
   * - s+2 to s+G+1
     - Stage B: roots of the group, their count, inverse of Lambda_odd
   * - s+3 to s+G+2
     - Stage C: error values into the 512-bit error vector, root count
       summed
   * - from s+G+1
     - RAW read of the line requested until granted (cycle c)
   * - c+2
     - ``raw_rdata`` XOR error vector into the corrected-line register, and
       the decision below
   * - from c+3
     - Write to RR or RAW requested until granted (cycle w)
   * - w+1
     - ``dec_done`` with ``dec_ok`` = 1

The next line can start in cycle c at the earliest. Its first error byte is
written in c+3, after the read data of this line has met the error vector in
c+2. The RAW read waits while a corrected line is still waiting for its
write, so at most one RAW access is outstanding and the corrected-line
register is never overwritten. When RAW is free the corrector takes G+1
cycles per line.

.. list-table::
   :header-rows: 1

   * - P
     - 5
     - 8
     - 10
     - 16
     - 20
   * - Cycles per line (G+1)
     - 17
     - 11
     - 9
     - 6
     - 5

At P = 5 the corrector is one cycle slower than the solver, so it can hold up
the solver. No line is lost either way.

Decision
~~~~~~~~

A line is decoded when the degree of Lambda (index of its highest nonzero
coefficient) is at least one, equals ``solved_degree``, and equals the number
of roots among the 80 positions. Otherwise nothing is written and ``dec_done``
is pulsed with ``dec_ok`` = 0 in cycle c+3. The RAW read is made in both cases.

The degree test matters beyond the bound. There the solver can end with a
Lambda one degree short of f + L that still has as many roots among the 80
positions as its degree. The key equation then holds only with an evaluator
of the same degree as Lambda, so Forney's values do not cancel the syndromes,
and the written line would be no codeword at all. Two such received words are
kept in ``tests/cases/decoder_low_degree.txt``.

The solver's degree also rules out a locator longer than the bound allows.
With one failed die and five errors, the solver can end with k = -2, so
L = 5 and 2L + f = 18. Such a locator of degree f + L = 13 can still split
into 13 distinct roots among the 80 positions, and Forney's values then give
a codeword, but one at 2e + f = 18 from the received word, which a
bounded-distance decoder must not return. The solver hands on degree 0 for
any negative k, so these lines fail. Three such received words are kept in
``tests/cases/decoder_long_locator.txt``, and the self-test, the decoder unit
vectors and the retry test of the testbench all use them. A word of this kind
sometimes decodes to the line that was written, but nothing in the received
word tells it from the others, so it fails as well.

We do not test Lambda_odd for zero at a root. If a locator of degree v has v
distinct roots, every root is simple, so Lambda' and with it Lambda_odd is
nonzero there, and such a test could never decide.

Composite-field inverter
~~~~~~~~~~~~~~~~~~~~~~~~

A lookup table of the inverse costs about 630 gates per position, more than
the rest of a position's Forney logic together. Instead we invert in
GF((2^4)^2), with GF(16) over z^4+z+1 and y^2 = y + lambda, where lambda is
0xF (z^3+z^2+z+1). For a = h y + l the inverse is (h d) y + (h + l) d with
d = 1 / (lambda h^2 + h l + l^2), which needs
three GF(16) multipliers, a GF(16) inverse and linear terms. alpha maps to
0x2B, a root of the field polynomial in the composite field. Of all choices of
lambda and root, this one needs the fewest ones in the two basis-change
matrices.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Matrix
     - Columns for bit 7 down to bit 0
   * - To the composite basis
     - 16 48 C1 32 21 40 2B 01
   * - From the composite basis
     - 25 04 09 57 44 99 4E 01

The model builds both matrices, checks that the map is a field isomorphism,
and checks the inverter on all 256 inputs.

Performance
-----------

The model's self-test decodes random lines sent through ``encode``, die
masking and random errors. All 2,800 patterns with 2e + f <= 16 in the default
run decode to the sent data. Beyond that bound the decoder may return a wrong line without the flag,
which is inherent to the code. With two failed dies every parity symbol is
spent on the erasures, so one more error is always miscorrected.

.. list-table::
   :header-rows: 1

   * - Failed dies
     - Errors
     - Cases
     - Flagged
     - Miscorrected
   * - 0
     - 9, 10 and 12
     - 12,000 each
     - all
     - 0
   * - 1
     - 5
     - 12,000
     - 11,998
     - 2
   * - 1
     - 6
     - 12,000
     - 11,995
     - 5
   * - 2
     - 1
     - 12,000
     - 0
     - 12,000

These figures come from ``selftest --cases 300 --beyond 12000 --seed 5``. With
one failed die the code has four errors of capacity left, so a few
miscorrections in ten thousand are expected. With no failed die, nine or more
errors were always flagged. The self-test also checks that every line decoded
beyond the bound is a codeword within 2e + f <= 16 of the received word, and
in this run all 12,007 were. Random patterns never gave a locator longer than
the bound in these runs, so only the three kept words test that case.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command (from the repository root)
     - What it does
   * - ``python3 model/mecc_rs.py selftest``
     - Encoder, beat packing, die mapping, composite field, decoding within and
       beyond the bound, marker position. Takes about 30 s.
   * - ``python3 model/mecc_rs.py vectors``
     - Writes ``tests/cases/decoder_vectors.hex`` (one line per case) and
       ``tests/cases/decoder_vectors.trace`` (solver arrays after each step for
       the first 24 cases).

The unit testbench ``tests/unit/decoder_tb.sv`` connects ``mecc_bm`` and
``mecc_chien`` to a stand-in of the line-store ports with the same
two-cycle read rule. Landings block the RAW ports in a random quarter of the
cycles, the other RR users block the correction write in a third of them and
sometimes for 16 to 47 cycles in a row, and the read buses carry random data
outside the capture cycle. Lines are pushed at least four cycles apart with up
to 64 in flight. The testbench checks

* the solver arrays, gamma and k after every step of the traced cases,
* the locator, evaluator and degree of every case,
* every corrected line, its buffer (RR or RAW) and its order,
* that a flagged line writes nothing and has ``dec_ok`` = 0,
* that no valid, ready, write or outcome output is unknown after reset, and
  no entry while its valid is high (this needs a four-state simulator such as
  Icarus).

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -GPOSITIONS_PER_CYCLE=10 \
     --top-module decoder_tb rtl/mecc_gf_mul.sv rtl/mecc_bm.sv \
     rtl/mecc_chien.sv tests/unit/decoder_tb.sv
   obj_dir/Vdecoder_tb
   iverilog -g2012 -P decoder_tb.POSITIONS_PER_CYCLE=10 -o decoder_tb.vvp \
     rtl/mecc_gf_mul.sv rtl/mecc_bm.sv rtl/mecc_chien.sv tests/unit/decoder_tb.sv
   vvp -n decoder_tb.vvp

The results below are from these commands, at each P, on the RTL of commit
dc5f37b.

.. list-table:: Testbench results (134 cases, 88 decoded and 46 flagged by the model)
   :header-rows: 1

   * - Simulator
     - P
     - Cycles
     - Deepest queue
     - Solver cycles waiting
     - Result
   * - Verilator 5.046
     - 5
     - 2,467
     - 59
     - 256
     - pass
   * - Verilator 5.046
     - 7
     - 2,178
     - 61
     - 0
     - pass
   * - Verilator 5.046
     - 10
     - 2,171
     - 62
     - 0
     - pass
   * - Verilator 5.046
     - 20
     - 2,167
     - 62
     - 0
     - pass
   * - Icarus 13
     - 10
     - 2,203
     - 62
     - 31
     - pass

The Verilator model takes 26 to 57 s to build (three jobs) and runs in well
under a second. Icarus takes about 12 s. The 15 cases from exponents 240 to
254 have syndromes that only a position past 79 would explain. They check
that the last group ignores those positions when P does not divide 80.

We also checked the testbench against nine hand-made faults. It caught eight
of them (capture a cycle early, k counted in erasure steps, no range check at
P = 7, wrong erasure order, next search not waiting for the RAW read, no stall
when the corrector is busy, stale operand, input register left out of reset).
The ninth removed the Lambda_odd = 0 test, which cannot be caught, as
explained above.

Synthesis
---------

Each unit was synthesized alone with yosys (``synth -flatten``), once to
two-input gates for cell count and depth, and once to the ASAP7 RVT SS
libraries. The placed figures come from OpenROAD global placement of the unit
alone at 40% utilization, with placement parasitics, ``repair_design`` and
``repair_timing``, an ideal clock of 1.111 ns with 33 ps uncertainty, and
100 ps on the unit's ports. They are estimates for choosing P, not sign-off
figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Depth
     - Flops
     - ASAP7 cells
     - Area (um2)
     - Placed slack (ps)
   * - ``mecc_bm``
     - 14,780
     - 14
     - 1,457
     - 15,849
     - 2,242
     - +32
   * - ``mecc_chien`` P = 5
     - 8,017
     - 17
     - 1,800
     - 11,335
     - 1,840
     - +0.4
   * - ``mecc_chien`` P = 10
     - 12,088
     - 17
     - 1,968
     - 15,485
     - 2,475
     - +17
   * - ``mecc_chien`` P = 20
     - 19,630
     - 18
     - 2,306
     - 23,366
     - 3,644
     - +10

A position of the corrector costs about 775 gates or 800 ASAP7 cells. Most of
it is the three evaluation trees (about 1,000 XOR inputs a position before
sharing), then the inverter, the Forney multiplier and 33 flops. The fixed
part holds the input and search registers (528 flops), the error vector and
the corrected line (1,024 flops).

The solver is larger than the plan's size table assumed. Its 65 variable
multipliers take about 10,500 gates, because erasures need 33 cells instead
of the 25 of plain riBM. The queue adds 448 flops and the result register
264. The worst solver paths are the enables of the 66 array bytes and the
operand broadcast, each about 260 loads. The worst corrector paths are the
enables of the search registers and of the error vector. All of them are
register groups with a common enable, so clock gating will shorten them.

Not covered
-----------

The testbench does not apply a reset in mid-traffic, and it does not run the
solver and corrector inside ``mecc``. The RAW and RR writes are checked where
they are granted, not in the line store. The placed figures use RVT cells
only and no clock tree.
