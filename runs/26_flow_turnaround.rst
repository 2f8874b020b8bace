Run 26: router time, spare cells and base 1.1
=============================================

Run 24 spent 4 h 38 min of its 9.5 hours in the detailed router, and only 87 minutes of that in the
first pass. The three antenna rounds that followed took 71, 101 and 4 minutes, and each was a plain
``detailed_route`` of the whole block after ``repair_antennas``, ending in single-thread
iterations of 13 to 17 minutes on one or two violations. We tried the router changes on run 24's
own clock-tree database first, so that they were judged against run 24's stage times on the same
machine before the spare cells went in, and then built base 1.1 once on the changed flow.

Same machine
------------

Run 24's global-route database, routed again by its own script on this machine, gave 54,719
violations after the first iteration in 14 min 47 s, against 14 min 15 s in run 24's log. So the
times below compare with run 24's directly.

Why the antenna rounds were slow
--------------------------------

Global routing's antenna check credits the driver's diffusion at every layer, so it sees no
fault on a long net into a small gate. The detailed router then hops such nets up to Metal4, and
the nets into the SRAMs' hold delay cells (dlygate4sd3_1) and the clock trunk's pads come out
over the ratio. Run 24's first pass left 70 such nets. ``repair_antennas`` then put 88 diodes in,
legalizing them among the cells, which moved neighbours and reopened their pins, and the next
``detailed_route`` started from 2,984 violations at its first iteration over the whole block.

Two changes went in:

- Region reserves on Metal2 and Metal3 (``flow/pnr_setup.tcl``). A first trial with layer reserves
  of 0.65 and 0.5 over the whole core left 3,872 overflow in the channels between the data macros,
  where only Metal5 crosses a macro. The core now keeps 0.3 on both, and the bands between the
  macro rows, 15 um clear of every macro and of the core's sides, get 0.5 more on Metal2 and
  0.286 more on Metal3 (0.35 and 0.5 of the capacity in all).
- Diodes in free sites (``flow/antenna_diodes.tcl``). After the first pass the nets over the ratio
  are read from ``check_antennas``, and each violating pin gets a diode in the nearest free site
  within reach of it, placed FIRM with no other cell moved. One ``detailed_route`` then joins them.
  ``repair_antennas`` follows only for nets that still violate, up to three rounds.

Trials on run 24's database
---------------------------

.. list-table:: Router trials on run 24's clock tree, this machine, 4 threads beside other jobs
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - run 24 (8 threads)
     - trial E1, region reserves
   * - global-route overflow
     - 0
     - 0
   * - slow setup at global route, before and after repair
     - -1.899 / +0.045 ns
     - -3.023 / +0.053 ns
   * - hold at global route
     - \-
     - +0.274 ns
   * - violations after iterations 0 to 4
     - 54,719 / 23,618 / 22,117 / 1,291 / 104
     - 42,863 / 15,165 / 14,342 / 329 / 0
   * - first routing pass
     - 86.5 min (CPU 8:52 h)
     - 46 min (CPU 4:44 h)
   * - antenna nets after the first pass
     - 70
     - 26

The global-route stage of E1 took 27.7 minutes under load, most of it in repair at the worse
starting slack.

Trial E2 took run 24's routed database with its router diodes removed (15 nets, 17 pins), put
diodes in free sites and routed again: the round took 17 minutes at 4 threads beside other jobs,
starting from 107 violations at its first iteration (run 24's ``repair_antennas`` round started
from 2,984), and ended with 0 violations. Seven nets still violated, because the router left some
of the new diodes unconnected. So the flow keeps ``repair_antennas`` behind the free-site round.

Trials E3 (the violating nets' wires destroyed before the round) and E4 (incremental global route
with the wires destroyed) both stopped with DRT-0206 on open clock trunks, and were dropped. The
committed round keeps the routed wires.

Stage budget
------------

.. list-table:: Budget of ``make signoff`` from an empty build folder, this machine
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - budget
     - run 24
   * - synthesis to detailed placement
     - 12 min
     - 11.5 min
   * - spare cells
     - 2 min
     - \-
   * - clock tree
     - 3 min
     - 2.6 min
   * - global route
     - 30 min
     - 16.5 min
   * - detailed route, first pass
     - 50 min
     - 87 min
   * - antenna rounds
     - 15 min
     - 176 min
   * - post-route stage
     - 60 min
     - 62 min
   * - finish, GDS and views
     - 5 min
     - 5 min
   * - ECO 1 and ECO 2 (side by side)
     - 60 min
     - 60 and 41 min
   * - metal-only ECO 1
     - 30 min
     - \-
   * - sign-off, two steps at once, four configurations
     - 60 min
     - 25 to 30 min each
   * - whole ``make signoff``
     - about 5 h
     - 9.5 h (in four invocations)

Base 1.1
--------

Base 1.1 was built by ``make gds`` at 8 threads from an empty build folder on commit 4c93c9b.
The build folder was empty. This machine is faster than the one of the trials above (synthesis
took 39 s against run 24's 1.5 min, a router iteration about 4 min against 14), so its stage times
are not compared with run 24's.

.. list-table:: Base 1.1, this machine, 8 threads, with a CI run and other jobs beside it
   :header-rows: 1
   :widths: 36 16 48

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 6.3 min
     - ``5_detail_place.odb``
   * - spare cells
     - 0.6 min
     - 16 clusters, 818 cells, 9,053.9 um2, utilization 47.757% to 47.936%, 0 cells moved
   * - clock tree
     - 1.6 min
     - ``4_cts.odb``
   * - global route
     - 10.2 min
     - overflow 0; slow setup -3.691 ns before repair and +0.035 ns after (the worst path
       u_set_bank/out_select_q to u_axis_out); -0.115 ns in the timing session after the
       shift-mode hold repair
   * - detailed route, first pass
     - 19.6 min
     - 43,159, 15,422 and 14,715 violations after the first three iterations, 0 at the end;
       26 antenna nets
   * - free-site diode round
     - 21.5 min
     - 28 diodes placed, 1 pin without a free site within 20 um; still 26 antenna nets
   * - repair_antennas rounds
     - 7.1, 8.2 and 5.0 min
     - 34, 4 and 5 diodes; 2 antenna nets left (u_set_bank/net7926 and net8604, Metal2
       ratios of 380 against 200 into wire buffers)
   * - post-route stage
     - 15.9 min
     - 5 cells added, 31 resized; diode rounds left 4, 1 and 1 nets, one antenna load made
       buf_8; 0 router violations, 0 nets over the antenna ratio
   * - finish and GDS
     - 1 min
     - ``6_final.odb``, ``6_final.gds`` at 11:56

The first post-route run stopped in its first diode round: ``dbInst_create`` returned NULL for
ANTENNA_FREE_1, a name that the routing stage had already given, so the next command failed with
``invalid command name "NULL"``. The diodes are now numbered past those already in the block
(commit f500c1b). The stage's input stamp for ``flow/antenna_diodes.tcl`` was set to the new
hash by hand in this build folder, because the change gives the routing stage the same names and
so the same database. A clean build will run it again.

The free-site round did not lower the count in this run (26 nets before and after) and took 21.5
minutes, against 8 of 15 nets cleared in trial E2. The router found no violation to work on after
the diodes went in, and joined them only in the later rounds. A probe on ``5_2_route.odb`` found
all 251 antenna diodes of the block with a wire in their pin. This round should either mark the
diodes' nets for rerouting or be dropped, which has not been tried.

Not yet run on base 1.1: the views, our own checks, the sign-off and record runs, both placement
ECOs and the metal-only ECO 1. The layout picture in runs/ is still run 24's.
