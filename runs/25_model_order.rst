Run 25: timing models in a fixed group order, release 1.0.1
===========================================================

Release 1.0 (commit 8fcf43b) was built again by ``make signoff`` from a clean clone on a second
machine of the same kind. Every stage and figure came out as in run 24, but the base's sign-off
failed one item::

   FAIL  rebuilt      2 of 3 items passed
           fail views/whydah_ecc_slow.lib: 24 entries differ from build/views/whydah_ecc/whydah_ecc_slow.lib:
           whydah_ecc/scan_en/timing/related_pin (reg_clk against core_clk),
           whydah_ecc/scan_en/timing/rise_constraint/values (-2.74923 against 0.31170), ...

The rebuilt model held the same arcs. Only the order of scan_en's and test_mode's timing groups
differed: these two pins have setup and hold arcs to both core_clk and reg_clk, and
write_timing_model listed reg_clk's groups first on one machine and core_clk's on the other. So
the writer's order is not fixed by the design, and a model whose content is right fails a
comparison that goes group by group. Release 1.0 passes ``make signoff`` on the machine that
built its views, and fails ``rebuilt`` on the base's slow model on a second machine.

Fix
---

``flow/lib_order.py`` sorts the timing groups inside every pin by related pin, timing type,
timing sense and condition, with the group's text as the last key, and leaves every other line
in place. ``flow/views_timing.tcl`` runs it on each model it writes. It refuses a model whose
braces it cannot follow, and checks that the ordered model has exactly the lines of the written
one. Besides scan_en and test_mode, the pins whose groups name more than one related pin are the
eight scan_out pins (scan_en and a clock) and the two clock pins (their min and max clock-tree
paths); the sort covers them all, in both revisions' models. In the four committed models it
moves 20 groups (28 in the base's slow model).

``tests/lib_order_test.sh``, in CI, checks that each committed model is already in that order,
that the base's slow model with scan_en's and test_mode's clock groups swapped comes out equal to
the model from the original order, and that a model with a group left open fails. With the
ordering step left out, the swapped model differs, as it should::

   related_pin lines moved by the swap: 16
   with the step: the swapped model equals the original
   without the step: the swapped model differs from the original, as expected
   a model with a group left open failed the step: lib_order: .../open.lib: 4 groups are not closed
   lib_order_test: pass

Before the committed models were rebuilt, the same test failed on them, since they were in the
writer's order.

Views rebuilt
-------------

``make views views-eco`` rebuilt the abstract, the parasitics and both timing models of each
revision from run 24's final databases (its build folder survived), with the final databases
and GDS held by ``-o`` so that make did not relay the ECO stages, whose rules go by file dates.
It took 3 min 55 s. The LEFs equal the committed ones byte for byte, and each rebuilt model holds
exactly the lines of the committed one in the new order. The view check passed on both revisions
with run 24's figures (worst port slack 1.797 ns setup, slow, and 0.144 ns hold, fast, on the
ECO revision). ``make views-update views-eco-update`` copied the models into views/ (commit f4cb4b3).

Release runs
------------

Both release runs ran one after the other on run 24's databases with the new views, each with
its own ``--out`` and 6 cores. The summed memory of each run's processes was sampled every 5 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - verdict
     - time
     - peak memory
   * - ``signoff run signoff/whydah_ecc.toml --release -j 6``
     - SIGNOFF PASS, 31 passed (rebuilt 3 of 3)
     - 24 min
     - 14.2 GB
   * - ``signoff run signoff/whydah_ecc_eco.toml --release -j 6``
     - SIGNOFF PASS, 32 passed (rebuilt 3 of 3, frozen 5 of 5)
     - 29 min
     - 15.4 GB

Every figure of both reports equals run 24's (base: setup +0.017101 ns, hold +0.063011 ns; ECO
revision: setup +0.20544 ns, hold +0.060579 ns; record 16 of 16 on both). The runs shared the
machine with routing trials of 8 and 4 threads, so their times are not those of an idle machine.

Not checked here: a rebuild of the views on a second machine. The writer's order there is now
irrelevant to the committed files, since the step sorts whatever it writes.
