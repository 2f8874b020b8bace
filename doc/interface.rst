Whydah-ECC interface
====================

Whydah-ECC takes soft-decision symbols from the read channel on core_clk, corrects each
32 by 240 data set with the row and column codes, and sends the 26 by 228 data bytes of
every set to the host buffer over AXI4-Stream. A request and acknowledge port on reg_clk
reaches the control and status registers. This document gives what is seen at the ports
and registers, with enough detail to verify the block from them. How the block works
inside is in *Whydah-ECC specification*.

The block ships in two revisions, the base (whydah_ecc) and the ECO revision
(whydah_ecc_eco). Their ports and ID value are the same. They differ in the erasure rule of
the column pass, which can change the data and the column-failed bits on m_axis, and in
register 0x0B. Both are given below, and where nothing is said, the two behave alike.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 115.2 MHz (8.68 ns); 40 ns in scan shift
   * - core_rst_n
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, released inside through a synchronizer
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 25 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     -
     - register port reset, active low, as core_rst_n
   * - rc_valid
     - in
     - 1
     - core_clk
     - a symbol is transferred in this cycle
   * - rc_hard
     - in
     - 8
     - core_clk
     - hard decision
   * - rc_second
     - in
     - 8
     - core_clk
     - second most likely symbol
   * - rc_reliability
     - in
     - 4
     - core_clk
     - reliability of the hard decision, 0 least reliable
   * - rc_row_start
     - in
     - 1
     - core_clk
     - first symbol of a row
   * - rc_set_start
     - in
     - 1
     - core_clk
     - first symbol of a set
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - AXI4-Stream valid
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - AXI4-Stream ready
   * - m_axis_tdata
     - out
     - 32
     - core_clk
     - four data bytes
   * - m_axis_tuser
     - out
     - 8
     - core_clk
     - status of the beat, see below
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - last beat of a set
   * - csr_req
     - in
     - 1
     - reg_clk
     - register access request
   * - csr_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - csr_addr
     - in
     - 6
     - reg_clk
     - word address
   * - csr_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - csr_ack
     - out
     - 1
     - reg_clk
     - access done
   * - csr_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while csr_ack is high
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - test mode: reset pins bypass their synchronizers; 0 in functional mode
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs (chain 7 is on reg_clk)
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs, held at 0 while scan_en is 0

Every input is registered in the first flop it reaches and every functional output comes
straight from a flop.

Code and data conventions
-------------------------

Symbols are bytes of GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and
alpha = 0x02. A set is 32 rows of 240 symbols. Each row is a systematic RS(240,228)
codeword and each column a systematic RS(32,26) codeword, both with generator roots
alpha^1 up to alpha^(n-k). The first symbol of a row is the coefficient of x^239, and row r
of a set is the coefficient of x^(31-r) in each column. Rows 0 to 25 and columns 0 to 227
carry data, the rest is parity.

Read-channel input
------------------

The read channel sends at most one symbol a cycle and cannot be stalled. Gaps in rc_valid
are allowed anywhere. The symbols of a set arrive row by row, in column order. The first
symbol of a set has rc_set_start high, and the first symbol of each later row has
rc_row_start high. rc_row_start is ignored on a symbol that has rc_set_start high, and both
markers are ignored while rc_valid is low.

The block counts symbols and rows itself and checks every marker against its count. A set is
accepted only when it is exactly 32 rows of exactly 240 symbols with markers at the row
starts and nowhere else.

.. list-table:: Marker handling
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - symbol without rc_set_start while no set is in progress (after reset, a drop or a complete set)
     - ignored, not counted
   * - rc_set_start while no set is in progress and a data pair is free
     - a new set starts with this symbol
   * - rc_set_start while no set is in progress and no data pair is free
     - the new set is dropped and SETS_DROP_FULL counts; input is ignored until the next rc_set_start
   * - rc_set_start inside a set
     - the set in progress is dropped and SETS_DROP_MARKER counts; this symbol starts a new set as above, and the dropped set's pair counts as free for it
   * - rc_row_start on a symbol that is not the first of a row
     - the set in progress is dropped and SETS_DROP_MARKER counts; input is ignored until the next rc_set_start
   * - first symbol of rows 1 to 31 without rc_row_start
     - as above

A dropped set leaves the block at once. Its rows still being decoded or drained are
discarded, its data pair is freed and it produces no output beats. Sets that were complete
before the drop are not touched.

A data pair is taken by a set at its first symbol and freed when its last beat has been
accepted on m_axis. A new set takes the free pair with the lowest number, counting the pair of
a set that its own marker drops as free. There are three, so three sets can be in the block at
once. With m_axis_tready high the pairs never run out at the full input rate. If m_axis_tready
is held low long enough, the fourth set to start finds no free pair and is dropped. Whether a
pair that is freed in the same cycle as a set marker is registered can take that set is not
specified.

