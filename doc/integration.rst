Whydah-ECC integration notes
============================

Whydah-ECC is delivered as a hard block with its own power grid, pins on all four edges and
both clocks entering on the north edge. This note lists what the chip gets from the block's views
and what it has to provide around the block. Ports, registers and protocols are in
*Whydah-ECC interface*.

Views
-----

Release 1.1 ships three revisions: the base (whydah_ecc), the ECO revision with both functional
changes (whydah_ecc_eco), and ECO 1 made in the metal and via layers alone on the base's spare
cells (whydah_ecc_eco1_metal). Each has its own set of views, built from that revision's final
routed database by one make target: ``make views`` for the base, ``make views-eco`` for the ECO
revision and ``make views-eco1-metal`` for the metal-only ECO 1. All keep the cell name whydah_ecc
and the same pins, so the chip chooses a revision by the files it reads. The other revisions'
files are named like the base's below, with the revision's name in place of whydah_ecc.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - file
     - contents
     - kept in
   * - whydah_ecc.lef
     - abstract: size, pins, obstructions
     - views/
   * - whydah_ecc_slow.lib, whydah_ecc_fast.lib
     - timing models at slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - views/
   * - whydah_ecc.v, whydah_ecc.pg.v
     - netlist without the physical-only cells, and with every cell and its supplies
     - build only
   * - whydah_ecc_slow.spef, whydah_ecc_fast.spef
     - extracted parasitics
     - build only
   * - whydah_ecc_func.sdc, whydah_ecc_shift.sdc
     - the block's constraints of each mode
     - build only
   * - whydah_ecc.gds
     - layout
     - build only

Built views lie in build/views/NAME/, one folder a revision. ``make views-update``, ``make
views-eco-update`` and ``make views-eco1-metal-update`` copy the LEF and both Liberty files into
views/, and sign-off holds each committed copy equal to the rebuilt one. They must be written again
whenever the final database changes. Figures below that name run 20 come from release 1.0's
views. Base 1.1 has the same outline and pins, and its port timing is checked again by ``make
views-check`` (run 27).

The parasitics are extracted as sign-off extracts them: OpenRCX with the kit's nominal rules and
the via resistances of the technology LEF, with capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. On run 14 both files equalled sign-off's own, line for line. Run 18's files
were not compared with sign-off's. The names in the netlist are flat and hold '/', so the SPEF
divides hierarchy with '|'.

Each timing model is written by write_timing_model in an OpenROAD session that holds only that
corner's libraries and SPEF, from the functional constraints with the clock tree propagated. Two
changes are made to those constraints. set_driving_cell is left out, because the writer would add
the port driver to every arc (56 ps on core_clk at the slow corner) and the chip adds its own. scan_en,
test_mode and scan_in are left free, so that one model times both modes. The writer sets port delays,
loads and derates aside, so the chip applies its own. VDD and VSS are pg_pins.

A model gives one value for each arc and corner, the late one. The chip's hold checks on the block's
outputs therefore use the late clock-to-output of the fast corner, and only the chip's early derate
stands for the block's early and late spread. The fast model rests on SRAM views characterized at
-55 C, since the kit has none at -40 C.

Choosing a revision
-------------------

ECO 1 (the erasure rule) waits for the format qualification team's approval, and ECO 2 (the
row-pattern counter ROWS_PATTERN at 0x0B) is built on it. The chip integrates the base of release
1.1 now. In the base, register 0x0B is reserved and reads 0, and a column erases flagged rows
only.

The three revisions have the same outline, pins, pin order and clock tree, so a change of revision
at the chip is a change of the files read and needs no new floorplan. If the approval comes after
the base masks are made, the chip takes whydah_ecc_eco1_metal, which changes only the metal and
via masks. If it comes before, either ECO revision serves, and whydah_ecc_eco also carries ECO 2.
We recommend closing the chip's timing against the views of every revision from the start,
because their models differ from the base's only by the few cells that the ECOs added, resized or
took from the spares. The margins of each revision are in *Whydah-ECC closure summary*.

