Mortar-MXU interface
====================

The unit is driven by the core's vector unit through an operation stream and
returns results through a drain stream. Both are valid/ready streams of 256
data bits on ``mx_clk``. The core owns every clock crossing.

Ports
-----

========== ===== ======= ===============================================================
port       dir   width   meaning
========== ===== ======= ===============================================================
mx_clk     in    1       the only functional clock, 1.000 ns
mx_rst_n   in    1       synchronous reset, active low
op_valid   in    1       an operation beat is offered
op_type    in    3       beat type (table below)
op_data    in    256     operands or packet content
op_ready   out   1       the unit takes a beat offered in this cycle
dr_valid   out   1       a drain beat is offered
dr_kind    out   2       0 row, 1 column maximum, 2 column sum
dr_index   out   3       row index for kind 0, else 0
dr_data    out   256     eight FP32 values, value n in bits 32n+31 to 32n
dr_ready   in    1       the core takes the drain beat offered in this cycle
st_busy    out   1       a product or a drain is in progress
st_error   out   1       a beat in error was accepted since reset (see Status)
scan_en    in    1       scan shift enable, 0 in functional mode
scan_in    in    6       scan chain inputs, ignored while scan_en is low
scan_out   out   6       scan chain outputs
========== ===== ======= ===============================================================

Every output is driven by a register. A transfer takes place at a rising edge
of ``mx_clk`` at which valid, ready and ``mx_rst_n`` are all high. A valid beat
that is not taken must be held unchanged by its sender until it is taken.

Operation beats
---------------

======== ============== ===========================================================
op_type  beat           effect
======== ============== ===========================================================
000      operand        adds a x b into the accumulators of the open product
001      first operand  opens a product, then adds as above
010      last operand   adds as above, then closes the product and starts its drain
011      first and last a product of one operand
100      seed packet    loads every lane's generator
101      mode packet    sets the drain selection
110, 111 reserved       sets st_error, otherwise ignored
======== ============== ===========================================================

An operand beat carries a[i] in ``op_data[16i+15:16i]`` and b[j] in
``op_data[16j+143:16j+128]``, for i and j from 0 to 7, as BF16 values.
At LANES_PER_TILE = 2, b[0] to b[3] are used and b[4] to b[7] are ignored, in
operand and seed beats.

A seed packet gives lane (i, j) the seed {``op_data[16i+15:16i]``,
``op_data[16j+143:16j+128]``}. A zero seed is replaced by ``0x2545F491``.

A mode packet sets the drain selection from ``op_data[2:0]``: bit 0 rows, bit 1
column maximum, bit 2 column sum. The other bits are ignored. After reset the
selection is rows only (``001``). A product takes the selection that is in
force when its last operand is accepted. A product whose selection is zero
returns nothing.

Drain beats
-----------

At the end of a product the unit offers, in this order, the beats that its
selection names:

========= ========= ========= ====================================================
kind      dr_kind   dr_index  dr_data, value n
========= ========= ========= ====================================================
row i     0         i         C[i][n], for i from 0 to 7 in order
maximum   1         0         the column maximum of column n
sum       2         0         the column sum of column n
========= ========= ========= ====================================================

At LANES_PER_TILE = 2, dr_data values 4 to 7 are 0 in every drain beat.
The values and their rounding are given in the specification (Mortar-MXU
specification, sections Lane arithmetic and Column results). The drain of a
product starts no earlier than its own merge and never before every beat of
the previous product has been taken.

Timing at the ports
-------------------

op_ready is a register. It is low while the unit's two-entry input buffer holds
two beats, so a sender that sees op_ready high can offer one beat in that
cycle and have it taken. Apart from the edges from the second edge of a reset
to H + 6 (section Reset), op_ready after an edge is high exactly when the input
buffer then holds fewer than two beats.

A beat is taken into the input buffer at once and leaves it in order, one a
cycle, when the intake rule allows. A beat taken at edge A leaves at the
earliest edge X that meets all of these:

* X is at least A + 1, and later than the edge at which the beat ahead of it
  left.