Output stream
-------------

Each set produces 1,482 beats: rows 0 to 25 in order, 57 beats a row, with columns 4b to
4b+3 of the row in beat b. Byte lane k (m_axis_tdata[8k+7:8k]) carries column 4b+k.
m_axis_tlast is high on the last beat of the set (row 25, beat 56). Sets leave in the order
in which they arrived, each once its column pass is done, without waiting for later input.
With m_axis_tready high and no earlier set waiting to drain, the first beat of a set leaves at
most 6,100 core cycles after its last symbol.

.. list-table:: m_axis_tuser
   :header-rows: 1
   :widths: 12 22 66

   * - bit
     - name
     - meaning
   * - 0
     - set start
     - first beat of the set
   * - 1
     - row start
     - first beat of a row
   * - 2
     - row failed
     - every test pattern of this row failed in the row pass; the row was passed on uncorrected
   * - 3
     - row corrected
     - the row pass changed at least one symbol of this row
   * - 7:4
     - column failed
     - one bit for each byte lane: the column of that byte failed the column pass

A column can fail because of errors in rows that passed the row pass, so the lane bits are
independent of the row failed bit. The stream follows the AXI4-Stream rules: while
m_axis_tvalid is high and m_axis_tready low, m_axis_tdata, m_axis_tuser and m_axis_tlast
hold. While m_axis_tvalid is low they keep the last beat's values. m_axis_tvalid is low while the core is in reset. With m_axis_tready held high the
block sends one beat a cycle once a set has started to drain.

Column erasures by revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In both revisions the column pass erases the rows that failed the row pass, all of them up to
six, or the five least reliable in that column when more than six failed. The ECO revision
then also erases, in row order, the bytes of rows that passed whose rc_reliability was 0 or 1,
until six erasures are reached in all, and none of them when more than six rows failed. The
rule is given in full, with more examples, in *Whydah-ECC specification*.

For example, take a column with no failed row and wrong bytes in rows 3, 8, 12 and 20, received
at reliabilities 1, 0, 1 and 1. The base revision fails the column, so its lane bit is set and
the bytes leave as received. The ECO revision erases the four rows and corrects them, and the
lane bit is clear. With seven failed rows, a wrong byte in a failed row outside the five
erased ones fails the column in both revisions, and no byte of it is changed.

Register port
-------------

The port is a four-phase handshake on reg_clk.

1. The host raises csr_req with csr_write, csr_addr and csr_wdata, and holds all four until
   it sees csr_ack.
2. The block does the access in the core domain and raises csr_ack. For a read, csr_rdata
   holds the value; for a write it is 0.
3. The host drops csr_req.
4. The block drops csr_ack at the first rising edge of reg_clk that samples csr_req low.
   csr_rdata keeps its value until the next acknowledge.

The host raises csr_req again only after csr_ack has fallen. Each access is carried out
exactly once.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Every register lives in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5745_0100
     - block identifier and version
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] ROW_CORRECT, [1] COL_CORRECT; other bits read 0
   * - 0x02
     - STATUS
     - RO
     - 0x0000_0000
     - [2:0] pair 0 state, [5:3] pair 1 state, [8:6] pair 2 state, [9] a set is being received,
       [31:10] read 0
   * - 0x03
     - SCRATCH
     - RW
     - 0x0000_0000
     - 32 bits for the host, no function
   * - 0x04
     - SETS_OUT
     - RC
     - 0
     - sets whose last beat was accepted on m_axis
   * - 0x05
     - SETS_DROP_MARKER
     - RC
     - 0
     - sets dropped for a marker error
   * - 0x06
     - SETS_DROP_FULL
     - RC
     - 0
     - sets dropped because no data pair was free
   * - 0x07
     - ROWS_FAILED
     - RC
     - 0
     - rows that failed the row pass
   * - 0x08
     - ROWS_CORRECTED
     - RC
     - 0
     - rows in which the row pass changed at least one symbol
   * - 0x09
     - COLS_FAILED
     - RC
     - 0
     - columns that failed the column pass
   * - 0x0A
     - COLS_CORRECTED
     - RC
     - 0
     - columns in which the column pass wrote at least one byte
   * - 0x0B
     - ROWS_PATTERN
     - RC
     - 0
     - ECO revision: rows decided by a test pattern other than the hard decision. Base revision:
       reserved, reads 0
   * - 0x0C to 0x3F
     -
     -
     -
     - read 0, writes ignored

RC registers are 16-bit counters in bits [15:0] that saturate at 0xFFFF and are cleared by a
read, and their bits [31:16] read 0. A read of a saturated counter returns 0xFFFF, and the
events that came while it held 0xFFFF are not counted. Writes to RO and RC registers are
ignored and clear nothing. Pair state codes are 0 free, 1 filling, 2 full, 3 correcting, 4
corrected and 5 draining.