Spare cells and metal-only changes
----------------------------------

From release 1.1 the base carries 818 spare cells in 16 clusters, so that a later change can be
made in the metal and via layers alone. They are placed in free sites after detailed placement,
fixed, with their inputs tied through tie cells, their outputs open and the flops' clocks tied low.
Their names begin with ``spare_`` and then the cluster's name. The map below shows them over the
final placement (``make spare-map``, from run 27's database), with the macros in grey.

.. image:: spare_map.png

Each cluster holds a standard mix of 26 cells and 7 tie cells. The two clusters beside
col_decoder's erasure choice (erasure and erasure2) carry in addition the cell types of ECO 1's
gate-level patch, twice over, so that ECO 1 and one more change of like size can be made there.

.. list-table:: Spare cells in the whole block
   :header-rows: 1
   :widths: 36 12 52

   * - cell
     - count
     - use
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 64 each
     - small logic
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 32 each
     - small logic
   * - sg13g2_inv_1
     - 36
     - small logic
   * - sg13g2_mux2_1
     - 96
     - small logic, ECO 1's masks
   * - sg13g2_nor4_1
     - 64
     - ECO 1's masks
   * - sg13g2_or4_1, sg13g2_a22oi_1
     - 30 each
     - ECO 1's masks
   * - sg13g2_nor2b_1, sg13g2_nand2b_1
     - 4 and 2
     - ECO 1's masks
   * - sg13g2_xor2_1
     - 16
     - parity and compare
   * - sg13g2_buf_4
     - 36
     - long connections and fan-out
   * - sg13g2_dlygate4sd3_1
     - 32
     - hold
   * - sg13g2_sdfrbpq_1
     - 16
     - a new register
   * - sg13g2_antennanp
     - 64
     - antenna diodes beside the spare inputs
   * - sg13g2_tiehi, sg13g2_tielo
     - 200 in all
     - the spares' tied inputs

The metal-only ECO 1 (whydah_ecc_eco1_metal, run 28) takes 74 of them: the 69 cells of the proved
patch (32 mux2_1, 17 nor4_1, 15 or4_1, 2 nor2b_1, 1 nand2b_1, 1 inv_1 and a tie-low) and 5 buf_4
for the fan-out of phase_two_q. That uses up the four buf_4 of the erasure cluster and the two
mux2_1 of grid12, and leaves 38 mux2_1, 47 nor4_1, 15 or4_1, 30 a22oi_1 and 2 nor2b_1 in the two
erasure clusters for a second change there, with every other cluster's standard mix untouched.
On base 1.1 with the register-port reset and power-up changes (run 33) the same patch, proved
again on the new netlist, takes 74 spares (69 patch cells and 5 buf_4) and changes 275 nets.
Sign-off passes it (run 33) with setup +0.0025 ns at the slow corner, on a path from many_q
through the spare nor2b_1 that takes many_q's old loads.

A spare flop that an ECO uses must join a clock leaf and a scan chain. Its clock pin moves from its
tie to the nearest leaf net of its domain, which then carries at most seven registers (the leaves
of col_decoder and csr_bridge carry at most six), and its SCD pin and Q are spliced into the chain
between two flops that stand next to it, with SE on the chain's scan enable. The revision's
sign-off configuration then lists the flop under the [frozen] table's clock-tree exceptions, as
whydah_ecc_eco does for ECO 2's 16 flops. ``scripts/scan_chains.tcl`` accepts a flop off the
chains only while its name begins with ``spare_`` and its clock pin is tied, so a spare flop that
was clocked and left off the chain fails it, and ``scripts/clock_leaves.tcl`` holds every leaf
that carries a spare flop to the same allowance as col_decoder's.

A metal-only change is made with the project's scripts as follows. The new RTL goes in as a patch
in eco/, and ``make eco1-src eco1-synth`` (or the same for a new patch) gives its synthesized
netlist. The gate-level patch is derived from the two netlists (``eco/eco1_patch.py``, which also
proves it), mapped onto the spare types, and written in the database's names by
``eco/eco1_metal.py`` (``make eco1-metal-patch``). ``make eco1-metal`` then runs
``eco/eco1_metal.tcl`` on the base's final database: each patch cell takes the nearest free spare
of its type, heavily loaded nets are split over spare buffers, a spare diode goes on any patch
net over the antenna ratio, and only the nets whose pins changed are routed again. The script
adds, removes, moves and resizes nothing, removes no fill and legalizes nothing, and it stops
before writing if any cell changed. ``signoff/whydah_ecc_eco1_metal.toml`` proves the result
against the new RTL and holds placement, base layers, clock tree, outline and pins to the base's
database with goals of 0 cells added, removed, resized and moved.

Pins and layers
---------------

The block is 2790.24 by 1859.76 um. Every signal pin is a 0.3 by 1.2 um rectangle at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - edge
     - layer
     - pins
     - ports
   * - north
     - Metal4
     - 77
     - core_clk, reg_clk, core_rst_n, reg_rst_n, csr_* (x from 1165 to 1591 um)
   * - east
     - Metal3
     - 43
     - m_axis_* (y from 778 to 1081 um)
   * - west
     - Metal3
     - 23
     - rc_* (y from 800 to 1059 um)
   * - south
     - Metal4
     - 18
     - scan_en, test_mode, scan_in, scan_out (x from 209 to 2581 um)

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole block, so the chip reaches each
pin from outside the edge. TopMetal2 is used nowhere in the block and is free for the chip's
routing and grid above it. VDD and VSS are TopMetal1 stripes (see Power).

In run 20's slow model the functional inputs load the chip's driver with 3.8 to 19.6 fF (core_clk
the most). Two test inputs are much heavier, because they reach their loads without a buffer:
scan_in[7] with 466 fF and test_mode with 454 fF. Both are static in each mode, but the chip
should drive them with a strong buffer.

Clocks
------

core_clk runs at 115.2 MHz, 1.25 times the read channel's 92.16 Msymbol/s, so a set of 7,680 symbols
arrives over 9,600 core cycles while the block needs 7,680. reg_clk runs at 25 MHz and is
asynchronous to core_clk. The register port's reset behaviour relies on reg_clk being no faster
than half of core_clk, which the specified clocks meet with a ratio of 4.6.

The core_clk insertion delay inside the block is capped at 3.0 ns and its skew at 0.6 ns, so the
chip can balance the block against the read-channel and host-buffer neighbours. The timing models
give each clock's insertion delay as clock tree path arcs on its pin, from the earliest sink (an SRAM
clock pin) to the latest register. The port budgets count from the mean arrival at the block's
registers, which sign-off measures with the port driver and the 5% derates included.

