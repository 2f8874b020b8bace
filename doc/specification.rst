Whydah-ECC specification
========================

Whydah-ECC is the Reed-Solomon product-code decoder of a tape drive's read path. It takes one
soft-decision symbol per core clock from the read channel, decodes each row with low-complexity
Chase (LCC) decoding, decodes each column with errors and erasures, and streams the corrected data
bytes to the host buffer over AXI4-Stream. It is one flat block on IHP SG13G2 with 15 SRAM macros
and about 50,000 placed standard cells (49,612 in run 14), running at 115.2 MHz, which is 1.25 times the
read channel's 92.16 Msymbol/s.

What is seen at the ports and registers is given in *Whydah-ECC interface*. This document
describes how the block produces it. The bit-exact reference model in ``model/`` implements every
rule below, and where this text and the model disagree, the model is the one to fix.

Codes
-----

Symbols are bytes of GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = 0x02. A data set is 32 rows of 240 symbols.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - code
     - parameters
     - symbol order
   * - row
     - RS(240,228), t = 6
     - symbol i (0 is received first) is the coefficient of x^(239-i), locator alpha^(239-i)
   * - column
     - RS(32,26), 6 erasures
     - row r is the coefficient of x^(31-r), locator alpha^(31-r)

Both codes are systematic with the parity at the end and the generator roots alpha^1 to
alpha^(n-k). The syndromes are S_j = r(alpha^j), and error values follow Forney's formula for
these roots, e = Omega(X^-1) / Lambda'(X^-1) with Omega = S(x) Lambda(x) mod x^(n-k) and
S(x) = S_1 + S_2 x + ... A set is encoded column first over the 26 x 228 data bytes, then row by
row over all 32 rows. Because both codes are linear, the row-parity columns 228 to 239 are column
codewords as well. Rows 0 to 25 and columns 0 to 227 carry data, so a set delivers 5,928 bytes in
1,482 beats of 32 bits.

LCC decoding is described in *Efficient VLSI Architectures for Algebraic Soft-decision Decoding of
Reed-Solomon Codes* (J. Zhu, doctoral thesis, Case Western Reserve University, 2011). We use its
test-vector scheme, in which each test vector's syndromes are derived from the previous one's, but
solve each test vector with a syndrome decoder. The interpolation decoders of that work are
background only.

Data flow
---------

A set arrives as 7,680 symbols, row by row, and every unit is sized to take one set per 7,680
cycles at one symbol a cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - rc_frontend
     - input flops, symbol and row counters, marker checks, pair allocation
   * - row_syndrome
     - the 12 row syndromes by Horner's rule, one symbol a cycle
   * - lrp_sort
     - the three least reliable positions with their hard and second symbols, reliability and locator
   * - row_buffer
     - three row slots in rotation (filling, decoding, draining)
   * - pattern_update
     - syndromes of the eight test patterns, each from the previous one
   * - kes_ibm
     - inversionless Berlekamp-Massey, one iteration a cycle
   * - chien_lanes
     - Chien search of each candidate in CHIEN_LANES lanes, with its roots and root count
   * - candidate_select
     - metric of each candidate and the winner, failed rows flagged
   * - row_forney
     - Omega and serial Forney for the winner, corrections written to the decoding slot
   * - row_drain
     - decided row to the data pair, the reliability bank and the column syndromes
   * - col_syndrome
     - column syndromes by read-modify-write on the ping-pong bank
   * - col_decoder
     - erasure choice, erasure locator, Forney syndromes, solver, Chien, Forney, read-modify-write
   * - set_bank
     - the eight 512x64 macros, their client muxes and read registers, the states of the three pairs
   * - axis_out
     - draining-set reader, 64 to 32 bit unpacking, status sideband, skid buffer
   * - csr_bridge
     - register port handshake, synchronizers, register file and counters

A row fills a slot of the row buffer in 240 symbols while its syndromes and least reliable
positions are computed on the fly. It is decoded in place within the next 240 cycles and then
drained, one symbol a cycle, into its data pair, the reliability bank and the column syndromes.
A slot is refilled only after it has drained, so each row must be decided within 240 cycles of
its last symbol. Gaps in rc_valid only stretch the row time.

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 34 44

   * - instance
     - macro
     - contents
   * - u_data0 to u_data5
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - three data pairs, pair p in u_data(2p) (rows 0 to 15) and u_data(2p+1) (rows 16 to 31)
   * - u_rel0, u_rel1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4-bit reliabilities of the filling and the correcting set, transposed
   * - u_csyn_lo0, u_csyn_lo1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - column syndromes S1 to S4, one bank per set
   * - u_csyn_hi0, u_csyn_hi1
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - column syndromes S5 and S6
   * - u_rowbuf0 to u_rowbuf2
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - rows in flight, symbol in bits [7:0] and reliability in bits [11:8]

Row r, column j of a pair is at address (r mod 16) x 30 + (j div 8), byte j mod 8. The
reliability banks hold word (r div 16) x 240 + j with row r in nibble r mod 16, so col_decoder
reads the 32 reliabilities of a column in two reads. They are written one nibble a cycle under a
bit mask. The column-syndrome bank of a set holds column j at address j. Each drained symbol
updates S_k to S_k alpha^k + c_r, and row 0 writes its symbol without reading, so a bank needs no
clearing. Every macro read is registered beside the macro, and read data is available two cycles
after the request.

Row decoding
------------

Test patterns
~~~~~~~~~~~~~

