Run 13: channels kept free and hold delays at their pins
========================================================

Run 12's placement and global route again, with the four channels of the data rows turned into
placement blockages and the read registers and SRAM hold delays placed beside their SRAM pins
before global placement (flow/global_place.tcl). Same RTL, synthesis and floorplan as run 12,
stopped after global route on 4 threads.

The congestion map lost its red columns between the data macros, and the clock leaf that had
taken 1.8 mm round the data row now stays within its band. No clock leaf wire is longer than
0.16 ns, against 0.76 ns in run 12. The hold delay nets longer than 60 um fell from 907 to 150.

.. list-table::
   :header-rows: 1

   * - after global route and repair
     - run 12
     - run 13
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS, slow (ns)
     - -0.359 / -0.46
     - -0.319 / -0.98
   * - hold WNS, slow / fast (ns)
     - -0.328 / -0.554
     - +0.201 / +0.010
   * - setup WNS before repair, slow (ns)
     - -8.488
     - -0.898

Two faults remained. A reliability nibble's delay cell still drove 16 pins across its macro
(fan-out 16 against the limit of 8, slew 1.94 ns at the SRAM pins), and the repair at global route
left setup and slew misses once legalizing moved its buffers. The floorplan now inserts a delay
cell for every four SRAM pins of a net (1,236 cells), and global route repairs in two rounds.
These went into run 14 with the register-port and marker fixes.
