Verification figures
====================

All figures below are from the RTL at the commit named in the README, with the
commands given.

Testbench
---------

The partition's figures are from its whole ``signoff run --record`` on
``port-r13`` (the bench of commit b92d4fa), and the top's from ``signoff run
signoff/smc_top.toml -j 4 --only lock,design,bench,mutants,coverage`` in CI on
a clean clone of commit e0ac932. The partition's run reads the top's bench with
the partition as ``dut.u_port0`` to ``dut.u_port7``. Every item of these checks
passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smc_port``
     - ``smc_top``
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 27 of 30 (90%), 1 more proved equivalent
     - 27 of 30 (90%)
   * - mutants caught, control logic
     - 15 of 20 (75%), 2 more proved equivalent
     - 18 of 20 (90%)
   * - lines covered
     - 327 of 327 (100%)
     - 1,304 of 1,304 (100%)
   * - branches covered
     - 123 of 124 (99.19%)
     - 457 of 458 (99.78%)

The one branch that no run reaches is the scan side of the clock mux
(``rtl/common/smc_clock_mux.sv``), which only the scan shift simulation of
the netlists drives. The twelve runs took 24.8 s one after another in
``make bench`` (the workload run 8.0 s, ``hazards`` 2.3 s, ``registers``
2.9 s). The bank-thrash workload (two arrays per port 64 KB apart) read
98.58% busy.

The first mutant runs caught 23 of 30 and 13 of 20 at the partition and 25 of 30
at the top. The bench then gained count-0 descriptors, a descriptor for an
active stream, the read-turn order, a full write FIFO and a page hit against a
row change, which brought both levels over the bars. The survivors left are
argued in the bench's comments to be invisible at the ports, for example a write
FIFO macro clocked on the other edge with stable data, and pending counts that
are always zero when a stream loads.

The partition's draw moved when the descriptor table changed (design review row
O) and caught 24 of 30. Two checks were added: a core reset against read data
held back 60 cycles in the DRAM model, which catches an early release of the
flush (``need_ack``), and a write stream behind a disabled scheduler that must
take exactly 24 bursts and then hold ``wr_tready`` low, which catches an
inverted ``burst_closing``. Both were seen to fail on a copy with the mutant
applied.

The ``hazards`` run has three cases for review row K. Each programs AGE_LIMIT
to 4 and measures the wait of one read against page-hit writes to its bank
from one, three and seven other ports:

.. list-table::
   :header-rows: 1

   * - Writing ports
     - Bound (cycles)
     - RTL without the floor or the expiry order
     - Floor only
     - RTL of this commit
   * - 1
     - 85
     - 929 (fail)
     - 61
     - 60
   * - 3
     - 97
     -
     - 1,644 (fail)
     - 61
   * - 7
     - 113
     -
     - 935 (fail)
     - 63

Read throughput
---------------

The read workload of the requirement is measured at 24 layouts. Every register
keeps its reset value with ``CTRL.ENABLE`` set, the core clocks run at 1.000 to
1.009 ns, ``rd_tready`` stays high, and the DRAM model returns each beat 2
cycles after ``dfi_rddata_en``. Each port reads one stream at stride 64, as
descriptors of 8,192 bursts that continue one another. Layouts 0 to 15 place
port n at 0x1000_0000 + k x 4 KB + n x 64 KB, where k is the layout number.
Layouts 16 to 23 take bases hashed from the layout and port numbers, and the run
prints them.

The bench waits 36,000 cycles after start-up and then records in every cycle
whether ``dfi_rddata_en`` is high and how many refreshes are owed, counted as
the T_REFI intervals since the start-up refresh less the refreshes issued. The
figure is the busy share of the longest recorded window whose two ends owe the
same number of refreshes. Such a window has paid every refresh that its length
accrues, however far refresh was postponed when it began. A layout fails when
that window is shorter than four T_REFI or its figure is below 87.5%. The run
then ends its streams with an ``mc_rst_n`` pulse, because the rest of their
descriptors would take longer than the measurement to drain.