The three least reliable positions (LRPs) of a row are its three symbols of lowest reliability,
ties going to the lower symbol index. LRP0 is the least reliable. Test pattern k (0 to 7) uses the
second choice at LRP j when bit j of k is set and the hard decision elsewhere, so pattern 0 is the
hard decision. The patterns are processed in Gray order 0, 1, 3, 2, 6, 7, 5, 4, so that each
differs from the previous one in one LRP and its syndromes are updated by adding
(hard XOR second) X^j to S_j, where X is that LRP's locator. A flip whose second choice equals
the hard decision adds nothing but still counts as a flipped position below.

Key equation
~~~~~~~~~~~~

Each pattern's 12 syndromes go through the inversionless Berlekamp-Massey algorithm, one
iteration a cycle. With Lambda = B = 1, gamma = 1, L = 0 and S_i = 0 for i < 1, iteration
r = 0 to 11 computes::

    delta  = sum over i = 0..6 of Lambda_i S_(r+1-i)
    Lambda = gamma Lambda + delta x B
    if delta != 0 and 2L <= r:  B = previous Lambda, gamma = delta, L = r + 1 - L
    else:                       B = x B

Lambda and B keep seven coefficients (degree 0 to 6). The result is a nonzero multiple of the
usual locator, so its roots and the Forney values do not depend on the scale. Dropping the
terms of degree 7 and more only changes Lambda once L exceeds 6, and such a candidate fails
anyway.

Candidates and metric
~~~~~~~~~~~~~~~~~~~~~

The Chien search evaluates Lambda at X^-1 = alpha^(i+16) for the 240 symbol indices i. A candidate
is valid when L <= 6 and the number of roots equals L, where L is the solver's length register.
The degree of Lambda never exceeds L, so a valid candidate also has degree L, and its corrections
give a codeword.

The metric of a valid candidate is the sum of the reliabilities over the union of its flipped
positions and its roots, each position counted once. The lowest metric wins, and ties go to the
lower pattern index. A row whose eight candidates all fail is flagged as failed and stored as its
hard decisions.

The union over-counts a flip that the decoder undoes, because that position ends at its hard
decision and costs nothing. The pattern without that flip reaches the same codeword with an exact
score, so the minimum over the patterns is still the true cost of the best codeword, and no
Forney pass per candidate is needed. A flipped position that is also a root with a third symbol
really does change, and it must be counted. Scoring such a position as zero lets a more distant
codeword win unflagged.

For example, take LRP0 at symbol 17 (reliability 1), LRP1 at symbol 140 (reliability 2) and LRP2 at
symbol 203 (reliability 3), with wrong hard decisions at symbols 17, 58 (reliability 6) and 96
(reliability 7), where the second choice at 17 is right.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - pattern
     - roots
     - union
     - metric
   * - 0
     - 17, 58, 96
     - 17, 58, 96
     - 14, the winner
   * - 1
     - 58, 96
     - 17, 58, 96
     - 14, same codeword, loses the tie
   * - 2
     - 17, 58, 96, 140
     - 17, 58, 96, 140
     - 16, the flip at 140 is undone and over-counted
   * - 3
     - 58, 96, 140
     - 17, 58, 96, 140
     - 16

Patterns 4 to 7 also flip symbol 203 and score 17 or 19.

Corrections
~~~~~~~~~~~

For every position in the winner's union, the new symbol is the test-pattern symbol XOR the Forney
error value, which is 0 at a flipped position that is not a root. Up to nine symbols (six roots
and three flips) can change, and only those that differ from the stored hard decision are written.
A row is corrected when at least one symbol changed. With ROW_CORRECT low the decision, the failed
flag and the winning pattern are still produced, but nothing is written.

Row schedule
~~~~~~~~~~~~

CHIEN_LANES is set to 15, the smallest allowed value, because the first synthesis already came
out above the planned cell count. A Chien pass then takes 240 / 15 = 16 cycles, and the solver of
the next pattern (12 iterations plus loading, 14 cycles) runs alongside it. The first column
below is the schedule when the Chien search never holds. The search holds one cycle for each extra
pair of roots in a lane group, and the second column is the worst case seen on the row decoder's
unit bench: a stress row with six roots in one lane group of every candidate. Rows from the model
(500 of each kind) were all decided within 214 cycles.

.. list-table:: Row schedule for 15 lanes
   :header-rows: 1
   :widths: 55 20 25

   * - step
     - cycles after the last symbol
     - worst seen
   * - syndromes and LRPs final
     - 2
     - 2
   * - pattern 0 solved
     - 3 to 16
     - 3 to 16
   * - eight Chien passes of 16 cycles, the next pattern solved alongside
     - 17 to 144
     - 17 to 161
   * - last metric, selection
     - 145 to 150
     - up to 166
   * - Omega, then up to six serial Forney evaluations of 8 cycles
     - 151 to 204
     - up to 220
   * - up to nine corrections written to the slot, last write
     - 205
     - 221
   * - decision done (dec_done)
     - 206
     - 222

This leaves 18 cycles before the 240-cycle deadline in the worst case seen. The root reliabilities for the metric are
read from the decoding slot, whose two ports are free while the row is decoded.

CHIEN_LANES must divide 240, and the accepted range is 12 to 24. Only the Chien phase depends on
it. A new pass starts every max(240 / CHIEN_LANES, 14) cycles, so at 20 and 24 lanes the solver
sets the pace rather than the pass. The steps after the Chien phase take 74 cycles.