.. list-table:: Insertion delay in run 20's views, ns
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - clock
     - corner
     - earliest sink
     - latest register
     - mean port-register arrival
   * - core_clk
     - slow
     - 2.107
     - 2.570
     - 2.435
   * - core_clk
     - fast
     - 0.914
     - 1.108
     - 1.054
   * - reg_clk
     - slow
     - 0.395
     - 0.405
     - 0.445
   * - reg_clk
     - fast
     - 0.170
     - 0.176
     - 0.188

The earliest sink and latest register are the rising clock tree path arcs of run 20's models. The
views do not give the mean arrival, so the last column is sign-off's own on run 20 (its
clock_arrival figures), the mean over the registers that the ports meet, with the port driver and
the 5% derates included.

The chip balances to the block by clocking the block's pin earlier than its own registers that
exchange data with the block, by the block's insertion delay. OpenROAD's clock_tree_synthesis
reads the clock tree path arcs of a macro and does this by default (-no_insertion_delay turns it
off). The port budgets below hold when the chip's registers see the edge at the block's mean
register arrival. A tree that balances to another point in the range moves every budget by the
difference, which was up to 0.5 ns at the slow corner on run 14, and the chip must take it from its
own side.

In the chip's timing the model's arcs count from the block's clock pin and contain the insertion
delay. A clock-to-output of 2.992 ns at the slow corner (m_axis_tdata[0] in run 20's model) is
therefore only 0.42 ns after the same model's latest register arrival (2.570 ns). With ideal
clocks OpenSTA takes the clock tree path out of the arcs again, and a report shows it as macro
clock tree delay.

Resets
------

Both resets are active low and may be asserted at any time without the other clock running. Each
is released inside the block through a two-flop synchronizer on its own clock, so a reset ends at
the second rising edge of its clock after the pin rises. The first symbol is taken at the third
rising edge of core_clk and the first register request at the seventh of reg_clk. A reset of one domain leaves the other domain's registers alone. A core reset drops
every row and set in flight and holds m_axis_tvalid low, and a register-port reset returns the reg
side to idle and drops csr_ack and the request it had not yet passed to the core. Either clock may
be stopped while its domain is in reset, at power-up or later, and either may start first: neither
side passes a request or an acknowledge from its power-up state, and a request raised while
core_clk is stopped is carried out once the core reset has ended. *Whydah-ECC interface* gives the
full behaviour, including accesses that meet a reset.

In functional mode each reset pin reaches only its own synchronizer, and the block's constraints
bound that path by one core cycle (8.68 ns, as a maximum delay) rather than timing it against a
clock. The arcs that the models give core_rst_n and reg_rst_n (setup 4.101 ns and 0.964 ns at the
slow corner in run 20's models) are those of test mode, in which the reset pins reach the flops
directly. In functional mode the chip may time its reset against these arcs, which is pessimistic,
or bound it as the block does.

Port timing
-----------

The block's port budgets are the specification's. In each mode the delay outside the block is
counted from the mean register arrival, with a minimum of 0 ns. In the sign-off setup every input is
driven by an sg13g2_buf_4 and every output drives 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 48

   * - mode
     - ports
     - edge
     - budget outside the block
   * - func
     - rc_*
     - west
     - inputs arrive 3.5 ns after core_clk
   * - func
     - m_axis_*
     - east
     - outputs are needed 4.3 ns before the next core_clk edge, and m_axis_tready arrives 4.3 ns after core_clk
   * - func
     - csr_*
     - north
     - 18 ns in and out on reg_clk (40 ns)
   * - func
     - scan_en, test_mode, scan_in
     - south
     - held low
   * - shift
     - chains 0 to 6, scan_en, test_mode, core_rst_n, rc_*, m_axis_*
     - all
     - 16 ns in and out on core_clk at 40 ns
   * - shift
     - chain 7, reg_rst_n, csr_*
     - north, south
     - 16 ns in and out on reg_clk at 40 ns

Every functional input is registered in the first flop stage it reaches (m_axis_tready drives only
the skid buffer's enables), and every functional output comes straight from a flop.

``make views-check`` reads the LEF and both models in OpenROAD as the chip would, and times every
port of the table through the models, in a wrapper netlist (tests/cases/views/views_top.v) that
puts one chip register in front of rc_valid and one behind m_axis_tvalid. The clocks are ideal and
carry the uncertainty and derates of the block's own constraints. On run 20's views the worst slacks
through the models were these.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
     - worst ports
   * - func
     - slow
     - 1.799
     - 0.420
     - m_axis_tready, csr_rdata[20]
   * - func
     - fast
     - 3.252
     - 0.144
     - m_axis_tready, csr_rdata[20]
   * - shift
     - slow
     - 4.556
     - 0.420
     - scan_en, csr_rdata[20]
   * - shift
     - fast
     - 6.589
     - 0.144
     - scan_en, csr_rdata[20]

.. list-table:: Some arcs of run 20's models, ns (rising clock edge, rising output or input, 1 fF load)
   :header-rows: 1
   :widths: 24 26 25 25

   * - port
     - arc
     - slow
     - fast
   * - m_axis_tvalid
     - clock-to-output
     - 3.263
     - 1.384
   * - m_axis_tdata[0]
     - clock-to-output
     - 2.992
     - 1.290
   * - csr_ack
     - clock-to-output (reg_clk)
     - 1.045
     - 0.430
   * - scan_out[0]
     - clock-to-output
     - 3.322
     - 1.403
   * - rc_hard[0]
     - setup, hold
     - -1.528, 1.606
     - -0.679, 0.708
   * - m_axis_tready
     - setup
     - 0.148
     - -0.080
   * - csr_wdata[0]
     - setup (reg_clk)
     - 0.168
     - 0.059

Each figure is the first entry of the arc's rising table (cell_rise for an output, rise_constraint
for an input). The falling tables differ from these by less than 0.1 ns either way.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 4 um wide, VDD and VSS alternating
every 37.8 um, so each net has a strap every 75.6 um over the whole die height. TopMetal2 is left
free for the chip's grid, whose straps must cross the block east to west with these properties:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - chip TopMetal2 straps over the block
     - value
   * - direction
     - horizontal, VDD and VSS alternating
   * - pitch of each net
     - at most 100 um (one VDD and one VSS strap in every 100 um of height)
   * - width
     - at least 10 um
   * - connection
     - a TopVia2 array at every crossing with a block strap of the same net

These figures come from the chip's own drop rather than the block's. TopMetal2 has 14.5 mOhm per
square, and a strap of width w at a pitch p fed from both ends over a span of 2L drops
J p L^2 x 14.5 mOhm / (2w) at its middle, where J is the current density. For a chip die of about
5 mm on a side (L = 2.5 mm), about twice this block's width, at 20 mW/mm2 (about twice the block's own
10.4 mW/mm2 in run 14), 10 um straps at 100 um give 7.6 mV, or 0.6% of 1.2 V, and cover a fifth of
the layer. Coarser or narrower straps would take more of the chip's share, which is given below.

Static IR drop is shared between the levels because the drops add. The block takes 3% of the supply
on each rail, counted from the crossings above to its cells, and the chip's pads, package and grid
must hold their drop up to those crossings within the rest of the chip's budget (2% of a 5%
budget). Sign-off feeds the block at exactly those crossings, with the first VDD strap 25 um above
the die's south edge. That gives 686 points on VDD and 666 on VSS in
``signoff/whydah_ecc.sources.toml``, which ``make ir-sources`` writes from the power grid.