``make throughput`` runs the 24 layouts as separate processes of the bench
(``+test=throughput +layout=N``, which is not one of the twelve sign-off runs),
four at a time, each with a window of 54,000 cycles. It prints a line for each
layout as it ends and then the lowest figure, and it fails when any layout
fails. ``make ci`` and ``make signoff`` run it. The ``workload`` run measures
the lowest layout (``WORKLOAD_LAYOUT``, now 20) in the same way and prints
``FIGURE dfi_read_busy_pct``, which sign-off reports as
``bench_dfi_read_busy_pct``, so the goal's figure is the lowest of the 24.
``make throughput`` also fails when another layout reads lower than that one
(seen with ``WORKLOAD_LAYOUT`` set to 15: ``the workload run measures layout
15, not the lowest``).

The warm-up and the windows follow from the time that the RTL of commit
1d2e8f4 took to lose throughput. Postponed refresh climbs to 7 owed in about 28,000
cycles and stays there. Throughput is then lost in stretches in which the
activates keep coming about one row cycle of a bank apart while the reads fall.
A copy of the bench that counts both in blocks of 3,000 cycles of the window
saw 42 to 70 activates per block at layout 13, with 275 to 1,326 reads, and 31
to 60 activates at layout 10, with 1,277 to 1,469 reads. In one run of 90,000
cycles per layout, with
descriptors of 256 bursts, the first 2,000-cycle stretch below 70% busy began
23,500 to 25,500 cycles after start-up at layouts 5, 13, 14 and 15, at 38,500
cycles at layout 1, 58,000 at layout 2 and 82,500 at layout 0, and layouts 4
and 7 had one such stretch at 69,000 and 77,000. A layout takes about 8 s of simulation, so the 24
layouts need about 3 minutes in one process, far more than the 40 s that the
twelve sign-off runs share.

``make throughput`` ended ``THROUGHPUT FAIL`` on the RTL of commit 1d2e8f4,
with a lowest figure of 55.66% and 9 layouts below 87.5%, and ``THROUGHPUT
PASS`` on the RTL of commit 55c7a0e, with a lowest figure of 88.49% at layout
8 (50 s at four processes), where every window owed 7 refreshes at both
ends. On the RTL of commit ed26183, whose credit rounds end on the ports'
waiting page hits, it read 88.73% at its lowest, at layout 20, and
``WORKLOAD_LAYOUT`` moved from 8 to 20 after the check failed with ``the
workload run measures layout 8, not the lowest``. The windows of that run
were not recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Port 0 base
     - Busy, 1d2e8f4
     - Busy cycles and window, 55c7a0e
     - Busy, 55c7a0e
     - Busy, ed26183
   * - 0
     - 0x1000_0000
     - 84.96% (fail)
     - 44,601 of 49,733
     - 89.68%
     - 89.19%
   * - 1
     - 0x1000_1000
     - 60.28% (fail)
     - 48,255 of 53,999
     - 89.36%
     - 89.41%
   * - 2
     - 0x1000_2000
     - 65.60% (fail)
     - 48,229 of 53,999
     - 89.31%
     - 89.29%
   * - 3
     - 0x1000_3000
     - 87.76% (pass)
     - 48,277 of 53,999
     - 89.40%
     - 89.23%
   * - 4
     - 0x1000_4000
     - 87.69% (pass)
     - 48,200 of 53,999
     - 89.26%
     - 90.18%
   * - 5
     - 0x1000_5000
     - 79.62% (fail)
     - 48,054 of 53,999
     - 88.99%
     - 89.71%
   * - 6
     - 0x1000_6000
     - 87.20% (fail)
     - 48,106 of 53,999
     - 89.09%
     - 89.70%
   * - 7
     - 0x1000_7000
     - 87.53% (pass)
     - 48,035 of 53,999
     - 88.96%
     - 89.79%
   * - 8
     - 0x1000_8000
     - 88.66% (pass)
     - 47,785 of 53,999
     - 88.49%
     - 89.32%
   * - 9
     - 0x1000_9000
     - 87.95% (pass)
     - 48,128 of 53,999
     - 89.13%
     - 88.81%
   * - 10
     - 0x1000_A000
     - 88.77% (pass)
     - 48,259 of 53,999
     - 89.37%
     - 88.99%
   * - 11
     - 0x1000_B000
     - 88.67% (pass)
     - 48,312 of 53,999
     - 89.47%
     - 88.79%
   * - 12
     - 0x1000_C000
     - 88.16% (pass)
     - 47,915 of 53,999
     - 88.73%
     - 89.28%
   * - 13
     - 0x1000_D000
     - 55.66% (fail)
     - 47,978 of 53,999
     - 88.85%
     - 89.48%
   * - 14
     - 0x1000_E000
     - 74.58% (fail)
     - 48,109 of 53,999
     - 89.09%
     - 89.50%
   * - 15
     - 0x1000_F000
     - 75.47% (fail)
     - 48,216 of 53,999
     - 89.29%
     - 89.59%
   * - 16
     - 0xD724_5340
     - 88.01% (pass)
     - 47,893 of 53,999
     - 88.69%
     - 89.31%
   * - 17
     - 0xEA5C_E300
     - 88.46% (pass)
     - 48,289 of 53,999
     - 89.43%
     - 89.07%
   * - 18
     - 0x88BF_DB00
     - 88.96% (pass)
     - 48,342 of 53,999
     - 89.52%
     - 88.77%
   * - 19
     - 0xFE69_3C80
     - 88.26% (pass)
     - 48,081 of 53,999
     - 89.04%
     - 89.44%
   * - 20
     - 0x5A30_4E00
     - 63.23% (fail)
     - 48,178 of 53,999
     - 89.22%
     - 88.73%
   * - 21
     - 0x7E78_1300
     - 88.94% (pass)
     - 48,301 of 53,999
     - 89.45%
     - 89.36%
   * - 22
     - 0x38C1_7700
     - 88.59% (pass)
     - 48,331 of 53,999
     - 89.50%
     - 89.25%
   * - 23
     - 0x2BE9_9540
     - 87.58% (pass)
     - 48,236 of 53,999
     - 89.33%
     - 89.33%

