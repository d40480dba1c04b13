Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately broken input,
in a copy of the project outside the repository, and failed as below. The broken
copies are not kept.

Latency bench
-------------

The copy delayed every DFI output of ``smc_top`` by four ``mc_clk`` cycles.
``make latency`` then printed::

   FIGURE read_hit_latency_cycles 8
   FIGURE write_hit_latency_cycles 8
   ERROR at 1926.729 ns: read page-hit latency 8 cycles, limit 7
   ERROR at 1926.729 ns: write page-hit latency 8 cycles, limit 7
   BENCH FAIL

Four-state check
----------------

The copy removed the reset of ``dfi_init_start`` in ``smc_cmd_gen`` and made it
hold its own value. ``make xcheck`` then printed::

   ERROR at 41.041 ns: dfi_init_start is x
   22 unknown outputs
   XCHECK FAIL

A first attempt that only removed the reset of ``dfi_cs`` still passed, because
Icarus takes the else branch of ``if (!rst_n)`` while the synchronized reset is
unknown and loads a known value. The check therefore finds an output that stays
unknown, not every flop that lacks a reset.

Floorplan check
---------------

``flow/check_floorplan.tcl`` was run on a copy of the placed partition in which
one write FIFO macro was rotated to R0 and moved, and ``mem_req_valid`` was moved
to the west edge. It printed two FAIL lines, one for the macro orientation and
one for the pin side, and exited with code 1. It passes on both placed databases
of the runs in *Placement of both levels*.

The top's macro rule, in which the fourth macro from the west is mirrored
(``top-r8``), was run on ``top-r7``'s placed database, whose eight macros
are all in R0. It printed::

   FAIL eight macros in one row east of the keep-out, the fourth in MY (1 rows, orientations R0 R0 R0 R0 R0 R0 R0 R0, west edge at 74.52 um)
   Floorplan check of smc_top: 1 failed

and ``make top-check-floorplan`` stopped with an error. On ``top-r8``'s placed
database the same rule passed.

Layout target checks
--------------------

The scripts in ``flow/checks`` measure the targets of the specification that
``signoff`` does not measure. Each prints its figures as ``FIGURE`` lines and
ends with one ``PASS`` or ``FAIL`` line, and it exits with code 1 on a miss or
on any input that it cannot read or compute. ``make own-checks`` runs every
script at both levels on the final databases and fails when one of them fails.
``make own-checks-place`` runs the database checks on the placed databases. The
logs and the list of verdicts are written to ``build/checks/final`` and
``build/checks/place``.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
     - Input
   * - ``utilization.tcl``
     - placed area of standard cells, macros and partitions over the core area
       less the part of the PLL keep-out inside it, with taps, fill and decap
       left out
     - reported only
     - placed and final database
   * - ``slvt_share.tcl``
     - SLVT cells over all standard cells, with taps, fill and decap left out
     - 35%
     - placed and final database
   * - ``hold_buffers.tcl``
     - area of the instances named ``hold*`` (the buffers of ``repair_timing
       -hold`` and ``hold_eco*``) over the standard-cell area with taps
     - under 8%
     - placed and final database
   * - ``channels.tcl``
     - gap from each partition to its nearest neighbour east and north
     - 12 um
     - placed and final top database
   * - ``level_timing.tcl``
     - worst hold at SS and FF and worst setup at SS of one level alone, in
       each mode
     - not negative
     - final netlist and SPEF
   * - ``clock_tree.tcl``
     - insertion and skew over the flop and macro clock pins of one level at SS,
       TT and FF
     - ``core_clk`` 350 ps and 80 ps, ``cfg_clk`` 420 ps, ``mc_clk`` of the
       top's own sinks 600 ps and 100 ps
     - final netlist and SPEF
   * - ``flat_timing.tcl``
     - setup and hold of both levels linked flat at SS and FF in each mode, the
       worst paths across the partition boundary, and the insertion and skew of
       every clock over both levels
     - not negative, ``mc_clk`` 600 ps and 100 ps, ``cfg_clk`` 420 ps, each
       core clock 350 ps and 80 ps
     - final netlists and SPEFs of both levels
   * - ``ir_drop.tcl``
     - static drop on VDD and VSS of the top at TT, fed over every node of the
       M7 straps, with each partition at its own sign-off power, each register
       file at its Liberty power plus the specification's 3 mW, and the top's
       cells at OpenSTA's default activity; it stands in for sign-off's power
       and ir at the top, which stop on the specification's macro power entry
     - 2% (the specification's limit for the top)
     - final top database and SPEF, the partition's ``report.json``

Clock insertion and skew are taken from the late arrival at each clock pin, so
both carry the 5% derate of the SDC. The partition's ``mc_clk`` is only
reported at its own level, because its limit applies over both levels. In the flat run a core
clock's insertion is counted from the top's driver of the partition pin, so it
includes the top's last wire and errs long. The flat run reads the standard
cells and the typical register-file views, never the partition's timing model.
It applies the partition's crossing bounds (``set_max_delay 1000``
with ``-ignore_clock_latency``, and no hold check) between ``mc_clk`` and each
core clock, because the top's SDC knows the partitions only through their
timing model. A driver without parasitics, or a flop or macro clock pin that no
clock reaches, fails the timing checks.