.. list-table:: Lane choices
   :header-rows: 1
   :widths: 12 14 18 20 20 16

   * - lanes
     - Chien pass
     - pattern interval
     - Chien phase ends
     - corrections end
     - margin
   * - 12
     - 20
     - 20
     - 176
     - 250
     - -10
   * - 15
     - 16
     - 16
     - 144
     - 218
     - 22
   * - 16
     - 15
     - 15
     - 136
     - 210
     - 30
   * - 20
     - 12
     - 14
     - 126
     - 200
     - 40
   * - 24
     - 10
     - 14
     - 124
     - 198
     - 42

At 12 lanes a winning eighth candidate with six errors finishes its corrections at cycle 250, past
the deadline, so 15, 16, 20 and 24 are the allowed values. A Chien lane costs about 138 cells in
the first synthesis, so the lane count moves the block's size by little. The row decoder
asserts in every simulation that each row is decided within 240 cycles of its last symbol.

Column decoding
---------------

The column pass covers the 228 data columns of the correcting set once row 31 of that set has
drained and col_decoder is idle. Each column is decoded from its syndromes S1 to S6, the 32-bit
row-failed map of the set and the 32 reliabilities of the column.

Erasures
~~~~~~~~

The erasures of a column are chosen in two phases. The base revision (whydah_ecc) and the ECO
revision (whydah_ecc_eco) differ only in the second.

Phase one takes the flagged rows. With six or fewer, every flagged row is erased. With more than
six, the five whose symbols in this column have the lowest reliability are erased, ties going to
the lower row, and the sixth syndrome is left as a check. Six erasures would use every syndrome,
so a wrong symbol in a seventh flagged row would be spread over six correct bytes without any sign.

Phase two is empty in the base revision. In the ECO revision (ECO 1) it adds the unflagged rows
whose symbol in this column has a reliability of 0 or 1, in row order, until six erasures are
reached in all. Reliabilities 0 and 1 rank the same, so a row at 1 is taken ahead of a later row at
0, and rows beyond the sixth erasure are left out. The reliability is the one that came with the
symbol from the read channel and is kept in the reliability bank, also where the row pass changed
the symbol. Phase two adds nothing when more than six rows are flagged, because the flagged rows
come first and the sixth syndrome must stay a check (SR-3 in *Whydah-ECC design review*). With e
erasures, a column still corrects up to (6 - e) / 2 errors elsewhere (rounded down), and six
erasures leave no syndrome to check the result, just as six flagged rows do in the base revision.

.. list-table:: Erasures of one column in each revision
   :header-rows: 1
   :widths: 22 30 24 24

   * - flagged rows
     - unflagged rows at reliability 0 or 1 (row: reliability)
     - base revision
     - ECO revision
   * - none
     - 3: 1, 8: 0, 12: 1, 20: 1
     - none
     - 3, 8, 12, 20
   * - 4, 17
     - 3: 1, 9: 1, 10: 1, 14: 1, 20: 0, 25: 0
     - 4, 17
     - 3, 4, 9, 10, 14, 17
   * - 0, 9, 14, 23, 31
     - 2: 0, 6: 1
     - 0, 9, 14, 23, 31
     - 0, 2, 9, 14, 23, 31
   * - 2, 6, 11, 19, 22, 26, 30
     - 5: 1
     - the five least reliable flagged rows
     - the same five

With wrong symbols in rows 3, 8, 12 and 20 of the first column, the base revision sees four errors,
one more than six syndromes correct, and fails the column, while the ECO revision corrects all four
as erasures. In the second, rows 20 and 25 are not erased although their reliability is lower,
because six erasures are reached first. In the third, one syndrome is left beside the five flagged
rows, so a single wrong symbol in row 2 fails the column in the base revision, while the ECO
revision erases it and corrects the column. In the last, with flagged reliabilities 3, 1, 5, 2, 12,
4 and 11 in rows 2 to 30, rows 22 and 30 are left unerased in both revisions. A wrong symbol in row
30 then fails the column and nothing is written, while erasing row 5 in place of the check would
have spread that error over six bytes.

Decoding
~~~~~~~~

With e erasures, the erasure locator Gamma(x) is the product of (1 + Y x) over the erased rows'
locators Y, built by direct multiplication, one factor a cycle. The Forney syndromes are the
coefficients of x^e to x^5 of S(x) Gamma(x). The same inversionless solver runs over these 6 - e
values and gives an error locator with length L. The errata locator is its product with Gamma, and
the Chien search covers the 32 rows. A column fails when 2L > 6 - e, or when the errata locator's
root count differs from e + L. With five erasures above six flagged rows, the first condition is
exactly the check on the sixth syndrome.

Error values come from Forney's formula with Omega = S(x) times the errata locator mod x^6.
Corrections are read-modify-write under a byte mask, only in rows 0 to 25, and only where the
error value is nonzero. A column is corrected when at least one byte was written. Errors found in
rows 26 to 31 are not written. A failed column writes nothing and sets its bit in the set's
228-bit column-failed map, which follows the set to axis_out. A column can fail because of errors
in rows that passed the row pass, so the map is independent of the row flags. A column with no
erasures and zero syndromes needs no work.

Column-pass schedule
~~~~~~~~~~~~~~~~~~~~