On commit 1d2e8f4 each failing layout stopped on a line such as::

   ERROR at 96333.821 ns: layout 13: read bus busy 55.66%, below 87.5%

The bases of layouts 16 to 23 are hashed anew for each port, so only port 0's
is listed. A copy of the bench whose window was cut to 12,000 cycles failed
the length check, with a longest balanced window of 11,587 cycles.

Scheduler cases
---------------

Two cases check the scheduler's choices under contention from the ports.

The ``hazards`` run ends with eight ports that each read 64 bursts (stride 64)
of their own 4 KB row, all eight rows in bank 3 (port n from 0x0A00_0000 + n x
64 KB + (3 XOR n) x 4 KB), with ``AGE_LIMIT`` at its reset value of 256 and the
core clocks at 1.000 to 1.009 ns. Every head soon waits past the age limit, so
a row change on expiry is allowed, but the ordering rule does not ask for one
per burst. The case counts activates on DFI and the cycles from the pushes until
every burst has reached its core, and fails above 64 activates or 8,000 cycles.
The limit allows eight page hits per row change on average. At 64 activates the
512 RD16 take 2,048 cycles at ``T_CCD_L`` and the row changes at most 3,648 more
at ``T_RAS`` + ``T_RPPB`` each, about 5,700 cycles in all, and the rest covers
two refreshes and the way to the heads and back to the cores. At 8,000 cycles
the case ends the reads that are left with an ``mc_rst_n`` pulse. The scoreboard
checks the data of every read.

The ``registers`` run ends with ``T_CCD_L`` 2, so that bank groups do not
matter, ``T_REFI`` 4095 and ``REF_POSTPONE`` 15, so that no refresh is due in
the counts, and the core clocks at 1.000 to 1.009 ns. Every port streams
stride-0 reads from 0x0900_0000 + n x 4 KB, a page hit in bank n, so the eight
heads are equals and always waiting. Four ``WEIGHTS`` values are set in turn,
and after 200 cycles the RD16 of each port are counted over 6,000 cycles. The
count must hold at least one RD16 per 8 cycles, and each port must take its
share max(w, 1) / sum of max(w, 1) of it within 10% of that share. The window cuts at most one round at each end, under 1% of a
port's count here, and the rest allows a credit lost now and then to a head
that arrives late. A heavy port held to the share of a weight-1 port misses by
about 20% in the mixed set and by 44% to 66% in the others.

A fifth share case then puts ports 2 and 3 on rows 0x0901 and 0x0902 of bank 9
and the other six on banks of their own, with ``WEIGHTS`` 0x1111_1144 and
``AGE_LIMIT`` 256. A head that waits for its row change holds no round open,
so each of ports 0 and 1 must take 4/13 of the RD16 in 4,000 cycles within
10%. The window must also hold at least six activates of bank 9 on DFI,
because with ports 2 and 3 on banks of their own the heavy share would be
4/14, inside the band. On the RTL of this commit ports 0 and 1 took 603 of
1,987 RD16 each against 611.4, with 13 row changes, and with
``rtl/top/smc_scheduler.sv`` of commit d49a326 they took 298 of 1,980 each
against 609.2.