Each script was run once on a bad input made outside the repository, as
follows.

``utilization.tcl`` was given a copy of the placed partition in which one
write FIFO macro was unplaced. It printed::

   FIGURE smc_port_utilization_pct 55.33
   FAIL utilization of smc_port: 1 instances unplaced (u_wr_fifo.g_macro\[0\].u_sram.g_64x64.u_macro)

``slvt_share.tcl`` was given a copy of the placed partition in which every LVT
inverter, buffer, NAND2, NOR2, AND2, OR2 and AND-OR or OR-AND cell was swapped
to its SLVT master. It printed::

   FIGURE smc_port_slvt_cells 9166
   FIGURE smc_port_slvt_pct 66.46
   FAIL SLVT share of smc_port: 66.46% over 35%

``hold_buffers.tcl`` was given a copy of the placed partition with 3,000
``BUFx2_ASAP7_75t_R`` instances added under the names ``hold_eco_0`` to
``hold_eco_2999``. It printed::

   FIGURE smc_port_cell_area_um2 2289.6
   FIGURE smc_port_hold_buffers 3000
   FIGURE smc_port_hold_buffer_area_um2 218.70
   FIGURE smc_port_hold_buffer_pct 9.55
   FAIL hold buffers of smc_port: 9.55% of the cell area, limit under 8%

``channels.tcl`` was given a copy of the placed top in which ``u_port2`` and
``u_port3`` were moved 5 um east. It printed::

   channel u_port0 to u_port2 (east) 14.99 um
   channel u_port2 to u_port4 (east) 4.99 um
   FIGURE smc_top_widest_channel_um 14.99
   FAIL channels of smc_top: u_port0 to u_port2 14.99 um, u_port1 to u_port3 14.99 um, limit 12.0 um

The timing checks were tried before any final database existed, on the
partition after clock tree synthesis with parasitics estimated from placement
(``estimate_parasitics -placement``), and on the placed top.

``level_timing.tcl`` passed on that partition at SS in ``shift`` with a worst
hold slack of 19.4 ps. With a copy of ``shift.sdc`` in which the hold
uncertainty of ``scan_clk`` was raised from 10 to 50 ps, it printed::

   FIGURE smc_port_ss_shift_unannotated_drivers 0
   FIGURE smc_port_ss_shift_hold_wns_ps -20.6
   FIGURE smc_port_ss_shift_setup_wns_ps 848.0
   FAIL timing of smc_port at SS in shift: hold slack -20.6 ps

