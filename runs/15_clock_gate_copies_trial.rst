Run 15: clock-gate copies in the tree step (trial, not kept)
============================================================

Run 14's placement again, with three changes to the tree and global route steps on a branch of
commit 873644b: every clock gate that drove five or more registers straight got a copy taking
the eastern half of them before the tree was built (85 copies), the SRAM clock pins were held
within 0.3 ns of the latest register instead of 0.4 ns, and the repair at global route aimed at
0.3 ns of setup margin instead of 0.05 ns. The aim was run 14's clock slew, skew and setup misses.
Routed to GDS on 8 threads, then ``signoff run --only slack,clocks,electrical`` and our clock
scripts.

Global route looked better, but the routed result is worse on every count:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup WNS after global route and antennas, slow (ns)
     - -0.034
     - +0.036
   * - setup WNS / TNS, routed, func slow (ns)
     - -0.959 / -22.44
     - -1.468 / -14.94
   * - hold WNS, func slow / shift fast (ns)
     - +0.123 / -0.018
     - -0.061 / -0.052
   * - clock-pin slew at typical, pins over 150 ps
     - 28, worst 229 ps
     - 208, worst 563 ps
   * - core_clk insertion / skew, extracted (ns)
     - 2.952 / 0.688
     - 3.091 / 0.785
   * - col_decoder leaves over six registers
     - 20
     - 20

The worst clock slew is at col_decoder's locator registers (locator_q[7], 563 ps), and the cause
was not traced before the stop. The copies were made before the tree and legalized with
everything else, so a next try should make them after the tree, where their delay can be
measured. The larger setup margin at global route did not reach the routed miss on set_bank's
select fan-out, which suggests changing the fan-out itself (registers duplicated per data pair,
or placed at the middle of the data rows) rather than the repair settings. None of the three
changes is in the flow.
