Runs
====

Every run that decided something has a record beside this page. Figures are
from the reports named in each record. Timing at placement is at the SS corner
(0.63 V, 100 C) with ideal clocks, 5% OCV (10% on the typical-only register-file
views) and the specification's uncertainties, so it is an estimate. Timing after
the clock tree and at global route uses estimated parasitics and is an estimate
too. Each stage ran at the thread count named in its run's row, since OpenROAD
repeats exactly only at a fixed count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (global route estimate)
     - DRC
     - Cell area (um2)
   * - ``port-s8``
     - ``smc_port``, STREAMS 8
     - placement
     - -58.1
     - -27,248
     - not run
     - not run
     - not run
     - 1,522.0
   * - ``port-s12``
     - ``smc_port``, STREAMS 12
     - placement
     - -80.3
     - -60,438
     - not run
     - not run
     - not run
     - 1,852.7
   * - ``port-s12-load``
     - ``smc_port``, STREAMS 12, registered load decode
     - placement
     - +1.1
     - 0
     - not run
     - 0
     - not run
     - 1,850.2
   * - ``top-s8``
     - ``smc_top``, STREAMS 8 views
     - placement
     - -14.2
     - -527.0
     - not run
     - not run
     - not run
     - 5,099.5
   * - ``top-s12``
     - ``smc_top``, views of ``port-s12-load``
     - placement
     - +0.9
     - 0
     - not run
     - 3,468
     - not run
     - 5,015.4
   * - ``port-r1``
     - ``smc_port``, 8 threads to global route, 10 for detailed route
     - GDS, whole ``signoff run``
     - -30.3 (SS, extracted)
     - -458 (41 endpoints)
     - +14.3 func SS, +1.5 func FF, -31.7 shift SS; 1,820 hold buffers (5.91%)
     - 0
     - 2 shorts, 1 spacing (router); KLayout DRC pass
     - 2,261.3
   * - ``top-r1``
     - ``smc_top``, 6 threads, partition views from ``port-r1``'s global route
     - clock tree, repair stopped (RSZ-0060)
     - -342.8 (estimate)
     - not recorded
     - -194.4 (estimate, before repair); repair stopped at 10,875 hold buffers
     - not run
     - not run
     - 5,578.4 at placement

Records:

* *Placement of both levels*: both levels through placement, and the fix of
  the descriptor load path.
* *Verification figures*: testbench, latency, mutants and model-check figures.
* *Own checks on bad inputs*: each of the project's own checks failing on a bad
  input.
* *From placement to layout*: clock trees, scan stitching, routing and the
  first sign-off run of the partition, and the top's first pass.
* ``signoff.csv``: the main figures of the partition's whole sign-off run,
  written by ``signoff run --record``, which later runs are held to.

Pictures of the placed designs are in ``pictures/`` (grey cells, blue macros
and partitions, red signal pins, pink keep-out), drawn by ``flow/picture.py``.