Given the same netlist with the parasitics of an earlier placement of the
partition, whose nets no longer match, it printed::

   FIGURE smc_port_ss_shift_unannotated_drivers 7846
   FAIL timing of smc_port at SS in shift: 7846 drivers without parasitics (core_clk, mc_clk, scan_in[0], scan_in[1], scan_in[2]), hold slack -23.2 ps

``clock_tree.tcl`` gave a ``core_clk`` insertion of 323.6 ps and a skew of
92.5 ps at SS on that partition, so its skew already failed. In a copy of the
netlist the clock buffer ``clkbuf_gated_7``, which drives the gated clock of
read FIFO buffer 0, was changed from ``BUFx12f`` to ``BUFx2``. It then
printed::

   core_clk: 2535 sinks, arrival 231.1 to 356.0 ps (u_req_queue.g_entry[12].entry[11]$_DFF_P_/CLK to u_rd_fifo.g_buffer[0].entry[34]$_DFF_P_/CLK), insertion 356.0 ps from 0.0 ps
   FIGURE smc_port_ss_core_clk_insertion_ps 356.0
   FIGURE smc_port_ss_core_clk_skew_ps 124.9
   FAIL clock trees of smc_port at SS: core_clk insertion 356.0 ps over 350 ps, core_clk skew 124.9 ps over 80 ps

``flat_timing.tcl`` was given a copy of the placed top netlist without the
instance ``u_port5``. It printed::

   FAIL flat timing at SS in func: 7 partitions linked, not 8

Given the placed top, which has no clock tree yet, and the partition above, it
failed on every clock of the top, for example::

   FIGURE flat_ss_func_mc_clk_insertion_ps 9334.8
   FIGURE flat_ss_func_mc_clk_skew_ps 9148.0
   FIGURE flat_ss_func_cfg_clk_insertion_ps 596.7

``ir_drop.tcl`` failed on its first input, the final database of
``top-r4``, on the drop itself (``FAIL IR drop of smc_top on VDD: 8.338%
over 2.0%``; see *From placement to layout*). Given a copy of the
partition's report without its power figure, it printed::

   FAIL IR drop of smc_top: no power_mw in .../no_power.json

Given a database path that does not exist, each database script stopped
with ``ORD-0007`` and exit code 1. A truncated database stopped
``slvt_share.tcl`` with ``ORD-0054`` and a crash of OpenROAD on exit, which
``make`` also counts as a failure.

Scan shift simulation
---------------------

The bench of ``make scan-sim-port`` was run on two copies of the partition's
stitched netlist (``5_scan.v``), each with one fault in a chain.

In the first copy the SI nets of the flops at positions 200 and 700 of chain 0
(counted from 0 at ``scan_in``) were exchanged, which leaves a chain of 764
flops and a loop of 500 flops that no longer reaches ``scan_out``. The run printed::

   [6405.0 ns] chain 0: scan_out 0, expected 1 at cycle 1280
   chain  0 own               core_clk  length 1264 measured  764 true      mismatches 37 FAIL
   chain  1 own               core_clk  length 1265 measured 1265 inverting mismatches 0 PASS
   chain  2 own               mc_clk    length  191 measured  191 inverting mismatches 0 PASS
   chain  3 own               mc_clk    length  192 measured  192 true      mismatches 0 PASS
   SCAN FAIL

In the second copy the SI of the flop at position 100 of chain 3 was tied to 0.
The run printed::

   [1045.0 ns] chain 3: scan_out 0, expected 1 at cycle 208
   chain  0 own               core_clk  length 1264 measured 1264 true      mismatches 0 PASS
   chain  1 own               core_clk  length 1265 measured 1265 inverting mismatches 0 PASS
   chain  2 own               mc_clk    length  191 measured  191 inverting mismatches 0 PASS
   chain  3 own               mc_clk    length  192 measured   -1 true      mismatches 68 FAIL
   SCAN FAIL

The simulator exited with code 1 both times, and ``make`` failed. A run of the
intact netlist with ``SCAN_TIMEOUT_S=3`` was stopped and printed ``SCAN FAIL:
time-out after 3 s``.