ROW_CORRECT is sampled when each row's decoding starts, and COL_CORRECT when each column
pass starts, so a write during a set takes effect from the next row or the next column pass.
With ROW_CORRECT low, rows are still decided and row failed is still reported, but no symbol
is changed and row corrected is 0. With COL_CORRECT low, columns are still decoded and their
failures reported, but no byte is written and COLS_CORRECTED does not count.

Counters count rows and columns as they are decided, so rows of a set that is later dropped
may already have counted. Every row and column of an accepted set counts exactly once.

In the ECO revision a row counts in ROWS_PATTERN when the row pass decides it without a flag
and the lowest metric belongs to a test pattern other than 0 (pattern k uses the second choice
at least reliable position j where bit j of k is set). It counts with ROW_CORRECT low too,
because the decision is still made. For example, a row whose only correctable test vector
flips its least reliable symbol counts, and a row that the hard decision corrects at the same
metric as another pattern does not, because ties go to the lower pattern.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - a counter event and a clearing read of that counter in the same core cycle, also a row
       decided by a pattern other than 0 and a read of ROWS_PATTERN (ECO revision)
     - the read returns the value before the event, and the counter becomes 1, so the event is
       counted once
   * - a clearing read of a counter that holds 0xFFFF
     - the read returns 0xFFFF and the counter becomes 0, or 1 with an event in the same cycle
   * - two events for one counter in one cycle
     - does not occur: each counter has one source, which gives at most one event a cycle
   * - a CONTROL write while a row is being decoded or a column pass runs
     - that row or pass keeps the value it sampled
   * - a STATUS read while a pair changes state
     - the order is free: the read returns the state before or after the change
   * - a set marker inside a set while no other pair is free
     - the set in progress is dropped (SETS_DROP_MARKER counts) and the new set starts in its pair
   * - a set marker in the cycle right after the symbol that dropped the set in progress for a
       misplaced or missing row marker, with both other pairs held
     - no pair is free, so the new set is dropped and SETS_DROP_FULL counts. From the second cycle
       after that symbol the dropped set's pair is free.
   * - a counter read while events keep coming
     - the read returns the count up to its own core cycle; later events count from 0
   * - a pair freed in the cycle a set marker is registered
     - the order is free: the set may take that pair or find none free

Resets
------

Each clock domain has its own reset, and neither changes the other domain's registers. A
reset pin is released through a two-flop synchronizer, so the reset ends at the second rising
edge of its clock after the pin rises. The first symbol the block takes is the one sampled at
the third rising edge of core_clk. The reg side's handshake sees its reset through a second
two-flop sample, so the first request it takes is the one sampled at the seventh rising edge of
reg_clk.

A core reset alone discards every row and set in flight, holds m_axis_tvalid low and
ignores the rc inputs. The registers return to their reset values. The core serves no
register access while it is in reset. The core carries out an access on one core_clk edge and
acknowledges it three cycles later. If the core reset asserts before that acknowledging edge, the
acknowledge is withheld and the access is carried out again after the reset ends, on the reset
state, and acknowledged once. If the reset asserts later, the access took effect before it and
is never repeated, a read returns the value from before the reset, and csr_ack arrives as usual,
during the reset or after it. A request that the core had not yet carried out when its reset
came is carried out after the reset ends, on the reset state, and acknowledged once. A symbol with
rc_set_start in the first cycle after the reset ends starts a set.

Either clock may be stopped while its domain is in reset, at power-up or later, and either may
start first. While a domain is in reset its side of the handshake raises nothing toward the
other, whatever state its flops powered up in: the reg side passes no request to the core, and
the core acknowledges none. A request that the host raises while core_clk is stopped with the
core in reset is carried out once the core reset has ended and core_clk runs, and acknowledged
once.

A register-port reset alone returns the reg side to idle and drops csr_ack and the request
level to the core at once. The reg side passes a request to the core two reg_clk edges after it
takes it. A request that the core's synchronizer had taken before the reset asserted is carried
out as requested, and its effect stands; one that the reset met earlier is never carried out. The
held request does not change meanwhile, so an access is carried out as requested or not at all.
A request raised together with the reset is never taken. The first request
after the reset is acknowledged once the core's side of the earlier access has finished. Data
flow on the rc and m_axis ports goes on unchanged.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - mode
     - scan_en, test_mode
     - clocks
   * - func
     - 0, 0
     - core_clk 8.68 ns, reg_clk 40 ns
   * - shift
     - 1, 1
     - both clocks 40 ns

In shift mode the eight scan chains run from scan_in[i] to scan_out[i]: chains 0 to 6 on
core_clk and chain 7 on reg_clk. Clock gates are open while scan_en is high.