The one-bank case and the four equal-bank sets failed on the RTL of commit
1d2e8f4, before the scheduler mends, and pass on the RTL of this commit:

.. list-table::
   :header-rows: 1

   * - Case
     - Limit
     - RTL of 1d2e8f4
     - RTL of this commit
   * - eight rows of bank 3, 512 reads
     - 64 activates, 8,000 cycles
     - 130 activates and 188 of 512 RD16 after 8,000 cycles
     - 9 activates, 512 RD16 in 2,694 cycles
   * - ``WEIGHTS`` 0x1111_1211 (port 2 at 2)
     - port 2 666.7 of 3,000 RD16, the others 333.3
     - 375 for every port
     - port 2 666, the others 333 or 334
   * - ``WEIGHTS`` 0x1131_1111 (port 5 at 3)
     - port 5 900.0 of 3,000, the others 300.0
     - 375 for every port
     - port 5 900, the others 300
   * - ``WEIGHTS`` 0x1111_1114 (port 0 at 4)
     - port 0 1,090.9 of 3,000, the others 272.7
     - 375 for every port
     - port 0 1,092, the others 272 or 273
   * - ``WEIGHTS`` 0x0111_2234 (4, 3, 2, 2, 1, 1, 1, 0)
     - 800.0, 600.0, 400.0, 400.0 and 200.0 for ports 4 to 7
     - 644, 644, 428, 428 and 214 for ports 4 to 7 (port 0 off by 19.5%)
     - 800, 600, 400, 400 and 200 for ports 4 to 7

The bench stops on lines such as these, the last from the scheduler of commit
d49a326::

   ERROR at 25895.739 ns: one-bank rows: 130 activates for 188 reads of eight rows, limit 64
   ERROR at 25895.739 ns: one-bank rows: 188 of 512 reads issued and 324 bursts outstanding after 8000 cycles
   ERROR at 31493.305 ns: WEIGHTS 01112234: RD16 of 3000 in 6000 cycles off the weighted share by more than 10%: port 0 644 (expected 800.0)
   ERROR at 42242.849 ns: WEIGHTS 11111144, bank 9 shared: RD16 of 1980 in 4000 cycles off the weighted share by more than 10%: port 0 298 (expected 609.2) port 1 298 (expected 609.2)

A copy of the bench that counted the RD16 of the wrong burst addresses failed
the first check with ``only 0 RD16 of eight waiting ports in 6000 cycles`` for
all four sets, and a copy that did so in the fifth case alone failed with
``only 0 RD16 of eight waiting ports in 4000 cycles``. A copy with port 3 on
bank 8 (0x0902_A000 in place of 0x0902_B000) passed the fifth case's share
check with 572 of 2,000 RD16 per heavy port and failed with ``0 row changes
in 4000 cycles, expected 6 or more``. With ``AGE_LIMIT`` 4095 in place of
256, a copy of the one-bank case passed with 8 activates in 2,653 cycles.

Mutant survivors
----------------

Before the case below was added, the mutant check left four survivors of the
full draw and five of the control draw at the partition, and four and three at
the top. One of them is now caught. The ``core_reset`` run ends by resetting the
core side of every port at core clock periods of 6 to 20 ns (the interface
allows any period of 1 ns or more), once idle and once in mid-traffic, and then
writes and reads the same bursts. At such a period the memory side samples each
heartbeat level for several ``mc_clk`` cycles. A memory side that counts cycles
without a change can then drop its hold before the core side has seen it, and
the core side never leaves reset. A copy of the RTL with
``heartbeat_change`` computed against the inverted ``heartbeat_last`` (top
mutant 95, applied by hand to every port) failed the run at the first slow port,
while the RTL passes it::

   ERROR at 27555.501 ns: port 0 after an idle core reset at 6.0 ns: traffic did not complete within 4000 ns