.. list-table:: Static IR drop on run 20's final database, fed at the crossings
   :header-rows: 1
   :widths: 16 16 18 50

   * - rail
     - drop
     - limit
     - worst point
   * - VDD
     - 0.0485% (0.582 mV)
     - 3%
     - clkbuf_2_3_0_tap_S_clock12534, a clock-tree buffer at (1745.7, 333.1) um beside u_csyn_lo0
   * - VSS
     - 0.058% (0.700 mV)
     - 3%
     - u_rel1/wire8055, a buffer on u_rel1's address at (1440.0, 343.7) um beside u_csyn_lo0

Run 14's database read 0.061% and 0.080% fed the same way.
Fed along the whole length of every strap, run 14's database gave 0.061% and 0.079%, so the
TopMetal1 straps carry almost none of the drop. The worst cells are strong clock buffers next to
the macros of row 4, the drop is local to the rails and via stacks there, and a chip grid at
another height or phase should change it little.

Test
----

Full scan has eight chains, each from scan_in[i] to scan_out[i]: seven on core_clk of 726 or 727
flops and one on reg_clk of 80 flops (run 18). In shift mode scan_en and test_mode are high and
both clocks run at 25 MHz. scan_en opens every clock gate. Each scan_out is the AND of scan_en and its chain's last
flop, so it is held at 0 while scan_en is low, and the models give it an arc from scan_en (1.687 ns
for scan_out[0] at the slow corner in run 20's model) beside its clock arc. With test_mode high,
both reset pins drive the flops directly, bypassing their synchronizers, and the tester holds them
inactive while it shifts. In functional mode the chip holds scan_en, test_mode and scan_in low. The
SRAMs' BIST ports are tied off, so memory test runs through the functional ports.