col_decoder is a pipeline whose stages each take at most 24 cycles a column.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work for one column
   * - 1
     - read the syndromes (one read) and the reliabilities (two reads), choose the erasures
   * - 2
     - erasure locator, one factor a cycle, and the Forney syndromes
   * - 3
     - solver over the Forney syndromes, errata locator and Omega
   * - 4
     - Chien search over the 32 rows
   * - 5
     - Forney values, then a read and a write of the data word of each corrected row

A pass of 228 columns ends about 228 x 24 + 4 x 24 = 5,568 cycles after it starts (estimate,
taken as 5,600), well inside the 7,680 cycles between sets. The correcting pair has no other
client during the pass, so the read-modify-writes never wait.

Sets
----

Pair states
~~~~~~~~~~~

Each data pair holds one set and has its own state, so the pairs pass sets along without a
common rotation.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - state
     - code
     - left when
   * - free
     - 0
     - a set marker is accepted, and the pair becomes filling
   * - filling
     - 1
     - row 31 has drained (full), or the set is dropped (free)
   * - full
     - 2
     - col_decoder is idle, and the column pass starts (correcting)
   * - correcting
     - 3
     - the pass ends (corrected)
   * - corrected
     - 4
     - axis_out is idle and this is the oldest corrected set (draining)
   * - draining
     - 5
     - the last beat is accepted on m_axis (free)

A decided row drains 240 cycles after its decoding started, whether or not more input follows. A full set starts its
column pass as soon as col_decoder is idle, and a corrected set starts draining as soon as
axis_out is idle, so the last set of a transfer leaves without waiting for another.

This bounds the time from a set's last symbol to its first beat when m_axis_tready is high and no
earlier set waits to drain. Row 31 is decided within 240 cycles of that symbol (Row schedule) and
drains in the next 240. col_decoder is idle by then, because the previous set's last symbol came at
least 7,680 cycles earlier, so the column pass starts at once and ends within 5,600 cycles
(Column-pass schedule). axis_out is idle as well, since the previous set's 1,482 beats left at one
a cycle, and the set starts to drain at once. The input and output registers, the macro reads and
the hand-overs between units add 15 cycles. This gives 240 + 240 + 5,600 + 15 = 6,095 cycles,
which *Whydah-ECC interface* (Output stream) rounds up to 6,100.

The reliability banks and the column-syndrome banks belong to the filling and the correcting set,
and they swap when a full set starts its column pass. Row 0 of a set therefore does not start
draining while another set is full, because that set still owns the filling bank. At the full
input rate this wait lasts only until col_decoder picks up the full set, since the pass before it
ended about 2,000 cycles earlier.

Markers and drops
~~~~~~~~~~~~~~~~~

rc_frontend counts symbols (0 to 239) and rows (0 to 31) and checks the markers against the
counts rather than trusting them. Every accepted row is exactly 240 symbols and every accepted set
exactly 32 rows. A row marker at any other count, a missing row marker, or a set marker inside a
set drops the set in progress at once. Its row slots are marked discarded, its decoding and
draining stop, its data pair becomes free and the drop is counted. A set marker that drops a set
starts the next set with that same symbol, and the dropped set's pair counts as free for it, so a
damaged set never costs the one after it. After any other drop, input is ignored until the next set
marker. Sets that were already complete are not touched. Rows of the dropped set that
were decided before the drop have already counted. The outcome of each marker case is tabulated in
*Whydah-ECC interface*.

A set marker that finds no free pair drops the new set and leaves the sets in flight intact. This
happens only when the host holds m_axis_tready low for long enough that the draining set cannot
finish, because at the full rate one pair is filling, one is correcting and one is draining or
free.

Resets
------

Each clock domain has its own reset synchronizer, and neither reset changes the other domain's
registers. All control and status registers live in the core domain.

A core reset alone returns the core to its reset state. Every row and set in flight is discarded,
every pair becomes free, m_axis_tvalid is held low and the rc inputs are ignored until the reset
ends. The register port serves no request while the core is in reset. The reg side owns the
request to the core, so a request that the core has not acknowledged stays raised, is carried out
after the reset on the reset state, and is acknowledged once.

The flops that carry an access across a reset have no reset: the request synchronizer, the held
request, the read-data register, the pending stages and the acknowledge flop. Nothing that a reset
clears asynchronously reaches their enables, so each side sees its own reset through a two-flop
sample of it (u_core_reset_sample, u_reg_reset_sample). The core carries out an access on one
core_clk edge and decides its acknowledge three cycles later, from the samples of the reset taken
at the serving edge and at the next one, and from the core reset itself at the acknowledging edge,
which can only withhold it. A reset that asserts before the acknowledging edge withholds the
acknowledge, and the access is carried out again once the reset has ended, on the reset state. A
reset that asserts close enough to the access to touch its read data or its write is always low
at the next edge, so its sample withholds the acknowledge however short the reset is. A reset that
asserts after the acknowledging edge leaves the access acknowledged and never repeated. It took
effect before the reset, a read returns the value from before the reset, and csr_ack can arrive
during the reset or after it. A reset that asserts within a flop's setup and hold window of the
acknowledging edge gives one outcome or the other, decided in the one acknowledge flop. For
example, a read of ROWS_FAILED carried out 2.5 core cycles before a core reset is carried out
again after it and returns 0, and one carried out 3.5 cycles before it returns the count from
before the reset.