The other survivors are listed below. Top mutant 7 fails the release model, but
no trace that was found changes what the ports show. For the rest, no check at
the top's ports can tell them from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 6 28 58

   * - Level
     - No.
     - Change
     - Outcome
   * - partition
     - 0, 30, 107
     - ``pending`` of stream 1, 11 or 7 is kept instead of cleared when the
       stream loads
     - Not visible. ``pending`` counts committed write bursts whose requests
       are not yet in the queue, and a burst is committed only while
       ``remaining`` exceeds it. The last push of a stream therefore leaves it
       at 0, and an inactive stream takes no claim and no push, so every load
       finds it at 0. A copy of the RTL that stops on a nonzero ``pending`` of
       an inactive stream, or on a claim or push in a load cycle, passed all
       twelve runs.
   * - partition
     - 105
     - the update of stream 6's ``pending`` also runs in its load cycle
     - Not visible, for the same reason: nothing claims or pushes for a
       stream in its load cycle.
   * - partition
     - 4
     - ``port_enable`` ignores ``hold``
     - Not a fault at the ports. ``hold`` is high with ``down`` low only in the
       one core cycle in which the hold of an ``mc_rst_n`` first reaches the
       core side. The change lets ``desc_ready``, ``wr_tready`` and
       ``rd_tvalid`` fall one core cycle later. The interface bounds no such
       delay, since the core side is forced into reset through a synchronizer,
       and a transfer taken in that cycle is voided by the ``mc_clk`` reset
       like any other in flight.
   * - partition
     - 10
     - write FIFO macro 1 written on the falling edge of ``core_clk``
     - Not visible. Enable, address and data of the macro come from
       ``core_clk`` flops, so at the falling edge they already hold what the
       next rising edge writes. A slot is read only after its commit has
       crossed two stages into ``mc_clk`` and is reused only after its free
       pointer has crossed back, so the earlier write changes no read.
   * - partition
     - 94
     - ``read_active`` of the write FIFO is not cleared by ``mc_rst_n``
     - Not visible. No grant arrives in reset and a move lasts four cycles, so
       ``read_active`` falls within five cycles, inside the minimum
       ``mc_rst_n`` of eight. ``data_valid``, ``mem_wr_valid`` and the free
       pointer are held in reset meanwhile.
   * - partition
     - 98
     - ``waiting_after_grant`` stuck at 1
     - Not visible. ``mem_wr_avail`` falls two cycles after the last grant
       instead of one, which the interface allows, and the top grants one
       port at most once in four cycles, so it never acts on the extra cycle.
   * - partition
     - 99
     - the first three terms of ``release_run`` inverted
     - Not visible at the top's ports. Only ``run_next`` changes. In the cycle
       before ``run`` rises it is low, but the memory-side pointers are still
       held in reset then. While ``mem_flush_req`` is high and ``down_sync``
       still low it is high, so ``mem_req_valid`` and ``mem_wr_avail`` can stay
       high for a cycle or two into the flush. The top masks capture and grants
       with ``port_flush`` in exactly those cycles and clears a head captured
       at the edge where ``port_flush`` rises before it can be picked.
   * - top
     - 12
     - ``column_wait`` of bank 5 is not cleared by ``mc_rst_n``
     - Not visible. After ``mc_rst_n`` every bank is closed, so the first
       command to bank 5 is an activate, which reloads ``column_wait`` with
       ``T_RCD``. The counter also keeps counting down in reset.
   * - top
     - 100
     - ``ccd_long`` is not cleared by ``mc_rst_n``
     - Not visible. It counts down in every cycle, reset included, so it is 0
       within 15 cycles, while the first column command after ``mc_rst_n``
       waits for the whole start-up sequence and an activate.
   * - top
     - 7
     - port 4 counts ``heartbeat_sync`` high instead of its changes
     - Not visible in the traces found. The release model fails with this
       change (see below), and each trace stops the core clock for about 9
       and then 16 ``mc_clk`` cycles. The trace in which the core side can
       take a transfer also needs a first synchronizer stage to capture the
       old value of a level that changed 16 cycles before, which the model
       allows after a clock stop but a flop cannot do. With late capture
       limited to a change in the last cycle of the source clock, the first
       failure is the core side leaving reset while the memory side runs, at
       a point where neither side has taken anything since its pointer reset,
       so every pointer still holds its reset value.
   * - top
     - 16
     - ``hold_seen`` of port 4 inverted at its flop
     - Not visible. The release model passes with this change. The core side
       then leaves reset at the first edge after its own reset, but its ready
       flops are still cleared then and the hold arrives one edge later, so no
       transfer is taken. Its final release comes one core cycle later.
   * - top
     - 19
     - the heartbeat bit of port 6's first synchronizer stage inverted
     - Not visible. Every change is kept and one is added when the memory side
       leaves its own reset. The release model passes with this change, and a
       threshold of 4 already passes, so the count of 6 absorbs the extra
       change.
   * - top
     - 105
     - ``ack_low_seen`` of port 2 stuck at 1
     - Not visible. A stale high acknowledge can only be counted if a new
       flush starts within two cycles of ``run`` rising, and the port cannot
       hand the top a head or a move that early, so the top acknowledges the
       new flush at once anyway. The release model passes with this change.