* X is at least L + 7, where L is the edge at which an earlier last operand
  left (the merge uses the lanes' adders in between).
* For a last operand, X is at least D + 1, where D is the edge at which the
  final drain beat of every earlier product was taken.

Mode packets and reserved beats are taken and consumed at once and hold no
place in the input buffer.

An operand that leaves the buffer at edge X is written into the accumulators
of tile column 3 at edge X + 10. In steady operation, with the buffer empty, a
beat taken at edge A leaves at A + 1. The column sum beat (or the column
maximum where the sum is not selected) of a product is offered at most 30
cycles after the last accumulator write of that product when dr_ready is high.

With dr_ready high the row beats follow each other in consecutive cycles.
dr_ready may stay low for any time. The unit then holds the drain beat that it
offers, and holds every later last operand in the input buffer, so that no
result is lost.

Status
------

st_busy rises after the edge at which a first operand is taken. It falls
after the edge at which the final drain beat of the product is taken, or, for
a product that selects no drain, after the edge at which its last operand is
taken, unless a later product is then open or draining. A product of one
operand (011) with a zero selection leaves st_busy low. An operand marked last
that is taken while no product is open raises st_busy in the same way when its
selection names a drain, until its final drain beat is taken. An operand 000
taken while no product is open does not raise st_busy.

st_error rises after the edge at which a beat in error is taken, and stays
high until reset. If that beat is taken at edge A, st_error is low after edge
A - 1 (unless an earlier beat in error set it) and high after edge A. The
beats in error are:

============================================================== ========
beat                                                           st_error
============================================================== ========
reserved type (110, 111)                                       set
operand marked first (001, 011) while open                     set
operand not marked first (000, 010) while no product is open   set
operand marked first after a last operand                      not set
============================================================== ========

Releases 1.0 and 1.0.1 did not set st_error for an operand marked first while
a product is open. Release 1.1 added it. Releases 1.0 to 1.4 did not set
st_error for an operand not marked first while no product is open. Release 1.6
added it.

A product is open at the ports from the edge at which its first operand is
taken until the edge at which an operand marked last is taken, and a reset
closes it. An operand marked first taken at edge A is therefore in error when
an operand marked first was taken at an earlier edge F, no operand marked last
was taken from F to A - 1, and no reset came between. This holds whether or not
beats were taken in the cycles between F and A. An operand marked first that
is taken at the edge after a last operand, or later while that product merges
or its drain is held by dr_ready low, opens the next product and is no error.

An operand not marked first taken at edge A is in error when no product is open
at A. That is the case when no operand marked first was taken since reset, or
when an operand marked last was taken at an edge L before A and no operand
marked first was taken from L + 1 to A - 1. An operand marked last that is
taken while no product is open leaves no product open, so an operand not
marked first that follows it is in error too.

Requests that meet
------------------

============================================================== ==========================================================
case                                                           outcome
============================================================== ==========================================================
mode packet between a product's first and last                 applies to that product if accepted before its last
mode packet while a drain is in flight                         the drain in flight keeps its selection
seed packet in the middle of a product                         operands accepted after it use the new sequence
operand marked first while a product is open                   closes nothing, restarts the banks at +0 (the old product
                                                               is dropped without a drain), and sets st_error
first and last operand while a product is open                 the old product is dropped without a drain, the new one
                                                               drains as a product of one operand, and st_error is set
operand marked first after a last, during merge or drain       opens the next product, the drain of the closed one is
                                                               unchanged, st_error is not set
operand not marked first after reset, before any first         adds into banks of unknown content, steps the generators
                                                               and sets st_error. An operand marked last among them
                                                               drains unknown data in the beats that its selection names.
                                                               The next first operand opens a product as usual
operand not marked first at the edge after a last              sets st_error, waits in the input buffer as the intake
                                                               rule requires and adds into the closed product's banks
                                                               (below). The closed product's drain is unchanged
operand not marked first while the closed product merges       as at the edge after a last operand
operand not marked first while a drain is held by dr_ready low sets st_error and adds into the closed product's banks.
                                                               The held drain is unchanged. An operand marked last waits
                                                               in the input buffer until that drain's final beat is taken
operand not marked first after the closed product's drain      sets st_error and adds into the closed product's banks
operand marked last (010) while no product is open             sets st_error, adds into the closed product's banks,
                                                               merges them and drains the result with the selection in
                                                               force when it is taken (below). A zero selection drains
                                                               nothing. Before any first operand after reset the drain
                                                               holds unknown data
last operand while the previous drain is held                  waits in the input buffer, op_ready falls
reserved type                                                  taken, sets st_error, no other effect
dr_ready low for a long time                                   the drain and later last operands wait, nothing is lost
reset during any transfer                                      the transfer is not taken, see Reset
============================================================== ==========================================================

An operand not marked first that is taken while no product is open still
adds into the banks and steps the generators, as the next operand of the last
product whose first operand was taken since reset. If that first operand was
taken at edge F, the operand is operand k of that product, where k counts every
operand taken from F on, and it adds into bank k mod 3. A bank that the product
has not written yet starts at +0. An operand marked last among them then merges
the banks and drains the result, which is therefore the result of one product
made of every operand from F to that last operand. The arithmetic is given in
the specification (Mortar-MXU specification, section Banks and merge).

Reset
-----

``mx_rst_n`` is synchronous. It must be held low for at least 16 cycles.
From the second rising edge at which it is low, op_ready, dr_valid, st_busy
and st_error are low and stay low for the rest of the reset. No transfer takes
place at an edge where ``mx_rst_n`` is low. After the first edge at which
``mx_rst_n`` is low, every output follows the rules above with no transfer at
that edge, so a drain beat on offer is still offered.

If H is the first rising edge at which ``mx_rst_n`` is high again, op_ready
is high by H + 8, once the reset has left the last tile column. The first
beat may be offered in the cycle in which op_ready is first high. A sender may
withdraw a beat while ``mx_rst_n`` is low. A beat still offered is taken at the
first edge at which op_ready is high. The drain
selection is rows only, every generator holds ``0x2545F491``, no product is
open and no drain is pending. Beats in flight when the reset began are
dropped and produce no drain beat.

Scan
----

In shift mode ``scan_en`` is high and ``mx_clk`` runs at 10 ns. Chains 0 to 3
run from ``scan_in[R]`` east through tile row R and back west to
``scan_out[R]``. Chains 4 and 5 run through the strip.