The reg side's held request (write, address and write data) has no reset either, so that the
access in flight is carried out as requested or not at all. It loads only on a decision of the reg
side's handshake flops, which see reg_rst_n only through their sample. The reg side takes a
request at the first rising edge of reg_clk that samples csr_req high while it is idle, and raises
its request level to the core two reg_clk edges later. The level that crosses (req_level_q) has an
asynchronous reset besides: it clears at once when reg_rst_n asserts, and rises only if the reset
is released at that edge. The reg side's own copy of it (req_busy_q), which decides when the held
request may load again, clears only through the sample. A request raised together with a reg reset,
or met by one before its level rises, is therefore never passed to the core. The core's
synchronizer passes the level in two core_clk edges, and the core carries out the access on the
third core_clk edge after the level rises. These registers are read only while the synchronized
request is high.

Power-up needs no clock. The flops without reset start at any value, and either clock may stay
stopped while its domain is in reset. Neither level that crosses can then rise from that state:
the request level is held low by the reg reset, and the acknowledge rises only with the core reset
released. Each reset pin reaches the block through reset_sync, whose flops the pin clears at once,
so a domain's reset stays low for the first two edges of its clock whatever came before. The
samples and the other handshake flops take a known state in those two edges and the next two. An
access that the core makes from its power-up state can only fall in its first two edges, while the
core reset holds every register that an access changes, and it is never acknowledged. A request
that stands when core_clk starts is carried out once, after the core reset ends.

A register-port reset alone returns the reg side to idle and drops csr_ack and the request level
at once. The handshake flops return to idle within three reg_clk edges. The core completes an
access that its synchronizer had already taken, and the first request after the reset is passed
to the core only after the core's acknowledge has been seen low. Data flow through the core
continues unchanged.

``scripts/reset_enables.py`` holds the RTL to this rule. It walks the enable, synchronous reset,
clock-gate enable and data cones of every flop without reset back to flops and ports, and fails on
one that reaches a flop with an asynchronous reset or a reset port. The read-data register's data,
the first stage of each reset sample and the first stage of the request synchronizer are walked for
their enables alone, and the acknowledge flop's data may reach the core reset and nothing else
that a reset clears. The check does not tell whether the core reset enters the acknowledge as a
term of its rise or of its hold; the power-up runs (``scripts/powerup.sh``) and the bench's
core-reset runs stand for that. ``tests/reset_enables_test.sh`` shows the check failing on three
patched copies.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - clock
     - func
     - shift
     - use
   * - core_clk
     - 115.2 MHz (8.68 ns)
     - 40 ns
     - every unit, all registers
   * - reg_clk
     - 25 MHz (40 ns)
     - 40 ns
     - reg side of csr_bridge only

The clocks are asynchronous to each other, and only the two-flop synchronizers of csr_bridge cross
between them. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes, with 5% OCV.
Setup is closed at the slow corner (1.08 V, 125 C), hold at the slow and fast corners. In shift
mode (scan_en = 1, test_mode = 1) eight chains of sg13g2_sdfrbpq_1 flops run, seven on core_clk
and one on reg_clk, and each reset pin bypasses its synchronizer. Clock gates are sg13g2_slgcp_1
with the test enable on scan_en.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 16 34 50

   * - edge
     - ports
     - budget
   * - west
     - rc_*
     - 3.5 ns input delay
   * - east
     - m_axis_*
     - 4.3 ns input and output delay
   * - north
     - csr_*
     - 18 ns input and output delay on reg_clk
   * - north
     - core_clk, reg_clk, core_rst_n, reg_rst_n
     - clock and reset entry
   * - south
     - scan_*, scan_en, test_mode
     - static in each mode

Every input is registered in the first flop it reaches and every output comes from a flop. The
east budget leaves about 4 ns inside the block, so m_axis_tready only enables the two-entry skid
buffer.

Size
----

The frozen RTL synthesizes to 38,937 standard cells and places as 49,612, fill and decap aside
(run 14), so the block is planned at about 39,000 synthesized and 50,000 placed cells. The first
plan of about 30,000 placed cells, 26,700 of them from synthesis, was estimated unit by unit
before the RTL was written. Nothing was added or cut to move either count.

.. list-table:: Synthesized cells by unit (run 14)
   :header-rows: 1
   :widths: 52 24 24

   * - unit
     - cells
     - flops
   * - rc_frontend
     - 201
     - 74
   * - row_syndrome
     - 671
     - 96
   * - lrp_sort
     - 744
     - 227
   * - pattern_update
     - 718
     - 115
   * - kes_ibm
     - 5,636
     - 222
   * - chien_lanes (15 lanes)
     - 2,394
     - 84
   * - candidate_select
     - 1,775
     - 511
   * - row_forney
     - 1,718
     - 93
   * - row decoder control
     - 128
     - 66
   * - row_buffer
     - 966
     - 65
   * - row_drain
     - 618
     - 142
   * - col_syndrome
     - 940
     - 38
   * - col_decoder
     - 9,355
     - 1,221
   * - set_bank
     - 8,562
     - 905
   * - SRAM wrappers (read registers and their clock gates)
     - 940
     - 822
   * - axis_out
     - 1,696
     - 211
   * - csr_bridge
     - 1,852
     - 259
   * - reset synchronizers and top level
     - 23
     - 4
   * - total
     - 38,937
     - 5,155

The column side (col_decoder and col_syndrome, 10,295 cells) and the banks (set_bank and the
read registers in the SRAM wrappers, 9,502) are each about twice their first estimates of 5,600
and 4,500. The synthesized count holds 4,162 buffers and 39 tie cells from ABC. The floorplan
stage removes those buffers, since repair later buffers the placed nets, and gives almost every
tied pin a tie cell of its own.

