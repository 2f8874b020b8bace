Run 12: first route of the current RTL to GDS
=============================================

Commit ebb8fcf's RTL (before the register-port and marker fixes) with the flow of that commit and
antenna repair freed to put diodes on the SRAM input nets. Synthesis to GDS on 8 threads took
83 minutes: placement 11, clock tree 3, global route 14, detailed route with five antenna rounds
54.

Global route found no overflow, but the repair after it missed hold on three scan shift paths,
and setup at one SRAM data input:

.. code-block:: text

   grt slow: setup WNS -0.359 TNS -0.46, hold WNS -0.328 TNS -1.04 ns
   grt fast: setup WNS 2.853 TNS 0.00, hold WNS -0.554 TNS -2.05 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses had one cause. row_drain's write-data registers data_wdata[4], [12] and [20] sat
in the channel between u_data0 and u_data1, and their leaf buffer in band N. The channel was full,
so global route took the leaf 1.8 mm round the whole data row, through the west edge, and the
wire alone cost 0.76 ns. Their neighbours in the chain were clocked that much earlier:

.. code-block:: text

   clknet_4_3_0_tap_N_clock11530: guides Metal3 79.2 .. 964.8 um at y 1,296, Metal2 x 79.2
   u_row_drain/data_wdata[20]$_DFFE_PN0P_/CLK wire 0.759 ns

The SRAM input nets were the other finding. Of the 1,447 nets from a hold delay cell to its SRAM
pins, 907 were longer than 60 um, some 300 to 450 um, since the placer had pulled the delay cells
towards their drivers. Those nets are kept from the resizer, so nothing repaired them. A
reliability nibble's delay cell drove 16 pins across its macro.

The detailed route finished with no violation, the antenna rounds went 5, then 0, and the GDS was
written. signoff on this database, with the layout and timing groups only (the RTL had moved on):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, antenna, corners, parasitics, power, ir, lvs, drc
     - pass (DRC took 60 minutes)
   * - slack
     - setup -3.002 ns (slow, u_data3 A_DIN[42]), 162 endpoints; hold -0.245 ns (slow, a scan
       path into u_col_decoder); removal -0.317 ns in shift mode at u_core_rst_sync
   * - electrical
     - 492 slew, 39 capacitance and 8 fan-out misses, nearly all on SRAM input nets
   * - clocks
     - 29 clock pins over 150 ps at the typical corner, worst 742 ps on the detoured leaf

The fixes went into run 13: placement blockages over the four channels of the data rows, a hold
delay for every four SRAM pins, placed at its pins next to the read registers, and the shift
mode's reset exceptions as in functional mode.