Copies of the release model (*Model check of the memory protocol*) with one
change each were run outside ``make model``. The two counting changes fail its
check that the memory side leaves hold only after a fresh pointer reset. Two
further copies judged the level count more closely. One flags a pointer reset
only after the core side could have taken a transfer (a second core edge out of
reset with the hold low) and failed with ``memory side runs on a moved core
write pointer``. The other also lets a first stage capture an old value only
within one cycle of the source clock after the change, and failed first with
``core side released while the memory side reads its pointers``. The RTL's rule
passes both (119,475 and 85,129 states).

.. list-table::
   :header-rows: 1

   * - Change in the model
     - Mutant
     - Result
     - States
   * - heartbeat level counted
     - top 7
     - ``memory side released before the core side reset its write pointer``
     - 24,227
   * - heartbeat non-changes counted
     - top 95
     - ``memory side released before the core side reset its write pointer``
     - 4,279
   * - first heartbeat stage inverted
     - top 19
     - no error
     - 91,671
   * - ``ack_low_seen`` always set
     - top 105
     - no error
     - 98,343
   * - ``hold_seen`` inverted at its flop
     - top 16
     - no error
     - 96,023

The figures in the table under Testbench are from the two runs of the mutant
check made after the case was added. They caught the same mutants as before
plus top mutant 95, in ``test=core_reset,seed=5``.

Four later survivors of the top's draws have cases of their own, each seen to
fail on a copy of the RTL with its mutant applied by hand. The ``hazards`` run
tries every ordered pair of ports as page hit and row change in bank 9 behind a
read of the same bank group, and holds a row of bank 11 for an expired read of
port 2. The ``timing`` run ends with ``T_RAS`` 48, and a monitor at the ports
checks the 36-cycle gap after an RL or WL change.

Coverage
--------

Before the cases below were added, coverage stood at 99.59% of lines and 98.60%
of branches at the top and at 99.07% and 98.36% at the partition. The branches
not reached were register values that no run programmed (``T_RTW`` of 3 or
less, ``T_CCD_S`` and ``T_CCD_L`` of 1, a write latency of 5 or 6) and a core
reset that arrives after the memory side has released its hold but before it
runs again. The ``registers`` run now ends with traffic at RL and WL of 5,
``T_CCD_L`` and ``T_CCD_S`` of 1 and ``T_RTW`` of 3, and the ``core_reset`` run
resets one port twice with 0 to 31 ``mc_clk`` cycles between the two resets.
Every run still checks data, order and DRAM timing in these phases.

The only branch left is the scan side of ``smc_clock_mux``, which the functional
bench never selects because it holds ``scan_mode`` at 0. It is reachable from an
input, so it is not excluded, and no ``[[coverage.exclude]]`` table is used.

Reset from a random start
-------------------------

Started from all ones, or with ``+verilator+rand+reset+2`` and
``+verilator+seed+1`` or ``+3``, every run failed before reset had acted::

   ERROR at 2.599 ns: DFI outputs not idle 2 edges into mc_rst_n (cs 1 address 1b07 wrdata_en 1 rddata_en 0 init_start 0)
   ERROR at 3.665 ns: AXI4-Lite slave shows ready or valid while cfg_rst_n is asserted

The bench drives every reset low from time zero, so the power-on reset has no
falling edge and the reset synchronizers clear only at the first clock edge. The
outputs behind them are therefore idle one edge later than after a reset that
falls while the clock runs, which is what the checks were written for. The DRAM,
AXI4-Lite and core models now judge a power-on reset only once it has lasted the
specification's minimum length of 8 cycles, and judge every later reset from its
second edge as before. The other checks act only while their domain is out of
reset, and the bench sets all of its own state at time zero.