.. list-table:: Placed cells by source (run 14's final database, ``make cell-sources``)
   :header-rows: 1
   :widths: 34 14 52

   * - source
     - cells
     - contents
   * - synthesis
     - 34,736
     - logic, 5,155 scan flops and 94 clock gates, without ABC's buffers and ties
   * - constant ties
     - 2,411
     - almost one a tied pin, 2,320 of them on SRAM pins, most of those BIST inputs
   * - fan-out repair
     - 4,792
     - buffers for IHP's fan-out limit of 8
   * - wire, slew and capacitance repair
     - 3,737
     - buffers on long nets
   * - setup and hold repair
     - 226
     -
   * - port buffers
     - 159
     - one for every port but the two clocks
   * - SRAM hold delays
     - 1,236
     - one for each group of up to four SRAM input pins
   * - clock tree
     - 1,985
     - trunk, taps and leaves, and 306 cells that balance the taps and gates
   * - antenna diodes
     - 330
     -
   * - total
     - 49,612
     -

Sign-off allows the synthesized netlist, buffers and ties aside, 1.5 times the locked size of
30,000 cells, which is 45,000 cells against 34,736 in run 14.

Floorplan
---------

The macro sizes come from the IHP SRAM LEF views.

.. list-table::
   :header-rows: 1
   :widths: 38 10 26 26

   * - macro
     - count
     - size (um)
     - area (um2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - 150,102
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - 96,267
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 5
     - 419.95 x 136.97
     - 57,521

The macros cover 1.681 mm2. With an estimated 0.50 mm2 of placed cells and 46% utilization
(cells and macros over the core), the core is 4.74 mm2, which as a 3:2 rectangle is about
2,670 by 1,780 um. The outline is fixed at RTL freeze.

The 15 macros need 9.78 mm of row length, more than two rows across the core can hold. They stand
in two back-to-back pairs of rows, and every macro's pins face one of three logic bands. MX rows
are mirrored so that their pins face north.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - band or row (south to north)
     - y (um)
     - contents
   * - band S
     - 0 to 330
     - col_syndrome, col_decoder, u_csyn_hi0 and u_csyn_hi1 (MX) on the south edge, scan pins
   * - row 4 (R0, pins south)
     - 330 to 521
     - u_rel1, u_csyn_lo0, u_csyn_lo1
   * - row 3 (MX, pins north)
     - 531 to 722
     - u_rowbuf0 to u_rowbuf2 (west), u_rel0 (east)
   * - band M
     - 722 to 1058
     - rc_frontend (west), row decoder, row_drain, bank logic of u_data3 to u_data5, axis_out (east)
   * - row 2 (R0, pins south)
     - 1058 to 1249
     - u_data3 to u_data5
   * - row 1 (MX, pins north)
     - 1259 to 1450
     - u_data0 to u_data2
   * - band N
     - 1450 to 1780
     - bank logic of u_data0 to u_data2, csr_bridge, clock entry

As placed (run 14), the synthesized cells with their scan flops, SRAM hold delay cells and ties
take 0.646 mm2 at the floorplan, more than the 0.50 mm2 estimate, so the 46% outline grows to a
core of 2,755.68 by 1,837.08 um (5.06 mm2) in a die of 2,790.24 by 1,859.76 um. The macro rows
then lie at these heights, with the bands between them as in the table above.

.. list-table:: Macro rows as placed
   :header-rows: 1
   :widths: 30 20 50

   * - row
     - y (um)
     - macros, west to east
   * - south edge (MX)
     - 11.3 to 148.3
     - u_csyn_hi0, u_csyn_hi1
   * - row 4 (R0)
     - 362.9 to 554.2
     - u_rel1, u_csyn_lo0, u_csyn_lo1
   * - row 3 (MX)
     - 563.2 to 754.6
     - u_rowbuf0, u_rowbuf1, u_rowbuf2, u_rel0
   * - row 2 (R0)
     - 1,103.8 to 1,295.1
     - u_data3, u_data4, u_data5
   * - row 1 (MX)
     - 1,307.9 to 1,499.2
     - u_data0, u_data1, u_data2

Each u_csyn_lo faces its u_csyn_hi across col_syndrome and col_decoder in band S. The gaps of
the north pair line up through both rows and carry the client buses and read data between bands
N and M. Bank muxes and read registers are placed in the band each macro faces, within 100 um of
its pins.

No vertical routing layer crosses a macro, because the SRAMs block Metal1 to Metal4 and Metal5
runs horizontally. Every vertical wire between band N and the bands below therefore runs in the
two gaps of the data rows or beside them at the core edges. These four channels are placement
blockages over the height of rows 1 and 2, so they carry wires only. With cells in them, global
route sent a clock leaf around the whole data row (run 12).

.. list-table:: Row fit
   :header-rows: 1
   :widths: 14 22 18 22 24

   * - row
     - macros (um)
     - gaps
     - margin at 2,670 um
     - margin at 2,477 um
   * - 1 and 2
     - 2,353.4
     - 2 x 100 um
     - 116
     - 3 with 60 um gaps
   * - 3
     - 2,044.3
     - 3 x 100 um
     - 326
     - 132
   * - 4
     - 2,190.1
     - 2 x 100 um
     - 280
     - 86

The last column is the core width if the cells come in at 0.2 mm2, where the data rows still fit
with 60 um gaps. The floorplan script checks that each row and its gaps fit the core width.

RTL freeze
~~~~~~~~~~

The RTL of commit e07bf43 is frozen, with the outline that the 46% utilization gives it (3:2):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - outline
     - size (um)
     - area (um2)
   * - die
     - 2,790.24 x 1,859.76
     - 5,189,177
   * - core
     - 2,755.68 x 1,837.08, from (17.28, 11.34)
     - 5,062,405

Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

The power grid has Metal1 rails, horizontal Metal5 stripes that also cross the macros' Metal4
supply pins, and vertical TopMetal1 stripes that carry the block's supply pins. TopMetal2 is left
to the chip. Signals route on Metal2 to Metal5. Static IR drop is held to 3% of the supply on each
rail, fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps. *Whydah-ECC
integration notes* (Power) give the chip's strap pitch and the block's share of the chip's drop.

Every SRAM input net gets a delay cell (sg13g2_dlygate4sd3_1, 0.66 ns at the slow corner) for each
group of up to four of its pins on a macro, 1,236 in all, because the macro hold times of 0.85 to
1.05 ns at the slow corner exceed a flop's clock-to-output. The delay cells are placed in the rows
just beyond the read registers, each under the first pin it drives, and their nets to the SRAM
pins are kept from the resizer. A reliability nibble reaches 16 pins across its macro, which one
delay cell cannot drive within the slew limit.

Spare cells
~~~~~~~~~~~

From release 1.1 the base carries spare cells, so that a later functional change can be made in
the metal and via layers alone. They are placed after detailed placement in free sites, fixed,
with no other cell moved. Each of the 16 clusters holds a standard mix of 26 cells and 7 tie cells:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - purpose
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 4 each
     - small logic
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_inv_1, sg13g2_mux2_1
     - 2 each
     - small logic
   * - sg13g2_xor2_1
     - 1
     - parity and compare
   * - sg13g2_buf_4
     - 2
     - long connections
   * - sg13g2_dlygate4sd3_1
     - 2
     - hold
   * - sg13g2_sdfrbpq_1
     - 1
     - a new register
   * - sg13g2_antennanp
     - 4
     - antenna diodes beside the spare inputs

Two clusters beside col_decoder's erasure choice carry in addition the types of ECO 1's gate-level
patch, twice over: 32 mux2_1, 32 nor4_1, 15 or4_1, 15 a22oi_1, 2 nor2b_1, 2 inv_1, 1 nand2b_1
and 2 buf_4 each. One cluster stands beside col_decoder, one beside csr_bridge's registers, and
twelve on a 4 by 3 grid over the standard-cell area. Every cluster keeps 30 um from the lines
between the pins of the paths below 0.5 ns at placement and of set_bank's read selects into
u_axis_out, and 100 um from the channels beside the data macros.

The spares' inputs are tied through tie cells, their outputs are left open, and the flops' clock
pins are tied low, so they are no sink of the clock tree and stand on no scan chain. Their names
begin with ``spare_``. Repair, resizing and buffer removal leave them alone (dont_touch). In run
26 the 16 clusters hold 818 cells and 9,054 um2, and raise the utilization from 47.757% to
47.936% on the frozen outline.

A metal-only ECO takes a spare by moving its inputs from the tie nets to the patch's nets and
clearing its dont_touch, and routes only the nets whose pins changed. A net that the patch loads
beyond the fan-out limit of 8 is split over spare buf_4, with its most critical loads kept on the
driver, and a spare diode goes on a patch net whose gate breaks the antenna ratio. ECO 1 made so
on base 1.1 takes 74 spares (run 28). That uses up the four buf_4 of the cluster beside the
erasure choice's pointer and the two mux2_1 of grid12, and leaves 38 mux2_1, 47 nor4_1, 15 or4_1,
30 a22oi_1 and 2 nor2b_1 in the two erasure clusters for a second change.

Clocking
--------

core_clk enters at the middle of the north edge. A placed trunk of sized buffers on Metal4 and
Metal5, under a double-width rule, runs down through the gaps of the macro rows into bands M and S
with taps in each band, and clock tree synthesis builds only the leaves below the taps. The longest
route, to the far corners of band S, is about 3.6 mm (estimate). Stock buffering every 200 um
over that distance would take about 3.3 ns, so the trunk is designed by script.

Insertion delay must stay within 3.0 ns and skew within 0.6 ns over every core_clk sink, SRAM
clock pins included, so that timing balances with the read-channel and host-buffer neighbours.
The SRAM clock pins hang on short branches and lead their read registers by about 0.3 ns, but
stand no more than 0.4 ns ahead of the latest register, so that they stay within that window. This helps the 6.4 to 6.6 ns macro read, which leaves about 1.3 ns for the wire to
the read register, and costs nothing on the delayed SRAM inputs. reg_clk drives only csr_bridge's
reg-side flops in band N.

A gate tap drives clock gates within 150 um of each other only, so that no gate hangs at the end
of a long wire. A clock gate (sg13g2_slgcp_1, a single weak size) with three to eight registers
drives them through a buffer of its own, and one with more gets a tree of its own. A leaf of
col_decoder or csr_bridge carries at most six registers, which leaves two places under the
fan-out limit of 8 for the flops of an ECO.

The main timing risk is the solver iteration, which chains a general multiplier, a seven-term XOR
tree, the fan-out of delta to every coefficient slice and a second multiplier, about 6.5 ns at the
slow corner before wire (estimate). If placed timing misses, two test patterns are interleaved
through a two-stage solver. That keeps one iteration a cycle overall and adds registers but no
multipliers.

Implementation stages
---------------------

The flow runs synthesis in OpenROAD-flow-scripts and then our own stages: floorplan with the
SRAM hold delays and scan flops, power grid, global placement with the read registers and hold
delays at their SRAM pins and scan stitching, repair and detailed placement, the clock tree,
global route, detailed route, a post-route stage, and fill. Global route runs in three sessions:
functional repair, hold repair in shift mode with the shift constraints (scan_in is held low in
functional mode, so its hold is seen only there), and a functional timing report. Placement, the
clock tree and global route estimate wires with resistance and capacitance fitted to the kit's
extraction. The post-route stage extracts the routed database as sign-off does, balances the
clock on the extracted tree (delay cells of the tree swapped for faster or slower ones, a clock
buffer upsized, or a buffer added ahead of an SRAM's clock branch, until every sink of core_clk
arrives within 0.5 ns), repairs setup and hold in both modes by resizing, reroutes the nets that
changed, repairs antennas and fills. The two functional ECOs use the same stage with their edits
and leave the clock tree as it is; in their edit session the new nets are repaired to the flow's
slew target of 0.8 ns and buffered for setup while every other net is held.

ECO revisions
-------------

Two functional ECOs follow netlist freeze, each as a script on the routed database with the clock
tree frozen and at most 300 existing instances moved. Their RTL, model, case and bench changes are
the patches ``eco/eco1.patch`` and ``eco/eco2.patch``, and the frozen sources stay as they are.
``make eco1-src`` applies ECO 1 to a copy of the committed sources in ``build/eco1``, and ``make
eco2-src`` applies both in ``build/eco2``, which is the ECO revision. A patch that needs fuzz or an
offset stops the build. Each copy writes its own cases with its own model and has a design.json
that names the copy, and ``signoff/whydah_ecc_eco1.toml`` and ``signoff/whydah_ecc_eco.toml`` judge
them with the block's limits.

ECO 1 is the erasure rule above. It changes one signal in col_erasure, the candidate mask of phase
two, and adds no register, because every reliability it needs is already loaded in stage 1. The
scan has seven slots of two cycles (slot cycles 8 to 20), which is enough for six erasures and the
empty slot that ends phase one. Above six flagged rows the threshold search moves the scan to five
slots (12 to 20), and phase one fills all five, so phase two never starts there and the check
stays without any further logic.

ECO 2 is the row-pattern counter ROWS_PATTERN at 0x0B, a saturating 16-bit count of rows decided by
a test pattern other than 0, cleared by a read (*Whydah-ECC interface*). The row decoder already
registers the winning pattern with each decision (dec_pattern, 0 for a failed row), and set_bank
turns it into an event next to the other row events. The status counters share one clock enable,
made of any counting event or register access, and every register behind it has its own load
enable. ECO 2 adds its event to that enable and hangs the new counter's flops on the existing
leaves, so the frozen tree needs no new clock gate.

.. list-table:: Registers of the ECO revision
   :header-rows: 1
   :widths: 30 14 28 28

   * - register
     - module
     - clock
     - change
   * - u_csr_bridge.g_pattern_bit[0..15].count_q
     - csr_bridge
     - core_clk through the leaf gates of four counters, below
     - new, the 16 bits of ROWS_PATTERN
   * - u_row_decoder.dec_pattern[2:0]
     - row_decoder
     - core_clk
     - unchanged, loaded in the frozen RTL and now read by set_bank
   * - leaf gates of the seven counters
     - gated_register
     - core_clk
     - enable gains the row-pattern event

.. list-table:: Leaves that take the ROWS_PATTERN bits
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - counter
     - leaf of its bits 0 to 5
     - leaf of its bits 6 to 11
     - leaf of its bits 12 to 15
     - ROWS_PATTERN bits
   * - ROWS_FAILED
     - bit 0
     - bit 1
     - bits 2, 3
     - 0 to 3
   * - ROWS_CORRECTED
     - bit 4
     - bit 5
     - bits 6, 7
     - 4 to 7
   * - COLS_FAILED
     - bit 8
     - bit 9
     - bits 10, 11
     - 8 to 11
   * - COLS_CORRECTED
     - bit 12
     - bit 13
     - bits 14, 15
     - 12 to 15

These leaves then drive 7, 7 and 6 flops, under IHP's fan-out limit of 8. ECO 1 adds no flop, so
the room left on col_decoder's leaves is not used.

Reference model
---------------

``model/`` is a Python 3.11 package without outside dependencies. It provides the product-code
encoder, ``decode_row`` (LCC with every candidate's syndromes, locator, roots and metric),
``decode_columns``, the output beats and ``BlockModel``, which turns a symbol stream into output
sets and counter values. In the ECO copies its switches ``eco_erasure`` and ``eco_counter``
select the erasure rule of ECO 1 and the counter of ECO 2, and the case generator sets those of its
revision. A marker drop can hit the last complete row of a set while it is still being decoded, so
the model gives each row counter as a range in that case. ``python3
model/selftest.py`` checks the model and ends with a pass and fail count. ``python3
model/dump_rows.py FOLDER`` writes hex files of rows and columns with their expected decisions for
unit benches, and ``--help`` gives the format.