All twelve runs passed on the RTL with ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` for N of 1, 3, 5, 7 and 11, and with
``+verilator+rand+reset+1`` (all ones). The ``hazards``, ``timing``,
``core_reset``, ``registers``, ``reset_sweep`` and ``mixed`` runs also passed with
``+seed`` of 21 to 24 from random starts. The mutant figures above are unchanged
by the new arming.

Directed cases for review rows G to I
-------------------------------------

Each counterexample of the Murphi models in rows G to I of *Sumas-SMC design
review* has a directed case in an existing run. The bounds are computed from the
timings in force.

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Row
     - Run
     - Case and check
     - Result on the RTL
   * - G
     - ``hazards``
     - Ports 1 to 3 stream page-hit writes to bank 6, row 0x0740, and port 0
       reads one burst of that row, with ``AGE_LIMIT`` 40. The read must issue
       within 30 cycles for the way to the head, plus the age limit, WL + BL + 1
       + ``T_WTR_L``, the 7-cycle command latency and, when one falls in the
       window, a refresh.
     - 77 cycles, bound 103
   * - H
     - ``timing``
     - Ports 0 and 1 read row 0x0760 and ports 2 and 3 row 0x0761 of bank 9, 64
       bursts each, with ``AGE_LIMIT`` 24 and ``T_REFI`` 700. Each read of a port
       must issue within 30 cycles plus the age limit, four row cycles
       (``T_RAS`` + ``T_RPPB`` + 2), ``T_RCD``, the command latency and one
       refresh of the one before.
     - longest 523 cycles, bound 625
   * - I
     - ``core_reset``
     - Port 4 is reset 0 to 15 ``mc_clk`` cycles after the last beat of a write
       burst, which covers the move request before its grant, the grant and the
       beats of the move. A write and a read of the same address follow, and the
       DRAM must then hold the burst written after the reset.
     - 16 of 16 pass

Each check was shown to fail once on a copy of the repository outside it, with
the rule of its row broken in the RTL:

* Row G, ``claim_block`` no longer holds younger writes back behind an expired
  read hit (``smc_scheduler``)::

     ERROR at 14219.841 ns: expired read of 0x07406fc0 issued 869 cycles after its push under younger page-hit writes, bound 103

* Row H, an expired slot that needs a precharge no longer holds back younger
  column commands to its bank (``bank_claim`` in ``smc_scheduler``)::

     ERROR at 16106.661 ns: port 0: read 0 issued 1008 cycles after the one before, bound 625
     ERROR at 16106.661 ns: port 2: read 26 issued 1031 cycles after the one before, bound 625

* Row I, ``smc_wr_fifo`` keeps ``mem_wr_avail`` through the flush and
  ``smc_wr_stage`` grants again once it has acknowledged the flush, as in the
  model's trace::

     ERROR at 1161.341 ns: DRAM write to 0x04c03000 carries data that no core wrote to that address (word0 a4500005)
     ERROR at 5082.089 ns: port 4: 0x04c03000 holds word0 a4500005 after a flush 3 cycles into a move, expected the burst written after it (word0 a4500007)

The copy for row I skipped the eight earlier core resets of the run, because
they fail first on that copy. Each of the two rules of row I broken alone left
all twelve runs passing, because the partition resets its pointers during a flush
and so withdraws the request anyway, and the top grants nothing while it sees the
flush. On the copies for rows G and H, the new cases are the only ones of the
twelve runs that fail.

Latency
-------

``make latency`` times a lone page hit from the head at the partition boundary
to its column command on DFI::

   FIGURE read_hit_latency_cycles 4
   FIGURE write_hit_latency_cycles 5

The limit is 7 cycles. The write takes one cycle more than the plan's 4 because
a write head becomes eligible one cycle after the grant of its move.

Four-state check
----------------

``make xcheck`` runs the top in Icarus for 728 ``mc_clk`` cycles through reset,
one register write and read, and the DRAM start-up, and found no control output
unknown after reset.

Model check
-----------

``make model`` ran both Murphi models without error (``smc_messages``
26,724,912 states in 109 s, four threads). The pick model of the expiry-order
rule reached 22,738,637 states in 182 s without error, and fails with the
rule switched off (*Model check of the memory protocol*). The release model
(``smc_release``), run alone through ``make model``'s own rule, reached 90,107
states in 3 s without error and proved its liveness property; copies with a
heartbeat threshold of 3 failed and of 4 and 5 passed. The scheduler and the partition were written at the same time as the
models, and the rules where they differ are listed in *Model check of the memory
protocol*, section "Where the RTL differs".

Scan shift simulation
---------------------

``make scan-sim-port`` and ``make scan-sim-top`` shift a pattern through every
chain of one level in Icarus, on that level's final netlist. The top's run reads
``build/smc_top/9_final.v`` together with ``build/smc_port/9_final.v`` for its
eight partitions. The chain lengths come from the flow's ``6_scan_chains.txt`` of
each level, and chain 4 + 4n + k of the top takes the length of chain k of the
partition. You can point a run at another netlist or chain file with
``SCAN_PORT_NETLIST``, ``SCAN_PORT_CHAINS``, ``SCAN_TOP_NETLIST`` and
``SCAN_TOP_CHAINS``. The logs are written to ``build/scan/port`` and
``build/scan/top``.

The standard cells are simulated with the kit's behavioural models, read in
place. The kit has them for RVT only, so the run works on a copy of the netlist
in which every LVT and SLVT cell is renamed to its RVT twin, which has the same
function. The register files take the models in ``macros/``. Every flop output
is delayed by 50 ps (``tests/scan/smc_scan_cells.v``). The netlist carries no
delays, so without it a flop behind more clock buffers could capture the new
value of its neighbour on the same edge, depending on the order in which the
simulator evaluates the clock tree. A run of the partition after clock tree
synthesis without the delay also passed in Icarus.

.. list-table::
   :header-rows: 1

   * - Input
     - During the run
   * - ``scan_mode``, ``scan_en``
     - 1
   * - ``scan_clk``
     - 200 MHz
   * - ``mc_clk``, ``cfg_clk``, core clocks
     - toggling with half periods of 19 to 38 ns, out of step with ``scan_clk``
   * - every reset
     - asserted for the first half of the run, then released
   * - functional data inputs
     - left open

Each chain receives 16 zeros, a marker bit of 1, 15 zeros, 16 ones, 16
alternating bits and 80 bits of a PRBS-15 seeded per chain, then zeros until the
pattern has left the longest chain. A chain passes when all of the following
hold:

- The file lists as many cells under the chain as its header gives.
- The first change between two known values at its ``scan_out`` after the
  marker enters comes exactly the file's length later. This is the measured
  length, and -1 means that no change arrived.
- Every bit at ``scan_out`` from the file's length on equals the bit sent that
  many cycles earlier, inverted when the length is odd, because the SDFH cells
  have only a QN output. An unknown value counts as a mismatch.

The run prints one line per chain and ends with ``SCAN PASS`` or ``SCAN FAIL``,
and the simulator exits with code 1 on a failure. A run that is still going after
``SCAN_TIMEOUT_S`` (900 s) is stopped and fails. A shift cannot tell the order of
the flops inside a chain, so a chain file that lists its flops in another order
but at the right length still passes. Capture is not simulated.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Lengths
     - Result
     - Run time
   * - ``smc_port`` stitched at placement (``5_scan.v`` of an earlier flow)
     - 4
     - 1,264, 1,265, 191, 192
     - SCAN PASS
     - 21 s
   * - ``smc_port`` stitched on the built clock trees (``6_scan.v``)
     - 4
     - 1,264, 1,265, 191, 192
     - SCAN PASS
     - 17 s
   * - ``smc_port`` after timing repair and shift hold repair (netlist written
       from ``6_hold.odb``)
     - 4
     - 1,264, 1,265, 191, 192
     - SCAN PASS
     - 18 s
   * - ``smc_top`` placed and stitched outside the flow, with the partition's
       ``5_scan.v``
     - 36
     - 241 and 3 x 1,742 own, the partition's as above
     - SCAN PASS
     - 4 min 32 s
   * - final netlists of both levels
     - 
     - 
     - not run yet
     - 

The fourth row is a trial of the top's bench only. Before the flow stitched the
top, its placed netlist was given scan flops and four chains by a throwaway
script, and the bench was run on that copy.

Not run
-------

The scan shift simulation of the top was not run on final netlists, since the
top has none. The partition's ran on ``port-r5`` (4 of 4 chains pass).
